# Libraries of one corner

# Read the cells' and memories' views of the session's corner
# One corner a session, as the views are written, so that no figure of
# another corner reaches this one.
set corners {
    slow {cells slow_1p08V_125C memories slow_1p08V_125C}
    typ {cells typ_1p20V_25C memories typ_1p20V_25C}
    fast {cells fast_1p32V_m40C memories fast_1p32V_m55C}
}
set corner [dict get $corners $view_corner]
read_liberty $::env(KIT_DIR)/sg13g2_stdcell_[dict get $corner cells].lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $corner memories].lib
}
