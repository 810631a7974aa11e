# ----------------------------------------------------------------------
# gpl.tcl
# Port buffers and global placement
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/kit.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

read_libraries $timing_corner
read_db $out/2_floorplan.odb
read_sdc $::env(FUNC_SDC)
set_parasitic_rc
apply_dont_use
apply_padding
set_max_fanout $repair_fanout [current_design]

# The flow leaves the scan enable free, so that the resizer buffers its net
# and shift paths get repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports $scan_enable]

# ----------------------------------------------------------------------
# Netlist preparation
# ----------------------------------------------------------------------

# Synthesis buffers go, so that the placer and the resizer buffer by distance
remove_buffers
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

# Every switching port gets a buffer beside its pin
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# South of the middle of the bank row the placer keeps more area free, so
# that the late change to the forwarding logic finds room beside it. The
# detailed placer takes a partial blockage for a full one, so it goes again
# once the cells have spread.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $bank_staging 0]} {
    lappend banks [$inst getBBox]
  }
}
set bank_x0 [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]]
set bank_x1 [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]]
set bank_y0 [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]]
set merge_x [expr {($bank_x0 + $bank_x1) / 2}]
set merge_y [expr {$bank_y0 - $macro_halo}]
set merge_screen [create_blockage \
  -region [list [expr {$merge_x - $merge_width / 2}] [expr {$merge_y - $merge_depth}] \
                [expr {$merge_x + $merge_width / 2}] $merge_y] \
  -max_density [expr {100 * ($place_density - $merge_extra_free)}]]

source flow/regions.tcl
set labels [unit_labels $fence_units $fence_fanout $fence_rounds $fence_members]
set merge_fence [fence_unit $labels u_merge [list \
  [expr {$merge_x - $merge_fence_width / 2}] [expr {$merge_y - $merge_fence_depth}] \
  [expr {$merge_x + $merge_fence_width / 2}] $merge_y]]

# Global placement stops on a jump of the wire length at an overflow near
# 0.2 and goes back to a snapshot at 0.19 to 0.25 (run16 to run20). The jump
# came without timing-driven reweighting, without the merge fence and without
# its screen as well (runs/route_bankrow). The density penalty grows at 1.03
# a step instead of 1.05, as the placer advises, which moved the snapshot
# from 0.248 to 0.207 on run18b.

# The scan enable's port buffer drives 23,152 pins across the die. Buffered
# inside the placer's timing-driven repair, it stopped run18 with RSZ-2008,
# so the net is held by case analysis there, which the resizer leaves alone,
# and buffered by the repair after placement. Held constant, the unbuffered
# net still passed its slew on through the gates it feeds (46 ns at an SRAM
# chip enable), which set the placer's worst slack to -4.37 ns instead of
# -0.45 ns (GPL-0106) and so left its timing-driven net weights flat. The
# port buffer is therefore also cut from timing while the placer runs.
set scan_buffer [get_cells -of_objects [get_pins -of_objects [get_nets $scan_enable] -filter "direction == input"]]
set_case_analysis 0 [get_ports $scan_enable]
set_disable_timing $scan_buffer
global_placement -timing_driven -density $place_density \
  -timing_driven_net_reweight_overflow $place_reweight_overflow \
  -pad_left $place_padding -pad_right $place_padding -max_phi_coef $place_phi_coef
unset_disable_timing $scan_buffer
unset_case_analysis [get_ports $scan_enable]
odb::dbBlockage_destroy $merge_screen
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $merge_fence

write_db $out/3_gpl.odb
