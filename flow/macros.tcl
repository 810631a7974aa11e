# ----------------------------------------------------------------------
# macros.tcl
# SRAM placement following the data flow
# ----------------------------------------------------------------------

# Instances of one macro group, in name order
proc find_macros {group count} {
  lassign $group master pattern
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      dict set names [$inst getName] $inst
    }
  }
  if {[dict size $names] != $count} {
    utl::error FLW 4 "Expected $count $master macros named $pattern, found [dict size $names]."
  }
  return [lmap name [lsort -dictionary [dict keys $names]] {dict get $names $name}]
}

# Coordinates in microns, rounded down onto the site or row grid of the core
proc on_sites {x} {
  set origin [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
  return [expr {$origin + floor(($x - $origin) / 0.054 + 1e-6) * 0.054}]
}

proc on_rows {y} {
  set origin [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
  return [expr {$origin + floor(($y - $origin) / 0.27 + 1e-6) * 0.27}]
}

# Lower left corner in microns. Macro sizes are no multiple of the site or
# the row, so a row or stack of abutting macros has only its first on the grid.
# The SRAM pins are 24 nm squares on M4 whose centres lie on the M4 track
# grid of the macro's own frame, so the corner goes to the nearest multiple
# of the M4 pitch in y, which puts every pin on a track. Off the grid, the
# detailed router found no way out of some pins (DRT-0255). Every macro
# height is a multiple of the pitch, so stacks stay abutted.
proc place_at {inst x y orientation} {
  global macro_track_pitch
  set pitch [ord::microns_to_dbu $macro_track_pitch]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] \
    [expr {int(round([ord::microns_to_dbu $y] / double($pitch))) * $pitch}]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Whether a span holds a whole M9 strap of each net
proc holds_straps {from to} {
  global strap_width strap_spacing strap_pitch strap_offset core_x0
  foreach centre [list [expr {$core_x0 + $strap_offset}] \
                       [expr {$core_x0 + $strap_offset + $strap_width + $strap_spacing}]] {
    set first [expr {$centre + ceil(($from + $strap_width / 2 - $centre) / $strap_pitch - 1e-6) * $strap_pitch}]
    if {$first + $strap_width / 2 > $to + 1e-6} {
      return 0
    }
  }
  return 1
}

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set top     [expr {$core_y1 - $port_band}]

# ----------------------------------------------------------------------
# Bank row
# ----------------------------------------------------------------------

# Each staging bank faces its pointer bank across a channel that holds the
# bank-side registers, and the four pairs stand back to back, centred, so
# that the merge sits south of the middle of the row
set staging [find_macros $bank_staging 4]
set pointer [find_macros $bank_pointer 4]
lassign [macro_size [lindex $staging 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_x0     [on_sites [expr {($core_x0 + $core_x1) / 2 - 2 * $pair_width}]]
set row_y      [on_rows [expr {$top - $bank_height}]]

for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$row_x0 + $pair * $pair_width}]
  place_at [lindex $staging $pair] $x $row_y MY
  place_at [lindex $pointer $pair] [expr {$x + $bank_width + $bank_channel}] $row_y R0
}

# ----------------------------------------------------------------------
# West column under the fragment pins
# ----------------------------------------------------------------------

# Held-quad macros face the class cache across a channel for their logic
set holds [find_macros $held_quads 4]
lassign [macro_size [lindex $holds 0]] hold_width hold_height
set hold_y [on_rows [expr {$top - $hold_height}]]
for {set i 0} {$i < 4} {incr i} {
  place_at [lindex $holds $i] $core_x0 [expr {$hold_y - $i * $hold_height}] MY
}

set classes [find_macros $class_cache 2]
lassign [macro_size [lindex $classes 0]] class_width class_height
set class_x [on_sites [expr {$core_x0 + $hold_width + $west_channel}]]
set class_y [on_rows [expr {$top - $class_height}]]
for {set i 0} {$i < 2} {incr i} {
  place_at [lindex $classes $i] $class_x [expr {$class_y - $i * $class_height}] R0
}

# ----------------------------------------------------------------------
# East column under the L2 write pins
# ----------------------------------------------------------------------

# Pins face west, towards the encoder and packers
set writes [find_macros $write_buffers 2]
lassign [macro_size [lindex $writes 0]] write_width write_height
set write_x [on_sites [expr {$core_x1 - $write_width}]]
set write_y [on_rows [expr {$top - $write_height}]]
for {set i 0} {$i < 2} {incr i} {
  place_at [lindex $writes $i] $write_x [expr {$write_y - $i * $write_height}] R0
}

# ----------------------------------------------------------------------
# Read-return buffers on the south edge under the L2 read pins
# ----------------------------------------------------------------------

set read_pins {}
foreach bterm [$block getBTerms] {
  if {[string match l2_read_* [$bterm getName]]} {
    lappend read_pins [ord::dbu_to_microns [[$bterm getBBox] xCenter]]
  }
}
set read_x [expr {([tcl::mathfunc::min {*}$read_pins] + [tcl::mathfunc::max {*}$read_pins]) / 2}]

# The two buffers face each other across the decoder's channel
set reads [find_macros $read_buffers 2]
lassign [macro_size [lindex $reads 0]] read_width read_height
set read_x0 [on_sites [expr {$read_x - $read_channel / 2 - $read_width}]]
place_at [lindex $reads 0] $read_x0 $core_y0 MY
place_at [lindex $reads 1] [on_sites [expr {$read_x0 + $read_width + $read_channel}]] $core_y0 R0

# ----------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------

# Macros may abut, but never overlap or leave a gap narrower than two halos,
# and each holds an M9 strap of each net for its supply pins
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [ord::microns_to_dbu $macro_halo]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 5 "[$inst getName] lies outside the core."
  }
  if {![holds_straps [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]} {
    utl::error FLW 10 "[$inst getName] lacks an M9 strap of each net."
  }
  foreach other $macros {
    set near  [$other getBBox]
    set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {$other ne $inst && max($gap_x, $gap_y) < 2 * $halo && max($gap_x, $gap_y) != 0} {
      utl::error FLW 6 "[$inst getName] and [$other getName] overlap or leave a sliver."
    }
  }
}
utl::info FLW 7 "Placed [llength $macros] macros."
