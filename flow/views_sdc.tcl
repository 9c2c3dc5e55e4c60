source flow/common.tcl

set views $build/views
set mode $::env(MODE)

# Each mode is written flat on the slow corner's parasitics. Every port budget then counts from the
# register that at_mean_arrival chose at slow, named by -reference_pin, so the file needs nothing from
# the sign-off installation.
read_libraries slow
read_db $build/6_final.odb
read_spef $views/bbe_slow.spef
set ::clock_tree_built 1
read_constraints $mode
write_sdc -no_timestamp $views/bbe_$mode.sdc
