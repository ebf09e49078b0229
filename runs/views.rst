Hand-off views
==============

The block is handed to the chip as the views below. ``make views`` writes
them from the final database of the layout in ``OUT`` (``build/bfa`` by
default) into ``$(OUT)/views``, and ``make views-check`` reads each of them
back with the open tools. The views of this record come from the run
"M7 straps, fixed RTL" of the run record (Runs, section Grid and RTL fixes),
which was ``build/bfa`` when they were written. After a new layout you renew
the record with ``make views``, ``make views-check`` and
``make views-check-fault``, and you replace the comparison table below with
the output of ``make views-table``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - File
     - Contents
     - Size (bytes)
   * - ``bfa.gds``
     - Merged layout of the final stage
     - 159,460,476
   * - ``bfa.lef``
     - Abstract: die, pins, obstructions
     - 67,723
   * - ``bfa.v``
     - Final netlist
     - 32,698,813
   * - ``bfa_logic.v``
     - Final netlist without the 20 tap, filler and decap masters
     - 28,212,451
   * - ``bfa.spef``
     - Parasitics of the final layout, one extraction for every corner
     - 139,730,403
   * - ``bfa_func.sdc``
     - Functional constraints at the block's ports
     - 4,103
   * - ``bfa_shift.sdc``
     - Scan shift constraints at the block's ports
     - 4,030
   * - ``bfa_slow.lib``
     - Timing model, SS, functional mode
     - 1,108,006
   * - ``bfa_typical.lib``
     - Timing model, TT, functional mode
     - 1,116,930
   * - ``bfa_fast.lib``
     - Timing model, FF, functional mode
     - 1,104,242

The 16 SRAM instances are empty cells (``fakeram_256x128``) in the GDS,
because the platform provides the SRAM as an abstract and a timing view only.
Their layout must be merged at the chip.

The abstract is 343.764 x 173.880 um. Each of the 427 signal pins lies on the
die edge on the layer of the layout's own pin, and the two supply pins are the
M9 straps. M1 to M7 carry the block's routing across the whole die, so each
of them is obstructed by one rectangle over the die. M8 is obstructed only where its 16
straps lie, which leaves the chip's router the M8 tracks between them. The
abstract writer also lists the threshold-voltage implant layers (LVTN, LVTP,
SLVTN, SLVTP) under the obstructions. They carry no routing.

The constraint views are the mode files with the port budgets tied to a
register. In the block's own files each budget counts from the register
nearest the mean clock arrival, which a helper of the sign-off command finds
on the layout. The views name that register's clock pin instead
(``g_engine[0].u_engine.g_lane[0].u_lane.c_sum[2]$_DFF_P_/CLK`` for
``core_clk``, ``u_cfg.write_index_q[0]$_DFFE_PP_/CLK`` for ``cfg_clk``) and
end with ``set_propagated_clock [all_clocks]``.

Each Liberty view is written in a session of its own with only its corner's
Liberty loaded, from the functional constraints without
``set_driving_cell`` and with the SPEF read. The SRAM's typical view, derated
by 10% as in the block's constraints, stands in at every corner, so a model
arc through an SRAM is an estimate. Its arcs count from the clock
pin and contain the block's own clock tree, whose insertion delay the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give. When you time
the model, propagate its clocks from the clock port. With an ideal clock the
timer takes the insertion delay off every clock-to-output arc. The setup and
hold tables carry the functional mode's 5% derate, while the clock-to-output
arcs carry none, so you must set your own cell delay derate on the model.

Read-back
---------

``make views-check`` reads the abstract and the full netlist into OpenROAD's
database and compares them with the layout's DEF. It reads the logic netlist,
the SPEF and each constraint view into the timer with the typical Liberty,
and it reads each Liberty view into the timer under a wrapper with the
functional clocks, the 4 fF output load and the cell delay derate. Every
reader ends on a PASS line, and a warning raised by a view fails the check.
From this run::

   Views: die 343.764 x 173.880 um in the abstract, 343.764 x 173.880 um in the DEF
   Views: 429 pins in the abstract (427 signal, 2 supply), 429 in the DEF
   Views: obstructions LVTN 1, LVTP 1, SLVTN 1, SLVTP 1, M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1, M8 16
   Views: func, 310 drivers without parasitics, 0 of them with loads
   Views: func, 0 unconstrained endpoints
   Views: func, typical worst setup slack 127.2 ps at u_parser.u_pin_gate.u_icg/ENA
   Views: func, typical worst hold slack 9.4 ps at g_engine[1].u_engine.g_lane[3].u_lane.g_product[0].u_multiply.product[20]$_DFF_P_/SI
   Views: slow Liberty has all 427 port bits of the netlist
   Compare: PASS, largest difference 0.53 ps (st_tvalid output_max, slow), limit 2.0 ps

The 310 drivers without parasitics are outputs that drive nothing (unused
adder carries), for which the extraction writes no net. The slack lines are
the typical corner only and show that the constraint views time the netlist.
They are no sign-off figure. The read-back marks a worst path that runs
through an SRAM, and neither of these does.

``make views-check-fault`` gives the check four broken inputs, and each must
fail with its message: an abstract without the pin ``st_tvalid`` ("the
abstract's pin count differs from the DEF's"), a typical Liberty without the
port ``fb_tvalid`` ("lacks 1 of 427 port bits: fb_tvalid"), a slow model
10 ps slower at ``st_tvalid`` than the block ("Compare: FAIL, largest
difference 10.53 ps") and a shift constraint view without the output delays
of ``scan_out[0]`` to ``scan_out[14]`` ("have an arrival but no
constraint").

Liberty against the routed block
--------------------------------

Each corner's session also writes the setup, hold and clock-to-output of some
ports of the routed block, counted from the clock edge at the block's clock
pin, and the Liberty read-back writes the same figures of the model. The check
fails where the two differ by more than 2.0 ps.

A first reading timed the model with ideal clocks. Its outputs then came out
about 300 ps early for the maximum and 119 ps early for the minimum at the
slow corner, with the maximum below the minimum, because the timer took the
model's clock tree insertion delay (282.9 ps maximum, 138.1 ps minimum for a
rising ``core_clk`` at zero slew) off each arc. With propagated clocks the
model of ``st_tvalid`` reads 528.0 ps maximum and 389.3 ps minimum at the
slow corner. The block reads 553.9 ps and 369.9 ps, which are the same
figures with the 1.05 late and 0.95 early derates of the functional mode.
On a test design of one register, the layout tool's model writer applied
``set_timing_derate`` to the setup and hold tables and to the clock tree path
arcs, but not to the clock-to-output arcs, so the wrapper sets the mode's cell
delay derate on the model.

The remainder, at most 0.5 ps, fits the load. The tables are indexed at the
port's own pin capacitance (2.67 fF for ``st_tvalid``) and at 11.5 or
23.0 fF, and the 6.67 fF of the pin and the 4 fF ``set_load`` is
interpolated linearly between them, while the block's delay calculation
takes the load exactly. The comparison marks a figure whose
path runs through an SRAM as an estimate, because the SRAM has a typical view
only. No figure of the table does.

.. list-table::
   :header-rows: 1

   * - Port
     - Check (ps)
     - Slow view
     - Slow block
     - Typical view
     - Typical block
     - Fast view
     - Fast block
     - Largest difference
   * - ``fb_tvalid``
     - Setup
     - -29.0
     - -29.0
     - -31.9
     - -31.9
     - -32.2
     - -32.2
     - 0.0
   * - ``fb_tvalid``
     - Hold
     - 162.7
     - 162.7
     - 130.5
     - 130.5
     - 111.3
     - 111.3
     - 0.0
   * - ``fb_tdata[0]``
     - Setup
     - -72.1
     - -72.1
     - -66.8
     - -66.8
     - -60.8
     - -60.8
     - 0.0
   * - ``fb_tdata[0]``
     - Hold
     - 152.0
     - 152.0
     - 125.3
     - 125.3
     - 109.8
     - 109.8
     - 0.0
   * - ``fb_tready``
     - Clock to output, max
     - 508.8
     - 508.5
     - 378.9
     - 378.5
     - 306.3
     - 306.0
     - 0.4
   * - ``fb_tready``
     - Clock to output, min
     - 365.0
     - 365.3
     - 272.6
     - 272.7
     - 219.3
     - 219.4
     - 0.3
   * - ``st_tvalid``
     - Clock to output, max
     - 554.4
     - 553.9
     - 414.3
     - 413.9
     - 335.2
     - 334.9
     - 0.5
   * - ``st_tvalid``
     - Clock to output, min
     - 369.8
     - 369.9
     - 270.4
     - 270.4
     - 213.5
     - 213.6
     - 0.1
   * - ``st_tdata[0]``
     - Clock to output, max
     - 410.4
     - 410.2
     - 298.2
     - 297.9
     - 234.3
     - 233.9
     - 0.3
   * - ``st_tdata[0]``
     - Clock to output, min
     - 350.3
     - 350.4
     - 256.9
     - 257.0
     - 203.3
     - 203.4
     - 0.1
   * - ``st_tready``
     - Setup
     - 68.7
     - 68.7
     - 46.6
     - 46.6
     - 30.4
     - 30.4
     - 0.0
   * - ``st_tready``
     - Hold
     - 192.8
     - 192.8
     - 146.7
     - 146.7
     - 120.8
     - 120.8
     - 0.0
   * - ``axil_awvalid``
     - Setup
     - -79.2
     - -79.2
     - -63.3
     - -63.3
     - -52.5
     - -52.5
     - 0.0
   * - ``axil_awvalid``
     - Hold
     - 244.2
     - 244.2
     - 181.5
     - 181.5
     - 144.6
     - 144.6
     - 0.0
   * - ``axil_rvalid``
     - Clock to output, max
     - 516.9
     - 516.8
     - 375.1
     - 374.6
     - 293.6
     - 293.4
     - 0.4
   * - ``axil_rvalid``
     - Clock to output, min
     - 428.2
     - 428.4
     - 306.5
     - 306.8
     - 235.9
     - 235.9
     - 0.3
   * - ``axil_rdata[0]``
     - Clock to output, max
     - 449.1
     - 448.9
     - 323.9
     - 323.5
     - 251.6
     - 251.5
     - 0.3
   * - ``axil_rdata[0]``
     - Clock to output, min
     - 382.9
     - 383.2
     - 279.6
     - 279.8
     - 219.3
     - 219.5
     - 0.3
   * - ``irq``
     - Clock to output, max
     - 483.1
     - 483.0
     - 351.8
     - 351.5
     - 276.6
     - 276.6
     - 0.3
   * - ``irq``
     - Clock to output, min
     - 384.1
     - 384.3
     - 277.4
     - 277.6
     - 215.9
     - 216.0
     - 0.2

Shift constraints
-----------------

The shift view is read and checked like the functional one, but the open
timer cannot time the registers behind the 250 clock gates in this mode.
With ``scan_en`` held at 1 it disables each gate's ``CLK`` to ``GCLK`` arc as
constant, so only the falling edge of ``core_clk`` reaches those registers
and nothing is launched or captured there. The read-back therefore counts
what it could not time, and it fails on any other untimed endpoint that has
an arrival, because that one lacks a constraint. Every input except the two
resets must have an input delay. From this run::

   Views: shift, 31795 unconstrained endpoints
   Views: shift, 250 clock gates with 17657 registers and gates behind them
   Views: shift, untimed: 28207 endpoints on gated registers
   Views: shift, untimed: 173 port endpoints off the gated registers
   Views: shift, untimed: 1431 register endpoints off the gated registers
   Views: shift, untimed: 1984 SRAM endpoints off the gated registers
   Views: shift, none of the 3588 untimed endpoints off the gated registers has an arrival
   Views: shift, typical worst setup slack 711.5 ps at u_core_reset_sync.sync_q[0]$_DFF_P_/D
   Views: shift, typical worst hold slack 10.6 ps at g_engine[1].u_engine.g_lane[0].u_lane.g_product[0].u_multiply.part_q[0][15]$_DFF_P_/SI

Because every input but the two resets has a delay, the 3,588 untimed
endpoints without an arrival are fed only from gated registers or from
constants (a tied SRAM write-data bit, for example). They include 173 output
ports, ``axil_rdata`` and ``st_tlast`` among them. The scan chain links
through the gated registers are therefore not timed in shift by this
read-back, and a chip team that times the shift view with the open timer
meets the same limit.

Run
---

On the layout above, ``make views THREADS=2`` took 2 min 46 s,
``make views-check THREADS=2`` took 3 min 27 s and ended on::

   views-check: PASS, with 31795 shift endpoints untimed behind the clock gates

and ``make views-check-fault THREADS=2`` took 2 min 6 s, with each of its four
broken inputs failing as it must.

Not checked
-----------

The GDS is copied and not read back, and the SRAM cells in it are empty. The
abstract's obstructions are counted by layer, not compared shape by shape
with the layout. The Liberty views are compared with the block at the ten
ports of the table only, in the functional mode, at the 4 fF load and with
a clock of zero slew at the port. No Liberty is written for the shift mode.
The netlist and constraint read-back runs at the typical corner only. In
shift the registers behind the clock gates stay untimed, as above.
