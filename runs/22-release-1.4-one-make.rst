Release 1.4 from one make at one commit
=======================================

Release 1.4's build (runs/21) ran by stages at several commits. This run repeats it as one ``make -j 3 signoff SIGNOFF_FLAGS=--record`` from an empty build folder, in a fresh clone of d78d3bb, on the same machine. Against 4280b40, d78d3bb changes only documents, pictures and runs/signoff.csv (the rows that runs/21's sign-off renewed), so every input of every stage is release 1.4's. The run changes no file of the repository.

Build
-----

The make ran from 05:35 to 08:32 UTC (177 min): the engine's final DEF at 06:12 and its sign-off at 06:29, the top's final DEF at 06:49 and its sign-off at 07:17, the slip revision's patched DEF at 07:20, its final database at 07:52 and its sign-off at 08:18. It ended with exit 0, printing PASS for all three configurations and ``project checks passed``. ``--record`` left runs/signoff.csv unchanged. The release runs ran on the same build folder afterwards. Figures that involve the SRAMs rest on the kit's typical-only macro views and are estimates.

.. list-table:: Verdicts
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
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed

Against runs/21
---------------

Every figure of the three sign-off reports equals runs/21's, except ``rtl_simulation_s``, the bench's run time. The layouts are the same:

.. list-table::
   :header-rows: 1

   * - File
     - This run against runs/21
   * - ``engine/6_final.def``
     - byte for byte (MD5 5935b2e267aaaf375b9b8b7791dbb30c)
   * - ``tile/6_final.def``
     - byte for byte (MD5 9074bd25955e64d42b7eee2c69720ed3)
   * - ``tile_eco/patched.def`` and ``tile_eco/patch.tcl``
     - byte for byte
   * - ``tile_eco/6_final.def``
     - byte for byte (MD5 70b725b1a097a7ce9522211894a3fc1a)
   * - ``6_final.gds`` of each level and revision
     - every record equal but the dates of the library and its structures (7,598,102, 17,829,859 and 17,882,553 records), by a record-by-record comparison that blanks BGNLIB and BGNSTR
   * - ``tile_eco/reports/eco.rpt`` and ``reports/loop.rpt``
     - the same text (loop +435.6 ps on the base, +275.1 ps on the slip top)

The project's checks gave runs/21's figures:

::

    flat_timing: PASS   FIGURE flat_setup_slack_func_slow_ns 0.0152   FIGURE flat_hold_slack_func_fast_ns 0.0006 (base)
    FIGURE flat_setup_slack_func_slow_ns 0.0161   FIGURE flat_hold_slack_func_fast_ns 0.0006 (slip revision)
    vt_share: PASS, SLVT share 0.00% is within 8.0%        (engine)
    vt_share: PASS, SLVT share 0.24% is within 35.0%       (top, both revisions)
    power_limit: PASS, cell_leakage_SS_uw 136.05 is within 526.4
    power_limit: FAIL, cell_leakage_SS_uw 1052.83 is over 526.4   (the failing case)
    trace_match: 40641 cycles match build/trace/golden.txt
    trace_match: 40641 cycles match build/tile_eco/trace/golden.txt
    drc_windows: 243 cells in 10 windows, 10 of them checked
    handoff: 27 files and 9 SPEF files in place for cdpc_engine, cdpc_tile and cdpc_tile-eco, mode SDCs referenced
    PASS build/tile_eco/views/cdpc_tile_func.sdc: 366 port delay commands, each with a reference pin

The layout pictures of runs/21 stand for this build, since its DEFs are the same.

Notes
-----

- The loop report is not a prerequisite of ``make signoff``. It was written afterwards by ``eco/loop.tcl`` with the Makefile's settings, run directly. A first attempt as ``make build/tile_eco/reports/loop.rpt`` ran the base's checks again, which ``checks`` brings in as a phony order-only prerequisite, and was stopped by its 20-minute time-out; those checks had passed in the make.
- The GDS files differ in bytes only where the stream writer puts the date.

Commands
--------

::

    git clone <repository> rel14c && cd rel14c && git checkout d78d3bb
    ln -s /var/cache/<empty folder> build
    make -j 3 signoff SIGNOFF_FLAGS=--record
    signoff run signoff/cdpc_engine.toml --release -j 4 --out build/signoff/release_engine
    signoff run signoff/cdpc_tile.toml --release -j 8 --out build/signoff/release_tile
    signoff run signoff/cdpc_tile-eco.toml -D eco=build/tile_eco --release -j 8 --out build/signoff/release_eco
