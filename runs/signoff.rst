Sign-off runs
=============

Both runs are ``signoff run signoff/bfa.toml`` whole, in the ``func`` and
``shift`` modes at every corner that the limits name, on the final DEF, GDS
and netlist of ``make final``.

Second run
----------

The second run read the layout of run "M7 straps, fixed RTL" of
``runs/runs.rst`` (``-j 6 --record``, about 1 h 39 min). Verdict::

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

The first run read the first routed layout (run "First route" of
``runs/runs.rst``, ``-j 4 --record``, 2 h 8 min). Verdict::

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
