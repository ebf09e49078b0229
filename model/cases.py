#!/usr/bin/env python3
# Test case generator

import argparse
import filecmp
import os
import shutil
import sys
import tempfile
import time

import bfa_model as bm
from bfa_model import (CONTROL, DROPPED, EVENTS, ID, IRQ_ENABLE, NORM_FLOOR, SOUNDING,
                       SOUNDING_USERS, STATUS, USER_MASK, Block, ModelError)
from channels import (Rand, Station, code_of_db, correlated, random_deltas, random_station,
                      random_vector)
from double_check import check_sounding, describe

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FLUSH_CASES = os.path.join(ROOT, "tests", "flush")
SETTLE = bm.SETTLE_CYCLES
FIRST_UNLISTED = 0x28


class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.seed = seed
        self.rng = Rand(seed)
        self.block = Block()
        self.commands = []
        self.text = [summary.strip(), ""]

    def command(self, *command):
        self.commands.append(command)
        self.block.play([command])

    def send(self, beats):
        for beat in beats:
            self.command("beat", *beat)

    def write(self, address, data, strobe=0xF):
        self.command("write", address, data, strobe)

    def read(self, address, mask=0xFFFFFFFF):
        value, defined = self.block.read(address)
        if mask & ~defined:
            raise ModelError(f"{self.name}: read of {address:#04x} checks bits "
                             f"{mask & ~defined:#010x} that depend on timing")
        self.command("read", address, mask, value & mask)

    def read_events(self):
        # Leave DONE out where a sounding may finish during the read.
        value, defined = self.block.read(EVENTS)
        self.read(EVENTS, bm.ALL_EVENTS & defined)

    def read_status(self):
        if not self.block.load.open:
            raise ModelError(f"{self.name}: STATUS is checked only while a bank loads")
        value, defined = self.block.read(STATUS)
        self.read(STATUS, defined)

    def settle(self):
        self.command("idle", SETTLE)

    def clear_events(self):
        self.write(EVENTS, bm.ALL_EVENTS)

    def finish_sounding(self, sounding_mask=0xFFFFFFFF):
        self.command("wait_sent", self.block.sent + 1)
        self.read(SOUNDING, sounding_mask)
        self.read(SOUNDING_USERS)
        self.read(EVENTS)
        self.clear_events()

    def note(self, line=""):
        self.text.append(line)

    def summarize(self):
        self.note("Soundings in output order:")
        self.note("")
        self.note("  token  R    loaded  skipped  weak  dependent")
        for s in self.block.closed:
            self.note(f"  {s.token:5d}  {s.reference:3d}  0x{s.loaded:02x}    0x{s.skipped:02x}     "
                      f"0x{s.weak:02x}  0x{s.dependent:02x}")
        self.note("")
        self.note(f"Seed {self.seed}.")

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        if self.block.sent != len(self.block.closed) or self.block.load.open:
            raise ModelError(f"{self.name}: a sounding is left open or unsent")
        self.command("end")
        with open(os.path.join(folder, "stim.hex"), "w") as handle:
            for command in self.commands:
                handle.write(bm.format_command(command) + "\n")
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            for beat in self.block.steering():
                handle.write(bm.format_steering(beat) + "\n")
        with open(os.path.join(folder, "case.txt"), "w") as handle:
            handle.write("\n".join(self.text).rstrip() + "\n")


def spread_codes(rng, strongest, weakest, count):
    step = (strongest - weakest) / (count - 1)
    codes = [round(strongest - i * step) for i in range(count)]
    return [codes[0]] + rng.shuffle(codes[1:])


def dependent_tones(sounding, user):
    return sounding.tone_count(user, 11)


# Cases

def workload():
    case = Case("workload", 1, """
Two eight-user soundings sent back to back (tokens 1 and 2), average SNRs
spread from 10 to 50 dB, for the throughput figures. Users 0 to 3 carry the
same reports in both soundings, and user 3's V lies at |v1^H v3|^2 = 0.98
from user 1's and outside users 0 and 2, so its residual is about 2%.
NORM_FLOOR is raised to 0x0A3D (4%) after the last report of sounding 1 and
before the first header of sounding 2. Sounding 1 keeps the floor that it
captured (0x028F), so user 3 is dependent in sounding 2 only. Each bank
captures NORM_FLOOR at its first header, and the tones of the two soundings
that overlap in the engines must each use their own floor. Users 4 to
7 differ between the soundings, so a bank mix-up shows. The reserved header
bits and the absent bytes of beats 219 and 227 carry random bits, which must
be ignored. Reports are sent in a random user order.
""")
    rng = case.rng
    floor = 0x0A3D

    # draw the channels of sounding 1
    codes = spread_codes(rng, code_of_db(50), code_of_db(10), 8)
    vectors = [[None] * bm.TONES for _ in range(8)]
    for t in range(bm.TONES):
        for u in (0, 1, 2, 4, 5, 6, 7):
            vectors[u][t] = random_vector(rng)
        vectors[3][t] = correlated(rng, vectors[1][t], 0.98, [vectors[0][t], vectors[2][t]])
    first = [Station(vectors[u], codes[u], random_deltas(rng)) for u in range(8)]

    # keep users 0 to 3 for sounding 2
    second = first[:4] + [random_station(rng, rng.integer(code_of_db(10), codes[0]))
                          for _ in range(4)]

    case.read(ID, 0xFFFFFF00)
    case.read(USER_MASK)
    case.read(NORM_FLOOR)
    case.read(EVENTS)
    case.read(STATUS)

    for token, stations in ((1, first), (2, second)):
        if token == 2:
            case.write(NORM_FLOOR, floor)
        for user in rng.shuffle(range(8)):
            case.send(stations[user].report(token, user, reserved=rng.bits(128),
                                            absent=rng.bits(128)))

    case.finish_sounding()
    case.finish_sounding()
    case.read(NORM_FLOOR)

    one, two = case.block.closed
    if dependent_tones(one, 3) != 0 or dependent_tones(two, 3) == 0:
        raise ModelError("workload: the floor change does not show on user 3")
    case.note(f"User 3 is dependent on {dependent_tones(one, 3)} tones in sounding 1 and "
              f"{dependent_tones(two, 3)} tones in sounding 2.")
    case.note("")
    return case


def single():
    case = Case("single", 9, """
One eight-user sounding (token 9) with random channels and average SNRs
spread from 10 to 50 dB. It is the traffic sent after a reset. It clears
EVENTS and writes USER_MASK and NORM_FLOOR to their reset values first, so
it does not depend on the configuration left by earlier traffic. It expects
both banks empty when it starts and a last closed token other than 9. The
SOUNDING check leaves out the count of soundings sent ([31:24]), which a
configuration reset alone does not clear.
""")
    rng = case.rng
    case.clear_events()
    case.write(USER_MASK, bm.USER_MASK_RESET)
    case.write(NORM_FLOOR, bm.NORM_FLOOR_RESET)
    codes = spread_codes(rng, code_of_db(50), code_of_db(10), 8)
    stations = [random_station(rng, codes[u]) for u in range(8)]
    for user in rng.shuffle(range(8)):
        case.send(stations[user].report(9, user))
    case.finish_sounding(0x0001FF3F)
    return case


def partial():
    case = Case("partial", 3, """
Partial user sets. A FLUSH while the load bank is empty is ignored. Token 3
runs with USER_MASK 0x0F and closes when its four users have loaded. Token 4
loads users 0, 1 and 3 of the same mask, and the first header of token 5
closes it, so user 2 is skipped. Token 5 then loads all four. Token 6 runs
with USER_MASK 0xFF, loads users 1, 4 and 6, and a FLUSH closes it with five
users skipped. STATUS is checked while
tokens 4 and 6 load. The case ends with register checks: byte strobes on
NORM_FLOOR, a write to a read-only register, a read of CONTROL and of an
unlisted address, and IRQ_ENABLE's width.
""")
    rng = case.rng

    def stations(count):
        return [random_station(rng, rng.integer(code_of_db(10), code_of_db(50)))
                for _ in range(count)]

    case.write(CONTROL, 1)
    case.read(STATUS)

    # token 3, four users
    case.write(USER_MASK, 0x0F)
    group = stations(4)
    for user in (2, 0, 3, 1):
        case.send(group[user].report(3, user))
    case.finish_sounding()

    # token 4 misses user 2, and token 5 closes it
    group = stations(4)
    for user in (0, 3, 1):
        case.send(group[user].report(4, user))
    case.settle()
    case.read_status()
    group = stations(4)
    for user in (1, 0, 2, 3):
        case.send(group[user].report(5, user))
    case.finish_sounding()
    case.finish_sounding()

    # token 6 closed by FLUSH
    case.write(USER_MASK, 0xFF)
    group = stations(8)
    for user in (6, 1, 4):
        case.send(group[user].report(6, user))
    case.settle()
    case.read_status()
    case.write(CONTROL, 1)
    case.finish_sounding()

    # check the register rules
    case.write(NORM_FLOOR, 0x12345678, 0x1)
    case.read(NORM_FLOOR)
    case.write(NORM_FLOOR, 0xFFFF028F)
    case.read(NORM_FLOOR)
    case.write(SOUNDING, 0xFFFFFFFF)
    case.read(SOUNDING)
    case.read(CONTROL)
    case.read(0x24)
    case.write(IRQ_ENABLE, 0xFFFFFFFF)
    case.read(IRQ_ENABLE)
    case.write(IRQ_ENABLE, 0)
    return case


def malformed():
    case = Case("malformed", 10, """
Malformed reports in one sequence, each followed by a check of EVENTS and,
where the load bank is open, of STATUS. Token 10 (USER_MASK 0xFF): user 1
is sent twice with different data and SNR, and the second report counts.
User 2 is truncated with tlast on beat 150 (LENGTH). A repeat of user 0,
which had loaded, is truncated at beat 60, so user 0 ends not loaded. A
header with user index 8 and one with codebook 0 are dropped (HEADER).
Three beats without tuser follow the complete report of user 3 (FRAMING).
User 4 has tkeep 7FFF on beat 100 (LENGTH). A report of user 2 is cut after
120 beats by the header of user 6, which loads (LENGTH). A write of EVENTS
with no byte strobe clears nothing. USER_MASK is set to 0x0F before token
11, whose first header closes token 10. A token 11 report of user 5 is
dropped (MASK). USER_MASK is set back to 0xFF after user 0 of token 11 has
loaded, and token 11 still closes when users 0 to 3 have loaded, because it
keeps the mask captured at its first header. Token 12 loads users 7 and 6
with the mask 0xFF. A report with token 11 then is dropped (STALE) and the
load bank keeps its token and loaded users. A FLUSH closes token 12.
""")
    rng = case.rng

    def station(code=None):
        if code is None:
            code = rng.integer(code_of_db(10), code_of_db(50))
        return random_station(rng, code)

    def expect(events):
        case.settle()
        case.read_events()
        if case.block.events & bm.ALL_EVENTS & ~bm.DONE != events:
            raise ModelError(f"malformed: events {case.block.events:#x}, wanted {events:#x}")

    case.write(IRQ_ENABLE, 0x3E)
    case.read(IRQ_ENABLE)
    ten = [station() for _ in range(8)]

    # repeated user
    case.send(ten[0].report(10, 0))
    case.send(ten[1].report(10, 1))
    ten[1] = station()
    case.send(ten[1].report(10, 1))
    expect(0)
    case.read_status()

    # truncated report
    case.send(bm.truncate(ten[2].report(10, 2), 150))
    expect(bm.LENGTH)
    case.read_status()
    case.write(EVENTS, bm.LENGTH, 0x1)

    # truncated repeat of a loaded user
    case.send(bm.truncate(station().report(10, 0), 60))
    expect(bm.LENGTH)
    case.read_status()
    case.write(EVENTS, bm.ALL_EVENTS, 0x0)
    expect(bm.LENGTH)
    case.write(EVENTS, bm.ALL_EVENTS, 0x1)

    # user index 8
    case.send(station().report(10, 8))
    expect(bm.HEADER)
    case.clear_events()

    # wrong fixed field
    case.send(ten[3].report(10, 3, codebook=0))
    expect(bm.HEADER)
    case.clear_events()

    # beats without tuser where a header is expected
    case.send(ten[3].report(10, 3))
    for _ in range(3):
        case.command("beat", rng.bits(128), 0xFFFF, False, False)
    expect(bm.FRAMING)
    case.read_status()
    case.clear_events()

    # wrong tkeep
    case.send(bm.corrupt(ten[4].report(10, 4), 100, tkeep=0x7FFF))
    expect(bm.LENGTH)
    case.read_status()
    case.clear_events()

    # report cut by the next header
    case.send(ten[5].report(10, 5))
    case.send(bm.cut(ten[2].report(10, 2), 120))
    case.send(ten[6].report(10, 6))
    expect(bm.LENGTH)
    case.read_status()
    case.clear_events()

    # user outside a four-user mask
    case.write(USER_MASK, 0x0F)
    eleven = [station() for _ in range(8)]
    case.send(eleven[1].report(11, 1))
    case.send(eleven[5].report(11, 5))
    expect(bm.MASK)
    case.clear_events()

    # mask change during loading
    case.send(eleven[0].report(11, 0))
    case.settle()
    case.read_status()
    case.write(USER_MASK, 0xFF)
    case.send(eleven[3].report(11, 3))
    case.send(eleven[2].report(11, 2))
    case.finish_sounding()
    case.finish_sounding()

    # stale token
    twelve = [station() for _ in range(8)]
    case.send(twelve[7].report(12, 7))
    case.send(twelve[6].report(12, 6))
    case.settle()
    case.read_status()
    case.send(eleven[2].report(11, 2))
    expect(bm.STALE)
    case.read_status()
    case.clear_events()
    case.write(CONTROL, 1)
    case.finish_sounding()
    case.write(IRQ_ENABLE, 0)

    ten_closed = case.block.closed[0]
    if ten_closed.loaded != 0x6A or ten_closed.skipped != 0x95:
        raise ModelError("malformed: token 10 did not end with users 1, 3, 5 and 6")
    return case


def dependent():
    case = Case("dependent", 20, """
Dependent and weak users in three soundings. Token 21 (USER_MASK 0x07):
users 0 and 1 at 50 dB with |v0^H v1|^2 = 0.999 on every tone, and user 2
at 20 dB. At the reset floor only user 1 is flagged dependent, which an
absolute floor could not do. Token 22 (USER_MASK 0x03): user 0 at 50 dB
and user 1 at 10 dB with |v0^H v1|^2 = 0.9995, so the weak user must be
flagged dependent or come out orthogonal. Token 23 (USER_MASK 0x03): user
0 at average code 127 and user 1 at code -128 with random deltas, so user
1's offset reaches 289 or more (exponent 12 or 13) on the tones whose delta
is -2 dB or less, and SOUNDING_USERS flags it weak.
""")
    rng = case.rng

    # two users in one direction beside a 20 dB user
    case.write(USER_MASK, 0x07)
    strong = random_station(rng, code_of_db(50))
    twin = Station([correlated(rng, v, 0.999) for v in strong.vectors], code_of_db(50),
                   random_deltas(rng))
    third = random_station(rng, code_of_db(20))
    for user, s in enumerate((strong, twin, third)):
        case.send(s.report(21, user))
    case.finish_sounding()
    first = case.block.closed[-1]
    if first.dependent != 0x02 or dependent_tones(first, 1) != bm.TONES:
        raise ModelError("dependent: token 21 does not flag user 1 alone on every tone")

    # weak user nearly aligned with a strong one
    case.write(USER_MASK, 0x03)
    strong = random_station(rng, code_of_db(50))
    weak = Station([correlated(rng, v, 0.9995) for v in strong.vectors], code_of_db(10),
                   random_deltas(rng))
    case.send(strong.report(22, 0))
    case.send(weak.report(22, 1))
    case.finish_sounding()
    second = case.block.closed[-1]

    # users at both ends of the SNR range
    top = random_station(rng, 127)
    bottom = random_station(rng, -128)
    case.send(top.report(23, 0))
    case.send(bottom.report(23, 1))
    case.finish_sounding()
    third_sounding = case.block.closed[-1]
    if third_sounding.weak != 0x02:
        raise ModelError("dependent: token 23 does not flag user 1 weak")

    case.note(f"Token 21: user 1 dependent on {dependent_tones(first, 1)} of 250 tones.")
    case.note(f"Token 22: user 1 dependent on {dependent_tones(second, 1)} of 250 tones.")
    for line in describe(check_sounding(second)):
        case.note(line)
    weak_tones = sum(1 for q, fields in third_sounding.results if fields[1] >> 12 >= 12)
    case.note(f"Token 23: user 1 weak on {weak_tones} of 250 tones.")
    case.note("")
    return case


def snr_extremes():
    case = Case("snr_extremes", 30, """
One eight-user sounding (token 31) at the ends of the SNR range. User 0 has
average code 127 and delta +7 dB on every tone (60.75 dB, offset 0). User 1
has code -128 and delta -8 dB (offset 315, exponent 13). User 2 has code 127
and delta -8 dB, user 3 code -128 and delta +7 dB, and user 4 sits at 20 dB
beside user 0. Users 5 to 7 have random codes over the whole range and
deltas of -8 or +7 dB drawn per tone. The steering sets are compared with
double-precision MGS on the exact vectors of the reported angles, scaled by
their exact amplitudes 10^(-o/80), with the users that the fixed point
flags dependent left out of both.
""")
    rng = case.rng
    plan = [(127, 7), (-128, -8), (127, -8), (-128, 7), (code_of_db(20), 0)]
    stations = [random_station(rng, code, [delta] * bm.TONES) for code, delta in plan]
    for _ in range(3):
        deltas = [7 if rng.uniform() < 0.5 else -8 for _ in range(bm.TONES)]
        stations.append(random_station(rng, rng.integer(-128, 127), deltas))

    for user in range(8):
        case.send(stations[user].report(31, user))
    case.finish_sounding()

    case.note("Measured against double precision:")
    case.note("")
    for line in describe(check_sounding(case.block.closed[-1])):
        case.note("  " + line)
    case.note("")
    return case


def dropped():
    case = Case("dropped", 50, """
Drop events and the DROPPED count. ID reads version 2, DROPPED reads zero
after the reset, a write to DROPPED is ignored, and 0x28 is still unlisted.
With USER_MASK 0x0F, token 50 sees each reason alone: a header with user
index 8 (HEADER), a user outside the mask while the load bank is empty
(MASK), a report truncated at beat 100 (LENGTH), and three beats without
tuser after a complete report (FRAMING, not counted). Then headers in the
middle of a report: an accepted one (LENGTH, one), one with user index 9,
one of user 6 outside the captured mask (LENGTH with HEADER or MASK, two
each), and an accepted one that carries tlast (two length errors in one
cycle, one), then tlast on delta beat 224 (LENGTH). An accepted header with
tlast that cuts a report in its delta section is parsed a cycle later, so
its two length errors add two. Token 50 closes by its mask. A report with
token 50 is then stale (STALE), and a report of token 51 cut by a stale
header adds two. A header of token 52 with tlast that cuts a report of token
51 first closes token 51, and one of token 53 with tlast waits behind a
FLUSH written during a report of token 52, and each adds two. A FLUSH
closes token 53. Each step is followed by a check of EVENTS and DROPPED.
""")
    rng = case.rng

    def station():
        return random_station(rng, rng.integer(code_of_db(10), code_of_db(50)))

    def expect(events, count):
        case.settle()
        case.read_events()
        case.read(DROPPED)
        seen = case.block.events & bm.ALL_EVENTS & ~bm.DONE
        if seen != events or case.block.dropped != count:
            raise ModelError(f"dropped: events {seen:#x} and count {case.block.dropped}, "
                             f"wanted {events:#x} and {count}")
        case.clear_events()

    # registers of release 1.3
    case.read(ID, 0xFFFFFF00)
    case.read(DROPPED)
    case.write(DROPPED, 0xFFFFFFFF)
    case.read(DROPPED)
    case.read(FIRST_UNLISTED)
    case.write(FIRST_UNLISTED, 0xFFFFFFFF)
    case.read(DROPPED)
    case.write(USER_MASK, 0x0F)

    # each reason alone
    fifty = [station() for _ in range(8)]
    case.send(station().report(50, 8))
    expect(bm.HEADER, 1)
    case.send(fifty[5].report(50, 5))
    expect(bm.MASK, 2)
    case.send(bm.truncate(fifty[0].report(50, 0), 100))
    expect(bm.LENGTH, 3)
    case.send(fifty[1].report(50, 1))
    for _ in range(3):
        case.command("beat", rng.bits(128), 0xFFFF, False, False)
    expect(bm.FRAMING, 3)
    case.read_status()

    # headers in the middle of a report
    case.send(bm.cut(station().report(50, 2), 120))
    case.send(fifty[2].report(50, 2))
    expect(bm.LENGTH, 4)
    case.send(bm.cut(station().report(50, 3), 150))
    case.send(station().report(50, 9))
    expect(bm.LENGTH | bm.HEADER, 6)
    case.send(bm.cut(station().report(50, 3), 80))
    case.send(fifty[6].report(50, 6))
    expect(bm.LENGTH | bm.MASK, 8)
    case.send(bm.cut(station().report(50, 0), 30))
    case.send(bm.corrupt(fifty[3].report(50, 3), 0, tlast=True)[:1])
    expect(bm.LENGTH, 9)
    case.send(bm.truncate(fifty[3].report(50, 3), 224))
    expect(bm.LENGTH, 10)
    case.send(bm.cut(station().report(50, 3), 224))
    case.send(bm.corrupt(fifty[3].report(50, 3), 0, tlast=True)[:1])
    expect(bm.LENGTH, 12)
    case.read_status()
    case.send(fifty[3].report(50, 3))
    case.send(fifty[0].report(50, 0))
    case.finish_sounding()

    # stale token, alone and in the middle of a report
    case.send(station().report(50, 1))
    expect(bm.STALE, 13)
    case.send(bm.cut(station().report(51, 0), 60))
    case.send(station().report(50, 2))
    expect(bm.LENGTH | bm.STALE, 15)
    case.read_status()
    case.send(station().report(51, 1))

    # headers with tlast parsed after the cut report has ended
    case.send(bm.cut(station().report(51, 2), 100))
    case.send(bm.corrupt(station().report(52, 0), 0, tlast=True)[:1])
    expect(bm.LENGTH, 17)
    case.read_status()
    case.finish_sounding()
    case.send(bm.cut(station().report(52, 1), 100))
    case.write(CONTROL, 1)
    case.send(bm.corrupt(station().report(53, 0), 0, tlast=True)[:1])
    expect(bm.LENGTH, 19)
    case.read_status()
    case.finish_sounding()
    case.write(CONTROL, 1)
    case.finish_sounding()
    case.write(USER_MASK, bm.USER_MASK_RESET)
    case.settle()
    case.read(DROPPED)

    # check the reset rules of the model itself
    block = Block()
    block.play([("beat",) + beat for beat in station().report(52, 8)] + [("idle", SETTLE)])
    block.config_reset()
    if block.read(DROPPED) != (1, 0xFFFFFFFF):
        raise ModelError("dropped: the configuration reset changed the count")
    block.core_reset()
    if block.read(DROPPED) != (0, 0xFFFFFFFF):
        raise ModelError("dropped: the core reset kept the count")

    first = case.block.closed[0]
    if first.loaded != 0x0F:
        raise ModelError(f"dropped: token 50 loaded {first.loaded:#x}, not users 0 to 3")
    case.note(f"DROPPED reads {case.block.dropped} at the end.")
    case.note("")
    return case


# FLUSH at a report boundary, played by the bench as its case "partial"
def flush_boundary():
    case = Case("partial", 40, """
FLUSH written at the boundary between two reports, with USER_MASK 0x03.
Token 33: user 0 loads and FLUSH is written as soon as its last beat is
taken, while the parser still inserts the delta SNR of that beat. The bank
closes before the next header, so a report of user 1 with token 33 is
dropped (STALE) and user 1 is skipped. Token 34: the header of user 0 is
taken, then FLUSH is written, then the other 227 beats follow. The report
belongs to the sounding that the command closes, so user 0 loads and the
bank closes at its end, and a report of user 1 with token 34 is again
dropped (STALE). Token 35: user 1 loads, then the header of user 0 with
token 36 is taken, which closes token 35, and FLUSH is written before the
rest of that report. The command closes token 36 at the end of the report,
and a report of user 1 with token 36 is dropped (STALE). Token 37: users 1
and 0 load and the bank closes by its mask, which shows that no FLUSH is
left over.
""")
    rng = case.rng

    def station():
        return random_station(rng, rng.integer(code_of_db(10), code_of_db(50)))

    def expect(events):
        case.settle()
        case.read_events()
        if case.block.events & bm.ALL_EVENTS & ~bm.DONE != events:
            raise ModelError(f"flush_boundary: events {case.block.events:#x}, wanted {events:#x}")
        case.clear_events()

    case.clear_events()
    case.write(USER_MASK, 0x03)
    case.write(NORM_FLOOR, bm.NORM_FLOOR_RESET)

    # token 33, FLUSH after the last beat of a report
    case.send(station().report(33, 0))
    case.write(CONTROL, 1)
    case.send(station().report(33, 1))
    expect(bm.STALE)
    case.finish_sounding()

    # token 34, FLUSH after the header of a report
    beats = station().report(34, 0)
    case.send(beats[:1])
    case.write(CONTROL, 1)
    case.send(beats[1:])
    case.send(station().report(34, 1))
    expect(bm.STALE)
    case.finish_sounding()

    # token 36 opened by a header taken before the FLUSH
    case.send(station().report(35, 1))
    beats = station().report(36, 0)
    case.send(beats[:1])
    case.write(CONTROL, 1)
    case.send(beats[1:])
    case.send(station().report(36, 1))
    expect(bm.STALE)
    case.finish_sounding()
    case.finish_sounding()

    # token 37, loads by its mask
    case.send(station().report(37, 1))
    case.send(station().report(37, 0))
    case.finish_sounding()

    case.write(USER_MASK, bm.USER_MASK_RESET)
    return case


BUILDERS = [workload, single, partial, malformed, dependent, snr_extremes, dropped]
FLUSH_BUILDERS = [flush_boundary]


# Generation and check

def generate(folder, builders):
    for builder in builders:
        start = time.time()
        print(f"case {builder.__name__}: generating", flush=True)
        case = builder()
        case.summarize()
        shutil.rmtree(os.path.join(folder, case.name), ignore_errors=True)
        case.write_files(os.path.join(folder, case.name))
        print(f"case {case.name}: {len(case.commands)} commands, "
              f"{len(case.block.closed)} soundings, "
              f"{len(case.block.steering())} steering beats, {time.time() - start:.1f} s",
              flush=True)


def replay(folder):
    block = Block()
    commands = [bm.parse_command(line) for line in bm.read_lines(os.path.join(folder, "stim.hex"))]
    if commands[-1] != ("end",):
        return ["stim.hex does not end with END"]
    beats, reads = block.play(commands)
    errors = []
    for address, mask, expected, value, defined in reads:
        if mask & ~defined:
            errors.append(f"read of {address:#04x} checks bits that depend on timing")
        if value & mask != expected:
            errors.append(f"read of {address:#04x}: file {expected:#x}, model {value & mask:#x}")
    expected = [bm.parse_steering(line) for line in bm.read_lines(os.path.join(folder, "expect.hex"))]
    if beats != expected:
        errors.append(f"expect.hex differs from the model's {len(beats)} beats")
    return errors


def check(folder, builders):
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, builders)
        names = sorted(os.listdir(scratch))
        present = sorted(n for n in os.listdir(folder) if os.path.isdir(os.path.join(folder, n)))
        for extra in set(present) - set(names):
            print(f"FAIL {extra}: not written by the generator")
            failures += 1
        for name in names:
            fresh = os.path.join(scratch, name)
            kept = os.path.join(folder, name)
            for file in sorted(os.listdir(fresh)):
                other = os.path.join(kept, file)
                if not os.path.exists(other):
                    print(f"FAIL {name}/{file}: missing")
                    failures += 1
                elif not filecmp.cmp(os.path.join(fresh, file), other, shallow=False):
                    print(f"FAIL {name}/{file}: differs from the generator's output")
                    failures += 1
            if os.path.isdir(kept):
                print(f"case {name}: replaying stim.hex", flush=True)
                for error in replay(kept):
                    print(f"FAIL {name}: {error}")
                    failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and their expected outputs.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--cases", default=CASES, help="case folder (default tests/cases)")
    parser.add_argument("--flush-cases", default=FLUSH_CASES,
                        help="folder of the FLUSH boundary case (default tests/flush)")
    args = parser.parse_args()
    sets = [(args.cases, BUILDERS), (args.flush_cases, FLUSH_BUILDERS)]

    if not args.check:
        for folder, builders in sets:
            generate(folder, builders)
        return 0
    failures = sum(check(folder, builders) for folder, builders in sets)
    if failures:
        print(f"cases check FAILED: {failures} differences")
        return 1
    print("cases check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
