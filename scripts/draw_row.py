#!/usr/bin/env python3
"""Figures of one placement draw as a row of CSV, from the stage logs and
tables in its folder and, for a draw taken to sign-off, sign-off's report.

Every figure must be found. A missing file or line, or a line that does not
read as expected, stops the row with a message naming the figure.
"""
import argparse
import csv
import json
import os
import re
import sys

ROUTE_COLUMNS = ["seed", "depth", "threads", "overflow_tree", "overflow_repair", "overflow_kept", "relief_rounds",
                 "relief_nets", "core_clk_latest_ns", "core_clk_spread_ns", "setup_slow_ns", "hold_ns",
                 "hold_buffer_area_pct", "reset_core_latest_ns", "reset_recovery_ns"]
SIGNOFF_COLUMNS = ["route_violations", "final_violations", "final_core_clk_latest_ns", "final_core_clk_spread_ns",
                   "final_hold_buffer_area_pct", "final_reset_core_latest_ns", "signoff_setup_ss_ns",
                   "signoff_hold_ns", "signoff_recovery_ss_ns", "signoff_clock_slew_ps", "signoff_slack",
                   "signoff_electrical", "signoff_clocks", "signoff_routing"]
COLUMNS = ROUTE_COLUMNS + SIGNOFF_COLUMNS
ROUTE_STAGES = ["1_floorplan", "2_place", "3_cts", "3_shift", "4_groute"]
SIGNOFF_STAGES = ["5_route", "5_eco", "5_eco_shift", "5_eco_limits", "6_final"]
SYNCHRONIZERS = ["u_core_reset_sync", "u_reg_reset_sync", "u_pix_reset_sync"]
SIGNOFF_CHECKS = ["slack", "electrical", "clocks", "routing"]


class Missing(Exception):
    pass


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")


def only_match(lines, pattern, path, what):
    matches = [match for match in map(re.compile(pattern).match, lines) if match]
    if len(matches) != 1:
        raise Missing(f"{len(matches)} lines of {what} in {path}, not one")
    return matches[0]


def table_total(path):
    rows = read_lines(path)
    if not rows or rows[0].split() != ["area", "overflow", "edges"]:
        raise Missing(f"{path} holds no overflow table")
    total = 0
    for row in rows[1:]:
        fields = row.split()
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
            raise Missing(f"{path}: unreadable row '{row}'")
        total += int(fields[1])
    return total


def threads(folder, stages):
    counts = {}
    for stage in stages:
        path = os.path.join(folder, f"{stage}.log")
        found = {match.group(1) for match in map(re.compile(r".*\bUsing (\d+) thread").match, read_lines(path))
                 if match}
        if len(found) != 1:
            raise Missing(f"{path} gives {len(found)} thread counts, not one")
        counts[stage] = found.pop()
    if len(set(counts.values())) != 1:
        raise Missing(f"the stages ran at different thread counts: {counts}")
    return counts[stages[0]]


def relief(log_path, kept):
    """Overflow after the repair, relief rounds and nets moved, from the
    relief's own lines. Without a first round the route after the repair
    is the one kept."""
    lines = read_lines(log_path)
    total = int(only_match(lines, r"relief: (\d+) nets on ", log_path, "the relief's total").group(1))
    first = None
    rounds = moved = 0
    for line in lines:
        match = (re.match(r"relief round (\d+): (\d+) nets moved, overflow (\d+) -> (\d+) tracks$", line)
                 or re.match(r"relief round (\d+): ()no net to move at (\d+) tracks$", line)
                 or re.match(r"relief round (\d+): (\d+) nets to move at (\d+) tracks, past the bound", line))
        if not match:
            continue
        if match.group(1) == "1" and first is None:
            first = int(match.group(3))
        if "nets moved" in line:
            rounds += 1
            moved += int(match.group(2))
    if moved != total:
        raise Missing(f"{log_path}: the rounds move {moved} nets, the total says {total}")
    if first is None:
        if rounds or kept:
            raise Missing(f"{log_path}: no first relief round, yet {rounds} rounds and {kept} tracks kept")
        first = kept
    return first, rounds, total


def clock_tree(log_path):
    match = only_match(read_lines(log_path), r"clock slow\s+core_clk\s+sinks\s+(\d+) latency min\s+(\S+) "
                       r"mean\s+(\S+) max\s+(\S+) spread\s+(\S+)$", log_path, "core_clk's slow-corner tree")
    if int(match.group(1)) == 0:
        raise Missing(f"{log_path}: core_clk has no sinks")
    return match.group(4), match.group(5)


def corner_slack(log_path, corner, check):
    return float(only_match(read_lines(log_path), rf"slack {corner}\s+{check}\s+wns\s+(\S+) tns",
                            log_path, f"{check} slack at the {corner} corner").group(1))


def hold_buffers(log_path):
    match = only_match(read_lines(log_path), r"hold buffers \d+, (\S+) um2, \S+% of (\S+) um2 of standard cells$",
                       log_path, "the hold buffers' area")
    return f"{100.0 * float(match.group(1)) / float(match.group(2)):.3f}"


def reset_trees(log_path):
    trees = {}
    for line in read_lines(log_path):
        if not line.startswith("reset_tree"):
            continue
        number = r"(-?\d+(?:\.\d+)?)"
        match = re.match(rf"reset_tree\s+(\S+)\s+sinks\s+\d+\s+levels\s+\d+\s+"
                         rf"latest\s+{number}\s+recovery\s+{number}\s*$", line)
        if not match:
            raise Missing(f"{log_path}: unreadable line '{line}'")
        if match.group(1) in trees:
            raise Missing(f"{log_path}: {match.group(1)} has more than one reset_tree line")
        trees[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    absent = [name for name in SYNCHRONIZERS if name not in trees]
    if absent:
        raise Missing(f"{log_path} has no reset_tree line of {', '.join(absent)}")
    return trees


def router_violations(log_path):
    counts = [match.group(1) for match in map(re.compile(r".*Number of violations = (\d+)").match,
                                              read_lines(log_path)) if match]
    if not counts:
        raise Missing(f"{log_path} gives no count of violations")
    return counts[-1]


def signoff_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path}: {error}")
    if not isinstance(report.get("figures"), dict) or not isinstance(report.get("checks"), dict):
        raise Missing(f"{path} holds no figures or checks")
    return report


def slow_corner(figures, path):
    corners = {match.group(1) for match in map(re.compile(r"setup_slack_func_(ss_\S+)_ns$").match, figures) if match}
    if len(corners) != 1:
        raise Missing(f"{path} gives {len(corners)} slow corners in functional mode, not one")
    return corners.pop()


def figure(report, name, path):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"{path} gives {name} as {value!r}, not a number")
    return value


def signoff_setup(report, path):
    return figure(report, f"setup_slack_func_{slow_corner(report['figures'], path)}_ns", path)


def signoff_hold(report, path):
    slacks = {}
    for name, value in report["figures"].items():
        match = re.match(r"hold_slack_(func|shift)_(\S+)_ns$", name)
        if match:
            slacks.setdefault(match.group(1), {})[match.group(2)] = figure(report, name, path)
    if set(slacks) != {"func", "shift"} or slacks["func"].keys() != slacks["shift"].keys():
        raise Missing(f"{path}: hold slack not given at the same corners in both modes: {slacks}")
    return min(value for mode in slacks.values() for value in mode.values())


def signoff_recovery(report, path):
    corner = slow_corner(report["figures"], path)
    slack = report["checks"].get("slack", {})
    values = {}
    for item in slack.get("items", []):
        match = re.match(rf"recovery/(func|shift)/{re.escape(corner)}$", item.get("name", ""))
        if match:
            number = re.match(r"(-?[0-9.]+(?:[eE][-+]?\d+)?) ns", item.get("text", ""))
            if not number:
                raise Missing(f"{path}: unreadable recovery item '{item.get('text')}'")
            values[match.group(1)] = float(number.group(1))
    if set(values) != {"func", "shift"}:
        raise Missing(f"{path}: recovery at {corner} given in modes {sorted(values)}, not func and shift")
    return min(values.values())


def figures(args):
    """Each column's figure, or the reason it is missing."""
    folder = args.dir
    log = os.path.join(folder, "4_groute.log")
    stages = ROUTE_STAGES + (SIGNOFF_STAGES if args.signoff else [])
    kept = lambda: table_total(os.path.join(folder, "4_groute_repaired_overflow.txt"))
    steps = {
        "seed": lambda: args.seed,
        "depth": lambda: "signoff" if args.signoff else "global-route",
        "threads": lambda: threads(folder, stages),
        "overflow_tree": lambda: table_total(os.path.join(folder, "4_groute_overflow.txt")),
        "overflow_repair": lambda: relief(log, kept())[0],
        "overflow_kept": kept,
        "relief_rounds": lambda: relief(log, kept())[1],
        "relief_nets": lambda: relief(log, kept())[2],
        "core_clk_latest_ns": lambda: clock_tree(log)[0],
        "core_clk_spread_ns": lambda: clock_tree(log)[1],
        "setup_slow_ns": lambda: f"{corner_slack(log, 'slow', 'setup'):.3f}",
        "hold_ns": lambda: f"{min(corner_slack(log, corner, 'hold') for corner in ('slow', 'fast')):.3f}",
        "hold_buffer_area_pct": lambda: hold_buffers(log),
        "reset_core_latest_ns": lambda: f"{reset_trees(log)['u_core_reset_sync'][0]:.3f}",
        "reset_recovery_ns": lambda: f"{min(value[1] for value in reset_trees(log).values()):.3f}",
    }
    if args.signoff:
        report = lambda: signoff_report(args.signoff)
        final = os.path.join(folder, "6_final.log")
        steps.update({
            "route_violations": lambda: router_violations(os.path.join(folder, "5_route.log")),
            "final_violations": lambda: router_violations(os.path.join(folder, "5_eco_limits.log")),
            "final_core_clk_latest_ns": lambda: clock_tree(final)[0],
            "final_core_clk_spread_ns": lambda: clock_tree(final)[1],
            "final_hold_buffer_area_pct": lambda: hold_buffers(final),
            "final_reset_core_latest_ns": lambda: f"{reset_trees(final)['u_core_reset_sync'][0]:.3f}",
            "signoff_clock_slew_ps": lambda: f"{figure(report(), 'clock_slew_ps', args.signoff):.1f}",
            "signoff_setup_ss_ns": lambda: f"{signoff_setup(report(), args.signoff):.3f}",
            "signoff_hold_ns": lambda: f"{signoff_hold(report(), args.signoff):.3f}",
            "signoff_recovery_ss_ns": lambda: f"{signoff_recovery(report(), args.signoff):.3f}",
        })
        for check in SIGNOFF_CHECKS:
            steps[f"signoff_{check}"] = lambda check=check: check_status(report(), check, args.signoff)
    row, errors = {}, []
    for column, step in steps.items():
        try:
            row[column] = step()
        except Missing as error:
            errors.append(f"{column}: {error}")
    return row, errors


def check_status(report, check, path):
    status = report["checks"].get(check, {}).get("status")
    if not status:
        raise Missing(f"{path} gives no verdict of the {check} check")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the draw's layout folder")
    parser.add_argument("--seed", required=True)
    parser.add_argument("--signoff", help="sign-off's report.json of the draw's final layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)
    row, errors = figures(args)
    if errors:
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        print(f"error: no row written for the draw in {args.dir}", file=sys.stderr)
        return 1
    columns = [column for column in COLUMNS if column in row]
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(columns)
        writer.writerow([row[column] for column in columns])
    return 0


if __name__ == "__main__":
    sys.exit(main())
