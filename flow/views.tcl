source flow/common.tcl

set views $build/views
file mkdir $views
set corner $::env(CORNER)

# Each corner's timing model is written in a session of its own: with several corners loaded, a fast
# view can take the slow corner's clock-to-output and hide hold misses at the chip level.
read_libraries $corner
read_db $build/6_final.odb

# PARASITICS
# The corner's copy of the extracted SPEF carries sign-off's capacitance scale in its unit line.
read_corner_spefs 6_final
file copy -force $build/6_final_$corner.spef $views/bbe_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints func

# CLOCK PIN DRIVERS
# The constraints give every input an sg13g2_buf_4 driver, the clock pins too, and write_timing_model
# would count that driver into every arc. OpenSTA has no command that removes a driving cell, so the
# clock ports get one without a cell, which leaves an ideal edge there. write_sdc crashes on such a
# port, so no SDC is written in this session.
foreach port [get_ports {clk pclk}] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}

# TIMING MODEL
write_timing_model -library_name bbe_$corner -cell_name bbe_top $views/bbe_$corner.lib

# ABSTRACT, NETLIST AND LAYOUT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/bbe.lef
    file copy -force $build/6_final.v $views/bbe.v
    file copy -force $build/6_final.gds $views/bbe.gds
}
