# ===========================================================================
# layout_hook.tcl  laypnr options beside the flow's OpenROAD commands
# ===========================================================================
# tools.mk has every layout stage source this file. The flow passes the
# options kept here to its commands, so its own scripts stay OpenROAD's.

# laypnr's tree builder spends skew on timing unless a limit bounds it. At
# 0.4 ns the tree keeps the specification's 0.6 ns over every sink, with
# room for routing and for the SRAM clock pins, which the tree may let lead.
dict set ::tool_options clock_tree_synthesis {-max_skew 0.4}
