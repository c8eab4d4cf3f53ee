# Routing

source flow/setup.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set step $::env(ROUTE_STEP)

# Report timing in every scene
proc report_scenes {} {
    foreach scene [get_scenes] {
        set name [get_full_name $scene]
        puts [format "Scene %-10s setup %7.3f ns, hold %7.3f ns" $name \
            [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
    report_tns -max -digits 3
}

if {$step eq "global"} {
    # Keep Metal2 and Metal3 mostly for pin access
    # Crowded lower layers slow detailed routing most, so global routing
    # sends the long wires up to Metal4 and Metal5.
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15

    # Route on the gcell grid
    attach_input_diodes
    detailed_placement
    set start [clock seconds]
    global_route -verbose -congestion_report_file $::env(PNR_DIR)/4_grt.congestion.rpt
    puts "Global route: [expr {[clock seconds] - $start}] s"
    estimate_parasitics -global_routing
    report_scenes

    # Repair timing on the global routes
    set start [clock seconds]
    global_route -start_incremental
    repair_setup_then_hold
    attach_input_diodes
    detailed_placement
    global_route -end_incremental
    puts "Repair: [expr {[clock seconds] - $start}] s"
    estimate_parasitics -global_routing
    report_scenes

    # Protect the gates against charge from long wires
    set start [clock seconds]
    repair_antennas sg13g2_antennanp -ratio_margin 30
    puts "Antennas: [expr {[clock seconds] - $start}] s, [check_antennas] nets left over the rules"
    check_placement -verbose

    # Save the stage
    write_db $::env(PNR_DIR)/4_grt.odb
    write_def $::env(PNR_DIR)/4_grt.def
    write_verilog $::env(PNR_DIR)/4_grt.v

    # Report timing on the global routes
    estimate_parasitics -global_routing
    report_scenes
    report_checks -path_delay max -group_path_count 3 -format full_clock -fields {slew cap fanout}
    report_checks -path_delay min -group_path_count 3 -format full_clock
    report_check_types -max_fanout -max_slew -max_capacitance -violators
    report_design_area
} elseif {$step eq "detailed"} {
    # Route in detail on the tracks
    set start [clock seconds]
    detailed_route -output_drc $::env(PNR_DIR)/5_route.drc.rpt -verbose 1
    puts "Detailed route: [expr {[clock seconds] - $start}] s"

    # Mend any antenna the router left, and route the change
    set antennas [check_antennas]
    if {$antennas > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_placement
        detailed_route -output_drc $::env(PNR_DIR)/5_route.drc.rpt -verbose 1
        set antennas [check_antennas]
    }
    puts "Antennas: $antennas nets over the rules"

    # Save the stage
    write_db $::env(PNR_DIR)/5_route.odb
    write_def $::env(PNR_DIR)/5_route.def
    write_verilog $::env(PNR_DIR)/5_route.v
} else {
    error "unknown routing step $step"
}
