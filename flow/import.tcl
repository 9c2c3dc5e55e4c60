source flow/common.tcl

read_lefs
read_libraries slow
read_verilog $build/synth.v
link_design [exec python3 -c {import json, sys; print(json.load(open(sys.argv[1]))["top"])} $::env(DESIGN)]

# The mapper's buffers are sized for a guessed load; placement-based repair buffers the real nets again.
remove_buffers

write_db $build/1_synth.odb
