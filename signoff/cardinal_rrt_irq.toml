include = ["signoff/cardinal_rrt.limits.toml", "signoff/cardinal_rrt_common.toml"]
# The interrupt enables of release 1.4, made on metal alone on the routed base
# of release 1.3. The design file points at the patched copy that make
# eco-source writes, so the bench, coverage, mutants and the RTL check run on the patched
# sources, and equivalence compares the layout with the patched RTL's own
# synthesis.
design = "build/eco/src/design_root.json"
patience = 4

[files]
synth = "build/flow/results/asap7/cardinal_rrt/patched/1_2_yosys.v"
odb = "build/flow/results/asap7/cardinal_rrt/irq/6_final.odb"
gds = "build/flow/results/asap7/cardinal_rrt/irq/6_final.gds"

# BASE LAYERS
# Every cell of the signed-off base keeps its master, place and orientation,
# fill included, and the pins and outline stay: only metal and via layers
# change.
[frozen]
start = "build/flow/results/asap7/cardinal_rrt/eco/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change on the spare cells of release 1.3"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
