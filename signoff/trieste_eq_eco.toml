# The top with the crossing reset ECO on the frozen top's routed database
# (flow/eco.mk). It keeps the frozen top's name, so its limits, pending list
# and record are the same.
name = "trieste_eq"
include = ["signoff/trieste_eq.limits.toml", "signoff/trieste_eq.power.toml", "signoff/trieste_eq_common.toml"]
design = "build/eco/source/trieste_eq.json"
patience = 4

[files]
synth = "build/trieste_eq/results/asap7/trieste_eq/eco/1_2_yosys.v"
odb = "build/trieste_eq/results/asap7/trieste_eq/eco/6_final.odb"
gds = "build/trieste_eq/results/asap7/trieste_eq/eco/6_final.gds"

# The ECO adds two tie cells and reroutes three nets. Every other cell, the
# clock tree and the pins stay where the frozen route left them.
[frozen]
start = "build/trieste_eq/results/asap7/trieste_eq/base/5_2_route.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
