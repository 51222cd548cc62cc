"""Pin activities from a Verilator SAIF file, written as set_power_activity commands.

OpenSTA's read_saif cannot take these files: the flat netlist's instance names
hold '/' (u_atan/_01736_), which its SAIF lexer does not accept in a name, so
the pins are annotated by name from Tcl instead.
"""

import re
from collections import defaultdict

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def parse(path):
    """Duration and {scope path: {signal: (T1, TC)}} of a SAIF file."""
    text = open(path).read()
    duration = int(re.search(r"\(DURATION\s+(\d+)\)", text).group(1))
    body = text[text.index("(INSTANCE"):]
    scopes = defaultdict(dict)
    stack = []
    tokens = TOKEN.findall(body)
    index = 0
    depth_kind = []
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword == "INSTANCE":
                stack.append(tokens[index + 2])
                depth_kind.append("instance")
                index += 3
                continue
            if keyword == "NET":
                depth_kind.append("net")
                index += 2
                continue
            # one signal: (name (T0 n) (T1 n) ... (TC n))
            name = keyword
            values = {}
            index += 2
            while tokens[index] == "(":
                values[tokens[index + 1]] = int(tokens[index + 2])
                index += 4
            index += 1
            scopes["/".join(stack)][name.replace("\\", "")] = (values.get("T1", 0), values.get("TC", 0))
            continue
        if token == ")":
            if not depth_kind:
                break
            kind = depth_kind.pop()
            if kind == "instance":
                stack.pop()
            index += 1
            continue
        index += 1
    return duration, scopes


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_tcl(saif, scope, masters, ports, inputs, period_ps, target):
    """Tcl that annotates every pin of every instance found under scope, grouped by value."""
    duration, scopes = parse(saif)
    prefix = scope + "/"
    groups = defaultdict(list)
    port_groups = defaultdict(list)
    instances = 0
    for path, signals in scopes.items():
        if path == scope:
            for name, (high, toggles) in signals.items():
                if name in inputs:
                    port_groups[value(high, toggles, duration, period_ps)].append(name)
            continue
        if not path.startswith(prefix):
            continue
        instance = path[len(prefix):]
        master = masters.get(instance)
        if master is None:
            continue
        instances += 1
        for name, (high, toggles) in signals.items():
            if name.split("[")[0] in ports.get(master, ()):
                groups[value(high, toggles, duration, period_ps)].append(f"{escaped(instance)}/{name}")
    pins = 0
    with open(target, "w") as handle:
        for (activity, duty), names in port_groups.items():
            handle.write(f"set_power_activity -input_ports [get_ports {{{' '.join(names)}}}] "
                         f"-activity {activity} -duty {duty}\n")
        for (activity, duty), names in groups.items():
            pins += len(names)
            for start in range(0, len(names), 2000):
                chunk = " ".join(names[start:start + 2000])
                handle.write(f"set_power_activity -pins [get_pins {{{chunk}}}] -activity {activity} -duty {duty}\n")
    return duration, instances, pins


def value(high, toggles, duration, period_ps):
    """Transitions per clock period and share of time high, as read_saif computes them."""
    activity = toggles * period_ps / duration
    duty = high / duration
    return (float(f"{activity:.4g}"), float(f"{duty:.3g}"))
