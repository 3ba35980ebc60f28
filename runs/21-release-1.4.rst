Release 1.4: ring requests that meet a core reset, mode SDCs referenced to the port registers
=============================================================================================

Release 1.4 changes the RTL in one place and the flow in two. The ring node no longer fails a request that it has already raised when its synchronized view of the core reset falls; the bridge alone decides such a request (interface note, Resets). The hand-off SDC of each mode is written with the built-tree flag set before the SDC is read, so that every port delay names its reference pin, and ``make handoff`` checks that. The top is laid out again from synthesis on the new RTL, and the slip revision is made again on it as before, a metal-only ECO on the base's spares, whose edit stage buffers slow patch nets in a new way (below). The engine, its inputs and its layout do not change; only its mode SDCs are written again.

Cause and fix
-------------

The ring node learned of a core reset only through ``u_sync_core_ready``, two ring edges late. With the reset just after a request's last byte, the node's DECODE state still saw the core ready and raised ``req``, and its REQUEST state then saw ``core_ready`` low and failed the request. The bridge, released from a reset that was already over, had seen ``req`` low, armed, took the request and executed it. In release 1.3 a write of ``STATUS`` that cleared ``core_reset`` got an error response and cleared the flag, so a controller that checked the flag never learned of the reset.

At fe61f40 the node reads ``core_ready`` only in DECODE, before it raises ``req``. Once ``req`` is high it waits for the acknowledge or its 26-cycle timeout. After a core reset the bridge takes a request only once it has seen ``req`` low, so a request raised before or during the reset is never taken and fails at the timeout, and one that the bridge takes is answered with its result. The interface note's Resets section states the two responses a request can get when a core reset meets it and what each means for the registers and ``core_reset``; a ``COEF`` write that fails at a core reset may have been written, because the coefficient memories keep their contents.

The bench's ``ring`` run (a1bc3ee) sends writes of ``STATUS`` (0x20), ``GAIN_X`` (0x12345678) and ``TABLE`` (1) and applies a core reset at 24 placements after each request's last byte. An error response must leave the register at its reset value, and a success the written or the reset value.

.. list-table:: Responses over the 24 placements of each request (bench ``ring``)
   :header-rows: 1

   * - Request
     - RTL
     - Error
     - Success, written value
     - Success, reset value
     - Broke the rule
   * - ``STATUS``
     - release 1.3 (b0fdd1a)
     - 13
     - 3
     - 8
     - 3
   * - ``GAIN_X``
     - release 1.3
     - 13
     - 3
     - 8
     - 3
   * - ``TABLE``
     - release 1.3
     - 17
     - 3
     - 4
     - 3
   * - ``STATUS``
     - fe61f40
     - 10
     - 6
     - 8
     - 0
   * - ``GAIN_X``
     - fe61f40
     - 10
     - 6
     - 8
     - 0
   * - ``TABLE``
     - fe61f40
     - 14
     - 6
     - 4
     - 0

On release 1.3's node the three broken placements were resets from e + 3.3 to 6.9 ns, e + 5.8 to 8.9 ns and e + 5.45 to 6.9 ns, each an error response after the write had been done. The bench passed 16 of 16 items on fe61f40 and failed one (15 of 16) on release 1.3's node. Coverage (lines 100%, branches 683 of 685) and mutants (29 of 30, 20 of 20, the survivor at ``ring_node.v`` line 176 as before) are unchanged. A probe of the same sweep on a ``COEF_X`` write, not in the bench, found one placement (reset from e + 20.8 to 23.9 ns) where the bridge had written the coefficient and acknowledged, the reset cleared the acknowledge before the ring side sampled it, and the node answered with an error; that is the case the Resets section now names.

``flow/mode_sdc.tcl`` sourced ``flow/open.tcl``, which reads the SDC, before ``::clock_tree_built`` was set, so ``at_mean_arrival`` returned ``-clock clk`` without ``-reference_pin`` and every budget counted from the clock pin. Release 1.3's script, run on this build's engine, wrote 278 port delays of 278 without a reference pin; the new one writes 278 of 278 with one. ``scripts/sdc_reference.py`` fails the first file and ``tests/cases/mode_sdc_no_reference.sdc``, and ``make handoff`` runs it on every mode SDC.

Build
-----

Figures that involve the SRAMs rest on the kit's typical-only macro views and are estimates.

The build ran on a new machine from an empty build folder, at the commits below, in the repository's own clone; make restarts a stage when the content of its inputs changes.

- The engine (make of its final views and GDS) from 00:35 at b0fdd1a; no engine input changed after it. Its sign-off ran at ce89473 with ``SIGNOFF_FLAGS=--record`` and renewed none of its rows.
- The top from synthesis to GDS (``make tile-final``) from 00:35 at fe61f40 (synthesis) and 01:00 at ce89473; every later commit leaves the top's stages up to date.
- ``make -j 3 signoff SIGNOFF_FLAGS=--record`` at b882df3 (01:27) signed off the top and ran the base's checks, then stopped in the ECO's edit stage (below). The same make at 4280b40, which mends the edit stage, found the base up to date and built and signed off the slip revision, its checks and the hand-off sets.

The engine's final DEF has MD5 5935b2e267aaaf375b9b8b7791dbb30c; release 1.3's was not recorded, so it was not compared. Its sign-off figures are release 1.3's (setup +20.4 ps, hold +6.5 ps, 52,414 cells, 59.54 mW), and its picture equals runs/19's byte for byte.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run with --record
     - Release run
   * - cdpc_engine
     - SIGNOFF PASS, 28 passed (at ce89473)
     - SIGNOFF PASS, 29 passed (at ae4a135)
   * - cdpc_tile
     - SIGNOFF PASS, 29 passed (at b882df3)
     - SIGNOFF PASS, 30 passed (at ae4a135)
   * - cdpc_tile-eco
     - SIGNOFF PASS, 30 passed (at 4280b40)
     - SIGNOFF PASS, 31 passed (at 312ca07)

The second ``make -j 3 signoff`` ended with exit 0 and printed PASS for all three runs. ``--record`` renewed the top's and the slip revision's rows of runs/signoff.csv, committed in ae4a135 and 312ca07; the release runs compared against them.

The base top
------------

.. list-table:: The top of release 1.3 (runs/20) and of release 1.4, from the command's runs (power and IR are estimates)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - spare cells
     - 595 (64.49 um2), with 595 tie cells
     - 595 by the same rules (482 at the sequencer, 8 at the ``slip`` pin, 21 groups of five)
   * - placed cells (fill and taps left out) and cell area
     - 36,056 and 4,814.0 um2
     - 35,920 and 4,798.9 um2
   * - synthesized cells
     - 32,416
     - 32,446
   * - hold buffers inserted
     - 1,014: 762 + 90 at the tree, 52 + 83 + 1 + 2 at routing, 24 at the port step
     - 947: 626 + 102 at the tree, 107 + 61 + 5 + 1 at routing, 45 at the port step
   * - power at TT, workload's busy window
     - 314.41 mW
     - 314.33 mW
   * - static IR drop, VDD and VSS
     - 1.66% and 2.08%
     - 1.66% and 2.08%
   * - setup slack at SS, func (shift)
     - +28.8 ps (+5,580.6 ps)
     - +15.2 ps (+5,578.0 ps)
   * - hold slack at FF, both modes
     - +0.9 ps
     - +0.6 ps
   * - flat timing: setup at SS, hold at FF, both modes (``make flat-timing``)
     - +20.4 ps and +0.9 ps
     - +15.2 ps and +0.6 ps
   * - clock latency and skew at SS (the command's ``clock_latency_ns`` and ``clock_skew_ns``)
     - 446.8 ps and 95.1 ps
     - 445.7 ps and 58.3 ps
   * - clock insertion at SS, mean and spread (flow's final report)
     - ``clk`` 446.8 and 39.3 ps; ``ring_clk`` 190.9 and 95.1 ps
     - ``clk`` 445.7 and 47.7 ps (2,778 registers); ``ring_clk`` 189.7 and 58.3 ps (115 registers)
   * - routing
     - 0 router violations, DRC pass
     - 0 router violations, DRC pass

The top's worst setup path at SS now lies in the top itself (+15.2 ps both in its own run and flat), where release 1.3's flat worst lay inside the engines (+20.4 ps). Hold at FF is +0.6 ps in both.

.. image:: img/tile_final_21.png
   :width: 700

The spares over the top's M2 to M5 (``make pictures RUN=21``), white the sequencer's cluster, yellow the ``slip`` pin's, cyan the site groups:

.. image:: img/tile_spares_21.png
   :width: 700

The slip revision
-----------------

The patch (``eco/patch.py`` on the new base): 55 changed registers and 2 new ones (``slip_q``, ``block_end``), 27 register selects and 7 rectification points setting 18 of the changed registers, 109 base nets reused, and 189 gates (AO21x1 32, XOR2x1 19, INVx1 19, AND2x2 19, OAI21x1 14, OA21x2 14, OR2x2 13, NOR2x1 11, NAND2x1 10, OR3x1 9, AND3x1 7, AOI21x1 6, XNOR2x1 5, NOR3x1 4, AND4x1 4, AO22x1 3), proved before the edit stage.

The edit stage as release 1.3 left it stopped on the new base: ``the spare buffer nearest to 328 16 um brings eco_net_346 no nearer to its loads``. Its trial runs showed why. One select sat at a site group 46 um past the registers that it takes over, as seen from the sequencer, so three of its inputs ran 117 um from the cluster. The slew buffering put a trunk buffer beside the driver and chains of single spare buffers out to the loads; with 14 buffers in the cluster and one in each site group, the chains soon reached for site groups 60 to 240 um off the path, and each round of buffering made the next worse, up to 612 ps by placement estimate. 4280b40 mends three things:

- A select's spare farther from the sequencer than its registers counts the overshoot, so that select now sits at the site group at 331 um, between the cluster and its registers.
- Each group of at most eight loads gets a buffer of its own beside the driver, and a group over 60 um away a second one beside it, where a free one stands within 15 um; no chains.
- Spare AND2x2, OR2x2, AO21x1 and AO22x1 serve as buffers, their other inputs left on their tie-low nets, the strongest free one first.

The stage then found 5 patch nets over 60% of the slew limit (the two select terms of 34 loads at 539 and 530 ps, and three nets at 199 to 223 ps), buffered them with 14 spares (BUFx4 4, BUFx2 4, OR2x2 4, AND2x2 2) in one round, and left every patch net under 192 ps by placement estimates. ``spare_slip_3/D`` (``slip_q``) read -29.1 ps of hold at FF and took three spare BUFx2.

.. list-table:: Spares used by the slip revision (``build/tile_eco/reports/eco.rpt``)
   :header-rows: 1

   * - Role
     - Release 1.3
     - Release 1.4
   * - selects (AO22x1)
     - 34
     - 34
   * - gates of the patched functions
     - 169
     - 189
   * - registers (SDFHx1)
     - 2
     - 2 (``block_end`` on spare_seq_125, ``slip_q`` on spare_slip_3)
   * - port buffer of ``slip``
     - 1
     - 1
   * - slew buffers
     - 6
     - 14
   * - hold buffers
     - 3
     - 3
   * - in all
     - 215
     - 243 (233 from the sequencer's cluster, 7 from the site groups, 3 at the ``slip`` pin)

Spares left: 352, of them 249 in the sequencer's cluster (AO22x1 46, XOR2x1 25, OR2x2 17, XNOR2x1 17, AO21x1 16, OA21x2 16, AND2x2 15, NAND2x1 14, OAI21x1 12, AND3x1 11, AND4x1 10, INVx1 10, AOI21x1 8, NOR3x1 8, BUFx2 7, NOR2x1 7, OR3x1 5, SDFHx1 5), 98 in the site groups and 5 at the ``slip`` pin (AND2x2 2, INVx1 2, SDFHx1 1).

The routing stage ran two scratch sessions (387 nets with 10 router markers on 12 held nets, then 399 nets with none), and the splice check found no marker with a routed net or cell. The final stage: setup +16.1 ps at SS, hold +0.6 ps at FF. Sign-off: SIGNOFF PASS, 30 passed; ``frozen`` read 0 cells added, removed, moved or resized and 638 nets rerouted.

.. list-table:: The slip revision against release 1.3's
   :header-rows: 1

   * - Figure
     - Release 1.3 (runs/20)
     - Release 1.4
     - Target
   * - cells added, removed, moved, resized (frozen check)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - all 0
   * - spare cells used
     - 215
     - 243
     - at most 100 (missed)
   * - ``nets_rerouted`` (frozen check)
     - 687
     - 638
     - reported
   * - sequencer loop at SS, base and slip top, each top's own extraction (``reports/loop.rpt``)
     - +435.1 and +299.1 ps
     - +435.6 and +275.1 ps (slip top: ``word[0]`` to ``block[6]``)
     - reported
   * - whole sequencer at SS, base and slip top
     - +418.2 and +54.0 ps
     - +433.4 and +98.7 ps (slip top: ``word[0]`` to ``y_re0_q``)
     - reported
   * - setup at SS and hold at FF (the command)
     - +25.2 ps and +1.3 ps
     - +16.1 ps and +0.6 ps
     - at least 0

Project checks
--------------

``make checks`` passed on the base: scan shift of every chain (20 at the top) with the broken-chain case failing; four-state with its no-reset case failing; flat timing (func and shift: setup +15.2 ps at SS, hold +0.6 ps at FF) with its failing case; the latency script (take latency 8, symbol-to-sample 482 cycles) and the trace match (40,641 cycles bit for bit, so the 490-cycle latency of a frame's last four symbols is unchanged too); SLVT share (engine 0.00% against 8%, top 0.24%) with its failing case; pin order and power with their failing cases. ``make eco-checks`` passed on the slip revision: scan shift of every chain in the base's order, four-state with one slip, flat timing (setup +16.1 ps, hold +0.6 ps), latency on the run with eight slips (take latency 8) and its failing case on the base RTL, the trace match with slip low (40,641 cycles), SLVT share 0.24%, the DRC windows (243 used spares in 10 windows, all 10 among the 190 that the deck checked), and the patch proof's failing case. ``make handoff`` found the 27 files and 9 SPEF files of the three sets, passed all six mode SDCs (278 port delays at the engine and 366 at each top, each with a reference pin) and failed the bad case.

The slip revision's M2 to M7 shapes that differ from the base's (``make eco-pictures RUN=21``); its base layers equal the base's, as the frozen check's ``base_layers`` found:

.. image:: img/tile_eco_wires_21.png
   :width: 700

The changed M2 shapes in the window of 250 to 330 um by 0 to 30 um, at the cluster's used spares:

.. image:: img/tile_eco_diff_21.png
   :width: 600

Misses and open items
---------------------

- Spare cells used: 243 against the target of at most 100, for the reasons of release 1.3 (runs/20, Misses): each of the 34 selects needs its own spare, and the patched functions about five gates each; slew buffers add 14.
- The spare mix holds twice the trial patch's need of every master, but this patch needs more than half of the cluster's AO21x1 (32 of 48), INVx1 (19 of 28), AND2x2 (19 of 36), OAI21x1 (14 of 26), OR3x1 (9 of 14) and NOR2x1 (11 of 18). Every master but BUFx4, whose four were all taken for slew, has at least 5 left in the cluster.
- The base's setup at SS fell from +28.8 to +15.2 ps on the new layout, and hold at FF is +0.6 ps; the top's margins were left as release 1.3 set them.
- The build ran at several commits, as listed above; it was not one make from an empty folder at one commit.
- The sequencer loop keeps +275.1 ps at SS on the slip top against +435.6 ps on the base (table above), so the slip term takes 160.5 ps of it, against 136.0 ps in release 1.3. The ECO's freeing of held nets by proximity, the engine's surviving mutants and the take-at-edge-0/1 case stay as in release 1.3.

Commands
--------

::

    ln -s /var/cache/<folder> build
    make build/engine/cdpc_engine.lef build/engine/cdpc_engine_slow.lib build/engine/cdpc_engine_fast.lib \
        build/engine/6_final.gds build/engine/1_synth.v
    make tile-final
    make -j 2 build/engine/views/cdpc_engine_func.sdc build/engine/views/cdpc_engine_shift.sdc \
        build/signoff/cdpc_engine.status SIGNOFF_FLAGS=--record
    make -j 3 signoff SIGNOFF_FLAGS=--record         # at b882df3, stopped in the ECO's edit stage; again at 4280b40
    signoff run signoff/cdpc_engine.toml --release -j 4 --out build/signoff/release_engine
    signoff run signoff/cdpc_tile.toml --release -j 8 --out build/signoff/release_tile
    signoff run signoff/cdpc_tile-eco.toml -D eco=build/tile_eco --release -j 8 --out build/signoff/release_eco
    make pictures RUN=21
