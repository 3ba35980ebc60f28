First placement of both levels
==============================

Both levels ran through ``make tile-place`` (engine synthesis, floorplan, power grid, taps, scan flop swap, placement and abstract, then the same for the top with the engine's abstract), from the RTL of commit 8453c29 and the flow of commit 6a94c65. Timing is at SS with 5% OCV and 30 ps setup uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - cdpc_engine
     - cdpc_tile
   * - cells after placement
     - 49,539
     - 32,796
   * - core
     - 120.5 x 120.7 um
     - 523.4 x 173.1 um
   * - row utilization
     - 56.8%
     - 18.0%
   * - setup WNS, TNS
     - 0, 0 (worst +156 ps)
     - 0, 0 (worst +1.5 ps)
   * - hold WNS at FF
     - -15.4 ps
     - -9.7 ps
   * - SLVT share
     - 23.2%
     - 0%
   * - flops swapped to scan twins
     - 7,703
     - 2,871
   * - unconnected supply pins
     - 0
     - 0

The engine's worst path is a Booth digit register in the FFT's first twiddle multiplier that fans out to 16 partial-product gates (report excerpt from build/engine/reports/place.rpt)::

    ^ u_fft/u_twiddle1/u_cmul/digit_im_neg[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   122.3
    v u_fft/u_twiddle1/u_cmul/_2980_/Y (INVx1_ASAP7_75t_R)                        245.3
    ^ u_fft/u_twiddle1/u_cmul/u_re_tree/_2096_/Y (XOR2x2_ASAP7_75t_SL)            785.9
                             942.1   data required time
                             156.2   slack (MET)

The top's worst path, at +1.5 ps, is the same kind of Booth digit fanout in ``u_gain_x``. The top leaves the least margin for the clock tree.

Three problems of the stub run were fixed before this one: the legalizer took the half-density bands at the macro pins as hard blockages, nets from one tie cell spanning a module showed 3 ns slews (each load now gets its own tie cell), and cells added after the power grid were not joined to the supplies.

Two decisions came from this run. With SLVT allowed in synthesis, 48.6% of the top's cells were SLVT, over the 35% limit, so the top is now mapped to LVT and RVT only; it still meets setup. ``SYNTH_OPT_HIER = 1`` lets constants cross the kept module boundaries, which took the engine from 56.5k to 50.9k cells.

Not checked in this run: the scan inputs are not stitched yet, so 7,703 engine and about 2,870 top endpoints are unconstrained; no global route, so no overflow figure; no IR analysis.
