#!/usr/bin/env python3
"""Write the testbench's stimulus and expected symbols into tests/cases/ from the reference model."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from rake_model import (CYCLES_PER_CHIP, CYCLES_PER_PERIOD, CHIPS_PER_SYMBOL, FIELD_LATENCY,
                        SYMBOLS_PER_FIELD, USERS_PER_CARRIER, SLOTS, REG_ID, REG_STATUS,
                        REG_FNG_ERRORS, REG_OVERFLOW_LO, REG_OVERFLOW_HI, REG_OVERRUN,
                        REG_SCRAMBLE, REG_FIELDS, REG_SLOT, LOCAL_SLOTS, PARTITIONS,
                        finger_header, pack_complex, run_events, unpack_complex)
from lattice import sat16
from traffic import DATA_CHIPS, GUARD_CHIPS, Sector

COMMAND = "python3 tools/gen_cases.py"
CARRIER_OFFSETS = (0, 30, 60)
UPDATE_OFFSET = 200
REGISTER_OFFSET = 600

FORMATS = {
    "samples": "cycle(hex) {first,carrier[1:0]}(hex) smp_data[127:0](hex); drive the word in exactly that clk_core cycle",
    "fingers": "cycle(hex) fng_data(hex); offer each word from that cycle on, in file order, nine words per update",
    "registers": "cycle(hex) op(1 write, 0 read and compare) reg_addr(hex) data(hex); start each access from that clk_core cycle on, in file order",
    "symbols": "period(hex) sym_user(hex) sym_data(hex); every user's symbols arrive in file order, users interleave freely",
    "symbols_first": "period(hex) sym_user(hex) sym_data(hex); as symbols.hex, with the first update of each sweep pair taking effect at its strobe",
    "symbols_second": "period(hex) sym_user(hex) sym_data(hex); as symbols.hex, with the second update of each sweep pair taking effect at its strobe",
    "run": "first carrier-0 smp_first cycle, end cycle, symbols, sample words, finger words, register accesses",
}


class Case:
    """Stimulus of one bench run in clk_core cycles after the release of rst_core_n."""

    def __init__(self, name, seed, timer_start, scramble=None, amplitude=8.0):
        self.name = name
        self.rng = random.Random(seed)
        if scramble is None:
            scramble = [self.rng.randrange(1, 1 << 16) for _ in range(3)]
        self.sector = Sector(seed + 1, scramble, amplitude=amplitude)
        self.timer_start = timer_start
        self.samples = []
        self.fingers = []
        self.close_fingers = []
        self.outcomes = {}
        self.registers = []
        self.reads = []
        self.events = []
        self.notes = []

    def period_cycle(self, period, offset=0):
        return self.timer_start + CYCLES_PER_PERIOD * period + offset

    # Configuration

    def write(self, cycle, address, data):
        self.registers.append((cycle, 1, address, data))
        self.events.append((cycle, "reg", (address, data)))

    def read(self, cycle, address, expected=None):
        self.registers.append((cycle, 0, address, expected))

    def configure_scramble(self, cycle):
        for carrier in range(3):
            self.write(cycle, REG_SCRAMBLE + carrier, self.sector.scramble[carrier])

    def slot_word(self, slot, enable=True):
        user = self.sector.users[slot]
        return int(enable) | (user.code << 4) | (user.forget << 8)

    def enable_slot(self, cycle, slot, enable=True):
        self.write(cycle, REG_SLOT + slot, self.slot_word(slot, enable))

    def update(self, cycle, slot, finger, chip=None, enable=True, delay=None, gains=None):
        """Finger update from the estimator, with the path's delay and gains at chip."""
        if chip is None:
            chip = max(0, (cycle - self.timer_start) // CYCLES_PER_CHIP)
        path_delay, path_gains = self.sector.finger_gains(slot, finger, chip)
        if delay is None:
            delay = path_delay
        if gains is None:
            gains = path_gains
        self.raw_update(cycle, finger_header(slot, finger, delay, enable), gains)

    def raw_update(self, cycle, header, gains):
        words = [header] + [pack_complex(g) for g in gains]
        for word in words:
            self.fingers.append((cycle, word))
            self.events.append((cycle, "fng", word))

    # Samples

    def send_chips(self, first_chip, last_chip, offsets=None, jitter=0):
        """Three words per chip; smp_first on the first chip of every data field."""
        starts = {c: {s for s, _ in self.sector.fields[c]} for c in range(3)}
        for chip in range(first_chip, last_chip + 1):
            base = self.timer_start + CYCLES_PER_CHIP * chip
            for carrier in range(3):
                offset = (offsets or CARRIER_OFFSETS)[carrier]
                if jitter and not (chip == 0 and carrier == 0):
                    offset += self.rng.randrange(jitter)
                first = chip in starts[carrier]
                data = self.sector.sample_word(carrier, chip)
                self.add_sample(base + offset, first, carrier, data)

    def add_sample(self, cycle, first, carrier, data):
        self.samples.append((cycle, first, carrier, data))
        self.events.append((cycle, "smp", (first, carrier, data)))

    # Expected results

    def check_offsets(self):
        """Updates and writes in traffic come early in a period, so that they take effect at the next strobe."""
        for cycle, _ in self.fingers:
            self.check_offset(cycle)
        for cycle, op, _, _ in self.registers:
            if op == 1:
                self.check_offset(cycle)

    def check_offset(self, cycle):
        if cycle < self.timer_start:
            assert cycle <= self.timer_start - 2500, cycle
        else:
            assert 60 <= (cycle - self.timer_start) % CYCLES_PER_PERIOD <= 700, cycle

    def finish(self, last_period):
        """Run the model; reads and the end of the run follow the last period with symbols."""
        self.check_offsets()
        read_cycle = self.period_cycle(last_period + 1, 100)
        end_cycle = read_cycle + 1000 + 50 * len(self.final_reads())
        model = run_events(self.events, end_cycle)
        assert not [s for s in model.symbols if s[0] > last_period], "symbols after the last period"
        for address in self.final_reads():
            self.read(read_cycle, address, model.register_read(address))
        self.model = model
        self.end_cycle = end_cycle
        return model

    def final_reads(self):
        addresses = [REG_ID, REG_STATUS, REG_FNG_ERRORS, REG_OVERFLOW_LO, REG_OVERFLOW_HI,
                     REG_OVERRUN, REG_FIELDS, REG_FIELDS + 1, REG_FIELDS + 2]
        addresses += [REG_SCRAMBLE + c for c in range(3)]
        addresses += [REG_SLOT + s for s in sorted(self.sector.users)]
        return addresses

    def decision_errors(self):
        """Symbols whose signs differ from the transmitted ones (a check of the signal, not of the model)."""
        errors = 0
        total = 0
        for period, user, data in self.model.symbols:
            field = self.field_of(user, period)
            if field is None:
                continue
            s = self.sector.users[user].symbol(field, period - field // CHIPS_PER_SYMBOL - FIELD_LATENCY,
                                               self.sector.rng)
            z = unpack_complex(data)
            total += 1
            errors += (z[0] >= 0) != (s[0] > 0) or (z[1] >= 0) != (s[1] > 0)
        return errors, total

    def field_of(self, user, period):
        carrier = self.sector.users[user].carrier
        candidates = [s for s, _ in self.sector.fields[carrier]
                      if 0 <= period - s // CHIPS_PER_SYMBOL - FIELD_LATENCY < SYMBOLS_PER_FIELD]
        return max(candidates) if candidates else None

    # Files

    def write_files(self, directory):
        os.makedirs(directory, exist_ok=True)
        header = f"// generated by tools/gen_cases.py, do not edit; regenerate with: {COMMAND}\n"

        def emit(kind, lines):
            with open(os.path.join(directory, f"{kind}.hex"), "w") as out:
                out.write(header)
                out.write(f"// {FORMATS[kind]}\n")
                for line in lines:
                    out.write(line + "\n")

        emit("samples", [f"{c:08x} {(int(f) << 2) | ca:x} {d:032x}"
                         for c, f, ca, d in sorted(self.samples, key=lambda s: s[0])])
        fingers = self.fingers + self.close_fingers
        emit("fingers", [f"{c:08x} {w:08x}" for c, w in sorted(fingers, key=lambda word: word[0])])
        emit("registers", [f"{c:08x} {op} {a:03x} {(d or 0):08x}" for c, op, a, d in sorted(self.registers, key=lambda access: access[0])])
        emit("symbols", [f"{p:04x} {u:02x} {d:08x}" for p, u, d in self.model.symbols])
        for kind, symbols in self.outcomes.items():
            emit(kind, [f"{p:04x} {u:02x} {d:08x}" for p, u, d in symbols])
        run = [(self.timer_start, "first carrier-0 smp_first cycle"),
               (self.end_cycle, "end cycle"),
               (len(self.model.symbols), "expected symbols"),
               (len(self.samples), "sample words"),
               (len(fingers), "finger words"),
               (len(self.registers), "register accesses")]
        emit("run", [f"{value:08x} // {label}" for value, label in run])


# Users

def add_users(case, slots, forget_choices=(5, 6, 7), delays=None, phases=None):
    codes = {}
    for carrier in range(3):
        order = list(range(USERS_PER_CARRIER))
        case.rng.shuffle(order)
        codes[carrier] = order
    for slot in slots:
        carrier, user = divmod(slot, USERS_PER_CARRIER)
        if delays and slot in delays:
            finger_delays = delays[slot]
        else:
            finger_delays = case.rng.sample(range(0, 48), 3)
        case.sector.add_user(slot, codes[carrier][user], finger_delays, (0.5, 0.3, 0.2),
                             forget=case.rng.choice(forget_choices),
                             phases=None if phases is None else phases.get(slot))


def initial_setup(case, slots, cycle=16):
    """Scrambling codes, slot registers and every finger, all before the timer starts."""
    case.configure_scramble(cycle)
    for slot in slots:
        case.enable_slot(cycle, slot)
    for slot in slots:
        for finger in range(3):
            case.update(cycle, slot, finger, chip=0)


# Cases

def case_workload():
    case = Case("workload", 101, timer_start=6000)
    slots = list(range(SLOTS))
    add_users(case, slots)
    for carrier in range(3):
        case.sector.add_field(carrier, 0, midamble=True)
    initial_setup(case, slots)
    case.send_chips(0, CHIPS_PER_SYMBOL * (SYMBOLS_PER_FIELD + FIELD_LATENCY) - 1)
    case.finish(SYMBOLS_PER_FIELD + FIELD_LATENCY - 1)
    return case


def case_slot_edges():
    """Back-to-back uplink slots, then silence, with fingers at delays 0 and 47."""
    case = Case("slots", 202, timer_start=3000)
    slots = [0, 5, 13, 20, 27, 33, 40, 47]
    delays = {}
    for index, slot in enumerate(slots):
        middle = case.rng.randrange(5, 43)
        delays[slot] = (0, 47, middle) if index % 2 == 0 else (47, middle, 0)
    add_users(case, slots, delays=delays)
    second_field = DATA_CHIPS + GUARD_CHIPS
    for carrier in range(3):
        case.sector.add_field(carrier, 0, midamble=False)
        case.sector.add_field(carrier, second_field, midamble=True)
    initial_setup(case, slots)
    last_period = second_field // CHIPS_PER_SYMBOL + FIELD_LATENCY + SYMBOLS_PER_FIELD - 1
    case.send_chips(0, CHIPS_PER_SYMBOL * last_period - 1)
    case.finish(last_period)
    return case


def case_finger_updates():
    """Start-up and updates with channel phases in every quadrant, some to adapted lattices."""
    case = Case("fingers", 303, timer_start=3000)
    slots = [1, 8, 14, 19, 26, 30, 35, 44]
    quadrants = [math.pi / 4 + k * math.pi / 2 for k in range(4)]
    phases = {slot: [quadrants[(n + f) % 4] for f in range(3)] for n, slot in enumerate(slots)}
    add_users(case, slots, phases=phases)
    late_slot = 38
    add_users(case, [late_slot], phases={late_slot: quadrants[1:]})
    for carrier in range(3):
        case.sector.add_field(carrier, 0, midamble=True)
    initial_setup(case, slots)

    # Path changes at the chip base of the period in which the update takes effect
    change_period = 14
    change_chip = CHIPS_PER_SYMBOL * (change_period - FIELD_LATENCY)
    offer = case.period_cycle(change_period - 1, UPDATE_OFFSET)
    for n, slot in enumerate(slots[:4]):
        path = case.sector.users[slot].paths[0]
        delay, gains = path.at(change_chip)
        turn = 1j ** (n + 1)
        path.change(change_chip, delay, [g * turn for g in gains])
        case.update(offer, slot, 0, chip=change_chip)
    moved = case.sector.users[slots[4]].paths[1]
    delay, gains = moved.at(change_chip)
    moved.change(change_chip, min(47, delay + 3), gains)
    case.update(offer, slots[4], 1, chip=change_chip)

    # A user whose slot stays disabled still takes updates
    idle_slot = 10
    add_users(case, [idle_slot])
    for finger in (2, 1, 0):
        case.update(case.period_cycle(6, UPDATE_OFFSET), idle_slot, finger)

    # A finger switched off and on again, and a user that starts in mid-field
    case.update(case.period_cycle(8, UPDATE_OFFSET), slots[5], 2, enable=False)
    case.update(case.period_cycle(16, UPDATE_OFFSET), slots[5], 2)
    for finger in range(3):
        case.update(case.period_cycle(9, UPDATE_OFFSET), late_slot, finger)
    case.enable_slot(case.period_cycle(9, REGISTER_OFFSET), late_slot)

    case.send_chips(0, CHIPS_PER_SYMBOL * (SYMBOLS_PER_FIELD + FIELD_LATENCY) - 1)
    case.finish(SYMBOLS_PER_FIELD + FIELD_LATENCY - 1)
    return case


def case_mid_traffic():
    """Register writes and bursts of finger updates while every partition is busy."""
    case = Case("traffic", 404, timer_start=3000)
    slots = [2, 6, 11, 12, 17, 23, 24, 29, 34, 36, 41, 46]
    add_users(case, slots)
    for carrier in range(3):
        case.sector.add_field(carrier, 0, midamble=True)
    initial_setup(case, slots)

    # Slot registers: forgetting exponent, a pause, clears of status registers
    user = case.sector.users[slots[0]]
    user.forget = 3
    case.enable_slot(case.period_cycle(7, REGISTER_OFFSET), slots[0])
    case.enable_slot(case.period_cycle(9, REGISTER_OFFSET), slots[3], enable=False)
    case.enable_slot(case.period_cycle(12, REGISTER_OFFSET), slots[3])
    case.write(case.period_cycle(10, REGISTER_OFFSET), REG_FNG_ERRORS, 0)
    case.write(case.period_cycle(10, REGISTER_OFFSET), REG_OVERFLOW_LO, 0xFFFFFFFF)
    case.write(case.period_cycle(10, REGISTER_OFFSET), REG_OVERRUN, 0xF)
    case.read(case.period_cycle(11, REGISTER_OFFSET), REG_SLOT + slots[3],
              case.slot_word(slots[3], enable=False))

    # Every slot's fingers refreshed in one burst, spread over all partitions
    for slot in reversed(slots):
        for finger in (1, 0):
            case.update(case.period_cycle(11, UPDATE_OFFSET - 100), slot, finger)

    # An update to a paused slot waits for the slot's next visit
    case.update(case.period_cycle(10, UPDATE_OFFSET), slots[3], 2)

    # Two updates to one lattice before a strobe: the later one wins
    slot = slots[7]
    delay, _ = case.sector.users[slot].paths[0].at(0)
    case.update(case.period_cycle(16, UPDATE_OFFSET), slot, 0, delay=(delay + 9) % 48)
    case.update(case.period_cycle(16, UPDATE_OFFSET + 150), slot, 0)

    case.send_chips(0, CHIPS_PER_SYMBOL * (SYMBOLS_PER_FIELD + FIELD_LATENCY) - 1, jitter=10)
    case.finish(SYMBOLS_PER_FIELD + FIELD_LATENCY - 1)
    return case


def case_bad_headers():
    """Invalid finger headers among valid updates, and sample words that must be dropped."""
    case = Case("headers", 505, timer_start=3000)
    slots = [3, 15, 22, 31, 39, 45]
    add_users(case, slots)
    for carrier in range(3):
        case.sector.add_field(carrier, 0, midamble=True)
    case.configure_scramble(16)
    for slot in slots:
        case.enable_slot(16, slot)

    # Gain words of a bad update that look like valid headers must not resynchronize the link
    lookalike = [(finger_header(slot, 0, 1, 1) >> 16, finger_header(slot, 0, 1, 1) & 0xFFFF)
                 for slot in range(8)]
    bad = [finger_header(48, 0, 0, 1), finger_header(63, 1, 5, 1), finger_header(3, 3, 5, 1),
           finger_header(15, 0, 48, 1), finger_header(22, 2, 63, 1)]
    for n, header in enumerate(bad):
        case.raw_update(16, header, lookalike)
        slot = slots[n % len(slots)]
        for finger in range(3):
            case.update(16, slot, finger, chip=0)
    case.update(16, slots[-1], 0, chip=0)
    case.raw_update(case.period_cycle(5, UPDATE_OFFSET), finger_header(31, 3, 47, 0), lookalike)

    # Words before the timer runs and carrier 3 words are dropped
    for n, (carrier, first) in enumerate([(1, True), (2, True), (0, False), (3, True)]):
        case.add_sample(case.timer_start - 500 + 40 * n, first, carrier, case.rng.getrandbits(128))
    for chip in (5, 40, 77):
        cycle = case.timer_start + CYCLES_PER_CHIP * chip + 80
        case.add_sample(cycle, True, 3, case.rng.getrandbits(128))

    last_period = 10
    for slot in slots:
        case.enable_slot(case.period_cycle(last_period, REGISTER_OFFSET), slot, enable=False)
    case.send_chips(0, CHIPS_PER_SYMBOL * (last_period + 2) - 1)
    case.finish(last_period)
    return case


def case_small_energies():
    """Fast forgetting (F of 1 to 3), so that branch and error energies fall to a few times 2**13."""
    case = Case("energies", 606, timer_start=3000)
    slots = [3, 12, 15, 18, 21, 23, 29, 38]
    add_users(case, slots, forget_choices=(1, 2, 3))
    for carrier in range(3):
        case.sector.add_field(carrier, 0, midamble=True)
    initial_setup(case, slots)
    last_period = FIELD_LATENCY + 8
    for slot in slots:
        case.enable_slot(case.period_cycle(last_period, REGISTER_OFFSET), slot, enable=False)
    case.send_chips(0, CHIPS_PER_SYMBOL * (last_period + 2) - 1)
    case.finish(last_period)
    return case



# Full scale
FULL_SCALE_GAIN = 40
FULL_SCALE_UPDATES = (3, 5, 7)


def case_full_scale():
    """Strong users whose updates carry gains far above the estimate, so that each reseed visit
    sees errors of several thousand and the error energy J passes 2**25."""
    case = Case("fullscale", 909, timer_start=3000, amplitude=24.0)
    slots = [2, 7, 13, 19, 26, 31, 37, 44]
    add_users(case, slots, forget_choices=(3, 6, 9))
    for carrier in range(3):
        case.sector.add_field(carrier, 0, midamble=True)
    initial_setup(case, slots)

    # Gains saturate near full scale, and every other strobe reseeds each lattice with them
    for period in FULL_SCALE_UPDATES:
        for slot in slots:
            for finger in range(3):
                _, gains = case.sector.finger_gains(slot, finger, 0)
                strong = [(sat16(FULL_SCALE_GAIN * g[0]), sat16(FULL_SCALE_GAIN * g[1])) for g in gains]
                case.update(case.period_cycle(period, UPDATE_OFFSET), slot, finger, gains=strong)
    last_period = FULL_SCALE_UPDATES[-1] + 2
    for slot in slots:
        case.enable_slot(case.period_cycle(last_period, REGISTER_OFFSET), slot, enable=False)
    case.send_chips(0, CHIPS_PER_SYMBOL * (last_period + 2) - 1)
    case.finish(last_period)
    return case


# Staging sweep
SWEEP_FIRST = 6
SWEEP_STROBES = 9
SWEEP_LEAD = 67
SWEEP_TURN = 5


def case_staging():
    """Two updates to one lattice back to back, with the strobe at every offset around the second one."""
    case = Case("staging", 707, timer_start=4500)
    sweep_slots = 9
    slots = [LOCAL_SLOTS * p + s for p in range(PARTITIONS) for s in range(sweep_slots)]
    add_users(case, slots)
    for carrier in range(3):
        case.sector.add_field(carrier, 0, midamble=True)
    initial_setup(case, slots)

    # Each strobe gets one pair in every partition, offered in one burst, first updates ahead.
    # The second updates leave the link nine cycles apart, and the burst starts one cycle later
    # at each strobe, so the sweep covers 36 consecutive offsets of the second update's last
    # word. Lattice 26 of each partition takes the pair that ends one to four cycles before
    # its strobe, where the strobe meets the second update's staging writes.
    second = []
    first_only = []
    at_next = []
    turned = []
    locals_left = [list(range(sweep_slots - 1)) for _ in range(PARTITIONS)]
    for j in range(SWEEP_STROBES):
        strobe = SWEEP_FIRST + j
        offer = case.period_cycle(strobe, -SWEEP_LEAD + j)
        order = [(k - j) % PARTITIONS for k in range(PARTITIONS)]
        pairs = []
        for position, partition in enumerate(order):
            last_word = offer + 9 * (PARTITIONS + position) + 8 - case.period_cycle(strobe)
            local = sweep_slots - 1 if -4 <= last_word <= -1 else locals_left[partition].pop(0)
            slot = LOCAL_SLOTS * partition + local
            finger = local % 3
            delay, gains = case.sector.finger_gains(slot, finger, 0)
            moved = finger_header(slot, finger, (delay + SWEEP_TURN) % 48, True)
            rotated = [(sat16(-g[1]), g[0]) for g in gains]
            pairs.append(((moved, rotated), (finger_header(slot, finger, delay, True), gains)))
            turned.append((strobe, slot))
        for n in range(2):
            for pair in pairs:
                header, gains = pair[n]
                for word in [header] + [pack_complex(g) for g in gains]:
                    case.close_fingers.append((offer, word))
        for (header_a, gains_a), (header_b, gains_b) in pairs:
            first_only.append((case.period_cycle(strobe - 1, UPDATE_OFFSET), header_a, gains_a))
            second.append((case.period_cycle(strobe - 1, UPDATE_OFFSET), header_a, gains_a))
            second.append((case.period_cycle(strobe - 1, UPDATE_OFFSET + 150), header_b, gains_b))
            at_next.append((case.period_cycle(strobe, UPDATE_OFFSET), header_b, gains_b))

    assert not any(locals_left), locals_left
    last_period = SWEEP_FIRST + SWEEP_STROBES + 2
    for slot in slots:
        case.enable_slot(case.period_cycle(last_period, REGISTER_OFFSET), slot, enable=False)
    case.send_chips(0, CHIPS_PER_SYMBOL * (last_period + 2) - 1)

    # The expected outcome is that the strobe fell within the second update's staging writes,
    # so the second update takes effect at the next strobe and the first never does
    base = list(case.events)
    case.events = base + update_events(at_next)
    model = case.finish(last_period)
    others = {}
    for name, updates in (("first", first_only), ("second", second)):
        run = run_events(base + update_events(updates), case.end_cycle)
        assert run.fng_errors == 0
        others[name] = run.symbols

    # The first update seeds one visit, then the second reseeds the lattice at the next strobe
    first = {(p, u): d for p, u, d in others["first"]}
    case.outcomes["symbols_first"] = [(p, u, first[(p, u)] if (p, u) in turned else d)
                                      for p, u, d in model.symbols]
    case.outcomes["symbols_second"] = others["second"]
    for kind, symbols in case.outcomes.items():
        assert len(symbols) == len(model.symbols), kind
        differing = {(p, u) for (p, u, d), (_, _, e) in zip(model.symbols, symbols) if d != e}
        assert set(turned) <= differing, kind
    return case


# Reseed sweep
RESEED_FIRST = 4
RESEED_STROBES = 9
RESEED_LEAD = 64
RESEED_SHIFT = 11


def case_reseed():
    """Pairs of updates to lattices that still carry the reseed flag of an earlier update."""
    case = Case("reseed", 808, timer_start=3000)
    slots = [LOCAL_SLOTS * p + s for p in range(PARTITIONS) for s in range(RESEED_STROBES)]
    add_users(case, slots)
    for carrier in range(3):
        case.sector.add_field(carrier, 0, midamble=True)
    case.configure_scramble(16)

    # Every slot stays disabled until its strobe, so its lattices keep the reseed flags of their
    # start-up updates until then. The swept lattice starts from a third delay and gains. The
    # pairs are laid out as in the staging sweep, and the second updates' last words cover 36
    # consecutive offsets around the strobe.
    start_up = []
    first_only = []
    second = []
    at_next = []
    swept = {}
    for j in range(RESEED_STROBES):
        strobe = RESEED_FIRST + j
        offer = case.period_cycle(strobe, -RESEED_LEAD + j)
        pairs = []
        for k in range(PARTITIONS):
            slot = LOCAL_SLOTS * ((k - j) % PARTITIONS) + j
            finger = j % 3
            delay, gains = case.sector.finger_gains(slot, finger, 0)
            far = finger_header(slot, finger, (delay + RESEED_SHIFT) % 48, True)
            start_up.append((16, far, [(sat16(-g[0]), sat16(-g[1])) for g in gains]))
            moved = finger_header(slot, finger, (delay + SWEEP_TURN) % 48, True)
            rotated = [(sat16(-g[1]), g[0]) for g in gains]
            pairs.append(((moved, rotated), (finger_header(slot, finger, delay, True), gains)))
            swept[slot] = (strobe, finger)
            case.enable_slot(case.period_cycle(strobe - 1, REGISTER_OFFSET), slot)
        for n in range(2):
            for pair in pairs:
                header, gains = pair[n]
                for word in [header] + [pack_complex(g) for g in gains]:
                    case.close_fingers.append((offer, word))
        for (header_a, gains_a), (header_b, gains_b) in pairs:
            first_only.append((case.period_cycle(strobe - 1, UPDATE_OFFSET), header_a, gains_a))
            second.append((case.period_cycle(strobe - 1, UPDATE_OFFSET), header_a, gains_a))
            second.append((case.period_cycle(strobe - 1, UPDATE_OFFSET + 150), header_b, gains_b))
            at_next.append((case.period_cycle(strobe, UPDATE_OFFSET), header_b, gains_b))

    for slot in slots:
        for finger in range(3):
            if finger != swept[slot][1]:
                case.update(16, slot, finger, chip=0)
    for cycle, header, gains in start_up:
        for word in [header] + [pack_complex(g) for g in gains]:
            case.fingers.append((cycle, word))
    last_period = RESEED_FIRST + RESEED_STROBES + 1
    for slot in slots:
        case.enable_slot(case.period_cycle(last_period, REGISTER_OFFSET), slot, enable=False)
    case.send_chips(0, CHIPS_PER_SYMBOL * (last_period + 2) - 1)

    # The expected outcome is that the second update takes effect at its strobe, where the
    # lattice's reseed visit reads it whole
    base = list(case.events)
    case.events = base + update_events(start_up + second)
    model = case.finish(last_period)

    # Or the first update takes effect there, and the second reseeds the lattice at the next
    # strobe. The model rejects an update in the period of its lattice's reseed visit, so the
    # later symbols come from a run in which the swept lattice has no start-up update.
    first = run_events(base + update_events(start_up + first_only), case.end_cycle)
    late = run_events(base + update_events(at_next), case.end_cycle)
    first = {(p, u): d for p, u, d in first.symbols}
    late = {(p, u): d for p, u, d in late.symbols}
    outcome = []
    for p, u, d in model.symbols:
        strobe = swept[u][0]
        outcome.append((p, u, first[(p, u)] if p == strobe else late[(p, u)] if p > strobe else d))
    case.outcomes["symbols_first"] = outcome
    differing = {(p, u) for (p, u, d), (_, _, e) in zip(model.symbols, outcome) if d != e}
    assert {(strobe, u) for u, (strobe, _) in swept.items()} <= differing
    return case


def update_events(updates):
    events = []
    for cycle, header, gains in updates:
        for word in [header] + [pack_complex(g) for g in gains]:
            events.append((cycle, "fng", word))
    return events


CASES = {
    "workload": case_workload,
    "slots": case_slot_edges,
    "fingers": case_finger_updates,
    "traffic": case_mid_traffic,
    "headers": case_bad_headers,
    "energies": case_small_energies,
    "fullscale": case_full_scale,
    "staging": case_staging,
    "reseed": case_reseed,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()
    for name in args.cases:
        case = CASES[name]()
        case.write_files(os.path.join(args.out, name))
        errors, total = case.decision_errors()
        print(f"{name}: {len(case.model.symbols)} symbols, {len(case.samples)} sample words, "
              f"{len(case.fingers + case.close_fingers) // 9} finger updates, {len(case.registers)} register accesses, "
              f"end cycle {case.end_cycle}, sign errors {errors}/{total}")


if __name__ == "__main__":
    main()
