source flow/common.tcl

read_libraries {slow fast}
read_db $build/9_placed.odb
set_wire_layers
set reports $build/reports

# CONSTRAINT CHECKS
# Each mode is read in a session of its own. A query that matches nothing stops the run, and a check_setup
# item returns 0 when it finds a problem.
set mode $::env(MODE)
read_constraints $mode
set problems {}
foreach item {-no_clock -loops -multiple_clock -generated_clocks -no_output_delay} {
    if {![check_setup $item -verbose]} {
        lappend problems $item
    }
}

# An endpoint that a tie cell drives never switches, so it needs no constraint: the SRAMs' test port and
# their unused address and data bits are such. Every other unconstrained endpoint is a fault.
check_setup -unconstrained_endpoints -verbose > $reports/unconstrained_$mode.txt
set unconstrained {}
foreach line [split [exec cat $reports/unconstrained_$mode.txt] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} {
        continue
    }
    set iterm [[ord::get_db_block] findITerm $name]
    set tied 0
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {!$tied} {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained]} {
    lappend problems "[llength $unconstrained] unconstrained endpoints, for example [lrange $unconstrained 0 4]"
}
if {[llength $problems]} {
    error "check_setup in $mode mode: [join $problems {, }]"
}
if {$mode ne "func"} {
    exit
}

# TIMING
estimate_parasitics -placement
set format {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
report_checks -path_delay max -corner slow -group_path_count [setting timing paths] -sort_by_slack {*}$format > $reports/setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count [setting timing paths] -sort_by_slack {*}$format > $reports/hold_fast.txt
report_checks -path_delay min -corner slow -group_path_count 5 {*}$format > $reports/hold_slow.txt

# The mask update: winner error registers, comparators, tie rule and majority, into the mask register.
set winners [get_cells [setting timing winner_registers]*]
set mask_pins [get_pins [setting timing mask_register]*/D]
report_checks -path_delay max -corner slow -from $winners -to $mask_pins {*}$format > $reports/mask_path.txt


# SUMMARY
set area 0.0
set cells 0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } else {
        set area [expr {$area + $size}]
        incr cells
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

set summary [open $reports/summary.txt w]
puts $summary "stage            placed"
puts $summary "cells            $cells"
puts $summary "cell_area_um2    [format %.0f $area]"
puts $summary "macro_area_um2   [format %.0f $macro_area]"
puts $summary "core_area_um2    [format %.0f $core_area]"
puts $summary "utilization_pct  [format %.2f [expr {100 * ($area + $macro_area) / $core_area}]]"
puts $summary "setup_wns_slow   [worst max slow]"
puts $summary "setup_tns_slow   [format %.3f [total_negative_slack -corner slow -max]]"
puts $summary "hold_wns_fast    [worst min fast]"
puts $summary "hold_wns_slow    [worst min slow]"
puts $summary "mask_slack_slow  [worst max slow -from $winners -to $mask_pins]"
close $summary
puts [exec cat $reports/summary.txt]
