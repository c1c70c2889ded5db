"""Reference model of the all-reduce engine: local chain, ring roles and multicast, word by word."""

import bf16

LANES = 16

ROLE_SINGLE = 0
ROLE_FIRST = 1
ROLE_MIDDLE = 2
ROLE_LAST = 3
ROLE_NAMES = {ROLE_SINGLE: "SINGLE", ROLE_FIRST: "FIRST", ROLE_MIDDLE: "MIDDLE", ROLE_LAST: "LAST"}

TYPE_DATA = 1
TYPE_REDUCE = 2
TYPE_GATHER = 3
TYPE_RESULT = 4
TYPE_CONFIG = 5

ADDRESS_CTRL = 0x1000


def lanes_of(word):
    return [(word >> (16 * lane)) & 0xFFFF for lane in range(LANES)]


def word_of(lanes):
    word = 0
    for lane, value in enumerate(lanes):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


def add_words(left, right):
    """Lane-wise BF16 sum, left + right."""
    return word_of([bf16.add(a, b) for a, b in zip(lanes_of(left), lanes_of(right))])


def local_sum(die_words):
    """((((d0 + d1) + d2) + d3) + d4) + d5 for one word position."""
    total = die_words[0]
    for word in die_words[1:]:
        total = add_words(total, word)
    return total


def schedule_entry(chunk, words, role):
    """SCHEDULE register value of one chunk."""
    assert 1 <= words <= 256 and 0 <= chunk <= 0xFFFF and role in ROLE_NAMES
    return chunk | ((words - 1) << 16) | (role << 24)


def ctrl_value(entries, run=1):
    return (run & 1) | ((entries & 0x3FF) << 16)


def header(kind, chunk, count):
    return kind | (chunk << 16) | (count << 32)


def chunk_outcome(role, die_words, upstream_words, downstream_words):
    """What the engine sends for one chunk, given the words that enter it.

    die_words[d][w] is die d's word w; upstream_words are the REDUCE words that
    arrive on P6 and downstream_words the GATHER words on P7 (each used only
    where the role receives them, None where they have not arrived yet).
    Returns a dictionary of word lists: reduce (P7 transmit), gather (P6
    transmit) and result (multicast to every die).
    """
    count = len(die_words[0])
    local = [local_sum([die_words[die][word] for die in range(6)]) for word in range(count)]
    arrived = None if downstream_words is None else list(downstream_words)
    if role == ROLE_SINGLE:
        return {"reduce": None, "gather": None, "result": local}
    if role == ROLE_FIRST:
        return {"reduce": local, "gather": None, "result": arrived}
    summed = [add_words(upstream_words[word], local[word]) for word in range(count)]
    if role == ROLE_MIDDLE:
        return {"reduce": summed, "gather": arrived, "result": arrived}
    return {"reduce": None, "gather": summed, "result": summed}


def ring_order(local_sums):
    """Global sum of a ring of packages for one word: (((s_first + s_2) + s_3) + ...) + s_last."""
    total = local_sums[0]
    for word in local_sums[1:]:
        total = add_words(total, word)
    return total
