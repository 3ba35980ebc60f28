Hold repair at the top and the slip ECO's own routing: trials
=============================================================

These trials prepare release 1.1: fewer hold buffers at the top, and a slip ECO that routes only its own nets. They ran on the build of runs/15 (release 1.0.1), whose engine and top up to scan stitching they reuse unchanged, in folders of their own. Nothing here is signed off; the figures are the flow's own, from its extraction at the final stage (which read the same slack as sign-off on the top of runs/15: +7.9 ps setup, +4.1 ps hold). Release 1.1 needs a clean build with these changes and its sign-off, which has not run yet.

Hold buffers at the top
-----------------------

The top of runs/15 carries the buffers of runs/12 and runs/14: the tree stage inserted 3,690 and the routing stage 253 (3,943 in the logs), and the final database holds 3,761 cells named ``hold*`` (``scripts/hold_buffers.tcl``), the difference being buffers that later repairs removed.

Where the slack goes
~~~~~~~~~~~~~~~~~~~~

``scripts/hold_slack.tcl`` dumped the hold slack at FF of every endpoint under 60 ps, at the tree stage's estimate (after its repair), at a global route of the routing stage's database and with the final extraction; ``scripts/hold_loss.py`` gives what each endpoint lost between two dumps. The global-route dump routes the database again from scratch, so it adds the spread of one global route to another. Losses on the top of runs/15, by path class, in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Global route to extraction, p90 / p99 / max
     - Tree to extraction, p99 / max
   * - scan flop to the next flop's SI
     - 2,871
     - 2.7 / 7.4 / 12.1
     - 16.1 / 27.6
   * - flop to D
     - 1,359
     - 3.2 / 10.6 / 16.1
     - 16.3 / 21.9
   * - flop to the buffer macros' inputs
     - 588
     - 6.9 / 17.5 / 20.8
     - 22.2 / 26.6
   * - into the engines (35 endpoints, slack far above the margin)
     - 22
     - 21.6 / 27.0 / 27.0
     - 17.4 / 17.4

The tree stage, before its repair, had 3,000 endpoints under the 25 ps margin, 2,243 of them scan hops. Under 4 ps there were 72 scan hops, under 10 ps 231. Every one of the 369 scan hops under 12 ps ran between two different clock leaves, and so did the 310 under 12 ps at global route in the second trial: a hop within one leaf, with about 30 ps of clock-to-QN against an SI hold of 5 to 15 ps at the top's clock edges, needs no buffer. A chain order that keeps hops within a leaf would remove most of the scan hops' remaining buffers; it was not tried, since the chains are stitched before the tree exists.

Changes
~~~~~~~

- The margins are set per class: scan inputs get their own margin, below the rest, in a repair whose first pass holds them out by a hold false path that exists only in the flow session (``repair_hold`` in ``flow/margins.tcl``). The sign-off SDC has no such exception.
- Where a level sets a routing margin, the routing stage repairs hold after its last setup repair, and routes only the nets that the new buffers change (incremental global route). A fresh global route after the hold repair moved the top's worst setup path from +42.1 to -1.2 ps at global route in the first trial, and hold to -6.1 ps.
- Hold repair at the routing stage keeps setup above its margin of 40 ps. The engine sets no routing margin and keeps its flow as before.

Runs
~~~~

Each trial started from the stitched top of runs/15, with the engine's views of that build.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree margins (other / scan), ps
     - Routing margins, ps
     - Hold buffers inserted (tree + routing + port step)
     - Global route, setup / hold
     - Final, setup / hold (after Vt swaps)
   * - runs/15
     - 25 / 25
     - 25, before the port step and the last setup repair
     - 3,690 + 253 + 0 = 3,943
     - +27.9 / +5.6
     - +7.9 / -1.1 (+4.1 after 2 swaps)
   * - trial 1
     - 15 / 4
     - 10 / 4, fresh global route after the repair
     - 916 + 101 + 45
     - -1.2 / -6.1
     - not routed
   * - trial 2
     - 15 / 4
     - 10 / 4, incremental global route
     - 916 + 101 + 45 = 1,062
     - +34.7 / +4.0
     - +13.3 / -5.3 (+0.6 after 11 swaps)
   * - trial 3
     - 15 / 4
     - 12 / 7
     - 916 + 192 + 45 = 1,153
     - +34.7 / +7.1
     - +13.0 / -3.3 (+0.9 after 5 swaps)
   * - trial 4
     - 15 / 4
     - 15 / 7
     - 916 + 248 + 45 = 1,209
     - +34.7 / +7.1
     - +6.4 / -0.9 (+2.0 after 5 swaps)
   * - trial 5
     - 10 / 4
     - 15 / 7
     - 783 + 368 + 69 = 1,220
     - +13.7 / +7.2
     - not routed

In trials 2 and 3 the endpoints that missed before the swaps were inputs of the buffer macros and scan hops. On ``u_buf_x1_odd/u_macro/raddr_in[5]`` in trial 3, global routing read +9.8 ps and extraction +0.9 ps after swaps: the launching flop's clock came 19.5 ps earlier once extracted and the macro's clock 14.3 ps earlier, and the data path lost 5.5 ps. The buffer macros' inputs lose up to 28 ps from global route to extraction in 1 of 100 cases. A routing margin of 15 ps outside the scan inputs (trial 4) added 56 buffers, took the miss before the swaps from -3.3 to -0.9 ps and the end from +0.9 to +2.0 ps, and cost 6.6 ps of setup (+6.4 ps, under the base's +7.9). A lower tree margin (trial 5) only moved repairs to the routing stage, with more buffers in all and 21 ps less setup at global route. The flow keeps the margins of trial 3 (tree 15 and 4 ps, routing 12 and 7 ps): it meets the buffer target with setup to spare, and its hold rests on the final stage's Vt swaps by about 1 ps.

.. list-table:: Hold buffers by driver-to-load class, final databases
   :header-rows: 1

   * - Driver to load
     - runs/15 (chains / buffers)
     - trial 3 (chains / buffers)
   * - scan flop QN to the next flop's SI
     - 2,015 / 2,333
     - 161 / 184
   * - scan flop QN to SI and to logic
     - 314 / 545
     - 0 / 0
   * - logic to logic
     - 178 / 203
     - 155 / 162
   * - logic to buffer macro inputs
     - 155 / 155
     - 121 / 121
   * - input ports to logic
     - 38 / 133
     - 37 / 114
   * - logic to D
     - 40 / 102
     - 37 / 115
   * - other (engine pins and the rest)
     - 133 / 290
     - 111 / 147
   * - total
     - 2,873 / 3,761
     - 622 / 843

.. list-table:: The top before and after (flow's extraction)
   :header-rows: 1

   * - Figure
     - runs/15
     - trial 3
   * - placed cells
     - 37,682
     - 34,896
   * - standard cell area
     - 4,906.7 um2
     - 4,703.1 um2
   * - setup at SS / hold at FF
     - +7.9 / +4.1 ps
     - +13.0 / +0.9 ps
   * - SLVT cells
     - 133
     - 171

The sign-off command's timing, clock, power and IR checks on trial 3's top (``signoff run signoff/cdpc_tile.toml --only parasitics,slack,clocks,electrical,power,ir``, in a folder of its own with the engine of runs/15):

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/15 (full sign-off)
     - trial 3
   * - setup at SS / hold at FF
     - +7.9 / +4.1 ps
     - +13.0 / +0.9 ps (``u_seq/x_raddr1_q[5]`` into ``u_buf_x1_odd/u_macro``)
   * - power at TT (estimate)
     - 323.11 mW
     - 322.65 mW
   * - IR drop, VDD / VSS
     - 1.665% / 2.152%
     - 1.664% / 2.152%
   * - clock skew / mean insertion at SS
     - 62.1 / 448.3 ps
     - 71.6 / 446.2 ps
   * - verdict of the checks run
     - PASS
     - FAIL on ``clocks``: 63.0 ps at TT (at most 60) on ``u_ring/frame_addr[5]``'s clock pin

The clock pin that fails hangs alone on ``net5072``, a CLOCK net that the placement's long-wire repair buffer ``max_length5073`` (BUFx12f, SLVT) drives 90 um from the ring clock's leaf. Both tops have it; in runs/15 the router took it up to M4 to M6 (43.3 ps at SS, flow's extraction), in trial 3 it stayed on M2 and M3 (18 and 11 segments, 66.6 ps at SS), while global routing estimated 43.0 ps in trial 3, under the routing stage's clock pin bound of 65 ps. Electrical, slack and power passed.

Mends after trial 3
~~~~~~~~~~~~~~~~~~~

- A register clock pin farther than 50 um from its driver is split like a slow one (``CLOCK_PIN_DISTANCE``, ``split_slow_clock_leaves`` in ``flow/margins.tcl``). On trial 3's final top only that ring register was over 40 um; at the tree stage the criterion split three of the ring clock's repair-buffer nets (8 pins).
- With the splits (trial 6), the routing stage's last setup repair reached +47.0 ps, and the fresh global route after it read +11.0 ps, 36 ps less. The hold step then kept that, and the trial was stopped. The hold step now checks setup after each round and, under the margin, repairs setup and then hold again (at most three rounds, all on incremental global routes).

Trial 7 ran the tree stage with the split (trial 6's tree) and the routing stage with the new hold rounds, at the flow's thread counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/15
     - trial 3
     - trial 7
   * - hold buffers inserted (tree + routing + port step)
     - 3,690 + 253 + 0 = 3,943
     - 916 + 192 + 45 = 1,153
     - 921 + 178 + 42 = 1,141
   * - hold buffers in the final database
     - 3,761
     - 843
     - 799
   * - routing stage, setup at the rounds
     - 
     - 
     - +11.0 ps before round 0, again +11.0 ps after it, +40.1 ps after round 1 (1 more hold buffer)
   * - final, setup / hold (flow's extraction, after Vt swaps)
     - +7.9 / +4.1 ps
     - +13.0 / +0.9 ps
     - +16.1 / +2.3 ps (1 swap)
   * - placed cells / standard cell area
     - 37,682 / 4,906.7 um2
     - 34,896 / 4,703.1 um2
     - 34,890 / 4,703.8 um2
   * - sign-off command, ``--only parasitics,slack,clocks,electrical``
     - PASS (full run)
     - FAIL on clocks (63.0 ps)
     - PASS: setup +16.1 ps, hold +2.3 ps, worst register clock slew 41.4 ps at TT, skew 71.9 ps

The flow on main is that of trial 7. Its power, IR, DRC and the slip revision on its top were not run; they come with release 1.1's build.


The slip ECO's own routing
--------------------------

In runs/14 and runs/15 the ECO stage destroyed the wires of every signal net and routed the top again on its guides (365 touched nets and 37,139 more, 21 to 25 min on 12 threads, 20 GB), because with only the touched nets free the router could not move the untouched wires out of the new cells' way (runs/13). The stage now follows the method in the sign-off command's notes on ECOs:

- The edit stage (``eco/slip.tcl``) ends with the touched nets unrouted and writes the patched database and its DEF.
- A scratch session (``eco/route_touched.tcl``) reads that DEF, routes the touched nets globally, then makes every other net special, with its wire shapes as special wires, keeping only shapes within 10 um of a touched net's guides, and routes the touched nets in detail.
- A held net that appears in a router marker joins the nets to route, and the session runs again (at most three times).
- ``eco/splice_touched.tcl`` copies the new wires into the patched database, with their vias, and fills.

On the top of runs/15, with the same edits as runs/14 (280 cells added, 180 removed):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - edits
     - 2 min 46 s; 365 touched nets
   * - scratch session 1 (8 iterations, 12 threads)
     - 7 min 45 s, 13.2 GB; 13 markers, all M2 shorts between new nets and held wires that run over the new cells' pins
   * - scratch session 2, the 13 held nets added (378 nets)
     - 4 min 26 s, 7.8 GB; 0 markers
   * - splice and fill
     - 22 s; 378 nets, no new via; 0 antenna violations
   * - final stage
     - setup +9.4 ps at SS, hold +5.0 ps at FF, no Vt swap
   * - ``signoff run signoff/cdpc_tile-eco.toml --only frozen,goals,rebuilt``
     - frozen PASS, 7 of 7 items (no name of the table that matches no change); ``nets_rerouted`` 558; eco_cells 280; the frozen table equals the built one

The 558 nets are the 98 existing nets whose wires changed, the 280 new nets and the 180 nets that went with the removed cells. A comparison of the two DEFs found no changed wire outside the 378 routed nets. The frozen table now names each removed cell (182 names with the two flops), written by the ECO stage into ``signoff/cdpc_tile-eco.frozen.toml``; a ``[[rebuilt]]`` entry holds the committed copy to the built one.

The stage was also run on trial 3's top (with the sign-off parasitics of the command's run above): 279 cells added (one hold buffer), 180 removed, 364 touched nets; the first scratch session left 20 markers against 19 held nets, the second (383 nets, 3 min 50 s, 9.9 GB) none. ``signoff run signoff/cdpc_tile-eco.toml --only frozen,goals,rebuilt,parasitics,slack,clocks,electrical``: frozen PASS with ``nets_rerouted`` 563, the frozen table built equal to the committed one, setup +12.9 ps and hold +0.9 ps, and the base's failing ring clock pin (63.0 ps) again; the goals that need the bench or the layout checks were not run.

Not run in these trials: the slip revision's full sign-off and checks on the partial routing, power and IR of the slip top, the sequencer loop's slack on trial 3's slip top, and any DRC.

Continuous integration
----------------------

``.ci/run`` with an empty HOME on a fresh clone of 1bcf286, the flow of trial 7 and the ECO's own routing: 18 passed, 0 failed in 900 s.
