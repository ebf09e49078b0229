Integration notes
=================

These notes are for the chip that places four Mender-BFA blocks, one for each
80 MHz segment. The block is flat and hardened: a die of 330.0 x 165.0 um
with its signal pins on the west, east and south edges, its supplies on M9
straps, and two clocks that the chip delivers in phase. Every figure below
names the run that made it. The current layout is run bfa22 of release 2.2,
release 2.1 with its clock trees and hold repair rebuilt (Runs, section
Release 2.2), signed off in the whole sign-off runs of the release (Sign-off
runs, section Release 2.2). Figures that name an earlier release were not
taken again.

Release 2.2 keeps the RTL, die, pins, clocks and budgets of release 2.1.
Its ``core_clk`` tree is 42.2 ps shorter at the slow corner and 7.0 ps at the
fast one, so move the chip's clock taps to the insertion delays of section
Clocks, and take the netlist, parasitics, timing views and GDS again.

Release 2.1 keeps the function, the register map with ``ID`` version 2, the
clocks and the budgets of release 2.0, and fits the block into the slot of
330.0 x 165.0 um that the chip's next floorplan gives each block (2.0:
343.764 x 173.880 um). The pins keep their edges but stand at new positions,
in a written order: each interface together and each bus in bit order. Every
layer of the block is new, so take the abstract, netlist, parasitics, timing
views and GDS again, route to the new pin positions and balance the chip's
clock to the insertion delay below. Release 2.0 stays the 1.5 GHz grade in
the outline of 1.0 to 2.0.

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
     - ``core_clk`` (165.0 um from the west edge, the middle), ``cfg_clk``
       near the west end, ``core_rst_n``, ``cfg_rst_n``, ``scan_en``,
       ``scan_in`` and ``scan_out``
   * - Top
     - M9
     - 2 nets
     - ``VDD`` and ``VSS``, 15 straps each

The interface document lists each port with its width and protocol. In
release 2.1 the side pins stand in this order from the south, each on an M4
track, every bus from bit 0 upward at one pitch (y of the pin's centre, um,
from the die's south edge):

.. list-table::
   :header-rows: 1

   * - Edge, pitch
     - Ports, from the south
     - y of the first and last pin (um)
   * - West, 0.288 um
     - ``irq``
     - 3.516
   * -
     - ``axil_rready``, ``axil_rvalid``, ``axil_rresp[1:0]``,
       ``axil_rdata[31:0]``
     - 4.956 to 15.036
   * -
     - ``axil_arready``, ``axil_arvalid``, ``axil_araddr[7:0]``
     - 15.324 to 17.916
   * -
     - ``axil_bready``, ``axil_bvalid``, ``axil_bresp[1:0]``
     - 18.204 to 19.068
   * -
     - ``axil_wready``, ``axil_wvalid``, ``axil_wstrb[3:0]``,
       ``axil_wdata[31:0]``
     - 19.356 to 30.012
   * -
     - ``axil_awready``, ``axil_awvalid``, ``axil_awaddr[7:0]``
     - 30.300 to 32.892
   * -
     - ``fb_tready``, ``fb_tvalid``, ``fb_tlast``, ``fb_tuser``,
       ``fb_tkeep[15:0]``, ``fb_tdata[127:0]``
     - 34.332 to 76.668 (``fb_tdata[0]`` at 40.092)
   * - East, 0.480 um
     - ``st_tready``, ``st_tvalid``, ``st_tlast``, ``st_tuser[11:0]``,
       ``st_tdata[127:0]``
     - 6.012 to 74.172 (``st_tdata[0]`` at 13.212)

A gap of four pitches separates ``irq``, AXI4-Lite and the feedback stream.
The final DEF and the LEF abstract give every pin's place.

Clocks
------

``core_clk`` runs at 666.7 ps (1.5 GHz) in releases 2.0 and 2.1 and at 740.7 ps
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
2.2 on layout bfa22 (the flow's extraction).

Release 2.2 is not a drop-in replacement for 2.1 at the chip's clock: its
``core_clk`` tree is shorter by 42.2 ps at the slow corner, 20.7 ps at the
typical and 7.0 ps at the fast one (2.1: 298.8, 219.2 and 174.7 ps), and
``cfg_clk`` by 39.9, 25.4 and 15.7 ps (2.1: 293.5, 216.5 and 172.0 ps). The
port budgets below count from the mean register arrival, so a chip still
balanced to 2.1 would clock this block's registers that much early: the
feedback stream's 400 ps outside would shrink by 42 ps at SS, hold at the
precoder would lose 7.0 ps at FF and hold on the AXI4-Lite outputs 15.7 ps,
against the 6 ps kept. Move the
taps of each block to the figures below at each corner, and take the rebuilt
Liberty, which carries them.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - Mean, change from 2.1 (ps)
   * - ``core_clk``, slow
     - 26,668
     - 243.8
     - 256.6
     - 267.3
     - 23.5
     - -42.2
   * - ``cfg_clk``, slow
     - 114
     - 251.4
     - 253.6
     - 255.9
     - 4.5
     - -39.9
   * - ``core_clk``, typical
     - 26,668
     - 186.3
     - 198.5
     - 205.8
     - 19.5
     - -20.7
   * - ``cfg_clk``, typical
     - 114
     - 190.0
     - 191.1
     - 192.7
     - 2.7
     - -25.4
   * - ``core_clk``, fast
     - 26,668
     - 156.1
     - 167.7
     - 176.4
     - 20.3
     - -7.0
   * - ``cfg_clk``, fast
     - 114
     - 155.2
     - 156.3
     - 157.5
     - 2.3
     - -15.7

The SRAM clocks pass a clock gate each, and the gates are clocked from the
``core_clk`` pin by a tree of their own, ahead of the register mean by at
least 56.6 ps at the fast corner in release 2.2 (67.6 ps at the typical and
88.3 ps at the slow one; 2.1: 65.6 ps at the fast and 126.1 ps at the slow
corner), so they need no balancing from the chip. The sixteen SRAM clock pins
arrive within 1.6 ps of each other (109.5 to 111.1 ps at the fast corner).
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

The worst setup slack of each port class at the slow corner and hold slack at
the fast corner in release 2.2, from ``make path-classes`` on layout bfa22
with the parasitics of its record run and the reference registers that
sign-off named for each corner (Runs, section Release 2.2):

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst setup slack at SS (ps)
     - Worst hold slack at FF (ps)
   * - ``fb_tdata``, ``fb_tlast``, ``fb_tuser`` into the pin registers
     - +49.3 (release 2.1: +31.1)
     - +9.1 (+16.1)
   * - ``fb_tvalid``, ``st_tready``
     - +48.2 (+40.5)
     - +13.0 (+21.2)
   * - AXI4-Lite inputs
     - +344.7 (+266.1)
     - +9.3 (+9.4)
   * - Outputs (``fb_tready``, ``st_*``, AXI4-Lite, ``irq``, ``scan_out``)
     - +79.1 (+86.9)
     - +36.5 (+38.9)

These count from the block's own mean arrival, so they hold once the chip's
taps follow the insertion delays of section Clocks. Port hold is lower than
in 2.1 because the ECO takes out the hold cells that the margin does not
need; every port class keeps more than the 6 ps kept for the chip. The
hand-off views of release 2.2 time the sample ports within 0.58 ps of the
routed block at every corner (Hand-off views).

Power
-----

``VDD`` and ``VSS`` are pins on the block's M9 straps (1.6 um, 15 each),
which run north to south over the die. Connect the chip's grid to them from
above. The block's own grid runs M1 and M2 rails, M5 and M6 straps with a
macro grid over the SRAMs, M7 straps that feed M8, and M8 and M9 straps.

The block draws 87.2 mW on the sign-off workload at 1.5 GHz in release 2.2
(record run of layout bfa22; 90.2 mW in release 2.1): 43.0 mW in the sixteen
SRAMs, 10.0 mW in the clock network (2.1: 12.2 mW) and 2.41 mW of leakage at
the typical corner. The SRAM figure is an estimate from their Liberty, which
sees each macro clocked on its accesses alone, and the 2.5 mW for every SRAM
that the specification counts. Glitch power is left out.

The static drop inside the block at that power, with the supplies ideal at the
M9 pins, is 0.99% (6.93 mV) on ``VDD`` and 1.06% (7.43 mV) on ``VSS`` in
release 2.2. Release 2.1 dropped 1.03% and 1.05%. The specification allows 3%
on each rail from the bumps to the cells, so 1.94% of the 3% remains for the
chip's grid and bumps on the worst rail.

Scan
----

Sixteen chains run from ``scan_in[n]`` to ``scan_out[n]``, with ``scan_en``
high for shifting at 100 MHz. Chains 0 to 14 hold ``core_clk`` registers and
chain 15 the ``cfg_clk`` registers, so no chain crosses a clock and no lockup
latch is needed. The four reset synchronizer flip-flops and the unused spare
flip-flops are the only registers outside the chains. Every scan flip-flop
drives its next scan input from its inverted output, so a chain of odd length
inverts. ``scan_en`` also holds every clock gate open.

The lengths below are those of release 2.2 (run bfa22); the chains are
stitched again by clock leaf after each tree, so they differ from 2.1's. The
chains were flushed through the final netlist in the simulator (``make
check-scan``) with these lengths and polarities.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flip-flops)
     - Inverts
   * - 0
     - 1,768
     - no
   * - 1
     - 1,779
     - yes
   * - 2
     - 1,779
     - yes
   * - 3
     - 1,788
     - no
   * - 4
     - 1,770
     - no
   * - 5
     - 1,793
     - yes
   * - 6
     - 1,764
     - no
   * - 7
     - 1,779
     - yes
   * - 8
     - 1,789
     - yes
   * - 9
     - 1,776
     - no
   * - 10
     - 1,784
     - no
   * - 11
     - 1,763
     - yes
   * - 12
     - 1,771
     - yes
   * - 13
     - 1,785
     - yes
   * - 14
     - 1,778
     - no
   * - 15
     - 112
     - no

Spare cells
-----------

From release 1.2 the block carries 910 spare cells for your own changes in
metal. They stand in 65 islands of 14 cells, one island at each point of a
12 by 10 grid over the core that a placement row covers: 60 islands in the
band below the SRAM row and 5 in the strip east of it. Each island holds two
rows of cells, all LVT. On the 2.1 core the grid's pitch is 27.1 by 16.1 um
(28.3 by 17.0 um in 1.2 to 2.0), so every island has a new place, and all
910 spares are free.

The map of releases 2.1 and 2.2, whose placements are the same, gives the
lower left corner of each island's TIELO
(um). The island's other cells lie within 3 um of it, in its row and the row
above.

.. list-table::
   :header-rows: 1

   * - Rows
     - Columns
     - Place
   * - 0 to 4
     - 00 to 11
     - x = 16.20, 43.36, 70.47, 97.63, 124.79, 150.17, 179.60, 206.17,
       233.33, 260.50, 287.60, 314.77 for columns 00 to 11; y = 9.99, 25.92,
       42.12, 58.32, 74.25 for rows 0 to 4
   * - 5 to 9
     - 11
     - x = 314.77; y = 90.45, 106.38, 122.58, 138.78, 154.71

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
a later change on release 2.1 takes the same form:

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
   shows the procedures on the 2.1 layout: a parity flip-flop on two spares,
   eight nets routed again, no router violation.
4. The change has its own sign-off configuration with the same limits, its
   own targets and a ``[frozen]`` table that holds the base layers, pins, pin
   order and outline of the final layout of 2.1, and it is signed off whole,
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
     - +38.1
     - +111.9
     - +143.2
   * - Setup, shift mode
     - +623.9
     - +637.8
     - +645.9
   * - Hold, both modes
     - +19.5
     - +14.0
     - +7.8

These are the sign-off command's figures on its own extraction for layout run
bfa22 of release 2.2, in the record run (Sign-off runs, section Release 2.2).
Of the 7.8 ps of hold at FF, 1.8 ps are left over after the 6 ps that flat
timing may take, and of the 38.1 ps of setup at SS, 23.1 ps are left after the
15 ps kept for the chip. Release 2.1 had +9.2 ps and +31.1 ps.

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
the sign-off timing of the same mode and corner. It fails where a figure of
either mode differs by more than 1 ps, and ``make accumulator-compare-fault``
shows it failing on two figures moved by 2 ps (one accumulator and one norm
sum) and on a missing session. ``make signoff`` runs both once the sign-off
command ends. In the record run of release 2.2 two shift figures of one
accumulator were 1.2 ps (setup at SS) and 2.4 ps (hold at FF) apart, on the
path from ``scan_in[2]``, because the report's shift session picked its own
reference register for the port budgets. The report now takes sign-off's
reference registers of each mode and corner (commit 2620129), and on the
record run's parasitics every one of the 216 figures agreed within 0.001 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, report = sign-off (ps)
     - Hold, report = sign-off (ps)
   * - functional, slow
     - accumulators 64.495, norm sums 41.751
     - 30.487, 42.719
   * - functional, typical
     - 183.961, 215.090
     - 19.177, 25.520
   * - functional, fast
     - 213.009, 309.363
     - 10.525, 14.841
   * - shift, slow
     - 5,792.740, 9,375.052
     - 30.487, 42.719

Up to release 2.0 only the functional mode had to agree, because the shift
sessions held ``scan_en`` at the port, where the timer drops the clock gates'
CLK to GCLK arc. Since a shift session holds ``scan_en`` at the flip-flops
alone, the report clocks the registers behind the gates as sign-off does, and
the release run of 2.0 found every shift figure within 0.001 ps, so both modes
are now required. With the flow's own ``6_final.spef`` the report reads a few
ps less setup at the slow corner (60.4 against 64.5 ps in release 2.2; 80.9
against 85.4 ps in 2.1), because sign-off extracts the layout again with its
own via resistances.

What was checked and what was not
---------------------------------

Checked, on the layout of release 2.2:

- The whole sign-off command with ``--record`` and with ``--release``
  (Sign-off runs, section Release 2.2):
  bench, coverage and mutants on the RTL, the bench on the synthesized and
  final netlists, equivalence and RTL checks, crossings, placement, grid,
  routing, power, static IR drop, DRC on the windows that the command samples,
  LVS by tracing the GDS to the cells' pins, and setup, hold, slew,
  capacitance and port skew in both modes at every corner.
- The project's own checks in ``make signoff``: scan flush of all sixteen
  chains on the final netlist, the floorplan (die, track rule, pin order,
  utilization) and the chains' clock leaf order,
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
- The GDS against a DRC deck outside the sampled windows, and device-level
  LVS, for which ASAP7 has no deck.
- Glitch power, and power at corners other than the typical one.
