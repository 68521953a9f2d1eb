#!/usr/bin/env python3
"""Worst setup path at SS and worst hold path at FF of each mode, from a sign-off run's timing reports"""
import argparse
import re
import sys
from pathlib import Path

CHECKS = [("setup", "SS"), ("hold", "FF")]


def worst_path(report):
    """The path with the least slack; a report holds one or more path groups, each with its own paths"""
    text = report.read_text()
    paths = re.findall(r"^Startpoint:.*?slack \((?:MET|VIOLATED)\)\s*$", text, re.S | re.M)
    if not paths:
        raise ValueError(f"{report}: no path with a slack line")
    slacks = []
    for path in paths:
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*$", path, re.M)
        if match is None:
            raise ValueError(f"{report}: a path whose slack line has no figure")
        slacks.append(float(match.group(1)))
    return paths[slacks.index(min(slacks))]


def condense(path):
    """Header, the data path from its launch point to its arrival, the capture's margins and the slack"""
    lines = path.splitlines()
    arrival = next(index for index, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    header = [line for line in lines[:arrival] if line.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:"))
              or line.startswith("          (")]
    launch = 0
    for index in range(arrival):
        if "input external delay" in lines[index] or re.search(r"/(CLK|CK|GCLK|clk) \(", lines[index]):
            launch = index
    capture = [line for line in lines[arrival + 1:]
               if re.search(r"/(CLK|CK|clk) \(|clock uncertainty|library (setup|hold) time|output external delay|slack \(", line)]
    return "\n".join(header + lines[launch:arrival + 1] + capture)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder, e.g. build/signoff/pdu_group_spare")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()
    timing = Path(arguments.run) / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if not modes:
        sys.exit(f"path_excerpts: no mode folders under {timing}")
    sections = [f"# {arguments.title}",
                f"# Written by scripts/path_excerpts.py from {arguments.run}/timing; worst path of each check"]
    for mode in modes:
        for check, corner in CHECKS:
            report = timing / mode / corner / f"{check}.rpt"
            if not report.is_file():
                sys.exit(f"path_excerpts: {report} is missing")
            try:
                path = worst_path(report)
            except ValueError as error:
                sys.exit(f"path_excerpts: {error}")
            sections.append(f"\n## {mode} {check} {corner}\n{condense(path)}")
    Path(arguments.out).write_text("\n".join(sections) + "\n")
    print(f"path_excerpts: {len(modes) * len(CHECKS)} paths written to {arguments.out}")


if __name__ == "__main__":
    main()
