#!/usr/bin/env python3
"""Random-vector comparison of gate netlists for the metal-only respin."""

import argparse
import random
import re
import sys

WIDTH = 512
MAX_FANOUT = 8
ALL = (1 << WIDTH) - 1

# Spare cells by their short name in the patch files.
SPARE_CELLS = {
    "flop": "sg13g2_sdfrbpq_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "mux2": "sg13g2_mux2_1",
    "a21o": "sg13g2_a21o_1",
}


def read_liberty(path):
    """{cell: (inputs, {output: python expression}, sequential)}"""
    text = open(path).read()
    cells = {}
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = chunk.split(")")[0].strip('" ')
        outputs = {}
        inputs = []
        for pin, body in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', chunk, re.S):
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', body)
            function = re.search(r'function\s*:\s*"([^"]*)"', body)
            if direction and direction.group(1) == "input":
                inputs.append(pin)
            elif function:
                outputs[pin] = function.group(1)
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", chunk))
        expressions = {}
        for pin, function in outputs.items():
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "ALL", re.sub(r"\b0\b", "0", expression))
            expressions[pin] = expression
        cells[name] = (inputs, expressions, sequential)
    return cells


class Netlist:
    """A flat gate netlist: instances, their pin nets, and the top ports."""

    def __init__(self, path):
        text = open(path).read()
        self.inputs = []
        self.outputs = []
        for direction, width, names in re.findall(r"\b(input|output)\s+(\[[^\]]*\])?\s*([^;]*);", text):
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                bits = [name]
                if width:
                    high, low = (int(v) for v in width.strip("[]").split(":"))
                    bits = ["%s[%d]" % (name, b) for b in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        body = text[text.find(");") + 2:]
        for cell, name, pins in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
            if cell in ("input", "output", "wire", "assign", "module", "endmodule"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
                if net:
                    connections[pin] = clean(net)
            self.instances[clean(name)] = [cell, connections]
        self.assigns = [(clean(a), clean(b)) for a, b in
                        re.findall(r"\bassign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body)]

    def registers(self, library):
        """{register name: instance} for every flop, named as in the RTL. A spare flop that an
        earlier respin put to use is named by its output net, which that respin named after its
        register."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            if cell in library and library[cell][2] and "lgcp" not in cell and "dl" not in cell[7:9]:
                if name.startswith("spare_"):
                    if pins.get("Q", "").startswith(("spare_", "net", "_")) or "Q" not in pins:
                        continue
                    found[pins["Q"]] = name
                    continue
                found[name.split("$")[0]] = name
        return found

    def register_name(self, instance):
        """The RTL register that a flop instance holds."""
        if instance.startswith("spare_"):
            return self.instances[instance][1].get("Q", instance)
        return instance.split("$")[0]


def clean(name):
    """Names as the layout database holds them: escaped identifiers lose the backslash and
    keep their brackets escaped."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def evaluate(netlist, library, sources, constants):
    """Values of every net, with register outputs and inputs taken from sources."""
    values = {"1'b0": 0, "1'b1": ALL, "1'h0": 0, "1'h1": ALL}
    for port in netlist.inputs:
        values[port] = constants.get(port, sources(("port", port)))
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in library:
            # macros: every output pin is free
            for pin, net in pins.items():
                if pin.startswith(("Q", "A_DOUT", "B_DOUT", "DOUT")):
                    values[net] = sources(("macro", name + "/" + pin))
            continue
        inputs, expressions, sequential = library[cell]
        for pin, expression in expressions.items():
            if pin not in pins:
                continue
            if sequential:
                values[pins[pin]] = sources(("register", netlist.register_name(name), pin))
            else:
                drivers[pins[pin]] = (name, pin)
    for left, right in netlist.assigns:
        drivers[left] = ("assign", right)

    order = []
    state = {}
    for net in drivers:
        if net in values or state.get(net) == 2:
            continue
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                state[current] = 2
                order.append(current)
                continue
            if state.get(current) or current in values or current not in drivers:
                continue
            state[current] = 1
            stack.append((current, True))
            name, pin = drivers[current]
            if name == "assign":
                stack.append((pin, False))
                continue
            cell, pins = netlist.instances[name]
            for input_pin in library[cell][0]:
                if input_pin in pins:
                    stack.append((pins[input_pin], False))
    for net in order:
        name, pin = drivers[net]
        if name == "assign":
            values[net] = values.get(pin, 0)
            continue
        cell, pins = netlist.instances[name]
        scope = {"ALL": ALL}
        for input_pin in library[cell][0]:
            scope[input_pin] = values.get(pins.get(input_pin), 0)
        values[net] = eval(library[cell][1][pin], {}, scope) & ALL
    return values


def next_state(instance, netlist, library, values):
    cell, pins = netlist.instances[instance]
    data = values.get(pins.get("D"), 0)
    if "SCE" in pins:
        enable = values.get(pins["SCE"], 0)
        data = (data & ~enable | values.get(pins.get("SCD"), 0) & enable) & ALL
    return data


def compare(golden, candidate, library, constants, seed):
    """Compare points (register next states, output ports) that differ."""
    rng = random.Random(seed)
    cache = {}

    def sources(key):
        if key not in cache:
            cache[key] = rng.getrandbits(WIDTH)
        return cache[key]

    golden_values = evaluate(golden, library, sources, constants)
    candidate_values = evaluate(candidate, library, sources, constants)
    golden_registers = golden.registers(library)
    candidate_registers = candidate.registers(library)
    differ, missing = [], []
    for register, instance in sorted(golden_registers.items()):
        if register not in candidate_registers:
            missing.append(register)
            continue
        a = next_state(instance, golden, library, golden_values)
        b = next_state(candidate_registers[register], candidate, library, candidate_values)
        if a != b:
            differ.append(register)
    for port in golden.outputs:
        if port.startswith("scan_out"):
            continue
        if golden_values.get(port, 0) != candidate_values.get(port, 0):
            differ.append(port)
    return differ, missing


def read_patch(path):
    """Taps and cells of one change: ({tap: expression}, [(name, kind, output, {pin: source})])."""
    taps = {}
    cells = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == "tap" and len(fields) >= 3:
            taps[fields[1]] = " ".join(fields[2:])
            continue
        if len(fields) < 4 or fields[1] not in SPARE_CELLS:
            sys.exit("%s:%d: expected NAME KIND OUTPUT PIN=SOURCE.. or tap NAME EXPRESSION" % (path, number))
        pins = dict(field.split("=", 1) for field in fields[3:])
        near = pins.pop("near", None)
        cells.append((fields[0], fields[1], fields[2], pins, near))
    return taps, cells


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Patcher:
    """Applies patch cells to a netlist in memory and records the edits for the layout."""

    OUTPUT_PIN = {"flop": "Q", "nand2": "Y", "nor2": "Y", "mux2": "X", "a21o": "X"}

    def __init__(self, netlist, library, tap_values):
        self.netlist = netlist
        self.library = library
        self.registers = netlist.registers(library)
        self.tap_values = tap_values
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin in library.get(cell, ([], {}, 0))[1]:
                if pin in pins:
                    self.drivers[pins[pin]] = (name, pin)
        self.plan = []
        self.fanout = None

    def hold_path(self, register, depth=3):
        """Cells that take the register's output back to its D pin as the held value, on a path
        that starts at the output, and the buffers and inverters on that path whose output also
        feeds other logic, each as (cell, its output net, the next cell towards D, inverted)."""
        q = self.netlist.instances[register][1]["Q"]
        if self.fanout is None:
            self.fanout = {}
            for cell, pins in self.netlist.instances.values():
                for pin, net in pins.items():
                    if pin not in self.library.get(cell, ([], {}, 0))[1]:
                        self.fanout[net] = self.fanout.get(net, 0) + 1
        found = set()
        shared = []
        level = [(self.netlist.instances[register][1]["D"], [])]
        for _ in range(depth + 1):
            following = []
            for net, path in level:
                driver = self.drivers.get(net)
                if driver is None:
                    continue
                cell, pins = self.netlist.instances[driver[0]]
                inputs, _, sequential = self.library[cell]
                repeater = cell.startswith(("sg13g2_buf_", "sg13g2_inv_"))
                if sequential or (path and self.fanout.get(net, 0) != 1 and not repeater):
                    continue
                step = path + [(driver[0], net)]
                if q in (pins.get(pin) for pin in inputs):
                    found.update(instance for instance, _ in step)
                    # Walk from the output towards D and note the repeaters that others share.
                    inverted = False
                    for index in range(len(step) - 1, 0, -1):
                        instance, output = step[index]
                        inverted ^= self.netlist.instances[instance][0].startswith("sg13g2_inv_")
                        if self.fanout.get(output, 0) > 1:
                            shared.append((instance, output, step[index - 1][0], inverted))
                following.extend((pins[pin], step) for pin in inputs if pin in pins)
            level = following
        return found, shared

    def scan_only(self, net):
        """True where the net feeds scan data pins alone, through buffers and delay cells."""
        sinks = [(cell, pins, pin) for cell, pins in self.netlist.instances.values()
                 for pin, value in pins.items()
                 if value == net and pin not in self.library.get(cell, ([], {}, 0))[1]]
        for cell, pins, pin in sinks:
            if pin == "SCD":
                continue
            if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and self.scan_only(pins["X"]):
                continue
            return False
        return bool(sinks)

    def loads_of(self, net, own):
        """Input pins on a net, but for scan data, spares and the cells in own. A hold or repair
        buffer that leads to scan data alone also stays, or gating would cut the chain in shift."""
        found = []
        for instance, (cell, instance_pins) in self.netlist.instances.items():
            outputs = self.library.get(cell, ([], {}, 0))[1]
            if instance in own or instance.startswith("spare_"):
                continue
            for pin, value in instance_pins.items():
                if value == net and pin != "SCD" and pin not in outputs:
                    if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and self.scan_only(instance_pins["X"]):
                        continue
                    found.append((instance, pin))
        return found

    def pin_count(self, net):
        """Input pins on a net, spares and scan data included."""
        count = 0
        for cell, pins in self.netlist.instances.values():
            outputs = self.library.get(cell, ([], {}, 0))[1]
            count += sum(1 for pin, value in pins.items() if value == net and pin not in outputs)
        return count

    def with_room(self, net, pending=()):
        """The net, or where it already drives the kit's fanout limit, another net of its buffer
        and inverter tree with the same value that can take one more load: first below it,
        then below each buffer above it.
        Repair and scan can fill a register's own net. Pending nets are those that the cell
        being added already takes on its other pins."""
        def room(candidate):
            return self.pin_count(candidate) + list(pending).count(candidate) < MAX_FANOUT

        def below(top):
            # Buffers keep the value and inverters flip it, so a net an even number of
            # inverters below also serves.
            level = [(top, False)]
            while level:
                following = []
                for candidate, inverted in level:
                    if not inverted and room(candidate):
                        return candidate
                    for cell, pins in sorted(self.netlist.instances.values(), key=lambda entry: str(entry[1])):
                        if cell.startswith("sg13g2_buf_") and pins.get("A") == candidate:
                            following.append((pins["X"], inverted))
                        elif cell.startswith("sg13g2_inv_") and pins.get("A") == candidate:
                            following.append((pins["Y"], not inverted))
                level = following
            return None

        top = net
        while True:
            found = below(top)
            if found is not None:
                return found
            driver = self.drivers.get(top)
            if driver is None or not self.netlist.instances[driver[0]][0].startswith("sg13g2_buf_"):
                break
            top = self.netlist.instances[driver[0]][1]["A"]
        sys.exit("%s drives %d pins and no net of its buffer tree has room for another load"
                 % (net, self.pin_count(net)))

    def register(self, name):
        for key in (name, escape(name)):
            if key in self.registers:
                return self.registers[key]
        sys.exit("no register " + name)

    def location(self, reference):
        """(instance, pin) for REG/PIN, or for REG/PIN/PIN2: pin PIN2 of the cell driving REG/PIN,
        and so on back through the drivers for REG/PIN/PIN2/PIN3.."""
        parts = reference.split("/")
        instance, pin = self.register(parts[0]), parts[1]
        for following in parts[2:]:
            net = self.netlist.instances[instance][1][pin]
            driver = self.drivers.get(net)
            if driver is None:
                sys.exit("no cell drives " + reference)
            instance, pin = driver[0], following
            if pin not in self.netlist.instances[instance][1]:
                sys.exit("%s: %s has no pin %s" % (reference, instance, pin))
        return instance, pin

    def source(self, value, pending=()):
        kind, _, rest = value.partition(":")
        if value in ("low", "high"):
            return "@" + value
        if kind == "q":
            return self.with_room(self.netlist.instances[self.register(rest)][1]["Q"], pending)
        if kind in ("pin", "drv"):
            instance, pin = self.location(rest)
            net = self.netlist.instances[instance][1][pin]
            # clock leaves are counted when the spares are placed, and carry no buffer
            return net if pin == "CLK" else self.with_room(net, pending)
        if kind == "tap":
            return self.with_room(self.tap_values[rest], pending)
        if kind == "new":
            return escape(rest)
        sys.exit("unknown source " + value)

    def placement_hint(self, near):
        """Objects whose mean position the layout takes for the cell instead of its nets':
        registers (q:REG) and cells of the change placed before it (cell:NAME)."""
        items = []
        for reference in near.split(","):
            kind, _, rest = reference.partition(":")
            if kind == "q":
                items.append("inst:" + self.register(rest))
            elif kind == "cell":
                items.append(reference)
            else:
                sys.exit("unknown placement hint " + reference)
        return items

    def add(self, name, kind, output, pins, near=None):
        connections = {}
        for pin, value in pins.items():
            connections[pin] = self.source(value, connections.values())
        moved = []
        target, _, rest = output.partition(":")
        if target == "new":
            net = escape(rest)
        else:
            net = "eco_" + name
        if target == "loads":
            old = self.source(rest)
            if old in self.netlist.outputs:
                sys.exit("patch moves a port net: " + old)
            # The register's own hold multiplexer keeps the ungated value, as do scan data pins.
            own = set()
            shared = []
            if rest.startswith("q:"):
                register = self.register(rest[2:])
                own, shared = self.hold_path(register)
                shared_cells = {instance for instance, _, _, _ in shared}
                for instance in own - shared_cells:
                    cell, cell_pins = self.netlist.instances[instance]
                    (out_pin,) = self.library[cell][1]
                    if self.loads_of(cell_pins[out_pin], own | {register}):
                        sys.exit("%s: %s of the hold multiplexer also feeds other logic" % (name, instance))
            moved = self.loads_of(old, own)
            # A buffer or inverter that the hold path shares with other logic stays on the ungated
            # value, and its other loads take a gated copy of its output: the same multiplexer with
            # the forced value inverted behind an odd number of inverters.
            for index, (instance, output, towards_d, inverted) in enumerate(shared):
                if kind != "mux2" or pins.get("A0") != rest or pins.get("A1") not in ("low", "high"):
                    sys.exit("%s: the hold path of %s shares %s, which only a gating mux2 can copy"
                             % (name, rest, instance))
                forced = pins["A1"]
                if inverted:
                    forced = "high" if forced == "low" else "low"
                held = {"S": connections["S"], "A0": output, "A1": "@" + forced}
                held_net = "eco_%s_held%d" % (name, index)
                held_moved = [(load, pin) for load, pin in self.loads_of(output, own) if load != towards_d]
                for load, pin in held_moved:
                    self.netlist.instances[load][1][pin] = held_net
                live = dict(held)
                for pin, value in live.items():
                    if value.startswith("@"):
                        live[pin] = "1'b1" if value == "@high" else "1'b0"
                live["X"] = held_net
                self.netlist.instances["spare_%s_held%d" % (name, index)] = [SPARE_CELLS["mux2"], live]
                self.plan.append(("%s_held%d" % (name, index), "mux2", held_net, held, held_moved))
        elif target in ("pin", "drv"):
            moved.append(self.location(rest))
        elif target != "new":
            sys.exit("unknown output " + output)
        for instance, pin in moved:
            self.netlist.instances[instance][1][pin] = net
        live = {pin: value for pin, value in connections.items()}
        for pin, value in live.items():
            if value.startswith("@"):
                live[pin] = "1'b1" if value == "@high" else "1'b0"
        live[self.OUTPUT_PIN[kind]] = net
        instance = "spare_" + name
        if kind == "flop":
            # named after its register, so that both netlists give it the same start value
            live.setdefault("SCE", "1'b0")
            instance = escape(rest) + "$spare_" + name
        self.netlist.instances[instance] = [SPARE_CELLS[kind], live]
        self.plan.append((name, kind, net, connections, moved) + ((self.placement_hint(near),) if near else ()))

    def write_plan(self, handle):
        for name, kind, net, connections, moved, *near in self.plan:
            pins = " ".join("%s {%s}" % (pin, value) for pin, value in sorted(connections.items()))
            loads = " ".join("{%s} %s" % (instance, pin) for instance, pin in moved)
            hint = " {%s}" % " ".join("{%s}" % item for item in near[0]) if near else ""
            handle.write("%s %s {%s} {%s} {%s}%s\n" % (name, SPARE_CELLS[kind], net, pins, loads, hint))


def resolve_taps(netlist, library, taps, constants, seed):
    """Nets whose random values equal each tap's expression; a tap must match one net."""
    if not taps:
        return {}
    rng = random.Random(seed)
    cache = {}

    def sources(key):
        if key not in cache:
            cache[key] = rng.getrandbits(WIDTH)
        return cache[key]

    values = evaluate(netlist, library, sources, constants)
    registers = netlist.registers(library)

    def register_value(name):
        instance = registers.get(escape(name), registers.get(name))
        if instance is None:
            sys.exit("tap names no register " + name)
        return sources(("register", netlist.register_name(instance), "Q"))

    # Ports are left out: logic must take an input after its port buffer.
    by_value = {}
    ports = set(netlist.inputs)
    for net, value in values.items():
        if not net.startswith("1'") and net not in ports:
            by_value.setdefault(value, []).append(net)
    scope = {"P": lambda name: values[name], "R": register_value, "ALL": ALL}
    found = {}
    for name, expression in taps.items():
        value = eval(expression, {}, scope) & ALL
        if value in (0, ALL):
            sys.exit("tap %s is constant under the random vectors" % name)
        nets = sorted(by_value.get(value, []), key=lambda net: (net.startswith("net"), net))
        if not nets:
            sys.exit("tap %s: no net of the netlist computes %s" % (name, expression))
        found[name] = nets[0]
        print("tap %s = %s" % (name, nets[0]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=8, help="rounds of random vectors in a diff")
    parser.add_argument("--choices", action="append", default=[],
                        help="BUS=V1,V2,..: each vector takes one of these values, so rare decodes are hit")
    commands = parser.add_subparsers(dest="command", required=True)
    sub = commands.add_parser("diff", help="compare points where two netlists differ")
    sub.add_argument("golden")
    sub.add_argument("candidate")
    sub.add_argument("--patch", action="append", default=[], help="gates added to the candidate first")
    sub.add_argument("--report")
    sub.add_argument("--plan", help="resolved cells and moved pins, for the layout script")
    sub = commands.add_parser("taps", help="nets equal to expressions of ports P(name) and registers R(name)")
    sub.add_argument("netlist")
    sub.add_argument("expressions", nargs="+")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    constants = {"scan_en": 0}
    choice_rng = random.Random(args.seed + 1)
    for choice in args.choices:
        bus, listed = choice.split("=")
        options = [int(v, 0) for v in listed.split(",")]
        picks = [choice_rng.choice(options) for _ in range(WIDTH)]
        for bit in range(32):
            constants["%s[%d]" % (bus, bit)] = sum(1 << k for k, v in enumerate(picks) if v >> bit & 1)
    if args.command == "diff":
        golden = Netlist(args.golden)
        candidate = Netlist(args.candidate)
        gate_count = 0
        plans = []
        for path in args.patch:
            taps, cells = read_patch(path)
            patcher = Patcher(candidate, library, resolve_taps(candidate, library, taps, constants, args.seed))
            for cell in cells:
                patcher.add(*cell)
            gate_count += len(patcher.plan)
            print("%s: %d cells" % (path, len(patcher.plan)))
            plans.append(patcher)
        if args.plan:
            with open(args.plan, "w") as handle:
                for patcher in plans:
                    patcher.write_plan(handle)
        # Some changes show in a register's next state only from rare states, so the random
        # vectors are drawn again with a new seed for each round, and any round's miss counts.
        differ, missing = [], []
        for round_seed in range(args.seed, args.seed + args.rounds):
            round_differ, round_missing = compare(golden, candidate, library, constants, round_seed)
            differ += [point for point in round_differ if point not in differ]
            missing += [point for point in round_missing if point not in missing]
        lines = ["differ %s" % point for point in differ] + ["missing %s" % point for point in missing]
        lines.append("compare: %d registers in the golden, %d differ, %d missing, %d patch cells"
                     % (len(golden.registers(library)), len(differ), len(missing), gate_count))
        text = "\n".join(lines) + "\n"
        if args.report:
            open(args.report, "w").write(text)
        print(text if len(lines) < 200 else "\n".join(lines[:100] + ["..."] + lines[-3:]))
        if not args.patch:
            # a listing of the changed logic, which differs by design
            return 0
        print("PATCH %s" % ("EQUAL" if not differ and not missing else "DIFFERS"))
        return 0 if not differ and not missing else 1

    # taps: nets, or their complements, whose values equal an expression of ports and registers
    netlist = Netlist(args.netlist)
    rng = random.Random(args.seed)
    cache = {}

    def sources(key):
        if key not in cache:
            cache[key] = rng.getrandbits(WIDTH)
        return cache[key]

    values = evaluate(netlist, library, sources, constants)
    registers = netlist.registers(library)
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)
        by_value.setdefault(value ^ ALL, []).append("~" + net)
    scope = {"P": lambda name: values[name], "ALL": ALL,
             "R": lambda name: sources(("register", netlist.register_name(registers[escape(name)]), "Q"))}
    for expression in args.expressions:
        value = eval(expression, {}, scope) & ALL
        print("%s: %s" % (expression, " ".join(by_value.get(value, [])[:12]) or "no net"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
