include = ["signoff/prattle_mc.limits.toml", "signoff/bumps.toml", "signoff/faults.toml", "signoff/prattle_mc_common.toml"]
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/prattle_mc/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# hand-off views of the frozen layout, renewed by make views

[[rebuilt]]
committed = "views/frozen/prattle_mc.lef"
built = "build/handoff/prattle_mc.lef"

[[rebuilt]]
committed = "views/frozen/prattle_mc_*.lib"
built = "build/handoff/prattle_mc_*.lib"

[[rebuilt]]
committed = "views/frozen/prattle_mc.sdc"
built = "build/handoff/prattle_mc.sdc"
