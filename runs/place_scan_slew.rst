=================================================================
Run place_scan_slew: the placer's worst slack and the scan enable
=================================================================

1 Cause
=======

Global placement runs timing-driven with the scan enable held at 0 by case
analysis and its port buffer left unbuffered, because buffering it inside
the placer stopped run18 with RSZ-2008. Held constant, the net still passed
its slew on to the gates that it feeds. An AOI21 whose B input is the scan
enable (23,181 pins on one buffer) gave a 46 ns slew into an SRAM chip
enable, and the placer's worst slack was read from that:

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -4.369613e-09

   1    2.8 46188.2   39.8  716.1 v _314238_/Y (AOI21x1_ASAP7_75t_R)
   1    9.1 1452.7 4522.9 5239.0 v place32354/Y (BUFx6f_ASAP7_75t_L)
               22.4    3.2 5521.8 v u_bank_arbiter.gen_bank[3].u_pointer.u_macro/ce_in
                           -4708.8   slack (VIOLATED)

The timing-driven net weights scale with each net's slack against the worst
one, so with -4.4 ns at the top the real misses of -0.1 to -0.45 ns got
almost no weight. A higher weight ceiling (-timing_driven_net_weight_max 5)
left global placement bit for bit unchanged, which fits that reading. With
the port buffer also disabled for timing, the same database reads -433.0 ps,
the figure from which run28's placement repair starts.

In run28 the encoder's reader path, the worst after the tree, ran between
the channels of bank 0 and bank 3 and out to a gate beside the decoder:
691 um of wire, 16 logic cells and 10 buffers.

2 Fix
=====

flow/place.tcl disables the scan enable's port buffer for timing around
global_placement, beside the case analysis, and enables it again after.
Nothing else in the flow changes.

3 Runs
======

Every run used run28's synthesized netlist and floorplan, at 4 threads; the
committed flow at 4 threads repeats run28's placement exactly (-97.66 ps,
TNS -41.55 ns, 162,330 cells). The following table gives the placed
figures of the change and of the other candidates tried with it.

================ ================================================ ========== ========== ======== ===========================
Run              Change                                           WNS        TNS        Cells    Worst path
================ ================================================ ========== ========== ======== ===========================
run28            committed flow                                   -97.7 ps   -41.55 ns  162,330  reader to bank 0, 16 logic
                                                                                                 cells and 10 buffers
scanslew         scan enable's port buffer cut from timing in     -18.3 ps   -0.13 ns   162,010  class_write_valid to
                 global placement                                                                l2_write, 5 and 8
reader           reader state and bank arbiter inside the merge   -77.1 ps   -20.83 ns  161,633  ingress skid to tile table
                 fence
scanslew_reader  both                                             -79.8 ps   -9.45 ns   160,526  l2_write buffer_read to
                                                                                                 bank 0, 15 and 7
fence_enc        whole encoder fenced east of the bank row        -257.0 ps  -198.18 ns 164,929  ingress skid to tile table
resethold        unit reset registers held in global placement    -85.9 ps   -30.13 ns  167,644  reader to bank 0, 16 and 9
================ ================================================ ========== ========== ======== ===========================

With the change, the reader path into a bank address has 15 logic cells
and 5 buffers over 280 um and +2.0 ps of slack, and the worst bank address
is -2.2 ps. Placed wire length (HPWL) is 1.480 m against 1.450 m, and
placed hold +24.9 ps against +24.6 ps.

A fence does not help once the placer weighs the right nets: the reader sits
between the bank row, the write path's pointers in the north-east and the
packer, and a fence of any one of them pulls it away from the other two.
Gain-based buffering before placement (-buffer_gain 4) stopped the placer's
rebuffering with RSZ-2008.

The tree and hold repair were run on scanslew
(``make THREADS=4 OUT=build/scanslew hold``, 866 s and 241 s). The following
table compares them with run28.

============================================= ========================= ===========================
Figure after hold repair                      run28                     scanslew
============================================= ========================= ===========================
Setup WNS at SS                               -172.1 ps                 -52.7 ps
Setup TNS                                     -52.06 ns                 -10.45 ns
Setup repair at the tree (start, end)         -189.9 ps, -174.0 ps      -135.9 ps, -33.7 ps
Worst bank address                            -172.1 ps                 -23.7 ps
Reader state to a bank address                -172.1 ps                 -5.2 ps, 4 buffers
Encoder's gated clock after the SRAM clock    82.8 ps                   73.5 ps
Hold WNS, hold buffers                        +8.51 ps, 2,207           +4.87 ps, 2,315
============================================= ========================= ===========================

The worst path after hold repair is now an L2 read data input
(l2_read_data[470] into u_l2_read's write_data[214]), on which hold repair
put two HB4xp67 cells (119 and 163 ps).

4 Mapping
=========

The synthesis script passes ``-D $abc_target`` to ABC, but the kit's ABC
script that it runs has no ``{D}``, and Yosys substitutes ``{D}`` only in its
own script text, not inside a script file, so the target never reaches a
step. The kit's script with ``{D}`` added gave the committed netlist byte for
byte. With the value written into the script (``&nf -D 700``, sizing at 700),
ABC reports the committed mapping (147,728 gates, 977.17 ps before sizing),
because ``&nf`` relaxes only toward a target above the delay that it reaches.
Only the sizing moved, and the zero-wire worst path into the bank addresses
grew from 670.0 to 820.7 ps. No mapping change is taken.

5 Global routing of run29
=========================

run29 is the committed flow with this change (commit f4dc652) from run28's
netlist and floorplan, at 4 threads, through the global-route stage
(``make THREADS=4 OUT=build/run29 global``: placement 1,260 s, tree 783 s,
hold 232 s, global routing 3,130 s). Placement and hold repair repeated the
scanslew figures above exactly. The following table compares the global
route with run28's.

=============================================== ================ ================
Figure                                          run28            run29
=============================================== ================ ================
Overflow at half reserve                        33,078           33,374
Overflow on M6, M4                              13,333, 8,739    14,194, 9,621
Wire length                                     2.32 m           2.37 m
Slew misses before repair, buffers added        1,022, 1,260     1,230, 1,691
Setup at SS on global-route parasitics          -316.8 ps        -336.8 ps
Setup TNS                                       -559.5 ns        -302.7 ns
Hold                                            -32.9 ps         -40.2 ps
=============================================== ================ ================

The change does not touch the overflow. On global-route parasitics the
encoder's request is no longer the worst path; the merge's reset register
is, through a tree of buffers and wire drivers into the sync reset of the
bank write data registers:

.. code-block:: text

   Startpoint: reset_merge$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: merge_write_data[102]$_SDFF_PP0_
   110.02  787.03 v wire54670/Y (BUFx16f_ASAP7_75t_R)
   139.74 1106.26 ^ place46581/Y (BUFx5_ASAP7_75t_L)
   187.86 1675.60 v merge_write_data[102]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
          -336.82   slack (VIOLATED)

Its wire stages take 110 to 188 ps each, which is the detour of routes
around the overflow as much as distance.

6 Not checked
=============

Only run29 was routed, and only globally. The fences and the other variants were
judged at placement only. The hold trade on the L2 read data inputs was not
studied. The figures rest on the SRAMs' typical-only views and are
estimates.
