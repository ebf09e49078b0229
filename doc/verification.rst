Mender-BFA verification
=======================

The block is verified at its pins by one self-checking testbench,
``tb/bfa_tb.sv`` (module ``bfa_tb``). It was written from the interface
document and the specification, not from the RTL. It drives ``bfa`` only
through its ports, never looks inside the design, overrides no parameter,
and writes no file. Each run plays a stimulus, checks every steering beat and
every register read, and checks the protocol rules of both streams and of
AXI4-Lite in every cycle. A run ends with ``BENCH PASS`` or with
``BENCH FAIL`` and the first error, followed by ``$error``.

Most stimuli are cases written by the reference model into
``tests/cases/NAME``. The model has no notion of time, so every result in a
case is one that the documents make independent of timing. The runs that
probe timing (resets, requests that meet, clock crossings) generate their own
traffic and check outcomes that the interface document fixes to the cycle.

Running the testbench
---------------------

You run the testbench from the repository root, once per run, with the run
named by ``+test=NAME``. The file list is every ``rtl/*.sv``, every
``tb/models/*.sv`` (the SRAM macro and the kit clock-gate cell) and
``tb/bfa_tb.sv``.

With Verilator::

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
     --top-module bfa_tb -Mdir build/tb/obj -o bfa_tb \
     rtl/*.sv tb/models/*.sv tb/bfa_tb.sv
   build/tb/obj/bfa_tb +test=workload

With the project's simulator, list the same files in a file list and run::

   $(SIM) -f build/tb/files.f --top bfa_tb --seed 1 +test=workload   (see tools/tools.mk)

For a random start state in the simulator, add
``--two-state=random:N --two-state-module bfa``. In Verilator the plusargs
``+verilator+rand+reset+2 +verilator+seed+N`` do the same, and the run
``both_resets`` carries them.

The testbench takes these plusargs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Effect
   * - ``+test=NAME``
     - The run, from the table of runs below. Default ``workload``.
   * - ``+period_ns=P``
     - ``core_clk`` period in ns. Default 0.7407. ``cfg_clk`` has twice the
       period and rises with every second ``core_clk`` rising edge.
   * - ``+seed=N``
     - Seed of the testbench's own random numbers (gaps, ``st_tready``,
       angle data of generated reports). Default 1.
   * - ``+cases=DIR``
     - Folder that holds the cases. Default ``tests/cases``.

Every run prints ``FIGURE cycles N``, the number of ``core_clk`` cycles it
simulated. The run ``workload`` also prints ``FIGURE tone_cycles`` and
``FIGURE report_cycles``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Plusargs
     - What the run does
   * - ``+test=workload``
     - Case ``workload``: two eight-user soundings back to back, with
       ``NORM_FLOOR`` raised between them, ``st_tready`` always high. Measures
       the throughput figures.
   * - ``+test=partial``
     - Case ``partial``: partial user sets, closing by full mask, by a new
       token and by ``FLUSH``, ``STATUS`` while loading, register checks.
   * - ``+test=malformed``
     - Case ``malformed``: repeated, truncated and dropped reports with every
       event, a mask change during loading, a stale token.
   * - ``+test=dependent``
     - Case ``dependent``: dependent and weak users beside strong ones.
   * - ``+test=snr_extremes``
     - Case ``snr_extremes``: average and delta SNR at both ends of the range.
   * - ``+test=backpressure +seed=1``
     - Case ``single`` with random ``st_tready`` (high 5 cycles in 8),
       random gaps before a quarter of the feedback beats, and random delays
       on every AXI4-Lite channel.
   * - ``+test=axil``
     - AXI4-Lite alone: reset values, unlisted and read-only addresses,
       strobes, both request orders, late responses, a write and a read
       meeting on one register, back-to-back accesses, ``irq`` timing, W1C of
       ``EVENTS`` before, at and after the edge that sets the bit, every
       event, and a mask written 4 cycles before a header.
   * - ``+test=core_reset``
     - Core reset alone: in the middle of a report and of a steering tone
       with ``st_tready`` low, then case ``single``. Then the configuration
       kept through a core reset, a report sent in the first allowed cycle,
       and the reset swept over a ``HEADER`` event and over a ``FLUSH``.
   * - ``+test=cfg_reset``
     - Configuration reset alone, swept over every cycle of a write (address
       and data together, address first, data first) and of a read while case
       ``single`` loads. Then the core state kept, a bank opening during the
       reset, and the reset swept over a ``HEADER`` event and over a
       ``FLUSH``.
   * - ``+test=both_resets +verilator+rand+reset+2 +verilator+seed+7``
     - Random start state. Both resets together in the middle of a report,
       of a steering tone and of a write waiting for its response, then case
       ``single``, then both resets over a ``HEADER`` event and a ``FLUSH``.

The three reset runs also hold the last beat of the ``single`` sounding and
release it at a chosen edge, to check that ``SOUNDING`` changes and ``DONE``
is raised in the cycle in which that beat is taken (odd edge in
``core_reset``, even edges in the other two).

How the testbench drives and samples
------------------------------------

Inputs change on the falling edge of ``core_clk``. A monitor samples every pin
a quarter period before each rising edge and decides there which handshakes
the edge completes. ``cfg_clk`` edges are the even ``core_clk`` edges, and
the AXI4-Lite master acts on the falling edge ahead of each of them. Messages
give times as ``core_clk`` edge numbers, counted from the start of the run.

Each run starts with both reset pins low for 4 ``cfg_clk`` cycles, the
minimum length of the two together, and reads ``ID`` in the first cycle in
which the interface allows an access. No output is judged before that reset
has acted, and every variable of the testbench is initialized, so the runs
also pass from a random start state.

The stimulus commands of a case are played in order: ``BEAT`` offers one
feedback beat and holds it until taken, ``WRITE`` and ``READ`` make one
AXI4-Lite access (a write is followed by 8 idle ``core_clk`` cycles),
``WAIT_SENT`` waits for a count of ``st_tlast`` beats since the case began,
and ``IDLE`` drops ``fb_tvalid`` for a number of cycles. After ``END`` the
testbench waits for every expected steering beat, then 1,000 more cycles in
which no further beat may arrive.

Checks made in every run
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Rule (interface document unless noted)
   * - Steering beats
     - Every beat equals the next line of ``expect.hex``, in order, with
       nothing missing or extra.
   * - ``st_tuser`` and ``st_tlast``
     - Beat index 0 to 12 and tone index 0 to 249 in sequence on every beat,
       ``st_tlast`` exactly on beat 12 of tone 249, and beat 0 of tone 0 as
       the first beat after a core reset (section "Steering stream", design
       review R5).
   * - Held beats
     - On both streams a valid beat that is not taken stays valid and
       unchanged until it is taken. Only a core reset may withdraw it.
   * - Acceptance rate
     - While ``fb_tvalid`` stays high: at most one stall in any 8 cycles of
       a report's angle section, no 64 cycles without a beat taken in its
       delta section, and a header taken in the cycle it is offered when a
       bank is free (section "Acceptance rate", design review R3). The
       header check applies when at most two soundings are open or unsent,
       and allows 64 cycles after the last beat of the previous report for
       its delta section.
   * - Resets
     - No handshake on a domain's ports from the second rising edge of its
       clock after the pin falls to the second after it rises, and every
       ready and valid output of the domain, ``irq`` included, low from the
       edge after the first of these to the last. ``fb_tready`` and the
       AXI4-Lite ready outputs high and ``st_tvalid`` low in the third cycle
       after the pin rises (section "Resets").
   * - AXI4-Lite timing
     - ``awready``, ``wready`` and ``arready`` high exactly while their
       channel has no request outstanding. ``bvalid`` rises one cycle after
       both address and data are taken and ``rvalid`` one cycle after the
       address, and both hold with their payload until taken (section
       "AXI4-Lite timing").
   * - Register reads
     - ``OKAY`` for listed addresses and ``SLVERR`` with zero data for the
       others. ``USER_MASK``, ``NORM_FLOOR`` and ``IRQ_ENABLE`` read what the
       testbench wrote, as of the edge that samples the read, with write
       strobes and resets applied. ``ID`` reads 0x424601 and 1 to 3 engines.
       Unused bits read zero (section "Registers").
   * - ``irq``
     - Low whenever ``IRQ_ENABLE`` was zero in the previous ``cfg_clk``
       cycle.
   * - Unknown values
     - In the four-state simulator, no ready, valid or ``irq`` output is
       unknown once its domain has left reset.
   * - Watchdog
     - Each run stops with ``BENCH FAIL`` after a fixed number of cycles,
       and each wait for a beat, a response or a sounding has its own limit.

Outcomes checked at reset and clock-crossing edges
--------------------------------------------------

The sweeps move the reset pin's fall over every ``core_clk`` cycle of a
transfer between the clocks and check the outcome that the interface document
allows. In the table, *f2* is the second rising edge of the domain's clock
after the pin falls, and *r1*, *r2*, *r3* the first three after it rises.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Transfer and reset
     - Outcome checked
   * - ``HEADER`` event, configuration reset
     - Lost if the ``cfg_clk`` edge that samples it is *r1* or earlier,
       recorded if it is *r3* or later. At *r2* either outcome is accepted
       and reported.
   * - ``HEADER`` event, core reset
     - Recorded if it is sampled before the core's *f2*, lost if sampled at
       *f2* + 2 or later. One cycle between is open and reported.
   * - ``HEADER`` event, both resets
     - Lost.
   * - ``FLUSH``, configuration reset
     - Bank A closes if and only if the write's ``bvalid`` was seen before
       the domain entered reset.
   * - ``FLUSH``, core reset or both
     - Both banks empty after the reset, and a header sent in the first
       allowed cycle (or 6 cycles after the write's response, whichever is
       later) opens bank A, which stays open.
   * - Access, configuration reset
     - The master holds every valid and ready high through the reset, and
       a write and a read offered for *r3* are both taken there and complete
       with the reset value of ``USER_MASK``.
   * - W1C of ``EVENTS`` against ``HEADER``
     - Clear one ``cfg_clk`` cycle before the set: bit set. At the same edge:
       bit set. One cycle after: bit clear (section "Requests that meet").
   * - Last steering beat
     - A read of ``SOUNDING`` sampled at the beat's edge returns the old
       value and one sampled later the new value, and ``irq`` for ``DONE``
       rises exactly two ``cfg_clk`` edges after the first ``cfg_clk`` edge
       following the beat.

Throughput figures
------------------

``FIGURE tone_cycles`` is the mean interval between the completion of tone
*t* and tone *t* + ``NUM_ENGINES`` in the first sounding of ``workload``,
over tones 2 ``NUM_ENGINES`` to 249, where a tone completes when its beat 12
is taken and ``NUM_ENGINES`` is read from ``ID``. Since the engines take
tones in turn, this is the interval between two tones of one engine. The run
fails if it exceeds 256 (specification, section "Throughput").

``FIGURE report_cycles`` is measured from the last feedback beat of the first
sounding to its ``st_tlast`` beat. The bank swap itself is not visible at the
pins. Since the first bank closes when its last report completes and the
engines are idle, this interval exceeds the specification's "from the start
of reading to the last beat" by the parser's processing of the last delta
beat (at most 64 cycles).

Results
-------

RESULTS_TABLE

What is not covered
-------------------

NOT_COVERED
