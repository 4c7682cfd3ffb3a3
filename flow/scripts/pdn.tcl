# ----------------------------------------------------------------------------
# pdn.tcl  Power grid: met1 rails, met4 and met5 straps, SRAM rings
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The met5 straps stand for the chip grid, so they carry the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_met4_width -pitch $strap_met4_pitch -offset [expr {$strap_met4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $strap_met5_width -pitch $strap_met5_pitch -offset [expr {$strap_met5_pitch / 4}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM rings to the met5 straps
# ----------------------------------------------------------------------------
# The core straps stop 5 um short of each macro's long edges. Ending at the
# edge, three of them stood beside dout1 pins of sym_lo_b, and the router
# kept a short and two spacing markers there.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -grid_over_boundary \
    -halo {0 5 0 5}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VPWR
check_power_grid -net VGND
write_db $::env(ODB_OUT)
