#!/usr/bin/env python3
"""Power breakdown of a level"""

import argparse
import collections
import json
import os
import re
import sys
import time

import pandas as pd

ENGINE_CELL = "trk_engine"
PHYSICAL_CELLS = re.compile(r"sg13g2_(decap|fill|tie|antenna)")
CLOCK_GATE_CELLS = re.compile(r"sg13g2_s?lgcp")
MAPPING_SUFFIX = re.compile(r"\$_\w+_$")
INDEX = re.compile(r"\[\d+\]")

UNITS = {
    "trk_engine": (
        ("hit stores", ("u_store1", "u_store2", "u_store3", "u_collar1", "u_collar2", "u_collar3")),
        ("candidate generator", ("u_generator",)),
        ("fit lanes", ("u_fit",)),
        ("candidate store", ("u_candidate_store", "u_candidates", "u_collar_candidates")),
        ("resolver", ("u_resolver",)),
        ("output", ("u_output",)),
    ),
    "bracken_trk": (
        ("link FIFOs", ("u_link1", "u_link2", "u_link3")),
        ("slicer", ("u_slicer",)),
        ("dealer", ("u_dealer",)),
        ("configuration", ("u_config",)),
        ("merger", ("u_merger",)),
        ("history store", ("u_history", "u_history_collar")),
        ("track buffer", ("u_track_buffer", "u_buffer", "u_buffer_collar")),
        ("track inboxes", ("u_inbox0", "u_inbox1", "u_inbox2", "u_inbox3")),
        ("memory BIST", ("u_mbist",)),
        ("test access port", ("u_tap",)),
        ("error counters", ("u_error_count",)),
        ("link reset", ("u_link_reset",)),
        ("engines", ("u_engine0", "u_engine1", "u_engine2", "u_engine3")),
    ),
}
REST_UNIT = {"trk_engine": "engine's own logic", "bracken_trk": "the rest"}
SHARED_CLOCK = "clock tree shared by units"

GROUPS = (
    "clock root and trunk buffers",
    "clock gates",
    "clock leaf buffers",
    "flops' clock pins",
    "sequential",
    "combinational",
    "macros",
    "engines",
    "decap, fill, tie and antenna cells",
)


class ReportError(Exception):
    pass


def progress(text):
    print(text, flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    return path


def read_table(path, columns, numeric=()):
    need_file(path)
    with open(path) as handle:
        lines = sum(1 for _ in handle)
    table = pd.read_csv(path, sep="\t", dtype=str, keep_default_na=False, quoting=3)
    missing = [column for column in columns if column not in table.columns]
    if missing:
        raise ReportError(f"{path}: missing columns {', '.join(missing)}")
    if len(table) != lines - 1:
        raise ReportError(f"{path}: {lines - 1} lines but {len(table)} rows read")
    for column in numeric:
        values = pd.to_numeric(table[column], errors="coerce")
        bad = values.isna()
        if bad.any():
            row = table[bad].iloc[0]
            raise ReportError(f"{path}: column {column} unreadable in {bad.sum()} rows, first {row.iloc[0]!r}")
        table[column] = values
    return table


# Sign-off's inputs

def read_figures(folder):
    path = need_file(os.path.join(folder, "report.json"))
    report = json.load(open(path))
    figures = report.get("figures", {})
    wanted = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    for name in wanted:
        if not isinstance(figures.get(name), (int, float)):
            raise ReportError(f"{path}: no figure {name}")
    return report.get("top"), figures


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = (
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
)


def read_activity(path):
    need_file(path)
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
            elif line.strip() and line not in ACTIVITY_TAIL:
                raise ReportError(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not activity:
        raise ReportError(f"{path}: no activity")
    return activity


def liberty_groups(text):
    """Nested (name, argument, attributes, children) groups of a Liberty file"""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*);?|(\w+)\s*\(([^)]*)\)\s*;', text)
    root = ("library_file", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            if len(stack) == 1:
                raise ReportError("Liberty: unbalanced braces")
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1][2][token.group(5)] = token.group(6).strip().strip('"')
    if len(stack) != 1:
        raise ReportError("Liberty: unclosed group")
    return root


def table_mean(group):
    values = group[2].get("values")
    if values is None:
        raise ReportError(f"Liberty: {group[0]} without values")
    numbers = [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", values)]
    return sum(numbers) / len(numbers)


def read_macro_liberty(paths):
    """Per macro cell: its pins, and the clock pins' energy per state"""
    cells = {}
    for path in paths:
        root = liberty_groups(open(need_file(path)).read())
        for library in root[3]:
            for cell in library[3]:
                if cell[0] != "cell":
                    continue
                pins, clocks, inputs = [], {}, {}
                members = [pin for group in cell[3] if group[0] == "bus" for pin in group[3]]
                for pin in cell[3] + members:
                    if pin[0] not in ("pin", "bus"):
                        continue
                    pins.append(pin[1])
                    states = []
                    for power in pin[3]:
                        if power[0] != "internal_power":
                            continue
                        rise = [table_mean(part) for part in power[3] if part[0] == "rise_power"]
                        fall = [table_mean(part) for part in power[3] if part[0] == "fall_power"]
                        states.append((re.sub(r"\s+", " ", power[2].get("when", "always")),
                                       sum(rise) / max(len(rise), 1), sum(fall) / max(len(fall), 1)))
                    if pin[2].get("clock") == "true":
                        clocks[pin[1]] = states
                    elif states and "BIST" not in pin[1]:
                        inputs.setdefault(re.sub(r"\[.*\]", "", pin[1]), states)
                cells[cell[1]] = {"pins": pins, "clocks": clocks, "inputs": inputs}
    return cells


def functional_clocks(cell):
    return [pin for pin in cell["clocks"] if "BIST" not in pin]


def read_volts(path):
    text = open(need_file(path)).read(200000)
    match = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not match:
        raise ReportError(f"{path}: no nom_voltage")
    return float(match.group(1))


def signoff_inputs(folder):
    script = open(need_file(os.path.join(folder, "power", "power.tcl"))).read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if not match:
        raise ReportError(f"{folder}/power/power.tcl: no Liberty list")
    return re.findall(r'"([^"]+)"', match.group(1))


# Register groups and their loads in the waveform

def group_name(instance):
    if instance.startswith("spare_"):
        return "spare flops"
    return INDEX.sub("[]", MAPPING_SUFFIX.sub("", instance))


def group_key(name):
    return re.sub(r"\[[^\]]*\]", "", MAPPING_SUFFIX.sub("", name))


def count_loads(path, scope, keys, macro_pins, clocks, reset):
    """Cycles in which each register group changes, and the memories' states at their clock edges"""
    need_file(path)
    scope_parts = scope.split(".")
    stack = []
    watched = collections.defaultdict(list)
    clock_ids, reset_ids, macro_ids = {}, set(), {}
    variables = 0
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.decode(errors="replace").strip()
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if len(fields) < 5:
                    raise ReportError(f"{path}: unparsed line {line[:80]!r}")
                identifier, name = fields[3], fields[4]
                if stack[:len(scope_parts)] != scope_parts:
                    continue
                full = ".".join(stack[len(scope_parts):] + [name])
                variables += 1
                key = group_key(full)
                if key in keys:
                    watched[identifier].append(key)
                if full in clocks:
                    clock_ids.setdefault(identifier, []).append(full)
                if full == reset:
                    reset_ids.add(identifier)
                if full in macro_pins:
                    macro_ids.setdefault(identifier, []).append(full)
            elif line.startswith("$enddefinitions"):
                break
        if not variables:
            raise ReportError(f"{path}: nothing under the scope {scope}")
        missing = set(clocks) - {name for names in clock_ids.values() for name in names}
        if missing or not reset_ids:
            raise ReportError(f"{path}: no {', '.join(sorted(missing) or [reset])} under {scope}")
        progress(f"Waveform: {variables} signals, {len(watched)} of them in {len(set(k for v in watched.values() for k in v))} "
                 f"register groups")

        values = {}
        pin_values = {}
        changes = collections.Counter()
        last_change = {}
        edges = {clock: [] for clock in clocks}
        macro_states = collections.Counter()
        now = 0
        block = {}
        released = None

        def close_block():
            nonlocal released
            rises = [name for identifier, names in clock_ids.items()
                     if identifier in block and block[identifier] == "1" and values.get(identifier) == "0" for name in names]
            for clock in rises:
                edges[clock].append(now)
            for identifier in reset_ids:
                if block.get(identifier) == "1" and values.get(identifier) == "0":
                    released = now
            if rises and released is not None:
                for clock in rises:
                    macro_states[(clock, tuple(sorted((pin, pin_values.get(pin, "x")) for pin in macro_pins
                                                      if macro_pins[pin] == clock)))] += 1
            for identifier, value in block.items():
                if identifier in watched and values.get(identifier) != value and released is not None and now > released:
                    for key in watched[identifier]:
                        if last_change.get(key) != now:
                            last_change[key] = now
                            changes[key] += 1
                values[identifier] = value
                for pin in macro_ids.get(identifier, ()):
                    pin_values[pin] = value
            block.clear()

        interesting = set(watched) | set(clock_ids) | reset_ids | set(macro_ids)
        for raw in handle:
            first = raw[:1]
            if first == b"#":
                close_block()
                now = int(raw[1:])
            elif first in b"01xzXZ" and first:
                identifier = raw[1:].strip().decode()
                if identifier in interesting:
                    block[identifier] = raw[:1].decode().lower()
            elif first in b"bBrR" and first:
                value, identifier = raw[1:].split()
                identifier = identifier.decode()
                if identifier in interesting:
                    block[identifier] = value.decode().lower()
            elif first == b"$" or not raw.strip():
                continue
            else:
                raise ReportError(f"{path}: unparsed line {raw[:80]!r}")
        close_block()
    if released is None:
        raise ReportError(f"{path}: {reset} never rises")
    cycles = {clock: sum(1 for edge in times if edge > released) for clock, times in edges.items()}
    seen = {key for keys_of in watched.values() for key in keys_of}
    return changes, cycles, macro_states, released, seen


# Clock network and units

def build_graph(pins):
    drivers, loads, inputs = {}, collections.defaultdict(list), collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for instance, pin, direction, net in zip(pins.instance, pins.pin, pins.direction, pins.net):
        if instance == "":
            if direction == "input":
                drivers[net] = ("", pin)
            else:
                loads[net].append(("", pin))
        elif direction == "input":
            loads[net].append((instance, pin))
            inputs[instance].append((pin, net))
        else:
            drivers[net] = (instance, pin)
            outputs[instance].append((pin, net))
    return drivers, loads, inputs, outputs


def unit_of_name(name, prefixes, rest):
    head = name.split(".", 1)[0]
    if "." not in name and not INDEX.search(name) and "$_" not in name:
        return None
    return prefixes.get(head, rest)


def attribute_units(instances, graph, prefixes, rest, clock_cells):
    drivers, loads, inputs, outputs = graph
    unit = {}
    for name, cell, kind in zip(instances.instance, instances.cell, instances.kind):
        if PHYSICAL_CELLS.match(cell):
            continue
        if kind == "register" or cell == ENGINE_CELL or kind == "block":
            unit[name] = unit_of_name(name, prefixes, rest) or rest
        else:
            known = unit_of_name(name, prefixes, rest)
            if known is not None:
                unit[name] = known

    # Give each unnamed clock cell the unit of the named cells it clocks
    for name in clock_cells:
        if name in unit:
            continue
        reached, queue, seen = set(), [name], {name}
        while queue:
            current = queue.pop()
            for _, net in outputs.get(current, ()):
                for load, _ in loads.get(net, ()):
                    if load == "" or load in seen:
                        continue
                    seen.add(load)
                    if load in clock_cells and "." not in load:
                        queue.append(load)
                    elif load in unit:
                        reached.add(unit[load])
        unit[name] = reached.pop() if len(reached) == 1 else SHARED_CLOCK

    # Give other unnamed cells the unit of the nearest named cells they drive, then of those that drive them
    engines = {name for name, cell in zip(instances.instance, instances.cell) if cell == ENGINE_CELL}
    candidates = [name for name, cell in zip(instances.instance, instances.cell)
                  if name not in unit and not PHYSICAL_CELLS.match(cell)]
    for direction in ("backward", "forward"):
        frontier = [name for name in unit if name not in engines and unit[name] != SHARED_CLOCK]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                if direction == "backward":
                    nets = [net for _, net in inputs.get(name, ())]
                    neighbours = [drivers[net][0] for net in nets if net in drivers]
                else:
                    neighbours = [load for _, net in outputs.get(name, ()) for load, _ in loads.get(net, ())]
                for neighbour in neighbours:
                    if neighbour and neighbour not in unit and neighbour not in engines:
                        votes[neighbour][unit[name]] += 1
            frontier = []
            for neighbour, counter in votes.items():
                if PHYSICAL_CELLS.match(neighbour):
                    continue
                unit[neighbour] = counter.most_common(1)[0][0]
                frontier.append(neighbour)
    for name in candidates:
        unit.setdefault(name, rest)
    return unit


def trace_clock(pin_net, graph, kinds, cells, clock_inputs):
    """The clock gate in front of a register's clock pin, or the port it comes from"""
    drivers, loads, inputs, outputs = graph
    net = pin_net
    for _ in range(200):
        if net not in drivers:
            return "undriven", ""
        instance, pin = drivers[net]
        if instance == "":
            return "port", pin
        if CLOCK_GATE_CELLS.match(cells[instance]):
            return "gate", instance
        if kinds[instance] in ("buffer", "inverter"):
            net = inputs[instance][0][1]
            continue
        clocked = [net for pin, net in inputs[instance] if (instance, pin) in clock_inputs]
        if len(clocked) != 1:
            return "cell", instance
        net = clocked[0]
    raise ReportError(f"clock trace from {pin_net} does not end")


# Tables

def rst_table(headers, rows, title):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in cells]) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)), rule]
    for row in cells:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.2f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a level")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--timer", required=True, help="tables of scripts/power_breakdown.tcl")
    parser.add_argument("--waveform", required=True, help="VCD of the RTL's workload run")
    parser.add_argument("--scope", required=True, help="the design's scope in the waveform")
    parser.add_argument("--engine-signoff", help="the engine's sign-off folder, for the top's engines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    # Read sign-off's figures and instance power
    level, figures = read_figures(args.signoff)
    if level not in UNITS:
        raise ReportError(f"unknown level {level}")
    rest = REST_UNIT[level]
    prefixes = {prefix: name for name, heads in UNITS[level] for prefix in heads}
    level_mw = figures["power_mw"]
    columns = ("internal_w", "switching_w", "leakage_w", "total_w")
    signoff = read_table(os.path.join(args.signoff, "power", "instances.tsv"), ("instance", "cell") + columns, columns)
    progress(f"{level}: {len(signoff)} instances, sign-off's power {level_mw:.3f} mW")
    engine_mw = 0.0
    engine_count = int((signoff.cell == ENGINE_CELL).sum())
    if engine_count:
        if not args.engine_signoff:
            raise ReportError(f"{level} holds {engine_count} engines: give --engine-signoff")
        _, engine_figures = read_figures(args.engine_signoff)
        engine_mw = engine_figures["power_mw"]
    own_mw = signoff.total_w.sum() * 1e3
    if abs(own_mw + engine_count * engine_mw - level_mw) > 1e-3 * level_mw:
        raise ReportError(f"instances add up to {own_mw:.3f} mW and {engine_count} engines of {engine_mw:.3f} mW, "
                          f"sign-off says {level_mw:.3f} mW")

    # Read the timer's tables and check them against sign-off's power
    timer = read_table(os.path.join(args.timer, "instances.tsv"), ("instance", "cell", "kind") + columns, columns)
    merged = signoff.merge(timer, on="instance", how="outer", suffixes=("", "_timer"), indicator=True)
    if (merged._merge != "both").any():
        raise ReportError(f"{(merged._merge != 'both').sum()} instances differ between sign-off's table and the timer's")
    drift = (merged.total_w - merged.total_w_timer).abs()
    if (drift > 1e-3 * merged.total_w.abs() + 1e-12).any():
        worst = merged.loc[drift.idxmax()]
        raise ReportError(f"the timer's power of {worst.instance} is {worst.total_w_timer:.4g} W, sign-off's {worst.total_w:.4g} W")
    instances = merged[["instance", "cell", "kind"] + list(columns)].copy()
    registers = read_table(os.path.join(args.timer, "registers.tsv"), ("instance", "clock_pin") + columns, columns)
    pins = read_table(os.path.join(args.timer, "pins.tsv"), ("instance", "pin", "direction", "net", "density", "duty", "slew_ns"),
                      ("density", "duty"))
    nets = read_table(os.path.join(args.timer, "nets.tsv"), ("net", "pin_cap_pf", "wire_cap_pf", "total_cap_pf"),
                      ("pin_cap_pf", "wire_cap_pf", "total_cap_pf"))
    clock_pins = read_table(os.path.join(args.timer, "clock_pins.tsv"), ("instance", "pin", "clocks"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    progress(f"Timer: {len(registers)} registers, {len(pins)} pins, {len(nets)} nets, "
             f"{clock_pins.instance.nunique()} instances on a clock; {len(activity)} annotated pins")

    # Classify each instance
    graph = build_graph(pins)
    drivers, loads, inputs, outputs = graph
    kinds = dict(zip(instances.instance, instances.kind))
    cells = dict(zip(instances.instance, instances.cell))
    clock_inputs = {(i, p) for i, p in zip(clock_pins.instance, clock_pins.pin)}
    clock_outputs = {i for i, p in clock_inputs if any(p == pin for pin, _ in outputs.get(i, ()))}
    register_clock = dict(zip(registers.instance, registers.clock_pin))
    if set(register_clock) != {name for name, kind in kinds.items() if kind == "register"}:
        raise ReportError("the timer's registers differ between its tables")
    if any(pin == "" for pin in register_clock.values()):
        raise ReportError("a register without a clock pin")
    sinks = {(name, pin) for name, pin in register_clock.items()}
    clock_cells = set()
    for name in clock_outputs:
        if kinds[name] in ("register", "block") or cells[name] == ENGINE_CELL:
            continue
        clock_cells.add(name)

    def group_of(name, cell, kind):
        if cell == ENGINE_CELL:
            return "engines"
        if PHYSICAL_CELLS.match(cell):
            return "decap, fill, tie and antenna cells"
        if kind == "block" or cell.startswith("RM_"):
            return "macros"
        if kind == "register":
            return "sequential"
        if name in clock_cells:
            if CLOCK_GATE_CELLS.match(cell):
                return "clock gates"
            for _, net in outputs.get(name, ()):
                if any(load == "" or load not in clock_cells for load, _ in loads.get(net, ())):
                    return "clock leaf buffers"
            return "clock root and trunk buffers"
        return "combinational"

    instances["group"] = [group_of(*row) for row in zip(instances.instance, instances.cell, instances.kind)]
    progress("Attributing the unnamed cells to units")
    units = attribute_units(instances, graph, prefixes, rest, clock_cells)
    instances["unit"] = [units.get(name, rest) for name in instances.instance]
    clock_part = registers.set_index("instance").internal_w
    instances["clock_pin_w"] = instances.instance.map(clock_part).fillna(0.0)

    # Split each register's power at its clock pin
    rows = []
    for name, unit, group, total, clock in zip(instances.instance, instances.unit, instances.group, instances.total_w,
                                                instances.clock_pin_w):
        if group == "sequential":
            rows.append((unit, "flops' clock pins", clock))
            rows.append((unit, "sequential", total - clock))
        elif group != "engines":
            rows.append((unit, group, total))
    for name in instances.instance[instances.group == "engines"]:
        rows.append(("engines", "engines", engine_mw * 1e-3))
    split = pd.DataFrame(rows, columns=["unit", "group", "power_w"])
    table_w = split.power_w.sum()
    if abs(table_w * 1e3 - level_mw) > 1e-3 * level_mw:
        raise ReportError(f"the table adds up to {table_w * 1e3:.4f} mW, sign-off's power_mw is {level_mw:.4f} mW")
    progress(f"Table adds up to {table_w * 1e3:.4f} mW against sign-off's {level_mw:.4f} mW")

    os.makedirs(args.out, exist_ok=True)
    out = lambda name: os.path.join(args.out, name)
    rst = [f"Power of {level} at the workload", "=" * len(f"Power of {level} at the workload"), "",
           f"Sign-off's power: {level_mw:.3f} mW (typical corner, the workload's activity)."
           + (f" Each of the {engine_count} engines counts with its own sign-off figure, {engine_mw:.3f} mW." if engine_count else ""),
           "The flops' clock pins are each register's internal power computed again by the timer with every "
           "other pin of the register at zero toggles and its annotated duty.", ""]

    # Write power by group and by unit
    by_group = split.groupby("group").power_w.sum().reindex(GROUPS).fillna(0.0)
    by_group = by_group[[group != "engines" or engine_count > 0 for group in by_group.index]]
    counts = instances.groupby("group").size()
    counts["flops' clock pins"] = counts.get("sequential", 0)
    group_rows = [(group, int(counts.get(group, 0)), mw(power), share(power * 1e3, level_mw)) for group, power in by_group.items()]
    group_rows.append(("total", len(instances), mw(by_group.sum()), share(by_group.sum() * 1e3, level_mw)))
    pd.DataFrame(group_rows, columns=["group", "instances", "power_mw", "share"]).to_csv(out("groups.csv"), index=False)
    rst.append(rst_table(("group", "instances", "mW", "share"), group_rows, "By group"))

    unit_order = [name for name, _ in UNITS[level]] + [rest, SHARED_CLOCK]
    matrix = split.pivot_table(index="unit", columns="group", values="power_w", aggfunc="sum", fill_value=0.0)
    matrix = matrix.reindex(index=[u for u in unit_order if u in matrix.index],
                            columns=[g for g in GROUPS if g in matrix.columns], fill_value=0.0)
    (matrix * 1e3).round(6).assign(total=matrix.sum(axis=1) * 1e3).to_csv(out("units.csv"))
    short = {"clock root and trunk buffers": "root/trunk", "clock gates": "gates", "clock leaf buffers": "leaf",
             "flops' clock pins": "flop CLK", "sequential": "seq", "combinational": "comb", "macros": "macros",
             "engines": "engines", "decap, fill, tie and antenna cells": "physical"}
    unit_rows = []
    for unit_name, row in matrix.iterrows():
        unit_rows.append([unit_name] + [mw(value) for value in row] + [mw(row.sum()), share(row.sum() * 1e3, level_mw)])
    unit_rows.append(["total"] + [mw(value) for value in matrix.sum()] + [mw(matrix.values.sum()), share(matrix.values.sum() * 1e3, level_mw)])
    rst.append(rst_table(["unit"] + [short[g] for g in matrix.columns] + ["mW", "share"], unit_rows, "By unit and group (mW)"))

    # Trace each register's clock pin back to a gate or a port
    progress("Tracing each register's clock")
    pin_net = {(i, p): n for i, p, n in zip(pins.instance, pins.pin, pins.net)}
    register_clocks = {i: c for i, p, c in zip(clock_pins.instance, clock_pins.pin, clock_pins.clocks)
                       if register_clock.get(i) == p}
    traces = {}
    for name, pin in register_clock.items():
        traces[name] = trace_clock(pin_net[(name, pin)], graph, kinds, cells, clock_inputs)

    # Read the memories' pins and the workload's clocks
    libraries = signoff_inputs(args.signoff)
    macro_libs = [path for path in libraries if os.path.basename(path).startswith("macro")]
    macro_cells = read_macro_liberty(macro_libs)
    volts = read_volts(libraries[0])
    clock_ports = sorted({c for value in clock_pins.clocks for c in value.split(",")})
    frequency = {}
    for clock in clock_ports:
        if clock not in activity:
            raise ReportError(f"no activity of the clock port {clock}")
        frequency[clock] = activity[clock][0] / 2
    macros = instances[(instances.group == "macros")]
    macro_pins = {}
    for name, cell in zip(macros.instance, macros.cell):
        if cell not in macro_cells:
            raise ReportError(f"no Liberty of {cell}")
        for clock_pin in functional_clocks(macro_cells[cell]):
            port = clock_pin.split("_")[0]
            for pin in ("MEN", "WEN", "REN"):
                if f"{port}_{pin}" not in macro_cells[cell]["pins"]:
                    raise ReportError(f"{cell} has no pin {port}_{pin}")
                macro_pins[f"{name}.{port}_{pin}"] = f"{name}.{clock_pin}"
            macro_pins[f"{name}.{clock_pin}"] = f"{name}.{clock_pin}"

    # Count each register group's loads in the waveform
    names = {name: group_name(name) for name in register_clock}
    keys = {group_key(name) for name in register_clock}
    progress(f"Reading the waveform {args.waveform}")
    reset = "core_rst_n"
    wave_clocks = set(clock_ports) | set(macro_pins.values())
    changes, cycles, macro_states, released, seen = count_loads(args.waveform, args.scope, keys, macro_pins, wave_clocks, reset)
    progress(f"Waveform: reset released at {released} ps, " + ", ".join(f"{cycles[c]} {c} cycles" for c in clock_ports))

    # Write the memories
    memory_rows = []
    for name, cell, total in zip(macros.instance, macros.cell, macros.total_w):
        for clock_pin in functional_clocks(macro_cells[cell]):
            port = clock_pin.split("_")[0]
            clock = f"{name}.{clock_pin}"
            domain = next((c for i, p, c in zip(clock_pins.instance, clock_pins.pin, clock_pins.clocks)
                           if i == name and p == clock_pin), "")
            reference = frequency.get(domain.split(",")[0], 0.0)
            duty = {}
            for pin in ("MEN", "WEN", "REN"):
                key = f"{name}.{port}_{pin}"
                if key not in activity:
                    raise ReportError(f"no activity of {key}")
                duty[pin] = activity[key][1]
            counts_at = collections.Counter()
            for (edge_clock, state), number in macro_states.items():
                if edge_clock != clock:
                    continue
                values = dict(state)
                on = {pin: values.get(f"{name}.{port}_{pin}") == "1" for pin in ("MEN", "WEN", "REN")}
                counts_at["edges"] += number
                counts_at["enabled"] += number * on["MEN"]
                counts_at["reads"] += number * (on["MEN"] and on["REN"])
                counts_at["writes"] += number * (on["MEN"] and on["WEN"])
            base = cycles.get(domain.split(",")[0], 0)
            clock_rate = activity.get(clock, (0.0, 0.0))[0] / 2 / reference if reference else 0.0
            data = [value[0] for key, value in activity.items() if key.startswith(f"{name}.{port}_DIN[")]
            data_rate = sum(data) / len(data) / reference if data and reference else float("nan")
            memory_rows.append((name, cell, port, domain, f"{clock_rate:.3f}", f"{duty['MEN']:.4f}", f"{duty['REN']:.4f}",
                                f"{duty['WEN']:.4f}",
                                f"{counts_at['enabled'] / base:.4f}" if base else "-",
                                f"{counts_at['reads'] / base:.4f}" if base else "-",
                                f"{counts_at['writes'] / base:.4f}" if base else "-", f"{data_rate:.4f}", mw(total)))
    memory_headers = ("instance", "cell", "port", "clock", "clock edges per cycle", "MEN duty", "REN duty", "WEN duty",
                      "enabled per cycle", "reads per cycle", "writes per cycle", "DIN toggles per bit and cycle",
                      "power mW")
    pd.DataFrame(memory_rows, columns=memory_headers).to_csv(out("memories.csv"), index=False)
    rst.append(rst_table(memory_headers, memory_rows, "Memories"))
    lines = ["Memory power by state", "-" * len("Memory power by state"), ""]
    for cell in sorted(set(macros.cell)):
        parts = []
        for clock_pin in functional_clocks(macro_cells[cell]):
            states = macro_cells[cell]["clocks"][clock_pin]
            text = ", ".join(f"{when} {rise:.2f}" for when, rise, fall in states if rise or fall)
            parts.append(f"{clock_pin} rise (pJ): {text}; other states 0")
        toggles = []
        for pin, states in macro_cells[cell]["inputs"].items():
            toggles.append(f"{pin} " + ", ".join(f"{when} {(rise + fall) / 2:.3f}" for when, rise, fall in states))
        lines.append(f"- {cell}: " + "; ".join(parts) + ". Each input toggle, mean of rise and fall (pJ): "
                     + "; ".join(toggles) + ".")
    rst.append("\n".join(lines) + "\n")

    # Write the register groups
    progress("Writing the register groups")
    register_table = instances[instances.kind == "register"].copy()
    register_table["group_name"] = register_table.instance.map(names)
    register_table["gate"] = [traces[n][1] if traces[n][0] == "gate" else "" for n in register_table.instance]
    register_table["source"] = [traces[n][0] for n in register_table.instance]
    register_table["clock"] = [register_clocks.get(n, "") for n in register_table.instance]
    toggles = []
    for name, clock in zip(register_table.instance, register_table.clock):
        reference = frequency.get(clock.split(",")[0]) if clock else None
        density = activity.get(f"{name}.Q", (None,))[0]
        toggles.append(density / reference if reference and density is not None else float("nan"))
    register_table["toggle_share"] = toggles
    gate_open = {}
    for gate in set(register_table.gate) - {""}:
        clock_in, clock_out = activity.get(f"{gate}.CLK"), activity.get(f"{gate}.GCLK")
        if not clock_in or not clock_out or not clock_in[0]:
            raise ReportError(f"no clock activity of the gate {gate}")
        gate_open[gate] = clock_out[0] / clock_in[0]
    register_table["gate_open"] = register_table.gate.map(gate_open)
    group_rows = []
    for group, members in register_table.groupby("group_name"):
        key = group_key(group)
        clock = members.clock.iloc[0].split(",")[0]
        gated = int((members.source == "gate").sum())
        gate_text = "all" if gated == len(members) else ("none" if gated == 0 else f"{gated} of {len(members)}")
        loads_share = changes.get(key, 0) / cycles[clock] if clock in cycles and cycles[clock] else float("nan")
        group_rows.append({
            "group": group, "unit": members.unit.iloc[0], "flops": len(members),
            "power_mw": members.total_w.sum() * 1e3, "clock_pin_mw": members.clock_pin_w.sum() * 1e3,
            "clock": clock, "clock_gate": gate_text,
            "gates": " ".join(sorted(set(g for g in members.gate if g)))[:200],
            "in_waveform": key in seen,
            "load_share": loads_share if key in seen else float("nan"), "mean_bit_toggle_share": members.toggle_share.mean(),
            "gate_open_share": members.gate_open.mean()})
    groups_table = pd.DataFrame(group_rows).sort_values("power_mw", ascending=False)
    groups_table.to_csv(out("registers.csv"), index=False)
    top = groups_table.head(20)
    rst.append(rst_table(("register group", "unit", "flops", "mW", "CLK pins mW", "clock gate", "gate open", "loads",
                          "bit toggles"),
                         [(r.group, r.unit, r.flops, f"{r.power_mw:.3f}", f"{r.clock_pin_mw:.3f}", r.clock_gate,
                           f"{100 * r.gate_open_share:.1f}%" if r.gate_open_share == r.gate_open_share else "-",
                           f"{100 * r.load_share:.2f}%" if r.load_share == r.load_share else "-",
                           f"{100 * r.mean_bit_toggle_share:.2f}%") for r in top.itertuples()],
                         "The 20 largest register groups"))
    rst.append("Loads: the share of the clock's cycles after reset in which at least one bit of the group changes in "
               "the RTL's workload run; a load of the value already held is not seen. Bit toggles: the mean over the "
               "group's flops of the Q pin's toggles per cycle in sign-off's activity. Gate open: the share of clock "
               "edges that pass the group's gate.\n")

    # Write the largest instances and nets of each group
    progress("Writing the largest instances and nets")
    order = {group: number for number, group in enumerate(GROUPS)}
    largest = instances[instances.group != "engines"].sort_values("total_w", ascending=False).groupby("group").head(10)
    largest = largest.sort_values(["group", "total_w"], key=lambda column: column.map(order) if column.name == "group" else -column)
    largest[["group", "instance", "cell", "unit", "internal_w", "switching_w", "leakage_w", "total_w"]].to_csv(
        out("largest_instances.csv"), index=False)
    net_caps = nets.set_index("net")
    net_rows = []
    fanout = {net: len(items) for net, items in loads.items()}
    for net, (instance, pin) in drivers.items():
        if instance == "" or net not in net_caps.index:
            continue
        cap = net_caps.loc[net]
        net_rows.append((net, instance, pin, cells[instance], fanout.get(net, 0), cap.pin_cap_pf * 1e3, cap.wire_cap_pf * 1e3,
                         cap.total_cap_pf * 1e3))
    net_table = pd.DataFrame(net_rows, columns=["net", "driver", "driver_pin", "driver_cell", "loads", "pin_cap_ff",
                                                "wire_cap_ff", "total_cap_ff"])
    driver_pins = pins[pins.direction != "input"].set_index(["instance", "pin"])
    keyed = driver_pins.loc[list(zip(net_table.driver, net_table.driver_pin))]
    net_table["slew_ns"] = pd.to_numeric(keyed.slew_ns.values, errors="coerce")
    net_table["toggles_per_s"] = keyed.density.values
    net_table["switching_mw"] = 0.5 * net_table.total_cap_ff * 1e-15 * volts ** 2 * net_table.toggles_per_s * 1e3
    group_by_instance = dict(zip(instances.instance, instances.group))
    net_table["group"] = net_table.driver.map(group_by_instance)
    switching_instances = instances.switching_w.sum() * 1e3
    switching_nets = net_table.switching_mw.sum()
    unowned = net_table.switching_mw[net_table.group == "engines"].sum()
    progress(f"Nets' switching power {switching_nets:.3f} mW against the instances' {switching_instances:.3f} mW; "
             f"{unowned:.3f} mW of it on nets that the engines drive, which no instance of this level counts")
    if abs(switching_nets - switching_instances) > 0.02 * switching_instances:
        raise ReportError(f"nets' switching power {switching_nets:.3f} mW, instances' {switching_instances:.3f} mW")
    hungry = net_table.sort_values("switching_mw", ascending=False).groupby("group").head(10)
    hungry = hungry.sort_values(["group", "switching_mw"], key=lambda column: column.map(order) if column.name == "group" else -column)
    hungry.to_csv(out("largest_nets.csv"), index=False)
    instance_rows = [(r.group, r.instance, r.cell, r.unit, mw(r.total_w)) for r in largest.itertuples()]
    rst.append(rst_table(("group", "instance", "cell", "unit", "mW"), instance_rows, "The ten largest instances of each group"))
    net_rows = [(r.group, r.net, f"{r.driver_cell}", r.loads, f"{r.pin_cap_ff:.1f}+{r.wire_cap_ff:.1f}",
                 f"{r.slew_ns:.3f}", f"{r.toggles_per_s / frequency.get('core_clk', 1):.3f}", f"{r.switching_mw:.4f}")
                for r in hungry.itertuples()]
    rst.append(rst_table(("group", "net", "driver", "loads", "pin+wire fF", "slew ns", "toggles per core cycle", "mW"),
                         net_rows, "The ten most power-hungry nets of each group"))
    rst.append("Switching power is half the net's capacitance times the square of the supply times its toggles per "
               "second. " + (f"The nets that the engines drive switch {unowned:.3f} mW, which neither sign-off "
                             f"figure counts: the engines' Liberty view draws no power, and each engine's own run "
                             f"loads its outputs with its port loads.\n" if engine_count else "\n"))

    # Write the causes in the order of their figures
    regs = groups_table
    ungated = register_table[register_table.source != "gate"]
    ungated_groups = regs[regs.clock_gate == "none"]
    weights = ungated_groups.flops * (1 - ungated_groups.load_share.fillna(0))
    hold = 100 * weights.sum() / ungated_groups.flops.sum() if len(ungated_groups) else 0.0
    idle = ungated_groups[ungated_groups.load_share < 0.1]
    gated = register_table[register_table.source == "gate"]
    open_gated = gated[gated.gate_open > 0.5]
    causes = [
        (ungated.clock_pin_w.sum(), f"clock pins of the {len(ungated)} flops without a clock gate, which hold their "
                                    f"value in {hold:.1f}% of cycles (flop-weighted); {len(idle)} groups of "
                                    f"{int(idle.flops.sum())} flops load in under 10% of cycles and draw "
                                    f"{idle.clock_pin_mw.sum():.3f} mW of it, the largest "
                                    + ", ".join(f"{r.group} ({r.flops} flops, loads {100 * r.load_share:.1f}%, "
                                                f"{r.clock_pin_mw:.3f} mW)" for r in idle.head(3).itertuples())),
        (gated.clock_pin_w.sum(), f"clock pins of the {len(gated)} flops behind a clock gate; "
                                  f"{len(open_gated)} of them are behind gates open in more than half of the cycles "
                                  f"and draw {open_gated.clock_pin_w.sum() * 1e3:.3f} mW of it"),
        (by_group.get("clock leaf buffers", 0.0), "clock leaf buffers"),
        (by_group.get("clock root and trunk buffers", 0.0), "clock root and trunk buffers"),
        (by_group.get("clock gates", 0.0), "clock gates"),
        (by_group.get("sequential", 0.0), "the flops' data, output and leakage power"),
        (by_group.get("combinational", 0.0), "combinational logic"),
        (by_group.get("macros", 0.0), "memory macros"),
        (by_group.get("decap, fill, tie and antenna cells", 0.0), "leakage of decap, fill, tie and antenna cells"),
    ]
    if engine_count:
        causes.append((by_group.get("engines", 0.0), f"the {engine_count} engines, {engine_mw:.3f} mW each"))
    causes = sorted((cause for cause in causes if cause[0] > 0), key=lambda item: -item[0])
    lines = ["Causes", "------", ""] + [f"- {text}: {mw(power)} mW ({share(power * 1e3, level_mw)})" for power, text in causes]
    rst.append("\n".join(lines) + "\n")
    pd.DataFrame([(text, power * 1e3) for power, text in causes], columns=["cause", "power_mw"]).to_csv(out("causes.csv"), index=False)

    open(out("power.rst"), "w").write("\n".join(rst))
    progress(f"Wrote {args.out}/power.rst and its CSV files in {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
