import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_report import UNITS, UNIT_NAME, Unreadable, read_text, unparsed

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
TIE_HIGH = re.compile(r"^TIEHI")
CLOCK_PORTS = ("clk", "axi_clk")
BENCH_SCOPE = "frx_tb.dut"

# Yosys names each flop after its output wire and its generic cell, which tells whether the register
# loaded on an enable ($_DFFE_, $_SDFFE_, $_SDFFCE_) before any clock gate took the enable over.
FLOP_NAME = re.compile(r"^(?P<register>.*?)\$_(?P<kind>[A-Z]+)_[PN01]+_$")
ENABLE_KINDS = ("DFFE", "SDFFE", "SDFFCE")
INDEX = re.compile(r"\[(\d+)\]$")

# netlist lines as Yosys writes them
NET = r"(?:\\\S+ ?|[\w$.]+)(?: ?\[\d+\])?"
CONNECTION = r"(?:" + NET + r"|\d+'[hb][0-9a-fA-Fxz]+)"
NETLIST_LINES = {
    "blank": re.compile(r"^\s*$"),
    "comment": re.compile(r"^\s*/\*.*\*/\s*$"),
    "attribute": re.compile(r"^\s*\(\*.*\*\)\s*$"),
    "module": re.compile(r"^module (\w+)\(.*$"),
    "ports": re.compile(r"^, .*$"),
    "declaration": re.compile(r"^\s+(input|output|inout|wire)( \[\d+:\d+\])? (\\\S+|[\w$]+) ?;$"),
    "instance": re.compile(r"^\s+(\w+) (\\\S+|[\w$]+) +\($"),
    "pin": re.compile(r"^\s+\.(\w+)\((" + NET + r"|\d+'[hb][0-9a-fA-Fxz]+|)\s?\),?$"),
    "bus": re.compile(r"^\s+\.(\w+)\(\{ " + CONNECTION + r"(?: ?, " + CONNECTION + r")* ?\}\),?$"),
    "close": re.compile(r"^\s+\);$"),
    "assign": re.compile(r"^\s+assign (" + NET + r") = (" + NET + r"|\d+'[hb][0-9a-fA-Fxz]+);$"),
    "end": re.compile(r"^endmodule$"),
}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, index = text[1:].partition(" ")
        return name + index
    return text.replace(" ", "")


def read_netlist(path):
    cells = {}
    drivers = {}
    aliases = {}
    current = None
    modules = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        for kind, pattern in NETLIST_LINES.items():
            found = pattern.match(line)
            if found:
                break
        else:
            raise unparsed(path, number, line)
        if kind == "module":
            modules += 1
            if modules > 1:
                raise Unreadable(f"{path} line {number}: a second module {found[1]}; a flat netlist is expected")
        elif kind == "instance":
            current = net_name(found[2])
            cells[current] = (found[1], {})
        elif kind == "pin":
            if current is None:
                raise unparsed(path, number, line)
            cells[current][1][found[1]] = net_name(found[2]) if found[2] else None
        elif kind == "close":
            current = None
        elif kind == "assign":
            aliases[net_name(found[1])] = net_name(found[2])
    if not cells:
        raise Unreadable(f"{path} holds no cell")
    for name, (cell, pins) in cells.items():
        if TIE_HIGH.match(cell) and pins.get("H"):
            aliases[pins["H"]] = "1'h1"
            continue
        if REGISTER.match(cell) or CLOCK_BUFFER.match(cell):
            outputs = [pin for pin in ("Q", "QN", "Y") if pin in pins]
        elif CLOCK_GATE.match(cell):
            outputs = ["GCLK"]
        else:
            continue
        for pin in outputs:
            if pins.get(pin):
                drivers[pins[pin]] = name
    return cells, drivers, aliases


# Each flop's clock pin is followed back through buffers and clock gates to a clock port. A gate whose
# enable is a constant one gates nothing, since the floorplan removes it.
def clock_path(name, cells, drivers, aliases):
    net = cells[name][1].get("CLK")
    gates = []
    for _ in range(64):
        if net is None:
            raise Unreadable(f"flop {name} has an unconnected clock pin")
        while net in aliases:
            net = aliases[net]
        if net in CLOCK_PORTS:
            return net, gates
        driver = drivers.get(net)
        if driver is None:
            raise Unreadable(f"clock net {net} of flop {name} reaches neither a clock port nor a gate or buffer")
        cell, pins = cells[driver]
        if CLOCK_GATE.match(cell):
            if aliases.get(pins.get("ENA"), pins.get("ENA")) not in ("1'h1", "1'b1"):
                gates.append(driver)
            net = pins.get("CLK")
        else:
            net = pins.get("A")
    raise Unreadable(f"clock path of flop {name} is longer than 64 cells")


def unit_of(name):
    found = UNIT_NAME.match(name)
    if not found:
        return "reset synchronizers and top level"
    key = re.sub(r"\[\d+\]", "[*]", found[1])
    return UNITS.get(key, key)


def read_flops(path):
    cells, drivers, aliases = read_netlist(path)
    flops = {}
    for name, (cell, pins) in cells.items():
        if not REGISTER.match(cell):
            continue
        found = FLOP_NAME.match(name)
        if not found:
            raise Unreadable(f"{path}: flop {name} has no generic cell in its name")
        clock, gates = clock_path(name, cells, drivers, aliases)
        kind = "gate in RTL" if gates and all(gate.endswith(".u_cell") for gate in gates) else \
            "gate by synthesis" if gates else "no gate"
        flops[name] = {"register": found["register"], "enable": found["kind"] in ENABLE_KINDS,
                       "clock": clock, "gate": kind, "unit": unit_of(name)}
    if not flops:
        raise Unreadable(f"{path} holds no flop")
    gates = [pins.get("ENA") for cell, pins in cells.values() if CLOCK_GATE.match(cell)]
    tied = sum(1 for enable in gates if aliases.get(enable, enable) in ("1'h1", "1'b1"))
    return flops, len(gates), tied


# value change dump of the bench's workload run
def vcd_bits(value, width):
    if len(value) < width:
        value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
    return value[-width:]


def read_activity(path, wanted):
    text_lines = iter(read_text(path).splitlines())
    scopes = []
    variables = {}
    codes = defaultdict(list)
    number = 0
    for line in text_lines:
        number += 1
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope" and len(words) == 4 and words[3] == "$end":
            scopes.append(words[2])
        elif words[0] == "$upscope" and words[1:] == ["$end"]:
            scopes.pop()
        elif words[0] == "$var" and words[-1] == "$end" and len(words) in (6, 7):
            width = int(words[2])
            full = ".".join(scopes + [words[4]])
            high, low = width - 1, 0
            if len(words) == 7:
                bounds = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", words[5])
                if not bounds:
                    raise unparsed(path, number, line)
                high = int(bounds[1])
                low = int(bounds[2]) if bounds[2] is not None else high
            variables[full] = (words[3], width, high, low)
        elif words[0] in ("$date", "$version", "$timescale", "$comment"):
            while words[-1] != "$end":
                number += 1
                words = next(text_lines).split() or ["$"]
        elif words[0] == "$enddefinitions":
            break
        else:
            raise unparsed(path, number, line)
    else:
        raise Unreadable(f"{path} has no $enddefinitions")

    clock_codes = {}
    for port in CLOCK_PORTS:
        full = f"{BENCH_SCOPE}.{port}"
        if full not in variables:
            raise Unreadable(f"{path} does not hold {full}")
        clock_codes[variables[full][0]] = port

    # each wanted bit becomes a position in its variable's value string
    bits = {}
    for name, (variable, index) in wanted.items():
        full = f"{BENCH_SCOPE}.{variable}"
        if full not in variables:
            continue
        code, width, high, low = variables[full]
        if index is None:
            index = low
        position = high - index if high >= low else index - high
        if 0 <= position < width:
            codes[code].append((position, name))
            bits[name] = 0
    widths = {code: width for code, width, high, low in variables.values()}

    edges = dict.fromkeys(CLOCK_PORTS, 0)
    last = {}
    for line in text_lines:
        number += 1
        if not line:
            continue
        head = line[0]
        if head in "01xzXZ":
            code, value = line[1:], head
        elif head in "bB":
            value, _, code = line[1:].partition(" ")
            if not value or value.strip("01xzXZ"):
                raise unparsed(path, number, line)
        elif head == "#" and line[1:].isdigit():
            continue
        elif head in "rR":
            continue
        elif line.startswith("$"):
            if line.split()[0] in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff"):
                continue
            raise unparsed(path, number, line)
        else:
            raise unparsed(path, number, line)
        if code in clock_codes:
            if value == "1" and last.get(code) == "0":
                edges[clock_codes[code]] += 1
            last[code] = value
            continue
        if code not in codes:
            if code not in widths:
                raise unparsed(path, number, line)
            continue
        value = vcd_bits(value, widths[code])
        before = last.get(code)
        last[code] = value
        if before is None:
            continue
        for position, name in codes[code]:
            if value[position] != before[position] and value[position] in "01" and before[position] in "01":
                bits[name] += 1
    if not all(edges.values()):
        raise Unreadable(f"{path}: no rising edge of {', '.join(port for port in edges if not edges[port])}")
    return bits, edges


# Synthesis packs these ten-entry arrays into five words of two entries, so the netlist's word w, bit i is
# the RTL's entry 2w + i / width, bit i % width.
PACKED = {"u_deskew_ctl.order_a": 7, "u_deskew_ctl.lead_a": 6}
PACKED_NAME = re.compile(r"^(?P<array>.*)\[(?P<word>\d+)\]\[(?P<bit>\d+)\]$")


def wanted_bits(flops):
    wanted = {}
    for name, flop in flops.items():
        register = flop["register"]
        packed = PACKED_NAME.match(register)
        if packed and packed["array"] in PACKED:
            width = PACKED[packed["array"]]
            word, bit = int(packed["word"]), int(packed["bit"])
            register = f"{packed['array']}[{2 * word + bit // width}][{bit % width}]"
        index = INDEX.search(register)
        if index:
            wanted[name] = (register[:index.start()], int(index[1]))
        else:
            wanted[name] = (register, None)
    return wanted


def percent(part, whole):
    return f"{100.0 * part / whole:5.1f}" if whole else "    -"


def summary(title, label, groups):
    lines = [title, f"  {label:46} {'flops':>6} {'RTL gate':>9} {'synthesis':>9} {'gated %':>8} {'enable':>7} "
                    f"{'change %':>9} {'ungated':>8} {'change %':>9} {'idle':>8}"]
    for key, members in groups:
        flops = len(members)
        by_rtl = sum(1 for flop in members if flop["gate"] == "gate in RTL")
        by_synthesis = sum(1 for flop in members if flop["gate"] == "gate by synthesis")
        enable = sum(1 for flop in members if flop["enable"])
        changes = [flop["rate"] for flop in members if flop["rate"] is not None]
        free = [flop for flop in members if flop["gate"] == "no gate"]
        free_changes = [flop["rate"] for flop in free if flop["rate"] is not None]
        idle = sum(1.0 - rate for rate in free_changes)
        mean = f"{100.0 * sum(changes) / len(changes):9.1f}" if changes else f"{'-':>9}"
        free_mean = f"{100.0 * sum(free_changes) / len(free_changes):9.1f}" if free_changes else f"{'-':>9}"
        lines.append(f"  {key:46} {flops:6,} {by_rtl:9,} {by_synthesis:9,} {percent(by_rtl + by_synthesis, flops):>8} "
                     f"{enable:7,} {mean} {len(free):8,} {free_mean} {idle:8.1f}")
    return lines


def main():
    if len(sys.argv) != 4:
        print("usage: gating_report.py NETLIST VCD OUTPUT", file=sys.stderr)
        sys.exit(2)
    netlist, vcd, output = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    flops, gates, tied = read_flops(netlist)
    bits, edges = read_activity(vcd, wanted_bits(flops))

    for name, flop in flops.items():
        flop["rate"] = bits[name] / edges[flop["clock"]] if name in bits else None
    unmatched = sorted(name for name in flops if name not in bits)

    by_unit = defaultdict(list)
    by_register = defaultdict(list)
    for name, flop in flops.items():
        by_unit[flop["unit"]].append(flop)
        group = re.sub(r"\[\d+\]", "[]", flop["register"])
        by_register[(flop["unit"], group, flop["gate"])].append(flop)
    units = sorted(by_unit, key=lambda unit: -len(by_unit[unit]))

    lines = [f"netlist {netlist}: {len(flops):,} flops, {gates} clock gates, {tied} of them with a constant enable",
             f"workload {vcd}: {edges['clk']:,} clk and {edges['axi_clk']:,} axi_clk rising edges",
             f"flops without a register bit in the workload: {len(unmatched)}", ""]
    lines += summary("by unit", "unit", [(unit, by_unit[unit]) for unit in units] + [("all", list(flops.values()))])
    lines.append("")

    # ungated registers by the flop-cycles clocked without a change of data
    def idle(members):
        return sum(1.0 - flop["rate"] for flop in members if flop["rate"] is not None)
    ungated = [(key, members) for key, members in by_register.items() if key[2] == "no gate"]
    ungated.sort(key=lambda item: -idle(item[1]))
    rows = [(f"{key[0]}: {key[1]}", members) for key, members in ungated if idle(members) >= 1.0]
    lines += summary("ungated registers, one flop-cycle or more idle a cycle", "unit: register", rows)
    lines.append("")
    lines.append("unmatched flops")
    lines += [f"  {name}" for name in unmatched] or ["  none"]

    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(units) + 7]))
    print(f"gating_report: {len(flops):,} flops, {len(unmatched)} unmatched; written to {output}")


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print(f"gating_report: {error}")
        sys.exit(1)
