#!/usr/bin/env python3
"""Scan shift simulation of a netlist written by the flow."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
DEFAULT_PDK = Path("/opt/pdk")

CORE_CHAINS = 8
RING_CHAIN = 8
MARGIN = 64

BUFFER = re.compile(r"^sg13g2_(buf|clkbuf|dlygate)")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
FIRST_STAGE = re.compile(r"(^|[./])stage1(\$.*|_reg.*)?$")
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, text):
        self.text = text
        self.ports = {}
        self.instances = {}
        self.spans = {}
        self.alias = {}
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+)", body, flags=re.M)
        if len(modules) != 1:
            raise SystemExit(f"expected one flat module, found {len(modules)}")
        self.top = modules[0]
        for match in re.finditer(r"[^;]*;", text):
            self._statement(match)

    def _statement(self, match):
        statement = match.group(0).strip().rstrip(";").strip()
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        port = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?" + IDENTIFIER + r"$", statement)
        if port:
            direction, high, low, name = port.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 0
            self.ports[clean(name)] = (direction, width)
            return
        assign = re.match(r"^assign\s+" + IDENTIFIER + r"\s*=\s*" + IDENTIFIER + r"$", statement)
        if assign:
            self._join(clean(assign.group(1)), clean(assign.group(2)))
            return
        instance = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if instance and instance.group(1) not in ("module", "wire", "input", "output"):
            master, name, connections = instance.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
                if net.strip():
                    pins[pin] = clean(net)
            self.instances[clean(name)] = (master, pins)
            self.spans[clean(name)] = (match.start(), match.end())

    def _join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[first] = second

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 0:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width)]


def cell_directions(models):
    outputs = {}
    for block in re.findall(r"module\s+\S+.*?endmodule", models, flags=re.S):
        name = re.match(r"module\s+(\S+?)\s*\(", block).group(1)
        outputs[name] = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)", block, flags=re.M))
    return outputs


class Design:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers = defaultdict(list)
        self.scan_flops = []
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.drivers[netlist.net(net)].append((name, pin))
            if "SCD" in pins or master.startswith("sg13g2_sdf"):
                self.scan_flops.append(name)
        self.input_bits = {}
        for port, (direction, _) in netlist.ports.items():
            if direction == "input":
                self.input_bits.update((netlist.net(bit), bit) for bit in netlist.port_bits(port))
        self.clock_memo = {}

    def driver(self, net):
        drivers = self.drivers.get(self.netlist.net(net), [])
        return drivers[0] if len(drivers) == 1 else None

    def port_of(self, net):
        return self.input_bits.get(self.netlist.net(net))

    def clock_of(self, flop):
        master, pins = self.netlist.instances[flop]
        net = pins.get("CLK")
        seen = []
        while net is not None and net not in self.clock_memo and len(seen) < 64:
            seen.append(net)
            if self.netlist.net(net) in self.input_bits:
                self.clock_memo[net] = self.port_of(net)
                break
            driver = self.driver(net)
            if driver is None:
                self.clock_memo[net] = None
                break
            master, pins = self.netlist.instances[driver[0]]
            if CLOCK_GATE.match(master):
                net = pins.get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A")
            else:
                self.clock_memo[net] = None
                break
        result = self.clock_memo.get(net)
        for visited in seen:
            self.clock_memo[visited] = result
        return result

    def source_port(self, net):
        """Input port behind a net through buffers, or None."""
        for _ in range(64):
            if net is None:
                return None
            if self.netlist.net(net) in self.input_bits:
                return self.port_of(net)
            driver = self.driver(net)
            if driver is None:
                return None
            master, pins = self.netlist.instances[driver[0]]
            if not BUFFER.match(master):
                return None
            net = pins.get("A")
        return None

    def trace(self, chain):
        """Walk back from scan_out[chain] to scan_in[chain]; returns (flops, problem)."""
        net = f"scan_out[{chain}]"
        flops = []
        inverted = False
        while True:
            if self.netlist.net(net) in self.input_bits:
                port = self.port_of(net)
                if port != f"scan_in[{chain}]":
                    return flops[::-1], f"reaches input {port}"
                break
            driver = self.driver(net)
            if driver is None:
                return flops[::-1], f"net {net} has no single driver"
            name, pin = driver
            master, pins = self.netlist.instances[name]
            if name in flops:
                return flops[::-1], "loops"
            if pin == "Q" and master.startswith("sg13g2_sdf"):
                flops.append(name)
                net = pins.get("SCD")
            elif BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                inverted = not inverted
                net = pins.get("A")
            else:
                return flops[::-1], f"net {net} is driven by {master} {name}"
            if net is None:
                return flops[::-1], f"{name} has an open input"
        if inverted:
            return flops[::-1], "inverts"
        return flops[::-1], None


def cut_link(netlist, flops, chain):
    """Netlist text with the SCD pin of the middle flop of a chain left open."""
    victim = flops[len(flops) // 2]
    start, end = netlist.spans[victim]
    statement = netlist.text[start:end]
    damaged = re.sub(r"\.SCD\s*\((\\\S+\s|[^()]*?)\)", ".SCD()", statement, count=1)
    print(f"cut: chain {chain}, SCD of {victim} (flop {len(flops) // 2 + 1} of {len(flops)}) left open")
    return netlist.text[:start] + damaged + netlist.text[end:]


def run(command, work):
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:])
        sys.stdout.write(result.stderr[-4000:])
        raise SystemExit(f"FAIL: {command[0]} exited with {result.returncode}")
    return result.stdout


def cell_models(work, pdk, masters):
    stdcell = pdk / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    commands = [f"read_liberty -ignore_miss_func {stdcell}"]
    for master in sorted(masters):
        if master.startswith("RM_IHPSG13"):
            # Memories are black boxes here. Shifting reads no read data, and
            # scan_mode holds every memory enable low.
            commands.append(f"read_liberty -lib {pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{master}_typ_1p20V_25C.lib")
    commands.append("write_verilog -noattr cells.v")
    commands.append("write_verilog -noattr -blackboxes memories.v")
    run(["yosys", "-q", "-p", "; ".join(commands)], work)
    return (work / "cells.v").read_text() + (work / "memories.v").read_text()


def dut_instance(netlist):
    driven = {"core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_mode", "scan_en", "scan_in", "scan_out"}
    lines = []
    for port, (direction, width) in netlist.ports.items():
        if port in driven:
            lines.append(f"    .{port}({port})")
        elif direction == "input":
            lines.append(f"    .{port}({max(width, 1)}'d0)")
        else:
            lines.append(f"    .{port}()")
    return f"  {netlist.top} dut (\n" + ",\n".join(lines) + "\n  );\n"


def read_log(path):
    bits = defaultdict(dict)
    samples = defaultdict(dict)
    for line in path.read_text().split("\n"):
        fields = line.split()
        if len(fields) != 4:
            continue
        kind, chain, edge, value = fields[0], int(fields[1]), int(fields[2]), fields[3]
        (bits if kind == "in" else samples)[chain][edge] = value
    return bits, samples


def measured_length(bits, samples, limit):
    """Smallest L with scan_out after edge n equal to the bit driven before edge n - L + 1."""
    edges = sorted(samples)
    for length in range(1, limit + 1):
        window = [n for n in edges if n >= length]
        if len(window) >= MARGIN // 2 and all(samples[n] == bits.get(n - length) for n in window):
            return length
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="netlist from the flow (6_final.v, or one written from 3_place.odb)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan/shift", help="build folder")
    parser.add_argument("--pdk", type=Path, default=None, help="PDK root (default $PDK_ROOT or /opt/pdk)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-link", type=int, metavar="CHAIN",
                        help="leave the SCD pin of one flop of CHAIN open; the check must then fail")
    parser.add_argument("--write", type=Path, metavar="NETLIST",
                        help="with --cut-link, write the damaged netlist there and stop")
    parser.add_argument("--positions", metavar="REGEX",
                        help="also list the chain positions of the flops whose names match")
    args = parser.parse_args()

    pdk = args.pdk or Path(os.environ.get("PDK_ROOT", DEFAULT_PDK))
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    source = args.netlist.resolve()
    if source.suffix == ".odb":
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {{{source}}}\nwrite_verilog {{{work / 'from_odb.v'}}}\n")
        run(["openroad", "-no_init", "-exit", str(script)], work)
        source = work / "from_odb.v"
    netlist = Netlist(source.read_text())
    masters = {master for master, _ in netlist.instances.values()}
    models = cell_models(work, pdk, masters)
    outputs = cell_directions(models)
    outputs.update(cell_directions((HERE / "clock_gates.v").read_text()))
    # Fill, tap and other cells without pins need only an empty module
    connected = {master for master, pins in netlist.instances.values() if pins}
    stubs = sorted(master for master in masters - connected if master not in outputs)
    (work / "stubs.v").write_text("".join(f"module {master}();\nendmodule\n" for master in stubs))
    unknown = sorted(master for master in connected if master not in outputs)
    if unknown:
        raise SystemExit(f"FAIL: no model for {', '.join(unknown)}")

    design = Design(netlist, outputs)
    if args.cut_link is not None:
        flops, problem = design.trace(args.cut_link)
        if problem or len(flops) < 3:
            raise SystemExit(f"cannot cut chain {args.cut_link}: {problem or 'too short'}")
        text = cut_link(netlist, flops, args.cut_link)
        if args.write:
            args.write.write_text(text)
            return 0
        netlist = Netlist(text)
        design = Design(netlist, outputs)
    (work / "netlist.v").write_text(netlist.text)

    # Structure
    failures = []
    chains = {}
    for chain in range(RING_CHAIN + 1):
        flops, problem = design.trace(chain)
        chains[chain] = flops
        if problem:
            failures.append(f"chain {chain} {problem} after {len(flops)} flops")
        expected = "ring_clk" if chain == RING_CHAIN else "core_clk"
        clocks = {design.clock_of(flop) for flop in flops}
        if clocks - {expected}:
            failures.append(f"chain {chain} has flops on {', '.join(sorted(map(str, clocks - {expected})))}")
        if flops and FIRST_STAGE.search(flops[-1]):
            failures.append(f"chain {chain} ends on synchronizer stage {flops[-1]}")
    if args.positions:
        pattern = re.compile(args.positions)
        print("chain  from scan_in  to scan_out  flop")
        for chain, flops in chains.items():
            for index, flop in enumerate(flops):
                if pattern.search(flop):
                    print(f"{chain:5d}  {index + 1:11d}  {len(flops) - index:11d}  {flop}")
    unenabled = [flop for flop in design.scan_flops
                 if design.source_port(netlist.instances[flop][1].get("SCE")) != "scan_en"]
    if unenabled:
        failures.append(f"{len(unenabled)} scan flops without scan_en on SCE, first {unenabled[0]}")
    in_chains = [flop for flops in chains.values() for flop in flops]
    missing = set(design.scan_flops) - set(in_chains)
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, first {sorted(missing)[0]}")
    core_lengths = [len(chains[chain]) for chain in range(CORE_CHAINS)]
    if max(core_lengths) - min(core_lengths) > 1:
        failures.append(f"core chains unbalanced: {min(core_lengths)} to {max(core_lengths)} flops")

    # Simulation
    cycles = max(len(flops) for flops in chains.values()) + MARGIN
    (work / "dut_instance.vh").write_text(dut_instance(netlist))
    shutil.copy(HERE / "scan_shift_tb.v", work / "scan_shift_tb.v")
    run(["iverilog", "-g2005", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "-I", str(work),
         "scan_shift_tb.v", "cells.v", "memories.v", "stubs.v", str(HERE / "clock_gates.v"), "netlist.v"], work)
    run(["vvp", "-n", "scan_shift.vvp", f"+cycles={cycles}", f"+seed={args.seed}"], work)
    bits, samples = read_log(work / "shift.log")

    longest = max(len(flops) for flops in chains.values())
    print(f"{netlist.top}: {len(design.scan_flops)} scan flops, {cycles} shift cycles simulated at 25 MHz")
    print(f"longest chain {longest} flops, so a pattern takes {longest} shift cycles and one capture cycle")
    print(f"{'chain':>5}  {'scan in':11}  {'scan out':11}  {'clock':8}  {'traced':>6}  {'shifted':>7}  result")
    for chain in range(RING_CHAIN + 1):
        traced = len(chains[chain])
        length = measured_length(bits[chain], samples[chain], cycles - MARGIN // 2)
        unknown = sum(1 for edge, value in samples[chain].items()
                      if value not in "01" and (length is None or edge >= length))
        if length is None:
            result = "bits lost" + (f", {unknown} samples X or Z" if unknown else "")
            failures.append(f"chain {chain} {result}")
        elif length != traced:
            result = f"shifts {length} places, traced {traced}"
            failures.append(f"chain {chain} {result}")
        else:
            result = "ok"
        clock = "ring_clk" if chain == RING_CHAIN else "core_clk"
        print(f"{chain:>5}  {f'scan_in[{chain}]':11}  {f'scan_out[{chain}]':11}  {clock:8}  {traced:>6}  {length if length else '-':>7}  {result}")

    for failure in failures:
        print(f"error: {failure}")
    print(f"scan shift: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
