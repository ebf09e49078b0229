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
