============================================================
Runs backend_first: scan, clock tree, hold and global routing
============================================================

1 Runs
======

The stages after placement were brought up on two placements. Each ran the
committed scripts from a copy of the flow folder, at 8 threads (run8) and 5
threads (run9).

=========== ===================== =========================================
Run         Placement             Stages
=========== ===================== =========================================
run8        place_timing_round    4_cts, 4_hold, 5_global (stopped)
run9        place_gate_enables    4_cts (1,265 s), 4_hold (594 s)
=========== ===================== =========================================

2 Scan and clock tree
=====================

Stitching put the 23,140 scan flops of run9 on eight chains of 2,892 or 2,893
flops (run8: 2,885 or 2,886), with the reset synchronizer at the head of
chain 0. Each clock gate was cloned next to its registers (run9):

.. code-block:: text

   [INFO FLW-0032] u_gate_decoder.u_icg: 2132 sinks behind 64 gates.
   [INFO FLW-0032] u_gate_encoder.u_icg: 3772 sinks behind 128 gates.
   [INFO FLW-0032] u_gate_hold.u_icg: 2085 sinks behind 64 gates.
   [INFO FLW-0032] u_gate_read.u_icg: 623 sinks behind 16 gates.
   [INFO FLW-0032] u_gate_registers.u_icg: 224 sinks behind 8 gates.
   [INFO FLW-0032] u_gate_write.u_icg: 2429 sinks behind 64 gates.
   [INFO FLW-0033] 338 clock gate clones added to 6 gates.

In run6 (commit c4d2474, the same scripts) the tree's root sat at the middle
of the bank row's south edge, fed by a trunk of two buffers from the clk pin. Before cloning, on the placement of
commit c4d2474, the six gates were clocked at about 220 ps and their
registers at 370 to 565 ps. With the clones, the registers of run6's tree
arrive between 380 and 495 ps and the clones between 320 and 415 ps.

3 Setup after the tree
======================

The setup repair after the tree is bounded to 800 iterations, because each
one retimes the whole block. The following table gives the figures at SS with
placement parasitics and propagated clocks.

=========== ======================= ========================= ==============
Run         After the tree          After setup repair        Endpoints
=========== ======================= ========================= ==============
run8        -330.7 ps, TNS -138 ns  -221.4 ps, TNS -73.5 ns   3,270 to 2,625
run9        -115.5 ps, TNS -85 ns   -56.5 ps, TNS -11.0 ns    2,881 to 761
=========== ======================= ========================= ==============

At run8 the worst paths were the clock-gate enables, which the RTL of run9
computes a cycle ahead (run place_gate_enables). At run9 the worst path left
is the bank arbiter's wait counter:

.. code-block:: text

       0* | ... | -115.503 |   -19174.7 |   -85378.4 |   2881 | merge_write_data\[230\]$_DFF_P_/D
    final | ... |  -52.432 |   -12306.7 |   -11322.2 |    761 | u_bank_arbiter.wait_count\[18\]$_...

The clock skew left is the spread of the tree itself, about 190 ps between
the earliest gate clone and the latest register in setup, and the SRAM clock
pins, which hang on leaf buffers and arrive up to 140 ps after the registers
that launch their inputs:

.. code-block:: text

    414.73 source latency class_beat[255]$_SDFFE_PP0P_/CLK ^
   -553.83 target latency u_decoder.window[255]$_SDFFE_PP0P_/CLK ^
   -188.61 hold skew

4 Hold
======

Hold repair at SS and FF with the hold buffers freed fixed every endpoint of
both runs. Most endpoints were scan inputs, whose links the func mode does
not time:

.. code-block:: text

   [INFO RSZ-0046] Found 6008 endpoints with hold violations.
       final |       2 |    6463 |            0 |    +1.5% |  10.001 |   0.000 | merge_write_data[1]$_SDFF_PP0_/D
   [INFO RSZ-0032] Inserted 6463 hold buffers.

After legalization run9 holds at +5.4 ps and its setup is -57.2 ps, TNS
-11.0 ns.

The project's own netlist checks ran on run9's netlist after hold repair
(written from 4_hold.odb without taps and fill). The scan shift simulation
shifted a random pattern through every chain in Verilator, and the
four-state simulation in Icarus found every control output known after
reset:

.. code-block:: text

   PASS membership: each of 23140 scan flops is on exactly one chain
   PASS balance: chain lengths 2892 to 2893
   PASS chain 0: 2892 flops, 65 bits shifted through, inverted 0
   ...
   PASS chain 7: 2893 flops, 64 bits shifted through, inverted 1
   SCAN SHIFT PASS
   XCHECK PASS

5 Global routing
================

Global routing of run8 did not converge. With adjustments of 0.5 on M2, 0.35
on M3 and 0.2 above, it was still removing overflow after ten rounds and was
stopped. With 0.25 on every layer it used all 30 of its extra rounds in about
two hours, then dropped the double spacing of one clock net and started 30
more, and was stopped again. A separate run of two rounds on run8's hold
database gave the following overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1639079        701064           42.77%             6 /  1 / 3567
   M3             1979278        891539           45.04%             1 /  6 / 1143
   M4             1698218        636799           37.50%             7 /  1 / 8299
   M5             1643759        444165           27.02%             1 /  6 / 1855
   M6             1526886        519980           34.05%             7 /  1 / 17446
   M7             1278559        137836           10.78%             1 /  4 / 937
   Total          9765779       3331383           34.11%            23 / 19 / 33247

Total usage is only 34%, so the overflow is local. Binned over 25 um, every
overflowing cell of the grid lies over the bank row between x = 125 and
300 um, apart from a few hundred cells near the read-return buffers on the
south edge. Binned
over 4 um across the row, it peaks on the macros just beside their pin edges,
most at the two middle pairs. The named nets among those crossing the
overflowing cells are mostly SRAM read data (16,500 of 22,700), then write
data and the L2 ports.

Each bank channel is 12 um wide, and about 540 SRAM pins face each other
across it. Their nets leave the channel vertically, on M3, M5 and M7, which
give about 580 tracks across 12 um after the adjustment, so the router
spills onto M6 and M5 over the macros next to the pins. The supply via
stacks over the macros are not the cause: with every stack below M8 over a
macro removed, two rounds of the placed run9 gave 18,245 against 20,941.

6 Wider bank channels
=====================

One placement (run10, RTL c642f59) widened each bank channel from 12 to
24 um and held the cells inside the channels to 40% density during global
placement. It was judged by two rounds of global routing on the placed
database, against the same rounds on run9's placement:

=============================== =============== ===============
Quantity                        run9, 12 um     run10, 24 um
=============================== =============== ===============
Overflow after two rounds       20,941          13,193
Placed setup WNS, ideal clock   -3.6 ps         -54.3 ps
Placed setup TNS                -7.4 ps         -1,608 ps
=============================== =============== ===============

The overflow left in run10 lies over the two macros that stand back to back
in the middle of the row (pair 1's pointer bank and pair 2's staging bank),
across their whole width and mostly in the upper half, so it comes from
east-west traffic across the row rather than from the channels. The named
nets there are again mostly SRAM read data. The merge and the encoder each
take every bank's 1,024 read bits through their own 4-to-1 selects, the merge
south of the middle and the encoder in the east, so every read bit of the
western pairs crosses the middle of the row. Because the wider channels
neither cleared the overflow nor kept placed timing within its target, they
were not committed.

7 Track reserve
===============

Each run below routed run9's hold database globally for two rounds, with the
layer adjustments given, at 4 threads (probe script outside the flow):

=================================== ========== ========== ==========
Reserve                             M6         M4         Total
=================================== ========== ========== ==========
0.25 on M2 to M7                    10,326     3,556      18,250
M2 0.5, M3 0.4, M4 0.3, above 0.1   3,855      740        5,309
0.05 on M2 to M7                    249        22         291
=================================== ========== ========== ==========

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2081752        780602           37.50%             1 /  0 /  2
   M3             2487491        960024           38.59%             0 /  1 /  2
   M4             2088820        559691           26.79%             2 /  0 / 22
   M5             2011106        350480           17.43%             0 /  2 / 11
   M6             1957113        452201           23.11%             2 /  0 / 249
   M7             1642492         96465            5.87%             0 /  2 /  5
   Total         12268774       3199463           26.08%             5 /  5 / 291

The overflow follows the reserve on M6, the only horizontal layer over the
macros, almost alone. With a small reserve the demand fits the tracks that
are there, so the detailed router is given the real capacity above M4. The
flow now keeps 0.3 on M2, 0.2 on M3, 0.1 on M4 and 0.05 on M5 to M7, where
pin access crowds the lower layers and only long wires use the upper ones.

8 Next
======

The encoder's bank reads are to be restructured so that fewer bits cross the
row, for example by selecting each lane's word pair by pair along the row,
and the bank channels widened with it. Detailed routing, the final views,
the GDS and the sign-off run were not reached by these runs.
