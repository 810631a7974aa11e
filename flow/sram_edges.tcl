# ----------------------------------------------------------------------
# sram_edges.tcl
# Supply stacks clear of the SRAMs' signal pin edges
# ----------------------------------------------------------------------

# Where an M9 strap crosses an SRAM's signal pin edge, its stacks onto the
# M4 supply pins stand beside the signal pins, every 0.77 um up the edge,
# and the detailed router then finds no way out of some pins (DRT-0255 on
# a chip enable in run11). The stack pieces, narrower than a strap, within
# the keep-out of each pin edge go; the straps further in still feed the
# SRAM.
proc clear_sram_pin_edges {keepout} {
  set block  [ord::get_db_block]
  set margin [ord::microns_to_dbu $keepout]
  set narrow [ord::microns_to_dbu 2.0]
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box  [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            set name [[$sbox getTechLayer] getName]
            if {$name in {M1 M2 M9} || [$sbox xMax] - [$sbox xMin] > $narrow} {
              continue
            }
          }
          if {[$sbox xMax] >= $edge - $margin && [$sbox xMin] <= $edge + $margin &&
              [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
            odb::dbSBox_destroy $sbox
            incr removed
          }
        }
      }
    }
  }
  utl::info FLW 60 "Removed $removed supply shapes beside SRAM pin edges."
  return $removed
}
