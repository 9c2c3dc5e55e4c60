# CELL SNAPSHOT
# Master, place and connections of every cell, to find what a change did to the routed database.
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

# LEGALIZATION
# Cells of the snapshot that kept their master are locked, so that only new and resized cells move.
proc legalize_changed {original} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $original $name]} {
            continue
        }
        if {[lindex [dict get $original $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# CHANGED CELLS AND NETS
proc signal_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return {}
    }
    return $net
}

# Counts of added, resized, moved and removed cells, and the nets whose pins changed, by name.
proc changes {original} {
    set counts {added 0 resized 0 moved 0 removed 0}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set state [cell_state $inst]
        if {![dict exists $original $name]} {
            dict incr counts added
            set names [dict values [lrange $state 4 end]]
        } elseif {[lindex [dict get $original $name] 0] ne [lindex $state 0]} {
            dict incr counts resized
            set names [dict values [lrange $state 4 end]]
        } elseif {[lrange [dict get $original $name] 0 3] ne [lrange $state 0 3]} {
            dict incr counts moved
            set names [dict values [lrange $state 4 end]]
        } else {
            # a cell in its place keeps its wires, except on pins that now join another net (a load behind
            # a new buffer, a swapped input)
            set before [lrange [dict get $original $name] 4 end]
            set names {}
            dict for {pin net_name} [lrange $state 4 end] {
                if {![dict exists $before $pin] || [dict get $before $pin] ne $net_name} {
                    lappend names $net_name
                    if {[dict exists $before $pin]} {
                        lappend names [dict get $before $pin]
                    }
                }
            }
        }
        foreach net_name $names {
            set net [signal_net $net_name]
            if {$net ne {}} {
                dict set nets $net_name $net
            }
        }
    }
    dict for {name state} $original {
        if {[[ord::get_db_block] findInst $name] ne "NULL"} {
            continue
        }
        dict incr counts removed
        foreach net_name [dict values [lrange $state 4 end]] {
            set net [signal_net $net_name]
            if {$net ne {}} {
                dict set nets $net_name $net
            }
        }
    }
    return [list $counts $nets]
}

# UNREADABLE WIRES
# A path whose off-track end (POINT_EXT) follows a bend within the same path is read by detailed_route as
# one diagonal segment (DRT-1010), which stops it. Extraction leaves such paths, so no extraction may run
# in a session that routes.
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

# GUIDES
# Incremental global routing (global_route -start_incremental) starts without the routed nets' demand,
# and FastRoute then spent many minutes in maze routing on 1,500 changed nets. Each changed net gets a
# star of L-shaped guides instead, from its driver to every load, three gcells wide on every layer.
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_guide {net layers x0 y0 x1 y1 margin} {
    set block [ord::get_db_block]
    set columns [[$block getGCellGrid] getGridX]
    set gcell [expr {[lindex $columns 1] - [lindex $columns 0]}]
    set die [$block getDieArea]
    set rect [odb::Rect]
    $rect init [expr {max([$die xMin], (min($x0, $x1) / $gcell - $margin) * $gcell)}] \
        [expr {max([$die yMin], (min($y0, $y1) / $gcell - $margin) * $gcell)}] \
        [expr {min([$die xMax], (max($x0, $x1) / $gcell + 1 + $margin) * $gcell)}] \
        [expr {min([$die yMax], (max($y0, $y1) / $gcell + 1 + $margin) * $gcell)}]
    set below [lindex $layers 0]
    foreach layer $layers {
        odb::dbGuide_create $net $layer $below $rect 0
        set below $layer
    }
}

# margin: gcells on each side of the path
proc guide {net layers {margin 1}} {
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
        add_guide $net $layers $x $y $x_load $y $margin
        add_guide $net $layers $x_load $y $x_load $y_load $margin
    }
}

# A net that kept its driver in place keeps the guides of its first route, which found room for it, and
# each pin that is new to it, or whose cell changed, gets an L-shaped guide from the driver. A mask bit
# that gains a load beside its register then keeps its path over the macros.
proc branch_guide {net layers pins} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [centre [$iterm getBBox]]
            break
        }
    }
    if {$driver eq {}} {
        error "reroute: $net has no driver for a branch guide"
    }
    lassign $driver x y
    foreach pin $pins {
        lassign $pin x_load y_load
        add_guide $net $layers $x $y $x_load $y 1
        add_guide $net $layers $x_load $y $x_load $y_load 1
    }
}

# ANTENNAS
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

# ELECTRICAL LIMITS
# Violations by kind and pin. Sign-off counts no antenna diode into a fan-out, so neither does this list.
proc violators {file_name} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file_name
    set file [open $file_name]
    set lines [split [read $file] \n]
    close $file
    set found {}
    set kind ""
    foreach line $lines {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
            set kind $section
            continue
        }
        if {![string match "*(VIOLATED)*" $line]} {
            continue
        }
        if {$kind eq ""} {
            error "violation outside a section in $file_name: $line"
        }
        set pin_name [lindex $line 0]
        if {$kind eq "fanout" && [gate_fanout $pin_name] <= [lindex $line 1]} {
            continue
        }
        lappend found [list $kind $pin_name]
    }
    return $found
}

proc gate_fanout {pin_name} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set count 0
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

# PINS WITHOUT ACCESS
# On a routed database detailed_route can stop in pin access with DRT-1231 on a net that no edit touched.
# The nets that the message names lose their wires and get guides too, and the route starts again.
proc message_nets {message} {
    set block [ord::get_db_block]
    set nets {}
    foreach word [regexp -all -inline {[^\s(),]+} $message] {
        set word [string trimright $word .:]
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
                set net [[$inst findITerm $pin] getNet]
            }
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

proc route_detailed {options layers} {
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route {*}$options} message]} {
            return
        }
        set stuck [message_nets $message]
        if {![string match *DRT-1231* $message] || ![dict size $stuck]} {
            error $message
        }
        puts "reroute: DRT-1231 on [dict keys $stuck], which are routed again"
        dict for {name net} $stuck {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            guide $net $layers
        }
    }
    error "reroute: detailed_route still stops on pins without access after three attempts"
}

# VIOLATIONS LEFT
# Signal nets named in the router's report of violations, by name.
proc report_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set file [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set nets $name $net
        }
    }
    close $file
    return $nets
}

# A violation that outlasts the router's passes sits between a changed net and wires that the router may
# not move. The signal nets that the report names lose their wires and get guides of their own, wider
# ones, and the route runs again, up to rounds times.
proc route_until_clean {options layers report rounds} {
    route_detailed $options $layers
    for {set round 0} {$round < $rounds && [file size $report] > 0} {incr round} {
        set stuck [report_nets $report]
        puts "reroute: [dict size $stuck] nets in the router's violations are routed again"
        dict for {name net} $stuck {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            guide $net $layers [expr {2 + 2 * $round}]
        }
        route_detailed $options $layers
    }
}

# ROUTING THE CHANGED NETS
# The changed nets lose their wires and get guides, and the router keeps every other wire. It still
# repeats pin access and its first passes over the whole block. Diodes go in where the new routes break
# the antenna rule, with another route after each round. The result is a list of the problems left: any
# routing violation, or an antenna violation on a net that was clean before (antennas_before). The router
# makes iterations passes (the routing setting if empty) and then up to violation_rounds rounds on the
# nets of the violations left. Nets named in branches (a dict of net names and new pin places, as
# branch_guide takes them) keep their guides and gain branches; every other net gets a star of guides.
# antenna_repair, where given, names a procedure that mends the antenna violations without new cells and
# returns the nets that it changed.
proc reroute {nets antennas_before prefix {iterations {}} {violation_rounds 0} {branches {}} {antenna_repair {}}} {
    if {$iterations eq {}} {
        set iterations [setting routing iterations]
    }
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend layers $layer
            if {[$layer getName] eq [setting routing max_layer]} {
                break
            }
        }
    }
    set unreadable [unreadable_nets]
    foreach name [dict keys $unreadable] {
        if {![dict exists $nets $name]} {
            odb::dbWire_destroy [[dict get $unreadable $name] getWire]
        }
    }
    puts "reroute: [dict size $nets] changed nets, [dict size $unreadable] nets with wires that detailed_route cannot read"
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {[dict exists $branches $name]} {
            branch_guide $net $layers [dict get $branches $name]
        } else {
            guide $net $layers
        }
    }
    puts "reroute: [dict size $branches] of them keep their guides and gain branches"

    set reports $::build/reports
    set_routing_layers -signal [setting routing min_layer]-[setting routing max_layer]
    set drc $reports/${prefix}_drc.rpt
    set options [list -output_drc $drc -droute_end_iter $iterations -verbose 1]
    route_until_clean $options $layers $drc $violation_rounds
    for {set round 0} {$round < [setting routing antenna_rounds] && [check_antennas]} {incr round} {
        if {$antenna_repair eq {}} {
            repair_antennas sg13g2_antennanp -ratio_margin [setting routing antenna_margin]
            global_connect
        } else {
            foreach net [$antenna_repair $reports/antenna_${prefix}_round$round.txt] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                guide $net $layers
            }
        }
        route_until_clean $options $layers $drc $violation_rounds
    }

    # check_antennas keeps writing to the last report file it was given, so the list is read at once.
    check_antennas -report_file $reports/antenna_$prefix.txt
    set new_antennas {}
    foreach name [antenna_nets $reports/antenna_$prefix.txt] {
        if {$name ni $antennas_before} {
            lappend new_antennas $name
        }
    }
    set problems {}
    if {[file size $drc] > 0} {
        lappend problems "detailed routing left violations, see $drc"
    }
    if {[llength $new_antennas]} {
        lappend problems "[llength $new_antennas] nets break the antenna rule, for example [lrange $new_antennas 0 4]"
    }
    return $problems
}

# Antenna violations of the database as it stands, by net name.
proc antennas_now {prefix} {
    check_antennas -report_file $::build/reports/antenna_${prefix}_before.txt
    return [antenna_nets $::build/reports/antenna_${prefix}_before.txt]
}


# BASE EXTRACTION
# An ECO's nets are estimated from placement and every other net takes the base's extraction at each
# corner. Returns a map from database net name to timing net, since get_nets misses database names that
# hold escaped brackets.
proc base_extraction {} {
    estimate_parasitics -placement
    foreach corner $::corners {
        read_spef -corner $corner $::env(ECO_BASE)/6_final_$corner.spef
    }
    set sta_nets {}
    foreach net [get_nets *] {
        dict set sta_nets [[sta::sta_to_db_net $net] getName] $net
    }
    return $sta_nets
}
