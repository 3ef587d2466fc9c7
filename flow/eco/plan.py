#!/usr/bin/env python3
# ============================================================================
# plan.py
# ECO plan from JSON to Tcl lists
# ============================================================================
"""Writes the cone extractor's plan as the Tcl lists that 1_patch.tcl reads."""

import argparse
import json
import sys


def tcl_word(text):
    """One Tcl word, braced so that brackets and dollars stay literal."""
    if not text or any(character in text for character in "{} \t\n\""):
        raise ValueError(f"name {text!r} can't be braced")
    return "{" + text + "}"


def instance_name(name):
    """Database name of a register from an escaped Verilog identifier.

    The database keeps the brackets of such names escaped, which tells
    them from bus bits, so a new register follows the start's registers.
    """
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_list(words):
    return "{" + " ".join(words) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", help="plan of the cone extractor (JSON)")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    with open(arguments.plan) as handle:
        plan = json.load(handle)

    lines = [f"# Written by flow/eco/plan.py from {arguments.plan}; do not edit"]

    lines.append("set ECO_NETS {")
    for net in plan["new_nets"]:
        lines.append(f"    {tcl_word(net)}")
    lines.append("}")

    lines.append("set ECO_CELLS {")
    for cell in plan["new_cells"]:
        pins = [word for pin, net in sorted(cell["pins"].items()) for word in (tcl_word(pin), tcl_word(net))]
        lines.append(f"    {tcl_list([tcl_word(cell['name']), tcl_word(cell['master']), tcl_list(pins)])}")
    lines.append("}")

    # The clock pin is left to the layout, which hangs each register on a
    # leaf of its source
    lines.append("set ECO_REGISTERS {")
    for register in plan["new_registers"]:
        source = register["clock_source"]
        if source["kind"] == "port":
            root = source["port"]
        elif source["kind"] == "gate":
            root = source["instance"]
        else:
            raise ValueError(f"register {register['name']}: clock source {source}")
        pins = [word for pin, net in sorted(register["pins"].items()) if pin != "CLK"
                for word in (tcl_word(pin), tcl_word(net))]
        lines.append(f"    {tcl_list([tcl_word(instance_name(register['name'])), tcl_word(register['master']), tcl_list(pins), tcl_word(root)])}")
    lines.append("}")

    lines.append("set ECO_CHANGES {")
    for change in plan["changed_registers"]:
        lines.append(f"    {tcl_list([tcl_word(instance_name(change['name'])), tcl_word(change['pin']), tcl_word(change['new_net'])])}")
    lines.append("}")

    lines.append("set ECO_REMOVED {")
    for cell in plan["removed_cells"]:
        lines.append(f"    {tcl_word(instance_name(cell['name']))}")
    lines.append("}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"plan: {len(plan['new_cells'])} gates, {len(plan['new_registers'])} registers, "
          f"{len(plan['changed_registers'])} changed registers, {len(plan['removed_cells'])} cells removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
