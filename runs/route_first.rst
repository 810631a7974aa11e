============================================================
Runs route_first: first routed pass, GDS and sign-off
============================================================

1 Runs
======

The first routed pass (run11) starts from run9's hold database
(runs/backend_first.rst), whose RTL is the frozen RTL of commit d1a66fa,
and runs the committed stages from a copy of the flow folder at 8 threads.
Two side runs judged changes for the next pass.

=========== ========================== ========================================
Run         Start                      Stages
=========== ========================== ========================================
run11       run9's 4_hold.odb          5_global (3,704 s), 5_route, 6_final
run12       run9's 3_place.odb         4_cts with the SRAM clocks one level up
run13       run9's 2_floorplan.odb     3_place with the merge fenced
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
database, removed 9,984 shapes, and detailed routing started again.
