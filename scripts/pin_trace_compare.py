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


def bench_passed(status):
    return status.get("exit") == "0" and status.get("last") == "BENCH PASS"


def first_difference(names, reference, copy):
    """Return None when both logs are equal, else the index and time of the first difference, the log
    that ended before it (or None) and the pins that differ, as (name, reference value, copy value)."""
    for index in range(max(len(reference), len(copy))):
        if index >= len(reference):
            return index, copy[index].split()[0], "reference", []
        if index >= len(copy):
            return index, reference[index].split()[0], "copy", []
        if reference[index] == copy[index]:
            continue
        reference_time, *reference_values = reference[index].split()
        copy_time, *copy_values = copy[index].split()
        # The log that changes later still holds its previous values at the earlier time.
        unknown = ["-"] * len(names)
        if float(reference_time) < float(copy_time):
            time = reference_time
            copy_values = copy[index - 1].split()[1:] if index else unknown
        elif float(copy_time) < float(reference_time):
            time = copy_time
            reference_values = reference[index - 1].split()[1:] if index else unknown
        else:
            time = reference_time
        pins = [(name, left, right) for name, left, right in zip(names, reference_values, copy_values) if left != right]
        return index, time, None, pins
    return None


def describe(difference, reference_label, copy_label):
    index, time, ended, pins = difference
    if ended == "reference":
        return "at %s ns the %s changes after the %s's last change" % (time, copy_label, reference_label)
    if ended == "copy":
        return "at %s ns the %s changes after the %s's last change" % (time, reference_label, copy_label)
    listed = ["%s %s %s %s %s" % (name, reference_label, left, copy_label, right) for name, left, right in pins]
    return "at %s ns (change %d): %s" % (time, index + 1, ", ".join(listed))


def describe_line(difference, reference, reference_label, copy_label):
    """Name the first differing line of the pin log, with its time, byte clock cycle and pins."""
    index, time, ended, pins = difference
    place = "at pin log line %d (%s ns, byte clock cycle %d)" % (index + 2, time, byte_clock_cycle(reference, time))
    if ended == "reference":
        return "%s: the %s log goes on after the %s log ends" % (place, copy_label, reference_label)
    if ended == "copy":
        return "%s: the %s log ends before the %s log" % (place, copy_label, reference_label)
    listed = ["%s %s %s %s %s" % (name, reference_label, left, copy_label, right) for name, left, right in pins]
    return "%s: %s" % (place, ", ".join(listed))


def byte_clock_cycle(reference, time):
    """Count the rising edges of outa_clk in the reference log up to the given time."""
    cycles = 0
    previous = None
    for line in reference:
        fields = line.split()
        if float(fields[0]) > float(time):
            break
        if previous == "0" and fields[1] == "1":
            cycles += 1
        previous = fields[1]
    return cycles


def read_reference(folder, reference, runs, limit, label, differs=None):
    """Return the usable runs of the reference copy, printing one line for each, and the runs that are not.
    A run listed as differing may fail the bench in the reference."""
    usable = {}
    broken = []
    for run in runs:
        base = os.path.join(folder, reference, run)
        status = read_status(base + ".status")
        names, changes = read_pins(base + ".pins")
        problem = run_problem(status, changes, limit)
        if problem is None and not bench_passed(status) and run not in (differs or {}):
            problem = "does not end with BENCH PASS (exit %s, last line '%s')" % (status.get("exit"), status.get("last"))
        if problem is None and not names:
            problem = "pin log without its header line"
        if problem:
            broken.append(run)
            print("%-9s %-20s FAIL: %s" % (label, run, problem))
        else:
            usable[run] = (names, changes, status)
            print("%-9s %-20s BENCH PASS %7d changes %6s s" % (label, run, len(changes), status.get("seconds")))
    return usable, broken


def compare_run(folder, copy, run, names, reference_changes, limit):
    """Return the problem of one run of a copy (or None), the copy's changes and status, the difference, and
    whether the logs could be compared at all."""
    base = os.path.join(folder, copy, run)
    status = read_status(base + ".status")
    copy_names, changes = read_pins(base + ".pins")
    difference = None
    checked = False
    problem = run_problem(status, changes, limit)
    if problem is None and copy_names != names:
        problem = "pin log names other pins"
    if problem is None:
        checked = True
        difference = first_difference(names, reference_changes, changes)
        if difference:
            problem = "differs"
        elif not bench_passed(status):
            problem = "pins equal, but the run fails (exit %s, last line '%s')" % (status.get("exit"), status.get("last"))
    return problem, changes, status, difference, checked


def pin_histories(names, changes):
    """Return each pin's changes as a list of (time, value), from the lines of changes."""
    histories = {name: [] for name in names}
    for line in changes:
        time, *values = line.split()
        for name, value in zip(names, values):
            history = histories[name]
            if not history or history[-1][1] != value:
                history.append((time, value))
    return histories


def compare_listed_run(names, reference_changes, changes, allowed):
    """For a run listed as differing, return the pins outside the list that differ, and the first difference of
    each listed pin as (pin, change index, reference time, copy time)."""
    reference = pin_histories(names, reference_changes)
    copy = pin_histories(names, changes)
    others = [name for name in names if name not in allowed and reference[name] != copy[name]]
    listed = []
    for name in names:
        if name not in allowed or reference[name] == copy[name]:
            continue
        left, right = reference[name], copy[name]
        for index in range(max(len(left), len(right))):
            if index >= len(left) or index >= len(right) or left[index] != right[index]:
                listed.append((name, index + 1, left[index][0] if index < len(left) else "end",
                               right[index][0] if index < len(right) else "end"))
                break
    return others, listed


def parse_differs(items, names_known=None):
    """Read RUN=PIN,PIN or RUN=all items into a dictionary of run to pin set (None for all pins)."""
    differs = {}
    for item in items or []:
        run, _, pins = item.rpartition("=")
        if not run or not pins:
            raise SystemExit("pin traces: FAIL, --differs %s is not RUN=PIN,PIN or RUN=all" % item)
        differs[run] = None if pins == "all" else set(pins.split(","))
    return differs


def compare_mutants(args):
    numbers = {}
    with open(args.list) as handle:
        for line in handle:
            fields = line.split(None, 2)
            if len(fields) == 3:
                numbers[fields[0][:-len(".patch")]] = (fields[1], fields[2].strip())

    # DESIGN RUNS
    design, broken = read_reference(args.folder, args.reference, args.runs, args.limit, "design")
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
            problem, changes, status, difference, _ = compare_run(args.folder, copy, run, names, design_changes,
                                                                  args.limit)
            if difference:
                problem = "differs " + describe(difference, "design", "mutant")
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


def compare_copies(args):
    differs = parse_differs(args.differs)
    unknown = [run for run in differs if run not in args.runs]
    if unknown:
        print("%s: FAIL, runs listed as differing are not run: %s" % (args.summary, " ".join(unknown)))
        return 2

    # REFERENCE RUNS
    reference, broken = read_reference(args.folder, args.reference, args.runs, args.limit, args.reference, differs)
    if broken:
        print("%s: FAIL, the runs %s of %s are not usable" % (args.summary, " ".join(broken), args.reference))
        return 2

    # COPIES AGAINST THE REFERENCE
    failed = 0
    for copy in args.copies:
        compared = 0
        lines = 0
        passed = 0
        listed = 0
        problems = []
        for run in args.runs:
            names, reference_changes, reference_status = reference[run]
            problem, changes, status, difference, checked = compare_run(args.folder, copy, run, names,
                                                                        reference_changes, args.limit)
            if status is not None and bench_passed(status):
                passed += 1
            if checked:
                compared += 1
                lines += difference[0] if difference else len(changes)
            if run in differs and checked:
                problem = listed_problem(run, differs[run], names, reference_changes, changes, status, difference,
                                         args.reference, copy)
                if problem is None:
                    listed += 1
                    continue
            elif difference:
                problem = "differs %s, bench %s" % (describe_line(difference, reference_changes, args.reference, copy),
                                                    "PASS" if bench_passed(status) else "FAIL")
            if problem:
                problems.append(run)
                print("%-9s %-20s FAIL: %s" % (copy, run, problem))
            else:
                print("%-9s %-20s equal %7d changes %6s s" % (copy, run, len(changes), status.get("seconds")))
        if problems:
            failed += 1
            result = "FAIL in %d runs (%s), bench passes in %d of %d runs" % (len(problems), " ".join(problems),
                                                                              passed, len(args.runs))
        else:
            result = "PASS"
        if listed:
            result += ", %d listed runs differ as listed" % listed
        print("%s: %s against %s, %d runs compared, %d lines compared, %s" % (args.summary, copy, args.reference,
                                                                              compared, lines, result))
    return 1 if failed else 0


def listed_problem(run, allowed, names, reference_changes, changes, status, difference, reference_label, copy):
    """Judge a run that is listed as differing: it must differ, only in its listed pins, and pass the bench.
    Print what differs and return None, or return the problem."""
    if not difference:
        return "listed as differing, but the pins are equal"
    if not bench_passed(status):
        return "listed as differing, and the run fails (exit %s, last line '%s')" % (status.get("exit"),
                                                                                     status.get("last"))
    first = describe_line(difference, reference_changes, reference_label, copy)
    if allowed is None:
        print("%-9s %-20s differs as listed (all pins): first %s" % (copy, run, first))
        return None
    others, listed = compare_listed_run(names, reference_changes, changes, allowed)
    if others:
        return "listed as differing in %s only, but %s differ too; first %s" % (",".join(sorted(allowed)),
                                                                               ", ".join(others), first)
    for name, index, left, right in listed:
        print("%-9s %-20s differs as listed: %s from its change %d (%s %s ns, %s %s ns)" % (
            copy, run, name, index, reference_label, left, copy, right))
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare the pin logs of RTL copies with those of a reference copy.")
    parser.add_argument("--folder", required=True, help="folder of the copies, with the reference in it")
    parser.add_argument("--reference", default="design", help="copy that the others must equal")
    parser.add_argument("--list", help="patch list of the mutants: patch, mutant number, description")
    parser.add_argument("--limit", required=True, help="seconds allowed to a run, for the messages")
    parser.add_argument("--runs", required=True, nargs="+", help="run names")
    parser.add_argument("--summary", default="pin traces", help="start of the summary line of each copy")
    parser.add_argument("--differs", action="append",
                        help="RUN=PIN,PIN (or RUN=all): a run that must differ, and only in those pins")
    copies = parser.add_mutually_exclusive_group(required=True)
    copies.add_argument("--mutants", nargs="+", help="mutated copies, named as their patches without .patch")
    copies.add_argument("--copies", nargs="+", help="copies compared with the reference")
    args = parser.parse_args()

    if args.mutants:
        if not args.list:
            parser.error("--mutants needs --list")
        return compare_mutants(args)
    return compare_copies(args)


if __name__ == "__main__":
    sys.exit(main())
