include = ["signoff/pamlico_tx.limits.toml", "signoff/crossings.toml", "signoff/crossings_eco1.toml", "signoff/pamlico_tx.common.toml", "signoff/frozen_eco1.toml"]
design = "eco/design.json"

# -D synth=... -D layout=... runs the patched bench on other netlists
[vars]
synth = "build/eco1/synth/pamlico_tx.v"
layout = "build/eco1/final"

[files]
synth = "$synth"
def = "$layout/pamlico_tx.def"
gds = "$layout/pamlico_tx.gds"

# What the ECO may change, from its patch (227 cells, 258 removed), the 51
# spare groups (867 cells) and the trial ECO, which added 1,123 cells and
# rerouted 1,110 nets. Nothing of the release may be resized or moved.
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 280

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1250
