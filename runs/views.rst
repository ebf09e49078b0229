Hand-off views
==============

The block is handed to the chip as the views below. ``make views`` writes
them from the final database of the layout in ``OUT`` (``build/bfa`` by
default) into ``$(OUT)/views``, and ``make views-check`` reads each of them
back with the open tools. The views of this record come from layout run
bfa22 (Runs, section Release 2.2), the layout of release 2.2, and were
written by ``make signoff`` in the record run of that release (Sign-off
runs, section Release 2.2); ``views-check`` was run again on them after the
block's port figures were mended (2620129). After a new layout you renew the record with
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
     - 159,562,306
   * - ``bfa.lef``
     - Abstract: die, pins, obstructions
     - 66,931
   * - ``bfa.v``
     - Final netlist
     - 32,299,090
   * - ``bfa_logic.v``
     - Final netlist without the 20 tap, filler and decap masters
     - 28,723,223
   * - ``bfa.spef``
     - Parasitics of the final layout, one extraction for every corner
     - 138,491,928
   * - ``bfa_func.sdc``
     - Functional constraints at the block's ports
     - 4,227
   * - ``bfa_shift.sdc``
     - Scan shift constraints at the block's ports
     - 4,033
   * - ``bfa_slow.lib``
     - Timing model, SS, functional mode
     - 1,153,810
   * - ``bfa_typical.lib``
     - Timing model, TT, functional mode
     - 1,166,256
   * - ``bfa_fast.lib``
     - Timing model, FF, functional mode
     - 1,131,966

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
     - ``g_engine[1].u_engine.g_lane[2].u_lane.a_d3_q[6]$_DFF_P_/CLK``
   * - ``cfg_clk``
     - ``u_cfg_reset_sync.sync_q[0]$_DFF_P_/CLK``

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
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give (237.2 ps and
250.9 ps for a rising ``core_clk`` at zero slew in ``bfa_slow.lib`` of
release 2.2). When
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
   Views: func, 1292 drivers without parasitics, 0 of them with loads
   Views: func, 0 unconstrained endpoints
   Views: func, typical worst setup slack 111.2 ps at u_parser.pin_data_q[4]$_DFF_P_/D
   Views: func, typical worst hold slack 14.5 ps at u_membank.g_user[7].data_q[102]$_DFF_P_/SI
   Views: slow Liberty has all 427 port bits of the netlist
   Compare: PASS, largest difference 0.58 ps (st_tvalid output_max, typical), limit 2.0 ps

The 1,292 drivers without parasitics drive nothing, and the extraction writes
no net for them. In release 2.0 ``report_parasitic_annotation`` listed its
1,127 as 845 outputs of the spare cells, 192 SRAM read-data bits that nothing
reads (``rd_out[116]`` to ``rd_out[127]`` of each SRAM) and 90 unused
full-adder outputs; the 1,337 of release 2.1 and the 1,292 of 2.2 were not
split again. The slack lines are the typical corner only and show that the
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
     - Release 2.2 (bfa22)
   * - Drivers without parasitics
     - 365
     - 1,127
     - 1,337
     - 1,292
   * - Functional worst setup slack, typical (ps)
     - 121.0
     - 90.8
     - 95.8
     - 111.2
   * - Functional worst hold slack, typical (ps)
     - 14.9
     - 14.6
     - 14.5
     - 14.5
   * - Clock gates in shift
     - 250
     - 331
     - 331
     - 331
   * - Shift endpoints untimed behind the clock gates
     - 31,956
     - 41,398
     - 41,397
     - 41,397
   * - Largest difference of Liberty and block (ps)
     - 0.62 (``fb_tready``)
     - 0.62 (``st_tvalid``)
     - 0.43 (``axil_rvalid``)
     - 0.58 (``st_tvalid``)

``make views-check-fault`` gives the check four broken inputs, and each must
fail. In the release run of 2.2 each of them failed with these lines of the logs in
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
     - "Compare: FAIL, largest difference 10.47 ps (st_tvalid output_max,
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
at most 0.58 ps in release 2.2 (0.43 ps in 2.1, 0.62 ps in 2.0) and fits the
load. An output's figure of the block is its earliest (minimum) or latest
(maximum) arrival over every path to the port, as the model's arc is. Up to
2.1 it was the arrival of the worst-slack path; in the record run of 2.2 the
worst-slack path to ``fb_tready`` at FF (from the reset synchronizer,
222.90 ps) was not the earliest (from ``u_parser.ready_q``, 217.95 ps),
because the two launch registers share different parts of the clock tree
with the capture reference, and the check failed on that 4.98 ps until the
block's figure was mended. The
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
     - -75.0
     - -75.0
     - -77.9
     - -77.9
     - -76.5
     - -76.5
     - 0.0
   * - ``fb_tvalid``
     - Hold
     - 148.2
     - 148.2
     - 130.4
     - 130.4
     - 125.0
     - 125.0
     - 0.0
   * - ``fb_tdata[0]``
     - Setup
     - -90.4
     - -90.4
     - -87.0
     - -87.0
     - -83.2
     - -83.2
     - 0.0
   * - ``fb_tdata[0]``
     - Hold
     - 160.1
     - 160.1
     - 136.4
     - 136.4
     - 127.0
     - 127.0
     - 0.0
   * - ``fb_tready``
     - Clock to output, max
     - 407.9
     - 407.5
     - 315.5
     - 315.2
     - 266.3
     - 266.1
     - 0.3
   * - ``fb_tready``
     - Clock to output, min
     - 322.2
     - 322.4
     - 253.7
     - 253.8
     - 217.9
     - 217.9
     - 0.2
   * - ``st_tvalid``
     - Clock to output, max
     - 461.9
     - 461.4
     - 352.5
     - 352.0
     - 293.4
     - 293.0
     - 0.6
   * - ``st_tvalid``
     - Clock to output, min
     - 329.7
     - 329.8
     - 250.8
     - 250.9
     - 207.7
     - 207.7
     - 0.1
   * - ``st_tdata[0]``
     - Clock to output, max
     - 366.7
     - 366.3
     - 277.7
     - 277.5
     - 229.8
     - 229.6
     - 0.4
   * - ``st_tdata[0]``
     - Clock to output, min
     - 308.6
     - 308.6
     - 235.9
     - 235.9
     - 195.6
     - 195.7
     - 0.1
   * - ``st_tready``
     - Setup
     - 44.6
     - 44.6
     - 20.7
     - 20.7
     - 7.6
     - 7.6
     - 0.0
   * - ``st_tready``
     - Hold
     - 165.7
     - 165.7
     - 134.8
     - 134.8
     - 117.7
     - 117.7
     - 0.0
   * - ``axil_awvalid``
     - Setup
     - -61.6
     - -61.7
     - -53.0
     - -53.0
     - -47.7
     - -47.7
     - 0.0
   * - ``axil_awvalid``
     - Hold
     - 189.4
     - 189.4
     - 145.2
     - 145.2
     - 122.5
     - 122.5
     - 0.0
   * - ``axil_rvalid``
     - Clock to output, max
     - 425.3
     - 425.3
     - 313.2
     - 313.2
     - 252.4
     - 252.4
     - 0.0
   * - ``axil_rvalid``
     - Clock to output, min
     - 362.6
     - 362.9
     - 270.0
     - 270.1
     - 218.4
     - 218.6
     - 0.3
   * - ``axil_rdata[0]``
     - Clock to output, max
     - 391.8
     - 391.8
     - 287.4
     - 287.4
     - 230.2
     - 230.1
     - 0.1
   * - ``axil_rdata[0]``
     - Clock to output, min
     - 333.2
     - 333.5
     - 247.8
     - 248.1
     - 199.5
     - 199.7
     - 0.3
   * - ``irq``
     - Clock to output, max
     - 416.9
     - 416.8
     - 305.3
     - 305.1
     - 243.2
     - 243.1
     - 0.2
   * - ``irq``
     - Clock to output, min
     - 347.4
     - 347.7
     - 258.8
     - 258.8
     - 209.1
     - 209.2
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
