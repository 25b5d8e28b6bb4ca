# bench, coverage and mutants of the base revision without the runs of the locked cases in tests/locked_misses.txt, which
# fail by design; make passing-runs-check writes the design file and runs this with --only bench,coverage,mutants
name = "ltl_passing"
include = "signoff/ltl_block.toml"
design = "$design"

[vars]
design = "build/ltl/design_passing.json"
build = "build/ltl"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[decks]
extra_rules = false
