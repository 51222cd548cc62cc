"""Standard-cell power by group, unit and cell kind, from checks/power_breakdown.tcl's files."""

import csv
from collections import defaultdict

from gatesim import CheckError

UNITS = [
    ("u_frontend", "front end"),
    ("u_binavg", "bin averager"),
    ("u_diffrot", "differential and offset"),
    ("u_atan", "CORDIC"),
    ("u_unwrap", "unwrap"),
    ("lanes", "lanes"),
    ("u_ctrl", "control"),
    ("u_ring", "register ring"),
    ("top", "top"),
]

GROUPS = [
    ("clock_above", "clock network above the gates"),
    ("clock_gate", "clock gates"),
    ("clock_below", "clock network below the gates"),
    ("register_clock", "register clock pins"),
    ("register_data", "register internal and output switching"),
    ("logic", "combinational logic"),
    ("other", "fill and decap"),
]

KINDS = [
    ("register", "registers"),
    ("clock_gate", "clock gates"),
    ("clock_buffer", "clock buffers (tree, trunk, leaf, wire and skew)"),
    ("clock_load", "clock dummy loads"),
    ("clock_delay", "clock delay buffers"),
    ("repair", "repair buffers (placement, design, setup)"),
    ("hold", "hold cells"),
    ("tie_port", "tie and port cells"),
    ("antenna", "antenna diodes"),
    ("synthesized", "synthesized logic"),
    ("decap_fill", "fill and decap"),
]

KIND_OF = {
    "register": "register",
    "clock_gate": "clock_gate",
    "clock_tree": "clock_buffer",
    "clock_trunk": "clock_buffer",
    "clock_leaf": "clock_buffer",
    "clock_wire": "clock_buffer",
    "clock_skew": "clock_buffer",
    "clock_other": "clock_buffer",
    "clock_load": "clock_load",
    "clock_delay": "clock_delay",
    "place": "repair",
    "design": "repair",
    "setup": "repair",
    "hold": "hold",
    "tie": "tie_port",
    "port": "tie_port",
    "scan": "tie_port",
    "antenna": "antenna",
    "synthesized": "synthesized",
    "decap": "decap_fill",
    "fill": "decap_fill",
}


def read(path):
    """Power in mW by (group, unit) and by kind, with the cells' counts."""
    by_group = defaultdict(float)
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    macro = 0.0
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise CheckError(f"{path}: no instances")
    for row in rows:
        try:
            internal, switching, leakage, total = (float(row[key]) * 1e3 for key in
                                                   ("internal", "switching", "leakage", "total"))
        except ValueError:
            raise CheckError(f"{path}: unreadable power of {row['instance']}")
        group = row["group"]
        if group == "macro":
            macro += total
            continue
        if row["kind"] not in KIND_OF:
            raise CheckError(f"{path}: unknown kind {row['kind']} of {row['instance']}")
        kind = by_kind[KIND_OF[row["kind"]]]
        kind[0] += 1
        kind[1] += internal
        kind[2] += switching
        kind[3] += leakage
        kind[4] += total
        shares = {row["unit"]: 1.0}
        if row["sinks"]:
            counts = dict((unit, int(count)) for unit, count in
                          (item.split(":") for item in row["sinks"].split(";")))
            sinks = sum(counts.values())
            shares = {unit: count / sinks for unit, count in counts.items()}
        if group == "register":
            clock = float(row["clock_internal"]) * 1e3
            parts = [("register_clock", clock), ("register_data", total - clock)]
        else:
            parts = [(group, total)]
        for part, value in parts:
            for unit, share in shares.items():
                if unit not in dict(UNITS):
                    raise CheckError(f"{path}: unknown unit {unit} of {row['instance']}")
                by_group[part, unit] += value * share
    return by_group, by_kind, macro


def rule(widths):
    return "  ".join("=" * width for width in widths)


def table(header, rows, widths):
    lines = [rule(widths), "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                                     for index, (cell, width) in enumerate(zip(header, widths))), rule(widths)]
    for row in rows:
        if row is None:
            lines.append(rule(widths))
            continue
        lines.append("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule(widths))
    return lines


def group_table(by_group):
    units = [unit for unit, _ in UNITS if any(by_group.get((group, unit), 0.0) for group, _ in GROUPS)]
    header = ["group (mW)"] + [dict(UNITS)[unit] for unit in units] + ["total"]
    widths = [max(len(header[0]), max(len(label) for _, label in GROUPS), 5)]
    widths += [max(len(label), 7) for label in header[1:]]
    rows = []
    for group, label in GROUPS:
        values = [by_group.get((group, unit), 0.0) for unit in units]
        rows.append([label] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"])
    rows.append(None)
    totals = [sum(by_group.get((group, unit), 0.0) for group, _ in GROUPS) for unit in units]
    rows.append(["total"] + [f"{value:.3f}" for value in totals] + [f"{sum(totals):.3f}"])
    return table(header, rows, widths)


def kind_table(by_kind):
    header = ["cell kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]
    widths = [max(len(label) for _, label in KINDS)] + [max(len(label), 7) for label in header[1:]]
    rows = []
    for kind, label in KINDS:
        count, internal, switching, leakage, total = by_kind.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append([label, f"{count:,}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}", f"{total:.3f}"])
    rows.append(None)
    sums = [sum(values[index] for values in by_kind.values()) for index in range(5)]
    rows.append(["total", f"{sums[0]:,}", f"{sums[1]:.3f}", f"{sums[2]:.3f}", f"{sums[3]:.4f}", f"{sums[4]:.3f}"])
    return table(header, rows, widths)


def write(files, reported, target, title):
    """Tables of every run into target. reported is each run's standard-cell power from report_power, in mW."""
    lines = [title, ""]
    for test, path in files.items():
        by_group, by_kind, macro = read(path)
        cells = sum(by_group.values())
        if abs(cells - reported[test]) > max(0.001 * reported[test], 0.01):
            raise CheckError(f"{test}: instances add up to {cells:.3f} mW, report_power gives {reported[test]:.3f} mW")
        lines += [f"{test}: standard cells {cells:.3f} mW, SRAM macros {macro:.3f} mW apart", ""]
        lines += group_table(by_group) + [""]
        lines += kind_table(by_kind) + [""]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return lines
