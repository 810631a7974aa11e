# ----------------------------------------------------------------------
# drt_probe.tcl
# First detailed-routing rounds on a global-route probe
# ----------------------------------------------------------------------
# Run from the repository root, on the output folder of a probe written
# with PROBE_WRITE_DB=1:
#   PROBE_OUT=build/probe/run24 PROBE_ROUNDS=1 \
#   openroad -no_init -threads 8 -exit scripts/drt_probe.tcl
# PROBE_ROUNDS is the router's last round counted from 0, so 1 runs two.
# The router's log gives the violations of each round by rule and layer, and
# route.drc lists those of the last round.

source flow/config.tcl
source flow/kit.tcl

if {![info exists ::env(PROBE_OUT)]} {
  utl::error FLW 93 "drt_probe.tcl needs PROBE_OUT."
}
set out $::env(PROBE_OUT)
foreach file [list $out/probe.odb $out/probe.guide] {
  if {![file exists $file]} {
    utl::error FLW 94 "drt_probe.tcl finds no $file."
  }
}
set rounds [expr {[info exists ::env(PROBE_ROUNDS)] ? $::env(PROBE_ROUNDS) : 1}]

read_libraries [list $timing_corner]
read_db $out/probe.odb
read_guides $out/probe.guide
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_route_layers -]
detailed_route -droute_end_iter $rounds -output_drc $out/route.drc -or_seed $route_seed -verbose 1
