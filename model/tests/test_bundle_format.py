import pytest

from dsp_model import Bundle, bundle_width

# (field, lowest bit, width) at RB = 4, as in the specification's bundle table
LAYOUT_RB4 = [
    ("xrd_en", 96, 1), ("xrd_port", 93, 3), ("lsu_en", 92, 1),
    ("lsu_op", 89, 3), ("lsu_areg", 87, 2), ("lsu_inc", 79, 8),
    ("lsu_reg", 75, 4), ("shf_en", 74, 1), ("shf_op", 72, 2),
    ("shf_src_acc", 71, 1), ("shf_src", 67, 4), ("shf_dst_acc", 66, 1),
    ("shf_dst", 62, 4), ("shf_amt", 56, 6), ("mac_op", 54, 2),
    ("mac_cross", 53, 1), ("mac_acc0", 51, 2), ("mac_acc1", 49, 2),
    ("mac_ext", 48, 1), ("mac_dst", 44, 4), ("mac_a", 40, 4),
    ("mac_b", 36, 4), ("alu_en", 35, 1), ("alu_op", 31, 4),
    ("alu_dual", 30, 1), ("alu_sat", 29, 1), ("alu_imm_en", 28, 1),
    ("alu_dst", 24, 4), ("alu_a", 20, 4), ("alu_b", 16, 4),
    ("alu_imm", 0, 16),
]

# the same at RB = 5: each of the nine register fields is one bit wider
LAYOUT_RB5 = [
    ("xrd_en", 105, 1), ("xrd_port", 102, 3), ("lsu_en", 101, 1),
    ("lsu_op", 98, 3), ("lsu_areg", 96, 2), ("lsu_inc", 88, 8),
    ("lsu_reg", 83, 5), ("shf_en", 82, 1), ("shf_op", 80, 2),
    ("shf_src_acc", 79, 1), ("shf_src", 74, 5), ("shf_dst_acc", 73, 1),
    ("shf_dst", 68, 5), ("shf_amt", 62, 6), ("mac_op", 60, 2),
    ("mac_cross", 59, 1), ("mac_acc0", 57, 2), ("mac_acc1", 55, 2),
    ("mac_ext", 54, 1), ("mac_dst", 49, 5), ("mac_a", 44, 5),
    ("mac_b", 39, 5), ("alu_en", 38, 1), ("alu_op", 34, 4),
    ("alu_dual", 33, 1), ("alu_sat", 32, 1), ("alu_imm_en", 31, 1),
    ("alu_dst", 26, 5), ("alu_a", 21, 5), ("alu_b", 16, 5),
    ("alu_imm", 0, 16),
]


def test_widths():
    assert bundle_width(4) == 97
    assert bundle_width(5) == 106


@pytest.mark.parametrize("rb, layout", [(4, LAYOUT_RB4), (5, LAYOUT_RB5)])
def test_field_positions(rb, layout):
    for name, low, width in layout:
        ones = (1 << width) - 1
        word = Bundle(**{name: ones}).encode(rb)
        assert word == ones << low, name
        assert Bundle.decode(ones << low, rb) == Bundle(**{name: ones})


@pytest.mark.parametrize("rb, layout", [(4, LAYOUT_RB4), (5, LAYOUT_RB5)])
def test_round_trip(rb, layout):
    # distinct values, alternating bit patterns in every field
    values = {}
    expected = 0
    for index, (name, low, width) in enumerate(layout):
        value = (0x5555_5555 if index % 2 else 0x2AAA_AAAA) & ((1 << width) - 1)
        if width == 1:
            value = index % 2
        values[name] = value
        expected |= value << low
    bundle = Bundle(**values)
    assert bundle.encode(rb) == expected
    assert Bundle.decode(expected, rb) == bundle


def test_signed_fields_are_kept_as_bits():
    bundle = Bundle(lsu_inc=-4, alu_imm=-1)
    assert bundle.lsu_inc == 0xFC
    assert bundle.alu_imm == 0xFFFF
    assert bundle.encode(4) == (0xFC << 79) | 0xFFFF


def test_out_of_range_field_is_refused():
    with pytest.raises(ValueError):
        Bundle(alu_dst=16).encode(4)
    assert Bundle(alu_dst=16).encode(5) == 16 << 26
    with pytest.raises(ValueError):
        Bundle.decode(1 << 97, 4)
