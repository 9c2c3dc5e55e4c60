source flow/common.tcl

read_libraries slow
read_db $build/11_groute.odb

# FILL
# Plain filler cells only: the kit's decap cells break rule M1.b. They go in before detailed routing,
# which then routes around their shapes.
filler_placement [setting routing fill]
global_connect
check_supply_pins

# DETAILED ROUTE
set_routing_layers -signal [setting routing min_layer]-[setting routing max_layer]
set options [list -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter [setting routing iterations] -verbose 1]
detailed_route {*}$options

# ANTENNAS
# The global route's antenna check found nothing, but the detailed routes broke the rule on about 260
# nets, on long Metal3 and Metal4 runs into cells and SRAM inputs alike. Diodes go in, and the router
# repairs around them. The fill makes way for the diodes first.
for {set round 0} {$round < [setting routing antenna_rounds] && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin [setting routing antenna_margin]
    filler_placement [setting routing fill]
    global_connect
    detailed_route {*}$options
}
check_antennas -report_file $build/reports/antenna_route.txt

write_db $build/12_route.odb
