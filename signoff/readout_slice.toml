include = "signoff/readout_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/readout_slice.v"
def = "build/flow/final/readout_slice.def"
gds = "build/flow/final/readout_slice.gds"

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
