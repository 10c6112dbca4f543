# Zapala-SRP wire parasitics

# Every value was measured on the routed chip of r13 against the sign-off
# extraction at the typical corner (kit rules, 20 ohm on Via1 to Via4).
# Layer values are a least-squares fit of each net's extracted R and C to
# its global-route length on each layer and its global-route cuts, so they
# give what estimate_parasitics -global_routing should read rather than
# the drawn values. The global routes count about twice the Via1 cuts of
# the detailed routes and fewer Via2 cuts, which is why the fitted cut
# resistances differ from the sign-off's 20 ohm. Wire resistance is the
# extraction rules' 0.44 ohm/um on Metal2 to Metal5 and 0.6875 on Metal1.
#
# The wire values serve the placement estimate. Capacitance is the
# extracted total over the Steiner length of each class. Resistance is
# fitted to timing: 1.0 ohm/um puts the mean estimated latency of each
# core group within 0.05 ns of the extraction at slow and fast, and
# 1.41 ohm/um (capacitance-weighted) does the same for the mean setup
# slack of the 500 worst endpoints. Long nets run on Metal4 and Metal5
# with few cuts, so both lie well below the per-net average of about
# 2 ohm/um.
#
# No margin is kept. A single net's extracted capacitance still lies up to
# 30% either side of the fit, and the repair margins must cover that.

# Corner scaling
# The sign-off extraction scales capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one, so the estimates do the same.
foreach corner [sta::scenes] {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

  # Routing layers
  # Metal1 holds no global route, so it takes the Metal2 capacitance.
  set_layer_rc -corner $corner -layer Metal1 -resistance 6.875e-4 -capacitance [expr {1.291e-4 * $scale}]
  set_layer_rc -corner $corner -layer Metal2 -resistance 4.4e-4 -capacitance [expr {1.291e-4 * $scale}]
  set_layer_rc -corner $corner -layer Metal3 -resistance 4.4e-4 -capacitance [expr {1.505e-4 * $scale}]
  set_layer_rc -corner $corner -layer Metal4 -resistance 4.4e-4 -capacitance [expr {1.561e-4 * $scale}]
  set_layer_rc -corner $corner -layer Metal5 -resistance 4.4e-4 -capacitance [expr {1.695e-4 * $scale}]

  # Cuts
  set_layer_rc -corner $corner -via Via1 -resistance 16.9e-3
  set_layer_rc -corner $corner -via Via2 -resistance 11.7e-3
  set_layer_rc -corner $corner -via Via3 -resistance 19.2e-3
  set_layer_rc -corner $corner -via Via4 -resistance 20.4e-3
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2e-3

  # Placement estimate
  set_wire_rc -corner $corner -signal -resistance 1.41e-3 -capacitance [expr {1.802e-4 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 1.0e-3 -capacitance [expr {1.593e-4 * $scale}]
}
