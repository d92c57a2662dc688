#!/usr/bin/env python3
# Scan chain trace and shift comparison
import argparse
import json
import re
import sys

# Chain plan by level, from chain index to clock port
PLANS = {
    "rx_port": {0: "core_clk", 1: "rx_clk"},
    "sgu_top": {0: "core_clk", 1: "cfg_clk",
                **{2 + 2 * port: "core_clk" for port in range(4)},
                **{3 + 2 * port: f"rx_clk{port}" for port in range(4)}},
}
PARTITION = "rx_port"
PARTITION_PLAN = {
    "rx_port": {},
    "sgu_top": {2 * port + 2 + chain: [(f"u_port{port}", chain)] for port in range(4) for chain in range(2)},
}

CLOCK_PORT = re.compile(r"^(core_clk|cfg_clk|rx_clk\d*)$")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
FALLING = re.compile(r"^(SDFL|DFFL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FIRST_STAGE = re.compile(r"stage\[0\]_reg$")

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))")


class NetlistError(Exception):
    pass


def display(name):
    return name[1:] if name.startswith("\\") else name


def bit_name(net):
    name, index = net
    return display(name) if index is None else f"{display(name)}[{index}]"


def span_bits(span):
    if span is None:
        return [None]
    msb, lsb = span
    step = 1 if lsb >= msb else -1
    return list(range(msb, lsb + step, step))


# Reader for the structural Verilog that OpenROAD writes
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.wires = set()
        self.instances = {}
        self.name_spans = {}
        self.statement_spans = {}
        self.aliases = []


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        # Blank out comments in place, so that offsets still point into the file
        blank = lambda match: re.sub(r"[^\n]", " ", match.group())
        text = re.sub(r"/\*.*?\*/|//[^\n]*", blank, self.text, flags=re.S)
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, literal, number, other = match.groups()
            if escaped is not None or word is not None:
                self.tokens.append(("id", escaped or word, match.start(1) if escaped else match.start(2)))
            elif literal is not None:
                self.tokens.append(("const", literal, match.start(3)))
            elif number is not None:
                self.tokens.append(("num", int(number), match.start(4)))
            else:
                self.tokens.append(("sym", other, match.start(5)))
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][:2]
        return (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value is not None and token[1] != value):
            line = self.text.count("\n", 0, self.tokens[min(self.position, len(self.tokens) - 1)][2]) + 1
            raise NetlistError(f"{self.path}:{line}: unparsed {token[1]!r}, expected {value or kind}")
        self.position += 1
        return token[1]

    def accept(self, value):
        if self.peek() == ("sym", value):
            self.position += 1
            return True
        return False

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("id", "module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take("id"))
        if self.accept("("):
            while not self.accept(")"):
                module.port_order.append(self.take("id"))
                self.accept(",")
        self.take("sym", ";")
        while True:
            start = self.tokens[self.position][2] if self.position < len(self.tokens) else 0
            keyword = self.take("id")
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                left = self.expression(module)
                self.take("sym", "=")
                right = self.expression(module)
                self.take("sym", ";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, keyword, start)

    def declaration(self, module, keyword):
        span = None
        if self.accept("["):
            msb = self.take("num")
            self.take("sym", ":")
            lsb = self.take("num")
            self.take("sym", "]")
            span = (msb, lsb)
        while True:
            name = self.take("id")
            if span:
                module.ranges[name] = span
            if keyword == "wire":
                module.wires.add(name)
            else:
                module.ports[name] = (keyword, span)
            if not self.accept(","):
                break
        self.take("sym", ";")

    def expression(self, module):
        if self.accept("{"):
            bits = []
            while True:
                bits.extend(self.expression(module))
                if not self.accept(","):
                    break
            self.take("sym", "}")
            return bits
        kind, value = self.peek()
        if kind == "const":
            self.position += 1
            width, digits = value.split("'")
            if digits[0] not in "bB" or int(width) != len(digits) - 1:
                raise NetlistError(f"{self.path}: unparsed constant {value} in {module.name}")
            return [("'" + bit.lower(), None) for bit in digits[1:]]
        name = self.take("id")
        if self.accept("["):
            high = self.take("num")
            low = self.take("num") if self.accept(":") else high
            self.take("sym", "]")
            return [(name, index) for index in span_bits((high, low))]
        if name in module.ranges:
            return [(name, index) for index in span_bits(module.ranges[name])]
        return [(name, None)]

    def instance(self, module, master, start):
        if self.peek() == ("sym", "#"):
            raise NetlistError(f"{self.path}: parameterized instance of {master} in {module.name}")
        name_start = self.tokens[self.position][2]
        name = self.take("id")
        module.name_spans[name] = (name_start, name_start + len(name))
        pins = {}
        self.take("sym", "(")
        while not self.accept(")"):
            self.take("sym", ".")
            pin = self.take("id")
            self.take("sym", "(")
            pins[pin] = [] if self.peek() == ("sym", ")") else self.expression(module)
            self.take("sym", ")")
            self.accept(",")
        end = self.tokens[self.position][2] + 1
        self.take("sym", ";")
        module.statement_spans[name] = (start, end)
        if name in module.instances:
            raise NetlistError(f"{self.path}: instance {display(name)} appears twice in {module.name}")
        module.instances[name] = (master, pins)


# Connectivity of one module, with its assigns merged
class Graph:
    def __init__(self, module, pins_of):
        self.module = module
        self.pins_of = pins_of
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.driver = {}
        self.port_loads = {}
        self.unknown = set()
        for name, (direction, span) in module.ports.items():
            for net in self.port_bits(name):
                root = self.find(net)
                if direction == "input":
                    self.driver[root] = ("port", name, net[1])
                else:
                    self.port_loads.setdefault(root, []).append((name, net[1]))
        for instance, (master, pins) in module.instances.items():
            if master not in pins_of:
                if not (PHYSICAL.match(master) and not any(pins.values())):
                    self.unknown.add(master)
                continue
            for pin, bits in pins.items():
                if pin not in pins_of[master]:
                    raise NetlistError(f"{master} has no pin {pin} (instance {display(instance)})")
                direction, span = pins_of[master][pin]
                indices = span_bits(span)
                if bits and len(bits) != len(indices):
                    raise NetlistError(f"pin {pin} of {display(instance)} has {len(bits)} bits, {master} has "
                                       f"{len(indices)}")
                for net, index in zip(bits, indices):
                    root = self.find(net)
                    if direction == "output":
                        if root in self.driver:
                            raise NetlistError(f"net {bit_name(net)} has two drivers")
                        self.driver[root] = (instance, pin, index)
                    else:
                        self.loads.setdefault(root, []).append((instance, pin, index))

    def find(self, net):
        path = []
        while net in self.parent:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left[0].startswith("'"):
                left, right = right, left
            self.parent[left] = right

    def port_bits(self, name):
        return [(name, index) for index in span_bits(self.module.ports[name][1])]

    def pin_net(self, instance, pin, index=None):
        master, pins = self.module.instances[instance]
        bits = pins.get(pin, [])
        if not bits:
            return None
        return self.find(bits[span_bits(self.pins_of[master][pin][1]).index(index)])


def load_pins(path, partitions):
    pins_of = {}
    for name, module in json.load(open(path))["modules"].items():
        pins_of[name] = {}
        for pin, port in module["ports"].items():
            width = len(port["bits"])
            pins_of[name][pin] = (port["direction"], None if width == 1 else (width - 1, 0))
    for name, module in partitions.items():
        pins_of[name] = dict(module.ports)
    return pins_of


# Chain trace of one module, with the partition's chains as single stages
class Tracer:
    def __init__(self, graph, partition_chains, partition_spare):
        self.graph = graph
        self.module = graph.module
        self.partition_chains = partition_chains
        self.partition_spare = partition_spare
        self.problems = []

    def master(self, instance):
        return self.module.instances[instance][0]

    def clock_of(self, net):
        inverted = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.graph.driver.get(net)
            if driver is None:
                return None, inverted, f"net {bit_name(net)} has no driver"
            if driver[0] == "port":
                return driver[1] + ("" if driver[2] is None else str(driver[2])), inverted, None
            instance = driver[0]
            master = self.master(instance)
            if BUFFER.match(master):
                net = self.graph.pin_net(instance, "A")
            elif INVERTER.match(master):
                inverted ^= 1
                net = self.graph.pin_net(instance, "A")
            elif CLOCK_GATE.match(master):
                net = self.graph.pin_net(instance, "CLK")
            else:
                return None, inverted, f"it is driven by {master} {display(instance)}"
        return None, inverted, "it loops"

    # Follow a net through buffers and inverters to the scan inputs it reaches
    def successors(self, net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inverted = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port, index in self.graph.port_loads.get(net, []):
                if port == "scan_out":
                    found.append((("port", port, index), inverted))
            for instance, pin, index in self.graph.loads.get(net, []):
                master = self.master(instance)
                if pin == "A" and BUFFER.match(master):
                    frontier.append((self.graph.pin_net(instance, "Y"), inverted))
                elif pin == "A" and INVERTER.match(master):
                    frontier.append((self.graph.pin_net(instance, "Y"), inverted ^ 1))
                elif pin == "SI" and SEQUENTIAL.match(master):
                    found.append(((instance, pin, index), inverted))
                elif pin == "scan_in" and master in self.partition_chains:
                    found.append(((instance, pin, index), inverted))
        return found

    def trace(self, index):
        chain = {"index": index, "clocks": set(), "edges": [], "names": [], "flops": 0, "parity": 0,
                 "last": None, "members": set(), "partition_chains": set()}
        net = self.graph.find(("scan_in", index))
        while True:
            ends = self.successors(net)
            after = chain["last"] or f"scan_in[{index}]"
            if not ends:
                self.problems.append(f"chain {index} stops after {after}: net {bit_name(net)} reaches no scan input")
                return None
            if len(ends) > 1:
                names = ", ".join(describe(end) for end, inverted in ends)
                self.problems.append(f"chain {index} forks after {after}: net {bit_name(net)} reaches {names}")
                return None
            (end, inverted), = ends
            chain["parity"] ^= inverted
            if end[0] == "port":
                if end[2] != index:
                    self.problems.append(f"chain {index} ends at scan_out[{end[2]}]")
                    return None
                return chain
            instance, pin, bit = end
            if (instance, bit) in chain["members"] or (instance, bit) in chain["partition_chains"]:
                self.problems.append(f"chain {index} loops back to {display(instance)}")
                return None
            if self.master(instance) in self.partition_chains:
                net = self.partition_stage(chain, instance, bit)
            else:
                net = self.flop_stage(chain, instance)
            if net is None:
                return None

    def flop_stage(self, chain, instance):
        master = self.master(instance)
        clock, inverted, reason = self.clock_of(self.graph.pin_net(instance, "CLK"))
        if clock is None:
            self.problems.append(f"the clock of {display(instance)} does not trace to a port: {reason}")
            return None
        chain["clocks"].add(clock)
        chain["edges"].append(int(bool(FALLING.match(master))) ^ inverted)
        chain["names"].append(display(instance))
        chain["flops"] += 1
        chain["parity"] ^= 1
        chain["last"] = display(instance)
        chain["members"].add((instance, None))
        output = self.graph.pin_net(instance, "QN")
        if output is None:
            self.problems.append(f"{display(instance)} ({master}) has no QN net")
        return output

    def partition_stage(self, chain, instance, bit):
        inner = self.partition_chains[self.master(instance)].get(bit)
        if inner is None:
            self.problems.append(f"chain {chain['index']} enters {display(instance)}/scan_in[{bit}], which has no chain")
            return None
        clock, inverted, reason = self.clock_of(self.graph.pin_net(instance, inner["clock"]))
        if clock is None:
            self.problems.append(f"pin {inner['clock']} of {display(instance)} does not trace to a port: {reason}")
            return None
        prefix = display(instance) + "/"
        chain["clocks"].add(clock)
        chain["edges"].extend(edge ^ inverted for edge in inner["edges"])
        chain["names"].extend(prefix + name for name in inner["names"])
        chain["flops"] += inner["flops"]
        chain["parity"] ^= inner["parity"]
        chain["last"] = prefix + inner["last"]
        chain["partition_chains"].add((instance, bit))
        output = self.graph.pin_net(instance, "scan_out", bit)
        if output is None:
            self.problems.append(f"{display(instance)}/scan_out[{bit}] is not connected")
        return output

    # Flops left off every chain, and whether each is a reset synchronizer
    def spare_flops(self, chains):
        on_chain = set()
        used = set()
        for chain in chains:
            on_chain.update(instance for instance, bit in chain["members"])
            used.update(chain["partition_chains"])
        synchronizers = self.reset_synchronizers()
        spare = []
        for instance, (master, pins) in sorted(self.module.instances.items()):
            if SEQUENTIAL.match(master) and instance not in on_chain:
                spare.append((display(instance), instance in synchronizers))
            elif master in self.partition_chains:
                prefix = display(instance) + "/"
                spare.extend((prefix + name, allowed) for name, allowed in self.partition_spare[master])
                for bit, inner in self.partition_chains[master].items():
                    if (instance, bit) not in used:
                        spare.extend((prefix + name, False) for name in inner["names"])
        return spare

    def reset_synchronizers(self):
        found = set()
        frontier = [self.graph.find(net) for name, (direction, span) in self.module.ports.items()
                    if direction == "input" and "rst_n" in name for net in self.graph.port_bits(name)]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin, index in self.graph.loads.get(net, []):
                master, pins = self.module.instances[instance]
                if pin == "D" and SEQUENTIAL.match(master) and "SI" not in pins:
                    found.add(instance)
                    frontier.append(self.graph.pin_net(instance, "QN"))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    frontier.append(self.graph.pin_net(instance, "Y"))
        return found


def describe(end):
    if end[0] == "port":
        return f"{end[1]}[{end[2]}]"
    return f"{display(end[0])}/{end[1]}"


def trace_module(module, pins_of, partition_chains, partition_spare):
    graph = Graph(module, pins_of)
    tracer = Tracer(graph, partition_chains, partition_spare)
    if graph.unknown:
        tracer.problems.append("cells without a model: " + ", ".join(sorted(graph.unknown)))
        return graph, tracer.problems, {}, []
    for name in ("scan_in", "scan_out"):
        if name not in module.ports:
            tracer.problems.append(f"{module.name} has no {name} port")
            return graph, tracer.problems, {}, []
    chains = {}
    for net in graph.port_bits("scan_in"):
        chain = tracer.trace(net[1])
        if chain is not None:
            chains[net[1]] = chain
    return graph, tracer.problems, chains, tracer.spare_flops(chains.values())


# Rules of the chain plan
def plan_problems(level, chains, spare):
    problems = []
    plan = PLANS[level]
    for index, chain in sorted(chains.items()):
        clocks = sorted(chain["clocks"])
        if len(clocks) != 1:
            problems.append(f"chain {index} mixes clocks {', '.join(clocks)}")
        elif plan.get(index) != clocks[0]:
            problems.append(f"chain {index} is on {clocks[0]}, the plan puts it on {plan.get(index)}")
        for position in range(1, chain["flops"]):
            if chain["edges"][position] and not chain["edges"][position - 1]:
                problems.append(f"chain {index}: rising-edge flop {chain['names'][position - 1]} feeds "
                                f"falling-edge flop {chain['names'][position]}")
        passes = sorted((display(instance), bit) for instance, bit in chain["partition_chains"])
        expected = PARTITION_PLAN[level].get(index, [])
        if passes != expected:
            through = ", ".join(f"{name}/scan_in[{bit}]" for name, bit in passes) or "no partition"
            problems.append(f"chain {index} passes through {through}, the plan has "
                            f"{', '.join(f'{name}/scan_in[{bit}]' for name, bit in expected) or 'none'}")
        if chain["flops"] == 0:
            problems.append(f"chain {index} holds no flop")
        elif FIRST_STAGE.search(chain["last"]):
            problems.append(f"chain {index} ends on the synchronizer first stage {chain['last']}")
    stray = [name for name, allowed in spare if not allowed]
    if stray:
        shown = ", ".join(stray[:4]) + (f" and {len(stray) - 4} more" if len(stray) > 4 else "")
        problems.append(f"{len(stray)} flops are on no chain and are not reset synchronizers: {shown}")
    return problems


# Collect the cells that can change a scan output in shift mode. These are the fan-in of each scan
# output, of the clock, scan enable and scan input of each scan flop, and of all inputs of the other
# flops and of the needed partition pins. The copy drives the data input of a scan flop unknown, and
# a flop that does not shift then gives wrong or unknown bits instead of a pass.
def shift_cone(graph, pins_of, partition_inputs, output_roots):
    module = graph.module
    keep = set()
    inputs = set()
    requested = set()
    frontier = []

    def enter(instance, pins):
        keep.add(instance)
        for pin in pins:
            frontier.extend(graph.find(net) for net in module.instances[instance][1].get(pin, []))

    def input_pins(instance):
        master, pins = module.instances[instance]
        return [pin for pin in pins if pins_of[master][pin][0] == "input"]

    for instance, (master, pins) in module.instances.items():
        if SEQUENTIAL.match(master):
            enter(instance, ["CLK", "SE", "SI"] if "SI" in pins else input_pins(instance))
        elif master in partition_inputs:
            enter(instance, partition_inputs[master])
    for name in ["scan_out", *output_roots]:
        frontier.extend(graph.find(net) for net in graph.port_bits(name))
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = graph.driver.get(net)
        if driver is None:
            continue
        if driver[0] == "port":
            inputs.add(driver[1])
            continue
        instance, pin, index = driver
        if module.instances[instance][0] in partition_inputs:
            requested.add(pin)
        elif instance not in keep:
            enter(instance, input_pins(instance))
    return keep, inputs, requested


# Copy of a netlist for simulation, cut to the shift cone when one is given. Instances that share a
# name with a net are renamed, since Verilog gives both one name space.
def simulation_copy(parser, module, path, keep):
    clashes = sorted(name for name in module.instances if name in module.wires or name in module.ports)
    if not clashes and keep is None:
        return parser.path, []
    text = parser.text
    pieces = []
    last = 0
    for name in sorted(module.instances, key=lambda name: module.statement_spans[name][0]):
        start, end = module.statement_spans[name]
        pieces.append(text[last:start])
        last = end
        if keep is not None and name not in keep:
            continue
        statement = text[start:end]
        if name in clashes:
            offset = module.name_spans[name][1] - start
            statement = statement[:offset] + "_instance" + statement[offset:]
        master, pins = module.instances[name]
        if keep is not None and SEQUENTIAL.match(master) and "SI" in pins and pins.get("D"):
            statement, count = re.subn(r"\.D\s*\([^()]*\)", ".D(1'bx)", statement)
            if count != 1:
                raise NetlistError(f"cannot cut the D pin of {display(name)}")
        pieces.append(statement)
    pieces.append(text[last:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    return path, [display(name) for name in clashes]


# Testbench that shifts all chains at once and records both ends each cycle
def write_bench(path, module, cycles, seed):
    width = len(span_bits(module.ports["scan_in"][1]))
    connections = []
    for name in module.port_order:
        direction, span = module.ports[name]
        bits = len(span_bits(span))
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif CLOCK_PORT.match(name):
            value = "{" + ", ".join(["clock"] * bits) + "}"
        elif "rst_n" in name or name in ("scan_en", "test_mode"):
            value = f"{{{bits}{{1'b1}}}}"
        else:
            value = f"{bits}'d0"
        connections.append(f"    .{name}({value})")
    connection_text = ",\n".join(connections)
    text = f"""// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  integer cycle;
  integer dump;
  integer seed = {seed};
  reg [1023:0] dump_path;

  {module.name} dut (
{connection_text}
  );

  // Run every clock port at 100 MHz, rising 5 ns into each cycle
  always #5 clock = ~clock;

  // Drive scan_in after the falling edge and sample scan_out before the rising edge, so that a chain
  // of N flops with its falling-edge flops first returns each bit N cycles later
  initial begin
    if (!$value$plusargs("dump=%s", dump_path)) begin
      $display("SHIFT error: no +dump= path");
      $finish;
    end
    dump = $fopen(dump_path, "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #1 scan_in = $random(seed);
      #3 $fdisplay(dump, "%0d %b %b", cycle, scan_in, scan_out);
      #6;
    end
    $fclose(dump);
    $display("SHIFT done %0d cycles", cycle);
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)
    return width


def chain_record(chain):
    clocks = sorted(chain["clocks"])
    return {"index": chain["index"], "clock": "+".join(clocks), "flops": chain["flops"],
            "falling": sum(chain["edges"]), "parity": chain["parity"], "last": chain["last"],
            "names": chain["names"], "edges": chain["edges"]}


def command_trace(arguments):
    level = arguments.level
    if level not in PLANS:
        raise NetlistError(f"no chain plan for level {level}")
    parser = Parser(arguments.netlist)
    modules = parser.modules()
    if level not in modules:
        raise NetlistError(f"{arguments.netlist} has no module {level}")
    module = modules[level]
    partitions = {}
    partition_parser = None
    if arguments.partition_netlist:
        partition_parser = Parser(arguments.partition_netlist)
        partition_modules = partition_parser.modules()
        if PARTITION not in partition_modules:
            raise NetlistError(f"{arguments.partition_netlist} has no module {PARTITION}")
        partitions[PARTITION] = partition_modules[PARTITION]
    pins_of = load_pins(arguments.pins, partitions)
    work = arguments.work
    problems = []
    sources = []
    renamed = []

    # Trace the partition on its own, then the level through it
    partition_chains = {}
    partition_spare = {}
    partition_graph = None
    for name, partition in partitions.items():
        print(f"== tracing {name} in {arguments.partition_netlist}")
        partition_graph, found, chains, spare = trace_module(partition, pins_of, {}, {})
        problems += [f"{name}: {problem}" for problem in found + plan_problems(name, chains, spare)]
        if len(chains) != len(PLANS[name]) and not found:
            problems.append(f"{name}: {len(chains)} of {len(PLANS[name])} chains trace")
        partition_chains[name] = {index: {**chain_record(chain), "clock": sorted(chain["clocks"])[0]}
                                  for index, chain in chains.items() if chain["flops"]}
        partition_spare[name] = spare
        for index, chain in sorted(chains.items()):
            print(f"{name} chain {index}: {chain['flops']} flops on {'+'.join(sorted(chain['clocks']))}")
    print(f"== tracing {level} in {arguments.netlist}")
    graph, found, chains, spare = trace_module(module, pins_of, partition_chains, partition_spare)
    problems += found
    traced = not problems
    scan_inputs = len(span_bits(module.ports["scan_in"][1])) if "scan_in" in module.ports else 0
    if scan_inputs != len(PLANS[level]):
        problems.append(f"{level} has {scan_inputs} scan inputs, the plan has {len(PLANS[level])} chains")
        traced = False
    problems += plan_problems(level, chains, spare)
    for chain in sorted(chains.values(), key=lambda chain: chain["index"]):
        print(f"{level} chain {chain['index']}: {chain['flops']} flops on {'+'.join(sorted(chain['clocks']))}, "
              f"{sum(chain['edges'])} falling-edge, {'inverting' if chain['parity'] else 'non-inverting'}")

    # Cut both netlists to the shift cone, widening the partition cone until it drives all pins that
    # the level cone reads
    keep = partition_keep = None
    if traced and not arguments.full:
        partition_inputs = {}
        output_roots = set()
        while True:
            if partition_graph:
                partition_keep, inputs, unused = shift_cone(partition_graph, pins_of, {}, output_roots)
                partition_inputs = {PARTITION: inputs}
            keep, inputs, requested = shift_cone(graph, pins_of, partition_inputs, [])
            if requested <= output_roots:
                break
            output_roots |= requested
        for name, cone, item in [(level, keep, module)] + [(PARTITION, partition_keep, partition)
                                                           for partition in partitions.values()]:
            print(f"{name}: {len(cone)} of {len(item.instances)} instances in the shift cone")
    path, clashes = simulation_copy(parser, module, f"{work}/{level}_netlist.v", keep)
    sources.append(path)
    renamed += clashes
    for name, partition in partitions.items():
        path, clashes = simulation_copy(partition_parser, partition, f"{work}/{name}_netlist.v", partition_keep)
        sources.append(path)
        renamed += [f"{name}/{clash}" for clash in clashes]

    # Empty models for the physical cells, which have no pins
    physical = sorted({master for item in [module, *partitions.values()]
                       for master, pins in item.instances.values()
                       if PHYSICAL.match(master) and master not in pins_of})
    with open(f"{work}/physical_cells.v", "w") as handle:
        handle.write("".join(f"module {master};\nendmodule\n" for master in physical))
    sources.append(f"{work}/physical_cells.v")

    result = {"level": level, "traced": traced, "problems": problems, "renamed": renamed,
              "chains": [chain_record(chain) for index, chain in sorted(chains.items())],
              "spare": [{"name": name, "synchronizer": allowed} for name, allowed in spare],
              "sources": sources}
    if traced:
        longest = max(chain["flops"] for chain in chains.values())
        result["pattern"] = longest + arguments.margin
        result["cycles"] = longest + result["pattern"]
        result["width"] = write_bench(f"{work}/scan_shift_tb.v", module, result["cycles"], arguments.seed)
    with open(f"{work}/chains.json", "w") as handle:
        json.dump(result, handle)
    return 0


# Comparison of each scan output with the pattern that went in, delayed by the chain length
def compare(result, dump_path):
    width = result["width"]
    inputs = []
    outputs = []
    with open(dump_path) as handle:
        for number, line in enumerate(handle):
            fields = line.split()
            if len(fields) != 3 or fields[0] != str(number) or len(fields[1]) != width or len(fields[2]) != width:
                raise NetlistError(f"unreadable line {number + 1} in {dump_path}: {line.strip()}")
            inputs.append(fields[1][::-1])
            outputs.append(fields[2][::-1])
    if len(inputs) != result["cycles"]:
        raise NetlistError(f"{dump_path} holds {len(inputs)} of {result['cycles']} cycles")
    verdicts = {}
    pattern = result["pattern"]
    for chain in result["chains"]:
        index = chain["index"]
        delay = chain["flops"]
        wrong = []
        unknown = 0
        for cycle in range(delay, delay + pattern):
            sent = inputs[cycle - delay][index]
            seen = outputs[cycle][index]
            if seen not in "01" or sent not in "01":
                unknown += 1
            elif int(seen) != int(sent) ^ chain["parity"]:
                wrong.append(cycle)
        if wrong or unknown:
            detail = f"{len(wrong)} of {pattern} bits wrong"
            if wrong:
                detail += f", first in cycle {wrong[0]}"
            if unknown:
                detail += f", {unknown} unknown"
            verdicts[index] = f"FAIL ({detail})"
        else:
            verdicts[index] = "pass"
    return verdicts


def command_report(arguments):
    result = json.load(open(f"{arguments.work}/chains.json"))
    level = result["level"]
    problems = list(result["problems"])
    verdicts = {}
    if arguments.dump:
        try:
            verdicts = compare(result, arguments.dump)
        except (NetlistError, OSError) as error:
            problems.append(str(error))
    elif result["traced"]:
        problems.append("the shift was not simulated")

    print(f"{'chain':>5}  {'clock':<9} {'flops':>6} {'falling':>7}  result")
    traced = {chain["index"]: chain for chain in result["chains"]}
    for index in sorted(set(traced) | set(PLANS[level])):
        if index not in traced:
            print(f"{index:>5}  {'-':<9} {'-':>6} {'-':>7}  does not trace")
            continue
        chain = traced[index]
        verdict = verdicts.get(index, "not simulated")
        print(f"{index:>5}  {chain['clock']:<9} {chain['flops']:>6} {chain['falling']:>7}  {verdict}")
        if verdict != "pass":
            problems.append(f"chain {index}: {verdict}")
    print(f"flops on no chain: {len(result['spare'])}")
    for spare in result["spare"][:60]:
        print(f"  {spare['name']}{'' if spare['synchronizer'] else '  (not a reset synchronizer)'}")
    if len(result["spare"]) > 60:
        print(f"  and {len(result['spare']) - 60} more")
    for name in result["renamed"]:
        print(f"note: instance {name} shares its name with a net and was renamed for simulation")
    for problem in problems:
        print(f"problem: {problem}")
    print(f"run time {arguments.seconds} s")
    chains = len(result["chains"])
    flops = sum(chain["flops"] for chain in result["chains"])
    if problems:
        print(f"FAIL scan_shift: {level} chains {chains} flops {flops}, {len(problems)} problems")
        return 1
    print(f"SCAN_SHIFT {level} chains {chains} flops {flops} pass")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--level", required=True)
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--partition-netlist")
    trace.add_argument("--pins", required=True)
    trace.add_argument("--work", required=True)
    trace.add_argument("--margin", type=int, default=64)
    trace.add_argument("--seed", type=int, default=1)
    trace.add_argument("--full", action="store_true")
    report = commands.add_parser("report")
    report.add_argument("--work", required=True)
    report.add_argument("--dump")
    report.add_argument("--seconds", type=int, default=0)
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return command_trace(arguments)
        return command_report(arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"error: {error if isinstance(error, (NetlistError, OSError)) else repr(error)}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
