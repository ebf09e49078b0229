Hand-off views
==============

The block is handed to the chip as the views below. ``make views`` writes
them from the final database of the layout in ``OUT`` (``build/bfa`` by
default) into ``$(OUT)/views``, and ``make views-check`` reads each of them
back with the open tools. The views of this record come from layout run
bfa24 (Runs, section Release 2.0), the layout of release 2.0, and were
written by ``make signoff`` in the record run of that release (Sign-off
runs, section Release 2.0). After a new layout you renew the record with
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
     - 165,577,658
   * - ``bfa.lef``
     - Abstract: die, pins, obstructions
     - 67,703
   * - ``bfa.v``
     - Final netlist
     - 34,145,953
   * - ``bfa_logic.v``
     - Final netlist without the 20 tap, filler and decap masters
     - 29,627,831
   * - ``bfa.spef``
     - Parasitics of the final layout, one extraction for every corner
     - 141,576,507
   * - ``bfa_func.sdc``
     - Functional constraints at the block's ports
     - 4,246
   * - ``bfa_shift.sdc``
     - Scan shift constraints at the block's ports
     - 4,052
   * - ``bfa_slow.lib``
     - Timing model, SS, functional mode
     - 1,166,831
   * - ``bfa_typical.lib``
     - Timing model, TT, functional mode
     - 1,187,420
   * - ``bfa_fast.lib``
     - Timing model, FF, functional mode
     - 1,145,708

The 16 SRAM instances are empty cells (``fakeram_256x128``) in the GDS,
because the platform provides the SRAM as an abstract and a timing view only.
Their layout must be merged at the chip.

The abstract is 343.764 x 173.880 um. Each of the 427 signal pins lies on the
die edge on the layer of the layout's own pin (M4 or M5), and the two supply
pins are the M9 straps. M1 to M7 carry the block's routing across the whole
die, so each of them is obstructed by one rectangle over the die. M8 is
obstructed only where its 16 straps lie, which leaves the chip's router the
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
     - ``g_engine[0].u_engine.g_lane[2].u_lane.g_product[3].u_multiply.part_q[0][7]$_DFF_P_/CLK``
   * - ``cfg_clk``
     - ``u_cfg.rdata_q[1]$_DFFE_PP_/CLK``

The block's own files choose the register again in each session, which
moved the port slack of the same layout by up to 3.7 ps between two timings
(Runs, section Release 2.0).

Each Liberty view is written in a session of its own with only its corner's
Liberty loaded, from the functional constraints without
``set_driving_cell`` and with the SPEF read. The SRAM's typical view, derated
by 10% as in the block's constraints, stands in at every corner, so a model
arc through an SRAM is an estimate. The model's arcs count from the clock
pin and contain the block's own clock tree, whose insertion delay the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give (134.2 ps and
295.2 ps for a rising ``core_clk`` at zero slew in ``bfa_slow.lib``). When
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

   Views: die 343.764 x 173.880 um in the abstract, 343.764 x 173.880 um in the DEF
   Views: 429 pins in the abstract (427 signal, 2 supply), 429 in the DEF
   Views: obstructions LVTN 1, LVTP 1, SLVTN 1, SLVTP 1, M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1, M8 16
   Views: func, 1127 drivers without parasitics, 0 of them with loads
   Views: func, 0 unconstrained endpoints
   Views: func, typical worst setup slack 90.8 ps at u_parser.pin_data_q[49]$_DFF_P_/D
   Views: func, typical worst hold slack 14.6 ps at g_engine[0].u_engine.out_q[89]$_DFF_P_/SI
   Views: slow Liberty has all 427 port bits of the netlist
   Compare: PASS, largest difference 0.62 ps (st_tvalid output_max, slow), limit 2.0 ps

The comparison prints its verdict on the terminal, which the record run did
not keep. The last line was printed again by ``scripts/compare_views.tcl``
from the port timing files of the record run, with the same 2.0 ps limit.

The 1,127 drivers without parasitics drive nothing, and the extraction writes
no net for them. ``report_parasitic_annotation`` on these views lists them as
845 outputs of the spare cells, 192 SRAM read-data bits that nothing reads
(``rd_out[116]`` to ``rd_out[127]`` of each SRAM) and 90 unused full-adder
outputs. The slack lines are the typical corner only and show that the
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
   * - Drivers without parasitics
     - 365
     - 1,127
   * - Functional worst setup slack, typical (ps)
     - 121.0
     - 90.8
   * - Functional worst hold slack, typical (ps)
     - 14.9
     - 14.6
   * - Clock gates in shift
     - 250
     - 331
   * - Shift endpoints untimed behind the clock gates
     - 31,956
     - 41,398
   * - Largest difference of Liberty and block (ps)
     - 0.62 (``fb_tready``)
     - 0.62 (``st_tvalid``)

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
     - "Compare: FAIL, largest difference 10.62 ps (st_tvalid output_max,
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
at most 0.62 ps and fits the load. The tables are indexed at the port's own
pin capacitance (0.40 fF for ``st_tvalid``) and at fixed loads above it, and
the 4.40 fF of the pin and the 4 fF ``set_load`` is interpolated linearly
between two of them, while the block's delay calculation takes the load
exactly. The late falling arc of ``st_tvalid`` in ``bfa_slow.lib`` reads
479.56 ps at 0.40 fF and 490.86 ps at 5.76 fF for a clock of zero slew. That
gives 488.0 ps at 4.40 fF and 512.4 ps with the 1.05 late derate, the model's
figure in the table, against 511.8 ps of the block. The comparison marks a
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
     - -115.6
     - -115.6
     - -98.2
     - -98.2
     - -86.9
     - -86.9
     - 0.0
   * - ``fb_tvalid``
     - Hold
     - 203.0
     - 203.0
     - 162.1
     - 162.1
     - 138.4
     - 138.4
     - 0.0
   * - ``fb_tdata[0]``
     - Setup
     - -123.0
     - -123.0
     - -101.2
     - -101.2
     - -88.0
     - -88.0
     - 0.0
   * - ``fb_tdata[0]``
     - Hold
     - 202.8
     - 202.8
     - 161.1
     - 161.1
     - 137.2
     - 137.2
     - 0.0
   * - ``fb_tready``
     - Clock to output, max
     - 461.7
     - 461.1
     - 353.5
     - 353.2
     - 294.2
     - 293.9
     - 0.6
   * - ``fb_tready``
     - Clock to output, min
     - 345.6
     - 345.8
     - 262.2
     - 262.3
     - 215.8
     - 216.0
     - 0.2
   * - ``st_tvalid``
     - Clock to output, max
     - 512.4
     - 511.8
     - 385.1
     - 384.6
     - 313.7
     - 313.4
     - 0.6
   * - ``st_tvalid``
     - Clock to output, min
     - 360.7
     - 360.8
     - 270.4
     - 270.5
     - 219.7
     - 219.8
     - 0.1
   * - ``st_tdata[0]``
     - Clock to output, max
     - 417.8
     - 417.2
     - 311.3
     - 310.9
     - 251.6
     - 251.2
     - 0.6
   * - ``st_tdata[0]``
     - Clock to output, min
     - 352.1
     - 352.2
     - 264.3
     - 264.5
     - 214.9
     - 215.0
     - 0.2
   * - ``st_tready``
     - Setup
     - 16.2
     - 16.2
     - -0.0
     - -0.0
     - -7.4
     - -7.4
     - 0.0
   * - ``st_tready``
     - Hold
     - 172.0
     - 172.0
     - 135.8
     - 135.8
     - 119.4
     - 119.4
     - 0.0
   * - ``axil_awvalid``
     - Setup
     - -98.1
     - -98.1
     - -75.4
     - -75.4
     - -60.3
     - -60.3
     - 0.0
   * - ``axil_awvalid``
     - Hold
     - 241.8
     - 241.8
     - 179.5
     - 179.5
     - 141.7
     - 141.7
     - 0.0
   * - ``axil_rvalid``
     - Clock to output, max
     - 507.1
     - 506.9
     - 370.6
     - 370.3
     - 291.6
     - 291.6
     - 0.3
   * - ``axil_rvalid``
     - Clock to output, min
     - 406.2
     - 406.4
     - 295.3
     - 295.6
     - 231.9
     - 232.1
     - 0.2
   * - ``axil_rdata[0]``
     - Clock to output, max
     - 488.2
     - 488.2
     - 351.2
     - 350.9
     - 271.9
     - 271.9
     - 0.3
   * - ``axil_rdata[0]``
     - Clock to output, min
     - 418.2
     - 418.5
     - 304.2
     - 304.5
     - 237.7
     - 237.9
     - 0.3
   * - ``irq``
     - Clock to output, max
     - 492.8
     - 492.9
     - 358.7
     - 358.1
     - 280.4
     - 280.4
     - 0.6
   * - ``irq``
     - Clock to output, min
     - 395.9
     - 396.0
     - 287.2
     - 287.2
     - 222.9
     - 223.0
     - 0.1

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

   Views: shift, 41398 unconstrained endpoints
   Views: shift, 331 clock gates with 23473 registers and gates behind them
   Views: shift, untimed: 39002 endpoints on gated registers
   Views: shift, untimed: 188 port endpoints off the gated registers
   Views: shift, untimed: 224 register endpoints off the gated registers
   Views: shift, untimed: 1984 SRAM endpoints off the gated registers
   Views: shift, none of the 2396 untimed endpoints off the gated registers has an arrival
   Views: shift, typical worst setup slack 635.6 ps at u_core_reset_sync.sync_q[0]$_DFF_P_/D
   Views: shift, typical worst hold slack 16.8 ps at g_engine[1].u_engine.side_user_q[0]$_DFF_P_/SI

Because every input but the two resets has a delay, the 2,396 untimed
endpoints without an arrival are fed only from gated registers or from
constants (a tied SRAM write-data bit, for example). The 188 port endpoints
among them are outputs: ``axil_rdata``, ``st_tdata``, ``st_tuser``,
``st_tlast`` and ``scan_out[1]`` to ``scan_out[15]``, as
``check_setup -unconstrained_endpoints`` lists them on these views. The scan
chain links through the gated registers are therefore not timed in shift by
this read-back, and a chip team that times the shift view with the open timer
meets the same limit.

Run
---

In the record run of release 2.0, ``make signoff`` ran ``make views``,
``make views-check`` and ``make views-check-fault`` at four threads beside
the sign-off command. The views and the files of their read-back and fault
target are dated 23:24 to 23:27, within the run's 23:07 to 00:03. The shift
read-back ended on::

   Views: shift netlist and parasitics PASS, constraints read with 41398 endpoints untimed behind the clock gates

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
terminal lines of the record run (the ``Compare:`` verdict and the closing
``views-check:`` line) were not kept. The split of the drivers without
parasitics and the list of the untimed shift ports come from a separate
reading of the same views with the typical Liberty, not from the logs of the
record run.
