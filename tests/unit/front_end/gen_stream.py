#!/usr/bin/env python3
"""Front-end test streams and the broadcast beats that the model expects of them"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import smr_model as model  # noqa: E402


# configuration of one tile as the bench drives it on the cfg_* ports

def config_word(cfg):
    word = 0
    position = 0
    for r in range(3):
        for c in range(4):
            word |= (cfg.sun[r][c] & 0x3FFFF) << position
            position += 18
    for r in range(4):
        for c in range(4):
            word |= (cfg.cam[r][c] & 0x3FFFF) << position
            position += 18
    for value, bits in ((cfg.w_near, 18), (cfg.w_far, 18), (cfg.bias, 16), (cfg.slope_shift, 4)):
        word |= (value & ((1 << bits) - 1)) << position
        position += bits
    return word


# a terrain tile seen from the sun and from a camera

def terrain_config(rnd):
    cfg = model.Config()
    scale = rnd.uniform(1.6, 2.2)
    tilt = rnd.uniform(-0.4, 0.4)
    cfg.sun[0] = [model.matrix_entry(scale), model.matrix_entry(tilt * 0.2), model.matrix_entry(rnd.uniform(-0.3, 0.3)),
                  model.translation_entry(rnd.uniform(-4, 4))]
    cfg.sun[1] = [model.matrix_entry(tilt * 0.1), model.matrix_entry(scale * 0.5), model.matrix_entry(rnd.uniform(-0.3, 0.3)),
                  model.translation_entry(rnd.uniform(-2, 2))]
    cfg.sun[2] = [model.matrix_entry(rnd.uniform(-1, 1)), model.matrix_entry(rnd.uniform(-1, 1)),
                  model.matrix_entry(rnd.uniform(10, 30)), model.translation_entry(rnd.uniform(20, 150))]
    focal = rnd.uniform(0.7, 1.3)
    cfg.cam[0] = [model.matrix_entry(focal), model.matrix_entry(0), model.matrix_entry(rnd.uniform(-0.2, 0.2)),
                  model.translation_entry(rnd.uniform(-5, 5))]
    cfg.cam[1] = [model.matrix_entry(0), model.matrix_entry(focal * 0.5), model.matrix_entry(focal * 0.5),
                  model.translation_entry(rnd.uniform(-5, 5))]
    cfg.cam[2] = [model.matrix_entry(0), model.matrix_entry(0.005), model.matrix_entry(0.01),
                  model.translation_entry(rnd.uniform(0.1, 0.5))]
    cfg.cam[3] = [model.matrix_entry(0), model.matrix_entry(rnd.uniform(0.01, 0.03)), model.matrix_entry(-0.05),
                  model.translation_entry(rnd.uniform(0.8, 3))]
    cfg.w_near = rnd.choice((0x100, 0x180, 0x400, 0x1000))
    cfg.w_far = rnd.choice((0x1FF00, 0x8000, 0x3FFFF))
    cfg.bias = rnd.randrange(0, 1 << 16)
    cfg.slope_shift = rnd.randrange(0, 16)
    return cfg


def wild_config(rnd):
    cfg = model.Config()
    for r in range(3):
        cfg.sun[r] = [rnd.randrange(-(1 << 17), 1 << 17) >> rnd.randrange(0, 12) for _ in range(4)]
    for r in range(4):
        cfg.cam[r] = [rnd.randrange(-(1 << 17), 1 << 17) >> rnd.randrange(0, 12) for _ in range(4)]
    cfg.cam[3][3] = abs(cfg.cam[3][3])
    cfg.w_near = rnd.randrange(0x100, 0x4000)
    cfg.w_far = rnd.randrange(cfg.w_near, 1 << 18)
    cfg.bias = rnd.randrange(0, 1 << 16)
    cfg.slope_shift = rnd.randrange(0, 16)
    return cfg


def grid_strips(rnd, posts, spacing, wild):
    """Triangle strips over a grid of posts, as (x, y, z) in 16.16."""
    heights = [[rnd.uniform(0, 3) for _ in range(posts)] for _ in range(posts)]
    strips = []
    for row in range(posts - 1):
        strip = []
        for column in range(posts):
            for dy in (0, 1):
                x = column * spacing
                y = (row + dy) * spacing
                z = heights[row + dy][column]
                strip.append([int(x * 65536), int(y * 65536), int(z * 65536)])
        strips.append(strip)
    if wild:
        for strip in strips:
            for vertex in strip:
                if rnd.random() < 0.2:
                    vertex[rnd.randrange(3)] = rnd.randrange(-(1 << 31), 1 << 31)
                elif rnd.random() < 0.2:
                    vertex[rnd.randrange(3)] = rnd.randrange(-(1 << 26), 1 << 26)
    return strips


def beat_word(vertex, strip_start=False, pass_end=False, pass_number=0, tile_start=False, rnd=None):
    reserved = rnd.randrange(0, 1 << 28) if rnd is not None else 0
    return model.VertexBeat(vertex[0], vertex[1], vertex[2], strip_start, pass_end, pass_number,
                            tile_start, reserved).pack()


def tile_stream(rnd, strips, stray):
    """Both passes of one tile, with stray beats that the front end must discard."""
    words = []
    for pass_number in (0, 1):
        first = True
        for strip in strips:
            for index, vertex in enumerate(strip):
                if stray and rnd.random() < 0.01:
                    wrong = rnd.choice(("pass", "tile"))
                    if wrong == "pass":
                        words.append(beat_word(vertex, pass_number=1 - pass_number, rnd=rnd))
                    else:
                        words.append(beat_word(vertex, strip_start=True, tile_start=True, rnd=rnd))
                words.append(beat_word(vertex, strip_start=(index == 0), pass_number=pass_number,
                                       tile_start=(first and pass_number == 0), rnd=rnd))
                first = False
        words[-1] |= model.FLAG_PASS_END << 96
    return words


def random_case(seed, tiles):
    rnd = random.Random(seed)
    configs = []
    words = []
    # beats before the first tile start are discarded
    for _ in range(rnd.randrange(0, 4)):
        words.append(beat_word([rnd.randrange(1 << 20)] * 3, pass_number=rnd.randrange(2), rnd=rnd))
    for tile in range(tiles):
        kind = tile % 4
        wild = kind == 3
        cfg = wild_config(rnd) if wild else terrain_config(rnd)
        configs.append(cfg)
        if kind == 2:
            # short tile: a pass of one vertex and a pass of a few strips
            words.append(beat_word([0, 0, 0], strip_start=True, pass_end=True, tile_start=True, rnd=rnd))
            strips = grid_strips(rnd, 4, rnd.uniform(4, 12), False)
            for index, strip in enumerate(strips):
                for position, vertex in enumerate(strip):
                    words.append(beat_word(vertex, strip_start=(position == 0), pass_number=1, rnd=rnd))
            words[-1] |= model.FLAG_PASS_END << 96
        else:
            posts = rnd.choice((5, 9, 17))
            strips = grid_strips(rnd, posts, 64.0 / (posts - 1) * rnd.uniform(0.8, 1.2), wild)
            words.extend(tile_stream(rnd, strips, stray=True))
        for _ in range(rnd.randrange(0, 3)):
            words.append(beat_word([rnd.randrange(1 << 20)] * 3, pass_number=rnd.randrange(2), rnd=rnd))
    writes = []
    for tile, cfg in enumerate(configs):
        for address, data in cfg.writes():
            writes.append((tile, address, data))
    return writes, words


def case_from_dir(path):
    config = [((word >> 44) & 0xF, (word >> 32) & 0xFFF, word & 0xFFFFFFFF)
              for word in model.read_hex(os.path.join(path, "config.hex"))]
    words = model.read_hex(os.path.join(path, "vertices.hex"))
    return config, words


def tile_configs(writes, tiles):
    """The configuration that each tile captures, as the model applies the writes."""
    live = model.Config()
    result = []
    for tile in range(tiles):
        for index, address, data in writes:
            if index == tile:
                live.write(address, data)
        result.append(live.copy())
    return result


def write_case(folder, writes, words, case=None):
    run = model.run_stream(writes, words)
    configs = tile_configs(writes, len(run.tiles))
    beats = [(kind << 384) | data for tile in run.tiles for kind, data in tile.beats]
    if case is not None and os.path.exists(os.path.join(case, "bcast.hex")):
        # the case's own broadcast file is the reference; the model run must agree with it
        committed = model.read_hex(os.path.join(case, "bcast.hex"))
        if committed != beats:
            raise SystemExit("%s: bcast.hex differs from the model run" % case)
        beats = committed
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, "vertices.hex"), words, 32)
    model.write_hex(os.path.join(folder, "config.hex"), [config_word(cfg) for cfg in configs], 140)
    model.write_hex(os.path.join(folder, "beats.hex"), beats, 97)
    model.write_hex(os.path.join(folder, "lane.hex"),
                    [cfg.q_min | (cfg.q_max << 31) | (cfg.bias << 62) for cfg in configs], 20)
    model.write_hex(os.path.join(folder, "info.hex"),
                    [len(run.tiles), len(words), len(beats), run.discards], 8)
    kinds = [beat >> 384 for beat in beats]
    print("%s: %d tiles, %d vertex beats, %d broadcast beats (kinds 0/1/2/3: %d/%d/%d/%d), %d discards" % (
        folder, len(run.tiles), len(words), len(beats), kinds.count(0), kinds.count(1), kinds.count(2),
        kinds.count(3), run.discards))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder")
    parser.add_argument("--case", help="case folder with config.hex and vertices.hex")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=4)
    args = parser.parse_args()
    if args.case:
        writes, words = case_from_dir(args.case)
    else:
        writes, words = random_case(args.seed, args.tiles)
    write_case(args.folder, writes, words, args.case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
