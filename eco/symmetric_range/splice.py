"""Release 1.2 netlist with the input cones of chosen registers taken from another synthesis.

The cones are copied from the netlist of the patched RTL up to the registers and ports that feed
them, are joined to the same registers and ports of the base netlist, and the base's old cones are
swept. Cell and net names of the copy get a prefix, since the two runs number them alike.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^  (\w+) (\\\S+ |\S+)\s*\((.*?)\n  \);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def outputs_of_cells(liberty):
    outputs = collections.defaultdict(set)
    cell = pin = None
    with open(liberty) as handle:
        for line in handle:
            if match := CELL.match(line):
                cell, pin = match.group(1), None
            elif match := PIN.match(line):
                pin = match.group(1)
            elif (match := DIRECTION.match(line)) and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.text = open(path).read()
        self.cells = {}
        self.spans = {}
        for match in INSTANCE.finditer(self.text):
            kind, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.cells[name.strip()] = (kind, pins)
            self.spans[name.strip()] = match.span()
        self.driver = {}
        self.loads = collections.Counter()
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(kind, ()):
                    self.driver[net] = (name, pin)
                elif not net.startswith(("1'b", "{")):
                    self.loads[net] += 1
        header = self.text[: self.text.index(");") + 2]
        self.ports = set(re.findall(r"[\w\[\]]+", header)) - {"module"}
        for line in self.text.splitlines():
            if match := re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line):
                self.ports.add(match.group(3))

    def registers(self):
        keyed = {}
        for name, (kind, pins) in self.cells.items():
            if "CLK" in pins or "GATE" in pins:
                key = re.sub(r"\$.*$", "", name.lstrip("\\").strip())
                if key in keyed:
                    fail(f"two registers named {key}")
                keyed[key] = name
        return keyed


def port_of(net, netlist):
    base = re.sub(r"\[\d+\]$", "", net)
    return base in netlist.ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--register", required=True, help="key of the registers, as u_eq/dec_data[")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = outputs_of_cells(args.liberty)
    base = Netlist(args.base, outputs)
    patched = Netlist(args.patched, outputs)
    base_registers = base.registers()
    patched_registers = patched.registers()
    targets = sorted(key for key in patched_registers if key.startswith(args.register))
    if not targets or any(key not in base_registers for key in targets):
        fail(f"registers {args.register}* differ between the netlists: {targets}")

    # cones of the patched netlist, back to registers and ports
    copied = {}
    boundary = {}
    pending = [patched.cells[patched_registers[key]][1]["D"] for key in targets]
    while pending:
        net = pending.pop()
        if net in boundary or net.startswith("1'b"):
            continue
        if net not in patched.driver:
            if not port_of(net, patched):
                fail(f"net {net} of the patched cone has no driver and is no port")
            boundary[net] = net
            continue
        name, pin = patched.driver[net]
        kind, pins = patched.cells[name]
        if "CLK" in pins or "GATE" in pins:
            key = re.sub(r"\$.*$", "", name.lstrip("\\").strip())
            if key not in base_registers:
                fail(f"register {key} feeds the cone but is not in the base netlist")
            boundary[net] = base.cells[base_registers[key]][1][pin]
            continue
        if kind not in outputs:
            fail(f"cell {name} ({kind}) in the cone is not a library cell")
        if name in copied:
            continue
        copied[name] = (kind, pins)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[kind]:
                pending.append(input_net)

    # an escaped name ends at a blank
    def rename(net):
        if net.startswith("1'b"):
            return net
        if net in boundary:
            net = boundary[net]
            return net + " " if net.startswith("\\") else net
        return "\\" + args.prefix + "/" + net.lstrip("\\") + " "

    # base registers take the copied cones
    text = base.text
    old_inputs = []
    edits = []
    for key in targets:
        name = base_registers[key]
        start, end = base.spans[name]
        block = text[start:end]
        old = base.cells[name][1]["D"]
        new = rename(patched.cells[patched_registers[key]][1]["D"]).strip()
        old_inputs.append(old)
        block = re.sub(r"\.D\(" + re.escape(old) + r"\s*\)", lambda m: f".D({new} )", block, count=1)
        edits.append((start, end, block))
        base.loads[old] -= 1

    # old cones that nothing reads any more
    removed = set()
    candidates = [base.driver[net][0] for net in old_inputs if net in base.driver]
    while candidates:
        name = candidates.pop()
        if name in removed:
            continue
        kind, pins = base.cells[name]
        if "CLK" in pins or "GATE" in pins or kind not in outputs:
            continue
        driven = [net for pin, net in pins.items() if pin in outputs[kind]]
        if any(base.loads[net] > 0 or port_of(net, base) for net in driven):
            continue
        removed.add(name)
        start, end = base.spans[name]
        edits.append((start, end, ""))
        for pin, net in pins.items():
            if pin not in outputs[kind] and not net.startswith("1'b"):
                base.loads[net] -= 1
                if net in base.driver:
                    candidates.append(base.driver[net][0])

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    # copied cells and their nets
    nets = sorted({rename(net) for _, pins in copied.values() for net in pins.values()
                   if net not in boundary and not net.startswith("1'b")})
    wires = "".join(f"  wire {net};\n" for net in nets)
    cells = ""
    for name, (kind, pins) in sorted(copied.items()):
        connections = ",\n".join(f"    .{pin}({rename(net)})" for pin, net in pins.items())
        cells += f"  {kind} {rename(name)} (\n{connections}\n  );\n"
    first_cell = INSTANCE.search(text).start()
    text = text[:first_cell] + wires + text[first_cell:]
    text = text[: text.rindex("endmodule")] + cells + text[text.rindex("endmodule"):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"registers {len(targets)} ({targets[0]} to {targets[-1]}), cells copied {len(copied)}, "
          f"cells swept {len(removed)}, boundary nets {len(boundary)}")


main()
