#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : flow results against the pending list
# ============================================================================
"""Fails when a placed or routed block misses a flow figure that
signoff/pending does not list, or when a listed row no longer fails."""

import argparse
import pathlib
import sys

# Figures read from each stage summary, with the bound they must meet
CHECKS = [
    ("setup_wns_ns", "setup_wns", lambda value: value >= 0.0),
    ("hold_wns_ns", "hold_wns", lambda value: value >= 0.0),
    ("sdc_warnings", "sdc_warnings", lambda value: value == 0),
    ("unconstrained", "unconstrained", lambda value: value == 0),
    ("unconnected_supply", "unconnected_supply", lambda value: value == 0),
    ("illegal_macros", "illegal_macros", lambda value: value == 0),
]

# Routed stages add the router's figures
ROUTED_STAGES = ("route", "eco")
ROUTED_CHECKS = [
    ("unrouted_nets", "unrouted_nets", lambda value: value == 0),
    ("drc_violations", "drc_violations", lambda value: value == 0),
    ("antenna_violations", "antenna_violations", lambda value: value == 0),
]


def pending_keys(path):
    keys = {}
    for line in path.read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        keys[key] = reason.strip()
    return keys


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) < 2:
            continue
        figures[parts[0]] = " ".join(parts[1:])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--floorplan", nargs="*", default=[], help="blocks whose floorplan check to read")
    parser.add_argument("--flat", help="table of the flat timing check, kept as .part while it fails")
    parser.add_argument("stages", nargs="*", help="BLOCK:STAGE, for example quad_labeler:place")
    arguments = parser.parse_args()

    pending_path = pathlib.Path(arguments.pending)
    pending = pending_keys(pending_path) if pending_path.exists() else {}
    failures = []

    for item in arguments.stages:
        block, _, stage = item.partition(":")
        summary = pathlib.Path(arguments.build) / block / "reports" / f"{stage}.summary.rpt"
        if not summary.exists():
            failures.append(f"{summary}: missing")
            continue
        figures = read_summary(summary)
        checks = CHECKS + (ROUTED_CHECKS if stage in ROUTED_STAGES else [])
        for field, name, passes in checks:
            key = f"{block}_{stage}_{name}"
            if field not in figures:
                failures.append(f"{summary}: no {field} line")
                continue
            try:
                value = float(figures[field])
            except ValueError:
                failures.append(f"{summary}: {field} is not a number ({figures[field]})")
                continue
            met = passes(value)
            listed = key in pending
            state = "met" if met else ("pending" if listed else "FAIL")
            print(f"{key:40s} {value:10.3f}  {state}")
            if not met and not listed:
                failures.append(f"{key} = {value} is not listed in {pending_path}")
            if met and listed:
                failures.append(f"{key} is met, so its row in {pending_path} must go")

    # Floorplan and scan check: the report keeps .part while any item fails
    for block in arguments.floorplan:
        reports = pathlib.Path(arguments.build) / block / "reports"
        report = reports / "floorplan_check.rpt"
        if not report.exists():
            report = reports / "floorplan_check.rpt.part"
        if not report.exists():
            failures.append(f"{block}: no floorplan check report")
            continue
        items = 0
        for line in report.read_text().splitlines():
            parts = line.split(None, 2)
            if len(parts) < 2 or parts[0] not in ("PASS", "FAIL"):
                continue
            items += 1
            key = f"{block}_floorplan_{parts[1]}"
            listed = key in pending
            figure = parts[2] if len(parts) > 2 else ""
            state = "met" if parts[0] == "PASS" else ("pending" if listed else "FAIL")
            print(f"{key:40s} {figure[:40]:40s} {state}")
            if parts[0] == "FAIL" and not listed:
                failures.append(f"{key} fails ({figure}) and is not listed in {pending_path}")
            if parts[0] == "PASS" and listed:
                failures.append(f"{key} is met, so its row in {pending_path} must go")
        if items == 0:
            failures.append(f"{report}: no PASS or FAIL line")

    # Flat timing: one row for each mode and corner
    if arguments.flat:
        report = pathlib.Path(arguments.flat)
        if not report.exists():
            report = pathlib.Path(arguments.flat + ".part")
        rows = 0
        if not report.exists():
            failures.append(f"{arguments.flat}: no flat timing table")
        else:
            for line in report.read_text().splitlines():
                parts = line.split()
                if len(parts) != 7 or parts[6] not in ("PASS", "FAIL"):
                    continue
                rows += 1
                key = f"flat_timing_{parts[0]}_{parts[1]}"
                listed = key in pending
                state = "met" if parts[6] == "PASS" else ("pending" if listed else "FAIL")
                print(f"{key:40s} setup {parts[2]:>9s} hold {parts[4]:>9s}  {state}")
                if parts[6] == "FAIL" and not listed:
                    failures.append(f"{key} fails (setup {parts[2]}, hold {parts[4]} ns) and is not listed in {pending_path}")
                if parts[6] == "PASS" and listed:
                    failures.append(f"{key} is met, so its row in {pending_path} must go")
            if rows == 0:
                failures.append(f"{report}: no mode and corner rows")

    for failure in failures:
        print(f"flow gate: {failure}", file=sys.stderr)
    print("FLOW GATE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
