#!/usr/bin/env python3
# ===========================================================================
# frozen_failures.py  failed frozen items of a sign-off report
# ===========================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Pass if the frozen check failed on each named item.")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("items", nargs="+", help="items that must have failed")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    frozen = report["checks"].get("frozen")
    if frozen is None:
        sys.exit("the report has no frozen check")

    failed = {item["name"]: item.get("text", "") for item in frozen.get("items", []) if item["status"] == "fail"}
    for name, text in sorted(failed.items()):
        print(f"failed {name}: {text}")
    missing = [name for name in args.items if name not in failed]
    if frozen["status"] != "fail" or missing:
        sys.exit(f"frozen status {frozen['status']}, items not failed: {' '.join(missing) or 'none'}")


if __name__ == "__main__":
    main()
