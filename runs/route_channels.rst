==================================================================
Run route_channels: what crosses the bank row, and the read gating
==================================================================

1 Runs
======

This pass finds what makes up the demand under the middle of the bank row
(*scc Run route_bankrow*, section 8), and judges two fixes at global
routing with half of M2 to M7 kept. All placements ran at 8 threads and
all global-route probes at 4, on a new machine with an empty build folder.

=========== ==================================== =============================
Run         Change                               Stages
=========== ==================================== =============================
run24       none (commit 14e41c0)                placement, probe with cut
                                                 lines, two detailed rounds
                                                 (section 5)
run25       bank read data gated by reader (RTL) placement, probe with cut
                                                 lines, tree, hold repair,
                                                 probe, two detailed rounds
                                                 (section 6)
run26       bank channels without rows or taps   placement, probe
run27       run25's RTL with run26's channels    placement, probe
=========== ==================================== =============================

The probe is scripts/gr_probe.tcl. It reads a placed database, routes it
with the flow's layers and reserves and five extra rounds (PROBE_ROUNDS),
and lists every net whose guide crosses a given line on a layer of the
crossing direction,
with its pins, driver, SRAMs, ports and the units of its named cells.
scripts/cut_tally.py counts that list, and scripts/congestion_map.py tallies
the router's congestion report as before. run24's placement equals run21's
and run23's to the last digit (-42.8 ps, -3.2 ns, 166,867 cells), and its
probe gave run21's 41,460 overflow and 2,226,707 um of wire again.

2 What crosses the row edge
===========================

The bank macros span y = 104.2 to 188.2 um and x = 112.3 to 294.0 um. The
following table counts the nets whose vertical guides cross y = 103 um,
just below the macros, between x = 110 and 300 um, on run24's probe.

================================== =======
Nets crossing y = 103 um           run24
================================== =======
touching a bank SRAM pin           1,441
L2 read data                       434
merge and encoder registers        43
no named cell (logic)              1,898
in all                             3,819
with pins within 20 um in y        2,405
================================== =======

By layer the crossings are 1,522 on M3, 1,643 on M5 and 1,080 on M7. Per
10 um of x the crossings reach 473 (x = 220 to 230 um) against 321
tracks at half reserve, and the densest bins lie under the channels of
pairs 2 and 3 and under the pointer bank of pair 3.

The channels themselves held logic from every unit. The following table
gives run24's cells inside each channel, between the two macros of a pair
(84.0 um high, rows 8 um wide inside the halos).

======== ===== ============= =========== ======================================
Channel  Cells Area (um2)    On an SRAM  Named registers among them
                             net
======== ===== ============= =========== ======================================
pair 0   1,813 277           24          class cache valid bits, hold queue
pair 1   1,902 270           127         encoder beat state
pair 2   2,762 395           475         encoder land_bank, and 522 AO221 cells
pair 3   1,207 169           17          encoder accumulator and buffers
======== ===== ============= =========== ======================================

The counts leave out the 638 to 663 tap cells of each channel.

3 Channels without rows
=======================

run26 took the rows and taps out of the four bank channels, so that no cell
could be placed there and their wires would leave the space to the SRAM
pins. A placement blockage could not be used for this, because global
placement counted the blockages' 4,032 um2 into the merge fence as fixed
area and stopped (GPL-0301, 198.6% in the fence).

It made the block worse. The logic moved south of the row, placed setup
fell to -376.9 ps (TNS -406.5 ns) on the path from the encoder's beat head
through the bank grant into the arbiter's wait counters, and both probes
stopped in the second or third extra round:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (493, 249) usage=65535 limit=3400

Probes of one extra round then compared the three placements:

============================ ============ ============ ============
Figure, one extra round      run24        run26        run27
============================ ============ ============ ============
Overflow at half reserve     87,851       124,721      114,313
Wire                         2,073,246 um 2,254,189 um 2,290,619 um
Placed setup at SS           -42.8 ps     -376.9 ps    -321.0 ps
Placed setup TNS             -3.2 ns      -406.5 ns    -532.4 ns
============================ ============ ============ ============

The cells in the channels have their nets whether they sit there or not,
and with the channels empty the same nets run longer. The channels keep
their rows.

4 Bank read gating
==================

Each bank's 256 read bits went to the merge's 4:1 select and to the
encoder's four position selects, so every bank bit had five select inputs
to reach. run25 gates each bank's word by a registered flag of the reader
that it served and ORs the gated words per reader, the merge and each of
the two encoder lanes (design review, section 4). Synthesis gave 170,925
cells against 175,980. The probe of run25's placement:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1085753        566319           52.16%             4 /  1 / 3760
   M3             1312594        720623           54.90%             1 /  6 / 1992
   M4             1120218        616988           55.08%             5 /  1 / 8797
   M5             1108215        508021           45.84%             1 /  5 / 3966
   M6             1014960        492454           48.52%             5 /  1 / 13122
   M7              854083        217311           25.44%             0 /  5 / 2074
   Total          6495823       3121716           48.06%            16 / 19 / 33711
   [INFO GRT-0018] Total wirelength: 2184808 um

=============================== ============ ============
Figure                          run24        run25
=============================== ============ ============
Cells after synthesis           175,980      170,925
Placed setup at SS              -42.8 ps     -97.7 ps
Placed setup TNS                -3.2 ns      -41.6 ns
Overflow at half reserve        41,460       33,711
Wire                            2,226,707 um 2,184,808 um
Under the row middle, vertical  13,530       6,978
Read channel region, horizontal 3,238        3,655
Crossings of y = 103 um         3,819        3,253
=============================== ============ ============

The vertical overflow under the middle of the row halved, and the bank
SRAM nets crossing the row edge fell from 1,441 to 1,084. The horizontal
overflow moved to the read buffers' channel and to the bank channels of
pairs 1 and 2 (runs/pictures/gr_run25_place_half.png). run25's worst placed
paths are not on the bank read data but on the encoder's bank request into
the SRAM address and on the ingress skid register, and its TNS is 38 ns
worse than run24's. With one extra round, run27 also routed better than
run26 (114,313 against 124,721). The change is kept.

Vertical cut lines on run25's probe then counted the horizontal wires that
remain, as the following table gives.

====================================== ===== ====== ============ ===== ===== =====
Cut line (x, y range in um)            Nets  On a   L2 read nets M2    M4    M6
                                             bank
                                             SRAM
====================================== ===== ====== ============ ===== ===== =====
channel of pair 1 (180, 104 to 188)    1,175 428    177          485   531   372
channel of pair 2 (226, 104 to 188)    1,214 327    0            650   531   308
over the row middle (203, 104 to 188)  614   392    0            6     10    603
decoder channel (157, 0 to 50)         599   0      11           317   267   111
under the row (203, 60 to 104)         1,208 388    0            497   496   327
====================================== ===== ====== ============ ===== ===== =====

Over the middle of the row only M6 is free, and 603 nets cross there,
against 656 tracks at half reserve over the 84 um of the bank macros. 392 of
them are bank SRAM nets, read or write bits on their way along the row,
whose pins lie 20 um or more apart in x. How many of them are read bits was
not counted. The pair 1 channel also carries 177 L2 read nets sideways on their
way from the north pins to the read buffers.

5 First detailed round at half reserve
======================================

scripts/drt_probe.tcl ran two rounds of the detailed router
(PROBE_ROUNDS=1) on run24's probe (41,460 overflow, no clock tree) at 8
threads, to measure what the router makes of
guides at half reserve. Its first round took 22 minutes with a peak of
26.4 GB and ended with 88,836 violations, against 114,000 to 118,000 for the
guides of run16 and run17 at reserves of 0.05 to 0.3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    855      0   1606      0    688      0    166      0
   EOL                  0   3607      0    339      0    202      0    275      0    189      0    111
   Metal Spacing      700   1121      0   2244      0    430      0   1368      0   3483      0    506
   Recheck             19  12493      0   8123      0   2295      0    620      0    131      0     20
   Short                0   5017     25   6518     27   2218    190    900    129   1019     70   1200
   eolKeepOut           0  23824      0   1009      0   1502      0   1966      0   1512      0    114

M2 holds 46,062 of them, most at the cell pins (end-of-line keep-out
23,824), and M3 18,233. M4 to M7, which carry the overflow of the guides,
hold 16,617. The entry into a full detailed route, a first round below about
20,000, is therefore not met by reserves alone, and no layer's reserve can
be lowered on this evidence from one round.

The router's second round, 24 minutes long, took the count to 17,816:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    104      0     85      0    152      0     46      0
   EOL                  0   1056      0     80      0     97      0     33      0     45      0     13
   Metal Spacing      381    351      0   1120      0     84      0    204      0    188      0    101
   Recheck              4    646      0    442      0     46      0      0      0      0      0      0
   Short                0    955      3   4364      0    129      2     56      4    227      1    593
   eolKeepOut           0   5187      0    275      0    307      0    157      0    247      0     30

The following table places the 17,816 violations of route.drc on the die,
50 um wide and 40 um high a region, north row first.

.. code-block:: text

   y 200     10     19     34     62     64     10      1     30      0
   y 160    125    465    272    342    388     67    196    115      3
   y 120    145    667    156     97    271     44    779    311      0
   y  80    325    597    594   1209   1727   1280    742    344     13
   y  40    424    599    459    481    523    775    444    184      2
   y   0    408    348     72    414    519    466    194      0      0

The densest regions are under the bank row (x = 150 to 300 um, y = 80 to
120 um, 4,216), where the guides overflowed most. Of the 17,816, 6,687 touch
a supply net. 4,322 are M3 shorts against the supply, spread over the whole
die, at the via stacks that join the M2 rails to the M9 straps, and 5,187
are end-of-line keep-outs on M2 at the cell pins. The router thus clears
most of what the guides overflow within two rounds, and what stays is pin
access on M2 and the stacks on M3. Detailed routing still enters only at
zero overflow, and these figures judge the next reserves and placements.

6 Tree and hold repair of run25
===============================

run25's tree and hold repair ran (commit 577a845's RTL, 8 threads):
setup after hold repair is -172.1 ps (TNS -52.1 ns, against -69.9 ps and
-18.0 ns on run21) on the encoder's read request through the bank grant into
the SRAM addresses, launched by the encoder's gated clock at 515.8 ps and
captured by the SRAM clock at 433.0 ps, and hold is +8.5 ps, with chains of
2,895 to 2,896 flops. A probe of run25's hold database, with the tree and
hold buffers in, ended with 39,788 overflow (M6 15,793, M4 10,167), against
48,770 on run23's. Its global-route stage was not started, because it
cannot end while the block overflows (*scc Run route_bankrow*, section 9).

The detailed probe then ran on that probe's guides, with the tree and the
hold buffers in, at 8 threads. Its first round took 35 minutes with a peak
of 47.8 GB, which went into swap, and left 82,198 violations against
run24's 88,836, in the same classes:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    646      0   1539      0    671      0    220      0
   EOL                  0      0   3359      0    431      0    230      0    227      0    198      0    135
   Metal Spacing      564      0   1063      0   2534      0    387      0   1290      0   3742      0    486
   Recheck             18      0  11342      0   7589      0   2741      0    860      0    145      0     15
   Short                0      2   3150     68   6835     35   1860    233    737    163   1113     66    726
   eolKeepOut           0      0  21354      0   1153      0   1198      0   1376      0   1551      0    145

The second round, 40 minutes long, took the count to 14,403, against
17,816 on run24, with 4,527 M3 shorts and 3,822 M2 end-of-line keep-outs
the largest classes:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    106      0     71      0    126      0     25      0
   EOL                  0    735      0     78      0     75      0     35      0     32      0      9
   Metal Spacing      332    153      0   1083      0     54      0    164      0    206      0     60
   Recheck              4    495      0    391      0     50      0      0      0      0      0      0
   Short                0    294      1   4527      0     84      2     40      2    207      2    255
   eolKeepOut           0   3822      0    242      0    279      0    144      0    202      0     15

7 Not checked
=============

The detailed probes ran two rounds each, on run24's placement without a
clock tree or timing repair and on run25's tree-built database, so
convergence to zero is not shown, and the violations of run25's probe were
not placed on the die.

No probe reached zero overflow, so the detailed router has not routed a
placement to the end at half reserve. Each figure comes from one placement,
and placements of the same netlist with other settings have differed by
several thousand in overflow. The GRT-0229 stop of run26 and run27 was not
traced.
