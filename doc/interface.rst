Cranefly-CDPC interface
=======================

This note specifies what the hub, the ring controller and the integrator see at the ports of the tile (cdpc_tile) and of its engine partition (cdpc_engine). Cycle numbers count rising edges of ``clk``. Where a rule says "edge t", the port register samples an input, or updates an output, at that edge. Numbers that follow from the data path are derived in the plan; they are given here once and are fixed at RTL freeze.

Tile ports
----------

Every tile port is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 125 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``sym_valid``
     - in
     - 1
     - clk
     - a symbol pair is present on ``sym_x`` and ``sym_y``
   * - ``sym_x``, ``sym_y``
     - in
     - 12 each
     - clk
     - symbol {I[5:0], Q[5:0]}, two's complement
   * - ``take``
     - in
     - 1
     - clk
     - pull one output word
   * - ``slip``
     - in
     - 1
     - clk
     - with ``take``, discard one word (slip revision); not read in the base revision
   * - ``smp_x0``, ``smp_x1``, ``smp_y0``, ``smp_y1``
     - out
     - 24 each
     - clk
     - sample {I[11:0], Q[11:0]}; ``p0`` is the earlier sample of the word
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring_clk
     - ring bytes from the west neighbour
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring_clk
     - ring bytes to the east neighbour
   * - ``scan_en``
     - in
     - 1
     - clk or ring_clk
     - scan shift enable, 0 in func
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers, 0 in func
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - clk or ring_clk
     - scan chains (see below)

Scan chains 0 to 15 run through the engines (four each, ``u_eng_x0`` first), chains 16 to 18 through the top's ``clk`` registers and chain 19 through its ``ring_clk`` registers. No chain mixes clocks.

Port timing budgets
~~~~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget outside the tile
   * - ``sym_valid``, ``sym_x``, ``sym_y``
     - func
     - input delay 450 ps
   * - ``take``, ``slip``
     - func
     - input delay 400 ps
   * - ``smp_*``
     - func
     - output delay 450 ps
   * - ``ring_*``
     - func
     - input and output delay 3.2 ns
   * - every port
     - shift
     - 40% of the 10 ns shift period

Symbol input and framing
------------------------

The hub sends X and Y symbols together. A stream starts with a symbol that is accepted while no stream is open (see the stream rules below). In what follows, edge 0 is the edge at which the port register samples that first symbol.

The tile cuts each stream into frames of 64 cycles. Frame f draws its 56 symbols from the 16-entry input FIFO at edges 9 + 64f + i (i = 0 to 55) and appends 8 zero points at edges 9 + 64f + 56 to 9 + 64f + 63. So D0 = 9. A symbol sampled at edge a is in the FIFO from edge a + 1 and can be drawn at edge a + 2 or later.

The hub must deliver symbol k = 56f + i (frame f, index i) by edge 64f + i + 7 and must never have more than 16 symbols waiting in the FIFO. Two patterns meet this rule and are used in the testbench: 56 consecutive symbols followed by 8 idle cycles, and 7 symbols in every 8 cycles.

.. list-table:: Input events
   :header-rows: 1

   * - Event
     - Result
   * - a draw finds the FIFO empty
     - the point is zero; the frame keeps its place on the grid
   * - a symbol is drawn after an earlier draw of the same stream found the FIFO empty
     - sticky ``in_underrun`` is set; the late symbol goes into the frame being drawn
   * - a symbol arrives while the FIFO holds 16 symbols before the edge, even if a draw frees an entry at that edge
     - the symbol is dropped and sticky ``in_overrun`` is set
   * - a symbol arrives while no stream is open and fewer than 512 idle cycles have passed
     - the symbol is dropped and sticky ``rate_breach`` is set
   * - a symbol arrives while a stream is open, after a symbol at edge s and none at edges s + 1 to s + 512
     - the symbol is dropped and sticky ``rate_breach`` is set, and so is every later symbol until the stream closes; the stream keeps its grid and closes as if no symbol had come
   * - 8 consecutive frames draw no symbol
     - the stream closes at edge 9 + 64f + 63 of the eighth such frame f; all 8 frames are processed as blocks, and the first of them carries the last tail out
   * - a symbol is still in the FIFO when the stream closes
     - the symbol is discarded and sticky ``rate_breach`` is set

A new stream is accepted only after 512 consecutive idle cycles (``sym_valid`` low) that follow the close of the previous stream or the end of a core reset: after a close at edge c, the first symbol sampled at edge c + 513 or later, with none at edges c + 1 to c + 512, opens the next stream. After a core reset, the first symbol sampled at edge F + 512 or later, with none at edges F to F + 511, opens the stream, where F is the first edge at which the ports sample (the third after ``rst_n`` rises). A dropped symbol restarts the count. The gap makes every engine and output buffer drain before the grid starts again, so every stream has the same latency.

The hub cannot see the close, so it counts from its own last symbol. A stream closes at most 599 cycles after the edge of its last symbol, so the hub must restart a subcarrier no earlier than 1,112 cycles after the last symbol of its previous stream (599 + 513). We recommend 1,152 cycles (18 frames). A restart that comes while the old stream is still open, 513 or more cycles after its last symbol, is dropped by the rule in the table above rather than drawn on the old grid, and the hub must then wait the full count again.

Sample output
-------------

The hub pulls one word per ``take``. A word holds two consecutive samples of each polarization, the earlier one on ``smp_x0`` and ``smp_y0``. A frame yields 56 words (112 samples at two samples per symbol). A stream of N blocks has N frames, its data frames and the 8 closing frames. The hub takes 56 words per frame for every frame of a stream, including the 8 closing frames. A hub that slips follows the take rules of the slip revision instead.

.. list-table:: Output timing
   :header-rows: 1

   * - Figure
     - Value
   * - take latency L_take
     - a take sampled at edge t updates ``smp_*`` at edge t + 8; they then hold until the next word
   * - first-take time E
     - 470: word 0 of frame 0 may be taken at edge 470 or later
   * - planned take schedule
     - word w of frame f at edge E + 64f + w
   * - symbol-to-sample latency
     - 482 cycles for symbols 0 to 51 of a frame and 490 for symbols 52 to 55, whose pulse centre falls in the tail, from the edge that samples a symbol sent in the burst pattern to the edge at which its pulse centre appears, on the planned take schedule
   * - write completion of block b
     - the last sample of block b is written at edge 461 + 64b, for b = 0 to N - 1. Blocks N and later are never written.

The reader starts at word 0 of block 0. From edge E on, each take advances it by exactly one word (two on a slip take, see Slip revision), whether its data are good or not, so an early or late take never shifts the words that follow it. A take before edge E is early and leaves the reader where it is. The tail of block b - 1 is added to words 0 to 7 of block b. The tail of the block before the first block of a stream is taken as zero.

.. list-table:: Take events
   :header-rows: 1

   * - Event
     - Result
   * - a take at edge t >= 470 reads block b and the last sample of block b was written at edge t - 1 or earlier
     - normal word
   * - a take at edge t >= 470 reads block b, and block b is not yet complete (t <= 461 + 64b) or is never written (b >= N, up to block N + 128; takes of later blocks give data and flags that are not specified)
     - the word is zero and sticky ``out_underrun`` is set; the buffers are not read; the reader still moves on by one word
   * - a take at edge t reads block b and the writer's first write of block b + 4 was at edge t - 1 or earlier, or of block b + 3 for a word w < 8
     - the data are not specified and sticky ``out_overrun`` is set; the buffers are not read
   * - a take at edge t reads block b, and its reads (at edge t + 2) meet one of the first three writes of block b + 4, or of block b + 3 for a word w < 8
     - not flagged; the data are not specified
   * - a take sampled at edge t = 0 or 1 of a stream
     - sets no flag and does not advance the reader, which starts at word 0 of block 0; ``smp_*`` show a zero word at edge t + 8 when the hub took the previous stream to its end, as the take rules above require, or past its end up to block N + 128 of that stream, and when there is no previous stream (the first stream after a core reset); otherwise the data are not specified (the buffers still hold the previous stream's last blocks)
   * - a take sampled at edges 2 to 469 of a stream, even when block 0 is already complete
     - the word is zero and sticky ``out_underrun`` is set; the buffers are not read and the reader does not advance
   * - a take after a core reset, before any stream has opened
     - the word is zero and sticky ``out_underrun`` is set; the buffers are not read and the reader does not advance
   * - no take
     - ``smp_*`` hold their value

The writer starts block b at edge 334 + 64b.

Slip revision
-------------

The slip revision reads ``slip``, which is sampled at the same edge as ``take``. With ``slip`` low it behaves as the base revision, and E, L_take, the planned take schedule and the symbol-to-sample latency are the same in both.

When ``slip`` and ``take`` are both high at edge t >= 470 and the reader is at word w, word w is discarded together with its tail add, and the take is served from word w + 1. The reader moves on to word w + 2, whatever the outcome of the served word. The served word reaches ``smp_*`` at edge t + 8 like any other. The tile keeps no count of slips.

We call the number of words by which the reader runs ahead of the planned schedule the hub's net slips outstanding, k. With k outstanding, the take of slot j in frame f gets stream word 56f + j + k. k is 0 when a stream opens. Every served slip adds one, and every planned take that the hub leaves out takes one away. A slip that is ignored does not count, and a take moved to another edge is not left out. The hub must keep three rules:

- 0 <= k <= 8 at every edge, so a take may be left out only to cancel a slip.
- A take whose served word lies in block b is sampled at edge max(470, 462 + 64b) or later.
- The stream ends with k = 0. In a stream of N blocks with s slips the hub makes 56N - s takes from edge 470 on, and the last of them gets word 56N - 1, so the stream's last word is never slipped.

E lies 8 edges after edge 462, the first at which a word of block 0 could be read, and on the planned schedule those 8 edges recur as each frame's pause (edges 526 + 64f to 533 + 64f). They are not a lead in every slot. The last planned take of frame f (slot 55) is sampled at the edge at which block f + 1 completes, so a hub that keeps every take on plan after one slip gets a zero word with ``out_underrun`` in every frame. A hub with k outstanding therefore moves the takes of frame f that reach block f + 1, at most its last k, into the pause and keeps every other take on plan. The pause holds 8 takes, which sets the upper bound on k. The lower bound keeps the reader on or ahead of the planned schedule, because a reader that lags far behind it meets the writes that overwrite its words, first without a flag and then with ``out_overrun``.

.. list-table:: Slip events
   :header-rows: 1

   * - Event
     - Result
   * - ``slip`` without ``take``, or while the core reset is applied
     - ignored
   * - ``slip`` and ``take`` at edge 0 or 1 of a stream
     - ignored like the take: no flag, no advance, and at edge t + 8 the word that a take alone gives there
   * - ``slip`` and ``take`` at edges 2 to 469 of a stream, or after a core reset before any stream has opened (the first cycle after the reset ends included)
     - the slip is ignored and the take is early: zero word, ``out_underrun``, the reader stays at word 0 of block 0
   * - ``slip`` and ``take`` in the first cycle after a ring reset ends
     - served as in any other cycle, since a ring reset alone does not reach the reader
   * - ``slip`` and ``take`` at edge t >= 470 on word w of block b, w from 8 to 54
     - word w + 1; word w is discarded
   * - the same on a tail word w from 0 to 6
     - word w + 1 with its own tail add (zero in the first block of a stream); word w and its tail add are discarded
   * - the same on tail word 7
     - word 8, which has no tail add; word 7 and its tail add are discarded
   * - the same on word 55 of block b
     - word 0 of block b + 1 with the tail of block b added
   * - the served word is early by the take events (its block is not yet complete or is never written)
     - the word is zero and ``out_underrun`` is set; the buffers are not read
   * - the served word is late by the take events, or its reads meet one of the writes that are not flagged there, taken with its own block and position
     - as for a take of that word (``out_overrun``, or no flag and unspecified data); the discarded word is not tested
   * - a ninth net slip (k = 9)
     - served like any other slip. The pause holds only the frame's last 8 takes, so the take in slot 47 stays on plan and reads word 0 of the next block before it is complete. It gets a zero word and ``out_underrun`` in every frame that starts with k = 9, and in the frame of the ninth slip if that slip is made in slots 0 to 47, until the hub leaves out a take
   * - ``STATUS`` bits
     - no new bit; a slip take sets ``out_underrun`` and ``out_overrun`` as a take of its served word does, and an ignored slip leaves them as its take alone would

Ring
----

The ring is a chain of tiles on ``ring_clk``. A frame is 8 consecutive bytes with ``ring_in_valid`` high. A new frame starts at the first valid byte after an idle cycle or after the eighth byte of the previous frame.

.. list-table:: Frame format
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - hop count; 0 addresses this tile
   * - 1
     - bit 7 response, bit 6 error, bits 1 to 0 operation (0 write, 1 read); bits 5 to 2 are 0
   * - 2, 3
     - register address, most significant byte first
   * - 4 to 7
     - data, most significant byte first

A node handles each frame as follows.

.. list-table:: Frame handling
   :header-rows: 1

   * - Frame
     - Action
   * - response (byte 1 bit 7 set)
     - forwarded unchanged
   * - request with hop count above 0
     - forwarded with the hop count less one
   * - request with hop count 0
     - executed; the node then sends the frame on as a response with byte 0 cleared, bit 7 of byte 1 set, bit 6 set if the request failed, bits 5 to 2 as received, and the data bytes holding the read data (reads) or the written data (writes)
   * - fewer than 8 bytes
     - sticky ring ``frame_error`` is set; a frame for this tile is discarded, one passing through leaves cut at the same byte, with its hop count already decremented; a frame cut after byte 0 is forwarded unchanged
   * - any frame that starts after the last byte of a request for this node and before the last byte of its response has left
     - discarded without a response; sticky ring ``busy_drop`` is set (and ``frame_error`` too if it is also cut short). A frame whose first byte is sampled at or after the ring edge at which that last byte appears on ``ring_out_data`` is handled normally

A forwarded byte sampled at ring edge e leaves on ``ring_out_data`` at ring edge e + 3. The last byte of the response leaves within 40 ring cycles of the request's last byte. The controller keeps at least 32 ring cycles between the first bytes of two frames, and sends nothing after a ``TABLE`` swap until its response has come back, so a node never drops a frame in normal use. A request that gets no response was not executed, unless a ring reset intervened (see resets), and the controller repeats it. Before it repeats a ``TABLE`` swap after a ring reset, the controller reads ``TABLE``, because the swap may have taken effect. Byte 1 bits 5 to 2 are ignored. An operation code of 2 or 3, a write to a read-only register, an unmapped address, or a request that needs the core domain while it is in reset, fails.

Registers
---------

Registers below 0x8000 live in the core domain and are reached through a request and acknowledge handshake that holds its address and data. Register 0x8000 lives in the ring node.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x43445043
     - design identifier
   * - 0x0001
     - ``TABLE``
     - RW
     - 0
     - bit 0 reads the active coefficient table. Writing 1 to bit 0 swaps the tables of all four engines; writing 0 does nothing. The response follows once all four engines have switched.
   * - 0x0002
     - ``STATUS``
     - RW1C
     - 0x20
     - bit 0 ``in_underrun``, 1 ``in_overrun``, 2 ``rate_breach``, 3 ``out_underrun``, 4 ``out_overrun``, 5 ``core_reset``; bit 8 ``stream_open`` (read only)
   * - 0x0010
     - ``GAIN_X``
     - RW
     - 0x40000000
     - X complex gain, I in bits 31 to 16 and Q in bits 15 to 0, 1.0 = 0x4000
   * - 0x0011
     - ``GAIN_Y``
     - RW
     - 0x40000000
     - Y complex gain, as ``GAIN_X``
   * - 0x0100 to 0x017F
     - ``COEF_X``
     - RW
     - none
     - shadow table of both X engines, bin m at 0x0100 + m, C_I in bits 31 to 16 and C_Q in bits 15 to 0; reads come from ``u_eng_x0``
   * - 0x0200 to 0x027F
     - ``COEF_Y``
     - RW
     - none
     - shadow table of both Y engines, as ``COEF_X``; reads come from ``u_eng_y0``
   * - 0x0300 to 0x037F
     - ``COEF_XY``
     - RW
     - none
     - writes both shadow tables at once; reads as ``COEF_X``
   * - 0x8000
     - ``RING_STATUS``
     - RW1C
     - 0
     - bit 0 ``frame_error``, bit 1 ``busy_drop``

Bits not listed read 0, and writes to them are ignored.

Coefficient memories are not initialised by reset. Tables must be loaded into the shadow and swapped in before the first stream that uses them. After a swap the old active table becomes the shadow table with its contents unchanged. A gain write applies to every take sampled after the first byte of its response has left, and to no take sampled before the request's last byte. A take sampled in between may use either value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - swap and table writes
     - the bridge answers a swap only after all four engines have switched, and takes no further request until then, so a table write always reaches a shadow table
   * - swap against blocks in flight
     - each engine switches at its next weighting boundary (bin 0 of a block), or at once if it is weighting nothing, so every block is weighted by one table
   * - configuration read or write of the shadow table against weighting
     - no conflict; weighting reads only the active table
   * - output buffer read and write
     - never on one half of a macro in one cycle; the writer fills one block while the reader uses older ones
   * - take before data
     - early take: zero word, ``out_underrun``; before edge E the reader stays, from E it moves on
   * - hub restart while the old stream is still open
     - the restart's symbols are dropped with ``rate_breach`` until the close; the old stream keeps its grid and its words
   * - take far behind data
     - ``out_overrun``
   * - symbol into a full FIFO
     - dropped, ``in_overrun``
   * - ``slip``
     - ignored in the base revision; in the slip revision see the slip events
   * - ring frame while the node is busy
     - dropped without a response, ``busy_drop``; the controller repeats it
   * - ring frames during resets
     - see below
   * - status event and RW1C write to the same bit in one cycle
     - the bit stays set

Resets
------

Both resets are asynchronous to assert and are released through a two-stage synchronizer in their own clock domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core domain returns to its reset state: no stream open, FIFO empty, engines and buffers idle, gains unity, table 0 active, ``STATUS`` = 0x20. Coefficient memories keep their contents. ``smp_*`` read zero. Takes and symbols are ignored while reset is applied. Afterwards the tile stays silent until the hub restarts the stream after 512 idle cycles, and every take until edge 470 of that stream is early. A ring request that needs the core domain while it is in reset fails; the ring node itself and frames passing through are unaffected.
   * - ``ring_rst_n`` alone
     - The ring node returns to its reset state and ``RING_STATUS`` clears. ``ring_out_valid`` is low and ring input is ignored while reset is applied. Configuration and traffic are unaffected. A core-side operation that was under way completes; its response is lost.
   * - first cycle after either reset
     - every port accepts a transfer: a symbol (dropped with ``rate_breach`` after a core reset), a take (an early take), or the first byte of a ring frame

The synchronizer releases the domain at the second rising edge of its clock after the reset pin rises, so the third edge is the first at which the ports sample. A ring request is executed after its last byte, at least 8 ring cycles after its first. A core reset released before the first byte of a frame is therefore always over when that frame reaches the core domain.

The ring node sees the core reset through a two-stage synchronizer on ``ring_clk``, so it may see a short reset late or not at all. It looks once, at the second ring edge after the one that samples the request's last byte, and if it sees the core domain in reset then, the request fails at once. Otherwise the node raises the request line, and from then on only the bridge decides. After a core reset the bridge takes a request only once it has seen the request line low, so a request raised before or during the reset is never taken. A request that gets no acknowledge within 26 ring cycles fails, so the handshake can never hang. Failed requests return data 0 in an error response.

A core reset that falls between a request's first byte and its response gives one of two responses:

- An error response means that the request was not executed after the reset. Every register reads its reset value unless a later request writes it, and ``core_reset`` in ``STATUS`` is set. A ``TABLE`` swap under way is not replayed. A ``COEF`` write that fails at a core reset may have been written, because coefficient memories keep their contents.
- A success response means that the request was executed. If the bridge executed it before the reset, the reset then returned the registers to their reset values and set ``core_reset``. If the bridge executed it after the reset, its write stands, so a ``STATUS`` write that clears ``core_reset`` can hide this reset, as it hides one that ends before the request's first byte.

Recovery differs between the two resets:

- After a core reset, the controller sends a failed request again once the core domain answers, and ``core_reset`` in ``STATUS`` shows that the configuration must be loaded again.
- After a ring reset, a request abandoned in the core domain is completed there but not acknowledged. The node sends its next request only once the acknowledge line is low, and the bridge executes that request after the abandoned one has finished, so its response follows its own completion (a ``GAIN_X`` write sent while a swap still waits for the engines is done and answered after the swap).

Engine ports
------------

The engine is a single-clock partition. Every engine port is registered inside the engine and at the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``blk_start``
     - in
     - 1
     - high with point 0 of a block
   * - ``blk_sym``
     - in
     - 12
     - block point {I[5:0], Q[5:0]}, 64 points on consecutive cycles from ``blk_start``
   * - ``out_valid``
     - out
     - 1
     - high for the 128 output samples of a block
   * - ``out_sample``
     - out
     - 40
     - output sample {I[19:0], Q[19:0]}, in bit-reversed order
   * - ``cfg_we``, ``cfg_re``
     - in
     - 1 each
     - write or read the shadow coefficient table; never high together (if they are, the write is done and the read is not)
   * - ``cfg_addr``
     - in
     - 7
     - bin
   * - ``cfg_wdata``, ``cfg_rdata``
     - in, out
     - 32 each
     - {C_I, C_Q}
   * - ``cfg_swap``
     - in
     - 1
     - one-cycle swap request
   * - ``cfg_bank``
     - out
     - 1
     - index of the active table
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

.. list-table:: Engine timing, counted at the engine's own port registers
   :header-rows: 1

   * - Figure
     - Value
   * - engine latency L_eng
     - ``blk_start`` sampled at edge c gives ``out_valid`` with output position 0 at edge c + 320, position j at edge c + 320 + j
   * - block spacing
     - at least 128 cycles between two ``blk_start`` of one engine
   * - ``cfg_rdata``
     - valid from edge c + 2 after ``cfg_re`` is sampled at edge c, held until the next read
   * - ``cfg_bank``
     - changes at the weighting boundary after a ``cfg_swap``, or within 3 cycles when the engine is weighting nothing
   * - configuration port
     - runs on the ungated clock and takes writes, reads and swaps whether or not a block is in flight

Output position j carries sample n = bitrev7(j). Positions 0 to 63 are the even samples and positions 64 to 127 the odd ones.

Engine port budgets are 500 ps of the 1.0 ns period on each side of the boundary, input and output, counted from the mean clock arrival.
