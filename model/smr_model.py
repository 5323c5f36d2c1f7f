#!/usr/bin/env python3
"""Verden-SMR bit-exact reference model"""

import argparse
import os
import sys
from dataclasses import dataclass, field

# reciprocal coefficients
K0 = (61681, 55188, 49932, 45590, 41943, 38836, 36158, 33825)
K1 = (58052, 46472, 38044, 31715, 26844, 23016, 19949, 17458)
K2 = (54784, 39168, 28992, 22016, 17184, 13568, 11008, 9024)

# register map
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_DISCARDS = 0x00C
REG_W_NEAR = 0x010
REG_W_FAR = 0x014
REG_BIAS = 0x018
REG_SLOPE_SHIFT = 0x01C
REG_FRAGMENTS = 0x020
REG_CYCLES = 0x024
REG_SUN = 0x040
REG_CAM = 0x080

SHADOW_W, SHADOW_H = 128, 64
TILE_W, TILE_H = 64, 64
LANES = 4
CLEARED_TEXEL = 0xFFFF
CLEARED_PIXEL = 0xFFF0

# broadcast kinds
KIND_PASS1 = 0
KIND_PASS2_A = 1
KIND_PASS2_B = 2
KIND_MARKER = 3

# vertex flags
FLAG_STRIP_START = 1 << 0
FLAG_PASS_END = 1 << 1
FLAG_PASS = 1 << 2
FLAG_TILE_START = 1 << 3


# integer helpers

def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat18(value):
    return clamp(value, -(1 << 17), (1 << 17) - 1)


def wrap(value, bits=32):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed(value, bits):
    return wrap(value, bits)


def field_bits(value, bits):
    return value & ((1 << bits) - 1)


# observed ranges of intermediates

class Ranges:
    def __init__(self):
        self.table = {}
        self.counts = {}

    def count(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount

    def note(self, name, value):
        entry = self.table.get(name)
        if entry is None:
            self.table[name] = [value, value]
        else:
            if value < entry[0]:
                entry[0] = value
            if value > entry[1]:
                entry[1] = value

    def merge(self, other):
        for name, (low, high) in other.table.items():
            self.note(name, low)
            self.note(name, high)
        for name, amount in other.counts.items():
            self.count(name, amount)

    @staticmethod
    def bits(low, high):
        # two's-complement width that holds both ends
        width = 1
        while not (-(1 << (width - 1)) <= low and high <= (1 << (width - 1)) - 1):
            width += 1
        return width


RANGES = Ranges()


def note(name, value):
    RANGES.note(name, value)
    return value


# reciprocal

def recip(x):
    """Return (r, p) with 1/x close to r / 2^(16 + p)."""
    assert x >= 1, "reciprocal of %d" % x
    p = x.bit_length() - 1
    m = (x << 15) >> p
    s = (m >> 12) & 7
    t = (m & 0xFFF) - 2048
    r = K0[s] - ((K1[s] * t) >> 15) + ((K2[s] * ((t * t) >> 15)) >> 15)
    return clamp(r, 1 << 15, 1 << 16), p


def recip_sweep():
    """Worst relative error of recip over every 16-bit mantissa."""
    worst = 0.0
    worst_m = 0
    for m in range(1 << 15, 1 << 16):
        r, p = recip(m)
        exact = (1 << (16 + p)) / m
        error = abs(r - exact) / exact
        if error > worst:
            worst, worst_m = error, m
    return worst, worst_m


# configuration

@dataclass
class Config:
    sun: list = field(default_factory=lambda: [[0] * 4 for _ in range(3)])
    cam: list = field(default_factory=lambda: [[0] * 4 for _ in range(4)])
    w_near: int = 0x00100
    w_far: int = 0x1FF00
    bias: int = 0x0020
    slope_shift: int = 3

    def copy(self):
        return Config([row[:] for row in self.sun], [row[:] for row in self.cam],
                      self.w_near, self.w_far, self.bias, self.slope_shift)

    def write(self, address, data):
        """Apply one AXI register write (full word strobe)."""
        address &= 0xFFC
        if REG_SUN <= address < REG_SUN + 48:
            offset = address - REG_SUN
            self.sun[offset // 16][(offset % 16) // 4] = signed(data, 18)
        elif REG_CAM <= address < REG_CAM + 64:
            offset = address - REG_CAM
            self.cam[offset // 16][(offset % 16) // 4] = signed(data, 18)
        elif address == REG_W_NEAR:
            self.w_near = data & 0x3FFFF
        elif address == REG_W_FAR:
            self.w_far = data & 0x3FFFF
        elif address == REG_BIAS:
            self.bias = data & 0xFFFF
        elif address == REG_SLOPE_SHIFT:
            self.slope_shift = data & 0xF

    def writes(self):
        """Every configuration register as (address, data) pairs."""
        result = []
        for r in range(3):
            for c in range(4):
                result.append((REG_SUN + 16 * r + 4 * c, self.sun[r][c] & 0xFFFFFFFF))
        for r in range(4):
            for c in range(4):
                result.append((REG_CAM + 16 * r + 4 * c, self.cam[r][c] & 0xFFFFFFFF))
        result.append((REG_W_NEAR, self.w_near))
        result.append((REG_W_FAR, self.w_far))
        result.append((REG_BIAS, self.bias))
        result.append((REG_SLOPE_SHIFT, self.slope_shift))
        return result

    def q_of(self, w):
        r, p = recip(w)
        return r << (22 - p)

    @property
    def q_min(self):
        return self.q_of(self.w_far)

    @property
    def q_max(self):
        return self.q_of(self.w_near)


def matrix_entry(value):
    """Encode a real matrix entry in signed 6.12."""
    code = round(value * 4096)
    assert -(1 << 17) <= code < (1 << 17), "matrix entry %r out of range" % value
    return code


def translation_entry(value):
    """Encode a real translation in signed 10.8."""
    code = round(value * 256)
    assert -(1 << 17) <= code < (1 << 17), "translation %r out of range" % value
    return code


# vertex beats

@dataclass
class VertexBeat:
    x: int
    y: int
    z: int
    strip_start: bool = False
    pass_end: bool = False
    pass_number: int = 0
    tile_start: bool = False
    reserved: int = 0

    def pack(self):
        flags = ((FLAG_STRIP_START if self.strip_start else 0)
                 | (FLAG_PASS_END if self.pass_end else 0)
                 | (FLAG_PASS if self.pass_number else 0)
                 | (FLAG_TILE_START if self.tile_start else 0))
        word = (self.x & 0xFFFFFFFF) | ((self.y & 0xFFFFFFFF) << 32) | ((self.z & 0xFFFFFFFF) << 64)
        return word | (flags << 96) | ((self.reserved & 0xFFFFFFF) << 100)

    @staticmethod
    def unpack(word):
        flags = (word >> 96) & 0xF
        return VertexBeat(signed(word, 32), signed(word >> 32, 32), signed(word >> 64, 32),
                          bool(flags & FLAG_STRIP_START), bool(flags & FLAG_PASS_END),
                          1 if flags & FLAG_PASS else 0, bool(flags & FLAG_TILE_START),
                          (word >> 100) & 0xFFFFFFF)


# vertex transform

def transform_row(row, vx, vy, vz):
    m0, m1, m2, t = row
    total = m0 * vx + m1 * vy + m2 * vz + (t << 12)
    note("row sum", total)
    return sat18(total >> 12)


def vertex_inputs(beat):
    return sat18(beat.x >> 8), sat18(beat.y >> 8), sat18(beat.z >> 8)


@dataclass
class Vertex:
    X: int
    Y: int
    near: bool = False
    attributes: tuple = ()
    dc: int = 0


def transform_pass1(cfg, beat):
    vx, vy, vz = vertex_inputs(beat)
    su = transform_row(cfg.sun[0], vx, vy, vz)
    sv = transform_row(cfg.sun[1], vx, vy, vz)
    sd = transform_row(cfg.sun[2], vx, vy, vz)
    X = su >> 4
    Y = sv >> 4
    a = clamp(sd, 0, 65535) << 14
    note("pass 1 X", X)
    note("pass 1 Y", Y)
    return Vertex(X, Y, False, (a,))


def transform_pass2(cfg, beat):
    vx, vy, vz = vertex_inputs(beat)
    cx = transform_row(cfg.cam[0], vx, vy, vz)
    cy = transform_row(cfg.cam[1], vx, vy, vz)
    cz = transform_row(cfg.cam[2], vx, vy, vz)
    cw = transform_row(cfg.cam[3], vx, vy, vz)
    su = transform_row(cfg.sun[0], vx, vy, vz)
    sv = transform_row(cfg.sun[1], vx, vy, vz)
    sd = transform_row(cfg.sun[2], vx, vy, vz)
    near = cw < cfg.w_near
    r, p = recip(clamp(cw, cfg.w_near, cfg.w_far))
    q = r << (22 - p)
    assert q <= 1 << 30
    X = clamp(note("cx*q", cx * q) >> 34, -8192, 8191)
    Y = clamp(note("cy*q", cy * q) >> 34, -8192, 8191)
    z = clamp(note("cz*q", cz * q) >> 14, 0, (1 << 24) - 1)
    uq = note("vertex uq", (clamp(su, -65536, 65535) * q) >> 16)
    vq = note("vertex vq", (clamp(sv, -65536, 65535) * q) >> 16)
    dc = clamp(sd, 0, 65535)
    dq = note("vertex dq", (dc * q) >> 16)
    note("vertex q", q)
    note("pass 2 X", X)
    note("pass 2 Y", Y)
    return Vertex(X, Y, near, (q, uq, vq, dq, z), dc)


# triangle setup

PLANES_PASS1 = ("a",)
PLANES_PASS2 = ("q", "uq", "vq", "dq", "z")


@dataclass
class Triangle:
    pass_number: int
    index: int
    vertices: tuple
    D: int
    xmin: int
    xmax: int
    ymin: int
    ymax: int
    edges: list            # (value, step_x, step_y) per edge
    planes: list           # (value, step_x, step_y) per plane, 32-bit wrapped
    slope_bias: int = 0
    wrapped: bool = False     # a plane step left 32 bits


def edge_setup(vj, vk, Xc, Yc):
    dX = vk.X - vj.X
    dY = vk.Y - vj.Y
    top_left = dY < 0 or (dY == 0 and dX > 0)
    ex = -16 * dY
    ey = 16 * dX
    ec = dX * (Yc - vj.Y) - dY * (Xc - vj.X) - (0 if top_left else 1)
    note("edge step", ex)
    note("edge step", ey)
    note("edge value", ec)
    assert -(1 << 23) <= ex < (1 << 23) and -(1 << 23) <= ey < (1 << 23), "edge step exceeds 24 bits"
    assert -(1 << 31) <= ec < (1 << 31), "edge value exceeds 32 bits"
    return ec, ex, ey


def plane_setup(name, v0, v1, v2, r, p, Xc, Yc, slot):
    a0, a1, a2 = v0.attributes[slot], v1.attributes[slot], v2.attributes[slot]
    Gx = (a1 - a0) * (v2.Y - v0.Y) - (a2 - a0) * (v1.Y - v0.Y)
    Gy = (a2 - a0) * (v1.X - v0.X) - (a1 - a0) * (v2.X - v0.X)
    px = (note("Gx*r " + name, Gx * r)) >> (12 + p)
    py = (note("Gy*r " + name, Gy * r)) >> (12 + p)
    pc = a0 + ((px * (Xc - v0.X)) >> 4) + ((py * (Yc - v0.Y)) >> 4)
    note("Gx " + name, Gx)
    note("Gy " + name, Gy)
    note("px " + name, px)
    note("py " + name, py)
    note("pc " + name, pc)
    stepped = wrap(px) != px or wrap(py) != py
    return (wrap(pc), wrap(px), wrap(py)), stepped


def bounding_box(vertices, pass_number):
    xs = [v.X for v in vertices]
    ys = [v.Y for v in vertices]
    limit_x = SHADOW_W - 1 if pass_number == 1 else TILE_W - 1
    limit_y = SHADOW_H - 1 if pass_number == 1 else TILE_H - 1
    xmin = max(0, -((8 - min(xs)) // 16))
    ymin = max(0, -((8 - min(ys)) // 16))
    xmax = min(limit_x, (max(xs) - 8) // 16)
    ymax = min(limit_y, (max(ys) - 8) // 16)
    return xmin, xmax, ymin, ymax


def signed_area(v0, v1, v2):
    return (v1.X - v0.X) * (v2.Y - v0.Y) - (v2.X - v0.X) * (v1.Y - v0.Y)


def setup_triangle(cfg, pass_number, index, v0, v1, v2):
    """Cull, order and set up one triangle; None when it is dropped."""
    D = signed_area(v0, v1, v2)
    note("D", D)
    if pass_number == 1:
        if D == 0:
            return None
        if D < 0:
            v1, v2 = v2, v1
            D = -D
    else:
        if v0.near or v1.near or v2.near or D <= 0:
            return None

    xmin, xmax, ymin, ymax = bounding_box((v0, v1, v2), pass_number)
    if xmin > xmax or ymin > ymax:
        return None
    Xc = 16 * xmin + 8
    Yc = 16 * ymin + 8

    vertices = (v0, v1, v2)
    edges = []
    for i in range(3):
        edges.append(edge_setup(vertices[(i + 1) % 3], vertices[(i + 2) % 3], Xc, Yc))

    r, p = recip(D)
    names = PLANES_PASS1 if pass_number == 1 else PLANES_PASS2
    planes = []
    wrapped = False
    for slot, name in enumerate(names):
        plane, stepped = plane_setup(name, v0, v1, v2, r, p, Xc, Yc, slot)
        planes.append(plane)
        wrapped = wrapped or stepped

    slope_bias = 0
    if pass_number == 2:
        depths = [v.dc for v in vertices]
        slope_bias = clamp((max(depths) - min(depths)) >> cfg.slope_shift, 0, 65535)
        note("slope bias", slope_bias)
    return Triangle(pass_number, index, vertices, D, xmin, xmax, ymin, ymax, edges, planes, slope_bias,
                    wrapped)


# broadcast beats

def pack_edges_box(tri, plane):
    data = tri.xmin | (tri.xmax << 7) | (tri.ymin << 14) | (tri.ymax << 20)
    for i, (value, step_x, step_y) in enumerate(tri.edges):
        base = 26 + 80 * i
        data |= field_bits(value, 32) << base
        data |= field_bits(step_x, 24) << (base + 32)
        data |= field_bits(step_y, 24) << (base + 56)
    data |= pack_plane(plane) << 266
    data |= field_bits(tri.slope_bias, 16) << 362
    return data


def pack_plane(plane):
    value, step_x, step_y = plane
    return field_bits(value, 32) | (field_bits(step_x, 32) << 32) | (field_bits(step_y, 32) << 64)


def triangle_beats(tri):
    if tri.pass_number == 1:
        return [(KIND_PASS1, pack_edges_box(tri, tri.planes[0]))]
    first = pack_edges_box(tri, tri.planes[0])
    second = 0
    for i, plane in enumerate(tri.planes[1:]):
        second |= pack_plane(plane) << (96 * i)
    return [(KIND_PASS2_A, first), (KIND_PASS2_B, second)]


def marker_beat(pass_number):
    return (KIND_MARKER, pass_number - 1)


def unpack_beat(kind, data):
    """Decode a kind-0 or kind-1 beat into a dict (used by checks)."""
    result = {
        "xmin": data & 0x7F, "xmax": (data >> 7) & 0x7F,
        "ymin": (data >> 14) & 0x3F, "ymax": (data >> 20) & 0x3F, "edges": [],
    }
    for i in range(3):
        base = 26 + 80 * i
        result["edges"].append((signed(data >> base, 32), signed(data >> (base + 32), 24),
                                signed(data >> (base + 56), 24)))
    result["plane"] = tuple(signed(data >> (266 + 32 * j), 32) for j in range(3))
    result["slope_bias"] = (data >> 362) & 0xFFFF
    return result


# front end: realignment, configuration capture and strip assembly

class FrontEnd:
    WAIT, PASS1, PASS2 = range(3)

    def __init__(self):
        self.state = self.WAIT
        self.discards = 0
        self.strip = []
        self.strip_count = 0
        self.triangle_index = 0

    def reset_strip(self):
        self.strip = []
        self.strip_count = 0

    def accept(self, beat, cfg_live, events):
        """Take one vertex beat and append the resulting events."""
        if self.state == self.WAIT:
            if not (beat.tile_start and beat.pass_number == 0):
                self.discard()
                return
            self.cfg = cfg_live.copy()
            self.state = self.PASS1
            self.reset_strip()
            self.triangle_index = 0
            events.append(("start", self.cfg))
        elif self.state == self.PASS1:
            if beat.tile_start or beat.pass_number != 0:
                self.discard()
                return
        else:
            if beat.tile_start or beat.pass_number != 1:
                self.discard()
                return

        pass_number = 1 if self.state == self.PASS1 else 2
        if pass_number == 1:
            vertex = transform_pass1(self.cfg, beat)
        else:
            vertex = transform_pass2(self.cfg, beat)

        if beat.strip_start or beat.tile_start:
            self.reset_strip()
        self.strip.append(vertex)
        if len(self.strip) == 3:
            t = self.strip_count
            a, b, c = self.strip
            if t & 1:
                a, b = b, a
            events.append(("triangle", pass_number, self.triangle_index, a, b, c))
            self.triangle_index += 1
            self.strip_count += 1
            self.strip = self.strip[1:]

        if beat.pass_end:
            events.append(("end", pass_number))
            self.reset_strip()
            self.triangle_index = 0
            self.state = self.PASS2 if pass_number == 1 else self.WAIT

    def discard(self):
        self.discards = min(self.discards + 1, 0xFFFF)


# fragments

def plane_at(plane, dx, dy):
    value, step_x, step_y = plane
    return wrap(value + step_x * dx + step_y * dy)


def covered(tri, dx, dy):
    return all(plane_at(edge, dx, dy) >= 0 for edge in tri.edges)


def lane_pairs(tri, lane):
    """Pixel pairs of one lane in issue order: (x, y, mask) with mask bit h for pixel x + h.
    Pairs without a fragment are yielded with mask 0 so that timing models can count them."""
    first_row = tri.ymin + ((lane - tri.ymin) % LANES)
    for y in range(first_row, tri.ymax + 1, LANES):
        for x in range(tri.xmin & ~1, tri.xmax + 1, 2):
            mask = 0
            for half in range(2):
                px = x + half
                if tri.xmin <= px <= tri.xmax and covered(tri, px - tri.xmin, y - tri.ymin):
                    mask |= 1 << half
            yield x, y, mask


def fragment_pass1(tri, x, y):
    a = plane_at(tri.planes[0], x - tri.xmin, y - tri.ymin)
    note("fragment a", a)
    return clamp(a >> 14, 0, 65535)


def footprint(u, v):
    su = u - 128
    sv = v - 128
    bu = su >> 8
    bv = sv >> 8
    fu = (su >> 4) & 15
    fv = (sv >> 4) & 15
    x0 = clamp(bu, 0, SHADOW_W - 1)
    x1 = clamp(bu + 1, 0, SHADOW_W - 1)
    y0 = clamp(bv, 0, SHADOW_H - 1)
    y1 = clamp(bv + 1, 0, SHADOW_H - 1)
    return x0, x1, y0, y1, fu, fv


def pack_footprint(x0, x1, y0, y1):
    return x0 | (x1 << 7) | (y0 << 14) | (y1 << 20)


@dataclass
class Fragment2:
    depth: int
    lit: int
    u: int
    v: int
    d: int
    footprint: int
    texels: tuple


def fragment_pass2(tri, x, y, shadow, q_min, q_max, bias):
    dx = x - tri.xmin
    dy = y - tri.ymin
    q, uq, vq, dq, z = (plane_at(plane, dx, dy) for plane in tri.planes)
    note("fragment q", q)
    note("fragment uq", uq)
    note("fragment vq", vq)
    note("fragment dq", dq)
    note("fragment z", z)
    r, p = recip(clamp(q, q_min, q_max))
    u = clamp(note("uq*r", uq * r) >> p, -32768, 32767)
    v = clamp(note("vq*r", vq * r) >> p, -32768, 32767)
    d = clamp(note("dq*r", dq * r) >> p, 0, 65535)
    depth = clamp(z >> 12, 0, 4095)

    x0, x1, y0, y1, fu, fv = footprint(u, v)
    texels = (shadow[y0][x0], shadow[y0][x1], shadow[y1][x0], shadow[y1][x1])
    threshold = bias + tri.slope_bias
    lit00, lit10, lit01, lit11 = (1 if d <= t + threshold else 0 for t in texels)
    L = ((16 - fu) * (16 - fv) * lit00 + fu * (16 - fv) * lit10
         + (16 - fu) * fv * lit01 + fu * fv * lit11)
    lit = (15 * L + 128) >> 8
    return Fragment2(depth, lit, u, v, d, pack_footprint(x0, x1, y0, y1), texels)


# memory organisation

def shadow_location(x, y):
    k = x // 2
    return 2 * (y % 4) + (k % 2), 32 * (y // 4) + k // 2, x % 2


def camera_location(x, y):
    return y % 4, 32 * (y // 4) + x // 2, x % 2


def shadow_banks(shadow):
    """Shadow map as 8 banks x 512 words of 32 bits."""
    banks = [[0] * 512 for _ in range(8)]
    for y in range(SHADOW_H):
        for x in range(SHADOW_W):
            bank, address, half = shadow_location(x, y)
            banks[bank][address] |= shadow[y][x] << (16 * half)
    return banks


# render

@dataclass
class LaneTrace:
    depth_requests: list = field(default_factory=list)   # (bank, address, mask, new)
    lookups: list = field(default_factory=list)          # (mask, footprint)


@dataclass
class TileResult:
    cfg: Config
    triangles1: list
    triangles2: list
    beats: list
    fragments1: int
    fragments2: int
    shadow: list
    camera: list
    readout: list
    lanes1: list
    lanes2: list
    pairs1: list      # per surviving triangle: per lane list of (x, y, mask)
    pairs2: list
    shadow_writes: list = field(default_factory=list)    # (x, y, depth) in stream order


def rasterize_pass1(tri, shadow, lanes, result):
    fragments = 0
    per_lane = []
    for lane in range(LANES):
        pairs = list(lane_pairs(tri, lane))
        per_lane.append(pairs)
        for x, y, mask in pairs:
            if not mask:
                continue
            new = 0
            for half in range(2):
                if mask >> half & 1:
                    depth = fragment_pass1(tri, x + half, y)
                    new |= depth << (16 * half)
                    fragments += 1
                    if depth < shadow[y][x + half]:
                        shadow[y][x + half] = depth
                        result.append((x + half, y, depth))
            bank, address, _ = shadow_location(x, y)
            lanes[lane].depth_requests.append((bank - 2 * lane, address, mask, new))
    return fragments, per_lane


def rasterize_pass2(tri, shadow, camera, lanes, cfg):
    fragments = 0
    per_lane = []
    q_min, q_max = cfg.q_min, cfg.q_max
    for lane in range(LANES):
        pairs = list(lane_pairs(tri, lane))
        per_lane.append(pairs)
        for x, y, mask in pairs:
            if not mask:
                continue
            new = 0
            prints = 0
            for half in range(2):
                if mask >> half & 1:
                    fragment = fragment_pass2(tri, x + half, y, shadow, q_min, q_max, cfg.bias)
                    word = (fragment.depth << 4) | fragment.lit
                    new |= word << (16 * half)
                    prints |= fragment.footprint << (26 * half)
                    fragments += 1
                    if fragment.depth < camera[y][x + half] >> 4:
                        camera[y][x + half] = word
            lanes[lane].lookups.append((mask, prints))
            _, address, _ = camera_location(x, y)
            lanes[lane].depth_requests.append((0, address, mask, new))
    return fragments, per_lane


def readout_beats(camera):
    beats = []
    for b in range(1024):
        y = b // 16
        x = 4 * (b % 16)
        word = 0
        for i in range(4):
            word |= camera[y][x + i] << (16 * i)
        beats.append(word)
    return beats


def render_tile(cfg, events):
    """Render one tile from its front-end events (triangles and pass ends)."""
    shadow = [[CLEARED_TEXEL] * SHADOW_W for _ in range(SHADOW_H)]
    camera = [[CLEARED_PIXEL] * TILE_W for _ in range(TILE_H)]
    lanes1 = [LaneTrace() for _ in range(LANES)]
    lanes2 = [LaneTrace() for _ in range(LANES)]
    triangles1, triangles2, beats, pairs1, pairs2, writes = [], [], [], [], [], []
    fragments1 = fragments2 = 0
    for event in events:
        if event[0] == "triangle":
            _, pass_number, index, a, b, c = event
            tri = setup_triangle(cfg, pass_number, index, a, b, c)
            if tri is None:
                continue
            beats.extend(triangle_beats(tri))
            if pass_number == 1:
                triangles1.append(tri)
                count, per_lane = rasterize_pass1(tri, shadow, lanes1, writes)
                fragments1 += count
                pairs1.append(per_lane)
            else:
                triangles2.append(tri)
                count, per_lane = rasterize_pass2(tri, shadow, camera, lanes2, cfg)
                fragments2 += count
                pairs2.append(per_lane)
            if tri.wrapped:
                RANGES.count("triangles with a wrapped plane step")
                RANGES.count("fragments of those triangles", count)
        elif event[0] == "end":
            beats.append(marker_beat(event[1]))
    return TileResult(cfg, triangles1, triangles2, beats, fragments1, fragments2, shadow, camera,
                      readout_beats(camera), lanes1, lanes2, pairs1, pairs2, writes)


@dataclass
class RunResult:
    tiles: list
    discards: int
    accepted: int


def run_stream(config_writes, vertex_words):
    """Run a whole case: config_writes is a list of (tile, address, data)."""
    live = Config()
    front = FrontEnd()
    tiles = []
    events = None
    tile_number = 0
    accepted = 0

    def apply_writes(tile):
        for index, address, data in config_writes:
            if index == tile:
                live.write(address, data)

    apply_writes(0)
    for word in vertex_words:
        beat = VertexBeat.unpack(word)
        before = front.state
        produced = []
        front.accept(beat, live, produced)
        for event in produced:
            if event[0] == "start":
                events = []
                captured = event[1]
            else:
                events.append(event)
        if before != front.state and front.state == FrontEnd.WAIT and events is not None:
            tiles.append(render_tile(captured, events))
            events = None
            tile_number += 1
            apply_writes(tile_number)
        accepted += 1
    return RunResult(tiles, front.discards, accepted)


# case files

HEADER = "// generated by model/gen_cases.py; do not edit\n"


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(HEADER)
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def run_case_dir(path):
    config = [((word >> 44) & 0xF, (word >> 32) & 0xFFF, word & 0xFFFFFFFF)
              for word in read_hex(os.path.join(path, "config.hex"))]
    vertices = read_hex(os.path.join(path, "vertices.hex"))
    return run_stream(config, vertices)


def check_case_dir(path):
    """Re-run a case from its stream files and compare with its expected files."""
    result = run_case_dir(path)
    info = read_hex(os.path.join(path, "info.hex"))
    expected = read_hex(os.path.join(path, "expected.hex"))
    readout = [word for tile in result.tiles for word in tile.readout]
    problems = []
    if readout != expected:
        problems.append("expected.hex differs")
    if info[2] != len(result.tiles):
        problems.append("tile count %d, info says %d" % (len(result.tiles), info[2]))
    if info[3] != sum(t.fragments1 for t in result.tiles):
        problems.append("pass-1 fragments differ")
    if info[4] != sum(t.fragments2 for t in result.tiles):
        problems.append("pass-2 fragments differ")
    if info[5] != result.discards:
        problems.append("discards differ")

    # compare the broadcast beats and decode them against the setup
    bcast_path = os.path.join(path, "bcast.hex")
    if os.path.exists(bcast_path):
        beats = [(kind, data) for tile in result.tiles for kind, data in tile.beats]
        if read_hex(bcast_path) != [(kind << 384) | data for kind, data in beats]:
            problems.append("bcast.hex differs")
        triangles = [tri for tile in result.tiles for tri in tri_list_in_order(tile)]
        firsts = [(kind, data) for kind, data in beats if kind in (KIND_PASS1, KIND_PASS2_A)]
        for tri, (kind, data) in zip(triangles, firsts):
            fields = unpack_beat(kind, data)
            if (fields["xmin"], fields["xmax"], fields["ymin"], fields["ymax"]) != (
                    tri.xmin, tri.xmax, tri.ymin, tri.ymax) or fields["edges"] != list(tri.edges) \
                    or fields["plane"] != tri.planes[0] or fields["slope_bias"] != tri.slope_bias:
                problems.append("beat of triangle %d does not decode" % tri.index)
                break
    return result, problems


def tri_list_in_order(tile):
    """Surviving triangles of a tile in broadcast order."""
    return tile.triangles1 + tile.triangles2


def dump_tile(directory, tile, number):
    """Write intermediate dumps of one tile for RTL debugging."""
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "triangles_%d.txt" % number), "w") as handle:
        handle.write("pass index D xmin xmax ymin ymax | X,Y per vertex | edges | planes | slope\n")
        for tri in tri_list(tile):
            verts = " ".join("%d,%d" % (v.X, v.Y) for v in tri.vertices)
            edges = " ".join("%d/%d/%d" % e for e in tri.edges)
            planes = " ".join("%d/%d/%d" % p for p in tri.planes)
            handle.write("%d %d %d %d %d %d %d | %s | %s | %s | %d\n" % (
                tri.pass_number, tri.index, tri.D, tri.xmin, tri.xmax, tri.ymin, tri.ymax,
                verts, edges, planes, tri.slope_bias))
    write_hex(os.path.join(directory, "bcast_%d.hex" % number),
              [(kind << 384) | data for kind, data in tile.beats], 97)


def tri_list(tile):
    return tile.triangles1 + tile.triangles2


def main():
    parser = argparse.ArgumentParser(description="Verden-SMR reference model")
    parser.add_argument("cases", nargs="*", help="case folders to re-run and compare")
    parser.add_argument("--sweep", action="store_true", help="reciprocal error sweep")
    parser.add_argument("--dump", help="folder for intermediate dumps")
    args = parser.parse_args()

    if args.sweep:
        worst, worst_m = recip_sweep()
        print("recip: worst relative error %.3e (2^%.2f) at mantissa 0x%04x" % (
            worst, __import__("math").log2(worst), worst_m))

    failures = 0
    for path in args.cases:
        result, problems = check_case_dir(path)
        name = os.path.basename(os.path.normpath(path))
        print("%-12s tiles %d  pass-1 %5d  pass-2 %5d  discards %d  %s" % (
            name, len(result.tiles), sum(t.fragments1 for t in result.tiles),
            sum(t.fragments2 for t in result.tiles), result.discards,
            "ok" if not problems else "FAIL: " + "; ".join(problems)))
        failures += bool(problems)
        if args.dump:
            for number, tile in enumerate(result.tiles):
                dump_tile(os.path.join(args.dump, name), tile, number)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
