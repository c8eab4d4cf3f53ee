# Fill effect on timing

source flow/setup.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set model $::env(FILL_MODEL)

# Take the fill out, or tie it to ground
# Grounded fill gives each wire at least the capacitance that floating fill
# can, so the slack with it bounds what the fill costs.
set vss [$block findNet VSS]
set fills [$block getFills]
if {[llength $fills] == 0} {
    error "the layout holds no metal fill"
}
if {$model eq "grounded"} {
    set wire [odb::dbSWire_create $vss ROUTED]
}
foreach fill $fills {
    if {$model eq "grounded"} {
        set box [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
    }
    odb::dbFill_destroy $fill
}
puts "Fill: [llength $fills] shapes, model $model"

# Extract and time every scene
extract_parasitics -for_timing
foreach scene [get_scenes] {
    set name [get_full_name $scene]
    puts [format "Fill %-8s scene %-10s setup %7.3f ns, hold %7.3f ns" $model $name \
        [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
report_tns -max -digits 3
report_clock_skew
