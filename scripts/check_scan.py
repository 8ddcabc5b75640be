#!/usr/bin/env python3
import argparse
import fnmatch
import os
import random
import re
import sys

from netlist import NetlistError, read_netlists
from simulation import CELL_MODEL_DIR, MACRO_MODELS, ROOT, CheckError, build_dir, cell_models, simulate

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
CYCLE_NS = 10
EXTRA_BITS = 96


class Nets:
    """Nets of one module, with the aliases of its assign statements folded."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.ports = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for offset, bit in enumerate(bits):
                    self.loads.setdefault(self.find(bit), []).append((instance, pin, len(bits) - 1 - offset))
        for name in module.ports:
            for bit in module.port_bits(name):
                self.ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.nets = {}
        self.cache = {}

    def module_nets(self, name):
        if name not in self.nets:
            self.nets[name] = Nets(self.modules[name])
        return self.nets[name]

    def is_scan_port(self, bit, pattern):
        return fnmatch.fnmatchcase(bit.split("[")[0], pattern)

    def pin_bit(self, instance, pin, index):
        direction, msb, lsb = self.modules[instance.master].ports[pin]
        if msb is None:
            return pin
        return f"{pin}[{min(msb, lsb) + index}]"

    def sinks(self, module_name, net):
        """Scan inputs reached from a net through buffers and inverters, with their inversion."""
        nets = self.module_nets(module_name)
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            root = nets.find(current)
            if root in seen:
                continue
            seen.add(root)
            for bit in nets.ports.get(root, []):
                if self.is_scan_port(bit, self.scan_out):
                    found.append(("port", bit, inverted))
            for instance, pin, index in nets.loads.get(root, []):
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif BUFFER.match(master) and pin == "A":
                    stack += [(bit, inverted) for bit in instance.pins.get("Y", [])]
                elif INVERTER.match(master) and pin == "A":
                    stack += [(bit, 1 - inverted) for bit in instance.pins.get("Y", [])]
                elif master in self.modules and self.is_scan_port(pin, self.scan_in):
                    found.append(("block", (instance, self.pin_bit(instance, pin, index)), inverted))
        return found

    def trace(self, module_name, start):
        """Flops, inversion and end port of the chain that starts at port bit start of a module."""
        key = (module_name, start)
        if key in self.cache:
            return self.cache[key]
        flops = []
        inverted = 0
        net = start
        end = None
        problem = None
        while problem is None and end is None:
            found = self.sinks(module_name, net)
            if len(found) != 1:
                last = flops[-1] if flops else start
                if not found:
                    problem = f"the chain stops after {last}: its output reaches no scan input"
                elif all(item[0] == "port" for item in found):
                    ports = sorted((item[1] for item in found), key=chain_index)
                    problem = f"the chain ends after {last} on one net with {len(ports)} scan outputs, " \
                              f"{ports[0]} to {ports[-1]}"
                else:
                    names = [item[1] if item[0] == "port" else
                             (item[1].name if item[0] == "flop" else item[1][0].name) for item in found]
                    problem = f"the chain forks after {last} into {', '.join(names[:4])}"
                break
            kind, item, step_inversion = found[0]
            inverted ^= step_inversion
            if kind == "port":
                end = item
            elif kind == "flop":
                flops.append(item.name)
                if len(flops) > 200000:
                    problem = "the chain loops"
                output = "QN" if "QN" in item.pins else "Q"
                inverted ^= 1 if output == "QN" else 0
                net = item.pins.get(output, [None])[0]
                if net is None:
                    problem = f"{item.name} has no output connected"
            else:
                instance, pin = item
                inner = self.trace(instance.master, pin)
                if inner["problem"]:
                    problem = f"inside {instance.name}: {inner['problem']}"
                    break
                flops += [f"{instance.name}/{name}" for name in inner["flops"]]
                inverted ^= inner["inverted"]
                net = self.instance_net(instance, inner["end"])
                if net is None:
                    problem = f"{instance.name}.{inner['end']} is not connected"
        result = {"flops": flops, "inverted": inverted, "end": end, "problem": problem}
        self.cache[key] = result
        return result

    def instance_net(self, instance, port_bit):
        name = port_bit.split("[")[0]
        bits = instance.pins.get(name)
        if not bits:
            return None
        module = self.modules[instance.master]
        order = module.port_bits(name)
        if len(order) != len(bits):
            return None
        return bits[order.index(port_bit)]

    def count_flops(self, module_name, counted=None):
        counted = {} if counted is None else counted
        if module_name not in counted:
            total = 0
            for instance in self.modules[module_name].instances:
                if SCAN_FLOP.match(instance.master):
                    total += 1
                elif instance.master in self.modules:
                    total += self.count_flops(instance.master, counted)
            counted[module_name] = total
        return counted[module_name]


def chain_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def kit_flavours(masters, folder):
    """Models of the kit's other thresholds, made at run time from the RVT models by renaming."""
    paths = cell_models() + [os.path.join(CELL_MODEL_DIR, "empty.v")]
    flavours = sorted({match.group(1) for match in map(re.compile(r"_ASAP7_75t_([A-Z]+)$").search, masters)
                       if match and match.group(1) != "R"})
    for flavour in flavours:
        for source in cell_models():
            with open(source) as f:
                text = f.read()
            text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.DOTALL)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            path = os.path.join(folder, os.path.basename(source).replace("_RVT_", f"_{flavour}VT_"))
            with open(path, "w") as f:
                f.write(text)
            paths.append(path)
    return paths


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path, errors="replace") as f:
            names.update(re.findall(r"^\s*(?:module|primitive)\s+(\S+?)\s*[(;#]", f.read(), re.MULTILINE))
    return names


def without_stubs(paths, folder):
    """The netlists for simulation, where a block that a later netlist defines is dropped from earlier ones."""
    texts = []
    for path in paths:
        with open(path, errors="replace") as f:
            texts.append(f.read())
    result = []
    for number, (path, text) in enumerate(zip(paths, texts)):
        later = set()
        for other in texts[number + 1:]:
            later.update(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", other, re.MULTILINE))
        kept = text
        for name in set(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.MULTILINE)) & later:
            kept = re.sub(rf"^\s*module\s+{re.escape(name)}\b.*?^\s*endmodule\b", "", kept,
                          flags=re.MULTILINE | re.DOTALL)
        if kept is text:
            result.append(os.path.abspath(path))
        else:
            copy = os.path.join(folder, f"netlist_{number}.v")
            with open(copy, "w") as f:
                f.write(kept)
            result.append(copy)
    return result


def write_bench(path, top, module, clocks, held, scan_in_bits, scan_out_bits, cycles, pattern_file):
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        width = "" if msb is None else f" [{max(msb, lsb)}:{min(msb, lsb)}]"
        lines.append(f"  logic{width} {name};")
        connections.append(f"    .{name} ({name})")
    lines += ["", f"  logic [{len(scan_in_bits) - 1}:0] pattern [0:{cycles - 1}];", "  logic shift_clock = 1'b0;", ""]

    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    lines.append("  // shift mode, clocks and held inputs")
    for name in module.port_order:
        direction = module.ports[name][0]
        if direction != "input":
            continue
        if name in clocks:
            lines.append(f"  assign {name} = shift_clock;")
        elif name in held:
            lines.append(f"  assign {name} = '{held[name]};")
        elif not any(bit in scan_in_bits for bit in module.port_bits(name)):
            lines.append(f"  assign {name} = '0;")
    lines += ["", f"  always #{CYCLE_NS / 2} shift_clock = ~shift_clock;", ""]

    # inputs change a quarter cycle after the rising edge, and each output is read just before, so a chain
    # of L flops returns a bit after L cycles on either clock edge
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    for index, bit in enumerate(scan_in_bits):
        lines.append(f"    {bit} = 1'b0;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append(f"      #{CYCLE_NS / 4};")
    out_list = ", ".join(scan_out_bits)
    lines.append(f"      $display(\"OUT %0d %b\", cycle, {{{out_list}}});")
    for index, bit in enumerate(scan_in_bits):
        lines.append(f"      {bit} = pattern[cycle][{index}];")
    lines.append(f"      #{CYCLE_NS * 3 / 4};")
    lines.append("    end")
    lines.append("    $display(\"SCAN SHIFT DONE\");")
    lines.append("    $finish;")
    lines += ["  end", "", "endmodule", ""]
    with open(path, "w") as f:
        f.write("\n".join(lines))


def measured(rows, outputs, position, out_position, cycles):
    """The length and inversion that the shifted bits show, where one fits."""
    for delay in range(cycles - EXTRA_BITS // 2):
        for inverted in (0, 1):
            if all(outputs[cycle + delay][out_position] == str(rows[cycle][position] ^ inverted)
                   for cycle in range(cycles - delay)):
                return f", the output shows {delay} flops{' inverting' if inverted else ''}"
    return ", and no length fits the output"


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist, then those of its hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", action="append", help="inputs that carry the shift clock")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="held inputs beside scan_en, scan_mode and the resets")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--model", action="append", default=[], help="more models, such as a macro's")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--name", default="scan")
    args = parser.parse_args()

    folder = build_dir(args.name)
    try:
        for path in args.netlist:
            if not os.path.exists(path):
                raise CheckError(f"no netlist {path}")
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in {' '.join(args.netlist)}")
        module = modules[args.top]
        for name in (args.scan_in, args.scan_out):
            if name not in module.ports:
                raise CheckError(f"{args.top} has no port {name}")
    except (CheckError, NetlistError) as error:
        print(f"scan check: FAIL, {error}")
        return 1

    # chains from the netlist
    tracer = Tracer(modules, args.scan_in, args.scan_out)
    scan_in_bits = module.port_bits(args.scan_in)
    scan_out_bits = module.port_bits(args.scan_out)
    failures = []
    chains = {}
    on_chains = 0
    print(f"{'chain':>5} {'flops':>6} {'inverts':>7}  end")
    for bit in sorted(scan_in_bits, key=chain_index):
        result = tracer.trace(args.top, bit)
        index = chain_index(bit)
        on_chains += len(result["flops"])
        if result["problem"]:
            failures.append(f"chain {index}: {result['problem']}")
            print(f"{index:>5} {len(result['flops']):>6} {'':>7}  broken")
            continue
        print(f"{index:>5} {len(result['flops']):>6} {'yes' if result['inverted'] else 'no':>7}  {result['end']}")
        if result["end"] != f"{args.scan_out}[{index}]" and len(scan_out_bits) > 1:
            failures.append(f"chain {index} ends at {result['end']}")
        if len(result["flops"]) > args.max_length:
            failures.append(f"chain {index} holds {len(result['flops'])} flops, over {args.max_length}")
        if not result["flops"]:
            failures.append(f"chain {index} holds no flop")
        chains[bit] = result

    ends = {}
    for bit, result in chains.items():
        ends.setdefault(tracer.module_nets(args.top).find(result["end"]), []).append(chain_index(bit))
    for shared in ends.values():
        if len(shared) > 1:
            failures.append(f"chains {', '.join(map(str, sorted(shared)))} end on one net")
    total = tracer.count_flops(args.top)
    if on_chains != total:
        failures.append(f"{total - on_chains} of {total} scan flops are on no chain")
    print(f"{total} scan flops, {on_chains} on {len(chains)} traced chains")

    # shift through every traced chain
    if chains:
        try:
            longest = max(len(result["flops"]) for result in chains.values())
            cycles = longest + EXTRA_BITS
            generator = random.Random(args.seed)
            rows = [[generator.randint(0, 1) for bit in scan_in_bits] for cycle in range(cycles)]
            pattern_file = os.path.join(folder, "pattern.txt")
            with open(pattern_file, "w") as f:
                for row in rows:
                    f.write("".join(str(value) for value in reversed(row)) + "\n")

            masters = {instance.master for item in modules.values() for instance in item.instances}
            models = kit_flavours(masters, folder) + [os.path.join(ROOT, path) for path in MACRO_MODELS]
            models += [os.path.abspath(path) for path in args.model]
            missing = sorted(masters - set(modules) - defined_modules(models))
            if missing:
                raise CheckError(f"no model for {', '.join(missing[:8])}")

            held = {name: 1 for name in module.ports if re.match(r"^(scan_en|scan_mode|test_mode)$", name)}
            held.update({name: 1 for name in module.ports if re.match(r"^rst\w*_n$", name)})
            for item in args.hold:
                name, _, value = item.partition("=")
                held[name] = int(value)
            clocks = args.clock or (["scan_clk"] if "scan_clk" in module.ports else
                                    [name for name in module.ports if name.startswith("clk")])
            bench = os.path.join(folder, "scan_shift_tb.sv")
            write_bench(bench, args.top, module, clocks, held, scan_in_bits, scan_out_bits, cycles, pattern_file)
            options = []
            for path in models:
                options += ["-v", path]
            log = os.path.join(folder, "sim.log")
            netlists = without_stubs(args.netlist, folder)
            code, text = simulate(log, "scan_shift_tb", netlists + [bench], options, timeout=3600)
        except (CheckError, OSError) as error:
            print(f"scan check: FAIL, {error}")
            return 1

        outputs = {}
        for line in text.splitlines():
            match = re.match(r"OUT (\d+) ([01xzXZ]+)$", line)
            if match:
                outputs[int(match.group(1))] = match.group(2)
        if "SCAN SHIFT DONE" not in text.splitlines() or len(outputs) != cycles:
            failures.append(f"the shift did not run to its end, see {os.path.relpath(log)}")
        elif code != 0:
            failures.append(f"the simulator ended with {code}, see {os.path.relpath(log)}")
        else:
            print(f"shifted {cycles} cycles in shift mode, clocks {' '.join(clocks)}")
            for bit, result in sorted(chains.items(), key=lambda item: chain_index(item[0])):
                position = scan_in_bits.index(bit)
                out_position = scan_out_bits.index(result["end"])
                length = len(result["flops"])
                wrong = 0
                for cycle in range(cycles - length):
                    expected = str(rows[cycle][position] ^ result["inverted"])
                    if outputs[cycle + length][out_position] != expected:
                        wrong += 1
                if wrong:
                    failures.append(f"chain {chain_index(bit)}: {wrong} of {cycles - length} bits wrong after "
                                    f"{length} flops{measured(rows, outputs, position, out_position, cycles)}")
    for failure in failures[:40]:
        print(f"  {failure}")
    if failures:
        print(f"scan check: FAIL, {len(failures)} errors")
        return 1
    print("scan check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
