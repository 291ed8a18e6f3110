#!/usr/bin/env python3
"""Summary and verdict of the GDS antenna check (scripts/antenna_gds.sh) from its KLayout report.

Usage: antenna_gds_report.py REPORT.lyrdb STAND_RATIO

Each item of the report is one gate polygon under one rule. The gates of one net carry the same ratios, so items
are grouped into nets by their set of ratio values. For each net the summary gives the first layer at which it
breaks the rule, its ratio there and its largest ratio, and the centre of one of its gates in the top cell's
coordinates (um), with the cell that holds it: a net that lies wholly inside a partition is reported once in the
partition's cell, in that cell's coordinates. A net whose only breaks are metal ratios (Ant.b) up to STAND_RATIO is listed as standing; any
other item fails the check: a larger metal ratio, a via ratio (Ant.d), poly or contact ratios (Ant.a, Ant.c),
diffusion (Ant.g), or an item of a rule this script does not know.
"""
import re
import sys
import xml.etree.ElementTree as ET

METAL_RATIO = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_RATIO = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
               "TopMetal1", "TopVia2", "TopMetal2"]


def fail(message):
    print(f"ANTENNA GDS FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: antenna_gds_report.py REPORT.lyrdb STAND_RATIO")
    stand = float(sys.argv[2])
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"the report cannot be read: {error}")
    categories = [c.findtext("name") for c in root.iter("category") if c.findtext("name")]
    if not any(name.startswith("Ant.b_") for name in categories):
        fail("the report holds no Ant.b category, so the metal rules did not run")
    items = root.find("items")
    if items is None:
        fail("the report has no item list")
    nets = {}
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "").strip("'") or "?"
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:"):
                points = [tuple(map(float, p.split(","))) for p in text[len("polygon: ("):-1].split(";")]
                polygon = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            else:
                fail(f"unparsed value in an item of {rule}: {text!r}")
        kind, _, layer = rule.partition("_")
        if kind == "Ant.b" and layer in METAL_RATIO:
            ratio = values.get(METAL_RATIO[layer])
        elif kind == "Ant.d" and layer in VIA_RATIO:
            ratio = values.get(VIA_RATIO[layer])
        else:
            ratio = None
        if kind in ("Ant.b", "Ant.d") and ratio is None:
            fail(f"an item of {rule} carries no ratio")
        key = (cell,) + tuple(sorted((k, round(v, 6)) for k, v in values.items() if not k.startswith("sum_")))
        net = nets.setdefault(key, {"rules": {}, "gate": polygon, "gates": set(), "cell": cell})
        net["gates"].add(polygon)
        net["rules"][rule] = ratio
    standing = []
    failing = []
    for net in nets.values():
        rules = net["rules"]
        layers = [r.partition("_")[2] for r in rules]
        first = min(layers, key=lambda l: LAYER_ORDER.index(l) if l in LAYER_ORDER else -1)
        first_rule = next(r for r in rules if r.partition("_")[2] == first)
        ratios = [v for v in rules.values() if v is not None]
        row = {
            "first": first_rule, "ratio": rules[first_rule], "max": max(ratios) if ratios else None,
            "gate": net["gate"], "gates": len(net["gates"]), "cell": net["cell"],
        }
        stands = all(r.startswith("Ant.b_") and v is not None and v <= stand for r, v in rules.items())
        (standing if stands else failing).append(row)

    def show(rows, label):
        for row in sorted(rows, key=lambda r: -(r["max"] or 0)):
            ratio = "-" if row["ratio"] is None else f"{row['ratio']:.1f}"
            largest = "-" if row["max"] is None else f"{row['max']:.1f}"
            x, y = row["gate"] if row["gate"] else (float("nan"), float("nan"))
            print(f"{label:8s} {row['first']:16s} {ratio:>8s} {largest:>8s} {row['gates']:5d}  ({x:.2f}, {y:.2f}) "
                  f"in {row['cell']}")

    print(f"rules in the report: {len(categories)}; items: {len(items.findall('item'))}; nets: {len(nets)}")
    print(f"{'net':8s} {'first break':16s} {'ratio':>8s} {'largest':>8s} {'gates':>5s}  gate centre (um) in cell")
    show(failing, "fails")
    show(standing, "stands")
    print(f"nets over the ratio: {len(failing)} failing, {len(standing)} standing (metal ratio up to {stand:g})")
    if failing:
        fail(f"{len(failing)} nets break the antenna rules")
    print("ANTENNA GDS PASS")


if __name__ == "__main__":
    main()
