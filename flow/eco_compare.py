"""Register-by-register comparison of two synthesized netlists of one design.

Registers, clock gates and macros are matched by name (the synthesis suffix that names the flop type
dropped), and their outputs are the cut points of the comparison, together with the input ports. For
each input pin of a matched register the two netlists' functions of the cut points are compared: equal
structures are equal, random patterns separate most of the rest, and what they leave is proved by a
SAT sweep of the two cones joined in one network. A register is listed as changed where any input pin's
function is not proved equal or its cell type changed, and as new where only the new netlist has it.

usage: eco_compare.py OLD.v NEW.v OUT.txt WORK_DIR LIB...
"""

import gzip
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import Netlist, base_pin, is_boundary  # noqa: E402

PATTERNS = 8192
DENSITIES = (0, 0, 1, 1, 2, 2, 4, 4)
MASK = (1 << PATTERNS) - 1
CLOCK_PINS = {"CLK", "clk", "clk_i", "wr_clk", "rd_clk"}


def liberty_functions(paths):
    """Output pin functions of the combinational cells, as written in Liberty."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?(\w+)\"?\s*\)", block).group(1)
            if re.search(r"\b(ff|latch|statetable)\s*\(", block):
                continue
            pins = {}
            for chunk in re.split(r"\bpin\s*\(", block)[1:]:
                pin = re.match(r"\s*\"?(\w+)\"?\s*\)", chunk).group(1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"(?<!_)\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if direction and direction.group(1) == "output" and function:
                    pins[pin] = function.group(1)
            if pins:
                functions[name] = pins
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", text)
    return re.sub(r"(?<![\w'])1(?![\w'])", "M", text)


def biased_patterns():
    """Random patterns in blocks of differing density, so that rare conditions are also met."""
    value = 0
    block = PATTERNS // len(DENSITIES)
    for index, density in enumerate(DENSITIES):
        bits = random.getrandbits(block)
        for _ in range(density):
            bits = bits & random.getrandbits(block) if index % 2 else bits | random.getrandbits(block)
        value |= bits << (index * block)
    return value


class Evaluator:
    """Values of every net as bit vectors of random patterns over the cut points."""

    def __init__(self, netlist, functions, variables):
        self.netlist = netlist
        self.functions = functions
        self.variables = variables
        self.values = {}
        self.compiled = {}

    def cut(self, key):
        if key not in self.variables:
            self.variables[key] = biased_patterns()
        return self.variables[key]

    def value(self, net):
        net = net.lstrip("\\")
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            kind, *rest = self.netlist.source(current)
            if kind == "reg":
                base, pin = rest
                state = self.cut(("reg", base, pin))
                self.values[current] = state
                stack.pop()
            elif kind == "port":
                self.values[current] = self.cut(("port", rest[0]))
                stack.pop()
            elif kind == "none":
                constant = {"1'b1": MASK, "1'h1": MASK}.get(rest[0], 0)
                self.values[current] = constant
                stack.pop()
            else:
                name, pin = rest
                pending = [inner.lstrip("\\") for _, inner in self.netlist.inputs(name)
                           if inner.lstrip("\\") not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                master = self.netlist.cells[name][0]
                expression = self.functions[master][base_pin(pin)]
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile(python_expression(expression), master, "eval")
                pins = {base_pin(inner_pin): self.values[inner.lstrip("\\")]
                        for inner_pin, inner in self.netlist.inputs(name)}
                self.values[current] = eval(self.compiled[key], {"p": pins, "M": MASK}) & MASK
                stack.pop()
        return self.values[net]


def flop_type(master):
    return master.split("_ASAP7")[0].rstrip("x0123456789p")


def checked_pins(netlist, base):
    name = netlist.registers[base]
    return {pin: net for pin, net in netlist.inputs(name) if pin not in CLOCK_PINS}


def blif_name(text):
    return re.sub(r"[^A-Za-z0-9_.\[\]]", "_", text)


def write_blif(path, netlist, functions, outputs, inputs, model, prefix):
    """A combinational model of the cones of the named register pins."""
    free = [inputs[key] for key in sorted(inputs) if inputs[key] != "const0"]
    lines = [f".model {model}", ".inputs " + " ".join(free), ".outputs " + " ".join(name for name, _ in outputs)]
    emitted = set()
    stack = [net.lstrip("\\") for _, net in outputs]

    def signal(net):
        kind, *rest = netlist.source(net)
        if kind in ("reg", "port"):
            key = ("reg", rest[0], rest[1]) if kind == "reg" else ("port", rest[0])
            return prefix + "const0" if inputs[key] == "const0" else inputs[key]
        if kind == "none":
            return prefix + ("const1" if rest[0] in ("1'b1", "1'h1") else "const0")
        return prefix + blif_name(net)

    while stack:
        net = stack.pop()
        if net in emitted:
            continue
        emitted.add(net)
        kind, *rest = netlist.source(net)
        if kind != "cell":
            continue
        name, pin = rest
        master = netlist.cells[name][0]
        pins = [(base_pin(inner_pin), inner.lstrip("\\")) for inner_pin, inner in netlist.inputs(name)]
        expression = compile(python_expression(functions[master][base_pin(pin)]), master, "eval")
        rows = []
        for minterm in range(1 << len(pins)):
            values = {pin_name: (minterm >> index) & 1 for index, (pin_name, _) in enumerate(pins)}
            if eval(expression, {"p": values, "M": 1}) & 1:
                rows.append(("".join(str(values[pin_name]) for pin_name, _ in pins) + " 1").strip())
        lines.append(".names " + " ".join(signal(inner) for _, inner in pins) + " " + signal(net))
        lines.extend(rows)
        stack.extend(inner for _, inner in pins)
    for name, net in outputs:
        lines.append(f".names {signal(net.lstrip(chr(92)))} {name}")
        lines.append("1 1")
    lines.append(f".names {prefix}const0")
    lines.append(f".names {prefix}const1")
    lines.append("1")
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")


def prove(work, old, new, functions, pairs, variables, held=()):
    """Proves the listed pins equal, one miter output each; returns those that are not proved.

    Both cones go into one network with shared cut points and an exclusive OR of each pair as an output.
    SAT sweeping merges what it proves equal, so that a proved pair's output becomes constant 0; any other
    output is not proved, whether the sweep found a difference or gave up."""
    if not pairs:
        return []
    inputs = {key: "const0" if key in held else blif_name("_".join(("cut",) + tuple(str(part) for part in key)))
              for key in variables}
    names = [blif_name(f"o_{base}_{pin}") for base, pin, _, _ in pairs]
    write_blif(work / "old.blif", old, functions, list(zip(names, [entry[2] for entry in pairs])), inputs,
               "gold", "a_")
    write_blif(work / "new.blif", new, functions, list(zip(names, [entry[3] for entry in pairs])), inputs,
               "gate", "b_")
    lines = [".model miter", ".inputs " + " ".join(inputs[key] for key in sorted(inputs) if key not in held),
             ".outputs " + " ".join("m_" + name for name in names)]
    for path, side in (("old.blif", "A"), ("new.blif", "B")):
        text = (work / path).read_text()
        body = text[text.index("\n", text.index(".outputs")) + 1:text.rindex(".end")]
        lines.append(re.sub(r"(?<=\s)(o_\S+)", side + r"\1", " " + body))
    for name in names:
        lines.extend([f".names A{name} B{name} m_{name}", "10 1", "01 1"])
    lines.append(".end")
    (work / "miter.blif").write_text("\n".join(lines) + "\n")
    (work / "swept.blif").unlink(missing_ok=True)
    result = subprocess.run(["yosys-abc", "-c", "read_blif miter.blif; strash; fraig -C 1000; "
                             "write_blif swept.blif"], cwd=work, capture_output=True, text=True, timeout=3600)
    (work / "sweep.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (work / "swept.blif").exists():
        raise SystemExit(f"eco_compare: the equivalence sweep did not run, see {work}/sweep.log")
    text = (work / "swept.blif").read_text().replace("\\\n", " ")
    drivers = {}
    for match in re.finditer(r"^\.names ([^\n]*)\n((?:[01-]+ [01]\n|[01]\n)*)", text, re.M):
        signals = match.group(1).split()
        drivers[signals[-1]] = (signals[:-1], match.group(2).strip())
    failed = []
    for name, (base, pin, _, _) in zip(names, pairs):
        if "m_" + name not in drivers:
            raise SystemExit(f"eco_compare: output m_{name} missing from {work}/swept.blif")
        if drivers["m_" + name] != ([], ""):
            failed.append((base, pin))
    return failed


def main():
    old_path, new_path, out_path, work, *libraries = sys.argv[1:]
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    random.seed(1)
    from eco_cones import liberty_directions
    directions = liberty_directions(libraries)
    functions = liberty_functions(libraries)
    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)

    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    common = sorted(set(old.registers) & set(new.registers))
    variables = {}
    old_values = Evaluator(old, functions, variables)
    new_values = Evaluator(new, functions, variables)

    changed = {}
    by_structure = 0
    to_prove = []
    for base in common:
        old_master = old.cells[old.registers[base]][0]
        new_master = new.cells[new.registers[base]][0]
        if flop_type(old_master) != flop_type(new_master):
            changed[base] = f"cell type {flop_type(old_master)} to {flop_type(new_master)}"
            continue
        if old.register_signature(base) == new.register_signature(base):
            by_structure += 1
            continue
        old_pins = checked_pins(old, base)
        new_pins = checked_pins(new, base)
        for pin in sorted(set(old_pins) | set(new_pins)):
            if pin not in old_pins or pin not in new_pins:
                changed[base] = f"pin {pin} connected in one netlist only"
                break
            if old.signature(old_pins[pin]) == new.signature(new_pins[pin]):
                continue
            if old_values.value(old_pins[pin]) != new_values.value(new_pins[pin]):
                changed[base] = f"{pin} differs on random patterns"
                break
        else:
            for pin in sorted(new_pins):
                if old.signature(old_pins[pin]) != new.signature(new_pins[pin]):
                    to_prove.append((base, pin, old_pins[pin], new_pins[pin]))
    pending = sorted({base for base, _, _, _ in to_prove})
    failed = prove(work, old, new, functions, to_prove, variables) if to_prove else []
    for base, pin in failed:
        changed[base] = f"{pin} not proved equal by the equivalence sweep"
    proved = len(set(pending) - {base for base, _ in failed})

    with open(out_path, "w") as handle:
        handle.write(f"# generated by flow/eco_compare.py from {old_path} and {new_path}; do not edit\n")
        for base in sorted(changed):
            handle.write(f"changed {base} {changed[base]}\n")
        for base in added:
            handle.write(f"new {base}\n")
        for base in removed:
            handle.write(f"removed {base}\n")
    print(f"eco_compare: {len(common)} registers, clock gates and macros in both netlists; "
          f"{by_structure} equal in structure, {proved} proved equal by the equivalence sweep, "
          f"{len(changed)} changed; {len(added)} new, {len(removed)} removed")
    groups = {}
    for base in changed:
        key = re.sub(r"\[\d+\]", "", base)
        groups[key] = groups.get(key, 0) + 1
    for key in sorted(groups):
        print(f"eco_compare: changed {key}, {groups[key]} bits")
    for base in added:
        print(f"eco_compare: new {base}")
    for base in removed:
        print(f"eco_compare: removed {base}")


if __name__ == "__main__":
    main()
