#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py
# Self-test of the reference model
# ---------------------------------------------------------------------------

import random
import sys
import tempfile
import traceback
from pathlib import Path

import make_cases
from mxu_model import (INT32_MAX, INT32_MIN, LOAD_FULL_WIDTH, OP_CYCLES, OP_KIND_MASK, OP_SET_CYCLES, Job,
                       JobCycles, MxuModel, activation_beats, group_from_beats,
                       group_planes, job_cycles, pack_result, pixels_from_beats,
                       read_hex, replay_case, saturate, set_length,
                       shift_accumulate, unpack_result, weight_beats, weight_width)

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


def zero_group():
    return [[0] * 32 for _ in range(8)]


def zero_pixels(k_blocks=1):
    return [[0] * (32 * k_blocks) for _ in range(8)]


def random_pixels_for(rng, k_blocks):
    return [[rng.randint(-128, 127) for _ in range(32 * k_blocks)] for _ in range(8)]


# ---------------------------------------------------------------------------
# Typed-in example
# ---------------------------------------------------------------------------

def hand_job_inputs():
    group0 = zero_group()
    group0[0][0] = 3
    group0[0][1] = -2
    group0[1][5] = -128
    group0[7][31] = 127
    group1 = zero_group()
    group1[0] = [1] * 32
    group1[3][2] = -7

    pixels = zero_pixels()
    pixels[0][0] = 10
    pixels[0][1] = 20
    pixels[0][2] = 4
    pixels[0][5] = -3
    pixels[0][31] = -128
    pixels[1] = [1] * 32
    return [group0, group1], pixels


# Pixel 0 and 1, channel groups 0 and 1; pixels 2 to 7 are zero
HAND_RESULTS = [
    [-10, 384, 0, 0, 0, 0, 0, -16256],
    [-97, 0, 0, -28, 0, 0, 0, 0],
    [1, -128, 0, 0, 0, 0, 0, 127],
    [32, 0, 0, -7, 0, 0, 0, 0],
] + [[0] * 8] * 12


def run_hand_job(model):
    groups, pixels = hand_job_inputs()
    assert model.load(0, groups).widths == [8, 4]
    return model.start(Job(k_blocks=1, channel_groups=2), 1, [pixels])


def test_hand_job():
    outcome = run_hand_job(MxuModel())
    assert outcome.accepted
    assert [unpack_result(word) for word in outcome.words] == HAND_RESULTS
    assert outcome.last == [0] * 15 + [1]
    assert outcome.words[0] == (0xFFFF_C080 << 224) | (0x0000_0180 << 32) | 0xFFFF_FFF6
    assert outcome.ideal_cycles == 12
    assert outcome.stretched_cycles == 12


def test_broken_sign_plane_fails():
    # The variant weighs the sign plane positive; the typed-in check and the plane identity must both catch it
    broken = MxuModel(check_planes=False, sign_plane_negative=False)
    outcome = run_hand_job(broken)
    assert [unpack_result(word) for word in outcome.words] != HAND_RESULTS
    assert unpack_result(outcome.words[0])[0] == 3 * 10 - 2 * 20 + 256 * 20

    checked = MxuModel(sign_plane_negative=False)
    try:
        run_hand_job(checked)
    except AssertionError:
        return
    raise AssertionError("the plane identity did not catch a positive sign plane")


# ---------------------------------------------------------------------------
# Widths and planes
# ---------------------------------------------------------------------------

def test_width_edges():
    cases = {-128: 8, -1: 1, 0: 1, 1: 2, 127: 8, -64: 7, 63: 7, 64: 8, -65: 8, -2: 2, 2: 3, -3: 3}
    for value, width in cases.items():
        assert weight_width([value]) == width, value
        assert weight_width([0] * 255 + [value]) == width, value
    assert weight_width([-1, 0, -1]) == 1
    assert weight_width([-1, 1]) == 2


def test_planes_typed():
    # -3 at w = 3 is 101 and 5 at w = 4 is 0101
    group = zero_group()
    group[0][0] = -3
    group[0][1] = 2
    assert group_planes(group, 3) == [0b01, 0b10, 0b01]
    assert shift_accumulate([7, 0, 7]) == -21
    assert shift_accumulate([0, 7, 0, 7]) == 35
    assert shift_accumulate([5]) == -5
    assert shift_accumulate([7, 0, 7], sign_plane_negative=False) == 35


def test_plane_identity():
    rng = random.Random(5)
    model = MxuModel()
    for width in range(1, 9):
        for _ in range(4):
            low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
            group = [[rng.randint(low, high) for _ in range(32)] for _ in range(8)]
            group[rng.randrange(8)][rng.randrange(32)] = low
            group[rng.randrange(8)][rng.randrange(32)] = high
            model.load(0, [group])
            loaded = model.banks[0].groups[0]
            assert loaded.width == width
            inputs = [rng.choice([-128, 127, 0, rng.randint(-128, 127)]) for _ in range(32)]
            for column in range(8):
                expected = sum(weight * value for weight, value in zip(group[column], inputs))
                assert model._column(loaded, column, inputs) == expected


# ---------------------------------------------------------------------------
# Accumulation
# ---------------------------------------------------------------------------

def ones_bank(model, groups=2):
    model.load(0, [[[1] * 32 for _ in range(8)] for _ in range(groups)])


def test_chained_jobs():
    # Every K-block adds 32, and the final K-block leaves the accumulator as it was
    model = MxuModel()
    ones_bank(model)
    ones = [[1] * 64 for _ in range(8)]
    assert model.start(Job(2, 1, clear=True, drain=False), 1, [ones]).words == []
    assert model.accumulators[0][0][0] == 64
    drained = model.start(Job(1, 1, clear=False, drain=True), 1, [[row[:32] for row in ones]])
    assert unpack_result(drained.words[0]) == [96] * 8
    assert model.accumulators[0][0][0] == 64
    drained = model.start(Job(2, 1, clear=False, drain=True), 1, [ones])
    assert unpack_result(drained.words[7]) == [128] * 8
    assert drained.last == [0] * 7 + [1]


def test_saturation():
    assert saturate(INT32_MAX + 1) == INT32_MAX
    assert saturate(INT32_MIN - 1) == INT32_MIN
    assert saturate(-5) == -5

    # Pixel 0 gains 524,288 a K-block and pixel 1 loses 520,192
    model = MxuModel()
    model.load(0, [[[-128] * 32 for _ in range(8)]] * 2)
    pixels = zero_pixels(2)
    pixels[0] = [-128] * 64
    pixels[1] = [127] * 64
    model.start(Job(1, 1, clear=True, drain=False), 1, [[row[:32] for row in pixels]])
    for tile in range(8):
        for column in range(8):
            model.accumulators[tile][0][column] = INT32_MAX - 1000 if tile == 0 else INT32_MIN + 1000
    drained = model.start(Job(2, 1, clear=False, drain=True), 1, [pixels])
    assert unpack_result(drained.words[0]) == [INT32_MAX] * 8
    assert unpack_result(drained.words[1]) == [INT32_MIN] * 8
    assert unpack_result(drained.words[2]) == [INT32_MIN + 1000] * 8

    # A saturated sum comes back from the bound, not from the true sum
    model.load(1, [[[127] * 32 for _ in range(8)]])
    pixels = zero_pixels(1)
    pixels[0] = [-128] * 32
    for column in range(8):
        model.accumulators[0][0][column] = INT32_MAX
    drained = model.start(Job(1, 1, bank=1, clear=False, drain=True), 1, [pixels])
    assert unpack_result(drained.words[0]) == [INT32_MAX - 520192] * 8


def test_result_order():
    # Word t*C + c of a set, with res_last on each set's last word
    model = MxuModel()
    groups = []
    for index in range(3):
        group = zero_group()
        group[0][0] = index + 1
        groups.append(group)
    model.load(1, groups)
    sets = []
    for pixel_set in range(2):
        pixels = zero_pixels()
        for tile in range(8):
            pixels[tile][0] = 10 * pixel_set + tile
        sets.append(pixels)
    outcome = model.start(Job(1, 3, bank=1), 2, sets)
    firsts = [unpack_result(word)[0] for word in outcome.words]
    expected = [(10 * pixel_set + tile) * (group + 1)
                for pixel_set in range(2) for tile in range(8) for group in range(3)]
    assert firsts == expected
    assert outcome.last == ([0] * 23 + [1]) * 2


def test_undefined_accumulator():
    model = MxuModel()
    ones_bank(model)
    outcome = model.start(Job(1, 1, clear=False, drain=True), 1, [zero_pixels()])
    assert outcome.accepted and outcome.words == [None] * 8


# ---------------------------------------------------------------------------
# Stalls and cycle counts
# ---------------------------------------------------------------------------

def test_stall_table():
    # K, C, w and cycles per set of the specification's examples
    rows = [
        (8, 4, 8, 256), (8, 4, 2, 64), (8, 4, 1, 64), (8, 1, 2, 64),
        (2, 4, 8, 69), (1, 4, 8, 69), (1, 4, 2, 64),
    ]
    for k_blocks, channel_groups, width, cycles in rows:
        widths = [width] * (k_blocks * channel_groups)
        assert set_length(k_blocks, channel_groups, widths) == cycles, (k_blocks, channel_groups, width)


def test_job_cycles_typed():
    # K 8, C 4, w 1: first plane at 10, K-blocks of 8 cycles but the last, last
    # plane at 10 + 56 + 3 = 69, slots 75 to 106, last buffer write 117,
    # reads 118 to 149, last word 151
    assert job_cycles(8, 4, [1] * 32, 1) == JobCycles(151, 64, 151)
    assert job_cycles(8, 4, [1] * 32, 2) == JobCycles(151, 64, 215)

    # C 1 at w 2 and w 8: 10 + 56 + P - 1 + 6 + 7 + 11 + 8 + 2
    assert job_cycles(8, 1, [2] * 8, 2) == JobCycles(101, 64, 165)
    assert job_cycles(8, 1, [8] * 8, 2) == JobCycles(107, 64, 171)

    # Every K-block of 8 K-blocks at 2 channel groups of w 2 is stretched from 4 to 8
    assert job_cycles(8, 2, [2] * 16, 2) == JobCycles(119, 64, 183)

    # Stretched and full K-blocks of 5, 16, 2 and 8 planes: B = 8 + 16 + 8
    assert job_cycles(4, 2, [2, 3, 8, 8, 1, 1, 4, 4], 3) == JobCycles(99, 40, 179)

    # A stretched final K-block: the slots of 1 + 8 + 5 cycles end inside the
    # 16 cycles of the two stretched K-blocks, so no set waits
    assert job_cycles(2, 1, [1, 1], 4) == JobCycles(52, 16, 100)

    # Slots: the final K-block of 32 planes waits 32 + 37 cycles for the previous set's
    assert job_cycles(1, 4, [8] * 4, 2) == JobCycles(123, 69, 192)


def test_job_cycles_not_fixed():
    assert job_cycles(8, 4, [1] * 32, 1, drain=False) is None
    assert job_cycles(1, 4, [2] * 4, 1) == JobCycles(99, 45, 99)
    assert job_cycles(1, 4, [2] * 4, 2) is None
    assert job_cycles(3, 3, [1] * 9, 2) is None
    try:
        job_cycles(2, 2, [1, 1, 1], 1)
    except ValueError:
        return
    raise AssertionError("a width list of the wrong length was taken")


def test_cycle_word_off_by_one_fails():
    for kind in (OP_CYCLES, OP_SET_CYCLES):
        with tempfile.TemporaryDirectory() as folder:
            assert make_cases.main(["--out", folder, "cycles"]) == 0
            ops_path = Path(folder) / "cycles" / "ops.hex"
            lines = ops_path.read_text().splitlines()
            index = next(number for number, line in enumerate(lines)
                         if not line.startswith("//") and int(line, 16) & OP_KIND_MASK == kind)
            lines[index] = f"{int(lines[index], 16) + 1:08x}"
            ops_path.write_text("\n".join(lines) + "\n")
            try:
                replay_case(Path(folder) / "cycles")
            except ValueError as error:
                assert "cycle words" in str(error)
                continue
            raise AssertionError(f"a count word one cycle off was taken ({kind:08x})")


# ---------------------------------------------------------------------------
# Refusals and register view
# ---------------------------------------------------------------------------

def test_refusals():
    model = MxuModel()
    pixels = zero_pixels()
    assert not model.start(Job(1, 1), 1, [pixels]).accepted
    assert not model.load(0, []).accepted
    assert not model.load(0, [zero_group()] * 33).accepted
    assert model.bank_groups_register() == 0

    ones_bank(model, groups=3)
    assert model.status_register() == 0b0100
    assert model.bank_groups_register() == 3
    assert model.widths(0) == [2, 2, 2]
    refused = [
        (Job(1, 1), 0),
        (Job(1, 1, clear=False), 2),
        (Job(1, 1, drain=False), 2),
        (Job(1, 1, bank=1), 1),
        (Job(2, 2), 1),
        (Job(4, 1), 1),
    ]
    for job, pixel_sets in refused:
        outcome = model.start(job, pixel_sets, [zero_pixels(job.k_blocks)] * pixel_sets)
        assert not outcome.accepted and outcome.reason
        assert model.accumulators[0][0][0] is None
    assert model.start(Job(3, 1, clear=True, drain=False), 1, [zero_pixels(3)]).accepted

    model.register_reset()
    assert model.status_register() == 0
    assert not model.start(Job(1, 1), 1, [pixels]).accepted
    ones_bank(model)
    model.engine_reset()
    assert model.bank_groups_register() == 0
    assert model.accumulators[0][0][0] is None


def test_job_register():
    job = Job(k_blocks=8, channel_groups=4, bank=1, clear=True, drain=False)
    assert job.register == 0x1137
    assert Job.from_register(0x1137) == job
    assert Job(1, 1).register == 0x3000


# ---------------------------------------------------------------------------
# Port words and case files
# ---------------------------------------------------------------------------

def test_beats():
    group = zero_group()
    group[0] = list(range(16)) + [-1] * 16
    group[7][31] = -128
    beats = weight_beats(group)
    assert len(beats) == 16
    assert beats[0] == 0x0F0E0D0C_0B0A0908_07060504_03020100
    assert beats[1] == (1 << 128) - 1
    assert beats[15] == 0x80 << 120
    assert group_from_beats(beats) == group

    pixels = [[2 * tile] * 32 + [2 * tile + 1] * 32 for tile in range(8)]
    words = activation_beats(pixels, 2)
    assert words[3] == int("03" * 32, 16)
    assert pixels_from_beats(words, 2) == pixels
    assert pack_result([-1] + [0] * 7) == 0xFFFF_FFFF


def test_load_beats_match_load():
    rng = random.Random(9)
    groups = [make_cases.exact_group(rng, width) for width in (1, 4, 8)]
    direct = MxuModel()
    direct.load(0, groups)
    from_beats = MxuModel()
    from_beats.load_beats(0, [beat for group in groups for beat in weight_beats(group)])
    assert [group.planes for group in direct.banks[0].groups] == [group.planes for group in from_beats.banks[0].groups]
    assert from_beats.widths(0) == [1, 4, 8]


def test_full_width_load():
    rng = random.Random(13)
    widths = list(range(1, 9))
    groups = [make_cases.exact_group(rng, width) for width in widths]
    pixels = random_pixels_for(rng, 4)
    job = Job(k_blocks=4, channel_groups=2)

    detected = MxuModel()
    assert detected.load(0, groups).widths == widths
    assert not detected.full_width(0)
    expected = detected.start(job, 1, [pixels])

    full = MxuModel()
    assert full.load(0, groups, full_width=True).widths == [8] * 8
    assert full.full_width(0)
    outcome = full.start(job, 1, [pixels])

    # Same words, eight planes a group, the upper planes copies of the sign
    assert outcome.words == expected.words
    assert outcome.ideal_cycles == 64 and outcome.stretched_cycles == 64
    assert outcome.timing == job_cycles(4, 2, [8] * 8, 1)
    assert outcome.timing != expected.timing
    for width, group in zip(widths, full.banks[0].groups):
        assert group.planes == group_planes(group.weights, 8)
        assert group.planes[:8 - width + 1] == [group.planes[0]] * (8 - width + 1)
        assert group.planes[8 - width:] == group_planes(group.weights, width)

    # The next load of the bank sets the widths anew, the other bank keeps its own
    assert full.load(1, groups).widths == widths
    assert full.widths(0) == [8] * 8 and full.widths(1) == widths
    assert full.load(0, groups).widths == widths and not full.full_width(0)
    full.register_reset()
    assert not full.full_width(0) and not full.full_width(1)


def test_full_width_op_word():
    rng = random.Random(17)
    groups = [make_cases.exact_group(rng, width) for width in (2, 5)]
    beats = [beat for group in groups for beat in weight_beats(group)]
    model = MxuModel()
    assert model.load_beats(1, beats, full_width=True).widths == [8, 8]
    with tempfile.TemporaryDirectory() as folder:
        assert make_cases.main(["--out", folder, "full_width"]) == 0
        ops = read_hex(Path(folder) / "full_width" / "ops.hex")
        loads = [op for op in ops if op & OP_KIND_MASK == make_cases.OP_LOAD]
        assert [bool(op & LOAD_FULL_WIDTH) for op in loads] == [True, False, True, True, False]
        run = replay_case(Path(folder) / "full_width")
        assert run.words == read_hex(Path(folder) / "full_width" / "results.hex")
        assert run.timed_jobs == run.jobs


def test_case_files_round_trip():
    with tempfile.TemporaryDirectory() as folder:
        assert make_cases.main(["--out", folder, "small", "carry"]) == 0
        run = replay_case(Path(folder) / "carry")
        assert run.words == read_hex(Path(folder) / "carry" / "results.hex")
        header = (Path(folder) / "small" / "ops.hex").read_text().splitlines()[0]
        assert header.startswith("// generated by model/make_cases.py")


def test_committed_cases():
    folders = sorted(path for path in CASES_FOLDER.iterdir() if (path / "ops.hex").exists())
    assert folders, "no committed test cases"
    for folder in folders:
        run = replay_case(folder)
        assert run.words == read_hex(folder / "results.hex"), folder.name
        assert run.last == read_hex(folder / "last.hex"), folder.name


# ---------------------------------------------------------------------------
# Plain runner
# ---------------------------------------------------------------------------

if __name__ == "__main__":
    tests = [function for name, function in list(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
