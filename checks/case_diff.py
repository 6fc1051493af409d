#!/usr/bin/env python3
"""Two sets of bench vectors that may differ only in the expected data of INFO reads and in the runs named."""

import argparse
import os
import sys

CASE_FILES = ("meta.hex", "ready.hex", "stim.hex", "expect.hex", "axi.hex", "axi_expect.hex")
INFO_OFFSET = 0x08


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def info_reads(request_lines, response_lines, path):
    """Line numbers of the reads of INFO (either carrier) that the bench checks, from axi.hex and axi_expect.hex."""
    if len(request_lines) != len(response_lines):
        raise ValueError(f"{path}: axi.hex has {len(request_lines)} lines and axi_expect.hex {len(response_lines)}")
    reads = set()
    for number, (request, response) in enumerate(zip(request_lines, response_lines)):
        if number == 0:
            continue
        if len(request) != 20 or len(response) != 18:
            raise ValueError(f"{path}: line {number + 1} of axi.hex or axi_expect.hex has the wrong width")
        kind = int(request[8], 16) & 7
        offset = int(request[9:11], 16) & 0x7F
        response_code = int(response[8], 16)
        status = int(response[9], 16)
        if kind == 2 and offset == INFO_OFFSET and response_code == 0 and status == 0:
            reads.add(number)
    return reads


def read_run(folder):
    """Lines of each case file of a run, and the files that are missing."""
    lines = {}
    missing = []
    for file in CASE_FILES:
        path = os.path.join(folder, file)
        if os.path.isfile(path):
            lines[file] = read_lines(path)
        elif file != "ready.hex":
            missing.append(f"{file} is missing from {folder}")
    return lines, missing


def info_faults(lines, folder, info, name):
    """Faults of INFO reads in one set that do not carry that set's value."""
    faults = []
    for number in sorted(info_reads(lines["axi.hex"], lines["axi_expect.hex"], folder)):
        if int(lines["axi_expect.hex"][number][10:], 16) != info:
            faults.append(f"axi_expect.hex line {number + 1} of the {name} set: INFO read expects "
                          f"{lines['axi_expect.hex'][number][10:]}, not {info:08x}")
    return faults


def compare_changed(old_folder, new_folder, old_info, new_info):
    """A run that may differ in any line, as long as it differs and each set's INFO reads carry its value."""
    counts = {"lines": 0, "differing": 0, "info reads": 0}
    (old_lines, old_missing), (new_lines, new_missing) = read_run(old_folder), read_run(new_folder)
    faults = old_missing + new_missing
    if faults:
        return counts, faults
    faults += info_faults(old_lines, old_folder, old_info, "old")
    faults += info_faults(new_lines, new_folder, new_info, "new")
    counts["info reads"] = len(info_reads(new_lines["axi.hex"], new_lines["axi_expect.hex"], new_folder))
    for file in set(old_lines) | set(new_lines):
        old, new = old_lines.get(file, []), new_lines.get(file, [])
        counts["lines"] += len(new)
        counts["differing"] += sum(a != b for a, b in zip(old, new)) + abs(len(old) - len(new))
    if not counts["differing"]:
        faults.append("the run is named as changed, but its vectors are equal")
    return counts, faults


def check_added(new_folder, new_info):
    """A run of the new set alone, whole and with its INFO reads at the new value."""
    counts = {"lines": 0, "differing": 0, "info reads": 0}
    lines, faults = read_run(new_folder)
    if faults:
        return counts, faults
    faults += info_faults(lines, new_folder, new_info, "new")
    counts["info reads"] = len(info_reads(lines["axi.hex"], lines["axi_expect.hex"], new_folder))
    counts["lines"] = counts["differing"] = sum(len(file_lines) for file_lines in lines.values())
    return counts, faults


def compare_run(old_folder, new_folder, old_info, new_info, info_run):
    """Counts of the compared and differing lines of one run, and its faults."""
    faults = []
    counts = {"lines": 0, "differing": 0, "info reads": 0}
    lines = {}
    for file in CASE_FILES:
        old_path = os.path.join(old_folder, file)
        new_path = os.path.join(new_folder, file)
        present = os.path.isfile(old_path), os.path.isfile(new_path)
        if present == (False, False) and file == "ready.hex":
            continue
        if not all(present):
            faults.append(f"{file} is missing from {old_path if not present[0] else new_path}")
            continue
        lines[file] = read_lines(old_path), read_lines(new_path)
        if len(lines[file][0]) != len(lines[file][1]):
            faults.append(f"{file} has {len(lines[file][0])} lines in the old set and {len(lines[file][1])} in the new")
    if faults:
        return counts, faults

    old_reads = info_reads(lines["axi.hex"][0], lines["axi_expect.hex"][0], old_folder)
    new_reads = info_reads(lines["axi.hex"][1], lines["axi_expect.hex"][1], new_folder)
    if old_reads != new_reads:
        faults.append("the INFO reads are not the same operations in both sets")
    if bool(new_reads) != info_run:
        faults.append("the run has INFO reads but is not named for them" if new_reads
                      else "the run is named for its INFO reads but has none")
    counts["info reads"] = len(new_reads)

    for file, (old_lines, new_lines) in lines.items():
        counts["lines"] += len(new_lines)
        for number, (old, new) in enumerate(zip(old_lines, new_lines)):
            info = file == "axi_expect.hex" and number in new_reads

            # every INFO read carries the old value in the old set and the new value in the new set
            if info and (int(old[10:], 16) != old_info or int(new[10:], 16) != new_info):
                faults.append(f"{file} line {number + 1}: INFO read expects {old[10:]} -> {new[10:]}, "
                              f"not {old_info:08x} -> {new_info:08x}")
                continue
            if old == new:
                continue
            counts["differing"] += 1
            if not info or old[:10] != new[:10]:
                faults.append(f"{file} line {number + 1} differs outside an INFO read's data: {old} -> {new}")
    return counts, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="folder of the earlier vectors, one folder per run")
    parser.add_argument("--new", required=True, help="folder of the regenerated vectors")
    parser.add_argument("--old-info", nargs="+", required=True, metavar="[RUN=]VALUE",
                        help="INFO of the earlier vectors, for every run or for one run")
    parser.add_argument("--new-info", required=True, help="INFO of the regenerated vectors")
    parser.add_argument("--info-runs", nargs="*", default=[], metavar="RUN",
                        help="runs that may differ in the expected data of their INFO reads alone")
    parser.add_argument("--changed", nargs="*", default=[], metavar="RUN",
                        help="runs whose vectors may differ in any line")
    parser.add_argument("--added", nargs="*", default=[], metavar="RUN", help="runs of the new set alone")
    arguments = parser.parse_args()

    default_info = None
    run_info = {}
    for item in arguments.old_info:
        if "=" in item:
            run, value = item.split("=", 1)
            run_info[run] = int(value, 0)
        else:
            default_info = int(item, 0)
    new_info = int(arguments.new_info, 0)

    runs = set()
    for folder in (arguments.old, arguments.new):
        if not os.path.isdir(folder):
            print(f"FAIL {folder} is not a folder")
            return 1
        runs |= {entry for entry in os.listdir(folder) if os.path.isdir(os.path.join(folder, entry))}
    if not runs:
        print("FAIL no runs to compare")
        return 1

    named = arguments.info_runs + arguments.changed + arguments.added
    twice = sorted({run for run in named if named.count(run) > 1})
    if twice:
        print(f"FAIL runs named twice: {' '.join(twice)}")
        return 1
    runs |= set(named)

    print(f"{'run':<16} {'kind':<10} {'lines':>7} {'differing':>9} {'INFO reads':>10}  INFO")
    failed = 0
    totals = {"lines": 0, "differing": 0, "info reads": 0}
    for run in sorted(runs):
        old_folder = os.path.join(arguments.old, run)
        new_folder = os.path.join(arguments.new, run)
        old_info = run_info.get(run, default_info)
        kind = "added" if run in arguments.added else "changed" if run in arguments.changed \
            else "INFO" if run in arguments.info_runs else "equal"
        counts = {"lines": 0, "differing": 0, "info reads": 0}
        try:
            if kind == "added":
                if os.path.isdir(old_folder) or not os.path.isdir(new_folder):
                    faults = [f"{run} is named as added, but is not in the new set alone"]
                else:
                    counts, faults = check_added(new_folder, new_info)
            elif old_info is None:
                faults = [f"no earlier INFO value is given for {run}"]
            elif not os.path.isdir(old_folder) or not os.path.isdir(new_folder):
                faults = [f"{run} is in one set only"]
            elif kind == "changed":
                counts, faults = compare_changed(old_folder, new_folder, old_info, new_info)
            else:
                counts, faults = compare_run(old_folder, new_folder, old_info, new_info, kind == "INFO")
        except (ValueError, OSError) as error:
            faults = [str(error)]
        change = f"{old_info:#04x} -> {new_info:#04x}" if old_info is not None and kind != "added" else "-"
        print(f"{run:<16} {kind:<10} {counts['lines']:>7} {counts['differing']:>9} {counts['info reads']:>10}  "
              f"{change}")
        for fault in faults[:10]:
            print(f"FAIL {run}: {fault}")
        if len(faults) > 10:
            print(f"FAIL {run}: {len(faults) - 10} more")
        if faults:
            failed += 1
        for key in totals:
            totals[key] += counts[key]
    print(f"{'total':<16} {'':<10} {totals['lines']:>7} {totals['differing']:>9} {totals['info reads']:>10}")

    if failed:
        print(f"FAIL {failed} of {len(runs)} runs differ in more than their names allow, or cannot be compared")
        return 1
    print(f"PASS {len(runs)} runs: the {totals['differing']} differing lines lie in the runs named for them, "
          f"and every other line is equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
