"""Release 1.4: the patched model's REV 0x20 (base revision 2, metal revision 0) in the
ID word, with the earlier releases' values kept. Runs on build/r14/src/model, named by
R13_MODEL as for release 1.3's model tests (make r14-model-tests); release 1.3's tests
of XERR run on the same model beside this file."""

from model_path import load_model

model = load_model()


def test_rev_of_release_14():
    assert model.REV == 0x20
    assert model.REV_BY_RELEASE["1.4"] == 0x20


def test_earlier_releases_keep_their_rev():
    assert model.REV_BY_RELEASE == {"1.0": 0x00, "1.1": 0x00, "1.2": 0x00, "1.3": 0x10, "1.3m": 0x11, "1.4": 0x20}


def test_id_word_of_release_14():
    # NREGS 24: 0xD5C0_0018 with REV 0x20 in bits 15:8
    assert model.id_value(24) == 0xD5C0_2018
    assert model.id_value(16) == 0xD5C0_2010

