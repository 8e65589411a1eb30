#!/usr/bin/env python3
# Tile cycle model for wave storage sizing
import argparse
import math
import random

STAGES = 5
FOOTPRINTS = 16
WAVE_QUADS = 8
COUNTED_FROM = 4


def split_passes(screen_tiles, materials):
    passes = []
    for tile in screen_tiles:
        for first in range(0, len(tile), materials):
            passes.append(tile[first:first + materials])
    return passes


def pending_quads(pipe, passes, slot, open_pass):
    same = 0
    later = 0
    for stage, entry in enumerate(pipe):
        if entry is None:
            continue
        pass_index, footprint = entry
        counted = stage >= COUNTED_FROM
        group = passes[pass_index]
        if counted:
            quads = group[slot][footprint] if slot < len(group) else 0
        else:
            quads = 4
        if pass_index == open_pass:
            same += quads
        else:
            later += quads
    return same, later


def run(screen_tiles, materials, buffers_per_slot=None, pool=None):
    """Return cycles to finish all screen tiles.

    buffers_per_slot: each material slot owns that many 8-quad buffers.
    pool: all slots share that many 8-quad buffers.
    """
    passes = split_passes(screen_tiles, materials)
    order = [(p, f) for p in range(len(passes)) for f in range(FOOTPRINTS)]
    pipe = [None] * STAGES
    fill = [0] * materials
    open_pass = [-1] * materials
    used = [0] * materials
    queue = []
    sending = None
    beat = 0
    next_issue = 0
    cycle = 0
    while True:
        cycle += 1

        # dispatch one beat
        if sending is None and queue:
            sending = queue.pop(0)
            beat = 0
        if sending is not None:
            beat += 1
            if beat == 4:
                used[sending] -= 1
                sending = None

        # append the oldest footprint
        entry = pipe[4]
        if entry is not None:
            pass_index, footprint = entry
            group = passes[pass_index]
            for slot, counts in enumerate(group):
                for _ in range(counts[footprint]):
                    if fill[slot] == 0:
                        used[slot] += 1
                    fill[slot] += 1
                    open_pass[slot] = pass_index
                    if fill[slot] == WAVE_QUADS:
                        queue.append(slot)
                        fill[slot] = 0
            if footprint == FOOTPRINTS - 1:
                for slot in range(len(group)):
                    if fill[slot] > 0:
                        queue.append(slot)
                        fill[slot] = 0

        # issue rule
        issue = None
        if next_issue < len(order):
            candidate = order[next_issue]
            trial = [candidate] + pipe[:4]
            needed = 0
            allowed = True
            for slot in range(materials):
                oldest = [entry for entry in trial if entry is not None][-1]
                owner = open_pass[slot] if fill[slot] > 0 else oldest[0]
                same, later = pending_quads(trial, passes, slot, owner)
                free_lanes = WAVE_QUADS - fill[slot] if fill[slot] > 0 else 0
                slot_need = math.ceil(max(0, same - free_lanes) / WAVE_QUADS) + math.ceil(later / WAVE_QUADS)
                if buffers_per_slot is not None and used[slot] + slot_need > buffers_per_slot:
                    allowed = False
                needed += slot_need
            if pool is not None and sum(used) + needed > pool:
                allowed = False
            if allowed:
                issue = candidate
                next_issue += 1
        pipe = [issue] + pipe[:4]

        if next_issue == len(order) and not any(pipe) and not queue and sending is None:
            return cycle
        if cycle > 100 * len(order):
            raise RuntimeError("model did not finish")


def coarse_layout(counts, shuffle, rng):
    layout = []
    for material, count in enumerate(counts):
        layout += [material] * count
    if shuffle:
        rng.shuffle(layout)
    tile = [[0] * FOOTPRINTS for _ in counts]
    for position, material in enumerate(layout):
        tile[material][position // 4] += 1
    return tile


def random_split(rng):
    cuts = sorted(rng.sample(range(1, 64), 7))
    return [b - a for a, b in zip([0] + cuts, cuts + [64])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tiles", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    workloads = {
        "eight materials of 8 coarse pixels, shuffled": lambda: coarse_layout([8] * 8, True, rng),
        "one material of 57 coarse pixels and seven of 1": lambda: coarse_layout([57] + [1] * 7, False, rng),
        "the same, shuffled": lambda: coarse_layout([57] + [1] * 7, True, rng),
        "random split of 64 coarse pixels": lambda: coarse_layout(random_split(rng), True, rng),
    }
    configurations = [
        ("MATERIALS 2, 3 buffers per slot", 2, 3, None),
        ("MATERIALS 3, 3 buffers per slot", 3, 3, None),
        ("MATERIALS 3, pool of 10", 3, None, 10),
        ("MATERIALS 3, pool of 12", 3, None, 12),
    ]
    for name, make in workloads.items():
        tiles = [make() for _ in range(args.tiles)]
        print(f"workload: {name}")
        for label, materials, per_slot, pool in configurations:
            cycles = run(tiles, materials, per_slot, pool)
            print(f"  {label:34s} {cycles / args.tiles:6.1f} cycles per screen tile")


if __name__ == "__main__":
    main()
