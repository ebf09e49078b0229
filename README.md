# Mender-BFA

Mender-BFA is a MU-MIMO beamforming feedback aggregator. It takes the
compressed beamforming reports of up to eight single-stream stations on an
AXI4-Stream, rebuilds each station's steering vector per tone, and sends an
orthonormal steering set per tone (modified Gram-Schmidt in fixed point) to
the transmit precoder. It is a flat ASAP7 block at 1.35 GHz with two tone
engines, about 80,000 synthesized cells and sixteen 256x128 SRAMs.

![routed block](runs/bfa_route.png)

**Status: SIGNOFF PASS** (28 checks passed, whole run on the layout of this
revision). Nothing is listed in `signoff/pending`. The flow figures come from the run "M7 straps,
fixed RTL" in `runs/runs.rst` (`make final` at eight threads), and the
sign-off figures from the whole run in `runs/signoff.rst`.

| Target | Specification | Measured |
|---|---|---|
| core_clk setup, SS, routed | 740.7 ps, 22 ps uncertainty, 5% derate | +23.4 ps (flow, extracted); sign-off +29.4 ps over both modes and every corner |
| Hold, FF, routed | 8 ps uncertainty, 5% derate | +5.0 ps (flow, extracted); sign-off +4.9 ps |
| Lane accumulator loops | one cycle, 16 loops | worst setup +127.0 ps at SS, hold +7.8 ps at FF |
| SRAM clock lead at FF | at least 45 ps | 63.9 ps |
| Tone interval per engine | at most 256 cycles | 256 (testbench workload) |
| Sounding after bank swap | about 32,000 cycles | 32,721 |
| Utilization at the outline | 66% | 66.1% (70% after the clock tree and repair) |
| Outline | 2:1 | core 339.444 x 169.560 um, die 343.764 x 173.880 um |
| SLVT share | at most 35% | 13.3% of standard cells |
| Cells | about 75,000, ceiling 150,000 | 79,379 synthesized, 99,332 after the clock tree and repair |
| Router DRC, IR drop, DRC, LVS | locked limits | all pass (`runs/signoff.rst`); power 154.8 mW |
| Line and branch coverage | 90% | 99.87% of lines, 99.83% of branches |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 |

## RTL freeze

The RTL is frozen at this revision. Synthesis gives 13,604.1 um2 of
standard cells, 1,951.5 um2 more once the flops are swapped for scan flops,
and 22,471.7 um2 of SRAM (`reports/2_floorplan.rpt`). At 66% utilization and
a 2:1 aspect ratio that gives a core of 339.444 x 169.560 um (628 rows of 6,286
sites) and, with the 2.16 um margin, a die of 343.764 x 173.880 um. The macro
row is 307.520 um wide, so 31.924 um remain at the east end. Later changes
need a new review of the outline.

## Using it

    make final                      # full-size flow to GDS
    make signoff                    # rebuild to GDS, sign-off and the project's own checks
    make early check-floorplan      # early sign-off and floorplan check of the placement
    python3 model/cases.py          # regenerate the test cases from the model
    signoff run signoff/bfa.toml --only lock,design,bench

The documents are in `doc/`: the specification, the interface (ports,
registers, formats), the engine, the RTL units, verification and the design
review. The tool-specific parts (synthesis script, commands, versions) are in
`tools/`; see `tools/README.rst`.

Required tools: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`,
Verilator, OpenROAD, KLayout and Python 3 with NumPy.

## Open

- Hold repair adds about 11,000 buffers, mostly on scan shift paths between
  flops of one chain that hang on different leaf buffers of the clock tree.
  Reordering the chains by leaf buffer after the tree would remove most of
  them. It has not been done.
- The cfg_clk tree is balanced to core_clk by a chain of root buffers,
  which ends within 10 ps at the slow corner only; the other corners follow
  the same ratio without a check of their own.
- The equivalence check's fault target takes about 12 minutes, so CI runs
  only the proof of the routed netlist; the fault target was seen to fail
  on the broken copy once (see `tools/README.rst`).
- The drc check of the sign-off command runs the deck on a sample of the
  die's windows (126 of 630), as the command chooses.
- The interface document leaves open what the outputs carry while their
  valid is low, and a few orderings listed in `doc/verification.rst`.
