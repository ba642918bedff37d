# Timing table on small reports

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "timing_table.py"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def write_report(run, name):
    items = []
    for mode in MODES:
        for corner in CORNERS:
            items.append({"name": f"setup/{mode}/{corner}", "status": "pass",
                          "text": "0.025816 ns (at least 0), in_port[3] to q_reg[3]/D"})
            items.append({"name": f"hold/{mode}/{corner}", "status": "pass",
                          "text": "0.006893 ns (at least 0), a_reg/QN to b_reg/D"})
    run.mkdir(parents=True)
    report = {"name": name, "verdict": "PASS", "inputs": {"designs/small.json": "0" * 64},
              "checks": {"slack": {"status": "pass", "items": items, "figures": {}}}}
    (run / "report.json").write_text(json.dumps(report))
    return report


def write_flat_log(folder, corner, mode, netlist, spef, setup="12.50"):
    lines = [
        f"flat_timing: {corner} {mode}, tile {netlist} with {spef}",
        f"flat_timing: {corner} {mode}, top {netlist} with {spef}",
        f"flat_timing: PASS {corner} {mode} setup_slack_ps {setup} (at least 0, 0 endpoints below)",
        f"flat_timing: PASS {corner} {mode} setup_tns_ps 0.00 (at least 0)",
        f"flat_timing: FAIL {corner} {mode} hold_slack_ps -3.20 (at least 0, 7 endpoints below)",
        f"flat_timing: FAIL {corner} {mode} hold_tns_ps -11.00 (at least 0)",
        f"flat_timing: {corner} {mode} done, 2 failed",
    ]
    (folder / f"{corner}_{mode}.log").write_text("\n".join(lines) + "\n")


@pytest.fixture
def tree(tmp_path):
    root = tmp_path / "tree"
    (root / "designs").mkdir(parents=True)
    source = root / "designs" / "small.json"
    source.write_text("{}\n")

    # Commit the one input, so that the table can name a commit
    git = ["git", "-C", str(root), "-c", "user.name=table", "-c", "user.email=table@localhost"]
    subprocess.run(git[:3] + ["init", "-q"], check=True)
    subprocess.run(git + ["add", "designs"], check=True)
    subprocess.run(git + ["commit", "-q", "-m", "small"], check=True)
    digest = subprocess.run(["sha256sum", str(source)], capture_output=True, text=True, check=True).stdout.split()[0]

    # Write the level reports and the flat logs after the netlist they name
    for level, name in (("tile", "lmx_tile"), ("block", "lmx_fabric")):
        report = write_report(tmp_path / level, name)
        report["inputs"] = {"designs/small.json": digest}
        (tmp_path / level / "report.json").write_text(json.dumps(report))
    netlist = tmp_path / "flat.v"
    netlist.write_text("module flat; endmodule\n")
    os.utime(netlist, (1e9, 1e9))
    flat = tmp_path / "flat"
    flat.mkdir()
    for mode in MODES:
        for corner in CORNERS:
            write_flat_log(flat, corner, mode, netlist, netlist)
    return tmp_path, root


def run_table(tmp_path, root, *extra):
    command = [sys.executable, str(SCRIPT), "--root", str(root), "--tile-run", str(tmp_path / "tile"),
               "--block-run", str(tmp_path / "block"), "--flat-run", str(tmp_path / "flat"), *extra]
    print("running", " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stderr, flush=True)
    return result


def test_good_table(tree):
    tmp_path, root = tree
    result = run_table(tmp_path, root)
    assert result.returncode == 0
    rows = result.stdout.count("   * - ")
    assert rows == 1 + 3 * 2 * 6
    assert "     - 25.8\n" in result.stdout
    assert "     - 6.9\n" in result.stdout
    assert "     - -3.2\n     - 7 endpoints below 0\n     - FAIL" in result.stdout
    assert "``q_reg[3]/D``" in result.stdout
    assert "timing_table: FAIL" not in result.stderr


def test_missing_item_fails(tree):
    tmp_path, root = tree
    path = tmp_path / "tile" / "report.json"
    report = json.loads(path.read_text())
    items = report["checks"]["slack"]["items"]
    report["checks"]["slack"]["items"] = [item for item in items if item["name"] != "hold/shift/FF"]
    path.write_text(json.dumps(report))
    out = tmp_path / "table.rst"
    out.write_text("older table\n")
    result = run_table(tmp_path, root, "--out", str(out))
    assert result.returncode == 1
    assert "timing_table: FAIL tile:" in result.stderr and "hold/shift/FF" in result.stderr
    assert not out.exists()


def test_garbled_slack_fails(tree):
    tmp_path, root = tree
    path = tmp_path / "block" / "report.json"
    report = json.loads(path.read_text())
    report["checks"]["slack"]["items"][0]["text"] = "0.0258 ns, in_port[3] to"
    path.write_text(json.dumps(report))
    result = run_table(tmp_path, root)
    assert result.returncode == 1
    assert "timing_table: FAIL lmx_fabric item setup/func/SS: can't read" in result.stderr
    assert result.stdout == ""


def test_garbled_flat_line_fails(tree):
    tmp_path, root = tree
    write_flat_log(tmp_path / "flat", "TT", "func", tmp_path / "flat.v", tmp_path / "flat.v", setup="none")
    result = run_table(tmp_path, root, "--levels", "flat")
    assert result.returncode == 1
    assert "timing_table: FAIL" in result.stderr and "TT_func.log: can't read the setup slack" in result.stderr


def test_missing_levels_fail_unless_left_out(tree):
    tmp_path, root = tree
    (tmp_path / "block" / "report.json").unlink()
    assert run_table(tmp_path, root).returncode == 1
    result = run_table(tmp_path, root, "--levels", "tile", "flat")
    assert result.returncode == 0
    assert "     - block\n" not in result.stdout


def test_violation_count_from_run_or_said_missing(tree):
    tmp_path, root = tree
    path = tmp_path / "tile" / "report.json"
    report = json.loads(path.read_text())
    report["checks"]["slack"]["items"][0] = {"name": "setup/func/SS", "status": "fail",
                                             "text": "-0.0123 ns (at least 0), in_port[3] to q_reg[3]/D"}
    path.write_text(json.dumps(report))
    result = run_table(tmp_path, root, "--levels", "tile")
    assert result.returncode == 0
    assert "``q_reg[3]/D``, violating endpoints not counted, no" in result.stdout

    facts = tmp_path / "tile" / "timing" / "func" / "SS"
    facts.mkdir(parents=True)
    facts.joinpath("sta.tsv").write_text(
        "slack\tmax\tsetup\t0\t-0.012300\tq_reg[3]/D\tin_port[3]\n"
        "slack\tmax\toutput setup\t1\t-0.001000\tout_port[0]\tp_reg/QN\n"
        "slack\tmax\tsetup\t0\t0.020000\tr_reg/D\tin_port[4]\n"
        "slack\tmin\thold\t0\t-0.500000\tr_reg/D\tin_port[4]\n"
        "worst\tmax\t-0.012300\n")
    result = run_table(tmp_path, root, "--levels", "tile")
    assert "     - -12.3\n     - ``q_reg[3]/D``, 2 endpoints below 0\n     - FAIL" in result.stdout
