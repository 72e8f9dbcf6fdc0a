# Well taps and end caps
source [file dirname [info script]]/common.tcl
read_db $::env(STAGE_INPUT)

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(TAP_HALO_X) \
  -halo_width_y $::env(TAP_HALO_Y)

save_stage
