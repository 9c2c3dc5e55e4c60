source flow/common.tcl

# The hand-off views read alone: the netlist, one corner's SPEF and the functional SDC, with nothing from
# the flow's database, so that the chip's timing of the block can be compared with sign-off's.
set views $build/views
set corner $::env(CORNER)
read_libraries $corner
read_lefs
read_verilog $views/bbe.v
link_design bbe_top
read_spef $views/bbe_$corner.spef
read_sdc $views/bbe_func.sdc

proc slack {delay} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        error "views_check: no timed $delay path at $::corner"
    }
    return [format %.3f [get_property $path slack]]
}

set setup [slack max]
set hold [slack min]
puts [format "views %-8s setup %7s  hold %7s  TNS %s" $corner $setup $hold \
    [format %.3f [total_negative_slack -max]]]
