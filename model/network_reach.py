#!/usr/bin/env python3
# ============================================================================
# network_reach.py
# Reach of the decoder's network settings
# ============================================================================

import sys

from xlu_model import (LANES, LEVELS, STRIDES, PERMUTE_XOR, PERMUTE_SHIFT_UP,
                       PERMUTE_SHIFT_DOWN, PERMUTE_ROTATE, PERMUTE_BROADCAST,
                       PERMUTE_QUAD, network, network_settings, permute_formula)

BUTTERFLY = range(0, 6)
INVERSE   = range(6, 12)
SHIFTS    = list(range(0, 71)) + [2**32 - 1]


def passing(selects, levels):
    return all(selects[level] == 0 for level in levels)


def pass_or_swap(selects, levels):
    for level in levels:
        stride = STRIDES[level]
        for lane in range(LANES):
            if (selects[level] >> lane ^ selects[level] >> (lane ^ stride)) & 1:
                return False
    return True


def quad_alike(selects, levels):
    for level in levels:
        for lane in range(LANES):
            if (selects[level] >> lane ^ selects[level] >> lane % 4) & 1:
                return False
    return True


def route(settings, variant, k, pattern):
    selects, fill = settings(variant, k, pattern)
    routed = network(list(range(LANES)), selects)
    return selects, [0 if fill >> lane & 1 else word for lane, word in enumerate(routed)]


def reach(settings=network_settings):
    failures = []
    counts = {}

    def check(name, variant, k, pattern, shape):
        counts[name] = counts.get(name, 0) + 1
        try:
            selects, result = route(settings, variant, k, pattern)
        except Exception as error:
            failures.append(f"{name} k {k} pattern {pattern:#04x}: {error}")
            return
        if result != permute_formula(variant, k, pattern, list(range(LANES))):
            failures.append(f"{name} k {k} pattern {pattern:#04x}: wrong lanes")
        elif not shape(selects):
            failures.append(f"{name} k {k} pattern {pattern:#04x}: switch use")

    # one half, pass and swap only
    for k in range(LANES):
        check("rotations", PERMUTE_ROTATE, k, 0,
              lambda s: passing(s, BUTTERFLY) and pass_or_swap(s, INVERSE))
        check("XOR shuffles", PERMUTE_XOR, k, 0,
              lambda s: passing(s, INVERSE) and pass_or_swap(s, BUTTERFLY))

    # broadcast in the butterfly
    for k in range(LANES):
        check("broadcasts", PERMUTE_BROADCAST, k, 0, lambda s: passing(s, INVERSE))

    # shifts with fill
    for k in SHIFTS:
        check("up shifts", PERMUTE_SHIFT_UP, k, 0, lambda s: passing(s, BUTTERFLY))
        check("down shifts", PERMUTE_SHIFT_DOWN, k, 0, lambda s: passing(s, BUTTERFLY))

    # quad rule, levels 1, 2 and 12
    for pattern in range(256):
        check("quad patterns", PERMUTE_QUAD, 0, pattern,
              lambda s: passing(s, range(2, LEVELS - 1)) and quad_alike(s, (0, 1, 11)))

    return counts, failures


def main():
    counts, failures = reach()
    for failure in failures:
        print(f"FAIL {failure}")
    summary = ", ".join(f"{count} {name}" for name, count in counts.items())
    verdict = "FAIL" if failures else "PASS"
    print(f"network reach {verdict}: {summary}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
