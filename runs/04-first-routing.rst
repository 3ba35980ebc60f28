First routing of the engine and first clock tree of the top
============================================================

Three runs with the clock-tree and routing stages of commit 30d7415, by hand at 4 to 6 threads. None reached a routed, filled database, so no sign-off run followed.

Engine without scan chains
--------------------------

The engine's database from before scan stitching (runs/02) went through the clock tree, global routing and detailed routing. Global routing left no overflow; M2 carried 35.7% and M3 28.1% of their capacity. After global routing, at SS setup WNS was +89.6 ps and at FF hold WNS +10.1 ps, with 7,703 registers at 317.7 ps mean insertion delay and 27.4 ps spread. Detailed routing took 1 h 21 min on 6 threads and ended clean::

    [INFO DRT-0180] Post processing.
    Router violations: 0
    [INFO ANT-0002] Found 0 net violations.
    [ERROR DPL-0050] No fillers found for RVTN.

The run then stopped in filler insertion, whose cell list matched no ASAP7 filler, before the routed database was written. The fix is to give the filler step the kit's filler masters by name and to write the routed database before fill, so that a failure there costs no second detailed route.

Stitched engine
---------------

From the stitched database and its clock tree (runs/03), global routing stopped twice in the incremental route after ``repair_design``::

    [ERROR GRT-0183] Net u_coef/net3849: heap underflow during 3D maze routing.

The net is a buffer net that repair creates in the coefficient bank, so it has no non-default rule; clearing the tree's rules before routing, the known cure for this error on clock nets, did not help. The next try routes the repair's nets in a fresh global route instead of the incremental one.

Top
---

The top's first clock tree, on engine views written from the placed engine, put the top's registers 20.7 ns behind the clock root at SS (12.5 ns at FF) while the engines' clock pins sat at 145 ps, so setup and hold both failed by over 12 ns. The tree left the top's register sinks on an unbuffered net. The engines' clock pins, which the tree treats as macro sinks, and the SRAM clock handling written for the engine need to be separated at the top before its tree can be judged.
