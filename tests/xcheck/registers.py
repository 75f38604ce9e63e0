#!/usr/bin/env python3
"""Find the flip-flops of nre_top that reset clears and write the bench's register checks.

We take the yosys JSON of the flattened design after proc, hold both resets
asserted with scan off, leave every other input and every flip-flop unknown,
and clock the netlist in three-valued logic until it settles. A flip-flop bit
that settles to a fixed value is cleared by reset, by its own reset or through
other flip-flops, and must be known when the reset ends.
"""

import json
import sys

MEMORIES = {"$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$mem", "$mem_v2"}
GATES = {"ICGx2_ASAP7_75t_L"}
MACROS = {"fakeram_256x128", "fakeram_256x64"}
DOMAINS = {"clk": "core", "apb_clk": "apb"}
HELD_INPUTS = {"rst_n": 0, "apb_rst_n": 0, "scan_en": 0, "scan_mode": 0}
FLOPS = {"$dff", "$adff", "$aldff"}
ARITHMETIC = {"$add", "$sub", "$mul", "$neg", "$lt", "$le", "$gt", "$ge", "$shl", "$shr", "$div", "$mod"}
MAX_CYCLES = 200


def fail(message):
    print(f"registers: FAIL ({message})")
    sys.exit(1)


def number(value):
    return value if isinstance(value, int) else int(value, 2)


# Three-valued bit operations, None is unknown
def bit_not(a):
    return None if a is None else 1 - a


def bit_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else None


def bit_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else None


def bit_xor(a, b):
    return None if a is None or b is None else a ^ b


def merge(a, b):
    return a if a == b else None


def divide(a, b):
    if not b:
        return None
    quotient = abs(a) // abs(b)
    return quotient if (a < 0) == (b < 0) else -quotient


def any_true(bits):
    if 1 in bits:
        return 1
    return 0 if all(bit == 0 for bit in bits) else None


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for position, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, position)
        self.inputs = {}
        for name, value in HELD_INPUTS.items():
            if name not in self.ports:
                fail(f"no port {name}")
            for bit in self.ports[name]:
                self.inputs[bit] = value
        self.state = {}
        self.memo = {}

    def value(self, bit):
        if not isinstance(bit, int):
            return {"0": 0, "1": 1}.get(bit)
        if bit in self.inputs:
            return self.inputs[bit]
        if bit in self.state:
            return self.state[bit]
        source = self.driver.get(bit)
        if source is None:
            return None
        name, port, position = source
        outputs = self.evaluate(name)
        return outputs[port][position] if outputs and port in outputs else None

    def vector(self, cell, port, width=None, signed_parameter=None):
        bits = [self.value(bit) for bit in cell["connections"][port]]
        if width is None:
            return bits
        signed = signed_parameter and number(cell["parameters"].get(signed_parameter, 0))
        while len(bits) < width:
            bits.append(bits[-1] if signed and bits else 0)
        return bits[:width]

    def evaluate(self, name):
        if name in self.memo:
            return self.memo[name]
        self.memo[name] = None
        cell = self.cells[name]
        kind = cell["type"]
        parameters = cell["parameters"]
        result = None
        if kind in ("$not", "$pos", "$buf"):
            width = number(parameters.get("Y_WIDTH", parameters.get("WIDTH", 0)))
            a = self.vector(cell, "A", width, "A_SIGNED")
            result = {"Y": [bit_not(bit) for bit in a] if kind == "$not" else a}
        elif kind in ("$and", "$or", "$xor", "$xnor"):
            width = number(parameters["Y_WIDTH"])
            a = self.vector(cell, "A", width, "A_SIGNED")
            if kind == "$and" and all(bit == 0 for bit in a):
                result = {"Y": a}
            elif kind == "$or" and all(bit == 1 for bit in a):
                result = {"Y": a}
            else:
                b = self.vector(cell, "B", width, "B_SIGNED")
                operation = {"$and": bit_and, "$or": bit_or, "$xor": bit_xor,
                             "$xnor": lambda x, y: bit_not(bit_xor(x, y))}[kind]
                result = {"Y": [operation(x, y) for x, y in zip(a, b)]}
        elif kind in ("$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or",
                      "$reduce_bool", "$reduce_xor", "$reduce_xnor"):
            width = number(parameters["Y_WIDTH"])
            a = self.vector(cell, "A")
            if kind == "$logic_not":
                y = bit_not(any_true(a))
            elif kind == "$logic_and":
                y = any_true(a)
                if y != 0:
                    y = bit_and(y, any_true(self.vector(cell, "B")))
            elif kind == "$logic_or":
                y = any_true(a)
                if y != 1:
                    y = bit_or(y, any_true(self.vector(cell, "B")))
            elif kind == "$reduce_and":
                y = bit_not(any_true([bit_not(bit) for bit in a]))
            elif kind in ("$reduce_or", "$reduce_bool"):
                y = any_true(a)
            else:
                y = 0
                for bit in a:
                    y = bit_xor(y, bit)
                if kind == "$reduce_xnor":
                    y = bit_not(y)
            result = {"Y": [y] + [0] * (width - 1)}
        elif kind in ("$eq", "$ne", "$eqx", "$nex"):
            width = max(number(parameters["A_WIDTH"]), number(parameters["B_WIDTH"]))
            a = self.vector(cell, "A", width, "A_SIGNED")
            b = self.vector(cell, "B", width, "B_SIGNED")
            if any(x is not None and y is not None and x != y for x, y in zip(a, b)):
                equal = 0
            elif all(x is not None and y is not None for x, y in zip(a, b)):
                equal = 1
            else:
                equal = None
            y = equal if kind in ("$eq", "$eqx") else bit_not(equal)
            result = {"Y": [y] + [0] * (number(parameters["Y_WIDTH"]) - 1)}
        elif kind == "$mux":
            select = self.value(cell["connections"]["S"][0])
            if select == 1:
                result = {"Y": self.vector(cell, "B")}
            elif select == 0:
                result = {"Y": self.vector(cell, "A")}
            else:
                result = {"Y": [merge(x, y) for x, y in zip(self.vector(cell, "A"), self.vector(cell, "B"))]}
        elif kind == "$bwmux":
            select = self.vector(cell, "S")
            a = self.vector(cell, "A")
            b = self.vector(cell, "B")
            result = {"Y": [y if s == 1 else x if s == 0 else merge(x, y) for s, x, y in zip(select, a, b)]}
        elif kind in ("$bmux", "$demux"):
            width = number(parameters["WIDTH"])
            select = self.vector(cell, "S")
            a = self.vector(cell, "A")
            choices = range(1 << len(select))
            if None not in select:
                choices = [sum(bit << position for position, bit in enumerate(select))]
            if kind == "$bmux":
                y = a[choices[0] * width:(choices[0] + 1) * width]
                for choice in choices[1:]:
                    y = [merge(x, z) for x, z in zip(y, a[choice * width:(choice + 1) * width])]
            else:
                y = [0] * (width << len(select))
                for choice in choices:
                    y[choice * width:(choice + 1) * width] = a if len(choices) == 1 else [merge(x, 0) for x in a]
            result = {"Y": y}
        elif kind in ARITHMETIC:
            result = self.arithmetic(cell)
        self.memo[name] = result
        return result

    # Arithmetic only when every input bit is known
    def arithmetic(self, cell):
        kind = cell["type"]
        parameters = cell["parameters"]
        width = number(parameters["Y_WIDTH"])
        signed = number(parameters.get("A_SIGNED", 0)) and number(parameters.get("B_SIGNED", 1))
        operands = []
        for port in ("A", "B"):
            if port not in cell["connections"]:
                continue
            bits = self.vector(cell, port)
            if None in bits:
                return None
            value = sum(bit << position for position, bit in enumerate(bits))
            if signed and bits and bits[-1]:
                value -= 1 << len(bits)
            operands.append(value)
        a = operands[0]
        b = operands[1] if len(operands) > 1 else 0
        if kind in ("$shl", "$shr"):
            b = sum(bit << position for position, bit in enumerate(self.vector(cell, "B")))
            if kind == "$shr":
                a &= (1 << len(cell["connections"]["A"])) - 1
        value = {
            "$add": lambda: a + b, "$sub": lambda: a - b, "$mul": lambda: a * b, "$neg": lambda: -a,
            "$lt": lambda: int(a < b), "$le": lambda: int(a <= b), "$gt": lambda: int(a > b),
            "$ge": lambda: int(a >= b), "$shl": lambda: a << b, "$shr": lambda: a >> b,
            "$div": lambda: divide(a, b), "$mod": lambda: a - b * divide(a, b) if b else None,
        }[kind]()
        if value is None:
            return None
        return {"Y": [(value >> position) & 1 for position in range(width)]}

    # Whether a flip-flop clocked from this net takes its next value
    def clocked(self, bit):
        for _ in range(8):
            if bit in (self.ports["clk"][0], self.ports["apb_clk"][0]):
                return 1
            source = self.driver.get(bit)
            if source is None or self.cells[source[0]]["type"] not in GATES:
                return None
            cell = self.cells[source[0]]
            enable = bit_or(self.value(cell["connections"]["ENA"][0]), self.value(cell["connections"]["SE"][0]))
            if enable != 1:
                return enable
            bit = cell["connections"]["CLK"][0]
        return None

    def next_state(self, cell):
        kind = cell["type"]
        parameters = cell["parameters"]
        data = self.vector(cell, "D")
        clocked = self.clocked(cell["connections"]["CLK"][0])
        current = [self.state[bit] if isinstance(bit, int) else None for bit in cell["connections"]["Q"]]
        if clocked == 0:
            data = current
        elif clocked is None:
            data = [merge(x, y) for x, y in zip(current, data)]
        if kind == "$adff":
            active = self.value(cell["connections"]["ARST"][0])
            if not number(parameters["ARST_POLARITY"]):
                active = bit_not(active)
            reset_value = parameters["ARST_VALUE"]
            reset_value = [{"0": 0, "1": 1}.get(reset_value[-1 - position]) for position in range(len(data))]
            if active == 1:
                data = reset_value
            elif active is None:
                data = [merge(x, y) for x, y in zip(data, reset_value)]
        elif kind == "$aldff":
            active = self.value(cell["connections"]["ALOAD"][0])
            if not number(parameters["ALOAD_POLARITY"]):
                active = bit_not(active)
            load = self.vector(cell, "AD")
            if active == 1:
                data = load
            elif active is None:
                data = [merge(x, y) for x, y in zip(data, load)]
        return data


def main():
    sys.setrecursionlimit(100000)
    if len(sys.argv) != 4:
        fail("usage: registers.py DESIGN_JSON CHECKS_SVH REGISTER_LIST")
    design_path, checks_path, list_path = sys.argv[1:]
    with open(design_path) as handle:
        design = json.load(handle)
    if "nre_top" not in design.get("modules", {}):
        fail(f"no module nre_top in {design_path}")
    module = design["modules"]["nre_top"]
    netlist = Netlist(module)
    cells = netlist.cells

    types = {cell["type"] for cell in cells.values()}
    unknown = sorted(kind for kind in types if ("dff" in kind or "latch" in kind or kind == "$pmux") and kind not in FLOPS)
    unknown += sorted(kind for kind in types if not kind.startswith("$") and kind not in GATES and kind not in MACROS)
    if unknown:
        fail(f"unexpected cells {' '.join(unknown)}")
    for name in DOMAINS:
        if name not in netlist.ports:
            fail(f"no port {name}")

    # Names of every public bit
    names = {}
    scalars = set()
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        if len(net["bits"]) == 1:
            scalars.add(name)
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, offset + (width - 1 - position if upto else position)))

    flops = {name: cell for name, cell in cells.items() if cell["type"] in FLOPS}
    for cell in flops.values():
        for bit in cell["connections"]["Q"]:
            if isinstance(bit, int):
                netlist.state[bit] = None

    # Clock domain, back through the clock gates
    def domain_of(bit):
        for _ in range(8):
            for clock, domain in DOMAINS.items():
                if netlist.ports[clock][0] == bit:
                    return domain
            source = netlist.driver.get(bit)
            if source is None or cells[source[0]]["type"] not in GATES:
                return None
            bit = cells[source[0]]["connections"]["CLK"][0]
        return None

    # Clock every flip-flop in reset until the state settles
    for cycle in range(1, MAX_CYCLES + 1):
        netlist.memo = {}
        updates = {}
        for cell in flops.values():
            for bit, value in zip(cell["connections"]["Q"], netlist.next_state(cell)):
                if isinstance(bit, int):
                    updates[bit] = value
        changed = [bit for bit, value in updates.items() if netlist.state[bit] != value]
        for bit in changed:
            if netlist.state[bit] is not None:
                fail(f"bit {names.get(bit, [('?', 0)])[0]} does not settle in reset")
            netlist.state[bit] = updates[bit]
        if not changed:
            break
    else:
        fail(f"reset state did not settle in {MAX_CYCLES} cycles")
    cycles = cycle - 1

    rows = []
    for cell_name, cell in flops.items():
        domain = domain_of(cell["connections"]["CLK"][0])
        if domain is None:
            fail(f"flip-flop {cell_name} is clocked from neither clk nor apb_clk")
        variable = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else cell_name
        for position, bit in enumerate(cell["connections"]["Q"]):
            if not isinstance(bit, int):
                continue
            kind = "reset" if netlist.state[bit] is not None else "no reset"
            if bit not in names:
                if kind == "reset":
                    fail(f"flip-flop {variable} cleared by reset has no public name")
                continue
            rows.append((variable, position, min(names[bit]), domain, kind))

    # Runs of bits of one variable under one name
    rows.sort()
    groups = []
    for variable, position, (name, index), domain, kind in rows:
        last = groups[-1] if groups else None
        if (last and last["variable"] == variable and last["name"] == name and last["domain"] == domain
                and last["kind"] == kind and last["high"] == position - 1 and last["top"] == index - 1):
            last["high"] = position
            last["top"] = index
        else:
            groups.append({"variable": variable, "low": position, "high": position, "name": name,
                           "bottom": index, "top": index, "domain": domain, "kind": kind})

    def label(group):
        if group["low"] == group["high"]:
            return f"{group['variable']}[{group['low']}]"
        return f"{group['variable']}[{group['high']}:{group['low']}]"

    checked = [group for group in groups if group["kind"] == "reset"]
    with open(checks_path, "w") as handle:
        handle.write("// Generated by tests/xcheck/registers.py from the RTL\n")
        handle.write(f"localparam int CHECKED_REGISTERS = {len(checked)};\n\n")
        handle.write("task automatic check_registers(input string moment);\n")
        for group in checked:
            reference = f"dut.\\{group['name']} "
            if group["name"] not in scalars:
                reference += f"[{group['top']}:{group['bottom']}]"
            handle.write(f"  check_register(moment, \"{group['domain']}\", \"{label(group)}\", ^({reference}));\n")
        handle.write("endtask\n")

    memories = sorted({cell["parameters"].get("MEMID", "?").lstrip("\\") for cell in cells.values()
                       if cell["type"] in MEMORIES and "proc_rom" not in cell["parameters"].get("MEMID", "")})
    macros = sum(1 for cell in cells.values() if cell["type"] in MACROS)
    with open(list_path, "w") as handle:
        for group in groups:
            handle.write(f"{group['domain']:5} {group['kind']:9} {label(group)}\n")
        for memory in memories:
            handle.write(f"{'core':5} {'memory':9} {memory}\n")

    def count(domain, kind):
        return sum(group["high"] - group["low"] + 1 for group in groups
                   if group["domain"] == domain and group["kind"] == kind)

    for domain in DOMAINS.values():
        if count(domain, "reset") == 0:
            fail(f"no {domain} flip-flop is cleared by reset")

    print(f"registers: core {count('core', 'reset')} bits cleared by reset, {count('core', 'no reset')} not; "
          f"apb {count('apb', 'reset')} cleared, {count('apb', 'no reset')} not; "
          f"settled in {cycles} cycles; {len(checked)} checks; "
          f"{len(memories)} memories and {macros} SRAM macros left out")


if __name__ == "__main__":
    main()
