Release 1.1: the top's hold buffers recovered, and the slip ECO with only its own nets rerouted
================================================================================================

Build and sign-off of release 1.1 on one machine, with an empty build folder and the locked files beside the repository, so every run judged ``lock``. Two runs of ``make -k -j 3 signoff SIGNOFF_FLAGS=--record`` made it:

- the first, from 17:19 UTC to about 19:05, at 578b9a4 with the ECO routing change of c6711a8 in the work tree, built both levels of the base, signed them off and recorded them, and stopped in the ECO's routing stage (the work tree's splice script wanted a variable that its Makefile did not pass);
- the second, from 20:06 UTC at 9025df0, found every base stage up to date, since no input of a base stage differs between the two (the commits between them change only ``eco/route_touched.tcl``, ``eco/splice_touched.tcl`` and the ECO's rules in the Makefile), and built and signed off the slip revision, its checks and the hand-off sets.

Release 1.1 is therefore built at 9025df0. ``signoff run --release`` then ran on each configuration of that build, each with its own ``--out``.

Between the two, the ECO stage was tried in a folder of its own (``ECO=build/eco_early``) on the same base, with the base's parasitics copied aside. Its make, given ``TILE_VERDICT=/dev/null`` to skip the order-only sign-off prerequisite, ran the base top's sign-off configuration once more at 19:09, without ``--record``, into the same output folder; that run gave SIGNOFF PASS, 30 passed (its ``record`` check passed against the figures just recorded; setup +16.1 ps, hold +2.3 ps, power 322.65 mW), and the top's figures below are read from it. An earlier start of the same trial, while the recorded run was still going, was refused by the command (another run was using the folder).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run with --record
     - Release run
   * - cdpc_engine
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - cdpc_tile
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - cdpc_tile-eco
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed

The engine's database and GDS are built from the same inputs as release 1.0.1's; runs/17 found its final DEF byte for byte equal to the one built at 36db332, and this build's engine and top pictures equal runs/17's pixel for pixel, so runs/img/engine_final_17.png and runs/img/tile_final_17.png show this build's base. Figures that involve the SRAMs rest on the kit's typical-only macro views and are estimates.

The top's hold buffers
----------------------

The flow repairs hold by path class after the last setup repair of each stage (plan, Timing repair). This build inserted 829 + 92 hold buffers at the tree stage, 79 + 98 + 1 in the routing stage's rounds and 42 at its port step: 1,141 in all, against 3,943 in release 1.0.1 and the target of 1,200; 799 of them are left in the final database.

.. list-table:: Hold buffers by driver-to-load class, final databases (``scripts/hold_buffers.tcl``)
   :header-rows: 1

   * - Driver to load
     - release 1.0.1 (runs/15: chains / buffers)
     - release 1.1 (chains / buffers)
   * - scan flop QN to the next flop's SI
     - 2,015 / 2,333
     - 155 / 177
   * - scan flop QN to SI and to logic
     - 314 / 545
     - 0 / 0
   * - logic to logic
     - 178 / 203
     - 155 / 163
   * - logic to buffer macro inputs
     - 155 / 155
     - 121 / 121
   * - input ports to logic
     - 38 / 133
     - 37 / 118
   * - logic to D
     - 40 / 102
     - 37 / 111
   * - other (engine pins and the rest)
     - 133 / 290
     - 97 / 109
   * - total
     - 2,873 / 3,761
     - 602 / 799

.. list-table:: The top before and after, from the command's runs (power and IR are estimates)
   :header-rows: 1

   * - Figure
     - release 1.0.1 (runs/15)
     - release 1.1
   * - placed cells (fill and taps left out)
     - 37,682
     - 34,890
   * - cell area
     - 4,906.7 um2
     - 4,703.8 um2
   * - power at TT, workload's busy window
     - 323.1 mW
     - 322.7 mW
   * - setup slack at SS, both modes
     - +7.9 ps
     - +16.1 ps
   * - hold slack at FF, both modes
     - +4.1 ps
     - +2.3 ps
   * - static IR drop, VDD and VSS
     - 1.67% and 2.15%
     - 1.66% and 2.15%
   * - hold buffers inserted (left in the database)
     - 3,943 (3,761)
     - 1,141 (799)

The slip ECO
------------

``make tile-eco`` on the new base: 279 cells added (277 cells of the new cones, two of them flops and one given a stronger drive for slew, the port buffer of ``slip`` and one hold buffer), 180 removed, 0 resized, 0 moved; 364 touched nets. Both new flops (``u_seq/block_end$_SDFFE_PP0P_`` and ``u_seq/slip_q$_SDFF_PN0_``) take the clock leaf ``clknet_leaf_216_clk_regs`` and join chain 18 after their sequencer neighbour (922 flops at the start, 924 after). The sequencer's loop slack at SS (``build/tile_eco/reports/loop.rpt``, each from its final stage's own extraction) goes from +466.0 ps on the base (``take_enable`` to ``block[7]``) to +305.0 ps on the slip top (``slip_q`` to ``block[7]``).

Routing. The first build of release 1.1 (runs/17) held the other wires as special wires and failed sign-off with 85 routing markers. Two causes were found:

- On a two-wire test design (two M3 wires 18 nm apart whose ends miss by 3 nm), the router's checker gave a corner-spacing marker when the first wire was an ordinary wire, a FIXED wire or a routing obstruction, and none when it was a special net's wire. The scratch router therefore did not see corner spacing to the held wires. The stage now holds the wire shapes as routing obstructions.
- A held M2 wire across a new flop's M2 obstruction is a pair of fixed shapes, which the router does not judge. The stage now runs the router's checker on the spliced top, where every wire is an ordinary one, over the routed nets' region (166 to 380 um by -2 to 51 um), and frees the held nets at a marker that has a routed net or a cell in it. A marker is counted only if a check on a box of its own around it finds it again, since the checker reports false markers at its tiles' edges.

The first attempt of this kind (the checker after the splice, held wires still special) was run on the same base before the second change: its second and third scratch sessions ended with no router marker, and the check of the spliced top found 83 and 86 markers, nearly all corner spacing between new and held wires, so it did not converge and was stopped.

With the wires held as obstructions, five scratch sessions ran (8 router iterations each on 12 threads):

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed
     - Router markers
     - Held nets freed
   * - 1
     - 364
     - 43 (33 against held wires, 10 between routed nets)
     - 157 (in the markers, and within 1 um of those between routed nets)
   * - 2
     - 521
     - 2
     - 9
   * - 3
     - 530
     - 1
     - 8
   * - 4
     - 538
     - 2
     - 7
   * - 5
     - 545
     - 0
     - the spliced top's check: 263 markers in the region, 15 with a routed net or a cell, none found again on its own box

Sign-off of the slip revision: routing PASS (0 router violations, no open or short), lvs PASS, drc PASS (the deck on 191 of 954 windows), frozen PASS with ``nets_rerouted`` 700 (release 1.0.1's ECO routed every signal net again, 37,504 nets), goals PASS (``eco_cells`` 279 of at most 300), setup +16.1 ps at SS, hold +2.3 ps at FF, power 322.7 mW (estimate), cell area 4,715.2 um2. The frozen table names each removed cell; the table that the stage wrote equals the committed one (``rebuilt`` PASS). The pictures show the slip top (``runs/img/tile_eco_final_18.png``), the changed shapes of M2 in the sequencer's window (``tile_eco_diff_18.png``), and the whole die's M2 to M7 difference between base and slip top (``tile_eco_wires_18.png``), which now lies around the sequencer only; runs/img/tile_eco_wires_15.png is the same picture for release 1.0.1.

.. image:: img/tile_eco_wires_18.png
   :width: 600

Project checks
--------------

The make's project checks all passed. On the base (``make checks``): scan shift of every chain at both levels (33,690 scan flops at the top, the longest chain 1,926) with the broken-chain case failing as it must; the four-state simulation, with its no-reset case failing (14,292 unknown control samples); flat timing in both modes at SS and FF (setup +16.1 ps at SS, hold +2.3 ps at FF in func); the latency and trace scripts (40,641 cycles match the golden trace); the SLVT share (engine 21.99%, top 0.40%); the pin order with its failing case. On the slip revision (``make eco-checks``): scan shift with the two new flops (33,692); the four-state simulation with one slip; flat timing; the latency script on ``sl_eight`` (take latency 8 cycles) and on the base RTL under the same bench, where it fails as it must; the trace match with slip low (40,641 cycles); the SLVT share (0.40%, 139 of 34,989 cells); the DRC windows: the 279 ECO cells lie in 12 windows, all 12 among those that the deck checked. ``make handoff`` found every level's and revision's hand-off set complete.

Continuous integration
----------------------

``.ci/run`` with an empty HOME on a fresh clone of 9025df0, while the release runs went on: 18 passed, 0 failed in 872 s. The commits after 9025df0 change documents and run records only.

Report excerpts
---------------

::

  SIGNOFF PASS cdpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cdpc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS cdpc_tile-eco: 31 passed; not applicable: antenna, faults, record
  PASS  frozen       7 of 7 items passed
  PASS  routing      5 of 5 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed

  build/tile_eco/logs/splice_5.log:
  Spliced nets: 545, block vias added: 0
  Check region: 166.4 -2.0 379.6 51.0 um
  Checker markers in the region: 263, 15 with a routed net or a cell, 248 between held nets only
  Spliced design: no marker with a routed net or a cell in the region

  build/tile_eco/reports/loop.rpt:
  base loop setup slack at SS 466.0 ps, u_seq/take_enable$_SDFFE_PP0P_/QN to u_seq/block[7]$_SDFFE_PP0P_/D
  slip loop setup slack at SS 305.0 ps, u_seq/slip_q$_SDFF_PN0_/QN to u_seq/block[7]$_SDFFE_PP0P_/D

Open
----

- The sequencer loop: the slip term lengthens the loop's worst path, from +466.0 to +305.0 ps at SS in this build; the top's worst path is elsewhere.
- The ECO rerouted 700 nets in the frozen check's count, against 364 touched nets: 181 held nets freed by markers and the nets of the 180 removed cells. Freeing held nets by proximity (0.05 um of a marker against an obstruction, 1 um of a marker between routed nets) takes more nets than the markers name.
- The checker's false markers at tile edges: the spliced top's check relies on a second check on a box around each marker; 248 markers between held nets only were listed and not judged by the stage. The command's routing check of the whole top found none.
