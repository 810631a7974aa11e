# ----------------------------------------------------------------------
# gr_probe.tcl
# Global-route probe of a placed or tree-built database at the flow's
# reserves, with a list of the nets that cross given cut lines
# ----------------------------------------------------------------------
# Run from the repository root:
#   PROBE_DB=build/flow/3_place.odb PROBE_OUT=build/probe/run24 \
#   PROBE_CUTS="row_bottom h 150 300 100" \
#   openroad -no_init -threads 4 -exit scripts/gr_probe.tcl
#
# The probe routes every net with the flow's layers and reserves, with no
# double spacing on clock nets (the global-route stage takes it off nets
# one by one while it overflows, and a probe has to end), and a fixed
# number of extra rounds (PROBE_ROUNDS, 5 by default). It writes:
#   congestion.rpt  the router's congestion report
#   probe.guide     the route guides
#   probe.odb       the routed database, with PROBE_WRITE_DB=1, for
#                   scripts/drt_probe.tcl
#   cuts.csv        for each cut line, every net whose guide crosses it on
#                   a layer of the crossing direction: layer, pin count,
#                   driver, macros, ports and units touched, and the box of
#                   its pins
# A cut is "name h x0 x1 y", the horizontal line at y from x0 to x1 that
# vertical wires cross, or "name v y0 y1 x", the vertical line at x from y0
# to y1 that horizontal wires cross, in micrometres.

source flow/config.tcl
source flow/kit.tcl

foreach name {PROBE_DB PROBE_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 90 "gr_probe.tcl needs $name."
  }
}
set out $::env(PROBE_OUT)
file mkdir $out
set rounds [expr {[info exists ::env(PROBE_ROUNDS)] ? $::env(PROBE_ROUNDS) : 5}]
set cuts   [expr {[info exists ::env(PROBE_CUTS)] ? $::env(PROBE_CUTS) : {}}]
if {[llength $cuts] % 5 != 0} {
  utl::error FLW 91 "PROBE_CUTS needs five fields a cut, got: $cuts"
}

read_libraries [list $timing_corner]
read_db $::env(PROBE_DB)
apply_padding

set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setNonDefaultRule NULL
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_route_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations $rounds -allow_congestion \
  -congestion_report_file $out/congestion.rpt -verbose
write_guides $out/probe.guide
if {[info exists ::env(PROBE_WRITE_DB)] && $::env(PROBE_WRITE_DB)} {
  write_db $out/probe.odb
}

# ----------------------------------------------------------------------
# Nets across the cut lines
# ----------------------------------------------------------------------

proc um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

set tech [ord::get_db_tech]
set crossing [dict create h {} v {}]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict lappend crossing [expr {[$layer getDirection] eq "VERTICAL" ? "h" : "v"}] [$layer getName]
  }
}

set csv [open $out/cuts.csv w]
puts $csv "cut,net,layer,pins,driver,driver_master,macros,ports,units,x0,y0,x1,y1"
set crossings 0
foreach {name direction from to at} $cuts {
  if {$direction ni {h v}} {
    utl::error FLW 95 "Cut $name has direction $direction, not h or v."
  }
  set from [ord::microns_to_dbu $from]
  set to   [ord::microns_to_dbu $to]
  set at   [ord::microns_to_dbu $at]
  foreach net [$block getNets] {
    set layers {}
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {[lsearch -exact [dict get $crossing $direction] $layer] < 0} {
        continue
      }
      set box [$guide getBox]
      if {$direction eq "h"} {
        set across [expr {[$box yMin] < $at && [$box yMax] > $at && [$box xMax] > $from && [$box xMin] < $to}]
      } else {
        set across [expr {[$box xMin] < $at && [$box xMax] > $at && [$box yMax] > $from && [$box yMin] < $to}]
      }
      if {$across} {
        if {[lsearch -exact $layers $layer] < 0} {
          lappend layers $layer
        }
      }
    }
    if {![llength $layers]} {
      continue
    }
    set driver ""
    set driver_master ""
    set macros {}
    set units {}
    set box_x0 {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$inst getName]
        set driver_master [$master getName]
      }
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
      if {[regexp {^\\?(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit]} {
        lappend units $unit
      }
      lassign [$inst getLocation] ix iy
      if {$box_x0 eq ""} {
        lassign [list $ix $iy $ix $iy] box_x0 box_y0 box_x1 box_y1
      }
      set box_x0 [expr {min($box_x0, $ix)}]
      set box_y0 [expr {min($box_y0, $iy)}]
      set box_x1 [expr {max($box_x1, $ix)}]
      set box_y1 [expr {max($box_y1, $iy)}]
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
      if {$driver eq "" && [$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
        set driver_master port
      }
    }
    if {$box_x0 eq ""} {
      set box_x0 0; set box_y0 0; set box_x1 0; set box_y1 0
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts $csv [join [list $name [$net getName] [join $layers /] $pins $driver $driver_master \
      [join [lsort -unique $macros] /] [join $ports /] [join [lsort -unique $units] /] \
      [um $box_x0] [um $box_y0] [um $box_x1] [um $box_y1]] ,]
    incr crossings
  }
}
close $csv
utl::info FLW 92 "Wrote $crossings cut crossings to $out/cuts.csv."
