#!/usr/bin/env python3
# ============================================================================
# trace_compare.py : egress and rotation traces of two releases
# ============================================================================

import argparse
import json
import sys

KINDS = ("eg", "rot")


class TraceError(Exception):
    pass


# ---------------------------------------------------------------- design file

def read_design(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise TraceError(f"cannot read {path}: {error}")


# Each bench run is "+test=NAME" with the plusargs that follow it.
def bench_runs(design):
    runs = {}
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        if not words or not words[0].startswith("+test="):
            raise TraceError(f"bench run {entry!r} does not start with +test=")
        runs[words[0][len("+test="):]] = " ".join(words)
    return runs


# RTL and bench files, with the build folder of the design file replaced
def design_sources(design, build):
    paths = design["files"] + design["bench"]["files"]
    return [build + path[len("build"):] if path.startswith("build/") else path for path in paths]


# ---------------------------------------------------------------- traces

def read_trace(path):
    samples = []
    end = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                try:
                    if fields[0] == "end":
                        end = (int(fields[1]), int(fields[2]))
                        continue
                    cycle = int(fields[1])
                except (ValueError, IndexError):
                    raise TraceError(f"{path} line {number}: unreadable line {line.strip()!r}")
                if fields[0] not in KINDS or end is not None:
                    raise TraceError(f"{path} line {number}: unexpected line {line.strip()!r}")
                samples.append((cycle, number, " ".join(fields)))
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")

    # A run that stopped early leaves no end line, or a count that differs.
    if end is None:
        raise TraceError(f"{path}: no end line, the run did not finish")
    if end[1] != len(samples):
        raise TraceError(f"{path}: {len(samples)} samples, the end line counts {end[1]}")
    return samples, end[0]


def compare(options):
    reference, reference_end = read_trace(options.reference)
    candidate, candidate_end = read_trace(options.candidate)

    # The new bench's later cases start after the reference run has ended,
    # so with a cut only the candidate's samples up to that cycle count.
    later = []
    if options.cut_at_reference_end:
        later = [sample for sample in candidate if sample[0] > reference_end]
        candidate = candidate[:len(candidate) - len(later)]

    for index, (old, new) in enumerate(zip(reference, candidate)):
        if old[2] != new[2]:
            print(f"FAIL {options.name}: sample {index + 1} differs")
            print(f"  reference line {old[1]}: {old[2]}")
            print(f"  candidate line {new[1]}: {new[2]}")
            return 1
    if len(reference) != len(candidate):
        longer, side = (reference, "reference") if len(reference) > len(candidate) else (candidate, "candidate")
        extra = longer[min(len(reference), len(candidate))]
        print(f"FAIL {options.name}: sample count differs, {len(reference)} against {len(candidate)}")
        print(f"  first unmatched {side} line {extra[1]}: {extra[2]}")
        return 1

    egress = sum(1 for sample in reference if sample[2].startswith("eg "))
    note = ""
    if options.cut_at_reference_end:
        first = f", the first in cycle {later[0][0]}" if later else ""
        note = f", {len(later)} samples after cycle {reference_end} not compared{first}"
    print(f"PASS {options.name}: {len(reference)} samples equal ({egress} egress, {len(reference) - egress} rotation), "
          f"runs of {reference_end} and {candidate_end} cycles{note}")
    return 0


# ---------------------------------------------------------------- commands

def main():
    parser = argparse.ArgumentParser(description="Run lists and trace comparison of the RTL bench.")
    commands = parser.add_subparsers(dest="command", required=True)

    runs = commands.add_parser("runs", help="print the names of the bench runs")
    runs.add_argument("design")

    plusargs = commands.add_parser("plusargs", help="print the plusargs of one bench run")
    plusargs.add_argument("design")
    plusargs.add_argument("--run", required=True)

    sources = commands.add_parser("sources", help="print the RTL and bench files, one a line")
    sources.add_argument("design")
    sources.add_argument("--build", required=True, help="build folder in place of build/")

    check = commands.add_parser("compare", help="compare the trace of a run with its reference")
    check.add_argument("--name", required=True, help="run name for the report")
    check.add_argument("--reference", required=True, help="trace of the earlier release")
    check.add_argument("--candidate", required=True, help="trace of the new release")
    check.add_argument("--cut-at-reference-end", action="store_true",
                       help="compare the candidate only up to the last cycle of the reference run")
    options = parser.parse_args()

    try:
        if options.command == "compare":
            return compare(options)
        design = read_design(options.design)
        if options.command == "runs":
            print(" ".join(bench_runs(design)))
        elif options.command == "plusargs":
            found = bench_runs(design)
            if options.run not in found:
                raise TraceError(f"{options.design} has no bench run {options.run}")
            print(found[options.run])
        else:
            print("\n".join(design_sources(design, options.build)))
    except KeyError as error:
        print(f"FAIL {options.command}: {options.design} has no field {error}", file=sys.stderr)
        return 2
    except TraceError as error:
        if options.command == "compare":
            print(f"FAIL {options.name}: {error}")
        else:
            print(f"FAIL {options.command}: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
