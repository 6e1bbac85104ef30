import pytest

from dsp_model import (
    ALU_ABS, ALU_ADD, ALU_AND, ALU_ANDN, ALU_CMPEQ, ALU_CMPLT, ALU_CMPLTU,
    ALU_MAX, ALU_MIN, ALU_MOV, ALU_NEG, ALU_OR, ALU_PACK, ALU_RSUB, ALU_SUB,
    ALU_XOR, Core, alu, nop,
)


def run_alu(op, a, b, dual=False, sat=False, imm=None):
    core = Core()
    core.rf[0][1] = a
    core.rf[0][2] = b
    result = core.run([(alu(op, 3, 1, 2, imm=imm, dual=dual, sat=sat), nop())])
    return result.rf[0][3], result.sat[0]


# 32-bit saturation at both limits, wrapping without alu_sat

@pytest.mark.parametrize("op, a, b, saturated, wrapped", [
    (ALU_ADD, 0x7FFF_FFFF, 0x0000_0001, 0x7FFF_FFFF, 0x8000_0000),
    (ALU_ADD, 0x8000_0000, 0xFFFF_FFFF, 0x8000_0000, 0x7FFF_FFFF),
    (ALU_SUB, 0x8000_0000, 0x0000_0001, 0x8000_0000, 0x7FFF_FFFF),
    (ALU_SUB, 0x7FFF_FFFF, 0xFFFF_FFFF, 0x7FFF_FFFF, 0x8000_0000),
    (ALU_RSUB, 0x0000_0001, 0x8000_0000, 0x8000_0000, 0x7FFF_FFFF),
    (ALU_RSUB, 0xFFFF_FFFF, 0x7FFF_FFFF, 0x7FFF_FFFF, 0x8000_0000),
    (ALU_ABS, 0x8000_0000, 0, 0x7FFF_FFFF, 0x8000_0000),
    (ALU_NEG, 0x8000_0000, 0, 0x7FFF_FFFF, 0x8000_0000),
])
def test_word_saturation(op, a, b, saturated, wrapped):
    assert run_alu(op, a, b, sat=True) == (saturated, True)
    assert run_alu(op, a, b, sat=False) == (wrapped, False)


def test_word_limits_reached_exactly_do_not_flag():
    assert run_alu(ALU_ADD, 0x7FFF_FFFE, 1, sat=True) == (0x7FFF_FFFF, False)
    assert run_alu(ALU_SUB, 0x8000_0001, 1, sat=True) == (0x8000_0000, False)
    assert run_alu(ALU_ABS, 0x8000_0001, 0, sat=True) == (0x7FFF_FFFF, False)
    assert run_alu(ALU_NEG, 0x7FFF_FFFF, 0, sat=True) == (0x8000_0001, False)


# each 16-bit lane at each limit; the other lane holds a plain sum

@pytest.mark.parametrize("op, a, b, saturated, wrapped", [
    (ALU_ADD, 0x0001_7FFF, 0x0002_0001, 0x0003_7FFF, 0x0003_8000),
    (ALU_ADD, 0x0001_8000, 0x0002_FFFF, 0x0003_8000, 0x0003_7FFF),
    (ALU_ADD, 0x7FFF_0001, 0x0001_0002, 0x7FFF_0003, 0x8000_0003),
    (ALU_ADD, 0x8000_0001, 0xFFFF_0002, 0x8000_0003, 0x7FFF_0003),
    (ALU_SUB, 0x0005_8000, 0x0001_0001, 0x0004_8000, 0x0004_7FFF),
    (ALU_SUB, 0x7FFF_0005, 0xFFFF_0001, 0x7FFF_0004, 0x8000_0004),
    (ALU_RSUB, 0x0001_FFFF, 0x0005_7FFF, 0x0004_7FFF, 0x0004_8000),
    (ALU_ABS, 0x8000_FFFB, 0, 0x7FFF_0005, 0x8000_0005),
    (ALU_NEG, 0x0003_8000, 0, 0xFFFD_7FFF, 0xFFFD_8000),
])
def test_lane_saturation(op, a, b, saturated, wrapped):
    assert run_alu(op, a, b, dual=True, sat=True) == (saturated, True)
    assert run_alu(op, a, b, dual=True, sat=False) == (wrapped, False)


def test_lanes_do_not_carry():
    assert run_alu(ALU_ADD, 0x0000_FFFF, 0x0000_0001, dual=True) == (0, False)
    assert run_alu(ALU_ADD, 0x0000_FFFF, 0x0000_0001) == (0x0001_0000, False)
    assert run_alu(ALU_SUB, 0x0001_0000, 0x0000_0001, dual=True) == (0x0001_FFFF, False)


def test_both_lanes_saturate_at_once():
    assert run_alu(ALU_ADD, 0x8000_7FFF, 0xFFFF_0001, dual=True, sat=True) == (0x8000_7FFF, True)


def test_logic_ops_ignore_saturation():
    assert run_alu(ALU_AND, 0xF0F0_1234, 0xFF00_FF0F, sat=True) == (0xF000_1204, False)
    assert run_alu(ALU_OR, 0xF0F0_1234, 0x0F00_0003) == (0xFFF0_1237, False)
    assert run_alu(ALU_XOR, 0xFFFF_0000, 0x0F0F_0F0F) == (0xF0F0_0F0F, False)
    assert run_alu(ALU_ANDN, 0xFFFF_FFFF, 0x0000_FF00) == (0xFFFF_00FF, False)


def test_compare_and_select():
    assert run_alu(ALU_MIN, 0x8000_0000, 0x0000_0001) == (0x8000_0000, False)
    assert run_alu(ALU_MAX, 0x8000_0000, 0x0000_0001) == (0x0000_0001, False)
    assert run_alu(ALU_MIN, 0x8000_0001, 0x0001_FFFF, dual=True) == (0x8000_FFFF, False)
    assert run_alu(ALU_MAX, 0x8000_0001, 0x0001_FFFF, dual=True) == (0x0001_0001, False)
    assert run_alu(ALU_CMPEQ, 0x1234_5678, 0x1234_5678) == (1, False)
    assert run_alu(ALU_CMPEQ, 0x1234_5678, 0x1234_5679) == (0, False)
    assert run_alu(ALU_CMPEQ, 0x1234_5678, 0x1234_5679, dual=True) == (0x0001_0000, False)
    assert run_alu(ALU_CMPLT, 0xFFFF_FFFF, 0x0000_0000) == (1, False)
    assert run_alu(ALU_CMPLTU, 0xFFFF_FFFF, 0x0000_0000) == (0, False)
    assert run_alu(ALU_CMPLT, 0x8000_0001, 0x0001_0000, dual=True) == (0x0001_0000, False)
    assert run_alu(ALU_CMPLTU, 0x8000_0001, 0x0001_0000, dual=True) == (0x0000_0000, False)
    assert run_alu(ALU_CMPLTU, 0x0001_0001, 0x8000_0002, dual=True) == (0x0001_0001, False)


def test_move_and_pack():
    assert run_alu(ALU_MOV, 0x1111_1111, 0xCAFE_F00D) == (0xCAFE_F00D, False)
    assert run_alu(ALU_PACK, 0x1111_2222, 0x3333_4444) == (0x4444_2222, False)
    assert run_alu(ALU_PACK, 0x1111_2222, 0x3333_4444, dual=True) == (0x4444_2222, False)


def test_immediate_forms():
    # word mode sign-extends, dual mode repeats the 16 bits in both lanes
    assert run_alu(ALU_ADD, 0x0000_0010, 0, imm=0xFFFF) == (0x0000_000F, False)
    assert run_alu(ALU_AND, 0x1234_5678, 0, imm=0x8000) == (0x1234_0000, False)
    assert run_alu(ALU_AND, 0x1234_5678, 0, imm=0x00FF) == (0x0000_0078, False)
    assert run_alu(ALU_ADD, 0x0001_0002, 0, imm=0x0003, dual=True) == (0x0004_0005, False)
    assert run_alu(ALU_MOV, 0, 0, imm=0x8001, dual=True) == (0x8001_8001, False)
    assert run_alu(ALU_MOV, 0, 0, imm=0x8001) == (0xFFFF_8001, False)
    assert run_alu(ALU_PACK, 0x1111_2222, 0, imm=0xBEEF) == (0xBEEF_2222, False)
    assert run_alu(ALU_ADD, 0x7FFE_0000, 0, imm=0x0001, dual=True, sat=True) == (0x7FFF_0001, False)
    assert run_alu(ALU_ADD, 0x7FFF_0000, 0, imm=0x0001, dual=True, sat=True) == (0x7FFF_0001, True)
    assert run_alu(ALU_ADD, 0x7FFF_7FFF, 0, imm=0x0001, dual=True, sat=True) == (0x7FFF_7FFF, True)


def test_move_immediate_needs_no_defined_register():
    core = Core()
    result = core.run([(alu(ALU_MOV, 4, imm=0x1234), nop())])
    assert result.rf[0][4] == 0x1234
    assert result.rf[0][0] is None


def test_saturation_flag_is_sticky_and_per_cluster():
    core = Core()
    core.rf[0][1] = 0x7FFF_FFFF
    core.rf[1][1] = 0x7FFF_FFFF
    first = core.run([(alu(ALU_ADD, 2, 1, imm=1, sat=True), alu(ALU_ADD, 2, 1, imm=0, sat=True))])
    assert first.sat == [True, False]
    second = core.run([(alu(ALU_ADD, 3, 1, imm=0, sat=True), nop())])
    assert second.sat == [True, False]
    core.clear_status(0b01)
    third = core.run([(nop(), nop())])
    assert third.sat == [False, False]
