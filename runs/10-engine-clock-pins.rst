Engine clock pins and pin limits
================================

The top was rebuilt from its floorplan to close the flat hold miss of runs/09 (-0.7 ps at FF) and the 564 ps edges at the engines' configuration inputs. The engine was not rebuilt (runs/08, SIGNOFF PASS); only its Liberty views were written again, with pin limits. The top's flow ran from ``make -j2 tile-final engine-views`` in 100 min, beside the clean rebuild of runs/11, so both shared the machine and neither time is an uncontended one.

.. image:: img/tile_final_10.png
   :width: 600

The picture is drawn by ``scripts/layout_picture.py`` from the GDS, with M2 to M5 only (blue, green, orange, red).

Diagnosis of the flat hold miss
-------------------------------

runs/09 put the miss down to the port budget counting from the flat mean arrival. The top's own analysis of the same path from ``scan_in[1]`` disagrees: its reference register's early arrival at FF was 248.9 ps against 247.1 ps flat, yet the path had +23.4 ps at the top and -0.7 ps flat. The 24 ps came from the engine's clock pin. The tree builder fed each pair of engines from one buffer beside the nearer pin, so ``u_eng_x0/clk`` and ``u_eng_y1/clk`` sat 120 um down the wire and took edges of 163 ps and 148 ps at FF, against 28 and 24 ps at the inner engines (extracted, flow's STA). The engine's view gives its clock tree path for a sharp edge, as the engine was signed off with a BUFx4 at its clock port, so across the hierarchy the registers of ``u_eng_x0`` clocked about 19 ps later than the view said. The same slow edge took the engine-internal hold of ``u_eng_x0`` from +7.1 ps at its own level to +0.2 ps flat. The pairs' pins also arrived 52 ps apart at SS in the top's own view.

Changes
-------

- Engine clock pins (commit 175f418). After the tree is built, a buffer that drives engines' clock pins alone moves to the middle of its pins, and each engine's clock pin gets a BUFx12 of its own beside it (``flow/cts.tcl``). ``split_slow_clock_leaves`` now also counts the engines' clock pins (``flow/margins.tcl``).
- Engine pin limits (commit 175f418). ``flow/views.tcl`` writes a ``max_transition`` on every input pin of a level's Liberty view: 60 ps on the clock pin, as sign-off allows at a register's clock pin, and the kit's 320 ps on each data pin. The session fails unless every input but the supplies gets one. The top's repairs and sign-off's electrical check now judge the wires into the engines. The views are otherwise byte for byte those of runs/08.
- ``make signoff`` (commit 0da7f51). The engine's sign-off runs while the top builds, and the project's checks that read no sign-off run run beside the top's; each run's exit status is kept in ``build/signoff/NAME.status``. It is run as ``make -j 3 signoff``.

At the tree stage, on the same stitched top (flow's STA, estimated parasitics, SS)::

    before: u_eng_x0 slew 177.5 ps arrival 214.4 ps   u_eng_x1 slew 39.9 ps arrival 162.1 ps
            u_eng_y0 slew 40.6 ps arrival 161.9 ps    u_eng_y1 slew 175.0 ps arrival 212.9 ps
    after:  u_eng_x0 slew 19.2 ps arrival 226.7 ps    u_eng_x1 slew 19.2 ps arrival 226.4 ps
            u_eng_y0 slew 19.2 ps arrival 225.3 ps    u_eng_y1 slew 19.2 ps arrival 225.0 ps

Extracted on the final top at FF, the four clock pins take edges of 11.4 to 12.1 ps and arrive between 136.0 and 143.5 ps. TritonCTS's own macro clustering options (``-macro_clustering_size 1``) left the tree as it was, so the fix is the flow's.

Top after each stage
--------------------

.. list-table:: Top, SS setup and FF hold with 5% OCV (flow's own timing)
   :header-rows: 1

   * - Stage
     - runs/09 setup (ps)
     - runs/09 hold (ps)
     - this run setup (ps)
     - this run hold (ps)
   * - clock tree, repaired
     - +41.6
     - +24.9
     - +43.2
     - +21.6
   * - global route
     - +40.5
     - +16.0
     - +40.9
     - +10.1
   * - final, extracted
     - +24.1
     - +7.7
     - +16.4
     - +11.2

The tree's repair inserted 3,503 hold buffers and global routing 303 more. Placement's repair met 111 slew violations, the engine pins among them. The final top has 37,551 cells, 130 of them SLVT (0.3%), with standard cells on 19.0% of the rows, and the final stage swapped one buffer to SLVT for slew. Global routing used 8.54% of the resources with no overflow and 333 mm of wire; detailed routing reached 0 markers with 272.6 mm in 63.5 min on 12 threads (19.8 GB peak), slower than the 39 min of runs/09 because the clean rebuild was routing the engine beside it. Two clock nets of the ring and core trees got a buffer in front of registers over 65 ps after global routing.

The top's register clock at SS has a mean insertion of 448.1 ps and a spread of 54.6 ps (runs/09: 441.9 ps and 29.8 ps). The spread grew at the tree's repair and with the two leaf splits after global routing; sign-off's clock checks pass.

At SS the engines' configuration inputs now see at most 257 ps (``u_eng_x1/cfg_wdata[9]``), 8 pins over 200 ps and none over 300 ps, against 564 ps, 148 and 61 in runs/09.

Top sign-off
------------

``signoff run signoff/cdpc_tile.toml -j 8 --record`` ran on the final top, from the working tree committed as 175f418, with the engine's passing run of runs/08 beside it, in 77 min (beside the clean rebuild). Every check but power and IR passed, and those two are the 'tool:' rows of signoff/pending::

    PASS  electrical   13 of 13 items passed, 943 s
    PASS  slack        42 of 42 items passed, 950 s
    PASS  clocks       16 of 16 items passed, 1120 s
    PASS  sdc          21 of 21 items passed, 1122 s
    OPEN  power        0 of 1 items passed, 1163 s
    OPEN  ir           0 of 1 items passed, 1163 s
    PASS  lvs          7 of 7 items passed, 1572 s
    PASS  routing      5 of 5 items passed, 1647 s
    PASS  mutants      2 of 2 items passed, 1855 s
            note: survivor 0 (all): rtl/ring_node.v:173: u_ring.in_valid stuck at 1 in 'in_valid & frame_mine', in the logic of u_ring.frame_addr
    PASS  drc          3 of 3 items passed, 4606 s
            note: the deck ran on 191 of the die's 954 windows; --seed draws others
            note: 329330 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN cdpc_tile (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +16.4 ps at SS and hold +11.2 ps at FF, with no pin over its limit now that the engines' pins have limits. The mutant that survives is the ring node's, listed in doc/verification.rst. Its 16 figures replace the top's rows in runs/signoff.csv.

Flat timing
-----------

``make flat-timing`` ran sta on both levels' sign-off netlists and parasitics, each engine with its own SPEF, with the top's run above still in DRC, and then its case with 700 ps of extra setup uncertainty, which failed as it must at -683.6 ps in func at SS (33 min for both):

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - Mode and corner
     - runs/09 setup
     - runs/09 hold
     - this run setup
     - this run hold
   * - func, SS
     - +24.1
     - +24.8
     - +16.4
     - +17.2
   * - func, FF
     - +360.0
     - -0.7
     - +353.5
     - +1.9
   * - shift, SS
     - +5564.6
     - +35.1
     - +5555.6
     - +35.1
   * - shift, FF
     - +5738.5
     - +7.7
     - +5733.9
     - +7.8

Run again once the top's sign-off had finished (``scripts/flat_timing.sh``, 17.6 min), it gave the same figures, with each level's own beside them: the top +16.4 ps of setup at SS and +11.2 ps of hold at FF, the engine +107.3 ps and +7.1 ps.

Every mode and corner passes. The clock's spread across the levels went from 145 ps to 70.8 ps at SS (top registers' mean 448.1 ps, engines' 459.8 ps) and from 95.4 ps to 59.0 ps at FF.

The worst hold is now the engine's output ``out_sample[20]`` of ``u_eng_x0`` into ``u_obuf_x/cap0_sample[20]``, +1.9 ps flat. The top's own analysis of the same path gives +21.0 ps, because the engine's view has a single clock-to-output arc for each output, used for setup and hold alike (220.3 ps at the lightest load in the FF view, 209.0 ps on this path with the top's early derate), and the top times hold with it too, while flat the same stretch from the engine's clock pin to the top's register takes 190.1 ps. The view is therefore about 19 ps optimistic for hold on paths out of an engine, and only flat timing sees it. This is open (below).

IR drop and scan shift
----------------------

``make top-ir`` on the final top (434 s on 2 threads), with the engine's sign-off report of runs/08::

    top_ir: VDD worst 3.52 mV (0.503%) at clkbuf_5_22_0_clk_regs VDD (355.75, 11.61) um on M1, 213.00 mW drawn, limit 2.5%: PASS
    top_ir: VSS worst 4.37 mV (0.624%) at clkbuf_5_22_0_clk_regs VSS (355.75, 11.88) um on M1, 213.00 mW drawn, limit 2.5%: PASS

Fed from one bump a rail, the same top reads 441.79 mV and 377.78 mV and fails, as it must. The figures are estimates (doc/verification.rst).

``make build/tile/reports/scan_shift.log`` flushed every chain of the new top's routed netlist with the engine's in 37 min in Icarus: 20 chains, 33,690 flops, the longest 1,926, ``SCAN SHIFT PASS``. The broken-chain case runs on the engine and was not repeated, since the engine did not change.

Not run or still open
---------------------

- Power and IR at the top by the command, which still refuses the specification's SRAM power there. The estimate above stands in.
- The engine's view gives a single clock-to-output arc for each output, so the top's hold on paths out of an engine is about 19 ps optimistic at FF. Flat timing passes at +1.9 ps. A hold margin at the top on paths from the engines' outputs as wide as the engine's clock tree path (137.9 to 176.2 ps in the FF view), or minimum arcs in the view, is the next fix.
- The engine's sign-off was not repeated, since its GDS and RTL did not change.
