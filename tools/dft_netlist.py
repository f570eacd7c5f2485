"""Netlist reading, scan chain tracing and delayed netlists for the project's own simulations."""

import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_LIBERTY = os.path.join(
    PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIBERTY_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+"
                   r"|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S", re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def outputs(self):
        return [pin for pin, kind in self.directions.items() if kind == "output"]

    def inputs(self):
        return [pin for pin, kind in self.directions.items() if kind == "input"]


def read_liberty(paths):
    """Pin directions and functions of every cell in the given Liberty files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", text):
                    cell.sequential = True
                    continue
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and pin is not None:
                    cell.directions[pin] = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin is not None:
                    cell.functions[pin] = match.group(1).replace(" ", "")
    return cells


def kit_cells():
    paths = [STDCELL_LIBERTY]
    if os.path.isdir(SRAM_LIBERTY_DIR):
        paths += [os.path.join(SRAM_LIBERTY_DIR, name)
                  for name in sorted(os.listdir(SRAM_LIBERTY_DIR))
                  if name.endswith("_typ_1p20V_25C.lib")]
    return read_liberty(paths)


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.assigns = []
        self.instances = []


def _range_bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Netlist:
    """Modules of one or more netlist files, with nets resolved to single bits."""

    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            with open(path) as handle:
                self._parse(handle.read())

    def _parse(self, text):
        tokens = [token for token in TOKEN.findall(text)
                  if not token.startswith(("//", "/*", "(*"))]
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                position = self._parse_module(tokens, position + 1)
            else:
                position += 1

    def _parse_module(self, tokens, position):
        module = Module(tokens[position])
        self.modules[module.name] = module
        position += 1
        if tokens[position] == "(":
            close = tokens.index(")", position)
            module.port_order = [token for token in tokens[position + 1:close] if token != ","]
            position = close + 1
        position += 1
        while tokens[position] != "endmodule":
            end = position
            depth = 0
            while tokens[end] != ";" or depth:
                if tokens[end] in "({":
                    depth += 1
                elif tokens[end] in ")}":
                    depth -= 1
                end += 1
            self._statement(module, tokens[position:end])
            position = end + 1
        return position + 1

    def _statement(self, module, words):
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            rest = words[1:]
            width = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                width = (int(rest[1]), int(rest[3]))
                rest = rest[close + 1:]
            for name in (word for word in rest if word != ","):
                if keyword in ("input", "output", "inout"):
                    module.ports[name] = (keyword, width)
                module.wires[name] = width
        elif keyword == "assign":
            equal = words.index("=")
            module.assigns.append((words[1:equal], words[equal + 1:]))
        elif len(words) > 2:
            cell = words[0]
            rest = words[1:]
            if rest[0] == "#":
                depth = 0
                for index, word in enumerate(rest):
                    depth += word == "("
                    depth -= word == ")"
                    if index > 1 and depth == 0:
                        break
                rest = rest[index + 1:]
            name = rest[0]
            connections = {}
            index = 2
            while index < len(rest) - 1:
                if rest[index] == ".":
                    pin = rest[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while rest[end] != ")" or depth:
                        depth += rest[end] == "("
                        depth -= rest[end] == ")"
                        end += 1
                    connections[pin] = rest[start:end]
                    index = end + 1
                else:
                    index += 1
            module.instances.append(Instance(cell, name, connections))

    def bits(self, module, expression):
        """Bit nets of an expression, most significant first."""
        result = []
        index = 0
        while index < len(expression):
            word = expression[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if "'" in word:
                size, value = word.split("'")
                base = value.lstrip("sS")[0].lower()
                digits = value.lstrip("sS")[1:].replace("_", "")
                radix = {"b": 2, "h": 16, "o": 8, "d": 10}[base]
                if re.search(r"[xXzZ?]", digits):
                    result += ["1'bx"] * int(size)
                else:
                    number = int(digits, radix)
                    result += ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]
                index += 1
                continue
            if index + 1 < len(expression) and expression[index + 1] == "[":
                if expression[index + 3] == ":":
                    msb = int(expression[index + 2])
                    lsb = int(expression[index + 4])
                    result += ["%s[%d]" % (word, bit) for bit in _range_bits(msb, lsb)]
                    index += 6
                else:
                    result.append("%s[%s]" % (word, expression[index + 2]))
                    index += 4
                continue
            width = module.wires.get(word)
            if width is None:
                result.append(word)
            else:
                result += ["%s[%d]" % (word, bit) for bit in _range_bits(*width)]
            index += 1
        return result

    def port_bits(self, module):
        """Port bit name to direction."""
        result = {}
        for name, (direction, width) in module.ports.items():
            if width is None:
                result[name] = direction
            else:
                for bit in _range_bits(*width):
                    result["%s[%d]" % (name, bit)] = direction
        return result


class Connectivity:
    """Net graph of one module: drivers and loads of every bit net."""

    def __init__(self, netlist, module, cells):
        self.netlist = netlist
        self.module = module
        self.cells = cells
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(netlist.bits(module, left), netlist.bits(module, right)):
                self._union(a, b)
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for instance in module.instances:
            directions = self.directions(instance.cell)
            for pin, expression in instance.connections.items():
                nets = [self.find(net) for net in netlist.bits(module, expression)]
                self.pins[(instance.name, pin)] = nets
                for position, net in enumerate(nets):
                    key = (instance, pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - position))
                    if directions.get(pin) == "output":
                        self.drivers.setdefault(net, []).append(key)
                    else:
                        self.loads.setdefault(net, []).append(key)
        self.ports = {}
        for bit, direction in netlist.port_bits(module).items():
            self.ports.setdefault(self.find(bit), []).append((bit, direction))

    def _union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            following = self.parent[net]
            self.parent[net] = root
            net = following
        return root

    def directions(self, cell_name):
        cell = self.cells.get(cell_name)
        if cell is not None:
            return cell.directions
        module = self.netlist.modules.get(cell_name)
        if module is not None:
            return {name: direction for name, (direction, width) in module.ports.items()}
        return {}

    def net_of(self, instance, pin):
        nets = self.pins.get((instance.name, pin))
        if nets is None:
            match = re.match(r"(.*)\[(\d+)\]$", pin)
            bus = self.pins.get((instance.name, match.group(1))) if match else None
            if bus is None or int(match.group(2)) >= len(bus):
                return None
            return bus[len(bus) - 1 - int(match.group(2))]
        return nets[0] if nets else None


def _buffer_kind(cell):
    """'buffer' or 'inverter' for a one-input, one-output cell, else None."""
    if cell is None or cell.sequential or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    function = cell.functions.get(cell.outputs()[0], "").replace("(", "").replace(")", "")
    if function == cell.inputs()[0]:
        return "buffer"
    if function in ("!" + cell.inputs()[0], cell.inputs()[0] + "'"):
        return "inverter"
    return None


def is_scan_register(cell):
    return cell is not None and "SCD" in cell.directions and "SCE" in cell.directions


def is_lockup_latch(cell):
    return cell is not None and cell.sequential and "GATE_N" in cell.directions and "D" in cell.directions


class ChainError(Exception):
    pass


def trace_chains(netlist, module_name, cells, submodule_chains=None):
    """Chains of a module, from each scan_in bit that leads anywhere.

    submodule_chains maps a module name to its own trace, so that a chain
    at the top passes through a partition from its scan_in to its scan_out.
    """
    submodule_chains = submodule_chains or {}
    module = netlist.modules[module_name]
    graph = Connectivity(netlist, module, cells)
    chains = []
    errors = []
    chained = set()

    for bit, direction in sorted(netlist.port_bits(module).items(), key=lambda item: _bit_key(item[0])):
        if direction != "input" or not bit.startswith("scan_in["):
            continue
        net = graph.find(bit)
        chain = {"in": bit, "out": None, "length": 0, "inversion": 0, "lockups": 0,
                 "registers": [], "through": []}
        inversion = 0
        steps = 0
        try:
            while True:
                steps += 1
                if steps > 200000:
                    raise ChainError("loop")
                targets, ends = _next_links(graph, net, inversion)
                if not targets and not ends:
                    if steps == 1:
                        chain = None
                        break
                    raise ChainError("ends at net %s without reaching scan_out" % net)
                if len(targets) + len(ends) > 1:
                    names = [t[0].name + "/" + t[1] for t in targets] + [e[0] for e in ends]
                    raise ChainError("forks at net %s into %s" % (net, ", ".join(names[:4])))
                if ends:
                    chain["out"], inversion = ends[0]
                    break
                instance, pin, inversion = targets[0]
                cell = cells.get(instance.cell)
                if is_scan_register(cell):
                    if instance.name in chained:
                        raise ChainError("meets register %s twice" % instance.name)
                    chained.add(instance.name)
                    chain["registers"].append(instance.name)
                    chain["length"] += 1
                    if "Q" in cell.directions and graph.net_of(instance, "Q"):
                        net = graph.net_of(instance, "Q")
                    else:
                        net = graph.net_of(instance, "Q_N")
                        inversion ^= 1
                elif is_lockup_latch(cell):
                    chain["lockups"] += 1
                    net = graph.net_of(instance, "Q")
                elif instance.cell in submodule_chains:
                    inner = {item["in"]: item for item in submodule_chains[instance.cell]["chains"]}
                    if pin not in inner:
                        raise ChainError("enters %s at %s, which starts no chain" % (instance.name, pin))
                    link = inner[pin]
                    chain["length"] += link["length"]
                    chain["lockups"] += link["lockups"]
                    inversion ^= link["inversion"]
                    chain["through"].append("%s %s->%s" % (instance.name, pin, link["out"]))
                    net = graph.net_of(instance, link["out"])
                else:
                    raise ChainError("reaches %s/%s, which is neither a scan register nor a latch"
                                     % (instance.name, pin))
                if net is None:
                    raise ChainError("output of %s is unconnected" % instance.name)
        except ChainError as error:
            errors.append("%s %s" % (bit, error))
            continue
        if chain is None:
            continue
        chain["inversion"] = inversion
        chains.append(chain)

    registers = [instance.name for instance in module.instances if is_scan_register(cells.get(instance.cell))]
    unchained = [name for name in registers if name not in chained]
    others = [instance.name for instance in module.instances
              if cells.get(instance.cell) is not None and cells[instance.cell].sequential
              and not is_scan_register(cells[instance.cell])
              and not is_lockup_latch(cells[instance.cell])
              and "GCLK" not in cells[instance.cell].directions
              and not instance.cell.startswith("RM_")]
    return {"module": module_name, "chains": chains, "errors": errors,
            "scan_registers": len(registers), "unchained": unchained,
            "other_registers": others}


def _next_links(graph, net, inversion):
    """Scan loads reached from a net through buffers and inverters."""
    targets = []
    ends = []
    queue = [(net, inversion)]
    seen = set()
    while queue:
        current, parity = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for bit, direction in graph.ports.get(current, []):
            if direction == "output" and bit.startswith("scan_out["):
                ends.append((bit, parity))
        for instance, pin in graph.loads.get(current, []):
            cell = graph.cells.get(instance.cell)
            kind = _buffer_kind(cell)
            if kind is not None:
                output = graph.net_of(instance, cell.outputs()[0])
                if output is not None:
                    queue.append((output, parity ^ (kind == "inverter")))
            elif is_scan_register(cell) and pin == "SCD":
                targets.append((instance, pin, parity))
            elif is_lockup_latch(cell) and pin == "D":
                targets.append((instance, pin, parity))
            elif cell is None and pin.startswith("scan_in["):
                targets.append((instance, pin, parity))
    return targets, ends


def _bit_key(bit):
    match = re.match(r"(.*)\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, -1)


def write_delayed(netlist, path, cells, delay_ns):
    """Write the netlist with every register and latch output delayed.

    Icarus evaluates the kit's flip-flop primitives in the same time step as
    their clock, so a register behind more clock buffers than its neighbour
    would take the neighbour's new value. A delay on each output keeps the
    shift intact.
    """
    with open(path, "w") as handle:
        handle.write("// Generated by tools/dft_netlist.py: register outputs delayed by %g ns\n" % delay_ns)
        handle.write("`timescale 1ns/1ps\n")
        for module in netlist.modules.values():
            _write_module(handle, netlist, module, cells, delay_ns)


def _text(tokens):
    return " ".join(tokens) + " "


def _write_module(handle, netlist, module, cells, delay_ns):
    handle.write("module %s (%s);\n" % (module.name, ", ".join(module.port_order)))
    for name, width in module.wires.items():
        kind = module.ports.get(name, ("wire", None))[0]
        span = "" if width is None else " [%d:%d]" % width
        handle.write("  %s%s %s ;\n" % (kind, span, name))
        if kind != "wire":
            handle.write("  wire%s %s ;\n" % (span, name))
    for left, right in module.assigns:
        handle.write("  assign %s = %s;\n" % (_text(left), _text(right)))
    count = 0
    for instance in module.instances:
        cell = cells.get(instance.cell)
        delayed = (cell is not None and cell.sequential and "GCLK" not in cell.directions
                   and not instance.cell.startswith("RM_"))
        pins = []
        for pin, expression in instance.connections.items():
            text = _text(expression)
            if delayed and cell.directions.get(pin) == "output" and expression:
                count += 1
                raw = "dft_q_%d" % count
                handle.write("  wire %s ;\n  assign #%g %s = %s ;\n" % (raw, delay_ns, text, raw))
                text = raw
            pins.append(".%s(%s)" % (pin, text))
        handle.write("  %s %s (%s);\n" % (instance.cell, instance.name, ", ".join(pins)))
    handle.write("endmodule\n\n")


def main(arguments):
    """dft_netlist.py delay OUTPUT NETLIST... | chains MODULE NETLIST..."""
    cells = kit_cells()
    if len(arguments) < 3 or arguments[0] not in ("delay", "chains"):
        raise SystemExit(main.__doc__)
    netlist = Netlist(arguments[2:])
    if arguments[0] == "delay":
        write_delayed(netlist, arguments[1], cells, 0.1)
        print(" ".join(sorted(netlist.modules)))
        return 0
    result = trace_chains(netlist, arguments[1], cells)
    for chain in result["chains"]:
        print(chain["in"], chain["out"], chain["length"], chain["lockups"], chain["inversion"])
    for error in result["errors"]:
        print("error", error)
    print("scan registers", result["scan_registers"], "unchained", len(result["unchained"]))
    return 1 if result["errors"] else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
