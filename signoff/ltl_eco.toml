# the J-lead revision, a functional change of the base revision's final database
include = "signoff/ltl_block.toml"
design = "eco/jlead.json"

[vars]
build = "build/jlead"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[decks]
extra_rules = false

# a change of the metal layers alone: every cell of the base layout, fill included, stays as it is, and pins, outline and
# clock tree with it
# the change's sixteen registers are spare flops of the base layout, renamed as the revision's synthesis names them, that now
# join existing clock leaves, so the tree's sinks change by exactly these, each under its spare and its register name
[frozen]
start = "build/ltl/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ring.candidate_q[160]*", "u_ring.staged_q[160]*", "u_ring.g_slot[0].back_q[288]*",
  "u_ring.g_slot[1].back_q[288]*", "u_tracker.lead_fraction*", "u_tracker.last_fraction*",
  "spare_045_sdfrbpq_1_0", "spare_046_sdfrbpq_1_0", "spare_054_sdfrbpq_1_0", "spare_056_sdfrbpq_1_0",
  "spare_069_sdfrbpq_1_0", "spare_074_sdfrbpq_1_0", "spare_075_sdfrbpq_1_0", "spare_080_sdfrbpq_1_0",
  "spare_081_sdfrbpq_1_0", "spare_082_sdfrbpq_1_0", "spare_083_sdfrbpq_1_0", "spare_084_sdfrbpq_1_0",
  "spare_086_sdfrbpq_1_0", "spare_087_sdfrbpq_1_0", "spare_088_sdfrbpq_1_0", "spare_089_sdfrbpq_1_0"]
reason = "the sixteen registers of the change are spare flops, listed under their old and new names, that join existing clock leaves of their groups"

# the requirements allow at most 300 instances added or moved; a change of the metal layers moves none, and the base layers
# above prove that no cell was added or removed, but the counts go by name, so the sixteen renamed spare flops count once
# as removed and once as added
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "cells_resized"
max = 0
