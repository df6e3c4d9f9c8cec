include = ["signoff/cardinal_rrt.limits.toml", "signoff/cardinal_rrt_common.toml"]
design = "design.json"
# About 100,000 cells and seven macros, flat: every tool gets four times its
# default time.
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/cardinal_rrt/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/cardinal_rrt/$variant/6_final.odb"
gds = "build/flow/results/asap7/cardinal_rrt/$variant/6_final.gds"

