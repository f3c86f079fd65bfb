"""Directed loads for the capture check"""

import gzip
import os
import re

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
SEQUENTIAL = re.compile(r"(SDF|DFF|DLL|DHL|ICG|fakeram|TIE)")
TIE_VALUE = {"TIEHIx1_ASAP7_75t_R": 1, "TIELOx1_ASAP7_75t_R": 0}


def liberty_files():
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in LIBERTY_GROUPS:
        files += sorted(os.path.join(library, name) for name in os.listdir(library)
                        if name.startswith(f"asap7sc7p5t_{group}_RVT_SS_") and name.endswith(".lib.gz"))
    return files


def parse_function(text):
    # Liberty's boolean syntax as the kit uses it: constants, ! before a
    # term, * for and, + for or, and parentheses.
    tokens = re.findall(r"[A-Za-z_]\w*|[01!*+()]", text)
    position = 0

    def expression():
        nonlocal position
        terms = [product()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def product():
        nonlocal position
        factors = [factor()]
        while position < len(tokens) and tokens[position] == "*":
            position += 1
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = expression()
            if tokens[position] != ")":
                raise ValueError(f"unbalanced function {text}")
            position += 1
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    # Three values: 0, 1 and None for unknown.
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    results = [evaluate(term, values) for term in tree[1]]
    dominant = 0 if kind == "and" else 1
    if dominant in results:
        return dominant
    if None in results:
        return None
    return 1 - dominant


def read_functions(files):
    functions = {}
    for path in files:
        cell = pin = None
        with gzip.open(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


class Justifier:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions

    def cone(self, net, leaf_value):
        # Cells of the combinational cone in evaluation order, and its
        # leaves: controllable flops and fixed or unknown nets.
        order = []
        leaves = {}
        visited = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            source = self.netlist.driver.get(current)
            if expanded:
                order.append((current, source))
                continue
            if current in visited:
                continue
            visited.add(current)
            if source is None or source[0] == "port":
                leaves[current] = leaf_value(current, None)
                continue
            cell = self.netlist.cells[source[0]][0]
            if cell in TIE_VALUE:
                leaves[current] = ("fixed", TIE_VALUE[cell])
                continue
            if SEQUENTIAL.match(cell) or source[1] not in self.functions.get(cell, {}):
                leaves[current] = leaf_value(current, source)
                continue
            stack.append((current, True))
            for pin_name, input_net in self.netlist.pins[source[0]].items():
                if pin_name != source[1] and isinstance(input_net, str) and input_net not in visited:
                    stack.append((input_net, False))
        return order, leaves

    def depends_on(self, net, target, depth=8):
        # Tell whether net target feeds net through at most depth cells.
        frontier = {net}
        seen = set()
        for _ in range(depth + 1):
            if target in frontier:
                return True
            seen |= frontier
            following = set()
            for current in frontier:
                source = self.netlist.driver.get(current)
                if source is None or source[0] == "port" or SEQUENTIAL.match(self.netlist.cells[source[0]][0]):
                    continue
                following |= {input_net for pin_name, input_net in self.netlist.pins[source[0]].items()
                              if pin_name != source[1] and isinstance(input_net, str)}
            frontier = following - seen
        return False

    def justify(self, objectives, leaf_value, fixed, limit=2000):
        # Find flop values that give every objective net its value whatever
        # the unknown leaves hold, by a decision search with backtracking
        # over the controllable flops. Values in fixed stay as they are.
        order = []
        leaves = {}
        for net, _ in objectives:
            cone_order, cone_leaves = self.cone(net, leaf_value)
            order += [step for step in cone_order if step not in order]
            leaves.update(cone_leaves)
        controllable = {net for net, kind in leaves.items() if kind[0] == "flop" and net not in fixed}
        reaches = {net: {net} & controllable for net in leaves}
        for net, source in order:
            reach = set()
            for pin_name, input_net in self.netlist.pins[source[0]].items():
                if pin_name != source[1]:
                    reach |= reaches.get(input_net, set())
            reaches[net] = reach

        decisions = []
        assigned = dict(fixed)

        def imply():
            values = {}
            for net, kind in leaves.items():
                if kind[0] == "fixed":
                    values[net] = kind[1]
                elif kind[0] == "flop":
                    values[net] = assigned.get(net)
                else:
                    values[net] = None
            for net, source in order:
                cell = self.netlist.cells[source[0]][0]
                pins = {pin_name: values.get(input_net) for pin_name, input_net in self.netlist.pins[source[0]].items()
                        if pin_name != source[1] and isinstance(input_net, str)}
                values[net] = evaluate(self.functions[cell][source[1]], pins)
            return values

        for _ in range(limit):
            values = imply()
            open_objectives = [(net, value) for net, value in objectives if values[net] != value]
            if not open_objectives:
                return {net: assigned[net] for net in assigned if net not in fixed}
            objective = None
            if all(values[net] is None for net, _ in open_objectives):
                net, value = open_objectives[0]
                objective = self.backtrace(net, value, values, reaches, assigned)
            if objective is None:
                # undo decisions until one can take its other value
                while decisions and decisions[-1][2]:
                    net, _, _ = decisions.pop()
                    del assigned[net]
                if not decisions:
                    return None
                net, value, _ = decisions.pop()
                decisions.append((net, 1 - value, True))
                assigned[net] = 1 - value
                continue
            net, value = objective
            decisions.append((net, value, False))
            assigned[net] = value
        return None

    def backtrace(self, net, value, values, reaches, assigned):
        # Walk from the objective to an unassigned controllable flop, at each
        # cell taking an unknown input whose value still allows the output.
        while True:
            source = self.netlist.driver.get(net)
            if not reaches.get(net) or source is None or source[0] == "port":
                return None
            cell = self.netlist.cells[source[0]][0]
            if SEQUENTIAL.match(cell):
                return None if net in assigned else (net, value)
            function = self.functions[cell][source[1]]
            pins = {pin_name: values.get(input_net) for pin_name, input_net in self.netlist.pins[source[0]].items()
                    if pin_name != source[1] and isinstance(input_net, str)}
            strong = []
            weak = []
            for pin_name, input_net in self.netlist.pins[source[0]].items():
                if pin_name == source[1] or pins.get(pin_name, 0) is not None or not reaches.get(input_net):
                    continue
                for choice in (value, 1 - value):
                    outcome = evaluate(function, dict(pins, **{pin_name: choice}))
                    if outcome == value:
                        strong.append((input_net, choice))
                    elif outcome is None:
                        weak.append((input_net, choice))
            if not strong and not weak:
                return None
            net, value = (strong or weak)[0]
