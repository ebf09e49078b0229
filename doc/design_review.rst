Design review
=============

The plan was reviewed twice before design work, each time by readers who had
only the requirements and the plan and worked concrete cases through it. The
table keeps every fault that they could show, its fix, and the test or run
that covers it. Runs named ``test=NAME`` are runs of the top-level testbench
(see the verification plan); cases are folders of ``tests/cases``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Norms and normalization on the lanes cost 128 lane cycles a tone, and a
       two-tone schedule settled near 290 cycles a tone against 256.
     - high
     - A norm-and-scale stage per engine beside the lanes (squarer on the
       write-back, reciprocal square root, scaler into the basis register).
     - Pass-level schedule model in the engine document; ``FIGURE
       tone_cycles`` of ``test=workload``, failing above 256.
   * - R2
     - An absolute dependent-user floor cannot tell a dependent 50 dB user
       from a clean 20 dB user, since both reach a squared norm near 353 LSB.
     - medium
     - The residual is compared with the floor times the user's own squared
       mantissa.
     - Case ``dependent`` (a): only the dependent user is flagged.
   * - R3
     - The delta SNR read-modify-write holds ``fb_tready`` low for most of a
       sounding although both banks are idle.
     - medium
     - The interface document states the acceptance rate of each section.
     - Acceptance-rate monitor of the testbench, active in every run.
   * - R4
     - One configuration served two soundings that overlap in the engines.
     - medium
     - Mask and floor are captured when a bank opens and travel with every
       tone. The SNR reference is computed at the close.
     - Case ``workload``: the floor changes between the soundings and the
       last tones of the first sounding match the model.
   * - R5
     - ``st_tuser`` had no width but carried the tone index.
     - medium
     - ``st_tuser[11:0]``, tone index in [7:0] and beat index in [11:8].
     - Both fields checked on every beat in every run.
   * - R6
     - A sounding had no identity, so a missing or truncated report mixed
       soundings.
     - high
     - Dialog token and loaded bits per bank, exact-length rule, close on a
       full mask, a new token or a flush, dropped reports raise events.
     - Case ``malformed`` and case ``partial``.
   * - R7
     - A core reset alone cut both streams with no way to resynchronize.
     - high
     - Ready and valid outputs gated while in reset, the parser resynchronizes
       on ``fb_tuser``, and the beat index shows the precoder a new tone.
     - ``test=core_reset`` and ``test=both_resets``.
   * - R8
     - The SNR span exceeds Q1.11 and an 8-bit quarter-dB sum wraps.
     - medium
     - A 9-bit offset from a per-sounding reference 7 dB above the strongest
       average, and a mantissa and exponent table (see R16), with a weak flag.
     - Case ``snr_extremes``, with the model's angle error against
       double-precision MGS in its description.
   * - R9
     - A configuration reset alone stranded an AXI4-Lite transaction.
     - medium
     - Ready outputs low while in reset, and the interface document states
       that an outstanding access is lost.
     - ``test=cfg_reset``.
   * - R10
     - The locked cell count is twice the planned size.
     - medium
     - None: the lock is a ceiling. The run table tracks the count against
       75,000.
     - Trial synthesis record (Runs, section Trial synthesis).
   * - R11
     - One engine has no floorplan and two leave little width.
     - high
     - The freeze step computes the width from the measured area and stops
       if the macro row does not fit. ``NUM_ENGINES`` = 1 is excluded.
     - Floorplan width report (Runs, section Trial synthesis).
   * - R12
     - SRAM clock pins 84 um from the logic broke the clock slew limit.
     - high
     - Bank A as S and bank B as FS, pins facing a shared channel near the
       logic band.
     - Floorplan check (macro orientation). Clock slew at the SRAM pins is
       measured after the clock tree.
   * - R13
     - Three engines sit at the machine's sign-off limit.
     - medium
     - Three engines only if trial synthesis stays under about 110,000
       cells.
     - Trial synthesis record (Runs, section Trial synthesis).
   * - R14
     - Rows in the channels get no taps.
     - medium
     - Channel rows removed and covered by hard blockages.
     - ``signoff run --early`` on the placed layout (taps) and the floorplan
       check.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - Discarding up to the next ``fb_tlast`` after every core reset,
       power-up included, throws away a complete first report.
     - high
     - ``fb_tuser`` marks the first beat of a report. After a core reset or
       a dropped report the parser discards beats only until a marked beat.
     - ``test=core_reset`` (a report sent in the first allowed cycle after
       release is loaded) and every case, which starts right after reset.
   * - R16
     - A user 40 dB below the strongest enters MGS at about 9 LSB, so its
       residual rounds to a vector that overlaps the stronger user's basis
       vector by -8 dB without being flagged.
     - high
     - Amplitude split into a mantissa near full scale and a power-of-two
       exponent. MGS and the dependent test run on the mantissa, and the
       exponent goes only into the reported r\ :sub:`kk`.
     - Case ``dependent`` (b).
   * - R17
     - A repeat of a user's report arriving after its bank closed opened the
       other bank as a false sounding, and a late report of an old token
       closed the next sounding early.
     - high
     - The token of the last closed sounding is kept, and a report that
       carries it is dropped with ``STALE``.
     - Case ``malformed``.
   * - R18
     - A truncated repeat of a loaded user left the user marked as loaded
       with mixed words.
     - high
     - The loaded bit is cleared when a header is accepted and set only when
       the report ends complete.
     - Case ``malformed``.
   * - R19
     - Capturing the mask at the close applied the next sounding's mask to
       the current one.
     - medium
     - Mask and floor are captured at the first header of a bank and used for
       acceptance, closing and computation.
     - Case ``malformed`` (mask change during loading) and case
       ``workload``.
   * - R20
     - An asynchronous reset assertion could drop ready or valid outputs
       inside the setup window of the MAC, the precoder or the other domain.
     - medium
     - Reset synchronizers without asynchronous clear, so assertion is
       synchronous as well. The domain reset comes from the second stage
       alone: an earlier version asserted it from the first stage too, which
       let a metastable first stage reach the ready and valid outputs. The
       added cycles are part of the minimum reset length.
     - ``test=core_reset``, ``test=cfg_reset`` and ``test=both_resets`` (no
       handshake while a domain is in reset), and static timing of the reset
       paths.

Release 1.1
-----------

The power job of release 1.1 gates the SRAM clocks and changes the clock
trees, so the SRAM clock gates and trees were reviewed again against the
requirements, the plan and the landed design of release 1.0. No functional
fault was found in gating the SRAMs by their selects: read data is used only
under the ``taken`` flags, and the selects reset to 0.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The wrapper's ICGx1 cannot drive an SRAM clock pin of 25 fF within the
       60 ps clock-pin slew at TT, and the SRAM taps of the clock step would
       wire the macro pins straight to the channel buffers, past the gate.
     - high
     - The layout sizes each SRAM gate to ICGx8DC and places it under its
       macro's clock pin, and the SRAM tree taps the gates' clock pins.
     - Sign-off clocks and electrical checks (slew at every SRAM and gate
       pin, every corner, routed layout); ``make check-clocks`` (SRAM lead).
   * - P2
     - The SRAM clock lead, the gate and a shallower register tree pull
       against each other. Losing the lead would move the 50 ps SRAM hold
       onto about 2,000 input pins as delay cells.
     - high
     - The SRAM path is budgeted in the specification (pin arrival with the
       gate at most the register mean less 45 ps at every corner), and the
       clock step delays the register trees at their root until the lead
       holds, with a margin for routing.
     - ``make check-clocks`` (SRAM lead at every corner on extracted wires).
   * - P3
     - Gates of more than about 100 registers cannot drive them in one stage
       within 60 ps of slew, and balancing a gate's clock pin with the free
       leaves puts the gated registers a gate stage late.
     - medium
     - Gates are sized in the layout, gates of more than 64 registers or
       wider than 40 um drive one level of buffers, and the tree builder
       balances each gate with the time behind it.
     - ``make check-clocks`` (skew at every corner, both modes) and the
       sign-off clocks check.

Releases 1.2 and 1.3
--------------------

Release 1.2 adds spare cells, and release 1.3 builds a change of function on
them in metal alone. The plan for the two was read against the requirements,
the landed design of release 1.1 and the sign-off command's notes on the
frozen and equivalence checks and on ECOs, and four faults were found before
work began.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - About 130 spare flip-flops with their clocks on a tie net stop the
       stitching, which finds no clock source; the removal of repeaters
       without loads deletes every spare inverter, buffer and delay cell; the
       floorplan and scan checks then find flip-flops outside the chains.
     - high
     - One reserved prefix, ``spare_``, which the scan swap, both stitchings,
       the removal of repeaters and repair skip. The floorplan and scan checks
       count spares apart and require the inputs of an unused spare tied in
       its island. The patch adds the flip-flops that it uses to the chain
       record.
     - ``make check-floorplan`` and ``make check-scan`` on the placed and
       routed layouts of bfa14 (910 spares counted, 26,770 chain flops), and
       their fault targets ``check-floorplan-spare-fault`` and
       ``check-scan-spare-fault``, in the release runs of 1.2 and 1.3.
   * - E2
     - Most clock leaves near the parser are behind a clock gate or are SRAM
       clocks. A ``DROPPED`` flip-flop on the feedback pin's gate misses drops
       decided while that gate is closed, and one on an SRAM gate arrives
       about 62 ps early. A flip-flop joined to a chain by distance lands in
       another leaf's run.
     - high
     - The RTL keeps the increment and the clear in the D logic of registers
       on the free clock. The patch clocks each used flip-flop from the
       nearest leaf that only buffers feed from the ``core_clk`` pin and
       joins it to the chain between two registers of that leaf.
     - ``make check-clocks`` and the chain leaf-order check of
       ``make check-floorplan`` on the 1.3 layout, and the core-reset cases of
       ``test=dropped`` with the feedback stream idle.
   * - E3
     - The flow's routed database precedes the routed ECO stage, which adds
       about 300 hold cells, so a patch or a frozen check started there does
       not compare with the signed-off base.
     - medium
     - The patch and the frozen check both start from the base's final DEF,
       which ``make base`` rebuilds from the base's commit and ``make
       base-check`` compares with the digest of its release run.
     - The frozen check (base layers, pins, pin order, outline) in the
       release run of 1.3, and ``make base-check`` in CI up to release 1.3
       (commit efc5610 holds both).
   * - E4
     - A header in the middle of a report raises ``LENGTH`` for that report
       and can raise ``HEADER``, ``MASK`` or ``STALE`` for itself in the same
       cycle, so a count of the OR of the events undercounts.
     - medium
     - ``DROPPED`` adds the raised event bits of a cycle, 0 to 2, and the
       specification states that two length errors in one cycle add one.
     - ``test=dropped`` against the model: each reason alone, a mid-report
       header that is dropped, one that carries ``fb_tlast``, and the wrap.

Release 2.0
-----------

Release 2.0 is the block at 1.5 GHz. Its plan was read against the
requirements, the landed design of release 1.3 with its run records and the
sign-off command's notes on timing and closing, by arithmetic and without
runs, and five faults were found between the faster clock, the ports, the
locked testbench and the clock trees.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``cfg_clk`` at 1,333.3 ps is not twice 666.7 ps. The timer finds no
       common period and times each ``cfg_clk`` launch against the
       ``core_clk`` edge 0.1 ps later, so every path from a configuration
       register into the core fails by its whole delay.
     - high
     - ``cfg_clk`` is exactly twice the core period, 1,333.4 ps, with its
       rising edge on a ``core_clk`` rising edge.
     - The worst ``cfg_clk`` to ``core_clk`` path of ``make path-classes``
       on the 2.0 layout, timed with a 666.7 ps relation, and sign-off timing
       logs without a warning.
   * - G2
     - ``fb_tvalid`` enables the parser's input-register gate and
       ``st_tready`` the formatter's output, skid and publish gates. An
       enable is checked at the gate's clock pin, ahead of the registers'
       mean, and no pipeline register can go into a same-cycle handshake.
     - high
     - The handshake inputs reach only register D pins. The parser's input
       registers load in every cycle, the formatter's gates open for a beat
       that could move with ``st_tready`` selecting the load, and the
       published ``SOUNDING`` registers load a cycle later behind a select
       that shows the new value from the handshake's edge.
     - The handshake class of ``make path-classes`` on the 1.3 layout at the
       2.0 clocks (26.6 ps short) and on the 2.0 layout, and the setup of the
       sign-off runs of 2.0. The locked bench passes unchanged.
   * - G3
     - The locked top-level bench checks the AXI4-Lite read response one
       ``cfg_clk`` cycle after the address and the edge at which
       ``SOUNDING`` is sampled, and the parser's read-modify-write needs its
       five-cycle gap. A stage in either fails the bench.
     - medium
     - No stage goes into the register read path or the read-modify-write.
       The core-to-configuration reads close in one core period.
     - The locked bench in the sign-off runs of 2.0, and the
       core-to-configuration class of ``make path-classes``.
   * - G4
     - A new ``ID`` version fails the locked benches, which expect version 2.
     - medium
     - ``ID`` keeps version 2.
     - The locked top-level and unit benches, unchanged.
   * - G5
     - A shallower ``core_clk`` tree cannot keep the 45 ps SRAM clock lead
       (run bfa9: 259.8 ps with a lead of 41.2 ps), and the SRAM figures of
       the plan were understated.
     - medium
     - The trees stay near 300 ps, and only the lead above 45 ps at FF may be
       spent.
     - ``make check-clocks`` at every corner (lead, skew, crossing) and hold
       at FF with the hold-repair count, in the sign-off runs of 2.0.

Release 2.1
-----------

Release 2.1 is release 2.0 in the chip's slot of 330.0 by 165.0 um. Its plan
was read against the requirements, the landed design of release 2.0 with its
run records and the reports of a rebuild of its layout, by reading and
arithmetic without runs, and five faults were found between the smaller
outline, the floorplan rules, the clock trees, the pins and the checks.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A core of 595 rows puts its top edge at 162.810 um, and all of the
       flipped macros' M4 pins 18 nm off their tracks, while the floorplan
       step skipped its track test on frozen rows. With equal 2.16 um
       margins the legal 596 rows make the die 165.24 um tall, over the
       slot, and the check held the core, not the die, at 2:1.
     - high
     - The die is drawn at 330.0 by 165.0 um. The core is 596 rows of 6,031
       sites with a north margin of 1.92 um. The floorplan step stops on a
       row count off the track rule, frozen or derived, and the 2:1 test is
       on the die.
     - ``make check-floorplan`` (die, 2:1, track rule) with
       ``check-floorplan-die-fault`` and ``check-floorplan-track-fault``,
       ``make floorplan-rows-fault`` on 595 rows, and the router's zero
       violations on the 2.1 layout, macro pins included.
   * - C2
     - The SRAM clock lead is also the SRAM read paths' time. A tree cut to
       a 45 ps lead at FF would take about 42 ps at SS from the memory-bank
       class (+38.2 ps in 2.0).
     - high
     - The tree stage aims at a lead of 90 ps on estimated wires, so that
       only what the SRAM clock path gets shorter comes out of the register
       tree, and the lead is read on extracted wires.
     - ``make check-clocks`` at every corner on the routed layout (lead
       65.6 ps at FF in run b21e), and the memory-bank class of
       ``make path-classes`` at +15 ps or more at SS.
   * - C3
     - With the region guides at 60% and the tree, repair and hold cells in
       no guide, the open band would fill to about 70% against a placement
       density target of 0.72.
     - medium
     - The guides are sized at the band's density at the end of the flow
       (67.2%), and the density target is 0.76. Each floorplan trial is
       judged at global route.
     - The global-route figures of each trial in Runs, section Release 2.1,
       and setup at SS of at least +15 ps on the routed layout.
   * - C4
     - The pin placer scrambled the bits of each bus within its block of
       pins, and a new outline gives a new order.
     - medium
     - The floorplan places the side pins from a written order, each
       interface together, each bus in bit order, handshakes beside their
       payload.
     - ``make check-floorplan`` compares the DEF's order with the list, and
       ``check-floorplan-order-fault`` swaps ``fb_tdata[3]`` and
       ``fb_tdata[4]``.
   * - C5
     - The floorplan check required 66% utilization and a 2:1 core within
       0.02, and the 2.1 core is 2.024:1 at about 73% starting utilization.
     - medium
     - The specification records that the chip's slot sets the 2.1 outline
       and that 66% belongs to the outline of 1.0 to 2.0. The check's
       utilization bounds are 72 to 80%, set from the 2.1 figures.
     - ``make check-floorplan`` on the placed and final layouts (74.6% and
       76.7%) with ``check-floorplan-utilization-fault``.

Release 2.2
-----------

Release 2.2 is release 2.1 with its clock network and hold repair rebuilt. Its
plan was read against the requirements, the landed design of release 2.1 and
its run records, by reading and arithmetic without runs, and five faults were
found between the trees, the SRAM clock lead, hold repair, the chip's clock
and the budgets. The runs named below are in Runs, section Release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A 220 ps register tree at SS is about 129 to 139 ps at FF, and the
       SRAM clock path of 2.1 takes 109.1 ps at FF, so the lead would fall
       to 20 to 30 ps, under its 45 ps bound. The plan had said that the
       register tree alone binds the insertion delay.
     - high
     - The SRAM clock path is a trial of its own, and every register-tree
       trial is judged against the SRAM arrival plus 45 ps at FF on the
       routed layout. Where the path cannot come down, 220 ps stays pending
       with this cause.
     - ``make check-clocks`` (lead at every corner) and the memory-bank
       class of ``make path-classes`` on the routed layout; ``make
       clock-stages`` gives the SRAM clock path by part for each trial.
   * - H2
     - The lead read at the tree stage has run 24 to 25 ps above the routed,
       extracted lead, so a trial aimed near 50 ps passes at the tree stage
       and reads about 26 ps routed.
     - medium
     - The tree stage aims at 45 ps plus the last measured gap, and a lead
       is taken only from a routed trial.
     - The tree-stage and routed leads of each trial side by side in Runs,
       section Release 2.2 (gaps of 18 to 47 ps).
   * - H3
     - Most hold cells of 2.1 are surplus on the routed layout: the repairs
       on estimated wires overshoot, and resizing or a slower Vt removes none
       of them.
     - medium
     - A removal pass on the routed, extracted layout takes hold cells out
       one chain at a time while the endpoints keep the ECO's hold margin,
       and the repairs before routing add cells only at endpoints that miss
       their margin.
     - The count by stage and kind before and after the pass in Runs,
       section Release 2.2, and sign-off hold in both modes.
   * - H4
     - A chip balanced to the insertion delays of 2.1 would clock the
       registers of 2.2 early, which shrinks the MAC's input budget and
       costs hold at the precoder, while the block's own sign-off, counted
       from its own mean, reads the same or better.
     - medium
     - 2.2 is not a drop-in replacement for the chip's clock: the
       integration notes give the new insertion delays and the difference
       from 2.1 at each corner, and the rebuilt Liberty carries them.
     - The views' read-back against the block (``make views-check``) and
       the clock table of the integration notes.
   * - H5
     - The pending count of 2.1 (2,791) and its breakdown by kind (1,609,
       1,001, 315 and 40) were different sets: the first counted the
       layout's delay cells (65 of them spares, 50 not named hold*, 284 hold
       cells that are buffers left out), the second the 2,960 cells named
       hold*.
     - low
     - The target counts the cells named hold*, which the repair stages add
       and which are what ``make hold-cells`` breaks down; 2.1 has 2,960 by
       that count. The flow's stage logs count the same set.
     - ``make hold-cells`` and the flow's count on the same layout in Runs,
       section Release 2.2.
