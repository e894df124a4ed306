# ---------------------------------------------------------------------------
# sfn_model.py  Bit-exact sample-level model of Pilchuck-SFN
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Sizes, formats and addresses
# ---------------------------------------------------------------------------

LANES          = 4
LANES_RANGE    = range(4, 9)
SITES_PER_LANE = 4
SITES          = LANES * SITES_PER_LANE
LANE_OFFSET    = (0, 1, 8, 9, 4, 5, 12, 13)

CODE_LENGTH    = 8191
TAPS           = 5
ACC_BITS       = 28
POWER_IN_BITS  = 16
PHASE_BITS     = 24
FINE_SHIFT     = 14
TIME_MASK      = (1 << 48) - 1
PHASE_PERIOD   = CODE_LENGTH * 1024
PHASE_HALF     = PHASE_PERIOD // 2
WRAP_STEP      = (1 << 48) % CODE_LENGTH
HISTORY_DEPTH  = 8
ID_VERSION     = 3
PERSIST_LIMIT  = 3
TEST_BIT       = 31

ADDR_ID              = 0x0000
ADDR_SITE_START      = 0x0004
ADDR_SITE_ACTIVE     = 0x0008
ADDR_IRQ_PENDING     = 0x000C
ADDR_IRQ_ENABLE      = 0x0010
ADDR_LOOP_GAIN       = 0x0014
ADDR_WRAP_CORRECTION = 0x0018
ADDR_PPS_TIME_LO     = 0x001C
ADDR_PPS_TIME_HI     = 0x0020
ADDR_QUEUE_PEAK      = 0x0024
ADDR_IRQ_PERSIST     = 0x0028
BASE_CFG_CODE        = 0x1000
BASE_CFG_OFFSET      = 0x2000
BASE_RESULT          = 0x4000
BASE_HISTORY         = 0x8000
HISTORY_STRIDE       = 0x0800

# tap order: -1, -1/2, 0, +1/2, +1
TAP_EARLY = 1
TAP_LATE  = 3

# ---------------------------------------------------------------------------
# Fixed-point helpers
# ---------------------------------------------------------------------------


def clamp(value, low, high):
    return max(low, min(high, value))


def saturate(value, bits):
    """Clamp to the signed range of a word of the given width.

    Overflow saturates instead of wrapping, as in *DSP and Arithmetic
    Optimization*, section "Overflow handling and saturation arithmetic".
    """
    limit = 1 << (bits - 1)
    return clamp(value, -limit, limit - 1)


def round_away(value, shift):
    """Divide by 2**shift, to nearest with ties away from zero.

    Round to nearest rather than truncate, after *DSP and Arithmetic
    Optimization*, section "Fixed-point representation and quantization".
    The hardware adds 2**(shift-1), less one for a negative value, and
    shifts right arithmetically.
    """
    half = 1 << (shift - 1)
    return (value + (half - 1 if value < 0 else half)) >> shift


def divide_round_away(numerator, denominator):
    """Integer quotient to nearest with ties away from zero."""
    magnitude = (abs(numerator) + denominator // 2) // denominator
    return magnitude if numerator >= 0 else -magnitude


def divide_toward_zero(numerator, denominator):
    """Integer quotient truncated toward zero."""
    magnitude = abs(numerator) // denominator
    return magnitude if numerator >= 0 else -magnitude


# ---------------------------------------------------------------------------
# Gold code generators
# ---------------------------------------------------------------------------

# Fibonacci LFSRs, state bit i holds chip k-1+i
A_TAPS = (0, 1, 3, 4)              # x^13 + x^4 + x^3 + x + 1
B_TAPS = (0, 4, 5, 7, 9, 10)       # x^13 + x^10 + x^9 + x^7 + x^5 + x^4 + 1


def lfsr_step(state, taps):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    return (state >> 1) | (feedback << 12)


def m_sequence(origin, taps):
    """One period of chips; origin is the state that holds chips -1 to 11."""
    chips = []
    state = origin
    for _ in range(CODE_LENGTH):
        chips.append((state >> 1) & 1)
        state = lfsr_step(state, taps)
    return chips


def state_at(chips, chip):
    """LFSR state holding chips chip-1 .. chip+11 of a periodic sequence."""
    state = 0
    for i in range(13):
        state |= chips[(chip - 1 + i) % CODE_LENGTH] << i
    return state


def chip_value(bit):
    return 1 - 2 * bit


# ---------------------------------------------------------------------------
# Front end: Farrow terms of the cubic Lagrange interpolator
# ---------------------------------------------------------------------------


def farrow_terms(x_before, x_0, x_1, x_2):
    """Sub-filter terms c0..c3 in 1/16 input LSB for nodes -1, 0, 1, 2.

    c1 and c3 are rounded to nearest, ties away from zero (*DSP and
    Arithmetic Optimization*, section "Fixed-point representation and
    quantization"); c0 and c2 are exact.
    """
    c0 = 16 * x_0
    c1 = divide_round_away(-32 * x_before - 48 * x_0 + 96 * x_1 - 16 * x_2, 6)
    c2 = 8 * x_before - 16 * x_0 + 8 * x_1
    c3 = divide_round_away(-16 * x_before + 48 * x_0 - 48 * x_1 + 16 * x_2, 6)
    return (c0, c1, c2, c3)


# ---------------------------------------------------------------------------
# Lane: weights, evaluation and taps
# ---------------------------------------------------------------------------


def weights(fraction):
    """Powers of fraction/1024 as 13-bit weights in 1/8192, ties rounded up."""
    square = fraction * fraction
    return (8 * fraction, (square + 64) // 128, (square * fraction + 65536) // 131072)


def half_point(fine):
    """Fraction of the half-sample point and the late-half flag."""
    if fine < 512:
        return fine + 512, False
    return fine - 512, True


def evaluate(terms, weight):
    """Interpolated sample in 1/8 LSB (16-bit, cannot overflow)."""
    c0, c1, c2, c3 = terms
    w1, w2, w3 = weight
    return round_away(c0 * 8192 + c1 * w1 + c2 * w2 + c3 * w3, 14)


def accumulate(total, value):
    return saturate(total + value, ACC_BITS)


@dataclass
class Site:
    number: int
    mode: str = "idle"             # idle, armed or active
    tag: int = 0
    chip: int = 0
    a_state: int = 0
    b_state: int = 0
    fine: int = 0
    pending_carry: int = 0
    taps: list = field(default_factory=lambda: [[0, 0] for _ in range(TAPS)])

    # delay-lock state, kept in the pipe
    phase: int = 0
    integrator: int = 0
    lock_tag: int = 0

    # history writer state
    sequence: int = 0

    @property
    def lane(self):
        return self.number // SITES_PER_LANE

    @property
    def slot(self):
        return self.number % SITES_PER_LANE

    def chips(self):
        """Chip values c[k-1], c[k], c[k+1]."""
        both = self.a_state ^ self.b_state
        return (chip_value(both & 1), chip_value((both >> 1) & 1), chip_value((both >> 2) & 1))

    def correlate(self, terms_i, terms_q):
        point_weights = weights(self.fine)
        half_fraction, late_half = half_point(self.fine)
        half_weights = weights(half_fraction)
        chip_before, chip_now, chip_after = self.chips()

        for component, terms in enumerate((terms_i, terms_q)):
            point = evaluate(terms, point_weights)
            half = evaluate(terms, half_weights)
            taps = self.taps

            taps[0][component] = accumulate(taps[0][component], point * chip_after)
            taps[2][component] = accumulate(taps[2][component], point * chip_now)
            taps[4][component] = accumulate(taps[4][component], point * chip_before)

            if late_half:
                taps[1][component] = accumulate(taps[1][component], half * chip_now)
                taps[3][component] = accumulate(taps[3][component], half * chip_before)
            else:
                taps[1][component] = accumulate(taps[1][component], half * chip_after)
                taps[3][component] = accumulate(taps[3][component], half * chip_now)

    def step(self):
        """Advance the code; True when the chip counter wraps from 8190 to 0.

        A pending +1 carry holds the code for this step, a -1 carry steps
        it twice.
        """
        steps = 1 - self.pending_carry
        self.pending_carry = 0
        wrapped = False
        for _ in range(steps):
            self.a_state = lfsr_step(self.a_state, A_TAPS)
            self.b_state = lfsr_step(self.b_state, B_TAPS)
            self.chip += 1
            if self.chip == CODE_LENGTH:
                self.chip = 0
                wrapped = True
        return wrapped


@dataclass
class DumpRecord:
    frame: int
    site: int
    tag: int
    taps: list
    time: int
    chip: int
    fine: int


@dataclass
class LockResult:
    frame: int
    site: int
    early_power: int
    late_power: int
    quotient: int
    update: bool
    fine: int
    carry: int
    applied: bool


@dataclass
class ResultRecord:
    frame: int
    site: int
    sequence: int
    offset: int
    out_of_tolerance: bool
    fine: int


# ---------------------------------------------------------------------------
# Delay-lock arithmetic
# ---------------------------------------------------------------------------


def power_input(tap):
    """Accumulator scaled to 16 bits: rounded, then saturated."""
    return saturate(round_away(tap, 12), POWER_IN_BITS)


def discriminator(early, late):
    """Early and late powers and the normalized quotient.

    The quotient is truncated toward zero and saturated to +-2047, because
    one power of zero gives exactly +-2048 (*DSP and Arithmetic
    Optimization*, section "Overflow handling and saturation arithmetic").
    Both powers zero return None: the dump makes no update.
    """
    early_power = power_input(early[0]) ** 2 + power_input(early[1]) ** 2
    late_power = power_input(late[0]) ** 2 + power_input(late[1]) ** 2
    total = early_power + late_power
    if total == 0:
        return early_power, late_power, None
    quotient = divide_toward_zero(2048 * (early_power - late_power), total)
    return early_power, late_power, clamp(quotient, -2047, 2047)


def loop_filter(phase, integrator, quotient, loop_gain):
    """New phase, integrator and carry of the second-order loop.

    Both products are rounded to nearest, ties away from zero, and the
    integrator and the phase step saturate to 24 bits (*DSP and Arithmetic
    Optimization*, sections "Fixed-point representation and quantization"
    and "Overflow handling and saturation arithmetic").
    """
    gain_proportional = loop_gain & 0xFFFF
    gain_integral = loop_gain >> 16

    integrator = saturate(integrator + round_away(gain_integral * quotient, 8), PHASE_BITS)
    delta = saturate(round_away(gain_proportional * quotient, 4) + integrator, PHASE_BITS)

    position = phase - delta
    if position >= 1 << PHASE_BITS:
        carry = 1
    elif position < 0:
        carry = -1
    else:
        carry = 0
    return position % (1 << PHASE_BITS), integrator, carry


# ---------------------------------------------------------------------------
# Offset arithmetic
# ---------------------------------------------------------------------------


def arrival_phase(time, wrap_correction, chip, fine):
    """Code epoch arrival in 1/1024 sample, modulo the code period."""
    return ((time % CODE_LENGTH + wrap_correction - chip) % CODE_LENGTH) * 1024 + fine


def centred_offset(arrival, expected):
    offset = arrival - expected
    if offset >= PHASE_HALF:
        offset -= PHASE_PERIOD
    if offset < -PHASE_HALF:
        offset += PHASE_PERIOD
    return offset


# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------


def cfg_code_word(a_state, b_state, chip, fine, enable):
    return a_state | b_state << 13 | chip << 26 | fine << 39 | int(enable) << 49


def cfg_offset_word(expected, tolerance):
    return expected | tolerance << 32


def wide_word(address, base, entries):
    """Word index of a 64-bit window, or None outside it."""
    if base <= address < base + 8 * entries:
        return (address - base) // 8
    return None


class Pilchuck:
    """The block seen at its ports, one accepted sample at a time.

    Register writes take effect at once, between samples. A dump in one
    frame changes the site's fine delay, weights and pending carry from the
    next frame on; the delay-lock latency is fixed and shorter than a frame,
    so cycle timing never shows in the results. lanes is the LANES
    parameter, with four sites to each lane.
    """

    def __init__(self, lanes=LANES):
        if lanes not in LANES_RANGE:
            raise ValueError(f"LANES = {lanes} is outside 4 to 8")
        self.lanes = lanes
        self.site_count = lanes * SITES_PER_LANE
        self.site_mask = (1 << self.site_count) - 1
        self.sites = [Site(number) for number in range(self.site_count)]
        self.order = sorted(self.sites, key=lambda site: (LANE_OFFSET[site.lane] + 2 * site.slot, site.lane >= 4))

        self.window = [(0, 0, 0, 0)] * 4        # (i, q, time, flag), oldest first
        self.frame = 0
        self.in_flight = []

        self.cfg_code = [0] * 64
        self.cfg_offset = [0] * 64
        self.result = {}
        self.history = [{} for _ in range(TAPS)]
        self.holding = 0

        self.irq_pending = 0
        self.irq_enable = 0
        self.irq_persist = 0
        self.irq_test = 0
        self.persist_count = [0] * self.site_count
        self.loop_gain = 0
        self.wrap_correction = 0
        self.time_last = 0

        self.dumps = []
        self.locks = []
        self.results = []

    # -----------------------------------------------------------------------
    # Register interface
    # -----------------------------------------------------------------------

    def write(self, address, data):
        if address == ADDR_SITE_START:
            for number in range(self.site_count):
                if data >> number & 1:
                    self.start(number)
        elif address == ADDR_IRQ_PENDING:
            self.irq_pending &= ~data
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = data & self.site_mask
        elif address == ADDR_LOOP_GAIN:
            self.loop_gain = data
        elif address == ADDR_WRAP_CORRECTION:
            self.wrap_correction = (data & 0x1FFF) % CODE_LENGTH
        elif address == ADDR_QUEUE_PEAK:
            pass
        elif address == ADDR_IRQ_PERSIST:
            self.irq_persist = data & 0x3
            self.irq_test = data >> TEST_BIT & 1
        elif wide_word(address, BASE_CFG_CODE, 64) is not None:
            self.write_wide(self.cfg_code, address - BASE_CFG_CODE, data)
        elif wide_word(address, BASE_CFG_OFFSET, 64) is not None:
            self.write_wide(self.cfg_offset, address - BASE_CFG_OFFSET, data)
        else:
            raise ValueError(f"write to 0x{address:04X} is not allowed")

    def write_wide(self, words, offset, data):
        if offset % 8 == 0:
            self.holding = data
        else:
            words[offset // 8] = self.holding | data << 32

    def read_wide(self, address):
        """64-bit word at a window address, or None for a narrow register."""
        index = wide_word(address, BASE_CFG_CODE, 64)
        if index is not None:
            return self.cfg_code[index]
        index = wide_word(address, BASE_CFG_OFFSET, 64)
        if index is not None:
            return self.cfg_offset[index]
        index = wide_word(address, BASE_RESULT, self.site_count * HISTORY_DEPTH)
        if index is not None:
            return self.result[index]
        for tap in range(TAPS):
            index = wide_word(address, BASE_HISTORY + tap * HISTORY_STRIDE, self.site_count * HISTORY_DEPTH)
            if index is not None:
                return self.history[tap][index]
        return None

    def read(self, address):
        word = self.read_wide(address & ~7)
        if word is not None:
            return word >> 32 if address & 4 else word & 0xFFFFFFFF
        if address == ADDR_ID:
            return 0x5346 << 16 | self.lanes << 8 | ID_VERSION
        if address == ADDR_SITE_ACTIVE:
            return sum(1 << site.number for site in self.sites if site.mode == "active")
        if address == ADDR_IRQ_PENDING:
            return self.irq_pending
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDR_LOOP_GAIN:
            return self.loop_gain
        if address == ADDR_WRAP_CORRECTION:
            return self.wrap_correction
        if address == ADDR_SITE_START:
            return 0
        if address == ADDR_IRQ_PERSIST:
            return self.irq_test << TEST_BIT | self.irq_persist
        raise ValueError(f"read of 0x{address:04X} is not modelled")

    @property
    def irq_offset(self):
        """Level of the interrupt port once the crossing has settled."""
        return int((self.irq_pending & self.irq_enable) != 0) | self.irq_test

    def start(self, number):
        word = self.cfg_code[number]
        chip = (word >> 26) & 0x1FFF
        if chip >= CODE_LENGTH:
            raise ValueError(f"site {number}: chip counter {chip} is out of range")

        site = self.sites[number]
        site.a_state = word & 0x1FFF
        site.b_state = (word >> 13) & 0x1FFF
        site.chip = chip
        site.fine = (word >> 39) & 0x3FF
        site.mode = "armed" if (word >> 49) & 1 else "idle"
        site.pending_carry = 0
        site.taps = [[0, 0] for _ in range(TAPS)]
        site.tag = (site.tag + 1) % 4

        site.phase = site.fine << FINE_SHIFT
        site.integrator = 0
        site.lock_tag = (site.lock_tag + 1) % 4

        site.sequence = 0
        self.persist_count[number] = 0

    def core_reset(self):
        """Every register and site clears, and the SRAMs keep their words.

        The record lists and the frame count are the model's own and carry on.
        """
        memories = (self.cfg_code, self.cfg_offset, self.result, self.history)
        lists = (self.dumps, self.locks, self.results)
        frame = self.frame
        self.__init__(self.lanes)
        self.cfg_code, self.cfg_offset, self.result, self.history = memories
        self.dumps, self.locks, self.results = lists
        self.frame = frame

    # -----------------------------------------------------------------------
    # Sample stream
    # -----------------------------------------------------------------------

    def accept(self, sample_i, sample_q, time, flag):
        """One accepted sample, and the frame it launches."""
        self.deliver_returns()

        self.window = self.window[1:] + [(sample_i, sample_q, time & TIME_MASK, int(flag))]
        terms_i = farrow_terms(*(node[0] for node in self.window))
        terms_q = farrow_terms(*(node[1] for node in self.window))
        frame_time = self.window[1][2]
        frame_flag = self.window[1][3]

        dumps = []
        for site in self.order:
            if site.mode == "armed" and frame_flag:
                site.mode = "active"
            if site.mode != "active":
                continue

            site.correlate(terms_i, terms_q)
            chip = site.chip
            if site.step():
                dumps.append(DumpRecord(self.frame, site.number, site.tag, site.taps, frame_time, chip, site.fine))
                site.taps = [[0, 0] for _ in range(TAPS)]

        for record in dumps:
            self.retire(record)
        self.dumps.extend(dumps)
        self.in_flight = dumps
        self.frame += 1

    def finish(self):
        self.deliver_returns()

    # -----------------------------------------------------------------------
    # Delay-lock unit and lane return
    # -----------------------------------------------------------------------

    def deliver_returns(self):
        """Run the delay-lock pipe on the last frame's dumps.

        A start that came after the dump has moved both tags on, so its
        stale result is neither written back nor taken by the lane.
        """
        for record in self.in_flight:
            site = self.sites[record.site]
            early_power, late_power, quotient = discriminator(record.taps[TAP_EARLY], record.taps[TAP_LATE])
            if quotient is None:
                self.locks.append(LockResult(record.frame, site.number, early_power, late_power, 0, False, record.fine, 0, record.tag == site.tag))
                continue

            phase, integrator, carry = loop_filter(site.phase, site.integrator, quotient, self.loop_gain)
            fine = phase >> FINE_SHIFT
            if record.tag == site.lock_tag:
                site.phase = phase
                site.integrator = integrator

            applied = record.tag == site.tag
            if applied:
                site.fine = fine
                site.pending_carry = carry
            self.locks.append(LockResult(record.frame, site.number, early_power, late_power, quotient, True, fine, carry, applied))
        self.in_flight = []

    # -----------------------------------------------------------------------
    # History writer and offset unit
    # -----------------------------------------------------------------------

    def retire(self, record):
        site = self.sites[record.site]
        sequence = site.sequence
        index = record.site * HISTORY_DEPTH + sequence % HISTORY_DEPTH

        for tap in range(TAPS):
            upper_i = (record.taps[tap][0] >> 4) & 0xFFFFFF
            upper_q = (record.taps[tap][1] >> 4) & 0xFFFFFF
            self.history[tap][index] = upper_q << 24 | upper_i

        if record.time < self.time_last:
            self.wrap_correction = (self.wrap_correction + WRAP_STEP) % CODE_LENGTH
        self.time_last = record.time

        word = self.cfg_offset[record.site]
        expected = word & 0x7FFFFF
        tolerance = (word >> 32) & 0x7FFFFF
        arrival = arrival_phase(record.time, self.wrap_correction, record.chip, record.fine)
        offset = centred_offset(arrival, expected)
        out_of_tolerance = abs(offset) > tolerance

        self.result[index] = (offset & 0xFFFFFF) | int(out_of_tolerance) << 24 | record.fine << 32 | sequence << 48

        # pending bit after P earlier out-of-tolerance records in a row
        count = self.persist_count[record.site]
        if out_of_tolerance and count >= self.irq_persist:
            self.irq_pending |= 1 << record.site
        self.persist_count[record.site] = min(count + 1, PERSIST_LIMIT) if out_of_tolerance else 0
        self.results.append(ResultRecord(record.frame, record.site, sequence, offset, out_of_tolerance, record.fine))

        site.sequence = (sequence + 1) & 0xFFFF
