#!/usr/bin/env python3
# Port latency table of a sign-off run

import argparse
import hashlib
import json
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Rows of the table: figure stem, title, how it is counted
LATENCIES = [
    ("store_latency_cycles", "Store latency (cycles)",
     "from the issue of ``VST`` to ``st_valid`` at the east edge, as section "
     "\"Stores\" of \"Leeward-VIU interface\" counts it"),
    ("load_latency_cycles", "Load latency (cycles)",
     "from the first cycle of ``ld_valid`` to the issue of the first instruction "
     "that reads the loaded value, as section \"Loads\" of \"Leeward-VIU interface\" counts it"),
]
THROUGHPUTS = [
    ("lanes_per_cycle", "Lanes per cycle",
     "16-bit lanes started per cycle over the sustained split-mode segment of the ``workload`` run"),
    ("macs_per_cycle", "Multiply-accumulates per cycle",
     "``VMAC`` element products per cycle over the multiply-accumulate segment of the ``workload`` run"),
]


def say(text):
    print(f"latency_table: {text}", file=sys.stderr)


def number(value):
    return f"{value:g}" if float(value).is_integer() else f"{value:.2f}"


def figure_names(stem):
    return [f"bench_{stem}", f"bench_min_{stem}", f"bench_max_{stem}"]


def git(*words):
    return subprocess.run(["git", *words], cwd=ROOT, capture_output=True, check=False)


def resolve_commit(name):
    found = git("rev-parse", "--verify", "--quiet", f"{name}^{{commit}}")
    if found.returncode:
        return None
    return found.stdout.decode().strip()


# Count the report's inputs that the commit holds, and list those that differ
def tracked_mismatches(commit, inputs):
    held, differ = 0, []
    for path, digest in sorted(inputs.items()):
        blob = git("cat-file", "blob", f"{commit}:{path}")
        if blob.returncode:
            continue
        held += 1
        if hashlib.sha256(blob.stdout).hexdigest() != digest:
            differ.append(path)
    return held, differ


def goals_for(limits, stem):
    names = figure_names(stem)
    return [goal for goal in limits.get("goal", []) if goal.get("figure") in names]


def bound_text(goals):
    parts = []
    for goal in goals:
        words = []
        if "min" in goal:
            words.append(f"at least {number(goal['min'])}")
        if "max" in goal:
            words.append(f"at most {number(goal['max'])}")
        parts.append(f"{' and '.join(words)} (goal ``{goal['figure']}``)")
    return ", ".join(parts)


def outside(goals, value):
    for goal in goals:
        if "min" in goal and value < goal["min"]:
            return f"below {number(goal['min'])} of goal {goal['figure']}"
        if "max" in goal and value > goal["max"]:
            return f"above {number(goal['max'])} of goal {goal['figure']}"
    return None


def cell(lines):
    return "\n".join(["   * - " + lines[0]] + [f"     - {line}".rstrip() for line in lines[1:]])


def main():
    parser = argparse.ArgumentParser(description="Write the measured port latency table of a sign-off run as reStructuredText.")
    parser.add_argument("report", type=Path, help="report.json of a sign-off run")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/leeward_viu.limits.toml",
                        help="locked limits file with the goals (default %(default)s)")
    parser.add_argument("--commit", help="commit of the run, for a report that names none")
    parser.add_argument("--out", type=Path, help="file to write, default standard output")
    parser.add_argument("--allow-unsigned", action="store_true",
                        help="accept a run whose verdict is not a sign-off pass")
    args = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        say(f"FAIL, {text}")

    # Read the report and the limits
    say(f"reading {args.report}")
    try:
        report = json.loads(args.report.read_text())
        limits = tomllib.loads(args.limits.read_text())
    except (OSError, ValueError) as error:
        say(f"FAIL, {error}")
        return 1
    run = args.report.resolve().parent.name
    figures = report.get("figures", {})
    say(f"run {run} of {report.get('name', '?')}, bounds from {args.limits}")

    # Require every figure of the table
    stems = [row[0] for row in LATENCIES + THROUGHPUTS]
    missing = [name for stem in stems for name in figure_names(stem) if name not in figures]
    if missing:
        fail(f"{args.report} lacks figure{'s' * (len(missing) > 1)} {', '.join(missing)}")

    # Refuse a run that is not signed off, unless asked
    verdict = report.get("verdict")
    if verdict != "PASS":
        if args.allow_unsigned:
            say(f"verdict {verdict}, accepted as asked")
        else:
            fail(f"verdict is {verdict}, not SIGNOFF PASS (--allow-unsigned accepts it)")

    # Name the commit, and hold the report's tracked inputs to it
    commit = report.get("commit") or args.commit
    if report.get("commit") and args.commit and resolve_commit(report["commit"]) != resolve_commit(args.commit):
        fail(f"the report names commit {report['commit']}, --commit names {args.commit}")
    full_commit = None
    if not commit:
        fail(f"{args.report} names no commit, and no --commit was given")
    else:
        full_commit = resolve_commit(commit)
        if not full_commit:
            fail(f"commit {commit} is not in the repository")
    if full_commit:
        held, differ = tracked_mismatches(full_commit, report.get("inputs", {}))
        if not held:
            fail(f"none of the report's inputs is tracked at commit {commit}")
        elif differ:
            fail(f"inputs of the report differ from commit {commit}: {', '.join(differ)}")
        else:
            say(f"{held} tracked inputs of the report match commit {full_commit[:7]}")

    # Hold each figure to the bounds of its goals
    for stem in stems:
        goals = goals_for(limits, stem)
        if not goals:
            fail(f"no goal in {args.limits} bounds {', '.join(figure_names(stem))}")
            continue
        for name in figure_names(stem):
            if name in figures:
                problem = outside(goals, figures[name])
                if problem:
                    fail(f"{name} = {number(figures[name])}, {problem}")

    if failures:
        say(f"FAIL, {len(failures)} problem{'s' * (len(failures) > 1)}, no table written")
        return 1

    # Write the table
    short = full_commit[:7]
    signed = "SIGNOFF PASS" if verdict == "PASS" else f"verdict {verdict}, not signed off"
    where = f"run ``{run}``, commit {short}"
    lines = [
        f".. Generated by scripts/latency_table.py from sign-off run {run} on commit {short}.",
        "   Edit the generator, not this file.",
        "",
        "Leeward-VIU port latency",
        "========================",
        "",
        f"The testbench measured these figures in sign-off run ``{run}`` of ``{report.get('name')}`` "
        f"on commit {short} ({signed}). The minimum and maximum are taken over its bench runs, and "
        "each bound is the goal of the locked sign-off limits that the row names.",
        "",
        ".. list-table:: Port latency",
        "   :header-rows: 1",
        "",
        cell(["Figure", "Counted", "Bound", "Minimum", "Maximum", "Measured in"]),
    ]
    for stem, title, counted in LATENCIES:
        lines.append(cell([title, counted, bound_text(goals_for(limits, stem)),
                           number(figures[f"bench_min_{stem}"]), number(figures[f"bench_max_{stem}"]), where]))
    lines += [
        "",
        ".. list-table:: Issue and throughput",
        "   :header-rows: 1",
        "",
        cell(["Figure", "Counted", "Bound", "Minimum", "Maximum", "Measured in"]),
        cell(["Issue timing",
              "slot decision and issue of each hart's queue head, in stage S",
              "one cycle, back to back, as section \"Issue and the slot checker\" of "
              "\"Leeward-VIU implementation plan\" requires",
              "", "",
              f"no figure of its own. The lanes per cycle of {where} show it, because 32 lanes "
              "is the most that can start in one cycle and the figure is averaged over every cycle of "
              "its segment."]),
    ]
    for stem, title, counted in THROUGHPUTS:
        lines.append(cell([title, counted, bound_text(goals_for(limits, stem)),
                           number(figures[f"bench_min_{stem}"]), number(figures[f"bench_max_{stem}"]), where]))
    text = "\n".join(lines) + "\n"

    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
        say(f"table written to {args.out}")
    else:
        sys.stdout.write(text)
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
