"""Digests of the flow's stage outputs, and their comparison with a recorded list.

A netlist is hashed as written. A database is written as DEF (netlist, placement, clock tree and routing,
with no date) and the DEF is hashed. A GDS is hashed with the dates of its library and cells set to zero.
"""
import argparse
import hashlib
import os
import struct
import subprocess
import sys
import tempfile

STAGES = ["1_synth", "2_floorplan", "3_macros", "4_pins", "5_taps", "6_pdn", "7_scan", "8_place", "9_repair",
          "10_cts", "11_stitch", "12_route", "13_eco", "14_names", "final"]
HERE = os.path.dirname(os.path.abspath(__file__))


def output_of(flow, stage):
    if stage == "1_synth":
        return os.path.join(flow, "1_synth.v")
    if stage == "final":
        return os.path.join(flow, "final.gds")
    return os.path.join(flow, stage + ".odb")


def file_sha(path):
    with open(path, "rb") as stream:
        return hashlib.file_digest(stream, "sha256").hexdigest()


def gds_digest(path):
    # BGNLIB (0x01) and BGNSTR (0x05) carry two dates of six 2-byte fields each
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (0x01, 0x05):
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        offset += length
        if kind == 0x04:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest()


def def_digest(path):
    with tempfile.TemporaryDirectory() as work:
        written = os.path.join(work, "stage.def")
        log = os.path.join(work, "def.log")
        env = dict(os.environ, DIGEST_DB=path, DIGEST_DEF=written)
        with open(log, "w") as stream:
            done = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", os.path.join(HERE, "def.tcl")],
                                  env=env, stdout=stream, stderr=subprocess.STDOUT)
        if done.returncode != 0 or not os.path.exists(written):
            sys.stdout.write(open(log).read()[-2000:])
            raise RuntimeError(f"{path}: openroad could not write its DEF (exit {done.returncode})")
        return file_sha(written)


def digest(path):
    # the digest is kept beside the output, keyed by the output's own hash
    raw = file_sha(path)
    kept = path + ".digest"
    if os.path.exists(kept):
        words = open(kept).read().split()
        if len(words) == 2 and words[0] == raw:
            return words[1]
    if path.endswith(".odb"):
        result = def_digest(path)
    elif path.endswith(".gds"):
        result = gds_digest(path)
    else:
        result = raw
    with open(kept, "w") as stream:
        stream.write(f"{raw} {result}\n")
    return result


def read_list(path):
    entries = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in STAGES or len(words[1]) != 64:
            raise ValueError(f"{path}:{number}: not a stage and its digest: {line}")
        entries[words[0]] = words[1]
    return entries


def stages_to(last):
    if last not in STAGES:
        raise ValueError(f"unknown stage {last}")
    return STAGES[:STAGES.index(last) + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="the flow's build folder")
    parser.add_argument("--to", default="final", help="last stage to digest")
    parser.add_argument("--write", help="write the digests to this file")
    parser.add_argument("--header", default="", help="comment lines for the written file")
    parser.add_argument("--compare", help="recorded list to compare with")
    args = parser.parse_args()

    stages = stages_to(args.to)
    found = {}
    for stage in stages:
        path = output_of(args.flow, stage)
        if not os.path.exists(path):
            print(f"FAIL {stage}: {path} does not exist")
            return 1
        found[stage] = digest(path)

    if args.write:
        with open(args.write, "w") as stream:
            for line in args.header.splitlines():
                stream.write(f"# {line}\n")
            for stage in stages:
                stream.write(f"{stage} {found[stage]}\n")

    if not args.compare:
        for stage in stages:
            print(f"{stage} {found[stage]}")
        return 0

    recorded = read_list(args.compare)
    first = None
    for stage in stages:
        if stage not in recorded:
            print(f"FAIL {stage}: not in {args.compare}")
            return 1
        same = recorded[stage] == found[stage]
        print(f"{'same    ' if same else 'DIFFERS '} {stage} {found[stage][:16]} recorded {recorded[stage][:16]}")
        if not same and first is None:
            first = stage
    if first:
        print(f"FAIL repeat: the first stage that differs from {args.compare} is {first}")
        return 1
    print(f"PASS repeat: {len(stages)} stages, 1_synth to {stages[-1]}, equal to {args.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
