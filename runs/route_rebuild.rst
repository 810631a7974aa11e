=====================================================================
Run route_rebuild: the committed flow from an empty build folder
=====================================================================

1 Runs
======

The build folder was empty at the start of this pass, so every stage ran
again from the committed files.

- run34 is the committed flow at 8 threads: commit d7c2316 through
  placement, and commit 0c7f31e with the stitching fix of section 2
  (commit after it) from the tree on. It is run29's flow (the scan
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

5 Detailed routing and final stage
==================================

To be filled from the run.

6 Not run
=========

- run35's tree, hold repair and global route at 8 threads; it ran at 6.
- The routed repair stage, the ECO and the whole sign-off run on run34.
