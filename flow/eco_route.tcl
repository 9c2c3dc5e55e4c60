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
# flow/eco_patch.py writes the edits as calls of these procedures. Spare gates and their tie nets are
# dont_touch, which odb enforces on every connection, so the flag is lifted for the edit; a spare that
# takes a function keeps it lifted.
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
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc eco_remove_cell {name} {
    set inst [eco_inst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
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

# New cells are legalized with free sites on each side (eco padding). ECO B's compare and reduction
# cells, drawn together beside the mask register, were legalized abutting each other and the base's
# cells there, and after the router's second pass 404 of its 962 violations lay in the 100 um square
# that holds them.
proc legalize_new {original} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![dict exists $original [$inst getName]]} {
            lappend cells $inst
        }
    }
    set padding [setting eco padding]
    foreach inst $cells {
        dpl::set_padding_inst $inst $padding $padding
    }
    legalize_changed $original
    foreach inst $cells {
        dpl::set_padding_inst $inst 0 0
    }
}

# Filler cells go first, so that the snapshot leaves them out and new cells find free sites.
remove_fillers
set original [snapshot]
source $build/eco_edits.tcl
global_connect
legalize_new $original
step "edits and legalization"

# REPAIR OF THE CHANGED NETS
# Untouched nets keep the base's extraction at each corner, and the changed nets are estimated from
# placement. Each changed net is repaired on its own against the fanout, slew and capacitance limits.
# Setup repair then takes the paths under the margin, which the base meets on its own extraction, so
# that only paths through the changes are repaired.
set sta_nets [base_extraction]
set changed_nets {}
foreach name [dict keys [lindex [changes $original] 1]] {
    lappend changed_nets [dict get $sta_nets $name]
}
foreach net $changed_nets {
    est::estimate_parasitic_net $net
}
set max_length [rsz::check_max_wire_length 0 false]
foreach net $changed_nets {
    rsz::repair_net_cmd $net $max_length [setting eco slew_margin] [setting eco cap_margin]
}
puts "eco: setup at slow [worst max slow] before repair"

# Registers on spare flops behind the mask update path (ECO B's compare) lose about 0.3 ns from these
# estimates to the routed extraction, so repair alone sees those paths tightened to a maximum delay.
set winners [get_cells [setting timing winner_registers]*]
set spare_pins [get_pins spare_*flop*/D]
set_max_delay [setting eco spare_flop_repair_delay] -from $winners -to $spare_pins
repair_timing -setup -setup_margin [setting eco setup_margin] -repair_tns 100
unset_path_exceptions -from $winners -to $spare_pins
puts "eco: setup at slow [worst max slow] after repair"
global_connect
check_supply_pins
legalize_new $original
step "repair and legalization"

# ROUTING
# A changed net whose driver stayed where it was keeps its guides from the base, and its new pins (and
# those of cells that changed) get branches. In ECO B each mask bit gained a comparison gate beside
# its register, and rerouted on star guides the 64 nets, 1 to 2 mm long over up to six macros, left
# 14,518 violations after the router's first pass.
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
            set inst [$iterm getInst]
            set name [$inst getName]
            set kept [expr {[lsearch -exact $old $name/[[$iterm getMTerm] getName]] >= 0
                && [lrange [dict get $original $name] 0 3] eq [lrange [cell_state $inst] 0 3]}]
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

lassign [changes $original] counts nets
puts "eco: $counts, [dict size $nets] nets to route"
set route_start [clock seconds]
set problems [reroute $nets $antennas_before eco [setting eco route_iterations] [setting eco violation_rounds] \
    [branches $original $nets]]
set route_minutes [expr {([clock seconds] - $route_start) / 60}]
set routing_problems $problems
step routing

# Diodes from the antenna rounds count as added cells.
set counts [lindex [changes $original] 0]
set spares_used {}
dict for {name state} $original {
    set inst [$block findInst $name]
    if {[string match spare_* $name] && $inst ne "NULL" && [cell_state $inst] ne $state} {
        lappend spares_used $name
    }
}
filler_placement [setting routing fill]
global_connect
check_supply_pins

# CHECKS
# The database takes the name that flow/final.tcl reads only when routes, antennas and the electrical
# checks are clean. It is written before extraction, which drops the router's patches.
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

# SUMMARY
# The mask update path, and the spare flops that took a register, on the corner-scaled extraction.
set mask_pins [get_pins [setting timing mask_register]*/D]
set spare_pins {}
foreach name [lsearch -all -inline $spares_used spare_*flop*] {
    lappend spare_pins $name/D
}
set format {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
report_checks -path_delay max -corner slow -from $winners -to $mask_pins {*}$format > $reports/eco_mask_path.txt

set summary [open $reports/eco_summary.txt w]
dict for {key value} $counts {
    puts $summary [format "%-26s %10s" cells_$key $value]
}
puts $summary [format "%-26s %10s" spares_used [llength $spares_used]]
puts $summary [format "%-26s %10s" nets_rerouted [dict size $nets]]
puts $summary [format "%-26s %10s" route_minutes $route_minutes]
puts $summary [format "%-26s %10s" mask_slack_slow [worst max slow -from $winners -to $mask_pins]]
if {[llength $spare_pins]} {
    report_checks -path_delay max -corner slow -to [get_pins $spare_pins] {*}$format > $reports/eco_spare_flops.txt
    puts $summary [format "%-26s %10s" spare_flops_setup_slow [worst max slow -to [get_pins $spare_pins]]]
    puts $summary [format "%-26s %10s" spare_flops_hold_fast [worst min fast -to [get_pins $spare_pins]]]
}
puts $summary [format "%-26s %10s" setup_wns_slow [worst max slow]]
puts $summary [format "%-26s %10s" setup_tns_slow [format %.3f [total_negative_slack -corner slow -max]]]
puts $summary [format "%-26s %10s" hold_wns_fast [worst min fast]]
puts $summary [format "%-26s %10s" hold_wns_typical [worst min typical]]
puts $summary [format "%-26s %10s" hold_wns_slow [worst min slow]]
puts $summary [format "%-26s %10s" electrical_new [llength $electrical_new]]
puts $summary [format "%-26s %10s" electrical_base [llength $electrical_base]]
close $summary
puts [exec cat $reports/eco_summary.txt]
step "checks"

# VERDICT
# A revision that has a repair stage (ECO_REPAIRABLE) is handed to it, rather than refused, when its
# routes and antennas are clean but an electrical limit or setup at slow is missed. The verdict file
# tells that stage which case it has, so that this stage keeps its stamp either way.
set verdict [open $reports/eco_route_verdict.txt w]
file delete $build/13_postroute.odb
set setup [worst max slow]
if {[info exists ::env(ECO_REPAIRABLE)] && ![llength $routing_problems] && ([llength $electrical_new] || $setup < 0)} {
    puts $verdict "repair: [llength $electrical_new] new electrical violations, setup at slow $setup ns"
    close $verdict
    exit
}
if {[llength $problems]} {
    close $verdict
    error "eco: the database is refused\n[join $problems \n]"
}
puts $verdict "accepted"
close $verdict
file copy -force $build/13_postroute_unchecked.odb $build/13_postroute.odb
