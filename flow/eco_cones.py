"""Cones of a functional ECO, from the synthesized netlists before and after the change.

Registers, clock gates and macros are matched by name (the synthesis suffix that names the flop type
dropped). The registers that the change touches are named by patterns; each must differ between the two
netlists as a structure of cells between registers and ports. The cells of their new input cones are
written as a Tcl edit list for the layout's ECO stage, with every cone input named by the register or
port that drives it. Synthesis restructures logic far from a change, so a structural difference alone
does not mark a register as changed; the equivalence of the final netlist with the new one shows that
the list was complete.

usage: eco_cones.py OLD.v NEW.v OUT.tcl PATTERNS LIB...
"""

import gzip
import hashlib
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")


def liberty_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            directions.setdefault(match.group(1), {})
        cell = None
        pin = None
        for match in re.finditer(r"\b(cell|pin|bus|direction)\s*(?:\(\s*\"?([\w\[\]]+)\"?\s*\)|:\s*(\w+))", text):
            kind, name, value = match.groups()
            if kind == "cell":
                cell = name
            elif kind in ("pin", "bus"):
                pin = name
            elif cell and pin:
                directions[cell][pin] = value
    return directions


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    buses = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in match.group(5).split(","):
                name = name.strip()
                width = None
                if match.group(2):
                    width = (int(match.group(3)), int(match.group(4)))
                    buses[name] = width
                if head != "wire":
                    ports[name] = head
            continue
        if head == "assign":
            raise SystemExit(f"eco_cones: assignments are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cones: cannot read the statement: {statement[:80]}")
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, re.S):
            if nets.startswith("{"):
                bits = [bit.strip() for bit in nets[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif nets:
                pins[pin] = nets
        cells[name] = (master, pins)
    return ports, buses, cells


def base_pin(pin):
    return pin.split("[")[0]


def is_boundary(master, directions):
    return bool(SEQUENTIAL.match(master)) or master not in directions or master.startswith("fake")


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.ports, self.buses, self.cells = parse_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise SystemExit(f"eco_cones: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                if directions[master].get(base_pin(pin)) == "output":
                    self.driver[net] = (name, pin)
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if is_boundary(master, directions):
                self.registers[SUFFIX.sub("", name)] = name
        self.memo = {}

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items()
                      if self.directions[master].get(base_pin(pin)) != "output")

    def source(self, net):
        """What drives a net: a port, a boundary output, a cell, or nothing."""
        net = net.lstrip("\\")
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.cells[name][0]
            if is_boundary(master, self.directions):
                return ("reg", SUFFIX.sub("", name), pin)
            return ("cell", name, pin)
        port = re.match(r"(\S+?)\s*(\[\d+\])?$", net)
        if port and port.group(1) in self.ports and self.ports[port.group(1)] == "input":
            return ("port", net)
        return ("none", net)

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            kind, *rest = self.source(current)
            if kind != "cell":
                self.memo[current] = ":".join([kind, *rest])
                stack.pop()
                continue
            name, pin = rest
            pending = [inner for _, inner in self.inputs(name) if inner not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = self.cells[name][0] + "/" + pin + "(" + ",".join(
                f"{inner_pin}={self.memo[inner]}" for inner_pin, inner in self.inputs(name)) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def register_signature(self, base):
        name = self.registers[base]
        return (self.cells[name][0].split("_ASAP7")[0].rstrip("x0123456789p"),
                tuple((pin, self.signature(net)) for pin, net in self.inputs(name)))


def tcl_word(text):
    return "{" + text + "}"


def main():
    old_path, new_path, out_path, patterns, *libraries = sys.argv[1:]
    directions = liberty_directions(libraries)
    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)

    removed = sorted(set(old.registers) - set(new.registers))
    added = sorted(set(new.registers) - set(old.registers))
    if removed or added:
        raise SystemExit(f"eco_cones: registers differ by name, removed {removed[:5]}, added {added[:5]}")
    changed = [base for base in sorted(new.registers)
               if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns.split())]
    if not changed:
        raise SystemExit(f"eco_cones: no register matches {patterns}")
    for base in changed:
        if old.register_signature(base) == new.register_signature(base):
            raise SystemExit(f"eco_cones: {base} has the same cones in both netlists")

    # cells of the new cones, each net inside a cone named afresh
    cone_cells = {}
    nets = {}

    def connection(net):
        kind, *rest = new.source(net)
        if kind == "cell":
            name, _ = rest
            if name not in cone_cells:
                cone_cells[name] = None
                for _, inner in new.inputs(name):
                    connection(inner)
            nets.setdefault(net.lstrip("\\"), f"eco_net_{len(nets)}")
            return ["net", nets[net.lstrip("\\")]]
        if kind == "none":
            raise SystemExit(f"eco_cones: {net} has no driver in {new_path}")
        return [kind, *rest]

    registers = []
    for base in changed:
        name = new.registers[base]
        master, pins = new.cells[name]
        inputs = []
        for pin, net in new.inputs(name):
            if pin in ("CLK", "clk"):
                inputs.append([pin, ["keep"]])
            else:
                inputs.append([pin, connection(net)])
        registers.append([base, name, master, inputs])

    with open(out_path, "w") as handle:
        handle.write(f"# generated by flow/eco_cones.py from {old_path} and {new_path}; do not edit\n")
        handle.write("set eco_registers {\n")
        for base, name, master, inputs in registers:
            pins = " ".join(f"{pin} {{{' '.join(tcl_word(part) for part in conn)}}}" for pin, conn in inputs)
            handle.write(f"  {{{tcl_word(base)} {tcl_word(name)} {master} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for index, name in enumerate(cone_cells):
            master, pins = new.cells[name]
            parts = []
            for pin, net in sorted(pins.items()):
                if directions[master].get(base_pin(pin)) == "output":
                    net = net.lstrip("\\")
                    parts.append(f"{pin} {{net {nets.get(net, 'eco_unloaded_' + str(index) + '_' + pin)}}}")
                else:
                    parts.append(f"{pin} {{{' '.join(tcl_word(part) for part in connection(net))}}}")
            handle.write(f"  {{eco_cell_{index} {master} {tcl_word(name)} {{{' '.join(parts)}}}}}\n")
        handle.write("}\n")
    print(f"eco_cones: {len(new.registers)} registers, clock gates and macros matched by name; "
          f"{len(changed)} changed, {len(cone_cells)} cells in their new cones")
    for name in cone_cells:
        print(f"eco_cones: cone cell {new.cells[name][0]} {name}")
    for base in changed:
        print(f"eco_cones: changed {base}")


if __name__ == "__main__":
    main()
