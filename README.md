# Mender-BFA

Mender-BFA is a MU-MIMO beamforming feedback aggregator. It takes the
compressed beamforming reports of up to eight single-stream stations on an
AXI4-Stream, rebuilds each station's steering vector per tone, and sends an
orthonormal steering set per tone (modified Gram-Schmidt in fixed point) to
the transmit precoder. It is a flat ASAP7 block at 1.35 GHz with two tone
engines, about 80,000 cells and sixteen 256x128 SRAMs.

![placed block](runs/bfa_place.png)

**Status: not signed off.** The design is placed, not yet routed. The figures
below come from the runs of this revision (see `runs/runs.rst`).

| Target | Specification | Measured |
|---|---|---|
| core_clk setup, SS, placed | 740.7 ps, 22 ps uncertainty, 5% derate | +18.9 ps |
| Tone interval per engine | at most 256 cycles | 256 (testbench workload) |
| Sounding after bank swap | about 32,000 cycles | 32,721 |
| Utilization at the outline | 66% | 66.1% |
| Outline | 2:1 | 339.7 x 169.6 um core |
| SLVT share | at most 35% | 10.1% |
| Cells | about 75,000, ceiling 150,000 | 80,275 synthesized |
| Routing, IR drop, DRC, LVS, hold | locked limits | not run yet |

## Using it

    make synth floorplan place      # full-size flow through placement
    make early check-floorplan      # early sign-off and floorplan check
    python3 model/cases.py          # regenerate the test cases from the model
    signoff run signoff/bfa.toml --only lock,design,bench

The documents are in `doc/`: the specification, the interface (ports,
registers, formats), the engine, the RTL units, verification and the design
review. The tool-specific parts (synthesis script, commands, versions) are in
`tools/`; see `tools/README.rst`.

Required tools: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`,
Verilator, OpenROAD and Python 3 with NumPy.

## Open

- Clock tree, routing, GDS and the whole sign-off are not done.
- Mutation testing and coverage have not been run.
- The four-state check finds `st_tlast` and `st_tuser` unknown after reset
  while `st_tvalid` is low.
- The reset synchronizers assert the domain reset from their first stage, so
  a metastable first stage can reach the ready and valid outputs for one cycle.
