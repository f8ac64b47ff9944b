#!/usr/bin/env python3
"""Slack per pin group from the flat timing logs, as reStructuredText"""

import argparse
import math
import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")

# Groups as scripts/flat_timing.tcl names them, with the pins and budgets of
# the integration notes (Partition budgets, Top budgets)
PARTITION_GROUPS = {
    "txi": ("``txi_*``", "input 3.7"),
    "rxi": ("``rxi_*``", "input 3.3"),
    "txo": ("``txo_*``", "output 3.3"),
    "cap_in": ("``cap_in_*``", "input 4.8"),
    "cap_out": ("``cap_out_*``", "output 4.8"),
    "inner_in": ("``rst_n``, ``port_id``, ``tod_*``, ``rb_req``, ``rb_write``, ``rb_addr``, ``rb_wdata``",
                 "input 3.0"),
    "inner_out": ("``rb_resp``, ``rb_rdata``, ``rb_err``, ``irq_port``", "output 3.0"),
    "scan": ("``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``", "input and output 3.0"),
}
TOP_GROUPS = {
    "txi": ("``p*_txi_*``", "input 3.3"),
    "rxi": ("``p*_rxi_*``", "input 2.9"),
    "txo": ("``p*_txo_*``", "output 2.9"),
    "cap_in": ("``cap_in_*``", "input 4.4"),
    "cap_out": ("``cap_out_*``", "output 4.4"),
    "axi": ("``s_axi_*``, ``irq``", "input and output 7.3"),
    "scan_clk": ("``scan_in[8:0]``, ``scan_out[8:0]``", "input and output 4.0"),
    "scan_aclk": ("``scan_in[9]``, ``scan_out[9]``", "input and output 4.0"),
    "test": ("``scan_en``, ``test_mode``", "input 1.0"),
    "async": ("``rst_n``, ``pps_in``", "at most 4.0 from the pin (``rst_n`` 12.0 in shift)"),
}
LEVELS = {"partition": PARTITION_GROUPS, "top": TOP_GROUPS}
CAPTIONS = {"partition": "Partition pin groups", "top": "Top port groups"}


class TableError(Exception):
    pass


# One session's log
# Lines read GROUP <mode> <corner> <check> <level> <group> <slack> <pin>, and
# a group without a timed path has untimed and - for its slack and pin.
def read_report(path, mode, corner):
    if not os.path.isfile(path):
        raise TableError(f"missing report {path}")
    found = {}
    with open(path, errors="replace") as file:
        for number, line in enumerate(file, 1):
            where = f"{path}:{number}"
            if line.startswith("FAIL"):
                raise TableError(f"{where}: the session failed ({line.strip()})")
            if not line.startswith("GROUP "):
                continue
            words = line.split()
            if len(words) != 8:
                raise TableError(f"{where}: cannot parse '{line.strip()}'")
            line_mode, line_corner, check, level, group, slack, pin = words[1:]
            if (line_mode, line_corner) != (mode, corner):
                raise TableError(f"{where}: {line_mode} {line_corner} in the report of {mode} {corner}")
            if check not in CHECKS or group not in LEVELS.get(level, {}):
                raise TableError(f"{where}: cannot parse '{line.strip()}'")
            if slack == "untimed" and pin == "-":
                value = None
            else:
                try:
                    value = float(slack)
                except ValueError:
                    raise TableError(f"{where}: cannot parse '{line.strip()}'") from None
                if not math.isfinite(value) or pin == "-":
                    raise TableError(f"{where}: cannot parse '{line.strip()}'")
            key = (level, group, check)
            if key in found:
                raise TableError(f"{where}: {check} of the {level} group {group} repeated")
            found[key] = (value, pin)

    for level, groups in LEVELS.items():
        for group in groups:
            for check in CHECKS:
                if (level, group, check) not in found:
                    raise TableError(f"{path}: no {check} line for the {level} group {group}")
    return found


# Worst slack over every session, and where it occurs
def worst(reports, key):
    timed = []
    untimed = []
    for (mode, corner), found in reports.items():
        value, pin = found[key]
        if value is None:
            untimed.append(f"{mode} {corner}")
        else:
            timed.append((value, mode, corner, pin))
    if not timed:
        return "no timed path", "every mode and corner"

    least = min(value for value, *_ in timed)
    places = {}
    for value, mode, corner, pin in timed:
        if value == least:
            places.setdefault((corner, pin), []).append(mode)
    where = "; ".join(f"{' and '.join(modes)}, {corner}, ``{pin}``" for (corner, pin), modes in places.items())
    if untimed:
        where += f" (no timed path in {', '.join(untimed)})"
    return f"{least:+.3f}", where


def table(reports, level, run):
    lines = [
        f".. list-table:: {CAPTIONS[level]}, flat timing of run {run}",
        "   :header-rows: 1",
        "   :widths: 26 14 10 20 10 20",
        "",
        "   * - Pins",
        "     - Budget (ns)",
        "     - Setup slack (ns)",
        "     - Worst setup at",
        "     - Hold slack (ns)",
        "     - Worst hold at",
    ]
    for group, (pins, budget) in LEVELS[level].items():
        lines += [f"   * - {pins}", f"     - {budget}"]
        for check in CHECKS:
            slack, where = worst(reports, (level, group, check))
            lines += [f"     - {slack}", f"     - {where}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Slack per pin group from the flat timing logs")
    parser.add_argument("reports", help="folder of the flat timing logs, such as build/flat_timing/fhlt_core")
    parser.add_argument("out", help="reStructuredText file to write")
    parser.add_argument("--run", default=os.environ.get("FLAT_RUN", ""),
                        help="name of the run the logs come from (default: $FLAT_RUN)")
    args = parser.parse_args()

    try:
        if not args.run:
            raise TableError("no run name, give --run or set FLAT_RUN")
        reports = {}
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(args.reports, f"{mode}_{corner}.log")
                reports[(mode, corner)] = read_report(path, mode, corner)

        lines = [
            f".. Generated by scripts/budget_table.py from the flat timing reports of run {args.run}"
            f" ({args.reports}), do not edit.",
            "",
            f"The worst slack through each pin group in the flat timing of run {args.run}, over the modes",
            "func and shift at the slow and fast corners. A partition group is timed through its pins on all",
            "four copies, a top group from its inputs and to its outputs, and the pin named is where the",
            "worst path crosses. The budgets are those of the integration notes (Partition budgets, Top budgets).",
            "",
        ]
        lines += table(reports, "partition", args.run)
        lines.append("")
        lines += table(reports, "top", args.run)
    except TableError as error:
        print(f"budget_table: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"budget_table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
