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
    set violations [llength [violators $::reports/postroute_${name}_electrical.txt]]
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

# MENDING
# repair_design leaves a few violations that it does not count: an SRAM input whose long wire degrades
# the slew after a driver that meets its own limit, and an SRAM output over its 60 fF. Each gets a buffer
# of its own, built in the database: beside the load pin for a slew at an input, and beside the driver
# otherwise, taking all loads for a slew or capacitance and the farther ones for a fan-out.

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc mend_buffer {net loads point} {
    set name mend_[incr ::mended]
    set master [[ord::get_db] findMaster [setting postroute mend_buffer]]
    set buffer [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign $point x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
}

set mended 0
set fanout_limit [setting postroute fanout_limit]
set kinds {}
foreach violation [violators $reports/postroute_mend.txt] {
    lassign $violation kind pin_name
    dict lappend kinds $pin_name $kind
}
# A macro output cannot be resized, and sign-off extracts the layout once more on its own, so its
# capacitance can land a little above the flow's figure (run 024: u_bank_w1 A_DOUT[46] at 64.04 fF in
# sign-off against 64 fF). Macro outputs within macro_cap_margin percent of their limit at the worst
# corner are mended as if over it.
set macro_cap_margin [setting postroute macro_cap_margin]
set near_limit 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        if {[dict exists $kinds $pin_name]} {
            continue
        }
        # The check is read in fF, since in pF it prints two decimals.
        set_cmd_units -capacitance fF
        sta::redirect_string_begin
        report_check_types -max_capacitance -net [get_nets -of_objects [get_pins $pin_name]]
        set report [sta::redirect_string_end]
        set_cmd_units -capacitance pF
        if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $report -> reported limit capacitance]} {
            error "postroute: no capacitance check read for $pin_name:\n$report"
        }
        if {$capacitance > $limit * (1 - $macro_cap_margin / 100.0)} {
            puts "postroute: $pin_name at $capacitance fF against $limit fF is mended"
            dict lappend kinds $pin_name capacitance
            incr near_limit
        }
    }
}
puts "postroute: $near_limit macro outputs within $macro_cap_margin % of their capacitance limit"

dict for {pin_name pin_kinds} $kinds {
    set pins [get_pins -quiet $pin_name]
    if {![llength $pins]} {
        puts "postroute: [join $pin_kinds /] violation on $pin_name, which is no instance pin, left to repair"
        continue
    }
    set iterm [sta::sta_to_db_pin $pins]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
        mend_buffer $net [list $iterm] [pin_point $iterm]
        continue
    }
    set driver_point [pin_point $iterm]
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lassign [pin_point $load] x y
            lappend loads [list [expr {abs($x - [lindex $driver_point 0]) + abs($y - [lindex $driver_point 1])}] $load]
        }
    }
    set loads [lmap load [lsort -integer -index 0 $loads] {lindex $load 1}]
    if {$pin_kinds ne "fanout"} {
        mend_buffer $net $loads $driver_point
        continue
    }
    set farther [lrange $loads [expr {$fanout_limit / 2}] end]
    for {set first 0} {$first < [llength $farther]} {incr first $fanout_limit} {
        mend_buffer $net [lrange $farther $first [expr {$first + $fanout_limit - 1}]] $driver_point
    }
}
puts "postroute: $mended buffers mend what repair left"
step mending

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
