Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. The findings and the fixes now in the specification are below. Items DR-14 to DR-18 came from a second review of the plan, which worked the stream, take and ring rules through restarts and resets. Items ECO-1 to ECO-5 came from reading the slip revision against the frozen design and its read sequencer, and items SR-1 to SR-12 from a review of the slip revision's specification that worked hub schedules through it. The slip revision's bench runs are named ``sl_*``. A bench run is named by its ``+test`` argument in the tile testbench, a model test by its name in the model test script, and a flow or sign-off run by its record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - A response centred on sample 0 puts its pre-cursor into samples 120 to 127, which the top adds into the next block 128 samples late. A model built from the same recipe agrees with the RTL.
     - serious
     - C[m] includes an 8-sample delay, so h occupies taps 0 to 16, and the generator windows to 17 taps.
     - model test against direct linear convolution (impulse and random streams, and the same test failing without the delay); bench run ``isolated``
   * - DR-2
     - The first block of a stream adds a stale or unwritten tail.
     - serious
     - A tail-valid flag, cleared by reset and at every stream start, makes the first block add zero.
     - bench runs ``restart`` (after reset and after a restart) and ``workload``
   * - DR-3
     - The SDF IFFT emits samples in bit-reversed order, while the lane split assumed natural order.
     - moderate
     - Both transforms are DIF; the top writes each sample at its bit-reversed index and reads a block only once it is complete.
     - bench run ``workload`` (bit-exact)
   * - DR-4
     - Reading address a + 1 with a registered read gives a loop delay of 65.
     - moderate
     - The read address leads by one plus the registers in the loop.
     - bench run ``workload`` (bit-exact) and ``isolated`` (an impulse through every engine)
   * - DR-5
     - A 12-cycle hub stall ended the stream and restarted the grid; a core reset in mid-traffic restarted it at an arbitrary phase.
     - serious
     - A stream keeps its grid through stalls, ends after 8 empty frames, and restarts only after 512 idle cycles counted from the close or from a core reset.
     - bench runs ``stall`` and ``core_reset``
   * - DR-6
     - A swap at an arbitrary cycle spliced two tables into one block, and a shadow write right after a swap reached a table still in use.
     - serious
     - Each engine switches at its weighting boundary; the bridge answers the swap and takes table writes only after all four have switched.
     - bench run ``swap``
   * - DR-7
     - Table writes and swaps before the first stream were lost on the gated clock of an idle engine.
     - serious
     - The engine's configuration port and reset logic run on the ungated clock.
     - bench run ``workload`` (tables loaded and swapped before the first stream)
   * - DR-8
     - With the first take at block completion, one slip lets the reader into a block 9 cycles before it is written.
     - serious
     - E lies 8 cycles after the first take on time, and on the planned schedule those cycles are each frame's pause, not a lead in every slot. The early-take test compares each take's served word with the write position. The hub keeps 0 to 8 net slips outstanding and takes a word of block b only from edge max(470, 462 + 64b) on, so takes that reach the next block go into the pause.
     - bench run ``takes`` (early-take test in the base revision); slip bench runs ``sl_word55`` and ``sl_low_words`` (passes on the slip RTL, runs/13)
   * - DR-9
     - With configuration mirrored in the ring domain, a ring reset alone and a later core reset disagreed on the configuration.
     - moderate
     - Configuration lives only in the core domain and is reached through the handshake; a core reset returns it to reset values and sets a status bit.
     - bench runs ``core_reset`` and ``ring_reset`` (configuration read back)
   * - DR-10
     - With ``scan_en`` held at 1, OpenSTA passes no edge through the clock gates, so the flow left shift paths untimed.
     - moderate
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free; sign-off's modes set them.
     - the flow's check_setup at placement (no unclocked register); hold at FF in shift mode in the full sign-off run
   * - DR-11
     - The locked cell ceiling is twice the estimate, so an oversized engine would pass the size check at 81% utilization.
     - moderate
     - The ceiling stays as a guard; the outline is sized from the measured count at 52%, and N is set from the first synthesis count.
     - first synthesis counts and the sizing record in runs/
   * - DR-12
     - Four upright macros in a row per side left the south strip over 100% full.
     - moderate
     - Macros face each other in pairs across shared channels; gain multipliers sit beside the banks.
     - the top's placement and global route with no overflow in the strip; the floorplan check
   * - DR-13
     - Bumps modelled as points read about 2.7% drop, and the buffer bank runs 2.5 times the average density.
     - moderate
     - The split is 0.5% engine and 2.5% top, bumps are modelled as pad areas, and a row of bumps sits over the bank.
     - the engine's ir check in its full sign-off run (runs/08); the top's ir check in its full sign-off run (runs/12)
   * - DR-14
     - A new stream opens while an engine still processes the last empty block of the old stream.
     - none
     - No change. A stream opens only on a symbol at c + 513 or later after a close at edge c, and the engines and buffers drain in about 470 cycles. A symbol at c + 1 to c + 512 is dropped with ``rate_breach``.
     - bench run ``restart_edge`` (a symbol at c + 512 dropped, one at exactly c + 513 opening a stream with latency 482)
   * - DR-15
     - A ``COEF`` write sent right behind a ``TABLE`` swap under traffic arrives while the node waits for the engines, and is lost.
     - none
     - No change. The frame is discarded with ``busy_drop`` and gets no response, so the controller repeats it, and the controller sends nothing after a swap until its response. A request to a core in reset fails within 26 ring cycles, so the wait has a limit.
     - bench run ``ring_busy``
   * - DR-16
     - A hub that restarts a subcarrier a fixed time after its last symbol can restart while the old stream is still open (up to 599 cycles after that symbol), so the restart is drawn on the old grid and the new stream inherits the old phase.
     - serious
     - Inside an open stream, a symbol after 512 idle cycles is dropped with ``rate_breach`` and the stream closes on its own grid. The hub restarts no earlier than 1,112 cycles after the last symbol and is advised to wait 1,152.
     - bench run ``restart_early`` (a restart at s + 530 inside the open stream, and one at s + 1113 accepted)
   * - DR-17
     - A ring reset while the bridge waits for a swap, followed by a ``GAIN_X`` write, could be answered with the swap's completion; a core reset during a swap could replay it.
     - none
     - No change. A request abandoned by a ring reset completes without an acknowledge and the next one is executed after it. After a core reset the bridge waits for the request line to fall, so a pending request fails and is not replayed.
     - bench run ``ring_reset_pending``
   * - DR-18
     - Takes between edge 2 and E of a stream each moved the reader on, so a hub that started taking early shifted every later word of the stream.
     - moderate
     - A take before E returns a zero word and sets ``out_underrun`` without moving the reader. From E on every take moves the reader by one word, even when its block is incomplete, so the word count stays aligned.
     - bench run ``early_takes``
   * - ECO-1
     - A slip at edge 480 leaves the reader one word ahead, so the planned take at edge 525 reads word 0 of block 1 at the edge at which that block completes. It gets a zero word and ``out_underrun``, in every frame.
     - serious
     - A take whose served word lies in block b is sampled at edge max(470, 462 + 64b) or later, so a hub with k net slips outstanding moves the takes that reach the next block into the frame's pause. E and the latencies are unchanged.
     - slip bench runs ``sl_word10_plan`` and ``sl_eight`` (passes on the slip RTL, runs/13); model test ``slip_block_entry``
   * - ECO-2
     - The requirements advance the reader on slip and take together, while a take before E leaves the reader where it is.
     - moderate
     - A slip with a take before edge 470, or before a stream has opened after a core reset, is ignored with its take.
     - slip bench run ``sl_before_e`` (take and slip at edge 465, word 0 at edge 470) (passes on the slip RTL, runs/13); model test ``slip_ignored_and_gated``
   * - ECO-3
     - A hub that slipped once and takes 56 words in every frame reads a block that is never written at the end of the stream.
     - moderate
     - The stream ends with no slip outstanding (56N - s takes for s slips), and a take of a block that is never written gives a zero word with ``out_underrun``.
     - slip bench run ``sl_close`` (passes on the slip RTL, runs/13); model test ``slip_stream_close``
   * - ECO-4
     - Which word a slip take delivers was not settled.
     - moderate
     - The take is served from word w + 1 with its own tail add, and word w is discarded with its tail add.
     - slip bench runs ``sl_low_words`` and ``sl_word55`` (passes on the slip RTL, runs/13); model test ``slip_serves_next_word``
   * - ECO-5
     - The sequencer loop's own slack was in no run record, while one SLVT AO21 at SS (about 25 ps) exceeds the top's +16.4 ps.
     - moderate
     - The slip term is a leg of the loop's existing last mux, selected by registered slip and take, and the +2 step is computed beside the +1 step from registered state. The top's worst path is in the gain multiplier, and the loop has +464.8 ps at SS on the top of runs/10.
     - the ECO stage's loop report (``reports/loop.rpt``): +435.6 ps on the base top and +275.1 ps on the slip top of release 1.4, each on its own extraction (runs/21). The slip revision is a metal-only change whose select of the +2 step, a spare AO22, sits between the OR4 and OR3 stages of the counters' increment, and whose gates load the increment's first nets, so the slip term lengthens the loop's worst path by 160.5 ps. Still open, with the top's worst path elsewhere
   * - SR-1
     - The last-frame rule did not say when k is counted. After one slip at take 10 of the last frame of a 9-block stream, a hub that counts k at the frame's start makes 56 takes, and the last (edge 1038) is served from block 9, which is never written.
     - moderate
     - The stream ends with k = 0, so the hub makes 56N - s takes and never slips the stream's last word.
     - slip bench run ``sl_close`` (passes on the slip RTL, runs/13); model test ``slip_stream_close``
   * - SR-2
     - k had no lower bound. A hub that leaves out 47 takes in frame 3 reads tail word 7 of block 3 at edge 716 while block 6's first writes land, without a flag, and at k = -49 sets ``out_overrun``.
     - moderate
     - 0 <= k <= 8, so a take may be left out only to cancel a slip.
     - slip bench run ``sl_word10_plan`` (passes on the slip RTL, runs/13); model test ``slip_lead_bounds``
   * - SR-3
     - Base sentences said that every take advances the reader by one word and that the hub takes 56 words in every frame, which the slip revision contradicts.
     - moderate
     - Both sentences are qualified for the slip revision. The base behaviour is unchanged.
     - bench run ``workload`` (golden trace); slip bench run ``sl_word10_plan`` (passes on the slip RTL, runs/13)
   * - SR-4
     - The write-completion formula ran past the stream. A surplus take at edge 1038 reads block 9 of a 9-block stream, complete by the formula but never written.
     - moderate
     - The formula holds for blocks 0 to N - 1, and a take of a block that is never written is early in the base take events, as the base sequencer already does.
     - slip bench run ``sl_close`` (passes on the slip RTL, runs/13); model test ``take_past_last_block``
   * - SR-5
     - The rule at block entry allowed words of block 0 at edges 462 to 469, where every take is early.
     - minor
     - The rule reads max(470, 462 + 64b).
     - slip bench run ``sl_before_e`` (passes on the slip RTL, runs/13); model test ``slip_lead_bounds``
   * - SR-6
     - The ninth-slip row held only for a ninth slip made early in a frame. A ninth slip on the last pause take of frame 2 (edge 661) leaves slot 47 of frame 2 normal, and the first zero word is at edge 709.
     - minor
     - The row names the frames that start with k = 9 and the frame of a ninth slip made in slots 0 to 47, and the pause holds only the last 8 takes.
     - slip bench run ``sl_ninth`` (passes on the slip RTL, runs/13); model test ``slip_ninth``
   * - SR-7
     - The word-55 row assumed k = 0. With k = 1, word 55 is read in slot 54 (edge 524 + 64f), and a slip there is early as well.
     - minor
     - The row gives only the served word. The rule at block entry places such a take in the pause for every k.
     - slip bench run ``sl_boundary`` (passes on the slip RTL, runs/13)
   * - SR-8
     - The planned first take of a block is 9 edges after its completion, not 8, and the take in slot 55 is sampled at the completion edge, not one edge before it.
     - minor
     - The reason for the pause is given from edge 462 and the completion edge.
     - slip bench run ``sl_word10_plan`` (passes on the slip RTL, runs/13)
   * - SR-9
     - The count k did not say which slips count, where it starts, or whether a take moved into the pause is left out.
     - minor
     - k is 0 when a stream opens, an ignored slip does not count, and a moved take is not left out.
     - slip bench runs ``sl_before_e`` and ``sl_core_reset`` (passes on the slip RTL, runs/13)
   * - SR-10
     - The core reset was named in two ways, and a take at edge 0 or 1 showed its zero word "8 cycles later".
     - minor
     - The slip events name the core reset, and the zero word appears at edge t + 8. The slip port's input budget (400 ps, as ``take``) and its base behaviour (ignored) were already stated, so that part of the finding needs no change.
     - slip bench runs ``sl_core_reset`` and ``sl_before_e`` (passes on the slip RTL, runs/13)
   * - SR-11
     - "The first three writes of that block" could mean the block read or the block that overwrites it, and a slip's served word was not said to be tested against them.
     - minor
     - The row names block b + 4, or b + 3 for a word below 8, and the served word is tested with its own block and position.
     - slip bench run ``sl_late`` (passes on the slip RTL, runs/13); bench run ``takes``
   * - SR-12
     - Rules and numbers of the slip revision were stated more than once, in the prose and in the table.
     - minor
     - The table carries the cases, and the prose gives only the reason for the pause.
     - no run of its own
