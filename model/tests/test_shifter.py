import pytest

from dsp_model import (
    MAC_MAC, SHF_ASR, SHF_LSL, SHF_LSR, SHF_NORM, Core, combine, mac, nop, shf,
)


def shift_register(op, value, amount=0):
    core = Core()
    core.rf[0][1] = value
    result = core.run([(shf(op, 2, 1, amount=amount), nop())])
    return result.rf[0][2]


def shift_accumulator(op, value, amount=0):
    core = Core()
    core.acc[0][1] = value
    result = core.run([(shf(op, 2, 1, amount=amount, src_acc=True, dst_acc=True), nop())])
    return result.acc[0][2]


# normalize count

@pytest.mark.parametrize("value, count", [
    (0x00_0000_0000, 39),
    (0xFF_FFFF_FFFF, 39),
    (0x40_0000_0000, 0),
    (0x20_0000_0000, 1),
    (0x00_8000_0000, 7),
    (0x00_0000_0002, 37),
    (0x00_0000_0001, 38),
    (0x80_0000_0000, 0),
    (0xC0_0000_0000, 1),
    (0xFF_8000_0000, 8),
    (0xFF_FFFF_FFFE, 38),
    (0x3F_FFFF_FFFF, 1),
])
def test_normalize_accumulator(value, count):
    assert shift_accumulator(SHF_NORM, value, amount=17) == count


@pytest.mark.parametrize("value, count", [
    (0x0000_0000, 39),
    (0xFFFF_FFFF, 39),
    (0x0000_0001, 38),
    (0x4000_0000, 8),
    (0x8000_0000, 8),
    (0x0001_0000, 22),
    (0xFFFF_0000, 23),
])
def test_normalize_register(value, count):
    # the register is sign-extended to 40 bits before counting
    assert shift_register(SHF_NORM, value) == count


# shifts of a register

@pytest.mark.parametrize("op, value, amount, expected", [
    (SHF_LSL, 0x8000_0001, 0, 0x8000_0001),
    (SHF_LSL, 0x8000_0001, 1, 0x0000_0002),
    (SHF_LSL, 0x0000_0001, 31, 0x8000_0000),
    (SHF_LSL, 0x0000_0001, 39, 0x0000_0000),
    (SHF_LSL, 0xFFFF_FFFF, 40, 0x0000_0000),
    (SHF_ASR, 0x8000_0000, 4, 0xF800_0000),
    (SHF_ASR, 0x7000_0000, 4, 0x0700_0000),
    (SHF_ASR, 0x8000_0000, 40, 0xFFFF_FFFF),
    (SHF_ASR, 0x8000_0000, 63, 0xFFFF_FFFF),
    (SHF_ASR, 0x7FFF_FFFF, 63, 0x0000_0000),
    (SHF_LSR, 0x8000_0000, 4, 0x0800_0000),
    (SHF_LSR, 0xFFFF_FFFF, 31, 0x0000_0001),
    (SHF_LSR, 0xFFFF_FFFF, 32, 0x0000_0000),
])
def test_shift_register(op, value, amount, expected):
    assert shift_register(op, value, amount) == expected


# shifts of an accumulator, 40 bits whole

@pytest.mark.parametrize("op, value, amount, expected", [
    (SHF_LSL, 0x00_8000_0001, 8, 0x80_0000_0100),
    (SHF_LSL, 0x00_0000_0001, 39, 0x80_0000_0000),
    (SHF_LSL, 0x00_0000_0001, 40, 0x00_0000_0000),
    (SHF_ASR, 0x80_0000_0000, 8, 0xFF_8000_0000),
    (SHF_ASR, 0x80_0000_0000, 39, 0xFF_FFFF_FFFF),
    (SHF_ASR, 0x80_0000_0000, 50, 0xFF_FFFF_FFFF),
    (SHF_LSR, 0x80_0000_0000, 8, 0x00_8000_0000),
    (SHF_LSR, 0xFF_FFFF_FFFF, 39, 0x00_0000_0001),
    (SHF_LSR, 0xFF_FFFF_FFFF, 40, 0x00_0000_0000),
])
def test_shift_accumulator(op, value, amount, expected):
    assert shift_accumulator(op, value, amount) == expected


def test_accumulator_to_register_keeps_low_word():
    core = Core()
    core.acc[0][3] = 0x12_3456_789A
    result = core.run([(shf(SHF_ASR, 5, 3, amount=4, src_acc=True), nop())])
    assert result.rf[0][5] == 0x2345_6789


def test_register_to_accumulator_sign_extends():
    core = Core()
    core.rf[0][1] = 0x8000_0000
    result = core.run([(shf(SHF_LSL, 0, 1, amount=0, dst_acc=True), nop())])
    assert result.acc[0][0] == 0xFF_8000_0000


def test_mac_reads_shifter_accumulator_next_bundle():
    core = Core()
    core.rf[0][1] = 0x0000_4000
    core.rf[0][2] = 0x0000_0100
    core.acc[0][1] = 0
    result = core.run([
        (shf(SHF_LSL, 0, 2, amount=8, dst_acc=True), nop()),
        (mac(MAC_MAC, 1, 1, acc0=0, acc1=1), nop()),
    ])
    # 0x1_0000 plus 0.5 x 0.5 = 0x2000_0000
    assert result.acc[0][0] == 0x00_2001_0000
    assert result.acc[0][1] == 0
