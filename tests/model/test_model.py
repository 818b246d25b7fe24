import filecmp
import itertools
import os
import random
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import carnelian_model as model  # noqa: E402
import gen_cases  # noqa: E402
from carnelian_model import FORBIDDEN, SLOTS, STATE_MAX, STATE_MIN, STEP_BOUND, mac, sat24, solve  # noqa: E402

F = FORBIDDEN


def matrix(rows, columns=model.COLUMNS):
    """Rows of costs, padded with forbidden columns."""
    return {index: list(row) + [F] * (columns - len(row)) for index, row in enumerate(rows)}


def pairs_of(solution):
    return {row: column for row, column in solution.column_of.items() if column is not None}


def brute_force(cost, rows, columns):
    """Largest set of allowed pairs, then least total cost, by enumeration."""
    for size in range(min(len(rows), columns), -1, -1):
        best = None
        for chosen in itertools.combinations(rows, size):
            for picked in itertools.permutations(range(columns), size):
                total = 0
                for row, column in zip(chosen, picked):
                    if cost[row][column] == F:
                        break
                    total += cost[row][column]
                else:
                    if best is None or total < best:
                        best = total
        if best is not None:
            return size, best
    return 0, 0


def outcome(cost, solution):
    pairs = pairs_of(solution)
    return len(pairs), sum(cost[row][column] for row, column in pairs.items())


def random_matrix(rng, rows, columns):
    style = rng.choice(["wide", "narrow", "ties"])
    density = rng.choice([0.2, 0.4, 0.7, 1.0])
    cost = {}
    for row in rows:
        line = []
        for _ in range(columns):
            if rng.random() > density:
                line.append(F)
            elif style == "wide":
                line.append(rng.randint(0, 0xFFFE))
            elif style == "narrow":
                line.append(rng.randint(0, 40))
            else:
                line.append(rng.choice([0, 5, 0xFFFE]))
        cost[row] = line
    return cost


def chain_matrix():
    """Every detection left of every track on a line: row k passes every owned column."""
    return {row: [(10 + row + 2 * column) ** 2 for column in range(64)] for row in range(64)}


class DesignReviewMatrices(unittest.TestCase):
    first = matrix([[0x2000], [0x1000]])
    second = matrix([[60000], [100, 6000]])

    def forbidden_pairs(self, cost, solution):
        return [(row, column) for row, column in pairs_of(solution).items() if cost[row][column] == F]

    def test_first(self):
        solution = solve(self.first, [0, 1])
        self.assertEqual(pairs_of(solution), {1: 0})
        self.assertEqual(self.forbidden_pairs(self.first, solution), [])
        self.assertEqual(model.accepted_pairs(self.first, solution.column_of, 1, 0xFF), {1: 0})

    def test_second(self):
        solution = solve(self.second, [0, 1])
        self.assertEqual(pairs_of(solution), {0: 0, 1: 1})
        self.assertEqual(outcome(self.second, solution), (2, 66000))

    def test_fails_with_finite_forbidden_cost(self):
        solution = solve(self.first, [0, 1], forbidden_infinite=False, check_ranges=False)
        self.assertEqual(self.forbidden_pairs(self.first, solution), [(0, 1)])
        solution = solve(self.second, [0, 1], forbidden_infinite=False, check_ranges=False)
        accepted = model.accepted_pairs(self.second, solution.column_of, 2, 0xFF)
        self.assertNotEqual(accepted, {0: 0, 1: 1})


class BruteForce(unittest.TestCase):
    def cases(self, count, seed):
        rng = random.Random(seed)
        for _ in range(count):
            columns = rng.randint(1, 7)
            rows = sorted(rng.sample(range(9), rng.randint(1, 7)))
            yield rng, rows, columns, random_matrix(rng, rows, columns)

    def test_random_gated_matrices(self):
        for _, rows, columns, cost in self.cases(1000, 5):
            solution = solve(cost, rows, columns)
            with self.subTest(rows=rows, cost=cost):
                self.assertEqual(outcome(cost, solution), brute_force(cost, rows, columns))
                self.assertTrue(all(cost[r][c] != F for r, c in pairs_of(solution).items()))

    def test_fails_without_dummy_columns(self):
        disagreements = 0
        for _, rows, columns, cost in self.cases(1000, 5):
            solution = solve(cost, rows, columns, dummy_columns=False, check_ranges=False)
            if outcome(cost, solution) != brute_force(cost, rows, columns):
                disagreements += 1
        self.assertGreater(disagreements, 0)


class Compete(unittest.TestCase):
    cost = matrix([[1000], [10]])

    def test_optimum_keeps_cheaper(self):
        solution = solve(self.cost, [0, 1])
        self.assertEqual(pairs_of(solution), {1: 0})
        self.assertEqual(solution.steps, 3)

    def test_fails_without_dummy_columns(self):
        solution = solve(self.cost, [0, 1], dummy_columns=False, check_ranges=False)
        self.assertNotEqual(pairs_of(solution), {1: 0})


class StepBound(unittest.TestCase):
    def within_bound(self, solution):
        return solution.steps <= STEP_BOUND and all(
            steps <= index + 1 for index, steps in enumerate(solution.steps_per_row))

    def test_random_full_matrices(self):
        rng = random.Random(17)
        for density in (1.0, 0.5, 0.1):
            for style in ("wide", "narrow"):
                cost = {}
                for row in range(64):
                    cost[row] = [F if rng.random() > density else
                                 rng.randint(0, 0xFFFE if style == "wide" else 20) for _ in range(64)]
                solution = solve(cost, list(range(64)))
                with self.subTest(density=density, style=style):
                    self.assertTrue(self.within_bound(solution))

    def test_attained(self):
        solution = solve(chain_matrix(), list(range(64)))
        self.assertEqual(solution.steps, STEP_BOUND)
        self.assertEqual(solution.steps_per_row, list(range(1, 65)))
        self.assertEqual(pairs_of(solution), {row: 63 - row for row in range(64)})

    def test_attained_in_workload(self):
        with open(os.path.join(ROOT, "tests", "cases", "workload.mem")) as handle:
            steps = [int(line, 16) & 0xFFFFFFFF for line in handle
                     if not line.startswith("//") and int(line[:2], 16) == gen_cases.STEPS]
        self.assertIn(STEP_BOUND, steps)

    def test_fails_without_visited_bits(self):
        solution = solve(chain_matrix(), list(range(64)), honour_visited=False, step_limit=200,
                         check_ranges=False)
        self.assertFalse(self.within_bound(solution))


class EarlyEnd(unittest.TestCase):
    """Revision A1: a search ends, leaving its row unassigned, when its running minimum is too high."""

    def test_saturation(self):
        self.assertFalse(model.early_end_fires(0x80FF, 0x80))
        self.assertTrue(model.early_end_fires(0x8100, 0x80))
        self.assertTrue(model.early_end_fires(0x10000, 0xFE))
        self.assertFalse(model.early_end_fires(0x10000, 0xFF))
        self.assertFalse(model.early_end_fires(model.REGISTERED_INFINITE, 0xFF))

    def test_ff_gives_base(self):
        for _, rows, columns, cost in BruteForce().cases(500, 11):
            base = solve(cost, rows, columns)
            revised = solve(cost, rows, columns, early_end=0xFF)
            with self.subTest(rows=rows, cost=cost):
                self.assertEqual(revised.column_of, base.column_of)
                self.assertEqual(revised.steps, base.steps)
                self.assertEqual(revised.early_ends, [])
        revised = solve(chain_matrix(), list(range(64)), early_end=0xFF)
        self.assertEqual(revised.steps, STEP_BOUND)

    def test_kept_rows_optimal(self):
        rng = random.Random(23)
        fired = 0
        for _, rows, columns, cost in BruteForce().cases(1000, 13):
            nonassign = rng.choice([0x00, 0x20, 0x80, 0xC0, 0xFE])
            solution = solve(cost, rows, columns, early_end=nonassign)
            kept = [row for row in rows if row not in solution.early_ends]
            fired += len(solution.early_ends)
            with self.subTest(rows=rows, cost=cost, nonassign=nonassign):
                self.assertTrue(all(solution.column_of[row] is None for row in solution.early_ends))
                self.assertEqual(outcome(cost, solution), brute_force(cost, kept, columns))
        self.assertGreater(fired, 100)

    # row 0 owns column 0, and row 1 reaches only column 0, more cheaply; with no other column
    # the second step's minimum is infinite, so the search ends and row 0 keeps its column
    released = matrix([[0x7000], [0x6000]])

    def test_release_prevented(self):
        base = solve(self.released, [0, 1])
        self.assertEqual(pairs_of(base), {1: 0})
        revised = solve(self.released, [0, 1], early_end=0x80)
        self.assertEqual(pairs_of(revised), {0: 0})
        self.assertEqual(revised.early_ends, [1])
        self.assertEqual(revised.steps_per_row, [1, 2])
        self.assertEqual(model.accepted_pairs(self.released, revised.column_of, 1, 0x80), {0: 0})

    def test_release_fails_when_ended_at_dummy(self):
        revised = solve(self.released, [0, 1], early_end=0x80, early_end_at_dummy=True)
        self.assertNotEqual(pairs_of(revised), {0: 0})

    # row 1's only acceptable column is row 0's, and moving row 0 to column 1 raises the path
    # to 0x4000 + 0x3000 - 0x1000 = 0x6000, above 0x40FF, so revision A1 keeps one pair where
    # the optimum of acceptable pairs has two
    not_optimal = matrix([[0x1000, 0x3000], [0x4000]])

    def test_not_optimal(self):
        base = solve(self.not_optimal, [0, 1])
        self.assertEqual(model.accepted_pairs(self.not_optimal, base.column_of, 2, 0x40), {0: 1, 1: 0})
        revised = solve(self.not_optimal, [0, 1], early_end=0x40)
        self.assertEqual(revised.early_ends, [1])
        self.assertEqual(model.accepted_pairs(self.not_optimal, revised.column_of, 2, 0x40), {0: 0})

    def test_fewer_steps(self):
        revised = solve(chain_matrix(), list(range(64)), early_end=0x00)
        self.assertLess(revised.steps, STEP_BOUND)
        self.assertGreater(len(revised.early_ends), 0)


def truncating_mac(products=(), c=0, k=0):
    accumulator = sum(sign * a * b for sign, a, b in products)
    if k > 0:
        return sat24((accumulator + (c << k)) >> k)
    return sat24(accumulator << -k)


def wrapping_mac(products=(), c=0, k=0):
    accumulator = sum(sign * a * b for sign, a, b in products)
    if k > 0:
        value = (accumulator + (c << k) + (1 << (k - 1))) >> k
    else:
        value = accumulator << -k
    return model.signed(value, 24)


MAC_CASES = [
    (([(1, 3, 8)], 0, 4), 2),
    (([(1, -3, 8)], 0, 4), -1),
    (([(1, 5, 5)], 0, 4), 2),
    (([(1, -5, 5)], 0, 4), -2),
    (([(1, 1, 7)], 0, 4), 0),
    (([(1, -1, 8)], 0, 4), 0),
    (([(1, -1, 9)], 0, 4), -1),
    (([(1, 2, 3)], 5, 2), 7),
    (([(1, 7, 3), (-1, 2, 5)], 0, 1), 6),
    (([(-1, 7, 3), (1, 2, 5)], 0, 1), -5),
    (([(1, 256, 256)], -3, 16), -2),
    (([(1, STATE_MAX, STATE_MAX)], 0, 16), STATE_MAX),
    (([(1, STATE_MIN, STATE_MAX)], 0, 16), STATE_MIN),
    (([(1, 1000, 1000)], STATE_MAX, 8), STATE_MAX),
    (([(1, 3, 4)], 0, 0), 12),
    (([(1, 3, 4)], 0, -3), 96),
    (([(1, -3, 4)], 0, -3), -96),
    (([(1, 1 << 20, 1 << 10)], 0, -1), STATE_MAX),
    (([(1, -(1 << 20), 1 << 10)], 0, -1), STATE_MIN),
    (([(1, 1 << 11, 1 << 11)], 0, -1), STATE_MAX),
]


def mac_mismatches(function):
    return [(arguments, expected) for arguments, expected in MAC_CASES if function(*arguments) != expected]


class MultiplyAccumulate(unittest.TestCase):
    def test_rounding_and_saturation(self):
        self.assertEqual(mac_mismatches(mac), [])

    def test_operands(self):
        with self.assertRaises(ValueError):
            mac([(1, 1 << 23, 1)], 0, 4)
        with self.assertRaises(ValueError):
            mac([(1, 1, 1)], 1, 0)

    def test_helpers(self):
        self.assertEqual(model.floor16(3), 16)
        self.assertEqual(model.floor16(17), 17)
        self.assertEqual(model.neg(STATE_MIN), STATE_MAX)
        self.assertEqual(model.add(STATE_MAX, 1), STATE_MAX)

    def test_fails_with_truncation_or_wrapping(self):
        self.assertNotEqual(mac_mismatches(truncating_mac), [])
        self.assertNotEqual(mac_mismatches(wrapping_mac), [])


def float_predict(track, config):
    """Floating-point constant-velocity prediction in position units."""
    dt = config.dt / 256.0
    state = [track.x, track.y, track.vx / 256.0, track.vy / 256.0]
    p = [[model.entry(track.p, a, b) / 16.0 for b in model.STATE_ORDER] for a in model.STATE_ORDER]
    transition = [[1, 0, dt, 0], [0, 1, 0, dt], [0, 0, 1, 0], [0, 0, 0, 1]]

    state = [sum(transition[i][k] * state[k] for k in range(4)) for i in range(4)]
    fp = [[sum(transition[i][k] * p[k][j] for k in range(4)) for j in range(4)] for i in range(4)]
    p = [[sum(fp[i][k] * transition[j][k] for k in range(4)) for j in range(4)] for i in range(4)]
    for i, noise in enumerate((config.q_pos, config.q_pos, config.q_vel, config.q_vel)):
        p[i][i] += noise / 16.0
    return state, p


def float_update(track, r, z):
    """Floating-point update from the fixed-point prediction in track, with the 2x2 measurement noise r."""
    state = [track.x, track.y, track.vx / 256.0, track.vy / 256.0]
    p = [[model.entry(track.p, a, b) / 16.0 for b in model.STATE_ORDER] for a in model.STATE_ORDER]
    s = [[p[0][0] + r[0][0], p[0][1] + r[0][1]], [p[1][0] + r[1][0], p[1][1] + r[1][1]]]
    det = s[0][0] * s[1][1] - s[0][1] * s[1][0]
    s_inverse = [[s[1][1] / det, -s[0][1] / det], [-s[1][0] / det, s[0][0] / det]]
    gain = [[sum(p[i][k] * s_inverse[k][j] for k in range(2)) for j in range(2)] for i in range(4)]
    innovation = [z[0] - state[0], z[1] - state[1]]
    state = [state[i] + gain[i][0] * innovation[0] + gain[i][1] * innovation[1] for i in range(4)]
    p = [[p[i][j] - gain[i][0] * p[0][j] - gain[i][1] * p[1][j] for j in range(4)] for i in range(4)]
    return s_inverse, state, p


def benign_tracks(seed, count):
    rng = random.Random(seed)
    for _ in range(count):
        config = model.Config(dt=rng.choice([0x80, 0x100, 0x180]), q_pos=rng.randint(4, 100),
                              q_vel=rng.randint(4, 100), r_xx=rng.randint(16, 400))
        config.r_yy = config.r_xx
        track = model.Track(slot=0, identifier=0, x=rng.randint(-5000, 5000), y=rng.randint(-5000, 5000),
                            vx=rng.randint(-5000, 5000), vy=rng.randint(-5000, 5000))
        variance = rng.randint(64, 4000)
        velocity_variance = rng.randint(64, 2000)
        # correlations of at most a half keep the covariance positive definite
        limit = int(0.5 * (variance * velocity_variance) ** 0.5)
        track.p = {"xx": variance, "xy": rng.randint(-variance // 4, variance // 4),
                   "xvx": rng.randint(-limit, limit), "xvy": rng.randint(-limit // 4, limit // 4),
                   "yy": variance + rng.randint(0, 200), "yvx": rng.randint(-limit // 4, limit // 4),
                   "yvy": rng.randint(-limit, limit), "vxvx": velocity_variance,
                   "vxvy": rng.randint(-velocity_variance // 4, velocity_variance // 4),
                   "vyvy": velocity_variance + rng.randint(0, 200)}
        z = (track.x + rng.randint(-20, 20), track.y + rng.randint(-20, 20))
        yield config, track, z


def correlated_tracks(seed, count):
    """The benign tracks with a full measurement noise: unequal variances and a correlation up to 0.8."""
    rng = random.Random(seed + 1000)
    for config, track, z in benign_tracks(seed, count):
        config.r_yy = rng.randint(16, 400)
        limit = int(0.8 * (config.r_xx * config.r_yy) ** 0.5)
        config.r_xy = rng.choice([-1, 1]) * rng.randint(limit // 4, limit)
        yield config, track, z


def noise_matrix(config, scale=1.0, cross=True):
    r_xy = config.r_xy if cross else 0
    return [[scale * config.r_xx / 16.0, scale * r_xy / 16.0], [scale * r_xy / 16.0, scale * config.r_yy / 16.0]]


# tolerances of one predict or update on benign values, in position units and time units
POSITION_TOLERANCE = 0.6
VELOCITY_TOLERANCE = 0.025
COVARIANCE_TOLERANCE = 0.004
S_INVERSE_TOLERANCE = 0.004


def covariance_error(fixed, p, prior):
    """Largest error beyond one LSB, relative to the standard deviations of the prior."""
    worst = 0.0
    for i, a in enumerate(model.STATE_ORDER):
        for j, b in enumerate(model.STATE_ORDER):
            scale = (prior[i][i] * prior[j][j]) ** 0.5
            worst = max(worst, (abs(model.entry(fixed.p, a, b) / 16.0 - p[i][j]) - 1 / 16.0) / scale)
    return worst


def as_matrix(track):
    return [[model.entry(track.p, a, b) / 16.0 for b in model.STATE_ORDER] for a in model.STATE_ORDER]


def kalman_errors(config, track, z, r_scale=1.0, cross=True):
    """Largest differences of one predict and one update between the model and floating point."""
    fixed = model.Track(slot=0, identifier=0, x=track.x, y=track.y, vx=track.vx, vy=track.vy, p=dict(track.p))
    state, p = float_predict(fixed, config)
    model.predict_track(fixed, config)
    position = max(abs(fixed.x - state[0]), abs(fixed.y - state[1]))
    velocity = max(abs(fixed.vx / 256.0 - state[2]), abs(fixed.vy / 256.0 - state[3]))
    covariance = covariance_error(fixed, p, as_matrix(track))

    prior = as_matrix(fixed)
    s_inverse, state, p = float_update(fixed, noise_matrix(config, r_scale, cross), z)
    scale = 16.0 * 2.0 ** -fixed.s_inverse.e
    inverse = [[fixed.s_inverse.m_xx * scale, fixed.s_inverse.m_xy * scale],
               [fixed.s_inverse.m_xy * scale, fixed.s_inverse.m_yy * scale]]
    inverse_error = max(abs(inverse[i][j] - s_inverse[i][j]) / abs(s_inverse[i][i])
                        for i in range(2) for j in range(2))
    model.update_track(fixed, *z)
    position = max(position, abs(fixed.x - state[0]), abs(fixed.y - state[1]))
    velocity = max(velocity, abs(fixed.vx / 256.0 - state[2]), abs(fixed.vy / 256.0 - state[3]))
    covariance = max(covariance, covariance_error(fixed, p, prior))
    return position, velocity, covariance, inverse_error


def within_tolerance(errors):
    position, velocity, covariance, inverse_error = errors
    return (position <= POSITION_TOLERANCE and velocity <= VELOCITY_TOLERANCE
            and covariance <= COVARIANCE_TOLERANCE and inverse_error <= S_INVERSE_TOLERANCE)


class KalmanAgainstFloat(unittest.TestCase):
    def test_benign_values(self):
        for config, track, z in benign_tracks(3, 400):
            errors = kalman_errors(config, track, z)
            with self.subTest(config=config, track=track, z=z, errors=errors):
                self.assertTrue(within_tolerance(errors))

    def test_fails_with_wrong_noise(self):
        failures = sum(not within_tolerance(kalman_errors(config, track, z, r_scale=2.0))
                       for config, track, z in benign_tracks(3, 50))
        self.assertGreater(failures, 0)

    def test_correlated_noise(self):
        for config, track, z in correlated_tracks(5, 400):
            errors = kalman_errors(config, track, z)
            with self.subTest(config=config, track=track, z=z, errors=errors):
                self.assertTrue(within_tolerance(errors))

    def test_fails_without_cross_term(self):
        failures = sum(not within_tolerance(kalman_errors(config, track, z, cross=False))
                       for config, track, z in correlated_tracks(5, 50))
        self.assertGreater(failures, 0)


class GateAndCost(unittest.TestCase):
    def test_cost_against_float(self):
        rng = random.Random(9)
        for config, track, z in itertools.chain(benign_tracks(4, 200), correlated_tracks(6, 200)):
            model.predict_track(track, config)
            s = track.s_inverse
            scale = 16.0 * 2.0 ** -s.e
            dx, dy = z[0] - track.x, z[1] - track.y
            distance = 256 * scale * (s.m_xx * dx * dx + 2 * s.m_xy * dx * dy + s.m_yy * dy * dy)
            cost = model.gate_cost(track.x, track.y, s, z[0], z[1], 0xFFFF)
            self.assertEqual(cost, min(int(distance), 0xFFFE) if distance <= 0xFFFF else F)
            self.assertEqual(model.gate_cost(track.x, track.y, s, track.x + 32768, track.y, 0xFFFF), F)
            threshold = rng.randint(0, 0xFFFF)
            expected = F if cost == F or cost > threshold else cost
            self.assertEqual(model.gate_cost(track.x, track.y, s, z[0], z[1], threshold), expected)


class MeasurementNoiseRegisters(unittest.TestCase):
    def test_defaults_and_fields(self):
        tracker = model.Tracker()
        self.assertEqual(tracker.config, model.Config())
        self.assertEqual((tracker.config.r_xx, tracker.config.r_yy, tracker.config.r_xy), (64, 64, 0))
        tracker.write(model.ADDRESS_R_YY, 0xFFFFFFFF)
        tracker.write(model.ADDRESS_R_XY, 0xFFFFFFFF)
        self.assertEqual(tracker.registers[model.ADDRESS_R_YY], 0x7FFFFF)
        self.assertEqual(tracker.registers[model.ADDRESS_R_XY], 0xFFFFFF)
        tracker.write(0x03C, 5)
        self.assertNotIn(0x03C, tracker.registers)
        for raw, value in ((0xFFFFF0, -16), (0x800000, -(1 << 23)), (0x7FFFFF, (1 << 23) - 1), (0x000140, 320)):
            tracker.write(model.ADDRESS_R_XY, raw)
            tracker.apply()
            self.assertEqual(tracker.pending.r_xy, value)
            self.assertEqual(tracker.pending.registers()[model.ADDRESS_R_XY], raw)


def diagonal(xx, yy, xy=0):
    p = {name: 0 for name in model.COVARIANCE_ENTRIES}
    p.update(xx=xx, yy=yy, xy=xy)
    return p


class NotPositiveDefinite(unittest.TestCase):
    def test_determinant_at_the_boundary(self):
        # s = (17, 26, 21) gives det = 1, the least positive-definite case, where r is clamped
        config = model.Config(r_xx=1, r_yy=10, r_xy=21)
        self.assertEqual(model.innovation_inverse(diagonal(16, 16), config), model.SInverse(26, -21, 17, 0))
        for r_xy, det in ((22, -42), (-22, -42), (-21, 1)):
            config.r_xy = r_xy
            inverse = model.innovation_inverse(diagonal(16, 16), config)
            self.assertEqual(inverse.not_gated, det <= 0)
        config = model.Config(r_xx=1, r_yy=1, r_xy=17)
        self.assertEqual(model.innovation_inverse(diagonal(16, 16), config), model.SInverse(0, 0, 0, 0, True))

    def test_cross_term_saturates(self):
        config = model.Config(r_xx=0x7FFFFF, r_yy=0x7FFFFF, r_xy=-(1 << 23))
        inverse = model.innovation_inverse(diagonal(0x7FFFFF, 0x7FFFFF, -5), config)
        self.assertEqual(inverse, model.SInverse(0, 0, 0, 0, True))
        config.r_xy = (1 << 23) - 1
        inverse = model.innovation_inverse(diagonal(0x7FFFFF, 0x7FFFFF, 10), config)
        self.assertEqual(inverse, model.SInverse(0, 0, 0, 0, True))
        inverse = model.innovation_inverse(diagonal(0x7FFFFF, 0x7FFFFF, -10), config)
        self.assertFalse(inverse.not_gated)

    def test_gate_forbids_the_row(self):
        s_inverse = model.SInverse(not_gated=True)
        self.assertEqual(model.gate_cost(0, 0, s_inverse, 0, 0, 0xFFFF), F)
        track = model.Track(slot=0, identifier=0, x=0, y=0, s_inverse=s_inverse)
        self.assertEqual(model.cost_row(track, [(0, 0), (1, -1)], 0xFFFF), [F] * 64)
        self.assertEqual(track.mean_word() >> 205 & 1, 1)

    def singular_tracker(self, d=3, r_xy=2000):
        """One track born at (100, 200) whose next innovation covariance is not positive definite."""
        tracker = model.Tracker()
        tracker.write(model.ADDRESS_MANAGE, (d << 8) | (5 << 4) | 3)
        tracker.apply()
        tracker.run_frame([model.encode_detection(100, 200)])
        tracker.write(model.ADDRESS_R_XY, r_xy)
        tracker.apply()
        return tracker

    def test_frame(self):
        tracker = self.singular_tracker()
        predicted, _ = tracker.preview()
        self.assertEqual(predicted[0].s_inverse, model.SInverse(0, 0, 0, 0, True))
        self.assertEqual(predicted[0].mean_word() >> 205 & 1, 1)

        result = tracker.run_frame([model.encode_detection(100, 200), model.encode_detection(103, 198)])
        self.assertEqual(result.not_gated, [0])
        self.assertEqual(result.costs[0], [F] * 64)
        self.assertEqual(result.pairs, {})
        self.assertEqual(result.births, [1, 2])
        self.assertTrue(result.error)
        self.assertTrue(result.status & model.STATUS_S_SINGULAR)
        self.assertFalse(result.status & model.STATUS_BIRTH_DROP)

        track = tracker.slots[0]
        self.assertEqual((track.x, track.y, track.vx, track.vy, track.p),
                         (predicted[0].x, predicted[0].y, predicted[0].vx, predicted[0].vy, predicted[0].p))
        self.assertEqual((track.misses, track.hits, track.associated), (1, 0b10, False))
        self.assertEqual(track.mean_word() >> 205 & 1, 0)
        self.assertEqual(tracker.slots[1].mean_word() >> 205 & 1, 0)

    def test_flag_is_captured_then_cleared(self):
        tracker = self.singular_tracker()
        result = tracker.run_frame([])
        self.assertTrue(result.error and result.status & model.STATUS_S_SINGULAR)
        tracker.write(model.ADDRESS_CONTROL, 2)
        tracker.write(model.ADDRESS_R_XY, 0)
        tracker.apply()
        result = tracker.run_frame([])
        self.assertFalse(result.error)
        self.assertTrue(result.status & model.STATUS_S_SINGULAR)
        result = tracker.run_frame([])
        self.assertFalse(result.status & model.STATUS_S_SINGULAR)

    def test_covariance_growth_restores_the_gate(self):
        tracker = self.singular_tracker()
        gated_again = None
        for frame in range(3):
            result = tracker.run_frame([])
            if not result.not_gated:
                gated_again = frame
                break
        self.assertEqual(gated_again, 1)
        self.assertTrue(result.status & model.STATUS_S_SINGULAR)
        self.assertFalse(result.error)

    def test_track_is_deleted_after_d_misses(self):
        for d in (1, 3, 15):
            tracker = self.singular_tracker(d, r_xy=STATE_MAX)
            for frame in range(d):
                result = tracker.run_frame([])
                self.assertEqual(result.not_gated, [0])
                self.assertTrue(result.status & model.STATUS_S_SINGULAR)
            self.assertEqual(result.deletions, [0])
            self.assertEqual(result.words, [model.NO_TRACK_WORD])


class TrackManagement(unittest.TestCase):
    def test_confirmed_in_mth_frame_and_deleted_after_d_misses(self):
        for m, d in ((1, 1), (2, 3), (3, 3), (4, 2)):
            tracker = model.Tracker()
            tracker.write(model.ADDRESS_MANAGE, (d << 8) | (5 << 4) | m)
            tracker.apply()
            confirmed_in = None
            for frame in range(6):
                result = tracker.run_frame([model.encode_detection(100, 100)])
                if confirmed_in is None and result.words[0] >> 118 & 1:
                    confirmed_in = frame
            self.assertEqual(confirmed_in, m - 1)
            for miss in range(1, d + 1):
                result = tracker.run_frame([model.EMPTY_BEAT])
                self.assertEqual(result.words == [model.NO_TRACK_WORD], miss == d)

    def test_birth_drop(self):
        tracker = model.Tracker()
        tracker.run_frame([model.encode_detection(1000 * i, 0) for i in range(64)])
        result = tracker.run_frame([model.encode_detection(1000 * i, 5000) for i in range(64)])
        self.assertTrue(result.error)
        self.assertTrue(result.status & model.STATUS_BIRTH_DROP)
        tracker.write(model.ADDRESS_CONTROL, 2)
        result = tracker.run_frame([model.encode_detection(1000 * i, 0) for i in range(64)])
        self.assertFalse(result.error)
        self.assertTrue(result.status & model.STATUS_BIRTH_DROP)
        result = tracker.run_frame([model.encode_detection(1000 * i, 0) for i in range(64)])
        self.assertFalse(result.status & model.STATUS_BIRTH_DROP)


class ExcessDrop(unittest.TestCase):
    """Revision A1: EXCESS_DROP, STATUS bit 24, for a detection beat past the 64th of a frame."""

    def beats(self, count, row=0):
        return [model.encode_detection(1000 * (i % 64), 3000 * row + 5 * (i // 64)) for i in range(count)]

    def flag(self, result):
        return bool(result.status & model.STATUS_EXCESS_DROP)

    def test_set_past_the_64th_detection(self):
        for count in (63, 64, 65, 70):
            tracker = model.Tracker(revision="A1")
            result = tracker.run_frame(self.beats(count))
            with self.subTest(count=count):
                self.assertEqual(self.flag(result), count > 64)
                self.assertEqual(result.excess, max(count - 64, 0))
                self.assertEqual(result.status >> 7 & 0x7F, min(count, 64))
                self.assertFalse(result.error)

    def test_empty_beat_is_no_detection(self):
        tracker = model.Tracker(revision="A1")
        result = tracker.run_frame(self.beats(64) + [model.EMPTY_BEAT])
        self.assertFalse(self.flag(result))
        result = tracker.run_frame(self.beats(65, row=1) + [model.EMPTY_BEAT])
        self.assertTrue(self.flag(result))

    def test_base_unchanged(self):
        tracker = model.Tracker()
        revised = model.Tracker(revision="A1")
        for count in (70, 10, 64):
            result = tracker.run_frame(self.beats(count))
            other = revised.run_frame(self.beats(count))
            self.assertFalse(self.flag(result))
            self.assertEqual(other.status & ~model.STATUS_EXCESS_DROP, result.status)
            self.assertEqual(other.words, result.words)
            self.assertEqual(other.error, result.error)

    def test_sticky_until_a_held_clear(self):
        tracker = model.Tracker(revision="A1")
        flags = [self.flag(tracker.run_frame(self.beats(count))) for count in (70, 10, 64)]
        self.assertEqual(flags, [True, True, True])
        tracker.write(model.ADDRESS_CONTROL, 2)
        flags = [self.flag(tracker.run_frame(self.beats(count))) for count in (10, 10)]
        self.assertEqual(flags, [True, False])

    def test_event_after_the_clear_is_reported(self):
        # design review DR-15: a clear written after frame N's capture must not hide an excess in frame N+1
        tracker = model.Tracker(revision="A1")
        self.assertTrue(self.flag(tracker.run_frame(self.beats(70))))
        tracker.write(model.ADDRESS_CONTROL, 2)
        flags = [self.flag(tracker.run_frame(self.beats(count))) for count in (65, 10, 65, 10)]
        self.assertEqual(flags, [True, False, True, True])

    def test_core_reset(self):
        tracker = model.Tracker(revision="A1")
        result = tracker.run_frame(self.beats(70))
        tracker.core_reset()
        self.assertEqual(tracker.status, result.status)
        self.assertEqual(tracker.live_slots(), [])
        self.assertFalse(self.flag(tracker.run_frame(self.beats(10))))

    def test_core_reset_loses_a_clear(self):
        tracker = model.Tracker(revision="A1")
        tracker.run_frame(self.beats(70))
        tracker.write(model.ADDRESS_CONTROL, 2)
        tracker.core_reset()
        flags = [self.flag(tracker.run_frame(self.beats(count))) for count in (65, 10)]
        self.assertEqual(flags, [True, True])

    def test_with_birth_drop(self):
        tracker = model.Tracker(revision="A1")
        tracker.run_frame(self.beats(64))
        result = tracker.run_frame(self.beats(70, row=1))
        self.assertEqual(result.status & (model.STATUS_BIRTH_DROP | model.STATUS_EXCESS_DROP),
                         model.STATUS_BIRTH_DROP | model.STATUS_EXCESS_DROP)
        self.assertTrue(result.error)
        self.assertEqual(result.dropped, 64)


def track_fields(word):
    return {
        "x": model.signed(word, 24),
        "y": model.signed(word >> 24, 24),
        "vx": model.signed(word >> 48, 24),
        "vy": model.signed(word >> 72, 24),
        "slot": (word >> 112) & 0x3F,
        "misses": (word >> 120) & 0xF,
        "none": word >> 127,
    }


def built(build):
    """Scenario of a generator function, written to a folder that is thrown away."""
    committed = gen_cases.CASES
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.CASES = folder
        try:
            return build()
        finally:
            gen_cases.CASES = committed


class LimitScenarios(unittest.TestCase):
    def test_scaled_distance(self):
        s_inverse = model.SInverse(4194304, 0, 4194304, 45)
        self.assertEqual(model.scaled_distance(0, 0, s_inverse, 8191, 0), 8191 * 8191 >> 11)
        self.assertEqual(model.scaled_distance(0, 0, s_inverse, -32768, 32767), (32768 ** 2 + 32767 ** 2) >> 11)
        self.assertIsNone(model.scaled_distance(0, 0, s_inverse, 32768, 0))
        self.assertIsNone(model.scaled_distance(0, 0, s_inverse, 0, -32769))
        small = model.SInverse(16, 0, 16, 8)
        self.assertEqual(model.scaled_distance(5, 5, small, 8, 1), (16 * 9 + 16 * 16) << 4)

    def test_square_offset_hits_every_target(self):
        s_inverse = model.SInverse(4194304, 0, 4194304, 45)

        def scaled(dx, dy):
            return model.scaled_distance(0, 0, s_inverse, dx, dy)

        for target in (0, 1, 0x1300, 0xFFFE, 0xFFFF, 0x10000, 0x1FFFF):
            dx, dy = gen_cases.square_offset(scaled, target, 16_000)
            with self.subTest(target=target):
                self.assertEqual(scaled(dx, dy), target)

    def test_gate_reach(self):
        track = model.Track(slot=0, identifier=0, x=100, y=-100, s_inverse=model.SInverse(356, 0, 356, 17))
        config = model.Config(gate_threshold=0x4000)
        reach = gen_cases.gate_reach(lambda step: gen_cases.cost_from(track, config, track.x + step, track.y))
        self.assertNotEqual(gen_cases.cost_from(track, config, track.x + reach, track.y), F)
        self.assertEqual(gen_cases.cost_from(track, config, track.x + reach + 1, track.y), F)

    def test_steep_births_saturate_by_less_than_half(self):
        config = model.Config(dt=1, q_pos=0, q_vel=0, r_xx=0, r_yy=0)
        pairs = gen_cases.steep_births(config)
        shifts = []
        for p0_pos, p0_vel in pairs:
            trial = model.Config(dt=1, q_pos=0, q_vel=0, r_xx=0, r_yy=0, p0_pos=p0_pos, p0_vel=p0_vel)
            shift, gain = gen_cases.velocity_gain(trial)
            shifts.append(shift)
            self.assertGreater(gain, STATE_MAX)
            self.assertLessEqual(gain, STATE_MAX * 3 // 2)
        self.assertEqual(shifts, list(range(-12, 1)))

    def test_rows_puts_every_slot_on_top(self):
        scenario = built(gen_cases.rows)
        tops = set()
        gaps = 0
        live = []
        for result in scenario.results:
            if live:
                tops.add(max(live))
                gaps += live != list(range(len(live)))
            live = [track_fields(word)["slot"] for word in result.words if not track_fields(word)["none"]]
        self.assertEqual(tops, set(range(SLOTS)))
        self.assertGreater(gaps, 30)

    def test_limits_saturates(self):
        scenario = built(gen_cases.limits)
        fields = [track_fields(word) for result in scenario.results for word in result.words]
        for name in ("x", "y", "vx", "vy"):
            with self.subTest(field=name):
                self.assertIn(STATE_MAX, [item[name] for item in fields])
                self.assertIn(STATE_MIN, [item[name] for item in fields])
        self.assertIn(14, [item["misses"] for item in fields])
        self.assertIn(-(1 << 22), [item["x"] for item in fields])
        self.assertIn((1 << 22) - 1, [item["y"] for item in fields])


class ScenarioFiles(unittest.TestCase):
    def test_committed_files_match_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            committed = gen_cases.CASES
            gen_cases.CASES = folder
            try:
                for name, build in gen_cases.SCENARIOS.items():
                    build()
            finally:
                gen_cases.CASES = committed
            for name in gen_cases.SCENARIOS:
                with self.subTest(name=name):
                    self.assertTrue(filecmp.cmp(os.path.join(folder, name + ".mem"),
                                                os.path.join(committed, name + ".mem"), shallow=False))

    def test_record_order(self):
        for name in gen_cases.SCENARIOS:
            with open(os.path.join(gen_cases.CASES, name + ".mem")) as handle:
                lines = handle.read().splitlines()
            self.assertEqual(lines[0], gen_cases.HEADER)
            kinds = []
            for line in lines[1:]:
                self.assertRegex(line, "^[0-9a-f]{40}$")
                kinds.append(int(line[:2], 16))
            text = "".join({0x10: "w", 0x11: "a", 0x12: "i", 0x20: "b", 0x21: "d", 0x30: "t", 0x31: "s",
                            0x32: "n", 0x40: "e", 0xFF: "z"}[kind] for kind in kinds)
            with self.subTest(name=name):
                self.assertRegex(text, r"^([wa]*b[wi]*d+t+nse)+[wa]*z$")


# base scenario files that revision A1's testbench runs as they are
BASE_CASES_IN_A1 = ("workload", "full_births", "empty", "nonassign", "compete", "confirm", "cfg_in_frame",
                    "correlated", "singular", "rows", "limits")


def file_frames(name):
    """Records of a scenario file, as (records before the frame, in-frame records, beats, words, steps, status,
    error) for each frame."""
    with open(os.path.join(gen_cases.CASES, name + ".mem")) as handle:
        lines = handle.read().splitlines()[1:]
    frames = []
    before = []
    current = None
    for line in lines:
        kind, argument, data = int(line[:2], 16), int(line[2:8], 16), int(line[8:], 16)
        if kind == gen_cases.FRAME_BEGIN:
            current = {"before": before, "in_frame": [], "beats": [], "words": []}
            before = []
        elif current is None:
            before.append((kind, argument, data))
        elif kind in (gen_cases.CFG_WRITE, gen_cases.CFG_APPLY_IN_FRAME):
            current["in_frame"].append((kind, argument, data))
        elif kind == gen_cases.DET:
            current["beats"].append(data)
        elif kind == gen_cases.TRK:
            current["words"].append(data)
        elif kind == gen_cases.STEPS:
            current["steps"] = data
        elif kind == gen_cases.STATUS:
            current["status"], current["error"] = data, bool(argument)
        elif kind == gen_cases.FRAME_END:
            frames.append(current)
            current = None
    return frames


def replay_file(name, revision):
    """Frames of a scenario file on the model of a revision, as (words, steps, status, error), beside the
    file's own."""
    tracker = model.Tracker(revision)
    replayed = []
    recorded = []
    for frame in file_frames(name):
        for kind, address, data in frame["before"]:
            if kind == gen_cases.CFG_WRITE:
                tracker.write(address, data)
            else:
                tracker.apply()

        # a clear in the frame is held until its capture, while writes and applies reach the next frame
        clear = (gen_cases.CFG_WRITE, model.ADDRESS_CONTROL, 2)
        if clear in frame["in_frame"]:
            tracker.write(model.ADDRESS_CONTROL, 2)
        result = tracker.run_frame(frame["beats"])
        for kind, address, data in frame["in_frame"]:
            if kind == gen_cases.CFG_APPLY_IN_FRAME:
                tracker.apply()
            elif (kind, address, data) != clear:
                tracker.write(address, data)
        replayed.append((result.words, result.steps, result.status, result.error))
        recorded.append((frame["words"], frame["steps"], frame["status"], frame["error"]))
    return replayed, recorded


class A1ScenarioFiles(unittest.TestCase):
    def test_committed_files_match_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            committed = gen_cases.CASES
            gen_cases.CASES = folder
            try:
                for build in gen_cases.A1_SCENARIOS.values():
                    build()
            finally:
                gen_cases.CASES = committed
            for name in gen_cases.A1_SCENARIOS:
                with self.subTest(name=name):
                    self.assertTrue(name.startswith("a1_"))
                    self.assertTrue(filecmp.cmp(os.path.join(folder, name + ".mem"),
                                                os.path.join(committed, name + ".mem"), shallow=False))

    def test_files_replay_on_their_revision(self):
        for name in gen_cases.A1_SCENARIOS:
            replayed, recorded = replay_file(name, "A1")
            with self.subTest(name=name):
                self.assertEqual(replayed, recorded)
        replayed, recorded = replay_file("random", "base")
        self.assertEqual(replayed, recorded)

    def test_base_files_hold_in_a1(self):
        for name in BASE_CASES_IN_A1:
            replayed, recorded = replay_file(name, "A1")
            with self.subTest(name=name):
                self.assertEqual(replayed, recorded)

    def test_files_left_out_differ_in_a1(self):
        for name in ("random", "excess"):
            replayed, recorded = replay_file(name, "A1")
            with self.subTest(name=name):
                self.assertNotEqual(replayed, recorded)

    def test_chain_frame_in_a1_workload(self):
        replayed, _ = replay_file("a1_workload", "A1")
        chain = [(status, error) for words, steps, status, error in replayed if steps == STEP_BOUND]
        self.assertEqual(len(chain), 1)
        status, error = chain[0]
        self.assertEqual(status >> 14 & 0x7F, SLOTS - 1)
        self.assertTrue(error)

    def test_excess_frames(self):
        replayed, _ = replay_file("a1_excess", "A1")
        flags = {}
        for frame, (words, steps, status, error) in zip(file_frames("a1_excess"), replayed):
            detections = sum(1 for beat in frame["beats"] if not beat >> 63 & 1)
            flags.setdefault(detections, set()).add(bool(status & model.STATUS_EXCESS_DROP))
        for count in (65, 70, 100):
            self.assertIn(True, flags[count])
        self.assertIn(False, flags[64])


if __name__ == "__main__":
    unittest.main()
