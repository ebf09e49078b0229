Hand-off views
==============

The block is handed to the chip as the views below. ``make views`` writes
them from the final database of the layout in ``OUT`` (``build/bfa`` by
default) into ``$(OUT)/views``, and ``make views-check`` reads each of them
back with the open tools. The views of this record come from the run
bfa7 of the run record (Runs, section Closure), the layout of release 1.0,
written by ``make signoff`` in the release run. After a new layout you renew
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
     - 155,074,398
   * - ``bfa.lef``
     - Abstract: die, pins, obstructions
     - 67,723
   * - ``bfa.v``
     - Final netlist
     - 31,979,732
   * - ``bfa_logic.v``
     - Final netlist without the 20 tap, filler and decap masters
     - 27,433,141
   * - ``bfa.spef``
     - Parasitics of the final layout, one extraction for every corner
     - 136,647,672
   * - ``bfa_func.sdc``
     - Functional constraints at the block's ports
     - 4,120
   * - ``bfa_shift.sdc``
     - Scan shift constraints at the block's ports
     - 4,047
   * - ``bfa_slow.lib``
     - Timing model, SS, functional mode
     - 1,074,688
   * - ``bfa_typical.lib``
     - Timing model, TT, functional mode
     - 1,069,458
   * - ``bfa_fast.lib``
     - Timing model, FF, functional mode
     - 1,063,463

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
   Views: func, 365 drivers without parasitics, 0 of them with loads
   Views: func, 0 unconstrained endpoints
   Views: func, typical worst setup slack 121.0 ps at u_parser.u_pin_gate.u_icg/ENA
   Views: func, typical worst hold slack 14.9 ps at g_engine[1].u_engine.out_q[112]$_DFF_P_/SI
   Views: slow Liberty has all 427 port bits of the netlist
   Compare: PASS, largest difference 0.62 ps (fb_tready output_max, slow), limit 2.0 ps

The 365 drivers without parasitics are outputs that drive nothing (unused
adder carries), for which the extraction writes no net. The slack lines are
the typical corner only and show that the constraint views time the netlist.
They are no sign-off figure. The read-back marks a worst path that runs
through an SRAM, and neither of these does.

``make views-check-fault`` gives the check four broken inputs, and each must
fail with its message: an abstract without the pin ``st_tvalid`` ("the
abstract's pin count differs from the DEF's"), a typical Liberty without the
port ``fb_tvalid`` ("lacks 1 of 427 port bits: fb_tvalid"), a slow model
10 ps slower at ``st_tvalid`` than the block ("Compare: FAIL, largest
difference 10.23 ps") and a shift constraint view without the output delays
of ``scan_out[0]`` to ``scan_out[14]`` ("have an arrival but no
constraint").

Liberty against the routed block
--------------------------------

Each corner's session also writes the setup, hold and clock-to-output of some
ports of the routed block, counted from the clock edge at the block's clock
pin, and the Liberty read-back writes the same figures of the model. The check
fails where the two differ by more than 2.0 ps.

On the earlier layout, a first reading timed the model with ideal clocks. Its outputs then came out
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
     - -11.5
     - -11.5
     - -24.0
     - -24.0
     - -28.9
     - -28.9
     - 0.0
   * - ``fb_tvalid``
     - Hold
     - 154.4
     - 154.4
     - 129.8
     - 129.8
     - 115.2
     - 115.2
     - 0.0
   * - ``fb_tdata[0]``
     - Setup
     - -40.6
     - -40.6
     - -49.2
     - -49.2
     - -52.4
     - -52.4
     - 0.0
   * - ``fb_tdata[0]``
     - Hold
     - 125.9
     - 125.9
     - 111.4
     - 111.4
     - 103.9
     - 103.9
     - 0.0
   * - ``fb_tready``
     - Clock to output, max
     - 473.1
     - 472.5
     - 354.9
     - 354.5
     - 289.1
     - 288.8
     - 0.6
   * - ``fb_tready``
     - Clock to output, min
     - 349.2
     - 349.5
     - 266.0
     - 266.1
     - 217.7
     - 217.8
     - 0.3
   * - ``st_tvalid``
     - Clock to output, max
     - 512.8
     - 512.5
     - 381.3
     - 380.9
     - 308.7
     - 308.4
     - 0.4
   * - ``st_tvalid``
     - Clock to output, min
     - 387.6
     - 387.8
     - 284.3
     - 284.4
     - 225.1
     - 225.2
     - 0.1
   * - ``st_tdata[0]``
     - Clock to output, max
     - 467.2
     - 466.8
     - 338.6
     - 338.4
     - 265.8
     - 265.6
     - 0.4
   * - ``st_tdata[0]``
     - Clock to output, min
     - 394.2
     - 394.5
     - 289.6
     - 289.8
     - 229.6
     - 229.8
     - 0.3
   * - ``st_tready``
     - Setup
     - 66.8
     - 66.8
     - 45.8
     - 45.8
     - 37.2
     - 37.2
     - 0.0
   * - ``st_tready``
     - Hold
     - 184.2
     - 184.2
     - 143.7
     - 143.7
     - 120.9
     - 120.9
     - 0.0
   * - ``axil_awvalid``
     - Setup
     - -70.5
     - -70.5
     - -57.2
     - -57.3
     - -48.4
     - -48.4
     - 0.1
   * - ``axil_awvalid``
     - Hold
     - 199.0
     - 199.0
     - 150.2
     - 150.2
     - 121.4
     - 121.4
     - 0.0
   * - ``axil_rvalid``
     - Clock to output, max
     - 488.2
     - 488.2
     - 356.9
     - 356.6
     - 282.1
     - 282.1
     - 0.3
   * - ``axil_rvalid``
     - Clock to output, min
     - 410.4
     - 410.6
     - 295.6
     - 295.8
     - 229.4
     - 229.6
     - 0.2
   * - ``axil_rdata[0]``
     - Clock to output, max
     - 429.2
     - 429.2
     - 311.8
     - 311.6
     - 245.3
     - 245.3
     - 0.2
   * - ``axil_rdata[0]``
     - Clock to output, min
     - 366.0
     - 366.2
     - 269.0
     - 269.1
     - 213.3
     - 213.4
     - 0.1
   * - ``irq``
     - Clock to output, max
     - 459.0
     - 459.0
     - 335.9
     - 335.5
     - 266.4
     - 266.3
     - 0.4
   * - ``irq``
     - Clock to output, min
     - 370.8
     - 371.0
     - 268.9
     - 269.0
     - 210.7
     - 210.8
     - 0.3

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

   Views: shift, 31956 unconstrained endpoints
   Views: shift, 250 clock gates with 17657 registers and gates behind them
   Views: shift, untimed: 29698 endpoints on gated registers
   Views: shift, untimed: 173 port endpoints off the gated registers
   Views: shift, untimed: 101 register endpoints off the gated registers
   Views: shift, untimed: 1984 SRAM endpoints off the gated registers
   Views: shift, none of the 2258 untimed endpoints off the gated registers has an arrival
   Views: shift, typical worst setup slack 712.5 ps at u_core_reset_sync.sync_q[0]$_DFF_P_/D
   Views: shift, typical worst hold slack 16.4 ps at g_engine[0].u_engine.u_norm.element_q[10]$_DFF_P_/SI

Because every input but the two resets has a delay, the 2,258 untimed
endpoints without an arrival are fed only from gated registers or from
constants (a tied SRAM write-data bit, for example). They include 173 output
ports, ``axil_rdata`` and ``st_tlast`` among them. The scan chain links
through the gated registers are therefore not timed in shift by this
read-back, and a chip team that times the shift view with the open timer
meets the same limit.

Run
---

In the release run, ``make signoff`` ran ``make views``, ``make views-check``
and ``make views-check-fault`` at four threads beside the sign-off command.
The read-back ended on::

   views-check: PASS, with 31956 shift endpoints untimed behind the clock gates

and each of the four broken inputs of the fault target failed as it must.
The first record of this file, on the earlier layout "M7 straps, fixed RTL",
took 2 min 46 s for the views, 3 min 27 s for the read-back and 2 min 6 s
for the fault target at two threads.

Not checked
-----------

The GDS is copied and not read back, and the SRAM cells in it are empty. The
abstract's obstructions are counted by layer, not compared shape by shape
with the layout. The Liberty views are compared with the block at the ten
ports of the table only, in the functional mode, at the 4 fF load and with
a clock of zero slew at the port. No Liberty is written for the shift mode.
The netlist and constraint read-back runs at the typical corner only. In
shift the registers behind the clock gates stay untimed, as above.
