#!/usr/bin/env python3
"""Verden-SMR cycle-level throughput model"""

import argparse
import os
import sys
from collections import deque
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import smr_model as model
import gen_cases


@dataclass
class Timing:
    """Defaults are the lane and hub as built: FIFO of 24 beats, row records, hub retry."""
    fifo_beats: int = 24           # per-lane triangle FIFO
    front_capacity: int = 16       # vertices in transform and setup before intake stalls
    transform_latency: tuple = (4, 8)
    setup_latency: tuple = (6, 8)
    raster_to_depth: int = 3       # pass 1: pair issue to depth request
    raster_to_lookup: int = 8      # pass 2: pair issue to lookup request
    lookup_slack: int = 4          # pass 2: pairs the lookup buffer holds beyond the pipeline
    lookup_to_depth: int = 10      # pass 2: lookup request to depth request
    write_delay: int = 11          # depth request to the SRAM write edge
    wr_valid_delay: int = 8        # depth request to wr_valid
    barrier_quiet: int = 11        # cycles with no dp_valid or wr_valid
    replay_cost: int = 2           # a denied lookup arbitrates again this many cycles later
    skip_pairs: int = 4            # empty pairs skipped in one cycle
    shadow_ports: int = 2          # ports per shadow bank in pass 2
    pack_rows: bool = False        # share a pair between consecutive triangles in one row
    walker: str = "records"        # how a row is walked, see lane_actions and row_records
    pass2_interval: int = 2        # cycles per vertex and per triangle in pass 2
    squash_takes_ports: bool = False  # requests behind a denied one still take ports (lane replay)
    record_slots: int = 2          # records walker: complete row records held for the walker
    closed_rows: bool = True       # records walker: a row ends where an edge closes it
    pack_passes: tuple = (1,)      # records walker: passes whose row ends are packed


# lane work per triangle

def lane_actions(pairs, skip_pairs, walker="window"):
    """Per-cycle actions of one lane on one triangle: a pair index, or None for a cycle
    that only skips empty pairs.

    window: each cycle looks at the next skip_pairs pairs of the row and issues the first
    one with a fragment; a row ends at its first empty pair after a covered one, since a
    triangle covers one run of pixels a row.
    strict: a cycle either issues one pair or skips up to skip_pairs empty pairs.
    span: each row starts at its first covered pair and rows without one cost nothing.
    box: as window, but a row ends only at its last window, as in the first lane RTL."""
    rows = {}
    order = []
    for index, (x, y, mask) in enumerate(pairs):
        if y not in rows:
            rows[y] = []
            order.append(y)
        rows[y].append((index, mask))
    actions = []
    for y in order:
        row = rows[y]
        if walker == "strict":
            run = 0
            for index, mask in row:
                if mask:
                    actions.extend([None] * -(-run // skip_pairs))
                    run = 0
                    actions.append(index)
                else:
                    run += 1
            actions.extend([None] * -(-run // skip_pairs))
            continue
        if walker == "box":
            start = 0
            while True:
                window = [i for i in range(start, min(start + skip_pairs, len(row)))]
                useful = [i for i in window if row[i][1]]
                last_window = start + skip_pairs >= len(row)
                if useful:
                    actions.append(row[useful[0]][0])
                    tail = [i for i in useful if i > useful[0]]
                    if not tail and last_window:
                        break
                    start = useful[0] + 1 if tail else start + skip_pairs
                else:
                    actions.append(None)
                    if last_window:
                        break
                    start += skip_pairs
            continue
        covered = [i for i, (_, mask) in enumerate(row) if mask]
        if walker == "span":
            actions.extend(row[i][0] for i in covered)
            continue
        if not covered:
            actions.extend([None] * -(-len(row) // skip_pairs))
            continue
        actions.extend([None] * (covered[0] // skip_pairs))
        actions.extend(row[i][0] for i in range(covered[0], covered[-1] + 1) if row[i][1])
    return actions or [None]


def packed_actions(triangle_pairs, lane, skip_pairs, walker):
    """Lane actions with the last pair of a triangle's row merged into the next triangle's
    first pair of the same row when their pixels do not overlap."""
    per_triangle = []
    merged_into_previous = [set() for _ in triangle_pairs]
    for t in range(len(triangle_pairs) - 1):
        current = triangle_pairs[t][lane]
        following = triangle_pairs[t + 1][lane]
        last = {}
        for index, (x, y, mask) in enumerate(current):
            if mask:
                last[y] = (x, mask, index)
        for index, (x, y, mask) in enumerate(following):
            if mask and y in last and last[y][0] == x and not (last[y][1] & mask):
                merged_into_previous[t + 1].add(index)
                del last[y]
    for t, pairs in enumerate(triangle_pairs):
        trimmed = [(x, y, 0 if i in merged_into_previous[t] else mask)
                   for i, (x, y, mask) in enumerate(pairs[lane])]
        per_triangle.append(lane_actions(trimmed, skip_pairs, walker))
    return per_triangle


def row_records(tri, pairs, window=4, closed_rows=True):
    """Scout work of one lane on one triangle, as the lane's raster does it: per row, the
    window in which the run's first pair is seen and the window in which its end is known,
    with the run itself, or the windows of a row without a fragment. A row ends at its last
    window, at the first uncovered pair after the run, or (closed_rows) where an edge that
    does not rise to the right is negative at the window's last pixel."""
    rows = {}
    order = []
    for index, (x, y, mask) in enumerate(pairs):
        if y not in rows:
            rows[y] = []
            order.append(y)
        rows[y].append((index, x, mask))
    items = []
    for y in order:
        row = rows[y]
        count = len(row)
        first = None
        windows = 0
        start = 0
        while True:
            base = windows * window
            windows += 1
            useful = [row[base + j][2] != 0 if base + j < count else False for j in range(window)]
            last_window = base + window >= count
            if closed_rows and not last_window:
                px = row[base][1] + 2 * window - 1
                for value, step_x, step_y in tri.edges:
                    edge = model.plane_at((value, step_x, step_y), px - tri.xmin, y - tri.ymin)
                    if edge < 0 and step_x <= 0:
                        last_window = True
            tail_open = useful[-1] and not last_window
            if first is None:
                if any(useful):
                    first = base + useful.index(True)
                    start = windows - 1
                    if not tail_open:
                        break
                elif last_window:
                    break
            elif not useful[0] or not tail_open:
                break
        if first is None:
            items.append((windows, None))
            continue
        covered = [i for i, (_, _, mask) in enumerate(row) if mask]
        run = [(row[i][0], row[i][1], y, row[i][2]) for i in range(first, covered[-1] + 1)]
        items.append((windows, (start, run)))
    return items


def footprint_words(prints, mask):
    words = set()
    for half in range(2):
        if mask >> half & 1:
            value = prints >> (26 * half)
            x0, x1 = value & 0x7F, (value >> 7) & 0x7F
            y0, y1 = (value >> 14) & 0x3F, (value >> 20) & 0x3F
            for x in (x0, x1):
                for y in (y0, y1):
                    bank, address, _ = model.shadow_location(x, y)
                    words.add((bank, address))
    return frozenset(words)


# front end

def front_end_schedule(words, config_writes):
    """Per accepted vertex: its pass and what it completes, as (kind, pass, triangle or None)."""
    live = model.Config()
    for _, address, data in config_writes:
        live.write(address, data)
    front = model.FrontEnd()
    captured = None
    schedule = []
    for word in words:
        beat = model.VertexBeat.unpack(word)
        events = []
        front.accept(beat, live, events)
        produced = []
        for event in events:
            if event[0] == "start":
                captured = event[1]
            elif event[0] == "triangle":
                _, pass_number, index, a, b, c = event
                produced.append(("triangle", pass_number,
                                 model.setup_triangle(captured, pass_number, index, a, b, c)))
            else:
                produced.append(("marker", event[1], None))
        schedule.append((2 if beat.pass_number else 1, produced))
    return schedule


class Lane:
    def __init__(self, number):
        self.number = number
        self.fifo = deque()           # complete triangles and markers: (kind, pass, number)
        self.fifo_used = 0            # beats held
        self.actions = deque()
        self.current = None
        self.eop = {1: None, 2: None}
        self.last_depth = {1: None, 2: None}
        self.last_write = None
        self.pre_lookup = deque()     # pass-2 pairs between raster and lookup: (ready, words)
        self.replay_until = -1
        self.squash = 0
        self.prio = 0
        self.busy = {1: 0, 2: 0}
        self.denials = 0
        self.replay_cycles = 0
        self.idle = 0
        self.held = 0
        # records walker
        self.prep = None              # (pass, number) in the setup register, with its ready cycle
        self.prep_ready = 0
        self.scout = None             # row items of the triangle being scanned
        self.scout_pass = None
        self.scout_window = 0
        self.records = deque()        # complete records: (avail, pass, run)
        self.walk = deque()           # pairs of the record being walked
        self.walk_pass = None
        self.emit = None              # pair in the emit register: (pass, lookups)
        self.marker = None
        self.search = 0


def simulate(beats, config_writes, tile, timing):
    """Run one tile through the cycle model and return its figures."""
    schedule = front_end_schedule([b.pack() for b in beats], config_writes)

    # lane actions per surviving triangle
    actions = {}
    for pass_number, triangles in ((1, tile.pairs1), (2, tile.pairs2)):
        for lane in range(model.LANES):
            if timing.pack_rows:
                actions[(pass_number, lane)] = packed_actions(triangles, lane, timing.skip_pairs,
                                                              timing.walker)
            else:
                actions[(pass_number, lane)] = [lane_actions(t[lane], timing.skip_pairs, timing.walker)
                                                for t in triangles]

    records = {}
    if timing.walker == "records":
        for pass_number, triangles, pairs in ((1, tile.triangles1, tile.pairs1), (2, tile.triangles2, tile.pairs2)):
            for lane in range(model.LANES):
                records[(pass_number, lane)] = [row_records(t, p[lane], closed_rows=timing.closed_rows)
                                                for t, p in zip(triangles, pairs)]

    # shadow words of every pass-2 pair, in lane issue order
    lookup_words = [deque(footprint_words(prints, mask) for mask, prints in tile.lanes2[lane].lookups)
                    for lane in range(model.LANES)]

    lanes = [Lane(i) for i in range(model.LANES)]
    surviving = {1: 0, 2: 0}
    vertex = 0
    last_accept = -10
    in_flight = deque()
    setup_free = 0
    bus = deque()
    front_items = 0
    barrier_open = None
    first_vertex = None
    bus_stalls = 0
    intake_stalls = 0
    cycle = 0

    while True:
        # accept a vertex: one a cycle in pass 1, one every two cycles in pass 2
        if vertex < len(schedule):
            vertex_pass, produced = schedule[vertex]
            interval = 1 if vertex_pass == 1 else timing.pass2_interval
            if cycle - last_accept < interval:
                pass
            elif front_items >= timing.front_capacity:
                intake_stalls += 1
            else:
                last_accept = cycle
                if first_vertex is None:
                    first_vertex = cycle
                ready = cycle + timing.transform_latency[vertex_pass - 1]
                for item in produced:
                    in_flight.append((ready, item))
                    front_items += 1
                vertex += 1

        # set up a triangle: one a cycle in pass 1, one every two cycles in pass 2
        if in_flight and in_flight[0][0] <= cycle and setup_free <= cycle:
            _, (kind, pass_number, tri) = in_flight.popleft()
            ready = cycle + timing.setup_latency[pass_number - 1]
            if kind == "marker":
                bus.append([ready, kind, pass_number, None, 1])
            else:
                setup_free = cycle + (1 if pass_number == 1 else timing.pass2_interval)
                if tri is None:
                    front_items -= 1
                else:
                    bus.append([ready, kind, pass_number, surviving[pass_number],
                                1 if pass_number == 1 else 2])
                    surviving[pass_number] += 1

        # broadcast one beat to all four lanes together
        if bus and bus[0][0] <= cycle:
            if all(lane.fifo_used < timing.fifo_beats for lane in lanes):
                entry = bus[0]
                for lane in lanes:
                    lane.fifo_used += 1
                entry[4] -= 1
                if entry[4] == 0:
                    bus.popleft()
                    front_items -= 1
                    for lane in lanes:
                        lane.fifo.append((entry[1], entry[2], entry[3]))
            else:
                bus_stalls += 1

        for lane in lanes:
            if timing.walker == "records":
                lane_step_records(lane, cycle, timing, records, lookup_words)
            else:
                lane_step(lane, cycle, timing, actions, lookup_words)

        if barrier_open is not None and cycle >= barrier_open:
            arbitrate(lanes, cycle, timing)

        # open the barrier once every marker is in and the last writes have landed
        if barrier_open is None and all(lane.eop[1] is not None for lane in lanes):
            last_request = max(lane.last_depth[1] or 0 for lane in lanes)
            barrier_open = max(last_request + timing.wr_valid_delay + timing.barrier_quiet + 1,
                               max(lane.eop[1] for lane in lanes) + 1)
            pass1_last_request = last_request

        if all(lane.eop[2] is not None and not lane.pre_lookup and lane.emit is None for lane in lanes):
            end = max(lane.last_write or 0 for lane in lanes)
            if cycle >= end:
                break
        cycle += 1
        if cycle > 100000:
            raise SystemExit("throughput: no progress")

    return {
        "cycles": end - first_vertex + 1,
        "pass1_cycles": barrier_open - first_vertex,
        "pass2_cycles": end - barrier_open + 1,
        "fragments1": tile.fragments1,
        "fragments2": tile.fragments2,
        "barrier_open": barrier_open,
        "pass1_last_request": pass1_last_request,
        "bus_stalls": bus_stalls,
        "intake_stalls": intake_stalls,
        "last_vertex": last_accept,
        "lanes": lanes,
    }


def lane_step(lane, cycle, timing, actions, lookup_words):
    # take the next triangle or marker once the current triangle is done
    if lane.current is None and lane.fifo:
        kind, pass_number, number = lane.fifo.popleft()
        if kind == "marker":
            lane.fifo_used -= 1
            lane.eop[pass_number] = cycle
            return
        lane.fifo_used -= 1 if pass_number == 1 else 2
        lane.current = pass_number
        lane.actions = deque(actions[(pass_number, lane.number)][number])

    if lane.current is None:
        lane.idle += 1
        return

    # hold the raster while the pass-2 pipeline ahead of the lookup is full
    pass_number = lane.current
    if pass_number == 2 and len(lane.pre_lookup) >= timing.raster_to_lookup + timing.lookup_slack:
        lane.held += 1
        return
    action = lane.actions.popleft()
    lane.busy[pass_number] += 1
    if action is not None:
        if pass_number == 1:
            lane.last_depth[1] = cycle + timing.raster_to_depth
        else:
            lane.pre_lookup.append((cycle + timing.raster_to_lookup,
                                    lookup_words[lane.number].popleft()))
    if not lane.actions:
        lane.current = None


def lane_step_records(lane, cycle, timing, records, lookup_words):
    """One cycle of a lane whose raster scouts each row for its run and keeps row records for
    a walker that issues one pair a cycle, as smr_lane_raster does."""
    # load the setup register from the FIFO, a beat a cycle, whatever the raster does
    loaded = load_prep(lane, cycle, records)

    # the pass-2 pipeline ahead of the lookup holds the raster when full
    if len(lane.pre_lookup) >= timing.raster_to_lookup + timing.lookup_slack:
        lane.held += 1
        return

    # issue the pair in the emit register
    if lane.emit is not None:
        pass_number, lookups = lane.emit
        lane.busy[pass_number] += 1
        if pass_number == 1:
            lane.last_depth[1] = cycle + timing.raster_to_depth
        else:
            words = frozenset()
            for _ in range(lookups):
                words |= lookup_words[lane.number].popleft()
            lane.pre_lookup.append((cycle + timing.raster_to_lookup, words))
    elif lane.scout is not None:
        lane.search += 1
    else:
        lane.idle += 1

    # walker: the next pair of the run, else the oldest complete record
    if lane.walk:
        lane.emit = (lane.walk_pass, 1)
        pair = lane.walk.popleft()
        if not lane.walk:
            pack_record(lane, cycle, timing, pair)
    elif lane.records and lane.records[0][0] <= cycle:
        _, lane.walk_pass, run = lane.records.popleft()
        lane.walk = deque(run)
        pair = lane.walk.popleft()
        lane.emit = (lane.walk_pass, 1)
        if not lane.walk:
            pack_record(lane, cycle, timing, pair)
    else:
        lane.emit = None

    # scout: one window a cycle, and none while every slot holds a complete record
    if lane.scout:
        if len(lane.records) >= timing.record_slots:
            return
        window_count, record = lane.scout[0]
        if lane.scout_window + 1 < window_count:
            lane.scout_window += 1
            return
        if record is not None:
            lane.records.append((cycle + 1, lane.scout_pass, record[1]))
        lane.scout.popleft()
        lane.scout_window = 0
        if lane.scout:
            return
        lane.scout = None

    # take the next triangle from the setup register, in the cycle the last row ends, and
    # let the setup register load again in the same cycle
    if lane.scout is None and lane.prep is not None and lane.prep_ready <= cycle:
        kind, pass_number, number = lane.prep
        lane.prep = None
        if kind == "marker":
            lane.marker = pass_number
        else:
            lane.scout = deque(records[(pass_number, lane.number)][number])
            lane.scout_pass = pass_number
            lane.scout_window = 0
        if not loaded:
            load_prep(lane, cycle, records)

    # end of pass once the raster has drained
    if lane.marker is not None and lane.scout is None and not lane.records and not lane.walk \
            and lane.emit is None:
        lane.eop[lane.marker] = cycle
        lane.marker = None


def load_prep(lane, cycle, records):
    """Load the setup register from the FIFO: a beat a cycle. A triangle with no row in the
    lane is dropped there and takes its cycle."""
    if lane.prep is not None or not lane.fifo:
        return False
    kind, pass_number, number = lane.fifo.popleft()
    beats = 2 if kind != "marker" and pass_number == 2 else 1
    lane.fifo_used -= beats
    if kind == "marker" or records[(pass_number, lane.number)][number]:
        lane.prep = (kind, pass_number, number)
        lane.prep_ready = cycle + beats
    return True


def pack_record(lane, cycle, timing, pair):
    """Merge the next record's first pair into the last pair of a run when it lies on the same
    pair of the same row and covers the other pixel."""
    if lane.walk_pass not in timing.pack_passes or not lane.records:
        return
    avail, pass_number, run = lane.records[0]
    if avail > cycle or pass_number != lane.walk_pass:
        return
    _, x, y, mask = pair
    _, next_x, next_y, next_mask = run[0]
    if (next_x, next_y) != (x, y) or mask & next_mask:
        return
    lane.records.popleft()
    lane.emit = (lane.walk_pass, 2)
    lane.walk = deque(run[1:])


def arbitrate(lanes, cycle, timing):
    """Grant whole pair requests on the shadow ports, merging identical words."""
    requests = []
    for lane in lanes:
        if not lane.pre_lookup or lane.pre_lookup[0][0] > cycle:
            continue
        if cycle < lane.replay_until:
            # requests presented behind a denial are dropped by the lane but still take ports
            lane.replay_cycles += 1
            if timing.squash_takes_ports and lane.squash < len(lane.pre_lookup) \
                    and lane.pre_lookup[lane.squash][0] <= cycle:
                requests.append((0, lane, lane.pre_lookup[lane.squash][1], False))
                lane.squash += 1
            continue
        requests.append((lane.prio, lane, lane.pre_lookup[0][1], True))

    start = cycle % len(lanes)
    requests.sort(key=lambda request: (-request[0], (request[1].number - start) % len(lanes)))
    used = {}
    for prio, lane, words, real in requests:
        extra = {}
        for bank, address in words:
            if address not in used.get(bank, ()):
                extra[bank] = extra.get(bank, 0) + 1
        granted = all(len(used.get(bank, ())) + count <= timing.shadow_ports
                      for bank, count in extra.items())
        if granted:
            for bank, address in words:
                used.setdefault(bank, set()).add(address)
        if not real:
            continue
        if granted:
            lane.pre_lookup.popleft()
            lane.prio = 0
            lane.last_depth[2] = cycle + timing.lookup_to_depth
            lane.last_write = lane.last_depth[2] + timing.write_delay
        else:
            lane.denials += 1
            lane.prio = min(lane.prio + 1, 7)
            lane.replay_until = cycle + timing.replay_cost
            lane.squash = 1


def report(name, result):
    total = result["fragments1"] + result["fragments2"]
    print("%s: pass 1 %d fragments in %d cycles (%.2f a cycle)" % (
        name, result["fragments1"], result["pass1_cycles"], result["fragments1"] / result["pass1_cycles"]))
    print("%s: pass 2 %d fragments in %d cycles (%.2f a cycle)" % (
        name, result["fragments2"], result["pass2_cycles"], result["fragments2"] / result["pass2_cycles"]))
    print("%s: fragments_per_cycle %.3f (%d fragments, %d cycles)" % (
        name, total / result["cycles"], total, result["cycles"]))


# The lane and hub as first planned, and the first RTL's walk over the whole box row. The
# walker of these has no setup register, so a FIFO of 3 stands for the first RTL's 2 and
# its setup register.
PLANNED = dict(fifo_beats=8, walker="window", replay_cost=4, squash_takes_ports=True, lookup_slack=2)
FIRST_RTL = dict(PLANNED, fifo_beats=3, walker="box")
LANE_RETRY = dict(replay_cost=4, squash_takes_ports=True, lookup_slack=2)
ONE_SLOT = dict(record_slots=1, pack_passes=(), closed_rows=False)


def main():
    parser = argparse.ArgumentParser(description="cycle-level throughput of the reference tile")
    parser.add_argument("--fifo", type=int, default=24, help="per-lane triangle FIFO depth in beats")
    parser.add_argument("--planned", action="store_true", help="model the lane and hub as first planned")
    parser.add_argument("--variants", action="store_true", help="also run the variants")
    args = parser.parse_args()

    print("throughput: rendering the reference tile", flush=True)
    case = gen_cases.case_reference()
    tile = case.result.tiles[0]
    timing = Timing(**PLANNED) if args.planned else Timing(fifo_beats=args.fifo)
    result = simulate(case.beats, case.config, tile, timing)
    report("reference", result)
    for lane in result["lanes"]:
        print("  lane %d: busy %d + %d, held %d, denials %d, replay %d, search %d, idle %d cycles" % (
            lane.number, lane.busy[1], lane.busy[2], lane.held, lane.denials, lane.replay_cycles,
            lane.search, lane.idle))
    print("  last vertex at cycle %d, last pass-1 request at %d, barrier opens at %d" % (
        result["last_vertex"], result["pass1_last_request"], result["barrier_open"]))
    print("  bus stalls %d, intake stalls %d" % (result["bus_stalls"], result["intake_stalls"]))
    total = result["fragments1"] + result["fragments2"]
    print("fragments_per_cycle %.3f" % (total / result["cycles"]))

    if args.variants:
        variants = (
            ("planned: window walker, lane replay, fifo 8", Timing(**PLANNED)),
            ("first RTL walker: walk to the box edge, fifo 3", Timing(**FIRST_RTL)),
            ("first RTL walker, fifo 16", Timing(**dict(FIRST_RTL, fifo_beats=16))),
            ("row records, one slot, lane replay, fifo 16", Timing(fifo_beats=16, **ONE_SLOT, **LANE_RETRY)),
            ("row records, one slot, hub retry, fifo 16", Timing(fifo_beats=16, lookup_slack=2, **ONE_SLOT)),
            ("two slots, pass-1 packing, fifo 16", Timing(fifo_beats=16, lookup_slack=2, closed_rows=False)),
            ("closed rows, fifo 16", Timing(fifo_beats=16, lookup_slack=2)),
            ("as built: fifo 24, lookup buffer 8", Timing()),
            ("fifo 32, lookup buffer 10", Timing(fifo_beats=32, lookup_slack=6)),
            ("packing in pass 2 too", Timing(pack_passes=(1, 2))),
            ("hub retry one cycle after a denial", Timing(replay_cost=1)),
            ("pass 2 at one vertex a cycle", Timing(pass2_interval=1)),
            ("unlimited shadow ports", Timing(shadow_ports=64)),
            ("span walker, hub retry, packed rows, fifo 16 (plan)",
             Timing(walker="span", pack_rows=True, fifo_beats=16, replay_cost=1, lookup_slack=2)))
        for label, variant in variants:
            figures = simulate(case.beats, case.config, tile, variant)
            denials = sum(lane.denials for lane in figures["lanes"])
            print("%-62s %5d %5d %5d  %.2f  (%d denials)" % (
                label, figures["pass1_cycles"], figures["pass2_cycles"], figures["cycles"],
                total / figures["cycles"], denials), flush=True)


if __name__ == "__main__":
    main()
