#!/usr/bin/env python3
"""Solver reference model, after the Carnelian-MOT specification (Assignment, and Change 1 of the
planned metal-only changes), and its test vectors."""

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

COLUMNS = 64
ROWS = 64
BIG = 1 << 22
FORBIDDEN = 0xFFFF
INFINITE = float("inf")
WIDTH = 25
MAX_CASES = 64
INFINITE_MINIMUM = (1 << 24) - 1
EARLY_END_FLAG = 1 << 16


class SolverError(Exception):
    pass


def check_width(value, name):
    if value == INFINITE:
        return
    if not -(1 << (WIDTH - 1)) <= value < (1 << (WIDTH - 1)):
        raise SolverError(f"{name} = {value} does not fit {WIDTH} bits")


def early_end(minimum, nonassign):
    value = INFINITE_MINIMUM if minimum == INFINITE else minimum
    if value >> 16:
        value = 0xFFFF
    return (value >> 8) > nonassign, value


def solve(cost, row_live, fault=None, nonassign=None, events=None):
    """Return (row_column, steps, path_lengths, abandoned); row_column[r] is None when unassigned.

    A nonassign of None models the base, whose abandon is held low.
    """
    u = [0] * ROWS
    v = [0] * COLUMNS
    owner = [None] * COLUMNS
    row_column = [None] * ROWS
    steps = 0
    path_lengths = []
    abandoned = []

    def allowed(i, j):
        if fault == "forbidden-finite":
            return True
        return cost[i][j] != FORBIDDEN

    for r in range(ROWS):
        if not row_live[r]:
            continue
        d = [INFINITE] * COLUMNS
        visited = [False] * COLUMNS
        pred = [None] * COLUMNS
        best_dummy = INFINITE
        dummy_row = None
        i = r
        dist = 0
        row_dist = {r: 0}
        search_steps = 0
        abandon = False

        while True:
            steps += 1
            search_steps += 1
            for j in range(COLUMNS):
                if not visited[j] and allowed(i, j):
                    t = dist + cost[i][j] - u[i] - v[j]
                    check_width(t, "distance")
                    if t < d[j]:
                        d[j] = t
                        pred[j] = i
            t = dist + BIG - u[i]
            if t < best_dummy:
                best_dummy = t
                dummy_row = i

            j_star = None
            for j in range(COLUMNS):
                if not visited[j] and (j_star is None or d[j] < d[j_star]):
                    j_star = j
            no_finite = j_star is None or d[j_star] == INFINITE

            # early end, ahead of both other endings
            if nonassign is not None:
                minimum = INFINITE if no_finite else d[j_star]
                abandon, tested = early_end(minimum, nonassign)
                if events is not None:
                    tally(events, abandon, tested, minimum, nonassign, search_steps,
                          no_finite or best_dummy < d[j_star], j_star is not None and owner[j_star] is None)
                if abandon:
                    break

            if no_finite or best_dummy < d[j_star]:
                end_column = None
                dmin = best_dummy
                break
            dmin = d[j_star]
            visited[j_star] = True
            if owner[j_star] is None:
                end_column = j_star
                break
            i = owner[j_star]
            dist = d[j_star]
            row_dist[i] = dist

        if abandon:
            abandoned.append(r)
            path_lengths.append(0)
            continue

        if dmin >= 2 * BIG + 0xFFFF:
            raise SolverError(f"row {r}: distance {dmin} out of the stated range")

        # dual update
        for j in range(COLUMNS):
            if visited[j] and j != end_column:
                v[j] -= dmin - d[j]
                check_width(v[j], "column potential")
        for row, row_distance in row_dist.items():
            if fault == "root-potential-only" and row != r:
                continue
            u[row] += dmin - row_distance
            check_width(u[row], "row potential")

        # augment
        if end_column is None:
            if dummy_row == r:
                path_lengths.append(0)
                continue
            j = row_column[dummy_row]
            row_column[dummy_row] = None
        else:
            j = end_column
        length = 0
        while True:
            i = pred[j]
            previous = row_column[i]
            owner[j] = i
            row_column[i] = j
            length += 1
            if i == r:
                break
            j = previous
        path_lengths.append(length)

    for j in range(COLUMNS):
        if not -BIG <= v[j] <= 0:
            raise SolverError(f"column {j}: potential {v[j]} outside -BIG to 0")
    for r in range(ROWS):
        if not 0 <= u[r] <= BIG:
            raise SolverError(f"row {r}: potential {u[r]} outside 0 to BIG")
    return row_column, steps, path_lengths, abandoned


EVENT_NAMES = [
    ("first step", "ended at the first step"),
    ("later step", "ended at a later step"),
    ("below 0x10000", "ended, running minimum below 0x10000"),
    ("0x10000 or more", "ended, running minimum 0x10000 or more and finite"),
    ("infinite", "ended, running minimum infinite"),
    ("instead of a dummy", "ended where the base ends at a dummy column"),
    ("instead of a free column", "ended where the base ends at a free column"),
    ("instead of an owned column", "ended where the base goes on through an owned column"),
    ("equal", "went on with bits 15 to 8 of the minimum equal to the non-assignment cost"),
    ("held by 0xff", "went on at a non-assignment cost of 0xFF with a minimum of 0xFFFF or more"),
]


def tally(events, abandon, tested, minimum, nonassign, search_steps, base_dummy, base_free):
    if not abandon:
        if (tested >> 8) == nonassign and nonassign < 0xFF:
            events["equal"] += 1
        if nonassign == 0xFF and tested == 0xFFFF:
            events["held by 0xff"] += 1
        return
    events["first step" if search_steps == 1 else "later step"] += 1
    if minimum == INFINITE:
        events["infinite"] += 1
    elif minimum >= 0x10000:
        events["0x10000 or more"] += 1
    else:
        events["below 0x10000"] += 1
    if base_dummy:
        events["instead of a dummy"] += 1
    elif base_free:
        events["instead of a free column"] += 1
    else:
        events["instead of an owned column"] += 1


def accept(cost, row_live, det_count, nonassign, row_column):
    result = [None] * ROWS
    for r in range(ROWS):
        j = row_column[r]
        if not row_live[r] or j is None:
            continue
        c = cost[r][j]
        if c == FORBIDDEN or j >= det_count or (c >> 8) > nonassign:
            continue
        result[r] = j
    return result


def brute_force(cost, rows, columns):
    """Largest set of allowed pairs, then least total cost; returns (pairs, total)."""
    best = (0, 0)

    def extend(index, used, pairs, total):
        nonlocal best
        if index == len(rows):
            if pairs > best[0] or (pairs == best[0] and total < best[1]):
                best = (pairs, total)
            return
        r = rows[index]
        extend(index + 1, used, pairs, total)
        for j in columns:
            if j not in used and cost[r][j] != FORBIDDEN:
                extend(index + 1, used | {j}, pairs + 1, total + cost[r][j])

    extend(0, frozenset(), 0, 0)
    return best


def small_case(rng):
    rows = sorted(rng.sample(range(ROWS), rng.randint(1, 6)))
    columns = sorted(rng.sample(range(COLUMNS), rng.randint(1, 6)))
    high = rng.choice([4, 40, 0xFFFE])
    cost = [[FORBIDDEN] * COLUMNS for _ in range(ROWS)]
    for r in rows:
        for j in columns:
            if rng.random() < 0.7:
                cost[r][j] = rng.randint(0, high)
    row_live = [r in rows for r in range(ROWS)]
    return cost, row_live, rows, columns


def check_against_brute_force(count, seed, fault):
    rng = random.Random(seed)
    for number in range(count):
        cost, row_live, rows, columns = small_case(rng)
        row_column, _, _, _ = solve(cost, row_live, fault)
        pairs = 0
        total = 0
        for r in rows:
            j = row_column[r]
            if j is None:
                continue
            if cost[r][j] == FORBIDDEN:
                print(f"brute force: case {number}: forbidden pair ({r}, {j}) assigned")
                return False
            pairs += 1
            total += cost[r][j]
        expected = brute_force(cost, rows, columns)
        if (pairs, total) != expected:
            print(f"brute force: case {number}: model gives {pairs} pairs at {total}, "
                  f"optimum is {expected[0]} pairs at {expected[1]}")
            print(f"  rows {rows}, columns {columns}")
            for r in rows:
                print(f"  row {r}: " + " ".join(f"{cost[r][j]:04x}" for j in columns))
            return False
    print(f"brute force: {count} small cases agree with the optimum")
    return True


def check_early_end(count, seed):
    """A cost of 0xFF gives the base, and the rows that are not ended early are solved optimally among
    themselves, since an ended search changes no owner and no potential."""
    rng = random.Random(seed + 1)
    ended = 0
    for number in range(count):
        cost, row_live, rows, columns = small_case(rng)
        if solve(cost, row_live, nonassign=0xFF) != solve(cost, row_live):
            print(f"early end: case {number}: a cost of 0xFF differs from the base")
            return False
        nonassign = rng.choice([0, 0x10, 0x28, rng.randint(0, 0xFE)])
        row_column, _, _, abandoned = solve(cost, row_live, nonassign=nonassign)
        if any(row_column[r] is not None for r in abandoned):
            print(f"early end: case {number}: an ended row holds a column")
            return False
        kept = [r for r in rows if r not in abandoned]
        pairs = sum(1 for r in kept if row_column[r] is not None)
        total = sum(cost[r][row_column[r]] for r in kept if row_column[r] is not None)
        if (pairs, total) != brute_force(cost, kept, columns):
            print(f"early end: case {number}: rows {kept} not solved optimally at cost {nonassign:#04x}")
            return False
        ended += len(abandoned)
    print(f"early end: {count} small cases agree with the base at 0xFF and with the optimum of the "
          f"remaining rows ({ended} searches ended early)")
    return True


def empty_matrix():
    return [[FORBIDDEN] * COLUMNS for _ in range(ROWS)]


def worst_case_matrix():
    # each new row takes column 0 and pushes every earlier row one column up, so a search visits
    # every owned column and its path runs through all of them
    return [[(i + 1) * j for j in range(COLUMNS)] for i in range(ROWS)]


def named_cases():
    cases = []

    cost = empty_matrix()
    cost[0][0] = 0x2000
    cost[1][0] = 0x1000
    cases.append(("review DR-02 first matrix", cost, 0b11, 1, 0xFF))

    cost = empty_matrix()
    cost[0][0] = 60000
    cost[1][0] = 100
    cost[1][1] = 6000
    cases.append(("review DR-02 second matrix", cost, 0b11, 2, 0xFF))

    cost = empty_matrix()
    cost[0][0] = 1000
    cost[1][0] = 10
    cases.append(("two tracks compete for one detection", cost, 0b11, 1, 0xFF))

    cases.append(("worst case", worst_case_matrix(), (1 << 64) - 1, 64, 0xFF))

    cost = [[0xFFFE] * COLUMNS for _ in range(ROWS)]
    cases.append(("every cost 0xfffe", cost, (1 << 64) - 1, 64, 0xFF))

    cost = [[0] * COLUMNS for _ in range(ROWS)]
    cases.append(("every cost zero", cost, (1 << 64) - 1, 64, 0))

    cost = [[FORBIDDEN] * COLUMNS for _ in range(ROWS)]
    cases.append(("every cost forbidden", cost, (1 << 64) - 1, 0, 0xFF))

    cases.append(("no live row", worst_case_matrix(), 0, 64, 0xFF))
    return cases


def early_end_cases():
    cases = []

    cost = empty_matrix()
    cost[0][3] = 0x2100
    cost[1][4] = 0x20FF
    cost[2][5] = 0x2000
    cost[2][4] = 0x2001
    cases.append(("early end at the first step, minimum just above the cost", cost, 0b111, 64, 0x20))

    cost = empty_matrix()
    cost[1][0] = 0
    cost[3][1] = 0x00FF
    cases.append(("early end with no column reached", cost, 0b1111, 64, 0x00))

    cost = empty_matrix()
    cost[0][0] = 0x0100
    cost[0][1] = 0x4000
    cost[1][0] = 0x0100
    cost[1][1] = 0x5000
    cost[2][0] = 0x0010
    cost[2][1] = 0x0800
    cases.append(("early end at the second step, then a search through the same column", cost, 0b111, 64, 0x20))

    cost = empty_matrix()
    cost[0][0] = 0
    cost[0][1] = 0xFFFE
    cost[1][0] = 0x0010
    cost[2][2] = 0xFEFF
    cases.append(("early end on a minimum above 0x10000", cost, 0b111, 64, 0xFE))

    cost = empty_matrix()
    cost[0][0] = 5
    cost[1][0] = 3
    cases.append(("early end where the base takes another row's column", cost, 0b11, 64, 0x10))

    cost = empty_matrix()
    for r in range(3):
        cost[r][0] = 0x0040 * r
    cases.append(("one column for three rows at 0xff", cost, 0b111, 64, 0xFF))
    cases.append(("one column for three rows at 0xfe", cost, 0b111, 64, 0xFE))

    cost = [[0xFFFE] * COLUMNS for _ in range(ROWS)]
    cases.append(("every search ends at its first step", cost, (1 << 64) - 1, 64, 0x00))

    cases.append(("worst case at a low cost", worst_case_matrix(), (1 << 64) - 1, 64, 0x03))
    return cases


def random_case(rng, number):
    live_share = rng.choice([0.1, 0.5, 0.9, 1.0])
    row_live = 0
    for r in range(ROWS):
        if rng.random() < live_share:
            row_live |= 1 << r
    det_count = rng.choice([0, 1, 7, 31, 32, 33, 50, 63, 64, rng.randint(0, 64)])
    forbidden_share = rng.choice([0.0, 0.1, 0.5, 0.9])
    high = rng.choice([3, 255, 4000, 0xFFFE])
    gated = number % 4 != 3
    cost = empty_matrix()
    for r in range(ROWS):
        for j in range(COLUMNS):
            if gated and j >= det_count:
                continue
            if rng.random() < forbidden_share:
                continue
            cost[r][j] = rng.randint(0, high)
    nonassign = rng.choice([0, 0x10, 0x80, 0xFF, rng.randint(0, 255)])
    title = f"random {number}" + ("" if gated else ", costs past the detection count")
    return title, cost, row_live, det_count, nonassign


def case_words(cost, row_live, det_count, nonassign, result, steps, pairs):
    header = row_live | (det_count << 64) | (nonassign << 72) | (steps << 80) | (pairs << 96)
    words = [header]
    for r in range(ROWS):
        word = 0
        for j in range(COLUMNS):
            word |= cost[r][j] << (16 * j)
        words.append(word)
    accepted = 0
    columns = 0
    for r in range(ROWS):
        if result[r] is not None:
            accepted |= 1 << r
            columns |= result[r] << (6 * r)
    words.append(accepted | (columns << 64))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--small", type=int, default=3000, help="small cases checked by brute force")
    parser.add_argument("--random", type=int, default=40, help="random 64 by 64 cases written")
    parser.add_argument("--out", default="build/solver/solver_vectors.hex")
    parser.add_argument("--solver", choices=["base", "a1"], default="base",
                        help="base: abandon held low; a1: revision A1's early end of a search")
    parser.add_argument("--fault", choices=["forbidden-finite", "root-potential-only"],
                        help="run the brute-force check on a model with a known fault, which must fail")
    args = parser.parse_args()

    if not check_against_brute_force(args.small, args.seed, args.fault):
        print("REF FAIL")
        return 1
    if not check_early_end(args.small, args.seed):
        print("REF FAIL")
        return 1
    if args.fault:
        print("REF FAIL: the faulty model was not caught")
        return 1

    rng = random.Random(args.seed)
    early = args.solver == "a1"
    cases = named_cases()
    if early:
        cases += early_end_cases()
    for number in range(args.random):
        cases.append(random_case(rng, number))
    if len(cases) > MAX_CASES:
        print(f"REF FAIL: {len(cases)} cases, the testbench holds {MAX_CASES}")
        return 1

    words = [len(cases) | (EARLY_END_FLAG if early else 0)]
    worst = 0
    events = Counter()
    for title, cost, row_live_mask, det_count, nonassign in cases:
        row_live = [bool(row_live_mask >> r & 1) for r in range(ROWS)]
        row_column, steps, path_lengths, abandoned = solve(cost, row_live, nonassign=nonassign if early else None,
                                                           events=events)
        result = accept(cost, row_live, det_count, nonassign, row_column)
        pairs = sum(1 for j in row_column if j is not None)
        words += case_words(cost, row_live_mask, det_count, nonassign, result, steps, pairs)
        worst = max(worst, steps)
        accepted = sum(1 for j in result if j is not None)
        print(f"{title}: {sum(row_live)} live rows, {steps} steps, {sum(path_lengths)} path columns, "
              f"{len(abandoned)} ended early, {accepted} accepted")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as handle:
        for word in words:
            handle.write(f"{word:0256x}\n")
    print(f"{len(cases)} cases for the {'revision A1' if early else 'base'} solver written to {out}, "
          f"most steps in a solve {worst}")
    if worst != 2080:
        print("REF FAIL: no case reaches 2,080 steps")
        return 1
    if early:
        for key, text in EVENT_NAMES:
            print(f"  {events[key]:5d} decisions {text}")
        missing = [key for key, _ in EVENT_NAMES if events[key] == 0]
        if missing:
            print(f"REF FAIL: no decision {', '.join(missing)}")
            return 1
    print("REF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
