# Bunbury-XFB

Bunbury-XFB is the transform-feedback primitive re-splitter of a desktop GPU. It takes
tessellated triangle strips from the domain-shader stage as 256-bit vertex beats, cuts
them into whole triangles, repeats the two trailing vertices across every join and
restart, and writes each triangle to up to four transform-feedback streams in memory
through one AXI4 write master, to every enabled stream or to none. Stream bases, sizes
and counters sit behind an AHB-Lite slave on the fabric clock, and a memory BIST
controller covers the ten SRAM macros, each clocked through its own clock gate only
when it is accessed. The block is one flat ASAP7 level, `xfb`, at 1.0 GHz, hardened
once and placed eight times on the chip.

![release layout](runs/images/final.png)

The picture is the final layout of the release run, run 08 (`make picture`). The north
band holds the input register, the write-combining lanes and the pins of the vertex
link and the AXI channel; below it each of the four stripes holds its stream's
partial-primitive buffer above its vertex cache.

## Status

Release 1.0 is **signed off**. It was made from a clean checkout of commit `904555b`:
`make signoff` (the layout, the whole `signoff run` and every own check on the final
layout), `make handoff`, then `signoff run signoff/xfb.toml --release`. Both sign-off
runs ended in SIGNOFF PASS, every own check passed, and all figures below come from
that run, run 08 (*run record 08*). Run 07, the first clean-checkout run after the SRAM
clock gating, gave the same layout and figures. Commits after `904555b` change only
the simulator's variables in `tools/`, the test scripts and make files, and the documents.

| target | limit | measured, run 08 | where |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | +58.3 ps (func and bist) | sign-off `slack` |
| hold at FF, every mode | 8 ps uncertainty, slack >= 0 | +6.0 ps worst (capture) | sign-off `slack` |
| fabric clock | 500 MHz, asynchronous | met, crossings listed and checked | sign-off `slack`, `crossings` |
| scan shift | 200 MHz, four groups offset by a quarter period | setup +273.1 ps, hold +6.1 ps | sign-off `slack` |
| shift-group clock skew | 80 ps | 35.9 ps at SS, 28.7 ps at FF | `make shift-skew` |
| chains | 16, four per group, lengths within 5% | 978 to 1,023 flops, 4.6% | `make scan-chains` |
| outline | frozen 243.648 x 152.28 um die | 37,103 um2, starting utilization 54.2% | sign-off `goals`, floorplan check |
| routing layers | signal on M1 to M7 | no signal wire on M8 or M9 | sign-off `routing` |
| SLVT share | at most 25% of instances | 2.2% | `scripts/count_vt.py` |
| static IR, functional workload | 2.4% per rail | VDD 1.33%, VSS 1.20% | sign-off `ir` |
| static IR at 1.25 times, both loads | 3% per rail | functional 1.48% / 1.55%, shift 1.29% / 1.54% | `make ir-drop` |
| power of the workload at TT | none | 38.5 mW | sign-off `power` |
| rate on long strips of four-beat vertices | one triangle in 12 cycles | 12.000 | bench run `workload` |
| last input beat to first write beat | at most 12 cycles | 11 | bench run `latency` |
| one stream | one triangle in 6 cycles | 6.000 | bench run `single_stream` |
| size | about 48,000 placed instances (plan) | 51,929 standard cells, 8% over the plan | `scripts/cell_parts.py` |
| DRC, LVS | no class beyond a stock block's | clean | sign-off `drc`, `lvs` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.6%, 99.7%; 93%, 90% | sign-off `coverage`, `mutants` |
| memory BIST, chain shift on the release netlist | pass | pass, with and without injected faults | `make bist-netlist`, `make scan-shift` |

Paths through the SRAMs rest on the kit's typical-only SRAM timing views, so their
figures are estimates.

## Hand-off

`make handoff` writes the views into `build/handoff/` from the final database: the
merged GDS, the LEF, Liberty at SS, TT and FF, the scan-inserted netlist with its chain
and group table, SPEF, one resolved SDC per mode, the pin order with each pin's layer and
place, and the IR results with a drop map. The
[integration notes](doc/integration.rst) describe each file and what the chip must
provide.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI test command: sign-off checks lock, design, bench, coverage and mutants |
| `bash .ci/run` | everything CI runs |
| `make sim` | the twelve bench runs on the simulator; `make sim-random-start` repeats them from random starts |
| `make final` | synthesis, floorplan, placement, scan, clock trees, routing, GDS and timing views |
| `make signoff` | the whole block from a clean checkout, the sign-off command and the project's own checks |
| `make handoff` | the hand-off views, after `make signoff` |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |

The project needs the sign-off command `signoff`; only its SIGNOFF PASS signs the
block off. The synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each runs are listed in [tools/README.rst](tools/README.rst).
KLayout's Python module merges the GDS, and OpenROAD draws the pictures.

`build/` holds every result and is never committed; make it a link to a folder with
space (for example under `/var/cache`) before the first build.

## Contents

- `rtl/`: the SystemVerilog RTL, one module per file; `sim/macros/`: behavioural models of
  the two SRAM macros, which count gated clock edges against accesses.
- `tb/`: the reference model and the self-checking testbench; `tests/`: its make rules,
  the project's own benches and the bad inputs that show each check failing.
- `models/`: the Murphi models of the commit protocol.
- `constraints/`: one SDC per mode; `floorplan/`: the floorplan settings and the committed
  pin order; `flow/`: the layout and hand-off scripts; `scripts/`: the project's own checks.
- `signoff/`: the sign-off configuration, the locked limits and the pending list.
- `doc/`: [*Bunbury-XFB specification*](doc/specification.rst),
  [*Bunbury-XFB interface*](doc/interface.rst), the
  [integration notes](doc/integration.rst), the [design review](doc/design_review.rst) and
  the [protocol models](doc/protocol_model.rst).
- `runs/`: the [table of runs](runs/runs.rst), their records and `signoff.csv`.

## Closed

- Static IR: the sign-off check failed on VSS (2.85%) up to run 06 at a descriptor bank
  whose clock ran in every cycle. With every SRAM clock gated, the one RTL change after
  freeze, it reads 1.33% and 1.20% (runs 07 and 08).
- The outline is fixed in the floorplan settings at the frozen die, and the flow stops
  when the cells no longer fit it.
- The patch tracker's RTL assertions are checked from the end of the first reset, and
  every bench run passes from three random starts and from all ones on the RTL.

## Open

- BIST on one descriptor bank, over the whole functional load at 1.25 times, reads 4.76%
  on VSS in the project's IR check. It is a recorded figure: the requirement judges only
  the functional and shift loads, and a BIST run leaves the rest of the block idle.
- Placed size is 8% over the plan's 48,000 instances (51,929 standard cells) at the
  smallest number of write-combining entries that keeps the rate; the specification's
  section Sizing gives the parts.
- Four mutants survive (bars met): a collar reset and a BIST state constant that change
  nothing seen at the ports, a bound of the descriptor queue's count that the ring cannot
  reach, and an extra vertex-cache read in a cycle in which the stripe register already
  holds the vertex, whose data no output uses. None has a test that catches it.
