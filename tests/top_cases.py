#!/usr/bin/env python3
"""Verden-SMR top-level test cases"""

import os
import sys
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import smr_model as model
from smr_model import Config, VertexBeat, matrix_entry, translation_entry

CASES = os.path.join(ROOT, "tests", "cases")


def fixed(value):
    return int(round(Fraction(value) * 65536))


def beats_of(triangles, pass_number):
    beats = []
    for s, triangle in enumerate(triangles):
        for v, (x, y, z) in enumerate(triangle):
            beats.append(VertexBeat(fixed(x), fixed(y), fixed(z),
                                    strip_start=(v == 0),
                                    pass_end=(s == len(triangles) - 1 and v == 2),
                                    pass_number=pass_number - 1,
                                    tile_start=(pass_number == 1 and s == 0 and v == 0)))
    return beats


def front_facing(cfg, triangle):
    vertices = [model.transform_pass2(cfg, VertexBeat(fixed(x), fixed(y), fixed(z)))
                for x, y, z in triangle]
    if model.signed_area(*vertices) < 0:
        return [triangle[0], triangle[2], triangle[1]]
    return list(triangle)


def quad(x0, x1, y0, y1, height):
    corners = [(x, y, height(x, y)) for x, y in ((x0, y0), (x1, y0), (x1, y1), (x0, y1))]
    return [[corners[0], corners[1], corners[2]], [corners[0], corners[2], corners[3]]]


def lit_of(d, texels, fu, fv, threshold):
    lit00, lit10, lit01, lit11 = (1 if d <= t + threshold else 0 for t in texels)
    total = ((16 - fu) * (16 - fv) * lit00 + fu * (16 - fv) * lit10
             + (16 - fu) * fv * lit01 + fu * fv * lit11)
    return (15 * total + 128) >> 8


def pass2_fragments(tile):
    cfg = tile.cfg
    for tri in tile.triangles2:
        for lane in range(model.LANES):
            for x, y, mask in model.lane_pairs(tri, lane):
                for half in range(2):
                    if mask >> half & 1:
                        yield tri, x + half, y


def sensitivity(tile, flip_texel, clamp_value, lane, pipe):
    """Fragments of one pipe whose lit fraction changes with one texel bit flipped, and
    fragments whose lit fraction changes with another d clamp."""
    cfg = tile.cfg
    flipped = 0
    clamped = 0
    for tri, x, y in pass2_fragments(tile):
        q, uq, vq, dq, z = (model.plane_at(plane, x - tri.xmin, y - tri.ymin) for plane in tri.planes)
        r, p = model.recip(model.clamp(q, cfg.q_min, cfg.q_max))
        u = model.clamp((uq * r) >> p, -32768, 32767)
        v = model.clamp((vq * r) >> p, -32768, 32767)
        raw = (dq * r) >> p
        d = model.clamp(raw, 0, 65535)
        x0, x1, y0, y1, fu, fv = model.footprint(u, v)
        places = ((x0, y0), (x1, y0), (x0, y1), (x1, y1))
        texels = [tile.shadow[ty][tx] for tx, ty in places]
        threshold = cfg.bias + tri.slope_bias
        lit = lit_of(d, texels, fu, fv, threshold)
        other = [t ^ 8 if flip_texel(tx, ty) else t for t, (tx, ty) in zip(texels, places)]
        if y % 4 == lane and x % 2 == pipe and lit_of(d, other, fu, fv, threshold) != lit:
            flipped += 1
        if raw > 65535 and lit_of(clamp_value, texels, fu, fv, threshold) != lit:
            clamped += 1
    return flipped, clamped


# sun depths at the top of the code range
#
# Pass 1 lays a ground whose sun depth is just below 65535: a slope on the
# left, a flat band at 65400 on the right, one texel row above the pixel
# row that looks it up. Pass 2 draws the same slope with
# no bias, so d lands within a few codes of the texel depth, and over the
# band a plane nearer the ground than code 0 would allow (d above 65535),
# which must compare as 65535 and so stay in shadow. The last triangle lies
# on one row of lane 0, so the other lanes end pass 2 before lane 0 starts
# on it.
def case_sun_limit():
    cfg = Config()
    cfg.sun = [
        [matrix_entry(1), 0, 0, 0],
        [0, matrix_entry(1), 0, translation_entry(1)],
        [0, 0, matrix_entry(-4), translation_entry(336)],
    ]
    w = 2
    cfg.cam = [
        [matrix_entry(w), 0, 0, 0],
        [0, matrix_entry(w), 0, 0],
        [0, 0, matrix_entry(Fraction(-w, 256)), translation_entry(Fraction(9 * w, 10))],
        [0, 0, 0, translation_entry(w)],
    ]
    cfg.bias = 0
    cfg.slope_shift = 15

    band = Fraction(5154, 256)
    slope = lambda x, y: Fraction(41, 2) + Fraction(x, 32)
    flat = lambda x, y: band
    high = lambda x, y: Fraction(10)
    pass1 = quad(0, 32, 0, 32, slope) + quad(32, 64, 0, 32, flat)
    pass2 = quad(0, 32, 0, 32, slope) + quad(32, 64, 0, 32, high)

    # end pass 2 on one row of lane 0
    top = Fraction(40) + Fraction(1, 5)
    pass2.append([(0, top, 10), (Fraction(105, 2), top, 10), (0, top + Fraction(7, 10), 10)])
    pass1 = [front_facing(cfg, t) for t in pass1]
    pass2 = [front_facing(cfg, t) for t in pass2]

    config = [(0, address, data) for address, data in cfg.writes()]
    beats = beats_of(pass1, 1) + beats_of(pass2, 2)
    result = model.run_stream(config, [b.pack() for b in beats])
    tile = result.tiles[0]
    check(tile.shadow[11][40] == 65400, "the band's texel depth is not 65400")
    check(len(tile.triangles2) == 5, "pass 2 drops a triangle")
    last = tile.triangles2[-1]
    check(last.ymin == last.ymax == 40, "the last triangle is not on one row of lane 0")

    # bit 3 of half 0 of shadow bank 4 as lane 1's pipe 0 reads it, and the d clamp at 0xFEFF
    flipped, clamped = sensitivity(tile, lambda tx, ty: tx % 4 == 0 and ty % 4 == 2, 0xFEFF, 1, 0)
    print("sun_limit: %d fragments, %d see a flip of texel bit 3 in lane 1, %d see the d clamp"
          % (tile.fragments2, flipped, clamped), flush=True)
    check(flipped >= 8, "too few fragments near their texel depth")
    check(clamped >= 8, "too few fragments beyond the d clamp")
    return "sun_limit", config, beats, result


# a plane beyond W_FAR
#
# Pass 2 draws a plane at camera w = 100 with W_FAR at 83, so every vertex
# takes q_min and the plane's q is q_min at every fragment. BIAS puts the
# compare threshold one code below the plane's d, so each fragment is in
# shadow. A lane that clamps with a q_min 256 codes higher gets a d one code
# lower and a lit fraction of 15. Pass 1 lays flat ground over the whole map.
# The screen spans only 512 / 83 pixels at this w, since cx saturates at 512.
def case_far_clamp():
    cfg = Config()
    cfg.sun = [
        [matrix_entry(Fraction(1, 8)), 0, 0, translation_entry(64)],
        [0, matrix_entry(Fraction(1, 16)), 0, translation_entry(32)],
        [0, 0, matrix_entry(1), translation_entry(Fraction(60000, 256))],
    ]
    cfg.cam = [
        [matrix_entry(1), 0, 0, 0],
        [0, matrix_entry(1), 0, 0],
        [0, 0, 0, translation_entry(10)],
        [0, 0, 0, translation_entry(100)],
    ]
    cfg.w_far = 0x5300
    cfg.bias = 253
    check(cfg.q_min >> 8 & 1 == 0, "bit 8 of q_min is set, so a higher clamp is not 256 codes away")

    pass1 = quad(-511, 511, -511, 511, lambda x, y: 0)
    pass2 = [front_facing(cfg, t) for t in quad(0, 511, 0, 511, lambda x, y: 1)]
    config = [(0, address, data) for address, data in cfg.writes()]
    beats = beats_of(pass1, 1) + beats_of(pass2, 2)
    result = model.run_stream(config, [b.pack() for b in beats])
    tile = result.tiles[0]

    # every lane must have fragments that see a q_min 256 codes higher
    sensitive = [0] * model.LANES
    for tri, x, y in pass2_fragments(tile):
        q = model.plane_at(tri.planes[0], x - tri.xmin, y - tri.ymin)
        check(q == cfg.q_min, "fragment (%d, %d) has q %d, not q_min" % (x, y, q))
        fragment = model.fragment_pass2(tri, x, y, tile.shadow, cfg.q_min, cfg.q_max, cfg.bias)
        higher = model.fragment_pass2(tri, x, y, tile.shadow, cfg.q_min + 256, cfg.q_max, cfg.bias)
        if fragment.lit == 0 and higher.lit == 15:
            sensitive[y % 4] += 1
    print("far_clamp: %d fragments, lit with a q_min 256 codes higher in lanes 0 to 3: %s"
          % (tile.fragments2, sensitive), flush=True)
    check(min(sensitive) >= 4, "too few fragments on the compare threshold in some lane")
    return "far_clamp", config, beats, result


def check(condition, message):
    if not condition:
        raise SystemExit("top_cases: check failed: " + message)


def write_case(name, config, beats, result):
    path = os.path.join(CASES, name)
    os.makedirs(path, exist_ok=True)
    fragments1 = sum(t.fragments1 for t in result.tiles)
    fragments2 = sum(t.fragments2 for t in result.tiles)
    info = [len(config), len(beats), len(result.tiles), fragments1, fragments2, result.discards]
    model.write_hex(os.path.join(path, "info.hex"), info, 8)
    model.write_hex(os.path.join(path, "config.hex"),
                    [(t << 44) | (a << 32) | (d & 0xFFFFFFFF) for t, a, d in config], 12)
    model.write_hex(os.path.join(path, "vertices.hex"), [b.pack() for b in beats], 32)
    model.write_hex(os.path.join(path, "expected.hex"),
                    [word for tile in result.tiles for word in tile.readout], 16)
    model.write_hex(os.path.join(path, "bcast.hex"),
                    [(k << 384) | d for tile in result.tiles for k, d in tile.beats], 97)
    print("wrote %s: %d vertices, %d + %d fragments" % (path, len(beats), fragments1, fragments2),
          flush=True)


def main():
    for builder in (case_sun_limit, case_far_clamp):
        write_case(*builder())


if __name__ == "__main__":
    main()
