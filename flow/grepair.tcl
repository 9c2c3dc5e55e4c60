source flow/common.tcl
source flow/routing.tcl
source flow/mask.tcl

read_libraries {slow fast}
read_db $build/10_cts.odb
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {test_mode scan_en}]
exclude_cells
set_wire_layers
set reports $build/reports

set_global_routing_layers

# GLOBAL ROUTE FOR ESTIMATES
route_globally estimate
report_global_timing estimate

# REPAIR ON ROUTED ESTIMATES
# Placement estimates miss the detours that the routes over the macros take: in run 005 the first global
# route read -0.444 ns at slow. Repair works on the global routes' parasitics here, and the changed cells
# are legalized and routed again from the start by the next stage, in a session of its own, since a
# second global route in one session counts the first one's wires as used.
tighten_mask_path [setting routing mask_repair_delay]
repair_design
# Buffer removal stops repair with a segmentation fault in stitchTrees on the global routes' parasitics.
repair_timing -setup -repair_tns 100 -setup_margin [setting routing setup_margin] -skip_buffer_removal

# SLOW DRIVERS ON THE MASK UPDATE PATH
# Each pixel's tie gate (an o21ai_1 or nand4_1) drives nine majority cells across the array, and repair
# leaves it driving a long net to a distant fan-out buffer, up to 1.2 ns at slow. A buffer placed at each
# such driver takes over its loads. It is built in the database, since insert_buffer stops with a
# floating-point exception on global-route parasitics.
set winners [get_cells [setting timing winner_registers]*]
set mask_pins [get_pins [setting timing mask_register]*/D]
set slow_nets {}
foreach path [find_timing_paths -path_delay max -corner slow -from $winners -to $mask_pins \
        -group_path_count 64 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" \
                && $arrival - $previous > [setting routing mask_driver_delay]} {
            set iterm [sta::sta_to_db_pin $pin]
            dict set slow_nets [$iterm getNet] [$iterm getInst]
        }
        set previous $arrival
    }
}
set block [ord::get_db_block]
set master [[ord::get_db] findMaster [setting routing mask_driver_buffer]]
set count 0
dict for {net driver} $slow_nets {
    set name mask_driver_[incr count]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
}
puts "mask update path: $count slow drivers buffered"
estimate_parasitics -global_routing

repair_timing -hold -hold_margin [setting routing hold_margin] -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

write_db $build/11_repaired.odb
