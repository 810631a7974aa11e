============================================================
Runs route_first: first routed pass, GDS and sign-off
============================================================

1 Runs
======

The first routed pass (run11) starts from run9's hold database
(runs/backend_first.rst), whose RTL is the frozen RTL of commit d1a66fa,
and runs the committed stages from a copy of the flow folder at 8 threads.
Three side runs judged changes for the next pass.

=========== ========================== ========================================
Run         Start                      Stages
=========== ========================== ========================================
run11       run9's 4_hold.odb          5_global (3,704 s), 5_route (stopped)
run12       run9's 3_place.odb         4_cts with the SRAM clocks one level up
run13       run9's 2_floorplan.odb     3_place with the merge fenced
run14       run9's 1_synth.v           2_floorplan to 4_hold, committed flow
=========== ========================== ========================================

2 Global routing
================

With the per-layer reserve of runs/backend_first.rst, section 7, global
routing of run11 converged after 18 of its 30 extra rounds, in 26 minutes:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1522063        677948           44.54%             0 /  0 /  0
   M3             2038888        883029           43.31%             0 /  0 /  0
   M4             1902516        658098           34.59%             0 /  0 /  0
   M5             2011106        507832           25.25%             0 /  0 /  0
   M6             1957113        508240           25.97%             0 /  0 /  0
   M7             1642492        186754           11.37%             0 /  0 /  0
   Total         11074178       3421901           30.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2370562 um

Setup at SS on global-route parasitics fell to -535.4 ps (TNS -410 ns),
against -57.2 ps on placement parasitics after hold repair. The repair that
follows in the stage (repair_design: 594 buffers on 355 nets with slew
misses; hold repair at SS and FF on 834 endpoints) left setup at -420.6 ps,
TNS -318 ns, and hold at -3.9 ps.

Every one of the 200 worst endpoints is an SRAM write-data pin (wd_in of the
bank macros) or a register of the merge's fold. The worst path runs from the
decoder's fill_entry register through the select of bank 0's write data:

.. code-block:: text

   113.13  660.14 v fill_entry[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    60.28  720.43 ^ _175606_/Y (NOR2x2_ASAP7_75t_R)
    42.82  763.25 ^ place45051/Y (BUFx6f_ASAP7_75t_L)
   121.56  884.81 ^ place45046/Y (BUFx5_ASAP7_75t_L)
   217.53 1102.34 ^ place45044/Y (BUFx2_ASAP7_75t_L)
   164.72 1267.06 ^ _178392_/Y (AND2x2_ASAP7_75t_R)
   483.29 1750.35 ^ _180776_/Y (AO221x1_ASAP7_75t_SL)
    35.13 1785.48 ^ place36695/Y (BUFx6f_ASAP7_75t_L)
    62.22 1847.70 ^ _180777_/Y (OA21x2_ASAP7_75t_R)
     4.70 1852.40 ^ u_bank_arbiter.gen_bank[0].u_staging.u_macro/wd_in[28] (fakeram_256x128)
   -535.37   slack (VIOLATED)

The cells of that path stand in three different bank channels: the AND at
x = 271 um (channel 3) drives loads at x = 223, 182 and 270 um, and the
AO221 in channel 1 feeds the OA21 in channel 0 through a buffer 41 um away.
The write-data selects of each bank pair are spread over the channels of
other pairs, so their nets cross the macros east-west, where only M6 is
free, and the rounds that removed the overflow lengthened them.

For comparison, three rounds on run9's placement alone (no clock tree, no
hold buffers, ideal clocks) left 828 overflow and 2,050,279 um of wire, and
set setup at -76.1 ps on global-route parasitics against -3.6 ps on
placement parasitics.

3 Detailed routing
==================

The first detailed route of run11 stopped in its first round:

.. code-block:: text

   Failed to find a path between pin u_bank_arbiter.gen_bank\[1\].u_pointer.u_macro/ce_in and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net net34219 in worker of routeBox ( 183540 183540 ) ( 187530 187530 ).

The VDD strap on M9 at x = 186.16 to 187.36 um lies over the pin edge of
pair 1's pointer bank (x = 186.4 um), and its stacks onto the SRAM's M4
supply pins stand every 0.77 um up that edge, 0.1 um inside it, beside the
signal pins. The floorplan stage now removes every stack piece narrower than
2 um within 1.5 um of an SRAM's pin edge (flow/sram_edges.tcl); the straps
further in still feed each SRAM. The same script, run on run11's global
database, removed 9,984 shapes, but detailed routing stopped again at the
same pin and the same access point, so those stacks were not the cause. The
clearing stays in the floorplan, since the stacks stood 0.1 um from signal
pins, but it has not been shown to help.

The worker's routing box, 183.54 to 187.53 um in x and y, ends 6 nm above
the pin (187.500 to 187.524 um), and the access point it could not reach lies
on its west edge, west of a VSS stack of the core grid (M2 to M9 at x =
183.67 to 184.06 um) and of the tap cells that end the channel's rows. The
next attempt changed only the router's seed (2 for 1). It stopped in the
same round at ten pins of the held-quad SRAMs instead, each time on the way
from the pin to the worker's edge along the pin's own M4 row:

.. code-block:: text

   Failed to find a path between pin u_hold_queue.gen_way\[3\].u_ram.u_macro/wd_in[9] and source aps:
   ( 616 485 3 ) (Idx) / ( 19950 112908 ) (coords)

The SRAM pins are 24 nm squares on M4 whose centres lie on the M4 track grid
(offset 12 nm, pitch 48 nm) in the macro's own frame, but the floorplan put
the macro corners on the row grid, which is no multiple of 48 nm. On run11's
database 3,872 of the 4,912 SRAM signal pins lay off the M4 tracks (the
router's DRT-0419 warnings). The floorplan now puts every macro corner on a
multiple of the M4 pitch in y (flow/macros.tcl); on the new floorplan no pin
is off its track. For run11 the same snap moved each macro by 0 to 24 nm in
y, the power grid was built again around them (flow/pdn.tcl), and detailed
routing ran a third time with seed 1. It passed the first round's failing
point and went on.

4 SRAM clocks one level up (run12)
==================================

run9 hung each SRAM's clock pin on the nearest leaf buffer of its own branch,
and its hold skew reached 189 ps. run12 rebuilt the tree on the same
placement and hung each SRAM on the net that drives that leaf instead. After
the tree and its setup repair (SS, placement parasitics):

=========================== ============== ==============
Quantity                    run9 (leaf)    run12 (parent)
=========================== ============== ==============
Setup WNS                   -56.5 ps       -87.1 ps
Setup TNS                   -11.0 ns       -30.8 ns
Hold WNS, before repair     -72.0 ps       -146.1 ps
Setup skew                  190.6 ps       217.1 ps
Hold skew                   -188.6 ps      -267.7 ps
=========================== ============== ==============

Clocking the SRAMs earlier made both setup and hold worse: the worst hold
paths run out of the SRAMs, whose read data now launch earlier, rather than
into them. The change was not taken, and run12 was stopped before hold
repair. The skew that costs most lies in the tree itself: in run9, registers
behind a clock gate clone arrive about 100 ps after the ungated registers
that they feed (section 2 of runs/backend_first.rst).

5 Merge fence (run13)
=====================

run9's placement put the merge's control west of the bank row and its
datapath registers in the bank channels (their mean position lies inside the
row), the encoder south-east and the tile table south-west, so that bank
data and write selects cross the macros. With the fence of flow/regions.tcl
(the merge's 25,480 cells, 3,485 um2, fenced in 8,320 um2 south of the middle
of the row during global placement only), run13 placed the same netlist
with the merge south of the row, the encoder east and the decoder
south-east, and left the channels almost empty.

Each placement was then routed globally for three rounds, with the reserve
of section 2, and timed on global-route parasitics with ideal clocks:

=============================== =============== ===============
Quantity                        run9            run13 (fenced)
=============================== =============== ===============
Placed setup WNS                -3.6 ps         -90.6 ps
Placed setup TNS                -7.4 ps         -4.3 ns
Overflow after three rounds     828             334
Wire length                     2,050,279 um    1,993,023 um
Setup WNS, global route         -76.1 ps        -60.0 ps
Setup TNS, global route         -22.6 ns        -12.4 ns
=============================== =============== ===============

Placement parasitics rank the two placements the wrong way round: they do
not see the detours over the macros. On global-route parasitics the fenced
placement is better on every figure, so the fence was committed, and run13
went on to the clock tree and routing from its placement, with the SRAM pin
edges cleared as the floorplan now does (9,984 shapes).

6 Detailed routing of run11
===========================

With the macros on the track grid, run11's detailed routing (8 threads, a
copy of the flow with the round limit set to 1) finished its first round in
80 minutes and went on into a second round, which was stopped; no routed
database was written. The first round's own
lines:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 115542.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1027      0    533      0    304      0    206      0
   EOL                  0   5439      0   1411      0    858      0    244      0    122      0    174
   Metal Spacing      803   2042      0   5058      0    687      0   1726      0   4602      0    494
   Recheck             27  12341      0   8076      0   2438      0   1162      0    436      0     50
   Short                0   8095    264  14215     91   1439     97    786    167   1254    269    561
   eolKeepOut           0  26820      0   3881      0   4591      0   1085      0   1397      0    269
   [INFO DRT-0267] cpu time = 09:53:06, elapsed time = 01:20:04, memory = 42283.33 (MB), peak = 46504.25 (MB)
   Total wire length = 2032783 um.

The router needed up to 46.5 GB at 8 threads, so nothing else of size can
run beside it on this machine; a run of the side placement beside it was
paused and swapped out. The first round alone takes 80 minutes, so a full
detailed route of this block needs the machine to itself for several hours.

7 The next pass (run14)
=======================

run14 runs the committed flow from the floorplan on run9's netlist: the core
fixed at RTL freeze, the macros on the track grid, the pin edges cleared,
the merge fenced, and the SRAM clock buffers. Placed at 4 threads, it read
-144.0 ps (TNS -95.0 ns) on placement parasitics, with 167,153 cells and 7.0%
SLVT. After the tree and its setup repair:

.. code-block:: text

   [INFO FLW-0034] Mean clock arrival at 23140 registers: 564.3 ps.
   [INFO FLW-0036] u_bank_arbiter.gen_bank\[0\].u_pointer.u_macro clock arrival 577.5 ps against 564.3 ps.
   [INFO FLW-0036] u_bank_arbiter.gen_bank\[3\].u_pointer.u_macro clock arrival 551.2 ps against 564.3 ps.
   [INFO FLW-0036] u_hold_queue.gen_way\[3\].u_ram.u_macro clock arrival 642.8 ps against 564.3 ps.
   [INFO FLW-0036] u_l2_write.gen_half\[1\].u_ram.u_macro clock arrival 694.7 ps against 564.3 ps.
    225.29 setup skew
   -291.35 hold skew
   wns max -225.71
   tns max -114472.27

Hold repair at SS and FF then added 6,450 hold buffers and left hold at
+1.4 ps and setup at -226.0 ps (TNS -112.3 ns): on this tree, unlike run13's,
hold repair did not cost setup.

The eight bank SRAMs and the class cache arrive within 14 ps of the mean.
The SRAMs behind clock gates (held quads, read and write buffers) arrive 33
to 79 ps late, since their own branch starts at a gate clone; the second
write buffer, at 695 ps, was fed from the first one's new buffer, which the
script no longer allows. The skew that remains is the tree's own: the
registers behind the 338 clock gate clones arrive late against the ungated
ones, and setup after the tree (-225.7 ps) is worse than run9's (-56.5 ps).

8 Next
======

- Balance the gated branches against the ungated tree: clock each gate
  clone early enough that its registers arrive at the mean, then let hold
  repair work on a tree with less than 100 ps of skew.
- Route run14 (or its successor) globally and judge it on global-route
  parasitics against run11's -420.6 ps before any detailed routing.
- Give detailed routing the machine to itself at 8 threads, with a round
  limit that leaves time for the final stage, the GDS and the sign-off run.
