#!/usr/bin/env python3
"""Hand-off LEF check of donghae_seq: signal pins on their edges in formatter order, supply taps, obstructions."""

import argparse
import sys

# Ports by edge, from the interface specification's table of top ports: name, direction, width
NORTH = [
    ("clk_vec", "INPUT", 1), ("clk_reg", "INPUT", 1), ("rst_vec_n", "INPUT", 1), ("rst_reg_n", "INPUT", 1),
    ("reg_req", "INPUT", 1), ("reg_we", "INPUT", 1), ("reg_addr", "INPUT", 12), ("reg_wdata", "INPUT", 32),
    ("reg_ack", "OUTPUT", 1), ("reg_rdata", "OUTPUT", 32), ("vdd_site_good", "INPUT", 1),
    ("test_mode", "INPUT", 1), ("scan_en", "INPUT", 1), ("scan_in", "INPUT", 40), ("scan_out", "OUTPUT", 40),
]
WEST = [("load_valid", "INPUT", 1), ("load_data", "INPUT", 128), ("load_ready", "OUTPUT", 1)]
SITES = 4
CHANNELS = 24

# Supply taps: net, use, taps on the north edge, taps on the south edge
SUPPLIES = [("VDD", "POWER", 4, 0), ("VDD_SITE", "POWER", 0, 6), ("VSS", "GROUND", 3, 3)]
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def south_order():
    """West to east: site 0 first, then by formatter channel, code_valid last in each site."""
    order = []
    for site in range(SITES):
        for channel in range(CHANNELS):
            order += [f"site{site}_code[{2 * channel}]", f"site{site}_code[{2 * channel + 1}]",
                      f"site{site}_fail[{channel}]"]
        order.append(f"site{site}_code_valid")
    return order


def expected_pins():
    pins = {}
    for edge, table in (("north", NORTH), ("west", WEST)):
        for name, direction, width in table:
            for bit in bits(name, width):
                pins[bit] = (direction, edge)
    for name in south_order():
        pins[name] = ("INPUT" if "_fail" in name else "OUTPUT", "south")
    return pins


def read_lef(path):
    """The first macro: size, class, pins with direction, use and ports (layer, rect), obstructions."""
    try:
        words_by_line = [line.split() for line in open(path)]
    except OSError as error:
        print(f"FAIL  cannot read {path}: {error}")
        sys.exit(1)
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obs": []}
    pin = None
    port = None
    in_obs = False
    layer = None
    for words in words_by_line:
        if not words:
            continue
        key = words[0]
        if key == "MACRO" and macro["name"] is None:
            macro["name"] = words[1]
        elif macro["name"] is None:
            continue
        elif key == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "ports": []}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "PORT" and pin is not None:
            port = []
            pin["ports"].append(port)
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                macro["obs"].append((layer, rect))
            elif port is not None:
                port.append((layer, rect))
        elif key == "END":
            if port is not None and len(words) == 1:
                port = None
            elif pin is not None and len(words) == 2 and not in_obs:
                pin = None
            elif in_obs and len(words) == 1:
                in_obs = False
            elif len(words) == 2 and words[1] == macro["name"]:
                break
    return macro


def edges_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    found = set()
    if abs(x1) < 1e-3:
        found.add("west")
    if abs(x2 - width) < 1e-3:
        found.add("east")
    if abs(y1) < 1e-3:
        found.add("south")
    if abs(y2 - height) < 1e-3:
        found.add("north")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="donghae_seq")
    arguments = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL  {text}")

    macro = read_lef(arguments.lef)
    if macro["name"] != arguments.macro or macro["size"] is None:
        print(f"FAIL  {arguments.lef}: no macro {arguments.macro} with a size")
        print("LEF CHECK FAIL")
        sys.exit(1)
    size = macro["size"]
    print(f"{arguments.lef}: macro {macro['name']}, class {macro['class']}, {size[0]} x {size[1]} um, "
          f"{len(macro['pins'])} pins")
    if macro["class"] != "BLOCK":
        fail(f"class {macro['class']}, expected BLOCK")

    # Signal pins
    expected = expected_pins()
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(expected) - set(signals)):
        fail(f"pin {name} is missing")
    for name in sorted(set(signals) - set(expected)):
        fail(f"pin {name} is not in the specification")
    centres = {}
    for name in sorted(set(expected) & set(signals)):
        direction, edge = expected[name]
        pin = signals[name]
        if pin["direction"] != direction:
            fail(f"pin {name} is {pin['direction']}, expected {direction}")
        shapes = [shape for port in pin["ports"] for shape in port]
        if not shapes:
            fail(f"pin {name} has no shape")
            continue
        edges = set()
        for _, rect in shapes:
            edges |= edges_of(rect, size)
        if edges != {edge}:
            fail(f"pin {name} is on {sorted(edges) or 'no edge'}, expected {edge}")
        rect = shapes[0][1]
        centres[name] = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
    counts = {edge: sum(1 for value in expected.values() if value[1] == edge) for edge in ("north", "west", "south")}
    print(f"signal pins expected: north {counts['north']}, west {counts['west']}, south {counts['south']}")

    # Formatter order on the south edge
    order = south_order()
    placed = sorted((centres[name][0], name) for name in order if name in centres)
    found = [name for _, name in placed]
    if found != [name for name in order if name in centres]:
        position = next(i for i, (a, b) in enumerate(zip(found, order)) if a != b)
        fail(f"south pins out of formatter order at position {position}: {found[position]} where "
             f"{order[position]} belongs")
    else:
        print(f"south pins in formatter order, west to east: {found[0]} ... {found[-1]}")

    # Supply taps
    for net, use, north, south in SUPPLIES:
        pin = macro["pins"].get(net)
        if pin is None:
            fail(f"supply pin {net} is missing")
            continue
        if pin["use"] != use:
            fail(f"supply pin {net} has USE {pin['use']}, expected {use}")
        taps = {"north": 0, "south": 0, "other": 0}
        layers = set()
        for port in pin["ports"]:
            edges = set()
            for layer, rect in port:
                edges |= edges_of(rect, size)
                layers.add(layer)
            if len(edges) == 1 and edges <= {"north", "south"}:
                taps[edges.pop()] += 1
            else:
                taps["other"] += 1
        if taps != {"north": north, "south": south, "other": 0}:
            fail(f"supply pin {net} has taps north {taps['north']}, south {taps['south']}, elsewhere "
                 f"{taps['other']}; expected north {north}, south {south}")
        else:
            print(f"supply pin {net}: {north} north, {south} south, on {', '.join(sorted(layers))}")

    # Obstructions
    layers = {layer for layer, _ in macro["obs"]}
    for layer in OBSTRUCTED:
        if layer not in layers:
            fail(f"no obstruction on {layer}")
    extra = sorted(layers - set(OBSTRUCTED))
    if extra:
        fail(f"obstructions on layers outside Metal1 to TopMetal2: {extra}")
    if not failures:
        print(f"obstructions on {', '.join(OBSTRUCTED)}")

    if failures:
        print(f"LEF CHECK FAIL: {len(failures)} failures")
        sys.exit(1)
    print("LEF CHECK PASS")


if __name__ == "__main__":
    main()
