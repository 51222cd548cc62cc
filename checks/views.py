#!/usr/bin/env python3
"""The hand-off views agree with each other and with the layout."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DESIGN = "pahrump_demod"
MODES = ("func", "shift")

sys.path.insert(0, str(ROOT / "flow"))
import pin_order  # noqa: E402

# Signal pins may only be drawn on these layers
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}

# Inputs without setup and hold arcs in the functional timing models
# Scan controls are held by case analysis in the functional mode. The resets
# are asserted asynchronously and released through their synchronizers, so the
# model gives their release a setup arc and no hold arc.
NO_ARCS = {"scan_en", "scan_mode"}
NO_HOLD = {"core_rst_n", "ring_rst_n"}

# Layers from the bottom up, for the partial antenna areas
STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2")

# Timing models that a release may add to the slow and fast functional ones
EXTRA_MODELS = ("typ", "shift_slow", "shift_fast")
SCAN_PORTS = {"scan_in", "scan_out"}

TOLERANCE_UM = 0.005


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            rect_match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match:
                shapes.append((layer, tuple(float(value) for value in rect_match.groups())))
        partial = [(match.group(1), float(match.group(2)), match.group(3))
                   for match in re.finditer(r"ANTENNAPARTIAL(METAL|CUT)AREA ([\d.]+) LAYER (\S+) ;", body)]
        gate = re.search(r"ANTENNAGATEAREA ([\d.]+)", body)
        diff = re.search(r"ANTENNADIFFAREA ([\d.]+)", body)
        pins[match.group(1)] = {
            "gate_area": float(gate.group(1)) if gate else 0.0,
            "diff_area": float(diff.group(1)) if diff else 0.0,
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes,
            "partial": partial,
        }
    return {
        "name": macro.group(1) if macro else None,
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
    }


def liberty_groups(text):
    """Top-level groups of the cell as (kind, name, body), found by brace depth."""
    groups = []
    for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        groups.append((match.group(1), match.group(2), text[match.end():position - 1], match.start()))
    return groups


def read_liberty(path):
    text = path.read_text()
    library = re.search(r'^\s*library\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    cell = re.search(r'\bcell\s*\(\s*"?([^")]+)"?\s*\)', text)
    area = re.search(r"\barea\s*:\s*([\d.]+)", text)
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        bit_from = re.search(r"bit_from\s*:\s*(\d+)", body)
        bit_to = re.search(r"bit_to\s*:\s*(\d+)", body)
        types[match.group(1)] = (int(bit_from.group(1)), int(bit_to.group(1)))
    pins = {}
    buses = []
    for kind, name, body, start in liberty_groups(text):
        if kind == "bus":
            bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', body)
            direction = re.search(r"direction\s*:\s*(\w+)", body)
            buses.append((name, types.get(bus_type.group(1) if bus_type else name), start, len(body),
                          direction.group(1) if direction else None))
            continue
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            depth = 1
            position = timing.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(body[position], 0)
                position += 1
            arc = body[timing.end():position - 1]
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', arc)
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", arc)
            tables = {}
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{(.*?)\}",
                                     arc, re.S):
                values = re.search(r'values\s*\(\s*"([^"]*)"', table.group(2))
                if values:
                    tables[table.group(1)] = [float(value) for value in values.group(1).split(",")]
            arcs.append((related.group(1) if related else None, timing_type.group(1) if timing_type else None, tables))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "clock": bool(re.search(r"\bclock\s*:\s*true", body)), "arcs": arcs, "start": start}
    # A bus's bits inherit its direction
    for name, (bit_from, bit_to), start, length, direction in [bus for bus in buses if bus[1]]:
        for bit in bits(name, bit_from, bit_to):
            if bit in pins and pins[bit]["direction"] is None:
                pins[bit]["direction"] = direction
    return {"name": cell.group(1) if cell else None, "area": float(area.group(1)) if area else None,
            "pins": pins, "library": library.group(1) if library else None}


def read_verilog_ports(path):
    ports = {}
    name = None
    with open(path) as netlist:
        for line in netlist:
            module = re.match(r"\s*module\s+(\w+)", line)
            if module:
                name = module.group(1)
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if declaration:
                direction, msb, lsb, port = declaration.groups()
                for bit in bits(port, int(msb) if msb else None, int(lsb) if lsb else None):
                    ports[bit] = direction
            elif re.match(r"\s*(wire|\w+\s+\w+\s*\()", line) and ports:
                break
    return name, ports


def read_spef_ports(path):
    names = {}
    ports = {}
    design = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                break
            elif section == "map" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "ports" and line.strip():
                fields = line.split()
                port = names.get(fields[0], fields[0]).replace("\\", "")
                ports[port] = {"I": "input", "O": "output", "B": "inout"}.get(fields[1], fields[1])
    return design, ports


def tcl_commands(text, line=1):
    """Commands of a Tcl script as (line, words), each word as written."""
    commands = []
    words = []
    word = ""
    start = line
    position = 0
    braces = 0
    brackets = 0
    quoted = False
    comment = False
    while position < len(text):
        char = text[position]
        if comment:
            if char == "\n":
                comment = False
                line += 1
            position += 1
            continue
        if char == "\\" and position + 1 < len(text):
            if text[position + 1] == "\n":
                line += 1
                if braces or brackets or quoted:
                    word += char + "\n"
                elif word:
                    words.append(word)
                    word = ""
            else:
                word += text[position:position + 2]
            position += 2
            continue
        if char == "\n":
            line += 1
        if braces:
            braces += {"{": 1, "}": -1}.get(char, 0)
            word += char
        elif brackets:
            brackets += {"[": 1, "]": -1}.get(char, 0)
            word += char
        elif quoted:
            quoted = char != '"'
            word += char
            if char == "[":
                brackets = 1
        elif char == "#" and not words and not word:
            comment = True
        elif char in "\n;":
            if word:
                words.append(word)
                word = ""
            if words:
                commands.append((start, words))
                words = []
        elif char in " \t\r":
            if word:
                words.append(word)
                word = ""
        else:
            if not words and not word:
                start = line
            if char == "{":
                braces = 1
            elif char == "[":
                brackets = 1
            elif char == '"':
                quoted = True
            word += char
        position += 1
    if word:
        words.append(word)
    if words:
        commands.append((start, words))
    return commands


def bracketed(word):
    """Scripts of the commands substituted in a word, outside its braces."""
    scripts = []
    depth = 0
    braces = 0
    begin = None
    for index, char in enumerate(word):
        if braces:
            braces += {"{": 1, "}": -1}.get(char, 0)
        elif char == "{" and depth == 0:
            braces = 1
        elif char == "[":
            depth += 1
            if depth == 1:
                begin = index + 1
        elif char == "]" and depth:
            depth -= 1
            if depth == 0:
                scripts.append(word[begin:index])
    return scripts


def unbraced(word):
    """The parts of a word that Tcl substitutes, that is outside braces."""
    out = []
    braces = 0
    for char in word:
        if char == "{":
            braces += 1
        elif char == "}" and braces:
            braces -= 1
        elif not braces:
            out.append(char)
    return "".join(out)


# Commands that reach another file or the session that reads the SDC
FILE_COMMANDS = {"source", "include", "open", "exec", "load", "package", "glob"}
SESSION_COMMANDS = {"file", "info", "cd", "pwd", "namespace", "interp", "uplevel", "eval", "array", "dict"}
SDC_COMMAND = re.compile(r"(set_\w+|get_\w+|all_\w+|create_\w+|current_\w+|remove_\w+|group_path|reset_path|list)")


# Absolute paths, and relative ones that climb out with ..
# The slash comes first in the pattern so that the SPEF files scan quickly.
OUTSIDE_PATH = re.compile(r"(?P<absolute>/(?<![\w\])$*/\\:.-]/)[\w.~+-])|\.\./|/\.\.")
DELIMITERS = set(" \t\r\n\"'{}()[];,")


def outside_paths(text):
    """(position, path) of each path outside the views folder in a text."""
    found = []
    end = 0
    for match in OUTSIDE_PATH.finditer(text):
        if match.start() < end:
            continue
        start = match.start()
        if not match.group("absolute"):
            while start > 0 and text[start - 1] not in DELIMITERS:
                start -= 1
        end = match.end()
        while end < len(text) and text[end] not in DELIMITERS:
            end += 1
        path = text[start:end]
        if match.group("absolute") or re.search(r"(^|/)\.\.(/|$)", path):
            found.append((start, path))
    return found


def sdc_problems(path):
    """Ways in which a hand-off SDC fails to stand alone."""
    problems = []

    def walk(script, line):
        for start, words in tcl_commands(script, line):
            command = unbraced(words[0])
            if command in FILE_COMMANDS or re.match(r"(read|write)_", command):
                problems.append(f"{path.name} line {start}: {command} reads another file, "
                                f"so the view does not stand alone")
            elif command in SESSION_COMMANDS:
                problems.append(f"{path.name} line {start}: {command} looks at the files or the session, "
                                f"so the view does not stand alone")
            elif not SDC_COMMAND.fullmatch(command):
                problems.append(f"{path.name} line {start}: {command} is not an SDC command")
            for word in words:
                plain = unbraced(word)
                if "$" in plain:
                    problems.append(f"{path.name} line {start}: {word} holds a variable that is not resolved")
                for _, outside in outside_paths(word):
                    problems.append(f"{path.name} line {start}: names {outside}, outside the views folder")
                for inner in bracketed(word):
                    walk(inner, start)

    walk(path.read_text(), 1)
    return list(dict.fromkeys(problems))


def text_view_problems(path):
    """Includes and outside paths in a Liberty, LEF, Verilog or SPEF view."""
    problems = []
    text = path.read_text(errors="replace")
    for match in re.finditer(r"^\s*(include_file\s*\(.*|`include\b.*|INCLUDE\b.*)$|\$readmem\w*\s*\(.*$", text, re.M):
        number = text.count("\n", 0, match.start()) + 1
        problems.append(f"{path.name} line {number}: {match.group(0).strip()[:60]} reads another file, "
                        f"so the view does not stand alone")
    for position, outside in outside_paths(text):
        number = text.count("\n", 0, position) + 1
        problems.append(f"{path.name} line {number}: names {outside}, outside the views folder")
    return problems


def sdc_ports(path):
    """Port names that an SDC gives to get_ports, wildcards aside."""
    names = set()
    for match in re.finditer(r"get_ports\s+(\{[^}]*\}|\S+)", path.read_text()):
        for name in match.group(1).strip("{}").split():
            if not any(char in name for char in "*?"):
                names.add(name.strip('"\\'))
    return names


def gds_bbox(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(DESIGN)
    if cell is None:
        return None
    box = cell.dbbox()
    return (box.left, box.bottom, box.right, box.top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="?", default=str(ROOT / "build/views"))
    parser.add_argument("--doc", default=str(ROOT / "doc"), help="the documents, with pin_order.rst")
    parser.add_argument("--models", nargs="*", default=[], choices=EXTRA_MODELS,
                        help="further timing models that the release must have")
    parser.add_argument("--partial-antenna", action="store_true",
                        help="every signal pin must give its partial antenna areas")
    args = parser.parse_args()
    views = Path(args.views)
    doc = Path(args.doc)
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)
        return condition

    files = {
        "lef": views / f"{DESIGN}.lef",
        "gds": views / f"{DESIGN}.gds",
        "netlist": views / f"{DESIGN}.v",
        "slow": views / f"{DESIGN}_slow.lib",
        "fast": views / f"{DESIGN}_fast.lib",
        "slow_spef": views / f"{DESIGN}_slow.spef",
        "fast_spef": views / f"{DESIGN}_fast.spef",
        "func_sdc": views / f"{DESIGN}.func.sdc",
        "shift_sdc": views / f"{DESIGN}.shift.sdc",
    }
    missing = [str(path) for path in files.values() if not path.is_file()]
    if missing:
        print("views: FAIL, missing " + ", ".join(missing))
        return 1

    # Names and ports
    lef = read_lef(files["lef"])
    module, netlist_ports = read_verilog_ports(files["netlist"])
    liberty = {corner: read_liberty(files[corner]) for corner in ("slow", "fast")}
    spef = {corner: read_spef_ports(files[f"{corner}_spef"]) for corner in ("slow", "fast")}
    check(lef["name"] == DESIGN, f"LEF macro is {lef['name']}")
    check(module == DESIGN, f"netlist module is {module}")
    for corner in ("slow", "fast"):
        check(liberty[corner]["name"] == DESIGN, f"{corner} Liberty cell is {liberty[corner]['name']}")
        check(spef[corner][0] == DESIGN, f"{corner} SPEF design is {spef[corner][0]}")

    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check(len(netlist_ports) > 0, "netlist has no ports")
    check(set(signal_pins) == set(netlist_ports),
          f"LEF and netlist ports differ: {sorted(set(signal_pins) ^ set(netlist_ports))[:8]}")
    for name, direction in netlist_ports.items():
        if name in signal_pins:
            check(signal_pins[name]["direction"] == direction,
                  f"{name} is {signal_pins[name]['direction']} in the LEF and {direction} in the netlist")
    for corner in ("slow", "fast"):
        pins = {name: pin for name, pin in liberty[corner]["pins"].items() if name not in supply_pins}
        check(set(pins) == set(netlist_ports),
              f"{corner} Liberty and netlist ports differ: {sorted(set(pins) ^ set(netlist_ports))[:8]}")
        for name, pin in pins.items():
            if name in netlist_ports:
                check(pin["direction"] == netlist_ports[name],
                      f"{name} is {pin['direction']} in the {corner} Liberty and {netlist_ports[name]} in the netlist")
        spef_ports = spef[corner][1]
        check(set(spef_ports) == set(netlist_ports),
              f"{corner} SPEF and netlist ports differ: {sorted(set(spef_ports) ^ set(netlist_ports))[:8]}")
    check({"VDD", "VSS"} <= set(supply_pins), f"LEF supply pins are {sorted(supply_pins)}")

    # Outline
    width, height = lef["size"]
    box = gds_bbox(files["gds"])
    if check(box is not None, f"GDS has no cell {DESIGN}"):
        check(abs(box[0]) < TOLERANCE_UM and abs(box[1]) < TOLERANCE_UM
              and abs(box[2] - width) < TOLERANCE_UM and abs(box[3] - height) < TOLERANCE_UM,
              f"GDS extent {box} differs from the LEF size {width} x {height}")
    for corner in ("slow", "fast"):
        area = liberty[corner]["area"]
        check(area is not None and abs(area - width * height) < 1.0,
              f"{corner} Liberty area {area} differs from the LEF outline {width * height:.0f} um2")

    # Signal pins on the edge
    for name, pin in signal_pins.items():
        check(len(pin["shapes"]) > 0, f"{name} has no shape")
        for layer, (left, bottom, right, top) in pin["shapes"]:
            check(layer in PIN_LAYERS, f"{name} is drawn on {layer}")
            on_edge = (abs(left) < TOLERANCE_UM or abs(bottom) < TOLERANCE_UM
                       or abs(right - width) < TOLERANCE_UM or abs(top - height) < TOLERANCE_UM)
            check(on_edge, f"{name} at ({left}, {bottom}) does not touch the outline")

    # Antenna areas, for the top level's antenna check across our edge
    for name, pin in signal_pins.items():
        if pin["direction"] == "input":
            check(pin["gate_area"] > 0, f"input {name} has no ANTENNAGATEAREA in the LEF")
        elif pin["direction"] == "output":
            check(pin["diff_area"] > 0, f"output {name} has no ANTENNADIFFAREA in the LEF")

    # Partial antenna areas
    # Inside the block only metal at or above the pin's own layer reaches the
    # top level's wire while that is etched, so nothing lower may be given.
    partial_pins = 0
    for name, pin in signal_pins.items():
        if not pin["partial"]:
            check(not args.partial_antenna, f"{name} has no partial antenna area in the LEF")
            continue
        partial_pins += 1
        lowest = min(STACK.index(layer) for layer, _ in pin["shapes"] if layer in STACK)
        for kind, area, layer in pin["partial"]:
            if check(layer in STACK and STACK.index(layer) % 2 == (0 if kind == "METAL" else 1),
                     f"{name} gives a partial {kind.lower()} area on {layer}"):
                check(STACK.index(layer) >= lowest and area > 0,
                      f"{name} gives a partial {kind.lower()} area of {area} on {layer}, below its pin or empty")
        check(any(layer == STACK[lowest] for kind, _, layer in pin["partial"]),
              f"{name} gives no partial metal area on its pin layer {STACK[lowest]}")

    # Timing arcs
    for corner in ("slow", "fast"):
        for name, pin in liberty[corner]["pins"].items():
            if name in supply_pins:
                continue
            types = {arc[1] for arc in pin["arcs"]}
            base = name.split("[")[0]
            if pin["clock"]:
                check({"min_clock_tree_path", "max_clock_tree_path"} <= types,
                      f"clock {name} has no insertion delay in the {corner} model")
            elif pin["direction"] == "output":
                check("rising_edge" in types, f"output {name} has no clock-to-output arc in the {corner} model")
            elif base not in NO_ARCS:
                check("setup_rising" in types, f"input {name} has no setup arc in the {corner} model")
                if base not in NO_HOLD:
                    check("hold_rising" in types, f"input {name} has no hold arc in the {corner} model")

    # Corners
    # Each corner is written in a session of its own, because with several
    # corners loaded the fast model gets the slow clock-to-output.
    compared = 0
    for name, pin in liberty["slow"]["pins"].items():
        fast_pin = liberty["fast"]["pins"].get(name)
        if fast_pin is None:
            continue
        fast_arcs = {(arc[0], arc[1]): arc[2] for arc in fast_pin["arcs"]}
        for related, timing_type, tables in pin["arcs"]:
            if timing_type not in ("rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            fast_tables = fast_arcs.get((related, timing_type), {})
            for table in ("cell_rise", "cell_fall"):
                if table not in tables or table not in fast_tables:
                    continue
                compared += 1
                slow_value = max(tables[table])
                fast_value = max(fast_tables[table])
                check(fast_value < slow_value,
                      f"fast view is not faster: {name} {timing_type} {table} {fast_value} ns against {slow_value} ns slow")
    check(compared > 0, "no delay arc was compared between the corners")

    # Every view stands alone
    # The chip reads the views without this checkout, so no view may read
    # another file or name a path outside the views folder. The mode SDCs
    # must be written with every value resolved.
    stand_alone = 0
    for path in sorted(views.iterdir()):
        if path.suffix == ".sdc":
            problems = sdc_problems(path)
        elif path.suffix in (".lib", ".lef", ".v", ".spef"):
            problems = text_view_problems(path)
        else:
            continue
        stand_alone += 1
        for problem in problems:
            check(False, problem)
    for mode in MODES:
        unknown = sdc_ports(files[f"{mode}_sdc"]) - set(netlist_ports)
        check(not unknown, f"{mode} SDC names ports that the netlist lacks: {sorted(unknown)[:8]}")

    # Pin order in the integration notes
    pin_doc = doc / "pin_order.rst"
    try:
        expected = pin_order.render(files["lef"].read_text()).splitlines()
    except ValueError as error:
        expected = None
        check(False, f"no pin order from the LEF: {error}")
    if expected is not None and check(pin_doc.is_file(), f"{pin_doc} is missing"):
        written = pin_doc.read_text().splitlines()
        number = next((number for number, (line, wanted) in enumerate(zip(written, expected), 1) if line != wanted),
                      None)
        if number is None and len(written) != len(expected):
            number = min(len(written), len(expected)) + 1
        if number is not None:
            line = written[number - 1] if number <= len(written) else "(end of file)"
            check(False, f"{pin_doc} differs from the LEF at line {number}: {line.strip()!r}; "
                         f"python3 flow/pin_order.py rewrites it")

    # Further timing models
    # Each one present gets the checks of the functional models. A typical
    # delay must lie between the slow and fast ones, and a shift model must
    # time every scan port against the clock that the functional model gives
    # it.
    extra = {}
    for name in EXTRA_MODELS:
        path = views / f"{DESIGN}_{name}.lib"
        if path.is_file():
            extra[name] = read_liberty(path)
        else:
            check(name not in args.models, f"{path} is missing")
    for name, model in extra.items():
        mode, corner = ("shift", name.split("_", 1)[1]) if name.startswith("shift_") else ("func", name)
        check(model["library"] == f"{DESIGN}_{name}", f"{name} Liberty library is {model['library']}")
        check(model["name"] == DESIGN, f"{name} Liberty cell is {model['name']}")
        pins = {pin_name: pin for pin_name, pin in model["pins"].items() if pin_name not in supply_pins}
        check(set(pins) == set(netlist_ports),
              f"{name} Liberty and netlist ports differ: {sorted(set(pins) ^ set(netlist_ports))[:8]}")
        for pin_name, pin in pins.items():
            if pin_name in netlist_ports:
                check(pin["direction"] == netlist_ports[pin_name],
                      f"{pin_name} is {pin['direction']} in the {name} Liberty "
                      f"and {netlist_ports[pin_name]} in the netlist")
        check(model["area"] is not None and abs(model["area"] - width * height) < 1.0,
              f"{name} Liberty area {model['area']} differs from the LEF outline {width * height:.0f} um2")
        clocks = {pin_name for pin_name, pin in liberty["slow"]["pins"].items() if pin["clock"]}
        for clock in sorted(clocks):
            types = {arc[1] for arc in pins.get(clock, {"arcs": []})["arcs"]}
            check({"min_clock_tree_path", "max_clock_tree_path"} <= types,
                  f"clock {clock} has no insertion delay in the {name} model")
        if mode == "func":
            for pin_name, pin in pins.items():
                types = {arc[1] for arc in pin["arcs"]}
                base = pin_name.split("[")[0]
                if pin["clock"]:
                    continue
                if pin["direction"] == "output":
                    check("rising_edge" in types, f"output {pin_name} has no clock-to-output arc in the {name} model")
                elif base not in NO_ARCS:
                    check("setup_rising" in types, f"input {pin_name} has no setup arc in the {name} model")
                    if base not in NO_HOLD:
                        check("hold_rising" in types, f"input {pin_name} has no hold arc in the {name} model")
            continue
        functional = liberty[corner]["pins"]
        timed = set()
        for pin_name, pin in pins.items():
            if pin_name.split("[")[0] not in SCAN_PORTS:
                continue
            wanted = ({"rising_edge"} if pin["direction"] == "output" else {"setup_rising", "hold_rising"})
            clock = {arc[0] for arc in functional.get(pin_name, {"arcs": []})["arcs"] if arc[1] in wanted}
            found = {arc[0] for arc in pin["arcs"] if arc[1] in wanted}
            for kind in sorted(wanted):
                related = {arc[0] for arc in pin["arcs"] if arc[1] == kind}
                check(related and related <= clock,
                      f"{pin_name} has no {kind} arc from {'/'.join(sorted(clock)) or 'a clock'} in the {name} model")
            timed |= found
        check(clocks <= timed, f"{name} model times no scan port against {sorted(clocks - timed)}")

    # Corners of the further models
    # Typical delays lie strictly between the slow and fast ones, and the fast
    # shift model is faster than the slow one.
    between = 0
    orders = []
    if "typ" in extra:
        orders.append(("typ", extra["typ"], liberty["slow"], liberty["fast"]))
    if {"shift_slow", "shift_fast"} <= set(extra):
        orders.append(("shift", extra["shift_slow"], extra["shift_slow"], extra["shift_fast"]))
    for name, model, slow, fast in orders:
        for pin_name, pin in model["pins"].items():
            slow_arcs = {(arc[0], arc[1]): arc[2] for arc in slow["pins"].get(pin_name, {"arcs": []})["arcs"]}
            fast_arcs = {(arc[0], arc[1]): arc[2] for arc in fast["pins"].get(pin_name, {"arcs": []})["arcs"]}
            for related, timing_type, tables in pin["arcs"]:
                if timing_type not in ("rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
                    continue
                for table in ("cell_rise", "cell_fall"):
                    slow_table = slow_arcs.get((related, timing_type), {}).get(table)
                    fast_table = fast_arcs.get((related, timing_type), {}).get(table)
                    if table not in tables or not slow_table or not fast_table:
                        continue
                    between += 1
                    if name == "typ":
                        check(len(tables[table]) == len(slow_table) == len(fast_table)
                              and all(fast_value < value < slow_value
                                      for value, slow_value, fast_value in zip(tables[table], slow_table, fast_table)),
                              f"typical view is not between the corners: {pin_name} {timing_type} {table} "
                              f"{max(tables[table])} ns against {max(fast_table)} fast and {max(slow_table)} slow")
                    else:
                        check(max(fast_table) < max(slow_table),
                              f"fast shift view is not faster: {pin_name} {timing_type} {table} "
                              f"{max(fast_table)} ns against {max(slow_table)} ns slow")
    if extra:
        check(between > 0, "no delay arc of the further models was compared between the corners")
    typ_spef = views / f"{DESIGN}_typ.spef"
    if typ_spef.is_file():
        design_name, spef_ports = read_spef_ports(typ_spef)
        check(design_name == DESIGN, f"typ SPEF design is {design_name}")
        check(set(spef_ports) == set(netlist_ports),
              f"typ SPEF and netlist ports differ: {sorted(set(spef_ports) ^ set(netlist_ports))[:8]}")

    ports = len(netlist_ports)
    if failures:
        for message in failures[:40]:
            print("  " + message)
        if len(failures) > 40:
            print(f"  and {len(failures) - 40} more")
        print(f"views: FAIL, {len(failures)} problems in {ports} ports")
        return 1
    print(f"views: PASS, {ports} ports agree in LEF, netlist, both Liberty models and both SPEF files; "
          f"outline {width} x {height} um in LEF, GDS and Liberty; {compared} delay tables faster at the fast corner; "
          f"{stand_alone} views read no other file; pin order in {pin_doc.name} as the LEF gives it"
          + (f"; further models {', '.join(extra)} agree, {between} of their delay tables in corner order"
             if extra else "")
          + (f"; partial antenna areas on {partial_pins} pins" if partial_pins else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
