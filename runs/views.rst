Hand-off views
==============

The block is handed to the chip as the views below. ``make views`` writes
them from the final database of the layout in ``OUT`` (``build/bfa`` by
default) into ``$(OUT)/views``, and ``make views-check`` reads each of them
back with the open tools. The views of this record come from layout run
b21e (Runs, section Release 2.1), the layout of release 2.1, and were
written by ``make signoff`` in the record run of that release (Sign-off
runs, section Release 2.1). After a new layout you renew the record with
``make views``, ``make views-check`` and ``make views-check-fault``, and you
replace the comparison table below with the output of ``make views-table``.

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
     - 161,109,724
   * - ``bfa.lef``
     - Abstract: die, pins, obstructions
     - 66,931
   * - ``bfa.v``
     - Final netlist
     - 33,135,537
   * - ``bfa_logic.v``
     - Final netlist without the 20 tap, filler and decap masters
     - 29,713,177
   * - ``bfa.spef``
     - Parasitics of the final layout, one extraction for every corner
     - 140,374,193
   * - ``bfa_func.sdc``
     - Functional constraints at the block's ports
     - 4,232
   * - ``bfa_shift.sdc``
     - Scan shift constraints at the block's ports
     - 4,038
   * - ``bfa_slow.lib``
     - Timing model, SS, functional mode
     - 1,176,180
   * - ``bfa_typical.lib``
     - Timing model, TT, functional mode
     - 1,130,754
   * - ``bfa_fast.lib``
     - Timing model, FF, functional mode
     - 1,126,928

The 16 SRAM instances are empty cells (``fakeram_256x128``) in the GDS,
because the platform provides the SRAM as an abstract and a timing view only.
Their layout must be merged at the chip.

The abstract is 330.000 x 165.000 um. Each of the 427 signal pins lies on the
die edge on the layer of the layout's own pin (M4 or M5), and the two supply
pins are the M9 straps. M1 to M7 carry the block's routing across the whole
die, so each of them is obstructed by one rectangle over the die. M8 is
obstructed only where its 15 straps lie, which leaves the chip's router the
M8 tracks between them. The abstract writer also lists the threshold-voltage
implant layers (LVTN, LVTP, SLVTN, SLVTP) under the obstructions. They carry
no routing.

The constraint views are the mode files with the port budgets tied to a
register. In the block's own files each budget counts from the register
nearest the mean clock arrival, which the sign-off command's SDC procedure
``at_mean_arrival`` finds on the layout in every session. A timer outside
this flow does not have that procedure, so the views name the clock pin of
the register that was chosen on the routed layout when they were written, and
they end with ``set_propagated_clock [all_clocks]``. Both modes name the same
pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin of the port budgets
   * - ``core_clk``
     - ``g_engine[1].u_engine.g_lane[0].u_lane.g_r[3].value_q[5]$_DFF_P_/CLK``
   * - ``cfg_clk``
     - ``u_cfg.norm_floor_q[5]$_DFFE_PP_/CLK``

These were chosen with all three corners loaded. The block's own files choose
the register again in each session, with one corner loaded at sign-off, which
moved the port slack of the 2.0 layout by up to 3.7 ps between two timings
(Runs, section Release 2.1).

Each Liberty view is written in a session of its own with only its corner's
Liberty loaded, from the functional constraints without
``set_driving_cell`` and with the SPEF read. The SRAM's typical view, derated
by 10% as in the block's constraints, stands in at every corner, so a model
arc through an SRAM is an estimate. The model's arcs count from the clock
pin and contain the block's own clock tree, whose insertion delay the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give (130.0 ps and
295.0 ps for a rising ``core_clk`` at zero slew in ``bfa_slow.lib``). When
you time the model, propagate its clocks from the clock port. With an ideal
clock the timer takes the insertion delay off every clock-to-output arc. The
setup and hold tables carry the functional mode's 5% derate, while the
clock-to-output arcs carry none, so you must set your own cell delay derate
on the model.

Read-back
---------

``make views-check`` reads the abstract and the full netlist into OpenROAD's
database and compares them with the layout's DEF. It reads the logic netlist,
the SPEF and each constraint view into the timer with the typical Liberty,
and it reads each Liberty view into the timer under a wrapper with the
functional clocks, the 4 fF output load and the cell delay derate. Every
reader ends on a PASS line, and a warning raised by a view fails the check.
From the logs of the record run::

   Views: die 330.000 x 165.000 um in the abstract, 330.000 x 165.000 um in the DEF
   Views: 429 pins in the abstract (427 signal, 2 supply), 429 in the DEF
   Views: obstructions LVTN 1, LVTP 1, SLVTN 1, SLVTP 1, M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1, M8 15
   Views: func, 1337 drivers without parasitics, 0 of them with loads
   Views: func, 0 unconstrained endpoints
   Views: func, typical worst setup slack 95.8 ps at u_parser.pin_data_q[38]$_DFF_P_/D
   Views: func, typical worst hold slack 14.5 ps at g_engine[0].u_engine.out_q[135]$_DFF_P_/SI
   Views: slow Liberty has all 427 port bits of the netlist
   Compare: PASS, largest difference 0.43 ps (axil_rvalid output_max, typical), limit 2.0 ps

The 1,337 drivers without parasitics drive nothing, and the extraction writes
no net for them. In release 2.0 ``report_parasitic_annotation`` listed its
1,127 as 845 outputs of the spare cells, 192 SRAM read-data bits that nothing
reads (``rd_out[116]`` to ``rd_out[127]`` of each SRAM) and 90 unused
full-adder outputs; the 1,337 of release 2.1 were not split again. The slack lines are the typical corner only and show that the
constraint views time the netlist. They are no sign-off figure. The read-back
marks a worst path that runs through an SRAM, and neither of these does.

The worst setup path of the functional view now ends at the parser's input
register ``pin_data_q``, which the feedback data ports feed. The clock gate
``u_parser.u_pin_gate``, whose enable was the worst setup endpoint of
release 1.0, no longer exists, because the stream handshakes reach register
D pins only.

.. list-table::
   :header-rows: 1

   * - Read-back figure
     - Release 1.0 (bfa7)
     - Release 2.0 (bfa24)
     - Release 2.1 (b21e)
   * - Drivers without parasitics
     - 365
     - 1,127
     - 1,337
   * - Functional worst setup slack, typical (ps)
     - 121.0
     - 90.8
     - 95.8
   * - Functional worst hold slack, typical (ps)
     - 14.9
     - 14.6
     - 14.5
   * - Clock gates in shift
     - 250
     - 331
     - 331
   * - Shift endpoints untimed behind the clock gates
     - 31,956
     - 41,398
     - 41,397
   * - Largest difference of Liberty and block (ps)
     - 0.62 (``fb_tready``)
     - 0.62 (``st_tvalid``)
     - 0.43 (``axil_rvalid``)

``make views-check-fault`` gives the check four broken inputs, and each must
fail. In the record run each of them failed with these lines of the logs in
``$(VIEW_WORK)/fault``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Broken input
     - Message
   * - Abstract without the pin ``st_tvalid``
     - "Views: FAIL, the abstract's pin count differs from the DEF's" and
       "Views: FAIL, port st_tvalid of the netlist has no pin in the abstract"
   * - Typical Liberty without the port ``fb_tvalid``
     - "lacks 1 of 427 port bits: fb_tvalid"
   * - Slow model 10 ps slower at ``st_tvalid`` than the block
     - "Compare: FAIL, largest difference 10.25 ps (st_tvalid output_max,
       slow), limit 2.0 ps"
   * - Shift constraint view without the output delays of ``scan_out[0]`` to
       ``scan_out[14]``
     - "Views: shift, 1 or more untimed endpoints have an arrival but no
       constraint: scan_out[0]"

Liberty against the routed block
--------------------------------

Each corner's session also writes the setup, hold and clock-to-output of ten
ports of the routed block, counted from the clock edge at the block's clock
pin, and the Liberty read-back writes the same figures of the model. The check
fails where the two differ by more than 2.0 ps.

With propagated clocks and the mode's derate on the model, the remainder is
at most 0.43 ps in release 2.1 (0.62 ps in 2.0) and fits the load. The
tables are indexed at the port's own pin capacitance (0.40 fF for
``st_tvalid``) and at fixed loads above it, and the 4.40 fF of the pin and
the 4 fF ``set_load`` is interpolated linearly between two of them, while the
block's delay calculation takes the load exactly. In the 2.0 views the late
falling arc of ``st_tvalid`` in ``bfa_slow.lib`` read 479.56 ps at 0.40 fF
and 490.86 ps at 5.76 fF for a clock of zero slew. That gave 488.0 ps at
4.40 fF and 512.4 ps with the 1.05 late derate, the model's figure of 2.0,
against 511.8 ps of the block. The comparison marks a
figure whose path runs through an SRAM as an estimate, because the SRAM has a
typical view only. No figure of the table does.

The need for propagated clocks and for the derate on the model was found on
the layout "M7 straps, fixed RTL" (Runs, section Grid and RTL fixes), before
release 1.0, and the figures of this paragraph are of that layout. A first
reading timed the model with ideal clocks. Its outputs then came out about
300 ps early for the maximum and 119 ps early for the minimum at the slow
corner, with the maximum below the minimum, because the timer took the
model's clock tree insertion delay (282.9 ps maximum, 138.1 ps minimum for a
rising ``core_clk`` at zero slew) off each arc. With propagated clocks the
model of ``st_tvalid`` read 528.0 ps maximum and 389.3 ps minimum at the
slow corner. The block read 553.9 ps and 369.9 ps, which are the same
figures with the 1.05 late and 0.95 early derates of the functional mode.
On a test design of one register, the layout tool's model writer applied
``set_timing_derate`` to the setup and hold tables and to the clock tree path
arcs, but not to the clock-to-output arcs, so the wrapper sets the mode's cell
delay derate on the model.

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
     - -116.4
     - -116.4
     - -90.7
     - -90.7
     - -74.5
     - -74.5
     - 0.0
   * - ``fb_tvalid``
     - Hold
     - 200.8
     - 200.8
     - 150.3
     - 150.3
     - 123.1
     - 123.1
     - 0.0
   * - ``fb_tdata[0]``
     - Setup
     - -132.3
     - -132.3
     - -103.0
     - -103.0
     - -83.9
     - -83.9
     - 0.0
   * - ``fb_tdata[0]``
     - Hold
     - 212.8
     - 212.8
     - 155.9
     - 155.9
     - 127.9
     - 127.9
     - 0.0
   * - ``fb_tready``
     - Clock to output, max
     - 448.1
     - 448.1
     - 335.8
     - 335.6
     - 273.1
     - 273.0
     - 0.2
   * - ``fb_tready``
     - Clock to output, min
     - 361.4
     - 361.7
     - 265.7
     - 265.8
     - 212.2
     - 212.2
     - 0.3
   * - ``st_tvalid``
     - Clock to output, max
     - 482.1
     - 481.9
     - 360.7
     - 360.4
     - 292.7
     - 292.3
     - 0.4
   * - ``st_tvalid``
     - Clock to output, min
     - 369.1
     - 369.2
     - 270.6
     - 270.6
     - 214.3
     - 214.4
     - 0.1
   * - ``st_tdata[0]``
     - Clock to output, max
     - 404.9
     - 404.7
     - 295.2
     - 295.0
     - 233.5
     - 233.3
     - 0.3
   * - ``st_tdata[0]``
     - Clock to output, min
     - 341.8
     - 341.8
     - 250.8
     - 250.9
     - 198.9
     - 198.9
     - 0.1
   * - ``st_tready``
     - Setup
     - 4.9
     - 4.9
     - -5.5
     - -5.5
     - -8.8
     - -8.8
     - 0.0
   * - ``st_tready``
     - Hold
     - 177.9
     - 177.9
     - 136.3
     - 136.3
     - 112.6
     - 112.6
     - 0.0
   * - ``axil_awvalid``
     - Setup
     - -76.7
     - -76.7
     - -60.8
     - -60.9
     - -50.0
     - -50.0
     - 0.1
   * - ``axil_awvalid``
     - Hold
     - 226.1
     - 226.1
     - 168.2
     - 168.2
     - 135.7
     - 135.7
     - 0.0
   * - ``axil_rvalid``
     - Clock to output, max
     - 500.5
     - 500.5
     - 361.2
     - 360.8
     - 279.6
     - 279.4
     - 0.4
   * - ``axil_rvalid``
     - Clock to output, min
     - 384.3
     - 384.4
     - 281.9
     - 282.1
     - 222.7
     - 222.8
     - 0.3
   * - ``axil_rdata[0]``
     - Clock to output, max
     - 434.8
     - 434.8
     - 315.1
     - 315.0
     - 247.8
     - 247.7
     - 0.1
   * - ``axil_rdata[0]``
     - Clock to output, min
     - 370.2
     - 370.4
     - 271.8
     - 272.0
     - 214.3
     - 214.5
     - 0.2
   * - ``irq``
     - Clock to output, max
     - 470.3
     - 470.1
     - 344.7
     - 344.3
     - 272.2
     - 272.1
     - 0.3
   * - ``irq``
     - Clock to output, min
     - 401.4
     - 401.7
     - 291.2
     - 291.3
     - 226.9
     - 226.9
     - 0.3

Shift constraints
-----------------

The shift view is read and checked like the functional one, but the open
timer cannot time the registers behind the 331 clock gates in this mode.
With ``scan_en`` held at 1 it disables each gate's ``CLK`` to ``GCLK`` arc as
constant, so only the falling edge of ``core_clk`` reaches those registers
and nothing is launched or captured there. The read-back therefore counts
what it could not time, and it fails on any other untimed endpoint that has
an arrival, because that one lacks a constraint. Every input except the two
resets must have an input delay. From the log of the record run::

   Views: shift, 41397 unconstrained endpoints
   Views: shift, 331 clock gates with 23473 registers and gates behind them
   Views: shift, untimed: 38977 endpoints on gated registers
   Views: shift, untimed: 188 port endpoints off the gated registers
   Views: shift, untimed: 248 register endpoints off the gated registers
   Views: shift, untimed: 1984 SRAM endpoints off the gated registers
   Views: shift, none of the 2420 untimed endpoints off the gated registers has an arrival
   Views: shift, typical worst setup slack 638.2 ps at u_cfg_reset_sync.sync_q[0]$_DFF_P_/D
   Views: shift, typical worst hold slack 17.6 ps at g_engine[0].u_engine.side_bus_q[3]$_DFF_P_/SI

Because every input but the two resets has a delay, the 2,420 untimed
endpoints without an arrival are fed only from gated registers or from
constants (a tied SRAM write-data bit, for example). The 188 port endpoints
among them are outputs: ``axil_rdata``, ``st_tdata``, ``st_tuser``,
``st_tlast`` and ``scan_out[1]`` to ``scan_out[15]``, as
``check_setup -unconstrained_endpoints`` listed them on the views of 2.0. The scan
chain links through the gated registers are therefore not timed in shift by
this read-back, and a chip team that times the shift view with the open timer
meets the same limit.

Run
---

In the record run of release 2.1, ``make signoff`` ran ``make views``,
``make views-check`` and ``make views-check-fault`` at four threads beside
the sign-off command. The views and the files of their read-back and fault
target are dated 04:08 to 04:11, within the run's 03:48 to 04:38. The
read-back ended on::

   Views: shift netlist and parasitics PASS, constraints read with 41397 endpoints untimed behind the clock gates
   Compare: PASS, largest difference 0.43 ps (axil_rvalid output_max, typical), limit 2.0 ps
   views-check: PASS, with 41397 shift endpoints untimed behind the clock gates

and each of the four broken inputs of the fault target failed as it must.
The first record of this file, on the layout "M7 straps, fixed RTL", took
2 min 46 s for the views, 3 min 27 s for the read-back and 2 min 6 s for the
fault target at two threads. The files of the record run give no durations
of the three targets.

Not checked
-----------

The GDS is copied and not read back, and the SRAM cells in it are empty. The
abstract's obstructions are counted by layer, not compared shape by shape
with the layout. The Liberty views are compared with the block at the ten
ports of the table only, in the functional mode, at the 4 fF load and with
a clock of zero slew at the port. No Liberty is written for the shift mode.
The netlist and constraint read-back runs at the typical corner only. In
shift the registers behind the clock gates stay untimed, as above. The
split of the drivers without parasitics and the list of the untimed shift
ports come from a separate reading of the 2.0 views with the typical
Liberty, and were not taken again for 2.1.
