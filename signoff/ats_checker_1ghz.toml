# ats_checker_1ghz sign-off configuration (follows the implementation)
# The bump feed points are generated from the grade's final DEF (signoff/bump_sources.tcl)
include = ["signoff/ats_checker_1ghz.limits.toml", "signoff/ats_checker_1ghz_bumps.toml", "signoff/ats_checker_models.toml"]
design = "grade/design.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/grade/synth/ats_checker.v"
def = "build/grade/flow/6_final.def"
gds = "build/grade/flow/results/6_final.gds"

# The grade drops into the released slot, so its ports, pin places and order and
# its outline are held to the frozen layout's. Its cells are placed afresh.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.0 GHz grade is laid out afresh within the frozen outline and pins, so that it fits the released slot"
