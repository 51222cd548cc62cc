#!/usr/bin/env python3
"""A release's functional timing models and supply pins against an earlier release's."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

DESIGN = "pahrump_demod"
CORNERS = ("slow", "fast")
SUPPLY_PINS = ("VDD", "VSS")

# The chip balances its tree to the insertion delays, so they count in both
# directions.
INSERTION = {"min_clock_tree_path", "max_clock_tree_path"}
DELAY = {"rising_edge", "falling_edge", "combinational"}

# Output arcs are compared up to ten times the specification's port load of
# 10 fF. The models' tables reach 2.4 pF, where only the size of the output
# buffer shows and no chip wire comes near.
LOAD_MAX_PF = 0.1

# An input pin may load the chip's driver this much more than in the
# reference, half the specification's port load
CAPACITANCE_TOLERANCE_PF = 0.005


class Unreadable(Exception):
    pass


def group_body(text, start):
    """Text between the brace at start and its match."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise Unreadable("unbalanced braces")


def numbers(text):
    try:
        return [float(value) for row in re.findall(r'"([^"]*)"', text) for value in row.split(",") if value.strip()]
    except ValueError as error:
        raise Unreadable(f"bad number: {error}") from None


def read_model(path):
    """{(pin, related pin, timing type, table): (index, values)} of one cell's Liberty."""
    if not path.is_file():
        raise Unreadable("missing")
    text = path.read_text(errors="replace")
    cell = re.search(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)
    if not cell:
        raise Unreadable("no cell group")
    if cell.group(1) != DESIGN:
        raise Unreadable(f"cell is {cell.group(1)}, not {DESIGN}")
    body = group_body(text, cell.end() - 1)
    pins = {}
    tables = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
        name = pin.group(1)
        if name in SUPPLY_PINS:
            continue
        pin_body = group_body(body, pin.end() - 1)
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        pins[name] = direction.group(1) if direction else None
        capacitance = re.search(r"(?<!_)\bcapacitance\s*:\s*([-\d.eE+]+)", pin_body)
        if capacitance:
            tables[(name, "", "pin", "capacitance")] = ([], [float(capacitance.group(1))])
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
            arc = group_body(pin_body, timing.end() - 1)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', arc)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not kind:
                raise Unreadable(f"{name} has an arc without timing_type")
            for table in re.finditer(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{", arc):
                table_body = group_body(arc, table.end() - 1)
                index = re.search(r"index_1\s*\(([^)]*)\)", table_body)
                values = re.search(r"values\s*\(([^)]*)\)", table_body)
                if not values:
                    raise Unreadable(f"{name} {kind.group(1)} {table.group(1)} has no values")
                index = numbers(index.group(1)) if index else []
                values = numbers(values.group(1))
                if not values or (index and len(index) != len(values)):
                    raise Unreadable(f"{name} {kind.group(1)} {table.group(1)} has {len(values)} values "
                                     f"for {len(index)} loads")
                key = (name, related.group(1) if related else "", kind.group(1), table.group(1))
                tables[key] = (index, values)
    if not pins:
        raise Unreadable("no pins")
    return pins, tables


def at(table, load):
    """A one-dimensional table at a load, linear between and beyond its points, as Liberty reads it."""
    index, values = table
    if len(values) == 1:
        return values[0]
    below = max([number for number in range(len(index) - 1) if index[number] <= load] or [0])
    below = min(below, len(index) - 2)
    x0, x1 = index[below], index[below + 1]
    y0, y1 = values[below], values[below + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def worsening(corner, kind, reference, candidate):
    """How much worse the candidate is at its worst point, and that point's figures.

    Delays and constraints are in ns and capacitance in pF. A delay table is
    read at its loads up to LOAD_MAX_PF and at LOAD_MAX_PF itself.
    """
    if reference[0]:
        loads = [load for load in reference[0] if load <= LOAD_MAX_PF]
        if reference[0][-1] > LOAD_MAX_PF:
            loads.append(LOAD_MAX_PF)
    else:
        loads = [None]
    points = []
    for load in loads:
        old = at(reference, load) if load is not None else reference[1][0]
        new = at(candidate, load) if load is not None else candidate[1][0]
        if kind in INSERTION:
            points.append((abs(new - old), old, new, load))
        elif kind in DELAY and corner == "fast":
            points.append((old - new, old, new, load))
        else:
            points.append((new - old, old, new, load))
    return max(points)


def describe(key):
    pin, related, kind, table = key
    return f"{pin} {kind} {table}" + (f" from {related}" if related else "")


def compare_models(reference, candidate, tolerance, failures, rows):
    checked = 0
    for corner in CORNERS:
        sides = {}
        for label, folder in (("reference", reference), ("candidate", candidate)):
            path = folder / f"{DESIGN}_{corner}.lib"
            try:
                sides[label] = read_model(path)
            except Unreadable as error:
                failures.append(f"{path}: cannot be read ({error})")
        if len(sides) < 2:
            continue
        (old_pins, old_tables), (new_pins, new_tables) = sides["reference"], sides["candidate"]
        for pin in sorted(old_pins.keys() - new_pins.keys()):
            failures.append(f"{corner}: pin {pin} is missing from the candidate")
        for pin in sorted(new_pins.keys() - old_pins.keys()):
            failures.append(f"{corner}: pin {pin} is new in the candidate")
        for pin in sorted(old_pins.keys() & new_pins.keys()):
            if old_pins[pin] != new_pins[pin]:
                failures.append(f"{corner}: {pin} was {old_pins[pin]} and is {new_pins[pin]}")
        for key in sorted(old_tables.keys() - new_tables.keys()):
            failures.append(f"{corner}: {describe(key)} is missing from the candidate")
        for key in sorted(new_tables.keys() - old_tables.keys()):
            failures.append(f"{corner}: {describe(key)} is new in the candidate")
        for key in sorted(old_tables.keys() & new_tables.keys()):
            kind = key[2]
            change, old, new, load = worsening(corner, kind, old_tables[key], new_tables[key])
            checked += 1
            rows.append((corner, key, change, old, new, load))
            if kind == "pin":
                if change > CAPACITANCE_TOLERANCE_PF:
                    failures.append(f"{corner}: {key[0]} loads its driver {change * 1000:.1f} fF more: "
                                    f"{old * 1000:.1f} fF in the reference, {new * 1000:.1f} fF in the candidate")
                continue
            if change <= tolerance:
                continue
            where = f" at {load:g} pF" if load is not None else ""
            verb = "moved by" if kind in INSERTION else "worse by"
            failures.append(f"{corner}: {describe(key)} {verb} {change:.3f} ns{where}: "
                            f"{old:.3f} ns in the reference, {new:.3f} ns in the candidate")
    return checked


def read_supply_pins(path):
    """{pin: (use, sorted shapes)} of the LEF's supply pins, each shape as written."""
    if not path.is_file():
        raise Unreadable("missing")
    text = path.read_text(errors="replace")
    if not re.search(rf"^MACRO {DESIGN}\s*$", text, re.M):
        raise Unreadable(f"no MACRO {DESIGN}")
    pins = {}
    for name in SUPPLY_PINS:
        match = re.search(rf"^  PIN {name}\n(.*?)^  END {name}$", text, re.M | re.S)
        if not match:
            raise Unreadable(f"no PIN {name}")
        use = re.search(r"USE (\w+)", match.group(1))
        shapes = []
        layer = None
        for line in match.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            try:
                if words[:1] in (["RECT"], ["POLYGON"]):
                    shapes.append((layer, words[0], tuple(round(float(value), 3) for value in words[1:])))
                elif words[:1] == ["VIA"]:
                    shapes.append((words[-1], "VIA", tuple(round(float(value), 3) for value in words[1:3])))
            except ValueError:
                raise Unreadable(f"{name}: {line.strip()}") from None
        if not shapes:
            raise Unreadable(f"PIN {name} has no shape")
        pins[name] = (use.group(1) if use else None, sorted(shapes))
    return pins


def compare_supply_pins(reference, candidate, failures):
    sides = {}
    for label, folder in (("reference", reference), ("candidate", candidate)):
        path = folder / f"{DESIGN}.lef"
        try:
            sides[label] = read_supply_pins(path)
        except Unreadable as error:
            failures.append(f"{path}: cannot be read ({error})")
    if len(sides) < 2:
        return 0
    shapes = 0
    for name in SUPPLY_PINS:
        (old_use, old_shapes), (new_use, new_shapes) = sides["reference"][name], sides["candidate"][name]
        shapes += len(old_shapes)
        if old_use != new_use:
            failures.append(f"LEF {name} was USE {old_use} and is USE {new_use}")
        gone = sorted((Counter(old_shapes) - Counter(new_shapes)).elements())
        added = sorted((Counter(new_shapes) - Counter(old_shapes)).elements())
        for words, found in (("missing from the candidate", gone), ("new in the candidate", added)):
            for layer, kind, figures in found[:4]:
                where = " ".join(f"{value:g}" for value in figures)
                failures.append(f"LEF {name} {kind} on {layer} {where} is {words}")
            if len(found) > 4:
                failures.append(f"LEF {name}: and {len(found) - 4} more shapes {words}")
    return shapes


def write_fault(kind, candidate):
    """Damage the candidate's views in place, for the fault runs of sign-off."""
    if kind == "arc":
        path = candidate / f"{DESIGN}_slow.lib"
        text = path.read_text()
        pin = text.index('pin("m_axis_tvalid")')
        for table in ("cell_rise", "cell_fall"):
            start = text.index('values("', text.index(table, pin)) + len('values("')
            end = text.index('"', start)
            later = ",".join(f"{float(value) + 0.5:.5f}" for value in text[start:end].split(","))
            text = text[:start] + later + text[end:]
        path.write_text(text)
        print(f"{path}: m_axis_tvalid clock-to-output 0.500 ns later")
    else:
        path = candidate / f"{DESIGN}.lef"
        text = path.read_text()
        rect = re.compile(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;").search(text, text.index("  PIN VDD"))
        left, bottom, right, top = (float(value) for value in rect.groups())
        moved = f"RECT  {left + 1:g} {bottom:g} {right + 1:g} {top:g} ;"
        path.write_text(text[:rect.start()] + moved + text[rect.end():])
        print(f"{path}: VDD rectangle at x = {left:g} um moved 1 um east")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="views folder of the signed-off release")
    parser.add_argument("candidate", help="views folder of the new release")
    parser.add_argument("--tolerance", type=float, default=0.020, help="ns that an arc may worsen (default 0.020)")
    parser.add_argument("--rows", type=int, default=12, help="rows of the table of largest changes")
    parser.add_argument("--write-fault", choices=("arc", "supply"),
                        help="make the candidate worse in place (a later clock-to-output, a moved VDD strap) and stop")
    args = parser.parse_args()
    reference, candidate = Path(args.reference), Path(args.candidate)
    if args.write_fault:
        write_fault(args.write_fault, candidate)
        return 0
    failures = []
    rows = []

    arcs = compare_models(reference, candidate, args.tolerance, failures, rows)
    shapes = compare_supply_pins(reference, candidate, failures)

    # Largest changes, worse first, and every insertion delay
    timing = sorted((row for row in rows if row[1][2] not in INSERTION | {"pin"}), key=lambda row: -row[2])[:args.rows]
    insertion = sorted((row for row in rows if row[1][2] in INSERTION), key=lambda row: -abs(row[2]))
    if timing:
        print(f"{'corner':6}  {'pin':22} {'arc':34} {'reference':>9} {'candidate':>9} {'worse by':>8}")
        for corner, (pin, related, kind, table), change, old, new, load in timing + insertion:
            arc = f"{kind} {table}" + (f" @{load:g}" if load is not None else "")
            print(f"{corner:6}  {pin:22} {arc:34} {old:9.3f} {new:9.3f} {change:8.3f}")
        print(f"(ns; worse by is the candidate's change in the direction that costs the chip, for an "
              f"insertion delay its change either way; output arcs up to {LOAD_MAX_PF:g} pF)")

    if failures:
        for message in failures[:40]:
            print("  " + message)
        if len(failures) > 40:
            print(f"  and {len(failures) - 40} more")
        print(f"model compare: FAIL, {len(failures)} problems against {reference}")
        return 1
    print(f"model compare: PASS, {arcs} tables at both corners within {args.tolerance:.3f} ns of {reference}; "
          f"{shapes} supply pin shapes of VDD and VSS as in its LEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
