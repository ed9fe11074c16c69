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

The picture is the main outline's final layout of run 77 (`make picture`), drawn without
the supply straps on M8 and M9. The north band holds the input register, the
write-combining lanes, the port registers in their regions and the pins of the vertex
link and the AXI channel; below it each of the four stripes holds its stream's
partial-primitive buffer above its vertex cache. The narrow derivative of the same block,
215.406 by 172.26 um (1.25:1) in place of 243.648 by 152.28 um (1.6:1), is built by the
same scripts with `OUTLINE=narrow` ([its layout](runs/images/narrow_final.png), run 78).

## Status

The head carries the mend of the vertex input (`43be9ca`): a vertex's close, its keep
or drop and its link error are taken when its beat transfers on the port, also while the
beat waits in the skid buffer, so the forced restart after an `ENABLE` rise, the link
error count and `STATUS.VERTEX_OPEN` follow the port (*run record 74*). The RTL change
needs new layouts of both outlines, made by the flow of `b1fd50e`, whose ECO stage now
keeps the clock moves of the B-response registers within the port skew.

- **Main outline: signed off.** Run 77, `make signoff` on the work tree of `b1fd50e`,
  whose build folder began empty at run 74 and was redone from the ECO stage on, gave
  SIGNOFF PASS with 28 checks passed. The release
  target of +10 ps of setup is missed at +4.5 ps, so the layout is not a release; the
  miss is listed in `signoff/pending`.
- **Narrow outline: not signed off.** Run 78 misses setup by 16 ps at SS on the
  B-response and arbiter select registers, and the port skew by 3.1 ps on two B-response
  registers; both are listed in `signoff/pending`. Release 2.2's narrow layout
  (run 71, commit `d1f2ea5`) is the last one signed off, and it has the RTL without the
  mend.

CI (`.ci/run` with an empty HOME) passed its six steps on a clean clone of `b1fd50e`, in
42 minutes beside run 78's sign-off. Figures below are from runs 77 and 78; this README is
the commit after `b1fd50e`, with the records only.

| figure | target | main (run 77) | narrow (run 78) | where |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS (28 passed) | FAIL (26 passed; slack, clocks) | `signoff run` |
| setup at SS, func and bist | at least +10 ps | +4.5 ps (missed) | -16.0 ps (missed) | sign-off `slack` |
| hold at FF, every mode | at least +5 ps | +10.1 ps | +7.0 ps (capture) | sign-off `slack` |
| port skew, core_clk | within 41.65 ps | 27.4 ps at SS | 44.7 ps at SS (missed) | sign-off `clocks` |
| placed standard cells | at most 52,500 | 50,300 | 49,054 | `scripts/cell_parts.py` |
| SLVT share | at most 25% | 5.9% (2,954) | 5.3% (2,586) | `scripts/count_vt.py` |
| chains | 16, within 5% | 1,002 to 1,040 (3.8%) | 1,002 to 1,040 (3.8%) | `make scan-chains` |
| shift-group skew | within 80 ps | 59.1 ps SS, 33.9 ps FF (group 2) | 59.7 ps SS, 36.6 ps FF (group 2) | `make shift-skew` |
| static IR at 1.25 times, worst of 200 offsets | within 3% | functional 2.52 / 2.65%, shift 1.21 / 1.14%, worst BIST 2.83 / 2.65% (descriptor bank 0) | functional 2.39 / 2.52%, shift 1.08 / 1.22%, worst BIST 2.61 / 2.66% (descriptor bank 0) | `make ir-drop` |
| sign-off IR on the workload | within 2.4% | 1.88 / 2.10%, feed check passed | 1.88 / 1.95%, feed check passed | sign-off `ir`, `make ir-feed-check` |
| DRC, LVS, coverage, mutants | clean, bars | passed (mutants 93.3%, control 85%) | passed (mutants 93.3%, control 85%) | sign-off |
| cycles per triangle, write latency, one stream | 12, 12, 6 | 12, 11, 6 | 12, 11, 6 (same RTL and bench) | sign-off `bench` |
| workload power at TT | reported | 32.98 mW | 33.13 mW | sign-off `power` |

## Open

- Main outline: setup at SS is +4.5 ps against the +10 ps release target. The worst path
  runs from `axi_awready` into a lane group's `held` flop, whose capture hold the ECO stage
  raises to its 10 ps margin with a cell in front of D that costs about 23 ps of setup;
  the group's `loaded` flop (+6.3 ps) and the B-response registers (+6.4 ps) follow. A
  slower threshold flavour of the driving gates in place of that cell was tried on run
  74's database and was not chosen over it (*run record 74*).
- Narrow outline: setup at SS misses by 16 ps and the `core_clk` port skew reads 44.7 ps
  of 41.65. Its B-response registers' clock leaves
  arrive so late at FF that their hold is 30 to 60 ps short; one or two levels up the
  tree would mend it but puts them up to 48 ps ahead of the port registers' mean, beyond
  the 41.65 ps port skew, and padding the decode costs the setup. Two nets up, buffers of
  their own and returning a hold buffer's loads were tried (*run record 74*).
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
  branch. The W register delays are priced too.
- The flow's timing and the sign-off's differ on the ready and B-channel input paths: the
  sign-off reads the main outline's about 4 ps faster and the narrow outline's about
  14 ps slower than the flow.
- Most hold buffers guard capture-mode paths between shift groups, set by the
  constraints' 20 ps allowance between the scan clock ports.
- In both outlines the VDD rail of the row under the descriptor banks has no via up over
  27 um, because the banks' grid halo stops the core's M5 straps 9 nm short of it
  (release 2.2's layouts; not measured again on runs 77 and 78).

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
| `make final` | synthesis to GDS and timing views, with the ECO stage on the routed database |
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
