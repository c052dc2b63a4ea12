# ============================================================================
# dwf_model.py  Bit-exact reference model of Seagull-DWF
# ============================================================================

from collections import deque, namedtuple
from fractions import Fraction

# ============================================================================
# Sizes and field values
# ============================================================================

SLICES          = 16
TILES           = 8
BANKS           = 8
DIRECTIONS      = 8
COMPONENTS      = 24
HALF            = 12
STACK_SLOTS     = 5
LINK_SLOTS      = 7
STACK_WORDS     = 48
LINK_WORDS      = 36
BANK_DEPTH      = 256
QUEUE_DEPTH     = 2
COEFFICIENTS    = 64

MANTISSA_MIN    = -16384
MANTISSA_MAX    = 16383
EXPONENT_MAX    = 255
LINK_FRACTION   = 15
COEF_FRACTION   = 26
COEF_BITS       = 28
SWEEP_F_MIN     = -1024
SWEEP_F_MAX     = 1023

KIND_START      = 1
KIND_STACK      = 2
KIND_LINK       = 3
KIND_DESCRIPTOR = 4
KIND_END        = 5

PAYLOAD_BEATS = {
    KIND_START:      0,
    KIND_STACK:      384,
    KIND_LINK:       144,
    KIND_DESCRIPTOR: 3,
    KIND_END:        0,
}

Spinor = namedtuple('Spinor', 'mantissas exponent')


class ModelError(Exception):
    pass


class StreamDeadlock(ModelError):
    pass


# ============================================================================
# Integer and rounding helpers
# ============================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(value, low, bits):
    return (value >> low) & ((1 << bits) - 1)


def scaled(value, exponent):
    value = Fraction(value)
    if exponent >= 0:
        return Fraction(value.numerator << exponent, value.denominator)
    return Fraction(value.numerator, value.denominator << -exponent)


def rne_ratio(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient % 2):
        quotient += 1
    return quotient


def rne(value):
    value = Fraction(value)
    return rne_ratio(value.numerator, value.denominator)


def rne_scaled(value, exponent):
    # RNE(value / 2^exponent) without building the quotient
    numerator, denominator = value.numerator, value.denominator
    if exponent >= 0:
        return rne_ratio(numerator, denominator << exponent)
    return rne_ratio(numerator << -exponent, denominator)


def floor_log2(value):
    value = abs(Fraction(value))
    numerator, denominator = value.numerator, value.denominator
    result = numerator.bit_length() - denominator.bit_length()
    if numerator << max(0, -result) < denominator << max(0, result):
        result -= 1
    return result


# ============================================================================
# Repacking (specification 2.2)
# ============================================================================

def mantissa_fits(value, exponent):
    return MANTISSA_MIN <= rne_scaled(value, exponent) <= MANTISSA_MAX


def repack(values):
    values = [Fraction(v) for v in values]
    largest = max(abs(v) for v in values)
    if largest == 0:
        return Spinor([0] * len(values), 0)

    # No exponent below floor(log2 |V|) - 14 can hold the largest value
    exponent = min(max(floor_log2(largest) - 14, 0), EXPONENT_MAX)
    while exponent < EXPONENT_MAX and not all(mantissa_fits(v, exponent) for v in values):
        exponent += 1

    mantissas = []
    for value in values:
        mantissa = rne_scaled(value, exponent)
        mantissas.append(min(max(mantissa, MANTISSA_MIN), MANTISSA_MAX))
    return Spinor(mantissas, exponent)


def spinor_values(spinor):
    return [scaled(m, spinor.exponent) for m in spinor.mantissas]


def check_spinor(spinor):
    if len(spinor.mantissas) != COMPONENTS:
        raise ModelError('a spinor has 24 components')
    if not 0 <= spinor.exponent <= EXPONENT_MAX:
        raise ModelError(f'spinor exponent {spinor.exponent} out of range')
    for mantissa in spinor.mantissas:
        if not MANTISSA_MIN <= mantissa <= MANTISSA_MAX:
            raise ModelError(f'spinor mantissa {mantissa} out of range')


# ============================================================================
# Spinor layouts (interface 2.1)
# ============================================================================

def pack_ingress_spinor(spinor):
    check_spinor(spinor)
    words = []
    for w in range(3):
        word = 0
        for j in range(8):
            word |= (spinor.mantissas[8 * w + j] & 0x7FFF) << (15 * j)
        if w == 0:
            word |= spinor.exponent << 120
        words.append(word)
    return words


def unpack_ingress_spinor(words):
    mantissas = []
    for w in range(3):
        for j in range(8):
            mantissas.append(to_signed(field(words[w], 15 * j, 15), 15))
    return Spinor(mantissas, field(words[0], 120, 8))


def pack_egress_spinor(spinor):
    check_spinor(spinor)
    words = []
    for v in range(6):
        word = 0
        for j in range(4):
            word |= (spinor.mantissas[4 * v + j] & 0x7FFF) << (15 * j)
        if v < 2:
            word |= field(spinor.exponent, 4 * v, 4) << 60
        words.append(word)
    return words


def unpack_egress_spinor(words):
    mantissas = []
    for v in range(6):
        for j in range(4):
            mantissas.append(to_signed(field(words[v], 15 * j, 15), 15))
    exponent = field(words[0], 60, 4) | field(words[1], 60, 4) << 4
    return Spinor(mantissas, exponent)


# ============================================================================
# Link sets and coefficients (interface 2.2 and 2.3)
# ============================================================================

def pack_link_set(values):
    if len(values) != 144:
        raise ModelError('a link set has 144 values')
    words = []
    for r in range(LINK_WORDS):
        word = 0
        for j in range(4):
            value = values[4 * r + j]
            if not -32768 <= value <= 32767:
                raise ModelError(f'link value {value} out of range')
            word |= (value & 0xFFFF) << (16 * j)
        words.append(word)
    return words


def unpack_link_set(words):
    return [to_signed(field(words[i // 4], 16 * (i % 4), 16), 16) for i in range(144)]


def link_matrix(values, direction):
    base = 18 * direction
    matrix = []
    for row in range(3):
        matrix.append([])
        for column in range(3):
            index = base + 2 * (3 * row + column)
            matrix[row].append((values[index], values[index + 1]))
    return matrix


def quantize_coefficient(value):
    result = rne(scaled(value, COEF_FRACTION))
    if not -(1 << (COEF_BITS - 1)) <= result < 1 << (COEF_BITS - 1):
        raise ModelError(f'coefficient {float(value)} does not fit Q2.26')
    return result


def coefficient_word(value):
    if not -(1 << (COEF_BITS - 1)) <= value < 1 << (COEF_BITS - 1):
        raise ModelError(f'coefficient {value} does not fit 28 bits')
    return value & ((1 << COEF_BITS) - 1)


def coefficient_value(word):
    return to_signed(word, COEF_BITS)


def mobius_coefficients(d, c, m):
    # Pass d, c and m as strings, integers or fractions so that they are exact
    d, c, m = Fraction(d), Fraction(c), Fraction(m)
    ratio = c / d
    r_last = 1 / (d + m * c * ratio ** 15)
    table = []
    for s in range(SLICES):
        r = r_last if s == SLICES - 1 else 1 / d
        l = -ratio
        p = -(m * c / d) * ratio ** s
        q = m * c * ratio ** s * r * r_last
        table += [quantize_coefficient(x) for x in (l, p, q, r)]
    return table


# ============================================================================
# Hop (specification 2.3)
# ============================================================================

# Pairing spin p and phase f (real, imaginary) of upper spins 0 and 1
PROJECTION = [
    ((3, (0, -1)), (2, (0, -1))),
    ((3, (0, 1)),  (2, (0, 1))),
    ((3, (1, 0)),  (2, (-1, 0))),
    ((3, (-1, 0)), (2, (1, 0))),
    ((2, (0, -1)), (3, (0, 1))),
    ((2, (0, 1)),  (3, (0, -1))),
    ((2, (-1, 0)), (3, (-1, 0))),
    ((2, (1, 0)),  (3, (1, 0))),
]


def complex_add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate(a):
    return (a[0], -a[1])


def component(spin, colour):
    return 6 * spin + 2 * colour


def hop_terms(spinor, matrix, direction):
    mantissas = spinor.mantissas
    psi = [[(mantissas[component(spin, c)], mantissas[component(spin, c) + 1])
            for c in range(3)] for spin in range(4)]
    terms = [0] * COMPONENTS
    for s in (0, 1):
        p, f = PROJECTION[direction][s]

        # projection
        h = [complex_add(psi[s][c], complex_multiply(f, psi[p][c])) for c in range(3)]
        assert all(-32768 <= part <= 32767 for value in h for part in value)

        for a in range(3):
            # link multiply
            chi = (0, 0)
            for b in range(3):
                chi = complex_add(chi, complex_multiply(matrix[a][b], h[b]))
            assert all(-(1 << 33) <= part < 1 << 33 for part in chi)

            # reconstruction
            back = complex_multiply(conjugate(f), chi)
            terms[component(s, a)] += chi[0]
            terms[component(s, a) + 1] += chi[1]
            terms[component(p, a)] += back[0]
            terms[component(p, a) + 1] += back[1]
    return terms


def hop_accumulate(neighbours, matrices):
    sums = [0] * COMPONENTS
    for direction in range(DIRECTIONS):
        neighbour = neighbours[direction]
        terms = hop_terms(neighbour, matrices[direction], direction)
        for k in range(COMPONENTS):
            sums[k] += terms[k] << neighbour.exponent
    return sums


def hop(neighbours, matrices):
    sums = hop_accumulate(neighbours, matrices)
    return repack([Fraction(a, 1 << LINK_FRACTION) for a in sums])


# ============================================================================
# Sweep values and LU sweep (specification 2.4 and 2.5)
# ============================================================================

def round16(value):
    value = Fraction(value)
    if value == 0:
        return (0, 0)
    exponent = floor_log2(value) - 14
    mantissa = rne_scaled(value, exponent)
    if abs(mantissa) == 1 << 15:
        exponent += 1
        mantissa //= 2
    if not SWEEP_F_MIN <= exponent <= SWEEP_F_MAX:
        raise ModelError(f'sweep exponent {exponent} overflows 11 bits')
    return (mantissa, exponent)


def sweep_value(pair):
    return scaled(pair[0], pair[1])


SweepTrace = namedtuple('SweepTrace', 'forward stored backward result')


def sweep_site(stack, coefficients):
    values = [Fraction(c, 1 << COEF_FRACTION) for c in coefficients]
    l = values[0::4]
    p = values[1::4]
    q = values[2::4]
    r = values[3::4]
    x = [spinor_values(spinor) for spinor in stack]
    last = SLICES - 1

    # forward sweep
    forward = []
    for s in range(SLICES):
        row = []
        for k in range(COMPONENTS):
            if k < HALF and s > 0:
                exact = x[s][k] - l[s - 1] * sweep_value(forward[s - 1][k])
            elif k < HALF or s < last:
                exact = x[s][k]
            else:
                exact = x[last][k] + sum(p[t] * x[t][k] for t in range(last))
            row.append(round16(exact))
        forward.append(row)
    stored = [repack([sweep_value(v) for v in row]) for row in forward]
    y = [spinor_values(spinor) for spinor in stored]

    # backward sweep
    backward = [None] * SLICES
    for s in range(last, -1, -1):
        row = []
        for k in range(COMPONENTS):
            if s == last:
                exact = r[last] * y[last][k]
            elif k < HALF:
                exact = r[s] * y[s][k] - q[s] * y[last][k]
            else:
                exact = r[s] * y[s][k] - l[s] * sweep_value(backward[s + 1][k])
            row.append(round16(exact))
        backward[s] = row
    result = [repack([sweep_value(v) for v in row]) for row in backward]

    return SweepTrace(forward, stored, backward, result)


# ============================================================================
# Packets (interface 3)
# ============================================================================

def start_packet():
    return [(1, KIND_START)]


def end_packet():
    return [(1, KIND_END)]


def stack_packet(slot, uses, bank_spinors):
    # bank_spinors[bank][slice]
    rows = [[] for _ in range(BANKS)]
    for bank in range(BANKS):
        for s in range(SLICES):
            rows[bank] += pack_ingress_spinor(bank_spinors[bank][s])
    beats = [(1, KIND_STACK | slot << 4 | uses << 8)]
    for i in range(BANKS * STACK_WORDS):
        beats.append((0, rows[i % BANKS][i // BANKS]))
    return beats


def link_packet(slot, uses, link_sets):
    # link_sets[tile] holds 144 values
    words = [pack_link_set(values) for values in link_sets]
    beats = [(1, KIND_LINK | slot << 4 | uses << 8)]
    for i in range(4 * LINK_WORDS):
        row, j = i // 4, i % 4
        beats.append((0, words[2 * j][row] | words[2 * j + 1][row] << 64))
    return beats


def descriptor_packet(link_slots, tile_banks, bank_slots):
    # tile_banks[direction][tile], bank_slots[direction][bank]
    header = KIND_DESCRIPTOR
    for tile in range(TILES):
        header |= link_slots[tile] << (16 + 3 * tile)
    payload = 0
    for d in range(DIRECTIONS):
        entry = 0
        for t in range(TILES):
            entry |= tile_banks[d][t] << (3 * t)
        for b in range(BANKS):
            entry |= bank_slots[d][b] << (24 + 3 * b)
        payload |= entry << (48 * d)
    mask = (1 << 128) - 1
    return [(1, header)] + [(0, (payload >> (128 * i)) & mask) for i in range(3)]


# ============================================================================
# Block model (interface 3 to 5)
# ============================================================================

Group = namedtuple('Group', 'link_slots tile_banks bank_slots')
END_OF_PASS = 'end of pass'


def group_stack_slots(group):
    return sorted({slot for row in group.bank_slots for slot in row})


def group_link_slots(group):
    return sorted(set(group.link_slots))


class Packet:
    def __init__(self, kind, slot, uses, header):
        self.kind = kind
        self.slot = slot
        self.uses = uses
        self.header = header
        self.payload = []


class Block:
    """Functional model of dwf_top as seen at its ingress and egress.

    Groups run lazily, when a write waits for a slot they hold, when the
    queue is full, or at the end of the stream.  Because every ordering
    rule of the interface is deterministic, this gives the egress sequence
    of the block for any timing of the ports.  Every pass in the stream is
    taken to be started by seq_start.
    """

    def __init__(self, coefficients):
        if len(coefficients) != COEFFICIENTS:
            raise ModelError('the coefficient table has 64 entries')
        self.coefficients = [coefficient_value(coefficient_word(c)) for c in coefficients]
        self.reset()

    def reset(self):
        self.spinor_banks = [[None] * BANK_DEPTH for _ in range(BANKS)]
        self.link_banks = [[None] * BANK_DEPTH for _ in range(TILES)]
        self.stack_uses = [0] * STACK_SLOTS
        self.link_uses = [0] * LINK_SLOTS
        self.queue = deque()
        self.egress = []
        self.groups_run = 0
        self.passes = 0
        self.packet_error = False
        self.discarding = True
        self.packet = None

    # ------------------------------------------------------------------------
    # Ingress parsing
    # ------------------------------------------------------------------------

    def accept(self, first, data):
        if self.discarding:
            if first and field(data, 0, 4) == KIND_START:
                self.discarding = False
            return
        if first:
            self.packet = None
            self.header(data)
        elif self.packet is not None:
            self.payload(data)

    def header(self, data):
        kind = field(data, 0, 4)
        slot = field(data, 4, 4)
        uses = field(data, 8, 8) or 1

        if kind == KIND_START:
            return
        if kind == KIND_STACK and slot < STACK_SLOTS:
            self.wait_for_empty(self.stack_uses, slot, 'stack')
        elif kind == KIND_LINK and slot < LINK_SLOTS:
            self.wait_for_empty(self.link_uses, slot, 'link')
        elif kind in (KIND_DESCRIPTOR, KIND_END):
            while len(self.queue) >= QUEUE_DEPTH:
                self.run_head('the queue is full')
        else:
            self.packet_error = True
            return

        if kind == KIND_END:
            self.queue.append(END_OF_PASS)
        else:
            self.packet = Packet(kind, slot, uses, data)

    def payload(self, data):
        packet = self.packet
        index = len(packet.payload)
        packet.payload.append(data)

        # stack and link rows are written as they arrive
        if packet.kind == KIND_STACK:
            bank = index % BANKS
            self.spinor_banks[bank][STACK_WORDS * packet.slot + index // BANKS] = data
        elif packet.kind == KIND_LINK:
            address = LINK_WORDS * packet.slot + index // 4
            self.link_banks[2 * (index % 4)][address] = field(data, 0, 64)
            self.link_banks[2 * (index % 4) + 1][address] = field(data, 64, 64)

        if len(packet.payload) == PAYLOAD_BEATS[packet.kind]:
            self.packet = None
            self.complete(packet)

    def complete(self, packet):
        if packet.kind == KIND_STACK:
            self.stack_uses[packet.slot] = packet.uses
        elif packet.kind == KIND_LINK:
            self.link_uses[packet.slot] = packet.uses
        else:
            group = self.decode_descriptor(packet)
            if group is None:
                self.packet_error = True
            else:
                self.queue.append(group)

    @staticmethod
    def decode_descriptor(packet):
        link_slots = [field(packet.header, 16 + 3 * t, 3) for t in range(TILES)]
        payload = 0
        for i, beat in enumerate(packet.payload):
            payload |= beat << (128 * i)
        tile_banks = []
        bank_slots = []
        for d in range(DIRECTIONS):
            entry = field(payload, 48 * d, 48)
            tile_banks.append([field(entry, 3 * t, 3) for t in range(TILES)])
            bank_slots.append([field(entry, 24 + 3 * b, 3) for b in range(BANKS)])
        if any(slot >= LINK_SLOTS for slot in link_slots):
            return None
        if any(slot >= STACK_SLOTS for row in bank_slots for slot in row):
            return None
        return Group(link_slots, tile_banks, bank_slots)

    # ------------------------------------------------------------------------
    # Slots and queue
    # ------------------------------------------------------------------------

    def wait_for_empty(self, uses, slot, name):
        while uses[slot]:
            self.run_head(f'{name} slot {slot} is full')

    def missing_slots(self, group):
        missing = [f'stack slot {s}' for s in group_stack_slots(group) if not self.stack_uses[s]]
        missing += [f'link slot {s}' for s in group_link_slots(group) if not self.link_uses[s]]
        return missing

    def run_head(self, reason):
        if not self.queue:
            raise StreamDeadlock(f'{reason} and no queued group releases it')
        entry = self.queue[0]
        if entry is END_OF_PASS:
            self.queue.popleft()
            self.passes += 1
            return
        missing = self.missing_slots(entry)
        if missing:
            raise StreamDeadlock(f'{reason} while the next group waits for {", ".join(missing)}')
        self.queue.popleft()
        self.run_group(entry)

    def finish(self, allow_pending=False):
        while self.queue:
            entry = self.queue[0]
            if entry is not END_OF_PASS and self.missing_slots(entry):
                if allow_pending:
                    return
                raise StreamDeadlock('the stream ends while a queued group waits for '
                                     + ', '.join(self.missing_slots(entry)))
            self.run_head('the stream ends')
        if self.packet is not None and not allow_pending:
            raise ModelError('the stream ends inside a packet')

    # ------------------------------------------------------------------------
    # Group execution
    # ------------------------------------------------------------------------

    def read(self, memory, address, name):
        word = memory[address]
        if word is None:
            raise ModelError(f'{name} word {address} is read before it is written')
        return word

    def site_stack(self, group, tile, matrices):
        stack = []
        for s in range(SLICES):
            neighbours = []
            for d in range(DIRECTIONS):
                bank = group.tile_banks[d][tile]
                base = STACK_WORDS * group.bank_slots[d][bank] + 3 * s
                words = [self.read(self.spinor_banks[bank], base + w, f'bank {bank}')
                         for w in range(3)]
                neighbours.append(unpack_ingress_spinor(words))
            stack.append(hop(neighbours, matrices))
        return stack

    def run_group(self, group):
        results = []
        for tile in range(TILES):
            base = LINK_WORDS * group.link_slots[tile]
            words = [self.read(self.link_banks[tile], base + r, f'link bank {tile}')
                     for r in range(LINK_WORDS)]
            values = unpack_link_set(words)
            matrices = [link_matrix(values, d) for d in range(DIRECTIONS)]
            stack = self.site_stack(group, tile, matrices)
            results.append(sweep_site(stack, self.coefficients).result)

        # release
        for slot in group_stack_slots(group):
            self.stack_uses[slot] -= 1
        for slot in group_link_slots(group):
            self.link_uses[slot] -= 1

        # egress order
        for s in range(SLICES - 1, -1, -1):
            for tile in range(TILES):
                for v, word in enumerate(pack_egress_spinor(results[tile][s])):
                    self.egress.append((1 if v == 0 else 0, word))
        self.groups_run += 1

    @property
    def status(self):
        return {'packet_error': self.packet_error}


def run_stream_status(beats, coefficients):
    block = Block(coefficients)
    for first, data in beats:
        block.accept(first, data)
    block.finish()
    return block.egress, block.status


def run_stream(beats, coefficients):
    return run_stream_status(beats, coefficients)[0]
