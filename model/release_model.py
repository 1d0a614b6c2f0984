# ----------------------------------------------------------------------------
# release_model.py
# Cycle model of the release pipeline stall
# ----------------------------------------------------------------------------

import argparse
import random
from collections import deque
from dataclasses import dataclass, field

WORDS = 256


@dataclass
class Release:
    depth: int
    beats: list[int] = field(default_factory=list)
    beat_edges: list[int] = field(default_factory=list)
    writes: dict[int, int] = field(default_factory=dict)
    stalls: list[int] = field(default_factory=list)
    addresses: dict[int, int] = field(default_factory=dict)
    max_occupancy: int = 0

    @property
    def release_cycles(self) -> int:
        return self.beat_edges[-1] - self.beat_edges[0] + 1


# Ready patterns, indexed by edge
def always_ready(edge: int) -> bool:
    return True


def toggling_ready(edge: int) -> bool:
    return edge % 2 == 0


def random_ready(seed: int, probability: float = 0.5):
    source = random.Random(seed)
    cache = {}

    def ready(edge: int) -> bool:
        if edge not in cache:
            cache[edge] = source.random() < probability
        return cache[edge]

    return ready


def ready_low_at(*edges: int):
    low = set(edges)
    return lambda edge: edge not in low


def simulate(depth: int, ready=always_ready, words: int = WORDS, edge_limit: int = 100000) -> Release:
    if depth < 1:
        raise ValueError("the output buffer holds at least one word")
    result = Release(depth)

    # Pipeline registers, as seen in the cycle before the edge
    next_address = 0
    address, address_valid = 0, False
    sram, sram_valid = 0, False
    read_register, read_valid = 0, False
    stall_registered = False
    buffer = deque()

    for edge in range(edge_limit):
        if len(result.beats) == words:
            return result
        if address_valid:
            result.addresses[edge] = address

        # Stall decision from the occupancy after this edge
        write = read_valid and not stall_registered
        pop = bool(buffer) and ready(edge)
        occupancy_next = len(buffer) + int(write) - int(pop)
        stall = occupancy_next + 1 > depth

        # Output buffer
        if pop:
            result.beats.append(buffer.popleft())
            result.beat_edges.append(edge)
        if write:
            buffer.append(read_register)
            result.writes[edge] = read_register
        result.max_occupancy = max(result.max_occupancy, len(buffer))
        if len(buffer) > depth:
            raise AssertionError(f"output buffer overflow at edge {edge}")

        # Top read register, held by the registered stall (rcap low)
        if not stall_registered:
            read_register, read_valid = sram, sram_valid

        # The SRAM reads the address register at every edge, chip enable high.
        sram, sram_valid = address, address_valid

        # Address register, held by the stall at once
        if stall:
            result.stalls.append(edge)
        else:
            address_valid = next_address < words
            if address_valid:
                address = next_address
                next_address += 1

        stall_registered = stall

    raise AssertionError(f"page not released within {edge_limit} edges")


def main() -> None:
    parser = argparse.ArgumentParser(description="Release cycles at each output buffer depth.")
    parser.add_argument("--depth", type=int, nargs="*", default=[1, 2, 3])
    arguments = parser.parse_args()

    print(f"{'depth':>5}  {'ready':<8}  {'release_cycles':>14}")
    for depth in arguments.depth:
        for name, pattern in (("high", always_ready), ("toggle", toggling_ready)):
            release = simulate(depth, pattern)
            print(f"{depth:>5}  {name:<8}  {release.release_cycles:>14}")


if __name__ == "__main__":
    main()
