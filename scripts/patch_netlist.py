"""Functional patch of a synthesized netlist from the synthesis of changed RTL.

Usage: patch_netlist.py OLD.v NEW.v OUT.v REGISTERS.txt

OLD.v and NEW.v are flat netlists of the same top, synthesized from the RTL before and
after a change. Each line of REGISTERS.txt names a register (an instance of NEW.v) that
the change adds or alters. Its input cones are copied from NEW.v back to registers, macros, clock gates,
ports and constants, and joined to OLD.v by the names of those, which both syntheses keep.
The register takes the copied cones in OUT.v, a register that OLD.v lacks is added, and
the logic that then drives nothing is removed. Every other register keeps the logic of
OLD.v, so that a netlist laid out from OLD.v can be compared with OUT.v gate for gate.
"""
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)", re.S)
HOLDS_STATE = re.compile(r"dfrbp|sdfrbp|dlh|dll|slgcp|lgcp|RM_IHPSG13")
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def bare(name):
    return name.strip().lstrip("\\").strip()


def ref(net):
    """A net as written in a pin or declaration: an escaped name ends with a space."""
    net = net.strip()
    return net + " " if net.startswith("\\") else net


AUTOMATIC = re.compile(r"_\d+_|net\d+")


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.spans = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.group(1), bare(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            if not pins:
                sys.exit(f"patch: no pins read for {name} in {path}")
            self.cells[name] = (master, pins)
            self.spans[name] = match.span()
            for pin, net in pins.items():
                if not net:
                    continue
                if self.is_output(master, pin):
                    self.driver[bare(net)] = (name, pin)
                else:
                    self.loads.setdefault(bare(net), []).append((name, pin))
        self.ports = set()
        for kind in ("input", "output"):
            for declaration in re.findall(rf"^  {kind} (?:\[[^]]*\] )?([^;]+);", self.text, re.M):
                self.ports.update(bare(name) for name in declaration.split(","))

    @staticmethod
    def is_output(master, pin):
        return pin in OUTPUTS or (master.startswith("RM_") and pin.startswith("A_DOUT"))

    def holds_state(self, name):
        return bool(HOLDS_STATE.search(self.cells[name][0]))


def is_leaf(new, old, net):
    """A net that both netlists name alike: a port, a constant, a stateful cell's output or a
    named net that the old netlist drives too."""
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net) or net not in new.driver:
        return True
    if not AUTOMATIC.fullmatch(net) and net in old.driver:
        return True
    return new.holds_state(new.driver[net][0])


def main():
    old_path, new_path, out_path, register_path = sys.argv[1:5]
    registers = [line.strip() for line in open(register_path) if line.strip() and not line.startswith("#")]
    if not registers:
        sys.exit(f"patch: no register in {register_path}")
    old = Netlist(old_path)
    new = Netlist(new_path)

    # CONES OF THE CHANGED REGISTERS
    copied = {}
    nets = {}

    def net_name(net):
        key = bare(net)
        if is_leaf(new, old, key):
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", key):
                return key
            if key in new.driver and new.driver[key][0] in registers:
                return ref(net)
            if key not in old.driver and key.split("[")[0] not in old.ports:
                sys.exit(f"patch: cone leaf {key} is not in {old_path}")
            return ref(net)
        if key not in nets:
            nets[key] = f"eco_net_{len(nets)}"
        return nets[key]

    def copy_cone(net):
        key = bare(net)
        if is_leaf(new, old, key) or new.driver[key][0] in copied:
            return
        cell = new.driver[key][0]
        copied[cell] = f"eco_cell_{len(copied)}"
        for pin, source in new.cells[cell][1].items():
            if not Netlist.is_output(new.cells[cell][0], pin) and source:
                copy_cone(source)

    for register in registers:
        if register not in new.cells or not new.holds_state(register):
            sys.exit(f"patch: {register} is no register of {new_path}")
        master, pins = new.cells[register]
        for pin, net in pins.items():
            if not Netlist.is_output(master, pin) and net:
                copy_cone(net)

    def instance(master, name, pins):
        body = ",\n".join(f"    .{pin}({ref(net)})" for pin, net in pins.items())
        return f"  {master} {name} (\n{body});\n"

    added = []
    for cell, name in copied.items():
        master, pins = new.cells[cell]
        added.append(instance(master, name, {pin: net_name(net) for pin, net in pins.items()}))

    # REGISTERS
    replaced = {}
    for register in registers:
        master, pins = new.cells[register]
        mapped = {}
        for pin, net in pins.items():
            mapped[pin] = ref(net) if Netlist.is_output(master, pin) else net_name(net)
        escaped = "\\" + register + " "
        if register in old.cells:
            if old.cells[register][0] != master:
                sys.exit(f"patch: {register} is a {old.cells[register][0]} in {old_path} and a {master} here")
            replaced[register] = instance(master, escaped, mapped)
        else:
            added.append(instance(master, escaped, mapped))

    # DEAD LOGIC
    # Cells that drive nothing once the old cones of the changed registers are cut away
    loads = {net: [load for load in users if load[0] not in replaced] for net, users in old.loads.items()}
    for register in replaced:
        for pin, net in new.cells[register][1].items():
            if not Netlist.is_output(new.cells[register][0], pin) and net:
                loads.setdefault(bare(net_name(net)), []).append((register, pin))
    for text in added:
        for pin, net in PIN.findall(text):
            loads.setdefault(bare(net), []).append(("added", pin))
    removed = set()
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in old.cells.items():
            if name in removed or name in replaced or old.holds_state(name) or master.startswith("sg13g2_tie"):
                continue
            outputs = [bare(net) for pin, net in pins.items() if Netlist.is_output(master, pin) and net]
            if outputs and all(not loads.get(net) and net.split("[")[0] not in old.ports for net in outputs):
                removed.add(name)
                changed = True
                for pin, net in pins.items():
                    if not Netlist.is_output(master, pin) and net:
                        loads[bare(net)] = [load for load in loads.get(bare(net), []) if load[0] != name]

    # OUTPUT
    pieces = []
    position = 0
    for name, (start, end) in sorted(old.spans.items(), key=lambda item: item[1][0]):
        if name in removed or name in replaced:
            pieces.append(old.text[position:start])
            pieces.append(replaced.get(name, ""))
            position = end
    pieces.append(old.text[position:])
    text = "".join(pieces)
    first = INSTANCE.search(text, text.index(");") + 2)
    declarations = "".join(f"  wire {net};\n" for net in nets.values())
    declarations += "".join(f"  wire {ref(pins['Q'])};\n" for register in registers if register not in old.cells
                            for pins in [new.cells[register][1]] if "Q" in pins)
    end = text.rindex("endmodule")
    text = text[:first.start()] + declarations + text[first.start():end] + "".join(added) + text[end:]
    open(out_path, "w").write(text)
    print(f"patch: {len(replaced)} registers rewired, {len(registers) - len(replaced)} added, "
          f"{len(copied)} cells copied, {len(removed)} cells removed")


if __name__ == "__main__":
    main()
