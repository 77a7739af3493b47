import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netsim import CLOCK_GATE_MODEL, MACRO_MODEL, CheckError, result, run  # noqa: E402

NAME = "assertions"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=300, help="limit for each run")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    try:
        failures, runs = check(args)
    except CheckError as error:
        return result(NAME, args.out, False, str(error))
    if failures:
        return result(NAME, args.out, False, f"{len(failures)} of {runs} runs failed: " + "; ".join(failures))
    return result(NAME, args.out, True, f"{runs} of {runs} runs passed with the RTL's assertions on")


def check(args):
    design = json.load(open(args.design))
    bench = design["bench"]
    files = design["files"]
    if args.rtl:
        files = [os.path.join(args.rtl, os.path.relpath(path, "rtl")) if path.startswith("rtl/") else path
                 for path in files]
    period = design["clocks"][0]["period_ns"]
    work = os.path.join(args.out, NAME)
    os.makedirs(work, exist_ok=True)

    # MODELS
    # The macros take the plain write of the kit's model, and the clock gate is written out because the
    # RTL instantiates the library cell.
    models = os.path.join(work, "models.sv")
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name, bits in (("fakeram_256x64", 64), ("fakeram7_256x32", 32)):
            handle.write(MACRO_MODEL.format(name=name, msb=bits - 1, bits=bits, delay=0))
        handle.write(CLOCK_GATE_MODEL.format(name="ICGx1_ASAP7_75t_R"))

    # BUILD
    # The same bench as sign-off's, with --assert, so that every immediate assertion of the RTL is evaluated.
    obj = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--Mdir", obj,
               "--top-module", bench["top"], "-o", "bench", "-j", str(args.jobs)]
    command += [f"-D{define}" for define in bench.get("defines", [])]
    command += [f"-I{folder}" for folder in sorted({os.path.dirname(path) or "." for path in files + bench["files"]} | {"."})]
    command += [models] + files + bench["files"]
    run(command, 1800, os.path.join(work, "build.log"))

    # RUNS
    failures = []
    for plusargs in bench["plusargs"]:
        label = plusargs.lstrip("+")
        log = os.path.join(work, f"run.{label}.log")
        arguments = [os.path.join(obj, "bench"), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
        print("+ " + " ".join(arguments), flush=True)
        try:
            completed = subprocess.run(arguments, capture_output=True, text=True, timeout=args.seconds)
            output = completed.stdout + completed.stderr
            status = completed.returncode
        except subprocess.TimeoutExpired:
            output, status = "", None
        open(log, "w").write(output)
        lines = [line for line in output.splitlines() if line and not line.startswith("- ")]
        asserted = [line for line in lines if re.search(r"Assertion failed|%Error", line)]
        if status is None:
            failures.append(f"{label} timed out after {args.seconds} s")
        elif asserted:
            failures.append(f"{label}: {asserted[0].strip()}")
        elif status != 0 or lines[-1:] != ["BENCH PASS"] or "BENCH FAIL" in output:
            failures.append(f"{label} ended without BENCH PASS (status {status}, log {log})")
    return failures, len(bench["plusargs"])


if __name__ == "__main__":
    sys.exit(main())
