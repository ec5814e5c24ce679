#!/usr/bin/env python3
# ==============================================================================
# verdict.py : outcome of each run of an own mutant list
# ==============================================================================
"""verdict.py LIST FOLDER: prints each mutant's outcome and exits 0 only when
the unmutated copy passes and every mutant is killed. With --expect, exits 0
only when each '@expect NAME OUTCOME' line of the list holds (outcomes
killed, survived, failed), for the bad lists that the check must reject.

A run is killed when the bench printed BENCH FAIL, exited nonzero after its
verdict or printed a message with a source line; it survived when the bench
printed BENCH PASS and nothing else; any other end (no verdict, a crash, a
time-out, an edit that does not change exactly one line) is 'failed'."""
import argparse
import pathlib
import re
import sys


def outcome(folder, name):
    run = folder / name
    diff = run / "edit.diff"
    if name != "unmutated":
        changed = sum(1 for line in diff.read_text().splitlines() if line.startswith(">")) if diff.exists() else 0
        if changed != 1:
            return "none", f"not applied, the edit changes {changed or 'no'} lines, not one"
    status_file = run / "exit_status"
    if not status_file.exists():
        return "none", "did not run"
    status = int(status_file.read_text().split()[0])
    lines = (run / "run.log").read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if not line.startswith("- ")]
    last = verdicts[-1] if verdicts else ""
    first = next((re.sub(r"^.*\.sv:[0-9]+: ", "", line) for line in lines if re.search(r"\.sv:[0-9]+: ", line)), "")
    if last not in ("BENCH PASS", "BENCH FAIL"):
        return "none", f"no verdict, exit {status}, last line '{last}'"
    if last == "BENCH FAIL" or status != 0 or first:
        return "fail", first or f"{last}, exit {status}"
    return "pass", next((line for line in lines if line.startswith("test ")), last)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list")
    parser.add_argument("folder")
    parser.add_argument("--expect", action="store_true")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    text = pathlib.Path(args.list).read_text().splitlines()
    names = [line.split()[0] for line in text if line.strip() and not line.startswith(("#", "@"))]
    label = pathlib.Path(args.list).stem

    base, detail = outcome(folder, "unmutated")
    print(f"own-mutants: {label}: {'unmutated':18s} {base}: {detail}")
    results = {}
    for name in names:
        kind, detail = outcome(folder, name)
        results[name] = {"fail": "killed", "pass": "survived"}.get(kind, "failed")
        print(f"own-mutants: {label}: {name:18s} {results[name]}: {detail}")
    killed = sum(1 for result in results.values() if result == "killed")
    ok = base == "pass" and killed == len(names)
    if base != "pass":
        print(f"OWN_MUTANTS FAIL {label}: the unmutated copy does not pass")
    else:
        print(f"OWN_MUTANTS {'PASS' if ok else 'FAIL'} {label}: {killed} of {len(names)} killed")
    if args.expect:
        expected = [line.split()[1:3] for line in text if line.startswith("@expect")]
        if not expected:
            print("own-mutants: the list has no @expect line")
            return 1
        return 0 if base == "pass" and all(results.get(name) == result for name, result in expected) else 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
