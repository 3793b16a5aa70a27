#!/usr/bin/env python3
# Sign-off verdict of a run and the layout files it signed

import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder, holding report.json")
    parser.add_argument("files", nargs="*", help="layout files that the run must have read")
    arguments = parser.parse_args()

    # Read the run's verdict and the checksums of its inputs
    path = os.path.join(arguments.run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        inputs = report["inputs"]
        if not isinstance(verdict, str) or not isinstance(inputs, dict):
            raise ValueError("verdict or inputs of an unexpected type")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"signoff_verdict: cannot read {path}: {error}")
        return 2
    print(f"signoff_verdict: run {arguments.run}, SIGNOFF {verdict} (report.json, signoff {report.get('version', 'of unknown version')})")
    signed = verdict == "PASS"

    # Find each layout file among the run's inputs by its name
    for file in arguments.files:
        name = os.path.basename(file)
        recorded = [value for key, value in inputs.items() if os.path.basename(key) == name]
        try:
            actual = sha256(file)
        except OSError as error:
            print(f"signoff_verdict: cannot read {file}: {error}")
            return 2
        if len(recorded) != 1:
            print(f"signoff_verdict: the run records {len(recorded)} inputs named {name}")
            signed = False
        elif recorded[0] != actual:
            print(f"signoff_verdict: {file} is not the {name} that the run read ({actual[:16]} against {recorded[0][:16]})")
            signed = False
        else:
            print(f"signoff_verdict: {file} is the {name} that the run read, sha256 {actual}")

    print(f"signoff_verdict: {'signed' if signed else 'NOT signed'}")
    return 0 if signed else 1


if __name__ == "__main__":
    sys.exit(main())
