# Well taps and row ends

source [file join [file dirname [info script]] common.tcl]

load_stage 2_4_keepout

set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_5_taps
