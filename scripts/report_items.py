#!/usr/bin/env python3
"""Print the items of sign-off report.json files, a section a check, for a run record."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json files of signoff run")
    args = parser.parse_args()
    for path in args.reports:
        with open(path) as handle:
            report = json.load(handle)
        checks = report.get("checks")
        if not checks:
            sys.exit(f"report_items: {path} holds no checks")
        for name, check in checks.items():
            items = check.get("items")
            if items is None:
                sys.exit(f"report_items: check {name} of {path} holds no items")
            passed = sum(1 for item in items if item["status"] == "pass")
            print()
            print(f"{name}: {check['status']}, {passed} of {len(items)} items passed")
            for item in items:
                text = re.sub(r", after: .*|; see .*", "", item["text"])
                print(f"  {item['status']:5} {item['name']}: {text}")


if __name__ == "__main__":
    main()
