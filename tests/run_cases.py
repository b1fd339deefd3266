#!/usr/bin/env python3
# Bad-input cases of the project's checks: each check on its unbroken input, then on each broken copy
import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

CHECKOUT = Path(__file__).resolve().parent.parent
CASES = CHECKOUT / "tests" / "cases"
LEVELS = ("kvf_bank", "kvf_top")
# Only these files of a level folder are linked, so that no check can write through a link into the build
LINKED = {".def", ".v", ".odb", ".lef", ".lib", ".gds"}


def load(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


# A folder that stands in for BUILD: links to the build's layouts, the open items and the RTL
def mirror(folder, build, rev, links):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for level in LEVELS:
        source = build / f"{level}-{rev}"
        if not source.is_dir():
            continue
        target = folder / source.name
        (target / "reports").mkdir(parents=True)
        for path in source.iterdir():
            if path.is_file() and path.suffix in LINKED:
                (target / path.name).symlink_to(path.resolve())
        for path in (source / "reports").glob("*.metrics"):
            (target / "reports" / path.name).symlink_to(path.resolve())
    (folder / "pending").symlink_to(CHECKOUT / "signoff" / "pending")
    for path in sorted((CHECKOUT / "rtl").rglob("*.sv")):
        link = folder / "rtl" / path.relative_to(CHECKOUT / "rtl")
        link.parent.mkdir(parents=True, exist_ok=True)
        link.symlink_to(path)
    # A link that the level folders already gave stays
    for name, source in links.items():
        name, source = name.replace("{rev}", rev), source.replace("{rev}", rev)
        path = build / source
        link = folder / name
        if path.is_file() and not link.is_symlink():
            link.parent.mkdir(parents=True, exist_ok=True)
            link.symlink_to(path.resolve())


def expand(text, values):
    for key, value in values.items():
        text = text.replace("{" + key + "}", str(value))
    return text


# Sub-makes get their settings from their own command line only
def environment(args):
    env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    env["PYTHON"] = args.python
    return env


def run(command, log, args):
    start = time.time()
    result = subprocess.run(command, shell=True, cwd=CHECKOUT, env=environment(args),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    log.write_text(f"$ {command}\n{result.stdout}")
    return result.returncode, result.stdout.splitlines(), time.time() - start


def matches(patterns, lines):
    found = []
    missing = []
    for pattern in patterns:
        hit = next((line for line in lines if re.search(pattern, line)), None)
        if hit is None:
            missing.append(pattern)
        else:
            found.append(hit)
    return found, missing


def missing_inputs(folder, check, values):
    return [name for name in (expand(path, values) for path in check.get("inputs", []))
            if not (folder / name).is_file()]


def unbroken(name, check, args):
    folder = args.out / "unbroken" / name
    values = {"build": folder, "rev": args.rev, "make": args.make, "python": args.python, "threads": args.threads}
    mirror(folder, args.build, args.rev, check.get("links", {}))
    absent = missing_inputs(folder, check, values)
    if absent:
        return False, [f"cannot run, no input {path}" for path in absent]
    status, lines, seconds = run(expand(check["command"], values), folder / "output.log", args)
    found, missing = matches(check["pass"], lines)
    ok = status == 0 and not missing
    notes = [f"exit {status}, {seconds:.0f} s"] + found
    notes += [f"no line matching {pattern}" for pattern in missing]
    return ok, notes


def broken(name, case, check, args):
    folder = args.out / name
    values = {"build": folder, "rev": args.rev, "make": args.make, "python": args.python, "threads": args.threads}
    mirror(folder, args.build, args.rev, check.get("links", {}))
    absent = missing_inputs(folder, check, values)
    input_path = expand(case["input"], values)
    target = folder / input_path
    if absent or not target.is_file():
        return False, [f"cannot run, no input {path}" for path in absent or [input_path]]

    # The edit reads the good file and writes the broken one in place of its link
    good = target.resolve()
    target.unlink()
    edit = CASES / name / case["edit"]
    if edit.suffix == ".py":
        command = f"{args.python} {edit} {good} {target}"
    elif edit.suffix == ".tcl":
        command = f"GOOD={good} BAD={target} {args.router} -threads {args.threads} -exit {edit}"
    else:
        return False, [f"edit {edit.name} is neither Python nor Tcl"]
    status, lines, _ = run(command, folder / "edit.log", args)
    if status != 0 or not target.is_file() or target.is_symlink():
        return False, [f"the edit did not write {input_path} (exit {status})"] + lines[-3:]
    if filecmp.cmp(good, target, shallow=False):
        return False, [f"the edit left {input_path} as it was"]

    status, lines, seconds = run(expand(check["command"], values), folder / "output.log", args)
    found, missing = matches(case["lines"], lines)
    ok = status == case["status"] and not missing
    notes = [f"exit {status} (expected {case['status']}), {seconds:.0f} s"] + found
    notes += [f"no line matching {pattern}" for pattern in missing]
    return ok, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--rev", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--make", default="make")
    parser.add_argument("--python", default="python3")
    parser.add_argument("--router", default="")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    args.build = args.build.resolve()
    args.out = args.out.resolve()

    checks = load(CASES / "checks.toml")
    cases = {}
    failures = []
    for name in args.cases:
        path = CASES / name / "case.toml"
        if not path.is_file():
            print(f"FAIL case {name}: no {path.relative_to(CHECKOUT)}")
            failures.append(name)
            continue
        cases[name] = load(path)
        if cases[name]["check"] not in checks:
            print(f"FAIL case {name}: check {cases[name]['check']} is not in checks.toml")
            failures.append(name)
            del cases[name]
    if not args.router and any(case["edit"].endswith(".tcl") for case in cases.values()):
        print("FAIL cases: a Tcl edit needs the router, and ROUTER is unset")
        return 1

    # Each check once on the unbroken input
    clean = {}
    for check in sorted({case["check"] for case in cases.values()}):
        ok, notes = unbroken(check, checks[check], args)
        clean[check] = ok
        print(f"{'pass' if ok else 'FAIL'} unbroken {check}: {notes[0]}")
        for note in notes[1:]:
            print(f"    {note}")
        if not ok:
            failures.append(f"unbroken {check}")

    for name, case in cases.items():
        ok, notes = broken(name, case, checks[case["check"]], args)
        print(f"{'pass' if ok else 'FAIL'} case {name}: {notes[0]}")
        for note in notes[1:]:
            print(f"    {note}")
        if not ok:
            failures.append(name)

    total = len(args.cases) + len(clean)
    if failures:
        print(f"FAIL check-cases: {len(failures)} of {total} runs not as expected: {' '.join(failures)}")
        return 1
    print(f"PASS check-cases: {len(cases)} cases failed as expected, and {len(clean)} checks passed unbroken")
    return 0


if __name__ == "__main__":
    sys.exit(main())
