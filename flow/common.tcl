set settings [exec python3 flow/settings.py]
set build $::env(BUILD)
file mkdir $build/reports
set_thread_count $::env(THREADS)

proc setting {args} {
    return [dict get $::settings {*}$args]
}

# LIBRARIES
proc read_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [setting kit lib $corner] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [setting kit lib $corners] {
            read_liberty $lib
        }
    }
}

proc exclude_cells {} {
    set_dont_use [get_lib_cells [setting placement dont_use]]
}

proc read_lefs {} {
    foreach lef [setting kit lef] {
        read_lef $lef
    }
}

# CONSTRAINTS
# OpenSTA only warns when an SDC pattern matches nothing. While the constraints are read, each query
# that names objects fails instead, so that a stale name stops the flow.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-of_objects -filter -hsc}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-of_objects" ni $options && "-quiet" ni $options} {
        foreach pattern $patterns {
            if {![llength [::strict::$command {*}$options -quiet $pattern]]} {
                error "constraint matches nothing: $command $pattern"
            }
        }
    }
    return [::strict::$command {*}$args]
}

proc read_constraints {mode} {
    namespace eval ::strict {}
    foreach command $::strict_queries {
        rename ::$command ::strict::$command
        interp alias {} ::$command {} strict_query $command
    }
    set failed [catch {source constraints/bbe_$mode.sdc} message]
    foreach command $::strict_queries {
        interp alias {} ::$command {}
        rename ::strict::$command ::$command
    }
    if {$failed} {
        error "constraints/bbe_$mode.sdc: $message"
    }
}

# PARASITICS
proc set_wire_layers {} {
    set_wire_rc -signal -layer [setting placement signal_layer]
    set_wire_rc -clock -layer [setting placement clock_layer]
}

# SUPPLY
# Every supply pin must sit on its net; cells added by repair get theirs from global_connect.
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, for example [lrange $open 0 4]"
    }
}

# FENCES
# Cells that repair or the clock tree add belong to no bay. Each joins the bay whose region holds it, or
# the nearest one, before legalization, which would otherwise push it out of every region.
proc join_fences {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set distance inf
        foreach region [$block getRegions] {
            foreach boundary [$region getBoundaries] {
                set dx [expr {max([$boundary xMin] - $x, 0, $x - [$boundary xMax])}]
                set dy [expr {max([$boundary yMin] - $y, 0, $y - [$boundary yMax])}]
                if {$dx + $dy < $distance} {
                    set distance [expr {$dx + $dy}]
                    set best $region
                }
            }
        }
        if {$best ne ""} {
            [lindex [$best getGroups] 0] addInst $inst
            incr joined
        }
    }
    puts "join_fences: $joined cells joined a bay"
}
