==================================
scc Verification
==================================

1 Testbench
===========

The top-level testbench of scc is written from *scc Stencil and Coverage
Compressor: Specification* and *scc Interface Specification* alone. It drives
the block through its ports, predicts every result with a reference model,
and compares the stencil results, the L2 traffic and the registers with that
prediction. It is one module, scc_tb, run by Verilator with --binary and
--timing, once for each run of section 3. The following table lists its
files.

================================= ==============================================
File                              Content
================================= ==============================================
tb/scc_reference.sv               reference model package: stencil test,
                                  operation, write mask, pass mask, fold with the
                                  overflow rule, tile summary and class, records,
                                  repeat coding, beats and byte enables, class
                                  entry, tile decoding
tb/scc_l2_memory.sv               L2 model: sparse beat memory, read credits,
                                  read latency, write back-pressure, reset
tb/scc_tb.sv                      stimulus, driver, monitor, checks and runs
tests/unit/scc_reference_tb.sv    hand-worked cases of the reference model
tests/unit/scc_l2_memory_tb.sv    reset window of the L2 model's read check
tests/cases/                      directed cases of the ingress alone, with a
ingress_stalled_head_tb.sv        head that the tile table refuses
================================= ==============================================

The reference model keeps the canonical content and the summary of every
tile that a run touches. A tile enters the model at its first quad, decoded
from what L2 then holds, and every accepted quad is applied to it in
acceptance order. The pass mask predicted at acceptance is the expected
result. Because the class of a tile depends only on its own quads and its
class at fill, the expected L2 image of a tile after a flush does not depend
on when the block evicted it.

The L2 model stores 512-bit beats in an associative array that reads as zero
where nothing was written, and honours byte enables. It grants a configurable
number of read credits, one per cycle, and grants a credit again as each
request is served. Returns come back in request order after a configurable
latency and optional jitter, with no back-pressure. l2_write_ready is always
high, random, toggling every cycle, or high one cycle in four, and the bench
can hold it low whatever the pattern. The model is
reset with the block by rst_n, drops its outstanding reads, and grants no
credit and no return in the first four cycles after rst_n rises. While
rst_n is low it flags a read request in every cycle from the one that
starts at the fourth rising edge after rst_n falls, where *scc Interface
Specification*, section 4, closes l2_read_valid.

The reference model is checked on its own by tests/unit/scc_reference_tb.sv,
which holds hand-worked cases of the test, the operations, the fold with and
without overflow, the summary, the class entry and the encoding of coded and
uncoded tiles, and a round trip of 300 random tiles through encoding and
decoding. It is built with ``verilator --binary --timing`` on
tb/scc_reference.sv and the test, and prints REFERENCE PASS.

The reset window of the L2 model is checked by tests/unit/scc_l2_memory_tb.sv.
It lowers rst_n right after a rising edge and holds l2_read_valid high in
the cycles that start at that edge and at the next two, three, four or six
edges. The model must accept the first two cases and flag one and three
requests in the others. The test is built with ``verilator --binary
--timing`` on tb/scc_l2_memory.sv and the test, and prints one PASS or FAIL
line for each case, then L2 MODEL PASS or L2 MODEL FAIL. The model of
commit 3916e83 fails it, because it flagged the request in the cycle that
starts at the third edge, which the interface allows.

The ingress is tested alone by tests/cases/ingress_stalled_head_tb.sv in
the one case of *scc Stencil and Coverage Compressor: Specification*,
section 5.3, that the ports cannot reach: a head of the ingress that the tile
table refuses at lookup. A stand-in for the tile table refuses every lookup
and reports no evictable slot while a case asks it to, and a queue stands
for the held quads of a replaying slot. Each case compares the order in
which held quads issue and heads are taken with the order that the following
table gives. The test is built with ``verilator --binary --timing`` on
rtl/scc_pkg.sv, rtl/scc_ingress.sv and the test, and prints a PASS or FAIL
line for each case, then STALLED HEAD PASS or STALLED HEAD FAIL.

============================= ================================ =====================
Case                          Stimulus                         Expected order
============================= ================================ =====================
slot free                     a miss, two held quads           head, then both
                                                               replays
head waits alone              a miss refused for 13 cycles,    both replays, then
                              two held quads                   the head
head waits with a quad behind a miss refused for 12 cycles     three replays, then
                              with a second miss behind it,    both heads in order
                              three held quads
============================= ================================ =====================

2 Checks
========

Every run applies the checks in the following table. A run passes when its
last line is BENCH PASS. Any failed check prints an ERROR line with the cycle,
the tag and the expected and received values, and the run then ends with
BENCH FAIL and $error.

========================= =====================================================
Check                     Rule
========================= =====================================================
stencil result            every result carries the tag of an outstanding quad,
                          and its pass mask equals the reference model's
hit latency               a known hit returns its result at most 8 cycles after
                          acceptance, and known hits return in acceptance
                          order
replay                    a known miss returns its result three cycles after
                          a cycle in which fragment_ready was low, and after
                          every known hit accepted before that cycle
L2 image                  after a flush, the class entry of every touched tile
                          and its data beats at the enabled bytes equal the
                          reference encoding
L2 writes                 every write lands on a data beat or the class entry
                          of a touched tile, and a class write enables exactly
                          the four bytes of one entry
L2 reads                  no request without a credit, none while a write beat
                          is offered, and none outside the data and class
                          regions
held writes               once l2_write_ready rises after 800 cycles low in a
                          flush of 64 one-beat tiles, at least 60 beats transfer
                          in consecutive cycles
register port             reg_ack comes two to four cycles after reg_req, lasts
                          one cycle and never comes without a request
registers at rest         QUAD_COUNT and OVERFLOW_COUNT exact, EVICT_COUNT
                          equal to MISS_COUNT after a flush, MISS_COUNT exact
                          while no eviction was possible, HIT_COUNT between the
                          known hits and QUAD_COUNT less MISS_COUNT, STATUS
                          equal to IDLE with the expected OVERFLOW bit
registers in traffic      QUAD_COUNT read during traffic lies between the
                          quads accepted four cycles before the request and
                          those accepted at its acknowledge
flush                     no quad is accepted between two reads that both show
                          FLUSH_BUSY, and FLUSH_BUSY clears
reset                     no quad transfers and reg_ack stays low from the
                          cycle that starts at the third rising edge after
                          rst_n falls to the one that starts at the third edge
                          after it rises. fragment_ready, result_valid,
                          l2_read_valid and l2_write_valid are low over the
                          same span from the fourth edge on, and fragment_ready
                          is high in the cycle that starts at the fourth edge
                          after rst_n rises
watchdog                  a run ends with BENCH FAIL 200,000 cycles after the
                          start of a test, and any wait for traffic after
                          30,000 cycles
========================= =====================================================

A quad is a known hit when its tile was filled earlier in the same flush
epoch, every earlier quad of the tile that was not a known hit has returned
its result before the quad is accepted, and no more than 64 distinct tiles
have been touched since the last reset or flush, so that no eviction can have
happened. Quads accepted while a flush is running are never known hits.

A quad is a known miss when no flush is running and it is the first quad of
its tile in the flush epoch, where quads accepted during a flush count in the
epoch after it. Its tile cannot be resident, so the quad is held and leaves
through a replay. A replay issues at S2 and its result leaves at S5, so the
replay check dates the issue from the result. In that cycle fragment_ready
must be low, and every known hit accepted before it must already have issued.

After a reset, the reference model and the L2 model both return to their
state at the last quiet flush, since the block drops the staging contents and
the L2 state left by an interrupted eviction is not defined. The run before
the first reset of the reset run also checks that L2 saw no write at all
while no eviction or flush was due.

3 Runs
======

The runs of the testbench are selected by plusargs, and the following table
lists them. Every run ends with a flush, a comparison of every touched tile
with L2 and a check of the registers at rest.

============================ =====================================================
Plusargs                     Coverage
============================ =====================================================
+test=workload               64 tiles filled, 4,096 conflict-free hits in raster
                             order, 4,096 in 2x2-group order and three random
                             conflict-free bursts of 2,048, a flush of 64
                             one-fragment tiles, fills that end under full-rate
                             hits, then 2,000 quads over 120 tiles with misses,
                             evictions and random write back-pressure
+test=random +seed=1         random traffic in six phases with random L2 latency,
+test=random +seed=2         jitter, credits and write-ready pattern, preloaded
+test=random +seed=3         tiles, repeats at distances 1 to 5, partial write
                             masks, flushes during traffic and, for odd seeds, a
                             reset in mid-traffic
+test=repeat                 repeat chains at distances 1 to 5 on one location,
                             back-to-back chains of 4 to 11 quads, partial write
                             masks 18 quads apart, two runs of nine hits that
                             load one bank pair and leave a one-cycle gap in the
                             stream, each with three gap positions, fills
                             ending under full-rate hits, repeated locations
                             among held quads, and 12 fills that end while
                             quads of the filling tile alternate with hits, 30
                             to 59 pairs each
+test=hold                   220 quads held for four filling tiles behind a slow
                             L2, with hits queued behind them, which must reach
                             128 outstanding quads; then 96 missing tiles, more
                             than the slots
+test=evict                  64 uncompressed tiles in two class-cache sets,
                             newcomers each followed by quads of the oldest
                             tiles, random write back-pressure, refetches of
                             uncompressed tiles; the run fails unless a tile is
                             re-referenced during its eviction, a dirty class
                             entry is written back on a class-cache miss, and
                             eight returns come back to back
+test=backpressure           evictions and flushes with l2_write_ready toggling
                             every cycle, then high one cycle in four, then a
                             flush of 64 one-beat tiles whose first 800 cycles
                             see l2_write_ready low
+test=overflow               pixels driven to eight distinct values, on resident
                             tiles and in held quads, OVERFLOW_COUNT and the
                             sticky STATUS.OVERFLOW bit with its write-one clear
+test=flush                  every register after reset, unlisted addresses,
                             ignored address bits, read-only registers, bases
                             away from their reset values, a flush with nothing
                             resident, a flush during traffic with a second
                             request while busy, counter reads during traffic,
                             and 67,584 hits on 64 tiles, which carry
                             QUAD_COUNT and HIT_COUNT past 65,536
+test=reset                  reset in mid-traffic, during evictions and during a
                             flush, with quads offered throughout the reset,
                             a quad and a register access in the first cycles
                             after reset, registers back at their reset values,
                             and a reset with every unit idle and its clock gate
                             closed, followed by misses
+test=preload                tiles preloaded in L2 as clear, one, two and
                             uncompressed, coded and uncoded, and a two-fragment
                             tile whose repeat flags take a beat of their own,
                             read back by quads that test without changing, then
                             changed and flushed twice
============================ =====================================================

Five runs go on with further tests, each of which starts as a run does. The
block is reset, L2 and the reference model are emptied, the bench's traffic
state and L2 settings return to their defaults, and the stimulus is drawn
again from the seed, as when the test runs alone with ``+test=NAME``. The
following table lists these tests in their order.

============================ =====================================================
Run and test                 Coverage
============================ =====================================================
+test=repeat, conflict_free  the four-tile stream of quads 0 to 11 of one tile,
                             quad 2 of three more and 25 hits, then six random
                             streams of 1,500 hits on 4, 16 and 64 tiles, every
                             one conflict-free, with fragment_ready required high
                             throughout (fails on the RTL before the write
                             queues, section 7)
+test=repeat, bank_stress    64 runs of 24 to 47 quads in one bank pair, with
                             repeats of a tile and quad 5 to 10 quads apart and
                             one quad in ten in another pair
+test=hold, queue_replay     48 new tiles, each with 30 held quads that replay
                             back to back after its fill: groups of the four
                             quads of one bank pair, so that replays meet merge
                             writes of a full queue, and a location written
                             twice two quads apart and read five quads later,
                             with hits in the pair during every second fill
+test=evict, queued_eviction 64 one-fragment tiles filled in slot order, then
                             16 trials, each of which touches every resident
                             tile, replaces one quad of the tile at the clock
                             hand, in every second trial in half of each pixel
                             so that its class rises from one to two, and reads
                             its bank pair from the fourth quad on, with a miss
                             7 quads after the write in 8 trials and 6 or 8
                             quads after it in the others. Each evicted
                             target's beats in L2 must equal the reference
                             encoding, every target is refilled and tested for
                             the replaced value, and at least 8 trials must
                             evict the target
+test=flush, flush_start     eight class-two tiles resident and a CONTROL write,
                             with a hit or a miss offered in each cycle from two
                             before its reg_ack to three after, FLUSH_BUSY clear
                             within 2,000 cycles of reg_ack, fragment_ready low
                             from the cycle after reg_ack, and L2 equal to the
                             model as it stood when fragment_ready fell
+test=reset, reset_entry     twelve resets in a stream of hits, with rst_n falling
                             and rising between edges, low for 4 to 8 cycles,
                             fragment_valid held high and a register read in
                             flight or raised one or two cycles after rst_n falls
============================ =====================================================

A stream is conflict-free when no quad has the tile and quad of the quad
before it and, at one quad a cycle, no read meets a merge write in its bank
pair. Quad n of such a stream issues at cycle n + 2 and writes its bank pair
at n + 6, so it shares no bank pair with quad n - 4 unless it has the tile
and quad of one of quads n - 2 to n - 4, which it then forwards. The
testbench draws each hit of a random conflict-free stream until it meets that
rule, and one hit in ten repeats one of the three quads before the last.

The queued eviction test takes its targets from the victim rule of *scc
Stencil and Coverage Compressor: Specification*, section 4.2. Once every
slot has been used since the hand last passed, the hand goes round once and
takes the first slot that can be a victim from where it stands, so the
target of a trial is the tile in the slot at the hand. The test reads each
victim from the data beats that L2 receives, gives its slot to the new tile
and moves the hand past it. The first read of the pair meets the replaced
quad's S6 write, which then waits in the queue. With the miss 7 quads after
the write, the target is chosen while its write still waits there. With 6
quads the target still has its quad in the merge, so the next slot is
taken, and with 8 quads the write has already reached the bank.

The random traffic of a test stops generating quads once the test passes
60,000 cycles, which bounds its time whatever a miss costs. In the sign-off
command's bench check on the testbench of commit 4378b86, the repeat, hold,
evict, flush and reset runs, which hold the further tests, take 1.6 s,
2.3 s, 3.1 s, 7.0 s and 5.7 s, and the twelve runs 32.5 s together.

4 Figures
=========

The workload run prints the figures in the following table. The quad rate is
the quads accepted divided by the cycles with fragment_valid high, over each
burst, and the lowest of the raster burst, the 2x2-group burst and the three
random conflict-free bursts is reported. The encode figure is the
median spacing between the first data beats of consecutive tiles in a flush
of 64 resident one-beat tiles, with l2_write_ready high and the merge idle.
encode_lanes is read from CONFIG. Every run also prints hit_latency_max over
its own known hits.

================== =========================== ==========
Figure             Goal                        Measured
================== =========================== ==========
quad_rate_pct      at least 99.9               100.000
hit_latency_max    at most 8                   8
tile_encode_cycles tile_encode_cycles x        8
                   encode_lanes at most 16
encode_lanes                                   2
================== =========================== ==========

The measured column is the workload run on the RTL of commit 1e53f50, where
the raster, the 2x2-group and the three random conflict-free bursts all run
at 100.000%. Before the write queues (commit fea8c42) the random bursts ran
at 93.816%, 91.797% and 92.628%. The largest hit latency over all runs is 8
cycles. The encode goal is met, since 8 x 2 is 16.

5 Stimulus rules
================

The frozen design forwards the operation result before the write-mask merge,
while the specification forwards the value written. The reference model
follows the specification, so the testbench never lets forwarding meet a
partial write mask. After a quad whose write mask is not 8'hff, no quad of
the same tile and quad is sent until its result has returned and either 16
more quads have been sent or 32 cycles have passed. Such a quad is therefore
never held for a filling tile together with another quad of its location.

The frozen design's testbench has no run that combines forwarding with a
partial write mask, so it does not see the fault of the forwarded value.

6 Netlist scripts
=================

6.1 Scan shift
--------------

``scripts/scan_shift.sh NETLIST`` checks the scan chains of a flat
gate-level netlist and then shifts data through them. Its tracer,
scripts/scan_shift.py, follows each chain backwards from scan_out[i]. From
every SDFH scan flop it goes from the SI pin to the QN pin of the flop ahead,
through any buffers and inverters that the flow inserted, until it reaches
scan_in[i]. The structural checks are listed in the following table.

=========== ================================================================
Check       Rule
=========== ================================================================
chain i     scan_out[i] leads back to scan_in[i] through scan flops, buffers
            and inverters alone, and its last flop is not the first stage of
            the reset synchronizer (u_reset_sync.first_stage)
membership  every scan flop is on exactly one chain, and no flop without
            scan is left
balance     the eight chain lengths differ by at most one flop
=========== ================================================================

The traced chains are then simulated with the SRAM models in rtl/models.
By default Verilator runs the netlist on plain zero-delay cell models, which
the tracer writes from the Liberty functions of the kit's RVT cells. The L
and SL flavours are the same logic under other names, so each model is
written once for each flavour. Icarus Verilog can run the same models, or
the kit's own cell models renamed the same way. Verilator is not used with
the kit's models, because on a full netlist it returned wrong bits from
every chain that Icarus shifted correctly. The testbench,
tb/scc_scan_shift_tb.sv, resets
the block with scan_enable low, keeps rst_n high, raises scan_enable and
shifts random bits into every chain at a 10 ns period, for the length of the
longest chain plus 64 cycles. Each bit must leave scan_out[i] exactly one
chain length later. Every QN output inverts, so the bit comes out inverted
when the count of flops and inverters on the chain is odd.

The script prints one PASS or FAIL line for each chain, then SCAN SHIFT PASS
or SCAN SHIFT FAIL. It exits with a non-zero status on any failed check, a
missing tool, file or model, a netlist that it cannot read, or a time-out.
The environment variables in the following table adjust it.

==================== ==================== ====================================
Variable             Default              Meaning
==================== ==================== ====================================
SCAN_SHIFT_SIMULATOR verilator            verilator or icarus
SCAN_SHIFT_CELLS     liberty              liberty, or kit with Icarus
SCAN_SHIFT_DIR       build/scan_shift     work folder
SCAN_SHIFT_TIMEOUT   3600                 time limit of each step in seconds
SCAN_SHIFT_SEED      1                    seed of the random bits
==================== ==================== ====================================

6.2 Four-state check
--------------------

``scripts/xcheck.sh NETLIST`` simulates a netlist in Icarus Verilog with
the kit's cell models, renamed for the L and SL flavours, the SRAM models
of rtl/models and the testbench tb/scc_xcheck_tb.sv. Every flip-flop and
SRAM word starts at X. Every input is held at zero, clk runs at 0.888 ns, and
rst_n is low for eight cycles and then high. In each of the 50 cycles from
the first one with rst_n high, fragment_ready, result_valid, l2_read_valid,
l2_write_valid and reg_ack must each be 0 or 1. The script prints one PASS
or FAIL line for each of these ports, then XCHECK PASS or XCHECK FAIL, and
exits with a non-zero status on a failure, a missing tool or file, or a
time-out. Its work folder is build/xcheck unless XCHECK_DIR names another,
and XCHECK_TIMEOUT sets the limit of each step (3,600 s).

6.3 Bank pair cones
-------------------

``scripts/pair_cones.py NETLIST`` follows the outputs of each bank pair's
write-queue entry registers (gen_bank[b].entry_data and entry_address in
u_bank_arbiter) through the combinational cells of a mapped netlist. It
stops at registers, clock gates, SRAMs and the nets of the pairs' forwarded
words (u_bank_arbiter.forward_data). It prints PASS when every cell it
reaches serves one pair. It prints FAIL with the number and kinds of the
cells that serve two or more pairs, and exits with a non-zero status, on
such a cell, on a netlist without entry registers for all four pairs, and
on a file it cannot read. The synthesis stage runs it on 1_synth.v and
fails on FAIL, because the nets of such a cell run between two pairs along
the bank row.

6.4 Workload power
------------------

``scripts/power.sh FOLDER`` estimates the power of the workload run at TT
for the routed run in FOLDER, from its 6_final.v, 6_final.odb, 6_final.spef
and 6_final.sdc. It writes zero-delay cell models from the Liberty functions
of the RVT cells, as the scan shift check does, and builds the netlist with
the SRAM models of rtl/models and the testbench under
tb/scc_power_tb.sv, which only names the activity file. Verilator runs
``+test=workload`` on the netlist and records every net's time high and
transitions in a SAIF file. The run must end with BENCH PASS. Verilator
also writes the bench's packages as further top instances, which the power
reader refuses, so the script keeps only the bench's own hierarchy.
scripts/power.tcl then reads the TT libraries, the database, the SDC and the
SPEF into OpenROAD, annotates the pins from the SAIF file with read_saif,
prints the annotation counts and prints one POWER line for each group of
report_power and for the total. The script exits with a non-zero status and
POWER FAIL on a missing tool or file, a failed compile, a failed or
unfinished workload run, an activity file that cannot be read and on a
report without a total. POWER_DIR sets its work folder (build/power),
THREADS its threads (4) and POWER_TIMEOUT the limit of each step (3,600 s).
``make power`` runs it on the flow's own build folder.

The activity has no glitches, because the cells have no delay, and the SRAM
power is that of their typical-only Liberty views, so the figures are
estimates.

6.5 Cases
---------

Each script is checked on the small hand-written netlists in tests/cases
that the following table lists, by a command such as
``scripts/scan_shift.sh tests/cases/scan_shift_broken_chain.v``.

============================= ======================= =========================
Netlist                       Fault                   Outcome
============================= ======================= =========================
scan_shift_good.v             none; eight chains of 3 SCAN SHIFT PASS
                              and 4 flops with
                              buffers, inverters, an
                              assign and a clock gate
scan_shift_broken_chain.v     chain 0 ends on the     FAIL chain 0, FAIL
                              first reset stage, and  membership, status 1
                              chain 2 skips a flop
scan_shift_stuck_enable.v     SE of one flop of chain tracing passes, FAIL
                              5 tied low              chain 5 in simulation,
                                                      status 1
xcheck_good.v                 none                    XCHECK PASS
xcheck_unreset.v              result_valid comes from FAIL result_valid,
                              a flop with no reset    status 1
pair_cones_joined.v           an OAI22 joins entry    FAIL, 2 cells join
                              bits of pairs 0 and 3   pairs, status 1
============================= ======================= =========================

Two checks of the layout have their own bad inputs. ``scripts/slvt_share.tcl``
fails on tests/cases/slvt_heavy.def, whose cells are three quarters SLVT, and
``scripts/clock_report.tcl`` fails on a placed database whose clock pin still
drives every register (10,693 pins on the placement of commit c4d2474). CI
runs the bad netlist cases and the SLVT case and requires each to fail.

``scripts/check_supply.tcl`` judges the floorplan before placement.
tests/cases/supply_stacks.tcl makes two copies of the built floorplan, one
without the only stack of a VSS rail and one without the only stack of an
SRAM VSS pin shape, and ``make check-supply-cases`` requires the check to
fail on each with a miss. On the floorplan of commit fea8c42 the first
copy failed the grid connection and two rows, and the second failed only
the SRAM pin reach, because the grid connection check joins the shapes of
one SRAM pin inside the macro. CI runs both cases.

7 Results and limits
====================

The runs up to the preload run pass on the RTL of the frozen design in the
sign-off command's design, bench, coverage and mutant checks, run on the
testbench as it stood before the later runs and the random bursts of the
workload run were added, by
``signoff run signoff/scc.toml --only design,bench,coverage,mutants``
with the default draw, and by ``--only mutants --seed 2`` with a second
draw. The runs take 9.7 s together in the bench check, and the mutant checks
took 482 s and 770 s. The runs cover 99.6% of the lines (2,024 of 2,033) and
99.0% of the branches (701 of 708), against at least 90% each. The following
table gives the mutant figures of both draws.

=================== ============ ============ ============
Figure              Limit        Default draw Seed 2
=================== ============ ============ ============
mutants caught      26 of 30     27 of 30     28 of 30
control mutants     14 of 20     20 of 20     18 of 20
=================== ============ ============ ============

The RTL with the bank read data gated by reader (commit 577a845) gives the
same figures in both draws, with the same survivors.

Before the tests below were added, the same commands on the testbench of
commit e546e21 caught 26 of 30 and 17 of 20 in the seed 2 draw, and the
default draw gave the figures above, as in run16's sign-off.

The nine lines and seven branches that no run reaches are the last steps
of the class cache's flush scan, its unused state code, a wait counter of
the bank arbiter held at its limit, the decoder idling without a fill, a
full replay order list in the hold queue, and a full request order list in
the read path.

Every mutant that survived either draw, now or in an earlier run, has a test
that catches it, a proof that it changes nothing at the ports, a proof that
it changes only a choice the specification leaves free, or a reason why it
has no test yet. The runs that catch the new tests' mutants were checked on
the sign-off command's mutated netlist of the seed 2 draw, and pass with no
mutant. The following table lists them.

=============================== ======= =====================================
Mutant                          Answer  Reason
=============================== ======= =====================================
ingress latency check without a test    A mutant of the ingress of commit
port quad: one bank's blocked           577a845, whose latency check asked
test at cycle 5 ignored, for a          whether merge writes blocked a bank
repeat of the quad ahead (seed          pair in every cycle left to a quad
2)                                      still to arrive. With the port
                                        register empty, a quad of the pair
                                        that writes of cycles 5 and 6 hold
                                        cannot follow a repeat of the quad
                                        ahead within 5 cycles. The repeat
                                        run's gap runs make that case, and
                                        the mutant lets a hit return 9
                                        cycles after its acceptance.
ingress latency check without a test    A mutant of the same check. The gap
port quad: plan 2 test inverted         runs give a first arrival that
for one bank (seed 2)                   issues at once, whose own write then
                                        blocks the pair for the second. The
                                        mutant drops that write, and a hit
                                        returns after 9 cycles.
write path, buffer-full term of test    The mutant lets producers write only
producer_open stuck at 0 (seed          into an empty buffer, so while
2)                                      l2_write_ready is low the buffer
                                        holds one beat. The backpressure
                                        run's held write flush then sees 5
                                        beats back to back, where 67 leave
                                        on the RTL and the check asks for at
                                        least 60.
read path clock gate, test      proof   The gate opens in cycle t when a
enable stuck at 1 (default)             credit or return was at the pins in
                                        t - 1, or the read path was busy or
                                        a producer announced a request in
                                        t - 1. In any other cycle no credit,
                                        return, request, beat or buffered
                                        beat is present, so every gated
                                        register, and the buffer macro with
                                        its enable low, keeps its value on
                                        an extra edge. The one exception is
                                        the free entry of the order list,
                                        which is written with 0 and is
                                        written again in the cycle of its
                                        request before anything reads it.
fold, bit 7 of candidate 7 as   proof   Fragment 0 takes only the first used
fragment 0 of pixel 0 (default)         candidate. Every stored and
                                        forwarded pixel is canonical, so
                                        some sample points to fragment 0 and
                                        one of candidates 0 to 2 is used.
                                        Candidate 7 is never the first, and
                                        its term is zero in every bit.
bank write enable, merge read   proof   The pointer macro of bank pair 1
term stuck at 1 (default)               then takes a decoder write in a
                                        cycle in which the merge reads it,
                                        at the merge's read address. The
                                        read returns the old word, the
                                        decoder still sees no grant and
                                        writes again later, and the merge
                                        writes the whole word at S6. In
                                        between, a quad of the same
                                        location forwards and the encoder
                                        reads only slots with no quad in the
                                        merge, so nothing reads the word.
hold queue free map, one entry  proof   The throttle's free count is kept
never freed after its replay            apart from the map and stays exact,
(earlier draw)                          and it keeps one entry free beyond
                                        every quad that may still arrive, so
                                        at most 127 quads are held. One lost
                                        entry leaves 127 in the map, so an
                                        append always finds one.
register block flush start not  proof   request_port is reset, so from the
cleared by reset (earlier draw)         second cycle of a reset no access
                                        and no start can arise. A start in
                                        the first cycle, from a CONTROL
                                        write under way, reaches the tile
                                        table while its own reset copy,
                                        which has the same timing, holds its
                                        flush state idle.
tile table clock hand, victim   free    The victim is still the first slot
condition of hand_view inverted         of candidate_view in some order, so
(seed 2)                                it is always a resident slot with no
                                        held quad and no quad in the merge.
                                        Only the choice among those changes,
                                        which the specification leaves free
                                        and which shows at the ports only in
                                        the order of L2 traffic.
class cache, replacement bit of free    The way taken on a miss in 16 of the
one column stuck at 1 (seed 2)          256 sets is then always way 0. The
                                        entry there is written back when
                                        dirty, so every class read returns
                                        the last entry written. The way
                                        choice is not part of the
                                        specification, and it shows only in
                                        which class beats L2 serves again.
tile table, held-quad term of   no test The mutant lets slot 2 be a victim
slot 2 in the victim candidates         while it replays. A miss meets it
(seed 2)                                only in the cycles after slot 2's
                                        fill ends while quads accepted
                                        earlier are still looked up ahead of
                                        its replays, with no slot free, and
                                        the victim search must reach slot 2
                                        first, which needs the clock hand at
                                        slot 2 or slots 0 and 1 busy.
                                        Neither the twelve runs nor random
                                        runs with seeds 4 to 24 reach it. A
                                        directed stimulus after a reset,
                                        kept outside the repository, caught
                                        it for 2 of 40 arrival delays, and
                                        for none inside the reset run, so
                                        it was not kept.
tile table, bit 2 of slot 28's  no test The count stays right modulo 4, so
in-flight count in the                  it returns to zero after every
decrement (seed 2)                      burst, and the slot only looks idle
                                        for the cycles between a write that
                                        sees 1 in place of 5 and the next
                                        hit. A miss would have to take slot
                                        28 as its victim in those cycles.
                                        Neither the twelve runs nor random
                                        runs with seeds 4 to 24 reach it.
=============================== ======= =====================================

The two ingress mutants of the table were each caught by one of the repeat
run's six gap runs only, the first location set with the gap after the
third quad and the second with the gap after the fifth, where a hit returned
9 cycles after its acceptance (seed 2 draw on commit 577a845, cycles 3044
and 3079). The ingress of commit b7359e0 has no bank test in its plan. It
plans by the repeat rule alone, marks each quad whose read will meet a merge
write of its pair, and closes fragment_ready by the latency clause and the
queue-room clause of *scc Stencil and Coverage Compressor: Specification*,
section 5.3, so neither mutant exists there. The gap runs stay in the repeat
run.

The merge's issue check refuses a read that meets the S6 write of a pair
whose queue is full, and only a replay can meet that refusal. On a copy of
the RTL of commit 875d8e8 without the queue_full term of issue_ready, the
queue replay run fails with 159 errors. Pass masks are wrong from cycle 575
on, because queued writes are lost, and 48 of 56 tiles differ from L2 after
the flush. The bank stress, hold and conflict-free runs pass on that copy.
On a copy whose queue forward takes the oldest matching entry in place of
the newest, the queue replay run fails with 58 errors, with wrong pass masks
from cycle 2517 on and 44 of 56 tiles different from L2. Both copies were
built with the testbench by Verilator and run at 0.888 ns. The queue replay
test no longer counts refusals or reads of two queued writes, because the
counts came from signals inside the block and the testbench now uses only its
ports. They were measured once, before that change, at 292 refusals at a
full queue and 48 reads of two queued writes. The test fails on both copies
by its result and L2 checks.

The gate-level check, ``signoff run signoff/scc.toml --only gatesim`` on
run17's synthesized and final netlists, passes all 24 runs with this
testbench (546 s).

A proof here is an argument from the RTL, written out, and not a run of a
prover. The sign-off command's own proofs could not decide these mutants,
because they depend on the throttle's bounds, the canonical form of stored
pixels and the macro's read during a write.

The replay terms of the ingress that survived earlier draws, the
fragment_ready term and the refused head, are caught when they are stuck at
1, by the overflow and preload runs. With the refused head left out, the
block behaves the same at its ports, since the tile table never refuses a
quad, and only the directed ingress test catches it.

An earlier RTL failed the flush run's first register check, because
STATUS.IDLE waited for arriving read credits, which the interface
specification does not count as activity. The reset run's check on a reset
with every unit idle fails, as it should, on a copy of the RTL whose
read-path clock gate is not forced on by reset.

The four-state check passes on the synthesized netlist of 168,295 cells in
82 s (46 s to compile and 36 s to simulate), with fragment_ready at 1 and
the other four ports at 0 at the end.

The directed ingress test passes its first two cases on the frozen RTL and
fails the third, which stays in as a listed miss. When the tile table
refuses the head while a second quad waits in the port register, the skid
register loads the second quad over the head, so the head's quad never
returns a result. On a copy of the ingress whose replay condition leaves out
the refused head, the second and third cases fail instead, because the held
quads wait behind the head. The block cannot reach either case, since the
throttle keeps a slot and a command entry for every quad inside ingress and
lookup. A probe of lookup_stall, kept outside the repository, found no
refused lookup in the twelve runs or in random runs with seeds 4 to 40, and
the tile protocol model checks that a miss always finds a slot (*scc
Protocol Models*, section 4). The RTL is unchanged, because no check at the
ports fails.

On the RTL of commit 1e53f50 every run passes, each alone from a Verilator
build of the testbench at 0.888 ns. On the RTL of commit fea8c42, before the
write queues, the conflict-free run fails: fragment_ready falls
in cycles 15, 17, 31, 33 and 40 of the four-tile stream, which takes 45
cycles for its 40 quads, and in 100 to 131 cycles of each random stream of
1,500, which run at 91.968% to 93.750%. The latency clause of the throttle
tries two more quads in a bank pair whose merge writes already hold
consecutive cycles, although no such quad comes. The bank stress run passes
with hit_latency_max 8. On a copy of the RTL in which neither the ingress
plan nor the merge's issue check refuses a read that meets a merge write in
its bank pair, it returns a wrong pass mask in its first run, at cycle 504.

The flush start run fails on the RTL of commit 68f02ac, whose fragment_ready
stays high in the cycle after the flush's reg_ack. A hit on the first evicted
tile taken in that cycle is missing from L2 when FLUSH_BUSY falls, and a miss
taken there leaves FLUSH_BUSY set 2,000 cycles after reg_ack. The same RTL
clears fragment_ready and reg_ack only from the units' own reset registers,
and there the reset entry run sees a quad taken at the fourth edge after
rst_n falls in 10 of its 12 resets, and reg_ack high in the cycle that starts
at the third edge for each of the three reads raised in the cycle after rst_n
falls. Random run seed 1 fails there too, with a quad taken at that edge.

The queued eviction test was checked with a probe of the RTL of commit
3916e83, kept outside the repository. In each of the 8 trials with the miss
7 quads after the write, the target's write was in its pair's queue in the
cycle of the lookup that took the target as victim, and it went to the bank
in that cycle. In the trials with 6 quads the write was queued too, but the
target still had its quad in the merge, and with 8 quads the write had left
the queue. No encoder request met a queued write of its own slot.

The test fails on two copies of the same RTL whose bank arbiter lets the
encoder take a pair while its queue holds a write. In the first, the
encoder's grant leaves out the queue, so the encoder reads in a cycle in
which the queue writes its oldest entry, and it gets the old word at that
entry's address. The targets then reach L2 with wrong beats, from ``tile
170000 beat 0: 16 bytes differ, byte 0 got 93 expected 01`` at cycle 3639 on.
Every refill returns a wrong pass mask, 16 of 80 tiles differ from L2 after
the flush, and the run ends with 80 errors. In the second, merge_holds leaves
out the queue, which also lets the queue drop its oldest write in a cycle
without a merge write, and the run ends with 144 errors and 72 tiles
different from L2. Both copies were built with the testbench by Verilator and
run at 0.888 ns with ``+test=queued_eviction``. The first copy also fails the
workload, hold, evict and backpressure runs and the random runs with seeds 2
and 3, through the evictions in their random traffic, and passes the other
six.

The testbench leaves the following unchecked.

- The L2 state that a reset leaves behind an interrupted eviction, since both
  models return to the last quiet flush.
- The order of L2 requests within a fill, which *scc Stencil and Coverage
  Compressor: Specification*, section 6.4, fixes.
- The victim choice, which is free at the ports.
- A second flush request while busy is checked only through STATUS after the
  first flush ends, and a very short second flush would pass unseen.
- Counters read during traffic are checked by range, and HIT_COUNT by bounds.
- Runs with more than 64 tiles since a flush measure no hit latency.
- Conflict-free streams start from an idle pipeline, and a stream that
  stalls once goes on with timing other than the one it was drawn for.
- An encoder request for a word whose write still waits in the queue. The
  queued eviction test's target write reaches the bank before the encoder
  asks for its pair, so the test catches an encoder that ignores the queue
  by the other word that it then reads.
