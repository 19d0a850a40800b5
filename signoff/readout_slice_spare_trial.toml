include = "signoff/readout_slice_spare.limits.toml"
design = "spare/design.json"

[vars]
release = "build/spare/flow/final"
trial = "build/spare_trial/final"

[files]
def = "$trial/readout_slice.def"
gds = "$trial/readout_slice.gds"

# RELEASE 1.4
[frozen]
start = "$release/readout_slice.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the trial is a metal-only change of release 1.4's routed layout, which keeps every cell, fill included, in its place and with its type, and release 1.4's ports, pins and outline"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spare/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spare/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/spare/capture.sdc"]
