"""Reference model of Bamako-TSU, bit-exact to the Bamako-TSU plan, section Arithmetic."""

# Where the arithmetic section is silent or loose, the model takes these choices:
#
# * One Newton step from this seed leaves a relative error just under 2^-16
#   (255 units in the last place for 1.0, which gives 0x3F7FFF01), and the
#   truncated E lets a result exceed 1/a by less than 2^-26. This error is
#   part of the definition.
# * D of two 20-bit views never needs the 42nd bit: |D| is at most
#   (2^20 - 1)^2. cross() is exact for any 21-bit deltas.
# * A culled view still gets a full record from the same formulas, so setup()
#   returns it. The block never sends it, and a unit bench must not compare it.
# * A view whose clipped box is empty on either axis is culled (release 1.3).
#   setup() takes cull_empty=False for release 1.2's rule, which the vector
#   generator needs to repeat 1.2's random choices.
# * recip() never overflows: p is at most 43 and e at least 1, so the biased
#   exponent is at most 253. No infinity case is needed for a normal input.
# * fadd() gives a nonzero sum that flushes to zero the sign of the exact sum.
# * Ring registers keep only their named bits (0x0FFF0FFF for the rectangles,
#   0x1F for CONTROL), so a read returns the masked value.
# * A ring reset clears STATUS (busy, commit done and the refused count) with
#   the shadow and committed sets.

MASK32 = 0xFFFFFFFF
QUIET_NAN = 0x7FC00000
SIGN_BIT = 0x80000000
POSITIVE_INFINITY = 0x7F800000

SAT20_MIN = -(1 << 19)
SAT20_MAX = (1 << 19) - 1


# Integer fields

def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def sat20(value):
    return max(SAT20_MIN, min(SAT20_MAX, value))


# Binary32 operand decode

def _exponent(a):
    return (a >> 23) & 0xFF


def _fraction(a):
    return a & 0x7FFFFF


def _sign(a):
    return (a >> 31) & 1


def is_nan(a):
    return _exponent(a) == 0xFF and _fraction(a) != 0


def is_infinity(a):
    return _exponent(a) == 0xFF and _fraction(a) == 0


def is_zero(a):
    """Zero exponent field: a zero or a denormal, both taken as zero."""
    return _exponent(a) == 0


def _zero(sign):
    return sign << 31


def _infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


def _significand(a):
    """Significand and exponent of a normal operand, value = m * 2^e."""
    return (1 << 23) | _fraction(a), _exponent(a) - 150


def round_to_binary32(sign, magnitude, exponent):
    """Round sign * magnitude * 2^exponent (magnitude > 0) to binary32.

    Rounding is to 24 significant bits, nearest even, with an unbounded
    exponent. Only then is a result below 2^-126 flushed and one above the
    largest finite value taken to infinity.
    """
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length

    biased = exponent + 23 + 127
    if biased < 1:
        return _zero(sign)
    if biased > 254:
        return _infinity(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# Binary32 operators

def ftz(a):
    a &= MASK32
    if is_zero(a):
        return a & SIGN_BIT
    return a


def fadd(a, b):
    a &= MASK32
    b &= MASK32
    if is_nan(a) or is_nan(b):
        return QUIET_NAN

    if is_infinity(a) and is_infinity(b):
        if _sign(a) != _sign(b):
            return QUIET_NAN
        return a
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b

    if is_zero(a) and is_zero(b):
        return _zero(_sign(a) & _sign(b))
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    magnitude_a, exponent_a = _significand(a)
    magnitude_b, exponent_b = _significand(b)
    exponent = min(exponent_a, exponent_b)
    value_a = magnitude_a << (exponent_a - exponent)
    value_b = magnitude_b << (exponent_b - exponent)
    if _sign(a):
        value_a = -value_a
    if _sign(b):
        value_b = -value_b
    total = value_a + value_b

    if total == 0:
        return 0
    return round_to_binary32(int(total < 0), abs(total), exponent)


def fsub(a, b):
    return fadd(a, (b & MASK32) ^ SIGN_BIT)


def fmul(a, b):
    a &= MASK32
    b &= MASK32
    if is_nan(a) or is_nan(b):
        return QUIET_NAN

    sign = _sign(a) ^ _sign(b)
    if is_infinity(a) or is_infinity(b):
        if is_zero(a) or is_zero(b):
            return QUIET_NAN
        return _infinity(sign)
    if is_zero(a) or is_zero(b):
        return _zero(sign)

    magnitude_a, exponent_a = _significand(a)
    magnitude_b, exponent_b = _significand(b)
    return round_to_binary32(sign, magnitude_a * magnitude_b, exponent_a + exponent_b)


def i2f(v, s):
    """v * 2^-s for a signed integer v, rounded to binary32."""
    if v == 0:
        return 0
    return round_to_binary32(int(v < 0), abs(v), -s)


# Reciprocal

def seed(i):
    """Seed table entry S(i) = round(2^25 / (257 + 2i)) for i = 0..127."""
    if not 0 <= i < 128:
        raise ValueError(f"seed index {i} outside 0..127")
    divisor = 257 + 2 * i
    # The divisor is odd, so the quotient is never exactly halfway.
    return ((1 << 26) + divisor) // (2 * divisor)


def recip_steps(a):
    """Intermediate terms of the Newton step for a normal operand a."""
    fraction = _fraction(a)
    index = fraction >> 16
    seed_value = seed(index)
    significand = (1 << 23) + fraction
    estimate = significand * seed_value
    correction = (1 << 27) - (estimate >> 14)
    product = seed_value * correction
    return {
        "M": significand,
        "i": index,
        "S": seed_value,
        "E": estimate,
        "T": correction,
        "Y": product,
        "p": product.bit_length() - 1,
    }


def recip(a):
    a &= MASK32
    if is_nan(a):
        return QUIET_NAN
    sign = _sign(a)
    if is_infinity(a):
        return _zero(sign)
    if is_zero(a):
        return _infinity(sign)

    steps = recip_steps(a)
    product = steps["Y"]
    top = steps["p"]
    significand = product >> (top - 23)
    biased = top + 211 - _exponent(a)
    if biased <= 0:
        return _zero(sign)
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


# Vertex and primitive words

def unpack_vertex(data):
    return {
        "x": signed(field(data, 0, 20), 20),
        "x_offset": signed(field(data, 20, 20), 20),
        "y": signed(field(data, 40, 20), 20),
        "z": field(data, 60, 32),
        "w": field(data, 92, 32),
    }


def pack_vertex(x, x_offset, y, z, w):
    return (
        (x & 0xFFFFF)
        | (x_offset & 0xFFFFF) << 20
        | (y & 0xFFFFF) << 40
        | (z & MASK32) << 60
        | (w & MASK32) << 92
    )


def unpack_primitive(word):
    return {
        "slots": (field(word, 0, 7), field(word, 7, 7), field(word, 14, 7)),
        "prim_id": field(word, 21, 16),
        "flags": field(word, 37, 3),
    }


def pack_primitive(slot0, slot1, slot2, prim_id, flags):
    return (
        (slot0 & 0x7F)
        | (slot1 & 0x7F) << 7
        | (slot2 & 0x7F) << 14
        | (prim_id & 0xFFFF) << 21
        | (flags & 0x7) << 37
    )


# Configuration registers

VIEWPORT_MIN_L = 0x00
VIEWPORT_MAX_L = 0x01
SCISSOR_MIN_L = 0x02
SCISSOR_MAX_L = 0x03
VIEWPORT_MIN_R = 0x04
VIEWPORT_MAX_R = 0x05
SCISSOR_MIN_R = 0x06
SCISSOR_MAX_R = 0x07
CONTROL = 0x08
COMMIT = 0x10
STATUS = 0x11
COMMITTED_BASE = 0x20

RECTANGLE_MASK = 0x0FFF0FFF
CONTROL_MASK = 0x1F

SCISSOR_ENABLE_LEFT = 1 << 0
SCISSOR_ENABLE_RIGHT = 1 << 1
CULL_BACK = 1 << 2
CULL_FRONT = 1 << 3
FRONT_CCW = 1 << 4

CORNER_MIN_DEFAULT = 0x08000800
CORNER_MAX_DEFAULT = 0x07FF07FF
CONTROL_DEFAULT = 0x10

DEFAULT_CONFIG = (
    CORNER_MIN_DEFAULT, CORNER_MAX_DEFAULT, CORNER_MIN_DEFAULT, CORNER_MAX_DEFAULT,
    CORNER_MIN_DEFAULT, CORNER_MAX_DEFAULT, CORNER_MIN_DEFAULT, CORNER_MAX_DEFAULT,
    CONTROL_DEFAULT,
)


def register_mask(address):
    return CONTROL_MASK if address == CONTROL else RECTANGLE_MASK


def corner(register):
    """(x, y) in whole pixels from a rectangle register."""
    return signed(register, 12), signed(register >> 16, 12)


def pack_config(registers):
    """Active set as the core carries it, cfg[196:0]."""
    packed = 0
    for k in range(8):
        x, y = corner(registers[k])
        packed |= ((y & 0xFFF) << 12 | (x & 0xFFF)) << (24 * k)
    packed |= (registers[CONTROL] & CONTROL_MASK) << 192
    return packed


def unpack_config(packed):
    registers = []
    for k in range(8):
        x = field(packed, 24 * k, 12)
        y = field(packed, 24 * k + 12, 12)
        registers.append(y << 16 | x)
    registers.append(field(packed, 192, 5))
    return registers


# View record

RECORD_FIELDS = (
    ("prim_id", 0, 16),
    ("view", 16, 1),
    ("flags", 17, 3),
    ("front", 20, 1),
    ("x0", 24, 20),
    ("y0", 44, 20),
    ("x1", 64, 20),
    ("y1", 84, 20),
    ("x2", 104, 20),
    ("y2", 124, 20),
    ("z0", 144, 32),
    ("dzdx", 176, 32),
    ("dzdy", 208, 32),
    ("w0", 240, 32),
    ("w1", 272, 32),
    ("w2", 304, 32),
    ("box_xmin", 336, 12),
    ("box_ymin", 348, 12),
    ("box_xmax", 360, 12),
    ("box_ymax", 372, 12),
)


def pack_record(fields):
    record = 0
    for name, low, width in RECORD_FIELDS:
        record |= (fields[name] & ((1 << width) - 1)) << low
    return record


def unpack_record(record):
    """Record fields as raw bit patterns (coordinates and box unsigned)."""
    return {name: field(record, low, width) for name, low, width in RECORD_FIELDS}


def box_empty(record):
    """The record's box holds no pixel: a minimum above its maximum, as signed 12-bit values."""
    xmin, ymin, xmax, ymax = (signed(record >> low, 12) for low in (336, 348, 360, 372))
    return xmin > xmax or ymin > ymax


# Setup

def cross(dx1, dy1, dx2, dy2):
    """D = dx1*dy2 - dx2*dy1, exact; 21-bit deltas give at most 42 bits."""
    return dx1 * dy2 - dx2 * dy1


def determinant(x, y):
    return cross(x[1] - x[0], y[1] - y[0], x[2] - x[0], y[2] - y[0])


def whole_pixels(value):
    """floor() of a 12.8 value, as an arithmetic shift."""
    return value >> 8


def setup_shared(vertices):
    x = [v["x"] for v in vertices]
    y = [v["y"] for v in vertices]
    z = [v["z"] for v in vertices]
    w = [v["w"] for v in vertices]

    dy1 = y[1] - y[0]
    dy2 = y[2] - y[0]
    fy1 = i2f(dy1, 8)
    fy2 = i2f(dy2, 8)
    dz1 = fsub(z[1], z[0])
    dz2 = fsub(z[2], z[0])
    nx = fsub(fmul(dz1, fy2), fmul(dz2, fy1))

    return {
        "x": x,
        "x_offset": [v["x_offset"] for v in vertices],
        "y": y,
        "dz1": dz1,
        "dz2": dz2,
        "nx": nx,
        "ymin": whole_pixels(min(y)),
        "ymax": whole_pixels(max(y)),
        "z0": ftz(z[0]),
        "w": [ftz(value) for value in w],
    }


def clip_rectangle(registers, view):
    base = 4 * view
    xmin, ymin = corner(registers[base + 0])
    xmax, ymax = corner(registers[base + 1])
    enable = SCISSOR_ENABLE_RIGHT if view else SCISSOR_ENABLE_LEFT
    if registers[CONTROL] & enable:
        scissor_xmin, scissor_ymin = corner(registers[base + 2])
        scissor_xmax, scissor_ymax = corner(registers[base + 3])
        xmin = max(xmin, scissor_xmin)
        ymin = max(ymin, scissor_ymin)
        xmax = min(xmax, scissor_xmax)
        ymax = min(ymax, scissor_ymax)
    return xmin, ymin, xmax, ymax


def setup_view(shared, view, prim, registers, cull_empty=True):
    """One view of a triangle: (culled, record, intermediate terms)."""
    control = registers[CONTROL]
    if view:
        x = [sat20(xl + offset) for xl, offset in zip(shared["x"], shared["x_offset"])]
    else:
        x = list(shared["x"])
    y = shared["y"]

    dx1 = x[1] - x[0]
    dx2 = x[2] - x[0]
    d = determinant(x, y)
    front = d != 0 and (d > 0) == bool(control & FRONT_CCW)
    back = d != 0 and not front
    culled = d == 0 or (back and bool(control & CULL_BACK)) or (front and bool(control & CULL_FRONT))

    fx1 = i2f(dx1, 8)
    fx2 = i2f(dx2, 8)
    ny = fsub(fmul(shared["dz2"], fx1), fmul(shared["dz1"], fx2))
    r = recip(i2f(d, 16))
    dzdx = fmul(shared["nx"], r)
    dzdy = fmul(ny, r)

    clip_xmin, clip_ymin, clip_xmax, clip_ymax = clip_rectangle(registers, view)
    box_xmin = max(whole_pixels(min(x)), clip_xmin)
    box_xmax = min(whole_pixels(max(x)), clip_xmax)
    box_ymin = max(shared["ymin"], clip_ymin)
    box_ymax = min(shared["ymax"], clip_ymax)

    record = pack_record({
        "prim_id": prim["prim_id"],
        "view": view,
        "flags": prim["flags"],
        "front": int(front),
        "x0": x[0],
        "y0": y[0],
        "x1": x[1],
        "y1": y[1],
        "x2": x[2],
        "y2": y[2],
        "z0": shared["z0"],
        "dzdx": dzdx,
        "dzdy": dzdy,
        "w0": shared["w"][0],
        "w1": shared["w"][1],
        "w2": shared["w"][2],
        "box_xmin": box_xmin,
        "box_ymin": box_ymin,
        "box_xmax": box_xmax,
        "box_ymax": box_ymax,
    })
    empty = box_empty(record)
    if cull_empty:
        culled = culled or empty
    terms = {"x": x, "D": d, "ny": ny, "r": r, "dzdx": dzdx, "dzdy": dzdy, "empty": empty}
    return culled, record, terms


def normalize_config(cfg):
    """Registers 0x00 to 0x08 with unnamed bits cleared, from a list or a packed cfg[196:0]."""
    if isinstance(cfg, int):
        cfg = unpack_config(cfg)
    registers = list(cfg)
    if len(registers) != 9:
        raise ValueError("cfg must hold the 9 registers 0x00 to 0x08")
    return [value & register_mask(address) for address, value in enumerate(registers)]


def setup(v0, v1, v2, prim_word, cfg, cull_empty=True):
    """[(view, culled, record)] for the left view, then the right view."""
    registers = normalize_config(cfg)
    prim = unpack_primitive(prim_word)
    shared = setup_shared([unpack_vertex(v) for v in (v0, v1, v2)])
    results = []
    for view in (0, 1):
        culled, record, _ = setup_view(shared, view, prim, registers, cull_empty)
        results.append((view, culled, record))
    return results


# Block model

class UndefinedSlot(Exception):
    """A primitive used a vertex slot not written since the last core reset."""


class TsuModel:
    """Transaction-level model of the block.

    Transfers are applied in accept order. A vertex accepted on the same edge
    as a primitive is applied after it (accept_edge does this). A COMMIT write
    or a core reset opens a handshake. core_copy() is the clk edge on which
    the core copies the committed set into the active set, and
    handshake_done() the point where the ring node sees the handshake back at
    idle and clears busy. finish_handshake() does both.
    """

    def __init__(self, cull_empty=True):
        self.cull_empty = cull_empty
        self.slots = [None] * 128
        self.shadow = list(DEFAULT_CONFIG)
        self.committed = list(DEFAULT_CONFIG)
        self.active = list(DEFAULT_CONFIG)
        self.waiting = []
        self.copied = []
        self.commit_done = False
        self.refused = 0

        # Views set up and those among them with an empty box, for the generator's figures
        self.views = 0
        self.empty_views = 0

    # Vertex and primitive links

    def vertex(self, slot, data):
        if not 0 <= slot < 128:
            raise ValueError(f"slot {slot} outside 0..127")
        self.slots[slot] = data & ((1 << 128) - 1)

    def primitive(self, word):
        """Records sent for one primitive, left then right, culled views dropped."""
        prim = unpack_primitive(word)
        vertices = []
        for slot in prim["slots"]:
            if self.slots[slot] is None:
                raise UndefinedSlot(f"slot {slot} not written since the last core reset")
            vertices.append(self.slots[slot])
        results = setup(*vertices, word, self.active, self.cull_empty)
        self.views += len(results)
        self.empty_views += sum(box_empty(record) for _, _, record in results)
        return [record for _, culled, record in results if not culled]

    def accept_edge(self, vertex=None, primitive=None):
        """One clk edge: vertex is (slot, data) or None, primitive a word or None."""
        records = []
        if primitive is not None:
            records = self.primitive(primitive)
        if vertex is not None:
            self.vertex(*vertex)
        return records

    # Register ring

    @property
    def busy(self):
        return bool(self.waiting or self.copied)

    def ring_write(self, address, data):
        """A served write; returns the ack bit."""
        address &= 0xFF
        data &= MASK32
        if address <= CONTROL or address == COMMIT:
            if self.busy:
                self.refused = min(self.refused + 1, 0xFFFF)
                return False
            if address == COMMIT:
                self.committed = list(self.shadow)
                self.commit_done = False
                self.waiting.append("commit")
            else:
                self.shadow[address] = data & register_mask(address)
        return True

    def ring_read(self, address):
        address &= 0xFF
        if address <= CONTROL:
            return self.shadow[address]
        if address == STATUS:
            return self.refused << 16 | int(self.commit_done) << 1 | int(self.busy)
        if COMMITTED_BASE <= address <= COMMITTED_BASE + CONTROL:
            return self.committed[address - COMMITTED_BASE]
        return 0

    def core_copy(self):
        if not self.waiting:
            raise RuntimeError("no commit or reload is waiting for the core")
        self.copied.append(self.waiting.pop(0))
        self.active = list(self.committed)

    def handshake_done(self):
        if not self.copied:
            raise RuntimeError("no handshake has reached the copy")
        if self.copied.pop(0) == "commit":
            self.commit_done = True

    def finish_handshake(self):
        self.core_copy()
        self.handshake_done()

    def commit(self):
        """COMMIT write followed by the whole handshake; returns the ack bit."""
        acknowledged = self.ring_write(COMMIT, 0)
        if acknowledged:
            self.finish_handshake()
        return acknowledged

    # Resets

    def core_reset(self):
        """Vertex slots become undefined and a reload is queued behind any commit."""
        self.slots = [None] * 128
        if "reload" not in self.waiting:
            self.waiting.append("reload")

    def ring_reset(self):
        """Shadow, committed and status to defaults, handshakes dropped, active set kept."""
        self.shadow = list(DEFAULT_CONFIG)
        self.committed = list(DEFAULT_CONFIG)
        self.waiting = []
        self.copied = []
        self.commit_done = False
        self.refused = 0

    def run(self, transfers):
        """Expected rast_data stream for accepted transfers in accept order.

        Each item is ("vertex", slot, data), ("primitive", word),
        ("edge", (slot, data) or None, word or None) for both links on one
        edge, ("write", address, data), ("copy",), ("done",), ("commit",),
        ("core_reset",) or ("ring_reset",). ("commit",) stands for the COMMIT
        write and its whole handshake.
        """
        records = []
        for item in transfers:
            kind = item[0]
            if kind == "edge":
                records.extend(self.accept_edge(vertex=item[1], primitive=item[2]))
            elif kind == "vertex":
                self.vertex(item[1], item[2])
            elif kind == "primitive":
                records.extend(self.primitive(item[1]))
            elif kind == "write":
                self.ring_write(item[1], item[2])
            elif kind == "copy":
                self.core_copy()
            elif kind == "done":
                self.handshake_done()
            elif kind == "commit":
                self.commit()
            elif kind == "core_reset":
                self.core_reset()
            elif kind == "ring_reset":
                self.ring_reset()
            else:
                raise ValueError(f"unknown transfer {kind!r}")
        return records
