# ===========================================================================
# layout_picture.tcl  Small picture of the routed block
# ===========================================================================
# Run in OpenROAD with its GUI off screen (QT_QPA_PLATFORM=offscreen).

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The grid and the filler would hide the rest, and the lower metals are too
# fine to show at this size, so the picture keeps the cells, the macros
# and the wires on Metal4 and Metal5
set block [ord::get_db_block]
foreach net {VDD VSS} {
  odb::dbNet_destroySWires [$block findNet $net]
  foreach pin [[$block findBTerm $net] getBPins] {
    odb::dbBPin_destroy $pin
  }
}

save_image -width 640 \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal3 false} \
  $::env(IMAGE)
