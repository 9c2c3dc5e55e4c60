# MASK UPDATE PATH
# The mask update path (winner error registers, comparators, tie rule and majority, into the mask
# register) must keep 2 ns for the two ECOs, far beyond the repair margins, so repair alone sees it
# tightened to a maximum delay well under the period. The database keeps no constraints, so reports and
# sign-off time the path at the period again.
proc tighten_mask_path {delay} {
    set_max_delay $delay -from [get_cells [setting timing winner_registers]*] \
        -to [get_pins [setting timing mask_register]*/D]
}
