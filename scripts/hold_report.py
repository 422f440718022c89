import re
import sys
from pathlib import Path
from statistics import mean

COLUMNS = ("buffer", "cell", "start", "start_kind", "end", "end_kind", "slack_ps", "launch_ps", "capture_ps",
           "hold_ps")
START_KINDS = {"port", "register", "logic", "memory", "none"}
END_KINDS = {"port", "data", "scan", "enable", "logic", "memory", "register", "none"}
HEADER = re.compile(r"^# database (\S+), (\d+) hold buffers$")
PLANE_RECEIVER = re.compile(r"^g_plane\\?\[\d+\\?\]\.u_plane_rx\.")

CLASSES = ("plane receivers' D pins", "other port-fed registers", "scan hops (SI pins)",
           "logic paths between flops", "memory pins", "other")


class Unreadable(Exception):
    pass


def number(text, path, line_number):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path} line {line_number} unparsed: {text!r} is not a number") from None


def read_list(path):
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise Unreadable(f"{path} line 1 unparsed: {lines[0] if lines else ''!r}")
    database, count = HEADER.match(lines[0]).groups()
    if len(lines) < 2 or tuple(lines[1].split("\t")) != COLUMNS:
        raise Unreadable(f"{path} line 2 is not the column line")
    rows = []
    for line_number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unreadable(f"{path} line {line_number} unparsed: {line[:100]!r}")
        row = dict(zip(COLUMNS, fields))
        if row["start_kind"] not in START_KINDS or row["end_kind"] not in END_KINDS:
            raise Unreadable(f"{path} line {line_number} unparsed: kinds {row['start_kind']} and {row['end_kind']}")
        for column in COLUMNS[6:]:
            row[column] = number(row[column], path, line_number)
        rows.append(row)
    if len(rows) != int(count):
        raise Unreadable(f"{path} lists {len(rows)} hold buffers, its first line says {count}")
    return database, rows


def classify(row):
    if row["end_kind"] == "memory":
        return "memory pins"
    if row["end_kind"] == "scan":
        return "scan hops (SI pins)"
    if row["start_kind"] == "port" and row["end_kind"] == "data":
        if PLANE_RECEIVER.match(row["end"]):
            return "plane receivers' D pins"
        return "other port-fed registers"
    if row["start_kind"] == "register" and row["end_kind"] == "data":
        return "logic paths between flops"
    return "other"


def figure(values):
    values = [value for value in values if value is not None]
    return f"{mean(values):7.1f}" if values else "      -"


def main(list_path, report_path):
    database, rows = read_list(Path(list_path))
    by_class = {name: [] for name in CLASSES}
    for row in rows:
        by_class[classify(row)].append(row)

    lines = [f"{len(rows)} hold buffers in {database}, by the worst hold path through each (means in ps: capture clock, library hold, slack)", "",
             f"{'class':28} {'buffers':>7} {'share':>6} {'capture':>7} {'hold':>7} {'slack':>7}"]
    for name in CLASSES:
        members = by_class[name]
        share = 100.0 * len(members) / len(rows) if rows else 0.0
        lines.append(f"{name:28} {len(members):7d} {share:5.1f}% {figure(r['capture_ps'] for r in members)} {figure(r['hold_ps'] for r in members)} "
                     f"{figure(r['slack_ps'] for r in members)}")
    lines.append(f"{'total':28} {len(rows):7d}")
    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: hold_report.py LIST REPORT")
    try:
        main(*sys.argv[1:])
    except Unreadable as error:
        sys.exit(f"hold report: {error}")
