#!/usr/bin/env python3
"""Run-time copies of the kit's sequential Liberty with the clock gate's falling arc mended.

The kit's ICG cells give GCLK's falling arc the condition "(ENA) + (!ENA * SE)".
With SE held at 1 (scan_en at 1 by case analysis), OpenSTA then
passes no rising edge through the gate and leaves every gated register
unclocked. We drop that condition in a copy under the build folder and print
the library list to read, copies in place of the originals.
"""

import os
import re
import sys
from pathlib import Path

CONDITION = re.compile(r'(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: icg_liberty.py FOLDER LIBERTY...")
    folder = Path(sys.argv[1])
    listed = []
    for name in sys.argv[2:]:
        path = Path(name)
        if "_SEQ_" not in path.name or path.suffix != ".lib":
            listed.append(name)
            continue
        text, count = CONDITION.subn(r"\1", path.read_text(errors="replace"))
        if not count:
            # a name that no tool can open, so that the flow stops at read_liberty
            print(f"{folder}/missing-clock-gate-condition-in-{path.name}")
            sys.exit(f"icg_liberty.py: no clock gate falling arc condition in {path}")
        copy = folder / path.name
        if not copy.exists() or copy.read_text(errors="replace") != text:
            # written under a name of its own and renamed, so that sessions
            # running side by side never read a half-written copy
            folder.mkdir(parents=True, exist_ok=True)
            partial = folder / f".{path.name}.{os.getpid()}"
            partial.write_text(text)
            os.replace(partial, copy)
        listed.append(str(copy))
    print(" ".join(listed))


if __name__ == "__main__":
    main()
