import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

WINDOW_COLUMNS = 96
WINDOW_ROWS = 64
BLOCK = 16
FOOTPRINT = BLOCK + 7
SAMPLE_MAX = 1023
STORED_OFFSET = 8192
COST_LIMIT_RESET = 0x00FFFFFF
CONTROL_RESET = 0x00000001
PAIRWISE_PAIR = 16
REFINE_BASE = 17

KIND_HEADER = 0
KIND_L0 = 1
KIND_L1 = 2
KIND_PAIRWISE = 3

# H.266 luma interpolation filter, hpelIfIdx 0
LUMA_FILTER = np.array([
    [0, 0, 0, 64, 0, 0, 0, 0],
    [0, 1, -3, 63, 4, -2, 1, 0],
    [-1, 2, -5, 62, 8, -3, 1, 0],
    [-1, 3, -8, 60, 13, -4, 1, 0],
    [-1, 4, -10, 58, 17, -5, 1, 0],
    [-1, 4, -11, 52, 26, -8, 3, -1],
    [-1, 3, -9, 47, 31, -10, 4, -1],
    [-1, 4, -11, 45, 34, -10, 4, -1],
    [-1, 4, -11, 40, 40, -11, 4, -1],
    [-1, 4, -10, 34, 45, -11, 4, -1],
    [-1, 4, -10, 31, 47, -9, 3, -1],
    [-1, 3, -8, 26, 52, -11, 4, -1],
    [0, 1, -5, 17, 58, -10, 4, -1],
    [0, 1, -4, 13, 60, -8, 3, -1],
    [0, 1, -3, 8, 62, -5, 2, -1],
    [0, 1, -2, 4, 63, -3, 1, 0],
], dtype=np.int64)

SHIFT1 = 2
SHIFT2 = 6

HADAMARD = np.array([
    [1, 1, 1, 1],
    [1, -1, 1, -1],
    [1, 1, -1, -1],
    [1, -1, -1, 1],
], dtype=np.int64)

NEIGHBOURS = [(-4, -4), (0, -4), (4, -4), (-4, 0), (4, 0), (-4, 4), (0, 4), (4, 4)]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def inside(mv):
    ix = mv[0] >> 4
    iy = mv[1] >> 4
    return -37 <= ix <= 36 and -21 <= iy <= 20


def average_component(a, b):
    total = a + b
    s = 1 if total >= 0 else 0
    return (total + 1 - s) >> 1


def pairwise_average(vectors, indices):
    first = vectors[indices[0]][0]
    if indices[0] == indices[1]:
        return first
    second = vectors[indices[1]][0]
    return (average_component(first[0], second[0]), average_component(first[1], second[1]))


# arithmetic

def interpolate(region, fx, fy):
    horizontal = np.zeros((FOOTPRINT, BLOCK), dtype=np.int64)
    for t in range(8):
        horizontal += LUMA_FILTER[fx][t] * region[:, t:t + BLOCK]
    horizontal >>= SHIFT1

    vertical = np.zeros((BLOCK, BLOCK), dtype=np.int64)
    for t in range(8):
        vertical += LUMA_FILTER[fy][t] * horizontal[t:t + BLOCK, :]
    return vertical >> SHIFT2


def footprint(window, col_x, col_y, mv):
    ix = mv[0] >> 4
    iy = mv[1] >> 4
    rows = (col_y + iy - 3 + np.arange(FOOTPRINT)) % WINDOW_ROWS
    columns = (col_x + ix - 3 + np.arange(FOOTPRINT)) % WINDOW_COLUMNS
    return window[np.ix_(rows, columns)]


def predict(window, col_x, col_y, mv):
    region = footprint(window, col_x, col_y, mv)
    return interpolate(region, mv[0] & 15, mv[1] & 15) - STORED_OFFSET


def bi_average(stored0, stored1):
    return np.clip((stored0 + stored1 + 16400) >> 5, 0, SAMPLE_MAX)


def satd4x4(residual):
    coefficients = HADAMARD @ np.asarray(residual, dtype=np.int64) @ HADAMARD
    return (int(np.abs(coefficients).sum()) + 1) >> 1


def block_satds(original, bi):
    residual = np.asarray(original, dtype=np.int64) - bi
    result = []
    for b in range(16):
        top = 4 * (b // 4)
        left = 4 * (b % 4)
        result.append(satd4x4(residual[top:top + 4, left:left + 4]))
    return result


# descriptor fields

def pack_header(l0_words, l1_words, col_x, col_y):
    return (KIND_HEADER << 62) | (col_y << 27) | (col_x << 20) | (l1_words << 10) | l0_words


def pack_vector(kind, mv, rate):
    return (kind << 62) | (rate << 32) | ((mv[1] & 0xFFFF) << 16) | (mv[0] & 0xFFFF)


def pack_pairwise(merge_rate, amvp_rate, l0_first, l0_second, l1_first, l1_second):
    return ((KIND_PAIRWISE << 62) | (l1_second << 38) | (l1_first << 36) | (l0_second << 34)
            | (l0_first << 32) | (amvp_rate << 16) | merge_rate)


def pack_window_word(list_index, row, word, samples):
    data = 0
    for k, sample in enumerate(samples):
        data |= int(sample) << (10 * k)
    address = (list_index << 9) | (row << 3) | word
    return (address << 120) | data


def pack_original(block):
    data = 0
    for r in range(4):
        for c in range(4):
            data |= int(block[r][c]) << (10 * (4 * r + c))
    return data


def pack_beat(cost, pair, base, rank, valid, cu):
    return cost | (pair << 24) | (base << 29) | (rank << 34) | (valid << 36) | ((cu & 255) << 37)


def unpack_beat(beat):
    return {
        "cost": beat & 0xFFFFFF,
        "pair": (beat >> 24) & 31,
        "base": (beat >> 29) & 31,
        "rank": (beat >> 34) & 3,
        "valid": (beat >> 36) & 1,
        "cu": (beat >> 37) & 255,
    }


@dataclass
class CodingUnit:
    l0_words: int
    l1_words: int
    col_x: int
    col_y: int
    l0: list = field(default_factory=list)
    l1: list = field(default_factory=list)
    merge_rate: int = 0
    amvp_rate: int = 0
    l0_indices: tuple = (0, 0)
    l1_indices: tuple = (0, 0)
    drops: int = 0


def parse_descriptors(words):
    units = []
    current = None
    for word in words:
        kind = word >> 62
        if kind == KIND_HEADER:
            if current is not None:
                raise ValueError("header inside an open CU")
            current = CodingUnit(word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x7F, (word >> 27) & 0x3F)
            continue
        if current is None:
            raise ValueError("descriptor outside a CU")
        if kind in (KIND_L0, KIND_L1):
            vectors = current.l0 if kind == KIND_L0 else current.l1
            if len(vectors) == 4:
                current.drops += 1
                continue
            mv = (signed16(word), signed16(word >> 16))
            vectors.append((mv, (word >> 32) & 0xFFFF))
            continue
        current.merge_rate = word & 0xFFFF
        current.amvp_rate = (word >> 16) & 0xFFFF
        current.l0_indices = ((word >> 32) & 3, (word >> 34) & 3)
        current.l1_indices = ((word >> 36) & 3, (word >> 38) & 3)
        units.append(current)
        current = None
    if current is not None:
        raise ValueError("last CU has no pairwise descriptor")
    return units


@dataclass
class Outcome:
    index: int
    beats: list
    costs: dict
    satds: dict
    ranked: list
    winner: object
    outside: int
    drops: int


class Evaluator:
    def __init__(self, cost_limit=COST_LIMIT_RESET, control=CONTROL_RESET):
        self.cost_limit = cost_limit & 0xFFFFFF
        self.refine = bool(control & 1)
        self.windows = [np.zeros((WINDOW_ROWS, WINDOW_COLUMNS), dtype=np.int64) for _ in range(2)]
        self.cu_count = 0
        self.pairs = 0
        self.outside = 0
        self.drops = 0
        self.refine_wins = 0

    def write(self, line):
        address = line >> 120
        list_index = address >> 9
        row = (address >> 3) & 63
        word = address & 7
        for k in range(12):
            self.windows[list_index][row, 12 * word + k] = (line >> (10 * k)) & 0x3FF

    def evaluate(self, unit, original):
        index = self.cu_count
        predictions = {}

        def prediction(list_index, mv):
            key = (list_index, mv)
            if key not in predictions:
                predictions[key] = predict(self.windows[list_index], unit.col_x, unit.col_y, mv)
            return predictions[key]

        costs = {}
        satds = {}

        def cost_pair(pair, mv0, mv1, rate):
            bi = bi_average(prediction(0, mv0), prediction(1, mv1))
            satds[pair] = block_satds(original, bi)
            costs[pair] = rate + sum(satds[pair])

        outside = sum(1 for mv, _ in unit.l0 + unit.l1 if not inside(mv))

        # first phase
        for i, (mv0, rate0) in enumerate(unit.l0):
            for j, (mv1, rate1) in enumerate(unit.l1):
                if inside(mv0) and inside(mv1):
                    cost_pair(4 * i + j, mv0, mv1, rate0 + rate1)

        averages = None
        if (max(unit.l0_indices) < len(unit.l0)) and (max(unit.l1_indices) < len(unit.l1)):
            average0 = pairwise_average(unit.l0, unit.l0_indices)
            average1 = pairwise_average(unit.l1, unit.l1_indices)
            if inside(average0) and inside(average1):
                averages = (average0, average1)
                cost_pair(PAIRWISE_PAIR, average0, average1, unit.merge_rate)

        first = sorted((cost, pair) for pair, cost in costs.items() if cost <= self.cost_limit)
        winner = first[0][1] if first else None

        # refinement
        if self.refine and winner is not None:
            if winner == PAIRWISE_PAIR:
                held, centre = averages
                rate = unit.amvp_rate
            else:
                (held, rate0), (centre, rate1) = unit.l0[winner // 4], unit.l1[winner % 4]
                rate = rate0 + rate1
            held_received = any(mv == held for mv, _ in unit.l0)
            for k, (dx, dy) in enumerate(NEIGHBOURS):
                neighbour = (centre[0] + dx, centre[1] + dy)
                if not inside(neighbour):
                    continue
                if held_received and any(mv == neighbour and inside(mv) for mv, _ in unit.l1):
                    continue
                if averages is not None and averages == (held, neighbour):
                    continue
                cost_pair(REFINE_BASE + k, held, neighbour, rate)

        ranked = sorted((cost, pair) for pair, cost in costs.items() if cost <= self.cost_limit)[:3]
        base = winner if winner is not None else 0
        beats = []
        for rank in range(3):
            if rank < len(ranked):
                cost, pair = ranked[rank]
                beats.append(pack_beat(cost, pair, base, rank, 1, index))
            else:
                beats.append(pack_beat(0, 0, base, rank, 0, index))

        self.cu_count += 1
        if ranked and ranked[0][1] >= REFINE_BASE:
            self.refine_wins += 1
        self.pairs += len(costs)
        self.outside += outside
        self.drops += unit.drops
        return Outcome(index, beats, costs, satds, ranked, winner, outside, unit.drops)

    def counters(self):
        return {
            "CU_COUNT": self.cu_count & 0xFFFFFFFF,
            "PAIRS": self.pairs & 0xFFFFFFFF,
            "VECTORS_OUTSIDE": self.outside & 0xFFFFFFFF,
            "DESCRIPTOR_DROPS": self.drops & 0xFFFFFFFF,
            "REFINE_WINS": self.refine_wins & 0xFFFFFFFF,
        }


def run_stream(cand, win, orig, cost_limit=COST_LIMIT_RESET, control=CONTROL_RESET):
    units = parse_descriptors(cand)
    evaluator = Evaluator(cost_limit, control)

    # each list takes its words in link order, so words of the two lists may interleave
    queues = ([line for line in win if (line >> 129) == 0], [line for line in win if (line >> 129) == 1])
    taken = [0, 0]
    outcomes = []
    for number, unit in enumerate(units):
        for list_index, count in ((0, unit.l0_words), (1, unit.l1_words)):
            words = queues[list_index][taken[list_index]:taken[list_index] + count]
            if len(words) != count:
                raise ValueError(f"CU {number}: list {list_index} is short of window words")
            for line in words:
                evaluator.write(line)
            taken[list_index] += count

        beats = orig[16 * number:16 * number + 16]
        if len(beats) != 16:
            raise ValueError(f"CU {number}: original blocks missing")
        original = np.zeros((BLOCK, BLOCK), dtype=np.int64)
        for b, beat in enumerate(beats):
            for r in range(4):
                for c in range(4):
                    original[4 * (b // 4) + r, 4 * (b % 4) + c] = (beat >> (10 * (4 * r + c))) & 0x3FF
        outcomes.append(evaluator.evaluate(unit, original))

    if taken != [len(queues[0]), len(queues[1])] or len(orig) != 16 * len(units):
        raise ValueError("stream carries words beyond its last CU")
    return outcomes, evaluator.counters()


def kill_points(outcome, cost_limit=COST_LIMIT_RESET):
    # pairs in index order, each stopped once its running cost exceeds the third best so far
    ranked = []
    points = {}
    for pair in sorted(outcome.costs):
        threshold = cost_limit
        if len(ranked) >= 3:
            threshold = min(threshold, ranked[2][0])
        running = outcome.costs[pair] - sum(outcome.satds[pair])
        stopped = None
        for b, satd in enumerate(outcome.satds[pair]):
            running += satd
            if running > threshold:
                stopped = b
                break
        points[pair] = stopped
        if stopped is None:
            ranked = sorted(ranked + [(outcome.costs[pair], pair)])
    return points


# ring registers

ID_BASE = 0x42500000
# ID bits [15:8]: 0x01 in releases 1.0 to 1.2, 0x02 from release 1.3
REVISION = 0x02
LIMITS_PENDING = 1 << 31


def id_value(lanes, revision=REVISION):
    """ID register: 0x42500200 + LANES from release 1.3."""
    return ID_BASE + (revision << 8) + lanes


def control_value(refine, pending):
    """CONTROL as read: bit 31 LIMITS_PENDING, bit 0 refine, the rest zero."""
    return (LIMITS_PENDING if pending else 0) | (1 if refine else 0)


def control_written(value):
    """The refine bit that a write of value to CONTROL sets; bit 31 is read-only."""
    return value & 1


# Ring-edge model of the limit transfer of ring_sync. Edges are rising
# ring_clk edges, numbered from 0, with the ring quiet before edge 0. The
# timing holds while clk runs at least five times as fast as ring_clk:
# - the core's acknowledge reaches the ring two edges after it samples the
#   request, so the ring sees on edge n the request as it stood after n - 3;
# - a transfer starts on edge n when the ring reset does not act, the request
#   and that acknowledge are low, and either a limit write lands on n, or a
#   written value waits (pending) or the core's fetch stands and no write to
#   this node is due (its header or bytes 1 to 4 arrive on n);
# - the request falls on the edge on which the acknowledge is seen high;
# - a limit write that does not start a transfer sets pending;
# - the core's fetch after a core reset is sampled by the ring on the first
#   edge after it rises (R1) and seen by the start logic from R1 + 2 (R3); a
#   transfer that starts while it is seen serves it, and the core lowers it
#   before the next edge;
# - the ring reset, on the edges on which it acts, clears the request and
#   pending and starts nothing, and limit writes on those edges do not land.
# LIMITS_PENDING after an edge is request | pending. A read takes it as it
# stands after the edge before the one that brings byte 2 of the read.

def header_to_byte2(header_edge):
    """Edge that brings byte 2 of a packet whose header arrives on header_edge."""
    return header_edge + 2


def header_to_byte5(header_edge):
    """Edge that brings byte 5 of a packet whose header arrives on header_edge."""
    return header_edge + 5


def ring_reset_edges(port_low_edge, port_high_edge):
    """Edges on which the ring reset acts, as an inclusive (first, last) pair.

    port_low_edge is the first edge after ring_rst_n falls, port_high_edge the
    first edge after it rises again: the two-flop synchronizer makes the
    reset act from the third edge after the fall to the second after the rise.
    """
    return (port_low_edge + 2, port_high_edge + 1)


def fetch_rise_ns(release_ns, clk_period_ns, clk_first_rise_ns):
    """Time at which the core raises its fetch after rst_n rises at release_ns.

    The two-flop synchronizer of rst_n samples it on rising clk edges; the core
    leaves reset after the second rising edge that sees rst_n high and raises
    the fetch on the third. release_ns must lie between clk edges.
    """
    k = 0
    seen = 0
    while True:
        edge = clk_first_rise_ns + k * clk_period_ns
        if edge > release_ns:
            seen += 1
            if seen == 3:
                return edge
        k += 1


def first_ring_edge_after(time_ns, ring_period_ns, ring_first_rise_ns):
    """Index of the first rising ring_clk edge later than time_ns."""
    n = 0
    while ring_first_rise_ns + n * ring_period_ns <= time_ns:
        n += 1
    return n


def limit_transfer(last_edge, limit_writes=(), other_writes=(), fetches=(), ring_resets=(), ack_edges=3):
    """Request and pending after each edge 0 to last_edge.

    limit_writes: edges that bring byte 5 of a write to COST_LIMIT or CONTROL.
    other_writes: edges that bring byte 5 of a write to another address of this
    node (such a write is only due, it starts no transfer).
    fetches: R1 of each fetch of the core after a core reset.
    ring_resets: (first, last) edges on which the ring reset acts.
    ack_edges: the ring sees on edge n the request as it stood after edge
    n - ack_edges; 3 while clk runs at least five times as fast as ring_clk,
    more with a slower clk (which also delays the end of a fetch).
    Returns a list of (request, pending) indexed by edge.
    """
    limit_writes = set(limit_writes)
    writes = sorted(limit_writes | set(other_writes))
    request = pending = False
    history = []
    served = set()
    served_edge = {}
    for n in range(last_edge + 1):
        acting = any(first <= n <= last for first, last in ring_resets)
        due = any(landing - 5 <= n <= landing - 1 for landing in writes)
        limit_write = n in limit_writes and not acting
        ack = n >= ack_edges and history[n - ack_edges][0]
        # the fetch as the start logic sees it on edge n: the core's level at n - 2
        fetch = False
        for index, r1 in enumerate(fetches):
            level_edge = n - 2
            if level_edge >= r1 and (index not in served or level_edge <= served_edge[index]):
                fetch = True
        start = not acting and not request and not ack and (limit_write or ((pending or fetch) and not due))
        if start and fetch:
            for index, r1 in enumerate(fetches):
                if index not in served and n - 2 >= r1:
                    served.add(index)
                    served_edge[index] = n
        if acting:
            request = pending = False
        else:
            if start:
                request = True
            elif ack:
                request = False
            if start:
                pending = False
            elif limit_write:
                pending = True
        history.append((request, pending))
    return history


def limits_pending(byte2_edge, **events):
    """LIMITS_PENDING returned by a read whose byte 2 arrives on byte2_edge."""
    if byte2_edge < 1:
        return 0
    request, pending = limit_transfer(byte2_edge - 1, **events)[byte2_edge - 1]
    return int(request or pending)


# case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def check_case(directory):
    directory = Path(directory)
    info = read_hex(directory / "info.hex")
    cand = read_hex(directory / "cand.hex")
    win = read_hex(directory / "win.hex")
    orig = read_hex(directory / "orig.hex")
    expect = read_hex(directory / "expect.hex")
    outcomes, counters = run_stream(cand, win, orig, info[4], info[5])
    beats = [beat for outcome in outcomes for beat in outcome.beats]
    found = [len(cand), len(win), len(orig), len(beats), info[4], info[5], counters["PAIRS"],
             counters["VECTORS_OUTSIDE"], counters["DESCRIPTOR_DROPS"], counters["CU_COUNT"], counters["REFINE_WINS"]]
    errors = []
    if found != info:
        errors.append(f"info differs: file {info}, model {found}")
    for line, (wanted, got) in enumerate(zip(expect, beats)):
        if wanted != got:
            errors.append(f"beat {line}: file {wanted:016x}, model {got:016x}")
    if len(expect) != len(beats):
        errors.append(f"{len(expect)} beats in file, {len(beats)} from the model")
    return outcomes, errors


def main():
    parser = argparse.ArgumentParser(description="Evaluate a case directory with the reference model.")
    parser.add_argument("cases", nargs="+", help="case directories holding cand, win, orig, expect and info")
    parser.add_argument("--beats", action="store_true", help="print every result beat")
    args = parser.parse_args()

    failed = False
    for directory in args.cases:
        outcomes, errors = check_case(directory)
        if args.beats:
            for outcome in outcomes:
                for beat in outcome.beats:
                    fields = unpack_beat(beat)
                    print(f"{beat:016x} " + " ".join(f"{name}={value}" for name, value in fields.items()))
        status = "FAIL" if errors else "PASS"
        print(f"{status} {directory}: {len(outcomes)} CUs")
        for error in errors[:20]:
            print("  " + error)
        failed = failed or bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
