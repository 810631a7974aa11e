# ----------------------------------------------------------------------
# droute.tcl
# Detailed routing on a routed database, with retries
# ----------------------------------------------------------------------

proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# On a routed database the router can stop on a pin without an access
# point (DRT-1231), also on a net that nothing changed. That net's wires
# go, and routing starts again.
proc route_again {stage attempts args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    if {![catch {tee -variable route_log [list detailed_route {*}$args]} message]} {
      return
    }
    set blocked {}
    foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend blocked [$iterm getNet]
      }
    }
    if {![llength $blocked] || $attempt == $attempts} {
      utl::error FLW 77 "Detailed routing of the $stage stopped: $message"
    }
    utl::warn FLW 78 "Detailed routing stopped on [llength $blocked] pins without access;\
      their nets' wires are removed and routing starts again."
    destroy_wires [lsort -unique $blocked]
  }
}
