Closure of the base revision
============================

This run closes the base revision's open items: the top's power and IR drop, the engine's timing view at the top, and the hold buffers at the top. It ends with a clean ``make -j 3 signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit a98cd92. The RTL is unchanged since 193b1d6.

.. image:: img/tile_final_12.png
   :width: 600

The picture is drawn by ``scripts/layout_picture.py`` from the clean run's GDS, with M2 to M5 only.

Power and IR at the top
-----------------------

The locked limits now give ``macro_mw`` for the buffer macro alone, and each engine counts with its own sign-off run's power. ``signoff run signoff/cdpc_tile.toml --only power,ir`` on the top of runs/10 passed both checks::

    PASS  power        4 of 4 items passed, 372 s
            note: each cdpc_engine counts with the 61.58 mW of its own run
    PASS  ir           2 of 2 items passed, 1061 s
    ir drop/VDD pass 1.6647 % (at most 2.5), 11.7 mV at u_buf_x1_even/u_macro (186.34, 18.048)
    ir drop/VSS pass 2.1523 % (at most 2.5), 15.1 mV at u_eng_x0 (59.748, 112.682)

The top draws 323.0 mW on the workload at TT, 306.5 mW of it in the engines and the buffer macros. Our own estimate of the same top read 0.50% and 0.62%, a third of the command's figures, with 213 mW of load. The two ``tool:`` rows are removed, and so are ``scripts/top_ir.sh`` and its case.

The engine's timing view
------------------------

On ``u_eng_x0/out_sample[20]`` into ``u_obuf_x`` the top read +21.0 ps of hold at FF and flat timing +1.9 ps (runs/10). We took the 19 ps apart on the path itself:

- The view's clock-to-output at 1.44 fF was 220.3 ps, while the view session's own latest arrival at the port was 218.7 ps with the SDC's 10 fF output load. write_timing_model keeps that load in the arrival and takes the driver's delay at the bare pin off again, so every arc carried about 11 ps of a load that the top then adds once more. The views are now written without the SDC's port driver and output load (``TIMING_VIEW`` in both SDCs), and the arc fell to 207.1 ps.
- The arc is the latest arrival, and the top reads it for hold too. The earliest arrival at the same pin was 9.4 ps earlier (rise) in the view session, from the spread of the engine's clock tree and of the rise and fall paths. The fast view's clock-to-output arcs are now moved to each output's earliest arrival, edge by edge (``flow/views.tcl``, 78 arcs moved by up to 13.8 ps), and the arc is 197.8 ps.

With the new fast view on the same top (OpenSTA, the top's sign-off netlist and FF parasitics):

.. list-table::
   :header-rows: 1

   * - Path
     - top, old view
     - top, new view
     - flat
   * - ``u_eng_x0/out_sample[20]``
     - +21.0 ps
     - +0.5 ps
     - +1.9 ps
   * - ``u_eng_x0/out_sample[19]``
     - +27.3 ps
     - +6.9 ps
     - +8.2 ps

The top is now 1.3 to 1.4 ps pessimistic against flat timing on these paths. Setup at FF has over 350 ps to spare, so the fast view's early arcs cost nothing there. The slow view keeps the latest arrival for setup, and the top's hold at SS on the engines' outputs rests on flat timing.

Hold buffers at the top
-----------------------

Of the 3,578 hold buffers in the top of runs/10, we traced each chain of them from its driver to its loads:

.. list-table::
   :header-rows: 1

   * - Driver to load
     - chains
     - buffers
   * - scan flop QN to the next flop's SI
     - 2,017
     - 2,356
   * - scan flop QN to SI and to logic
     - 312
     - 601
   * - logic to logic
     - 175
     - 198
   * - logic to buffer macro inputs
     - 155
     - 155
   * - input ports to logic
     - 44
     - 152
   * - logic to D
     - 40
     - 102
   * - other (engine pins and the rest)
     - 11
     - 14

Scan hops dominate. Of the 2,874 hops between the top's flops, 1,116 of the 1,459 whose flops share a clock leaf were buffered, so skew between leaves is not the cause. An SDFHx1 has up to 15 ps of hold on SI at FF and about 27 ps of early clock-to-QN, and with 8 ps of uncertainty a hop needs no buffer until the flow's margin is added. The top's hold margin was 25 ps, set after runs/06, when the top's repairs came out 15 ps short of hold once extracted. That loss fell on the input ports' paths, which the routing stage's port step now repairs to 25 ps on its own, and was a few ps elsewhere. The tree stage of the same stitched top, run again with other margins, inserted:

.. list-table::
   :header-rows: 1

   * - Hold margin
     - endpoints repaired
     - hold buffers
     - hold WNS at FF after the tree
   * - 25 ps (runs/10)
     - 2,885
     - 3,503
     - +21.6 ps
   * - 10 ps
     - 628
     - 904
     - +10.0 ps
   * - 4 ps
     - 430
     - 597
     - +4.0 ps

We set the top's margin to 10 ps.
