ALU_ADD = 0
ALU_SUB = 1
ALU_AND = 2
ALU_OR = 3
ALU_XOR = 4
ALU_ANDN = 5
ALU_MIN = 6
ALU_MAX = 7
ALU_CMPEQ = 8
ALU_CMPLT = 9
ALU_CMPLTU = 10
ALU_ABS = 11
ALU_NEG = 12
ALU_MOV = 13
ALU_PACK = 14
ALU_RSUB = 15

MAC_NONE = 0
MAC_MPY = 1
MAC_MAC = 2
MAC_MSU = 3

SHF_LSL = 0
SHF_ASR = 1
SHF_LSR = 2
SHF_NORM = 3

LSU_LW = 0
LSU_LH = 1
LSU_LHU = 2
LSU_SW = 3
LSU_SH = 4
LSU_SETA = 5
LSU_SETB = 6
LSU_SETL = 7

MASK16 = 0xFFFF
MASK32 = 0xFFFF_FFFF
MASK40 = 0xFF_FFFF_FFFF

ACC_MAX = (1 << 39) - 1
ACC_MIN = -(1 << 39)

SATURATING_OPS = (ALU_ADD, ALU_SUB, ALU_RSUB, ALU_ABS, ALU_NEG)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def clamp(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


# alu operand b

def immediate_operand(imm, dual):
    imm &= MASK16
    if dual:
        return (imm << 16) | imm
    return to_unsigned(to_signed(imm, 16), 32)


# alu, one lane

def alu_lane(op, a, b, width, saturate):
    signed_a = to_signed(a, width)
    signed_b = to_signed(b, width)
    mask = (1 << width) - 1

    if op in SATURATING_OPS:
        if op == ALU_ADD:
            exact = signed_a + signed_b
        elif op == ALU_SUB:
            exact = signed_a - signed_b
        elif op == ALU_RSUB:
            exact = signed_b - signed_a
        elif op == ALU_ABS:
            exact = abs(signed_a)
        else:
            exact = -signed_a
        if saturate:
            exact, clipped = clamp(exact, width)
            return exact & mask, clipped
        return exact & mask, False

    if op == ALU_AND:
        result = a & b
    elif op == ALU_OR:
        result = a | b
    elif op == ALU_XOR:
        result = a ^ b
    elif op == ALU_ANDN:
        result = a & ~b
    elif op == ALU_MIN:
        result = min(signed_a, signed_b)
    elif op == ALU_MAX:
        result = max(signed_a, signed_b)
    elif op == ALU_CMPEQ:
        result = int(a == b)
    elif op == ALU_CMPLT:
        result = int(signed_a < signed_b)
    elif op == ALU_CMPLTU:
        result = int(a < b)
    elif op == ALU_MOV:
        result = b
    else:
        raise ValueError(f"alu op {op} has no lane form")
    return result & mask, False


# alu, whole word

def alu(op, a, b, dual, saturate):
    a &= MASK32
    b &= MASK32

    if op == ALU_PACK:
        return ((b & MASK16) << 16) | (a & MASK16), False

    if not dual:
        return alu_lane(op, a, b, 32, saturate)

    low, low_clipped = alu_lane(op, a & MASK16, b & MASK16, 16, saturate)
    high, high_clipped = alu_lane(op, a >> 16, b >> 16, 16, saturate)
    return (high << 16) | low, low_clipped or high_clipped


# mac products

def mac_products(a, b, cross, frac):
    a_low = to_signed(a, 16)
    a_high = to_signed(a >> 16, 16)
    b_low = to_signed(b, 16)
    b_high = to_signed(b >> 16, 16)

    if cross:
        product0 = a_low * b_high
        product1 = a_high * b_low
    else:
        product0 = a_low * b_low
        product1 = a_high * b_high

    # the q30 product is kept whole and shifted at the accumulator input
    if frac:
        product0 *= 2
        product1 *= 2
    return product0, product1


# mac accumulate, signed 40-bit in and out

def mac_accumulate(op, accumulator, product):
    if op == MAC_MPY:
        return product, False
    if op == MAC_MAC:
        exact = accumulator + product
    elif op == MAC_MSU:
        exact = accumulator - product
    else:
        raise ValueError(f"mac op {op} does not accumulate")
    return clamp(exact, 40)


# extract: round half to even, saturate to 16 bits

def extract(accumulator):
    quotient, remainder = divmod(accumulator, 1 << 16)
    if remainder > 0x8000:
        quotient += 1
    elif remainder == 0x8000:
        quotient += quotient & 1
    value, clipped = clamp(quotient, 16)
    return value & MASK16, clipped


# shifter, signed 40-bit source, 40-bit pattern result

def shifter_source_register(value, op):
    if op == SHF_LSR:
        return value & MASK32
    return to_signed(value, 32)


def shift(op, source, amount):
    pattern = source & MASK40

    if op == SHF_LSL:
        if amount >= 40:
            return 0
        return (pattern << amount) & MASK40
    if op == SHF_ASR:
        return (to_signed(pattern, 40) >> amount) & MASK40
    if op == SHF_LSR:
        if amount >= 40:
            return 0
        return pattern >> amount
    return normalize(pattern)


def normalize(pattern):
    sign = (pattern >> 39) & 1
    count = 0
    for bit in range(38, -1, -1):
        if (pattern >> bit) & 1 != sign:
            break
        count += 1
    return count


# address post-increment with modulo

def post_increment(address, increment, base, length):
    # both sums are formed without wrapping (34 and 33 bits), so a buffer
    # based at 0 still wraps correctly on a negative increment
    following = address + to_signed(increment, 8)
    if length != 0:
        if following >= base + length:
            following -= length
        elif following < base:
            following += length
    return following & MASK32


# memory access shapes

def byte_enables(op, address):
    if op in (LSU_LW, LSU_SW):
        return 0b1111
    if (address >> 1) & 1:
        return 0b1100
    return 0b0011


def load_value(op, address, word):
    if op == LSU_LW:
        return word & MASK32
    half = (word >> (16 * ((address >> 1) & 1))) & MASK16
    if op == LSU_LH:
        return to_unsigned(to_signed(half, 16), 32)
    return half
