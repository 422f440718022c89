import itertools
import random

import pytest

import frx_model as fm


def test_field_tables():
    assert fm.gf_alpha(0) == 1
    assert fm.gf_alpha(8) == 0x1D
    assert fm.gf_alpha(255) == 1
    assert sorted(fm.gf_alpha(n) for n in range(255)) == list(range(1, 256))


def test_multiply_matches_shift_and_add():
    def slow(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            b >>= 1
            a <<= 1
            if a & 0x100:
                a ^= fm.FIELD_POLY
        return product

    rng = random.Random(1)
    for _ in range(2000):
        a, b = rng.randrange(256), rng.randrange(256)
        assert fm.gf_mul(a, b) == slow(a, b)


def test_inverse():
    for a in range(1, 256):
        assert fm.gf_mul(a, fm.gf_inv(a)) == 1
    with pytest.raises(ZeroDivisionError):
        fm.gf_inv(0)


def test_generator_roots():
    for j in range(4):
        value = 0
        for degree, coef in enumerate(fm.GENERATOR):
            value ^= fm.gf_mul(coef, fm.gf_alpha(j * degree))
        assert value == 0
    assert fm.GENERATOR[-1] == 1 and len(fm.GENERATOR) == 5


def test_codewords_have_zero_syndromes():
    rng = random.Random(2)
    for _ in range(200):
        symbols = fm.encode_column([rng.randrange(256) for _ in range(6)])
        assert fm.syndromes(symbols) == [0, 0, 0, 0]


# worked case

WORKED_DATA = [0x11, 0x22, 0x33, 0x44, 0x55, 0x66]


def test_worked_case_parity():
    assert fm.encode_column(WORKED_DATA)[6:] == [0xD4, 0xE9, 0xFA, 0xB0]


def test_worked_case_locator_and_evaluator():
    symbols = fm.encode_column(WORKED_DATA)
    erased = [p in (1, 4, 7) for p in range(fm.PLANES)]
    locator = fm.Locator(erased)
    assert not locator.lost
    assert locator.lam[:4] == [0x01, 0x39, 0x73, 0x26]
    received = [0 if erased[p] else symbols[p] for p in range(fm.PLANES)]
    assert locator.evaluator(fm.syndromes(received)) == [0x9E, 0x69, 0x3E, 0x00]
    assert locator.data_planes == [1, 4]
    units = [fm.gf_mul_sum(locator.evaluator(fm.syndromes(received)), c) for c in locator.coef]
    assert units == [0x22, 0x55]
    assert locator.rebuild(symbols) == WORKED_DATA


# every erasure pattern

def patterns(low, high):
    for size in range(low, high + 1):
        yield from itertools.combinations(range(fm.PLANES), size)


def test_pattern_count():
    assert sum(1 for _ in patterns(1, 4)) == 385


def test_every_pattern_of_up_to_four_round_trips():
    rng = random.Random(3)
    columns = [fm.encode_column([rng.randrange(256) for _ in range(6)]) for _ in range(8)]
    columns.append(fm.encode_column([0] * 6))
    columns.append(fm.encode_column([0xFF] * 6))
    for pattern in patterns(0, 4):
        erased = [p in pattern for p in range(fm.PLANES)]
        locator = fm.Locator(erased)
        assert not locator.lost
        for symbols in columns:
            damaged = [rng.randrange(256) if erased[p] else symbols[p] for p in range(fm.PLANES)]
            assert locator.rebuild(damaged) == symbols[:6], pattern


def test_five_or_more_erasures_are_lost():
    for pattern in patterns(5, 10):
        locator = fm.Locator([p in pattern for p in range(fm.PLANES)])
        assert locator.lost
        assert locator.rebuild([0x5A] * fm.PLANES) == [0] * 6


@pytest.mark.parametrize("units", [2, 3, 4])
def test_lost_rule_follows_forney_units(units):
    rng = random.Random(units)
    symbols = fm.encode_column([rng.randrange(256) for _ in range(6)])
    for pattern in patterns(1, 4):
        locator = fm.Locator([p in pattern for p in range(fm.PLANES)], units)
        data_erased = sum(p < 6 for p in pattern)
        assert locator.lost == (data_erased > units)
        if not locator.lost:
            assert locator.rebuild(symbols) == symbols[:6]
            assert len(locator.coef) == data_erased


def test_units_go_to_erased_data_planes_in_plane_order():
    locator = fm.Locator([p in (5, 0, 8, 3) for p in range(fm.PLANES)])
    assert locator.data_planes == [0, 3, 5]
