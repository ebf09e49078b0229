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

Both runs are ``make place`` at eight threads with ideal clocks. Hold is
read before any clock tree or hold repair, so it is not a result yet.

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
