#!/usr/bin/env python3
import argparse
import glob
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cmp_model as model
import gen_cases


def read_lengths(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def split_packets(beats):
    packets = []
    start = 0
    for i, beat in enumerate(beats):
        if beat.tlast:
            packets.append(beats[start:i + 1])
            start = i + 1
    if start != len(beats):
        raise ValueError("input ends inside a packet")
    return packets


def check_block(data, beats):
    if not beats:
        return "no output"
    if any(b.error for b in beats):
        return "error flag on a block"
    if any(b.tlast for b in beats[:-1]) or not beats[-1].tlast:
        return "tlast not on the last beat only"
    raw = beats[0].raw
    if any(b.raw != raw for b in beats):
        return "raw flag changes within the block"
    if any(b.tkeep != 0xFFFF for b in beats[:-1]):
        return "partial tkeep before the last beat"
    last_keep = beats[-1].tkeep
    if last_keep == 0 or last_keep & (last_keep + 1):
        return "tkeep 0x%04x is not contiguous from byte 0" % last_keep
    kept = bin(last_keep).count("1")
    payload = b"".join(b.tdata.to_bytes(16, "little") for b in beats[:-1])
    payload += beats[-1].tdata.to_bytes(16, "little")[:kept]
    if raw:
        if len(beats) != model.BLOCK_BEATS or payload != data:
            return "bypass block differs from its input"
        return None
    try:
        decoded = model.lz4_decode(payload)
    except model.DecodeError as error:
        return "lz4: %s" % error
    if decoded != data:
        first = next(i for i in range(len(data)) if decoded[i] != data[i])
        return "decoded block differs from its input at byte %d" % first
    return None


def check_case(directory, name):
    problems = []
    beats_in = model.read_in_hex(os.path.join(directory, name + ".in.hex"))
    beats_out = model.read_out_hex(os.path.join(directory, name + ".out.hex"))
    lengths = read_lengths(os.path.join(directory, name + ".len.hex"))
    if lengths != [len(beats_in), len(beats_out)]:
        problems.append("len.hex gives %s, files hold %d and %d beats" % (lengths, len(beats_in), len(beats_out)))

    by_tag = {}
    order = []
    for beat in beats_out:
        if beat.tag not in by_tag:
            order.append(beat.tag)
        by_tag.setdefault(beat.tag, []).append(beat)

    expected_order = []
    blocks = 0
    for packet in split_packets(beats_in):
        tag = packet[0].tuser & 0xFFFF
        is_config = bool(packet[0].tuser >> 16 & 1)
        if is_config and len(packet) == 1:
            if tag in by_tag:
                problems.append("tag 0x%04x: output for a configuration packet" % tag)
            continue
        expected_order.append(tag)
        beats = by_tag.get(tag, [])
        if not is_config and len(packet) == model.BLOCK_BEATS:
            blocks += 1
            data = b"".join(b.tdata.to_bytes(16, "little") for b in packet)
            problem = check_block(data, beats)
            if problem:
                problems.append("tag 0x%04x: %s" % (tag, problem))
        else:
            good = (len(beats) == 1 and beats[0].error and not beats[0].raw and beats[0].tlast
                    and beats[0].tkeep == 0 and beats[0].tdata == 0)
            if not good:
                problems.append("tag 0x%04x: malformed packet without exactly one error beat" % tag)
    if order != expected_order:
        problems.append("output is not grouped by packet in input order")
    return blocks, problems


def check_regeneration(directory, names):
    problems = []
    with tempfile.TemporaryDirectory() as scratch:
        for case in gen_cases.all_cases():
            if case.name not in names:
                continue
            packets = model.run_stream(case.beats)
            gen_cases.write_case(case, packets, scratch)
            for suffix in (".in.hex", ".out.hex", ".len.hex"):
                with open(os.path.join(scratch, case.name + suffix), "rb") as handle:
                    fresh = handle.read()
                with open(os.path.join(directory, case.name + suffix), "rb") as handle:
                    stored = handle.read()
                if fresh != stored:
                    problems.append("%s%s differs from what model/gen_cases.py writes" % (case.name, suffix))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Decode every expected block of every case and compare it with the input.")
    parser.add_argument("--cases", default=gen_cases.CASE_DIR, help="case directory")
    parser.add_argument("--no-regenerate", action="store_true", help="skip the comparison with a fresh generation")
    args = parser.parse_args()

    expected = [case.name for case in gen_cases.all_cases()]
    present = sorted(os.path.basename(p)[:-len(".in.hex")] for p in glob.glob(os.path.join(args.cases, "*.in.hex")))
    passed = 0
    failed = 0
    for name in expected:
        if name not in present:
            print("FAIL %s: files missing" % name)
            failed += 1
            continue
        try:
            blocks, problems = check_case(args.cases, name)
        except (OSError, ValueError) as error:
            blocks, problems = 0, [str(error)]
        if problems:
            failed += 1
            print("FAIL %s" % name)
            for problem in problems[:20]:
                print("  %s" % problem)
        else:
            passed += 1
            print("PASS %s: %d blocks decoded" % (name, blocks))

    if not args.no_regenerate:
        problems = check_regeneration(args.cases, [n for n in expected if n in present])
        if problems:
            failed += 1
            print("FAIL regeneration")
            for problem in problems:
                print("  %s" % problem)
        else:
            passed += 1
            print("PASS regeneration: case files match model/gen_cases.py")

    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
