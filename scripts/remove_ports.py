#!/usr/bin/env python3
import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    start, end = header.span(1)
    body_end = text.find("endmodule", end)
    if body_end < 0:
        raise ValueError(f"module {top} has no end")
    body = text[end:body_end]

    # each output becomes a wire of the same width
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.MULTILINE)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port} in {top}")
    return text[:start] + ",\n    ".join(kept) + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="a copy of a netlist whose top has lost some outputs")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    try:
        with open(args.netlist) as f:
            text = f.read()
        text = remove_ports(text, args.top, args.port)
    except (OSError, ValueError) as error:
        print(f"remove_ports: {args.netlist}: {error}", file=sys.stderr)
        return 1
    with open(args.copy, "w") as f:
        f.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
