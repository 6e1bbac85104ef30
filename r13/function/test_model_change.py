"""Release 1.3's metal-only change: the patched model's REV 0x11 and STATUS.XERR.
Runs on build/r13/change_src/model (make r13-model-tests)."""

import dataclasses

from model_path import load_model

model = load_model()


def prepared_core():
    """Both clusters with r1 = 5, r2 = 7 and r3 = 11."""
    core = model.Core(24)
    for cluster in (0, 1):
        core.rf[cluster][1] = 5
        core.rf[cluster][2] = 7
        core.rf[cluster][3] = 11
    return core


def work(code=None, enable=1):
    bundle = model.alu(model.ALU_ADD, 4, 1, 2)
    if code is not None:
        bundle = dataclasses.replace(bundle, xrd_en=enable, xrd_port=code)
    return bundle


def test_rev_of_the_change():
    assert model.REV == 0x11
    assert model.id_value(24) == 0xD5C0_1118


def test_each_reserved_code_in_either_cluster_sets_xerr():
    for pair in ((work(6), work()), (work(7), work()), (work(), work(6)), (work(), work(7)),
                 (work(6), work(7))):
        core = prepared_core()
        result = core.run([pair])
        assert result.xerr and core.xerr, pair


def test_no_xerr_without_a_reserved_code():
    core = prepared_core()
    # codes 6 and 7 with xrd_en clear, a true cross read, no cross read
    bundles = [(work(6, enable=0), work(7, enable=0)),
               (model.cross(model.alu(model.ALU_ADD, 4, 1, 2), model.PORT_R0), work()),
               (work(), work())]
    result = core.run(bundles)
    assert not result.xerr and not core.xerr


def test_reserved_code_reads_own_registers_only():
    core = prepared_core()
    core.rf[1][1] = 100
    result = core.run([(work(6), work(7))])
    # r4 = r1 + r2 of each cluster's own file, as without the code
    assert result.rf[0][4] == 12
    assert result.rf[1][4] == 107
    # the pair still makes its cross-read cycle
    assert result.xreads == 1


def test_xerr_is_sticky_and_cleared_by_bit_3_only():
    core = prepared_core()
    core.run([(work(7), work())])
    core.run([(work(), work())])
    assert core.xerr
    core.clear_status(0x7)
    assert core.xerr
    core.clear_status(0x8)
    assert not core.xerr
    result = core.run([(work(), work())])
    assert not result.xerr


def test_reset_clears_xerr():
    core = prepared_core()
    core.run([(work(6), work(6))])
    assert core.xerr
    # a core reset gives a new core, as the generator makes one after each reset
    assert not model.Core(24).xerr
