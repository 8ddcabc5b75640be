#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "SN", "CON"}


def read(path):
    with open(path) as f:
        text = f.read()
    if "endmodule" not in text:
        raise ValueError(f"{path} has no endmodule")
    cells = {}
    loads = collections.defaultdict(list)
    outputs = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        cells[name] = cell
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if pin in OUTPUTS:
                outputs[name] = net
            else:
                loads[net].append((name, pin))
    return cells, loads, outputs


def endpoint_kind(cell, pin):
    if pin == "SI":
        return "scan input"
    if cell.startswith("fakeram"):
        return "memory pin"
    if cell == "sbc_port":
        return "partition pin"
    if pin == "D":
        return "register data"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a routed netlist, by the pin they pad")
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="name of the buffers that hold repair adds")
    args = parser.parse_args()
    try:
        cells, loads, outputs = read(args.netlist)
    except (OSError, ValueError) as error:
        print(f"hold buffers: FAIL, {error}")
        return 1
    buffers = [name for name in cells if re.fullmatch(rf"{args.prefix}\d+", name)]
    kinds = collections.Counter()
    for name in buffers:
        net = outputs.get(name)
        if net is None:
            print(f"hold buffers: FAIL, {name} drives no net")
            return 1

        # follow a chain of hold buffers to the pins it pads
        for _ in range(100):
            chain = [load for load in loads.get(net, []) if re.fullmatch(rf"{args.prefix}\d+", load[0])]
            if len(loads.get(net, [])) == 1 and chain:
                net = outputs[chain[0][0]]
            else:
                break
        ends = {endpoint_kind(cells.get(load, ""), pin) for load, pin in loads.get(net, [])} or {"output port"}
        kinds[" and ".join(sorted(ends))] += 1
    print(f"{'padded pins':<40} {'buffers':>8}")
    for kind, count in kinds.most_common():
        print(f"{kind:<40} {count:>8}")
    print(f"{'all':<40} {len(buffers):>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
