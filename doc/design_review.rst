========================
scc Design Review
========================

1 Review of the plan
====================

The architecture plan was reviewed against the requirements by reviewers who
had no part in it. Each finding was shown by a concrete case, and the plan
was fixed before design work started. A second reading of the plan then
added six cases. Section references point to *scc Stencil and Coverage
Compressor: Specification* (Spec) and *scc Interface Specification* (Intf),
which now hold the fixes. The bench runs named are those of the self-checking
testbench, and the models are those of *scc Protocol Models*.

The following table lists every finding with its failing case, its severity,
the fix or the reason for none, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 7 30 17

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - Hit latency exceeds 8 cycles under stalls
     - Four quads on one location in cycles 0 to 3 each wait a cycle, so the
       fourth result leaves 8 or 9 cycles after acceptance. A fill that ends
       with 20 held quads delays a hit accepted just before it by about 24
       cycles.
     - serious
     - Results leave at S5, which leaves three cycles of delay. fragment_ready
       admits a quad only if it and the next one would issue within five
       cycles, and replays wait until every accepted quad has issued or is
       held (Spec 5.1, 5.3).
     - repeat, hold, merge_pipeline
   * - 2
     - Input stops after the limit is passed
     - fragment_ready is registered. With 127 hold entries used, two more
       quads of a filling tile arrive and the second can be neither held nor
       dropped. A 65th missing tile with every slot filling stalls lookup in
       the same way.
     - serious
     - fragment_ready falls while the free hold entries or the free and
       evictable slots do not exceed the quads inside ingress and lookup
       (Spec 5.3).
     - hold, evict, tile_protocol
   * - 3
     - Encoder and decoder starve under full-rate hits
     - At four lanes the encoder waited for all four bank pairs at once, but
       a full-rate merge holds two in every cycle, so a tile took about 68
       cycles instead of 4.
     - serious
     - The encoder and decoder take any free bank pair, so a tile takes 16/L
       cycles with the merge idle and two quads per cycle under a full-rate
       merge. A request that waits 16 cycles is forced (Spec 5.4, 7.1).
     - workload, evict, merge_pipeline
   * - 4
     - Merge read and write meet in one bank pair
     - With bank {qy[0], qx[0]}, quads in 2x2-group order fall in banks 0,
       1, 2, 3, 0, so every read meets the write of the quad four ahead, and
       the rate falls to 0.8 quad per cycle.
     - serious
     - The bank pair is {qy[0] ^ qx[1], qx[0] ^ qy[1]}, which separates quads
       four apart in raster and in 2x2-group order (Spec 6.1).
     - workload (quad rate over 2,000 hits in both orders)
   * - 5
     - A tile refetched during its eviction reads stale data
     - A quad of victim V misses two cycles after V's eviction starts, before
       any beat of V is in the write buffer. The old beat is read and V's
       updates are lost.
     - serious
     - Commands run in the order of the misses, the refetch runs after the
       eviction, and no read is issued while the write path holds a beat
       (Spec 4.1, 4.3).
     - tile_protocol, evict
   * - 6
     - Single-port beat buffers carry half the L2 rate
     - Each beat is written and read in the same macro pair, so 64
       back-to-back returns take 128 cycles, and the write buffer limits
       l2_write in the same way.
     - serious
     - A beat passes straight through while its buffer is empty and its
       consumer is ready. A buffer that holds beats drains one beat per cycle
       while its producer or the read requests pause (Spec 6.1).
     - backpressure, workload
   * - 7
     - Fragment overflow is lossy
     - Five increment passes with shrinking coverage leave five values in one
       pixel, and a later equal test sees a repointed value.
     - minor
     - No fix, because four fragments per pixel is the stored format. The
       fold rule is stated exactly, the pass mask of the overflowing quad is
       exact, and a counter and a sticky bit record the event (Spec 3.4).
     - overflow
   * - 8
     - The same-pixel loop misses timing at the slow corner
     - Test and operation take about 20 gate levels and the fold about 25.
       With the merge at the west end of the bank row the round trip adds
       about 250 ps, so the loop needs about 1,825 ps against 1,400 ps.
     - serious
     - The merge lies south of the middle of the bank row with the forward
       multiplexers beside test and operation, the overflow rule is part of
       the fold, and the merge is synthesized and timed alone first (Spec
       3.4, 9, 10).
     - setup timing at SS of the merge and the block, SLVT share script
   * - 9
     - A registered l2_write_ready halves the write rate, and the port budgets
       were misstated
     - With ready registered the port moves one beat every two cycles. Taken
       straight from the pin, ready has 383 ps, not 480 ps.
     - serious
     - The write port keeps two output beats behind a replicated select
       register. The internal budgets are 508, 463, 383 and 418 ps (Intf 2.4,
       Spec 10).
     - backpressure, port timing at sign-off
   * - 10
     - Gated port registers fall outside the port-register window
     - 1,228 L2 and register-port registers behind clock gates arrive about
       84 ps late, which moves their mean 69 ps against 44 ps allowed. A
       reg_req that arrives while the register block is gated is lost.
     - serious
     - Every port register is on the ungated tree, and only the logic behind
       it is gated (Intf 1, Spec 8).
     - sign-off clock checks, register accesses while idle in flush and reset
   * - 11
     - Hold buffers on SRAM inputs were not budgeted
     - 2,558 macro inputs with about 55 ps of hold each need two to five
       buffers at the fast corner, 5,000 to 12,700 cells.
     - minor
     - The buffers count in the cell estimate and the stage budgets (Spec 10).
     - cell count after hold repair in the runs table
   * - 12
     - A reset of the block alone loses the read credits
     - L2 still counts the credits that the block dropped, so the first miss
       after reset never reads, and returns of earlier reads arrive with no
       request.
     - serious
     - rst_n resets the block together with the L2 channels that serve it
       (Intf 4).
     - reset
   * - 13
     - Class-cache valid bits kept in SRAM
     - A synchronous reset cannot clear an SRAM, so the first miss after
       power-up reads an unknown word, and after a scan shift a stale entry
       can overwrite another tile's class.
     - serious
     - The 512 valid bits are flip-flops, and scan_enable holds every SRAM
       chip enable low (Spec 6.1, 8).
     - four-state simulation, reset (first miss after reset)
   * - 14
     - The latency goal lacked the tile-hit condition
     - Held quads wait a whole L2 round trip, so a maximum over all quads
       fails the 8-cycle goal.
     - minor
     - The limit and hit_latency_max apply to tile hits only (Intf 2.2).
     - workload (hit_latency_max)
   * - 15
     - A chain stitched by placement can end on the reset synchronizer
     - scan_out and rst_n share the west edge, and a chain that ends on the
       first synchronizer stage fails the crossings check.
     - minor
     - No chain ends on a synchronizer's first stage (Spec 8).
     - sign-off crossings check, scan shift simulation
   * - 16
     - An evicting tile and its replacement share one slot, tag and hold list
     - With every slot resident, X takes slot 5 from V. A quad of V is held
       on the same list and is later applied to X's stencil, and a second
       quad of X matches no tag and takes a second slot.
     - serious
     - An evicting slot matches only its new tile. A quad of the departing
       tile misses and takes a slot of its own, which fills after the
       eviction (Spec 4.1). The model has three tiles in two slots.
     - tile_protocol, evict
   * - 17
     - Hits that share a bank pair exceed the 8-cycle limit
     - Five hits on bank pair 0 in cycles 0 to 4. The fifth can read only at
       cycle 10, and its result leaves 9 cycles after acceptance.
     - serious
     - fragment_ready admits a quad only when the bank write reservations of
       the next six cycles let it issue within five cycles, so the fifth hit
       waits at the port instead. Section 5 replaces this by a write queue
       per bank pair, because the reservations also lowered fragment_ready
       on streams without conflicts (Spec 5.2 to 5.4).
     - merge_pipeline, random seeds
   * - 18
     - A synchronous reset does not reach units whose clock gate is closed
     - The idle read path holds 16 credits with its gate closed. A reset
       leaves the counter at 16 while L2 grants 16 more, and 32 requests go
       to a queue of 16.
     - serious
     - The internal reset sets every gate's enable register, which holds the
       gate open through every cycle of its unit's reset, and rst_n stays
       low for at least four cycles (Spec 8, Intf 4).
     - reset (each unit idle), four-state simulation
   * - 19
     - The overflow stall breaks both fixed merge timing rules
     - An overflowing quad used a second fold cycle, so a quad two cycles
       behind it had to stall, and five overflowing hits pushed the fifth
       result to 9 cycles.
     - serious
     - The fold applies the overflow rule directly, every distinct value
       after the fourth taking fragment 3, so an overflow costs no cycle
       (Spec 3.4).
     - overflow, merge timing at SS
   * - 20
     - A refill can overtake the tile's own write inside L2
     - L2 accepts V's last beat at cycle 100 and the block reads V at 102.
       An L2 that queues writes can serve the read first and return the old
       tile.
     - serious
     - L2 must return the data of every write that it accepted before the
       read request, which integration checks. The block reads nothing while
       its own write path holds a beat (Intf 5).
     - integration check, tile_protocol under that requirement
   * - 21
     - Credits granted just after reset can be lost
     - L2 leaves reset a cycle before the block and pulses l2_read_credit
       while the block's counter is still in reset. With one credit the block
       never reads.
     - serious
     - L2 keeps l2_read_credit and l2_read_data_valid low for at least four
       cycles after rst_n rises (Intf 4).
     - reset (credit in the first permitted cycle)

2 Findings of the protocol models
=================================

The Murphi models found four further faults, which changed the
specification in the same way. The following table lists them. The traces
are given in *scc Protocol Models*, section 4.

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 7 30 17

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 22
     - A replay or forced access cannot always use the cycle kept free for it
     - A0 issues at cycle 3 and writes bank pair 0 at cycle 7. Tile B's fill
       ends at cycle 4, and issue cycle 7 is kept free for the replay of B0,
       which needs bank pair 0. The replay cannot issue, and a stream that
       writes the bank pair in every kept cycle holds it back for good.
     - serious
     - A waiting replay or forced access lowers fragment_ready and issues
       after every accepted quad has issued, when its own rules allow
       (Spec 5.2, 5.3).
     - merge_pipeline, hold, evict
   * - 23
     - A cycle kept free after a quad was accepted delays that quad past the
       limit
     - A15 accepted at cycle 6 waits for bank pair 0 until its last issue
       cycle, 11. A forced encoder cycle keeps cycle 11 free, so A15 issues
       at 12 and its result leaves 9 cycles after acceptance.
     - serious
     - As for 22, since a replay or forced access no longer takes a cycle
       that an accepted quad may need (Spec 5.3).
     - merge_pipeline, evict
   * - 24
     - A flush leaves clean class entries and may end before L2 has the data
     - After a flush, CLASS_BASE moves or the class table changes in L2, and
       the next fill of a tile hits its old class entry. FLUSH_BUSY also
       cleared while the last write-back was still in the write path.
     - serious
     - A flush writes back every dirty class entry, then invalidates the
       class cache, and FLUSH_BUSY clears once L2 has accepted every beat
       (Spec 6.1, Intf 3, 6).
     - tile_protocol, flush
   * - 25
     - A replay held behind a head with no slot waits for good
     - Tiles 0 and 1 fill both slots with a held quad each, and a quad of
       tile 2 waits at lookup for a victim. The replays wait for the ingress
       to empty, and only a replay can make a victim.
     - serious
     - The throttle counts slots and command entries, so a quad never waits
       at lookup, and a replay may pass a head that the tile table refused
       (Spec 5.2, 5.3).
     - tile_protocol, directed ingress test

3 Review of the decoder's bank write steering
=============================================

The change had the decoder present its bank write data by bank pair, and
each pair write the merge's word when the merge writes that pair and the
decoder's word for that pair otherwise, so that a bank channel took 512
write-data wires instead of 768. It was withdrawn after the runs given at
the end of this section. The change was reviewed on its own RTL,
against the bank map of Spec 6.1. That RTL was withdrawn before it reached
the repository's history, so the figures below cannot be rebuilt from it.

Within a packet the bank pair is the position XOR {packet[0], packet[1]},
or {packet[1] ^ packet[0], position[0] ^ packet[2]} for an uncompressed
tile, so the positions of one packet always take different pairs and the
word that a pair sees depends only on the packet number and the tile class.
Both are registered, as are the merge's write valid and quad at S6, which
steer the last select. The merge keeps its priority, and a decoder request
that loses the pair to the merge, to a merge read or to an encoder read
keeps its write enable low, as before. Every SRAM write therefore keeps its
enable, address and data. In a cycle without a write, the write-data pins
now carry the decoder's word for the pair, where they used to carry zero
unless a decoder lane requested the pair. This changes no stored word, but
it changes the write-data activity of the power run, which has not been
measured.

The review found no fault of function. The following table lists its two
findings, both on the physical side.

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 7 30 17

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 26
     - The steering select lies ahead of the whole write-data mux
     - Zero-wire timing at SS with ideal clocks, on the synthesized
       netlists of run18 (before the change) and run19 (after it), puts the
       worst bank write-data input 55 ps later, at 566.8 ps against
       511.6 ps. Of the 1,024 inputs, 197 now arrive later than the old
       worst, although the mean slack is unchanged (350.4 ps against
       351.4 ps). The path starts at the tile class register (fill_entry),
       forms the flip in three gates and then passes both swap stages, the
       expansion and the merge select. The old deep select from the pending
       and grant registers is gone. These inputs already miss setup by
       203.0 ps on run17.
     - minor
     - No change yet, because the placed nets are now single-sink and may
       win back more than the logic costs. If the bank write data of this
       RTL time worse than on run17, the flip is registered beside
       out_packet when a packet moves in, from chosen_packet and the tile
       class, which takes the three gates off the path.
     - placed setup timing at SS of this RTL against run17, not yet run
   * - 27
     - Decoder write-data wires move from the channels to the decoder's
       side
     - The decoder lies in the read buffers' channel at about x = 157 um,
       and the pair channels lie at about 135, 180, 226 and 271 um (macro
       placement and north pin order). Each lane word used to run once
       along the row to all four channels. Now 1,024 write-data nets rise
       from the decoder through the merge region instead of 512, and 768
       run east to channel 1 instead of 512. With a rise of about 70 um, the
       decoder's write data grow from about 105 mm to about 130 mm of wire
       (estimate from the floorplan, without a run).
     - minor
     - No change, because the 12 um channels are the scarcer resource and
       each loses 256 wires. The merge region, which holds the same-pixel
       loop and the room for the late change, must show no new overflow.
     - global routing congestion of this RTL in the merge region against
       run17, not yet run

The steering check, which the withdrawn change carried, rebuilt the old
lane-ordered choice from the arbiter's requests and the decoder's output
lanes, and compared enable, address and data at every bank write while the
bank arbiter was out of reset. On the RTL of the change its twelve runs passed
with 179,575 writes compared, 66,880 of them from the decoder, and its bad
case failed 10 of the 12 runs on a compared data word. That bad case broke
only packets four to seven of an uncompressed tile. Two further breakages
were each seen to fail once and are not kept. Steering four-quad packets
without packet[1] failed 10 runs, and selecting the merge word whenever the
merge writes any pair failed 11. The cases that matter were counted in the
same runs by a module bound beside the check, which is not kept either. A
decoder request met a merge write on its own pair 985 times, a merge write
on another pair while granted 2,513 times, a merge read 1,116 times and an
encoder read 166 times. A partly written packet was presented in 13,260
cycles, uncompressed packets four to seven were granted 10,672 times and
each of the four flips of the other packets 11,384 times. Writes in the
cycles of a reset are not compared. None of them can differ, because the
argument above does not depend on reset and the select has no reset term.
scan_enable holds every chip enable low, so no write takes place
while it is asserted.

Both physical findings were then measured, and the change was withdrawn. At
half of each layer kept, global routing of run19's placement (this RTL)
ended five rounds with 56,545 overflow and 2,307,772 um of wire, against
53,815 and 2,215,729 um on run18b (the RTL before it), and the overflow in
the bank channels did not fall. run19 also placed with another
timing-driven setting, so run20 placed this RTL with run18b's settings. Its
placed setup was -76.7 ps and -17.3 ns against -74.0 ps and -11.6 ns, with
the tile class register to the bank write data now the worst path
(finding 26), and its global routing stopped in the third round on a
vertical edge above the decoder (GRT-0229, usage beyond the counter's
range), where the 1,024 steered nets rise (finding 27). The RTL, the
steering check and its case were taken out again (*scc Run route_bankrow*).

4 Review of the bank read gating by reader
==========================================

The change gates the bank read data by reader instead of selecting them at
the reader. For each bank pair the arbiter registers which reader it served
(merge_owner from the merge read, encoder_owner from each encoder lane's
grant), and in the next cycle it gives the merge and each encoder lane the
OR over the pairs of the pair's word gated by that register. The merge's S3
register takes the merge word directly. The encoder takes the record of
position p from lane p modulo ENCODE_LANES, and its land_bank register is
gone. The change was made to lower the wire demand under the middle of the
bank row, where global routing overflows at half reserve (*scc Run
route_bankrow*, section 8). It was reviewed on its own RTL against Spec 5,
6.1, 7.1 and 9.

A pair serves one access per cycle, and a reader asks for one pair per
cycle, so each owner column holds at most one set bit and the gated word of
a reader is exactly the word of the pair that it read. An encoder lane
serves positions l and l + ENCODE_LANES, but asks only for the lowest of
them that is pending, so at most one position per lane is granted in a
cycle. Position l + 2 can therefore never land in the same cycle as position
l, and every packet word that the encoder writes is gated by land_mask,
which holds only granted positions. An uncompressed tile has only positions
0 and 1 pending, one on each lane. A request that loses its pair leaves both
its owner bit and its land_mask bit low, and the position stays pending.
Neither reader relies on an SRAM holding its output. Both capture the word
in the cycle after the read, before a decoder write in that cycle can change
the macro's output. The encoder captures on its gated clock, which runs in
the cycle after every grant, because a grant needs a valid tile context and
that holds the encoder's busy flag high. The merge's S4 forward select is
one-hot, so the zero that now reaches s4_bank_word for a quad forwarded at
distance 2, 3 or 4 is never selected. The owner registers reset with the
arbiter's reset register, in the same cycle as the merge's and the
encoder's, and after a reset every slot is free, so no pair can be read
until a fill has gone through L2. scan_enable holds every chip enable low,
and the owner registers shift like any other flip-flop. The change alters no
stage, issue rule or grant, so the forward distances, the result at S5
within 8 cycles, the quad rate and 16/L per tile stand, and neither the
function in the specification nor the reference model changes.

On timing the change shortens the select. In a synthesis with the committed
script, timed at SS with ideal clocks and no wire, the path from an SRAM
output to s4_bank_word went from four gates (AND2, OR3, OA211, BUF) arriving
at 399.6 ps to two (AO22, OA21) at 316.7 ps. The path to the encoder's
buffer_data went from 572.6 ps through nine gates to 575.1 ps through eight,
and from the select register it went from 499.4 ps (land_bank) to 469.2 ps
(encoder_owner). Each owner register drives its 256 gates through an
inverter and two levels of BUFx2, and the select reaches the gates at
170.6 ps for the merge and 148.0 ps for a lane, ahead of the SRAM data at
239.8 ps. Copies like the merge's kept copies of s4_source are not needed,
because this path ends at the S3 register and lies outside the same-pixel
loop. Synthesis gave 170,925 cells (40,320 um2) against 175,980
(40,707 um2) before the change. These figures rest on the SRAMs' typical
view and on no wire, so they are estimates.

The review found no fault of function. The following table lists its three
findings, all on the physical side.

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 7 30 17

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 28
     - The gates are not placed beside the banks, so the change does not
       alter what enters the merge region
     - The placement fence takes a cell into the merge when most of its
       neighbours on nets of up to 24 pins are merge cells. With the gated
       OR ending at s4_bank_word, all 1,024 bank output nets of the
       synthesized RTL reach a cell labelled as merge, and 2,948 of their
       3,072 sinks are merge cells, the encoder lanes' gates included
       (before the change 867 nets, and 1,674 of 3,176 sinks, with 1,502 on
       encoder cells). Global placement therefore fences every reader's
       gates south of the middle of the row. The nets that enter merge
       cells from other cells or macros are 2,086 against 2,089 before, and
       the nets from merge cells to encoder cells 834 against 830.
     - serious
     - The change is kept, because the probe that this finding asked for
       showed less demand. run25's placement of this RTL ended the probe
       with 33,711 overflow against 41,460, and 6,978 vertical under the
       middle of the row against 13,530. The arbiter's comment that each
       bank is gated beside its macros was taken out.
     - global routing probe of run25 against run24 (*scc Run
       route_channels*)
   * - 29
     - Gating beside the banks would send more words along the row, not
       fewer
     - Before the change one 256-bit word left each pair. With a gate per
       reader beside each pair, the merge's and both lanes' words leave it,
       768 wires at two lanes and 1,280 at four, against the 256 read nets
       of the channel table in Spec 9, whose south edge is already 7% over.
       Chained along the row instead, 768 wires cross every pair. Above the
       macros only M6 runs east and west, with 1,312 tracks over the
       84.0 um row and 656 at half reserve. Below it they join the band
       south of the row, which already overflows (6,799 horizontal and
       14,431 vertical on run18b). At four lanes the chain carries 1,280
       wires against the 1,024 bank words that it replaces.
     - minor
     - No RTL change, because the placement decides where the gates sit.
       Spec 9's count of 256 read nets per pair holds only while the gates
       sit with their readers, which finding 28 shows is the case now.
     - counting from Spec 9 and the kit's track pitches; the probe of
       finding 28
   * - 30
     - The S3 bank register is not in the channel
     - Spec 5.1 and 10 register the bank data at S3 in the channel beside the
       banks. The RTL has one 256-bit register, s4_bank_word, after the
       select or the gated OR, and it keeps its merge name, so the fence
       places it south of the middle of the row, before and after the
       change. The SRAM output thus travels from the pair to the merge
       within S3.
     - minor
     - Spec 5.1 and 10 now say that S3 registers the bank word south of
       the row, after the gated OR. The zero-wire slack of 538.2 ps leaves
       room for that wire.
     - placed setup at SS into s4_bank_word on this RTL, not yet read

The function bench ran on the change with
``signoff run signoff/scc.toml --only lock,design,bench --out build/review_bench``
and passed lock, design and all 12 bench runs, with quad_rate_pct 100,
tile_encode_cycles 8, encode_lanes 2 and hit_latency_max 6. The same 12
runs, built the same way without the check from the RTL before the change
(14e41c0), printed the same lines apart from simulation speed, the figures
included. A check of the gated words was bound into the top
(``bind scc scc_read_check``) and kept outside the repository. It rebuilt
the old selects from the same signals, the S3 word as bank_read_data of
bank_of(quad), and each position's bank as land_bank did, registered on the
encoder's gate enable. It then compared the merge word at S3, the S4
forward result old_word, and every packet word written with land_write, and
it checked that each owner column had at most one bit set. Its runner
builds the bench with Verilator, using the options and the cell models of
the bench check's own build, at 4 make jobs, and runs the 12 plusargs one
at a time. All 12 runs passed with no mismatch. They compared 111,215 merge words at
S3, 113,825 S4 words (1,928, 302 and 382 forwarded at distances 2, 3 and 4)
and 347,856 packet words in 33,706 landings (4,051 of class one, 12,545 of
class two, 17,110 uncompressed). The runs met a merge read and an encoder
request on the same pair 2,571 times, an encoder grant beside a merge read
on another pair 7,135 times, both lanes granted 27,477 times, a lane granted
with positions l and l + 2 pending 14,880 times, a lane request lost 3,863
times, a merge read and a merge write in one cycle 93,977 times and a
decoder write on a pair read in the cycle before 1,555 times. The check
failed on two broken copies of the RTL in a scratch folder, in all 12 runs
of each. Taking the merge owner from the merge read or the merge write gave
104 owner and 16 data mismatches among the first ten printed per run, and
swapping the lanes' owner bits gave 120 packet word mismatches of all three
classes. The bench itself also failed every run of both. With ENCODE_LANES
at 4 in a scratch copy the check and the bench passed all 12 runs.
tile_encode_cycles was then 6, both with and without the change, which
misses the 16/L of Spec 7.1 at four lanes. That miss is older than this
change and is not one of its findings. The synthesis and timing figures
above come from ``yosys -c flow/synth.tcl`` on both RTLs, then OpenROAD at
2 threads on each netlist with the SS libraries, a clock of 888 ps, 25 ps of
uncertainty, late derates of 1.05 on cells and 1.10 on the SRAMs,
scan_enable held at 0, and the fence's own labelling with its configured 24
pins and 8 rounds.

Not run: placement, global routing, the probe that findings 28 and 29 call
for, placed or routed timing, coverage, mutants, gate-level simulation,
equivalence, the scan shift and four-state scripts. The earliest merge read
after a reset in the bench came in the 58th cycle after the reset ended,
because the first quad after a reset misses, and an encoder read needs a
resident tile as well. The owner registers' first cycles after reset are
therefore covered by the argument above alone.

5 Review of the bank write queues
=================================

The change gives each bank pair a two-entry write queue. A merge read takes
its pair before a merge write, and the write waits in the queue until a
cycle without a merge read of the pair. A merge read of a queued location
takes the newest queued word. The ingress plans quads by the repeat rule
alone, marks each quad whose read will meet a known merge write, and admits
a quad only while every pair's queue has room for the marked quads and the
arrivals. The change was made because the reservation rule of finding 17
lowered fragment_ready on hit streams without repeats or bank conflicts
(0.92 to 0.93 quads a cycle on random streams), and no throttle can avoid
that while a read must wait for a write. It was reviewed against the
requirements, Spec 4 and 5 and Intf 6, on a cycle model of the ingress,
merge and arbiter with the queues, written from the RTL and the proposed
rules, before the RTL was written.

The following table lists each finding with its case, its severity, the fix
or the reason for none, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 7 30 17

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 30
     - Streams with conflicts lose more cycles
     - Raster order with one idle cycle after quad 6: quad 9's read meets
       quad 6's write at cycle 12, and with the proposed clause
       fragment_ready is low for two cycles, which makes quad 12 meet quad
       10's write. 4 cycles are lost against 1 with reservations.
     - medium
     - No requirement sets the rate of such streams. The clause counts an
       arrival against a pair only while that pair has a known merge write
       in cycles 2 to 6, which brought conflicting streams back to the rate
       that reservations gave or above. Four entries would lose no cycle in
       the case, at about twice the queue's area, and were not taken.
     - bank_stress, random seeds
   * - 31
     - A forced access waits longer
     - Pair 0 stream a0 a0 a0 a1 a0 a2 a3 with an encoder read forced from
       cycle 7: a queued write holds the pair until cycle 15 and the grant
       comes at cycle 16, 9 cycles after forcing against 7.
     - low
     - The service bound of the pipeline model is set to the bound that
       the model proves with the queues.
     - merge_pipeline
   * - 32
     - The documents and the pipeline model state that a pair is never read
       and written in one cycle
     - The case of finding 30 reads and writes pair 0 at cycle 12 by design.
     - low
     - Spec 5.2 to 5.4, Intf 6 and the pipeline model were rewritten for
       the queues.
     - merge_pipeline
   * - 33
     - A forward register of 256 bits for all four pairs would add 256 nets
       at each pair's south edge, under the bank row that overflows most
     - A forwarded word leaves its pair on new wires to one register.
     - medium
     - No word is registered. A one-hot select per entry, registered in the
       read cycle, gates the entry onto the pair's own read word in the next
       cycle, when the entry still holds it.
     - bank_stress, queue forward in random runs
   * - 34
     - The late merge read selects every entry bit of a shifting queue
     - The retire shift and the append hold select 2,112 flop inputs from
       the issue check.
     - low
     - Ring of two entries with registered pointers. The entry at the write
       pointer loads on every merge write of the pair, which is safe because
       a full queue with a merge write always retires its head in that
       cycle.
     - synthesis of the block
   * - 35
     - The queue costs more than estimated
     - Without enable or reset flip-flops in the library, each of the 2,112
       entry bits needs a hold multiplexer and a reset gate.
     - low
     - Entry data take no reset, since no entry is read before it is
       written, and each entry is clock gated. The gate's enable is the S6
       write of the pair and the tail pointer, a few gates from registers
       rather than a register of its own, because a register set a cycle
       ahead would need the late merge read. The queues cost 8,256 cells
       against 14,893 for a shifting queue with reset and hold.
     - synthesis of the block, four-state simulation

Cases tried with no fault found: the 8-cycle hit latency over back-to-back
repeats, repeat chains, a full queue and all 390,625 streams of eight slots
over four locations and an idle cycle (issue never later than acceptance plus
5); the queue clause over 100,000 random streams and 20,000 runs with replays
and forced accesses (no overflow and no refused planned quad); two queued
writes to one location followed by a read of it, which occurs with replays
of one quad two apart and needs the newest entry; eviction, fill, flush and
reset with writes queued, since the encoder and decoder get a pair only with
its queue empty; and 20,000 conflict-free streams with 40% of quads
forwarded at distances 2 to 4, on which fragment_ready never fell.

6 Review of wider bank channels with fenced read gates
======================================================

The proposed change widened each bank channel from 12 to 28 um, put every
gate that reads a bank's read data into the merge fence, and rewrote the
south-edge track table of Spec 9 for a pair 61.44 um wide. It was made
because the write-queue RTL overflowed global routing along the bank row.
It was reviewed against the requirements and Spec 9 and 10, on the plan's
geometry and on a synthesized netlist of the RTL, before any layout run of
the change was routed.

The following table lists each finding with its case, its severity, the fix
or the reason for none, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 7 30 17

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 36
     - The track table leaves out the L2 read nets
     - The 543 L2 read pins stand at x = 81.0 to 232.7 um on the north
       edge, and each net runs to the read-return buffers on the south
       edge. At 28 um, 217 of them cross pair 0 and 220 pair 1, so pair 1
       carries 1,530 nets on 1,508 tracks (101%) instead of 87%.
     - high
     - The change was withdrawn. The channels stay at 12 um, where the
       same nets come down west of the row or over pairs 0 to 2 as before.
     - run69 probe
   * - 37
     - The forwarded words are not formed by pair
     - In the synthesized netlist 510 OAI22 gates each join an entry bit of
       pair 3 with one of pair 0, 1 or 2, so their nets run between pairs
       along the row wherever the gates stand.
     - high
     - forward_data carries a keep attribute, and a check after synthesis
       fails on any gate after the entries that serves two pairs (1,302
       before, none after). The probe of the placed database fell from
       64,033 to 38,073 on the 12 um floorplan.
     - scripts/pair_cones.py, run69
   * - 38
     - The overflow figures quoted come from other configurations
     - The change quoted 86,990 (run38) against 60,972 (run53), but run53
       had no fenced read gates. Probes of placed databases give 64,033
       (run50), 47,184 (run53) and 60,683 with both parts (run62), so the
       fence gives back most of what the channels gain, and buys placed
       WNS (-271.2 to -104.8 ps).
     - high
     - The change was withdrawn, and the plan quotes no figure for it.
     - runs/queue_floorplan.rst
   * - 39
     - The fence no longer reaches the outer channels
     - The 160 um fence overlaps the channels of pairs 0 and 3 by 1.8 um,
       so 256 read nets run 26 um along the row's lower edge.
     - low
     - A fence of 230 um diverged in global placement (run67). The change
       was withdrawn.
     - run67

The flow in the reviewed tree still set 12 um channels with the read gates
fenced, which is run58's configuration and diverged. The runs of the change
(run66, run67) set 28 um. Cases tried with no fault found: the
track arithmetic of the table, the 534 pins a channel faces, the three
reader gates of each read bit, the row's length and corridors, the S3 read
and S6 write to the outer pairs (about 20 ps more), the merge's free-area
screen, and the late change of Spec 11.
