"""Bit-exact reference model of rake_top and rake_partition at symbol-period level."""

from lattice import LatticeState, visit, rnd, sat16

CYCLES_PER_CHIP = 90
CHIPS_PER_SYMBOL = 16
CYCLES_PER_PERIOD = CYCLES_PER_CHIP * CHIPS_PER_SYMBOL
RING_CHIPS = 80
CARRIERS = 3
PARTITIONS = 4
LOCAL_SLOTS = 12
FINGERS = 3
LATTICES = LOCAL_SLOTS * FINGERS
SLOTS = PARTITIONS * LOCAL_SLOTS
USERS_PER_CARRIER = 16
SYMBOLS_PER_FIELD = 22
FIELD_LATENCY = 4
MAX_DELAY = 47
FIFO_DEPTH = 16

ID_VALUE = 0x52414B01
FORGET_RESET = 6

REG_ID = 0x000
REG_STATUS = 0x001
REG_SYMBOL_CYCLES = 0x002
REG_FNG_ERRORS = 0x003
REG_OVERFLOW_LO = 0x004
REG_OVERFLOW_HI = 0x005
REG_OVERRUN = 0x006
REG_SCRAMBLE = 0x008
REG_FIELDS = 0x00C
REG_SLOT = 0x040


# Codes

def bitrev4(value):
    return int(f"{value & 15:04b}"[::-1], 2)


def ovsf(code, chip):
    return -1 if bin(bitrev4(code) & chip).count("1") & 1 else 1


def scramble_sign(scramble, chip):
    return -1 if (scramble >> chip) & 1 else 1


def code_signs(code, scramble):
    return [ovsf(code, i) * scramble_sign(scramble, i) for i in range(CHIPS_PER_SYMBOL)]


def derotate(sample, chip):
    i, q = sample
    phase = chip & 3
    if phase == 0:
        return (i, q)
    if phase == 1:
        return (q, -i)
    if phase == 2:
        return (-i, -q)
    return (-q, i)


# Word formats

def s8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def s16(value):
    value &= 0xFFFF
    return value - 65536 if value & 0x8000 else value


def unpack_antennas(word, count):
    return [(s8(word >> (16 * a)), s8(word >> (16 * a + 8))) for a in range(count)]


def pack_sample_word(samples):
    word = 0
    for a, (i, q) in enumerate(samples):
        word |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * a)
    return word


def pack_complex(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def unpack_complex(word):
    return (s16(word >> 16), s16(word))


def finger_header(slot, finger, delay, enable):
    return (slot & 63) | ((finger & 3) << 6) | ((delay & 63) << 8) | ((1 if enable else 0) << 14)


def header_fields(word):
    return word & 63, (word >> 6) & 3, (word >> 8) & 63, (word >> 14) & 1


def header_valid(word):
    slot, finger, delay, _ = header_fields(word)
    return slot < SLOTS and finger < FINGERS and delay <= MAX_DELAY


class ModelError(Exception):
    """Stimulus outside the rules that the specification sets for the bench."""


class OutputFifo:
    """Partition output FIFO: a symbol that finds it full is dropped and flagged."""

    def __init__(self, depth=FIFO_DEPTH):
        self.depth = depth
        self.entries = []
        self.overflow = 0

    def push(self, local_slot, item):
        if len(self.entries) >= self.depth:
            self.overflow |= 1 << local_slot
            return False
        self.entries.append(item)
        return True

    def pop(self):
        return self.entries.pop(0) if self.entries else None


class Partition:
    def __init__(self, partition_id):
        self.partition_id = partition_id
        self.rings = [[None] * (CARRIERS * RING_CHIPS) for _ in range(2)]
        self.lattices = [LatticeState() for _ in range(LATTICES)]
        self.active_delay = [0] * LATTICES
        self.active_enable = [False] * LATTICES
        self.pending = [None] * LATTICES
        self.reseed = [False] * LATTICES
        self.staging = [[(0, 0)] * 8 for _ in range(LATTICES)]
        self.reseed_period = [None] * LATTICES
        self.visits = 0

    def ring_write(self, ring, address, word):
        self.rings[ring][address] = word

    def finger_update(self, local_slot, finger, delay, enable, gains, period):
        lattice = FINGERS * local_slot + finger
        if self.reseed_period[lattice] == period:
            raise ModelError(
                f"update to lattice {lattice} of partition {self.partition_id} in period {period}, "
                "in which its reseed visit reads the staging area")
        self.staging[lattice] = list(gains)
        self.pending[lattice] = (delay, enable)

    def despread(self, carrier, chip_base, delay, code, scramble):
        signs = code_signs(code, scramble)
        branches = [[0, 0] for _ in range(8)]
        for i in range(CHIPS_PER_SYMBOL):
            address = carrier * RING_CHIPS + (chip_base + delay + i) % RING_CHIPS
            low = self.rings[0][address]
            high = self.rings[1][address]
            if low is None or high is None:
                raise ModelError(f"partition reads ring address {address} that was never written")
            samples = unpack_antennas(low, 4) + unpack_antennas(high, 4)
            for a, sample in enumerate(samples):
                i_value, q_value = derotate(sample, i)
                branches[a][0] += signs[i] * i_value
                branches[a][1] += signs[i] * q_value
        return [tuple(b) for b in branches]

    def strobe(self, period, carrier_active, chip_base, config):
        """Run one period's schedule and return its symbols as (user, data) in output order."""
        for lattice in range(LATTICES):
            if self.pending[lattice] is not None:
                delay, enable = self.pending[lattice]
                self.active_delay[lattice] = delay
                self.active_enable[lattice] = enable
                self.reseed[lattice] = True
                self.pending[lattice] = None

        symbols = []
        for local_slot in range(LOCAL_SLOTS):
            slot = LOCAL_SLOTS * self.partition_id + local_slot
            carrier = slot // USERS_PER_CARRIER
            enable, code, forget = config["slots"][slot]
            if not enable or not carrier_active[carrier]:
                continue
            outputs = []
            for finger in range(FINGERS):
                lattice = FINGERS * local_slot + finger
                if not self.active_enable[lattice]:
                    continue
                branches = self.despread(carrier, chip_base, self.active_delay[lattice], code,
                                         config["scramble"][carrier])
                gains = None
                if self.reseed[lattice]:
                    gains = self.staging[lattice]
                    self.reseed[lattice] = False
                    self.reseed_period[lattice] = period
                outputs.append(visit(self.lattices[lattice], branches, forget, gains))
                self.visits += 1
            if outputs:
                symbols.append((slot, pack_complex(combine(outputs))))
        return symbols


def combine(outputs):
    """Weight each finger by its inverse error energy and sum."""
    p_min = min(p for _, _, p in outputs)
    total_re = 0
    total_im = 0
    for y, r, p in outputs:
        weight = r >> (p - p_min)
        total_re += rnd(y[0] * weight, 16)
        total_im += rnd(y[1] * weight, 16)
    return (sat16(total_re), sat16(total_im))


class RakeTop:
    """Chip timer, field schedule, registers, finger unit and the four partitions."""

    def __init__(self):
        self.partitions = [Partition(p) for p in range(PARTITIONS)]
        self.scramble = [0] * CARRIERS
        self.slots = [(False, 0, FORGET_RESET) for _ in range(SLOTS)]
        self.timer_start = None
        self.next_period = 0
        self.active_field = [None] * CARRIERS
        self.pending_field = [None] * CARRIERS
        self.fields = [0] * CARRIERS
        self.fng_errors = 0
        self.finger_words = []
        self.symbols = []
        self.overflow = 0
        self.overrun = 0
        self.config = None

    # Time

    def period_of(self, cycle):
        return (cycle - self.timer_start) // CYCLES_PER_PERIOD

    def chip_of(self, cycle):
        return (cycle - self.timer_start) // CYCLES_PER_CHIP

    def strobe_cycle(self, period):
        return self.timer_start + CYCLES_PER_PERIOD * period

    def advance(self, cycle):
        """Issue every strobe at or before cycle."""
        if self.timer_start is None:
            return
        while self.strobe_cycle(self.next_period) <= cycle:
            self._strobe(self.next_period)
            self.next_period += 1

    def current_period(self, cycle):
        if self.timer_start is None or cycle < self.timer_start:
            return -1
        return self.period_of(cycle)

    def _strobe(self, period):
        self.config = {"slots": list(self.slots), "scramble": list(self.scramble)}
        carrier_active = []
        for carrier in range(CARRIERS):
            pending = self.pending_field[carrier]
            if pending is not None and period == pending + FIELD_LATENCY:
                self.active_field[carrier] = pending
                self.pending_field[carrier] = None
            start = self.active_field[carrier]
            symbol = None if start is None else period - start - FIELD_LATENCY
            carrier_active.append(symbol is not None and 0 <= symbol < SYMBOLS_PER_FIELD)
        chip_base = (CHIPS_PER_SYMBOL * (period - FIELD_LATENCY)) % RING_CHIPS
        for partition in self.partitions:
            for user, data in partition.strobe(period, carrier_active, chip_base, self.config):
                self.symbols.append((period, user, data))

    # Sample packer

    def sample(self, cycle, first, carrier, data):
        self.advance(cycle)
        if carrier == 3:
            return
        if self.timer_start is None:
            if not (first and carrier == 0):
                return
            self.timer_start = cycle
            self.advance(cycle)
        chip = self.chip_of(cycle)
        address = carrier * RING_CHIPS + chip % RING_CHIPS
        for partition in self.partitions:
            partition.ring_write(0, address, data & ((1 << 64) - 1))
            partition.ring_write(1, address, data >> 64)
        if first:
            self.fields[carrier] = (self.fields[carrier] + 1) & 0xFFFF
            self.pending_field[carrier] = chip // CHIPS_PER_SYMBOL

    # Finger unit

    def finger_word(self, cycle, word):
        self.advance(cycle)
        self.finger_words.append(word & 0xFFFFFFFF)
        if len(self.finger_words) < 9:
            return
        header = self.finger_words[0]
        gains = [unpack_complex(w) for w in self.finger_words[1:]]
        self.finger_words = []
        if not header_valid(header):
            self.fng_errors = (self.fng_errors + 1) & 0xFFFF
            return
        slot, finger, delay, enable = header_fields(header)
        partition = self.partitions[slot // LOCAL_SLOTS]
        partition.finger_update(slot % LOCAL_SLOTS, finger, delay, bool(enable), gains,
                                self.current_period(cycle))

    # Register block

    def register_write(self, cycle, address, data):
        self.advance(cycle)
        data &= 0xFFFFFFFF
        if address == REG_FNG_ERRORS:
            self.fng_errors = 0
        elif address == REG_OVERFLOW_LO:
            self.overflow &= ~data
        elif address == REG_OVERFLOW_HI:
            self.overflow &= ~((data & 0xFFFF) << 32)
        elif address == REG_OVERRUN:
            self.overrun &= ~(data & 15)
        elif REG_SCRAMBLE <= address < REG_SCRAMBLE + CARRIERS:
            self.scramble[address - REG_SCRAMBLE] = data & 0xFFFF
        elif REG_FIELDS <= address < REG_FIELDS + CARRIERS:
            self.fields[address - REG_FIELDS] = 0
        elif REG_SLOT <= address < REG_SLOT + SLOTS:
            self.slots[address - REG_SLOT] = (bool(data & 1), (data >> 4) & 15, (data >> 8) & 15)

    def register_read(self, address):
        """Register value, or None where it depends on timing (SYMBOL_CYCLES)."""
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return 1 | (4 if self.timer_start is not None else 0)
        if address == REG_SYMBOL_CYCLES:
            return None
        if address == REG_FNG_ERRORS:
            return self.fng_errors
        if address == REG_OVERFLOW_LO:
            return self.overflow & 0xFFFFFFFF
        if address == REG_OVERFLOW_HI:
            return self.overflow >> 32
        if address == REG_OVERRUN:
            return self.overrun
        if REG_SCRAMBLE <= address < REG_SCRAMBLE + CARRIERS:
            return self.scramble[address - REG_SCRAMBLE]
        if REG_FIELDS <= address < REG_FIELDS + CARRIERS:
            return self.fields[address - REG_FIELDS]
        if REG_SLOT <= address < REG_SLOT + SLOTS:
            enable, code, forget = self.slots[address - REG_SLOT]
            return int(enable) | (code << 4) | (forget << 8)
        return 0


def run_events(events, end_cycle):
    """Feed (cycle, kind, payload) events in order and return the model after end_cycle."""
    top = RakeTop()
    for cycle, kind, payload in sorted(events, key=lambda event: event[0]):
        if kind == "smp":
            top.sample(cycle, *payload)
        elif kind == "fng":
            top.finger_word(cycle, payload)
        elif kind == "reg":
            top.register_write(cycle, *payload)
        else:
            raise ValueError(kind)
    top.advance(end_cycle)
    return top

