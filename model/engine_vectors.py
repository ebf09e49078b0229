#!/usr/bin/env python3
# Tone engine vectors

"""Write engine input words and expected output transfers for random tones.

Files written to the output folder:
  engine_in.hex   eight words a tone, {last, tone, floor, msq, exp, mant, active, angles, user}
  engine_out.hex  eight transfers a tone, {last, tone, field, user, q}
  engine_count.hex  number of tones
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bfa_model as model  # noqa: E402

USERS = model.USERS
FLOORS = [0, 1, 655, 655, 655, 655, 2000, 8000, 40000, 65535]


def random_record(rng):
    phi = [rng.randrange(512) for _ in range(7)]
    psi = [rng.randrange(128) for _ in range(7)]
    return model.make_record(phi, psi)


def near_record(rng, record):
    # Move a few codes by one step, which leaves the user nearly dependent.
    phi, psi = model.record_codes(record)
    for _ in range(rng.randrange(1, 3)):
        i = rng.randrange(7)
        if rng.random() < 0.5:
            phi[i] = (phi[i] + rng.choice((-1, 1))) % 512
        else:
            psi[i] = min(127, max(0, psi[i] + rng.choice((-1, 1))))
    return model.make_record(phi, psi)


def make_tone(rng, index, last):
    kind = rng.random()
    floor = rng.choice(FLOORS)
    records = []
    active = []
    mant = []
    exp = []
    msq = []
    for u in range(USERS):
        record = random_record(rng)
        if u > 0 and kind < 0.35 and rng.random() < 0.3:
            source = records[rng.randrange(u)]
            record = source if rng.random() < 0.5 else near_record(rng, source)
        records.append(record)
        active.append(rng.random() > (0.5 if kind > 0.9 else 0.12))

        # amplitude from the SNR table, extreme offsets included
        choice = rng.random()
        if choice < 0.1:
            offset = 0
        elif choice < 0.2:
            offset = model.LAST_OFFSET
        else:
            offset = rng.randrange(model.LAST_OFFSET + 1)
        m, e, square = model.snr_entry(offset)
        if rng.random() < 0.05:
            square = rng.randrange(1 << 16)
        mant.append(m)
        exp.append(e)
        msq.append(square)

    # inactive users carry whatever the fetch unit left on the bus
    a = []
    for u in range(USERS):
        if active[u]:
            a.append(model.rebuild(records[u], mant[u]))
        else:
            a.append([(0, 0)] * model.ANTENNAS)
    q, rkk, dependent = model.mgs(a, active, msq, floor)
    fields = model.tone_fields(rkk, dependent, exp, active)

    words = []
    transfers = []
    for u in range(USERS):
        word = u
        word |= records[u] << 3
        word |= int(active[u]) << 115
        word |= mant[u] << 116
        word |= exp[u] << 127
        word |= msq[u] << 131
        word |= floor << 147
        word |= index << 163
        word |= int(last) << 171
        words.append(word)

        basis = 0
        for n in range(model.ANTENNAS):
            re, im = q[u][n]
            basis |= ((re & 0xFFF) | (im & 0xFFF) << 12) << (24 * n)
        transfer = basis | u << 192 | fields[u] << 195 | index << 211 | int(last) << 219
        transfers.append(transfer)
    stats = {
        "dependent": sum(dependent),
        "inactive": USERS - sum(active),
        "weak": sum(1 for u in range(USERS) if active[u] and exp[u] >= 12),
    }
    return words, transfers, stats


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tones", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/engine")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    totals = {"dependent": 0, "inactive": 0, "weak": 0}
    with open(os.path.join(args.out, "engine_in.hex"), "w") as words_file, \
            open(os.path.join(args.out, "engine_out.hex"), "w") as transfers_file:
        for t in range(args.tones):
            index = t % model.TONES
            last = index == model.TONES - 1 or t == args.tones - 1
            words, transfers, stats = make_tone(rng, index, last)
            for word in words:
                words_file.write(f"{word:044x}\n")
            for transfer in transfers:
                transfers_file.write(f"{transfer:056x}\n")
            for key in totals:
                totals[key] += stats[key]
    with open(os.path.join(args.out, "engine_count.hex"), "w") as count_file:
        count_file.write(f"{args.tones:08x}\n")
    print(f"engine_vectors: {args.tones} tones in {args.out}, "
          f"{totals['inactive']} inactive, {totals['dependent']} dependent, "
          f"{totals['weak']} weak users")
    return 0


if __name__ == "__main__":
    sys.exit(main())
