set settings [exec python3 flow/settings.py]
set build $::env(BUILD)
file mkdir $build/reports
set_thread_count $::env(THREADS)

proc setting {args} {
    return [dict get $::settings {*}$args]
}

# LIBRARIES
proc read_libraries {corners} {
    set ::corners $corners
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
# Resistance (kohm/um) and capacitance (pF/um) for estimates before extraction. The technology LEF gives
# about 0.09 fF/um, half of what extraction finds on long routed nets, which hid a 2.3 ns setup miss on
# the Metal5 crossings until the final timing. Sign-off extracts once and scales the capacitance for each
# corner (1.12 at slow, 0.88 at fast), so estimates and extracted views here take the same factors.
proc corner_option {corner} {
    if {[llength $::corners] > 1} {
        return [list -corner $corner]
    }
    return {}
}

proc set_wire_layers {} {
    foreach corner $::corners {
        set scale [setting parasitics corner_capacitance $corner]
        set option [corner_option $corner]
        dict for {layer values} [setting parasitics layers] {
            set_layer_rc {*}$option -layer $layer -resistance [lindex $values 0] \
                -capacitance [expr {[lindex $values 1] * $scale}]
        }
        foreach kind {signal clock} {
            set values [setting parasitics $kind]
            set_wire_rc {*}$option -$kind -resistance [lindex $values 0] -capacitance [expr {[lindex $values 1] * $scale}]
        }
    }
}

# The nominal SPEF is written as extracted, and a copy for each loaded corner with sign-off's factor in its
# capacitance unit. Extraction rewrites the wires in memory, so the database is written before it.
proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [setting views extraction_rules]
    write_spef $::build/$name.spef
}

proc extract_corners {name} {
    extract $name
    read_corner_spefs $name
}

proc read_corner_spefs {name} {
    set file [open $::build/$name.spef]
    set text [read $file]
    close $file
    foreach corner $::corners {
        set scaled $text
        if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT [setting parasitics corner_capacitance $corner] PF" scaled]} {
            error "$name.spef has no capacitance unit line"
        }
        set file [open $::build/${name}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef {*}[corner_option $corner] $::build/${name}_$corner.spef
    }
}

# TIMING
# Worst slack of one delay type at one corner, over the paths that the arguments select.
proc worst {delay corner args} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1 {*}$args] 0]
    if {$path eq ""} {
        return n/a
    }
    return [format %.3f [get_property $path slack]]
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
# The bay fences guide global placement only. Legalization inside exclusive regions moved cells up to
# 700 um and stretched the wire length by 75% (DPL-0017 on a cell in a half-empty bay), so they are
# removed before the first detailed placement and every later stage places freely.
proc release_fences {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}
