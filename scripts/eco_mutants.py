#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_mutants.py: mutants of an ECO's added logic against the testbench
# -----------------------------------------------------------------------------
"""Usage: eco_mutants.py SOURCES TABLE DESIGN WORK [JOBS]

Copies SOURCES (the patched rtl/ and tb/) to WORK, plants every mutant of
TABLE behind a run-time selection (+mutant=N, 0 for none), builds the
testbench once and runs every bench run of DESIGN for the unmutated design
and for each mutant, run by run. The unmutated design must pass every run,
and a mutant is caught when one of its runs fails or runs over 30 s, three
times the sign-off's time for a run; its later runs are then skipped. A survivor whose key (d2d_adapter_eco_mutant_
and its name) has a row in tb/pending, the project's list of open items, is
reported OPEN, and one that equivalent.txt beside TABLE names, with the
formal proof that it cannot change the ports (make formal), is reported
EQUIVALENT; any other survivor makes the exit status 1, and so does a
mutant named equivalent that a run tells apart.
"""

import collections
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SELECTOR = """package d2d_mutant;
  function automatic int select();
    int value;
    if (!$value$plusargs("mutant=%d", value)) value = 0;
    return value;
  endfunction
  int active = select();
endpackage
"""


def read_table(path):
    mutants = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        # Fields are parted by a bar with spaces round it, so "||" may stand in the texts
        fields = re.split(r"\s+\|\s+", line)
        if len(fields) != 4:
            raise SystemExit(f"{path}: four fields expected: {line}")
        name, file, original, mutated = [field.strip() for field in fields]
        mutants.append((name, file, original, mutated))
    if not mutants:
        raise SystemExit(f"no mutants in {path}")
    return mutants


def plant(work, mutants):
    sites = collections.OrderedDict()
    for number, (name, file, original, mutated) in enumerate(mutants, 1):
        sites.setdefault((file, original), []).append((number, mutated))
    for (file, original), choices in sites.items():
        path = work / file
        text = path.read_text()
        if text.count(original) != 1:
            raise SystemExit(f"{file}: '{original}' found {text.count(original)} times, not once")
        if original.endswith(";"):
            planted = "".join(f"if (d2d_mutant::active == {number}) begin {mutated} end else "
                              for number, mutated in choices) + f"begin {original} end"
        else:
            planted = "(" + "".join(f"(d2d_mutant::active == {number}) ? ({mutated}) : "
                                    for number, mutated in choices) + f"({original}))"
        path.write_text(text.replace(original, planted))


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    sources, table, design, work = (pathlib.Path(argument).resolve() for argument in sys.argv[1:5])
    jobs = int(sys.argv[5]) if len(sys.argv) > 5 else 4
    mutants = read_table(table)
    runs = json.load(open(design))["bench"]["plusargs"]

    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(sources / folder, work / folder)
    plant(work, mutants)
    (work / "tb" / "d2d_mutant.sv").write_text(SELECTOR)
    listing = (work / "tb" / "bench.f").read_text()
    (work / "tb" / "bench.f").write_text("tb/d2d_mutant.sv\n" + listing)

    # One build, by the bench's own script, with one short run
    build = work / "bench"
    environment = dict(os.environ, BENCH_BUILD=str(build.resolve()), BENCH_TESTS="latency")
    result = subprocess.run(["bash", "tb/run_bench.sh"],
                            cwd=work, env=environment, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    binary = build / "obj" / "d2d_tb"
    if not binary.exists():
        raise SystemExit(f"the testbench did not build; see {work / 'build.log'}")

    # A mutant's later runs are skipped once one of its runs has failed
    caught_numbers = set()

    def run(number, plusargs):
        log = work / "runs" / f"{number}_{plusargs.replace(' ', '').replace('+', '_')}.log"
        log.parent.mkdir(exist_ok=True)
        if number in caught_numbers:
            log.write_text("skipped: the mutant was caught by an earlier run\n")
            return number, plusargs, None
        try:
            done = subprocess.run([str(binary), *plusargs.split(), f"+mutant={number}", "+period_ns=0.88889"],
                                  cwd=work, capture_output=True, text=True, timeout=30)
            output = done.stdout + done.stderr
        except subprocess.TimeoutExpired:
            output = "BENCH FAIL: time-out"
        log.write_text(output)
        lines = [line for line in output.splitlines() if not line.startswith("- ")]
        passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output and "%Error" not in output
        if not passed and number != 0:
            caught_numbers.add(number)
        return number, plusargs, passed

    # Run by run, so that each mutant's first runs come early
    work_items = [(number, plusargs) for plusargs in runs for number in range(len(mutants) + 1)]
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda item: run(*item), work_items))

    failing = collections.defaultdict(list)
    skipped = collections.Counter()
    for number, plusargs, passed in results:
        if passed is None:
            skipped[number] += 1
        elif not passed:
            failing[number].append(plusargs)
    status = 0
    if failing[0]:
        print(f"ECO mutants: the unmutated design fails {', '.join(failing[0])}")
        status = 1
    pending = set()
    pending_file = pathlib.Path(__file__).resolve().parent.parent / "tb" / "pending"
    if pending_file.exists():
        pending = {line.split()[0] for line in pending_file.read_text().splitlines() if line.strip()}
    equivalent = {}
    equivalent_file = table.parent / "equivalent.txt"
    if equivalent_file.exists():
        for line in equivalent_file.read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            name, _, proof = (part.strip() for part in line.partition("|"))
            if not proof:
                raise SystemExit(f"{equivalent_file}: no proof named for {name}")
            equivalent[name] = proof
    caught = 0
    for number, (name, file, original, mutated) in enumerate(mutants, 1):
        if failing[number] and name in equivalent:
            print(f"CONFLICT  {name:18s} told apart by {', '.join(failing[number])}, yet named equivalent by {equivalent[name]}")
            status = 1
        elif failing[number]:
            caught += 1
            later = f" ({skipped[number]} later runs skipped)" if skipped[number] else ""
            print(f"CAUGHT    {name:18s} by {', '.join(failing[number])}{later}")
        elif name in equivalent:
            print(f"EQUIVALENT {name:17s} {file}: '{original}' as '{mutated}', proved by {equivalent[name]}")
        elif f"d2d_adapter_eco_mutant_{name}" in pending:
            print(f"OPEN      {name:18s} {file}: '{original}' as '{mutated}', listed in tb/pending")
        else:
            print(f"SURVIVED  {name:18s} {file}: '{original}' as '{mutated}'")
            status = 1
    proved = sum(1 for name, *_ in mutants if name in equivalent and not failing[[m[0] for m in mutants].index(name) + 1])
    print(f"ECO mutants: {caught} of {len(mutants)} caught, {proved} proved equivalent, {len(runs)} runs each")
    sys.exit(status)


main()
