Placement with stitched scan chains, and the engine's first clock tree
=======================================================================

Both levels were rebuilt through ``make tile-place`` with the routing layers set before placement and the scan chains stitched after it (flow of commit a9fa160, RTL of commit 8453c29). The engine's database came from the CI run of that commit, the top's from the same flow in the work tree. The engine's clock tree was then built from the stitched database with the clock-tree stage under development (``flow/cts.tcl``, run by hand at 6 threads, 180 s).

.. list-table:: Placement at SS, ideal clocks
   :header-rows: 1

   * - Figure
     - cdpc_engine
     - cdpc_tile
   * - cells
     - 49,542
     - 32,824
   * - setup WNS, TNS
     - 0, 0
     - 0, 0
   * - hold WNS at FF
     - -11.7 ps
     - -5.1 ps
   * - SLVT share
     - 23.2%
     - 0%
   * - scan chains
     - 4 on clk, 1,925 to 1,926 flops
     - 16 through the engines, 3 on clk (919 flops each), 1 on ring_clk (111 flops)
   * - flops left out of chains
     - none
     - the three synchronizer first stages

.. list-table:: Engine after the clock tree, propagated clocks
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - Insertion delay (min, mean, max)
     - Spread at the registers
   * - slow
     - +107.1 ps
     - +25.8 ps
     - 293.8, 306.0, 328.2 ps
     - 34.4 ps
   * - fast
     - +339.6 ps
     - +8.8 ps
     - 168.1, 176.2, 194.5 ps
     - 26.3 ps

The SRAM clock pins were taken off the clock nets before the tree was built and joined to the register tree after it, as the ASAP7 notes of the sign-off command advise; the reorder buffer's read clock then arrives 358 ps after the source, against 272 to 328 ps at the registers. The engine holds 52,632 cells after the tree, 22.0% of them SLVT.

What failed: the first global route of the stitched engine stopped with ``GRT-0183`` (heap underflow during 3D maze routing) on net ``u_coef/net3849`` during the incremental route after ``repair_design``. The clock tree's non-default rules are the known trigger, so the next run clears them before global routing. The tile's and the engine's routing were still running when this record was written; their figures are not claimed here.

Logic checks on the stitched placement
--------------------------------------

``signoff run --only size,structure,crossings`` on the stitched databases (files.odb pointing at them): the engine passed all three (50,848 synthesized cells). The tile first failed structure on the unread ``slip`` pin and crossings on 122 unlisted crossings; with ``slip`` allowed (the slip revision reads it) and the five crossing entries of the handshake and the resets, both pass::

    PASS  structure    7 of 7 items passed, 44 s
    PASS  crossings    7 of 7 items passed, 64 s
            note: mode shift only shifts scan chains, and was not searched

These are early figures: the final netlist of a routed database has not been checked.
