source flow/common.tcl
source flow/reroute.tcl

set step_start [clock seconds]
proc step {name} {
    set now [clock seconds]
    puts "eco: $name done, [expr {$now - $::step_start}] s"
    set ::step_start $now
}

# THE BASE
# Antenna and electrical violations of the base, on its own extraction, are not held against the revision.
read_libraries {slow fast typical}
read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set reports $build/reports
set ::clock_tree_built 1
read_constraints func
exclude_cells
set_wire_layers
foreach corner $::corners {
    read_spef -corner $corner $::env(ECO_BASE)/6_final_$corner.spef
}
set electrical_base [violators $reports/eco_electrical_base.txt]
set antennas_before [antennas_now eco]
step "violations of the base"

# EDITS
# flow/eco_patch.py writes the edits as calls of these procedures. Spare cells and their tie nets are
# dont_touch, which odb enforces on every connection, so the flag is lifted for the edit.
proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc eco_rename_net {name new_name} {
    [$::block findNet $name] rename $new_name
}

proc eco_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_cell {name master x y} {
    error "eco: a metal-only change cannot add $name ($master)"
}

proc eco_remove_cell {name} {
    error "eco: a metal-only change cannot remove $name"
}

proc eco_disconnect {name pin} {
    set inst [eco_inst $name]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
    }
}

proc eco_connect {name pin net_name} {
    eco_disconnect $name $pin
    set net [$::block findNet $net_name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [[eco_inst $name] findITerm $pin] connect $net
    $net setDoNotTouch $held
}

proc eco_port {name net_name} {
    [$::block findBTerm $name] connect [$::block findNet $net_name]
}

proc eco_remove_net {name} {
    set net [$::block findNet $name]
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
}

set original [snapshot]
source $build/eco_edits.tcl
lassign [changes $original] counts nets
dict for {key value} $counts {
    if {$value} {
        error "eco: a metal-only change has $value cells $key"
    }
}
step edits

# ESTIMATE BEFORE ROUTING
# The changed nets are estimated from placement and every other net keeps the base's extraction, so that
# a change that cannot meet timing is seen before the router runs.
set sta_nets [base_extraction]
dict for {name net} $nets {
    if {[dict exists $sta_nets $name]} {
        est::estimate_parasitic_net [dict get $sta_nets $name]
    }
}
set winners [get_cells [setting timing winner_registers]*]
set mask_pins [get_pins [setting timing mask_register]*/D]
set format {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
report_checks -path_delay max -corner slow {*}$format > $reports/eco_estimate_setup.txt
report_checks -path_delay min -corner fast {*}$format > $reports/eco_estimate_hold.txt
puts "eco: estimate before routing: setup at slow [worst max slow], hold at fast [worst min fast],\
    mask update path [worst max slow -from $winners -to $mask_pins]"
step estimate

# SPARE DIODES
# A net that breaks the antenna rule takes the free spare diode nearest to its worst gate pin. Free
# diodes hang on a spare group's low tie net.
proc free_diodes {} {
    set diodes {}
    foreach inst [$::block getInsts] {
        if {![string match spare_*_diode_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [string match spare_*_tielo_*_net [$net getName]]} {
            lappend diodes $inst
        }
    }
    return $diodes
}

proc spare_diodes {report} {
    check_antennas -report_file $report
    set file [open $report]
    set text [read $file]
    close $file
    set free [free_diodes]
    set changed {}
    foreach section [lrange [split [string map [list "\nNet: " "\x01"] "\n$text"] "\x01"] 1 end] {
        set net [$::block findNet [lindex [split $section] 0]]
        if {$net eq "NULL"} {
            error "eco: cannot read the antenna report $report"
        }
        set pins [regexp -all -inline {Pin:\s+(\S+)} $section]
        set targets {}
        foreach {match name} $pins {
            lassign [split $name /] inst_name pin
            set inst [$::block findInst $inst_name]
            if {$inst ne "NULL"} {
                lappend targets [centre [$inst getBBox]]
            }
        }
        if {![llength $targets]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend targets [centre [[$iterm getInst] getBBox]]
                }
            }
        }
        foreach target [lrange [lsort -unique $targets] 0 1] {
            set best {}
            set best_distance {}
            foreach diode $free {
                lassign [centre [$diode getBBox]] x y
                set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
                if {$best eq {} || $distance < $best_distance} {
                    set best $diode
                    set best_distance $distance
                }
            }
            if {$best eq {}} {
                error "eco: no free spare diode left for [$net getName]"
            }
            set free [lsearch -all -inline -not -exact $free $best]
            set old [[$best findITerm A] getNet]
            eco_connect [$best getName] A [$net getName]
            dict set changed [$net getName] $net
            dict set changed [$old getName] $old
            puts "eco: [$best getName] joins [$net getName], [expr {$best_distance / 1000.0}] um from its pin"
        }
    }
    return [dict values $changed]
}

# ROUTING
# Only the changed nets lose their wires. A net whose driver stayed keeps its guides and gains branches
# to its new pins, so that mask bits keep their paths over the macros.
proc branches {original nets} {
    set before {}
    dict for {name state} $original {
        foreach {pin net_name} [lrange $state 4 end] {
            if {[dict exists $nets $net_name]} {
                dict lappend before $net_name $name/$pin
            }
        }
    }
    set result {}
    dict for {net_name net} $nets {
        if {![dict exists $before $net_name] || ![llength [$net getGuides]]} {
            continue
        }
        set old [dict get $before $net_name]
        set pins {}
        set driver_kept 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            set kept [expr {[lsearch -exact $old $name/[[$iterm getMTerm] getName]] >= 0}]
            if {[$iterm isOutputSignal]} {
                set driver_kept $kept
            } elseif {!$kept} {
                lappend pins [centre [$iterm getBBox]]
            }
        }
        if {$driver_kept} {
            dict set result $net_name $pins
        }
    }
    return $result
}

puts "eco: [dict size $nets] nets to route"
set route_start [clock seconds]
set problems [reroute $nets $antennas_before eco [setting eco route_iterations] [setting eco violation_rounds] \
    [branches $original $nets] spare_diodes]
set route_minutes [expr {([clock seconds] - $route_start) / 60}]
lassign [changes $original] counts
dict for {key value} $counts {
    if {$value} {
        lappend problems "$value cells $key"
    }
}
set spares_used {}
dict for {name state} $original {
    set inst [$block findInst $name]
    if {[string match spare_* $name] && [cell_state $inst] ne $state} {
        lappend spares_used $name
    }
}
step routing

# CHECKS
# The database is written before extraction, which drops the router's patches.
write_db $build/13_postroute_unchecked.odb
extract_corners 13_postroute
set electrical_new {}
foreach violation [violators $reports/eco_electrical.txt] {
    if {$violation ni $electrical_base} {
        lappend electrical_new $violation
    }
}
if {[llength $electrical_new]} {
    lappend problems "[llength $electrical_new] new slew, capacitance or fanout violations, for example\
        [lrange $electrical_new 0 4], see $reports/eco_electrical.txt"
}
set setup [worst max slow]
if {$setup < 0} {
    lappend problems "setup at slow misses by $setup ns"
}
set hold [worst min fast]
if {$hold < 0} {
    lappend problems "hold at fast misses by $hold ns"
}

# SUMMARY
# The mask update path, and the spare flops that took a register, on the corner-scaled extraction.
set spare_pins {}
foreach name [lsearch -all -inline $spares_used spare_*flop*] {
    lappend spare_pins $name/D
}
report_checks -path_delay max -corner slow -from $winners -to $mask_pins {*}$format > $reports/eco_mask_path.txt

set kinds {}
foreach name $spares_used {
    dict incr kinds [[[$block findInst $name] getMaster] getName]
}
set summary [open $reports/eco_summary.txt w]
dict for {key value} $counts {
    puts $summary [format "%-26s %10s" cells_$key $value]
}
puts $summary [format "%-26s %10s" spares_used [llength $spares_used]]
dict for {kind count} $kinds {
    puts $summary [format "%-26s %10s" "  $kind" $count]
}
puts $summary [format "%-26s %10s" nets_rerouted [dict size $nets]]
puts $summary [format "%-26s %10s" route_minutes $route_minutes]
puts $summary [format "%-26s %10s" mask_slack_slow [worst max slow -from $winners -to $mask_pins]]
if {[llength $spare_pins]} {
    report_checks -path_delay max -corner slow -to [get_pins $spare_pins] {*}$format > $reports/eco_spare_flops.txt
    puts $summary [format "%-26s %10s" spare_flops_setup_slow [worst max slow -to [get_pins $spare_pins]]]
    puts $summary [format "%-26s %10s" spare_flops_hold_fast [worst min fast -to [get_pins $spare_pins]]]
}
puts $summary [format "%-26s %10s" setup_wns_slow $setup]
puts $summary [format "%-26s %10s" setup_tns_slow [format %.3f [total_negative_slack -corner slow -max]]]
puts $summary [format "%-26s %10s" hold_wns_fast $hold]
puts $summary [format "%-26s %10s" hold_wns_typical [worst min typical]]
puts $summary [format "%-26s %10s" hold_wns_slow [worst min slow]]
puts $summary [format "%-26s %10s" electrical_new [llength $electrical_new]]
puts $summary [format "%-26s %10s" electrical_base [llength $electrical_base]]
close $summary
puts [exec cat $reports/eco_summary.txt]
step "checks"

# VERDICT
# A metal-only change has no repair stage: a miss refuses the database.
file delete $build/13_postroute.odb
set verdict [open $reports/eco_route_verdict.txt w]
if {[llength $problems]} {
    close $verdict
    error "eco: the database is refused\n[join $problems \n]"
}
puts $verdict "accepted"
close $verdict
file copy -force $build/13_postroute_unchecked.odb $build/13_postroute.odb
