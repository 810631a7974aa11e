================================================================
Run place_bank_access: what crosses the bank row on M6, and why
================================================================

1 Cause
=======

On run29's global route (half of each layer kept) 14,194 of the 33,374
overflow lies on M6, most of it over the bank macros, where M6 is the only
horizontal layer. A tally of run29's route guides over the row (x = 112 to
294 um, y = 104 to 188 um) found 103,624 um of M6 on 4,328 nets. About a
quarter of it is bank write data: the select that drives a bank's ``wd_in``
pin was often placed under another pair, for example bank 0's pointer bit
56 at x = 275 um, with its buffers in the channels at mid height, so the
net crossed the row at the pin's height:

.. code-block:: text

   net34120  <- place34120 (BUFx24_ASAP7_75t_SL) at (297.1, 158.9), 1 load: bank 0 pointer wd_in[56]
     net34121  <- place34121 (BUFx6f_ASAP7_75t_SL) at (274.8, 143.0)
       u_bank_arbiter.gen_bank[0].u_pointer.write_data[56]  <- _175286_ (OA21x2) at (275.5, 101.9)
         _022024_  <- merge_write_data[184] (SDFHx1) at (282.0, 94.9)

For the placer such a select costs the same wire anywhere between its
sources and the pin, since the net into it has the selects of all four
pairs on it. Bank read data into the encoder's gates at x = 265 to 282 um
add another 13%, and the channels hold 1,480 to 2,225 cells each, of which
87 to 614 touch a bank pin. Beside the row, the decoder's cells in the
channel between the read-return buffers reach cells east of the second
buffer over that macro on M6, which gives the 3,155 overflow at
x = 150 to 200 um along the south edge.

2 Runs
======

Each run places run29's netlist at 4 threads with the committed flow and
one change, and the global-route probe (scripts/gr_probe.tcl, half of M2
to M7 kept, five extra rounds, 4 threads) routes the placed database. The
probe of run29's own placed database is the reference; it reads less than
run29's global-route stage (33,374), which routes after the tree and the
hold buffers.

=========== ================================================ ==============
Run         Change                                           Stages
=========== ================================================ ==============
run29       none (commit f4dc652 flow)                       probe only
run30       the cells that drive only one bank's inputs      placement,
            (1,060 write data selects) moved to the mouth    probe
            of that bank's channel after global placement
            (bank_driver_depth 8)
run31       bank channels of 20 um instead of 12             floorplan,
                                                             placement,
                                                             probe
run32       bank channels of 28 um                           floorplan,
                                                             placement,
                                                             probe
run33       run32 and run30's move (1,044 selects)           placement,
                                                             probe
=========== ================================================ ==============

3 Results
=========

The congestion maps are runs/pictures/gr_run29_place_half.png,
gr_run30_place_half.png and gr_run32_place_half.png (scripts/congestion_map.py,
horizontal overflow above vertical, 5 um a block), and run32's placement is
runs/pictures/run32_placed.png.

The following table gives the placed timing at SS with ideal clocks and the
probe's figures.

============ ========= ========= ========= ========= ========= =========
Figure       run29     run30     run31     run32     run33
============ ========= ========= ========= ========= ========= =========
Setup WNS    -18.3 ps  -33.6 ps  -9.4 ps   -7.9 ps   -7.9 ps
Setup TNS    -0.13 ns  -0.38 ns  -0.16 ns  -0.10 ns  -0.12 ns
Overflow     27,929    76,742    24,772    22,687    48,307
M6           11,605    17,744    11,801    12,133    14,791
M4           8,161     15,229    7,164     6,370     11,293
M3, M5, M7   4,892     36,494    3,309     2,237     17,742
Wire         2.230 m   2.421 m   2.249 m   2.299 m   2.450 m
============ ========= ========= ========= ========= ========= =========

Moving the selects to the channel mouths took M6 off the top of the row
(1,387 to 794 in the block at x = 200 to 250 um, y = 160 to 200 um) but
turned each 12 um channel into a wall of vertical demand: vertical overflow
just below the row rose from 4,616 to 20,419. The same move on 28 um
channels still doubled the overflow, so the selects stay where the placer
puts them, and flow/place.tcl keeps the move off (``bank_driver_depth 0``).

Wider channels lower the vertical overflow below the row (4,616 at 12 um,
3,005 at 20 um, 1,898 at 28 um) and improve placed timing, but M6 over the
row does not fall (11,605 to 12,133), since each cut across the row still
has the same M6 tracks and the write bits of the merge still reach all four
pairs. At 28 um the row grows from 181.8 to 245.8 um, and the west and
east corridors beside it narrow from 72.5 and 76.9 um to 40.5 and 44.9 um.

4 Review of the 28 um channels
==============================

The wider channel was reviewed against the requirements and the plan,
without a run. The findings that bear on the next run:

- The merge fence (160 um) covered all four channel mouths at 12 um, but at
  28 um it overlaps the outer channels by 1.8 um only, so the merge's gates
  lie 26 um or more beside staging bank 0 and pointer bank 3. The fence
  should span the outer channel edges (at least 212.3 um).
- Counted in the plan's way, a pair's south edge has 1,509 tracks at 28 um
  against about 1,060 nets, but the count leaves out the L2 read nets that
  cross the pairs on the same M5 and M7 tracks. With them, pair 1 has 833,
  1,061 and 1,289 tracks at 12, 20 and 28 um, so 20 um only breaks even.
- The outer banks lie 32 um further from the merge, and the bank inputs
  carry the worst routed paths, which ideal-clock placement does not judge.
- run31 and run32 differ by less than the spread between placements seen
  in *scc Run route_channels*; only the step from 12 um is clearly larger.

The change to the floorplan is not made in this pass, since none of these
runs reached the tree, hold repair or a full global route, and the channel
width of the plan, its track table and the fence all change with it.

5 Not run
=========

- The tree, hold repair, the global-route stage and detailed routing of any
  of these placements.
- A per-channel tally of the cells in run32's wider channels.
- A fence that spans the outer channels, and a floorplan in which the
  decoder's logic does not cross the second read-return buffer.
