include = ["signoff/zapala_srp.limits.toml", "signoff/zapala_srp.common.toml", "build/zapala_srp_eco/frozen.toml"]
design = "eco/design.json"

# Release 1.1
# The gate-level runs read the patched RTL's netlist, and the equivalence
# check compares the ECO layout with it. The frozen table, which starts
# from release 1.0's final database, and the goals on the cells added and
# removed and the nets rerouted come from the ECO's log (make eco-log).
[files]
synth = "build/zapala_srp_eco/1_synth.v"
odb = "build/zapala_srp_eco/6_final.odb"
gds = "build/zapala_srp_eco/6_final.gds"

# No cell of release 1.0 moves
[[goal]]
figure = "cells_moved"
max = 0

# No cell of release 1.0 changes size
[[goal]]
figure = "cells_resized"
max = 0
