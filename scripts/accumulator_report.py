#!/usr/bin/env python3
# Lane accumulator and norm sum slack report

import argparse
import csv
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
FIGURES = (("func", "setup", "Functional setup"), ("func", "hold", "Functional hold"), ("shift", "hold", "Shift hold"))
SCOPES = ("all", "loop")
KINDS = (("accumulator", "accumulators", re.compile(r"\.g_lane\[\d+\]\.u_lane\.acc_(?:re|im)_q$"), 28),
         ("norm sum", "norm sums", re.compile(r"\.u_norm\.norm_q$"), 27))


def kind_of(register):
    for kind in KINDS:
        if kind[2].search(register):
            return kind
    return None


def read_session(path, fail, name):
    session = {"registers": {}, "derates": [], "ended": False}
    with open(path) as result:
        for number, line in enumerate(result, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in ("register", "closed", "slack", "no_path", "not_flop", "no_pins", "open_bit"):
                register = session["registers"].setdefault(fields[1], {"faults": [], "slack": {}})
            if kind == "session":
                session["def"], session["spef"] = fields[3], fields[4]
            elif kind == "derate":
                session["derates"].append(fields[1])
            elif kind == "register":
                register["bits"] = int(fields[2])
                register["indices"] = [int(index) for index in fields[3].split()]
            elif kind == "closed":
                register["closed"] = int(fields[2])
            elif kind == "slack":
                register["slack"][(fields[2], fields[3])] = (float(fields[4]), fields[5], fields[6])
            elif kind == "no_path":
                register["faults"].append(f"has no {fields[2]} path ({fields[3]})")
            elif kind == "not_flop":
                register["faults"].append(f"bit {fields[2]} is not an edge-triggered flip-flop")
            elif kind == "no_pins":
                register["faults"].append(f"bit {fields[2]} has no D or clock pin")
            elif kind == "open_bit":
                register["faults"].append(f"bit {fields[2]} does not reach itself through logic alone")
            elif kind == "end":
                session["ended"] = True
            else:
                fail(f"{name}: line {number} of {path} is not understood")
    return session


def main():
    parser = argparse.ArgumentParser(description="Merge the accumulator and norm sum timing sessions into one table.")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--sessions", required=True, help="MODE-CORNER names, space separated")
    parser.add_argument("--accumulators", type=int, required=True)
    parser.add_argument("--norms", type=int, required=True, help="norm sum registers")
    parser.add_argument("--text", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    failures = []

    def fail(message):
        print(f"FAIL {message}", flush=True)
        failures.append(message)

    # Read each session's result
    names = args.sessions.split()
    sessions = {}
    for name in names:
        mode, _, corner = name.partition("-")
        if mode not in ("func", "shift") or corner not in CORNERS:
            fail(f"{name}: no such session")
            continue
        path = os.path.join(args.dir, f"{name}.tsv")
        if not os.path.exists(path):
            fail(f"{name}: no result ({path}), see {os.path.join(args.dir, name + '.log')}")
            continue
        session = read_session(path, fail, name)
        if not session["ended"]:
            fail(f"{name}: the result ends early ({path})")
        if not session["derates"]:
            fail(f"{name}: the timer holds no set_timing_derate")
        sessions[(mode, corner)] = session
        print(f"Accumulators: read {name}, {len(session['registers'])} registers", flush=True)

    # Group the registers by kind
    expected = {"accumulator": args.accumulators, "norm sum": args.norms}
    found_names = {register for session in sessions.values() for register in session["registers"]}
    for register in sorted(found_names):
        if kind_of(register) is None:
            fail(f"{register} is neither an accumulator nor a norm sum")
    groups = [(kind, sorted(register for register in found_names if kind_of(register) == kind)) for kind in KINDS]
    registers = [register for _, members in groups for register in members]

    # Judge the register stage and the slack of each session
    for (mode, corner), session in sessions.items():
        name = f"{mode}-{corner}"
        for kind in KINDS:
            label, plural = kind[:2]
            count = sum(1 for register in session["registers"] if kind_of(register) == kind)
            if count != expected[label]:
                fail(f"{name}: {count} {plural} found, {expected[label]} expected")
        for register in registers:
            width = kind_of(register)[3]
            found = session["registers"].get(register)
            if found is None or "bits" not in found:
                fail(f"{name}: {register} is missing")
                continue
            if found["bits"] != width or found["indices"] != list(range(width)):
                fail(f"{name}: {register} has {found['bits']} register bits, not {width} (split, retimed or renamed)")
            if found.get("closed") != found["bits"]:
                fail(f"{name}: {register} closes {found.get('closed', 0)} of {found['bits']} bits on themselves")
            for fault in found["faults"]:
                fail(f"{name}: {register} {fault}")
            for figure_mode, check, _ in FIGURES:
                if figure_mode != mode:
                    continue
                for scope in SCOPES:
                    if (check, scope) not in found["slack"]:
                        fail(f"{name}: {register} has no {check} figure ({scope})")
                        continue
                    slack, start, end = found["slack"][(check, scope)]
                    if slack < 0:
                        fail(f"{name}: {register} {check} slack {slack:.1f} ps ({scope}), {start} to {end}")

    # Write the tables
    def figure(register, mode, corner, check, scope):
        found = sessions.get((mode, corner), {}).get("registers", {}).get(register, {}).get("slack", {})
        return found.get((check, scope))

    def stage(register):
        found = [session["registers"][register] for session in sessions.values() if register in session["registers"]]
        return min(item.get("bits", 0) for item in found), min(item.get("closed", 0) for item in found)

    lines = ["Lane accumulator and norm sum slack", ""]
    for (mode, corner), session in sorted(sessions.items(), key=lambda item: (item[0][0], CORNERS.index(item[0][1]))):
        lines.append(f"{mode:5} {corner:8} {session.get('def', '?')} with {session.get('spef', '?')}")
    derates = sorted({derate for session in sessions.values() for derate in session["derates"]})
    lines += ["", "Derates as the timer holds them:"] + [f"  {derate}" for derate in derates]
    lines += ["", "Slack in ps. 'all' is the worst path that ends at the register, 'loop' the worst from its own bits."]
    name_width = max([len(register) for register in registers] + [11])
    for mode, check, title in FIGURES:
        lines += ["", title]
        for (label, _, _, _), members in groups:
            lines += [f"{label:{name_width}}" + "".join(f"  {corner:>15}" for corner in CORNERS),
                      f"{'':{name_width}}" + "  {:>7} {:>7}".format(*SCOPES) * len(CORNERS)]
            for register in members:
                cells = []
                for corner in CORNERS:
                    for scope in SCOPES:
                        found = figure(register, mode, corner, check, scope)
                        cells.append(f"{found[0]:7.1f}" if found else f"{'-':>7}")
                lines.append(f"{register:{name_width}}" + "".join(f"  {cells[at]} {cells[at + 1]}" for at in range(0, len(cells), 2)))

    lines += ["", "Register stage"]
    for (label, _, _, width), members in groups:
        lines.append(f"{label:{name_width}}  {'bits':>4}  {'closed':>6}  {'width':>5}")
        for register in members:
            bits, closed = stage(register)
            lines.append(f"{register:{name_width}}  {bits:4}  {closed:6}  {width:5}")

    lines += ["", "Worst by corner"]
    for corner in CORNERS:
        for mode, check, title in FIGURES:
            for (_, plural, _, _), members in groups:
                found = [(figure(register, mode, corner, check, "all"), register) for register in members]
                found = [item for item in found if item[0]]
                if found:
                    (slack, start, end), register = min(found)
                    lines.append(f"{corner:8} {title.lower():17} {plural:12} {slack:7.1f} ps  {start} to {end}")

    counts = ", ".join(f"{len(members)} {plural}" for (_, plural, _, _), members in groups)
    verdict = f"Accumulators: {counts}, {len(sessions)} of {len(names)} sessions, {len(failures)} failures"
    lines += ["", verdict]
    with open(args.text, "w") as text:
        text.write("\n".join(lines) + "\n")

    with open(args.csv, "w", newline="") as table:
        writer = csv.writer(table)
        columns = [f"{corner}_{mode}_{check}_{scope}_ps" for corner in CORNERS for mode, check, _ in FIGURES for scope in SCOPES]
        writer.writerow(["register", "kind", "bits", "closed"] + columns)
        for register in registers:
            row = [register, kind_of(register)[0], *stage(register)]
            for corner in CORNERS:
                for mode, check, _ in FIGURES:
                    for scope in SCOPES:
                        found = figure(register, mode, corner, check, scope)
                        row.append(f"{found[0]:.3f}" if found else "")
            writer.writerow(row)

    print("\n".join(lines[2:-2]))
    print(f"\nAccumulators: tables in {args.text} and {args.csv}")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
