# ----------------------------------------------------------------------
# repair.tcl
# Timing repair on the routed database
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/kit.tcl
source flow/droute.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

read_libraries $repair_corners
read_db $out/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_parasitic_rc
apply_dont_use
set_max_fanout $repair_fanout [current_design]
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_route_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ----------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_route.spef
foreach corner $repair_corners {
  read_spef -corner $corner $out/5_route.spef
}

set_case_analysis 0 [get_ports $scan_enable]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
utl::info FLW 70 "Slew misses [sta::max_slew_violation_count], load misses\
  [sta::max_capacitance_violation_count] before repair."

# ----------------------------------------------------------------------
# Cells and nets before repair
# ----------------------------------------------------------------------

remove_fillers

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc inst_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [inst_place $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------
# Slew, load and setup
# ----------------------------------------------------------------------

# The global router takes the routes of a routed database from its guides,
# and on some nets here they miss a pin, which stops the resizer's buffer
# trees (RSZ-0074) and buffer removal (GRT-0703). Repair therefore runs on
# Steiner trees, which also give the wires of the nets that it changes, and
# the router is started only once repair is done. Nets that keep their
# routing keep their extracted parasitics.
est::set_parasitics_src placement

# repair_timing goes back to the global routes while every net still has
# its wires. A net on which it then stops is kept out of repair, and the
# command runs again.
set broken_route_nets {}
proc repair_around_broken_routes {command} {
  global block broken_route_nets
  for {set attempt 1} {$attempt <= 20} {incr attempt} {
    if {![catch {tee -variable log $command} message]} {
      return
    }
    if {![regexp {RSZ-0074\][^\n]* and net '([^']+)'} $log -> name]
        || [set net [$block findNet $name]] eq "NULL"} {
      error $message
    }
    $net setDoNotTouch 1
    lappend broken_route_nets $net
    utl::warn FLW 80 "Net $name has no usable global route and is left out of repair."
  }
  utl::error FLW 81 "Repair stopped on broken global routes 20 times."
}

unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $scan_enable]

# Hold buffers of earlier stages that sit on a setup-critical path ahead of
# a branch are taken out, because they delay both sides of the branch for
# the hold of one. Hold repair below puts them back on the sink side. A
# chain of hold buffers counts as one, and one that drives a single pin is
# already on the sink side.
proc is_hold_buffer {inst} {
  global hold_buffers
  if {[string match hold* [$inst getName]]} {
    return 1
  }
  foreach pattern $hold_buffers {
    if {[string match [file tail $pattern] [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc ahead_of_branch {inst} {
  while 1 {
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
        if {[llength [$net getBTerms]] + [llength $loads] > 1} {
          return 1
        }
      }
    }
    if {[llength $loads] != 1 || ![is_hold_buffer [[lindex $loads 0] getInst]]} {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
  }
}

proc setup_critical_hold_buffers {names guard} {
  global block
  set critical {}
  foreach name $names {
    set inst [get_cells -quiet $name]
    if {$inst eq "" || ![ahead_of_branch [$block findInst $name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $guard} {
        lappend critical $name
        break
      }
    }
  }
  return $critical
}

proc hold_buffer_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

set old_hold_buffers [hold_buffer_names $block]
set moved_hold [setup_critical_hold_buffers $old_hold_buffers $repair_setup_guard]
utl::info FLW 71 "[llength $moved_hold] of [llength $old_hold_buffers] hold buffers lie on\
  setup-critical paths ahead of a branch and are taken out."
if {[llength $moved_hold]} {
  remove_buffers {*}$moved_hold
}

repair_around_broken_routes [list repair_timing -setup -skip_pin_swap -setup_margin $setup_margin \
  -repair_tns $setup_repair_share -max_iterations $setup_repair_iterations]

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

# Hold repair judges a group of loads by the best setup slack among them, so
# a hold buffer can land on a net ahead of a branch to a setup-critical path
# despite the setup margin. Each new one whose output has less setup slack
# than the guard is taken out again, and its endpoints are mended at the pin
# after legalization.
unset_case_analysis [get_ports $scan_enable]
unset_dont_use [get_lib_cells $hold_buffers]
repair_around_broken_routes [list repair_timing -hold -hold_margin $hold_margin \
  -setup_margin $repair_setup_guard -max_buffer_percent $hold_buffer_percent]
set_dont_use [get_lib_cells $hold_buffers]
foreach net $broken_route_nets {
  $net setDoNotTouch 0
}

set new_hold_buffers {}
foreach name [hold_buffer_names $block] {
  if {![dict exists $placed_before $name]} {
    lappend new_hold_buffers $name
  }
}
set misplaced_hold [setup_critical_hold_buffers $new_hold_buffers $repair_setup_guard]
utl::info FLW 72 "[llength $new_hold_buffers] hold buffers added, [llength $misplaced_hold]\
  on setup-critical paths ahead of a branch taken out."
if {[llength $misplaced_hold]} {
  remove_buffers {*}$misplaced_hold
}

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# Only new and resized cells move: every other placed cell is locked for
# the legalizer and released after it
proc legalize_new_cells {} {
  global block placed_before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
        && [dict get $placed_before $name] eq [inst_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A net is touched when its pins changed, or when one of its cells is new,
# resized or moved
proc touched_nets {} {
  global block placed_before pins_before
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name]
                       || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![dict exists $placed_before $inst_name]
            || [dict get $placed_before $inst_name] ne [inst_place [$iterm getInst]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  return $touched
}


legalize_new_cells

# Touched nets lose their detailed wires, since they are routed again. The
# rest are extracted once more, so that every net carries either its
# extracted wires or, with none left, the estimate of its new route.
destroy_wires [touched_nets]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_repair_kept.spef
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $out/5_repair_kept.spef
}

# Endpoints that are still short of hold on the legalized cells get delay
# cells right at the pin, each grown one size at a time, until hold is met.
# Setup at that pin can fall below the guard, because a hold miss fails at
# every clock rate.
set mended 0
set left {}
# The path ends go stale at the next timing update, so their pins are taken first
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count $repair_hold_endpoints \
                    -endpoint_path_count 1 -slack_max 0] {
  lappend hold_ends [[$path_end path] pin]
}
foreach pin $hold_ends {
  set name [get_full_name $pin]
  for {set count 0} {$count < $repair_hold_chain && [get_property $pin slack_min] < 0} {incr count} {
    set buffer [insert_buffer -buffer_cell [lindex $repair_hold_cells 0] -load_pins $pin \
                  -buffer_name route_hold -net_name route_hold_net]
    foreach cell [lrange $repair_hold_cells 1 end] {
      if {[get_property $pin slack_min] >= 0} {
        break
      }
      replace_cell $buffer $cell
    }
  }
  if {[get_property $pin slack_min] >= 0} {
    incr mended
  } else {
    lappend left $name
  }
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $repair_setup_guard} {
    utl::warn FLW 79 "Hold delay at $name leaves setup slack $setup_slack."
  }
}
utl::info FLW 73 "$mended hold endpoints mended with delay cells, [llength $left] left."
foreach name $left {
  utl::warn FLW 74 "Hold endpoint left: $name."
}
if {$mended} {
  legalize_new_cells
}

# ----------------------------------------------------------------------
# Incremental global routing
# ----------------------------------------------------------------------

# The router starts after the changes, so it learns of each touched net by
# one of its pins being reconnected
# The base overflows at the flow's reserve (run28), so the router ends
# with its congestion left, as the global-routing stage does; each call
# takes the round count afresh
global_route -start_incremental -allow_congestion -congestion_iterations $route_rounds \
  -congestion_report_file $out/5_repair_congestion_start.rpt
set touched [touched_nets]
foreach net $touched {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
destroy_wires $touched
utl::info FLW 75 "[llength $touched] nets touched by repair are routed again."
global_route -end_incremental -allow_congestion -congestion_iterations $route_rounds \
  -congestion_report_file $out/5_repair_congestion.rpt

# The incremental router keeps its routes to itself, so they go to the
# database through a guide file, as in the flow's global routing stage
write_guides $out/5_repair.guide
read_guides $out/5_repair.guide
set unguided 0
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
utl::info FLW 82 "[expr {[llength $touched] - $unguided}] touched nets have route guides,\
  $unguided have none."

set_case_analysis 0 [get_ports $scan_enable]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
utl::info FLW 76 "Slew misses [sta::max_slew_violation_count], load misses\
  [sta::max_capacitance_violation_count] after repair, touched nets at global routing."
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/5_repair.timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/5_repair.timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/5_repair.timing

write_db $out/5_repair_global.odb

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

# Each round's database is kept, so that a run stopped for time leaves one
file mkdir $out/5_repair_rounds
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir [file normalize $out/5_repair_rounds]
route_again repair 3 -droute_end_iter $repair_route_iterations -output_drc $out/5_repair.drc \
  -or_seed $route_seed -verbose 1

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/5_repair.odb
