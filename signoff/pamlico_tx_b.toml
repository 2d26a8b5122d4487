include = ["signoff/pamlico_tx.limits.toml", "signoff/crossings.toml", "signoff/crossings_eco1.toml", "signoff/pamlico_tx.common.toml"]
design = "design.json"

# The main line: the release 1.2 function as plain RTL, the top pamlico_tx
# as in every release. It takes the locked limits of pamlico_tx until
# revision B's own are locked. The main line has a synthesis but no layout
# yet, so only the function and logic checks can run on it.
[files]
synth = "build/main/synth/pamlico_tx.v"
def = "build/main/final/pamlico_tx.def"
gds = "build/main/final/pamlico_tx.gds"
