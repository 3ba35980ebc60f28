Cranefly-CDPC plan
==================

Cranefly-CDPC is one subcarrier tile of a coherent transmitter's DSP. It takes mapped symbols for polarizations X and Y from the hub, applies root-raised-cosine (RRC) pulse shaping and chromatic-dispersion precompensation in one frequency-domain filter, and returns 12-bit I/Q samples at two samples per symbol. The filter is an overlap-add block convolution. The tile is built in ASAP7 at a 1.0 GHz core clock as four hardened engine partitions (cdpc_engine) under a top level (cdpc_tile). Ports, registers and the hub contract are specified in the interface note; this note gives the sizes, the arithmetic, the latencies and the physical plan.

Block processing
----------------

The sizing parameter is the IFFT length N. We build N = 128.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - FFT length, one sample per symbol
     - N/2 = 64
   * - symbols per block
     - 56, then 8 zeros
   * - frame, one block per polarization
     - 64 cycles
   * - engine period, one block per engine
     - 128 cycles
   * - IFFT output per block
     - 128 samples, 112 new and 16 tail
   * - sustained rate per polarization
     - 56 symbols per 64 cycles, 0.875 GBd (875 symbols per 1000 cycles)
   * - output words per frame and polarization
     - 56, two samples each

For each polarization the top deals even blocks of a stream to engine 0 and odd blocks to engine 1. An engine runs a 64-point FFT, extends the spectrum to 128 bins by periodic repetition (bin m uses FFT bin m mod 64), multiplies bin m by C[m] and runs a 128-point IFFT. The periodic extension is the spectrum of the block upsampled by two with zeros. C[m] is the 128-point DFT of a causal 17-tap response h[0..16]. The block of 56 symbols spans output samples 0 to 110, and the 17-tap response extends it to sample 126, so the circular convolution of the IFFT equals the linear one. The top adds samples 112 to 127 of block b - 1 onto samples 0 to 15 of block b.

The 8-sample delay inside h moves the pre-cursor of the pulse to the front of the response. Without it the pre-cursor would wrap into samples 120 to 127 and be added into the next block, 128 samples late.

Coefficients
~~~~~~~~~~~~

The response is the RRC pulse at two samples per symbol times the inverse of the fiber's quadratic phase, H(f) = RRC(f) exp(-j pi lambda^2 D L f^2 / c). The fiber itself is exp(+j pi lambda^2 D L f^2 / c) for a signal synthesized with exp(+j 2 pi f t), as the tile's IFFT does. The Stuttgart dissertation on optical OFDM, section 2.1.2, gives the fiber in this form. *Receptor digital de comunicaciones ópticas de alta capacidad*, sections 4.1 and 5.2.3, gives it as exp(-j z beta2 w^2 / 2), which is the same with beta2 = -D lambda^2 / (2 pi c), and its inverse with the opposite sign. We transform H to a centred impulse response, shift it by 8 samples, keep taps 0 to 16 under a window, and quantize C = DFT128(h) so that no \|C[m]\| exceeds 1.0. The generator's settings are listed in the model section below. Precompensation for a different link is a different table, loaded through the ring.

Framing and rate
----------------

The hub has no backpressure, so the tile fixes a rate contract and flags breaches (interface note, symbol input and framing).

The first draw of a stream is at D0 = 9 cycles after the first symbol. A symbol needs two cycles from the port register to the FIFO's read side, and the sparsest allowed arrival pattern, 7 symbols in every 8 cycles, falls 7 cycles behind 56 consecutive draws by the end of a frame. D0 = 7 + 2 is the smallest offset at which that pattern never finds the FIFO empty. With the burst pattern (56 consecutive symbols, then 8 idle cycles) the FIFO holds at most 9 symbols, well inside its 16 entries.

A stream keeps its grid through hub stalls. Missing symbols become zeros and set ``in_underrun`` once a later symbol shows that they were late. Late symbols fall into later frames, so a stall never moves the grid or the word count. After 8 empty frames the stream closes, and a new one starts only after 512 further idle cycles. That gap is longer than the engines' and buffers' drain time (about 470 cycles), so every stream starts from an idle tile and has the same latency.

The hub cannot see the close, so it counts from its last symbol. The close comes latest when that symbol enters a full FIFO just before the end of a frame's draws. Sampled at edge 64F - 15 with 15 symbols ahead of it, it is drawn at edge 64F + 9 as the first point of frame F, and frames F + 1 to F + 8 are empty, so the stream closes at edge 64F + 584. That is 599 cycles after the symbol, and a restart opens a stream only if it comes 599 + 513 = 1,112 or more cycles after the last symbol. A restart counted from the last symbol with a shorter wait can land while the old stream is still open. Its symbols would then be drawn on the old grid and the new stream would inherit the old phase. The block former therefore drops every symbol that follows 512 idle cycles inside an open stream, with ``rate_breach``, and the old stream closes on its own grid.

Fixed-point data path
---------------------

Complex values carry I and Q as two's-complement rails. Every product with a coefficient, twiddle or gain is rounded by adding half an LSB and shifting right (floor). Sums never overflow for symbols within their 6-bit range and any table with \|C[m]\| at most 1.0, because the bounds below hold.

.. list-table::
   :header-rows: 1

   * - Point
     - Rail width
     - Value and bound
   * - symbol
     - 6
     - s, from -32 to 31
   * - FFT input
     - 16
     - 8s, \|x\| <= 362
   * - FFT stages 1 to 6
     - 16
     - no scaling, \|X\| <= 64 * 362 = 23,170
   * - coefficient C, twiddle W
     - 16
     - Q1.14, 1.0 = 16384
   * - weighting output Y
     - 20
     - round(X C / 2^14), \|Y\| <= 23,171
   * - IFFT stages 1 to 3
     - 20
     - each output halved, rounded half to even
   * - IFFT stages 4 to 7
     - 20
     - no scaling, \|y\| <= 16 * 23,174 = 370,784 < 2^19
   * - overlap-add sum
     - 21
     - y_b[n] + y_(b-1)[112 + n] for n < 16
   * - gain G
     - 16
     - Q1.14, 1.0 = 0x4000
   * - output sample
     - 12
     - clip(round(sum * G / 2^15)) to -2048 .. 2047

With unit gain the output is half the IFFT value. A stream of random full-scale symbols then peaks at about 1,600 with an r.m.s. of about 590 per rail (model test, ``corner_headroom``), which leaves the clip for the rare peaks that dispersion precompensation builds up. The worst pattern of corner symbols reaches the clip (model, Coefficient generator).

Both transforms are radix-2^2 decimation in frequency, computed in place and read out in bit-reversed order. In vector form, for a transform of length N (64 forward, 128 inverse), with rot = -j for the FFT and +j for the IFFT, and W_M^e = exp(-+j 2 pi e / M) with the same sign choice:

.. code-block:: text

   M = N
   while M >= 4:
       for each group of M values starting at o:
           BF2I:  for n < M/2:  (x[o+n], x[o+n+M/2]) = (a+b, a-b)
           BF2II: for h in 0, 1 and n < M/4, with p = o + h*M/2 + n:
                  b = x[p+M/4], times rot when h = 1
                  (x[p], x[p+M/4]) = (a+b, a-b)
           if a stage follows: x[o + q*M/4 + n2] *= W_M^(n2 * r[q]), r = (0, 2, 1, 3)
       M = M / 4
   if M == 2: (x[o], x[o+1]) = (a+b, a-b) for every even o

The FFT has pairs at M = 64, 16 and 4 and twiddles after the first two. The IFFT has pairs at M = 128, 32 and 8, twiddles after all three, and a last radix-2 stage. Its stages 1 to 3 are the two butterflies of the M = 128 pair and BF2I of the M = 32 pair. They halve every butterfly output per rail as (s >> 1) + (s[0] & s[1]), which rounds halves to even, so the halving adds no mean offset. A twiddle product is (a wr - b wi + 2^13) >> 14 for I and (a wi + b wr + 2^13) >> 14 for Q, with wr = round(16384 cos(2 pi e / M)) and wi = -+round(16384 sin(2 pi e / M)), rounding halves away from zero. A product by W = 1 returns its input exactly.

Latency budget
--------------

Edge 0 samples the first symbol of a stream at the tile's port register.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge of block 0, point 0
   * - symbol sampled at the port register
     - 0
   * - first draw from the FIFO (D0)
     - 9
   * - top's engine-port register (dealer)
     - 10
   * - engine input register
     - 11
   * - engine output register, position 0 (L_eng = 320)
     - 331
   * - top capture register next to the engine
     - 332
   * - buffer write register
     - 333
   * - buffer write of position 0
     - 334
   * - buffer write of position 127, block complete
     - 461
   * - first take on time
     - 462
   * - first take allowed, E = 462 + 8
     - 470

The engine's latency of 320 cycles breaks down as about 80 cycles of FFT (63 of delay lines, the rest butterfly and multiplier registers), 64 cycles to fill the reorder half, a start of the reorder read that the engine control places so that the total is exactly 320, about 8 cycles of weighting and about 150 of IFFT (127 of delay lines). The reorder read may start between the last FFT write and 128 cycles after the first, a window of about 60 cycles that absorbs any change of pipeline depth without a change of the engine's latency.

The take path is eight registers long: the sequencer's address register, the macro read, the read-data register, lane select and tail add, the two stages of the gain multiply, round and clip, and the output port register. L_take = 8, with no cycle to spare. The take latency is the same in every tile, so no register can be added inside the sequencer loop.

A take at edges 2 to 469 is early. It returns a zero word and sets ``out_underrun`` without moving the reader, so the take at E always gets word 0 of frame 0 and an early take cannot shift the word count of the stream. From E on, every take moves the reader by one word. The former registers ``stream_start`` at edge 1 from the symbol sampled at edge 0, and the sequencer sees it at edge 2, so the sequencer sets a registered take enable 468 cycles later. The enable adds one gate to the word counter's enable and no register to the loop.

E = 470 lies 8 cycles after the first take on time. The symbol-to-sample latency follows: symbol 0's pulse centre is output sample 8 (the 8-sample delay), which is word 4, taken at edge E + 4 and presented at edge E + 4 + 8 = 482. The same holds for symbols 1 to 51 of a frame. The centres of symbols 52 to 55 fall into the tail and leave with words 0 to 3 of the next frame, 8 cycles later (490), because the planned take schedule pauses for 8 cycles at the frame's end. The margin in E is this pause and not a lead in every slot. The slip revision's hub moves the takes that reach the next block into the pause, so its reader may run up to 8 words ahead of the planned schedule and never behind it (interface note, slip revision).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Use
     - Count
     - Macro
     - Word
     - Access per cycle
   * - engine
     - spectrum reorder, two halves of 64 bins
     - 1
     - fakeregfile_128x64
     - {sext32(X_I), sext32(X_Q)}
     - 1 write, 1 read
   * - engine
     - IFFT stage 1 delay line, 64 words
     - 1
     - fakeregfile_64x64
     - {sext32(I), sext32(Q)}
     - 1 write, 1 read
   * - engine
     - coefficient tables, active and shadow
     - 2
     - fakeram7_128x64
     - {sext32(C_I), sext32(C_Q)}
     - 1 read (active) or 1 access (shadow)
   * - top
     - output buffers, per polarization, engine and lane (even, odd)
     - 8
     - fakeregfile_128x64
     - {sext32(y_I), sext32(y_Q)}
     - 1 write, 1 read

Each macro sits behind a wrapper (ram_2p_128x64, ram_2p_64x64, ram_1p_128x64). The two-port macros' read and write clocks are both ``clk`` and their write mask is tied high. A read returns the word on the edge after its address is sampled. A read and a write of one address in one cycle are never issued.

The delay line reads address a + 1 + R while it writes address a, where R is the number of registers between the macro output and the butterfly, so the loop delay is exactly 64 (a + 1 alone would give 65 with one register). The reorder buffer and the output buffers keep reads and writes in different halves.

A top buffer holds the even or the odd samples of one engine's blocks, two blocks deep. Output position j of the IFFT carries sample bitrev7(j), so positions 0 to 63 go to the even lane and 64 to 127 to the odd lane, each at entry (sample >> 1) in the block's half. A take of word w reads entry w of both lanes of the current block's engine, and for w < 8 also entry 56 + w of both lanes of the other engine, which hold the tail. Every macro sees at most one read per cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Domain
   * - clk
     - ``clk``
     - 1.0 ns
     - 10 ns
     - engines, data path, sequencer, buffers, configuration
   * - ring_clk
     - ``ring_clk``
     - 8.0 ns
     - 10 ns
     - ring node and its side of the configuration handshake

The clocks are asynchronous. Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode, with 5% OCV, signed off at SS (0.63 V, 100 C) and at FF.

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released through a two-stage synchronizer (reset_sync) in their own domain. Flops behind them use the synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous reset. In test mode the synchronizers pass the reset pin straight through.

Configuration lives only in the core domain. The ring node holds the ring protocol state and reaches configuration through a four-phase request and acknowledge handshake whose address, data and operation are held stable while the request is high. Request and acknowledge each cross through a sync_2ff. The core's reset state, synchronized into the ring domain, tells the ring node whether to raise a request at all. Once the request is raised, only the bridge decides whether it is executed, and the node waits for the acknowledge or its timeout. The node's view of a core reset comes two ring edges late or not at all, so a node that also failed a raised request on that view could fail one that the bridge, already out of reset, had taken. After a core reset the bridge waits for the request to go low before it serves a new one, and after a ring reset the node waits for the acknowledge to go low, so neither side replays a request that the other side lost.

A table swap is sent to all four engines. Each switches at its next weighting boundary, so every block is weighted by one table, and the bridge acknowledges the swap only once all four report the new table on ``cfg_bank``. An engine with no block in flight gates its data path clock through clock_gate (ICGx1). Its configuration port, coefficient tables and reset logic stay on the ungated clock, so table writes and swaps are taken while the engine is idle.

There are two modes. In func, ``scan_en`` and ``test_mode`` are 0. In shift, both are 1 and both clocks run at 100 MHz. Clock gates take ``scan_en`` as their test enable. The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that shift paths behind clock gates are timed and repaired, and sign-off's modes set them by case analysis.

Clock trees
-----------

Each level's tree is built from LVT buffers (BUFx4, BUFx8, BUFx12) and estimated as M5 wire. The SRAMs' clock pins leave the net before the tree is built, and each then gets a BUFx12 of its own on the net above the leaf of the nearest register, so the macros sit at the registers' depth. At the top, each engine's clock pin is a sink of the tree with the insertion delay that its Liberty view gives as the clock tree path, so the tree builder balances the engines' registers against the top's. The builder drives each pair of engines from one buffer beside the nearer clock pin, which left the farther pin 120 um down the wire with a slow edge; the flow therefore moves that buffer to the middle of the pair and gives each engine's clock pin a BUFx12 of its own beside it, so that the four engines take the sharp edge that the engine was signed off with, at nearly the same time. The top is built on the routed engine's views, as sign-off and the hand-off read it.

The engine's Liberty view holds for the edges that the engine was signed off with, a BUFx4 at each input. The flow writes a transition limit on each of its input pins: 60 ps at the clock pin, as sign-off allows at a register's clock pin, and the kit's 320 ps at every data pin, the limit of the cells that the pin drives. The top's repairs and sign-off's electrical checks then judge the wires that the top runs to the engines.

Each corner's view is written in a session of its own, without the SDC's port driver and output load, which write_timing_model would otherwise count into the arcs. The view gives one clock-to-output arc for each output, from the latest arrival, and the top reads it for hold as well. The fast view's arcs are therefore moved to the earliest arrival of each output, since hold binds at the fast corner and setup there has over 350 ps to spare. The slow view keeps the latest arrival for setup, so the top's hold at the slow corner on the engines' outputs rests on flat timing.

Leaves that are slow or long get a buffer of their own in front of their far sinks: a clock net whose far registers or engine pins see more than 65 ps at the slow corner by the flow's estimate, and, at the top, a register clock pin farther than 50 um from its driver, whatever its estimate. The second rule came from a ring register 89 um from a long-wire repair buffer on its clock, which the estimate put at 43 ps and sign-off measured at 63 ps at the typical corner once the router had kept its wire on M2 and M3. On the top it splits three of the ring clock's repair-buffer nets (8 register pins); the tree's structure is otherwise as before. In release 1.1 the command reads the top's clock latency at 442.3 ps on average and its skew at 71.9 ps, and the engine's at 270 ps and 35.9 ps (runs/18).

Timing repair
-------------

Placement repairs slew and setup. The tree stage repairs slew, setup and then hold, and the routing stage does the same on global-route parasitics. A hold repair that comes before a setup repair loses what the setup repair takes back: at the top, a margin of 10 ps repaired ahead of the routing stage's last setup repair failed hold by 29.3 ps at FF once extracted (runs/12). The top therefore repairs hold after the routing stage's last setup repair. Until release 1.1 the engine kept one margin of 10 ps, repaired before its port step and last setup repair; its repairs inserted 1,283 hold buffers and its port step 63, and 784 of the 1,063 left in its final database sat on scan hops. From release 1.2 the engine repairs hold in the top's order, with the margins by class in the table below (runs/19). Hold buffers come from the LVT and RVT cells, never SLVT.

The margins cover what a stage's estimate loses by the time the routed level is extracted, and they are set from that loss, measured per endpoint class on a routed top (runs/16), not from a sweep:

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Setup margin
     - Hold margin, scan inputs
     - Hold margin, other endpoints
   * - engine, tree stage
     - 0 ps
     - 4 ps
     - 10 ps
   * - engine, routing stage (after its last setup repair)
     - 0 ps
     - 7 ps
     - 12 ps
   * - top, tree stage
     - 40 ps
     - 4 ps
     - 15 ps
   * - top, routing stage (after its last setup repair)
     - 40 ps
     - 7 ps
     - 12 ps

The engine's own losses from global route to extraction, on release 1.1's engine, lie inside those margins at 99 of 100 endpoints: 6.0 ps at D pins and 4.4 ps at scan inputs (15.8 and 11.6 ps at most), and 21.2 ps at its SRAM inputs, which the final stage's swaps mend as at the top (runs/19). At the top, a scan flop's QN to the next flop's SI lost at most 12.1 ps from global route to extraction (7.4 ps in 99 of 100 hops), a flop to a D pin 16.1 ps (10.6 ps) and a flop to a buffer macro's input 20.8 ps (17.5 ps); from the tree's estimate the losses were 5 to 10 ps larger. A hop from one scan flop to the next on the same clock leaf, with about 30 ps of clock-to-QN against an SI hold of 5 to 15 ps, needs no buffer, and every scan hop short of hold ran between two leaves. Scan inputs are therefore held out of the first hold pass by a hold false path that exists only in the flow's session, and repaired to their own margin in a second pass; the sign-off constraints have no such exception. The routing stage repairs hold on incremental global routes of the nets that the new buffers change, since a fresh global route moved the top's worst setup path by up to 36 ps, and where setup falls under its margin it repairs setup and then hold again, up to three rounds. The final stage mends the few hold or slew misses left after extraction by Vt swaps, which change no wire.

The routing stage's slew repair comes before legalization and the fresh global route, whose estimate can read higher. From release 1.3 the top repairs slew once more on that last route, before hold, to a margin of 40%: in release 1.3's first build a multiplier input net of 22 loads, 64 um from its BUFx5 driver on M2 to M4, read 227 ps at its far pins there and 375 ps once extracted, 1.65 times, and failed sign-off's 320 ps; 40% covers that ratio (1 - 1/1.65 = 39.4%). The engine keeps its flow, so its final DEF is unchanged.

The top's first release carried 3,943 hold buffers at a single margin of 25 ps, four of five on scan hops; repaired this way, the builds of runs/17 and of release 1.1 (runs/18) inserted 1,141 (921 at the tree stage, 178 at the routing stage, 42 at the port step), 799 of them left in the final database.

Engine port budgets
-------------------

Every engine port is registered inside the engine and at the top, and the register at the top sits next to the engine's pins. A boundary path is a clock-to-output, up to about 15 um of wire on each side, and a setup, so we split the period evenly: 500 ps outside the engine for inputs and for outputs, counted from the mean clock arrival. The top's side of these paths is timed against the engine's Liberty view.

Floorplan
---------

Engine. The core is square and sized from the synthesized cell area at 52% utilization plus the macros: the side is the square root of 6,907 / 0.52 + 1,237 um2, which is 120.5 um. Rounded up to the site width (0.216 um) and the row height (0.27 um), the core is 120.53 x 120.69 um, and a margin of 1.08 um on every side gives a die of 122.69 x 122.85 um (15,072 um2, aspect 1.00). The specification's targets bound the die at 15,100 um2 and the aspect at 0.95 to 1.05, so the outline holds as long as synthesis gives the frozen RTL's cell area. The engine routes M1 to M5 with supply pins on M5. Pins sit on the south edge, inputs toward the west and outputs toward the east, with the scan pins at the ends. Data flow in a U: the FFT occupies the west half going north, the reorder buffer sits at the north-west edge, the two coefficient tables along the north edge, and the IFFT runs down the east half with its delay line macro at the north-east. Macros are placed flush with the core edge with their pins facing the logic they serve, and carry a halo.

Top. The four engines stand in a row along the north edge in the order X0, X1, Y0, Y1, with channels of 10.8 um, over a strip 50 um high. The core is therefore 4 x 122.69 + 3 x 10.8 = 523.2 um wide and 122.85 + 50 = 172.9 um high, 523.37 x 173.07 um on the site grid, and the die is 525.53 x 175.23 um (92,088 um2, aspect 3.0) with the same margin. The specification bounds the die at 92,100 um2 and the aspect at 2.7 to 3.3. The strip holds the buffer macros (33.6 um high) against the south edge with the gain logic above them, and the channels stay under the 12 um that the floorplan allows between engines. The long side faces south toward the hub. The south strip holds the top logic. The read sequencer sits at the middle of the south edge beside ``take`` and ``slip``. The four X buffers are placed west of it and the four Y buffers east of it, against the south edge, in pairs facing each other across a shared pin channel, so four channels serve eight macros. The gain multipliers sit beside the buffer banks where the strip's full height is free, and only round, clip and the port registers sit at the pin field. The sample pins are interleaved X and Y bit by bit in the hub's order in the middle of the south edge, and symbol pins flank them. The ring enters at the west edge and leaves at the east edge. Each engine's scan ports sit on the south edge right below the engine's own scan pins, and the top's chains, scan enable and test mode spread along the strip, clear of the pin field. Engine data pass through a register stage near each engine's pins before the long run to the buffers. The top routes signals to M7, and over the engines on M6 and M7.

Spare cells
~~~~~~~~~~~

From release 1.3 the base top carries spare cells, so that a change after the base masks are made touches only metal and via layers. The kit has no gate-array ECO cells, so the spares are ordinary cells: gates, buffers and SDFHx1 scan flops. A stage between placement and scan stitching (``flow/spares.tcl``) places them on free sites by query, with no hand coordinates, and gives each spare gate a TIELO cell of its own beside it that holds all its inputs low; its output stays open. The spares and their tie cells are fixed and kept from repair (dont_touch), except the flops: the tree builder stops at a dont_touch sink, and the flops must be sinks of the base's clock tree. Each spare flop takes the clock net of the sequencer's ``take_q`` register and the scan enable before the tree is built, so the tree builder gives it a leaf next to it, and the stitch stage puts it on the chains by location with the other flops. A later change therefore changes no clock net and no chain order, only a flop's D pin.

The mix follows from two needs:

- The slip change. The patch generator (``eco/patch.py``, see the integration notes' section on metal-only changes) maps the slip change onto candidate masters: the RVT inverter, two-input gates, AND3, AND4, OR3, NOR3, the AO21, AO22, AOI21, OA21 and OAI21 complex gates, XOR2 and XNOR2. On a trial base built with the mix below, the proved patch needed 199 gates and two flops, and a BUFx2 for the ``slip`` port. The sequencer's cluster holds twice that of every master, so that a second change of the same size, or a patch that the mapping lays out differently, still fits.
- Common late fixes: an added or inverted term (INV, NAND2, NOR2, AND2, OR2), a two-way select (AO22, the select form that the patch uses), a register bit (SDFHx1), a hold or slew buffer (BUFx2, BUFx4).

.. list-table:: Spare mix of the sequencer's cluster, against the slip patch's need (trial base, and release 1.3's base, runs/20)
   :header-rows: 1

   * - Master (RVT)
     - Need, trial base
     - Need, release 1.3
     - Spares
   * - AO22x1
     - 38
     - 38
     - 80
   * - AO21x1
     - 22
     - 20
     - 48
   * - XOR2x1
     - 20
     - 20
     - 44
   * - AND2x2
     - 16
     - 15
     - 36
   * - OR2x2
     - 15
     - 8
     - 34
   * - OA21x2
     - 13
     - 18
     - 30
   * - INVx1
     - 12
     - 11
     - 28
   * - OAI21x1
     - 11
     - 14
     - 26
   * - NAND2x1
     - 10
     - 11
     - 24
   * - XNOR2x1
     - 9
     - 13
     - 22
   * - AND3x1
     - 7
     - 6
     - 18
   * - NOR2x1
     - 7
     - 9
     - 18
   * - AND4x1
     - 5
     - 3
     - 14
   * - AOI21x1
     - 5
     - 7
     - 14
   * - OR3x1
     - 5
     - 6
     - 14
   * - NOR3x1
     - 4
     - 4
     - 12
   * - BUFx2, BUFx4
     - port buffer and 2 hold buffers
     - port buffer and 3 hold buffers
     - 10, 4
   * - SDFHx1
     - 2
     - 2
     - 6

The patch reuses base nets wherever they carry a needed function, so its mapping follows the base's netlist: on release 1.3's base, rebuilt with the mix and a slew repair on the last global route, it needs 203 gates, and three masters fall short of twice the need (OA21x2 30 for 18, XNOR2x1 22 for 13, OAI21x1 26 for 14). The cluster still holds every master of the patch with at least 8 to spare, and the site groups add 21 each of INVx1, NAND2x1, NOR2x1, AO22x1 and BUFx2 farther out.

The ``slip`` pin gets a cluster of its own (BUFx2, AND2x2, INVx1 and SDFHx1, two each): the port buffer and port register that a change reading a new pin needs, and a gate each way. Sites along the rest of the strip get groups of five (INVx1, NAND2x1, NOR2x1, AO22x1, BUFx2) for changes not yet known: at a pitch of 60 um along the strip, at a quarter and at three quarters of its height, and one group at the mouth of each channel between engines, where the engines' ports meet the top's wires. At that pitch and those heights, a group lies within about 33 um of every point of the strip outside the macros, which keeps a local fix's wires within the length that the cluster's derivation below allows. The site groups carry no flop: a first trial with one flop in each group spread the top's clock arrivals from 33 to 86 ps, since each scattered flop drew a leaf of its own.

Vt and drive. A metal-only change cannot swap a Vt or resize, so the spares' Vt and drive are chosen from the slack that they will meet. The sequencer's loop has +435.6 ps at SS in release 1.4's base (runs/21), and the ``slip`` port has the 400 ps budget of ``take``. By the kit's Liberty, RVT gates of the smallest drive (x1, or x2 where the kit has no x1) take 50 to 75 ps at SS with 3 to 6 fF of load and a 40 ps input edge. A select in front of a register adds one AO22 stage, about 60 ps, to the base's path, and the patched function starts from registers with the whole cycle, so five levels and their wires fit with several hundred ps left; LVT would buy speed that no path needs, at a higher leakage. Flops are SDFHx1, the scan twin that the flow uses.

Distance. An x1 spare drives its wire alone. AO22x1 in RVT at SS rises at about 14 ps per fF of load; with 80% of the kit's 320 ps slew limit kept, as the ECO stage reports, it drives about 18 fF, about 90 um of wire at the platform's 0.173 fF/um once two pins are counted. A patch net runs from a base driver to a spare and from a spare to a register, so a spare should lie within about half of that, 45 um, of the cells it joins. The stage fills the free sites nearest to the median of the sequencer's 384 cells, mixing the masters evenly so that every part of the cluster offers each kind; the cluster's 482 spares lie within 7.3 um of that point (release 1.3, runs/20). The sequencer's read-address registers sit beside the buffer banks they address, from 164 to 403 um along the strip, so a patch net to them is longer than that: the ECO stage judges every patch net's slew and puts spare buffers, or spare AND2, OR2, AO21 and AO22 gates wired as buffers, on those that need them, beside their drivers and beside far groups of loads (integration notes, Making a metal-only change).

Power
-----

The engine's grid runs M1 rails and M2, M3 and M5 straps, with pins on M5. The top adds M6 straps that land on the engine pins and an M7 to M9 mesh fed from micro-bumps. ASAP7's upper layers have about 0.4 ohm a square, so the top's straps are wide and dense on every layer from M6 up:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Share of the layer for each rail
   * - M6, M7
     - 0.544
     - 5.4
     - 10%
   * - M8, M9
     - 1.6
     - 5.2
     - 31%

The bumps stand on a 30 um checkerboard centred on the die, six rows of 17, so each rail has 51 bumps 42 um apart and the first row lies over the buffer bank. Each bump's 16 um pad reaches the three or four M9 straps of its own net under it, and each strap is fed every 2 um along the pad.

We estimate about 110 mW per tile at the typical corner, about 1.2 W/mm2 over 525.5 x 175.2 um. The eight buffer macros draw 16 mW in about 4,000 um2, about 2.5 times the tile's average density. The static IR budget of 3% per rail is split 0.5% to the engine and 2.5% to the top, because the two drops add. These power figures are estimates from the macros' 2 mW each and typical cell activity, not from a run. The routed engine draws 61.6 mW in its own sign-off run (runs/08), or 45 mW with its four SRAMs at 2 mW, so the four engines alone draw about 180 mW, and the top's grid is sized for that; release 1.2's engine draws 59.5 mW (runs/19).

Vt plan and power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine is instantiated four times and carries about three quarters of the tile's power, so its cells' Vt is planned, not left to the mapper. Synthesis maps both levels to LVT and RVT only; flops and clock buffers are LVT. In release 1.1 the engine's synthesis offered ABC all three flavours and 22.0% of its cells came out SLVT with +107.3 ps of setup slack left; those SLVT cells gave 72.9% of its standard-cell leakage at SS (runs/19). The placement, tree and routing repairs may take a cell to SLVT where a path needs it.

Once the engine is routed and extracted, its final stage moves every cell with setup slack of at least 17.9 ps to RVT: all at once, then round by round each path that falls under that margin, or under the hold slack found before the swaps, gets its swapped cells back one step (to LVT, and an SLVT cell on to SLVT), until none falls short. The flavours share one layout, so no wire moves, and the clock network's cells keep their Vt, so the tree and the views' clock arcs stay as built. The margin is the largest setup loss that any engine endpoint showed in release 1.1 from the routing stage's estimate to extraction (an output port, ``cfg_rdata[12]``); from the engine alone to the flat tile and from the flow's extraction to sign-off's, no endpoint lost any (runs/19). The top keeps its cells as its repairs leave them (0.4% SLVT).

In release 1.2 (runs/19) the engine came out with no SLVT cell, 48,889 RVT and 3,525 LVT cells (973 of them the clock network's), setup +20.4 ps at SS and hold +6.5 ps at FF. Its standard-cell leakage at SS fell from 1,052.83 to 136.05 uW, and its power at TT on the workload from 61.58 to 59.54 mW by the command, most of it internal power of the combinational cells and registers; the tile's fell from 322.65 to 314.39 mW. Swaps alone on release 1.1's routed engine, with synthesis unchanged, reached nearly the same leakage (154.82 uW at SS); the synthesis change is kept because it gives the repairs LVT and RVT cells from the start and leaves SLVT to the paths that need it.

Sizing
------

The planned sizes are 26,000 cells per engine and 16,000 at the top, against locked ceilings of 52,000 and 32,000. The engine's outline is sized from the measured cell count at 52%. N is set from the first synthesis count, within 64 to 256; the count and the decision are recorded with the runs.
