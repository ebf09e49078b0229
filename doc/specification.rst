Mender-BFA specification
========================

Mender-BFA turns the compressed beamforming reports of up to eight
single-stream stations into a per-tone orthonormal steering set for an
eight-antenna transmitter. One block serves one 80 MHz segment and the chip
carries four. The stations sound with smoothing off and Ng = 4 grouping, so a
report holds 250 tones. The block is a flat ASAP7 design at 1.5 GHz (release
2.0; 1.35 GHz in release 1.3) with two tone engines and sixteen 256x128 SRAMs.

The ports, the report and output formats and the registers are in the
interface document. This document gives the function, every rounding point of
the arithmetic, the structure of the block, its clocks and resets, and its
floorplan. The reference model in ``model/`` implements the sections
"Number formats" to "Steering output" bit for bit.

Function
--------

The MAC sends one report per station on the feedback stream. The parser
writes one 128-bit word per tone into that user's SRAM in the load bank. Each
user owns two SRAMs, one in bank A and one in bank B. When a sounding is
complete its bank closes, and the engines read it tone by tone while the
parser loads the next sounding into the other bank. The sounding rules of the
interface document say when a bank opens and closes.

For each tone, the tone fetch unit reads the eight user words over one shared
128-bit read bus, the SNR decoder turns each user's delta SNR into an
amplitude, and the tone goes to the next engine in turn. An engine rebuilds
the eight steering vectors V from their angles, scales them by amplitude and
orthonormalizes them by modified Gram-Schmidt (MGS) in user order. The
formatter puts the tones back in order and sends each as 13 beats.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - Parser
     - ``bfa_parser``
     - Header check, unpacking of 112-bit angle records, SRAM writes,
       read-modify-write of the delta SNR, drop count
   * - Memories
     - ``bfa_membank``, ``bfa_sram``
     - Bank state, token and loaded bits, captured configuration, write
       distribution, read mux; ``bfa_sram`` wraps ``fakeram_256x128``
   * - Tone fetch
     - ``bfa_fetch``
     - Eight reads per tone, handing tones to engines in turn
   * - SNR decoder
     - ``bfa_snr_decode``
     - Per-tone SNR offset and amplitude by table
   * - Tone engine
     - ``bfa_engine``
     - V rebuild, MGS with two tones in flight
   * - V rebuild
     - ``bfa_trig_table``, ``bfa_givens``
     - Cosine and sine of quantized angles, rotator
   * - MGS lanes
     - ``bfa_lane``
     - Complex multiply-accumulate, four per engine
   * - Normalization
     - ``bfa_rsqrt``
     - Reciprocal square root of a squared norm
   * - Formatter
     - ``bfa_formatter``
     - Reorder, pack and drive the steering stream; sounding status
   * - Configuration
     - ``bfa_cfg``
     - AXI4-Lite slave, registers, events, interrupt
   * - Wrappers
     - ``bfa_clock_gate``, ``bfa_reset_sync``
     - ICG cell with test enable, two-flop reset synchronizer

Throughput
~~~~~~~~~~

Each engine completes one tone every 256 ``core_clk`` cycles in steady state,
so the two engines of the default build clear a 250-tone sounding about
32,000 cycles after its bank starts to be read, and a build with three
engines (``NUM_ENGINES`` = 3) about 21,300 cycles after. The workload run of
the testbench measures both figures (``FIGURE tone_cycles`` and ``FIGURE
report_cycles``). Loading an eight-user sounding takes about 6,100 cycles,
far inside the time that the other bank needs, so the feedback stream stalls
on bank occupancy only when the MAC sends more than one sounding in the time
that the engines take to clear one.

Drop count
~~~~~~~~~~

From release 1.3 the parser counts its drop events, and you read the count in
``DROPPED``. Each of ``HEADER``, ``MASK``, ``STALE`` and ``LENGTH`` that the
parser raises in a cycle adds one, and ``FRAMING`` is not counted. ``HEADER``,
``MASK`` and ``STALE`` come from one chain of header rules, so the parser
raises at most one of them in a cycle, and a cycle adds 0, 1 or 2. A header
that a header rule drops raises no ``LENGTH`` of its own, even when it carries
``fb_tlast`` or a wrong ``fb_tkeep``.

A header that cuts a report short in its angle section is looked at in the
same cycle, unless a ``FLUSH`` must act between the two reports. If a header
rule drops it, that cycle adds two. If it is accepted in that cycle but
carries ``fb_tlast``, both reports end with a length error in that one cycle.
The two raise ``LENGTH`` once and add one, so the count is one lower than the
number of reports lost. A header that is dropped or accepted in a later cycle
(one that cuts the delta section, waits behind a ``FLUSH`` or first closes the
load bank) has its events counted apart. A header in place of beat 220 cuts
the delta section.

The count is 8 bits wide and wraps modulo 256. It is a core register beside
the parser, like the status values, and the configuration unit reads it
through the synchronous crossing. A core reset clears it, and a configuration
reset alone leaves it unchanged. The version field of ``ID`` reads 2 from
release 1.3. Releases 1.0 to 1.2 have no count and read version 1.

SRAM word
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [111:0]
     - The tone's angle record, laid out as in the report
   * - [115:112]
     - Delta SNR, two's complement dB
   * - [127:116]
     - Zero

The parser writes each word with zero in [127:112] during the angle section,
then reads it back and writes it again with the delta inserted. Word address
*t* holds tone *t*. Each bank also keeps, per user, the average SNR code of
the header and the loaded bit.

Number formats
--------------

Arithmetic is two's complement. Vector elements are complex, with 12-bit real
and imaginary parts in Q1.11 (-1 to 1 - 2\ :sup:`-11`). Two operations narrow
a value, and they are the only ones that lose information:

``RND(x, s)``
   rounds the integer *x* to the nearest multiple of 2\ :sup:`s` and divides
   by 2\ :sup:`s`, with ties away from zero. In hardware this is
   ``(x + 2^(s-1) - (x < 0)) >>> s``.

``SAT(x, w)``
   clamps *x* to the range of a *w*-bit two's complement number.

Every narrowing rounds first and then saturates. Products and sums are exact
in between.

Angle tables
~~~~~~~~~~~~

Both codebooks use the same grid. With the 7-bit psi code *k* the angle is
(2\ *k* + 1)pi/512, and with the 9-bit phi code *k* it is (2\ *k* + 1)pi/512
as well, over the full circle. One table of 128 entries serves both:

   C[m] = min(2047, round(2048 cos((2m + 1)pi/512))), m = 0 to 127

For psi code *k*: cos = C[k], sin = C[127 - k].

For phi code *k*, with quadrant *q* = k[8:7] and *m* = k[6:0], let c = C[m]
and s = C[127 - m]. Then (cos, sin) is (c, s) for *q* = 0, (-s, c) for 1,
(-c, -s) for 2 and (s, -c) for 3.

``model/gen_tables.py`` computes this table and writes the ROM module
``bfa_cos_rom``.

V rebuild
~~~~~~~~~

For Nr = 8 and Nc = 1 the steering vector of IEEE 802.11ax is
V = D(phi\ :sub:`11` ... phi\ :sub:`71`, 1) G\ :sub:`21`\ :sup:`T`\
(psi\ :sub:`21`) ... G\ :sub:`81`\ :sup:`T`\ (psi\ :sub:`81`) e\ :sub:`1`.
Applied from the right, the Givens rotations reduce to one real chain followed
by a phase on each of the first seven rows. The engine scales by the
amplitude mantissa *m* of the user (section "SNR decoder") at the start of the
chain:

#. r = m.
#. For l = 8 down to 2: v\ :sub:`l` = RND(r sin psi\ :sub:`l1`, 11), then
   r = RND(r cos psi\ :sub:`l1`, 11).
#. v\ :sub:`1` = r.
#. For l = 1 to 7: a[l-1] = (RND(v\ :sub:`l` cos phi\ :sub:`l1`, 11),
   RND(v\ :sub:`l` sin phi\ :sub:`l1`, 11)).
#. a[7] = (v\ :sub:`8`, 0).

All intermediate values stay within Q1.11, so no saturation occurs. A user
that is not active on the tone (outside the sounding's mask, or not loaded)
has a = 0.

SNR decoder
~~~~~~~~~~~

The header's average SNR code A (-128 to 127) gives the index
a\ :sub:`u` = A + 128 (0 to 255) in quarter dB above -10 dB. The delta SNR
*d* (-8 to 7 dB) of a tone gives the tone index s = a\ :sub:`u` + 4\ *d*.

At its close, a bank computes its SNR reference R = 28 + the largest
a\ :sub:`u` of its loaded users, which is 7 dB above the strongest average.
The offset of a tone is o = R - s, which lies between 0 and 315 quarter dB.
A bank with no loaded user has R = 28.

A table indexed by *o* gives the amplitude 10\ :sup:`-o/80` as a mantissa and
a power-of-two exponent, and the square of the mantissa for the dependent
test:

   e(o) = floor(o log2(10) / 80)

   m(o) = min(2047, round(2048 x 10\ :sup:`-o/80` x 2\ :sup:`e(o)`)),
   between 1024 and 2047

   msq(o) = RND(m(o)\ :sup:`2`, 6)

MGS runs on vectors scaled by the mantissa alone, so every active user enters
it near full scale whatever its SNR, and the exponent is applied only to the
reported r\ :sub:`kk`. In exact arithmetic the basis does not depend on the
scale of each column, so the split changes no result except through rounding,
and it keeps a user 47 dB below the strongest one at about 1,500 LSB instead
of 9. A user is weak on a tone when e(o) is 12 or more, because its full
amplitude is then below half an LSB. ``model/gen_tables.py`` writes the table
as the ROM module ``bfa_snr_rom`` (o from 0 to 315; larger indexes read
entry 315).

Modified Gram-Schmidt
~~~~~~~~~~~~~~~~~~~~~

An engine receives, for one tone, a\ :sub:`j`\ [n] for users j = 0 to 7 and
antennas n = 0 to 7, and for each user its active bit, exponent and msq, and
the sounding's floor F. For k = 0 to 7 in order:

#. N\ :sub:`k` = sum over n of (re\ :sup:`2` + im\ :sup:`2`) of
   a\ :sub:`k`\ [n], exact (at most 2\ :sup:`26`).
#. User *k* is dependent if it is active and
   N\ :sub:`k` x 2\ :sup:`10` < F x msq\ :sub:`k`, or active and
   N\ :sub:`k` = 0.
#. If user *k* is inactive or dependent, q\ :sub:`k` = 0 and
   r\ :sub:`kk` = 0. Otherwise (y, t) = RSQRT(N\ :sub:`k`) and, for each
   part of each element, q\ :sub:`k`\ [n] = SAT(RND(a\ :sub:`k`\ [n] x y,
   17 - t), 12), and r\ :sub:`kk` = min(2047, RND(X16 x y, 16 + t)).
#. For each later user j = k + 1 to 7, the projection is accumulated in
   28 bits, n = 0 to 7 in order, from zero:

   acc\ :sub:`re` = SAT(acc\ :sub:`re` + q\ :sub:`re` a\ :sub:`re` +
   q\ :sub:`im` a\ :sub:`im`, 28)

   acc\ :sub:`im` = SAT(acc\ :sub:`im` + q\ :sub:`re` a\ :sub:`im` -
   q\ :sub:`im` a\ :sub:`re`, 28)

   and r\ :sub:`kj` = (SAT(RND(acc\ :sub:`re`, 11), 12),
   SAT(RND(acc\ :sub:`im`, 11), 12)), which is q\ :sub:`k`\ :sup:`H`
   a\ :sub:`j`.
#. Each element of a\ :sub:`j` is then updated in the same 28-bit
   accumulator, loaded with the element shifted left by 11:

   a\ :sub:`re` = SAT(RND(SAT(2\ :sup:`11` a\ :sub:`re` -
   (r\ :sub:`re` q\ :sub:`re` - r\ :sub:`im` q\ :sub:`im`), 28), 11), 12)

   a\ :sub:`im` = SAT(RND(SAT(2\ :sup:`11` a\ :sub:`im` -
   (r\ :sub:`re` q\ :sub:`im` + r\ :sub:`im` q\ :sub:`re`), 28), 11), 12)

With unit vectors the 28-bit saturation never acts, but the accumulator has
it so that no input can wrap. A dependent or inactive user gives
r\ :sub:`kj` = 0 and leaves the later users unchanged. The dependent test
compares the residual with the floor times the user's own squared mantissa,
so users of any SNR are judged alike. The reset floor, 655, flags a residual
below 1% of the user's energy.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

RSQRT takes N, 1 <= N < 2\ :sup:`28`, in units of 2\ :sup:`-22`:

#. t is the largest integer from 0 to 13 with N x 4\ :sup:`t` <
   2\ :sup:`28`, and X = N x 4\ :sup:`t`.
#. X16 = min(65535, RND(X, 12)), so X16 / 65536 lies in [0.25, 1).
#. i = X16 >> 8, from 64 to 255, selects the seed
   y0 = round(1024 x sqrt(256 / (i + 0.5))) from the table ``bfa_rsqrt_rom``
   (written by ``model/gen_tables.py``).
#. One Newton step: y0sq = RND(y0\ :sup:`2`, 6), p = RND(X16 x y0sq, 14),
   h = 196608 - p, y = RND(y0 x h, 13).

y / 2\ :sup:`14` approximates (X16/65536)\ :sup:`-1/2`, and the reciprocal
square root of N x 2\ :sup:`-22` is y x 2\ :sup:`t-17`, which gives the
shifts used in MGS.

Accuracy
~~~~~~~~

The fixed-point basis was compared with double-precision MGS of the same
quantized angles and amplitudes by ``model/double_check.py``, leaving out the
users that the fixed point flags as dependent. The figures below come from the
cases of ``tests/cases`` as generated at this revision.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Largest angle error
     - Median
     - Largest cross term
   * - ``snr_extremes`` (20 dB beside 60 dB, SNR codes at both ends)
     - 2.7 degrees
     - 0.16 degrees
     - 0.026
   * - ``workload``, first sounding
     - 9.8 degrees
     - 0.46 degrees
     - 0.10
   * - Cases with no user near the floor
     - 0.12 to 0.35 degrees
     -
     - below 0.0032

The large errors belong to users whose residual lies just above the floor
(1.2% in ``workload``) and to the users after them, because 12-bit elements
leave a residual of that size only a few bits of precision. Raising
``NORM_FLOOR`` trades flagged users for accuracy: in ``snr_extremes`` the
largest error among users with a residual of at least 10% is 0.87 degrees.

Steering output
~~~~~~~~~~~~~~~

The engine reports, for each user *k*, q\ :sub:`k`\ [0..7] and the field
{e, dependent, r\ :sub:`kk`} of the interface document, with e and
r\ :sub:`kk` zero for an inactive user. The formatter packs them into 13
beats.

At the end of a sounding the formatter publishes ``SOUNDING`` and
``SOUNDING_USERS``: the token and R of the bank, its loaded users, the
skipped users (captured mask and not loaded), the users that were weak on some
tone and those that were dependent on some tone.

Tone engine
-----------

An engine holds four MGS lanes, a norm-and-scale stage, and the V rebuild
unit. Each lane keeps the working vectors of users *j* and *j* + 4 and
contains a complex multiplier of two pipeline stages, a product sum and the
accumulator stage. The accumulator register, its clear-or-load select and its
28-bit saturating add close in one cycle and are never retimed or split.
Clear starts a projection and load starts an update. There are eight such
loops in an engine, sixteen in the block.

The norm-and-scale stage squares and sums each element of a\ :sub:`k+1` as
the update writes it back, forms the reciprocal square root, and scales the
elements into q\ :sub:`k+1` on their way into the basis register. That
register is copied once per lane and placed beside it, so the broadcast is a
register-to-register net with a fanout of four.

One tone alone needs about 360 cycles of dependent steps, so each engine
holds two tones in flight on a fixed schedule and starts one every 256
cycles. The schedule, its pass-level model and the cycle budget are given in
the engine document. V rebuild needs about 14 rotator cycles per user and
runs one tone ahead into a third working set.

Clocks and resets
-----------------

``core_clk`` has a period of 666.7 ps (1.5 GHz, releases 2.0 and 2.1; 740.7 ps
in the 1.35 GHz grade of release 1.3). ``cfg_clk`` has exactly twice that period,
1,333.4 ps, rises with every second ``core_clk`` edge, and is timed with
``core_clk`` as synchronous, so signals cross between the two without synchronizers and
every such path is timed. No asynchronous clock exists.

Transfers between the domains follow three patterns:

* Configuration levels (``USER_MASK``, ``NORM_FLOOR``) are read directly by
  the core when a bank opens.
* ``FLUSH`` is a pulse one ``cfg_clk`` cycle long. The core acts on its rising
  edge, once.
* Each event is a pulse two ``core_clk`` cycles long, which exactly one
  ``cfg_clk`` edge samples. Status values and the drop count are core
  registers that the configuration domain reads directly.

Each reset pin feeds a two-flop synchronizer without asynchronous clear,
clocked by its own domain, so both the assertion and the release of a reset
are synchronous. An asynchronous clear would let the ready and valid outputs
fall at an arbitrary time in the cycle and reach the MAC, the precoder and the
other domain inside their setup windows. Logic behind the synchronizer is
reset synchronously and gates the ready and valid outputs, so no handshake
completes while a domain is in reset. The interface document gives each
reset's minimum length and what each side sees of the other's reset.

SRAM clocks
-----------

Each SRAM's clock passes a clock gate of its own (``bfa_clock_gate`` inside
``bfa_sram``), because the macro's Liberty charges 1.345 pJ on every clock
edge whether ``ce_in`` is high or not, and the sixteen free-running clocks
cost about 58 mW of the 1.0 workload. The parser writes one bank of one user
at a time and the fetch unit reads one user at a time, and the two never meet
in a pair (an assertion in ``bfa_membank`` checks it), so no two macros are
always selected together and no group could share a gate.

The gate's enable is the pair's request register (``select_a_q`` or
``select_b_q``), which also drives ``ce_in``. It loads at one clock edge, the
gate's latch follows it while the clock is low, and the gate passes the next
edge, which is the edge at which the macro samples ``ce_in`` high. The macro
therefore sees exactly its access edges. The enable comes from a register one
full cycle ahead of the gate, less the SRAM clock lead, and the gate's own
hold is met by that lead. Over the workload run each macro is accessed on
1,003 of 71,747 cycles (503 reads and 500 writes), or 1.4%.

In the shift mode ``scan_en`` opens every gate, so the SRAM clocks run every
cycle as they did in release 1.0, and the macros take whatever the chains
shift through their request registers. The macros are not part of the chains
and their contents are not kept through a scan test. Keeping the test enable
on ``scan_en``, as for every other gate, leaves the shift-mode timing of the
SRAM pins as it was and needs no further test control. In capture cycles
``scan_en`` is low and the selects gate the clocks as in function.

Behind its gate the macro holds its last word through the cycles without an
access, so a read of stale data no longer turns to X in simulation. An
assertion beside each pair in ``bfa_membank`` checks instead that every
``taken`` flag follows a read that reached the macro on its gated clock.
``make check-sram-read`` runs the unit bench with it, and
``make check-sram-read-fault`` shows it firing on a copy of the RTL whose gates
pass write cycles only.

Test
----

Full scan uses the ASAP7 SDFH flip-flops, which have only an inverted output,
so chains invert. Sixteen chains are stitched by location after the first
global placement, which gives placement its wires, and stitched again by
clock leaf once the trees are built. Chain 15 holds only ``cfg_clk`` registers
and chains 0 to 14 only ``core_clk`` registers, so no lockup latch is needed.

A scan link between registers on two leaf buffers pays the skew between them
and the 5% derate of both unshared clock paths, and at the fast corner most of
those links missed hold. Each chain therefore takes the registers of one leaf
buffer or clock gate together and visits each leaf once. The leaves are cut
into fifteen strips of nearly equal register count from west to east, each
chain climbs the west half of its strip and comes back down the east half, so
both ends lie near the pins on the south edge, and within a leaf each link goes
to the nearest register left. Leaves of one parent buffer follow each other,
so most links between leaves share the tree down to its last stage. The chains
differ in length by up to one leaf.

The four reset synchronizer flip-flops are the only registers outside the
chains, so no chain ends on a synchronizer's first stage. Registers with
enables are clock-gated through ``bfa_clock_gate``, whose test enable is
``scan_en``. In the shift mode both clocks run at 100 MHz.

Floorplan
---------

From release 2.1 the die is the slot that the chip gives each of its four
blocks, 330.0 by 165.0 um, exactly 2:1. Releases 1.0 to 2.0 used a 2:1 core
sized at RTL freeze for 66% utilization of the standard cells after scan
insertion and the macros (die 343.764 by 173.880 um). That 66% belongs to
the outline of 1.0 to 2.0. The chip's slot now sets the outline, and the
same netlist fills it to 73.1% at the start and 76.7% at the end of the flow.

The core is derived from the die. Whole sites of 0.054 um fill the width
between west and east margins of 2.16 um, which gives 6,031 sites, a core
325.674 um wide. The rows start at a south margin of 2.16 um, so the rows
keep the M2 track grid of earlier releases. The macro row sits flush with the
core's top edge, and the flipped macros have their M4 pins on the M4 tracks
(pitch 0.048 um from 0.012 um) only when that edge lies 0.024 um past a
multiple of 0.048 um. With the 2.16 um south margin the row count must
therefore be 4 more than a multiple of 8. The largest such count that leaves
at least 1.9 um above the core is 596 rows, a core 160.920 um tall with a
north margin of 1.920 um. The next legal count, 588, would give up 2.16 um of
the logic band. The floorplan step stops on a frozen row count that breaks
this rule.

.. list-table::
   :header-rows: 1

   * - Size
     - Release 2.1
     - Releases 1.0 to 2.0
   * - Die
     - 330.000 x 165.000 um
     - 343.764 x 173.880 um
   * - Core
     - 325.674 x 160.920 um, 596 rows of 6,031 sites
     - 339.444 x 169.560 um, 628 rows of 6,286 sites
   * - Margins (west, east, south, north)
     - 2.160, 2.166, 2.160, 1.920 um
     - 2.160 um on every side
   * - Starting utilization
     - 73.1%
     - 66.6%
   * - Macro row
     - 307.520 um, channels of 5.0 um
     - 307.520 um, channels of 5.0 um
   * - Strip east of the macro row
     - 18.154 um
     - 31.924 um
   * - Logic band below the macro row
     - 2.16 to 78.00 um, 75.84 um tall
     - 2.16 to 86.64 um, 84.48 um tall
   * - Band free of taps, and its fill at the floorplan
     - 26,035 um2, 60.9%
     - 31,171 um2, 50.8%

Each macro is 16.72 by 84 um with its pins on its west edge, so the sixteen
form one row flush with the north core edge. The two macros of a user sit
side by side, bank A as S and bank B as FS, with their pin edges facing a
shared channel, which brings the clock, enable and address pins within 6 um
of the logic band. Pairs abut back to back, user 0 at the west end. The strip
east of the row is wider than the 14 um that a row segment needs for its tap
cells, so it stays placement room. Rows inside the channels and in any strip
narrower than 14 um beside a macro are removed and covered by hard placement
blockages, because they would get no tap cells. The halo below the macro row
is 1.08 um.

The parser and the configuration unit sit at the west end of the band, the
engines in the middle (engine 0 west of engine 1) and the formatter at the
east end. Region guides hold the parser and ``bfa_cfg`` in a strip by the
west pins, and each engine's norm-and-scale stage, the hub that its four
lanes read, in a box at the middle of its share of the band, with a 20 um
corridor left under the macro row. The clock tree, repair and hold cells join
no guide, so the guides are sized at the density that the whole band reaches
at the end of the flow: the cells at the floorplan plus the 1,650 um2 that
release 2.0 added after its first placement, over the band's area, 67.2%.
The open band then ends no fuller than the guides. The placement density
target is 0.76, above that end fill. Each guide's size is found by query
from the cells of its unit.

.. list-table::
   :header-rows: 1

   * - Guide
     - Release 2.1
   * - Parser and ``bfa_cfg``
     - 2.2 to 21.9 um by 2.2 to 78.0 um
   * - Engine 0 norm-and-scale stage
     - 80.5 to 116.3 um by 2.2 to 58.0 um
   * - Engine 1 norm-and-scale stage
     - 233.5 to 269.2 um by 2.2 to 58.0 um

The feedback stream and AXI4-Lite pins lie on the west edge and the steering
stream on the east edge, within the logic band's height. The floorplan
places them from a written order, each interface together with a gap of
four pitches between interfaces, each bus from bit 0 upward and each
channel's handshakes beside its payload. From south to north the west edge
carries ``irq``, then AXI4-Lite (read data, read address, write response,
write data and write address channels), then the feedback stream, and the
east edge carries the steering stream. The pins are spread over the band on
whole M4 tracks and centred on it: 247 west pins at 0.288 um from 3.516 um
to 76.668 um, and 143 east pins at 0.480 um from 6.012 um to 74.172 um. The
integration notes list the positions. Clock, reset and scan pins lie on the
south edge, ``core_clk`` at the middle, the ``cfg_clk`` domain near the west
end under ``bfa_cfg`` and each scan chain's ends under its strip.

Signal routing uses M2 to M7. Power uses M1 and M2 rails, M5 (vertical) and
M6 (horizontal) straps at a 5.4 um pitch with a macro grid of M5 straps at
2.7 um over the macros' M4 pins, and M7, M8 and M9 straps at a 21.6 um pitch.
The straps are laid from the core's origin at the same pitches as before, so
the 2.1 core carries 15 M7 and M9 straps per rail across its width (16 in
2.0) and 30 M6 straps per rail over its height (32). The M9 straps are the
block's power pins. Each SRAM counts 2.5 mW, all sixteen active.

Spare cells
~~~~~~~~~~~

From release 1.2 the block carries spare cells, so that a later change of
function can be made in the metal layers alone. They stand in islands on a
regular grid over the whole core, and a grid point that falls on a macro, a
macro channel or its halo is dropped, which leaves the logic band: the band
below the macro row and the strip east of it.

- Grid: 12 columns and 10 rows over the core, each island at the middle of
  its cell of the grid. On the 2.1 core a cell of the grid is 27.1 by 16.1 um
  (28.3 by 17.0 um on the core of 1.2 to 2.0). The five lower grid rows fall
  in the band below the macros and the last column's upper five points in
  the strip east of the macro row, so the 2.1 core again holds 60 and 5
  islands, 65 in all. Every point of the logic band then lies within 13.6 um
  in x and 8.0 um in y of an island, so a gate rebuilt on spares adds some
  tens of microns of wire to its path, a few picoseconds at the slow corner,
  and stays inside the +15 ps setup margin that the block keeps for the
  chip.
- Mix: each island has one NAND2x1, NOR2x1, INVx1, AOI22x1, OAI22x1,
  XOR2x1, XNOR2x1 and AO222x2, one BUFx2, one HB2xp67 delay cell, two
  SDFHx1 scan flops, one TIEHIx1 and one TIELOx1, all LVT: 14 cells and
  7.4 um of row, 910 cells in all, about 1% of the placed cells of release
  1.1 (92,035). The mix serves the kinds of change that a block like this
  meets. A decode of an address or a state takes the NAND2, NOR2, INV and
  the AOI22 and OAI22 pairs. A counter or a compare takes the XOR2 and
  XNOR2 with the NAND2 and NOR2. A mux of a read path or a select takes the
  AO222 (a 2:1 mux with the INV, or a 3-way AND-OR). A few new registers
  take the flops, which are the design's own scan flop, so that they join a
  chain like any other register. A hold fix or a long new net takes the
  delay cell or the BUF. The ties give constants for a changed reset value
  or a revision, and they hold the island's unused inputs.
- Ties: every input of an island's cells is tied low through the island's
  own TIELO, including the flops' clock, data, scan input and scan enable,
  so the flops stay off the clock trees and outside the scan chains until
  used. The TIEHI drives nothing and is itself a spare constant. Every
  output is left open.
- Names: every spare instance is named ``spare_`` followed by its island's
  row and column and its kind, such as ``spare_r2c05_xor2``. No other
  instance name begins with ``spare_``. Every flow step that walks the
  registers or the repeaters skips that prefix: the scan swap, the
  stitching by location and by clock leaf, the removal of repeaters without
  loads, and timing and hold repair. The floorplan and scan checks count
  the spares apart and require each spare input to be on its island's tie.
- Placement: after the first global placement, a script finds for each
  grid point the nearest free stretch of two rows, clear of macros, halos,
  tap cells and port buffers, places the island's cells there and fixes
  them. The rest of the logic is then placed around them. The spare gates
  carry dont_touch. The spare flops do not, since the tree builder stops on
  a register that carries it; their tied clock keeps them off the tree.

The revision field of ``ID`` ([15:8]) comes from eight tie cells in the
wrapper ``bfa_revision``, one a bit, which synthesis and the layout keep. So
the version reaches the read mux as eight nets, and a new revision is made in
metal by moving a bit's load from its TIELO to a TIEHI, or back.

Clock trees
-----------

Both clocks enter on the south edge, ``core_clk`` at the middle and
``cfg_clk`` beside it, and the trees are built after placement from the
placed registers and clock gates. Clock nets are routed on M4 to M7. The
clock wire is estimated with M5's resistance, since the platform's default is
that of the thin lower layers. From release 2.2 every clock cell is built SLVT:
the tree buffers, the register and SRAM clock gates and the SRAM tree's
buffers. Of the 2,047 clock cells of the 2.2 layout (run bfa22), 1,930 are
SLVT; the later repairs resized 117, mostly register clock gates, to LVT
cells.

The ``core_clk`` register tree is built by the tree builder with a BUFx16f
root and BUFx4f to BUFx16f buffers. Its 26,668 register clock pins sit about
one to the square micron in the logic band, so a leaf cluster of 60
registers spans under 10 um and the 40 um diameter does not bind. The leaves
are held to a clock pin slew of 55 ps at the slow corner, and the tree's own
skew to 25 ps.

Nine in ten registers hang behind the 315 register clock gates. In releases
1.1 to 2.1 each gate was given a branch of at most one level before the tree
was built: a gate drove up to 64 registers within 40 um itself, and a larger
or wider gate drove BUFx12f branch buffers. The builder balanced the free
registers to those branches, so every register was 8 or 9 cells from the
port. From release 2.2 the gates get no branch buffers
(``GATE_BRANCHES = 0``): each gate stands at the middle of its registers
(``GATE_AT_SINKS``), sized to ICGx8DC above 24 registers and ICGx4 below, and
the builder grows the branch below it. The builder then reports a path depth
of 5 to 7 instead of 7 to 8, or 6 to 7 with the gates at their registers'
middle, where the skew falls from about 30 to about 24 ps (Runs, section
Release 2.2). The gates are sized in the layout, not in the RTL wrapper.

``cfg_clk`` drives about 110 registers, and its tree is shallower. Buffers
(BUFx4f) are put in series at its root while that brings the two mean
latencies closer at the corner where they lie furthest apart, until they are
within 10 ps, because the two domains exchange configuration levels, events
and status in both directions. The tree stage judges this on estimated wires,
so the ECO stage on the routed layout takes delay buffers out of the root
chain, or adds them, on extracted wires where that brings the worst corner
closer.

The SRAMs' Liberty is typical only, with a hold requirement of 50 ps at every
corner. The gates of the SRAM clocks (section SRAM clocks) are taken off the
register tree and driven by a tree of their own from the ``core_clk`` port.
From release 2.2 it halves the macro row twice: a BUFx24 root in the middle of
the row drives two BUFx16f buffers, each at the middle of its half's gates,
and each of those drives two more at the middle of its quarter's four gates
(``SRAM_CLOCK_LEVELS = 2``, ``SRAM_CLOCK_PARTS = 2``). Every gate thus has
the same cells above it, and the sixteen clock pins arrive within about 2 ps
of each other (12 ps in 2.1). Each gate is an ICGx8DC under its macro's clock
pin and drives that pin alone. The SRAM nets run on M6 and M7 with a rule of
three times the width, but the router keeps the least width on those layers,
so their resistance is that of a minimum wire.

The SRAM clock pins must arrive at least 45 ps before the register mean at
every corner, so that skew rather than delay cells meets the SRAM hold, and
the address, enable and write-data paths pay for the lead in setup. This
budget binds the register tree. On the routed 2.2 layout with sign-off's
parasitics the SRAM path to the farthest macro takes 111.9 ps at the fast
corner (port wire 16.5 ps, four cells of 13.8 to 19.3 ps each, 29.7 ps of
wire behind them), so the register mean at the fast corner must be at least
about 155 ps, which is about 237 ps at the slow corner with the 2.2 tree's
ratio of 1.53. The lead is also the SRAM read paths' time: with the routed
lead at 56.6 ps at the fast corner the memory-bank class keeps +89.3 ps of
setup at the slow corner (2.1: +83.3 ps with 65.6 ps), well above the 15 ps
that the plan of release 2.2 asks. Where the lead at the tree stage falls short of its aim (70 ps on estimated
wires: the 45 ps bound and the 23 ps by which the estimate read above
extraction in trial b22h), a buffer goes in series between the port and the
register tree root, the first of ``SRAM_LEAD_BUFFERS`` that reaches the aim.
The 2.2 layout has one BUFx12f there. The flow reports the lead of each SRAM
at every corner and the insertion delay and skew of each tree, and ``make
clock-stages`` the delay of each stage of the register tree and of each SRAM
clock path at each corner on the routed layout.

The insertion delay aimed at since release 1.1, 220 ps at the slow corner,
is not met: with the lead at 45 ps it needs the SRAM path at about 93 ps at
the fast corner, and no trial of release 2.2 brought it below 106.8 ps routed
(Runs, section Release 2.2).

Clock tree bounds
~~~~~~~~~~~~~~~~~

The routed trees are measured on the extracted layout in both modes, with
each corner timed in a session of its own, because with several corners
loaded the propagated latencies mix them. An arrival is that of the rising
edge at a register's clock pin, midway between its early and late values.
Clock gates and SRAMs are not register sinks. A crossing pair is a
``cfg_clk`` register and a ``core_clk`` register joined through
combinational logic from an output to a data pin, in either direction. Scan
pins are left out, because each chain holds the registers of one clock. You
run the check with ``make check-clocks``, which reads the bounds below from
the make variables ``CLOCK_SKEW_MAX``, ``CLOCK_CROSSING_MAX`` and
``CLOCK_SRAM_LEAD_MIN``.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Figure
     - Bound
     - Derivation
   * - Register skew of each clock (latest less earliest arrival)
     - 40 ps at most, at every corner
     - The tree builder is held to 25 ps on estimated wires. Routing moves
       each sink by a share of its insertion delay, which may be as large as
       the 5% on-chip variation derate, or 15 ps of the 300 ps insertion
       delay at the slow corner. The slow corner has the longest delays, so
       the sum also covers the typical and fast corners.
   * - Crossing difference (launch arrival less capture arrival of each
       crossing pair)
     - 35 ps at most in magnitude, at every corner
     - The ``cfg_clk`` root is balanced to within 10 ps of the ``core_clk``
       mean latency at the worst corner, and a crossing register can lie
       anywhere in the ``core_clk`` tree, whose own skew is 25 ps. The two
       clocks leave the divider in phase, so the bound holds at every corner.
   * - SRAM clock lead (register mean less the SRAM clock pin's arrival)
     - 45 ps at least, at every corner
     - The lead given above for the SRAM hold. The fast corner has the
       smallest lead.

The setup uncertainty of 22 ps and the hold uncertainty of 8 ps are not spent
on these bounds. Once the clocks are propagated the skew is timed directly,
and the uncertainties stay for the clock source and its jitter. The bounds
catch a tree that is out of shape, and the sign-off timing still judges every
path.

In the shift mode the check takes the case analysis off ``scan_en`` before it
measures. The shift constraints hold ``scan_en`` at 1, which opens every clock
gate, but the gates' Liberty has the rising arc from clock to gated clock only
without a condition, and the timer disables that arc under a constant, so no
rising edge would reach the gated registers. The enables are data, so this
changes no clock arrival.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget at the slow corner
   * - Period
     - 666.7 ps, less 22 ps setup uncertainty and a 5% derate
   * - Lane accumulator loop
     - About 500 ps in LVT (clock to output, select, 28-bit add, saturation,
       setup) against about 610 ps available
   * - Feedback inputs
     - 400 ps outside, which leaves 244.7 ps inside less the uncertainty, so
       each input is registered next to its pin
   * - Steering outputs and ``st_tready``
     - 300 ps outside, which leaves 344.7 ps inside, so each output comes
       straight from a register
   * - Stream handshake inputs
     - ``fb_tvalid`` and ``st_tready`` reach register D pins only, never a
       clock-gate enable, whose check falls at the gate's clock pin ahead of
       the registers' mean
   * - AXI4-Lite and ``irq``
     - 740 ps outside of 1,333.4 ps, which leaves 571.4 ps inside

Each interface's outside delay applies in both directions. The base threshold
voltage is LVT, and SLVT, limited to 35% of cells, goes to the lanes first.

Some latencies are fixed by the ports and the locked testbench, so a register
stage added for timing must stay off them. The AXI4-Lite read response comes
one ``cfg_clk`` cycle after the address, so the reads that start in the core
(``STATUS``, ``SOUNDING``, ``SOUNDING_USERS``, ``DROPPED``) close in one core
period without a stage. ``SOUNDING`` shows the new value from the edge at which
the last beat is taken. The parser's read-modify-write of the delta SNR keeps
its five-cycle gap and its 64-cycle delta rate, so SRAM stages on it would come
in pairs. Latency on the Gram-Schmidt chain is held to 256 cycles a tone by the
engine's schedule model.

Margins for chip timing
~~~~~~~~~~~~~~~~~~~~~~~

The chip times its four blocks flat, and flat timing reads hold inside a block
4 to 6 ps worse than the block alone, because the chip's clock network and
extraction replace the block's ideal port and its own view of the wires. The
block therefore keeps at least 6 ps of hold slack at the fast corner in both
modes at sign-off, and at least 15 ps of setup slack at the slow corner, so
that the chip's own clock skew and wiring have room. The flow repairs hold to a
margin of 6 ps (``HOLD_SLACK_MARGIN``) and setup to 25 ps on estimated wires.
An ECO on the routed layout then repairs setup to 20 ps
(``ECO_SETUP_SLACK_MARGIN``), above the target by the 5 ps by which sign-off's
own extraction read setup worse in release 2.0 (none in release 2.1). It
repairs hold to 10 ps on extracted wires (``ECO_HOLD_SLACK_MARGIN``), because
trial b22h, repaired to 7 ps, read hold 2.7 ps lower at sign-off than in
the flow on the ``scan_in`` port paths (Runs, section Release 2.2). Hold is
repaired with the ASAP7 delay cells (HB1xp67 to HB4xp67), which give the most
delay for their area.
