# Hand-off view check and manifest

import argparse
import bisect
import fnmatch
import hashlib
import os
import re
import sys

NAME = "handoff_check"
failures = []

# Clock-to-output and checks are compared at this clock transition (ns)
# and output load (pF), the load that the constraints give every output
TRANSITION = 0.1
LOAD = 0.020

# sky130 layers (number, datatype) that met1 to met3 and their cuts use
LOWER_METAL = [(67, 44), (68, 20), (68, 16), (68, 44), (69, 20), (69, 16), (69, 44), (70, 20), (70, 16), (70, 44)]
UPPER_METAL = {"met4": [(71, 20), (71, 16)], "met5": [(72, 20), (72, 16)]}


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    failures.append(text)


# Liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\']+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    leftover = TOKEN.sub("", text).split()
    if leftover:
        raise ValueError(f"{path}: cannot read '{leftover[0]}'")
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while tokens[end] != ";" and tokens[end] != "}":
                end += 1
            stack[-1].attributes[name] = unquote(" ".join(tokens[position + 2:end]))
            position = end
            continue
        if following != "(":
            raise ValueError(f"{path}: cannot read near '{name} {following}'")
        end = tokens.index(")", position + 2)
        args = [unquote(token) for token in tokens[position + 2:end] if token != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].complex.append((name, args))
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, share


def table_value(table, templates):
    """Value of a delay or check table at TRANSITION and LOAD."""
    template = templates.get(table.args[0], {}) if table.args else {}
    variables = template.get("variables", [])
    indices = dict(template.get("indices", {}))
    for name, args in table.complex:
        if name.startswith("index_"):
            indices[name] = numbers(",".join(args))
    rows = [numbers(row) for name, args in table.complex if name == "values" for row in args]
    if not rows:
        raise ValueError(f"table {table.kind} has no values")
    points = [LOAD if "capacitance" in variable else TRANSITION for variable in variables]
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    if len(rows) == 1:
        axis = indices.get("index_1", [0.0])
        low, high, share = interpolate(axis, points[0] if points else TRANSITION)
        return rows[0][low] + share * (rows[0][high] - rows[0][low])
    first = indices.get("index_1", [0.0])
    second = indices.get("index_2", [0.0])
    row_low, row_high, row_share = interpolate(first, points[0])
    column_low, column_high, column_share = interpolate(second, points[1])

    def along(row):
        return row[column_low] + column_share * (row[column_high] - row[column_low])

    return along(rows[row_low]) + row_share * (along(rows[row_high]) - along(rows[row_low]))


def templates_of(library):
    templates = {}
    for group in library.find("lu_table_template"):
        variables = [group.attributes[key] for key in sorted(group.attributes) if key.startswith("variable_")]
        indices = {name: numbers(",".join(args)) for name, args in group.complex if name.startswith("index_")}
        templates[group.args[0]] = {"variables": variables, "indices": indices}
    return templates


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            pins[pin.args[0]] = pin
    return pins


def arcs(pin, kind):
    return [timing for timing in pin.find("timing") if timing.attributes.get("timing_type") == kind]


def worst(pin, kind, tables, templates, late=True):
    """Largest value of a pin's arcs of one kind, late groups only by default."""
    values = []
    for timing in arcs(pin, kind):
        if late and "sdf_cond" in timing.attributes:
            continue
        for table in timing.groups:
            if table.kind in tables:
                values.append(table_value(table, templates))
    return max(values) if values else None


def liberty_figures(path, level):
    """Cell pins and the figures that the corners are compared by."""
    library = read_liberty(path)
    templates = templates_of(library)
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == level]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {level}")
    pins = liberty_pins(cells[0])
    figures = {"library": library.args[0] if library.args else "", "pins": pins, "outputs": {}, "setup": {}, "hold": {}}
    for name, pin in pins.items():
        if pin.attributes.get("direction") == "output":
            delay = worst(pin, "rising_edge", ("cell_rise", "cell_fall"), templates)
            if delay is not None:
                figures["outputs"][name] = delay
        for kind, key in (("setup_rising", "setup"), ("hold_rising", "hold")):
            value = worst(pin, kind, ("rise_constraint", "fall_constraint"), templates, late=False)
            if value is not None:
                figures[key][name] = value
        for kind, key in (("max_clock_tree_path", "insertion_late"), ("min_clock_tree_path", "insertion_early")):
            value = worst(pin, kind, ("cell_rise",), templates, late=False)
            if value is not None:
                figures[key] = value
    return figures


# Netlist reader

CONNECTION = re.compile(r"\.\w+\(\s*([^()]*?)\s*\)")
TIE = re.compile(r"__conb_1\s+\S+\s*\(([^;]*)\);")


def netlist_ports(path):
    """Nets that some cell pin reads or drives, and nets that tie cells drive."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    connected = {net for net in CONNECTION.findall(text)}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        connected.update((left, right))
    tied = {net for body in TIE.findall(text) for net in CONNECTION.findall(body)}
    return connected, tied


# LEF reader

def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obstruction = True
            elif key == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if pin is not None:
                    pin["rects"].append((layer, rect))
                elif in_obstruction:
                    macro["obstructions"].append((layer, rect))
    return macro


def side_of(rect, width, height):
    lx, ly, ux, uy = rect
    sides = []
    if ly <= 0.001:
        sides.append("south")
    if uy >= height - 0.001:
        sides.append("north")
    if lx <= 0.001:
        sides.append("west")
    if ux >= width - 0.001:
        sides.append("east")
    return sides


def expected_side(name, rules):
    base = name.split("[")[0]
    for rule in rules.split():
        side, patterns = rule.split(":", 1)
        if any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split(",")):
            return side
    return None


def check_lef(path, level, rules, keepout):
    macro = read_lef(path)
    if macro["name"] != level or macro["size"] is None:
        fail(f"{path}: no macro {level} with a size")
        return None
    width, height = macro["size"]
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    counts = {}
    misplaced = {}
    for name, pin in sorted(signals.items()):
        if not pin["rects"]:
            fail(f"{path}: pin {name} has no shape")
            continue
        sides = {side for layer, rect in pin["rects"] for side in side_of(rect, width, height)}
        want = expected_side(name, rules)
        if want not in sides:
            misplaced.setdefault((want, ", ".join(sorted(sides)) or "no edge"), []).append(name)
            continue
        counts[want] = counts.get(want, 0) + 1
    for (want, found), names in sorted(misplaced.items()):
        fail(f"{path}: {len(names)} pins on {found}, not on the {want} edge: {summary(names)}")
    say(f"{level} LEF: {width} x {height} um, {len(signals)} signal pins, "
        + ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            fail(f"{path}: no {use.lower()} pin")
    for name, pin in sorted(supplies.items()):
        layers = sorted({layer for layer, rect in pin["rects"]})
        say(f"{level} LEF: supply {name} ({pin['use'].lower()}), {len(pin['rects'])} shapes on {', '.join(layers)}")
    if keepout > 0:
        before = len(failures)
        box = (width - keepout, height - keepout, width, height)
        for layer in ("met1", "met2", "met3"):
            if not any(shape == layer and all(abs(a - b) < 0.005 for a, b in zip(rect, box)) for shape, rect in macro["obstructions"]):
                fail(f"{path}: no {layer} obstruction over the keep-out {box}")
        inside = [name for name, pin in signals.items() for layer, rect in pin["rects"]
                  if rect[2] > box[0] and rect[3] > box[1]]
        if inside:
            fail(f"{path}: pins in the keep-out: {', '.join(sorted(inside)[:5])}")
        if len(failures) == before:
            say(f"{level} LEF: keep-out ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) blocked on met1 to met3, no pins in it")
    return macro


def summary(names):
    groups = {}
    for name in names:
        groups.setdefault(name.split("[")[0], []).append(name)
    return ", ".join(f"{base} ({len(items)})" if len(items) > 1 else items[0] for base, items in sorted(groups.items()))


def check_liberty(paths, level, macro, constant, setup_only, netlist, corners):
    figures = {}
    connected, tied = netlist_ports(netlist) if netlist else (None, set())
    for corner, path in zip(corners, paths):
        try:
            figures[corner] = liberty_figures(path, level)
        except (OSError, ValueError) as error:
            fail(f"{path}: {error}")
            continue
        found = figures[corner]
        if corner not in found["library"]:
            fail(f"{path}: library {found['library']} does not name the corner {corner}")
        pins = found["pins"]
        if macro is not None:
            lef_pins = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
            if set(pins) != lef_pins:
                difference = sorted(set(pins) ^ lef_pins)
                fail(f"{path}: pins differ from the LEF: {', '.join(difference[:5])}")
        held = [pattern for pattern in constant.split(",") if pattern]
        setup_alone = [pattern for pattern in setup_only.split(",") if pattern]
        missing = []
        unread = []
        constant_outputs = []
        for name, pin in sorted(pins.items()):
            base = name.split("[")[0]
            if name == "clk" or any(fnmatch.fnmatchcase(base, pattern) for pattern in held):
                continue
            direction = pin.attributes.get("direction")
            has_setup = bool(arcs(pin, "setup_rising"))
            has_hold = bool(arcs(pin, "hold_rising"))
            if direction == "input" and not has_setup and not has_hold and connected is not None and name not in connected:
                unread.append(name)
            elif direction == "input" and any(fnmatch.fnmatchcase(base, pattern) for pattern in setup_alone):
                if not has_setup:
                    missing.append(f"{name} (setup)")
            elif direction == "input":
                if not has_setup or not has_hold:
                    missing.append(f"{name} (setup or hold)")
            elif direction == "output" and name not in found["outputs"]:
                if name in tied:
                    constant_outputs.append(name)
                else:
                    missing.append(f"{name} (clock to output)")
        if missing:
            fail(f"{path}: {len(missing)} pins without their arcs: {', '.join(missing[:6])}")
        if corner == corners[0]:
            for what, names in (("inputs that no cell reads", unread), ("outputs that tie cells drive", constant_outputs)):
                if names:
                    say(f"{level}: {len(names)} {what}, without arcs: {summary(names)}")
        if "insertion_late" not in found:
            fail(f"{path}: no clock insertion delay on clk")
        outputs = found["outputs"]
        if not outputs or not found["setup"]:
            fail(f"{path}: no clock-to-output or setup arcs")
            continue
        late = max(outputs, key=outputs.get)
        say(f"{level} {corner}: worst clock to output {outputs[late]:.3f} ns ({late}), "
            f"worst setup {max(found['setup'].values()):.3f} ns, worst hold {max(found['hold'].values()):.3f} ns, "
            f"insertion {found.get('insertion_early', 0):.3f} to {found['insertion_late']:.3f} ns")

    # Compare the corners on the worst clock-to-output and on each output
    if len(figures) == len(corners):
        worst_out = [max(figures[corner]["outputs"].values()) for corner in corners]
        order = ", ".join(f"{corner} {value:.3f}" for corner, value in zip(corners, worst_out))
        if not all(earlier > later for earlier, later in zip(worst_out, worst_out[1:])):
            fail(f"{level}: worst clock to output is not ordered slow to fast: {order} ns")
        else:
            say(f"{level}: worst clock to output falls from corner to corner: {order} ns")
        common = set.intersection(*(set(figures[corner]["outputs"]) for corner in corners))
        unordered = [name for name in common
                     if not all(figures[a]["outputs"][name] > figures[b]["outputs"][name] for a, b in zip(corners, corners[1:]))]
        if unordered:
            fail(f"{level}: {len(unordered)} outputs not slower at the slower corner: {', '.join(sorted(unordered)[:5])}")
        else:
            say(f"{level}: each of {len(common)} outputs is slowest at {corners[0]} and fastest at {corners[-1]}")
    return figures


def check_gds(path, level, width, height, keepout):
    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"{path}: cannot read GDS ({error})")
        return
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if level not in tops:
        fail(f"{path}: top cells {tops}, not {level}")
        return
    top = layout.cell(level)
    box = top.dbbox()
    say(f"{level} GDS: top cell {level}, {box.width():.2f} x {box.height():.2f} um")
    if keepout <= 0:
        return
    region = db.DBox(width - keepout, height - keepout, width, height).to_itype(layout.dbu)

    def count(pairs):
        total = 0
        for number, datatype in pairs:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            shapes = db.RecursiveShapeIterator(layout, top, index, region, True)
            while not shapes.at_end():
                total += 1
                shapes.next()
        return total

    lower = count(LOWER_METAL)
    upper = {layer: count(pairs) for layer, pairs in UPPER_METAL.items()}
    if lower:
        fail(f"{path}: {lower} shapes on met1 to met3 or their cuts in the keep-out")
    say(f"{level} GDS: keep-out holds no met1 to met3, "
        + ", ".join(f"{count} {layer} shapes" for layer, count in upper.items()))


def check_text(path, level, kind):
    with open(path, errors="replace") as handle:
        head = handle.read(1 << 16)
    if kind == "spef":
        if "*SPEF" not in head or f'*DESIGN "{level}"' not in head:
            fail(f"{path}: no SPEF header for {level}")
    elif kind == "sdc":
        with open(path) as handle:
            text = handle.read()
        for needed in (f"current_design {level}", "create_clock", "set_input_delay", "set_output_delay"):
            if needed not in text:
                fail(f"{path}: no {needed}")
    elif kind in ("netlist", "power netlist"):
        module = re.compile(rf"^module {re.escape(level)}\b", re.M)
        if not module.search(head):
            fail(f"{path}: no module {level} at its head")
        power = re.compile(r"\.VPWR\(")
        has_power = False
        with open(path, errors="replace") as handle:
            for line in handle:
                if power.search(line):
                    has_power = True
                    break
        if has_power != (kind == "power netlist"):
            fail(f"{path}: power pins {'missing' if kind == 'power netlist' else 'present'}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--level", action="append", default=[])
    parser.add_argument("--sides", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--setup-only", action="append", default=[])
    parser.add_argument("--keepout", action="append", type=float, default=[])
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    options = parser.parse_args()
    per_level = (options.sides, options.constant, options.setup_only, options.keepout)
    if not options.level or any(len(values) != len(options.level) for values in per_level):
        sys.exit(f"{NAME}: give --sides, --constant, --setup-only and --keepout once for each --level")
    corners = options.corners.split()
    modes = options.modes.split()
    manifest = os.path.join(options.root, "manifest.txt")
    if os.path.exists(manifest):
        os.remove(manifest)

    files = []
    for level, sides, constant, setup_only, keepout in zip(options.level, *per_level):
        views = {
            "gds": f"{level}.gds", "lef": f"{level}.lef", "netlist": f"{level}.v", "power netlist": f"{level}.pg.v",
            **{f"lib {corner}": f"{level}_{corner}.lib" for corner in corners},
            **{f"spef {corner}": f"{level}_{corner}.spef" for corner in corners},
            **{f"sdc {mode}": f"{level}.{mode}.sdc" for mode in modes},
        }
        present = {}
        for kind, name in views.items():
            path = os.path.join(options.root, level, name)
            files.append(os.path.join(level, name))
            if not os.path.isfile(path):
                fail(f"{level}: {kind} view {path} is missing")
            elif os.path.getsize(path) == 0:
                fail(f"{level}: {kind} view {path} is empty")
            else:
                present[kind] = path
        say(f"{level}: {len(present)} of {len(views)} views present")

        macro = check_lef(present["lef"], level, sides, keepout) if "lef" in present else None
        libs = [present.get(f"lib {corner}") for corner in corners]
        if all(libs):
            check_liberty(libs, level, macro, constant, setup_only, present.get("netlist"), corners)
            hashes = {sha256(path) for path in libs}
            if len(hashes) != len(libs):
                fail(f"{level}: two corners' timing views are the same file")
        spefs = [present.get(f"spef {corner}") for corner in corners]
        if all(spefs) and len({sha256(path) for path in spefs}) != len(spefs):
            fail(f"{level}: two corners' parasitics are the same file, not extracted for each corner")
        if "gds" in present and macro is not None:
            check_gds(present["gds"], level, macro["size"][0], macro["size"][1], keepout)
        for kind, path in present.items():
            if kind.startswith("spef"):
                check_text(path, level, "spef")
            elif kind.startswith("sdc"):
                check_text(path, level, "sdc")
            elif kind in ("netlist", "power netlist"):
                check_text(path, level, kind)

    if failures:
        say(f"FAIL {len(failures)} problems, no manifest written")
        sys.exit(1)

    # Write the manifest: path, size in bytes, sha256
    lines = []
    for name in files:
        path = os.path.join(options.root, name)
        lines.append(f"{name} {os.path.getsize(path)} {sha256(path)}")
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"PASS {len(files)} views, manifest {manifest}")


if __name__ == "__main__":
    main()
