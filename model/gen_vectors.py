#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py
# Operation vectors with expected results for the testbench
# ============================================================================

import pathlib
import random

from xlu_model import (ALL_LANES, LANES, WORD, FAMILY_INCLUSIVE, FAMILY_EXCLUSIVE,
                       FAMILY_REDUCE, PERMUTE_XOR, PERMUTE_SHIFT_UP,
                       PERMUTE_SHIFT_DOWN, PERMUTE_ROTATE, PERMUTE_BROADCAST,
                       PERMUTE_QUAD, COMBINE_FMIN, COMBINE_FMAX, Operation, evaluate)

SEED     = 2048
COUNT    = 128
CASES    = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
COMMAND  = "python3 model/gen_vectors.py"
EDGE_K   = (0, 63, 64, 2**32 - 1)

FLOAT_SPECIALS = (
    0x00000000, 0x80000000,                 # +0, -0
    0x7F800000, 0xFF800000,                 # +inf, -inf
    0x00000001, 0x80000001, 0x007FFFFF,     # denormals
    0x7F7FFFFF, 0xFF7FFFFF,                 # largest finite
    0x3F800000, 0xBF800000,                 # 1.0, -1.0
)
FLOAT_NANS = (0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF)
INT_EDGES  = (0x00000000, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x00000001)

PERMUTES = (PERMUTE_XOR, PERMUTE_SHIFT_UP, PERMUTE_SHIFT_DOWN, PERMUTE_ROTATE,
            PERMUTE_BROADCAST)


# ----------------------------------------------------------------------------
# Waves and masks
# ----------------------------------------------------------------------------

def int_wave(rng):
    return [rng.choice(INT_EDGES) if rng.random() < 0.2 else rng.getrandbits(32)
            for _ in range(LANES)]


def float_wave(rng, with_nan):
    wave = []
    for _ in range(LANES):
        if rng.random() < 0.4:
            wave.append(rng.choice(FLOAT_SPECIALS))
        else:
            wave.append(rng.getrandbits(31) % 0x7F800000 | rng.getrandbits(1) << 31)
    if with_nan:
        wave[rng.randrange(LANES)] = rng.choice(FLOAT_NANS)
    return wave


def random_mask(rng):
    return rng.choice((ALL_LANES, 0, 1 << rng.randrange(LANES), rng.getrandbits(LANES)))


# ----------------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------------

def cases(rng):
    # permutes at the edge k values through the scalar
    for variant in PERMUTES:
        for k in EDGE_K:
            yield dict(code=variant, kscalar=1, scalar=k, imm=rng.getrandbits(8),
                       mask=random_mask(rng))

    # permutes with k from the immediate
    for variant in PERMUTES:
        yield dict(code=variant, imm=64 if variant != PERMUTE_XOR else 37,
                   scalar=rng.getrandbits(32), mask=ALL_LANES)

    # quad patterns, the scalar ignored
    for pattern in (0x00, 0xFF, 0xE4, 0x1B, 0xB1, 0x50, rng.getrandbits(8)):
        yield dict(code=PERMUTE_QUAD, imm=pattern, kscalar=1,
                   scalar=rng.getrandbits(32), mask=random_mask(rng))

    # every scan and reduction combiner
    for family in (FAMILY_INCLUSIVE, FAMILY_EXCLUSIVE, FAMILY_REDUCE):
        for combiner in range(7):
            for mask, init in ((ALL_LANES, 0), (0, 1), (rng.getrandbits(LANES), 1)):
                yield dict(code=family << 3 | combiner, mask=mask, init=init,
                           scalar=rng.getrandbits(32))

    # FP32 specials
    for family in (FAMILY_INCLUSIVE, FAMILY_EXCLUSIVE, FAMILY_REDUCE):
        for combiner in (COMBINE_FMIN, COMBINE_FMAX):
            for with_nan in (0, 1):
                yield dict(code=family << 3 | combiner, mask=rng.getrandbits(LANES),
                           init=rng.getrandbits(1), scalar=rng.choice(FLOAT_SPECIALS),
                           float_source=1, with_nan=with_nan)

    # random fill
    while True:
        family = rng.randrange(4)
        variant = rng.randrange(6 if family == 0 else 7)
        yield dict(code=family << 3 | variant, imm=rng.getrandbits(8),
                   kscalar=rng.getrandbits(1), init=rng.getrandbits(1),
                   scalar=rng.choice((rng.getrandbits(6), rng.getrandbits(32))),
                   mask=random_mask(rng),
                   float_source=variant >= COMBINE_FMIN and family != 0,
                   with_nan=rng.random() < 0.3)


def vectors(seed=SEED, count=COUNT):
    rng = random.Random(seed)
    result = []
    for case in cases(rng):
        if len(result) == count:
            break
        float_source = case.pop("float_source", 0)
        with_nan = case.pop("with_nan", 0)
        source = float_wave(rng, with_nan) if float_source else int_wave(rng)
        merge = float_wave(rng, 0) if float_source else int_wave(rng)
        operation = Operation(tag=0, **case)
        expected = evaluate(operation, source, merge)
        if isinstance(expected, int):
            expected = [expected] + [0] * (LANES - 1)
        result.append((operation, source, merge, expected))
    return result


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def control_word(operation):
    return (operation.mask << 64 | operation.scalar << 32 | operation.imm << 24
            | operation.code << 18 | operation.kscalar << 17 | operation.init << 16)


def wave_hex(wave):
    return "".join(f"{wave[lane] & WORD:08x}" for lane in reversed(range(LANES)))


def write(directory=CASES, seed=SEED, count=COUNT):
    directory.mkdir(parents=True, exist_ok=True)
    rows = vectors(seed, count)
    columns = {
        "vectors_control.memh": [f"{control_word(row[0]):032x}" for row in rows],
        "vectors_source.memh":  [wave_hex(row[1]) for row in rows],
        "vectors_merge.memh":   [wave_hex(row[2]) for row in rows],
        "vectors_result.memh":  [wave_hex(row[3]) for row in rows],
    }
    for name, lines in columns.items():
        header = f"// generated by model/gen_vectors.py, command: {COMMAND}, seed {seed}"
        (directory / name).write_text("\n".join([header] + lines) + "\n")
    return columns


def main():
    write()
    print(f"wrote {COUNT} vectors to {CASES}")


if __name__ == "__main__":
    main()
