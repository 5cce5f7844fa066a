#!/usr/bin/env python3
# ============================================================================
# mxdpa.py : bit-exact model of the MX dot-product array
# ============================================================================
"""Bit-exact reference model of ISOBAR-DPA.

Every FP32 value in and out of this module is a bit pattern held in a Python
integer (0 to 0xFFFFFFFF). The arithmetic is done on exact integers, so no
result depends on the host's floating point. The block arithmetic, the FP32
addition, the accumulators and the result port follow the specification.
"""

from __future__ import annotations

import argparse
import random
import sys
from dataclasses import dataclass
from fractions import Fraction
from typing import NamedTuple, Sequence

# ============================================================================
# Constants
# ============================================================================

# FP32 patterns
POSITIVE_ZERO     = 0x00000000
NEGATIVE_ZERO     = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
CANONICAL_NAN     = 0x7FC00000
SIGN_BIT          = 0x80000000
WORD_MASK         = 0xFFFFFFFF

# Array sizes
ROWS       = 4
COLUMNS    = 4
SLOTS      = 16
BLOCK_SIZE = 32
SCALE_NAN  = 0xFF

# ============================================================================
# Formats
# ============================================================================


@dataclass(frozen=True)
class Format:
    """One element format of the OCP MX v1.0 set, with its window."""

    code:            int
    name:            str
    exponent_bits:   int
    mantissa_bits:   int
    bias:            int
    element_bits:    int
    window:          int
    beats_per_block: int

    @property
    def product_bits(self) -> int:
        """Width of the significand product, 2M + 2."""
        return 2 * self.mantissa_bits + 2

    @property
    def element_mask(self) -> int:
        return (1 << self.element_bits) - 1

    @property
    def sign_shift(self) -> int:
        return self.exponent_bits + self.mantissa_bits


E4M3 = Format(0, "E4M3", 4, 3, 7,  8, 24, 2)
E5M2 = Format(1, "E5M2", 5, 2, 15, 8, 32, 2)
E2M3 = Format(2, "E2M3", 2, 3, 1,  6, 12, 2)
E3M2 = Format(3, "E3M2", 3, 2, 3,  6, 18, 2)
E2M1 = Format(4, "E2M1", 2, 1, 1,  4, 8,  1)

FORMATS        = {item.name: item for item in (E4M3, E5M2, E2M3, E3M2, E2M1)}
FORMAT_BY_CODE = {item.code: item for item in FORMATS.values()}


def format_of(fmt) -> Format:
    """Return the Format for a Format, a code 0 to 4 or a name such as "E4M3"."""
    if isinstance(fmt, Format):
        return fmt
    if isinstance(fmt, int):
        if fmt not in FORMAT_BY_CODE:
            raise ValueError(f"unknown format code {fmt}")
        return FORMAT_BY_CODE[fmt]
    name = str(fmt).upper()
    if name.isdigit():
        return format_of(int(name))
    if name not in FORMATS:
        raise ValueError(f"unknown format {fmt!r}")
    return FORMATS[name]


# ============================================================================
# Element decode
# ============================================================================

FINITE   = "finite"
INFINITY = "inf"
NAN      = "nan"


class Element(NamedTuple):
    """A decoded element: value = (-1)^sign * significand * 2^(exponent - bias - M).

    exponent is the effective biased exponent max(e, 1), and significand
    includes the hidden bit for normal elements. kind is "finite", "inf" or "nan".
    """

    sign:        int
    exponent:    int
    significand: int
    kind:        str


def decode_element(fmt, code: int) -> Element:
    """Decode one element code. Bits above the element width are ignored
    (FP6 takes the low six bits of a byte, FP4 the low four)."""
    element_format = format_of(fmt)
    code &= element_format.element_mask
    sign = code >> element_format.sign_shift
    exponent_field = (code >> element_format.mantissa_bits) & ((1 << element_format.exponent_bits) - 1)
    mantissa = code & ((1 << element_format.mantissa_bits) - 1)

    kind = FINITE
    if element_format is E4M3 and exponent_field == 15 and mantissa == 7:
        kind = NAN
    if element_format is E5M2 and exponent_field == 31:
        kind = INFINITY if mantissa == 0 else NAN

    hidden = 1 << element_format.mantissa_bits if exponent_field != 0 else 0
    return Element(sign, max(exponent_field, 1), hidden + mantissa, kind)


def element_value(fmt, code: int):
    """Exact value of one element: a Fraction, or float inf, -inf or nan."""
    element_format = format_of(fmt)
    element = decode_element(element_format, code)
    if element.kind == NAN:
        return float("nan")
    if element.kind == INFINITY:
        return float("-inf") if element.sign else float("inf")
    power = element.exponent - element_format.bias - element_format.mantissa_bits
    value = Fraction(element.significand) * Fraction(2) ** power
    return -value if element.sign else value


def element_code(fmt, sign: int, exponent: int, mantissa: int) -> int:
    """Compose an element code from its sign, exponent field and mantissa field."""
    element_format = format_of(fmt)
    return (sign << element_format.sign_shift) | (exponent << element_format.mantissa_bits) | mantissa


# ============================================================================
# Beats and element packing
# ============================================================================


def pack_beat(elements: Sequence[int], scale: int) -> int:
    """Pack 16 element bytes and a scale byte into a 136-bit beat
    (element byte e at bits 8e, scale at bits 128 to 135)."""
    if len(elements) != SLOTS:
        raise ValueError(f"a beat holds {SLOTS} bytes, got {len(elements)}")
    beat = (scale & 0xFF) << 128
    for index, byte in enumerate(elements):
        beat |= (byte & 0xFF) << (8 * index)
    return beat


def unpack_beat(beat: int) -> tuple[list[int], int]:
    """Split a 136-bit beat into its 16 element bytes and its scale byte."""
    elements = [(beat >> (8 * index)) & 0xFF for index in range(SLOTS)]
    return elements, (beat >> 128) & 0xFF


def elements_to_bytes(fmt, codes: Sequence[int]) -> list[int]:
    """Pack 32 element codes into the block's bytes in beat order
    (32 bytes for FP8 and FP6, 16 bytes for FP4 with element 2s in the low nibble)."""
    element_format = format_of(fmt)
    if len(codes) != BLOCK_SIZE:
        raise ValueError(f"a block holds {BLOCK_SIZE} elements, got {len(codes)}")
    if element_format is E2M1:
        return [(codes[2 * s] & 0xF) | (codes[2 * s + 1] & 0xF) << 4 for s in range(SLOTS)]
    return [code & element_format.element_mask for code in codes]


def bytes_to_elements(fmt, data) -> list[int]:
    """Unpack a block's bytes into its 32 element codes.

    data is either a flat sequence of bytes (32 for FP8 and FP6, 16 for FP4)
    or a sequence of beats, each a sequence of 16 bytes."""
    element_format = format_of(fmt)
    flat = _flatten_bytes(data)
    if len(flat) != SLOTS * element_format.beats_per_block:
        needed = SLOTS * element_format.beats_per_block
        raise ValueError(f"{element_format.name} block needs {needed} bytes, got {len(flat)}")
    if element_format is E2M1:
        codes = []
        for byte in flat:
            codes.append(byte & 0xF)
            codes.append((byte >> 4) & 0xF)
        return codes
    return [byte & element_format.element_mask for byte in flat]


def _flatten_bytes(data) -> list[int]:
    items = list(data)
    if items and not isinstance(items[0], int):
        return [byte for beat in items for byte in beat]
    return items


def block_to_beats(fmt, codes: Sequence[int], scale: int, second_scale: int = 0) -> list[int]:
    """Pack one block (32 element codes and its scale) into its 136-bit beats.
    The second beat of an FP8 or FP6 block carries second_scale, which the array ignores."""
    element_format = format_of(fmt)
    data = elements_to_bytes(element_format, codes)
    if element_format.beats_per_block == 1:
        return [pack_beat(data, scale)]
    return [pack_beat(data[:SLOTS], scale), pack_beat(data[SLOTS:], second_scale)]


def beats_to_block(fmt, beats: Sequence[int]) -> tuple[list[int], int]:
    """Unpack one block's 136-bit beats into (32 element codes, scale).
    The scale is taken from the first beat."""
    element_format = format_of(fmt)
    if len(beats) != element_format.beats_per_block:
        needed = element_format.beats_per_block
        raise ValueError(f"{element_format.name} block is {needed} beats, got {len(beats)}")
    unpacked = [unpack_beat(beat) for beat in beats]
    return bytes_to_elements(element_format, [elements for elements, _ in unpacked]), unpacked[0][1]


# ============================================================================
# FP32 rounding and addition
# ============================================================================


def round_fp32(negative: bool, magnitude: int, exponent: int) -> int:
    """Round (-1)^negative * magnitude * 2^exponent to FP32 bits.

    Round to nearest even at unbounded exponent, then a rounded magnitude of
    2^128 or more gives Inf and one below 2^-126 gives a zero of the same sign.
    magnitude must be positive."""
    if magnitude <= 0:
        raise ValueError("magnitude must be positive")
    sign = SIGN_BIT if negative else 0

    length = magnitude.bit_length()
    if length > 24:
        drop = length - 24
        kept = magnitude >> drop
        rest = magnitude - (kept << drop)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        exponent += drop
        if kept == 1 << 24:
            kept >>= 1
            exponent += 1
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length

    unbiased = exponent + 23
    if unbiased > 127:
        return sign | POSITIVE_INFINITY
    if unbiased < -126:
        return sign
    return sign | (unbiased + 127) << 23 | (kept - (1 << 23))


def fp32_is_nan(bits: int) -> bool:
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def fp32_is_infinity(bits: int) -> bool:
    return (bits & 0x7FFFFFFF) == POSITIVE_INFINITY


def fp32_exact(bits: int) -> tuple[int, int, int]:
    """Split finite FP32 bits into (sign, magnitude, exponent) with
    value = (-1)^sign * magnitude * 2^exponent. Subnormals are taken at their value."""
    sign = (bits >> 31) & 1
    exponent_field = (bits >> 23) & 0xFF
    fraction = bits & 0x007FFFFF
    if exponent_field == 0:
        return sign, fraction, -149
    return sign, fraction | 1 << 23, exponent_field - 150


def fp32_value(bits: int):
    """Exact value of FP32 bits: a Fraction, or float inf, -inf or nan."""
    bits &= WORD_MASK
    if fp32_is_nan(bits):
        return float("nan")
    if fp32_is_infinity(bits):
        return float("-inf") if bits & SIGN_BIT else float("inf")
    sign, magnitude, exponent = fp32_exact(bits)
    value = Fraction(magnitude) * Fraction(2) ** exponent
    return -value if sign else value


def fp32_add(x: int, y: int) -> int:
    """FP32 addition of the array's accumulators and final sum, bits in and bits out.

    Round to nearest even of the exact sum at unbounded exponent. A rounded
    magnitude below 2^-126 gives a zero with the sign of the exact sum, and one
    of 2^128 or more gives Inf. An exact zero sum of two nonzero values is +0,
    (-0) + (-0) is -0 and any other sum of zeros is +0. Inf plus a finite value
    is that Inf, Inf plus Inf of the other sign is NaN, and every NaN result is
    0x7FC00000. The array never produces subnormal operands; one given here is
    taken at its exact value."""
    x &= WORD_MASK
    y &= WORD_MASK

    # specials
    if fp32_is_nan(x) or fp32_is_nan(y):
        return CANONICAL_NAN
    if fp32_is_infinity(x) and fp32_is_infinity(y):
        return x if x == y else CANONICAL_NAN
    if fp32_is_infinity(x):
        return x
    if fp32_is_infinity(y):
        return y

    # exact sum
    terms = []
    for bits in (x, y):
        sign, magnitude, exponent = fp32_exact(bits)
        if magnitude:
            terms.append((-magnitude if sign else magnitude, exponent))
    if not terms:
        return NEGATIVE_ZERO if x == NEGATIVE_ZERO and y == NEGATIVE_ZERO else POSITIVE_ZERO

    low = min(exponent for _, exponent in terms)
    total = sum(value << (exponent - low) for value, exponent in terms)
    if total == 0:
        return POSITIVE_ZERO
    return round_fp32(total < 0, abs(total), low)


# ============================================================================
# Block dot product
# ============================================================================


class Product(NamedTuple):
    """One slot product: P = sig_a * sig_b, x = eff_a + eff_b."""

    sign:        int
    significand: int
    exponent:    int


@dataclass
class BlockTrace:
    """Intermediate values of one block, for debugging a datapath against the model.

    special is None, "nan" or "inf". For a finite block, products holds the 32
    finite products, maximum is X (None when every product is zero), aligned
    holds the 32 signed aligned values a, total is S, and the block value is
    S * 2^exponent before rounding. bits is the FP32 result."""

    special:  str | None
    products: list[Product]
    maximum:  int | None
    aligned:  list[int]
    total:    int
    exponent: int
    bits:     int


def block_trace(fmt, a_elements: Sequence[int], b_elements: Sequence[int],
                scale_a: int, scale_b: int) -> BlockTrace:
    """Work one block from 32 A and 32 B element codes and the two E8M0 scales."""
    element_format = format_of(fmt)
    if len(a_elements) != BLOCK_SIZE or len(b_elements) != BLOCK_SIZE:
        raise ValueError(f"a block holds {BLOCK_SIZE} elements")
    a_decoded = [decode_element(element_format, code) for code in a_elements]
    b_decoded = [decode_element(element_format, code) for code in b_elements]

    # NaN and Inf
    is_nan = scale_a == SCALE_NAN or scale_b == SCALE_NAN
    infinity_signs = set()
    for a, b in zip(a_decoded, b_decoded):
        if a.kind == NAN or b.kind == NAN:
            is_nan = True
        elif a.kind == INFINITY or b.kind == INFINITY:
            other = b if a.kind == INFINITY else a
            if other.kind == FINITE and other.significand == 0:
                is_nan = True
            else:
                infinity_signs.add(a.sign ^ b.sign)
    if len(infinity_signs) == 2:
        is_nan = True
    if is_nan:
        return BlockTrace(NAN, [], None, [], 0, 0, CANONICAL_NAN)
    if infinity_signs:
        sign = infinity_signs.pop()
        return BlockTrace(INFINITY, [], None, [], 0, 0, NEGATIVE_INFINITY if sign else POSITIVE_INFINITY)

    # products and block maximum
    products = [Product(a.sign ^ b.sign, a.significand * b.significand, a.exponent + b.exponent)
                for a, b in zip(a_decoded, b_decoded)]
    nonzero = [product.exponent for product in products if product.significand]
    if not nonzero:
        return BlockTrace(None, products, None, [0] * BLOCK_SIZE, 0, 0, POSITIVE_ZERO)
    maximum = max(nonzero)

    # alignment, truncation toward zero, then sign
    aligned = []
    for product in products:
        shift = maximum - product.exponent
        magnitude = 0
        if product.significand and shift < element_format.window:
            magnitude = (product.significand << (element_format.window - element_format.product_bits)) >> shift
        aligned.append(-magnitude if product.sign else magnitude)

    # exact sum, scales, one rounding
    total = sum(aligned)
    exponent = maximum - 2 * element_format.bias + 2 - element_format.window + scale_a + scale_b - 254
    bits = POSITIVE_ZERO if total == 0 else round_fp32(total < 0, abs(total), exponent)
    return BlockTrace(None, products, maximum, aligned, total, exponent, bits)


def block_value_elements(fmt, a_elements: Sequence[int], b_elements: Sequence[int],
                         scale_a: int, scale_b: int) -> int:
    """FP32 bits of one block from 32 A and 32 B element codes (element form).

    Codes are the element bit patterns (8 bits FP8, 6 bits FP6, 4 bits FP4),
    element 0 first. scale_a and scale_b are the E8M0 scale bytes."""
    return block_trace(fmt, a_elements, b_elements, scale_a, scale_b).bits


def block_value(fmt, a_bytes, b_bytes, scale_a: int, scale_b: int) -> int:
    """FP32 bits of one block from its A and B bytes as they sit in the beats.

    fmt is a Format, a code 0 to 4 or a name. a_bytes and b_bytes are either a
    flat list of bytes in beat order (32 for FP8 and FP6, beat 1 first; 16 for
    FP4, element 2s in the low nibble of byte s) or a list of beats, each a
    list of 16 bytes. FP6 ignores bits 7 and 6 of each byte. scale_a and
    scale_b are the blocks' E8M0 scales (the first beat's scale byte)."""
    element_format = format_of(fmt)
    a_elements = bytes_to_elements(element_format, a_bytes)
    b_elements = bytes_to_elements(element_format, b_bytes)
    return block_value_elements(element_format, a_elements, b_elements, scale_a, scale_b)


def block_value_beats(fmt, a_beats: Sequence[int], b_beats: Sequence[int]) -> int:
    """FP32 bits of one block from its 136-bit A and B beats (scale from the first beat)."""
    a_elements, scale_a = beats_to_block(fmt, a_beats)
    b_elements, scale_b = beats_to_block(fmt, b_beats)
    return block_value_elements(fmt, a_elements, b_elements, scale_a, scale_b)


# ============================================================================
# Tile
# ============================================================================


class Tile:
    """The two accumulators of one tile and their block parity.

    take() adds one block value into the accumulator that the parity selects
    and flips the parity, which carries on across results. The first block an
    accumulator takes in a result overwrites it. finish() returns
    ACC0 + ACC1, counting an accumulator that took no block as +0."""

    def __init__(self, parity: int = 0):
        self.accumulators = [POSITIVE_ZERO, POSITIVE_ZERO]
        self.taken        = [False, False]
        self.parity       = parity & 1

    def take(self, block_bits: int) -> None:
        index = self.parity
        if self.taken[index]:
            self.accumulators[index] = fp32_add(self.accumulators[index], block_bits)
        else:
            self.accumulators[index] = block_bits & WORD_MASK
            self.taken[index] = True
        self.parity ^= 1

    def finish(self) -> int:
        operands = [value if taken else POSITIVE_ZERO
                    for value, taken in zip(self.accumulators, self.taken)]
        self.taken = [False, False]
        return fp32_add(operands[0], operands[1])


def tile_results(block_values: Sequence[Sequence[int]], parity: int = 0) -> list[int]:
    """Results of one tile from FP32 block values, one list of block bits per result."""
    tile = Tile(parity)
    results = []
    for blocks in block_values:
        for bits in blocks:
            tile.take(bits)
        results.append(tile.finish())
    return results


def stream_blocks(fmt, beats: Sequence[int]) -> list[tuple[list[int], int]]:
    """Cut one operand stream of 136-bit beats into blocks of (element codes, scale)."""
    element_format = format_of(fmt)
    if len(beats) % element_format.beats_per_block:
        raise ValueError("the stream ends inside a block")
    step = element_format.beats_per_block
    return [beats_to_block(element_format, beats[index:index + step]) for index in range(0, len(beats), step)]


def tile_run(fmt, kblocks: int, results: int, a_beats: Sequence[int], b_beats: Sequence[int]) -> list[int]:
    """Results of one tile over a run, from its A row and B column beat streams."""
    element_format = format_of(fmt)
    a_blocks = stream_blocks(element_format, a_beats)
    b_blocks = stream_blocks(element_format, b_beats)
    _check_stream_length(kblocks, results, a_blocks)
    _check_stream_length(kblocks, results, b_blocks)

    values = []
    for n in range(results):
        result = []
        for k in range(n * kblocks, (n + 1) * kblocks):
            (a_elements, scale_a), (b_elements, scale_b) = a_blocks[k], b_blocks[k]
            result.append(block_value_elements(element_format, a_elements, b_elements, scale_a, scale_b))
        values.append(result)
    return tile_results(values)


def _check_stream_length(kblocks: int, results: int, blocks) -> None:
    if len(blocks) != kblocks * results:
        raise ValueError(f"stream holds {len(blocks)} blocks, the run needs {kblocks * results}")


# ============================================================================
# Array and result port
# ============================================================================


@dataclass
class ArrayRun:
    """Outcome of one run: results[n][r][c] is the FP32 bits of C[r][c] of result n,
    and port_beats lists (res_data, res_last) for every result-port beat in order."""

    results:    list[list[list[int]]]
    port_beats: list[tuple[int, int]]


def result_beats(matrix: Sequence[Sequence[int]]) -> list[tuple[int, int]]:
    """The four result-port beats of one 4x4 result: row r carries C[r][c] at
    bits 32c of res_data, and res_last is 1 on row 3."""
    beats = []
    for row in range(ROWS):
        data = 0
        for column in range(COLUMNS):
            data |= (matrix[row][column] & WORD_MASK) << (32 * column)
        beats.append((data, 1 if row == ROWS - 1 else 0))
    return beats


def array_run(fmt, kblocks: int, results: int,
              a_streams: Sequence[Sequence[int]], b_streams: Sequence[Sequence[int]]) -> ArrayRun:
    """Run the 4x4 array.

    a_streams[r] is the beat stream of A row r and b_streams[c] that of B
    column c, each a list of 136-bit beats, kblocks * results blocks long.
    Result n takes blocks n * kblocks to (n + 1) * kblocks - 1 of every stream."""
    element_format = format_of(fmt)
    if len(a_streams) != ROWS or len(b_streams) != COLUMNS:
        raise ValueError("the array takes four A and four B streams")
    a_blocks = [stream_blocks(element_format, stream) for stream in a_streams]
    b_blocks = [stream_blocks(element_format, stream) for stream in b_streams]
    for blocks in a_blocks + b_blocks:
        _check_stream_length(kblocks, results, blocks)

    tiles = [[Tile() for _ in range(COLUMNS)] for _ in range(ROWS)]
    matrices = []
    port = []
    for n in range(results):
        for k in range(n * kblocks, (n + 1) * kblocks):
            for row in range(ROWS):
                a_elements, scale_a = a_blocks[row][k]
                for column in range(COLUMNS):
                    b_elements, scale_b = b_blocks[column][k]
                    value = block_value_elements(element_format, a_elements, b_elements, scale_a, scale_b)
                    tiles[row][column].take(value)
        matrix = [[tiles[row][column].finish() for column in range(COLUMNS)] for row in range(ROWS)]
        matrices.append(matrix)
        port.extend(result_beats(matrix))
    return ArrayRun(matrices, port)


# ============================================================================
# Throughput
# ============================================================================


def cycles_per_result(fmt, kblocks: int) -> int:
    """Steady-state cycles per result with res_ready high: max(2k, 4) in FP8 and
    FP6, max(k, 4) in FP4, because the result port needs four beats a result."""
    element_format = format_of(fmt)
    return max(element_format.beats_per_block * kblocks, ROWS)


def macs_per_cycle(fmt, kblocks: int) -> float:
    """Steady-state element products per cycle over the 16 tiles."""
    return ROWS * COLUMNS * BLOCK_SIZE * kblocks / cycles_per_result(fmt, kblocks)


def result_latency(fmt) -> int:
    """Edges from the edge that accepts the last beat of a result (E0) to the
    edge after which res_valid of row 0 is first high, with the pipeline and
    drain otherwise empty: 15 in FP4, 16 in FP8 and FP6."""
    return 15 if format_of(fmt).beats_per_block == 1 else 16


# ============================================================================
# Random operands
# ============================================================================

KINDS = {
    "normal":     4.0,
    "subnormal":  1.0,
    "second_max": 1.0,
    "spread":     2.0,
    "cancel":     1.0,
    "tiny_scale": 1.0,
    "zero":       0.5,
    "max":        0.5,
    "huge_scale": 1.5,
    "special":    1.5,
}

# A block of these kinds usually turns its whole result into Inf or NaN, so
# their weight in a run is divided by KBLOCKS.
RESULT_POISONING = ("huge_scale", "special")


def _top_exponent(element_format: Format) -> int:
    return 30 if element_format is E5M2 else (1 << element_format.exponent_bits) - 1


def _finite_code(element_format: Format, rng: random.Random, low: int = 0, high: int | None = None) -> int:
    high = _top_exponent(element_format) if high is None else high
    exponent = rng.randint(low, high)
    mantissa = rng.randrange(1 << element_format.mantissa_bits)
    if element_format is E4M3 and exponent == 15 and mantissa == 7:
        mantissa = 6
    return element_code(element_format, rng.randrange(2), exponent, mantissa)


def _max_code(element_format: Format, sign: int) -> int:
    mantissa = (1 << element_format.mantissa_bits) - 1
    if element_format is E4M3:
        mantissa = 6
    return element_code(element_format, sign, _top_exponent(element_format), mantissa)


def _zero_code(element_format: Format, rng: random.Random) -> int:
    return rng.randrange(2) << element_format.sign_shift


def _draw_codes(element_format: Format, rng: random.Random, kind: str, large: set) -> list[int]:
    top = _top_exponent(element_format)
    codes = []
    for index in range(BLOCK_SIZE):
        if kind == "zero":
            codes.append(_zero_code(element_format, rng))
        elif kind == "max":
            codes.append(_max_code(element_format, rng.randrange(2)))
        elif kind == "subnormal":
            if rng.random() < 0.7:
                codes.append(_finite_code(element_format, rng, 0, 0))
            else:
                codes.append(_finite_code(element_format, rng, 1, min(2, top)))
        elif kind == "second_max":
            if index < BLOCK_SIZE // 2:
                codes.append(_finite_code(element_format, rng, 0, top // 2))
            else:
                codes.append(_finite_code(element_format, rng, top // 2, top))
        elif kind == "spread":
            if index in large:
                codes.append(_finite_code(element_format, rng, max(top - 1, 0), top))
            else:
                codes.append(_finite_code(element_format, rng, 0, min(3, top)))
        elif rng.random() < 0.1:
            codes.append(_zero_code(element_format, rng))
        else:
            codes.append(_finite_code(element_format, rng))
    return codes


def _draw_scales(rng: random.Random, kind: str, count: int) -> list[int]:
    if kind == "tiny_scale":
        centre = rng.randint(94, 134) // 2
    elif kind == "huge_scale":
        centre = rng.randint(360, 390) // 2
    else:
        return [127 + rng.randint(-4, 4) for _ in range(count)]
    return [centre + rng.randint(-6, 6) for _ in range(count)]


def random_operands(fmt, rng: random.Random, kind: str = "normal",
                    rows: int = ROWS, columns: int = COLUMNS):
    """Draw the A blocks of `rows` rows and the B blocks of `columns` columns for
    one block position of a run, all of one kind.

    Returns (a_blocks, b_blocks), each a list of (32 element codes, scale).
    Kinds:
      normal        random finite elements, one in ten zero, scales 123 to 131
      subnormal     mostly subnormal elements
      second_max    small exponents in beat 1, large in beat 2, so that the
                    block maximum sits in the second beat
      spread        a few large products among tiny ones, so that truncation
                    below the window matters
      cancel        A element i + 16 is the negation of element i and B elements
                    repeat, so that every product pair cancels; one A element
                    of some rows is then redrawn for near cancellation
      tiny_scale    scales that put results near the flush limit
      huge_scale    scales that put results near the overflow limit
      zero          zeros of both signs
      max           largest finite magnitudes of random sign
      special       normal blocks with one NaN, Inf, Inf times zero, Inf of
                    both signs or 0xFF scale placed in one row or column"""
    element_format = format_of(fmt)
    if kind not in KINDS:
        raise ValueError(f"unknown kind {kind!r}")
    large = set(rng.sample(range(BLOCK_SIZE), rng.randint(1, 3)))
    a_codes = [_draw_codes(element_format, rng, kind, large) for _ in range(rows)]
    b_codes = [_draw_codes(element_format, rng, kind, large) for _ in range(columns)]
    a_scales = _draw_scales(rng, kind, rows)
    b_scales = _draw_scales(rng, kind, columns)

    if kind == "cancel":
        half = BLOCK_SIZE // 2
        sign = 1 << element_format.sign_shift
        for codes in a_codes:
            codes[half:] = [code ^ sign for code in codes[:half]]
            if rng.random() < 0.5:
                codes[rng.randrange(BLOCK_SIZE)] = _finite_code(element_format, rng)
        for codes in b_codes:
            codes[half:] = codes[:half]

    if kind == "special":
        _inject_special(element_format, rng, a_codes, b_codes, a_scales, b_scales)

    return list(zip(a_codes, a_scales)), list(zip(b_codes, b_scales))


def _inject_special(element_format: Format, rng: random.Random, a_codes, b_codes, a_scales, b_scales) -> None:
    choices = ["scale"]
    if element_format is E4M3:
        choices += ["nan", "nan"]
    if element_format is E5M2:
        choices += ["nan", "infinity", "infinity", "infinity_zero", "infinity_both"]
    choice = rng.choice(choices)

    side_codes, side_scales = rng.choice([(a_codes, a_scales), (b_codes, b_scales)])
    stream = rng.randrange(len(side_codes))
    index = rng.randrange(BLOCK_SIZE)
    if choice == "scale":
        side_scales[stream] = SCALE_NAN
    elif choice == "nan":
        if element_format is E4M3:
            side_codes[stream][index] = element_code(element_format, rng.randrange(2), 15, 7)
        else:
            side_codes[stream][index] = element_code(element_format, rng.randrange(2), 31, rng.randint(1, 3))
    elif choice == "infinity":
        side_codes[stream][index] = element_code(element_format, rng.randrange(2), 31, 0)
    elif choice == "infinity_zero":
        side_codes[stream][index] = element_code(element_format, rng.randrange(2), 31, 0)
        other_codes = b_codes if side_codes is a_codes else a_codes
        other_codes[rng.randrange(len(other_codes))][index] = _zero_code(element_format, rng)
    else:
        side_codes[stream][index] = element_code(element_format, 0, 31, 0)
        other_index = (index + rng.randint(1, BLOCK_SIZE - 1)) % BLOCK_SIZE
        side_codes[stream][other_index] = element_code(element_format, 1, 31, 0)


def random_run(fmt, kblocks: int, results: int, seed: int, kinds: Sequence[str] | None = None):
    """Draw the eight operand streams of a run.

    Every block position draws one kind, from kinds with equal weight or, when
    kinds is None, from KINDS with its weights, those of RESULT_POISONING
    divided by kblocks. Returns (a_streams, b_streams), four lists of 136-bit
    beats each. The second beat of an FP8 or FP6 block carries a random scale
    byte, which the array ignores."""
    element_format = format_of(fmt)
    rng = random.Random(seed)
    names = list(kinds) if kinds else list(KINDS)
    weights = [1.0] * len(names) if kinds else [KINDS[name] for name in names]
    if not kinds:
        weights = [weight / kblocks if name in RESULT_POISONING else weight for name, weight in zip(names, weights)]
    a_streams = [[] for _ in range(ROWS)]
    b_streams = [[] for _ in range(COLUMNS)]
    for _ in range(kblocks * results):
        kind = rng.choices(names, weights)[0]
        a_blocks, b_blocks = random_operands(element_format, rng, kind)
        for stream, (codes, scale) in zip(a_streams, a_blocks):
            stream.extend(block_to_beats(element_format, codes, scale, rng.randrange(256)))
        for stream, (codes, scale) in zip(b_streams, b_blocks):
            stream.extend(block_to_beats(element_format, codes, scale, rng.randrange(256)))
    return a_streams, b_streams


def random_block_pairs(fmt, count: int, seed: int, kinds: Sequence[str] | None = None):
    """Draw count single-tile blocks with their expected values, for a tile-level bench.

    Returns a list of (a_beats, b_beats, block_bits): the 136-bit beats of one
    A block and one B block and the FP32 bits of their block value. Kinds are
    chosen as in random_run."""
    element_format = format_of(fmt)
    rng = random.Random(seed)
    names = list(kinds) if kinds else list(KINDS)
    weights = [1.0] * len(names) if kinds else [KINDS[name] for name in names]
    pairs = []
    for _ in range(count):
        kind = rng.choices(names, weights)[0]
        a_blocks, b_blocks = random_operands(element_format, rng, kind, rows=1, columns=1)
        (a_elements, scale_a), (b_elements, scale_b) = a_blocks[0], b_blocks[0]
        bits = block_value_elements(element_format, a_elements, b_elements, scale_a, scale_b)
        a_beats = block_to_beats(element_format, a_elements, scale_a, rng.randrange(256))
        b_beats = block_to_beats(element_format, b_elements, scale_b, rng.randrange(256))
        pairs.append((a_beats, b_beats, bits))
    return pairs


# ============================================================================
# Vector files
# ============================================================================

RECORD_RUN    = 0
RECORD_A      = 1
RECORD_B      = 2
RECORD_RESULT = 3
WORD_DIGITS   = 34


def vector_lines(fmt, kblocks: int, results: int, seed: int, kinds: Sequence[str] | None = None) -> list[str]:
    """Lines of a vector file, without line ends. See write_vectors."""
    element_format = format_of(fmt)
    a_streams, b_streams = random_run(element_format, kblocks, results, seed, kinds)
    run = array_run(element_format, kblocks, results, a_streams, b_streams)
    beats_per_result = kblocks * element_format.beats_per_block

    lines = [
        "# ISOBAR-DPA operand and result vectors",
        f"# format {element_format.name} code {element_format.code}",
        f"# kblocks {kblocks}",
        f"# results {results}",
        f"# seed {seed}",
        f"# kinds {','.join(kinds) if kinds else 'default'}",
        f"# beats per stream {beats_per_result * results}",
        f"# result beats {4 * results}",
        "# record: tag index word (tag 0 run, 1 A beat, 2 B beat, 3 result beat)",
        _record(RECORD_RUN, element_format.code, kblocks << 16 | results),
    ]
    for n in range(results):
        for beat in range(n * beats_per_result, (n + 1) * beats_per_result):
            for row in range(ROWS):
                lines.append(_record(RECORD_A, row, a_streams[row][beat]))
            for column in range(COLUMNS):
                lines.append(_record(RECORD_B, column, b_streams[column][beat]))
        for data, last in run.port_beats[4 * n:4 * n + 4]:
            lines.append(_record(RECORD_RESULT, last, data))
    return lines


def _record(tag: int, index: int, word: int) -> str:
    return f"{tag:x} {index:x} {word:0{WORD_DIGITS}x}"


def write_vectors(path: str, fmt, kblocks: int, results: int, seed: int,
                  kinds: Sequence[str] | None = None) -> None:
    """Write a vector file for one run of random operands and its expected results.

    The file is plain text. Lines that start with '#' are comments for the
    reader. Every other line is one record of three fields separated by one
    space, all in lower-case hex without prefix:

        T I WWWWWWWWWWWWWWWWWWWWWWWWWWWWWWWWWW

    T is one digit, I is one digit and W is always 34 digits (136 bits), so
    every record line is 38 characters long. Records:

        T = 0  run:         I = format code, W[31:16] = KBLOCKS, W[15:0] = RESULTS
        T = 1  A beat:      I = row r (0 to 3), W = the 136-bit beat of a_data[136r +: 136]
        T = 2  B beat:      I = column c (0 to 3), W = the 136-bit beat of b_data[136c +: 136]
        T = 3  result beat: I = res_last, W[127:0] = res_data (W[135:128] = 0)

    The run record comes first. Then, for each result in order, the operand
    beats of its KBLOCKS blocks in beat order, each beat as rows 0 to 3 then
    columns 0 to 3, followed by the result's four result beats (rows 0 to 3).
    Beat element e sits at bits 8e and the scale at bits 128 to 135. The beats
    of each stream appear in stream order, so a testbench can push every A and
    B record into its stream's queue and every result record into the
    scoreboard queue. A SystemVerilog reader can take each line with $fgets,
    skip it when it starts with '#', and parse it with
    $sscanf(line, "%h %h %h", tag, index, word) into a 136-bit word."""
    lines = vector_lines(fmt, kblocks, results, seed, kinds)
    with open(path, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Command line
# ============================================================================


def _format_argument(text: str) -> Format:
    try:
        return format_of(text)
    except ValueError as error:
        raise argparse.ArgumentTypeError(str(error)) from None


def main(argv: Sequence[str] | None = None) -> int:
    parser = argparse.ArgumentParser(prog="mxdpa.py", description="ISOBAR-DPA reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    vectors = commands.add_parser("vectors", help="write a vector file for one random run")
    vectors.add_argument("--format", required=True, type=_format_argument,
                         help="E4M3, E5M2, E2M3, E3M2, E2M1 or code 0 to 4")
    vectors.add_argument("--kblocks", type=int, required=True)
    vectors.add_argument("--results", type=int, required=True)
    vectors.add_argument("--seed", type=int, required=True)
    vectors.add_argument("--out", required=True)
    vectors.add_argument("--kinds", default="", help="comma-separated block kinds, default the weighted mix")

    arguments = parser.parse_args(argv)
    if arguments.kblocks < 1 or arguments.kblocks > 65535 or arguments.results < 1 or arguments.results > 65535:
        parser.error("KBLOCKS and RESULTS must be 1 to 65535")
    kinds = [name for name in arguments.kinds.split(",") if name]
    for name in kinds:
        if name not in KINDS:
            parser.error(f"unknown kind {name}; known: {', '.join(KINDS)}")
    write_vectors(arguments.out, arguments.format, arguments.kblocks, arguments.results, arguments.seed, kinds or None)
    return 0


if __name__ == "__main__":
    sys.exit(main())
