#!/usr/bin/env python3
# Every file that a sign-off run read, layouts and views in the build included, must be unchanged since
import argparse
import hashlib
import json
import sys
from pathlib import Path

CHECKOUT = Path(__file__).resolve().parent.parent


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--build", type=Path, required=True)
    args = parser.parse_args()
    label = args.report.parent.name

    try:
        inputs = json.loads(args.report.read_text())["inputs"]
    except (OSError, json.JSONDecodeError, KeyError, TypeError) as error:
        print(f"FAIL inputs {label}: no list of inputs in {args.report} ({error})")
        return 1
    if not isinstance(inputs, dict) or not inputs:
        print(f"FAIL inputs {label}: the report lists no inputs")
        return 1

    # The configurations name build files under build/, which BUILD may move
    changed = []
    for name, expected in sorted(inputs.items()):
        path = args.build / name[len("build/"):] if name.startswith("build/") else CHECKOUT / name
        if not path.is_file():
            changed.append(f"{path} is missing")
        elif digest(path) != expected:
            changed.append(f"{path} differs from the file the run read")
    for line in changed:
        print(f"    {line}")
    if changed:
        print(f"FAIL inputs {label}: {len(changed)} of {len(inputs)} files changed since the sign-off run")
        return 1
    print(f"PASS inputs {label}: {len(inputs)} files as the sign-off run read them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
