#!/usr/bin/env python3
# Block triangular solve reference

import argparse
import os
import random
import sys
from dataclasses import dataclass, field

# Keep the float64 check on one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402

ELEMENTS = 6
SLOTS = 6
MASK = 0xFFFFFFFF
ZERO_WORD = (0,) * ELEMENTS


@dataclass
class Row:
    row: int
    size: int
    blocks: list = field(default_factory=list)
    rhs: tuple = ZERO_WORD
    # Explicit column words, else taken from column_value()
    block_words: list = None
    dinv_words: list = None


@dataclass
class Pass:
    direction: int
    count: int
    rows: dict
    lanes: list
    load: bool = True
    unload: bool = True
    seed: int = 1
    rhs_order: list = None


# Column value generator, repeated bit for bit in the testbench
def _mix(state, value):
    x = (state ^ ((value * 0x9E3779B1) & MASK)) & MASK
    x ^= (x << 13) & MASK
    x ^= x >> 17
    x ^= (x << 5) & MASK
    return x


def column_value(seed, row, col, j, i, diag):
    state = 0x2545F491
    for value in (seed, row, col, j, i):
        state = _mix(state, value)
    mantissa = state & 0x7FFFFF
    if diag and i == j:
        return (126 << 23) | mantissa
    scale = (state >> 23) & 3
    exponent = (123 if diag else 121) - scale
    return ((state >> 31) << 31) | (exponent << 23) | mantissa


def column_word(seed, row, col, j, diag):
    return tuple(column_value(seed, row, col, j, i, diag) for i in range(ELEMENTS))


def block_columns(seed, row, col, ncols, diag):
    return [column_word(seed, row, col, j, diag) for j in range(ncols)]


def reduce_slots(slots):
    left = fp32.add(fp32.add(slots[0], slots[1]), fp32.add(slots[2], slots[3]))
    return fp32.add(left, fp32.add(slots[4], slots[5]))


def solve_row(rhs, size, blocks, dinv, store):
    """Return x(r) for b(r) = rhs, blocks [(col, [column words])] in stream order and the Dinv columns."""
    slots = [[rhs[i], 0, 0, 0, 0, 0] for i in range(size)]

    # Accumulate off-diagonal columns, one slot per column in turn
    q = 0
    for col, columns in blocks:
        x = store[col]
        for j, word in enumerate(columns):
            slot = q % SLOTS
            for i in range(size):
                slots[i][slot] = fp32.fma_sub(word[i], x[j], slots[i][slot])
            q += 1
    sums = [reduce_slots(slots[i]) for i in range(size)]

    # Apply the inverted diagonal block on a cleared set
    slots = [[0] * SLOTS for _ in range(size)]
    for j in range(size):
        word = dinv[j]
        for i in range(size):
            slots[i][j] = fp32.fma(word[i], sums[j], slots[i][j])
    return tuple(reduce_slots(slots[i]) if i < size else 0 for i in range(ELEMENTS))


def row_blocks(entry, seed, sizes):
    if entry.block_words is not None:
        return list(zip(entry.blocks, entry.block_words))
    return [(col, block_columns(seed, entry.row, col, sizes[col], 0)) for col in entry.blocks]


def row_dinv(entry, seed):
    if entry.dinv_words is not None:
        return entry.dinv_words
    return block_columns(seed, entry.row, entry.row, entry.size, 1)


def run_pass(store, work):
    """Solve one pass in place on store (dict row -> word) and return the issued column count."""
    sizes = {row: entry.size for row, entry in work.rows.items()}
    if work.load:
        for row in work.rhs_order or sorted(work.rows):
            store[row] = work.rows[row].rhs

    # Row order is free inside a topological order, so take index order
    order = sorted(work.rows, reverse=bool(work.direction))
    columns = 0
    for row in order:
        entry = work.rows[row]
        blocks = row_blocks(entry, work.seed, sizes)
        store[row] = solve_row(store.get(row, ZERO_WORD), entry.size, blocks, row_dinv(entry, work.seed), store)
        columns += sum(len(words) for _, words in blocks) + entry.size
    return columns


# Self-test against a float64 solve of the same system

def _random_pass(generator, count, direction, seed):
    rows = {}
    for row in range(count):
        size = generator.randint(3, 6)
        candidates = range(row) if direction == 0 else range(row + 1, count)
        picks = generator.sample(list(candidates), min(len(candidates), generator.randint(0, 5)))
        rhs = tuple((generator.getrandbits(1) << 31) | ((126 + generator.getrandbits(1)) << 23)
                    | generator.getrandbits(23) for _ in range(ELEMENTS))
        rows[row] = Row(row, size, picks, rhs)
    return Pass(direction, count, rows, [sorted(rows)], seed=seed)


def _check_against_float(work, store):
    import numpy

    sizes = {row: entry.size for row, entry in work.rows.items()}
    offsets = {}
    total = 0
    for row in range(work.count):
        offsets[row] = total
        total += sizes[row]
    lower = numpy.zeros((total, total))
    rhs = numpy.zeros(total)
    for row, entry in work.rows.items():
        base = offsets[row]
        rhs[base:base + entry.size] = [fp32.to_float(v) for v in entry.rhs[:entry.size]]
        for col in entry.blocks:
            for j, word in enumerate(block_columns(work.seed, row, col, sizes[col], 0)):
                for i in range(entry.size):
                    lower[base + i, offsets[col] + j] = fp32.to_float(word[i])
        dinv = numpy.array([[fp32.to_float(v) for v in word[:entry.size]]
                            for word in block_columns(work.seed, row, row, entry.size, 1)]).T
        lower[base:base + entry.size, base:base + entry.size] = numpy.linalg.inv(dinv)
    exact = numpy.linalg.solve(lower, rhs)
    model = numpy.concatenate([[fp32.to_float(v) for v in store[row][:sizes[row]]] for row in range(work.count)])
    error = numpy.max(numpy.abs(model - exact)) / max(1e-30, numpy.max(numpy.abs(exact)))
    return error, numpy.max(numpy.abs(exact))


def _selftest(seed):
    generator = random.Random(seed)
    failures = 0
    for direction in (0, 1):
        work = _random_pass(generator, 120, direction, seed + direction)
        store = {}
        columns = run_pass(store, work)
        error, largest = _check_against_float(work, store)
        name = "backward" if direction else "forward"
        print(f"{name}: {work.count} rows, {columns} columns, largest |x| {largest:.3g}, relative error {error:.2e}")
        if not error < 1e-5:
            failures += 1
            print(f"  FAIL {name}: error above 1e-5")

    # Slot interleave and tree order must be visible in the last bits
    store = {0: (0x3F800000,) * ELEMENTS}
    plain = solve_row((0x3F800000,) * ELEMENTS, 6, [(0, block_columns(7, 1, 0, 6, 0))],
                      block_columns(7, 1, 1, 6, 1), store)
    swapped = solve_row((0x3F800000,) * ELEMENTS, 6, [(0, block_columns(7, 1, 0, 6, 0)[::-1])],
                        block_columns(7, 1, 1, 6, 1), {0: (0x3F800000,) * ELEMENTS})
    print(f"column order: {'differs' if plain != swapped else 'same'} when a block's columns are reversed")
    if plain == swapped:
        failures += 1
        print("  FAIL column order: the result does not depend on the slot interleave")
    if failures:
        print(f"FAIL: {failures} checks")
        return 1
    print("PASS: trsv model self-test")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Block triangular solve reference")
    parser.add_argument("--selftest", action="store_true", help="compare random passes with a float64 solve")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.selftest:
        return _selftest(arguments.seed)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
