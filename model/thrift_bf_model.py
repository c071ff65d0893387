# -----------------------------------------------------------------------------
# thrift_bf_model.py  Bit-exact reference model of the beamformer
# -----------------------------------------------------------------------------

STAVES = 64
ROWS = 2
TAPS = 32
FANS = 2
BEAMS = 128
HISTORY = 32
SET_BEATS = 64
BANKS = 8
BANK_CHANNELS = 16

COEF_BASE = 0x40
COEF_WORDS = FANS * TAPS

ADDR_ID = 0x00
ADDR_CONFIG = 0x01
ADDR_STATUS = 0x02
ADDR_FRAME_COUNT = 0x03
ID_VALUE = 0x54424601
ID_DEEP_HISTORY = 0x54424603
STATUS_FRAMING = 0x1
STATUS_COEF_RANGE = 0x2
CONFIG_HISTORY_SHIFT = 8

BEAM_MAX = (1 << 23) - 1
BEAM_MIN = -(1 << 23)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_away(total):
    if total >= 0:
        return (total + (1 << 14)) >> 15
    return -((-total + (1 << 14)) >> 15)


class Beam:
    def __init__(self, index, value, total):
        self.index = index
        self.value = value
        self.total = total

    @property
    def word(self):
        return self.value & 0xFFFFFFFF

    @property
    def last(self):
        return self.index == BEAMS - 1


class ThriftBfModel:
    def __init__(self, lanes=8, depth=HISTORY):
        if depth not in (32, 64):
            raise ValueError("history depth %d is not 32 or 64" % depth)
        self.lanes = lanes
        self.depth = depth
        self.reset()

    def reset(self):
        self.delay = [0] * COEF_WORDS
        self.fraction = [0] * COEF_WORDS
        self.shading = [0] * COEF_WORDS
        self.banks = [[0] * (BANK_CHANNELS * self.depth) for _ in range(BANKS)]
        self.newest = self.depth - 1
        self.coef_range = False
        self.framing = False
        self.frame_count = 0
        self.saturated = False

    # Coefficient port

    def write_coefficient(self, address, data):
        if not COEF_BASE <= address < COEF_BASE + COEF_WORDS:
            raise ValueError("not a coefficient address: 0x%02x" % address)
        delay = (data >> 16) & (self.depth - 1)
        fraction = (data >> 12) & 0xF
        shading = signed(data, 12)

        # d + 1 = depth would read past the history
        if delay == self.depth - 1 and fraction > 0:
            self.coef_range = True
            return False

        index = address - COEF_BASE
        self.delay[index] = delay
        self.fraction[index] = fraction
        self.shading[index] = shading
        return True

    # Register map, accessed between frames, where BUSY reads 0

    @property
    def history_field(self):
        return (self.depth // HISTORY).bit_length() - 1

    def read_register(self, address):
        if address == ADDR_ID:
            return ID_VALUE if self.depth == HISTORY else ID_DEEP_HISTORY
        if address == ADDR_CONFIG:
            return self.lanes | self.history_field << CONFIG_HISTORY_SHIFT
        if address == ADDR_STATUS:
            return (STATUS_FRAMING if self.framing else 0) | (STATUS_COEF_RANGE if self.coef_range else 0)
        if address == ADDR_FRAME_COUNT:
            return self.frame_count
        return 0

    # A framing error in the same cycle as a STATUS write leaves FRAMING set
    def write_register(self, address, data, framing_error=False):
        if COEF_BASE <= address < COEF_BASE + COEF_WORDS:
            self.write_coefficient(address, data)
        elif address == ADDR_STATUS:
            if data & STATUS_FRAMING:
                self.framing = False
            if data & STATUS_COEF_RANGE:
                self.coef_range = False
        if framing_error:
            self.framing = True

    def flag_framing(self):
        self.framing = True

    # Delay banks

    @property
    def bank_clear_cycles(self):
        return BANK_CHANNELS * self.depth

    # Counted in clk edges with rst_n high. The reset synchronizer takes the
    # first two unless test_mode is high.
    def first_tready_edge(self, test_mode=False):
        return self.bank_clear_cycles + (0 if test_mode else 2)

    def bank_address(self, stave, row, slot):
        channel = ROWS * (stave // BANKS) + row
        return stave % BANKS, self.depth * channel + slot

    def read_slot(self, delay):
        return (self.newest - delay) % self.depth

    def sample(self, stave, row, age):
        bank, address = self.bank_address(stave, row, self.read_slot(age))
        return self.banks[bank][address]

    # Frame

    def push_set(self, beats):
        if len(beats) != SET_BEATS:
            raise ValueError("a set has %d beats, got %d" % (SET_BEATS, len(beats)))
        self.newest = (self.newest + 1) % self.depth
        for stave, beat in enumerate(beats):
            samples = (signed(beat, 16), signed(beat >> 16, 16))
            for row in range(ROWS):
                bank, address = self.bank_address(stave, row, self.newest)
                self.banks[bank][address] = samples[row]

    def beam(self, index):
        fan, direction = divmod(index, STAVES)
        total = 0
        for position in range(TAPS // ROWS):
            stave = (direction - 8 + position) % STAVES
            for row in range(ROWS):
                tap = fan * TAPS + ROWS * position + row
                delay = self.delay[tap]
                fraction = self.fraction[tap]
                interpolated = (16 - fraction) * self.sample(stave, row, delay)
                if fraction:
                    interpolated += fraction * self.sample(stave, row, delay + 1)
                total += interpolated * self.shading[tap]

        rounded = round_half_away(total)
        value = min(max(rounded, BEAM_MIN), BEAM_MAX)
        if value != rounded:
            self.saturated = True
        return Beam(index, value, total)

    def frame(self, beats):
        self.push_set(beats)
        beams = [self.beam(index) for index in range(BEAMS)]
        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        return beams


# -----------------------------------------------------------------------------
# Stave framing
# -----------------------------------------------------------------------------

RESET = "rst_n"


class StaveFraming:
    def __init__(self):
        self.discarded = 0
        self.reset()

    def reset(self):
        self.beats = []
        self.dropping = False

    # Returns the set that this beat completes, else None
    def beat(self, data, last):
        if self.dropping:
            self.dropping = not last
            return None

        self.beats.append(data)
        if len(self.beats) < SET_BEATS and not last:
            return None

        beats, self.beats = self.beats, []
        if len(beats) == SET_BEATS and last:
            return beats

        # An early stave_tlast ends the set here. Beat 63 without it drops
        # the beats up to the next stave_tlast.
        self.discarded += 1
        self.dropping = not last
        return None


# Takes (data, last) beats and RESET events, and returns the accepted sets in
# order with the number of discarded sets
def split_sets(stream):
    framing = StaveFraming()
    accepted = []
    for item in stream:
        if item == RESET:
            framing.reset()
            continue
        data, last = item
        beats = framing.beat(data, last)
        if beats is not None:
            accepted.append(beats)
    return accepted, framing.discarded


def coefficient_word(delay, fraction, shading, depth=HISTORY):
    return (delay & (depth - 1)) << 16 | (fraction & 0xF) << 12 | (shading & 0xFFF)


def stave_word(row0, row1):
    return (row1 & 0xFFFF) << 16 | (row0 & 0xFFFF)
