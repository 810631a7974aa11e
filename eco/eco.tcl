# ----------------------------------------------------------------------
# eco.tcl
# Late change on the routed base database
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/kit.tcl
source flow/droute.tcl
set out  $::env(FLOW_OUT)
set base $::env(ECO_BASE)
set_thread_count $threads

# ECO_UNTIL=global stops before detailed routing, for trials on a base
# whose detailed routing is too slow to repeat
set until [expr {[info exists ::env(ECO_UNTIL)] ? $::env(ECO_UNTIL) : "route"}]

read_libraries $repair_corners
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_parasitic_rc
apply_dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
source $out/eco_cone.tcl

# ----------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------

# Registers by name, without the escapes that the database keeps in a
# name or the suffix that mapping gives the instance
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set name [string map {\\ ""} [$inst getName]]
    dict set registers [lindex [split $name \$] 0] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    utl::error FLW 60 "Register $name of the patched netlist is not in the base."
  }
  return [dict get $registers $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A data anchor takes the register's data net before its hold and repair
# buffers, so that the new reader does not inherit their delay
proc data_net {name} {
  set net [[[register $name] findITerm D] getNet]
  while {[set source [driver $net]] ne ""} {
    set inst [$source getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$net getBTerms] ne ""} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Every location before the change, to count what moved
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

# The base's guides, which an incremental round with nothing in it reads,
# give the nets global routes, whose parasitics time the change as the
# route stage timed the base
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_route_layers -]
global_route -start_incremental -allow_congestion -congestion_iterations $route_rounds \
  -congestion_report_file $out/5_eco_congestion_base_start.rpt
global_route -end_incremental -allow_congestion -congestion_iterations $route_rounds \
  -congestion_report_file $out/5_eco_congestion_base.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports $scan_enable]

# The change's endpoints: the changed registers' inputs, and the scan
# inputs that a removed register's neighbour takes over
set check_pins {}
foreach entry $cone_registers {
  lassign $entry name pin
  lappend check_pins [list [register $name] $pin]
}

proc sta_pin {entry} {
  lassign $entry inst pin
  return [get_pins "[$inst getName]/$pin"]
}

# Endpoints whose slack lies below a margin
proc misses {side margin} {
  global check_pins
  set found {}
  foreach entry $check_pins {
    set slack [get_property [sta_pin $entry] slack_$side]
    if {[string is double -strict $slack] && $slack < $margin} {
      lappend found $entry
    }
  }
  return $found
}

proc report_change {title} {
  global check_pins
  set pins {}
  foreach entry $check_pins {
    lappend pins [sta_pin $entry]
  }
  puts "$title"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -to $pins -format end -group_path_count 3
  report_checks -path_delay min -to $pins -format end -group_path_count 3
}
report_change "Base at the changed registers"

# ----------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------

# Global routing follows every edit from here, and routes the nets that it
# changed once the new cells are placed
global_route -start_incremental -allow_congestion -congestion_iterations $route_rounds \
  -congestion_report_file $out/5_eco_congestion_start.rpt
set touched [dict create]
set added   {}

# Boundary nets from the base, new nets under eco_ names
set nets [dict create]
foreach entry $cone_nets {
  lassign $entry id kind name pin
  switch $kind {
    data     { set net [data_net $name] }
    output   { set net [[[register $name] findITerm $pin] getNet] }
    port     { set net [[$block findBTerm $name] getNet] }
    new      { set net [odb::dbNet_create $block eco_$id] }
    default  { utl::error FLW 61 "Boundary net $id of kind $kind is not handled." }
  }
  if {$net eq "NULL" || $net eq ""} {
    utl::error FLW 62 "Boundary net $id ($kind $name $pin) has no net in the base."
  }
  dict set nets $id $net
  dict set touched [$net getName] 1
}

# Copied cells, placed below
foreach entry $cone_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_[incr ::eco_cells]]
  lappend added $inst
  foreach {pin id} $pins {
    [$inst findITerm $pin] connect [dict get $nets $id]
  }
}

# The changed registers read their new data
foreach entry $cone_registers {
  lassign $entry name pin id
  set iterm [[register $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [dict get $nets $id]
}
utl::info FLW 63 "Changed [llength $cone_registers] register inputs and added [llength $cone_cells] cells."

# ----------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------

# A cell is dead when every reader of its outputs is dead. A register may
# also feed the scan path, directly or through buffers, since the chain is
# joined up around it; a gate on the scan path is never dead. Nets that
# lost a reader start the search.
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    if {[set net [$output getNet]] eq "NULL"} {
      return 0
    }
    foreach port [$net getBTerms] {
      if {![string match scan_out* [$port getName]]} {
        return 0
      }
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![scan_only $load]} {
        return 0
      }
    }
  }
  return 1
}

proc is_live {inst} {
  global dead
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach port [$net getBTerms] {
      if {![is_register $inst] || ![string match scan_out* [$port getName]]} {
        return 1
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [dict exists $dead [[$load getInst] getName]]} {
        continue
      }
      if {![is_register $inst] || ![scan_only $load]} {
        return 1
      }
    }
  }
  return 0
}

set dead [dict create]
set queue {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[set source [driver $net]] ne ""} {
    lappend queue [$source getInst]
  }
}
while {[llength $queue]} {
  set inst  [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $dead [$inst getName]] || [[$inst getMaster] isBlock] || $inst in $added || [is_live $inst]} {
    continue
  }
  dict set dead [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && [set net [$iterm getNet]] ne "NULL"
        && [$net getSigType] eq "SIGNAL" && [set source [driver $net]] ne ""} {
      lappend queue [$source getInst]
    }
  }
}

# Dead registers leave the design, and their scan neighbours join up. Dead
# gates stay where they are as spares, so that no other start cell moves;
# an input that a removed register drove is tied low in its place.
set removed {}
set spares  {}
dict for {name inst} $dead {
  if {[is_register $inst]} {
    lappend removed $inst
  } else {
    lappend spares $inst
  }
}
set tie_master [$db findMaster [lindex $tie_low 0]]
set removed_names {}
foreach inst $removed {
  set scan_in [[$inst findITerm SI] getNet]
  set output  [[$inst findITerm QN] getNet]
  foreach iterm [$inst getITerms] {
    if {[set net [$iterm getNet]] ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    # The scan input of another removed register moves too, so that the
    # chain joins up whichever of two neighbours goes first
    set scan [expr {[[$load getMTerm] getName] eq "SI"}]
    if {$scan || ![dict exists $dead [[$load getInst] getName]]} {
      $load disconnect
      $load connect $scan_in
      if {$scan && ![dict exists $dead [[$load getInst] getName]]} {
        lappend check_pins [list [$load getInst] SI]
      }
    }
  }
  foreach port [$output getBTerms] {
    $port connect $scan_in
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  if {[load_count $output] == 0} {
    odb::dbNet_destroy $output
  } else {
    set tie [odb::dbInst_create $block $tie_master eco_[incr ::eco_cells]]
    [$tie findITerm [lindex $tie_low 1]] connect $output
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend added $tie
  }
}
foreach inst $spares {
  set_dont_touch [get_cells [$inst getName]]
}
utl::info FLW 64 "Removed [llength $removed] dead registers, kept [llength $spares] dead gates as spares."

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# The removed registers shorten the chains that held them. Each chain runs
# east along the lower half of its band and back west along the upper half,
# so segments move across the boundary between two bands, from the half of
# one chain that borders the other, until the lengths are balanced again.
proc scan_next {net} {
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      return $port
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [set next [scan_next [$output getNet]]] ne ""} {
          return $next
        }
      }
    }
  }
  return ""
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order {}
  set next [scan_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[string match *dbInst* $next]} {
    lappend order $next
    set next [scan_next [[$next findITerm QN] getNet]]
  }
  if {$next eq "" || [$next getName] ne "scan_out\[$chain\]"} {
    utl::error FLW 69 "Scan chain $chain does not reach scan_out\[$chain\]."
  }
  lappend chains $order
}

# The link into a flop's scan input comes straight from the flop before it
proc relink {from to} {
  global check_pins touched
  set input [$to findITerm SI]
  dict set touched [[$input getNet] getName] 1
  $input disconnect
  $input connect [[$from findITerm QN] getNet]
  dict set touched [[$input getNet] getName] 1
  lappend check_pins [list $to SI]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Moves count flops from the middle of the bordering half of chain from
# into the link of chain to that lies nearest to them
proc move_segment {from to count} {
  global chains
  set donor    [lindex $chains $from]
  set receiver [lindex $chains $to]
  set half     [expr {[llength $donor] / 2}]
  if {$to > $from} {
    set start [expr {$half + ([llength $donor] - $half - $count) / 2}]
  } else {
    set start [expr {($half - $count) / 2}]
  }
  set segment [lrange $donor $start [expr {$start + $count - 1}]]
  set first   [lindex $segment 0]
  set last    [lindex $segment end]

  set best ""
  set receiver_half [expr {[llength $receiver] / 2}]
  if {$to > $from} {
    set range [list 1 [expr {$receiver_half - 1}]]
  } else {
    set range [list $receiver_half [expr {[llength $receiver] - 2}]]
  }
  for {set index [lindex $range 0]} {$index < [lindex $range 1]} {incr index} {
    set cost [expr {[distance [lindex $receiver $index] $first] + [distance $last [lindex $receiver [expr {$index + 1}]]]}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $index $cost]
    }
  }
  set index [lindex $best 0]

  relink [lindex $donor [expr {$start - 1}]] [lindex $donor [expr {$start + $count}]]
  relink [lindex $receiver $index] $first
  relink $last [lindex $receiver [expr {$index + 1}]]
  lset chains $from [lreplace $donor $start [expr {$start + $count - 1}]]
  lset chains $to [linsert $receiver [expr {$index + 1}] {*}$segment]
}

set total 0
foreach order $chains {
  incr total [llength $order]
}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  set target [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
  set excess [expr {[llength [lindex $chains $chain]] - $target}]
  if {$excess > 0} {
    move_segment $chain [expr {$chain + 1}] $excess
  } elseif {$excess < 0} {
    move_segment [expr {$chain + 1}] $chain [expr {-$excess}]
  }
}
set lengths [lmap order $chains {llength $order}]
utl::info FLW 70 "Scan chains of [join $lengths {, }] flops."

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# A tie takes the place of the register that it replaces. Any other new
# cell starts at the middle of the cells that share its nets, which lies in
# the merge area beside the staging banks.
proc start_place {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lassign [$neighbour getLocation] nx ny
        set x [expr {$x + $nx}]
        set y [expr {$y + $ny}]
        incr count
      }
    }
  }
  if {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
  $inst setPlacementStatus PLACED
}

# Fill by row, so that room can be made beside a new cell
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [$inst getName]]
  }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set removed_fill {}

proc overlaps {box other} {
  return [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
                && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
}

# The fill near each new cell makes room for it, and every other cell is
# locked while the new ones are legalized. Fill that no new cell covers
# then goes back under its own name.
proc legalize_new {cells} {
  global block fill_rows row_height removed_fill eco_room
  set reach [ord::microns_to_dbu $eco_room]
  set cleared {}
  foreach cell $cells {
    lassign [$cell getLocation] cx cy
    foreach y [dict keys $fill_rows] {
      if {abs($y - $cy) > 2 * $row_height} {
        continue
      }
      foreach entry [dict get $fill_rows $y] {
        lassign $entry x name
        if {abs($x - $cx) > $reach || [set fill [$block findInst $name]] eq "NULL"} {
          continue
        }
        lappend cleared [list $name [[$fill getMaster] getName] $x $y [$fill getOrient]]
        odb::dbInst_destroy $fill
      }
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set db [ord::get_db]
  foreach entry $cleared {
    lassign $entry name master x y orient
    set fill [odb::dbInst_create $block [$db findMaster $master] $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    set covered 0
    foreach cell $cells {
      if {[overlaps [$fill getBBox] [$cell getBBox]]} {
        set covered 1
      }
    }
    if {$covered} {
      odb::dbInst_destroy $fill
      lappend removed_fill $name
    } else {
      $fill setPlacementStatus PLACED
    }
  }
}

set unplaced {}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    start_place $inst
    lappend unplaced $inst
  }
}
if {[llength $unplaced]} {
  legalize_new $unplaced
}
global_connect

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

global_route -end_incremental -allow_congestion -congestion_iterations $route_rounds -congestion_report_file $out/5_eco_congestion.rpt
estimate_parasitics -global_routing
report_change "Change placed, before repair"

# Slew, setup and hold are mended only on the change's own nets and
# endpoints, with a buffer in front of each load that misses, in up to three
# rounds on global-route parasitics. A slow load gets its buffer halfway
# from the driver, a late or early one beside the load. The resizer's repairs
# are not used: they work through the base's misses first, which they may
# not touch, and stop where a held cell needs a buffer (RSZ-3006, RSZ-3009).
# The base's guides also leave some nets without a route to every pin
# (EST-0026), and the resizer refuses such parasitics (EST-0104).
proc buffer_pins {entries cell kind} {
  set block [ord::get_db_block]
  set made {}
  foreach entry $entries {
    lassign $entry inst pin
    lassign [$inst getLocation] x y
    if {$kind eq "slew"} {
      set source [driver [[$inst findITerm $pin] getNet]]
      lassign [[$source getInst] getLocation] dx dy
      set x [expr {($x + $dx) / 2}]
      set y [expr {($y + $dy) / 2}]
    }
    set number [incr ::eco_cells]
    insert_buffer -buffer_cell $cell -load_pins [sta_pin $entry] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_${kind}_$number -net_name eco_${kind}_net_$number
    lappend made [[driver [[$inst findITerm $pin] getNet]] getInst]
  }
  return $made
}

# Loads of the change's signal nets whose slew passes the limit less the
# routing margin
proc slow_loads {} {
  global touched block route_slew_margin
  set limit [expr {[sta::max_slew_check_limit] * (100 - $route_slew_margin) / 100.0}]
  set found {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [driver $net] eq ""} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set entry [list [$load getInst] [[$load getMTerm] getName]]
      set slew [get_property [sta_pin $entry] slew_max]
      if {[string is double -strict $slew] && $slew > $limit} {
        lappend found $entry
      }
    }
  }
  return $found
}

for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  set slow [slow_loads]
  set late [misses max $setup_margin]
  unset_case_analysis [get_ports $scan_enable]
  set early [misses min $hold_margin]
  set_case_analysis 0 [get_ports $scan_enable]
  utl::info FLW 67 "Repair round $round: [llength $slow] slew, [llength $late] setup and [llength $early] hold misses at the change."
  if {![llength $slow] && ![llength $late] && ![llength $early]} {
    break
  }
  # A load that misses twice gets one buffer, the first kind named
  set seen {}
  foreach kind {slow late early} {
    set kept {}
    foreach entry [set $kind] {
      if {$entry ni $seen} {
        lappend kept $entry
        lappend seen $entry
      }
    }
    set $kind $kept
  }

  # insert_buffer refuses the incomplete global-route parasitics too
  # (EST-0104), so placement parasitics stand in while buffers go in
  estimate_parasitics -placement
  global_route -start_incremental -allow_congestion -congestion_iterations $route_rounds \
    -congestion_report_file $out/5_eco_congestion_round${round}_start.rpt
  set made [concat [buffer_pins $slow $eco_setup_buffer slew] [buffer_pins $late $eco_setup_buffer setup] \
              [buffer_pins $early $eco_hold_buffer hold]]
  legalize_new $made
  set added [concat $added $made]
  global_route -end_incremental -allow_congestion -congestion_iterations $route_rounds -congestion_report_file $out/5_eco_congestion_round$round.rpt
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
set record [open $out/5_eco.cells w]
foreach name [concat $removed_names $removed_fill] {
  puts $record "removed $name"
}
foreach inst $spares {
  puts $record "spare   [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $added {
  puts $record "added   [$inst getName] [[$inst getMaster] getName]"
}
close $record
utl::info FLW 66 "[llength $added] cells added, [llength $removed_names] registers and [llength $removed_fill] fill cells removed, [llength $spares] spares, $moved start cells moved."

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Every net whose pins changed or moved loses its wires and is routed again.
# Incremental global routing has already removed the wires of the nets that
# it routed, so this catches only the ones that it left.
global_route -start_incremental -allow_congestion -congestion_iterations $route_rounds \
  -congestion_report_file $out/5_eco_congestion_repair_start.rpt
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[set net [$iterm getNet]] ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && ![$net isSpecial]} {
    incr unrouted
  }
}
utl::info FLW 65 "Wires of $rerouted more nets removed, $unrouted nets left to route."
global_route -end_incremental -allow_congestion -congestion_iterations $route_rounds -congestion_report_file $out/5_eco_congestion_repair.rpt
estimate_parasitics -global_routing
report_change "Change repaired"
if {$until eq "global"} {
  write_db $out/5_eco_global.odb
  exit
}

# Each round's database goes to 5_eco_rounds, so that a route stopped for
# time still leaves its last full round, and the rounds are bounded
file mkdir $out/5_eco_rounds
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir [file normalize $out/5_eco_rounds]
route_again ECO 5 -droute_end_iter $eco_route_iterations -output_drc $out/5_eco.drc \
  -or_seed $route_seed -verbose 1

filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

write_db $out/5_route.odb
