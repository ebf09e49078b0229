# Mender-BFA

Mender-BFA is a MU-MIMO beamforming feedback aggregator. It takes the
compressed beamforming reports of up to eight single-stream stations on an
AXI4-Stream, rebuilds each station's steering vector per tone, and sends an
orthonormal steering set per tone (modified Gram-Schmidt in fixed point) to
the transmit precoder. It is a flat ASAP7 block at 1.5 GHz with two tone
engines, about 80,000 synthesized cells and sixteen 256x128 SRAMs.

<img src="runs/bfa_route.png" alt="routed block" width="480">

**Status: release 2.0, the 1.5 GHz grade, signed off.** Release 2.0 is the
block with `core_clk` at 666.7 ps and `cfg_clk` at exactly twice that, every
layer built again from the RTL in the frozen outline. It is layout run bfa24
(Runs, section Release 2.0). Its figures were recorded by `make signoff
SIGNOFF_FLAGS=--record` (SIGNOFF PASS, 28 passed, with every own check and
fault target passing) in commit ebc8378. `make signoff SIGNOFF_FLAGS=--release`
in a clean clone of 7f3991d with an empty build folder rebuilt the layout byte
for byte and gave SIGNOFF PASS (29 passed, the record check among them), with
every own check and fault target passing, in 62 minutes (Sign-off runs,
section Release 2.0). The RTL changed only where the timing at
666.7 ps called for it: the stream handshakes `fb_tvalid` and `st_tready` now
reach register D pins alone, and `SOUNDING` loads a cycle after the last beat
behind a select that shows it from the beat's edge. No pipeline register was
added, since no path class was short at placement.

Release 1.3 (layout run bfa17) stays the 1.35 GHz grade: `DROPPED` at 0x24
and `ID` version 2 built in metal on release 1.2, recorded in 50b92a8 and
signed off by a release run in a clean checkout of efc5610. `make final` in a
checkout of efc5610 rebuilds it with its base (Tools, section Releases made in
metal alone). Releases 1.2 (bfa14, f1b6d26), 1.1 (bfa12, 21661c3) and 1.0
(bfa7, f0ab53a) are rebuilt by `make final` in checkouts of those commits.
Two targets of release 1.1 stay open in `signoff/pending` with the figures of
every release since: the `core_clk` insertion delay and the count of
hold-repair cells. The chip team's notes are in Integration notes, and each
release is described in Release notes.

| Target | Specification | Release 1.3, 1.35 GHz (bfa17, efc5610) | Release 2.0, 1.5 GHz (bfa24, 7f3991d) | Source of 2.0 |
|---|---|---|---|---|
| core_clk period | 740.7 ps (1.3), at most 666.7 ps (2.0); cfg_clk twice | 740.7 ps, 1,481.4 ps | 666.7 ps, 1,333.4 ps | sign-off |
| Setup, SS, routed | 22 ps uncertainty, 5% derate; at least +15 ps kept for the chip | +22.9 ps | +20.2 ps (functional), +621.7 ps (shift) | sign-off |
| Hold, FF, routed | 8 ps uncertainty, 5% derate; at least +6 ps kept for the chip | +8.2 ps | +9.3 ps | sign-off |
| Stream handshakes | reach D pins only, +15 ps at SS | on clock-gate enables | D pins only; +33.8 ps | `make path-classes` |
| Power on the workload | at most 110 mW | 82.6 mW | 88.7 mW | sign-off (SRAMs at their model and the limits' 2.5 mW each) |
| Lane accumulators | one cycle, one 28-bit stage each, 16 | +66.3 ps setup at SS, +13.7 ps hold at FF | +47.9 ps, +13.6 ps | `make accumulator-compare` |
| Norm sum loop `norm_q` | one stage, reported beside the accumulators | not reported | +34.9 ps, +12.5 ps | `make accumulator-compare` |
| core_clk insertion delay, SS | near 300 ps (2.0); at most 220 ps (1.1 target) | 300.6 ps, 220 ps not met | 297.9 ps, 220 ps not met | `make check-clocks` |
| Clock trees | skew at most 40 ps, crossing at most 35 ps | skew 29.8 ps, crossing 14.1 ps | skew 32.1 ps, crossing 17.6 ps | `make check-clocks` |
| SRAM clock lead | at least 45 ps at every corner | 68.8 ps at FF | 70.4 ps at FF | `make check-clocks` |
| Hold repair | at most 2,500 cells (release 1.1 target) | 2,798, not met | 3,019, not met | flow |
| Tone interval per engine | at most 256 cycles | 256 | 256 | sign-off |
| Sounding after bank swap | about 32,000 cycles | 32,721 | 32,721 | sign-off |
| Outline | die at most 59,774 um2, 2:1 | 343.764 x 173.880 um (59,773.7 um2) | same, frozen | sign-off |
| Utilization | 66% at the outline | 68.8% | 69.7% | sign-off |
| Cells | about 75,000, ceiling 150,000 | 79,629 synthesized, 91,956 placed | 82,763 synthesized, 96,566 placed | sign-off (`synth_cells`, `placed_cells`) |
| Spare cells | about 1% of the placed cells, kept | 82 used, 828 left | 910 free, at the places of 1.2 | flow |
| SLVT share | at most 35% | 16.1% | 16.7% | `make check-slvt` |
| Static IR drop | at most 3% per rail | VDD 0.80%, VSS 0.74% | VDD 1.00%, VSS 1.03% | sign-off |
| Router DRC, DRC, LVS | locked limits | 0 markers; pass | 0 markers; pass | sign-off |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | 30 of 30, 18 of 20; survivors 99 and 102 proved to change no output | sign-off; `make prove-mutants` |
| Equivalence of the routed netlist with the RTL | proved | proved | proved in 74 s | `make equiv` |

"Flow" figures come from `make final` at eight threads on the named run,
read on the flow's own extraction. The other figures of 2.0 come from the
release run of bfa24, which repeated those of its record run: the sign-off
command, which extracts the layout again, and the own checks and reports that
the row names, run by `make signoff`. The figures of 1.3 come from its
release run.

## Using it

    .ci/run                         # the project's test, as CI runs it (22 steps, 15 minutes, commit df23f45)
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
| Floorplan, spares and scan chain order | placement, final layout | final layout, with three fault targets |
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

The outline was fixed at the RTL freeze of release 1.0. Synthesis then gave
13,604.1 um2 of standard cells, 1,951.5 um2 more once the flops are swapped
for scan flops, and 22,471.7 um2 of SRAM. At 66% utilization and a 2:1
aspect ratio that gives a core of 339.444 x 169.560 um (628 rows of 6,286
sites) and, with the 2.16 um margin, a die of 343.764 x 173.880 um, which the
locked limits hold as a goal. The RTL of release 1.1 is 17 um2 larger, which
would size the core two sites wider, so the floorplan holds the frozen rows
and sites (`CORE_ROWS`, `CORE_SITES`). The macro row is 307.520 um wide, so
31.924 um remain at the east end. The spare cells of release 1.2 take
129.8 um2 (0.23% of the core), release 1.3 keeps every cell of 1.2, and
release 2.0 keeps the outline, the pins and the spare islands at their places.

## Open

- The `core_clk` insertion delay is 297.9 ps at SS in release 2.0 (1.3:
  300.6 ps, 1.1: 298.5 ps), against the 220 ps target set for release 1.1
  (`signoff/pending`, row clock-insertion). The SRAM clock lead binds it: the
  SRAM clock path crosses about 250 um of the die and takes about 115 ps at
  FF on extracted wires, so the register mean at FF must be about 160 ps.
  The plan of release 2.0 keeps the trees near 300 ps for that reason.
- Hold repair adds 3,019 cells in release 2.0 (1.3: 2,798, 1.1: 3,114),
  against the 2,500 target (`signoff/pending`, row hold-repair-cells). Run
  bfa25, with less setup repair after the tree, added 2,910 and kept 5.4 ps
  less setup. The feedback inputs carry three hold cells each, because their
  registers' clock arrives later against the mean at FF than at SS.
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
  die's windows.
- The sign-off command's rtl check leaves 2,014 register next states (the
  multipliers' partial products) to random cycles; `make equiv` proves the
  whole routed netlist equal to the RTL.
- Control mutants 99, 102 and 110 have survived sign-off draws; no test can
  catch them, since each was proved to change no output (`make
  prove-mutants`, Mender-BFA verification, section Mutants).
- A few orderings at the interfaces stay untested; Mender-BFA verification,
  section What is not covered, lists them, with the cases of `DROPPED` whose
  timing the specification leaves open.
