#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent


class ProofFailure(Exception):
    pass


class Job:
    def __init__(self, spec, args):
        self.unit, *self.params = spec.split(":")
        self.label = " ".join([self.unit] + self.params)
        self.folder = Path(args.build) / "_".join([self.unit] + [p.replace("=", "_") for p in self.params])
        self.args = args
        self.deadline = 0.0

    def run(self, command, log, extra_env):
        remaining = self.deadline - time.monotonic()
        if remaining <= 0:
            raise ProofFailure(f"no proof within {self.args.limit:g} s")
        env = dict(os.environ, TMPDIR="/tmp", **extra_env)
        with open(log, "w") as stream:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=env,
                                       start_new_session=True)
            try:
                return process.wait(timeout=remaining)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise ProofFailure(f"no proof within {self.args.limit:g} s (stopped in {Path(log).name})")

    def read(self, side, rtl):
        source = Path(rtl) / f"{self.unit}.v"
        if not source.is_file():
            raise ProofFailure(f"rtl/{self.unit}.v is missing from " + (self.args.name if side == "gold" else str(rtl)))

        # A size that a unit does not have (yet) is left out on that side
        declared = set(re.findall(r"\bparameter\s+(?:integer\s+)?(\w+)", source.read_text()))
        params = [param for param in self.params + self.args.sizes if param.split("=")[0] in declared]
        if side == "gate":
            unknown = [param for param in self.params if param.split("=")[0] not in declared
                       and param.split("=")[0] not in self.gold_declared]
            if unknown:
                raise ProofFailure(f"{self.unit} has no parameter {', '.join(unknown)} on either side")
        else:
            self.gold_declared = declared
        raw = self.folder / f"{side}_read.json"
        status = self.run(["yosys", "-q", "-c", str(HERE / "read_unit.tcl")], self.folder / f"{side}_read.log", {
            "GATES_UNIT": self.unit,
            "GATES_PARAMS": " ".join(params),
            "GATES_BOXES": " ".join(self.args.boxes.get(self.unit, [])),
            "GATES_RTL": str(rtl),
            "GATES_LIBS": " ".join(self.args.lib),
            "GATES_JSON": str(raw),
        })
        if status != 0:
            raise ProofFailure(f"reading {side} failed, see {self.folder / (side + '_read.log')}")

        ideal = self.folder / f"{side}.json"
        command = [sys.executable, str(HERE / "ideal_gates.py"), str(raw), str(ideal), "--top", self.unit,
                   "--tie", "scan_en", "--registers", str(self.folder / f"{side}.registers"),
                   "--wires", str(self.folder / f"{side}.wires"), "--box-suffix", f"_{side}"]
        if side == "gate":
            command += [item for scope in self.args.strip_scope for item in ("--strip-scope", scope)]
        if side == "gate" and self.args.expect_gates:
            command.append("--expect-gates")
        log = self.folder / f"{side}_gates.log"
        if self.run(command, log, {}) != 0:
            raise ProofFailure(Path(log).read_text().strip().splitlines()[-1].removeprefix("ideal_gates: "))
        return Path(log).read_text().strip().splitlines()[-1]

    def drop_tied_box_pins(self):
        sides = {side: json.loads((self.folder / f"{side}.json").read_text()) for side in ("gold", "gate")}
        tops = {side: design["modules"][self.unit] for side, design in sides.items()}
        for name, cell in tops["gate"]["cells"].items():
            if cell["type"] not in sides["gate"]["modules"] or cell["type"] == self.unit:
                continue
            old = tops["gold"]["cells"].get(name)
            if old is None:
                continue
            for pin in sorted(set(cell["connections"]) - set(old["connections"])):
                bits = cell["connections"][pin]
                if cell["port_directions"].get(pin) != "input" or any(bit not in ("0", "1") for bit in bits):
                    raise ProofFailure(f"pin {pin} of {name} is new and not tied to a constant")
                del cell["connections"][pin]
                del cell["port_directions"][pin]
                del sides["gate"]["modules"][cell["type"]]["ports"][pin]
        (self.folder / "gate.json").write_text(json.dumps(sides["gate"]))

    def prove(self):
        self.deadline = time.monotonic() + self.args.limit
        shutil.rmtree(self.folder, ignore_errors=True)
        self.folder.mkdir(parents=True)

        self.read("gold", self.args.release_rtl)
        gates = self.read("gate", self.args.rtl)
        gate_count = int(re.search(r": (\d+) clock gates", gates).group(1))
        bits = int(re.search(r"(\d+) register bits", gates).group(1))

        # Same register names on both sides
        gold_registers = dict(line.split() for line in (self.folder / "gold.registers").read_text().splitlines())
        gate_registers = dict(line.split() for line in (self.folder / "gate.registers").read_text().splitlines())
        missing = sorted(set(gold_registers) - set(gate_registers))
        added = sorted(set(gate_registers) - set(gold_registers))
        resized = sorted(name for name in set(gold_registers) & set(gate_registers)
                         if gold_registers[name] != gate_registers[name])
        if missing or added or resized:
            raise ProofFailure("registers not paired by name: "
                               + ", ".join([f"{name} ({self.args.name} only)" for name in missing[:4]]
                                           + [f"{name} (current only)" for name in added[:4]]
                                           + [f"{name} (other width)" for name in resized[:4]]))

        # A pin that only the current side's box has must be tied, since the
        # release could not drive it. It is dropped from the proof.
        self.drop_tied_box_pins()

        # Only registers and ports are paired, because a combinational wire may
        # keep its name and change its job (a loop index ends at another value).
        wires = set()
        for side in ("gold", "gate"):
            wires.update((self.folder / f"{side}.wires").read_text().split())
        (self.folder / "unpaired").write_text("".join(f"{name}\n" for name in sorted(wires)))

        log = self.folder / "prove.log"
        status = self.run(["yosys", "-c", str(HERE / "prove_unit.tcl")], log, {
            "GATES_UNIT": self.unit,
            "GATES_LIBS": " ".join(self.args.lib),
            "GATES_GOLD": str(self.folder / "gold.json"),
            "GATES_GATE": str(self.folder / "gate.json"),
            "GATES_UNPAIRED": str(self.folder / "unpaired"),
            "GATES_BOXES": " ".join(self.args.boxes.get(self.unit, [])),
        })
        text = log.read_text(errors="replace")
        counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
        if status != 0 or not counts:
            total = re.findall(r"Found a total of (\d+) unproven", text)
            if total:
                names = sorted(set(re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold", text)))
                shown = ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
                raise ProofFailure(f"{total[-1]} points unproven in {shown}")
            error = re.findall(r"^ERROR: (.*)$", text, re.M)
            raise ProofFailure(error[-1] if error else f"the prover ended with status {status}, see {log}")
        proven, unproven = (int(value) for value in counts[-1])
        if unproven:
            raise ProofFailure(f"{unproven} points unproven")
        return f"{proven} points, {bits} register bits, {gate_count} gates"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("jobs", nargs="+", metavar="UNIT[:PARAM=VALUE]")
    parser.add_argument("--release", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--limit", type=float, default=1200)
    parser.add_argument("--parallel", type=int, default=1)
    parser.add_argument("--summary")
    parser.add_argument("--name", default="release 2.0", help="the release in messages")
    parser.add_argument("--check", default="gates-vs-2.0", help="the check in messages")
    parser.add_argument("--no-expect-gates", dest="expect_gates", action="store_false",
                        help="accept a current unit without clock gates")
    parser.add_argument("--sizes", default="", metavar="PARAM=VALUE,...",
                        help="parameters given to every unit that declares them")
    parser.add_argument("--strip-scope", action="append", default=[], metavar="NAME",
                        help="a generate block of the current RTL left out of its paths")
    parser.add_argument("--boxes", action="append", default=[], metavar="UNIT=MODULE,...",
                        help="modules kept as boxes in UNIT's proof, compared at their pins")
    args = parser.parse_args()
    args.sizes = [size for size in args.sizes.split(",") if size]
    args.boxes = {unit: modules.split(",") for unit, modules in (item.split("=", 1) for item in args.boxes)}

    # Release RTL from git
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    release = build / "release"
    shutil.rmtree(release, ignore_errors=True)
    release.mkdir()
    archive = subprocess.run(["git", "archive", args.release, "rtl"], capture_output=True)
    if archive.returncode != 0:
        print(f"{args.check}: FAIL, commit {args.release} cannot be read: "
              f"{archive.stderr.decode().strip()}", file=sys.stderr)
        return 1
    subprocess.run(["tar", "-x", "-C", str(release)], input=archive.stdout, check=True)
    args.release_rtl = release / "rtl"
    args.rtl = Path(args.rtl).resolve()
    for lib in args.lib:
        if not Path(lib).is_file():
            print(f"{args.check}: FAIL, {lib} is missing", file=sys.stderr)
            return 1

    def attempt(job):
        start = time.monotonic()
        try:
            detail, verdict = job.prove(), "PASS"
        except ProofFailure as failure:
            detail, verdict = str(failure), "FAIL"
        return f"{job.label:<18} {detail:<52} {time.monotonic() - start:7.1f} s  {verdict}"

    jobs = [Job(spec, args) for spec in args.jobs]
    lines = []
    with ThreadPoolExecutor(max_workers=args.parallel) as pool:
        for line in pool.map(attempt, jobs):
            print(line, flush=True)
            lines.append(line)

    if args.summary:
        Path(args.summary).write_text("\n".join(lines) + "\n")
    failed = sum(line.endswith("FAIL") for line in lines)
    if failed:
        print(f"{args.check}: FAIL, {failed} of {len(lines)} proofs not passed", file=sys.stderr)
        return 1
    print(f"{args.check}: PASS, {len(lines)} proofs against {args.name} ({args.release})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
