#!/usr/bin/env python3
"""Turn each sg13g2_slgcp_1 of a flattened Yosys JSON netlist into clock enables."""

import json
import sys

ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe",
           "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe"}


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        netlist = json.load(handle)
    module = netlist["modules"]["mutant_miter"]
    cells = module["cells"]

    # Gated clock bit to (root clock, enable)
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] != "sg13g2_slgcp_1":
            continue
        connections = cell["connections"]
        if connections["SCE"] != ["0"]:
            sys.exit(f"{cell_name}: test enable is not tied low")
        gates[connections["GCLK"][0]] = (connections["CLK"], connections["GATE"])
        del cells[cell_name]

    # A flop behind a gate loads only when the gate's enable was high. The
    # latch in the cell holds the enable through the high phase, so the
    # enable seen at the rising edge is the one the flop gets.
    moved = 0
    for cell_name, cell in cells.items():
        kind = cell["type"]
        if kind not in ENABLED:
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gates:
            continue
        root, enable = gates[clock]
        if root[0] in gates:
            sys.exit(f"{cell_name}: gate behind another gate")
        cell["connections"]["CLK"] = root
        if kind == ENABLED[kind]:
            sys.exit(f"{cell_name}: flop with its own enable behind a gate")
        cell["type"] = ENABLED[kind]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["connections"]["EN"] = enable
        cell.setdefault("port_directions", {})["EN"] = "input"
        moved += 1

    for cell_name, cell in cells.items():
        clock = cell["connections"].get("CLK", [None])[0]
        if clock in gates:
            sys.exit(f"{cell_name}: {cell['type']} on a gated clock was not converted")

    with open(target, "w") as handle:
        json.dump(netlist, handle)
    print(f"{len(gates)} clock gates, {moved} flops moved to clock enables")


if __name__ == "__main__":
    main()
