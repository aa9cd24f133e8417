#!/usr/bin/env python3
# ----------------------------------------------------------------------
# functional_eco.py    Functional ECO from a new synthesis
# ----------------------------------------------------------------------
"""Cell changes that turn a routed netlist into a new synthesis"""

import argparse
import gzip
import json
import random
import re
import subprocess
from collections import defaultdict

PATTERNS = 4096
EXHAUSTIVE_LEAVES = 24


# ======================================================================
# Liberty
# ======================================================================

def read_liberty(paths):
    """Output functions and pin directions by cell name."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            sequential = re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body)
            cells[name] = {"pins": pins, "sequential": bool(sequential)}
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty group")


def compile_function(function):
    """A Liberty function as a Python expression on pin values."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    code = compile(f"({expression}) & mask", function, "eval")
    return lambda pins, mask: eval(code, {}, {"pins": pins, "mask": mask})


# ======================================================================
# Netlist
# ======================================================================

def read_netlist(path):
    """Instances with their pin connections, and the top's port bits."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = set()
    assigns = []
    instances = {}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            ports.update(declared(words[1]))
        elif words[0] == "wire":
            continue
        elif words[0] == "assign":
            left, right = words[1].split("=", 1)
            assigns.append((left.strip(), right.strip()))
        else:
            match = re.match(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: statement not read: {statement[:80]}")
            master, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                if pin.group(2):
                    pins[pin.group(1)] = pin.group(2)
            instances[name.lstrip("\\")] = (master, pins)
    return ports, assigns, instances


def split_statements(body):
    statement = []
    for token in re.split(r"(;)", body):
        if token == ";":
            yield " ".join("".join(statement).split())
            statement = []
        else:
            statement.append(token)


def declared(text):
    """The nets of a port declaration, a bus bit by bit."""
    bits = None
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
    if match:
        high, low = int(match.group(1)), int(match.group(2))
        bits = range(min(high, low), max(high, low) + 1)
        text = match.group(3)
    for name in text.split(","):
        name = name.strip().lstrip("\\")
        if bits is None:
            yield name
        else:
            yield from (f"{name}[{bit}]" for bit in bits)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text.replace(" ", "")


def register_key(name):
    """The register's RTL name, without the cell suffix of synthesis."""
    return re.sub(r"\$_\w+_$", "", name)


# ======================================================================
# Simulation
# ======================================================================

class Design:
    def __init__(self, path, liberty, seed, ignore=None):
        self.ports, assigns, self.instances = read_netlist(path)
        self.liberty = liberty
        self.seed = seed
        self.drivers = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.aliases = {}
        self.functions = {}
        for left, right in assigns:
            self.aliases[net_name(left)] = net_name(right)
        for name, (master, pins) in self.instances.items():
            cell = liberty.get(master)
            if cell is None:
                raise SystemExit(f"FAIL {path}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                net = self.alias(net_name(net))
                pins[pin] = net
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if cell["sequential"] and "D" in pins and not (ignore and name.startswith(ignore)):
                self.registers[register_key(name)] = name
        self.random = {}

    def alias(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def is_output(self, master, pin):
        return self.liberty[master]["pins"].get(pin, ("input", None))[0] == "output"

    def leaf(self, net):
        """The leaf that drives a net, or None for a gate's output."""
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return "constant"
        driver = self.drivers.get(net)
        if driver is None:
            return "net:" + net
        name, pin = driver
        master, _ = self.instances[name]
        cell = self.liberty[master]
        if cell["sequential"]:
            return "register:" + register_key(name) if pin in ("Q", "QN") else f"output:{name}/{pin}"
        if cell["pins"][pin][1] is None:
            return f"output:{name}/{pin}"
        return None

    def propagate(self, net, memo, constant, leaf_value, gate_value):
        """A value for a net, built from its leaves and cells up."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf == "constant":
                memo[current] = constant(current.endswith("1"))
                stack.pop()
                continue
            if leaf is not None:
                driver = self.drivers.get(current)
                inverted = leaf.startswith("register:") and driver is not None and driver[1] == "QN"
                memo[current] = leaf_value(leaf, inverted)
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, pins = self.instances[name]
            inputs = [p for p in self.liberty[master]["pins"] if not self.is_output(master, p)]
            pending = [pins[p] for p in inputs if p in pins and pins[p] not in memo]
            if pending:
                stack.extend(pending)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(self.liberty[master]["pins"][pin][1])
            memo[current] = gate_value(self.functions[key], {p: memo.get(pins.get(p)) for p in inputs})
            stack.pop()
        return memo[net]

    def evaluate(self, net, leaves, mask, memo):
        """A net's value for the given leaf values."""
        return self.propagate(
            net, memo,
            lambda one: mask if one else 0,
            lambda leaf, inverted: ~leaves(leaf) & mask if inverted else leaves(leaf),
            lambda function, values: function({p: 0 if v is None else v for p, v in values.items()}, mask))

    def random_leaf(self, leaf):
        if leaf not in self.random:
            self.random[leaf] = random.Random(f"{self.seed}:{leaf}").getrandbits(PATTERNS)
        return self.random[leaf]

    def signature(self, net, memo):
        return self.evaluate(net, self.random_leaf, (1 << PATTERNS) - 1, memo)

    def support(self, net, limit=EXHAUSTIVE_LEAVES):
        """Leaves of a net's cone, or None past the limit."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf != "constant":
                    leaves.add(leaf)
                continue
            if len(leaves) > limit:
                return None
            name, _ = self.drivers[current]
            master, pins = self.instances[name]
            stack.extend(net for pin, net in pins.items() if not self.is_output(master, pin))
        return leaves if len(leaves) <= limit else None

    def formula(self, net, prefix, definitions, names):
        """SMT-LIB definitions of a net's cone; leaves are shared by name."""
        def leaf_name(leaf, inverted):
            name = "|" + leaf.replace("|", "/") + "|"
            return f"(not {name})" if inverted else name

        def define(function, values):
            terms = {p: Term("false" if v is None else v) for p, v in values.items()}
            name = f"{prefix}{len(definitions)}"
            definitions.append(f"(define-fun {name} () Bool {function(terms, Term('true')).text})")
            return name

        return self.propagate(net, names, lambda one: "true" if one else "false", leaf_name, define)


class Term:
    """A Boolean expression in SMT-LIB, built by the Liberty functions."""

    def __init__(self, text):
        self.text = text

    def __invert__(self):
        return Term(f"(not {self.text})")

    def __and__(self, other):
        return Term(f"(and {self.text} {other.text})")

    def __or__(self, other):
        return Term(f"(or {self.text} {other.text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {other.text})")


def smt_equal(old, old_net, new, new_net):
    """True or False from the SMT solver, None if it gives no answer."""
    definitions = []
    old_root = old.formula(old_net, "o", definitions, {})
    new_root = new.formula(new_net, "n", definitions, {})
    leaves = sorted(set(re.findall(r"\|[^|]*\|", "\n".join(definitions) + old_root + new_root)))
    script = "".join(f"(declare-const {leaf} Bool)\n" for leaf in leaves)
    script += "\n".join(definitions)
    script += f"\n(assert (not (= {old_root} {new_root})))\n(check-sat)\n"
    try:
        result = subprocess.run(["z3", "-in", "-T:60"], input=script, capture_output=True, text=True, timeout=90)
    except (OSError, subprocess.TimeoutExpired):
        return None
    answer = result.stdout.strip()
    return {"unsat": True, "sat": False}.get(answer)


def truth_tables(leaves):
    """Each leaf's column of the full truth table over the leaves."""
    size = 1 << len(leaves)
    length = max(size // 8, 1)
    columns = {}
    for index, leaf in enumerate(sorted(leaves)):
        if index < 3:
            pattern = bytes([(0xAA, 0xCC, 0xF0)[index]]) * length
        else:
            half = 1 << (index - 3)
            pattern = (bytes(half) + b"\xff" * half) * (length // (2 * half))
        columns[leaf] = int.from_bytes(pattern, "little") & ((1 << size) - 1)
    return columns, (1 << size) - 1


def exhaustive(old, old_net, new, new_net):
    """True or False by the full truth table, None if it is too large."""
    old_support = old.support(old_net)
    new_support = new.support(new_net)
    if old_support is None or new_support is None:
        return None
    leaves = old_support | new_support
    if len(leaves) > EXHAUSTIVE_LEAVES:
        return None
    columns, mask = truth_tables(leaves)
    return old.evaluate(old_net, columns.get, mask, {}) == new.evaluate(new_net, columns.get, mask, {})


def same_function(old, old_net, new, new_net, old_memo, new_memo, counts, prove=True):
    """Equal signatures, then a proof where asked.

    Small cones are proved by their full truth table, the rest by the SMT
    solver. A function that stays unproved counts as different.
    """
    if old.signature(old_net, old_memo) != new.signature(new_net, new_memo):
        counts["proved"] += 1
        return False
    if not prove:
        counts["sampled"] += 1
        return True
    result = exhaustive(old, old_net, new, new_net)
    if result is None:
        result = smt_equal(old, old_net, new, new_net)
    if result is None:
        counts["unproved"] += 1
        return False
    counts["proved"] += 1
    return result


# A register whose next state differs between the two netlists has
# changed. Its cone is copied from the new synthesis, gate by gate back
# from the register, and stops at every net whose function the routed
# netlist already has. Cells of the routed netlist that then drive
# nothing are removed.
def derive(old, new, vt_suffix, prefix, scope):
    old_memo = {}
    new_memo = {}
    counts = {"proved": 0, "sampled": 0, "unproved": 0}

    # Registers whose next state differs
    changed = []
    unproved_registers = []
    for key, new_name in sorted(new.registers.items()):
        old_name = old.registers.get(key)
        if old_name is None:
            raise SystemExit(f"FAIL register {key} of the new synthesis is not in the routed netlist")
        old_d = old.instances[old_name][1].get("D")
        new_d = new.instances[new_name][1].get("D")
        unproved = counts["unproved"]
        if not same_function(old, old_d, new, new_d, old_memo, new_memo, counts, key.startswith(scope)):
            changed.append((key, old_name, new_name))
            if counts["unproved"] > unproved:
                unproved_registers.append(key)
    missing = set(old.registers) - set(new.registers)
    if missing:
        raise SystemExit(f"FAIL {len(missing)} registers of the routed netlist are not in the new synthesis, "
                         f"first {sorted(missing)[0]}")
    register_counts = dict(counts)

    # Nets of the routed netlist by signature
    by_signature = defaultdict(list)
    for net in list(old.drivers) + sorted(old.ports - old.drivers.keys()):
        by_signature[old.signature(net, old_memo)].append(net)

    matched = {}
    copied = {}
    order = []

    def match(net):
        if net in matched:
            return matched[net]
        if net in copied:
            return copied[net]
        for candidate in by_signature.get(new.signature(net, new_memo), []):
            if same_function(old, candidate, new, net, old_memo, new_memo, counts):
                matched[net] = candidate
                return candidate
        if new.leaf(net) is not None:
            raise SystemExit(f"FAIL leaf {net} of the new cone has no equal in the routed netlist")
        name, pin = new.drivers[net]
        master, pins = new.instances[name]
        connections = {}
        for input_pin, input_net in pins.items():
            if not new.is_output(master, input_pin):
                connections[input_pin] = match(input_net)
        instance = f"{prefix}_{len(order)}"
        output = f"{prefix}_net_{len(order)}"
        connections[pin] = output
        new_master = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_" + vt_suffix, master)
        order.append((instance, new_master, connections, net))
        copied[net] = output
        return output

    reconnect = []
    for key, old_name, new_name in changed:
        new_d = new.instances[new_name][1]["D"]
        reconnect.append((old_name, "D", match(new_d), old.instances[old_name][1]["D"]))

    # Cells of the routed netlist left without loads
    loads = {net: len(items) for net, items in old.loads.items()}
    for _, _, _, old_net in reconnect:
        loads[old_net] -= 1
    for _, master, connections, _ in order:
        for pin, net in connections.items():
            if not old.is_output(master, pin) and net not in copied.values():
                loads[net] = loads.get(net, 0) + 1
    removed = []
    queue = [old_net for _, _, _, old_net in reconnect]
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net in old.ports or old.leaf(net) is not None:
            continue
        name, _ = old.drivers[net]
        if name in removed:
            continue
        master, pins = old.instances[name]
        outputs = [pins[p] for p in pins if old.is_output(master, p)]
        if any(loads.get(output, 0) > 0 or output in old.ports for output in outputs):
            continue
        removed.append(name)
        for pin, input_net in pins.items():
            if not old.is_output(master, pin):
                loads[input_net] -= 1
                queue.append(input_net)

    counts["reused"] = len(matched)
    return changed, unproved_registers, order, reconnect, removed, register_counts, counts


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or not text else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the signed-off database")
    parser.add_argument("--synthesis", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--vt", default="R", help="Vt of the new cells (R, L or SL)")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--changes", required=True, help="Tcl file of the changes")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--scope", default="", help="prefix of the registers that the change may touch")
    parser.add_argument("--ignore", help="prefix of the routed netlist's spare flip-flops")
    parser.add_argument("--json", help="the changes as JSON as well")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    old = Design(args.routed, liberty, args.seed, args.ignore)
    new = Design(args.synthesis, liberty, args.seed)
    changed, unproved, order, reconnect, removed, register_counts, counts = derive(old, new, args.vt, args.prefix, args.scope)
    if not changed:
        raise SystemExit("FAIL the new synthesis changes no register")

    with open(args.changes, "w") as stream:
        stream.write(f"# Generated by scripts/functional_eco.py from {args.synthesis}\n")
        stream.write(f"set eco_registers {tcl_list([old_name for _, old_name, _ in changed])}\n")
        stream.write("set eco_cells {\n")
        for instance, master, connections, _ in order:
            stream.write(f"  {tcl_list([instance, master, sorted(connections.items())])}\n")
        stream.write("}\n")
        stream.write("set eco_reconnect {\n")
        for name, pin, net, old_net in reconnect:
            stream.write(f"  {tcl_list([name, pin, net, old_net])}\n")
        stream.write("}\n")
        stream.write(f"set eco_removed {tcl_list(removed)}\n")
    if args.json:
        with open(args.json, "w") as stream:
            json.dump({"registers": [old_name for _, old_name, _ in changed],
                       "cells": [{"name": instance, "master": master, "pins": connections, "synthesis_net": net}
                                 for instance, master, connections, net in order],
                       "reconnect": [{"cell": name, "pin": pin, "net": net, "old_net": old_net}
                                     for name, pin, net, old_net in reconnect],
                       "removed": [{"cell": name, "master": old.instances[name][0],
                                    "pins": old.instances[name][1]} for name in removed]},
                      stream, indent=1, sort_keys=True)

    print(f"Registers compared: {sum(register_counts.values())}, {register_counts['proved']} proved equal or different, "
          f"{register_counts['sampled']} outside {args.scope or 'the scope'} by {PATTERNS} random patterns, "
          f"{register_counts['unproved']} unproved and taken as changed")
    print(f"Nets of the routed netlist reused: {counts['reused']} proved equal, "
          f"{counts['unproved'] - register_counts['unproved']} candidates unproved and not reused")
    print(f"Changed registers: {len(changed)}")
    for key, _, _ in changed:
        print(f"  {key}{' (equality unproved)' if key in unproved else ''}")
    print(f"Cells added: {len(order)}")
    for instance, master, connections, net in order:
        print(f"  {instance} {master} (synthesis net {net})")
    print(f"Cells removed: {len(removed)}")
    for name in removed:
        print(f"  {name} {old.instances[name][0]}")


if __name__ == "__main__":
    main()
