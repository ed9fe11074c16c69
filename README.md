# Bunbury-XFB

Bunbury-XFB is the transform-feedback primitive re-splitter of a desktop GPU. It takes
tessellated triangle strips from the domain-shader stage as 256-bit vertex beats, cuts
them into whole triangles, repeats the two trailing vertices across every join and
restart, and writes each triangle to up to four transform-feedback streams in memory
through one AXI4 write master, to every enabled stream or to none. Stream bases, sizes
and counters sit behind an AHB-Lite slave on the fabric clock, and a memory BIST
controller covers the ten SRAM macros, each clocked through its own clock gate only
when it is accessed. The block is one flat ASAP7 level, `xfb`, hardened once and placed
eight times on the chip. The main line builds the 1.2 GHz speed grade; releases 1.0 to 1.2 ran at 1.0 GHz and
rebuild from their own commits.

![layout](runs/images/final.png)

The picture is the main outline's final layout of run 80 (`make picture`), drawn without
the supply straps on M8 and M9. The north band holds the input register, the
write-combining lanes, the port registers in their regions and the pins of the vertex
link and the AXI channel; below it each of the four stripes holds its stream's
partial-primitive buffer above its vertex cache. The narrow derivative of the same block,
215.406 by 172.26 um (1.25:1) in place of 243.648 by 152.28 um (1.6:1), is built by the
same scripts with `OUTLINE=narrow` ([its layout](runs/images/narrow_final.png), run 81).

## Status

The head carries the mend of the vertex input (`43be9ca`): a vertex's close, its keep
or drop and its link error are taken when its beat transfers on the port, also while the
beat waits in the skid buffer, so the forced restart after an `ENABLE` rise, the link
error count and `STATUS.VERTEX_OPEN` follow the port (*run record 74*). Its layouts are
made by the flow of `ac92303`, which reads the port budgets again on each stage's wires
and ends with a flavour trim of the last setup on the routed database (*run record 79*).

- **Main outline: signed off, release targets met.** Run 80, `make signoff` on a clean
  checkout with an empty build folder, gave SIGNOFF PASS with 27 checks passed; its own
  checks exited 0 with 7 of 7 release targets met. The checkout was at `5de381e` and was
  brought to `8560cb8`, which changes only `signoff/pending`, before the sign-off step.
  Its `lock` check was not applicable there, for the checkout had no locked limits beside
  it; the `lock` check alone on the same files in the working checkout passed.
- **Narrow outline: signed off, release targets met.** Run 81, `make signoff
  OUTLINE=narrow` on a clean checkout of `8560cb8` with an empty build folder, gave
  SIGNOFF PASS with 28 checks passed, `lock` among them; its own checks exited 0 with
  7 of 7 release targets met.

Neither layout is a release: no release run and no hand-off views were made for them.
Release 2.2 (`d1f2ea5`) is the last release, and it has the RTL without the mend.

CI (`.ci/run` with an empty HOME) passed its six steps on a clean clone of `8560cb8`.
Figures below are from runs 80 and 81, on the layouts of `8560cb8`; this README is a
later commit with the records and documents only.

| figure | target | main (run 80) | narrow (run 81) | where |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS (27 passed; lock passed on its own) | PASS (28 passed) | `signoff run` |
| setup at SS, func and bist | at least +10 ps | +12.3 ps | +14.9 ps | sign-off `slack` |
| hold at FF, every mode | at least +5 ps | +7.9 ps (capture) | +5.2 ps (capture) | sign-off `slack` |
| port skew, core_clk | within 41.65 ps | 27.9 ps at SS | 29.7 ps at SS | sign-off `clocks` |
| placed standard cells | at most 52,500 | 51,099 | 49,829 | `scripts/cell_parts.py` |
| SLVT share | at most 25% | 6.0% (3,065) | 6.1% (3,024) | `scripts/count_vt.py` |
| chains | 16, within 5% | 1,002 to 1,040 (3.8%) | 1,002 to 1,040 (3.8%) | `make scan-chains` |
| shift-group skew | within 80 ps | 63.7 ps SS (group 1), 32.4 ps FF (group 2) | 53.2 ps SS, 29.7 ps FF (group 2) | `make shift-skew` |
| static IR at 1.25 times, worst of 200 offsets | within 3% | functional 2.51 / 2.64%, shift 1.21 / 1.15%, worst BIST 2.83 / 2.65% (descriptor bank 0) | functional 2.39 / 2.53%, shift 1.08 / 1.21%, worst BIST 2.61 / 2.66% (descriptor bank 0) | `make ir-drop` |
| sign-off IR on the workload | within 2.4% | 1.85 / 2.10%, feed check passed | 1.90 / 1.95%, feed check passed | sign-off `ir`, `make ir-feed-check` |
| DRC, LVS, coverage, mutants | clean, bars | passed (mutants 93.3%, control 85%) | passed (mutants 93.3%, control 85%) | sign-off |
| cycles per triangle, write latency, one stream | 12, 12, 6 | 12, 11, 6 | 12, 11, 6 (same RTL and bench) | sign-off `bench` |
| workload power at TT | reported | 32.99 mW | 33.04 mW | sign-off `power` |

## Open

- The locked bench's `registers` run fails in the simulator at 0.833 ns and is listed in
  `signoff/pending`. Its idle window depends on the order in which two processes wake on
  one fabric edge, which the two simulators take differently. The correction,
  `tests/idle/registers_window.patch` (`make bench-correction`), passes in both at 0.833
  and 1.0 ns and fails both idle fault copies; it waits for the lock
  (*Bunbury-XFB design review*, section The narrow derivative).
- Five mutants of the sign-off's draw survive the locked bench, the same five as in
  release 2.2. Two are caught by the project's own checks (`make check-mutants`), one
  cannot be reached, and two change no port in runs that reach them
  (`make show-mutants-unseen`), which is shown by runs and not proved (*run record 70*).
- The ECO stage still chooses the B-response registers' clock net by a fixed price of
  2.3 ps of setup a picosecond of hold, judged on wires that do not yet hold the new
  branch, and then lays all wiring anew; the trim stage after it takes back the setup
  that the new wiring costs (-6.8 to +14.2 ps on the main outline, +3.5 to +12.8 ps on
  the narrow one, in the flow's figures), but only by flavour twins, so a layout whose
  ECO stage ends far under the target would stay under it. The W register delays are
  priced too.
- The flow's last setup and the sign-off's agreed within 1 ps on the layouts of run 79;
  on runs 80 and 81 the sign-off read 1.9 ps less (main) and 2.1 ps more (narrow) than
  the trim stage's +14.2 and +12.8 ps. Hold in `capture` at FF reads 1.7 to 2.2 ps less in
  the sign-off than in the flow, which leaves the narrow outline +0.2 ps over the hold
  target.
- Most hold buffers guard capture-mode paths between shift groups, set by the
  constraints' 20 ps allowance between the scan clock ports.
- In both outlines the VDD rail of the row under the descriptor banks has no via up over
  27 um, because the banks' grid halo stops the core's M5 straps 9 nm short of it
  (release 2.2's layouts; not measured again since).

## Releases

| release | commit | grade | run |
|---|---|---|---|
| 1.0 | `904555b` | 1.0 GHz | 08 |
| 1.1 | `f53f9ad` | 1.0 GHz | 11 |
| 1.2 | `b63b5ae` | 1.0 GHz | 15 |
| 2.0 | `72a0040` | 1.2 GHz | 23 |
| 2.1 | `cd2cec6` | 1.2 GHz | 44, release run 45 |
| 2.2 | `d1f2ea5` | 1.2 GHz, main and narrow outlines | 70 and 71, release runs 72 and 73 |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI test command: sign-off checks lock, design, bench, coverage and mutants |
| `bash .ci/run` | everything CI runs |
| `make sim` | the bench runs at core periods of 0.833 and 1.0 ns, with the locked `registers` run at 0.833 ns reported open |
| `make sim-skid` | the vertex link's own testbench: a forced restart, link errors and `STATUS.VERTEX_OPEN` with a first beat waiting in the skid buffer, at both core periods (`make check-faults-skid` runs it on the RTL without the mend) |
| `make bench-correction` | the locked bench with its correction, on a copy, in the simulator |
| `make final` | synthesis to GDS and timing views, with the ECO and trim stages on the routed database |
| `make signoff` | the whole block from a clean checkout: layout, the whole sign-off run and the own checks |
| `make handoff` | the hand-off views, after `make signoff` |
| `OUTLINE=narrow` | with any of the above, the narrow derivative (its own flow folder and sign-off configuration) |

The project needs the sign-off command `signoff`; only its SIGNOFF PASS signs the block
off. The synthesis, place-and-route, simulation and equivalence tools and their versions
are listed in [tools/README.rst](tools/README.rst). `build/` holds every result and is
never committed; make it a link to a folder with space before the first build. The
documents are in `doc/` ([specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst)), the runs in [runs/runs.rst](runs/runs.rst).
