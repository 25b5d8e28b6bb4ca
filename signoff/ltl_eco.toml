# the J-lead revision, a functional change of the base revision's final database
include = "signoff/ltl_block.toml"
design = "$design"

[vars]
design = "eco/jlead.json"
build = "build/jlead"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[decks]
extra_rules = false

# a change of the metal layers alone: every cell of the base layout, fill included, stays as it is, and pins, outline and
# clock tree with it
# the change's 42 registers are spare flops of the base layout, renamed as the revision's synthesis names them, that now
# join existing clock leaves, so the tree's sinks change by exactly these, each under its spare and its register name
# the spare names follow the base layout, as the change stage lists them in spares_used.txt
[frozen]
start = "build/ltl/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ring.candidate_q[160]*", "u_ring.staged_q[160]*", "u_ring.g_slot[0].back_q[288]*",
  "u_ring.g_slot[1].back_q[288]*", "u_tracker.lead_fraction*", "u_tracker.last_fraction*", "u_tracker.lead_low*",
  "u_tracker.last_low*", "u_tracker.lead_centre_product*", "u_tracker.last_centre_product*", "spare_006_sdfrbpq_1_0",
  "spare_018_sdfrbpq_1_0", "spare_075_sdfrbpq_1_0", "spare_076_sdfrbpq_1_0", "spare_077_sdfrbpq_1_0",
  "spare_078_sdfrbpq_1_0", "spare_079_sdfrbpq_1_0", "spare_083_sdfrbpq_1_0", "spare_084_sdfrbpq_1_0",
  "spare_085_sdfrbpq_1_0", "spare_086_sdfrbpq_1_0", "spare_087_sdfrbpq_1_0", "spare_088_sdfrbpq_1_0",
  "spare_089_sdfrbpq_1_0", "spare_091_sdfrbpq_1_0", "spare_092_sdfrbpq_1_0", "spare_093_sdfrbpq_1_0",
  "spare_094_sdfrbpq_1_0", "spare_095_sdfrbpq_1_0", "spare_096_sdfrbpq_1_0", "spare_097_sdfrbpq_1_0",
  "spare_098_sdfrbpq_1_0", "spare_099_sdfrbpq_1_0", "spare_101_sdfrbpq_1_0", "spare_102_sdfrbpq_1_0",
  "spare_103_sdfrbpq_1_0", "spare_104_sdfrbpq_1_0", "spare_105_sdfrbpq_1_0", "spare_106_sdfrbpq_1_0",
  "spare_111_sdfrbpq_1_0", "spare_112_sdfrbpq_1_0", "spare_113_sdfrbpq_1_0", "spare_114_sdfrbpq_1_0",
  "spare_115_sdfrbpq_1_0", "spare_116_sdfrbpq_1_0", "spare_121_sdfrbpq_1_0", "spare_122_sdfrbpq_1_0",
  "spare_123_sdfrbpq_1_0", "spare_124_sdfrbpq_1_0", "spare_125_sdfrbpq_1_0", "spare_132_sdfrbpq_1_0",
  "spare_133_sdfrbpq_1_0"]
reason = "the 42 registers of the change are spare flops, listed under their old and new names, that join existing clock leaves of their groups"

# the requirements allow at most 300 instances added or moved; a change of the metal layers moves none, and the base layers
# above prove that no cell was added or removed, but the counts go by name, so the 42 renamed spare flops count once
# as removed and once as added
[[goal]]
figure = "cells_added"
max = 42

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 42

[[goal]]
figure = "cells_resized"
max = 0
