# scc: stencil and coverage compressor

scc is the stencil and coverage compressor that sits beside depth in each of
the 32 render backends of a desktop GPU. It applies the stencil test and
operation to every sample of each 2x2 quad, returns the pass mask to depth
within 8 cycles, keeps the stencil of 64 tiles in fragment-compressed staging
SRAM, and moves tiles to and from L2 in a run-coded 512-bit beat format. It is
SystemVerilog RTL hardened flat in ASAP7 at 1.125 GHz, with 18 SRAM macros.
The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`.

![Routed layout of scc](doc/scc_routed.png)

*Routed layout of run28 after thirteen rounds of detailed routing (picture
by `flow/image.py`, cells in blue, SRAMs in ochre, signal wires on M5 in
red, M6 in green and M7 in violet): the bank row across the middle, with
the merge south of it, the held-quad and class-cache column in the west,
the write buffers in the east and the read-return buffers in the south.*

## Status

The design is **not signed off**. The RTL at the head of `main` has no
finished layout: its layout (run69) has been taken through the global-route stage, and detailed routing was started.
The last finished layout is run28, from the flow of commit 26de858, on the
RTL before the repairs below (`runs/route_detail.rst`).

Three repairs went into the RTL after run28, each with a bench test that
fails on the RTL before it and passes after it:

- fragment_ready is low from the cycle after the flush's reg_ack, so every
  quad taken before it falls is inside the flush (`+test=flush`);
- fragment_ready and reg_ack are low from the third rising edge of clk after
  rst_n falls, so no port takes a transfer once its logic is in reset
  (`+test=reset`);
- each bank pair has a two-entry write queue, so a merge read never waits
  for a merge write, and hit streams without back-to-back repeats or bank
  conflicts keep fragment_ready high (`+test=repeat`, `+test=workload`).
  Before the queues, random conflict-free streams ran at 92 to 94% of one
  quad a cycle. The change was reviewed on a cycle model before its RTL
  (`doc/design_review.rst`, section 5), and the merge pipeline model checks
  it (`runs/model.rst`).

The evict run goes on with evictions of tiles whose last merge write still
waits in a write queue when the tile is chosen as victim
(`+test=queued_eviction`, *scc Verification*, section 3). The beats that L2
receives and a later refill must carry that write, and the test fails on an
arbiter that lets the encoder read a pair while its queue holds a write.

All twelve bench runs pass on this RTL, and `signoff run --only
lock,design,bench,coverage,mutants` gives all five checks passed on the RTL
of commit 3f84fd1 (bench 15 of 15, lines 99.56%, branches 99.13%, mutants
29 of 30 and 20 of 20 in control logic). The floorplan stage checks that VDD and VSS
reach every row and SRAM pin shape.

The write queues raised the global-route overflow along the bank row from
33,683 (run34) to 86,990 (run38). A review of a wider bank channel found
the cause in synthesis, which formed the merge's read OR across the pairs
so that 1,302 gates served the queue entries of two or more pairs
(`doc/design_review.rst`, section 6). Each pair's forwarded word now keeps
its own net (a keep attribute in `rtl/scc_bank_arbiter.sv`, no change of
function), and `scripts/pair_cones.py` fails synthesis on any gate after
the entries that serves two pairs. On the plan's 12 um channels the probe
of the placed database fell from 64,033 to 38,073 at half reserve
(`runs/queue_keep.rst`, `runs/pictures/place_run69.png`). Placed setup is
-208.3 ps (TNS -110.3 ns), against -147.4 ps before, with the worst paths
from the merge's fold into the S6 bank write register. The placer's second
timing-driven repair now runs at an overflow of 0.30, since at 0.19 its
global placement diverged. The floorplan trials before the fix (28 um
channels, fenced read gates, entry copies) are in
`runs/queue_floorplan.rst` and `runs/queue_copy.rst` and did not land.

run69 has been taken through the tree (setup -254.2 ps on placement
parasitics), hold repair (setup -256.1 ps, TNS -122.1 ns, hold +4.3 ps,
3,064 buffers) and the global-route stage, whose first route overflowed by
52,786 at half reserve (M6 20,568, M4 15,078), against 86,990 for run38
before the fix and 33,683 for run34 without the queues. After slew and load
repair, setup on global-route parasitics is -510.6 ps (TNS -1,032 ns) and
hold -54.2 ps. Detailed routing was stopped for time in its first round, at 60% with 46,461 violations after 40 minutes at 8 threads (run28: 80,890 after its whole first round), so no round's database was kept. Setup is far from met, and the
routed repair, the final stage, the ECO and the sign-off run of this RTL
have not been run.

Clock nets above the leaves get double spacing on M4 to M7 before detailed
routing, but no layout has been routed with the rule, so the spacing of
routed clock nets and its cost are not shown.

The last whole sign-off run is of run28, on the RTL before these repairs,
so its figures describe that RTL. It gives SIGNOFF OPEN: 22 checks pass,
and routing, drc, lvs, slack, clocks and electrical stay open with their
figures in `signoff/pending`, where each row names the items that failed.
The late change (`eco/`) was taken as an ECO on run28's final database and
routed to 1,042 violations (`runs/eco.rst`). Its patches and script ran on
that database at commit 26de858. The bench patch now applies to the current
testbench, and `make eco-bench` at the head reports that forward_mask
fails on the frozen RTL and passes on the patched RTL. The ECO waits for a
routed database of the current RTL.

Every run is listed in `runs/runs.csv`, with its record in `runs/`.

## RTL freeze

RTL freeze is declared at the RTL of commit d1a66fa (merged as c642f59),
which the runs place_gate_enables, run9 and run11 implement. The outline is
fixed with it: a core of 401.976 x 201.150 um (80,858 um2) in a die of
406.296 x 205.470 um (83,482 um2), set in `flow/config.tcl` (`core_size`).
It is the core that 53% utilization gave for this RTL. The floorplan stage
reports the utilization that the fixed core gives: 54.2% for the current
RTL with the write queues (run38), 52.5% without them (run36).

From here on, an RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason.

## Targets and results

The figures come from the runs named in the last column, recorded in `runs/`.
The placement figures of run place_gate_enables come from commit c642f59
(RTL of d1a66fa), and the bench figures from the runs of the same RTL.
Figures of run28 and earlier runs are of the RTL before the flush, reset and
write-queue repairs. Figures at placement use ideal clocks and placement parasitics, and figures
that rest on the SRAMs' typical-only timing views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 1.125 GHz (0.888 ns) | sign-off setup WNS -279.7 ps at SS (8,021 endpoints, TNS -443 ns; outputs -54.7 ps), -54.3 ps at TT (15 endpoints), on run28's routed wires (routed repair not run); -204.3 ps at SS on run17 and -374.8 ps on run16, each after one round of routing | route_detail (run28), route_full (run17, run16) |
| Hold at sign-off | 0 ps | -43.2 ps at FF (91 endpoints behind scan_in[6]), -38.4 ps at TT, -34.9 ps at SS, in both modes (run28); -24.1 ps at FF in run17 | route_detail (run28), route_full (run17) |
| Placed WNS at SS (ideal clocks) | no worse than -45 ps | miss: -208.3 ps, TNS -110.3 ns, with each pair's forwarded word kept and the placer's second repair at 0.30 (run69, 6 threads, the committed flow); -173.9 ps, TNS -63.9 ns, with 28 um bank channels and the bank read gates fenced (run66, not landed); -147.4 ps, TNS -17.4 ns, with the write queues, the S6 bank write register in the merge fence and the repair bounded, placement in two stages (run50, 6 threads); -271.2 ps, TNS -101.1 ns, with 28 um bank channels (run53, not landed); -105.1 ps, TNS -40.2 ns, with 28 um bank channels and each entry's word held twice (run61, not landed); -104.8 ps, TNS -44.7 ns, with 28 um bank channels and the bank read gates fenced (run62, not landed); -117.5 ps, TNS -96.1 ns, with the bank read gates fenced and one timing-driven repair (run59, not landed); -157.4 ps, TNS -229.0 ns, with one timing-driven repair (run60, not landed); -147.4 ps, TNS -17.4 ns, the same flow in one stage (run43, 6 threads); -117.9 ps, TNS -75.5 ns, with each queue entry's word held twice (run48, not landed); -147.3 ps, TNS -12.5 ns, with unbounded repair (run39, 6 threads); -178.5 ps, TNS -104 ns, without that (run38, 6 threads); -25.1 ps, TNS -0.2 ns, on the RTL with the flush and reset repairs and without the queues (run36, 8 threads); -18.3 ps, TNS -0.13 ns (run29, scan enable cut from timing in global placement, 4 threads); -97.7 ps, TNS -41.6 ns (run25, bank read data gated by reader, worst paths elsewhere); -42.8 ps, TNS -3.2 ns (run21, padded cells, 24 um decoder channel); -74.0 ps on run18b; -3.6 ps in place_gate_enables before scan and the fanout bound | queue_keep (run69, run66), queue_copy (run50, run48), queue_floorplan (run53, run59 to run62), queue_route (run43, run39, run38), queue_layout (run38, run36), place_scan_slew (run29), route_channels, route_bankrow, place_gate_enables |
| Hold at placement | 0 ps | +25.1 ps with each pair's forwarded word kept (run69); +24.4 ps with the write queues (run38), +25.2 ps without them (run36); ideal clocks | queue_keep (run69), queue_layout (run38, run36) |
| Setup and hold after the clock tree | 0 ps | setup -256.1 ps, TNS -122.1 ns, hold +4.3 ps after hold repair, 3,064 hold buffers (run69); setup -191.1 ps, TNS -136.3 ns, hold +6.8 ps with 28 um bank channels and the bank read gates fenced (run66, not landed); setup -323.6 ps, TNS -112.6 ns, hold +8.5 ps after hold repair with 28 um bank channels, 3,189 hold buffers (run53, not landed); setup -224.6 ps, TNS -122.2 ns, hold +5.6 ps after hold repair with the write queues, 3,146 hold buffers (run38); setup -43.9 ps, TNS -12.8 ns, hold +1.5 ps on the RTL with the flush and reset repairs and without the queues (run36); setup -52.7 ps, TNS -10.4 ns, hold +4.9 ps (run34 at 8 threads, as run29); 2,315 hold buffers (run29); setup -172.1 ps, TNS -52.1 ns, hold +8.5 ps after hold repair, 2,207 hold buffers (run25, bank read data gated by reader); setup -69.9 ps, TNS -18.0 ns; hold +8.3 ps after hold repair (SS and FF, placement parasitics), 2,308 hold buffers (run21); run17 -76.0 ps, TNS -41.4 ns, 3,903 hold buffers | queue_keep (run69, run66), queue_floorplan (run53), queue_route (run38, run39, run36), queue_layout (run36), route_rebuild (run34), place_scan_slew (run29), route_channels (run25), route_bankrow (run21), route_full (run17) |
| Global routing | no overflow at half of each layer kept | 52,786 on run69's global-route stage with each pair's forwarded word kept (M6 20,568, M4 15,078, 2.62 m of wire); placed probe 38,073 with each pair's forwarded word kept (run69); 66,139 on the first route of run66's stage with 28 um channels and the read gates fenced (stopped, not landed); 60,972 on run53's global-route stage with 28 um bank channels (M6 24,738, M4 19,956, 2.63 m of wire); placed probes 64,033 on the committed flow (run50), 47,184 with 28 um bank channels (run53), 70,694 with those and each entry's word held twice (run61), 60,683 with those channels and the bank read gates fenced (run62), 98,965 with the bank read gates in the merge fence (run59); probes of global placements 77,722 with one timing-driven repair (run60) and 89,456 with that and the read gates fenced (run59); 86,990 on run38's global-route stage with the write queues (M6 35,073, M4 31,596, 2.78 m of wire); placed probes 68,149 with the queues (run38), 63,847 with the S6 register fenced (run39), 22,154 without the queues (run36); 582,418 to 1,017,964 with each pair's cells packed beside it after placement (probes of run43's database); probes of global placements 59,566 (run47, the committed RTL), 88,517 with each entry's word held twice (run48), 70,221 with that and the merge fence 16 um below the row (run49), 153,337 with that fence on the committed RTL (run51); 33,683 on run34's global-route stage (M6 14,090, M4 9,973, 2.36 m of wire), 37,998 with 28 um bank channels and a 216 um merge fence after the tree and hold repair (run35); probes of placed databases: 27,929 on run29, 22,687 with 28 um bank channels (run32), 76,742 with the write data selects at the channel mouths (run30); 33,374 on run29's global-route stage; 33,078 after five extra rounds, 2.32 m of wire, on the tree-built database with one cut a supply stack (run28); 39,788 with four cuts on the same placement (run25); 41,460 on run21's placement without the tree; run16 had none at reserves of 0.05 to 0.3 | queue_keep (run69, run66), queue_floorplan (run50 to run62), queue_copy (run47 to run51), queue_route (run38, run39, run36), route_rebuild (run34, run35), place_bank_access (run29 probe to run33), place_scan_slew (run29), route_detail (run28), route_grid, route_bankrow (run21), route_full (run16) |
| Setup on global-route parasitics | 0 ps | -510.6 ps, TNS -1,032 ns, hold -54.2 ps after slew and load repair with each pair's forwarded word kept (run69); -556.0 ps, TNS -795 ns, hold -65.5 ps after slew and load repair with 28 um bank channels (run53, not landed); -704.1 ps, TNS -1,487 ns, hold -35.3 ps after slew and load repair with the write queues (run38); -397.3 ps, TNS -539 ns, hold -61.2 ps after slew and load repair (run34, 8 threads); -336.8 ps, TNS -303 ns, hold -40.2 ps after slew and load repair (run29, merge reset register into its sync-reset loads); -316.8 ps, TNS -560 ns, hold -32.9 ps after slew and load repair only (run28, timing repair there off); -132.8 ps, TNS -60 ns, hold -21.1 ps after repair (run17, fanout bound and repair at global routing); -302.5 ps, TNS -463 ns, hold +0.6 ps in run16 | queue_keep (run69), queue_floorplan (run53), queue_route (run38, run39, run36), route_rebuild (run34), place_scan_slew (run29), route_detail (run28), route_full (run17, run16) |
| Detailed routing | no violation | run69 stopped in its first round at 60% with 46,461 violations after 40 minutes (8 threads); run34: 81,532 after the first round, 10,561 after the second, stopped in the third for time; run28: 163 violations after 13 rounds at half reserve, all on M4 to M7, stopped for time (80,890 after the first round, 11,008 after the second); sign-off's lvs trace finds 34 shorts, and its drc deck fails M7.W.2 only (473 markers) on the 173 windows judged (run28); 114,541 after one round in run16 | queue_keep (run69), route_rebuild (run34), route_detail (run28), route_full (run16) |
| Quad rate, conflict-free hits | >= 99.9% | 100.0%: the lowest of a raster burst, a 2x2-group burst and three random bursts without back-to-back repeats or bank conflicts, and fragment_ready high through the conflict-free streams of `+test=repeat`; 91.8% on the same bursts before the write queues | bench `+test=workload`, `+test=repeat` |
| Hit latency | <= 8 cycles | 5 (workload), 8 (all runs) | bench, all runs |
| Tile encode cycles x lanes | <= 16 | 8 x 2 = 16 | bench `+test=workload` |
| Cells | about 150,000 | 178,637 synthesized with each pair's forwarded word kept (run69); 179,181 synthesized with the write queues (run38; 170,011 without them in run36); 141,936 logic cells synthesized without buffers and ties (sign-off size check, ceiling 225,000), 170,907 in all; 169,961 placed in run28's final database | queue_layout, route_detail (run28), synth_flop_names |
| Utilization at floorplan | 53% | 54.2% with the write queues (run38), 52.5% without them (run36); 53.0% on the core fixed at RTL freeze; 53.3% in run16's final database | queue_layout, floorplan stage, frozen RTL |
| Scan | eight balanced chains | 8 chains of 2,895 to 2,896 flops, each shifts in the final netlist (chain 0 inverted) | route_detail (run28) |
| Clock insertion (project's report) | reported; sign-off's clocks check judges the port registers | 309.2 to 515.1 ps at SS (mean 444.5), 205.9 to 337.1 ps at FF (mean 289.4), on extracted wires; port registers up to 61.5 ps from the mean at SS against 44.4 ps | route_detail (run28) |
| Die | about 2:1, long edge north | core 401.976 x 201.150 um (80,858 um2), die 406.296 x 205.470 um (83,482 um2), fixed at RTL freeze | place_gate_enables |
| SLVT share | <= 25% of cells | 8.9% of 169,961 cells in the final database | route_detail (run28) |
| Static IR drop | <= 3% per rail | 1.12% VDD, 1.31% VSS at 0.132 W of workload power, sign-off's analysis with one cut a supply stack (run28; estimate: the SRAM powers of the plan); 1.03% and 1.44% with four cuts (run16) | route_detail (run28), route_full (run16) |
| Workload power at TT | reported | 94.8 mW with the gate enables as frozen: cells 51.4 mW (clock 21.0 mW), SRAMs 43.4 mW from their typical-only Liberty (estimate); the gates' extra open cycles cost about 1.1 mW | power_workload (run17) |
| Bench, coverage, mutants, gate-level bench, equivalence | pass | lock, design, bench (15 of 15), coverage and mutants pass on the RTL of commit 3f84fd1 with each pair's forwarded word kept (lines 99.56%, branches 99.13%, mutants 29 of 30 with survivor 24 in scc_merge.sv, and 20 of 20); lock, design, bench, coverage and mutants pass on the testbench of commit 4378b86 (lines 99.6%, branches 99.1%, mutants 29 of 30 and 20 of 20) on the RTL of run41, which carries both RTL trials of runs/queue_route.rst, and on the RTL of run48 with each queue entry's word held twice, not landed (lines 99.56%, branches 99.13%, mutants 29 of 30 and 20 of 20; function runs of this pass); gate-level bench and equivalence not yet run on this RTL; pass in run28's whole sign-off run (lines 99.6%, branches 99.0%, mutants 90% and 100%), rtl and equiv on its final netlist | function runs at 3f84fd1 and 1e53f50, route_detail (run28) |
| Sign-off modes func and shift | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 22 checks pass; routing, drc, lvs, slack, clocks and electrical open; figures in `runs/signoff.csv` | route_detail (run28) |
| CI (`make test`) | passes within 20 minutes | miss: 93 minutes (5,565 s) in the CI run that landed 9f1e7af, with placement in two stages at 6 threads and the function checks beside the flow; 147 minutes (8,845 s) in the CI run that landed c44440b, with placement at 6 threads and the function checks before them; 104 minutes (6,214 s) in the CI run that landed 3916e83, with placement at 12 threads; 71 minutes (4,252 s) in the CI run that landed 68f02ac; 33 minutes, 6 passed and 0 failed, in a dry run on a clean clone of c0b7b36 with placement at 12 threads, beside a whole sign-off run | CI at 9f1e7af, c44440b, 3916e83 and 68f02ac, CI dry run |

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS from it counts as signed off. The flow uses Yosys (with `read_slang`),
OpenROAD and KLayout, the bench and the scan shift simulation use Verilator,
the four-state check uses Icarus Verilog, and `make model` uses the
Debian package rumur. All run on the ASAP7 platform under `$FLOW_HOME`.

## Use

The test command is `make test`, which runs `scripts/ci_test.sh`: the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the
unit benches, the flow through placement at 6 threads with the supply check
of the floorplan and the global placement log check, `signoff run --early` on the
placed database, the floorplan target check with its failing
cases, the supply check's failing cases, and the failing cases of the
project's own netlist checks. The function checks and the unit benches run
beside the flow and print their log after it. It prints `N passed, N
failed, of 8 steps`, and fails unless all eight pass.

| Command | Result |
|---|---|
| `make synth` | netlist at SS in `build/flow/1_synth.v`, and the check that no gate after the queue entries serves two bank pairs (`build/flow/1_synth.pairs`) |
| `make floorplan` | scan flops, outline, macros, pins and power grid, and the check that VDD and VSS reach every row and SRAM pin (`build/flow/2_supply.rpt`), which placement waits for |
| `make gpl` | global placement with the merge fence in `build/flow/3_gpl.odb`; fails when it diverged (`scripts/check_place_log.sh`) |
| `make place` | repair and detailed placement from the global placement: placed database, timing report and picture |
| `make cts` | scan chains stitched, clock gates cloned, clock tree, setup repair |
| `make hold` | hold repair at SS and FF |
| `make global`, `make route` | global routing with hold repair, then detailed routing and fill |
| `make repair` | slew, load, setup and hold repair on the extracted wires of the routed database, with the touched nets routed again |
| `make final` | final database, DEF, netlist, abstract LEF, SDC, SPEF and GDS, from the repaired database while `route_repair` is set in `flow/config.tcl` |
| `make views` | Liberty timing views at SS, TT and FF, one session each, and the SDC of each mode |
| `make eco-bench OUT=build/eco` | the late change's `forward_mask` run on the frozen and the patched RTL, from a patched copy under OUT |
| `make eco OUT=build/eco BASE=build/flow` | the late change on the base's routed database: patched synthesis, changed cone, placement, repair, routing, final stage, GDS and views |
| `make handoff` | routed database, GDS, abstract, Liberty, netlist, SPEF, mode SDCs and pin order of the base and the ECO, in `build/handoff` |
| `make collect` | links the views of the built base and ECO into `build/handoff` without building |
| `make signoff` | the ECO on the base, then `signoff run` of both configurations in every mode and group with `--record`, and the scan shift, four-state, SLVT, clock and floorplan checks (`scripts/signoff.sh`) |
| `make ir` | static drop estimate at placement |
| `make power` | workload power at TT from the final netlist's simulated activity (`scripts/power.sh`) |
| `make model` | both Murphi models (outside CI) |
| `make unit` | unit benches of the reference model and the L2 model |
| `make test` | what CI runs |

Each stage reruns only when the content of its inputs changes, and
`THREADS` (default 4) is pinned so that runs repeat. `ROUTE_ITERATIONS` caps the
rounds of detailed routing, `ROUTE_FROM_ROUND=N` finishes the route
stage from the database that round N wrote, and `ROUTE_MORE=M` with it runs
M more rounds on that database; all count as inputs of the stage.

## Contents

| Path | Content |
|---|---|
| `rtl/` | RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers; `rtl/models/` holds the macro models |
| `tb/` | self-checking testbench, reference model and L2 model |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | the OpenROAD and Yosys scripts, settings by stage, and the pin order with its generator |
| `signoff/` | sign-off configuration of the base and of the ECO, and the locked limits |
| `eco/` | the late change: RTL and bench patches, the ECO script and the cone extraction |
| `model/` | Murphi models of the tile protocol and the merge pipeline |
| `doc/` | specification, interface, integration notes, verification, models and design review |
| `runs/` | runs table and run records |
| `scripts/` | CI steps, `make signoff`, the project's own checks (floorplan, supply, bank pair cones, scan shift, four-state, SLVT share, clock report), and the routing probes (global route with cut lines, first detailed rounds, congestion and cut tallies) |
| `tests/` | unit benches of the reference model and the L2 model, and the failing cases of the project's own checks |

## Known gaps

The frozen design forwards the stencil operation result before the write
mask, as the specification's late change describes. The frozen testbench has
no run that combines forwarding with a partial write mask, so it does not see
that fault. The late change in `eco/` adds that run (`forward_mask`), which
fails on the frozen RTL and passes on the patched RTL, and fixes the fault as
an ECO on the routed database (runs/eco.rst). On run28's final database the
change went in as planned, but its detailed route stopped at 1,070
violations, so the ECO has no routed database yet.
The ingress would overwrite a head that the tile table refuses a slot
when a second quad waits behind it. The throttle keeps a slot for every quad
inside, so the block never reaches that case, and a directed test of the
ingress alone keeps it as a listed miss (`doc/verification.rst`, section 7).
The items that sign-off has not judged yet are listed in
`signoff/pending`.

The write queues leave these gaps. `+test=hold` no longer counts whether its
replays fill a queue or read two queued writes (it did so once, 292 and 48
times, and it fails on both queue faults by its result checks). The merge
pipeline model never queues two writes to one location, and it checks the
queue clause in the form that counts two arrivals in every pair, while the
RTL counts an arrival only against a pair with a known merge write. Each
queue entry's clock gate takes its enable from a few gates behind the S6
registers rather than from a register of its own. Global placement of
this netlist diverges at some netlists and thread counts (run37, run40),
and the placement stage fails when it does, so a small change of the RTL
or the thread count can stop CI's placement.

The clock nets above the leaves get their double-spacing rule after global
routing, which plans them at minimum spacing, because the global router
drops the rule under overflow and restarts its rounds each time. Its cost in
detailed routing is not measured yet. The supply check takes 56 SRAM supply
pin shapes beside an abutting SRAM as fed by the macro's own joins, since
the grid puts no stack in another macro's halo. Some item names in
`signoff/pending` (slew, port skew and the router's rule names) are inferred
from the command's help and the run records, and a whole sign-off run will
show whether they match.

The first pass to GDS (run16) ran one round of detailed routing, so it is a
record of the back end's stages and checks at full size, not a candidate
for sign-off. The rtl check failed on register correspondence, because
synthesis merged equal flops that the RTL keeps apart (runs/route_full.rst,
section 5). Synthesis now keeps every flop apart, and the check passes on
the synthesized netlist (runs/synth_flop_names.rst) and on run28's final
netlist (741 outputs, 23,174 registers and 2,558 SRAM inputs proved equal to
the RTL, runs/route_detail.rst). Setup at SS misses on the bank SRAM inputs, whose write data
pass a wide mux behind the decoder's fill select, and on the encoder's
high-fanout bank select. The kit's LEF files have no antenna rules, so the
flow runs no antenna repair and the antenna check has nothing to judge.
Detailed routing writes a database after every round, and
`ROUTE_FROM_ROUND` finishes the stage from one, so that a pass can run the
router for as long as its time allows. The check of flat timing across a
hierarchy does not apply, because scc is hardened as one flat block.
