# ----------------------------------------------------------------------
# config.tcl
# Flow settings of the scc block, by stage
# ----------------------------------------------------------------------

set design_name   scc
set threads       [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef
set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set site          asap7sc7p5t

# The first flavour gives the flip-flops and the tie cells
set vt_flavours   {L R SL}
set sram_cells    {fakeram_256x128 fakeram7_64x256 fakeram7_256x34 fakeram7_128x64}

set tie_high      {TIEHIx1_ASAP7_75t_L H}
set tie_low       {TIELOx1_ASAP7_75t_L L}
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25
set timing_corner SS

# The kit gives M8 and M9 no resistance, so they take the values of its
# extraction rules
set layer_rc      {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

set synth_corner  SS
set clock_period  888

# DFFHQx4 has no scan twin, so flops map to DFFHQN, which SDFH replaces
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL*
}

# The kit's delay script takes no target: a {D} inside a script file is not
# replaced, and &nf relaxes only toward a target above the delay it reaches
set abc_script    $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_driver    BUFx2_ASAP7_75t_L
set abc_load      3.898

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains   8
set scan_enable   scan_enable
set scan_swap     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set core_utilization 0.53
set core_aspect      0.5
set core_margin      2.16

# Outline fixed at RTL freeze: the core that 53% utilization gave for the
# frozen RTL (run place_gate_enables), 401.976 x 201.150 um, in a die of
# 406.296 x 205.470 um. An empty list sizes the core by utilization again.
set core_size        {401.976 201.150}

# Depth of the port register band above the macro row
set port_band        15.0
set bank_channel     12.0
set west_channel     12.0

# The decoder's channel between the read buffers faces their 1,042 pins. At
# 12 um it overflowed by 5,939 in global routing at half reserve; at 24 um,
# by 3,238, and the whole block by 41,460 against 53,815 (runs/route_bankrow)
set read_channel     24.0
set macro_halo       2.0

# M4 track pitch; SRAM corners go onto it in y (flow/macros.tcl)
set macro_track_pitch 0.048

# Macro groups: master and instance name pattern, in placement order
set bank_staging     {fakeram_256x128 *stag*}
set bank_pointer     {fakeram_256x128 *point*}
set read_buffers     {fakeram7_64x256 *read*}
set write_buffers    {fakeram7_64x256 *write*}
set held_quads       {fakeram7_128x64 *}
set class_cache      {fakeram7_256x34 *}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_order_file   flow/pins/scc.pin_order
set pin_length       0.24
set pin_edge_inset   4.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width       0.018
set rail_pitch       0.54

# M9 straps alternate between VDD and VSS every 2.84 um, so that every macro
# and every channel between macros holds one of each (at a pitch of 11.36 um
# the 8 um channels of the bank row lose one supply, PDN-0179). A via stack
# down to the rails takes one cut across a strap. With four, each stack
# column blocked 0.4 um of M3 to M7 every 2.84 um; global routing of run25's
# hold database at half reserve then overflowed by 39,788, and by 33,214 with
# one cut, with 14% more of M3 free, while the placed drop estimate at 0.2
# input activity rose from 4.69% to 6.04% at 0.376 W (runs/route_grid)
set strap_width      1.2
set strap_spacing    1.64
set strap_pitch      5.68
set strap_offset     2.84
set stack_columns    1

# Narrow M8 straps run between a VDD and a VSS rail, clear of the stacks
set mesh_width       0.12
set mesh_pitch       2.16
set mesh_offset      0.135
set cut_pitch        0.114

# Supply stacks keep this far from each SRAM's signal pin edge (flow/sram_edges.tcl)
set sram_pin_keepout 1.5

# The parent die feeds the block from east-west supply straps on its pad
# layer, VDD and VSS in turn, which land on every M9 strap they cross
set feed_pitch       40.0
set feed_offset      10.0

# Specified SRAM power for the drop estimate, in watts
set sram_power       {
  fakeram_256x128 3.0e-3
  fakeram7_64x256 2.0e-3
  fakeram7_256x34 1.0e-3
  fakeram7_128x64 1.0e-3
}
set ir_corner        TT
set ir_supply        0.70
set ir_activity      0.2

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers    {M2 M7}
set supply_layers    {M8 M9}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Every cell keeps a free site on each side in global and detailed
# placement, so that neighbouring pins on M1 leave the router room on M2.
# The padded cells need more than the target density of the free area, so
# the placer raises the target itself (GPL-0302), and the south-east corner
# still stays empty (run18b).
set place_padding    1
set place_density    0.66
set place_phi_coef   1.03

# The placer's timing-driven repairs run at these overflows (percent). The
# second one adds about 17% of cell area at once. At an overflow of 0.20
# the placer then diverged in most runs since the write queues (run52 to
# run58, run68), so it runs at 0.30, where the spreading still has room
set place_reweight_overflow {64 30}

# Fanout bound for the resizer alone; the SDC sets none. Trees buffered to the
# slew limit only left 76 nets of 50 to 200 loads, which held two thirds of
# run16's routed slew misses (runs/route_full, section 13)
set repair_fanout    32

# Setup repair after placement is bounded like the one after the tree. Each
# iteration takes about 0.6 s here, and the unbounded repair of run39 ran
# 5,500 of them in most of an hour and a half, which CI cannot afford
set place_repair_iterations 3000

# Merge region south of the middle of the bank row
set merge_width      90.0
set merge_depth      45.0
set merge_extra_free 0.10

# During global placement the merge's cells are fenced south of the middle of
# the bank row, and every other cell is kept out, so that bank data leave
# the channels southwards instead of crossing the macros on M6. The fence
# goes before the resizer, whose new cells belong to no unit. Cells take the
# unit of most of their neighbours over nets of at most 24 pins, in up to 8
# rounds (flow/regions.tcl).
set fence_units      {u_merge u_encoder u_decoder u_tile_table u_l2_write u_l2_read u_hold_queue
                      u_ingress u_class_cache u_registers u_bank_arbiter}
# The merge's S6 bank write register carries the top's net name. Left to the
# votes, it took the unit of its loads, the queue entries of all four pairs,
# and sat among them up to 170 um from the fold that feeds it, with 223 ps of
# buffer and wire before its input (run38). It belongs to the merge fence, so
# that the long wires follow it, where the queue entries and the macros have
# the whole cycle.
set fence_members    {u_merge merge_write_data*}
set fence_fanout     24
set fence_rounds     8
set merge_fence_width 160.0
set merge_fence_depth 52.0

# The cells that drive only one bank SRAM's inputs (the write data selects)
# go to the mouth of that bank's channel after global placement, spread over
# this depth below the row by the rank of their pin along the edge (0 leaves
# them where the placer put them). On 12 and 28 um channels the move raised
# the overflow at half reserve from 27,929 to 76,742 and from 22,687 to
# 48,307 (runs/place_bank_access), so it stays off
set bank_driver_depth 0

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Stitched after placement, headed by the reset synchronizer
set scan_synchronizer {u_reset_sync.*}
# Each scan port's own buffer beside its pin (flow/stitch.tcl)
set scan_port_buffer BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Setup repair at SS, hold repair at SS and FF
set repair_corners   {SS FF}
set sram_clock_pin   clk
# Each SRAM's clock pin has a buffer of its own, fed from a tree buffer
# within this reach; its wire and the buffer are counted at these delays
# when arrivals are matched
set sram_clock_buffer       BUFx4_ASAP7_75t_L
set sram_clock_reach        80.0
set sram_clock_wire_delay   0.5
set sram_clock_buffer_delay 55.0

set clock_gate_clone  ICGx2_ASAP7_75t_L
set clock_gate_fanout 40
set clock_gate_span   30.0

# Clock gates and the leaves of port registers are moved onto the lowest
# levels of the register tree, within a reach in um, when their registers lie
# more than the tolerance in ps from the mean arrival
set clock_balance_rounds    3
set clock_balance_levels    3
set clock_balance_reach     40.0
set clock_balance_tolerance 10.0

# The tree is estimated on M5, where its wires run, instead of the kit's
# average of all layers, which is nearly three times as resistive
set clock_layer      M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 40

# The builder puts the clock gates on a tree of their own, clustered like
# macros. Its default clusters of 168 um spread the gates' arrivals over
# 125 ps at SS (run17).
set clock_gate_cluster_size     4
set clock_gate_cluster_diameter 40

set setup_margin     0

# Setup repair after the tree is bounded, because each of its iterations
# retimes the whole block and takes about half a second here
set setup_repair_share      20
set setup_repair_iterations 800
set hold_margin      10
set hold_buffer_percent 25
set hold_buffers     {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------

set clock_route_layers {M4 M7}

# Track reserve for the detailed router, layer by layer, from the general
# default of half of each layer. Reserves of 0.05 to 0.3 gave zero overflow
# on run17, but left the detailed router 117,625 violations after its first
# round, three quarters of them on M2 and M3 at the pins (runs/route_full).
# A layer goes lower only where a first detailed round stays clean on it.
set route_adjustments {M2-M7 0.5}

# Extra rounds take 2 to 3 minutes each while the block overflows at this
# reserve, so the stage stops after five, as the probes of
# runs/route_channels did, and its report shows where
set route_rounds      5

# Slew and load are repaired here with room for what detailed routing adds
set route_slew_margin 20
set route_cap_margin  20

# Setup and hold repair on global-route parasitics. While the block
# overflows at this reserve, the router's incremental update during setup
# repair stopped the stage (GRT-0228, an edge usage of 65,535 in run28), so
# setup and hold are repaired at placement and on the routed database only
set route_timing_repair 0

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

# Rounds of detailed routing. On run28 the violations fell from 80,890 to
# 163 in 13 rounds (2 h 25 min at 8 threads), and 11 more rounds on round
# 12's database left 192, so while the guides overflow the stage stops after
# 13 and the routed repair's rounds go on from there (runs/route_detail,
# sections 3 and 6). Each round writes its database to 5_route_rounds
# (flow/detail.tcl); a pass that must end sooner sets ROUTE_ITERATIONS.
set route_iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 13}]
set route_seed       1
# Fill of every flavour in use: the placer fills each gap with cells of its
# neighbours' threshold implant (DPL-0050 otherwise)
set fill_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------

# Slew, load, setup and hold are repaired once more on the extracted wires
# of the routed database, and the final stage reads the repaired one. The
# stage has run up to its incremental global route only (run17's copy), so
# it stays off until its detailed routing has run once.
set route_repair          0
set repair_slew_margin    10
set repair_cap_margin     10

# A path with less setup slack than this, in ps, is setup-critical. No hold
# buffer goes on a net ahead of a branch to one.
set repair_setup_guard    20

# Hold endpoints that repair leaves, at most this many, get delay cells at
# the pin, the smallest that meets hold, and at most this many in a chain
set repair_hold_endpoints 400
set repair_hold_chain     4
set repair_hold_cells     {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Rounds of the repair's detailed routing, bounded as the ECO's are, each
# round's database written to 5_repair_rounds. The ECO's rounds lowered its
# violations by about one a round after the eighth (runs/eco, sections 6
# and 7)
set repair_route_iterations 10

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# Registers whose next state the late change alters: the forward copy of the
# staging word, which the netlist names after the forward word's low half
set eco_registers {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend eco_registers "u_merge.distance2_word\[$bit\]"
}

# Rounds of buffering in front of the change's endpoints that miss, and
# the buffers for setup and for hold
set eco_repair_rounds 3
set eco_setup_buffer  BUFx4_ASAP7_75t_L
set eco_hold_buffer   HB2xp67_ASAP7_75t_L

# Fill within this reach of a new cell, in micrometres and two rows either
# way, is cleared while the new cells are legalized
set eco_room 6.0

# Rounds of the ECO's detailed routing. On run28 its violations fell from
# 3,975 to 1,142 in three rounds and by about one a round after the eighth
# (runs/eco, section 6)
set eco_route_iterations 12
