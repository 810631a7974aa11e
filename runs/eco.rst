==============================================================
Run eco: the late change, from the patches to a trial on run17
==============================================================

1 Cause and fix
===============

The frozen merge forwards the operation result before the write-mask merge,
while the bank gets the merged value (*scc Architecture*, section 10). A quad
that follows another on the same location at a distance of two to four quads
therefore tests and updates bits that the earlier quad's write mask should
have kept. The frozen bench holds back every quad that follows a partial
write mask on its location, so none of its runs saw the fault.

The fix is two patches in ``eco/``, which ``make`` applies to a copy of the
sources under OUT. The RTL patch registers the write-mask-merged staging word
twice, once for the bank and once for the forward path, and drops the
unmasked results and their registers. The bench patch adds the run
``forward_mask``, which lifts the hold-back and sends chains of quads with
partial write masks on one location at distances of one to five quads, with
hits on other locations between them.

2 Bench run
===========

``make eco-bench OUT=build/eco`` builds the bench twice with Verilator, on
the frozen RTL and on the patched RTL, and runs ``+test=forward_mask`` on
each. On the frozen RTL the run fails:

.. code-block:: text

   ERROR cycle 888: tag 11 tile ad089e quad 11 accepted at 882: pass got e138e80286001713 expected 0000000000000000
   ERROR cycle 902: tag 18 tile ad089e quad 11 accepted at 894: pass got 33847819d5e90000 expected 0680fefb29000000
   INFO cycle 3275: 16 tiles compared with L2, 13 differ
   BENCH FAIL: 83 bench errors, 0 L2 errors

On the patched RTL it passes:

.. code-block:: text

   INFO cycle 3275: 16 tiles compared with L2, 0 differ
   INFO cycle 3299: quads 816 hits 800 misses 16 evictions 16 overflows 96
   FIGURE hit_latency_max 8
   BENCH PASS

The sign-off command then ran on the patched sources with the ECO's own
configuration (``signoff run signoff/scc_eco.toml --only design,bench`` and
``--only coverage``, each with its own output folder). design and bench
passed, with the twelve runs of the design on the patched RTL (quad rate
100%, hit latency 6 cycles in the workload), and coverage passed at 99.6% of
lines and 99.0% of branches, with ``forward_mask`` run as the configuration's
extra bench (BENCH PASS). Mutants, equivalence and the layout checks were not
run.

3 Synthesis and cone
====================

The patched RTL was synthesized with the frozen script (392 s, 1.27 GB). The
first patch left the forward copy of the staging word in the register block
without the keep attribute, and synthesis merged the 128 forward registers
into the bank copy, so the netlist had no register of the name that the ECO
changes. The second patch keeps both copies in the kept block, as the pointer
word's already were.

``eco/cone.py`` then walks back from the data pins of the 128 forward
staging registers (``u_merge.distance2_word[0]`` to ``[127]``) and stops at
any net that is also the data net of an unchanged register:

.. code-block:: text

   cone: 128 changed registers, 0 cells, 128 boundary nets

Each forward register takes the data net of its bank copy
(``merge_write_data[i]``), so the change copies no gate. Against the frozen
netlist the registers named ``u_merge.gen_fold[p].unmasked`` disappear (384),
and 128 registers named ``u_merge.gen_fold[p].written`` appear. These are the
candidates 3f of ``s5_candidate_value``, which synthesis named after the
unmasked alias before and after the written alias now, so the ECO finds dead
registers by their readers and never by a name missing from the netlist.

4 ECO trial on run17
====================

``eco/eco.tcl`` ran on a copy of run17's final database
(``/var/cache/scc-build/eco-dev/base``) with ``ECO_UNTIL=global``, at 4
threads. run17 is routed but not signed off, with one round of detailed
routing, so the trial stops after incremental global routing. Earlier
attempts failed, and each failure was fixed:

- FLW-0060: the database keeps escaped brackets in instance names, so no
  register matched by name. Names are now read without the escapes.
- EST-0104 (inconsistent parasitics state) in repair_design and in
  insert_buffer, after global-route parasitics that the base's guides leave
  incomplete (EST-0026 on scan-enable nets). Placement parasitics now stand
  in while buffers go in, and timing is read on global-route parasitics.
- repair_timing worked through the base's 2,479 setup misses, none of which
  it may touch, its hold repair stopped on a held net (RSZ-3009), and
  repair_design stopped where a held load needed a buffer (RSZ-3006). The
  ECO now buffers only the change's own loads that miss.
- The project's scan shift check on the trial's netlist found chains 1 to 3
  tied off (``takes SI from the logic cell eco_206 (TIELOx1_ASAP7_75t_L)``),
  with 4,957 flops on no chain: where two removed registers were neighbours
  in a chain, the one removed first left the other's scan input on its tied
  output. The scan input of a removed neighbour now moves too.
- With every chain joined up, the check failed on balance
  (``FAIL balance: chain lengths 2760 to 2893``), because the removed
  registers lay in chains 1 to 3. The ECO now moves segments of chains across
  the boundary between two bands, from the half of one chain that borders
  the other, until the lengths are 2,860 and 2,861 again.

The following table gives the last trial's figures.

=================================== ==================================================
Item                                run17 trial
=================================== ==================================================
Changed register inputs             128
Gates copied                        0
Registers removed                   256, all ``u_merge.gen_fold[p].unmasked``, candidates
                                    3f+1 and 3f+2 of every fragment
Dead gates kept as spares           1,086 (OA21x2 272, INVx1 134, BUFx2 129, OA211x2 115,
                                    OA222x2 112 and others)
Cells added                         256 TIELOx1, each in a removed register's place;
                                    15 BUFx4 for slew and 2 HB2xp67 for hold
Fill removed                        65, under the 17 buffers
Start cells moved                   0
Nets left to route                  704
Setup slack at the changed          +121.7 ps before, +22.7 ps after the change,
registers (SS, global route)        +28.1 ps after repair
Hold slack at the change's          +28.4 ps before; -10.7 ps after the change, at a
endpoints (SS, global route)        moved chain segment; +10.5 ps after repair,
                                    against a margin of 10 ps
Scan chains (project's check on     8 chains of 2,860 to 2,861 flops, every one shifts,
the trial's netlist)                chains 1, 3, 5 and 7 inverted; SCAN SHIFT PASS
Time, memory                        6 min 44 s, 8.3 GB
=================================== ==================================================

The setup slack at the forward registers falls by about 100 ps, because each
bank copy's data net now also reaches its forward copy beside test and
operation. The slack figures rest on global-route parasitics, which the
base's guides leave incomplete on some scan-enable nets, so they are
estimates. The worst setup slack of the whole block on these parasitics is
the change's own (+28.1 ps), while run17's routed timing is -204.3 ps at SS,
so global-route figures of this database are far from the routed ones.

The sign-off command and the project's own checks then read the trial's
global-route database, through a folder that names it as the ECO's final
database (``-D eco=build/eco_trial -D base=build/base``, each run with its
own output folder). The following table gives what they found.

=================================== ==================================================
Check                               Result on the run17 trial
=================================== ==================================================
frozen (pins, pin order, outline,   first run: placement failed on the 256 removed
placement)                          registers, because the except pattern lacked the
                                    ``$_SDFF_PP0_`` suffix, and ``FILLER_*`` matched
                                    no change (fill is not counted); with
                                    ``u_merge.gen_fold[*].unmasked[*]*``: 5 of 5
                                    items pass
Frozen figures                      cells_added 273, cells_removed 256, cells_moved 0,
                                    cells_resized 0, nets_rerouted 976
goals                               cells_moved (max 0) and cells_removed (max 256)
                                    pass; the bench goals could not be judged in a
                                    run without the bench
structure                           7 of 7 items pass, with the spares and ties
equiv (trial netlist against the    6 of 6 items pass in 209 s, compared with
patched synthesis)                  scan_enable at 0 and scan_out left out
Scan shift (own check)              SCAN SHIFT PASS, chains of 2,860 to 2,861 flops
Four-state (own check)              XCHECK PASS, every control output known after reset
``make eco-bench`` on a bad input   with the bench patch alone, both builds run the
                                    frozen RTL, and the check fails
                                    (``forward_mask fails on the patched RTL``)
=================================== ==================================================

5 Views
=======

``flow/views.tcl`` loaded one corner per session already, but ``set_drive 0``
left the func mode's driving cell on clk, and write_timing_model counted it
into every arc. The view now reads the func SDC with the clock port left out
of set_driving_cell. On run17's database the SS view changed by about 29 ps
in every clock arc:

.. code-block:: text

   run17 view:  values("469.51910");   values("495.81433");
   new view:    values("440.21124");   values("468.09616");

The SS view and the shift mode's SDC were written on run17's database, and
the TT clock report gave an insertion delay of 301.5 to 449.5 ps, with a mean
of 381.4 ps.

6 ECO on run28
==============

``make THREADS=8 OUT=build/eco BASE=build/flow eco`` ran on run28's final
database (commit 9861e84), the first base with a full detailed route (163
router violations left, not signed off). The bench run failed on the frozen
RTL and passed on the patched RTL as in section 2, the patched synthesis
took 282 s, and the cone was again 128 changed registers with no gate
copied. The change itself went as in the run17 trial:

.. code-block:: text

   [INFO FLW-0063] Changed 128 register inputs and added 0 cells.
   [INFO FLW-0064] Removed 256 dead registers, kept 993 dead gates as spares.
   [INFO FLW-0070] Scan chains of 2863, 2864, 2864, 2864, 2864, 2864, 2864, 2864 flops.
   [INFO FLW-0067] Repair round 3: 0 slew, 0 setup and 0 hold misses at the change.
   [INFO FLW-0066] 258 cells added, 256 registers and 6 fill cells removed, 993 spares, 0 start cells moved.
   [INFO FLW-0065] Wires of 0 more nets removed, 785 nets left to route.

On global-route parasitics the change's endpoints went from +117.5 ps of
setup and +24.8 ps of hold in the base to +92.0 ps and +14.2 ps after the
change and its repair (the worst hold endpoint a moved chain segment's
scan input).

The detailed route of the 785 nets stopped 20 minutes in on the same pin
as the base's continued route (section 6 of *scc Run route_detail*), and the
retry of flow/droute.tcl removed that net's wires and went on. The following
table gives its rounds.

======= ========== ========
Round   Violations Time
======= ========== ========
1       3,975      46:41
2       1,200      47:16
3       1,142      0:45
4       1,097      1:26
5       1,093      1:21
6       1,090      1:08
7       1,085      1:09
8       1,072      2:00
9       1,071      1:51
10      1,070      3:43
======= ========== ========

After round 10 the rest were 203 M2 and 167 M3 shorts, 117 and 93
end-of-line keep-out markers on M2 and M3, 126 M6 shorts and smaller counts
on M4, M5 and M7, at 29 to 37 GB. The route had stopped converging (one
violation a round), so it was stopped. The router keeps no database of its
rounds in the ECO, so the run left no routed ECO database, and the final
stage, GDS, views and sign-off of the ECO did not run. The M2 and M3 markers
are new against the base, whose last rounds had none on those layers, so
they come from the rerouted nets and the cells that the change placed
(256 tie cells in the removed registers' places, 2 buffers); where they
sit was not read. The incremental global routes of the ECO that named no
report file wrote their congestion reports to files with unreadable names
in the working folder, so every global route of the ECO and of the routed
repair now names its report.

7 ECO on run28 with bounded rounds
==================================

The ECO's detailed routing now writes each round's database to
5_eco_rounds and ends after the rounds that ``eco_route_iterations`` gives
(12 after the first), so a route that stops converging still leaves a
database, and the final stage, GDS and views follow it. ``make THREADS=8
OUT=build/eco BASE=build/flow eco`` ran again on run28's final database with
the same change as in section 6 (128 inputs changed, 256 registers removed,
993 spares, 258 cells added, 0 start cells moved, chains of 2,863 to 2,864
flops) and the same retry on ``u_encoder.accumulator[731]``'s scan enable
pin. The rounds went as in section 6 and on from there:

.. code-block:: text

   3975 1200 1142 1097 1093 1090 1085 1072 1071 1070 1067 1044 1042

The first two rounds took 22 and 23 minutes (47 in section 6, where a
global-route probe shared the machine), the others 1 to 10 minutes, and the
stage 5,925 s in all with a peak of 47.8 GB. The 1,042 violations are on
the pins' layers more than in the base:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short              203      7    167      0     87      1     29      0    109      0      9
   eolKeepOut         117      0     93      0     45      0     27      0      8      0      2
   Metal Spacing       14      0     15      0      8      0     15      0     20      0      0

The final stage (331 s) reads setup of -279.75 ps at SS, as the base, and
hold of -30.0 ps at SS and -37.8 ps at FF on the hold queue's scan input
that the base misses too. The GDS, the Liberty views at SS, TT and FF and
the SDC of each mode were built from this database. The ECO stage is now
stamped like the others, so ``make handoff`` and ``make signoff`` rerun it
only when the base, the cone or the scripts change.

The whole sign-off run of the ECO configuration (``signoff run
signoff/scc_eco.toml -D eco=build/eco -D base=build/flow -j 10 --record``)
was started on this database and had passed lock, size, structure, bench,
design, coverage, frozen (5 of 5, with the 256 removed registers under
its exception) and gatesim (24 of 24) when this record was written; its
verdict is not part of it. ``make collect`` linked both designs' routed
databases, GDS, abstracts, netlists, Liberty views, SPEF, mode SDCs and pin
order into build/handoff.

8 Not run
=========

- A converged ECO route: the route of section 7 ended with 1,042
  violations, most of them M2 and M3 shorts and end-of-line markers that
  the base does not have. Where they sit against the 256 tie cells and the
  rerouted nets was not read.
- The verdict of the ECO's whole sign-off run (section 7). The run
  stopped after gatesim, when the build disk filled, and wrote no
  figures to runs/signoff.csv.
- ``signoff run --release`` on either configuration.
