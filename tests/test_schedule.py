# Schedule generator tests

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from lmx_model import GROUP_SIZE, MEMORY_COUNT, SLOT_COUNT, STAGE_COUNT, Entry, find_conflict  # noqa: E402
from lmx_schedule import (  # noqa: E402
    case_schedules, colour_edges, ingress_to_middle_links, main, middle_to_egress_links,
    random_schedule, read_hex, schedule_slot, virus_schedule,
)


def test_colouring_is_proper():
    rng = random.Random(11)
    for trial in range(500):
        # Build a multigraph with at most four edges at each vertex
        left_room = [4] * 4
        right_room = [4] * 8
        edges = {}
        for name in range(rng.randint(1, 16)):
            lefts = [vertex for vertex in range(4) if left_room[vertex]]
            rights = [vertex for vertex in range(8) if right_room[vertex]]
            if not lefts or not rights:
                break
            left, right = rng.choice(lefts), rng.choice(rights)
            if trial % 3 == 0 and edges:
                left, right = edges[rng.choice(list(edges))]
                if not left_room[left] or not right_room[right]:
                    continue
            left_room[left] -= 1
            right_room[right] -= 1
            edges[name] = (left, right)

        colours = colour_edges(edges, 4, rng if trial % 2 else None)
        assert set(colours) == set(edges)
        seen = set()
        for name, (left, right) in edges.items():
            colour = colours[name]
            assert 0 <= colour < 4
            assert ("left", left, colour) not in seen and ("right", right, colour) not in seen
            seen.update({("left", left, colour), ("right", right, colour)})


def test_colouring_rejects_overload():
    edges = {name: (0, name) for name in range(5)}
    with pytest.raises(ValueError):
        colour_edges(edges, 4)


def test_slot_keeps_assignment():
    assignment = [None if stage % 5 == 0 else (7 * stage) % MEMORY_COUNT for stage in range(STAGE_COUNT)]
    entries = schedule_slot(assignment)
    for stage, memory in enumerate(assignment):
        assert entries[stage].valid == (memory is not None)
        if memory is not None:
            assert entries[stage].memory == memory
    with pytest.raises(ValueError):
        schedule_slot([3, 3] + [None] * (STAGE_COUNT - 2))


@pytest.mark.parametrize("middle_count", [4, 5, 6])
def test_random_schedules_pass_check(middle_count):
    idle_total = 0
    for seed in range(50):
        table = random_schedule(seed, middle_count)
        assert find_conflict(table) is None
        for entries in table:
            for entry in entries:
                assert 0 <= entry.middle < middle_count
                idle_total += not entry.valid
        assert any(not entry.valid for entries in table for entry in entries)
    print(f"MIDDLE_COUNT {middle_count}: 50 schedules pass, {idle_total} idle entries")


def test_idle_fields_would_conflict():
    table = random_schedule(0)
    forced = [[Entry(True, entry.memory, entry.middle) for entry in entries] for entries in table]
    assert find_conflict(forced) is not None


@pytest.mark.parametrize("middle_count", [4, 5, 6])
def test_virus_schedule(middle_count):
    table = virus_schedule(middle_count)
    assert find_conflict(table) is None
    for entries in table:
        assert all(entry.valid for entries in table for entry in entries)
        assert len({entry.memory for entry in entries}) == STAGE_COUNT
        assert len(ingress_to_middle_links(entries)) == min(middle_count, GROUP_SIZE) * 4

    # Cover every middle-to-egress link and every memory
    links = middle_to_egress_links(table)
    assert links == {(middle, group) for middle in range(middle_count) for group in range(8)}
    assert {entry.memory for entries in table for entry in entries} == set(range(MEMORY_COUNT))
    print(f"MIDDLE_COUNT {middle_count}: virus covers {len(links)} middle-to-egress links")


def test_case_files_are_current():
    cases = case_schedules(4, 4)
    assert len(cases) == 5
    for name, description, table in cases:
        path = ROOT / "tests" / "cases" / name
        first_line = path.read_text().splitlines()[0]
        assert first_line.startswith("// Written by model/lmx_schedule.py")
        assert description in first_line
        assert read_hex(path) == table, f"{name} is stale, rerun model/lmx_schedule.py"
        assert find_conflict(table) is None
        print(f"{name}: current")


def test_script_writes_files(tmp_path, capsys):
    assert main(["--middle-count", "5", "--random-count", "2", "--output", str(tmp_path)]) == 0
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == ["schedule_random_0.hex", "schedule_random_1.hex", "schedule_virus.hex"]
    assert "wrote" in capsys.readouterr().out
    for name in names:
        table = read_hex(tmp_path / name)
        assert len(table) == SLOT_COUNT and find_conflict(table) is None
