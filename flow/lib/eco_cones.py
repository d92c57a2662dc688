"""Functional ECO: registers whose next-state cone changed, and a script that copies the new cones."""

import argparse
import json
import re
import subprocess
import sys

# Cells that end a cone: registers, latches, clock gates, SRAMs and hardened blocks
BOUNDARY_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|rx_port)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|\$_.*DFF)")
BOUNDARY_CELL_GENERIC = re.compile(r"^\$_.*(DFF|DLATCH)")
CLOCK_PINS = ("C", "CLK")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        modules = [m for m in design["modules"].values() if not m.get("attributes", {}).get("blackbox")]
        if len(modules) != 1:
            sys.exit(f"eco_cones: {path} holds {len(modules)} modules, expected one flat top")
        module = modules[0]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.port_bit = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", name, index)
                self.port_bit.setdefault(bit, (name, index))

        # Drivers of the kit cells from their pin directions
        unknown = []
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not directions:
                unknown.append(name)
                continue
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self._drive(bit, ("cell", name, pin, index))

        # A block without a view drives every bit that nothing else drives
        for name in unknown:
            for pin, bits in self.cells[name]["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, int) and bit not in self.driver:
                        self.driver[bit] = ("cell", name, pin, index)
        self.signatures = {}

    def _drive(self, bit, source):
        if bit in self.driver:
            sys.exit(f"eco_cones: bit {bit} has two drivers, {self.driver[bit]} and {source}")
        self.driver[bit] = source

    def is_boundary(self, name):
        cell_type = self.cells[name]["type"]
        return bool(BOUNDARY_CELL.match(cell_type) or BOUNDARY_CELL_GENERIC.match(cell_type))

    def inputs(self, name):
        cell = self.cells[name]
        directions = cell["port_directions"]
        return [(pin, bits) for pin, bits in sorted(cell["connections"].items()) if directions[pin] == "input"]

    def signature(self, bit):
        """A name-free description of the logic that drives a bit, down to registers and ports."""
        if not isinstance(bit, int):
            return ("const", bit)
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.signatures[top] = ("undriven",)
                stack.pop()
                continue
            if source[0] == "port":
                self.signatures[top] = source
                stack.pop()
                continue
            _, name, pin, index = source
            if self.is_boundary(name):
                self.signatures[top] = ("boundary", name, pin, index)
                stack.pop()
                continue
            pending = [b for _, bits in self.inputs(name) for b in bits
                       if isinstance(b, int) and b not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            parts = tuple((p, tuple(self.signatures[b] if isinstance(b, int) else ("const", b) for b in bits))
                          for p, bits in self.inputs(name))
            self.signatures[top] = ("logic", self.cells[name]["type"], pin, hash(parts))
            stack.pop()
        return self.signatures[bit]

    def registers(self):
        return {name: cell for name, cell in self.cells.items() if REGISTER_CELL.match(cell["type"])}

    def next_state(self, name):
        """The signatures of a register's inputs other than its clock."""
        cell = self.cells[name]
        return tuple((pin, tuple(self.signature(bit) for bit in bits))
                     for pin, bits in sorted(cell["connections"].items())
                     if cell["port_directions"][pin] == "input" and pin not in CLOCK_PINS)


# Next-state function of the generic flip-flops, from their inputs and their own output
NEXT_STATE = {
    "$_DFF_P_": "d",
    "$_DFFE_PP_": "(ite e d q)",
    "$_SDFF_PP0_": "(ite r false d)",
    "$_SDFF_PN0_": "(ite (not r) false d)",
    "$_SDFF_PN1_": "(ite (not r) true d)",
    "$_SDFFE_PP0P_": "(ite r false (ite e d q))",
    "$_SDFFE_PN0P_": "(ite (not r) false (ite e d q))",
    "$_SDFFE_PN1P_": "(ite (not r) true (ite e d q))",
}
GATES = {
    "$_AND_": "(and A B)",
    "$_OR_": "(or A B)",
    "$_XOR_": "(xor A B)",
    "$_NOT_": "(not A)",
    "$_MUX_": "(ite S B A)",
}


class Formulas:
    """SMT-LIB terms of a generic netlist's bits, with boundaries as shared variables."""

    def __init__(self, netlist, tag, variables, lines):
        self.netlist = netlist
        self.tag = tag
        self.variables = variables
        self.lines = lines
        self.names = {}

    def boundary(self, key):
        if key not in self.variables:
            name = f"v{len(self.variables)}"
            self.variables[key] = name
            self.lines.append(f"(declare-const {name} Bool)")
        return self.variables[key]

    def term(self, bit):
        if not isinstance(bit, int):
            if bit in ("0", "1"):
                return "true" if bit == "1" else "false"
            return self.boundary(("undriven", self.tag, bit))
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.names:
                stack.pop()
                continue
            source = self.netlist.driver.get(top)
            if source is None:
                self.names[top] = self.boundary(("undriven", self.tag, top))
            elif source[0] == "port":
                self.names[top] = self.boundary(source)
            elif self.netlist.is_boundary(source[1]):
                cell_type = self.netlist.cells[source[1]]["type"]
                kind = "register" if REGISTER_CELL.match(cell_type) else "block"
                self.names[top] = self.boundary((kind, source[1], source[2], source[3]))
            else:
                cell = self.netlist.cells[source[1]]
                if cell["type"] not in GATES:
                    raise KeyError(cell["type"])
                pending = [b for _, bits in self.netlist.inputs(source[1]) for b in bits
                           if isinstance(b, int) and b not in self.names]
                if pending:
                    stack.extend(pending)
                    continue
                expression = GATES[cell["type"]]
                for pin, bits in self.netlist.inputs(source[1]):
                    expression = re.sub(rf"\b{pin}\b", self.term(bits[0]), expression)
                name = f"{self.tag}{top}"
                self.lines.append(f"(define-fun {name} () Bool {expression})")
                self.names[top] = name
            stack.pop()
        return self.names[bit]

    def next_state(self, register):
        cell = self.netlist.cells[register]
        expression = NEXT_STATE[cell["type"]]
        pins = {"d": "D", "e": "E", "r": "R"}
        for letter, pin in pins.items():
            if pin in cell["connections"]:
                expression = re.sub(rf"\b{letter}\b", self.term(cell["connections"][pin][0]), expression)
        return re.sub(r"\bq\b", self.boundary(("register", register, "Q", 0)), expression)


def prove_equal(old, new, names, path):
    """Registers among names whose next state z3 proves equal in both netlists."""
    variables = {}
    lines = []
    old_terms = Formulas(old, "o", variables, lines)
    new_terms = Formulas(new, "n", variables, lines)
    goals = []
    for name in names:
        if old.cells[name]["type"] not in NEXT_STATE or new.cells[name]["type"] not in NEXT_STATE:
            sys.exit(f"eco_cones: register {name} has a flip-flop type that the proof does not know")
        goals.append((name, old_terms.next_state(name), new_terms.next_state(name)))
    for _, old_term, new_term in goals:
        lines.append("(push 1)")
        lines.append(f"(assert (not (= {old_term} {new_term})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", "-T:600", path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(goals) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"eco_cones: z3 gave {answers[:5]} for {len(goals)} proofs: {result.stderr[-500:]}")
    return [name for (name, _, _), answer in zip(goals, answers) if answer == "unsat"]


def changed_registers(old_path, new_path, proof):
    """Registers whose next-state logic differs between two generic netlists of the RTL."""
    old = Netlist(old_path)
    new = Netlist(new_path)
    old_registers = old.registers()
    new_registers = new.registers()
    if set(old_registers) != set(new_registers):
        added = sorted(set(new_registers) - set(old_registers))
        removed = sorted(set(old_registers) - set(new_registers))
        sys.exit(f"eco_cones: the registers differ: {len(added)} added ({added[:5]}), "
                 f"{len(removed)} removed ({removed[:5]}); this ECO copies next-state logic only")
    differ = [name for name in sorted(new_registers) if old.next_state(name) != new.next_state(name)]
    print(f"ECO registers {len(new_registers)} compared, {len(differ)} with other next-state logic", flush=True)

    # Prove equal the registers whose logic differs in form only
    equal = set(prove_equal(old, new, differ, proof))
    changed = [name for name in differ if name not in equal]
    print(f"ECO registers proved equal {len(equal)}, changed {len(changed)}", flush=True)
    return changed


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_generic", help="generic netlist of the old RTL (JSON)")
    parser.add_argument("new_generic", help="generic netlist of the new RTL (JSON)")
    parser.add_argument("new", help="mapped netlist of the new RTL (JSON), whose cones are copied")
    parser.add_argument("script")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Compare the registers before mapping
    print(f"ECO comparing {args.old_generic} and {args.new_generic}", flush=True)
    changed = changed_registers(args.old_generic, args.new_generic, args.script + ".smt2")
    if not changed:
        sys.exit("eco_cones: no register changed")
    new = Netlist(args.new)
    new_registers = new.registers()
    missing = [name for name in changed if name not in new_registers]
    if missing:
        sys.exit(f"eco_cones: {len(missing)} changed registers are not in {args.new}: {missing[:5]}")

    # Collect the new cones, down to registers, ports and macro pins
    cone = []
    seen = set()
    boundary = {}
    stack = [new_registers[name]["connections"]["D"][0] for name in changed]
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int):
            sys.exit(f"eco_cones: constant {bit} in a cone; tie cells are expected after synthesis")
        source = new.driver.get(bit)
        if source is None:
            sys.exit(f"eco_cones: bit {bit} of a cone has no driver")
        if source[0] == "port" or new.is_boundary(source[1]):
            boundary[bit] = source
            continue
        name = source[1]
        if name in seen:
            continue
        seen.add(name)
        cone.append(name)
        for _, bits in new.inputs(name):
            stack.extend(bits)

    # Name the nets of the cone, and write the script
    nets = {}
    for name in cone:
        cell = new.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for bit in bits:
                    nets[bit] = f"{args.prefix}_net{len(nets)}"
    cells = {name: f"{args.prefix}_cell{index}" for index, name in enumerate(cone)}
    lines = [f"# Generated by flow/lib/eco_cones.py from {args.new_generic} and {args.new}", ""]
    lines.append("# Find the nets where the new cones begin")
    for bit, source in sorted(boundary.items(), key=lambda item: item[0]):
        if source[0] == "port":
            _, name, index = source
            bterm = name if len(new.ports[name]["bits"]) == 1 else f"{name}[{index}]"
            lines.append(f"set eco_net({bit}) [eco_port_net {tcl_name(bterm)}]")
        else:
            _, name, pin, index = source
            width = len(new.cells[name]["connections"][pin])
            pin_name = pin if width == 1 else f"{pin}[{index}]"
            lines.append(f"set eco_net({bit}) [eco_pin_net {tcl_name(name)} {tcl_name(pin_name)}]")
    lines.append("")
    lines.append("# Create the nets and cells of the new cones")
    for bit, net in nets.items():
        lines.append(f"set eco_net({bit}) [eco_new_net {net}]")
    for name in cone:
        cell = new.cells[name]
        lines.append(f"eco_new_cell {cells[name]} {cell['type']} \"")
        for pin, bits in sorted(cell["connections"].items()):
            lines.append(f"  {pin} $eco_net({bits[0]})")
        lines.append("\"")
    lines.append("")
    lines.append("# Connect the registers to their new cones")
    for name in changed:
        bit = new_registers[name]["connections"]["D"][0]
        lines.append(f"eco_connect_register {tcl_name(name)} $eco_net({bit})")
    with open(args.script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report the patch
    with open(args.report, "w") as handle:
        handle.write(f"registers_changed {len(changed)}\n")
        handle.write(f"cells_copied {len(cone)}\n")
        handle.write(f"nets_created {len(nets)}\n")
        handle.write(f"boundary_nets {len(boundary)}\n")
        types = {}
        for name in cone:
            types[new.cells[name]["type"]] = types.get(new.cells[name]["type"], 0) + 1
        for cell_type, count in sorted(types.items()):
            handle.write(f"cell {cell_type} {count}\n")
        for name in changed:
            handle.write(f"register {name}\n")
    print(f"ECO cone cells {len(cone)}, nets {len(nets)}, boundary nets {len(boundary)}", flush=True)


if __name__ == "__main__":
    main()
