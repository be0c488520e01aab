#!/usr/bin/env python3
"""Launch and capture clock arrivals on the worst setup paths of a sign-off timing report."""
import argparse
import re
import sys


def parse_paths(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (group and endpoint and slack):
            raise ValueError("path without group, endpoint or slack: " + block[:80])
        if group.group(1) not in ("core_clk", "ring_clk"):
            continue
        start = block.split("\n", 1)[0].strip()
        arrival, required = block.split("data arrival time", 1)
        clock_pins = re.findall(r"^\s+\S+\s+\S+\s+(\d+\.\d+) \^ (\S+)/CLK \(", arrival, re.M)
        capture_pins = re.findall(r"^\s+\S+\s+\S+\s+(\d+\.\d+) \^ (\S+)/CLK \(", required, re.M)
        edge = re.search(r"^\s+(\d+\.\d+)\s+\d+\.\d+\s+clock \S+ \(rise edge\)", required, re.M)
        credit = re.search(r"^\s+(-?\d+\.\d+)\s+\S+\s+clock reconvergence pessimism", required, re.M)
        if not capture_pins or not edge:
            raise ValueError("no capture clock pin or edge on the path to " + endpoint.group(1))
        launch = float(clock_pins[0][0]) if clock_pins else None
        # Capture arrival from its own edge, to compare with launch
        capture = float(capture_pins[-1][0]) - float(edge.group(1))
        paths.append({
            "group": group.group(1),
            "start": start,
            "end": endpoint.group(1),
            "slack": float(slack.group(1)),
            "launch": launch,
            "capture": capture,
            "credit": float(credit.group(1)) if credit else 0.0,
        })
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="setup.rpt of a sign-off timing run")
    args = parser.parse_args()
    with open(args.report) as file:
        paths = parse_paths(file.read())
    if not paths:
        sys.exit("no core_clk or ring_clk path in " + args.report)
    print("group\tslack\tlaunch\tcapture\tcapture-launch\tcredit\tendpoint\tstartpoint")
    for path in paths:
        launch = "-" if path["launch"] is None else "%.3f" % path["launch"]
        difference = "-" if path["launch"] is None else "%.3f" % (path["capture"] - path["launch"])
        print("%s\t%.3f\t%s\t%.3f\t%s\t%.3f\t%s\t%s" % (
            path["group"], path["slack"], launch, path["capture"], difference,
            path["credit"], path["end"], path["start"]))


if __name__ == "__main__":
    main()
