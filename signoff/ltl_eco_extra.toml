# the DRC deck's extra rules on the J-lead layout, run alone with --only drc
name = "ltl_eco"
include = "signoff/ltl_block.toml"
design = "eco/jlead.json"

[vars]
build = "build/jlead"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[decks]
extra_rules = true
