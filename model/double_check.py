#!/usr/bin/env python3
# Fixed point against double precision

import argparse
import math
import os
import sys

from bfa_model import ANTENNAS, TONES, USERS, Block, parse_command, read_lines, snr_offset
from channels import exact_vector, inner, norm


def double_mgs(vectors, keep):
    work = [list(v) for v in vectors]
    basis = [None] * USERS
    residual = [0.0] * USERS
    for k in range(USERS):
        if not keep[k]:
            continue
        n = norm(work[k])
        residual[k] = (n / norm(vectors[k])) ** 2
        basis[k] = [x / n for x in work[k]]
        for j in range(k + 1, USERS):
            c = inner(basis[k], work[j])
            work[j] = [x - c * y for x, y in zip(work[j], basis[k])]
    return basis, residual


BANDS = (0.1, 0.03)


def check_sounding(sounding):
    worst_angle = 0.0
    worst_angle_at = None
    worst_cross = 0.0
    worst_cross_at = None
    worst_norm = 0.0
    worst_band = [0.0] * len(BANDS)
    angles = []
    compared = 0
    dependent = 0

    for t in range(TONES):
        q, fields = sounding.results[t]

        # scale the exact vectors by their exact amplitudes
        vectors = []
        for u in range(USERS):
            if sounding.active[u]:
                o = snr_offset(sounding.avg_indexes[u], sounding.deltas[u][t], sounding.reference)
                scale = 10 ** (-o / 80)
                vectors.append([scale * x for x in exact_vector(sounding.records[u][t])])
            else:
                vectors.append([0j] * ANTENNAS)

        # skip the users that the fixed point found dependent
        flagged = [bool(fields[u] >> 11 & 1) for u in range(USERS)]
        dependent += sum(flagged)
        keep = [sounding.active[u] and not flagged[u] for u in range(USERS)]
        basis, residual = double_mgs(vectors, keep)

        fixed = [[complex(re, im) / 2048 for re, im in q[u]] for u in range(USERS)]
        for u in range(USERS):
            if not keep[u]:
                continue
            compared += 1
            length = norm(fixed[u])
            cosine = (inner(basis[u], fixed[u]).real) / length
            angle = math.degrees(math.acos(max(-1.0, min(1.0, cosine))))
            angles.append(angle)
            if angle > worst_angle:
                worst_angle, worst_angle_at = angle, (t, u, residual[u])
            for i, band in enumerate(BANDS):
                if residual[u] >= band:
                    worst_band[i] = max(worst_band[i], angle)
            worst_norm = max(worst_norm, abs(length - 1))
            for v in range(u + 1, USERS):
                if keep[v]:
                    cross = abs(inner(fixed[u], fixed[v]))
                    if cross > worst_cross:
                        worst_cross, worst_cross_at = cross, (t, u, v)

    return {
        "token": sounding.token,
        "compared": compared,
        "dependent": dependent,
        "angle": worst_angle,
        "angle_at": worst_angle_at,
        "median": sorted(angles)[len(angles) // 2],
        "bands": worst_band,
        "cross": worst_cross,
        "cross_at": worst_cross_at,
        "norm": worst_norm,
    }


def describe(result):
    t, u, residual = result["angle_at"]
    lines = [
        f"sounding token {result['token']}: {result['compared']} basis vectors compared, "
        f"{result['dependent']} dependent users skipped",
        f"  largest angle error {result['angle']:.3f} degrees (tone {t}, user {u}, "
        f"residual {100 * residual:.1f}% of the user's energy)",
        f"  median angle error {result['median']:.3f} degrees",
    ]
    for band, angle in zip(BANDS, result["bands"]):
        lines.append(f"  largest angle error at a residual of {100 * band:.0f}% or more: "
                     f"{angle:.3f} degrees")
    if result["cross_at"] is not None:
        t, u, v = result["cross_at"]
        lines.append(f"  largest |q_i^H q_j| {result['cross']:.2e} (tone {t}, users {u} and {v})")
    lines.append(f"  largest norm error {result['norm']:.2e}")
    return lines


def check_case(folder):
    block = Block()
    commands = [parse_command(line) for line in read_lines(os.path.join(folder, "stim.hex"))]
    block.play(commands)
    return [check_sounding(s) for s in block.closed]


def main():
    parser = argparse.ArgumentParser(description="Compare a case's steering sets with double-precision MGS.")
    parser.add_argument("folders", nargs="+", help="case folders, each holding stim.hex")
    args = parser.parse_args()
    for folder in args.folders:
        print(f"case {folder}")
        results = check_case(folder)
        if not results:
            print("  no sounding closes in this case")
            return 1
        for result in results:
            for line in describe(result):
                print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
