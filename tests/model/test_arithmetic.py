# Solver lane arithmetic

import itertools
import random

import pytest

from vertex_selector_model import K_M, Cluster, Config, candidate_word, decode_candidate, solve

CORNER_POSITIONS = (-1024, 1023)
CORNER_ENERGIES = (0, 16383)
WIDEST = Config(q_min=0, q_max=(1 << 30) - 1, k_pt=(1 << 20) - 1)

# Name, signed, width
TABLE = [
    ("dx", True, 12),
    ("dy", True, 12),
    ("d", False, 23),
    ("p", False, 28),
    ("q", False, 30),
    ("sx", True, 26),
    ("sy", True, 26),
    ("s", False, 32),
    ("t", False, 34),
    ("z2", False, 30),
    ("v", False, 15),
]


def corner_results():
    corners = [
        Cluster(x, y, energy, 0)
        for x, y, energy in itertools.product(CORNER_POSITIONS, CORNER_POSITIONS, CORNER_ENERGIES)
    ]
    return [solve(a, b, WIDEST) for a, b in itertools.product(corners, repeat=2)]


@pytest.mark.parametrize("name, is_signed, width", TABLE)
def test_table_width_is_needed_and_enough(name, is_signed, width):
    # Every quantity is bilinear or monotonic in the inputs, so its extremes lie on the corners
    values = [getattr(result, name) for result in corner_results()]
    if is_signed:
        magnitude = max(abs(value) for value in values)
        assert magnitude < 1 << (width - 1)
        assert magnitude.bit_length() == width - 1
    else:
        assert min(values) >= 0
        assert max(values) < 1 << width
        assert max(values).bit_length() == width


def test_random_pairs_stay_in_range():
    rng = random.Random(5)
    for _ in range(20000):
        a = Cluster(rng.randint(-1024, 1023), rng.randint(-1024, 1023), rng.randint(0, 16383), 0)
        b = Cluster(rng.randint(-1024, 1023), rng.randint(-1024, 1023), rng.randint(0, 16383), 0)
        result = solve(a, b, WIDEST)
        assert 0 <= result.q < 1 << 30
        assert 0 <= result.s < 1 << 32
        assert 0 <= result.t < 1 << 34
        assert result.v * result.v <= result.z2 < (result.v + 1) ** 2


def test_mass_constant():
    assert K_M == 48280
    assert K_M == round(7367.016 / 10**4 * 2**16)


def test_geometry_example():
    result = solve(Cluster(100, 0, 2500, 0), Cluster(-100, 0, 2500, 0), Config())
    assert (result.dx, result.dy) == (200, 0)
    assert result.d == 40000
    assert result.p == 6250000
    assert result.q == 119209
    assert result.z2 == 87820
    assert result.v == 296
    assert (result.sx, result.sy, result.s) == (0, 0, 0)
    assert result.t == 476836
    assert result.passed


def test_floor_shifts_by_hand():
    # dx 91, dy 3, energies 2611 and 2500, positions chosen so that S equals T exactly
    result = solve(Cluster(90, 3, 2611, 0), Cluster(-1, 0, 2500, 0), Config())
    assert result.d == 91 * 91 + 3 * 3 == 8290
    assert result.q == 8290 * 6527500 // 2**21 == 25803
    assert result.sx == 2611 * 90 - 2500 == 232490
    assert result.s == 232490**2 // 2**19 + 7833**2 // 2**19 == 103212
    assert result.t == 0x40000 * 25803 // 2**16 == 103212
    assert result.passed


def test_pass_window_edges():
    a = Cluster(100, 0, 2500, 0)
    b = Cluster(-100, 0, 2500, 0)
    assert solve(a, b, Config(q_min=119209, q_max=119209)).passed
    assert not solve(a, b, Config(q_min=119210)).passed
    assert not solve(a, b, Config(q_max=119208)).passed

    # S above T fails even with Q inside its window
    same_side = solve(Cluster(300, 0, 2500, 0), Cluster(100, 0, 2500, 0), Config())
    assert same_side.q == 119209
    assert same_side.s == 1907348 > same_side.t == 476836
    assert not same_side.passed


def test_candidate_word_fields():
    assert candidate_word(296, 1, 0, 0x2A, 119209) == 0x0001_D1A9_2A10_0128
    assert candidate_word((1 << 15) - 1, 15, 14, 0xFF, (1 << 30) - 1) == 0x3FFF_FFFF_FFFE_7FFF
    assert decode_candidate(0x0001_D1A9_2A10_0128) == {
        "vertex": 296, "index_b": 0, "index_a": 1, "tag": 0x2A, "q": 119209,
    }
