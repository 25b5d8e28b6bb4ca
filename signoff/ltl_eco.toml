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

# floorplan, pins, macros, placement and clock tree of the base layout
# the new registers join existing clock leaves, so the tree's sinks change by exactly these
[frozen]
start = "build/ltl/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ring.candidate_q[160]*", "u_ring.staged_q[160]*", "u_ring.g_slot[0].back_q[288]*", "u_ring.g_slot[1].back_q[288]*",
  "u_tracker.lead_fraction*", "u_tracker.last_fraction*"]
reason = "the sixteen registers of the change join existing clock leaves of their groups"

# at most 300 instances added or moved; placement is frozen, so no base cell moves and the added cells are the whole count
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0
