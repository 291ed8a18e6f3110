#!/usr/bin/env python3
"""Hand-off netlist check: ports, the same instances with and without supply pins, and each instance's supplies."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_lef_check import expected_pins  # noqa: E402

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w\\\[\]$.]+)\s*$")
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.\\?([\w!$\[\]]+)\s*\(\s*([^()]*?)\s*\)")


def read_module(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL  cannot read {path}: {error}")
        sys.exit(1)
    start = re.search(rf"^module\s+{name}\b", text, re.M)
    if start is None:
        print(f"FAIL  {path}: no module {name}")
        sys.exit(1)
    end = text.index("endmodule", start.start())
    statements = text[start.start():end].split(";")[1:]
    ports = {}
    instances = {}
    for statement in statements:
        match = DECLARATION.match(statement)
        if match:
            direction, _, high, low, port = match.groups()
            width = 1 if high is None else abs(int(high) - int(low)) + 1
            if width == 1:
                ports[port] = direction
            else:
                for bit in range(width):
                    ports[f"{port}[{bit}]"] = direction
            continue
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("module", "wire", "assign"):
            master, instance, body = match.groups()
            instances[instance.strip()] = (master, dict(CONNECTION.findall(body)))
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("module")
    parser.add_argument("netlist")
    parser.add_argument("powered_netlist")
    parser.add_argument("--supplies", nargs="+", required=True, help="supply ports of the module")
    parser.add_argument("--instance-supply", nargs="*", default=[], metavar="PATTERN:PIN=NET",
                        help="supply net of a pin on instances whose name matches; for each pin the first match binds")
    parser.add_argument("--spec-ports", action="store_true", help="hold the signal ports to the top's table")
    arguments = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL  {text}")

    ports, instances = read_module(arguments.netlist, arguments.module)
    powered_ports, powered = read_module(arguments.powered_netlist, arguments.module)
    print(f"{arguments.netlist}: {len(ports)} port bits, {len(instances)} instances")
    print(f"{arguments.powered_netlist}: {len(powered_ports)} port bits, {len(powered)} instances")

    # Ports
    if arguments.spec_ports:
        expected = {name: direction.lower() for name, (direction, _) in expected_pins().items()}
        if ports != expected:
            missing = sorted(set(expected) - set(ports))
            extra = sorted(set(ports) - set(expected))
            turned = sorted(name for name in set(ports) & set(expected) if ports[name] != expected[name])
            fail(f"signal ports differ from the specification: missing {missing[:5]}, extra {extra[:5]}, "
                 f"direction {turned[:5]}")
    supplies = {name: direction for name, direction in powered_ports.items() if name not in ports}
    if sorted(supplies) != sorted(arguments.supplies) or set(supplies.values()) != {"inout"}:
        fail(f"supply ports {supplies}, expected {arguments.supplies} as inout")
    if any(name in ports for name in arguments.supplies):
        fail("the netlist without supplies has supply ports")

    # Same instances
    if set(instances) != set(powered):
        only = sorted(set(instances) ^ set(powered))
        fail(f"{len(only)} instances in only one of the netlists, first {only[:5]}")
    changed = sorted(name for name in set(instances) & set(powered) if instances[name][0] != powered[name][0])
    if changed:
        fail(f"{len(changed)} instances change master, first {changed[:5]}")

    # Supplies of each instance
    rules = []
    for rule in arguments.instance_supply:
        pattern, connection = rule.split(":", 1)
        pin, net = connection.split("=")
        rules.append((re.compile(pattern), pin, net))
    supplied = {net: 0 for net in arguments.supplies}
    for name, (master, connections) in powered.items():
        for pin, net in connections.items():
            if net in supplied:
                supplied[net] += 1
        bound = set()
        for pattern, pin, net in rules:
            if pin in bound or pin not in connections or not pattern.fullmatch(name):
                continue
            bound.add(pin)
            if connections[pin] != net:
                fail(f"{name} ({master}) has {pin} on {connections[pin]}, expected {net}")
    print("supply pins by net: " + ", ".join(f"{net} {count}" for net, count in supplied.items()))
    for net, count in supplied.items():
        if count == 0:
            fail(f"no instance pin on {net}")

    if failures:
        print(f"NETLIST CHECK FAIL: {len(failures)} failures")
        sys.exit(1)
    print("NETLIST CHECK PASS")


if __name__ == "__main__":
    main()
