#!/usr/bin/env python3

import argparse
import os
import sys


def read_status(path):
    status = {}
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition(" ")
            status[key] = value
    return status


def read_pins(path):
    """Return the pin names and the lines of changes, or None."""
    if not os.path.exists(path):
        return None, None
    names = None
    changes = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                names = line.split()[2:]
            elif line.strip():
                changes.append(line.rstrip("\n"))
    return names, changes


def run_problem(status, changes, limit):
    """Say why a run cannot be compared, or return None."""
    if status is None:
        return "no status, the run did not start"
    if status.get("exit") == "124":
        return "did not end within %s s" % limit
    if changes is None:
        return "no pin log"
    if not changes:
        return "empty pin log"
    return None


def first_difference(names, design, mutant):
    """Return None when both logs are equal, else a description of the first difference."""
    for index in range(max(len(design), len(mutant))):
        if index >= len(design):
            return "at %s ns the mutant changes after the design's last change" % mutant[index].split()[0]
        if index >= len(mutant):
            return "at %s ns the design changes after the mutant's last change" % design[index].split()[0]
        if design[index] == mutant[index]:
            continue
        design_time, *design_values = design[index].split()
        mutant_time, *mutant_values = mutant[index].split()
        # The log that changes later still holds its previous values at the earlier time.
        unknown = ["-"] * len(names)
        if float(design_time) < float(mutant_time):
            time = design_time
            mutant_values = mutant[index - 1].split()[1:] if index else unknown
        elif float(mutant_time) < float(design_time):
            time = mutant_time
            design_values = design[index - 1].split()[1:] if index else unknown
        else:
            time = design_time
        pins = ["%s design %s mutant %s" % (name, left, right)
                for name, left, right in zip(names, design_values, mutant_values) if left != right]
        return "at %s ns (change %d): %s" % (time, index + 1, ", ".join(pins))
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare the pin logs of mutated RTL copies with the design's.")
    parser.add_argument("--folder", required=True, help="folder of the copies, with design/ in it")
    parser.add_argument("--list", required=True, help="patch list: patch, mutant number, description")
    parser.add_argument("--limit", required=True, help="seconds allowed to a run, for the messages")
    parser.add_argument("--runs", required=True, nargs="+", help="run names")
    parser.add_argument("--mutants", required=True, nargs="+", help="copies, named as their patches without .patch")
    args = parser.parse_args()

    numbers = {}
    with open(args.list) as handle:
        for line in handle:
            fields = line.split(None, 2)
            if len(fields) == 3:
                numbers[fields[0][:-len(".patch")]] = (fields[1], fields[2].strip())

    # DESIGN RUNS
    design = {}
    broken = []
    for run in args.runs:
        base = os.path.join(args.folder, "design", run)
        status = read_status(base + ".status")
        names, changes = read_pins(base + ".pins")
        problem = run_problem(status, changes, args.limit)
        if problem is None and (status.get("exit") != "0" or status.get("last") != "BENCH PASS"):
            problem = "does not end with BENCH PASS (exit %s, last line '%s')" % (status.get("exit"), status.get("last"))
        if problem is None and not names:
            problem = "pin log without its header line"
        if problem:
            broken.append(run)
            print("design    %-20s FAIL: %s" % (run, problem))
        else:
            design[run] = (names, changes, status)
            print("design    %-20s BENCH PASS %7d changes %6s s" % (run, len(changes), status.get("seconds")))
    # Exit 2 tells a broken design run from a mutant that differs (exit 1).
    if broken:
        print("mutant pins: FAIL, the design's own runs %s are not usable" % " ".join(broken))
        return 2

    # MUTANT RUNS
    summaries = []
    failed = 0
    for copy in args.mutants:
        number, description = numbers.get(copy, ("?", "not in the list"))
        label = "mutant %2s" % number
        first = None
        compared = 0
        for run in args.runs:
            names, design_changes, design_status = design[run]
            base = os.path.join(args.folder, copy, run)
            status = read_status(base + ".status")
            mutant_names, changes = read_pins(base + ".pins")
            problem = run_problem(status, changes, args.limit)
            if problem is None and mutant_names != names:
                problem = "pin log names other pins"
            if problem is None:
                difference = first_difference(names, design_changes, changes)
                if difference:
                    problem = "differs " + difference
                elif status.get("exit") != "0" or status.get("last") != "BENCH PASS":
                    problem = "pins equal, but the run fails (exit %s, last line '%s')" % (
                        status.get("exit"), status.get("last"))
            if problem:
                print("%s %-20s FAIL: %s" % (label, run, problem))
                if first is None:
                    first = "%s: %s" % (run, problem)
            else:
                compared += len(changes)
                print("%s %-20s equal %7d changes %6s s" % (label, run, len(changes), status.get("seconds")))
        if first is None:
            summaries.append("%s: equal in all %d runs, %d pin changes (%s)" % (label, len(args.runs), compared,
                                                                            description))
        else:
            failed += 1
            summaries.append("%s: FAIL in %s (%s)" % (label, first, description))

    for line in summaries:
        print(line)
    print("mutant pins: %d equal, %d failed" % (len(args.mutants) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
