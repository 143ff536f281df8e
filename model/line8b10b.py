# 8b/10b code tables

import numpy as np

# 5b/6b sub-block, abcdei, as (RD- code, RD+ code)
_SIX = {
    0: ("100111", "011000"), 1: ("011101", "100010"), 2: ("101101", "010010"),
    3: ("110001", "110001"), 4: ("110101", "001010"), 5: ("101001", "101001"),
    6: ("011001", "011001"), 7: ("111000", "000111"), 8: ("111001", "000110"),
    9: ("100101", "100101"), 10: ("010101", "010101"), 11: ("110100", "110100"),
    12: ("001101", "001101"), 13: ("101100", "101100"), 14: ("011100", "011100"),
    15: ("010111", "101000"), 16: ("011011", "100100"), 17: ("100011", "100011"),
    18: ("010011", "010011"), 19: ("110010", "110010"), 20: ("001011", "001011"),
    21: ("101010", "101010"), 22: ("011010", "011010"), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110", "100110"), 26: ("010110", "010110"),
    27: ("110110", "001001"), 28: ("001110", "001110"), 29: ("101110", "010001"),
    30: ("011110", "100001"), 31: ("101011", "010100"),
}
_SIX_K28 = ("001111", "110000")

# 3b/4b sub-block, fghj, as (RD- code, RD+ code)
_FOUR = {
    0: ("1011", "0100"), 1: ("1001", "1001"), 2: ("0101", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("1010", "1010"), 6: ("0110", "0110"), 7: ("1110", "0001"),
}
_FOUR_A7 = ("0111", "1000")
_FOUR_K = {
    0: ("1011", "0100"), 1: ("0110", "1001"), 2: ("1010", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("0101", "1010"), 6: ("1001", "0110"), 7: ("0111", "1000"),
}

K28_0 = 0x1C
K28_3 = 0x7C
K28_5 = 0xBC
K23_7 = 0xF7
K27_7 = 0xFB
K29_7 = 0xFD
K30_7 = 0xFE
VALID_K = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, K23_7, K27_7, K29_7, K30_7)


def _disparity_after(rd, block):
    ones = block.count("1")
    zeros = len(block) - ones
    if ones > zeros or block in ("000111", "0011"):
        return 1
    if zeros > ones or block in ("111000", "1100"):
        return -1
    return rd


def encode(byte, k, rd):
    """Return the 10-bit code as a string abcdeifghj and the running disparity after it."""
    x = byte & 31
    y = byte >> 5
    side = 0 if rd < 0 else 1

    # 6b sub-block
    if k and x == 28:
        six = _SIX_K28[side]
    else:
        six = _SIX[x][side]
    rd = _disparity_after(rd, six)
    side = 0 if rd < 0 else 1

    # 4b sub-block
    if k and x == 28:
        four = _FOUR_K[y][side]
    elif k:
        four = _FOUR_A7[side]
    elif y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14))):
        four = _FOUR_A7[side]
    else:
        four = _FOUR[y][side]
    rd = _disparity_after(rd, four)
    return six + four, rd


def code_value(code):
    """Pack a code string with bit a as the most significant bit."""
    return int(code, 2)


def _build_decode_table():
    table = {}
    for rd in (-1, 1):
        for byte in range(256):
            code, rd_out = encode(byte, False, rd)
            table[(code_value(code), rd)] = (byte, False, rd_out)
        for byte in VALID_K:
            code, rd_out = encode(byte, True, rd)
            table[(code_value(code), rd)] = (byte, True, rd_out)
    return table


DECODE_TABLE = _build_decode_table()


def decode(value, rd):
    """Decode a 10-bit value. Return byte, k, code error, disparity error and the new disparity."""
    entry = DECODE_TABLE.get((value, rd))
    if entry is not None:
        return entry[0], entry[1], False, False, entry[2]

    # valid code of the other disparity
    entry = DECODE_TABLE.get((value, -rd))
    if entry is not None:
        return entry[0], entry[1], False, True, entry[2]

    # not a code: keep what the 5b/6b half gives and follow the ones count
    ones = bin(value).count("1")
    if ones > 5:
        rd_out = 1
    elif ones < 5:
        rd_out = -1
    else:
        rd_out = rd
    return _guess_byte(value), False, True, False, rd_out


_SIX_REVERSE = {}
for _x, _pair in _SIX.items():
    for _code in _pair:
        _SIX_REVERSE.setdefault(_code, _x)
_FOUR_REVERSE = {}
for _y, _pair in _FOUR.items():
    for _code in _pair:
        _FOUR_REVERSE.setdefault(_code, _y)
for _code in _FOUR_A7:
    _FOUR_REVERSE.setdefault(_code, 7)


def _guess_byte(value):
    text = format(value, "010b")
    x = _SIX_REVERSE.get(text[:6], 0)
    y = _FOUR_REVERSE.get(text[6:], 0)
    return (y << 5) | x


def encode_stream(symbols, kflags, rd=-1):
    """Encode a symbol stream into a bit array, bit a of each code first."""
    bits = np.empty(10 * len(symbols), dtype=np.uint8)
    cache = {}
    for index, (byte, k) in enumerate(zip(symbols, kflags)):
        key = (int(byte), bool(k), rd)
        hit = cache.get(key)
        if hit is None:
            code, rd_next = encode(key[0], key[1], rd)
            hit = (np.frombuffer(code.encode(), dtype=np.uint8) - 48, rd_next)
            cache[key] = hit
        bits[10 * index:10 * index + 10] = hit[0]
        rd = hit[1]
    return bits
