#!/usr/bin/env python3
"""Compare two LEF abstracts of one block, pin by pin.

A database read back from DEF lists the supply pins first, while the flow's
own database lists them last, so the files differ in order alone. Each PIN
block and the rest of the macro are compared as text, in any order of pins.
"""

import argparse
import sys


def sections(path):
    pins = {}
    rest = []
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if current is None and len(words) == 2 and words[0] == "PIN":
                current = words[1]
                pins[current] = [line]
            elif current is not None:
                pins[current].append(line)
                if words[:2] == ["END", current]:
                    current = None
            else:
                rest.append(line)
    if current is not None:
        sys.exit(f"compare_lef: PIN {current} in {path} has no END")
    return pins, rest


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("candidate")
args = parser.parse_args()

reference_pins, reference_rest = sections(args.reference)
candidate_pins, candidate_rest = sections(args.candidate)
print(f"compare_lef: {len(reference_pins)} pins in {args.reference}, {len(candidate_pins)} in {args.candidate}")
faults = []
for name in sorted(set(reference_pins) | set(candidate_pins)):
    if name not in candidate_pins:
        faults.append(f"pin {name} is missing from the candidate")
    elif name not in reference_pins:
        faults.append(f"pin {name} is new in the candidate")
    elif reference_pins[name] != candidate_pins[name]:
        faults.append(f"pin {name} differs")
if reference_rest != candidate_rest:
    faults.append("the macro outside its pins differs (size, obstructions or properties)")
for fault in faults:
    print(f"compare_lef: {fault}")
if faults:
    print(f"LEF FAIL: {len(faults)} differences")
    sys.exit(1)
print("LEF PASS: every pin and the rest of the macro are equal")
