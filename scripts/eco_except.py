#!/usr/bin/env python3
# ============================================================================
# eco_except.py
# Frozen-check exceptions from the ECO's change list
# ============================================================================
"""Writes the [frozen] except list of the ECO's sign-off configuration.

The patch stage lists the cells that it removed and the registers and clock
leaves that it added. Each becomes a name under except, grouped with its
reason, between two marker lines of the configuration. With --check the
configuration is only compared, and a difference fails.
"""

import argparse
import sys

BEGIN = "    # --- ECO changes begin ---"
END = "    # --- ECO changes end ---"

REASONS = {
    "removed":  "scan-link buffers left without loads when the chains were restitched",
    "clock":    "new clock leaves of the snapshot banks and of the drop counter",
    "register": "new registers: the drop flag, the drop counter and 32 new bits of each snapshot bank",
}
ORDER = ("removed", "clock", "register")


def fail(message):
    print(f"eco except: FAIL: {message}")
    sys.exit(1)


def read_changes(path):
    """{kind: [names as the sign-off prints them]} from the change list."""
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"no change list {path}")
    changes = {kind: [] for kind in ORDER}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2 or words[0] not in changes:
            fail(f"{path}:{number}: unparsed line: {line}")
        changes[words[0]].append(words[1].replace("\\[", "[").replace("\\]", "]"))
    if not changes["register"]:
        fail(f"{path} lists no added register")
    return changes


def block(changes, source):
    lines = [BEGIN, f"    # Written by scripts/eco_except.py from {source}"]
    for kind in ORDER:
        if not changes[kind]:
            continue
        lines.append(f"    # {REASONS[kind]} ({len(changes[kind])})")
        lines.extend(f'    "{name}",' for name in changes[kind])
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("changes", help="change list of the patch stage")
    parser.add_argument("config", help="sign-off configuration of the ECO")
    parser.add_argument("--check", action="store_true", help="compare only")
    args = parser.parse_args()

    changes = read_changes(args.changes)
    text = open(args.config).read().splitlines()
    try:
        first = text.index(BEGIN)
        last = text.index(END)
    except ValueError:
        fail(f"{args.config} has no marker lines")
    if last < first:
        fail(f"{args.config}: marker lines out of order")

    wanted = block(changes, "the patch stage's change list")
    counts = ", ".join(f"{len(changes[kind])} {kind}" for kind in ORDER)
    if text[first:last + 1] == wanted:
        print(f"eco except: PASS: {args.config} lists the changes ({counts})")
        return
    if args.check:
        fail(f"{args.config} differs from {args.changes}; run make eco-except")
    text[first:last + 1] = wanted
    with open(args.config, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"eco except: written to {args.config} ({counts})")


if __name__ == "__main__":
    main()
