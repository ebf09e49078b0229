Mender-BFA interface
====================

This document gives everything that can be seen at the ports of ``bfa``: the
pins, the two streams, the register map, and the outcome wherever two requests
can meet on one address or resource. The arithmetic behind the steering sets
is in the specification (sections "Number formats" to "Steering output").

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 666.7 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, 1,333.4 ps, divided from ``core_clk`` outside the
       block, rising with every second ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Configuration reset, active low
   * - ``fb_tdata``
     - in
     - 128
     - core
     - Feedback stream data
   * - ``fb_tkeep``
     - in
     - 16
     - core
     - Byte enables, one bit per byte of ``fb_tdata``
   * - ``fb_tuser``
     - in
     - 1
     - core
     - First beat of a report
   * - ``fb_tlast``
     - in
     - 1
     - core
     - Last beat of a report
   * - ``fb_tvalid``
     - in
     - 1
     - core
     - Beat valid
   * - ``fb_tready``
     - out
     - 1
     - core
     - Beat accepted when high with ``fb_tvalid``
   * - ``st_tdata``
     - out
     - 128
     - core
     - Steering stream data
   * - ``st_tuser``
     - out
     - 12
     - core
     - Tone index in [7:0], beat index in [11:8]
   * - ``st_tlast``
     - out
     - 1
     - core
     - Last beat of a sounding
   * - ``st_tvalid``
     - out
     - 1
     - core
     - Beat valid
   * - ``st_tready``
     - in
     - 1
     - core
     - Beat taken when high with ``st_tvalid``
   * - ``axil_awaddr``
     - in
     - 8
     - cfg
     - Write address (byte address, bits [1:0] ignored)
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
     - cfg
     - Write address handshake
   * - ``axil_wdata``
     - in
     - 32
     - cfg
     - Write data. Every writable field lies in bits [15:0], so bits [31:16] are
       ignored.
   * - ``axil_wstrb``
     - in
     - 4
     - cfg
     - Write byte strobes. Bits [3:2] are ignored.
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - cfg
     - Write data handshake
   * - ``axil_bresp``
     - out
     - 2
     - cfg
     - Write response, OKAY (0) or SLVERR (2)
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
     - cfg
     - Write response handshake
   * - ``axil_araddr``
     - in
     - 8
     - cfg
     - Read address (byte address, bits [1:0] ignored)
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - cfg
     - Read address handshake
   * - ``axil_rdata``
     - out
     - 32
     - cfg
     - Read data
   * - ``axil_rresp``
     - out
     - 2
     - cfg
     - Read response, OKAY (0) or SLVERR (2)
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
     - cfg
     - Read data handshake
   * - ``irq``
     - out
     - 1
     - cfg
     - Interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Every output comes straight from a register. ``fb_*`` inputs are registered
next to their pins. Both streams follow the AXI4-Stream handshake: a beat
moves in a cycle in which valid and ready are both high, and a valid beat is
held unchanged until it moves.

``st_tdata``, ``st_tuser``, ``st_tlast``, ``axil_bresp``, ``axil_rdata``
and ``axil_rresp`` are defined only while their valid is high. While it is
low they may carry any value, and the receiver must ignore them.

Feedback stream
---------------

The MAC sends one report per station and sounding. A report is exactly 228
beats long.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 10 44

   * - Beats
     - Section
     - ``fb_tkeep``
     - Flags
     - Content
   * - 0
     - Header
     - ``FFFF``
     - ``fb_tuser``
     - Header fields, table below
   * - 1 to 218
     - Angles
     - ``FFFF``
     -
     - Angle bit stream, bits 0 to 27,903
   * - 219
     - Angles
     - ``0FFF``
     -
     - Angle bit stream, bits 27,904 to 27,999 in [95:0]
   * - 220 to 226
     - Delta SNR
     - ``FFFF``
     -
     - 32 delta SNR values per beat
   * - 227
     - Delta SNR
     - ``1FFF``
     - ``fb_tlast``
     - Delta SNR of tones 224 to 249 in [103:0]

Bytes that ``fb_tkeep`` marks as absent are ignored. Bit *b* of the angle bit
stream is ``fb_tdata[b mod 128]`` of beat 1 + *b* div 128. The 112-bit angle
record of tone *t* (0 to 249) is stream bits 112\ *t* to 112\ *t* + 111:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Record bits
     - Field
   * - 9\ *i* + 8 to 9\ *i*, *i* = 0 to 6
     - phi of row *i* + 1 (phi\ :sub:`11` to phi\ :sub:`71`), 9 bits
   * - 63 + 7\ *i* + 6 to 63 + 7\ *i*, *i* = 0 to 6
     - psi of row *i* + 2 (psi\ :sub:`21` to psi\ :sub:`81`), 7 bits

The delta SNR of tone *t* is ``fb_tdata[4(t mod 32)+3 : 4(t mod 32)]`` of beat
220 + *t* div 32, a 4-bit two's complement value in dB (-8 to +7).

Header fields, in beat 0:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Required value
   * - [5:0]
     - Sounding dialog token
     - any
   * - [11:8]
     - User index
     - 0 to 7, and set in the user mask
   * - [18:16]
     - Nr index
     - 7 (eight rows)
   * - [21:19]
     - Nc index
     - 0 (one column)
   * - [23:22]
     - Channel width
     - 2 (80 MHz)
   * - [24]
     - Grouping
     - 0 (Ng = 4)
   * - [25]
     - Codebook
     - 1 (9-bit phi, 7-bit psi)
   * - [27:26]
     - Feedback type
     - 1 (MU)
   * - [39:32]
     - Average SNR
     - two's complement, (code + 128) / 4 - 10 dB
   * - others
     - reserved
     - ignored

A report is complete when it has 228 beats, ``fb_tuser`` only on beat 0,
``fb_tlast`` only on beat 227, and the ``fb_tkeep`` value of the table on
every beat. Otherwise it has a length error. A beat with ``fb_tuser`` high in
the middle of a report ends that report with a length error and is parsed as
the header of the next one. After a report with a header or length error, and
after a core reset, the parser discards beats until one with ``fb_tuser``
high. A beat without ``fb_tuser`` where a header is expected is discarded and
raises ``FRAMING``.

Acceptance rate
~~~~~~~~~~~~~~~

The parser writes each angle record into the user's SRAM as it completes, and
inserts each delta SNR by reading the word back and writing it again, because
the macro has no write mask. It keeps the beats that it has taken in a FIFO of
eight. A beat's place counts from the last beat with ``fb_tuser`` (the header
at place 0), and a beat with ``fb_tlast`` ends the count. ``fb_tready`` is low
only in these cycles:

* while the FIFO, with the beats on their way into it, is full,
* before a beat at the place of one of beats 220 to 227, until every beat
  taken before it has left the FIFO (at full rate the beat at place 220 is
  still taken at once),
* in the cycle after a beat at the place of one of beats 220 to 227 is taken,
  which delays the beat after beat 227 and after a header that stands at
  these places,
* during a core reset.

The bounds below hold while a bank is free to load and once the report before
has been written. They are given for ``fb_tvalid`` held high, so that each
beat is offered in the cycle after the one before is taken, and they also
hold when the stream has gaps.

* The angle section is taken at no less than 7 beats in every 8 cycles,
  because the parser takes no beat in the cycle in which it writes the eighth
  record of every seven beats.
* The delta section is taken at no less than one beat in every 64 cycles (two
  cycles for each of its 32 tones).
* A beat that the parser discards, or a header, at the places of beats 220 to
  227 waits at most 8 cycles, and at most 3 where the beat before it waited
  for the FIFO in the same way.
* Every other beat, headers and discarded beats included, waits at most one
  cycle.

A whole report therefore takes at most about 760 cycles.

The parser also takes no beat in a cycle in which a ``FLUSH`` acts, in which a
header first closes the load bank (sounding rule 4), or in which a header that
cuts a report short in its angle section waits for a pending ``FLUSH``. Each
such cycle can hold the stream one cycle more. These cycles fall between two
reports, where they leave 6 beats in some 8 cycles while the next report's
first eight beats are taken (5 with a ``FLUSH``), and a beat waits up to 2
cycles (3 with a ``FLUSH``). A beat at the places of beats 220 to 227 waits
one cycle more for each ``FLUSH`` that acts before it is taken.

After a report's last beat the parser goes on writing that report's delta SNR.
Meanwhile it takes the next header and at most seven beats behind it and then
holds ``fb_tready`` low. Beats that it discards after the report wait in the
FIFO in the same way. ``fb_tready`` is high again no later than 133 cycles
after the report's last beat was taken, and one cycle later when a ``FLUSH``
acts first or the next header first closes the load bank. This holds however
the report ends. The longest case is a report that a header cuts short after
one of beats 220 to 226, since each of these beats carries 32 tones. The
header is then taken 64 cycles after that beat. After beat 227, which carries
26 tones, the bound is 122 cycles. A header that waits for a free bank
(sounding rule 4) holds ``fb_tready`` low until a bank is empty.

Sounding rules
--------------

The block has two banks of eight SRAMs, one SRAM per user in each. One bank
loads while the other is read by the engines. A sounding is identified by its
dialog token.

#. A header is dropped, with ``HEADER`` raised, if a fixed field differs from
   the table above or the user index is 8 or more.
#. A header whose token equals the token of the last closed sounding is
   dropped with ``STALE`` raised. The load bank is not changed.
#. If the load bank is empty, the header opens it: the bank takes the token
   and captures ``USER_MASK`` and ``NORM_FLOOR``. The captured copies are used
   for acceptance, closing and computation of that sounding, so later writes
   to the registers apply only to later soundings. A header whose user is not
   in the captured mask is dropped with ``MASK`` raised, and a bank that it
   would have opened stays empty. The bank opens, and ``STATUS`` shows it
   loading, at the ``core_clk`` edge at which the parser takes the header
   from its FIFO. That is the second edge after the header is taken from the
   stream when no earlier beat is still in the FIFO, and no later than the
   tenth at full rate. While the parser still writes the report before, it is
   up to the 118th. It is one edge later for each ``FLUSH`` that acts first
   and for a header that first closes the load bank (rule 4). For a header
   that waits (rule 4), it is once a bank is empty. The bank captures the
   values that the registers hold just before that edge.
#. If the load bank is open and the token differs from its own, the load bank
   closes, and the header opens the other bank as in rule 3 once that bank is
   empty. Until then the header waits in the parser, which takes it and at
   most seven beats behind it and then holds ``fb_tready`` low. A header that
   rule 1 or 2 drops does not wait.
#. An accepted header clears the user's loaded bit before the first write of
   its report. The bit is set when the report ends complete. A report with a
   length error leaves the user not loaded, even if an earlier report of the
   same user had loaded. A repeated user overwrites its words and is counted
   once.
#. The load bank closes when every user of its captured mask is loaded, when a
   header with a new token arrives (rule 4), or on ``FLUSH``. ``FLUSH`` acts
   between reports, and is ignored while the load bank is empty.
#. At its close a bank records the token as the last closed token and computes
   its SNR reference. Users of the captured mask that did not load are skipped:
   their outputs are zero and they are reported in ``SOUNDING_USERS``.
#. A closed bank is read by the engines as soon as the other bank has been read
   to its end. A bank is empty again once its 250th tone has been read.

A core reset empties both banks and forgets the last closed token.

Steering stream
---------------

Every tone of a closed bank leaves as 13 beats, tones in increasing order, and
soundings in the order that their banks closed.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Beat
     - ``st_tdata``
   * - 0 to 11
     - Bits 128\ *b* + 127 to 128\ *b* of the 1,536-bit basis word of the
       tone, *b* being the beat index
   * - 12
     - ``[16k+15:16k]`` holds the result field of user *k*, *k* = 0 to 7

Element *n* (antenna *n* + 1) of basis vector q\ :sub:`k` occupies bits
24(8\ *k* + *n*) + 23 to 24(8\ *k* + *n*) of the basis word, with the real
part in the low 12 bits and the imaginary part in the high 12 bits, both Q1.11.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Field bits
     - Content
   * - [10:0]
     - r\ :sub:`kk`, unsigned, in units of 2\ :sup:`-11`
   * - [11]
     - Dependent: the residual of user *k* fell below the floor on this tone
   * - [15:12]
     - Amplitude exponent e of user *k* on this tone

The field of a user that is outside the sounding's mask or was skipped is
zero. A dependent user has a zero basis vector and a zero r\ :sub:`kk`, and
keeps its exponent. The full r\ :sub:`kk` is field[10:0] x 2\ :sup:`-11-e`
relative to the sounding's SNR reference. A user whose exponent is 12 or more
is weak, because its amplitude rounds to zero in Q1.11.

``st_tuser[7:0]`` carries the tone index and ``st_tuser[11:8]`` the beat
index on every beat. ``st_tlast`` is high on beat 12 of tone 249.

Registers
---------

The registers sit in the ``cfg_clk`` domain and are reached over AXI4-Lite.
Addresses are byte addresses. Accesses to an address that is not listed
complete with SLVERR, read zero and write nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x42460200 + ``NUM_ENGINES``
     - [31:16] 0x4246, [15:8] version 2, [7:0] number of engines
   * - 0x04
     - ``CONTROL``
     - WO
     - 0
     - [0] ``FLUSH``: writing 1 closes the load bank. Reads return 0.
   * - 0x08
     - ``USER_MASK``
     - RW
     - 0xFF
     - [7:0] users that a sounding expects
   * - 0x0C
     - ``NORM_FLOOR``
     - RW
     - 0x028F
     - [15:0] dependent-user floor F, in units of 2\ :sup:`-16` of the
       user's squared amplitude
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [5:0] one enable per bit of ``EVENTS``
   * - 0x14
     - ``EVENTS``
     - W1C
     - 0
     - [0] ``DONE`` sounding sent, [1] ``HEADER``, [2] ``MASK``, [3]
       ``LENGTH``, [4] ``STALE``, [5] ``FRAMING``
   * - 0x18
     - ``STATUS``
     - RO
     - 0
     - [1:0] bank A state, [3:2] bank B state (0 empty, 1 loading, 2 closed,
       3 being read), [4] load bank (0 A, 1 B), [15:8] loaded users of the
       load bank, [21:16] token of the load bank. The load bank is the bank
       that the next header opens or loads. Its token and loaded users read
       zero unless it is loading.
   * - 0x1C
     - ``SOUNDING``
     - RO
     - 0
     - Last sounding sent: [5:0] token, [16:8] SNR reference R, [31:24]
       soundings sent, modulo 256
   * - 0x20
     - ``SOUNDING_USERS``
     - RO
     - 0
     - Last sounding sent: [7:0] loaded, [15:8] skipped, [23:16] weak on some
       tone, [31:24] dependent on some tone
   * - 0x24
     - ``DROPPED``
     - RO
     - 0
     - [7:0] drop events counted by the parser, modulo 256 (specification,
       section "Drop count")

The table is that of release 1.3. Releases 1.0 to 1.2 have no ``DROPPED``, so
0x24 answers SLVERR there as 0x28 and above do, and ``ID`` reads version 1
(0x42460100 + ``NUM_ENGINES``).

Unused bits read zero. ``ID``, ``STATUS``, ``SOUNDING``, ``SOUNDING_USERS``
and ``DROPPED`` ignore writes, which complete with OKAY. Write strobes
select the bytes written, in ``EVENTS`` too. ``irq`` is high while any bit
of ``EVENTS`` and its enable are both set, from the ``cfg_clk`` edge after
that becomes true.

``STATUS``, ``SOUNDING``, ``SOUNDING_USERS`` and ``DROPPED`` are held in the
core and read through the synchronous crossing. ``SOUNDING`` and
``SOUNDING_USERS`` change together in the cycle in which the sounding's last
beat is taken, and ``DONE`` is raised in the same cycle.

The parser raises an event at most 118 ``core_clk`` cycles after it takes
the beat that causes it (two cycles when the parser is idle), one cycle later
for a header that first closes the load bank and for each ``FLUSH`` that acts
in between. A header that waits for a bank, and the beats behind it, raise
theirs after a bank is empty.

``DROPPED`` counts a drop at the second ``core_clk`` rising edge after the
cycle in which the parser raises it, one edge after the event's pulse towards
``EVENTS`` starts. A read returns the count as it stands just before the
``cfg_clk`` edge that captures the read data. A read of ``DROPPED`` that
follows a read of ``EVENTS`` showing a drop's bit therefore includes that
drop.

AXI4-Lite timing
~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time. ``axil_awready``,
``axil_wready`` and ``axil_arready`` are registers that are high while the
slave is idle, so an address and its data can arrive in either order or
together. A write takes effect at the ``cfg_clk`` edge that raises
``axil_bvalid``, one cycle after both its address and its data have been
taken. A read samples the register at the edge that raises ``axil_rvalid``,
one cycle after its address has been taken. ``bvalid`` and ``rvalid`` stay
high until their ready.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write and a read of one register take effect at the same edge
     - The read returns the value before the write.
   * - A write of ``EVENTS`` clears a bit that an event sets in the same
       cycle
     - The bit stays set.
   * - ``USER_MASK`` or ``NORM_FLOOR`` written while a sounding loads or is
       computed
     - That sounding keeps the values that its bank captured when it opened
       (sounding rule 3). A bank that opens after the edge at which the
       write takes effect captures the new value, and one that opens at or
       before it the old one.
   * - ``FLUSH`` written during a report or between reports
     - The command reaches the feedback stream at the first ``core_clk``
       edge after the ``cfg_clk`` edge that raises ``axil_bvalid``. Beats
       taken up to and including that edge come before the command, and
       later beats after it. The load bank closes once the last report
       whose header was taken by then has ended, whatever its outcome, and
       before the next header is parsed. Note that a header with a new token
       taken by then closes the load bank itself, so the command closes the
       bank that this header opens, at the end of its report.
   * - A header arrives while both banks hold unread soundings
     - It is taken, with at most seven beats behind it, and waits in the
       parser with ``fb_tready`` low until a bank is empty. A ``FLUSH``
       written meanwhile comes after it, so it closes the bank that this
       header opens, at the end of its report.
   * - A repeated user in one sounding
     - Its last complete report counts. A repeat with a length error leaves
       the user not loaded (sounding rule 5).
   * - A user index of 8 to 15, or a user outside the captured mask
     - The report is dropped with ``HEADER`` or ``MASK`` raised.
   * - A report with the token of the last closed sounding
     - Dropped with ``STALE`` raised, and the load bank is unchanged.
   * - A read of ``DROPPED`` samples the count at the edge at which a drop
       is counted
     - The read returns the count before that drop. The next read includes
       it.
   * - The parser raises a drop in the cycle in which the core domain enters
       reset
     - The reset wins. ``DROPPED`` reads 0 and the drop is not counted.
   * - Two engines finish tones out of order
     - The formatter sends tones in increasing order.

Resets
------

Each reset pin enters a two-flop synchronizer in its own clock domain, which
asserts and releases the domain's reset on clock edges. All logic behind it
is reset synchronously, and every ready and valid output of the domain is
low while the domain's reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Rule
   * - Minimum length
     - ``core_rst_n`` low for 4 ``core_clk`` cycles, ``cfg_rst_n`` low for 4
       ``cfg_clk`` cycles. Both together: 4 ``cfg_clk`` cycles.
   * - Assertion
     - The domain is in reset from the third rising edge of its clock after
       the pin falls. Transfers may still complete before that edge.
   * - Release
     - The domain leaves reset at the second rising edge after the pin rises.
       Its ready outputs can be high from the next cycle, so a transfer can
       complete in the third cycle after the pin rises.
   * - Core reset alone
     - The tone on the steering stream is abandoned, and the next beat sent
       is beat 0 of a tone. Both banks are emptied and the last closed token is
       forgotten. The parser discards beats until one with ``fb_tuser`` high.
       ``STATUS``, ``SOUNDING``, ``SOUNDING_USERS`` and ``DROPPED`` read
       zero. The ``cfg_clk`` registers keep their values. A ``FLUSH`` that
       reaches the feedback stream while the core domain is in reset is lost.
       One that reaches it at the edge at which the domain leaves reset acts
       at the next edge, after a beat taken there.
   * - Configuration reset alone
     - Every register of the ``cfg_clk`` domain returns to its reset value
       and ``irq`` falls. An AXI4-Lite access that is outstanding is lost, so
       the system must idle the port or reset its interconnect port with the
       block. Events raised and ``FLUSH`` commands written while the domain
       is in reset are lost, but ``DROPPED`` keeps its count and goes on
       counting. The core keeps running, and soundings keep the
       configuration that their banks captured. A bank that opens after the
       second ``cfg_clk`` edge after ``cfg_rst_n`` falls, and before the
       domain leaves reset, captures the reset values.
