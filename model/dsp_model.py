import copy
import dataclasses
from dataclasses import dataclass, field

import dsp_ops as ops
from dsp_ops import (
    ALU_ABS, ALU_ADD, ALU_AND, ALU_ANDN, ALU_CMPEQ, ALU_CMPLT, ALU_CMPLTU,
    ALU_MAX, ALU_MIN, ALU_MOV, ALU_NEG, ALU_OR, ALU_PACK, ALU_RSUB, ALU_SUB,
    ALU_XOR, LSU_LH, LSU_LHU, LSU_LW, LSU_SETA, LSU_SETB, LSU_SETL, LSU_SH,
    LSU_SW, MAC_MAC, MAC_MPY, MAC_MSU, MAC_NONE, MASK16, MASK32, MASK40,
    SHF_ASR, SHF_LSL, SHF_LSR, SHF_NORM,
)

PORT_R0 = 0
PORT_R1 = 1
PORT_R2 = 2
PORT_R3 = 3
PORT_R4 = 4
PORT_R5 = 5

# exposed latencies, landing offsets and port priorities of the write ports
WRITE_PORTS = {
    "W0": {"latency": 1, "landing": 3, "priority": 3},
    "W1": {"latency": 1, "landing": 3, "priority": 2},
    "W2": {"latency": 5, "landing": 5, "priority": 1},
    "W3": {"latency": 5, "landing": 6, "priority": 0},
}

SHIFTER_ACCUMULATOR_LATENCY = 3

MODE_FRAC = 1
MODE_CNT_EN = 2
MODE_RESET = MODE_FRAC

# register-port counters CYCLES and MACS (interface document, sections 8.7
# and 9.1). Release 1.0: writes are ignored and both wrap on 32 bits.
# Release 1.1: a write loads the written word, whatever CNT_EN and FROZEN,
# and each counter stops at all ones. RELEASE is the model's default.
RELEASE_1_0 = "1.0"
RELEASE_1_1 = "1.1"
RELEASE = RELEASE_1_1

ADDR_CYCLES = 0x003
ADDR_MACS = 0x004
COUNTER_MAX = 0xFFFF_FFFF

# bundle_t fields, most significant first; "RB" marks a register index
BUNDLE_FIELDS = (
    ("xrd_en", 1),
    ("xrd_port", 3),
    ("lsu_en", 1),
    ("lsu_op", 3),
    ("lsu_areg", 2),
    ("lsu_inc", 8),
    ("lsu_reg", "RB"),
    ("shf_en", 1),
    ("shf_op", 2),
    ("shf_src_acc", 1),
    ("shf_src", "RB"),
    ("shf_dst_acc", 1),
    ("shf_dst", "RB"),
    ("shf_amt", 6),
    ("mac_op", 2),
    ("mac_cross", 1),
    ("mac_acc0", 2),
    ("mac_acc1", 2),
    ("mac_ext", 1),
    ("mac_dst", "RB"),
    ("mac_a", "RB"),
    ("mac_b", "RB"),
    ("alu_en", 1),
    ("alu_op", 4),
    ("alu_dual", 1),
    ("alu_sat", 1),
    ("alu_imm_en", 1),
    ("alu_dst", "RB"),
    ("alu_a", "RB"),
    ("alu_b", "RB"),
    ("alu_imm", 16),
)

# signed fields are kept as their raw bits; a negative value is masked
SIGNED_FIELDS = {"lsu_inc": 8, "alu_imm": 16}

PORT_FIELDS = ("alu_a", "alu_b", "mac_a", "mac_b", "shf_src", "lsu_reg")


class IllegalProgram(Exception):
    pass


class TimingHazard(Exception):
    def __init__(self, bundle, cluster, register, detail):
        self.bundle = bundle
        self.cluster = cluster
        self.register = register
        self.detail = detail
        super().__init__(
            f"bundle {bundle}, cluster {cluster}, {register}: {detail}")


def field_width(width, rb):
    if width == "RB":
        return rb
    return width


def bundle_width(rb):
    return sum(field_width(width, rb) for _, width in BUNDLE_FIELDS)


@dataclass
class Bundle:
    xrd_en: int = 0
    xrd_port: int = 0
    lsu_en: int = 0
    lsu_op: int = 0
    lsu_areg: int = 0
    lsu_inc: int = 0
    lsu_reg: int = 0
    shf_en: int = 0
    shf_op: int = 0
    shf_src_acc: int = 0
    shf_src: int = 0
    shf_dst_acc: int = 0
    shf_dst: int = 0
    shf_amt: int = 0
    mac_op: int = 0
    mac_cross: int = 0
    mac_acc0: int = 0
    mac_acc1: int = 0
    mac_ext: int = 0
    mac_dst: int = 0
    mac_a: int = 0
    mac_b: int = 0
    alu_en: int = 0
    alu_op: int = 0
    alu_dual: int = 0
    alu_sat: int = 0
    alu_imm_en: int = 0
    alu_dst: int = 0
    alu_a: int = 0
    alu_b: int = 0
    alu_imm: int = 0

    def __post_init__(self):
        for name, width in SIGNED_FIELDS.items():
            value = getattr(self, name)
            if -(1 << (width - 1)) <= value < 0:
                setattr(self, name, value & ((1 << width) - 1))

    def check(self, rb):
        for name, width in BUNDLE_FIELDS:
            bits = field_width(width, rb)
            value = getattr(self, name)
            if not isinstance(value, int) or value < 0 or value >> bits:
                raise ValueError(
                    f"field {name} = {value!r} does not fit {bits} bits")

    def encode(self, rb):
        self.check(rb)
        word = 0
        for name, width in BUNDLE_FIELDS:
            bits = field_width(width, rb)
            word = (word << bits) | getattr(self, name)
        return word

    @classmethod
    def decode(cls, word, rb):
        if word < 0 or word >> bundle_width(rb):
            raise ValueError(f"word does not fit {bundle_width(rb)} bits")
        values = {}
        for name, width in reversed(BUNDLE_FIELDS):
            bits = field_width(width, rb)
            values[name] = word & ((1 << bits) - 1)
            word >>= bits
        return cls(**values)

    def merge(self, other):
        # slots of other that are active replace this bundle's slots
        merged = dataclasses.replace(self)
        for slot, enable in (("alu", "alu_en"), ("mac", None),
                             ("shf", "shf_en"), ("lsu", "lsu_en"),
                             ("xrd", "xrd_en")):
            if enable is None:
                active = other.mac_op != MAC_NONE or other.mac_ext
            else:
                active = getattr(other, enable)
            if not active:
                continue
            for name, _ in BUNDLE_FIELDS:
                if name.startswith(slot + "_"):
                    setattr(merged, name, getattr(other, name))
        return merged


# bundle builders

def nop():
    return Bundle()


def alu(op, dst, a=0, b=0, imm=None, dual=False, sat=False):
    bundle = Bundle(alu_en=1, alu_op=op, alu_dst=dst, alu_a=a, alu_b=b,
                    alu_dual=int(dual), alu_sat=int(sat))
    if imm is not None:
        bundle.alu_imm_en = 1
        bundle.alu_imm = imm & MASK16
    return bundle


def mac(op, a, b, acc0=0, acc1=1, cross=False, ext=False, dst=0):
    return Bundle(mac_op=op, mac_a=a, mac_b=b, mac_acc0=acc0, mac_acc1=acc1,
                  mac_cross=int(cross), mac_ext=int(ext), mac_dst=dst)


def extract(dst, acc0=0, acc1=1):
    return Bundle(mac_ext=1, mac_dst=dst, mac_acc0=acc0, mac_acc1=acc1)


def shf(op, dst, src, amount=0, src_acc=False, dst_acc=False):
    return Bundle(shf_en=1, shf_op=op, shf_dst=dst, shf_src=src,
                  shf_amt=amount, shf_src_acc=int(src_acc),
                  shf_dst_acc=int(dst_acc))


def lsu(op, reg=0, areg=0, inc=0):
    return Bundle(lsu_en=1, lsu_op=op, lsu_reg=reg, lsu_areg=areg,
                  lsu_inc=inc & 0xFF)


def cross(bundle, port):
    merged = dataclasses.replace(bundle)
    merged.xrd_en = 1
    merged.xrd_port = port
    return merged


def combine(*bundles):
    merged = Bundle()
    for bundle in bundles:
        merged = merged.merge(bundle)
    return merged


# register reads of a bundle, by port

def read_ports(bundle):
    ports = []
    if bundle.alu_en:
        if bundle.alu_op != ALU_MOV:
            ports.append(0)
        if not bundle.alu_imm_en and bundle.alu_op not in (ALU_ABS, ALU_NEG):
            ports.append(1)
    if bundle.mac_op != MAC_NONE:
        ports.append(2)
        ports.append(3)
    if bundle.shf_en and not bundle.shf_src_acc:
        ports.append(4)
    if bundle.lsu_en and bundle.lsu_op in (LSU_SW, LSU_SH, LSU_SETA,
                                           LSU_SETB, LSU_SETL):
        ports.append(5)
    return ports


@dataclass
class Write:
    bundle: int
    port: str
    register: int
    value: int

    @property
    def latency(self):
        return WRITE_PORTS[self.port]["latency"]

    @property
    def seen(self):
        return self.bundle + self.latency

    @property
    def landing(self):
        return self.bundle + WRITE_PORTS[self.port]["landing"]

    def key(self):
        return (self.landing, self.bundle, WRITE_PORTS[self.port]["priority"])


@dataclass
class Result:
    requests: list = field(default_factory=list)
    rf: list = field(default_factory=list)
    acc: list = field(default_factory=list)
    areg: list = field(default_factory=list)
    mem: list = field(default_factory=list)
    sat: list = field(default_factory=list)
    macs: int = 0
    xreads: int = 0
    writes: list = field(default_factory=list)


class Cluster:
    def __init__(self, nregs, memory):
        self.rf = [None] * nregs
        self.acc = [None] * 4
        self.areg = [[0, 0, 0] for _ in range(4)]
        self.sat = False
        self.memory = dict(memory or {})
        self.undefined_halves = set()


def counter_add(value, amount, release=RELEASE):
    """A counter plus amount. The sum is taken on 33 bits; release 1.0
    keeps its low 32 bits (wraps), release 1.1 stops at all ones."""
    if release not in (RELEASE_1_0, RELEASE_1_1):
        raise ValueError(f"unknown release {release}")
    total = value + amount
    if release == RELEASE_1_0:
        return total & MASK32
    return min(total, COUNTER_MAX)


class Counters:
    """CYCLES and MACS cycle by cycle, as the clk side keeps them.

    Each call of cycle() is one clk cycle and ends at its edge:
    - CYCLES adds 1 at the edge that ends a cycle with CNT_EN set;
    - MACS adds, at the edge that ends a cycle, the products made in the
      cycle before it (counted only if CNT_EN was set in that cycle);
    - release 1.1: a write performed in a cycle loads its word at the edge
      that ends the cycle, and the count that this edge would have applied
      is lost; the products made in the write's own cycle are added at the
      next edge. Stopping at all ones is not a state: a later write counts
      on from the written word;
    - the retimed rst_n active in a cycle clears both at its edge, and wins
      over a write at the same edge.
    A read performed in a cycle returns the value before that cycle's count.
    """

    def __init__(self, release=RELEASE):
        if release not in (RELEASE_1_0, RELEASE_1_1):
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.cycles = 0
        self.macs = 0
        # products of the previous cycle, added at the end of this one
        self.pending = 0

    def read(self, address):
        """The value an access performed in the present cycle returns."""
        if address == ADDR_CYCLES:
            return self.cycles
        if address == ADDR_MACS:
            return self.macs
        raise ValueError(f"{address:#x} is not a counter")

    def cycle(self, cnt_en=False, products=0, write=None, reset=False):
        """Ends one clk cycle. cnt_en: MODE.CNT_EN in the cycle; products:
        the products made in the cycle, 0 to 4; write: (address, word) of a
        write performed in the cycle, or None; reset: the retimed rst_n is
        active in the cycle."""
        if not 0 <= products <= 4:
            raise ValueError("at most four products a cycle")
        if reset:
            self.cycles = 0
            self.macs = 0
            self.pending = 0
            return
        address = None
        word = 0
        if write is not None and self.release == RELEASE_1_1:
            address, word = write

        # CYCLES: the write's word, else one more while CNT_EN
        if address == ADDR_CYCLES:
            self.cycles = word & MASK32
        elif cnt_en:
            self.cycles = counter_add(self.cycles, 1, self.release)

        # MACS: the write's word, else the previous cycle's products
        if address == ADDR_MACS:
            self.macs = word & MASK32
        else:
            self.macs = counter_add(self.macs, self.pending, self.release)

        self.pending = products if cnt_en else 0


class Core:
    def __init__(self, nregs=16, mem=None, release=RELEASE):
        if not 2 <= nregs <= 32:
            raise ValueError("nregs out of range")
        if release not in (RELEASE_1_0, RELEASE_1_1):
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.nregs = nregs
        self.rb = max(1, (nregs - 1).bit_length())
        memories = mem if mem is not None else ({}, {})
        self.clusters = [Cluster(nregs, memories[0]), Cluster(nregs, memories[1])]
        self.mode = MODE_RESET
        self.macs = 0

    # state views, one list per cluster

    @property
    def rf(self):
        return [cluster.rf for cluster in self.clusters]

    @property
    def acc(self):
        return [cluster.acc for cluster in self.clusters]

    @property
    def areg(self):
        return [cluster.areg for cluster in self.clusters]

    @property
    def mem(self):
        return [cluster.memory for cluster in self.clusters]

    @property
    def sat(self):
        return [cluster.sat for cluster in self.clusters]

    def write_mode(self, value):
        self.mode = value & (MODE_FRAC | MODE_CNT_EN)

    def write_macs(self, value):
        # a register-port write of MACS between runs; ignored in release 1.0
        if self.release == RELEASE_1_1:
            self.macs = value & MASK32

    def clear_status(self, mask):
        # write 1 to clear: bit 0 SAT0, bit 1 SAT1
        for index, cluster in enumerate(self.clusters):
            if (mask >> index) & 1:
                cluster.sat = False

    def run(self, pairs, back_to_back=False):
        run = Run(self, pairs, back_to_back)
        result = run.execute()

        # commit only a run that completed
        self.clusters = run.clusters
        self.macs = run.macs
        return result


class Run:
    # enforce=False evaluates in order without the timing-safe checks; the
    # model's own tests use it to show that the rule matters
    def __init__(self, core, pairs, back_to_back, enforce=True):
        self.core = core
        self.enforce = enforce
        self.nregs = core.nregs
        self.rb = core.rb
        self.pairs = [tuple(pair) for pair in pairs]
        self.back_to_back = back_to_back
        self.frac = bool(core.mode & MODE_FRAC)
        self.count = bool(core.mode & MODE_CNT_EN)
        self.clusters = copy.deepcopy(core.clusters)
        self.macs = core.macs
        self.xreads = 0

        # register state at the start of the run, writes of this run by
        # register, and the in-order state used by the timing-safe rule
        self.initial = [list(cluster.rf) for cluster in self.clusters]
        self.log = [[[] for _ in range(self.nregs)] for _ in range(2)]
        self.ordered = [list(cluster.rf) for cluster in self.clusters]

        # accumulator state before each bundle, and the bundles that wrote
        # each accumulator
        self.acc_before = [[], []]
        self.acc_writers = [[[] for _ in range(4)] for _ in range(2)]

        self.requests = [[], []]

    # checks

    def illegal(self, number, cluster, text):
        raise IllegalProgram(f"bundle {number}, cluster {cluster}: {text}")

    def check_register(self, number, cluster, index, what):
        if index >= self.nregs:
            self.illegal(number, cluster,
                         f"{what} names r{index}, beyond NREGS = {self.nregs}")

    def check_bundle(self, number, cluster, bundle):
        if not isinstance(bundle, Bundle):
            raise TypeError("a pair holds two Bundle objects")
        bundle.check(self.rb)

        for port in read_ports(bundle):
            self.check_register(number, cluster,
                                getattr(bundle, PORT_FIELDS[port]),
                                f"read port R{port}")
        if bundle.alu_en:
            self.check_register(number, cluster, bundle.alu_dst, "W0")
        if bundle.shf_en and not bundle.shf_dst_acc:
            self.check_register(number, cluster, bundle.shf_dst, "W1")
        if bundle.mac_ext:
            self.check_register(number, cluster, bundle.mac_dst, "W2")
        if bundle.lsu_en and bundle.lsu_op in (LSU_LW, LSU_LH, LSU_LHU):
            self.check_register(number, cluster, bundle.lsu_reg, "W3")

        if bundle.mac_op != MAC_NONE and bundle.mac_acc0 == bundle.mac_acc1:
            self.illegal(number, cluster,
                         f"both MAC halves name a{bundle.mac_acc0}")
        if bundle.xrd_en and bundle.xrd_port not in read_ports(bundle):
            self.illegal(number, cluster,
                         f"cross read names port R{bundle.xrd_port}, "
                         "which the bundle does not read")

    # register reads

    def read_own(self, number, cluster, index):
        writes = self.log[cluster][index]
        if self.back_to_back:
            seen = [write for write in writes if write.seen <= number]
            value = self.latest(seen, self.initial[cluster][index])
        else:
            for write in writes:
                if not self.enforce:
                    break
                if write.bundle < number and number - write.bundle < write.latency:
                    raise TimingHazard(
                        number, cluster, f"r{index}",
                        f"read {number - write.bundle} bundles after the "
                        f"{write.port} write of bundle {write.bundle}")
            value = self.ordered[cluster][index]
        if value is None:
            self.illegal(number, cluster, f"reads r{index}, which is undefined")
        return value

    def read_other(self, number, cluster, index):
        other = 1 - cluster
        if index >= self.nregs:
            self.illegal(number, cluster, f"cross read names r{index}")
        writes = self.log[other][index]
        if self.back_to_back:
            landed = [write for write in writes if write.landing <= number]
            value = self.latest(landed, self.initial[other][index])
        else:
            for write in writes:
                if not self.enforce:
                    break
                if write.bundle < number and write.landing > number:
                    raise TimingHazard(
                        number, cluster, f"x:r{index}",
                        f"cross read {number - write.bundle} bundles after "
                        f"the {write.port} write of bundle {write.bundle}")
            value = self.ordered[other][index]
        if value is None:
            self.illegal(number, cluster,
                         f"cross read of r{index}, which is undefined")
        return value

    @staticmethod
    def latest(writes, initial):
        if not writes:
            return initial
        return max(writes, key=Write.key).value

    # register writes

    def check_write(self, number, cluster, index, port):
        if self.back_to_back or not self.enforce:
            return
        for write in self.log[cluster][index]:
            if write.bundle < number and number - write.bundle < write.latency:
                raise TimingHazard(
                    number, cluster, f"r{index}",
                    f"{port} write {number - write.bundle} bundles after the "
                    f"{write.port} write of bundle {write.bundle}")

    # accumulator reads

    def read_acc_for_shifter(self, number, cluster, index):
        if self.back_to_back:
            before = max(0, number - SHIFTER_ACCUMULATOR_LATENCY + 1)
            value = self.acc_before[cluster][before][index]
        else:
            for writer in self.acc_writers[cluster][index]:
                if not self.enforce:
                    break
                if number - writer < SHIFTER_ACCUMULATOR_LATENCY:
                    raise TimingHazard(
                        number, cluster, f"a{index}",
                        f"shifter read {number - writer} bundles after the "
                        f"accumulator write of bundle {writer}")
            value = self.clusters[cluster].acc[index]
        if value is None:
            self.illegal(number, cluster, f"reads a{index}, which is undefined")
        return ops.to_signed(value, 40)

    def read_acc(self, number, cluster, index):
        value = self.clusters[cluster].acc[index]
        if value is None:
            self.illegal(number, cluster, f"reads a{index}, which is undefined")
        return ops.to_signed(value, 40)

    # one bundle of one cluster: reads

    def gather(self, number, cluster, bundle):
        values = {}
        for port in read_ports(bundle):
            index = getattr(bundle, PORT_FIELDS[port])
            if bundle.xrd_en and bundle.xrd_port == port:
                values[port] = self.read_other(number, cluster, index)
            else:
                values[port] = self.read_own(number, cluster, index)

        if bundle.shf_en and bundle.shf_src_acc:
            index = bundle.shf_src & 3
            values["shf_acc"] = self.read_acc_for_shifter(number, cluster, index)
        return values

    # one bundle of one cluster: execution

    def execute_bundle(self, number, cluster, bundle, values):
        state = self.clusters[cluster]
        writes = []
        acc_writes = {}

        # alu
        if bundle.alu_en:
            operand_a = values.get(0, 0)
            if bundle.alu_imm_en:
                operand_b = ops.immediate_operand(bundle.alu_imm, bundle.alu_dual)
            else:
                operand_b = values.get(1, 0)
            result, clipped = ops.alu(bundle.alu_op, operand_a, operand_b,
                                      bundle.alu_dual, bundle.alu_sat)
            state.sat |= clipped
            writes.append(Write(number, "W0", bundle.alu_dst, result))

        # shifter
        shifter_acc = None
        if bundle.shf_en:
            if bundle.shf_src_acc:
                source = values["shf_acc"]
            else:
                source = ops.shifter_source_register(values[4], bundle.shf_op)
            result = ops.shift(bundle.shf_op, source, bundle.shf_amt)
            if bundle.shf_dst_acc:
                shifter_acc = (bundle.shf_dst & 3, result)
            else:
                writes.append(Write(number, "W1", bundle.shf_dst,
                                    result & MASK32))

        # mac accumulate
        if bundle.mac_op != MAC_NONE:
            products = ops.mac_products(values[2], values[3],
                                        bundle.mac_cross, self.frac)
            targets = (bundle.mac_acc0, bundle.mac_acc1)
            for target, product in zip(targets, products):
                if bundle.mac_op == ops.MAC_MPY:
                    previous = 0
                else:
                    previous = self.read_acc(number, cluster, target)
                value, clipped = ops.mac_accumulate(bundle.mac_op, previous,
                                                    product)
                state.sat |= clipped
                acc_writes[target] = value & MASK40
            # both halves count; MACS wraps (1.0) or stops (1.1)
            if self.count:
                self.macs = counter_add(self.macs, 2, self.core.release)

        # shifter accumulator write wins over the mac in one bundle
        if shifter_acc is not None:
            acc_writes[shifter_acc[0]] = shifter_acc[1]

        for index, value in acc_writes.items():
            state.acc[index] = value
            self.acc_writers[cluster][index].append(number)

        # mac extract, after this bundle's accumulator writes
        if bundle.mac_ext:
            low, low_clipped = ops.extract(
                self.read_acc(number, cluster, bundle.mac_acc0))
            high, high_clipped = ops.extract(
                self.read_acc(number, cluster, bundle.mac_acc1))
            state.sat |= low_clipped or high_clipped
            writes.append(Write(number, "W2", bundle.mac_dst,
                                (high << 16) | low))

        # load/store
        if bundle.lsu_en:
            load = self.execute_lsu(number, cluster, bundle, values)
            if load is not None:
                writes.append(load)

        for write in writes:
            self.check_write(number, cluster, write.register, write.port)
        return writes

    def execute_lsu(self, number, cluster, bundle, values):
        state = self.clusters[cluster]
        address_register = state.areg[bundle.lsu_areg]
        op = bundle.lsu_op

        if op == LSU_SETA:
            address_register[0] = values[5]
            return None
        if op == LSU_SETB:
            address_register[1] = values[5]
            return None
        if op == LSU_SETL:
            address_register[2] = values[5]
            return None

        address, base, length = address_register
        increment = ops.to_signed(bundle.lsu_inc, 8)
        if length != 0 and abs(increment) > length:
            self.illegal(number, cluster,
                         f"|inc| = {abs(increment)} exceeds length {length}")
        address_register[0] = ops.post_increment(address, bundle.lsu_inc,
                                                 base, length)

        word_address = address >> 2
        enables = ops.byte_enables(op, address)
        halves = [half for half in (0, 1) if (enables >> (2 * half)) & 3]

        if op in (LSU_SW, LSU_SH):
            data = values[5]
            if op == LSU_SH:
                data = ((data & MASK16) << 16) | (data & MASK16)
            self.requests[cluster].append((1, enables, word_address << 2, data))
            self.store(state, word_address, enables, data, halves)
            return None

        self.requests[cluster].append((0, enables, word_address << 2, 0))
        if word_address not in state.memory:
            self.illegal(number, cluster,
                         f"load from word 0x{word_address:x}, never written "
                         "and not in the memory image")
        for half in halves:
            if (word_address, half) in state.undefined_halves:
                self.illegal(number, cluster,
                             f"load from word 0x{word_address:x}, whose half "
                             f"{half} was never written")
        value = ops.load_value(op, address, state.memory[word_address])
        return Write(number, "W3", bundle.lsu_reg, value)

    @staticmethod
    def store(state, word_address, enables, data, halves):
        # a half store to a word missing from the image leaves the other
        # half undefined; the image shows it as 0
        if word_address not in state.memory:
            state.memory[word_address] = 0
            for half in (0, 1):
                state.undefined_halves.add((word_address, half))
        mask = 0
        for half in halves:
            mask |= MASK16 << (16 * half)
            state.undefined_halves.discard((word_address, half))
        previous = state.memory[word_address]
        state.memory[word_address] = (previous & ~mask & MASK32) | (data & mask)

    # the run

    def execute(self):
        for number, pair in enumerate(self.pairs):
            if len(pair) != 2:
                raise TypeError("each pair holds two bundles")
            for cluster in (0, 1):
                self.check_bundle(number, cluster, pair[cluster])
            for cluster in (0, 1):
                self.acc_before[cluster].append(list(self.clusters[cluster].acc))

            # both clusters read before either writes
            values = [self.gather(number, cluster, pair[cluster])
                      for cluster in (0, 1)]
            if pair[0].xrd_en or pair[1].xrd_en:
                self.xreads += 1

            results = [self.execute_bundle(number, cluster, pair[cluster],
                                           values[cluster])
                       for cluster in (0, 1)]

            for cluster in (0, 1):
                self.commit(cluster, results[cluster])

        return self.finish()

    def commit(self, cluster, writes):
        for write in writes:
            self.log[cluster][write.register].append(write)

        # in-order state: the write that lands last wins within a bundle
        for write in sorted(writes, key=Write.key):
            self.ordered[cluster][write.register] = write.value

    def finish(self):
        result = Result(macs=self.macs, xreads=self.xreads)
        for cluster in (0, 1):
            state = self.clusters[cluster]
            # back to back: every pending write lands in landing order;
            # timing-safe: the in-order state
            if self.back_to_back:
                registers = [self.latest(self.log[cluster][index],
                                         self.initial[cluster][index])
                             for index in range(self.nregs)]
            else:
                registers = list(self.ordered[cluster])
            state.rf = registers

            all_writes = [write for register in self.log[cluster]
                          for write in register]
            all_writes.sort(key=Write.key)

            result.requests.append(list(self.requests[cluster]))
            result.rf.append(list(registers))
            result.acc.append(list(state.acc))
            result.areg.append([tuple(entry) for entry in state.areg])
            result.mem.append(dict(state.memory))
            result.sat.append(state.sat)
            result.writes.append([(write.bundle, write.port, write.register,
                                   write.value) for write in all_writes])
        return result
