"""Bit-exact reference model of the wcp block: stimulus events in, record words out.

The arithmetic of each stage is a plain function so that unit tests can call it
directly. WcpModel replays the events of a stim.txt (beats, AXI writes and
reads, delays) and collects the records that the record stream must carry.
Run as a script on a stim file, it prints the expected records.
"""

import sys

CORDIC_ITERATIONS = 14
ATAN_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
              652, 326, 163, 81, 41, 20, 10, 5)

BEATS_PER_ROW = 256
BEAMS = 512
PAIRS = 256
CURVE_POINTS = 256
DECIMATION = 8
TAPS = 16
BANK_ROWS = 4

ID_VALUE = 0x57435001
ROLL_LIMIT = 16384
RESET_COEF = 64
RESET_THRESHOLD = 256
RESET_ROLL = 0

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_ROLL = 0x00C
ADDR_THRESHOLD = 0x010
ADDR_INFO = 0x014
ADDR_PINGS = 0x018
ADDR_COEF = 0x040
ADDR_GAIN = 0x400

STATUS_COMMIT_PENDING = 1 << 0
STATUS_CONFIG_BUSY = 1 << 1
STATUS_ROW_ERROR = 1 << 2
STATUS_SYNC = 1 << 3


class ModelError(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


# Time-varying gain

def row_gain(curve, row):
    """Q4.12 gain of row n from the 256 breakpoints (None marks an unwritten one)."""
    segment = min(row >> 4, CURVE_POINTS - 1)
    fraction = row & 15
    if row == 0:
        needed = (0,)
    elif segment == CURVE_POINTS - 1:
        needed = (segment,)
    else:
        needed = (segment, segment + 1)
    for k in needed:
        if curve[k] is None:
            raise ModelError("row %d uses gain breakpoint %d, which was never written" % (row, k))
    if row == 0:
        return curve[0]
    if segment == CURVE_POINTS - 1:
        return curve[segment]
    return curve[segment] + (((curve[segment + 1] - curve[segment]) * fraction) >> 4)


def apply_gain(sample, gain):
    return sat16((sample * gain + 2048) >> 12)


# Magnitude and phase

def cordic(i_value, q_value, iterations=CORDIC_ITERATIONS):
    """Vectoring CORDIC; returns (magnitude, phase) with a phase width of N bits."""
    phase_bits = iterations
    if i_value < 0:
        x, y, z = -i_value, -q_value, 1 << 19
    else:
        x, y, z = i_value, q_value, 0
    x *= 4
    y *= 4

    for step in range(iterations):
        x_shift = x >> step
        y_shift = y >> step
        if y >= 0:
            x, y, z = x + y_shift, y - x_shift, z + ATAN_TABLE[step]
        else:
            x, y, z = x - y_shift, y + x_shift, z - ATAN_TABLE[step]
        z &= (1 << 20) - 1
        if not (-(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)):
            raise ModelError("CORDIC datapath leaves 20 bits at (%d, %d)" % (i_value, q_value))

    magnitude = x >> 2
    phase = ((z + (1 << (19 - phase_bits))) & ((1 << 20) - 1)) >> (20 - phase_bits)
    return magnitude, phase


# Range decimator and log

def decimate(magnitudes, coefs):
    """One decimated sample from the 16 magnitudes m[8d] .. m[8d+15] of a beam."""
    if len(magnitudes) != TAPS or len(coefs) != TAPS:
        raise ModelError("decimator needs 16 magnitudes and 16 coefficients")
    total = 0
    for magnitude, coef in zip(magnitudes, coefs):
        total += (magnitude * coef) >> 8
    if not -(1 << 24) <= total < (1 << 24):
        raise ModelError("decimator sum leaves 25 bits")
    return total


def decimated_rows(rows):
    return max(0, (rows - 8) // 8)


def log_amplitude(value):
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    if exponent >= 7:
        mantissa = (value >> (exponent - 7)) & 127
    else:
        mantissa = (value << (7 - exponent)) & 127
    return exponent * 128 + mantissa


# Threshold

def threshold_flags(amplitudes, offset):
    """Flags of one decimated row of 512 log amplitudes against offset T."""
    if len(amplitudes) != BEAMS:
        raise ModelError("threshold needs 512 amplitudes")
    pair_sums = [amplitudes[2 * j] + amplitudes[2 * j + 1] for j in range(PAIRS)]
    flags = []
    for j in range(PAIRS):
        total = 0
        for neighbour in range(j - 3, j + 5):
            total += pair_sums[min(max(neighbour, 0), PAIRS - 1)]
        level = (total >> 4) + offset
        flags.append(amplitudes[2 * j] > level)
        flags.append(amplitudes[2 * j + 1] > level)
    return flags


# Beam-pointing reader

def reader_sample(amplitudes, phases, flags, beam, roll):
    """Stabilized beam s of one decimated row: None, or (amplitude, phase, flag)."""
    position = 256 * beam + roll
    source = position >> 8
    fraction = position & 255
    if source < 0 or source > BEAMS - 1:
        return None
    if fraction != 0 and source > BEAMS - 2:
        return None
    upper = amplitudes[source + 1] if fraction else 0
    amplitude = (amplitudes[source] * (256 - fraction) + upper * fraction + 128) >> 8
    nearest = source if fraction < 128 else source + 1
    return amplitude, phases[nearest], flags[nearest]


# Record words

def sample_record(ping, row, beam, amplitude, phase):
    return ((ping & 0xFFF) << 48) | ((row & 0x1FFF) << 35) | ((beam & 0x1FF) << 26) \
        | ((amplitude & 0xFFF) << 14) | (phase & 0x3FFF)


def end_record(ping, rows, samples):
    return (1 << 63) | ((ping & 0xFFF) << 48) | ((rows & 0x1FFF) << 35) | (samples & 0xFFFFFFFF)


def read_ping(active, decimated):
    """Records of one ping from its decimated rows (amplitudes, phases, flags)."""
    ping, roll = active["ping"], active["roll"]
    banks = [decimated[first:first + BANK_ROWS] for first in range(0, len(decimated), BANK_ROWS)]
    if not banks:
        banks = [[]]

    records = []
    for bank_index, bank in enumerate(banks):
        for beam in range(BEAMS):
            for offset, (amplitudes, phases, flags) in enumerate(bank):
                sample = reader_sample(amplitudes, phases, flags, beam, roll)
                if sample is None or not sample[2]:
                    continue
                row = bank_index * BANK_ROWS + offset
                records.append((0, sample_record(ping, row, beam, sample[0], sample[1])))
    records.append((1, end_record(ping, len(decimated), len(records))))
    return records


# Stimulus files

def parse_stim(text):
    events = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            kind = fields[0]
            if kind == "B" and len(fields) == 5 and len(fields[4]) == 16:
                event = ("B", int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16))
                if event[1] < 0 or event[2] not in (0, 1) or event[3] not in (0, 1):
                    raise ValueError
            elif kind == "W" and len(fields) == 3 and len(fields[1]) == 3 and len(fields[2]) == 8:
                event = ("W", int(fields[1], 16), int(fields[2], 16))
            elif kind == "R" and len(fields) == 4 and len(fields[1]) == 3 \
                    and len(fields[2]) == 8 and len(fields[3]) == 8:
                event = ("R", int(fields[1], 16), int(fields[2], 16), int(fields[3], 16))
            elif kind == "D" and len(fields) == 2:
                event = ("D", int(fields[1]))
            elif kind == "F" and len(fields) == 1:
                event = ("F",)
            else:
                raise ValueError
        except ValueError:
            raise ModelError("stim line %d not understood: %r" % (number, line))
        events.append(event)
    return events


def format_records(records):
    return "".join("%d %016x\n" % (last, data) for last, data in records)


class WcpModel:
    """Register file, ingress and datapath of one wcp, from core and AXI reset on."""

    def __init__(self, iterations=CORDIC_ITERATIONS):
        self.iterations = iterations
        self.curve = [None] * CURVE_POINTS
        self.shadow_coef = [RESET_COEF] * TAPS
        self.shadow_threshold = RESET_THRESHOLD
        self.shadow_roll = RESET_ROLL
        self.commit_pending = False
        self.row_error = False
        self.taken_ping = 0
        self.discarding = True
        self.first_ping = True
        self.ping = 0
        self.beat = 0
        self.row = 0
        self.active = None
        self.records = []

    # Register file

    def write(self, address, data):
        if address == ADDR_CTRL:
            if data & 1:
                self.commit_pending = True
        elif address == ADDR_STATUS:
            if data & STATUS_ROW_ERROR:
                self.row_error = False
        elif address == ADDR_ROLL:
            self.shadow_roll = max(-ROLL_LIMIT, min(ROLL_LIMIT, to_signed(data, 32)))
        elif address == ADDR_THRESHOLD:
            self.shadow_threshold = data & 0xFFF
        elif ADDR_COEF <= address < ADDR_COEF + 4 * TAPS and address % 4 == 0:
            self.shadow_coef[(address - ADDR_COEF) // 4] = to_signed(data, 12)
        elif ADDR_GAIN <= address < ADDR_GAIN + 4 * CURVE_POINTS and address % 4 == 0:
            point = (address - ADDR_GAIN) // 4
            self.check_curve_write(point)
            self.curve[point] = data & 0xFFFF
        else:
            raise ModelError("write to 0x%03x, which is not a writable register" % address)

    def check_curve_write(self, point):
        # A write must stay clear of the breakpoints of the row in progress and the
        # next two, because the curve unit reads them a row ahead.
        if self.discarding:
            return
        lowest = ((self.row + 2) >> 4) + 2
        if point < lowest:
            raise ModelError("gain breakpoint %d written at row %d, too close to its use"
                             % (point, self.row))

    def read(self, address, mask):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CTRL:
            return int(self.commit_pending)
        if address == ADDR_STATUS:
            if mask & STATUS_CONFIG_BUSY:
                raise ModelError("STATUS.CONFIG_BUSY depends on timing, mask it")
            value = int(self.commit_pending) | (STATUS_ROW_ERROR if self.row_error else 0)
            value |= STATUS_SYNC if self.discarding else 0
            return value | (self.taken_ping << 16)
        if address == ADDR_ROLL:
            return self.shadow_roll & 0xFFFFFFFF
        if address == ADDR_THRESHOLD:
            return self.shadow_threshold
        if address == ADDR_INFO:
            return self.iterations | (self.iterations << 8)
        if address == ADDR_PINGS:
            return self.ping
        if ADDR_COEF <= address < ADDR_COEF + 4 * TAPS and address % 4 == 0:
            return self.shadow_coef[(address - ADDR_COEF) // 4] & 0xFFF
        if ADDR_GAIN <= address < ADDR_GAIN + 4 * CURVE_POINTS and address % 4 == 0:
            value = self.curve[(address - ADDR_GAIN) // 4]
            if value is None:
                raise ModelError("read of gain breakpoint that was never written")
            return value
        raise ModelError("read of 0x%03x, which is not a register" % address)

    # Ingress

    def start_ping(self):
        if self.first_ping or self.commit_pending:
            self.staged = {"coef": list(self.shadow_coef), "threshold": self.shadow_threshold,
                           "roll": self.shadow_roll}
            self.commit_pending = False
            self.taken_ping = self.ping
        self.first_ping = False
        self.active = dict(self.staged, ping=self.ping)
        self.magnitudes = []
        self.phases = []
        self.decimated = []

    def accept_beat(self, row_last, ping_last, data):
        if self.discarding:
            if ping_last:
                self.discarding = False
            return

        if self.beat == 0:
            if self.row == 0:
                self.start_ping()
            self.gain = row_gain(self.curve, self.row)
            self.row_data = []
            self.last_row = False

        if row_last != (self.beat == BEATS_PER_ROW - 1):
            self.row_error = True
        if ping_last:
            self.last_row = True
        self.row_data.append(data)
        self.beat += 1
        if self.beat < BEATS_PER_ROW:
            return

        self.finish_row()
        self.beat = 0
        self.row += 1
        if self.last_row:
            self.records.extend(read_ping(self.active, self.decimated))
            self.ping = (self.ping + 1) & 0xFFF
            self.row = 0

    def finish_row(self):
        magnitudes = []
        phases = []
        for data in self.row_data:
            for lane in range(2):
                word = data >> (32 * lane)
                i_value = apply_gain(to_signed(word, 16), self.gain)
                q_value = apply_gain(to_signed(word >> 16, 16), self.gain)
                magnitude, phase = cordic(i_value, q_value, self.iterations)
                magnitudes.append(magnitude)
                phases.append(phase)
        self.magnitudes.append(magnitudes)
        self.phases.append(phases)

        row = self.row
        if row >= TAPS - 1 and (row - (TAPS - 1)) % DECIMATION == 0:
            first = row - (TAPS - 1)
            coefs = self.active["coef"]
            amplitudes = []
            for beam in range(BEAMS):
                window = [self.magnitudes[first + t][beam] for t in range(TAPS)]
                amplitudes.append(log_amplitude(decimate(window, coefs)))
            flags = threshold_flags(amplitudes, self.active["threshold"])
            centre = list(self.phases[first + DECIMATION])
            self.decimated.append((amplitudes, centre, flags))

    # Event replay

    def run(self, events):
        for event in events:
            kind = event[0]
            if kind == "B":
                self.accept_beat(event[2], event[3], event[4])
            elif kind == "W":
                self.write(event[1], event[2])
            elif kind == "R":
                value = self.read(event[1], event[3])
                if value & event[3] != event[2]:
                    raise ModelError("read of 0x%03x expects %08x under mask %08x, model gives %08x"
                                     % (event[1], event[2], event[3], value & event[3]))
            elif kind not in ("D", "F"):
                raise ModelError("unknown event %r" % (event,))
        return self.records


def expected_records(stim_text, iterations=CORDIC_ITERATIONS):
    return WcpModel(iterations).run(parse_stim(stim_text))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: wcp_model.py STIM_FILE")
    with open(sys.argv[1]) as stim:
        sys.stdout.write(format_records(expected_records(stim.read())))
