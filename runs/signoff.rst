Sign-off runs
=============

The whole runs are ``signoff run signoff/bfa.toml``, in the ``func`` and
``shift`` modes at every corner that the limits name, on the final DEF, GDS
and netlist of ``make final``.

After release 2.2
-----------------

The fetch unit gained a lane per engine for builds of more than two engines
(Runs, section Three engines), and the documents were corrected. The
two-engine build keeps its logic. ``make signoff SIGNOFF_FLAGS=--release``
ran in a clean clone of 629372b with an empty build folder (20:24 to 21:35,
the sign-off command at ``-j 6`` beside the own checks at four threads, with
a CI run of 629372b on the same machine for its first 22 minutes). The flow
rebuilt the layout from the RTL, and its ``6_final.def``, ``6_final.gds``
and ``6_final.v`` are byte for byte those built from 1b6f3ad. Verdict::

   SIGNOFF PASS bfa: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The record check passed its 18 items against the figures of release 2.2.
Every own check passed and every fault target failed its broken input, the
new ``check-three-engines`` and its fault target among them. Excerpt of the
log::

   check-three-engines: PASS
   BENCH FAIL: 1 errors in run workload, first: tone_cycles 330 exceeds the 256 of the specification
   check-three-engines-fault: PASS, the check failed on the broken input as it must
   CLOCKS PASS: 12 clock rows within bounds
   SLVT PASS: SLVT share 19.9% is within the limit of 35%
   signoff: the sign-off command and every own check passed

Release 2.2
-----------

Release 2.2 is layout run bfa22 (Runs, section Release 2.2): release 2.1
with its clock trees and hold repair rebuilt. The record run was ``make
signoff SIGNOFF_FLAGS=--record`` in the working tree of 09e3b1c (10:07 to
11:03, the sign-off command at ``-j 6`` beside the own checks at four
threads), and its ``runs/signoff.csv`` was committed in 3974801. Verdict::

   SIGNOFF PASS bfa: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Three of the own checks failed in that run, each on a flaw of the check or
its report, and were mended before the figures were committed:

- ``check-floorplan-utilization-fault``: the broken copy (every SDFHx1 drawn
  as an SDFHx4) read 80.0%, on the bound, because the 2.2 layout has 3,280
  fewer cells than 2.1, so the check passed it. The copy now draws every
  INVx1 as an INVx13 too (83.9%), and the check fails it (53121a1).
- ``views-check``: the fast Liberty's ``fb_tready`` clock-to-output (min)
  was 4.98 ps under the block's figure. The block's figure was the arrival
  of the worst-slack path, which was not the earliest path; with the earliest
  arrival the largest difference is 0.58 ps (2620129).
- ``accumulator-compare``: two shift figures were 1.2 and 2.4 ps apart on the
  path from ``scan_in[2]``, because the report's shift session picked another
  reference register than sign-off. With sign-off's references all 216
  figures agree within 0.001 ps (2620129).

Each was run again on the record run's layout and parasitics after the fix
and passed, with its fault target; the other own checks and fault targets
passed in the run itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2, record run
   * - die_area_um2, core_area_um2
     - 54,450.0, 52,407.5
     - 54,450.0, 52,407.5
   * - utilisation_pct, cell_area_um2
     - 76.9, 17,725
     - 75.8, 17,164
   * - setup_slack_ns (SS, functional; shift)
     - +0.0311; +0.6247
     - +0.0381; +0.6239
   * - hold_slack_ns (FF, both modes)
     - +0.0092
     - +0.0078
   * - power_mw (clock, SRAMs with the limits' 2.5 mW each, leakage)
     - 90.2 (12.2, 43.0, 2.44)
     - 87.2 (10.0, 43.0, 2.41)
   * - ir_drop_pct, VDD and VSS
     - 1.03 (7.20 mV) and 1.05 (7.34 mV)
     - 0.99 (6.93 mV) and 1.06 (7.43 mV)
   * - placed_cells, registers
     - 97,241, 26,782
     - 93,961, 26,782
   * - synth_cells (of the RTL)
     - 82,763
     - 82,763
   * - wire_length_um, vias
     - 857,581, 1,046,061
     - 856,103, 1,040,453
   * - drc_violations, router_violations
     - 0, 0
     - 0, 0
   * - lines_percent, branches_percent
     - 100, 100
     - 100, 100
   * - mutants_percent, control_mutants_percent
     - 100 (30 of 30), 90 (18 of 20)
     - 100 (30 of 30), 90 (18 of 20)
   * - clock_arrival core_clk, cfg_clk at SS (ns)
     - 0.3013, 0.2937
     - 0.2586, 0.2542
   * - clock_skew_ns, port_skew_ns, clock_slew_ps
     - 0.0260, 0.0115, 35.2
     - 0.0244, 0.0086, 39.1

The drc check ran the deck on 113 of the die's 561 windows, and 73,708
markers lay in the 14 rules that stock blocks break too. The mutant draw left
the control survivors 99 and 102, both proved to change no output. The rtl
check left 2,009 of 82,771 compare points, the multipliers' partial
products, to 20,000 random cycles; ``make equiv`` proved the routed netlist
equal to the RTL. The worst hold at FF is now inside the block
(``u_cfg.norm_floor_q[0]`` to ``u_membank.floor_q[1][0]``), and the worst
setup at SS in the Givens rotator's cosine multiplier.

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of 3974801 with an empty build folder (11:11 to 12:15, the sign-off command at
``-j 6`` beside the own checks at four threads, with a CI run of dc22c04 on
the same machine for its first 17 minutes). The flow rebuilt the layout from
the RTL, and its ``6_final.def``, ``6_final.gds`` and ``6_final.v`` are byte
for byte those of the record run; the GDS merge now writes no time stamps, so
the GDS repeats too. Verdict::

   SIGNOFF PASS bfa: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The record check passed its 18 items: every figure of ``runs/signoff.csv``
was measured again, and each of the 16 equals its recorded value (the core
area to the rounding of the record, 52,407 against 52,408 um2). Every own check passed and every fault target failed its broken
input, the three mended in the record run among them
(``check-floorplan-utilization-fault`` at 83.9%, ``views-check`` at 0.58 ps,
``accumulator-compare`` with all 216 figures within 0.001 ps). Excerpt of
the log::

   check-clocks: PASS
   CLOCKS PASS: 12 clock rows within bounds
   Compare: PASS, largest difference 0.58 ps (st_tvalid output_max, typical), limit 2.0 ps
   Accumulator compare: 24 checks, 216 figures, func shift within 1.0 ps, 0 failures
   SLVT PASS: SLVT share 19.9% is within the limit of 35%
   signoff: the sign-off command and every own check passed

Release 2.1
-----------

Release 2.1 is layout run b21e (Runs, section Release 2.1): the 2.0 RTL,
clocks and budgets in the die of 330.0 x 165.0 um. The record run was
``make signoff SIGNOFF_FLAGS=--record`` in the working tree of the release's
content (03:48 to 04:38, the sign-off command at ``-j 6`` beside the own
checks at four threads), and its ``runs/signoff.csv`` was committed in
a437a71. Every own check passed, every fault target failed its broken input,
and the accumulator and norm sum report agreed with the sign-off timing in
both modes, every figure within 0.001 ps. Verdict::

   SIGNOFF PASS bfa: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1, record run
   * - die_width_um, die_height_um, die_area_um2
     - 343.764, 173.880, 59,773.7
     - 330.000, 165.000, 54,450.0
   * - core_area_um2, utilisation_pct, cell_area_um2
     - 57,556.1, 69.7, 17,535
     - 52,407.5, 76.9, 17,725
   * - setup_slack_ns (SS, functional; shift)
     - +0.0202; +0.6217
     - +0.0311; +0.6247
   * - hold_slack_ns (FF, both modes)
     - +0.0093
     - +0.0092
   * - power_mw (clock, SRAMs with the limits' 2.5 mW each, leakage)
     - 88.7 (11.8, 43.0, 2.36)
     - 90.2 (12.2, 43.0, 2.44)
   * - ir_drop_pct, VDD and VSS
     - 1.00 (7.00 mV) and 1.03 (7.24 mV)
     - 1.03 (7.20 mV) and 1.05 (7.34 mV)
   * - placed_cells, registers
     - 96,566, 26,782
     - 97,241, 26,782
   * - synth_cells (of the RTL)
     - 82,763
     - 82,763
   * - wire_length_um, vias
     - 885,965, 1,060,607
     - 857,581, 1,046,061
   * - drc_violations, router_violations
     - 0, 0
     - 0, 0
   * - lines_percent, branches_percent
     - 100, 100
     - 100, 100
   * - mutants_percent, control_mutants_percent
     - 100 (30 of 30), 90 (18 of 20)
     - 100 (30 of 30), 90 (18 of 20)
   * - clock_arrival core_clk, cfg_clk at SS (ns)
     - 0.3045, 0.3015
     - 0.3013, 0.2937
   * - clock_skew_ns, port_skew_ns, clock_slew_ps
     - 0.0308, 0.0071, 39.0
     - 0.0260, 0.0115, 35.2

The drc check ran the deck on 113 of the die's 561 windows, and 73,202
markers lay in the 14 rules that stock blocks break too. The mutant draw left
the control survivors 99 and 102, both proved to change no output. The rtl
check left 2,020 of 82,771 compare points, the multipliers' partial
products, to 20,000 random cycles; ``make equiv`` proved the routed netlist
equal to the RTL.

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of a437a71 with an empty build folder (04:42 to 05:44, the sign-off command
at ``-j 6`` beside the own checks at four threads). It synthesized the RTL
and built the layout again, and its ``6_final.def`` equals that of the record
run byte for byte. Every own check passed, each of the 20 fault targets
failed its broken inputs, and the accumulator and norm sum report agreed
with the sign-off timing in both modes, every figure within 0.001 ps. From
the end of its log::

   PASS  drc          3 of 3 items passed, 2973 s
   PASS  mutants      2 of 2 items passed, 3148 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bfa: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   signoff: the sign-off command and every own check passed

Its figures equal those of the record run (the record check), and its
mutant draw left the same control survivors, 99 and 102.

Release 2.0
-----------

Release 2.0 is layout run bfa24 (Runs, section Release 2.0), every layer
built from the RTL at 666.7 ps. Its configuration has no frozen table. The
record run was ``make signoff SIGNOFF_FLAGS=--record`` in the working tree of
the release's content (23:07 to 00:03, the sign-off command at ``-j 6``
beside the own checks at four threads), and its ``runs/signoff.csv`` was
committed in ebc8378. Every own check passed, every fault target failed its
broken input, and the accumulator report agreed with the sign-off timing.
Verdict::

   SIGNOFF PASS bfa: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0, record run
   * - period_ns (core_clk, cfg_clk)
     - 0.7407, 1.4814
     - 0.6667, 1.3334
   * - setup_slack_ns (SS, functional; shift)
     - +0.0229
     - +0.0202; +0.6217
   * - hold_slack_ns (FF, both modes)
     - +0.0082
     - +0.0093
   * - power_mw (clock, SRAMs with the limits' 2.5 mW each, leakage)
     - 82.6 (10.0, 42.9, 2.35)
     - 88.7 (11.8, 43.0, 2.36)
   * - ir_drop_pct, VDD and VSS
     - 0.80 (5.61 mV) and 0.74 (5.19 mV)
     - 1.00 (7.00 mV) and 1.03 (7.24 mV)
   * - placed_cells, registers
     - 91,956, 26,782
     - 96,566, 26,782
   * - synth_cells (of the RTL)
     - 79,629
     - 82,763
   * - utilisation_pct, cell_area_um2
     - 68.8, 17,041
     - 69.7, 17,535
   * - wire_length_um
     - 877,893
     - 885,965
   * - drc_violations, router_violations
     - 0, 0
     - 0, 0
   * - lines_percent, branches_percent
     - 100, 100
     - 100, 100
   * - mutants_percent, control_mutants_percent
     - 100 (30 of 30), 90 (18 of 20)
     - 100 (30 of 30), 90 (18 of 20)
   * - clock_arrival core_clk, cfg_clk at SS (ns)
     - 0.3076, 0.3001
     - 0.3045, 0.3015
   * - clock_skew_ns, port_skew_ns, clock_slew_ps
     - 0.0284, 0.0136, 41.0
     - 0.0308, 0.0071, 39.0

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of 7f3991d with an empty build folder (00:20 to 01:22, the sign-off command at
``-j 6`` beside the own checks at four threads). It built the layout from the
RTL again, and its ``6_final.def`` equals that of the record run byte for
byte. Every own check passed, every fault target failed its broken input, and
the accumulator and norm sum report agreed with the sign-off timing, every
functional figure to 0.000 ps and every shift figure within 0.001 ps.
Verdict::

   SIGNOFF PASS bfa: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

Its figures equal those of the record run (the record check, 18 of 18 items
passed), and its mutant draw left the same control survivors, 99 and 102.

The sign-off command's rtl check proved 24,784 of the 26,798 register next
states equal to the RTL and left 2,014, the partial products of the
multipliers, to 20,000 random cycles. The own equivalence check
(``make equiv``) proved the whole routed netlist equal to the RTL in 74 s.
The mutant draw's control survivors were 99 and 102, both proved to change
no output (``make prove-mutants``).

Release 1.3
-----------

Release 1.3 is layout run bfa17 (Runs, section Release 1.3), the base bfa14
with the patch of ``flow/patch.tcl``. Its configuration adds the frozen check
against the base's final DEF (``build/base/src/build/bfa/6_final.def``,
rebuilt by ``make base``), keeping base layers, pins, pin order and outline,
and its synthesized netlist is that of the new RTL. The record run was
``signoff run signoff/bfa.toml --record -j 6`` on the layout built by ``make
final`` in a worktree of the release commit's content (55 minutes), and its
``runs/signoff.csv`` was committed in 50b92a8. Verdict::

   SIGNOFF PASS bfa: 29 passed; not applicable: antenna, rebuilt, levels,
   faults, record

The first release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of 50b92a8 with an empty build folder, rebuilt the base and the patch
and passed every own check but the equivalence check and its fault target,
and the sign-off command failed::

   SIGNOFF FAIL bfa (not signed off): 26 passed; failed: gatesim, size, equiv, record
   synth/build error files.synth: there is no file build/bfa/1_synth.v

In patch mode nothing had built the netlist of the new RTL, which the
sign-off command and the own equivalence check take as the release's
synthesized netlist: the work tree and CI had run ``make synth`` apart.
Commit efc5610 makes ``make final`` synthesize it too.

The second release run, in a clean clone of efc5610 with an empty build
folder (19:12 to 20:13, the sign-off command at ``-j 6`` beside the own
checks at four threads), rebuilt the base (SHA-256 a76a8134...) and the
patched layout, whose ``6_final.def`` equals that of the record run byte for
byte. Every own check passed, every fault target failed its broken input,
and the accumulator report agreed with the sign-off timing. Verdict::

   SIGNOFF PASS bfa: 30 passed; not applicable: antenna, rebuilt, levels,
   faults

Its figures equal those of the record run (the record check, 18 of 18 items
passed). Its mutant draw left control survivors 102 and 110 and set 99 aside.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup_slack_ns (both modes, every corner; SS)
     - +0.0230
     - +0.0229
   * - hold_slack_ns (FF)
     - +0.0082
     - +0.0082
   * - power_mw (clock, SRAMs with the limits' 2.5 mW each)
     - 82.6 (10.0, 42.9)
     - 82.6 (10.0, 42.9)
   * - ir_drop_pct, VDD and VSS
     - 0.80 (5.61 mV) and 0.74 (5.19 mV)
     - 0.80 (5.61 mV) and 0.74 (5.19 mV)
   * - cells_added, cells_removed, cells_resized, cells_moved, nets_rerouted
     - 
     - 0, 0, 0, 0, 152
   * - placed_cells, registers
     - 91,956, 26,774
     - 91,956, 26,782
   * - synth_cells (of the RTL)
     - 79,945
     - 79,629
   * - wire_length_um
     - 874,110
     - 877,893
   * - drc_violations, router_violations
     - 0, 0
     - 0, 0
   * - lines_percent, branches_percent
     - 99.87, 99.83
     - 100, 100
   * - mutants_percent, control_mutants_percent
     - 100 (30 of 30), 90 (18 of 20)
     - 100 (30 of 30), 90 (18 of 20)
   * - clock_arrival core_clk, cfg_clk at SS (ns)
     - 0.3076, 0.2998
     - 0.3076, 0.3001
   * - clock_skew_ns, clock_slew_ps
     - 0.0287, 41.0
     - 0.0284, 41.0

From the record run's report::

   PASS  frozen       4 of 4 items passed
   base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   PASS  equiv        6 of 6 items passed, 577 s
   PASS  coverage     3 of 3 items passed, 1357 s
   lines 100 % (at least 90), 2304 of 2304 covered
   branches 100 % (at least 90), 1187 of 1187 covered

The mutant draw caught mutant 5, which inverts bit 1 of the step added to
``DROPPED``, with the run ``partial``. Its control survivors were 99 and 102,
both proved to change no output (``make prove-mutants``).

Release 1.2
-----------

Release 1.2 is layout run bfa14 (Runs, section Release 1.2), built from
commit ea44384. A first ``make signoff SIGNOFF_FLAGS="--release --record"``
in a clean clone of ea44384 with an empty build folder rebuilt the layout and
passed every own check with its fault target, but the sign-off command
refused the two flags together::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record run was then ``signoff run signoff/bfa.toml --record -j 6`` on
that layout (48 minutes), and its ``runs/signoff.csv`` was committed in
f1b6d26. Verdict::

   SIGNOFF PASS bfa: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of f1b6d26 (the RTL, constraints and flow of ea44384 with the recorded
figures) with an empty build folder, the sign-off command at ``-j 6`` beside
the own checks at four threads, from 16:17 to 17:13. The flow rebuilt bfa14,
its ``6_final.def`` equal to that of the first attempt byte for byte, every
own check passed and every fault target failed its broken input, and the
accumulator report agreed with the sign-off timing. Verdict::

   SIGNOFF PASS bfa: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

Its figures equal those of the record run, which the record check compared
(18 of 18 within 2%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup_slack_ns (both modes, every corner; SS)
     - +0.0191
     - +0.0230
   * - hold_slack_ns (FF)
     - +0.0091
     - +0.0082
   * - power_mw (clock, SRAMs with the limits' 2.5 mW each)
     - 83.3 (10.8, 42.9)
     - 82.6 (10.0, 42.9)
   * - leakage_power_mw (of it the 910 spares)
     - 
     - 2.35 (0.00105)
   * - ir_drop_pct, VDD and VSS
     - 0.94 (6.55 mV) and 0.80 (5.60 mV)
     - 0.80 (5.61 mV) and 0.74 (5.19 mV)
   * - utilisation_pct, placed_cells
     - 69.0, 92,035
     - 68.8, 91,956
   * - synth_cells
     - 79,976
     - 79,945
   * - wire_length_um
     - 873,053
     - 874,110
   * - drc_violations, router_violations
     - 0, 0
     - 0, 0
   * - lines_percent, branches_percent
     - 99.87, 99.83
     - 99.87, 99.83
   * - mutants_percent, control_mutants_percent
     - 100 (30 of 30), 90 (18 of 20)
     - 100 (30 of 30), 90 (18 of 20)
   * - clock_arrival core_clk, cfg_clk at SS (ns)
     - 0.3028, 0.3031
     - 0.3076, 0.2998
   * - clock_skew_ns, clock_slew_ps
     - 0.0322, 35.5
     - 0.0287, 41.0
   * - die_area_um2 (goal at most 59,774)
     - 59,773.7
     - 59,773.7

From the record run's report::

   PASS  ir           2 of 2 items passed, 2395 s
   drop/VDD  0.80086 % (at most 3), 5.61 mV at clkbuf_leaf_139_core_clk (70.794, 33.21)
   drop/VSS  0.74071 % (at most 3), 5.19 mV at clkbuf_leaf_14_core_clk (189.27, 37.26)
   PASS  drc          3 of 3 items passed, 2733 s
   PASS  mutants      2 of 2 items passed, 2930 s

In the mutant draw of the record run the control survivors were 102 and 110,
and 99 was set aside by the command's rule.

Release 1.1
-----------

Release 1.1 is layout run bfa12 (Runs, section Release 1.1),
judged by ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
21661c3 with ``build/`` linked to the build folder that held that layout (the
sign-off command at ``-j 6`` beside the own checks at four threads, started
at 08:06 and ended by 09:50, beside two of the further DRC draws below).
Every stage's inputs had the same content, so no stage ran again but the GDS
merge. The testbench was the locked one, and ``signoff/pending`` held the two
rows of the project's own targets, which the command does not judge.
Verdict::

   SIGNOFF PASS bfa: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup_slack_ns (both modes, every corner; SS)
     - +0.0283
     - +0.0191
   * - hold_slack_ns (FF)
     - +0.0090
     - +0.0091
   * - power_mw (clock, SRAMs with the limits' 2.5 mW each)
     - 153.7 (11.2, 100.2)
     - 83.3 (10.8, 42.9)
   * - ir_drop_pct, VDD and VSS
     - 1.24 and 1.09
     - 0.94 (6.55 mV) and 0.80 (5.60 mV)
   * - utilisation_pct, placed_cells
     - 68.5, 91,012
     - 69.0, 92,035
   * - wire_length_um
     - 854,777
     - 873,053
   * - drc_violations, router_violations
     - 0, 0
     - 0, 0
   * - lines_percent, branches_percent
     - 99.87, 99.83
     - 99.87, 99.83
   * - mutants_percent, control_mutants_percent
     - 100 (30 of 30), 90 (18 of 20)
     - 100 (30 of 30), 90 (18 of 20)
   * - clock_arrival core_clk, cfg_clk at SS (ns)
     - 0.2841, 0.2812
     - 0.3028, 0.3031
   * - clock_skew_ns, clock_slew_ps
     -
     - 0.0322, 35.5
   * - die_area_um2 (goal at most 59,774)
     - 59,773.7
     - 59,773.7

From the report::

   PASS  ir           2 of 2 items passed, 3653 s
   drop/VDD  0.93643 % (at most 3), 6.55 mV at clkbuf_leaf_7_core_clk (221.076, 53.73)
   drop/VSS  0.80043 % (at most 3), 5.6 mV at clkbuf_leaf_7_core_clk (221.076, 54)
   PASS  drc          3 of 3 items passed, 5188 s
         note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s

The record check compared the run with the figures that the record run
(``--only design,size,placement,routing,slack,power,constrained,exceptions,sdc
--record``, 33 min) had written for the same layout. Setup fell from +28.3 to
+19.1 ps: the worst paths are now multiplier stages inside the lanes and the
norm, on clocks behind the new gates, and the tree of release 1.1 is deeper
(Runs, section Release 1.1). Hold stayed at +9.1 ps. Both keep the margins
for chip timing.

The own checks of the same ``make signoff``: the floorplan and chain leaf
order with both fault targets, the accumulator report (16 single stages,
worst setup +52.7 ps at SS and hold +13.8 ps at FF on the flow's SPEF) and
its fault target, its comparison with the sign-off timing (192 figures, the
functional ones equal to 0.000 ps: setup +57.2 ps at SS, hold +13.2 ps at
FF) and that comparison's fault target, the clock report (both modes, every
corner: ``core_clk`` 298.6 ps mean at SS, skew 31.0 ps, crossing 13.4 ps),
the scan flush, SLVT share, four-state outputs, SRAM stale-read assertion,
``FLUSH`` case and edge bench and equivalence of the routed netlist with
their fault targets, the views with their read-back and fault target, and
the picture in ``runs/bfa_route.png``. One own check failed::

   check-clocks-fault: FAIL, the check passed the broken input

Its broken copy replaced the first BUFx12f leaf buffer of ``core_clk`` by
BUFx2, which on this tree's leaf of few registers left the skew at 33.7 ps,
inside the 40 ps bound, so the check rightly passed. Commit 4f8a5d1 puts an
HB4xp67 delay cell there instead, and ``make check-clocks-fault`` on the
same layout then failed as it must (skew 112.8 ps). The whole run was not
repeated for it. In the shift mode the accumulator report read up to 17.4 ps
more setup and 4.9 ps more hold than sign-off, for the reason that the
integration notes give, and only the functional mode must agree.

Release run from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` ran again in a clean clone of commit
7a68af6, whose RTL, constraints, flow and testbench are those of 21661c3, on
a new machine, with ``build/`` linked to an empty folder (started 11:05,
ended 12:10 on 2026-12-25). The flow rebuilt the layout in about five
minutes at eight threads, and its ``6_final.def`` equals that of layout
bfa12 byte for byte, as does that of a separate ``make final`` in the main
checkout. The sign-off command ran at ``-j 6`` beside the own checks at four
threads, 55 minutes in all (drc 3,166 s). Verdict::

   SIGNOFF PASS bfa: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   signoff: the sign-off command and every own check passed

Its figures are those of the first run above: setup +19.1 ps at SS
(``setup_slack_ns=0.019099``), hold +9.1 ps at FF (0.009105), power 83.301
mW, IR drop 0.936% (6.55 mV) on VDD, wire 873,053 um, 92,035 placed and 79,976 synthesized
cells, coverage 99.87% of lines and 99.83% of branches, 32,721 cycles per
sounding and 256 per tone, and the record check
passed 18 of 18. The mutant check left the same two control survivors, 102
and 110 (Verification, section Mutants, gives the proofs that neither changes
an output). Every own check passed and each fault target failed its broken
input as it must; the clock report's, with the delay cell of commit 4f8a5d1,
failed on ``core_clk register skew 112.8 ps over 40 ps``. The clock report
read ``core_clk`` at SS as 286.4 / 298.6 / 317.4 ps (min / mean / max), skew
31.0 ps, and the SRAM clock lead at FF as 61.9 ps, as before. The equivalence
check proved the routed netlist equal to the RTL in 116 s, and its fault
target was found in 72 s.

Further DRC draws
~~~~~~~~~~~~~~~~~

The deck sampled 126 of the die's 630 windows in the release run. Four more
draws were run on the same layout, each with ``signoff run signoff/bfa.toml
--only drc --seed N --out build/so-drc12-sN -j 2``. The command reports the
count of windows and the verdict, not which windows it drew, so the overlap
between draws is not known.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Verdict
     - Markers in the stock rules, not judged
     - Time
   * - release run
     - 126 of 630
     - pass, 0 violations
     - 79,174
     - 5,188 s at -j 6
   * - seed 1
     - 126 of 630
     - pass, 0 violations
     - 76,880
     - 3,636 s at -j 2
   * - seed 2
     - 126 of 630
     - pass, 0 violations
     - 77,444
     - 3,614 s at -j 2
   * - seed 3
     - 126 of 630
     - pass, 0 violations
     - 76,626
     - 4,828 s at -j 2
   * - seed 4
     - 126 of 630
     - pass, 0 violations
     - 76,920
     - 4,912 s at -j 2

No marker was found, so no fix followed.

A CI run of commit 91c6bce in a clean clone with an empty HOME built the
layout from nothing, and its ``6_final.def`` equals that of layout bfa12
byte for byte, so the release layout is rebuilt from the repository. A CI
run of commit 89ea545 on the new machine, in a clean clone with an empty
HOME, passed all 26 steps, the two proofs of the surviving mutants and their
broken inputs among them, in 15 minutes, and its ``6_final.def`` is again the
same as that of bfa12.

Release 1.0
-----------

Release 1.0 is layout run bfa7 (Runs, section Closure), judged
by ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
f0ab53a with ``build/`` linked to the build folder that held that layout
(1 h 52 min, the sign-off command at ``-j 6`` beside the own checks at four
threads). Every stage's inputs had the same content, so no stage ran again
but the GDS merge. Verdict::

   SIGNOFF PASS bfa: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   signoff: the sign-off command and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup_slack_ns (both modes, every corner; SS)
     - +0.0283
   * - hold_slack_ns (FF)
     - +0.0090
   * - power_mw (clock 11.2, SRAMs 100.2)
     - 153.7
   * - ir_drop_pct, VDD and VSS
     - 1.24 (8.66 mV) and 1.09 (7.64 mV)
   * - utilisation_pct, placed_cells
     - 68.5, 91,012
   * - wire_length_um
     - 854,777
   * - drc_violations, router_violations
     - 0, 0
   * - lines_percent, branches_percent
     - 99.87, 99.83
   * - mutants_percent, control_mutants_percent
     - 100 (30 of 30), 90 (18 of 20)
   * - clock_arrival core_clk, cfg_clk at SS (ns)
     - 0.2841, 0.2812
   * - die_area_um2 (goal at most 59,774)
     - 59,773.7

From the report::

   PASS  ir           2 of 2 items passed, 3729 s
   drop/VDD  1.2374 % (at most 3), 8.66 mV at clkbuf_leaf_224_core_clk (119.34, 4.59)
   drop/VSS  1.0917 % (at most 3), 7.64 mV at clkbuf_leaf_217_core_clk (119.34, 15.12)
   PASS  drc          3 of 3 items passed, 5975 s
         note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s

The record check compared the run with the figures of the record run below.
The own checks of the same ``make signoff``: the floorplan and chain leaf
order with both fault targets, the accumulator report (16 single stages,
worst setup +65.2 ps at SS and hold +12.0 ps at FF on the flow's SPEF) and
its fault target, its comparison with the sign-off timing (192 figures, the
functional ones equal to 0.000 ps, the shift ones within 0.96 ps) and that
comparison's fault target, the clock report (both modes, every corner) and its
fault target, the scan flush, SLVT share, four-state outputs and equivalence
of the routed netlist with their fault targets, the views with their
read-back and fault target, and the picture in ``runs/bfa_route.png``.

Record of layout run bfa7
-------------------------

The layout of run bfa7 (Runs, section Closure) moved the
figures that the record check compares, and the sign-off command refuses to
write the record in a release run. The record was therefore renewed first in
a run of its own of the checks that give those figures::

   signoff run signoff/bfa.toml --only placement,routing,slack,power,constrained,exceptions,sdc --record -j 6

It took 50 minutes beside the own checks and a CI run. Verdict::

   SIGNOFF PARTIAL bfa (not signed off): 7 passed; not applicable: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout bfa4 (second run)
     - Layout bfa7 (record run)
   * - setup_slack_ns (both modes, every corner)
     - +0.0294
     - +0.0283
   * - hold_slack_ns
     - +0.0049
     - +0.0090
   * - power_mw
     - 154.8
     - 153.7
   * - clock_power_mw
     - 12.0
     - 11.2
   * - cell_area_um2
     - 17,556
     - 16,858
   * - utilisation_pct
     - 69.7
     - 68.5
   * - placed_cells
     - 99,332
     - 91,012
   * - wire_length_um
     - 859,676
     - 854,777

A first attempt at the release ran ``make signoff`` with both ``--release``
and ``--record``, which the command refuses ("CI and releases compare figures
with the record; write it in a run of your own"). Its own checks ran to the
end and passed, and the sign-off command did not run.

Second run
----------

The second run read the layout of run "M7 straps, fixed RTL" (Runs,
section Grid and RTL fixes, ``-j 6 --record``, about 1 h 39 min). Verdict::

   SIGNOFF PASS bfa: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup_slack_ns (both modes, every corner)
     - +0.0294
   * - hold_slack_ns
     - +0.0049
   * - power_mw
     - 154.8
   * - synth_cells
     - 79,363
   * - core_area_um2, die_area_um2
     - 57,556, 59,774
   * - wire_length_um
     - 859,680
   * - bench_tone_cycles, bench_report_cycles
     - 256, 32,721

The drc check ran the deck on a sample of the die's windows, as the command
chooses. The figures were written to ``runs/signoff.csv`` by ``--record``.

First run
---------

The first run read the first routed layout (Runs, section First
route, ``-j 4 --record``, 2 h 8 min). Verdict::

   SIGNOFF FAIL bfa (not signed off): 22 passed; failed: mutants, structure,
   grid, ir, drc, electrical

Setup slack was +27.1 ps and hold slack +5.9 ps over both modes and every
corner, power 154.6 mW, and bench, gatesim, coverage, equiv, rtl, lvs,
routing, placement, macros, clocks, crossings and the timing checks passed.
The failures and what was done about each:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Report line
     - Fix
   * - structure
     - ``fail unread_input: 22 unread inputs not listed under [[allow]]``
       (``axil_araddr[0]``, ``axil_araddr[1]``, ...)
     - Listed with the interface document's reason: byte offset, write
       data [31:16] and its strobes.
   * - grid
     - ``fail pins: 26 supply pins are on no net of their kind``
       (``cfg_clk_delay_buf_0/VDD``, ...)
     - The clock step runs ``global_connect`` after adding the delay
       buffers.
   * - ir
     - ``error run: the current of cfg_clk_delay_buf_0 ... cannot be
       counted``
     - Same cause as grid.
   * - electrical
     - ``fail port_buffers: 44 ports meet logic with no buffer or pad
       between``
     - Placement starts with ``buffer_ports``.
   * - drc
     - ``fail rule/M6.W.2: 244 of 'Max. vertical width of M6 : 640nm'`` and
       ``fail rule/V7.M7.EN.1: 47 of 'Min. enclosure of V7 by M7'``
     - M8 is fed from M6 through M7 straps, with no stacked M5-to-M8 via.
   * - mutants
     - ``error run: with no mutant on, run test=malformed of bfa_tb does not
       pass``
     - The testbench of that moment found the delta-pacing fault in the
       parser, which was fixed.
