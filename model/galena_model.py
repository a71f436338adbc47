# Galena-IME reference model

from collections import deque
from dataclasses import dataclass, field

SLOTS = 8
SLOT_STRIDE = 148
HYPOTHESES = 9
MAX_INTERFERERS = 8

ANTENNAS = 4
PORTS = 4
LANES = 4
PRBS = 16
SUBBAND_BEATS = 64
CE_LENGTHS = (64, 128, 192, 256)
RESIDUAL_BEATS = 5
KEY_MODULUS = 64

VALUE_BITS = 40
ACCUMULATOR_MAX = (1 << 39) - 1
ACCUMULATOR_MIN = -(1 << 39)
MANTISSA_MAX = 32767
MANTISSA_MIN = -32768
MAX_EXPONENT = 24
COUNTER_MAX = 255

# Upper-triangle entries in record order
ENTRIES = ((0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


# Integer helpers

def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def rne(x, shift):
    quotient, remainder = divmod(x, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient % 2 == 1):
        quotient += 1
    return quotient


def sat40(x):
    return max(ACCUMULATOR_MIN, min(ACCUMULATOR_MAX, x))


# Complex values as (re, im) integer pairs

def rotate(value, phase):
    re, im = value
    return ((re, im), (-im, re), (-re, -im), (im, -re))[phase % 4]


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate(value):
    return (value[0], -value[1])


# Configuration

@dataclass
class Hypothesis:
    phases: tuple
    amplitude: int


@dataclass
class Slot:
    count: int
    hypotheses: list


@dataclass
class Configuration:
    enable: int
    slots: list


def parse_hypothesis(value, base):
    phase_field = bits(value, base + 5, 8)
    phases = tuple(bits(phase_field, 2 * port, 2) for port in range(PORTS))
    return Hypothesis(phases, bits(value, base + 13, 8))


def parse_configuration(value):
    slots = []
    for slot in range(SLOTS):
        base = SLOT_STRIDE * slot
        count = min(bits(value, base + 1, 4), MAX_INTERFERERS)
        hypotheses = [parse_hypothesis(value, base + 16 * h) for h in range(HYPOTHESES)]
        slots.append(Slot(count, hypotheses))
    return Configuration(bits(value, 0, 1), slots)


# Stream framing

@dataclass
class ResourcePacket:
    index: int
    slot: int
    sequence: int
    words: list

    @property
    def subbands(self):
        return len(self.words) // SUBBAND_BEATS


@dataclass
class ResidualRecord:
    key: int
    values: list


def frame(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[2]:
            packets.append(current)
            current = []
    return packets, current


def accept_ce_packets(beats):
    packets, trailing = frame(beats)
    accepted = []
    dropped = 0
    for packet in packets:
        if len(packet) not in CE_LENGTHS:
            dropped += 1
            continue
        tag = packet[0][1]
        words = [tdata for tdata, _, _ in packet]
        accepted.append(ResourcePacket(len(accepted), bits(tag, 0, 3), bits(tag, 3, 4), words))

    # An unterminated packet already counts once it has passed 256 beats.
    if len(trailing) >= CE_LENGTHS[-1]:
        dropped += 1
    return accepted, dropped


def record_values(words):
    record = 0
    for position, word in enumerate(words):
        record |= (word & ((1 << 128) - 1)) << (128 * position)
    return [signed(bits(record, VALUE_BITS * v, VALUE_BITS), VALUE_BITS) for v in range(16)]


def accept_residual_records(beats):
    packets, trailing = frame(beats)
    accepted = []
    dropped = 0
    for packet in packets:
        if len(packet) != RESIDUAL_BEATS:
            dropped += 1
            continue
        tag = bits(packet[0][1], 0, 6)
        accepted.append(ResidualRecord(tag, record_values([tdata for tdata, _, _ in packet])))
    if len(trailing) >= RESIDUAL_BEATS:
        dropped += 1
    return accepted, dropped


# Effective vector

def channel_matrix(words, prb):
    matrix = []
    for antenna in range(ANTENNAS):
        row = []
        for port in range(PORTS):
            word = words[PORTS * prb + port]
            re = signed(bits(word, 32 * antenna, 16), 16)
            im = signed(bits(word, 32 * antenna + 16, 16), 16)
            row.append((re, im))
        matrix.append(row)
    return matrix


def effective_vector(channel, hypothesis):
    vector = []
    for antenna in range(ANTENNAS):
        terms = [rotate(channel[antenna][p], hypothesis.phases[p]) for p in range(PORTS)]
        y_re = sum(term[0] for term in terms)
        y_im = sum(term[1] for term in terms)
        z_re = hypothesis.amplitude * y_re
        z_im = hypothesis.amplitude * y_im
        vector.append((rne(z_re, 14), rne(z_im, 14)))
    return vector


# Covariance

def outer_product(g):
    values = [0] * 16
    for entry, (i, k) in enumerate(ENTRIES):
        re, im = multiply(g[i], conjugate(g[k]))
        if entry < 4:
            values[entry] = re
        else:
            values[2 * entry - 4] = re
            values[2 * entry - 3] = im
    return values


def value_lane(value):
    entry = value if value < 4 else (value + 4) // 2
    return entry % LANES


@dataclass
class Accumulation:
    values: list
    clamps: list

    @property
    def saturated(self):
        return bool(self.clamps)


def accumulate(preload, channels, hypotheses):
    accumulator = None
    clamps = []
    step = 0
    for channel in channels:
        for hypothesis in hypotheses:
            products = outer_product(effective_vector(channel, hypothesis))
            base = preload if accumulator is None else accumulator
            sums = [a + p for a, p in zip(base, products)]
            accumulator = [sat40(x) for x in sums]

            # Note every value that sat40 clamped, with its step
            clamps += [(step, v) for v in range(16) if sums[v] != accumulator[v]]
            step += 1
    return Accumulation(accumulator, clamps)


def signal_sum(channels, serving):
    total = [(0, 0)] * ANTENNAS
    for channel in channels:
        g = effective_vector(channel, serving)
        total = [(t[0] + v[0], t[1] + v[1]) for t, v in zip(total, g)]
    return total


# Normalization

def shared_exponent(values):
    for exponent in range(MAX_EXPONENT + 1):
        if all(MANTISSA_MIN <= v >> exponent <= MANTISSA_MAX for v in values):
            return exponent
    raise ValueError("covariance value outside 40 bits")


def normalize(values):
    exponent = shared_exponent(values)
    return exponent, [v >> exponent for v in values]


def hermitian(mantissas):
    matrix = [[(0, 0)] * ANTENNAS for _ in range(ANTENNAS)]
    for entry, (i, k) in enumerate(ENTRIES):
        if entry < 4:
            matrix[i][i] = (mantissas[entry], 0)
        else:
            value = (mantissas[2 * entry - 4], mantissas[2 * entry - 3])
            matrix[i][k] = value
            matrix[k][i] = conjugate(value)
    return matrix


# Signal power and quadratic form

def signal_power(s):
    return sum(re * re + im * im for re, im in s)


def quadratic_form(s, matrix):
    total_re = 0
    total_im = 0
    for i in range(ANTENNAS):
        for k in range(ANTENNAS):
            term = multiply(multiply(conjugate(s[i]), matrix[i][k]), s[k])
            total_re += term[0]
            total_im += term[1]
    assert total_im == 0
    return total_re


# Result record

@dataclass
class Header:
    resource: int
    sequence: int
    slot: int
    subband: int
    count: int


def pack16(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def result_beats(header, exponent, mantissas, s, power, form):
    first = (header.sequence
             | header.slot << 4
             | header.subband << 7
             | exponent << 9
             | header.count << 14)
    words = [first]
    words += [pack16(mantissas[4 * beat:4 * beat + 4]) for beat in range(4)]
    words.append(pack16([s[0][0], s[0][1], s[1][0], s[1][1]]))
    words.append(pack16([s[2][0], s[2][1], s[3][0], s[3][1]]))
    words.append(power)
    words.append(form & ((1 << 64) - 1))
    return [(word, int(beat == len(words) - 1)) for beat, word in enumerate(words)]


def run_subband(packet, subband, slot, preload):
    words = packet.words[SUBBAND_BEATS * subband:SUBBAND_BEATS * (subband + 1)]
    channels = [channel_matrix(words, prb) for prb in range(PRBS)]
    accumulation = accumulate(preload, channels, slot.hypotheses[1:slot.count + 1])
    s = signal_sum(channels, slot.hypotheses[0])
    exponent, mantissas = normalize(accumulation.values)
    form = quadratic_form(s, hermitian(mantissas))
    header = Header(packet.index, packet.sequence, packet.slot, subband, slot.count)
    beats = result_beats(header, exponent, mantissas, s, signal_power(s), form)
    return header, beats, accumulation.clamps


# Status counters

@dataclass
class Status:
    ce_dropped: int = 0
    cim_dropped: int = 0
    residual_discarded: int = 0
    subband_skipped: int = 0
    resource_dropped: int = 0
    update_refused: int = 0
    records_sent: int = 0
    acc_saturated: int = 0

    def count(self, name, amount=1):
        setattr(self, name, min(getattr(self, name) + amount, COUNTER_MAX))

    def word(self):
        return (self.ce_dropped
                | self.cim_dropped << 8
                | self.residual_discarded << 16
                | self.subband_skipped << 24
                | self.resource_dropped << 32
                | self.update_refused << 40
                | (self.records_sent & 0xFFFF) << 48
                | self.acc_saturated << 64)


@dataclass
class Result:
    beats: list = field(default_factory=list)
    status: Status = field(default_factory=Status)
    headers: list = field(default_factory=list)
    clamps: list = field(default_factory=list)
    stalled: bool = False
    residuals_left: int = 0


# Pairing of records and subbands

def pair(queue, key, status):
    while queue:
        distance = (queue[0].key - key) % KEY_MODULUS
        if distance == 0:
            return queue.popleft()
        if distance >= KEY_MODULUS // 2:
            queue.popleft()
            status.count("residual_discarded")
            continue
        return None
    raise LookupError("residual queue empty")


def run(configuration_value, ce_beats, cim_beats):
    configuration = parse_configuration(configuration_value)
    packets, ce_dropped = accept_ce_packets(ce_beats)
    records, cim_dropped = accept_residual_records(cim_beats)

    result = Result()
    result.status.count("ce_dropped", ce_dropped)
    result.status.count("cim_dropped", cim_dropped)
    queue = deque(records)

    # Select resources in packet order
    for packet in packets:
        if not configuration.enable:
            result.stalled = True
            break
        slot = configuration.slots[packet.slot]
        if slot.count == 0:
            result.status.count("resource_dropped")
            continue

        for subband in range(packet.subbands):
            key = (4 * packet.sequence + subband) % KEY_MODULUS
            try:
                record = pair(queue, key, result.status)
            except LookupError:
                result.stalled = True
                break
            if record is None:
                result.status.count("subband_skipped")
                continue
            header, beats, clamps = run_subband(packet, subband, slot, record.values)
            result.headers.append(header)
            result.clamps.append(clamps)
            result.beats += beats
            result.status.records_sent += 1

            # Count a subband once however many values clamped
            if clamps:
                result.status.count("acc_saturated")
        if result.stalled:
            break

    result.residuals_left = len(queue)
    return result
