# Views check on a copy with one pin taken out

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "flow" / "scripts" / "check_views.py"

# make check-views names the views that it has just checked, and then a
# missing folder fails; a plain test run skips without them
VIEWS = Path(os.environ.get("HANDOFF_VIEWS", ROOT / "build" / "views" / "lmx_tile"))
DESIGN = VIEWS.name


@pytest.fixture(scope="module")
def views():
    if not (VIEWS / f"{DESIGN}.lef").is_file():
        message = f"no hand-off views in {VIEWS}; make views writes them"
        if "HANDOFF_VIEWS" in os.environ:
            pytest.fail(message)
        pytest.skip(message)
    return VIEWS


def run_check(folder):
    command = [sys.executable, str(CHECK), str(folder), "--design", DESIGN]
    if DESIGN == "lmx_tile":
        command += ["--without", "bumps"]
    print("running", " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    print(lines[-1] if lines else result.stderr, flush=True)
    return result, [line for line in lines if line.startswith("check_views: FAIL  ")]


def first_data_pin(folder):
    text = (folder / f"{DESIGN}.lef").read_text()
    return sorted(re.findall(r"^\s*PIN (st_req_data\[\d+\])\s*$", text, re.M))[0]


def remove_group(text, header):
    start = text.index(header)
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[:start] + text[end + 1:]
    raise ValueError(f"no end to {header}")


# Take the pin out of one view, and link the other views unchanged
def copy_without_pin(source, target, view, pin):
    edited = {"lef": f"{DESIGN}.lef", "lib": f"{DESIGN}_FF.lib", "def": f"{DESIGN}.def"}[view]
    target.mkdir()
    for path in source.iterdir():
        if path.is_file() and path.name != edited:
            (target / path.name).symlink_to(path.resolve())
    original = (source / edited).read_text()
    if view == "lef":
        text = re.sub(rf"\n\s*PIN {re.escape(pin)}\n.*?\n\s*END {re.escape(pin)}\n", "\n", original,
                      count=1, flags=re.S)
    elif view == "lib":
        text = remove_group(original, f'pin("{pin}")')
    else:
        text = re.sub(rf"\n\s*- {re.escape(pin)} \+ NET .*?;\n", "\n", original, count=1, flags=re.S)
        text = re.sub(r"^PINS (\d+) ;", lambda match: f"PINS {int(match.group(1)) - 1} ;", text, count=1, flags=re.M)
    assert len(text) < len(original), f"{pin} not found in {edited}"
    (target / edited).write_text(text)
    print(f"copied {source} to {target} without {pin} in {edited}", flush=True)


@pytest.fixture(scope="module")
def intact(views):
    return run_check(views)


def test_views_pass_intact(intact):
    result, failed = intact
    assert result.returncode == 0, failed


@pytest.mark.parametrize("view", ["lef", "lib", "def"])
def test_missing_pin_fails(views, intact, tmp_path, view):
    pin = first_data_pin(views)
    copy_without_pin(views, tmp_path / "views", view, pin)
    result, failed = run_check(tmp_path / "views")
    added = [line for line in failed if line not in intact[1]]
    print("checks failed only on the copy:", *added, sep="\n", flush=True)
    assert result.returncode == 1
    assert any(pin in line for line in added), f"no check failed on {pin} alone"
