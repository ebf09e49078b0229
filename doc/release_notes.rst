Release notes
=============

Release 1.0
-----------

Release 1.0 of Mender-BFA is the flat ASAP7 block at 1.35 GHz of layout run
bfa7 (Runs, section Closure), built from commit f0ab53a with the RTL frozen
since the first whole sign-off. It was judged by ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of that commit: the sign-off
command with its release bars gave SIGNOFF PASS (29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults) in 1 h 52 min, and every own check
of ``make signoff`` passed, each fault target failing as it must. Later
commits change documents and run records only. The verdict and its figures are
in the sign-off runs (section Release 1.0).

Delivered
~~~~~~~~~

``make views`` writes every view from the final database into
``build/bfa/views``. The views are built, not committed, and ``make final``
followed by ``make views`` rebuilds them from the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``bfa.gds``
     - Merged layout, with the sixteen SRAM cells left empty as the platform
       provides them
   * - ``bfa.lef``
     - Abstract with the die, signal pins, M9 supply straps and obstructions
   * - ``bfa_slow.lib``, ``bfa_typical.lib``, ``bfa_fast.lib``
     - Timing models of the functional mode
   * - ``bfa.v``, ``bfa_logic.v``
     - Final netlist, with and without fill, decap and tap cells
   * - ``bfa.spef``
     - Parasitics of the final layout
   * - ``bfa_func.sdc``, ``bfa_shift.sdc``
     - Constraints of both modes at the block's ports
   * - ``accumulators.rpt``, ``accumulators.csv``
     - Lane accumulator slack report (``make accumulator-report``)

The integration notes describe each view and how the chip uses it.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Clock
     - 1.35 GHz (740.7 ps), ``cfg_clk`` at half
     - specification
   * - Setup slack at SS, both modes
     - +28.3 ps
     - release run
   * - Hold slack at FF, both modes
     - +9.0 ps
     - release run
   * - Lane accumulators, worst setup at SS and hold at FF
     - +69.7 ps, +11.5 ps, 16 single stages
     - accumulator report, equal to the release run
   * - ``core_clk`` insertion delay at SS (mean), skew
     - 280.7 ps, 30.3 ps
     - clock report
   * - Power on the workload
     - 153.7 mW, SRAMs estimated
     - release run
   * - Static IR drop, VDD and VSS
     - 1.24%, 1.09%
     - release run
   * - Die
     - 343.764 x 173.880 um (59,773.7 um2)
     - release run
   * - Cells
     - 79,363 synthesized, 91,012 placed (3,460 from hold repair)
     - release run, flow
   * - Utilization after repair
     - 68.5%
     - release run
   * - SLVT share
     - 16.2%
     - flow
   * - Coverage, mutants
     - 99.87% lines, 99.83% branches; 30 of 30 and 18 of 20
     - release run

Known limits
~~~~~~~~~~~~

- The SRAM has a typical-corner view only. Every figure on a path through
  an SRAM, and the SRAM power, is an estimate with a 10% derate.
- The Liberty views cover the functional mode. The shift mode is timed in the
  block's sign-off only.
- The open timer cannot clock the gated registers in the shift mode with
  ``scan_en`` held, so the shift read-back of the views leaves them out, and
  the accumulator report must agree with the sign-off timing in the
  functional mode only.
- The sign-off DRC runs the deck on the windows that the command samples.
- About 3,460 cells come from hold repair. Most sit on scan links between
  clock leaves and on short register paths whose ends hang on different
  branches of the tree.
- The interface document leaves open what outputs carry while their valid is
  low.
- The release was judged on a layout built in a shared build folder that a
  clean checkout reuses when the content of every stage's inputs is the same;
  CI builds the same layout from nothing and it matched bit for bit
  (``6_final.def``).
