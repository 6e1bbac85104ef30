import copy
import random

import dsp_model
from dsp_model import (
    LSU_SETA, LSU_SETB, LSU_SETL, MAC_NONE, Bundle, Core, IllegalProgram,
    TimingHazard, read_ports,
)

REGISTERS = 6
BUNDLES = 24
PROGRAMS = 80
ATTEMPTS = 40


def random_bundle(generator, address_writes=True):
    bundle = Bundle()
    if generator.random() < 0.6:
        bundle.alu_en = 1
        bundle.alu_op = generator.randrange(16)
        bundle.alu_dual = generator.randrange(2)
        bundle.alu_sat = generator.randrange(2)
        bundle.alu_imm_en = int(generator.random() < 0.3)
        bundle.alu_imm = generator.randrange(1 << 16)
        bundle.alu_dst = generator.randrange(REGISTERS)
        bundle.alu_a = generator.randrange(REGISTERS)
        bundle.alu_b = generator.randrange(REGISTERS)
    if generator.random() < 0.5:
        bundle.mac_op = generator.randrange(4)
        bundle.mac_cross = generator.randrange(2)
        bundle.mac_acc0, bundle.mac_acc1 = generator.sample(range(4), 2)
        bundle.mac_ext = generator.randrange(2)
        bundle.mac_dst = generator.randrange(REGISTERS)
        bundle.mac_a = generator.randrange(REGISTERS)
        bundle.mac_b = generator.randrange(REGISTERS)
    if generator.random() < 0.5:
        bundle.shf_en = 1
        bundle.shf_op = generator.randrange(4)
        bundle.shf_src_acc = generator.randrange(2)
        bundle.shf_dst_acc = generator.randrange(2)
        limit = 4 if bundle.shf_src_acc else REGISTERS
        bundle.shf_src = generator.randrange(limit)
        limit = 4 if bundle.shf_dst_acc else REGISTERS
        bundle.shf_dst = generator.randrange(limit)
        bundle.shf_amt = generator.choice([0, 1, 8, 16, 31, 39, 40, 63])
    if generator.random() < 0.5:
        bundle.lsu_en = 1
        if address_writes:
            bundle.lsu_op = generator.choice([0, 0, 1, 2, 3, 3, 4, 5, 6, 7])
        else:
            bundle.lsu_op = generator.choice([0, 1, 2, 3, 4])
        bundle.lsu_areg = generator.randrange(4)
        bundle.lsu_inc = generator.choice([-8, -4, -2, 0, 2, 4, 8]) & 0xFF
        bundle.lsu_reg = generator.randrange(REGISTERS)
    ports = read_ports(bundle)
    if ports and generator.random() < 0.25:
        bundle.xrd_en = 1
        bundle.xrd_port = generator.choice(ports)
    return bundle


def fresh_core(seed):
    generator = random.Random(seed)
    memories = []
    for _ in range(2):
        memories.append({word: generator.randrange(1 << 32) for word in range(0x40, 0x80)})
    core = Core(mem=memories)
    for cluster in range(2):
        for index in range(REGISTERS):
            core.rf[cluster][index] = generator.randrange(1 << 32)
        for index in range(4):
            core.acc[cluster][index] = generator.randrange(1 << 40)
        for index in range(4):
            # modulo buffers inside the memory image
            core.areg[cluster][index] = [0x100 + 0x40 * index + 8, 0x100 + 0x40 * index, 0x40]
    core.write_mode(generator.randrange(4))
    return core


def summary(result):
    return (result.requests, result.rf, result.acc, result.areg, result.mem,
            result.sat, result.macs, result.xreads, result.writes)


def safe_program(seed):
    # grow a program one pair at a time, keeping only timing-safe pairs
    generator = random.Random(seed)
    program = []
    rejected = 0
    for _ in range(BUNDLES):
        for _ in range(ATTEMPTS):
            pair = (random_bundle(generator), random_bundle(generator))
            try:
                fresh_core(seed).run(program + [pair])
            except TimingHazard:
                rejected += 1
                continue
            except IllegalProgram:
                continue
            program.append(pair)
            break
    return program, rejected


def test_timing_safe_programs_match_back_to_back():
    total_bundles = 0
    total_rejected = 0
    for seed in range(PROGRAMS):
        program, rejected = safe_program(seed)
        total_bundles += len(program)
        total_rejected += rejected
        in_order = fresh_core(seed).run(program)
        back_to_back = fresh_core(seed).run(program, back_to_back=True)
        assert summary(in_order) == summary(back_to_back), seed

    # the programs are dense and the rule rejected many candidates
    assert total_bundles > PROGRAMS * BUNDLES * 0.9
    assert total_rejected > total_bundles


def test_in_order_evaluation_differs_when_rule_is_ignored():
    # without the rule, in-order and back-to-back results must part ways,
    # otherwise the comparison above could not fail
    legal = 0
    differences = 0
    for seed in range(40):
        generator = random.Random(1000 + seed)
        program = [(random_bundle(generator, address_writes=False),
                    random_bundle(generator, address_writes=False))
                   for _ in range(BUNDLES)]
        try:
            back_to_back = fresh_core(seed).run(program, back_to_back=True)
        except IllegalProgram:
            continue
        legal += 1
        core = fresh_core(seed)
        in_order = dsp_model.Run(core, program, False, enforce=False).execute()
        if summary(in_order) != summary(back_to_back):
            differences += 1
    assert legal >= 30
    assert differences >= legal - 2
