#!/usr/bin/env python3
"""Copy RTL files with every whole unpacked-array assignment written as a loop over its elements."""

import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*logic\b(?:\s*\[[^\]]+\])*\s+(\w+)\s*\[\s*([^\]:]+?)\s*\]\s*;")
ASSIGNMENT = re.compile(r"^(\s*)(\w+)\s*(<=|=)\s*(\w+)\s*;(.*)$")


def unroll(text, name):
    sizes = {}
    for line in text.splitlines():
        match = DECLARATION.match(line)
        if match:
            sizes[match.group(1)] = match.group(2)

    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        match = ASSIGNMENT.match(line)
        if match and match.group(2) in sizes and match.group(4) in sizes:
            indent, target, operator, source, rest = match.groups()
            if sizes[target] != sizes[source]:
                sys.exit(f"{name}:{number}: {target} and {source} differ in size")
            line = (f"{indent}for (int element = 0; element < {sizes[target]}; element++) "
                    f"{target}[element] {operator} {source}[element];{rest}")
            print(f"{name}:{number}: {target} {operator} {source} unrolled", file=sys.stderr)
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: unroll_arrays.py OUTPUT_DIR FILE...")
    output = Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    for source in map(Path, sys.argv[2:]):
        (output / source.name).write_text(unroll(source.read_text(), source.name))


if __name__ == "__main__":
    main()
