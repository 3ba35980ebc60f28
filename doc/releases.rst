Releases
========

Each release is named by the commit at which its build and sign-off ran. A build from an empty folder at that commit with ``make -j 3 signoff SIGNOFF_FLAGS=--record``, as the run record gives it, repeats the release; later commits carry documents, run records and the work toward the next release. Tags are not part of the record, since they do not travel with the main branch.

.. list-table::
   :header-rows: 1

   * - Release
     - Build commit
     - cdpc_engine
     - cdpc_tile
     - cdpc_tile-eco
     - Run record
   * - 1.0
     - e29561c (base built at ac59ae1, no base input changed between them)
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF OPEN, 27 passed
     - runs/14
   * - 1.0.1
     - 36db332 (runs/signoff.csv as that build renewed it, commit 6dc6525)
     - SIGNOFF PASS, 27 passed; release run SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed; release run SIGNOFF PASS, 31 passed
     - runs/15
   * - 1.1
     - 9025df0 (base built at 578b9a4 with the ECO change in the work tree; no base input differs between them)
     - SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed; release run SIGNOFF PASS, 32 passed
     - runs/18
   * - 1.2
     - e05dcdc (a first build at 14d6cc8 differed only in the slip revision's frozen table)
     - SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed; release run SIGNOFF PASS, 32 passed
     - runs/19
   * - 1.3
     - f3f1c03 (the make started from an empty folder at f2a5d45, whose base stages are the same; its clone was moved to f3f1c03, which changes only the ECO's edit stage, before any sign-off run)
     - SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed; release run not run (session time)
     - runs/20
   * - 1.4
     - d78d3bb, one make from an empty folder (runs/22), whose inputs equal 4280b40's; the first build ran by stages at commits up to 4280b40 (runs/21) and gave the same DEFs and figures
     - SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed; release run SIGNOFF PASS, 31 passed
     - runs/21 and runs/22

Release 1.0 is open on one item at every level: the locked goal ``die_aspect`` named figures that the sign-off command does not measure, and the tops' ``levels`` item followed the engine's verdict. Release 1.0.1 has the same RTL, flow and layout as 1.0, and every figure of 1.0; its limits compute the aspect from the measured die width and height, and it is signed off. The counts of passed checks differ between a release's full run and its release run where the full run had no locked files beside it (``lock``) or renewed the record (``record``).

Release 1.1 keeps release 1.0.1's RTL, engine, outline, pins, grid, macro places and clock tree structure. At the top it repairs hold by path class after each stage's last setup repair (1,141 hold buffers inserted against 3,943), and its slip ECO routes only its own nets with every other wire held (700 nets rerouted against 37,504).

Release 1.2 keeps release 1.1's RTL, bench, outline, pins, grid, macro places, clock tree structure and top flow. The engine's synthesis maps to LVT and RVT only, its final stage moves cells with setup slack to RVT within a 17.9 ps margin, and it repairs hold in the top's order: its SLVT share falls from 22.0% to 0.0%, its standard-cell leakage at SS from 1,052.83 to 136.05 uW and its power at TT from 61.58 to 59.54 mW; the top and the slip revision are rebuilt on it (1,044 hold buffers inserted at the top, 672 nets rerouted by the slip ECO).

Release 1.3 keeps release 1.2's RTL, bench, engine (its final DEF byte for byte), outline, pins, grid, macro places and clock tree structure. The base top carries 595 spare cells, repairs slew once more on its last global route, and the slip revision is a metal-only ECO on the spares: 215 spares used, no cell added, removed, moved or resized.

Release 1.4 changes the RTL of the ring node, so that a ring request met by a core reset gets an error response only if it was not executed after the reset, and writes the mode SDCs with a reference pin on every port delay. The top is laid out again and the slip revision made again on its spares, with the ECO's slew buffering by groups of loads: 243 spares used, no cell added, removed, moved or resized. The engine's layout is unchanged.
