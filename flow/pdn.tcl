# ----------------------------------------------------------------------
# pdn.tcl
# Power grid on M8 and M9 with via stacks to rails and SRAMs
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$rail_pitch - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER

# M2 rails run parallel to M8, so each joins M9 by a via stack where an M9
# strap crosses it. Every connection through V6 to V8 takes a wider cut
# pitch, because the generator's default arrays break the cut spacing rules
# of those layers.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch -max_columns $stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# SRAM supply pins on M4 reach the M9 straps that cross them, with stacks as
# wide as the strap, because each SRAM draws its current through few pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_cells \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $cut_pitch

pdngen


# Supply stacks clear of the SRAMs' signal pin edges
source flow/sram_edges.tcl
clear_sram_pin_edges $sram_pin_keepout
