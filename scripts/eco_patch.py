"""Functional patch of a routed netlist from the netlist of changed RTL.

Both netlists are simulated on the same random values at every register
output, macro output and input port. A net of the new netlist whose values
equal those of a net of the routed one already exists there. The patch holds
the new gates between such nets and the registers whose next state changed,
and the routed gates that nothing reads once those registers are fed by it.
The result is proved by the equivalence check of the patched netlist, not
here.
"""

import argparse
import functools
import hashlib
import json
import re
import sys
from collections import defaultdict, deque

import numpy

# 65,536 patterns: with 4,096 (--words 64) a net of lane 1's rounding
# matched a routed net that differs from it in rare cases, which only the
# proof showed
WORDS = 1024
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            cell = {"outputs": {}, "inputs": set(), "state": bool(
                re.search(r"\b(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r"\b(bus|pin)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(2).split("[")[0]
                tail = body[pin.end():pin.end() + 3000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", tail[:tail.find("timing")]
                                         if "timing" in tail else tail)
                    cell["outputs"].setdefault(pin_name, function.group(1) if function else None)
                elif direction.group(1) == "input":
                    cell["inputs"].add(pin_name)
            # a macro's outputs have no function, so it is a leaf like a register
            if any(function is None for function in cell["outputs"].values()):
                cell["state"] = True
            cells.setdefault(name, cell)
    return cells


def read_dump(path):
    instances = {}
    ports = {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "I":
            instances[fields[1]] = {"master": fields[2], "x": int(fields[3]), "y": int(fields[4]), "pins": {}}
        elif fields[0] == "C":
            instances[fields[1]]["pins"][fields[2]] = fields[3]
        elif fields[0] == "B":
            ports[fields[1]] = (fields[2], fields[3])
    return instances, ports


def compile_function(text):
    if text in ("0", "1"):
        return None, int(text)
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return compile(expression, text, "eval"), names


def random_words(key, rows=8):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return numpy.random.default_rng(seed).integers(0, 2**64, (rows, WORDS), dtype=numpy.uint64)


@functools.lru_cache(maxsize=None)
def level_masks(group):
    """One of five biases drawn for each pattern and register, so that a
    register's bits lean together and long carries of its word are reached."""
    levels = numpy.random.default_rng(random_words("levels:" + group, 1)[0][0]).integers(0, 5, (WORDS, 64))
    weights = numpy.uint64(1) << numpy.arange(64, dtype=numpy.uint64)
    return [numpy.bitwise_or.reduce(numpy.where(levels == level, weights, numpy.uint64(0)), axis=1)
            for level in range(5)]


def leaf_value(key):
    words = random_words(key)
    group = re.sub(r"\\\[\d+\\\]\$.*$|\[\d+\]$", "", key)
    biased = [
        words[0],
        numpy.bitwise_or.reduce(words, axis=0),
        numpy.bitwise_and.reduce(words, axis=0),
        words[0] | words[1],
        words[0] & words[1],
    ]
    value = numpy.zeros(WORDS, dtype=numpy.uint64)
    for bits, mask in zip(biased, level_masks(group)):
        value |= bits & mask
    return value


class Netlist:
    def __init__(self, dump, cells):
        self.instances, self.ports = read_dump(dump)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, inst in self.instances.items():
            cell = cells.get(inst["master"])
            for pin, net in inst["pins"].items():
                if cell and pin.split("[")[0] in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, (net, direction) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("", port)
            else:
                self.loads[net].append(("", port))

    def kind(self, name):
        cell = self.cells.get(self.instances[name]["master"])
        if cell is None:
            return "macro"
        if cell["state"]:
            return "state"
        return "logic"

    def leaf_key(self, net):
        name, pin = self.driver.get(net, (None, None))
        if name is None:
            return "undriven"
        if name == "":
            return "port:" + pin
        return "out:" + name + "/" + pin

    def support(self, net, bits, memo):
        """Registers, macro outputs and inputs that a net depends on, as a bit
        set over the leaves that both netlists share."""
        if net in memo:
            return memo[net]
        memo[net] = 0
        name, _ = self.driver.get(net, ("", ""))
        if not name or self.kind(name) != "logic":
            key = self.leaf_key(net)
            memo[net] = 1 << bits.setdefault(key, len(bits)) if key != "undriven" else 0
            return memo[net]
        inst = self.instances[name]
        result = 0
        for pin, input_net in inst["pins"].items():
            if pin in self.cells[inst["master"]]["inputs"]:
                result |= self.support(input_net, bits, memo)
        memo[net] = result
        return result

    def simulate(self):
        values = {}
        order = deque()
        waiting = {}
        for net, (name, pin) in self.driver.items():
            if name == "" or self.kind(name) != "logic":
                values[net] = leaf_value(self.leaf_key(net))
        for name, inst in self.instances.items():
            if self.kind(name) != "logic":
                continue
            inputs = [net for pin, net in inst["pins"].items()
                      if pin in self.cells[inst["master"]]["inputs"]]
            waiting[name] = sum(1 for net in inputs if net not in values and net in self.driver)
            if waiting[name] == 0:
                order.append(name)
        consumers = defaultdict(list)
        for name, inst in self.instances.items():
            if name in waiting:
                for pin, net in inst["pins"].items():
                    if pin in self.cells[inst["master"]]["inputs"]:
                        consumers[net].append(name)
        zero = numpy.zeros(WORDS, dtype=numpy.uint64)
        evaluated = 0
        while order:
            name = order.popleft()
            inst = self.instances[name]
            cell = self.cells[inst["master"]]
            scope = {pin: values.get(net, zero) for pin, net in inst["pins"].items() if pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                net = inst["pins"].get(pin)
                if net is None:
                    continue
                code, names = compile_function(function)
                if code is None:
                    values[net] = zero if names == 0 else ~zero
                else:
                    values[net] = eval(code, {}, {n: scope.get(n, zero) for n in names})
                evaluated += 1
                for consumer in consumers[net]:
                    waiting[consumer] -= 1
                    if waiting[consumer] == 0:
                        order.append(consumer)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            raise SystemExit(f"combinational loop or undriven input at {len(stuck)} gates, e.g. {stuck[:3]}")
        self.values = values
        return evaluated


def buffer_depth(netlist, net):
    depth = 0
    while True:
        name, pin = netlist.driver.get(net, ("", ""))
        if not name or not BUFFERS.match(netlist.instances[name]["master"]):
            return depth
        net = netlist.instances[name]["pins"]["A"]
        depth += 1


def main():
    global WORDS
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that the layout adds, such as scan outputs")
    parser.add_argument("--words", type=int, default=1024, help="64-bit words of random patterns")
    args = parser.parse_args()
    WORDS = args.words
    sys.setrecursionlimit(100000)

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    counts = {"old_gates": old.simulate(), "new_gates": new.simulate()}

    # registers, macro inputs and output ports whose function changed
    changed = []
    for name, inst in new.instances.items():
        if new.kind(name) == "logic":
            continue
        if name not in old.instances:
            raise SystemExit(f"{name} of the new netlist is not in the routed one")
        cell = cells.get(inst["master"])
        for pin, net in inst["pins"].items():
            if cell and pin.split("[")[0] in cell["outputs"]:
                continue
            if name in old.instances and pin in ("CLK", "GATE", "A_CLK", "A_BIST_CLK"):
                continue
            old_net = old.instances[name]["pins"].get(pin)
            if old_net is None:
                raise SystemExit(f"{name}/{pin} is not connected in the routed netlist")
            if not numpy.array_equal(new.values.get(net), old.values.get(old_net)):
                changed.append((name, pin, net))
    for port, (net, direction) in new.ports.items():
        if any(re.fullmatch(pattern, port) for pattern in args.inserted):
            continue
        if direction != "INPUT" and not numpy.array_equal(new.values[net], old.values[old.ports[port][0]]):
            raise SystemExit(f"output {port} changed, which the patch does not handle")

    # routed gates that serve only the changed pins are taken out whole, so
    # that the new logic takes their sites and tracks
    cone = set()
    stack = [old.instances[name]["pins"][pin] for name, pin, _ in changed]
    while stack:
        net = stack.pop()
        name, _ = old.driver.get(net, ("", ""))
        if not name or name in cone or old.kind(name) != "logic":
            continue
        cone.add(name)
        inst = old.instances[name]
        stack.extend(n for p, n in inst["pins"].items() if p in cells[inst["master"]]["inputs"])
    changed_loads = {(name, pin) for name, pin, _ in changed}
    exclusive = set(cone)
    shrinking = True
    while shrinking:
        shrinking = False
        for name in list(exclusive):
            inst = old.instances[name]
            outputs = [n for p, n in inst["pins"].items() if p in cells[inst["master"]]["outputs"]]
            if any(load not in changed_loads and load[0] not in exclusive
                   for net in outputs for load in old.loads[net]):
                exclusive.discard(name)
                shrinking = True

    # nets of the routed netlist that stay, by value, the nearest to a real
    # driver first
    by_value = defaultdict(list)
    for net, value in old.values.items():
        if old.driver.get(net, ("", ""))[0] not in exclusive:
            by_value[value.tobytes()].append(net)
    for nets in by_value.values():
        nets.sort(key=lambda net: (buffer_depth(old, net), len(old.loads[net]), net))

    # the new gates between existing nets and the changed pins
    mapped = {}
    patch_gates = []
    patch_nets = {}

    # A routed net stands for a new one only if it reads no leaf that the new
    # one does not read: equal values on random patterns alone once took a
    # net of the trellis decoder for an overflow select of the tap adders.
    bits = {}
    new_support = {}
    old_support = {}

    def equal_net(value, net):
        for candidate in by_value.get(value, []):
            if old.support(candidate, bits, old_support) & ~new.support(net, bits, new_support) == 0:
                return candidate
        return None

    def source(net):
        if net in mapped:
            return mapped[net]
        value = new.values[net].tobytes()
        match = equal_net(value, net)
        if match is not None:
            mapped[net] = match
            return mapped[net]
        name, pin = new.driver[net]
        # the complement of a routed net costs one inverter
        complement = equal_net((~new.values[net]).tobytes(), net)
        if complement is not None and name and new.kind(name) == "logic":
            patch_nets[net] = f"eco_net_{len(patch_nets)}"
            mapped[net] = patch_nets[net]
            patch_gates.append({"name": f"eco_{len(patch_gates)}", "master": "sg13g2_inv_1",
                                "pins": {"A": complement, "Y": mapped[net]}, "value": value})
            return mapped[net]
        if not name or new.kind(name) != "logic":
            raise SystemExit(f"leaf {net} of the new netlist has no equal in the routed one")
        patch_nets[net] = f"eco_net_{len(patch_nets)}"
        mapped[net] = patch_nets[net]
        inst = new.instances[name]
        gate = {"name": f"eco_{len(patch_gates)}", "master": inst["master"], "pins": {}, "value": value}
        patch_gates.append(gate)
        for gate_pin, gate_net in inst["pins"].items():
            gate["pins"][gate_pin] = gate_net
        for gate_pin, gate_net in list(gate["pins"].items()):
            gate["pins"][gate_pin] = source(gate_net)
        return mapped[net]

    reconnect = [(name, pin, source(net)) for name, pin, net in changed]

    # routed gates that nothing reads once the changed pins are fed anew
    removed_loads = {(name, pin) for name, pin, _ in reconnect}
    live_loads = {net: [load for load in loads if load not in removed_loads] for net, loads in old.loads.items()}
    for gate in patch_gates:
        for pin, net in gate["pins"].items():
            if net in old.driver:
                live_loads.setdefault(net, []).append((gate["name"], pin))
    removed = set()
    pending = deque(old.instances[name]["pins"][pin] for name, pin, _ in reconnect)
    while pending:
        net = pending.popleft()
        if live_loads.get(net):
            continue
        name, pin = old.driver.get(net, ("", ""))
        if not name or name in removed or old.kind(name) != "logic":
            continue
        inst = old.instances[name]
        outputs = [n for p, n in inst["pins"].items() if p in cells[inst["master"]]["outputs"]]
        if any(live_loads.get(n) for n in outputs):
            continue
        removed.add(name)
        for input_pin, input_net in inst["pins"].items():
            if input_pin in cells[inst["master"]]["inputs"]:
                live_loads[input_net] = [load for load in live_loads.get(input_net, []) if load[0] != name]
                pending.append(input_net)
    # antenna diodes left alone on nets that lost every other load
    for name, inst in old.instances.items():
        if inst["master"].startswith("sg13g2_antenna"):
            net = next(iter(inst["pins"].values()))
            if all(load[0] == name for load in live_loads.get(net, [])) and old.driver.get(net, ("", ""))[0] in removed:
                removed.add(name)

    # starting places. A new gate whose function a removed gate had takes
    # that gate's place; the others take the mean place of what they connect
    # to, relaxed over the new gates.
    removed_places = defaultdict(list)
    for name in sorted(removed):
        inst = old.instances[name]
        for pin, net in inst["pins"].items():
            if pin in cells[inst["master"]]["outputs"] and net in old.values:
                removed_places[old.values[net].tobytes()].append((inst["x"], inst["y"]))
    anchored = {}
    for gate in patch_gates:
        if removed_places.get(gate["value"]):
            anchored[gate["name"]] = removed_places[gate["value"]][0]
    place = {}
    neighbours = defaultdict(list)
    net_cells = defaultdict(list)
    for gate in patch_gates:
        for net in gate["pins"].values():
            net_cells[net].append(gate["name"])
    for name, pin, net in reconnect:
        net_cells[net].append(name)
    fixed = {}
    for gate in patch_gates:
        for net in gate["pins"].values():
            if net in old.driver or net in old.loads:
                ends = [old.driver.get(net, ("", ""))[0]] + [load[0] for load in old.loads.get(net, [])]
                for end in ends:
                    if end and end not in removed:
                        neighbours[gate["name"]].append(end)
                        fixed[end] = (old.instances[end]["x"], old.instances[end]["y"])
            for other in net_cells[net]:
                if other != gate["name"]:
                    neighbours[gate["name"]].append(other)
                    if other in old.instances:
                        fixed[other] = (old.instances[other]["x"], old.instances[other]["y"])
    fixed.update(anchored)
    for gate in patch_gates:
        points = [fixed[n] for n in neighbours[gate["name"]] if n in fixed]
        place[gate["name"]] = tuple(numpy.mean(points, axis=0)) if points else None
    known = [p for p in place.values() if p is not None]
    centre = tuple(numpy.mean(known, axis=0))
    for name in place:
        if place[name] is None:
            place[name] = centre
    place.update(anchored)
    for _ in range(40):
        for gate in patch_gates:
            if gate["name"] in anchored:
                continue
            points = [fixed.get(n) or place.get(n) for n in neighbours[gate["name"]]]
            points = [p for p in points if p is not None]
            if points:
                place[gate["name"]] = tuple(numpy.mean(points, axis=0))

    with open(args.edits, "w") as out:
        out.write("# generated by scripts/eco_patch.py from the routed and the new netlist\n")
        out.write("set eco_removed {\n" + "".join(f"  {{{name}}}\n" for name in sorted(removed)) + "}\n")
        out.write("set eco_cells {\n")
        for gate in patch_gates:
            x, y = place[gate["name"]]
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in gate["pins"].items())
            out.write(f"  {{{gate['name']} {gate['master']} {int(x)} {int(y)} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n" + "".join(
            f"  {{{{{name}}} {pin} {{{net}}}}}\n" for name, pin, net in reconnect) + "}\n")

    masters = defaultdict(int)
    for gate in patch_gates:
        masters[gate["master"]] += 1
    counts.update({
        "changed_pins": len(changed),
        "changed_registers": sorted({name for name, _, _ in changed}),
        "cells_added": len(patch_gates),
        "nets_added": len(patch_nets),
        "cells_removed": len(removed),
        "cells_in_removed_places": len(anchored),
        "nets_reused": len({net for net in mapped.values() if not net.startswith("eco_net_")}),
        "added_by_master": dict(sorted(masters.items())),
    })
    with open(args.report, "w") as out:
        json.dump(counts, out, indent=1)
    print(f"{len(changed)} changed pins, {len(patch_gates)} gates added, {len(removed)} removed, "
          f"{counts['nets_reused']} routed nets reused")


if __name__ == "__main__":
    main()
