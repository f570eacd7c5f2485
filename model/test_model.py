import math
import random

import pytest

import lattice
from lattice import (DECISION, E_MIN, E_MAX, E_INIT, J_INIT, CELLS, LatticeState, conj, kidx, recip, rnd,
                     sat16, visit)
from rake_model import (CYCLES_PER_PERIOD, CYCLES_PER_CHIP, LATTICES, ModelError, OutputFifo,
                        Partition, code_signs, combine, derotate, finger_header, header_valid,
                        ovsf, pack_complex, pack_sample_word, run_events)


def relative_error(energy):
    r, p = recip(energy)
    return abs(r * 2.0 ** -(16 + p) * energy - 1)


# Arithmetic

def test_rounding_is_half_up():
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(5, 0) == 5
    assert sat16(40000) == 32767
    assert sat16(-40000) == -32768


def test_reciprocal_over_every_mantissa():
    worst = 0.0
    for mantissa in range(1 << 15, 1 << 16):
        r, p = recip(mantissa)
        assert p == 15
        for energy in (mantissa, mantissa + 1):
            worst = max(worst, abs(r * energy / 2.0 ** 31 - 1))
    assert worst < 1e-4


def test_reciprocal_over_the_energy_range():
    rng = random.Random(7)
    energies = [E_MIN, E_MIN + 1, 1 << 15, (1 << 15) - 1, E_INIT, E_MAX, E_MAX - 1]
    energies += [rng.randrange(E_MIN, E_MAX + 1) for _ in range(20000)]
    energies += range(E_MIN, 1 << 15)
    for energy in energies:
        assert relative_error(energy) < 1e-4
    assert recip(E_MIN)[1] == 13
    assert recip(E_MAX)[1] == 31


def test_kidx_covers_every_cell_once_in_order():
    order = [kidx(m, j) for m in range(8) for j in range(m + 1, 8)]
    assert order == list(range(CELLS))
    assert CELLS == 28
    assert kidx(1, 2) == 7 and kidx(2, 3) == 13 and kidx(3, 4) == 18
    assert kidx(4, 5) == 22 and kidx(5, 6) == 25 and kidx(6, 7) == 27


# Despreader

def test_codes_are_orthogonal():
    for a in range(16):
        for b in range(16):
            dot = sum(ovsf(a, i) * ovsf(b, i) for i in range(16))
            assert dot == (16 if a == b else 0)


def test_derotation_undoes_the_chip_rotation():
    for chip in range(4):
        sent = (3, -5)
        rotated = complex(*sent) * (1j ** chip)
        assert derotate((round(rotated.real), round(rotated.imag)), chip) == sent


def clean_partition(code, scramble, symbol, delay, chip_base=0, carrier=0, amplitude=5):
    """Write one symbol of one user into the rings, eight antennas with gains 1, j, -1, -j, ..."""
    partition = Partition(0)
    for ring in partition.rings:
        for address in range(len(ring)):
            ring[address] = 0
    signs = code_signs(code, scramble)
    gains = [1j ** (a % 4) for a in range(8)]
    for i in range(16):
        sent = complex(*symbol) * signs[i] * (1j ** i) * amplitude
        samples = []
        for a in range(8):
            value = sent * gains[a]
            samples.append((round(value.real), round(value.imag)))
        word = pack_sample_word(samples)
        address = carrier * 80 + (chip_base + delay + i) % 80
        partition.ring_write(0, address, word & ((1 << 64) - 1))
        partition.ring_write(1, address, word >> 64)
    return partition, gains


@pytest.mark.parametrize("delay", [0, 17, 47])
@pytest.mark.parametrize("symbol", [(1, 1), (-1, 1), (-1, -1), (1, -1)])
def test_despreading_recovers_a_clean_symbol(delay, symbol):
    partition, gains = clean_partition(11, 0xB3A5, symbol, delay, chip_base=64, carrier=2)
    branches = partition.despread(2, 64, delay, 11, 0xB3A5)
    for a in range(8):
        expected = complex(*symbol) * gains[a] * 16 * 5
        assert branches[a] == (round(expected.real), round(expected.imag))


def test_despreading_rejects_another_code():
    partition, _ = clean_partition(3, 0x1234, (1, -1), 0)
    assert partition.despread(0, 0, 0, 12, 0x1234) == [(0, 0)] * 8


# Lattice

def test_seeded_lattice_is_the_conventional_combiner():
    rng = random.Random(3)
    for _ in range(50):
        state = LatticeState()
        state.k = [(rng.randrange(-9000, 9000), rng.randrange(-9000, 9000)) for _ in range(CELLS)]
        gains = [(rng.randrange(-20000, 20000), rng.randrange(-20000, 20000)) for _ in range(8)]
        branches = [(rng.randrange(-2000, 2000), rng.randrange(-2000, 2000)) for _ in range(8)]
        y, _, _ = visit(state, branches, 6, gains)
        re = im = 0
        for g, x in zip(gains, branches):
            w = conj(g)
            re = sat16(re + rnd(w[0] * x[0] - w[1] * x[1], 13))
            im = sat16(im + rnd(w[0] * x[1] + w[1] * x[0], 13))
        assert y == (re, im)


def test_reseed_sets_every_word():
    state = LatticeState()
    state.k = [(5, 5)] * CELLS
    state.e = [123456] * 8
    state.j = 99
    gains = [(100 * a, -7 * a) for a in range(7)] + [(-32768, -32768)]
    state.reseed(gains)
    assert state.k == [(0, 0)] * CELLS
    assert state.e == [E_INIT] * 8
    assert state.j == J_INIT
    assert state.w == [(100 * a, 7 * a) for a in range(7)] + [(-32768, 32767)]


def equal_gain_branches(symbol, amplitude=300):
    return [(symbol[0] * amplitude, symbol[1] * amplitude)] * 8


def test_reseeding_weights_alone_breaks_an_adapted_lattice():
    gain = 8192 * DECISION // (8 * 300)
    gains = [(gain, 0)] * 8
    rng = random.Random(5)
    adapted = LatticeState()
    visit(adapted, equal_gain_branches((1, 1)), 4, gains)
    for _ in range(200):
        visit(adapted, equal_gain_branches((rng.choice((-1, 1)), rng.choice((-1, 1)))), 4)
    assert adapted.k[kidx(0, 1)][0] > 7000

    weights_only = adapted.copy()
    weights_only.w = [conj(g) for g in gains]
    y_weights_only, _, _ = visit(weights_only, equal_gain_branches((1, -1)), 4)
    full = adapted.copy()
    y_full, _, _ = visit(full, equal_gain_branches((1, -1)), 4, gains)
    assert y_full[0] == pytest.approx(DECISION, abs=8)
    assert y_full[1] == pytest.approx(-DECISION, abs=8)
    assert abs(y_weights_only[0]) < DECISION // 4


def test_operation_count_per_lattice_and_symbol():
    lattice.operations.complex_multiplications = 0
    state = LatticeState()
    visit(state, equal_gain_branches((1, 1)), 6, [(4000, 0)] * 8)
    assert lattice.operations.complex_multiplications == 72
    per_symbol = 72 * LATTICES
    assert per_symbol == 2592
    assert math.ceil(per_symbol / 2) == 1296
    assert math.ceil(per_symbol / 3) == 864


# Combiner and output FIFO

def test_combiner_weights_by_inverse_error_energy():
    outputs = [((1000, -1000), 40000, 20), ((500, 500), 40000, 22), ((-100, 30), 65535, 31)]
    z = combine(outputs)
    re = rnd(1000 * 40000, 16) + rnd(500 * 10000, 16) + rnd(-100 * (65535 >> 11), 16)
    im = rnd(-1000 * 40000, 16) + rnd(500 * 10000, 16) + rnd(30 * (65535 >> 11), 16)
    assert z == (re, im)


def test_fifo_drops_and_flags_when_full():
    fifo = OutputFifo()
    for n in range(16):
        assert fifo.push(n % 12, n)
    assert not fifo.push(5, 99)
    assert fifo.overflow == 1 << 5
    assert fifo.pop() == 0
    assert fifo.push(6, 100)
    assert fifo.overflow == 1 << 5


# Top

def test_finger_header_checks():
    assert header_valid(finger_header(47, 2, 47, 1))
    assert not header_valid(finger_header(48, 0, 0, 1))
    assert not header_valid(finger_header(0, 3, 0, 1))
    assert not header_valid(finger_header(0, 0, 48, 1))


def sample_events(start, chips, first_chips):
    events = []
    for chip in range(chips):
        for carrier in range(3):
            cycle = start + chip * CYCLES_PER_CHIP + 30 * carrier
            events.append((cycle, "smp", (chip in first_chips, carrier, 0)))
    return events


def enable_slot_events(slot):
    return [(0, "reg", (0x040 + slot, 0x601))] + finger_events(0, slot, 0, 0, True)


def finger_events(cycle, slot, finger, delay, enable):
    words = [finger_header(slot, finger, delay, enable)] + [pack_complex((1000, 0))] * 8
    return [(cycle, "fng", word) for word in words]


def processed_periods(top, slot):
    return [period for period, user, _ in top.symbols if user == slot]


def test_timer_starts_only_on_carrier_zero_first():
    events = [(100, "smp", (True, 1, 0)), (150, "smp", (True, 3, 0)), (180, "smp", (False, 0, 0))]
    top = run_events(events, 1000)
    assert top.timer_start is None
    events.append((200, "smp", (True, 0, 0)))
    top = run_events(events, 1000)
    assert top.timer_start == 200
    assert top.fields == [1, 0, 0]


def test_field_schedule_back_to_back_and_silence():
    start = 1000
    events = enable_slot_events(0) + sample_events(start, 23 * 16 + 80, {0, 23 * 16})
    top = run_events(events, start + 60 * CYCLES_PER_PERIOD)
    periods = processed_periods(top, 0)
    assert periods == list(range(4, 26)) + list(range(27, 49))
    assert top.fields[0] == 2


def test_overlapping_fields_keep_the_old_symbols_until_the_new_start():
    start = 1000
    events = enable_slot_events(0) + sample_events(start, 20 * 16 + 80, {0, 20 * 16})
    top = run_events(events, start + 60 * CYCLES_PER_PERIOD)
    assert processed_periods(top, 0) == list(range(4, 24)) + list(range(24, 46))


def test_early_second_first_replaces_the_field():
    start = 1000
    events = enable_slot_events(0) + sample_events(start, 2 * 16 + 80, {0, 2 * 16})
    top = run_events(events, start + 40 * CYCLES_PER_PERIOD)
    assert processed_periods(top, 0) == list(range(6, 28))
    assert top.fields[0] == 2


def test_update_in_reseed_period_is_rejected():
    start = 1000
    events = enable_slot_events(0) + sample_events(start, 160, {0})
    events += finger_events(start + 4 * CYCLES_PER_PERIOD - 10, 0, 0, 0, True)
    events += finger_events(start + 4 * CYCLES_PER_PERIOD + 200, 0, 0, 0, True)
    with pytest.raises(ModelError):
        run_events(events, start + 10 * CYCLES_PER_PERIOD)


def test_single_user_end_to_end_recovers_the_symbols():
    from traffic import Sector

    sector = Sector(9, [0x5A5A, 0x1234, 0xBEEF], amplitude=20.0, noise=0.5)
    user = sector.add_user(20, 6, (3, 30, 47), (0.5, 0.3, 0.2))
    sector.add_field(1, 0, midamble=True)
    start = 3000
    events = [(16, "reg", (0x009, 0x1234)), (16, "reg", (0x040 + 20, 0x601 | (6 << 4)))]
    for finger in range(3):
        delay, gains = sector.finger_gains(20, finger, 0)
        words = [finger_header(20, finger, delay, True)] + [pack_complex(g) for g in gains]
        events += [(16, "fng", word) for word in words]
    for chip in range(26 * 16):
        for carrier in range(3):
            first = chip == 0
            events.append((start + chip * CYCLES_PER_CHIP + 30 * carrier, "smp",
                           (first, carrier, sector.sample_word(carrier, chip))))
    top = run_events(events, start + 30 * CYCLES_PER_PERIOD)
    received = [(period, data) for period, slot, data in top.symbols if slot == 20]
    assert [period for period, _ in received] == list(range(4, 26))
    for period, data in received:
        sent = user.symbol(0, period - 4, sector.rng)
        re = (data >> 16) & 0xFFFF
        im = data & 0xFFFF
        assert (re < 0x8000) == (sent[0] > 0)
        assert (im < 0x8000) == (sent[1] > 0)
