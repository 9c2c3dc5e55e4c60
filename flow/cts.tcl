source flow/common.tcl
source flow/mask.tcl

read_libraries {slow fast}
read_db $build/9_placed.odb
read_constraints func
exclude_cells
set_wire_layers

# CLOCK TREE
source flow/clock.tcl

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the
# constraints are read again. The scan and test enables are freed as in the resize stage.
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {test_mode scan_en}]
tighten_mask_path [setting timing mask_repair_delay]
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
