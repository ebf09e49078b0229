Release notes
=============

Changes after release 2.2
-------------------------

The RTL gives a build of more than two engines a fetch unit with a lane per
engine (RTL guide, section Tone fetch and SNR decoder), so that each of
three engines completes a tone every 256 cycles as the specification asks.
Until then three engines shared the fetch unit's one queue, which hands a
tone to its engine at the pace of that engine's V rebuild, about 110 cycles
a tone, and each engine started a tone only about every 330 cycles.

The default build of two engines keeps the shared queue. Its synthesis
netlist, and the ``6_final.def``, ``6_final.gds`` and ``6_final.v`` that
``make final`` builds from it, are byte for byte those of release 2.2
(bfa22), and ``make equiv`` proves that routed netlist equal to the new RTL.
Release 2.2's layout and figures therefore hold unchanged, and ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of 629372b gave SIGNOFF PASS (29
passed, the record check among them) with every own check passing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``workload``
     - Three engines, release 2.2 RTL
     - Three engines, lane fetch
     - Two engines, both
   * - ``FIGURE tone_cycles`` (most)
     - 330 (444)
     - 256 (256)
     - 256
   * - ``FIGURE report_cycles``
     - 28,369
     - 22,157
     - 32,721
   * - Cycles between the ends of the two soundings
     - 27,580
     - 21,316
     - 32,000

``make check-three-engines`` runs this case in CI and ``make signoff``, and
its fault target runs it on the shared queue.

The interface document, the specification and the RTL guide now state the
feedback stream's acceptance after a report, the header that waits for a
bank, the edge at which a bank captures ``USER_MASK`` and ``NORM_FLOOR``,
the delay from a beat to its event, two drop-count cases, a ``FLUSH`` at
the release of a core reset and the ECO's hold margin as the RTL and the
flow behave. The RTL did not change for them.

The interface document's acceptance rate now gives the bounds that the parser
meets after a report cut short in its delta section (133 cycles where it gave
123), at the places of beats 220 to 227 of a discarded report (8 cycles
where it gave 4), between two reports, and after several ``FLUSH`` commands.
The RTL guide's rate table agrees with it (Runs, section Acceptance rate).

Release 2.2
-----------

Release 2.2 is release 2.1 with its clock network and hold repair rebuilt.
The RTL, the die, the pins, the clocks and the budgets are those of 2.1;
every layer from the clock tree on is built again. It is layout run bfa22
(Runs, section Release 2.2). Its figures were recorded by ``make signoff
SIGNOFF_FLAGS=--record`` (SIGNOFF PASS, 28 passed) on the layout of 09e3b1c
and committed in 3974801, and ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of 3974801 with an empty build folder rebuilt the layout byte
for byte (DEF, GDS and netlist) and gave SIGNOFF PASS (29 passed), with every
own check and fault target passing (Sign-off runs, section Release 2.2).

What changed
~~~~~~~~~~~~

- Clock cells: every clock buffer, register clock gate, SRAM clock gate and
  SRAM tree buffer is built SLVT (1,930 of the 2,047 clock cells stay SLVT
  after repair). The register tree's cell delay at SS fell from 217 ps
  (without 2.1's root delay buffer) to 183 ps in the first trial.
- Register clock gates: no branch buffers; each gate stands at the middle of
  its registers and the tree builder grows its branch. The builder's path
  depth is 6 to 7 (2.1: 7 to 8; 5 to 7 with the gates left in place), and
  with the gates at their registers' middle the skew is 23.5 ps (2.1:
  25.9 ps).
- SRAM clock tree: the root in the middle of the macro row drives two
  buffers and each of those two more, each at the middle of its share of
  gates, so the sixteen SRAM clock pins arrive within 1.6 ps (12 ps in 2.1).
- The register tree's delay buffer for the SRAM lead is the first of a list
  that reaches the lead's aim (70 ps on estimated wires); bfa22 has one
  BUFx12f.
- Hold repair: the repairs before routing add cells only at endpoints that
  miss the margin, and the ECO takes out, one chain at a time, the hold cells
  that the routed, extracted layout does not need (310 in bfa22), then
  repairs to 10 ps. The ECO times the port hold budgets from the register
  nearest each clock's fast mean, as sign-off's fast session does.
- Counting: the hold target counts the cells named hold*, the set that the
  flow's stage logs and ``make hold-cells`` count (2.1: 2,960 by that count;
  its pending list gave 2,791 delay cells).
- Reports and checks: ``make clock-stages`` gives the delay of each clock
  tree stage and SRAM clock path per corner. ``make hold-cells`` and ``make
  picture`` read the layout that is there. The GDS merge writes no time
  stamps, so one DEF gives the same GDS bytes. The views' block figures of an
  output take the extreme arrival over all paths, and the accumulator
  comparison takes sign-off's reference registers. The floorplan check's
  utilization fault grows the inverters as well as the flops.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Figure
     - Release 2.1
     - Release 2.2
     - Source of 2.2
   * - ``core_clk`` insertion delay at SS, TT and FF (mean)
     - 298.8, 219.2, 174.7 ps
     - 256.6, 198.5, 167.7 ps
     - clock report
   * - Skew at SS; crossing
     - 25.9 ps; 13.1 ps
     - 23.5 ps; 16.5 ps
     - clock report
   * - SRAM clock lead at FF
     - 65.6 ps
     - 56.6 ps
     - clock report
   * - Cells named hold*
     - 2,960
     - 994
     - flow, ``make hold-cells``
   * - Setup slack at SS, functional mode
     - +31.1 ps
     - +38.1 ps
     - sign-off
   * - Hold slack at FF, both modes
     - +9.2 ps
     - +7.8 ps
     - sign-off
   * - Power on the workload; clock network
     - 90.2 mW; 12.2 mW
     - 87.2 mW; 10.0 mW
     - sign-off
   * - Static IR drop, VDD and VSS
     - 1.03%, 1.05%
     - 0.99%, 1.06%
     - sign-off
   * - Memory-bank class, setup at SS
     - +83.3 ps
     - +89.3 ps
     - ``make path-classes``
   * - Lane accumulators, setup at SS and hold at FF
     - +85.4 ps, +12.0 ps
     - +64.5 ps, +10.5 ps
     - accumulator report on the sign-off parasitics
   * - Norm sum loops ``norm_q``, setup at SS and hold at FF
     - +79.2 ps, +14.4 ps
     - +41.8 ps, +14.8 ps
     - accumulator report on the sign-off parasitics
   * - Placed cells; utilization
     - 97,241; 76.9%
     - 93,961; 75.8%
     - sign-off
   * - SLVT share
     - 24.4%
     - 19.9%
     - SLVT check
   * - Wire length
     - 857,581 um
     - 856,103 um
     - sign-off
   * - Coverage; mutants, all and control
     - 100%, 100%; 30 of 30, 18 of 20
     - 100%, 100%; 30 of 30, 18 of 20
     - sign-off

Known limits
~~~~~~~~~~~~

- The insertion delay target of release 1.1 (220 ps at SS) stays open at
  256.6 ps. The SRAM clock path stayed at 107 to 123 ps at FF in every trial,
  and with the 45 ps lead it binds the register tree's fast-corner delay
  (design review, H1; Runs, section Release 2.2).
- Release 2.2 is not a drop-in replacement for 2.1 at the chip's clock: its
  insertion delays are shorter at every corner, and the chip moves its taps
  (Integration notes, section Clocks).
- Hold at FF is +7.8 ps at sign-off, less than 2.1's +9.2 ps, since the
  removal pass leaves cells only where the margin needs them.
- The tree stage's estimate of the SRAM lead still reads 18 to 47 ps above
  the routed figure, so the lead is aimed with that gap and judged routed.
- The router keeps the least width on M2 to M7, so the clock nets' wide
  rules do not lower their resistance.
- The limits of 2.1 on the shift mode, the SRAM view, the shift read-back of
  the views and the DRC sample hold unchanged.

Rebuilding release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 stays available with its own trees. Check out a437a71 and run
``make final`` there with an empty build folder; ``make signoff`` in that
checkout signs it off as its sign-off runs record.


Release 2.1
-----------

Release 2.1 is release 2.0, the 1.5 GHz grade, in the chip's slot of 330.0
by 165.0 um, 5,324 um2 less than the outline of releases 1.0 to 2.0. The
function at the ports, the register map and ``ID`` (version 2), the RTL, the
clocks and the budgets are those of release 2.0. Every layer from the
floorplan on is built again. It is layout run b21e (Runs, section Release
2.1), and its figures were recorded by ``make signoff SIGNOFF_FLAGS=--record``
(SIGNOFF PASS, 28 passed) in a437a71. ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of a437a71 with an empty build
folder rebuilt the layout byte for byte and gave SIGNOFF PASS (29 passed), and
every own check passed with its fault target (Sign-off runs, section Release
2.1).

What changed
~~~~~~~~~~~~

- Outline: the die is 330.0 x 165.0 um, exactly 2:1, and the locked limits
  hold it (at most 54,450 um2). The floorplan step derives the core from the
  die: 6,031 sites between 2.16 um margins and 596 rows, the largest count
  that keeps the flipped macros' M4 pins on their tracks, with a north margin
  of 1.92 um. It stops on a frozen row count that breaks that rule. The same
  netlist fills the core to 73.1% at the floorplan, against 66.6% in 2.0.
- Pins: the west and east pins are placed from a written order, each
  interface together, each bus from bit 0 upward and each channel's
  handshakes beside its payload, spread over the logic band on whole M4
  tracks (Integration notes, section Pins). In 2.0 the pin placer chose the
  order within a packed block.
- Placement: the region guides are sized at the band's density at the end of
  the flow (67.2%) instead of 60%, and the placement density target is 0.76.
  At global route the first 2.1 trial overflowed on 241 edges by 267 tracks
  (2.0: 409 edges, 424 tracks), none short of tracks.
- Clock trees: the tree stage aims the SRAM clock lead at 90 ps on estimated
  wires, so that the routed lead stays near that of 2.0 (65.6 ps at FF,
  2.0: 70.4 ps) with one delay buffer at the register root. The feedback
  input registers now sit on leaves at the register mean at both corners,
  which leaves one hold cell on each bit instead of three.
- Checks: the floorplan check holds the die and its 2:1, the track rule, the
  pin order against the written list and utilization of 72 to 80%, each with
  a fault target, and ``make floorplan-rows-fault`` shows the floorplan step
  stopping on 595 rows. ``make path-classes`` counts the port budgets from
  sign-off's reference registers, so its port classes equal sign-off's. The
  accumulator comparison requires both modes to agree.
- The RTL, the testbench and the test cases are those of 2.0.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Figure
     - Release 2.0
     - Release 2.1
     - Source of 2.1
   * - Die
     - 343.764 x 173.880 um
     - 330.0 x 165.0 um
     - release run
   * - Utilization, floorplan and final
     - 66.6%, 69.7%
     - 73.1%, 76.9%
     - floorplan step, release run
   * - Setup slack at SS, functional mode
     - +20.2 ps
     - +31.1 ps
     - release run
   * - Hold slack at FF, both modes
     - +9.3 ps
     - +9.2 ps
     - release run
   * - Power on the workload
     - 88.7 mW
     - 90.2 mW, SRAMs estimated
     - release run
   * - Static IR drop, VDD and VSS
     - 1.00%, 1.03%
     - 1.03%, 1.05%
     - release run
   * - ``core_clk`` insertion delay at SS (mean), skew; crossing
     - 297.9 ps, 32.1 ps; 17.6 ps
     - 298.8 ps, 25.9 ps; 13.1 ps
     - clock report
   * - SRAM clock lead at FF
     - 70.4 ps
     - 65.6 ps
     - clock report
   * - Lane accumulators, setup at SS and hold at FF
     - +47.9 ps, +13.6 ps
     - +85.4 ps, +12.0 ps
     - accumulator report on the sign-off parasitics
   * - Norm sum loops ``norm_q``, setup at SS and hold at FF
     - +34.9 ps, +12.5 ps
     - +79.2 ps, +14.4 ps
     - accumulator report on the sign-off parasitics
   * - Hold-repair cells
     - 3,019
     - 2,791
     - flow
   * - Synthesized and placed cells
     - 82,763, 96,566
     - 82,763, 97,241
     - release run
   * - Wire length
     - 885,965 um
     - 857,581 um
     - release run
   * - SLVT share
     - 16.7%
     - 24.4%
     - SLVT check
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - release run
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (99 and 102 proved to change no output)
     - release run

Known limits
~~~~~~~~~~~~

- The two targets of release 1.1 on the clock tree's insertion delay and the
  hold-repair cells stay open with the figures of 2.1.
- The feedback inputs are again the closest paths at sign-off (+31.1 ps at
  ``pin_data_q``), with one hold cell each behind the port buffer. A clock
  ahead of the mean would remove the cell, but the sign-off command holds
  registers on port paths within 5% of the period of the mean.
- The SLVT share rose from 16.7% to 24.4% in the denser band, within the
  35% limit.
- The power figure rests on the SRAMs' typical-only model and the limits'
  2.5 mW for each SRAM, and leaves glitch power out.
- The limits of release 1.1 on the shift mode, the SRAM view, the shift
  read-back of the views and the DRC sample hold unchanged.

Rebuilding release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 stays the 1.5 GHz grade in the outline of 1.0 to 2.0. Check out
7f3991d, the commit of its release run, and run ``make final``: it rebuilds
layout bfa24 from the RTL, and ``make signoff`` signs it off against the
limits of that commit.

Release 2.0
-----------

Release 2.0 is the 1.5 GHz grade of the block: ``core_clk`` at 666.7 ps at
SS 0.63 V 100 C and ``cfg_clk`` at exactly twice that, 1,333.4 ps, with its
rising edge on a ``core_clk`` rising edge. The function at the ports, the
register map and ``ID`` (version 2) are those of release 1.3, and the outline,
the pins and their order, the budgets and the spare islands are kept. Every
layer is built again from the RTL. It is layout run bfa24 (Runs, section
Release 2.0), and its figures were recorded by ``make signoff
SIGNOFF_FLAGS=--record`` (SIGNOFF PASS, 28 passed) in ebc8378. ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of 7f3991d with an empty build
folder rebuilt the layout byte for byte and gave SIGNOFF PASS (29 passed), and
every own check passed with its fault target (Sign-off runs, section Release
2.0).

What changed
~~~~~~~~~~~~

- Constraints: ``core_clk`` at 666.7 ps and ``cfg_clk`` at 1,333.4 ps, the
  reset bound at one core period and the scan ports at half a period in the
  functional mode. The outside delays stay 400, 300 and 740 ps, which leave
  244.7, 344.7 and 571.4 ps inside after the uncertainty.
- ``fb_tvalid`` and ``st_tready`` reach only register D pins. On the 1.3
  layout at the 2.0 clocks the handshake class was 26.6 ps short at the
  publish gate's enable. The parser's input registers now load in every
  cycle on the free clock, the formatter's output and skid gates open for a
  beat that could move with ``st_tready`` selecting the load, and the
  ``SOUNDING`` and ``SOUNDING_USERS`` registers load a cycle after the last
  beat behind a select on ``finished_q`` that shows the new values from the
  beat's edge. What the ports show is unchanged cycle for cycle.
- Synthesis targets 666.7 ps (82,763 cells, 3.9% more than 1.3), and the
  routed ECO repairs setup to +20 ps on extracted wires before it repairs
  hold. No pipeline register was added: every path class had slack at
  placement, with the multipliers of both stages, the norm unit and the Givens
  rotator at +19 ps and more.
- The head of the repository builds every layer from the RTL. The patch of
  release 1.3 and its base rebuild left it; their reusable parts are the
  procedures of ``flow/spare_eco.tcl``, shown by ``make spare-eco-trial``.
- ``make path-classes`` reports the slack of every endpoint class on a routed
  layout at SS and FF.
- The engines' pipeline is that of 1.3, so the engine unit bench and the
  schedule model stand as they were. The top-level testbench, its models and
  the test cases are those of 1.3 and pass unchanged.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Figure
     - Release 1.3
     - Release 2.0
     - Source of 2.0
   * - Setup slack at SS, functional mode
     - +22.9 ps at 740.7 ps
     - +20.2 ps at 666.7 ps
     - release run
   * - Hold slack at FF, both modes
     - +8.2 ps
     - +9.3 ps
     - release run
   * - Power on the workload
     - 82.6 mW at 1.35 GHz
     - 88.7 mW at 1.5 GHz, SRAMs estimated
     - release run
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.74%
     - 1.00%, 1.03%
     - release run
   * - ``core_clk`` insertion delay at SS (mean), skew; crossing
     - 300.6 ps, 29.8 ps; 14.1 ps
     - 297.9 ps, 32.1 ps; 17.6 ps
     - clock report
   * - SRAM clock lead at FF
     - 68.8 ps
     - 70.4 ps
     - clock report
   * - Lane accumulators, setup at SS and hold at FF
     - +66.3 ps, +13.7 ps
     - +47.9 ps, +13.6 ps
     - accumulator report on the sign-off parasitics
   * - Norm sum loops ``norm_q``, setup at SS and hold at FF
     - not reported
     - +34.9 ps, +12.5 ps
     - accumulator report on the sign-off parasitics
   * - Hold-repair cells
     - 2,798
     - 3,019
     - flow
   * - Synthesized and placed cells
     - 79,629, 91,956
     - 82,763, 96,566
     - release run
   * - SLVT share
     - 16.1%
     - 16.7%
     - SLVT check
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - release run
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (99 and 102 proved to change no output)
     - release run

Known limits
~~~~~~~~~~~~

- The two targets of release 1.1 on the clock tree's insertion delay and the
  hold-repair cells stay open with the figures of 2.0.
- The feedback inputs are the closest paths at sign-off (+20.2 ps at
  ``pin_data_q``), with three hold cells each behind the port buffer.
- The power figure rests on the SRAMs' typical-only model and the limits'
  2.5 mW for each SRAM, and leaves glitch power out.
- The limits of release 1.1 on the shift mode, the SRAM view, the shift
  read-back of the views and the DRC sample hold unchanged.

Rebuilding release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 stays the 1.35 GHz grade. Check out efc5610 with its full
history and run ``make final``: it rebuilds the base of release 1.2 from
commit ea44384 and the metal patch on it, and ``make base-check`` compares
the base with the digest of its release run (Tools, section Releases made in
metal alone).

Release 1.3
-----------

Release 1.3 adds the read-only register ``DROPPED`` at 0x24, which counts the
parser's drop events modulo 256, and reads ``ID`` version 2. The change was
made in the metal layers alone, on the final layout of release 1.2: the
ports, the abstract, every cell and its place, the fill and the outline are
those of 1.2. It is layout run bfa17 (Runs, section Release 1.3), built by
``make final`` in a checkout of efc5610, which rebuilds the base from commit
ea44384 and patches it (Tools, section Releases made in metal alone). The
head of the repository builds release 2.0. Its figures were recorded by
``signoff run --record`` (SIGNOFF PASS, 29 passed with frozen) and committed
in 50b92a8. ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
efc5610 with an empty build folder rebuilt the base and the patch byte for
byte and gave SIGNOFF PASS (30 passed), and every own check passed with its
fault target. The first release run, at 50b92a8, failed the sign-off
command's size, equiv and gatesim checks because patch mode did not yet
synthesize the new RTL (Sign-off runs, section Release 1.3).

What changed
~~~~~~~~~~~~

- ``DROPPED`` (Mender-BFA interface, section Registers): each of ``HEADER``,
  ``MASK``, ``STALE`` and ``LENGTH`` raised in a cycle adds one, two length
  errors in one cycle add one, a core reset clears the count and a
  configuration reset alone keeps it. Reads of 0x24 complete with OKAY and
  writes there are ignored with OKAY (release 1.2: SLVERR); 0x28 and above
  still answer SLVERR.
- The RTL keeps the count in ``bfa_parser`` on the free clock, with its
  increment and clear in the D logic. The layout builds it on eight spare
  flip-flops, clocked from four ``core_clk`` leaves that only buffers feed and
  joined to chains 0 and 1 inside those leaves' runs, and on 74 spare gates.
  The read data, read response and write response of 0x24 are rebuilt on
  spares at the D pins of their registers, and the two changed version bits
  swap their tie nets.
- The testbench has a twelfth run, ``dropped``, and the tests of 1.1 that
  read ``ID`` or 0x24 follow the change, each marked with it.
- ``make final`` in this release builds the base from its commit and the
  patch on it (``LAYOUT_SOURCE = patch``), and ``make base-check`` compares the
  base with the digest of its release run.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Figure
     - Release 1.2
     - Release 1.3
     - Source of 1.3
   * - Setup slack at SS, both modes
     - +23.0 ps
     - +22.9 ps
     - release run
   * - Hold slack at FF, both modes
     - +8.2 ps
     - +8.2 ps
     - release run
   * - Power on the workload
     - 82.6 mW
     - 82.6 mW, SRAMs estimated
     - release run
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.74%
     - 0.80%, 0.74%
     - release run
   * - ``core_clk`` insertion delay at SS (mean), skew; crossing
     - 300.6 ps, 29.8 ps; 13.8 ps
     - 300.6 ps, 29.8 ps; 14.1 ps
     - clock report
   * - SRAM clock lead at FF
     - 68.7 ps
     - 68.8 ps
     - flow
   * - Cells added, removed, resized, moved; nets routed again
     - 
     - 0, 0, 0, 0; 152
     - frozen check
   * - Spares used
     - 
     - 82 of 910 (8 SDFHx1, 74 gates), farthest 79.0 um from the point it serves
     - patch report
   * - Synthesized cells of the RTL
     - 79,945
     - 79,629
     - release run
   * - Coverage, lines and branches
     - 99.87%, 99.83%
     - 100%, 100%
     - release run
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (99 and 102 proved to change no output)
     - release run

Known limits
~~~~~~~~~~~~

- The two targets of release 1.1 on the clock tree and hold repair stay open
  with the figures of 1.2, since a metal-only release keeps the trees and
  adds no cell.
- A few timing cases of ``DROPPED`` that the specification leaves open are not
  checked cycle by cycle (Mender-BFA verification, section What is not
  covered).
- The equivalence check names the spare flip-flops of the patch after their
  RTL registers (Tools, section Equivalence).
- The limits of release 1.1 on the shift mode, the SRAM view, the shift
  read-back of the views and the DRC sample hold unchanged.

Release 1.2
-----------

Release 1.2 is the base for changes of function made in the metal layers
alone. Its function, ports, outline and ``ID`` (version 1) are those of
release 1.1, and every layer is new. It adds 910 spare cells in 65 islands
over the logic band and takes the version field of ``ID`` from eight tie
cells, so that a revision is a change of metal (Mender-BFA specification,
section Spare cells). It is layout run bfa14 (Runs, section Release 1.2),
built from commit ea44384. Its figures were recorded by ``signoff run
--record`` on that layout (SIGNOFF PASS, 28 passed) and committed in f1b6d26,
and ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of f1b6d26
with an empty build folder rebuilt the layout and gave SIGNOFF PASS (29
passed) with the same figures, and every own check passed with its fault
target (Sign-off runs, section Release 1.2).

What changed
~~~~~~~~~~~~

- 65 islands of 14 cells each (NAND2, NOR2, INV, AOI22, OAI22, XOR2, XNOR2,
  AO222, BUF, a delay cell, two SDFHx1, TIEHI and TIELO) stand at the points
  of a 12 by 10 grid that a placement row covers. The placement step places
  and fixes them after its first global placement, and ties every input to
  the island's own TIELO. Their names begin with ``spare_``, and the scan
  swap, both stitchings, the removal of repeaters without loads and the
  repair steps leave them alone.
- ``bfa_revision`` holds one TIEHI or TIELO for each bit of the version
  field, and synthesis and the layout keep each on its own net to the read
  mux.
- The floorplan and scan checks count the spares apart and require every
  input of an unused spare to be tied in its island, each with a new fault
  target that opens one spare input.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Figure
     - Release 1.1
     - Release 1.2
     - Source of 1.2
   * - Setup slack at SS, both modes
     - +19.1 ps
     - +23.0 ps
     - record run
   * - Hold slack at FF, both modes
     - +9.1 ps
     - +8.2 ps
     - record run
   * - Power on the workload
     - 83.3 mW
     - 82.6 mW, SRAMs estimated
     - record run
   * - Leakage of the 910 spares (typical corner)
     - 
     - 1.05 uW of 2.35 mW
     - record run, power table
   * - ``core_clk`` insertion delay at SS (mean), skew
     - 298.5 ps, 31.1 ps
     - 300.6 ps, 29.8 ps
     - flow, bfa14
   * - SRAM clock lead at FF
     - 61.9 ps
     - 68.7 ps
     - flow, bfa14
   * - Static IR drop, VDD and VSS
     - 0.94%, 0.80%
     - 0.80%, 0.74%
     - record run
   * - Hold-repair cells
     - 3,114
     - 2,798
     - flow, bfa14
   * - Cells
     - 79,976 synthesized (sign-off), 92,035 placed
     - 79,945 synthesized (sign-off), 91,956 placed with 910 spares
     - record run
   * - Standard-cell area over the core
     - 69.0%
     - 68.8%, 68.6% without the spares
     - flow, bfa14
   * - Die
     - 343.764 x 173.880 um
     - same
     - record run

Known limits
~~~~~~~~~~~~

- The ``core_clk`` insertion delay is 300.6 ps at SS against the target of
  220 ps (``signoff/pending``, row clock-insertion), for the reason given
  under release 1.1.
- Hold repair adds 2,798 cells against the target of 2,500 (``signoff/pending``,
  row hold-repair-cells). The first run of the base, whose netlist differed
  by one cell, added 2,354.
- The limits of release 1.1 on the shift mode, the SRAM view, the shift
  read-back of the views and the DRC sample hold unchanged.

The base is rebuilt by ``make final`` in a checkout of commit ea44384, and
by ``make base`` in release 1.3.

Release 1.1
-----------

Release 1.1 of Mender-BFA lowers the block's power on the sign-off workload
from 153.7 mW to 83.3 mW. It keeps the function, the outline, the ports and
every sign-off bar of release 1.0, and the testbench is the same, byte for
byte, as the one that judged 1.0. It is layout run bfa12 (Runs, section
Release 1.1), built from commit 21661c3. ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of commit 7a68af6, whose RTL,
constraints and flow are those of 21661c3, with an empty build folder,
rebuilt the same layout (its ``6_final.def`` equal byte for byte) and gave
SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults), and every own check of ``make signoff`` passed with its fault
target. The first release run, at 21661c3, had the same verdict and figures,
but the clock report's fault target passed its broken input there, which was
too weak and was made stronger in commit 4f8a5d1. The sign-off runs (section
Release 1.1) hold both runs, the verdict and its figures.

What changed
~~~~~~~~~~~~

- Each SRAM's clock passes a clock gate of its own, enabled by the request
  register that drives the macro's ``ce_in``, so a macro is clocked on its
  1,003 accesses in the 71,747 cycles of the workload and not on every
  cycle. An assertion beside each pair checks that read data is taken only
  after a read that reached the macro. The gates are ICGx8DC cells under the
  macros' clock pins, driven by a tree of their own from the ``core_clk``
  pin.
- The lane and norm pipeline stages load through 66 new clock gates, enabled
  by the valids of their stages. The lane accumulators stay on the free
  clock as single-stage loops.
- Register clock gates of more than 64 registers, or wider than 40 um, drive
  one level of buffers that the layout builds before the clock tree.
- Every array read of the RTL stays in range, and the equivalence check now
  leaves x of the RTL free.
- The interface document states the outcome of ``FLUSH`` at a report
  boundary, tested by a new case and a new bench, and that outputs with their
  valid low carry any value.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Figure
     - Release 1.0
     - Release 1.1
     - Source of 1.1
   * - Setup slack at SS, both modes
     - +28.3 ps
     - +19.1 ps
     - release run
   * - Hold slack at FF, both modes
     - +9.0 ps
     - +9.1 ps
     - release run
   * - Power on the workload
     - 153.7 mW
     - 83.3 mW, SRAMs estimated
     - release run
   * - SRAM clock power (Liberty)
     - 60.2 mW
     - 2.9 mW
     - record run of bfa12
   * - ``core_clk`` insertion delay at SS (mean), skew
     - 280.7 ps, 30.3 ps
     - 298.5 ps, 31.1 ps
     - clock report
   * - SRAM clock lead at FF
     - 61.3 ps
     - 61.9 ps
     - clock report
   * - Static IR drop, VDD and VSS
     - 1.24%, 1.09%
     - 0.94%, 0.80%
     - release run
   * - Hold-repair cells
     - 3,460
     - 3,114
     - flow
   * - Cells
     - 79,363 synthesized, 91,012 placed
     - 79,992 synthesized, 92,035 placed
     - flow
   * - Clock gates
     - 250
     - 332 (16 for the SRAMs)
     - synthesis
   * - Die
     - 343.764 x 173.880 um
     - same
     - release run

Known limits
~~~~~~~~~~~~

- The ``core_clk`` insertion delay is 298.5 ps at SS, against a target
  of 220 ps. The SRAM clock lead of 45 ps binds it, since the SRAM clock path
  crosses about 250 um of the die (``signoff/pending``, row clock-insertion).
- Hold repair adds 3,114 cells, against a target of 2,500
  (``signoff/pending``, row hold-repair-cells).
- In the shift mode the SRAM clocks run every cycle and the macros' contents
  are not kept through a scan test.
- Control mutants 102 and 110 survive the sign-off command's draw. Each was
  proved to change no output (``make prove-mutants``, Verification, section
  Mutants), so no test can catch them.
- The SRAM has a typical-corner view only. Every figure on a path through an
  SRAM, and the SRAM power, is an estimate with a 10% derate.
- The open timer cannot clock the gated registers in the shift mode with
  ``scan_en`` held, so the shift read-back of the views leaves them out, and
  the accumulator report must agree with the sign-off timing in the
  functional mode only.
- The sign-off DRC runs the deck on the windows that the command samples;
  four further draws were run on this layout (Sign-off runs, section Release
  1.1).

Release 1.0 is rebuilt by ``make final`` in a checkout of commit f0ab53a.

Release 1.0
-----------

Release 1.0 of Mender-BFA is the flat ASAP7 block at 1.35 GHz of layout run
bfa7 (Runs, section Closure), built from commit f0ab53a with the RTL frozen
since the first whole sign-off. It was judged by ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of that commit: the sign-off
command with its release bars gave SIGNOFF PASS (29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults) in 1 h 52 min, and every own check
of ``make signoff`` passed, each fault target failing as it must. Later
commits change documents and run records only. The verdict and its figures are
in the sign-off runs (section Release 1.0).

Delivered
~~~~~~~~~

``make views`` writes every view from the final database into
``build/bfa/views``. The views are built, not committed, and ``make final``
followed by ``make views`` rebuilds them from the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``bfa.gds``
     - Merged layout, with the sixteen SRAM cells left empty as the platform
       provides them
   * - ``bfa.lef``
     - Abstract with the die, signal pins, M9 supply straps and obstructions
   * - ``bfa_slow.lib``, ``bfa_typical.lib``, ``bfa_fast.lib``
     - Timing models of the functional mode
   * - ``bfa.v``, ``bfa_logic.v``
     - Final netlist, with and without fill, decap and tap cells
   * - ``bfa.spef``
     - Parasitics of the final layout
   * - ``bfa_func.sdc``, ``bfa_shift.sdc``
     - Constraints of both modes at the block's ports
   * - ``accumulators.rpt``, ``accumulators.csv``
     - Lane accumulator slack report (``make accumulator-report``)

The integration notes describe each view and how the chip uses it.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Clock
     - 1.35 GHz (740.7 ps), ``cfg_clk`` at half
     - specification
   * - Setup slack at SS, both modes
     - +28.3 ps
     - release run
   * - Hold slack at FF, both modes
     - +9.0 ps
     - release run
   * - Lane accumulators, worst setup at SS and hold at FF
     - +69.7 ps, +11.5 ps, 16 single stages
     - accumulator report, equal to the release run
   * - ``core_clk`` insertion delay at SS (mean), skew
     - 280.7 ps, 30.3 ps
     - clock report
   * - Power on the workload
     - 153.7 mW, SRAMs estimated
     - release run
   * - Static IR drop, VDD and VSS
     - 1.24%, 1.09%
     - release run
   * - Die
     - 343.764 x 173.880 um (59,773.7 um2)
     - release run
   * - Cells
     - 79,363 synthesized, 91,012 placed (3,460 from hold repair)
     - release run, flow
   * - Utilization after repair
     - 68.5%
     - release run
   * - SLVT share
     - 16.2%
     - flow
   * - Coverage, mutants
     - 99.87% lines, 99.83% branches; 30 of 30 and 18 of 20
     - release run

Known limits
~~~~~~~~~~~~

- The SRAM has a typical-corner view only. Every figure on a path through
  an SRAM, and the SRAM power, is an estimate with a 10% derate.
- The Liberty views cover the functional mode. The shift mode is timed in the
  block's sign-off only.
- The open timer cannot clock the gated registers in the shift mode with
  ``scan_en`` held, so the shift read-back of the views leaves them out, and
  the accumulator report must agree with the sign-off timing in the
  functional mode only.
- The sign-off DRC runs the deck on the windows that the command samples.
- About 3,460 cells come from hold repair. Most sit on scan links between
  clock leaves and on short register paths whose ends hang on different
  branches of the tree.
- The interface document leaves open what outputs carry while their valid is
  low.
- The release was judged on a layout built in a shared build folder that a
  clean checkout reuses when the content of every stage's inputs is the same;
  CI builds the same layout from nothing and it matched bit for bit
  (``6_final.def``).
