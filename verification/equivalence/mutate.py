#!/usr/bin/env python3
"""Copy the RTL and apply one hand-written mutation to the copy.

usage: mutate.py RTL_DIR OUT_DIR [FILE OLD NEW]...

OLD must occur exactly once in FILE, so that a change of the RTL that moves
the mutated expression stops the proof instead of mutating something else.
Without FILE, OLD and NEW the copy is left unchanged (the golden copy). A
mutation of one instance of a module that has several takes more than one
edit, and the edits are applied in order.
"""
import shutil
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3 or (len(sys.argv) - 3) % 3 != 0:
        sys.exit(__doc__)
    rtl, out = Path(sys.argv[1]), Path(sys.argv[2])
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(rtl, out)
    edits = sys.argv[3:]
    for index in range(0, len(edits), 3):
        name, old, new = edits[index:index + 3]
        old = old.encode().decode("unicode_escape")
        new = new.encode().decode("unicode_escape")
        path = out / name
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: {name}: expected one occurrence of {old!r}, found {count}")
        path.write_text(text.replace(old, new))


if __name__ == "__main__":
    main()
