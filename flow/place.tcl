# ----------------------------------------------------------------------
# place.tcl
# Repair, detailed placement and placed timing, from the global placement
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/kit.tcl
source flow/regions.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

read_libraries $timing_corner
read_db $out/3_gpl.odb
read_sdc $::env(FUNC_SDC)
set_parasitic_rc
apply_dont_use
apply_padding
set_max_fanout $repair_fanout [current_design]

# The flow leaves the scan enable free, so that the resizer buffers its net
# and shift paths get repair. Sign-off holds it in each mode, and so do the
# reports below.
unset_case_analysis [get_ports $scan_enable]

if {$bank_driver_depth > 0} {
  snap_bank_drivers [lindex $bank_staging 0] $bank_driver_depth
}
estimate_parasitics -placement
repair_design

# Setup repair before legalization, so placed timing judges the netlist that
# the clock tree stage will start from. The scan enable is held for it, as in
# the func mode, once repair_design has buffered its net, so that the repair
# spends nothing on shift paths, which have 10 ns.
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -skip_pin_swap -max_iterations $place_repair_iterations
unset_case_analysis [get_ports $scan_enable]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set_case_analysis 0 [get_ports $scan_enable]
set report [open $out/3_place.rpt w]
set block  [ord::get_db_block]
set cells  0
set slvt   0
set area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set area [expr {$area / pow([ord::microns_to_dbu 1], 2)}]
puts $report [format "cells        %d" $cells]
puts $report [format "cell_area    %.1f" $area]
puts $report [format "slvt_pct     %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "setup_wns    %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns    %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/3_place.timing
report_checks -path_delay min -group_path_count 5 >> $out/3_place.timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/3_place.timing
report_tns
report_wns
report_worst_slack -min

write_db $out/3_place.odb
write_def $out/3_place.def
