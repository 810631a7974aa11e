# ----------------------------------------------------------------------
# regions.tcl
# Unit labels for a flat netlist, and fences that hold units where the
# floorplan puts them
# ----------------------------------------------------------------------

# Synthesis flattens the block, so only the registers keep their unit's name
# (u_merge.s4_bank_word and so on). Every other cell takes the unit that most
# of its neighbours carry, over nets of at most $fanout pins, in a few
# rounds. Cells that no round reaches keep no unit. Registers that a unit
# drives out under the top's net name (such as the merge's S6 bank write
# register, merge_write_data) are named in members, a list of unit and name
# pattern pairs, and take that unit.
proc unit_labels {units fanout rounds {members {}}} {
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
    foreach {unit pattern} $members {
      if {[string match $pattern $name]} {
        dict set label $name $unit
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

# Each cell whose output drives only input pins of one bank SRAM goes to the
# mouth of that bank's channel, just below the row, at the height of the
# pin's rank along the edge. For the placer such a cell costs the same wire
# anywhere between its sources and the pin, so it left the write data
# selects of the western banks under the eastern ones, and their nets
# crossed the row on M6 (run29). The detailed placer then legalizes them.
proc snap_bank_drivers {master depth} {
  set block [ord::get_db_block]
  set moved 0
  set skipped 0
  foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $master} {
      continue
    }
    set box [$bank getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$bank getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver ""
      set others 0
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        } elseif {[$pin getInst] ne $bank} {
          incr others
        }
      }
      if {$driver eq "" || $others || [llength [$net getBTerms]] || [[$driver getMaster] isBlock]
          || [$driver isFixed]} {
        incr skipped
        continue
      }
      # The pin's edge faces the channel
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set rank [expr {double($pin_y - [$box yMin]) / ([$box yMax] - [$box yMin])}]
      set x [expr {$pin_x < $centre ? [$box xMin] - [ord::microns_to_dbu 3.0] : [$box xMax] + [ord::microns_to_dbu 3.0]}]
      set y [expr {int([$box yMin] - [ord::microns_to_dbu 2.0] - $rank * [ord::microns_to_dbu $depth])}]
      $driver setLocation [expr {int($x)}] $y
      incr moved
    }
  }
  utl::info FLW 103 "Moved $moved bank input drivers to their channel's mouth; $skipped pins have shared or fixed drivers."
  return $moved
}
