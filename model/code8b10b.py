MINUS = -1
PLUS = 1

# 5b/6b sub-blocks abcdei in the negative-disparity column, D.0 to D.31
SIX = [
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011,
]

# 3b/4b sub-blocks fghj in the negative-disparity column, D.x.0 to D.x.7 (primary 7)
FOUR = [0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110]
FOUR_A7 = 0b0111

# control code groups in the negative-disparity column, the other column is the complement
CONTROL = {
    0x1C: 0b0011110100,
    0x3C: 0b0011111001,
    0x5C: 0b0011110101,
    0x7C: 0b0011110011,
    0x9C: 0b0011110010,
    0xBC: 0b0011111010,
    0xDC: 0b0011110110,
    0xFC: 0b0011111000,
    0xF7: 0b1110101000,
    0xFB: 0b1101101000,
    0xFD: 0b1011101000,
    0xFE: 0b0111101000,
}

K28_5 = 0xBC
COMMA_MINUS = CONTROL[K28_5]
COMMA_PLUS = COMMA_MINUS ^ 0x3FF


def ones(value):
    return bin(value).count("1")


def six_disparity(six, rd):
    count = ones(six)
    if count > 3 or six == 0b000111:
        return PLUS
    if count < 3 or six == 0b111000:
        return MINUS
    return rd


def four_disparity(four, rd):
    count = ones(four)
    if count > 2 or four == 0b0011:
        return PLUS
    if count < 2 or four == 0b1100:
        return MINUS
    return rd


def next_disparity(code, rd):
    return four_disparity(code & 0xF, six_disparity(code >> 4, rd))


def encode_data(value, rd):
    x = value & 0x1F
    y = value >> 5
    six = SIX[x]
    if rd == PLUS and (ones(six) != 3 or six == 0b111000):
        six ^= 0x3F
    rd6 = six_disparity(six, rd)
    if y == 7 and ((rd6 == MINUS and x in (17, 18, 20)) or (rd6 == PLUS and x in (11, 13, 14))):
        four = FOUR_A7
    else:
        four = FOUR[y]
    if rd6 == PLUS and (ones(four) != 2 or four == 0b1100):
        four ^= 0xF
    code = six << 4 | four
    return code, next_disparity(code, rd)


def encode_control(value, rd):
    code = CONTROL[value]
    if rd == PLUS:
        code ^= 0x3FF
    return code, next_disparity(code, rd)


def encode(value, control, rd):
    if control:
        return encode_control(value, rd)
    return encode_data(value, rd)


def build_columns():
    columns = {MINUS: {}, PLUS: {}}
    for rd in (MINUS, PLUS):
        for value in range(256):
            code, _ = encode_data(value, rd)
            columns[rd][code] = (value, False)
        for value in CONTROL:
            code, _ = encode_control(value, rd)
            columns[rd][code] = (value, True)
    return columns


COLUMNS = build_columns()

VALID = "valid"
DISPARITY = "disparity"
INVALID = "invalid"


def decode(code, rd):
    """Return (class, value, control, next running disparity) of a received code group."""
    entry = COLUMNS[rd].get(code)
    if entry is not None:
        status = VALID
    else:
        entry = COLUMNS[-rd].get(code)
        status = DISPARITY if entry is not None else INVALID
    value, control = entry if entry is not None else (None, False)
    return status, value, control, next_disparity(code, rd)


def code_bits(code):
    return [(code >> (9 - i)) & 1 for i in range(10)]
