# ats_checker sign-off configuration of the ECO level (follows the implementation)
# The outline, pins and power mesh stay as frozen, so the bump feed points of the frozen layout hold here too
include = ["signoff/ats_checker.limits.toml", "signoff/ats_checker_bumps.toml", "signoff/ats_checker_common.toml", "signoff/ats_checker_models.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/ats_checker.v"
def = "build/eco/flow/results/6_final.def"
gds = "build/eco/flow/results/6_final.gds"

# The ECO is a script on the frozen routed database (eco/eco_place_route.tcl). Only new
# and resized cells move there; the cells listed are frozen gates that the patch left
# without loads, which the script removes. The list is written by make eco-frozen-except.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "u_egress._2565_",
    "u_egress._2612_",
    "u_egress._2613_",
    "u_regs._2818_",
]
reason = "gates of the frozen logic that the poisoned-fill patch leaves without loads are removed by the ECO script: the gate at the fill event register's input, whose cone the ECO copies whole, and three gates of the egress unit in front of two registers whose inputs the patch changes"

# The specification's bound on the late change: at most 2% of the frozen
# instances added, removed, resized or moved
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2
