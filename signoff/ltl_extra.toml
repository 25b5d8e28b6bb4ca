# the DRC deck's extra rules on the base layout, run alone with --only drc
name = "ltl"
include = "signoff/ltl_block.toml"
design = "design.json"

[vars]
build = "build/ltl"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[decks]
extra_rules = true
