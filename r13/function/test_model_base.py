"""Release 1.3 base: the patched model's ID word (REV in bits 15:8) and its
refusal of the reserved cross-read codes. Runs on build/r13/src/model
(make r13-model-tests)."""

import pytest

from model_path import load_model

model = load_model()


def test_rev_of_the_base():
    assert model.REV == 0x10
    assert model.REV_BY_RELEASE == {"1.0": 0x00, "1.1": 0x00, "1.2": 0x00, "1.3": 0x10, "1.3m": 0x11}


def test_id_word_carries_rev():
    # NREGS 24: 0xD5C0_0018, REV in bits 15:8
    assert model.id_value(24) == 0xD5C0_1018
    assert model.id_value(24, 0x00) == 0xD5C0_0018
    assert model.id_value(16, 0x11) == 0xD5C0_1110
    assert model.id_value(24, 0xFF) == 0xD5C0_FF18


def test_id_word_refuses_values_out_of_range():
    with pytest.raises(ValueError):
        model.id_value(24, 0x100)
    with pytest.raises(ValueError):
        model.id_value(24, -1)


def test_reserved_codes_refused_in_the_base():
    # the base's model, like release 1.1's, takes no program with a reserved code
    core = model.Core(24)
    core.rf[0][1] = 1
    core.rf[0][2] = 2
    for code in (6, 7):
        bundle = model.alu(model.ALU_ADD, 3, 1, 2)
        bundle.xrd_en = 1
        bundle.xrd_port = code
        with pytest.raises(model.IllegalProgram):
            core.run([(bundle, model.nop())])
