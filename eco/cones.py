#!/usr/bin/env python3
import argparse
import random
import glob
import gzip
import pathlib
import re
import subprocess
import sys

MASK = (1 << 1024) - 1
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(name):
    """The RTL register with its bit, without the cell suffix that synthesis adds."""
    return re.sub(r"\$_\w+_$", "", name)


def body(text, module):
    found = re.search(rf"^module {module}\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not found:
        sys.exit(f"cones: no module {module}")
    return found.group(1)


def instance_ports(text, module, instance):
    """{port: net expression} of one instance of module in the netlist's other modules."""
    found = re.search(rf"^\s*{module}\s+{re.escape(instance)}\s*\((.*?)\);", text, re.M | re.S)
    if not found:
        sys.exit(f"cones: no instance {instance} of {module}")
    return {pin: expression for pin, expression in PIN.findall(found.group(1))}


class Netlist:
    def __init__(self, text):
        self.inputs = {}
        widths = {}
        for direction, width, name in PORT.findall(text):
            widths[plain(name)] = width.strip()
            if direction == "input":
                self.inputs[plain(name)] = width.strip()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in CELL.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            name = plain(name)
            connections = {pin: self.net(expression) for pin, expression in PIN.findall(pins)}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = {}
        for port, width in widths.items():
            if port in self.inputs:
                continue
            bits = re.fullmatch(r"\[(\d+):(\d+)\]", width)
            for bit in range(int(bits.group(2)), int(bits.group(1)) + 1) if bits else [None]:
                net = port if bit is None else f"{port}[{bit}]"
                if net in self.driver:
                    self.outputs[net] = net
        self.registers = {register_name(name): name for name, (master, _) in self.cells.items()
                          if master.startswith("DFF")}

    @staticmethod
    def net(expression):
        expression = expression.strip()
        if re.fullmatch(r"\d+'[hb][01]", expression):
            return "const:" + expression[-1]
        escaped = re.fullmatch(r"\\(\S+)", expression)
        if escaped:
            return escaped.group(1)
        return expression.replace(" ", "")

    def port_of(self, net):
        """The module input that net is, as (port, bit), or None."""
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", net)
        if bit and bit.group(1) in self.inputs:
            return bit.group(1), int(bit.group(2))
        if net in self.inputs:
            return net, None
        return None

    def signatures(self, functions, leaf):
        """{net: its value over the random patterns that leaf() gives registers and inputs}."""
        values = {}

        def value(net):
            if net in values:
                return values[net]
            if net.startswith("const:"):
                result = MASK if net[6:] == "1" else 0
            elif self.port_of(net):
                result = leaf(("port",) + self.port_of(net))
            elif net not in self.driver:
                result = leaf(("open", net))
            else:
                name, pin = self.driver[net]
                master, connections = self.cells[name]
                if master.startswith("DFF"):
                    result = leaf(("register", register_name(name), pin))
                else:
                    inputs = {other: value(connections[other]) for other in connections if other not in OUTPUTS}
                    expression = functions[(master, pin)].replace("1'b0", "0").replace("1'b1", "MASK")
                    result = eval(expression, {"MASK": MASK}, inputs) & MASK
            values[net] = result
            return result

        for net in self.driver:
            value(net)
        return values

    def next_state(self, module, registers, outputs, functions, inputs=(), pairs=()):
        """A combinational module: register outputs and inputs in, registers' next states and the
        module's outputs out, each gate written as its Liberty function."""
        names = {}

        def wire(net):
            if net.startswith("const:"):
                return "1'b" + net[6:]
            if net not in names:
                if self.port_of(net):
                    names[net] = "in_" + re.sub(r"\W", "_", net)
                elif net in self.driver and self.cells[self.driver[net][0]][0].startswith("DFF"):
                    name, pin = self.driver[net]
                    names[net] = "reg_" + re.sub(r"\W", "_", register_name(name)) + "_" + pin
                else:
                    names[net] = f"{module}_{len(names)}"
            return names[net]

        body = []
        for name, (master, connections) in sorted(self.cells.items()):
            if master.startswith("DFF"):
                continue
            for pin, net in connections.items():
                if pin not in OUTPUTS:
                    continue
                if (master, pin) not in functions:
                    sys.exit(f"cones: no Liberty function for {master} {pin}")
                expression = re.sub(r"\b([A-Za-z]\w*)\b", lambda word: wire(connections[word.group(1)]),
                                    functions[(master, pin)])
                body.append(f"  assign {wire(net)} = {expression};")
        ends = []
        for register in registers:
            ends.append(f"  assign next_{re.sub(chr(92) + 'W', '_', register)} = "
                        f"{wire(self.cells[self.registers[register]][1]['D'])};")
        for port in outputs:
            ends.append(f"  assign out_{re.sub(chr(92) + 'W', '_', port)} = {wire(self.outputs[port])};")
        for index, net in enumerate(pairs):
            ends.append(f"  assign pair_{index} = {wire(net)};")
        inputs = sorted(set(inputs) | {name for name in names.values() if name.startswith(("in_", "reg_"))})
        wires = sorted(name for name in names.values() if name.startswith(module))
        outs = [line.split()[1] for line in ends]
        lines = [f"module {module} ("]
        lines += [f"  input {name}," for name in inputs]
        lines += [f"  output {name}," for name in outs[:-1]] + [f"  output {outs[-1]}", ");"]
        lines += [f"  wire {name};" for name in wires] + body + ends + ["endmodule", ""]
        return "\n".join(lines), inputs


def liberty_functions(patterns, masters):
    """{(cell, output pin): Verilog expression over the input pins} for the cells that are used."""
    functions = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as text:
                for line in text:
                    found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if found:
                        cell = found.group(1) if found.group(1) in masters else None
                        continue
                    if cell is None:
                        continue
                    found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if found:
                        pin = found.group(1)
                        continue
                    found = re.match(r'\s*function\s*:\s*"(.*)"', line)
                    if found and pin:
                        expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                        functions[(cell, pin)] = {"0": "1'b0", "1": "1'b1"}.get(expression.strip(), expression)
    return functions


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    options = parser.parse_args()

    start_text = open(options.start).read()
    new_text = open(options.new).read()
    start = Netlist(body(start_text, options.module))
    new = Netlist(body(new_text, options.module))
    new_ports = instance_ports(new_text, options.module, options.instance)

    # CHANGED REGISTERS
    # The next-state functions of the registers that both netlists hold, and the module's outputs, are
    # compared by Yosys's SAT-based equivalence, over the register outputs and inputs that they read.
    masters = {master for netlist in (start, new) for master, _ in netlist.cells.values()}
    functions = liberty_functions(options.liberty, masters)
    common = sorted(set(start.registers) & set(new.registers))
    outputs = sorted(set(start.outputs) & set(new.outputs))

    # Nets of the new netlist that equal a gate output of the start netlist are taken from the start
    # database rather than copied. Candidates come from random patterns and are proved with the rest.
    patterns = {}

    def leaf(key):
        if key not in patterns:
            patterns[key] = random.Random(repr(key)).getrandbits(1024)
        return patterns[key]

    start_values = start.signatures(functions, leaf)
    new_values = new.signatures(functions, leaf)
    gate_nets = {}
    for net, value in sorted(start_values.items()):
        # The flow removes the buffers that synthesis leaves, so their nets are not in the database.
        if net in start.driver and not start.cells[start.driver[net][0]][0].startswith(("DFF", "BUF")):
            gate_nets.setdefault(value, net)
    candidates = sorted((net, gate_nets[value]) for net, value in new_values.items()
                        if value in gate_nets and net in new.driver
                        and not new.cells[new.driver[net][0]][0].startswith("DFF"))
    work = pathlib.Path(options.output).with_suffix(".proof")
    work.mkdir(exist_ok=True)

    def prove(label, registers, ports, pairs):
        """The names of the compared points that Yosys does not prove equal. Each point is proved with
        the points in its fan-in taken as equal, so a set of pairs holds only once all of it is proved."""
        starts = [start_net for _, start_net in pairs]
        news = [new_net for new_net, _ in pairs]
        inputs = start.next_state("start_next", registers, ports, functions, (), starts)[1]
        inputs += new.next_state("new_next", registers, ports, functions, (), news)[1]
        (work / f"{label}.v").write_text(start.next_state("start_next", registers, ports, functions, inputs, starts)[0]
                                         + new.next_state("new_next", registers, ports, functions, inputs, news)[0])
        proof = subprocess.run(["yosys", "-p", f"read_verilog {label}.v; equiv_make start_next new_next equiv; "
                                "hierarchy -top equiv; equiv_simple; equiv_status"],
                               cwd=work, capture_output=True, text=True)
        (work / f"{label}.log").write_text(proof.stdout + proof.stderr)
        if proof.returncode != 0 or "Found " not in proof.stdout:
            sys.exit(f"cones: the equivalence run failed, see {work / label}.log")
        return set(re.findall(r"Unproven \$equiv \S+: \\?(\S+?)_gold", proof.stdout))

    unproven = prove("registers", common, outputs, [])
    for attempt in range(8):
        if not candidates:
            break
        unproven_pairs = prove(f"nets{attempt}", [], [], candidates)
        if not unproven_pairs:
            break
        candidates = [pair for index, pair in enumerate(candidates) if f"pair_{index}" not in unproven_pairs]
    else:
        candidates = []
    reused = {new_net: start.driver[start_net] for new_net, start_net in candidates}
    # The random patterns also judge each register: a next state whose signature differs is changed,
    # whatever the proof says. Yosys's equiv_simple proved the read address's top bit unchanged, where
    # the served block now feeds it (sign-off's equivalence found the two registers).
    def signature(netlist, values, net):
        if net in values:
            return values[net]
        if net.startswith("const:"):
            return MASK if net[6:] == "1" else 0
        if netlist.port_of(net):
            return leaf(("port",) + netlist.port_of(net))
        return leaf(("open", net))

    differs = {register for register in common
               if signature(start, start_values, start.cells[start.registers[register]][1]["D"])
               != signature(new, new_values, new.cells[new.registers[register]][1]["D"])}
    proved_but_differ = sorted(register for register in differs
                               if "next_" + re.sub(r"\W", "_", register) not in unproven)
    if proved_but_differ:
        print(f"cones: {len(proved_but_differ)} registers proved equal differ on random patterns, taken as "
              f"changed: {' '.join(proved_but_differ)}")
    changed = [register for register in sorted(new.registers)
               if register not in start.registers or "next_" + re.sub(r"\W", "_", register) in unproven
               or register in differs]
    for port in outputs:
        if "out_" + re.sub(r"\W", "_", port) in unproven:
            sys.exit(f"cones: output {port} changed, and only registers are handled")
    dropped = sorted(set(start.registers) - set(new.registers))
    if dropped:
        sys.exit(f"cones: registers removed by the change are not handled: {' '.join(dropped)}")
    for port in sorted(set(start.inputs) | set(new.inputs)):
        if start.inputs.get(port) != new.inputs.get(port) and port in start.inputs:
            sys.exit(f"cones: input {port} changed its width")
    print(f"cones: {len(new.registers)} registers, {len(changed)} changed: {' '.join(changed)}")

    # CONES
    # Each changed register's fan-in is copied back to registers, inputs, constants and the nets that
    # the start netlist already has.
    gates = []
    seen = set()
    leaves = {}

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        if net.startswith("const:"):
            leaves[net] = f"eco_constant {net[6:]}"
            return
        port = new.port_of(net)
        if port:
            leaves[net] = port_leaf(*port)
            return
        if net in reused:
            leaves[net] = f"eco_start_output {tcl_word(reused[net][0])} {reused[net][1]}"
            return
        if net not in new.driver:
            sys.exit(f"cones: {net} has no driver")
        name, pin = new.driver[net]
        master, connections = new.cells[name]
        if master.startswith("DFF"):
            leaves[net] = f"eco_register_output {tcl_word(name)} {pin}"
            return
        for other, input_net in sorted(connections.items()):
            if other not in OUTPUTS:
                visit(input_net)
        gates.append(name)

    def port_leaf(port, bit):
        """An input of the module: at a pin of the start netlist's cells that reads it, else at the
        top-level net that the new netlist connects it to."""
        net = port if bit is None else f"{port}[{bit}]"
        pins = [f"{{{name} {pin}}}" for name, pin in start.loads.get(net, [])]
        expression = new_ports.get(port)
        if expression is None:
            sys.exit(f"cones: {options.instance} has no connection for {port}")
        parts = [Netlist.net(part) for part in re.sub(r"^\{|\}$", "", expression.strip()).split(",")]
        top_net = parts[0] if bit is None else parts[len(parts) - 1 - bit]
        return f"eco_port {tcl_word(' '.join(pins))} {tcl_word(top_net)}"

    for register in changed:
        visit(new.cells[new.registers[register]][1]["D"])

    # EDITS
    nets = sorted({net for name in gates for net in new.cells[name][1].values()}
                  | {new.cells[new.registers[register]][1]["D"] for register in changed})
    number = {net: index for index, net in enumerate(nets)}
    lines = [f"# {options.module} ({options.instance}): {len(changed)} registers, {len(gates)} gates"]
    for net in nets:
        leaf = leaves.get(net, f"eco_new_net {number[net]}")
        lines.append(f"set eco_net({number[net]}) [{leaf}]; # {net}")
    for index, name in enumerate(gates):
        master, connections = new.cells[name]
        pins = " ".join(f"{pin} $eco_net({number[net]})" for pin, net in sorted(connections.items()))
        lines.append(f"eco_gate {index} {master} [list {pins}]")
    for register in changed:
        name = new.registers[register]
        master, connections = new.cells[name]
        kind = "new" if register not in start.registers else "changed"
        lines.append(f"eco_register {kind} {tcl_word(name)} {master} $eco_net({number[connections['D']]})")
    with open(options.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"cones: {len(gates)} gates in the cones, {len(leaves)} leaves, "
          f"{sum(leaf.startswith('eco_start_output') for leaf in leaves.values())} of them start nets")


if __name__ == "__main__":
    main()
