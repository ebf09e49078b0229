# Mender-BFA

Mender-BFA is a MU-MIMO beamforming feedback aggregator. It takes the
compressed beamforming reports of up to eight single-stream stations on an
AXI4-Stream, rebuilds each station's steering vector per tone, and sends an
orthonormal steering set per tone (modified Gram-Schmidt in fixed point) to
the transmit precoder. It is a flat ASAP7 block at 1.5 GHz with two tone
engines, about 80,000 synthesized cells and sixteen 256x128 SRAMs.

<img src="runs/bfa_route.png" alt="routed block" width="480">

**Status: release 2.1, the 1.5 GHz grade in the chip's slot, signed off.**
Release 2.1 is release 2.0, its RTL, clocks and budgets, built in the die of
330.0 x 165.0 um that the chip gives each block (Runs, section Release 2.1).
The floorplan derives the core from the die by the macro pins' track rule
(596 rows of 6,031 sites), places the side pins from a written order, sizes
the region guides at the band's end density and keeps the SRAM clock lead
near that of 2.0. It is layout run b21e. Its figures were recorded by `make
signoff SIGNOFF_FLAGS=--record` (SIGNOFF PASS, 28 passed, with every own
check and fault target passing) in commit a437a71. `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of a437a71 with an empty build
folder rebuilt the layout byte for byte and gave SIGNOFF PASS (29 passed, the
record check among them), with every own check and fault target passing, in
61 minutes (Sign-off runs, section Release 2.1). The RTL is that of 2.0.

Release 2.0 (layout run bfa24) stays the 1.5 GHz grade in the outline of
releases 1.0 to 2.0: `make final` in a checkout of 7f3991d rebuilds it.
Release 1.3 (bfa17) stays the 1.35 GHz grade and is rebuilt in a checkout of
efc5610 (Tools, section Releases made in metal alone). Releases 1.2 (bfa14,
f1b6d26), 1.1 (bfa12, 21661c3) and 1.0 (bfa7, f0ab53a) are rebuilt by `make
final` in checkouts of those commits. Two targets of release 1.1 stay open in
`signoff/pending` with the figures of every release since: the `core_clk`
insertion delay and the count of hold-repair cells. The chip team's notes are
in Integration notes, and each release is described in Release notes.

| Target | Specification | Release 2.0, 1.5 GHz (bfa24, 7f3991d) | Release 2.1, 1.5 GHz, compact outline (b21e, a437a71) | Source of 2.1 |
|---|---|---|---|---|
| Outline | die at most 59,774 um2 (1.0 to 2.0), at most 54,450 um2 (2.1), 2:1 | 343.764 x 173.880 um (59,773.7 um2) | 330.0 x 165.0 um (54,450 um2), core 325.674 x 160.920 um | sign-off |
| Utilization | 66% at the outline of 1.0 to 2.0; the chip's slot in 2.1 | 66.6% starting, 69.7% final | 73.1% starting, 76.9% final | floorplan; sign-off |
| Side pins | on their edges within the logic band, each interface together, each bus in bit order | placer's order | written order, checked against the DEF | `make check-floorplan` |
| core_clk period | at most 666.7 ps; cfg_clk twice | 666.7 ps, 1,333.4 ps | 666.7 ps, 1,333.4 ps | sign-off |
| Setup, SS, routed | 22 ps uncertainty, 5% derate; at least +15 ps kept for the chip | +20.2 ps (functional), +621.7 ps (shift) | +31.1 ps (functional), +624.7 ps (shift) | sign-off |
| Hold, FF, routed | 8 ps uncertainty, 5% derate; at least +6 ps kept for the chip | +9.3 ps | +9.2 ps | sign-off |
| Stream handshakes | reach D pins only, +15 ps at SS | +33.8 ps | D pins only; +40.5 ps | `make path-classes` |
| Power on the workload | at most 110 mW | 88.7 mW | 90.2 mW | sign-off (SRAMs at their model and the limits' 2.5 mW each) |
| Lane accumulators | one cycle, one 28-bit stage each, 16 | +47.9 ps setup at SS, +13.6 ps hold at FF | +85.4 ps, +12.0 ps | `make accumulator-compare` |
| Norm sum loop `norm_q` | one stage, reported beside the accumulators | +34.9 ps, +12.5 ps | +79.2 ps, +14.4 ps | `make accumulator-compare` |
| core_clk insertion delay, SS | near 300 ps (2.0); at most 220 ps (1.1 target) | 297.9 ps, 220 ps not met | 298.8 ps, 220 ps not met | `make check-clocks` |
| Clock trees | skew at most 40 ps, crossing at most 35 ps | skew 32.1 ps, crossing 17.6 ps | skew 25.9 ps, crossing 13.1 ps | `make check-clocks` |
| SRAM clock lead | at least 45 ps at every corner, near 2.0's (2.1) | 70.4 ps at FF | 65.6 ps at FF | `make check-clocks` |
| Hold repair | at most 2,500 cells (release 1.1 target) | 3,019, not met | 2,791, not met | flow |
| Tone interval per engine | at most 256 cycles | 256 | 256 | sign-off |
| Sounding after bank swap | about 32,000 cycles | 32,721 | 32,721 | sign-off |
| Cells | about 75,000, ceiling 150,000 | 82,763 synthesized, 96,566 placed | 82,763 synthesized, 97,241 placed | sign-off (`synth_cells`, `placed_cells`) |
| Spare cells | about 1% of the placed cells, same mix | 910 free in 65 islands | 910 free in 65 islands on the 2.1 grid | flow; `make spare-eco-trial` |
| SLVT share | at most 35% | 16.7% | 24.4% | `make check-slvt` |
| Static IR drop | at most 3% per rail | VDD 1.00%, VSS 1.03% | VDD 1.03%, VSS 1.05% | sign-off |
| Router DRC, DRC, LVS | locked limits | 0 markers; pass | 0 markers; pass | sign-off |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | 30 of 30, 18 of 20; survivors 99 and 102 proved to change no output | sign-off; `make prove-mutants` |
| Equivalence of the routed netlist with the RTL | proved | proved in 74 s | proved in 74 s | `make equiv` |

"Flow" figures come from `make final` at eight threads on the named run,
read on the flow's own extraction. The other figures of 2.1 come from the
release run of b21e, which repeated those of its record run: the sign-off command, which extracts
the layout again, and the own checks and reports that the row names, run by
`make signoff`. The figures of 2.0 come from its release run.

## Using it

    .ci/run                         # the project's test, as CI runs it (22 steps, 13 minutes, commit 98010e1)
    make final                      # the layout from the RTL to GDS (about 5 minutes at eight threads)
    make signoff                    # sign-off command beside every own check, its fault target,
                                    # the clock and accumulator reports and the views
    make signoff SIGNOFF_FLAGS=--record   # record the figures in runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release  # the release bars, in a clean checkout
    make path-classes               # slack by path class on the final layout, setup at SS and hold at FF
    make views views-check          # hand-off views and their read-back
    make early check-floorplan      # early sign-off and floorplan check of the placement
    make spare-eco-trial            # a change built on spare cells of the final layout, routed in metal
    make bench-engine               # engine unit bench
    make check-sram-read check-flush  # SRAM stale-read assertion, FLUSH at a report boundary
    make prove-mutants prove-mutants-fault  # the three surviving mutants proved equal to the RTL
    make hold-cells                 # hold-repair cells of the final layout by the pins they feed
    python3 model/cases.py          # regenerate the test cases from the model
    signoff run signoff/bfa.toml --only lock,design,bench

Each stage saves its database and runs again only when the content of its
inputs or settings changes. `make eco` is the scripted ECO on the routed
layout: it balances the `cfg_clk` root again and repairs the last setup and
hold misses on extracted wires.

Where each check runs:

| Check | CI (`.ci/run`) | `make signoff` |
|---|---|---|
| Sign-off command | lock, design, bench, coverage, mutants; early sign-off of the placement; placement, macros, grid, routing, slack and equiv on the final layout | every check, whole |
| Layout at full size | from the RTL to GDS | reused when unchanged |
| Equivalence of the routed netlist with the RTL | yes | yes, with its fault target |
| Floorplan, pin order, spares and scan chain order | placement, final layout | final layout, with seven fault targets, and the floorplan step's stop on an off-track row count |
| Scan flush simulation | yes | yes, with two fault targets |
| Spare cell ECO trial | no | yes, with its fault target |
| Lane accumulators | no | yes, with the report, the comparison with the sign-off timing and the fault targets |
| Clock trees | no | yes, with the fault target |
| SLVT share, four-state outputs | yes | yes, with their fault targets |
| Engine unit bench | yes | no |
| SRAM stale-read assertion (unit bench), FLUSH case and edge bench | yes | yes, with their fault targets |
| Proofs that the surviving mutants change no output | yes, with the fault target | no |
| Views and their read-back | no | yes, with the fault target |

The documents are in `doc/`: the specification, the interface (ports,
registers, formats), the engine, the RTL units, verification, the design
review, the integration notes and the release notes. The tool-specific parts
(synthesis script, commands, versions, which tool runs each step) are in
`tools/` (see Tools).

Required tools: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools listed in Tools, section Versions,
Verilator, OpenROAD, KLayout and Python 3 with NumPy.

## Outline

Releases 1.0 to 2.0 used the outline fixed at the RTL freeze of release 1.0:
a 2:1 core of 339.444 x 169.560 um sized for 66% utilization and a die of
343.764 x 173.880 um. From release 2.1 the die is the chip's slot, 330.0 x
165.0 um, and the locked limits hold it as a goal (at most 54,450 um2). The
core is the largest one inside it whose rows keep the flipped macros' M4 pins
on their tracks: 596 rows of 6,031 sites, 325.674 x 160.920 um, margins of
2.16 um west, east and south and 1.92 um north. The 2.0 netlist fills it to
73.1% at the floorplan. The macro row keeps its 307.520 um, which leaves an
east strip of 18.154 um, and the logic band below it is 75.84 um tall. The
specification, section Floorplan, derives these sizes, the guides, the pins
and the power straps.

## Open

- The `core_clk` insertion delay is 298.8 ps at SS in release 2.1 (2.0:
  297.9 ps, 1.1: 298.5 ps), against the 220 ps target set for release 1.1
  (`signoff/pending`, row clock-insertion). The SRAM clock lead binds it: the
  SRAM clock path crosses about 250 um of the die and takes about 105 ps at
  FF on extracted wires, and the plans of 2.0 and 2.1 keep the lead near
  70 ps because it is also the SRAM read paths' time. Trial b21a, without the
  delay buffer at the register root, gave 274.7 ps with the lead at 54.3 ps.
- Hold repair adds 2,791 cells in release 2.1 (2.0: 3,019, 1.1: 3,114),
  against the 2,500 target (`signoff/pending`, row hold-repair-cells). The
  feedback inputs now carry one hold cell each (three in 2.0). Engine 1's
  lanes take 160 more than in 2.0, on short copies between registers of
  different clock gates in a lane, whose branches the tree builder balances
  coarsely (Runs, section Release 2.1).
- In the shift mode the SRAM clocks run every cycle, so the macros take the
  chains' values at their pins and their contents are not kept through a
  scan test.
- The open timer cannot clock the gated registers in the shift mode with
  `scan_en` held at the port, so the views' shift read-back leaves them out.
  The accumulator report and the clock report hold `scan_en` at the
  flip-flops' SE pins for their shift sessions, and the accumulator report
  agreed with sign-off in both modes within 0.001 ps in the record run of
  2.1, as in the release run of 2.0.
- The drc check of the sign-off command runs the deck on a sample of the
  die's windows (113 of 561 in the record run of 2.1).
- The sign-off command's rtl check leaves 2,020 register next states (the
  multipliers' partial products) to random cycles; `make equiv` proves the
  whole routed netlist equal to the RTL.
- Control mutants 99, 102 and 110 have survived sign-off draws; no test can
  catch them, since each was proved to change no output (`make
  prove-mutants`, Mender-BFA verification, section Mutants).
- A few orderings at the interfaces stay untested; Mender-BFA verification,
  section What is not covered, lists them, with the cases of `DROPPED` whose
  timing the specification leaves open.
