# ===========================================================================
# picture.tcl  Picture of the placed block
# ===========================================================================
# Run in OpenROAD with its GUI off screen (QT_QPA_PLATFORM=offscreen).

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The grid would hide the cells, so this copy loses its supply wires and
# supply pins
set block [ord::get_db_block]
foreach net {VDD VSS} {
  odb::dbNet_destroySWires [$block findNet $net]
  foreach pin [[$block findBTerm $net] getBPins] {
    odb::dbBPin_destroy $pin
  }
}

save_image -width 1600 $::env(IMAGE)
