Release 1.1 build: base signed off, slip revision open on routing
=================================================================

One ``make -j 3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of cf55c16 with an empty build folder, on a fresh machine, 09:11 to 14:20 UTC; the locked files were beside the clone from the start, so every run judged ``lock``. It ended with exit 2: cdpc_engine and cdpc_tile gave SIGNOFF PASS, cdpc_tile-eco SIGNOFF FAIL. Release 1.1 is therefore not signed off.

Verdicts
--------

- cdpc_engine: SIGNOFF PASS, 28 passed; release run (``--release -j 6``) SIGNOFF PASS, 29 passed.
- cdpc_tile: SIGNOFF PASS, 29 passed (setup +16.1 ps at SS, hold +2.3 ps at FF, power 322.65 mW at TT (estimate), cell area 4,703.8 um2). The release run was not made.
- cdpc_tile-eco: SIGNOFF FAIL, 28 passed; failed routing, drc and lvs. Frozen PASS with ``nets_rerouted`` 609; goals PASS (279 cells added, 180 removed, 0 resized, 0 moved).

The engine's final DEF equals, byte for byte, the one built from the release 1.0.1 commit 36db332 in a clone of its own on the same machine.

Hold buffers at the top
-----------------------

The build repeated trial 7 of runs/16: 829 + 92 hold buffers at the tree stage, 79 + 98 + 1 at the routing stage's rounds (setup 11.0 ps before round 0 and after it), and 42 at the port step, 1,141 inserted against 3,943 in release 1.0.1 and the target of 1,200. Setup +16.1 ps and hold +2.3 ps by the command's slack check, against +7.9 / +4.1 ps in release 1.0.1. The buffers-by-class table of the final database was not drawn in this build; runs/16 gives it for trial 7's equal flow.

The slip ECO
------------

Edits as before (364 touched nets). Scratch session 1: 21 markers, 18 held nets in them, 1 marker between routed nets with 63 held nets within 1 um; session 2 routed 439 nets with 0 markers. The sign-off routing check of the spliced top then found 85 violations near the sequencer (x 288 to 304 um, y 7 to 16 um): 14 M2 and 62 M3 corner spacing, 3 M2 end-of-line keep-out, 1 M2 end-of-line spacing, 1 M2 spacing and 2 M2 shorts (``clknet_leaf_222_clk_regs`` against the inside of ``u_seq/block_end$_SDFFE_PP0P_``, ``u_seq/slip_q$_SDFF_PN0_`` against ``u_gain_y/_08332_``); lvs reported the same two shorts and drc the 76 corner-spacing markers. The scratch session's router reported none of them, so the held shapes or the cells' obstructions as the scratch DEF gives them do not carry every rule that the sign-off checks judge; the cause was not found in this session. The earlier check on trial 3's top (runs/16) ran ``frozen,goals,rebuilt,parasitics,slack,clocks,electrical`` only, not routing, drc or lvs, so it could not see this.

Continuous integration
----------------------

``.ci/run`` with an empty HOME on a fresh clone of cf55c16: 18 passed, 0 failed in 1,928 s (the machine was loaded by the make).

Not run
-------

The release runs of cdpc_tile and cdpc_tile-eco, the ECO's loop report and pictures of the slip revision, and the buffers-by-class table. runs/signoff.csv is not renewed, since the slip revision's row came from a failing run.
