include = ["signoff/pamlico_tx.limits.toml", "signoff/crossings.toml", "signoff/crossings_eco1.toml", "signoff/pamlico_tx.common.toml"]
design = "eco/1.2/design.json"

# The reference of equivalence and of the netlist simulation is the patched
# 1.2 copy built like the release 1.1 synthesis (make reference-1.2).
# -D synth=... -D layout=... runs the release 1.2 bench on other netlists.
[vars]
synth = "build/eco2/reference/pamlico_tx.v"
layout = "build/eco2/final"

[files]
synth = "$synth"
def = "$layout/pamlico_tx.def"
gds = "$layout/pamlico_tx.gds"

[frozen]
start = "build/eco1/final/pamlico_tx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "Release 1.2 is a metal-only ECO on the signed-off release 1.1 database. It rewires spare cells, so every cell keeps its master and place, and only wires, vias and metal fill may change."

# No cell may be added, removed, resized or moved. The trial ECO changed 13
# nets (three new, six tapped or left by a load, four spare tie nets) and
# held every other net while it routed them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 13
