Clean rebuild of both revisions and the slip ECO
================================================

This run rebuilds the base revision from an empty build folder, builds the slip revision by the ECO stage on the base's routed top, and signs off all three configurations: cdpc_engine, cdpc_tile and cdpc_tile-eco. The machine was a fresh one, so nothing was reused from earlier runs. The RTL is unchanged since 193b1d6.

.. image:: img/tile_eco_final_14.png
   :width: 600

The slip revision's top (M2 to M5), drawn by ``scripts/layout_picture.py`` from its GDS. Below, a window of 80 x 30 um around the read sequencer with the M1 shapes in which the two revisions' GDS differ (``make eco-pictures``): the ECO's added and removed cells show as two clusters, and the scattered shapes are the pin access of the rerouted nets.

.. image:: img/tile_eco_diff_14.png
   :width: 600

How the run was made
--------------------

- 13:13: ``make -j 3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder at commit ac59ae1, whose ``signoff`` target built and judged the base only. It ended at 15:45 (152 min) with every base check passed.
- The ECO stage and the slip revision's checks and hand-off were added to ``make signoff`` while that make ran (commits e487ae1 to e29561c). No input of a base stage changed between ac59ae1 and e29561c: ``git diff`` over rtl/, flow/, designs/, tb/, tests/ and signoff/ shows only the new ``flow/mode_sdc.tcl``, the slip revision's configuration and the text of the pending rows, and the Makefile gained the slip revision's rules, the hand-off rules and a typical corner's macro views in the top's stage settings, which no base stage reads (they time the slow and fast corners only).
- 14:52: ``make tile-eco`` in the same build, once the base top's sign-off run had written its parasitics (with ``-o`` on the base top's verdict, which the first make was still making). Its sign-off failed four checks, so the ECO stage was mended and run twice more (below).
- 15:46: a first final make at aed0301 ran the first pass's sign-off and was stopped once that had shown its failures.
- 17:10: ``make -j 3 signoff SIGNOFF_FLAGS=--record`` at commit df2a3e2 in the same build, after the third ECO pass: the base's results were up to date, and it ran the slip revision's sign-off, the project's checks of both revisions and the hand-off views. It stopped on the top's typical view (below), and the same command with ``-k`` at e29561c finished it at 18:18, printing SIGNOFF OPEN for all three configurations.

Base revision
-------------

.. image:: img/tile_final_14.png
   :width: 600

.. image:: img/engine_final_14.png
   :width: 250

The base top and the engine of this build (M2 to M5), drawn by ``make pictures RUN=14``.

The rebuild reproduced runs/12 to the digit: the same cell counts, slacks, power and IR, and ``--record`` left runs/signoff.csv unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power (TT)
     - IR drop
     - Cells
   * - cdpc_engine
     - SIGNOFF OPEN, 26 passed; open: goals (die_aspect)
     - +107.3 ps
     - +7.1 ps
     - 61.58 mW
     - 0.391%
     - 52,624
   * - cdpc_tile
     - SIGNOFF OPEN, 26 passed; open: levels, goals (die_aspect)
     - +7.9 ps
     - +4.1 ps
     - 323.1 mW
     - 2.15% (VSS)
     - 37,682

The engine took 44 min to GDS and views and its sign-off 15 min; the top took 41 min from its floorplan (13:57) to GDS, its detailed routing 21.6 min of it on 12 threads, and its sign-off 38 min. The project's checks passed on the base: scan shift of all 20 chains (33,690 flops) and of the engine's 4 chains (7,703 flops) with the broken-chain case failing; four-state simulation with its no-reset case failing; flat timing in func and shift at SS and FF (setup +7.9 ps, hold +4.1 ps) with its bad case failing at -692.1 ps; take latency 8 and symbol-to-sample latency 482; the trace match (40,641 cycles); SLVT shares of 21.99% and 0.35%; the pin order with its bad case; the regenerated pin order files equal the committed ones.

The locked ``die_aspect`` goal was tried again with the command's version 1.6d: it still errors with "this run measured no figure width_um", so the item stays in signoff/pending at both levels.

The slip ECO
------------

``make tile-eco`` resynthesizes the patched top, finds the sequencer's registers whose next state changed, copies their fan-in cones into the base's final top, places the new cells on free sites next to the sequencer with everything else locked, and routes again: the touched nets get new guides by incremental global routing, and every other signal net is routed again on the base's guides (clock nets keep their wires, except the leaf that gains the two flops). The stage was run three times in this build; only the third was signed off.

.. list-table::
   :header-rows: 1

   * - Pass
     - Cells added / removed
     - Result
     - Cause and fix
   * - 1 (14:52, commit 2be4637)
     - 279 / 179
     - sign-off FAIL on ``equiv``, ``electrical``, ``frozen`` and ``gatesim``
     - ``equiv``: ``u_seq.x_raddr1_q[6]`` and ``y_raddr1_q[6]`` kept their base cones, since Yosys's ``equiv_simple`` had proved their next states unchanged; on 2,000 random patterns the two functions differ in 985, and the new one reads the served block. The ECO's own gate-level run ``sl_boundary`` failed on the same bits. ``eco/cones.py`` now also compares each register's next state on its 1,024-bit random signature and takes a difference as a change (57 registers, 275 gates). ``electrical``: ``u_seq/eco_244`` (AO22x1) drove the four read address bit-2 registers of both polarizations at 392 ps against 320 ps; new cells over 80% of the limit at placement now take the next stronger cell. ``slip`` reached logic without a port buffer; a top input that only new cells read now gets one at its pin. ``frozen``: four placement repair buffers of the old cones were removed and not excepted; the configuration now names them
   * - 2 (16:00, commit 2864e69)
     - 278 / 180
     - stopped after the final stage: hold -1.4 ps at FF on ``u_seq/slip_q`` (-3.1 ps before its Vt swap)
     - the slew sizing estimated parasitics on every net, the clock tree's too, and the hold step that follows it then saw enough slack on ``slip_q`` to insert no buffer. The start's extracted parasitics are now read again after the sizing, so only the new nets keep the estimate
   * - 3 (16:36, commit df2a3e2)
     - 280 / 180
     - SIGNOFF OPEN (27 passed; open ``levels`` and ``goals``)
     - signed off below

The third pass, from the stage's log and the command's frozen check:

- Cones: 72 registers of the sequencer, 57 changed (the word and block counts, ``block_end``, ``slip_q``, the tail flag, the read addresses and enables of both polarizations and the status events), 275 gates copied, 77 leaves, 28 of them nets of the base reused after a proof.
- Cells added 280 (275 gates, 2 flops, the port buffer of ``slip`` and 2 hold buffers), removed 180 (176 gates of the old cones and 4 placement repair buffers inside them), resized 1 (the final stage's one Vt swap) and moved 0. The goal on cells added plus moved (at most 300) reads 280.
- ``u_seq/slip_q`` and ``u_seq/block_end`` hang on ``clknet_leaf_216_clk_regs``, the leaf of the sequencer's registers next to them, and join chain 18 after ``u_seq/underrun_event_q`` (924 flops, 922 before). One new cell (``u_seq/eco_244``) took a stronger drive (AO22x1 to AO22x2, 442 ps at placement); ``u_seq/eco_241`` (OA21x2, 279.7 ps) has no stronger cell of its function and Vt and was left.
- Routing: 365 touched nets and 37,139 further signal nets routed again. Detailed routing took 24.5 min on 12 threads (8,520, 835, 420, 11 and 0 markers after its five iterations), with 20.3 GB at peak; the base top's full routing took 21.6 min in this build.
- The final stage's own extraction: setup +19.2 ps at SS and hold +3.4 ps at FF (the base's +7.9 and +4.1 ps). Every signal net was routed again, which moved the top's worst setup path by some ps.

The sequencer loop (``eco/loop.tcl``, each top's final extraction at SS):

.. list-table::
   :header-rows: 1

   * - Top
     - Loop (word, block, tail and slip registers)
     - All sequencer registers
   * - base
     - +465.3 ps, ``take_enable`` to ``block[7]``
     - +438.0 ps, ``block[3]`` to ``x_re1_q``
   * - slip
     - +328.8 ps, ``slip_q`` to ``block[7]``
     - +284.2 ps, ``block[2]`` to ``y_re1_q``

The slip term lengthens the loop's worst path by 136.5 ps. The RTL computes the +2 step beside the +1 step and selects it by the registered slip and take, but synthesis folded ``slip_q`` into the counters' increment: the path runs through eight gates (NAND2, NAND2, OR4, OR3, OR2, OR3, XOR2, AND2) from ``slip_q`` to ``block[7]``. The loop keeps +328.8 ps, and the top's worst path (+19.2 ps) is elsewhere, but the requirement that the slip term not lengthen the loop's worst path is not met. It stays open; a structure that keeps the select at the end would need the cones mapped with the select kept, which this run did not try.

Sign-off of the slip revision
-----------------------------

``signoff run signoff/cdpc_tile-eco.toml -D eco=build/tile_eco -j 10 --record`` (37 min) gave SIGNOFF OPEN with 27 checks passed and ``levels`` and ``goals`` open, as at the base top: the engine's run is OPEN, and ``die_aspect`` errors. ``--record`` added the slip revision's rows to runs/signoff.csv. Excerpts from its report::

    PASS  equiv        6 of 6 items passed
            2887 of 2887 registers' next states proved equal to the synthesised netlist
    PASS  frozen       7 of 7 items passed
            ports, pins, pin_order, outline, clock_tree, placement: 0 changes
            note: clock_tree: frozen.except allows 2 changes
            note: placement: frozen.except allows 180 changes
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     lines 100 % (1241 of 1241), branches 99.713 % (695 of 697)
    PASS  mutants      29 of 30 caught; control 20 of 20
            survivor: ring_node.v:173, the ring node's proved-equivalent mutant
    PASS  ir           drop/VDD 1.665 %, drop/VSS 2.1523 % (at most 2.5)
    PASS  drc          ran 258 rules on 191 of the die's 954 windows; 0 violations
    OPEN  goals        eco_cells 280 (at most 300); die_area_um2 92088 (at most 92100); die_aspect error
    SIGNOFF OPEN cdpc_tile-eco (not signed off): 27 passed; open: levels, goals

.. list-table:: Figures of the slip revision's top against the base's (both from runs/14)
   :header-rows: 1

   * - Figure
     - base
     - slip
   * - setup at SS
     - +7.9 ps
     - +19.2 ps
   * - hold at FF
     - +4.1 ps
     - +3.4 ps
   * - power at TT (workload's busy window)
     - 323.11 mW
     - 323.13 mW
   * - IR drop, VDD and VSS
     - 1.665% and 2.152%
     - 1.665% and 2.152%
   * - clock insertion (SS, mean) and skew
     - 448.3 ps and 62.1 ps
     - 449.8 ps and 63.6 ps
   * - placed cells
     - 37,682
     - 37,782
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

The deck ran on 191 of the die's 954 windows of 10 um, drawn by the command's default seed. ``scripts/drc_windows.py`` placed the 280 added cells in the window grid and found them in 14 windows, all 14 among those checked, so no run with another ``--seed`` was needed for the cells. Every signal net was routed again, so every window holds changed wires, and the deck judged those of the 191 windows only. The script was seen to fail with ``--require-all`` on a list of the four engines' origins, one of which lies in a window that was not checked.

The slip revision's own checks (``make eco-checks``), all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift of every chain, on the slip top's final netlist with the engine's
     - 20 chains, 33,692 flops (two more than the base, in chain 18), PASS in 30 min of Icarus
   * - four-state simulation on the slip RTL, with one slip on the take of word 10
     - 1,191 core and 149 ring cycles checked, 0 unknown, PASS
   * - flat timing, the slip top with its four engines
     - func setup +19.2 ps at SS and +364.4 ps at FF, hold +27.7 ps at SS and +3.4 ps at FF; shift setup +5,531.3 ps at SS and +5,714.2 ps at FF, hold +33.5 ps at SS and +3.4 ps at FF
   * - latency, on the workload, the isolated symbol and ``sl_eight`` (1,000 takes, 8 of them with slip)
     - take latency 8 on the workload and 8 with slips, each slip take presenting the model's word; symbol-to-sample latency 482
   * - the same latency script with the base RTL under the slip bench
     - fails, as it must: no single delay presents the model's word (at 8 edges, 20 of the 30 takes made before the bench stopped miss, the first at take 10)
   * - trace match with slip low
     - 40,641 cycles match the golden trace
   * - SLVT share
     - 0.35% (134 of 37,782 cells)
   * - DRC windows of the ECO's cells
     - 14 of 14 checked
   * - hand-off sets (``make handoff``)
     - 27 files and 9 SPEF files for cdpc_engine, cdpc_tile and cdpc_tile-eco: database, GDS, LEF, Liberty and SPEF for slow, typical and fast, netlist, and SDC for func and shift

The first final make at df2a3e2 stopped on the top's typical view, whose stage settings named no typical macro views; commit e29561c added them, and ``make -k -j 3 signoff SIGNOFF_FLAGS=--record`` at e29561c finished the run with every result of the base and the slip sign-off up to date.


Continuous integration
----------------------

``.ci/run`` with an empty HOME on a fresh clone at ec9b76c: 18 passed, 0 failed in 1,337 s, the slip revision's bench among them. Run again in the same way on a fresh clone at f4d3304, after the last change to the Makefile and the scripts: 18 passed, 0 failed in 1,331 s.

What was not run
----------------

- ``signoff run --release`` on any configuration, since ``die_aspect`` is pending at every level.
- The slip revision's own mutants were drawn by the sign-off run above only, with the default seed; no further seeds.
- No DRC run with another seed on the base or the slip top.
- A hold repair of the base top after the routing stage's last setup repair, which would cut the tree's hold buffers: the base's flow stays frozen for the ECO.
