# bench, coverage and mutants of the J-lead revision without the runs of the locked cases in tests/locked_misses.txt, which
# fail by design; make passing-runs-check writes the design file and runs this with --only bench,coverage,mutants
name = "ltl_eco_passing"
include = "signoff/ltl_block.toml"
design = "$design"

[vars]
design = "build/jlead/design_passing.json"
build = "build/jlead"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[decks]
extra_rules = false
