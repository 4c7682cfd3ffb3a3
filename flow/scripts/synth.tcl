# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis to sky130_fd_sc_hd at ss_100C_1v60
# ----------------------------------------------------------------------------
yosys -import

set top      $::env(TOP)
set out      $::env(BUILD_DIR)
set kit      $::env(KIT_DIR)
set period   $::env(CLOCK_PERIOD_PS)
set library  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

proc cell_list {path} {
    set names {}
    foreach line [split [read [open $path]] "\n"] {
        set name [lindex [split $line "#"] 0]
        if {[string trim $name] ne ""} { lappend names [string trim $name] }
    }
    return $names
}

set dont_use {}
foreach name [concat [cell_list flow/cells/dont_use.txt] [cell_list flow/cells/synth_dont_use.txt]] {
    lappend dont_use -dont_use $name
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -lib $library
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_liberty -lib $kit/$master.lib
}

# Assertions are for simulation. The SRAM wrappers set VERBOSE on the kit's
# simulation model, which the Liberty black box does not have.
read_slang {*}[split [string trim [read [open $out/synth_files.txt]]] "\n"] --top $top --keep-hierarchy \
    --ignore-assertions -Wno-undefined-param-override
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis, hierarchy kept for the unit report
# ----------------------------------------------------------------------------
# The coarse steps of synth, with memories kept at the width of their words.
# Unpacked arrays become memories here and are mapped to registers named by
# element and bit. Widened ports merged pairs of elements into one word, and
# the register names then no longer matched the RTL's elements.
synth -top $top -run :coarse
yosys proc
check
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean
opt -fast -full
memory_map
opt -full

# Parallel-prefix carry chains on the ACS recursion, because ripple adders
# miss the loop at ss. Elsewhere they would cost area for slack not needed.
source flow/settings.tcl
set prefix_selection {}
foreach name $synth_prefix_modules {
    lappend prefix_selection $name ${name}\$*
}
techmap -map +/techmap.v -map +/choices/kogge-stone.v {*}$prefix_selection
techmap
opt -fast

# ----------------------------------------------------------------------------
# Registers keep the names of their outputs
# ----------------------------------------------------------------------------
splitnets
opt_clean
yosys rename -wire t:*DFF*

# The ACS metric registers keep a plain flop. As an enable flop, its scan twin
# adds about 0.32 ns of setup to the loop and saves no gate in front of D.
set plain_selection {}
foreach name $synth_plain_flop_modules {
    lappend plain_selection $name ${name}\$*
}
dffunmap -ce-only {*}$plain_selection
dfflibmap -liberty $library {*}$dont_use

# ----------------------------------------------------------------------------
# Logic mapping for delay at the clock period
# ----------------------------------------------------------------------------
# ABC's own delay-driven script rebuilds the prefix adders as ripple chains,
# which it believes fast enough. The recursion units are therefore mapped by
# the classic mapper with sizing against a driver and load, about 1.5 times
# the area, and everything else by the default script.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5.0"
close $constraints
set speed_selection {}
foreach name $synth_speed_modules {
    lappend speed_selection $name ${name}\$*
}
abc -D $period -script flow/scripts/abc_delay.script -constr $out/abc.constr -liberty $library {*}$dont_use \
    {*}$speed_selection
abc -D $period -liberty $library {*}$dont_use
opt_clean

# Gates get public names here, so that flattening prefixes them with their
# instance path and placement can find a unit by name.
yosys rename -enumerate -pattern cell% t:*

# Per-module figures without -top, which fails on macro wrappers.
tee -q -o $out/synth_units.json stat -json -liberty $library

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
flatten
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
setundef -zero
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
tee -o $out/synth_check.txt check
tee -q -o $out/synth_stat.json stat -json -liberty $library
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
