include = ["signoff/prattle_mc.limits.toml", "signoff/bumps.toml", "signoff/prattle_mc_common.toml"]
design = "eco/design.json"
patience = 4

[vars]
results = "build/eco/flow/results/asap7/prattle_mc/base"

# The reference of the equivalence check is the patched RTL, synthesized.
[files]
synth = "build/flow/results/asap7/prattle_mc/eco/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The change adds gates and rewires the tag compare, so logic and netlist
# differ by design. Nothing that was placed moves, and the tree, pins and
# outline stay.
[frozen]
start = "build/flow/results/asap7/prattle_mc/base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# each directed case of the change fails on the frozen compare

[[fault]]
name = "frozen_compare"
patch = "eco/faults/frozen_compare.patch"
fails = "bench:run/test=axi_faults"

[[fault]]
name = "frozen_compare_held"
patch = "eco/faults/frozen_compare_held.patch"
fails = "bench:run/test=axi_faults"

# hand-off views, renewed by make views from the changed design

[[rebuilt]]
committed = "views/prattle_mc.lef"
built = "build/eco/handoff/prattle_mc.lef"

[[rebuilt]]
committed = "views/prattle_mc_*.lib"
built = "build/eco/handoff/prattle_mc_*.lib"

[[rebuilt]]
committed = "views/prattle_mc.sdc"
built = "build/eco/handoff/prattle_mc.sdc"
