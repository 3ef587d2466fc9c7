#!/usr/bin/env python3
# ============================================================================
# port_min_budgets.py
# Partition minimum port delays from flat timing
# ============================================================================
"""Derives the partition's minimum input and output delays by port group.

Each group's minimum is the shortest outside delay that flat timing of the
tile measured at FF, over the four placed partitions and both modes, less a
margin. The sign-off entries hold it in every mode: func at the functional
period, shift and capture at the test period. The result is written between two marker lines into the partition's
constraints, and as port entries into its sign-off configuration, so that
the sign-off holds each group to its minimum.
"""

import argparse
import math
import sys

BEGIN = "# --- minimum delays begin ---"
END = "# --- minimum delays end ---"

# Driver and load of every partition port, as the partition's constraints set them
DRIVER = "BUFx4_ASAP7_75t_R"
LOAD_FF = 5


def fail(message):
    print(f"port min budgets: FAIL: {message}")
    sys.exit(1)


def read_hold(path):
    """{(group, direction): [hold figures]} from a flat timing report."""
    try:
        handle = open(path)
    except OSError:
        fail(f"no flat timing report {path}")
    figures = {}
    inside = False
    with handle:
        for line in handle:
            if line.startswith("Outside delay of each partition port group"):
                inside = True
                continue
            if not inside:
                continue
            if not line.strip():
                break
            words = line.split()
            if words[0] in ("clk", "context"):
                continue
            if len(words) != 7:
                fail(f"{path}: unparsed line: {line.strip()}")
            _, group, direction, _, _, _, hold = words
            entry = figures.setdefault((group, direction), [])
            if hold != "none":
                entry.append(float(hold))
    if not figures:
        fail(f"{path} has no outside delays")
    return figures


def derive(reports, margin):
    shortest = {}
    for path in reports:
        for key, values in read_hold(path).items():
            shortest.setdefault(key, []).extend(values)
    budgets = {}
    for key, values in sorted(shortest.items()):
        if values:
            budgets[key] = (min(values), math.floor(min(values) - margin))
    return budgets


def block_text(budgets, margin, source):
    lines = [BEGIN,
             f"# Written by scripts/port_min_budgets.py from {source}, with a",
             f"# margin of {margin:g} ps. Shortest outside delay at FF by group (ps):"]
    for (group, direction), (measured, _) in budgets.items():
        lines.append(f"#   {group:<16} {direction:<7} {measured:7.1f}")
    for (group, direction), (_, budget) in budgets.items():
        lines.append(f"set_{direction}_delay {{*}}$outside -min {budget} [get_ports {{{group}*}}]")
    lines.append(END)
    return "\n".join(lines) + "\n"


TEST_MODES = ("shift", "capture")


def entries_text(budgets, period_ns, shift_period_ns, share):
    """Port entries of the sign-off configuration, one a group and mode."""
    # Each group's entry binds its ports, so it stands ahead of the entry
    # for every port, which keeps the groups without a figure at 0
    lines = [BEGIN]
    for (group, direction), (_, budget) in budgets.items():
        key = "input_ns" if direction == "input" else "output_ns"
        for mode, period in (("func", period_ns),) + tuple((test, shift_period_ns) for test in TEST_MODES):
            lines.append(f'    {{ name = "{group}*", modes = ["{mode}"], '
                         f'{key} = [{budget / 1000:.3f}, {share * period:.4f}] }},')
    lines.append(f'    {{ name = "*", input_pct = [0, {100 * share:g}], output_pct = [0, {100 * share:g}], '
                 f'driver = "{DRIVER}", load_ff = {LOAD_FF:g} }},')
    lines.append(END)
    return "\n".join(lines) + "\n"


def replace_block(path, text, write):
    with open(path) as handle:
        content = handle.read()
    start = content.find(BEGIN)
    stop = content.find(END)
    if start < 0 or stop < start:
        fail(f"no marker lines in {path}")
    stop += len(END) + 1
    if write:
        with open(path, "w") as handle:
            handle.write(content[:start] + text + content[stop:])
        print(f"port min budgets: wrote {path}")
    else:
        sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="flat timing report at FF, once a mode")
    parser.add_argument("--margin", type=float, required=True, help="margin in ps")
    parser.add_argument("--source", required=True, help="the run that the reports come from")
    parser.add_argument("--sdc", required=True, help="partition constraints with the marker lines")
    parser.add_argument("--config", help="sign-off configuration of the partition, with the marker lines")
    parser.add_argument("--period", type=float, default=0.937, help="functional clock period in ns")
    parser.add_argument("--shift-period", type=float, default=10.0, help="clock period of the test modes in ns")
    parser.add_argument("--share", type=float, default=0.4, help="share of the period outside, for the maximum")
    parser.add_argument("--write", action="store_true", help="replace the blocks instead of printing them")
    arguments = parser.parse_args()

    budgets = derive(arguments.report, arguments.margin)
    if not budgets:
        fail("no port group has a hold figure")
    text = block_text(budgets, arguments.margin, arguments.source)

    replace_block(arguments.sdc, text, arguments.write)
    if arguments.config:
        entries = entries_text(budgets, arguments.period, arguments.shift_period, arguments.share)
        replace_block(arguments.config, entries, arguments.write)
    return 0


if __name__ == "__main__":
    sys.exit(main())
