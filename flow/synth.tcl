yosys -import

set settings [exec python3 flow/settings.py]
set build $::env(BUILD)
file mkdir $build/reports

proc design {expression} {
    return [exec python3 -c "import json, sys; design = json.load(open(sys.argv\[1\])); print($expression)" $::env(DESIGN)]
}
set top [design {design["top"]}]
set files [design {" ".join(design["files"])}]
set period [design {round(design["clocks"][0]["period_ns"] * 1000)}]
set libs [dict get $settings kit lib [dict get $settings synthesis corner]]
set cell_lib [lindex $libs 0]

set dont_use {}
foreach pattern [dict get $settings synthesis dont_use] {
    lappend dont_use -dont_use $pattern
}

# READ
read_liberty -lib {*}$libs
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$files
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Modules are mapped one by one and flattened at the end, so that every cell keeps its unit's prefix
# (u_engine.u_assign.g_12), which the floorplan uses to size and fill the bays.
synth -top $top -run :fine

# CONSTANTS ACROSS UNITS
# A unit's constant outputs (the window banks' unused top address bit, from both the sequencer and the
# loader) are not seen by its parent while hierarchy is kept, and the top's address mux kept both tied
# inputs, driving four SRAM pins over long nets. They are propagated across the boundaries first.
opt_hier
opt -full
# Adders take a Kogge-Stone carry tree; the default ripple carry is far too slow for 32-bit counters at this clock.
synth -top $top -run fine:check -extra-map +/choices/kogge-stone.v
opt_hier
opt -full

# Flops take the name of the register that they hold, so that equivalence points and constraints can name them.
splitnets
yosys rename -wire {t:$_*DFF*}

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [dict get $settings synthesis abc_driver]"
puts $file "set_load [dict get $settings synthesis abc_load_ff]"
close $file

abc -liberty $cell_lib {*}$dont_use -constr $constraints -D $period
yosys rename -enumerate -pattern g_% {t:*}
flatten

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[dict get $settings synthesis tie_high] -locell {*}[dict get $settings synthesis tie_low]
opt_clean -purge

# CHECKS AND REPORTS
tee -o $build/reports/synth_check.txt check -assert -mapped
set liberty {}
foreach lib $libs {
    lappend liberty -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$liberty

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
