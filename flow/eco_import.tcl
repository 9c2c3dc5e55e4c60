source flow/common.tcl

# A synthesized netlist as written, buffers kept, for the ECO's comparison
read_lefs
read_libraries slow
read_verilog $::env(ECO_NETLIST)
link_design [exec python3 -c {import json, sys; print(json.load(open(sys.argv[1]))["top"])} $::env(DESIGN)]
write_db $::env(ECO_NETLIST_DB)
