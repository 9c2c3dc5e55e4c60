source flow/common.tcl

read_libraries slow
read_db $build/6_grid.odb
read_constraints func
exclude_cells
set_wire_layers

# GLOBAL PLACEMENT
set options {}
if {[setting placement timing_driven]} {
    lappend options -timing_driven
}
if {[setting placement routability_driven]} {
    lappend options -routability_driven
}
global_placement -density [setting placement density] {*}$options

write_db $build/7_global.odb
