"""Cones of a functional ECO, from the synthesized netlists before and after the change.

Registers, clock gates and macros are matched by name (the synthesis suffix that names the flop type
dropped). The registers that the change touches are named by patterns; each must differ between the two
netlists as a structure of cells between registers and ports. The cells of their new input cones are
written as a Tcl edit list for the layout's ECO stage, with every cone input named by the register or
port that drives it. Synthesis restructures logic far from a change, so a structural difference alone
does not mark a register as changed; the equivalence of the final netlist with the new one shows that
the list was complete.

usage: eco_cones.py OLD.v NEW.v OUT.tcl PATTERNS LIB...

With --start, the changed and new registers are read from the list that eco_compare.py writes, and the
cones are built against the start database's own netlist: a net of the new cone whose function some net
of the layout already computes is taken from there, so that only the logic that the change touches is
added. A register that keeps its cell type keeps its instance, and only its changed input pins are
connected to the new logic; a new register is created. The edited netlist is then proved equal to the new
one at every changed register before the edit list is written.

usage: eco_cones.py --start LAYOUT.v --changed LIST --prefix PREFIX --work DIR NEW.v OUT.tcl LIB...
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
    def __init__(self, path, directions, physical=False):
        self.directions = directions
        self.ports, self.buses, self.cells = parse_netlist(path)
        if physical:
            self.cells = {name: cell for name, cell in self.cells.items() if cell[1] or cell[0] in directions}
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


def write_cone_cells(handle, netlist, cone_cells, nets, connection, prefix):
    handle.write("set eco_cells {\n")
    for index, name in enumerate(cone_cells):
        master, pins = netlist.cells[name]
        parts = []
        for pin, net in sorted(pins.items()):
            if netlist.directions[master].get(base_pin(pin)) == "output":
                net = net.lstrip("\\")
                parts.append(f"{pin} {{net {nets.get(net, prefix + 'unloaded_' + str(index) + '_' + pin)}}}")
            else:
                parts.append(f"{pin} {{{' '.join(tcl_word(str(part)) for part in connection(net))}}}")
        handle.write(f"  {{{prefix}cell_{index} {master} {tcl_word(name)} {{{' '.join(parts)}}}}}\n")
    handle.write("}\n")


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
        write_cone_cells(handle, new, cone_cells, nets, connection, "eco_")
    print(f"eco_cones: {len(new.registers)} registers, clock gates and macros matched by name; "
          f"{len(changed)} changed, {len(cone_cells)} cells in their new cones")
    for name in cone_cells:
        print(f"eco_cones: cone cell {new.cells[name][0]} {name}")
    for base in changed:
        print(f"eco_cones: changed {base}")


def patch_main(arguments):
    from eco_compare import Evaluator, PATTERNS, liberty_functions, prove, flop_type, checked_pins
    from pathlib import Path
    import random

    options = {}
    while arguments and arguments[0].startswith("--"):
        options[arguments[0][2:]] = arguments[1]
        arguments = arguments[2:]
    new_path, out_path, *libraries = arguments
    prefix = options["prefix"]
    work = Path(options["work"])
    for folder in ("layout", "reuse", "edit"):
        (work / folder).mkdir(parents=True, exist_ok=True)
    random.seed(2)
    directions = liberty_directions(libraries)
    functions = liberty_functions(libraries)
    new = Netlist(new_path, directions)
    start = Netlist(options["start"], directions, physical=True)

    changed = []
    created = []
    with open(options["changed"]) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "changed":
                changed.append(words[1])
            elif words and words[0] == "new":
                created.append(words[1])
            elif words and words[0] == "removed":
                raise SystemExit(f"eco_cones: removing register {words[1]} is not handled")

    # Scan is off in the functional mode that the change is made in. A net's signature is its value on two
    # independent sets of random patterns, since one set alone matched a few nets that differ only on rare
    # inputs.
    variables = {("port", "scan_en"): 0, ("port", "scan_mode"): 0}
    second = dict(variables)
    new_values = Evaluator(new, functions, variables)
    start_values = Evaluator(start, functions, variables)
    new_again = Evaluator(new, functions, second)
    start_again = Evaluator(start, functions, second)

    def signature(values, again, net):
        return values.value(net), again.value(net)

    # nets of the layout by their signature, a root ahead of its buffered copies
    edge = 64
    layout_nets = {}
    buffered = set()
    for net, (name, _) in start.driver.items():
        master = start.cells[name][0]
        if is_boundary(master, directions):
            continue
        key = signature(start_values, start_again, net)
        if not edge <= bin(key[0]).count("1") <= PATTERNS - edge:
            continue
        is_buffer = master.startswith(("BUF", "HB"))
        if key not in layout_nets or (key in buffered and not is_buffer):
            layout_nets[key] = net
            if is_buffer:
                buffered.add(key)
            else:
                buffered.discard(key)

    cone_cells = {}
    nets = {}
    reused = {}
    refuted = set()

    def connection(net):
        net = net.lstrip("\\")
        kind, *rest = new.source(net)
        if kind == "cell":
            key = signature(new_values, new_again, net)
            if key in layout_nets and (layout_nets[key], net) not in refuted:
                found = layout_nets[key]
                reused.setdefault((found, net), 0)
                reused[(found, net)] += 1
                return ["drv", *start.driver[found]]
            name, _ = rest
            if name not in cone_cells:
                cone_cells[name] = None
                for _, inner in new.inputs(name):
                    connection(inner)
            nets.setdefault(net, f"{prefix}net_{len(nets)}")
            return ["net", nets[net]]
        if kind == "none":
            raise SystemExit(f"eco_cones: {net} has no driver in {new_path}")
        return [kind, *rest]

    # Pins that the random patterns find equal to the layout are left as they are only where the sweep
    # proves it; the others are connected to the new logic.
    candidates = []
    for base in changed:
        if base not in start.registers:
            raise SystemExit(f"eco_cones: no register {base} in {options['start']}")
        start_pins = checked_pins(start, base)
        for pin, net in sorted(checked_pins(new, base).items()):
            if pin in start_pins and (signature(new_values, new_again, net)
                                      == signature(start_values, start_again, start_pins[pin])):
                candidates.append((base, pin, start_pins[pin], net))
    held = {("port", "scan_en"), ("port", "scan_mode")}
    unproved = set(prove(work / "layout", start, new, functions, candidates, variables, held))
    left_alone = {(base, pin) for base, pin, _, _ in candidates} - unproved

    def build():
        cone_cells.clear()
        nets.clear()
        reused.clear()
        registers = []
        unchanged = []
        for base in changed + created:
            name = new.registers[base]
            master, _ = new.cells[name]
            pins = checked_pins(new, base)
            if base in created:
                clock = new.cells[name][1].get("CLK")
                peers = [other for other in sorted(new.registers)
                         if other not in created and other.split(".")[0] == base.split(".")[0]
                         and new.cells[new.registers[other]][1].get("CLK") == clock]
                if not peers:
                    raise SystemExit(f"eco_cones: no register shares the clock of {base}")
                inputs = [[pin, connection(net)] for pin, net in sorted(pins.items())]
                registers.append([base, name, master, inputs, ["new", *peers[:40]]])
                continue
            if base not in start.registers:
                raise SystemExit(f"eco_cones: no register {base} in {options['start']}")
            start_name = start.registers[base]
            start_master = start.cells[start_name][0]
            kept = flop_type(start_master) == flop_type(master) or (
                start_master.startswith("SDF") and master.startswith("DFF"))
            if not kept:
                raise SystemExit(f"eco_cones: {base} changes from {start_master} to {master}; "
                                 "no rule keeps its scan chain")
            start_pins = checked_pins(start, base)
            inputs = []
            for pin, net in sorted(pins.items()):
                if pin not in start_pins:
                    raise SystemExit(f"eco_cones: {start_name} has no pin {pin}")
                if (base, pin) in left_alone:
                    continue
                inputs.append([pin, connection(net)])
            if inputs:
                registers.append([base, start_name, start_master, inputs, ["keep"]])
            else:
                unchanged.append(base)
        return registers, unchanged

    # A layout net stands for a net of the new logic only where the sweep proves the two equal, since
    # random patterns can miss a difference on rare inputs (a row's write enable, say). The edit is built
    # again without the layout nets that the sweep does not prove, until every one that it takes is proved.
    proved = set()
    for attempt in range(8):
        registers, unchanged = build()
        pairs = [(found, new_net, found, new_net) for found, new_net in reused if (found, new_net) not in proved]
        failed = set(prove(work / "reuse", start, new, functions, pairs, variables, held))
        proved |= {(found, new_net) for found, new_net, _, _ in pairs} - failed
        refuted |= failed
        print(f"eco_cones: round {attempt + 1}, {len(pairs)} layout nets taken, {len(failed)} not proved equal")
        if not failed:
            break
    else:
        raise SystemExit("eco_cones: the layout nets taken into the edit were still not all proved after 8 rounds")

    # the edited layout netlist, proved equal to the new one at every register that the edit touches
    def start_net(conn):
        kind = conn[0]
        if kind == "net":
            return conn[1]
        if kind == "drv":
            return start.cells[conn[1]][1][conn[2]]
        if kind == "port":
            return conn[1]
        base, pin = conn[1], conn[2]
        if base in created:
            return f"{prefix}new_{base}_{pin}"
        return start.cells[start.registers[base]][1][pin]

    for name in cone_cells:
        master, pins = new.cells[name]
        edited = {}
        for pin, net in pins.items():
            if directions[master].get(base_pin(pin)) == "output":
                edited[pin] = nets.get(net.lstrip("\\"), f"{prefix}unloaded_{name}_{pin}")
            else:
                edited[pin] = start_net(connection(net))
        start.cells["eco_" + name] = (master, edited)
        for pin, net in edited.items():
            if directions[master].get(base_pin(pin)) == "output":
                start.driver[net] = ("eco_" + name, pin)
    for base, name, master, inputs, mode in registers:
        if mode[0] == "new":
            pins = {pin: start_net(conn) for pin, conn in inputs}
            for pin in directions[master]:
                if directions[master][pin] == "output":
                    pins[pin] = f"{prefix}new_{base}_{pin}"
                    start.driver[pins[pin]] = (name, pin)
            start.cells[name] = (master, pins)
            start.registers[base] = name
        else:
            for pin, conn in inputs:
                start.cells[name][1][pin] = start_net(conn)
    start.memo = {}
    proofs = []
    for base, name, master, inputs, mode in registers:
        new_pins = checked_pins(new, base)
        edited_pins = checked_pins(start, base)
        for pin, _ in inputs:
            proofs.append((base, pin, edited_pins[pin], new_pins[pin]))
    failed = prove(work / "edit", start, new, functions, proofs, variables, held)
    if failed:
        fresh = {key: value for key, value in variables.items() if key in held}
        edited_values = Evaluator(start, functions, fresh)
        fresh_values = Evaluator(new, functions, fresh)
        by_pin = {(base, pin): (edited, net) for base, pin, edited, net in proofs}
        differing = [entry for entry in failed
                     if edited_values.value(by_pin[entry][0]) != fresh_values.value(by_pin[entry][1])]
        print(f"eco_cones: {len(differing)} of the {len(failed)} pins not proved differ on fresh random patterns")
        for base, pin in (differing or failed)[:20]:
            print(f"eco_cones: the edited layout is not proved equal to the new netlist at {base}/{pin}")
        raise SystemExit(f"eco_cones: {len(failed)} register pins not proved equal after the edit")

    def word(conn):
        return "{" + " ".join(tcl_word(str(part)) for part in conn) + "}"

    with open(out_path, "w") as handle:
        handle.write(f"# generated by flow/eco_cones.py from {options['start']}, {options['changed']} and "
                     f"{new_path}; do not edit\n")
        handle.write("set eco_registers {\n")
        for base, name, master, inputs, mode in registers:
            pins = " ".join(f"{pin} {word(conn)}" for pin, conn in inputs)
            handle.write(f"  {{{tcl_word(base)} {tcl_word(name)} {master} {{{pins}}} {{{' '.join(tcl_word(m) for m in mode)}}}}}\n")
        handle.write("}\n")
        write_cone_cells(handle, new, cone_cells, nets, connection, prefix)
    kept = sum(1 for entry in registers if entry[4][0] == "keep")
    print(f"eco_cones: {len(changed)} changed and {len(created)} new registers listed; {kept} kept with "
          f"{sum(len(entry[3]) for entry in registers if entry[4][0] == 'keep')} input pins connected again, "
          f"{len(created)} created, {len(unchanged)} equal to the layout already")
    print(f"eco_cones: {len(cone_cells)} cells added, {len({found for found, _ in reused})} layout nets taken "
          f"into the new logic ({sum(reused.values())} connections), {len(refuted)} that random patterns matched "
          f"refused")
    print(f"eco_cones: {len(left_alone)} register pins proved equal to the layout already, "
          f"{len(candidates) - len(left_alone)} that random patterns found equal not proved and connected again")
    print(f"eco_cones: {len(proofs)} register pins of the edited layout proved equal to the new netlist")
    for name in cone_cells:
        print(f"eco_cones: cone cell {new.cells[name][0]} {name}")
    for base in unchanged:
        print(f"eco_cones: equal to the layout {base}")


if __name__ == "__main__":
    if sys.argv[1] == "--start":
        patch_main(sys.argv[1:])
    else:
        main()
