source flow/common.tcl

read_libraries {slow fast}
read_db $build/9_placed.odb
read_constraints func
exclude_cells
set_wire_layers

# CLOCK TREE
# Liberty allows a fanout of 8 on clock nets too, so leaf clusters hold at most 8 sinks.
set_propagated_clock [all_clocks]
clock_tree_synthesis -root_buf [setting clock root_buffer] -buf_list [setting clock buffers] \
    -sink_clustering_enable -sink_clustering_size [setting clock cluster_size] \
    -sink_clustering_max_diameter [setting clock cluster_diameter] \
    -macro_clustering_size [setting clock cluster_size] \
    -distance_between_buffers [setting clock buffer_distance] -balance_levels -repair_clock_nets

# CLOCK FANOUT
# Leaf clusters hold 8 sinks, but a buffer above them may drive more: the root of one gated subtree
# drove 16 branches. Its loads are split into groups of 8 behind new buffers of the same cell, placed
# at each group's centre, so every branch below it gains the same stage.
set limit [setting clock cluster_size]
foreach inst [[ord::get_db_block] getInsts] {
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
        set x 0
        set y 0
        foreach load $group {
            lassign $load -> load_inst pin
            lappend pins [get_pins "[$load_inst getName]/$pin"]
            lassign [$load_inst getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set count [llength $group]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set name [$inst getName]_split[expr {$first / $limit}]
        insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $pins -buffer_name $name -net_name ${name}_net \
            -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
    }
    puts "clock fanout: [$inst getName] drove [llength $loads], split into groups of $limit"
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the
# constraints are read again. The scan and test enables are freed as in the resize stage.
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_clock_skew -setup -corner slow > $build/reports/cts_skew.txt

# REPAIR
# Hold is repaired at both corners: at slow the SRAMs ask up to 1.03 ns on their data inputs.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin [setting clock setup_margin]
repair_timing -hold -hold_margin [setting clock hold_margin] -max_buffer_percent 30

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

write_db $build/10_cts.odb
