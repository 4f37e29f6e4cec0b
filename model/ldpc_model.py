#!/usr/bin/env python3
"""Bit-exact reference model of the Gilthead-LDPC code and decoder."""

import argparse
import itertools
import sys
from dataclasses import dataclass, field

import numpy as np

LANES = 64
GROUPS = 36
INDICES = 16
COLUMNS = GROUPS * INDICES
DATA_COLUMNS = 512
PARITY_COLUMNS = COLUMNS - DATA_COLUMNS
LAYERS = 4
ROW_BLOCKS = LAYERS * INDICES
CODE_BITS = COLUMNS * LANES
DATA_BITS = DATA_COLUMNS * LANES
CHECK_ROWS = ROW_BLOCKS * LANES
WORD_MASK = (1 << LANES) - 1

GROUP_FACTOR = (0, 5, 6, 44)
BLOCK_FACTOR = (0, 60, 35, 6)
CARRY_FACTOR = 61
MIX_GROUP = (0, 59, 59, 13)
MIX_INDEX = (0, 57, 23, 57)

PIPELINE_GAP = 5
MIN_REUSE_IN_PASS = 13
MIN_REUSE_ACROSS_PASSES = 7


def row_block(layer, column):
    group, index = divmod(column, INDICES)
    return INDICES * layer + (index + layer * group) % INDICES


def shift(layer, column):
    group, index = divmod(column, INDICES)
    if layer == 0:
        return 0
    block, low = divmod(group, 8)
    carry = (index + layer * group) // INDICES

    # layers 1 and 3 mix only index mod 8, so that columns that share two row blocks
    # always get the same mix and the mix cannot close a 4-cycle
    mix_index = index if layer == 2 else index % 8
    mix = (MIX_GROUP[layer] * low % LANES) ^ (MIX_INDEX[layer] * mix_index % LANES)
    return (GROUP_FACTOR[layer] * group + BLOCK_FACTOR[layer] * block * block + CARRY_FACTOR * carry + mix) % LANES


def shift_table():
    return np.array([[shift(k, c) for c in range(COLUMNS)] for k in range(LAYERS)], dtype=np.int64)


def row_block_table():
    return np.array([[row_block(k, c) for c in range(COLUMNS)] for k in range(LAYERS)], dtype=np.int64)


def rotate_left(word, amount):
    if amount == 0:
        return word
    return ((word << amount) | (word >> (LANES - amount))) & WORD_MASK


def rotate_right(word, amount):
    if amount == 0:
        return word
    return ((word >> amount) | (word << (LANES - amount))) & WORD_MASK


# matrix in packed form

def dense_matrix(shifts, columns):
    """Rows are the 4,096 checks, bits are the codeword bits of the given column blocks."""
    blocks = row_block_table()
    matrix = np.zeros((CHECK_ROWS, len(columns)), dtype=np.uint64)
    lanes = np.arange(LANES)
    lane_bits = np.uint64(1) << lanes.astype(np.uint64)
    for position, column in enumerate(columns):
        for layer in range(LAYERS):
            rows = LANES * blocks[layer, column] + (lanes + shifts[layer, column]) % LANES
            matrix[rows, position] |= lane_bits
    return matrix


def eliminate(matrix, pivot_words, full):
    """Gaussian elimination over GF(2) on packed rows, pivots taken in ascending bit order
    from the first pivot_words words. Returns rank, pivot bit positions and the reduced rows."""
    matrix = matrix.copy()
    rows = matrix.shape[0]
    rank = 0
    pivots = []
    for word in range(pivot_words):
        for bit in range(LANES):
            if rank == rows:
                return rank, pivots, matrix
            mask = np.uint64(1) << np.uint64(bit)
            start = 0 if full else rank
            hits = start + np.flatnonzero(matrix[start:, word] & mask)
            below = hits[hits >= rank]
            if below.size == 0:
                continue
            pivot_row = below[0]
            if pivot_row != rank:
                matrix[[rank, pivot_row]] = matrix[[pivot_row, rank]]
                hits = np.where(hits == pivot_row, rank, np.where(hits == rank, pivot_row, hits))
            others = hits[hits != rank]
            if others.size:
                matrix[others, word:] ^= matrix[rank, word:]
            pivots.append(LANES * word + bit)
            rank += 1
    return rank, pivots, matrix


def gf2_rank(matrix):
    return eliminate(matrix, matrix.shape[1], full=False)[0]


def unpack_bits(words):
    return np.unpackbits(np.ascontiguousarray(words).view(np.uint8), bitorder="little").astype(bool)


@dataclass
class Encoder:
    rank_parity: int
    rank_full: int
    pivots: list
    free_positions: list
    transform: np.ndarray = field(repr=False)


def build_encoder(shifts):
    """Solve the parity part: transform holds T with T*H_p in reduced echelon form."""
    parity = dense_matrix(shifts, range(DATA_COLUMNS, COLUMNS))
    identity = np.zeros((CHECK_ROWS, CHECK_ROWS // LANES), dtype=np.uint64)
    rows = np.arange(CHECK_ROWS)
    identity[rows, rows // LANES] = np.uint64(1) << (rows % LANES).astype(np.uint64)
    augmented = np.concatenate([parity, identity], axis=1)
    rank_parity, pivots, reduced = eliminate(augmented, PARITY_COLUMNS, full=True)
    transform = reduced[:, PARITY_COLUMNS:]

    # left null vectors of H_p, applied to the data part, give the rest of rank(H)
    data = dense_matrix(shifts, range(DATA_COLUMNS))
    left_null = transform[rank_parity:]
    residue = [np.bitwise_xor.reduce(data[unpack_bits(vector)], axis=0) for vector in left_null]
    rank_residue = gf2_rank(np.array(residue)) if residue else 0

    free = sorted(set(range(PARITY_COLUMNS * LANES)) - set(pivots))
    return Encoder(rank_parity, rank_parity + rank_residue, pivots, [DATA_BITS + f for f in free], transform)


# code checks

def four_cycles(shifts):
    """Lifted 4-cycles: two columns that share a row block in two layers with equal shift differences."""
    blocks = row_block_table()
    count = 0
    for first in range(LAYERS):
        for second in range(first + 1, LAYERS):
            same = (blocks[first][:, None] == blocks[first][None, :]) & (blocks[second][:, None] == blocks[second][None, :])
            a, b = np.nonzero(np.triu(same, 1))
            difference = shifts[first][a] - shifts[second][a] - shifts[first][b] + shifts[second][b]
            count += int(np.count_nonzero(difference % LANES == 0))
    return count * LANES


def six_cycles(shifts):
    blocks = row_block_table() % INDICES
    members = np.array([[np.flatnonzero(blocks[k] == r) for r in range(INDICES)] for k in range(LAYERS)])
    start = np.arange(COLUMNS)
    count = 0
    for ka, kb, kc in ((0, 1, 2), (0, 1, 3), (0, 2, 3), (1, 2, 3)):
        second = members[ka][blocks[ka][start]]
        third = members[kb][blocks[kb][second]]
        first = np.broadcast_to(start[:, None, None], third.shape)
        second = np.broadcast_to(second[:, :, None], third.shape)
        closed = (blocks[kc][third] == blocks[kc][first]) & (second != first) & (third != second) & (third != first)
        a, b, c = first[closed], second[closed], third[closed]
        total = shifts[ka][a] - shifts[ka][b] + shifts[kb][b] - shifts[kb][c] + shifts[kc][c] - shifts[kc][a]
        count += int(np.count_nonzero(total % LANES == 0))
    return count * LANES


def hypercube_codewords(shifts, limit=None):
    """Weight-16 codewords shaped as a 4-dimensional cube, one edge direction a layer. They appear
    wherever the moves along the four layers commute, as they do for shifts affine in g and i.
    Returns the supports found, each seen from its start vertex with bit 0."""
    blocks = row_block_table() % INDICES
    members = [[np.flatnonzero(blocks[k] == r) for r in range(INDICES)] for k in range(LAYERS)]

    def check(column, bit, layer):
        return layer, blocks[layer][column], (bit + shifts[layer][column]) % LANES

    def neighbours(column, layer):
        others = members[layer][blocks[layer][column]]
        return others[others != column]

    shared = {}
    for first, second in itertools.combinations(range(LAYERS), 2):
        table = [[[] for _ in range(INDICES)] for _ in range(INDICES)]
        for column in range(COLUMNS):
            table[blocks[first][column]][blocks[second][column]].append(column)
        depth = max(len(entry) for row in table for entry in row)
        padded = -np.ones((INDICES, INDICES, depth), dtype=np.int64)
        for x in range(INDICES):
            for y in range(INDICES):
                padded[x, y, :len(table[x][y])] = table[x][y]
        shared[first, second] = padded

    def closing(start, first, second):
        # square start, a (first layer), x (second layer), b (first layer), start (second layer)
        a = neighbours(start, first)
        b = neighbours(start, second)
        bit_a = (shifts[first][start] - shifts[first][a]) % LANES
        bit_b = (shifts[second][start] - shifts[second][b]) % LANES
        x = shared[first, second][blocks[first][b][None, :], blocks[second][a][:, None]]
        valid = (x >= 0) & (x != start)
        x = np.where(x >= 0, x, 0)
        wanted = (bit_b[None, :] + shifts[first][b][None, :] - bit_a[:, None] - shifts[second][a][:, None]) % LANES
        closes = valid & ((shifts[first][x] - shifts[second][x]) % LANES == wanted[:, :, None])
        return closes.any(axis=2), a

    def build(start, corner):
        vertex = {(): (start, 0)}
        for layer in range(LAYERS):
            vertex[(layer,)] = (int(corner[layer]), int((shifts[layer][start] - shifts[layer][corner[layer]]) % LANES))
        for size in (2, 3, 4):
            for subset in itertools.combinations(range(LAYERS), size):
                candidates = None
                for layer in subset:
                    column, bit = vertex[tuple(x for x in subset if x != layer)]
                    row = check(column, bit, layer)
                    here = {(int(x), int((row[2] - shifts[layer][x]) % LANES)) for x in members[layer][row[1]]}
                    candidates = here if candidates is None else candidates & here
                candidates -= {vertex[tuple(x for x in subset if x != layer)] for layer in subset}
                if not candidates:
                    return None
                vertex[subset] = min(candidates)
        support = set(vertex.values())
        if len(support) != 16:
            return None
        parity = {}
        for column, bit in support:
            for layer in range(LAYERS):
                parity[check(column, bit, layer)] = parity.get(check(column, bit, layer), 0) ^ 1
        return None if any(parity.values()) else sorted(support)

    found = []
    for start in range(COLUMNS):
        square = {}
        corner = {}
        for first, second in itertools.combinations(range(LAYERS), 2):
            square[first, second], corner[first] = closing(start, first, second)
            corner[second] = neighbours(start, second)
        every = (square[0, 1][:, :, None, None] & square[0, 2][:, None, :, None] & square[0, 3][:, None, None, :]
                 & square[1, 2][None, :, :, None] & square[1, 3][None, :, None, :] & square[2, 3][None, None, :, :])
        for index in zip(*np.nonzero(every)):
            support = build(start, [corner[k][index[k]] for k in range(LAYERS)])
            if support:
                found.append(support)
                if limit and len(found) >= limit:
                    return found
    return found


def reuse_distances(gap=PIPELINE_GAP):
    """Smallest issue distance between two columns that share a row block, within a pass and
    across a pass boundary where column 0 issues gap cycles after column 575."""
    blocks = row_block_table()
    within = COLUMNS
    across = COLUMNS
    for layer in range(LAYERS):
        for block in range(INDICES * layer, INDICES * (layer + 1)):
            columns = np.flatnonzero(blocks[layer] == block)
            within = min(within, int(np.diff(columns).min()))
            across = min(across, int(COLUMNS - 1 + gap + columns[0] - columns[-1]))
    return within, across


def run_checks(shifts, encoder, out=sys.stdout):
    blocks = row_block_table()
    failures = []

    def report(name, value, ok):
        print(f"{name:44s} {value}  {'ok' if ok else 'FAIL'}", file=out)
        if not ok:
            failures.append(name)

    degree = [np.bincount(blocks[k], minlength=ROW_BLOCKS)[INDICES * k:INDICES * (k + 1)] for k in range(LAYERS)]
    report("columns per row block", sorted({int(v) for d in degree for v in d}), all((d == COLUMNS // INDICES).all() for d in degree))
    first_touch = all(sorted(blocks[k][:INDICES]) == list(range(INDICES * k, INDICES * (k + 1))) for k in range(LAYERS))
    report("columns 0-15 meet every row block once", first_touch, first_touch)
    lanes = np.arange(LANES)
    distinct = all(len({(b + shifts[k, c]) % LANES for b in lanes}) == LANES for k in range(LAYERS) for c in range(COLUMNS))
    report("column bits hit distinct rows per layer", distinct, distinct)
    within, across = reuse_distances()
    report("row block reuse within a pass (columns)", within, within >= MIN_REUSE_IN_PASS)
    report("row block reuse across passes (cycles)", across, across >= MIN_REUSE_ACROSS_PASSES)
    cycles = four_cycles(shifts)
    report("4-cycles", cycles, cycles == 0)
    print(f"{'6-cycles':44s} {six_cycles(shifts)}", file=out)
    cubes = hypercube_codewords(shifts, limit=1)
    report("weight-16 hypercube codewords", cubes[0] if cubes else 0, not cubes)
    base = np.zeros((ROW_BLOCKS, COLUMNS), dtype=np.uint8)
    for k in range(LAYERS):
        base[blocks[k], np.arange(COLUMNS)] = 1
    base_rank = gf2_rank(np.packbits(base, axis=1, bitorder="little").view(np.uint64))
    print(f"{'base matrix rank':44s} {base_rank}", file=out)
    print(f"{'rank of H':44s} {encoder.rank_full}", file=out)
    report("rank of parity columns", encoder.rank_parity, encoder.rank_parity == encoder.rank_full)
    print(f"{'free parity positions':44s} {encoder.free_positions}", file=out)
    return failures


# encoder

def syndrome(columns, words):
    result = [0] * ROW_BLOCKS
    for column in range(COLUMNS):
        word = words[column]
        if word:
            for block, amount in columns[column]:
                result[block] ^= rotate_left(word, amount)
    return result


def encode(code, data):
    """Data is 512 words; returns the 576-word codeword with the free parity bits at zero."""
    assert len(data) == DATA_COLUMNS
    words = list(data) + [0] * PARITY_COLUMNS
    target = np.array(syndrome(code.columns, words), dtype=np.uint64)
    selected = code.encoder.transform & target[None, :]
    solution = (np.bitwise_count(selected).sum(axis=1) & 1).astype(np.uint8)
    assert not solution[code.encoder.rank_parity:].any()
    parity = np.zeros(PARITY_COLUMNS * LANES, dtype=np.uint8)
    parity[code.encoder.pivots] = solution[:code.encoder.rank_parity]
    packed = np.packbits(parity, bitorder="little").view("<u8")
    words[DATA_COLUMNS:] = [int(v) for v in packed]
    assert not any(syndrome(code.columns, words))
    return words


# decoder

@dataclass
class Config:
    pass_limit: int = 12
    first_threshold: int = 4
    threshold_floor: int = 2
    flip_target: int = 2

    def __post_init__(self):
        limits = {"pass_limit": 15, "first_threshold": 7, "threshold_floor": 7, "flip_target": 0xFFFF}
        for name, top in limits.items():
            if not 0 <= getattr(self, name) <= top:
                raise ValueError(f"{name} {getattr(self, name)} is outside 0..{top}")

    @classmethod
    def from_registers(cls, config, flip_target):
        return cls(config & 0xF, config >> 4 & 0x7, config >> 8 & 0x7, flip_target & 0xFFFF)

    def register_value(self):
        return self.pass_limit | self.first_threshold << 4 | self.threshold_floor << 8


@dataclass
class Result:
    data: list
    passes: int
    fail: bool
    trace: list


class Code:
    def __init__(self, shifts=None, with_encoder=True):
        self.shifts = shift_table() if shifts is None else shifts
        blocks = row_block_table()
        self.columns = [tuple((int(blocks[k, c]), int(self.shifts[k, c])) for k in range(LAYERS)) for c in range(COLUMNS)]
        self.encoder = build_encoder(self.shifts) if with_encoder else None

    def decode(self, received, config):
        assert len(received) == COLUMNS
        received = list(received)
        decisions = list(received)
        checks = syndrome(self.columns, decisions)
        passes = 1
        trace = [(1, None, 0, sum(w.bit_count() for w in checks))]
        limit = max(config.pass_limit, 1)
        threshold = config.first_threshold
        while any(checks) and passes < limit:
            counts = [0] * 6
            flips = 0
            for column in range(COLUMNS):
                blocks = self.columns[column]
                unsatisfied = [rotate_right(checks[block], amount) for block, amount in blocks]

                # metric >= t as bit masks, t = 1..5
                at_least = [WORD_MASK, 0, 0, 0, 0, 0]
                for term in unsatisfied + [decisions[column] ^ received[column]]:
                    for t in range(5, 0, -1):
                        at_least[t] |= at_least[t - 1] & term
                for t in range(1, 6):
                    counts[t] += at_least[t].bit_count()

                flip = at_least[threshold] if threshold <= 5 else 0
                if flip:
                    flips += flip.bit_count()
                    decisions[column] ^= flip
                    for block, amount in blocks:
                        checks[block] ^= rotate_left(flip, amount)
            passes += 1
            trace.append((passes, threshold, flips, sum(w.bit_count() for w in checks)))

            threshold = config.threshold_floor
            for t in range(5, 0, -1):
                if counts[t] >= config.flip_target:
                    threshold = t
                    break
        return Result(decisions[:DATA_COLUMNS], passes, any(checks), trace)


def random_errors(rng, rate):
    flips = rng.random((COLUMNS, LANES)) < rate
    return [int(v) for v in np.packbits(flips, axis=1, bitorder="little").view("<u8")[:, 0]]


def random_data(rng):
    return [int(v) for v in rng.integers(0, 256, size=(DATA_COLUMNS, 8), dtype=np.uint8).view("<u8")[:, 0]]


# command line

def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def config_from_args(args):
    if getattr(args, "cfg", None):
        return Config.from_registers(*read_words(args.cfg)[:2])
    return Config(args.pass_limit, args.first_threshold, args.threshold_floor, args.flip_target)


def print_trace(result, out=sys.stdout):
    for number, threshold, flips, weight in result.trace:
        shown = "-" if threshold is None else threshold
        print(f"  pass {number:2d}  threshold {shown}  flips {flips:5d}  syndrome weight {weight}", file=out)
    print(f"  passes {result.passes}  fail {int(result.fail)}", file=out)


def command_check(args):
    code = Code()
    failures = run_checks(code.shifts, code.encoder)
    if failures:
        print("CHECK FAIL: " + ", ".join(failures))
        return 1
    print("CHECK PASS")
    return 0


def command_matrix(args):
    blocks = row_block_table()
    for column in range(COLUMNS):
        group, index = divmod(column, INDICES)
        fields = " ".join(f"{blocks[k, column]:2d}/{shift(k, column):2d}" for k in range(LAYERS))
        print(f"{column:3d} g {group:2d} i {index:2d}  {fields}")
    return 0


def command_decode(args):
    code = Code(with_encoder=False)
    words = read_words(args.input)
    if len(words) % COLUMNS:
        print(f"{args.input}: {len(words)} words is not a whole number of codewords")
        return 1
    config = config_from_args(args)
    print(f"config {config}")
    for number in range(len(words) // COLUMNS):
        result = code.decode(words[COLUMNS * number:COLUMNS * (number + 1)], config)
        print(f"codeword {number}")
        print_trace(result)
    return 0


def command_simulate(args):
    code = Code()
    config = config_from_args(args)
    rng = np.random.default_rng(args.seed)
    histogram = [0] * 16
    failures = 0
    wrong = 0
    for number in range(args.count):
        data = random_data(rng)
        codeword = encode(code, data)
        errors = random_errors(rng, args.ber)
        result = code.decode([c ^ e for c, e in zip(codeword, errors)], config)
        histogram[result.passes] += 1
        failures += result.fail
        wrong += (not result.fail) and result.data != data
        if args.trace:
            print(f"codeword {number}")
            print_trace(result)
    mean = sum(p * n for p, n in enumerate(histogram)) / args.count
    print(f"ber {args.ber}  codewords {args.count}  seed {args.seed}  config {config}")
    print(f"mean passes {mean:.2f}  failures {failures}  undetected errors {wrong}")
    print("passes histogram " + " ".join(f"{p}:{n}" for p, n in enumerate(histogram) if n))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("check", help="check the code construction")
    sub.add_parser("matrix", help="print row block and shift of every column and layer")
    for name, help_text in (("decode", "decode received words from a hex file"), ("simulate", "encode random data, add errors, decode")):
        command = sub.add_parser(name, help=help_text)
        defaults = Config()
        command.add_argument("--pass-limit", type=int, default=defaults.pass_limit)
        command.add_argument("--first-threshold", type=int, default=defaults.first_threshold)
        command.add_argument("--threshold-floor", type=int, default=defaults.threshold_floor)
        command.add_argument("--flip-target", type=int, default=defaults.flip_target)
        if name == "decode":
            command.add_argument("--cfg", help="CONFIG and FLIP_TARGET values, one a line, as in the vector sets")
            command.add_argument("input")
        else:
            command.add_argument("--ber", type=float, default=0.003)
            command.add_argument("--count", type=int, default=20)
            command.add_argument("--seed", type=int, default=1)
            command.add_argument("--trace", action="store_true")
    args = parser.parse_args(argv)
    handlers = {"check": command_check, "matrix": command_matrix, "decode": command_decode, "simulate": command_simulate}
    return handlers[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
