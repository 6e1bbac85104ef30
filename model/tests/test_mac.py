import itertools

import pytest

from dsp_model import (
    MAC_MAC, MAC_MPY, MAC_MSU, Core, IllegalProgram, combine, extract, mac, nop,
)

MINUS_ONE_BOTH = 0x8000_8000


def mac_pair(core, bundles):
    return core.run([(bundle, nop()) for bundle in bundles])


# -1 x -1 into every ordered pair of accumulators

@pytest.mark.parametrize("acc0, acc1", list(itertools.permutations(range(4), 2)))
def test_minus_one_squared_both_halves(acc0, acc1):
    core = Core()
    core.rf[0][1] = MINUS_ONE_BOTH
    result = mac_pair(core, [
        mac(MAC_MPY, 1, 1, acc0=acc0, acc1=acc1),
        extract(2, acc0=acc0, acc1=acc1),
    ])
    assert result.acc[0][acc0] == 0x00_8000_0000
    assert result.acc[0][acc1] == 0x00_8000_0000
    assert result.rf[0][2] == 0x7FFF_7FFF
    assert result.sat == [True, False]


@pytest.mark.parametrize("acc", range(4))
def test_minus_one_squared_low_half_only(acc):
    other = (acc + 1) % 4
    core = Core()
    core.rf[0][1] = 0x0000_8000
    result = mac_pair(core, [
        mac(MAC_MPY, 1, 1, acc0=acc, acc1=other),
        extract(2, acc0=acc, acc1=other),
    ])
    assert result.acc[0][acc] == 0x00_8000_0000
    assert result.acc[0][other] == 0
    assert result.rf[0][2] == 0x0000_7FFF
    assert result.sat[0] is True


@pytest.mark.parametrize("acc", range(4))
def test_minus_one_squared_high_half_only(acc):
    other = (acc + 3) % 4
    core = Core()
    core.rf[0][1] = 0x8000_0000
    result = mac_pair(core, [
        mac(MAC_MPY, 1, 1, acc0=other, acc1=acc),
        extract(2, acc0=other, acc1=acc),
    ])
    assert result.acc[0][acc] == 0x00_8000_0000
    assert result.acc[0][other] == 0
    assert result.rf[0][2] == 0x7FFF_0000


def test_minus_one_squared_in_cluster_one():
    core = Core()
    core.rf[1][5] = MINUS_ONE_BOTH
    result = core.run([
        (nop(), mac(MAC_MPY, 5, 5, acc0=3, acc1=2)),
        (nop(), extract(6, acc0=3, acc1=2)),
    ])
    assert result.acc[1][2] == 0x00_8000_0000
    assert result.acc[1][3] == 0x00_8000_0000
    assert result.rf[1][6] == 0x7FFF_7FFF
    assert result.sat == [False, True]


def test_integer_mode_product():
    core = Core()
    core.write_mode(0)
    core.rf[0][1] = MINUS_ONE_BOTH
    result = mac_pair(core, [mac(MAC_MPY, 1, 1, ext=True, dst=2)])
    assert result.acc[0][0] == 0x00_4000_0000
    assert result.rf[0][2] == 0x4000_4000
    assert result.sat[0] is False


def test_straight_and_cross_products():
    # a = {-1.0, 0.5}, b = {0.25, -1.0}
    core = Core()
    core.rf[0][1] = 0x8000_4000
    core.rf[0][2] = 0x2000_8000
    result = mac_pair(core, [
        mac(MAC_MPY, 1, 2, acc0=0, acc1=1),
        mac(MAC_MPY, 1, 2, acc0=2, acc1=3, cross=True),
    ])
    assert result.acc[0] == [0xFF_C000_0000, 0xFF_E000_0000,
                             0x00_1000_0000, 0x00_8000_0000]


def test_accumulate_and_subtract():
    core = Core()
    core.rf[0][1] = 0x4000_4000
    core.rf[0][2] = 0x2000_C000
    result = mac_pair(core, [
        mac(MAC_MPY, 1, 1, acc0=0, acc1=1),
        mac(MAC_MAC, 1, 2, acc0=0, acc1=1),
        mac(MAC_MSU, 1, 1, acc0=1, acc1=0),
    ])
    # 0.25 + 0.5 x -0.5 - 0.25 = -0.25 and 0.25 + 0.125 - 0.25 = 0.125
    assert result.acc[0][0] == 0xFF_E000_0000
    assert result.acc[0][1] == 0x00_1000_0000
    assert result.sat[0] is False


# 40-bit accumulate at both ends

def test_accumulate_saturates_high():
    core = Core()
    core.rf[0][1] = MINUS_ONE_BOTH
    core.acc[0][0] = 0x7F_8000_0000
    core.acc[0][1] = 0x7F_7FFF_FFFF
    result = mac_pair(core, [mac(MAC_MAC, 1, 1, acc0=0, acc1=1)])
    assert result.acc[0][0] == 0x7F_FFFF_FFFF
    assert result.acc[0][1] == 0x7F_FFFF_FFFF
    assert result.sat[0] is True


def test_accumulate_reaches_high_limit_without_flag():
    core = Core()
    core.rf[0][1] = MINUS_ONE_BOTH
    core.acc[0][0] = 0x7F_7FFF_FFFF
    core.acc[0][1] = 0x00_0000_0000
    result = mac_pair(core, [mac(MAC_MAC, 1, 1, acc0=0, acc1=1)])
    assert result.acc[0][0] == 0x7F_FFFF_FFFF
    assert result.sat[0] is False


def test_subtract_saturates_low():
    core = Core()
    core.rf[0][1] = MINUS_ONE_BOTH
    core.acc[0][2] = 0x80_7FFF_FFFF
    core.acc[0][3] = 0x80_8000_0000
    result = mac_pair(core, [mac(MAC_MSU, 1, 1, acc0=2, acc1=3)])
    assert result.acc[0][2] == 0x80_0000_0000
    assert result.acc[0][3] == 0x80_0000_0000
    assert result.sat[0] is True


def test_subtract_reaches_low_limit_without_flag():
    core = Core()
    core.rf[0][1] = MINUS_ONE_BOTH
    core.acc[0][2] = 0x80_8000_0000
    core.acc[0][3] = 0x00_0000_0000
    result = mac_pair(core, [mac(MAC_MSU, 1, 1, acc0=2, acc1=3)])
    assert result.acc[0][2] == 0x80_0000_0000
    assert result.acc[0][3] == 0xFF_8000_0000
    assert result.sat[0] is False


def test_accumulate_saturates_low_with_negative_product():
    # 1.0 x -1.0 is not representable; 0x7FFF x 0x8000 = -0x3FFF_8000 in q30
    core = Core()
    core.rf[0][1] = 0x7FFF_7FFF
    core.rf[0][2] = 0x8000_8000
    core.acc[0][0] = 0x80_0000_0001
    core.acc[0][1] = 0x80_7FFF_0000
    result = mac_pair(core, [mac(MAC_MAC, 1, 2, acc0=0, acc1=1)])
    assert result.acc[0][0] == 0x80_0000_0000
    assert result.acc[0][1] == 0x80_0000_0000
    assert result.sat[0] is True


# extract: round half to even, then saturate

@pytest.mark.parametrize("acc, value, flag", [
    (0x00_0000_8000, 0x0000, False),
    (0x00_0001_8000, 0x0002, False),
    (0x00_0002_8000, 0x0002, False),
    (0x00_0003_8000, 0x0004, False),
    (0x00_0000_8001, 0x0001, False),
    (0x00_0001_7FFF, 0x0001, False),
    (0xFF_FFFF_8000, 0x0000, False),
    (0xFF_FFFE_8000, 0xFFFE, False),
    (0xFF_FFFD_8000, 0xFFFE, False),
    (0xFF_FFFC_8000, 0xFFFC, False),
    (0xFF_FFFF_7FFF, 0xFFFF, False),
    (0xFF_FFFE_8001, 0xFFFF, False),
])
def test_rounding(acc, value, flag):
    core = Core()
    core.acc[0][0] = acc
    core.acc[0][1] = 0
    result = mac_pair(core, [extract(2, acc0=0, acc1=1)])
    assert result.rf[0][2] == value
    assert result.sat[0] is flag


@pytest.mark.parametrize("acc, value, flag", [
    (0x00_7FFF_7FFF, 0x7FFF, False),
    (0x00_7FFE_8000, 0x7FFE, False),
    (0x00_7FFF_8000, 0x7FFF, True),
    (0x7F_FFFF_FFFF, 0x7FFF, True),
    (0xFF_8000_0000, 0x8000, False),
    (0xFF_7FFF_8000, 0x8000, False),
    (0xFF_7FFF_7FFF, 0x8000, True),
    (0xFF_7FFE_8000, 0x8000, True),
    (0x80_0000_0000, 0x8000, True),
])
def test_extract_limits(acc, value, flag):
    core = Core()
    core.acc[0][1] = acc
    core.acc[0][2] = 0
    result = mac_pair(core, [extract(2, acc0=2, acc1=1)])
    assert result.rf[0][2] == value << 16
    assert result.sat[0] is flag


def test_extract_sees_own_bundle_and_shifter_wins():
    from dsp_model import SHF_LSL, shf
    core = Core()
    core.rf[0][1] = 0x4000_4000
    core.rf[0][2] = 0x0001_0000
    result = mac_pair(core, [
        combine(mac(MAC_MPY, 1, 1, acc0=0, acc1=1, ext=True, dst=3),
                shf(SHF_LSL, 1, 2, amount=8, dst_acc=True)),
    ])
    # the mac writes 0.25 to a0 and a1, the shifter 0x100_0000 to a1
    assert result.acc[0][0] == 0x00_2000_0000
    assert result.acc[0][1] == 0x00_0100_0000
    assert result.rf[0][3] == 0x0100_2000


def test_macs_counter():
    core = Core()
    core.rf[0][1] = 0x0001_0001
    core.rf[1][1] = 0x0001_0001
    core.write_mode(0b11)
    result = core.run([
        (mac(MAC_MPY, 1, 1), mac(MAC_MPY, 1, 1)),
        (mac(MAC_MAC, 1, 1), extract(2)),
    ])
    assert result.macs == 6
    core.write_mode(0b01)
    result = core.run([(mac(MAC_MAC, 1, 1), nop())])
    assert result.macs == 6


def test_dual_mac_on_one_accumulator_is_illegal():
    core = Core()
    core.rf[0][1] = 0x0001_0001
    with pytest.raises(IllegalProgram):
        mac_pair(core, [mac(MAC_MPY, 1, 1, acc0=2, acc1=2)])


def test_extract_of_one_accumulator_twice_is_legal():
    core = Core()
    core.acc[0][2] = 0x00_1234_0000
    result = mac_pair(core, [extract(4, acc0=2, acc1=2)])
    assert result.rf[0][4] == 0x1234_1234
