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

4 Not checked
=============

NOT_CHECKED
