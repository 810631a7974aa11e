==============================================================
Run queue_route: the write-queue RTL to global route, and why
==============================================================

1 Runs
======

run38 (commit ff351f5, the RTL at the head of this pass, 8 threads) went
on from its placed database through the tree, hold repair and the
global-route stage. Its global route overflows almost three times as much
as the RTL without the queues did, so detailed routing was not started.
The runs that followed look for the cause at placement, each from run38's
netlist or a new synthesis, at 6 threads, with a global-route probe
(scripts/gr_probe.tcl, half of M2 to M7 kept, five extra rounds, 3 or 4
threads) of the placed database.

========= ========================================================== ==========
Run       Change against run38                                       Commit
========= ========================================================== ==========
run36     placed database of the RTL without the queues (reference)  fea8c42
run39     S6 bank write register in the merge fence                  48e7794
run40     run39, and the L2 write buffer's empty and full registered not landed
run41     run40, and each pair's merge read word kept as a net       not landed
run42     run41, and the queue entries in the merge fence as well    not landed
run43     run39, with placement repair bounded at 3,000 iterations   c4a1310
========= ========================================================== ==========

Several runs shared the 15-core machine, so the stage times are longer
than a run alone.

2 run38 after the tree and at global route
==========================================

The following table gives run38's stages after placement.

=========== ======== ===================================================
Stage       Time     Result
=========== ======== ===================================================
4_cts       3,175 s  setup -224.56 ps, TNS -122.4 ns
4_hold      566 s    3,146 hold buffers, setup -224.61 ps, hold +5.63 ps
5_global    8,401 s  overflow 86,990 at half reserve, 2,783,451 um;
                     after slew and load repair on global-route
                     parasitics setup -704.1 ps, TNS -1,487 ns,
                     hold -35.3 ps
=========== ======== ===================================================

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1076925        688987           63.98%             5 /  0 / 12971
   M4             1119378        750160           67.02%             5 /  1 / 31596
   M6             1016756        612038           60.20%             6 /  1 / 35073
   Total          6897640       3991560           57.87%            19 / 17 / 86990

The last comparable stage, run34 on the RTL before the repairs, read
33,683 and 2.36 m. The congestion map (runs/pictures/gr_run38_global.png,
scripts/congestion_map.py) puts the horizontal overflow over the bank
macros at x = 100 to 300 um, up to 2,034 in the block at x = 150 to
200 um, y = 160 to 200 um, and the vertical overflow along the row's south
edge. Most of the stage's time went into the resizer's
incremental routing over the overflowing guides (1,869 slew misses, 2,661
buffers). The clock spacing rule went onto 1,849 clock nets above 2,696
leaf nets as the stage ended (FLW-0041). Detailed routing, the final stage
and sign-off were not run, because the guides overflow on 2.6 times as
many edges as in run28, whose route had not converged after 13 rounds.

3 Cause
=======

Probes of the two placed databases with the same flow give the
following figures.

============================== =========== ===========
Figure                         run36       run38
============================== =========== ===========
overflow at half reserve       22,154      68,149
M4 / M6 overflow               5,353 /     23,748 /
                               10,307      29,226
wire                           2,156,492   2,620,556
                               um          um
nets across x = 150 um         534         797
(y 100 to 180 um), from banks  106         324
============================== =========== ===========

Each bank pair's 512 queue entry flops are spread along the whole row.
In run38 every pair's entries have a mean x of 206 to 212 um with a
deviation of 84 to 89 um, while the pairs' macros stand at x = 112, 158,
203 and 249 um. Only 15 to 17% of a pair's entries lie within 25 um of
their mean. Two of an entry's three nets run to the middle of the row,
its data from the S6 bank write register and its forwarded word to the
merge, and only its write select runs to its own pair. The placer
therefore spreads every pair's entries along the row around its middle,
and from there each pair's two entries, 512 wires, run along the row to
that pair's write data pins. Before the queues only the 256 wires of the
S6 register made that trip. Synthesis also joins the entries of different
pairs in the OR that forms the merge's read word, as in this gate of
run38:

.. code-block:: text

   u_bank_arbiter.gen_bank[0].entry_data[325] (223, 151)
     _240118_ OAI22x1 (224, 151) <- gen_bank[3].entry_data[325]

With the entries in the middle, the bank read data of every pair cross
every cut of the row on M6 (324 nets at x = 150 um against 106). The
added 464 mm of wire and the overflow follow from that spread.

The worst placed path of run38 ends on the S6 bank write register
(merge_write_data), which the unit votes of the fence gave to the queue
entries that it drives, so it was placed among them, 223 ps of buffer
and wire from the fold.

4 Changes at placement
======================

The following table gives the placed figures (placement parasitics at SS,
ideal clocks) and the probes.

====== ======== ======== ========= ========== ========= ===========
Run    WNS (ps) TNS (ns) Failing   Global     Overflow  Wire (um)
                         after     placement
                         repair
====== ======== ======== ========= ========== ========= ===========
run38  -178.5   -104.0   2,530     converged  68,149    2,620,556
run39  -147.3   -12.5    263       converged  63,847    2,592,604
run40  -71.9    -19.6    1,045     diverged   46,233    2,474,159
run41  -142.9   -100.5   3,415     converged  stopped   -
run42  -        -        -         diverged   -         -
run43  -147.4   -17.4    615       converged  -         -
====== ======== ======== ========= ========== ========= ===========

run39 names the S6 bank write register in the merge fence
(runs/pictures/place_run39.png). The change is in
flow/config.tcl (fence_members), and placed TNS fell by a factor of
eight. Its worst paths now start at the L2 write buffer's pointers and run
through the producer handshake into the encoder's bank requests and the
bank addresses (960 ps of data path into a pointer macro's address pin).

run39's repair ran 5,500 iterations in a stage of 5,859 s, too long for
CI, so the committed flow bounds it at 3,000 (place_repair_iterations).
run43 is that flow: its global placement equals run39's, and it places at
-147.4 ps, TNS -17.4 ns, in 5,340 s beside other runs
(runs/pictures/place_run43.png).

run40 registers the buffer's empty and full flags from the next pointers,
which takes the pointer compare off that path. All twelve bench runs
pass on it. Placed WNS came to -71.9 ps, but its global placement
diverged and fell back to a snapshot at 19.7% overflow:

.. code-block:: text

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.101679, HPWL increase: 47.2327%.
   [WARNING GPL-0999] Revert to iter:  669 overflow: 0.197 HPWL: 1559412160

Its probe read 46,233, the lowest of these runs, from a spread that
stopped short of the placer's target, with the entries as spread as
before (deviation 78 to 80 um). The placement stage now fails on a
diverged global placement (scripts/check_place_log.sh), and CI places at
the same 6 threads, so the change did not land. The spread of these
figures between near-equal netlists (WNS -71.9 to -147.3 ps) is larger
than the effect of either RTL trial.

run41 adds a kept net for each pair's merge read word, so that synthesis
cannot join one pair's read data and entries with another's. The netlist
keeps the nets, and the twelve bench runs and the sign-off command's
function checks pass on it, but the entries stayed spread (deviation 74
to 78 um), and placed timing came out worse, with its worst paths in the
class cache. Its probe stopped in the third extra round on the router's
edge counter (GRT-0229, usage 65,535), so run41 and run39 were probed
again with one extra round, which read 142,632 and 140,468 (2,282,462 and
2,318,628 um of wire). The kept nets do not lower the overflow, and the
change did not land.

run42 puts the queue entries into the merge fence as well, which fills
the fence to 55% (4,583 um2 of cells in 8,320 um2). Its global placement
diverged and was stopped:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  677 overflow: 0.210 HPWL: 1458305200

The placement log check now also fails on these two messages.

The entries have to sit beside their own pair, with each pair's merge
read word formed there, so that only one 256-bit word a pair runs to the
merge and the write data run to the entries on the net that already
reaches the pair's macros. The placer in use keeps the cells of a region
inside it and all others out, and the channels hold the pairs' own
select and read gates, so that placement needs either regions for those
cells as well or an RTL that puts the queue next to the macros. Neither
was tried.

5 Not run
=========

Detailed routing, the final stage, the whole sign-off run and the ECO of
the RTL with the write queues. The clock spacing rule's cost in detailed
routing is still unmeasured. The per-pair keep and the registered L2
buffer flags stay out of the RTL.
