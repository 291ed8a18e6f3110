#!/usr/bin/env python3
"""Hand-off provenance: the databases handed off are the ones that sign-off judged, and each SPEF is of that design."""

import argparse
import hashlib
import json
import re
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--reports", nargs="+", required=True, help="report.json of sign-off runs")
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--views", nargs="*", default=[], help="partition views that the level was timed with")
    arguments = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL  {text}")

    hashes = {"odb": sha256(arguments.odb), "gds": sha256(arguments.gds)}
    print(f"{arguments.level}: odb {hashes['odb'][:12]}, gds {hashes['gds'][:12]}")

    # Sign-off runs on these files
    judged = False
    confirmed = set()
    for path in arguments.reports:
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
            continue
        if report.get("top") != arguments.level and report.get("name") != arguments.level:
            continue
        found = {}
        for kind in ("odb", "gds"):
            keys = [key for key in report.get("inputs", {}) if key.endswith(f"{arguments.level}/10_final.{kind}")]
            found[kind] = "not an input" if not keys else (
                "same" if report["inputs"][keys[0]] == hashes[kind] else "different")
        statuses = {}
        for check in report.get("checks", {}).values():
            statuses[check.get("status")] = statuses.get(check.get("status"), 0) + 1
        print(f"{path}: verdict {report.get('verdict')}, odb {found['odb']}, gds {found['gds']}, checks " +
              ", ".join(f"{status} {count}" for status, count in sorted(statuses.items())))
        if found["odb"] != "same":
            continue
        judged = True

        # Views of the partitions, by folder and name
        for view in arguments.views:
            tail = "/".join(view.rstrip("/").split("/")[-2:])
            keys = [key for key in report.get("inputs", {}) if key.endswith("/" + tail)]
            if not keys:
                continue
            if report["inputs"][keys[0]] != sha256(view):
                fail(f"{view} differs from the {tail} that {path} read")
            else:
                confirmed.add(view)
                print(f"{view}: the one that {path} read")
    if not judged:
        fail(f"no sign-off run of {arguments.level} read this database")
    for view in sorted(set(arguments.views) - confirmed):
        fail(f"no sign-off run of {arguments.level} on this database read {view}")

    # Parasitics of this design
    for path in arguments.spef:
        with open(path) as handle:
            header = "".join(handle.readline() for _ in range(40))
        match = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', header, re.M)
        if not match or match.group(1) != arguments.level:
            fail(f"{path} is the SPEF of {match.group(1) if match else 'no design'}, not {arguments.level}")
        else:
            print(f"{path}: *DESIGN {match.group(1)}")

    if failures:
        print(f"PROVENANCE FAIL: {len(failures)} failures")
        sys.exit(1)
    print("PROVENANCE PASS")


if __name__ == "__main__":
    main()
