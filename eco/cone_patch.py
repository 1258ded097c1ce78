#!/usr/bin/env python3

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "CON", "SN", "QN", "Q", "GCLK", "H", "L", "rdata_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeregfile|fakeram)")
CONSTANT = {"TIELOx1_ASAP7_75t_L": 0, "TIEHIx1_ASAP7_75t_L": 1}
SCAN_FLOP = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
             "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
             "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|[(){},.]")


def function_of(master):
    """NAND2x1_ASAP7_75t_SL and NAND2x2_ASAP7_75t_L compute alike."""
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_(L|SL|R)$", "", master)


class Netlist:
    def __init__(self, path):
        self.masters = {}                 # instance -> master
        self.pins = {}                    # instance -> {pin: net}
        self.driver = {}                  # net -> (instance, pin)
        self.loads = {}                   # net -> [(instance, pin)]
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if len(tokens) < 3 or tokens[0] in KEYWORDS or tokens[2] != "(":
                continue
            master, name = tokens[0], tokens[1].lstrip("\\")
            self.masters[name] = master
            pins = self.pins.setdefault(name, {})
            index = 3
            while index < len(tokens) and tokens[index] == ".":
                pin = tokens[index + 1]
                index += 3
                nets = []
                braced = tokens[index] == "{"
                if braced:
                    index += 1
                    while tokens[index] != "}":
                        if tokens[index] != ",":
                            nets.append(tokens[index].lstrip("\\"))
                        index += 1
                    index += 1
                elif tokens[index] != ")":
                    nets.append(tokens[index].lstrip("\\"))
                    index += 1
                index += 1                # ')'
                if index < len(tokens) and tokens[index] == ",":
                    index += 1
                if not braced:
                    bits = [(pin, nets[0])]
                else:
                    bits = [(f"{pin}[{len(nets) - 1 - k}]", net) for k, net in enumerate(nets)]
                for bit, net in bits:
                    pins[bit] = net
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.masters[name]))

    def endpoints(self):
        """Data, enable and macro input pins of the sequential cells."""
        for name, master in self.masters.items():
            if not self.sequential(name):
                continue
            for pin, net in self.pins[name].items():
                base = pin.split("[")[0]
                if base in OUTPUT_PINS or base in ("CLK", "rclk", "wclk", "SE", "SI"):
                    continue
                yield (name, pin), net


class Hasher:
    """Structural signature of each net: leaves are sequential outputs, ports and constants."""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table                # shared between netlists, so that ids compare
        self.memo = {}

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                item = ("port", current)
            else:
                name, pin = driver
                master = self.netlist.masters[name]
                if master in CONSTANT:
                    item = ("const", CONSTANT[master])
                elif self.netlist.sequential(name):
                    item = ("leaf", name, pin)
                else:
                    inputs = sorted((p, n) for p, n in self.netlist.pins[name].items() if p not in OUTPUT_PINS)
                    missing = [n for _, n in inputs if n not in self.memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    item = ("gate", function_of(master), pin, tuple((p, self.memo[n]) for p, n in inputs))
            stack.pop()
            self.memo[current] = self.table.setdefault(item, len(self.table))
        return self.memo[net]


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the frozen design's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--module", required=True,
                        help="instance prefix of the patched module; its registers and the endpoints "
                             "that their outputs reach through logic are the changed ones")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    layout = Netlist(args.layout)
    table = {}
    old_keys = Hasher(old, table)
    new_keys = Hasher(new, table)

    # CHANGED ENDPOINTS
    old_endpoint = {point: old_keys.key(net) for point, net in old.endpoints()}
    # A new synthesis restructures much else, which keeps its frozen gates.
    reached = {name for name in new.masters if name.startswith(args.module) and new.sequential(name)}
    front = [net for name in reached for pin, net in new.pins[name].items() if pin in OUTPUT_PINS]
    seen = set(front)
    while front:
        net = front.pop()
        for name, _ in new.loads.get(net, []):
            if new.sequential(name):
                reached.add(name)
                continue
            for pin, out in new.pins[name].items():
                if pin in OUTPUT_PINS and out not in seen:
                    seen.add(out)
                    front.append(out)
    changed = []
    added = []
    restructured = 0
    for point, net in new.endpoints():
        if point[0] not in old.masters:
            added.append(point)
        elif old_endpoint.get(point) != new_keys.key(net):
            if point[0] in reached:
                changed.append(point)
            else:
                restructured += 1
    outside = [name for name, _ in added if name not in reached]
    if outside:
        sys.exit(f"new registers outside the patched module's reach: {outside[:5]}")
    removed = sorted({name for name, _ in old_endpoint} - set(new.masters))
    if removed:
        sys.exit(f"registers removed by the patch, which this script does not handle: {removed[:5]}")

    # SIGNALS THAT THE LAYOUT ALREADY HAS
    # A net of the new netlist whose signature an old gate's output has is taken from
    # that gate, if the layout still holds it with the same function.
    existing = {}
    for net, (name, pin) in old.driver.items():
        if old.sequential(name):
            continue
        if name in layout.masters and function_of(layout.masters[name]) == function_of(old.masters[name]):
            existing.setdefault(old_keys.key(net), (name, pin))

    # CONES
    # Each changed or new endpoint takes its net from the new netlist, copying every
    # gate back to the registers, ports or existing signals.
    added_names = {name for name, _ in added}
    cells = {}
    new_nets = {}
    references = {}
    pending = []
    existing_used = set()

    def new_net(net):
        return new_nets.setdefault(net, f"eco_net_{len(new_nets)}")

    def reference(net):
        if net in references:
            return references[net]
        driver = new.driver.get(net)
        if driver is None:
            ref = ("port", net)
        elif driver[0] in added_names:
            ref = ("new", new_net(net))
        elif new.sequential(driver[0]):
            ref = ("db",) + driver
        elif new_keys.key(net) in existing:
            ref = ("db",) + existing[new_keys.key(net)]
            existing_used.add(ref)
        else:
            ref = ("new", new_net(net))
            if driver[0] not in cells:
                cells[driver[0]] = None
                pending.append(driver[0])
        references[net] = ref
        return ref

    for (name, pin), net in new.endpoints():
        if (name, pin) in changed or name in added_names:
            reference(net)
    for name in sorted(added_names, key=natural):
        cells[name] = None
        pending.append(name)
    while pending:
        name = pending.pop()
        connections = {}
        for pin, net in new.pins[name].items():
            if pin in OUTPUT_PINS:
                connections[pin] = ("new", new_net(net)) if net in new.loads else None
            elif name in added_names and pin == "CLK":
                continue
            else:
                connections[pin] = reference(net)
        cells[name] = connections

    # EDIT FILE
    def word(ref):
        return tcl_word(" ".join(ref))

    with open(args.out, "w") as out:
        order = sorted(added_names, key=natural) + [name for name in cells if name not in added_names]
        for name in order:
            connections = cells[name]
            master = new.masters[name]
            if name in added_names:
                out.write(f"eco_flop {tcl_word(name)} {SCAN_FLOP.get(master, master)} {{")
            else:
                out.write(f"eco_cell eco{name.strip('_')} {master} {{")
            out.write(" ".join(f"{pin} {word(ref)}" for pin, ref in connections.items() if ref))
            out.write("}\n")
        for name, pin in changed:
            out.write(f"eco_connect {tcl_word(name)} {pin} {word(reference(new.pins[name][pin]))}\n")

    gates = [name for name in cells if name not in added_names]
    with open(args.report, "w") as report:
        report.write(f"CONES {len(changed)} changed endpoints, {len(added)} new registers, "
                     f"{len(gates)} gates copied, {len(new_nets)} new nets, "
                     f"{len(existing_used)} existing signals reused, {restructured} other endpoints restructured\n")
        groups = {}
        for name, pin in changed + added:
            group = re.sub(r"\[\d+\]", "[*]", name)
            groups[group] = groups.get(group, 0) + 1
        for group, count in sorted(groups.items()):
            report.write(f"  {count:5d} {group}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
