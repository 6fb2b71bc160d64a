#!/usr/bin/env python3
import re
import sys

HELPER = re.compile(r"^source\s+\S*sdc\.tcl\s*$")
CHOICE = re.compile(r"^set outside \[at_mean_arrival clk\]\s*$")
MODE = re.compile(r"^set mode func\s*$")


def fail(text):
    sys.exit(f"standalone sdc: {text}")


def reference_pin(log):
    pins = {line.split(" ", 3)[3].strip() for line in open(log) if line.startswith("handoff: reference pin ")}
    if len(pins) != 1:
        fail(f"{log} names {len(pins)} reference pins, not one")
    pin = pins.pop()
    if any(character in pin for character in "{}\\ "):
        fail(f"reference pin {pin!r} can't stand in braces")
    return pin


def main(source, mode, corner, log, out):
    pin = reference_pin(log)
    lines = open(source).read().splitlines()
    found = {"helper": 0, "choice": 0, "mode": 0}
    text = []
    for line in lines:
        if HELPER.match(line):
            found["helper"] += 1
        elif CHOICE.match(line):
            found["choice"] += 1
            text.append(f"# The register nearest the tree's mean arrival in the routed top at the {corner} corner")
            text.append(f"set outside [list -clock clk -reference_pin [get_pins {{{pin}}}]]")
        elif MODE.match(line):
            found["mode"] += 1
            text.append(f"set mode {mode}")
        else:
            text.append(line)
    for name, count in found.items():
        if count != 1:
            fail(f"{source} has {count} {name} lines, not one")
    for number, line in enumerate(text, 1):
        if re.search(r"\bsource\b|at_mean_arrival|mean_clock_arrival|/opt/", line):
            fail(f"line {number} still needs the helper: {line}")
    with open(out, "w") as file:
        file.write("\n".join(text) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        fail("usage: standalone_sdc.py SOURCE MODE CORNER MODEL_LOG OUT")
    main(*sys.argv[1:])
