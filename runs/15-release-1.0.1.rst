Release 1.0.1: one build and sign-off at one commit
===================================================

Release 1.0 was open at every level on the locked goal ``die_aspect``, whose formula named figures that the command does not measure. The locked limits now compute ``die_width_um / die_height_um`` with the same bounds (engine 0.95 to 1.05, top 2.7 to 3.3), and the lock also holds the bench and its pending list. Commit 36db332 copies both in (``signoff lock``: LOCK PASS, none of the 3 locked files changed) and removes signoff/pending, whose two rows no longer held a failing item. The RTL, the flow and the layouts are those of release 1.0 (runs/14).

How the run was made
--------------------

- 01:33 UTC: ``make -j 3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 36db332 with an empty build folder, on a fresh machine. The one make built both levels of the base to GDS, signed off the engine and the top, made the slip revision by the ECO stage, signed it off, and ran both revisions' own checks and the hand-off sets. It ended at 04:32 (179 min) with exit 0 and printed SIGNOFF PASS for cdpc_engine, cdpc_tile and cdpc_tile-eco.
- The clone has no locked files beside it, so the engine's and the top's runs in the make report ``lock`` as not applicable. Once those two runs had ended, a link to the locked files was put beside the clone, and the slip revision's run and the three release runs judge ``lock``.
- ``--record`` added only the three ``die_aspect`` rows to runs/signoff.csv; every other figure equals runs/14's.
- Then, on the same build: ``signoff run signoff/cdpc_engine.toml --release -j 6 --out build/release/cdpc_engine`` (04:19 to 04:36), ``signoff run signoff/cdpc_tile.toml --release -j 10 --out build/release/cdpc_tile`` (04:19 to 04:52) and ``signoff run signoff/cdpc_tile-eco.toml -D eco=build/tile_eco --release -j 10 --out build/release/cdpc_tile-eco`` (04:33 to 05:08).

.. list-table:: Verdicts
   :header-rows: 1

   * - Configuration
     - Full run in the make (``--record``)
     - Release run
   * - cdpc_engine
     - SIGNOFF PASS, 27 passed (lock, levels, record and four others not applicable)
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - cdpc_tile
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - cdpc_tile-eco
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults

The release runs asked for nothing beyond the full runs here: no fault of the configurations is marked for release only, and the command printed no further bar. ``record`` held 19 (engine), 20 (top) and 21 (slip top) main figures to runs/signoff.csv within 2%.

Excerpts from the top's release run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 492 s
    PASS  ir           2 of 2 items passed, 984 s
    PASS  drc          3 of 3 items passed, 1971 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
            pass die_aspect/min: 2.9991 (at least 2.7)
            pass die_aspect/max: 2.9991 (at most 3.3)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cdpc_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

Every figure of runs/14 repeated to the digit; the builds repeat at the fixed thread counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - cdpc_engine
     - cdpc_tile
     - cdpc_tile-eco
   * - setup at SS / hold at FF
     - +107.3 / +7.1 ps
     - +7.9 / +4.1 ps
     - +19.2 / +3.4 ps
   * - power at TT, workload's busy window (estimates)
     - 61.58 mW
     - 323.11 mW
     - 323.13 mW
   * - IR drop, VDD / VSS
     - 0.391% (the worse supply)
     - 1.665% / 2.152%
     - 1.665% / 2.152%
   * - placed cells
     - 52,624
     - 37,682
     - 37,782 (280 added, 180 removed, 0 moved)
   * - die aspect (new figure)
     - 0.99868
     - 2.99908
     - 2.99908
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
     - 0 and 0

Project checks, all passed in the make: scan shift of every chain (engine 7,703 flops; top 33,690; slip top 33,692), four-state simulation (and its no-reset case failing with 14,292 unknown samples), flat timing in func and shift at SS and FF (base +7.9 / +4.1 ps, slip +19.2 / +3.4 ps, shift setup +5,545.2 and +5,531.3 ps at SS), take latency 8 also with eight slips (and failing on the base RTL under the slip bench), trace match over 40,641 cycles, SLVT shares 21.99%, 0.35% and 0.35%, the pin order, the DRC windows of the ECO's cells, and the hand-off sets (27 files and 9 SPEF files).

.. list-table:: Step times of the make
   :header-rows: 1

   * - Step
     - Start and end (UTC)
   * - engine, synthesis to GDS and views
     - 01:33 to 02:05
   * - top, floorplan to GDS (detailed routing 20.9 min on 12 threads)
     - 02:05 to 02:44
   * - engine's sign-off
     - 02:08 to 02:35
   * - top's sign-off
     - 02:45 to 03:23
   * - slip ECO stage (every signal net routed again, as in release 1.0)
     - 03:23 to 03:45
   * - slip revision's sign-off, checks and hand-off
     - 03:46 to 04:32

The layout is that of runs/14, so its pictures stand.

Continuous integration
----------------------

``.ci/run`` with an empty HOME on a fresh clone of 6dc6525, which holds the renewed runs/signoff.csv and also the first flow changes toward release 1.1 (the ECO's routing, the top's hold repair): 18 passed, 0 failed in 994 s. The test command runs the engine's flow only through scan stitching, which those changes do not reach.

What was not run
----------------

- No DRC run with another seed than the command's default, at any level.
