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

The picture is the final layout of release 1.1, run 11 (`make picture`), drawn without
the supply straps on M8 and M9. The north band holds the input register, the
write-combining lanes and the pins of the vertex link and the AXI channel; below it
each of the four stripes holds its stream's partial-primitive buffer above its vertex
cache.

## Status

Release 1.1 is **signed off**. It is ECO 1, a metal-only change of the release 1.0
database that brings the static drop of memory BIST at the descriptor banks within 3%
(*run records 09 and 10*). It was made from a clean checkout of commit `153e1d3`: `make
signoff` (the release 1.0 layout and the whole `signoff run` of its configuration, ECO 1
and the whole `signoff run` of the ECO's configuration, and every own check on the ECO's
layout), `make handoff`, then `signoff run signoff/xfb_eco.toml --release`. All three
sign-off runs ended in SIGNOFF PASS, every own check passed, and all figures below come
from that run, run 11 (*run record 11*), whose figures equal those of run 10. Release 1.0
is commit `904555b` (run 08); make still rebuilds its database, on which the ECO is
applied. Commits after `153e1d3` change only the documents and `tools/README.rst`. Setup
and hold of the ECO did not all stay at least as good as release 1.0's (see Open).

| target | limit | measured, run 11 | where |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | +58.7 ps (func and bist) | sign-off `slack` |
| hold at FF, every mode | 8 ps uncertainty, slack >= 0 | +5.7 ps worst (shift and capture) | sign-off `slack` |
| fabric clock | 500 MHz, asynchronous | met, crossings listed and checked | sign-off `slack`, `crossings` |
| scan shift | 200 MHz, four groups offset by a quarter period | setup +272.6 ps, hold +5.7 ps | sign-off `slack` |
| shift-group clock skew | 80 ps | 36.0 ps at SS, 28.7 ps at FF | `make shift-skew` |
| chains | 16, four per group, lengths within 5% | 978 to 1,023 flops, 4.6% | `make scan-chains` |
| outline | frozen 243.648 x 152.28 um die | 37,103 um2, starting utilization 54.2% | sign-off `goals`, floorplan check |
| routing layers | signal on M1 to M7 | no signal wire on M8 or M9 | sign-off `routing` |
| ECO 1 metal-only | cells, pins, outline, signal wires as release 1.0 | only VDD and VSS changed, on M7 to M9 | sign-off `frozen` |
| SLVT share | at most 25% of instances | 2.2% | `scripts/count_vt.py` |
| static IR, functional workload | 2.4% per rail | VDD 1.33%, VSS 1.20% (bumps at one offset) | sign-off `ir` |
| static IR at 1.25 times, functional and shift | 3% per rail, 200 bump offsets | functional 2.28% / 2.44%, shift 1.33% / 1.26% | `make ir-drop` |
| static IR at 1.25 times, memory BIST (ECO 1's target) | 3% per rail, each macro under test | descriptor banks up to 2.70% / 2.59%, primitive buffers up to 2.12% / 2.28%, vertex caches up to 2.31% / 2.36% | `make ir-drop-bist` |
| power of the workload at TT | none | 38.5 mW | sign-off `power` |
| rate on long strips of four-beat vertices | one triangle in 12 cycles | 12.000 | bench run `workload` |
| last input beat to first write beat | at most 12 cycles | 11 | bench run `latency` |
| one stream | one triangle in 6 cycles | 6.000 | bench run `single_stream` |
| size | about 48,000 placed instances (plan) | 51,929 standard cells, 8% over the plan | `scripts/cell_parts.py` |
| DRC, LVS | no class beyond a stock block's | clean | sign-off `drc`, `lvs` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.6%, 99.7%; 97%, 95% | sign-off `coverage`, `mutants` (ECO 1's tests) |
| memory BIST, chain shift on the release netlist | pass | pass, with and without injected faults | `make bist-netlist`, `make scan-shift` |

Paths through the SRAMs rest on the kit's typical-only SRAM timing views, so their
figures are estimates. The figures of release 1.0 are in *run record 08*; its own IR
figures came from a coarser sweep of bump offsets (*run record 10* compares both on
one sweep).

## Hand-off

`make handoff` writes the views of release 1.1 into `build/handoff/` from ECO 1's
database: the merged GDS, the LEF, Liberty at SS, TT and FF, the scan-inserted netlist
with its chain and group table, SPEF, one resolved SDC per mode, the pin order with each
pin's layer and place, the IR results with a drop map, and the BIST drop per macro.
The [integration notes](doc/integration.rst) describe each file, what changed from
release 1.0 (the GDS, SPEF and Liberty views) and what the chip must provide.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI test command: sign-off checks lock, design, bench, coverage and mutants |
| `bash .ci/run` | everything CI runs |
| `make sim` | the twelve bench runs on the simulator; `make sim-random-start` repeats them from random starts |
| `make final` | synthesis, floorplan, placement, scan, clock trees, routing, GDS and timing views of release 1.0 |
| `make eco-final` | ECO 1 on that database, with its GDS and timing views (release 1.1) |
| `make eco-test`, `make eco-sim` | ECO 1's tests: its sign-off bench, coverage and mutants, and its bench on the simulator |
| `make signoff` | the whole block from a clean checkout: both sign-off configurations and the project's own checks on the ECO's layout |
| `make ir-diagnose` | where one macro's BIST drop accrues, layer by layer (`IR_DIAGNOSE_MACRO=bank0`) |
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
- `eco/`: ECO 1, the grid change on the release database (`grid.tcl`) and its tests as a
  patch to a copy of the bench and the macro models (`tests.patch`).
- `signoff/`: the sign-off configurations of release 1.0 (`xfb.toml`) and of ECO 1
  (`xfb_eco.toml`), the settings that both share, the locked limits and the pending list.
- `doc/`: [*Bunbury-XFB specification*](doc/specification.rst),
  [*Bunbury-XFB interface*](doc/interface.rst), the
  [integration notes](doc/integration.rst), the [design review](doc/design_review.rst) and
  the [protocol models](doc/protocol_model.rst).
- `runs/`: the [table of runs](runs/runs.rst), their records and `signoff.csv`.

## Closed

- Memory BIST drop (ECO 1): the BIST mode's own load, judged at 1.25 times with each
  macro in turn under test, read 4.08% and 5.05% (VDD, VSS) at descriptor bank 0 on the
  release 1.0 database. The drop accrued along the bank's single M7 strap, fed from one
  end, and along M8. A pair of M8 straps over the banks brings it to 2.70% and 2.59%.
- Three of the four mutants that survived release 1.0 have tests in ECO 1's bench
  (patched copy): a core reset after and during a failed BIST run, faults at the first and
  last word of each macro, and the vertex-cache reads against the stripe register rule.
  Two of those mutants are now caught.
- Static IR of release 1.0: the sign-off check failed on VSS (2.85%) up to run 06 at a
  descriptor bank whose clock ran in every cycle. With every SRAM clock gated, the one
  RTL change after freeze, it reads 1.33% and 1.20% (runs 07, 08, 10 and 11).
- The outline is fixed in the floorplan settings at the frozen die, and the flow stops
  when the cells no longer fit it.

## Open

- Timing of ECO 1: setup and hold do not all stay at least as good as release 1.0. The
  added straps load the M7 wires under them, six clock nets among them, and setup lost
  0.15 to 0.93 ps in nine of the twelve pairs of mode and corner and hold 0.24 to 0.81 ps
  in four; the worst hold is +5.7 ps against +6.0 ps, and shift skew at SS 36.0 ps
  against 35.9 ps. Every slack stays positive. Getting them back needs cells to change,
  which a metal-only ECO does not allow (*run record 10*).
- Two mutants survive (bars met). The BIST's CLEAR address constant changes the address
  only while the chip enable is low, and bit 6 of the descriptor queue's bank count
  needs 64 records in the banks, while the ring's 64 slots leave at most 62 there (the
  specification's section Descriptor queue). Mutant 0's catch rests on the resets run
  with the bench's fixed seed: splitter 1 must be busy with a cache read at the reset.
  The vertex-cache check is an upper bound on reads, so a design that read too seldom
  would be caught by the data checks only.
- Placed size is 8% over the plan's 48,000 instances (51,929 standard cells) at the
  smallest number of write-combining entries that keeps the rate; the specification's
  section Sizing gives the parts.
- The sign-off IR check feeds the bumps at one offset, (0, 75 um), the worst of release
  1.0's coarse sweep; the project's check sweeps all 200 offsets at 1.25 times.
