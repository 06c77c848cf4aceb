"""Changed registers between two netlists"""

import json
import re
import sys


def main():
    report_path, patch_path = sys.argv[1:3]
    with open(report_path) as handle:
        report = json.load(handle)

    # Read the verdict and every failing point
    verdict = report.get("verdict")
    diagnosis = report.get("diagnosis") or {}
    comparison = report.get("comparison") or {}
    if verdict not in ("EQUIVALENT", "NOT-EQUIVALENT"):
        sys.exit(f"comparison verdict {verdict!r} is no answer")
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        sys.exit("not every compare point was compared")
    if diagnosis.get("undecided", 0) != 0:
        sys.exit(f"{diagnosis['undecided']} points are undecided")
    failing = diagnosis.get("failing", []) if verdict == "NOT-EQUIVALENT" else []
    if len(failing) != diagnosis.get("failing_found", len(failing)):
        sys.exit("the report lists fewer failing points than it found")
    changed = set()
    for point in failing:
        name, _, pin = point["golden"].rpartition(":")
        if pin != "data" or point["candidate"] != point["golden"]:
            sys.exit(f"point {point['golden']} against {point['candidate']} is not a register's next state")
        changed.add(name)

    # Read the registers that the patch rewires
    rewired = set()
    with open(patch_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "break":
                rewired.add(fields[1])

    # Compare the two lists
    print(f"Compare points: {comparison.get('compare_points_compared')} compared, {len(failing)} differ")
    for name in sorted(changed):
        print(f"Changed register {name}{'' if name in rewired else ' (not rewired by the patch)'}")
    for name in sorted(rewired - changed):
        print(f"Rewired register {name} (its next state did not change)")
    if changed != rewired:
        sys.exit("the patch does not rewire exactly the changed registers")
    print(f"The patch rewires exactly the {len(changed)} changed registers")


if __name__ == "__main__":
    main()
