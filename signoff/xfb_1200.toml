include = ["signoff/xfb_1200.limits.toml"]
design = "design.json"
# the four shift-group clocks are offsets of one tester clock
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/synth/xfb.v"
def = "build/flow/final/xfb.def"
gds = "build/flow/final/xfb.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/xfb_macro_pkg.sv", "sim/macros/fakeram7_64x256.sv", "sim/macros/xfb_macro_clock_count.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/xfb_macro_pkg.sv", "sim/macros/fakeram_32x46.sv", "sim/macros/xfb_macro_clock_count.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xfb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xfb_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xfb_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/xfb_bist.sdc"]

# The W register bytes of each lane group take a clock delay in front of their group's
# gate, set by the flow's ECO stage on the extracted wires so that the ready ports' setup
# into the bytes and the bytes' setup to axi_wdata balance (the specification's clock
# section); they are clocked apart from the other port registers for their pins' timing.
[[timing.offset]]
name = ["u_write_path.g_lane*.u_combine_lane.wdata*"]
reason = "W register bytes clocked later than the port registers' mean by the delay that balances the setup of axi_awready and axi_wready into them against their setup to axi_wdata; the integration notes give the delay"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[power]
workload = "test=workload"
# SRAMs by the rule of 4 pJ an access, 4.8 mW for an access every cycle at 1.2 GHz,
# scaled by the access rate of the workload's window of steady writing: primitive buffers
# 50% (2.4 mW), vertex caches 16.5% (0.792 mW), descriptor banks 0.5% (0.024 mW), 12.82 mW
# for the ten. At the grade the views charge the primitive buffers 1.663 mW at the least
# (run 20's power table; 1.694 in run 16's) and the vertex caches 0.623 to 0.640 mW.
# macro_mw tops up every instance of a type by that type's largest shortfall, so that no
# macro is counted below its rule figure: 2.4 - 1.663 mW on fakeram7_64x256. The views of
# fakeram_32x46 (0.138 mW) exceed 0.024 mW, so it takes no macro_mw.
macro_mw.fakeram7_64x256 = 0.737
# Bumps of the 50 um array, each on a 20 um pad that feeds every M9 strap of its net
# under it, each rail at its own worst offset (given at the end of its line) of the IR
# script's sweep on the sign-off load of the layout being signed off. Both lines are
# written by `make ir-feed-sources` and judged by `make ir-feed-check`. Both were last
# written from release 1.2's layout (run 15) and its power table, and the check has held
# them against the layouts of releases 2.0 and 2.1 since.
sources.VDD = [["M9", 33.280, 45.000], ["M9", 33.280, 47.000], ["M9", 33.280, 49.000], ["M9", 33.280, 51.000], ["M9", 33.280, 53.000], ["M9", 33.280, 55.000], ["M9", 33.280, 57.000], ["M9", 33.280, 59.000], ["M9", 33.280, 61.000], ["M9", 33.280, 63.000], ["M9", 33.280, 65.000], ["M9", 84.480, 1.071], ["M9", 84.480, 3.071], ["M9", 84.480, 5.071], ["M9", 84.480, 7.071], ["M9", 84.480, 9.071], ["M9", 84.480, 11.071], ["M9", 84.480, 13.071], ["M9", 84.480, 95.000], ["M9", 84.480, 97.000], ["M9", 84.480, 99.000], ["M9", 84.480, 101.000], ["M9", 84.480, 103.000], ["M9", 84.480, 105.000], ["M9", 84.480, 107.000], ["M9", 84.480, 109.000], ["M9", 84.480, 111.000], ["M9", 84.480, 113.000], ["M9", 84.480, 115.000], ["M9", 135.680, 45.000], ["M9", 135.680, 47.000], ["M9", 135.680, 49.000], ["M9", 135.680, 51.000], ["M9", 135.680, 53.000], ["M9", 135.680, 55.000], ["M9", 135.680, 57.000], ["M9", 135.680, 59.000], ["M9", 135.680, 61.000], ["M9", 135.680, 63.000], ["M9", 135.680, 65.000], ["M9", 186.880, 1.071], ["M9", 186.880, 3.071], ["M9", 186.880, 5.071], ["M9", 186.880, 7.071], ["M9", 186.880, 9.071], ["M9", 186.880, 11.071], ["M9", 186.880, 13.071], ["M9", 186.880, 95.000], ["M9", 186.880, 97.000], ["M9", 186.880, 99.000], ["M9", 186.880, 101.000], ["M9", 186.880, 103.000], ["M9", 186.880, 105.000], ["M9", 186.880, 107.000], ["M9", 186.880, 109.000], ["M9", 186.880, 111.000], ["M9", 186.880, 113.000], ["M9", 186.880, 115.000], ["M9", 238.080, 45.000], ["M9", 238.080, 47.000], ["M9", 238.080, 49.000], ["M9", 238.080, 51.000], ["M9", 238.080, 53.000], ["M9", 238.080, 55.000], ["M9", 238.080, 57.000], ["M9", 238.080, 59.000], ["M9", 238.080, 61.000], ["M9", 238.080, 63.000], ["M9", 238.080, 65.000], ["M9", 225.280, 45.000], ["M9", 225.280, 47.000], ["M9", 225.280, 49.000], ["M9", 225.280, 51.000], ["M9", 225.280, 53.000], ["M9", 225.280, 55.000], ["M9", 225.280, 57.000], ["M9", 225.280, 59.000], ["M9", 225.280, 61.000], ["M9", 225.280, 63.000], ["M9", 225.280, 65.000]]  # bump offset 35, 55 um
sources.VSS = [["M9", 43.480, 45.000], ["M9", 43.480, 47.000], ["M9", 43.480, 49.000], ["M9", 43.480, 51.000], ["M9", 43.480, 53.000], ["M9", 43.480, 55.000], ["M9", 43.480, 57.000], ["M9", 43.480, 59.000], ["M9", 43.480, 61.000], ["M9", 43.480, 63.000], ["M9", 43.480, 65.000], ["M9", 94.680, 1.071], ["M9", 94.680, 3.071], ["M9", 94.680, 5.071], ["M9", 94.680, 7.071], ["M9", 94.680, 9.071], ["M9", 94.680, 11.071], ["M9", 94.680, 13.071], ["M9", 94.680, 95.000], ["M9", 94.680, 97.000], ["M9", 94.680, 99.000], ["M9", 94.680, 101.000], ["M9", 94.680, 103.000], ["M9", 94.680, 105.000], ["M9", 94.680, 107.000], ["M9", 94.680, 109.000], ["M9", 94.680, 111.000], ["M9", 94.680, 113.000], ["M9", 94.680, 115.000], ["M9", 145.880, 45.000], ["M9", 145.880, 47.000], ["M9", 145.880, 49.000], ["M9", 145.880, 51.000], ["M9", 145.880, 53.000], ["M9", 145.880, 55.000], ["M9", 145.880, 57.000], ["M9", 145.880, 59.000], ["M9", 145.880, 61.000], ["M9", 145.880, 63.000], ["M9", 145.880, 65.000], ["M9", 197.080, 1.071], ["M9", 197.080, 3.071], ["M9", 197.080, 5.071], ["M9", 197.080, 7.071], ["M9", 197.080, 9.071], ["M9", 197.080, 11.071], ["M9", 197.080, 13.071], ["M9", 184.280, 1.071], ["M9", 184.280, 3.071], ["M9", 184.280, 5.071], ["M9", 184.280, 7.071], ["M9", 184.280, 9.071], ["M9", 184.280, 11.071], ["M9", 184.280, 13.071], ["M9", 197.080, 95.000], ["M9", 197.080, 97.000], ["M9", 197.080, 99.000], ["M9", 197.080, 101.000], ["M9", 197.080, 103.000], ["M9", 197.080, 105.000], ["M9", 197.080, 107.000], ["M9", 197.080, 109.000], ["M9", 197.080, 111.000], ["M9", 197.080, 113.000], ["M9", 197.080, 115.000], ["M9", 184.280, 95.000], ["M9", 184.280, 97.000], ["M9", 184.280, 99.000], ["M9", 184.280, 101.000], ["M9", 184.280, 103.000], ["M9", 184.280, 105.000], ["M9", 184.280, 107.000], ["M9", 184.280, 109.000], ["M9", 184.280, 111.000], ["M9", 184.280, 113.000], ["M9", 184.280, 115.000]]  # bump offset 45, 5 um

# one stream is limited by its buffer port to a triangle in six cycles
[[goal]]
figure = "bench_single_stream_cycles_per_triangle"
max = 6.0

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_awsize", "axi_awburst", "axi_awlock", "axi_wstrb"]
reason = "addresses are 32-byte aligned, bursts are at most four beats, and size, burst type, lock and strobes are fixed by the interface"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "axi_bresp[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, and only SLVERR and DECERR (bit 1) count as response errors"

# functional and bist modes: the crossings between core_clk and fabric_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "bist"]
reason = "each reset pin reaches only the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.synchronized"]
modes = ["func", "bist"]
reason = "the core domain's reset state is passed to the front end through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start", "bist_mode"]
reason = "asynchronous pins of the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_registers.acknowledge"]
reason = "four-phase request and acknowledge of the register crossing"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_wdata", "u_ahb_slave.request_write"]
reason = "held stable from before the request rises until the acknowledge has fallen, and copied in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_rdata", "u_registers.response_error"]
reason = "held stable from before the acknowledge rises until the request has fallen, and read in the fabric domain only after the synchronized acknowledge"

# test modes: the reset pins drive the flops through the bypass
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed so that the tester controls reset; the pins are held high in shift and capture"
