# ----------------------------------------------------------------------
# mhe_model.py    Reference model of the Corregidor-MHE compression
# ----------------------------------------------------------------------

import hashlib

# ======================================================================
# Field and permutation parameters
# ======================================================================

P        = 2013265921
G        = 31
G_INV    = 64944062
INV_EXP  = 1725656503
ROUNDS   = 14
WIDTH    = 4

MATRIX = ((5, 7, 1, 3),
          (4, 6, 1, 1),
          (1, 3, 5, 7),
          (1, 1, 4, 6))

CONSTANT_SEED = b"Corregidor-MHE round constants"

# ======================================================================
# Montgomery arithmetic, R = 2^32
# ======================================================================

MASK32      = (1 << 32) - 1
P_NEG_INV   = 0x77FFFFFF
R_MOD_P     = 268435454
R_INV       = 943718400
G_INV_MONT  = 398323580


def fold(value):
    while value >= 1 << 31:
        value = (value >> 31) * ((1 << 27) - 1) + (value & ((1 << 31) - 1))
    if value >= P:
        value -= P
    return value


def to_mont(a):
    return fold((a << 28) - 2 * a)


def from_mont(a):
    return fold((a << 30) - (a << 27) + (a << 22))


def mont_reduce(t):
    m = ((t & MASK32) * P_NEG_INV) & MASK32
    u = (t + m * P) >> 32
    assert u < 2 * P
    return u


def mont_mul(a, b):
    u = mont_reduce(a * b)
    if u >= P:
        u -= P
    return u

# ======================================================================
# Round constants
# ======================================================================


def round_constants():
    count = 2 * ROUNDS * WIDTH

    # 1024 words leave a wide margin for the one-in-sixteen rejection rate
    stream = hashlib.shake_128(CONSTANT_SEED).digest(4096)
    values = []
    for offset in range(0, len(stream), 4):
        value = int.from_bytes(stream[offset:offset + 4], "little") & 0x7FFFFFFF
        if value < P:
            values.append(value)
    assert len(values) >= count

    c = [values[8 * r:8 * r + 4] for r in range(ROUNDS)]
    d = [values[8 * r + 4:8 * r + 8] for r in range(ROUNDS)]
    return c, d


ROUND_C, ROUND_D = round_constants()

# ======================================================================
# Permutation and compression
# ======================================================================


def linear_mix(x, y):
    y = y[1:] + y[:1]
    x = [sum(MATRIX[i][j] * x[j] for j in range(WIDTH)) % P for i in range(WIDTH)]
    y = [sum(MATRIX[i][j] * y[j] for j in range(WIDTH)) % P for i in range(WIDTH)]
    y = [(y[i] + x[i]) % P for i in range(WIDTH)]
    x = [(x[i] + y[i]) % P for i in range(WIDTH)]
    return x, y


def flystel(x, y):
    x = (x - G * y * y - G_INV) % P
    y = (y - pow(x, INV_EXP, P)) % P
    x = (x + G * y * y) % P
    return x, y


def permutation(x, y):
    x = list(x)
    y = list(y)
    for r in range(ROUNDS):
        x = [(x[i] + ROUND_C[r][i]) % P for i in range(WIDTH)]
        y = [(y[i] + ROUND_D[r][i]) % P for i in range(WIDTH)]
        x, y = linear_mix(x, y)

        columns = [flystel(x[i], y[i]) for i in range(WIDTH)]
        x = [column[0] for column in columns]
        y = [column[1] for column in columns]

    return linear_mix(x, y)


def compress(left, right):
    x, y = permutation(left, right)
    return [(x[i] + y[i] + left[i] + right[i]) % P for i in range(WIDTH)]


def subtree_root(leaves):
    assert len(leaves) in [1 << k for k in range(1, 9)]
    level = [list(leaf) for leaf in leaves]
    while len(level) > 1:
        level = [compress(level[2 * n], level[2 * n + 1]) for n in range(len(level) // 2)]
    return level[0]

# ======================================================================
# Digest words
# ======================================================================


def pack(elements):
    word = 0
    for i, element in enumerate(elements):
        word |= element << (31 * i)
    return word


def unpack(word):
    return [(word >> (31 * i)) & 0x7FFFFFFF for i in range(WIDTH)]


def read_input(word):
    elements = unpack(word)
    range_error = any(element >= P for element in elements)
    pad_error = (word >> 124) != 0
    elements = [element - P if element >= P else element for element in elements]
    return elements, range_error, pad_error


def compress_words(left, right):
    return pack(compress(unpack(left), unpack(right)))

# ======================================================================
# Lane program, one column in Montgomery form
# ======================================================================

# Operations j = 3..41 of the x^(1/7) chain
LANE_CHAIN = ("sq",) * 4 + ("mul_x3",) + (("sq",) * 3 + ("mul_x3",)) * 8 + ("sq", "mul_x")


def lane_program(x, y):
    results = []

    # first quadratic
    u = mont_mul(y, y)
    x = (x - G * u - G_INV_MONT) % P
    results.append(u)

    # x^2 and x^3
    acc = mont_mul(x, x)
    results.append(acc)
    acc = mont_mul(acc, x)
    cube = acc
    results.append(acc)

    # inverse power map
    for step in LANE_CHAIN:
        operand = {"sq": acc, "mul_x3": cube, "mul_x": x}[step]
        acc = mont_mul(acc, operand)
        results.append(acc)
    y = (y - acc) % P

    # second quadratic
    u = mont_mul(y, y)
    x = (x + G * u) % P
    results.append(u)

    return results, (x, y)

# ======================================================================
# Linear layer passes in Montgomery form
# ======================================================================


def round_pass(columns, r):
    x = [(columns[i][0] + to_mont(ROUND_C[r][i])) % P for i in range(WIDTH)]
    y = [(columns[i][1] + to_mont(ROUND_D[r][i])) % P for i in range(WIDTH)]
    x, y = linear_mix(x, y)
    return list(zip(x, y))


def first_pass(left, right):
    columns = [(to_mont(left[i]), to_mont(right[i])) for i in range(WIDTH)]
    return round_pass(columns, 0)


def middle_pass(columns, r):
    assert 1 <= r < ROUNDS
    return round_pass(columns, r)


def last_pass(columns, left, right):
    x, y = linear_mix([column[0] for column in columns], [column[1] for column in columns])
    return [(from_mont(x[i]) + from_mont(y[i]) + left[i] + right[i]) % P for i in range(WIDTH)]


def compress_montgomery(left, right):
    columns = first_pass(left, right)
    for r in range(ROUNDS):
        columns = [lane_program(x, y)[1] for x, y in columns]
        if r + 1 < ROUNDS:
            columns = middle_pass(columns, r + 1)
    return last_pass(columns, left, right)
