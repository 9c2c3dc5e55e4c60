source flow/common.tcl
source flow/routing.tcl
source flow/diodes.tcl

read_libraries {slow fast}
read_db $build/11_repaired.odb
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {test_mode scan_en}]
exclude_cells
set_wire_layers
set reports $build/reports

set_global_routing_layers

# DIODES AT THE MACROS
place_macro_diodes
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# GLOBAL ROUTE
route_globally final

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin [setting routing antenna_margin]
check_antennas -report_file $reports/antenna_groute.txt
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# TIMING AT GLOBAL ROUTE
report_global_timing final
set winners [get_cells [setting timing winner_registers]*]
set mask_pins [get_pins [setting timing mask_register]*/D]
puts "mask update path at global route: [worst max slow -from $winners -to $mask_pins]"

write_db $build/11_groute.odb
