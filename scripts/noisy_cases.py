#!/usr/bin/env python3
"""Makes a copy of the top bench's framed_tracking case with weaker noise on the
beams that carry no ramp.

Usage: scripts/noisy_cases.py CASES OUT SHIFT

CASES is a release's generated case tree (tests/cases/compass_acq of its
sources), OUT the case tree to write, SHIFT the bench's noise shift: the
components of the noise beams are 12-bit uniform words shifted right by SHIFT,
so 4 gives -128 to 127 and 5 gives -64 to 63. The case's own shift is 1 (-1,024
to 1,023). The ramp beam keeps its own dither, which the bench scales from the
raw word whatever the shift, so only the beams of noise alone change. The first
parameter word after the count is the shift (the bench's
setup_noise_from_params); the script refuses a case whose words do not match.
"""
import os
import sys

RUN = "framed_tracking"
FILES = ("actions.hex", "bsel.hex", "params.hex", "preamble.hex", "records.hex", "samples.hex")


def fail(text):
    print(f"NOISY-CASES FAIL {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: scripts/noisy_cases.py CASES OUT SHIFT")
    cases, out, shift = sys.argv[1], sys.argv[2], sys.argv[3]
    if not shift.isdigit() or not 2 <= int(shift) <= 11:
        fail(f"shift {shift} is not 2 to 11")
    shift = int(shift)
    source = os.path.join(cases, RUN)
    if not os.path.isdir(source):
        fail(f"no case {source}")
    target = os.path.join(out, RUN)
    os.makedirs(target, exist_ok=True)
    for name in FILES:
        path = os.path.join(source, name)
        if not os.path.isfile(path):
            fail(f"no {path}")
        lines = open(path).read().split("\n")
        if name == "params.hex":
            words = [i for i, line in enumerate(lines) if line.strip() and not line.lstrip().startswith("//")]
            try:
                count = int(lines[words[0]], 16)
                old = int(lines[words[1]], 16)
            except (IndexError, ValueError):
                fail(f"{path} could not be read")
            if count != len(words) - 1:
                fail(f"{path} gives {count} words and holds {len(words) - 1}")
            if old != 1:
                fail(f"{path} has noise shift {old}, not the case's 1")
            lines[words[1]] = f"{shift:08x}"
            lines.insert(words[0], f"// Noise shift {shift}, written by scripts/noisy_cases.py from {path}.")
        with open(os.path.join(target, name), "w") as handle:
            handle.write("\n".join(lines))
    low, high = -(2048 >> shift), (2047 >> shift)
    print(f"noisy-cases: {target}, noise {low} to {high} a component on the beams of noise alone")


if __name__ == "__main__":
    main()
