#!/usr/bin/env python3
"""Lane test vectors from the reference model, in the lane-case file format."""

import argparse
import math
import os
import random
import sys
from types import SimpleNamespace
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import smr_model as model                                      # noqa: E402
import gen_cases                                               # noqa: E402
from smr_model import Config, VertexBeat                       # noqa: E402


def small_scene():
    """A few hand-placed triangles: odd and even box edges, slivers, shared edges, one lane-less."""
    cfg = Config()
    cfg.sun = gen_cases.sun_matrix(35, 8.125, 4.125, 8.125 / math.tan(math.radians(35)) - 1, -1, 12, 220)
    cfg.cam = gen_cases.look_at_camera((8, -1, 10), (8, 9, 0), 34, 0.15, 1.0, 8.0)
    cfg.slope_shift = 2
    cfg.bias = 0x0030
    triangles = [
        [(1.1, 1.3, 1.0), (6.7, 2.2, 1.5), (3.3, 7.9, 2.0)],
        [(6.7, 2.2, 1.5), (9.2, 8.8, 2.5), (3.3, 7.9, 2.0)],
        [(10.05, 3.0, 0.5), (10.4, 3.1, 0.5), (10.2, 12.0, 3.0)],
        [(2.0, 10.0, 2.0), (14.5, 10.3, 1.0), (8.0, 10.6, 1.5)],
        [(4.2, 12.1, 3.5), (12.9, 12.2, 3.0), (8.5, 15.4, 1.0)],
        [(11.0, 1.0, 0.2), (15.8, 1.2, 0.4), (13.0, 6.5, 2.2)],
        [(0.5, 4.5, 3.0), (15.5, 5.5, 3.0), (7.0, 14.0, 0.5)],
    ]
    strips = []
    for triangle in triangles:
        strips.append(list(triangle))
    return cfg, strips


def reference_scene():
    return gen_cases.reference_config(), gen_cases.reference_strips()


def random_scene(seed):
    """Random triangles over the tile, each its own strip."""
    generator = random.Random(seed)
    cfg, _ = small_scene()
    strips = []
    for _ in range(40):
        cx = generator.uniform(0.5, 15.5)
        cy = generator.uniform(0.5, 15.5)
        size = generator.choice([0.3, 0.8, 1.5, 3.0])
        strips.append([(cx + generator.uniform(-size, size), cy + generator.uniform(-size, size),
                        generator.uniform(0.0, 3.5)) for _ in range(3)])
    return cfg, strips


def run_scene(cfg, strips):
    # Lone triangles face the camera in pass 2, strips go as they are
    camera_strips = [gen_cases.front_facing(cfg, strip) if len(strip) == 3 else strip for strip in strips]
    beats = gen_cases.tile_beats(strips, camera_strips)
    config = [(0, address, data) for address, data in cfg.writes()]
    result = model.run_stream(config, [b.pack() for b in beats])
    return result.tiles[0]


def duplicate_scene():
    """The first triangles twice, so equal depths meet the strict depth test."""
    cfg, strips = small_scene()
    return cfg, strips + [list(strip) for strip in strips[:3]]


def coplanar_scene():
    """Overlapping triangles in one plane: equal camera depths whose lit fractions differ."""
    cfg, _ = small_scene()
    cfg.slope_shift = 0

    def height(x, y):
        return 1.0 + 0.15 * x + 0.05 * y

    corners = [[(2, 2), (12, 3), (6, 13)], [(3, 4), (13.5, 6), (4, 14)], [(5, 5), (7, 5.5), (6, 7)]]
    return cfg, [[(x, y, height(x, y)) for x, y in triangle] for triangle in corners]


def lane_fragments(tile, lane, shadow, q_min, q_max, bias):
    """Pass-2 fragments of one lane as (triangle, Fragment2, q)."""
    result = []
    for tri in tile.triangles2:
        for x, y, mask in model.lane_pairs(tri, lane):
            for half in range(2):
                if mask >> half & 1:
                    q = model.plane_at(tri.planes[0], x + half - tri.xmin, y - tri.ymin)
                    result.append((tri, model.fragment_pass2(tri, x + half, y, shadow, q_min, q_max, bias), q))
    return result


def rerun_pass2(tile, shadow, q_min, q_max, bias):
    """Pass-2 lane traces again, with another shadow map or 1/w range."""
    cfg = SimpleNamespace(q_min=q_min, q_max=q_max, bias=bias)
    camera = [[model.CLEARED_PIXEL] * model.TILE_W for _ in range(model.TILE_H)]
    lanes = [model.LaneTrace() for _ in range(model.LANES)]
    for tri in tile.triangles2:
        model.rasterize_pass2(tri, shadow, camera, lanes, cfg)
    return lanes


def narrow_range(tile, lane):
    """Clamp 1/w to the middle of the lane's fragments, so both limits act."""
    cfg = tile.cfg
    values = sorted(q for _, _, q in lane_fragments(tile, lane, tile.shadow, cfg.q_min, cfg.q_max, cfg.bias))
    q_min = values[len(values) * 3 // 10]
    q_max = values[len(values) * 7 // 10]
    return tile.shadow, q_min, q_max, rerun_pass2(tile, tile.shadow, q_min, q_max, cfg.bias)


def tied_shadow(tile, lane):
    """Texels at exactly d - b (lit) and d - b - 1 (shadowed) under the lane's footprints."""
    cfg = tile.cfg
    shadow = [row[:] for row in tile.shadow]
    for tri, fragment, _ in lane_fragments(tile, lane, tile.shadow, cfg.q_min, cfg.q_max, cfg.bias):
        x0 = fragment.footprint & 0x7F
        x1 = (fragment.footprint >> 7) & 0x7F
        y0 = (fragment.footprint >> 14) & 0x3F
        y1 = (fragment.footprint >> 20) & 0x3F
        margin = fragment.d - cfg.bias - tri.slope_bias
        shadow[y0][x0] = model.clamp(margin, 0, 0xFFFF)
        shadow[y1][x1] = model.clamp(margin - 1, 0, 0xFFFF)
    return shadow, cfg.q_min, cfg.q_max, rerun_pass2(tile, shadow, cfg.q_min, cfg.q_max, cfg.bias)


def write_case(path, tile, lane, variant=None):
    os.makedirs(path, exist_ok=True)
    cfg = tile.cfg
    shadow, q_min, q_max, lanes2 = tile.shadow, cfg.q_min, cfg.q_max, tile.lanes2
    if variant is not None:
        shadow, q_min, q_max, lanes2 = variant(tile, lane)
    trace1 = tile.lanes1[lane]
    trace2 = lanes2[lane]
    requests = [(b, a, m, n) for b, a, m, n in trace1.depth_requests + trace2.depth_requests]
    model.write_hex(os.path.join(path, "bcast.hex"), [(k << 384) | d for k, d in tile.beats], 97)
    banks = model.shadow_banks(shadow)
    model.write_hex(os.path.join(path, "shadow.hex"), [w for bank in banks for w in bank], 8)
    model.write_hex(os.path.join(path, "expected_dp.hex"),
                    [(b << 43) | (a << 34) | (m << 32) | n for b, a, m, n in requests], 11)
    model.write_hex(os.path.join(path, "expected_lk.hex"),
                    [(m << 52) | f for m, f in trace2.lookups], 14)
    info = [len(tile.beats), len(requests), len(trace2.lookups), lane, cfg.bias,
            q_min, q_max, len(trace1.depth_requests)]
    model.write_hex(os.path.join(path, "info.hex"), info, 8)
    pairs1 = sum(1 for per_lane in tile.pairs1 for x, y, m in per_lane[lane] if m)
    pairs2 = sum(1 for per_lane in tile.pairs2 for x, y, m in per_lane[lane] if m)
    print("lane_vectors: %s lane %d  beats %d  pass-1 pairs %d  pass-2 pairs %d  lookups %d" % (
        os.path.basename(path), lane, len(tile.beats), pairs1, pairs2, len(trace2.lookups)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()

    scenes = [
        ("small_lane0", small_scene, 0, None),
        ("small_lane3", small_scene, 3, None),
        ("duplicate_lane1", duplicate_scene, 1, None),
        ("clamp_lane2", small_scene, 2, narrow_range),
        ("ties_lane0", small_scene, 0, tied_shadow),
        ("coplanar_lane2", coplanar_scene, 2, tied_shadow),
        ("random_lane1", lambda: random_scene(7), 1, None),
        ("reference_lane2", reference_scene, 2, None),
    ]
    for name, builder, lane, variant in scenes:
        cfg, strips = builder()
        tile = run_scene(cfg, strips)
        write_case(os.path.join(args.folder, name), tile, lane, variant)


if __name__ == "__main__":
    main()
