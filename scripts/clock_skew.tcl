source flow/common.tcl

read_libraries $::env(CORNER)
read_db $::env(DATABASE)
read_constraints func
set_wire_layers
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "PARASITICS $::env(SPEF)"
} else {
    estimate_parasitics -placement
    puts "PARASITICS placement estimate"
}
set block [ord::get_db_block]

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match *gcp* [$master getName]]}]
}

# PORT PATHS
# Forward from the stream and APB inputs through logic to the data pins of registers, and back from the
# outputs to the registers that drive them. Macros on such a path are listed too.
set port_registers {}
set port_macros {}
set stack {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(win|me|out|apb)_} [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
        lappend stack [$bterm getNet]
    }
}
set seen {}
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lreplace $stack end end]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict set port_macros [$inst getName] 1
        } elseif {[[$inst getMaster] isSequential]} {
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
                dict set port_registers [$inst getName] 1
            }
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stack [$output getNet]
                }
            }
        }
    }
}

set stack {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(win|me|out|apb)_} [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend stack [$bterm getNet]
    }
}
set seen {}
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lreplace $stack end end]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict set port_macros [$inst getName] 1
        } elseif {[is_register $inst]} {
            dict set port_registers [$inst getName] 1
        } elseif {![[$inst getMaster] isSequential]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend stack [$input getNet]
                }
            }
        }
    }
}

# ARRIVALS
# Early and late arrival of the rising clock edge at every register and macro clock pin.
proc arrival {pin} {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
        return [list none 0 0]
    }
    return [list [join $clocks ,] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set clock_pin [$inst findITerm A_CLK]
        if {$clock_pin ne "NULL"} {
            lassign [arrival [sta::find_pin $name/A_CLK]] clock early late
            puts "MACRO $clock [expr {[dict exists $port_macros $name] ? "port" : "core"}] $early $late $name"
        }
    } elseif {[is_register $inst]} {
        lassign [arrival [sta::find_pin $name/CLK]] clock early late
        puts "REGISTER $clock [expr {[dict exists $port_registers $name] ? "port" : "core"}] $early $late $name"
    }
}
puts "DONE"
