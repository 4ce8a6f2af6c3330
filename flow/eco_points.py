"""A functional ECO made at its points of change, from the layout's netlist and the new synthesis.

The layout netlist (the start) is edited so that every register input, macro pin and output computes the
function that the new synthesized netlist gives it, with registers, macros and inputs as cut points. The
new netlist's registers that the start lacks are created in the start and are cut points too, matched to
their counterparts by name. The edit is searched for among a few kinds of point, each a change at one
load pin:

- a reset read: a pin that reads one of the resets that the new registers' inputs read (or its inverse)
  reads a signal of the change instead: a new register's output, the reset that a new register takes,
  or the AND of a new register with such a reset, in the pin's polarity;
- a split gate: a gate that reads the reset is copied with its reset pin changed, and only those of its
  loads that need the new function move to the copy;
- a term that reads no reset: a new two-input AND or OR gate combines a net with a new register's output,
  and the loads that need the new function move to it.

Values are bit vectors of random patterns over the cut points, widened by patterns that SAT finds: before
the first round, the start (with the new registers) and the new netlist are compared by an equivalence
sweep, and for up to `--seed` endpoints that it leaves, SAT on the endpoint's cone of the swept network
gives an input that tells the two apart; patterns of earlier runs can be given with `--cex`. Each round
takes the moves that bring the edited netlist nearest to the new one, counted in differing pattern bits
over every endpoint, until no endpoint differs. The edited netlist is then proved by the sweep; for up to
`--counterexamples` endpoints that it does not prove, SAT gives a pattern, the patterns join the search's
own and the rounds go on, up to `--extend` proofs. A pattern that does not tell its endpoint apart in the
search's own values, an undecided SAT call or a pin that the last proof leaves stops the stage. Scan is
off (scan_en and scan_mode 0), as in the functional mode that the change is made in.

A signal of the change reaches only endpoints clocked as its registers are: a pin, split, term or
version move is taken only where every endpoint that the moved pin reaches within the cycle is in the
clock domain of the registers that the signal reads. The proof is combinational, and a path from another
clock that the logic masks would pass it while timing and the crossings see it. `--check` also fails on
any endpoint that a new register reaches in another clock domain.

The search adds its moves round by round, so a later move often makes an earlier one redundant: a copy
whose function a start net now has, or a moved pin whose old net now computes what it reads. `--reduce`
takes those out of a search's list and proves the result again (see reduce_main).

usage: eco_points.py --start LAYOUT.v --prefix PREFIX --work DIR [--limit N] [--patterns N] [--seed N]
         [--cex FILE] [--counterexamples N] [--extend N] [--order KINDS] [--terms registers|wide]
         NEW.v OUT.tcl REPORT.txt LIB...
       eco_points.py --reduce --start LAYOUT.v --work DIR [--cex FILE,...] [--patterns N] [--rounds N]
         NEW.v EDIT.tcl SEARCH_REPORT.txt OUT.tcl REPORT.txt LIB...
       eco_points.py --check --start LAYOUT.v --work DIR NEW.v EDIT.tcl REPORT.txt LIB...
       eco_points.py --pack RECORD.jsonl OUT.gz
"""

import collections
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import Netlist, base_pin, is_boundary, liberty_directions, tcl_word  # noqa: E402
from eco_compare import (MASK, PATTERNS, Evaluator, blif_name, checked_pins, liberty_functions,  # noqa: E402
                         prove, python_expression)

HELD = {("port", "scan_en"): 0, ("port", "scan_mode"): 0}
INVERTER = "INVx2_ASAP7_75t_R"
GATES = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R"}
# nets tried for a term in a round, those that reach the most differing endpoints first
TERM_NETS = 1200
# random patterns of the search (the register comparison uses 8,192)
SEARCH_PATTERNS = 32768


def popcount(value):
    return bin(value).count("1")


def endpoints(netlist):
    """Register and macro input pins (clocks left out) and output ports, with the nets that reach them."""
    found = {}
    for base in netlist.registers:
        for pin, net in checked_pins(netlist, base).items():
            found[(base, pin)] = net.lstrip("\\")
    for port, kind in netlist.ports.items():
        if kind != "output":
            continue
        if port in netlist.buses:
            low, high = sorted(netlist.buses[port])
            for index in range(low, high + 1):
                found[("port", f"{port}[{index}]")] = f"{port}[{index}]"
        else:
            found[("port", port)] = port
    return found


class Edit:
    """The start netlist under edit, with the values of its nets and its endpoints' targets."""

    def __init__(self, start, new, directions, functions, variables, prefix):
        self.nl = start
        self.new = new
        self.d = directions
        self.f = functions
        self.prefix = prefix
        self.ev = Evaluator(start, functions, variables)
        self.new_ev = Evaluator(new, functions, variables)
        self.compiled = {}
        self.loads = collections.defaultdict(set)
        for name, (master, pins) in start.cells.items():
            for pin, net in pins.items():
                if directions[master].get(base_pin(pin)) != "output":
                    self.loads[net.lstrip("\\")].add((name, pin))
        self.levels = {}
        self.cells_added = []
        self.rewired = {}
        self.net_count = 0
        self.cell_count = 0
        self.targets = {}
        self.at_net = collections.defaultdict(list)

    # values
    def value(self, net):
        return self.ev.value(net)

    def outputs(self, cell):
        master, pins = self.nl.cells[cell]
        return [(pin, net.lstrip("\\")) for pin, net in pins.items()
                if self.d[master].get(base_pin(pin)) == "output"]

    def evaluate(self, cell, inputs):
        master = self.nl.cells[cell][0]
        return self.evaluate_master(master, inputs, [pin for pin, _ in self.outputs(cell)])

    def evaluate_master(self, master, inputs, output_pins):
        result = {}
        for pin in output_pins:
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(self.f[master][base_pin(pin)]), master, "eval")
            result[pin] = eval(self.compiled[key], {"p": {base_pin(k): v for k, v in inputs.items()},
                                                    "M": MASK}) & MASK
        return result

    def level(self, cell):
        stack = [cell]
        while stack:
            current = stack[-1]
            if current in self.levels:
                stack.pop()
                continue
            master, pins = self.nl.cells[current]
            if is_boundary(master, self.d):
                self.levels[current] = 0
                stack.pop()
                continue
            pending = []
            highest = 0
            for pin, net in pins.items():
                if self.d[master].get(base_pin(pin)) == "output":
                    continue
                source = self.nl.source(net)
                if source[0] == "cell":
                    if source[1] in self.levels:
                        highest = max(highest, self.levels[source[1]])
                    else:
                        pending.append(source[1])
            if pending:
                stack.extend(pending)
                continue
            self.levels[current] = highest + 1
            stack.pop()
        return self.levels[cell]

    def forward(self, overrides):
        """Values of the nets that change when the given load pins read the given values instead."""
        reached = set()
        stack = [cell for cell, _ in overrides]
        while stack:
            cell = stack.pop()
            if cell in reached:
                continue
            reached.add(cell)
            if is_boundary(self.nl.cells[cell][0], self.d):
                continue
            for _, net in self.outputs(cell):
                stack.extend(load for load, _ in self.loads[net])
        order = sorted((cell for cell in reached if not is_boundary(self.nl.cells[cell][0], self.d)),
                       key=self.level)
        changed = {}
        for cell in order:
            master, pins = self.nl.cells[cell]
            inputs = {}
            dirty = False
            for pin, net in pins.items():
                if self.d[master].get(base_pin(pin)) == "output":
                    continue
                net = net.lstrip("\\")
                if (cell, pin) in overrides:
                    inputs[pin] = overrides[(cell, pin)]
                    dirty = True
                elif net in changed:
                    inputs[pin] = changed[net]
                    dirty = True
                else:
                    inputs[pin] = self.value(net)
            if not dirty:
                continue
            for pin, value in self.evaluate(cell, inputs).items():
                net = self.nl.cells[cell][1][pin].lstrip("\\")
                if value != self.value(net):
                    changed[net] = value
        endpoint_values = {}
        for cell, pin in overrides:
            if is_boundary(self.nl.cells[cell][0], self.d) or cell not in self.nl.cells:
                endpoint_values[(cell, pin)] = overrides[(cell, pin)]
        return changed, endpoint_values

    # targets
    def set_targets(self, start_points, new_points):
        for key, net in start_points.items():
            if key in new_points:
                self.targets[key] = self.new_ev.value(new_points[key])
                self.at_net[net].append(key)
        self.start_points = start_points

    def mismatch(self, key):
        return popcount(self.value(self.start_points[key]) ^ self.targets[key])

    def delta(self, overrides, parts=False):
        """Change of the differing pattern bits over all endpoints, for pin overrides; with parts, also
        the sums over the endpoints that it brings nearer and over those that it takes further away."""
        changed, direct = self.forward(overrides)
        total = 0
        better = 0
        for net, value in changed.items():
            for key in self.at_net.get(net, ()):
                target = self.targets[key]
                step = popcount(value ^ target) - popcount(self.value(net) ^ target)
                total += step
                better += min(step, 0)
        for (cell, pin), value in direct.items():
            base = re.sub(r"\$_[A-Za-z0-9_]+_$", "", cell)
            key = (base, pin)
            if key in self.targets:
                net = self.nl.cells[cell][1][pin].lstrip("\\")
                step = popcount(value ^ self.targets[key]) - popcount(self.value(net) ^ self.targets[key])
                total += step
                better += min(step, 0)
        return (total, better, total - better) if parts else total

    def total_mismatch(self):
        return sum(self.mismatch(key) for key in self.targets)

    # edits
    def new_net(self):
        self.net_count += 1
        return f"{self.prefix}net_{self.net_count}"

    def add_cell(self, master, inputs, reason, name=None):
        """A new cell reading the given nets; returns its output net."""
        if name is None:
            self.cell_count += 1
            name = f"{self.prefix}cell_{self.cell_count}"
        pins = dict(inputs)
        output_pins = [pin for pin, direction in self.d[master].items() if direction == "output"]
        for pin in output_pins:
            pins[pin] = self.new_net()
        self.nl.cells[name] = (master, pins)
        for pin, net in inputs.items():
            self.loads[net.lstrip("\\")].add((name, pin))
        for pin in output_pins:
            self.nl.driver[pins[pin]] = (name, pin)
        if is_boundary(master, self.d):
            self.nl.registers[re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)] = name
        self.cells_added.append((name, reason))
        self.levels = {}
        for pin in output_pins:
            self.ev.values.pop(pins[pin], None)
        return pins[output_pins[0]] if len(output_pins) == 1 else {pin: pins[pin] for pin in output_pins}

    def sweep(self):
        """Removes new cells that the later moves left without loads; returns how many."""
        removed = 0
        while True:
            dead = [name for name, _ in self.cells_added
                    if not is_boundary(self.nl.cells[name][0], self.d)
                    and all(not self.loads[net] for _, net in self.outputs(name))]
            if not dead:
                return removed
            for name in dead:
                master, pins = self.nl.cells[name]
                for pin, net in pins.items():
                    if self.d[master].get(base_pin(pin)) == "output":
                        self.nl.driver.pop(net, None)
                    else:
                        self.loads[net.lstrip("\\")].discard((name, pin))
                del self.nl.cells[name]
                removed += 1
            self.cells_added = [(name, reason) for name, reason in self.cells_added if name not in dead]
            self.levels = {}

    def rewire(self, cell, pin, net, reason):
        """Moves a load pin to another net and updates the values that follow."""
        old = self.nl.cells[cell][1][pin].lstrip("\\")
        changed, _ = self.forward({(cell, pin): self.value(net)})
        self.loads[old].discard((cell, pin))
        self.loads[net].add((cell, pin))
        self.nl.cells[cell][1][pin] = net
        if is_boundary(self.nl.cells[cell][0], self.d):
            key = (re.sub(r"\$_[A-Za-z0-9_]+_$", "", cell), pin)
            if key in self.targets:
                self.at_net[old].remove(key)
                self.at_net[net].append(key)
                self.start_points[key] = net
        self.levels = {}
        self.nl.memo = {}
        self.ev.values.update(changed)
        original = self.rewired.get((cell, pin), (old, None))[0]
        self.rewired[(cell, pin)] = (original, reason)


def reset_sources(new, new_registers, directions):
    """The cut points that the new registers' inputs read, scan controls left out."""
    found = set()
    for base in new_registers:
        stack = [net for pin, net in checked_pins(new, base).items()]
        seen = set()
        while stack:
            net = stack.pop().lstrip("\\")
            if net in seen:
                continue
            seen.add(net)
            kind, *rest = new.source(net)
            if kind == "cell":
                stack.extend(inner for _, inner in new.inputs(rest[0]))
            elif kind in ("reg", "port"):
                key = ("reg", rest[0], rest[1]) if kind == "reg" else ("port", rest[0])
                if key not in HELD:
                    found.add(key)
    return sorted(found)


def versions_of(edit, new, sources, source_values, candidates, domain, signals, created, start_points,
                new_points):
    """Endpoints whose new function is the start's with one reset replaced by one signal of the change:
    {(source, label): [endpoint, ...]}."""
    found = {}
    polarities = {}
    taken = set()
    differing = [key for key in edit.targets if edit.mismatch(key)]
    for key in sorted(sources):
        cut = source_values[key]
        # the value of the reset as the start reads it, in the polarity of the new registers' outputs
        polarity = None
        for base in created:
            if key in {k for k in domain.get(f"{base}/D", ())}:
                data = edit.value(signals[f"{base}/D"])
                if data == (~cut) & MASK:
                    polarity = 0
                elif data == cut:
                    polarity = 1
        labels = [label for label in candidates if key in domain[label] and not label.startswith("!")
                  and (label.endswith("/QN") or label.count("&") == 1 and label.split("&")[1].endswith("/QN"))]
        labels += [label for label in candidates if key in domain[label] and label.startswith("!")
                   and label.endswith("/D")]
        if polarity is None:
            continue
        polarities[key] = polarity
        for label in labels:
            value = candidates[label][0]
            replaced = dict(edit.ev.variables)
            replaced[key] = value if polarity == 0 else (~value) & MASK
            evaluator = Evaluator(edit.nl, edit.f, replaced)
            for endpoint in differing:
                if endpoint in taken:
                    continue
                if evaluator.value(start_points[endpoint]) == edit.targets[endpoint]:
                    found.setdefault((key, label), []).append(endpoint)
                    taken.add(endpoint)
    return found, polarities


def realize_versions(edit, versions, polarities, reset_nets, make, prefix, log):
    directions = edit.d
    counts = {"copies": 0, "moved": 0}
    for (key, label), endpoints_of in sorted(versions.items()):
        # nets that depend on the reset: its tree and what it reaches
        depends = set()
        stack = [net for net, (k, _) in reset_nets.items() if k == key]
        tree = set(stack)
        while stack:
            net = stack.pop()
            if net in depends:
                continue
            depends.add(net)
            for cell, pin in edit.loads.get(net, ()):
                master = edit.nl.cells[cell][0]
                if is_boundary(master, directions):
                    continue
                stack.extend(out for _, out in edit.outputs(cell))
        wanted = {}
        for endpoint in endpoints_of:
            wanted[(endpoint[0], endpoint[1])] = True
        # the versions that each net's loads need: this one, or the old function
        order = sorted((net for net in depends if net not in tree and edit.nl.source(net)[0] == "cell"),
                       key=lambda net: -edit.level(edit.nl.source(net)[1]))
        needs = {}
        endpoint_of_cell = {}
        for endpoint in endpoints_of:
            cell = edit.nl.registers.get(endpoint[0], endpoint[0])
            endpoint_of_cell[(cell, endpoint[1])] = endpoint

        def load_needs(cell, pin):
            master = edit.nl.cells[cell][0]
            if is_boundary(master, directions):
                return {"new"} if (cell, pin) in endpoint_of_cell else {"old"}
            result = set()
            for _, out in edit.outputs(cell):
                result |= needs.get(out, {"old"})
            return result

        for net in order:
            result = set()
            for cell, pin in edit.loads.get(net, ()):
                result |= load_needs(cell, pin)
            needs[net] = result or {"old"}
        versioned = {}

        def version_net(net):
            if net not in depends:
                return net
            if net in tree:
                # the tree net reads the reset in the polarity of the new registers' outputs where its
                # own polarity against the cut point is the source's
                if reset_nets[net][1] == polarities[key]:
                    return make(label)
                return make(label[1:] if label.startswith("!") else "!" + label)
            if net in versioned:
                return versioned[net]
            cell, _ = edit.nl.source(net)[1:]
            master, pins = edit.nl.cells[cell]
            inputs = {pin: n.lstrip("\\") for pin, n in pins.items() if directions[master].get(base_pin(pin)) != "output"}
            if needs.get(net) == {"new"}:
                versioned[net] = net
                for pin, inner in sorted(inputs.items()):
                    if inner in depends:
                        target = version_net(inner)
                        if target != inner:
                            edit.rewire(cell, pin, target, f"reads the {label} version")
                            counts["moved"] += 1
                return net
            copy_inputs = {pin: version_net(inner) for pin, inner in inputs.items()}
            outputs = edit.add_cell(master, copy_inputs, f"copy of {cell} reading {label} for its version")
            counts["copies"] += 1
            out_pin = [pin for pin, n in pins.items() if n.lstrip("\\") == net][0]
            copy = outputs[out_pin] if isinstance(outputs, dict) else outputs
            versioned[net] = copy
            return copy

        for (cell, pin), endpoint in sorted(endpoint_of_cell.items()):
            net = edit.nl.cells[cell][1][pin].lstrip("\\")
            target = version_net(net)
            if target != net:
                edit.rewire(cell, pin, target, f"takes the {label} version")
                counts["moved"] += 1
        log.append(f"version: {len(endpoints_of)} endpoints take {label} for {key[1]}")
    return counts


def sat_patterns(work, pairs, failed, variables, limit):
    """Input patterns on which the edited start and the new netlist differ, one for each of up to
    `limit` endpoints that the last sweep (work/swept.blif) left, found by SAT on that endpoint's cone
    of the swept network. Returns the patterns, as maps from cut-point keys to bits, and the endpoints
    whose cone SAT found equal (the sweep's conflict limit had left them)."""
    import subprocess
    text = (work / "swept.blif").read_text().replace("\\\n", " ")
    outputs = re.search(r"^\.outputs (.*)$", text, re.M).group(1).split()
    index = {name: place for place, name in enumerate(outputs)}
    names = {(base, pin): "m_" + blif_name(f"o_{base}_{pin}") for base, pin, _, _ in pairs}
    keys = {blif_name("_".join(("cut",) + tuple(str(part) for part in key))): key for key in variables}
    # one endpoint of each register bus first, so that the patterns spread over the differences
    firsts, rest = [], []
    buses = set()
    for entry in sorted(failed):
        bus = (re.sub(r"\[\d+\]", "", entry[0]), entry[1])
        (rest if bus in buses else firsts).append(entry)
        buses.add(bus)
    chosen = (firsts + rest)[:limit]
    script = []
    for number, entry in enumerate(chosen):
        (work / f"cex{number}.txt").unlink(missing_ok=True)
        script.append(f"read_blif swept.blif; strash; cone -O {index[names[entry]]}; strash; "
                      f"sat -C 500000; write_cex -n cex{number}.txt")
    (work / "cex.script").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys-abc", "-f", "cex.script"], cwd=work, capture_output=True, text=True,
                            timeout=7200)
    (work / "cex.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"eco_points: the counterexample search did not run, see {work}/cex.log")
    verdicts = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", result.stdout, re.M)
    if len(verdicts) != len(chosen):
        raise SystemExit(f"eco_points: {len(verdicts)} SAT verdicts for {len(chosen)} cones, see {work}/cex.log")
    patterns = []
    equal = []
    for number, (entry, verdict) in enumerate(zip(chosen, verdicts)):
        if verdict == "UNSATISFIABLE":
            equal.append(entry)
            continue
        if verdict != "SATISFIABLE":
            raise SystemExit(f"eco_points: SAT undecided on the cone of {entry[0]}/{entry[1]}")
        pattern = {}
        for line in (work / f"cex{number}.txt").read_text().split():
            match = re.match(r"(\S+)=([01])$", line)
            if not match:
                raise SystemExit(f"eco_points: unparsed counterexample line {line!r} in cex{number}.txt")
            if match.group(1) not in keys:
                raise SystemExit(f"eco_points: counterexample names an unknown input {match.group(1)}")
            pattern[keys[match.group(1)]] = int(match.group(2))
        patterns.append((entry, pattern))
    return patterns, equal


def add_patterns(variables, patterns, width):
    """Appends patterns (maps from cut-point keys to bits; other keys random) after `width` bits."""
    for key in list(variables):
        extra = 0
        for place, pattern in enumerate(patterns):
            bit = pattern.get(key, random.getrandbits(1))
            extra |= bit << place
        variables[key] = variables[key] | (extra << width)


def read_counterexamples(path):
    """Patterns of an earlier search, in order: either its own record (one JSON list of [key, bit] pairs
    a line) or the packed form that --pack writes (gzip; a JSON list of keys, then one line of 0, 1 or -
    for each pattern, - where the pattern leaves the key free)."""
    import gzip
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            lines = handle.read().splitlines()
        keys = [tuple(key) for key in json.loads(lines[0])]
        patterns = []
        for line in lines[1:]:
            if len(line) != len(keys) or set(line) - set("01-"):
                raise SystemExit(f"eco_points: unparsed line {len(patterns) + 2} in {path}")
            patterns.append({key: int(bit) for key, bit in zip(keys, line) if bit != "-"})
        return patterns
    patterns = []
    for line in Path(path).read_text().splitlines():
        if line.strip():
            patterns.append({tuple(key): bit for key, bit in json.loads(line)})
    return patterns


def pack_main(arguments):
    """--pack IN OUT.gz: the packed form of a search's record of patterns, in the same order."""
    import gzip
    source, target = arguments
    patterns = read_counterexamples(source)
    keys = sorted({key for pattern in patterns for key in pattern})
    with gzip.open(target, "wt") as handle:
        handle.write(json.dumps([list(key) for key in keys]) + "\n")
        for pattern in patterns:
            handle.write("".join(str(pattern[key]) if key in pattern else "-" for key in keys) + "\n")
    again = read_counterexamples(target)
    if again != patterns:
        raise SystemExit("eco_points: the packed patterns do not read back equal")
    print(f"eco_points: {len(patterns)} patterns over {len(keys)} cut points packed into {target}")


def clock_of_net(netlist, directions, net):
    """The functional clock port (clk_*) that a clock net comes from, through buffers, inverters, clock
    gates and the scan clock muxes; None where there is not exactly one."""
    found = set()
    stack = [(net.lstrip("\\"), 0)]
    seen = set()
    while stack:
        net, depth = stack.pop()
        if net in seen or depth > 64:
            continue
        seen.add(net)
        if net in netlist.ports:
            if net.startswith("clk"):
                found.add(net)
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        master, pins = netlist.cells[driver[0]]
        if is_boundary(master, directions):
            inputs = [n for p, n in pins.items() if base_pin(p) in ("CLK", "clk")]
        else:
            inputs = [n for p, n in pins.items() if directions[master].get(base_pin(p)) != "output"]
        stack.extend((inner.lstrip("\\"), depth + 1) for inner in inputs)
    return found.pop() if len(found) == 1 else None


def endpoint_clock(netlist, directions, cell, pin):
    """The clock of a register, clock gate or macro input pin: a macro's write pins take its write
    clock, its read pins its read clock."""
    pins = netlist.cells[cell][1]
    names = {base_pin(p): n for p, n in pins.items()}
    low = base_pin(pin).lower()
    for prefix, clock in (("w", "wclk"), ("r", "rclk")):
        if low.startswith(prefix) and clock in names:
            return clock_of_net(netlist, directions, names[clock])
    for clock in ("CLK", "clk"):
        if clock in names:
            return clock_of_net(netlist, directions, names[clock])
    return None


def set_patterns(count):
    """The number of random patterns that values carry: more than the comparison's own, since the search
    must also see the rare inputs that tell two functions apart."""
    global PATTERNS, MASK
    import eco_compare
    eco_compare.PATTERNS = PATTERNS = count
    eco_compare.MASK = MASK = (1 << count) - 1


def read_options(arguments):
    """The leading --name value pairs of a command line, and the words after them."""
    options = {}
    while arguments and arguments[0].startswith("--"):
        options[arguments[0][2:]] = arguments[1]
        arguments = arguments[2:]
    return options, arguments


def main(arguments):
    options, arguments = read_options(arguments)
    new_path, out_path, report_path, *libraries = arguments
    prefix = options["prefix"]
    work = Path(options["work"])
    limit = int(options.get("limit", "60"))
    work.mkdir(parents=True, exist_ok=True)
    set_patterns(int(options.get("patterns", str(SEARCH_PATTERNS))))
    random.seed(3)
    directions = liberty_directions(libraries)
    functions = liberty_functions(libraries)
    new = Netlist(new_path, directions)
    start = Netlist(options["start"], directions, physical=True)
    report = []

    def say(text):
        print(f"eco_points: {text}", flush=True)
        report.append(text)

    variables = dict(HELD)
    edit = Edit(start, new, directions, functions, variables, prefix)
    created = sorted(set(new.registers) - set(start.registers))
    gone = sorted(base for base in set(start.registers) - set(new.registers)
                  if not base.startswith("scan_lockup_"))
    if gone:
        raise SystemExit(f"eco_points: registers of the start that the new netlist lacks: {gone[:5]}")
    say(f"{len(new.registers)} registers, clock gates and macros in the new netlist, {len(created)} new: "
        + " ".join(created))

    # the new registers, each with its input built from start nets of equal value where there are some
    # Of the start nets of one value, a new cell reads the one with the strongest driver, so that its
    # load falls on a cell that can take it.
    def drive(net):
        match = re.search(r"x(\d+)", start.cells[start.driver[net][0]][0].split("_ASAP7")[0])
        return int(match.group(1)) if match else 0

    by_value = {}
    for net, (name, _) in sorted(start.driver.items()):
        if is_boundary(start.cells[name][0], directions):
            continue
        value = edit.value(net)
        if 0 < popcount(value) < PATTERNS and (value not in by_value or drive(net) > drive(by_value[value])):
            by_value[value] = net
    for port, kind in start.ports.items():
        if kind == "input" and port not in start.buses:
            by_value.setdefault(edit.value(port), port)
    for base in sorted(set(start.registers) - {b for b in start.registers if b.startswith("scan_lockup_")}):
        name = start.registers[base]
        for pin, net in edit.outputs(name):
            value = edit.value(net)
            by_value.setdefault(value, net)

    def build(new_net, reason, table=None):
        """A start net that computes a new-netlist net, copying cells of its cone where none does."""
        table = by_value if table is None else table
        new_net = new_net.lstrip("\\")
        value = edit.new_ev.value(new_net)
        if value in table:
            return table[value]
        kind, *rest = new.source(new_net)
        if kind != "cell":
            raise SystemExit(f"eco_points: no start net for {new_net} ({kind})")
        master, pins = new.cells[rest[0]]
        inputs = {pin: build(net, reason, table) for pin, net in new.inputs(rest[0])}
        outputs = edit.add_cell(master, inputs, reason)
        net = outputs[rest[1]] if isinstance(outputs, dict) else outputs
        table[edit.value(net)] = net
        return net

    signals = {}
    sources = reset_sources(new, created, directions)
    say("resets that the new registers read: " + ", ".join(key[1] for key in sources))
    # A new register's input is built from the reset trees alone: the sources' own nets and those of the
    # cells that they drive whose output is the reset or its inverse with scan off (buffers, inverters and
    # the scan gating of the reset), the strongest driver of each value first, so that the input is the
    # reset itself and not some net of the logic that agrees with it on the patterns, and so that the new
    # registers load the tree and not the synchronizer's own output.
    tree_values = {}
    for key in sources:
        if key[0] == "reg":
            roots = [net for pin, net in edit.outputs(start.registers[key[1]]) if base_pin(pin) == key[2]]
        else:
            roots = [key[1]]
        polarities = {edit.value(roots[0]), (~edit.value(roots[0])) & MASK}
        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop().lstrip("\\")
            if net in seen:
                continue
            seen.add(net)
            value = edit.value(net)
            if value not in tree_values or (net in start.driver and tree_values[value] in start.driver
                                            and drive(net) > drive(tree_values[value])):
                tree_values[value] = net
            for cell, pin in sorted(edit.loads.get(net, ())):
                master = start.cells[cell][0]
                if (not is_boundary(master, directions) and len(edit.outputs(cell)) == 1
                        and edit.value(edit.outputs(cell)[0][1]) in polarities):
                    stack.append(edit.outputs(cell)[0][1])
    register_masters = {}
    for base in created:
        name = new.registers[base]
        master, pins = new.cells[name]
        if set(checked_pins(new, base)) != {"D"}:
            raise SystemExit(f"eco_points: new register {base} has inputs other than D")
        data = build(pins["D"], f"input of the new register {base}", tree_values)
        outputs = edit.add_cell(master, {"D": data}, f"new register {base}", name=base)
        register_masters[base] = master
        output_pins = outputs if isinstance(outputs, dict) else {pin: outputs for pin, direction
                                                                  in directions[master].items()
                                                                  if direction == "output"}
        for pin, net in output_pins.items():
            signals[f"{base}/{pin}"] = net
    # Each new register's own value must be its counterpart's, so its outputs take the cut values.
    for base in created:
        for pin, net in edit.outputs(base):
            if edit.value(net) != edit.new_ev.value(new.cells[new.registers[base]][1][pin]):
                raise SystemExit(f"eco_points: {base}/{pin} does not take its counterpart's value")

    source_values = {}
    for key in sources:
        source_values[key] = edit.ev.cut(key)
    # the reset that each new register takes, as the start would compute it
    for base in created:
        data = edit.nl.cells[base][1]["D"]
        signals[f"{base}/D"] = data

    # candidate signals by value, each with what it costs to make
    def signal_value(name):
        return edit.value(signals[name])

    reads = {base: set(reset_sources(new, [base], directions)) for base in created}
    candidates = {}
    domain = {}
    for name in signals:
        candidates[name] = (signal_value(name), [name], 0)
        candidates["!" + name] = ((~signal_value(name)) & MASK, [name, "inv"], 1)
        domain[name] = domain["!" + name] = reads[name.split("/")[0]]
    for base in created:
        output = f"{base}/QN" if f"{base}/QN" in signals else f"{base}/Q"
        for key in sorted(reads[base]):
            for polarity in (0, 1):
                value = source_values[key] ^ (MASK if polarity else 0)
                combined = signal_value(output) & value
                label = f"{output}&{'!' if polarity else ''}{key[1]}"
                candidates[label] = (combined, [output, key, polarity, "and"], 1)
                candidates["!" + label] = ((~combined) & MASK, [output, key, polarity, "nand"], 1)
                domain[label] = domain["!" + label] = reads[base]
    # a gate that serves two ends of one domain reads both registered resets
    outputs_of = {base: (f"{base}/QN" if f"{base}/QN" in signals else f"{base}/Q") for base in created}
    for first in created:
        for second in created:
            if first >= second or not reads[first] & reads[second]:
                continue
            combined = signal_value(outputs_of[first]) & signal_value(outputs_of[second])
            label = f"{outputs_of[first]}&{outputs_of[second]}"
            candidates[label] = (combined, [outputs_of[first], outputs_of[second], "and2"], 1)
            candidates["!" + label] = ((~combined) & MASK, [outputs_of[first], outputs_of[second], "nand2"], 1)
            domain[label] = domain["!" + label] = reads[first] & reads[second]

    # Clock domains: a signal of the change may only reach endpoints of its own registers' clock, so
    # that the edit adds no path from one clock domain to another (the proof, being combinational, would
    # not see one that is logically masked).
    register_clock = {}
    for base in created:
        register_clock[base] = clock_of_net(new, directions, new.cells[new.registers[base]][1]["CLK"])
    for key in sources:
        if key[0] == "reg":
            name = start.registers[key[1]]
            register_clock[key[1]] = clock_of_net(start, directions, start.cells[name][1]["CLK"])
    for name, clock in sorted(register_clock.items()):
        if clock is None:
            raise SystemExit(f"eco_points: no clock found for {name}")
    say("clocks: " + ", ".join(f"{name} {clock}" for name, clock in sorted(register_clock.items())))

    def label_clocks(label):
        found = set()
        for base in created:
            if base + "/" in label:
                found.add(register_clock[base])
                if base + "/D" in label:
                    found |= {register_clock[key[1]] for key in reads[base] if key[0] == "reg"}
        for key in sources:
            if key[0] == "reg" and re.search(r"&!?" + re.escape(key[1]) + r"$", label):
                found.add(register_clock[key[1]])
        if label.lstrip("!").startswith("reset:"):
            found.add(register_clock[label.lstrip("!")[len("reset:"):]])
        return found

    reach_cache = {}

    def reach_clocks(cell):
        """Clocks of the endpoints that a cell's outputs reach within the cycle ("port" for an output)."""
        if cell in reach_cache:
            return reach_cache[cell]
        found = set()
        master = edit.nl.cells[cell][0]
        stack = [net for _, net in edit.outputs(cell)] if not is_boundary(master, directions) else []
        if is_boundary(master, directions):
            found.add(None)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in edit.nl.ports:
                found.add("port")
            for load, pin in edit.loads.get(net, ()):
                load_master = edit.nl.cells[load][0]
                if is_boundary(load_master, directions):
                    if load in created:
                        found.add(register_clock[load])
                    else:
                        found.add(endpoint_clock(edit.nl, directions, load, pin))
                else:
                    stack.extend(out for _, out in edit.outputs(load))
        reach_cache[cell] = found
        return found

    def scan_pin(cell, pin):
        """A register's scan input or enable: its net is the chain's, which no move may change (with scan
        off it is no endpoint, so the proof would not see it)."""
        return is_boundary(edit.nl.cells[cell][0], directions) and base_pin(pin) in ("SI", "SE")

    def drives_chain(cell):
        """A gate whose output reaches a scan input directly: its function must stay as it is."""
        if is_boundary(edit.nl.cells[cell][0], directions):
            return False
        return any(scan_pin(*load) for _, out in edit.outputs(cell) for load in edit.loads.get(out, ()))

    def allowed(cell, pin, label):
        """Whether the pin may read the signal: its endpoints all in the signal's one clock domain."""
        if scan_pin(cell, pin) or drives_chain(cell):
            return False
        clocks = label_clocks(label)
        if len(clocks) != 1:
            return False
        master = edit.nl.cells[cell][0]
        if is_boundary(master, directions):
            target = register_clock[cell] if cell in created else endpoint_clock(edit.nl, directions, cell, pin)
            return {target} == clocks
        return bool(reach_clocks(cell)) and reach_clocks(cell) <= clocks

    start_points = endpoints(start)
    new_points = endpoints(new)
    for base in created:
        start_points[(base, "D")] = edit.nl.cells[base][1]["D"]
    start_points = {key: net for key, net in start_points.items() if key in new_points}
    edit.set_targets(start_points, new_points)
    differing = [key for key in edit.targets if edit.mismatch(key)]
    say(f"{len(edit.targets)} endpoints compared, {len(differing)} differ before the edit "
        f"({edit.total_mismatch()} pattern bits)")

    # pins that read a reset source or its inverse
    reset_nets = {}
    for net in list(edit.nl.driver) + [net for name in start.registers.values() for _, net in edit.outputs(name)]:
        value = edit.value(net)
        for key, source in source_values.items():
            if value == source:
                reset_nets[net] = (key, 0)
            elif value == (~source) & MASK:
                reset_nets[net] = (key, 1)

    def reset_pins():
        found = []
        for net, (key, polarity) in reset_nets.items():
            for cell, pin in sorted(edit.loads.get(net, ())):
                if cell.startswith(prefix) or is_boundary(edit.nl.cells[cell][0], directions):
                    continue
                outputs = edit.outputs(cell)
                if outputs and all(out in reset_nets for _, out in outputs):
                    continue
                found.append((cell, pin, net, key))
        # pins already moved to a signal of the change may move to another one
        for (cell, pin), (original, _) in sorted(edit.rewired.items()):
            if cell.startswith(prefix) or original not in reset_nets:
                continue
            if is_boundary(edit.nl.cells[cell][0], directions):
                continue
            current = edit.nl.cells[cell][1][pin].lstrip("\\")
            if current in made.values():
                found.append((cell, pin, current, reset_nets[original][0]))
        return found

    made = {}

    def make(label):
        """The net of a candidate signal, making its cells the first time."""
        if label in made:
            return made[label]
        value, recipe, _ = candidates[label]
        if len(recipe) == 1:
            net = signals[recipe[0]]
        elif recipe[-1] == "inv":
            net = edit.add_cell(INVERTER, {"A": signals[recipe[0]]}, f"inverse of {recipe[0]}")
        elif recipe[-1] in ("and2", "nand2"):
            master = "AND2x2_ASAP7_75t_R" if recipe[-1] == "and2" else "NAND2xp5_ASAP7_75t_R"
            net = edit.add_cell(master, {"A": signals[recipe[0]], "B": signals[recipe[1]]}, f"{label}")
        elif recipe[-1] == "source":
            # a reset itself, in one polarity: the strongest driver of its tree that gives it
            key, polarity, _ = recipe
            tree = sorted(n for n, (k, p) in reset_nets.items() if k == key and p == polarity
                          and not n.startswith(prefix) and n in start.driver)
            if not tree:
                raise SystemExit(f"eco_points: no net of the start gives {label}")
            net = max(tree, key=drive)
        else:
            output, key, polarity, kind = recipe
            source = max(sorted(n for n, (k, p) in reset_nets.items() if k == key and p == polarity
                                and not n.startswith(prefix) and n in start.driver
                                and not is_boundary(start.cells[start.driver[n][0]][0], directions)),
                         key=drive)
            master = "AND2x2_ASAP7_75t_R" if kind == "and" else "NAND2xp5_ASAP7_75t_R"
            net = edit.add_cell(master, {"A": signals[output], "B": source}, f"{label}")
        if edit.value(net) != value:
            raise SystemExit(f"eco_points: signal {label} does not take its value")
        made[label] = net
        return net

    def clean(overrides):
        """The gain of overrides that take no endpoint further from the new netlist, else 0."""
        gain, _, worse = edit.delta(overrides, parts=True)
        return gain if worse == 0 else 0

    def cost(label):
        return 0 if label in made else candidates[label][2]

    def split_plan(cell, pin, value, depth, label):
        """A copy of the cell with the pin reading the value; each load moves to the copy where that
        alone brings the endpoints nearer, or, up to the depth, its own gate is copied in turn.
        Returns the gain, the copies and the tree of moves."""
        outputs = edit.outputs(cell)
        master = edit.nl.cells[cell][0]
        if len(outputs) != 1 or is_boundary(master, directions):
            return None
        out_pin, out_net = outputs[0]
        loads = sorted(edit.loads[out_net])
        if len(loads) < 2:
            return None
        inputs = {p: edit.value(n) for p, n in edit.nl.cells[cell][1].items()
                  if directions[master].get(base_pin(p)) != "output"}
        inputs[pin] = value
        copy = edit.evaluate(cell, inputs)[out_pin]
        tree = []
        overrides = {}
        copies = 1
        for load in loads:
            if not allowed(load[0], load[1], label):
                continue
            if clean({load: copy}) < 0:
                tree.append(("move", load))
                overrides[load] = copy
            elif depth > 0:
                # buffers and inverters on the way do not count against the depth
                through = edit.nl.cells[load[0]][0].startswith(("BUF", "INV", "HB"))
                sub = split_plan(load[0], load[1], copy, depth - (0 if through else 1), label)
                if sub and sub[0] < 0:
                    tree.append(("copy", load, sub[2]))
                    overrides.update(sub[3])
                    copies += sub[1]
        if not tree or (len(tree) == len(loads) and all(kind == "move" for kind, *_ in tree)):
            return None
        return clean(overrides), copies, tree, overrides

    copies_made = {}

    def apply_split(cell, pin, net, tree, label):
        master, pins_of = edit.nl.cells[cell]
        inputs = {p: n for p, n in pins_of.items() if directions[master].get(base_pin(p)) != "output"}
        inputs[pin] = net
        # a copy with the same inputs serves again
        signature = (master, tuple(sorted(inputs.items())))
        count = 0
        if signature in copies_made and copies_made[signature] in edit.nl.driver:
            copy = copies_made[signature]
        else:
            copy = edit.add_cell(master, inputs, f"copy of {cell} with {pin} reading {label}")
            copies_made[signature] = copy
            count = 1
        for entry in tree:
            if entry[0] == "move":
                edit.rewire(entry[1][0], entry[1][1], copy, f"reads the copy of {cell}")
            else:
                count += apply_split(entry[1][0], entry[1][1], copy, entry[2], label)
        return count

    # Versions first. For each reset that the new registers read, the start is simulated with that
    # reset replaced everywhere by one signal of the change; an endpoint whose new function is its start
    # function under one such replacement takes that version of the reset. Its input logic that reads
    # the reset is changed in place where every load of a net takes the same version, and copied where
    # some loads keep the old reset or take another.
    log = []
    versions, polarities = {}, {}
    if "versions" in options:
        versions, polarities = versions_of(edit, new, sources, source_values, candidates, domain, signals, created,
                                           start_points, new_points)
    realized = realize_versions(edit, versions, polarities, reset_nets, make, prefix, log)
    if "debug" in options:
        import pickle
        sys.setrecursionlimit(100000)
        edit.compiled = {}
        edit.ev.compiled = {}
        edit.new_ev.compiled = {}
        with open(work / "versions.pkl", "wb") as handle:
            pickle.dump({"edit": edit, "versions": versions, "log": log}, handle)
    differing = [key for key in edit.targets if edit.mismatch(key)]
    say(f"versions: {sum(len(keys) for keys in versions.values())} endpoints take one version of a reset, "
        f"{realized['copies']} gates copied, {realized['moved']} pins moved; {len(differing)} endpoints "
        f"differ ({edit.total_mismatch()} pattern bits), {len(edit.cells_added)} cells so far")

    version_cache = {}
    uniform = {}
    for source in sources:
        cut = source_values[source]
        for base in created:
            if source in reads[base]:
                data = edit.value(signals[f"{base}/D"])
                if data == (~cut) & MASK:
                    uniform[source] = 0
                elif data == cut:
                    uniform[source] = 1

    def substitutions():
        """Evaluators of the edited start with one reset replaced everywhere by one signal."""
        if not version_cache:
            for source, polarity in sorted(uniform.items()):
                for label in sorted(candidates):
                    if source not in domain[label] or label.startswith("!"):
                        continue
                    if not (label.endswith("/QN") or label.count("&") == 1 and label.split("&")[1].endswith("/QN")):
                        continue
                    value = candidates[label][0]
                    replaced = dict(edit.ev.variables)
                    replaced[source] = value if polarity == 0 else (~value) & MASK
                    version_cache[(source, label)] = Evaluator(edit.nl, functions, replaced)
        return version_cache

    copies_of = {}

    def version_in_place(net, source, label):
        """The nets of the version's logic whose every load is inside it: their gates change in place
        (the top net's loads all take the version), the others are copied."""
        evaluator = substitutions()[(source, label)]
        region = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in reset_nets or edit.nl.source(current)[0] != "cell":
                continue
            seen.add(current)
            if evaluator.value(current) == edit.value(current):
                continue
            region.append(current)
            stack.extend(inner.lstrip("\\") for _, inner in edit.nl.inputs(edit.nl.source(current)[1]))
        region.sort(key=lambda current: -edit.level(edit.nl.source(current)[1]))
        # a net that a scan input reads keeps its function; its version is a copy
        inside = set() if any(scan_pin(*load) for load in edit.loads.get(net, ())) else {net}
        for current in region:
            if current == net:
                continue
            readers = edit.loads.get(current, ())
            if readers and all(not is_boundary(edit.nl.cells[cell][0], directions)
                               and all(out in inside for _, out in edit.outputs(cell))
                               for cell, _ in readers):
                inside.add(current)
        return inside

    def version_copy(net, source, label, inside=frozenset()):
        """The net computed with the reset replaced by the signal: gates whose loads all lie inside
        change in place, the others are copied."""
        if net in reset_nets and reset_nets[net][0] == source:
            if reset_nets[net][1] == uniform[source]:
                return make(label)
            return make(label[1:] if label.startswith("!") else "!" + label)
        evaluator = substitutions()[(source, label)]
        if evaluator.value(net) == edit.value(net) or edit.nl.source(net)[0] != "cell":
            return net
        if net in inside:
            cell = edit.nl.source(net)[1]
            master, pins = edit.nl.cells[cell]
            targets = {pin: version_copy(inner.lstrip("\\"), source, label, inside)
                       for pin, inner in pins.items() if directions[master].get(base_pin(pin)) != "output"}
            for pin, target in sorted(targets.items()):
                if target != pins[pin].lstrip("\\"):
                    edit.rewire(cell, pin, target, f"{cell} with {source[1]} as {label}")
            return net
        if (net, source, label) in copies_of and copies_of[(net, source, label)] in edit.nl.driver:
            return copies_of[(net, source, label)]
        cell = edit.nl.source(net)[1]
        master, pins = edit.nl.cells[cell]
        inputs = {pin: version_copy(inner.lstrip("\\"), source, label, inside) for pin, inner in pins.items()
                  if directions[master].get(base_pin(pin)) != "output"}
        outputs = edit.add_cell(master, inputs, f"copy of {cell} with {source[1]} as {label}")
        out_pin = edit.nl.source(net)[2]
        copy = outputs[out_pin] if isinstance(outputs, dict) else outputs
        copies_of[(net, source, label)] = copy
        return copy

    def version_cost(net, source, label):
        """Gates between the reset and the net that a version copies."""
        inside = version_in_place(net, source, label)
        evaluator = substitutions()[(source, label)]
        count = -len(inside)
        stack = [net]
        seen = set()
        while stack and count <= 50:
            current = stack.pop()
            if current in seen or current in reset_nets or edit.nl.source(current)[0] != "cell":
                continue
            seen.add(current)
            if evaluator.value(current) == edit.value(current):
                continue
            count += 1
            stack.extend(inner.lstrip("\\") for _, inner in edit.nl.inputs(edit.nl.source(current)[1]))
        return count

    attempts = []

    def candidate_value(label):
        recipe = candidates[label][1]
        if len(recipe) == 1:
            return signal_value(recipe[0])
        if recipe[-1] == "inv":
            return (~signal_value(recipe[0])) & MASK
        if recipe[-1] == "source":
            return source_values[recipe[0]] ^ (MASK if recipe[1] else 0)
        if recipe[-1] in ("and2", "nand2"):
            value = signal_value(recipe[0]) & signal_value(recipe[1])
        else:
            output, key, polarity, _ = recipe
            value = signal_value(output) & (source_values[key] ^ (MASK if polarity else 0))
        return (~value) & MASK if recipe[-1].startswith("nand") else value

    def extend(found):
        """The search's patterns grow by the given ones (maps from cut-point keys to bits, other keys
        random, each with the endpoint that it tells apart or None), and every value, target and candidate
        is computed again on the wider set. A pattern that does not tell its endpoint apart stops the search."""
        width = PATTERNS
        patterns = [pattern for _, pattern in found]
        extended = {key: value for key, value in edit.ev.variables.items()}
        add_patterns(extended, patterns, width)
        for key in HELD:
            extended[key] = 0
        set_patterns(width + len(patterns))
        edit.ev = Evaluator(edit.nl, functions, extended)
        edit.new_ev = Evaluator(new, functions, extended)
        for key in edit.targets:
            edit.targets[key] = edit.new_ev.value(new_points[key])
        for key in source_values:
            source_values[key] = extended[key]
        for label in list(candidates):
            candidates[label] = (candidate_value(label),) + tuple(candidates[label][1:])
        version_cache.clear()
        edit.levels = {}
        for place, (entry, _) in enumerate(found):
            if entry is not None and not ((edit.value(start_points[entry]) ^ edit.targets[entry]) >> (width + place)) & 1:
                raise SystemExit(f"eco_points: the counterexample for {entry[0]}/{entry[1]} does not tell it apart "
                                 "in the search's own values")
        with open(work / "counterexamples.jsonl", "a") as handle:
            for pattern in patterns:
                handle.write(json.dumps(sorted([list(key), bit] for key, bit in pattern.items())) + "\n")

    def extend_or_done():
        """Once no endpoint differs on the patterns, the edit is proved by an equivalence sweep; SAT finds
        a pattern for each of up to 64 endpoints that the sweep leaves, those join the search's patterns
        and the search goes on. Returns True when the proof passes or the proofs allowed are spent."""
        if len(attempts) >= int(options.get("extend", "12")):
            return True
        edit.nl.memo = {}
        pairs = [(key[0], key[1], start_points[key], new_points[key]) for key in sorted(edit.targets)]
        failed = prove(work, edit.nl, new, functions, pairs, dict(edit.ev.variables), set(HELD))
        if not failed:
            attempts.append(0)
            say(f"proof {len(attempts)}: all {len(pairs)} endpoints proved equal")
            proved.append(True)
            return True
        limit = int(options.get("counterexamples", "128"))
        patterns, equal = sat_patterns(work, pairs, failed, edit.ev.variables, limit)
        attempts.append(len(patterns))
        say(f"proof {len(attempts)}: {len(failed)} endpoints not proved by the sweep; SAT on {min(limit, len(failed))} "
            f"of their cones: {len(patterns)} counterexamples, {len(equal)} equal")
        if not patterns:
            if len(equal) == len(failed):
                proved.append(True)
                return True
            raise SystemExit("eco_points: the sweep left endpoints that SAT found equal, none with a pattern")
        extend(patterns)
        say(f"search goes on with {PATTERNS} patterns, "
            f"{sum(1 for key in edit.targets if edit.mismatch(key))} endpoints differ")
        return False

    proved = []
    if "cex" in options:
        loaded = read_counterexamples(options["cex"])
        for pattern in loaded:
            for key in pattern:
                edit.ev.cut(key)
        extend([(None, pattern) for pattern in loaded])
        differing = [key for key in edit.targets if edit.mismatch(key)]
        say(f"{len(loaded)} counterexamples of earlier runs added: {PATTERNS} patterns, {len(differing)} endpoints "
            f"differ before the edit ({edit.total_mismatch()} pattern bits)")

    # Before the first round, SAT finds a pattern for up to `seed` endpoints that differ, most of them on
    # inputs too rare for random patterns, so that the first moves are judged on them too.
    seed = int(options.get("seed", "256"))
    if seed:
        edit.nl.memo = {}
        pairs = [(key[0], key[1], start_points[key], new_points[key]) for key in sorted(edit.targets)]
        failed = prove(work, edit.nl, new, functions, pairs, dict(edit.ev.variables), set(HELD))
        found, equal = sat_patterns(work, pairs, failed, edit.ev.variables, seed)
        extend(found)
        differing = [key for key in edit.targets if edit.mismatch(key)]
        say(f"before the edit: {len(failed)} endpoints not proved equal, SAT patterns for {len(found)} "
            f"({len(equal)} equal); {len(differing)} endpoints differ on {PATTERNS} patterns")

    # The kinds of move, tried in this order each round; the moves of the first group that has any are
    # taken, those of one group ranked together by gain per cell ("pin,split,term,version" by default;
    # "pin,term+split+version" ranks the three kinds of copy against each other).
    order = [group.split("+") for group in options.get("order", "pin,split,term,version").split(",")]
    if order[0][0] != "pin" or sorted(name for group in order for name in group) != ["pin", "split", "term", "version"]:
        raise SystemExit(f"eco_points: --order must name pin first and each of split, term, version once")
    wide_labels = []
    if options.get("terms", "registers") == "wide":
        # and the resets that the new registers read, in either polarity (a ready term that takes the
        # core reset as the port sees it)
        for key in sources:
            if key[0] != "reg":
                continue
            for polarity in (0, 1):
                label = f"{'!' if polarity else ''}reset:{key[1]}"
                candidates[label] = (source_values[key] ^ (MASK if polarity else 0), [key, polarity, "source"], 0)
                domain[label] = {key}
        wide_labels = sorted(label for label in candidates
                             if ("&" in label or label.startswith("reset:")) and not label.startswith("!"))
    elif options.get("terms", "registers") != "registers":
        raise SystemExit("eco_points: --terms is registers or wide")

    rounds = 0
    if "resume" in options:
        import pickle
        sys.setrecursionlimit(100000)
        with open(options["resume"], "rb") as handle:
            saved = pickle.load(handle)
        edit, made, rounds, log, report[:] = (saved["edit"], saved["made"], saved["rounds"], saved["log"],
                                              saved["report"])
        start_points = edit.start_points
        start = edit.nl
        say(f"resumed at round {rounds} from {options['resume']}")
    while True:
        rounds += 1
        reach_cache.clear()
        if rounds > limit:
            raise SystemExit(f"eco_points: no edit found in {limit} rounds, {len(differing)} endpoints differ")
        mixed = []

        def pin_moves():
            found = []
            # reset reads moved to a signal of the change
            for cell, pin, net, key in reset_pins():
                best = None
                best_mixed = None
                for label, (value, _, _) in candidates.items():
                    if label.lstrip("!").startswith("reset:"):
                        continue
                    if key not in domain[label] or value == edit.value(net) or not allowed(cell, pin, label):
                        continue
                    gain, better, worse = edit.delta({(cell, pin): value}, parts=True)
                    if gain < 0 and worse == 0 and (best is None or (gain, cost(label)) < best[:2]):
                        best = (gain, cost(label), ("pin", cell, pin, label))
                    if better < 0 and worse > 0 and (best_mixed is None or better < best_mixed[0]):
                        best_mixed = (better, cell, pin, net, label)
                if best:
                    found.append(best)
                elif best_mixed:
                    mixed.append(best_mixed[1:])
            return found

        def split_moves():
            found = []
            for cell, pin, net, label in mixed:
                plan = split_plan(cell, pin, candidates[label][0], 3, label)
                if plan and plan[0] < 0:
                    found.append((plan[0], plan[1] + cost(label), ("split", cell, pin, label, plan[2])))
            return found

        def term_moves():
            found = []
            live = [key for key in edit.targets if edit.mismatch(key)]
            # A term of a new register r can mend an endpoint only where the endpoint already agrees on
            # the patterns that the term leaves alone: AND with r's output or OR with its inverse leave
            # the net as it is where the output is 1, the other two where it is 0.
            feasible = {}
            for key in live:
                wrong = edit.value(start_points[key]) ^ edit.targets[key]
                labels = set()
                for name in signals:
                    if not name.endswith(("/QN", "/Q")):
                        continue
                    output = signal_value(name)
                    if not wrong & output:
                        labels |= {(name, "and"), ("!" + name, "or")}
                    if not wrong & ~output & MASK:
                        labels |= {("!" + name, "and"), (name, "or")}
                # with --terms wide, also the AND of a new register with a reset or with another new
                # register, in either polarity
                for name in wide_labels:
                    output = candidates[name][0]
                    if not wrong & output:
                        labels |= {(name, "and"), ("!" + name, "or")}
                    if not wrong & ~output & MASK:
                        labels |= {("!" + name, "and"), (name, "or")}
                feasible[key] = labels
            reach = collections.defaultdict(set)
            for key in live:
                stack = [(start_points[key], 0)]
                seen = set()
                while stack:
                    net, depth = stack.pop()
                    if net in seen or depth > 10:
                        continue
                    seen.add(net)
                    reach[net].add(key)
                    source = edit.nl.source(net)
                    if source[0] == "cell":
                        stack.extend((inner.lstrip("\\"), depth + 1) for _, inner in edit.nl.inputs(source[1]))
            # the nets that reach the most differing endpoints first
            ranked = sorted(reach, key=lambda net: (-len(reach[net]), net))
            for index, net in enumerate(ranked[:TERM_NETS]):
                if index % 100 == 0:
                    print(f"eco_points: term round, {index} of {min(len(ranked), TERM_NETS)} nets, {len(found)} moves",
                          flush=True)
                if net in reset_nets or net not in edit.loads or edit.nl.source(net)[0] not in ("cell", "reg"):
                    continue
                # the terms that most of the endpoints behind the net allow, at most four
                tally = collections.Counter(label for key in reach[net] for label in feasible[key])
                labels = [label for label, count in tally.most_common(4) if 2 * count >= len(reach[net])]
                all_loads = sorted(edit.loads[net])
                for label, gate in labels:
                    loads = [load for load in all_loads if allowed(load[0], load[1], label)]
                    if not loads:
                        continue
                    value = candidates[label][0]
                    combined = (edit.value(net) & value) if gate == "and" else (edit.value(net) | value)
                    if combined == edit.value(net):
                        continue
                    chosen = loads
                    gain, better, worse = edit.delta({load: combined for load in loads}, parts=True)
                    if better == 0:
                        continue
                    if worse:
                        gain = 0
                        if 1 < len(loads) <= 8:
                            chosen = [load for load in loads if clean({load: combined}) < 0]
                            gain = clean({load: combined for load in chosen}) if chosen else 0
                    if gain < 0:
                        found.append((gain, 1 + cost(label), ("term", net, label, gate, tuple(chosen))))
            return found

        def version_moves():
            found = []
            live = [key for key in edit.targets if edit.mismatch(key)]
            # A net whose loads need it computed with one reset replaced everywhere in its input logic
            # by one signal of the change: that logic is copied with the signal in place of the reset.
            fixes = collections.defaultdict(list)
            for (source, label), evaluator in substitutions().items():
                for key in live:
                    if evaluator.value(start_points[key]) == edit.targets[key]:
                        fixes[(source, label)].append(key)
            for (source, label), keys in sorted(fixes.items(), key=lambda item: -len(item[1])):
                evaluator = substitutions()[(source, label)]
                reach = collections.Counter()
                for key in keys:
                    stack = [(start_points[key], 0)]
                    seen = set()
                    while stack:
                        net, depth = stack.pop()
                        if net in seen or depth > 12 or net in reset_nets:
                            continue
                        seen.add(net)
                        if evaluator.value(net) == edit.value(net):
                            continue
                        reach[net] += 1
                        driver = edit.nl.source(net)
                        if driver[0] == "cell":
                            stack.extend((inner.lstrip("\\"), depth + 1) for _, inner in edit.nl.inputs(driver[1]))
                for net, _ in reach.most_common(300):
                    loads = sorted(load for load in edit.loads.get(net, ()) if not scan_pin(*load))
                    if not loads or not all(allowed(cell, pin, label) for cell, pin in loads):
                        continue
                    gain = clean({load: evaluator.value(net) for load in loads})
                    if gain < 0:
                        found.append((gain, version_cost(net, source, label), ("version", net, source, label,
                                                                         tuple(loads))))
            return found

        finders = {"pin": pin_moves, "split": split_moves, "term": term_moves, "version": version_moves}
        moves = []
        kind = None
        for group in order:
            for name in group:
                moves.extend(finders[name]())
            if moves:
                kind = "+".join(group)
                break
        if not moves:
            live = [key for key in edit.targets if edit.mismatch(key)]
            if not live:
                if extend_or_done():
                    break
                continue
            # Last, an endpoint that no point mends takes the new netlist's logic for its input, built
            # from start nets of equal value where there are some, as the new registers' inputs are.
            kind = "cone"
            by_value.clear()
            for net, (name, _) in edit.nl.driver.items():
                value = edit.value(net)
                if 0 < popcount(value) < PATTERNS and not is_boundary(edit.nl.cells[name][0], directions):
                    by_value.setdefault(value, net)
            for name in edit.nl.registers.values():
                for _, net in edit.outputs(name):
                    by_value.setdefault(edit.value(net), net)
            before = len(edit.cells_added)
            for key in live:
                if key[0] == "port" or key not in new_points:
                    say(f"no move improves {key[0]}/{key[1]}")
                    raise SystemExit(f"eco_points: no move improves the {len(live)} endpoints that still differ")
                cell = edit.nl.registers.get(key[0], key[0])
                net = build(new_points[key], f"input logic of {key[0]}/{key[1]}, which no point mends")
                edit.rewire(cell, key[1], net, "takes the new logic")
                log.append(f"cone: {key[0]}/{key[1]} takes the new netlist's logic")
            say(f"round {rounds} (cone): {len(live)} endpoints take new logic, "
                f"{len(edit.cells_added) - before} cells, {len(edit.cells_added)} in all")
            continue
        moves.sort(key=lambda move: (move[0] / (1 + move[1]), move[1]))
        taken = 0
        used = set()
        for gain, _, move in moves:
            pins = {(move[1], move[2])} if move[0] in ("pin", "split") else set(move[4])
            if pins & used:
                continue
            if move[0] == "pin":
                _, cell, pin, label = move
                value = candidates[label][0]
                if clean({(cell, pin): value}) >= 0:
                    continue
                edit.rewire(cell, pin, make(label), f"reads {label}")
                log.append(f"point: {cell}/{pin} ({edit.nl.cells[cell][0]}) reads {label}")
            elif move[0] == "split":
                _, cell, pin, label, tree = move
                plan = split_plan(cell, pin, candidates[label][0], 3, label)
                if not plan or plan[0] >= 0:
                    continue
                copies = apply_split(cell, pin, make(label), plan[2], label)
                log.append(f"point: split {cell} ({edit.nl.cells[cell][0]}) with {pin} reading {label}: "
                           f"{copies} copies")
                used |= {(cell, pin)}
            elif move[0] == "version":
                _, net, source, label, chosen = move
                value = substitutions()[(source, label)].value(net)
                if clean({load: value for load in chosen}) >= 0:
                    continue
                before = len(edit.cells_added)
                inside = version_in_place(net, source, label)
                copy = version_copy(net, source, label, inside)
                if copy != net:
                    for load in chosen:
                        edit.rewire(load[0], load[1], copy, f"reads {net} with {source[1]} as {label}")
                log.append(f"point: version of {net} with {source[1]} as {label} for {len(chosen)} loads, "
                           f"{len(edit.cells_added) - before} copies")
                version_cache.clear()
            else:
                _, net, label, gate, chosen = move
                value = candidates[label][0]
                combined = (edit.value(net) & value) if gate == "and" else (edit.value(net) | value)
                if clean({load: combined for load in chosen}) >= 0:
                    continue
                term = edit.add_cell(GATES[gate], {"A": net, "B": make(label)}, f"{net} {gate} {label}")
                for load in chosen:
                    edit.rewire(load[0], load[1], term, f"reads {net} {gate} {label}")
                log.append(f"point: term {net} {gate.upper()} {label} for {len(chosen)} of "
                           f"{len(chosen) + len(edit.loads[net])} loads")
            used |= pins
            taken += 1
        differing = [key for key in edit.targets if edit.mismatch(key)]
        say(f"round {rounds} ({kind}): {taken} moves, {len(differing)} endpoints differ "
            f"({edit.total_mismatch()} pattern bits), {len(edit.cells_added)} cells")
        groups = collections.Counter(re.sub(r"\[\d+\]", "", f"{key[0]}/{key[1]}") for key in differing)
        print("eco_points: still differ: " + ", ".join(f"{name} {count}" for name, count in groups.most_common(12)),
              flush=True)
        if "stop" in options:
            import pickle
            sys.setrecursionlimit(100000)
            edit.compiled = {}
            edit.ev.compiled = {}
            edit.new_ev.compiled = {}
            with open(work / "state.pkl", "wb") as handle:
                pickle.dump({"edit": edit, "made": made, "rounds": rounds, "log": log, "report": report}, handle)
            if rounds >= int(options["stop"]):
                raise SystemExit("eco_points: stopped for inspection")
        if not differing:
            if extend_or_done():
                break

    swept = edit.sweep()
    made = {label: net for label, net in made.items() if net in edit.nl.driver}
    if swept:
        say(f"{swept} new cells that later moves left without loads removed")
    # a second, independent set of patterns before the proof
    fresh = dict(HELD)
    check_start = Evaluator(start, functions, fresh)
    check_new = Evaluator(new, functions, fresh)
    again = [key for key in edit.targets
             if check_start.value(start_points[key]) != check_new.value(new_points[key])]
    say(f"fresh patterns: {len(again)} endpoints differ")
    start.memo = {}
    pairs = [(key[0], key[1], start_points[key], new_points[key]) for key in sorted(edit.targets)]
    failed = prove(work, start, new, functions, pairs, dict(edit.ev.variables), set(HELD))
    if failed:
        # what the sweep leaves, SAT decides: equal where no pattern tells the two apart
        _, equal = sat_patterns(work, pairs, failed, edit.ev.variables, len(failed))
        say(f"SAT on the {len(failed)} endpoints that the sweep left: {len(equal)} equal")
        failed = [entry for entry in failed if entry not in equal]
    if failed or again:
        for base, pin in failed[:20]:
            say(f"not proved equal at {base}/{pin}")
        raise SystemExit(f"eco_points: {len(failed)} endpoints not proved equal to the new netlist")
    say(f"proved: the edited start equals the new netlist at all {len(pairs)} register inputs, "
        f"macro pins and outputs")
    report.extend(log)
    moved_pins = [entry for entry in sorted(edit.rewired.items()) if entry[0][0] not in
                  {name for name, _ in edit.cells_added}]
    report.append(f"cells added {len(edit.cells_added)}, load pins of start cells moved {len(moved_pins)}")
    for name, reason in edit.cells_added:
        report.append(f"cell {name} {edit.nl.cells[name][0]}: {reason}")
    for (cell, pin), (old, reason) in moved_pins:
        report.append(f"pin {cell}/{pin} from {old} to {edit.nl.cells[cell][1][pin]}: {reason}")

    # the edit list for the layout: new cells with their final connections, and the moved pins of
    # start cells
    added_names = {name for name, _ in edit.cells_added}
    with open(out_path, "w") as handle:
        handle.write(f"# generated by flow/eco_points.py from {options['start']} and {new_path}; do not edit\n")
        handle.write("set eco_new_cells {\n")
        for name, reason in edit.cells_added:
            master, pins = edit.nl.cells[name]
            peers = ""
            if is_boundary(master, directions):
                clock = new.cells[new.registers[name]][1].get("CLK")
                owner = name.split(".")[0]
                peers = " ".join(tcl_word(other) for other in sorted(start.registers)
                                 if other.split(".")[0] == owner and other not in created and other in new.registers
                                 and new.cells[new.registers[other]][1].get("CLK") == clock)
                if not peers:
                    raise SystemExit(f"eco_points: no register of {owner} shares the clock of {name}")
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            # a new register takes its counterpart's instance name
            out_name = new.registers[name] if name in created else name
            handle.write(f"  {{{tcl_word(out_name)} {master} {{{connections}}} {{{peers}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_rewired {\n")
        for (cell, pin), (old, _) in sorted(edit.rewired.items()):
            if cell in added_names:
                continue
            handle.write(f"  {{{tcl_word(cell)} {pin} {tcl_word(old)} {tcl_word(edit.nl.cells[cell][1][pin])}}}\n")
        handle.write("}\n")
    Path(report_path).write_text("\n".join(report) + "\n")
    say(f"{len(edit.cells_added)} cells added, {len(moved_pins)} load pins of start cells moved")


def tcl_list(text):
    """Words of a Tcl list of braced or plain words, as the edit list writes them."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise SystemExit("eco_points: unbalanced braces in the edit list")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_edit(path):
    text = Path(path).read_text()
    sections = {}
    for name in ("eco_new_cells", "eco_rewired"):
        match = re.search(r"^set " + name + r" \{\n(.*?)^\}", text, re.M | re.S)
        if not match:
            raise SystemExit(f"eco_points: {path} has no {name}")
        sections[name] = [tcl_list(entry) for entry in tcl_list(match.group(1))]
    return sections["eco_new_cells"], sections["eco_rewired"]


def load_map(netlist, directions):
    """The input pins that read each net, in the netlist's order."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if directions[master].get(base_pin(pin)) != "output":
                loads[net.lstrip("\\")].append((name, pin))
    return loads


def apply_edit(start, cells, rewired, directions):
    """Puts an edit list's new cells and moved pins into the start netlist."""
    for name, master, pins, _ in cells:
        if name in start.cells:
            raise SystemExit(f"eco_points: the start already holds a cell {name}")
        if master not in directions:
            raise SystemExit(f"eco_points: no Liberty view of {master} ({name})")
        words = tcl_list(pins)
        connections = dict(zip(words[::2], words[1::2]))
        start.cells[name] = (master, connections)
        for pin, net in connections.items():
            if directions[master].get(base_pin(pin)) == "output":
                start.driver[net] = (name, pin)
        if is_boundary(master, directions):
            start.registers[re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)] = name
    for cell, pin, old, net in rewired:
        if cell not in start.cells or pin not in start.cells[cell][1]:
            raise SystemExit(f"eco_points: the start has no pin {cell}/{pin}")
        if start.cells[cell][1][pin].lstrip("\\") != old.lstrip("\\"):
            raise SystemExit(f"eco_points: {cell}/{pin} is not on {old} in the start")
        start.cells[cell][1][pin] = net
    for net in {net for _, _, _, net in rewired} | {net for _, _, pins, _ in cells
                                                     for net in tcl_list(pins)[1::2]}:
        if net.lstrip("\\") not in start.driver and not (net in start.ports and start.ports[net] == "input"):
            raise SystemExit(f"eco_points: the edit reads a net {net} that nothing drives")
    start.memo = {}


def check_main(arguments):
    """Applies a committed edit list to the start netlist and proves the result equal to the new one."""
    options, arguments = read_options(arguments)
    new_path, edit_path, report_path, *libraries = arguments
    work = Path(options["work"])
    work.mkdir(parents=True, exist_ok=True)
    random.seed(4)
    directions = liberty_directions(libraries)
    functions = liberty_functions(libraries)
    new = Netlist(new_path, directions)
    start = Netlist(options["start"], directions, physical=True)
    cells, rewired = read_edit(edit_path)
    report = []

    def say(text):
        print(f"eco_points: {text}", flush=True)
        report.append(text)

    apply_edit(start, cells, rewired, directions)
    say(f"edit list {edit_path}: {len(cells)} cells added, {len(rewired)} load pins moved")
    # No new path between clock domains: every endpoint that a new register reaches within the cycle is
    # clocked as the register's counterpart in the new netlist is. The proof is combinational and would
    # not see a path that the logic masks, but timing and the crossings would.
    check_loads = collections.defaultdict(list)
    for name, (master, pins) in start.cells.items():
        for pin, net in pins.items():
            if directions[master].get(base_pin(pin)) != "output":
                check_loads[net.lstrip("\\")].append((name, pin))
    crossings = []
    for name, master, pins, _ in cells:
        if not is_boundary(master, directions):
            continue
        base = re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)
        clock = clock_of_net(new, directions, new.cells[new.registers[base]][1]["CLK"])
        if clock is None:
            raise SystemExit(f"eco_points: no clock found for the new register {base}")
        stack = [net.lstrip("\\") for pin, net in start.cells[name][1].items()
                 if directions[master].get(base_pin(pin)) == "output"]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in start.ports:
                crossings.append((base, "port", net))
            for load, pin in check_loads.get(net, ()):
                load_master = start.cells[load][0]
                if is_boundary(load_master, directions):
                    if "CLK" in start.cells[load][1] or load_master.startswith("fake"):
                        target = endpoint_clock(start, directions, load, pin)
                    else:
                        # a new register, whose clock the layout connects: its counterpart's
                        other = re.sub(r"\$_[A-Za-z0-9_]+_$", "", load)
                        target = clock_of_net(new, directions, new.cells[new.registers[other]][1]["CLK"])
                    if target != clock:
                        crossings.append((base, f"{load}/{pin}", target))
                else:
                    stack.extend(out.lstrip("\\") for out_pin, out in start.cells[load][1].items()
                                 if directions[load_master].get(base_pin(out_pin)) == "output")
    # The scan chains stay as they are: no scan input or enable moves, and no cell that drives one has
    # an input moved (with scan off they are no endpoints, so the proof would not see a change).
    chain_drivers = set()
    chain = []
    for name, (master, pins) in start.cells.items():
        if is_boundary(master, directions):
            for pin, net in pins.items():
                if base_pin(pin) in ("SI", "SE") and net.lstrip("\\") in start.driver:
                    chain_drivers.add(start.driver[net.lstrip("\\")][0])
    for cell, pin, old, net in rewired:
        if base_pin(pin) in ("SI", "SE") and is_boundary(start.cells[cell][0], directions):
            chain.append(f"{cell}/{pin}, a scan chain pin, moved")
        elif cell in chain_drivers and not is_boundary(start.cells[cell][0], directions):
            chain.append(f"{cell}/{pin} moved, and {cell} drives a scan chain pin")
    for text in chain[:20]:
        say(f"scan chain changed: {text}")
    say(f"scan chains: {len(chain)} scan pins or their drivers changed")
    for base, end, target in crossings[:20]:
        say(f"new path between clock domains: {base} reaches {end} ({target})")
    say(f"clock domains: {len(crossings)} endpoints reached from a new register of another clock")
    missing = sorted(set(new.registers) - set(start.registers))
    if missing:
        raise SystemExit(f"eco_points: registers of the new netlist that the edited start lacks: {missing[:5]}")
    start_points = endpoints(start)
    new_points = endpoints(new)
    pairs = [(key[0], key[1], start_points[key], new_points[key]) for key in sorted(new_points)
             if key in start_points]
    unmatched = sorted(key for key in new_points if key not in start_points)
    if unmatched:
        raise SystemExit(f"eco_points: endpoints of the new netlist that the edited start lacks: {unmatched[:5]}")
    variables = dict(HELD)
    start_values = Evaluator(start, functions, variables)
    new_values = Evaluator(new, functions, variables)
    differing = [entry for entry in pairs if start_values.value(entry[2]) != new_values.value(entry[3])]
    say(f"random patterns: {len(differing)} of {len(pairs)} endpoints differ")
    for base, pin, _, _ in differing[:20]:
        say(f"differs at {base}/{pin}")
    failed = prove(work, start, new, functions, pairs, dict(variables), set(HELD))
    if failed:
        # what the sweep leaves, SAT decides: equal where no pattern tells the two apart
        patterns, equal = sat_patterns(work, pairs, failed, variables, len(failed))
        say(f"SAT on the {len(failed)} endpoints that the sweep left: {len(equal)} equal, "
            f"{len(patterns)} with a pattern that tells them apart")
        failed = [entry for entry in failed if entry not in equal]
    for base, pin in failed[:20]:
        say(f"not proved equal at {base}/{pin}")
    if differing or failed or crossings or chain:
        Path(report_path).write_text("\n".join(report) + "\n")
        raise SystemExit(f"eco_points: {len(failed)} of {len(pairs)} endpoints not proved equal to the new netlist, "
                         f"{len(crossings)} reached from a new register of another clock, "
                         f"{len(chain)} scan pins or their drivers changed")
    say(f"proved: the edited 1.1 netlist equals the new netlist at all {len(pairs)} register inputs, macro "
        f"pins and outputs (scan_en and scan_mode at 0)")

    # what each point reaches, for the record
    loads = load_map(start, directions)

    def reached(net):
        groups = collections.Counter()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in loads[current]:
                master = start.cells[cell][0]
                if is_boundary(master, directions):
                    base = re.sub(r"\$_[A-Za-z0-9_]+_$", "", cell)
                    groups[re.sub(r"\[\d+\]", "", base) + "/" + re.sub(r"\[\d+\]", "", pin)] += 1
                    continue
                stack.extend(out.lstrip("\\") for out_pin, out in start.cells[cell][1].items()
                             if directions[master].get(base_pin(out_pin)) == "output")
        return groups

    for cell, pin, old, net in rewired:
        groups = reached(net)
        report.append(f"moved {cell}/{pin} ({start.cells[cell][0]}) from {old} to {net}; reaches "
                      + ", ".join(f"{name} {count}" for name, count in groups.most_common(6)))
    for name, master, pins, _ in cells:
        words = tcl_list(pins)
        inputs = [f"{pin}={net}" for pin, net in zip(words[::2], words[1::2])
                  if directions[master].get(base_pin(pin)) != "output"]
        report.append(f"cell {name} {master} ({' '.join(inputs)})")
    Path(report_path).write_text("\n".join(report) + "\n")


def reduce_main(arguments):
    """Takes out what an edit list holds twice. The search adds its moves round by round, and a later move
    often gives a net of the start, or a cell that an earlier move added, the function that an earlier
    copy computes, or takes a moved pin's old net to the function that the pin reads now. On the edited
    start's values over the patterns (random, and those of --cex), three kinds of step are taken until
    none is left:

    - a moved pin whose old net now computes what it reads goes back to that net;
    - the loads of a new gate whose output computes what another net computes move to that net, a start
      net first (never into the gate's own fan-out, and only to a net whose registers' clocks are among
      those of the gate's output, so that no path from another clock comes with it);
    - a new gate left without loads is removed;
    - a copy of a start gate that is left without loads moves into that gate, which then changes in place.

    A net that is constant with scan off takes no new loads.

    New registers and their input nets stay. The result is proved equal to the new netlist at every
    register input, macro pin and output; where the sweep and SAT find an endpoint that differs, the SAT
    patterns join the others and the steps are taken again from the given list, up to --rounds times."""
    options, arguments = read_options(arguments)
    new_path, edit_path, search_report, out_path, report_path, *libraries = arguments
    work = Path(options["work"])
    work.mkdir(parents=True, exist_ok=True)
    random.seed(5)
    set_patterns(int(options.get("patterns", "8192")))
    width = PATTERNS
    directions = liberty_directions(libraries)
    functions = liberty_functions(libraries)
    new = Netlist(new_path, directions)
    cells, rewired = read_edit(edit_path)
    report = []

    def say(text):
        print(f"eco_points: {text}", flush=True)
        report.append(text)

    # each cell's and moved pin's reason, from the search's report
    search_lines = Path(search_report).read_text().splitlines()
    cell_reasons, pin_reasons = {}, {}
    head = []
    for line in search_lines:
        match = re.match(r"^cell (\S+) (\S+): (.*)$", line)
        if match:
            cell_reasons[match.group(1)] = match.group(3)
            continue
        match = re.match(r"^pin (.+)/(\S+) from (\S+) to (\S+): (.*)$", line)
        if match:
            pin_reasons[(match.group(1), match.group(2))] = (match.group(4), match.group(5))
            continue
        if line.startswith("cells added "):
            continue
        head.append(line)
    extra = []
    for path in [entry for entry in options.get("cex", "").split(",") if entry]:
        extra.extend(read_counterexamples(path))
    say(f"edit list {edit_path}: {len(cells)} cells added, {len(rewired)} load pins moved; "
        f"{width} random patterns and {len(extra)} of earlier runs")
    rounds = int(options.get("rounds", "6"))
    for attempt in range(1, rounds + 1):
        start = Netlist(options["start"], directions, physical=True)
        original = {(name, pin): net.lstrip("\\") for name, (master, pins) in start.cells.items()
                    for pin, net in pins.items()}
        apply_edit(start, cells, rewired, directions)
        added = [name for name, _, _, _ in cells]
        added_set = set(added)
        registers_added = {name for name in added if is_boundary(start.cells[name][0], directions)}
        # values: random patterns first, then those of earlier runs and of earlier proofs
        set_patterns(width)
        variables = dict(HELD)
        values = Evaluator(start, functions, variables)
        for net in list(start.driver):
            values.value(net)
        for pattern in extra:
            for key in pattern:
                values.cut(key)
        add_patterns(variables, extra, width)
        set_patterns(width + len(extra))
        for key in HELD:
            variables[key] = 0
        values = Evaluator(start, functions, variables)
        loads = collections.defaultdict(set, {net: set(pins) for net, pins in load_map(start, directions).items()})

        def outputs(name):
            master, pins = start.cells[name]
            return [net.lstrip("\\") for pin, net in pins.items() if directions[master].get(base_pin(pin)) == "output"]

        value_of = {}
        for net in list(start.driver):
            value_of[net.lstrip("\\")] = values.value(net)
        by_value = collections.defaultdict(list)
        for net, value in value_of.items():
            by_value[value].append(net)
        clock_memo = {}

        def register_clock(name):
            if name not in clock_memo:
                pins = start.cells[name][1]
                clock = None
                for pin in ("CLK", "clk", "rclk"):
                    if pin in pins:
                        clock = clock_of_net(start, directions, pins[pin])
                        break
                else:
                    base = re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)
                    if base in new.registers:
                        clock = clock_of_net(new, directions, new.cells[new.registers[base]][1].get("CLK", ""))
                clock_memo[name] = clock or f"register {name}"
            return clock_memo[name]

        def support(net):
            """The clocks of the registers (and the inputs) that a net reads within the cycle."""
            found = set()
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current not in start.driver:
                    if current in start.ports or re.sub(r"\[\d+\]$", "", current) in start.ports:
                        found.add(f"input {current}")
                    continue
                name = start.driver[current][0]
                if is_boundary(start.cells[name][0], directions):
                    found.add(register_clock(name))
                    continue
                stack.extend(inner.lstrip("\\") for _, inner in start.inputs(name))
            return found

        def fanout(net):
            seen = set()
            stack = [net]
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for name, _ in loads.get(current, ()):
                    if not is_boundary(start.cells[name][0], directions):
                        stack.extend(outputs(name))
            return seen

        def rewire(name, pin, net):
            old = start.cells[name][1][pin].lstrip("\\")
            loads[old].discard((name, pin))
            start.cells[name][1][pin] = net
            loads[net].add((name, pin))

        why = {}
        steps = collections.Counter()

        def sweep_from(name):
            """Removes a new gate left without loads, and the new gates that only it read."""
            removed = False
            sweep = [name]
            while sweep:
                current = sweep.pop()
                if current not in start.cells or current not in added_set or current in registers_added:
                    continue
                if any(loads.get(out) or out in start.ports for out in outputs(current)):
                    continue
                for pin, inner in start.inputs(current):
                    loads[inner.lstrip("\\")].discard((current, pin))
                    driver = start.driver.get(inner.lstrip("\\"))
                    if driver:
                        sweep.append(driver[0])
                for out in outputs(current):
                    del start.driver[out]
                    by_value[value_of[out]].remove(out)
                del start.cells[current]
                steps["gate removed"] += 1
                removed = True
            return removed

        changed = True
        while changed:
            changed = False
            # moved pins back to their old nets
            for (name, pin), net in sorted(original.items()):
                if name not in start.cells or pin not in start.cells[name][1]:
                    continue
                current = start.cells[name][1][pin].lstrip("\\")
                if current == net or net not in value_of or value_of[net] != value_of.get(current):
                    continue
                if name in added_set:
                    continue
                if any(net in fanout(out) for out in outputs(name)) if not is_boundary(
                        start.cells[name][0], directions) else False:
                    continue
                if not support(net) <= support(current):
                    continue
                rewire(name, pin, net)
                why[(name, pin)] = None
                steps["pin back"] += 1
                changed = True
            # new gates whose output another net computes: downstream gates first
            levels = {}

            def level(name):
                stack = [name]
                while stack:
                    current = stack[-1]
                    if current in levels:
                        stack.pop()
                        continue
                    pending = []
                    for _, inner in start.inputs(current):
                        driver = start.driver.get(inner.lstrip("\\"))
                        if driver and driver[0] in added_set and driver[0] not in registers_added \
                                and driver[0] not in levels:
                            pending.append(driver[0])
                    if pending:
                        stack.extend(pending)
                        continue
                    levels[current] = 1 + max([levels[start.driver[inner.lstrip("\\")][0]]
                                               for _, inner in start.inputs(current)
                                               if start.driver.get(inner.lstrip("\\"), ("",))[0] in levels]
                                              + [0])
                    stack.pop()
                return levels[name]

            gates = [name for name in added if name in start.cells and name not in registers_added]
            for name in sorted(gates, key=lambda name: (-level(name), added.index(name))):
                if name not in start.cells:
                    continue
                for out in outputs(name):
                    readers = sorted(loads.get(out, ()))
                    if not readers or any(reader in registers_added for reader, _ in readers):
                        continue
                    # a net that is constant with scan off (the inverse of scan_mode, a tie) takes no
                    # new loads: it may feed the clock muxes, and it is constant only in this mode
                    if value_of[out] in (0, MASK):
                        continue
                    below = fanout(out)
                    mine = support(out)
                    choices = sorted((start.driver[other][0] in added_set, other) for other in by_value[value_of[out]]
                                     if other != out and other not in below and other in start.driver
                                     and start.driver[other][0] in start.cells)
                    for _, other in choices:
                        if not support(other) <= mine:
                            continue
                        for reader, pin in readers:
                            rewire(reader, pin, other)
                            why[(reader, pin)] = (other, out, name)
                        steps["gate merged"] += 1
                        changed = True
                        break
                # a gate left without loads goes
                if sweep_from(name):
                    changed = True
            # a copy whose start gate is left without loads: the start gate takes the copy's inputs
            # and loads, and the copy goes (the gate is changed in place)
            for name in list(added):
                if name not in start.cells or name in registers_added:
                    continue
                match = re.match(r"copy of (\S+) ", cell_reasons.get(name, ""))
                if not match or match.group(1) not in start.cells or match.group(1) in added_set:
                    continue
                host = match.group(1)
                master = start.cells[name][0]
                if start.cells[host][0] != master or any(loads.get(out) or out in start.ports
                                                         for out in outputs(host)):
                    continue
                host_outputs = {pin: net.lstrip("\\") for pin, net in start.cells[host][1].items()
                                if directions[master].get(base_pin(pin)) == "output"}
                for pin, net in start.inputs(name):
                    if start.cells[host][1][pin].lstrip("\\") != net.lstrip("\\"):
                        rewire(host, pin, net.lstrip("\\"))
                        why[(host, pin)] = ("in place", name)
                for pin, net in list(start.cells[name][1].items()):
                    if directions[master].get(base_pin(pin)) != "output":
                        continue
                    net = net.lstrip("\\")
                    target = host_outputs[pin]
                    for reader, reader_pin in sorted(loads.get(net, ())):
                        rewire(reader, reader_pin, target)
                        why[(reader, reader_pin)] = ("in place", name)
                    by_value[value_of[target]].remove(target)
                    value_of[target] = value_of[net]
                    by_value[value_of[target]].append(target)
                for pin, inner in start.inputs(name):
                    loads[inner.lstrip("\\")].discard((name, pin))
                for out in outputs(name):
                    del start.driver[out]
                    by_value[value_of[out]].remove(out)
                del start.cells[name]
                steps["copy made in place"] += 1
                changed = True
        kept = [entry for entry in cells if entry[0] in start.cells]
        moved = sorted((name, pin) for (name, pin), net in original.items()
                       if name in start.cells and start.cells[name][1][pin].lstrip("\\") != net)
        say(f"round {attempt}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(steps.items()))
            + f"; {len(kept)} cells added, {len(moved)} load pins moved")
        # the proof
        start.memo = {}
        start_points = endpoints(start)
        new_points = endpoints(new)
        pairs = [(key[0], key[1], start_points[key], new_points[key]) for key in sorted(new_points)
                 if key in start_points]
        if len(pairs) != len(new_points):
            raise SystemExit("eco_points: endpoints of the new netlist that the reduced edit lacks")
        failed = prove(work, start, new, functions, pairs, dict(variables), set(HELD))
        if not failed:
            break
        patterns, equal = sat_patterns(work, pairs, failed, variables, int(options.get("counterexamples", "256")))
        say(f"round {attempt}: {len(failed)} endpoints not proved by the sweep, {len(equal)} equal by SAT, "
            f"{len(patterns)} patterns that tell the others apart")
        if not patterns:
            if len(equal) == len(failed):
                break
            raise SystemExit("eco_points: the sweep left endpoints that SAT found equal, none with a pattern")
        extra.extend(pattern for _, pattern in patterns)
    else:
        raise SystemExit(f"eco_points: the reduced edit was not proved in {rounds} rounds")
    say(f"proved: the reduced edit equals the new netlist at all {len(pairs)} register inputs, macro pins and "
        f"outputs")
    with open(work / "counterexamples.jsonl", "w") as handle:
        for pattern in extra:
            handle.write(json.dumps(sorted([list(key), bit] for key, bit in pattern.items())) + "\n")

    # the reduced list, and its report: the search's log, this reduction, and each cell's and pin's reason
    with open(out_path, "w") as handle:
        handle.write(f"# generated by flow/eco_points.py --reduce from {edit_path}; do not edit\n")
        handle.write("set eco_new_cells {\n")
        for name, master, _, peers in kept:
            connections = " ".join(f"{pin} {tcl_word(net.lstrip(chr(92)))}"
                                   for pin, net in sorted(start.cells[name][1].items()))
            handle.write(f"  {{{tcl_word(name)} {master} {{{connections}}} {{{peers}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_rewired {\n")
        for name, pin in moved:
            handle.write(f"  {{{tcl_word(name)} {pin} {tcl_word(original[(name, pin)])} "
                         f"{tcl_word(start.cells[name][1][pin].lstrip(chr(92)))}}}\n")
        handle.write("}\n")
    lines = [f"# generated by flow/eco_points.py: the report of the search ({search_report}), then that of its "
             f"reduction (lines 'reduction:'), then each cell's and moved pin's reason; do not edit"]
    lines += [line for line in head if not line.startswith("#")] + [f"reduction: {line}" for line in report]
    lines.append(f"cells added {len(kept)}, load pins of start cells moved {len(moved)}")
    for name, master, _, _ in kept:
        base = re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)
        reason = cell_reasons.get(name, cell_reasons.get(base))
        if reason is None:
            raise SystemExit(f"eco_points: the search report gives no reason for {name}")
        lines.append(f"cell {name} {master}: {reason}")
    for name, pin in moved:
        net = start.cells[name][1][pin].lstrip("\\")
        if (name, pin) in why and why[(name, pin)] and why[(name, pin)][0] == "in place":
            copy = why[(name, pin)][1]
            reason = f"in place of {copy} ({cell_reasons[copy]}), whose start gate has no other loads"
        elif (name, pin) in why and why[(name, pin)]:
            other, out, gate = why[(name, pin)]
            reason = f"reads {other}, which computes what {out} of the removed {gate} computed"
        elif (name, pin) in pin_reasons and pin_reasons[(name, pin)][0].lstrip("\\") == net:
            reason = pin_reasons[(name, pin)][1]
        else:
            reason = f"reads {net}"
        lines.append(f"pin {name}/{pin} from {original[(name, pin)]} to {net}: {reason}")
    Path(report_path).write_text("\n".join(lines) + "\n")
    say(f"{len(kept)} cells added, {len(moved)} load pins of start cells moved")


if __name__ == "__main__":
    if sys.argv[1] == "--check":
        check_main(sys.argv[2:])
    elif sys.argv[1] == "--reduce":
        reduce_main(sys.argv[2:])
    elif sys.argv[1] == "--pack":
        pack_main(sys.argv[2:])
    else:
        main(sys.argv[1:])
