# ----------------------------------------------------------------------
# cts.tcl
# Scan stitching, clock gates, clock tree and setup repair
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/kit.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

read_libraries $timing_corner
read_db $out/3_place.odb

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

source flow/stitch.tcl

read_sdc $::env(FUNC_SDC)
set_parasitic_rc
apply_dont_use
set_max_fanout $repair_fanout [current_design]
unset_case_analysis [get_ports $scan_enable]

# ----------------------------------------------------------------------
# Clock gates and clock tree
# ----------------------------------------------------------------------

source flow/gates.tcl

# The macros come off the clock before the tree is built and go back onto
# their own branch after it. On a tree of their own the builder clocks them
# far ahead of the flops, and hold repair then runs out of buffers on their
# inputs.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  lappend macro_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}

set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets

# Each SRAM's clock pin gets a buffer of its own beside the pin, fed from the
# tree net whose arrival, plus the buffer and the wire to it, comes nearest
# the mean arrival at the registers. On the nearest leaf alone, SRAMs whose
# channel holds no registers were clocked through 40 to 70 um of leaf wire,
# about 110 ps after their registers (run13), and hold repair on their
# inputs then cost setup.
proc clock_drivers {root_net} {
  set drivers {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {([string match BUF* $master] || [string match CKINV* $master]) &&
          ![string match sram_clkbuf_* [$inst getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend drivers $inst
        }
      }
    }
  }
  return $drivers
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrival_sum 0.0
set registers 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set arrival_sum [expr {$arrival_sum + $arrival}]
      incr registers
    }
  }
}
set target [expr {$arrival_sum / $registers}]
utl::info FLW 34 [format "Mean clock arrival at %d registers: %.1f ps." $registers $target]

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set count 0
foreach entry $macro_clocks {
  lassign $entry inst net_name
  set drivers [clock_drivers [$block findNet $net_name]]
  if {![llength $drivers]} {
    utl::error FLW 30 "No clock buffer below $net_name for [$inst getName]."
  }
  # The buffer stands in the channel beside the pin, outside the halo
  set pin_box [[$inst findITerm $sram_clock_pin] getBBox]
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set x [expr {[$pin_box xCenter] + $side * [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]}]
  set y [$pin_box yCenter]
  set best ""
  set best_error 0
  set nearest ""
  set nearest_distance 0
  foreach driver $drivers {
    lassign [$driver getLocation] driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
    if {$distance > $sram_clock_reach} {
      continue
    }
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    set estimate [expr {$arrival + $sram_clock_wire_delay * $distance + $sram_clock_buffer_delay}]
    set error [expr {abs($estimate - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $driver
      set best_error $error
      set best_distance $distance
      set best_estimate $estimate
    }
  }
  # A gated branch may have no buffer within reach of its SRAM (the second
  # write-buffer SRAM lies beyond the reach of its branch's only buffers):
  # the nearest one then drives it, and its longer wire is in the estimate
  if {$best eq ""} {
    set best $nearest
    set best_distance $nearest_distance
    set arrival [get_property [get_pins [$best getName]/Y] arrival_max_rise]
    set best_estimate [expr {$arrival + $sram_clock_wire_delay * $best_distance + $sram_clock_buffer_delay}]
    utl::warn FLW 35 [format "No clock buffer within %.1f um of %s; the nearest, %s, is %.1f um away." \
      $sram_clock_reach [$inst getName] [$best getName] $best_distance]
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$count"]
  set net [odb::dbNet_create $block "sram_clk_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  [$inst findITerm $sram_clock_pin] connect $net
  $buffer setLocation $x [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr count
  utl::info FLW 31 [format "%s clocked by %s from %s, %.1f um away, at about %.0f ps." [$inst getName] \
    [$buffer getName] [$best getName] $best_distance $best_estimate]
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach entry $macro_clocks {
  set inst [lindex $entry 0]
  set arrival [get_property [get_pins [$inst getName]/$sram_clock_pin] arrival_max_rise]
  utl::info FLW 36 [format "%s clock arrival %.1f ps against %.1f ps." [$inst getName] $arrival $target]
}

write_db $out/4_tree.odb

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_design

# Setup with the scan enable held, as in the func mode
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin -repair_tns $setup_repair_share \
  -max_iterations $setup_repair_iterations
unset_case_analysis [get_ports $scan_enable]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set_case_analysis 0 [get_ports $scan_enable]
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/4_cts.timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/4_cts.timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/4_cts.timing

write_db $out/4_cts.odb
write_verilog $out/4_cts.v
