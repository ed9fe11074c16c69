include = ["signoff/xfb.limits.toml", "signoff/xfb.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/synth/xfb.v"
def = "build/eco/final/xfb.def"
gds = "build/eco/final/xfb.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/sim/macros/xfb_macro_pkg.sv", "build/eco/src/sim/macros/fakeram7_64x256.sv",
    "build/eco/src/sim/macros/xfb_macro_clock_count.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["build/eco/src/sim/macros/xfb_macro_pkg.sv", "build/eco/src/sim/macros/fakeram_32x46.sv",
    "build/eco/src/sim/macros/xfb_macro_clock_count.sv"]

# ECO 1 adds M8 straps and their vias to the routed release database. Only M8 and the
# cuts below and above it (V7, V8) may change; every layer listed here is held as released.
[frozen]
start = "build/flow/final/xfb.def"
keep = ["ports", "netlist", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V9"]
reason = "a metal-only ECO on the supply grid's M8, which carries no signal wire, on the release 1.0 database"
