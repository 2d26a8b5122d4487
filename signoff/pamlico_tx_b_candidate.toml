include = ["signoff/pamlico_tx_b.limits.toml", "signoff/crossings_b.toml", "signoff/crossings_eco1.toml", "signoff/pamlico_tx_b.common.toml"]
design = "tb/candidate/design.json"

# Revision B with the candidate top testbench in place of the locked one:
# the same limits, layout and files, and no extra testbench, so that mutants
# count the top testbench alone as at a release.
[vars]
stage = "final"

[files]
synth = "build/b/synth/pamlico_tx.v"
def = "build/b/$stage/pamlico_tx.def"
gds = "build/b/final/pamlico_tx.gds"
