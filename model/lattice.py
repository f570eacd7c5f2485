"""Bit-exact lattice of one finger: arithmetic functions, reciprocal and one visit."""

E_MIN = 1 << 13
E_MAX = (1 << 32) - 1
E_INIT = 1 << 20
J_INIT = 1 << 20
DECISION = 256
ANTENNAS = 8
CELLS = ANTENNAS * (ANTENNAS - 1) // 2


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def clamp_energy(value):
    return max(E_MIN, min(E_MAX, value))


def csat16(value):
    return (sat16(value[0]), sat16(value[1]))


def conj(value):
    return (value[0], sat16(-value[1]))


class OperationCount:
    """Complex multiplications issued to the engine's multipliers."""

    def __init__(self):
        self.complex_multiplications = 0


operations = OperationCount()


def cmul(a, c):
    operations.complex_multiplications += 1
    return (a[0] * c[0] - a[1] * c[1], a[0] * c[1] + a[1] * c[0])


def crnd(value, shift):
    return (rnd(value[0], shift), rnd(value[1], shift))


# Reciprocal

RECIP_TABLE = [(2 ** 24 + 129 + 2 * i) // (2 * (129 + 2 * i)) for i in range(64)]


def recip(energy):
    """Return (r, p) with 1/energy close to r * 2**-(16 + p)."""
    assert E_MIN <= energy <= E_MAX
    position = energy.bit_length() - 1
    if position >= 15:
        mantissa = energy >> (position - 15)
    else:
        mantissa = energy << (15 - position)
    seed = RECIP_TABLE[(mantissa >> 9) & 63]
    product = (mantissa * seed) >> 15
    correction = 131072 - product
    return min((seed * correction) >> 16, 65535), position


# Cell order: m = 0 takes j = 1..7 as 0..6, m = 1 takes j = 2..7 as 7..12, and so on

def kidx(m, j):
    assert 0 <= m < j < ANTENNAS
    return m * (2 * ANTENNAS - m - 1) // 2 + (j - m - 1)


class LatticeState:
    """Coefficients and energies of one lattice as kept in the coefficient store."""

    def __init__(self):
        self.k = [(0, 0)] * CELLS
        self.w = [(0, 0)] * ANTENNAS
        self.e = [E_INIT] * ANTENNAS
        self.j = J_INIT

    def reseed(self, gains):
        self.k = [(0, 0)] * CELLS
        self.e = [E_INIT] * ANTENNAS
        self.j = J_INIT
        self.w = [conj(g) for g in gains]

    def copy(self):
        other = LatticeState()
        other.k = list(self.k)
        other.w = list(self.w)
        other.e = list(self.e)
        other.j = self.j
        return other


def visit(state, branches, forget, gains=None):
    """Process one symbol of one finger in place and return (y, rJ, pJ).

    gains is given when the lattice's reseed flag is set.
    """
    if gains is not None:
        state.reseed(gains)

    # Order recursion
    e = list(branches)
    pivots = []
    normalized = []
    shifts = []
    for m in range(ANTENNAS):
        b = e[m]
        energy = state.e[m] - (state.e[m] >> forget) + b[0] * b[0] + b[1] * b[1]
        state.e[m] = clamp_energy(energy)
        r, p = recip(state.e[m])
        g = (sat16(rnd(b[0] * r, 16)), sat16(rnd(-b[1] * r, 16)))
        shift = p - 13
        for j in range(m + 1, ANTENNAS):
            k = kidx(m, j)
            filtered = crnd(cmul(state.k[k], b), 13)
            e[j] = csat16((e[j][0] - filtered[0], e[j][1] - filtered[1]))
            update = crnd(cmul(g, e[j]), shift)
            state.k[k] = csat16((state.k[k][0] + update[0], state.k[k][1] + update[1]))
        pivots.append(b)
        normalized.append(g)
        shifts.append(shift)

    # Joint process
    partial = []
    y = (0, 0)
    for m in range(ANTENNAS):
        term = crnd(cmul(state.w[m], pivots[m]), 13)
        y = csat16((y[0] + term[0], y[1] + term[1]))
        partial.append(y)
    decision = (DECISION if y[0] >= 0 else -DECISION, DECISION if y[1] >= 0 else -DECISION)
    for m in range(ANTENNAS):
        error = csat16((decision[0] - partial[m][0], decision[1] - partial[m][1]))
        update = crnd(cmul(normalized[m], error), shifts[m])
        state.w[m] = csat16((state.w[m][0] + update[0], state.w[m][1] + update[1]))
    error = csat16((decision[0] - y[0], decision[1] - y[1]))
    energy = state.j - (state.j >> forget) + error[0] * error[0] + error[1] * error[1]
    state.j = clamp_energy(energy)
    r_j, p_j = recip(state.j)
    return y, r_j, p_j
