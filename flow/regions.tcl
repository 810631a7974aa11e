# ----------------------------------------------------------------------
# regions.tcl
# Unit labels for a flat netlist, and fences that hold units where the
# floorplan puts them
# ----------------------------------------------------------------------

# Synthesis flattens the block, so only the registers keep their unit's name
# (u_merge.s4_bank_word and so on). Every other cell takes the unit that most
# of its neighbours carry, over nets of at most $fanout pins, in a few
# rounds. Cells that no round reaches keep no unit.
proc unit_labels {units fanout rounds} {
  set block [ord::get_db_block]
  set label [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    foreach unit $units {
      if {[string match "${unit}.*" $name] || [string match "\\\\${unit}.*" $name]} {
        dict set label $name $unit
        break
      }
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set added [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $label $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $fanout} {
          continue
        }
        foreach pin $pins {
          set other [[$pin getInst] getName]
          if {$other ne $name && [dict exists $label $other]} {
            dict incr votes [dict get $label $other]
          }
        }
      }
      if {[dict size $votes]} {
        set best ""
        set most 0
        dict for {unit count} $votes {
          if {$count > $most} {
            set best $unit
            set most $count
          }
        }
        dict set added $name $best
      }
    }
    if {![dict size $added]} {
      break
    }
    set label [dict merge $label $added]
  }
  return $label
}

# A fence of one unit: its cells go inside the box, and no other cell does
proc fence_unit {label unit box} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block "fence_$unit"]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region "group_$unit"]
  set count 0
  set area 0.0
  dict for {name owner} $label {
    if {$owner ne $unit} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    $group addInst $inst
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set area [expr {$area / pow([ord::microns_to_dbu 1], 2)}]
  set box_area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  utl::info FLW 50 [format "Fence of %s: %d cells, %.0f um2 of cells in %.0f um2 (%.0f%%)." \
    $unit $count $area $box_area [expr {100.0 * $area / $box_area}]]
  return $region
}
