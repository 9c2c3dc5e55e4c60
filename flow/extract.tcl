source flow/common.tcl

read_db $build/12_route.odb
extract 12_route
