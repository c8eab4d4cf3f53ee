# Global placement

source flow/setup.tcl
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source flow/fences.tcl

# Spread the cells, weighting the nets by timing
set start [clock seconds]
global_placement -timing_driven -density 0.60
puts "Placement: [expr {[clock seconds] - $start}] s"

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Put a buffer of its own at every port that switches
buffer_ports

# Buffer long and heavy nets, the scan enable included
# The functional constraints hold scan_en by case analysis, which would
# otherwise leave its thousands of loads on one net. Delay cells are kept
# for hold repair.
estimate_parasitics -placement
set_dont_use [get_lib_cells */sg13g2_dlygate*]
repair_design -case_ports

# Put an antenna diode on every input beside its port
attach_input_diodes
detailed_placement
report_design_area

# Save the stage
write_db $::env(PNR_DIR)/2_place.odb
write_def $::env(PNR_DIR)/2_place.def
write_verilog $::env(PNR_DIR)/2_place.v

# Report timing on placement wires
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock -fields {slew cap fanout}
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Check the placement
set faults 0
if {[catch {check_placement -verbose} message]} {
    puts "Check: placement is not legal: $message"
    incr faults
}

# Check that every endpoint is timed
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[string trim $setup_messages] ne ""} {
    puts "Check: the constraints leave endpoints, registers or loops untimed"
    incr faults
}

# Check the macros: inside the core, on the grids, apart
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        puts "Check: macro $name lies outside the core"
        incr faults
    }
    if {$x0 % 5 != 0 || $y0 % 5 != 0} {
        puts "Check: macro $name is off the manufacturing grid"
        incr faults
    }
    if {($x0 - [$core xMin]) % $site_width != 0} {
        puts "Check: macro $name is off the placement sites"
        incr faults
    }
    if {[$inst getOrient] ni {R0 MX}} {
        puts "Check: macro $name is turned to [$inst getOrient]"
        incr faults
    }
    if {![$inst isFixed]} {
        puts "Check: macro $name is not fixed"
        incr faults
    }
    foreach other $boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            puts "Check: macros $name and $other_name overlap"
            incr faults
        }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
}

# Check that every supply pin is on a net of its kind
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ne "POWER" && $kind ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            puts "Check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            incr faults
        }
    }
}
# Check that each supply grid holds together
# A part of a net that hangs only on block pins is reported as a warning, which
# counts as a fault here as much as a failure of the check itself.
foreach net {VDD VSS} {
    set command [list check_power_grid -net $net -error_file $::env(PNR_DIR)/2_place.$net.grid.rpt]
    if {[catch {tee -variable grid_messages $command} message] || [regexp {WARNING} $grid_messages]} {
        puts "Check: the $net grid is not whole"
        incr faults
    }
}

if {$faults > 0} {
    error "$faults checks failed on the placed design"
}
puts "Check: placed design passes"
