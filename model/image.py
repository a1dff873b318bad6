# Weight set and weight image

from dataclasses import dataclass

from .numeric import to_signed, to_unsigned

IMAGE_BITS = 816
WORD_BITS = 28
IMAGE_WORDS = 30
BACKWARD_BASE = 400

GATES = ("z", "r", "n")
BIASES = ("bz", "br", "bn", "bh")

WEIGHT_RANGE = (-8, 7)
BIAS_RANGE = (-128, 127)


@dataclass
class DirectionWeights:
    uz: list
    ur: list
    un: list
    wz: list
    wr: list
    wn: list
    bz: list
    br: list
    bn: list
    bh: list
    d: list

    @classmethod
    def zero(cls):
        return cls(
            uz=[[0] * 4 for _ in range(4)],
            ur=[[0] * 4 for _ in range(4)],
            un=[[0] * 4 for _ in range(4)],
            wz=[0] * 4,
            wr=[0] * 4,
            wn=[0] * 4,
            bz=[0] * 4,
            br=[0] * 4,
            bn=[0] * 4,
            bh=[0] * 4,
            d=[[0] * 4 for _ in range(2)],
        )


@dataclass
class WeightSet:
    forward: DirectionWeights
    backward: DirectionWeights
    c: list

    @classmethod
    def zero(cls):
        return cls(DirectionWeights.zero(), DirectionWeights.zero(), [0, 0])

    def direction(self, backward):
        return self.backward if backward else self.forward


def image_fields():
    """Yield (direction, name, index, offset, bits) for every field of the image."""
    for direction, base in ((0, 0), (1, BACKWARD_BASE)):
        for g, gate in enumerate(GATES):
            for i in range(4):
                for j in range(4):
                    yield direction, "u" + gate, (i, j), base + 4 * (16 * g + 4 * i + j), 4
        for g, gate in enumerate(GATES):
            for i in range(4):
                yield direction, "w" + gate, (i,), base + 192 + 4 * (4 * g + i), 4
        for q, name in enumerate(BIASES):
            for i in range(4):
                yield direction, name, (i,), base + 240 + 8 * (4 * q + i), 8
        for o in range(2):
            for i in range(4):
                yield direction, "d", (o, i), base + 368 + 4 * (4 * o + i), 4
    for o in range(2):
        yield None, "c", (o,), 800 + 8 * o, 8


def _locate(weights, direction, name, index):
    holder = weights.c if direction is None else getattr(weights.direction(direction), name)
    for position in index[:-1]:
        holder = holder[position]
    return holder, index[-1]


def get_field(weights, direction, name, index):
    holder, position = _locate(weights, direction, name, index)
    return holder[position]


def set_field(weights, direction, name, index, value):
    holder, position = _locate(weights, direction, name, index)
    holder[position] = value


def pack_image(weights):
    image = 0
    for direction, name, index, offset, bits in image_fields():
        image |= to_unsigned(get_field(weights, direction, name, index), bits) << offset
    return image


def unpack_image(image):
    weights = WeightSet.zero()
    for direction, name, index, offset, bits in image_fields():
        set_field(weights, direction, name, index, to_signed(image >> offset, bits))
    return weights


def image_to_words(image):
    mask = (1 << WORD_BITS) - 1
    return [(image >> (WORD_BITS * a)) & mask for a in range(IMAGE_WORDS)]


def words_to_image(words):
    if len(words) != IMAGE_WORDS:
        raise ValueError(f"expected {IMAGE_WORDS} words, got {len(words)}")
    image = 0
    for a, word in enumerate(words):
        if not 0 <= word < (1 << WORD_BITS):
            raise ValueError(f"word {a} does not fit {WORD_BITS} bits")
        image |= word << (WORD_BITS * a)
    return image & ((1 << IMAGE_BITS) - 1)


def check_ranges(weights):
    for direction, name, index, offset, bits in image_fields():
        value = get_field(weights, direction, name, index)
        low, high = WEIGHT_RANGE if bits == 4 else BIAS_RANGE
        if not low <= value <= high:
            raise ValueError(f"{name}{list(index)} = {value} out of range")


def random_weights(rng, weight_range=WEIGHT_RANGE, bias_range=BIAS_RANGE):
    weights = WeightSet.zero()
    for direction, name, index, offset, bits in image_fields():
        set_field(weights, direction, name, index, rng.randint(*(weight_range if bits == 4 else bias_range)))
    return weights
