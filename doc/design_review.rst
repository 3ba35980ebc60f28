Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. The findings and the fixes now in the specification are below. Items DR-14 to DR-18 came from a second review of the plan, which worked the stream, take and ring rules through restarts and resets. A bench run is named by its ``+test`` argument in the tile testbench, a model test by its name in the model test script, and a flow or sign-off run by its record in runs/.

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
     - E carries a margin of 8 words, the early-take test compares each take with the write position, and the hub may have at most 8 net slips outstanding.
     - bench run ``takes`` (early-take test in the base revision); the slip revision's bench runs with slip at word 55 and below 8 on the earliest schedule are open until that revision exists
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
     - the engine's ir check in its full sign-off run (runs/08); at the top, where the command cannot run its ir check, ``scripts/top_ir.sh`` (runs/09)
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
