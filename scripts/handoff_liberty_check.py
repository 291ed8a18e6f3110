#!/usr/bin/env python3
"""Hand-off Liberty check of donghae_seq: corner, pins, clock arcs, and arcs that order slow > typical > fast."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_lef_check import expected_pins  # noqa: E402

CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
TOKEN = re.compile(r'"[^"]*"|[A-Za-z_][\w.\[\]!]*|-?\d[\w.+-]*|\\\n|[{}();:,]|\S')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def parse(path):
    """Liberty groups and simple attributes; complex attributes keep their argument list."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
        elif i + 1 < len(tokens) and tokens[i + 1] == ":":
            end = tokens.index(";", i)
            stack[-1].attributes[token] = " ".join(tokens[i + 2:end]).strip('"')
            i = end + 1
        elif i + 1 < len(tokens) and tokens[i + 1] == "(":
            close = tokens.index(")", i)
            arguments = [item.strip('"') for item in tokens[i + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                i = close + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                i = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            i += 1
    return root


def numbers(group):
    values = group.attributes.get("values", [])
    return [float(number) for item in values for number in item.split(",") if number.strip()]


def pins_of(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = group
        elif group.kind == "bus":
            for pin in group.groups:
                if pin.kind == "pin":
                    pins[pin.arguments[0]] = pin
    return pins


def arcs_of(pin):
    """{(related pin, timing type): smallest delay or constraint value}"""
    arcs = {}
    for timing in pin.groups:
        if timing.kind != "timing":
            continue
        key = (timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
        values = []
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                values += numbers(table)
        if values:
            arcs[key] = min(values)
    return arcs


def clock_of(name):
    return "clk_reg" if name.startswith("reg_") else "clk_vec"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", default="donghae_seq")
    parser.add_argument("views", nargs=3, metavar="CORNER=LIB", help="slow=..., typ=..., fast=...")
    arguments = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL  {text}")

    expected = expected_pins()
    clocked = [name for name, (_, edge) in expected.items() if edge in ("west", "south") or name.startswith("reg_")]
    arcs = {}
    for view in arguments.views:
        corner, path = view.split("=", 1)
        library = next((group for group in parse(path).groups if group.kind == "library"), None)
        cell = None if library is None else next(
            (group for group in library.groups if group.kind == "cell" and group.arguments == [arguments.cell]), None)
        if cell is None:
            fail(f"{path}: no cell {arguments.cell}")
            continue
        voltage = float(library.attributes.get("nom_voltage", "nan"))
        temperature = float(library.attributes.get("nom_temperature", "nan"))
        if (voltage, temperature) != CORNERS[corner]:
            fail(f"{path}: {voltage} V, {temperature} C, expected {CORNERS[corner]} for the {corner} corner")
        pins = pins_of(cell)
        for name, (direction, _) in expected.items():
            if name not in pins:
                fail(f"{path}: pin {name} is missing")
            elif pins[name].attributes.get("direction", "").upper() != direction:
                fail(f"{path}: pin {name} is {pins[name].attributes.get('direction')}, expected {direction.lower()}")
        others = sorted(set(pins) - set(expected))
        for name in others:
            if arcs_of(pins[name]):
                fail(f"{path}: pin {name} is not in the specification and has arcs")
        arcs[corner] = {name: arcs_of(pins[name]) for name in expected if name in pins}

        # Each port with a budget has its arcs to its clock.
        missing = 0
        for name in clocked:
            direction = expected[name][0]
            needed = ["rising_edge"] if direction == "OUTPUT" else ["setup_rising", "hold_rising"]
            for kind in needed:
                if (clock_of(name), kind) not in arcs[corner].get(name, {}):
                    missing += 1
                    if missing <= 5:
                        fail(f"{path}: pin {name} has no {kind} arc from {clock_of(name)}")
        if missing > 5:
            fail(f"{path}: {missing} clock arcs missing in all")
        print(f"{corner}: {path}, {voltage} V, {temperature} C, {len(pins)} pins")
        if others:
            print(f"WARN  {corner}: pins outside the specification's table, without arcs: {' '.join(others)}")

    # Corner order
    # A view written in a session that held several corners takes the slow corner's clock to output, so each
    # clock-to-output arc of the fast view must be shorter than the typical one, and that shorter than the slow.
    if set(arcs) == set(CORNERS):
        ordered = 0
        disordered = []
        for name, pin_arcs in arcs["slow"].items():
            for key, slow in pin_arcs.items():
                if key[1] != "rising_edge":
                    continue
                typical = arcs["typ"].get(name, {}).get(key)
                fast = arcs["fast"].get(name, {}).get(key)
                if typical is None or fast is None or not fast < typical < slow:
                    disordered.append(f"{name} from {key[0]}: slow {slow}, typ {typical}, fast {fast}")
                else:
                    ordered += 1
        for text in disordered[:5]:
            fail(f"clock to output not ordered slow > typ > fast: {text}")
        if len(disordered) > 5:
            fail(f"{len(disordered)} clock-to-output arcs not ordered in all")
        print(f"clock-to-output arcs ordered slow > typ > fast: {ordered}")
        example = "site0_code[0]"
        if all(("clk_vec", "rising_edge") in arcs[corner].get(example, {}) for corner in CORNERS):
            print(f"{example} from clk_vec, least delay: " + ", ".join(
                f"{corner} {arcs[corner][example][('clk_vec', 'rising_edge')]:.3f} ns" for corner in CORNERS))

    if failures:
        print(f"LIBERTY CHECK FAIL: {len(failures)} failures")
        sys.exit(1)
    print("LIBERTY CHECK PASS")


if __name__ == "__main__":
    main()
