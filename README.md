# scc: stencil and coverage compressor

scc is the stencil and coverage compressor that sits beside depth in each of
the 32 render backends of a desktop GPU. It applies the stencil test and
operation to every sample of each 2x2 quad, returns the pass mask to depth
within 8 cycles, keeps the stencil of 64 tiles in fragment-compressed staging
SRAM, and moves tiles to and from L2 in a run-coded 512-bit beat format. It is
SystemVerilog RTL hardened flat in ASAP7 at 1.125 GHz, with 18 SRAM macros.
The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`.

![Placed layout of scc](doc/scc_placed.png)

*Placed layout of run14 (the committed flow from the floorplan, on the
frozen RTL's netlist; picture by `flow/image.py`): the bank row across the
middle, with the merge fenced south of it, the held-quad and class-cache
column in the west, the write buffers in the east and the read-return
buffers in the south.*

## Status

The design is **not signed off**. The RTL, the testbench, the constraints and
the flow are in place, the function checks of the sign-off command pass, and
RTL freeze is declared (below). The design is about three times the planned
cell count.

The first routed pass (run11, runs/route_first.rst) took run9's clock tree
and hold database through global routing, which now converges with no
overflow, and through the first round of detailed routing (115,542
violations); its second round was stopped, so no routed database, GDS or
sign-off run exists yet. Its timing on
global-route parasitics misses by 420 ps, because the placement of run9
spread the merge and the bank write selects over the bank channels, so that
their nets cross the macros. Three changes for the next pass were made and
judged on their own: the merge is fenced south of the bank row during
placement (setup on global-route parasitics -60.0 ps against -76.1 ps on the
same netlist), the SRAM corners lie on the M4 track grid, without which the
detailed router could not reach some SRAM pins, and each SRAM is clocked by
a buffer of its own matched to the registers' mean arrival. `signoff/pending`
lists every check that has not passed, with its figure.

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
| Clock | 1.125 GHz (0.888 ns) | setup WNS -3.6 ps at SS after placement; -115.5 ps after the clock tree, before its repair | place_gate_enables |
| Placed WNS at SS | no worse than -45 ps | -3.6 ps, TNS -7.4 ps | place_gate_enables |
| Hold at placement | 0 ps | +25.2 ps (ideal clock) | place_gate_enables |
| Setup and hold after the clock tree | 0 ps | setup -57.2 ps, TNS -11.0 ns; hold +5.4 ps (SS and FF, placement parasitics) | run9 in backend_first |
| Global routing | no overflow | 0 after 18 rounds, 2.37 m of wire (run11, per-layer track reserve) | route_first |
| Setup on global-route parasitics | 0 ps | -420.6 ps, TNS -318 ns, hold -3.9 ps after repair (run11); -60.0 ps with ideal clocks on the fenced placement (run13), against -76.1 ps on run9's | route_first |
| Detailed routing | no violation | 115,542 violations after the first round; the second round was stopped, so no routed database exists | route_first (run11) |
| Quad rate, conflict-free hits | >= 99.9% | 100.0% | bench `+test=workload` |
| Hit latency | <= 8 cycles | 6 (workload), 8 (all runs) | bench, all runs |
| Tile encode cycles x lanes | <= 16 | 8 x 2 = 16 | bench `+test=workload` |
| Cells | about 50,000 | 145,749 synthesized without buffers and ties (ceiling 150,000); 164,669 placed | place_gate_enables |
| Utilization at floorplan | 53% | 53.0% on the core fixed at RTL freeze | floorplan stage, frozen RTL |
| Die | about 2:1, long edge north | core 401.976 x 201.150 um (80,858 um2), die 406.296 x 205.470 um (83,482 um2), fixed at RTL freeze | place_gate_enables |
| SLVT share | <= 25% of cells | 6.8% | place_gate_enables |
| Static IR drop | <= 3% per rail | 1.04% VDD, 0.89% VSS (estimate on run9's placement, uniform activity 0.2, TT; the SRAM powers of the plan) | route_first |
| Bench, coverage, mutants | pass | pass | signoff `--only lock,design,bench,mutants,coverage` |
| Sign-off modes func and shift | SIGNOFF PASS | not run: no routed database, GDS or views yet | none |
| CI (`make test`) | passes within 180 minutes | 6 passed, 0 failed in 50 minutes, with detailed routing running beside it (clean clone of b79c878) | CI dry run |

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
| `make final` | final database, DEF, netlist, abstract LEF, SDC, SPEF and GDS |
| `make views` | Liberty timing views at SS, TT and FF, one session each |
| `make signoff` | `signoff run` in every mode and group with `--record`, then the scan shift, four-state, SLVT, clock and floorplan checks (`scripts/signoff.sh`) |
| `make ir` | static drop estimate at placement |
| `make model` | both Murphi models (outside CI) |
| `make test` | what CI runs |

Each stage reruns only when the content of its inputs changes, and
`THREADS` (default 4) is pinned so that runs repeat.

## Contents

| Path | Content |
|---|---|
| `rtl/` | RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers; `rtl/models/` holds the macro models |
| `tb/` | self-checking testbench, reference model and L2 model |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | the OpenROAD and Yosys scripts, settings by stage, and the pin order with its generator |
| `signoff/` | sign-off configuration and the locked limits |
| `model/` | Murphi models of the tile protocol and the merge pipeline |
| `doc/` | specification, interface, integration notes, verification, models and design review |
| `runs/` | runs table and run records |
| `scripts/` | CI steps, `make signoff`, and the project's own checks (floorplan, scan shift, four-state, SLVT share, clock report) |
| `tests/` | reference-model unit bench and the failing cases of the project's own checks |

## Known gaps

The frozen design forwards the stencil operation result before the write
mask, as the specification's late change describes. The testbench has no run
that combines forwarding with a partial write mask, so it does not see that
fault. The items that sign-off has not judged yet are listed in
`signoff/pending`.

The first routed pass (run11) misses setup by hundreds of picoseconds on
global-route parasitics, and its detailed routing ran one round only, so it
is a record of the back end's steps, not a candidate for sign-off. The next
pass starts from the fenced placement with the SRAM clock buffers
(runs/route_first.rst). The check of flat timing across a hierarchy does not
apply, because scc is hardened as one flat block.
