#!/usr/bin/env python3
# Lookup register stages in the netlists

import argparse
import collections
import re
import sys
import time

BANKS = 8
CELL_PREFIX = "sky130_fd_sc_hd__"
FLOP_DATA_PINS = ("D", "DE")

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<mark>[()\[\]{}:;,.=\#])
  | (?P<space>\s+)
""", re.S | re.X)


class TraceError(Exception):
    pass


LOGS = [sys.stdout]


def output(lines):
    for line in lines:
        for stream in LOGS:
            print(line, file=stream, flush=True)


def log(message):
    output(["latency: " + message])


# Pin directions and classes of the library and macro views

def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del cells[name]["pins"][pin]
                    pin = "power"
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def pin_buses(pins):
    buses = {}
    for pin in pins:
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    return {bus: sorted(indices, reverse=True) for bus, indices in buses.items()}


def cell_kind(cell, cells):
    if cell not in cells:
        raise TraceError("cell %s has no LEF view" % cell)
    if not cell.startswith(CELL_PREFIX):
        return "block" if cells[cell]["class"].startswith("BLOCK") else "comb"
    base = cell[len(CELL_PREFIX):]
    if base.startswith(("df", "sdf", "edf", "sedf")):
        return "flop"
    if base.startswith(("dlclkp", "sdlclkp")):
        return "gate"
    if (base.startswith("dl") and not base.startswith("dly")) or base.endswith("isolatch"):
        return "latch"
    return "comb"


# Flat netlist as the router writes it, with declarations, assigns and instances

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ranges = {}
        self.instances = []
        self.by_name = {}
        self.alias = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.drivers = {}
        self.state = {}
        self.stopped = set()
        self.warnings = set()
        self.pin_net = {}
        self.parse()

    def tokens(self, text):
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "escaped":
                yield ("net", "\\" + match.group("escaped"))
            elif kind == "name":
                yield ("net", match.group("name"))
            else:
                yield (kind, match.group(kind))

    def parse(self):
        with open(self.path) as source:
            text = source.read()
        statement = []
        modules = 0
        for token in self.tokens(text):
            if token == ("net", "endmodule"):
                statement = []
                continue
            statement.append(token)
            if token == ("mark", ";"):
                if statement[0] == ("net", "module"):
                    modules += 1
                    if modules > 1:
                        raise TraceError("%s holds more than one module; the netlist must be flat" % self.path)
                else:
                    self.statement(statement)
                statement = []
        self.resolve()

    def statement(self, tokens):
        head = tokens[0][1]
        if head in ("input", "output", "inout", "wire"):
            position = 1
            low = high = None
            if tokens[1] == ("mark", "["):
                high, low = int(tokens[2][1]), int(tokens[4][1])
                position = 6
            for kind, value in tokens[position:]:
                if kind == "net" and high is not None:
                    self.ranges[value] = (high, low)
        elif head == "assign":
            equal = tokens.index(("mark", "="))
            left = self.expression(tokens[1:equal])
            right = self.expression(tokens[equal + 1:-1])
            for target, driver in zip(left, right):
                if target is not None and driver is not None:
                    self.alias[target] = driver
        else:
            self.instance(tokens)

    def expression(self, tokens):
        bits, position = self.primary(tokens, 0)
        if position != len(tokens):
            raise TraceError("cannot read expression %s" % " ".join(value for _, value in tokens))
        return bits

    def primary(self, tokens, position):
        kind, value = tokens[position]
        if (kind, value) == ("mark", "{"):
            bits = []
            position += 1
            while True:
                part, position = self.primary(tokens, position)
                bits.extend(part)
                if tokens[position] == ("mark", ","):
                    position += 1
                    continue
                if tokens[position] == ("mark", "}"):
                    return bits, position + 1
                raise TraceError("cannot read concatenation")
        if kind == "constant":
            width = int(value.split("'")[0] or "1")
            return [None] * width, position + 1
        if kind == "number":
            return [None] * 32, position + 1
        if kind != "net":
            raise TraceError("unexpected %s in an expression" % value)
        position += 1
        if position < len(tokens) and tokens[position] == ("mark", "["):
            high = int(tokens[position + 1][1])
            if tokens[position + 2] == ("mark", ":"):
                low = int(tokens[position + 3][1])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, index) for index in range(high, low + step, step)], position
        if value in self.ranges:
            high, low = self.ranges[value]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, index) for index in range(high, low + step, step)], position
        return [value], position

    def instance(self, tokens):
        cell = tokens[0][1]
        position = 1
        if tokens[position] == ("mark", "#"):
            depth = 0
            while True:
                position += 1
                if tokens[position] == ("mark", "("):
                    depth += 1
                elif tokens[position] == ("mark", ")"):
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = tokens[position][1].lstrip("\\")
        position += 1
        if tokens[position] != ("mark", "("):
            raise TraceError("cannot read instance %s" % name)
        if cell not in self.cells:
            # Physical cells without a view (fill, decap) connect nothing
            if tokens[position + 1] == ("mark", ")"):
                return
            raise TraceError("instance %s: cell %s has no LEF view" % (name, cell))
        pins = self.cells[cell]["pins"]
        buses = pin_buses(pins)
        index = len(self.instances)
        self.instances.append((name, cell, cell_kind(cell, self.cells)))
        self.by_name[name] = index
        position += 1
        while tokens[position] == ("mark", "."):
            pin = tokens[position + 1][1]
            depth = 0
            start = position + 3
            end = start
            while True:
                mark = tokens[end]
                if mark == ("mark", "("):
                    depth += 1
                elif mark == ("mark", ")"):
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            bits = self.expression(tokens[start:end]) if end > start else []
            if pin in buses:
                names = ["%s[%d]" % (pin, bit) for bit in buses[pin]]
            else:
                names = [pin]
            if bits and len(bits) != len(names):
                # Pair the bits from bit 0 up when a macro view is newer than the
                # netlist, and say so, since only the lookup pins must agree
                if self.instances[index][2] != "block":
                    raise TraceError("instance %s pin %s: %d bits for a pin of %d"
                                     % (name, pin, len(bits), len(names)))
                self.warnings.add("%s pin %s has %d bits in the netlist and %d in its view"
                                  % (cell, pin, len(bits), len(names)))
                width = min(len(bits), len(names))
                bits = bits[len(bits) - width:]
                names = names[len(names) - width:]
            for pin_name, net in zip(names, bits):
                if net is None:
                    continue
                direction = pins.get(pin_name)
                if direction is None:
                    continue
                self.pin_net[(index, pin_name)] = net
                if direction == "OUTPUT":
                    self.outputs[index].append((pin_name, net))
                else:
                    self.loads[net].append((index, pin_name))
                    self.inputs[index].append((pin_name, net))
            position = end + 1
            if tokens[position] == ("mark", ","):
                position += 1

    # Assigned nets are one net: map every load and output to the driver's name
    def resolve(self):
        loads = collections.defaultdict(list)
        for net, entries in self.loads.items():
            loads[self.root(net)].extend(entries)
        self.loads = loads
        for index in self.outputs:
            self.outputs[index] = [(pin, self.root(net)) for pin, net in self.outputs[index]]
            for pin, net in self.outputs[index]:
                self.drivers[net] = (index, pin)
        for index in self.inputs:
            self.inputs[index] = [(pin, self.root(net)) for pin, net in self.inputs[index]]
        self.pin_net = {key: self.root(net) for key, net in self.pin_net.items()}

    def root(self, net):
        seen = 0
        while net in self.alias and seen < 1000:
            net = self.alias[net]
            seen += 1
        return net

    def port_bits(self, port):
        if port in self.ranges:
            high, low = self.ranges[port]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (port, index) for index in range(high, low + step, step)]
        return [port]

    # Find the fewest register stages from the sources to every load. A flop
    # adds one stage from its data pins (D, DE) to its outputs, and clock,
    # scan and reset pins, clock gates and macros end a path.
    def stages(self, sources, limit):
        distance = {}
        parent = {}
        reached = {}
        queue = collections.deque()
        for net in sources:
            if net is not None and net not in distance:
                distance[net] = 0
                queue.append(net)
        while queue:
            net = queue.popleft()
            depth = distance[net]
            for index, pin in self.loads.get(net, ()):
                name, cell, kind = self.instances[index]
                key = (index, pin)
                if key not in reached or depth < reached[key][0]:
                    reached[key] = (depth, net)
                if kind == "latch":
                    raise TraceError("a path reaches the latch %s, which has no stage count" % name)
                if kind == "comb":
                    step = 0
                elif kind == "flop" and pin in FLOP_DATA_PINS:
                    if self.holds_state(index):
                        self.stopped.add(register_group(name))
                        continue
                    step = 1
                else:
                    continue
                if depth + step > limit:
                    continue
                for _, output in self.outputs.get(index, ()):
                    if output not in distance or depth + step < distance[output]:
                        distance[output] = depth + step
                        parent[output] = (net, index)
                        if step == 0:
                            queue.appendleft(output)
                        else:
                            queue.append(output)
        return distance, parent, reached

    # A register whose output feeds its own input through logic holds state
    # (a counter, a pointer, a rotating priority). Paths through it are
    # feedback, not pipeline, so the search ends there.
    def holds_state(self, index):
        if index not in self.state:
            loop = False
            for pin, net in self.inputs.get(index, ()):
                if pin in FLOP_DATA_PINS and index in self.last_stage(net):
                    loop = True
            self.state[index] = loop
        return self.state[index]

    # Registers whose outputs reach a net through logic alone
    def last_stage(self, net):
        flops = set()
        seen = {net}
        stack = [net]
        while stack:
            driver = self.drivers.get(stack.pop())
            if driver is None:
                continue
            index = driver[0]
            kind = self.instances[index][2]
            if kind == "flop":
                flops.add(index)
            elif kind == "comb":
                for _, source in self.inputs.get(index, ()):
                    if source not in seen:
                        seen.add(source)
                        stack.append(source)
        return flops

    def output_depth(self, distance, index):
        depths = [distance[net] for _, net in self.outputs.get(index, ()) if net in distance]
        return min(depths) if depths else None

    # Every register right before the sink pins that the sources reach must
    # sit at the sinks' own depth, so a longer path beside a shorter one
    # (an address register behind the grant terms, say) cannot hide
    def check_last_stage(self, nets, depth, distance, parent, what):
        groups = {}
        for net in nets:
            for index in self.last_stage(net):
                found = self.output_depth(distance, index)
                if found is None:
                    continue
                group = register_group(self.instances[index][0])
                if found != depth:
                    raise TraceError("%s: register %s sits %d stages from the sources, the pins %d"
                                     % (what, self.instances[index][0], found, depth))
                groups.setdefault(group, index)
        chains = []
        for group, index in sorted(groups.items()):
            net = min((net for _, net in self.outputs[index] if net in distance), key=lambda net: distance[net])
            chain = self.registers_on(parent, net)
            if not chain or chain[-1] != group:
                chain.append(group)
            chains.append(chain)
        return chains

    def registers_on(self, parent, net):
        registers = []
        while net in parent:
            net, index = parent[net]
            name, cell, kind = self.instances[index]
            if kind == "flop":
                registers.append(register_group(name))
        return list(reversed(registers))


def register_group(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_.*$", "", name))


def uniform(depths, what):
    values = sorted(set(depths))
    if not depths or None in values:
        missing = sum(1 for depth in depths if depth is None)
        raise TraceError("%s: %d of %d pins cannot be traced" % (what, missing, len(depths)))
    if len(values) != 1:
        raise TraceError("%s: pins differ, %s stages" % (what, "/".join(str(value) for value in values)))
    return values[0]


# Lane netlist: request register to lk_footprint, lk_texels to the compare input

def lane_stages(netlist, request, compare, limit):
    request_pattern = re.compile(re.escape(request) + r"\[\d+\]")
    compare_pattern = re.compile(re.escape(compare) + r"\[\d+\]")
    request_nets = []
    compare_flops = []
    for index, (name, cell, kind) in enumerate(netlist.instances):
        if kind != "flop":
            continue
        if request_pattern.match(name):
            request_nets.extend(net for _, net in netlist.outputs.get(index, ()))
        elif compare_pattern.match(name):
            compare_flops.append(index)
    if not request_nets:
        raise TraceError("lane: no register %s[*] in %s" % (request, netlist.path))
    if not compare_flops:
        raise TraceError("lane: no register %s[*] in %s" % (compare, netlist.path))
    log("lane: %d request register outputs, %d compare input registers" % (len(request_nets), len(compare_flops)))

    footprint = [netlist.root(net) for net in netlist.port_bits("lk_footprint")]
    distance, parent, _ = netlist.stages(request_nets, limit)
    what = "lane: %s to lk_footprint" % request
    outbound = uniform([distance.get(net) for net in footprint], what)
    chains_out = netlist.check_last_stage(footprint, outbound, distance, parent, what)

    texels = [netlist.root(net) for net in netlist.port_bits("lk_texels")]
    distance, parent, reached = netlist.stages(texels, limit)
    what = "lane: lk_texels to %s" % compare
    depths = [reached.get((index, "D"), (None,))[0] for index in compare_flops]
    inbound = uniform(depths, what) + 1
    data_nets = [netlist.pin_net[index, "D"] for index in compare_flops]
    chains_in = [chain + [compare] for chain in
                 netlist.check_last_stage(data_nets, inbound - 1, distance, parent, what)]
    return outbound, inbound, chains_out, chains_in


# Top netlist: each lane's lk_footprint to each bank's address pins, and each
# bank's read data to each lane's lk_texels. A figure is the set of depths
# over the SRAM's two ports, so a port that differs shows in the table.

def top_stages(netlist, lanes, banks, limit):
    for name in lanes + banks:
        if name not in netlist.by_name:
            raise TraceError("top: no instance %s in %s" % (name, netlist.path))

    def bus(instance, pin):
        index = netlist.by_name[instance]
        bits = pin_buses(netlist.cells[netlist.instances[index][1]]["pins"]).get(pin)
        if not bits:
            raise TraceError("top: %s has no pins %s[*]" % (instance, pin))
        nets = [netlist.pin_net.get((index, "%s[%d]" % (pin, bit))) for bit in bits]
        if None in nets:
            raise TraceError("top: %s has unconnected %s pins" % (instance, pin))
        return nets

    outbound = collections.defaultdict(set)
    inbound = collections.defaultdict(set)
    chains = collections.defaultdict(list)

    for lane_index, lane in enumerate(lanes):
        distance, parent, _ = netlist.stages(bus(lane, "lk_footprint"), limit)
        for bank_index, bank in enumerate(banks):
            for port in ("addr0", "addr1"):
                nets = bus(bank, port)
                what = "top: %s lk_footprint to %s %s" % (lane, bank, port)
                depth = uniform([distance.get(net) for net in nets], what)
                outbound[lane_index, bank_index].add(depth)
                for chain in netlist.check_last_stage(nets, depth, distance, parent, what):
                    chains["out", lane_index, bank_index].append(chain)
        log("top: %s lk_footprint traced to the %d banks" % (lane, len(banks)))

    for bank_index, bank in enumerate(banks):
        for port in ("dout0", "dout1"):
            distance, parent, _ = netlist.stages(bus(bank, port), limit)
            for lane_index, lane in enumerate(lanes):
                nets = bus(lane, "lk_texels")
                what = "top: %s %s to %s lk_texels" % (bank, port, lane)
                depth = uniform([distance.get(net) for net in nets], what)
                inbound[bank_index, lane_index].add(depth)
                for chain in netlist.check_last_stage(nets, depth, distance, parent, what):
                    chains["in", bank_index, lane_index].append(chain)
        log("top: %s read data traced to the %d lanes" % (bank, len(lanes)))
    return outbound, inbound, chains


# Merge parallel chains into one line, as in a.{b,c} > d
def merge_chains(chains):
    stages = []
    for chain in chains:
        for position, register in enumerate(chain):
            if position == len(stages):
                stages.append([])
            if register not in stages[position]:
                stages[position].append(register)
    parts = []
    for registers in stages:
        if len(registers) == 1:
            parts.append(registers[0])
            continue
        heads = {register.rsplit(".", 1)[0] for register in registers}
        if len(heads) == 1:
            parts.append("%s.{%s}" % (heads.pop(), ",".join(sorted(r.rsplit(".", 1)[1] for r in registers))))
        else:
            parts.append("{%s}" % ",".join(sorted(registers)))
    return " > ".join(parts)


def figure(depths):
    return "/".join(str(depth) for depth in sorted(depths))


# Figures and verdict of a bench log

def read_rtl(path):
    figures = {}
    verdict = False
    status = None
    pattern = re.compile(r"^latency: lane (\d+) bank (\d+) compare (\S+) input (\S+) samples (\d+)")
    with open(path) as bench:
        for line in bench:
            match = pattern.match(line)
            if match:
                figures[int(match.group(1)), int(match.group(2))] = match.group(3)
            elif line.startswith("latency: PASS"):
                verdict = True
            elif line.startswith("latency: exit status "):
                status = line.split()[-1]
    return figures, verdict and status == "0"


def table(title, lanes, value):
    lines = ["latency: " + title, "latency:        " + "".join("  bank%d" % bank for bank in range(BANKS))]
    for lane in range(lanes):
        lines.append("latency: lane %d  " % lane + "".join("%7s" % value(lane, bank) for bank in range(BANKS)))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Register stages of the shadow lookup in the netlists")
    parser.add_argument("--top", required=True, help="flat top netlist")
    parser.add_argument("--lane", required=True, help="flat lane netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF with pin directions (repeat)")
    parser.add_argument("--lanes", default="u_lane0,u_lane1,u_lane2,u_lane3")
    parser.add_argument("--banks", default=",".join("u_hub.u_shadow%d.u_sram.u_macro" % bank for bank in range(BANKS)))
    parser.add_argument("--request", default="u_lookup.lk_request")
    parser.add_argument("--compare", default="u_lookup.compare_texels")
    parser.add_argument("--limit", type=int, default=7, help="cycles of the schedule")
    parser.add_argument("--rtl", action="append", default=[], metavar="LABEL=LOG",
                        help="bench log whose figures must match (repeat)")
    parser.add_argument("--depth", type=int, default=16, help="stages searched before a path counts as lost")
    parser.add_argument("--log", help="copy of the output")
    args = parser.parse_args()

    if args.log:
        LOGS.append(open(args.log, "w"))
    lanes = args.lanes.split(",")
    banks = args.banks.split(",")
    if len(banks) != BANKS:
        log("ERROR %d banks given, the map has %d" % (len(banks), BANKS))
        log("FAIL")
        return 1

    try:
        start = time.time()
        cells = read_lef(args.lef)
        log("read %d LEF macros from %s" % (len(cells), " ".join(args.lef)))
        lane = Netlist(args.lane, cells)
        log("lane netlist %s: %d instances (%.0f s)" % (args.lane, len(lane.instances), time.time() - start))
        lane_out, lane_in, lane_chains_out, lane_chains_in = lane_stages(lane, args.request, args.compare, args.depth)
        log("lane: %d stages from the request register to lk_footprint: %s"
            % (lane_out, merge_chains(lane_chains_out)))
        log("lane: %d stages from lk_texels to the compare input: %s" % (lane_in, merge_chains(lane_chains_in)))

        top = Netlist(args.top, cells)
        log("top netlist %s: %d instances (%.0f s)" % (args.top, len(top.instances), time.time() - start))
        for warning in sorted(top.warnings):
            log("WARNING " + warning)
        outbound, inbound, chains = top_stages(top, lanes, banks, args.depth)
    except (TraceError, OSError) as error:
        log("ERROR " + str(error))
        log("FAIL, the netlists cannot be traced")
        return 1

    for bank in range(len(banks)):
        log("lane 0, bank %d: %s > SRAM > %s" % (bank, merge_chains(chains["out", 0, bank]),
                                                 merge_chains(chains["in", bank, 0])))
    if top.stopped or lane.stopped:
        log("searches end at the feedback registers %s" % ", ".join(sorted(top.stopped | lane.stopped)))

    totals = {}
    for lane_index in range(len(lanes)):
        for bank in range(len(banks)):
            totals[lane_index, bank] = {lane_out + forward + 1 + back + lane_in
                                        for forward in outbound[lane_index, bank]
                                        for back in inbound[bank, lane_index]}

    output(table("lk_footprint pins to SRAM address pins, register stages", len(lanes),
                 lambda l, b: figure(outbound[l, b])))
    output(table("SRAM read data pins to lk_texels pins, register stages", len(lanes),
                 lambda l, b: figure(inbound[b, l])))
    log("lane: %d stages from the request register to lk_footprint, %d from lk_texels to the compare input"
        % (lane_out, lane_in))
    output(table("netlist, request register to compare input (lane, top, SRAM edge, top, lane)", len(lanes),
                 lambda l, b: figure(totals[l, b])))

    # Check the limit, one figure for all banks, and the benches' figures
    failures = []
    values = sorted(set().union(*totals.values()))
    if len(values) != 1:
        failures.append("the banks differ: %s cycles" % "/".join(str(value) for value in values))
    for (lane_index, bank), total in sorted(totals.items()):
        if total != {args.limit}:
            failures.append("lane %d bank %d: %s cycles, the schedule has %d"
                            % (lane_index, bank, figure(total), args.limit))
    for entry in args.rtl:
        label, _, path = entry.partition("=")
        try:
            rtl, passed = read_rtl(path)
        except OSError as error:
            failures.append("%s: no bench log (%s)" % (label, error))
            continue
        output(table("%s bench, request register load to compare input load" % label, len(lanes),
                     lambda l, b: rtl.get((l, b), "-")))
        if not passed:
            failures.append("%s: the bench did not pass, see %s" % (label, path))
        for (lane_index, bank), total in sorted(totals.items()):
            if (lane_index, bank) not in rtl:
                failures.append("%s: no figure for lane %d bank %d" % (label, lane_index, bank))
            elif rtl[lane_index, bank] != figure(total):
                failures.append("%s: lane %d bank %d, bench %s, netlist %s"
                                % (label, lane_index, bank, rtl[lane_index, bank], figure(total)))

    for failure in failures:
        log("ERROR " + failure)
    if failures:
        log("FAIL, %d errors" % len(failures))
        return 1
    log("PASS, %d cycles for every lane and bank%s" % (args.limit, ", as in the benches" if args.rtl else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
