#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file, for the RC corners that the kit's nominal extraction
rules leave out (sign-off reads max and min RC as the nominal capacitance times 1.12 and 0.88)."""
import sys


def scale(source, target, factor):
    section = None
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if line.startswith("*D_NET"):
                name, total = line.split()[1:3]
                line = f"*D_NET {name} {float(total) * factor:.6g}\n"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*CONN", "*END")):
                section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_scale.py SOURCE TARGET FACTOR")
    scale(sys.argv[1], sys.argv[2], float(sys.argv[3]))
