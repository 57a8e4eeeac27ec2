#!/usr/bin/env python3
# ============================================================================
# rates.py : the single-quadrant rate loads and their listed figures
# ============================================================================

"""Runs the testbench on every rate load and holds each kind's lowest rate to its listed figure.

The loads are written by model/cct_cases.py --rates. Each run must end in
BENCH PASS and print exactly one FIGURE line of its kind. For each kind in
the figures file, every load must have run, and the lowest rate must be at
least the listed figure. A log that is missing, a run without a verdict or
a figure, a line that cannot be read and a kind without loads all fail.

    rates.py run   --bench BIN --cases DIR --logs DIR --figures FILE [--jobs N]
    rates.py check --logs DIR --figures FILE
"""

import argparse
import concurrent.futures
import re
import subprocess
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (\w+)_hits_per_kcycle (\d+(?:\.\d+)?)$")
CASE = re.compile(r"^rate_(\w+)_(\d+)$")


def read_figures(path):
    """Kind, number of loads and listed figure from each line; # starts a comment."""
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 3 or not fields[1].isdigit() or not re.fullmatch(r"\d+(\.\d+)?", fields[2]):
            raise ValueError(f"{path}:{number}: expected 'kind loads figure', read '{line}'")
        figures[fields[0]] = (int(fields[1]), float(fields[2]))
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def run_one(bench, cases, logs, name):
    log = Path(logs) / f"{name}.log"
    with open(log, "w") as handle:
        try:
            subprocess.run([bench, f"+test={name}", f"+cases={cases}", "+period_ns=9.615"],
                           stdout=handle, stderr=subprocess.STDOUT, timeout=600, check=False)
        except subprocess.TimeoutExpired:
            handle.write("\nERROR rate run timed out after 600 s\n")
    return name


def judge_log(path, kind):
    """The run's rate, or the reason that it has none."""
    verdicts = []
    rates = []
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("BENCH "):
            verdicts.append(line.strip())
        elif line.startswith("FIGURE"):
            match = FIGURE.match(line.strip())
            if not match:
                return None, f"unreadable figure line '{line.strip()}'"
            if match.group(1) != kind:
                return None, f"figure of kind {match.group(1)} in a load of kind {kind}"
            rates.append(float(match.group(2)))
    if verdicts != ["BENCH PASS"]:
        return None, f"verdict {verdicts[-1] if verdicts else 'missing'}"
    if len(rates) != 1:
        return None, f"{len(rates)} figure lines"
    return rates[0], None


def check(logs, figures_path):
    try:
        figures = read_figures(figures_path)
    except (OSError, ValueError) as error:
        print(f"RATES FAIL: {error}")
        return 1
    found = {kind: {} for kind in figures}
    failures = []
    for log in sorted(Path(logs).glob("rate_*.log")):
        match = CASE.match(log.stem)
        if not match or match.group(1) not in figures:
            failures.append(f"{log.name}: not a load of a listed kind")
            continue
        kind, load = match.group(1), int(match.group(2))
        rate, reason = judge_log(log, kind)
        if reason:
            failures.append(f"{log.name}: {reason}")
        else:
            found[kind][load] = rate
    for kind, (loads, listed) in figures.items():
        missing = [load for load in range(1, loads + 1) if load not in found[kind]]
        rates = found[kind]
        if missing:
            failures.append(f"{kind}: no rate from loads {' '.join(str(load) for load in missing)}")
        if not rates:
            print(f"{kind:13s} no loads")
            continue
        lowest = min(rates.values())
        listing = " ".join(f"{rates[load]:.1f}" for load in sorted(rates))
        verdict = "meets" if lowest >= listed else "UNDER"
        print(f"{kind:13s} {len(rates)} loads, lowest {lowest:.1f}, highest {max(rates.values()):.1f}, "
              f"listed {listed:.1f}: {verdict} ({listing})")
        if lowest < listed:
            failures.append(f"{kind}: lowest {lowest:.1f} under the listed {listed:.1f}")
    for failure in failures:
        print(f"ERROR {failure}")
    print("RATES PASS" if not failures else f"RATES FAIL: {len(failures)} errors")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("action", choices=("run", "check"))
    parser.add_argument("--bench")
    parser.add_argument("--cases")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.action == "run":
        if not arguments.bench or not arguments.cases:
            parser.error("run needs --bench and --cases")
        names = sorted(path.stem for path in Path(arguments.cases).glob("rate_*.hex"))
        if not names:
            print(f"RATES FAIL: no rate loads in {arguments.cases}")
            return 1
        Path(arguments.logs).mkdir(parents=True, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for name in pool.map(lambda name: run_one(arguments.bench, arguments.cases, arguments.logs, name), names):
                pass
    return check(arguments.logs, arguments.figures)


if __name__ == "__main__":
    sys.exit(main())
