# Clock tree synthesis

source flow/setup.tcl
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Take the memories' clock pins off the core clock, by cluster
# An SRAM read takes about 5.4 ns at the slow corner with derates, which leaves
# a 6.0 ns cycle too little for the capture flop's setup. The memories are
# therefore clocked from short branches of their own, built below, so that
# they run ahead of the flops that face them, by the lead that the final stage
# reports and the specification states in its section Clocking.
set memory_clock_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match *u_history* [$inst getName]]} {
        set cluster history
    } elseif {[string match *u_bank_ref* [$inst getName]]} {
        set cluster reference
    } else {
        set cluster test
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
            $iterm disconnect
            dict lappend memory_clock_pins $cluster $iterm
        }
    }
}

# Build the trees of clk and ring_clk
# A leaf drives at most eight pins, the library's fanout limit, which binds
# clock nets as well. Inverters join the buffers, since one inverter stage
# costs about half a buffer's delay and power. That keeps the register clocks
# early enough for the test-mode release window although most registers now
# sit behind a gate.
estimate_parasitics -placement
set start [clock seconds]
clock_tree_synthesis -sink_clustering_size 8 -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
puts "Clock tree: [expr {[clock seconds] - $start}] s"

# Hang each memory cluster on a branch of its own from the clock port
# An inverter beside the port drives the long wire to a strong inverter at the
# middle of the cluster's clock pins, which drives them. Two inverter stages
# keep the memories' lead over the faster register tree. The first is of
# medium size, since a larger one loads the port and delays every register.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_master [$db findMaster sg13g2_inv_8]
set leaf_master [$db findMaster sg13g2_inv_16]
dict for {cluster iterms} $memory_clock_pins {
    set x_sum 0
    set y_sum 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set leaf_x [expr {$x_sum / [llength $iterms]}]
    set leaf_y [expr {$y_sum / [llength $iterms]}]

    set trunk [odb::dbInst_create $block $trunk_master memory_clock_driver_$cluster]
    $trunk setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$core yMin]
    $trunk setPlacementStatus PLACED
    set trunk_net [odb::dbNet_create $block memory_clock_trunk_$cluster]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $clock_net
    [$trunk findITerm Y] connect $trunk_net

    set leaf [odb::dbInst_create $block $leaf_master memory_clock_buffer_$cluster]
    $leaf setLocation $leaf_x $leaf_y
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block memory_clock_$cluster]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $iterms {
        $iterm connect $leaf_net
    }
    puts [format "Memory clock: %-9s %d pins from a buffer at (%.1f, %.1f)" $cluster [llength $iterms] \
        [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}]]
}
global_connect
detailed_placement

# Count the port budgets from the built tree, and time scan shift as well
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Report the tree and the memories' clock lead
report_clock_latency
report_clock_skew
report_memory_leads

# Repair setup, then hold
set start [clock seconds]
repair_setup_then_hold
detailed_placement
puts "Repair: [expr {[clock seconds] - $start}] s"
report_design_area

# Save the stage
write_db $::env(PNR_DIR)/3_cts.odb
write_def $::env(PNR_DIR)/3_cts.def
write_verilog $::env(PNR_DIR)/3_cts.v

# Report timing on placement wires
estimate_parasitics -placement
report_clock_latency
report_memory_leads
report_checks -path_delay max -group_path_count 3 -format full_clock -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
foreach scene [get_scenes] {
    set name [get_full_name $scene]
    puts [format "Scene %-10s setup %7.3f ns, hold %7.3f ns" $name \
        [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
report_check_types -max_fanout -max_slew -max_capacitance -violators

# Check the placement
check_placement -verbose
