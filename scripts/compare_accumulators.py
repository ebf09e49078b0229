#!/usr/bin/env python3
# Lane accumulator and norm sum slack against sign-off

import argparse
import os
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CHECKS = {"max": "setup", "min": "hold"}
PINS = ("D", "SI")
REGISTER = re.compile(r"^(g_engine\[\d+\]\.u_engine\.(?:g_lane\[\d+\]\.u_lane\.acc_(?:re|im)_q|u_norm\.norm_q))\[(\d+)\]")
KINDS = (("accumulators", re.compile(r"\.acc_(?:re|im)_q$")), ("norm sums", re.compile(r"\.u_norm\.norm_q$")))
REPORT_KINDS = ("session", "derate", "register", "closed", "slack", "no_path", "not_flop", "no_pins", "open_bit", "end")
SHIFT_REASON = ("The sign-off command times the clock gates from its own copy of the cell Liberty, which lacks the "
                "'when' condition on the falling CLK to GCLK arc. Shift hold paths launched behind a clock gate "
                "therefore read up to 14 ps less slack at sign-off than in the report.")


def read_report(path, fail, name):
    """Return the session line, the bits of each register and its worst slack over all paths."""
    report = {"session": None, "bits": {}, "slack": {}, "ended": False}
    with open(path) as result:
        for number, line in enumerate(result, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] not in REPORT_KINDS:
                    raise ValueError(f"unknown kind '{fields[0]}'")
                if fields[0] == "session":
                    report["session"] = fields[1:6]
                    if len(report["session"]) != 5:
                        raise ValueError("short session line")
                elif fields[0] == "register":
                    report["bits"][fields[1]] = [int(bit) for bit in fields[3].split()]
                elif fields[0] == "slack":
                    if len(fields) != 7 or fields[2] not in CHECKS.values() or fields[3] not in ("all", "loop"):
                        raise ValueError("not a slack line")
                    if fields[3] == "all":
                        report["slack"][(fields[1], fields[2])] = (float(fields[4]), fields[5], fields[6])
                elif fields[0] == "end":
                    report["ended"] = True
            except (ValueError, IndexError) as error:
                fail(f"{name}: line {number} of {path} can't be read ({error})")
    return report


def read_signoff(path, fail, name):
    """Return the worst sign-off slack of each register and check, and the design's worst."""
    signoff = {"worst": {}, "registers": {}, "pins": {}, "ended": False}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "worst":
                    if len(fields) != 3 or fields[1] not in CHECKS:
                        raise ValueError("not a worst line")
                    signoff["worst"][CHECKS[fields[1]]] = float(fields[2]) * 1000
                elif fields[0] == "slack":
                    if len(fields) != 7 or fields[1] not in CHECKS:
                        raise ValueError("not a slack line")
                    slack = float(fields[4]) * 1000
                    instance, _, pin = fields[5].rpartition("/")
                    found = REGISTER.match(instance)
                    if not found or pin not in PINS:
                        continue
                    register, bit = found.group(1), int(found.group(2))
                    check = CHECKS[fields[1]]
                    if fields[2] != check:
                        raise ValueError(f"{fields[1]} check '{fields[2]}' at {fields[5]}")
                    signoff["pins"].setdefault((register, check), set()).add((bit, pin))
                    worst = signoff["registers"].get((register, check))
                    if worst is None or slack < worst[0]:
                        signoff["registers"][(register, check)] = (slack, fields[6], fields[5])
                elif fields[0] == "end":
                    signoff["ended"] = True
                elif not fields[0]:
                    raise ValueError("empty line")
            except (ValueError, IndexError) as error:
                fail(f"{name}: line {number} of {path} can't be read ({error})")
    return signoff


def main():
    parser = argparse.ArgumentParser(description="Compare the accumulator and norm sum report with sign-off's endpoint slacks.")
    parser.add_argument("--report", required=True, help="folder of the accumulator report's MODE-CORNER.tsv")
    parser.add_argument("--signoff", required=True,
                        help="sign-off endpoint slacks, with {mode} and {corner} (SS, TT or FF) in the path")
    parser.add_argument("--spef", help="parasitics that the report must have read, with {corner} in the path")
    parser.add_argument("--sessions", default="func-slow func-typical func-fast shift-slow shift-typical shift-fast")
    parser.add_argument("--agree", default="func", help="modes whose figures must agree")
    parser.add_argument("--accumulators", type=int, required=True)
    parser.add_argument("--norms", type=int, required=True, help="norm sum registers")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--filtered", action="store_true",
                        help="the sign-off files are filtered copies that hold no end line")
    args = parser.parse_args()

    failures = []

    def fail(message):
        print(f"FAIL {message}", flush=True)
        failures.append(message)

    agree = args.agree.split()
    rows = []
    notes = []
    figures = 0
    for name in args.sessions.split():
        mode, _, corner = name.partition("-")
        if mode not in ("func", "shift") or corner not in CORNERS:
            fail(f"{name}: no such session")
            continue

        # Read the report and the sign-off slacks of this session
        report_path = os.path.join(args.report, f"{name}.tsv")
        signoff_path = args.signoff.replace("{mode}", mode).replace("{corner}", CORNERS[corner])
        missing = [path for path in (report_path, signoff_path) if not os.path.isfile(path)]
        for path in missing:
            fail(f"{name}: no {'report' if path == report_path else 'sign-off slacks'} ({path})")
        if missing:
            continue
        print(f"Accumulator compare: reading {name} from {report_path} and {signoff_path}", flush=True)
        report = read_report(report_path, fail, name)
        signoff = read_signoff(signoff_path, fail, name)

        # Check that both files are whole and belong to this session
        if not report["ended"]:
            fail(f"{name}: the report ends early ({report_path})")
        if not signoff["ended"] and not args.filtered:
            fail(f"{name}: the sign-off slacks end early ({signoff_path})")
        session = report["session"]
        if session is None or session[:2] != [mode, corner]:
            fail(f"{name}: the report holds no {mode} {corner} session line")
        elif args.spef:
            spef = args.spef.replace("{corner}", CORNERS[corner])
            if os.path.normpath(session[3]) != os.path.normpath(spef):
                fail(f"{name}: the report read {session[3]}, not the sign-off parasitics {spef}")
        for (plural, pattern), expected in zip(KINDS, (args.accumulators, args.norms)):
            count = sum(1 for register in report["bits"] if pattern.search(register))
            if count != expected:
                fail(f"{name}: the report holds {count} {plural}, {expected} expected")
        for register in sorted({register for register, _ in signoff["registers"]}):
            if register not in report["bits"]:
                fail(f"{name}: sign-off times {register}, which the report lacks")

        # Compare each register's worst slack
        for check in ("setup", "hold"):
            for plural, pattern in KINDS:
                differences = []
                members = {register: bits for register, bits in report["bits"].items() if pattern.search(register)}
                for register, bits in sorted(members.items()):
                    ours = report["slack"].get((register, check))
                    theirs = signoff["registers"].get((register, check))
                    if ours is None:
                        fail(f"{name}: the report has no {check} figure for {register}")
                        continue
                    if theirs is None:
                        fail(f"{name}: sign-off has no {check} slack at {register}")
                        continue
                    absent = {(bit, pin) for bit in bits for pin in PINS} - signoff["pins"][(register, check)]
                    if absent:
                        bit, pin = min(absent)
                        fail(f"{name}: sign-off has no {check} slack at {len(absent)} pins of {register}, "
                             f"such as bit {bit} pin {pin}")
                    difference = round(ours[0] - theirs[0], 3) + 0.0
                    differences.append((difference, register, ours, theirs))
                    if abs(difference) > args.tolerance and mode in agree:
                        fail(f"{name} {check} {register}: report {ours[0]:.3f} ps ({ours[1]} to {ours[2]}), "
                             f"sign-off {theirs[0]:.3f} ps ({theirs[1]} to {theirs[2]}), "
                             f"{difference:+.3f} ps apart (more than {args.tolerance} ps)")
                if not differences:
                    continue
                figures += len(differences)

                # Keep the worst figures and the largest difference of the check
                largest = max(differences, key=lambda item: abs(item[0]))
                apart = [item for item in differences if abs(item[0]) > args.tolerance]
                if mode in agree:
                    result = "differ" if apart else "agree"
                else:
                    result = "shown"
                    if apart:
                        difference, register, ours, theirs = largest
                        notes.append(f"{name} {check}: {len(apart)} of {len(differences)} {plural} differ by more "
                                     f"than {args.tolerance} ps, at most {difference:+.3f} ps at {register} "
                                     f"(report {ours[1]} to {ours[2]}, sign-off {theirs[1]} to {theirs[2]})")
                rows.append((mode, corner, check, plural, min(item[2][0] for item in differences),
                             min(item[3][0] for item in differences), largest[0], len(differences),
                             signoff["worst"].get(check), result))

    # Print the table
    print("\nLane accumulator and norm sum slack in ps, report against sign-off endpoint slacks over the D and SI pins")
    print(f"Modes that must agree within {args.tolerance} ps: {' '.join(agree) or 'none'}\n")
    print(f"{'mode':6}{'corner':9}{'check':7}{'registers':14}{'report':>10}{'sign-off':>10}{'largest':>10}{'figures':>9}"
          f"{'design':>10}  result")
    for mode, corner, check, plural, ours, theirs, largest, count, design, result in rows:
        design = f"{design:10.3f}" if design is not None else f"{'-':>10}"
        print(f"{mode:6}{corner:9}{check:7}{plural:14}{ours:10.3f}{theirs:10.3f}{largest:+10.3f}{count:9}{design}  {result}")
    print("\n'largest' is the report's figure less sign-off's, where they differ most. "
          "'design' is sign-off's worst over the whole design.")
    if notes:
        print("\nFor information:")
        for note in notes:
            print(f"  {note}")
        if any(note.startswith("shift-") for note in notes):
            print(f"  {SHIFT_REASON}")

    verdict = (f"Accumulator compare: {len(rows)} checks, {figures} figures, "
               f"{' '.join(agree) or 'no mode'} within {args.tolerance} ps, {len(failures)} failures")
    print(f"\n{verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
