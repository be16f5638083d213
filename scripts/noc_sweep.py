#!/usr/bin/env python3
# ----------------------------------------------------------------------
# noc_sweep.py
# Tile rates against NoC round trip and order
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import csv
import re
import statistics
import subprocess
import sys
from pathlib import Path

PERIOD_NS = 1.122
ROUND_TRIPS = list(range(100, 401, 25))
SPREAD_PERCENT = 50
LIMITS = (24.0, 28.6)

CASES = [
    ("in order", []),
    ("reordered", ["+noc_reorder=1"]),
    ("spread", [f"+noc_spread={SPREAD_PERCENT}"]),
    ("reordered and spread", ["+noc_reorder=1", f"+noc_spread={SPREAD_PERCENT}"]),
]

RUNS = {
    "workload": "tile_cycles",
    "incoherent": "tile_cycles_incoherent",
}

# The only errors that a slow NoC may cause are the runs' own rate limits
RATE_ERROR = re.compile(r"^ERROR: (workload|incoherent): [0-9.]+ cycles a tile, "
                        r"(the specification allows 24|8K60 allows 28\.6) ")


# ======================================================================
# One run
# ======================================================================

def run_bench(bench, test, round_trip, case_arguments, seed, log_dir):
    arguments = [f"+test={test}", f"+noc_round_trip={round_trip}", f"+noc_seed={seed}", *case_arguments,
                 f"+period_ns={PERIOD_NS}"]
    name = "_".join(a.lstrip("+").replace("=", "") for a in arguments[:-1])
    try:
        result = subprocess.run([bench, *arguments], capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as timeout:
        output = (timeout.stdout or b"").decode(errors="replace") + "\nnoc_sweep: timed out after 300 s\n"
        status = -1
    (log_dir / f"{name}.log").write_text(output)

    figure = None
    for line in output.splitlines():
        match = re.match(rf"^FIGURE {RUNS[test]} ([0-9.]+)$", line)
        if match:
            figure = float(match.group(1))
    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    other_errors = [line for line in errors if not RATE_ERROR.match(line)]
    finished = "BENCH PASS" in output or "BENCH FAIL" in output
    problem = ""
    if figure is None:
        problem = "no figure"
    elif not finished:
        problem = f"no verdict (exit {status})"
    elif other_errors:
        problem = other_errors[0]
    elif not errors and status != 0:
        problem = f"exit {status} without an error"
    return {"test": test, "round_trip": round_trip, "seed": seed, "figure": figure, "problem": problem,
            "log": f"{name}.log"}


# ======================================================================
# Crossings
# ======================================================================

# Round trip at which the rate first rises past the limit, interpolated
# linearly between the two points around it
def crossing(points, limit):
    if points[0][1] > limit:
        return f"below {points[0][0]}"
    for (low_trip, low_rate), (high_trip, high_rate) in zip(points, points[1:]):
        if low_rate <= limit < high_rate:
            return f"{low_trip + (limit - low_rate) * (high_trip - low_trip) / (high_rate - low_rate):.0f}"
    return f"above {points[-1][0]}"


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="tile rates against the NoC round trip and order")
    parser.add_argument("--bench", required=True, help="testbench executable")
    parser.add_argument("--out", required=True, help="folder for the table, the figures and the logs")
    parser.add_argument("--seeds", type=int, default=8, help="seeds of each random case")
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()

    out = Path(options.out)
    log_dir = out / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)

    jobs = []
    for case, case_arguments in CASES:
        seeds = [1] if not case_arguments else list(range(1, options.seeds + 1))
        for test in RUNS:
            for round_trip in ROUND_TRIPS:
                for seed in seeds:
                    jobs.append((case, test, round_trip, case_arguments, seed))

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(run_bench, options.bench, test, round_trip, arguments, seed, log_dir): case
                   for case, test, round_trip, arguments, seed in jobs}
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            result["case"] = futures[future]
            results.append(result)

    results.sort(key=lambda r: ([c for c, _ in CASES].index(r["case"]), r["test"], r["round_trip"], r["seed"]))
    with open(out / "noc_sweep.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=["case", "test", "round_trip", "seed", "figure", "problem", "log"])
        writer.writeheader()
        writer.writerows(results)

    # Mean and worst over the seeds of each point
    failed = [r for r in results if r["problem"]]
    summary = {}
    for r in results:
        if r["figure"] is not None:
            summary.setdefault((r["case"], r["test"], r["round_trip"]), []).append(r["figure"])

    lines = [f"NoC sweep: {len(results)} runs, spread +/-{SPREAD_PERCENT}% uniform, {options.seeds} seeds "
             f"a random case, mean (worst) cycles a tile", ""]
    header = f"{'case':<22}{'run':<12}" + "".join(f"{t:>14}" for t in ROUND_TRIPS)
    lines.append(header)
    for case, _ in CASES:
        for test in RUNS:
            cells = []
            for round_trip in ROUND_TRIPS:
                figures = summary.get((case, test, round_trip), [])
                cells.append(f"{statistics.mean(figures):.2f} ({max(figures):.2f})" if figures else "missing")
            lines.append(f"{case:<22}{test:<12}" + "".join(f"{c:>14}" for c in cells))

    lines += ["", "Crossings, round trip in cycles, interpolated linearly between sweep points",
              f"{'case':<22}{'run':<12}{'mean 24':>10}{'worst 24':>10}{'mean 28.6':>11}{'worst 28.6':>12}"]
    for case, _ in CASES:
        for test in RUNS:
            points = [(t, summary.get((case, test, t))) for t in ROUND_TRIPS]
            if any(f is None for _, f in points):
                lines.append(f"{case:<22}{test:<12}  points missing")
                continue
            mean = [(t, statistics.mean(f)) for t, f in points]
            worst = [(t, max(f)) for t, f in points]
            lines.append(f"{case:<22}{test:<12}" + f"{crossing(mean, LIMITS[0]):>10}{crossing(worst, LIMITS[0]):>10}"
                         f"{crossing(mean, LIMITS[1]):>11}{crossing(worst, LIMITS[1]):>12}")

    lines.append("")
    for r in failed:
        lines.append(f"FAIL {r['case']}, {r['test']} at {r['round_trip']} cycles, seed {r['seed']}: {r['problem']} "
                     f"({r['log']})")
    lines.append(f"{'FAIL' if failed else 'PASS'} noc sweep: {len(failed)} of {len(results)} runs with an error "
                 f"other than the rate limit, or without a figure")
    (out / "noc_sweep.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
