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


# ring registers

def pending_after(last_edge, **events):
    return [int(request or pending) for request, pending in model.limit_transfer(last_edge, **events)]


def test_id_carries_the_revision():
    assert model.id_value(6) == 0x42500206
    assert model.id_value(4) == 0x42500204
    assert (model.id_value(6) >> 8) & 0xFF == 0x02
    assert model.id_value(6, revision=0x01) == 0x42500106


def test_control_bit_31_is_read_only():
    assert model.control_written(0x80000000) == 0
    assert model.control_written(0xFFFFFFFE) == 0
    assert model.control_written(0x80000001) == 1
    assert model.control_value(1, 1) == 0x80000001
    assert model.control_value(0, 0) == 0


def test_single_write():
    # byte 5 on E: the bit stands after E, E + 1 and E + 2 and falls on E + 3
    e = 10
    bits = pending_after(e + 8, limit_writes=[e])
    assert bits[:e] == [0] * e
    assert bits[e:e + 9] == [1, 1, 1, 0, 0, 0, 0, 0, 0]
    for byte2, expected in [(e, 0), (e + 1, 1), (e + 2, 1), (e + 3, 1), (e + 4, 0), (e + 9, 0)]:
        assert model.limits_pending(byte2, limit_writes=[e]) == expected, byte2


def test_read_right_after_a_write():
    e = model.header_to_byte5(4)
    # header on E + 1: byte 2 on E + 3 returns 1; one idle byte between: 0
    assert model.limits_pending(model.header_to_byte2(e + 1), limit_writes=[e]) == 1
    assert model.limits_pending(model.header_to_byte2(e + 2), limit_writes=[e]) == 0


def test_writes_back_to_back():
    # the second write's byte 5 on E + 6 starts at once, as a single write
    e = 10
    both = pending_after(e + 14, limit_writes=[e, e + 6])
    second = pending_after(e + 14, limit_writes=[e + 6])
    assert both[e:e + 15] == [1, 1, 1, 0, 0, 0, 1, 1, 1, 0, 0, 0, 0, 0, 0]
    assert both[e + 6:] == second[e + 6:]
    history = model.limit_transfer(e + 14, limit_writes=[e, e + 6])
    assert not any(pending for _, pending in history)


def test_fetch_after_core_reset():
    # request rises on R3, reads whose byte 2 arrives on R4, R5, R6 return 1
    r1 = 10
    expected = {r1 + 2: 0, r1 + 3: 1, r1 + 4: 1, r1 + 5: 1, r1 + 6: 0, r1 + 12: 0}
    for byte2, bit in expected.items():
        assert model.limits_pending(byte2, fetches=[r1]) == bit, byte2
    history = model.limit_transfer(r1 + 20, fetches=[r1])
    # one transfer only: the fetch is served by the first
    assert [int(request) for request, _ in history][r1:] == [0, 0, 1, 1, 1] + [0] * 16


def test_write_on_the_fetch_carries_it():
    # a write whose header arrives on R1 is due on R3, so the fetch waits and
    # the write's byte 5 on R6 starts the one transfer: the bit is 1 after
    # R6, R7 and R8
    r1 = 10
    events = dict(fetches=[r1], limit_writes=[model.header_to_byte5(r1)])
    history = model.limit_transfer(r1 + 14, **events)
    assert [int(request) for request, _ in history][r1:] == [0] * 5 + [1, 1, 1] + [0] * 7
    assert not any(pending for _, pending in history)
    for byte2, bit in {r1 + 5: 0, r1 + 6: 1, r1 + 8: 1, r1 + 9: 0}.items():
        assert model.limits_pending(byte2, **events) == bit, byte2


def test_due_write_delays_the_fetch():
    # a write to SNAPSHOT due on R3 holds the fetch until its byte 5 lands,
    # and the fetch's transfer then starts on that edge
    r1 = 10
    events = dict(fetches=[r1], other_writes=[r1 + 4])
    history = model.limit_transfer(r1 + 12, **events)
    assert [int(request) for request, _ in history][r1:] == [0] * 4 + [1, 1, 1] + [0] * 6
    # the read right after the SNAPSHOT write returns 1
    assert model.limits_pending(model.header_to_byte2(r1 + 5), **events) == 1


def test_pending_needs_a_write_against_a_running_transfer():
    # writes are at least six edges apart and a due write holds back every
    # other start, so with clk five times as fast as ring_clk no write lands
    # while the request or the acknowledge stands: pending stays 0
    for r1 in range(0, 12):
        for first in range(5, 20):
            for gap in (6, 7, 9, 12):
                landings = [first, first + gap, first + 2 * gap]
                for limits in range(1 << len(landings)):
                    limit_writes = [e for k, e in enumerate(landings) if limits >> k & 1]
                    other_writes = [e for k, e in enumerate(landings) if not limits >> k & 1]
                    history = model.limit_transfer(50, fetches=[r1], limit_writes=limit_writes,
                                                   other_writes=other_writes)
                    assert not any(pending for _, pending in history), (r1, landings, limits)


def test_write_carries_the_fetch():
    # a write due on R3 carries the fetch: one transfer, started by the write
    r1 = 10
    history = model.limit_transfer(r1 + 20, fetches=[r1], limit_writes=[r1 + 4])
    requests = [int(request) for request, _ in history][r1:]
    assert requests == [0, 0, 0, 0, 1, 1, 1] + [0] * 14
    assert not any(pending for _, pending in history)


def test_ring_reset_clears_the_bit():
    e = 10
    reset = model.ring_reset_edges(e - 1, e + 3)
    assert reset == (e + 1, e + 4)
    bits = pending_after(e + 12, limit_writes=[e], ring_resets=[reset])
    assert bits[e:] == [1] + [0] * 12
    # the first read after the reset: header on the edge after it stops acting
    assert model.limits_pending(model.header_to_byte2(e + 5), limit_writes=[e], ring_resets=[reset]) == 0


def test_ring_reset_cuts_the_fetch_transfer():
    # the ring reset acts from R4: the request is cleared and nothing
    # restarts, the fetch having been served on R3
    r1 = 10
    reset = (r1 + 3, r1 + 6)
    bits = pending_after(r1 + 20, fetches=[r1], ring_resets=[reset])
    assert bits[r1:] == [0, 0, 1] + [0] * 18


def test_write_during_ring_reset_is_lost():
    bits = pending_after(30, limit_writes=[12], ring_resets=[(10, 14)])
    assert bits == [0] * 31


def test_core_reset_during_ring_reset():
    # the fetch waits in the synchronizer and starts once the reset ends
    reset = (10, 20)
    bits = pending_after(30, fetches=[12], ring_resets=[reset])
    assert bits[:21] == [0] * 21
    assert bits[21:] == [1, 1, 1] + [0] * 7


def test_reset_and_fetch_timing():
    # rst_n released 0.3 ns after a ring edge at 8.7 ns, clk rising at 0.5 + k:
    # the fetch rises on the third clk edge, 2.5 ns later, so R1 is the next
    # ring edge
    rise = model.fetch_rise_ns(9.0, 1.0, 0.5)
    assert rise == 11.5
    assert model.first_ring_edge_after(rise, 10.0, 8.7) == 1
    assert model.first_ring_edge_after(8.7, 10.0, 8.7) == 1
    assert model.first_ring_edge_after(8.6, 10.0, 8.7) == 0


def release_reads(lead, write=None, gap=0, r1=10):
    """The two reads of the bench's release_with_reads: bytes from R1 are lead
    idle bytes, an optional write ('limit', 'other' for another address of
    this node, 'passing' for another node), gap idle bytes and two reads of
    CONTROL. Returns the LIMITS_PENDING of both reads."""
    events = dict(fetches=[r1], limit_writes=[], other_writes=[])
    header = r1 + lead
    if write is not None:
        if write == "limit":
            events["limit_writes"].append(model.header_to_byte5(header))
        elif write == "other":
            events["other_writes"].append(model.header_to_byte5(header))
        header += 6
    header += gap
    return tuple(model.limits_pending(model.header_to_byte2(h), **events) for h in (header, header + 6))


def test_bench_fetch_sweep():
    # the expectations of the bench's fetch_window_checks (test=core_reset)
    assert release_reads(0) == (0, 0)
    assert release_reads(1) == (1, 0)
    assert release_reads(2) == (1, 0)
    assert release_reads(3) == (1, 0)
    assert release_reads(4) == (0, 0)
    assert release_reads(0, "limit") == (1, 0)
    assert release_reads(0, "limit", 1) == (0, 0)
    assert release_reads(2, "limit") == (1, 0)
    assert release_reads(2, "limit", 1) == (0, 0)
    assert release_reads(3, "limit") == (1, 0)
    assert release_reads(3, "limit", 1) == (0, 0)
    assert release_reads(-4, "limit") == (1, 1)
    assert release_reads(-4, "limit", 4) == (1, 0)
    assert release_reads(-3, "limit") == (1, 0)
    assert release_reads(0, "other") == (1, 0)
    assert release_reads(0, "passing") == (0, 0)


def test_bench_ring_reset_reads():
    # test=ring_reset: a write's byte 5 on E, ring_rst_n low before E - 1 and
    # high again before Q1 = E + 14; reads with headers on Q3 and Q9
    e = 20
    q1 = e + 14
    reset = model.ring_reset_edges(e - 1, q1)
    events = dict(limit_writes=[e], ring_resets=[reset])
    assert model.limits_pending(model.header_to_byte2(q1 + 2), **events) == 0
    assert model.limits_pending(model.header_to_byte2(q1 + 8), **events) == 0
    # a core reset within a ring reset that acts from E + 2: the fetch (R1
    # inside the reset) starts on Q3, so the read with its header on Q3
    # returns 1
    reset = model.ring_reset_edges(e, q1)
    events = dict(limit_writes=[e], fetches=[e + 6], ring_resets=[reset])
    assert model.limits_pending(model.header_to_byte2(q1 + 2), **events) == 1
    assert model.limits_pending(model.header_to_byte2(q1 + 8), **events) == 0


def test_slow_clock_write_waits_pending():
    # with clk slower than five times ring_clk the acknowledge stands longer:
    # here the ring sees it five edges after the request, so the second of two
    # writes back to back (byte 5 on E + 6) finds it standing and waits as
    # pending until the acknowledge has fallen (start on E + 10)
    e = 10
    history = model.limit_transfer(e + 16, limit_writes=[e, e + 6], ack_edges=5)
    requests = [int(request) for request, _ in history][e:]
    pendings = [int(pending) for _, pending in history][e:]
    assert requests == [1] * 5 + [0] * 5 + [1] * 5 + [0] * 2
    assert pendings == [0] * 6 + [1] * 4 + [0] * 7
    # the read right after the second write sees pending alone
    assert model.limits_pending(model.header_to_byte2(e + 7), limit_writes=[e, e + 6], ack_edges=5) == 1
    # a ring reset acting from E + 8 clears the waiting write: nothing starts after it
    bits = pending_after(e + 20, limit_writes=[e, e + 6], ring_resets=[(e + 8, e + 12)], ack_edges=5)
    assert bits[e:] == [1] * 5 + [0] + [1, 1] + [0] * 13


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} tests passed")
