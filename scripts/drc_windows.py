import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import signal
import subprocess
import sys
import time

import klayout.db as kdb

# The deck runs each drawn window on a GDS of its own, windowN.gds, which holds the die's boundary and every
# shape that reaches into the window or its margin of about 0.6 um. The window drawn is the one that leaves
# almost no shape outside it and a margin of 1 um, where any other window leaves 5% of them or more.
MARGIN = 1.0
WINDOW = 10.0
OUTSIDE_DRAWN = 0.01
OUTSIDE_OTHERS = 0.05


def stop(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def drawn_window(path, columns, rows):
    layout = kdb.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        stop(f"{path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    die = top.bbox()
    margin = round(MARGIN / layout.dbu)

    # shapes that reach each window with its margin, summed over a difference table
    reach = [[0] * (columns + 1) for _ in range(rows + 1)]
    shapes = 0
    for layer in layout.layer_indexes():
        found = top.begin_shapes_rec(layer)
        while not found.at_end():
            box = found.shape().bbox().transformed(found.trans())
            left = max((box.left - margin - die.left) * columns // die.width(), 0)
            right = min((box.right + margin - die.left) * columns // die.width(), columns - 1)
            bottom = max((box.bottom - margin - die.bottom) * rows // die.height(), 0)
            top_row = min((box.top + margin - die.bottom) * rows // die.height(), rows - 1)
            reach[bottom][left] += 1
            reach[bottom][right + 1] -= 1
            reach[top_row + 1][left] -= 1
            reach[top_row + 1][right + 1] += 1
            shapes += 1
            found.next()
    if not shapes:
        stop(f"{path} holds no shape")
    for row in range(rows + 1):
        for column in range(1, columns + 1):
            reach[row][column] += reach[row][column - 1]
    for row in range(1, rows + 1):
        for column in range(columns + 1):
            reach[row][column] += reach[row - 1][column]

    outside = sorted((shapes - reach[row][column], row * columns + column)
                     for row in range(rows) for column in range(columns))
    if outside[0][0] > OUTSIDE_DRAWN * shapes or outside[1][0] < OUTSIDE_OTHERS * shapes:
        stop(f"{path} cannot be placed: of {shapes} shapes, {outside[0][0]} lie outside window {outside[0][1]} "
             f"and {outside[1][0]} outside window {outside[1][1]}")
    return outside[0][1], (die.width() * layout.dbu, die.height() * layout.dbu)


NOTE = r"the deck ran on (\d+) of the die's (\d+) windows"


def window_files(folder):
    files = [name for name in os.listdir(os.path.join(folder, "drc")) if re.fullmatch(r"window\d+\.gds", name)]
    return sorted(files, key=lambda name: int(re.sub(r"\D", "", name)))


def note_counts(report_path, check):
    for note in check.get("notes", []):
        match = re.search(NOTE, note)
        if match:
            return int(match.group(1)), int(match.group(2))
    stop(f"{report_path} has no note of the windows that the deck ran on")


def place_windows(folder, files, total, jobs):
    # the die's grid, found from the first window's boundary
    layout = kdb.Layout()
    layout.read(os.path.join(folder, "drc", files[0]))
    die = layout.top_cell().dbbox()
    columns = math.ceil(round(die.width() / WINDOW, 6))
    rows = math.ceil(round(die.height() / WINDOW, 6))
    if columns * rows != total:
        stop(f"a die of {die.width()} x {die.height()} um has {columns} x {rows} windows, the note says {total}")

    windows = {}
    paths = [os.path.join(folder, "drc", name) for name in files]
    with concurrent.futures.ProcessPoolExecutor(jobs) as pool:
        for name, (index, size) in zip(files, pool.map(drawn_window, paths, [columns] * len(paths), [rows] * len(paths))):
            if abs(size[0] - die.width()) > 1e-3 or abs(size[1] - die.height()) > 1e-3:
                stop(f"{folder}/drc/{name} has a die of {size[0]} x {size[1]} um")
            windows[name] = index
    if len(set(windows.values())) != len(windows):
        stop(f"two window files of {folder} fall on one window")
    return windows, die, columns, rows


def read_seed_list(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    grid, cover, seeds = None, None, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "grid" and len(fields) == 3 and grid is None:
                grid = int(fields[1]), int(fields[2])
            elif fields[0] == "cover" and len(fields) > 1 and cover is None:
                cover = fields[1:]
            elif fields[0] == "seed" and len(fields) > 2 and fields[2] == ":" and fields[1] not in seeds:
                seeds[fields[1]] = {int(index) for index in fields[3:]}
            else:
                stop(f"{path}:{number} cannot be read: {line[:80]}")
    if grid is None or cover is None or not seeds:
        stop(f"{path} lacks its grid, cover or seed lines")
    total = grid[0] * grid[1]
    for seed, indexes in seeds.items():
        if not indexes or min(indexes) < 0 or max(indexes) >= total:
            stop(f"{path} gives seed {seed} windows outside the grid of {total}")
    return grid, cover, seeds


def drawn(arguments):
    folder = arguments.folder
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        stop(f"{report_path} does not exist")
    with open(report_path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("drc")
    if check is None or check.get("status") not in ("pass", "fail"):
        stop(f"{report_path} has no judged drc check")

    gds = os.path.normpath(arguments.gds)
    inputs = {os.path.normpath(path): digest for path, digest in report.get("inputs", {}).items()}
    if gds not in inputs:
        stop(f"{report_path} names no input {gds}")
    if inputs[gds] != sha256(gds):
        stop(f"{folder} was run on another {gds}")

    counts = note_counts(report_path, check)
    files = window_files(folder)
    if len(files) != counts[0]:
        stop(f"{folder}/drc has {len(files)} window files, the note says {counts[0]}")
    windows, die, columns, rows = place_windows(folder, files, counts[1], arguments.jobs)

    # a seed list is only worth keeping while each seed draws what was recorded
    if arguments.recorded:
        grid, _, recorded = read_seed_list(arguments.recorded)
        if grid != (columns, rows):
            stop(f"{arguments.recorded} has a grid of {grid[0]} x {grid[1]}, the die has {columns} x {rows}")
        if arguments.seed not in recorded:
            stop(f"{arguments.recorded} has no draw of seed {arguments.seed}")
        found = set(windows.values())
        if found != recorded[arguments.seed]:
            stop(f"seed {arguments.seed} drew other windows than recorded in {arguments.recorded}: "
                 f"{' '.join(str(index) for index in sorted(found - recorded[arguments.seed])) or 'none'} more, "
                 f"{' '.join(str(index) for index in sorted(recorded[arguments.seed] - found)) or 'none'} fewer")

    result = {
        "seed": arguments.seed, "folder": folder, "gds": gds, "sha256": inputs[gds],
        "status": check["status"], "verdict": report.get("verdict"), "seconds": check.get("seconds"),
        "violations": check.get("figures", {}).get("drc_violations", {}).get("value"),
        "die": [die.width(), die.height()], "columns": columns, "rows": rows, "windows": windows,
    }
    with open(arguments.output, "w") as stream:
        json.dump(result, stream, indent=1)
    print(f"drc_windows: seed {arguments.seed} drc {check['status']}, windows "
          + " ".join(str(index) for index in sorted(windows.values())))


def descendants(root):
    children = {}
    for entry in os.listdir("/proc"):
        if entry.isdigit():
            try:
                with open(f"/proc/{entry}/stat") as stream:
                    parent = int(stream.read().rsplit(")", 1)[1].split()[1])
            except (OSError, IndexError, ValueError):
                continue
            children.setdefault(parent, []).append(int(entry))
    found, queue = [], [root]
    while queue:
        pid = queue.pop()
        for child in children.get(pid, []):
            found.append(child)
            queue.append(child)
    return found


def alive(pid):
    try:
        with open(f"/proc/{pid}/stat") as stream:
            return stream.read().rsplit(")", 1)[1].split()[0] != "Z"
    except OSError:
        return False


def end_run(process):
    # Tools below signoff run in process groups of their own and would outlive it as orphans, so the whole
    # tree is stopped first, then killed pid by pid.
    stopped = [process.pid]
    try:
        os.kill(process.pid, signal.SIGSTOP)
    except ProcessLookupError:
        pass
    for _ in range(5):
        new = [pid for pid in descendants(process.pid) if pid not in stopped]
        if not new:
            break
        for pid in new:
            try:
                os.kill(pid, signal.SIGSTOP)
            except ProcessLookupError:
                pass
        stopped += new
    for pid in stopped:
        try:
            os.kill(pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
    process.wait()
    deadline = time.time() + 30
    while time.time() < deadline and any(alive(pid) for pid in stopped[1:]):
        time.sleep(1)
    left = [pid for pid in stopped[1:] if alive(pid)]
    if left:
        stop(f"processes {' '.join(map(str, left))} of seed run {process.pid} survive")
    return len(stopped)


def leftovers(out):
    # a deck process that escaped the tree would still name the run's folder
    pattern = re.compile(r"(%s|%s)(/|\x00|$)" % (re.escape(out), re.escape(os.path.realpath(out))))
    found = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit() or int(entry) == os.getpid():
            continue
        try:
            with open(f"/proc/{entry}/cmdline", "rb") as stream:
                line = stream.read().decode(errors="replace")
        except OSError:
            continue
        if alive(int(entry)) and pattern.search(line):
            found.append(f"{entry} ({line.replace(chr(0), ' ')[:100]})")
    return found


def run_seed(arguments, seed, counts):
    out = os.path.join(arguments.folder, f"seed{seed}")
    log_path = out + ".log"
    if os.path.isdir(out):
        subprocess.run(["rm", "-rf", out], check=True)
    command = ["signoff", "run", arguments.config, "-D", f"flow={arguments.flow}", "--only", "drc",
               "--seed", str(seed), "-j", str(arguments.signoff_jobs), "--out", out]
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)

    # every window file present, and no size changing over one poll
    sizes = None
    try:
        while True:
            time.sleep(arguments.poll)
            if process.poll() is not None:
                stop(f"seed {seed} run ended ({process.returncode}) before its window files were written, see {log_path}")
            if time.time() - start > arguments.timeout:
                stop(f"seed {seed} run wrote no {counts[0]} window files within {arguments.timeout} s")
            files = window_files(out) if os.path.isdir(os.path.join(out, "drc")) else []
            if len(files) > counts[0]:
                stop(f"seed {seed} run wrote {len(files)} window files, the reference note says {counts[0]}")
            if len(files) < counts[0]:
                continue
            now = [os.path.getsize(os.path.join(out, "drc", name)) for name in files]
            if now == sizes:
                break
            sizes = now
    finally:
        if process.poll() is None:
            killed = end_run(process)
            with open(log_path, "a") as log:
                log.write(f"probe: {killed} processes of the run killed once its window files were written\n")
    left = leftovers(out)
    if left:
        stop(f"processes of seed {seed} survive: {', '.join(left)}")
    return seed, out, files, time.time() - start


def read_seed(arguments, seed, out, files, seconds, counts):
    windows, die, columns, rows = place_windows(out, files, counts[1], arguments.jobs)
    gds = os.path.normpath(os.path.join(arguments.flow, "final.gds"))
    result = {
        "seed": str(seed), "folder": out, "gds": gds, "sha256": sha256(gds), "status": "probe",
        "verdict": None, "seconds": round(seconds, 1), "violations": None,
        "die": [die.width(), die.height()], "columns": columns, "rows": rows, "windows": windows,
    }
    with open(out + ".windows", "w") as stream:
        json.dump(result, stream, indent=1)
    subprocess.run(["rm", "-rf", out], check=True)
    return result


def probe(arguments):
    if not os.path.isfile(arguments.reference):
        stop(f"{arguments.reference} does not exist")
    with open(arguments.reference) as stream:
        check = json.load(stream).get("checks", {}).get("drc", {})
    counts = note_counts(arguments.reference, check)
    os.makedirs(arguments.folder, exist_ok=True)

    seeds = []
    for seed in arguments.seeds:
        if os.path.isfile(os.path.join(arguments.folder, f"seed{seed}.windows")):
            print(f"drc_windows: seed {seed} was probed, kept")
        else:
            seeds.append(seed)

    # A run is killed as soon as its window files are complete, and they are read while the next run starts.
    # On SIGTERM no further run starts, and those under way are finished and read.
    signal.signal(signal.SIGTERM, lambda *_: seeds.clear())
    runs = concurrent.futures.ThreadPoolExecutor(arguments.parallel)
    reads = concurrent.futures.ThreadPoolExecutor(1)
    running, reading = set(), set()
    while seeds or running or reading:
        while seeds and len(running) < arguments.parallel:
            running.add(runs.submit(run_seed, arguments, seeds.pop(0), counts))
        done, _ = concurrent.futures.wait(running | reading, timeout=10,
                                          return_when=concurrent.futures.FIRST_COMPLETED)
        for future in done:
            if future in running:
                running.remove(future)
                reading.add(reads.submit(read_seed, arguments, *future.result(), counts))
            else:
                reading.remove(future)
                result = future.result()
                print(f"drc_windows: seed {result['seed']} drew its windows in {result['seconds']:.0f} s: "
                      + " ".join(str(index) for index in sorted(result["windows"].values())), flush=True)


def best_cover(draws, target, nodes):
    # greedy first, then a bounded search for a cover one seed shorter, until the search gives up
    left, cover = set(target), []
    while left:
        seed = max(draws, key=lambda seed: (len(draws[seed] & left), -int(seed)))
        cover.append(seed)
        left -= draws[seed]
    largest = max(len(windows) for windows in draws.values())
    holders = {index: [seed for seed in draws if index in draws[seed]] for index in target}
    while len(cover) > 1:
        budget = [nodes]

        def search(chosen, left):
            if not left:
                return list(chosen)
            if len(chosen) >= len(cover) - 1 or len(left) > (len(cover) - 1 - len(chosen)) * largest:
                return None
            budget[0] -= 1
            if budget[0] < 0:
                return None
            index = min(left, key=lambda index: (len(holders[index]), index))
            for seed in sorted(holders[index], key=lambda seed: (-len(draws[seed] & left), int(seed))):
                found = search(chosen + [seed], left - draws[seed])
                if found:
                    return found
            return None

        shorter = search([], set(target))
        if not shorter:
            break
        cover = shorter

    # largest new share first
    ordered, left = [], set(target)
    while len(ordered) < len(cover):
        seed = max((seed for seed in cover if seed not in ordered), key=lambda seed: (len(draws[seed] & left), -int(seed)))
        ordered.append(seed)
        left -= draws[seed]
    return ordered


def seeds(arguments):
    draws, first = {}, None
    for name in os.listdir(arguments.folder):
        if not re.fullmatch(r"seed\d+\.windows", name):
            continue
        with open(os.path.join(arguments.folder, name)) as stream:
            result = json.load(stream)
        first = first or result
        for key in ("columns", "rows"):
            if result[key] != first[key]:
                stop(f"{name} has {key} {result[key]}, another probe {first[key]}")
        draws[result["seed"]] = set(result["windows"].values())
    if not draws:
        stop(f"{arguments.folder} holds no probed seed")
    columns, rows = first["columns"], first["rows"]
    total = columns * rows
    target = set().union(*draws.values())
    undrawn = sorted(set(range(total)) - target)
    cover = best_cover(draws, target, arguments.nodes)

    order = sorted(draws, key=int)
    with open(arguments.output, "w") as stream:
        stream.write("# generated by make drc_seeds (scripts/drc_windows.py probe, then seeds); do not edit\n")
        stream.write(f"# each seed's draw was read from the window files of signoff run --only drc --seed N on "
                     f"{first['gds']}, stopped once they were written\n")
        stream.write(f"# windows are numbered row * {columns} + column from the south-west corner\n")
        stream.write(f"grid {columns} {rows}\n")
        if undrawn:
            stream.write(f"# {len(cover)} of the {len(order)} seeds below draw {len(target)} of the {total} windows, "
                         f"and none draws {' '.join(map(str, undrawn))}\n")
        else:
            stream.write(f"# {len(cover)} of the {len(order)} seeds below draw every window\n")
        stream.write("cover " + " ".join(cover) + "\n\n")
        for seed in order:
            stream.write(f"seed {seed} : " + " ".join(str(index) for index in sorted(draws[seed])) + "\n")
    print(f"drc_windows: {len(cover)} of {len(order)} probed seeds draw {len(target)} of {total} windows: {' '.join(cover)}")
    if undrawn:
        print(f"drc_windows: no probed seed draws windows {' '.join(map(str, undrawn))}", file=sys.stderr)
        sys.exit(3)


def cover(arguments):
    grid, chosen, recorded = read_seed_list(arguments.list)
    missing = [seed for seed in chosen if seed not in recorded]
    if missing:
        stop(f"{arguments.list} has no draw of seeds {' '.join(missing)}")
    left = set(range(grid[0] * grid[1]))
    for seed in chosen:
        left -= recorded[seed]
    print(" ".join(chosen))
    if left:
        print(f"drc_windows: the seeds of {arguments.list} do not cover windows "
              f"{' '.join(str(index) for index in sorted(left))}", file=sys.stderr)
        sys.exit(3)


def summary(arguments):
    seeds = []
    for path in arguments.drawn:
        if not os.path.isfile(path):
            stop(f"{path} does not exist")
        with open(path) as stream:
            seeds.append(json.load(stream))
    first = seeds[0]
    for seed in seeds[1:]:
        for key in ("gds", "sha256", "columns", "rows"):
            if seed[key] != first[key]:
                stop(f"seeds {first['seed']} and {seed['seed']} differ in {key}")

    columns, rows = first["columns"], first["rows"]
    total = columns * rows
    first_seed = {}
    lines = []
    for seed in seeds:
        indexes = sorted(seed["windows"].values())
        new = [index for index in indexes if index not in first_seed]
        for index in new:
            first_seed[index] = seed["seed"]
        minutes = f"{seed['seconds'] / 60:.1f}" if seed.get("seconds") is not None else "-"
        lines.append(f"{seed['seed']:>7}  {seed['status']:4}  {seed['violations']!s:>10}  {minutes:>7}  {len(indexes):5}  {len(new):3}  "
                     + " ".join(str(index) for index in indexes))
    undrawn = [index for index in range(total) if index not in first_seed]
    failed = [seed["seed"] for seed in seeds if seed["status"] != "pass"]

    with open(arguments.report, "w") as stream:
        stream.write(f"DRC windows of {first['gds']} (sha256 {first['sha256']})\n\n")
        stream.write(f"The die of {first['die'][0]:.3f} x {first['die'][1]:.3f} um has {columns} columns and {rows} rows of "
                     f"windows, each {first['die'][0] / columns:.3f} x {first['die'][1] / rows:.3f} um, numbered "
                     f"row * {columns} + column from the south-west corner.\n\n")
        stream.write("   seed  drc   violations  minutes  drawn  new  windows\n")
        stream.write("\n".join(lines) + "\n\n")
        stream.write(f"drawn by some seed: {total - len(undrawn)} of {total}\n")
        stream.write(f"undrawn: {' '.join(str(index) for index in undrawn) if undrawn else 'none'}\n")
        stream.write(f"failed seeds: {' '.join(str(seed) for seed in failed) if failed else 'none'}\n\n")
        stream.write("first seed to draw each window, north at the top ('.' undrawn, '*' without --seed)\n")
        marks = {index: seed if seed.isdigit() else "*" for index, seed in first_seed.items()}
        width = max(len(mark) for mark in marks.values()) + 2
        for row in reversed(range(rows)):
            stream.write("".join(f"{marks.get(row * columns + column, '.'):>{width}}" for column in range(columns)) + "\n")

    print(f"drc_windows: {total - len(undrawn)} of {total} windows drawn by seeds "
          + " ".join(str(seed["seed"]) for seed in seeds)
          + (f", drc failed at seeds {' '.join(str(seed) for seed in failed)}" if failed else ""))
    if undrawn:
        sys.exit(3)
    if failed:
        sys.exit(2)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("drawn")
command.add_argument("--jobs", type=int, default=1)
command.add_argument("seed")
command.add_argument("folder")
command.add_argument("gds")
command.add_argument("output")
command.add_argument("--recorded")
command.set_defaults(run=drawn)
command = commands.add_parser("probe")
command.add_argument("--jobs", type=int, default=1)
command.add_argument("--signoff-jobs", type=int, default=1)
command.add_argument("--parallel", type=int, default=1)
command.add_argument("--poll", type=float, default=5)
command.add_argument("--timeout", type=float, default=900)
command.add_argument("--config", default="signoff/frx.toml")
command.add_argument("reference")
command.add_argument("flow")
command.add_argument("folder")
command.add_argument("seeds", nargs="+", type=int)
command.set_defaults(run=probe)
command = commands.add_parser("seeds")
command.add_argument("--nodes", type=int, default=200000)
command.add_argument("folder")
command.add_argument("output")
command.set_defaults(run=seeds)
command = commands.add_parser("cover")
command.add_argument("list")
command.set_defaults(run=cover)
command = commands.add_parser("summary")
command.add_argument("report")
command.add_argument("drawn", nargs="+")
command.set_defaults(run=summary)
arguments = parser.parse_args()
arguments.run(arguments)
