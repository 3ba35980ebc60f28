First synthesis and the choice of N
====================================

The first synthesis of both levels at N = 128, with ORFS at the slow corner (hierarchical, ``SYNTH_ARGS = -noabc``, empty adder map, Vt flavours LVT, RVT and SLVT), from the RTL of commit 8453c29. Cells are instances of the flattened netlist as OpenROAD links it, macros and, for the top, the four engines included.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Plan
     - Locked size
     - Cell area
   * - cdpc_engine
     - 50,852
     - 26,000
     - 52,000
     - 6,907 um2
   * - cdpc_tile (top only)
     - 32,370
     - 16,000
     - 32,000
     - 6,446 um2

Both levels come out at about twice the plan. In the engine the six complex multipliers (two FFT twiddles, the weighting, two IFFT twiddles and the constant M = 8 twiddle) and the register delay lines (about 4,600 flops) carry most of the area. In the top the four complex 21 x 16 gain multiplies per take cost about 2,600 cells a rail, and the two gain units together hold 81% of the top's cells. The -noabc mapping gives more, smaller cells than ABC's default script (36,909 engine cells in a plain Yosys and ABC run), but that script lost 60 to 270 ps on the transforms' paths in trial runs.

Decision
--------

We keep N = 128. N sets the symbols per block (N/2 - 8) and so the rate: N = 64 gives 24 symbols per 32-cycle frame, 750 symbols per 1000 cycles, below the locked goal of 875, and N = 256 adds two transform stages, a larger delay line and more area. N = 128 is the only size inside the accepted range that meets the rate, so it is also the nearest to the planned cell count.

The engine's outline is sized from the measured cell area at the plan's 52% starting utilization (DR-11), which gives a core of 120.5 x 120.7 um (die 122.7 x 122.9 um) instead of the planned 105 x 105 um. The top's core, four such engines in a row over a 50 um strip, is 523.4 x 173.1 um (3.0:1). The cell counts stay below 1.5 times the locked sizes, which is the bound of the size check.

Not done here: a multiplier restructuring (three real products for each complex product) that would save about a fifth of the multiplier area. It is listed as open in the README.
