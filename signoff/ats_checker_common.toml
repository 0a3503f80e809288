# ats_checker sign-off modes and patience of the frozen and the ECO level
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
