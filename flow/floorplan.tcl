# Floorplan

source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
# Flops are counted at the area of their scan twins, because the swap follows
# before placement and the starting utilization holds for the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regsub {^sg13g2_df} [$master getName] {sg13g2_sdf} twin_name]} {
        set master [$db findMaster $twin_name]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Take release 1.1's outline and core rows
# The chip placed eight instances of release 1.1, so the die, the core and its
# rows stay as they are, whatever size this netlist comes to.
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_sites 3564
set core_rows 323
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Hold the cells to the starting utilization and the outline to its aspect ratio
# At 53% +/- 1% of the core, the scan netlist may hold at most 54% of the core
# less the macros.
set utilization 0.53
set aspect_ratio 1.4
set core_area [expr {$core_width * $core_height}]
set start_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Outline: cells %.0f um2 with scan, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100 * $start_utilization}]]
puts [format "Outline: core %.2f x %.2f um (%.3f:1, target %.1f:1), die %.2f x %.2f um" \
    $core_width $core_height [expr {$core_width / $core_height}] $aspect_ratio $die_width $die_height]
if {abs($start_utilization - $utilization) > 0.01} {
    error [format "the starting utilization of %.1f%% lies outside %.0f%% +/- 1%%" \
        [expr {100 * $start_utilization}] [expr {100 * $utilization}]]
}
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source flow/scan_swap.tcl
read_constraints
source flow/macros.tcl
source flow/pins.tcl
source flow/pdn.tcl

# Save the stage
write_db $::env(PNR_DIR)/1_floorplan.odb
write_def $::env(PNR_DIR)/1_floorplan.def
