#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lockstep_wrapper.py    Lockstep wrapper of two RTL releases
# ----------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

# Cells whose inside is not compared, with their clock pins
GATE_CELLS = {"ICGx1_ASAP7_75t_R": ("CLK", "GCLK")}

REFERENCE = "ref_"
CANDIDATE = "new_"
REPORTED = 20

# Signals in each comparing process, to keep the generated C++ functions small
CHUNK = 256


def fail(message):
    sys.exit(f"FAIL lockstep wrapper: {message}")


def base_variable(node):
    while node and node["type"] in ("SEL", "ARRAYSEL", "WORDSEL"):
        node = node["fromp"][0]
    return node["varp"] if node and node["type"] == "VARREF" else None


def references(node, access=None):
    if isinstance(node, list):
        for child in node:
            yield from references(child, access)
    elif isinstance(node, dict):
        if node.get("type") == "VARREF" and (access is None or node.get("access") == access):
            yield node["varp"]
        for value in node.values():
            if isinstance(value, (list, dict)):
                yield from references(value, access)


def assigned(node):
    if isinstance(node, list):
        for child in node:
            yield from assigned(child)
    elif isinstance(node, dict):
        if node.get("type") in ("ASSIGN", "ASSIGNDLY"):
            yield from references(node["lhsp"], "WR")
        for value in node.values():
            if isinstance(value, (list, dict)):
                yield from assigned(value)


class Design:
    """Elaborated hierarchy from Verilator's JSON tree"""

    def __init__(self, path, top):
        self.tree = json.loads(Path(path).read_text())
        self.nodes = {}
        self.index(self.tree)
        modules = [m for m in self.tree["modulesp"] if m["type"] == "MODULE"]
        tops = [m for m in modules if m["name"] == top]
        if len(tops) != 1:
            fail(f"{path}: no single module {top}")
        self.top = tops[0]
        self.clock_cache = {}

    def index(self, node):
        if isinstance(node, list):
            for child in node:
                self.index(child)
        elif isinstance(node, dict):
            if "addr" in node:
                self.nodes[node["addr"]] = node
            for value in node.values():
                if isinstance(value, (list, dict)):
                    self.index(value)

    def dtype(self, address):
        node = self.nodes[address]
        while node["type"] == "REFDTYPE":
            node = self.nodes[node.get("refDTypep") or node["dtypep"]]
        return node

    # Unpacked arrays are compared element by element, as "[i]" or "[i][j]"
    def elements(self, address):
        dtype = self.dtype(address)
        if dtype["type"] != "UNPACKARRAYDTYPE":
            return [""]
        first, last = (int(bound) for bound in dtype["declRange"].strip("[]").split(":"))
        step = 1 if last >= first else -1
        inner = self.elements(dtype.get("refDTypep") or dtype["childDTypep"][0]["addr"])
        return [f"[{index}]{rest}" for index in range(first, last + step, step) for rest in inner]

    # Module items: variables, instances and processes, with the
    # generate scopes in front of their names
    def items(self, module):
        def walk(statements, scope):
            for node in statements:
                kind = node["type"]
                if kind == "GENBLOCK":
                    yield from walk(node.get("itemsp", []), scope + [node["name"]])
                elif kind in ("VAR", "CELL", "ALWAYS"):
                    yield kind, scope, node
        yield from walk(module.get("stmtsp", []), [])

    def edge_processes(self, module):
        for kind, _, node in self.items(module):
            if kind != "ALWAYS" or not node.get("sentreep"):
                continue
            edges = [item for tree in node["sentreep"] for item in tree.get("sensesp", [])
                     if item.get("edgeType") in ("POS", "NEG", "BOTH")]
            if edges:
                yield node, edges

    def registers(self, module):
        found = set()
        for node, _ in self.edge_processes(module):
            found.update(assigned(node.get("stmtsp", [])))
        return found

    # A clock is an edge of a process that the process does not also read
    # as a value (an asynchronous reset does), or a net wired to a clock
    # port of an instance, the gate cell's clock pins among them
    def clocks(self, module):
        if module["addr"] in self.clock_cache:
            return self.clock_cache[module["addr"]]
        name = module.get("origName", module["name"])
        found = set()
        if name in GATE_CELLS:
            pins = GATE_CELLS[name]
            found = {node["addr"] for kind, _, node in self.items(module) if kind == "VAR" and node["name"] in pins}
        else:
            for node, edges in self.edge_processes(module):
                read = set(references(node.get("stmtsp", []), "RD"))
                found.update(var for item in edges for var in references(item["sensp"]) if var not in read)
            for kind, _, node in self.items(module):
                if kind != "CELL":
                    continue
                below = self.clocks(self.nodes[node["modp"]])
                for pin in node.get("pinsp", []):
                    if pin.get("modVarp") in below and pin.get("exprp"):
                        var = base_variable(pin["exprp"][0])
                        if var:
                            found.add(var)
        self.clock_cache[module["addr"]] = found
        return found

    # Every variable of the hierarchy below the top by dotted path, as a
    # register, net, clock or gate cell signal
    def signals(self):
        out = {}

        def walk(module, prefix):
            name = module.get("origName", module["name"])
            registers = self.registers(module)
            clocks = self.clocks(module)
            for kind, scope, node in self.items(module):
                path = ".".join(prefix + scope + [node["name"]])
                if kind == "VAR":
                    if node.get("varType") not in ("VAR", "PORT", "WIRE"):
                        continue
                    if name in GATE_CELLS:
                        category = "gate cell"
                    elif node["addr"] in clocks:
                        category = "clock"
                    elif node["addr"] in registers:
                        category = "register"
                    else:
                        category = "net"
                    for element in self.elements(node["dtypep"]):
                        out[path + element] = category
                elif kind == "CELL":
                    walk(self.nodes[node["modp"]], prefix + scope + [node["name"]])

        walk(self.top, [])
        return out

    def inputs(self):
        return [node["name"] for kind, scope, node in self.items(self.top)
                if kind == "VAR" and node.get("direction") == "INPUT" and not scope]

    def ports(self):
        out = []
        for kind, scope, node in self.items(self.top):
            if kind == "VAR" and node.get("direction") in ("INPUT", "OUTPUT") and not scope:
                dtype = self.dtype(node["dtypep"])
                if dtype["type"] != "BASICDTYPE" or dtype.get("keyword") != "logic":
                    fail(f"port {node['name']} is not a logic vector")
                width = f"[{dtype['range']}]" if dtype.get("range") else ""
                out.append((node["direction"].lower(), width, node["name"]))
        return out


def compare_line(index, path, candidate):
    return f'    if (u_ref.{path} != {candidate}.{path}) mismatch({index}, "{path}");'


# Clock, reset asserted and released, as expressions in the comparing module
def comparison(compared, candidate, clock, asserted, released, reset_name):
    lines = [
        "  // " + "=" * 68,
        "  // Comparison",
        "  // " + "=" * 68,
        "",
        f"  // Armed at the first rising edge of clk after the first {reset_name}",
        "  // has ended, and kept through every later reset",
        "  bit      reset_seen = 1'b0;",
        "  bit      armed      = 1'b0;",
        "  longint  cycles     = 0;",
        "  longint  mismatches = 0;",
        f"  bit      differs [{len(compared)}];",
        "  int      differing  = 0;",
        "",
        f"  always @(posedge {clock}) begin",
        f"    if ({asserted}) reset_seen <= 1'b1;",
        f"    if (reset_seen && {released}) armed <= 1'b1;",
        "    if (armed) cycles <= cycles + 1;",
        "  end",
        "",
        "  function automatic void mismatch(int index, string path);",
        "    mismatches++;",
        "    if (!differs[index]) differing++;",
        "    differs[index] = 1'b1;",
        f"    if (mismatches <= {REPORTED})",
        f'      $display("LOCKSTEP MISMATCH %0.3f ns %s clk %s", $realtime, {clock} ? "rising" : "falling", path);',
        "  endfunction",
        "",
        "  // Both edges: the rising edge sees what the registers take, the",
        "  // falling edge what they took",
    ]
    for start in range(0, len(compared), CHUNK):
        lines.append(f"  always @(posedge {clock} or negedge {clock}) if (armed) begin")
        for index in range(start, min(start + CHUNK, len(compared))):
            lines.append(compare_line(index, compared[index], candidate))
        lines += ["  end", ""]
    lines += [
        "  final",
        f'    $display("LOCKSTEP %0d signals, %0d cycles, %0d mismatches on %0d signals", {len(compared)}, cycles,',
        "             mismatches, differing);",
        "",
    ]
    return lines


def wrapper(file_name, top, ports, compared):
    lines = [
        "// " + "-" * 70,
        f"// {file_name}    Lockstep wrapper, generated by {Path(__file__).name}",
        "// " + "-" * 70,
        "",
        f"module {top} (",
        ",\n".join(f"  {direction:<6} logic {width:<9} {name}" for direction, width, name in ports),
        ");",
        "",
    ]

    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    for width, name in outputs:
        lines.append(f"  logic {width:<9} ref_{name};")
    ref_pins = ", ".join(f".{name}({'ref_' + name if direction == 'output' else name})" for direction, _, name in ports)
    new_pins = ", ".join(f".{name}({name})" for _, _, name in ports)
    lines += [
        "",
        f"  {REFERENCE}{top} u_ref ({ref_pins});",
        f"  {CANDIDATE}{top} u_new ({new_pins});",
        "",
    ]
    lines += comparison(compared, "u_new", "clk", "!rst_n", "rst_n", "core reset")
    lines += ["endmodule", ""]
    return "\n".join(lines)


# A unit's checker, bound into its own bench: the reference takes the
# inputs of the bench's instance of the candidate, and the candidate is
# compared where it stands
def checker(file_name, top, instance, inputs, compared, reset):
    module = Path(file_name).stem
    lines = [
        "// " + "-" * 70,
        f"// {file_name}    Lockstep checker, generated by {Path(__file__).name}",
        "// " + "-" * 70,
        "",
        f"module {module};",
        "",
        f"  {REFERENCE}{top} u_ref (",
        ",\n".join(f"    .{name:<14} ({instance}.{name})" for name in inputs),
        "  );",
        "",
    ]
    lines += comparison(compared, instance, f"{instance}.clk", f"{instance}.{reset}", f"!{instance}.{reset}", "reset")
    lines += ["endmodule", "", f"bind {instance.split('.')[0]} {module} u_{module} ();", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="JSON tree of the reference RTL")
    parser.add_argument("--candidate", required=True, help="JSON tree of the candidate RTL")
    parser.add_argument("--top", default="corregidor_mhe")
    parser.add_argument("--minimum", type=int, default=3000, help="fewest common signals accepted")
    parser.add_argument("--output", required=True, help="wrapper or checker to write")
    parser.add_argument("--signals", required=True, help="table of every signal and its treatment")
    parser.add_argument("--bind", metavar="INSTANCE", help="bench instance of the candidate, for a bound checker")
    parser.add_argument("--reset", default="rst", help="active high reset input of the top, for a bound checker")
    args = parser.parse_args()

    reference = Design(args.reference, args.top)
    candidate = Design(args.candidate, args.top)
    if args.bind:
        if reference.inputs() != candidate.inputs():
            fail("the two tops have different inputs")
        if not {"clk", args.reset} <= set(candidate.inputs()):
            fail(f"{args.top} has no input clk or {args.reset}")
    elif reference.ports() != candidate.ports():
        fail("the two tops have different ports")

    # Compared: every signal that both sides hold, but the clock nets and
    # the inside of the clock gate cells, where a gated clock differs from
    # the free one by design. A register that the candidate moves onto a
    # gated clock is still compared. The enable and scan pins of a clock
    # gate are nets, so the enable of a gate that both releases hold is
    # compared too.
    ref_signals = reference.signals()
    new_signals = candidate.signals()
    compared = []
    rows = []
    for path in sorted(set(ref_signals) | set(new_signals)):
        ref_kind = ref_signals.get(path, "-")
        new_kind = new_signals.get(path, "-")
        if "-" in (ref_kind, new_kind):
            treatment = "reference only" if new_kind == "-" else "candidate only"
        elif {ref_kind, new_kind} & {"clock", "gate cell"}:
            treatment = "excluded"
        else:
            treatment = "compared"
            compared.append(path)
        rows.append((path, ref_kind, new_kind, treatment))

    Path(args.signals).write_text(
        f"# Generated by {Path(__file__).name}\n"
        + "".join(f"{path:<64} {ref_kind:<10} {new_kind:<10} {treatment}\n"
                  for path, ref_kind, new_kind, treatment in rows))

    def count(treatment, kind, side=1):
        return sum(1 for row in rows if row[3] == treatment and row[side] == kind)

    unpartnered = [row[0] for row in rows if row[3] == "reference only" and row[1] == "register"]
    changed = [row for row in rows if row[3] != "reference only" and row[3] != "candidate only" and row[1] != row[2]]
    print(f"compared            {len(compared)} signals: {count('compared', 'register')} registers,"
          f" {count('compared', 'net')} nets of the reference")
    print(f"excluded            {count('excluded', 'clock')} clock nets, {count('excluded', 'gate cell')}"
          f" gate cell signals of the reference")
    print(f"reference only      {len(unpartnered)} registers, {count('reference only', 'net')} nets,"
          f" {count('reference only', 'clock')} clock nets, {count('reference only', 'gate cell')} gate cell signals")
    for path in unpartnered:
        print(f"  register without a partner: {path}")
    print(f"candidate only      {count('candidate only', 'register', 2)} registers,"
          f" {count('candidate only', 'net', 2)} nets, {count('candidate only', 'clock', 2)} clock nets,"
          f" {count('candidate only', 'gate cell', 2)} gate cell signals")
    print(f"kind changed        {len(changed)} signals")
    for path, ref_kind, new_kind, _ in changed:
        print(f"  {path}: {ref_kind} in the reference, {new_kind} in the candidate")
    if len(compared) < args.minimum:
        fail(f"only {len(compared)} common signals, fewer than {args.minimum}")

    if args.bind:
        text = checker(Path(args.output).name, args.top, args.bind, candidate.inputs(), compared, args.reset)
    else:
        text = wrapper(Path(args.output).name, args.top, reference.ports(), compared)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
