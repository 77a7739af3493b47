#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

GENERATOR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_cases.py")
WINDOW = re.compile(r"intake of tasks (\d+) to (\d+) took (\d+) cycles, ([\d.]+) M tasks/s")
NAMES = {("workload", 256): "recurring", ("workload", 3956): "written once", ("stream", 256): "stream"}


def draw(args, seed):
    folder = os.path.join(args.work, f"seed_{seed}")
    cases = os.path.join(folder, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    subprocess.run([sys.executable, GENERATOR, "--seed", str(seed), "--versions", str(args.versions),
                    "--credits", str(args.credits), "--out", cases, "workload", "stream"],
                   check=True, stdout=subprocess.DEVNULL)

    # The bench reads tests/cases/ from its working folder.
    rows = []
    for run in ("workload", "stream"):
        result = subprocess.run([args.bench, "+verilator+seed+1", f"+test={run}", f"+period_ns={args.period_ns}"],
                                cwd=folder, capture_output=True, text=True, timeout=300)
        # Verilator's own report lines start with a dash and follow the bench's last line.
        lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
        passed = result.returncode == 0 and lines[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in result.stdout
        verdict = "PASS" if passed else "FAIL"
        windows = WINDOW.findall(result.stdout)
        if not windows:
            rows.append((seed, run, "none", "", "", "", "", "FAIL"))
        for first, last, cycles, rate in windows:
            name = NAMES.get((run, int(first)), run)
            rows.append((seed, run, name, first, last, cycles, rate, verdict))

    if not args.keep:
        shutil.rmtree(folder)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="Verilator build of tb/tsu_tb.sv")
    parser.add_argument("--work", required=True, help="scratch folder for the regenerated cases")
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--last", type=int, default=200)
    parser.add_argument("--versions", type=int, default=1024)
    parser.add_argument("--credits", type=int, default=8)
    parser.add_argument("--period-ns", type=float, default=1.176)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--keep", action="store_true", help="keep each draw's cases")
    args = parser.parse_args()
    args.bench = os.path.abspath(args.bench)

    print("seed,run,window,first,last,cycles,mtasks_per_s,verdict", flush=True)
    seeds = range(args.first, args.last + 1)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for rows in pool.map(lambda seed: draw(args, seed), seeds):
            for row in rows:
                print(",".join(str(field) for field in row), flush=True)


if __name__ == "__main__":
    main()
