"""Finds the registers whose next state a functional patch changes and writes
their new fan-in cones for the transplant into the routed top.

usage: cones.py OLD_NETLIST NEW_NETLIST OUT_FILE REPORT LIBERTY...

Both netlists are flat gate-level netlists of the same top. A cone runs from a
register's data pins back through combinational cells to its leaves: register,
memory and block outputs, ports and constants. Cones are compared by structure
(cell types and pin names down to named leaves), so gate and net names, which
differ between two syntheses, do not matter. A register that is new, or whose
cone differs, is changed. Output ports and the pins of memories and blocks
must keep their cones, since the transplant only moves register cones.
"""

import gzip
import hashlib
import os
import re
import subprocess
import sys

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
CLOCK_PINS = ("CLK",)


def read_liberty(paths):
    """Pin directions of every cell, and the function of each output pin."""
    directions, functions = {}, {}
    cell = None
    pin = None
    pattern = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = name
                        directions.setdefault(cell, {})
                    elif cell is not None:
                        pin = name
                    continue
                if pin is None:
                    continue
                if re.match(r"^\s*direction\s*:", line):
                    directions[cell][pin] = line.split(":")[1].strip(" ;\n")
                elif re.match(r"^\s*function\s*:", line):
                    functions[(cell, pin)] = line.split(":", 1)[1].strip(' ;"\n')
    return directions, functions


def smt_function(text, operands):
    """A Liberty function as an SMT-LIB term over the operands of its pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = expression()
            take()
        elif token in ("0", "1"):
            term = "false" if token == "0" else "true"
        else:
            term = operands[token]
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def product():
        terms = [primary()]
        while peek() == "*" or (peek() not in (None, "+", "^", ")") and peek() != "'"):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def expression():
        terms = [xor()]
        while peek() == "+":
            take()
            terms.append(xor())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = expression()
    if position != len(tokens):
        raise SystemExit(f"cannot read the function {text}")
    return term


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def normal_net(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}       # instance -> master
        self.inputs = {}      # instance -> [(pin, net)]
        self.outputs = {}     # instance -> [(pin, net)]
        self.driver = {}      # net -> (instance, pin) or ("port", name)
        self.ports_in = set()
        self.ports_out = set()
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", body, re.M):
            kind, _, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            for bit in bits:
                if kind == "input":
                    self.ports_in.add(bit)
                    self.driver[bit] = ("port", bit)
                else:
                    self.ports_out.add(bit)
        statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
        for match in statement.finditer(body):
            master, instance, pins = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            instance = normal_net(instance)
            if master not in directions:
                raise SystemExit(f"no Liberty view of {master} ({instance})")
            self.cells[instance] = master
            self.inputs[instance] = []
            self.outputs[instance] = []
            for pin, expression in connection.findall(pins):
                bits = split_bits(expression)
                if pin not in directions[master]:
                    raise SystemExit(f"{master} has no pin {pin}")
                for index, net in enumerate(bits):
                    if net == "":
                        continue
                    name = pin if not expression.strip().startswith("{") else f"{pin}[{len(bits) - 1 - index}]"
                    net = normal_net(net)
                    if directions[master][pin] == "output":
                        self.outputs[instance].append((name, net))
                        if net in self.driver:
                            raise SystemExit(f"net {net} has two drivers")
                        self.driver[net] = (instance, name)
                    else:
                        self.inputs[instance].append((name, net))

    def is_leaf(self, instance):
        master = self.cells[instance]
        return master.startswith(SEQUENTIAL) or not master.endswith(("_R", "_L", "_SL"))

    def registers(self):
        return [name for name, master in self.cells.items() if master.startswith(SEQUENTIAL)]


def canonical_inputs(function, inputs):
    """Input hashes in an order that does not depend on which of a cell's
    interchangeable pins synthesis chose: every input of a symmetric cell, and
    the pin groups (A1 and A2, B1 and B2, C) of an AND-OR or OR-AND cell."""
    if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$|^MAJ$|^FA$|^HA$", function):
        return sorted(value for _, value in inputs)
    if re.match(r"^(AO|OA|AOI|OAI)\d+$", function):
        groups = {}
        for pin, value in inputs:
            groups.setdefault(pin[0], []).append(value)
        return ["(" + ",".join(sorted(group)) + ")" for group in sorted(sorted(g) for g in groups.values())]
    return [f"{pin}={value}" for pin, value in sorted(inputs)]


class Hasher:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1", "1'h0", "1'h1"):
                self.memo[current] = "const:" + current[-1]
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise SystemExit(f"net {current} has no driver")
            instance, pin = driver
            if instance == "port":
                self.memo[current] = "port:" + pin
                stack.pop()
                continue
            if self.netlist.is_leaf(instance):
                self.memo[current] = f"leaf:{instance}:{pin}"
                stack.pop()
                continue
            pending = [n for _, n in self.netlist.inputs[instance] if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = re.sub(r"x[0-9p]+_ASAP7_75t_\w+$", "", self.netlist.cells[instance])
            inputs = [(p, self.memo[n]) for p, n in self.netlist.inputs[instance]]
            if function == "BUF":
                self.memo[current] = inputs[0][1]
            else:
                parts = [function, pin] + canonical_inputs(function, inputs)
                self.memo[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def register(self, instance):
        pins = [(p, n) for p, n in self.netlist.inputs[instance] if p not in CLOCK_PINS]
        return "|".join(f"{p}={self.net(n)}" for p, n in sorted(pins))


class Prover:
    """Compares points of the two netlists with an SMT solver, with leaves of
    the same name taken as the same free variable."""

    def __init__(self, functions, netlists):
        self.functions = functions
        self.netlists = netlists
        self.lines = ["(set-option :timeout 60000)"]
        self.symbols = {}
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"leaf_{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[key]} Bool)")
        return self.leaves[key]

    def net(self, tag, net):
        netlist = self.netlists[tag]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.symbols:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                raise SystemExit(f"net {current} has no driver")
            instance, pin = driver
            if instance == "port":
                self.symbols[(tag, current)] = self.leaf("port:" + pin)
            elif netlist.is_leaf(instance):
                self.symbols[(tag, current)] = self.leaf(f"leaf:{instance}:{pin}")
            else:
                pending = [n for _, n in netlist.inputs[instance] if (tag, n) not in self.symbols]
                if pending:
                    stack.extend(pending)
                    continue
                master = netlist.cells[instance]
                if (master, pin) not in self.functions:
                    raise SystemExit(f"{master}/{pin} has no function")
                operands = {p: self.symbols[(tag, n)] for p, n in netlist.inputs[instance]}
                symbol = f"{tag}_{len(self.symbols)}"
                term = smt_function(self.functions[(master, pin)], operands)
                self.lines.append(f"(define-fun {symbol} () Bool {term})")
                self.symbols[(tag, current)] = symbol
            stack.pop()
        return self.symbols[(tag, net)]

    def prove(self, pairs, folder):
        """Returns unsat (equal), sat (different) or unknown for each pair."""
        queries = []
        for old_net, new_net in pairs:
            old_symbol, new_symbol = self.net("old", old_net), self.net("new", new_net)
            queries.append(f"(push 1)(assert (distinct {old_symbol} {new_symbol}))(check-sat)(pop 1)")
        path = f"{folder}/cones.smt2"
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines + queries) + "\n")
        result = subprocess.run(["z3", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(a not in ("sat", "unsat", "unknown") for a in answers):
            raise SystemExit(f"the solver gave {len(answers)} answers for {len(pairs)} queries: {result.stderr[:200]}")
        return answers


def cone(netlist, nets):
    """Combinational cells behind nets, in an order in which every cell comes
    after the cells that drive its inputs."""
    order, seen = [], set()
    stack = [(net, False) for net in nets]
    while stack:
        net, done = stack.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or netlist.is_leaf(driver[0]):
            continue
        instance = driver[0]
        if done:
            if instance not in seen:
                seen.add(instance)
                order.append(instance)
            continue
        if instance in seen:
            continue
        stack.append((net, True))
        stack.extend((n, False) for _, n in netlist.inputs[instance])
    return order


def main():
    sys.setrecursionlimit(10000)
    old_path, new_path, out_path, report_path = sys.argv[1:5]
    directions, functions = read_liberty(sys.argv[5:])
    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)
    old_hash, new_hash = Hasher(old), Hasher(new)

    # CANDIDATES
    # A point whose cone keeps its structure is unchanged. Every other point
    # goes to the solver, since synthesis may map unchanged logic afresh.
    removed = sorted(set(old.registers()) - set(new.registers()))
    if removed:
        raise SystemExit(f"{len(removed)} registers removed by the patch, first {removed[0]}")
    changed = [(r, "new") for r in sorted(new.registers()) if r not in old.cells]
    points = []                                   # (kind, name, old net, new net)
    for register in sorted(new.registers()):
        if register not in old.cells:
            continue
        if old.cells[register][:6] != new.cells[register][:6]:
            raise SystemExit(f"{register} changes kind, {old.cells[register]} to {new.cells[register]}")
        old_pins = dict(old.inputs[register])
        for pin, net in new.inputs[register]:
            if pin not in CLOCK_PINS and old_hash.net(old_pins[pin]) != new_hash.net(net):
                points.append(("register", register, old_pins[pin], net))
    for port in sorted(new.ports_out):
        if port in new.driver and old_hash.net(port) != new_hash.net(port):
            points.append(("port", port, port, port))
    for instance, master in sorted(new.cells.items()):
        if master.startswith(SEQUENTIAL) or not new.is_leaf(instance):
            continue
        old_pins = dict(old.inputs[instance])
        for pin, net in new.inputs[instance]:
            if old_hash.net(old_pins[pin]) != new_hash.net(net):
                points.append(("pin", f"{instance}/{pin}", old_pins[pin], net))

    # PROOF
    folder = os.path.dirname(os.path.abspath(out_path))
    answers = Prover(functions, {"old": old, "new": new}).prove([(p[2], p[3]) for p in points], folder)
    faults = []
    for (kind, name, _, _), answer in zip(points, answers):
        if kind == "register" and answer != "unsat":
            if name not in dict(changed):
                changed.append((name, "changed" if answer == "sat" else "unproved"))
        elif kind != "register" and answer != "unsat":
            faults.append(f"{name} ({answer})")
    if faults:
        raise SystemExit(f"{len(faults)} outputs or memory and block pins change, first {faults[0]}")
    changed.sort()

    # NEW CONES
    names = {register for register, _ in changed}
    starts = [n for register in sorted(names) for p, n in new.inputs[register] if p not in CLOCK_PINS]
    gates = cone(new, starts)
    local = {}
    for index, instance in enumerate(gates):
        for pin, net in new.outputs[instance]:
            local[net] = f"eco_net_{index}_{pin}"

    def reference(net):
        if net in local:
            return "new " + local[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            raise SystemExit(f"constant {net} in a cone; ties are expected as cells")
        instance, pin = new.driver[net]
        if instance == "port":
            return "port " + pin
        if instance in names:
            return f"register {instance} {pin}"
        return f"pin {instance} {pin}"

    with open(out_path, "w") as out:
        for register, kind in changed:
            out.write(f"register\t{kind}\t{register}\t{new.cells[register]}\n")
        for index, instance in enumerate(gates):
            out.write(f"gate\teco_{index}\t{new.cells[instance]}\t{instance}\n")
            for pin, net in new.inputs[instance]:
                out.write(f"input\teco_{index}\t{pin}\t{reference(net)}\n")
            for pin, net in new.outputs[instance]:
                out.write(f"output\teco_{index}\t{pin}\t{local[net]}\n")
        for register in sorted(names):
            for pin, net in new.inputs[register]:
                if pin not in CLOCK_PINS:
                    out.write(f"data\t{register}\t{pin}\t{reference(net)}\n")

    old_starts = [n for register, kind in changed if kind != "new"
                  for p, n in old.inputs[register] if p not in CLOCK_PINS]
    old_gates = cone(old, old_starts)

    with open(report_path, "w") as report:
        report.write(f"registers: {len(new.registers())} patched, {len(old.registers())} released\n")
        report.write(f"changed registers: {len(changed)}\n")
        for register, kind in changed:
            report.write(f"  {kind:8} {register}\n")
        report.write(f"points compared by the solver: {len(points)}, "
                     f"{answers.count('unsat')} equal, {answers.count('sat')} different, "
                     f"{answers.count('unknown')} undecided\n")
        report.write(f"cone gates to copy: {len(gates)}\n")
        report.write(f"old cone gates of the changed registers, shared ones included: {len(old_gates)}\n")
    print(f"{len(changed)} changed registers, {len(gates)} cone gates")


if __name__ == "__main__":
    main()
