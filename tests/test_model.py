# ----------------------------------------------------------------------
# test_model.py    Checks of the reference model and its generators
# ----------------------------------------------------------------------

import hashlib
import itertools
import random
import re
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
MODEL = REPOSITORY / "model"
CASES = REPOSITORY / "tests" / "cases"
CONSTANTS_SV = REPOSITORY / "rtl" / "mhe_round_constants.sv"
sys.path.insert(0, str(MODEL))

import gen_constants  # noqa: E402
import gen_vectors  # noqa: E402
import mhe_model as model  # noqa: E402

P = model.P


@pytest.fixture
def rng():
    return random.Random(7)


def random_digest(rng):
    return [rng.randrange(P) for _ in range(model.WIDTH)]


def run_script(*arguments):
    return subprocess.run([sys.executable, *map(str, arguments)], capture_output=True, text=True)

# ======================================================================
# Field and Montgomery arithmetic
# ======================================================================


def test_field_constants():
    assert P == 15 * 2**27 + 1
    assert model.G * model.G_INV % P == 1
    assert all(pow(model.G, (P - 1) // q, P) != 1 for q in (2, 3, 5))
    assert model.P_NEG_INV * P % 2**32 == 2**32 - 1
    assert model.R_MOD_P == 2**32 % P
    assert model.R_INV * 2**32 % P == 1
    assert model.R_INV == 2**30 - 2**27 + 2**22
    assert model.G_INV_MONT == model.G_INV * 2**32 % P


def test_montgomery_round_trip(rng):
    values = [0, 1, 2, P - 2, P - 1, 2**30, 2**31 - 1 - P] + [rng.randrange(P) for _ in range(2000)]
    for a in values:
        assert model.to_mont(a) == a * 2**32 % P
        assert model.from_mont(a) == a * pow(2, -32, P) % P
        assert model.from_mont(model.to_mont(a)) == a


def test_mont_mul(rng):
    r_inv = pow(2, -32, P)
    edges = [0, 1, P - 1, P - 2, 2**30]
    pairs = [(a, b) for a in edges for b in edges]
    pairs += [(rng.randrange(P), rng.randrange(P)) for _ in range(5000)]
    for a, b in pairs:
        t = a * b
        m = ((t & model.MASK32) * model.P_NEG_INV) & model.MASK32
        assert (t + m * P) % 2**32 == 0
        assert model.mont_reduce(t) < 2 * P
        assert model.mont_mul(a, b) == a * b * r_inv % P

# ======================================================================
# Permutation parts
# ======================================================================


def test_inverse_power_map(rng):
    assert 7 * model.INV_EXP % (P - 1) == 1
    for x in [0, 1, P - 1] + [rng.randrange(P) for _ in range(500)]:
        assert pow(pow(x, 7, P), model.INV_EXP, P) == x
        assert pow(pow(x, model.INV_EXP, P), 7, P) == x


def determinant(rows):
    if len(rows) == 1:
        return rows[0][0]
    total = 0
    for column in range(len(rows)):
        minor = [row[:column] + row[column + 1:] for row in rows[1:]]
        total += (-1) ** column * rows[0][column] * determinant(minor)
    return total


def test_matrix_is_mds():
    size = model.WIDTH
    for k in range(1, size + 1):
        for rows in itertools.combinations(range(size), k):
            for columns in itertools.combinations(range(size), k):
                minor = [[model.MATRIX[i][j] for j in columns] for i in rows]
                assert determinant(minor) % P != 0


def matrix_inverse(matrix):
    size = len(matrix)
    work = [list(row) + [int(i == j) for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = next(i for i in range(column, size) if work[i][column] % P)
        work[column], work[pivot] = work[pivot], work[column]
        scale = pow(work[column][column], -1, P)
        work[column] = [value * scale % P for value in work[column]]
        for i in range(size):
            if i != column and work[i][column]:
                factor = work[i][column]
                work[i] = [(a - factor * b) % P for a, b in zip(work[i], work[column])]
    return [row[size:] for row in work]


MATRIX_INV = matrix_inverse(model.MATRIX)


def apply(matrix, vector):
    return [sum(matrix[i][j] * vector[j] for j in range(len(vector))) % P for i in range(len(vector))]


def linear_mix_inverse(x, y):
    x = [(x[i] - y[i]) % P for i in range(model.WIDTH)]
    y = [(y[i] - x[i]) % P for i in range(model.WIDTH)]
    x = apply(MATRIX_INV, x)
    y = apply(MATRIX_INV, y)
    return x, y[-1:] + y[:-1]


def flystel_inverse(x, y):
    x = (x - model.G * y * y) % P
    y = (y + pow(x, model.INV_EXP, P)) % P
    x = (x + model.G * y * y + model.G_INV) % P
    return x, y


def permutation_inverse(x, y):
    x, y = linear_mix_inverse(x, y)
    for r in reversed(range(model.ROUNDS)):
        columns = [flystel_inverse(x[i], y[i]) for i in range(model.WIDTH)]
        x = [column[0] for column in columns]
        y = [column[1] for column in columns]
        x, y = linear_mix_inverse(x, y)
        x = [(x[i] - model.ROUND_C[r][i]) % P for i in range(model.WIDTH)]
        y = [(y[i] - model.ROUND_D[r][i]) % P for i in range(model.WIDTH)]
    return x, y


def test_matrix_inverse():
    identity = [[int(i == j) for j in range(4)] for i in range(4)]
    product = [[sum(model.MATRIX[i][k] * MATRIX_INV[k][j] for k in range(4)) % P for j in range(4)] for i in range(4)]
    assert product == identity


def test_flystel_invertible(rng):
    for _ in range(300):
        x = rng.randrange(P)
        y = rng.randrange(P)
        assert flystel_inverse(*model.flystel(x, y)) == (x, y)


def test_permutation_invertible(rng):
    cases = [([0] * 4, [0] * 4), ([P - 1] * 4, [P - 1] * 4)]
    cases += [(random_digest(rng), random_digest(rng)) for _ in range(20)]
    for x, y in cases:
        assert permutation_inverse(*model.permutation(x, y)) == (x, y)

# ======================================================================
# Round constants
# ======================================================================


def test_round_constants():
    stream = hashlib.shake_128(b"Corregidor-MHE round constants").digest(1024)
    words = [int.from_bytes(stream[i:i + 4], "little") & 0x7FFFFFFF for i in range(0, len(stream), 4)]
    accepted = [word for word in words if word < P][:112]

    values = []
    for r in range(model.ROUNDS):
        values += model.ROUND_C[r] + model.ROUND_D[r]
    assert len(values) == 112
    assert all(0 <= value < P for value in values)
    assert values == accepted
    assert model.round_constants() == (model.ROUND_C, model.ROUND_D)


def test_constant_package_values():
    text = CONSTANTS_SV.read_text()
    for name, table in (("C_MONT", model.ROUND_C), ("D_MONT", model.ROUND_D)):
        body = re.search(name + r" \[0:13\]\[0:3\] = '\{(.*?)\n  \};", text, re.S).group(1)
        found = [int(value, 16) for value in re.findall(r"31'h([0-9a-f]{8})", body)]
        assert found == [value * 2**32 % P for row in table for value in row]
    g_inv = re.search(r"G_INV_MONT = 31'h([0-9a-f]{8});", text).group(1)
    assert int(g_inv, 16) == 398323580

# ======================================================================
# Digest words and input rule
# ======================================================================


def test_pack_and_input_rule(rng):
    for _ in range(200):
        elements = random_digest(rng)
        word = model.pack(elements)
        assert word >> 124 == 0
        assert model.unpack(word) == elements
        assert model.read_input(word) == (elements, False, False)

    assert model.pack([1, 0, 0, 0]) == 1
    assert model.pack([0, 1, 0, 0]) == 1 << 31
    assert model.pack([0, 0, 0, 1]) == 1 << 93

    high = model.pack([P, 2**31 - 1, 5, P - 1])
    assert model.read_input(high) == ([0, 2**31 - 1 - P, 5, P - 1], True, False)
    padded = model.pack([3, 4, 5, 6]) | (0xA << 124)
    assert model.read_input(padded) == ([3, 4, 5, 6], False, True)

# ======================================================================
# Lane program and linear passes
# ======================================================================


def test_chain_exponent():
    exponent = 3
    for step in model.LANE_CHAIN:
        exponent = {"sq": 2 * exponent, "mul_x3": exponent + 3, "mul_x": exponent + 1}[step]
    assert exponent == model.INV_EXP
    assert model.LANE_CHAIN.count("sq") == 29
    assert len(model.LANE_CHAIN) - model.LANE_CHAIN.count("sq") == 10


def test_lane_program_matches_flystel(rng):
    columns = [(0, 0), (P - 1, P - 1)] + [(rng.randrange(P), rng.randrange(P)) for _ in range(300)]
    for x, y in columns:
        results, (x_out, y_out) = model.lane_program(model.to_mont(x), model.to_mont(y))
        assert len(results) == 43
        assert all(0 <= value < P for value in results)
        assert (model.from_mont(x_out), model.from_mont(y_out)) == model.flystel(x, y)

        x_mid = (x - model.G * y * y - model.G_INV) % P
        assert model.from_mont(results[0]) == y * y % P
        assert model.from_mont(results[2]) == pow(x_mid, 3, P)
        assert model.from_mont(results[41]) == pow(x_mid, model.INV_EXP, P)


def test_passes_compose_to_compression(rng):
    cases = [([0] * 4, [0] * 4), ([P - 1] * 4, [0] * 4)]
    cases += [(random_digest(rng), random_digest(rng)) for _ in range(10)]
    for left, right in cases:
        columns = model.first_pass(left, right)
        for r in range(model.ROUNDS):
            columns = [model.lane_program(x, y)[1] for x, y in columns]
            if r + 1 < model.ROUNDS:
                columns = model.middle_pass(columns, r + 1)
        assert model.last_pass(columns, left, right) == model.compress(left, right)
        assert model.compress_montgomery(left, right) == model.compress(left, right)


def test_subtree_root_small():
    leaves = [[(1000 * i + j) % P for j in range(4)] for i in range(4)]
    expected = model.compress(model.compress(leaves[0], leaves[1]), model.compress(leaves[2], leaves[3]))
    assert model.subtree_root(leaves) == expected

# ======================================================================
# Generated files
# ======================================================================


def test_committed_files_are_current():
    result = run_script(MODEL / "gen_constants.py", "--check")
    assert result.returncode == 0, result.stderr
    result = run_script(MODEL / "gen_vectors.py", "--check")
    assert result.returncode == 0, result.stderr


def test_check_rejects_edited_files(tmp_path):
    edited = tmp_path / "mhe_round_constants.sv"
    edited.write_text(CONSTANTS_SV.read_text().replace("31'h", "31'H", 1))
    result = run_script(MODEL / "gen_constants.py", "--check", "--output", edited)
    assert result.returncode == 1

    for name in ("compress_kat.txt", "tree_kat.txt"):
        (tmp_path / name).write_text((CASES / name).read_text())
    lines = (tmp_path / "tree_kat.txt").read_text().splitlines()
    lines[-1] = lines[-1][:-1] + ("0" if lines[-1][-1] != "0" else "1")
    (tmp_path / "tree_kat.txt").write_text("\n".join(lines) + "\n")
    result = run_script(MODEL / "gen_vectors.py", "--check", "--cases", tmp_path)
    assert result.returncode == 1
    assert "tree_kat.txt" in result.stderr


def test_wrong_constant_is_detected(monkeypatch):
    assert gen_vectors.stale_files(CASES) == []
    assert gen_constants.render() == CONSTANTS_SV.read_text()

    planted = [list(row) for row in model.ROUND_C]
    planted[9][2] = (planted[9][2] + 1) % P
    monkeypatch.setattr(model, "ROUND_C", planted)

    assert gen_vectors.stale_files(CASES) == ["compress_kat.txt", "tree_kat.txt"]
    assert gen_constants.render() != CONSTANTS_SV.read_text()

    lines = (CASES / "compress_kat.txt").read_text().splitlines()[1:]
    mismatches = 0
    for line in lines:
        left, right, parent = (model.unpack(int(field, 16)) for field in line.split())
        mismatches += model.compress(left, right) != parent
    assert mismatches == len(lines)
