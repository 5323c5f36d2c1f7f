#!/usr/bin/env python3
"""Verden-SMR test-case generator"""

import argparse
import math
import os
import sys
import time
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import smr_model as model
from smr_model import Config, VertexBeat, matrix_entry, translation_entry

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
BUILD = os.path.join(ROOT, "build", "model")


# scene helpers

def fixed(value):
    """World coordinate in signed 16.16."""
    return int(round(Fraction(value) * 65536))


def bump(dx, dy, radius):
    r2 = Fraction(dx * dx + dy * dy, radius * radius)
    return (1 - r2) ** 2 if r2 < 1 else Fraction(0)


def reference_height(x, y):
    return (1 + 3 * bump(x - 5, y - 6, 4) + Fraction(5, 2) * bump(x - 11, y - 10, 4)
            + bump(x - 13, y - 3, 3))


def grid_strips(columns, rows, position, upper_first=False):
    """Strips over a post grid; strip j joins post rows j and j + 1."""
    strips = []
    for j in range(rows - 1):
        strip = []
        for i in range(columns):
            pair = (position(i, j), position(i, j + 1))
            strip.extend(reversed(pair) if upper_first else pair)
        strips.append(strip)
    return strips


def pass_beats(strips, pass_number, tile_start):
    beats = []
    for s, strip in enumerate(strips):
        for v, (x, y, z) in enumerate(strip):
            beats.append(VertexBeat(
                fixed(x), fixed(y), fixed(z),
                strip_start=(v == 0),
                pass_end=(s == len(strips) - 1 and v == len(strip) - 1),
                pass_number=pass_number - 1,
                tile_start=(tile_start and s == 0 and v == 0 and pass_number == 1)))
    return beats


def tile_beats(strips1, strips2=None):
    return pass_beats(strips1, 1, True) + pass_beats(strips1 if strips2 is None else strips2, 2, False)


def sun_matrix(elevation_deg, u_scale, v_scale, u_offset, v_offset, depth_scale, depth_offset):
    """Orthographic sun from +x at the given elevation; depth falls towards the sun."""
    elevation = math.radians(elevation_deg)
    cot = math.cos(elevation) / math.sin(elevation)
    return [
        [matrix_entry(u_scale), 0, matrix_entry(-u_scale * cot), translation_entry(u_offset)],
        [0, matrix_entry(v_scale), 0, translation_entry(v_offset)],
        [matrix_entry(-depth_scale * math.cos(elevation)), 0,
         matrix_entry(-depth_scale * math.sin(elevation)), translation_entry(depth_offset)],
    ]


def look_at_camera(eye, target, fov_deg, scale, w_near, w_far):
    """Perspective camera rows with X, Y in pixels, z = cz / cw in [0, 1) and w = scale * distance."""
    forward = [t - e for t, e in zip(target, eye)]
    length = math.sqrt(sum(a * a for a in forward))
    forward = [a / length for a in forward]
    right = [forward[1], -forward[0], 0.0]
    length = math.sqrt(sum(a * a for a in right))
    right = [a / length for a in right]
    down = [forward[1] * right[2] - forward[2] * right[1],
            forward[2] * right[0] - forward[0] * right[2],
            forward[0] * right[1] - forward[1] * right[0]]
    focal = 32 / math.tan(math.radians(fov_deg / 2))
    span = 1 / (1 / w_near - 1 / w_far)

    def row(axis, gain, w_gain, constant):
        m = [scale * (gain * axis[i] + w_gain * forward[i]) for i in range(3)]
        t = -sum(m[i] * eye[i] for i in range(3)) + constant
        return [matrix_entry(m[0]), matrix_entry(m[1]), matrix_entry(m[2]), translation_entry(t)]

    return [row(right, focal, 32, 0), row(down, focal, 32, 0),
            row(forward, 0, span / w_near, -span), row(forward, 0, 1, 0)]


def flat_camera(x_scale, y_scale, x_offset, y_offset, w, z_near, z_gain):
    """Camera with constant w: X = x_scale x + x_offset, Y likewise, z = z_near - z_gain * world z."""
    return [
        [matrix_entry(w * x_scale), 0, 0, translation_entry(w * x_offset)],
        [0, matrix_entry(w * y_scale), 0, translation_entry(w * y_offset)],
        [0, 0, matrix_entry(-w * z_gain), translation_entry(w * z_near)],
        [0, 0, 0, translation_entry(w)],
    ]


def front_facing(cfg, triangle):
    """Order a lone triangle so that the camera sees it front-facing."""
    beats = [VertexBeat(fixed(x), fixed(y), fixed(z)) for x, y, z in triangle]
    v0, v1, v2 = (model.transform_pass2(cfg, b) for b in beats)
    if model.signed_area(v0, v1, v2) < 0:
        return [triangle[0], triangle[2], triangle[1]]
    return list(triangle)


# case container

class Case:
    def __init__(self, name):
        self.name = name
        self.config = []     # (tile, address, data)
        self.beats = []      # VertexBeat
        self.result = None

    def configure(self, tile, cfg):
        self.config.extend((tile, address, data) for address, data in cfg.writes())

    def run(self):
        model.RANGES = model.Ranges()
        self.result = model.run_stream(self.config, [b.pack() for b in self.beats])
        self.ranges = model.RANGES

        # keep every matrix row out of saturation
        low, high = self.ranges.table["row sum"]
        check(-(1 << 29) <= low and high < (1 << 29), "%s saturates a matrix row" % self.name)
        return self.result

    @property
    def fragments(self):
        return (sum(t.fragments1 for t in self.result.tiles),
                sum(t.fragments2 for t in self.result.tiles))

    def write(self):
        path = os.path.join(CASES, self.name)
        os.makedirs(path, exist_ok=True)
        result = self.result
        info = [len(self.config), len(self.beats), len(result.tiles), self.fragments[0],
                self.fragments[1], result.discards]
        model.write_hex(os.path.join(path, "info.hex"), info, 8)
        model.write_hex(os.path.join(path, "config.hex"),
                        [(t << 44) | (a << 32) | (d & 0xFFFFFFFF) for t, a, d in self.config], 12)
        model.write_hex(os.path.join(path, "vertices.hex"), [b.pack() for b in self.beats], 32)
        model.write_hex(os.path.join(path, "expected.hex"),
                        [w for tile in result.tiles for w in tile.readout], 16)
        model.write_hex(os.path.join(path, "bcast.hex"),
                        [(k << 384) | d for tile in result.tiles for k, d in tile.beats], 97)
        for number, tile in enumerate(result.tiles):
            model.dump_tile(os.path.join(BUILD, self.name), tile, number)


def check(condition, message):
    if not condition:
        raise SystemExit("gen_cases: check failed: " + message)


def fragments2(tile):
    """Every pass-2 fragment of a tile as (x, y, Fragment2), in stream order."""
    result = []
    cfg = tile.cfg
    for tri in tile.triangles2:
        for lane in range(model.LANES):
            for x, y, mask in model.lane_pairs(tri, lane):
                for half in range(2):
                    if mask >> half & 1:
                        result.append((tri, x + half, y, model.fragment_pass2(
                            tri, x + half, y, tile.shadow, cfg.q_min, cfg.q_max, cfg.bias)))
    return result


# reference tile

def reference_config():
    cfg = Config()
    cfg.sun = sun_matrix(35, 8.125, 4.125, 8.125 / math.tan(math.radians(35)) - 1, -1, 12, 220)
    cfg.cam = look_at_camera((8, -1, 10), (8, 9, 0), 34, 0.15, 1.0, 8.0)
    cfg.slope_shift = 1
    return cfg


def reference_strips():
    return grid_strips(17, 17, lambda i, j: (i, j, reference_height(i, j)))


def case_reference():
    case = Case("reference")
    cfg = reference_config()
    case.configure(0, cfg)
    case.beats = tile_beats(reference_strips())
    case.run()

    # keep every post inside the depth-code and w ranges
    for strip in reference_strips():
        for x, y, z in strip:
            beat = VertexBeat(fixed(x), fixed(y), fixed(z))
            vx, vy, vz = model.vertex_inputs(beat)
            sd = model.transform_row(cfg.sun[2], vx, vy, vz)
            cw = model.transform_row(cfg.cam[3], vx, vy, vz)
            check(0 <= sd <= 65535, "reference sun depth out of range")
            check(cfg.w_near <= cw <= cfg.w_far, "reference w out of range")
    tile = case.result.tiles[0]
    check(len(tile.triangles1) == 512, "reference pass 1 drops a triangle")
    check(all(tile.shadow[y][x] != model.CLEARED_TEXEL for y in range(64) for x in range(128)),
          "reference sun view leaves a texel uncovered")
    return case


def case_two_tiles():
    case = Case("two_tiles")
    cfg = reference_config()
    case.configure(0, cfg)
    second = cfg.copy()
    second.cam = look_at_camera((-1, 8, 9), (9, 8, 0), 40, 0.15, 1.0, 8.0)
    for r in range(4):
        for c in range(4):
            case.config.append((1, model.REG_CAM + 16 * r + 4 * c, second.cam[r][c] & 0xFFFFFFFF))
    case.beats = tile_beats(reference_strips()) * 2
    case.run()
    first, other = case.result.tiles
    check(first.readout != other.readout, "two_tiles renders the same tile twice")
    check(other.cfg.cam == second.cam, "two_tiles second camera not captured")
    return case


# border footprints

def case_border():
    case = Case("border")
    cfg = Config()
    cfg.sun = reference_config().sun
    cfg.cam = flat_camera(Fraction(64, 20), Fraction(64, 20), Fraction(64, 20) * 2,
                          Fraction(64, 20) * 2, 2, Fraction(9, 10), Fraction(1, 16))

    # ridge along the high-x side so the two map borders differ
    def height(i, j):
        x = -2 + 5 * i
        y = -2 + 5 * j
        return (x, y, 1 + (Fraction(3) if i == 3 and j in (1, 2) else 0) + Fraction(j * (4 - i), 8))

    case.configure(0, cfg)
    case.beats = tile_beats(grid_strips(5, 5, height, upper_first=True))
    case.run()
    tile = case.result.tiles[0]
    check(len(tile.triangles2) == 32, "border culls a triangle")
    us = [f.u for _, _, _, f in fragments2(tile)]
    vs = [f.v for _, _, _, f in fragments2(tile)]
    check(min(us) < 128 and max(us) > 127 * 256 + 128, "border misses a u border")
    check(min(vs) < 128 and max(vs) > 63 * 256 + 128, "border misses a v border")
    return case


# near limit and the ends of the 1/w range

def case_near():
    case = Case("near")
    cfg = Config()
    cfg.w_near = 0x180
    cfg.w_far = 0x600
    # w = y / 2, X = 32 + 16 x / y, Y = 32 - 16 (z - 1) / y
    span = 1 / (1 / 1.5 - 1 / 6.0)
    cfg.cam = [
        [matrix_entry(8), matrix_entry(16), 0, 0],
        [0, matrix_entry(16), matrix_entry(-8), translation_entry(8)],
        [0, matrix_entry(span / 1.5 / 2), 0, translation_entry(-span)],
        [0, matrix_entry(0.5), 0, 0],
    ]
    cfg.sun = [
        [matrix_entry(8), 0, 0, translation_entry(64)],
        [0, matrix_entry(4), 0, translation_entry(0)],
        [0, 0, matrix_entry(-16), translation_entry(200)],
    ]
    at_near = Fraction(3)                       # w exactly W_NEAR
    below_near = Fraction(383, 128)             # w one code under W_NEAR
    triangles = [
        [(-2, 4, 0), (2, 4, 0), (0, -2, 0)],                     # straddles w = 0
        [(-3, at_near, 0), (3, at_near, 0), (0, at_near, 2)],   # wall at W_NEAR
        [(1, below_near, 1), (3, 6, 1), (0, 6, 3)],              # vertex just under W_NEAR
        [(-2, at_near, -1), (2, at_near, -1), (0, 14, 4)],       # from W_NEAR to beyond W_FAR
        [(-4, 13, 0), (4, 13, 0), (0, 16, 5)],                   # beyond W_FAR
        [(-1, 4, 0), (1, 4, 0), (0, 8, 2)],                      # ordinary
        [(-6, -1, 1), (-5, -1, 1), (-5, 5, 1)],                  # behind the camera
    ]
    strips = [front_facing(cfg, t) for t in triangles]
    case.configure(0, cfg)
    case.beats = tile_beats(strips)
    case.run()
    tile = case.result.tiles[0]
    kept = {t.index for t in tile.triangles2}
    check(0 not in kept and 2 not in kept and 6 not in kept, "near triangles not culled")
    check(1 in kept and 3 in kept, "W_NEAR triangle culled")
    qs = [model.clamp(model.plane_at(tri.planes[0], x - tri.xmin, y - tri.ymin), cfg.q_min, cfg.q_max)
          for tri, x, y, _ in fragments2(tile)]
    check(cfg.q_min in qs and cfg.q_max in qs, "near misses an end of the 1/w range (%d %d)" % (
        min(qs), max(qs)))
    return case


# grazing sun on a lit plane

GRAZING_BIAS = 48
GRAZING_SLOPE_SHIFT = 3


def grazing_config(bias, slope_shift):
    cfg = Config()
    elevation = math.radians(10)
    cot = math.cos(elevation) / math.sin(elevation)
    # one texel per world unit, depth codes in 1/256 texel along the sun
    cfg.sun = [
        [matrix_entry(1), 0, matrix_entry(-cot), 0],
        [0, matrix_entry(1), 0, 0],
        [matrix_entry(-cot), 0, matrix_entry(-1), translation_entry(60 * cot)],
    ]
    cfg.cam = look_at_camera((36, 12, 40), (36, 32, 0), 60, 0.05, 1.0, 8.0)
    cfg.bias = bias
    cfg.slope_shift = slope_shift
    return cfg


def grazing_tile(bias, slope_shift):
    case = Case("grazing")
    cfg = grazing_config(bias, slope_shift)
    case.configure(0, cfg)
    case.beats = tile_beats(grid_strips(3, 4, lambda i, j: (16 + 20 * i, 8 + 16 * j, 0)))
    case.run()
    return case


def grazing_failures(tile):
    pixels = [tile.camera[y][x] for y in range(64) for x in range(64)]
    return sum(1 for p in pixels if p != model.CLEARED_PIXEL and p & 15 != 15)


def case_grazing():
    case = grazing_tile(GRAZING_BIAS, GRAZING_SLOPE_SHIFT)
    tile = case.result.tiles[0]
    check(tile.fragments2 > 1000, "grazing plane barely visible")
    check(grazing_failures(tile) == 0, "grazing plane has %d pixels below 15" % grazing_failures(tile))
    return case


# stacked triangles on the same depth words

def vertex_depth(cfg, z):
    beat = VertexBeat(0, 0, fixed(z))
    return model.transform_pass2(cfg, beat).attributes[4] >> 12


def equal_depth_pair(cfg, start, separation):
    """Two world heights at least separation apart that share one 12-bit camera depth."""
    step = Fraction(1, 64)
    z = start
    while vertex_depth(cfg, z) != vertex_depth(cfg, z + separation):
        z += step
    return z, z + separation


def case_same_pixel():
    case = Case("same_pixel")
    cfg = Config()
    cfg.sun = [
        [matrix_entry(1), 0, 0, 0],
        [0, matrix_entry(1), 0, 0],
        [0, 0, matrix_entry(-4), translation_entry(336)],
    ]
    # constant w = 2, X = x, Y = y, z = 0.9 - world z / 256
    cfg.cam = flat_camera(1, 1, 0, 0, 2, Fraction(9, 10), Fraction(1, 256))
    cfg.bias = 16
    cfg.slope_shift = 15

    def row_triangle(x0, row, width, z):
        # one pixel row from x0 to x0 + width - 1
        left = Fraction(x0)
        top = Fraction(row) + Fraction(1, 5)
        return [(left, top, z), (left + Fraction(width * 7, 4), top, z), (left, top + Fraction(7, 10), z)]

    triangles = []
    # eight pairs of one row, then the same pixels nearer 8 pairs later, in every lane
    for row in (4, 5, 6, 7):
        triangles.append(row_triangle(0, row, 16, 30))
        triangles.append(row_triangle(0, row, 16, 50))
        triangles.append(row_triangle(0, row, 16, 40))
    # single pairs on one word in successive triangles
    for z in (30, 60, 35, 65, 65):
        triangles.append(row_triangle(20, 9, 2, z))
    # equal 12-bit depth, the lower layer shadowed by the upper one
    z_low, z_high = equal_depth_pair(cfg, Fraction(40), Fraction(1, 4))
    triangles.append(row_triangle(24, 13, 8, z_low))
    triangles.append(row_triangle(24, 13, 8, z_high))
    triangles.append(row_triangle(24, 14, 8, z_high))
    triangles.append(row_triangle(24, 14, 8, z_low))
    # a wide stack over several rows
    for z in (20, 70, 25, 80):
        triangles.append([(32, 16, z), (63, 16, z), (32, 40, z)])
        triangles.append([(63, 16, z), (63, 40, z), (32, 40, z)])

    strips = [front_facing(cfg, t) for t in triangles]
    case.configure(0, cfg)
    case.beats = tile_beats(strips)
    case.run()
    tile = case.result.tiles[0]

    # equal depths keep the first fragment's lit fraction
    row13 = [tile.camera[13][x] for x in range(24, 32)]
    row14 = [tile.camera[14][x] for x in range(24, 32)]
    check([p >> 4 for p in row13] == [p >> 4 for p in row14], "equal-depth layers differ in depth")
    check([p & 15 for p in row13] != [p & 15 for p in row14], "equal-depth layers give one lit value")
    return case


# pass barrier

def case_barrier():
    case = Case("barrier")
    cfg = Config()
    cfg.sun = [
        [matrix_entry(1), 0, 0, 0],
        [0, matrix_entry(1), 0, 0],
        [0, 0, matrix_entry(-4), translation_entry(336)],
    ]
    cfg.cam = flat_camera(1, 1, 0, 0, 2, Fraction(9, 10), Fraction(1, 256))
    cfg.bias = 16
    cfg.slope_shift = 15
    ground = 30
    spot = (21, 10)
    ground_tris = [
        [(0, 0, ground), (64, 0, ground), (0, 64, ground)],
        [(64, 0, ground), (64, 64, ground), (0, 64, ground)],
    ]
    # one texel at the spot, nearer the sun
    sx, sy = spot
    occluder = [(sx + Fraction(1, 4), sy + Fraction(1, 4), 60), (sx + 1, sy + Fraction(1, 4), 60),
                (sx + Fraction(1, 4), sy + 1, 60)]
    # one camera pixel on the ground at the spot
    probe = [(sx + Fraction(1, 4), sy + Fraction(1, 4), ground), (sx + 1, sy + Fraction(1, 4), ground),
             (sx + Fraction(1, 4), sy + 1, ground)]
    pass1 = [front_facing(cfg, t) for t in ground_tris + [occluder]]
    pass2 = [front_facing(cfg, t) for t in [probe] + ground_tris + [occluder]]
    case.configure(0, cfg)
    case.beats = tile_beats(pass1, pass2)
    case.run()
    tile = case.result.tiles[0]
    check(tile.shadow_writes[-1][:2] == spot, "last pass-1 write is not at the spot")
    check(tile.triangles1[-1].index == 2 and tile.fragments1 == 64 * 64 + 1,
          "occluder covers more than its texel")
    first = fragments2(tile)[0]
    _, x, y, fragment = first
    check((x, y) == spot, "first pass-2 fragment is not on the spot")
    check(fragment.lit < 15, "the spot's texel does not decide the first lookup")
    return case


# realignment

def case_realign():
    case = Case("realign")
    cfg = reference_config()
    cfg.slope_shift = 2
    strips = grid_strips(4, 4, lambda i, j: (4 + 3 * i, 4 + 3 * j, reference_height(4 + 3 * i, 4 + 3 * j)))
    good = tile_beats(strips)
    for number, beat in enumerate(good):
        if number % 5 == 2:
            beat.reserved = 0xA5A5A5A ^ number

    def junk(pass_number, tile_start=False, strip_start=False, pass_end=False):
        return VertexBeat(fixed(1000), fixed(-1000), fixed(300), strip_start, pass_end,
                          pass_number, tile_start)

    count1 = sum(1 for b in good if b.pass_number == 0)
    pass1, pass2 = good[:count1], good[count1:]
    stream = [junk(1), junk(0, strip_start=True), junk(1, tile_start=True), junk(0, pass_end=True)]
    stream += pass1[:5] + [junk(1, strip_start=True)] + pass1[5:9]
    stream += [junk(0, tile_start=True, strip_start=True)] + pass1[9:]
    stream += pass2[:3] + [junk(0, strip_start=True, pass_end=True)] + pass2[3:10]
    stream += [junk(0, tile_start=True, strip_start=True), junk(1, tile_start=True)] + pass2[10:]
    discards = 9

    case.configure(0, cfg)
    case.beats = stream
    case.run()
    check(case.result.discards == discards, "realign counts %d discards" % case.result.discards)

    # the same tile without the junk must render alike
    clean = Case("clean")
    clean.configure(0, cfg)
    clean.beats = good
    clean.run()
    check(clean.result.tiles[0].readout == case.result.tiles[0].readout, "realign differs from clean")
    return case


# saturation at the ends of the ranges

def pass1_depth_codes(tile):
    """Every pass-1 fragment's depth code before its clamp, as (lane, a >> 14)."""
    for tri in tile.triangles1:
        for lane in range(model.LANES):
            for x, y, mask in model.lane_pairs(tri, lane):
                for half in range(2):
                    if mask >> half & 1:
                        yield lane, model.plane_at(tri.planes[0], x + half - tri.xmin, y - tri.ymin) >> 14


def pass2_unclamped(tile):
    """Every pass-2 fragment's u, d and camera depth before their clamps, as (lane, u, d, depth)."""
    cfg = tile.cfg
    for tri in tile.triangles2:
        for lane in range(model.LANES):
            for x, y, mask in model.lane_pairs(tri, lane):
                for half in range(2):
                    if mask >> half & 1:
                        q, uq, vq, dq, z = (model.plane_at(plane, x + half - tri.xmin, y - tri.ymin)
                                            for plane in tri.planes)
                        r, p = model.recip(model.clamp(q, cfg.q_min, cfg.q_max))
                        yield lane, (uq * r) >> p, (dq * r) >> p, z >> 12


def case_clamps():
    case = Case("clamps")
    cfg = Config()
    # u = 4 x - 150 texels, v = y; sun depth code 0 at z = 16 and 65535 just above z = -16
    cfg.sun = [
        [matrix_entry(4), 0, 0, translation_entry(-150)],
        [0, matrix_entry(1), 0, 0],
        [0, 0, matrix_entry(-8), translation_entry(128)],
    ]
    # constant w = 2, X = x, Y = y, camera z 0 at z = 8 and 1 at z = -8
    cfg.cam = flat_camera(1, 1, 0, 0, 2, Fraction(1, 2), Fraction(1, 16))

    # Every vertex at z = 17 or -17 lies beyond both depth ranges, so its
    # depths saturate and the planes between such vertices round past the
    # ends at some pixels.
    half = Fraction(1, 2)
    pass1 = [
        [(40, 23, 17), (50, 15, 17), (53, 59, -17)],
        [(68 + half, 61 + half, 17), (59 + half, 0, -17), (64 + half, 60, -17)],
    ]
    pass2 = [
        [(4 + half, 18, 17), (59, 31 + half, -17), (53 + half, 43, 17)],
        [(-4, -3 - half, -17), (57 + half, -1, 17), (16, 27, 17)],
        [(6 + half, 61, 17), (23, 8 + half, -17), (30, 7 + half, -17)],
        # u from beyond -256 to beyond 256 texels across the tile
        [(-30, 50, 0), (130, 50, 0), (40, 63 + half, 0)],
    ]
    case.configure(0, cfg)
    case.beats = tile_beats(pass1, [front_facing(cfg, t) for t in pass2])
    case.run()
    tile = case.result.tiles[0]

    sun_u = [model.transform_row(cfg.sun[0], *model.vertex_inputs(b)) for b in case.beats if b.pass_number]
    check(min(sun_u) < -65536 and max(sun_u) > 65535, "clamps misses a vertex u beyond 256 texels")
    codes = list(pass1_depth_codes(tile))
    check(any(a < 0 for _, a in codes) and any(a > 65535 for _, a in codes),
          "clamps misses a pass-1 depth beyond a range end")
    values = list(pass2_unclamped(tile))
    check(any(u < -32768 for _, u, _, _ in values), "clamps misses a u below -128 texels")
    check(any(d < 0 for _, _, d, _ in values) and any(d > 65535 for _, _, d, _ in values),
          "clamps misses a sun depth beyond a range end")
    check(any(z < 0 for _, _, _, z in values) and any(z > 4095 for _, _, _, z in values),
          "clamps misses a camera depth beyond a range end")

    # lanes for the lane cases: one with a pass-1 depth above the range, one with d at both ends
    case.lanes = (
        min(lane for lane, a in codes if a > 65535),
        min(lane for lane in range(model.LANES)
            if any(l == lane and d < 0 for l, _, d, _ in values)
            and any(l == lane and d > 65535 for l, _, d, _ in values)),
    )
    return case


# lane cases

def lane_case(name, tile, pass_number, lane=0):
    path = os.path.join(CASES, name)
    os.makedirs(path, exist_ok=True)
    cfg = tile.cfg
    kinds = (model.KIND_PASS1,) if pass_number == 1 else (model.KIND_PASS2_A, model.KIND_PASS2_B)
    beats = [(k, d) for k, d in tile.beats
             if k in kinds or (k == model.KIND_MARKER and d == pass_number - 1)]
    trace = tile.lanes1[lane] if pass_number == 1 else tile.lanes2[lane]
    model.write_hex(os.path.join(path, "bcast.hex"), [(k << 384) | d for k, d in beats], 97)
    # pass 1 starts on a cleared map, pass 2 looks up the finished one
    if pass_number == 1:
        banks = model.shadow_banks([[model.CLEARED_TEXEL] * model.SHADOW_W for _ in range(model.SHADOW_H)])
    else:
        banks = model.shadow_banks(tile.shadow)
    model.write_hex(os.path.join(path, "shadow.hex"), [w for bank in banks for w in bank], 8)
    model.write_hex(os.path.join(path, "expected_dp.hex"),
                    [(b << 43) | (a << 34) | (m << 32) | n for b, a, m, n in trace.depth_requests], 11)
    model.write_hex(os.path.join(path, "expected_lk.hex"),
                    [(m << 52) | f for m, f in trace.lookups], 14)
    info = [len(beats), len(trace.depth_requests), len(trace.lookups), lane, cfg.bias,
            cfg.q_min, cfg.q_max]
    model.write_hex(os.path.join(path, "info.hex"), info, 8)
    return info


# ranges report

def ranges_table(reference, everything):
    lines = []
    for name in sorted(everything.table):
        low, high = everything.table[name]
        ref = reference.table.get(name)
        ref_text = "%d .. %d" % tuple(ref) if ref else "-"
        lines.append((name, ref_text, "%d .. %d" % (low, high), model.Ranges.bits(low, high)))
    return lines


def main():
    parser = argparse.ArgumentParser(description="write tests/cases from the reference model")
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--ranges", help="file for the table of observed ranges")
    args = parser.parse_args()
    wanted = set(args.only or [])

    start = time.time()
    builders = [case_reference, case_two_tiles, case_border, case_near, case_grazing,
                case_same_pixel, case_barrier, case_realign, case_clamps]
    everything = model.Ranges()
    reference = None
    clamps = None
    for builder in builders:
        name = builder.__name__[5:]
        case = builder()
        everything.merge(case.ranges)
        if name == "reference":
            reference = case
        if name == "clamps":
            clamps = case
        if not wanted or name in wanted:
            case.write()
        tiles = case.result.tiles
        print("%-12s tiles %d  pass-1 %5d  pass-2 %5d  triangles %4d + %4d  discards %d" % (
            name, len(tiles), case.fragments[0], case.fragments[1],
            sum(len(t.triangles1) for t in tiles), sum(len(t.triangles2) for t in tiles),
            case.result.discards), flush=True)

    # lane cases from the reference tile
    tile = reference.result.tiles[0]
    for pass_number in (1, 2):
        name = "lane_pass%d" % pass_number
        if not wanted or name in wanted:
            info = lane_case(name, tile, pass_number)
            print("%-12s beats %d  depth requests %d  lookups %d" % (name, info[0], info[1], info[2]),
                  flush=True)

    # lane cases from the clamps tile, each on a lane that meets the saturations
    tile = clamps.result.tiles[0]
    for pass_number, lane in zip((1, 2), clamps.lanes):
        name = "lane_clamps%d" % pass_number
        if not wanted or name in wanted:
            info = lane_case(name, tile, pass_number, lane)
            print("%-12s lane %d  beats %d  depth requests %d  lookups %d" % (
                name, lane, info[0], info[1], info[2]), flush=True)

    if args.ranges:
        with open(args.ranges, "w") as handle:
            for name, ref_text, all_text, bits in ranges_table(reference.ranges, everything):
                handle.write("%-16s %-34s %-34s %d\n" % (name, ref_text, all_text, bits))
            for name, amount in sorted(everything.counts.items()):
                handle.write("%s: %d\n" % (name, amount))
    print("done in %.1f s" % (time.time() - start))


if __name__ == "__main__":
    main()
