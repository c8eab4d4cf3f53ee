# Hand-off views of one corner

set design rank_match
set view_corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)

# Read the libraries of one corner
source [file join [file dirname [info script]] corner_libraries.tcl]

# Read the abstracts, the routed netlist and the corner's parasitics
# The abstracts tell the memories apart as blocks, which the port budgets'
# mean clock arrival leaves out, as sign-off does.
read_lef $::env(TECH_LEF)
read_lef $::env(KIT_DIR)/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/${design}_$view_corner.spef
