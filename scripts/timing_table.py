#!/usr/bin/env python3
# Release timing table

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ("tile", "block", "flat")
DESIGNS = {"tile": "lmx_tile", "block": "lmx_fabric"}
REQUIRED = (("setup", "SS"), ("hold", "FF"), ("hold", "TT"))
OPTIONAL = (("setup", "TT"), ("setup", "FF"), ("hold", "SS"))
SIDES = {"setup": "max", "hold": "min"}

ITEM_TEXT = re.compile(r"^(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) ns \(at least (-?[\d.]+)\), (\S+) to (\S+)$")
FLAT_VERDICT = re.compile(r"^flat_timing: (PASS|FAIL) (\S+) (\S+) (\S+) (\S+) \((.*)\)$")
FLAT_INPUT = re.compile(r"^flat_timing: (\S+) (\S+), (tile|top) (\S+) with (\S+)$")
FLAT_DONE = re.compile(r"^flat_timing: (\S+) (\S+) done, (\d+) failed$")
FLAT_COUNT = re.compile(r"^at least 0, (\d+) endpoints below$")
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")


class Failures(list):
    def add(self, text):
        self.append(text)
        print(f"timing_table: FAIL {text}", file=sys.stderr, flush=True)


def progress(text):
    print(f"timing_table: {text}", file=sys.stderr, flush=True)


def shown(path):
    relative = os.path.relpath(os.path.abspath(path))
    return str(path) if relative.startswith("..") else relative


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head_commit(root, failures):
    result = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        failures.add(f"{root} has no commit to name ({result.stderr.strip()})")
        return None
    return result.stdout.strip()


# Hold a level's run to the work tree and the tree to its commit
def check_inputs(name, report, root, commit, failures):
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        failures.add(f"{name} lists no inputs, so its run can't be tied to a commit")
        return
    for relative, digest in sorted(inputs.items()):
        path = root / relative
        if not path.is_file():
            failures.add(f"{name} input {relative} is missing from the work tree")
        elif sha256(path) != digest:
            failures.add(f"{name} input {relative} has changed since the run")
    if commit is None:
        return
    result = subprocess.run(["git", "-C", str(root), "diff", "--name-only", "HEAD", "--", *sorted(inputs)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        failures.add(f"git diff on {name}'s inputs failed ({result.stderr.strip()})")
        return
    for relative in result.stdout.split():
        failures.add(f"{name} input {relative} differs from commit {commit}")


def parse_item(name, item, failures):
    match = ITEM_TEXT.match(str(item.get("text", "")))
    if not match:
        failures.add(f"{name} item {item.get('name')}: can't read '{item.get('text')}'")
        return None
    status = str(item.get("status", ""))
    if status not in ("pass", "fail", "open"):
        failures.add(f"{name} item {item.get('name')}: unknown status '{status}'")
        return None
    return {"slack_ns": float(match.group(1)), "start": match.group(3), "end": match.group(4), "status": status}


# Count the endpoints below zero in the run's own slack list, which must
# agree with the item on the worst one
def violating_count(run, mode, corner, check, worst_ns):
    facts = run / "timing" / mode / corner / "sta.tsv"
    if not facts.is_file():
        return f"violating endpoints not counted, no {shown(facts)}"
    roles = (check, f"output {check}")
    count = 0
    worst_listed = None
    with open(facts) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 5 and fields[1] == SIDES[check] and fields[2] in roles:
                if not NUMBER.match(fields[4]):
                    return f"violating endpoints not counted, unread slack '{fields[4]}' in {shown(facts)}"
                count += float(fields[4]) < 0
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] == SIDES[check] and NUMBER.match(fields[2]):
                worst_listed = float(fields[2])
    if worst_listed is None or not math.isclose(worst_listed, worst_ns, rel_tol=1e-4, abs_tol=1e-5):
        return f"violating endpoints not counted, {shown(facts)} does not give the item's worst slack"
    return f"{count} endpoints below 0"


def level_rows(level, run, modes, root, commit, failures):
    name = DESIGNS[level]
    path = run / "report.json"
    progress(f"reading {shown(path)}")
    if not path.is_file():
        failures.add(f"{level}: no sign-off report {shown(path)}")
        return []
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        failures.add(f"{level}: {shown(path)} can't be read ({error})")
        return []
    if report.get("name") != name:
        failures.add(f"{level}: {shown(path)} is the run of '{report.get('name')}', not {name}")
        return []
    verdict = report.get("verdict")
    if verdict not in ("PASS", "OPEN", "PARTIAL", "FAIL"):
        failures.add(f"{level}: {shown(path)} has no verdict")
        return []
    check_inputs(name, report, root, commit, failures)

    slack = report.get("checks", {}).get("slack")
    if not isinstance(slack, dict) or not isinstance(slack.get("items"), list):
        failures.add(f"{level}: {shown(path)} has no slack check")
        return []
    items = {str(item.get("name")): item for item in slack["items"] if isinstance(item, dict)}
    figures = slack.get("figures", {}) if isinstance(slack.get("figures"), dict) else {}

    rows = []
    for mode in modes:
        for check, corner in REQUIRED + OPTIONAL:
            key = f"{check}/{mode}/{corner}"
            if key not in items:
                if (check, corner) in REQUIRED:
                    failures.add(f"{level}: {shown(path)} has no item {key}")
                continue

            # Take the worst of the register and the output checks
            found = []
            for prefix in (check, f"output_{check}"):
                if f"{prefix}/{mode}/{corner}" in items:
                    found.append(parse_item(name, items[f"{prefix}/{mode}/{corner}"], failures))
            if None in found:
                continue
            worst = min(found, key=lambda entry: entry["slack_ns"])
            status = "fail" if any(entry["status"] == "fail" for entry in found) else worst["status"]

            figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
            if isinstance(figure, dict):
                value = figure.get("value")
                if not isinstance(value, (int, float)) or not math.isclose(
                        value, worst["slack_ns"], rel_tol=1e-4, abs_tol=1e-5):
                    failures.add(f"{level}: figure {check}_slack_{mode}_{corner}_ns ({value}) disagrees "
                                 f"with item {key} ({worst['slack_ns']} ns)")
                    continue

            endpoint = f"``{worst['end']}``"
            if worst["slack_ns"] < 0 or status == "fail":
                endpoint += ", " + violating_count(run, mode, corner, check, worst["slack_ns"])
            rows.append([level, mode, f"{check}, {corner}", f"{worst['slack_ns'] * 1000:.1f}", endpoint,
                         status.upper(), f"``{shown(run)}``, {verdict}"])
    progress(f"{level}: {len(rows)} rows from {shown(path)}, verdict {verdict}")
    return rows


def read_flat_log(path, corner, mode, failures):
    lines = path.read_text(errors="replace").splitlines()
    slacks = {}
    inputs = {}
    done = None
    for line in lines:
        if not line.startswith("flat_timing: "):
            continue
        if line.startswith(("flat_timing: PASS", "flat_timing: FAIL")):
            match = FLAT_VERDICT.match(line)
            if not match or (match.group(2), match.group(3)) != (corner, mode):
                failures.add(f"{shown(path)}: can't read '{line}'")
                continue
            word, _, _, figure, value, text = match.groups()
            if figure not in ("setup_slack_ps", "hold_slack_ps"):
                continue
            check = figure.split("_")[0]
            count = FLAT_COUNT.match(text)
            if not NUMBER.match(value) or not count:
                failures.add(f"{shown(path)}: can't read the {check} slack in '{line}'")
                continue
            if check in slacks:
                failures.add(f"{shown(path)}: {check} slack is given twice")
                continue
            slacks[check] = (word, float(value), int(count.group(1)))
            continue
        match = FLAT_INPUT.match(line)
        if match and (match.group(1), match.group(2)) == (corner, mode):
            inputs[match.group(3)] = (match.group(4), match.group(5))
            continue
        match = FLAT_DONE.match(line)
        if match and (match.group(1), match.group(2)) == (corner, mode):
            done = int(match.group(3))
    return slacks, inputs, done


def flat_session(path, corner, mode, failures):
    progress(f"reading {shown(path)}")
    slacks, inputs, done = read_flat_log(path, corner, mode, failures)
    if done is None:
        failures.add(f"flat: {shown(path)} has no 'done' line, so the session did not finish")
        return None

    # The log holds no input hashes, so it must at least be newer than the
    # netlists and parasitics that it names
    fresh = True
    for side in ("tile", "top"):
        if side not in inputs:
            failures.add(f"flat: {shown(path)} does not name the {side} netlist and SPEF")
            fresh = False
            continue
        for named in inputs[side]:
            if not Path(named).is_file():
                failures.add(f"flat: {shown(path)} names {named}, which is missing")
                fresh = False
            elif Path(named).stat().st_mtime > path.stat().st_mtime:
                failures.add(f"flat: {shown(path)} is older than {named}")
                fresh = False
    return (slacks, done) if fresh else None


def flat_rows(run, modes, failures):
    rows = []
    sessions = {}
    for mode in modes:
        for check, corner in REQUIRED + OPTIONAL:
            path = run / f"{corner}_{mode}.log"
            if not path.is_file():
                if (check, corner) in REQUIRED:
                    failures.add(f"flat: no log {shown(path)}")
                continue
            if path not in sessions:
                sessions[path] = flat_session(path, corner, mode, failures)
            if sessions[path] is None:
                continue
            slacks, done = sessions[path]
            if check not in slacks:
                failures.add(f"flat: {shown(path)} gives no {check} slack")
                continue
            word, value, count = slacks[check]
            verdict = "PASS" if done == 0 else f"FAIL ({done} checks)"
            rows.append(["flat", mode, f"{check}, {corner}", f"{value:.1f}", f"{count} endpoints below 0",
                         word, f"``{shown(path)}``, {verdict}"])
    progress(f"flat: {len(rows)} rows from {shown(run)}")
    return rows


def list_table(rows, commit):
    header = ["Level", "Mode", "Check", "Worst slack (ps)", "Worst endpoint or violations", "Result", "Run"]
    lines = [f".. list-table:: Timing at commit ``{commit}``", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Timing table of the sign-off runs and the flat timing logs")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--tile-run", type=Path, default=ROOT / "build/signoff/lmx_tile")
    parser.add_argument("--block-run", type=Path, default=ROOT / "build/signoff/lmx_fabric")
    parser.add_argument("--flat-run", type=Path, default=ROOT / "build/flat_timing")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--root", type=Path, default=ROOT, help="work tree that the reports' inputs name")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    failures = Failures()
    commit = head_commit(arguments.root, failures)
    runs = {"tile": arguments.tile_run, "block": arguments.block_run}

    # Gather the rows, level by level
    rows = []
    for level in LEVELS:
        if level not in arguments.levels:
            continue
        if level == "flat":
            rows += flat_rows(arguments.flat_run, arguments.modes, failures)
        else:
            rows += level_rows(level, runs[level], arguments.modes, arguments.root, commit, failures)

    # Write nothing on a failure, and take away an older table
    if failures:
        if arguments.out and arguments.out.exists():
            arguments.out.unlink()
            progress(f"removed the older {shown(arguments.out)}")
        progress(f"{len(failures)} failures, no table written")
        return 1
    table = list_table(rows, commit)
    if arguments.out:
        arguments.out.write_text(table)
        progress(f"wrote {shown(arguments.out)}")
    else:
        sys.stdout.write(table)
    below = sum(row[5] == "FAIL" for row in rows)
    progress(f"{len(rows)} rows, {below} with negative slack or a failed check, levels {' '.join(arguments.levels)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
