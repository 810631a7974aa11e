======================================================================
Run route_grid: supply stacks of one cut, and a global route that ends
======================================================================

1 Runs
======

The detailed probes of *scc Run route_channels* left 4,527 M3 shorts
against the supply after two rounds on run25's tree-built guides. Of the
4,510 M3 shorts whose sources include VDD or VSS in that probe's route.drc,
every one lies within 0.2 um of the centre of an M9 strap, that is on a via
stack from the M2 rails to M9, at every height of the die. This pass
measures what the stacks take from the routing layers.

scripts/pdn_probe.tcl takes run25's hold database (commit 577a845, tree and
hold buffers in), removes every VDD and VSS shape and supply pin, builds the
grid again with flow/pdn.tcl and the settings given, and writes the
database. scripts/gr_probe.tcl then routed each at half of M2 to M7 kept,
with five extra rounds, at 3 threads, and flow/ir.tcl gave the placed drop
estimate of each grid at 4 threads (TT, 0.2 input activity, specified SRAM
powers, feed rows every 40 um).

======== ============================================= ================
Grid     Settings                                      Stages
======== ============================================= ================
base     as committed at 577a845 (four cuts a stack)   grid, probe, drop
a        stack_columns 2                               grid, probe
b        strap_pitch 11.36, strap_width 2.4             grid
c        a and b together                              grid
d        stack_columns 1                               grid, probe, drop
======== ============================================= ================

Grids b and c stop in the generator: with the straps of each net 11.36 um
apart, six of the 8 um channels in the bank row and the west column hold
straps of only one net:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (131.0040, 104.4810) - (138.9420, 188.1990) on M2 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

so the strap pitch stays at 5.68 um, and only the width of each stack can
change.

2 Figures
=========

The base grid gives run25's probe figures to the last digit (39,788
overflow), so the probe rebuilds the committed grid exactly.

================================ ============ ============ ============
Figure                           base         a            d
================================ ============ ============ ============
Supply cuts V2 (M2 to M3)        150,278      75,184       37,592
M3 capacity at half reserve      1,312,594    1,448,025    1,494,340
M5 capacity at half reserve      1,108,215    1,195,946    1,232,947
M7 capacity at half reserve      854,083      921,260      957,294
Overflow M2                      4,853        4,772        4,418
Overflow M3                      2,342        1,750        1,840
Overflow M4                      10,167       9,989        9,014
Overflow M5                      4,270        3,487        2,928
Overflow M6                      15,793       14,094       13,318
Overflow M7                      2,363        1,921        1,696
Overflow, total                  39,788       36,013       33,214
Wire length                      2,327,439 um 2,325,613 um 2,325,239 um
Placed drop estimate, VDD        4.69%        not run      6.04%
Placed drop estimate, VSS        2.68%        not run      3.95%
================================ ============ ============ ============

The drop estimate loads the block with 0.376 W (uniform activity of 0.2),
nearly three times the workload power, so its figures are higher than
sign-off's (1.03% and 1.44% at 0.133 W in run16 with four cuts). One cut a
stack raises the estimate by 29% on VDD and 47% on VSS; the average drop
goes from 3.3 mV to 4.3 mV on VDD.

A stack of four cuts covers 0.4 um across each strap on M3 to M8, every
0.54 um up the die, so each stack column shuts about eleven M3 tracks over
the whole height, one column every 2.84 um. With one cut the column is
about a tenth of that wide. The free M3 grows by 14%, M5 and M7 by 11% and
12%, and the overflow at half reserve falls by 17%, most on M4 to M6, which
the freed vertical layers relieve.

3 Decision
==========

flow/config.tcl sets stack_columns to 1 (commit 32a8628). Sign-off's drop on
the routed block stays well under the 3% limit (section 4).

The same commit lets the global-route stage end while the block overflows:
no net keeps the double-spacing rule, which the router took off ten clock
nets at a time before starting its rounds again (*scc Run route_bankrow*,
section 9), the incremental calls after repair repeat the congestion
setting and the round count, which each call of the router sets afresh,
and the stage runs five extra rounds, as the probes do. The detailed router
took run25's overflowing guides from 82,198 to 14,403 violations in two
rounds, so a full detailed route on such guides is the measure of the
block now.

4 Not checked
=============

The grids were compared on one database, in global routing and the drop
estimate only; no detailed round ran on grids a or d before the full
route of run28. Sign-off's drop analysis of run28, which carries grid d,
gives 1.12% on VDD and 1.31% on VSS at 0.132 W, against 1.03% and 1.44% for
run16 with four cuts (*scc Run route_detail*).
