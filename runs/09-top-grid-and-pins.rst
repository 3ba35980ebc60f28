Top power grid, scan pins and routed engine views
=================================================

The top was rebuilt from its floorplan to close the four misses of runs/08: the output path at ``scan_out[13]``, six pins over the slew limit, flat timing into the engines and the estimated IR drop. The engine was not rebuilt (runs/08, SIGNOFF PASS). The top's full sign-off run with ``--record`` finished this time.

.. image:: img/tile_final_09.png
   :width: 600

The picture is drawn by ``scripts/layout_picture.py`` from the GDS, with M2 to M5 only (blue, green, orange, red), because the top's M6 to M9 mesh covers everything.

Changes
-------

- Scan ports (commit c4a5158). Each engine's four scan inputs and outputs sit on the south edge right below the engine's own scan pins, and the top's chains, scan enable and test mode spread along the strip. Two groups fall inside the sample pin field and move to its nearer end, 25 and 28 um off. The north-edge ports of runs/08 ran 260 um through the middle channel.
- Engine views (commit c4a5158). The top is placed, repaired and routed against the routed engine's Liberty views and LEF, as sign-off reads it. The abstract after the engine's tree, used before, has a faster ``scan_out`` arc. The top's tree now balances its registers to the routed view's latency, so the mean insertion at SS went from 367.5 ps to 441.9 ps.
- Power grid (commits c4a5158 and 3e12bc6). M6 and M7 straps are 0.544 um on a 5.4 um pitch, M8 and M9 1.6 um on 5.2 um, with the first M6 pair at 3.0 um (below). Bumps stand on a 30 um checkerboard, 51 per rail, and a pad reaches every strap of its net under it.
- Repair margins. The slew margin at the top went from 20% to 30%.
- Final stage (commit dcfe3e1). After extraction, the driver of any cell pin within 5% of the 320 ps slew limit moves to SLVT, which shares the layout, unless hold suffers. It swapped three buffers here. The same code on the engine's final database finds no driver near the limit, so the engine's database of runs/08 stands.

First route: stalled detailed routing
-------------------------------------

With the first M6 pair at 1.0 um, a VDD strap ran at 51.14 to 51.69 um, over the engines' south pin row (51.26 to 51.55 um), and 73 engine pins stood right above the end of a strip M5 strap. Detailed routing fell from 8,374 markers after its first pass to 36 after its fourth, and then stayed at 31 or 32 through four more passes of 5 to 8 minutes each, at up to 31 GB, so the run was stopped in its ninth pass, after about 75 min of detailed routing. Its marker report was never written, so the markers' place was not read. With the pairs offset to 3.0 um the nearest M6 strap is 0.86 um above the pin row, pdngen's 91 warnings for vias that did not fit at that row are gone, and the second run reached 0 markers in its seventh pass (39 min on 12 threads, 19.8 GB peak).

Top after each stage
--------------------

.. list-table:: Top, SS setup and FF hold with 5% OCV (flow's own timing)
   :header-rows: 1

   * - Stage
     - runs/08 setup (ps)
     - runs/08 hold (ps)
     - this run setup (ps)
     - this run hold (ps)
   * - clock tree, repaired
     - +40.9
     - +22.8
     - +41.6
     - +24.9
   * - global route
     - +43.0
     - +18.6
     - +40.5
     - +16.0
   * - final, extracted
     - +10.8
     - +3.8
     - +24.1
     - +7.7

The tree's repair inserted 3,614 hold buffers and global routing 179 more. The final top has 37,422 cells, 0.2% of them SLVT, with standard cells on 18.9% of the rows. Global routing used 8.34% of the resources with no overflow, and the routed wire is 326 mm.

IR drop of the top
------------------

The command still refuses the specification's ``macro_mw`` at the top with signoff 1.6d (``power.macro_mw: fakeregfile_64x64 must be a macro of the layout``), so ``scripts/top_ir.sh`` stands in.

The solver joins a macro's supply pin to the grid at a single node halfway along each pin shape. Each engine's current therefore entered at the middle of each of its 25 M5 pins a net and ran along the 0.12 um pin to the nearest M6 via, which is the engine's own metal. With the new grid and the engines at 45 mW, that model read 2.49% on VDD and 2.52% on VSS with no standard cells, 0.43% and 0.26% once each engine became one load with a pin at each of the top's vias (which ties those vias together), and 0.44% and 0.30% with a load of its own at each via on the final grid. Each engine is now 575 single-pin loads a rail, one at each of the top's M5 to M6 vias onto its pins, sharing its power equally (commit 8a23937). On the top of runs/08 this changes little (17.2% and 20.7%, against 17.2% and 22.9%), because there the mesh itself was the cause: its M8 and M9 ended 35 um short of the east edge.

.. list-table:: Trial grids on the power grid alone (no standard cells), loads at the single pin node
   :header-rows: 1

   * - M6 and M7
     - M8 and M9
     - Bumps
     - Engines
     - VDD
     - VSS
   * - runs/08 (0.288 on 10.8 and 0.544 on 21.6 um)
     - 1.6 um on 43.2 um
     - 24 a rail
     - 61.8 mW
     - 25.3%
     - 36.6%
   * - runs/08
     - 2.0 um on 6.0 um
     - 30 um checkerboard
     - 61.6 mW
     - 7.23%
     - 7.04%
   * - 0.544 um on 5.4 um
     - 2.0 um on 6.0 um
     - 43.2 by 44 um checkerboard
     - 61.6 mW
     - 3.95%
     - 3.95%
   * - 0.544 um on 5.4 um
     - 2.0 um on 6.0 um
     - 30 um checkerboard
     - 61.6 mW
     - 3.59%
     - 3.28%
   * - 0.544 um on 5.4 um
     - 2.0 um on 6.0 um
     - 21.6 by 22 um checkerboard
     - 61.6 mW
     - 3.18%
     - 3.25%

The dense M6 and M7 made the difference, and bumps closer than 30 um gained little. The asymmetry of runs/08 (VSS a third worse) went with the old mesh.

On the final top (``make top-ir``, 409 s on 2 threads), with 16.7 mW of cells, 16 mW of buffers and four engines at 44.96 mW::

    top_ir: VDD worst 3.42 mV (0.489%) at clkbuf_5_23_0_clk_regs VDD (355.75, 9.99) um on M1, 212.00 mW drawn, limit 2.5%: PASS
    top_ir: VSS worst 3.47 mV (0.495%) at clkbuf_5_4_0_clk_regs VSS (208.55, 11.88) um on M1, 212.00 mW drawn, limit 2.5%: PASS

The worst points are now clock buffers in the south strip. With the engine's own 0.39% the two levels come to about 0.9% of the 3% budget. Fed from one bump a rail (``tests/cases/top_ir_one_bump.toml``) the same top reads 441.6 mV on VDD and 377.6 mV on VSS and fails, as it must. The figures are estimates (doc/verification.rst).

Top sign-off
------------

``signoff run signoff/cdpc_tile.toml -j 13 --record`` ran on the final top of commit dcfe3e1, with the engine's passing run of runs/08 beside it, in 50 min, DRC reporting last. Every check but power and IR passed, and those two are the 'tool:' rows of signoff/pending::

    PASS  electrical   13 of 13 items passed, 394 s
    PASS  slack        42 of 42 items passed, 395 s
    PASS  clocks       16 of 16 items passed, 698 s
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    PASS  routing      5 of 5 items passed, 1098 s
    PASS  lvs          7 of 7 items passed, 1326 s
    PASS  drc          3 of 3 items passed, 2966 s
            note: the deck ran on 191 of the die's 954 windows; --seed draws others
            note: 329580 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF OPEN cdpc_tile (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off figures
   :header-rows: 1

   * - Figure
     - runs/08 (run stopped in DRC)
     - this run
   * - setup slack, func at SS (ps)
     - -12.2 (output ``scan_out[13]``)
     - +24.1
   * - hold slack, FF (ps)
     - met (+3.8 in the flow's final stage)
     - +7.7
   * - pins over the slew limit
     - 6, worst 0.359 ns
     - 0
   * - DRC
     - pass (run of its own, 70,428 markers in stock rules)
     - pass (329,580 markers in stock rules)
   * - levels, record
     - not reached
     - pass, 16 figures in runs/signoff.csv

An earlier run on the same top before the final stage's slew swaps had passed every check it reached in its first 6 min but ``electrical``, with ``place3785/Y`` at 0.3233 ns against 0.32, and was stopped so that the recorded run would be on the final database. The DRC markers in stock rules grew about fivefold with the dense M6 to M9 mesh; sign-off does not judge those rules, and the windows it does judge are clean.

Flat timing
-----------

``make flat-timing`` ran sta on both levels' sign-off netlists and parasitics, each engine with its own SPEF, in 16 min:

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - Mode and corner
     - runs/08 setup
     - runs/08 hold
     - this run setup
     - this run hold
   * - func, SS
     - -63.7
     - +25.9
     - +24.1
     - +24.8
   * - func, FF
     - +147.4
     - +2.6
     - +360.0
     - -0.7
   * - shift, SS
     - +5573.1
     - +17.9
     - +5564.6
     - +35.1
   * - shift, FF
     - +5737.8
     - +4.8
     - +5738.5
     - +7.7

The setup miss of runs/08 is gone with the scan ports below the engines. The new miss is hold, by 0.7 ps, from ``scan_in[1]`` into ``u_eng_x0/u_fft/u_stage1/delay[11][6]``: the port's budget counts from the flat mean arrival at FF (247.1 ps) and that flop's clock arrives at 319.9 ps, while the top's hold repair saw the engine's Liberty view, whose hold check already includes the engine's own buffers on that input. The top's per-level hold on the same path passes. A hold margin on the top's ports into the engines, or an RVT port buffer, is the next fix; the database was not changed under the running sign-off. ``make flat-timing`` stopped at this failure, so its case with 700 ps of extra uncertainty was run by hand afterwards (``scripts/flat_timing.sh --extra-uncertainty-ps 700``), and failed as it must, at -675.9 ps in func at SS.

Scan shift
----------

``make scan-shift`` flushed every chain of the new top's routed netlist with the engine's (37 min in Icarus)::

    Scan shift of cdpc_tile: 20 chains, 2054 cycles at 10 ns
    SCAN SHIFT PASS

All 20 chains, 33,690 flops, kept their lengths (1,926 at most) and inversions with the scan ports moved. The broken-chain case runs on the engine and was not repeated, since the engine did not change.

Not run or still open
---------------------

- Power and IR at the top by the command, which refuses the specification's SRAM power there. The estimate above stands in.
- The engines' configuration inputs are broadcast by one buffer to two engines and see up to 564 ps of slew at SS once extracted (``u_eng_x0/cfg_wdata[2]``). The engine's Liberty view gives its pins no limit, so neither the flow nor sign-off judges them. A ``set_max_transition`` in the top's SDC would let the flow buffer them; the top was not rebuilt for it.
- The clean rebuild with ``make signoff`` was not repeated; it takes five to six hours here.
