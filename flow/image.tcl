source flow/common.tcl

read_db $::env(IMAGE_DB)

# The picture shows macros, cells, pins and the clock wiring; the supply grid and the signal wires would
# cover them.
save_image -resolution 3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Misc/Regions false} $::env(IMAGE_FILE)
