# ----------------------------------------------------------------------------
# layer_rc.tcl  Per-layer wire and via RC before extraction
# ----------------------------------------------------------------------------
# Capacitance is taken from the kit's OpenRCX rules (rules.openrcx.sky130A.max
# and .min.calibre) for a minimum-width wire with a neighbour on each side one
# free track away (spacing = 2 x pitch - width), between the layers below and
# above it: C = 2 x coupling + ground. Resistance is the rules' RESOVER value.
# Via resistance is the kit's nominal LEF value per cut, as for the IR check.
#
#   layer  table                   spacing   coupling    ground      R (kohm/um)
#   ---------------------------------------------------------------------------
#   max rules (slow corner)
#   li1    Metal 1 UNDER 2         0.765     1.8391e-05  5.3490e-05  9.0983e-02
#   met1   Metal 2 OVER 1 UNDER 3  0.56      3.4683e-05  7.3803e-05  1.6647e-03
#   met2   Metal 3 OVER 2 UNDER 4  0.84      2.1785e-05  7.3066e-05  1.6647e-03
#   met3   Metal 4 OVER 3 UNDER 5  1.05      3.6706e-05  9.0606e-05  2.3224e-04
#   met4   Metal 5 OVER 4          1.5       3.7400e-05  5.5451e-05  2.3224e-04
#   min rules (fast corner)
#   li1    Metal 1 UNDER 2         0.765     1.9396e-05  3.6787e-05  5.1144e-02
#   met1   Metal 2 OVER 1 UNDER 3  0.56      3.5171e-05  4.3492e-05  9.3671e-04
#   met2   Metal 3 OVER 2 UNDER 4  0.84      2.3232e-05  4.4927e-05  9.3671e-04
#   met3   Metal 4 OVER 3 UNDER 5  1.05      3.4526e-05  5.8124e-05  1.2699e-04
#   met4   Metal 5 OVER 4          1.5       3.4571e-05  3.5869e-05  1.2699e-04
#
# Units are pF/um and kohm/um. The metal rows below are not these starting
# values but the fit of scripts/check_rc_fit.py to OpenRCX on run 016's routed
# block (107,702 nets). Run 011's fit, 26 to 36% above the start table, was
# used before it, and on run 016 came out 13% heavy on met3 and met4. li1 and
# the vias keep the values above.

# ----------------------------------------------------------------------------
# Slow corner, max rules
# ----------------------------------------------------------------------------
set_layer_rc -corner slow -layer li1  -resistance 9.0983e-02 -capacitance 9.0272e-05
set_layer_rc -corner slow -layer met1 -resistance 1.6926e-03 -capacitance 1.7748e-04
set_layer_rc -corner slow -layer met2 -resistance 1.7136e-03 -capacitance 1.7476e-04
set_layer_rc -corner slow -layer met3 -resistance 2.3410e-04 -capacitance 2.1212e-04
set_layer_rc -corner slow -layer met4 -resistance 2.3334e-04 -capacitance 1.7910e-04

# ----------------------------------------------------------------------------
# Fast corner, min rules
# ----------------------------------------------------------------------------
set_layer_rc -corner fast -layer li1  -resistance 5.1144e-02 -capacitance 7.5579e-05
set_layer_rc -corner fast -layer met1 -resistance 9.5241e-04 -capacitance 1.5243e-04
set_layer_rc -corner fast -layer met2 -resistance 9.6420e-04 -capacitance 1.3451e-04
set_layer_rc -corner fast -layer met3 -resistance 1.2800e-04 -capacitance 1.7867e-04
set_layer_rc -corner fast -layer met4 -resistance 1.2757e-04 -capacitance 1.5086e-04

# ----------------------------------------------------------------------------
# Vias, both corners
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
    set_layer_rc -corner $corner -via mcon -resistance 9.3e-03
    set_layer_rc -corner $corner -via via  -resistance 4.5e-03
    set_layer_rc -corner $corner -via via2 -resistance 3.41e-03
    set_layer_rc -corner $corner -via via3 -resistance 3.41e-03
}

# ----------------------------------------------------------------------------
# Estimates before routing
# ----------------------------------------------------------------------------
# Signals take the mean of met2 and met3, clocks the mean of met3 and met4,
# where the tree is routed, for each corner. set_wire_rc -layers would take
# the technology's values and not the corner tables above.
set_wire_rc -corner slow -signal -resistance 9.7383e-04 -capacitance 1.9344e-04
set_wire_rc -corner slow -clock  -resistance 2.3372e-04 -capacitance 1.9561e-04
set_wire_rc -corner fast -signal -resistance 5.4610e-04 -capacitance 1.5659e-04
set_wire_rc -corner fast -clock  -resistance 1.2778e-04 -capacitance 1.6477e-04
