# ============================================================================
# test_model.py  Checks of the reference model against exact arithmetic
# ============================================================================

import pathlib
import random
import sys
from fractions import Fraction

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import dwf_model as model  # noqa: E402

CASES = ROOT / 'tests' / 'cases'
SLICES = 16
HALF = 12


# ============================================================================
# Exact complex helpers
# ============================================================================

def gaussian(z):
    return (int(z.real), int(z.imag))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def matmul(a, b):
    size = len(a)
    result = [[(0, 0)] * size for _ in range(size)]
    for i in range(size):
        for j in range(size):
            for k in range(size):
                result[i][j] = cadd(result[i][j], cmul(a[i][k], b[k][j]))
    return result


# Chiral (DeGrand-Rossi) basis, spins 0 and 1 upper
GAMMA = [[[gaussian(z) for z in row] for row in matrix] for matrix in (
    [[0, 0, 0, 1j], [0, 0, 1j, 0], [0, -1j, 0, 0], [-1j, 0, 0, 0]],
    [[0, 0, 0, -1], [0, 0, 1, 0], [0, 1, 0, 0], [-1, 0, 0, 0]],
    [[0, 0, 1j, 0], [0, 0, 0, -1j], [-1j, 0, 0, 0], [0, 1j, 0, 0]],
    [[0, 0, 1, 0], [0, 0, 0, 1], [1, 0, 0, 0], [0, 1, 0, 0]],
)]


# ============================================================================
# Hop against the gamma matrices
# ============================================================================

def check_gamma_basis():
    identity = [[(1, 0) if i == j else (0, 0) for j in range(4)] for i in range(4)]
    zero = [[(0, 0)] * 4 for _ in range(4)]
    for mu in range(4):
        for nu in range(4):
            forward = matmul(GAMMA[mu], GAMMA[nu])
            backward = matmul(GAMMA[nu], GAMMA[mu])
            total = [[cadd(forward[i][j], backward[i][j]) for j in range(4)] for i in range(4)]
            expected = [[cadd(x, x) for x in row] for row in identity] if mu == nu else zero
            assert total == expected
        adjoint = [[(GAMMA[mu][j][i][0], -GAMMA[mu][j][i][1]) for j in range(4)] for i in range(4)]
        assert adjoint == GAMMA[mu]
    gamma5 = matmul(matmul(GAMMA[0], GAMMA[1]), matmul(GAMMA[2], GAMMA[3]))
    upper, lower = gamma5[0][0], gamma5[2][2]
    assert upper in ((1, 0), (-1, 0)) and lower == (-upper[0], 0)
    assert gamma5 == [[upper if i == j < 2 else lower if i == j else (0, 0)
                       for j in range(4)] for i in range(4)]


def textbook_hop(neighbours, matrices):
    # sum over d of (1 -/+ gamma_mu) U_d psi_d, in units of 2^-15
    totals = [(0, 0)] * (4 * 3)
    for d in range(8):
        spinor, link = neighbours[d], matrices[d]
        psi = [[(spinor.mantissas[6 * spin + 2 * c], spinor.mantissas[6 * spin + 2 * c + 1])
                for c in range(3)] for spin in range(4)]
        linked = [[(0, 0)] * 3 for _ in range(4)]
        for spin in range(4):
            for a in range(3):
                for b in range(3):
                    linked[spin][a] = cadd(linked[spin][a], cmul(link[a][b], psi[spin][b]))
        sign = -1 if d % 2 == 0 else 1
        gamma = GAMMA[d // 2]
        for spin in range(4):
            for a in range(3):
                value = linked[spin][a]
                for sigma in range(4):
                    term = cmul(gamma[spin][sigma], linked[sigma][a])
                    value = cadd(value, (sign * term[0], sign * term[1]))
                scale = 1 << spinor.exponent
                index = 3 * spin + a
                totals[index] = cadd(totals[index], (value[0] * scale, value[1] * scale))
    result = []
    for value in totals:
        result += [value[0], value[1]]
    return result


def random_neighbours(rng):
    edges = [-16384, 16383, 0]
    neighbours = []
    for _ in range(8):
        mantissas = [rng.choice(edges) if rng.random() < 0.2 else rng.randint(-16384, 16383)
                     for _ in range(24)]
        neighbours.append(model.Spinor(mantissas, rng.randint(0, 255)))
    return neighbours


def random_matrices(rng):
    edges = [-32768, 32767, 0]
    matrices = []
    for _ in range(8):
        matrices.append([[(rng.choice(edges) if rng.random() < 0.2 else rng.randint(-32768, 32767),
                           rng.randint(-32768, 32767)) for _ in range(3)] for _ in range(3)])
    return matrices


def test_hop_matches_gamma_matrices():
    check_gamma_basis()
    rng = random.Random(11)
    for trial in range(150):
        neighbours = random_neighbours(rng)
        matrices = random_matrices(rng)
        if trial == 0:
            neighbours = [model.Spinor([-16384] * 24, 255)] * 8
            matrices = [[[(-32768, -32768)] * 3] * 3] * 8
        assert model.hop_accumulate(neighbours, matrices) == textbook_hop(neighbours, matrices)


def test_hop_single_direction_projection():
    # one direction at a time, so that a phase error cannot hide in a sum
    rng = random.Random(12)
    zero = [[(0, 0)] * 3] * 3
    for d in range(8):
        neighbours = random_neighbours(rng)
        matrices = [zero] * 8
        matrices[d] = random_matrices(rng)[d]
        assert model.hop_accumulate(neighbours, matrices) == textbook_hop(neighbours, matrices)


# ============================================================================
# Repacking
# ============================================================================

def repacked(values, size=24):
    values = [Fraction(v) for v in values]
    values += [Fraction(0)] * (size - len(values))
    spinor = model.repack(values)
    return spinor.mantissas[:len(values)], spinor.exponent


def test_repack_ties_to_even():
    assert repacked([Fraction(1, 2), Fraction(3, 2), Fraction(5, 2)])[0][:3] == [0, 2, 2]
    assert repacked([Fraction(-1, 2), Fraction(-3, 2), Fraction(-5, 2)])[0][:3] == [0, -2, -2]
    # 32765 and 32763 at exponent 1 lie halfway, even and odd below
    mantissas, exponent = repacked([32765, 32763, -32765, -32763])
    assert exponent == 1
    assert mantissas[:4] == [16382, 16382, -16382, -16382]
    # a tie decided by a value far below
    mantissas, exponent = repacked([32765 + Fraction(1, 2 ** 200)])
    assert (mantissas[0], exponent) == (16383, 1)


def test_repack_smallest_exponent():
    # 16383.5 rounds to 16384 and needs exponent 1, -16384.5 rounds to -16384
    assert repacked([Fraction(32767, 2)])[:2] == ([8192] + [0] * 23, 1)
    assert repacked([Fraction(-32769, 2)])[:2] == ([-16384] + [0] * 23, 0)
    assert repacked([Fraction(-32769, 2), Fraction(32767, 2)])[1] == 1
    assert repacked([16383, -16384])[1] == 0
    # -16384.25 floors to -16385 at exponent 0 but rounds to -16384
    mantissas, exponent = repacked([-65537 * 2 ** 51, 3 * 2 ** 53])
    assert (mantissas[:2], exponent) == ([-16384, 3], 53)
    assert repacked([16383 * 2 ** 40 + 2 ** 39])[1] == 41
    mantissas, exponent = repacked([16383 * 2 ** 40 + 2 ** 39 - 1])
    assert (mantissas[0], exponent) == (16383, 40)
    assert repacked([0] * 24) == ([0] * 24, 0)


def test_repack_saturation_at_255():
    top = 2 ** 255
    mantissas, exponent = repacked([16384 * top, -16385 * top, Fraction(32767, 2) * top,
                                    Fraction(-32769, 2) * top, 5 * top, 2 ** 400])
    assert exponent == 255
    assert mantissas[:6] == [16383, -16384, 16383, -16384, 5, 16383]
    mantissas, exponent = repacked([16383 * top, -16384 * top])
    assert (mantissas[:2], exponent) == ([16383, -16384], 255)


def test_repack_flush_at_zero():
    mantissas, exponent = repacked([Fraction(1, 4), Fraction(-1, 2), Fraction(1, 2),
                                    Fraction(1, 2 ** 300), Fraction(-3, 4)])
    assert exponent == 0
    assert mantissas[:5] == [0, 0, 0, 0, -1]


# ============================================================================
# round16
# ============================================================================

def test_round16_edges():
    assert model.round16(0) == (0, 0)
    assert model.round16(Fraction(65535, 2)) == (16384, 1)
    assert model.round16(Fraction(-65535, 2)) == (-16384, 1)
    assert model.round16(Fraction(65533, 2)) == (32766, 0)
    assert model.round16(Fraction(32769, 2)) == (16384, 0)
    assert model.round16(Fraction(32771, 2)) == (16386, 0)
    assert model.round16(-Fraction(32769, 2)) == (-16384, 0)
    assert model.round16(3) == (24576, -13)
    assert model.round16(Fraction(1, 2 ** 300)) == (16384, -314)
    with pytest.raises(model.ModelError):
        model.round16(Fraction(1, 2 ** 2000))


def test_round16_normalised_and_nearest():
    rng = random.Random(13)
    for _ in range(2000):
        value = Fraction(rng.randint(-2 ** 60, 2 ** 60), 2 ** rng.randint(0, 80))
        if value == 0:
            continue
        mantissa, exponent = model.round16(value)
        assert 2 ** 14 <= abs(mantissa) < 2 ** 15
        assert abs(value - Fraction(mantissa) * Fraction(2) ** exponent) <= Fraction(2) ** (exponent - 1)


# ============================================================================
# LU sweep
# ============================================================================

COEFFICIENT_SETS = [('4.3', '0.1', '0.01'), ('1', '0.6', '0.1'), ('1.2', '-0.9', '0.5')]


def coefficient_lists(table):
    values = [Fraction(c, 2 ** 26) for c in table]
    return values[0::4], values[1::4], values[2::4], values[3::4]


def operator(d, c, m):
    # Diagonal d, coupling -c to the neighbouring slice, and -m times that
    # coupling (+mc) on the wrapped corner.  These are the entries that the
    # LU factors of the specification multiply back to.
    upper = [[Fraction(0)] * SLICES for _ in range(SLICES)]
    lower = [[Fraction(0)] * SLICES for _ in range(SLICES)]
    for s in range(SLICES):
        upper[s][s] = lower[s][s] = d
        if s > 0:
            upper[s][s - 1] = -c
        if s < SLICES - 1:
            lower[s][s + 1] = -c
    upper[0][SLICES - 1] = m * c
    lower[SLICES - 1][0] = m * c
    return upper, lower


def apply(matrix, vector):
    return [sum(row[j] * vector[j] for j in range(len(vector)) if row[j]) for row in matrix]


def product(a, b):
    size = len(a)
    return [[sum(a[i][k] * b[k][j] for k in range(size) if a[i][k] and b[k][j])
             for j in range(size)] for i in range(size)]


def absolute(matrix):
    return [[abs(x) for x in row] for row in matrix]


def columns(function):
    units = [[Fraction(int(i == j)) for i in range(SLICES)] for j in range(SLICES)]
    images = [function(unit) for unit in units]
    return [[images[j][i] for j in range(SLICES)] for i in range(SLICES)]


def exact_maps(table):
    l, p, q, r = coefficient_lists(table)
    last = SLICES - 1

    def forward_upper(v):
        y = [v[0]]
        for s in range(1, SLICES):
            y.append(v[s] - l[s - 1] * y[s - 1])
        return y

    def forward_lower(v):
        return v[:last] + [v[last] + sum(p[t] * v[t] for t in range(last))]

    def backward_upper(v):
        return [r[s] * v[s] - q[s] * v[last] for s in range(last)] + [r[last] * v[last]]

    def backward_lower(v, scale=True):
        w = [None] * SLICES
        for s in range(last, -1, -1):
            w[s] = (r[s] if scale else 1) * v[s]
            if s < last:
                w[s] -= l[s] * w[s + 1]
        return w

    return forward_upper, forward_lower, backward_upper, backward_lower


def half_ulp(exponent):
    return Fraction(2) ** (exponent - 1)


def random_stack(rng, low, high):
    return [model.Spinor([rng.randint(-16384, 16383) for _ in range(24)], rng.randint(low, high))
            for _ in range(SLICES)]


def random_stack_set(rng):
    return [random_stack(rng, 100, 140) for _ in range(8)]


def test_sweep_inverts_operator():
    # Every rounding adds at most half a unit in the last place of its
    # result: round16 at 2^(F-1), repacking at 2^(E-1).  Writing y, Y, w
    # and W as the exact maps of the specification plus these errors gives,
    # with G the exact sweep of the rounded coefficients, componentwise
    #   |D W - X| <= |(D G - I) X| + |D B F| e_y + |D B| e_Y + |D| (e_w + e_W)
    # for the upper half (F forward, B backward map), and for the lower half
    #   |D W - X| <= |(D G - I) X| + |D B| (e_y + e_Y) + |D K| e_w + |D| e_W
    # where K carries an error of w down the backward recursion.  The bound
    # must also stay below 2^-11 of the largest input, so that it is tight
    # enough to catch a wrong coefficient or index.
    rng = random.Random(14)
    for d, c, m in COEFFICIENT_SETS:
        table = model.mobius_coefficients(d, c, m)
        upper_operator, lower_operator = operator(Fraction(d), Fraction(c), Fraction(m))
        forward_upper, forward_lower, backward_upper, backward_lower = exact_maps(table)

        upper_gain = absolute(product(upper_operator, product(columns(backward_upper),
                                                              columns(forward_upper))))
        upper_stored = absolute(product(upper_operator, columns(backward_upper)))
        lower_back = absolute(product(lower_operator, columns(backward_lower)))
        lower_carry = absolute(product(lower_operator,
                                       columns(lambda v: backward_lower(v, scale=False))))

        for low, high in ((100, 100), (90, 130)):
            stack = random_stack(rng, low, high)
            trace = model.sweep_site(stack, table)
            x = [model.spinor_values(spinor) for spinor in stack]
            result = [model.spinor_values(spinor) for spinor in trace.result]
            largest = max(abs(v) for row in x for v in row)
            assert all(s.exponent < 255 for s in trace.stored + trace.result)

            for k in range(24):
                upper = k < HALF
                column_x = [x[s][k] for s in range(SLICES)]
                column_w = [result[s][k] for s in range(SLICES)]
                matrix = upper_operator if upper else lower_operator
                forward = forward_upper if upper else forward_lower
                backward = backward_upper if upper else backward_lower

                residual = [a - b for a, b in zip(apply(matrix, column_w), column_x)]
                exact = apply(matrix, backward(forward(column_x)))
                coefficient_error = [abs(a - b) for a, b in zip(exact, column_x)]

                error_y = [half_ulp(trace.forward[s][k][1]) for s in range(SLICES)]
                error_stored = [half_ulp(trace.stored[s].exponent) for s in range(SLICES)]
                error_w = [half_ulp(trace.backward[s][k][1]) for s in range(SLICES)]
                error_result = [half_ulp(trace.result[s].exponent) for s in range(SLICES)]
                operator_abs = absolute(matrix)
                if upper:
                    bound = [a + b + e + f for a, b, e, f in zip(
                        coefficient_error, apply(upper_gain, error_y),
                        apply(upper_stored, error_stored),
                        apply(operator_abs, [u + v for u, v in zip(error_w, error_result)]))]
                else:
                    bound = [a + b + e + f for a, b, e, f in zip(
                        coefficient_error,
                        apply(lower_back, [u + v for u, v in zip(error_y, error_stored)]),
                        apply(lower_carry, error_w), apply(operator_abs, error_result))]

                assert max(bound) <= largest / 2 ** 11
                for s in range(SLICES):
                    assert abs(residual[s]) <= bound[s], (d, c, m, k, s)


def precision_stack(exponent, rng):
    full = round(Fraction(9, 10) * 16384)
    upper = [full * rng.choice((1, -1)) for _ in range(HALF)]
    spinor = model.Spinor([-v for v in upper] + upper, exponent)
    return [spinor] * SLICES


def exponent_only_forward(x_values, exponent, l_values):
    # The rejected rule: allow a carry at every step, so F grows by one a
    # slice whatever the mantissas hold.
    carried, carried_exponent = None, None
    results = []
    for s, value in enumerate(x_values):
        if s == 0:
            step_exponent = exponent - 1
        else:
            step_exponent = max(exponent - 1, carried_exponent) + 1
            value = value - l_values[s - 1] * carried
        mantissa = model.rne(value / Fraction(2) ** step_exponent)
        assert abs(mantissa) < 2 ** 15
        carried, carried_exponent = Fraction(mantissa) * Fraction(2) ** step_exponent, step_exponent
        results.append(carried)
    return results


def test_sweep_precision_coefficient_minus_0_6():
    rng = random.Random(15)
    table = model.mobius_coefficients('1', '0.6', '0.1')
    l, _, _, _ = coefficient_lists(table)
    assert table[0] == -40265318
    forward_upper, forward_lower, backward_upper, backward_lower = exact_maps(table)

    stack = precision_stack(120, rng)
    trace = model.sweep_site(stack, table)
    x = [model.spinor_values(spinor) for spinor in stack]
    worst_model = worst_rule = 0
    worst_forward = 0
    for k in range(24):
        column = [x[s][k] for s in range(SLICES)]
        forward = forward_upper if k < HALF else forward_lower
        backward = backward_upper if k < HALF else backward_lower
        exact_y = forward(column)
        exact_w = backward(exact_y)
        for s in range(SLICES):
            result = model.spinor_values(trace.result[s])[k]
            worst_model = max(worst_model, abs(result - exact_w[s]) / abs(exact_w[s]))
        if k < HALF:
            assert abs(exact_y[15]) > 2 * 16384 * 2 ** 120
            swept = model.sweep_value(trace.forward[15][k])
            worst_forward = max(worst_forward, abs(swept - exact_y[15]) / abs(exact_y[15]))
            rule = exponent_only_forward(column, 120, l)
            worst_rule = max(worst_rule, abs(rule[15] - exact_y[15]) / abs(exact_y[15]))

    assert worst_model < Fraction(1, 2 ** 12)
    assert worst_forward < Fraction(1, 2 ** 14)
    assert worst_rule > Fraction(1, 2 ** 6)


def test_corner_sum_is_exact():
    table = model.mobius_coefficients('4.3', '0.1', '0.01')
    for s, value in ((0, 1), (1, Fraction(3, 4)), (2, -1)):
        table[4 * s + 1] = model.quantize_coefficient(value)
    stack = [model.Spinor([0] * 24, 0) for _ in range(SLICES)]
    for s, mantissa, exponent in ((0, 8192, 7), (1, 4, 0), (2, 1, 20)):
        mantissas = [0] * 24
        mantissas[12] = mantissa
        stack[s] = model.Spinor(mantissas, exponent)
    trace = model.sweep_site(stack, table)
    assert model.sweep_value(trace.forward[15][12]) == 3
    assert model.spinor_values(trace.stored[15])[12] == 3


# ============================================================================
# Coefficients
# ============================================================================

def test_coefficient_generation():
    assert model.quantize_coefficient(Fraction(1, 2 ** 27)) == 0
    assert model.quantize_coefficient(Fraction(3, 2 ** 27)) == 2
    assert model.quantize_coefficient(Fraction(-5, 2 ** 27)) == -2
    with pytest.raises(model.ModelError):
        model.quantize_coefficient(2)

    # The second set has a corner term large enough to move r15
    for text in (('4.3', '0.1', '0.01'), ('1', '0.9', '0.5')):
        d, c, m = (Fraction(x) for x in text)
        table = model.mobius_coefficients(*text)
        r_last = 1 / (d + m * c * (c / d) ** 15)
        for s in range(SLICES):
            r = r_last if s == 15 else 1 / d
            expected = [-c / d, -(m * c / d) * (c / d) ** s, m * c * (c / d) ** s * r * r_last, r]
            for j in range(4):
                assert table[4 * s + j] == model.rne(expected[j] * 2 ** 26)


# ============================================================================
# Layouts and packets
# ============================================================================

def test_spinor_layouts():
    spinor = model.Spinor([k + 1 if k % 3 else -(k + 1) for k in range(24)], 0xA5)
    ingress = model.pack_ingress_spinor(spinor)
    for k in range(24):
        word, j = divmod(k, 8)
        assert (ingress[word] >> (15 * j)) & 0x7FFF == spinor.mantissas[k] & 0x7FFF
    assert ingress[0] >> 120 == 0xA5 and ingress[1] >> 120 == 0 and ingress[2] >> 120 == 0
    egress = model.pack_egress_spinor(spinor)
    for k in range(24):
        word, j = divmod(k, 4)
        assert (egress[word] >> (15 * j)) & 0x7FFF == spinor.mantissas[k] & 0x7FFF
    assert [word >> 60 for word in egress] == [0x5, 0xA, 0, 0, 0, 0]
    assert model.unpack_ingress_spinor([w | (0xFF << 120) for w in ingress[:1]] + ingress[1:]) \
        == model.Spinor(spinor.mantissas, 0xFF)
    assert model.unpack_egress_spinor(egress) == spinor


def test_packet_layouts():
    rng = random.Random(16)
    stacks = [random_stack(rng, 0, 255) for _ in range(8)]
    beats = model.stack_packet(3, 2, stacks)
    assert beats[0] == (1, 2 | 3 << 4 | 2 << 8) and len(beats) == 385
    for i in range(384):
        bank, row = i % 8, i // 8
        word = model.pack_ingress_spinor(stacks[bank][row // 3])[row % 3]
        assert beats[1 + i] == (0, word)

    link_sets = [[rng.randint(-32768, 32767) for _ in range(144)] for _ in range(8)]
    beats = model.link_packet(6, 0, link_sets)
    assert beats[0] == (1, 3 | 6 << 4) and len(beats) == 145
    for i in range(144):
        row, j = i // 4, i % 4
        for half, bank in ((0, 2 * j), (1, 2 * j + 1)):
            for v in range(4):
                value = (beats[1 + i][1] >> (64 * half + 16 * v)) & 0xFFFF
                assert value == link_sets[bank][4 * row + v] & 0xFFFF

    link_slots = [rng.randrange(7) for _ in range(8)]
    tile_banks = [[rng.randrange(8) for _ in range(8)] for _ in range(8)]
    bank_slots = [[rng.randrange(5) for _ in range(8)] for _ in range(8)]
    beats = model.descriptor_packet(link_slots, tile_banks, bank_slots)
    payload = beats[1][1] | beats[2][1] << 128 | beats[3][1] << 256
    assert beats[0][1] >> 16 == sum(s << (3 * t) for t, s in enumerate(link_slots))
    for d in range(8):
        for t in range(8):
            assert (payload >> (48 * d + 3 * t)) & 7 == tile_banks[d][t]
            assert (payload >> (48 * d + 24 + 3 * t)) & 7 == bank_slots[d][t]

    matrix = model.link_matrix(list(range(144)), 5)
    assert matrix[2][1] == (90 + 14, 90 + 15)


# ============================================================================
# Block model
# ============================================================================

def random_group(rng, stack_slots, link_slots):
    return {'link_slots': [rng.choice(link_slots) for _ in range(8)],
            'tile_banks': [[rng.randrange(8) for _ in range(8)] for _ in range(8)],
            'bank_slots': [[rng.choice(stack_slots) for _ in range(8)] for _ in range(8)]}


def expected_words(group, stacks, link_sets, table):
    words = []
    results = []
    for tile in range(8):
        values = link_sets[group['link_slots'][tile]][tile]
        matrices = [model.link_matrix(values, d) for d in range(8)]
        site = []
        for s in range(SLICES):
            neighbours = []
            for d in range(8):
                bank = group['tile_banks'][d][tile]
                neighbours.append(stacks[group['bank_slots'][d][bank]][bank][s])
            site.append(model.hop(neighbours, matrices))
        results.append(model.sweep_site(site, table).result)
    for s in range(SLICES - 1, -1, -1):
        for tile in range(8):
            for v, word in enumerate(model.pack_egress_spinor(results[tile][s])):
                words.append((int(v == 0), word))
    return words


def small_stream(rng):
    stacks = {slot: [random_stack(rng, 100, 140) for _ in range(8)] for slot in (1, 4)}
    link_sets = {slot: [[rng.randint(-32768, 32767) for _ in range(144)] for _ in range(8)]
                 for slot in (0, 6)}
    group = random_group(rng, [1, 4], [0, 6])
    group['bank_slots'][0][:2] = [1, 4]
    group['link_slots'][:2] = [0, 6]
    parts = {
        'stacks': [model.stack_packet(slot, 1, data) for slot, data in stacks.items()],
        'links': [model.link_packet(slot, 1, data) for slot, data in link_sets.items()],
        'descriptor': model.descriptor_packet(group['link_slots'], group['tile_banks'],
                                              group['bank_slots']),
    }
    return stacks, link_sets, group, parts


def test_group_routing_and_egress_order():
    rng = random.Random(17)
    table = model.mobius_coefficients('4.3', '0.1', '0.01')
    stacks, link_sets, group, parts = small_stream(rng)
    beats = model.start_packet() + sum(parts['stacks'], []) + sum(parts['links'], [])
    beats += parts['descriptor'] + model.end_packet()
    words, status = model.run_stream_status(beats, table)
    assert len(words) == 768
    assert words == expected_words(group, stacks, link_sets, table)
    assert status == {'packet_error': False}


def test_dropped_packets():
    rng = random.Random(18)
    table = model.mobius_coefficients('4.3', '0.1', '0.01')
    stacks, link_sets, group, parts = small_stream(rng)
    clean = model.start_packet() + sum(parts['stacks'], []) + sum(parts['links'], [])
    clean += parts['descriptor'] + model.end_packet()
    reference = model.run_stream(clean, table)

    bad_slots = [row[:] for row in group['bank_slots']]
    bad_slots[7][7] = 5
    bad_descriptor = model.descriptor_packet(group['link_slots'], group['tile_banks'], bad_slots)
    bad_link = model.descriptor_packet([7] + group['link_slots'][1:], group['tile_banks'],
                                       group['bank_slots'])
    variants = [
        [(1, 0x10)] + [(0, 1)] * 4,
        [(1, 0x9)] + [(0, 2)] * 4,
        model.stack_packet(6, 1, stacks[1]),
        model.link_packet(7, 1, link_sets[0]),
        bad_descriptor,
        bad_link,
    ]
    for bad in variants:
        beats = model.start_packet() + bad + clean[1:]
        words, status = model.run_stream_status(beats, table)
        assert words == reference and status['packet_error']

    # Stray payload beats, a cut-short stack, a cut-short descriptor and
    # beats before the start of pass are dropped without an error.
    cut_stack = model.stack_packet(1, 1, random_stack_set(rng))[:50]
    beats = [(0, 5)] + model.stack_packet(1, 1, random_stack_set(rng)) + model.start_packet()
    beats += [(0, 7)] + cut_stack + clean[1:-2] + parts['descriptor'][:3] + clean[-5:]
    words, status = model.run_stream_status(beats, table)
    assert words == reference and not status['packet_error']


def test_slot_use_counts_and_reload():
    rng = random.Random(19)
    table = model.mobius_coefficients('1.2', '-0.9', '0.5')
    first, other, second = random_stack_set(rng), random_stack_set(rng), random_stack_set(rng)
    links = [[rng.randint(-32768, 32767) for _ in range(144)] for _ in range(8)]
    groups = [random_group(rng, [slot], [3]) for slot in (2, 2, 1, 2)]

    def descriptor(group):
        return model.descriptor_packet(group['link_slots'], group['tile_banks'], group['bank_slots'])

    # slot 2 serves two groups and is then written again for the fourth
    beats = model.start_packet() + model.stack_packet(2, 2, first) + model.stack_packet(1, 0, other)
    beats += model.link_packet(3, 4, links)
    beats += sum((descriptor(group) for group in groups), [])
    beats += model.stack_packet(2, 1, second) + model.end_packet()
    block = model.Block(table)
    for beat in beats:
        block.accept(*beat)
    block.finish()
    expected = []
    for group, data in zip(groups, ({2: first}, {2: first}, {1: other}, {2: second})):
        expected += expected_words(group, data, {3: links}, table)
    assert block.egress == expected
    assert block.stack_uses == [0] * 5 and block.link_uses == [0] * 7


def test_deadlocks_are_reported():
    rng = random.Random(20)
    table = model.mobius_coefficients('4.3', '0.1', '0.01')
    stack = random_stack_set(rng)
    links = [[0] * 144 for _ in range(8)]
    group = random_group(rng, [0], [0])
    descriptor = model.descriptor_packet(group['link_slots'], group['tile_banks'],
                                         group['bank_slots'])

    # a write to a full slot that no queued group releases
    beats = model.start_packet() + model.stack_packet(0, 1, stack) + model.stack_packet(0, 1, stack)
    with pytest.raises(model.StreamDeadlock):
        model.run_stream(beats, table)

    # a third descriptor header while the head waits for data
    block = model.Block(table)
    for beat in model.start_packet() + descriptor * 2:
        block.accept(*beat)
    with pytest.raises(model.StreamDeadlock):
        block.accept(*descriptor[0])

    # a group whose link set never arrives
    beats = model.start_packet() + model.stack_packet(0, 1, stack) + descriptor + model.end_packet()
    with pytest.raises(model.StreamDeadlock):
        model.run_stream(beats, table)

    # the same stream with its link set runs
    beats = model.start_packet() + model.stack_packet(0, 1, stack)
    beats += model.link_packet(0, 1, links) + descriptor + model.end_packet()
    assert len(model.run_stream(beats, table)) == 768


# ============================================================================
# Generated cases
# ============================================================================

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith('// Generated by model/gen_cases.py')
    return [int(line, 16) for line in lines[1:]]


@pytest.mark.parametrize('name', ['traffic', 'workload', 'exponents', 'reuse', 'errors',
                                  'sweep_precision', 'single', 'repack_limit'])
def test_case_files_match_model(name):
    directory = CASES / name
    stream = read_hex(directory / 'stream.hex')
    table = [model.coefficient_value(word) for word in read_hex(directory / 'coef.hex')]
    expect = read_hex(directory / 'expect.hex')
    sizes = read_hex(directory / 'sizes.hex')
    assert sizes == [len(stream), len(expect)] and len(table) == 64
    beats = [(value >> 128, value & ((1 << 128) - 1)) for value in stream]
    words = model.run_stream(beats, table)
    assert [first << 64 | data for first, data in words] == expect
