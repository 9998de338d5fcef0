import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bipred_model as model  # noqa: E402

TAP_SIGNS = [-1, 1, -1, 1, 1, -1, 1, -1]


def ramp_region(seed=7):
    values = (np.arange(model.FOOTPRINT * model.FOOTPRINT, dtype=np.int64) * 7919 + seed) % 1024
    return values.reshape(model.FOOTPRINT, model.FOOTPRINT)


def extreme_region(inverse=False):
    signs = np.array(TAP_SIGNS * 3, dtype=np.int64)[:model.FOOTPRINT]
    positive = np.outer(signs, signs) > 0
    if inverse:
        positive = ~positive
    return np.where(positive, 1023, 0)


def flat_evaluator(value=500, cost_limit=model.COST_LIMIT_RESET, control=model.CONTROL_RESET):
    evaluator = model.Evaluator(cost_limit, control)
    for window in evaluator.windows:
        window[:, :] = value
    return evaluator, np.full((16, 16), value, dtype=np.int64)


def unit(l0, l1, merge_rate=100, amvp_rate=100, l0_indices=(0, 0), l1_indices=(0, 0)):
    cu = model.CodingUnit(0, 0, 40, 24, list(l0), list(l1))
    cu.merge_rate = merge_rate
    cu.amvp_rate = amvp_rate
    cu.l0_indices = l0_indices
    cu.l1_indices = l1_indices
    return cu


# filter

def test_phases_sum_to_64():
    for phase in range(16):
        assert int(model.LUMA_FILTER[phase].sum()) == 64, phase


def test_phase_zero_is_identity():
    region = ramp_region()
    p = model.interpolate(region, 0, 0)
    assert np.array_equal(p, 16 * region[3:19, 3:19])


def test_single_direction_matches_one_stage():
    region = ramp_region(3)
    for phase in range(1, 16):
        taps = model.LUMA_FILTER[phase]
        horizontal = sum(taps[t] * region[3:19, t:t + 16] for t in range(8)) >> 2
        vertical = sum(taps[t] * region[t:t + 16, 3:19] for t in range(8)) >> 2
        assert np.array_equal(model.interpolate(region, phase, 0), horizontal)
        assert np.array_equal(model.interpolate(region, 0, phase), vertical)


def test_extreme_samples():
    assert model.interpolate(extreme_region(), 8, 8)[0, 0] == 33247
    assert model.interpolate(extreme_region(), 7, 8)[0, 0] == 32799
    assert model.interpolate(extreme_region(inverse=True), 8, 8)[0, 0] == -16880


def test_extreme_bounds_over_all_phases():
    highest = lowest = 0
    for fx in range(16):
        positive = int(model.LUMA_FILTER[fx][model.LUMA_FILTER[fx] > 0].sum())
        negative = int(model.LUMA_FILTER[fx][model.LUMA_FILTER[fx] < 0].sum())
        h_high = (positive * 1023) >> 2
        h_low = (negative * 1023) >> 2
        for fy in range(16):
            up = int(model.LUMA_FILTER[fy][model.LUMA_FILTER[fy] > 0].sum())
            down = int(model.LUMA_FILTER[fy][model.LUMA_FILTER[fy] < 0].sum())
            highest = max(highest, (up * h_high + down * h_low) >> 6)
            lowest = min(lowest, (up * h_low + down * h_high) >> 6)
    assert (highest, lowest) == (33247, -16880)


# bi-average

def test_bi_average_clips_the_extremes():
    high = np.array([33247 - 8192])
    low = np.array([-16880 - 8192])
    assert model.bi_average(high, high)[0] == 1023
    assert model.bi_average(low, low)[0] == 0
    assert model.bi_average(high, low)[0] == (33247 - 16880 + 16) >> 5


def test_bi_average_rounding():
    for p0, p1 in [(16 * 500, 16 * 500), (8000, 8015), (8000, 8016), (8000, 8017), (0, 15), (0, 16), (-16, 0)]:
        expected = min(max((p0 + p1 + 16) >> 5, 0), 1023)
        assert model.bi_average(np.array([p0 - 8192]), np.array([p1 - 8192]))[0] == expected


# satd

def test_satd_simple_residuals():
    assert model.satd4x4(np.zeros((4, 4))) == 0
    assert model.satd4x4(np.full((4, 4), 5)) == 40
    impulse = np.zeros((4, 4), dtype=np.int64)
    impulse[2, 1] = -3
    assert model.satd4x4(impulse) == 24
    impulse[2, 1] = 1
    assert model.satd4x4(impulse) == 8
    assert model.satd4x4(np.full((4, 4), 1023)) == 8184
    checker = np.array([[1, -1, 1, -1], [-1, 1, -1, 1]] * 2)
    assert model.satd4x4(checker) == 8


def test_satd_bound():
    worst = np.array([[1023, -1023, 1023, -1023], [1023, 1023, -1023, -1023]] * 2)
    assert model.satd4x4(worst) < 2 ** 15


# vectors

def test_pairwise_rounds_towards_zero():
    assert model.average_component(-37, -22) == -29
    assert model.average_component(-13, -2) == -7
    assert model.average_component(-1, 0) == 0
    assert model.average_component(-4, 0) == -2
    assert model.average_component(15, 0) == 7
    assert model.average_component(1, 0) == 0
    vectors = [((-37, -5), 0), ((-22, -10), 0)]
    assert model.pairwise_average(vectors, (0, 1)) == (-29, -7)
    assert model.pairwise_average(vectors, (1, 1)) == (-22, -10)


def test_inside_limits():
    assert model.inside((-37 * 16, -21 * 16))
    assert model.inside((36 * 16 + 15, 20 * 16 + 15))
    assert not model.inside((-37 * 16 - 1, 0))
    assert not model.inside((37 * 16, 0))
    assert not model.inside((0, -21 * 16 - 1))
    assert not model.inside((0, 21 * 16))


# ranking

def test_ties_go_to_the_lower_pair():
    evaluator, original = flat_evaluator(control=0)
    cu = unit([((0, 0), 30), ((16, 0), 30), ((32, 0), 10)], [((0, 0), 25), ((0, 16), 25)], merge_rate=55)
    outcome = evaluator.evaluate(cu, original)
    assert [pair for _, pair in outcome.ranked] == [8, 9, 0]
    assert outcome.ranked[0][0] == 35
    assert outcome.ranked[2][0] == 55


def test_cost_limit_is_inclusive():
    evaluator, original = flat_evaluator(cost_limit=55, control=0)
    cu = unit([((0, 0), 30), ((16, 0), 31)], [((0, 0), 25)], merge_rate=56)
    outcome = evaluator.evaluate(cu, original)
    assert outcome.ranked == [(55, 0)]
    fields = [model.unpack_beat(beat) for beat in outcome.beats]
    assert [f["valid"] for f in fields] == [1, 0, 0]
    assert fields[1]["cost"] == 0 and fields[1]["pair"] == 0 and fields[1]["base"] == 0 and fields[2]["rank"] == 2


def test_refinement_rates_and_skips():
    evaluator, original = flat_evaluator()
    corner = (36 * 16 + 13, 20 * 16 + 14)
    l1 = [(corner, 5)] + [((corner[0] + dx, corner[1] + dy), 50) for dx, dy in ((-4, -4), (0, -4), (-4, 0))]
    outcome = evaluator.evaluate(unit([((0, 0), 7)], l1, l0_indices=(0, 3)), original)
    assert sorted(outcome.costs) == [0, 1, 2, 3]

    evaluator, original = flat_evaluator()
    cu = unit([((16, 16), 10), ((16, 16), 14)], [((0, 0), 10), ((8, 0), 25)], merge_rate=80, amvp_rate=3,
              l0_indices=(0, 1), l1_indices=(0, 1))
    outcome = evaluator.evaluate(cu, original)
    assert outcome.winner == 0
    assert model.REFINE_BASE + 4 not in outcome.costs
    assert all(outcome.costs[model.REFINE_BASE + k] == 20 for k in (0, 1, 2, 3, 5, 6, 7))

    evaluator, original = flat_evaluator()
    cu = unit([((0, 0), 30), ((32, 0), 30), ((16, 0), 30)], [((0, 0), 30), ((0, 32), 30), ((0, 16), 30)],
              merge_rate=20, amvp_rate=3, l0_indices=(0, 1), l1_indices=(0, 1))
    outcome = evaluator.evaluate(cu, original)
    assert outcome.winner == 16
    assert outcome.costs[10] == 60 and outcome.costs[16] == 20
    assert outcome.ranked == [(3, 17), (3, 18), (3, 19)]


# status counters

def test_refine_wins_counts_rank_zero_only():
    l0 = [((0, 0), 30), ((32, 0), 30), ((16, 0), 30)]
    l1 = [((0, 0), 30), ((0, 32), 30), ((0, 16), 30)]
    outside = [((40 * 16, 0), 10)]

    evaluator, original = flat_evaluator()
    outcome = evaluator.evaluate(unit(l0, l1, 20, 3, (0, 1), (0, 1)), original)
    assert outcome.ranked[0] == (3, 17)
    outcome = evaluator.evaluate(unit(l0, l1, 20, 40, (0, 1), (0, 1)), original)
    assert outcome.ranked == [(20, 16), (40, 17), (40, 18)]
    outcome = evaluator.evaluate(unit(l0, l1, 20, 90, (0, 1), (0, 1)), original)
    assert outcome.ranked[0] == (20, 16)
    outcome = evaluator.evaluate(unit(outside, outside), original)
    assert outcome.ranked == []
    assert evaluator.counters()["REFINE_WINS"] == 1
    assert evaluator.counters()["CU_COUNT"] == 4

    evaluator, original = flat_evaluator(control=0)
    outcome = evaluator.evaluate(unit(l0, l1, 20, 3, (0, 1), (0, 1)), original)
    assert outcome.ranked[0] == (20, 16)
    assert evaluator.counters()["REFINE_WINS"] == 0


def test_refine_wins_wraps():
    evaluator, original = flat_evaluator()
    evaluator.refine_wins = 2 ** 32 - 1
    cu = unit([((0, 0), 30), ((32, 0), 30)], [((0, 0), 30), ((0, 32), 30)], 20, 3, (0, 1), (0, 1))
    outcome = evaluator.evaluate(cu, original)
    assert outcome.ranked[0][1] >= model.REFINE_BASE
    assert evaluator.counters()["REFINE_WINS"] == 0


def test_fifth_vector_is_dropped():
    words = [model.pack_header(0, 0, 40, 24)]
    words += [model.pack_vector(model.KIND_L0, (16 * k, 0), k) for k in range(5)]
    words += [model.pack_vector(model.KIND_L1, (-3, -5), 0xFFFF)]
    words += [model.pack_pairwise(1, 2, 3, 2, 0, 0)]
    (cu,) = model.parse_descriptors(words)
    assert len(cu.l0) == 4 and cu.drops == 1
    assert cu.l1 == [((-3, -5), 0xFFFF)]
    assert (cu.merge_rate, cu.amvp_rate, cu.l0_indices, cu.l1_indices) == (1, 2, (3, 2), (0, 0))


def test_beat_layout():
    beat = model.pack_beat(0xABCDEF, 24, 16, 2, 1, 300)
    assert beat == 0xABCDEF | (24 << 24) | (16 << 29) | (2 << 34) | (1 << 36) | (44 << 37)
    assert beat >> 45 == 0


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} tests passed")
