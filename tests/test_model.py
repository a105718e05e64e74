#!/usr/bin/env python3
"""Checks of the reference model against examples worked by hand from the specification."""

import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import dpr_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent / "cases"
CASE_NAMES = ("workload", "stalls", "narrow", "shift", "clip", "malformed", "config", "reset", "random", "edges",
              "update_reset")


def expect(actual, expected, what):
    if np.any(np.asarray(actual) != np.asarray(expected)):
        raise AssertionError(f"{what}: got {actual}, expected {expected}")


def test_chain_fields():
    config = model.Config(enable=1, repair=0, bayer=2, width_q=100, height=300, clip_level=0xABC,
                          cost_shift=5, rec_weight=9, conf_shift=6,
                          black=tuple(range(1, 9)), gain=tuple(range(0x101, 0x109)))
    word = config.to_chain()
    expect(word & 0xFFF, 0, "status bits")
    expect((word >> 12) & 1, 1, "enable")
    expect((word >> 13) & 1, 0, "repair")
    expect((word >> 14) & 3, 2, "bayer")
    expect((word >> 16) & 0x1FF, 100, "width_q")
    expect((word >> 25) & 0x1FFF, 300, "height")
    expect((word >> 38) & 0xFFF, 0xABC, "clip_level")
    expect((word >> 50) & 7, 5, "cost_shift")
    expect((word >> 53) & 15, 9, "rec_weight")
    expect((word >> 57) & 7, 6, "conf_shift")
    expect((word >> (60 + 12 * 5)) & 0xFFF, 6, "black[5]")
    expect((word >> (156 + 12 * 7)) & 0xFFF, 0x108, "gain[7]")
    expect(word >> 252, 0, "chain length")
    expect(model.Config.from_chain(word | 0xFFF), config, "chain round trip")


def test_defaults_and_clamps():
    config = model.Config()
    expect((config.enable, config.repair, config.width, config.rows), (0, 1, 1024, 16), "defaults")
    expect((config.clip_level, config.cost_shift, config.weight, config.conf_shift), (4095, 3, 4, 4), "defaults")
    clamped = model.Config(width_q=8, height=2, rec_weight=13)
    expect((clamped.width, clamped.rows, clamped.weight), (64, 4, 8), "low clamps")
    expect(model.Config(width_q=300).width, 1024, "width_q above 256")
    expect(clamped.width_q, 8, "chain keeps the value shifted in")


def test_front_end_saturation():
    # half i = 7 is the right half of position 3 (odd row, odd column)
    black = (0,) * 7 + (100,)
    gain = (128,) * 7 + (1024,)
    config = model.Config(black=black, gain=gain, clip_level=4000)
    halves = np.zeros((2, 2, 2), dtype=np.int64)
    halves[1, 1] = (3, 5000)
    halves[0, 0] = (1, 50)
    out, clip = model.front_end(config, halves)
    # (5000 - 100) * 1024 = 19600 after the shift, saturated to 4095
    expect(out[1, 1], (2, 4095), "saturation and rounding (3 * 0.5 + 0.5 -> 2)")
    expect(clip[1, 1], (False, True), "clip flags")
    expect(out[0, 0], (1, 25), "rounding of 0.5 and 25")

    config = model.Config(black=(100,) * 8)
    halves = np.full((2, 2, 2), 60)
    expect(model.front_end(config, halves)[0], np.zeros((2, 2, 2)), "black level floor")


def test_cost_recursion_box():
    luma_left = np.array([[1000, 1000, 1000, 1000]])
    luma_right = np.array([[1000, 1080, 1400, 900]])
    costs = model.cost(luma_left, luma_right, 3, candidates=12)
    # lane +1 at pair 0 compares with pair 1: 80 >> 3 = 10
    expect(costs[0, 7, 0], 10, "cost of lane +1")
    # lane +2 at pair 3 clamps to pair 3: 100 >> 3 = 12
    expect(costs[0, 8, 3], 12, "clamped cost")
    # 400 >> 0 saturates at 255
    expect(model.cost(luma_left, luma_right, 0, candidates=12)[0, 8, 0], 255, "cost saturation")

    previous_and_new = np.array([[[100]], [[20]]])
    expect(model.recursion(previous_and_new, 4)[1], [[60]], "recursion (400 + 80 + 4) >> 3")
    expect(model.recursion(previous_and_new, 8)[1], [[20]], "recursion at k = 8")
    expect(model.recursion(previous_and_new, 0)[1], [[100]], "recursion at k = 0")

    filtered = np.array([[[1, 2, 4, 8, 16, 32, 64, 128, 0, 0]]])
    sums = model.box(filtered)
    expect(sums[0, 0, 0], 4 * 1 + 2 + 4 + 8, "box at pair 0")
    expect(sums[0, 0, 4], 2 + 4 + 8 + 16 + 32 + 64 + 128, "box inside the row")
    expect(sums[0, 0, 9], 64 + 128 + 5 * 0, "box at the last pair")


def refine(a, b, c, lane=5, candidates=16, conf_shift=4):
    sums = np.full((1, candidates, 1), 2000)
    sums[0, lane - 1:lane + 2, 0] = (a, b, c)
    d0 = model.argmin(sums, candidates)
    q, conf = model.refinement(sums, d0, conf_shift, candidates)
    return int(d0[0, 0]), int(q[0, 0]), int(conf[0, 0])


def test_refinement():
    # vertex at +10 / 60 pair, 0.67 quarter, rounds to +1
    expect(refine(120, 100, 110), (-3, 1, 1), "refinement a=120 b=100 c=110")
    # vertex at half a pair towards d0+1, two quarters; the tie goes to the lower lane
    expect(refine(200, 100, 100), (-3, 2, 6), "refinement a=200 b=c=100")
    # vertex at -0.5 quarter, a half rounded towards d0
    expect(refine(103, 100, 105, conf_shift=0), (-3, 0, 8), "refinement halfway")
    expect(refine(105, 100, 103, conf_shift=0), (-3, 0, 8), "refinement halfway, other side")
    expect(refine(110, 100, 200, conf_shift=3), (-3, -2, 13), "refinement -2")
    expect(refine(900, 100, 900, conf_shift=0), (-3, 0, 15), "confidence saturation")
    # minimum on the first lane
    expect(refine(5, 10, 40, lane=1), (-8, 0, 0), "first lane")
    expect(refine(40, 10, 5, lane=14), (7, 0, 0), "last lane")


def merge_row(left, right, clip_left, clip_right, disp, conf, repair=1):
    width = len(left)
    out = np.stack([left, right], axis=-1)[None]
    clip = np.stack([clip_left, clip_right], axis=-1)[None]
    disp = np.full((1, width // 2), disp)
    conf = np.full((1, width // 2), conf)
    return model.merge(model.Config(repair=repair), out, clip, disp, conf)[0][0]


def test_merge_pair_shift_example():
    # +4 pairs: disp 16, o 4, left at pixel 100 from R(104), right from L(96)
    width = 128
    left = np.arange(width) * 10 + 7
    right = np.arange(width) * 10 + 3
    no_clip = np.zeros(width, dtype=bool)
    one = no_clip.copy()
    one[100] = True

    merged = merge_row(left, right, one, no_clip, 16, 15)
    # R(100) + ((15 * R(104) + 1 * L(100) + 8) >> 4) = 1003 + ((15 * 1043 + 1007 + 8) >> 4)
    expect(merged[100], 1003 + 1041, "left half rebuilt from R(104)")
    expect(merged[99], left[99] + right[99], "unclipped pixel")

    merged = merge_row(left, right, no_clip, one, 16, 15)
    # L(100) + ((15 * L(96) + R(100) + 8) >> 4) = 1007 + ((15 * 967 + 1003 + 8) >> 4)
    expect(merged[100], 1007 + 969, "right half rebuilt from L(96)")

    expect(merge_row(left, right, one, one, 16, 15)[100], left[100] + right[100], "both halves clip")
    expect(merge_row(left, right, one, no_clip, 16, 15, repair=0)[100], left[100] + right[100], "repair off")
    expect(merge_row(left, right, one, no_clip, 16, 0)[100], right[100] + left[100], "confidence 0")


def test_merge_odd_offsets_and_mirror():
    width = 64
    left = (np.arange(width) ** 2) % 997
    right = (np.arange(width) * 37) % 1013
    no_clip = np.zeros(width, dtype=bool)
    at = {x: no_clip.copy() for x in (0, 10, 63)}
    for x in at:
        at[x][x] = True

    # disp 12 gives o = 14 >> 2 = 3, odd: average of R(12) and R(14)
    e = (right[12] + right[14] + 1) >> 1
    expect(merge_row(left, right, at[10], no_clip, 12, 8)[10],
           right[10] + ((8 * e + 8 * left[10] + 8) >> 4), "odd offset +3")

    # disp -30 gives o = -28 >> 2 = -7; left at pixel 0 from R(-8) and R(-6), mirrored to R(8) and R(6)
    e = (right[8] + right[6] + 1) >> 1
    expect(merge_row(left, right, at[0], no_clip, -30, 16 - 1)[0],
           right[0] + ((15 * e + 1 * left[0] + 8) >> 4), "odd offset at the left edge")

    # disp -10 gives o = -8 >> 2 = -2; right at pixel 63 from L(65), mirrored to L(61)
    expect(merge_row(left, right, no_clip, at[63], -10, 4)[63],
           left[63] + ((4 * left[61] + 12 * right[63] + 8) >> 4), "even offset at the right edge")

    # disp -1 gives o = 1 >> 2 = 0 and disp -3 gives o = -1 >> 2 = -1
    expect(merge_row(left, right, at[10], no_clip, -1, 15)[10],
           right[10] + ((15 * right[10] + left[10] + 8) >> 4), "offset 0")
    e = (right[8] + right[10] + 1) >> 1
    expect(merge_row(left, right, at[10], no_clip, -3, 15)[10],
           right[10] + ((15 * e + left[10] + 8) >> 4), "offset -1")


def test_demosaic():
    merged = np.full((9, 9), 500)
    expect(model.demosaic(merged, 0)[4, 4], (1000, 1000, 1000), "flat field")

    # red site at (4, 4) of bayer 0, horizontal gradient smaller, negative green clamped to 0
    merged = np.zeros((9, 9), dtype=np.int64)
    merged[4, 4] = 100
    merged[4, 2] = merged[4, 6] = 8000
    merged[5, 4] = 4000
    merged[2, 4] = merged[6, 4] = 8000
    merged[3, 3], merged[3, 5], merged[5, 3], merged[5, 5] = 1, 2, 3, 4
    # gh = 0 + 15800, gv = 4000 + 15800, Gh = 0 + (-15800 >> 1) = -7900
    expect(model.demosaic(merged, 0)[4, 4], (200, 0, 5), "red site, clamped green")
    # the same site is blue in bayer 3
    expect(model.demosaic(merged, 3)[4, 4], (5, 0, 200), "blue site")

    merged = np.zeros((9, 9), dtype=np.int64)
    merged[4, 4] = 10
    merged[4, 3], merged[4, 5], merged[4, 2], merged[4, 6] = 100, 200, 21, 0
    merged[3, 4], merged[5, 4], merged[2, 4], merged[6, 4] = 150, 151, 0, 21
    # gh = 100 + |20 - 21| = 101, gv = 1 + |20 - 21| = 2, so gv wins: G = Gv = 300
    expect(model.demosaic(merged, 0)[4, 4, 1], 300, "vertical green")
    # gh = gv = 101, Gh = 300 + (-1 >> 1) = 299, Gv = 301 + (-2 >> 1) = 300, G = (599 + 1) >> 1
    merged[3, 4], merged[5, 4], merged[6, 4] = 101, 200, 22
    expect(model.demosaic(merged, 0)[4, 4, 1], 300, "equal gradients averaged")

    # green site of bayer 0 in an even row: red to the sides, blue above and below
    merged = np.zeros((9, 9), dtype=np.int64)
    merged[4, 5], merged[4, 4], merged[4, 6], merged[3, 5], merged[5, 5] = 1000, 10, 20, 30, 40
    expect(model.demosaic(merged, 0)[4, 5], (30, 2000, 70), "green site")

    # rows mirror at the bottom edge: row 9 reads row 7 and row 10 reads row 6
    merged = np.arange(8 * 6).reshape(8, 6) * 10
    rgb = model.demosaic(merged, 1)
    # (7, 1) is position 3 of bayer 1, green with red above and below, and row 8 reads row 6
    expect(rgb[7, 1], (2 * merged[6, 1], 2 * merged[7, 1], merged[7, 0] + merged[7, 2]), "bottom row mirror")


def test_output_beats():
    disp = np.array([[-32, 30], [5, -1]])
    conf = np.array([[0, 15], [3, 9]])
    beats = model.dmap_beats(disp, conf)
    expect([b[0] for b in beats], [0x0FE0, 0xF01E, 0x3005, 0x9FFF], "disparity fields")
    expect([(b[1], b[2]) for b in beats], [(1, 0), (0, 1), (0, 0), (0, 1)], "tuser and tlast")

    rgb = np.array([[[1, 2, 3], [4, 5, 6]]])
    expect(model.rgb_beats(rgb)[0][0], 0x0006_0005_0004_0003_0002_0001, "RGB lanes")


def test_stream_rules():
    config = model.Config(enable=1, width_q=16, height=4)
    rng = np.random.default_rng(1)
    first = rng.integers(0, 5000, (4, 64, 2))
    second = rng.integers(0, 5000, (4, 64, 2))
    expected_first = model.process_frame(config, first)
    expected_second = model.process_frame(config, second)

    junk = [(12345, 0, 1)] * 5
    beats = junk + model.frame_beats(first) + junk + model.frame_beats(second)
    results = model.run_stream([config, config], beats)
    expect([r.flags for r in results], [0, 0], "clean frames")
    expect(results[0].rgb == expected_first.rgb and results[1].dmap == expected_second.dmap, True,
           "dropped beats")

    # early tuser after 40 beats: the rest is zero fill and the tuser beat starts the next frame
    beats = model.frame_beats(first)[:40] + model.frame_beats(second)
    results = model.run_stream([config, config], beats)
    filled = first.copy()
    filled.reshape(-1, 2)[80:] = 0
    expect([r.flags for r in results], [model.ERR_TUSER, 0], "early tuser flags")
    expect(results[0].rgb == model.process_frame(config, filled).rgb, True, "zero fill")
    expect(results[1].rgb == expected_second.rgb, True, "frame after an early tuser")

    # misplaced and missing tlast only flag
    beats = model.frame_beats(first)
    beats[3] = (beats[3][0], 0, 1)
    beats[63] = (beats[63][0], 0, 0)
    results = model.run_stream([config], beats)
    expect(results[0].flags, model.ERR_TLAST, "tlast flag")
    expect(results[0].rgb == expected_first.rgb, True, "counting from the configuration")


def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def split_beat(word, data_bits):
    return (word & ((1 << data_bits) - 1), (word >> data_bits) & 1, (word >> (data_bits + 1)) & 1)


def test_case_files():
    # the committed cases must match the model as it stands
    for name in CASE_NAMES:
        folder = CASES / name
        configs = [model.Config.from_chain(word) for word in read_hex(folder / "config.hex")]
        counts = read_hex(folder / "counts.hex")
        beats = [split_beat(word, 64) for word in read_hex(folder / "input.hex")]
        results = model.run_stream(configs, beats)

        expect(len(counts), len(configs), f"{name}: counts.hex lines")
        expect(sum((c >> 64) & 0xFFFFFFFF for c in counts), len(beats), f"{name}: input beats")
        for k, (count, result) in enumerate(zip(counts, results)):
            expect(count >> 96, result.flags, f"{name} frame {k}: flags")
            expect(((count >> 32) & 0xFFFFFFFF, count & 0xFFFFFFFF), (len(result.rgb), len(result.dmap)),
                   f"{name} frame {k}: output beats")
        rgb = [split_beat(word, 96) for word in read_hex(folder / "rgb.hex")]
        dmap = [split_beat(word, 16) for word in read_hex(folder / "dmap.hex")]
        expect(len(results), len(configs), f"{name}: frames started")
        expect(rgb == [beat for r in results for beat in r.rgb], True, f"{name}: rgb.hex")
        expect(dmap == [beat for r in results for beat in r.dmap], True, f"{name}: dmap.hex")


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
