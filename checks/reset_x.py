#!/usr/bin/env python3
"""Four-state reset simulation in Icarus, on the RTL and on a netlist from the flow."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

from gatesim import RESULTS, ROOT, CheckError, cell_models, netlist_from, run, sram_models

HERE = Path(__file__).resolve().parent
IDENTIFIER = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def instances(text):
    """Each instance as (master, name, connections, start, end)."""
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, flags=re.M | re.S):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(1), match.group(2).strip(), match.group(3), match.start(), match.end()


def pin_net(connections, pin):
    found = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections)
    return found.group(1).strip() if found else None


def register_behind(text, net):
    """The instance driving a net through buffers, as (master, name, connections, start, end)."""
    assigns = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r"assign\s+" + IDENTIFIER + r"\s*=\s*" + IDENTIFIER + r"\s*;", text))
    drivers = {}
    for instance in instances(text):
        for pin in ("Q", "X", "Y"):
            output = pin_net(instance[2], pin)
            if output:
                drivers[output] = instance
    for _ in range(16):
        net = assigns.get(net, net)
        if net not in drivers:
            return None
        instance = drivers[net]
        if not re.match(r"sg13g2_(buf|dlygate)", instance[0]):
            return instance
        net = pin_net(instance[2], "A")
    return None


def output_drivers(netlist):
    """Instance behind each scan_out bit."""
    text = netlist.read_text()
    drivers = {}
    for bit in range(9):
        instance = register_behind(text, f"scan_out[{bit}]")
        if instance:
            drivers[bit] = f"{instance[0]} {instance[1]}"
    return drivers


def unreset_output(netlist, target, port):
    """Netlist copy in which the register behind a port has no reset and reloads itself."""
    text = netlist.read_text()
    instance = register_behind(text, port)
    if instance is None or "RESET_B" not in instance[2]:
        raise CheckError(f"no register with a reset drives {port} in {netlist.name}")
    master, name, connections, start, end = instance
    output = pin_net(connections, "Q")
    statement = text[start:end]
    for pin, net in (("RESET_B", "1'b1"), ("D", output), ("SCD", output)):
        statement = re.sub(r"\." + pin + r"\s*\((\\\S+\s|[^()]*?)\)", lambda _: f".{pin}({net} )", statement, count=1)
    target.write_text(text[:start] + statement + text[end:])
    print(f"fault: {name} drives {port} with no reset, holding its own value")
    return target


def simulate(name, sources, work):
    image = work / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", "reset_x_tb",
               str(HERE / "reset_x_tb.v")] + [str(path) for path in sources]
    run(command, work, timeout=600)
    output = run(["vvp", "-n", str(image)], work, timeout=600)
    (work / f"{name}.log").write_text(output)
    return output


def judge(name, output, drivers):
    failures = []
    print(f"-- {name}")
    counts = re.findall(r"^unknown (\S+) (\d+)$", output, flags=re.M)
    for line in output.split("\n"):
        if line.startswith(("reset released", "samples", "unknown", "first unknown")):
            print(f"   {line}")
    if "RESET TIMEOUT" in output or not re.search(r"^RESET (CLEAN|UNKNOWN)$", output, flags=re.M):
        failures.append(f"{name}: the bench did not finish")
    if len(counts) != 12:
        failures.append(f"{name}: expected 12 output counts, read {len(counts)}")
    for signal, count in counts:
        if int(count) > 0:
            bit = re.match(r"scan_out\[(\d)\]", signal)
            behind = f" (driven by {drivers[int(bit.group(1))]})" if bit and int(bit.group(1)) in drivers else ""
            failures.append(f"{name}: {signal} unknown in {count} samples{behind}")
    assertions = re.findall(r"^(?:ERROR|FATAL)\b.*$", output, flags=re.M)
    if assertions:
        failures.append(f"{name}: {len(assertions)} assertion messages, first: {assertions[0]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=RESULTS / "6_final.v",
                        help="netlist from the flow, or a database to write it from")
    parser.add_argument("--skip-rtl", action="store_true", help="simulate the netlist alone")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/reset")
    parser.add_argument("--unreset", metavar="PORT",
                        help="take the reset off the register behind PORT in the netlist; the check must then fail")
    parser.add_argument("--write", type=Path, metavar="NETLIST",
                        help="with --unreset, write the netlist without that reset there and stop")
    args = parser.parse_args()
    if args.write and not args.unreset:
        parser.error("--write needs --unreset")

    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    failures = []
    try:
        for tool in ("iverilog", "vvp", "yosys"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        if args.write:
            unreset_output(netlist_from(args.netlist, work), args.write, args.unreset)
            return 0
        print("both resets low for 160 ns from power-up with both clocks running, inputs idle, scan_mode low")
        if not args.skip_rtl:
            design = json.loads((ROOT / "design.json").read_text())
            rtl = [ROOT / path for path in design["files"]]
            output = simulate("rtl", [ROOT / "tests/scan/clock_gates.v"] + sram_models() + rtl, work)
            failures += judge("rtl", output, {})
        netlist = netlist_from(args.netlist, work)
        models = cell_models(netlist, work)
        if args.unreset:
            netlist = unreset_output(netlist, work / "unreset.v", args.unreset)
        output = simulate("netlist", models + sram_models() + [netlist], work)
        failures += judge(f"netlist {netlist.name}", output, output_drivers(netlist))
    except CheckError as error:
        failures.append(str(error))
    for failure in failures:
        print(f"error: {failure}")
    print(f"reset x: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
