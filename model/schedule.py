#!/usr/bin/env python3
# Tone engine schedule

"""Place the passes of one tone on the engine's fixed schedule.

Run without arguments to settle, check and print the schedule and its
budget; --rtl FILE also writes the schedule table module.
"""

import argparse
import sys

PERIOD = 256
FRAME = 2 * PERIOD
USERS = 8
LANES = 4
ELEMENTS = 8
SETTLE_TONES = 16
SEARCH_DELAY = 12

# Offsets in cycles from the issue cycle s of a pass, the cycle in which a
# lane holds element 0 of both operands (a in a_op_q, q in its basis copy).
LANE_READ = -1          # lane chain read of element 0
SIDE_READ = -5          # side read of element 0 for a scale or replay pass
SIDE_BUS = -4           # first cycle on the side bus
R_READY = 12            # projection to an update of the same user
WRITE_BACK = 5          # first updated element on the lane result register
UPDATE_WINDOW = 14      # chain shift cycles of an update
READ_WINDOW = 8         # chain shift cycles of a projection, replay or first norm
SCALE_WINDOW = 13       # chain shift cycles of a scale pass, reads and then q
SQUARE_TO_NORM = 11     # first squared element to N valid
NORM_TO_Y = 11          # N valid to y held for the tone's phase
Y_TO_SCALE = 5          # a scale pass issues at least this long after y
NORM_TO_FIELD = 14      # N valid to r_kk and the dependent flag in the field
FIRST_READ = 4          # earliest side read of a tone after its set is taken
LEAD = 2                # table entry to unit action: table register, then unit register


def lane_of(user):
    return user % LANES


def slot_of(user):
    return user // LANES


def groups(k, earlier):
    """Later users of step k in groups of at most one user a lane.

    The first group holds k+1 and then the users that the previous step
    updated in its own first group, so that a scale pass waits only for the
    critical update. The second group fits around the next step.
    """
    later = list(range(k + 1, USERS))
    if len({lane_of(j) for j in later}) == len(later):
        return [later]
    first = []
    for j in later:
        if (j == k + 1 or j in earlier) and lane_of(j) not in [lane_of(u) for u in first]:
            first.append(j)
    rest = [j for j in later if j not in first]
    return [g for g in (first, rest) if g]


class Op:
    def __init__(self, name, kind, step, user, passes=(), square=False):
        self.name = name
        self.kind = kind            # first_norm, scale, replay
        self.step = step
        self.user = user            # chain read on the side port
        self.passes = list(passes)  # (user, "proj" | "upd") in the lanes
        self.square = square        # square the updated user k+1
        self.after = set()
        self.start = None


def sequence():
    """The passes of one tone in priority order, with their predecessors."""
    ops = [Op("first_norm", "first_norm", -1, 0)]
    earlier = list(range(USERS))
    pending = []
    for k in range(USERS):
        parts = groups(k, earlier) if k < USERS - 1 else []
        passes = [(j, "proj") for j in parts[0]] if parts else []
        ops.append(Op(f"scale{k}", "scale", k, k, passes))
        if not parts:
            break
        earlier = parts[0]
        ops.append(Op(f"update{k}a", "replay", k, k, [(j, "upd") for j in parts[0]], True))
        ops += pending
        pending = []
        if len(parts) > 1:
            pending.append(Op(f"project{k}b", "replay", k, k, [(j, "proj") for j in parts[1]]))
            pending.append(Op(f"update{k}b", "replay", k, k, [(j, "upd") for j in parts[1]]))
    ops += pending

    # a pass follows the last pass on each chain it touches, and a scale
    # pass follows the update that gives its norm
    last = {}
    for op in sorted(ops, key=data_order):
        for user in touched(op):
            if user in last:
                op.after.add(last[user])
            last[user] = op.name
        if op.kind == "scale" and op.step > 0:
            op.after.add(f"update{op.step - 1}a")
        if op.kind == "scale" and op.step == 0:
            op.after.add("first_norm")
    return ops


def data_order(op):
    """Order of the passes in the algorithm: step, then scale, update, second group."""
    rank = 0
    for i, prefix in enumerate(("scale", "update", "project")):
        if op.name.startswith(prefix):
            rank = i
    if op.name.endswith("b") and op.name.startswith("update"):
        rank = 3
    return (op.step, rank)


def touched(op):
    return [user for user, _ in op.passes] + [op.user]


def uses(op, s):
    """Shared resources of a pass issued at s, as (resource, cycle)."""
    out = []
    if op.kind in ("scale", "replay"):
        out += [("basis", c) for c in range(s, s + ELEMENTS)]
        out += [("side", c) for c in range(s + SIDE_BUS, s + SIDE_BUS + ELEMENTS)]
    if op.kind == "first_norm":
        out += [("side", c) for c in range(s + 1, s + 1 + ELEMENTS)]
        out += [("square", c) for c in range(s + 1, s + 1 + ELEMENTS)]
    for user, _ in op.passes:
        out += [(f"lane{lane_of(user)}", c) for c in range(s, s + ELEMENTS)]
    if op.square:
        out += [("square", c) for c in range(s + WRITE_BACK, s + WRITE_BACK + ELEMENTS)]

    # one chain write a lane and cycle: q from the basis copy or an updated element
    if op.kind == "scale":
        out += [(f"write{lane_of(op.user)}", c) for c in range(s, s + ELEMENTS)]
    for user, mode in op.passes:
        if mode == "upd":
            first = s + WRITE_BACK
            out += [(f"write{lane_of(user)}", c) for c in range(first, first + ELEMENTS)]
    return out


def windows(op, s):
    """Chain shift windows of a pass issued at s, as (user, first, end)."""
    out = []
    if op.kind == "first_norm":
        out.append((op.user, s, s + READ_WINDOW))
    if op.kind == "scale":
        out.append((op.user, s + SIDE_READ, s + SIDE_READ + SCALE_WINDOW))
    if op.kind == "replay":
        out.append((op.user, s + SIDE_READ, s + SIDE_READ + READ_WINDOW))
    for user, mode in op.passes:
        length = UPDATE_WINDOW if mode == "upd" else READ_WINDOW
        out.append((user, s + LANE_READ, s + LANE_READ + length))
    return out


def y_ready(op):
    """Cycle in which the y that this pass starts is held, or None."""
    if op.kind == "first_norm":
        return op.start + 1 + SQUARE_TO_NORM + NORM_TO_Y
    if op.square:
        return op.start + WRITE_BACK + SQUARE_TO_NORM + NORM_TO_Y
    return None


class Tone:
    def __init__(self, begin, ops, first_read=FIRST_READ):
        self.begin = begin
        self.first_read = first_read
        self.ops = [Op(o.name, o.kind, o.step, o.user, o.passes, o.square) for o in ops]
        for mine, theirs in zip(self.ops, ops):
            mine.after = theirs.after
        self.by_name = {op.name: op for op in self.ops}
        self.chain_free = [0] * USERS
        self.projected = {}

    def bound(self, op):
        if any(self.by_name[name].start is None for name in op.after):
            return None
        s = self.first_read
        if op.kind == "scale" and op.step > 0:
            s = y_ready(self.by_name[f"update{op.step - 1}a"]) + Y_TO_SCALE
        if op.kind == "scale" and op.step == 0:
            s = y_ready(self.by_name["first_norm"]) + Y_TO_SCALE
        for user, mode in op.passes:
            if mode == "upd":
                s = max(s, self.projected[user] + R_READY)
        return s

    def fits(self, op, s, busy):
        for user, first, _ in windows(op, s):
            if first < self.chain_free[user]:
                return False
        return all((resource, self.begin + c) not in busy for resource, c in uses(op, s))

    def place(self, op, s, busy):
        op.start = s
        for resource, c in uses(op, s):
            busy.add((resource, self.begin + c))
        for user, _, end in windows(op, s):
            self.chain_free[user] = end
        for user, mode in op.passes:
            if mode == "proj":
                self.projected[user] = s

    def done(self):
        return all(op.start is not None for op in self.ops)


def settle(ops, tones=SETTLE_TONES, first_read=FIRST_READ, older_first=True):
    """List-schedule tones that start every PERIOD cycles, the older tone first.

    Each cycle, every tone in flight issues whatever passes are ready and
    find their resources free. Returns the schedule that each tone got.
    """
    busy = set()
    flight = []
    finished = []
    cycle = 0
    while len(finished) < tones:
        if cycle % PERIOD == 0 and cycle // PERIOD < tones:
            flight.append(Tone(cycle, ops, first_read))
        for tone in (flight if older_first else flight[::-1]):
            issued = True
            while issued:
                issued = False
                for op in tone.ops:
                    if op.start is not None:
                        continue
                    s = tone.bound(op)
                    local = cycle - tone.begin
                    if s is None or local < s or not tone.fits(op, local, busy):
                        continue
                    tone.place(op, local, busy)
                    issued = True
                    break
        for tone in [t for t in flight if t.done()]:
            flight.remove(tone)
            finished.append({op.name: op.start for op in tone.ops})
        cycle += 1
        if cycle > tones * FRAME:
            sys.exit("schedule: tones do not finish")

    return finished


def build():
    """Take the shortest listed schedule that also holds when every tone repeats it.

    The list scheduler is run with the first read of a tone held back by up
    to SEARCH_DELAY cycles and with either tone first, since one setting can
    leave every tone a different schedule.
    """
    ops = sequence()
    best = None
    for delay in range(SEARCH_DELAY):
        for older_first in (True, False):
            for starts in settle(ops, first_read=FIRST_READ + delay, older_first=older_first):
                for op in ops:
                    op.start = starts[op.name]
                done = ops_by_name(ops)[f"scale{USERS - 1}"].start + SIDE_READ + SCALE_WINDOW
                if best is not None and done >= best[1]:
                    continue
                if not check(ops, done):
                    best = (dict(starts), done)
    if best is None:
        sys.exit("schedule: no listed schedule repeats without conflict")
    for op in ops:
        op.start = best[0][op.name]
    return ops, best[1]


def ops_by_name(ops):
    return {op.name: op for op in ops}


def check(ops, done):
    """Check the fixed schedule on its own, both tones folded on one period."""
    errors = []
    named = ops_by_name(ops)

    if done >= FRAME:
        errors.append(f"tone ends at {done}, past the frame of {FRAME}")
    if min(op.start for op in ops) < FIRST_READ:
        errors.append("a pass starts before the set is taken")

    seen = {}
    for op in ops:
        for resource, c in uses(op, op.start):
            key = (resource, c % PERIOD)
            if key in seen:
                errors.append(f"{resource} at {key[1]}: {seen[key]} and {op.name}")
            seen[key] = op.name

    chains = {}
    for op in ops:
        for user, first, end in windows(op, op.start):
            chains.setdefault(user, []).append((first, end, op))
    for user, spans in chains.items():
        spans.sort(key=lambda span: span[0])
        for (a0, a1, a), (b0, b1, b) in zip(spans, spans[1:]):
            if b0 < a1:
                errors.append(f"chain {user}: {a.name} and {b.name} overlap")
        order = [span[2].name for span in spans]
        for op in (span[2] for span in spans):
            for name in op.after:
                if user in touched(named[name]) and order.index(name) > order.index(op.name):
                    errors.append(f"chain {user}: {op.name} before {name}")

    for op in ops:
        if op.kind == "scale":
            source = named["first_norm"] if op.step == 0 else named[f"update{op.step - 1}a"]
            if op.start < y_ready(source) + Y_TO_SCALE:
                errors.append(f"{op.name}: y not ready")
        for user, mode in op.passes:
            if mode != "upd":
                continue
            projections = [o for o in ops if o.step == op.step and (user, "proj") in o.passes]
            if op.start < projections[0].start + R_READY:
                errors.append(f"{op.name}: r of user {user} not ready")

    # the last field is written before the set is handed to the output
    last_norm = named[f"update{USERS - 2}a"].start + WRITE_BACK + SQUARE_TO_NORM
    if last_norm + NORM_TO_FIELD > done:
        errors.append("last field written after the tone is done")
    return errors


def self_test(ops, done):
    """Move passes onto taken resources and early data, and expect faults."""
    named = ops_by_name(ops)
    saved = {op.name: op.start for op in ops}
    cases = [
        ("update0a", named["scale0"].start + ELEMENTS, "r and chain too early"),
        ("scale1", named["scale0"].start + PERIOD, "basis taken by the other tone"),
        ("scale7", FRAME, "tone past its frame"),
    ]
    passed = True
    for name, start, what in cases:
        named[name].start = start
        moved_done = named[f"scale{USERS - 1}"].start + SIDE_READ + SCALE_WINDOW
        faults = check(ops, moved_done)
        print(f"schedule: self-test, {what}: {len(faults)} faults")
        passed = passed and bool(faults)
        for op in ops:
            op.start = saved[op.name]
    return passed


def report(ops, done):
    named = ops_by_name(ops)
    print(f"schedule: best of {SETTLE_TONES} tones listed one every {PERIOD} cycles, "
          f"{SEARCH_DELAY * 2} settings")
    print(f"schedule: first norm read at {named['first_norm'].start}, tone done at {done}")
    print()
    print(f"{'step':>4} {'start':>6} {'cycles':>6} {'passes':>6}  passes at their issue cycle")
    scales = [op for op in ops if op.kind == "scale"]
    total = 0
    for i, scale in enumerate(scales):
        k = scale.step
        members = sorted((op for op in ops if op.step == k), key=lambda o: o.start)
        end = scales[i + 1].start if i + 1 < len(scales) else done
        total += len(members)
        detail = " ".join(f"{op.name}@{op.start}" for op in members)
        print(f"{k:>4} {scale.start:>6} {end - scale.start:>6} {len(members):>6}  {detail}")
    print()
    print(f"first norm to the first scale pass: {scales[0].start} cycles")
    print(f"broadcast passes a tone: {total}, {total * ELEMENTS} of {PERIOD} cycles "
          f"({100 * total * ELEMENTS / PERIOD:.1f}%)")
    busy = [0] * LANES
    for op in ops:
        for user, _ in op.passes:
            busy[lane_of(user)] += ELEMENTS
    for lane, cycles in enumerate(busy):
        print(f"lane {lane}: {cycles} cycles a tone, {100 * cycles / PERIOD:.1f}% busy")
    print(f"lanes on average: {100 * sum(busy) / (LANES * PERIOD):.1f}% busy")


def commands(ops, done):
    """Strobes in frame cycles, as (cycle, unit, fields)."""
    out = [(done, "done", {})]
    for op in ops:
        s = op.start
        if op.kind == "first_norm":
            out.append((s, "side", {"kind": 0, "user": op.user}))
            out.append((s + 1, "square", {"source": LANES, "user": 0}))
            continue
        kind = 1 if op.kind == "scale" else 2
        out.append((s + SIDE_READ, "side", {"kind": kind, "user": op.user}))
        for user, mode in op.passes:
            out.append((s + LANE_READ, f"lane{lane_of(user)}",
                        {"update": int(mode == "upd"), "slot": slot_of(user)}))
        if op.square:
            target = op.step + 1
            out.append((s + WRITE_BACK, "square", {"source": lane_of(target), "user": target}))
    return out


def write_rtl(ops, done, path):
    table = {}
    for cycle, unit, fields in commands(ops, done):
        if not LEAD < cycle < FRAME:
            sys.exit(f"schedule: command at {cycle} outside the frame")
        entry = table.setdefault((cycle - LEAD) % PERIOD, {})
        if unit in entry:
            sys.exit(f"schedule: two {unit} commands at {cycle % PERIOD}")
        entry[unit] = ((cycle - LEAD) // PERIOD, fields)

    outputs = [
        ("[3:0]", "lane_start"), ("[3:0]", "lane_update"), ("[3:0]", "lane_slot"),
        ("[3:0]", "lane_half"), ("", "side_start"), ("[1:0]", "side_kind"),
        ("[2:0]", "side_user"), ("", "side_half"), ("", "square_start"),
        ("[2:0]", "square_source"), ("[2:0]", "square_user"), ("", "square_half"),
        ("", "done_start"), ("", "done_half"),
    ]
    lines = [
        "// Generated by model/schedule.py. Edit the generator, not this file.",
        "// Tone engine schedule table",
        "",
        "module bfa_engine_schedule (",
        "  input  logic [7:0] cycle,",
    ]
    for i, (width, name) in enumerate(outputs):
        comma = "," if i + 1 < len(outputs) else ""
        lines.append(f"  output logic {width:<5} {name}{comma}")
    lines += [");", "", "  always_comb begin"]
    for width, name in outputs:
        bits = int(width[1]) + 1 if width else 1
        lines.append(f"    {name} = {bits}'d0;")
    lines.append("    case (cycle)")
    for cycle in sorted(table):
        entry = table[cycle]
        lines.append(f"      8'd{cycle}: begin")
        for lane in range(LANES):
            if f"lane{lane}" in entry:
                half, fields = entry[f"lane{lane}"]
                lines.append(f"        lane_start[{lane}] = 1'b1;")
                lines.append(f"        lane_update[{lane}] = 1'b{fields['update']};")
                lines.append(f"        lane_slot[{lane}] = 1'b{fields['slot']};")
                lines.append(f"        lane_half[{lane}] = 1'b{half};")
        if "side" in entry:
            half, fields = entry["side"]
            lines.append("        side_start = 1'b1;")
            lines.append(f"        side_kind = 2'd{fields['kind']};")
            lines.append(f"        side_user = 3'd{fields['user']};")
            lines.append(f"        side_half = 1'b{half};")
        if "square" in entry:
            half, fields = entry["square"]
            lines.append("        square_start = 1'b1;")
            lines.append(f"        square_source = 3'd{fields['source']};")
            lines.append(f"        square_user = 3'd{fields['user']};")
            lines.append(f"        square_half = 1'b{half};")
        if "done" in entry:
            half, _ = entry["done"]
            lines.append("        done_start = 1'b1;")
            lines.append(f"        done_half = 1'b{half};")
        lines.append("      end")
    lines += ["      default: ;", "    endcase", "  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", help="write the schedule table module to this file")
    parser.add_argument("--self-test", action="store_true",
                        help="also break the schedule on purpose and expect the check to fail")
    args = parser.parse_args()

    ops, done = build()
    if args.self_test and not self_test(ops, done):
        print("SCHEDULE FAIL")
        return 1
    report(ops, done)
    errors = check(ops, done)
    for error in errors:
        print(f"schedule: {error}")
    if errors:
        print("SCHEDULE FAIL")
        return 1
    print("SCHEDULE PASS")
    if args.rtl:
        write_rtl(ops, done, args.rtl)
        print(f"schedule: wrote {args.rtl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
