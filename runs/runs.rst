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
run of bfa4 (``runs/signoff.rst``). A CI run of commit 69c9de2 in a clean
clone with an empty HOME built the layout from nothing at eight threads and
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
