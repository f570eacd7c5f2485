"""Uplink traffic of one sector: spread QPSK users through an eight-antenna multipath channel."""

import cmath
import math
import random

from lattice import DECISION, sat16
from rake_model import (CHIPS_PER_SYMBOL, SYMBOLS_PER_FIELD, USERS_PER_CARRIER, ovsf,
                        scramble_sign, pack_sample_word)

ANTENNAS = 8
DATA_CHIPS = CHIPS_PER_SYMBOL * SYMBOLS_PER_FIELD
MIDAMBLE_CHIPS = 144
GUARD_CHIPS = 16
SLOT_CHIPS = 2 * DATA_CHIPS + MIDAMBLE_CHIPS + GUARD_CHIPS


class Path:
    """One propagation path of a user: delay and per-antenna gain, piecewise in time."""

    def __init__(self, delay, gains):
        self.segments = [(0, delay, list(gains))]

    def change(self, chip, delay, gains):
        self.segments.append((chip, delay, list(gains)))
        self.segments.sort(key=lambda segment: segment[0])

    def at(self, chip):
        current = self.segments[0]
        for segment in self.segments:
            if segment[0] <= chip:
                current = segment
        return current[1], current[2]


class User:
    def __init__(self, slot, code, paths, forget):
        self.slot = slot
        self.carrier = slot // USERS_PER_CARRIER
        self.code = code
        self.paths = paths
        self.forget = forget
        self.symbols = {}

    def symbol(self, field_start, index, rng):
        key = (field_start, index)
        if key not in self.symbols:
            self.symbols[key] = (rng.choice((-1, 1)), rng.choice((-1, 1)))
        return self.symbols[key]


def random_gains(rng, power, phase=None):
    """Gains of one path at a half-wavelength linear array, from a random direction."""
    if phase is None:
        phase = rng.uniform(0, 2 * math.pi)
    angle = rng.uniform(-math.pi / 3, math.pi / 3)
    gains = []
    for a in range(ANTENNAS):
        magnitude = math.sqrt(power) * rng.uniform(0.8, 1.2)
        spread = rng.uniform(-0.3, 0.3)
        gains.append(cmath.rect(magnitude, phase + math.pi * a * math.sin(angle) + spread))
    return gains


def estimate(gains, amplitude):
    """Channel estimator's gain words (Q2.13) that make the seeded combiner give about A."""
    branch = [CHIPS_PER_SYMBOL * amplitude * g for g in gains]
    norm = sum(abs(b) ** 2 for b in branch)
    words = []
    for b in branch:
        value = 8192 * DECISION * b / norm
        words.append((sat16(round(value.real)), sat16(round(value.imag))))
    return words


class Sector:
    """Transmitted chips of every user on every carrier and the received antenna samples."""

    def __init__(self, seed, scramble, amplitude=8.0, noise=2.0):
        self.rng = random.Random(seed)
        self.scramble = scramble
        self.amplitude = amplitude
        self.noise = noise
        self.users = {}
        self.fields = {0: [], 1: [], 2: []}

    def add_user(self, slot, code, delays, powers, forget=6, phases=None):
        paths = []
        for finger, (delay, power) in enumerate(zip(delays, powers)):
            phase = None if phases is None else phases[finger]
            paths.append(Path(delay, random_gains(self.rng, power, phase)))
        user = User(slot, code, paths, forget)
        self.users[slot] = user
        return user

    def add_field(self, carrier, start_chip, midamble):
        """A data field of 22 symbols, followed by a midamble or by silence."""
        self.fields[carrier].append((start_chip, midamble))
        self.fields[carrier].sort()

    def transmitted(self, user, chip):
        """Chip sent by a user at chip time, without amplitude."""
        latest = None
        for start, midamble in self.fields[user.carrier]:
            if start <= chip:
                latest = (start, midamble)
        if latest is None:
            return 0
        start, midamble = latest
        offset = chip - start
        if offset < DATA_CHIPS:
            index, position = divmod(offset, CHIPS_PER_SYMBOL)
            s = user.symbol(start, index, self.rng)
            sign = ovsf(user.code, position) * scramble_sign(self.scramble[user.carrier], position)
            return complex(s[0], s[1]) * sign * (1j ** position)
        if midamble and offset < DATA_CHIPS + MIDAMBLE_CHIPS:
            key = ("midamble", start, offset)
            if key not in user.symbols:
                user.symbols[key] = complex(self.rng.choice((-1, 1)), self.rng.choice((-1, 1)))
            return user.symbols[key]
        return 0

    def samples(self, carrier, chip):
        """Received int8 samples of eight antennas at one chip."""
        total = [0j] * ANTENNAS
        for user in self.users.values():
            if user.carrier != carrier:
                continue
            for path in user.paths:
                delay, gains = path.at(chip)
                sent = self.transmitted(user, chip - delay)
                if sent == 0:
                    continue
                sent *= self.amplitude
                for a in range(ANTENNAS):
                    total[a] += gains[a] * sent
        result = []
        for value in total:
            i = round(value.real + self.rng.gauss(0, self.noise))
            q = round(value.imag + self.rng.gauss(0, self.noise))
            result.append((max(-128, min(127, i)), max(-128, min(127, q))))
        return result

    def sample_word(self, carrier, chip):
        return pack_sample_word(self.samples(carrier, chip))

    def finger_gains(self, slot, finger, chip):
        delay, gains = self.users[slot].paths[finger].at(chip)
        return delay, estimate(gains, self.amplitude)
