source flow/common.tcl
source flow/reroute.tcl

# REPAIR OF A ROUTED ECO
# The routing stage (flow/eco_route.tcl) hands over a revision whose routed database breaks an electrical
# limit or misses setup at slow on its own extraction, with the database (13_postroute_unchecked.odb,
# fillers placed) and that extraction (13_postroute.spef). Here only the misses are repaired, on that
# extraction: repair_design on the slew, capacitance and fanout violations and repair_timing on the setup
# paths under the margin. There is no hold repair, since the revision keeps the base's hold. The changed nets are
# then routed again and the database is checked as in the routing stage. Extraction needs a session of
# its own before any routing, which is why this is a stage of its own.
set verdict [string trim [read [open $build/reports/eco_route_verdict.txt]]]
if {$verdict eq "accepted"} {
    puts "eco_repair: the routing stage accepted the revision, nothing to repair"
    exit
}
puts "eco_repair: $verdict"

read_libraries {slow fast typical}
read_db $build/13_postroute_unchecked.odb
read_corner_spefs 13_postroute
set ::clock_tree_built 1
read_constraints func
exclude_cells
set_wire_layers
set block [ord::get_db_block]
set reports $build/reports
set winners [get_cells [setting timing winner_registers]*]
set mask_pins [get_pins [setting timing mask_register]*/D]

set before [list setup_wns_slow [worst max slow] mask_slack_slow [worst max slow -from $winners -to $mask_pins] \
    electrical [llength [violators $reports/eco_repair_before.txt]]]
puts "eco_repair: before $before"
set antennas_before [antennas_now eco_repair]

remove_fillers
set original [snapshot]
repair_design -slew_margin [setting eco slew_margin] -cap_margin [setting eco cap_margin]
# repair_design leaves some drivers over their capacitance limit (two mask nets of ECO B, moved by the
# router over the macros, in the first run of this stage): each gets a buffer beside it for all loads.
set mended 0
foreach violation [violators $reports/eco_repair_mend.txt] {
    lassign $violation kind pin_name
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$kind ne "capacitance" || ![$iterm isOutputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    # insert_buffer crashes in naming unless it is given the names
    set name eco_mend_[incr mended]
    insert_buffer -buffer_cell [setting postroute mend_buffer] -net [get_nets -of_objects [get_pins $pin_name]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    puts "eco_repair: a buffer beside $pin_name"
}
# The margin covers what routing adds to the estimates of the changed nets: ECO B's flag path read
# +0.035 ns after repair and -0.190 ns once routed.
repair_timing -setup -setup_margin [setting eco repair_setup_margin] -repair_tns 100
global_connect
legalize_changed $original

lassign [changes $original] counts nets
puts "eco_repair: $counts, [dict size $nets] nets to route"
set problems [reroute $nets $antennas_before eco_repair [setting eco route_iterations] [setting eco violation_rounds]]
filler_placement [setting routing fill]
global_connect
check_supply_pins

# CHECKS
write_db $build/13_repaired_unchecked.odb
extract_corners 13_repaired
set electrical [violators $reports/eco_repair_electrical.txt]
if {[llength $electrical]} {
    lappend problems "[llength $electrical] slew, capacitance or fanout violations, for example\
        [lrange $electrical 0 4], see $reports/eco_repair_electrical.txt"
}
set summary [open $reports/eco_repair_summary.txt w]
dict for {key value} $before {
    puts $summary [format "%-26s %10s" ${key}_before $value]
}
dict for {key value} $counts {
    puts $summary [format "%-26s %10s" cells_$key $value]
}
puts $summary [format "%-26s %10s" nets_rerouted [dict size $nets]]
puts $summary [format "%-26s %10s" setup_wns_slow [worst max slow]]
puts $summary [format "%-26s %10s" mask_slack_slow [worst max slow -from $winners -to $mask_pins]]
puts $summary [format "%-26s %10s" hold_wns_fast [worst min fast]]
puts $summary [format "%-26s %10s" electrical [llength $electrical]]
close $summary
puts [exec cat $reports/eco_repair_summary.txt]
if {[llength $problems]} {
    error "eco_repair: the database is refused\n[join $problems \n]"
}
file rename -force $build/13_repaired_unchecked.odb $build/13_postroute.odb
