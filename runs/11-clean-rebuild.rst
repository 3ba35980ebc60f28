Clean rebuild with make signoff
===============================

``make -j 3 signoff`` ran once in a fresh clone of commit 0da7f51 with an empty ``build/``, from 00:16 to 04:29 on 2026-12-21: 253.6 min of wall time and 1,567 min of CPU time. The clone's design, flow and limits are those of runs/09; commit 0da7f51 changed only the ``signoff`` target, so that the engine's sign-off runs while the top builds. For most of the run it shared the machine with the top's rebuild and sign-off of runs/10, so its stages ran slower than alone.

The make stopped at the flat timing check, which failed on the 0.7 ps hold miss of runs/09, so the ``checks`` recipe (latency, trace, SLVT share) did not run within it and was run by hand in the same clone afterwards. The fix of that miss (commit 175f418, runs/10) came after this commit, and no clean rebuild of it has run.

Stages
------

Times from the clone's files (the engine's synthesis, floorplan and placement ran beside the top's synthesis):

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
     - Time (min)
   * - engine synthesis, floorplan to stitched placement
     - 00:32:56
     - 17
   * - engine clock tree
     - 00:35:46
     - 3
   * - engine routing (detailed routing on 8 threads)
     - 01:29:17
     - 54
   * - engine final database, GDS and views
     - 01:34:20
     - 5
   * - engine sign-off (``-j 6``), beside the top's flow
     - 02:07:35
     - 33
   * - engine scan shift and its broken-chain case, beside the top's flow
     - 01:49:35
     - 20
   * - top floorplan to stitched placement
     - 01:48:16
     - 14
   * - top clock tree
     - 01:54:49
     - 7
   * - top routing (detailed routing on 12 threads)
     - 03:03:55
     - 69
   * - top final database, GDS and views
     - 03:08:37
     - 5
   * - top sign-off (``-j 10``), with the top's scan shift and IR estimate beside it
     - 04:11:23
     - 63
   * - flat timing, failed
     - 04:29:37
     - 18

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/cdpc_engine.toml``
     - SIGNOFF PASS, 27 passed; setup +107.3 ps at SS, hold +7.1 ps at FF, 61.58 mW; its record check passed 18 of 18 figures against runs/signoff.csv
   * - ``signoff run signoff/cdpc_tile.toml``
     - SIGNOFF OPEN, 27 passed, open power and IR (the 'tool:' rows); setup +24.1 ps at SS, hold +7.7 ps at FF; its record check passed 18 of 18 figures against runs/signoff.csv
   * - engine scan shift
     - SCAN SHIFT PASS, 4 chains; the copy with one flop bypassed fails on its length, as it must
   * - top scan shift
     - SCAN SHIFT PASS, 20 chains, 33,690 flops
   * - four-state simulation
     - passes; without reset it fails, as it must
   * - top IR estimate
     - 0.489% on VDD and 0.495% on VSS, PASS; one bump a rail fails, as it must
   * - flat timing
     - FAIL: hold -0.7 ps at FF in func, as in runs/09; func at SS +24.1 ps and +24.8 ps, shift passes
   * - latency, trace, SLVT share (by hand after the make stopped)
     - take 8 and symbol-to-sample 482 cycles, PASS; 40,641 cycles match the golden trace; SLVT 21.99% in the engine and 0.20% at the top

The engine's final DEF and netlist are byte for byte those of runs/08, and both sign-off runs' record checks found every recorded figure of runs/08 and runs/09 again, so the flow repeats exactly at its fixed thread counts. Detailed routing took 41.6 min in the engine (17.4 GB peak) and 57.4 min at the top (19.8 GB peak), against 39 min for the top alone in runs/09, since the top's routing of runs/10 ran beside it on 12 threads.

The closing lines of the make::

    flat_timing: FAIL, hold slack -0.0007 ns in func at fast
    make: *** [Makefile:302: flat-timing] Error 1
    real	253m33.769s
