import pytest

from dsp_model import (
    LSU_LH, LSU_LHU, LSU_LW, LSU_SETA, LSU_SETB, LSU_SETL, LSU_SH, LSU_SW,
    Core, IllegalProgram, lsu, nop,
)


def set_address(core, areg, address, base=0, length=0):
    core.areg[0][areg][0] = address
    core.areg[0][areg][1] = base
    core.areg[0][areg][2] = length


def addresses_after(address, base, length, increments):
    core = Core(mem=({word: word for word in range(0x200)}, {}))
    set_address(core, 1, address, base, length)
    # each load has its own destination, to keep clear of the write rule
    program = [(lsu(LSU_LW, reg=2 + index, areg=1, inc=inc), nop())
               for index, inc in enumerate(increments)]
    result = core.run(program)
    return [request[2] for request in result.requests[0]], result.areg[0][1][0]


# modulo wrap at both ends

def test_modulo_positive_wraps_at_top():
    issued, final = addresses_after(0x108, 0x100, 16, [4, 4, 4])
    assert issued == [0x108, 0x10C, 0x100]
    assert final == 0x104


def test_modulo_negative_wraps_at_bottom():
    issued, final = addresses_after(0x104, 0x100, 16, [-4, -4, -4])
    assert issued == [0x104, 0x100, 0x10C]
    assert final == 0x108


def test_modulo_buffer_at_address_zero():
    issued, final = addresses_after(0x000, 0x000, 12, [-4, -4])
    assert issued == [0x000, 0x008]
    assert final == 0x004


def test_modulo_increment_equal_to_length():
    issued, final = addresses_after(0x104, 0x100, 16, [16, -16])
    assert issued == [0x104, 0x104]
    assert final == 0x104


def test_modulo_odd_length_in_halves():
    issued, final = addresses_after(0x106, 0x100, 10, [2, 2, -2])
    assert issued == [0x104, 0x108, 0x100]
    assert final == 0x108


def test_no_modulo_wraps_32_bits():
    core = Core(mem=({0x3FFF_FFFF: 5, 0: 6}, {}))
    set_address(core, 0, 0xFFFF_FFFC)
    result = core.run([(lsu(LSU_LW, reg=1, inc=4), nop()), (lsu(LSU_LW, reg=2, inc=-4), nop())])
    assert [request[2] for request in result.requests[0]] == [0xFFFF_FFFC, 0]
    assert result.areg[0][0] == (0xFFFF_FFFC, 0, 0)


def test_increment_beyond_length_is_illegal():
    core = Core(mem=({0x40: 0}, {}))
    set_address(core, 0, 0x100, 0x100, 16)
    with pytest.raises(IllegalProgram):
        core.run([(lsu(LSU_LW, reg=1, inc=-17), nop())])


def test_set_address_registers():
    core = Core()
    core.rf[0][1] = 0x0000_0200
    core.rf[0][2] = 0x0000_0204
    core.rf[0][3] = 0x0000_0010
    result = core.run([
        (lsu(LSU_SETB, reg=1, areg=3), nop()),
        (lsu(LSU_SETL, reg=3, areg=3), nop()),
        (lsu(LSU_SETA, reg=2, areg=3, inc=100), nop()),
        (lsu(LSU_SW, reg=3, areg=3, inc=-8), nop()),
    ])
    assert result.requests[0] == [(1, 0b1111, 0x204, 0x10)]
    assert result.areg[0][3] == (0x20C, 0x200, 0x10)


# access shapes and data

def test_request_shapes():
    core = Core(mem=({0x40: 0x8001_7FFF}, {}))
    core.rf[0][1] = 0x1234_ABCD
    set_address(core, 0, 0x103)
    program = [
        (lsu(LSU_LW, reg=2), nop()),
        (lsu(LSU_LH, reg=3, inc=-2), nop()),
        (lsu(LSU_LHU, reg=4), nop()),
        (lsu(LSU_LH, reg=5, inc=-1), nop()),
        (lsu(LSU_SH, reg=1, inc=2), nop()),
        (lsu(LSU_SH, reg=1), nop()),
        (lsu(LSU_SW, reg=1), nop()),
    ]
    result = core.run(program)
    assert result.requests[0] == [
        (0, 0b1111, 0x100, 0),
        (0, 0b1100, 0x100, 0),
        (0, 0b0011, 0x100, 0),
        (0, 0b0011, 0x100, 0),
        (1, 0b0011, 0x100, 0xABCD_ABCD),
        (1, 0b1100, 0x100, 0xABCD_ABCD),
        (1, 0b1111, 0x100, 0x1234_ABCD),
    ]
    assert result.rf[0][2:6] == [0x8001_7FFF, 0xFFFF_8001, 0x0000_7FFF, 0x0000_7FFF]
    assert result.mem[0][0x40] == 0x1234_ABCD


def test_load_sees_earlier_store():
    core = Core(mem=({0x10: 0x1111_1111}, {0x10: 0x2222_2222}))
    core.rf[0][1] = 0xFFFF_8000
    core.areg[0][0][0] = 0x40
    core.areg[1][0][0] = 0x40
    result = core.run([
        (lsu(LSU_SH, reg=1), lsu(LSU_LH, reg=2)),
        (lsu(LSU_LW, reg=2), nop()),
        (lsu(LSU_LH, reg=3), nop()),
    ])
    assert result.rf[0][2] == 0x1111_8000
    assert result.rf[0][3] == 0xFFFF_8000
    assert result.rf[1][2] == 0x0000_2222
    assert result.mem[1] == {0x10: 0x2222_2222}


def test_load_from_missing_word_is_illegal():
    core = Core(mem=({0x10: 0}, {}))
    with pytest.raises(IllegalProgram):
        core.run([(nop(), lsu(LSU_LW, reg=1))])


def test_half_store_leaves_other_half_undefined():
    core = Core()
    core.rf[0][1] = 0x0000_5555
    program = [(lsu(LSU_SH, reg=1), nop()), (lsu(LSU_LHU, reg=2), nop())]
    result = core.run(program)
    assert result.rf[0][2] == 0x5555
    core.areg[0][0][0] = 2
    with pytest.raises(IllegalProgram):
        core.run([(lsu(LSU_LHU, reg=2), nop())])


def test_modulo_byte_steps_at_both_edges():
    issued, final = addresses_after(0x100, 0x100, 16, [-1])
    assert issued == [0x100]
    assert final == 0x10F
    issued, final = addresses_after(0x10F, 0x100, 16, [1])
    assert issued == [0x10C]
    assert final == 0x100
