source flow/common.tcl
source flow/mask.tcl

set step_start [clock seconds]
proc step {name} {
    set now [clock seconds]
    puts "eco: $name done, [expr {$now - $::step_start}] s"
    set ::step_start $now
}

read_libraries {slow fast}
read_db $build/12_route.odb
set reports $build/reports
set block [ord::get_db_block]

# PARASITICS
# Extraction rewrites every wire of the block in memory. It drops the router's patches, and it orders the
# paths so that detailed_route reads an off-track pin access after a bend as a diagonal segment and stops
# with DRT-1010. Repair therefore starts from the final stage's SPEF of the same routed database, and
# the block is extracted again only once the ECO database is written.
define_process_corner -ext_model_index 0 X
proc extract {name} {
    extract_parasitics -ext_model_file [setting views extraction_rules]
    write_spef $::build/$name.spef
    read_spef -corner slow $::build/$name.spef
    read_spef -corner fast $::build/$name.spef
}
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
step parasitics

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {test_mode scan_en}]
exclude_cells
set_wire_layers

# FIGURES
# The mask update path is counted at the period. Its tightened limit holds for repair only.
set winners [get_cells [setting timing winner_registers]*]
set mask_pins [get_pins [setting timing mask_register]*/D]

proc figures {name} {
    report_check_types -max_slew -max_capacitance -violators > $::reports/eco_${name}_slew_cap.txt
    set file [open $::reports/eco_${name}_slew_cap.txt]
    set violations [regexp -all {\(VIOLATED\)} [read $file]]
    close $file
    return [dict create \
        setup_wns_slow [worst max slow] \
        setup_wns_fast [worst max fast] \
        setup_tns_slow [format %.3f [total_negative_slack -corner slow -max]] \
        hold_wns_fast [worst min fast] \
        hold_wns_slow [worst min slow] \
        hold_tns_fast [format %.3f [total_negative_slack -corner fast -min]] \
        mask_slack_slow [worst max slow -from $::winners -to $::mask_pins] \
        slew_cap_violations $violations]
}
set before [figures before]
proc antenna_nets {report} {
    set file [open $report]
    set nets [regexp -all -inline -line {^Net: (\S+)} [read $file]]
    close $file
    set names {}
    foreach {line name} $nets {
        lappend names $name
    }
    return $names
}

# check_antennas keeps writing to the last report file it was given, so the list is read at once.
check_antennas -report_file $reports/antenna_eco_before.txt
set antennas_before [antenna_nets $reports/antenna_eco_before.txt]
step "figures before"

# CELL SNAPSHOT
# Master, place and connections of every cell, to find what repair changed.
proc cell_state {inst} {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend state [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $state
}
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    return $cells
}

# REPAIR
remove_fillers
set original [snapshot]

tighten_mask_path [setting timing mask_repair_delay]
repair_design
step repair_design
set passes {}
if {[setting eco max_passes] > 0} {
    set passes [list -max_passes [setting eco max_passes]]
}
repair_timing -setup -setup_margin [setting eco setup_margin] -repair_tns [setting eco repair_tns] {*}$passes
step "setup repair"
repair_timing -hold -hold_margin [setting eco hold_margin] -max_buffer_percent [setting eco hold_buffer_percent]
step "hold repair"

# LEGALIZATION
# Cells that repair left alone are held in place, so that only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $original $name]} {
        continue
    }
    if {[lindex [dict get $original $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
step legalization

# CHANGED CELLS AND NETS
set added 0
set resized 0
set removed 0
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name]} {
        incr added
    } elseif {[lindex [dict get $original $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[lrange [dict get $original $name] 0 3] eq [lrange [cell_state $inst] 0 3]} {
        # same cell in the same place: only pins that repair connected elsewhere, such as a load behind
        # a new buffer or a swapped input, change their nets
        set before_pins [lrange [dict get $original $name] 4 end]
        dict for {pin net_name} [lrange [cell_state $inst] 4 end] {
            set nets [list $net_name]
            if {[dict exists $before_pins $pin]} {
                if {[dict get $before_pins $pin] eq $net_name} {
                    continue
                }
                lappend nets [dict get $before_pins $pin]
            }
            foreach net_name $nets {
                set net [$block findNet $net_name]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set changed_nets $net_name $net
                }
            }
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name state} $original {
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    incr removed
    foreach {pin net_name} [lrange $state 4 end] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets $net_name $net
        }
    }
}
puts "eco: $added cells added, $resized resized, $removed removed, [dict size $changed_nets] nets to route"

# UNREADABLE WIRES
# A path whose off-track end (POINT_EXT) follows a bend within the same path is read by detailed_route as
# one diagonal segment (DRT-1010). Such nets are routed again along their own guides.
proc unreadable_nets {} {
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set points {}
        $decoder begin $wire
        while 1 {
            set code [$decoder next]
            if {$code <= $::odb::dbWireDecoder_VWIRE || $code == $::odb::dbWireDecoder_END_DECODE} {
                set points {}
                if {$code == $::odb::dbWireDecoder_END_DECODE} {
                    break
                }
            } elseif {$code in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
                set points [lrange $points end end]
            } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
                if {$code == $::odb::dbWireDecoder_POINT} {
                    lappend points [list {*}[$decoder getPoint] 0]
                } else {
                    lappend points [list {*}[lrange [$decoder getPoint_ext] 0 1] 1]
                }
                if {[llength $points] >= 3} {
                    lassign [lrange $points end-2 end] first middle last
                    if {([lindex $first 2] || [lindex $last 2])
                        && [lindex $first 0] != [lindex $last 0] && [lindex $first 1] != [lindex $last 1]} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }
    return $nets
}
set unreadable [unreadable_nets]
foreach name [dict keys $unreadable] {
    if {![dict exists $changed_nets $name]} {
        odb::dbWire_destroy [[dict get $unreadable $name] getWire]
    }
}
puts "eco: [dict size $unreadable] nets with wires that detailed_route cannot read"

# GUIDES
# Incremental global routing (global_route -start_incremental) starts without the routed nets' demand,
# and FastRoute then spent many minutes in maze routing on 1,500 changed nets. Each changed net gets a
# star of L-shaped guides instead, from its driver to every load, three gcells wide on every layer.
set columns [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $columns 1] - [lindex $columns 0]}]
set die [$block getDieArea]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers $layer
        if {[$layer getName] eq [setting routing max_layer]} {
            break
        }
    }
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_guide {net x0 y0 x1 y1} {
    set rect [odb::Rect]
    $rect init [expr {max([$::die xMin], (min($x0, $x1) / $::gcell - 1) * $::gcell)}] \
        [expr {max([$::die yMin], (min($y0, $y1) / $::gcell - 1) * $::gcell)}] \
        [expr {min([$::die xMax], (max($x0, $x1) / $::gcell + 2) * $::gcell)}] \
        [expr {min([$::die yMax], (max($y0, $y1) / $::gcell + 2) * $::gcell)}]
    set below [lindex $::layers 0]
    foreach layer $::layers {
        odb::dbGuide_create $net $layer $below $rect 0
        set below $layer
    }
}

proc guide {net} {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {$driver eq {} && [$iterm isOutputSignal]} {
            set driver [centre [$iterm getBBox]]
        } else {
            lappend loads [centre [$iterm getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {$driver eq {} && [$bterm getIoType] eq "INPUT"} {
            set driver [centre [$bterm getBBox]]
        } else {
            lappend loads [centre [$bterm getBBox]]
        }
    }
    if {$driver eq {}} {
        set driver [lindex $loads 0]
        set loads [lrange $loads 1 end]
    }
    if {![llength $loads]} {
        return
    }
    $net clearGuides
    lassign $driver x y
    foreach load $loads {
        lassign $load x_load y_load
        add_guide $net $x $y $x_load $y
        add_guide $net $x_load $y $x_load $y_load
    }
}

dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    guide $net
}
step guides

# DETAILED ROUTE
# The router keeps the wires of untouched nets, but it still repeats pin access and its first passes
# over the whole block.
set_routing_layers -signal [setting routing min_layer]-[setting routing max_layer]
set options [list -output_drc $reports/eco_drc.rpt -droute_end_iter [setting routing iterations] -verbose 1]
detailed_route {*}$options
step "detailed route"

# ANTENNAS
for {set round 0} {$round < [setting eco antenna_rounds] && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin [setting routing antenna_margin]
    global_connect
    detailed_route {*}$options
    step "antenna round $round"
}
check_antennas -report_file $reports/antenna_eco.txt

# ROUTING CHECKS
# The ECO must leave no routing violation and no antenna violation on a net that was clean before.
set new_antennas {}
foreach name [antenna_nets $reports/antenna_eco.txt] {
    if {$name ni $antennas_before} {
        lappend new_antennas $name
    }
}
set problems {}
if {[file size $reports/eco_drc.rpt] > 0} {
    lappend problems "detailed routing left violations, see $reports/eco_drc.rpt"
}
if {[llength $new_antennas]} {
    lappend problems "[llength $new_antennas] nets break the antenna rule after the ECO, for example [lrange $new_antennas 0 4]"
}

# FILL
filler_placement [setting routing fill]
global_connect
check_supply_pins

# A rejected database is kept under its own name for inspection; the timing below is still reported.
if {[llength $problems]} {
    write_db $build/12_eco_rejected.odb
} else {
    write_db $build/12_eco.odb
}
step "fill and write"

# TIMING AFTER THE ECO
extract 12_eco_after
unset_path_exceptions -from $winners -to $mask_pins
set after [figures after]
set summary [open $reports/eco_summary.txt w]
puts $summary [format "%-20s %10s %10s" figure before after]
dict for {key value} $before {
    puts $summary [format "%-20s %10s %10s" $key $value [dict get $after $key]]
}
puts $summary [format "%-20s %10s" cells_added $added]
puts $summary [format "%-20s %10s" cells_resized $resized]
puts $summary [format "%-20s %10s" cells_removed $removed]
puts $summary [format "%-20s %10s" nets_rerouted [dict size $changed_nets]]
puts $summary [format "%-20s %10s" nets_unreadable [dict size $unreadable]]
close $summary
puts [exec cat $reports/eco_summary.txt]
step "figures after"
if {[llength $problems]} {
    error [join $problems "\n"]
}
