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

The picture is the final layout of run 33 (`make picture`), which run 34 rebuilt unchanged
from a clean checkout, drawn without the supply straps on M8 and M9. The north band holds
the input register, the write-combining lanes, the port registers in their regions and the
pins of the vertex link and the AXI channel; below it each of the four stripes holds its
stream's partial-primitive buffer above its vertex cache.

## Status

Release 2.0 (commit `72a0040`, run 23) is the last release and is signed off. Release 2.1
is not made. Its layout (run 34, a clean checkout of `8d46010`) gave SIGNOFF FAIL with 27
checks passed: the `clocks` check found lane group 2's W register bytes 44.2 ps after the
port registers' mean clock arrival at SS, against 41.65 ps, because the ECO stage had put
two buffers in front of their gate. Its own checks passed, every release target but the
chain spread among them. Commit `9fe7dc0` bounds those delays (*run record 24*). On its layout (run 35, main work
tree) the sign-off's `clocks` and `slack` checks pass, at setup +8.1 ps, under the +10 ps
target, and hold +5.1 ps. Its whole sign-off from a clean checkout was still running when
this README was written, so release 2.1 has no sign-off yet. The figures below are run
34's unless marked.

| figure | target | release 2.0 (run 23) | run 34 | where |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS | **FAIL, clocks (port skew 44.2 ps, limit 41.65 ps)** | `signoff run` |
| setup at SS, func and bist | at least +10 ps | +15.1 ps | +10.7 ps | sign-off `slack` |
| hold at FF, every mode | at least +5 ps | +3.3 ps capture (missed) | +7.5 ps func and bist, +9.7 shift, +9.2 capture | sign-off `slack` |
| placed standard cells | at most 52,500 | 48,844 | 50,263 | `scripts/cell_parts.py` |
| SLVT share | at most 25% | 6.4% | 5.4% (2,733) | `scripts/count_vt.py` |
| chains | 16, within 5% | 997 to 1,052 (5.5%) | **997 to 1,052 (5.5%, open)** | `make scan-chains` |
| shift-group skew | within 80 ps | 49.1 ps SS | 68.5 ps SS, 38.4 ps FF (group 2) | `make shift-skew` |
| static IR at 1.25 times, worst of 200 offsets | within 3% | 2.85 / 2.66% | functional 2.65 / 2.83%, shift 1.20 / 1.12%, worst BIST 2.87 / 2.68% (descriptor bank 0) | `make ir-drop` |
| sign-off IR on the workload | within 2.4% | 1.88 / 2.08% | 2.15 / 2.30%, feed check passed | sign-off `ir`, `make ir-feed-check` |
| DRC, LVS, coverage, mutants | clean, bars | passed | passed | sign-off |
| cycles per triangle, write latency, one stream | 12, 12, 6 | 12.000, 11, 6.000 | 12, 11, 6 | sign-off `bench` |
| workload power at TT | reported | 32.97 mW | 33.32 mW | sign-off `power` |

## Open

- Release 2.1 is not signed off (above). With the port-skew bound, setup at SS is +8.1 ps
  against the +10 ps target (run 35): the W register delays now have less room.
- Scan chain spread: 5.5% against 5%, listed in `signoff/pending`. Moving 128 tracker
  flops in the RTL (runs 21 and 22) and moving 61 flops of group 1 to group 2's clock at
  stitching (runs 29 and 30) balanced the chains but failed setup.
- The locked bench's `registers` run fails in the simulator at 0.833 ns with 15 reports of
  `STATUS.IDLE` read 1 with traffic, and is listed in `signoff/pending`; its idle window
  assumes two core cycles per fabric cycle. `make sim` runs it as written and reports it
  open beside the own idle probe (tests/idle), which passes it.
- The ECO stage's hold repair adds about 900 hold buffers; placed cells rose by 1,419.
- Five mutants survive the sign-off's draw (bars met); the design review and run record 23
  explain them.

## Releases

| release | commit | grade | run |
|---|---|---|---|
| 1.0 | `904555b` | 1.0 GHz | 08 |
| 1.1 | `f53f9ad` | 1.0 GHz | 11 |
| 1.2 | `b63b5ae` | 1.0 GHz | 15 |
| 2.0 | `72a0040` | 1.2 GHz | 23 |
| 2.1 | not made | 1.2 GHz | 34 failed `clocks`; 35 passed `clocks` and `slack`, whole sign-off not finished |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI test command: sign-off checks lock, design, bench, coverage and mutants |
| `bash .ci/run` | everything CI runs |
| `make sim` | the bench runs at core periods of 0.833 and 1.0 ns, with the locked `registers` run at 0.833 ns reported open |
| `make final` | synthesis to GDS and timing views, with the ECO stage on the routed database |
| `make signoff` | the whole block from a clean checkout: layout, the whole sign-off run and the own checks |
| `make handoff` | the hand-off views, after `make signoff` |

The project needs the sign-off command `signoff`; only its SIGNOFF PASS signs the block
off. The synthesis, place-and-route, simulation and equivalence tools and their versions
are listed in [tools/README.rst](tools/README.rst). `build/` holds every result and is
never committed; make it a link to a folder with space before the first build. The
documents are in `doc/` ([specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst)), the runs in [runs/runs.rst](runs/runs.rst).
