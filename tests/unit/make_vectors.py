#!/usr/bin/env python3
# ============================================================================
# make_vectors.py  Stimulus and expected words for the tile testbench
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import dwf_model  # noqa: E402

LINK_SLOTS = 7


# ============================================================================
# Stimulus
# ============================================================================

def random_spinor(rng, mode):
    """Neighbour spinors: spread exponents, close exponents, tiny values at
    exponent 0, extreme mantissas, and zeros."""
    if mode == 0:
        return dwf_model.Spinor([rng.randint(-16384, 16383) for _ in range(24)], rng.randint(0, 255))
    if mode == 1:
        return dwf_model.Spinor([rng.randint(-16384, 16383) for _ in range(24)], rng.randint(100, 104))
    if mode == 2:
        return dwf_model.Spinor([rng.randint(-3, 3) for _ in range(24)], 0)
    if mode == 3:
        return dwf_model.Spinor([rng.choice([-16384, 16383, 0, 1, -1]) for _ in range(24)], rng.choice([0, 255]))
    return dwf_model.Spinor([0] * 24, rng.randint(0, 255))


def random_coefficients(rng):
    table = []
    for _ in range(64):
        kind = rng.randint(0, 9)
        if kind == 0:
            table.append(0)
        elif kind == 1:
            table.append(rng.choice([-(1 << 27), (1 << 27) - 1, 1 << 26, -1, 1]))
        elif kind < 5:
            table.append(rng.randint(-(1 << 20), 1 << 20))
        else:
            table.append(rng.randint(-(1 << 27), (1 << 27) - 1))
    return table


def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, v) for v in values)


# ============================================================================
# Expected words from the reference model
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--sites", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--coefficients", choices=["random", "mobius"], default="random")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    link_sets = [[rng.randint(-32768, 32767) for _ in range(144)] for _ in range(LINK_SLOTS)]
    link_words = [0] * 256
    for slot in range(LINK_SLOTS):
        link_words[36 * slot:36 * slot + 36] = dwf_model.pack_link_set(link_sets[slot])

    if args.coefficients == "mobius":
        coefficients = dwf_model.mobius_coefficients("1.4", "0.6", "0.05")
    else:
        coefficients = random_coefficients(rng)

    net_words = []
    site_slots = []
    scratch_expect = []
    result_expect = []
    for site in range(args.sites):
        slot = rng.randrange(LINK_SLOTS)
        site_slots.append(slot)
        matrices = [dwf_model.link_matrix(link_sets[slot], d) for d in range(8)]
        stack = []
        for s in range(16):
            mode = rng.choice([0, 0, 1, 1, 2, 3, 4]) if s % 5 else (s + site) % 5
            neighbours = [random_spinor(rng, mode) for _ in range(8)]
            for spinor in neighbours:
                net_words.extend(dwf_model.pack_ingress_spinor(spinor))
            stack.append(dwf_model.hop(neighbours, matrices))
        trace = dwf_model.sweep_site(stack, coefficients)

        # Scratch writes of each address: X_s, then Y_s, then W_s
        for spinors in (stack, trace.stored, trace.result):
            for spinor in spinors:
                scratch_expect.extend(dwf_model.pack_egress_spinor(spinor))
        for s in range(15, -1, -1):
            result_expect.extend(dwf_model.pack_egress_spinor(trace.result[s]))

    outputs = {
        "link.hex":    hex_lines(link_words, 16),
        "coef.hex":    hex_lines([dwf_model.coefficient_word(c) for c in coefficients], 7),
        "net.hex":     hex_lines(net_words, 32),
        "slots.hex":   hex_lines(site_slots, 1),
        "scratch.hex": hex_lines(scratch_expect, 16),
        "result.hex":  hex_lines(result_expect, 16),
    }
    for name, text in outputs.items():
        with open(os.path.join(args.out, name), "w") as f:
            f.write(text)


if __name__ == "__main__":
    main()
