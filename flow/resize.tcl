source flow/common.tcl
source flow/mask.tcl

read_libraries slow
read_db $build/8_stitch.odb
read_constraints func
exclude_cells
set_wire_layers

# Repair skips nets that case analysis holds, so scan_en and test_mode are freed here: their nets get
# buffer trees and the shift paths get timed. Sign-off holds them again in each mode.
unset_case_analysis [get_ports {test_mode scan_en}]

# PORT BUFFERS
# buffer_ports leaves out the inputs that case analysis holds, so those get their buffer by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach name {test_mode scan_en} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name ${name}_buffer
}

# REPAIR
estimate_parasitics -placement
repair_design
# Legalization costs about 0.2 ns on the worst paths, which the setup margin covers.
tighten_mask_path [setting timing mask_repair_delay]
repair_timing -setup -repair_tns 100 -setup_margin [setting placement setup_margin]

# LEGALIZE
release_fences
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

write_db $build/9_placed.odb
