# ats_checker sign-off configuration (follows the implementation)
include = "signoff/ats_checker.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/ats_checker.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# own models: the kit's OR each write into the old word or drive X without a chip enable
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["model/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan; in RTL scan_out is tied low and scan_in is unread"
