#!/usr/bin/env python3
import json
import os
import shlex
import subprocess
import sys
import time


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()) or "default"


def main():
    folder = sys.argv[1]
    with open(os.environ.get("BENCH_DESIGN") or "design.json") as source:
        design = json.load(source)
    bench = design["bench"]
    names = (design.get("defines") or []) + (bench.get("defines") or [])
    defines = [f"+define+{name}" for name in dict.fromkeys(names)]
    period = design["clocks"][0]["period_ns"]
    sources = os.environ["BENCH_SOURCES"].split() + bench["files"]
    includes = [f"+incdir+{path}" for path in design.get("inc") or []] + \
               [f"+incdir+{path}" for path in bench.get("inc") or []]
    os.makedirs(folder, exist_ok=True)

    passed = failed = 0
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        command = shlex.split(os.environ["SIM"]) + ["sim", "--top", bench["top"], "--seed", "1",
                                                    "--cache", os.path.join(folder, "cache")]
        command += includes + defines + sources + shlex.split(plusargs) + [f"+period_ns={period}"]
        start = time.time()
        with open(os.path.join(folder, name + ".log"), "w") as log:
            log.write(shlex.join(command) + "\n")
            log.flush()
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        with open(os.path.join(folder, name + ".log")) as log:
            lines = [line.strip() for line in log if line.strip()]
        verdict = status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
        passed += verdict
        failed += not verdict
        print(f"{'PASS' if verdict else 'FAIL'}  {name}  ({time.time() - start:.1f} s, {folder}/{name}.log)")

    print(f"bench: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
