Model and coefficients
======================

The reference model computes what the tile shows at its ports, bit for bit, from the arithmetic of the plan's fixed-point data path and the framing rules of the interface note. It is written in Python with numpy and has no knowledge of the RTL. ``model/cdpc_model.py`` holds the transforms, the engine block, the block former and the overlap-add and output stage. ``model/coefgen.py`` makes the coefficient table, and ``python3 model/coefgen.py`` prints it as one {C_I[15:0], C_Q[15:0]} hex word per bin, bin 0 first. Every rail is checked against its width at every stage, and the model raises an error rather than wrap.

Coefficient generator
---------------------

The target spectrum is the RRC response at two samples per symbol times the inverse of the fiber exp(+j pi lambda^2 D L f^2 / c), which is exp(-j pi lambda^2 D L f^2 / c), times the 8-sample delay exp(-j 2 pi 8 m / 128). Frequencies are signed, so bin m stands for (m - 128) when m is 64 or more. We take the impulse response on a 4096-point grid at the same sample rate, so that the RRC tails do not fold back into the kept taps, and keep taps 0 to 16.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - roll-off
     - 0.25
   * - symbol rate, sample rate
     - 0.875 GBd, 1.75 GS/s
   * - wavelength
     - 1550 nm
   * - accumulated dispersion D L
     - 100,000 ps/nm
   * - fiber sign
     - +1, the fiber exp(+j pi lambda^2 D L f^2 / c)
   * - delay
     - 8 samples
   * - taps kept
     - 17, h[0] to h[16]
   * - window
     - rectangular
   * - table peak
     - max \|C[m]\| scaled to 16383 before rounding

We keep the taps unweighted, because plain truncation is the least-squares best 17-tap fit to the target and the window already holds 99.964% of the response energy, so a taper would only add in-band error. At 100,000 ps/nm the fiber phase reaches 0.75 rad at the band edge and spreads the pulse by about 1.5 samples. The window holds at least 99% of the energy up to about 800,000 ps/nm, so the figure is far from the tile's limit.

The table peak is set one LSB below 1.0, so rounding both rails can never lift a bin above 1.0. The largest quantized magnitude is 16383.49 and the largest rail 16377, as the ``coefficient_table`` line of ``python3 model/test_model.py`` prints them with the 99.964% window energy (``python3 model/coefgen.py --energy`` prints the energy alone). Without the delay the same window, centred on the pulse, holds h[-8] to h[8], and its pre-cursor wraps into samples 120 to 127 of the block. ``coefgen.py --delay 0`` makes that table for the negative test below.

The table followed by the fiber exp(+j pi lambda^2 D L f^2 / c) on the 4096-point grid returns the RRC pulse with 0.037% of its energy as error, nearly all of it the energy outside the window. ``coefgen.py --fiber-sign -1`` makes the table for a fiber of the opposite sign, exp(-j pi lambda^2 D L f^2 / c). Through exp(+j pi lambda^2 D L f^2 / c) that table leaves 19.6% of the pulse energy as error, but it is a legal table like any other, and the testbench vectors use it.

With unit gain and uniformly random 6-bit symbols on both rails, the output peaks at 1595 with an r.m.s. of 593 per rail over 60 frames. The worst pattern of corner symbols drives an odd sample's rail to about -2055, so at unit gain this table clips by about 7 LSB. An odd sample sums eight symbols, and the worst pattern is (I, Q) = (31, 31) (-32, -32) (31, 31) (-32, -32) (-32, -32) (31, 31) (-32, -32) (31, 31) in both polarizations, which gives -2054.6 on the I rail from the table and -2056 through the data path, clipped to -2048. Even samples reach only -1942.7. The table for the opposite sign reaches the same -2054.6 and -1942.7 on the Q rail. These figures are printed by the ``corner_headroom`` line of ``python3 model/test_model.py``, and so are the random-symbol figures above.

Framing readings
----------------

The model takes these readings where the interface note leaves a choice:

- A symbol is written into the FIFO at the edge after it is sampled, and the write sees the occupancy before that edge's draw. A symbol that meets 16 entries is dropped even if a draw frees one at the same edge. With one symbol on every cycle from edge 0 the first drop is at edge 73.
- The close edge is the last edge of the eighth empty frame (9 + 64f + 63). A new stream opens with a symbol at least 513 edges after the close or after the last dropped symbol.
- A symbol that is sampled while the stream is open but cannot be drawn before the close (in the last cycles of the eighth empty frame) is discarded at the close and sets ``rate_breach``.
- Inside an open stream, a symbol sampled 513 or more edges after the previous sampled symbol (drawn or dropped) is a restart. It is dropped with ``rate_breach``, and so is every later symbol up to the close, so the stream keeps its grid and closes where it would have without them. The idle count for the next stream still starts at the close.
- The latest close is 599 edges after the stream's last symbol. That symbol is sampled at edge 64F - 15 and finds 15 symbols in the FIFO, so after the draw at its write edge 14 are ahead of it and it is drawn at point 0 of frame F. A symbol sampled at 64F - 16 with 15 ahead is still drawn in frame F - 1. A restart 1,112 edges after the last symbol therefore always opens a stream.

The model's reader (``read_takes``) gives what each take of a stream does, by its edge counted from the stream's edge 0. A take at edge 0 or 1 is ignored. A take before the stream opens (after a core reset) or at edges 2 to 469 gives a zero word, sets ``out_underrun`` and leaves the reader at word 0. From edge 470 every take reads the next word, and a take whose block is not yet complete gives a zero word with ``out_underrun`` and still uses up its word. Takes of blocks past the stream's last follow the take events row for blocks that are never written, in the interface note's Sample output section, and the bench makes none.

Slip
----

For the slip revision, ``read_takes`` also takes the edges at which ``slip`` is high and, optionally, the number of blocks that the stream writes. A slip counts only with a take at edge 470 or later. The reader then skips one word and serves the take from the next, and the early test is made on that served word. A word in a block that the stream never writes is early, with or without a slip. With no slip edges and no block count, ``read_takes`` gives what it gave before. ``first_take_edge`` gives the first edge at which the hub may take a word of a block, max(470, 462 + 64b). ``take_flags`` gives the sticky bits that one take sets, testing a slip take's served word against the write position. ``delivered_words`` turns the takes into port values, and ``lead_schedule`` makes the take and slip edges of a hub that keeps the planned schedule and moves the takes that reach the next block into the frame's pause, at most eight of them. It refuses a take left out with no slip outstanding, and with ``close`` it ends the stream with no slip outstanding and refuses a slip on the stream's last word.

The slip tests use a stream of 3 data frames (11 blocks) under the default table, and the planned schedule over 12 frames.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - slip without take on 494 edges, and with 14 takes before E (edges -300 to 469)
     - no change to any take; edges 0 and 1 ignored, the others zero words with ``out_underrun``; word 0 at E
   * - slip at words 0 and 10 and at words 56 to 63 (tail words of block 1)
     - word w + 1 served, then w + 2; the delivered port values are the stream's words without word w, bit for bit
   * - slip on word 55 of block 0
     - at edge 525 a zero word with ``out_underrun``, the reader on word 57; at edge 526 word 56 with the tail of block 0
   * - slip into an incomplete block at one take a cycle from E
     - served word 56 at edge 525 and word 117 at edge 586 are zero words with ``out_underrun``; word 122 is good at edge 590
   * - one and eight slips in frame 0
     - on plan, 12 and 96 zero words (1 and 8 a frame); with the last 1 or 8 takes of each frame at slots 56 to 56 + k - 1, every word good
   * - nine slips in frame 0, and eight with the ninth on the last pause take of frame 2 (edge 661) or in slot 47 of frame 2
     - one zero word in slot 47 of each of frames 1 to 11, and a take left out in frame 3 ends them after 2; a ninth at edge 661 gives the first zero at edge 709, one in slot 47 at edge 645
   * - one slip at slot 20 of frame 0, and one at slot 10 of the last frame, in a stream of one data frame (9 blocks)
     - 56 takes in every frame end on word 504 of block 9, zero with ``out_underrun``; ending with no slip outstanding gives 503 takes ending on word 503, all good. A slip on word 503 at edge 1038 gives a zero word with ``out_underrun``
   * - a surplus plain take at edge 1038 in a 9-block stream
     - word 504 of block 9 is early with ``out_underrun``, although the write formula alone would call it complete
   * - a take left out with no slip outstanding; 49 takes left out in frame 3; the first take edge of blocks 0 and 1
     - the schedule is refused; the take at edge 726 reads tail word 7 of block 3 and sets ``out_overrun``; edges 470 and 526
   * - slip on tail word 7 of block 4 at edge 783, the first edge past the late limit of word 7
     - the take alone sets ``out_overrun``; the slip take serves word 8 and sets nothing

With the slip take changed to serve word w instead of w + 1, five of these tests fail, and with a slip before E moving the reader, the first one fails.

Arithmetic effects
------------------

The halving in IFFT stages 1 to 3 rounds half to even, (s >> 1) + (s[0] & s[1]), so it adds rounding noise but no offset. With random symbols at unit gain, the mean error of the output against the linear convolution is about +0.2 LSB per rail on every sample of the frame and at most 0.4 LSB on any one sample (408 frames). That small, flat offset comes from the output rounding, which rounds halves up, and it makes no spur. Halving with (s + 1) >> 1 instead would add 0.25 LSB per rail in each halving stage, and the four unscaled stages after them would collect it into about +5.5 +5.3j LSB on sample 0 of every frame and 1 to 5 LSB on samples 1 to 3, 14 and 15, a spur every 112 samples.

The pulse centre of a symbol drawn at index i of frame f is output sample 2i + 8 of that block. For i up to 51 that is word i + 4 of the same frame, presented 482 cycles after the symbol on the planned take schedule in the burst pattern. For i from 52 to 55 it falls in the tail and appears in words 0 to 3 of the next frame, 490 cycles after the symbol.

Model test
----------

``python3 model/test_model.py`` checks the transforms against numpy, the block convolution against a direct linear convolution, the rail bounds, the framing rules and the output stage. It also checks the coefficient table against the fiber and the headroom at the clip. It prints one line per test and exits non-zero on any failure. The figures below are from a run in which all 35 tests passed.

The transform bounds are worst cases, summed stage by stage from half an LSB per rail of rounding and the largest twiddle error. The convolution reference is 64 times the zero-stuffed symbols convolved with the quantized response (the IDFT of the table on signed time), which is the scale of the data path at unit gain (16 from the IFFT, 8 from the FFT input, one half at the output). Its SNR bound is the figure expected from the rounding noise, 3.9 LSB squared per complex output sample, less 6 dB.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
     - Bound
   * - FFT64 against numpy, 302 vectors
     - max error 4.83, SNR 62.9 dB
     - 15.67
   * - IFFT128 against numpy, 302 vectors
     - max error 9.17, mean error power 8.6
     - 88.95
   * - impulse stream, 13 blocks, 9 impulses
     - SNR 43.3 dB, every pulse centre at its word
     - 31.5 dB
   * - random stream, 18 blocks
     - SNR 53.1 dB, none clipped
     - 44.0 dB
   * - the same streams, table without the delay
     - 16.1 dB and 20.7 dB, check fails as it must
     - 31.4 dB and 44.0 dB
   * - rail peaks, 64 blocks of random, constant and corner symbols, each under four tables
     - FFT 14,336, weighting 20,273, IFFT 15,638, overlap-add 9,989
     - 32,768, 524,288, 524,288, 1,048,576
   * - default table, then the fiber exp(+j pi lambda^2 D L f^2 / c), against the RRC pulse
     - error 0.037% of the pulse energy
     - 0.1%
   * - table for the opposite sign, through exp(-j pi lambda^2 D L f^2 / c) and through exp(+j pi lambda^2 D L f^2 / c)
     - error 0.037% and 19.6%
     - under 0.1%, over 1%
   * - worst corner pattern on an even and an odd sample, default table, unit gain
     - -1942.7 and -2054.6 (data path -1943 and -2056, port -2048)
     - even inside the clip, odd past it by at most 8 LSB, data path within 2 LSB of the table's figure

The four tables in the bounds test are the default table, the table without the delay, a table without dispersion, and one with random phases at \|C[m]\| = 16383. The last sets the peaks of the weighting, IFFT and overlap-add rows, and its overlap-add peak of 9,989 would clip at unit gain.
