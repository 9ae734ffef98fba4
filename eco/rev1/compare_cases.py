"""Compare the generated case files of a directory with a fresh generation, byte for byte."""

import pathlib
import sys

committed, generated = (pathlib.Path(path) for path in sys.argv[1:3])
old = {path.name: path for path in committed.glob("*.hex")}
new = {path.name: path for path in generated.glob("*.hex")}
problems = []
if not old:
    problems.append(f"{committed} holds no case file")
for name in sorted(set(old) | set(new)):
    if name not in new:
        problems.append(f"{name} is not generated")
    elif name not in old:
        problems.append(f"{name} is generated but not in {committed}")
    elif old[name].read_bytes() != new[name].read_bytes():
        problems.append(f"{name} differs")
for problem in problems:
    print(f"FAIL cases {committed}: {problem}")
if problems:
    sys.exit(1)
print(f"PASS cases {committed}: {len(old)} files equal to a fresh generation")
