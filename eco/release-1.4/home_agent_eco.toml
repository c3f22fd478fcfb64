include = ["signoff/home_agent.limits.toml", "signoff/home_agent.sources.toml", "signoff/home_agent.common.toml"]
design = "build/eco/src/design.json"

# The layout judged: the ECO'd top, or with -D layout=build/flow/home_agent the base, on which the patched bench
# must fail
[vars]
layout = "build/eco/home_agent"

[files]
synth = "build/eco/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# FROZEN
# The ECO changes wires and vias of M1 to M6 alone: spare cells are wired in on M2 to M4, and the detailed router
# reaches their pins on M1 and may move the wires next to the new ones.
[frozen]
start = "build/flow/home_agent/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the third stepping: an acknowledge for an entry past the tracker is error 5, wired from spare cells of clusters 2 and 8 in the metal and via layers alone"

# GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 26 nets whose pins the patch changes, and two neighbours that the detailed router moved to make room
# (_03266_ and _13402_, development run). Routing repeats exactly at a fixed thread count.
[[goal]]
figure = "nets_rerouted"
max = 28
