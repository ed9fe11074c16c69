# Bunbury-XFB

Bunbury-XFB is the transform-feedback primitive re-splitter of a desktop GPU. It takes
tessellated triangle strips from the domain-shader stage as 256-bit vertex beats, cuts
them into whole triangles, repeats the two trailing vertices across every join and
restart, and writes each triangle to up to four transform-feedback streams in memory
through one AXI4 write master, to every enabled stream or to none. Stream bases, sizes
and counters sit behind an AHB-Lite slave on the fabric clock, and a memory BIST
controller covers the ten SRAM macros, each clocked through its own clock gate only
when it is accessed. The block is one flat ASAP7 level, `xfb`, hardened once and placed
eight times on the chip. The main line builds the 1.2 GHz speed grade (release 2.0);
releases 1.0 to 1.2 ran at 1.0 GHz and rebuild from their own commits.

![release layout](runs/images/final.png)

The picture is the final layout of release 2.0, run 23 (`make picture`), drawn without
the supply straps on M8 and M9. The north band holds the input register, the
write-combining lanes and the pins of the vertex link and the AXI channel; below it
each of the four stripes holds its stream's partial-primitive buffer above its vertex
cache.

## Status

Release 2.0, the 1.2 GHz speed grade, gives **SIGNOFF PASS** for `signoff/xfb_1200.toml`
(28 passed) on a layout from a clean clone, with two of its own targets open: hold at FF
in capture and the spread of the scan chain lengths. The release commit is `72a0040`.
The function, every port, the register map, the outline, the pins and pin order and the
19 M9 straps of each supply net are release 1.2's, so the grade drops into the chip's
floorplan. The insertion delays, the port timing and the M8 straps are new, and the chip
must answer every write within 124 core cycles (103 ns) to keep the full rate
(*Bunbury-XFB integration notes*, section Write responses).

It was made in run 23 (*run record 23*) from a clean clone of `ab25241` with an empty
build folder: `make signoff SIGNOFF_FLAGS=--record` (the layout, the whole `signoff run`
and the own checks), then `make handoff`, then `signoff run signoff/xfb_1200.toml
--release`. The sign-off gave SIGNOFF PASS (28 passed) and the release run SIGNOFF PASS
(29 passed, its record check comparing with `runs/signoff.csv`). The own checks passed
but for the scan chain check, which failed on the chain spread, and that failure also stopped the hand-off at the chain table. Commit
`72a0040` makes the chain check report the spread open while it is listed in
`signoff/pending`, as the release targets already do, and changes nothing else; pulled
into the same clone, the chain check and `make handoff` then ran on the same layout. The
layout equals run 20's, built from the same inputs in the main work tree (*run record
20*). All figures below come from run 23, and the release 1.2 column from run 15.
Commits after `72a0040` change only documents, run records and `runs/signoff.csv`.

Release 1.2 is commit `b63b5ae` (run 15), release 1.1 commit `f53f9ad` (run 11) and
release 1.0 commit `904555b` (run 08), all at 1.0 GHz with `signoff/xfb.limits.toml`;
each rebuilds from its own commit, whose configuration is `signoff/xfb.toml`.

### Targets of release 2.0

| figure | release 1.2 at 1.0 GHz (run 15) | release 2.0 target | release 2.0 (run 23) | where |
|---|---|---|---|---|
| setup at SS, func and bist | +43.6 ps at 1,000 ps | at least +10 ps at 833 ps | +15.1 ps | sign-off `slack` |
| hold at FF, every mode | +2.2 ps (func, bist) | at least +5 ps | +9.8 ps func, shift, bist; **+3.3 ps capture (open)** | sign-off `slack` |
| placed standard cells | 47,731 | at most 52,500 | 48,844 | `scripts/cell_parts.py` |
| SLVT share | 1.5% | at most 25% | 6.4% (3,142 cells) | `scripts/count_vt.py` |
| chains | 978 to 1,023 flops | 16, lengths within 5% | **997 to 1,052 flops, 5.5% (open)** | `make scan-chains` |
| shift-group skew | 30.6 ps SS, 23.2 ps FF | within 80 ps | 49.1 ps SS, 31.7 ps FF | `make shift-skew` |
| static IR at 1.25 times, VDD / VSS, worst of 200 offsets | functional 2.21 / 2.37%, shift 1.31 / 1.24%, worst BIST 2.68 / 2.56% | within 3% | functional 2.54 / 2.63%, shift 1.19 / 1.11%, worst BIST 2.85 / 2.66% (descriptor bank 0) | `make ir-drop` |
| sign-off IR on the workload, each rail at its worst offset | 1.638 / 1.888% | within 2.4% | 1.88 / 2.08% (VDD at offset 35, 55 um, VSS at 45, 5 um) | sign-off `ir`, `make ir-feed-check` |
| DRC, LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| coverage, mutants | 99.6 / 99.7%; 97 / 95% | 90%; 85% and 70% | 99.7 / 99.8%; 93.3 / 85% | sign-off `coverage`, `mutants` |
| cycles per triangle, write latency, one stream | 12.000, 11, 6.000 | 12, 12, 6 | 12.000, 11, 6.000 at 0.833 and 1.0 ns | bench runs |
| workload power at TT, energy per core cycle | 25.75 mW, 25.75 pJ; outside the SRAMs 12.97 mW, 12.97 pJ | reported | 32.97 mW, 27.46 pJ; outside the SRAMs 17.31 mW, 14.42 pJ | sign-off `power` |

`make release-targets` judges the setup, hold and cell rows from the sign-off run's
figures and prints the power and energy per cycle. Paths through the SRAMs rest on the
kit's typical-only SRAM timing views, so their figures are estimates, and the SRAMs'
power is counted by the requirement's rule at 4 pJ an access (*Bunbury-XFB
specification*, section SRAM power in the sign-off).

### Limits and goals

| target | limit | measured, run 23 | where |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.2 GHz (833 ps), 25 ps uncertainty, setup slack >= 0 | +15.1 ps (func and bist) | sign-off `slack` |
| hold at FF, every mode | 8 ps uncertainty, slack >= 0 | +3.3 ps (capture) | sign-off `slack` |
| fabric clock | 500 MHz, asynchronous; crossings within one core period | met, crossings listed and checked | sign-off `slack`, `crossings`, `exceptions` |
| scan shift | 200 MHz, four groups offset by a quarter period | setup +383.7 ps, hold +9.8 ps | sign-off `slack` |
| outline | 243.648 x 152.28 um die | 37,103 um2, as release 1.2 | sign-off `goals`, floorplan check |
| routing layers | signal on M1 to M7 | no signal wire on M8 or M9 | sign-off `routing` |
| static IR, functional workload | 2.4% per rail | 1.88% / 2.08% | sign-off `ir` |
| rate on long strips of four-beat vertices | one triangle in 12 cycles | 12.000 | bench run `workload` |
| last input beat to first write beat | at most 12 cycles | 11 | bench run `latency` |
| one stream | one triangle in 6 cycles | 6.000 | bench run `single_stream` |
| memory BIST, chain shift, resets on the release netlist | pass | pass, at 1.0 and 0.833 ns, with and without injected faults | `make bist-netlist`, `make scan-shift`, `make reset-x reset-grade` |

## Hand-off

`make handoff` writes the views of release 2.0 into `build/handoff/` from the final
database: the merged GDS, the LEF, Liberty at SS, TT and FF, the scan-inserted netlist
with its chain and group table, SPEF, one resolved SDC per mode, the pin order with each
pin's layer and place, the IR results with a drop map, and the BIST drop per macro. The
[integration notes](doc/integration.rst) describe each file, what changed from release
1.2 (everything but the outline, the pins and the M9 straps; the insertion delays and the
port timing are new) and what the chip must provide, among it the write response bound
of 124 core cycles (103 ns at 1.2 GHz).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI test command: sign-off checks lock, design, bench, coverage and mutants |
| `bash .ci/run` | everything CI runs |
| `make sim` | the twelve bench runs on the simulator at core periods of 0.833 and 1.0 ns, the `registers` run at 0.833 ns both as written (open) and with the idle probe; `make sim-random-start` repeats them from random starts |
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
- `signoff/`: the sign-off configuration of the grade (`xfb_1200.toml`), the locked limits
  of the grade and of the 1.0 GHz releases, and the pending list.
- `doc/`: [*Bunbury-XFB specification*](doc/specification.rst),
  [*Bunbury-XFB interface*](doc/interface.rst), the
  [integration notes](doc/integration.rst), the [design review](doc/design_review.rst) and
  the [protocol models](doc/protocol_model.rst).
- `runs/`: the [table of runs](runs/runs.rst), their records and `signoff.csv`.

## Closed

- The grade's timing: setup at SS +15.1 ps in func and bist at 833 ps, with the port
  budgets in picoseconds as before. A trial of release 1.2's RTL at the grade placed 164
  endpoints below +10 ps, worst -117.9 ps from `axi_awready` (*run record 16*). Each class
  was changed in the RTL at its cause (*run record 17*, *Bunbury-XFB specification*,
  section Change after release 1.2): the ready inputs only choose between next values
  built from registered state, late conditions are registered and whole increments
  applied a cycle later, counters that software writes or clears are never split, and
  split values carry an assertion against an unsplit copy. The W register's clock gates
  open on a registered condition, and each W register group's clock is delayed so that
  its ready side and its pin side share the slack (*run records 17 and 20*).
- No cycle figure moved: 12.000 cycles per triangle, 11 cycles of write latency and 6.000
  cycles with one stream at core periods of 0.833 and 1.0 ns, the commit decision in one
  cycle, eight bursts outstanding per stream, and no cycle added to the loop from grant
  through B to a free place. `make response` records 14.355 cycles per triangle for a
  crossbar that answers in 124 ns (149 cycles), and one stream keeps 6 cycles only with
  responses within 20 cycles.
- The vertex data ports' hold at FF (+2.2 ps in release 1.2) is mended at its cause with
  a delay cell behind each port buffer, as the scan inputs have: func reads +9.8 ps.
- The grid for the grade: a second M8 pair in each pitch over the vertex caches and the
  band, M9 unchanged, designed from the drop maps (*Bunbury-XFB specification*, section
  Power grid). Every load stays within 3% at 1.25 times and the sign-off within 2.4%,
  each rail at its worst offset.
- The reset lengths hold at the grade (26.0 ns needed, 26.7 ns given), checked by the own
  reset test at 0.833 ns beside the locked one.

## Open

- Hold at FF in capture: +3.3 ps against the 5 ps target (the limit of 0 is met), listed
  in `signoff/pending`. The paths run from `axi_awready` into four W register bytes and a
  lane group's `loaded` flop. The delays in front of the W register's gates, which give
  func its setup, make these bytes capture later than the port reference in capture too,
  and hold repair cannot lengthen paths that func needs short. One attempt (run 22) kept
  hold repair off the setup margin and made it worse (*run record 20*).
- Scan chain spread: 997 to 1,052 flops, 5.5% of the shortest against 5%, listed in
  `signoff/pending`; the chain check and the floorplan check report it open. The patch
  tracker's 353 flops all take shift group 1's clock. Moving 128 of them to group 2 gave
  2.9%, but that placement left func setup at -12.9 ps and, with the W register delays
  set again, -8.5 ps (runs 21 and 22), so the release kept run 20's layout.
- Power outside the SRAMs is 17.31 mW at TT, 14.42 pJ a core cycle against release 1.2's
  12.97 pJ; the grade sets no power target. The SRAM views at the grade need a
  `macro_mw` top-up of 0.737 mW on the large macros to reach the rule figure.
- Own IR figures of the grid at 1.25 times leave 0.15 points on VDD at descriptor bank 0
  (2.85%), and the W register delays were set from run 18's extracted timing, so a
  different placement needs them set again (runs 21 and 22 show how far they move).
- The locked bench's `registers` run fails in the simulator at 0.833 ns with 15 reports
  of `STATUS.IDLE` read 1 with traffic, and is listed in `signoff/pending`. Its
  idle-window check counts beats queued at the source as traffic and assumes two core
  cycles per fabric cycle. `make sim` runs it as written and reports it open, beside the
  own idle probe (tests/idle), which passes it. At 0.833 ns the sweep also refuses no
  write with ENABLE clear, against 20 at 1.0 ns (*Bunbury-XFB design review*, section The
  1.2 GHz speed grade).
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

