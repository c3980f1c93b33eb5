#!/usr/bin/env python3
"""Hold paths of two hold_paths.tcl logs, side by side."""
import re
import sys

PIN = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+) [\^v] (\S+) \((\S+)\)", re.M)


def read_paths(log):
    paths = {}
    for block in open(log).read().split("Startpoint:")[1:]:
        endpoint = re.search(r"Endpoint: (\S+)", block).group(1)
        launch_part, capture_part = block.split("data arrival time")[:2]
        launch_pins = PIN.findall(launch_part)
        capture_pins = PIN.findall(capture_part.split("clock uncertainty")[0])
        clock_pins = [pin for pin in launch_pins if re.search(r"/(CLK|clk)$", pin[2])]
        if not clock_pins or not capture_pins:
            sys.exit(f"hold_compare: FAIL, no clock pin in the path to {endpoint} in {log}")
        launch = float(clock_pins[0][1])
        arrival = float(launch_pins[-1][1])
        capture = float(capture_pins[-1][1])
        slack = float(re.search(r"^\s*([-\d.]+)\s+slack", block, re.M).group(1))
        paths.setdefault(endpoint, (launch, capture, arrival - launch, slack))
    if not paths:
        sys.exit(f"hold_compare: FAIL, no path in {log}")
    return paths


before = read_paths(sys.argv[1])
after = read_paths(sys.argv[2])
print("%-58s %7s %7s %6s %6s | %7s %7s %6s %6s | %6s %6s %6s" % (
    "endpoint", "launch", "capture", "data", "slack", "launch", "capture", "data", "slack",
    "dlaunch", "dcapt", "ddata"))
for endpoint, (launch, capture, data, slack) in after.items():
    if endpoint not in before:
        print(f"{endpoint[-58:]:58s} not in {sys.argv[1]}")
        continue
    b_launch, b_capture, b_data, b_slack = before[endpoint]
    print("%-58s %7.1f %7.1f %6.1f %6.1f | %7.1f %7.1f %6.1f %6.1f | %6.1f %6.1f %6.1f" % (
        endpoint[-58:], b_launch, b_capture, b_data, b_slack, launch, capture, data, slack,
        launch - b_launch, capture - b_capture, data - b_data))
