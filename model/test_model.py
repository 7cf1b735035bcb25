#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Tests of the xlu_top reference model
# ============================================================================

import pathlib
import random
import struct
import sys

import gen_vectors
import network_reach
from xlu_model import *

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
LANE_NUMBERS = list(range(LANES))


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def wave_of(tag):
    return [(tag << 16 | lane) & WORD for lane in range(LANES)]


def run(traffic, cycles, model=None, low=(), transfers=None):
    model = model or XluTop()
    transfers = transfers or {}
    operations = {}
    beats = {}
    for operation, op_cycle, beat_cycle, data in traffic:
        if op_cycle is not None:
            operations[op_cycle] = operation
        if beat_cycle is not None:
            beats[beat_cycle] = Beat(operation.tag, data)
    outputs = []
    for cycle in range(cycles):
        rst_n = 0 if cycle in low else 1
        outputs.append(model.step(operations.get(cycle), beats.get(cycle), rst_n,
                                  transfers.get(cycle)))
    return model, outputs


def results(outputs):
    return [(cycle, ports.res_tag, ports.res_data)
            for cycle, ports in enumerate(outputs) if ports.res_valid]


def reductions(outputs):
    return [(cycle, ports.red_tag, ports.red_data)
            for cycle, ports in enumerate(outputs) if ports.red_valid]


def rotate_one(tag, **fields):
    fields = dict(dict(code=PERMUTE_ROTATE, imm=1, load_en=1), **fields)
    return Operation(tag=tag, **fields)


def read_memh(path):
    lines = path.read_text().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:] if not line.startswith("//")]


def replay_vectors(controls, sources, merges):
    traffic = []
    spacing = 24
    for index, control in enumerate(controls):
        base = spacing * index
        loader = Operation(tag=2 * index % TAGS, code=PERMUTE_XOR, load_en=1,
                           load_entry=1, source=1, merge=1, mask=0)
        operation = Operation(
            tag=(2 * index + 1) % TAGS, code=control >> 18 & 0x3F, imm=control >> 24 & 0xFF,
            kscalar=control >> 17 & 1, init=control >> 16 & 1, source=0, load_en=1,
            load_entry=0, merge=1, mask=control >> 64, scalar=control >> 32 & WORD)
        traffic.append((loader, base, base + 2, bits_to_wave(merges[index])))
        traffic.append((operation, base + 1, base + 3, bits_to_wave(sources[index])))
    _, outputs = run(traffic, spacing * len(controls) + 20)
    delivered = []
    for ports in outputs:
        if ports.res_valid and ports.res_tag % 2:
            delivered.append(wave_to_bits(ports.res_data))
        if ports.red_valid:
            delivered.append(ports.red_data)
    return delivered


def vector_mismatches(expected, actual):
    if len(expected) != len(actual):
        return [f"{len(actual)} results for {len(expected)} vectors"]
    return [index for index, (want, got) in enumerate(zip(expected, actual)) if want != got]


# ----------------------------------------------------------------------------
# Hand-computed cases
# ----------------------------------------------------------------------------

def test_hand_permutes():
    merge = [0xDEAD0000 | lane for lane in range(LANES)]
    rotate = evaluate(Operation(0, PERMUTE_ROTATE, imm=5), LANE_NUMBERS, merge)
    assert rotate[0] == 5 and rotate[58] == 63 and rotate[59] == 0 and rotate[63] == 4

    up = evaluate(Operation(0, PERMUTE_SHIFT_UP, imm=3), LANE_NUMBERS, merge)
    assert up[:5] == [0, 0, 0, 0, 1] and up[63] == 60

    down = evaluate(Operation(0, PERMUTE_SHIFT_DOWN, imm=62), LANE_NUMBERS, merge)
    assert down[:3] == [62, 63, 0] and set(down[2:]) == {0}

    assert evaluate(Operation(0, PERMUTE_SHIFT_UP, kscalar=1, scalar=64),
                    LANE_NUMBERS, merge) == [0] * LANES
    assert evaluate(Operation(0, PERMUTE_BROADCAST, kscalar=1, scalar=0xFFFFFFFF),
                    LANE_NUMBERS, merge) == [63] * LANES
    assert evaluate(Operation(0, PERMUTE_XOR, kscalar=1, scalar=64),
                    LANE_NUMBERS, merge) == LANE_NUMBERS
    assert evaluate(Operation(0, PERMUTE_ROTATE, kscalar=1, scalar=0xFFFFFFFF),
                    LANE_NUMBERS, merge)[0] == 63

    quad = evaluate(Operation(0, PERMUTE_QUAD, imm=0x1B, kscalar=1, scalar=9),
                    LANE_NUMBERS, merge)
    assert quad[:8] == [3, 2, 1, 0, 7, 6, 5, 4]

    masked = evaluate(Operation(0, PERMUTE_XOR, imm=1, mask=0b0110), LANE_NUMBERS, merge)
    assert masked[:4] == [0xDEAD0000, 0, 3, 0xDEAD0003]
    assert evaluate(Operation(0, PERMUTE_XOR, imm=1, mask=0), LANE_NUMBERS, merge) == merge


def test_hand_combiners():
    def reduce(combiner, values, **fields):
        wave = values + [0x12345678] * (LANES - len(values))
        mask = (1 << len(values)) - 1
        return evaluate(Operation(0, FAMILY_REDUCE << 3 | combiner, mask=mask, **fields),
                        wave, [0] * LANES)

    assert evaluate(Operation(0, FAMILY_REDUCE << 3 | COMBINE_ADD),
                    [lane + 1 for lane in range(LANES)], [0] * LANES) == 0x820
    assert reduce(COMBINE_ADD, [0xFFFFFFFF, 2]) == 1
    assert reduce(COMBINE_ADD, [1, 2], init=1, scalar=0x10) == 0x13
    assert reduce(COMBINE_ADD, [], init=1, scalar=0xABCD) == 0xABCD

    assert reduce(COMBINE_SMIN, [5, 0xFFFFFFFF, 3]) == 0xFFFFFFFF
    assert reduce(COMBINE_UMIN, [5, 0xFFFFFFFF, 3]) == 3
    assert reduce(COMBINE_SMAX, [0x80000000, 0xFFFFFFFE]) == 0xFFFFFFFE
    assert reduce(COMBINE_UMAX, [0x80000000, 0x7FFFFFFF]) == 0x80000000
    assert reduce(COMBINE_SMIN, []) == 0x7FFFFFFF
    assert reduce(COMBINE_UMAX, []) == 0

    assert reduce(COMBINE_FMIN, [0x3F800000, 0x80000000, 0x00000000, 0x40000000]) == 0x80000000
    assert reduce(COMBINE_FMAX, [0x80000000, 0x00000000]) == 0x00000000
    assert reduce(COMBINE_FMAX, [0x00000000, 0x80000000]) == 0x00000000
    assert reduce(COMBINE_FMIN, [0xFF800000, 0xFF7FFFFF]) == 0xFF800000
    assert reduce(COMBINE_FMAX, [0x00000001, 0x80000001]) == 0x00000001
    assert reduce(COMBINE_FMIN, [0xBF800000, 0x3F800000]) == 0xBF800000
    assert reduce(COMBINE_FMIN, [0x3F800000, 0x7F800001]) == 0x7FC00000
    assert reduce(COMBINE_FMAX, [0xFFC00000]) == 0x7FC00000
    assert reduce(COMBINE_FMIN, []) == 0x7F800000
    assert reduce(COMBINE_FMAX, []) == 0xFF800000
    assert reduce(COMBINE_FMAX, [0x3F800000], init=1, scalar=0x7FC00001) == 0x7FC00000


def test_float_order_against_numbers():
    rng = random.Random(7)
    for _ in range(2000):
        a, b = (rng.getrandbits(32) for _ in range(2))
        x, y = (struct.unpack("<f", struct.pack("<I", word))[0] for word in (a, b))
        if is_nan(a) or is_nan(b):
            assert combine(COMBINE_FMIN, a, b) == combine(COMBINE_FMAX, a, b) == CANONICAL_NAN
        elif x != y:
            assert combine(COMBINE_FMIN, a, b) == (a if x < y else b)
            assert combine(COMBINE_FMAX, a, b) == (a if x > y else b)


def test_hand_scans():
    ones = [1] * LANES
    merge = [100] * LANES
    exclusive = evaluate(Operation(0, FAMILY_EXCLUSIVE << 3 | COMBINE_ADD), ones, merge)
    assert exclusive == LANE_NUMBERS

    inclusive = evaluate(Operation(0, FAMILY_INCLUSIVE << 3 | COMBINE_ADD, init=1),
                         ones, merge)
    assert inclusive[0] == 101 and inclusive[63] == 164

    odd = evaluate(Operation(0, FAMILY_INCLUSIVE << 3 | COMBINE_ADD, mask=0xAAAAAAAAAAAAAAAA),
                   ones, merge)
    assert odd[:6] == [100, 1, 100, 2, 100, 3]

    running = evaluate(Operation(0, FAMILY_INCLUSIVE << 3 | COMBINE_UMAX),
                       [3, 1, 7, 2] + [0] * 60, merge)
    assert running[:5] == [3, 3, 7, 7, 7]

    assert evaluate(Operation(0, FAMILY_EXCLUSIVE << 3 | COMBINE_SMIN, mask=0),
                    ones, merge) == merge
    assert evaluate(Operation(0, FAMILY_EXCLUSIVE << 3 | COMBINE_FMIN, mask=1),
                    ones, merge) == [0x7F800000] + merge[1:]


# ----------------------------------------------------------------------------
# Latency, throughput and register-file ports
# ----------------------------------------------------------------------------

def test_latency_and_throughput():
    traffic = [(rotate_one(tag % TAGS), tag, tag + 2, wave_of(tag)) for tag in range(64)]
    _, outputs = run(traffic, 80)
    delivered = results(outputs)
    assert [cycle for cycle, _, _ in delivered] == list(range(10, 74))
    for index, (cycle, tag, data) in enumerate(delivered):
        assert tag == index % TAGS
        assert data == wave_of(index)[1:] + wave_of(index)[:1]

    scan = Operation(0, FAMILY_INCLUSIVE << 3 | COMBINE_ADD, load_en=1)
    reduce = Operation(1, FAMILY_REDUCE << 3 | COMBINE_UMAX, load_en=1)
    _, outputs = run([(scan, 0, 2, [1] * LANES), (reduce, 1, 3, LANE_NUMBERS)], 30)
    assert [(cycle, tag) for cycle, tag, _ in results(outputs)] == [(2 + 16, 0)]
    assert reductions(outputs) == [(3 + 11, 1, 63)]


def test_write_ports():
    # W0 and W1 on one entry in one cycle
    first = Operation(0, PERMUTE_XOR, load_en=1, save_en=1, save_entry=3)
    second = Operation(1, PERMUTE_XOR, load_en=1, load_entry=3, source=3)
    model, outputs = run([(first, 0, 2, wave_of(1)), (second, 7, 9, wave_of(2))], 20)
    assert model.entries[3] == wave_of(2)
    assert results(outputs)[0][2] == wave_of(1)

    # W1 seen by a read A in its own cycle, active lanes only
    model = XluTop()
    model.entries[2] = [7] * LANES
    saver = Operation(0, PERMUTE_XOR, load_en=1, save_en=1, save_entry=2, mask=0xFF)
    reader = Operation(1, PERMUTE_XOR, source=2)
    _, outputs = run([(saver, 0, 2, wave_of(3)), (reader, 7, 9, wave_of(8))], 20, model)
    assert results(outputs)[1][2] == wave_of(3)[:8] + [7] * 56

    # port C window edges, permute cycle 6 and scan cycle 14
    for kind, code, window, latency in (("permute", PERMUTE_XOR, 5, 8),
                                        ("scan", FAMILY_INCLUSIVE << 3 | COMBINE_ADD, 13, 16)):
        for distance in (window, window + 1):
            model = XluTop()
            model.entries[1] = wave_of(9)
            older_op = Operation(0, code, load_en=1, merge=1, mask=0)
            younger = Operation(1, PERMUTE_XOR, load_en=1, load_entry=1, source=1, mask=0)
            _, outputs = run([(older_op, 0, 2, wave_of(1)),
                              (younger, distance, 2 + distance, wave_of(5))], 40, model)
            merged = results(outputs)[0]
            assert merged[0] == 2 + latency
            assert merged[2] == (wave_of(5) if distance == window else wave_of(9)), (kind, distance)


# ----------------------------------------------------------------------------
# Pairing and errors
# ----------------------------------------------------------------------------

def test_same_cycle_operation_and_beat():
    traffic = [(rotate_one(5), 4, 4, wave_of(5)), (rotate_one(6), 6, 8, wave_of(6))]
    model, outputs = run(traffic, 20)
    assert model.status == LATE_OP | ORPHAN_BEAT
    assert [(cycle, tag) for cycle, tag, _ in results(outputs)] == [(16, 6)]


def test_reset_mid_traffic():
    traffic = [(rotate_one(cycle % TAGS), cycle, cycle + 2, wave_of(cycle)) for cycle in range(120)]
    low = range(20, 65)
    model, outputs = run(traffic, 140, low=low)

    # transfers up to E4 (cycle 68) ignored, E5 (cycle 69) accepted
    delivered = results(outputs)
    before = [cycle for cycle, _, _ in delivered if cycle < 79]
    after = [(cycle, tag, data) for cycle, tag, data in delivered if cycle >= 79]
    assert max(before) < 20 + 4
    assert after[0][0] == 79 and after[0][1] == 69 % TAGS
    assert after[0][2] == wave_of(69)[1:] + wave_of(69)[:1]
    assert [cycle for cycle, _, _ in after] == list(range(79, 130))
    assert all(not ports.res_valid for ports in outputs[24:79])
    assert model.status == ORPHAN_BEAT


def test_overflow():
    traffic = [(rotate_one(tag), tag, 9 + tag, wave_of(tag)) for tag in range(9)]
    traffic.append((rotate_one(9), 18, 20, wave_of(9)))
    model, outputs = run(traffic, 40)
    assert [tag for _, tag, _ in results(outputs)] == [0, 1, 2, 3, 4, 5, 6, 7, 9]
    assert model.status == OVERFLOW | ORPHAN_BEAT


def test_missing_beat():
    traffic = [(rotate_one(tag), tag, 10 + tag, wave_of(tag)) for tag in (0, 2, 3, 4, 5)]
    traffic.append((rotate_one(1), 1, None, None))
    model, outputs = run(traffic, 30)

    # beat 2 finds op 1 missing, so op 2 and then op 3 are undecoded
    assert [tag for _, tag, _ in results(outputs)] == [0, 4, 5]
    assert model.status == MISSING_BEAT | UNDECODED


def test_undecoded_lead_of_one():
    traffic = [(rotate_one(0), 1, 2, wave_of(0)), (rotate_one(1), 3, 5, wave_of(1))]
    model, outputs = run(traffic, 20)
    assert [tag for _, tag, _ in results(outputs)] == [1]
    assert model.status == UNDECODED


def test_bad_code_and_entry():
    traffic = [
        (Operation(0, 0o06, load_en=1), 0, 2, wave_of(0)),
        (Operation(1, PERMUTE_XOR, merge=12), 1, 3, wave_of(1)),
        (Operation(2, FAMILY_REDUCE << 3, save_en=1, save_entry=12), 2, 4, wave_of(2)),
        (rotate_one(3), 3, 5, wave_of(3)),
    ]
    model, outputs = run(traffic, 20)
    assert [tag for _, tag, _ in results(outputs)] == [3]
    assert [tag for _, tag, _ in reductions(outputs)] == [2]
    assert model.status == BAD_CODE | BAD_ENTRY
    assert model.entries[0] == wave_of(3)

    model, _ = run([(Operation(0, 0o77, source=12), 0, 2, wave_of(0))], 10)
    assert model.status == BAD_CODE | BAD_ENTRY


def test_result_conflict():
    scan = Operation(0, FAMILY_INCLUSIVE << 3 | COMBINE_ADD, load_en=1)
    late_permute = Operation(1, PERMUTE_XOR, load_en=1, load_entry=2, source=2,
                             save_en=1, save_entry=3)
    model = XluTop()
    model.entries[3] = wave_of(7)
    _, outputs = run([(scan, 0, 2, [1] * LANES), (late_permute, 8, 10, wave_of(1))], 30, model)
    assert [(cycle, tag) for cycle, tag, _ in results(outputs)] == [(18, 0)]
    assert model.status == CONFLICT
    assert model.entries[3] == wave_of(7)


def test_enable_and_status_clear():
    model = XluTop()
    model.enable = 0
    _, outputs = run([(rotate_one(0), 0, 2, wave_of(0))], 15, model)
    assert model.status == 0 and not results(outputs)

    model = XluTop()
    model.step(beat=Beat(3, wave_of(3)))
    model.step(beat=Beat(4, wave_of(4)), transfer=Transfer(clear=ORPHAN_BEAT))
    assert model.status == ORPHAN_BEAT
    model.step(transfer=Transfer(clear=ORPHAN_BEAT))
    assert model.status == 0


def test_disable_drops_queued_operations():
    # The scan's beat comes in the cycle that takes ENABLE 0, so it runs on.
    # The rotate behind it stays queued and its beat comes while ENABLE is 0.
    scan = Operation(15, FAMILY_INCLUSIVE << 3 | COMBINE_ADD, load_en=1)
    traffic = [(scan, 1, 6, [1] * LANES),
               (rotate_one(0), 4, 9, wave_of(0)),
               (rotate_one(1), 14, 16, wave_of(1)),
               (rotate_one(2), 15, 17, wave_of(2))]
    transfers = {6: Transfer(enable=0), 11: Transfer(enable=1)}
    model, outputs = run(traffic, 30, transfers=transfers)
    delivered = results(outputs)
    assert [(cycle, tag) for cycle, tag, _ in delivered] == [(22, 15), (24, 1), (25, 2)]
    assert delivered[1][2] == wave_of(1)[1:] + wave_of(1)[:1]
    assert model.status == 0


def test_disable_forgets_last_beat():
    # ten operations with their beats while ENABLE is 0, then four more
    traffic = [(rotate_one(15), 0, 2, wave_of(15))]
    traffic += [(rotate_one(tag), 6 + tag, 8 + tag, wave_of(tag)) for tag in range(10)]
    traffic += [(rotate_one(tag), 14 + tag, 16 + tag, wave_of(tag)) for tag in range(10, 14)]
    transfers = {4: Transfer(enable=0), 20: Transfer(enable=1)}
    model, outputs = run(traffic, 45, transfers=transfers)
    assert [(cycle, tag) for cycle, tag, _ in results(outputs)] == [
        (10, 15), (34, 10), (35, 11), (36, 12), (37, 13)]
    assert model.status == 0


def test_clear_through_core_reset():
    # rst_n low in cycles 20 to 64, an orphan beat at E6 (cycle 70), and the
    # pclk copy of rst_n out of reset from cycle 100, when the resend goes
    for written, apb_reset in ((None, False), (30, False), (67, False), (30, True)):
        model = XluTop()
        port = ConfigPort()
        taken = []
        for cycle in range(120):
            if cycle == 20:
                port.core_reset()
            if cycle == 100:
                port.core_release()
            if cycle == written:
                port.write_status(0xFF)
            if apb_reset and cycle == 40:
                port.apb_reset()
            beat = Beat(5, wave_of(5)) if cycle == 70 else None
            transfer = port.send()
            if transfer:
                taken.append(cycle)
            model.step(beat=beat, rst_n=int(not 20 <= cycle < 65), transfer=transfer)
        dropped = written is None or apb_reset
        assert taken == [0, 100]
        assert model.status == (ORPHAN_BEAT if dropped else 0), (written, apb_reset)

    model = XluTop()
    model.step(rst_n=0)
    model.step()
    try:
        model.step(transfer=Transfer())
    except ModelError as error:
        assert "in reset" in str(error)
    else:
        raise AssertionError("transfer taken in reset")


# ----------------------------------------------------------------------------
# Network checks, each also shown to fail
# ----------------------------------------------------------------------------

def test_network_reach():
    counts, failures = network_reach.reach()
    assert not failures, failures[:4]
    assert counts["rotations"] == 64 and counts["quad patterns"] == 256


def test_network_check_catches_wrong_select():
    def off_by_one(variant, k, pattern):
        selects, fill = network_settings(variant, k, pattern)
        if variant == PERMUTE_ROTATE:
            rotation = k % LANES
            selects[7] = lane_select(lambda i: bool(rotation & 16) ^ ((i & 15) <= (rotation & 15)))
        return selects, fill

    try:
        permute(PERMUTE_ROTATE, 3, 0, LANE_NUMBERS, off_by_one)
    except ModelError as error:
        assert "network and formula differ" in str(error)
    else:
        raise AssertionError("wrong select rule passed")

    _, failures = network_reach.reach(off_by_one)
    assert len(failures) == 64


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def load_vectors():
    columns = {}
    for name in ("control", "source", "merge", "result"):
        header, values = read_memh(CASES / f"vectors_{name}.memh")
        assert header.startswith("// generated by model/gen_vectors.py"), header
        assert len(values) == gen_vectors.COUNT, (name, len(values))
        columns[name] = values
    return columns


def test_vector_files():
    columns = load_vectors()
    actual = replay_vectors(columns["control"], columns["source"], columns["merge"])
    assert vector_mismatches(columns["result"], actual) == []

    written = gen_vectors.vectors()
    assert [gen_vectors.control_word(row[0]) for row in written] == columns["control"]


def test_vector_check_reports_corruption():
    columns = load_vectors()
    corrupted = list(columns["result"])
    corrupted[5] ^= 1 << 700
    actual = columns["result"]
    assert vector_mismatches(corrupted, actual) == [5]
    assert vector_mismatches(corrupted[:-1], actual) != []


if __name__ == "__main__":
    tests = [value for name, value in list(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
