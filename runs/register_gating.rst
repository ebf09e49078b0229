Register clock gating
=====================

The lane and norm datapaths of both engines now load through clock gates. Each pipeline stage of a lane has its own
``bfa_clock_gate``, enabled by the valid of the stage before it (``rd_active``,
``v_op``, ``v_mul``, ``v_sum``, ``v_acc``, ``v_rnd``), and the four lane
multipliers, which span two stages, take ``v_op || v_mul``. In the norm stage
the squaring stages are gated the same way, while the reciprocal square root,
the threshold multiplier and the norm delay advance together for the ten
cycles after each norm, and the r_kk multiplier for the three cycles after
those. A stage
that holds no valid element therefore keeps its last value, which no output
reads. The lane accumulators ``acc_re_q`` and ``acc_im_q`` are left as they
were, on the ungated clock. Every new gate takes ``scan_en`` as its test
enable, like the existing ones.

Every power figure below comes from the per-instance table of the sign-off
power check in the release 1.0 run (commit f0ab53a, layout run bfa7, typical
corner, activity of the workload run). The table's instances add up to
113.7 mW. The reported 153.7 mW carries the SRAMs at 100.2 mW, where the
table has 60.2 mW for them.

Registers in release 1.0
------------------------

A register counts as gated when its clock pin is driven, through clock buffers
and inverters only, from the output of an ICG cell in the final netlist of
run bfa7. Of the 26,660 ``core_clk`` registers, 17,595 are gated and 9,065
are not. The 114 ``cfg_clk`` registers are in ``u_cfg`` and the
``cfg_clk`` reset synchronizer. Registers draw 26.3 mW, and 21.0 mW of it is
in the ungated ones. The figures of the two engines are added together.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated registers
     - Gated (mW)
     - Ungated registers
     - Ungated (mW)
   * - ``g_engine[e].u_engine.g_lane[0].u_lane``
     - 2,496
     - 0.810
     - 1,150
     - 2.630
   * - ``g_engine[e].u_engine.g_lane[1].u_lane``
     - 2,496
     - 0.969
     - 1,150
     - 2.791
   * - ``g_engine[e].u_engine.g_lane[2].u_lane``
     - 2,496
     - 1.145
     - 1,150
     - 2.814
   * - ``g_engine[e].u_engine.g_lane[3].u_lane``
     - 2,496
     - 1.216
     - 1,150
     - 2.880
   * - ``g_engine[e].u_engine.u_norm``
     - 232
     - 0.028
     - 2,814
     - 6.704
   * - ``g_engine[e].u_engine.u_givens``
     - 876
     - 0.151
     - 392
     - 0.932
   * - ``g_engine[e].u_engine`` (own registers)
     - 2,174
     - 0.435
     - 278
     - 0.554
   * - ``u_parser``
     - 1,538
     - 0.146
     - 306
     - 0.532
   * - ``u_membank``
     - 1,632
     - 0.197
     - 315
     - 0.535
   * - ``u_formatter``
     - 730
     - 0.130
     - 244
     - 0.399
   * - ``u_fetch``
     - 429
     - 0.063
     - 114
     - 0.190
   * - ``u_cfg`` (``cfg_clk``)
     - 62
     - 0.000
     - 50
     - 0.042
   * - Reset synchronizers
     - 0
     - 0.000
     - 4
     - 0.006
   * - Total
     - 17,657
     - 5.290
     - 9,117
     - 21.009

The clock pin is most of a register's cost. A fit of the internal power of
the 26,055 ``SDFHx1_ASAP7_75t_L`` registers against the toggle rates of
their clock, data and output pins gives 0.595 uW per 10^9 clock transitions
a second (0.022 uW rms error), which is 1.61 uW on the full 1.35 GHz clock.
The ungated registers whose data and output do not toggle draw 1.63 uW of
internal power each, and the gated ones that do not toggle draw 0.03 uW. The 250 clock gates of the
table draw 1.69 uW on average, and 1.6 uW is charged for each new one.

Candidates
----------

Only 1,023 of the ungated registers hold their value on an enable in the RTL
(121 of them with a synchronous reset as well), and of these only
``u_parser.flags_q``, ``u_formatter.field_q`` and ``u_membank.average_q``
exceed 0.2 mW of clock pins. The other 8,094 load every cycle, and most are
free-running pipeline registers. In the lanes and the norm stage, each of these stages has a valid
in the RTL, and the valid registers of the activity give the share of cycles
in which the stage holds an element. The lanes are busy 22.3, 33.5, 44.6 and
55.8% of the cycles (lanes 0 to 3, alike in both engines), the squaring
22.3%, and a norm starts in 2.8% of the cycles. The parser pops in 5.1% and
writes in 5.1% of the cycles.

The saving of a group is the clock-pin power of its registers times the share
of cycles in which its gate is closed, less 1.6 uW per gate. Windows and
unions are counted as open for their full length, which overstates the open
share where two of them overlap.

.. list-table::
   :header-rows: 1

   * - Group (both engines)
     - Registers
     - Clock pins (mW)
     - Gate closed
     - Gates
     - Saving (mW)
   * - Lane multipliers (``part_q``, ``product``)
     - 1,984
     - 3.187
     - 57%
     - 8
     - 1.81
   * - Lane stages (``a_op_q``, ``y_q``, ``a_d1_q`` to ``a_d3_q``, ``sum_re_q``, ``sum_im_q``, ``res_q``, ``c_op`` to ``c_wb``)
     - 1,856
     - 2.981
     - 61%
     - 48
     - 1.74
   * - Norm result (``u_rsqrt``, ``u_threshold``, ``norm_1_q``, ``norm_2_q``)
     - 1,392
     - 2.236
     - 72%
     - 2
     - 1.61
   * - Norm r_kk (``u_rkk``, ``rkk_*_q``)
     - 246
     - 0.395
     - 92%
     - 2
     - 0.36
   * - Norm squaring (``element_q``, squares, ``norm_q``, ``floor_q``, ``msq_q``, tags)
     - 484
     - 0.778
     - 75 to 78%
     - 6
     - 0.58
   * - Total
     - 5,962
     - 9.579
     -
     - 66
     - 6.11

The estimate is 6.1 mW on the workload, 4.0% of the 153.7 mW of release 1.0.
It counts the register clock pins alone. It leaves out the clock buffers that
move behind the new gates, the enable logic of the gates, and the data
toggles that stop in the multipliers and adders while a stage holds.

Left ungated
------------

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock pins (mW)
     - Reason
   * - Lane accumulators ``acc_re_q``, ``acc_im_q`` (448)
     - 0.72
     - Each accumulator must stay a single-stage loop on the ungated clock.
   * - Norm scale path (``u_scale_re``, ``u_scale_im``, ``replay1_q``, ``replay2_q``, ``basis_q``, ``bus_*_q``, ``sc*_q``; 606)
     - 0.97
     - It carries the side bus to ``basis`` both as scaled and as replayed
       elements, and its valid times were not traced.
   * - ``u_givens`` (392)
     - 0.63
     - Not analysed in this change.
   * - Parser flags ``flags_q`` (192)
     - 0.31
     - A gate for each of the 16 entries, 12 registers each, saves 0.26 mW,
       under the line of 0.3 mW a group.
   * - Engine registers in ``bfa_engine.sv`` (278)
     - 0.45
     - Not analysed in this change.
   * - ``u_membank`` (315, 128 of them ``average_q``)
     - 0.51
     - Not analysed in this change, which gates the SRAM clocks there.
   * - Lane ``b_q`` (192)
     - 0.31
     - ``b_q`` also feeds the pushes to the chains, which the engine
       times apart from the pass.
   * - ``u_formatter`` ``field_q`` (128) and ``identity_q`` (62)
     - 0.21 and 0.10
     - Each saves less than 0.3 mW.

Verification
------------

The locked testbench passed unchanged on the RTL of this release (these
gates, the SRAM clock gates and the in-range array reads together) with
``signoff run signoff/bfa.toml --only lock,design,bench``, and the cycle
counts are those of release 1.0::

   PASS  bench        15 of 15 items passed, 352 s
   figures: bench_tone_cycles=256 bench_report_cycles=32721 bench_cycles=71747

Synthesis kept every gate: 332 clock gates against 250 in release 1.0, 16 of
them for the SRAMs. The saving above is an estimate from the 1.0 table and
activity. The sign-off power check of the release 1.1 layout gives the
measured figure (Runs, section Release 1.1).
