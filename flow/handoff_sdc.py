#!/usr/bin/env python3
"""Write a revision's hand-off constraints of one mode and corner.

The hand-off copy of the mode's SDC loads in a timing session that holds
only the hand-off files, with no variable set: the revision's budgets are
written in, and each at_mean_arrival, which needs sign-off's SDC helper, is
replaced by the register clock pin that sign-off's timing of this revision
took as the clock's mean arrival at this corner. That pin is read from the
constraints as sign-off's timing held them (its effective.sdc of the mode
and corner), and only from a whole sign-off run whose report names this
source SDC and this layout's DEF with their present contents. The model
SDC, from which the timing model is written, is the copy without its
set_driving_cell lines, and in shift with scan_en left free.

Every rewrite must match the source exactly as often as expected, so a
changed source stops this step instead of giving a wrong copy.
"""

import argparse
import hashlib
import json
import os
import re
import sys

CORNER_NAMES = {
    "slow": "slow (1.08 V, 125 C)",
    "typ": "typ (1.20 V, 25 C)",
    "fast": "fast (1.32 V, -40 C)",
}
HELPER = "source /opt/signoff/sdc.tcl"
REVISION_BLOCK = (
    "# The revision is the Tcl variable revision of the session, base unless set.\n"
    "if {![info exists ::revision]} {\n"
    "  set ::revision base\n"
    "}\n"
)
SHIFT_HELD = "set_case_analysis 1 [get_ports {scan_en test_mode}]"


def fail(text):
    sys.exit(f"handoff_sdc: {text}")


def sha256(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def check_run(report, source, layout):
    """The sign-off run must be whole and must have judged these files as they are."""
    if not os.path.exists(report):
        fail(f"{report} is missing: run this revision's whole sign-off first")
    with open(report) as file:
        run = json.load(file)
    if run.get("verdict") not in ("PASS", "OPEN"):
        fail(f"{report}: verdict {run.get('verdict')}, not a whole sign-off run that passed or is open")
    inputs = run.get("inputs", {})
    for path in (source, layout):
        named = [key for key in inputs if os.path.normpath(key) == os.path.normpath(path)]
        if not named:
            fail(f"{report}: the run did not read {path}")
        if inputs[named[0]] != sha256(path):
            fail(f"{report}: {path} has changed since the run read it")


def references(effective):
    """{clock: pin} from the port delays of sign-off's effective SDC."""
    found = {}
    pattern = re.compile(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{([^}]+)\}\].*"
                         r"-reference_pin \[get_pins \{([^}]+)\}\]")
    with open(effective) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                found.setdefault(match.group(1), set()).add(match.group(2))
    for clock, pins in found.items():
        if len(pins) != 1:
            fail(f"{effective}: {len(pins)} reference pins for {clock}, not one")
    return {clock: pins.pop() for clock, pins in found.items()}


def rewrite(text, mode, revision, corner, source, effective):
    pins = references(effective)
    if text.count(HELPER + "\n") != 1:
        fail(f"{source}: '{HELPER}' is not there once")
    text = text.replace(
        HELPER + "\n",
        "# The mean arrival of each clock at this corner is the clock pin of the\n"
        "# register that sign-off's timing of this layout took as nearest to it.\n")

    arrivals = re.findall(r"^set (\w+) \[at_mean_arrival (\w+)\]$", text, flags=re.M)
    if not arrivals:
        fail(f"{source}: no at_mean_arrival")
    for variable, clock in arrivals:
        if clock not in pins:
            fail(f"{effective}: no port delay with a reference pin of {clock}")
        text = text.replace(
            f"set {variable} [at_mean_arrival {clock}]",
            f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]]")

    budgets = re.findall(r"^set (\w+) \[dict get \{([^}]*)\} \$::revision\]$", text, flags=re.M)
    if mode == "func":
        if text.count(REVISION_BLOCK) != 1 or not budgets:
            fail(f"{source}: the revision's budgets are not as expected")
        text = text.replace(REVISION_BLOCK, f"# This copy holds the budgets of the {revision} revision.\n")
        for variable, table in budgets:
            values = dict(zip(table.split()[0::2], table.split()[1::2]))
            if revision not in values:
                fail(f"{source}: no {revision} value of {variable}")
            text = text.replace(f"set {variable} [dict get {{{table}}} $::revision]",
                                f"set {variable} {values[revision]}")
    elif budgets or REVISION_BLOCK in text:
        fail(f"{source}: budgets by revision in the {mode} mode")

    for word in ("::revision", "at_mean_arrival", "/opt/signoff"):
        if word in text:
            fail(f"{source}: '{word}' is left in the copy")
    head = (f"# Hand-off constraints of the isolation engine, {mode} mode, {revision} revision,\n"
            f"# at the {CORNER_NAMES[corner]} corner. Written by flow/handoff_sdc.py from\n"
            f"# {source}, with this revision's budgets and this corner's mean clock\n"
            f"# arrivals written in, so that it needs no other file.\n"
            f"set_units -time ns -capacitance pF\n")
    first, rest = text.split("\n", 1)
    if not first.startswith("# Isolation engine, "):
        fail(f"{source}: the first line is not the file's title")
    return head + rest


def model(text, mode):
    lines = [line for line in text.split("\n") if not line.startswith("set_driving_cell ")]
    if len(lines) == len(text.split("\n")):
        fail("the constraints set no driving cell")
    if mode == "shift":
        held = [index for index, line in enumerate(lines) if line.startswith("set_case_analysis ")]
        if len(held) != 1 or lines[held[0]] != SHIFT_HELD:
            fail(f"the shift constraints hold other than '{SHIFT_HELD}'")
        lines[held[0]:held[0] + 1] = [
            "# The model leaves scan_en free, so that it carries the setup and hold of",
            "# scan_en at the scan flops, against which the chip times the switch",
            "# between shift and capture. Its arcs and minimum period then include the",
            "# capture paths, timed at the shift clock. test_mode stays high.",
            "set_case_analysis 1 [get_ports test_mode]",
        ]
    head = ("# Constraints from which the timing model of this corner is written: the\n"
            "# hand-off constraints of the same mode and corner without their driving\n"
            "# cells, which would otherwise be counted into every arc.\n")
    return head + "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--mode", choices=["func", "shift"], required=True)
    parser.add_argument("--revision", choices=["base", "eco"], required=True)
    parser.add_argument("--corner", choices=list(CORNER_NAMES), required=True)
    parser.add_argument("--source", required=True, help="the mode's SDC")
    parser.add_argument("--effective", required=True, help="sign-off's effective SDC of the mode and corner")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--sdc", required=True, help="hand-off copy to write")
    parser.add_argument("--model-sdc", required=True, help="model constraints to write")
    args = parser.parse_args()

    check_run(args.report, args.source, args.def_file)
    if not os.path.exists(args.effective):
        fail(f"{args.effective} is missing: run this revision's whole sign-off first")
    with open(args.source) as file:
        text = file.read()
    copy = rewrite(text, args.mode, args.revision, args.corner, args.source, args.effective)
    model_copy = model(copy, args.mode)
    with open(args.sdc, "w") as file:
        file.write(copy)
    with open(args.model_sdc, "w") as file:
        file.write(model_copy)
    print(f"{args.sdc}: {args.revision} revision, {args.mode} mode, {args.corner} corner")


if __name__ == "__main__":
    main()
