#!/usr/bin/env python3
"""Fails when a flow stage's figures miss a target that the open-items list does not name.

Reads the stage metrics that the layout flow writes (reports/STAGE.metrics, lines of
'name value') for each level given, and the rows of signoff/pending whose key has no colon
('flow.LEVEL.FIGURE reason').
"""

import pathlib
import sys

# figure: (test, what it means when it fails)
TARGETS = {
    "wns_ps": (lambda v: v >= 0.0, "negative setup slack"),
    "hold_ps": (lambda v: v >= 0.0, "negative hold slack"),
    "overflow": (lambda v: v == 0, "global-route overflow"),
    "drc": (lambda v: v == 0, "router DRC violations"),
    "unrouted": (lambda v: v == 0, "unrouted nets"),
}

# Figures that each stage must report: a figure that is missing fails, as a check that
# could not run does
REQUIRED = {
    "5_1_grt": ("overflow",),
    "5_2_route": ("overflow", "drc", "unrouted"),
    "5_3_eco": ("drc", "unrouted"),
    "5_4_rails": ("drc", "unrouted"),
}


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def read_metrics(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        figures[words[0]] = words[1]
    return figures


def main(argv):
    if len(argv) < 3:
        print("usage: flow_gate.py PENDING LEVEL_DIR:STAGE [LEVEL_DIR:STAGE ...]")
        return 2
    listed = pending_keys(pathlib.Path(argv[1]))
    failures = 0
    for item in argv[2:]:
        folder, stage = item.rsplit(":", 1)
        level = pathlib.Path(folder).name.split("-")[0]
        metrics = pathlib.Path(folder) / "reports" / f"{stage}.metrics"
        if not metrics.exists():
            print(f"FAIL {level} {stage}: no metrics file {metrics}")
            failures += 1
            continue
        try:
            figures = read_metrics(metrics)
        except ValueError as error:
            print(f"FAIL {level} {stage}: {error}")
            failures += 1
            continue
        if figures.get("stage") != stage:
            print(f"FAIL {level} {stage}: metrics file names stage {figures.get('stage')}")
            failures += 1
            continue
        for figure, (meets, meaning) in TARGETS.items():
            if figure not in figures:
                continue
            value = float(figures[figure])
            key = f"flow.{level}.{figure}"
            if meets(value):
                print(f"pass {level} {stage} {figure} = {value:g}")
            elif key in listed:
                print(f"open {level} {stage} {figure} = {value:g}: {meaning}, listed as {key}")
            else:
                print(f"FAIL {level} {stage} {figure} = {value:g}: {meaning}, not listed as {key}")
                failures += 1
        for figure in ("wns_ps", "hold_ps") + REQUIRED.get(stage, ()):
            if figure not in figures:
                print(f"FAIL {level} {stage}: no {figure} in the metrics")
                failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
