import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pmc_model as pmc
from pmc_model import Command, Geometry

# ITU-T H.265 8.5.3.3.3, luma taps and the full eighth-sample chroma table
STANDARD_LUMA = {
    1: (-1, 4, -10, 58, 17, -5, 1, 0),
    2: (-1, 4, -11, 40, 40, -11, 4, -1),
    3: (0, 1, -5, 17, 58, -10, 4, -1),
}
STANDARD_CHROMA = {
    1: (-2, 58, 10, -2),
    2: (-4, 54, 16, -2),
    3: (-6, 46, 28, -4),
    4: (-4, 36, 36, -4),
    5: (-4, 28, 46, -6),
    6: (-2, 16, 54, -4),
    7: (-2, 10, 58, -2),
}

BIT_DEPTH = 12
SHIFT1 = BIT_DEPTH - 8
SHIFT2 = 6
SHIFT3 = 14 - BIT_DEPTH
NEGATIVE_LUMA_TAPS = {-3, -1, 2, 4}

AMP_SHAPES = [
    (12, 16), (4, 16), (16, 12), (16, 4),
    (24, 32), (8, 32), (32, 24), (32, 8),
    (48, 64), (16, 64), (64, 48), (64, 16),
    (8, 8), (8, 4), (4, 8), (64, 64),
]


def clip3(low, high, value):
    return max(low, min(high, value))


class Picture:
    def __init__(self, width, height, planes, margin=0):
        self.width = width
        self.height = height
        self.margin = margin
        self.planes = [self.pad(plane, margin) for plane in planes]

    @staticmethod
    def pad(plane, margin):
        rows = [[row[0]] * margin + list(row) + [row[-1]] * margin for row in plane]
        return [rows[0]] * margin + rows + [rows[-1]] * margin

    def source(self, slot, component, x, y):
        assert 0 <= x < self.width and 0 <= y < self.height
        return self.planes[component][y + self.margin][x + self.margin]

    def padded(self, component, x, y):
        assert -self.margin <= x < self.width + self.margin
        assert -self.margin <= y < self.height + self.margin
        return self.planes[component][y + self.margin][x + self.margin]


def random_picture(rng, width, height, margin=0):
    planes = [[[rng.randrange(4096) for _ in range(width)] for _ in range(height)] for _ in range(3)]
    return Picture(width, height, planes, margin)


def function_picture(width, height, function, margin=0):
    planes = [[[function(c, x, y) for x in range(width)] for y in range(height)] for c in range(3)]
    return Picture(width, height, planes, margin)


def standard_pred(reference, component, x_int, y_int, x_frac, y_frac):
    if component == 0:
        coefficients = STANDARD_LUMA
        fx, fy = x_frac, y_frac
        first = -3
    else:
        coefficients = STANDARD_CHROMA
        fx, fy = 2 * x_frac, 2 * y_frac
        first = -1

    def filtered(fraction, sample):
        return sum(c * sample(first + i) for i, c in enumerate(coefficients[fraction]))

    if fx == 0 and fy == 0:
        return reference(x_int, y_int) << SHIFT3
    if fy == 0:
        return filtered(fx, lambda i: reference(x_int + i, y_int)) >> SHIFT1
    if fx == 0:
        return filtered(fy, lambda i: reference(x_int, y_int + i)) >> SHIFT1

    def temp(n):
        return filtered(fx, lambda i: reference(x_int + i, y_int + n)) >> SHIFT1

    return filtered(fy, temp) >> SHIFT2


def standard_uni(pred, weight, offset, log2_wd):
    return clip3(0, 4095, ((pred * weight + (1 << (log2_wd - 1))) >> log2_wd) + offset)


def standard_bi(pred0, pred1, weight0, weight1, offset0, offset1, log2_wd):
    total = pred0 * weight0 + pred1 * weight1 + ((offset0 + offset1 + 1) << log2_wd)
    return clip3(0, 4095, total >> (log2_wd + 1))


def standard_block(command, picture):
    result = {}
    for component in range(3):
        log2_wd = command.denominators[0 if component == 0 else 1] + 14 - BIT_DEPTH
        for y in range(command.height):
            for x in range(command.width):
                preds = []
                for list_index in range(2 if command.bi else 1):
                    vx, vy = command.vectors[list_index]
                    preds.append(standard_pred(
                        lambda xx, yy: picture.padded(component, xx, yy),
                        component, command.x + x + (vx >> 2), command.y + y + (vy >> 2), vx & 3, vy & 3))
                w = [command.weights[i][component] for i in range(2)]
                o = [command.offsets[i][component] for i in range(2)]
                if command.bi:
                    result[component, x, y] = standard_bi(preds[0], preds[1], w[0], w[1], o[0], o[1], log2_wd)
                else:
                    result[component, x, y] = standard_uni(preds[0], w[0], o[0], log2_wd)
    return result


def located(command, rows, columns):
    block_tiles = [
        (left, top, min(columns, command.width - left), min(8, command.height - top))
        for top in range(0, command.height, 8)
        for left in range(0, command.width, columns)
    ]
    result = {}
    for row in rows:
        left, top, width, _ = block_tiles[row.tile]
        for j in range(width):
            result[row.component, left + j, top + row.row] = row.samples[j]
    return result


def default_weights(denominators):
    return tuple(tuple([1 << denominators[0]] + [1 << denominators[1]] * 2) for _ in range(2))


@pytest.mark.parametrize("columns", [8, 4])
@pytest.mark.parametrize("value", [0, 2047, 4095])
def test_constant_picture_every_fraction(columns, value):
    picture = function_picture(24, 24, lambda c, x, y: value)
    geometry = Geometry(24, 24)
    for bi in (False, True):
        for fx in range(4):
            for fy in range(4):
                vectors = ((4 + fx, -8 + fy), (-4 + fy, 8 + fx))
                command = Command(8, 8, 12, 4, bi=bi, vectors=vectors)
                for row in pmc.predict(command, geometry, picture.source, columns):
                    width = 4 if row.tile == 1 and columns == 8 else columns
                    assert row.samples[:width] == (value,) * width
                    assert row.samples[width:] == (0,) * (columns - width)


@pytest.mark.parametrize("direction", ["x", "y"])
def test_ramp(direction):
    if direction == "x":
        picture = function_picture(40, 40, lambda c, x, y: 16 * x + 100)
    else:
        picture = function_picture(40, 40, lambda c, x, y: 16 * y + 100)
    geometry = Geometry(40, 40)
    for fraction in range(4):
        vector = (fraction, 0) if direction == "x" else (0, fraction)
        command = Command(12, 12, 8, 8, vectors=(vector, (0, 0)))
        for row in pmc.predict(command, geometry, picture.source):
            for j, sample in enumerate(row.samples):
                position = 12 + j if direction == "x" else 12 + row.row
                assert sample == 16 * position + 100 + 4 * fraction


def impulse_picture(x, y, amplitude):
    return function_picture(32, 32, lambda c, xx, yy: amplitude if (xx, yy) == (x, y) else 0)


@pytest.mark.parametrize("component", [0, 1, 2])
@pytest.mark.parametrize("fraction", [1, 2, 3])
def test_impulse_through_each_phase(component, fraction):
    table = STANDARD_LUMA if component == 0 else STANDARD_CHROMA
    coefficients = table[fraction if component == 0 else 2 * fraction]
    first = -3 if component == 0 else -1
    picture = impulse_picture(16, 16, 64)
    geometry = Geometry(32, 32)
    weights = ((1, 1, 1), (1, 1, 1))
    offsets = ((1024, 1024, 1024), (0, 0, 0))

    horizontal = Command(12, 16, 8, 4, vectors=((fraction, 0), (0, 0)), weights=weights, offsets=offsets)
    rows = [row for row in pmc.predict(horizontal, geometry, picture.source) if row.component == component]
    for j, sample in enumerate(rows[0].samples):
        t = 16 - (12 + j) - first
        tap = coefficients[t] if 0 <= t < len(coefficients) else 0
        assert sample == tap + 1024

    vertical = Command(16, 8, 4, 8, vectors=((0, fraction), (0, 0)), weights=weights, offsets=offsets)
    rows = [row for row in pmc.predict(vertical, geometry, picture.source) if row.component == component]
    for row in rows:
        t = 16 - (8 + row.row) - first
        tap = coefficients[t] if 0 <= t < len(coefficients) else 0
        assert row.samples[0] == tap + 1024
        assert row.samples[1:4] == (1024,) * 3


@pytest.mark.parametrize("component", [0, 1, 2])
def test_impulse_separable(component):
    table = STANDARD_LUMA if component == 0 else STANDARD_CHROMA
    first = -3 if component == 0 else -1
    picture = impulse_picture(16, 16, 1024)
    geometry = Geometry(32, 32)
    tile = pmc.Tile(0, 0, 8, 8)
    for fx in (1, 2, 3):
        for fy in (1, 2, 3):
            cx = table[fx if component == 0 else 2 * fx]
            cy = table[fy if component == 0 else 2 * fy]
            command = Command(12, 10, 8, 8, vectors=((fx, fy), (0, 0)))
            offsets = pmc.interpolate(command, geometry, picture.source, tile, 0, component)
            for r, row in enumerate(offsets):
                for j, value in enumerate(row):
                    tx = 16 - (12 + j) - first
                    ty = 16 - (10 + r) - first
                    inside = 0 <= tx < len(cx) and 0 <= ty < len(cy)
                    assert value + 8192 == (cx[tx] * cy[ty] if inside else 0)


def test_full_sample():
    rng = random.Random(5)
    first = random_picture(rng, 32, 32)
    second = random_picture(rng, 32, 32)

    def source(slot, component, x, y):
        return (first if slot == 3 else second).source(slot, component, x, y)

    geometry = Geometry(32, 32)
    uni = Command(8, 4, 16, 8, slots=(3, 9), vectors=((-8, 12), (0, 0)))
    for row in pmc.predict(uni, geometry, source):
        for j in range(8):
            x = 8 + 8 * row.tile - 2 + j
            assert row.samples[j] == first.source(3, row.component, x, 4 + 3 + row.row)

    bi = Command(8, 4, 8, 8, bi=True, slots=(3, 9), vectors=((4, 0), (0, -16)))
    for row in pmc.predict(bi, geometry, source):
        for j in range(8):
            a = first.source(3, row.component, 9 + j, 4 + row.row)
            b = second.source(9, row.component, 8 + j, row.row)
            assert row.samples[j] == (a + b + 1) >> 1


def extreme_source(sign):
    def source(slot, component, x, y):
        column_negative = (x - 16) in NEGATIVE_LUMA_TAPS
        row_negative = (y - 16) in NEGATIVE_LUMA_TAPS
        if sign > 0:
            return 4095 if column_negative == row_negative else 0
        return 4095 if column_negative != row_negative else 0
    return source


def test_intermediate_range():
    geometry = Geometry(64, 64)
    command = Command(16, 16, 8, 8, vectors=((2, 2), (0, 0)))
    tile = pmc.Tile(0, 0, 8, 8)
    found = {}
    for sign in (-1, 1):
        source = extreme_source(sign)
        windows = pmc.pass_windows(command, geometry, source, tile, 0, 0)
        horizontal = [pmc.horizontal(window, 0, 2, 8) for window in windows]
        found[sign] = pmc.vertical(horizontal, 0, 2, 8)[0][0]
        assert min(map(min, horizontal)) == -14335
        assert max(map(max, horizontal)) == 14330

        # the 14-bit prediction leaves 16 bits at the top and must not wrap
        expected = 0 if sign < 0 else 4095
        assert pmc.predict(command, geometry, source)[0].samples[0] == expected

    assert found == {-1: -25085, 1: 25079}
    assert -(1 << 15) <= found[-1] and found[1] < (1 << 15)

    rng = random.Random(11)
    for _ in range(200):
        window = [rng.choice((0, 4095)) for _ in range(15)]
        for component in range(3):
            for fraction in range(4):
                for value in pmc.horizontal(window, component, fraction, 8):
                    assert -14335 <= value <= 14330


WEIGHTS = [-256, -127, -1, 0, 1, 64, 128, 255]
OFFSETS = [-2048, -1, 0, 2047]


def test_weighted_extremes():
    geometry = Geometry(64, 64)
    tile = pmc.Tile(0, 0, 1, 1)
    rng = random.Random(3)
    sources = [extreme_source(-1), extreme_source(1), random_picture(rng, 64, 64).source]
    vectors = ((2, 2), (2, 2))

    for denominator in (0, 1, 6, 7):
        for weight0 in WEIGHTS:
            for offset0 in OFFSETS:
                weight1 = rng.choice(WEIGHTS)
                offset1 = rng.choice(OFFSETS)
                weights = ((weight0, weight0, weight0), (weight1, weight1, weight1))
                offsets = ((offset0, offset0, offset0), (offset1, offset1, offset1))
                for bi in (False, True):
                    command = Command(16, 16, 8, 8, bi=bi, slots=(0, 0), vectors=vectors,
                                      denominators=(denominator, 7 - denominator), weights=weights, offsets=offsets)
                    for pair in ((0, 1), (1, 0), (2, 2)):
                        source0, source1 = sources[pair[0]], sources[pair[1]]
                        pred = []
                        for list_index in range(2):
                            chosen = source0 if list_index == 0 else source1
                            pred.append(standard_pred(lambda xx, yy: chosen(0, 0, xx, yy), 0, 16, 16, 2, 2))

                        values = []
                        for list_index in range(2 if bi else 1):
                            chosen = source0 if list_index == 0 else source1
                            offset = pmc.interpolate(command, geometry, chosen, tile, list_index, 0)[0][0]
                            assert offset + 8192 == pred[list_index]
                            values.append(offset)

                        log2_wd = denominator + 2
                        if bi:
                            expected = standard_bi(pred[0], pred[1], weight0, weight1, offset0, offset1, log2_wd)
                        else:
                            expected = standard_uni(pred[0], weight0, offset0, log2_wd)
                        assert pmc.weighted(command, 0, values) == expected

                        chroma_log2_wd = 7 - denominator + 2
                        if bi:
                            expected = standard_bi(pred[0], pred[1], weight0, weight1, offset0, offset1, chroma_log2_wd)
                        else:
                            expected = standard_uni(pred[0], weight0, offset0, chroma_log2_wd)
                        assert pmc.weighted(command, 1, values) == expected


def test_lane_constant_width():
    for bi in (False, True):
        for weight in (-256, 255):
            for offset in (-2048, 2047):
                for denominator in (0, 7):
                    command = Command(0, 0, 8, 8, bi=bi, denominators=(denominator, denominator),
                                      weights=((weight,) * 3, (weight,) * 3), offsets=((offset,) * 3, (offset,) * 3))
                    for list_index in range(2 if bi else 1):
                        weight_term, constant, shift = pmc.lane_terms(command, list_index, 0)
                        assert weight_term == weight
                        assert -(1 << 25) <= constant < (1 << 25)
                        assert shift == denominator + 2 + (1 if bi else 0)


@pytest.mark.parametrize("bi", [False, True])
def test_default_weighting(bi):
    rng = random.Random(7 + bi)
    picture = random_picture(rng, 48, 40, margin=16)
    geometry = Geometry(48, 40)
    for denominator in range(8):
        vectors = tuple((rng.randrange(-40, 40), rng.randrange(-40, 40)) for _ in range(2))
        denominators = (denominator, 7 - denominator)
        command = Command(16, 12, 8, 8, bi=bi, vectors=vectors, denominators=denominators,
                          weights=default_weights(denominators))
        model = located(command, pmc.predict(command, geometry, picture.source), 8)
        for component in range(3):
            for y in range(8):
                for x in range(8):
                    preds = []
                    for vx, vy in vectors[:2 if bi else 1]:
                        preds.append(standard_pred(lambda xx, yy: picture.padded(component, xx, yy), component,
                                                   16 + x + (vx >> 2), 12 + y + (vy >> 2), vx & 3, vy & 3))
                    if bi:
                        expected = clip3(0, 4095, (preds[0] + preds[1] + 4) >> 3)
                    else:
                        expected = clip3(0, 4095, (preds[0] + 2) >> 2)
                    assert model[component, x, y] == expected


@pytest.mark.parametrize("columns", [8, 4])
def test_random_blocks_against_standard(columns):
    rng = random.Random(columns)
    picture = random_picture(rng, 40, 36, margin=40)
    geometry = Geometry(40, 36)
    for _ in range(12):
        width, height = rng.choice(AMP_SHAPES[:12] + [(8, 8), (8, 4), (4, 8), (12, 8)])
        width, height = min(width, 24), min(height, 24)
        denominators = (rng.randrange(8), rng.randrange(8))
        weights = tuple(tuple(rng.randrange(-128, 256) for _ in range(3)) for _ in range(2))
        offsets = tuple(tuple(rng.randrange(-2048, 2048) for _ in range(3)) for _ in range(2))
        vectors = tuple((rng.randrange(-60, 60), rng.randrange(-60, 60)) for _ in range(2))
        command = Command(rng.randrange(0, 40 - width + 1), rng.randrange(0, 36 - height + 1), width, height,
                          bi=rng.random() < 0.5, vectors=vectors, denominators=denominators,
                          weights=weights, offsets=offsets)
        rows = pmc.predict(command, geometry, picture.source, columns)
        assert located(command, rows, columns) == standard_block(command, picture)


def test_edge_clamping():
    rng = random.Random(9)
    picture = random_picture(rng, 20, 12, margin=24)
    geometry = Geometry(20, 12)
    corners = {
        (-32768, -32768): (0, 0), (32767, -32768): (19, 0),
        (-32768, 32767): (0, 11), (32767, 32767): (19, 11),
    }
    for vector, (x, y) in corners.items():
        for bi in (False, True):
            command = Command(4, 4, 8, 8, bi=bi, vectors=(vector, vector))
            for row in pmc.predict(command, geometry, picture.source):
                assert row.samples == (picture.source(0, row.component, x, y),) * 8

    # left of the picture every lane sees column 0
    command = Command(8, 0, 8, 8, vectors=((-32768, 0), (0, 0)))
    for row in pmc.predict(command, geometry, picture.source):
        assert row.samples == (picture.source(0, row.component, 0, row.row),) * 8

    # any window wholly outside gives the same result
    near = pmc.predict(Command(4, 4, 8, 8, vectors=((-119, 5), (0, 0))), geometry, picture.source)
    for vector in ((-32768, 5), (-91, 5), (-8000, 5)):
        far = Command(4, 4, 8, 8, vectors=(vector, (0, 0)))
        assert pmc.predict(far, geometry, picture.source) == near

    for vectors in (((-70, -30), (55, 41)), ((30, 2), (-3, -45))):
        for block in ((0, 0, 8, 8), (12, 4, 8, 8), (16, 8, 4, 4)):
            command = Command(*block, bi=True, vectors=vectors)
            rows = pmc.predict(command, geometry, picture.source)
            assert located(command, rows, 8) == standard_block(command, picture)


@pytest.mark.parametrize("columns", [8, 4])
def test_output_order_and_last(columns):
    picture = function_picture(64, 64, lambda c, x, y: (1000 * c + 64 * y + x) % 4096)
    geometry = Geometry(64, 64)
    command = Command(8, 16, 12, 12, bi=True, vectors=((8, -12), (8, -12)))
    rows = pmc.predict(command, geometry, picture.source, columns)

    if columns == 8:
        expected_tiles = [(0, 0, 8, 8), (8, 0, 4, 8), (0, 8, 8, 4), (8, 8, 4, 4)]
    else:
        expected_tiles = [(0, 0, 4, 8), (4, 0, 4, 8), (8, 0, 4, 8), (0, 8, 4, 4), (4, 8, 4, 4), (8, 8, 4, 4)]
    expected_order = [(t, c, r) for t, tile in enumerate(expected_tiles) for c in range(3) for r in range(tile[3])]
    assert [(row.tile, row.component, row.row) for row in rows] == expected_order
    assert [row.last for row in rows] == [False] * (len(rows) - 1) + [True]

    for row in rows:
        left, top, width, _ = expected_tiles[row.tile]
        for j in range(columns):
            x, y = 8 + 2 + left + j, 16 - 3 + top + row.row
            expected = (1000 * row.component + 64 * y + x) % 4096 if j < width else 0
            assert row.samples[j] == expected


@pytest.mark.parametrize("width,height", AMP_SHAPES)
def test_tiles_for_block_shapes(width, height):
    hand = {
        (12, 16, 8): [(0, 0, 8, 8), (8, 0, 4, 8), (0, 8, 8, 8), (8, 8, 4, 8)],
        (16, 4, 8): [(0, 0, 8, 4), (8, 0, 8, 4)],
        (4, 16, 8): [(0, 0, 4, 8), (0, 8, 4, 8)],
        (16, 12, 4): [(0, 0, 4, 8), (4, 0, 4, 8), (8, 0, 4, 8), (12, 0, 4, 8),
                      (0, 8, 4, 4), (4, 8, 4, 4), (8, 8, 4, 4), (12, 8, 4, 4)],
    }
    for columns in (8, 4):
        block_tiles = pmc.tiles(width, height, columns)
        if (width, height, columns) in hand:
            assert [tuple(tile) for tile in block_tiles] == hand[width, height, columns]

        covered = [(tile.left + i, tile.top + j) for tile in block_tiles
                   for j in range(tile.height) for i in range(tile.width)]
        assert sorted(covered) == sorted((i, j) for j in range(height) for i in range(width))
        assert [(tile.top, tile.left) for tile in block_tiles] == sorted((tile.top, tile.left) for tile in block_tiles)
        assert all(tile.width in (4, columns) and tile.height in (4, 8) for tile in block_tiles)
        assert sum(tile.width < columns for tile in block_tiles) == (width % columns != 0) * -(-height // 8)

    picture = function_picture(80, 80, lambda c, x, y: (x * 3 + y * 5 + c) % 4096)
    rows = pmc.predict(Command(8, 8, width, height), Geometry(80, 80), picture.source, 8)
    assert len(rows) == 3 * height * -(-width // 8)


def recording_source(picture, record):
    def source(slot, component, x, y):
        record.add((slot, x, y))
        return picture.source(slot, component, x, y)
    return source


@pytest.mark.parametrize("columns", [8, 4])
def test_window_lines(columns):
    rng = random.Random(21 + columns)
    picture = random_picture(rng, 160, 96)
    geometry = Geometry(160, 96)
    largest = 0
    for _ in range(25):
        width, height = rng.choice(AMP_SHAPES)
        vectors = tuple((rng.randrange(-600, 600), rng.randrange(-400, 400)) for _ in range(2))
        command = Command(rng.randrange(0, 160 - width + 1, 4), rng.randrange(0, 96 - height + 1, 4),
                          width, height, bi=True, slots=(rng.randrange(16), rng.randrange(16)), vectors=vectors)
        for tile in pmc.tiles(width, height, columns):
            for list_index in range(2):
                lines = pmc.window_lines(command, geometry, tile, list_index, columns)
                assert len(lines) <= 10
                largest = max(largest, len(lines))

                record = set()
                pmc.pass_windows(command, geometry, recording_source(picture, record), tile, list_index, 0, columns)
                assert {pmc.line_of(slot, x, y) for slot, x, y in record} == set(lines)

    # 15 columns across a line edge and 15 rows over five line rows
    command = Command(32, 4, 8, 8, slots=(5, 5), vectors=((-16, 8), (0, 0)))
    lines = pmc.window_lines(command, geometry, pmc.Tile(0, 0, 8, 8), 0, 8)
    assert len(lines) == 10
    assert lines[0] == pmc.Line(5, 0, 0) and lines[-1] == pmc.Line(5, 4, 1)
    assert largest >= (10 if columns == 8 else 8)

    # a clamped window collapses onto the corner line
    far = Command(0, 0, 8, 8, slots=(2, 2), vectors=((-32768, -32768), (0, 0)))
    assert pmc.window_lines(far, geometry, pmc.Tile(0, 0, 8, 8), 0, columns) == [pmc.Line(2, 0, 0)]


def test_line_tag_and_bursts():
    line = pmc.Line(slot=9, line_y=2047, line_x=255)
    assert line.tag == (9 << 19) | (2047 << 8) | 255
    assert pmc.line_of(9, 8191, 8191) == line

    base = [0x100 * (n + 1) for n in range(16)]
    geometry = Geometry(1920, 1080, row_pitch=60, plane_pitch=0x800, ref_base=tuple(base))
    bursts = pmc.line_bursts(geometry, pmc.Line(3, 5, 7))
    assert len(bursts) == 12
    assert [(b.component, b.row) for b in bursts] == [(c, r) for c in range(3) for r in range(4)]
    for burst in bursts:
        y = 20 + burst.row
        expected = (0x400 << 12) + burst.component * (0x800 << 12) + y * 60 * 64 + 2 * 224
        assert burst.address == expected
        assert burst.address % 64 == 0

    top = Geometry(64, 64, row_pitch=1023, plane_pitch=(1 << 28) - 1, ref_base=((1 << 28) - 1,) * 16)
    for burst in pmc.line_bursts(top, pmc.Line(15, 3, 1)):
        assert 0 <= burst.address < (1 << 40)


def test_command_fields():
    command = Command(
        x=8191, y=5, width=12, height=64, bi=True, slots=(3, 12),
        vectors=((-1, 2), (-32768, 32767)), denominators=(7, 2),
        weights=((-256, 255, 1), (0, -1, 128)), offsets=((-2048, 2047, -1), (0, 1, 5)))
    fields = pmc.command_fields(command)
    assert fields["cmd_width_m1"] == 2 and fields["cmd_height_m1"] == 15
    assert fields["cmd_ref_slot"] == 0xC3
    assert fields["cmd_mv"] == (0x7FFF << 48) | (0x8000 << 32) | (0x0002 << 16) | 0xFFFF
    assert fields["cmd_log2_denom"] == (2 << 3) | 7
    assert (fields["cmd_weight"] >> 9) & 0x1FF == 255
    assert fields["cmd_weight"] & 0x1FF == 0x100
    assert (fields["cmd_weight"] >> 45) & 0x1FF == 128
    assert fields["cmd_offset"] & 0xFFF == 0x800
    assert (fields["cmd_offset"] >> 60) & 0xFFF == 5
    assert pmc.command_from_fields(fields) == command

    assert pmc.row_data((1, 0, 0, 0, 0, 0, 0, 4095)) == (4095 << 84) | 1


def test_rejects_out_of_range():
    geometry = Geometry(64, 64)
    picture = function_picture(64, 64, lambda c, x, y: 0)
    good = dict(x=0, y=0, width=8, height=8)
    bad = [
        dict(width=6), dict(height=68), dict(x=8192), dict(slots=(16, 0)),
        dict(vectors=((32768, 0), (0, 0))), dict(denominators=(8, 0)),
        dict(weights=((256, 1, 1), (1, 1, 1))), dict(offsets=((0, 0, 0), (0, -2049, 0))),
    ]
    for change in bad:
        with pytest.raises(ValueError):
            pmc.predict(Command(**{**good, **change}), geometry, picture.source)
    with pytest.raises(ValueError):
        pmc.predict(Command(**good), geometry, lambda s, c, x, y: 4096)
    with pytest.raises(ValueError):
        pmc.predict(Command(**good), geometry, picture.source, columns=6)
