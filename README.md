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

The picture is the final layout of release 1.2, run 15 (`make picture`), drawn without
the supply straps on M8 and M9. The north band holds the input register, the
write-combining lanes and the pins of the vertex link and the AXI channel; below it
each of the four stripes holds its stream's partial-primitive buffer above its vertex
cache.

## Status

Release 1.2 is **signed off**, commit `b63b5ae`, with two of its own targets open. It is
a new implementation of the frozen RTL from synthesis onward, which takes out buffers
that serve no function and drops into the chip in the place of release 1.1: function,
ports, outline, pins, the M9 straps and the insertion delays of the functional clocks
are release 1.1's.

It was made in run 15 (*run record 15*) from a clean clone of `ddfdf00` with an empty
build folder: `make signoff SIGNOFF_FLAGS=--record` (the layout and the whole `signoff
run`), then `signoff run signoff/xfb.toml --release`. Both ended in SIGNOFF PASS (28 and
29 passed; the release run's record check compared the figures with `runs/signoff.csv`).
The own checks in `make signoff` stopped after `release-targets` failed, because it was a
prerequisite of the others, a fault of the make file. `b63b5ae` mends it and lists the
hold target in `signoff/pending`, and changes nothing else; pulled into the same clone,
`make -k own-checks` then ran whole on the same layout and passed, with `release-targets`
reporting the power and hold targets as open (see Open), and `make handoff` followed.
All figures below come from run 15, and the release 1.1 column from run 11.

Commits after `b63b5ae` change only documents, the table of sign-off figures, and the
libraries that the project's equivalence check reads (`2422a3c`): CI found the RVT delay
cells of the placed netlist missing from them, and with them the equivalence of the
release's placed netlist passed in the same clone. Release 1.1 is commit `f53f9ad` (run
11) and release 1.0 commit `904555b` (run 08); each is rebuilt from its own commit.

### Targets of release 1.2

| figure | release 1.1 (run 11) | release 1.2 target | release 1.2 (run 15) | where |
|---|---|---|---|---|
| placed standard cells | 51,929 | at most 48,000 | 47,731 | `scripts/cell_parts.py` |
| power outside the SRAMs, workload at TT | 13.93 mW | at most 12.54 mW (10% lower) | 12.97 mW (open) | sign-off `power` |
| setup at SS, func and bist | +58.7 ps | at least +40 ps | +43.6 ps | sign-off `slack` |
| hold at FF, every mode | +5.7 ps | at least +5 ps | +2.2 ps func and bist (open), +10.3 ps shift and capture | sign-off `slack` |
| mean insertion delay, `core_clk` SS / TT / FF | 332.0 / 247.4 / 199.7 ps | within 5 ps | 334.5 / 248.1 / 199.8 ps | sign-off clock figures |
| mean insertion delay, `fabric_clk` SS / TT / FF | 297.1 / 218.3 / 172.2 ps | within 5 ps | 296.2 / 217.7 / 171.5 ps | sign-off clock figures |
| static IR at 1.25 times, functional / shift / worst BIST, VDD / VSS, 200 offsets | 2.28 / 2.44%, 1.33 / 1.26%, 2.70 / 2.59% | within 3% | 2.21 / 2.37%, 1.31 / 1.24%, 2.68 / 2.56% (descriptor bank 0) | `make ir-drop` |
| sign-off IR, each rail at its worst offset, the rule's SRAM accounting | 1.677% / 1.946% (run 12) | within 2.4% | 1.638% / 1.888% (VDD at offset 35, 55 um, VSS at 45, 5 um) | sign-off `ir`, `make ir-feed-check` |

`make release-targets` judges the first five rows from the sign-off run's figures.

### Limits and goals

| target | limit | measured, run 15 | where |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | +43.6 ps (func and bist) | sign-off `slack` |
| hold at FF, every mode | 8 ps uncertainty, slack >= 0 | +2.2 ps (func and bist) | sign-off `slack` |
| fabric clock | 500 MHz, asynchronous | met, crossings listed and checked | sign-off `slack`, `crossings` |
| scan shift | 200 MHz, four groups offset by a quarter period | setup +217.5 ps, hold +10.3 ps | sign-off `slack` |
| shift-group clock skew | 80 ps | 30.6 ps at SS, 23.2 ps at FF | `make shift-skew` |
| chains | 16, four per group, lengths within 5% | 978 to 1,023 flops, 4.6% | `make scan-chains` |
| outline | frozen 243.648 x 152.28 um die | 37,103 um2, as release 1.1 | sign-off `goals`, floorplan check |
| routing layers | signal on M1 to M7 | no signal wire on M8 or M9 | sign-off `routing` |
| SLVT share | at most 25% of instances | 1.5% (RVT 42,298 of 47,731 cells) | `scripts/count_vt.py` |
| static IR, functional workload | 2.4% per rail | 1.638% / 1.888% (VDD at offset 35, 55 um, VSS at 45, 5 um) | sign-off `ir` |
| power of the workload at TT | none | 25.75 mW with the SRAM rule's accounting | sign-off `power` |
| rate on long strips of four-beat vertices | one triangle in 12 cycles | 12.000 | bench run `workload` |
| last input beat to first write beat | at most 12 cycles | 11 | bench run `latency` |
| one stream | one triangle in 6 cycles | 6.000 | bench run `single_stream` |
| DRC, LVS | no class beyond a stock block's | clean | sign-off `drc`, `lvs` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.6%, 99.7%; 97%, 95% | sign-off `coverage`, `mutants` |
| memory BIST, chain shift on the release netlist | pass | pass, with and without injected faults | `make bist-netlist`, `make scan-shift` |

Paths through the SRAMs rest on the kit's typical-only SRAM timing views, so their
figures are estimates. The power figures count the SRAMs by the requirement's rule
(*Bunbury-XFB specification*, section SRAM power in the sign-off), so the total is not
comparable with release 1.1's 38.5 mW; the part outside the SRAMs is.

## Hand-off

`make handoff` writes the views of release 1.2 into `build/handoff/` from the final
database: the merged GDS, the LEF, Liberty at SS, TT and FF, the scan-inserted netlist
with its chain and group table, SPEF, one resolved SDC per mode, the pin order with each
pin's layer and place, the IR results with a drop map, and the BIST drop per macro. The
[integration notes](doc/integration.rst) describe each file, what changed from release
1.1 (everything but the LEF, the pins and the functional clocks' insertion delays) and
what the chip must provide.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI test command: sign-off checks lock, design, bench, coverage and mutants |
| `bash .ci/run` | everything CI runs |
| `make sim` | the twelve bench runs on the simulator at core periods of 0.833 and 1.0 ns; `make sim-random-start` repeats them from random starts |
| `make response` | the workload and the single stream at 0.833 ns with write responses held at given latencies |
| `make reset-grade` | the reset checks at 0.833 ns, on the RTL and the netlists |
| `make final` | synthesis, floorplan with the power grid, placement, scan, clock trees, routing, GDS and timing views |
| `make signoff` | the whole block from a clean checkout: the layout, the whole sign-off run and the project's own checks |
| `make ir-feed-sources` | the sign-off's feed points from the IR sweep on the sign-off's own load (after `signoff run --only power`) |
| `make causes` | hold and repair buffers and the workload's power by cause, on a layout and its sign-off run |
| `make ir-diagnose` | where one macro's BIST drop accrues, layer by layer (`IR_DIAGNOSE_MACRO=bank0`) |
| `make handoff` | the hand-off views, after `make signoff` |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |

The project needs the sign-off command `signoff`; only its SIGNOFF PASS signs the
block off. The synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each runs are listed in [tools/README.rst](tools/README.rst).
KLayout's Python module merges the GDS, OpenROAD draws the pictures and ngspice solves
the grid in `make ir-diagnose`.

`build/` holds every result and is never committed; make it a link to a folder with
space (for example under `/var/cache`) before the first build.

## Contents

- `rtl/`: the SystemVerilog RTL, one module per file; `sim/macros/`: behavioural models of
  the two SRAM macros, which count gated clock edges against accesses.
- `tb/`: the reference model and the self-checking testbench; `tests/`: its make rules,
  the project's own benches and the bad inputs that show each check failing.
- `models/`: the Murphi models of the commit protocol.
- `constraints/`: one SDC per mode; `floorplan/`: the floorplan and power grid settings and
  the committed pin order; `flow/`: the layout and hand-off scripts; `scripts/`: the
  project's own checks.
- `signoff/`: the sign-off configuration (`xfb.toml`), the locked limits and the pending
  list.
- `doc/`: [*Bunbury-XFB specification*](doc/specification.rst),
  [*Bunbury-XFB interface*](doc/interface.rst), the
  [integration notes](doc/integration.rst), the [design review](doc/design_review.rst) and
  the [protocol models](doc/protocol_model.rst).
- `runs/`: the [table of runs](runs/runs.rst), their records and `signoff.csv`.

## Closed

- Size: 47,731 placed standard cells against the plan's 48,000 (51,929 in release 1.1).
  RVT cells where setup slack allows need fewer hold buffers, the placer keeps none of its
  own buffers, and larger sink clusters need fewer tree buffers (*run records 13 to 15*).
- The IR sign-off is put right (*run record 12*): one bump generator serves both checks,
  the sign-off feeds each rail at its own worst offset of the sweep on its own load, and
  `make ir-feed-check` fails when the committed points are not that layout's worst. The
  sign-off counts the SRAMs by the requirement's rule, each at least its rule figure,
  instead of 2.0 mW on all eight large macros. Measured this way release 1.1 reads
  1.677% and 1.946%, within 2.4%.
- The four group trees capture together: the scan clocks are padded in front of their
  muxes, which moves only the scan clocks (*Bunbury-XFB integration notes*, section
  Clocks).
- ECO 1 is part of the base: its M8 straps are drawn by the floorplan's grid script, and
  its tests are part of the locked bench.
- Memory BIST drop (ECO 1): the BIST load at 1.25 times with each macro in turn under test
  stays within 3% (descriptor banks up to 2.68% and 2.56%, primitive buffers up to 2.11% and 2.27%, vertex caches up to 2.26% and 2.32%).
- The outline is fixed in the floorplan settings at the frozen die, and the flow stops
  when the cells no longer fit it.

## Open

- Power outside the SRAMs: 12.97 mW at TT against the 12.54 mW target (13.93 mW in
  release 1.1, 6.9% lower), listed in `signoff/pending`. Three attempts moved it from
  13.40 to 12.88 mW (*run record 14*). Flops take 6.0 mW and clock buffers 3.8 mW of it,
  and synthesis keeps every register as written, so it gates no clocks. Cell leakage was
  only 0.09 mW, so the RVT cells gained in internal power rather than leakage.
- Hold at FF in func and bist: +2.2 ps against the 5 ps target (the limit of 0 is met),
  listed in `signoff/pending`. The worst paths run from the `vin_data` ports into the
  vertex input registers, whose extracted hold the flow's estimate reads better than its
  10 ps margin covers. The scan inputs had the same fault and got a delay cell each
  (shift and capture read +10.3 ps); the vertex data ports were not given that remedy in
  this release, and no further attempt was made.
- In run 15 `make signoff` stopped the own checks after `release-targets`, one of their
  prerequisites, failed on that hold figure: a fault of the make file. Commit `b63b5ae`
  runs it beside the other own checks and lists the hold figure; the own checks and the
  hand-off then ran in the same clone on the same layout (*run record 15*).
- Five mutants survive the sign-off's draw at the grade (bars met). Three cannot change
  the ports. The BIST's CLEAR address constant changes the address only while the chip
  enable is low. Bit 6 of the descriptor queue's bank count needs 64 records in the
  banks, while the ring's 64 slots leave at most 62 there (the specification's section
  Descriptor queue). The ring's two-slot flag taken as one slot after a release differs
  only when a release leaves one free slot and a vertex closes in the next cycle, but a
  vertex's first beat is taken only while a slot stays free after that cycle's close, and
  none closes before it, so a release in the cycle before its close leaves two or more.
  The other two are answered by `make check-mutants`, which is part of `make
  check-faults`. A take delayed by a cycle on stream 3 raises the latency run's
  triangles of one-beat vertices from 16 to 18 cycles, and a link that drops
  `vin_ready` after a middle beat with `ENABLE` clear is reported by a probe of the
  ready rule in the link-error run. No run fills the ring in the middle of a vertex, so
  the second mutant's other case is not exercised. Mutant 0's catch rests on the resets
  run with the bench's fixed seed. The vertex-cache check is an upper bound on reads, so a
  design that read too seldom would be caught by the data checks only.
- The hold buffer count moves by several hundred cells with the placement alone (*run
  record 14*), so the size of a later implementation can land either side of 48,000.
