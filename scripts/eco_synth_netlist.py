#!/usr/bin/env python3
"""Revision B's synthesised netlist: revision A's, with the ECO carried back from the final netlists.

The ECO takes spare cells of revision A's layout and moves pins. This script finds that change as the difference
between revision A's and revision B's final netlists and applies it to revision A's synthesised netlist:

- every spare cell whose pins the ECO changed is added under its own name, and so is any cell that revision B adds;
  a spare flop is written as the plain flop that synthesis maps to (its scan pins are left out, as synthesis has
  none);
- every input pin of such a cell on a net of revision A is joined to that net's source in the synthesised netlist,
  found by following revision A's buffers back until a cell or port that synthesis has (an inverter on the way adds
  an inverter here);
- every pin of revision A that the ECO moved is moved here too; where it was a buffer that layout added, the pins
  behind that buffer are moved.

It stops on anything else: a removed cell, a spare input left on its tie, a moved pin whose source differs from the
net it leaves here, a bus pin, or a net that leads back to logic that synthesis lacks.
"""
import argparse
import re
import sys

PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def split_statements(text):
    """Module header, declarations and instances of a flat netlist, as statements ending in ';'."""
    body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.sub(r"//[^\n]*", "", body)
    statements = []
    current = []
    escaped = False
    for char in body:
        current.append(char)
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        elif char == ";" and not escaped:
            statements.append("".join(current).strip())
            current = []
    tail = "".join(current).strip()
    return statements, tail


def name_token(text):
    """The first name of text and the rest; an escaped name ends at white space."""
    text = text.lstrip()
    if text.startswith("\\"):
        end = re.search(r"\s", text)
        return text[: end.start()], text[end.start():]
    match = re.match(r"[\w$\[\]:.]+", text)
    return match.group(0), text[match.end():]


def plain(name):
    """A net or cell name without its escape."""
    return name[1:] if name.startswith("\\") else name


def parse_pins(body):
    pins = {}
    # Pins as .NAME(connection); a connection is a name or a concatenation in braces
    position = 0
    while True:
        dot = body.find(".", position)
        if dot < 0:
            break
        match = re.match(r"\.(\w+)\s*\(", body[dot:])
        if not match:
            position = dot + 1
            continue
        pin = match.group(1)
        open_at = dot + match.end() - 1
        depth = 0
        close_at = None
        index = open_at
        escaped = False
        while index < len(body):
            char = body[index]
            if char == "\\":
                escaped = True
            elif escaped and char.isspace():
                escaped = False
            elif not escaped and char == "(":
                depth += 1
            elif not escaped and char == ")":
                depth -= 1
                if depth == 0:
                    close_at = index
                    break
            index += 1
        if close_at is None:
            raise SystemExit(f"unbalanced pin {pin}")
        connection = body[open_at + 1: close_at].strip()
        pins[pin] = connection
        position = close_at + 1
    return pins


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        statements, _ = split_statements(text)
        self.header = []
        self.assigns = []
        self.cells = {}
        self.order = []
        self.nets = set()
        self.ports = set()
        for statement in statements:
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            first = statement.split(None, 1)[0] if statement else ""
            if first in ("module", "input", "output", "wire", "inout"):
                self.header.append(statement)
                if first in ("input", "output", "inout", "wire"):
                    names = re.sub(r"\[[0-9]+:[0-9]+\]", "", statement[len(first):].rstrip(";"))
                    for name in names.split(","):
                        name = name.strip()
                        if name:
                            self.nets.add(plain(name))
                            if first != "wire":
                                self.ports.add(plain(name))
                continue
            if first == "assign":
                self.assigns.append(statement)
                continue
            if not statement:
                continue
            master, rest = name_token(statement)
            name, rest = name_token(rest)
            pins = parse_pins(rest.rstrip(";"))
            self.cells[plain(name)] = [master, pins]
            self.order.append(plain(name))
        # Drivers and loads, one bit a pin
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, connection in pins.items():
                for bit_pin, net in bits(pin, connection):
                    if is_output(pin):
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
        # The written form of each net, escaped or not
        self.raw = {}
        for master, pins in self.cells.values():
            for connection in pins.values():
                if not connection.startswith("{"):
                    self.raw[plain(connection)] = connection

    def output_net(self, cell, bit_pin):
        for pin, connection in self.cells[cell][1].items():
            for name, net in bits(pin, connection):
                if name == bit_pin:
                    return net
        return None

    def driver_of(self, net):
        if net in self.driver:
            return self.driver[net]
        if re.sub(r"\[[0-9]+\]$", "", net) in self.ports:
            return ("PORT", net)
        return None


def is_output(pin):
    return pin in OUTPUT_PINS or pin == "rd_out"


def bits(pin, connection):
    """(pin bit, net) of a connection; a concatenation lists its most significant bit first"""
    if not connection.startswith("{"):
        return [(pin, plain(connection))] if connection else []
    nets = [plain(net.strip()) for net in re.findall(r"\\\S+\s|[^,{}\s]+", connection)]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True, help="revision A's synthesised netlist")
    parser.add_argument("--final-a", required=True, help="revision A's final netlist")
    parser.add_argument("--final-b", required=True, help="revision B's final netlist")
    parser.add_argument("--flop", default="DFFHQNx1_ASAP7_75t_R", help="the plain flop of synthesis")
    parser.add_argument("--spares", default="spare_", help="the start of the spare cells' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    synth = Netlist(args.synth)
    final_a = Netlist(args.final_a)
    final_b = Netlist(args.final_b)

    removed = [name for name in final_a.cells if name not in final_b.cells]
    if removed:
        raise SystemExit(f"FAIL  the ECO removed {len(removed)} cells, such as {removed[0]}")
    added = [name for name in final_b.order if name not in final_a.cells
             or (name.startswith(args.spares) and final_b.cells[name][1] != final_a.cells[name][1])]

    def root(net, inverted):
        """A net of synthesis and its parity, taken back through synthesis's own buffers and inverters"""
        while synth.driver.get(net, ("", ""))[0] in synth.cells:
            master, pins = synth.cells[synth.driver[net][0]]
            if not (is_buffer(master) or is_inverter(master)):
                break
            net = plain(pins["A"])
            inverted ^= is_inverter(master)
        return net, inverted

    def source(net):
        """The synthesised net that a net of revision A's final netlist copies, and whether it is inverted.

        Layout's buffers and inverters, and synthesis's, are followed back to a logic cell, register, macro or port.
        Layout keeps the function of those, but it may reuse an inverter of synthesis elsewhere in a chain.
        """
        inverted = 0
        seen = set()
        while True:
            if net in seen:
                raise SystemExit(f"FAIL  a loop of buffers at {net}")
            seen.add(net)
            driver = final_a.driver_of(net)
            if driver is None:
                raise SystemExit(f"FAIL  {net} has no driver in revision A's final netlist")
            cell, pin = driver
            if cell != "PORT" and final_a.cells[cell][0].startswith("TIE") and cell.startswith(args.spares):
                raise SystemExit(f"FAIL  {net} is the tie net of a spare group")
            if cell == "PORT":
                if synth.driver_of(net) == ("PORT", net):
                    return net, inverted
                raise SystemExit(f"FAIL  port {net} is not in the synthesised netlist")
            master = final_a.cells[cell][0]
            if is_buffer(master) or is_inverter(master):
                net = plain(final_a.cells[cell][1]["A"])
                inverted ^= is_inverter(master)
                continue
            if cell not in synth.cells:
                raise SystemExit(f"FAIL  {net} comes from {cell} ({master}), which synthesis lacks")
            synth_net = synth.output_net(cell, pin)
            if synth_net is None:
                raise SystemExit(f"FAIL  {cell}/{pin} drives no net in synthesis")
            return synth_net, inverted

    # New cells, with their nets; an input on a net of revision A takes that net's synthesised source
    inverters = {}
    new_cells = {}
    new_nets = set()
    moves = {}

    def synth_net(net):
        if final_b.driver_of(net) and final_b.driver_of(net)[0] in added:
            new_nets.add(net)
            return net
        base, inverted = source(net)
        return inverter_of(base) if inverted else base

    def inverter_of(base):
        """A net that inverts base: an inverter of synthesis on it, else one added"""
        for cell, pin in synth.loads.get(base, []):
            if is_inverter(synth.cells[cell][0]):
                return plain(synth.cells[cell][1]["Y"])
        if base not in inverters:
            inverters[base] = f"eco_synth_inv_{len(inverters)}"
        return inverters[base] + "_out"

    for name in added:
        master, pins = final_b.cells[name]
        if re.match(r"SDF", master):
            # The new flop, as synthesis maps a register: data, clock and output
            new_cells[name] = [args.flop, {"QN": pins["QN"], "CLK": pins["CLK"], "D": pins["D"]}]
        else:
            new_cells[name] = [master, dict(pins)]
        for pin, connection in new_cells[name][1].items():
            if connection.startswith("{"):
                raise SystemExit(f"FAIL  bus pin {name}/{pin}")
            net = plain(connection)
            if is_output(pin):
                new_nets.add(net)
                new_cells[name][1][pin] = net
            else:
                new_cells[name][1][pin] = synth_net(net)

    # Pins of revision A that the ECO moved; scan pins are layout's
    moved_pins = 0
    swapped = 0
    for name, (master, pins) in final_a.cells.items():
        if name in added:
            continue
        pins_b = final_b.cells[name][1]
        for pin, connection in pins.items():
            if pins_b.get(pin) == connection or pin in ("SI", "SE"):
                continue
            if connection.startswith("{"):
                raise SystemExit(f"FAIL  the ECO moved bus pin {name}/{pin}")
            old_net = plain(connection)
            new_net = plain(pins_b[pin])
            # The pin itself where it is a logic cell's, else the pins behind the buffer or inverter, which layout
            # may have added or taken from synthesis for another chain
            ends = []
            if is_buffer(master) or is_inverter(master):
                frontier = [(plain(pins["Y"]), is_inverter(master))]
                while frontier:
                    net, inverted = frontier.pop()
                    for cell, load_pin in final_a.loads.get(net, []):
                        load_master = final_a.cells[cell][0]
                        if is_buffer(load_master) or is_inverter(load_master):
                            frontier.append((plain(final_a.cells[cell][1]["Y"]), inverted ^ is_inverter(load_master)))
                        else:
                            ends.append((cell, load_pin, net, inverted))
            else:
                ends.append((name, pin, old_net, 0))
            for cell, load_pin, net, inverted in ends:
                if load_pin in ("SI", "SE"):
                    continue
                if cell not in synth.cells:
                    raise SystemExit(f"FAIL  the ECO moved a pin of {cell}, which synthesis lacks")
                if "[" in load_pin:
                    raise SystemExit(f"FAIL  the ECO moved bus pin {cell}/{load_pin}")
                expected = source(net)
                # Layout may have swapped like pins: the pin of the cell that holds the source in synthesis moves
                synth_pins = synth.cells[cell][1]
                if root(plain(synth_pins[load_pin]), 0) != expected:
                    others = [other for other, connection in synth_pins.items()
                              if not connection.startswith("{") and root(plain(connection), 0) == expected
                              and (cell, other) not in moves]
                    if not others:
                        raise SystemExit(f"FAIL  no pin of {cell} is on {expected[0]} in synthesis")
                    swapped += 1
                    load_pin = others[0]
                target = synth_net(new_net)
                if inverted:
                    target = inverter_of(target)
                moves[(cell, load_pin)] = target
                moved_pins += 1

    # WRITING
    out = open(args.out, "w")
    out.write("// Generated by scripts/eco_synth_netlist.py: revision A's synthesised netlist with the ECO of\n")
    out.write("// revision B carried back from the final netlists\n")
    for statement in synth.header:
        out.write(statement + "\n")
    declared = synth.nets
    clashes = sorted(net for net in new_nets if net in synth.driver or net in synth.loads)
    if clashes:
        raise SystemExit(f"FAIL  new net {clashes[0]} is a net of the synthesised netlist")
    for net in sorted(new_nets | {f"{cell}_out" for cell in inverters.values()}):
        if net not in declared:
            out.write(f"  wire {escape(net)};\n")
    for statement in synth.assigns:
        out.write("  " + statement + "\n")

    def written(net):
        return synth.raw.get(net) or escape(net)

    def write_cell(name, master, pins):
        connections = ",\n".join(f"    .{pin}({connection})" for pin, connection in pins.items())
        out.write(f"  {master} {escape(name)} (\n{connections}\n  );\n")

    for name in synth.order:
        master, pins = synth.cells[name]
        pins = {pin: (written(moves[(name, pin)]) if (name, pin) in moves else connection)
                for pin, connection in pins.items()}
        write_cell(name, master, pins)
    for base, inverter in inverters.items():
        write_cell(inverter, "INVx1_ASAP7_75t_R", {"A": written(base), "Y": escape(f"{inverter}_out")})
    for name, (master, pins) in new_cells.items():
        write_cell(name, master, {pin: written(net) for pin, net in pins.items()})
    out.write("endmodule\n")
    out.close()
    print(f"eco netlist: {len(new_cells)} cells added ({sum(name.startswith(args.spares) for name in new_cells)} spares), {len(inverters)} inverters for inverted sources, "
          f"{moved_pins} pins moved, {swapped} of them on a pin that layout swapped")


def escape(name):
    """A new name as Verilog writes it"""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


if __name__ == "__main__":
    main()
