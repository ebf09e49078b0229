Integration notes
=================

These notes are for the chip that places four Mender-BFA blocks, one for each
80 MHz segment. The block is flat and hardened: a die of 343.764 x 173.880 um
with its signal pins on the west, east and south edges, its supplies on M9
straps, and two clocks that the chip delivers in phase. Every figure below
names the run that made it. The current layout is run bfa24 of release 2.0,
the 1.5 GHz grade (Runs, section Release 2.0), signed off in the whole
sign-off runs of the release (Sign-off runs, section Release 2.0). Figures
that name release 1.0, 1.1 or 1.3 were not taken again.

Release 2.0 keeps the function, the register map with ``ID`` version 2, the
outline, the pins and their order of release 1.3, so the chip's floorplan and
routing to the block stay as they are. Every layer of the block is new, and
the clocks are faster, so take the abstract, netlist, parasitics, timing views
and GDS again and balance the chip's clock to the insertion delay below.
Release 1.3 stays the 1.35 GHz grade.

Views
-----

``make views`` writes every view into ``build/bfa/views`` from the final
database, and ``make views-check`` reads each back with the open tools. The
run record of the views gives their sizes, what the read-back printed, and the
Liberty against the block's own timing at ten ports (Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - File
     - View
     - Target
   * - ``bfa.gds``
     - Merged layout. The sixteen ``fakeram_256x128`` cells are left empty, as
       the platform provides them, so you merge the SRAM layout at the chip.
     - ``make views``
   * - ``bfa.lef``
     - Abstract: die, signal pins on their edges and layers, VDD and VSS on
       their M9 straps, obstructions over M1 to M7 and on the M8 straps
     - ``make views``
   * - ``bfa_slow.lib``, ``bfa_typical.lib``, ``bfa_fast.lib``
     - Timing models of the functional mode, each written in a session with
       only its corner loaded, from constraints without a driving cell
     - ``make views``
   * - ``bfa.v``
     - Final netlist, with fill, decap and tap cells
     - ``make views``
   * - ``bfa_logic.v``
     - Final netlist without fill, decap and tap cells, for chip timing and
       equivalence
     - ``make views``
   * - ``bfa.spef``
     - Parasitics of the final layout, one extraction for every corner
     - ``make views``
   * - ``bfa_func.sdc``, ``bfa_shift.sdc``
     - Constraints of each mode at the block's ports
     - ``make views``
   * - ``accumulators.rpt``, ``accumulators.csv``
     - Lane accumulator and norm sum slack report (below)
     - ``make accumulator-report``

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - M4
     - 247
     - Feedback stream (``fb_*``), AXI4-Lite (``axil_*``) and ``irq``
   * - East
     - M4
     - 143
     - Steering stream (``st_*``)
   * - South
     - M5
     - 37
     - ``core_clk`` (171.9 um from the west edge, the middle), ``cfg_clk``
       beside it, ``core_rst_n``, ``cfg_rst_n``, ``scan_en``, ``scan_in``
       and ``scan_out``
   * - Top
     - M9
     - 2 nets
     - ``VDD`` and ``VSS``, 17 straps each

The interface document lists each port with its width and protocol.

Clocks
------

``core_clk`` runs at 666.7 ps (1.5 GHz) in release 2.0 and at 740.7 ps
(1.35 GHz) in release 1.3. ``cfg_clk`` is ``core_clk`` divided by two
outside the block, exactly twice its period (1,333.4 ps in 2.0), and must
arrive in phase with it: it rises with every second ``core_clk`` edge, and
the block times the two as one synchronous pair. In the shift mode the tester
drives both at 100 MHz from one edge. Both pins lie on the south edge, and
each has its own tree inside the block. The ``cfg_clk`` tree is delayed at
its root so that both arrive at the registers together.

Balance the chip's clock to the insertion delay below, the mean arrival at
the registers from the pin, which is the same in both modes. The figures come
from the clock report (``make check-clocks``) of the record run of release
2.0 on layout bfa24 (the flow's extraction). Release 1.3 had a ``core_clk``
mean of 300.7, 226.7 and 186.1 ps at the slow, typical and fast corners, so a
chip balanced to 1.3 must move its taps to this block by -2.8, -2.5 and
-2.4 ps.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``core_clk``, slow
     - 26,668
     - 283.6
     - 297.9
     - 315.6
     - 32.1
   * - ``cfg_clk``, slow
     - 114
     - 290.3
     - 301.0
     - 307.1
     - 16.7
   * - ``core_clk``, typical
     - 26,668
     - 213.1
     - 224.2
     - 239.2
     - 26.0
   * - ``cfg_clk``, typical
     - 114
     - 212.2
     - 221.2
     - 225.9
     - 13.7
   * - ``core_clk``, fast
     - 26,668
     - 174.3
     - 183.7
     - 197.7
     - 23.3
   * - ``cfg_clk``, fast
     - 114
     - 166.7
     - 175.0
     - 179.2
     - 12.5

The SRAM clocks pass a clock gate each, and the gates are clocked from the
``core_clk`` pin by a tree of their own, ahead of the register mean by at
least 70.4 ps at the fast corner in release 2.0 (118.2 ps at the slow one),
so they need no balancing from the chip.
In the shift mode ``scan_en`` opens the gates and the SRAMs are clocked
every cycle. The block's own check bounds the register skew at 40 ps and the
difference between the two clocks at crossing registers at 35 ps
(Specification, section Clock tree bounds).

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and reach only
a two-flop synchronizer in their own domain. Hold ``core_rst_n`` low for at
least 4 ``core_clk`` cycles and ``cfg_rst_n`` for at least 4 ``cfg_clk``
cycles, or both together for 4 ``cfg_clk`` cycles. A domain is in reset from
the third rising edge of its clock after the pin falls and leaves it at the
second rising edge after the pin rises. The pins are timed as a path of at
most one ``core_clk`` period to the synchronizer, with no hold check.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers (the insertion delay above), not from the
clock pin. A chip path that launches at a register of another block therefore
meets this block's registers at its own arrival plus the budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, both modes
   * - Feedback stream inputs, ``fb_tready``
     - ``core_clk``
     - 400 ps
   * - Steering stream outputs, ``st_tready``
     - ``core_clk``
     - 300 ps
   * - AXI4-Lite and ``irq``
     - ``cfg_clk``
     - 740 ps of 1,333.4 ps
   * - ``scan_in``, ``scan_out`` (shift mode)
     - ``core_clk``, ``cfg_clk`` for chain 15
     - 4 ns of 10 ns

The block was signed off with a BUFx4 driving every input and 4 fF on every
output. Each input is registered next to its pin and each steering output
comes straight from a register behind a port buffer. The handshake inputs
``fb_tvalid`` and ``st_tready`` reach only register D pins, never a clock-gate
enable. At 1.5 GHz, after the 22 ps of setup uncertainty, the budgets leave
244.7 ps inside the block for the feedback stream, 344.7 ps for the steering
stream and 571.4 ps for AXI4-Lite and ``irq``, of which the block keeps 15 ps
unused at the slow corner.

The worst setup slack of each port class at the slow corner in release 2.0,
from ``make path-classes`` on layout bfa24 with the parasitics of its record
run (Runs, section Release 2.0):

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst setup slack at SS (ps)
     - Worst hold slack at FF (ps)
   * - ``fb_tdata``, ``fb_tlast``, ``fb_tuser`` into the pin registers
     - +20.2 in sign-off timing (+23.9 in the class report)
     - +16.5
   * - ``fb_tvalid``, ``st_tready``
     - +33.8
     - +20.1
   * - AXI4-Lite inputs
     - +321.1
     - +11.7
   * - Outputs (``fb_tready``, ``st_*``, AXI4-Lite, ``irq``, ``scan_out``)
     - +67.8
     - +41.4

The hand-off views of release 2.0 time these ports within 0.62 ps of the
routed block at every corner (Hand-off views).

Power
-----

``VDD`` and ``VSS`` are pins on the block's M9 straps (1.6 um, 17 each),
which run north to south over the die. Connect the chip's grid to them from
above. The block's own grid runs M1 and M2 rails, M5 and M6 straps with a
macro grid over the SRAMs, M7 straps that feed M8, and M8 and M9 straps.

The block draws 88.7 mW on the sign-off workload at 1.5 GHz in release 2.0
(record run of layout bfa24; 82.6 mW at 1.35 GHz in release 1.3): 43.0 mW in
the sixteen SRAMs, 11.8 mW in the clock network and 2.36 mW of leakage at the
typical corner. The SRAM figure is an estimate from their Liberty, which sees
each macro clocked on its accesses alone, and the 2.5 mW for every SRAM that
the specification counts. Glitch power is left out.

The static drop inside the block at that power, with the supplies ideal at the
M9 pins, is 1.00% (7.00 mV) on ``VDD`` and 1.03% (7.24 mV) on ``VSS`` in
release 2.0, at clock leaf buffers in the logic band, (242.8, 38.6) um and
(119.8, 43.7) um. Release 1.3 dropped 0.80% and 0.74%. The specification
allows 3% on each rail from the bumps to the cells, so 1.97% of the 3%
remains for the chip's grid and bumps on the worst rail.

Scan
----

Sixteen chains run from ``scan_in[n]`` to ``scan_out[n]``, with ``scan_en``
high for shifting at 100 MHz. Chains 0 to 14 hold ``core_clk`` registers and
chain 15 the ``cfg_clk`` registers, so no chain crosses a clock and no lockup
latch is needed. The four reset synchronizer flip-flops and the unused spare
flip-flops are the only registers outside the chains. Every scan flip-flop
drives its next scan input from its inverted output, so a chain of odd length
inverts. ``scan_en`` also holds every clock gate open.

The lengths below are those of release 1.3 (run bfa17), whose eight
``DROPPED`` flip-flops are spares joined to chains 0 and 1 inside the runs
of their clock leaves. The chains were flushed through the final netlist in
the simulator (``make check-scan``) with these lengths and polarities.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flip-flops)
     - Inverts
   * - 0
     - 1,782
     - no
   * - 1
     - 1,779
     - yes
   * - 2
     - 1,775
     - yes
   * - 3
     - 1,787
     - yes
   * - 4
     - 1,767
     - yes
   * - 5
     - 1,780
     - no
   * - 6
     - 1,781
     - yes
   * - 7
     - 1,784
     - no
   * - 8
     - 1,780
     - no
   * - 9
     - 1,763
     - yes
   * - 10
     - 1,771
     - yes
   * - 11
     - 1,793
     - yes
   * - 12
     - 1,763
     - yes
   * - 13
     - 1,791
     - yes
   * - 14
     - 1,770
     - no
   * - 15
     - 112
     - no

Spare cells
-----------

From release 1.2 the block carries 910 spare cells for your own changes in
metal. They stand in 65 islands of 14 cells, one island at each point of a
12 by 10 grid over the core (pitch 28.3 by 17.0 um) that a placement row
covers: 60 islands in the band below the SRAM row and 5 in the strip east of
it. Each island holds two rows of cells, all LVT. In release 2.0 every spare
stands at the place, in the orientation and of the kind that it had in
release 1.2 (the final DEFs of layout runs bfa24 and bfa14 compared), and all
910 are free.

The map of release 2.0 gives the lower left corner of each island's TIELO
(um). The island's other cells lie within 3 um of it, in its row and the row
above.

.. list-table::
   :header-rows: 1

   * - Rows
     - Columns
     - Place
   * - 0 to 4
     - 00 to 11
     - x = 16.79, 45.09, 73.39, 100.28, 129.92, 158.22, 186.52, 214.81,
       243.11, 271.35, 299.65, 329.29 for columns 00 to 11; y = 10.26, 27.27,
       44.28, 61.29, 78.30 for rows 0 to 4
   * - 5 to 9
     - 11
     - x = 327.94; y = 95.04, 112.05, 129.06, 146.07, 163.08

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Kind (name ending)
     - Cell
     - Typical use
   * - ``nand2``, ``nor2``, ``inv``
     - NAND2x1, NOR2x1, INVx1
     - decodes and inversions; NAND2 or NOR2 with both inputs joined is an inverter
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - AND-OR and OR-AND terms; with inputs paired they act as NOR2 or NAND2
   * - ``xor2``, ``xnor2``
     - XOR2x1, XNOR2x1
     - counters, compares, parity
   * - ``ao222``
     - AO222x2
     - a 2:1 mux with the inverter, an AND2 or an OR2 with the unused inputs left low
   * - ``buf``, ``delay``
     - BUFx2, HB2xp67
     - a long new net, a hold fix
   * - ``flop0``, ``flop1``
     - SDFHx1
     - new registers, the design's own scan flip-flop
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1
     - constants; the TIELO holds the island's unused inputs

Every spare is named ``spare_r<row>c<column>_<kind>``, with the grid row
counted from the south (0 to 9) and the column from the west (00 to 11), for
example ``spare_r2c05_xor2``. No other instance name begins with ``spare_``.
The final DEF gives each spare's place, and every spare is FIXED. Every input
of an unused spare sits on the net ``spare_r<row>c<column>_tie``, driven by the
island's TIELO, so an unused spare flip-flop has its clock, data, scan input
and scan enable low and stands outside the chains and off the clock trees.
Every output is open. The spare gates carry dont_touch in the database; the
flip-flops do not, because the tree builder stops on a register that carries
it.

The version field of ``ID`` ([15:8]) comes from eight tie cells
``u_cfg.u_revision.g_bit[i].*.u_tie``, each on its own net to the read mux, so
a new revision is set by moving a bit's load to a tie cell of the other kind.

Metal-only changes
------------------

Release 1.3 was made in metal on release 1.2 (Runs, section Release 1.3), and
a later change on release 2.0 takes the same form:

1. The frozen design stays as it is. Its RTL, constraints and scripts are not
   edited, so that ``make final`` rebuilds its final layout, which is the
   start of the change.
2. The RTL change, and any test change, is a patch in ``eco/`` that make
   applies to a copy of the sources. Write it in a form that spare cells can
   build: new registers go on the free clock, with their enable and clear in
   the D logic, because most clock leaves near any unit are behind a clock
   gate.
3. The ECO is a script on the final layout built from the procedures of
   ``flow/spare_eco.tcl``: take the nearest free spares of a fitting kind,
   leave unused inputs on the island's tie, clock each new flip-flop from a
   ``core_clk`` leaf that only buffers feed from the pin, join it to the scan
   chain between two registers of that leaf, and route only the touched nets
   again. Add, remove, move or resize no instance. ``make spare-eco-trial``
   shows the procedures on the 2.0 layout: a parity flip-flop on two spares,
   eight nets routed again, no router violation.
4. The change has its own sign-off configuration with the same limits, its
   own targets and a ``[frozen]`` table that holds the base layers, pins, pin
   order and outline of the final layout of 2.0, and it is signed off whole,
   with the equivalence check against the patched RTL.

A change in metal keeps the block's LEF, so the chip's floorplan and routing
stay as they are. The timing views, netlist, parasitics and GDS change, so take
them all again from the changed layout.

SRAM model
----------

The ``fakeram_256x128`` Liberty has a typical corner only, and the block
uses it at every corner with a 10% derate on its delays and setup checks
(0.90 early, 1.10 late). Its hold requirement of 50 ps at every corner is met
by clocking the SRAMs ahead of the registers. Every figure on a path that
touches an SRAM is therefore an estimate: the read data paths, the address,
enable and write data paths and the SRAM clock lead. The sign-off command
marks them so. None of the port timing in the views record passes an SRAM.

Margins for chip timing
-----------------------

The chip times the four blocks flat, where hold inside a block reads 4 to
6 ps worse than the block alone. The block therefore keeps at least 6 ps of
hold slack at the fast corner and 15 ps of setup slack at the slow corner
(Specification, section Margins for chip timing).

.. list-table::
   :header-rows: 1

   * - Slack at sign-off (ps)
     - SS
     - TT
     - FF
   * - Setup, functional mode
     - +20.2
     - +90.5
     - +125.5
   * - Setup, shift mode
     - +621.7
     - +635.7
     - +644.2
   * - Hold, both modes
     - +24.2
     - +14.5
     - +9.3

These are the sign-off command's figures on its own extraction for layout run
bfa24 of release 2.0, in the record run (Sign-off runs, section Release 2.0).
Of the 9.3 ps of hold at FF, 3.3 ps are left over after the 6 ps that flat
timing may take, and of the 20.2 ps of setup at SS, 5.2 ps are left after the
15 ps kept for the chip.

Accumulator slack report
------------------------

The report covers every register of the block that feeds itself in one
cycle. Each of the eight lanes holds two accumulators, and the norm stage of
each engine holds the sum of squares:

.. list-table::
   :header-rows: 1
   :widths: 25 20 10 45

   * - Register
     - Count
     - Bits
     - Loop
   * - ``acc_re_q``, ``acc_im_q``
     - 8 for each engine
     - 28
     - Clear-or-load select and saturating add
   * - ``norm_q``
     - 1 for each engine
     - 27
     - Select of zero on the first element, and add of the two squares

The report gives the slack of these eighteen registers on the extracted layout,
at every corner, and confirms that each one is still a single register stage.
You make it with::

    make accumulator-report THREADS=4

The target times the functional mode for setup and hold and the shift mode for
hold, at the slow, typical and fast corners. Each mode and corner is timed in
an openroad session of its own, in which only that corner's Liberty is loaded
and the SPEF is read, so that no figure mixes corners. The sessions run on one
thread each, THREADS of them at a time, and a session takes four to six
minutes. Most of that time goes into reading the SPEF and into the first full
timing update. The layout is ``6_final.def`` with ``6_final.spef`` of the build. You
can name others with ACC_DEF and ACC_SPEF, or give each corner its own SPEF
with ACC_SPEF_slow, ACC_SPEF_typical and ACC_SPEF_fast.

A session reads the SPEF before the constraints and marks the clock tree as
built, so that the port budgets count from the mean clock arrival, as they do
at sign-off. This matters for the report because the scan inputs start
paths to the first bit of some scan chains. Clocks are propagated, and the
uncertainties and derates are those of the functional and shift constraints,
with nothing added. The report lists the derates as the timer holds them.

In the shift mode a session moves the case analysis from the ``scan_en`` port
to the SE pins of the scan flip-flops. The timer drops the clock gates' CLK to
GCLK arc when their SE pin is held constant, and the norm sums, like every
register behind a clock gate, would then have no clock. Each flip-flop still
takes SI, and the gate enables are data, so no clock arrival changes.

The results are written to ``build/checks/accumulators``: the report as text
(``accumulators.rpt``) and as CSV (``accumulators.csv``), and a result file and
log for each session (``func-slow.tsv``, ``func-slow.log`` and so on). A
session is run again only when its DEF, SPEF, constraints, Liberty or script
have changed, so ``make check-accumulators`` after the report reuses its
sessions and only merges them again.

Figures
~~~~~~~

The text report holds one table for each check below. Each table has a row for
each register, named by its hierarchy (for example
``g_engine[0].u_engine.g_lane[1].u_lane.acc_re_q`` or
``g_engine[1].u_engine.u_norm.norm_q``), and a column pair for each corner. The
accumulators come first and the norm sums follow under a heading of their own.
Slack is given in ps, to 0.1 ps in the text and to 0.001 ps in the CSV.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Table
     - Column
     - Slack covered
   * - Functional setup
     - all
     - Worst setup slack of every path that ends at a bit of the register:
       its own loop, the scan input (SI) of each bit, and for an accumulator
       the product sum, the load operand and the clear and load controls, or
       for a norm sum the two squares and the first-element control
   * -
     - loop
     - Worst setup slack of the paths from the register's own bits to its own
       bits
   * - Functional hold
     - all, loop
     - As for setup, with hold checks
   * - Shift hold
     - all, loop
     - As for functional hold, with ``scan_en`` held at 1

The scan input of each bit is timed in both modes, as at sign-off, and the
worst hold path of most registers ends there. The text report closes with the
worst figure of each table at each corner, for the accumulators and for the
norm sums apart, together with the start and end of its path.

The register stage table gives two counts for each register, beside the width
of its kind. The count of bits is the number of flip-flops named
``acc_re_q[n]``, ``acc_im_q[n]`` or ``norm_q[n]``, which must equal the width
in the table above, with n running from 0 up. The count of closed bits is the
number of those bits whose D input is reached from their own clock pin through
combinational logic alone. A register that is split, retimed or renamed, or
that has a pipeline register inside its loop, fails one of the two counts.

The CSV file has one row per register, with the columns ``register``, ``kind``
(``accumulator`` or ``norm sum``), ``bits`` and ``closed``, followed by one
column per corner, table and scope, such as ``slow_func_setup_all_ps`` or
``fast_shift_hold_loop_ps``.

Verdict
~~~~~~~

The last line of the report reads ``Accumulators: 16 accumulators, 2 norm
sums, 6 of 6 sessions, 0 failures`` when everything passes. Each failure is
printed on a line that starts with ``FAIL`` and names the session, and the
target then exits with status 1. A failure is any of the following:

- negative slack in any figure,
- a register with other than the bits of its kind, or a bit that does not
  close on itself,
- a register without a path in one of the figures, or a count of either kind
  other than the table above gives for the block's two engines,
- a session that has no result, whose result ends early, or whose timer holds
  no derate.

``make check-accumulators`` runs the same report and passes only on the
line above. ``make check-accumulators-fault`` shows that it fails on a copy of
the DEF in which bit 7 of ``acc_im_q`` in lane 1 and bit 5 of ``norm_q`` of each
engine are renamed, on a missing session and on a result with negative slack.

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``make accumulator-compare`` times the accumulators and norm sums again with
the SPEF that the sign-off command extracted for each corner, and compares
every figure with the worst endpoint slack of the register's D and SI pins in
the sign-off timing of the same mode and corner. It fails where a functional
figure differs by more than 1 ps, and ``make accumulator-compare-fault`` shows
it failing on two figures moved by 2 ps (one accumulator and one norm sum) and
on a missing session. ``make signoff`` runs both once the sign-off command
ends. The record run of release 2.0 covered the accumulators alone, and every
functional figure of the 96 agreed to 0.000 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, report = sign-off (ps)
     - Hold, report = sign-off (ps)
   * - functional, slow
     - 47.938
     - 32.978
   * - functional, typical
     - 219.301
     - 20.157
   * - functional, fast
     - 309.215
     - 13.579

In the shift mode the report read up to 25.7 ps more setup and 3.3 ps more
hold than sign-off in that run, on the lane 2 and lane 0 accumulators of
engine 0 (release 1.1: 17.4 and 4.9 ps). The sign-off
command times the clock gates from its own copy of the cell Liberty without
the ``when`` condition on the falling CLK to GCLK arc, and in release 1.1 the
lane stages that feed the accumulators hang behind clock gates, so in the
shift mode the report can read more slack than sign-off. That is why only
the functional mode must agree. Since the norm sums joined the report, a
shift session holds ``scan_en`` at the flip-flops alone, as described above,
so the report clocks the registers behind the gates as well. On the layout of
the record run, every shift figure then agreed with sign-off within 0.001 ps,
and the functional figures of the norm sums agreed to 0.000 ps (setup
+34.874 ps at SS, hold +12.548 ps at FF). The shift figures are still shown,
not required. With the flow's own ``6_final.spef`` the report
reads a few ps less setup at the slow corner (43.5 against 47.9 ps in release
2.0), because sign-off extracts the layout again with its own via resistances.

What was checked and what was not
---------------------------------

Checked, on the layout of release 2.0:

- The whole sign-off command with ``--record`` and with ``--release``
  (Sign-off runs, section Release 2.0):
  bench, coverage and mutants on the RTL, the bench on the synthesized and
  final netlists, equivalence and RTL checks, crossings, placement, grid,
  routing, power, static IR drop, DRC on the windows that the command samples,
  LVS by tracing the GDS to the cells' pins, and setup, hold, slew,
  capacitance and port skew in both modes at every corner.
- The project's own checks in ``make signoff``: scan flush of all sixteen
  chains on the final netlist, the floorplan and the chains' clock leaf order,
  the lane accumulator report and its agreement with the sign-off timing, the
  clock tree bounds, the SLVT share, the four-state outputs after reset and
  the equivalence of the routed netlist, the SRAM stale-read assertion and the
  ``FLUSH`` case and edge bench, and the spare cell ECO trial, each with a
  fault target that was seen to fail.
- The views, read back with the open tools, and the Liberty against the
  block's own timing at ten ports within 2 ps.

Not checked:

- The SRAM's timing at the slow and fast corners, which has no view; those
  figures are estimates.
- Flat timing of four blocks in a chip, which is the chip's. The margins
  above are for it.
- The shift mode in the Liberty views, which cover the functional mode only,
  and the shift-mode read-back of the gated registers, which the open timer
  cannot clock with ``scan_en`` held (the views record says so).
- The accumulator report's agreement with sign-off in the shift mode is
  shown, not required, for the reason given above.
- The GDS against a DRC deck outside the sampled windows, and device-level
  LVS, for which ASAP7 has no deck.
- Glitch power, and power at corners other than the typical one.
