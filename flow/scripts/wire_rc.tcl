# ----------------------------------------------------------------------------
# wire_rc.tcl : wire parasitics fitted to the sign-off extraction
# ----------------------------------------------------------------------------

# Units are kohm and pF per micron of wire, and kohm per via cut. The slow
# corner's capacitance is that of the maximum RC extraction (nominal plus
# 12%), the fast corner's that of the minimum (nominal less 12%). Wire
# resistance is not scaled between corners. Fitted on the routed database
# of run 08, as recorded in run 09.

# ---------------------------------------------------------------
# Routing layers, for global route estimates
# ---------------------------------------------------------------

set_layer_rc -corner slow -layer Metal1 -resistance 6.891e-4 -capacitance 1.790e-4 ;# 284 mm routed, narrower than the others
set_layer_rc -corner slow -layer Metal2 -resistance 4.387e-4 -capacitance 1.845e-4 ;# 1,538 mm routed, vertical
set_layer_rc -corner slow -layer Metal3 -resistance 4.409e-4 -capacitance 2.213e-4 ;# 2,481 mm routed, horizontal
set_layer_rc -corner slow -layer Metal4 -resistance 4.374e-4 -capacitance 1.894e-4 ;# 952 mm routed, vertical
set_layer_rc -corner slow -layer Metal5 -resistance 4.398e-4 -capacitance 2.320e-4 ;# 2,046 mm routed, 2.7 times the platform's C

set_layer_rc -corner fast -layer Metal1 -resistance 6.891e-4 -capacitance 1.406e-4 ;# slow value times 0.88 / 1.12
set_layer_rc -corner fast -layer Metal2 -resistance 4.387e-4 -capacitance 1.450e-4 ;# slow value times 0.88 / 1.12
set_layer_rc -corner fast -layer Metal3 -resistance 4.409e-4 -capacitance 1.739e-4 ;# slow value times 0.88 / 1.12
set_layer_rc -corner fast -layer Metal4 -resistance 4.374e-4 -capacitance 1.488e-4 ;# slow value times 0.88 / 1.12
set_layer_rc -corner fast -layer Metal5 -resistance 4.398e-4 -capacitance 1.823e-4 ;# slow value times 0.88 / 1.12

# ---------------------------------------------------------------
# Vias
# ---------------------------------------------------------------

# The extraction counts 20 ohm a cut on Via1 to Via4, ten times the
# platform's value, which dominates the resistance of nets under 30 um
foreach corner {slow fast} {
  set_layer_rc -corner $corner -via Via1    -resistance 2.0e-2 ;# fitted, 20.1 ohm a cut
  set_layer_rc -corner $corner -via Via2    -resistance 2.0e-2 ;# fitted, 20.1 ohm a cut
  set_layer_rc -corner $corner -via Via3    -resistance 2.0e-2 ;# fitted, 20.1 ohm a cut
  set_layer_rc -corner $corner -via Via4    -resistance 2.0e-2 ;# fitted, 20.1 ohm a cut
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-3 ;# technology LEF value, not routed
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2e-3 ;# technology LEF value, not routed
}

# ---------------------------------------------------------------
# Placement estimates
# ---------------------------------------------------------------

# Steiner lengths are scaled up to the routed detours around the banks.
# Resistance is fitted to the Elmore delay of nets over 30 um, where it
# matters, rather than to the total, which vias dominate.
set_wire_rc -corner slow -signal -resistance 1.005e-3 -capacitance 2.425e-4 ;# nets over 30 um, by sums
set_wire_rc -corner slow -clock  -resistance 1.339e-3 -capacitance 2.217e-4 ;# clock nets over 30 um, by sums
set_wire_rc -corner fast -signal -resistance 1.005e-3 -capacitance 1.905e-4 ;# slow value times 0.88 / 1.12
set_wire_rc -corner fast -clock  -resistance 1.339e-3 -capacitance 1.742e-4 ;# slow value times 0.88 / 1.12
