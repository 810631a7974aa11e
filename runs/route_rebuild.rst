=====================================================================
Run route_rebuild: the committed flow from an empty build folder
=====================================================================

1 Runs
======

The build folder was empty at the start of this pass, so every stage ran
again from the committed files.

- run34 is the committed flow at 8 threads: commit d7c2316 through
  placement, commit 315c28b (the stitching fix of section 2) for the tree
  and hold repair, and the same flow for global and detailed routing. It is run29's flow (the scan
  enable's port buffer cut from timing during global placement), with the
  scan ports buffered at stitching, detailed routing bounded at 13 rounds
  and the routed repair's rounds bounded and kept.
- run35 is run34 with bank channels of 28 um and a merge fence of 216 um,
  from run34's netlist, at 6 threads, up to global routing (section 3).

Both ran side by side, so each stage took longer than in run28.

================ ============ ===============================================
Stage            Time         run34 result
================ ============ ===============================================
1_synth          493 s        170,925 cells, as run28
2_floorplan      101 s
3_place          2,306 s      setup -18.26 ps, TNS -0.13 ns, as run29
4_cts            1,490 s      chains of 2,895 and 2,896 flops, setup
                              -34.43 ps, TNS -8.98 ns
4_hold           387 s        setup -52.74 ps, TNS -10.45 ns, hold +4.87 ps,
                              as run29
5_global         4,374 s      overflow 33,683, 2,356,446 um
================ ============ ===============================================

Placement and hold repair gave run29's figures to the hundredth of a
picosecond, although run29 ran at 4 threads.

2 Scan port buffers at stitching
================================

The first start of the tree stage stopped where the chains were joined:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 420 EST-0104

The stitching script joins the chains in the database after the stage has
estimated the placement's parasitics, and the new port buffers are
inserted by the resizer, which refuses that state. The port buffers had
been tried only on a database read afresh (*scc Run place_bank_access*),
where no estimate existed. A script that reads run34's placed database,
estimates its parasitics and sources flow/stitch.tcl gave the same error
in a minute; with the estimate made again before the buffers (the fix in
flow/stitch.tcl) it stitched the 8 chains and passed. The stage then ran
through, and on run34's global-route database every scan port meets a
buffer: scan_in[6] and [7] and all scan_out ports their BUFx2 port
buffer, and scan_in[0] to [5] a hold buffer (HB4xp67) that hold repair put
in front of the port buffer.

3 Bank channels of 28 um to global routing (run35)
==================================================

run32's probe of a placed database had given 28 um channels 22,687
overflow against 27,929 at 12 um (*scc Run place_bank_access*). The
review of that change asked for a merge fence over the outer channels
(at least 212.3 um), a run through the tree and hold repair, and the
global-route stage. run35 is that run, with a fence of 216 um.

==================== ============== ==============
Figure               run34 (12 um)  run35 (28 um)
==================== ============== ==============
Placed setup         -18.26 ps      -9.32 ps
Placed TNS           -0.13 ns       -0.13 ns
After tree           -34.43 ps      -30.62 ps
After hold repair    -52.74 ps      -142.20 ps
TNS after hold       -10.45 ns      -4.33 ns
Hold after repair    +4.87 ps       -3.37 ps
Global overflow      33,683         37,998
M6                   14,090         15,686
M4                   9,973          12,814
M3                   1,267          2,252
Wire                 2.356 m        2.450 m
Global setup         -397.3 ps      -344.2 ps
Global TNS           -539.2 ns      -546.0 ns
Global hold          -61.2 ps       -71.5 ps
==================== ============== ==============

(Global-route timing is on global-route parasitics at SS for setup and
the repair corners for hold, after the stage's slew and load repair.)

The wider channels lose at the stage that judges them: 4,315 more
overflow, more on every horizontal layer over the row, and 4% more wire.
The congestion maps (runs/pictures/gr_run34_global.png and
gr_run35_global.png, scripts/congestion_map.py) show the horizontal
overflow over the row at x = 150 to 300 um rising (for example 1,340 to
1,946 in the block at x = 150 to 200 um, y = 120 to 160 um), and new
overflow at x = 300 to 350 um where the outer pointer bank now stands.
The gain of the placed probe came before the tree and its buffers, which
the probe did not have. The worst path after hold repair in run35 is the
decoder's state into the first read-return buffer's address through two
HB4 hold buffers (317 ps of them), a placement of the hold repair and not
of the channels. The 12 um channels stay, and the plan is unchanged.

4 What overflows at the south edge
==================================

Both runs have 3,378 horizontal overflow in the block at x = 150 to
200 um, y = 0 to 40 um. Its 667 nets (5_congestion.rpt of run34) were
traced on run34's global-route database. The read data of the second
read-return buffer (at x = 168.8 um, pins facing west into the decoder's
channel) go through AO21 cells in the channel at x = 161 to 165 um to
OA211 cells and the output register of the L2 read unit (``out_data``,
named ``class_beat`` in the netlist) at x = 205 to 225 um, east of that
buffer, whose own loads lie further east (x = 230 to 256 um):

.. code-block:: text

   _191799_ AO21x1 at (165.0, 21.3) <- u_l2_read.gen_half[1].u_ram.u_macro (168.8, 2.2)
     -> _191801_ OA211x2 at (222.7, 21.1) -> class_beat[490] D at (223.0, 21.3)

So each of these bits leaves the buffer (33.25 um wide, x = 168.8 to
202.1 um) westwards and comes back east over it, on M5 to M7, to its
register. The wires that cross are the buffer's own read path, not the
decoder's logic as *scc Run place_bank_access* had it. Not tried: turning the second buffer to face east, or keeping
the output register in the channel.

5 Detailed routing
==================

The route stage started on run34's global-route database at 8 threads,
bounded at 13 rounds (flow/config.tcl). Its first round took 74 min 30 s
(cpu time 9 h 10 min, peak 47.8 GB), against 30 min 46 s for run28's
first round at the same thread count, so this machine routes about 2.4
times slower, and nothing else ran beside it. The first round left about
what run28's did:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 81532.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    476      0   2005      0    753      0    155      0
   EOL                  0   3324      0    251      0    249      0    203      0    296      0     92
   Metal Spacing      694   1124      0    808      0    616      0    973      0  10874      0    308
   Recheck             16  10748      0   7853      0   3343      0    972      0     81      0     34
   Short                0   3631     46    672     18   2218    310    673    180   1504     18    506
   eolKeepOut           0  19561      0    993      0   1420      0   1711      0   1814      0      8

The second round took 91 min 59 s, with up to 10 GB in swap, and left
10,561 violations (run28: 11,008 after 33 min 31 s), most of them M2
end-of-line keep-out (3,246) and M6 spacing (2,587):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10561.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    120      0     63      0    124      0     34      0
   EOL                  0    702      0     56      0     84      0     16      0     28      0      9
   Metal Spacing      289    118      0    319      0     73      0    131      0   2587      0     46
   Recheck              6    424      0    327      0     43      0      2      0      0      0      0
   Short                0    282      4     38      0     87      3     39      2    288      2    170
   eolKeepOut           0   3246      0    209      0    318      0     86      0    174      0     11

Both rounds wrote their databases (5_route_rounds/drt_iter0.odb and
drt_iter1.odb). The pass ended during the third round, which stopped the
router; ``ROUTE_FROM_ROUND=1`` with ``ROUTE_MORE`` goes on from the second
round's database. So run34 has no routed database yet, and the
base of record for sign-off stays run28, whose figures are in
*scc Run route_detail*.

6 Not run
=========

- Rounds 3 to 13 of run34's detailed routing, its final stage, the routed
  repair stage, the ECO and the whole sign-off run on run34.
- run35's stages at 8 threads; it ran at 6, beside run34.
- A placement that turns the second read-return buffer to face east, or
  keeps the L2 read unit's output register in the decoder's channel.
