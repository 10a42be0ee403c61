from dataclasses import dataclass
from typing import NamedTuple

SAMPLE_BITS = 12
SAMPLE_MAX = (1 << SAMPLE_BITS) - 1
INTER_BITS = 16
INTER_OFFSET = 8192
CONSTANT_BITS = 26
ADDRESS_BITS = 40

COMPONENTS = 3
TILE_HEIGHT = 8
LINE_COLUMNS = 32
LINE_ROWS = 4
REFERENCE_SLOTS = 16

# ITU-T H.265, High efficiency video coding, 8.5.3.3.3 fractional sample
# interpolation. Chroma taps are the eighth-sample phases 2, 4 and 6, which
# are the quarter positions of a 4:4:4 picture.
LUMA_TAPS = {
    1: (-1, 4, -10, 58, 17, -5, 1, 0),
    2: (-1, 4, -11, 40, 40, -11, 4, -1),
    3: (0, 1, -5, 17, 58, -10, 4, -1),
}
CHROMA_TAPS = {
    1: (-4, 54, 16, -2),
    2: (-4, 36, 36, -4),
    3: (-2, 16, 54, -4),
}

# shift1, shift2 and shift3 at a bit depth of 12
HORIZONTAL_SHIFT = 4
VERTICAL_SHIFT = 6
FULL_SAMPLE_SHIFT = 2

# log2WD = denominator + 14 - bit depth, ITU-T H.265 8.5.3.3.4.3 explicit
# weighted sample prediction, with high precision offsets
WEIGHT_SHIFT = 2


@dataclass(frozen=True)
class Command:
    x: int
    y: int
    width: int
    height: int
    bi: bool = False
    slots: tuple = (0, 0)
    vectors: tuple = ((0, 0), (0, 0))
    denominators: tuple = (0, 0)
    weights: tuple = ((1, 1, 1), (1, 1, 1))
    offsets: tuple = ((0, 0, 0), (0, 0, 0))


@dataclass(frozen=True)
class Geometry:
    width: int
    height: int
    row_pitch: int = 0
    plane_pitch: int = 0
    ref_base: tuple = (0,) * REFERENCE_SLOTS


class Tile(NamedTuple):
    left: int
    top: int
    width: int
    height: int


class OutputRow(NamedTuple):
    samples: tuple
    last: bool
    tile: int
    component: int
    row: int


class Line(NamedTuple):
    slot: int
    line_y: int
    line_x: int

    @property
    def tag(self):
        return (self.slot << 19) | (self.line_y << 8) | self.line_x


class Burst(NamedTuple):
    component: int
    row: int
    address: int



def clamp(value, low, high):
    return max(low, min(high, value))


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def fit(value, bits, what):
    low, high = signed_range(bits)
    if not low <= value <= high:
        raise OverflowError(f"{what} {value} does not fit {bits} bits")
    return value


def require(condition, message):
    if not condition:
        raise ValueError(message)


def check_columns(columns):
    require(columns in (4, 8), f"columns {columns} is not 4 or 8")


def check_geometry(geometry):
    require(1 <= geometry.width <= 8192, "picture width out of range")
    require(1 <= geometry.height <= 8192, "picture height out of range")
    require(0 <= geometry.row_pitch < (1 << 10), "row pitch out of range")
    require(0 <= geometry.plane_pitch < (1 << 28), "plane pitch out of range")
    require(len(geometry.ref_base) == REFERENCE_SLOTS, "need 16 base addresses")
    require(all(0 <= base < (1 << 28) for base in geometry.ref_base), "base address out of range")


def check_command(command):
    require(0 <= command.x < 8192 and 0 <= command.y < 8192, "block position out of range")
    for size in (command.width, command.height):
        require(4 <= size <= 64 and size % 4 == 0, f"block size {size} is not a multiple of 4 in 4..64")
    require(len(command.slots) == 2 and all(0 <= slot < REFERENCE_SLOTS for slot in command.slots), "slot out of range")
    require(len(command.denominators) == 2 and all(0 <= d <= 7 for d in command.denominators), "denominator out of range")

    weight_low, weight_high = signed_range(9)
    offset_low, offset_high = signed_range(12)
    vector_low, vector_high = signed_range(16)
    for list_index in range(2):
        require(all(vector_low <= v <= vector_high for v in command.vectors[list_index]), "vector out of range")
        for component in range(COMPONENTS):
            weight = command.weights[list_index][component]
            offset = command.offsets[list_index][component]
            require(weight_low <= weight <= weight_high, f"weight {weight} does not fit 9 bits")
            require(offset_low <= offset <= offset_high, f"offset {offset} does not fit 12 bits")


def taps(component, fraction):
    return LUMA_TAPS[fraction] if component == 0 else CHROMA_TAPS[fraction]


def reach(component):
    return 3 if component == 0 else 1


def window_size(columns):
    return columns + 7


def tiles(width, height, columns=8):
    return [
        Tile(left, top, min(columns, width - left), min(TILE_HEIGHT, height - top))
        for top in range(0, height, TILE_HEIGHT)
        for left in range(0, width, columns)
    ]


def lists(command):
    return (0, 1) if command.bi else (0,)


def passes(command, columns=8):
    for tile in tiles(command.width, command.height, columns):
        for list_index in lists(command):
            for component in range(COMPONENTS):
                yield tile, list_index, component


def integer_position(command, tile, list_index):
    vector_x, vector_y = command.vectors[list_index]
    return command.x + tile.left + (vector_x >> 2), command.y + tile.top + (vector_y >> 2)


def fractions(command, list_index):
    vector_x, vector_y = command.vectors[list_index]
    return vector_x & 3, vector_y & 3


def pass_columns(command, geometry, tile, list_index, columns=8):
    x_int, _ = integer_position(command, tile, list_index)
    return [clamp(x_int - 3 + k, 0, geometry.width - 1) for k in range(window_size(columns))]


def pass_rows(command, geometry, tile, list_index, component):
    _, y_int = integer_position(command, tile, list_index)
    first = y_int - reach(component)
    count = tile.height + 2 * reach(component) + 1
    return [clamp(first + i, 0, geometry.height - 1) for i in range(count)]


def read_sample(source, slot, component, x, y):
    sample = source(slot, component, x, y)
    require(0 <= sample <= SAMPLE_MAX, f"sample {sample} at ({component}, {x}, {y}) is not 12-bit")
    return sample


def pass_windows(command, geometry, source, tile, list_index, component, columns=8):
    slot = command.slots[list_index]
    window_columns = pass_columns(command, geometry, tile, list_index, columns)
    return [
        [read_sample(source, slot, component, x, y) for x in window_columns]
        for y in pass_rows(command, geometry, tile, list_index, component)
    ]


def horizontal(window, component, x_frac, lanes):
    result = []
    for j in range(lanes):
        if x_frac == 0:
            value = window[j + 3] << FULL_SAMPLE_SHIFT
        else:
            first = 3 - reach(component)
            total = sum(c * window[j + first + t] for t, c in enumerate(taps(component, x_frac)))
            value = total >> HORIZONTAL_SHIFT
        result.append(fit(value - INTER_OFFSET, INTER_BITS, "horizontal intermediate"))
    return result


def vertical(rows, component, y_frac, height):
    result = []
    for r in range(height):
        row = []
        for j in range(len(rows[0])):
            if y_frac == 0:
                value = rows[r + reach(component)][j]
            else:
                total = sum(c * rows[r + t][j] for t, c in enumerate(taps(component, y_frac)))
                value = total >> VERTICAL_SHIFT
            row.append(fit(value, INTER_BITS, "vertical intermediate"))
        result.append(row)
    return result


def interpolate(command, geometry, source, tile, list_index, component, columns=8):
    x_frac, y_frac = fractions(command, list_index)
    windows = pass_windows(command, geometry, source, tile, list_index, component, columns)
    rows = [horizontal(window, component, x_frac, tile.width) for window in windows]
    return vertical(rows, component, y_frac, tile.height)


def weight_shift(command, component):
    return command.denominators[0 if component == 0 else 1] + WEIGHT_SHIFT


# The lane multiplies the offset sample and adds 8192 x w in the constant.
# The 14-bit prediction reaches 33271 and would wrap in 16 bits.
def lane_terms(command, list_index, component):
    weight = command.weights[list_index][component]
    shift = weight_shift(command, component)

    # uni-predicted
    if not command.bi:
        offset = command.offsets[0][component]
        constant = INTER_OFFSET * weight + (1 << (shift - 1)) + (offset << shift)
        return weight, fit(constant, CONSTANT_BITS, "lane constant"), shift

    # bi-predicted, list 0 only holds its product
    if list_index == 0:
        return weight, 0, shift + 1

    weight_sum = command.weights[0][component] + command.weights[1][component]
    offset_sum = command.offsets[0][component] + command.offsets[1][component]
    constant = INTER_OFFSET * weight_sum + ((offset_sum + 1) << shift)
    return weight, fit(constant, CONSTANT_BITS, "lane constant"), shift + 1


def weighted(command, component, predictions):
    total = 0
    for list_index, prediction in zip(lists(command), predictions):
        weight, constant, shift = lane_terms(command, list_index, component)
        total += prediction * weight + constant
    return clamp(total >> shift, 0, SAMPLE_MAX)


def predict(command, geometry, source, columns=8):
    check_command(command)
    check_geometry(geometry)
    check_columns(columns)

    block_tiles = tiles(command.width, command.height, columns)
    output = []
    for tile_index, tile in enumerate(block_tiles):
        for component in range(COMPONENTS):
            predictions = [
                interpolate(command, geometry, source, tile, list_index, component, columns)
                for list_index in lists(command)
            ]

            for r in range(tile.height):
                samples = [weighted(command, component, [p[r][j] for p in predictions]) for j in range(tile.width)]
                samples += [0] * (columns - tile.width)
                last = tile_index == len(block_tiles) - 1 and component == COMPONENTS - 1 and r == tile.height - 1
                output.append(OutputRow(tuple(samples), last, tile_index, component, r))
    return output


def row_data(samples):
    return sum(sample << (SAMPLE_BITS * j) for j, sample in enumerate(samples))


def sample_address(geometry, slot, component, x, y):
    address = (
        (geometry.ref_base[slot] << 12)
        + component * (geometry.plane_pitch << 12)
        + y * (geometry.row_pitch << 6)
        + 2 * x
    )
    return address & ((1 << ADDRESS_BITS) - 1)


def line_of(slot, x, y):
    return Line(slot, y // LINE_ROWS, x // LINE_COLUMNS)


def window_lines(command, geometry, tile, list_index, columns=8):
    slot = command.slots[list_index]
    window_columns = set(pass_columns(command, geometry, tile, list_index, columns))
    window_rows = set(pass_rows(command, geometry, tile, list_index, 0))
    return sorted({line_of(slot, x, y) for x in window_columns for y in window_rows})


def line_bursts(geometry, line):
    return [
        Burst(component, row, sample_address(geometry, line.slot, component, LINE_COLUMNS * line.line_x, LINE_ROWS * line.line_y + row))
        for component in range(COMPONENTS)
        for row in range(LINE_ROWS)
    ]


def pack(values, bits):
    mask = (1 << bits) - 1
    return sum((value & mask) << (bits * i) for i, value in enumerate(values))


def unpack(field, bits, count):
    low, _ = signed_range(bits)
    values = []
    for i in range(count):
        value = (field >> (bits * i)) & ((1 << bits) - 1)
        values.append(value + 2 * low if value >= -low else value)
    return values


def command_fields(command):
    check_command(command)
    return {
        "cmd_x": command.x,
        "cmd_y": command.y,
        "cmd_width_m1": command.width // 4 - 1,
        "cmd_height_m1": command.height // 4 - 1,
        "cmd_bi": int(command.bi),
        "cmd_ref_slot": pack(command.slots, 4),
        "cmd_mv": pack([*command.vectors[0], *command.vectors[1]], 16),
        "cmd_log2_denom": pack(command.denominators, 3),
        "cmd_weight": pack([*command.weights[0], *command.weights[1]], 9),
        "cmd_offset": pack([*command.offsets[0], *command.offsets[1]], 12),
    }


def command_from_fields(fields):
    vectors = unpack(fields["cmd_mv"], 16, 4)
    weights = unpack(fields["cmd_weight"], 9, 6)
    offsets = unpack(fields["cmd_offset"], 12, 6)
    slots = fields["cmd_ref_slot"]
    denominators = fields["cmd_log2_denom"]
    return Command(
        x=fields["cmd_x"],
        y=fields["cmd_y"],
        width=4 * (fields["cmd_width_m1"] + 1),
        height=4 * (fields["cmd_height_m1"] + 1),
        bi=bool(fields["cmd_bi"]),
        slots=(slots & 15, slots >> 4),
        vectors=(tuple(vectors[0:2]), tuple(vectors[2:4])),
        denominators=(denominators & 7, denominators >> 3),
        weights=(tuple(weights[0:3]), tuple(weights[3:6])),
        offsets=(tuple(offsets[0:3]), tuple(offsets[3:6])),
    )
