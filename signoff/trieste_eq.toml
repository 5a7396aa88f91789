include = ["signoff/trieste_eq.limits.toml", "signoff/trieste_eq.power.toml", "signoff/trieste_eq_common.toml"]
design = "designs/trieste_eq.json"
patience = 4

[files]
synth = "build/trieste_eq/results/asap7/trieste_eq/base/1_2_yosys.v"
odb = "build/trieste_eq/results/asap7/trieste_eq/base/6_final.odb"
gds = "build/trieste_eq/results/asap7/trieste_eq/base/6_final.gds"
