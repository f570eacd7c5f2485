#!/usr/bin/env python3
"""Golden lattice visit and vector generator for the lattice engine unit testbench."""

import argparse
import os
import random

E_MIN = 1 << 13
E_MAX = (1 << 32) - 1
E_INIT = 1 << 20
DECISION = 256
LATTICES = 36
WORDS = 512
STAGING = 416

# Sizes of the testbench's vector arrays
MAX_PERIODS = 16
MAX_STAGING = 64


def rnd(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def clamp_e(value):
    return max(E_MIN, min(E_MAX, value))


def cmul(a, c):
    return (a[0] * c[0] - a[1] * c[1], a[0] * c[1] + a[1] * c[0])


def seed_table():
    return [round(65536 / (1 + (i + 0.5) / 64)) for i in range(64)]


TABLE = seed_table()


def recip(energy):
    p = energy.bit_length() - 1
    mant = energy >> (p - 15) if p >= 15 else energy << (15 - p)
    r0 = TABLE[(mant >> 9) & 63]
    t = (mant * r0) >> 15
    u = 131072 - t
    return min((r0 * u) >> 16, 65535), p


def kidx(m, j):
    return sum(7 - i for i in range(m)) + j - m - 1


def visit(state, x, forget, gains):
    """One visit of one lattice: updates state in place, returns (y, rJ, pJ)."""
    if gains is not None:
        state["K"] = [(0, 0)] * 28
        state["E"] = [E_INIT] * 8
        state["J"] = E_INIT
        state["W"] = [(g[0], sat16(-g[1])) for g in gains]
    K, W, E = state["K"], state["W"], state["E"]
    e = list(x)
    pivots, gs, shifts = [], [], []
    for m in range(8):
        b = e[m]
        E[m] = clamp_e(E[m] - (E[m] >> forget) + b[0] ** 2 + b[1] ** 2)
        r, p = recip(E[m])
        g = (sat16(rnd(b[0] * r, 16)), sat16(rnd(-b[1] * r, 16)))
        sh = p - 13
        for j in range(m + 1, 8):
            k = kidx(m, j)
            f = cmul(K[k], b)
            e[j] = (sat16(e[j][0] - rnd(f[0], 13)), sat16(e[j][1] - rnd(f[1], 13)))
            u = cmul(g, e[j])
            K[k] = (sat16(K[k][0] + rnd(u[0], sh)), sat16(K[k][1] + rnd(u[1], sh)))
        pivots.append(b)
        gs.append(g)
        shifts.append(sh)
    ypart = []
    y = (0, 0)
    for m in range(8):
        t = cmul(W[m], pivots[m])
        y = (sat16(y[0] + rnd(t[0], 13)), sat16(y[1] + rnd(t[1], 13)))
        ypart.append(y)
    d = (DECISION if y[0] >= 0 else -DECISION, DECISION if y[1] >= 0 else -DECISION)
    for m in range(8):
        ed = (sat16(d[0] - ypart[m][0]), sat16(d[1] - ypart[m][1]))
        t = cmul(gs[m], ed)
        W[m] = (sat16(W[m][0] + rnd(t[0], shifts[m])), sat16(W[m][1] + rnd(t[1], shifts[m])))
    err = (sat16(d[0] - y[0]), sat16(d[1] - y[1]))
    state["J"] = clamp_e(state["J"] - (state["J"] >> forget) + err[0] ** 2 + err[1] ** 2)
    rj, pj = recip(state["J"])
    return y, rj, pj


# Coefficient store layout

def pack(c):
    return ((c[0] & 0xFFFF) << 16) | (c[1] & 0xFFFF)


def unpack(word):
    def s16(v):
        return v - 65536 if v & 0x8000 else v
    return (s16((word >> 16) & 0xFFFF), s16(word & 0xFFFF))


def base(lattice):
    return 23 * (lattice // 2)


def load_state(mems, lattice):
    mem = mems[lattice % 2]
    b = base(lattice)
    K = []
    for w in range(14):
        K += [unpack(mem[b + w] & 0xFFFFFFFF), unpack(mem[b + w] >> 32)]
    W = []
    for i in range(4):
        W += [unpack(mem[b + 14 + i] & 0xFFFFFFFF), unpack(mem[b + 14 + i] >> 32)]
    E = []
    for i in range(4):
        E += [mem[b + 18 + i] & 0xFFFFFFFF, mem[b + 18 + i] >> 32]
    return {"K": K, "W": W, "E": E, "J": mem[b + 22] & 0xFFFFFFFF}


def store_state(mems, lattice, state):
    mem = mems[lattice % 2]
    b = base(lattice)
    for w in range(14):
        mem[b + w] = (pack(state["K"][2 * w + 1]) << 32) | pack(state["K"][2 * w])
    for i in range(4):
        mem[b + 14 + i] = (pack(state["W"][2 * i + 1]) << 32) | pack(state["W"][2 * i])
        mem[b + 18 + i] = (state["E"][2 * i + 1] << 32) | state["E"][2 * i]
    mem[b + 22] = state["J"]


def staging_addr(lattice, word):
    return STAGING + 4 * (lattice // 2) + word


def read_gains(mems, lattice):
    mem = mems[lattice % 2]
    gains = []
    for i in range(4):
        v = mem[staging_addr(lattice, i)]
        gains += [unpack(v & 0xFFFFFFFF), unpack(v >> 32)]
    return gains


# Stimulus

def rand_c(rng, limit):
    return (rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1))


def rand_energy(rng):
    kind = rng.random()
    if kind < 0.2:
        return rng.randint(E_MIN, 4 * E_MIN)
    if kind < 0.4:
        return rng.randint(E_MAX - (1 << 24), E_MAX)
    return rng.randint(E_MIN, E_MAX) >> rng.randint(0, 18) | E_MIN


def initial_memory(rng, wide):
    mems = [[0] * WORDS for _ in range(2)]
    for lattice in range(LATTICES):
        limit = 32768 if wide else 4096
        state = {"K": [rand_c(rng, limit) for _ in range(28)],
                 "W": [rand_c(rng, limit) for _ in range(8)],
                 "E": [rand_energy(rng) for _ in range(8)],
                 "J": rand_energy(rng)}
        store_state(mems, lattice, state)
        for i in range(4):
            mems[lattice % 2][staging_addr(lattice, i)] = rng.getrandbits(64)
    for k in range(2):
        for addr in (414, 415):
            mems[k][addr] = rng.getrandbits(64)
    return mems


def branch_vector(rng, style):
    if style == "wide":
        return [rand_c(rng, 32768) for _ in range(8)]
    if style == "extreme":
        return [(rng.choice([-32768, 32767, -32767, 0]), rng.choice([-32768, 32767, 1, -1])) for _ in range(8)]
    return [rand_c(rng, 2048) for _ in range(8)]


def staged_gains(rng):
    """Two gains of a staging word, some at the ends of the range."""
    if rng.random() < 0.3:
        return sum(rng.choice([0x8000, 0x7FFF, 0x8001, 0x0000]) << (16 * i) for i in range(4))
    return rng.getrandbits(64)


def make_periods(rng, periods):
    plan = []
    for p in range(periods):
        if p == 0:
            lattices = list(range(LATTICES))
        else:
            count = rng.choice([1, 2, 3, 5, 12, 20, 36])
            lattices = sorted(rng.sample(range(LATTICES), count))
        style = ["normal", "wide", "extreme"][p % 3] if p else "normal"
        entries = []
        for lattice in lattices:
            forget = rng.choice([0, 15, rng.randint(0, 15), 6])
            reseed = p > 0 and rng.random() < 0.3
            entries.append((lattice, forget, reseed, branch_vector(rng, style)))
        # Gains staged before the strobe for reseeded lattices, and for other
        # lattices while the engine runs
        staging = []
        for lattice, _, reseed, _ in entries:
            if reseed and rng.random() < 0.7:
                for i in range(4):
                    staging.append((lattice, i, staged_gains(rng), 0))
        busy_targets = [l for l in range(LATTICES) if l not in {e[0] for e in entries if e[2]}]
        for _ in range(rng.randint(0, 6)):
            lattice = rng.choice(busy_targets)
            staging.append((lattice, rng.randint(0, 3), rng.getrandbits(64), 1))
        staging = staging[:MAX_STAGING]
        plan.append((entries, staging))
    return plan


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as f:
        for w in words:
            f.write(f"{w:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--periods", type=int, default=10)
    parser.add_argument("--wide", action="store_true", help="full-range initial coefficients")
    args = parser.parse_args()
    assert args.periods <= MAX_PERIODS
    rng = random.Random(args.seed)
    mems = initial_memory(rng, args.wide)
    os.makedirs(args.out, exist_ok=True)
    write_hex(f"{args.out}/mem0.hex", mems[0], 64)
    write_hex(f"{args.out}/mem1.hex", mems[1], 64)

    plan = make_periods(rng, args.periods)
    queue = []
    branches = []
    stage = []
    expect = []
    image = []
    for entries, staging in plan:
        for lattice, word, data, _ in staging:
            mems[lattice % 2][staging_addr(lattice, word)] = data
        rows = []
        for lattice, forget, reseed, x in entries:
            state = load_state(mems, lattice)
            gains = read_gains(mems, lattice) if reseed else None
            y, rj, pj = visit(state, x, forget, gains)
            store_state(mems, lattice, state)
            rows.append((lattice, y, rj, pj))
        for n in range(LATTICES):
            if n < len(entries):
                lattice, forget, reseed, x = entries[n]
                queue.append((1 << 11) | (int(reseed) << 10) | (forget << 6) | lattice)
                branches += [pack(c) for c in x]
                lattice, y, rj, pj = rows[n]
                expect.append((1 << 59) | (lattice << 53) | (pack(y) << 21) | (rj << 5) | pj)
            else:
                queue.append(0)
                branches += [0] * 8
                expect.append(0)
        for s in range(MAX_STAGING):
            if s < len(staging):
                lattice, word, data, late = staging[s]
                stage.append((1 << 73) | (late << 72) | (lattice << 66) | (word << 64) | data)
            else:
                stage.append(0)
        image += mems[0] + mems[1]
    write_hex(f"{args.out}/queue.hex", queue, 12)
    write_hex(f"{args.out}/branch.hex", branches, 32)
    write_hex(f"{args.out}/stage.hex", stage, 74)
    write_hex(f"{args.out}/expect.hex", expect, 60)
    write_hex(f"{args.out}/image.hex", image, 64)
    with open(f"{args.out}/periods.txt", "w") as f:
        f.write(f"{args.periods}\n")


if __name__ == "__main__":
    main()
