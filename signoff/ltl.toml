include = "signoff/ltl_block.toml"
design = "$design"

[vars]
design = "design.json"
build = "build/ltl"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# the latch-up part of the extra rules takes 4 h 27 min on one core on this die; the release bar leaves the extra rules
# out above 10,000 cells, so they run on their own (signoff/ltl_extra.toml)
[decks]
extra_rules = false
