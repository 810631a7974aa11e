# ----------------------------------------------------------------------
# detail.tcl
# Detailed routing and row fill
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/kit.tcl
source flow/droute.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

# ROUTE_FROM_ROUND=N takes the database that round N of a stopped run wrote,
# in place of routing again; a pass that runs out of time uses it. With
# ROUTE_MORE=M as well, the router runs M more rounds on that database: it
# keeps the routed wires and works on their violations (run28: 64 markers
# after a fifth of the first such round, against 13,797 from the guides)
set from_round [expr {[info exists ::env(ROUTE_FROM_ROUND)] ? $::env(ROUTE_FROM_ROUND) : ""}]
set more_rounds [expr {[info exists ::env(ROUTE_MORE)] ? $::env(ROUTE_MORE) : 0}]

# A round of such a continued run is named by both rounds (12/3)
read_libraries $timing_corner
if {$from_round ne ""} {
  set snapshot $out/5_route_rounds/drt_iter$from_round.odb
  if {[regexp {^(\d+)/(\d+)$} $from_round -> first later]} {
    set snapshot $out/5_route_rounds/from$first/drt_iter$later.odb
  }
  if {![file exists $snapshot]} {
    utl::error FLW 42 "No database of routing round $from_round: $snapshot."
  }
  read_db $snapshot
} else {
  read_db $out/5_global.odb
  read_guides $out/5_global.guide
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_parasitic_rc

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

if {$from_round eq ""} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_route_layers -]

  # The router keeps no checkpoint, so each round's database is written to
  # 5_route_rounds: a run stopped for time still leaves its last full round
  file mkdir $out/5_route_rounds
  set_debug_level DRT snapshot 1
  detailed_route_debug -snapshot_dir [file normalize $out/5_route_rounds]
  detailed_route \
    -droute_end_iter $route_iterations \
    -output_drc $out/5_route.drc \
    -or_seed $route_seed \
    -verbose 1
} elseif {$more_rounds > 0} {
  utl::info FLW 44 "Routing taken from round $from_round ($snapshot), $more_rounds more rounds."
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_route_layers -]
  set rounds_dir $out/5_route_rounds/from[string map {/ _} $from_round]
  file mkdir $rounds_dir
  set_debug_level DRT snapshot 1
  detailed_route_debug -snapshot_dir [file normalize $rounds_dir]
  route_again route 5 -droute_end_iter $more_rounds -output_drc $out/5_route.drc \
    -or_seed $route_seed -verbose 1
} else {
  utl::info FLW 43 "Routing taken from round $from_round: $snapshot."
}
write_db $out/5_route_unfilled.odb

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/5_route.odb
