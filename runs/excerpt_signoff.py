"""Print a short excerpt of a sign-off report: verdict, figures and the items of chosen checks."""
import argparse
import json
import sys

CHECKS = ("slack", "clocks", "electrical", "routing", "drc", "lvs", "power", "ir", "coverage", "mutants", "gatesim")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--run", required=True, help="name and commit of the run, for the first line")
    options = parser.parse_args()

    with open(options.report, encoding="utf-8") as handle:
        report = json.load(handle)

    print(f"# excerpt of report.json of {report['name']}, run {options.run}")
    print(f"# written by: python3 runs/excerpt_signoff.py REPORT --run '{options.run}'")
    print(f"verdict {report['verdict']}")

    # every check's status, then the chosen checks' items
    for name, check in sorted(report["checks"].items()):
        print(f"check {name} {check['status']}")
    for name in CHECKS:
        check = report["checks"].get(name)
        if check is None:
            print(f"missing check {name}", file=sys.stderr)
            return 1
        for item in check.get("items", []):
            if item["status"] != "pass" or name in ("slack", "ir", "power", "clocks"):
                print(f"{name} {item['status']} {item['name']}: {item['text'][:200]}")

    # the run's main figures
    for figure, value in sorted(report["figures"].items()):
        print(f"figure {figure} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
