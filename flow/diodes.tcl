# DIODES AT THE MACROS
# The SRAMs' abstracts carry no antenna values for the wire inside the macro, which takes up to 41% of
# the limit on an address pin, so check_antennas passes nets whose metal, summed with that wire, breaks
# the kit's rule in the GDS. Before global routing, every signal input of a macro gets a diode placed
# just outside the macro's edge in front of its pin, and every cell input that a macro output drives
# gets a diode beside that cell. A net driven by a tie cell is left alone: ties.py places that cell in
# front of the pins it feeds, and its output diffusion protects the net as a diode would. The diodes are
# legalized with the rest by the caller's detailed_placement. The result is the number of diodes added.
proc place_macro_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [setting routing macro_diode]]
    if {$master eq "NULL"} {
        error "diodes: no master [setting routing macro_diode]"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set count 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [tie_driven $net]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lassign [pin_centre $iterm] x y
                set places [list [outside_edge $box $x $y $width $height]]
            } elseif {[$iterm isOutputSignal]} {
                set places {}
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
                        lappend places [$inst getLocation]
                    }
                }
            } else {
                continue
            }
            foreach place $places {
                set diode [odb::dbInst_create $block $master macro_diode_[incr count]]
                [$diode findITerm A] connect $net
                $diode setLocation {*}$place
                $diode setPlacementStatus PLACED
            }
        }
    }
    puts "diodes: $count placed at macro pins and the cells that macros drive"
    return $count
}

proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The lower-left corner of a cell of the given size just outside the macro edge nearest to the point.
proc outside_edge {box x y width height} {
    set gaps [dict create bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}] \
        left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}]]
    set side bottom
    dict for {name gap} $gaps {
        if {$gap < [dict get $gaps $side]} {
            set side $name
        }
    }
    switch $side {
        bottom { return [list [expr {$x - $width / 2}] [expr {[$box yMin] - $height}]] }
        top { return [list [expr {$x - $width / 2}] [$box yMax]] }
        left { return [list [expr {[$box xMin] - $width}] $y] }
        right { return [list [$box xMax] $y] }
    }
}
