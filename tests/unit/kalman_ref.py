#!/usr/bin/env python3
"""Vectors for the Kalman and gate unit testbenches.

The predict, update and gate functions follow the tables of the Carnelian-MOT specification
(sections Predict, Update, and Gate and cost) step by step, on Python integers.
"""

import argparse
import os
import random

MIN24 = -(1 << 23)
MAX24 = (1 << 23) - 1
FORBIDDEN = 0xFFFF


def sat24(value):
    return max(MIN24, min(MAX24, value))


def mac(terms, c=0, k=0):
    acc = sum(a * b for a, b in terms) + c * (1 << k if k > 0 else 1)
    if k > 0:
        return sat24((acc + (1 << (k - 1))) >> k)
    assert c == 0
    return sat24(acc << -k)


def add(a, b):
    return sat24(a + b)


def floor16(a):
    return max(a, 16)


def neg(a):
    return sat24(-a)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


COV_NAMES = ["xx", "xy", "xvx", "xvy", "yy", "yvx", "yvy", "vxvx", "vxvy", "vyvy"]
NOT_GATED = 1 << (205 - 174)


def unpack_mean(word):
    fields = [signed(word >> (24 * i), 24) for i in range(7)]
    return {
        "x": fields[0], "y": fields[1], "vx": fields[2], "vy": fields[3],
        "mxx": fields[4], "mxy": fields[5], "myy": fields[6],
        "e": (word >> 168) & 0x3F, "upper": word >> 174,
    }


def pack_mean(mean):
    word = 0
    for i, name in enumerate(["x", "y", "vx", "vy", "mxx", "mxy", "myy"]):
        word |= (mean[name] & 0xFFFFFF) << (24 * i)
    word |= (mean["e"] & 0x3F) << 168
    word |= mean["upper"] << 174
    return word


def unpack_cov(word):
    return {name: signed(word >> (24 * i), 24) for i, name in enumerate(COV_NAMES)}


def pack_cov(cov):
    word = 0
    for i, name in enumerate(COV_NAMES):
        word |= (cov[name] & 0xFFFFFF) << (24 * i)
    return word


def predict(mean, p, dt, q_pos, q_vel, r_xx, r_yy, r_xy):
    out = dict(mean)
    q = dict(p)
    out["x"] = mac([(mean["vx"], dt)], mean["x"], 16)
    out["y"] = mac([(mean["vy"], dt)], mean["y"], 16)
    q["xvx"] = mac([(dt, p["vxvx"])], p["xvx"], 8)
    q["yvy"] = mac([(dt, p["vyvy"])], p["yvy"], 8)
    q["xvy"] = mac([(dt, p["vxvy"])], p["xvy"], 8)
    q["yvx"] = mac([(dt, p["vxvy"])], p["yvx"], 8)
    t_xx = mac([(dt, p["xvx"]), (dt, q["xvx"])], p["xx"], 8)
    t_yy = mac([(dt, p["yvy"]), (dt, q["yvy"])], p["yy"], 8)
    q["xy"] = mac([(dt, p["xvy"]), (dt, q["yvx"])], p["xy"], 8)
    q["xx"] = floor16(add(t_xx, q_pos))
    q["yy"] = floor16(add(t_yy, q_pos))
    q["vxvx"] = floor16(add(p["vxvx"], q_vel))
    q["vyvy"] = floor16(add(p["vyvy"], q_vel))
    q["vxvy"] = p["vxvy"]
    s_xx = add(q["xx"], r_xx)
    s_yy = add(q["yy"], r_yy)
    s_xy = add(q["xy"], r_xy)
    det = s_xx * s_yy - s_xy * s_xy
    if det <= 0:
        out.update(mxx=0, mxy=0, myy=0, e=0, upper=mean["upper"] | NOT_GATED)
        return out, q
    out["upper"] = mean["upper"] & ~NOT_GATED
    n = det.bit_length()
    r = min((1 << (n + 22)) // det, MAX24)
    out["mxx"] = mac([(s_yy, r)], 0, 23)
    out["mxy"] = mac([(neg(s_xy), r)], 0, 23)
    out["myy"] = mac([(s_xx, r)], 0, 23)
    out["e"] = n - 1
    return out, q


def update(mean, p, zx, zy):
    out = dict(mean)
    q = dict(p)
    dx = sat24(zx - mean["x"])
    dy = sat24(zy - mean["y"])
    k = mean["e"] - 20
    mxx, mxy, myy = mean["mxx"], mean["mxy"], mean["myy"]

    def entry(i, j):
        for name in (i + j, j + i):
            if name in p:
                return p[name]
        raise KeyError(i + j)

    gain = {}
    for i in ["x", "y", "vx", "vy"]:
        gain[i, "x"] = mac([(entry("x", i), mxx), (entry("y", i), mxy)], 0, k)
        gain[i, "y"] = mac([(entry("x", i), mxy), (entry("y", i), myy)], 0, k)
    out["x"] = mac([(gain["x", "x"], dx), (gain["x", "y"], dy)], mean["x"], 20)
    out["y"] = mac([(gain["y", "x"], dx), (gain["y", "y"], dy)], mean["y"], 20)
    out["vx"] = mac([(gain["vx", "x"], dx), (gain["vx", "y"], dy)], mean["vx"], 12)
    out["vy"] = mac([(gain["vy", "x"], dx), (gain["vy", "y"], dy)], mean["vy"], 12)
    pairs = [("x", "x"), ("x", "y"), ("x", "vx"), ("x", "vy"), ("y", "y"), ("y", "vx"),
             ("y", "vy"), ("vx", "vx"), ("vx", "vy"), ("vy", "vy")]
    for i, j in pairs:
        q[i + j] = mac([(-gain[i, "x"], entry("x", j)), (-gain[i, "y"], entry("y", j))],
                       entry(i, j), 20)
    for name in ["xx", "yy", "vxvx", "vyvy"]:
        q[name] = floor16(q[name])
    return out, q


def gate_cost(column, count, mean, zx, zy, threshold):
    if column >= count or mean["upper"] & NOT_GATED:
        return FORBIDDEN
    dx = zx - mean["x"]
    dy = zy - mean["y"]
    if not (-32768 <= dx <= 32767 and -32768 <= dy <= 32767):
        return FORBIDDEN
    num = mean["mxx"] * dx * dx + 2 * mean["mxy"] * dx * dy + mean["myy"] * dy * dy
    num = max(num, 0)
    e = mean["e"]
    scaled = num << (12 - e) if e <= 12 else num >> (e - 12)
    if scaled > threshold:
        return FORBIDDEN
    return min(scaled, 0xFFFE)


# random stimulus

def wide(rng):
    return rng.randint(MIN24, MAX24)


def pick(rng, choices):
    return rng.choice(choices)(rng)


def value24(rng):
    return pick(rng, [
        wide,
        lambda r: r.randint(-4096, 4096),
        lambda r: r.randint(-(1 << 16), 1 << 16),
        lambda r: r.choice([MIN24, MAX24, 0, -1, 1, 16, 15]),
    ])


def variance(rng):
    return pick(rng, [
        lambda r: r.randint(16, 1 << 12),
        lambda r: r.randint(16, 1 << 20),
        lambda r: r.randint(0, MAX24),
        lambda r: r.choice([16, MAX24, 0, MIN24]),
        wide,
    ])


def noise(rng):
    return pick(rng, [
        lambda r: r.randint(0, 256),
        lambda r: r.randint(0, 1 << 16),
        lambda r: r.randint(0, (1 << 23) - 1),
        lambda r: r.choice([0, (1 << 23) - 1]),
    ])


def covariance(rng):
    return pick(rng, [
        lambda r: 0,
        lambda r: r.randint(-256, 256),
        lambda r: r.randint(-(1 << 16), 1 << 16),
        wide,
        lambda r: r.choice([MIN24, MAX24, -1, 1]),
    ])


def noise_config(rng):
    """Interval, Q_POS, Q_VEL, R_XX, R_YY and R_XY."""
    r_xx = noise(rng)
    r_yy = noise(rng)
    if rng.random() < 0.3:
        # near the edge of a positive-definite R
        r_xy = rng.choice([-1, 1]) * (int((r_xx * r_yy) ** 0.5) + rng.randint(-3, 3))
    else:
        r_xy = covariance(rng)
    return interval(rng), noise(rng), noise(rng), r_xx, r_yy, sat24(r_xy)


def interval(rng):
    return pick(rng, [
        lambda r: r.randint(0, 0xFFFF),
        lambda r: r.randint(0, 1024),
        lambda r: r.choice([0, 256, 0xFFFF]),
    ])


def random_mean(rng):
    mean = {name: value24(rng) for name in ["x", "y", "vx", "vy", "mxx", "mxy", "myy"]}
    mean["e"] = rng.randint(0, 63)
    mean["upper"] = rng.getrandbits(82)
    return mean


def random_cov(rng):
    cov = {name: value24(rng) for name in COV_NAMES}
    for name in ["xx", "yy", "vxvx", "vyvy"]:
        cov[name] = variance(rng)
    return cov


def small_track(rng, scale):
    mean = {
        "x": rng.randint(-scale, scale), "y": rng.randint(-scale, scale),
        "vx": rng.randint(-scale, scale), "vy": rng.randint(-scale, scale),
        "mxx": 0, "mxy": 0, "myy": 0, "e": 0, "upper": rng.getrandbits(82),
    }
    p0_pos = rng.randint(0, min(scale * 16, MAX24))
    p0_vel = rng.randint(0, min(scale * 16, MAX24))
    cov = {name: 0 for name in COV_NAMES}
    cov["xx"] = cov["yy"] = p0_pos
    cov["vxvx"] = cov["vyvy"] = p0_vel
    return mean, cov


KALMAN_FIELDS = [("mode", 4), ("mean_in", 256), ("cov_in", 256), ("det_x", 24), ("det_y", 24),
                 ("interval", 16), ("q_pos", 24), ("q_vel", 24), ("r_xx", 24), ("r_yy", 24), ("r_xy", 24),
                 ("mean_out", 256), ("cov_out", 256)]


def kalman_line(fields):
    word = 0
    for name, bits in KALMAN_FIELDS:
        word = (word << bits) | (fields[name] & ((1 << bits) - 1))
    digits = sum(bits for _, bits in KALMAN_FIELDS) // 4
    return f"{word:0{digits}x}"


def kalman_vector(mode, mean, cov, zx, zy, config):
    dt, q_pos, q_vel, r_xx, r_yy, r_xy = config
    if mode == 0:
        mean_out, cov_out = predict(mean, cov, dt, q_pos, q_vel, r_xx, r_yy, r_xy)
    else:
        mean_out, cov_out = update(mean, cov, zx, zy)
    fields = {
        "mode": mode, "mean_in": pack_mean(mean), "cov_in": pack_cov(cov),
        "det_x": zx, "det_y": zy, "interval": dt, "q_pos": q_pos, "q_vel": q_vel,
        "r_xx": r_xx, "r_yy": r_yy, "r_xy": r_xy, "mean_out": pack_mean(mean_out), "cov_out": pack_cov(cov_out),
    }
    return fields, mean_out, cov_out


def detection(rng, near=None, spread=64):
    if near is None:
        return rng.randint(-(1 << 22), (1 << 22) - 1)
    return max(-(1 << 22), min((1 << 22) - 1, near + rng.randint(-spread, spread)))


def kalman_vectors(rng, count):
    vectors = []
    extremes = []

    # random predicts and updates
    for _ in range(count):
        config = noise_config(rng)
        mean = random_mean(rng)
        cov = random_cov(rng)
        mode = rng.randint(0, 1)
        zx = detection(rng, mean["x"] if rng.random() < 0.5 else None, rng.choice([4, 4096, 1 << 20]))
        zy = detection(rng, mean["y"] if rng.random() < 0.5 else None, rng.choice([4, 4096, 1 << 20]))
        vectors.append(kalman_vector(mode, mean, cov, zx, zy, config)[0])

    # tracks followed through alternating predicts and updates
    for _ in range(count // 8):
        scale = rng.choice([4, 64, 1024, 1 << 16, 1 << 22])
        config = noise_config(rng)
        mean, cov = small_track(rng, scale)
        for _ in range(rng.randint(2, 6)):
            fields, mean, cov = kalman_vector(0, mean, cov, 0, 0, config)
            vectors.append(fields)
            zx = detection(rng, mean["x"], rng.choice([2, 64, 4096]))
            zy = detection(rng, mean["y"], rng.choice([2, 64, 4096]))
            fields, mean, cov = kalman_vector(1, mean, cov, zx, zy, config)
            vectors.append(fields)

    # extremes
    for level in [MAX24, MIN24, 0, 16, -1]:
        mean = {name: level for name in ["x", "y", "vx", "vy", "mxx", "mxy", "myy"]}
        mean["e"] = 63 if level else 0
        mean["upper"] = (1 << 82) - 1
        cov = {name: level for name in COV_NAMES}
        for config in [(0xFFFF, (1 << 23) - 1, (1 << 23) - 1, (1 << 23) - 1, (1 << 23) - 1, MAX24),
                       (0xFFFF, (1 << 23) - 1, (1 << 23) - 1, (1 << 23) - 1, (1 << 23) - 1, MIN24),
                       (0, 0, 0, 0, 0, 0)]:
            for mode in [0, 1]:
                zx = (1 << 22) - 1 if level < 0 else -(1 << 22)
                extremes.append(kalman_vector(mode, mean, cov, zx, -zx - 1, config)[0])
    for e in range(64):
        mean = random_mean(rng)
        mean["e"] = e
        extremes.append(kalman_vector(1, mean, random_cov(rng), detection(rng), detection(rng),
                                      (0, 0, 0, 0, 0, 0))[0])

    # det(S) = 1, 0 and -1 with dt = 0 and no process noise, so that S is the stored covariance plus R
    for p_xx, p_yy, p_xy, r_xx, r_yy, r_xy in [(16, 16, 0, 1, 10, 21), (16, 16, 0, 1, 10, -21),
                                               (16, 16, 0, 1, 10, 22), (16, 16, 0, 1, 10, -22),
                                               (16, 18, 17, 0, 0, 0), (16, 18, 16, 0, 0, 0),
                                               (1000, 1000, 1000, 0, 0, 0), (1000, 1000, -999, 0, 0, 0),
                                               (16, 16, MAX24, 0, 0, MAX24), (16, 16, MIN24, 0, 0, MIN24),
                                               (MAX24, MAX24, -5, MAX24, MAX24, MIN24),
                                               (MAX24, MAX24, -10, MAX24, MAX24, MAX24)]:
        mean = random_mean(rng)
        mean["upper"] ^= rng.choice([0, NOT_GATED])
        cov = random_cov(rng)
        cov.update(xx=p_xx, yy=p_yy, xy=p_xy)
        extremes.append(kalman_vector(0, mean, cov, 0, 0, (0, 0, 0, r_xx, r_yy, r_xy))[0])
    return vectors + extremes


def exponent_reach(vectors):
    shifts = set()
    for fields in vectors:
        if fields["mode"] == 0 and not fields["mean_out"] >> 205 & 1:
            shifts.add(((fields["mean_out"] >> 168) & 0x3F) - 20)
    return shifts


def not_gated_count(vectors):
    return sum(fields["mode"] == 0 and fields["mean_out"] >> 205 & 1 for fields in vectors)


# gate scenarios

def gate_scenarios(rng, count):
    scenarios = []
    for index in range(count):
        if index == 0:
            live = 0
        elif index == 1:
            live = (1 << 64) - 1
        elif index == 2:
            live = 1 << 63
        elif index == 3:
            live = 1
        else:
            live = rng.getrandbits(64) & rng.getrandbits(64) | rng.getrandbits(64) & rng.getrandbits(64)
        det_count = rng.choice([0, 1, 31, 32, 33, 63, 64] + [rng.randint(0, 64)] * 7) if index > 1 else 64
        bank = rng.randint(0, 1)
        threshold = rng.choice([0, 0xFFFF, 0xFFFE, 0x100] + [rng.randint(0, 0xFFFF)] * 4)
        centre_x = rng.randint(-(1 << 22), (1 << 22) - 1)
        centre_y = rng.randint(-(1 << 22), (1 << 22) - 1)
        spread = rng.choice([256, 8192, 40000])
        means = []
        for _ in range(64):
            mean = random_mean(rng)
            mean["upper"] &= ~NOT_GATED
            if rng.random() < 0.125:
                mean["upper"] |= NOT_GATED
            mean["x"] = sat24(centre_x + rng.randint(-spread, spread))
            mean["y"] = sat24(centre_y + rng.randint(-spread, spread))
            style = rng.randint(0, 3)
            if style == 0:
                mean["e"] = rng.randint(0, 63)
            elif style == 1:
                # entries sized so that most costs land inside 16 bits
                mean["e"] = rng.randint(0, 47)
                bits = mean["e"] - 2 * spread.bit_length() + rng.randint(-4, 6)
                bits = max(1, min(23, bits))
                mean["mxx"] = rng.randint(0, (1 << bits) - 1)
                mean["myy"] = rng.randint(0, (1 << bits) - 1)
                limit = min(mean["mxx"], mean["myy"])
                mean["mxy"] = rng.randint(-limit, limit)
            elif style == 2:
                mean["e"] = rng.randint(20, 40)
            else:
                mean["mxx"] = rng.choice([MAX24, MIN24])
                mean["mxy"] = rng.choice([MAX24, MIN24])
                mean["myy"] = rng.choice([MAX24, MIN24])
            means.append(mean)
        detections = []
        for _ in range(128):
            x = max(-(1 << 22), min((1 << 22) - 1, centre_x + rng.randint(-spread, spread)))
            y = max(-(1 << 22), min((1 << 22) - 1, centre_y + rng.randint(-spread, spread)))
            if rng.random() < 0.05:
                x = rng.choice([-(1 << 22), (1 << 22) - 1])
            detections.append((x, y))
        if index == 1:
            # scaled exactly 0xFFFF and 0x10000 under the largest threshold
            threshold = 0xFFFF
            for row, num in [(0, 0xFFFF), (1, 0x10000), (2, 0xFFFE)]:
                zx, zy = detections[64 * bank + row]
                means[row].update(x=zx - 1, y=zy, e=12, mxx=num, mxy=0, myy=rng.randint(0, MAX24))
                means[row]["upper"] &= ~NOT_GATED
            # offsets on both sides of the 16-bit range
            edges = [32767, -32768, 32768, -32769]
            for row in range(3, 3 + 2 * len(edges)):
                zx, zy = detections[64 * bank + row]
                offset = edges[(row - 3) // 2]
                if row % 2:
                    means[row].update(x=zx - offset, y=zy - rng.randint(-100, 100))
                else:
                    means[row].update(x=zx - rng.randint(-100, 100), y=zy - offset)
                means[row].update(e=40, mxx=1, mxy=0, myy=1)
                means[row]["upper"] &= ~NOT_GATED
        costs = []
        for row in range(64):
            row_costs = []
            for column in range(64):
                zx, zy = detections[64 * bank + column]
                row_costs.append(gate_cost(column, det_count, means[row], zx, zy, threshold))
            costs.append(row_costs)
        scenarios.append((live, det_count, bank, threshold, means, detections, costs))
    return scenarios


def write_gate(folder, scenarios, corrupt):
    with open(os.path.join(folder, "gate_config.hex"), "w") as config, \
         open(os.path.join(folder, "gate_mean.hex"), "w") as means_file, \
         open(os.path.join(folder, "gate_det.hex"), "w") as det_file, \
         open(os.path.join(folder, "gate_cost.hex"), "w") as cost_file:
        for index, (live, det_count, bank, threshold, means, detections, costs) in enumerate(scenarios):
            config.write(f"{live:016x}{det_count:02x}{bank:01x}{threshold:04x}\n")
            for mean in means:
                means_file.write(f"{pack_mean(mean):064x}\n")
            for x, y in detections:
                det_file.write(f"{((y & 0x7FFFFF) << 23) | (x & 0x7FFFFF):012x}\n")
            for row, row_costs in enumerate(costs):
                word = 0
                for column, cost in enumerate(row_costs):
                    if corrupt and index == 1 and row == 5 and column == 5:
                        cost ^= 1
                    word |= cost << (16 * column)
                cost_file.write(f"{word:0256x}\n")
        config.write(f"{'f' * 16}ff0ffff\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/kalman")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--scenarios", type=int, default=24)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected value in each file")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    vectors = kalman_vectors(rng, args.count)
    if args.corrupt:
        vectors[len(vectors) // 2]["cov_out"] ^= 1 << 100
    with open(os.path.join(args.out, "kalman_vectors.hex"), "w") as handle:
        for fields in vectors:
            handle.write(kalman_line(fields) + "\n")
        handle.write("f" * (sum(bits for _, bits in KALMAN_FIELDS) // 4) + "\n")
    shifts = exponent_reach(vectors)
    print(f"kalman vectors {len(vectors)}, predicted gain shifts {min(shifts)} to {max(shifts)}, "
          f"not gated {not_gated_count(vectors)}")

    scenarios = gate_scenarios(rng, args.scenarios)
    write_gate(args.out, scenarios, args.corrupt)
    pairs = sum(bin(s[0]).count("1") * 64 for s in scenarios)
    print(f"gate scenarios {len(scenarios)}, pairs {pairs}")


if __name__ == "__main__":
    main()
