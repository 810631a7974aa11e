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

The design is **not signed off**. The RTL, the testbench, the constraints and
the flow are in place, the function checks of the sign-off command pass, and
RTL freeze is declared (below). The planned size of 50,000 cells was
corrected to 150,000 after the first synthesis (146,173 logic cells now).

The first pass to GDS is run16 (runs/route_full.rst): the committed flow
from synthesis on an empty build folder, through the clock tree, global
routing (no overflow, 2.21 m of wire), one round of detailed routing
(114,541 violations), the final stage, the GDS and the views, and then the
sign-off in both modes at SS, TT and FF, whose verdict is SIGNOFF OPEN
and whose figures are recorded in `runs/signoff.csv`. One round was all the
pass's time allowed, so the layout keeps the violations of that round, and
the checks that read its wires fail. Sign-off judged the rest: the function,
equivalence, gate-level, crossing, placement, grid, power and IR drop
checks pass, and setup at SS misses by 374.8 ps, mostly on the bank SRAM
write data, hold at FF by 13.2 ps, with slew, clock skew at the port
registers and register correspondence also open. `signoff/pending` lists every
check that has not passed, with its figure. An earlier pass, run15, went
the same way from run14's hold database; its sign-off was cut off when its
machine stopped. run17 then gave the resizer a fanout bound and repaired
setup at global routing, which took setup on global-route parasitics from
-302.5 ps to -132.8 ps. After one round of detailed routing, the sign-off's
timing checks on run17 give -204.3 ps at SS and 218 slew misses, against
-374.8 ps and 3,753 for run16, with hold at FF worse (-24.1 ps); the other
checks were not run on run17.

run17 reached zero global-route overflow only by keeping 0.05 to 0.3 of each
layer for the detailed router, which then left 117,625 violations. The
committed flow now keeps half of each layer. At that reserve the block
overflowed by about 53,000 under the middle of the bank row and in the
read-buffer channel (runs/route_bankrow.rst). Cell padding improved placed
timing (-74.0 ps against -93.9 ps, run18b) but not the overflow, and a
decoder that steered its bank write data by pair raised the demand and was
withdrawn. A decoder channel of 24 um instead of 12 took the overflow to
41,460 and placed setup to -42.8 ps (run21). The region under the middle of
the bank row still overflows, so no run of the committed flow has been
routed in detail yet. On the committed flow, run21 (and run23, which
rebuilt it on an empty build folder with equal figures) gives -69.9 ps (TNS
-18.0 ns) and +8.3 ps of hold after hold repair, with 2,308 hold buffers
against 3,903 for run17, and its global-route stage, which cannot end while
the block overflows, was stopped. The clock tree now moves gates and port
register leaves toward the mean arrival and stitches the scan chains by
clock leaf (runs/clock_balance.rst, before routing).

A tally of the nets that cross the bank row's south edge (run24, which
repeats run21) showed 1,441 bank SRAM nets, 434 L2 read nets and 1,898 logic
nets there, and the channels between the banks holding logic of every unit
(runs/route_channels.rst). Taking the rows out of the channels made the
overflow and placed timing much worse (run26), so the channels keep them.
The bank read data are now gated at each bank by a registered flag of the
reader that it served and ORed per reader, in place of the merge's 4:1 and
the encoder's four position selects (design review, section 4). That took
the overflow at half reserve from 41,460 to 33,711 and the vertical overflow
under the middle of the row from 13,530 to 6,978, with 5,055 fewer cells
after synthesis, and placed setup from -42.8 ps to -97.7 ps on paths away
from the bank read data (run25). Two rounds of the detailed router on
run24's guides at half reserve, without a clock tree, left 88,836 and then
17,816 violations, most of the rest at the M2 pins and against the supply
stacks on M3, so the router clears most of what the guides overflow. After
the tree and hold repair run25 gives -172.1 ps (TNS -52.1 ns) on the
encoder's read request into the SRAM addresses, +8.5 ps of hold, and 39,788
overflow at half reserve, and two detailed rounds on those guides left
82,198 and then 14,403 violations.

The repair stage on the routed database (`make repair`, off until its
detailed routing has run once) took run17 to -163.8 ps at SS and +3.5 ps of
hold at FF, up to the global route of the touched nets, whose wires are
estimated there (runs/route_full.rst, section 17).

run28 (commits 32a8628 and 26de858, runs/route_grid.rst and
runs/route_detail.rst) is the first run of the committed flow through
detailed routing. The supply stacks from the M2 rails to M9 now take one cut
instead of four, which frees 14% more of M3 and took the overflow of the
same placement at half reserve from 39,788 to 33,214. The global-route
stage now ends while the block overflows (33,078 after five rounds), with
slew and load repaired there and setup and hold left to the placement
stages, because the router's incremental update stopped setup repair with
GRT-0228. The detailed router then took the violations from 80,890 after
its first round to 11,008 after the second and 163 after the thirteenth,
all on M4 to M7 and none on M2 or M3, and was stopped for time. The final
stage took that round's database (ROUTE_FROM_ROUND=12). Sign-off's groups, run one by one on that
database, pass size, structure, equiv, rtl, placement, macros, grid, ir (1.12% and
1.31%), corners and parasitics; lvs finds 34 shorts (3,161 in run16), drc
fails one rule (M7.W.2, 473 markers) on the windows judged, setup misses by
279.7 ps at SS, hold by 43.2 ps at FF, and 40 pins break the slew limit
(runs/route_detail.rst, section 4). The design is therefore still not
signed off, and no whole sign-off run has been recorded for run28.

## RTL freeze

RTL freeze is declared at the RTL of commit d1a66fa (merged as c642f59),
which the runs place_gate_enables, run9 and run11 implement. The outline is
fixed with it: a core of 401.976 x 201.150 um (80,858 um2) in a die of
406.296 x 205.470 um (83,482 um2), set in `flow/config.tcl` (`core_size`).
It is the core that 53% utilization gave for this RTL, and the floorplan
stage now reports the utilization that the fixed core gives (53.0%).

From here on, an RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason.

## Targets and results

The figures come from the runs named in the last column, recorded in `runs/`.
The placement figures of run place_gate_enables come from commit c642f59
(RTL of d1a66fa), and the bench figures from the runs of the same RTL.
Figures at placement use ideal clocks and placement parasitics, and figures
that rest on the SRAMs' typical-only timing views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 1.125 GHz (0.888 ns) | sign-off setup WNS -279.7 ps at SS (8,021 endpoints, TNS -443 ns; outputs -54.7 ps), -54.3 ps at TT (15 endpoints), on run28's routed wires (routed repair not run); -204.3 ps at SS on run17 and -374.8 ps on run16, each after one round of routing | route_detail (run28), route_full (run17, run16) |
| Hold at sign-off | 0 ps | -43.2 ps at FF (91 endpoints behind scan_in[6]), -38.4 ps at TT, -34.9 ps at SS, in both modes (run28); -24.1 ps at FF in run17 | route_detail (run28), route_full (run17) |
| Placed WNS at SS (ideal clocks) | no worse than -45 ps | -97.7 ps, TNS -41.6 ns (run25, bank read data gated by reader, worst paths elsewhere); -42.8 ps, TNS -3.2 ns (run21, padded cells, 24 um decoder channel); -74.0 ps on run18b; -3.6 ps in place_gate_enables before scan and the fanout bound | route_channels, route_bankrow, place_gate_enables |
| Hold at placement | 0 ps | +25.2 ps (ideal clock) | place_gate_enables |
| Setup and hold after the clock tree | 0 ps | setup -172.1 ps, TNS -52.1 ns, hold +8.5 ps after hold repair, 2,207 hold buffers (run25, bank read data gated by reader); setup -69.9 ps, TNS -18.0 ns; hold +8.3 ps after hold repair (SS and FF, placement parasitics), 2,308 hold buffers (run21); run17 -76.0 ps, TNS -41.4 ns, 3,903 hold buffers | route_channels (run25), route_bankrow (run21), route_full (run17) |
| Global routing | no overflow at half of each layer kept | 33,078 after five extra rounds, 2.32 m of wire, on the tree-built database with one cut a supply stack (run28); 39,788 with four cuts on the same placement (run25); 41,460 on run21's placement without the tree; run16 had none at reserves of 0.05 to 0.3 | route_detail (run28), route_grid, route_bankrow (run21), route_full (run16) |
| Setup on global-route parasitics | 0 ps | -316.8 ps, TNS -560 ns, hold -32.9 ps after slew and load repair only (run28, timing repair there off); -132.8 ps, TNS -60 ns, hold -21.1 ps after repair (run17, fanout bound and repair at global routing); -302.5 ps, TNS -463 ns, hold +0.6 ps in run16 | route_detail (run28), route_full (run17, run16) |
| Detailed routing | no violation | 163 violations after 13 rounds at half reserve, all on M4 to M7, stopped for time (80,890 after the first round, 11,008 after the second); sign-off's lvs trace finds 34 shorts, and its drc deck fails M7.W.2 only (473 markers) on the 173 windows judged (run28); 114,541 after one round in run16 | route_detail (run28), route_full (run16) |
| Quad rate, conflict-free hits | >= 99.9% | 100.0% | bench `+test=workload` |
| Hit latency | <= 8 cycles | 6 (workload), 8 (all runs) | bench, all runs |
| Tile encode cycles x lanes | <= 16 | 8 x 2 = 16 | bench `+test=workload` |
| Cells | about 150,000 | 146,173 synthesized without buffers and ties, with every flop kept apart (ceiling 150,000) before the bank read gating, which removed 5,055 more; 162,330 placed (run25), 166,867 before it (run21) | synth_flop_names, route_bankrow, route_channels |
| Utilization at floorplan | 53% | 53.0% on the core fixed at RTL freeze; 53.3% in run16's final database | floorplan stage, frozen RTL |
| Scan | eight balanced chains | 8 chains of 2,892 to 2,893 flops, each shifts in the final netlist | route_full (run16) |
| Clock insertion (project's report) | reported; sign-off's clocks check judges the port registers | 367.3 to 579.6 ps at SS, 243.8 to 372.5 ps at FF, on extracted wires | route_full (run16) |
| Die | about 2:1, long edge north | core 401.976 x 201.150 um (80,858 um2), die 406.296 x 205.470 um (83,482 um2), fixed at RTL freeze | place_gate_enables |
| SLVT share | <= 25% of cells | 7.1% of 178,729 cells in the final database | route_full (run16) |
| Static IR drop | <= 3% per rail | 1.12% VDD, 1.31% VSS at 0.132 W of workload power, sign-off's analysis with one cut a supply stack (run28; estimate: the SRAM powers of the plan); 1.03% and 1.44% with four cuts (run16) | route_detail (run28), route_full (run16) |
| Workload power at TT | reported | 94.8 mW with the gate enables as frozen: cells 51.4 mW (clock 21.0 mW), SRAMs 43.4 mW from their typical-only Liberty (estimate); the gates' extra open cycles cost about 1.1 mW | power_workload (run17) |
| Bench, coverage, mutants, gate-level bench, equivalence | pass | pass in run16's sign-off (lines 99.6%, branches 99.0%, mutants 90% and 100%); the rtl check fails on register correspondence in run16 and passes on run28's final netlist, where flops stay apart | route_full (run16), synth_flop_names, route_detail (run28) |
| Sign-off modes func and shift | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 21 checks pass; rtl, routing, drc, lvs, slack, clocks and electrical open; figures recorded in `runs/signoff.csv` | route_full (run16) |
| CI (`make test`) | passes within 180 minutes | 6 passed, 0 failed in 29 minutes, placement at 12 threads with a tree run and a detailed-routing probe of 8 threads each beside it (clean clone of d940a64, empty HOME) | CI dry run |

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS from it counts as signed off. The flow uses Yosys (with `read_slang`),
OpenROAD and KLayout, the bench and the scan shift simulation use Verilator,
the four-state check uses Icarus Verilog, and `make model` uses the
Debian package rumur. All run on the ASAP7 platform under `$FLOW_HOME`.

## Use

The test command is `make test`, which runs `scripts/ci_test.sh`: the function
checks of the sign-off command (lock, design, bench, coverage, mutants), the
flow through placement, `signoff run --early` on the placed database, the
floorplan target check with its failing cases, and the failing cases of the
project's own netlist checks. It prints `N passed, N failed`.

| Command | Result |
|---|---|
| `make synth` | netlist at SS in `build/flow/1_synth.v` |
| `make floorplan` | scan flops, outline, macros, pins and power grid |
| `make place` | placed database, timing report and picture |
| `make cts` | scan chains stitched, clock gates cloned, clock tree, setup repair |
| `make hold` | hold repair at SS and FF |
| `make global`, `make route` | global routing with hold repair, then detailed routing and fill |
| `make repair` | slew, load, setup and hold repair on the extracted wires of the routed database, with the touched nets routed again |
| `make final` | final database, DEF, netlist, abstract LEF, SDC, SPEF and GDS, from the repaired database while `route_repair` is set in `flow/config.tcl` |
| `make views` | Liberty timing views at SS, TT and FF, one session each, and the SDC of each mode |
| `make eco-bench OUT=build/eco` | the late change's `forward_mask` run on the frozen and the patched RTL, from a patched copy under OUT |
| `make eco OUT=build/eco BASE=build/flow` | the late change on the base's routed database: patched synthesis, changed cone, placement, repair, routing, final stage, GDS and views |
| `make handoff` | routed database, GDS, abstract, Liberty, netlist, SPEF, mode SDCs and pin order of the base and the ECO, in `build/handoff` |
| `make signoff` | `signoff run` in every mode and group with `--record`, then the scan shift, four-state, SLVT, clock and floorplan checks (`scripts/signoff.sh`) |
| `make ir` | static drop estimate at placement |
| `make power` | workload power at TT from the final netlist's simulated activity (`scripts/power.sh`) |
| `make model` | both Murphi models (outside CI) |
| `make test` | what CI runs |

Each stage reruns only when the content of its inputs changes, and
`THREADS` (default 4) is pinned so that runs repeat. `ROUTE_ITERATIONS` caps the
rounds of detailed routing, and `ROUTE_FROM_ROUND=N` finishes the route
stage from the database that round N wrote; both count as inputs of the
stage.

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
| `scripts/` | CI steps, `make signoff`, the project's own checks (floorplan, scan shift, four-state, SLVT share, clock report), and the routing probes (global route with cut lines, first detailed rounds, congestion and cut tallies) |
| `tests/` | reference-model unit bench and the failing cases of the project's own checks |

## Known gaps

The frozen design forwards the stencil operation result before the write
mask, as the specification's late change describes. The frozen testbench has
no run that combines forwarding with a partial write mask, so it does not see
that fault. The late change in `eco/` adds that run (`forward_mask`), which
fails on the frozen RTL and passes on the patched RTL, and fixes the fault as
an ECO on the routed database (runs/eco.rst). The ECO has been tried on
run17 up to global routing only (256 registers removed, no start cell moved,
the chains balanced and shifting), and has not yet run on a signed-off base.
The ingress would overwrite a head that the tile table refuses a slot
when a second quad waits behind it. The throttle keeps a slot for every quad
inside, so the block never reaches that case, and a directed test of the
ingress alone keeps it as a listed miss (`doc/verification.rst`, section 7).
The items that sign-off has not judged yet are listed in
`signoff/pending`.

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
