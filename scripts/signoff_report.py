#!/usr/bin/env python3
import json
import os
import sys


def fail(text):
    print(f"signoff_report: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        print("usage: signoff_report.py REPORT JUDGED_FILE", file=sys.stderr)
        sys.exit(2)
    path, judged = sys.argv[1:]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(report, dict):
        fail(f"{path} holds no report")

    verdict = report.get("verdict")
    release = report.get("release")
    not_run = report.get("not_run")
    inputs = report.get("inputs")
    if not isinstance(verdict, str) or not verdict:
        fail(f"{path} has no verdict")
    if not isinstance(release, bool):
        fail(f"{path} does not say whether it ran with --release")
    if not isinstance(not_run, list) or not all(isinstance(name, str) for name in not_run):
        fail(f"{path} has no list of checks not run")
    if not isinstance(inputs, dict):
        fail(f"{path} has no inputs")

    hashes = {os.path.normpath(name): value for name, value in inputs.items()}
    listed = hashes.get(os.path.normpath(judged))
    if not isinstance(listed, str) or not listed:
        fail(f"{path} does not list {judged} among its inputs")

    # the verdict goes last, so that the shell's read takes it whole
    print("true" if release else "false", listed, ",".join(not_run) or "-", verdict)


if __name__ == "__main__":
    main()
