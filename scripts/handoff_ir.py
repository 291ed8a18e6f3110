#!/usr/bin/env python3
"""Static drop of each chip rail, site and top summed, at 1.25 times the full-load power of the workload."""

import argparse
import csv
import re
import sys

SITES = ["u_site0", "u_site1", "u_site2", "u_site3"]


def fail(message):
    print(f"IR SUMMARY FAIL: {message}")
    sys.exit(1)


def run_power(path):
    """Total power of a sign-off IR run, as its log gives it."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^Total power\s*:\s*(\S+)\s*W", text, re.M)
    if not match:
        fail(f"{path} gives no total power")
    return float(match.group(1))


def drops(path, ground, supply):
    """Worst drop of the run, and the drop at each site's supply pin where the run has one."""
    try:
        rows = list(csv.DictReader(open(path, newline="")))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no voltages")

    def drop(row):
        return float(row["Voltage"]) if ground else supply - float(row["Voltage"])

    at_sites = {}
    for row in rows:
        if row["Instance"] in SITES:
            at_sites[row["Instance"]] = max(at_sites.get(row["Instance"], 0.0), drop(row))
    return max(drop(row) for row in rows), at_sites


def window_power(path):
    groups = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            groups[words[0]] = float(words[1])
    if "top" not in groups or any(site not in groups for site in SITES):
        fail(f"{path} lacks the top or one of the four sites")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("site_ir", help="the ir folder of the site's sign-off run")
    parser.add_argument("top_ir", help="the ir folder of the top's sign-off run")
    parser.add_argument("window_power", help="power by group in the full-load window (scripts/handoff_power.tcl)")
    parser.add_argument("table", help="table to write")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--margin", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    arguments = parser.parse_args()

    peak = window_power(arguments.window_power)
    site_run = run_power(f"{arguments.site_ir}/VDD.log")
    top_run = run_power(f"{arguments.top_ir}/VDD.log")
    sites_run = run_power(f"{arguments.top_ir}/VDD_SITE.log")

    # Scaling
    # Static drop is proportional to current, and so to power at a fixed supply. A site's own drop scales with that
    # site's full-load power over the power of the site's run. A top run scales with the largest such ratio among
    # the domains that draw on its net, which bounds it where the other domain grows less.
    top_ratio = peak["top"] / top_run
    sites_ratio = sum(peak[site] for site in SITES) / sites_run
    site_ratios = {site: peak[site] / site_run for site in SITES}
    rails = {
        "VDD": ("VDD", top_ratio, None),
        "VDD_SITE": ("VDD_SITE", sites_ratio, "VDD"),
        "VSS": ("VSS", max(top_ratio, sites_ratio), "VSS"),
    }

    lines = [f"full-load power: top {peak['top'] * 1e3:.2f} mW (x{top_ratio:.2f} of its IR run's "
             f"{top_run * 1e3:.2f} mW), sites " + ", ".join(
                 f"{peak[site] * 1e3:.2f}" for site in SITES) + f" mW (x{sites_ratio:.2f} of "
             f"{sites_run * 1e3:.2f} mW together, each x{min(site_ratios.values()):.2f} to "
             f"x{max(site_ratios.values()):.2f} of the site's run of {site_run * 1e3:.2f} mW)"]
    verdicts = []
    for rail, (top_net, ratio, site_net) in rails.items():
        top_worst, at_sites = drops(f"{arguments.top_ir}/{top_net}.voltage.csv", top_net == "VSS", arguments.supply)
        worst = top_worst * ratio
        where = f"top {top_net} worst {top_worst * 1e3:.3f} mV x{ratio:.2f}"
        if site_net is not None:
            site_drop, _ = drops(f"{arguments.site_ir}/{site_net}.voltage.csv", site_net == "VSS", arguments.supply)
            if set(at_sites) != set(SITES):
                fail(f"the top's {top_net} run gives no voltage at the pins of {sorted(set(SITES) - set(at_sites))}")
            for site in SITES:
                summed = at_sites[site] * ratio + site_drop * site_ratios[site]
                if summed > worst:
                    worst = summed
                    where = (f"top {top_net} at {site} {at_sites[site] * 1e3:.3f} mV x{ratio:.2f} + site {site_net} "
                             f"{site_drop * 1e3:.3f} mV x{site_ratios[site]:.2f}")
        scaled = worst * arguments.margin
        percent = 100 * scaled / arguments.supply
        verdict = "PASS" if percent <= arguments.limit_pct else "FAIL"
        verdicts.append(verdict)
        lines.append(f"{verdict}  {rail:<8} {scaled * 1e3:6.2f} mV, {percent:.2f}% of {arguments.supply} V at "
                     f"{arguments.margin} x full-load power, limit {arguments.limit_pct}%: {where}")

    with open(arguments.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if "FAIL" in verdicts:
        print("IR SUMMARY FAIL: a rail is over its limit")
        sys.exit(1)
    print("IR SUMMARY PASS")


if __name__ == "__main__":
    main()
