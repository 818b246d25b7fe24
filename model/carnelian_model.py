import copy
from dataclasses import dataclass, field

SLOTS = 64
COLUMNS = 64
MAX_DETECTIONS = 64

STATE_MIN = -(1 << 23)
STATE_MAX = (1 << 23) - 1

FORBIDDEN = 0xFFFF
COST_MAX = 0xFFFE
BIG = 1 << 22
INFINITE = 1 << 60
REGISTERED_INFINITE = (1 << 24) - 1
STEP_BOUND = SLOTS * (SLOTS + 1) // 2

STATE_ORDER = ("x", "y", "vx", "vy")
COVARIANCE_ENTRIES = ("xx", "xy", "xvx", "xvy", "yy", "yvx", "yvy", "vxvx", "vxvy", "vyvy")

ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x004
ADDRESS_FRAME_INTERVAL = 0x008
ADDRESS_Q_POS = 0x00C
ADDRESS_Q_VEL = 0x010
ADDRESS_R_XX = 0x014
ADDRESS_P0_POS = 0x018
ADDRESS_P0_VEL = 0x01C
ADDRESS_GATE = 0x020
ADDRESS_MANAGE = 0x024
ADDRESS_INT_ENABLE = 0x028
ADDRESS_INT_STATUS = 0x02C
ADDRESS_STATUS = 0x030
ADDRESS_R_YY = 0x034
ADDRESS_R_XY = 0x038

# staging registers, with the bits that hold state
CONFIG_REGISTERS = {
    ADDRESS_FRAME_INTERVAL: (0x0100, 0x0000FFFF),
    ADDRESS_Q_POS: (16, 0x007FFFFF),
    ADDRESS_Q_VEL: (16, 0x007FFFFF),
    ADDRESS_R_XX: (64, 0x007FFFFF),
    ADDRESS_P0_POS: (256, 0x007FFFFF),
    ADDRESS_P0_VEL: (1600, 0x007FFFFF),
    ADDRESS_GATE: (0x00FF0900, 0x00FFFFFF),
    ADDRESS_MANAGE: (0x00000353, 0x00000FFF),
    ADDRESS_R_YY: (64, 0x007FFFFF),
    ADDRESS_R_XY: (0, 0x00FFFFFF),
}

REGISTER_DEFAULTS = {
    ADDRESS_ID: 0x434D4F54,
    ADDRESS_CONTROL: 0,
    **{address: value for address, (value, mask) in CONFIG_REGISTERS.items()},
    ADDRESS_INT_ENABLE: 0,
    ADDRESS_INT_STATUS: 0,
    ADDRESS_STATUS: 0,
}

STATUS_BIRTH_DROP = 1 << 21
STATUS_S_SINGULAR = 1 << 22
STATUS_CORE_IN_RESET = 1 << 23
STATUS_EXCESS_DROP = 1 << 24


def sat24(value):
    return max(STATE_MIN, min(STATE_MAX, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_operand(value):
    if not STATE_MIN <= value <= STATE_MAX:
        raise ValueError(f"operand {value} is not a 24-bit signed value")


def mac(products=(), c=0, k=0):
    """acc = sum(sign * a * b) + c * 2^k, rounded half up for k > 0, scaled for k <= 0."""
    accumulator = 0
    for sign, a, b in products:
        check_operand(a)
        check_operand(b)
        accumulator += sign * a * b
    if k > 0:
        check_operand(c)
        accumulator += c << k
        return sat24((accumulator + (1 << (k - 1))) >> k)
    if c != 0:
        raise ValueError("a constant term needs k > 0")
    return sat24(accumulator << -k)


def add(a, b):
    return sat24(a + b)


def floor16(a):
    return max(a, 16)


def neg(a):
    return sat24(-a)


@dataclass
class Config:
    dt: int = 0x0100
    q_pos: int = 16
    q_vel: int = 16
    r_xx: int = 64
    r_yy: int = 64
    r_xy: int = 0
    p0_pos: int = 256
    p0_vel: int = 1600
    gate_threshold: int = 0x0900
    nonassign: int = 0xFF
    m: int = 3
    n: int = 5
    d: int = 3

    @classmethod
    def from_registers(cls, registers):
        gate = registers[ADDRESS_GATE]
        manage = registers[ADDRESS_MANAGE]
        return cls(
            dt=registers[ADDRESS_FRAME_INTERVAL] & 0xFFFF,
            q_pos=registers[ADDRESS_Q_POS] & 0x7FFFFF,
            q_vel=registers[ADDRESS_Q_VEL] & 0x7FFFFF,
            r_xx=registers[ADDRESS_R_XX] & 0x7FFFFF,
            r_yy=registers[ADDRESS_R_YY] & 0x7FFFFF,
            r_xy=signed(registers[ADDRESS_R_XY], 24),
            p0_pos=registers[ADDRESS_P0_POS] & 0x7FFFFF,
            p0_vel=registers[ADDRESS_P0_VEL] & 0x7FFFFF,
            gate_threshold=gate & 0xFFFF,
            nonassign=(gate >> 16) & 0xFF,
            m=manage & 0xF,
            n=(manage >> 4) & 0xF,
            d=(manage >> 8) & 0xF,
        )

    def registers(self):
        return {
            ADDRESS_FRAME_INTERVAL: self.dt,
            ADDRESS_Q_POS: self.q_pos,
            ADDRESS_Q_VEL: self.q_vel,
            ADDRESS_R_XX: self.r_xx,
            ADDRESS_P0_POS: self.p0_pos,
            ADDRESS_P0_VEL: self.p0_vel,
            ADDRESS_GATE: (self.nonassign << 16) | self.gate_threshold,
            ADDRESS_MANAGE: (self.d << 8) | (self.n << 4) | self.m,
            ADDRESS_R_YY: self.r_yy,
            ADDRESS_R_XY: self.r_xy & 0xFFFFFF,
        }

    @property
    def window(self):
        return min(self.n, 8)

    @property
    def delete_after(self):
        return max(self.d, 1)


@dataclass
class SInverse:
    m_xx: int = 0
    m_xy: int = 0
    m_yy: int = 0
    e: int = 0
    not_gated: bool = False


@dataclass
class Track:
    slot: int
    identifier: int
    x: int
    y: int
    vx: int = 0
    vy: int = 0
    p: dict = field(default_factory=dict)
    s_inverse: SInverse = field(default_factory=SInverse)
    hits: int = 1
    misses: int = 0
    confirmed: bool = False
    associated: bool = True

    def mean_word(self):
        word = self.x & 0xFFFFFF
        word |= (self.y & 0xFFFFFF) << 24
        word |= (self.vx & 0xFFFFFF) << 48
        word |= (self.vy & 0xFFFFFF) << 72
        word |= (self.s_inverse.m_xx & 0xFFFFFF) << 96
        word |= (self.s_inverse.m_xy & 0xFFFFFF) << 120
        word |= (self.s_inverse.m_yy & 0xFFFFFF) << 144
        word |= (self.s_inverse.e & 0x3F) << 168
        word |= (self.identifier & 0xFFFF) << 174
        word |= (self.hits & 0xFF) << 190
        word |= (self.misses & 0xF) << 198
        word |= 1 << 202
        word |= int(self.confirmed) << 203
        word |= int(self.associated) << 204
        word |= int(self.s_inverse.not_gated) << 205
        return word

    def covariance_word(self):
        word = 0
        for index, name in enumerate(COVARIANCE_ENTRIES):
            word |= (self.p[name] & 0xFFFFFF) << (24 * index)
        return word

    def track_word(self):
        word = self.x & 0xFFFFFF
        word |= (self.y & 0xFFFFFF) << 24
        word |= (self.vx & 0xFFFFFF) << 48
        word |= (self.vy & 0xFFFFFF) << 72
        word |= (self.identifier & 0xFFFF) << 96
        word |= (self.slot & 0x3F) << 112
        word |= int(self.confirmed) << 118
        word |= int(self.associated) << 119
        word |= (self.misses & 0xF) << 120
        return word


NO_TRACK_WORD = 1 << 127


def entry(p, i, j):
    if STATE_ORDER.index(i) > STATE_ORDER.index(j):
        i, j = j, i
    return p[i + j]


def split_entry(name):
    for first in ("vx", "vy", "x", "y"):
        if name.startswith(first):
            return first, name[len(first):]
    raise ValueError(name)


# predict

def predict(track, config):
    p = track.p
    dt = config.dt

    x = mac([(1, track.vx, dt)], track.x, 16)
    y = mac([(1, track.vy, dt)], track.y, 16)
    p_xvx = mac([(1, dt, p["vxvx"])], p["xvx"], 8)
    p_yvy = mac([(1, dt, p["vyvy"])], p["yvy"], 8)
    p_xvy = mac([(1, dt, p["vxvy"])], p["xvy"], 8)
    p_yvx = mac([(1, dt, p["vxvy"])], p["yvx"], 8)
    t_xx = mac([(1, dt, p["xvx"]), (1, dt, p_xvx)], p["xx"], 8)
    t_yy = mac([(1, dt, p["yvy"]), (1, dt, p_yvy)], p["yy"], 8)
    p_xy = mac([(1, dt, p["xvy"]), (1, dt, p_yvx)], p["xy"], 8)
    p_xx = floor16(add(t_xx, config.q_pos))
    p_yy = floor16(add(t_yy, config.q_pos))
    p_vxvx = floor16(add(p["vxvx"], config.q_vel))
    p_vyvy = floor16(add(p["vyvy"], config.q_vel))
    p_vxvy = p["vxvy"]

    predicted = {
        "xx": p_xx, "xy": p_xy, "xvx": p_xvx, "xvy": p_xvy,
        "yy": p_yy, "yvx": p_yvx, "yvy": p_yvy,
        "vxvx": p_vxvx, "vxvy": p_vxvy, "vyvy": p_vyvy,
    }
    return x, y, predicted, innovation_inverse(predicted, config)


def innovation_inverse(p, config):
    s_xx = add(p["xx"], config.r_xx)
    s_yy = add(p["yy"], config.r_yy)
    s_xy = add(p["xy"], config.r_xy)

    # s_xx and s_yy are at least 16, so a positive determinant means a positive-definite S
    det = s_xx * s_yy - s_xy * s_xy
    if det <= 0:
        return SInverse(not_gated=True)
    n = det.bit_length()
    r = min((1 << (n + 22)) // det, (1 << 23) - 1)

    m_xx = mac([(1, s_yy, r)], 0, 23)
    m_xy = mac([(1, neg(s_xy), r)], 0, 23)
    m_yy = mac([(1, s_xx, r)], 0, 23)
    return SInverse(m_xx, m_xy, m_yy, n - 1)


def predict_track(track, config):
    x, y, p, s_inverse = predict(track, config)
    track.x, track.y, track.p, track.s_inverse = x, y, p, s_inverse


# update

def update(x, y, vx, vy, p, s_inverse, zx, zy):
    m_xx, m_xy, m_yy = s_inverse.m_xx, s_inverse.m_xy, s_inverse.m_yy
    k = s_inverse.e - 20

    dx = sat24(zx - x)
    dy = sat24(zy - y)

    gain = {}
    for state in STATE_ORDER:
        p_x = entry(p, "x", state)
        p_y = entry(p, "y", state)
        gain[state] = (
            mac([(1, p_x, m_xx), (1, p_y, m_xy)], 0, k),
            mac([(1, p_x, m_xy), (1, p_y, m_yy)], 0, k),
        )

    new_x = mac([(1, gain["x"][0], dx), (1, gain["x"][1], dy)], x, 20)
    new_y = mac([(1, gain["y"][0], dx), (1, gain["y"][1], dy)], y, 20)
    new_vx = mac([(1, gain["vx"][0], dx), (1, gain["vx"][1], dy)], vx, 12)
    new_vy = mac([(1, gain["vy"][0], dx), (1, gain["vy"][1], dy)], vy, 12)

    new_p = {}
    for name in COVARIANCE_ENTRIES:
        i, j = split_entry(name)
        new_p[name] = mac([(-1, gain[i][0], entry(p, "x", j)), (-1, gain[i][1], entry(p, "y", j))], p[name], 20)
    for name in ("xx", "yy", "vxvx", "vyvy"):
        new_p[name] = floor16(new_p[name])
    return new_x, new_y, new_vx, new_vy, new_p


def update_track(track, zx, zy):
    track.x, track.y, track.vx, track.vy, track.p = update(
        track.x, track.y, track.vx, track.vy, track.p, track.s_inverse, zx, zy)


# gate

def scaled_distance(x, y, s_inverse, zx, zy):
    """256 times the squared Mahalanobis distance, or None when an offset is out of range."""
    dx = zx - x
    dy = zy - y
    if not (-32768 <= dx <= 32767 and -32768 <= dy <= 32767):
        return None

    num = s_inverse.m_xx * dx * dx + 2 * s_inverse.m_xy * dx * dy + s_inverse.m_yy * dy * dy
    if num < 0:
        num = 0
    e = s_inverse.e
    if e <= 12:
        return num << (12 - e)
    return num >> (e - 12)


def gate_cost(x, y, s_inverse, zx, zy, threshold):
    if s_inverse.not_gated:
        return FORBIDDEN
    scaled = scaled_distance(x, y, s_inverse, zx, zy)
    if scaled is None or scaled > threshold:
        return FORBIDDEN
    return min(scaled, COST_MAX)


def cost_row(track, detections, threshold):
    row = [FORBIDDEN] * COLUMNS
    for j, (zx, zy) in enumerate(detections):
        row[j] = gate_cost(track.x, track.y, track.s_inverse, zx, zy, threshold)
    return row


# assignment

@dataclass
class Solution:
    column_of: dict
    steps: int
    steps_per_row: list
    u: dict
    v: list
    early_ends: list = field(default_factory=list)


def early_end_fires(minimum, nonassign):
    """Revision A1's test on the running minimum, as the solver registers it (below 2^24)."""
    if minimum >= 1 << 16:
        minimum = 0xFFFF
    return (minimum >> 8) > nonassign


def solve(cost, rows, columns=COLUMNS, dummy_columns=True, forbidden_infinite=True,
          honour_visited=True, step_limit=None, check_ranges=True, early_end=None,
          early_end_at_dummy=False):
    """Shortest augmenting paths with one private dummy column per row.

    cost maps a row to its list of column costs. Turning off dummy_columns, forbidden_infinite
    or honour_visited gives a broken solver that the unit tests must be able to tell apart.
    early_end is revision A1's non-assignment cost; None gives the base. early_end_at_dummy
    ends a fired search at the best dummy column instead, which the unit tests must tell apart.
    """
    u = {row: 0 for row in rows}
    v = [0] * columns
    owner = [None] * columns
    column_of = {row: None for row in rows}
    steps_per_row = []
    early_ends = []

    for r in rows:
        d = [INFINITE] * columns
        pred = [None] * columns
        visited = [False] * columns
        best_dummy = INFINITE
        dummy_row = None
        dist_of = {r: 0}
        i = r
        dist = 0
        steps = 0
        end_column = None
        abandoned = False

        while True:
            steps += 1
            if step_limit is not None and steps > step_limit:
                abandoned = True
                break

            row_cost = cost[i]
            for j in range(columns):
                if visited[j] and honour_visited:
                    continue
                c = row_cost[j]
                if c == FORBIDDEN and forbidden_infinite:
                    continue
                t = dist + c - u[i] - v[j]
                if t < d[j]:
                    d[j] = t
                    pred[j] = i
            if dummy_columns:
                t = dist + BIG - u[i]
                if t < best_dummy:
                    best_dummy = t
                    dummy_row = i

            j_star = None
            for j in range(columns):
                if visited[j] and honour_visited:
                    continue
                if d[j] < INFINITE and (j_star is None or d[j] < d[j_star]):
                    j_star = j

            # revision A1 ends the search with no dual update and no augmentation
            if early_end is not None:
                minimum = REGISTERED_INFINITE if j_star is None else d[j_star]
                if early_end_fires(minimum, early_end):
                    early_ends.append(r)
                    if early_end_at_dummy:
                        dmin = best_dummy
                        break
                    abandoned = True
                    break

            if j_star is None or best_dummy < d[j_star]:
                if not dummy_columns:
                    abandoned = True
                    break
                dmin = best_dummy
                break

            dmin = d[j_star]
            visited[j_star] = True
            if owner[j_star] is None:
                end_column = j_star
                break
            i = owner[j_star]
            dist = d[j_star]
            dist_of[i] = dist

        steps_per_row.append(steps)
        if abandoned:
            continue

        if check_ranges:
            for j in range(columns):
                if d[j] < INFINITE and d[j] >= 2 * BIG + 0xFFFF:
                    raise AssertionError(f"distance {d[j]} out of range")

        # dual update
        for j in range(columns):
            if visited[j] and j != end_column:
                v[j] -= dmin - d[j]
        for row, row_dist in dist_of.items():
            u[row] += dmin - row_dist

        # augment
        if end_column is None:
            if dummy_row == r:
                continue
            j = column_of[dummy_row]
            column_of[dummy_row] = None
            owner[j] = None
        else:
            j = end_column
        while True:
            i = pred[j]
            previous = column_of[i]
            owner[j] = i
            column_of[i] = j
            if i == r:
                break
            j = previous

        if check_ranges:
            for row in rows:
                if not 0 <= u[row] <= BIG:
                    raise AssertionError(f"row potential {u[row]} out of range")
            for j in range(columns):
                if not -BIG <= v[j] <= 0:
                    raise AssertionError(f"column potential {v[j]} out of range")
            for value in list(u.values()) + v:
                if not -(1 << 24) <= value < (1 << 24):
                    raise AssertionError(f"potential {value} needs more than 25 bits")

    return Solution(column_of, sum(steps_per_row), steps_per_row, u, v, early_ends)


def accepted_pairs(cost, column_of, detection_count, nonassign):
    pairs = {}
    for row, j in column_of.items():
        if j is None:
            continue
        c = cost[row][j]
        if c == FORBIDDEN or j >= detection_count or (c >> 8) > nonassign:
            continue
        pairs[row] = j
    return pairs


# frames

def decode_detection(word):
    return signed(word, 23), signed(word >> 23, 23)


def encode_detection(x, y):
    return (x & 0x7FFFFF) | ((y & 0x7FFFFF) << 23)


EMPTY_BEAT = 1 << 63


@dataclass
class FrameResult:
    words: list
    status: int
    error: bool
    steps: int
    detections: list
    costs: dict
    pairs: dict
    births: list
    deletions: list
    dropped: int
    not_gated: list
    config: Config
    excess: int = 0


class Tracker:
    def __init__(self, revision="base"):
        self.revision = revision
        self.registers = dict(REGISTER_DEFAULTS)
        self.config = Config.from_registers(self.registers)
        self.pending = None
        self.slots = [None] * SLOTS
        self.next_identifier = 0
        self.birth_drop = False
        self.s_singular = False
        self.excess_drop = False
        self.status_clear = False
        self.status = 0
        self.frame_number = 0

    def write(self, address, data):
        if address in CONFIG_REGISTERS:
            self.registers[address] = data & CONFIG_REGISTERS[address][1]
        elif address == ADDRESS_CONTROL:
            if data & 1:
                self.apply()
            if data & 2:
                self.status_clear = True
        elif address == ADDRESS_INT_ENABLE:
            self.registers[address] = data & 3

    def apply(self):
        self.pending = Config.from_registers(self.registers)

    def core_reset(self):
        """A reset of the core alone. STATUS keeps its last word and a clear on its way is lost. The
        applied configuration is sent again before the next frame, so the frames run on it as before."""
        self.slots = [None] * SLOTS
        self.next_identifier = 0
        self.birth_drop = False
        self.s_singular = False
        self.excess_drop = False
        self.status_clear = False

    def live_slots(self):
        return [slot for slot in range(SLOTS) if self.slots[slot] is not None]

    def next_config(self):
        return self.pending if self.pending is not None else self.config

    def preview(self):
        """Predicted tracks of the next frame, leaving the tracker unchanged."""
        config = self.next_config()
        tracks = {}
        for slot in self.live_slots():
            track = copy.deepcopy(self.slots[slot])
            predict_track(track, config)
            tracks[slot] = track
        return tracks, config

    def run_frame(self, beats):
        if self.pending is not None:
            self.config = self.pending
            self.pending = None
        config = self.config

        # ingress
        detections = []
        for beat in beats[:MAX_DETECTIONS]:
            if beat >> 63 & 1:
                continue
            detections.append(decode_detection(beat))
        count = len(detections)
        excess = max(sum(1 for beat in beats if not beat >> 63 & 1) - MAX_DETECTIONS, 0)
        if excess and self.revision == "A1":
            self.excess_drop = True

        # predict and gate
        live = self.live_slots()
        for slot in live:
            predict_track(self.slots[slot], config)
        not_gated = [slot for slot in live if self.slots[slot].s_inverse.not_gated]
        if not_gated:
            self.s_singular = True
        costs = {slot: cost_row(self.slots[slot], detections, config.gate_threshold) for slot in live}

        # assign
        early_end = config.nonassign if self.revision == "A1" else None
        solution = solve(costs, live, early_end=early_end)
        pairs = accepted_pairs(costs, solution.column_of, count, config.nonassign)

        # update and manage
        deletions = []
        window_mask = (1 << config.window) - 1
        for slot in live:
            track = self.slots[slot]
            track.s_inverse.not_gated = False
            if slot in pairs:
                zx, zy = detections[pairs[slot]]
                update_track(track, zx, zy)
                track.hits = ((track.hits << 1) | 1) & 0xFF
                track.misses = 0
                track.associated = True
            else:
                track.hits = (track.hits << 1) & 0xFF
                track.misses = min(track.misses + 1, 15)
                track.associated = False
            if bin(track.hits & window_mask).count("1") >= config.m:
                track.confirmed = True
            if track.misses >= config.delete_after:
                self.slots[slot] = None
                deletions.append(slot)

        # births
        used = set(pairs.values())
        births = []
        dropped = 0
        for j, (zx, zy) in enumerate(detections):
            if j in used:
                continue
            free = [slot for slot in range(SLOTS) if self.slots[slot] is None]
            if not free:
                dropped += 1
                continue
            slot = free[0]
            track = Track(
                slot=slot,
                identifier=self.next_identifier,
                x=zx,
                y=zy,
                p={name: 0 for name in COVARIANCE_ENTRIES},
            )
            track.p["xx"] = track.p["yy"] = config.p0_pos
            track.p["vxvx"] = track.p["vyvy"] = config.p0_vel
            track.confirmed = bin(track.hits & window_mask).count("1") >= config.m
            self.next_identifier = (self.next_identifier + 1) & 0xFFFF
            self.slots[slot] = track
            births.append(slot)
        if dropped:
            self.birth_drop = True

        # egress and status
        live_after = self.live_slots()
        words = [self.slots[slot].track_word() for slot in live_after] or [NO_TRACK_WORD]
        status = len(live_after) | (count << 7) | (len(pairs) << 14)
        if self.birth_drop:
            status |= STATUS_BIRTH_DROP
        if self.s_singular:
            status |= STATUS_S_SINGULAR
        if self.excess_drop:
            status |= STATUS_EXCESS_DROP
        self.status = status

        # a clear waits for the next capture, so every flag is captured once before it is cleared
        if self.status_clear:
            self.birth_drop = False
            self.s_singular = False
            self.excess_drop = False
            self.status_clear = False
        self.frame_number += 1

        return FrameResult(words, status, dropped > 0 or bool(not_gated), solution.steps, detections, costs,
                           pairs, births, deletions, dropped, not_gated, config, excess)
