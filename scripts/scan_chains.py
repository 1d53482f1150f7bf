#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist or DEF and writes their order for the shift testbench."""

import argparse
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Design:
    def __init__(self):
        self.masters = {}  # instance to master
        self.pins = {}     # (instance, pin) to net
        self.loads = {}    # net to [(instance, pin)]
        self.ports = {}    # net to port names

    def connect(self, instance, pin, net):
        self.pins[(instance, pin)] = net
        self.loads.setdefault(net, []).append((instance, pin))

    def driver(self, net):
        for instance, pin in self.loads.get(net, []):
            if pin in OUTPUT_PINS:
                return instance, pin
        return None, None


# NETLIST READER
# Escaped names keep their backslash, so that \a[3] and bit 3 of bus a stay apart.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[(){},;.=\[\]:#]", re.S)


def read_netlist(path):
    text = open(path).read()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
    design = Design()
    aliases = {}
    at = 0
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
    while at < len(tokens):
        token = tokens[at]
        if token in ("input", "output", "inout"):
            end = tokens.index(";", at)
            words = tokens[at + 1:end]
            width = None
            if "[" in words:
                left, right = int(words[words.index("[") + 1]), int(words[words.index(":") + 1])
                width = range(min(left, right), max(left, right) + 1)
                words = words[words.index("]") + 1:]
            for name in words:
                if name == ",":
                    continue
                for bit in ([f"{name}[{b}]" for b in width] if width else [name]):
                    design.ports.setdefault(bit, []).append(bit)
            at = end + 1
        elif token == "assign":
            end = tokens.index(";", at)
            equal = tokens.index("=", at)
            left, right = "".join(tokens[at + 1:equal]), "".join(tokens[equal + 1:end])
            aliases[normal(left)] = normal(right)
            at = end + 1
        elif token in keywords or token == ";":
            at = tokens.index(";", at) + 1 if token not in ("endmodule", ";") else at + 1
        elif at + 2 < len(tokens) and tokens[at + 2] == "(" and token not in keywords:
            master, instance = token, normal(tokens[at + 1])
            design.masters[instance] = master
            depth = 0
            at += 2
            while True:
                if tokens[at] == "(":
                    depth += 1
                elif tokens[at] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif tokens[at] == "." and depth == 1:
                    pin = tokens[at + 1]
                    close = at + 3
                    inner = 1
                    while inner:
                        inner += {"(": 1, ")": -1}.get(tokens[close], 0)
                        close += 1
                    expression = tokens[at + 3:close - 1]
                    if len(expression) == 1 and "'" not in expression[0]:
                        design.connect(instance, pin, normal(expression[0]))
                    at = close
                    continue
                at += 1
            at = tokens.index(";", at) + 1
        else:
            at += 1

    # Nets joined by assign statements take the name of their source
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        joined = Design()
        joined.masters = design.masters
        for (instance, pin), net in design.pins.items():
            joined.connect(instance, pin, root(net))
        for net, names in design.ports.items():
            joined.ports.setdefault(root(net), []).extend(names)
        design = joined
    return design


def normal(name):
    return re.sub(r"\s+", "", name) if not name.startswith("\\") else name.strip()


# DEF READER
def read_def(path):
    design = Design()
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if section == "COMPONENTS":
            design.masters[plain(words[1])] = words[2]
        else:
            net = plain(words[1])
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement_text(words)):
                if instance == "PIN":
                    design.ports.setdefault(net, []).append(plain(pin))
                else:
                    design.connect(plain(instance), pin, net)
    return design


def statement_text(words):
    # Routing and shapes follow the first '+', and only the connections come before it
    text = " ".join(words)
    return text.split(" + ")[0]


def plain(name):
    return name.replace("\\", "")


# TRACING
def is_scan_flop(master):
    return master.startswith("SDF")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def scan_loads(design, net):
    """Scan inputs and ports behind a net and any buffers or inverters on it, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in design.ports.get(net, []):
            found.append(("port", port, inversions))
        for instance, pin in design.loads.get(net, []):
            master = design.masters.get(instance, "")
            if pin == "SI" and is_scan_flop(master):
                found.append(("flop", instance, inversions))
            elif pin == "A" and (is_buffer(master) or is_inverter(master)):
                output = design.pins.get((instance, "Y"))
                if output is not None:
                    pending.append((output, inversions + is_inverter(master)))
    return [load for load in found if not (load[0] == "port" and not load[1].startswith("scan_out"))]


def clock_of(design, instance):
    net = design.pins.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return "none"
        ports = design.ports.get(net, [])
        if ports:
            return ports[0]
        driver, _ = design.driver(net)
        if driver is None:
            return "none"
        master = design.masters[driver]
        if master.startswith("ICG"):
            net = design.pins.get((driver, "CLK"))
        elif is_buffer(master) or is_inverter(master):
            net = design.pins.get((driver, "A"))
        else:
            return f"{driver} ({master})"
    return "none"


def port_net(design, port):
    for net, names in design.ports.items():
        if port in names:
            return net
    return None


def shown(name):
    return name.lstrip("\\")


def trace(design, index):
    net = port_net(design, f"scan_in[{index}]")
    if net is None:
        return [], 0, f"scan_in[{index}] is not connected"
    flops = []
    inversions = 0
    on_chain = set()
    while True:
        loads = scan_loads(design, net)
        if len(loads) != 1:
            where = f"after {shown(flops[-1])}" if flops else f"at scan_in[{index}]"
            what = "nothing" if not loads else ", ".join(shown(name) for _, name, _ in loads[:4])
            return flops, inversions, f"chain {index} breaks {where}: its scan net reaches {what}"
        kind, name, path_inversions = loads[0]
        inversions += path_inversions
        if kind == "port":
            if name != f"scan_out[{index}]":
                return flops, inversions, f"chain {index} ends at {name}"
            return flops, inversions, None
        if name in on_chain:
            return flops, inversions, f"chain {index} loops at {shown(name)}"
        on_chain.add(name)
        flops.append(name)
        inversions += 1  # the flop's only output is QN
        net = design.pins.get((name, "QN"))
        if net is None:
            return flops, inversions, f"chain {index} breaks at {shown(name)}, whose QN is open"


# CUT NETLIST
def write_cut(netlist, out, instance):
    text = open(netlist).read()
    escaped = instance.startswith("\\")
    name = re.escape(instance) + (r"\s" if escaped else r"\b")
    match = re.search(r"\b\w+\s+" + name + r"\s*\(", text)
    if match is None:
        sys.exit(f"scan chains: {instance} not found in {netlist}")
    end = text.index(";", match.end())
    body, count = re.subn(r"\.SI\s*\(\s*[^()]*?\s*\)", ".SI(1'b0)", text[match.end():end])
    if count != 1:
        sys.exit(f"scan chains: {instance} has no single SI connection")
    with open(out, "w") as handle:
        handle.write(text[:match.end()] + body + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="stitched Verilog netlist")
    source.add_argument("--def", dest="def_file", help="stitched DEF")
    parser.add_argument("--out", required=True, help="chain order for the shift testbench")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="also write the netlist with this chain cut in its middle")
    parser.add_argument("--cut-out", help="where the cut netlist goes")
    arguments = parser.parse_args()

    design = read_netlist(arguments.netlist) if arguments.netlist else read_def(arguments.def_file)
    scan_flops = sum(is_scan_flop(master) for master in design.masters.values())
    failures = []
    chains = []
    for index in range(CHAINS):
        flops, inversions, problem = trace(design, index)
        clocks = sorted({clock_of(design, flop) for flop in flops})
        if problem:
            failures.append(problem)
        elif len(clocks) != 1:
            failures.append(f"chain {index} has the clocks {', '.join(clocks)}")
        chains.append((flops, inversions, clocks[0] if len(clocks) == 1 else "mixed" if clocks else "none"))
    chained = sum(len(flops) for flops, _, _ in chains)
    if chained != scan_flops and not failures:
        failures.append(f"{scan_flops - chained} of {scan_flops} scan flops are on no chain")

    # CHAIN ORDER
    # The header lines are what the testbench reads, and the flops follow from scan_in to scan_out.
    with open(arguments.out, "w") as handle:
        handle.write("# chain clock flops inversions\n")
        for index, (flops, inversions, clock) in enumerate(chains):
            handle.write(f"chain {index} {clock} {len(flops)} {inversions}\n")
        for index, (flops, _, _) in enumerate(chains):
            for position, flop in enumerate(flops):
                handle.write(f"{index} {position} {shown(flop)}\n")

    for index, (flops, inversions, clock) in enumerate(chains):
        print(f"chain {index}: {len(flops)} flops on {clock}, {inversions} inversions")
    print(f"{chained} of {scan_flops} scan flops on a chain")

    if arguments.cut is not None:
        flops = chains[arguments.cut][0]
        if not arguments.netlist or not arguments.cut_out or len(flops) < 2:
            sys.exit("scan chains: a cut needs --netlist, --cut-out and a traced chain")
        victim = flops[len(flops) // 2]
        write_cut(arguments.netlist, arguments.cut_out, victim)
        print(f"cut chain {arguments.cut} at {shown(victim)}, whose scan input is now tied low")

    for failure in failures:
        print(f"FAIL  {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
