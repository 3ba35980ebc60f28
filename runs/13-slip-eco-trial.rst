Slip ECO, first trials
======================

The slip revision's ECO stage (``make tile-eco``, commit 3be1a55) was tried on the routed top of runs/10, the base that was built when the stage was written. Neither trial reached the end of detailed routing, so there is no slip database, GDS or sign-off run yet. The function of the slip revision was judged on its RTL.

Function of the slip RTL
------------------------

``make eco-tree`` applies ``eco/read_sequencer.patch``, ``eco/cdpc_tile.patch`` and ``eco/cdpc_tb.patch`` to a copy of the tree. On that copy:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/cdpc_tile-eco.toml --only lock,design,bench``
     - PASS: 12 run lists (16 items), the 13 ``sl_*`` runs among them; 875 symbols per 1000 cycles and a latency of 482 cycles with slip low
   * - ``--only coverage,mutants``
     - lines 100% (1,241), branches 99.71% (695 of 697); mutants 29 of 30 and 20 of 20. The survivor is the ring node's line 173, which ``scripts/ring_node_proof.sh`` proves equivalent. One mutant fell in the slip term (``slip_q`` inverted in ``advance && slip_q``) and ``workload`` caught it
   * - Yosys on ``read_sequencer`` alone, mapped to RVT cells
     - 346 cells against 305: 39 gates and 2 flops (``slip_q``, ``block_end``) more

Each ``sl_*`` run fails on the base RTL and passes on the slip RTL, and every base run passes on both (doc/verification.rst).

The stage on the top of runs/10
-------------------------------

The stage resynthesizes the patched top, finds the sequencer's registers whose next state differs (Yosys SAT per register), and copies their fan-in cones into the routed database. The cones reach down to registers, ports, constants, or nets that the base already has and that are proven equal::

    cones: 72 registers, 55 changed: block[0..7] block_end overrun_q slip_q tail_valid underrun_q word[0..5]
           x_odd_q x_raddr0_q[0..6] x_raddr1_q[0..5] x_re0_q x_re1_q x_tail_q x_zero_q (and the y_ copies)
    cones: 274 gates in the cones, 77 leaves, 28 of them start nets
    ECO start: loop setup slack at SS 464.8 ps (u_seq/take_enable to u_seq/block[7])
    ECO: 276 cells added, 2 of them flops
    ECO: 179 dead cells removed
    ECO: u_seq/block_end on clock leaf clknet_leaf_216_clk_regs
    ECO: u_seq/slip_q on clock leaf clknet_leaf_216_clk_regs
    ECO: 2 flops join the chain after u_seq/underrun_event_q
    ECO: 2 hold buffers on 55 new and changed registers
    ECO: nets of 2012 neighbouring cells are routed again
    ECO: 278 added, 179 removed, 0 resized, 0 moved, 2654 nets to reroute

The address and read-enable registers change because the served word now feeds them, so the copied cones are far larger than the 39 gates of the change itself: 278 cells added and none moved, against the specification's 300. The sequencer's loop has +464.8 ps at SS on the base, so the top's worst path (+16.4 ps, in the gain multiplier) is not in the loop.

Detailed routing was the problem in both trials:

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets freed
     - Threads
     - Iteration 0
     - Iteration 1
   * - stand-in patch (91 cells added), only the touched nets freed
     - 121
     - 4
     - 36 min, 302 markers
     - 168 markers at 80% after 32 min; stopped
   * - the slip patch, the nets of every cell within 2 um of a new one freed too
     - 2,654
     - 8
     - 19 min, 2,739 markers
     - 1,371 markers at 60% after 14 min; killed when the machine ran out of memory (18 GB for this router beside the clean run's top routing and the engine's sign-off)

With only the touched nets free, the router could not move the untouched wires out of the new cells' way and cleared the shorts slowly. Freeing the neighbours lets it, at the cost of many more nets. Each iteration visits every worker box of the die, so an iteration costs about as much as one of the top's full routing (19 min on 12 threads, runs/12). Before the stage is run on the base of runs/12, the new cells should go on fewer free sites closer together, with a smaller band of freed neighbours, and the router should have the machine's threads to itself.

On the stand-in's database before detailed routing, ``signoff run --only frozen,goals`` passed the frozen table: ports, pins, pin order, outline, clock tree and placement, with the two new flops and the removed gates under ``except``. Not run: the slip revision's equivalence, gate-level simulation, timing, scan shift, four-state simulation and flat timing, the loop slack after the ECO, and the DRC windows of the changed cells.
