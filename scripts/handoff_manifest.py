#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its source, run, commit and checks, and the port budgets."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import tomllib

# Sign-off checks that judge each kind of file, as recorded in a level's report.json
SIGNOFF_CHECKS = {
    "gds": ["drc", "lvs", "macros"],
    "lef": ["macros"],
    "liberty": ["slack", "sdc", "corners"],
    "netlist": ["equiv", "rtl", "gatesim", "structure"],
    "spef": ["parasitics"],
    "sdc": ["sdc", "constrained", "exceptions"],
    "upf": [],
    "ir": ["power", "ir"],
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_table(path, columns):
    rows = []
    if os.path.exists(path):
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == columns:
                rows.append(fields)
    return rows


def budgets(configuration):
    """Clocks and port budgets of a sign-off configuration and the limits that it includes."""
    data = tomllib.load(open(configuration, "rb"))
    tables = [data]
    if "include" in data:
        tables.insert(0, tomllib.load(open(data["include"], "rb")))
    clocks, ports = [], []
    for table in tables:
        clocks += table.get("timing", {}).get("clock", [])
        ports += table.get("timing", {}).get("port", [])
    return clocks, ports


def signoff_summary(reports, level, kind):
    found = []
    for path, report in reports:
        if report.get("top") != level:
            continue
        statuses = {}
        for check in SIGNOFF_CHECKS.get(kind, []):
            entry = report.get("checks", {}).get(check)
            if entry and entry.get("status") not in (None, "not run"):
                failed = [item["text"] for item in entry.get("items", []) if item.get("status") == "fail"]
                statuses[check] = entry["status"] + (f" ({'; '.join(failed)[:200]})" if failed else "")
        if statuses:
            found.append({"report": path, "verdict": report.get("verdict"), "checks": statuses})
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff_dir")
    parser.add_argument("--reports", nargs="*", default=[])
    parser.add_argument("--configuration", required=True, help="the top's sign-off configuration")
    parser.add_argument("--level", nargs=4, action="append", default=[], metavar=("NAME", "RUN", "COMMIT", "DATABASE"))
    arguments = parser.parse_args()
    folder = arguments.handoff_dir

    reports = []
    for path in arguments.reports:
        try:
            reports.append((path, json.load(open(path))))
        except (OSError, ValueError) as error:
            print(f"MANIFEST FAIL: cannot read {path}: {error}")
            sys.exit(1)

    # Steps and files as the driver recorded them
    steps = {name: {"status": status, "seconds": int(seconds), "result": result}
             for name, status, seconds, result in read_table(f"{folder}/logs/steps.tsv", 4)}
    records = read_table(f"{folder}/logs/files.tsv", 5)
    if not records:
        print(f"MANIFEST FAIL: {folder}/logs/files.tsv lists no files")
        sys.exit(1)

    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True).stdout.split("\n")
    levels = {name: {"run": run, "commit": commit, "database": database}
              for name, run, commit, database in arguments.level}

    files = []
    missing = []
    for path, level, kind, source, step_names in records:
        full = f"{folder}/{path}"
        if not os.path.exists(full):
            missing.append(path)
            continue
        entry = {"file": path, "bytes": os.path.getsize(full), "sha256": sha256(full), "level": level,
                 "kind": kind, "source": source}
        entry.update({key: levels.get(level, {}).get(key, "") for key in ("run", "commit")})
        entry["checked_with"] = [dict(step=name, **steps.get(name, {"status": "not run"}))
                                 for name in step_names.split(",") if name]
        entry["signoff"] = signoff_summary(reports, level, kind)
        files.append(entry)

    clocks, ports = budgets(arguments.configuration)
    ir_lines = []
    if os.path.exists(f"{folder}/ir/ir_summary.txt"):
        ir_lines = open(f"{folder}/ir/ir_summary.txt").read().splitlines()
    warnings = []
    for name in steps:
        log = f"{folder}/logs/{name}.log"
        if os.path.exists(log):
            warnings += [f"{name}: {line.strip()}" for line in open(log, errors="replace") if line.startswith("WARN")]

    manifest = {
        "design": "donghae_seq",
        "generated_by": {"command": "make handoff", "commit": head,
                         "uncommitted_changes": sorted(line[3:] for line in changed if line.strip())},
        "levels": levels,
        "signoff_reports": [{"report": path, "top": report.get("top"), "verdict": report.get("verdict")}
                            for path, report in reports],
        "clocks_signed_off": clocks,
        "port_budgets_signed_off": ports,
        "steps": steps,
        "files": files,
        "ir_summary": ir_lines,
        "warnings": warnings,
        "missing": missing,
    }
    with open(f"{folder}/manifest.json", "w") as handle:
        json.dump(manifest, handle, indent=2)

    # Text form
    lines = [f"donghae_seq hand-off, made by make handoff at commit {head}"
             f"{' with uncommitted changes' if manifest['generated_by']['uncommitted_changes'] else ''}", ""]
    for name, level in levels.items():
        lines.append(f"{name}: run {level['run']}, commit {level['commit']}, database {level['database']}")
    lines += ["", "Steps:"]
    lines += [f"  {step['status']:<5} {name:<18} {step['seconds']:>5} s  {step['result']}"
              for name, step in steps.items()]
    lines += ["", "Files:"]
    for entry in files:
        checks = ", ".join(f"{check['step']} {check['status']}" for check in entry["checked_with"]) or "none"
        lines.append(f"  {entry['file']:<44} {entry['bytes']:>11}  {entry['sha256'][:12]}  {entry['level']} "
                     f"{entry['run']}  from {entry['source']}  checked: {checks}")
        for summary in entry["signoff"]:
            lines.append(f"      sign-off {summary['report']} ({summary['verdict']}): " +
                         ", ".join(f"{check} {status}" for check, status in summary["checks"].items()))
    lines += ["", "Clocks signed off:"]
    lines += [f"  {clock.get('name')} modes {clock.get('modes', 'all')}: period {clock.get('period_ns')} ns, "
              f"uncertainty hold/setup {clock.get('uncertainty_ns')} ns" for clock in clocks]
    lines += ["", "Port budgets signed off (input and output delay ranges in ns, against the mean clock arrival):"]
    for port in ports:
        fields = [f"{key} {port[key]}" for key in ("input_ns", "output_ns", "driver", "load_ff") if key in port]
        lines.append(f"  {port.get('name')} modes {port.get('modes', 'all')}: {', '.join(fields)}")
    lines += ["", "IR drop by chip rail:"] + [f"  {line}" for line in ir_lines]
    if warnings:
        lines += ["", "Warnings:"] + [f"  {line}" for line in warnings]
    if missing:
        lines += ["", "Missing:"] + [f"  {path}" for path in missing]
    with open(f"{folder}/manifest.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing:
        print(f"MANIFEST FAIL: {len(missing)} recorded files are missing")
        sys.exit(1)
    print(f"MANIFEST PASS: {len(files)} files")


if __name__ == "__main__":
    main()
