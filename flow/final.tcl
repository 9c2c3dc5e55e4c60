source flow/common.tcl

read_libraries {slow fast typical}
read_db $build/13_postroute.odb
set reports $build/reports

# PORT NAMES
# A net can keep a port's name after stitching has moved the port to a chain (scan_out[0], whose tie-low
# net still holds the SRAM test inputs), and the netlist would then join the two. Such a net is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && [$bterm getNet] ne $net} {
        $net rename [regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _]tied
    }
}

# RAIL STACKS BESIDE MACRO STRAPS
# A rail that ends under a TopMetal1 strap next to a macro gets its via stack beside the macro's Metal5
# strap of the same net, which pdngen does not check: the two TopVia1 arrays overlap, or the Metal5 pads
# come closer than their spacing (sign-off's drc in run 026, M5.b and TV1.a/b at the pass bay's west
# rail ends). A stack whose top via comes within the TopVia1 spacing of a macro strap is removed here, on
# the routed database, where it costs no routing. Its rail keeps the stacks at its other straps.
set dbu [$block getDbUnitsPerMicron]
set strap_dbu [expr {round([setting grid macro_strap_width] * $dbu)}]
set reach [expr {round(0.42 * $dbu)}]
set removed 0
foreach net_name {VDD VSS} {
    set straps {}
    set stacks [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                dict lappend stacks $center [list [$via getName] $box]
            } elseif {[[$box getTechLayer] getName] eq "Metal5" && min([$box getDX], [$box getDY]) == $strap_dbu} {
                lappend straps $box
            } elseif {[$box getDX] < 3 * $dbu && [$box getDY] < 3 * $dbu} {
                dict lappend stacks $center [list pad $box]
            }
        }
    }
    dict for {center parts} $stacks {
        set top {}
        set base 0
        foreach part $parts {
            lassign $part name box
            if {[string match via5_6* $name]} {
                set top $box
            } elseif {[string match via1_2* $name]} {
                set base 1
            }
        }
        if {!$base || $top eq {}} {
            continue
        }
        foreach strap $straps {
            if {[$top xMin] - $reach < [$strap xMax] && [$strap xMin] < [$top xMax] + $reach &&
                [$top yMin] - $reach < [$strap yMax] && [$strap yMin] < [$top yMax] + $reach} {
                puts [format "final: rail stack of %s at (%.2f, %.2f) removed beside a macro strap" $net_name \
                    [expr {[lindex $center 0] / double($dbu)}] [expr {[lindex $center 1] / double($dbu)}]]
                foreach part $parts {
                    odb::dbSBox_destroy [lindex $part 1]
                }
                incr removed
                break
            }
        }
    }
}
puts "final: $removed rail stacks removed beside macro straps"
check_power_grid -net VDD -error_file $reports/final_grid_vdd.txt
check_power_grid -net VSS -error_file $reports/final_grid_vss.txt

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_power.v

# PARASITICS
extract_corners 6_final

# TIMING
set ::clock_tree_built 1
read_constraints func
set format {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
report_checks -path_delay max -corner slow -group_path_count [setting timing paths] -sort_by_slack {*}$format > $reports/final_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count [setting timing paths] -sort_by_slack {*}$format > $reports/final_hold_fast.txt
report_checks -path_delay min -corner slow -group_path_count [setting timing paths] -sort_by_slack {*}$format > $reports/final_hold_slow.txt
report_checks -path_delay min -corner typical -group_path_count [setting timing paths] -sort_by_slack {*}$format > $reports/final_hold_typical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

set winners [get_cells [setting timing winner_registers]*]
set mask_pins [get_pins [setting timing mask_register]*/D]
report_checks -path_delay max -corner slow -from $winners -to $mask_pins {*}$format > $reports/final_mask_path.txt


# ENDPOINT SLACK
# The worst endpoints of each check, for the correlation with sign-off's timing.
set endpoints [open $reports/final_endpoints.tsv w]
puts $endpoints "check\tcorner\tendpoint\tslack_ns"
foreach {delay corner} {max slow min fast min typical} {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
            -group_path_count [setting timing paths] -endpoint_path_count 1] {
        puts $endpoints "$delay\t$corner\t[get_full_name [get_property $path endpoint]]\t[format %.4f [get_property $path slack]]"
    }
}
close $endpoints

# LONG PATHS
# The 100 worst setup endpoints at slow, with the distance from the start register to the end register
# and the slowest transition on the way, to show crossings of the strip that a buffer tree slows down.
set crossings [open $reports/final_long_paths.txt w]
puts $crossings [format "%-8s %-9s %-8s %-9s %s" slack_ns span_um buffers slew_ns "startpoint -> endpoint"]
# The place of a path's end: a cell's origin, or a port's pin. An end that neither gives (one of the 100
# in ECO B's run 020) leaves the span unknown.
proc place_of {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] == 1 && ![catch {[sta::sta_to_db_inst $cells] getLocation} place]} {
        return $place
    }
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm ne "NULL"} {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    puts "final: no place for [get_full_name $pin] ([llength $cells] cells)"
    return {}
}

foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
    set points [get_property $path points]
    set start [place_of [get_property [lindex $points 0] pin]]
    set end [place_of [get_property $path endpoint]]
    set buffers 0
    set slew 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        set cells [get_cells -quiet -of_objects $pin]
        if {[get_property $pin direction] eq "output" && [llength $cells] == 1
            && [string match sg13g2_buf* [get_property $cells ref_name]]} {
            incr buffers
        }
    }
    puts $crossings [format "%-8.3f %-9.0f %-8d %-9.3f %s -> %s" [get_property $path slack] \
        [expr {[llength $start] && [llength $end] ? (abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])) / 1000.0 : -1}] $buffers $slew \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $crossings

# SRAM INPUT HOLD
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *CLK [[$iterm getMTerm] getName]]} {
                lappend sram_inputs [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}
set sram_pins [get_pins $sram_inputs]

# CLOCK ARRIVAL
# Latency at every register and SRAM clock pin, midway between early and late, at each corner.
set latency [open $reports/clock_latency.tsv w]
puts $latency "clock\tcorner\tpin\tlatency_ns"
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict for {corner seconds} $corners {
            puts $latency "$clock\t$corner\t[get_full_name $pin]\t[format %.4f [expr {$seconds * 1e9}]]"
        }
    }
}
close $latency

# SUMMARY
set area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
        continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
}
set summary [open $reports/final_summary.txt w]
puts $summary "stage              routed"
puts $summary "cells              $cells"
puts $summary "cell_area_um2      [format %.0f $area]"
puts $summary "setup_wns_slow     [worst max slow]"
puts $summary "setup_tns_slow     [format %.3f [total_negative_slack -corner slow -max]]"
puts $summary "hold_wns_fast      [worst min fast]"
puts $summary "hold_wns_typical   [worst min typical]"
puts $summary "hold_wns_slow      [worst min slow]"
puts $summary "sram_hold_fast     [worst min fast -to $sram_pins]"
puts $summary "sram_hold_typical  [worst min typical -to $sram_pins]"
puts $summary "sram_hold_slow     [worst min slow -to $sram_pins]"
puts $summary "mask_slack_slow    [worst max slow -from $winners -to $mask_pins]"
close $summary
puts [exec cat $reports/final_summary.txt]
