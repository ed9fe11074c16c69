include = ["signoff/xfb.limits.toml", "signoff/xfb.common.toml"]
design = "design.json"

[files]
synth = "build/synth/xfb.v"
def = "build/flow/final/xfb.def"
gds = "build/flow/final/xfb.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv", "sim/macros/xfb_macro_clock_count.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/fakeram_32x46.sv", "sim/macros/xfb_macro_clock_count.sv"]
