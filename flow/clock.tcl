# CLOCK TRUNK
# Each clock runs along the middle of the strip to its split bay and from there east and west, with its
# buffers only in bays, so a macro is crossed on Metal5. Gates and the tap of the free sinks hang at the
# same depth in each bay, and the tree builder grows the subtrees below them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set limit [setting clock cluster_size]
set trunk_cell [setting clock trunk_buffer]
set spacing [expr {round([setting clock trunk_spacing] * $dbu)}]
set margin [expr {round([setting clock bay_margin] * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle [expr {[$core yMin] + ([$core dy] / 2) / $row_height * $row_height}]

# BAYS
# A bay spans from the macro west of it to the macro east of it, or to the core's edge.
set macro_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        dict set macro_of [string range $name 0 [expr {[string last . $name] - 1}]] $inst
    }
}
set order [concat {*}[setting macros order]]
set bays {}
foreach group [setting macros order] {
    set bay [lindex $group [expr {[llength $group] / 2}]]
    set index [lsearch $order $bay]
    set west [$core xMin]
    set east [$core xMax]
    if {$index > 0} {
        set west [[[dict get $macro_of [lindex $order [expr {$index - 1}]]] getBBox] xMax]
    }
    if {$index + 1 < [llength $order]} {
        set east [[[dict get $macro_of [lindex $order [expr {$index + 1}]]] getBBox] xMin]
    }
    dict set bays $bay [list [expr {$west + $margin}] [expr {$east - $margin}]]
}

proc bay_of {x} {
    set best {}
    set distance {}
    dict for {bay span} $::bays {
        lassign $span west east
        set away [expr {$x < $west ? $west - $x : ($x > $east ? $x - $east : 0)}]
        if {$distance eq "" || $away < $distance} {
            set best $bay
            set distance $away
        }
    }
    return $best
}

proc bay_centre {bay} {
    lassign [dict get $::bays $bay] west east
    return [expr {($west + $east) / 2}]
}

# Next buffer position from x toward goal: as far as the spacing allows inside a bay, or else at the
# near edge of the next bay when a crossing is longer than the spacing.
proc next_stop {x goal} {
    set step [expr {$goal > $x ? 1 : -1}]
    set reach [expr {$x + $step * $::spacing}]
    if {($goal - $reach) * $step <= 0} {
        return $goal
    }
    set best {}
    set beyond {}
    dict for {bay span} $::bays {
        lassign $span west east
        if {$step > 0} {
            if {$west <= $reach && $east > $x} {
                set stop [expr {min($east, $reach)}]
                if {$best eq "" || $stop > $best} { set best $stop }
            } elseif {$west > $reach && ($beyond eq "" || $west < $beyond)} {
                set beyond $west
            }
        } else {
            if {$east >= $reach && $west < $x} {
                set stop [expr {max($west, $reach)}]
                if {$best eq "" || $stop < $best} { set best $stop }
            } elseif {$east < $reach && ($beyond eq "" || $east > $beyond)} {
                set beyond $east
            }
        }
    }
    if {$best ne "" && $best != $x} {
        return $best
    }
    return $beyond
}

proc add_buffer {name cell x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
}

# Buffers from x to goal along the middle; returns the last net.
proc run {prefix x goal net} {
    while {$x != $goal} {
        set x [next_stop $x $goal]
        set net [add_buffer ${prefix}_[incr ::trunk_count($prefix)] $::trunk_cell $x $::middle $net]
    }
    return $net
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        lassign $point px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc location {iterm} {
    return [lrange [$iterm getAvgXY] 1 2]
}

# SINKS
# Every load of a clock port must be a Liberty clock pin (register, SRAM or clock gate). They move to the
# trunk, and the registers behind a gate keep its output net.
proc gate_output {inst} {
    return [$inst findITerm GCLK]
}

set tap_nets {}
set gated_nets {}
set branches {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port [lindex [get_property $clock sources] 0]
    set root [[$block findBTerm [get_name $port]] getNet]
    set pin_x [[[$block findBTerm [get_name $port]] getBBox] xMin]
    set free {}
    set gates {}
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {![get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
            error "clock trunk: $clock_name drives [$inst getName]/[[$iterm getMTerm] getName], which is no clock pin"
        }
        lassign [location $iterm] x y
        set bay [bay_of $x]
        if {[gate_output $inst] ne "NULL"} {
            dict lappend gates $bay $iterm
        } else {
            dict lappend free $bay $iterm
        }
    }
    set served {}
    foreach bay [dict keys $bays] {
        if {[dict exists $free $bay] || [dict exists $gates $bay]} {
            lappend served $bay
        }
    }

    # Split at the served bay nearest the planned split bay.
    set split_index [lsearch [dict keys $bays] [setting clock split_bay]]
    set split [lindex $served 0]
    foreach bay $served {
        if {abs([lsearch [dict keys $bays] $bay] - $split_index) < abs([lsearch [dict keys $bays] $split] - $split_index)} {
            set split $bay
        }
    }

    # TRUNK
    set prefix clock_trunk_$clock_name
    lassign [dict get $bays [bay_of $pin_x]] low high
    set first [expr {min(max($pin_x, $low), $high)}]
    set net [add_buffer ${prefix}_[incr trunk_count($prefix)] $trunk_cell $first $middle $root]
    set bay_net($clock_name,$split) [run $prefix $first [bay_centre $split] $net]
    set west [lreverse [lrange $served 0 [expr {[lsearch $served $split] - 1}]]]
    set east [lrange $served [expr {[lsearch $served $split] + 1}] end]
    foreach side {west east} {
        set x [bay_centre $split]
        set net $bay_net($clock_name,$split)
        foreach bay [set $side] {
            set net [run ${prefix}_$side $x [bay_centre $bay] $net]
            set bay_net($clock_name,$bay) $net
            set x [bay_centre $bay]
        }
    }

    # BRANCH ROOTS
    foreach bay $served {
        set roots {}
        if {[dict exists $free $bay]} {
            set sinks [dict get $free $bay]
            lassign [centroid [lmap iterm $sinks {location $iterm}]] x y
            set tap [add_buffer clock_tap_${clock_name}_$bay $trunk_cell $x $y $root]
            foreach iterm $sinks {
                $iterm disconnect
                $iterm connect $tap
            }
            lappend tap_nets [$tap getName]
            set tap_input [[$block findInst clock_tap_${clock_name}_$bay] findITerm A]
            lappend roots [list {*}[location $tap_input] $tap_input]
            dict set branches $clock_name $bay tap [list $tap_input [lmap iterm $sinks {$iterm getInst}]]
        }
        if {[dict exists $gates $bay]} {
            foreach iterm [dict get $gates $bay] {
                set inst [$iterm getInst]
                set gated [[gate_output $inst] getNet]
                lappend gated_nets [$gated getName]
                lappend roots [list {*}[location $iterm] $iterm]
                set loads {}
                foreach load [$gated getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads [$load getInst]
                    }
                }
                dict set branches $clock_name $bay [$inst getName] [list $iterm $loads]
            }
        }

        # Distribution buffers take the roots in groups along x, each at most a leaf cluster and one
        # trunk spacing wide.
        set groups {}
        set group {}
        foreach entry [lsort -real -index 0 $roots] {
            if {[llength $group] == $limit || ([llength $group] && [lindex $entry 0] - [lindex $group 0 0] > $spacing)} {
                lappend groups $group
                set group {}
            }
            lappend group $entry
        }
        lappend groups $group
        foreach group $groups {
            lassign [centroid $group] x y
            set net [add_buffer clock_bay_${clock_name}_${bay}_[incr bay_count($clock_name,$bay)] $trunk_cell $x $y \
                $bay_net($clock_name,$bay)]
            foreach entry $group {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
    set leftover [lmap iterm [$root getITerms] {$iterm getInst}]
    if {[llength $leftover] != 1} {
        error "clock trunk: $clock_name still drives [expr {[llength $leftover] - 1}] pins besides its trunk"
    }
    puts "clock trunk: $clock_name split in $split, bays $served"
}

# SUBTREES
# Only the tap and gated nets are given to the tree builder, so the trunk stays as it is. The builder
# does not balance gated branches against free ones; that is done below.
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets]] \
    -root_buf [setting clock root_buffer] -buf_list [setting clock buffers] \
    -sink_clustering_enable -sink_clustering_size [setting clock cluster_size] \
    -sink_clustering_max_diameter [setting clock cluster_diameter] \
    -macro_clustering_size [setting clock cluster_size] \
    -distance_between_buffers [setting clock buffer_distance] -balance_levels -repair_clock_nets

# CLOCK FANOUT
# Leaf clusters hold 8 sinks, but a buffer above them may drive more. Its loads are split into groups of
# 8 behind new buffers of the same cell, placed at each group's centre, so every branch below it gains
# the same stage.
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [lindex [$iterm getAvgXY] 1] [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] <= $limit} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
        set group [lrange $loads $first [expr {$first + $limit - 1}]]
        set pins {}
        set points {}
        foreach load $group {
            lassign $load -> load_inst pin
            lappend pins [get_pins "[$load_inst getName]/$pin"]
            lappend points [$load_inst getLocation]
        }
        lassign [centroid $points] x y
        set name [$inst getName]_split[expr {$first / $limit}]
        insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $pins -buffer_name $name -net_name ${name}_net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    puts "clock fanout: [$inst getName] drove [llength $loads], split into groups of $limit"
}

# BALANCE
# Every branch of a clock is brought to the latest branch's mean insertion delay at the slow corner by
# buffer stages ahead of its root: first whole bays, ahead of their distribution buffers, then single
# branches. A stage's delay is learnt from the stages already added.
proc branch_means {clock_name} {
    set means {}
    dict for {bay roots} [dict get $::branches $clock_name] {
        dict for {name branch} $roots {
            set sum 0.0
            set count 0
            foreach inst [lindex $branch 1] {
                set clock_pin [$inst findITerm CLK]
                if {[[$inst getMaster] isBlock] || $clock_pin eq "NULL"} {
                    continue
                }
                set sum [expr {$sum + [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]}]
                incr count
            }
            if {$count} {
                dict set means $bay $name [expr {$sum / $count}]
            }
        }
    }
    return $means
}

proc pad {iterms name} {
    lassign [centroid [lmap iterm $iterms {location $iterm}]] x y
    set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set buffer [insert_buffer -buffer_cell [setting clock pad_buffer] -load_pins $pins -buffer_name $name \
        -net_name ${name}_net -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]]
    return [[$::block findInst [get_name $buffer]] findITerm A]
}

proc report_means {clock_name means} {
    dict for {bay roots} $means {
        set values [dict values $roots]
        puts [format "clock balance: %s %-8s branches %2d, mean %.3f to %.3f ns" $clock_name $bay [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

proc latest {means} {
    return [tcl::mathfunc::max {*}[concat {*}[lmap bay [dict keys $means] {dict values [dict get $means $bay]}]]]
}

proc bay_inputs {clock_name bay} {
    set iterms {}
    foreach iterm [$::bay_net($clock_name,$bay) getITerms] {
        if {[$iterm isInputSignal] && [string match clock_bay_* [[$iterm getInst] getName]]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Balancing measures legal positions, so that the final legalization moves only the pad buffers.
detailed_placement

# Bays are padded first, by whole stages below their deficit ahead of each distribution buffer, then
# single branches to the nearest stage. The latest branch sets the target and is never padded. A branch
# listed under clock late_branches aims that much past the target.
set tolerance [setting clock balance_tolerance]
set late [setting clock late_branches]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set stage(bay) [setting clock pad_delay]
    set stage(branch) [setting clock pad_delay]
    estimate_parasitics -placement
    set means [branch_means $clock_name]
    report_means $clock_name $means
    set target [latest $means]
    array unset bay_stage
    array unset bay_head
    set level bay
    for {set round 0} {$round < 8} {incr round} {
        set any 0
        set next {}
        dict for {bay roots} $means {
            if {$level eq "bay"} {
                if {![info exists bay_stage($bay)]} {
                    set bay_stage($bay) $stage(bay)
                }
                # The first stage of a chain also unloads the trunk, so it reads short; later rounds
                # add three quarters of the remaining stages.
                set stages [expr {($target - [tcl::mathfunc::max {*}[dict values $roots]]) / $bay_stage($bay)}]
                set stages [expr {$round == 0 ? min(int($stages), 1) : ($stages >= 1 ? max(1, int(0.75 * $stages)) : 0)}]
                if {![info exists bay_head($bay)]} {
                    set bay_head($bay) [bay_inputs $clock_name $bay]
                }
                for {set count 0} {$count < $stages} {incr count} {
                    set heads {}
                    foreach iterm $bay_head($bay) {
                        set name [regsub -all {[^A-Za-z0-9_]+} [[$iterm getInst] getName] _]
                        lappend heads [pad [list $iterm] clock_pad_${name}_${round}_$count]
                    }
                    set bay_head($bay) $heads
                    set any 1
                }
                foreach name [dict keys $roots] {
                    dict set next $bay $name $stages
                }
                continue
            }
            dict for {name mean} $roots {
                set goal [expr {$target + ([dict exists $late $name] ? [dict get $late $name] : 0.0)}]
                set stages [expr {$goal - $mean > $tolerance ? int(($goal - $mean) / $stage(branch) + 0.5) : 0}]
                dict set next $bay $name $stages
                set iterm [lindex [dict get $branches $clock_name $bay $name] 0]
                set root_name [regsub -all {[^A-Za-z0-9_]+} [[$iterm getInst] getName] _]
                for {set count 0} {$count < $stages} {incr count} {
                    set iterm [pad [list $iterm] clock_pad_${root_name}_${round}_$count]
                    set any 1
                }
            }
        }
        if {!$any} {
            if {$level eq "branch"} {
                break
            }
            set level branch
            continue
        }

        # Learn the stage delay from what was added
        estimate_parasitics -placement
        set before $means
        set means [branch_means $clock_name]
        set observed {}
        dict for {bay roots} $means {
            dict for {name mean} $roots {
                set count [dict get $next $bay $name]
                if {$count > 0} {
                    lappend observed [expr {($mean - [dict get $before $bay $name]) / $count}]
                }
            }
        }
        if {$level eq "bay"} {
            dict for {bay roots} $means {
                set name [lindex [dict keys $roots] 0]
                set count [dict get $next $bay $name]
                if {$count > 0} {
                    set bay_stage($bay) [expr {max(0.05, ([dict get $means $bay $name] - [dict get $before $bay $name]) / $count)}]
                }
            }
        } elseif {[llength $observed] && [tcl::mathfunc::min {*}$observed] > 0} {
            set stage(branch) [expr {[tcl::mathop::+ {*}$observed] / [llength $observed]}]
        }
        report_means $clock_name $means
        puts [format "clock balance: %s round %d (%s), branch stage %.3f ns, target %.3f ns" $clock_name $round $level $stage(branch) $target]
    }
}
estimate_parasitics -placement
foreach clock [all_clocks] {
    report_means [get_name $clock] [branch_means [get_name $clock]]
}
