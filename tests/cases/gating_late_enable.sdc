# Functional constraints with a late clock gate enable

source constraints/rank_match.func.sdc

# Delay the port gate's enable by 8 ns on its last net
# An assigned delay stands in for a slow enable path, so that the gating setup
# check at that gate alone goes negative at every grade and corner.
set late_enable [get_pins -of_objects [get_cells u_column_intake.u_port_gate.u_cell] -filter "lib_pin_name == GATE"]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_enable] -filter "direction == output"]
set_assigned_delay -net -max -from $late_driver -to $late_enable 8.0
