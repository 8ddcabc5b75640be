#!/usr/bin/env python3
"""Give the vias that a DEF defines in its VIAS section a prefix of the design's own."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    with open(args.def_file) as f:
        text = f.read()

    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        print(f"{args.def_file}: no VIAS section")
        return 1
    names = re.findall(r"^\s*- (\S+)", section.group(1), re.M)
    if not names:
        print(f"{args.def_file}: the VIAS section defines no via")
        return 1
    clashes = [name for name in names if name.startswith(args.prefix)]
    if clashes:
        print(f"{args.def_file}: {len(clashes)} vias already carry the prefix, such as {clashes[0]}")
        return 1

    pattern = re.compile(r"(?<![\w\[\]])(" + "|".join(re.escape(name) for name in sorted(names, key=len, reverse=True))
                         + r")(?![\w\[\]])")
    count = 0

    def rename(match):
        nonlocal count
        count += 1
        return args.prefix + match.group(1)

    head, body = text[:section.start()], text[section.start():]
    body = pattern.sub(rename, body)
    with open(args.def_file, "w") as f:
        f.write(head + body)
    print(f"{args.def_file}: {len(names)} vias renamed with {args.prefix}, {count} references")
    return 0


if __name__ == "__main__":
    sys.exit(main())
