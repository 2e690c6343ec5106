#!/usr/bin/env python3

import json
import pathlib
import re
import sys

build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build")
rows = []
failures = []


def add(figure, value, source):
    rows.append((figure, value, str(source)))


def read_lines(path):
    if not path.exists():
        failures.append(f"{path} is missing")
        add("missing", "-", path)
        return []
    return path.read_text(errors="replace").splitlines()


# SIGN-OFF COMMAND
report = build / "signoff_full" / "report.json"
if report.exists():
    data = json.loads(report.read_text())
    add("verdict", data.get("verdict", "none"), report)
    if data.get("verdict") != "PASS":
        failures.append(f"sign-off verdict {data.get('verdict')}")
    for name, figure in sorted(data.get("figures", {}).items()):
        value = figure.get("value") if isinstance(figure, dict) else figure
        add(name, value, report)
else:
    failures.append(f"{report} is missing")
    add("verdict", "missing", report)

# OWN CHECKS
checks = build / "checks"
scan = read_lines(checks / "scan_shift" / "run.log")
add("scan_shift", next((line for line in scan if line.startswith("SCAN SHIFT")), "no verdict"), checks / "scan_shift" / "run.log")
if not any(line.startswith("SCAN SHIFT PASS") for line in scan):
    failures.append("scan shift")

for design in ("rtl", "netlist"):
    path = checks / "reset_xcheck" / f"{design}.log"
    lines = read_lines(path)
    add(f"reset_xcheck_{design}", next((line for line in lines if line.startswith("RESET XCHECK")), "no verdict"), path)
    if not any(line.startswith("RESET XCHECK PASS") for line in lines):
        failures.append(f"reset check on the {design}")

path = checks / "static_figures" / "run.log"
lines = read_lines(path)
for line in lines:
    match = re.match(r"figure (\S+) (.+)", line)
    if match:
        add(match.group(1), match.group(2), path)
if not any(line.startswith("static figures: PASS") for line in lines):
    failures.append("static figures")

path = checks / "power" / "shares.txt"
lines = read_lines(path)
for line in lines:
    match = re.match(r"(full|25%|idle)\s+([\d.]+)\s+([\d.]+)", line)
    if match:
        add(f"cell_power_{match.group(1)}_mw", f"{match.group(2)} ({match.group(3)}% of full)", path)
if not any(line.startswith("power shares: PASS") for line in lines):
    failures.append("power shares")

path = build / "layout" / "6_final_clock.rpt"
lines = read_lines(path)
for line in lines:
    match = re.match(r"(slow|typical|fast)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", line)
    if match:
        add(f"clock_{match.group(1)}", f"latest {match.group(5)} ps, skew {match.group(6)} ps, port {match.group(7)} ps", path)
if "FAIL" in lines:
    failures.append("clock insertion or skew")

width = max(len(row[0]) for row in rows)
for figure, value, source in rows:
    print(f"{figure:<{width}}  {value}  [{source}]")
for failure in failures:
    print(f"failed: {failure}")
print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
