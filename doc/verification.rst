Verification
============

The tile testbench (``tb/cdpc_tb.sv``) was written from the plan and the interface note, not from the RTL. It drives the hub, the take strobe and the ring, and checks every output word bit for bit against words that the reference model computes for the same stimulus (``tests/cases/gen_cases.py``). The engine is tested where it stands, through the tile, at ``dut.u_eng_x0`` and its three copies. A fifth engine (``u_engine``) stands beside the tile in the testbench and shares only ``clk`` and ``rst_n`` with it. Only ``engine_direct`` drives it, at its own ports, and its inputs are held low in every other test.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - tables loaded and swapped before the first stream (DR-7), 40 frames at the planned rate with complex gains, every word bit exact; prints the sustained rate (875 symbols per 1000 cycles)
   * - ``restart``
     - stream start, close and restart at 7 symbols in 8 cycles, the first block's tail after reset and after the restart (DR-2), in each stream a take at E - 1 held and word 0 at E, and the write completion of block 2 (the take at its completion edge gives a zero word and uses up its word, the next gives data)
   * - ``stall``
     - a 12-cycle hub stall in mid-stream (DR-5): grid and word count unchanged, ``in_underrun`` set
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic with a swap in flight, a symbol and a take in the first cycle after it, configuration read back, the next stream at the same latency and taken as in ``restart`` (DR-5, DR-9)
   * - ``ring_reset``
     - ``ring_rst_n`` alone in mid-traffic, traffic and configuration untouched, a frame in the first ring cycle after it (DR-9)
   * - ``swap``
     - a swap followed at once by shadow writes in traffic; every block matches the model with exactly one table (DR-6)
   * - ``takes``
     - take latency, takes at edges 0 and 1 of a stream (ignored), takes before E on both sides of block 0's completion (zero word and ``out_underrun``, the reader held), takes after E into an incomplete block (zero word and ``out_underrun``, the word used up), late takes and their flags, RW1C clears (DR-8 in the base revision)
   * - ``ring``
     - every register, both shadow tables read back, forwarding and hop count, truncated and dropped frames, bad operations and addresses. Requests for this tile are cut after two, three and five bytes, the first two with an address byte on ``ring_in_data`` in the idle cycle after the cut, and each is followed by requests whose responses must echo their own address. Writes of ``STATUS``, ``GAIN_X`` and ``TABLE`` each meet a core reset at 24 placements after the request's last byte (17 resets of about three core cycles from e + 0.8 to e + 40.8 ns, four of 1.45 ns, three of 28 to 58 ns): an error response must leave the register at its reset value, a success the written or the reset value, and every response must end within 40 ring cycles
   * - ``isolated``
     - one symbol (DR-1): the pulse lies in one block and its tail, centred at sample 8, presented at edge 482
   * - ``rate``
     - FIFO overrun, symbols inside the idle count after a close, and a second stream 1,100 idle cycles after the last of them (the idle count holds at 512 and does not wrap), taken as in ``restart``
   * - ``restart_edge``
     - a symbol at c + 512 after a close dropped with ``rate_breach``, streams opened by symbols at exactly 513 cycles after a dropped symbol and after a close, every word of them bit exact at latency 482 (DR-14)
   * - ``ring_busy``
     - a ``COEF_XY`` write right behind a swap that waits for the engines: no response, ``busy_drop``, the shadow word unchanged and the words unchanged; the repeated write read back; requests in a long core reset answered with an error within 26 ring cycles plus a write's response time (DR-15)
   * - ``restart_early``
     - a restart 530 cycles after the last symbol of an open stream dropped with ``rate_breach`` and no word of that stream changed, the latest close (599 cycles after the last symbol) followed by a stream 1,113 cycles after it, a symbol after 511 idle cycles drawn late and one after 512 dropped (DR-16)
   * - ``ring_reset_pending``
     - eight swaps in traffic cut by a ring reset, each followed by a ``GAIN_X`` write that is answered only once done and reads back with ``TABLE`` swapped; a swap cut by a core reset shorter than a ring period fails and is not replayed, ``TABLE`` stays 0 and the next stream runs on table 0 (DR-17)
   * - ``early_takes``
     - takes before the stream and at edges 2 to 469 give zero words and ``out_underrun`` and leave the reader at word 0, word 0 at E; an extra take into an incomplete block gives a zero word and the reader stays one word ahead; the same in a second stream (DR-18)
   * - ``engine_direct``
     - the testbench's own engine at its ports. Table A is written, read back and swapped in while idle, and blocks A and B sent alone must match the model. B then follows A at 128 cycles and at every spacing from 439 to 455 (A's last output is at 447), and chains of blocks run at 128 and 447. Every sample must equal its block sent alone, with ``out_valid`` high on exactly the 128 edges from c + 320 and low elsewhere. A block weighted by the other table, also loaded with table A, must match too. A write and a read together on the shadow table must do the write and leave ``cfg_rdata`` as it was

Sign-off allows twelve runs, so ``engine_direct`` runs after ``ring`` (``+test=ring,engine_direct``) and the last five run as two: ``+test=restart_edge,ring_busy,ring_reset_pending`` and ``+test=restart_early,early_takes``. The bench runs the tests of a list one after the other, each from a fresh reset of both domains, and prints ``TEST PASS`` or ``TEST FAIL`` for each.

Slip revision runs
------------------

The slip revision's bench is the base bench with ``eco/cdpc_tb.patch`` applied: ``slip`` is driven from each run's ``NAME_slip.hex`` on take and non-take edges, the base run ``takes`` keeps slip low on its take edges, and a take served from a block that the stream never writes is judged early. The vectors come from ``tests/cases/gen_slip_cases.py``, which checks every planned outcome against the model. Every slip stream has ten data frames (18 blocks) so that a word served one off shows in the data. Each run compares every word with the model and reads and clears ``STATUS`` after each stream.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``sl_word55``
     - earliest schedule, a slip on word 55 held into the pause (word 0 of the next block with the tail added) and one taken at once (zero word, ``out_underrun``, the word lost)
   * - ``sl_low_words``
     - slips on words 0 to 7 of successive blocks on the earliest schedule, each served word with its own tail add, none on word 8 (DR-8)
   * - ``sl_before_e``
     - slips with takes at edges 0, 1 and 2 to 469 (ignored, gated like the take), slip without take at 470
   * - ``sl_no_take``
     - slip high on every edge without a take, and one served slip in a second stream
   * - ``sl_word10_plan``
     - one slip at word 10 on the planned schedule, the last take of every frame moved into the pause, the stream ending with k = 0 (ECO-1)
   * - ``sl_eight``, ``sl_ninth``
     - eight net slips with the last eight takes of each frame in the pause, and a ninth made three ways, whose zero words in slot 47 stop once a take is left out
   * - ``sl_boundary``
     - a slip across a block boundary with the served word's block complete, and the same taken one edge early in a second stream
   * - ``sl_stream_start``
     - a slip with the first take of a stream, and again in the next stream (tail cleared at the restart)
   * - ``sl_core_reset``, ``sl_ring_reset``
     - slips in mid-traffic around each reset alone, and slip with take in the first cycle after each reset ends (ECO-2)
   * - ``sl_close``
     - one slip then the stream's close, with the last frame short by one take, with 56 takes (the surplus take is early, ECO-3), a slip in the last frame and a slip on the stream's last word
   * - ``sl_late``
     - a lagging hub on tail word 7: a plain take sets ``out_overrun`` and a slip take, tested on the served word 8, sets nothing

Each of the 13 runs fails on the base RTL, which ignores slip, and passes on the slip revision's RTL, with every base run passing on both (``signoff run --only bench`` on copies of the tree with the patches applied). The slip revision's configuration runs them as four more plusarg lists, so the base runs are grouped more tightly there to stay within twelve lists. A slip in a closing frame shows only in flags and word counts, since those words are zero, and only one phase of ``ring_clk`` is tried around the ring reset.

Two differences between the specification, the model and the RTL were found while the slip RTL was written, with directed simulations of the sequencer alone against the model. Both are now settled in the specification or the model, and neither has a bench run:

- A take at edge 0 or 1 of a stream that restarts before the hub has taken the previous stream to its last written block gives that block's data, in the base RTL as in the slip RTL, where the interface note gave a zero word. Such a hub breaks the take rules (56 takes in every frame of a stream, the closing frames included), so the interface note now gives a zero word only when the previous stream was taken to its end and data that are not specified otherwise; the RTL is frozen and was not changed. The base runs take every stream to its end before a restart, so none of them reaches the unspecified case. A bench run of it was not added, since the bench is an input of the sign-off runs and of the slip revision's patch, and it was kept unchanged for the release run.
- The model's ``take_flags`` set ``out_overrun`` for a late take of a block that the stream never writes, where the specification and the RTL do not. ``read_takes`` gives such a take as early (``out_underrun`` alone) when it is told the stream's block count, and treats every block as written when it is not; ``take_flags`` now says that its input must carry the block count, and the model test ``late_take_past_last_block`` shows both readings. The RTL's underrun flag on this take was not observed in a bench run.

Coverage and mutants
--------------------

The first two rows are from ``signoff run --only lock,design,bench,coverage,mutants`` at each level at commit 72bd1a2, when the engine's configuration ran only the first ten runs of the table above. The last row is from ``signoff run signoff/cdpc_engine.toml --only mutants`` at commit c089c46, after ``engine_direct`` was added. The tile's coverage and mutants were run again at commit a1bc3ee, with the ring test's core-reset sweep: lines 100%, branches 683 of 685, mutants 29 of 30 and 20 of 20, with the same survivor.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - cdpc_tile
     - 100% (1,233 of 1,233)
     - 99.71% (683 of 685)
     - 29 of 30
     - 20 of 20
   * - cdpc_engine
     - 100% (601 of 601)
     - 100% (389 of 389)
     - 27 of 30
     - 18 of 20
   * - cdpc_engine, with ``engine_direct``
     - not run
     - not run
     - 28 of 30
     - 19 of 20

The two tile branches left are the ``test_mode`` arm of ``reset_sync.v``, which only scan reaches, and one ``else`` of the acknowledge wait in ``ring_node.v``.

Survivors that the bench does not catch, each with the reason:

- Tile, ``ring_node.v`` line 176 (``in_valid`` stuck at 1 in the load of the low address byte). The byte on ``ring_in_data`` in the idle cycle after a request for this tile cut after byte 2 is taken into ``frame_addr``. ``ring`` drives exactly that case, with 0x11 on ``ring_in_data``, and a copy of the tree with the mutation passed all twelve runs. The mutant is equivalent, which a proof on ``ring_node.v`` alone settles (SymbiYosys, ``abc pdr``, unbounded). It compares the node with its mutant from any start state of both, after a ring reset and under any inputs. ``ring_out_valid``, ``ring_out_data`` and ``req`` must be equal in every cycle, and ``req_op``, ``req_addr`` and ``req_wdata`` in every cycle with ``req`` high, which is when the bridge captures them. The proof passes in 12 s. With the load never taken (``in_valid`` stuck at 0) it fails at step 12 on ``req_addr``. The same change in the load of the high byte (line 173), which the draw did not pick, is proved equivalent in the same way, and ``ring`` now reaches it with a request cut after byte 1.
- Engine, ``ram_1p_128x64.v`` line 11 (``ce`` of ``u_coef.u_table1`` stuck at 1) and ``coef_bank.v`` line 50 (``shadow_read`` stuck at 1 in the enable of table 0). Both add table reads. A table's read data are used only on the edge after a read that the design also makes (a weighting read, or a shadow read for ``cfg_rdata``), and outside the weighting window ``bin_weight`` forces the spectrum operand to zero, so the coefficient it multiplies has no effect.
- Engine, ``engine_ctrl.v`` line 143 (``~rst_n_q`` stuck at 1 in ``gate_en``). The data path clock gate stays open, so the data path also takes the edges while no block is in flight.

The three engine mutants change the activity of the table macros and of the gated clock, which the bench cannot see. Copies of the tree with each of them passed all twelve runs of the engine's configuration. The sign-off command's design check refuses every reference from the bench into ``dut`` (``bench/inside``), and a copy of the bench that checked ``gate_en`` of ``u_eng_x0`` while no block was in flight failed that check. The command's own proofs of these three did not finish, and we have no proof of our own for them, so they stay survivors of the run at commit c089c46.

Two engine survivors of the run at commit 72bd1a2 are caught since ``engine_direct`` was added. The tile can reach neither of them:

- ``engine_ctrl.v`` (blocks in flight, ``~start`` stuck at 0 at line 133): a block start in the same cycle as an earlier block's last output loses one count, so the clock gate could close early. Starts to one engine are exactly 128 cycles apart in a stream, and 512 idle cycles separate streams, so the tile never makes that spacing. The mutant now fails ``+test=ring,engine_direct``. We also ran a hand-made copy of the fault, in which the count drops at a block's end even when a start comes in the same cycle, with ``signoff run signoff/cdpc_engine.toml --only bench`` on a copy of the tree at commit c089c46. ``engine_direct`` failed at a spacing of 446, where block B's ``out_valid`` never rose, while ``ring`` and the other eleven runs passed. The count moves on an edge one ahead of the port's last output, so a spacing of 447 alone would not have caught it.
- ``coef_bank.v`` (write and read in one cycle, ``~cfg_we_q`` stuck at 1 at line 33): the bridge never issues both, but ``engine_direct`` does, right after the shadow table has been weighted from. The read that the mutant adds shows a coefficient in ``cfg_rdata`` in place of the bin read before, and the run fails.

Of the tile mutants drawn, one fell in the new logic of ``block_former.v`` (the accept term, caught by ``ring``) and none in the take enable of ``read_sequencer.v``, so we also ran hand-made variants of both against the bench. Each of these fails the runs named:

- the reader advances on takes before E, E comes one edge early, early takes after E hold the reader instead of using up their words, or block completion is seen one edge early (``restart``, ``core_reset``, ``takes``, ``rate``, ``early_takes``)
- E comes one edge late (the same five runs, ``restart_early`` and ``restart_edge``)
- the take enable is not cleared by ``stream_start``, so it stays set for one edge of the next stream (``early_takes``)
- a restart inside an open stream is drawn, or the idle count does not run inside the stream or restarts on every dropped symbol there (``restart_early``)
- the idle count is not cleared at the close (``restart_edge``, ``rate``)
- the idle count runs on past 512 and wraps (``rate``, whose second stream opens 1,100 idle cycles after the last dropped symbol, and ``core_reset``, where it depends on how long the tile idles after reset)

The project's own checks
------------------------

Each of these fails on a bad input kept in tests/cases/ and is run by ``make test`` unless noted. ``make eco-checks`` runs the scan shift, four-state (with ``--rtl`` on the slip revision's tree and ``--slip``), flat timing (``--top-run`` on the slip revision's sign-off run), latency, trace match and SLVT scripts on the slip revision as well; their figures there are in runs/14.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Figure
   * - ``scripts/trace_match.sh``
     - the workload's port trace against the golden trace, bit for bit
     - 40,641 cycles
   * - ``scripts/latency.sh``
     - take latency and symbol-to-sample latency from port traces; with ``--slip-test`` also the take latency on a run with slips, each take's presented word against the model's (``make eco-checks``, outside CI; with the base RTL under the slip bench it fails, as ``make eco-checks`` requires)
     - 8 and 482 cycles; 8 on ``sl_eight`` (1,000 takes, 8 slips) on the slip revision (runs/14)
   * - ``scripts/fourstate.sh``
     - no control output unknown after reset, in Icarus
     - 1,191 core and 149 ring cycles, 0 unknown
   * - ``scripts/scan_shift.py``
     - every chain of the routed netlists flushed in shift mode, length and inversion (``make scan-shift``, outside CI)
     - engine 4 chains of 1,925 to 1,926 flops on the routed netlist of runs/05, and a copy with one flop bypassed fails on its length; tile 20 chains, 33,690 flops on the routed netlists of runs/05 and runs/06 (33 min in Icarus), and again on the engine of runs/08 with the top of runs/10 (37 min)
   * - ``scripts/flow_gate.tcl``
     - the placed engine: unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies
     - every item passed
   * - ``scripts/floorplan_check.tcl``
     - utilization, keep-outs, pin sides, macro orientation, scan flops and chains, routing layers
     - engine passed in CI; tile passed on its stitched placement (run by hand, since CI does not place the tile)
   * - ``scripts/vt_share.py``
     - SLVT share of a netlist; the engine's is held to 8% by ``make checks`` from release 1.2, and ``tests/cases/vt_share_over.v`` fails that limit
     - engine 22.0% (runs/08) and top 0.35% (runs/10) on the final netlists; engine 0.00% and top 0.37% in release 1.2 (runs/19)
   * - ``scripts/flat_timing.sh``
     - setup and hold of the top with its four engines flat, from the sign-off runs' final netlists and extracted parasitics (one engine SPEF read under each instance), func and shift at SS and FF, beside the per-level slack; clock arrival of the top's registers, the engines' registers and the SRAMs (``make flat-timing``, outside CI; with 700 ps of extra setup uncertainty it fails, at -683.6 ps in func at SS on runs/10, its logs kept apart from the passing run's)
     - on the levels of runs/12: func setup +7.9 ps at SS and +350.3 ps at FF, hold +27.7 ps at SS and +4.1 ps at FF (``u_seq/x_raddr0_q[4]`` into the buffer macro ``u_buf_x0_odd``, an estimate on the macro's typical-only view); shift setup +5,545.2 ps at SS, hold +33.6 ps at SS and +4.1 ps at FF; clock spread across the levels 83.2 ps at SS and 63.6 ps at FF, the engines' registers 12.4 ps behind the top's on average at SS. On the pair of runs/08 and runs/10: func setup +16.4 ps at SS and +353.5 ps at FF, hold +17.2 ps at SS and +1.9 ps at FF (``u_eng_x0`` output ``out_sample[20]`` into ``u_obuf_x``); shift hold +35.1 ps at SS and +7.8 ps at FF; clock spread across the levels 70.8 ps at SS. On the pair of runs/08 and runs/09 hold missed by 0.7 ps at FF (``scan_in[1]`` into ``u_eng_x0``), from two engines' clock pins that took 163 and 148 ps edges. On the pair of runs/05 and runs/06 the misses were the top's own (func setup -25.7 ps at SS, hold -7.8 ps at FF). With the pair of runs/09 the engines' registers sat 53 ps behind the top's at SS and the spread across the levels was 145 ps; with runs/10 the engines' mean is 11.7 ps behind the top's. In shift mode OpenSTA passes no edge through a clock gate whose enable is held, so the engines' gated registers are untimed there (476 of 30,812 counted)
   * - ``scripts/drc_windows.py``
     - which of the die's 10 um windows a sign-off run's DRC sample checked, and whether they hold the ECO's added cells (``make eco-checks``, outside CI); with ``--require-all`` it fails on a list of the engines' origins, one of which lies in an unchecked window
     - the 280 added cells of the slip revision lie in 14 windows, all 14 checked (runs/14)
   * - ``scripts/bumps.tcl``
     - writes the top's bump feed points for the IR check from the M9 straps (``make bumps``); it is a generator, and stops when a bump reaches no strap of its net
     - 51 bumps per rail on a 30 um checkerboard
   * - ``scripts/pin_order.tcl``
     - writes each level's pin order (edge, order, layer, position) from its final database into doc/pins/ (``make pins``); it stops when a signal pin has no shape or lies inside the die, as on ``tests/cases/pin_order_bad.tcl``
     - engine 140 signal pins on the south edge; top 187 on the south, east and west edges (the databases of runs/08 and runs/10)
   * - ``scripts/power_corners.tcl``, ``scripts/power_limit.py``
     - the engine's power by group and kind, standard-cell leakage, cells and area by Vt and, at SS, cells by setup slack, at each corner with the workload's activity and the parasitics of its sign-off run (``make power``, outside CI); an activity file that annotates no pin (``tests/cases/activity_none.tcl``) stops it, and the leakage limit at SS, half of release 1.1's, fails on release 1.1's own figures (``tests/cases/power_slow_release_1.1.log``)
     - release 1.2: 136.05 uW at SS against the limit of 526.4 uW; 0 SLVT, 3,525 LVT, 48,889 RVT cells (runs/19)
   * - ``scripts/ring_node_proof.sh``
     - the ring node against each of its two surviving mutants, unbounded (SymbiYosys, ``abc pdr``); a copy that never loads the low address byte must be found different
     - both mutants proved equal at the ports in about 13 s each, and the bad copy fails

Power and IR drop of the top
----------------------------

The sign-off command runs its power and IR checks at the top, with each engine counted at the power of its own sign-off run and the buffer macros at the specification's 2 mW, and with the bumps of ``signoff/cdpc_tile.bumps.toml`` as the only feed points. On the top of runs/10 (``--only power,ir``) it gave 323.0 mW on the workload at TT, of which 306.5 mW are the engines and buffer macros, and a static drop of 11.7 mV (1.66%) on VDD at a buffer macro and 15.1 mV (2.15%) on VSS at ``u_eng_x0``, against the top's 2.5%. These figures rest on the buffer macros' assumed power and typical-only views, so they are estimates. An earlier script of our own, which fed the engines' power in at the top's vias and took a vectorless activity, read 0.50% and 0.62% on the same top. It stood in while the command could not run these checks, and it was removed once the command could.
