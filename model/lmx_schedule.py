#!/usr/bin/env python3
# Schedule generator

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lmx_model import (  # noqa: E402
    GROUP_SIZE, MEMORY_COUNT, MIDDLE_COUNT, SLOT_COUNT, STAGE_COUNT,
    Entry, find_conflict,
)


def colour_edges(edges, colour_count, rng=None):
    """Colour the edges of a bipartite multigraph so that no two edges at
    one vertex share a colour.

    edges maps a name to its (left vertex, right vertex). Every vertex must
    have at most colour_count edges. An edge whose ends have no free colour
    in common gets one by swapping two colours along an alternating path,
    which in a bipartite graph never returns to the edge's left end.
    """
    ends = {}
    colour_of = {}
    used = {}

    def free_colours(vertex):
        taken = used.setdefault(vertex, {})
        return [colour for colour in range(colour_count) if colour not in taken]

    def pick(colours):
        return rng.choice(colours) if rng else colours[0]

    def swap_path(start, first, second):
        path = []
        vertex, colour = start, first
        while colour in used.get(vertex, {}):
            name = used[vertex][colour]
            path.append(name)
            left, right = ends[name]
            vertex = right if vertex == left else left
            colour = second if colour == first else first
        for name in path:
            for vertex in ends[name]:
                del used[vertex][colour_of[name]]
        for name in path:
            colour_of[name] = second if colour_of[name] == first else first
            for vertex in ends[name]:
                used[vertex][colour_of[name]] = name

    for name, (left, right) in edges.items():
        left, right = ("left", left), ("right", right)
        ends[name] = (left, right)
        free_left = free_colours(left)
        free_right = free_colours(right)
        if not free_left or not free_right:
            raise ValueError(f"vertex of edge {name} has more than {colour_count} edges")

        common = [colour for colour in free_left if colour in free_right]
        if common:
            colour = pick(common)
        else:
            colour = pick(free_left)
            swap_path(right, colour, pick(free_right))

        colour_of[name] = colour
        used[left][colour] = name
        used[right][colour] = name
    return colour_of


def schedule_slot(assignment, middle_count=MIDDLE_COUNT, rng=None, colour_count=None,
                  colour_offset=0, idle_entry=None):
    """Entries of one slot from a list that gives each stage a memory or None.

    Middle switches are the edge colours of the graph between the stage
    groups and the memory groups, so rules 2 and 3 hold. Rule 1 is the
    caller's: memories must be distinct. colour_count limits the middle
    switches in use (all of them by default), and colour_offset rotates them.
    """
    memories = [memory for memory in assignment if memory is not None]
    if len(memories) != len(set(memories)):
        raise ValueError("two stages share a memory")

    edges = {stage: (stage // GROUP_SIZE, memory // GROUP_SIZE)
             for stage, memory in enumerate(assignment) if memory is not None}
    colours = colour_edges(edges, colour_count or middle_count, rng)

    entries = []
    for stage, memory in enumerate(assignment):
        if memory is None:
            entries.append(idle_entry(stage) if idle_entry else Entry())
        else:
            entries.append(Entry(True, memory, (colours[stage] + colour_offset) % middle_count))
    return entries


def random_schedule(seed, middle_count=MIDDLE_COUNT, valid_share=0.8):
    """Random routable schedule. Idle entries carry random MEMORY and MIDDLE
    fields, so that a start check that looks at them fails."""
    rng = random.Random(seed)
    table = []
    for _ in range(SLOT_COUNT):
        memories = rng.sample(range(MEMORY_COUNT), STAGE_COUNT)
        assignment = [memory if rng.random() < valid_share else None for memory in memories]
        table.append(schedule_slot(
            assignment, middle_count, rng,
            idle_entry=lambda stage: Entry(False, rng.randrange(MEMORY_COUNT), rng.randrange(middle_count))))
    return table


def virus_schedule(middle_count=MIDDLE_COUNT):
    """Every stage valid in every slot, on 16 distinct memories.

    The slots are split into a few long blocks. Within a block every stage
    keeps its memory and middle switch, so that the registers on a used path
    load the same stage in consecutive cycles and a payload that is
    complemented every cycle toggles all of their bits. One block uses the
    lower 16 memories and the next the upper 16, and each memory group
    takes its four requests on four different middle switches, so two
    blocks cover every middle-to-egress link at four middle switches. With
    more middle switches, a second pair of blocks shifts the middle numbers
    by four.
    """
    offsets = sorted({offset % middle_count for offset in range(0, middle_count, GROUP_SIZE)})
    blocks = [(half, offset) for offset in offsets for half in (0, 1)]
    block_length = SLOT_COUNT // len(blocks)

    # Spread each stage group over the four memory groups of the half
    patterns = []
    for half, offset in blocks:
        assignment = []
        for stage in range(STAGE_COUNT):
            group = (stage % GROUP_SIZE + half) % GROUP_SIZE
            assignment.append(16 * half + GROUP_SIZE * group + stage // GROUP_SIZE)
        patterns.append(schedule_slot(assignment, middle_count, colour_count=GROUP_SIZE,
                                      colour_offset=offset))

    return [patterns[min(slot // block_length, len(blocks) - 1)] for slot in range(SLOT_COUNT)]


# Link coverage

def middle_to_egress_links(table):
    return {(entry.middle, entry.memory // GROUP_SIZE)
            for entries in table for entry in entries if entry.valid}


def ingress_to_middle_links(entries):
    return {(stage // GROUP_SIZE, entry.middle)
            for stage, entry in enumerate(entries) if entry.valid}


# Case files

def write_hex(path, table, title):
    lines = [f"// {title}"]
    for entries in table:
        lines.append(" ".join(f"{entry.word():04x}" for entry in entries))
    Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0]
        words.extend(int(word, 16) for word in line.split())
    if len(words) != SLOT_COUNT * STAGE_COUNT:
        raise ValueError(f"{path}: {len(words)} words, expected {SLOT_COUNT * STAGE_COUNT}")
    return [[Entry.from_word(words[STAGE_COUNT * slot + stage]) for stage in range(STAGE_COUNT)]
            for slot in range(SLOT_COUNT)]


def case_schedules(middle_count, random_count):
    """Name, description and table of every case file."""
    cases = []
    for seed in range(random_count):
        cases.append((f"schedule_random_{seed}.hex", f"random schedule, seed {seed}",
                      random_schedule(seed, middle_count)))
    cases.append(("schedule_virus.hex", "power-virus schedule", virus_schedule(middle_count)))
    return cases


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write schedule case files.")
    parser.add_argument("--middle-count", type=int, default=MIDDLE_COUNT)
    parser.add_argument("--random-count", type=int, default=4)
    parser.add_argument("--output", default="tests/cases")
    args = parser.parse_args(argv)

    command = (f"model/lmx_schedule.py --middle-count {args.middle_count} "
               f"--random-count {args.random_count} --output {args.output}")
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    for name, description, table in case_schedules(args.middle_count, args.random_count):
        conflict = find_conflict(table)
        if conflict:
            print(f"{name}: slot {conflict[0]} breaks rule {conflict[1]}", file=sys.stderr)
            return 1

        # Write the file with its origin on the first line
        write_hex(output / name, table, f"Written by {command} ({description})")
        valid = sum(entry.valid for entries in table for entry in entries)
        links = len(middle_to_egress_links(table))
        print(f"wrote {output / name}: {valid} valid entries, "
              f"{links} of {args.middle_count * 8} middle-to-egress links")
    return 0


if __name__ == "__main__":
    sys.exit(main())
