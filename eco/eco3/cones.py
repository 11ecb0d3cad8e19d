#!/usr/bin/env python3
"""ECO 3 cone extraction"""

import argparse
import fnmatch
import importlib.util
import os
import random
import sys

# Reuse the simulators and name helpers of ECO 1 and ECO 2
here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("eco2_cones", os.path.join(here, "..", "eco2", "cones.py"))
eco2 = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco2)
eco1 = eco2.eco1

RESET_PIN = "RESET_B"


class Netlist(eco2.Netlist):
    """A netlist whose instances under a renamed module take their database names"""

    def __init__(self, path, top, functions, leaves, sequential, boundary_instances, rename):
        self.rename = rename
        super().__init__(path, top, functions, leaves, sequential, boundary_instances)
        if rename:
            self.cells = {rename(name): cell for name, cell in self.cells.items()}
            self.driver = {bit: (rename(name), pin) if name not in ("port",) else (name, pin)
                           for bit, (name, pin) in self.driver.items()}


def main():
    parser = argparse.ArgumentParser(description="List the registers whose logic changed and their cones as Tcl")
    parser.add_argument("liberty", help="Liberty file of the standard cells")
    parser.add_argument("database", help="flattened JSON of the netlist written from the start database")
    parser.add_argument("patched", help="flattened JSON of the patched synthesized netlist")
    parser.add_argument("output", help="Tcl file of the ECO's cells and connections")
    parser.add_argument("--top", default="nefyn_lsr")
    parser.add_argument("--prefix", default="eco3_")
    parser.add_argument("--boundary", action="append", default=[],
                        help="instances that end a cone, as in the database, such as the revision cells")
    parser.add_argument("--reuse-under", action="append", default=[],
                        help="reuse only nets whose driver's name starts with one of these")
    parser.add_argument("--new", action="append", default=[], help="name of a register that the patch adds")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    print(f"cones: reading {args.database} and {args.patched}")
    functions, sequential = eco2.read_cells(args.liberty)
    leaves = {}
    start = Netlist(args.database, args.top, functions, leaves, sequential, args.boundary, None)
    modules = {name.rpartition("/")[0] for name in start.cells}

    # Fold the levels of hierarchy that the database does not keep into the cell name,
    # as the stage of ECO 2 named the revision row
    def fold(name):
        parts = name.split("/")
        depth = max(k for k in range(len(parts)) if k == 0 or "/".join(parts[:k]) in modules)
        return "/".join(parts[:depth] + ["_".join(parts[depth:])])

    def rename(name):
        folded = fold(name)
        return folded if any(fnmatch.fnmatchcase(folded, pattern) for pattern in args.boundary) else name

    patched = Netlist(args.patched, args.top, functions, leaves, sequential, args.boundary, rename)
    # Leave out the spare flip-flops of ECO 2, which only the database has
    start_registers = {name: cell for name, cell in start.registers().items()
                       if not name.startswith(args.spare_prefix)}
    patched_registers = patched.registers()

    # Check that the boundary cells are in the database, and find those whose input moves
    # from one tie net to the other
    boundary = sorted(name for name in patched.cells
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.boundary)
                      and not patched.cells[name]["type"].startswith("sg13g2_tie"))
    if args.boundary and not boundary:
        sys.exit(f"cones: no instance of the patched netlist matches {args.boundary}")
    reties = []
    for name in boundary:
        if name not in start.cells:
            sys.exit(f"cones: boundary cell {name} is not in the start database")
        cell = patched.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input":
                continue
            old = start.value(start.cells[name]["connections"][pin][0])
            new = patched.value(bits[0])
            if old != new:
                if new not in (0, eco1.MASK):
                    sys.exit(f"cones: {name}/{pin} changes to a signal, which this ECO does not handle")
                level = "high" if new else "low"
                reties.append((name, pin, level))
                print(f"cones: boundary cell {name} {pin} to the tie-{level} net")

    # Match the registers that synthesis merged the other way
    # Synthesis keeps one of two equal registers, and which one can change with the
    # patch. A register that only the database has takes the name of one that only the
    # patched netlist has when their clock, reset and data are equal, so that their
    # outputs are one signal. Matching repeats while it finds pairs, since the data of
    # one pair can depend on another.
    def register_key(netlist, cell):
        return tuple(netlist.value(cell["connections"][pin][0]) for pin in eco2.REGISTER_PINS)

    while True:
        start_only = {name: register_key(start, start_registers[name])
                      for name in set(start_registers) - set(patched_registers)}
        patched_only = {register_key(patched, patched_registers[name]): name
                        for name in sorted(set(patched_registers) - set(start_registers))}
        pairs = {patched_only[key]: name for name, key in start_only.items() if key in patched_only}
        if not pairs:
            break
        for old, new in sorted(pairs.items()):
            print(f"cones: {old} of the patched netlist is {new} of the database")
        patched.cells = {pairs.get(name, name): cell for name, cell in patched.cells.items()}
        patched.driver = {bit: (pairs.get(name, name), pin) for bit, (name, pin) in patched.driver.items()}
        patched.values = {}
        patched_registers = patched.registers()

    # Stop on a register that the patch removes, which this ECO does not handle
    gone = sorted(set(start_registers) - set(patched_registers))
    if gone:
        sys.exit(f"cones: the patch removes registers {gone[:5]}")

    # Compare the function at each register pin that synthesis gives
    # A new register, or a changed reset, takes the clock and reset nets of its nearest
    # peer, a register of the same clock and reset in the patched netlist.
    # Take as new only the registers that the patch names, and leave out the others
    # that only the patched netlist has, which the flow removed because nothing reads
    # them. A cone that reaches one of those stops with a message, since the net is not
    # in the database.
    added = []
    for name in sorted(set(patched_registers) - set(start_registers)):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.new):
            added.append(name)
        else:
            print(f"cones: {name} is not in the database, which has no load for it")
    if len(added) != len(args.new):
        sys.exit(f"cones: {len(added)} new registers match the {len(args.new)} names given")
    changed = []
    reset_changed = []
    for name in added:
        print(f"cones: new register {name} ({patched_registers[name]['type']})")
    for name, cell in sorted(patched_registers.items()):
        if name not in start_registers:
            continue
        old = start_registers[name]
        for pin in eco2.REGISTER_PINS:
            if start.value(old["connections"][pin][0]) == patched.value(cell["connections"][pin][0]):
                continue
            if pin == "D":
                changed.append(name)
                print(f"cones: changed register {name}")
            elif pin == RESET_PIN:
                reset_changed.append(name)
                print(f"cones: changed reset of {name}")
            else:
                sys.exit(f"cones: {name} pin {pin} changed, which this ECO does not handle")

    def peers(name):
        cell = patched_registers[name]
        keys = {pin: patched.value(cell["connections"][pin][0]) for pin in ("CLK", RESET_PIN)}
        found = [other for other, other_cell in patched_registers.items()
                 if other in start_registers and other not in reset_changed and other != name
                 and all(patched.value(other_cell["connections"][pin][0]) == keys[pin] for pin in keys)]
        if not found:
            sys.exit(f"cones: no register of the database shares the clock and reset of {name}")
        return sorted(found)

    # Index the database's logic by function
    reusable = {}
    for name, cell in start.cells.items():
        if start.is_boundary(name) or cell["type"].startswith("sg13g2_tie") \
                or not any(name.startswith(prefix) for prefix in args.reuse_under):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                pattern = start.value(bits[0])
                ones = bin(pattern).count("1")
                if eco1.REUSE_MIN_COUNT <= ones <= eco1.PATTERNS - eco1.REUSE_MIN_COUNT:
                    reusable.setdefault(pattern, (name, pin))

    # Gather the cones, down to boundary cells or to database nets of the same function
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
        for input_pin, bits in cell["connections"].items():
            if cell["port_directions"][input_pin] == "input":
                gather(bits[0])

    for name in added + changed:
        gather(patched_registers[name]["connections"]["D"][0])
    print(f"cones: {len(cone)} new cells for {len(added)} new and {len(changed)} changed registers, "
          f"{len(reset_changed)} registers on another reset, {len(reties)} boundary pins to another tie, "
          f"{len(reused)} database nets reused")

    # Name each net that a new pin reaches
    # A bit driven by a new cell or register is a new net. A bit driven by a database
    # cell, or of the same function as a database net, is that net, and its driver's
    # master is recorded so that the stage can check it against the database.
    masters = {}

    def net_of(bit):
        if bit in reused:
            name, pin = reused[bit]
        else:
            name, pin = patched.source(bit)
            if name == "const":
                sys.exit(f"cones: a new pin is tied to {pin}, which this ECO does not handle")
            if name in ("port", "undriven"):
                sys.exit(f"cones: a cone reaches {name} {pin} directly, which this ECO does not handle")
            if name in cone or name in added:
                return eco1.tcl_word(f"new {args.prefix}n{bit}")
            if name not in start.cells:
                sys.exit(f"cones: {name} drives a cone but is not in the start database")
        masters[(name, pin)] = start.cells[name]["type"]
        return eco1.tcl_word(f"pin {eco1.tcl_word(eco1.db_name(name) + '/' + pin)}")

    def new_name(name):
        path, _, local = name.rpartition("/")
        return eco1.db_name((path + "/" if path else "") + args.prefix + local.lstrip("\\"))

    def peer_list(name):
        return "{" + " ".join(eco1.tcl_word(eco1.db_name(peer)) for peer in peers(name)) + "}"

    lines = ["# ECO cells and connections, written by eco/eco3/cones.py from the netlist of the start",
             "# database and the patched synthesized netlist. Each command is defined in eco/eco3/eco.tcl.", ""]
    for name in added:
        cell = patched_registers[name]
        lines.append(f"eco_register {eco1.tcl_word(eco1.db_name(name))} {cell['type']} {peer_list(name)}")
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "output":
                lines.append(f"eco_drive {eco1.tcl_word(eco1.db_name(name))} {pin} {net_of(bits[0])}")
            elif pin == "D":
                lines.append(f"eco_connect {eco1.tcl_word(eco1.db_name(name))} {pin} {net_of(bits[0])}")
    for name in sorted(cone):
        cell = patched.cells[name]
        lines.append(f"eco_cell {eco1.tcl_word(new_name(name))} {cell['type']}")
        for pin, bits in sorted(cell["connections"].items()):
            command = "eco_drive" if cell["port_directions"][pin] == "output" else "eco_connect"
            lines.append(f"{command} {eco1.tcl_word(new_name(name))} {pin} {net_of(bits[0])}")
    for name in changed:
        bit = patched_registers[name]["connections"]["D"][0]
        lines.append(f"eco_reconnect {eco1.tcl_word(eco1.db_name(name))} D {net_of(bit)}")
    for name in reset_changed:
        lines.append(f"eco_reset {eco1.tcl_word(eco1.db_name(name))} {peer_list(name)}")
    for name, pin, level in reties:
        lines.append(f"eco_retie {eco1.tcl_word(eco1.db_name(name))} {pin} {level}")
    for (name, pin), master in sorted(masters.items()):
        lines.append(f"eco_master {eco1.tcl_word(eco1.db_name(name))} {pin} {master}")
    lines.append("")
    lines.append(f"set eco_summary {{registers_added {len(added)} registers_changed {len(changed)} "
                 f"resets_changed {len(reset_changed)} boundary_reties {len(reties)} cone_cells {len(cone)} "
                 f"nets_reused {len(reused)}}}")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"cones: wrote {args.output}")


if __name__ == "__main__":
    main()
