#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SLACK_ITEM = re.compile(r"^(?P<slack>-?[\d.]+) ns \(at least 0\), (?P<path>.*)$")
FLAT_ROW = re.compile(r"^(?P<endpoint>\S+)(?: \([^)]*\))?\s+(?P<required>-?[\d.]+)\s+(?P<actual>-?[\d.]+)\s+(?P<slack>-?[\d.]+) \((MET|VIOLATED)\)$")


def level_rows(report_file):
    report = json.loads(Path(report_file).read_text())
    slack = report["checks"].get("slack")
    if not slack or not slack.get("items"):
        sys.exit(f"{report_file}: no slack items")
    rows = []
    for item in slack["items"]:
        check, mode, corner = item["name"].split("/")
        match = SLACK_ITEM.match(item["text"])
        if not match:
            sys.exit(f"{report_file}: cannot read '{item['text']}'")
        rows.append((report["name"], mode, corner.split("_")[0], check, float(match["slack"]), match["path"]))
    return rows


def flat_rows(report_file):
    mode, corner = Path(report_file).stem.split("_")[1:3]
    section = None
    group = None
    worst = {}
    for line in Path(report_file).read_text().splitlines():
        if line.startswith("section "):
            section = line[len("section "):]
            group = None
            continue
        if section not in ("setup", "hold"):
            continue
        if re.match(r"^(max|min)_delay/(setup|hold) group ", line):
            group = line.split(" group ")[1]
            continue
        match = FLAT_ROW.match(line.strip())
        if match and group:
            check = section if group != "asynchronous" else {"setup": "recovery", "hold": "removal"}[section]
            value = float(match["slack"])
            if check not in worst or value < worst[check][0]:
                worst[check] = (value, match["endpoint"])
    if "setup" not in worst or "hold" not in worst:
        sys.exit(f"{report_file}: no setup or hold rows")
    return [("flat", mode, corner, check, value, f"to {endpoint}") for check, (value, endpoint) in sorted(worst.items())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs="+", default=[], help="sign-off report.json of a level")
    parser.add_argument("--flat", nargs="+", default=[], help="flat timing report of one mode and corner")
    parser.add_argument("--checks", default="setup,hold,recovery,removal")
    args = parser.parse_args()
    checks = args.checks.split(",")
    rows = []
    for report in args.report:
        rows += level_rows(report)
    for report in args.flat:
        rows += flat_rows(report)
    rows = [row for row in rows if row[3] in checks]
    if not rows:
        sys.exit("no report given, or none holds the checks asked for")

    order = {"setup": 0, "hold": 1, "recovery": 2, "removal": 3, "output_setup": 4, "output_hold": 5,
             "pulse_width": 6, "min_period": 7, "gating_setup": 8, "gating_hold": 9}
    rows.sort(key=lambda row: (row[0] != "praia_quad", row[0] == "flat", row[1], row[2], order.get(row[3], 99)))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Level\n     - Mode\n     - Corner\n     - Check\n     - Slack (ns)\n     - Path")
    for level, mode, corner, check, slack, path in rows:
        print(f"   * - {level}\n     - {mode}\n     - {corner}\n     - {check}\n     - {slack:+.3f}\n     - ``{path}``")


if __name__ == "__main__":
    main()
