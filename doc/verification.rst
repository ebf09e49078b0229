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
probe timing (resets, requests that meet, clock crossings) and the generated
reports of ``malformed`` and ``snr_extremes`` make their own traffic and check
outcomes that the interface document fixes.

Running the testbench
---------------------

The sign-off command builds the testbench in its own simulator and runs it
once for each plusargs entry of the bench in ``design.json``::

   signoff run signoff/bfa.toml --only bench --out build/signoff-bench -j 4

The same source also runs in the simulator of the tools layer, ``$(SIM)``
with ``$(SIM_THREADS)`` from ``tools/tools.mk``, which compiles and runs in
one call. Give it a file list with the RTL files of ``design.json`` in their
order, then ``tb/models/fakeram_256x128.sv``,
``tb/models/ICGx1_ASAP7_75t_L.sv`` and ``tb/bfa_tb.sv``, the top module
``bfa_tb``, and the plusargs of one run. The simulator's own options (top
module, seed, random start state) belong to ``tools/`` and are not repeated
here.

The testbench takes these plusargs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Effect
   * - ``+test=NAME``
     - The run, from the table of runs below. Default ``workload``.
   * - ``+period_ns=P``
     - ``core_clk`` period in ns. Default 0.7407, and the sign-off command
       passes 0.6667 from the design file. ``cfg_clk`` has twice the period
       and rises with every second ``core_clk`` rising edge.
   * - ``+seed=N``
     - Seed of the testbench's own random numbers (gaps, ``st_tready``,
       angle and delta data of generated reports). Default 1.
   * - ``+cases=DIR``
     - Folder that holds the cases. Default ``tests/cases``.

Every run prints ``FIGURE cycles N``, the number of ``core_clk`` cycles it
simulated. The run ``workload`` also prints ``FIGURE tone_cycles`` and
``FIGURE report_cycles``.

Runs
----

Two runs start from a chosen state instead of zeros. Their start state is
set by plusargs of the sign-off command's simulator, as ``design.json`` lists
them, and the testbench itself ignores those plusargs.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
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
       event, a mask change during loading, a stale token. Then generated
       reports into one loading bank: a header with a short ``fb_tkeep`` and
       one with ``fb_tlast``, a report cut in its delta section by the next
       header, a repeated user whose report ends with ``fb_tlast`` on delta
       beat 224, and a ``FLUSH`` written in the delta section of a report
       that a header of the same token then cuts.
   * - ``+test=dependent``
     - Case ``dependent``: dependent and weak users beside strong ones.
   * - ``+test=snr_extremes``
     - Case ``snr_extremes``: average and delta SNR at both ends of the range.
       Then two generated eight-user soundings whose exponents are checked on
       every tone, and a third report sent while both banks hold unread
       soundings (section "Generated soundings").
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
     - Core reset alone while a one-user sounding leaves and the next report
       is at beat 100, with a steering beat of tone 1 held by ``st_tready``
       low. The rest of the cut report is offered from the first allowed
       cycle and must be discarded, then case ``single`` must come out whole.
       Then the configuration and ``EVENTS`` kept and the status registers
       cleared by a core reset, a report sent in the first allowed cycle and
       loaded, and the reset swept over a ``HEADER`` event and over a
       ``FLUSH``.
   * - ``+test=cfg_reset``
     - Configuration reset alone, swept over every cycle of a write (address
       and data together, address first, data first) and of a read while case
       ``single`` loads. Then the core state kept, a bank opening during the
       reset, and the reset swept over a ``HEADER`` event and over a
       ``FLUSH``.
   * - ``+test=both_resets``, random start
     - Both resets together in the middle of a report, of a steering tone and
       of a write waiting for its response, then case ``single``, then both
       resets over a ``HEADER`` event and a ``FLUSH``.
   * - ``+test=axil``, all ones
     - The ``axil`` run from a start with every register, memory and
       testbench variable bit at one, the start that gate-level simulation
       also uses.
   * - ``+test=dropped``
     - Case ``dropped``, then the wrap, timing and reset checks of
       ``DROPPED`` (section "Drop count").

You can also give ``+test=single`` to play case ``single`` alone.

The bench has twelve runs, the most that the sign-off command takes, so every
check of ``DROPPED`` shares the run ``dropped``.

The three reset runs also hold the last beat of the ``single`` sounding and
release it at a chosen edge, to check that ``SOUNDING`` changes and ``DONE``
is raised in the cycle in which that beat is taken (odd edge in
``core_reset``, even edges in the other two).

Drop count
----------

``DROPPED`` (0x24) counts the drop events that the parser raises, modulo
256. The run ``dropped`` first plays case ``dropped``, in which the
reference model counts the events of each beat: every ``HEADER``, ``MASK``,
``STALE`` and ``LENGTH`` adds one, two length errors of one beat add one,
and ``FRAMING`` adds nothing. A header that cuts a report is parsed in the
same cycle as the cut, unless the report was in its delta section, a
``FLUSH`` waits between the two reports or the header closes the load bank
(specification, section "Drop count"). The case reads ``EVENTS`` and
``DROPPED`` after each reason alone, after headers in the middle of a
report (accepted, dropped for each of the three reasons, and accepted with
``fb_tlast``, which adds one), after ``fb_tlast`` on delta beat 224, and
after three accepted headers with ``fb_tlast`` that are parsed later (one
cutting a delta section, one closing the load bank, one behind a
``FLUSH``), which add two each. Every read of ``DROPPED`` follows an
IDLE of 1,000 cycles, and the model refuses one that does not. The case
also reads ``ID`` and writes ``DROPPED`` and 0x28.

The timing rule ties the count to the core's event register. An event is a
pulse two ``core_clk`` cycles long that one ``cfg_clk`` edge samples
(specification, section "Clocks and resets"), so ``EVENTS`` records an event
whose register is set at edge *E* at *E* + 1 or *E* + 2, whichever is even.
The testbench measures, from the rise of ``irq``, the cycles from the beat
that raises the drop to that ``cfg_clk`` edge for a beat taken at an even
and at an odd edge. The two must differ by one, and the smaller is the
distance from the beat to the edge *U* = *E* + 1 at which the count must
change. A read returns the new count if and only if the edge that samples it
is later than *U*. On this RTL both delays are 4 and 3 cycles for each kind
of drop, so *U* is 3 edges after the beat.

After the case the run makes its own traffic, with ``USER_MASK`` 0x0F:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Part
     - Outcome checked
   * - Registers
     - ``ID`` reads 0x4246_02xx. A write of ``DROPPED`` gets OKAY and leaves
       the count. 0x28 answers a read and a write with SLVERR, and reads
       zero. In every run, ``DROPPED`` bits [31:8] read zero.
   * - Wrap
     - After a core reset, 257 bad headers, each followed by a read, count
       1 to 255, then 0 and 1. Then 128 bad headers in the middle of a
       report add two each, so the count passes from 255 to 1.
   * - Reads that meet a drop
     - For a bad header, a header outside the mask, a bad header in the
       middle of a report (two events), an accepted header with
       ``fb_tlast`` in the middle of a report (one event) and a stale header
       (after a ``FLUSH`` has closed a bank with no user loaded), *U* is
       measured, and a read is sampled at every ``cfg_clk`` edge from
       *U* - 4 to *U* + 4, for beats taken at even and odd edges. The read
       returns the old count up to *U* and the new one after it, and a
       double drop never shows as one.
   * - ``EVENTS`` before ``DROPPED``
     - For each of these kinds and both parities, ``EVENTS`` is read back to
       back from just before the drop, at two phases. The read of
       ``DROPPED`` that follows the first read showing the event includes
       the drop (interface document, section "Registers").
   * - Drop in the cycle of a core reset
     - A bad header is taken at edge *T* and the core reset pin falls
       before edge *T* - 1 to *T* + *U* + 4, so the drop lands before,
       at and after the edge at which the reset takes effect. ``DROPPED``
       reads zero after the reset, and one after the next bad header.
   * - Read across a core reset
     - A read sampled at *f3* or earlier returns the count, and one sampled
       at *f3* + 2 or later reads zero. *f3* + 1 is open, and the run
       reports what it saw (zero on this RTL).
   * - Core reset in a report
     - With the count at 5, a core reset at beat 100 of a report. The count
       reads zero and the rest of the report, discarded, adds nothing and
       raises no event. A report then cut by a header outside the mask
       counts two.
   * - First access after a reset
     - For a core reset, a configuration reset and both, a read of
       ``DROPPED`` and, in a second pass, of ``ID`` is taken in the first
       cycle that the interface allows. A core reset or both read zero,
       also with a bad header taken in the first allowed cycle (core) or
       just before the core enters reset (both). A configuration reset
       keeps the count, and a bad header taken while it holds the
       configuration domain in reset is counted although ``EVENTS`` loses
       it, because the count is held in the core.

``FLUSH`` at a report boundary
------------------------------

Two runs check where the beats around a ``FLUSH`` belong (interface
document, section "Requests that meet"). Neither is part of the sign-off
command's bench check.

The folder ``tests/flush`` holds one case, written by the reference model
under the name ``partial`` so that the testbench plays it with
``+test=partial +cases=tests/flush``. With ``USER_MASK`` 0x03 it writes
``FLUSH`` at three points:

* right after the last beat of a report, while the parser still processes
  that beat. The next header, with the same token, must be dropped with
  ``STALE``.
* after the header of a report and before its other 227 beats. The report
  must load, and the bank must close at its end.
* after a header with a new token, which closes the load bank. The bank
  that this header opens must close at the end of its report.

A last sounding closes by its mask, to show that no ``FLUSH`` is left over.
Steering beats, ``SOUNDING_USERS`` and ``EVENTS`` are checked as in the
other cases. Because a ``WRITE`` of the case waits for its response and 8
more cycles, each header is taken either before the write begins or 8 or
more cycles after its response.

The edge itself is swept by a second testbench, ``tb/flush/bfa_flush_tb.sv``.
For each offset from -2 to 4 it applies a core reset, opens bank A with a
cut report of user 0, writes ``FLUSH`` and has a header of user 1 with the
same token taken that many ``core_clk`` edges after the edge that raises
``axil_bvalid``, followed by a beat with ``fb_tlast``. It then requires
``EVENTS`` to read ``LENGTH`` up to offset 1 (the header joined the closing
sounding) and ``STALE`` from offset 2, and bank A closed in both cases.

``make check-flush`` runs both in the simulator of the tools layer, and
``make check-flush-fault`` runs them on bad inputs. On the RTL of this
revision:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Target
     - Cycles
     - Wall time, compile included
     - Result
   * - ``check-flush-case``
     - 167,755
     - 3.9 s
     - pass, 5 soundings
   * - ``check-flush-edge``
     - 1,311
     - 1.2 s
     - pass, 7 offsets

``check-flush-case-fault`` plays a copy of the case that expects
``SOUNDING_USERS`` 0x00000003 after token 33, the outcome if the header
taken after the ``FLUSH`` had joined that sounding, and failed with "case
partial line 466: address 20 reads 00000201, expected 00000003".
``check-flush-edge-fault`` sweeps a copy of the parser that acts on the
falling edge of the command, two cycles late, and failed at offsets 2 and
3 with "offset 2: EVENTS 08, expected 10 (header after the FLUSH)".

Design review findings covered
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - Covered by
   * - R1
     - ``FIGURE tone_cycles`` of ``workload``, which fails above 256.
   * - R2, R16
     - Case ``dependent``, compared beat by beat with the model.
   * - R3
     - The acceptance-rate monitor, in every run.
   * - R4, R19
     - Case ``workload`` (floor changed between soundings, the tones of
       both soundings in the engines at once) and case ``malformed`` (mask
       changed during loading). ``axil`` checks that a header taken 4 cycles
       after a ``USER_MASK`` write uses the new mask.
   * - R5
     - The ``st_tuser`` and ``st_tlast`` checks, in every run.
   * - R6, R17, R18
     - Cases ``malformed`` and ``partial``, the generated length errors of
       ``malformed``, and the events in ``axil``.
   * - R7, R15, R20
     - ``core_reset`` and ``both_resets``: no handshake inside the reset,
       the rest of a cut report discarded, the first steering beat at beat
       0 of tone 0, and a report sent in the first allowed cycle loaded.
   * - R8
     - Case ``snr_extremes`` and the exponent check of its generated
       soundings.
   * - R9, R20
     - ``cfg_reset`` and ``both_resets``: every phase of a write and a read,
       and the first access after the reset.

The other findings concern size, floorplan and layout and are covered by
the runs of the flow, not by this testbench.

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
       bank is free, with the allowances of the next section (section
       "Acceptance rate", design review R3).
   * - Resets
     - No handshake on a domain's ports from the third rising edge of its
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
       strobes and resets applied. ``ID`` reads 0x424602 and 1 to 3 engines.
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

How the testbench reads the acceptance rate
-------------------------------------------

The testbench reads the rates of the interface document with allowances of
its own, which are wider than the document's bounds after a report and
narrower at the start of some reports (see the last item). It counts a beat
as part of a report from its last beat with ``fb_tuser`` and applies these
bounds, all only while ``fb_tvalid`` is held high and outside a core reset:

* A header must be taken in the cycle it is offered, or at most 64 cycles
  after the previous beat was taken, whichever is later. The 64 cycles leave
  room for the processing of a last delta beat. The check applies only when
  the header's sounding and the soundings before it, counted by token since
  the last core reset, leave at most two that have not left the steering
  stream, so that a bank is certainly free.
* The angle rule (at most one cycle without a beat taken in any 8) starts
  136 cycles after the last delta beat of the previous report. That beat is
  held in the input register while the one before it is written back, and
  each takes up to 64 cycles. The other 8 cycles are for ending the report
  and taking the next header, which took 5 cycles for a report cut in its
  delta section by that header.
* The delta rule (no 64 cycles in a row without a beat taken) applies to
  beats 220 to 227.
* Reports that are dropped or cut are held to the same bounds, since the
  document names no other reason for ``fb_tready`` to fall.
* The report that ``snr_extremes`` sends while both banks hold unread
  soundings is not held to the angle and delta rules, because no bank is
  free for it.
* The angle rule also applies to the first beats of a report. The interface
  document allows two cycles without a beat among them where the header
  first closes the load bank right after a report cut short in its angle
  section, and three with a ``FLUSH``. The testbench's code applies the rule
  there and would report that sequence. Every run passes, so none sends it
  at full rate.

Each rule is reported once per run with a count of further violations, so
that one slow parser does not hide other faults behind the error limit.

Outcomes checked at reset and clock-crossing edges
--------------------------------------------------

The sweeps move the reset pin's fall over every ``core_clk`` cycle of a
transfer between the clocks and check the outcome that the interface document
allows. In the table, *f3* is the third rising edge of the domain's clock
after the pin falls, the first at which the domain is in reset, and *r1*,
*r2*, *r3* the first three after it rises. The testbench counts *f3* to *r2*,
both included, as inside the reset, because the interface document lets
transfers complete only before *f3* and lets ready outputs rise only after
*r2*. Where the document leaves the outcome at one edge open, the testbench
accepts either and prints what it saw. A header taken 4 cycles after the
response handshake of a ``USER_MASK`` write must use the new value, since its
bank opens after the edge at which the write takes effect (interface,
section Requests that meet).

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
     - Recorded if it is sampled before the core's *f3*, lost if sampled at
       *f3* + 2 or later. One cycle between is open and reported. The sweep
       starts with the pin falling before the edge that takes the header.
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
     - Until *f3* the master follows the access. From then on it holds every
       valid and ready high through the reset, and a write and a read offered
       for *r3* are both taken there and complete with the reset value of
       ``USER_MASK``.
   * - W1C of ``EVENTS`` against ``HEADER``
     - Clear one ``cfg_clk`` cycle before the set: bit set. At the same edge:
       bit set. One cycle after: bit clear (section "Requests that meet").
   * - ``FLUSH`` in the delta section of a report
     - The report is then cut by a header of the same token. The bank closes
       at the end of the cut report and before that header is parsed, so
       ``EVENTS`` reads ``LENGTH`` and ``STALE``, bank A is closed or being
       read and bank B is the empty load bank.
   * - Header while both banks hold unread soundings
     - ``STATUS`` shows bank A being read, bank B closed and the load bank
       not loading (0x0000000B), and the report is not taken whole before
       tone 240 of the first sounding has left. Once bank A is empty the
       report loads it.
   * - Last steering beat
     - A read of ``SOUNDING`` sampled at the beat's edge returns the old
       value and one sampled later the new value, and ``irq`` for ``DONE``
       rises exactly two ``cfg_clk`` edges after the first ``cfg_clk`` edge
       following the beat.

For a header that waits for a bank (sounding rule 4), the testbench
checks a stall of the stream behind it. The header and the beats that fit
into the parser's input may be taken before a bank is empty, and ``STATUS``
shows that no bank has opened.

Generated soundings
-------------------

After its case, ``snr_extremes`` sends two soundings of eight users with
random angles and random delta SNR values, which the testbench keeps. User
*u* gets the average SNR index a\ :sub:`u` = 255 - *g*\ :sub:`u`, so the
strongest user sets R = 283 and a tone with delta *d* has the offset
o = *g*\ :sub:`u` + 28 - 4\ *d*, one of 16 values from *g*\ :sub:`u` to
*g*\ :sub:`u` + 60. On beat 12 of every tone the testbench compares field
bits [15:12] of each user with e(o) = floor(o log2(10) / 80), an offset above
315 taking the value at 315 (specification, section "SNR decoder").

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - Sounding
     - Token
     - *g*\ :sub:`u` of users 0 to 7
     - Weak users
   * - 1
     - 0x10
     - 0, 152, 153, 154, 155, 216, 217, 218
     - none
   * - 2
     - 0x11
     - 0, 219, 252, 253, 254, 255, 1, 2
     - 2 to 5

Four users whose *g* differ by one fill a window of 64 offsets, so the two
soundings reach every offset from 152 to 315 and, below 63, every offset
that is not 3 modulo 4. After each sounding ``SOUNDING`` must read its token,
R = 283 and the sounding count, and ``SOUNDING_USERS`` must show all eight
users loaded, none skipped, and as weak the users whose exponent reached 12
on some tone. The dependent bits are not checked, because the angles are
random. A third report, with a new token, is sent at once and waits for a
bank (previous section).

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

The sign-off bench runs the default build of two engines. ``make
check-three-engines`` runs ``workload`` unchanged on a build with
``NUM_ENGINES`` = 3, a copy of the RTL whose top sets that default since the
testbench sets no parameter, and the same limit applies. On the RTL of this revision
it gave ``tone_cycles`` 256 (256 at most) and ``report_cycles`` 22,157, and
the two soundings of the case left the steering stream 21,316 cycles apart,
close to 250 / 3 x 256. ``make check-three-engines-fault`` runs it on a copy
of ``bfa_fetch`` that gives three engines the shared queue of the two-engine
build, and it failed with "tone_cycles 330 exceeds the 256 of the
specification" (``report_cycles`` 28,369). The other eleven runs of the
bench passed once with three engines on this revision. They are not part of
CI or ``make signoff``.

Results
-------

These results are for the RTL and the cases of this revision. The sign-off
column gives the wall time of each run in the bench check of the sign-off
command, the simulator column the wall time of one call of the simulator of
the tools layer, compile included. Both gave the same cycle counts.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Run
     - Cycles
     - Sign-off
     - Simulator
     - Result
   * - ``test=workload``
     - 71,747
     - 1.0 s
     - 1.1 s
     - pass, ``tone_cycles`` 256, ``report_cycles`` 32,721
   * - ``test=partial``
     - 140,711
     - 2.2 s
     - 1.5 s
     - pass
   * - ``test=malformed``
     - 120,318
     - 1.6 s
     - 1.0 s
     - pass
   * - ``test=dependent``
     - 104,509
     - 1.6 s
     - 0.8 s
     - pass
   * - ``test=snr_extremes``
     - 110,676
     - 2.4 s
     - 1.0 s
     - pass
   * - ``test=backpressure,seed=1``
     - 40,965
     - 0.6 s
     - 0.9 s
     - pass
   * - ``test=axil``
     - 4,464
     - 0.1 s
     - 0.3 s
     - pass
   * - ``test=core_reset``
     - 45,964
     - 0.6 s
     - 2.1 s
     - pass, also from a random start in the simulator
   * - ``test=cfg_reset``
     - 43,540
     - 0.9 s
     - 0.8 s
     - pass
   * - ``test=both_resets`` (random start)
     - 42,678
     - 0.6 s
     - 2.0 s
     - pass
   * - ``test=axil`` (all ones)
     - 4,464
     - 0.1 s
     - 0.3 s
     - pass
   * - ``test=dropped``
     - 166,026
     - 2.3 s
     - 1.7 s
     - pass, also from a random start and from all ones in the simulator

The twelve runs report 14.0 s of RTL simulation in the sign-off command's
simulator, against the 40 s that the bench may take. The bench and coverage
checks (``signoff run signoff/bfa.toml --only lock,design,bench,coverage``)
took 8 min 40 s with 4 threads, most of it building the testbench, and
passed all twelve runs. The wall times vary with the load of the machine.

At the edges that the document leaves open, the design showed these
outcomes: a ``HEADER`` event sampled at *r2* of a configuration reset is
lost, and one sampled at the core's *f3* is recorded while one sampled an
edge later is lost. A read of ``DROPPED`` sampled at *f3* + 1 of a core
reset reads zero.

The checks were seen to fail on bad inputs: a changed bit in one line of
the ``single`` case's ``expect.hex`` was reported at that beat and edge, a
changed expected value of a ``READ`` was reported with its line, a missing
case folder ends the run, and earlier versions of the RTL failed the
delta-rate, angle-rate and reset-window checks described above. Against
the present reset timing, a copy of the synchronizer that enters reset one
edge late failed ``core_reset`` and ``cfg_reset`` with a handshake at the
third edge after the pin fell. A copy of the SNR table with the exponent of
offset 250 lowered by one failed the exponent check of ``snr_extremes`` at
the first tone that reached that offset. A copy of case ``dropped`` that
expects ``DROPPED`` to be 10 after the header with ``fb_tlast`` in the middle
of a report, the count if two length errors of one beat added two, failed
with "case dropped line 1893: address 24 reads 00000009, expected
0000000a".

Design faults found
-------------------

Two runs failed on an earlier revision of the RTL. Each failure was a
difference between the design and the interface document, and the RTL was
changed. Both runs now pass.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - What failed
     - Interface document
   * - ``malformed``
     - After a report that ends with a length error while its next beat
       would be a delta beat (the last beat taken is beat 219 to 226, here a
       ``fb_tlast`` on beat 224), ``fb_tready`` toggled every cycle while the
       stream was idle. A header offered in a low cycle was taken one cycle
       late: "header offered at edge 119800 with a bank free was taken at
       edge 119801". The parser derived the delta pacing from the position
       of the newest beat taken, which a cut report left in the delta
       section. A beat with ``fb_tlast`` now ends the pacing.
     - Section "Acceptance rate": the places at which ``fb_tready`` waits
       for the FIFO, and the beat with ``fb_tlast`` that ends the count.
   * - ``snr_extremes``
     - While bank A was read and bank B held a closed sounding, ``STATUS``
       read 0x0010FF0B: the token and loaded users of load bank A, which
       was being read, instead of zero.
     - Section "Registers", ``STATUS``: the load bank's token and loaded
       users read zero unless it is loading.

Coverage
--------

The coverage check runs every run and merges the results::

   signoff run signoff/bfa.toml --only coverage --out build/signoff-cov2 -j 4

On the RTL and testbench of release 1.3 it ran together with the bench check
(``--only lock,design,bench,coverage``, 8 min 40 s with 4 threads) and
passed. The first column is the testbench of release 1.1 before the
generated reports of ``malformed`` and ``snr_extremes`` were added, the
second that of release 1.1, and the third that of release 1.3 with the run
``dropped``.

.. list-table::
   :header-rows: 1
   :widths: 19 25 25 19 12

   * - Measure
     - Before
     - Release 1.1
     - Release 1.3
     - Bar
   * - Lines
     - 2,153 of 2,280 (94.43%)
     - 2,277 of 2,280 (99.87%)
     - 2,304 of 2,304 (100%)
     - 90%
   * - Branches
     - 1,065 of 1,181 (90.18%)
     - 1,179 of 1,181 (99.83%)
     - 1,187 of 1,187 (100%)
     - 90%

Before, the misses were 109 entries of the SNR table and 7 branches of the
parser: length errors in a header and in the delta section, a header that
waits for a bank, and a ``FLUSH`` that meets a report. In release 1.1 two
points remained: the table entry for offset 87, and the parser's branch
that marks a waiting beat for ``FLUSH`` when the command arrives while two
or more beats wait in its input and no beat enters. Both are reached in
release 1.3, where the only new traffic is the run ``dropped``: token 50
of its case reaches offset 87, and the branch was not aimed at, so which
step reaches it was not traced. No exclusion is configured.

In release 2.0 the testbench is that of 1.3 and the RTL changes only at the
stream handshakes and the publication of ``SOUNDING``. The coverage check of
its record and release runs counted 2,308 of 2,308 lines and 1,196 of 1,196
branches (100%). Release 2.1 keeps the RTL and the testbench of 2.0, and the
coverage check of its record run again counted 100% of lines and branches, as
did that of release 2.2, which keeps them too.

Mutants
-------

The mutant check draws its mutants and runs every run on each::

   signoff run signoff/bfa.toml --only mutants --out build/signoff-mut2 -j 4

On the RTL and testbench of release 1.1 it took 13 min 33 s with 4 threads,
and on those of release 1.3 10 min 46 s. Both passed.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 12 42

   * - Draw
     - Release 1.1
     - Release 1.3
     - Bar
     - Not counted in release 1.3
   * - All modules
     - 30 of 30
     - 30 of 30
     - 26 of 30
     - 1 proved equivalent, 2 set aside (RAM pins only) and redrawn
   * - Control logic
     - 18 of 20
     - 18 of 20
     - 14 of 20
     -

One mutant of the release 1.3 draw lies in the drop count: mutant 5 inverts
bit 1 of the step that the parser adds to ``DROPPED``. It is caught, first
by the run ``partial``, whose case reads 0x24 (an earlier run of the check,
with a shorter run ``dropped``, recorded ``dropped``). The control survivors of release 1.3 are 102 and
99. Mutant 110 was not drawn. Mutant 99, the lost reset of ``token_q``
described below, was proved equivalent by the sign-off command's own proof
in the release draw of 1.1, set aside in the record run of 1.2 and survives
in the mutant run of release 1.3. It is proved to change no output, as are
102 and 110.

The draws of the record and release runs of release 2.0 caught 30 of 30
mutants over all modules and 18 of 20 in control logic, with one more proved
equivalent and two set aside by rule. Their control survivors are again 99 and
102, and ``make prove-mutants`` proves both, and 110, on the 2.0 RTL in CI. The draw of the record run of release 2.1, on the same RTL, caught
30 of 30 and 18 of 20 with the same control survivors, 99 and 102, and so
did the draw of the record run of release 2.2.

In the release run of release 1.1 the draw again left two control survivors,
102 and a new one, 110, while the command's own proof found 99 equivalent. The mutant check of the same RTL
run again on its own (``--only mutants``, ``-j 4``) drew the same mutants and
left the same two. No test can catch either: each was proved to change no
output, and so was 99 when it survived in release 1.3. The sign-off command's own proof works on the whole block and did not
decide them in its time, so ``make prove-mutants`` proves each on its own
module with Yosys, and ``make prove-mutants-fault`` shows each proof rejecting
a change that does alter the function. Both targets run in CI
(``scripts/prove_mutant.py`` writes the mutated copy and the proof script).
In every proof the clock-gate cell is read as a wire; each proof compares
register inputs and gate enables within one cycle, or logic on the free clock
only, so the gating does not enter it.

Mutant 110 inverts the output of bit 1 of the register ``sd_count`` in engine
1 (``rtl/bfa_engine.sv``, line 260), so every reader sees ``sd_count ^ 2``.
The count times the eight cycles of a side-port read: from 0 the unchanged
register reads 0 to 7 and the mutant reads 2, 1, 0, 3, 6, 5, 4 and 7, so
``sd_active`` falls in the same cycle. The proof cuts ``sd_count``,
``sd_active`` and the logic between them out of the flattened engine as one
module (Yosys ``submod``), requires its only inputs to be ``clk``, ``rst_n``
and ``side_go`` and its only output ``sd_active``, so that nothing else reads
``sd_count``, and proves the cut-out equal to the same cut of the mutant from
their reset state of zeros for every input sequence (``miter`` and ``sat
-tempinduct``; induction length 8). The broken input inverts bit 0, which
shortens the count to four cycles, and the proof fails.

Mutant 102 inverts the constant that the ``FINISH`` state of ``bfa_parser``
gives ``next_state_valid`` while a read of the delta SNR is still in flight.
The state register then loads ``next_state``, which is ``FINISH`` in that
state, so nothing changes. The proof pairs every wire and register input of
the parser and of its mutant by name, except ``next_state_valid`` itself, and
proves all 2,362 pairs equal (``equiv_make``, ``equiv_struct``,
``equiv_simple``): with equal registers and inputs, every register input,
gate enable and output is equal in the next cycle, so the two stay equal from
their common reset. The broken input never leaves ``FINISH``, and 7 pairs
remain unproven.

Mutant 99 drops the reset of ``token_q`` of bank 0 in ``bfa_membank``
(line 109), so after a core reset the bank keeps the token that it held
before. The bank is empty then, and only an open moves it on, which loads
the token of the report's header. Until that open the stale token shows on
the module's ``load_token`` and, while no bank is read, on ``read_token``.
``STATUS`` shows the token only while the bank loads, the last closed token
is taken only at a close, the parser compares ``load_token`` only while
``load_state`` is ``LOADING``, and the fetch unit's identity is taken by the
formatter only when a bank is read. In the simulator the mutant passes all
twelve runs, and in the run ``core_reset`` bank 0 holds token 50 for 1,730
cycles after the reset while the bench passes.

The proof has two steps. The bank step wraps ``bfa_membank`` and its mutant
so that ``load_token`` reads zero unless ``load_state`` is ``LOADING`` and
``read_token`` reads zero unless ``read_valid`` is asserted, and proves every
output of the two wrappers equal from a state of zeros for every input
sequence (SymbiYosys with ABC ``pdr``, about two minutes). The SRAM macro is
held there as a one-word register. The step first requires that
``token_q`` reaches no output but ``load_token``, ``read_token``, ``STATUS``
and ``last_token``. The reader step proves the top level equal to a copy
whose parser and fetch unit see the two tokens masked in the same way
(``equiv_make``, ``equiv_struct`` and ``equiv_simple``, 38,992 pairs), once
with the RTL bank and once with the mutant. The nets that carry the
unmasked tokens are left unpaired, so every register input and output of
the top level is compared. The broken input adds a ``STATUS`` field that
shows the token in every state, and the bank step rejects it.

What is not covered
-------------------

* Outputs while their valid is low. The interface document lets them carry
  any value, which the receiver ignores, so the testbench does not look at
  them.
* Scan. ``scan_en`` and ``scan_in`` are held low and ``scan_out`` is not
  checked. The scan shift simulation covers the chains.
* ``FLUSH`` written in the angle section of a report. The document fixes
  the outcome, but the parser takes one of two paths depending on whether
  beats wait in its input when the command arrives, which the testbench
  cannot time from the pins.
* ``FLUSH`` against a header of a new token at the edge itself. The edge
  sweep uses one token, and the case takes its headers well before or after
  the write.
* ``USER_MASK`` or ``NORM_FLOOR`` written fewer than 4 cycles before a header.
  The interface document ties the outcome to the edge at which the bank
  opens (section "Sounding rules"), which the testbench does not time.
* The acceptance-rate bounds of the interface document between reports, at
  the places of beats 220 to 227 of a discarded report, and after a report
  (133 cycles). The testbench checks its own wider allowances. The bounds
  were derived from the parser's RTL and compared with scratch simulations
  that are not part of the repository (Runs, section "Acceptance rate").
* The time a header waits while both banks are busy. The testbench checks
  that no bank opens and that the report is not taken whole before the
  first bank has been read, not the cycle in which the header is parsed.
* The state of the bank that is not loading in ``STATUS``, and ``DONE``
  while a closed sounding may still finish. The cases mask them because they
  depend on timing.
* Arithmetic accuracy against double-precision MGS (design review R2, R8,
  R16). The testbench compares with the bit-exact model. The model's own
  check gives the angle errors, in each case's description. The generated
  soundings check only the exponents, not the basis vectors.
* Other values of ``NUM_ENGINES`` in the sign-off bench, which runs the
  default build of two engines. Three engines run ``workload`` alone in CI
  (section Throughput figures), and one engine has no floorplan and is not
  run.
* Resets shorter than the minimum length, and clock periods other than the
  default (every run uses the same ``+period_ns``).
* Gate-level simulation of the synthesized and routed netlists, which the
  sign-off command runs with these same runs.
* The edge at which ``DROPPED`` takes a length error in the delta section.
  It is counted in case ``dropped`` after the count has settled, but no read
  is swept over it, because the interface document bounds the time until
  the parser raises it (section "Registers") but does not fix it.
* A bad header with ``fb_tlast`` in the middle of a report. The
  specification (section "Drop count") counts only the rule's event and the
  cut, two in all, but the testbench does not check that count.
* A header with ``fb_tlast`` that takes the place of delta beat 220, right
  after the last angle beat. The specification (section "Drop count") counts
  it as a cut of the delta section, two in all, as the model does, but the
  testbench does not check it.
* The resets of ``DROPPED`` against the reference model. No case command
  resets the block, so the testbench checks them against the interface
  document. The model's ``core_reset`` and ``config_reset`` are checked by
  the generator of case ``dropped``.
