source flow/common.tcl

read_db $build/5_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_sram} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the TopMetal1 straps by via stacks, and the straps are the block's supply pins. Metal5
# runs parallel to the rails, so straps on it over the core would meet the rails nowhere and would only stop
# the stacks. Macros split the rails into one island for each bay, so a Metal5 and TopMetal1 ring around the
# core joins the straps of all bays.
set top_layer [setting grid top_layer]
set top_pitch [setting grid top_pitch]
set top_width [setting grid top_width]
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer Metal1 -width [setting grid rail_width] -followpins
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch \
    -spacing [expr {$top_pitch / 2 - $top_width}] -offset [expr {$top_pitch / 4}] -extend_to_boundary
add_pdn_ring -grid core -layers [list Metal5 $top_layer] -widths [setting grid ring_width] \
    -spacings [setting grid ring_spacing] -core_offsets [setting grid ring_offset]
add_pdn_connect -grid core -layers [list Metal1 $top_layer]
add_pdn_connect -grid core -layers [list Metal5 $top_layer]

# MACRO GRID
# A standing SRAM carries its supplies on Metal4 bars across its width. Narrow Metal5 straps lie on the
# centres of every eighth VDD and VSS pair and meet the TopMetal1 straps. Metal5 is the only layer on
# which signals cross a macro, and 650 to 900 nets cross each one against 1,867 tracks, so the straps
# are kept few and narrow. The stripe offset counts to the centre of the first VDD bar.
set bar_width [setting grid bar_width]
set strap_width [setting grid macro_strap_width]
define_pdn_grid -name sram -macro -cells [setting kit macros] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch [setting grid macro_strap_pitch] \
    -spacing [expr {$bar_width + [setting grid bar_gap] - $strap_width}] \
    -offset [expr {[setting grid bar_first] + $bar_width / 2}] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $top_layer]

pdngen -failed_via_report $build/reports/grid_failed_vias.txt

# SUPPLY CHECK
check_supply_pins
check_power_grid -net VDD -error_file $build/reports/grid_vdd.txt
check_power_grid -net VSS -error_file $build/reports/grid_vss.txt

write_db $build/6_grid.odb
