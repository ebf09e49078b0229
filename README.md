# Mender-BFA

Mender-BFA is a MU-MIMO beamforming feedback aggregator. It takes the
compressed beamforming reports of up to eight single-stream stations on an
AXI4-Stream, rebuilds each station's steering vector per tone, and sends an
orthonormal steering set per tone (modified Gram-Schmidt in fixed point) to
the transmit precoder. It is a flat ASAP7 block at 1.5 GHz with two tone
engines, about 80,000 synthesized cells and sixteen 256x128 SRAMs.

<img src="runs/bfa22_route.png" alt="routed block" width="480">

**Status: release 2.2, the 1.5 GHz grade in the chip's slot with a shorter
clock tree and fewer hold cells, signed off.** Release 2.2 is release 2.1,
its RTL, die, pins, clocks and budgets, with the clock network and hold repair
rebuilt (Runs, section Release 2.2). Every clock cell is built SLVT, the
register clock gates stand at their registers' middle with no branch
buffers, the SRAM clock tree halves the macro row twice, and the ECO on the
routed layout takes out the hold cells that the layout does not need. It is
layout run bfa22. Its figures were recorded by `make signoff
SIGNOFF_FLAGS=--record` (SIGNOFF PASS, 28 passed) on the layout of 09e3b1c
and committed in 3974801. Three own checks failed in that run, each on a
flaw of the check or its report rather than of the layout, and were mended
in 53121a1 and 2620129 (Sign-off runs, section Release 2.2). `make signoff SIGNOFF_FLAGS=--release`
in a clean clone of 3974801 with an empty build folder rebuilt the layout
byte for byte (DEF, GDS and netlist) and gave SIGNOFF PASS (29 passed, the
record check among them), with every own check and fault target passing, in
65 minutes.
The `core_clk` tree is 256.6 ps at SS (2.1: 298.8 ps), short of the 220 ps
target, which stays open with its cause; 994 hold cells remain (2.1: 2,960 by
the same count), which closes the hold target. The chip must move its clock
taps to the new insertion delays (Integration notes, section Clocks).

After release 2.2 the RTL gives a build of three engines a fetch unit with a
lane per engine, so that each engine completes a tone every 256 cycles with
three engines as with two (Release notes, section Changes after release
2.2). The default build of two engines keeps its logic: `make final` builds
the 2.2 layout byte for byte from this RTL, and `make equiv` proves its
routed netlist equal to it, so the 2.2 figures below stand. `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of 629372b gave SIGNOFF PASS (29
passed, the record check among them), with every own check and fault target
passing (Sign-off runs, section After release 2.2).

Release 2.1 (layout run b21e) stays available with its own clock trees:
`make final` in a checkout of a437a71 rebuilds it. Release 2.0 (bfa24,
7f3991d) is the 1.5 GHz grade in the outline of releases 1.0 to 2.0.
Release 1.3 (bfa17) stays the 1.35 GHz grade and is rebuilt in a checkout of
efc5610 (Tools, section Releases made in metal alone). Releases 1.2 (bfa14,
f1b6d26), 1.1 (bfa12, 21661c3) and 1.0 (bfa7, f0ab53a) are rebuilt by `make
final` in checkouts of those commits. One target of release 1.1 stays open in
`signoff/pending`: the `core_clk` insertion delay. The chip team's notes are
in Integration notes, and each release is described in Release notes.

| Target | Specification | Release 2.1 (b21e, a437a71) | Release 2.2 (bfa22, 3974801) | Source of 2.2 |
|---|---|---|---|---|
| Outline | die at most 54,450 um2 (from 2.1), 2:1 | 330.0 x 165.0 um | 330.0 x 165.0 um, core 325.674 x 160.920 um | sign-off |
| Utilization | the chip's slot from 2.1 | 73.1% starting, 76.9% final | 73.1% starting, 75.8% final | floorplan; sign-off |
| Side pins | on their edges, each interface together, each bus in bit order | written order | as 2.1, checked against the DEF | `make check-floorplan` |
| core_clk period | at most 666.7 ps; cfg_clk twice | 666.7 ps, 1,333.4 ps | 666.7 ps, 1,333.4 ps | sign-off |
| Setup, SS, routed | 22 ps uncertainty, 5% derate; at least +15 ps kept for the chip | +31.1 ps (functional), +624.7 ps (shift) | +38.1 ps (functional), +623.9 ps (shift) | sign-off |
| Hold, FF, routed | 8 ps uncertainty, 5% derate; at least +6 ps kept for the chip | +9.2 ps | +7.8 ps, both modes | sign-off |
| Memory-bank class, SS | at least +15 ps (2.2) | +83.3 ps | +89.3 ps | `make path-classes` |
| Stream handshakes | reach D pins only, +15 ps at SS | D pins only; +40.5 ps | D pins only; +48.2 ps | `make path-classes` |
| Power on the workload | at most 110 mW | 90.2 mW | 87.2 mW | sign-off (SRAMs at their model and the limits' 2.5 mW each) |
| Clock network power | below 2.1's 12.2 mW (2.2) | 12.2 mW | 10.0 mW | sign-off (`clock_power_mw`) |
| Lane accumulators | one cycle, one 28-bit stage each, 16 | +85.4 ps setup at SS, +12.0 ps hold at FF | +64.5 ps setup at SS, +10.5 ps hold at FF | `make accumulator-compare` |
| Norm sum loop `norm_q` | one stage, reported beside the accumulators | +79.2 ps, +14.4 ps | +41.8 ps, +14.8 ps | `make accumulator-compare` |
| core_clk insertion delay, SS | at most 220 ps (1.1 target) | 298.8 ps, not met | 256.6 ps, not met | `make check-clocks` |
| core_clk insertion delay, TT and FF | given to the chip | 219.2 ps, 174.7 ps | 198.5 ps, 167.7 ps | `make check-clocks` |
| Clock trees | skew at most 40 ps, crossing at most 35 ps | skew 25.9 ps, crossing 13.1 ps | skew 23.5 ps, crossing 16.5 ps | `make check-clocks` |
| SRAM clock lead | at least 45 ps at every corner | 65.6 ps at FF | 56.6 ps at FF, 67.6 ps at TT, 88.3 ps at SS | `make check-clocks` |
| Hold repair | at most 2,500 cells added by the repair stages (cells named hold*) | 2,960 (the delay-cell count of 2.1 was 2,791), not met | 994 | flow; `make hold-cells` |
| Tone interval per engine | at most 256 cycles | 256 | 256; 256 with three engines | sign-off; `make check-three-engines` |
| Sounding after bank swap | about 32,000 cycles | 32,721 | 32,721 | sign-off |
| Cells | about 75,000, ceiling 150,000 | 82,763 synthesized, 97,241 placed | 82,763 synthesized, 93,961 placed | sign-off (`synth_cells`, `placed_cells`) |
| Spare cells | about 1% of the placed cells, same mix | 910 free in 65 islands | 910 free in 65 islands | flow; `make spare-eco-trial` |
| SLVT share | at most 35%, clock cells included | 24.4% | 19.9% | `make check-slvt` |
| Static IR drop | at most 3% per rail | VDD 1.03%, VSS 1.05% | VDD 0.99%, VSS 1.06% | sign-off |
| Router DRC, DRC, LVS | locked limits | 0 markers; pass | 0 markers; pass | sign-off |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | 30 of 30, 18 of 20; survivors 99 and 102 proved to change no output | sign-off; `make prove-mutants` |
| Equivalence of the routed netlist with the RTL | proved | proved | proved | `make equiv` |

"Flow" figures come from `make final` at eight threads on the named run,
read on the flow's own extraction. The other figures of 2.2 come from its
record run (3974801), which the release run repeated: the sign-off
command, which extracts the layout again, and the own checks and reports that
the row names, run by `make signoff`. The figures of 2.1 come from its
release run. The hold-repair count of 2.1 is restated by the 2.2 count,
the cells named hold*; the pending list of 2.1 counted the layout's delay
cells instead (design review, H5).

## Using it

    .ci/run                         # the project's test, as CI runs it (23 steps, 12 minutes, commit 39331ca)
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
    make check-three-engines        # the workload case on a build of three engines
    make prove-mutants prove-mutants-fault  # the three surviving mutants proved equal to the RTL
    make hold-cells                 # hold-repair cells of the final layout by the pins they feed
    make clock-stages               # delay of each clock tree stage and SRAM clock path, per corner
    python3 model/cases.py          # regenerate the test cases from the model
    signoff run signoff/bfa.toml --only lock,design,bench

Each stage saves its database and runs again only when the content of its
inputs or settings changes. `make eco` is the scripted ECO on the routed
layout: it balances the `cfg_clk` root again, takes out the hold cells that
the routed layout does not need, and repairs the last setup and hold misses
on extracted wires.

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
| Workload on three engines | yes, with the fault target | yes, with the fault target |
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

- The `core_clk` insertion delay is 256.6 ps at SS in release 2.2 (2.1:
  298.8 ps, 1.1: 298.5 ps), against the 220 ps target set for release 1.1
  (`signoff/pending`, row clock-insertion). Both the register tree and the
  SRAM clock path bind it (design review, H1). Without the delay buffer that
  keeps the SRAM clock lead, the register tree was 274.7 ps in 2.1 (trial
  b21a) and about 198 ps in 2.2 (trial b22d). But the SRAM clock path stayed
  at 107 to 123 ps at FF on the routed layout in all fifteen trials of 2.2,
  so a lead of 45 ps needs a register mean of about 152 ps at FF, 233 to
  256 ps at SS (Runs, section Release 2.2). The router keeps the least width
  on M2 to M7, so that path's wire cannot be made faster by width.
- The hold-repair target is met in release 2.2 (994 cells named hold*
  against 2,500), and its pending row is closed.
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
