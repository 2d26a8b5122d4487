include = ["signoff/pamlico_tx_b.limits.toml", "signoff/crossings_b.toml", "signoff/crossings_eco1.toml", "signoff/pamlico_tx_b.common.toml"]
design = "design.json"

# Revision B, to be released as 2.0: the release 1.2 function in a smaller
# die, the top pamlico_tx as in every release, under its own locked limits.
# Its layout stages write build/b/STAGE/; the freeze trial is the routed
# database of build/b/route (signoff run ... -D stage=route --only power).
[vars]
stage = "final"

[files]
synth = "build/b/synth/pamlico_tx.v"
def = "build/b/$stage/pamlico_tx.def"
gds = "build/b/final/pamlico_tx.gds"

# pin-level runs beside the locked bench: SPI at the edges of the start-up
# window, and tone-map writes while a frame is open
[[extra_bench]]
top = "pamlico_extra_tb"
files = ["tests/extra/pamlico_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=start +seed=1", "+test=start +seed=2", "+test=maps +seed=1"]
