=====================================================================
Run queue_keep: the pairs' forwarded words kept apart in synthesis
=====================================================================

1 Cause
=======

The write-queue RTL overflowed global routing along the bank row, and the
records up to run62 (runs/queue_floorplan.rst) looked for the cause in the
floorplan. A review of a proposed floorplan change (28 um channels with
the gates that read the bank data in the merge fence,
doc/design_review.rst, section 6) found the cause in the netlist instead:
synthesis had formed the merge's read OR across the pairs, so that 510
OAI22 gates each joined an entry bit of pair 3 with one of pair 0, 1 or 2,
and every such gate had a net that ran between two pairs along the row.
scripts/pair_cones.py follows the entry registers' outputs through the
gates up to the next register or to a pair's forwarded word, and counted
1,302 gates that serve more than one pair in the netlist of run43.

2 Fix
=====

forward_data in scc_bank_arbiter.sv carries a keep attribute, so that
each pair's forwarded word is a net of its own and the OR of the four
words comes after it. The gate-level function is unchanged. The check
now runs after synthesis and fails the stage on a joining gate, and CI
runs it on tests/cases/pair_cones_joined.v, where it must fail. On the new
netlist it reads:

.. code-block:: text

   entry registers: pair 0 528, pair 1 528, pair 2 528, pair 3 528
   PASS build/flow/1_synth.v: every cell after the entries serves one pair

With the kept words the committed flow diverged in global placement right
after its second timing-driven repair at an overflow of 0.194 (run68), as
run52 to run58 had. That repair adds about 17% of cell area at once, so it
now runs at 0.30 (place_reweight_overflow {64 30}), and run69 converged at
iteration 753.

3 Results
=========

All runs are at 6 threads. The probes are scripts/gr_probe.tcl at half of
M2 to M7 kept with five extra rounds and the cut lines of
runs/queue_floorplan.rst. The following table compares run69 with the
committed flow before the change (run50) and the best floorplan trial
(run62).

=================================== ============ ============ ============
Figure                              run50        run62        run69
=================================== ============ ============ ============
Channels                            12 um        28 um        12 um
Read gates in the merge fence       no           yes          no
Forwarded words kept                no           no           yes
Global placement                    764 iter.    752 iter.    753 iter.,
                                                              650 s
Placed WNS (SS, ideal clocks)       -147.4 ps    -104.8 ps    -208.3 ps
Placed TNS                          -17.4 ns     -44.7 ns     -110.3 ns
Probe of the placed database        64,033       60,683       38,073
M2, M4, M6 in the probe             9,423,       6,677,       5,245,
                                    22,237,      16,701,      12,085,
                                    27,540       21,769       15,468
Wire in the probe                   2,590,891 um 2,525,809 um 2,421,477 um
Nets across row_150, row_201        806, 814     647, 774     671, 729
=================================== ============ ============ ============

The probe fell by 41% at the plan's floorplan, all of it on the
horizontal layers (M2, M4 and M6 carry 32,798 against 59,200 in run50). The queue entries still spread
along the whole row (each pair's mean x 210 to 212 um with a deviation of
78 um in run69), so the crossing of the bank data on M6 is lower but not
gone. Placed timing is worse: the worst path runs from the merge's fold
(u_merge.gen_fold[2].compared) through 22 cells into the S6 register
merge_write_data, whose eight entry loads per bit along the row pull it
away from its logic (97 ps in one buffer and 57 ps of wire into its D pin).

4 Other trials
==============

The following table lists the trials that did not go on, each from the
committed flow of run50 with the change given.

====== ================================================ =========================================
Run    Change                                           Result
====== ================================================ =========================================
run63  12 um; every cell on a bank SRAM's signal net    fence 7,341 um2 of cells in 10,400 um2
       and every queue entry register in a merge fence  (71%); placed -752.1 ps, TNS -4,870 ns
       200 um wide; the placer's repairs kept no cells
run64  run63 on 28 um channels, fence 230 um wide       placed -424.8 ps, TNS -3,238 ns; placed
                                                        probe 1,050,931 (M2 108% used)
run65  run63 with the placer's repairs kept             diverged
run66  28 um; the 2,048 gates that read bank data in    probe of the global placement 47,801;
       the merge fence (160 um)                         placed -173.9 ps, TNS -63.9 ns; after tree
                                                        and hold -191.1 ps, TNS -136.3 ns, hold
                                                        +6.8 ps; first global route 66,139
                                                        (stopped)
run67  run66 with a fence 230 um wide                   diverged
run68  kept forwarded words, committed flow             diverged
run70  kept forwarded words, run66's floorplan and      diverged
       fence, repairs at {64 30}
run71  kept forwarded words on 28 um channels, repairs  diverged (GPL-0323 at an overflow of
       at {64 30}                                       0.249)
====== ================================================ =========================================

Fencing the pairs' logic below the row put 30% of the block's cell area
into the fence, where M2 ran out (108% used in run64's probe), and placed
setup fell to -0.42 and -0.75 ns, with chains of wire buffers on the tile
table's paths. Without the placer's kept repairs (run63, run64) no
buffer was planned for the many nets of high fanout, and the repair after
placement strung buffers along them. A probe of such a global placement
is no guide, since its nets are unbuffered (run64: 921,555).

5 Tree, hold and global routing of run69
========================================

run69 went on from its placement at 8 threads. The tree stage took 1,837 s
and left setup at -254.2 ps, TNS -120.0 ns, on placement parasitics. Hold
repair inserted 3,064 buffers in 249 s and left setup at -256.1 ps, TNS
-122.1 ns, and hold at +4.3 ps (SS and FF). The global-route stage's first
route overflowed by 52,786 at half reserve (M6 20,568, M4 15,078, M2
6,686, 2,619,281 um of wire), against 86,990 for run38 and 33,683 for
run34, with setup at -545.7 ps and hold at -47.9 ps on global-route
parasitics before repair. Slew and load repair then inserted 2,444 buffers in 1,403 nets and resized
496 cells, and left setup at -510.6 ps, TNS -1,032.3 ns, and hold at -54.2
ps (run38: -704.1 ps, TNS -1,486.7 ns, hold -35.3 ps). The stage took
5,154 s, and it put double spacing on M4 to M7 on the 1,956 clock nets
above the 2,772 leaf nets.

6 Detailed routing of run69
===========================

Detailed routing started from the global-route stage's database at 8
threads with the flow's settings. It was stopped for time in its first
round, at 60% with 46,461 violations after 40 minutes and about 43
GB of memory, so no round's database was kept (run28's first round ended
at 80,890 after 31 minutes). Whether the routed clock nets keep double
spacing was not checked.
