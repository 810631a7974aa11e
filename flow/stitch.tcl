# ----------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched by placement
# ----------------------------------------------------------------------

# The scan flops are cut into horizontal bands of equal count, one chain a
# band. Each chain runs east along the lower half of its band and back west
# along the upper half, so that both of its ends lie near the west edge,
# where the scan pins are. Chains are stitched on the built tree, and the
# flops of one clock leaf follow each other, so that only the few links
# between leaves can shift from an early leaf into a late one. Ordered by
# position alone, run17 missed hold at FF on 80 such links behind read-gate
# clones (runs/route_full, section 16).
set block [ord::get_db_block]
set flops {}
set synchronizer {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match $scan_synchronizer [$inst getName]]} {
    lappend synchronizer $inst
    continue
  }
  lassign [$inst getLocation] x y
  set leaf [[$inst findITerm CLK] getNet]
  lappend flops [list $inst $x $y [expr {$leaf eq "NULL" ? "" : [$leaf getName]}]]
}

# One half band in the direction of travel: leaves by the mean x of their
# flops in the half, and flops of a leaf by x
proc leaf_order {half direction} {
  set members [dict create]
  foreach entry $half {
    dict lappend members [lindex $entry 3] $entry
  }
  set leaves {}
  dict for {leaf entries} $members {
    set xs [lmap entry $entries {lindex $entry 1}]
    lappend leaves [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $entries]
  }
  set order {}
  foreach leaf [lsort -real -$direction -index 0 $leaves] {
    foreach entry [lsort -integer -$direction -index 1 [lindex $leaf 1]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# The synchronizer heads chain 0, first stage first, so that no chain ends on
# its first stage and its second stage still samples the first in shift
set synchronizer [lsort -command {apply {{a b} {
  string compare [$a getName] [$b getName]
}}} $synchronizer]

set flops [lsort -integer -index 2 $flops]
set heads [llength $synchronizer]
set total [expr {[llength $flops] + $heads}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {max(0, $chain * $total / $scan_chains - $heads)}]
  set last  [expr {($chain + 1) * $total / $scan_chains - 1 - $heads}]
  set band  [lrange $flops $first $last]
  set half  [expr {[llength $band] / 2}]
  set east  [leaf_order [lrange $band 0 [expr {$half - 1}]] increasing]
  set west  [leaf_order [lrange $band $half end] decreasing]
  set order [concat $east $west]
  if {$chain == 0} {
    set order [concat $synchronizer $order]
  }
  lappend chains $order
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# SDFH gives only QN, so every link inverts. The scan outputs are tied low
# in the RTL, and their tie cells go.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $in_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      utl::error FLW 20 "[$inst getName] has its scan input connected already."
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain}_[llength $lengths]_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 21 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  $out_term connect $previous
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
  lappend lengths [llength $order]
}

# Every scan port meets a buffer of its own beside its pin, as the other
# ports do: the chains are joined after the port buffers went in, and in
# run28 six scan ports still met a flop directly (sign-off's port_buffers)
proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}
# The chains were joined in the database behind the estimator's back, and
# the resizer stops on that state (EST-0104), so the estimate is made again
estimate_parasitics -placement
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  insert_buffer -buffer_cell $scan_port_buffer -net [get_nets [[$in_term getNet] getName]] \
    -location [port_location $in_term] -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  insert_buffer -buffer_cell $scan_port_buffer -load_pins [get_ports "scan_out\[$chain\]"] \
    -location [port_location $out_term] -buffer_name scan_out_buffer_$chain -net_name scan_out_net_$chain
}

utl::info FLW 22 "Scan chains of [join $lengths {, }] flops."
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 23 "Scan chains are unbalanced: [join $lengths {, }]."
}

set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  utl::error FLW 24 "$open scan flops are left off every chain."
}
