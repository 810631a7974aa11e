===================================================================
Run queue_copy: the bank pairs' queues placed beside their macros
===================================================================

1 Aim
=====

run38 to run43 (runs/queue_route.rst) traced the global-route overflow of
the write-queue RTL to the queue entries: every pair's 512 entry flops lay
along the whole bank row around its middle, and 512 wires a pair ran back
along the row to the pair's write pins. This record gives the trials that
tried to place each pair's entries beside its own macros, first by
placement alone on the RTL of run43, then by an RTL that holds each
entry's word twice.

All runs use 6 threads. The probes are scripts/gr_probe.tcl at half of M2
to M7 kept with five extra rounds, as in runs/queue_route.rst, where the
placed database of run39 (the global placement of the committed flow)
read 63,847 with 2,592,604 um of wire, and run36, the RTL without the
queues, 22,154.

2 Placement trials on the RTL of run43
======================================

A pair's cells were its own registers (the names under gen_bank[b]) and
the cells that they won outright within two rounds of the fence votes of
flow/regions.tcl, with a tied vote giving no pair: 1,841 to 1,956 cells a
pair before repair (1,386 for pair 3), 279 to 331 um2 of cells. With ties
given to the first unit, pair 3 took 3,714 cells.

============ ============================================================
Trial        Result
============ ============================================================
run44        Each pair fenced in the 8 um channel between its two macros
             during global placement (672 um2 a fence). The placer counts
             the whole block's fixed cells, 1,797.7 um2 of taps, against
             every region (GPL-0017, utilization -34% in each pair's
             region); the pairs' overflow stayed at 1.58, and placement
             stopped on GPL-0307 at iteration 610.
run45        Each pair fenced in a band 16 um deep below it, the merge
             fence lowered and widened to make room: the same GPL-0017
             figures, the pairs' overflow stayed at 1.57, and HPWL had
             reached 31.5 m at iteration 1,570 when it was stopped.
pm43         run43's placed database, each pair's cells packed into its
             channel at 60% and held there, the channel's other cells
             moved below it, then legalized: probe 938,419, 3,720,661 um.
b16          As pm43, but into a band 16 um deep below each pair at 60%:
             probe 905,173, 3,810,410 um.
b24          A band 24 um deep at 45%: probe 1,017,964, 3,923,181 um.
i16          As b16, with the band's other cells taken off and put back by
             an incremental global placement, which re-spread every free
             cell (382 iterations): probe 582,418, 3,370,941 um.
============ ============================================================

Every packing made the route worse, by factors of 9 to 16. In b16's
picture (runs/pictures/pack_b16.png) the cells moved out of the bands fill
whole rows below them, and in every packed trial the entries' forwarded
words still ran from the bands to the merge and their data from the S6
register, so the packing moved the long wires without removing them, and
crowded M2 (88 to 106% of M2 used, against 62%). The channel holds few
vertical tracks for the entries' nets. The flow runs of the packing
(run46, channels, and run47, bands) were stopped once the probes read
these figures, and the packing is not in the flow. run47 was the first
run with placement split into a global-placement stage (3_gpl.odb, 1,117
s) and a repair stage, which the flow keeps.

3 An entry's word held twice
============================

The entry register served both the pair's SRAM writes and the forwarding
to the merge, and that second load, with its data from the S6 register,
pulled it to the middle. The RTL now holds each entry's word in two
registers loaded at the same edge under two clock gates with the same
enable: the entry proper feeds only the pair's write data select, and a
copy feeds only the forwarding. The copy has no load near the pair, and
the entry none near the merge, so the placer is free to put each where its
one load is, while the S6 register's net, which already reaches every
pair's write select, carries the data to both. Each copy has its own
clock gate with the entry's enable, so that each gated clock net stays
where its registers sit; synthesis keeps equal flops apart in any case
(runs/synth_flop_names.rst). The change adds 2,048 flops and 8 clock
gates.

The function checks of the sign-off command pass on this RTL (lock,
design, bench 15 of 15, coverage with lines 99.56% and branches 99.13%,
mutants 29 of 30 with the same survivor in scc_merge.sv and 20 of 20 in
control logic), and the table gives its layout figures. Probes of a
global placement (g47, g48, g49) route the unrepaired, unlegalized
database of the global-placement stage, so they compare with each other
and not with the probes of placed databases above.

=============================== ================ ================ ================
Figure                          run47 (RTL of    run48 (entry     run49 (run48,
                                run43)           copies)          merge fence
                                                                  16 um lower)
=============================== ================ ================ ================
Cells synthesized               179,181          181,528          181,528
Global placement                1,117 s, 764     1,299 s, 762     1,287 s, 759
                                iterations       iterations       iterations
Probe of the global placement   59,566           88,517           70,221
                                (M4 21,512,      (M4 36,152,      (M4 32,015,
                                M6 25,263)       M6 31,823)       M6 23,989)
Wire in the probe               2,548,331 um     2,539,650 um     2,413,373 um
Placed WNS, TNS (SS, ideal      -147.4 ps,       -117.9 ps,       not placed
clocks)                         -17.4 ns (run50) -75.5 ns         
=============================== ================ ================ ================

run49 keeps the copies and lowers the top of the merge fence by 16 um,
widened to 190 um to keep its area (44% full), so that a free band runs
below the bank row for the pairs' own cells. The copies filled that band.
The same fence on the committed RTL (run51, 994 s, converged at iteration
758) made the probe of its global placement 153,337 (M4 64,406, M6
43,333, M2 42,243; 2,530,871 um) against 59,566 for run47, so the lower
fence did not land either; its repair stage was stopped.

4 Cause
=======

The copies went where their one load is: in run48 at y = 119 um on
average, low in the bank row beside the read pins, and in run49 into the
free band (y = 103 um). The entries did not go to their own pairs: their
mean x is 174 to 214 um with a deviation of 74 to 85 um in both runs, as
before. They follow the cells that drive the pairs' write data pins,
which are themselves spread along the whole row. In run47's global
placement, the 128 drivers of one SRAM's write pins have a mean x of 163
to 235 um and a deviation of 48 to 79 um, and in run49 of 167 to 216 um
with 40 to 65 um, for SRAMs at x = 112 to 294 um; most of them are
BUFx6f and BUFx10 buffers and AO221 selects. The write pins stand 39 to
76 um above each SRAM's lower edge, facing the 8 um channel of its pair.
With the merge fence below the row and the port band above it, the only
room near those pins is the channels and the ends of the row, which hold
far fewer cells than the four pairs' write selects and entries, so the
placer spreads them along the row without regard to pair, and every pair
sends its write data back along the row to its pins.

The copies therefore moved the forwarding wires without shortening the
entries' wires, and added 2,048 flops to the same area, which raised the
probe of the global placement from 59,566 to 88,517. The copy RTL did not
land.

5 The committed flow in two stages
==================================

run50 runs the committed flow, with placement in two stages, on run43's
netlist. Its global placement (1,015 s) finished at iteration 764 as
run43's and run47's did, and its placed database equals run43's figures:
171,562 cells, 24,292.6 um2, setup -147.4 ps, TNS -17,425.1 ps, hold
+25.0 ps (runs/pictures/place_run50.png). Its repair stage took 3,295 s
beside two other runs; alone, run48's took 1,714 s.

6 Not run
=========

Detailed routing, the final stage, the whole sign-off run and the ECO of
the RTL with the write queues; the tree and the routes of this pass's
placements.
