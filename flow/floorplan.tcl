# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, scan flops, macros, pins, taps and power grid
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/kit.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

read_kit $timing_corner
read_verilog $out/1_synth.v
link_design $design_name

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source flow/scan.tcl

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Before RTL freeze, cells and macros filled the core to the set utilization,
# at 2:1 with the long edge north, on the row and site grid. Since the
# freeze the core is the one that rule gave, and the utilization it gives
# now is reported.
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set cell_area   [expr {$cell_area / pow([ord::microns_to_dbu 1], 2)}]
if {[llength $core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_width  [expr {sqrt($cell_area / $core_utilization / $core_aspect)}]
  set core_width  [expr {ceil($core_width / 0.054) * 0.054}]
  set core_height [expr {ceil($core_width * $core_aspect / 0.27) * 0.27}]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
utl::info FLW 8 [format "Cell and macro area %.0f um2, core %.3f x %.3f um, utilization %.1f%%." \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------
# North pins, macros, then west pins under the west column
# ----------------------------------------------------------------------

source flow/pins.tcl
place_edge_pins north $pin_edge_inset [expr {$die_width - $pin_edge_inset}]

source flow/macros.tcl

set column_bottom [tcl::mathfunc::min {*}[lmap inst [concat $holds $classes] {
  ord::dbu_to_microns [[$inst getBBox] yMin]
}]]
place_edge_pins west [expr {$column_bottom - $pin_edge_inset}] $pin_edge_inset

# ----------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------

# Rows stop a halo short of every macro, which keeps cells off its pins
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

report_design_area
write_db $out/2_floorplan.odb
