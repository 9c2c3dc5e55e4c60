source flow/common.tcl
source flow/mask.tcl
source flow/reroute.tcl

set step_start [clock seconds]
proc step {name} {
    set now [clock seconds]
    puts "postroute: $name done, [expr {$now - $::step_start}] s"
    set ::step_start $now
}

# Repair reads the routed database's extraction from a session of its own (the extract stage), since an
# extraction here would leave wires that detailed_route cannot read.
read_libraries {slow fast typical}
read_db $build/12_route.odb
read_corner_spefs 12_route
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {test_mode scan_en}]
exclude_cells
set_wire_layers
set reports $build/reports
set block [ord::get_db_block]
step parasitics

# FIGURES
# The mask update path is counted at the period. Its tightened limit holds for repair only.
set winners [get_cells [setting timing winner_registers]*]
set mask_pins [get_pins [setting timing mask_register]*/D]

proc figures {name} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/postroute_${name}_electrical.txt
    set file [open $::reports/postroute_${name}_electrical.txt]
    set violations [regexp -all {\(VIOLATED\)} [read $file]]
    close $file
    set figures {}
    foreach corner {slow typical fast} {
        dict set figures setup_wns_$corner [worst max $corner]
    }
    dict set figures setup_tns_slow [format %.3f [total_negative_slack -corner slow -max]]
    foreach corner {fast typical slow} {
        dict set figures hold_wns_$corner [worst min $corner]
    }
    dict set figures hold_tns_fast [format %.3f [total_negative_slack -corner fast -min]]
    dict set figures mask_slack_slow [worst max slow -from $::winners -to $::mask_pins]
    dict set figures electrical_violations $violations
    return $figures
}
set before [figures before]
set antennas_before [antennas_now postroute]
step "figures before"

# REPAIR
remove_fillers
set original [snapshot]
tighten_mask_path [setting timing mask_repair_delay]
repair_design -slew_margin [setting postroute slew_margin] -cap_margin [setting postroute cap_margin]
step repair_design
repair_timing -setup -setup_margin [setting postroute setup_margin] -repair_tns 100
step "setup repair"
repair_timing -hold -hold_margin [setting postroute hold_margin] -max_buffer_percent [setting postroute hold_buffer_percent]
step "hold repair"
legalize_changed $original
step legalization

# ROUTING
lassign [changes $original] counts nets
puts "postroute: $counts, [dict size $nets] nets to route"
set problems [reroute $nets $antennas_before postroute]
step routing
filler_placement [setting routing fill]
global_connect
check_supply_pins

# CHECKS
# The database is written before extraction, which drops the router's patches. It keeps its final name
# only when the routes and the electrical checks are clean.
write_db $build/13_postroute_unchecked.odb
extract_corners 13_postroute
unset_path_exceptions -from $winners -to $mask_pins
set after [figures after]
if {[dict get $after electrical_violations]} {
    lappend problems "[dict get $after electrical_violations] slew, capacitance or fanout violations remain,\
        see $reports/postroute_after_electrical.txt"
}
set summary [open $reports/postroute_summary.txt w]
puts $summary [format "%-22s %10s %10s" figure before after]
dict for {key value} $before {
    puts $summary [format "%-22s %10s %10s" $key $value [dict get $after $key]]
}
dict for {key value} $counts {
    puts $summary [format "%-22s %10s" cells_$key $value]
}
puts $summary [format "%-22s %10s" nets_rerouted [dict size $nets]]
close $summary
puts [exec cat $reports/postroute_summary.txt]
step "figures after"
if {[llength $problems]} {
    error "postroute: the database is refused\n[join $problems \n]"
}
file rename -force $build/13_postroute_unchecked.odb $build/13_postroute.odb
