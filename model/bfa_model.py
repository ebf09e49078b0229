# Mender-BFA reference model

import math

TONES = 250
USERS = 8
ANTENNAS = 8
REPORT_BEATS = 228
BEATS_PER_TONE = 13
MASK128 = (1 << 128) - 1

USER_MASK_RESET = 0xFF
NORM_FLOOR_RESET = 0x028F
REFERENCE_MARGIN = 28
LAST_OFFSET = 315

# IDLE cycles after which the drop count has settled (the parser's delta
# section included)
SETTLE_CYCLES = 1000

# Register addresses
ID = 0x00
CONTROL = 0x04
USER_MASK = 0x08
NORM_FLOOR = 0x0C
IRQ_ENABLE = 0x10
EVENTS = 0x14
STATUS = 0x18
SOUNDING = 0x1C
SOUNDING_USERS = 0x20
DROPPED = 0x24

# EVENTS bits
DONE = 0x01
HEADER = 0x02
MASK = 0x04
LENGTH = 0x08
STALE = 0x10
FRAMING = 0x20
ALL_EVENTS = 0x3F
DROP_EVENTS = HEADER | MASK | LENGTH | STALE

ID_VERSION = 2


class ModelError(Exception):
    pass


# Rounding and saturation

def rnd(x, s):
    return (x + (1 << (s - 1)) - (1 if x < 0 else 0)) >> s


def sat(x, w):
    top = (1 << (w - 1)) - 1
    return max(-top - 1, min(top, x))


def nearest(x):
    # Refuse values near a rounding tie, so that the tie rule never matters.
    n = math.floor(x + 0.5)
    if abs(x - math.floor(x) - 0.5) < 1e-6:
        raise ModelError(f"{x} lies too close to a rounding tie")
    return n


def floor_checked(x):
    n = math.floor(x)
    if x != n and min(x - n, n + 1 - x) < 1e-9:
        raise ModelError(f"{x} lies too close to an integer")
    return n


# Angle tables

def cos_table():
    return [min(2047, nearest(2048 * math.cos((2 * m + 1) * math.pi / 512)))
            for m in range(128)]


COS = cos_table()


def trig(code, is_phi):
    if not is_phi:
        return COS[code], COS[127 - code]
    quadrant = code >> 7
    m = code & 127
    c = COS[m]
    s = COS[127 - m]
    return [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]


# V rebuild

def record_codes(record):
    phi = [(record >> (9 * i)) & 0x1FF for i in range(7)]
    psi = [(record >> (63 + 7 * i)) & 0x7F for i in range(7)]
    return phi, psi


def make_record(phi, psi):
    record = 0
    for i in range(7):
        record |= (phi[i] & 0x1FF) << (9 * i)
        record |= (psi[i] & 0x7F) << (63 + 7 * i)
    return record


def rebuild(record, mant):
    phi, psi = record_codes(record)

    # run the real chain, rows 8 down to 2
    v = [0] * ANTENNAS
    r = mant
    for row in range(8, 1, -1):
        c, s = trig(psi[row - 2], False)
        v[row - 1] = rnd(r * s, 11)
        r = rnd(r * c, 11)
    v[0] = r

    # apply the phases of rows 1 to 7
    a = []
    for row in range(1, 8):
        c, s = trig(phi[row - 1], True)
        a.append((rnd(v[row - 1] * c, 11), rnd(v[row - 1] * s, 11)))
    a.append((v[7], 0))
    return a


# SNR decoder

def _snr_row(o):
    exponent = floor_checked(o * math.log2(10) / 80)
    mant = min(2047, nearest(2048 * 10 ** (-o / 80) * 2 ** exponent))
    return mant, exponent, rnd(mant * mant, 6)


SNR_TABLE = [_snr_row(o) for o in range(LAST_OFFSET + 1)]


def snr_entry(o):
    if o < 0:
        raise ModelError(f"negative SNR offset {o}")
    return SNR_TABLE[min(o, LAST_OFFSET)]


def snr_offset(avg_index, delta, reference):
    return reference - (avg_index + 4 * delta)


# Reciprocal square root

def rsqrt_seed(i):
    return nearest(1024 * math.sqrt(256 / (i + 0.5)))


RSQRT_SEED = {i: rsqrt_seed(i) for i in range(64, 256)}


def rsqrt(n):
    if not 1 <= n < 1 << 28:
        raise ModelError(f"RSQRT input {n} out of range")
    t = 13
    while n << (2 * t) >= 1 << 28:
        t -= 1
    x = n << (2 * t)
    x16 = min(65535, rnd(x, 12))
    y0 = RSQRT_SEED[x16 >> 8]

    # take one Newton step
    y0sq = rnd(y0 * y0, 6)
    p = rnd(x16 * y0sq, 14)
    h = 196608 - p
    y = rnd(y0 * h, 13)
    return y, t, x16


# Modified Gram-Schmidt

def project_out(q, a):
    acc_re = 0
    acc_im = 0
    for (qr, qi), (ar, ai) in zip(q, a):
        acc_re = sat(acc_re + qr * ar + qi * ai, 28)
        acc_im = sat(acc_im + qr * ai - qi * ar, 28)
    rr = sat(rnd(acc_re, 11), 12)
    ri = sat(rnd(acc_im, 11), 12)

    out = []
    for (qr, qi), (ar, ai) in zip(q, a):
        re = sat(rnd(sat(ar * 2048 - (rr * qr - ri * qi), 28), 11), 12)
        im = sat(rnd(sat(ai * 2048 - (rr * qi + ri * qr), 28), 11), 12)
        out.append((re, im))
    return out


def mgs(a, active, msq, floor):
    work = [list(user) for user in a]
    q = [[(0, 0)] * ANTENNAS for _ in range(USERS)]
    rkk = [0] * USERS
    dependent = [False] * USERS

    for k in range(USERS):
        if not active[k]:
            continue
        norm = sum(re * re + im * im for re, im in work[k])
        if norm == 0 or norm * 1024 < floor * msq[k]:
            dependent[k] = True
            continue

        # normalize user k
        y, t, x16 = rsqrt(norm)
        q[k] = [(sat(rnd(re * y, 17 - t), 12), sat(rnd(im * y, 17 - t), 12))
                for re, im in work[k]]
        rkk[k] = min(2047, rnd(x16 * y, 16 + t))

        # remove q_k from the later users
        for j in range(k + 1, USERS):
            work[j] = project_out(q[k], work[j])
    return q, rkk, dependent


# Steering output

def tone_fields(rkk, dependent, exp, active):
    fields = []
    for k in range(USERS):
        if active[k]:
            fields.append((exp[k] & 0xF) << 12 | int(dependent[k]) << 11 | (rkk[k] & 0x7FF))
        else:
            fields.append(0)
    return fields


def pack_tone(q, fields):
    basis = 0
    for k in range(USERS):
        for n in range(ANTENNAS):
            re, im = q[k][n]
            basis |= ((re & 0xFFF) | (im & 0xFFF) << 12) << (24 * (8 * k + n))
    beats = [(basis >> (128 * b)) & MASK128 for b in range(12)]
    beats.append(sum(fields[k] << (16 * k) for k in range(USERS)))
    return beats


def run_tone(records, deltas, avg_indexes, active, reference, floor):
    a = []
    msq = []
    exp = []
    for u in range(USERS):
        if active[u]:
            mant, e, square = snr_entry(snr_offset(avg_indexes[u], deltas[u], reference))
            a.append(rebuild(records[u], mant))
        else:
            mant, e, square = 0, 0, 0
            a.append([(0, 0)] * ANTENNAS)
        msq.append(square)
        exp.append(e)
    q, rkk, dependent = mgs(a, active, msq, floor)
    return q, tone_fields(rkk, dependent, exp, active)


# Feedback stream

HEADER_FIELDS = 0x3F | 0xF << 8 | 0xFFF << 16 | 0xFF << 32
RESERVED_BITS = MASK128 & ~HEADER_FIELDS


def beat_keep(index):
    if index == 219:
        return 0x0FFF
    if index == 227:
        return 0x1FFF
    return 0xFFFF


def keep_mask(tkeep):
    mask = 0
    for byte in range(16):
        if tkeep >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def header_word(token, user, avg_code, nr=7, nc=0, bw=2, grouping=0, codebook=1, fbtype=1):
    return ((token & 0x3F) | (user & 0xF) << 8 | (nr & 7) << 16 | (nc & 7) << 19
            | (bw & 3) << 22 | (grouping & 1) << 24 | (codebook & 1) << 25
            | (fbtype & 3) << 26 | (avg_code & 0xFF) << 32)


def decode_header(tdata):
    avg = tdata >> 32 & 0xFF
    return {
        "token": tdata & 0x3F,
        "user": tdata >> 8 & 0xF,
        "nr": tdata >> 16 & 7,
        "nc": tdata >> 19 & 7,
        "bw": tdata >> 22 & 3,
        "grouping": tdata >> 24 & 1,
        "codebook": tdata >> 25 & 1,
        "fbtype": tdata >> 26 & 3,
        "avg_code": avg - 256 if avg >= 128 else avg,
    }


def header_valid(fields):
    return (fields["nr"] == 7 and fields["nc"] == 0 and fields["bw"] == 2
            and fields["grouping"] == 0 and fields["codebook"] == 1
            and fields["fbtype"] == 1 and fields["user"] < USERS)


def make_report(token, user, avg_code, records, deltas, nr=7, nc=0, bw=2, grouping=0,
                codebook=1, fbtype=1, reserved=0, absent=0):
    # Bits in reserved fill the header's reserved bits, and bits in absent fill
    # the bytes that tkeep marks absent, so that a case can show both ignored.
    header = header_word(token, user, avg_code, nr, nc, bw, grouping, codebook, fbtype)
    beats = [(header | (reserved & RESERVED_BITS), 0xFFFF, False, True)]

    # pack the angle section
    angles = 0
    for t in range(TONES):
        angles |= records[t] << (112 * t)
    for i in range(219):
        beats.append(((angles >> (128 * i)) & MASK128, beat_keep(1 + i), False, False))

    # pack the delta section
    packed = 0
    for t in range(TONES):
        packed |= (deltas[t] & 0xF) << (4 * t)
    for i in range(8):
        beats.append(((packed >> (128 * i)) & MASK128, beat_keep(220 + i), i == 7, False))

    # fill the absent bytes
    for index in (219, 227):
        tdata, tkeep, tlast, tuser = beats[index]
        tdata |= absent & MASK128 & ~keep_mask(tkeep)
        beats[index] = (tdata, tkeep, tlast, tuser)
    return beats


def report_payload(beats):
    angles = 0
    for i in range(219):
        tdata, tkeep = beats[1 + i][:2]
        angles |= (tdata & keep_mask(tkeep)) << (128 * i)
    packed = 0
    for i in range(8):
        tdata, tkeep = beats[220 + i][:2]
        packed |= (tdata & keep_mask(tkeep)) << (128 * i)

    records = [(angles >> (112 * t)) & ((1 << 112) - 1) for t in range(TONES)]
    deltas = []
    for t in range(TONES):
        d = packed >> (4 * t) & 0xF
        deltas.append(d - 16 if d >= 8 else d)
    return records, deltas


def truncate(beats, last):
    tdata, tkeep, tlast, tuser = beats[last]
    return beats[:last] + [(tdata, tkeep, True, tuser)]


def cut(beats, length):
    return beats[:length]


def corrupt(beats, index, tdata=None, tkeep=None, tlast=None, tuser=None):
    old = beats[index]
    new = tuple(old[i] if value is None else value
                for i, value in enumerate((tdata, tkeep, tlast, tuser)))
    return beats[:index] + [new] + beats[index + 1:]


# Soundings and banks

class Bank:
    def __init__(self, index):
        self.index = index
        self.open = False
        self.token = 0
        self.mask = 0
        self.floor = 0
        self.loaded = 0
        self.avg_indexes = [0] * USERS
        self.records = [[0] * TONES for _ in range(USERS)]
        self.deltas = [[0] * TONES for _ in range(USERS)]


class Sounding:
    def __init__(self, bank):
        self.bank = bank.index
        self.token = bank.token
        self.mask = bank.mask
        self.floor = bank.floor
        self.loaded = bank.loaded
        self.skipped = bank.mask & ~bank.loaded
        self.avg_indexes = list(bank.avg_indexes)
        self.records = [list(r) for r in bank.records]
        self.deltas = [list(d) for d in bank.deltas]
        self.active = [bool(self.loaded >> u & 1) for u in range(USERS)]
        self.reference = REFERENCE_MARGIN + max(
            (self.avg_indexes[u] for u in range(USERS) if self.active[u]), default=0)
        self.weak = 0
        self.dependent = 0
        self.results = []
        self.beats = []

    def compute(self):
        for t in range(TONES):
            records = [self.records[u][t] for u in range(USERS)]
            deltas = [self.deltas[u][t] for u in range(USERS)]
            q, fields = run_tone(records, deltas, self.avg_indexes, self.active,
                                 self.reference, self.floor)
            self.results.append((q, fields))
            for u in range(USERS):
                if self.active[u] and fields[u] >> 12 >= 12:
                    self.weak |= 1 << u
                if fields[u] >> 11 & 1:
                    self.dependent |= 1 << u
            for b, tdata in enumerate(pack_tone(q, fields)):
                self.beats.append((b == 12 and t == TONES - 1, b << 8 | t, tdata))
        return self

    def tone_count(self, user, bit):
        return sum(1 for q, fields in self.results if fields[user] >> bit & 1)


class Block:
    def __init__(self, engines=2):
        self.engines = engines
        self.user_mask = USER_MASK_RESET
        self.floor = NORM_FLOOR_RESET
        self.irq_enable = 0
        self.events = 0
        self.raised = 0
        self.dropped = 0
        self.drops_settled = True
        self.load = Bank(0)
        self.last_closed = None
        self.state = "discard"
        self.flush_pending = False
        self.report = []
        self.closed = []
        self.sent = 0
        self.sounding = 0
        self.sounding_users = 0
        self.sounding_base = 0
        self.quiet = True

    # feedback beats

    def beat(self, tdata, tkeep, tlast, tuser):
        self.quiet = False
        self.drops_settled = False
        self.raised = 0
        self._parse(tdata, tkeep, tlast, tuser)
        self._count_drops()

    def _raise(self, event):
        self.events |= event
        self.raised |= event

    def _count_drops(self):
        # Events raised in one cycle add one each, so two length errors add one.
        drops = bin(self.raised & DROP_EVENTS).count("1")
        self.dropped = (self.dropped + drops) & 0xFF
        self.raised = 0

    def _parsed_later(self, tdata):
        # A header that cuts a report is parsed in the same cycle only while the
        # report is in its angle section, no FLUSH waits and the header does not
        # close the load bank.
        fields = decode_header(tdata)
        closes = (header_valid(fields) and fields["token"] != self.last_closed
                  and self.load.open and fields["token"] != self.load.token)
        return len(self.report) >= 220 or self.flush_pending or closes

    def _parse(self, tdata, tkeep, tlast, tuser):
        if tuser:
            if self.state == "report":
                later = self._parsed_later(tdata)
                self._length_error()
                if later:
                    self._count_drops()
            self._header(tdata, tkeep, tlast)
            return
        if self.state == "header":
            self._raise(FRAMING)
            return
        if self.state == "discard":
            return

        index = len(self.report)
        self.report.append((tdata, tkeep))
        if tkeep != beat_keep(index) or bool(tlast) != (index == REPORT_BEATS - 1):
            self._length_error()
        elif index == REPORT_BEATS - 1:
            self._complete()

    def _header(self, tdata, tkeep, tlast):
        fields = decode_header(tdata)
        token = fields["token"]
        user = fields["user"]
        if not header_valid(fields):
            self._raise(HEADER)
            self.state = "discard"
            return
        if token == self.last_closed:
            self._raise(STALE)
            self.state = "discard"
            return
        if self.load.open and token != self.load.token:
            self._close()

        # open the load bank or check the captured mask
        bank = self.load
        mask = bank.mask if bank.open else self.user_mask
        if not mask >> user & 1:
            self._raise(MASK)
            self.state = "discard"
            return
        if not bank.open:
            bank.open = True
            bank.token = token
            bank.mask = self.user_mask
            bank.floor = self.floor

        # accept the report
        bank.loaded &= ~(1 << user)
        self.state = "report"
        self.report = [(tdata, tkeep)]
        self.report_user = user
        self.report_avg = fields["avg_code"] + 128
        if tkeep != beat_keep(0) or tlast:
            self._length_error()

    def _length_error(self):
        self._raise(LENGTH)
        self.state = "discard"
        self._end_report()

    def _complete(self):
        bank = self.load
        user = self.report_user
        records, deltas = report_payload(self.report)
        bank.records[user] = records
        bank.deltas[user] = deltas
        bank.avg_indexes[user] = self.report_avg
        bank.loaded |= 1 << user
        self.state = "header"
        if bank.loaded == bank.mask:
            self._close()
        self._end_report()

    def _end_report(self):
        # act on a FLUSH held back by the report
        if self.flush_pending:
            self.flush_pending = False
            if self.load.open:
                self._close()

    def _close(self):
        bank = self.load
        self.closed.append(Sounding(bank).compute())
        self.last_closed = bank.token
        self.load = Bank(1 - bank.index)

    # registers

    def write(self, address, data, strobe=0xF):
        address &= 0xFC
        selected = keep_mask(strobe) & 0xFFFFFFFF
        data &= selected
        if address == CONTROL:
            if data & 1:
                self._flush()
        elif address == USER_MASK:
            self.user_mask = (self.user_mask & ~selected | data) & 0xFF
        elif address == NORM_FLOOR:
            self.floor = (self.floor & ~selected | data) & 0xFFFF
        elif address == IRQ_ENABLE:
            self.irq_enable = (self.irq_enable & ~selected | data) & ALL_EVENTS
        elif address == EVENTS:
            self.events &= ~data

    def _flush(self):
        # A FLUSH written after a header waits for the end of that report. The testbench
        # takes a header before it starts a write or 8 cycles after the response, so the
        # order of commands fixes the outcome.
        if self.state == "report":
            self.flush_pending = True
        elif self.load.open:
            self._close()

    def read(self, address):
        """Return (value, defined): the bits of defined do not depend on timing."""
        address &= 0xFC
        full = 0xFFFFFFFF
        settled = self.quiet or self.sent == len(self.closed)
        if address == ID:
            return 0x42460000 | ID_VERSION << 8 | self.engines, full
        if address == USER_MASK:
            return self.user_mask, full
        if address == NORM_FLOOR:
            return self.floor, full
        if address == IRQ_ENABLE:
            return self.irq_enable, full
        if address == EVENTS:
            defined = full if settled or self.events & DONE else full & ~DONE
            return self.events, defined
        if address == STATUS:
            return self._status()
        if address == SOUNDING:
            return self.sounding, full if settled else 0
        if address == SOUNDING_USERS:
            return self.sounding_users, full if settled else 0
        if address == DROPPED:
            return self.dropped, full if self.drops_settled else 0
        return 0, full

    def _status(self):
        bank = self.load
        if bank.open:
            value = 1 << (2 * bank.index) | bank.index << 4 | bank.loaded << 8 | bank.token << 16
            defined = 0xFFFFFFFF & ~(3 << (2 * (1 - bank.index)))
            return value, defined
        if not self.closed:
            return 0, 0xFFFFFFFF
        return 0, 0xFFC000E0

    # bench commands

    def wait_sent(self, count):
        if count > len(self.closed):
            raise ModelError(f"waiting for sounding {count}, only {len(self.closed)} closed")
        while self.sent < count:
            s = self.closed[self.sent]
            self.sent += 1
            number = self.sent - self.sounding_base
            self.sounding = s.token | s.reference << 8 | (number & 0xFF) << 24
            self.sounding_users = s.loaded | s.skipped << 8 | s.weak << 16 | s.dependent << 24
            self.events |= DONE
        self.quiet = True

    def idle(self, cycles):
        self.quiet = False
        if cycles >= SETTLE_CYCLES:
            self.drops_settled = True

    # resets

    def core_reset(self):
        # Unsent soundings are lost with the banks. A tone on the way is abandoned, so a
        # core reset is only defined here once every closed sounding has left.
        if self.sent != len(self.closed):
            raise ModelError("core reset with a closed sounding not yet sent")
        self.load = Bank(0)
        self.last_closed = None
        self.state = "discard"
        self.flush_pending = False
        self.report = []
        self.sounding = 0
        self.sounding_users = 0
        self.sounding_base = self.sent
        self.dropped = 0
        self.drops_settled = True
        self.quiet = True

    def config_reset(self):
        self.user_mask = USER_MASK_RESET
        self.floor = NORM_FLOOR_RESET
        self.irq_enable = 0
        self.events = 0

    def steering(self):
        return [b for s in self.closed for b in s.beats]

    def play(self, commands):
        reads = []
        for command in commands:
            kind = command[0]
            if kind == "beat":
                self.beat(*command[1:])
            elif kind == "write":
                self.write(*command[1:])
            elif kind == "read":
                address, mask, expected = command[1:]
                value, defined = self.read(address)
                reads.append((address, mask, expected, value, defined))
            elif kind == "wait_sent":
                self.wait_sent(command[1])
            elif kind == "idle":
                self.idle(command[1])
            elif kind == "end":
                break
        return self.steering(), reads


# Case files

OP_END = 0x00
OP_BEAT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_WAIT_SENT = 0x04
OP_IDLE = 0x05


def format_command(command):
    kind = command[0]
    if kind == "beat":
        tdata, tkeep, tlast, tuser = command[1:]
        word = OP_BEAT << 184 | int(tuser) << 145 | int(tlast) << 144 | tkeep << 128 | tdata
    elif kind == "write":
        address, data, strobe = command[1:]
        word = OP_WRITE << 184 | address << 176 | strobe << 160 | data
    elif kind == "read":
        address, mask, expected = command[1:]
        word = OP_READ << 184 | address << 176 | mask << 64 | expected
    elif kind == "wait_sent":
        word = OP_WAIT_SENT << 184 | command[1]
    elif kind == "idle":
        word = OP_IDLE << 184 | command[1]
    else:
        word = OP_END << 184
    return f"{word:048x}"


def parse_command(line):
    word = int(line, 16)
    op = word >> 184
    low = word & 0xFFFFFFFF
    if op == OP_BEAT:
        return ("beat", word & MASK128, word >> 128 & 0xFFFF, bool(word >> 144 & 1),
                bool(word >> 145 & 1))
    if op == OP_WRITE:
        return ("write", word >> 176 & 0xFF, low, word >> 160 & 0xF)
    if op == OP_READ:
        return ("read", word >> 176 & 0xFF, word >> 64 & 0xFFFFFFFF, low)
    if op == OP_WAIT_SENT:
        return ("wait_sent", low)
    if op == OP_IDLE:
        return ("idle", low)
    if op == OP_END:
        return ("end",)
    raise ModelError(f"unknown opcode {op:#x} in {line!r}")


def format_steering(beat):
    tlast, tuser, tdata = beat
    return f"{int(tlast) << 140 | tuser << 128 | tdata:040x}"


def parse_steering(line):
    word = int(line, 16)
    return (bool(word >> 140 & 1), word >> 128 & 0xFFF, word & MASK128)


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]
