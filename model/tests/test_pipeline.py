import pytest

from dsp_model import (
    ALU_ADD, ALU_MOV, LSU_LW, LSU_SW, MAC_MAC, MAC_MPY, PORT_R0, PORT_R1,
    PORT_R2, PORT_R5, SHF_LSL, Core, IllegalProgram, TimingHazard, alu,
    combine, cross, extract, lsu, mac, nop, shf,
)

OLD = 0x1111_1111
LOADED = 0xAAAA_AAAA
EXTRACTED = 0x1234_5678


def prepared_core(cluster=0):
    core = Core(mem=({0x10: LOADED}, {0x10: LOADED}))
    core.rf[cluster][1] = OLD
    core.areg[cluster][0][0] = 0x40
    core.acc[cluster][0] = 0x00_5678_0000
    core.acc[cluster][1] = 0x00_1234_0000
    return core


def writer(port, register=1):
    # one write of each port to the register, with a known value
    if port == "W0":
        return alu(ALU_MOV, register, imm=0x2222)
    if port == "W1":
        return shf(SHF_LSL, register, 9, amount=4)
    if port == "W2":
        return extract(register, acc0=0, acc1=1)
    return lsu(LSU_LW, reg=register)


VALUES = {"W0": 0x2222, "W1": 0x3330, "W2": EXTRACTED, "W3": LOADED}


def read_into(destination, source=1):
    return alu(ALU_ADD, destination, source, imm=0)


# a load, then an alu write to the same register one bundle later

def load_then_alu_program():
    return [
        (lsu(LSU_LW, reg=1), nop()),
        (combine(alu(ALU_MOV, 1, imm=0x2222), shf(SHF_LSL, 9, 1)), nop()),
    ] + [(read_into(destination), nop()) for destination in range(2, 8)]


def test_load_then_alu_back_to_back():
    result = prepared_core().run(load_then_alu_program(), back_to_back=True)
    registers = result.rf[0]
    assert registers[9] == OLD
    assert registers[2:8] == [0x2222, 0x2222, 0x2222, LOADED, LOADED, LOADED]
    assert registers[1] == LOADED


def test_load_then_alu_breaks_the_rule():
    with pytest.raises(TimingHazard) as caught:
        prepared_core().run(load_then_alu_program())
    assert caught.value.bundle == 1
    assert caught.value.cluster == 0
    assert caught.value.register == "r1"


def test_load_then_alu_three_later_lands_together():
    program = [(lsu(LSU_LW, reg=1), nop())]
    program += [(nop(), nop())] * 2
    program += [(alu(ALU_MOV, 1, imm=0x2222), nop())]
    program += [(read_into(destination), nop()) for destination in range(2, 6)]
    result = prepared_core().run(program, back_to_back=True)
    assert result.rf[0][2:6] == [0x2222, 0x2222, 0x2222, 0x2222]
    assert result.rf[0][1] == 0x2222


# every pair of write ports landing on one edge: the younger bundle wins,
# and W0 wins over W1 within a bundle

@pytest.mark.parametrize("older, younger, distance", [
    ("W1", "W0", 0),
    ("W2", "W0", 2),
    ("W2", "W1", 2),
    ("W3", "W0", 3),
    ("W3", "W1", 3),
    ("W3", "W2", 1),
])
def test_write_ports_on_one_edge(older, younger, distance):
    core = prepared_core()
    core.rf[0][9] = 0x0000_0333
    if distance == 0:
        program = [(combine(writer(older), writer(younger)), nop())]
    else:
        program = [(writer(older), nop())]
        program += [(nop(), nop())] * (distance - 1)
        program += [(writer(younger), nop())]
    program += [(nop(), nop())] * 7
    result = core.run(program, back_to_back=True)
    assert result.rf[0][1] == VALUES[younger]


def test_landing_before_seen():
    # the load of bundle 0 and the extract of bundle 1 both land at 6; bundle
    # 5 sees only the load, bundle 6 sees both and the extract wins
    core = prepared_core()
    program = [
        (lsu(LSU_LW, reg=1), nop()),
        (extract(1, acc0=0, acc1=1), nop()),
        (nop(), nop()),
        (nop(), nop()),
        (read_into(4), nop()),
        (read_into(5), nop()),
        (read_into(6), nop()),
    ]
    result = core.run(program, back_to_back=True)
    assert result.rf[0][4:7] == [OLD, LOADED, EXTRACTED]


def test_older_extract_lands_after_younger_alu():
    core = prepared_core()
    program = [
        (extract(1, acc0=0, acc1=1), nop()),
        (alu(ALU_MOV, 1, imm=0x2222), nop()),
    ] + [(read_into(destination), nop()) for destination in range(2, 7)]
    result = core.run(program, back_to_back=True)
    assert result.rf[0][2:7] == [0x2222, 0x2222, 0x2222, EXTRACTED, EXTRACTED]
    assert result.rf[0][1] == EXTRACTED


def test_same_bundle_alu_and_shifter_is_timing_safe():
    core = prepared_core()
    core.rf[0][9] = 0x0000_0333
    program = [(combine(writer("W0"), writer("W1")), nop()),
               (read_into(2), nop())]
    result = core.run(program)
    assert result.rf[0][1] == 0x2222
    assert result.rf[0][2] == 0x2222


# exposed latencies of the own cluster

@pytest.mark.parametrize("port, distance, value", [
    ("W0", 1, 0x2222),
    ("W1", 1, 0x3330),
    ("W2", 4, OLD),
    ("W2", 5, EXTRACTED),
    ("W3", 4, OLD),
    ("W3", 5, LOADED),
])
def test_own_latency(port, distance, value):
    core = prepared_core()
    core.rf[0][9] = 0x0000_0333
    program = [(writer(port), nop())]
    program += [(nop(), nop())] * (distance - 1)
    program += [(read_into(2), nop())]
    result = core.run(program, back_to_back=True)
    assert result.rf[0][2] == value


@pytest.mark.parametrize("port, distance", [("W2", 4), ("W3", 4), ("W2", 1), ("W3", 2)])
def test_own_read_inside_latency_breaks_the_rule(port, distance):
    program = [(writer(port), nop())]
    program += [(nop(), nop())] * (distance - 1)
    program += [(read_into(2), nop())]
    with pytest.raises(TimingHazard) as caught:
        prepared_core().run(program)
    assert (caught.value.bundle, caught.value.cluster, caught.value.register) == (distance, 0, "r1")


# cross reads see the other cluster's register file, no bypass

@pytest.mark.parametrize("port, distance, value", [
    ("W0", 1, OLD),
    ("W0", 2, OLD),
    ("W0", 3, 0x2222),
    ("W1", 2, OLD),
    ("W1", 3, 0x3330),
    ("W2", 4, OLD),
    ("W2", 5, EXTRACTED),
    ("W3", 5, OLD),
    ("W3", 6, LOADED),
])
def test_cross_read_latency(port, distance, value):
    core = prepared_core(cluster=1)
    core.rf[1][9] = 0x0000_0333
    program = [(nop(), writer(port))]
    program += [(nop(), nop())] * (distance - 1)
    program += [(cross(read_into(2), PORT_R0), nop())]
    result = core.run(program, back_to_back=True)
    assert result.rf[0][2] == value
    assert result.xreads == 1


@pytest.mark.parametrize("port, distance, safe", [
    ("W0", 2, False), ("W0", 3, True),
    ("W2", 4, False), ("W2", 5, True),
    ("W3", 5, False), ("W3", 6, True),
])
def test_cross_read_rule(port, distance, safe):
    program = [(nop(), writer(port))]
    program += [(nop(), nop())] * (distance - 1)
    program += [(cross(read_into(2), PORT_R0), nop())]
    if safe:
        result = prepared_core(cluster=1).run(program)
        assert result.rf[0][2] == VALUES[port]
    else:
        with pytest.raises(TimingHazard) as caught:
            prepared_core(cluster=1).run(program)
        assert (caught.value.bundle, caught.value.cluster) == (distance, 0)


def test_cross_reads_both_ways_share_one_pair():
    core = Core()
    core.rf[0][1] = 0x0000_0001
    core.rf[1][1] = 0x0000_0010
    core.rf[0][2] = 0x0001_0001
    core.rf[1][3] = 0x0000_0100
    core.acc[1][0] = 0
    core.acc[1][1] = 0
    core.areg[0][2][0] = 0x80
    result = core.run([
        (cross(lsu(LSU_SW, reg=3, areg=2), PORT_R5),
         cross(mac(MAC_MAC, 2, 1), PORT_R2)),
        (cross(alu(ALU_ADD, 4, 1, 1), PORT_R1), nop()),
    ])
    assert result.xreads == 2
    assert result.requests[0] == [(1, 0b1111, 0x80, 0x0000_0100)]
    assert result.rf[0][4] == 0x0000_0011
    # cluster 0's r2 times cluster 1's own r1: 1 x 0x10, shifted to q31
    assert result.acc[1][0] == 0x00_0000_0020
    assert result.acc[1][1] == 0x00_0000_0000


# accumulators

def test_shifter_reads_accumulator_three_bundles_later():
    core = prepared_core()
    core.rf[0][2] = 0x4000_4000
    program = [(mac(MAC_MPY, 2, 2, acc0=0, acc1=1), nop())]
    program += [(shf(SHF_LSL, 3 + distance, 0, src_acc=True), nop())
                for distance in range(1, 4)]
    result = core.run(program, back_to_back=True)
    assert result.rf[0][4:7] == [0x5678_0000, 0x5678_0000, 0x2000_0000]


@pytest.mark.parametrize("distance", [1, 2])
def test_shifter_read_inside_latency_breaks_the_rule(distance):
    core = prepared_core()
    program = [(shf(SHF_LSL, 1, 1, dst_acc=True), nop())]
    program += [(nop(), nop())] * (distance - 1)
    program += [(shf(SHF_LSL, 2, 1, src_acc=True), nop())]
    with pytest.raises(TimingHazard) as caught:
        core.run(program)
    assert caught.value.register == "a1"
    assert caught.value.bundle == distance


def test_mac_chain_and_extract_are_timing_safe():
    core = prepared_core()
    core.rf[0][1] = 0x0333_0000
    core.rf[0][2] = 0x4000_4000
    program = [
        (mac(MAC_MPY, 2, 2, acc0=2, acc1=3), nop()),
        (mac(MAC_MAC, 2, 2, acc0=2, acc1=3, ext=True, dst=4), nop()),
        (combine(shf(SHF_LSL, 2, 1, dst_acc=True), extract(5, acc0=2, acc1=2)), nop()),
        (mac(MAC_MAC, 2, 2, acc0=2, acc1=3), nop()),
    ]
    result = core.run(program)
    assert result.rf[0][4] == 0x4000_4000
    assert result.acc[0][2] == 0x00_2333_0000
    assert result.acc[0][3] == 0x00_6000_0000
    assert result.rf[0][5] == 0x0333_0333


# illegal programs

def test_undefined_register_read():
    with pytest.raises(IllegalProgram):
        Core().run([(alu(ALU_ADD, 1, 2, imm=0), nop())])


def test_undefined_accumulator_reads():
    core = Core()
    core.rf[0][1] = 1
    with pytest.raises(IllegalProgram):
        core.run([(mac(MAC_MAC, 1, 1), nop())])
    with pytest.raises(IllegalProgram):
        core.run([(extract(2), nop())])
    with pytest.raises(IllegalProgram):
        core.run([(shf(SHF_LSL, 2, 0, src_acc=True), nop())])


def test_write_makes_register_defined_for_next_bundle():
    core = Core()
    result = core.run([(alu(ALU_MOV, 1, imm=5), nop()), (read_into(2), nop())])
    assert result.rf[0][2] == 5
    with pytest.raises(IllegalProgram):
        Core().run([(combine(alu(ALU_MOV, 1, imm=5), shf(SHF_LSL, 2, 1)), nop())])


def test_cross_read_of_inactive_port():
    core = Core()
    core.rf[0][1] = 1
    core.rf[1][1] = 1
    with pytest.raises(IllegalProgram):
        core.run([(cross(alu(ALU_ADD, 2, 1, imm=3), PORT_R1), nop())])
    with pytest.raises(IllegalProgram):
        core.run([(cross(alu(ALU_MOV, 2, 1, 1), PORT_R0), nop())])
    with pytest.raises(IllegalProgram):
        core.run([(cross(nop(), PORT_R5), nop())])


def test_cross_read_of_undefined_register():
    core = Core()
    core.rf[0][1] = 1
    with pytest.raises(IllegalProgram):
        core.run([(cross(read_into(2), PORT_R0), nop())])


def test_register_beyond_nregs():
    core = Core(nregs=12)
    assert core.rb == 4
    core.rf[0][1] = 1
    with pytest.raises(IllegalProgram):
        core.run([(alu(ALU_MOV, 12, imm=1), nop())])
    with pytest.raises(IllegalProgram):
        core.run([(read_into(2, source=13), nop())])


def test_failed_run_changes_nothing():
    core = prepared_core()
    with pytest.raises(TimingHazard):
        core.run(load_then_alu_program())
    assert core.rf[0][1] == OLD
    assert core.areg[0][0] == [0x40, 0, 0]


def test_runs_carry_state():
    core = prepared_core()
    core.run([(lsu(LSU_LW, reg=1, inc=4), nop())])
    result = core.run([(read_into(2), nop())])
    assert result.rf[0][2] == LOADED
    assert result.areg[0][0] == (0x44, 0, 0)
