=====================================================================
Run route_detail: the first full detailed route of the committed flow
=====================================================================

1 Runs
======

run28 is the committed flow from an empty stage folder (synthesis kept,
since its inputs were unchanged) at 8 threads: commit 32a8628 through hold
repair, and commit 26de858 for global and detailed routing. It carries the
supply stacks of one cut (*scc Run route_grid*) and the global-route stage
that ends while the block overflows. Synthesis gave run25's netlist byte
for byte, and placement and the tree gave run25's figures (placed setup
-97.66 ps, TNS -41.55 ns; after hold repair -172.08 ps, TNS -52.06 ns,
hold +8.51 ps), so run28 is run25 with the new grid.

================ ============ ===========================================
Stage            Time         Result
================ ============ ===========================================
1_synth          270 s        170,925 cells, equal to run25's netlist
2_floorplan      59 s         3,651 taps, grid of one cut a stack
3_place          737 s        setup -97.66 ps, TNS -41.55 ns
4_cts            881 s        tree, chains, setup repair
4_hold           178 s        setup -172.08 ps, hold +8.51 ps
5_global         2,044 s      overflow 33,078, 2,322,182 um
5_route          8,700 s      163 violations after 13 rounds (stopped)
================ ============ ===========================================

2 Global routing
================

The first attempt of the global-route stage stopped in setup repair, in the
router's incremental update of the nets that repair changed:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (194, 79) usage=65535 limit=3300
   Error: route.tcl, 73 GRT-0228

A usage of 65,535 is a 16-bit counter run below zero, and the same stop
(GRT-0229) ended the probes of run26 and run27 in their extra rounds. While
the block overflows, the stage now repairs slew and load only, and setup
and hold stay with the placement stages and the routed repair
(route_timing_repair, commit 26de858). The second attempt ended with 33,078
overflow at half reserve (M6 13,333, M4 8,739), 1,260 buffers in 717 nets
for 1,022 slew misses, and, on global-route parasitics at SS, setup of
-316.8 ps (TNS -559.5 ns) and hold of -32.9 ps.

3 Detailed routing
==================

The router ran the flow's 64 rounds at most, at 8 threads, with a peak of
47.8 GB (up to 13 GB in swap during the second round). The first round
took 31 minutes and the second 34. Rounds 5 to 10 took two to four
minutes each, and from round 11 on, where the router raises its costs,
five to eleven.

The following table gives the violations after each round, and its time.

======= ========== ========
Round   Violations Time
======= ========== ========
1       80,890     30:46
2       11,008     33:31
3       6,868      21:19
4       709        10:57
5       466        2:24
6       419        1:53
7       402        2:03
8       384        2:28
9       368        2:12
10      339        3:40
11      275        6:25
12      216        5:00
13      163        11:00
======= ========== ========

The first round left 80,890 violations, against 82,198 for the same
placement with four cuts a stack (*scc Run route_channels*), and the
classes moved as the grid change intended: M3 shorts fell from 6,835 to
823 in the first round and from 4,527 to 56 in the second. M6 took their
place in the first rounds (10,777 spacing violations, against 3,742), on
the short M6 pieces of the stacks, which are narrower now, but the router
cleared them in the next rounds.

The run was stopped during round 14 for time, 2 h 25 min after the
router started, and the stage was run again with ROUTE_FROM_ROUND=12, which
takes the database that round 13 wrote (5_route_rounds/drt_iter12.odb), so
no round was lost. Its 163 violations all lie on M4 to M7, most of them M6
shorts:

.. code-block:: text

   Viol/Layer          M4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0     11      0      4      0
   EOL                  0      1      0      0      0      1
   Metal Spacing        5     11      0     21      0      3
   Short                0      2      0     77      0     15
   eolKeepOut           0      6      0      4      0      2

The wire length is 1,934,859 um. M2 and M3, which held three quarters of
the first round's violations, are clean, so the pin access and the supply
stacks no longer limit the route. What is left sits on the layers that
carry the overflow of the guides, and the router's pace fell to about 50
a round at the end, so the route had not converged when it was stopped.

4 Sign-off
==========

The sign-off command judged run28 in four runs of chosen groups beside one
another (`signoff run signoff/scc.toml -D flow=build/flow --only ...`, each
with its own folder, 3 or 4 threads): logic, layout, timing, and the decks.
The following table gives what they found. Groups that had not ended when
the pass closed are marked so.

=============== ========== ===================================================
Check           Verdict    Figure
=============== ========== ===================================================
size            pass       170,910 cells synthesized
structure       pass
equiv           pass       final netlist equal to the synthesized one
rtl             pass       741 outputs, 23,174 registers, 2,558 SRAM inputs
placement       pass
macros          pass
grid            pass
ir              pass       VDD 1.12%, VSS 1.31% at 0.132 W (1.03% and
                           1.44% in run16, with four cuts a stack)
antenna         n/a        the kit has no antenna rules
lvs             open       34 shorts (3,161 in run16), VDD and VSS among them
drc             open       M7.W.2 473 markers; the other rules pass on the
                           173 windows judged (24 of 27 items failed in run16)
slack           open       setup SS -279.7 ps (8,021 endpoints, -443 ns),
                           TT -54.3 ps, outputs -54.7 ps; hold FF -43.2 ps
                           (91 endpoints), TT -38.4 ps, SS -34.9 ps
electrical      open       slew 40, 36 and 35 pins at SS, TT and FF (3,753 in
                           run16), 6 scan ports without a buffer
corners         pass
parasitics      pass
routing         not ended  still running 55 minutes in when the pass closed
power           not ended  still running when the pass closed
clocks          not ended  still running when the pass closed
=============== ========== ===================================================

The rtl check now passes on a final netlist, so its pending row is gone:
synthesis keeps equal flops apart (*scc Run synth_flop_names*), and the
final netlist keeps them through the back end.

The M7.W.2 markers stand around (258, 104) um, on the bank row's south
edge. The hold misses are the scan input paths into the hold queue's
registers, which hold repair at placement left 8.5 ps above zero and which
the routed wires took below it. The slew misses are 40 pins, since slew
and load were repaired on global-route parasitics ahead of detailed
routing.

The whole run followed on the same database, from a clean build of the
final stage (``scripts/signoff.sh build/flow``, that is ``signoff run
signoff/scc.toml -D flow=build/flow -j 6 --record`` and the project's own
checks), in 2 h 51 min beside the ECO and run29. Its verdict and the
figures of the three groups that had not ended before:

.. code-block:: text

   SIGNOFF OPEN scc (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

=============== ========== ===================================================
Check           Verdict    Figure
=============== ========== ===================================================
routing         open       163 router violations, 78 of them at x 170 to 178
                           um below y 40 um and 45 around (235, 118) um; 88
                           shorts in the trace, 77 on M6; 1.935 m of wire,
                           2,305,248 vias
power           pass       131.9 mW for the workload (SRAMs 81.5 mW, clock
                           21.0 mW; estimate on typical-only SRAM views)
clocks          open       port registers up to 61.5 ps from the mean arrival
                           at SS against 44.4 ps (217 of 2,152), 52.9 ps at
                           TT, 47.9 ps at FF; clock slew 72.3 ps at TT on 14
                           ingress registers against 60 ps; clk arrives at
                           477 ps mean at SS, 369 ps at TT, 310 ps at FF
=============== ========== ===================================================

The other checks gave the figures of the table above, with 22 passing in
all, and the run wrote runs/signoff.csv. The project's own checks passed on
the final netlist and database: every one of the 8 chains shifts (2,895 to
2,896 flops, chain 0 inverted), every control output is known after reset,
8.9% of 169,961 cells are SLVT, the floorplan targets hold, and the clock
report gives an insertion of 309.2 to 515.1 ps at SS (mean 444.5) and
205.9 to 337.1 ps at FF (mean 289.4).

5 The worst setup path
======================

The worst path at SS starts at the encoder's stored reader state, launched
by the encoder's gated clock 83 ps after the SRAM clock, and ends on a bank
SRAM address: 16 logic cells and 10 buffers for the distance from the east
column to the bank row, 915 ps of data path after the tree. Two forms of
the reader's requests were tried outside the flow (requests from registers
one cycle ahead, and the same selection written without the stored
intermediate), each proved equal to the committed reader and passing the
bench, coverage and both mutant draws. At zero wire load both mapped to 15
or 16 logic cells on that cone, 657 to 692 ps, against 670 ps for the
committed RTL. The mapping is the cause: the synthesis script's ABC steps
(flow/synth.tcl, abc_script) carry no delay target, so the -D of abc_target
reaches no step, and the area recovery after the delay mapping rebuilds any
shortened cone to the block's worst depth. A synthesis with abc_target at
450 wrote the committed netlist byte for byte. Neither form went into the
RTL, and no mapping change has run through the flow.

6 More rounds on round 12's database
=====================================

The router keeps the wires of a routed database and works on their
violations, so the flow can now go on from a round's database
(ROUTE_FROM_ROUND=12 ROUTE_MORE=64, flow/detail.tcl). The first attempt
stopped 12 minutes in on a pin that no round had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_encoder.accumulator\[731\]$_SDFFE_PP0P_/SE does not have access point

The stage now removes the wires of such a pin's net and routes again, at
most five times (flow/droute.tcl, also used by the routed repair and the
ECO), and the second attempt went on. The router starts its schedule
afresh, so its first two rounds pass over the whole die again, and they
found more than the 163 violations that round 13 had left. The following
table gives the rounds.

======= ========== ========
Round   Violations Time
======= ========== ========
1       236        27:00
2       234        30:05
3       227        0:22
4       226        1:47
5       222        1:32
6       217        1:33
7       213        1:23
8       208        2:32
9       200        2:12
10      200        3:50
11      192        7:12
======= ========== ========

After round 11 the rest were 99 M6 shorts, 28 M6 spacing, 15 M7 shorts,
15 cut spacing on V5 and V6 and a few end-of-line markers on M4 to M7, at
40.6 GB (peak 47.5 GB, 16 GB in swap). At four to eight a round, the
router would have needed more rounds than the session had, and it ended
above the 163 of the database it started from, so the run was stopped and
the final stage took round 12 of run28 again. The remaining shorts sit
where the guides overflow on M6 (section 2), so more rounds of the same
router are not the fix; the overflow is.

7 Not checked
=============

The route was stopped with 163 violations, so the routing, drc and lvs
checks judge a route that had not converged. The routed repair stage did
not run, and the ECO did not complete on run28 (*scc Run eco*, section 6).
The drc deck judged 173 of the die's 861 windows.
