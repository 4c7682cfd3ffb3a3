# ----------------------------------------------------------------------------
# load.tcl  Libraries, design and constraints for every OpenROAD stage
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/margins.tcl
set_thread_count $threads

proc cell_list {path} {
    set names {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set name [string trim [lindex [split $line "#"] 0]]
        if {$name ne ""} { lappend names [lindex $name 0] }
    }
    close $file
    return $names
}

set kit_dir   $::env(KIT_DIR)
set build_dir $::env(BUILD_DIR)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__$corner_slow.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__$corner_fast.lib

# The SRAMs have a typical view only, read at both corners.
foreach master $sram_masters {
    read_liberty -corner slow $kit_dir/$master.lib
    read_liberty -corner fast $kit_dir/${master}_fast.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists ::env(ODB_IN)]} {
    read_db $::env(ODB_IN)
} else {
    read_lef $kit_dir/sky130_fd_sc_hd.tlef
    read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
    foreach master $sram_masters {
        read_lef $kit_dir/$master.lef
    }
    read_verilog $build_dir/synth.v
    link_design $::env(TOP)
}

if {[info exists ::env(SDC)]} {
    read_sdc $::env(SDC)
}
source flow/rc/layer_rc.tcl
set_dont_use [cell_list flow/cells/dont_use.txt]
