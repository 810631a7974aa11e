# ----------------------------------------------------------------------
# pdn_probe.tcl
# The power grid of a placed or tree-built database built again with other
# grid settings, for global-route, detailed-route and drop probes of the
# same placement
# ----------------------------------------------------------------------
# Run from the repository root:
#   PROBE_DB=build/flow/4_hold.odb PROBE_OUT=build/probe/pdn_a \
#   PROBE_GRID="stack_columns 2 strap_pitch 11.36" \
#   openroad -no_init -threads 4 -exit scripts/pdn_probe.tcl
#
# PROBE_GRID holds pairs of a power-grid setting of flow/config.tcl and its
# value. Every supply wire of VDD and VSS is taken out, flow/pdn.tcl builds
# the grid again with those settings, and the database goes to
# PROBE_OUT/grid.odb, with a count of the supply vias by cut layer and of
# the supply shapes by layer.

source flow/config.tcl
source flow/kit.tcl

foreach name {PROBE_DB PROBE_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 96 "pdn_probe.tcl needs $name."
  }
}
set out $::env(PROBE_OUT)
file mkdir $out
set grid [expr {[info exists ::env(PROBE_GRID)] ? $::env(PROBE_GRID) : {}}]
if {[llength $grid] % 2 != 0} {
  utl::error FLW 97 "PROBE_GRID needs a value for each setting, got: $grid"
}
foreach {name value} $grid {
  if {![info exists $name]} {
    utl::error FLW 98 "PROBE_GRID names $name, which flow/config.tcl does not set."
  }
  set $name $value
  utl::info FLW 99 "Grid setting $name = $value."
}

read_libraries [list $timing_corner]
read_db $::env(PROBE_DB)

set block [ord::get_db_block]
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr removed
  }
  # The supply pins are the M9 straps, which the generator makes again
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
utl::info FLW 100 "Removed $removed supply wires."

source flow/pdn.tcl

# Supply cuts by layer
set cuts [dict create]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
        set layer [[$via getBottomLayer] getName]
        dict incr cuts $layer 1
      } else {
        set layer [[$via getBottomLayer] getName]
        if {[$via hasParams]} {
          set params [$via getViaParams]
          dict incr cuts $layer [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        } else {
          dict incr cuts $layer 1
        }
      }
    }
  }
}
foreach layer [lsort [dict keys $cuts]] {
  utl::info FLW 101 "Supply cuts above $layer: [dict get $cuts $layer]."
}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set shapes [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict incr shapes [[$sbox getTechLayer] getName]
      }
    }
  }
  utl::info FLW 102 "[$net getName] shapes by layer: $shapes."
}
write_db $out/grid.odb
