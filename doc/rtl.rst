Mender-BFA RTL
==============

The block is written as one SystemVerilog module per file under ``rtl/``. The
top ``bfa`` holds the two reset synchronizers, the configuration unit on
``cfg_clk`` and, on ``core_clk``, the parser, the memory banks, the tone fetch,
the engines and the formatter. This guide describes every unit except the
tone engine: how it is built, how its pipeline is timed, and where it applies
the rules of the interface document.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Instance
     - Module
     - Contents
   * - ``u_core_reset_sync``, ``u_cfg_reset_sync``
     - ``bfa_reset_sync``
     - Two flops ``sync_q[1:0]`` without asynchronous clear
   * - ``u_parser``
     - ``bfa_parser``
     - Pin registers, beat FIFO, header rules, angle gearbox, delta SNR
       read-modify-write, events of the feedback stream, drop count
   * - ``u_membank``
     - ``bfa_membank``
     - Bank state and identity, reference sum, request registers per user,
       ``g_user[U].u_sram_a`` and ``.u_sram_b`` (``bfa_sram``, macro
       ``u_macro``), read mux
   * - ``u_fetch``
     - ``bfa_fetch``
     - Read sequencer, SNR decoder ``u_snr_decode`` (``bfa_snr_decode``),
       queue to the engines, sounding identity. With three engines,
       ``g_lanes.u_lanes`` (``bfa_fetch_lanes``) in their place
   * - ``g_engine[E].u_engine``
     - ``bfa_engine``
     - Tone engine, ``E`` = 0 to ``NUM_ENGINES`` - 1
   * - ``u_formatter``
     - ``bfa_formatter``
     - Result packing, output and skid registers, ``SOUNDING``,
       ``SOUNDING_USERS`` and ``DONE``
   * - ``u_cfg``
     - ``bfa_cfg``
     - AXI4-Lite slave, registers, events and ``irq``

Register groups that load under an enable are clocked through
``bfa_clock_gate``, which wraps the kit cell ``ICGx1_ASAP7_75t_L`` as
``u_icg`` and takes ``scan_en`` as its test enable. The pipeline stages of the
lanes and of the norm stage are gated the same way on the valids of their
stages, so they hold while idle. The lane accumulators and the control
registers with a reset run on the free clock. ``scan_in`` is not read and
``scan_out`` is tied low, because the chains are stitched after placement.

Resets
------

Each reset pin enters its own ``bfa_reset_sync``. The domain reset is the
second stage alone, so a first stage that is caught between levels has a whole
cycle to settle before anything reads it, at the fall of the pin as at its
rise. The domain is therefore in reset from the third rising edge after the
pin falls and leaves reset at the second rising edge after the pin rises,
which is the timing of the interface document (section "Resets"). Every flop
behind the synchronizer is reset synchronously.

Every ready and valid output, and ``irq``, is the AND of its register and the
domain reset. The outputs fall one cycle before the registers behind them are
cleared, so no transfer completes at the edge at which the domain enters
reset. Ready registers reset to their idle value (high), so ``fb_tready``,
``axil_awready``, ``axil_wready`` and ``axil_arready`` are high in the cycle
after the domain leaves reset.

The ``FLUSH`` pulse, ``USER_MASK`` and ``NORM_FLOOR`` leave ``bfa_cfg``
through the same reset. While the configuration domain is in reset the core
sees no ``FLUSH`` and reads the reset values of the two levels, so a bank that
opens then captures them.

Parser
------

The parser takes the feedback stream into a FIFO of eight beats and works on
its head.

Input and FIFO
~~~~~~~~~~~~~~

The ``fb_*`` pins go straight into the pin registers (``pin_*_q``), which load
in every cycle on the free clock, so that ``fb_tvalid`` reaches only the D pin
of ``pin_valid_q`` and no clock-gate enable. Only a beat that ``pin_valid_q``
marks as accepted is read. In the next cycle the beat moves into the FIFO, and
the tkeep comparisons, the fixed header fields and the header's token, user
and average SNR are reduced to a flags word that shifts along beside the data.
The head of the flags is therefore a register, which keeps the header rules
short. The data sits in a circular buffer.

``fb_tready`` comes from ``ready_q``. Its next value counts the FIFO, the pin
register and one beat for every cycle in which ready was high, and leaves out
the pop of the current cycle, so that neither ``fb_tvalid`` nor the header
rules reach it. While the next beat to be taken is at the place of beats 220
to 227 (the newest beat taken is beat 219 to 226 of its report), ready stays
low until every earlier beat has left the FIFO. The delta section then paces
itself at one beat in 64 cycles, and when the header of the next report
arrives the parser is at most two delta beats behind. The position
(``taken_position_q``) counts from the last beat with ``fb_tuser`` and stops
at 255 on a beat with ``fb_tlast``, so beats that are discarded at these
places are paced as well. It is taken from the beat in the pin register, so
at full rate the beat at place 220 still goes in at once. For the same
reason it still shows the place before in the cycle that takes a beat at
places 220 to 227, and ready is low in the next cycle.

Because the count leaves out the current pop, ready is low in the cycle
after the count reaches eight, which happens only after a cycle without a
pop, and high again two cycles after the next pop. At full rate a beat
therefore waits as many cycles as the parser has gone without a pop in a row.
The cycles without a pop are the gearbox's eighth record, a ``FLUSH`` that
acts, a header that must first close the load bank, a header that cuts an
``ANGLE`` report while a ``FLUSH`` is pending, and the delta section. Where a report cut in its angle section meets the next
header, the eighth record, the cut and the ``FLUSH`` can come in a row, so a
beat waits up to 3 cycles there, and 2 without a ``FLUSH`` (the eighth record
and the close).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Section
     - Rate seen on the stream at full rate
   * - Header
     - Waits like the beats around it. The parser spends one cycle on it,
       and one more for a ``FLUSH`` that acts first or a close of the load
       bank.
   * - Angle beats 1 to 219
     - One pop per cycle, with one cycle without a pop after every seventh
       beat, so ``fb_tready`` is low at most once in any 8 cycles once the
       FIFO is full. A close or a ``FLUSH`` before the report adds one or two
       low cycles among its first eight beats.
   * - Delta beats 220 to 227
     - One beat every 64 cycles, the next beat taken two cycles after the
       previous one is loaded
   * - After the last beat of a report that reached its delta section
     - The header and up to seven beats fill the FIFO while the last delta
       beat is written back. ``fb_tready`` is high again at most 133 cycles
       after that beat is taken, or 122 after beat 227, and one cycle later
       for a ``FLUSH`` or a close.
   * - Beats discarded, and headers, at places 220 to 227
     - Taken once every earlier beat has left the FIFO, at most 8 cycles
       after being offered at the first such place and 3 at the next ones,
       and one cycle later for each ``FLUSH`` that acts meanwhile
   * - Other beats discarded
     - One pop per cycle, so at most one cycle of waiting
   * - The beat after one at places 220 to 227
     - Waits one cycle, as the position still shows the place before

The wait at places 220 to 227 follows from the count. Take a beat at place 220
to 226 in cycle *c*, with *s* beats still ahead of it in the FIFO and the pin
register. When the parser pops in every cycle, the beat leaves the FIFO in
cycle *c* + *s*, or *c* + 2 if *s* is below 2, and the next beat is taken two
cycles after that pop. The next beat therefore waits *s* + 1 cycles, and at
least 3. Ready was high in cycle *c*, so *s* is at most 6, or 7 after a cycle
without a pop. With the beats discarded in ``BOUNDARY`` that gives 7 cycles,
and 8 when the report was ended by a wrong beat at place 218 or 219, whose
gearbox record falls in that time. Each cycle without a pop adds one.

A delta beat is taken two cycles after the one before it is loaded, at the
earliest, and is itself loaded 64 cycles after that beat, once that beat's 32
reads have gone out. A header that cuts the report after one of beats 220 to
226 is paced like the next delta beat and taken 64 cycles after the last delta
beat. That beat's 32 reads go out over 63 cycles, and the write-back of the
last read goes out five cycles after it, so ``rmw_idle`` is set again and
``BOUNDARY`` takes the header 131 cycles after the last delta beat was taken.
``ready_q`` rises two cycles after the header leaves the FIFO, which gives the
133 cycles. Beat 227 carries 26 tones, so its reads and write-backs take 57
cycles, ``FINISH`` ends 119 cycles after beat 227 is taken, and ``BOUNDARY``
takes the next header in the cycle after, which gives 122 cycles. A pending
``FLUSH``, or a header that must first close the load bank, adds one cycle.
The position still reads 226 in the cycle that takes beat 227, so the next
beat is taken two cycles after it at the earliest, and the parser raises that
beat's events at most 118 cycles after taking it, one more for a close and for
each ``FLUSH`` that acts first.

State machine
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Action
   * - ``BOUNDARY``
     - Between reports. A pending ``FLUSH`` acts first. A beat without
       ``fb_tuser`` is popped, with ``FRAMING`` unless the parser is
       resynchronizing. A header is looked at once no delta read is in
       flight.
   * - ``ANGLE``
     - One record per cycle into the user's SRAM word, tones 0 to 249. A beat
       with ``fb_tuser`` ends the report with ``LENGTH`` and is taken as the
       next header in the same cycle. A wrong ``fb_tkeep`` or an early
       ``fb_tlast`` ends it with ``LENGTH`` and starts a resynchronization.
   * - ``DELTA``
     - Loads one delta beat into ``delta_q`` and issues one read per tone on
       alternate cycles. The same checks as in ``ANGLE`` apply, with
       ``fb_tkeep`` 1FFF and ``fb_tlast`` on beat 227.
   * - ``FINISH``
     - Waits for the last write-back, then sets the user's loaded bit.

``resync_q`` is set by a dropped header, by a length error other than a
header cutting the report, and by a core reset. While it is set, beats
without ``fb_tuser`` are discarded silently.

Angle gearbox
~~~~~~~~~~~~~

``leftover_q`` holds 16 *s* bits of the stream (*s* = ``shift_q``, 0 to 7).
A popped beat, shifted left by 16 *s* and ORed over the leftover, gives the
record in its low 112 bits and the new leftover above them. After seven beats
the leftover holds a whole record (*s* = 7), which is written in the next
cycle without a pop. Beat 219 adds 96 bits to a leftover of 16 and gives
record 249.

Delta read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~

A read of tone *t* leaves the request register on an even cycle, carrying the
delta in its unused data field. Four stages of ``pending_*_q`` follow it to the
read data, which returns five cycles after the read, and the request register
then takes the write of ``{delta, angles}``. Writes thus land on odd cycles
and never meet a read. The phase is free to start anew when a delta beat is
loaded with no read in flight. The SRAM word keeps zero in [127:116], which is
tied at the macro.

Memory banks
------------

``bfa_membank`` holds the bank and sounding state as well as the memories,
and applies the commands of the parser and the fetch unit. The parser decides
from the state that ``bfa_membank`` shows it.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - State per bank
     - Meaning
   * - ``state_q``
     - 0 empty, 1 loading, 2 closed, 3 being read (the ``STATUS`` encoding)
   * - ``token_q``, ``loaded_q``
     - Token and loaded users, cleared when the bank empties
   * - ``mask_q``, ``floor_q``
     - ``USER_MASK`` and ``NORM_FLOOR`` captured when the bank opens
   * - ``average_q``
     - Average SNR index *a*\ :sub:`u` of each accepted header
   * - ``reference_q``
     - SNR reference R, summed after the close

``load_bank_q`` points to the bank that the next header opens. It moves to
the other bank when the load bank closes. ``last_token_q`` and
``last_valid_q`` hold the last closed token until a core reset.
``reading_bank_q`` names the bank being read.

A bank closes on the parser's ``close_bank`` (new token or ``FLUSH``) or when
``load_user`` completes its captured mask. At the close the sum starts: for
eight cycles one user's 28 + *a*\ :sub:`u`, or 28 if the user did not load, is
registered and compared with the running maximum. A closed bank whose sum is
done is read as soon as no bank is being read, and it empties when the fetch
unit reports its last word decoded.

SRAM requests
~~~~~~~~~~~~~

The parser and the fetch unit each drive a request register, and
``g_user[U]`` registers the request a second time beside the pair: select,
write, an address for each macro and the write data (write data and
addresses under clock gates). A parser read owns the shared read bus, so
``fetch_ready`` is low in that cycle. An assertion checks that the two never
select the same macro.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Step of a read
   * - 0
     - Request register of the parser or the fetch unit loads
   * - 1
     - Request register of the pair loads
   * - 2
     - Macro samples ``ce_in``; ``taken_*_q`` marks it as read
   * - 3
     - First mux stage: one register for each two pairs (``g_group``)
   * - 4
     - Second mux stage: ``read_data_q``; the delta is also available from
       the first stage a cycle earlier (``read_delta``)

Tone fetch and SNR decoder
--------------------------

When a bank is being read and the previous bank has left the queue,
``bfa_fetch`` latches its loaded users and floor, pushes the sounding's
identity (token, R, loaded and skipped users) to the formatter, and issues the
users 0 to 7 of tones 0 to 249 in order. A user that did not load is not read,
and it passes through the pipeline as zero. At most two words are in flight
from the request register to the queue, which gives a tone in about 30 cycles
and leaves the read bus free for the parser.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge after the read is taken
     - Step
   * - 1
     - ``average_q`` takes *a*\ :sub:`u` of the user
   * - 2
     - ``base_q`` = R - *a*\ :sub:`u`
   * - 3
     - ``offset_q`` = base - 4 *d*, set to zero below zero (only a user that
       did not load can go there)
   * - 4
     - ``mant``, ``exponent``, ``msq`` from ``bfa_snr_rom``, and the angles
       from the read data
   * - 5
     - Queue entry written; the bank is freed after its last word

The queue has two entries, and its head drives the engine inputs directly.
``in_valid`` is raised only for the engine at ``pointer_q``, which moves on
after the eighth user of each tone and carries on across soundings.
``in_user``, ``in_tone``, ``in_last``, ``in_active`` and ``in_floor`` come
from the output counters and the latched bank state.

An engine takes words only while its V rebuild loads a user pair, two words
about every 34 cycles, so handing a tone over in turn holds this queue for
about 110 cycles. Two engines need about 220 cycles a round, inside the 256
of each engine. Three would need about 330, so a build with more than two
engines replaces the issue order, the queue and the pointer by
``bfa_fetch_lanes``. The logic above is then left unread. Synthesis removes
it, except for its clock gates and the control registers that feed their
enables, since instantiated clock gates are kept. A trial synthesis of three
engines gave 493 um2 for ``bfa_fetch_lanes`` and 21 um2 for what is kept of
the logic above, against 214 um2 for the fetch unit of two engines. The two-engine netlist is
the same with or without ``bfa_fetch_lanes``.

``bfa_fetch_lanes`` gives each engine a lane. Tones are still assigned in
turn, with the turn carried across soundings, so a 250-tone sounding leaves
the next sounding's tone 0 to the following engine and the formatter's
order holds. A lane keeps the tone it was assigned, its next user and a
queue of two entries. The request register takes the lowest lane that has a
user left and fewer than two words between request and hand-over
(``credit_q``), and each word carries its lane, user and tone through the
read pipeline, which is timed as above. One lane at a time drives the shared
engine inputs (``serve_q``). When its engine cannot take a word, ``serve_q``
moves on at the next edge to a lane whose engine can, so that an engine's
ready never reaches the engine inputs in the same cycle. The bank is freed
once its last word is decoded, user 7 of the last lane with work after every
tone was assigned, and the next bank starts once every lane has handed its
words over. Each engine then completes a tone every 256 cycles (Mender-BFA
verification, section Throughput figures).

Formatter
---------

``bfa_formatter`` takes the engine at its own ``pointer_q``, which moves
exactly as the fetch unit's. It takes two users into ``slot_q`` and the
fields into ``field_q``, then sends the three beats of that pair
(``part_q`` 0 to 2: q\ :sub:`2j`\ [127:0], q\ :sub:`2j+1`\ [63:0] with
q\ :sub:`2j`\ [191:128], q\ :sub:`2j+1`\ [191:64]), and after the fourth pair
the field beat (``part_q`` 3). A tone takes 21 cycles when ``st_tready``
stays high.

A beat is sent whenever the skid register is free, so ``st_tready`` reaches
only the output register, the skid register, ``finished_q`` and the ``DONE``
registers, and only their D pins. The clock gates of the output and skid
registers open for a beat that could move, and ``st_tready`` selects whether
the registers load. The ``st_*`` outputs come straight from the output
register, and ``st_tvalid`` is masked by the domain reset. A core reset drops
the tone under way.

Weak and dependent users are gathered from the field beat as it is sent. When
the field beat of the last tone is taken, ``DONE`` is raised as a pulse of two
``core_clk`` cycles, and ``SOUNDING`` and ``SOUNDING_USERS`` show the new
values from that edge. Their registers load a cycle later, behind a select on
``finished_q``, together with the identity FIFO and the flags, whose values do
not change in that cycle. The registers therefore sit by the register read
mux, and ``st_tready`` stays beside its pin.

Configuration
-------------

``bfa_cfg`` runs on ``cfg_clk``. The address and data channels each have a
ready register and a holding register. Once both are held, the next edge
commits the write and raises ``bvalid``, and ``awready`` and ``wready``
return high with the B handshake. A read samples the register at the edge
after its address is taken and raises ``rvalid`` with it. Unlisted addresses
answer SLVERR, read zero and write nothing.

``EVENTS`` takes ``(events & ~clear) | core_events`` at every edge, so a set
wins over a clear in the same cycle. ``irq`` is registered from
``EVENTS & IRQ_ENABLE``. ``FLUSH`` is a one-cycle pulse, and the parser acts on
its rising edge. Its position in the stream is kept as a flag on the newest
beat taken, or as ``flush_pending_q`` when no beat is waiting, so the close
follows every beat taken before it. ``STATUS``, ``SOUNDING`` and
``SOUNDING_USERS`` are read directly from core registers, and events arrive
as core pulses of two cycles. ``DROPPED`` is read the same way from
``dropped_q``, an 8-bit register in ``bfa_parser`` on the free clock that adds
the drop events of ``raised_q`` and is cleared by the core reset.

Where the sounding rules are applied
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Rule
     - Implementation
   * - 1
     - ``header_ok`` flag in the parser, built as the beat enters the FIFO;
       the header rules in ``bfa_parser`` drop the report with ``HEADER``
   * - 2
     - Header rules compare the token with ``last_token_q`` of the
       membank and drop the report with ``STALE``
   * - 3
     - Header rules on an empty load bank: ``open_bank`` with
       ``USER_MASK`` checked, membank captures mask and floor; ``MASK``
       drop otherwise
   * - 4
     - Header rules on a loading bank with another token: ``close_bank``,
       then the header is looked at again against the other bank, and waits
       while it is closed or being read
   * - 5
     - ``accept_user`` clears the loaded bit and stores *a*\ :sub:`u`;
       ``load_user`` sets it in ``FINISH``; a length error leaves it clear
   * - 6
     - Membank ``full_close`` on ``load_user``; ``close_bank`` from rule 4
       and from ``flush_pending_q`` in ``BOUNDARY``, ignored unless the load
       bank is loading
   * - 7
     - Membank close: ``last_token_q``, reference sum; fetch sends skipped
       users as zero and pushes them with the identity
   * - 8
     - Membank ``start_read`` and ``read_done``

Unit bench
----------

``tb/unit/bfa_unit_tb.sv`` drives the block at its pins and looks inside it
only to read the SRAM models. ``tb/unit/bfa_unit.f`` lists its files from the
repository root, with the tone engine. You select a run with plusargs.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Plusargs
     - Run
   * - none
     - Register reset values, strobes, SLVERR, one report checked word by
       word in the SRAM, then a two-user sounding checked on the steering
       stream and in ``SOUNDING``, ``SOUNDING_USERS``, ``EVENTS`` and ``irq``
   * - ``+resets``
     - Core reset in a report and in a tone with ``st_tready`` low,
       configuration reset while a sounding computes, and the ready outputs
       in the cycles after each reset ends
   * - ``+case=DIR +full``
     - Replay of a reference model case, every steering beat and register
       read compared
   * - ``+ready=P``, ``+seed=N``
     - ``st_tready`` high in P percent of cycles, random seed

Every run also checks the tuser and tlast sequence, held beats, the ready and
valid outputs during each reset, and the acceptance rate (angle beats 8 to
219 in at most 242 cycles, the delta section in at most 512). It ends with
``PASS`` or with ``FAIL`` and an error. With a stand-in engine that echoes
its input, ``+echo`` also compares the angles of every tone, and without
``+full`` the case replay compares the framing and every user's exponent.
