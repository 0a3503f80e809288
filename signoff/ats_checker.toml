# ats_checker sign-off configuration (follows the implementation)
# The bump feed points are generated from the final DEF (signoff/bump_sources.tcl)
include = ["signoff/ats_checker.limits.toml", "signoff/ats_checker_bumps.toml", "signoff/ats_checker_common.toml", "signoff/ats_checker_models.toml"]
design = "design.json"

[files]
synth = "build/synth/ats_checker.v"
def = "build/flow/6_final.def"
gds = "build/flow/results/6_final.gds"
