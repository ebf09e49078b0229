#!/usr/bin/env python3
"""Broken DEF copy for the floorplan check: one scan flop moved to another clock leaf."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read chain 0 from the stitching record
    chain = [line.split()[1] for line in open(args.chains) if line.startswith("0 ")]
    if len(chain) < 100:
        sys.exit("move_clock_pin: chain 0 has under 100 flops in the record")

    # Find the clock net of every flop
    text = open(args.def_file).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = re.split(r"(?=\n\s*- )", text[start:end])
    clock_net = {}
    for index, net in enumerate(nets):
        for inst in re.findall(r"\(\s*(\S+)\s+CLK\s*\)", net):
            clock_net[inst] = index

    # Pick a flop whose neighbours share its leaf, and a leaf further down the chain
    for position in range(1, len(chain) - 1):
        leaf = clock_net.get(chain[position])
        if leaf is not None and clock_net.get(chain[position - 1]) == leaf == clock_net.get(chain[position + 1]):
            break
    else:
        sys.exit("move_clock_pin: no flop of chain 0 sits between two of its own leaf")
    target = next((clock_net[name] for name in chain[position + 2:] if clock_net.get(name) not in (None, leaf)), None)
    if target is None:
        sys.exit("move_clock_pin: chain 0 has one clock leaf only")

    # Move the pin
    moved = chain[position]
    token = re.compile(r"\(\s*" + re.escape(moved) + r"\s+CLK\s*\)")
    nets[leaf], count = token.subn("", nets[leaf], count=1)
    if count != 1:
        sys.exit("move_clock_pin: clock pin of %s not found" % moved)
    name = re.match(r"\n\s*- (\S+)", nets[target])
    nets[target] = nets[target][:name.end()] + " ( %s CLK )" % moved + nets[target][name.end():]
    with open(args.out, "w") as out:
        out.write(text[:start] + "".join(nets) + text[end:])
    print("move_clock_pin: %s (chain 0, flop %d) moved to clock net %s" % (moved, position, name.group(1)))


if __name__ == "__main__":
    main()
