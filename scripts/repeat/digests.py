"""Digests of the flow's stage outputs, and their comparison with a recorded list.

A netlist is hashed as written. A database is written as DEF (netlist, placement, clock tree and routing,
with no date) and the DEF is hashed. A GDS is hashed with the dates of its library and cells set to zero.
Each line of the list holds a stage, the hash of its inputs (the stage's own .hash file, none for the GDS)
and the digest of its output.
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


def digest(path, cache=None):
    # the digest is kept beside the output, or in the cache folder, keyed by the output's own hash
    raw = file_sha(path)
    kept = os.path.join(cache, os.path.basename(path) + ".digest") if cache else path + ".digest"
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


def input_hash(flow, stage):
    # the GDS is written from 14_names by a recipe whose inputs are not hashed
    if stage == "final":
        return "-"
    path = os.path.join(flow, stage + ".hash")
    if not os.path.exists(path):
        return None
    words = open(path).read().split()
    if not words or len(words[0]) != 64:
        raise ValueError(f"{path}: not a stage hash")
    return words[0]


def read_list(path):
    entries = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or words[0] not in STAGES or len(words[2]) != 64 \
                or len(words[1]) != 64 and not (words[0] == "final" and words[1] == "-"):
            raise ValueError(f"{path}:{number}: not a stage, its input hash and its digest: {line}")
        entries[words[0]] = (words[1], words[2])
    return entries


def stages_to(last):
    if last not in STAGES:
        raise ValueError(f"unknown stage {last}")
    return STAGES[:STAGES.index(last) + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="the flow's build folder")
    parser.add_argument("--to", default="final", help="last stage to digest")
    parser.add_argument("--write", help="write the input hashes and digests to this file")
    parser.add_argument("--header", default="", help="comment lines for the written file")
    parser.add_argument("--compare", help="recorded list to compare with")
    parser.add_argument("--where-inputs-equal", action="store_true",
                        help="compare only the stages whose input hash equals the recorded one")
    parser.add_argument("--cache", help="keep the digests in this folder rather than beside the outputs")
    args = parser.parse_args()

    if args.where_inputs_equal and not args.compare:
        parser.error("--where-inputs-equal needs --compare")
    if args.cache:
        os.makedirs(args.cache, exist_ok=True)

    # every stage needs its output and its hash file, compared or not
    stages = stages_to(args.to)
    inputs = {}
    for stage in stages:
        path = output_of(args.flow, stage)
        if not os.path.exists(path):
            print(f"FAIL {stage}: {path} does not exist")
            return 1
        inputs[stage] = input_hash(args.flow, stage)
        if inputs[stage] is None:
            print(f"FAIL {stage}: {os.path.join(args.flow, stage + '.hash')} does not exist")
            return 1

    recorded = {}
    if args.compare:
        recorded = read_list(args.compare)
        for stage in stages:
            if stage not in recorded:
                print(f"FAIL {stage}: not in {args.compare}")
                return 1

    if args.where_inputs_equal:
        return compare_where_inputs_equal(args, stages, inputs, recorded)

    found = {stage: digest(output_of(args.flow, stage), args.cache) for stage in stages}

    if args.write:
        with open(args.write, "w") as stream:
            for line in args.header.splitlines():
                stream.write(f"# {line}\n")
            for stage in stages:
                stream.write(f"{stage} {inputs[stage]} {found[stage]}\n")

    if not args.compare:
        for stage in stages:
            print(f"{stage} {inputs[stage]} {found[stage]}")
        return 0

    first = None
    for stage in stages:
        same = recorded[stage][1] == found[stage]
        if inputs[stage] == "-":
            state = "inputs not hashed"
        else:
            state = "inputs equal" if inputs[stage] == recorded[stage][0] else "inputs changed"
        print(f"{'same    ' if same else 'DIFFERS '} {stage:11} {found[stage][:16]} recorded {recorded[stage][1][:16]}"
              f"  {state}")
        if not same and first is None:
            first = stage
    if first:
        print(f"FAIL repeat: the first stage that differs from {args.compare} is {first}")
        return 1
    print(f"PASS repeat: {len(stages)} stages, 1_synth to {stages[-1]}, equal to {args.compare}")
    return 0


def compare_where_inputs_equal(args, stages, inputs, recorded):
    # A stage whose inputs changed since the record is named and left out, so that work between releases
    # lands. Every stage whose inputs equal the record's must give the recorded output.
    compared = []
    skipped = []
    differing = []
    for stage in stages:
        if inputs[stage] != recorded[stage][0]:
            print(f"not compared  {stage:11} inputs {inputs[stage][:16]} recorded {recorded[stage][0][:16]}")
            skipped.append(stage)
            continue
        found = digest(output_of(args.flow, stage), args.cache)
        same = found == recorded[stage][1]
        print(f"{'same         ' if same else 'DIFFERS      '} {stage:11} {found[:16]} recorded {recorded[stage][1][:16]}")
        compared.append(stage)
        if not same:
            differing.append(stage)
    if skipped:
        print(f"not compared, inputs changed since {args.compare}: {' '.join(skipped)}")
    if differing:
        verb = "differs" if len(differing) == 1 else "differ"
        print(f"FAIL repeat: {' '.join(differing)} {verb} from {args.compare} with equal inputs")
        return 1
    if not compared:
        print(f"PASS repeat: none of {len(stages)} stages compared, 1_synth to {stages[-1]}, every input changed "
              f"since {args.compare}")
    else:
        print(f"PASS repeat: {len(compared)} of {len(stages)} stages compared, 1_synth to {stages[-1]}, "
              f"equal to {args.compare}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL repeat: {error}")
        sys.exit(1)
