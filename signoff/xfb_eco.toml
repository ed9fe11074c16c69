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

# ECO 1 adds a pair of M8 straps over the descriptor banks, with their vias, to the routed
# release database. Every layer is held for every signal and clock net. The supply nets
# may change on M8 and in the cuts V7 and V8, whose vias also land on the M7 and M9
# straps; the check cannot hold their other layers, which the grid, IR, routing, DRC and
# LVS checks judge.
[frozen]
start = "build/flow/final/xfb.def"
keep = ["ports", "netlist", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["VDD", "VSS"]
reason = "a metal-only ECO of the supply grid on M8 over the descriptor banks, on the release 1.0 database"
