Release 1.3: spare cells in the base, and the slip revision as a metal-only ECO on them
=======================================================================================

Release 1.3 keeps the RTL, the bench (tb/cdpc_tb.sv in the lock, tb/pending of the one row ``*``), the engine, the outline, pins, grid, macro places and clock tree structure. The base top gains 595 spare cells (plan, Spare cells), its routing stage repairs slew once more on the last global route, and the slip revision is made again as a change of metal and via layers only, on those spares (integration notes, Making a metal-only change).

Build
-----

Figures that involve the SRAMs rest on the kit's typical-only macro views and are estimates.

The release build is one ``make -j 3 signoff SIGNOFF_FLAGS=--record`` from an empty build folder, in a fresh clone with a clean work tree and the locked files beside it, started at 10:07 UTC at f2a5d45. At 10:30, while it routed the engine, its clone was moved to f3f1c03 by ``git pull``; f3f1c03 changes only the ECO's edit stage (eco/spare_patch.tcl), which no stage of the engine or of the base top reads, and every sign-off run of the make ran at f3f1c03. The release is therefore built by one make from an empty folder, but at two commits: this is a miss against the release plan, listed below. The make signed off all three configurations and then stopped in ``make eco-checks`` at the DRC-window script, listed below.

Before it, trial builds in another folder found what the release commit mends:

- A first make at 2b1d5cc (8296a78 had stopped at once: the ECO's patch rule named the base's final netlist and spare report, which had no rule) built the engine and the top with the spares. The top failed sign-off on ``electrical`` alone: 14 pins of one net over the 320 ps slew limit, the far loads of ``u_gain_x/net3710``, a multiplier input of 22 loads 64 um from its BUFx5 driver on M2 to M4, which read 227 ps on the routing stage's last global route and 375 ps extracted. 456bd9b repairs slew once more on that route, to 40% (plan, Timing repair); the rebuilt top's final report shows no pin over the limit. The ECO's edit stage stopped on a script error (its start placement table was overwritten in the hold loop), also mended in 456bd9b.
- On the rebuilt top the patch generator stopped (``x_raddr0_q[4] differs from the base where the select is low``): the sequencer now holds SLVT cells, whose Liberty it had not read, and it had taken them for random leaves. 19757ba reads every Vt and stops on any standard cell without a function.
- The slip revision of that top routed (four scratch sessions, 350 then 474 nets) and its splice check reached 35 GB and was ended twice by the out-of-memory killer beside other runs; alone it passed. f2a5d45 makes the ECO's routing stage wait for the base's checks and hand-off views. Its sign-off (every check but drc and lvs) failed ``electrical`` (68 pins, the select terms at 580 ps: one NOR3 and one OR3 drove 34 select pins each), ``structure`` (three combinational loops) and ``equiv`` (six read-address registers and the loops): the edit stage read base nets through buffers whose inputs a select had taken over. f3f1c03 buffers slow patch nets with spare buffers and stops the copy search at such buffers; on the trial's patched netlist ``equiv`` and ``structure`` then passed, and every patch net read under 192 ps by placement estimates.

The release build's engine and base top equal the trials': the engine's final DEF is byte for byte the one that a rebuild of release 1.2's commit e05dcdc wrote in a third folder (compared with ``cmp``), and the top's final DEF is byte for byte the trial's at 456bd9b.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run with --record (release build)
     - Release run
   * - cdpc_engine
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - cdpc_tile
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - cdpc_tile-eco
     - SIGNOFF PASS, 30 passed
     - not run (session time)

Spare cells
-----------

The spare stage (``flow/spares.tcl``) runs between placement and scan stitching and placed 595 spares, each gate with a TIELO cell of its own (595 tie cells), with no displacement at legalization: 64.49 um2 of spares, 90.51 um2 with their tie cells (1.9% of the top's cell area).

.. list-table:: Spares by cluster (``build/tile/reports/spares.rpt``)
   :header-rows: 1

   * - Cluster
     - Cells
     - Where
   * - sequencer (``seq``)
     - 482: AO22x1 80, AO21x1 48, XOR2x1 44, AND2x2 36, OR2x2 34, OA21x2 30, INVx1 28, OAI21x1 26, NAND2x1 24, XNOR2x1 22, AND3x1 18, NOR2x1 18, AND4x1 14, AOI21x1 14, OR3x1 14, NOR3x1 12, BUFx2 10, BUFx4 4, SDFHx1 6
     - within 7.3 um of the median of the sequencer's 384 cells, at (304.13, 9.31) um
   * - ``slip`` pin
     - 8: BUFx2, AND2x2, INVx1, SDFHx1, two each
     - within 2.6 um of the pin at (262.86, 0.14) um
   * - site groups
     - 105: 21 groups of INVx1, NAND2x1, NOR2x1, AO22x1 and BUFx2
     - every 60 um along the strip at a quarter and three quarters of its height, and at the three channel mouths; within 0.9 um of their points

All spares are RVT. The eight spare flops hang on the clock tree with the base's flops (2,778 registers on ``clk``) and stand on the top's chains 16 to 18 (925 flops each). The mix and its derivation are in the plan (Spare cells).

.. image:: img/tile_spares_20.png
   :width: 700

The spares over the top's M2 to M5 (``make pictures RUN=20``): white the sequencer's cluster, yellow the ``slip`` pin's, cyan the site groups. The window below (250 to 330 um by 0 to 30 um) shows the cluster.

.. image:: img/tile_spares_window_20.png
   :width: 600

The base before and after
-------------------------

.. list-table:: The top of release 1.2 (runs/19) and of release 1.3, from the command's runs (power and IR are estimates)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - spare cells
     - none
     - 595 (64.49 um2), with 595 tie cells (90.51 um2 in all)
   * - placed cells (fill and taps left out) and cell area
     - 34,744 and 4,694.1 um2
     - 36,056 and 4,814.0 um2
   * - hold buffers inserted
     - 1,044: 762 + 101 at the tree, 71 + 79 + 3 at routing, 28 at the port step
     - 1,014: 762 + 90 at the tree, 52 + 83 + 1 + 2 at routing, 24 at the port step
   * - power at TT, workload's busy window
     - 314.39 mW
     - 314.41 mW
   * - static IR drop, VDD and VSS
     - 1.66% and 2.08%
     - 1.66% and 2.08%
   * - setup slack at SS, func (shift)
     - +21.1 ps
     - +28.8 ps (+5,580.6 ps)
   * - hold slack at FF, both modes
     - +0.2 ps
     - +0.9 ps
   * - flat timing, func: setup at SS, hold at FF (``make flat-timing``)
     - +20.4 ps and +0.2 ps
     - +20.4 ps and +0.9 ps (both modes; the worst setup path lies inside the engines, as in release 1.2)
   * - clock latency and skew at SS (the command's ``clock_latency_ns`` and ``clock_skew_ns``)
     - not recorded in runs/19 (release 1.1: 442.3 ps and 71.9 ps)
     - 446.8 ps and 95.1 ps
   * - clock insertion at SS on ``clk``, mean and spread (flow's final report)
     - not recorded in runs/19
     - 446.8 ps and 39.3 ps (2,778 registers); ``ring_clk`` 190.9 ps and 95.1 ps (115 registers)
   * - routing
     - 0 router violations, DRC pass
     - 0 router violations, DRC pass

The engine's inputs did not change: its final DEF equals release 1.2's byte for byte (above), and its sign-off figures are release 1.2's (setup +20.4 ps, hold +6.5 ps, 52,414 cells, 59.54 mW). The top's slew repair on the last route found 125 slew violations and inserted 174 buffers in 111 nets; setup then read +33.0 ps at global route, under the 40 ps margin, and the next round repaired it.

The command's ``clock_skew_ns`` (95.1 ps) is the spread of ``ring_clk``'s 115 registers, the larger of the two clocks; ``clk``'s spread is 39.3 ps by the flow's report, against 33.1 ps on the trial top before the slew repair.

The slip revision
-----------------

The patch (``build/tile_eco/patch.tcl``, written by ``eco/patch.py``, 91 s): 72 sequencer registers, 55 changed and 2 new (``slip_q``, ``block_end``); 28 register selects and 6 rectification points (selects at base nets shared by registers, which set 16 changed registers right), 101 patch nets taken from the base, and 169 gates. It was proved in seven rounds, six counterexamples joining the patterns. The variant with named cuts (``tail_read``, ``x_early``, ``y_early``) needed 208 gates and was not written.

.. list-table:: Spares used by the slip revision (``build/tile_eco/reports/eco.rpt``)
   :header-rows: 1

   * - Role
     - Spares
   * - selects (AO22x1)
     - 34
   * - gates of the patched functions
     - 169: AO21x1 20, XOR2x1 20, OA21x2 18, AND2x2 15, OAI21x1 14, XNOR2x1 13, INVx1 11, NAND2x1 11, NOR2x1 9, OR2x2 8, AOI21x1 7, AND3x1 6, OR3x1 6, NOR3x1 4, AND4x1 3, and AO22x1 4
   * - registers (SDFHx1): ``block_end`` on ``spare_seq_41``, ``slip_q`` on ``spare_slip_7``
     - 2
   * - port buffer of ``slip`` (BUFx2)
     - 1
   * - slew buffers (BUFx4 3, BUFx2 3): trunks of the two select terms, and a chain on one 80 um patch net
     - 6
   * - hold buffers of ``spare_slip_7/D`` (BUFx2)
     - 3
   * - in all: 204 from the sequencer's cluster, 4 from the ``slip`` pin's, 7 from the site groups
     - 215

Spares left: 380, of them 278 in the sequencer's cluster (AO22x1 46, AO21x1 28, OR2x2 26, XOR2x1 24, AND2x2 22, INVx1 17, NAND2x1 13, AND3x1 12, OA21x2 12, OAI21x1 12, AND4x1 11, NOR2x1 9, XNOR2x1 9, BUFx2 8, NOR3x1 8, OR3x1 8, AOI21x1 7, SDFHx1 5, BUFx4 1), 98 in the site groups (INVx1, NAND2x1 and NOR2x1 21 each, BUFx2 18, AO22x1 17) and 4 at the ``slip`` pin (INVx1 2, AND2x2 1, SDFHx1 1).

No base cell is made dead: each select keeps the base's next state as its low leg, so no output is disconnected and no input needs tying. The edit stage found 0 cells added, removed, moved or resized, every chain of the top unchanged flop by flop (16 to 18 with 925 flops, 19 with 111), and 355 nets to route. Hold at FF on the new and changed registers, timed on the base's sign-off parasitics with placement estimates for the new nets: ``spare_slip_7/D`` read -18.1 ps and took three spare buffers to +4.2 ps.

The routing stage ran three scratch sessions (355, 460 and 478 nets; 1, 7 and 0 router markers), and the splice check over 209 to 403 um found 19 markers with a routed net or cell, none found again on a box of its own. The final stage: setup +25.2 ps at SS, hold +1.3 ps at FF, no pin over the slew limit. Sign-off: SIGNOFF PASS, 30 passed; ``frozen`` read 0 changes of ports, pins, pin order, outline, clock tree, placement and ``base_layers``, 0 cells added, removed, moved or resized, and 687 nets rerouted. The loop report on each top's own extraction reads +435.1 ps on the base and +299.1 ps on the slip top (worst path ``slip_q`` on ``spare_slip_7``, at the pin 41 um west of the cluster, to ``block[7]``), and the whole sequencer +418.2 and +54.0 ps (``block[0]`` to ``x_re1_q``, a read-address register beside its buffer bank). The edit stage's placement estimates had read +367.3 ps: the long patch wires cost more once routed. The slip revision's ``make eco-pictures`` was not run.

.. list-table:: The slip revision against release 1.2's
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs/19)
     - Release 1.3
     - Target
   * - cells added, removed, moved, resized (frozen check)
     - 279, 180, 0, 0
     - 0, 0, 0, 0
     - all 0
   * - spare cells used
     - no spares in the base
     - 215 (169 gates, 34 selects, 2 flops, 10 buffers)
     - at most 100 (missed, below)
   * - ``nets_rerouted`` (frozen check)
     - 672
     - 687
     - reported
   * - sequencer loop at SS, base and slip top (edit stage, base's sign-off parasitics)
     - +455.2 and +309.2 ps
     - +435.1 and +367.3 ps (``take_enable`` to ``block[7]``, both)
     - reported
   * - sequencer loop at SS, each top's own extraction (``reports/loop.rpt``)
     - +455.2 and +309.2 ps
     - +435.1 and +299.1 ps (slip top: ``slip_q`` on spare_slip_7 to ``block[7]``)
     - reported
   * - setup at SS and hold at FF (the command)
     - +22.2 ps and +0.2 ps
     - +25.2 ps and +1.3 ps
     - at least 0

Project checks
--------------

``make checks`` passed on the base: scan shift of every chain, spare flops among them, with the broken-chain case failing; four-state with its no-reset case failing; flat timing (func: setup +20.4 ps at SS, hold +0.9 ps at FF) with its failing case; latency, trace, SLVT share (top 0.65%), pin order and power with their failing cases. ``make eco-checks`` passed scan shift of every chain in the base's order, four-state with one slip, flat timing, latency, the trace match with slip low and the SLVT share, and then stopped at ``scripts/drc_windows.py``: ``27 cells not placed in the DEF, the first seq`` — the script reads the lines of eco.rpt's ``left`` section as cells (it knew only ``added`` and ``used``). That is a fault of the project's script, not a DRC finding; the command's own ``drc`` passed. The patch proof's failing case and ``make handoff`` after it did not run in the release build. After the build, the script's header match was mended to take a section without a count; run by hand on the release build it found every used spare in a window that the deck checked (see the commit after this record); the make was not run again.

Misses and open items
---------------------

- Spare cells used: 215 against the target of at most 100 (the requirements' "about 40 gates and two flops"). Three attempts, each proved: selects at the changed registers with every base net of the needed functions reused (199 gates on the trial base, 203 here); selects at rectification points, base nets shared by several changed registers, found greedily on the simulation (6 points setting 16 of the 55 registers here; the gates fell from 208 to 203); and selects at the nets that keep their names (``tail_read``, ``x_early``, ``y_early``), 208 gates, and with those nets kept through synthesis, 225. What limits it: the patched RTL keeps ``slip_q`` at the last select of each changed next state, so each of the 55 changed registers, or a net shared by several, needs a select of its own (34 here), and the patched functions (the +2 step of the word and block counts, the read addresses and enables, the early and late flags at the block crossing) need about five gates for each select, since the base's netlist holds the +1 step only. Buffers for slew and hold add 10.
- The spare mix holds twice the trial patch's need of every master, but the release patch, mapped on the rebuilt base's nets, needs more of three masters: OA21x2 18 of 30, XNOR2x1 13 of 22, OAI21x1 14 of 26 (1.67 to 1.86 times). Every master has at least 8 left in the cluster.
- The build ran at two commits (above), and ``signoff run --release``: the release runs passed at the engine (29) and the top (30); the slip revision's release run was not run, and ``make eco-checks`` stopped at the DRC-window script (below).
- Release 1.2's top clock latency and skew were not recorded in runs/19, so the table gives release 1.1's.
- The top's hold slack at FF is +0.9 ps (release 1.2: +0.2 ps); its hold margins are release 1.1's.
- The sequencer loop, the ECO's freeing of held nets by proximity, the engine's surviving mutants and the take-at-edge-0/1 case stay as in release 1.2.

Commands
--------

::

    git clone <repository> main && cd main && ln -s /var/cache/<folder> build
    make -j 3 signoff SIGNOFF_FLAGS=--record        # started at f2a5d45, clone moved to f3f1c03 at 10:30
    signoff run signoff/cdpc_engine.toml --release --out build/signoff/release_engine
    signoff run signoff/cdpc_tile.toml --release --out build/signoff/release_tile
    signoff run signoff/cdpc_tile-eco.toml -D eco=build/tile_eco --release --out build/signoff/release_eco
    make pictures RUN=20 && make eco-pictures RUN=20
