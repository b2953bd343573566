#!/usr/bin/env python3
import argparse
import bisect

BLOCK_BYTES = 4096
CORPUS_SEED = 1066
BLOCKS_PER_KIND = 16
KINDS = ("text", "records", "sparse", "random")

VOCABULARY = (
    "the", "of", "and", "to", "a", "in", "is", "that", "for", "it",
    "as", "with", "was", "on", "be", "by", "at", "this", "are", "from",
    "or", "an", "which", "not", "have", "but", "all", "data", "block", "each",
    "when", "can", "one", "its", "will", "if", "more", "time", "write", "read",
    "drive", "host", "page", "cache", "queue", "command", "buffer", "flash", "controller", "memory",
    "then", "into", "only", "after", "before", "every", "first", "last", "table", "entry",
    "address", "value", "field", "record", "stream", "packet", "channel", "device", "power", "state",
    "error", "status", "latency", "bandwidth", "sector", "namespace", "firmware", "interface", "signal", "clock",
    "reset", "register", "request", "response", "transfer", "number", "system", "level", "small", "large",
    "new", "old", "same", "other", "between", "under", "over", "while", "until", "because",
    "compression", "engine", "storage", "volume", "journal", "segment", "region", "mapping", "erase", "program",
    "retry", "timeout", "thermal", "throttle", "wear", "garbage", "collection", "metadata", "checksum", "parity",
)
ZIPF_EXPONENT = 1.0
PUNCTUATION = ((", ", 9), (". ", 5), ("; ", 1), (": ", 1))

RECORD_BYTES = 64
RECORD_OPS = (("rd", 6), ("wr", 3), ("tr", 1), ("fl", 1))
RECORD_LENGTHS = ((8, 8), (16, 4), (32, 2), (64, 1), (128, 1))
RECORD_STATUS = (("ok", 30), ("er", 1))

SPARSE_NONZERO = 1 / 16


class Rng:
    # splitmix64 is coded here so that the corpus does not depend on the Python or NumPy version

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def below(self, n):
        return self.next64() % n

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, p):
        return self.next64() < p * 2.0 ** 64

    def bytes(self, n):
        out = bytearray()
        while len(out) < n:
            out += self.next64().to_bytes(8, "little")
        return bytes(out[:n])

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]


class Weighted:
    def __init__(self, choices):
        self.values = [value for value, _ in choices]
        self.cumulative = []
        total = 0
        for _, weight in choices:
            total += weight
            self.cumulative.append(total)
        self.total = total

    def pick(self, rng):
        point = (rng.next64() >> 11) * self.total / 2.0 ** 53
        return self.values[min(bisect.bisect_right(self.cumulative, point), len(self.values) - 1)]


WORDS = Weighted([(word, 1.0 / (rank + 1) ** ZIPF_EXPONENT) for rank, word in enumerate(VOCABULARY)])
MARKS = Weighted(PUNCTUATION)
OPS = Weighted(RECORD_OPS)
LENGTHS = Weighted(RECORD_LENGTHS)
STATUS = Weighted(RECORD_STATUS)


def text_block(rng, size=BLOCK_BYTES):
    out = []
    length = 0
    capital = True
    while length < size:
        word = WORDS.pick(rng)
        if capital:
            word = word.capitalize()
            capital = False
        if rng.chance(0.12):
            mark = MARKS.pick(rng)
            capital = mark == ". "
            if capital and rng.chance(0.15):
                mark = ".\n"
        else:
            mark = " "
        out.append(word + mark)
        length += len(word) + len(mark)
    return "".join(out).encode("ascii")[:size]


class RecordState:
    def __init__(self, rng):
        self.sequence = rng.below(10 ** 6)
        self.lba = rng.next64() & 0x0FFFFFFF


def record_block(rng, state, size=BLOCK_BYTES):
    out = bytearray()
    while len(out) < size:
        length = LENGTHS.pick(rng)
        line = "seq=%08d lba=%08x len=%04d op=%s qd=%02d st=%s" % (
            state.sequence, state.lba, length, OPS.pick(rng), rng.between(1, 32), STATUS.pick(rng))
        out += line.ljust(RECORD_BYTES - 1).encode("ascii") + b"\n"
        state.sequence += 1
        state.lba = (state.lba + length // 8 + (rng.below(64) if rng.chance(0.25) else 0)) & 0xFFFFFFFF
    return bytes(out[:size])


def sparse_block(rng, size=BLOCK_BYTES):
    out = bytearray()
    for _ in range(size // 8):
        if rng.chance(SPARSE_NONZERO):
            out += rng.bytes(8)
        else:
            out += bytes(8)
    return bytes(out)


def random_block(rng, size=BLOCK_BYTES):
    return rng.bytes(size)


def corpus(seed=CORPUS_SEED):
    rng = Rng(seed)
    records = RecordState(rng)
    blocks = []
    for _ in range(BLOCKS_PER_KIND):
        blocks.append(("text", text_block(rng)))
        blocks.append(("records", record_block(rng, records)))
        blocks.append(("sparse", sparse_block(rng)))
        blocks.append(("random", random_block(rng)))
    rng.shuffle(blocks)
    return blocks


def main():
    parser = argparse.ArgumentParser(description="List the mixed corpus.")
    parser.add_argument("--dump", help="write the corpus bytes to this file")
    args = parser.parse_args()
    blocks = corpus()
    for number, (kind, data) in enumerate(blocks):
        print("%2d %-8s %r" % (number, kind, data[:48]))
    if args.dump:
        with open(args.dump, "wb") as handle:
            for _, data in blocks:
                handle.write(data)


if __name__ == "__main__":
    main()
