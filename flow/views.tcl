# Hand-off views

set design rank_match
set view_corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(PNR_THREADS)

# Read the timing views of one corner
# Each session holds one corner, because with several loaded a timing model
# takes the slow corner's clock-to-output delays at every corner.
set corners {
    slow {cells slow_1p08V_125C memories slow_1p08V_125C capacitance 1.12}
    typ {cells typ_1p20V_25C memories typ_1p20V_25C capacitance 1.0}
    fast {cells fast_1p32V_m40C memories fast_1p32V_m55C capacitance 0.88}
}
set corner [dict get $corners $view_corner]
set libraries [list $::env(KIT_DIR)/sg13g2_stdcell_[dict get $corner cells].lib]
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $corner memories].lib
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(PNR_DIR)/6_final.odb
set ::clock_tree_built 1
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# Extract the routed wires
define_process_corner -ext_model_index 0 $view_corner
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
set nominal_spef $views_dir/${design}_$view_corner.nominal.spef
write_spef $nominal_spef

# Scale the capacitance to the corner
# The kit's rules hold one nominal model. The slow and fast corners take the
# spread of the kit's other rule sets on its capacitance, as the sign-off
# extraction does, and resistance stays nominal.
set spef $views_dir/${design}_$view_corner.spef
set source [open $nominal_spef]
set target [open $spef w]
set scaled 0
while {!$scaled && [gets $source line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT [dict get $corner capacitance] PF"
        set scaled 1
    }
    puts $target $line
}
fcopy $source $target
close $source
close $target
if {!$scaled} {
    error "$nominal_spef has no capacitance unit of 1 PF"
}
file delete $nominal_spef
read_spef $spef

# Write the cell delays of the corner for the netlist simulation
# The timer leaves the flops' set and clear arcs out unless told, and the file
# then gives every reset assertion 0 ns through each flop, which made the
# netlist runs see resets clear the outputs about 0.8 ns early at slow.
# The divider is /, since under . the sign-off's timer reads each escaped dot
# of a flat instance name as a step down the hierarchy and finds no such
# instance. The file is written before any mode's constraints are read,
# because their constants on scan_en and test_mode would leave 0 ns on the
# arcs of every cell that those ports drive.
set sta_preset_clear_arcs_enabled 1
write_sdf -divider / -digits 4 $views_dir/${design}_$view_corner.sdf
set sta_preset_clear_arcs_enabled 0

# Write the netlist, the abstract and the constraints once, at the slow corner
# The port budgets then count from the registers nearest the mean clock arrival
# at the corner where the budgets were closed. The abstract blocks each layer in
# use over the whole outline, so chip signals route around the block.
if {$view_corner eq "slow"} {
    suppress_message STA 3373
    write_verilog $views_dir/$design.v
    write_verilog -include_pwr_gnd $views_dir/${design}_pg.v
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    # Write both modes' constraints for each speed grade of the grade table
    source constraints/grades.tcl
    set build_grade $::env(SPEED_GRADE)
    foreach grade [dict keys $speed_grades] {
        set ::env(SPEED_GRADE) $grade
        read_sdc -mode func_$grade $::env(PNR_SDC)
        write_sdc -mode func_$grade $views_dir/${design}_$grade.sdc
        read_sdc -mode shift_$grade $::env(PNR_SHIFT_SDC)
        write_sdc -mode shift_$grade $views_dir/${design}_shift_$grade.sdc
    }
    set ::env(SPEED_GRADE) $build_grade
}

# Write the timing model of the corner
read_sdc -mode views $::env(VIEWS_SDC)
define_scene views -mode views -liberty $libraries
puts [format "Views at %s: setup %.3f ns, hold %.3f ns" $view_corner \
    [worst_slack -max -scene views] [worst_slack -min -scene views]]
set model_name ${design}_[dict get $corner cells]
write_timing_model -scene views -library_name $model_name -cell_name $design $views_dir/$model_name.lib
