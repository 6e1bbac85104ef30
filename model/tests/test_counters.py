"""CYCLES and MACS of the register port, cycle by cycle (interface document,
sections 8.7 and 9.1): release 1.1 loads on a write and stops at all ones;
release 1.0 ignores writes and wraps."""

import pytest

from dsp_model import (
    ADDR_CYCLES, ADDR_MACS, COUNTER_MAX, MAC_MPY, RELEASE_1_0, RELEASE_1_1,
    Core, Counters, MODE_CNT_EN, counter_add, mac, nop,
)


def run_cycles(counters, count, cnt_en=True, products=0):
    for _ in range(count):
        counters.cycle(cnt_en=cnt_en, products=products)


def load(counters, address, word, cnt_en=False):
    counters.cycle(cnt_en=cnt_en, write=(address, word))


# write and read back, each counter, with and without CNT_EN

@pytest.mark.parametrize("address", [ADDR_CYCLES, ADDR_MACS])
@pytest.mark.parametrize("word", [0xA5A5_5A5A, 0x5A5A_A5A5, 0xFFFF_FFF8, 0x0000_0007, 0, COUNTER_MAX]
                         + [1 << bit for bit in range(32)])
def test_write_and_read_back(address, word):
    counters = Counters()
    load(counters, address, word)
    assert counters.read(address) == word
    run_cycles(counters, 5, cnt_en=False)
    assert counters.read(address) == word


def test_write_with_cnt_en_counts_on_after_the_write_cycle():
    counters = Counters()
    run_cycles(counters, 10)
    load(counters, ADDR_CYCLES, 0x1000, cnt_en=True)
    # the write's own cycle adds nothing
    assert counters.read(ADDR_CYCLES) == 0x1000
    run_cycles(counters, 7)
    assert counters.read(ADDR_CYCLES) == 0x1007


def test_write_leaves_the_other_counter():
    counters = Counters()
    load(counters, ADDR_CYCLES, 0x1234)
    load(counters, ADDR_MACS, 0x5678)
    assert (counters.read(ADDR_CYCLES), counters.read(ADDR_MACS)) == (0x1234, 0x5678)


def test_other_addresses_change_no_counter():
    counters = Counters()
    load(counters, ADDR_CYCLES, 0x1234)
    load(counters, ADDR_MACS, 0x5678)
    for address in (0x000, 0x001, 0x002, 0x005, 0x100, 0x205, 0x7FF):
        load(counters, address, COUNTER_MAX)
    assert (counters.read(ADDR_CYCLES), counters.read(ADDR_MACS)) == (0x1234, 0x5678)


# CYCLES stops at all ones and holds there

def test_cycles_from_fff0_stops_at_all_ones():
    counters = Counters()
    load(counters, ADDR_CYCLES, 0xFFFF_FFF0, cnt_en=True)
    run_cycles(counters, 14)
    assert counters.read(ADDR_CYCLES) == 0xFFFF_FFFE
    run_cycles(counters, 1)
    assert counters.read(ADDR_CYCLES) == COUNTER_MAX
    run_cycles(counters, 20)
    assert counters.read(ADDR_CYCLES) == COUNTER_MAX
    run_cycles(counters, 1000)
    assert counters.read(ADDR_CYCLES) == COUNTER_MAX


def test_cycles_stop_is_not_a_state():
    counters = Counters()
    load(counters, ADDR_CYCLES, COUNTER_MAX, cnt_en=True)
    run_cycles(counters, 3)
    load(counters, ADDR_CYCLES, 0, cnt_en=True)
    run_cycles(counters, 3)
    assert counters.read(ADDR_CYCLES) == 3


# MACS: the sum is taken on 33 bits and stops at all ones

def macs_after_one_cycle_of_products(start, products):
    counters = Counters()
    load(counters, ADDR_MACS, start, cnt_en=True)
    counters.cycle(cnt_en=True, products=products)
    # the products are added at the next edge
    assert counters.read(ADDR_MACS) == start
    counters.cycle(cnt_en=True)
    return counters.read(ADDR_MACS)


def test_macs_fffd_plus_four_stops_not_wraps():
    assert macs_after_one_cycle_of_products(0xFFFF_FFFD, 4) == COUNTER_MAX


def test_macs_fffb_plus_four_lands_exactly_on_all_ones():
    assert macs_after_one_cycle_of_products(0xFFFF_FFFB, 4) == COUNTER_MAX


def test_macs_fffc_plus_four_is_two_to_the_32():
    # 0xFFFF_FFFC + 4 = 2^32: only bit 32 of the sum is set
    assert macs_after_one_cycle_of_products(0xFFFF_FFFC, 4) == COUNTER_MAX


@pytest.mark.parametrize("below", range(0, 8))
@pytest.mark.parametrize("products", range(0, 5))
def test_macs_below_all_ones(below, products):
    start = COUNTER_MAX - below
    expect = min(start + products, COUNTER_MAX)
    assert macs_after_one_cycle_of_products(start, products) == expect


def test_macs_stop_is_not_a_state():
    assert macs_after_one_cycle_of_products(0xFFFF_FFFE, 4) == COUNTER_MAX
    assert macs_after_one_cycle_of_products(0, 4) == 4


# a write and a count in one cycle: the write wins

def test_cycles_write_in_a_counting_cycle_drops_that_count():
    counters = Counters()
    load(counters, ADDR_CYCLES, 100, cnt_en=True)
    assert counters.read(ADDR_CYCLES) == 100
    counters.cycle(cnt_en=True)
    assert counters.read(ADDR_CYCLES) == 101


@pytest.mark.parametrize("distance, expect", [
    (-3, 0x5000), (-2, 0x5000), (-1, 0x5000), (0, 0x5004), (1, 0x5004), (2, 0x5004)])
def test_macs_write_against_products(distance, expect):
    """Products made in cycle `distance` against a write performed in cycle
    0: those of the cycle before the write are added at the write's edge
    and lost; those of the write's own cycle are added to the word."""
    counters = Counters()
    load(counters, ADDR_MACS, 0x0100)
    for cycle in range(-5, 5):
        write = (ADDR_MACS, 0x5000) if cycle == 0 else None
        products = 4 if cycle == distance else 0
        counters.cycle(cnt_en=True, products=products, write=write)
    assert counters.read(ADDR_MACS) == expect


@pytest.mark.parametrize("distance, expect", [
    (-3, 0x0104), (-2, 0x0104), (-1, 0x0100), (0, 0x0100), (1, 0x0100)])
def test_macs_read_against_products(distance, expect):
    """A read in cycle 0 returns the value before that cycle's count: it sees
    the products of cycle -2 and earlier."""
    counters = Counters()
    load(counters, ADDR_MACS, 0x0100)
    seen = None
    for cycle in range(-5, 5):
        if cycle == 0:
            seen = counters.read(ADDR_MACS)
        products = 4 if cycle == distance else 0
        counters.cycle(cnt_en=True, products=products)
    assert seen == expect


def test_products_count_only_with_cnt_en_in_their_cycle():
    counters = Counters()
    counters.cycle(cnt_en=False, products=4)
    counters.cycle(cnt_en=True)
    assert counters.read(ADDR_MACS) == 0
    counters.cycle(cnt_en=True, products=4)
    counters.cycle(cnt_en=False)
    assert counters.read(ADDR_MACS) == 4


# reset

def test_reset_clears_both_and_wins_over_a_write():
    counters = Counters()
    load(counters, ADDR_CYCLES, 0x1234, cnt_en=True)
    counters.cycle(cnt_en=True, products=4)
    counters.cycle(reset=True, write=(ADDR_MACS, 0x5678))
    assert (counters.read(ADDR_CYCLES), counters.read(ADDR_MACS)) == (0, 0)
    # the products of the cycle before the reset are lost too
    counters.cycle(cnt_en=False)
    assert counters.read(ADDR_MACS) == 0


# release 1.0: writes ignored, both wrap

def test_release_1_0_ignores_writes_and_wraps():
    counters = Counters(release=RELEASE_1_0)
    load(counters, ADDR_CYCLES, 0x1234, cnt_en=True)
    load(counters, ADDR_MACS, 0x5678, cnt_en=True)
    assert (counters.read(ADDR_CYCLES), counters.read(ADDR_MACS)) == (2, 0)
    counters.cycles = 0xFFFF_FFFF
    counters.macs = 0xFFFF_FFFD
    counters.cycle(cnt_en=True, products=4)
    counters.cycle(cnt_en=True)
    assert (counters.read(ADDR_CYCLES), counters.read(ADDR_MACS)) == (1, 1)


@pytest.mark.parametrize("release, expect", [(RELEASE_1_0, 1), (RELEASE_1_1, COUNTER_MAX)])
def test_counter_add(release, expect):
    assert counter_add(0xFFFF_FFFD, 4, release) == expect


def test_unknown_release_is_refused():
    with pytest.raises(ValueError):
        Counters(release="2.0")
    with pytest.raises(ValueError):
        Core(release="2.0")


# the bundle-level MACS of a run stops too

@pytest.mark.parametrize("release, expect", [(RELEASE_1_0, 1), (RELEASE_1_1, COUNTER_MAX)])
def test_run_macs_stops_or_wraps(release, expect):
    core = Core(release=release)
    core.rf[0][1] = 0x0001_0001
    core.rf[1][1] = 0x0001_0001
    core.write_mode(MODE_CNT_EN)
    core.macs = 0xFFFF_FFFD
    result = core.run([(mac(MAC_MPY, 1, 1), mac(MAC_MPY, 1, 1)), (nop(), nop())])
    assert result.macs == expect


def test_run_macs_write():
    core = Core()
    core.write_macs(0x1_2345_6789)
    assert core.macs == 0x2345_6789
    old = Core(release=RELEASE_1_0)
    old.write_macs(5)
    assert old.macs == 0
