# ============================================================================
# test_model.py : checks of the MX dot-product array model
# ============================================================================

import json
import math
import random
import re
import struct
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
MODEL = ROOT / "model" / "mxdpa.py"
sys.path.insert(0, str(MODEL.parent))

import mxdpa  # noqa: E402

FORMAT_NAMES = ["E4M3", "E5M2", "E2M3", "E3M2", "E2M1"]
NAN_BITS = 0x7FC00000

# ============================================================================
# Independent reference
# ============================================================================

# exponent bits, mantissa bits, bias, element bits, window
REFERENCE_FORMATS = {
    "E4M3": (4, 3, 7,  8, 24),
    "E5M2": (5, 2, 15, 8, 32),
    "E2M3": (2, 3, 1,  6, 12),
    "E3M2": (3, 2, 3,  6, 18),
    "E2M1": (2, 1, 1,  4, 8),
}


def float_to_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def bits_to_float(bits):
    return struct.unpack(">f", struct.pack(">I", bits))[0]


def reference_element(name, code):
    """Value of an element and the exponent of its binade (None for NaN and Inf)."""
    exponent_bits, mantissa_bits, bias, element_bits, _ = REFERENCE_FORMATS[name]
    code &= (1 << element_bits) - 1
    sign = -1 if code >> (exponent_bits + mantissa_bits) else 1
    exponent = (code >> mantissa_bits) & ((1 << exponent_bits) - 1)
    mantissa = code & ((1 << mantissa_bits) - 1)
    if name == "E4M3" and exponent == 15 and mantissa == 7:
        return math.nan, None
    if name == "E5M2" and exponent == 31:
        return (sign * math.inf if mantissa == 0 else math.nan), None
    fraction = Fraction(mantissa, 1 << mantissa_bits)
    if exponent == 0:
        return sign * fraction * Fraction(2) ** (1 - bias), 1 - bias
    return sign * (1 + fraction) * Fraction(2) ** (exponent - bias), exponent - bias


def reference_round(value):
    """RNE of a nonzero Fraction to 24 bits at unbounded exponent, then flush and overflow."""
    negative = value < 0
    magnitude = abs(value)
    binade = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** binade > magnitude:
        binade -= 1
    while Fraction(2) ** (binade + 1) <= magnitude:
        binade += 1
    step = Fraction(2) ** (binade - 23)
    rounded = round(magnitude / step) * step
    if rounded >= Fraction(2) ** 128:
        return 0xFF800000 if negative else 0x7F800000
    if rounded < Fraction(2) ** -126:
        return 0x80000000 if negative else 0x00000000
    return float_to_bits(float(-rounded if negative else rounded))


def reference_block(name, a_codes, b_codes, scale_a, scale_b):
    """Block value from element values: truncate each product toward zero to the
    window below 2^(X+2), add exactly, scale, round once."""
    window = REFERENCE_FORMATS[name][4]
    a = [reference_element(name, code) for code in a_codes]
    b = [reference_element(name, code) for code in b_codes]
    if scale_a == 255 or scale_b == 255:
        return NAN_BITS
    if any(isinstance(value, float) and math.isnan(value) for value, _ in a + b):
        return NAN_BITS

    specials = [float(x) * float(y) for (x, _), (y, _) in zip(a, b)
                if isinstance(x, float) or isinstance(y, float)]
    if specials:
        total = sum(specials)
        return NAN_BITS if math.isnan(total) else float_to_bits(total)

    products = [(x * y, ex + ey) for (x, ex), (y, ey) in zip(a, b) if x * y != 0]
    if not products:
        return 0
    top = max(exponent for _, exponent in products)
    unit = Fraction(2) ** (top + 2 - window)
    total = sum(int(product / unit) for product, _ in products) * unit
    if total == 0:
        return 0
    return reference_round(total * Fraction(2) ** (scale_a + scale_b - 254))


def reference_add(x, y):
    """FP32 addition from exact values, with the float rules for Inf and NaN."""
    value_x = bits_to_float(x)
    value_y = bits_to_float(y)
    if not (math.isfinite(value_x) and math.isfinite(value_y)):
        total = value_x + value_y
        return NAN_BITS if math.isnan(total) else float_to_bits(total)
    total = Fraction(value_x) + Fraction(value_y)
    if total == 0:
        if value_x == 0 and value_y == 0:
            return 0x80000000 if x == y == 0x80000000 else 0
        return 0
    return reference_round(total)


def reference_tile(block_values):
    """Even-numbered blocks of a result into one sum and odd-numbered into the other."""
    results = []
    for blocks in block_values:
        sums = []
        for start in (0, 1):
            group = blocks[start::2]
            if not group:
                sums.append(0)
                continue
            total = group[0]
            for bits in group[1:]:
                total = reference_add(total, bits)
            sums.append(total)
        results.append(reference_add(sums[0], sums[1]))
    return results


# ============================================================================
# Hand-worked cases
# ============================================================================


def load_cases():
    cases = []
    for path in sorted(CASES.glob("*.json")):
        for case in json.loads(path.read_text())["cases"]:
            cases.append(pytest.param(case, id=f"{path.stem}:{case['name']}"))
    return cases


ALL_CASES = load_cases()


def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def sparse(spec, count):
    """A list of count values from a list or from a dict of index to value (others 0)."""
    if isinstance(spec, list):
        values = [number(v) for v in spec]
    else:
        values = [0] * count
        for index, value in spec.items():
            values[int(index)] = number(value)
    if len(values) != count:
        raise ValueError(f"expected {count} values, got {len(values)}")
    return values


def case_elements(fmt, block, side):
    """Element codes of one side of a block, given as element codes or as beat bytes."""
    element_format = mxdpa.format_of(fmt)
    if f"{side}_bytes" in block:
        data = sparse(block[f"{side}_bytes"], 16 * element_format.beats_per_block)
        return mxdpa.bytes_to_elements(element_format, data)
    return sparse(block[side], 32)


def case_block_value(fmt, block):
    a = case_elements(fmt, block, "a")
    b = case_elements(fmt, block, "b")
    return mxdpa.block_value_elements(fmt, a, b, number(block["scale_a"]), number(block["scale_b"]))


def case_beat(spec):
    if isinstance(spec, str):
        return number(spec)
    return mxdpa.pack_beat(sparse(spec["elements"], 16), number(spec["scale"]))


def run_case(case):
    kind = case["kind"]
    if kind == "block":
        return case_block_value(case["format"], case)
    if kind == "beats":
        return mxdpa.block_value_beats(case["format"], [number(w) for w in case["a_beats"]],
                                       [number(w) for w in case["b_beats"]])
    if kind == "add":
        return mxdpa.fp32_add(number(case["x"]), number(case["y"]))
    if kind == "accumulate":
        return mxdpa.tile_results([[number(v) for v in blocks] for blocks in case["block_values"]])
    if kind == "tile":
        fmt = case["format"]
        a_beats = []
        b_beats = []
        for blocks in case["results"]:
            for block in blocks:
                a_beats += mxdpa.block_to_beats(fmt, case_elements(fmt, block, "a"), number(block["scale_a"]))
                b_beats += mxdpa.block_to_beats(fmt, case_elements(fmt, block, "b"), number(block["scale_b"]))
        kblocks = len(case["results"][0])
        return mxdpa.tile_run(fmt, kblocks, len(case["results"]), a_beats, b_beats)
    if kind == "array":
        a_streams = [[case_beat(beat) for beat in stream] for stream in case["a_streams"]]
        b_streams = [[case_beat(beat) for beat in stream] for stream in case["b_streams"]]
        run = mxdpa.array_run(case["format"], case["kblocks"], case["results"], a_streams, b_streams)
        return run.port_beats
    raise ValueError(f"unknown case kind {kind!r}")


def case_expected(case):
    if case["kind"] == "array":
        beats = []
        for row in case["expected_port"]:
            data = 0
            for column, value in enumerate(row["columns"]):
                data |= number(value) << (32 * column)
            beats.append((data, row["last"]))
        return beats
    if isinstance(case["expected"], list):
        return [number(value) for value in case["expected"]]
    return number(case["expected"])


def show(value):
    if isinstance(value, list):
        return [show(item) for item in value]
    if isinstance(value, tuple):
        return tuple(show(item) for item in value)
    return f"0x{value:08x}"


@pytest.mark.parametrize("case", ALL_CASES)
def test_case(case):
    result = run_case(case)
    expected = case_expected(case)
    assert result == expected, f"{case['name']}: got {show(result)}, expected {show(expected)}; {case['note']}"


BLOCK_CASES = [param for param in ALL_CASES if param.values[0]["kind"] in ("block", "beats")]


@pytest.mark.parametrize("case", BLOCK_CASES)
def test_reference_agrees_with_case(case):
    """The independent reference must reproduce every hand-worked block."""
    if case["kind"] == "beats":
        a, scale_a = mxdpa.beats_to_block(case["format"], [number(w) for w in case["a_beats"]])
        b, scale_b = mxdpa.beats_to_block(case["format"], [number(w) for w in case["b_beats"]])
    else:
        a = case_elements(case["format"], case, "a")
        b = case_elements(case["format"], case, "b")
        scale_a = number(case["scale_a"])
        scale_b = number(case["scale_b"])
    assert reference_block(case["format"], a, b, scale_a, scale_b) == case_expected(case)


ADD_CASES = [param for param in ALL_CASES if param.values[0]["kind"] == "add"]


@pytest.mark.parametrize("case", ADD_CASES)
def test_reference_add_agrees_with_case(case):
    assert reference_add(number(case["x"]), number(case["y"])) == case_expected(case)


def test_cases_are_complete():
    names = [param.values[0]["name"] for param in ALL_CASES]
    assert len(names) == len(set(names)), "case names must be unique"
    for param in ALL_CASES:
        case = param.values[0]
        assert case.get("note"), f"{case['name']} has no note"
        assert "expected" in case or "expected_port" in case
    formats = {param.values[0].get("format") for param in ALL_CASES}
    assert set(FORMAT_NAMES) <= formats, "every format needs a hand-worked case"


# ============================================================================
# Block against the reference
# ============================================================================


@pytest.mark.parametrize("name", FORMAT_NAMES)
def test_block_matches_reference_for_every_kind(name):
    rng = random.Random(1000 + FORMAT_NAMES.index(name))
    checked = 0
    for kind in mxdpa.KINDS:
        for _ in range(25):
            a_blocks, b_blocks = mxdpa.random_operands(name, rng, kind, rows=2, columns=2)
            for a, scale_a in a_blocks:
                for b, scale_b in b_blocks:
                    model = mxdpa.block_value_elements(name, a, b, scale_a, scale_b)
                    reference = reference_block(name, a, b, scale_a, scale_b)
                    assert model == reference, (kind, a, b, scale_a, scale_b)
                    checked += 1
    assert checked == len(mxdpa.KINDS) * 25 * 4


@pytest.mark.parametrize("name", FORMAT_NAMES)
def test_block_matches_reference_for_random_bytes(name):
    element_format = mxdpa.format_of(name)
    rng = random.Random(2000 + element_format.code)
    count = 16 * element_format.beats_per_block
    for _ in range(300):
        a_bytes = [rng.randrange(256) for _ in range(count)]
        b_bytes = [rng.randrange(256) for _ in range(count)]
        scale_a = rng.choice([rng.randrange(256), 127, 0, 254, 255])
        scale_b = rng.randrange(256)
        model = mxdpa.block_value(name, a_bytes, b_bytes, scale_a, scale_b)
        a = _reference_unpack(name, a_bytes)
        b = _reference_unpack(name, b_bytes)
        assert model == reference_block(name, a, b, scale_a, scale_b), (a_bytes, b_bytes, scale_a, scale_b)


def _reference_unpack(name, data):
    if name == "E2M1":
        return [(byte >> shift) & 0xF for byte in data for shift in (0, 4)]
    return list(data)


@pytest.mark.parametrize("name", FORMAT_NAMES)
def test_byte_and_element_forms_agree(name):
    element_format = mxdpa.format_of(name)
    rng = random.Random(3000 + element_format.code)
    for _ in range(40):
        a_blocks, b_blocks = mxdpa.random_operands(name, rng, "normal", rows=1, columns=1)
        (a, scale_a), (b, scale_b) = a_blocks[0], b_blocks[0]
        a_bytes = mxdpa.elements_to_bytes(name, a)
        b_bytes = mxdpa.elements_to_bytes(name, b)
        a_nested = [a_bytes[i:i + 16] for i in range(0, len(a_bytes), 16)]
        b_nested = [b_bytes[i:i + 16] for i in range(0, len(b_bytes), 16)]
        assert mxdpa.bytes_to_elements(name, a_bytes) == a
        assert mxdpa.bytes_to_elements(name, a_nested) == a
        flat = mxdpa.block_value(name, a_bytes, b_bytes, scale_a, scale_b)
        beats = mxdpa.block_value(name, a_nested, b_nested, scale_a, scale_b)
        packed = mxdpa.block_value_beats(name, mxdpa.block_to_beats(name, a, scale_a, 0xFF),
                                         mxdpa.block_to_beats(name, b, scale_b, 0xFF))
        assert flat == beats == packed == mxdpa.block_value_elements(name, a, b, scale_a, scale_b)


def test_beat_packing_layout():
    rng = random.Random(4000)
    for _ in range(50):
        elements = [rng.randrange(256) for _ in range(16)]
        scale = rng.randrange(256)
        beat = mxdpa.pack_beat(elements, scale)
        assert beat == int.from_bytes(bytes(elements + [scale]), "little")
        assert beat < 1 << 136
        assert mxdpa.unpack_beat(beat) == (elements, scale)


def test_element_values():
    assert mxdpa.element_value("E4M3", 0x7E) == 448
    assert mxdpa.element_value("E4M3", 0x01) == Fraction(1, 512)
    assert mxdpa.element_value("E5M2", 0x7B) == 57344
    assert mxdpa.element_value("E5M2", 0xFC) == -math.inf
    assert math.isnan(mxdpa.element_value("E5M2", 0x7E))
    assert math.isnan(mxdpa.element_value("E4M3", 0xFF))
    assert mxdpa.element_value("E2M3", 0xDF) == Fraction(15, 2)
    assert mxdpa.element_value("E3M2", 0x1F) == 28
    assert mxdpa.element_value("E2M1", 0xF) == -6
    for name in FORMAT_NAMES:
        for code in range(1 << mxdpa.format_of(name).element_bits):
            model = mxdpa.element_value(name, code)
            reference = reference_element(name, code)[0]
            assert model == reference or (math.isnan(model) and math.isnan(reference)), (name, code)


# ============================================================================
# FP32 addition and rounding
# ============================================================================


def random_normal(rng, low=-126, high=127):
    exponent = rng.randint(low, high)
    return rng.randrange(2) << 31 | (exponent + 127) << 23 | rng.randrange(1 << 23)


def test_fp32_add_matches_float_where_exact():
    """With exponents at most 29 apart the double sum is exact, so struct's
    single rounding to float is the RNE result."""
    rng = random.Random(5000)
    checked = 0
    while checked < 3000:
        x = random_normal(rng, -120, 120)
        exponent = ((x >> 23) & 0xFF) - 127 + rng.randint(-29, 29)
        if not -126 <= exponent <= 127:
            continue
        y = rng.randrange(2) << 31 | (exponent + 127) << 23 | rng.randrange(1 << 23)
        if rng.random() < 0.2:
            y = (x ^ 0x80000000) + rng.randint(-3, 3)
        total = bits_to_float(x) + bits_to_float(y)
        if total != 0 and not 2.0 ** -125 <= abs(total) < 2.0 ** 127:
            continue
        assert Fraction(total) == Fraction(bits_to_float(x)) + Fraction(bits_to_float(y))
        assert mxdpa.fp32_add(x, y) == float_to_bits(total), (hex(x), hex(y))
        checked += 1


def test_fp32_add_special_values_match_float():
    values = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001,
              0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000]
    for x in values:
        for y in values:
            total = bits_to_float(x) + bits_to_float(y)
            if math.isfinite(total) and abs(total) >= 2.0 ** 128:
                total = math.copysign(math.inf, total)
            expected = NAN_BITS if math.isnan(total) else float_to_bits(total)
            assert mxdpa.fp32_add(x, y) == expected, (hex(x), hex(y))


def test_fp32_add_matches_reference_over_range():
    """Across the whole range, flush and overflow included."""
    rng = random.Random(6000)
    for _ in range(3000):
        x = random_normal(rng)
        y = random_normal(rng)
        if rng.random() < 0.5:
            y = (x ^ 0x80000000) + rng.randint(-40, 40) & 0xFFFFFFFF
            if mxdpa.fp32_is_nan(y) or mxdpa.fp32_is_infinity(y) or not y & 0x7F800000:
                continue
        assert mxdpa.fp32_add(x, y) == reference_add(x, y), (hex(x), hex(y))
        assert mxdpa.fp32_add(x, y) == mxdpa.fp32_add(y, x)


def test_round_fp32_matches_reference():
    rng = random.Random(7000)
    for _ in range(2000):
        magnitude = rng.randrange(1, 1 << rng.randint(1, 60))
        if rng.random() < 0.3:
            magnitude = ((1 << 25) - 1) << rng.randint(0, 8)
        exponent = rng.randint(-200, 150)
        negative = rng.random() < 0.5
        value = Fraction(magnitude) * Fraction(2) ** exponent
        assert mxdpa.round_fp32(negative, magnitude, exponent) == reference_round(-value if negative else value)


# ============================================================================
# Tile and array against the reference
# ============================================================================


@pytest.mark.parametrize("name", FORMAT_NAMES)
def test_tile_matches_reference(name):
    element_format = mxdpa.format_of(name)
    rng = random.Random(8000 + element_format.code)
    for kblocks, results in ((1, 3), (2, 2), (3, 3), (5, 1)):
        a_beats = []
        b_beats = []
        values = []
        for _ in range(results):
            result = []
            for _ in range(kblocks):
                kind = rng.choice(["normal", "spread", "cancel", "tiny_scale", "huge_scale", "zero"])
                a_blocks, b_blocks = mxdpa.random_operands(name, rng, kind, rows=1, columns=1)
                (a, scale_a), (b, scale_b) = a_blocks[0], b_blocks[0]
                a_beats += mxdpa.block_to_beats(name, a, scale_a, rng.randrange(256))
                b_beats += mxdpa.block_to_beats(name, b, scale_b, rng.randrange(256))
                result.append(reference_block(name, a, b, scale_a, scale_b))
            values.append(result)
        assert mxdpa.tile_run(name, kblocks, results, a_beats, b_beats) == reference_tile(values)


@pytest.mark.parametrize("name", FORMAT_NAMES)
def test_array_matches_reference(name):
    element_format = mxdpa.format_of(name)
    kblocks, results = 3, 2
    a_streams, b_streams = mxdpa.random_run(name, kblocks, results, seed=9000 + element_format.code)
    run = mxdpa.array_run(name, kblocks, results, a_streams, b_streams)
    step = element_format.beats_per_block

    assert len(run.results) == results
    assert len(run.port_beats) == 4 * results
    for row in range(4):
        for column in range(4):
            values = []
            for n in range(results):
                result = []
                for k in range(n * kblocks, (n + 1) * kblocks):
                    a_parts = [mxdpa.unpack_beat(beat) for beat in a_streams[row][k * step:(k + 1) * step]]
                    b_parts = [mxdpa.unpack_beat(beat) for beat in b_streams[column][k * step:(k + 1) * step]]
                    a = _reference_unpack(name, [byte for part in a_parts for byte in part[0]])
                    b = _reference_unpack(name, [byte for part in b_parts for byte in part[0]])
                    result.append(reference_block(name, a, b, a_parts[0][1], b_parts[0][1]))
                values.append(result)
            expected = reference_tile(values)
            for n in range(results):
                assert run.results[n][row][column] == expected[n]
                data, last = run.port_beats[4 * n + row]
                assert (data >> (32 * column)) & 0xFFFFFFFF == expected[n]
                assert last == (1 if row == 3 else 0)


# ============================================================================
# Random operands
# ============================================================================


def test_random_run_is_deterministic():
    first = mxdpa.random_run("E4M3", 3, 2, seed=11)
    second = mxdpa.random_run("E4M3", 3, 2, seed=11)
    third = mxdpa.random_run("E4M3", 3, 2, seed=12)
    assert first == second
    assert first != third
    a_streams, b_streams = first
    assert all(len(stream) == 3 * 2 * 2 for stream in a_streams + b_streams)


@pytest.mark.parametrize("name", ["E4M3", "E5M2", "E2M1"])
def test_random_mix_reaches_corners(name):
    """The weighted mix must reach NaN, Inf, overflow, flush, truncation loss,
    subnormal elements and a block maximum in the second beat."""
    element_format = mxdpa.format_of(name)
    rng = random.Random(12000 + element_format.code)
    seen = set()
    for _ in range(400):
        kind = rng.choices(list(mxdpa.KINDS), list(mxdpa.KINDS.values()))[0]
        a_blocks, b_blocks = mxdpa.random_operands(name, rng, kind)
        for a, scale_a in a_blocks:
            for b, scale_b in b_blocks:
                trace = mxdpa.block_trace(name, a, b, scale_a, scale_b)
                if trace.special:
                    seen.add(trace.special)
                    continue
                if any(mxdpa.decode_element(name, code).significand and not (code >> element_format.mantissa_bits)
                       & ((1 << element_format.exponent_bits) - 1) for code in a):
                    seen.add("subnormal")
                if trace.total and trace.bits & 0x7FFFFFFF == 0:
                    seen.add("flush")
                if trace.bits & 0x7FFFFFFF == 0x7F800000:
                    seen.add("overflow")
                if trace.maximum is not None:
                    window = element_format.window - element_format.product_bits
                    lost = any(product.significand
                               and (product.significand << window) % (1 << (trace.maximum - product.exponent))
                               for product in trace.products)
                    if lost:
                        seen.add("truncation")
                    if element_format.beats_per_block == 2:
                        first = [product.exponent for product in trace.products[:16] if product.significand]
                        second = [product.exponent for product in trace.products[16:] if product.significand]
                        if second and (not first or max(second) > max(first)):
                            seen.add("second_beat_maximum")
    wanted = {"nan", "overflow", "flush", "subnormal"}
    if name != "E2M1":
        wanted |= {"truncation", "second_beat_maximum"}
    if name == "E5M2":
        wanted.add("inf")
    assert wanted <= seen, f"not reached: {sorted(wanted - seen)}"


def test_random_block_pairs():
    pairs = mxdpa.random_block_pairs("E5M2", 30, seed=13)
    assert pairs == mxdpa.random_block_pairs("E5M2", 30, seed=13)
    for a_beats, b_beats, bits in pairs:
        assert len(a_beats) == len(b_beats) == 2
        a, scale_a = mxdpa.beats_to_block("E5M2", a_beats)
        b, scale_b = mxdpa.beats_to_block("E5M2", b_beats)
        assert bits == reference_block("E5M2", a, b, scale_a, scale_b)


# ============================================================================
# Vector file
# ============================================================================

RECORD_LINE = re.compile(r"^([0-3]) ([0-9a-element_format]) ([0-9a-element_format]{34})$")


@pytest.mark.parametrize("name, kblocks, results", [("E4M3", 2, 3), ("E2M1", 5, 2), ("E3M2", 1, 2)])
def test_vector_file(tmp_path, name, kblocks, results):
    path = tmp_path / "vectors.txt"
    subprocess.run([sys.executable, str(MODEL), "vectors", "--format", name, "--kblocks", str(kblocks),
                    "--results", str(results), "--seed", "21", "--out", str(path)], check=True, timeout=60)
    element_format = mxdpa.format_of(name)
    lines = path.read_text().splitlines()
    records = [line for line in lines if not line.startswith("#")]
    assert lines[0].startswith("#")
    assert all(RECORD_LINE.match(line) for line in records), "every record is 'T I' and 34 hex digits"

    parsed = [(int(m.group(1)), int(m.group(2), 16), int(m.group(3), 16)) for m in map(RECORD_LINE.match, records)]
    assert parsed[0] == (0, element_format.code, kblocks << 16 | results)
    a_streams = [[word for tag, index, word in parsed if tag == 1 and index == row] for row in range(4)]
    b_streams = [[word for tag, index, word in parsed if tag == 2 and index == column] for column in range(4)]
    port = [(word, index) for tag, index, word in parsed if tag == 3]
    beats = kblocks * results * element_format.beats_per_block
    assert all(len(stream) == beats for stream in a_streams + b_streams)
    assert len(port) == 4 * results
    assert [last for _, last in port] == [0, 0, 0, 1] * results
    assert all(data < 1 << 128 for data, _ in port)

    run = mxdpa.array_run(name, kblocks, results, a_streams, b_streams)
    assert run.port_beats == port
    assert (a_streams, b_streams) == mxdpa.random_run(name, kblocks, results, seed=21)

    per_result = 8 * kblocks * element_format.beats_per_block + 4
    for n in range(results):
        block = parsed[1 + n * per_result:1 + (n + 1) * per_result]
        assert [tag for tag, _, _ in block[-4:]] == [3, 3, 3, 3]
        assert all(tag in (1, 2) for tag, _, _ in block[:-4])


@pytest.mark.parametrize("option, value, message", [
    ("--format",  "E9M9",  "unknown format"),
    ("--kblocks", "0",     "1 to 65535"),
    ("--results", "65536", "1 to 65535"),
    ("--kinds",   "bogus", "unknown kind"),
], ids=["format", "kblocks", "results", "kinds"])
def test_vector_command_refuses_bad_arguments(tmp_path, option, value, message):
    out = tmp_path / "bad.txt"
    arguments = {"--format": "E4M3", "--kblocks": "1", "--results": "1", "--seed": "1", "--out": str(out)}
    arguments[option] = value
    command = [sys.executable, str(MODEL), "vectors"] + [item for pair in arguments.items() for item in pair]
    completed = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert completed.returncode == 2
    assert message in completed.stderr
    assert not out.exists()


# ============================================================================
# Throughput
# ============================================================================


def test_throughput():
    assert [mxdpa.cycles_per_result("E4M3", k) for k in (1, 2, 3, 16)] == [4, 4, 6, 32]
    assert [mxdpa.cycles_per_result("E3M2", k) for k in (1, 2, 5)] == [4, 4, 10]
    assert [mxdpa.cycles_per_result("E2M1", k) for k in (1, 4, 5, 16)] == [4, 4, 5, 16]
    assert mxdpa.macs_per_cycle("E4M3", 16) == 256
    assert mxdpa.macs_per_cycle("E2M1", 16) == 512
    assert mxdpa.macs_per_cycle("E5M2", 1) == 128
    assert mxdpa.result_latency("E2M1") == 15
    assert mxdpa.result_latency("E2M3") == 16
