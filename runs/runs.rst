Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps, SS)
     - TNS (ps)
     - Hold (ps, FF)
     - Overflow
     - DRC
     - Core area (um2)
     - Synthesized cells
   * - First full size
     - placement
     - +24
     - 0
     - not judged
     - not routed
     - not routed
     - 336.7 x 167.4
     - 78,218
   * - RTL of this revision
     - placement
     - +18.9
     - 0
     - -11.7 (before the clock tree)
     - not routed
     - not routed
     - 339.7 x 169.6
     - 80,275

   * - First route
     - GDS
     - +23.3 (extracted)
     - 0
     - +5.6 (extracted)
     - 0 after repair
     - 0
     - 339.4 x 169.6
     - 79,585
   * - Port buffers
     - GDS
     - +17.3 (extracted)
     - 0
     - +5.2 (extracted)
     - 0 after repair
     - 0
     - 339.4 x 169.6
     - 79,585
   * - M7 straps, fixed RTL
     - GDS
     - +23.4 (extracted)
     - 0
     - +5.0 (extracted)
     - 0 after repair
     - 0
     - 339.4 x 169.6
     - 79,379
   * - Leaf chains, delay cells (bfa5)
     - GDS
     - +18.4 (extracted)
     - 0
     - +6.6 (extracted)
     - 0 after repair
     - 0
     - 339.4 x 169.6
     - 79,379
   * - Routed ECO, all wires again (bfa6, first ECO)
     - GDS
     - +14.8 (extracted)
     - 0
     - +6.3 (extracted)
     - 0 after repair
     - 0
     - 339.4 x 169.6
     - 79,379
   * - Routed ECO (bfa6)
     - GDS
     - +18.4 (extracted)
     - 0
     - +9.2 (extracted)
     - 0 after repair
     - 0
     - 339.4 x 169.6
     - 79,379
   * - Sibling leaves (bfa7)
     - GDS
     - +22.1 (extracted)
     - 0
     - +9.2 (extracted)
     - 0 after repair
     - 0
     - 339.4 x 169.6
     - 79,379
   * - Release 1.1 RTL, wider core (bfa10)
     - GDS
     - +21.0 (extracted)
     - 0
     - +9.1 (extracted)
     - 0 after repair
     - 0
     - 339.6 x 169.6
     - 79,992
   * - Release 1.1, frozen outline (bfa12)
     - GDS
     - +12.5 (extracted)
     - 0
     - +9.3 (extracted)
     - 0 after repair
     - 0
     - 339.4 x 169.6
     - 79,992
   * - Release 2.0 clocks, RTL of 1.3 (bfa18)
     - GDS
     - -7.6 (extracted, at 666.7 ps)
     - -53.0
     - +9.3 (extracted)
     - 0 edges short of tracks
     - 0
     - 339.4 x 169.6
     - 82,478
   * - Release 2.0 (bfa24)
     - GDS
     - +25.3 (extracted, at 666.7 ps)
     - 0
     - +9.3 (extracted)
     - 0 edges short of tracks
     - 0
     - 339.4 x 169.6
     - 82,763

The first two runs are ``make place`` at eight threads with ideal clocks, and
their hold is read before any clock tree or hold repair. The routed runs are
``make final`` at eight threads. Their slack comes from the flow's own timing
on extracted wires (``reports/6_final_timing.rpt``). Overflow is counted on
the global route after repair, and DRC is the router's count.

Trial synthesis
---------------

Synthesized cells by unit, first full-size run (``build/bfa/reports/1_synth_units.rpt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - each engine (two)
     - 31,737
     - 10,404
   * - memories (and 16 macros)
     - 5,471
     - 1,968
   * - parser
     - 3,136
     - 1,233
   * - fetch
     - 2,501
     - 546
   * - formatter
     - 2,481
     - 979
   * - configuration
     - 461
     - 114
   * - total
     - 78,218
     - 25,652

``NUM_ENGINES`` stays at 2. One engine would give about 46,000 cells and a
core too narrow for the macro row, and three about 110,000 cells, at the limit
that sign-off fits on this machine. Two come nearest the planned 75,000.

Floorplan width: core 339.7 um, macro row 307.5 um with 5 um channels, and
32.1 um left at the east end, which is wider than the 14 um that tap cells
need.

First route
-----------

The first pass through the clock tree, routing and GDS gave three findings.

The router left 625 M1 and M2 spacing markers, all on the east edge of the
last macro (x = 309.68 um), where the row rails of the east remainder ran
into the macro's obstruction. The rows now keep 0.54 um from the macros
(``MACRO_ROWS_HALO_X``), and the next run routed with no marker.

The whole sign-off found the delay buffers at the ``cfg_clk`` root with no
supply connection, because they were added after the last
``global_connect``, and 44 ports with logic directly behind them. The
balancing step now connects its cells, and placement begins with a buffer
on every port.

Hold repair added about 12,000 buffers (9,242 after the tree and 2,955 after
global routing in the second run). Before repair, 8,639 of the 9,185
endpoints under 10 ps of hold slack at the fast corner were scan inputs. The
chains are stitched by location, so neighbouring flops in a chain often sit
on different leaf buffers, and each such link pays the skew and the 5%
derate of the unshared clock path. Reordering the chains by leaf buffer after
the tree would remove most of these buffers. It has not been done.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Port buffers
   * - Clock buffers, ``core_clk`` register tree
     - 2,326
     - 2,339
   * - ``core_clk`` latency at SS, mean (ps)
     - 313.2
     - 292.4
   * - ``core_clk`` register skew at SS (ps)
     - 48.3
     - 27.9
   * - ``cfg_clk`` mean latency at SS (ps)
     - 319.0
     - 303.7
   * - Smallest SRAM clock lead at FF (ps)
     - 81.6
     - 69.8
   * - Utilization after repair
     - 70%
     - 70%

Grid and RTL fixes
------------------

The run "M7 straps, fixed RTL" (``build/bfa`` of this revision) carries the
last RTL changes (reset synchronizer, ``STATUS``, delta pacing, formatter
sideband) and a grid in which M8 is fed from M6 through 0.544 um M7 straps.
The first whole sign-off had found about 1,200 M6 shapes over M6's 640 nm
width limit, from the M6 pads of stacked M5-to-M8 vias, and 47 V7 enclosure
markers in the 126 windows that the deck ran on. Sign-off's drc, grid, ir,
structure and electrical checks passed on this run (``--only``, run
``so-bfa4``). Hold repair added 8,071 buffers after the tree and 3,123 after
global routing. The ``core_clk`` tree has 2,584 buffers, a mean latency of
291.6 ps at SS and 28.2 ps of register skew; ``cfg_clk`` took 11 delay
buffers at its root and has a mean latency of 298.5 ps. The smallest SRAM
clock lead at FF is 63.9 ps. Utilization after repair is 70%, and the SLVT
share is 13.3% of standard cells. Global routing left 310 tracks over the
adjusted capacity on 299 gcell edges, all with free tracks, and detailed
routing ended with no marker and 859,675 um of wire.

Closure
-------

The layout that had signed off carried about 11,200 hold buffers (8,071 after
the tree, 3,123 after global routing), a ``core_clk`` tree of 2,584 buffers
with 291.6 ps of mean latency at SS, 4.9 ps of hold slack at sign-off and a
``cfg_clk`` root balanced at SS alone. The runs below share the frozen
netlist and placement (synthesis and placement repeat bit for bit at eight
threads) and change the tree and what follows it. Each was judged at the
tree stage from the flow's own estimates, and the chosen ones were taken to
GDS. Runs at four threads were trials only.

Scan chains were stitched again by clock leaf after the tree, and the hold
delay cells HB1xp67 to HB4xp67 were freed for hold repair alone. At the tree
stage of run bfa5 hold repair then added 2,125 cells where the signed-off
layout had 8,071. Freeing the delay cells for the setup repair as well (trial
bfa5c) let sizing turn about 2,000 ordinary buffers into delay cells, which
raised the count of buffers and delay cells from 6,910 to 7,817, so they stay
barred outside hold repair.

The tree was sized from its sinks. The 26,660 ``core_clk`` registers sit in
a band of about 339 by 80 um, about one register per square micron, so a
cluster of 60 spans under 10 um and the 30 um diameter never bound the old
clusters. The leaves were bound by the slew aim of 45 ps at SS, which gave
32.5 ps at TT against the 60 ps limit. Leaves of up to 60 registers and an aim
of 55 ps cut the leaf buffers from 2,024 to 1,586, but not the latency: two
thirds of the registers hang behind 250 clock gates, whose branches are two
or three stages deeper than the free ones, and the tree balances every branch
to them. The tree stage's own figures for four trials were:

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaves, slew aim
     - Buffers
     - Clock buffers
     - Latency at SS (ps)
   * - bfa4 (signed off)
     - 20, 45 ps
     - BUFx4f to BUFx12f
     - 2,584
     - 289 to 320
   * - bfa5
     - 60, 55 ps
     - BUFx4f to BUFx12f
     - 2,101
     - 302 to 329
   * - bfa5b
     - 40, 55 ps
     - BUFx4f to BUFx12f
     - 1,776
     - 316 to 339
   * - bfa5d
     - 60, 55 ps
     - BUFx4f to BUFx16f, BUFx16f root
     - 1,670
     - 277 to 301
   * - bfa5e
     - 60, 55 ps
     - BUFx4f to BUFx24, BUFx24 root
     - 1,623
     - 291 to 314

The trunk from the pin at the middle of the south edge runs 74 um north to
the root and fans out over stages of about 100 um, whose delay is mostly
wire, so the stronger BUFx16f trunk paid and BUFx24 did not. BUFx16f was
kept.

Taken to GDS (bfa5), the layout met setup by 18.4 ps and hold by 6.6 ps, but
``cfg_clk`` arrived 18.7 ps after ``core_clk`` at SS. The estimates put the
deep ``core_clk`` tree about 6% later than extraction and the ``cfg_clk``
root chain, which is mostly cell delay, nearly right, so a balance made at the
tree stage cannot hold. A new stage on the routed layout (``make eco``)
extracts the wires, takes delay buffers out of the ``cfg_clk`` root or adds
them where that brings the worst corner closer, and repairs hold to 7 ps on
extracted wires. Its first version routed every signal again and moved the
clock wires: ``core_clk`` latency rose by 7 ps, skew by 6 ps and setup fell
to 14.8 ps. The stage now routes only the nets that it changed (run bfa6).

Run bfa7 orders the leaves of each chain so that leaves of one parent buffer
follow each other, so that most links between leaves share the tree down to
its last stage. This cut hold repair at the tree stage from 2,125 to 1,784
cells.

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted, ``make final`` at eight threads)
     - M7 straps, fixed RTL (bfa4)
     - Sibling leaves (bfa7)
   * - Cells after repair
     - 99,332
     - 91,012
   * - Standard-cell area (um2)
     - 17,656
     - 16,959
   * - Utilization (cells and macros over the core)
     - 70%
     - 69%
   * - Hold repair cells (tree, global route, ECO)
     - 8,071 + 3,123
     - 1,784 + 1,359 + 317
   * - Delay cells in the final netlist
     - 0
     - 3,227
   * - ``core_clk`` clock buffers
     - 2,584
     - 1,670
   * - ``core_clk`` latency at SS, min / mean / max (ps)
     - 282.3 / 291.6 / 310.6
     - 267.5 / 280.8 / 298.0
   * - ``core_clk`` register skew at SS (ps)
     - 28.2
     - 30.4
   * - ``cfg_clk`` root delay buffers
     - 11
     - 4 (5 from the tree, 1 taken out by the ECO)
   * - ``cfg_clk`` less ``core_clk`` mean latency, SS / TT / FF (ps)
     - +6.9 / +4.2 / +0.7
     - -0.1 / -2.1 / -4.6
   * - Setup at SS, hold at FF (ps)
     - +23.4, +5.0
     - +22.1, +9.2
   * - SLVT share
     - 13.3%
     - 16.2%
   * - Sign-off setup at SS, hold at FF (ps)
     - +29.4, +4.9
     - +28.3, +9.0
   * - Sign-off power (mW)
     - 154.8
     - 153.7
   * - Sign-off utilization
     - 69.7%
     - 68.5%

Of the 3,227 delay cells in run bfa7, 1,526 lead to D inputs, 1,059 to scan
inputs (mostly links between leaves) and 168 to AO32 inputs, counted on its
global route. The remaining functional ones sit on short register-to-register
paths whose launch and capture registers hang on different branches, where
the 5% derate of the unshared clock path, about 9 ps at FF, outweighs the
clock-to-output time.

The sign-off figures come from the record run of bfa7 and the second whole
run of bfa4 (Sign-off runs, sections Record of layout run bfa7 and Second
run). A CI run of commit 69c9de2 in a clean clone with an empty HOME built
the layout from nothing at eight threads and
wrote a ``6_final.def`` equal byte for byte to that of bfa7. It took 32
minutes beside a sign-off run and the own checks of ``make signoff``, and
failed one step, the floorplan check of the placement, whose leaf rule had no
tree to judge there (fixed in commit 3ad54a8).

Clock report
~~~~~~~~~~~~

``make check-clocks`` on the routed layouts, the flow's extraction, the
functional mode (the shift mode gives the same arrivals). Insertion delay is
min / mean / max over the register clock pins, and the crossing figure is the
largest difference between the launch and capture arrivals of the registers
that cross between the two clocks, over the pairs that each clock launches.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Corner
     - M7 straps, fixed RTL (bfa4)
     - Sibling leaves (bfa7)
   * - ``core_clk`` insertion delay
     - SS
     - 282.4 / 291.7 / 310.5
     - 267.5 / 280.7 / 297.8
   * -
     - TT
     - 205.3 / 214.5 / 227.7
     - 196.6 / 209.2 / 223.8
   * -
     - FF
     - 162.5 / 171.6 / 184.7
     - 157.9 / 170.0 / 182.9
   * - ``core_clk`` register skew
     - SS, TT, FF
     - 28.1, 22.4, 22.2
     - 30.3, 27.2, 25.1
   * - ``cfg_clk`` insertion delay, mean
     - SS, TT, FF
     - 298.5, 218.7, 172.4
     - 280.8, 207.2, 165.3
   * - Worst crossing, ``core_clk`` launch
     - SS, TT, FF
     - -9.4, 6.9, 11.5
     - 17.7, 15.8, 15.6
   * - Worst crossing, ``cfg_clk`` launch
     - SS, TT, FF
     - 14.9, 10.1, 5.9
     - 14.7, 6.0, -9.7
   * - Smallest SRAM clock lead
     - SS, TT, FF
     - 111.6, 81.3, 64.0
     - 99.9, 75.3, 61.3

The bounds are 40 ps of skew, 35 ps at a crossing and 45 ps of lead, and both
layouts pass. The rebuilt tree is 11 ps shorter at SS, with 2 to 5 ps more
skew from its larger leaves, which still leaves 10 ps to the bound. Its means
of the two clocks lie within 5 ps at every corner, where the old root chain
left 7 ps at SS.

A second CI run, of commit f0ab53a in a clean clone with an empty HOME on an
otherwise idle machine, passed all 22 steps in 29 min 34 s. The longest were
the layout sign-off subset (973 s, begun after the final stage at about
13 minutes), the mutants (805 s) and the early sign-off (993 s), both in the
background. The floorplan check of the placement took 225 s there, from
reading the clock port's net once for each scan flop; commit 3605efd reads
each net once (24 s on the same DEF).

Release 1.1
-----------

Release 1.1 gates the SRAM clocks by their selects, gates the lane and norm
pipeline stages on their valids (Register clock gating), keeps every
array read in range and rebuilds the clock trees around the gates. Runs bfa8
to bfa11 share the netlist (79,992 synthesized cells) and placement of this
RTL, and bfa12 places the same netlist again on the frozen outline. The tree
trials on the 1.1 placement used an earlier placement of the same gating,
before the array fixes. Tree-stage trials were made at three to six threads
on estimated wires and are trials only. The routed runs are ``make final`` at
eight threads unless noted.

SRAM accesses
~~~~~~~~~~~~~

The workload run of the locked testbench, with ``tb/power/bfa_sram_accesses.sv``
compiled beside it (``+test=workload``), counts the edges that pass each
SRAM's gate. Every macro takes 503 reads and 500 writes in 71,747 cycles
(1.4%), alike for the sixteen, because the parser writes and the fetch unit
reads each user's word in turn.

Power
~~~~~

The sign-off power check's instance table, typical corner, workload run,
summed by kind of cell (``scripts/power_by_kind.py``). Release 1.0 is the
release run of layout bfa7, release 1.1 the record run of layout bfa12. The
sign-off command adds the 2.5 mW for each SRAM that the limits state (40 mW)
to the table's sum.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells, 1.0
     - mW, 1.0
     - Cells, 1.1
     - mW, 1.1
   * - SRAMs, Liberty
     - 16
     - 60.2
     - 16
     - 2.9
   * - Registers
     - 26,774
     - 26.3
     - 26,774
     - 17.7
   * - Other logic
     - 59,015
     - 15.8
     - 59,722
     - 11.8
   * - Clock tree buffers
     - 1,746
     - 10.7
     - 2,469
     - 9.9
   * - Clock gates
     - 250
     - 0.4
     - 332
     - 0.9
   * - Hold delay cells
     - 3,227
     - 0.1
     - 2,738
     - 0.1
   * - Table total
     -
     - 113.7
     -
     - 43.3
   * - Sign-off power, SRAMs at 2.5 mW each added
     -
     - 153.7
     -
     - 83.3

The SRAM clocks account for 57 mW of the 70 mW saved. The register gates of
Register clock gating, section Candidates, were estimated at 6.1 mW;
registers, other logic and clock buffers together fell by 13.4 mW, which also holds the data
toggles that stop behind the gates. Clock tree buffers count the branch
buffers below the register gates, which the builder's own buffers of 1.0
replaced.

Register tree trials
~~~~~~~~~~~~~~~~~~~~

The tree builder balances each clock gate with the time behind it, so the
deepest gate branch sets the insertion delay of the whole tree. With the
gates taken off (trial e10 on the 1.0 placement) the 9,065 free registers
alone got a tree of four stages and 194.5 ps mean at SS, against 281.2 ps with
them. The trials below aimed at the 220 ps target by changing what the gates
see. Latency is the register mean at SS on estimated wires at the tree stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Change
     - Mean at SS (ps)
     - Skew at SS (ps)
   * - e2
     - 1.0
     - none (release 1.0 settings)
     - 281.2
     - 24.7
   * - e4, e6
     - 1.0
     - longest buffer distance 150 or 250 um, rule on every level
     - 279.8, 270.2
     - 25.3, 28.0
   * - e7, e8, e9
     - 1.0
     - slew aim scaled by 1.2; BUFx12f to BUFx24 only; leaves of 64 in 60 um with a 70 ps aim
     - 285.4, 299.8, 284.0
     - 26.6, 37.8, 22.7
   * - e3
     - 1.0
     - gates of more than 96 registers drive a level of buffers, built first
     - 270.2
     - 28.0
   * - e1, e12
     - 1.0
     - gates on a tree of their own beside the free registers
     - 300.1, 284.6
     - 393.0, 394.5
   * - e13, e14
     - 1.1
     - gates marked as leaves of the tree
     - 480.4, 667.7
     - 393.0, 505.9
   * - hand taps (six runs)
     - 1.1
     - builder's tree for the free registers, gates grouped under tap and
       trunk buffers hung on its first level, free branches delayed
     - 268 to 309
     - 175 to 505
   * - a1, a2
     - 1.1
     - gates hung straight on the builder's last two levels
     - 645.4, 591.8
     - 707.1, 647.7
   * - bfa8 tree
     - 1.1
     - builder alone
     - 322.9
     - 30.9
   * - p1 (chosen), p2, p3
     - 1.1
     - branches built first for gates of more than 64 registers or wider
       than 40 um; p2 with leaves of 64 in 60 um; p3 with 96 and 60 um
     - 259.0, 282.0, 284.5
     - 23.2, 29.9, 36.6

Every hand-built gate trunk failed the same way. The first level of the
builder's tree then drove the trunks as well, its stage grew from about 45 to
75 ps, and gates whose registers spread over 100 um or more (the formatter's
``sounding_q``, the banks' group registers) sat 150 to 250 ps late, where
slew repair had also put BUFx2 cells into their long nets. Spreading the
branch buffers by place and moving the gate to the middle of its registers
fixed the slew but not the extra stage, and the two sides of the tree stayed
35 to 50 ps apart before delay buffers evened them at the latest group.

SRAM tree trials
~~~~~~~~~~~~~~~~

Each trial taps the sixteen SRAM gates of run bfa8 (later bfa9) after the
register tree. Arrival is that of the SRAM clock pins at FF on estimated
wires.

.. list-table::
   :header-rows: 1

   * - Trial
     - Structure
     - SRAM pins at FF (ps)
   * - a
     - BUFx24 root beside the port, two BUFx16f halves, M6 and M7
     - 125.2 to 140.7
   * - b
     - root in the middle of the macro row, two BUFx24 halves
     - 112.3 to 121.1
   * - c
     - root in the middle of the row, four BUFx16f parts
     - 104.1 to 114.3
   * - d (chosen)
     - c, with three times the width and twice the spacing
     - 98.0 to 102.0
   * - e, f
     - d with a BUFx24 beside the port ahead of the root; f also with BUFx24 parts
     - 104.5 to 108.6, 107.4 to 111.7
   * - g
     - d with eight parts
     - 100.5 to 108.8
   * - h
     - d with five times the width
     - 97.0 to 99.8

The path is mostly wire: the far macros lie about 250 um from the pin. Run
bfa9 took tree p1 and SRAM tree d to GDS with the lead held at 50 ps on
estimated wires. It met every other figure (``core_clk`` 259.8 ps mean at SS)
but left the lead at 41.2 ps at FF on extracted wires, 26.2 ps below the
estimate: the register mean fell by 13.7 ps and the SRAM path rose by
12.5 ps. Run bfa10 holds the lead at 75 ps on estimated wires, which put one
BUFx4f in series at the register tree root.

Routed runs
~~~~~~~~~~~

Each run is ``make final``, read on the flow's extraction
(``reports/6_final_*.rpt``). Hold-repair cells are those that the three hold
repairs inserted (tree, global route, ECO).

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - ``core_clk`` mean at SS, skew (ps)
     - SRAM lead at FF (ps)
     - Setup at SS, hold at FF (ps)
     - Hold-repair cells
   * - bfa7 (release 1.0)
     - builder, SRAM pins tapped
     - 280.8, 30.4
     - 61.3
     - +22.1, +9.2
     - 3,460
   * - bfa8
     - builder alone
     - 307.5, 27.5
     - 72.1
     - +15.0, +8.0
     - 3,035
   * - bfa9
     - branches first, lead held at 50 ps estimated
     - 259.8, 24.5
     - 41.2 (misses 45)
     - +29.6, +8.8
     - 2,645
   * - bfa10
     - bfa9 with the lead held at 75 ps estimated (one root buffer)
     - 283.4, 23.9
     - 51.9
     - +21.0, +9.1
     - 2,860
   * - bfa11 (six threads)
     - bfa10 with a hold margin of 3 ps before routing
     - 283.1, 23.3
     - 51.6
     - +16.4, +9.0
     - 2,737
   * - bfa12 (release 1.1)
     - bfa10 on the frozen outline
     - 298.5, 31.1
     - 61.9
     - +12.5, +9.3
     - 3,114

Runs bfa8 to bfa11 had a core two sites wider than the frozen outline,
because the larger netlist sized it so, and the whole sign-off would have
failed the die goal (59,792 um2 against 59,774). The floorplan now holds the
frozen rows and sites, and run bfa12 is the layout of release 1.1. Its
placement differs, and the same clock step gave a tree 15 ps deeper at SS,
a root buffer that left the lead 17 ps above its bound at FF, 254 more
hold-repair cells and 8.5 ps less setup slack on the flow's extraction than
bfa10. Sign-off read setup and hold of bfa10 at +26.0 and +9.1 ps.

The two targets of release 1.1 on the tree stay open in ``signoff/pending``
with these figures. The SRAM clock lead binds the insertion delay: the SRAM
path takes about 115 ps at FF on extracted wires (bfa9: pin 7 ps, root
39 ps, part buffer and its wire 49 ps, gate 24 ps, pin wire 4 ps), so the
register mean at FF must be about 160 ps. Without the root buffer the
register tree of bfa9 left the lead 3.8 ps short. A delay element finer than
BUFx4f at the root, or a lead held on extracted wires in the ECO stage, would
take back most of the 17 ps of surplus lead in bfa12. Neither was tried.

Where the hold-repair cells of bfa12 go
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-cells`` (``scripts/hold_cells.tcl``, added after release 1.1)
follows each cell that hold repair named ``hold*`` in the final DEF through
its chain of hold cells to the pins at the end, and sorts them by the kind
and unit of those pins. On the layout of bfa12, rebuilt byte for byte from
commit 7a68af6, it counts 3,428 such cells, against 3,440 inserted in all:
the 3,114 of the three repairs after the tree, which the target counts, and
326 of the placement step's repair on ideal clocks.

.. list-table::
   :header-rows: 1

   * - Pins at the end of the chain
     - Cells
     - Largest units
   * - register data (D)
     - 1,913
     - engine 1 762, parser 471, engine 0 430
   * - scan input (SI)
     - 1,078
     - engine 0 416, engine 1 404
   * - other logic
     - 335
     - memory banks 216, top-level input buffers 43
   * - SRAM write data
     - 112
     - memory banks

Two findings bear on the target of 2,500, and neither was acted on in
release 1.1. The two engines are the same RTL, yet engine 1 takes 332 more
cells on data pins than engine 0; the cause was not looked for. The chains
are stitched by clock leaf, so a step from one leaf to the next launches and
captures on branches of different delay, which is a likely cause of the
cells on scan inputs but was not checked path by path. Ordering each chain's
leaves by falling clock arrival would make such steps hold-safe, at the cost
of longer scan wires; it was not tried.

Release 1.2
-----------

Release 1.2 is the base for changes made in metal alone. Its function, pins,
outline and ``ID`` are those of release 1.1. It adds 910 spare cells in 65
islands and takes the version field of ``ID`` from eight tie cells in
``bfa_revision`` (Mender-BFA specification, section Spare cells). The runs
are ``make final`` at eight threads, figures on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS, hold FF (ps)
     - Hold-repair cells
     - core_clk mean SS, skew (ps)
     - Lead FF (ps)
   * - bfa12 (release 1.1)
     - 
     - +12.5, +9.3
     - 3,114
     - 298.5, 31.1
     - 61.9
   * - bfa13
     - spare islands, revision tie cells (commit 7ec5d55)
     - +22.8, +9.1
     - 2,354 (1,333 + 696 + 325)
     - 290.7, 31.9
     - 62.9
   * - bfa14 (release 1.2)
     - bfa13 with the tie cells and nets under dont_touch in synthesis (commit ea44384)
     - +16.9, +8.6
     - 2,798 (1,240 + 1,182 + 376)
     - 300.6, 29.8
     - 68.7

The synthesis script of bfa13 named the revision tie cells by a unit path
that the linked design does not have, so its dont_touch matched nothing and
only warned. The eight tie cells survived as instances all the same, each on
its own net to the read mux. Run bfa14 names them by their leaf name and
stops unless it finds all eight, which took one cell more (79,961) and moved
every later stage. The spare islands and the rest of the netlist are the same
in both. The hold-repair count of bfa13 fell under the 2,500 target and that
of bfa14 did not; nothing in the change aims at hold, so both counts show
how far placement noise alone moves it.

The placement step places one island at each of the 65 grid points that a
row covers, on the nearest pair of free rows. The floorplan check of the
placed and the routed layout counts them and requires every input on its
island's TIELO (bfa14)::

   PASS: 910 spare cells in 65 islands (ao222 65, aoi22 65, buf 65, delay 65, flop0 65,
   flop1 65, inv 65, nand2 65, nor2 65, oai22 65, tiehi 65, tielo 65, xnor2 65, xor2 65),
   every input of an unused spare tied in its island and none open
   PASS: chains hold 26770 of 26770 scan flops

The spares take 129.8 um2, 0.23% of the core: bfa14 has 39,614 um2 of
standard cells (68.8% of the core area) and 39,484 um2 (68.6%) without the
spares. In the record run's power table the 910 spares leak 1.05 uW of the
block's 2.35 mW of leakage at the typical corner.

The base was rebuilt with an empty build folder in a clean clone of ea44384
(the first release attempt), in a clean clone of f1b6d26 (the release run),
and under ``make base`` of release 1.3 from ``git archive`` of ea44384 (twice,
one of them in a CI trial), at six and eight threads. Every final DEF equals
that of bfa14 byte for byte (SHA-256 a76a8134..., ``runs/base_layout.sha256`` in
commits up to efc5610).

Release 1.3
-----------

Release 1.3 adds the register ``DROPPED`` and sets ``ID`` to version 2 in
metal alone, on the base of release 1.2 (run bfa14). Each run below is the
patch stage (``flow/patch.tcl``) on the base's final DEF at four threads,
followed by the final stage; figures are on the flow's extraction. The same
patch at eight threads, under ``make final``, gave the same DEF byte for
byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - Setup SS, hold FF (ps)
     - Slew over 320 ps
     - Spares used
   * - bfa15
     - ripple carry through the eight count bits
     - -218.8, +8.6
     - not read
     - 75
   * - bfa16
     - carry into bit i from t1 and the product of the count bits below it
     - +17.1, +8.6
     - 18 pins at SS
     - 80
   * - bfa17 (release 1.3)
     - read select buffered for each half of the data bits, data bits on two
       forms, native cells preferred
     - +16.9, +8.6
     - none
     - 82

In bfa15 the sum of bit 7 waited for the events through the whole carry
chain, 21 gates of one drive each, and the path from ``raised_q`` ran 218.8 ps
over the cycle::

   u_parser.raised_q[0]$_DFF_P_/QN ... spare_r4c01_nor2/Y  1222.6 arrival
   spare_r2c01_flop1/D  -218.8 slack (VIOLATED)

Run bfa16 takes the products of the count bits from the flops alone, in
parallel with the event logic, so the event path ends after nine gates. Its
slack is the base's own worst path in engine 0. The sign-off command's
electrical check then found 18 pins over the 320 ps slew limit at SS: one
INVx1 drove the read select of 0x24 to the eight data bits and the read
response, about 100 um apart (562 ps at the far pins), and count nets drove
substitute forms that load an input twice. Run bfa17 buffers the select with
a spare BUFx2 near each half of the data registers, builds odd data bits from
a NOR2 and an AO222 so the bits do not all take the one OAI22 of each island,
and counts a substitute form 8 um further off than the cell it stands for.
Its final report lists no slew, capacitance or fanout violation.

The patch report of bfa17 (``runs/bfa17_patch.rpt``) lists every spare used, its kind and
its distance from the point it serves. The patch uses 82 spares (8 SDFHx1, 12 NOR2, 12 AOI22, 11 OAI22,
10 NAND2, 10 AO222, 8 INV, 5 XNOR2, 4 XOR2, 2 BUFx2), the farthest 79.0 um
from the point it serves, and routes 146 nets again. The counter flops are
5 to 29 um from the parser's event registers, on four ungated leaves, each
joined to its leaf's run of the chain. The sign-off command's frozen check
on bfa17 against the base's DEF reports 0 cells added, removed, resized or
moved, and the floorplan check counts 26,778 chain flops.

The equivalence check of the patched netlist against the RTL had not paired
the eight counter flops with ``dropped_q`` after 20 minutes, since the spares'
names say nothing. Named after their RTL registers in the checked copy
(``patch_registers.txt``, written by the patch stage), the netlist was proved
equal in 118 s.

The frozen check counts 152 rerouted nets against the patch's 146. It compares
each net's shapes by name, layer by layer, so a via that moves by one track
counts. The six other nets keep the connections that they had in 1.2. In
each, a touched net's new wire or via took the untouched net's track, or the
next one, and the detailed router moved a short piece of the untouched net
while it cleared the patch's violations (48 after its first iteration, 35 of
them M2 spacing, then 16, 10 and 0). The patch stage's final DEF equals the
final DEF of bfa17, so all six come from that detailed route. The pairs were
read from the DEFs' coordinates, not from a DRC run of each iteration.

.. list-table::
   :header-rows: 1

   * - Net
     - What moved
     - Touched net in its place
   * - ``_0071_``
     - M4 wire above ``u_cfg.rdata_q[2]`` starts 0.38 um later, bridged on M5
       and M6
     - ``u_cfg._0114_``, the old D net of ``rdata_q[2]``, now on a spare INV
   * - ``clknet_leaf_263_core_clk``
     - via stack on the CLK pin of ``u_membank.reference_q[0][6]`` moved down
       the pin by 0.14 um
     - ``net15249``, a scan enable net that gained a spare flop's SE pin on
       the same M2 track
   * - ``net6537``
     - VIA23 and VIA34 stack moved one M3 track
     - ``net8913``, a scan enable net that gained the SE pins of two spare
       flops, whose new M3 wire runs through the old stack
   * - ``u_parser._2400_``
     - M4 bridge beside island r3c00 moved one track with its vias
     - ``eco_next3``, whose new VIA34 sits on the same M4 track
   * - ``u_parser._3287_``
     - VIA12 and VIA23 on ``u_parser._5707_.Y`` moved by 36 nm
     - ``net8938``, a scan enable net that gained a spare flop's SE pin
   * - ``u_parser._3848_``
     - M4 jog above ``u_cfg.have_address_q`` moved one track with its vias
     - ``u_cfg._0044_``, the QN of ``have_address_q``, which gained two
       inputs of a spare AOI22

None of the six is a spare tie net, a fill cell's or a supply net. The 13 tie
nets that lost a load are among the 146, since the patch touches a pin's old
net when it moves the pin.

Release 2.0
-----------

Release 2.0 is the block at 1.5 GHz: ``core_clk`` at 666.7 ps and
``cfg_clk`` at exactly twice that, 1,333.4 ps with its rising edge on a
``core_clk`` rising edge, every layer built again from the RTL in the frozen
outline. The runs are ``make final`` at eight threads, figures on the flow's
extraction unless a line says otherwise.

The 1.3 layout at the 2.0 clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make path-classes`` timed the routed layout of release 1.3 (bfa17) with
the 2.0 constraints and the sign-off command's parasitics of its release
run, setup at SS and hold at FF, one corner in each session. It sorts each
endpoint's worst path into a class by the names of its start and end (the
first class that matches takes it). 1,193 of 56,037 setup endpoints were
short of +15 ps, and no hold endpoint was short of +6 ps (worst +8.2 ps).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst setup at SS (ps)
     - Short of +15 ps
   * - Lane multipliers, partial products ``part_q``
     - 2,428
     - -51.1
     - 479
   * - Lane multipliers, product stage
     - 1,535
     - -50.6
     - 95
   * - Norm unit multipliers (rkk, scale, threshold, squares, rsqrt)
     - 3,130
     - -48.5
     - 422
   * - Givens rotator multipliers
     - 504
     - -46.3
     - 85
   * - Givens rotator, other (angle count to the trig table)
     - 2,044
     - -43.4
     - 43
   * - Stream handshake inputs (``fb_tvalid``, ``st_tready``)
     - 10
     - -26.6 (at ``u_publish_gate``)
     - 2
   * - Norm sum loop ``norm_q``
     - 108
     - -21.2
     - 14
   * - Memory banks (SRAM read data ``data_q``)
     - 3,841
     - -14.8
     - 10
   * - Feedback input data (``fb_tdata`` to ``pin_data_q``)
     - 146
     - -7.8
     - 36
   * - Lane accumulators ``acc_re_q``, ``acc_im_q``
     - 895
     - -1.4
     - 4
   * - Lane sums ``sum_re_q``, ``sum_im_q``
     - 798
     - +9.3
     - 3
   * - Basis broadcast into the lanes
     - 1,064
     - +27.4
     - 0
   * - Configuration-to-core paths
     - 120
     - +62.5
     - 0
   * - Core-to-configuration reads
     - 40
     - +107.5
     - 0
   * - SRAM inputs
     - 2,016
     - +167.6
     - 0
   * - Outputs to ports
     - 201
     - +43.2
     - 0
   * - Other classes (lane datapath, norm and engine control, parser, fetch,
       formatter, AXI4-Lite and scan inputs, spare cells)
     - 37,157
     - +17.6 or more
     - 0

The multipliers of both stages, the norm unit and the Givens rotator are
short by about the same 60 ps, which is what 740.7 ps less 666.7 ps takes
from paths that had +23 to +28 ps. They were synthesized for 740.7 ps.

Trial runs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS placed, routed (ps)
     - Hold FF (ps)
     - core_clk mean SS, skew (ps)
     - Hold-repair cells
   * - bfa18
     - RTL of 1.3, synthesized for 666.7 ps
     - +16.0, -7.6
     - +9.3
     - 287.9, 31.9
     - 2,980
   * - bfa19
     - handshakes on D pins (parser gate on ``ready_q``), repairs after the
       tree at +25 ps, placement repair at +25 ps
     - +2.2, +1.9
     - +9.2
     - 290.1, 46.5
     - 2,790
   * - bfa20
     - bfa19 with setup repair at +20 ps in the routed ECO, high effort of
       the layout tool
     - -5.1, +20.1
     - +8.1
     - 281.1, 43.6
     - 3,244
   * - bfa21
     - bfa20 at normal effort
     - +2.2, +20.0
     - +9.2
     - 290.1, 46.5
     - 2,740
   * - bfa22
     - parser input registers on the free clock
     - +3.7, +20.0
     - +9.1
     - 297.3, 51.9
     - 3,302
   * - bfa23
     - bfa22 with the placement repair at +0 ps
     - -2.1, -3.6
     - +9.3
     - 312.8, 42.3
     - 3,103
   * - bfa24
     - ``SOUNDING`` registers load a cycle after the last beat
     - +19.2, +25.3
     - +9.3
     - 298.0, 32.0
     - 3,019
   * - bfa25
     - bfa24 with the repairs after the tree at +5 ps, as in 1.3
     - +19.2, +19.9
     - +9.0
     - 298.0, 29.9
     - 2,910

Synthesis for 666.7 ps alone closed the placed layout (bfa18, +16.0 ps with
ideal clocks), with 82,478 cells against 79,629 and an SLVT share of 12.7%
against about 10%. No class was short at placement, so no pipeline register
was added: the plan adds one only where placed slack at 666.7 ps is short.
The lane accumulators had +132 ps and more at placement, so neither the loop's
adder nor its cells were changed.

The routed layout of bfa18 missed by 7.6 ps at ``pin_data_q``. The feedback
inputs have 400 ps outside, and three hold cells (110 ps at SS) stood between
the port buffer and each input register. The register hung on the parser's
input gate, whose branch arrived 33 ps after the mean at FF and 12 ps before
it at SS, so the hold repair at FF cost setup at SS::

   fb_tdata[66] (in)             719.7
   input128/Y (BUFx2)            757.8
   hold17528/Y ... hold21555/Y   902.9
   u_parser.pin_data_q[66]/D     -7.6 slack (VIOLATED)

Runs bfa19 to bfa21 moved the handshakes off the gate enables and added
setup repair to the routed ECO, which closed to its margin of +20 ps. The
clock tree's skew then grew past the 40 ps bound (43.6 to 51.9 ps at SS), with
the latest registers on the SRAM write-data gates of the memory banks and the
field gates of engine 0. In bfa22 the input registers moved to the free clock,
and in bfa23 the path from ``st_tready`` to ``sounding_q`` missed by
3.6 ps after repair: the port is on the east edge and the published registers
sit 300 um away beside the register read mux, with a chain of nine buffers
and inverters between. Run bfa24 has those registers load a cycle after the
last beat behind a select that shows the new value from the handshake's
edge, so ``st_tready`` ends at three registers beside its pin. It closed at
+25.3 ps with a skew of 32.0 ps, and the sign-off command's timing of the same
layout (``--only`` the timing checks) gave +20.2 ps setup at SS and +9.3 ps
hold at FF.

Run bfa25 repairs at +5 ps after the tree, as release 1.3 did, and leaves
the placement of bfa24. It ends 5.4 ps lower, at +19.9 ps, with 109 fewer hold
cells, so the release keeps the +25 ps of bfa24.

The skew of bfa19 to bfa23 was not traced to one cause. The late registers
sat at the far end of small gate branches that the placement repair had pulled
toward their data, and the same settings gave 32.0 ps with the ``SOUNDING``
change in bfa24. ``make check-clocks`` holds every release to the bound.

Slack by class on the 2.0 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make path-classes`` on the final layout of bfa24 with the parasitics of
its sign-off record run: no endpoint is short of +15 ps of setup at SS or of
+6 ps of hold at FF. The port classes read up to 3.7 ps better here than in
the sign-off command's timing (+23.9 ps against +20.2 ps at ``pin_data_q``),
because the register that the port budgets count from, the one nearest the
mean clock arrival, is chosen again in each session.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst setup at SS (ps)
     - Worst hold at FF (ps)
   * - Feedback input data (``fb_tdata`` to ``pin_data_q``)
     - 146
     - +23.9 (+20.2 in sign-off)
     - +16.5
   * - Norm unit multipliers
     - 3,128
     - +29.7
     - +10.8
   * - Lane multipliers, partial products ``part_q``
     - 2,430
     - +30.9
     - +10.8
   * - Stream handshake inputs (``fb_tvalid``, ``st_tready``)
     - 288 setup, 7 hold
     - +33.8
     - +20.1
   * - Lane multipliers, product stage
     - 1,533
     - +34.4
     - +13.1
   * - Norm sum loop ``norm_q``
     - 108
     - +34.9
     - +12.6
   * - Lane sums
     - 799
     - +35.5
     - +12.8
   * - Givens rotator multipliers
     - 504
     - +37.5
     - +12.6
   * - Memory banks
     - 3,731
     - +38.2
     - +10.6
   * - Givens rotator, other
     - 2,044
     - +40.1
     - +12.6
   * - Lane accumulators
     - 896
     - +47.9
     - +13.6
   * - Configuration-to-core paths
     - 345
     - +53.6 (a 666.7 ps relation from ``cfg_clk`` to ``core_clk``)
     - +16.9
   * - Core-to-configuration reads
     - 74
     - +165.5
     - +34.1
   * - SRAM inputs
     - 2,016
     - +166.2
     - +36.4
   * - Other classes
     - 37,994
     - +33.0 or more
     - +9.3 or more

The worst setup path of each class is written out with its clock edges in
``build/bfa/reports/path_classes_setup_SS.rpt.worst``. The one into
``pin_data_q`` still carries three HB2xp67 hold cells (120 ps at SS) behind
the port buffer, because the register's clock arrives at the fast corner
later against the mean than at the slow one.
