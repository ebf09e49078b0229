# Mender-BFA

Mender-BFA is a MU-MIMO beamforming feedback aggregator. It takes the
compressed beamforming reports of up to eight single-stream stations on an
AXI4-Stream, rebuilds each station's steering vector per tone, and sends an
orthonormal steering set per tone (modified Gram-Schmidt in fixed point) to
the transmit precoder. It is a flat ASAP7 block at 1.35 GHz with two tone
engines, about 80,000 synthesized cells and sixteen 256x128 SRAMs.

<img src="runs/bfa_route.png" alt="routed block" width="480">

**Status: release 1.1, SIGNOFF PASS with `--release`** (29 checks passed). Release 1.1 is layout run bfa12
(Runs, section Release 1.1) at commit 21661c3, judged by the
whole sign-off with `--release` (Sign-off runs, section Release 1.1).
It gates the SRAM clocks by their selects and the lane and norm pipelines by
their valids, which takes the workload power from 153.7 to 83.3 mW. Two
targets of release 1.1 are not met and stand in `signoff/pending` with their
best figures: the `core_clk` insertion delay and the count of hold-repair
cells. Release 1.0 (layout run bfa7, commit f0ab53a) is rebuilt by `make
final` in a checkout of that commit. The chip team's notes are in
Integration notes, and each release is described in Release notes.
`make signoff SIGNOFF_FLAGS=--release` was run again in a clean checkout of
commit 7a68af6 (the RTL, constraints and flow of 21661c3) with an empty build
folder: it rebuilt the same layout, byte for byte, in 65 minutes with the
sign-off, gave the same SIGNOFF PASS and figures, and every own check passed
with its fault target (Sign-off runs, section Release 1.1).

| Target | Specification | Release 1.0 (bfa7, f0ab53a) | Release 1.1 (bfa12, 21661c3) | Run of 1.1 |
|---|---|---|---|---|
| core_clk setup, SS, routed | 740.7 ps, 22 ps uncertainty, 5% derate; at least +15 ps kept for the chip | +28.3 ps | +19.1 ps | release sign-off |
| Hold, FF, routed | 8 ps uncertainty, 5% derate; at least +6 ps kept for the chip | +9.0 ps | +9.1 ps | release sign-off |
| Power on the workload | at most 110 mW in release 1.1 | 153.7 mW | 83.3 mW (SRAMs at their model and the limits' 2.5 mW each) | release sign-off |
| Lane accumulators | one cycle, one 28-bit stage each, 16 | 16 single stages; +69.7 ps setup, +11.5 ps hold | 16 single stages; +57.2 ps setup at SS, +13.2 ps hold at FF, equal to sign-off | `make accumulator-compare`, release |
| core_clk insertion delay, SS | at most 220 ps in release 1.1 | 280.7 ps mean | 298.5 ps mean, not met (`signoff/pending`) | flow, bfa12; `make check-clocks`, release |
| Clock trees | skew at most 40 ps, crossing at most 35 ps | skew 30.3 ps, crossing 17.7 ps | skew 31.0 ps, crossing 13.4 ps | `make check-clocks`, release |
| SRAM clock lead | at least 45 ps at every corner | 61.3 ps at FF | 61.9 ps at FF | `make check-clocks`, release |
| Hold repair | at most 2,500 cells in release 1.1 | 3,460 (1,784 + 1,359 + 317) | 3,114 (1,439 + 1,121 + 554), not met (`signoff/pending`) | flow, bfa12 |
| Tone interval per engine | at most 256 cycles | 256 | 256 | release sign-off |
| Sounding after bank swap | about 32,000 cycles | 32,721 | 32,721 | release sign-off |
| Outline | die at most 59,774 um2, 2:1 | 343.764 x 173.880 um | same (59,773.7 um2) | release sign-off |
| Utilization | 66% at the outline | 66.1%, 68.5% after repair | 66.1%, 69.0% after repair | flow, bfa12 |
| Cells | about 75,000, ceiling 150,000 | 79,363 synthesized, 91,012 placed | 79,992 synthesized, 92,035 placed | flow, bfa12 |
| SLVT share | at most 35% | 16.2% | 14.8% | flow, bfa12 |
| Static IR drop | at most 3% per rail | VDD 1.24%, VSS 1.09% | VDD 0.94%, VSS 0.80% (6.55 and 5.60 mV) | release sign-off |
| Router DRC, DRC, LVS | locked limits | 0 markers; pass | 0 markers; pass | release sign-off |
| Line and branch coverage | 90% | 99.87%, 99.83% | 99.87%, 99.83% | release sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | 30 of 30, 18 of 20; both survivors proved to change no output | release sign-off; `make prove-mutants` |

"Flow" figures come from `make final` at eight threads on the named run,
read on the flow's own extraction. "Release" figures come from `make signoff
SIGNOFF_FLAGS=--release` at the named commit: the sign-off command, which
extracts the layout again, and the own checks that the row names.

## Using it

    .ci/run                         # the project's test, as CI runs it (26 steps, 15 minutes, commit 89ea545)
    make final                      # full-size flow to GDS (about 15 minutes at eight threads)
    make signoff                    # sign-off command beside every own check, its fault target,
                                    # the clock and accumulator reports and the views
    make signoff SIGNOFF_FLAGS="--release --record"
    make views views-check          # hand-off views and their read-back
    make early check-floorplan      # early sign-off and floorplan check of the placement
    make bench-engine               # engine unit bench
    make check-sram-read check-flush  # SRAM stale-read assertion, FLUSH at a report boundary
    make prove-mutants prove-mutants-fault  # the two surviving mutants proved equal to the RTL
    make hold-cells                 # hold-repair cells of the final layout by the pins they feed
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
| SRAM stale-read assertion (unit bench), FLUSH case and edge bench | yes | yes, with their fault targets |
| Proofs that the two surviving mutants change no output | yes, with the fault target | no |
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

The outline was fixed at the RTL freeze of release 1.0. Synthesis then gave
13,604.1 um2 of standard cells, 1,951.5 um2 more once the flops are swapped
for scan flops, and 22,471.7 um2 of SRAM. At 66% utilization and a 2:1
aspect ratio that gives a core of 339.444 x 169.560 um (628 rows of 6,286
sites) and, with the 2.16 um margin, a die of 343.764 x 173.880 um, which the
locked limits hold as a goal. The RTL of release 1.1 is 17 um2 larger, which
would size the core two sites wider, so the floorplan holds the frozen rows
and sites (`CORE_ROWS`, `CORE_SITES`). The macro row is 307.520 um wide, so
31.924 um remain at the east end.

## Open

- The `core_clk` insertion delay is 298.5 ps at SS, against the 220 ps
  target of release 1.1 (`signoff/pending`, row clock-insertion). The SRAM
  clock lead binds it: the SRAM clock path crosses about 250 um of the die and
  takes about 115 ps at FF on extracted wires, so the register mean at FF must
  be about 160 ps. The one BUFx4f that the clock step puts at the register
  root for the lead leaves 17 ps of surplus lead at FF. A finer delay, or a
  lead held on extracted wires in the ECO stage, was not tried.
- Hold repair adds 3,114 cells, against the 2,500 target of release 1.1
  (`signoff/pending`, row hold-repair-cells). The same RTL gave 2,645 to
  2,860 on an outline two sites wider. `make hold-cells` sorts the cells by
  the pins that they feed: in bfa12, 1,913 feed register data pins, with 332
  more in engine 1 than in engine 0, and 1,078 feed scan inputs
  (Runs, section Release 1.1).
- In the shift mode the SRAM clocks run every cycle, so the macros take the
  chains' values at their pins and their contents are not kept through a
  scan test.
- The open timer cannot clock the gated registers in the shift mode with
  `scan_en` held, so the views' shift read-back leaves them out, and the
  accumulator report is required to agree with sign-off in the functional
  mode only. The clock report takes the case off `scan_en` for its shift
  sessions. The sign-off command times these registers with its own copy of
  the cell Liberty.
- The drc check of the sign-off command runs the deck on a sample of the
  die's windows. Four further draws were run on the 1.1 layout
  (Sign-off runs, section Release 1.1).
- The first release run, at 21661c3, was judged on the layout in the shared
  build folder. The second, at 7a68af6, began with an empty build folder and
  rebuilt the layout; its `6_final.def` equals that of bfa12 byte for byte.
- Control mutants 102 and 110 survive the sign-off draw; no test can catch
  them, since each was proved to change no output (`make prove-mutants`,
  Verification, section Mutants).
- A few orderings at the interfaces stay untested; Mender-BFA verification,
  section What is not covered, lists them.
