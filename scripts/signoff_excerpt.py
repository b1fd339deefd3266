#!/usr/bin/env python3
# Short text of a sign-off report: the verdict and one line for each check
import argparse
import json
import sys
from pathlib import Path

STATUSES = ("pass", "fail", "open", "n/a")
VERDICTS = ("PASS", "OPEN", "PARTIAL", "FAIL", "ERROR")
WIDTH = 160


class Unreadable(Exception):
    pass


def field(record, key, kind, where):
    if key not in record:
        raise Unreadable(f"{where} has no {key}")
    if not isinstance(record[key], kind):
        raise Unreadable(f"{where}: {key} is {type(record[key]).__name__}, not {kind.__name__}")
    return record[key]


def one_line(text):
    text = " ".join(str(text).split())
    return text if len(text) <= WIDTH else text[:WIDTH - 3] + "..."


def check_line(name, check):
    where = f"check {name}"
    status = field(check, "status", str, where)
    if status not in STATUSES:
        raise Unreadable(f"{where}: unknown status {status}")
    items = field(check, "items", list, where)
    notes = field(check, "notes", list, where)
    for item in items:
        for key in ("name", "status", "text"):
            field(item, key, str, f"an item of {where}")
    passed = sum(item["status"] == "pass" for item in items)

    if status == "n/a":
        result = notes[0] if notes else "nothing to judge"
    elif status == "pass":
        result = f"{passed} of {len(items)} items passed"
    else:
        missed = [item for item in items if item["status"] != "pass"]
        if not missed:
            raise Unreadable(f"{where} is {status} with every item passed")
        first = missed[0]
        result = f"{passed} of {len(items)} items passed; {first['name']}: {first['text']}"
    return f"{status:<5} {name:<12} {one_line(result)}"


def excerpt(report):
    name = field(report, "name", str, "the report")
    verdict = field(report, "verdict", str, "the report")
    if verdict not in VERDICTS:
        raise Unreadable(f"unknown verdict {verdict}")
    checks = field(report, "checks", dict, "the report")
    not_run = field(report, "not_run", list, "the report")
    if not checks:
        raise Unreadable("the report holds no check")

    signed = verdict == "PASS" and not not_run
    lines = [f"{name}: SIGNOFF {verdict}, {'signed off' if signed else 'not signed off'} "
             f"(sign-off version {field(report, 'version', str, 'the report')})"]
    if not_run:
        lines.append(f"partial run, {len(not_run)} checks not run: {', '.join(not_run)}")
    lines.append("")
    lines += [check_line(check, checks[check]) for check in checks]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        report = json.loads(args.report.read_text())
        if not isinstance(report, dict):
            raise Unreadable("the report is not a JSON object")
        text = excerpt(report)
    except (OSError, json.JSONDecodeError, Unreadable) as error:
        print(f"FAIL excerpt {args.report}: {error}")
        return 1
    args.out.write_text(text)
    print(text.splitlines()[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
