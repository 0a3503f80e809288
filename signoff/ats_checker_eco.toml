# ats_checker sign-off configuration of the ECO level (follows the implementation)
# The outline, pins and power mesh stay as frozen, so the bump feed points of the frozen layout hold here too
include = ["signoff/ats_checker.limits.toml", "signoff/ats_checker_bumps.toml", "signoff/ats_checker_common.toml"]
design = "eco/design.json"

# [files] and [frozen] name the ECO stage's database and are added with it
