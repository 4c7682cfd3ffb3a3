# ----------------------------------------------------------------------------
# write_def.tcl  DEF of the placed block for the layout picture
# ----------------------------------------------------------------------------
write_def $::env(BUILD_DIR)/place.def
