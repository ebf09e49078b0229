# Mender-BFA

Mender-BFA is a MU-MIMO beamforming feedback aggregator. It takes the
compressed beamforming reports of up to eight single-stream stations on an
AXI4-Stream, rebuilds each station's steering vector per tone, and sends an
orthonormal steering set per tone (modified Gram-Schmidt in fixed point) to
the transmit precoder. It is a flat ASAP7 block at 1.35 GHz with two tone
engines, about 80,000 synthesized cells and sixteen 256x128 SRAMs.

<img src="runs/bfa_route.png" alt="routed block" width="480">

**Status: SIGNOFF PASS with `--release`** (29 checks passed, and every own
check of `make signoff`). Release 1.0 is layout run bfa7 (`runs/runs.rst`,
section Closure) at commit f0ab53a, judged by the whole sign-off with
`--release` (`runs/signoff.rst`, section Release 1.0). Nothing is listed in
`signoff/pending`. The chip team's notes are in `doc/integration.rst`, and the
release notes in `doc/release_notes.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, routed | 740.7 ps, 22 ps uncertainty, 5% derate; at least +15 ps kept for the chip | +28.3 ps over both modes and every corner | release sign-off |
| Hold, FF, routed | 8 ps uncertainty, 5% derate; at least +6 ps kept for the chip | +9.0 ps over both modes | release sign-off |
| Lane accumulators | one cycle, one 28-bit stage each, 16 | 16 of 16 single stages; worst setup +69.7 ps at SS, hold +11.5 ps at FF, equal to the sign-off timing | `make accumulator-compare`, release |
| Clock trees | skew at most 40 ps, crossing at most 35 ps | core_clk 280.7 ps mean at SS, skew 30.3 ps, worst crossing 17.7 ps | `make check-clocks`, release |
| SRAM clock lead at FF | at least 45 ps | 61.3 ps | `make check-clocks`, release |
| Hold repair | a few thousand cells at most | 3,460 cells (1,784 after the tree, 1,359 after global routing, 317 in the ECO) | flow, bfa7 |
| Tone interval per engine | at most 256 cycles | 256 (testbench workload) | release sign-off |
| Sounding after bank swap | about 32,000 cycles | 32,721 | release sign-off |
| Outline | die at most 59,774 um2, 2:1 | die 343.764 x 173.880 um (59,773.7 um2), core 339.444 x 169.560 um | release sign-off |
| Utilization | 66% at the outline | 66.1% at the outline, 68.5% after the tree and repair | release sign-off |
| Cells | about 75,000, ceiling 150,000 | 79,363 synthesized, 91,012 after the tree and repair | release sign-off; flow, bfa7 |
| SLVT share | at most 35% | 16.2% of standard cells | flow, bfa7 |
| Power on the workload | reported | 153.7 mW (SRAMs at their model's figure) | release sign-off |
| Static IR drop | at most 3% per rail | VDD 1.24%, VSS 1.09% (8.66 and 7.64 mV) | release sign-off |
| Router DRC, DRC, LVS | locked limits | 0 router markers; DRC and LVS pass | release sign-off |
| Line and branch coverage | 90% | 99.87% of lines, 99.83% of branches | release sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | release sign-off |

"Flow" figures come from `make final` at eight threads on run bfa7 (commit
ad53bb1), read on the flow's own extraction. "Release" figures come from
`make signoff SIGNOFF_FLAGS=--release` at commit f0ab53a: the sign-off
command, which extracts the layout again, and the own checks that the row
names.

## Using it

    .ci/run                         # the project's test, as CI runs it (29.6 minutes, commit f0ab53a)
    make final                      # full-size flow to GDS (about 15 minutes at eight threads)
    make signoff                    # sign-off command beside every own check, its fault target,
                                    # the clock and accumulator reports and the views
    make signoff SIGNOFF_FLAGS="--release --record"
    make views views-check          # hand-off views and their read-back
    make early check-floorplan      # early sign-off and floorplan check of the placement
    make bench-engine               # engine unit bench
    python3 model/cases.py          # regenerate the test cases from the model
    signoff run signoff/bfa.toml --only lock,design,bench

Each stage saves its database and runs again only when the content of its
inputs or settings changes. `make eco` is the scripted ECO on the routed
layout: it balances the `cfg_clk` root again and repairs the last hold misses
on extracted wires.

Where each check runs:

| Check | CI (`.ci/run`) | `make signoff` |
|---|---|---|
| Sign-off command | lock, design, bench, coverage, mutants; early sign-off of the placement; placement, macros, grid, routing and slack on the routed layout | every check, whole |
| Flow at full size | synthesis to GDS, with the router's DRC | reused when unchanged |
| Equivalence of the routed netlist | yes | yes, with its fault target |
| Floorplan and scan chain order | placed and routed layouts | routed layout, with both fault targets |
| Scan flush simulation | yes | yes, with its fault target |
| Lane accumulators | no | yes, with the report, the comparison with the sign-off timing and the fault targets |
| Clock trees | no | yes, with the fault target |
| SLVT share, four-state outputs | yes | yes, with their fault targets |
| Engine unit bench | yes | no |
| Views and their read-back | no | yes, with the fault target |

The documents are in `doc/`: the specification, the interface (ports,
registers, formats), the engine, the RTL units, verification, the design
review, the integration notes and the release notes. The tool-specific parts
(synthesis script, commands, versions, which tool runs each step) are in
`tools/`; see `tools/README.rst`.

Required tools: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`,
Verilator, OpenROAD, KLayout and Python 3 with NumPy.

## RTL freeze

The RTL is frozen. Synthesis gives 13,604.1 um2 of standard cells, 1,951.5
um2 more once the flops are swapped for scan flops, and 22,471.7 um2 of SRAM
(`reports/2_floorplan.rpt`). At 66% utilization and a 2:1 aspect ratio that
gives a core of 339.444 x 169.560 um (628 rows of 6,286 sites) and, with the
2.16 um margin, a die of 343.764 x 173.880 um, which the locked limits hold as
a goal. The macro row is 307.520 um wide, so 31.924 um remain at the east end.

## Open

- About 3,460 cells come from hold repair, where the signed-off layout before
  the closure work had about 11,200. Most lead to D inputs of short register
  paths whose ends hang on different branches of the clock tree, and to scan
  links between clock leaves (`runs/runs.rst`, section Closure).
- Two thirds of the registers hang behind 250 clock gates, whose branches set
  the insertion delay (280.7 ps mean at SS). Cloning the gates into the leaves
  was not tried, because it changes the netlist that the equivalence and RTL
  checks pair.
- The open timer cannot clock the gated registers in the shift mode with
  `scan_en` held, so the views' shift read-back leaves them out, and the
  accumulator report is required to agree with sign-off in the functional
  mode only (it agreed within 0.96 ps in the shift mode here, and read 13.8 ps
  more on the earlier layout). The clock report takes the case off `scan_en`
  for its shift sessions. The sign-off command times these registers with its
  own copy of the cell Liberty.
- The drc check of the sign-off command runs the deck on a sample of the
  die's windows, as the command chooses.
- The release was judged on the layout in the shared build folder, which a
  clean checkout reuses when every stage's inputs have the same content. CI
  builds the layout from nothing, and a CI run gave a `6_final.def` equal byte
  for byte to it.
- The interface document leaves open what the outputs carry while their
  valid is low, and a few orderings listed in `doc/verification.rst`.
