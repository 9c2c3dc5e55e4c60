source flow/common.tcl

set views $build/views
file mkdir $views
set corner $::env(CORNER)

# Each corner's timing model is written in a session of its own: with several corners loaded, a fast
# view can take the slow corner's clock-to-output and hide hold misses at the chip level.
read_libraries $corner
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints func
write_timing_model -library_name bbe_$corner -cell_name bbe_top $views/bbe_$corner.lib

# ABSTRACT AND CONSTRAINTS
# Both come from the slow session. The SDC is the functional mode as read, written out flat with each port
# budget counted from its reference register's clock pin.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/bbe.lef
    write_sdc -no_timestamp $views/bbe_func.sdc
}
