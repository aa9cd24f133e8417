#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py    Power by unit, clock tree and flop activity
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLK_HZ = {"clk": 1.25e9, "ring_clk": 2.5e8}
MACROS = ("fakeram_", "fakeregfile_")
UNITS = ["lanes", "linear layer", "sequencer", "context staging", "digest input", "digest output",
         "ring node", "reset synchronizers", "core top", "memory buffers", "clock tree", "spares",
         "scan and ports"]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


# ======================================================================
# Inputs
# ======================================================================

def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unexpected line")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.rstrip("\n"))
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail(f"{path}: no activity for clk")
    return activity


def read_netlist(path):
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    text = open(path).read()
    body = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for match in body.finditer(text):
        cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {port: net.lstrip("\\").strip() for port, net in pin.findall(pins)}
        cells[name] = (cell, connections)
        for port, net in connections.items():
            if not net:
                continue
            if is_output(cell, port):
                drivers[net] = (name, port)
            else:
                loads[net].append((name, port))
    if len(cells) < 1000:
        fail(f"{path}: only {len(cells)} instances read")
    ports = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+);", text, re.M))
    if not ports:
        fail(f"{path}: no output ports read")
    return cells, drivers, loads, ports


def is_output(cell, port):
    if cell.startswith(MACROS):
        return port.startswith("rd_out") or port == "rd_data" or port.startswith("dout")
    return port in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


# ======================================================================
# Units
# ======================================================================

def unit_of_name(name, cell):
    if name.startswith("spare_"):
        return "spares"
    if name.startswith(("clkbuf_", "clkload")) or cell.startswith("ICG"):
        return "clock tree"
    if name.startswith("g_lane["):
        return "lanes"
    prefixes = [("u_linear.", "linear layer"), ("u_sequencer.", "sequencer"), ("u_ctx.", "context staging"),
                ("u_din.", "digest input"), ("u_dout.", "digest output"), ("u_ring_node.", "ring node"),
                ("u_ring_rst", "reset synchronizers"), ("u_core_rst", "reset synchronizers"),
                ("u_leaf_buffer.", "memory buffers"), ("u_level_buffer.", "memory buffers")]
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            return unit
    return None


def port_unit(net):
    if net.startswith(("dout_",)):
        return "digest output"
    if net.startswith(("din_",)):
        return "digest input"
    if net.startswith("ring_"):
        return "ring node"
    return "scan and ports"


def named_unit(name, cell):
    unit = unit_of_name(name, cell)
    if unit is None and ("$" in name or "." in name or "_reg" in name) and not name.startswith("_"):
        unit = "core top"
    return unit


def attribute(cells, loads, ports):
    known = {}
    for name, (cell, _) in cells.items():
        unit = named_unit(name, cell)
        if unit is not None:
            known[name] = unit
    reach = {}
    sys.setrecursionlimit(100000)

    def units_of_net(net):
        if net in reach:
            return reach[net]
        reach[net] = frozenset()
        found = set()
        if net.split("[")[0] in ports:
            found.add(port_unit(net))
        for load, _ in loads.get(net, []):
            if load in known:
                found.add(known[load])
                continue
            cell, connections = cells[load]
            for port, out in connections.items():
                if out and is_output(cell, port):
                    found |= units_of_net(out)
        reach[net] = frozenset(found)
        return reach[net]

    shares = {}
    for name, (cell, connections) in cells.items():
        if name in known:
            shares[name] = {known[name]: 1.0}
            continue
        found = set()
        for port, net in connections.items():
            if net and is_output(cell, port):
                found |= units_of_net(net)
        if not found:
            found = {"scan and ports"}
        shares[name] = {unit: 1.0 / len(found) for unit in found}
    return shares


# ======================================================================
# Clock tree
# ======================================================================

def clock_tree(cells, drivers):
    def trace(net):
        gates = []
        for _ in range(200):
            if net in ("clk", "ring_clk"):
                return net, gates
            driver = drivers.get(net)
            if driver is None:
                return None, gates
            cell, connections = cells[driver[0]]
            if cell.startswith("ICG"):
                gates.append(driver[0])
                net = connections["CLK"]
            elif cell.startswith(("BUF", "INV", "HB")):
                net = connections["A"]
            else:
                return None, gates
        fail(f"clock path of {net} does not end")

    flops = {}
    for name, (cell, connections) in cells.items():
        if "CLK" in connections and not cell.startswith("ICG") and not cell.startswith(MACROS):
            flops[name] = trace(connections["CLK"])
    return flops


# ======================================================================
# Report
# ======================================================================

def check_names(power, cells):
    lost = [name for name in power if name not in cells and not name.startswith(("FILLER", "TAP", "PHY"))]
    if lost:
        fail(f"{len(lost)} instances of the power table not in the netlist, such as {lost[0]}")


def unit_table(power, shares, title):
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    macro_mw = 0.0
    for name, (cell, internal, switching, leakage, total) in power.items():
        if cell.startswith(MACROS):
            macro_mw += total * 1e3
            continue
        if name not in shares:
            continue
        for unit, share in shares[name].items():
            row = by_unit[unit]
            row[0] += internal * share * 1e3
            row[1] += switching * share * 1e3
            row[2] += leakage * share * 1e3
            row[3] += total * share * 1e3
            row[4] += share
    table_mw = sum(row[3] for row in by_unit.values())
    print(f"{title} (instance table, mW; macros {macro_mw:.3f} mW in the table apart)")
    print(f"  {'unit':22s} {'cells':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}")
    for unit in UNITS:
        row = by_unit.get(unit)
        if row:
            print(f"  {unit:22s} {row[4]:8.0f} {row[0]:9.3f} {row[1]:9.3f} {row[2]:9.3f} {row[3]:9.3f} "
                  f"{100 * row[3] / table_mw:5.1f}%")
    print(f"  {'sum':22s} {'':8s} {'':9s} {'':9s} {'':9s} {table_mw:9.3f}")
    return by_unit


def tree_table(power, cells, drivers):
    def below_gate(name):
        net = cells[name][1]["A"]
        for _ in range(200):
            if net in ("clk", "ring_clk"):
                return False
            driver = drivers.get(net)
            if driver is None:
                return False
            cell, connections = cells[driver[0]]
            if cell.startswith("ICG"):
                return True
            net = connections.get("A")
        fail(f"clock path above {name} does not end")

    counts = [0, 0]
    buffer_mw = [0.0, 0.0]
    for name, (cell, connections) in cells.items():
        if name.startswith("clkbuf_") or (cell.startswith(("BUF", "INV")) and connections.get("Y", "").startswith("clknet")):
            below = below_gate(name)
            buffer_mw[below] += power.get(name, (cell, 0, 0, 0, 0.0))[4] * 1e3
            counts[below] += 1
    gates = [name for name, (cell, _) in cells.items() if cell.startswith("ICG")]
    gates_mw = sum(power[name][4] for name in gates if name in power) * 1e3
    print("\n3 Clock tree")
    print(f"  buffers above the gates   {counts[0]:6d} {buffer_mw[0]:8.3f} mW")
    print(f"  buffers below the gates   {counts[1]:6d} {buffer_mw[1]:8.3f} mW")
    print(f"  clock gates               {len(gates):6d} {gates_mw:8.3f} mW")
    return {"buffers_above": counts[0], "buffers_above_mw": buffer_mw[0], "buffers_below": counts[1],
            "buffers_below_mw": buffer_mw[1], "gates": len(gates), "gates_mw": gates_mw}



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", help="the sign-off's output folder")
    parser.add_argument("--idle", help="an idle window's instance table, in place of the sign-off's")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--json", help="figures for later comparison")
    parser.add_argument("--registers", type=int, default=60, help="register groups listed")
    args = parser.parse_args()
    if bool(args.signoff) == bool(args.idle):
        fail("give --signoff or --idle")
    if args.idle:
        power = read_instances(args.idle)
        cells, drivers, loads, ports = read_netlist(args.netlist)
        check_names(power, cells)
        by_unit = unit_table(power, attribute(cells, loads, ports), "2 Logic power by unit, idle window")
        tree = tree_table(power, cells, drivers)
        if args.json:
            json.dump({"units_mw": {unit: row[3] for unit, row in by_unit.items()}, "clock_tree": tree},
                      open(args.json, "w"), indent=1)
        return
    signoff = Path(args.signoff)

    report = json.load(open(signoff / "report.json"))
    figures = report.get("figures", {})
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{signoff}/report.json lacks {missing}")
    power = read_instances(signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    cells, drivers, loads, ports = read_netlist(args.netlist)

    check_names(power, cells)

    # Sign-off figures
    out = {"figures": {name: figures[name] for name in names}}
    logic = figures["power_mw"] - figures["macro_power_mw"]
    out["figures"]["logic_power_mw"] = logic
    print("1 Sign-off figures (mW)")
    for name in names + ["logic_power_mw"]:
        print(f"  {name:26s} {out['figures'][name]:9.3f}")

    # Units and clock tree
    shares = attribute(cells, loads, ports)
    by_unit = unit_table(power, shares, "\n2 Logic power by unit")
    out["units_mw"] = {unit: row[3] for unit, row in by_unit.items()}
    flops = clock_tree(cells, drivers)
    gate_sinks = defaultdict(int)
    for name, (root, gates) in flops.items():
        if root is None:
            fail(f"clock of {name} not traced to a clock port")
        if gates:
            gate_sinks[gates[0]] += 1
    out["clock_tree"] = tree_table(power, cells, drivers)

    # Gates: share of cycles open
    by_group = defaultdict(list)
    for name, (cell, connections) in cells.items():
        if not cell.startswith("ICG"):
            continue
        rate = activity.get(f"{name}.GCLK")
        if rate is None:
            fail(f"no activity for {name}.GCLK")
        root, _ = clock_root(name, cells, drivers)
        group = re.sub(r"\[\d+\]", "[*]", name.replace(".u_icg", ""))
        by_group[group].append((rate[0] / (2 * CLK_HZ[root]), gate_sinks.get(name, 0)))
    print("\n4 Clock gates, share of cycles open in the workload (groups of like gates)")
    print(f"  {'gate':60s} {'gates':>5s} {'flops':>6s} {'open':>7s}")
    out["gates"] = {}
    for group, rows in sorted(by_group.items()):
        flops_served = sum(row[1] for row in rows)
        mean = sum(row[0] * row[1] for row in rows) / flops_served if flops_served else 0.0
        print(f"  {group:60s} {len(rows):5d} {flops_served:6d} {100 * mean:6.1f}%")
        out["gates"][group] = {"gates": len(rows), "flops": flops_served, "open": mean}

    # Flops that no gate serves
    free = defaultdict(lambda: [0, 0.0, 0.0, [0, 0, 0]])
    for name, (root, gates) in flops.items():
        cell = cells[name][0]
        if gates or not cell.startswith(("SDF", "DFF")):
            continue
        unit = next(iter(shares[name]))
        output = "QN" if "QN" in cells[name][1] else "Q"
        rate = activity.get(f"{name}.{output}")
        if rate is None and unit == "spares":
            rate = (0.0, 0.0)
        if rate is None:
            fail(f"no activity for {name}.{output}")
        change = rate[0] / CLK_HZ[root]
        row = free[(unit, root)]
        row[0] += 1
        row[1] += change
        row[2] += power.get(name, (cell, 0, 0, 0, 0.0))[4] * 1e3
        row[3][0 if change < 0.05 else 1 if change < 0.5 else 2] += 1
    print("\n5 Flip-flops that no gate serves, by unit (D differs from Q: share of clock cycles)")
    print(f"  {'unit':22s} {'clock':8s} {'flops':>6s} {'mW':>7s} {'mean':>6s} {'<5%':>6s} {'5-50%':>6s} {'>50%':>6s}")
    out["free_flops"] = {}
    for (unit, root), row in sorted(free.items()):
        print(f"  {unit:22s} {root:8s} {row[0]:6d} {row[2]:7.3f} {100 * row[1] / row[0]:5.1f}% "
              f"{row[3][0]:6d} {row[3][1]:6d} {row[3][2]:6d}")
        out["free_flops"][f"{unit}/{root}"] = {"flops": row[0], "mw": row[2], "change": row[1] / row[0]}

    # Registers by name, with the gate that serves them
    registers = defaultdict(lambda: [0, 0.0, 0.0, None, 0.0])
    for name, (root, gates) in flops.items():
        cell = cells[name][0]
        if not cell.startswith("SDF"):
            continue
        output = "QN" if "QN" in cells[name][1] else "Q"
        rate = activity.get(f"{name}.{output}", (0.0, 0.0))[0]
        group = re.sub(r"\[\d+\]", "[*]", name.replace("$_DFF_P_", ""))
        row = registers[group]
        row[0] += 1
        row[1] += rate / CLK_HZ[root]
        row[2] += power.get(name, (cell, 0, 0, 0, 0.0))[4] * 1e3
        if gates:
            gate_rate = activity.get(f"{gates[0]}.GCLK", (0.0, 0.0))[0]
            row[3] = re.sub(r"\[\d+\]", "[*]", gates[0].replace(".u_icg", ""))
            row[4] += gate_rate / (2 * CLK_HZ[root])
    print(f"\n6 Registers by name, largest power first (clock open and D differs from Q: share of clock cycles)")
    print(f"  {'register':58s} {'flops':>6s} {'mW':>7s} {'change':>7s} {'open':>6s}  gate")
    for group, row in sorted(registers.items(), key=lambda item: -item[1][2])[:args.registers]:
        gate = row[3] or "none"
        opened = f"{100 * row[4] / row[0]:5.1f}%" if row[3] else "  100%"
        print(f"  {group:58s} {row[0]:6d} {row[2]:7.3f} {100 * row[1] / row[0]:6.1f}% {opened}  {gate}")

    if args.json:
        json.dump(out, open(args.json, "w"), indent=1)


def clock_root(name, cells, drivers):
    net = cells[name][1]["CLK"]
    for _ in range(200):
        if net in ("clk", "ring_clk"):
            return net, None
        driver = drivers.get(net)
        if driver is None:
            fail(f"clock of {name} not traced")
        cell, connections = cells[driver[0]]
        net = connections.get("CLK") if cell.startswith("ICG") else connections.get("A")
    fail(f"clock path of {name} does not end")


if __name__ == "__main__":
    main()
