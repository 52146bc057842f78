#!/usr/bin/env python3
# ==============================================================
# view_summary.py
# Pins, clocks, budgets, grid and scan of a level's views
# ==============================================================

# Usage: python3 scripts/view_summary.py LEVEL FOLDER [BLOCK_SUMMARY]
# Reads LEVEL.lef, LEVEL_{SS,TT,FF}.lib, LEVEL.def, LEVEL.v and
# LEVEL_func_final.sdc in FOLDER and prints the summary.

import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
CLOCK_SLEWS = (0.0, 20.0, 40.0)
BUFFER_CELL = re.compile(r"(BUF|HB|INV)\w*_ASAP7_75t_[LRS]+")
SCAN_FLOP = re.compile(r"SDF\w*_ASAP7_75t_[LRS]+")


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def ranges(names):
    groups = defaultdict(list)
    for name in names:
        groups[base_name(name)].append(name)
    return ", ".join(f"{name} ({len(members)})" if len(members) > 1 else members[0]
                     for name, members in sorted(groups.items()))


# --------------------------------------------------------------
# Abstract
# --------------------------------------------------------------

def read_lef(path, level):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {level}\b(.*?)^END {level}\b", text, re.S | re.M).group(1)
    width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro).groups())
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins.append({
            "name": name.replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes,
        })
    return width, height, pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


# --------------------------------------------------------------
# Timing views
# --------------------------------------------------------------

def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced group")


def table_at(index_values, values, slew):
    if slew <= index_values[0]:
        return values[0]
    for low, high, first, second in zip(index_values, index_values[1:], values, values[1:]):
        if low <= slew <= high:
            return first + (second - first) * (slew - low) / (high - low)
    return values[-1]


def read_clock_paths(path):
    text = Path(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]

    clocks = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        end = group_end(text, match.start())
        body = text[match.end():end]
        if not re.search(r"clock\s*:\s*true", body):
            continue
        delays = {}
        for timing in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path;(.*?)(?=timing\(\)|\Z)", body, re.S):
            side, tables = timing.groups()
            for table in re.finditer(r'cell_(rise|fall)\((\w+)\)\s*\{\s*values\("([^"]*)"\)', tables):
                values = [float(value) for value in table.group(3).split(",")]
                delays.setdefault(side, []).append((templates[table.group(2)], values))
        clocks[match.group(1)] = delays
    return clocks


# --------------------------------------------------------------
# Functional constraints
# --------------------------------------------------------------

def read_budgets(path):
    budgets = defaultdict(list)
    pattern = re.compile(r"set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+-max.*"
                         r"\[get_ports\s+\{(\S+)\}\]")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            direction, delay, clock, port = match.groups()
            budgets[(direction, clock, float(delay))].append(port)
    text = Path(path).read_text()
    period = {name: float(value) for name, value in re.findall(r"create_clock -name (\S+) -period (\S+)", text)}
    uncertainty = {name: float(value) for value, name in
                   re.findall(r"set_clock_uncertainty -setup (\S+) (\S+)", text)}
    return period, uncertainty, budgets


# --------------------------------------------------------------
# Supply grid
# --------------------------------------------------------------

def read_grid(path):
    layers = defaultdict(lambda: defaultdict(set))
    units = 1000.0
    net = None
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3].rstrip(";"))
            elif words[0] == "SPECIALNETS":
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside and words[0] == "-":
                net = words[1]
            elif inside and net:
                for keyword in ("ROUTED", "FIXED", "NEW"):
                    if keyword in words:
                        position = words.index(keyword)
                        layer, width = words[position + 1], float(words[position + 2])
                        if width > 0 and "DRCFILL" not in words:
                            layers[net][layer].add(width / units)
    return layers


# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

def split_bits(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [bit.strip() for bit in connection.strip("{}").split(",")]
    return [connection]


def read_netlist(path):
    text = Path(path).read_text()
    sinks = defaultdict(list)
    cells = {}
    pins_of = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", re.S)
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            bits = split_bits(net)
            for position, bit in enumerate(bits):
                key = f"{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 else pin
                pins[key] = bit
                sinks[bit].append((name, key))
        cells[name] = cell
        pins_of[name] = pins
    return cells, pins_of, sinks


# Repair put inverter pairs on some chain links, so inverters are followed
# as well as buffers.
def buffered_nets(netlist, net):
    cells, pins_of, sinks = netlist
    nets = [net]
    for current in nets:
        for name, pin in sinks.get(current, []):
            if pin == "A" and BUFFER_CELL.fullmatch(cells[name]):
                nets.append(pins_of[name]["Y"])
    return nets


def trace_chains(netlist, block_chains):
    cells, pins_of, sinks = netlist
    chains = []
    for chain in range(1000):
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if net not in sinks:
            break
        flops, own, blocks = 0, 0, []
        while net is not None and flops <= 100000:
            tree = buffered_nets(netlist, net)
            if end in tree:
                break
            net = None
            for name, pin in (sink for branch in tree for sink in sinks.get(branch, [])):
                cell = cells[name]
                if pin == "SI" and SCAN_FLOP.fullmatch(cell):
                    flops += 1
                    own += 1
                    net = pins_of[name]["QN"]
                    break
                if cell in block_chains and pin.startswith("scan_in["):
                    index = int(pin[8:-1])
                    flops += block_chains[cell][index]
                    blocks.append(name)
                    net = pins_of[name][f"scan_out[{index}]"]
                    break
        chains.append((chain, flops if net is not None and flops <= 100000 else None, blocks, own))
    return chains


def read_block_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"\s*chain\s+(\d+)\s+(\d+)\s+flops.*", line)
        if match:
            chains[int(match.group(1))] = int(match.group(2))
    return chains


# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: view_summary.py LEVEL FOLDER [BLOCK_SUMMARY]")
    level, folder = sys.argv[1], Path(sys.argv[2])
    lines = [f"views of {level} in {folder}", ""]

    width, height, pins = read_lef(folder / f"{level}.lef", level)
    lines.append(f"outline {width:.3f} x {height:.3f} um  ({level}.lef)")
    lines.append("")

    lines.append(f"signal pins by edge and layer  ({level}.lef)")
    by_edge = defaultdict(lambda: defaultdict(list))
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        shape = pin["shapes"][0]
        by_edge[edge_of(shape, width, height)][shape[0]].append(pin["name"])
    for edge in ("south", "north", "west", "east"):
        for layer, names in sorted(by_edge[edge].items()):
            lines.append(f"  {edge:6} {layer:4} {len(names):5}  {ranges(names)}")
    lines.append(f"  total  {sum(len(n) for e in by_edge.values() for n in e.values()):10}")
    lines.append("")

    lines.append(f"supply pins  ({level}.lef)")
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        counts = defaultdict(int)
        for shape in pin["shapes"]:
            counts[shape[0]] += 1
        layers = ", ".join(f"{layer} {count} shapes" for layer, count in sorted(counts.items()))
        lines.append(f"  {pin['name']:5} {pin['use']:7} {layers}")
    lines.append("")

    lines.append(f"clock insertion delay in ps, min and max path at each input slew  ({level}_CORNER.lib)")
    for corner in CORNERS:
        for clock, delays in sorted(read_clock_paths(folder / f"{level}_{corner}.lib").items()):
            if not delays:
                lines.append(f"  {corner} {clock:10} no clock tree path in the view")
                continue
            figures = []
            for slew in CLOCK_SLEWS:
                low = min(table_at(index, values, slew) for index, values in delays["min"])
                high = max(table_at(index, values, slew) for index, values in delays["max"])
                figures.append(f"{slew:3.0f} ps: {low:6.1f} {high:6.1f}")
            lines.append(f"  {corner} {clock:10} " + "   ".join(figures))
    lines.append("")

    period, uncertainty, budgets = read_budgets(folder / f"{level}_func_final.sdc")
    lines.append(f"functional port budgets in ps, outside and inside of the period less setup uncertainty  "
                 f"({level}_func_final.sdc)")
    for (direction, clock, delay), ports in sorted(budgets.items()):
        inside = period[clock] - uncertainty.get(clock, 0.0) - delay
        lines.append(f"  {direction:6} {clock:8} period {period[clock]:6.1f} outside {delay:5.1f} inside {inside:5.1f}"
                     f"  {len(ports):4} ports  {ranges(ports)}")
    lines.append("")

    lines.append(f"supply grid, wire widths in um by layer  ({level}.def)")
    for net, layers in sorted(read_grid(folder / f"{level}.def").items()):
        for layer, widths in sorted(layers.items()):
            lines.append(f"  {net:5} {layer:4} " + " ".join(f"{value:g}" for value in sorted(widths)))
    lines.append("")

    block_chains = {}
    if len(sys.argv) == 4:
        block_chains = {"lsq_slice": read_block_chains(sys.argv[3])}
    netlist = read_netlist(folder / f"{level}.v")
    flops = sum(1 for cell in netlist[0].values() if SCAN_FLOP.fullmatch(cell))
    chains = trace_chains(netlist, block_chains)
    lines.append(f"scan chains, scan_in to scan_out through SI and QN  ({level}.v)")
    lengths = [length for _, length, _, _ in chains if length is not None]
    own = sum(count for _, length, _, count in chains if length is not None)
    lines.append(f"  {flops} scan flops of its own, {own} of them chained, {len(chains)} chains, "
                 f"{sum(lengths)} flops chained with the blocks', longest {max(lengths, default=0)}")
    for chain, length, blocks, _ in chains:
        if length is None:
            lines.append(f"  chain {chain:3} broken")
        else:
            through = f"  through {', '.join(blocks)}" if blocks else ""
            lines.append(f"  chain {chain:3} {length:5} flops{through}")

    print("\n".join(lines))
    if any(length is None for _, length, _, _ in chains):
        raise SystemExit(f"view_summary: {level} has a broken scan chain")
    if own != flops:
        raise SystemExit(f"view_summary: {level} chains {own} of its {flops} scan flops")


if __name__ == "__main__":
    main()
