#!/usr/bin/env python3
"""List the worst setup and hold paths of each mode and corner.

Reads the path reports that `signoff run` writes for each mode and corner
(timing/MODE/CORNER/setup.rpt and hold.rpt under its output folder) and
prints, for the five paths of least slack in each, the startpoint and
endpoint with their clocks, the slack, and where the time goes: the launch
clock's arrival at the startpoint, the data path delay with its largest
stages, the capture clock's arrival at the endpoint, and the uncertainty,
pessimism removal and library time.

The script stops with an error on a missing report, a report without paths,
or a path block that it cannot read; it never skips one.

Usage: worst_paths.py SIGNOFF_OUT [--count N] [--modes func,shift]
       [--corners SS,FF]
"""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class ParseError(Exception):
    pass


def parse_line(line):
    """Split a report row into its numbers and its description."""
    tokens = line.split()
    numbers = []
    for token in tokens:
        if NUMBER.match(token):
            numbers.append(float(token))
        else:
            break
    description = " ".join(tokens[len(numbers):])
    return numbers, description


def parse_block(block, source):
    lines = block.splitlines()
    text = "\n".join(lines)
    start = re.search(r"^Startpoint: (\S+)(.*)$", text, re.M)
    end = re.search(r"^Endpoint: (\S+)(.*)$", text, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    group = re.search(r"^Path Group: (.*)$", text, re.M)
    if not (start and end and slack and group):
        raise ParseError(f"{source}: a path block without startpoint, endpoint, group or slack")

    def clock_of(match):
        rest = match.group(2) + " " + text[match.end():match.end() + 200].split("\n")[1]
        found = re.search(r"clocked by (\S+?)\)", rest)
        if found:
            return found.group(1)
        if "input port" in rest:
            return "input port"
        if "output port" in rest:
            return "output port"
        return "-"

    # Cut the table into the arrival part and the required part
    rows = []
    for line in lines:
        numbers, description = parse_line(line)
        if numbers and description:
            rows.append((numbers, description))
    try:
        arrival_end = next(i for i, (_, d) in enumerate(rows) if d == "data arrival time")
    except StopIteration:
        raise ParseError(f"{source}: path to {end.group(1)} has no data arrival time")
    arrival_rows = rows[:arrival_end + 1]
    required_rows = rows[arrival_end + 1:]

    start_name = start.group(1)
    end_name = end.group(1)

    # Launch: the startpoint's first pin row, or the external delay of a port
    launch_index = None
    for i, (numbers, description) in enumerate(arrival_rows):
        if description.startswith(("^", "v")) and description[2:].startswith(start_name):
            launch_index = i
            break
        if description == "input external delay":
            launch_index = i
    if launch_index is None:
        raise ParseError(f"{source}: no launch row for {start_name}")
    launch_time = arrival_rows[launch_index][0][-1]
    data_arrival = arrival_rows[-1][0][-1]

    # Stages of the data path: rows with a delay and a time
    stages = []
    for numbers, description in arrival_rows[launch_index + 1:-1]:
        if len(numbers) >= 2 and description.startswith(("^", "v")):
            stages.append((numbers[-2], description[2:]))
    stages.sort(key=lambda item: -item[0])

    # Capture: the endpoint's clock pin, the last pin row before the checks
    capture_time = None
    extras = {}
    for numbers, description in required_rows:
        if description.startswith(("^", "v")):
            capture_time = numbers[-1]
        elif description in ("clock uncertainty", "clock reconvergence pessimism",
                             "library setup time", "library hold time",
                             "library recovery time", "library removal time",
                             "output external delay", "max_delay", "min_delay"):
            if len(numbers) >= 2:
                extras[description] = numbers[-2]
    required = next((n[-1] for n, d in required_rows if d == "data required time"), None)
    if required is None:
        raise ParseError(f"{source}: path to {end_name} has no data required time")

    return {
        "start": start_name,
        "start_clock": clock_of(start),
        "end": end_name,
        "end_clock": clock_of(end),
        "group": group.group(1).strip(),
        "slack": float(slack.group(1)),
        "launch": launch_time,
        "arrival": data_arrival,
        "stages": stages[:3],
        "stage_count": len(stages),
        "capture": capture_time,
        "required": required,
        "extras": extras,
    }


def read_report(path):
    if not path.is_file():
        raise ParseError(f"{path}: no such report")
    text = path.read_text()
    blocks = [b for b in re.split(r"(?=^Startpoint: )", text, flags=re.M) if b.startswith("Startpoint: ")]
    if not blocks:
        raise ParseError(f"{path}: no path in the report")
    return [parse_block(block, path) for block in blocks]


def ps(value):
    return "-" if value is None else f"{value * 1000.0:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_out", type=Path)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    args = parser.parse_args()

    print(f"Worst paths from the sign-off reports under {args.signoff_out}, written by scripts/worst_paths.py")
    print()
    try:
        for mode in args.modes.split(","):
            for corner in args.corners.split(","):
                for side in ("setup", "hold"):
                    path = args.signoff_out / "timing" / mode / corner / f"{side}.rpt"
                    paths = read_report(path)
                    paths.sort(key=lambda p: p["slack"])
                    print(f"{mode} {corner} {side}: {len(paths)} paths in the report, the {min(args.count, len(paths))} of least slack (ps)")
                    for rank, p in enumerate(paths[:args.count], 1):
                        print(f"  {rank}. slack {ps(p['slack'])}  {p['start']} ({p['start_clock']}) -> {p['end']} ({p['end_clock']}), group {p['group']}")
                        extras = ", ".join(f"{name} {ps(value)}" for name, value in p["extras"].items())
                        print(f"     launch clock {ps(p['launch'])}, data path {ps(p['arrival'] - p['launch'])} in {p['stage_count']} stages, "
                              f"arrival {ps(p['arrival'])}; capture clock {ps(p['capture'])}, {extras}, required {ps(p['required'])}")
                        if p["stages"]:
                            print("     largest stages: " + "; ".join(f"{name} {ps(delay)}" for delay, name in p["stages"]))
                    print()
    except ParseError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
