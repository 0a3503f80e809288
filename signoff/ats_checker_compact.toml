# ats_checker_compact sign-off configuration (follows the implementation)
# The bump feed points are generated from the derivative's final DEF (signoff/bump_sources.tcl)
include = ["signoff/ats_checker_compact.limits.toml", "signoff/ats_checker_compact_bumps.toml", "signoff/ats_checker_models.toml"]
design = "compact/design.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/func_compact.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/compact/synth/ats_checker.v"
def = "build/compact/flow/6_final.def"
gds = "build/compact/flow/results/6_final.gds"

# The derivative takes the root-port slot of the next floorplan, whose
# neighbours route to the frozen ports: each port keeps its edge and its
# order along it, while the outline and the pins' places along the edges are
# new. Its cells are placed afresh.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative is laid out afresh in a smaller outline, with every port on its frozen edge and in the frozen order along it"
