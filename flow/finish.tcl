# Fill and final checks

source flow/setup.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Fill the gaps in the rows with plain fill cells
# Decap cells are left out: placed after routing they break Metal1 spacing
# to the wires beside them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Clear the empty stretches of rows for the Activ fill
# Fill may not lie over a cell, and the cells alone leave Activ under its
# global density. Filler cells are removed from every tile of five rows by 42
# sites that no other cell or macro comes within 2 um of, so their rows there
# keep only the Metal1 rails, and the stream step fills them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set tile_width [expr {42 * [$row getSpacing]}]
set tile_height [expr {5 * [[$row getSite] getHeight]}]
set margin [expr {round(2.0 * $dbu)}]
set occupied [dict create]
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers $inst
        continue
    }
    set box [$inst getBBox]
    set column_low [expr {max(0, ([$box xMin] - $margin - [$core xMin]) / $tile_width)}]
    set column_high [expr {([$box xMax] + $margin - [$core xMin]) / $tile_width}]
    set row_low [expr {max(0, ([$box yMin] - $margin - [$core yMin]) / $tile_height)}]
    set row_high [expr {([$box yMax] + $margin - [$core yMin]) / $tile_height}]
    for {set column $column_low} {$column <= $column_high} {incr column} {
        for {set tile_row $row_low} {$tile_row <= $row_high} {incr tile_row} {
            dict set occupied $column,$tile_row 1
        }
    }
}
set removed 0
foreach inst $fillers {
    set box [$inst getBBox]
    set column [expr {([$box xMin] - [$core xMin]) / $tile_width}]
    set tile_row [expr {([$box yMin] - [$core yMin]) / $tile_height}]
    set inside [expr {([$box xMax] - 1 - [$core xMin]) / $tile_width == $column
        && ([$box yMax] - 1 - [$core yMin]) / $tile_height == $tile_row}]
    if {$inside && ![dict exists $occupied $column,$tile_row]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts [format "Fill: %d of %d filler cells removed for the Activ fill" $removed [llength $fillers]]
global_connect

# Fill the metal layers that the block owns
# TopMetal2 belongs to the chip. The rules' file gives the shapes and clearances.
set start [clock seconds]
density_fill -rules flow/fill.json
puts "Fill: [llength [$block getFills]] metal fill shapes in [expr {[clock seconds] - $start}] s"

# Check placement, wiring, router rules and antennas
set faults 0
if {[catch {check_placement -verbose} message]} {
    puts "Check: placement is not legal: $message"
    incr faults
}
set drc_report $::env(PNR_DIR)/6_final.drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
    error "the router wrote no rule report"
}
set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "Check: $markers router rule violations"
if {$markers > 0} {
    incr faults
}
set antennas [check_antennas -report_file $::env(PNR_DIR)/6_final.antenna.rpt]
puts "Check: $antennas nets over the antenna rules"
if {$antennas > 0} {
    incr faults
}
foreach net {VDD VSS} {
    set command [list check_power_grid -net $net -error_file $::env(PNR_DIR)/6_final.$net.grid.rpt]
    if {[catch {tee -variable grid_messages $command} message] || [regexp {WARNING} $grid_messages]} {
        puts "Check: the $net grid is not whole"
        incr faults
    }
}

# Save the stage before extraction, which drops the router's patches
write_db $::env(PNR_DIR)/6_final.odb
write_def $::env(PNR_DIR)/6_final.def
write_verilog $::env(PNR_DIR)/6_final.v
if {$faults > 0} {
    error "$faults checks failed on the final layout"
}

# Report timing on extracted wires in every scene
extract_parasitics -for_timing
foreach scene [get_scenes] {
    set name [get_full_name $scene]
    puts [format "Scene %-10s setup %7.3f ns, hold %7.3f ns" $name \
        [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_memory_leads
report_design_area
puts "Check: final layout passes"
