#!/usr/bin/env python3
"""Checks the chain order, the ring roles and the multicast of the reference model on a ring of packages."""

import random
import sys

import are_model
import bf16
from are_model import ROLE_FIRST, ROLE_MIDDLE, ROLE_LAST, ROLE_SINGLE


def random_word(rng):
    lanes = []
    for _ in range(16):
        lanes.append((rng.getrandbits(1) << 15) | (rng.randint(118, 136) << 7) | rng.getrandbits(7))
    return are_model.word_of(lanes)


def ring(packages, words, rng):
    """Runs one chunk around a ring of packages and returns the failures found."""
    failures = []
    dies = [[[random_word(rng) for _ in range(words)] for _ in range(6)] for _ in range(packages)]
    local = [[are_model.local_sum([dies[p][d][w] for d in range(6)]) for w in range(words)] for p in range(packages)]
    expected = [are_model.ring_order([local[p][w] for p in range(packages)]) for w in range(words)]

    if packages == 1:
        outcome = are_model.chunk_outcome(ROLE_SINGLE, dies[0], None, None)
        if outcome["result"] != expected:
            failures.append("single package result differs from its local sum")
        return failures

    roles = [ROLE_FIRST] + [ROLE_MIDDLE] * (packages - 2) + [ROLE_LAST]

    # Reduce lap downstream, gather lap upstream
    reduce_words = None
    outcomes = [None] * packages
    for p in range(packages):
        outcomes[p] = are_model.chunk_outcome(roles[p], dies[p], reduce_words, None)
        reduce_words = outcomes[p]["reduce"]
    gather_words = outcomes[-1]["gather"]
    for p in range(packages - 2, -1, -1):
        outcomes[p] = are_model.chunk_outcome(roles[p], dies[p], outcomes[p - 1]["reduce"] if p else None, gather_words)
        if outcomes[p]["gather"] is not None:
            gather_words = outcomes[p]["gather"]

    for p in range(packages):
        if outcomes[p]["result"] != expected:
            failures.append(f"package {p} of {packages} ({are_model.ROLE_NAMES[roles[p]]}) multicasts another sum")
    return failures


def chain_order_matters():
    """A case where another add order gives another result, so the order is checked at all."""
    one, tiny = 0x3F80, 0x3380
    dies = [are_model.word_of([value] * 16) for value in (one, tiny, tiny, tiny, tiny, 0xBF80)]
    in_order = are_model.local_sum(dies)
    reordered = are_model.local_sum([dies[0], dies[5], dies[1], dies[2], dies[3], dies[4]])
    return in_order != reordered


def main():
    rng = random.Random(7)
    failures = []
    for packages in (1, 2, 3, 5):
        failures += ring(packages, 8, rng)
    if not chain_order_matters():
        failures.append("the chosen words do not tell the add orders apart")
    word = are_model.word_of([bf16.CANONICAL_NAN] * 16)
    if are_model.add_words(word, word) != word:
        failures.append("NaN words do not give the canonical NaN")
    for failure in failures:
        print(failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
