source flow/common.tcl

read_libraries {slow fast}
read_db $build/10_cts.odb
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {test_mode scan_en}]
exclude_cells
set_wire_layers

# LAYERS
# Metal1 carries the rails and the cells' pins. Metal2 is reduced most, because crowding it slows the
# detailed router more than any other layer.
set_routing_layers -signal [setting routing min_layer]-[setting routing max_layer] \
    -clock [setting routing clock_min_layer]-[setting routing max_layer]
dict for {layer adjustment} [setting routing adjustment] {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# FastRoute left 17,000 gcells of overflow over the macros after five rounds and did not converge in
# forty; CUGR assigns the crossings to Metal5 and ends with a few.
global_route -use_cugr -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin [setting routing antenna_margin]
check_antennas -report_file $build/reports/antenna_groute.txt
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/groute_setup_slow.txt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/groute_hold_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/groute_hold_fast.txt
puts "setup slow [worst max slow], hold slow [worst min slow], hold fast [worst min fast]"
puts "tns slow [format %.3f [total_negative_slack -corner slow -max]]"

write_db $build/11_groute.odb
