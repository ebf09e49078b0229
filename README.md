# Mender-BFA

Mender-BFA is a MU-MIMO beamforming feedback aggregator. It takes the
compressed beamforming reports of up to eight single-stream stations on an
AXI4-Stream, rebuilds each station's steering vector per tone, and sends an
orthonormal steering set per tone (modified Gram-Schmidt in fixed point) to
the transmit precoder. It is a flat ASAP7 block at 1.35 GHz with two tone
engines, about 80,000 synthesized cells and sixteen 256x128 SRAMs.

<img src="runs/bfa_route.png" alt="routed block" width="480">

**Status: release 1.3, a change of function made in metal alone.** Release
1.3 adds the register `DROPPED` (drop events counted modulo 256, at 0x24) and
reads `ID` version 2. It is layout run bfa17 (Runs, section Release 1.3): the
final layout of release 1.2 with the change built on 82 of its 910 spare cells
and only the touched nets routed again, so no cell was added, removed, moved
or resized (the sign-off command's frozen check). Its figures were recorded by
`signoff run --record` on that layout (SIGNOFF PASS, 29 passed with frozen)
in commit 50b92a8. `make signoff SIGNOFF_FLAGS=--release` in a clean checkout
of efc5610 with an empty build folder rebuilt the base and the patch, byte for
byte, and gave SIGNOFF PASS (30 passed, frozen and the record check among
them), with every own check and fault target passing, in 61 minutes. A first
release run at 50b92a8 failed because nothing built the new RTL's netlist in
patch mode, which efc5610 mends (Sign-off runs, section Release 1.3).

Release 1.2 (layout run bfa14, built from commit ea44384) is the base: the
function of 1.1 with 910 spare cells in 65 islands and the version field of
`ID` on eight tie cells. Its figures were recorded in commit f1b6d26, and
`make signoff SIGNOFF_FLAGS=--release` in a clean checkout of f1b6d26 with an
empty build folder gave SIGNOFF PASS (29 passed), with every own check and
fault target passing and the same figures (Sign-off runs, section Release 1.2).
`make base` rebuilds it from ea44384 in any later checkout, and CI checks
that the rebuilt DEF equals it byte for byte. Release 1.1 (bfa12, 21661c3)
and 1.0 (bfa7, f0ab53a) are rebuilt by `make final` in checkouts of those
commits. Two targets of release 1.1 stay open in `signoff/pending` with the
figures of every release since: the `core_clk` insertion delay and the count
of hold-repair cells. The chip team's notes are in Integration notes, and
each release is described in Release notes.

| Target | Specification | Release 1.1 (bfa12, 21661c3) | Release 1.2 (bfa14, ea44384) | Release 1.3 (bfa17, efc5610) | Source |
|---|---|---|---|---|---|
| core_clk setup, SS, routed | 740.7 ps, 22 ps uncertainty, 5% derate; at least +15 ps kept for the chip | +19.1 ps | +23.0 ps | +22.9 ps | release sign-off |
| Hold, FF, routed | 8 ps uncertainty, 5% derate; at least +6 ps kept for the chip | +9.1 ps | +8.2 ps | +8.2 ps | release sign-off |
| Power on the workload | at most 110 mW | 83.3 mW | 82.6 mW | 82.6 mW | release sign-off (SRAMs at their model and the limits' 2.5 mW each) |
| Lane accumulators | one cycle, one 28-bit stage each, 16 | 16 single stages; +57.2 ps setup at SS, +13.2 ps hold at FF | 16 single stages; +66.8 ps, +13.7 ps | 16 single stages; +66.3 ps, +13.7 ps | `make accumulator-compare`, release |
| core_clk insertion delay, SS | at most 220 ps (release 1.1 target) | 298.5 ps, not met | 300.6 ps, not met | 300.6 ps, not met | flow; `make check-clocks`, release |
| Clock trees | skew at most 40 ps, crossing at most 35 ps | skew 31.0 ps, crossing 13.4 ps | skew 29.8 ps, crossing 13.8 ps | skew 29.8 ps, crossing 14.1 ps | `make check-clocks`, release |
| SRAM clock lead | at least 45 ps at every corner | 61.9 ps at FF | 68.7 ps at FF | 68.8 ps at FF | `make check-clocks`, release |
| Hold repair | at most 2,500 cells (release 1.1 target) | 3,114, not met | 2,798, not met | 2,798 (the patch adds none), not met | flow |
| Tone interval per engine | at most 256 cycles | 256 | 256 | 256 | release sign-off |
| Sounding after bank swap | about 32,000 cycles | 32,721 | 32,721 | 32,721 | release sign-off |
| Outline | die at most 59,774 um2, 2:1 | 343.764 x 173.880 um (59,773.7 um2) | same | same, frozen | release sign-off |
| Utilization | 66% at the outline | 69.0% after repair | 68.8%, 68.6% without spares | 68.8% | flow |
| Cells | about 75,000, ceiling 150,000 | 79,976 synthesized, 92,035 placed | 79,945 synthesized, 91,956 placed | 79,629 synthesized, 91,956 placed | release sign-off (`synth_cells`, `placed_cells`) |
| Spare cells | about 1% of the placed cells | none | 910 in 65 islands, 1.05 uW leakage | 82 used, 828 left | flow; record run power table |
| SLVT share | at most 35% | 14.8% | 16.1% | 16.1% | flow |
| Static IR drop | at most 3% per rail | VDD 0.94%, VSS 0.80% | VDD 0.80%, VSS 0.74% | VDD 0.80%, VSS 0.74% | release sign-off |
| Router DRC, DRC, LVS | locked limits | 0 markers; pass | 0 markers; pass | 0 markers; pass | release sign-off |
| Frozen base layers, pins, outline | a metal-only change | | | 0 cells added, removed, resized or moved; 152 nets routed again | release sign-off |
| Line and branch coverage | 90% | 99.87%, 99.83% | 99.87%, 99.83% | 100%, 100% | release sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20; survivors 99 and 102 proved to change no output | release sign-off; `make prove-mutants` |

"Flow" figures come from `make final` at eight threads on the named run,
read on the flow's own extraction. "Release" figures come from `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout with an empty build folder: the
sign-off command, which extracts the layout again, and the own checks that
the row names. The release runs of 1.2 and 1.3 repeated the figures of their
record runs.

## Using it

    .ci/run                         # the project's test, as CI runs it (24 steps, 16 minutes, commit efc5610)
    make final                      # the release layout: rebuild the base, then the patch (about 8 minutes)
    make base base-check            # rebuild the base of release 1.2 from its commit and compare its digest
    make signoff                    # sign-off command beside every own check, its fault target,
                                    # the clock and accumulator reports and the views
    make signoff SIGNOFF_FLAGS=--record   # record the figures in runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release  # the release bars, in a clean checkout
    make views views-check          # hand-off views and their read-back
    make check-lef-base             # the abstract equals the base's, pin by pin
    make early check-floorplan      # early sign-off and floorplan check of the base's placement
    make bench-engine               # engine unit bench
    make check-sram-read check-flush  # SRAM stale-read assertion, FLUSH at a report boundary
    make prove-mutants prove-mutants-fault  # the three surviving mutants proved equal to the RTL
    make hold-cells                 # hold-repair cells of the final layout by the pins they feed
    python3 model/cases.py          # regenerate the test cases from the model
    signoff run signoff/bfa.toml --only lock,design,bench

Each stage saves its database and runs again only when the content of its
inputs or settings changes. `flow/config.mk` sets `LAYOUT_SOURCE = patch`, so
`make final` builds the release as a metal-only patch (`flow/patch.tcl`, run
by `make eco`) on the final DEF of the base, which `make base` rebuilds in
`build/base/src` from the base's own commit (`BASE_COMMIT`). With
`LAYOUT_SOURCE = flow`, `make final` builds every layer from the RTL, and
`make eco` is the scripted ECO on the routed layout that balances the
`cfg_clk` root again and repairs the last hold misses on extracted wires.

Where each check runs:

| Check | CI (`.ci/run`) | `make signoff` |
|---|---|---|
| Sign-off command | lock, design, bench, coverage, mutants; early sign-off of the base's placement; placement, macros, grid, routing, slack, frozen and equiv on the patched layout | every check, whole |
| Layout at full size | the base from its commit to GDS, its digest, and the patch | reused when unchanged |
| Equivalence of the routed netlist with the RTL | yes | yes, with its fault target |
| Floorplan, spares and scan chain order | base placement, patched layout | patched layout, with three fault targets |
| Scan flush simulation | yes | yes, with two fault targets |
| Abstract equal to the base's | no | yes, with its fault target |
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
129.8 um2 (0.23% of the core), and release 1.3 keeps every cell of 1.2.

## Open

- The `core_clk` insertion delay is 300.6 ps at SS in release 1.3, as in 1.2 (1.1:
  298.5 ps), against the 220 ps target set for release 1.1
  (`signoff/pending`, row clock-insertion). The SRAM clock lead binds it: the
  SRAM clock path crosses about 250 um of the die and takes about 115 ps at
  FF on extracted wires, so the register mean at FF must be about 160 ps. A
  finer delay at the register root, or a lead held on extracted wires in the
  ECO stage, was not tried. A metal-only release cannot change the trees.
- Hold repair adds 2,798 cells in releases 1.2 and 1.3 (1.1: 3,114), against
  the 2,500 target (`signoff/pending`, row hold-repair-cells). The first base
  run, one synthesized cell apart, added 2,354, so placement alone moves the
  count by some 450 cells. `make hold-cells` sorts the cells by the pins that
  they feed (Runs, section Release 1.1).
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
- Control mutants 99, 102 and 110 have survived sign-off draws; no test can
  catch them, since each was proved to change no output (`make
  prove-mutants`, Mender-BFA verification, section Mutants).
- The equivalence check names the patch's spare flip-flops after the RTL
  registers that they build (Tools, section Equivalence); without the names it
  had not paired them after 20 minutes.
- A few orderings at the interfaces stay untested; Mender-BFA verification,
  section What is not covered, lists them, with the cases of `DROPPED` whose
  timing the specification leaves open.
