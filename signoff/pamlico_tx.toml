include = ["signoff/pamlico_tx.limits.toml", "signoff/crossings.toml", "signoff/pamlico_tx.common.toml"]
design = "releases/1.0/design.json"

[files]
synth = "build/synth/pamlico_tx.v"
def = "build/final/pamlico_tx.def"
gds = "build/final/pamlico_tx.gds"
