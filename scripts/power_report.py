import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
HOLD_NAME = re.compile(r"^hold\d+$")

# names that clock_tree_synthesis and flow/scripts/clock_balance.tcl give to the cells of both trees
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload\d|delaybuf_|clock_trim_\d|axi_clk_pad_\d)|_clock_(tap|delay_\d+)$")
SCAN_NAME = re.compile(r"^scan_(en|in)_buffer_")
UNIT_NAME = re.compile(r"^((?:g_\w+\[\d+\]\.)?u_\w+?)\.")

UNITS = {
    "g_plane[*].u_plane_rx": "plane receivers",
    "g_plane[*].u_sram": "memories",
    "g_plane[*].u_plane_rd": "plane read stages",
    "u_deskew_ctl": "deskew control",
    "u_locator": "locator",
    "g_column[*].u_column": "columns",
    "u_egress": "egress",
    "u_csr": "register interface",
    "u_core_rst_sync": "reset synchronizers",
    "u_axi_rst_sync": "reset synchronizers",
}
PORT_UNITS = ((re.compile(r"^pl\d+_"), "plane receivers"), (re.compile(r"^eg_"), "egress"),
              (re.compile(r"^s_axi_"), "register interface"), (re.compile(r"^scan_"), "scan"))
SEVERAL = "logic reaching several units"
NO_UNIT = "logic reaching no unit"
PHYSICAL_UNIT = "fill, taps and decap"

CLASSES = ("memory clock pins", "memory access and leakage", "memories, from their Liberty",
           "memories, assumed", "registers", "clock-tree buffers and inverters", "other logic",
           "hold buffers", "clock gates", "fill, taps and decap")

# the timer's figure for a memory must be rebuilt from its pins to within this share before it is split
SPLIT_TOLERANCE = 1e-3
ROUNDING_MW = 0.005
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class Unreadable(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    return path.read_text()


def unparsed(path, number, line):
    return Unreadable(f"{path} line {number} unparsed: {line.rstrip()[:120]!r}")


def read_report(path):
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
        check = report["checks"]["power"]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path} holds no power check ({error})")
    if check.get("status") != "pass":
        raise Unreadable(f"{path}: the power check did not pass ({check.get('status')})")
    wanted = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
    if any(not isinstance(figures.get(name), (int, float)) for name in wanted):
        raise Unreadable(f"{path} lacks one of the figures {', '.join(wanted)}")
    total = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    found = re.match(r"[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", total[0]) if total else None
    if not found:
        raise Unreadable(f"{path}: the power check's total item names no run, mode and corner")
    return figures, dict(zip(("workload", "mode", "corner"), found.groups())), report.get("inputs", {})


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines:
        raise Unreadable(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Unreadable(f"{path} has no column {', '.join(missing)}")
    index = [header.index(column) for column in COLUMNS]
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            name, cell, *numbers = (fields[position] for position in index)
            internal, switching, leakage, total = map(float, numbers)
        except ValueError:
            raise unparsed(path, number, line)
        parts = (internal, switching, leakage)
        if not name or not cell or not all(math.isfinite(part) and part >= 0 for part in parts) \
                or not math.isclose(sum(parts), total, rel_tol=1e-6, abs_tol=1e-18):
            raise unparsed(path, number, line)
        if name in instances:
            raise Unreadable(f"{path} line {number}: {name} is listed twice")
        instances[name] = (cell, parts)
    if not instances:
        raise Unreadable(f"{path} lists no instance")
    return instances


def macro_budgets(config):
    # [power] macro_mw may sit in the configuration or in any file that it includes
    budgets = {}
    pending = [config]
    while pending:
        path = pending.pop()
        try:
            table = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            raise Unreadable(f"{path} is not TOML ({error})")
        included = table.get("include", [])
        pending += [Path(name) for name in ([included] if isinstance(included, str) else included)]
        budgets |= table.get("power", {}).get("macro_mw", {})
    return budgets


# connections of every net, as (instance or None for a port, pin, direction), and each instance's cell
def read_spef(path):
    names = {}
    nets = {}
    cells = {}
    section = None
    net = None
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise unparsed(path, number, line)
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = []
                section = None
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if section == "map":
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2 or not re.fullmatch(r"\*\d+", fields[0]):
                    section = None
                else:
                    names[fields[0]] = fields[1]
                    continue
            if section == "conn":
                fields = line.split()
                if line.startswith("*I "):
                    pin = re.fullmatch(r"(\S+):(\S+)", fields[1]) if len(fields) >= 3 else None
                    cell = fields[fields.index("*D") + 1] if "*D" in fields[:-1] else None
                    if not pin or fields[2] not in ("I", "O", "B") or not cell:
                        raise unparsed(path, number, line)
                    instance = names.get(pin[1], pin[1]).replace("\\", "")
                    nets[net].append((instance, pin[2], fields[2]))
                    cells[instance] = cell
                elif line.startswith("*P "):
                    if len(fields) < 3 or fields[2] not in ("I", "O", "B"):
                        raise unparsed(path, number, line)
                    nets[net].append((None, names.get(fields[1], fields[1]).replace("\\", ""), fields[2]))
                elif line.startswith(("*CAP", "*RES", "*END")):
                    section = None
                elif fields:
                    raise unparsed(path, number, line)
    if not nets:
        raise Unreadable(f"{path} holds no net")
    return nets, cells


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = re.fullmatch(rf'set "::so::activity\((.+)\)" \{{({NUMBER}) {NUMBER}\}}', line)
        if not found:
            raise unparsed(path, number, line)
        activity[found[1].replace("\\", "")] = float(found[2])
    if not activity:
        raise Unreadable(f"{path} sets no activity")
    return activity


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


# the file as nested (kind, arguments, attributes, groups)
def liberty_groups(path):
    text = read_text(path)
    tokens = []
    position = 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            raise Unreadable(f"{path} offset {position} unparsed: {text[position:position + 60]!r}")
        position = found.end()
        if found.lastindex:
            tokens.append(found[found.lastindex].strip('"') if found.lastindex == 1 else found[found.lastindex])

    def group(at, kind, arguments):
        attributes, groups = defaultdict(list), []
        while at < len(tokens) and tokens[at] != "}":
            name = tokens[at]
            if tokens[at + 1:at + 2] == [":"]:
                end = tokens.index(";", at)
                attributes[name].append(" ".join(tokens[at + 2:end]))
                at = end + 1
            elif tokens[at + 1:at + 2] == ["("]:
                end = tokens.index(")", at)
                values = [token for token in tokens[at + 2:end] if token != ","]
                if tokens[end + 1:end + 2] == ["{"]:
                    at, child = group(end + 2, name, values)
                    groups.append(child)
                else:
                    attributes[name].append(values)
                    at = end + 1 + (tokens[end + 1:end + 2] == [";"])
            else:
                raise Unreadable(f"{path}: unexpected {name!r} in {kind} {' '.join(arguments)}")
        return at + 1, (kind, arguments, attributes, groups)

    try:
        return group(0, "file", [])[1]
    except (ValueError, IndexError):
        raise Unreadable(f"{path} ends inside a group")


def condition(text):
    text = text.replace(" ", "")
    while text.startswith("(") and text.endswith(")"):
        text = text[1:-1]
    return text


# energy a transition from the pin's internal_power, None where it depends on slew or state
def pin_energy(pin):
    powers = [child for child in pin[3] if child[0] == "internal_power"]
    if not powers:
        return 0.0
    if any(power[2].get("related_pin") for power in powers):
        return None

    # A pair of groups under a condition and its negation, with equal energy, is as one group without it.
    conditions = [condition(power[2]["when"][0]) if power[2].get("when") else None for power in powers]
    if len(powers) == 2 and None not in conditions:
        first, second = conditions
        if second not in (f"!{first}", f"!({first})") and first not in (f"!{second}", f"!({second})"):
            return None
    elif len(powers) > 1 or conditions != [None]:
        return None

    energies = set()
    for power in powers:
        parts = []
        for table in power[3]:
            try:
                values = [float(value) for entry in table[2].get("values", [])
                          for text in entry for value in text.split(",")]
            except ValueError:
                return None
            if table[0] not in ("rise_power", "fall_power") or not values or len(set(values)) > 1:
                return None
            parts.append(values[0])
        if not parts:
            return None
        energies.add(sum(parts) / len(parts))
    return energies.pop() if len(energies) == 1 else None


# each cell's clock pins, other pins and buses, with their energy a transition in joules
def memory_pins(path):
    library = liberty_groups(path)[3][0]
    capacitance = library[2].get("capacitive_load_unit", [[None, None]])[0]
    volts = re.fullmatch(r"1(m?)V", library[2].get("voltage_unit", [""])[0])
    farads = {"ff": 1e-15, "pf": 1e-12}.get(capacitance[1].lower() if capacitance[1] else None)
    if not volts or not farads or capacitance[0] != "1":
        raise Unreadable(f"{path}: no energy unit from capacitive_load_unit and voltage_unit")
    joules = farads * (1e-3 if volts[1] else 1.0) ** 2
    cells = {}
    for cell in library[3]:
        if cell[0] != "cell":
            continue
        clocks, others, buses = {}, {}, {}
        for pin in cell[3]:
            if pin[0] == "pin":
                energy = pin_energy(pin)
                scaled = None if energy is None else energy * joules
                (clocks if pin[2].get("clock") == ["true"] else others)[pin[1][0]] = scaled
            elif pin[0] == "bus":
                energy = pin_energy(pin)
                buses[pin[1][0]] = None if energy is None else energy * joules
        cells[cell[1][0]] = (clocks, others, buses)
    return cells


# Each memory's internal power is split only where its pins' energies and activities give the timer's own figure.
# The timer counts the scalar pins alone, so the bus pins' Liberty energy is returned beside the shares.
def split_memories(memories, instances, pins, activity):
    bits = defaultdict(float)
    for key, density in activity.items():
        found = re.fullmatch(r"(.+)\[\d+\]", key)
        if found:
            bits[found[1]] += density
    shares = {}
    left_out = 0.0
    for name in memories:
        cell, (internal, switching, leakage) = instances[name]
        clocks, others, buses = pins[cell]
        if None in clocks.values() or None in others.values():
            return None, f"{cell}'s pin energies depend on slew or state"
        try:
            clock = sum(energy * activity[f"{name}.{pin}"] for pin, energy in clocks.items())
            rest = sum(energy * activity[f"{name}.{pin}"] for pin, energy in others.items() if energy)
        except KeyError as error:
            return None, f"the activity file has no entry for {error}"
        if not math.isclose(clock + rest, internal, rel_tol=SPLIT_TOLERANCE):
            return None, (f"{name}: its clock pins ({clock * 1e3:.3f} mW) and other pins ({rest * 1e3:.3f} mW) "
                          f"do not give the timer's {internal * 1e3:.3f} mW")
        shares[name] = clock
        for bus, energy in buses.items():
            left_out = None if left_out is None or energy is None else left_out + energy * bits[f"{name}.{bus}"]
    return shares, left_out


# nets of both trees, from the clock ports through buffers, inverters and clock gates, and the cells on them
def clock_network(nets, cells):
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin, direction in connections:
            if instance is None:
                continue
            if direction == "O":
                outputs[instance].append(net)
            else:
                loads[net].append((instance, pin))
    ports = {pin: net for net, connections in nets.items()
             for instance, pin, direction in connections if instance is None}
    if "clk" not in ports or "axi_clk" not in ports:
        raise Unreadable("the parasitics connect no net to the ports clk and axi_clk")
    clock_nets, on_clock = set(), set()
    pending = [ports["clk"], ports["axi_clk"]]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in loads[net]:
            cell = cells[instance]
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                on_clock.add(instance)
                pending += outputs[instance]
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                pending += outputs[instance]
    return clock_nets, on_clock, loads, outputs, ports


def unit_of_name(name):
    found = UNIT_NAME.match(name)
    if SCAN_NAME.match(name):
        return "scan"
    if not found:
        return None
    key = re.sub(r"\[\d+\]", "[*]", found[1])
    return UNITS.get(key, key)


# A cell without a unit in its name takes the units of the named cells, nets and ports that its outputs reach
# through other such cells.
def units_by_reach(names, loads, outputs, ports):
    port_of = {net: pin for pin, net in ports.items()}
    reached = {}

    def targets_of_net(net):
        own = unit_of_name(net)
        if own:
            return {own}, []
        found = set()
        if net in port_of:
            found |= {unit for pattern, unit in PORT_UNITS if pattern.match(port_of[net])}
        return found, [instance for instance, pin in loads[net]]

    for start in names:
        if start in reached:
            continue
        stack = [(start, None)]
        while stack:
            instance, state = stack[-1]
            if state is None:
                reached[instance] = None
                own = unit_of_name(instance)
                if own:
                    reached[instance] = frozenset([own])
                    stack.pop()
                    continue
                found, next_cells = set(), []
                for net in outputs[instance]:
                    units, cells = targets_of_net(net)
                    found |= units
                    next_cells += cells
                stack[-1] = (instance, (found, next_cells))
                stack += [(cell, None) for cell in next_cells if cell not in reached]
                continue
            found, next_cells = state
            for cell in next_cells:
                found |= reached.get(cell) or set()
            reached[instance] = frozenset(found)
            stack.pop()
    return reached


def classify(instances, memories, pins, nets, cells):
    for name, (cell, parts) in instances.items():
        if name not in cells and not PHYSICAL.match(cell) and any(parts):
            raise Unreadable(f"{name} ({cell}) draws power but has no connection in the parasitics")
    for name, cell in cells.items():
        if name not in instances:
            raise Unreadable(f"the parasitics connect {name}, which instances.tsv does not list")
        if cell != instances[name][0]:
            raise Unreadable(f"{name} is a {cell} in the parasitics and a {instances[name][0]} in instances.tsv")
    clock_nets, on_clock, loads, outputs, ports = clock_network(nets, cells)

    # every clock pin of a register, clock gate or memory must lie on the traced network
    pins_of = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin, direction in connections:
            if instance is not None:
                pins_of[instance][pin] = net
    for name, cell in cells.items():
        clock_pins = ["CLK"] if REGISTER.match(cell) or CLOCK_GATE.match(cell) else \
            list(pins[cell][0]) if name in memories else []
        off = [pin for pin in clock_pins if pins_of[name].get(pin) not in clock_nets]
        if off:
            raise Unreadable(f"{name}/{off[0]} is not on the clock network traced from clk and axi_clk")

    classes = {}
    disagree = {"on a clock net without a clock-tree name": [],
                "named as a clock-tree cell but not on a clock net": []}
    for name, (cell, parts) in instances.items():
        named_clock = bool(CLOCK_NAME.search(name)) and bool(BUFFER.match(cell) or INVERTER.match(cell))
        if name in memories:
            classes[name] = "memories, from their Liberty"
        elif PHYSICAL.match(cell):
            classes[name] = "fill, taps and decap"
        elif CLOCK_GATE.match(cell):
            classes[name] = "clock gates"
        elif REGISTER.match(cell):
            classes[name] = "registers"
        elif named_clock and name in on_clock:
            classes[name] = "clock-tree buffers and inverters"
        elif HOLD_NAME.match(name) and BUFFER.match(cell):
            classes[name] = "hold buffers"
        else:
            classes[name] = "other logic"
        if name in on_clock and not named_clock:
            disagree["on a clock net without a clock-tree name"].append(name)
        if named_clock and name not in on_clock:
            disagree["named as a clock-tree cell but not on a clock net"].append(name)

    reached = units_by_reach([name for name in cells], loads, outputs, ports)
    units = {}
    for name in instances:
        if classes[name] == "fill, taps and decap":
            units[name] = PHYSICAL_UNIT
        elif classes[name] == "clock-tree buffers and inverters":
            units[name] = "clock tree"
        else:
            found = reached.get(name) or frozenset()
            units[name] = next(iter(found)) if len(found) == 1 else SEVERAL if found else NO_UNIT
    return classes, units, disagree


def table(title, rows, total_label, total_parts):
    lines = [title, f"  {'':42} {'instances':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"]
    for label, count, parts, total in rows:
        shown = [f"{part * 1e3:9.2f}" if part is not None else f"{'':9}" for part in parts]
        lines.append(f"  {label:42} {count:>9,} {' '.join(shown)} {total * 1e3:9.2f}")
    lines.append(f"  {total_label:42} {'':9} {' '.join(f'{part * 1e3:9.2f}' for part in total_parts[:3])} "
                 f"{total_parts[3] * 1e3:9.2f}")
    return lines


def main():
    if len(sys.argv) != 4:
        print("usage: power_report.py RUN CONFIG OUTPUT", file=sys.stderr)
        sys.exit(2)
    run, config, output = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    figures, power_run, inputs = read_report(run / "report.json")
    instances = read_instances(run / "power" / "instances.tsv")
    budgets = macro_budgets(config)
    nets, cells = read_spef(run / "parasitics" / f"{power_run['corner']}.spef")
    activity = read_activity(run / "activity" / "activity.tcl")

    memories = sorted(name for name, (cell, parts) in instances.items() if cell in budgets)
    if not memories:
        raise Unreadable(f"no instance of {', '.join(budgets) or 'a macro'} named in {config} [power] macro_mw")
    pins = {}
    for path in sorted((run / "power").glob("macro*.lib")):
        pins |= memory_pins(path)
    missing = sorted({instances[name][0] for name in memories} - pins.keys())
    if missing:
        raise Unreadable(f"{run / 'power'} holds no Liberty of {', '.join(missing)}")
    classes, units, disagree = classify(instances, set(memories), pins, nets, cells)
    shares, split_note = split_memories(memories, instances, pins, activity)

    # classes, with each memory's assumed power added as its own row
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, parts) in instances.items():
        label = classes[name]
        if shares is not None and label == "memories, from their Liberty":
            clock = shares[name]
            for target, values in (("memory clock pins", (clock, 0.0, 0.0)),
                                   ("memory access and leakage", (parts[0] - clock, parts[1], parts[2]))):
                sums[target][0] += 1
                for position, value in enumerate(values, 1):
                    sums[target][position] += value
            continue
        sums[label][0] += 1
        for position, value in enumerate(parts, 1):
            sums[label][position] += value
    assumed = sum(budgets[instances[name][0]] for name in memories) / 1e3

    kinds = [sum(parts[position] for cell, parts in instances.values()) for position in range(3)]
    total = sum(kinds) + assumed
    lines = [f"power breakdown of {run}",
             f"  workload {power_run['workload']}, mode {power_run['mode']}, corner {power_run['corner']}, "
             f"{figures.get('workload_ns', 0):.0f} ns simulated",
             f"  final.odb sha256 {inputs.get('build/flow/final.odb', 'not recorded')[:16]}, "
             f"power_mw {figures['power_mw']:.2f}", ""]

    rows = []
    for label in CLASSES:
        if label == "memories, assumed":
            per_memory = sorted({budgets[instances[name][0]] for name in memories})
            rows.append((f"memories, {'/'.join(f'{mw:g}' for mw in per_memory)} mW each as assumed", len(memories),
                         (None, None, None), assumed))
        elif label in sums:
            count, *parts = sums[label]
            rows.append((label, count, parts, sum(parts)))
    lines += table("by class (mW)", rows, "total", kinds + [total])
    if shares is None:
        lines.append(f"  memories are shown whole: {split_note}")
    elif split_note is None:
        lines.append("  the Liberty energy of the memories' bus pins depends on slew or state, and is not estimated")
    else:
        lines.append(f"  the timer counts no internal power on the memories' bus pins, where Liberty gives "
                     f"{split_note * 1e3:.2f} mW on this workload")
    for reason, names in disagree.items():
        if names:
            lines.append(f"  {len(names)} cells {reason}, classed as other logic: {', '.join(sorted(names)[:4])}")
    lines.append("")

    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, parts) in instances.items():
        by_unit[units[name]][0] += 1
        for position, value in enumerate(parts, 1):
            by_unit[units[name]][position] += value
    ordered = sorted((unit for unit in by_unit if unit not in (SEVERAL, NO_UNIT, PHYSICAL_UNIT)),
                     key=lambda unit: -sum(by_unit[unit][1:]))
    ordered += [unit for unit in (SEVERAL, NO_UNIT, PHYSICAL_UNIT) if unit in by_unit]
    rows = [(unit, by_unit[unit][0], by_unit[unit][1:], sum(by_unit[unit][1:])) for unit in ordered]
    rows.append(("memories, assumed", len(memories), (None, None, None), assumed))
    lines += table("by unit (mW)", rows, "total", kinds + [total])
    lines.append("")

    lines.append("by kind (mW)")
    for label, value in zip(("internal", "switching", "leakage"), kinds):
        lines.append(f"  {label:42} {value * 1e3:9.2f}")
    lines.append(f"  {'memories, as assumed':42} {assumed * 1e3:9.2f}")
    lines.append(f"  {'total':42} {total * 1e3:9.2f}")

    # the sums must give the run's own figures
    failed = []
    for label, value, figure in (("internal", kinds[0], "internal_power_mw"),
                                 ("switching", kinds[1], "switching_power_mw"),
                                 ("leakage", kinds[2], "leakage_power_mw"), ("total", total, "power_mw")):
        if abs(value * 1e3 - figures[figure]) > ROUNDING_MW:
            failed.append(f"{label} {value * 1e3:.3f} mW against {figure} {figures[figure]:.3f}")
    for label, groups in (("classes", sums), ("units", by_unit)):
        summed = sum(sum(values[1:]) for values in groups.values()) + assumed
        if abs(summed * 1e3 - figures["power_mw"]) > ROUNDING_MW:
            failed.append(f"the {label} sum to {summed * 1e3:.3f} mW against power_mw {figures['power_mw']:.3f}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if failed:
        print(f"power_report: FAIL, {'; '.join(failed)}")
        sys.exit(1)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"power_report: classes and units sum to power_mw {figures['power_mw']:.2f} mW; written to {output}")


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print(f"power_report: {error}")
        sys.exit(1)
