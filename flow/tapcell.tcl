source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint 2_floorplan

# TAPS AND END CAPS
tapcell \
  -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_PLACE_HALO) \
  -halo_width_y $::env(MACRO_PLACE_HALO)

save_checkpoint 3_tapcell
