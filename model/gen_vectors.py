#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_vectors.py    Writes the compression and tree known answers
# ----------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

import mhe_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_CASES = REPOSITORY / "tests" / "cases"
COMMAND = "python3 model/gen_vectors.py"
SEED = 20240131
COMPRESS_CASES = 64

P = model.P
ZERO = [0, 0, 0, 0]
TOP = [P - 1] * 4


def digest_hex(elements):
    return f"{model.pack(elements):032x}"


def random_digest(rng):
    elements = []
    for _ in range(model.WIDTH):
        if rng.randrange(8) == 0:
            elements.append(rng.choice((0, 1, P - 1)))
        else:
            elements.append(rng.randrange(P))
    return elements


def compress_text():
    pairs = [
        (ZERO, ZERO),
        (TOP, TOP),
        (ZERO, TOP),
        (TOP, ZERO),
        ([0, P - 1, 1, P - 2], [P - 1, 0, P - 2, 1]),
    ]
    rng = random.Random(SEED)
    while len(pairs) < COMPRESS_CASES:
        pairs.append((random_digest(rng), random_digest(rng)))

    lines = [f"# {COMMAND}"]
    for left, right in pairs:
        parent = model.compress(left, right)
        lines.append(f"{digest_hex(left)} {digest_hex(right)} {digest_hex(parent)}")
    return "\n".join(lines) + "\n"


def tree_leaf(index):
    return [(1000 * index + j) % P for j in range(model.WIDTH)]


def tree_text():
    lines = [f"# {COMMAND}"]
    for index in range(256):
        lines.append(f"leaf {index} {digest_hex(tree_leaf(index))}")
    for k in range(1, 9):
        root = model.subtree_root([tree_leaf(index) for index in range(1 << k)])
        lines.append(f"root {k} {digest_hex(root)}")
    return "\n".join(lines) + "\n"


def render():
    return {
        "compress_kat.txt": compress_text(),
        "tree_kat.txt": tree_text(),
    }


def stale_files(cases):
    stale = []
    for name, text in render().items():
        path = cases / name
        if not path.is_file() or path.read_text() != text:
            stale.append(name)
    return stale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--cases", type=Path, default=DEFAULT_CASES)
    arguments = parser.parse_args()

    if arguments.check:
        stale = stale_files(arguments.cases)
        for name in stale:
            print(f"gen_vectors: {arguments.cases / name} differs from the generator", file=sys.stderr)
        if stale:
            return 1
        print(f"gen_vectors: known answers in {arguments.cases} are current")
        return 0

    for name, text in render().items():
        (arguments.cases / name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
