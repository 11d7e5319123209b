#!/usr/bin/env python3
"""Block cost of stage orders along the slice (transfers x width x distance)."""

import itertools
import sys

# stage pitch along the slice, um (slice width over nine stages)
PITCH = 235.0 / 9

# transfers per key (two-edge search), bits per transfer
CHILD_TOKENS = 2.0
TOKEN_BITS = 46
BROADCASTS = 1.0
BROADCAST_BITS = 19
COLLECT_PER_KEY = 2.0
COLLECT_BITS = 1
RETIRE_PER_KEY = 2.0
RETIRE_BITS = 6
RESULT_BITS = 31


def cost(order):
    """order: list of unit names from west to east; returns the block cost."""
    x = {name: (index + 0.5) * PITCH for index, name in enumerate(order)}
    middle = len(order) * PITCH / 2
    total = 0.0

    # token chain L0 -> L1 -> ... -> L7 -> leaf
    chain = [f"L{level}" for level in range(8)] + ["leaf"]
    for upper, lower in zip(chain, chain[1:]):
        total += CHILD_TOKENS * TOKEN_BITS * abs(x[upper] - x[lower])

    # leaf broadcast, collect and retire timestamp reach every stage
    for level in range(8):
        distance = abs(x["leaf"] - x[f"L{level}"])
        total += BROADCASTS * BROADCAST_BITS * distance
        total += COLLECT_PER_KEY * COLLECT_BITS * distance
        total += RETIRE_PER_KEY * RETIRE_BITS * distance

    # result to the pins at the middle of the spine edge
    total += RESULT_BITS * abs(x["leaf"] - middle)
    return total


def main():
    named = {
        "linear": [f"L{level}" for level in range(8)] + ["leaf"],
        "leaf in the middle": ["L0", "L1", "L2", "L3", "leaf", "L4", "L5", "L6", "L7"],
        "folded": ["L0", "L2", "L4", "L6", "leaf", "L7", "L5", "L3", "L1"],
    }
    for name, order in named.items():
        print(f"{name:20s} {cost(order):10.0f}  {' '.join(order)}")

    # exhaustive search with L0 at the west end, to bound what any order can give
    units = [f"L{level}" for level in range(1, 8)] + ["leaf"]
    best = min((["L0"] + list(rest) for rest in itertools.permutations(units)), key=cost)
    print(f"{'best with L0 west':20s} {cost(best):10.0f}  {' '.join(best)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
