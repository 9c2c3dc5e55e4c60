# LAYERS
# Metal1 carries the rails and the cells' pins. Metal2 is reduced most, because crowding it slows the
# detailed router more than any other layer.
proc set_global_routing_layers {} {
    set_routing_layers -signal [setting routing min_layer]-[setting routing max_layer] \
        -clock [setting routing clock_min_layer]-[setting routing max_layer]
    dict for {layer adjustment} [setting routing adjustment] {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# GLOBAL ROUTE
# FastRoute left 17,000 gcells of overflow over the macros after five rounds and did not converge in
# forty; CUGR assigns the crossings to Metal5 and ends with a few.
proc route_globally {round} {
    global_route -use_cugr -congestion_iterations 30 -verbose \
        -congestion_report_file $::reports/congestion_$round.rpt
}

# TIMING AT GLOBAL ROUTE
proc report_global_timing {round} {
    estimate_parasitics -global_routing
    set format {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
    report_checks -path_delay max -corner slow -group_path_count 10 {*}$format > $::reports/groute_setup_slow_$round.txt
    report_checks -path_delay min -corner slow -group_path_count 10 {*}$format > $::reports/groute_hold_slow_$round.txt
    report_checks -path_delay min -corner fast -group_path_count 10 {*}$format > $::reports/groute_hold_fast_$round.txt
    puts "global route $round: setup slow [worst max slow], hold slow [worst min slow], hold fast [worst min fast],\
        tns slow [format %.3f [total_negative_slack -corner slow -max]]"
}
