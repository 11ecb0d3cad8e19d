#!/usr/bin/env python3
"""ECO cone extraction"""

import argparse
import json
import random
import re
import sys

sys.setrecursionlimit(200000)

# Cells that end a cone: registers, clock gates, macros and pads
BOUNDARY_PREFIXES = ("sg13g2_df", "sg13g2_sdf", "sg13g2_dl", "sg13g2_lgcp", "sg13g2_slgcp", "sg13g2_IOPad",
                     "RM_IHPSG13")
REGISTER_PREFIXES = ("sg13g2_df", "sg13g2_sdf")
DATA_PIN = "D"

# Random patterns per signal, as the bits of one integer
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1

# A net is only reused when its patterns hold this many ones and zeros, because a
# rarely toggled function could match another one by chance.
REUSE_MIN_COUNT = 64


def is_boundary(cell_type):
    return cell_type.startswith(BOUNDARY_PREFIXES)


def is_register(cell_type):
    return cell_type.startswith(REGISTER_PREFIXES)


def read_functions(liberty):
    """Output functions of each combinational cell, as Python expressions"""
    functions = {}
    cell = pin = None
    direction = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            if re.search(r"\bI?QN?\b|int_", text):
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    """A flattened netlist, simulated on random patterns at its boundary"""

    def __init__(self, path, top, functions, leaves):
        module = json.load(open(path))["modules"][top]
        self.cells = {name: cell for name, cell in module["cells"].items() if "port_directions" in cell}
        self.functions = functions
        self.leaves = leaves
        self.driver = {}
        self.values = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                    self.driver[bit] = ("port", label)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for bit in bits:
                        self.driver[bit] = (name, pin)

    def source(self, bit):
        if bit in ("0", "1"):
            return ("const", bit)
        return self.driver.get(bit, ("undriven", str(bit)))

    def is_logic(self, name):
        return name in self.cells and not is_boundary(self.cells[name]["type"])

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(PATTERNS)
        return self.leaves[key]

    def value(self, bit):
        """Patterns of one bit, from the random patterns of the boundary"""
        if bit in self.values:
            return self.values[bit]
        name, pin = self.source(bit)
        if name == "const":
            result = MASK if pin == "1" else 0
        elif not self.is_logic(name):
            result = self.leaf(f"{name}/{pin}")
        else:
            cell = self.cells[name]
            inputs = {p: self.value(b[0]) for p, b in cell["connections"].items()
                      if cell["port_directions"][p] == "input"}
            result = eval(self.functions[cell["type"]][pin], {}, inputs) & MASK
        self.values[bit] = result
        return result

    def registers(self):
        return {name: cell for name, cell in self.cells.items() if is_register(cell["type"])}


def tcl_word(text):
    return "{" + text + "}"


def db_name(name):
    """An instance name as the database spells it, with its brackets escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="List the registers whose logic changed and their cones as Tcl")
    parser.add_argument("liberty", help="Liberty file of the standard cells")
    parser.add_argument("frozen", help="flattened JSON of the frozen synthesized netlist")
    parser.add_argument("patched", help="flattened JSON of the patched synthesized netlist")
    parser.add_argument("output", help="Tcl file of the ECO's cells and connections")
    parser.add_argument("--top", default="nefyn_lsr")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    print(f"cones: reading {args.frozen} and {args.patched}")
    functions = read_functions(args.liberty)
    leaves = {}
    frozen = Netlist(args.frozen, args.top, functions, leaves)
    patched = Netlist(args.patched, args.top, functions, leaves)
    frozen_registers = frozen.registers()
    patched_registers = patched.registers()

    # Stop on a register that the patch removes, whose loads would need mending
    removed = sorted(set(frozen_registers) - set(patched_registers))
    if removed:
        print(f"cones: the patch removes registers, which this ECO does not handle: {removed[:10]}")
        sys.exit(1)

    # Compare the function in front of each register pin on the random patterns
    added = sorted(set(patched_registers) - set(frozen_registers))
    changed = []
    for name, cell in sorted(patched_registers.items()):
        if name in added:
            continue
        old = frozen_registers[name]
        if old["type"] != cell["type"]:
            print(f"cones: {name} changes from {old['type']} to {cell['type']}, which this ECO does not handle")
            sys.exit(1)
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input":
                continue
            if frozen.value(old["connections"][pin][0]) != patched.value(bits[0]):
                if pin != DATA_PIN:
                    print(f"cones: {name} pin {pin} changed, which this ECO does not handle")
                    sys.exit(1)
                changed.append(name)
    for name in added:
        print(f"cones: new register {name} ({patched_registers[name]['type']})")
    for name in changed:
        print(f"cones: changed register {name}")

    # Index the frozen logic by function
    reusable = {}
    for name, cell in frozen.cells.items():
        if is_boundary(cell["type"]) or cell["type"].startswith("sg13g2_tie"):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                pattern = frozen.value(bits[0])
                ones = bin(pattern).count("1")
                if REUSE_MIN_COUNT <= ones <= PATTERNS - REUSE_MIN_COUNT:
                    reusable.setdefault(pattern, (name, pin))

    # Gather the cones, down to boundary cells or to frozen nets of the same function
    cone = set()
    reused = {}

    def gather(bit):
        name, pin = patched.source(bit)
        if not patched.is_logic(name) or name in cone:
            return
        pattern = patched.value(bit)
        if pattern in reusable:
            reused[bit] = reusable[pattern]
            return
        cone.add(name)
        cell = patched.cells[name]
        for p, bits in cell["connections"].items():
            if cell["port_directions"][p] == "input":
                gather(bits[0])

    for name in added + changed:
        gather(patched_registers[name]["connections"][DATA_PIN][0])
    print(f"cones: {len(cone)} new cells for {len(added)} new and {len(changed)} changed registers, "
          f"{len(reused)} frozen nets reused")

    # Name each net that a cone pin reaches
    # A bit driven by a cone cell or a new register is a new net. A bit driven by a
    # boundary cell, or of the same function as a frozen net, is that net in the database.
    def net_of(bit):
        if bit in reused:
            name, pin = reused[bit]
            return tcl_word(f"pin {tcl_word(db_name(name) + '/' + pin)}")
        name, pin = patched.source(bit)
        if name == "const":
            return tcl_word(f"tie {pin}")
        if name in ("port", "undriven"):
            raise SystemExit(f"cones: a cone reaches {name} {pin} directly, which this ECO does not handle")
        if name in cone or name in added:
            return tcl_word(f"new {args.prefix}n{bit}")
        if name not in frozen.cells:
            raise SystemExit(f"cones: {name} drives a cone but is not in the frozen design")
        return tcl_word(f"pin {tcl_word(db_name(name) + '/' + pin)}")

    def new_name(name):
        path, _, local = name.rpartition("/")
        return db_name((path + "/" if path else "") + args.prefix + local.lstrip("\\"))

    lines = ["# ECO cells and connections, written by eco/eco1/cones.py from the frozen and patched",
             "# synthesized netlists. Each command is defined in eco/eco1/eco.tcl.", ""]
    for name in added:
        cell = patched_registers[name]
        peers = peer_registers(patched, name, cell, frozen_registers)
        peer_names = " ".join(tcl_word(db_name(peer)) for peer in peers)
        lines.append(f"eco_register {tcl_word(db_name(name))} {cell['type']} {{{peer_names}}}")
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "output":
                lines.append(f"eco_drive {tcl_word(db_name(name))} {pin} {net_of(bits[0])}")
            elif pin == DATA_PIN:
                lines.append(f"eco_connect {tcl_word(db_name(name))} {pin} {net_of(bits[0])}")
    for name in sorted(cone):
        cell = patched.cells[name]
        lines.append(f"eco_cell {tcl_word(new_name(name))} {cell['type']}")
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "output":
                lines.append(f"eco_drive {tcl_word(new_name(name))} {pin} {net_of(bits[0])}")
            else:
                lines.append(f"eco_connect {tcl_word(new_name(name))} {pin} {net_of(bits[0])}")
    for name in changed:
        bit = patched_registers[name]["connections"][DATA_PIN][0]
        lines.append(f"eco_reconnect {tcl_word(db_name(name))} {DATA_PIN} {net_of(bit)}")
    lines.append("")
    lines.append(f"set eco_summary {{registers_added {len(added)} registers_changed {len(changed)} "
                 f"cone_cells {len(cone)} nets_reused {len(reused)}}}")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"cones: wrote {args.output}")


def peer_registers(netlist, name, cell, frozen_registers):
    """Frozen registers with the same clock and reset as a new one"""
    keys = {pin: netlist.source(bits[0]) for pin, bits in cell["connections"].items()
            if pin != DATA_PIN and cell["port_directions"][pin] == "input"}
    peers = []
    for other, other_cell in netlist.registers().items():
        if other not in frozen_registers or other_cell["type"] != cell["type"]:
            continue
        other_keys = {pin: netlist.source(bits[0]) for pin, bits in other_cell["connections"].items()
                      if pin != DATA_PIN and other_cell["port_directions"][pin] == "input"}
        if other_keys == keys:
            peers.append(other)
    if not peers:
        raise SystemExit(f"cones: no frozen register shares the clock and reset of {name}")
    return sorted(peers)


if __name__ == "__main__":
    main()
