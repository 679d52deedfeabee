#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import shutil
import subprocess
import sys

OUT_DIR = pathlib.Path(os.environ.get("BUILD", "build")) / "checks" / "scan"
EXTRA_BITS = 96                                # pattern bits judged beyond the longest chain
SHIFT_PERIOD_NS = 10.0
TIMEOUT_S = 3600                               # for each tool run
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1(\$|_reg|$)")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")

# Before the final stage renames them, a buffer from insert_buffer and its net
# can share a name, which Icarus rejects. The net is renamed here as there.
WRITE_NETLIST = """
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
write_verilog $::env(SCAN_NETLIST)
"""

CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(messages):
    for message in messages:
        print(f"scan_shift: {message}")
    print("scan_shift: FAIL")
    sys.exit(1)


def run(command, log, environment=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=environment,
                                timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        log.write_text(f"{command[0]} timed out after {TIMEOUT_S} s\n")
        return False
    log.write_text(result.stdout + result.stderr)
    return result.returncode == 0


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                          # name -> (direction, width)
        self.instances = {}                      # name -> (master, {pin: [bit nets, msb first]})
        self.aliases = []


def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def bit_net(index):
        name = tokens[index]
        index += 1
        if index < len(tokens) and tokens[index] == "[" and not name.startswith("\\"):
            name += "[" + tokens[index + 1] + "]"
            index += 3
        return name, index

    def expression(index):
        if tokens[index] == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                if "'" in tokens[index]:
                    width = int(tokens[index].split("'")[0])
                    bits.extend([tokens[index]] * width)
                    index += 1
                    continue
                name, index = bit_net(index)
                bits.append(name)
            return bits, index + 1
        if tokens[index] == ")":
            return [], index
        if "'" in tokens[index]:
            return [tokens[index]], index + 1
        name, index = bit_net(index)
        return [name], index

    module = None
    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif word == "endmodule":
            module = None
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            width = 1
            body = tokens[position + 1:end]
            if body and body[0] == "[":
                width = abs(int(body[1]) - int(body[3])) + 1
                body = body[5:]
            if word != "wire":
                for name in body:
                    if name != ",":
                        module.ports[name] = (word, width)
            position = end + 1
        elif word == "assign":
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            module.aliases.extend(zip(left, right))
            position += 1
        elif module is not None and re.match(r"[A-Za-z_\\]", word):
            master = word
            name = tokens[position + 1].lstrip("\\")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    bits, position = expression(position + 3)
                    pins[pin] = bits
                    position += 1
                else:
                    position += 1
            module.instances[name] = (master, pins)
            position = tokens.index(";", position) + 1
        else:
            position += 1


def port_bits(module, name):
    width = module.ports[name][1]
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


class Connectivity:
    def __init__(self, module, modules, directions):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if master in modules:
                    child = modules[master]
                    order = port_bits(child, pin) if pin in child.ports else [pin]
                    direction = child.ports.get(pin, ("input",))[0]
                else:
                    order = [pin] if len(bits) == 1 else [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                    direction = directions.get(master, {}).get(pin, "input")
                for pin_bit, net in zip(order, bits):
                    net = self.find(net)
                    self.pin_net[(name, pin_bit)] = net
                    if direction == "input":
                        self.loads[net].append((name, pin_bit))
        self.scan_out = {}
        for port in module.ports:
            if port == "scan_out":
                for bit in port_bits(module, port):
                    self.scan_out.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right


# CHAIN TRACING
class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.connectivity = {}
        self.segments = {}
        self.errors = []

    def view(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules, self.directions)
        return self.connectivity[name]

    def next_stops(self, module_name, net):
        # Repair buffers and inverters may sit on a shift path, so the search
        # passes through single-input cells and counts each inversion.
        view = self.view(module_name)
        stops = []
        frontier = [(view.find(net), 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in view.scan_out.get(net, []):
                stops.append(("out", bit, inversions))
            for instance, pin in view.loads.get(net, []):
                master = self.modules[module_name].instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif master in self.modules and pin.startswith("scan_in"):
                    stops.append(("block", (instance, pin), inversions))
                elif BUFFER.match(master) and pin == "A":
                    frontier.append((view.pin_net[(instance, "Y")], inversions))
                elif INVERTER.match(master) and pin == "A":
                    frontier.append((view.pin_net[(instance, "Y")], inversions + 1))
        return stops

    def segment(self, module_name, start_bit, prefix):
        key = (module_name, start_bit)
        if key not in self.segments:
            self.segments[key] = self.walk(module_name, start_bit)
        flops, inversions, end = self.segments[key]
        return [prefix + flop for flop in flops], inversions, end

    def walk(self, module_name, start_bit):
        view = self.view(module_name)
        module = self.modules[module_name]
        flops = []
        inversions = 0
        net = start_bit
        place = f"port {start_bit}"
        visited = set()
        while True:
            stops = self.next_stops(module_name, net)
            if not stops:
                self.errors.append(f"chain {start_bit} of {module_name} is broken after {place}, "
                                   "which reaches no SI pin and no scan_out")
                return flops, inversions, None
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops)
                self.errors.append(f"chain {start_bit} of {module_name} forks after {place} into {names}")
                return flops, inversions, None
            kind, target, buffer_inversions = stops[0]
            inversions += buffer_inversions
            if kind == "out":
                return flops, inversions, target
            if kind == "flop":
                if target in visited:
                    self.errors.append(f"chain {start_bit} of {module_name} loops at {target}")
                    return flops, inversions, None
                visited.add(target)
                flops.append(target)
                inversions += 1
                net = view.pin_net[(target, "QN")]
                place = target
                continue
            instance, pin = target
            master = module.instances[instance][0]
            inner, inner_inversions, end = self.segment(master, pin, instance + ".")
            flops.extend(inner)
            inversions += inner_inversions
            if end is None:
                return flops, inversions, None
            if (instance, end) not in view.pin_net:
                self.errors.append(f"{instance} {end} is not connected")
                return flops, inversions, None
            net = view.pin_net[(instance, end)]
            place = f"{instance} {end}"

    def all_scan_flops(self, module_name, prefix=""):
        for name, (master, _) in self.modules[module_name].instances.items():
            if SCAN_FLOP.match(master):
                yield prefix + name
            elif master in self.modules:
                yield from self.all_scan_flops(master, prefix + name + ".")


# CELL MODELS
def write_cell_models(masters, modules, out):
    kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    flavours = sorted({match.group(1) for master in masters
                       if (match := re.search(r"_ASAP7_75t_(SL|L|R)$", master))})
    libraries = []
    for flavour in flavours:
        for group in LIBERTY_GROUPS:
            found = sorted((kit / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_SS_nldm_*.lib*"))
            found = [path for path in found if "FAKE" not in path.name]
            if not found:
                fail([f"no {group} {FLAVOURS[flavour]} SS Liberty file in {kit / 'lib' / 'NLDM'}"])
            libraries.append(found[-1])
    commands = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    cells = out / "cells.v"
    if not run(["yosys", "-q", "-p", f"{commands}write_verilog -noattr {cells}"], out / "cells.log",
               dict(os.environ, TMPDIR="/tmp")):
        fail([f"Yosys could not read the kit's Liberty files, see {out / 'cells.log'}"])
    text = cells.read_text()
    defined = set(re.findall(r"^module (\S+?)\s*\(", text, flags=re.M))

    # Liberty leaves the clock gates out, and physical cells have no function.
    extra = []
    for master in sorted(masters - defined - set(modules)):
        if CLOCK_GATE.match(master):
            extra.append(CLOCK_GATE_MODEL.format(name=master))
        elif PHYSICAL.match(master):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            model = kit / "verilog" / f"{master}.v"
            if not model.is_file():
                fail([f"no model for {master}"])
            # Icarus cannot parse the edge-sensitive path in the SRAM's
            # specify block, and its X warnings flood the log in shift mode.
            body = re.sub(r"\n\s*specify.*?endspecify", "\n", model.read_text(), flags=re.S)
            extra.append(re.sub(r"\n\s*\$display\([^;]*\);", "\n", body))
    cells.write_text(text + "\n" + "\n".join(extra))

    directions = collections.defaultdict(dict)
    for name, body in re.findall(r"^module (\S+?)\s*\((.*?)^endmodule", cells.read_text(), flags=re.M | re.S):
        for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);",
                                           body, flags=re.M):
            for pin in names.split(","):
                directions[name][pin.strip()] = direction
    return cells, directions


# BENCH
def write_bench(top, chains, out):
    inputs = [(name, width) for name, (direction, width) in top.ports.items() if direction == "input"]
    outputs = [(name, width) for name, (direction, width) in top.ports.items() if direction == "output"]
    clocks = [name for name, width in inputs if re.fullmatch(r"p?clk", name)]
    longest = max(chain["length"] for chain in chains)
    cycles = longest + EXTRA_BITS
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, width in inputs + outputs:
        kind = "logic" if (name, width) in inputs else "wire"
        vector = f" [{width - 1}:0]" if width > 1 else ""
        start = " = '0" if kind == "logic" else ""
        lines.append(f"  {kind}{vector} {name}{start};")
    lines.append("")
    lines.append(f"  {top.name} dut (" + ", ".join(f".{name}({name})" for name, _ in inputs + outputs) + ");")
    lines.append("")
    lines.append("  // CLOCKS")
    for clock in clocks:
        lines.append(f"  always #{SHIFT_PERIOD_NS / 2} {clock} = ~{clock};")
    lines += ["", "  // SHIFT", f"  localparam int CHAINS = {len(chains)};", f"  localparam int CYCLES = {cycles};"]
    lines += ["  int in_bit [CHAINS];", "  int out_bit [CHAINS];", "  int length [CHAINS];",
              "  logic parity [CHAINS];"]
    lines += [
        "  logic pattern [CHAINS][CYCLES];",
        "  int errors = 0;",
        "  int judged = 0;",
        "  logic observed;",
        "  logic [31:0] state;",
        "",
        "  initial begin",
        "    scan_en = 1'b1;",
        *[f"    in_bit[{index}] = {chain['in_bit']}; out_bit[{index}] = {chain['out_bit']}; "
          f"length[{index}] = {chain['length']}; parity[{index}] = {chain['parity']};"
          for index, chain in enumerate(chains)],
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state = 32'h1d872b41 ^ (chain * 32'h9e3779b9);",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "        state ^= state << 13;",
        "        state ^= state >> 17;",
        "        state ^= state << 5;",
        "        pattern[chain][cycle] = state[0];",
        "      end",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        observed = scan_out[out_bit[chain]];",
        "        if (cycle == length[chain] - 1 && observed !== 1'bx) begin",
        "          errors++;",
        "          $display(\"scan_shift: chain %0d shows %b at scan_out[%0d] after %0d edges, before the first bit can arrive\",",
        "                   chain, observed, out_bit[chain], cycle);",
        "        end",
        "        if (cycle >= length[chain]) begin",
        "          judged++;",
        "          if (observed !== (pattern[chain][cycle - length[chain]] ^ parity[chain])) begin",
        "            errors++;",
        "            if (errors < 20) begin",
        "              $display(\"scan_shift: chain %0d bit %0d arrived as %b at scan_out[%0d], expected %b\",",
        "                       chain, cycle - length[chain], observed, out_bit[chain],",
        "                       pattern[chain][cycle - length[chain]] ^ parity[chain]);",
        "            end",
        "          end",
        "        end",
        "        scan_in[in_bit[chain]] = pattern[chain][cycle];",
        "      end",
        f"      #{SHIFT_PERIOD_NS};",
        "    end",
        "    if (errors == 0) begin",
        "      $display(\"scan_shift: PASS, %0d bits compared over %0d chains\", judged, CHAINS);",
        "      $finish;",
        "    end",
        "    $display(\"scan_shift: FAIL, %0d mismatches\", errors);",
        "    $fatal(1);",
        "  end",
        "",
        "endmodule",
    ]
    bench = out / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inputs", nargs="+",
                        help="databases (.odb) or netlists (.v), the top level's first, then each block's")
    parser.add_argument("--name", help="run directory under build/checks/scan")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            fail([f"{tool} is not installed"])
    if "FLOW_HOME" not in os.environ:
        fail(["FLOW_HOME is not set"])
    first = pathlib.Path(args.inputs[0])
    name = args.name or (first.parent.name if first.suffix == ".odb" else first.stem)
    out = OUT_DIR / name
    out.mkdir(parents=True, exist_ok=True)

    # NETLISTS
    netlists = []
    for index, item in enumerate(args.inputs):
        path = pathlib.Path(item)
        if not path.is_file():
            fail([f"{path} is missing"])
        if path.suffix == ".odb":
            if shutil.which("openroad") is None:
                fail(["openroad is not installed"])
            script = out / "write_netlist.tcl"
            script.write_text(WRITE_NETLIST)
            netlist = out / f"netlist{index}.v"
            netlist.unlink(missing_ok=True)
            environment = dict(os.environ, SCAN_DB=str(path), SCAN_NETLIST=str(netlist))
            if not run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                       out / f"netlist{index}.log", environment) or not netlist.is_file():
                fail([f"OpenROAD could not write the netlist of {path}, see {out / f'netlist{index}.log'}"])
            path = netlist
        netlists.append(path)
    modules = {}
    for netlist in netlists:
        read_netlist(netlist, modules)
    used = {master for module in modules.values() for master, _ in module.instances.values()}
    tops = [module for module in modules if module not in used]
    if len(tops) != 1:
        fail([f"the netlists have {len(tops)} top modules: {', '.join(tops)}"])
    top = modules[tops[0]]
    missing = {master for master in used if not re.search(r"_ASAP7_75t_", master) and master not in modules
               and not master.startswith("fakeram")}
    if missing:
        fail([f"no netlist for {', '.join(sorted(missing))}"])

    cells, directions = write_cell_models(used, modules, out)

    # CHAINS
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        fail([f"{top.name} has no scan_in or scan_out port"])
    tracer = Tracer(modules, directions)
    chains = []
    for in_index, bit in enumerate(reversed(port_bits(top, "scan_in"))):
        flops, inversions, end = tracer.segment(top.name, bit, "")
        if end is None:
            continue
        if not flops:
            tracer.errors.append(f"{bit} reaches {end} through no scan flop")
            continue
        out_index = int(end.split("[")[1].rstrip("]")) if "[" in end else 0
        chains.append({"start": bit, "end": end, "flops": flops, "length": len(flops),
                       "in_bit": in_index, "out_bit": out_index, "parity": inversions % 2})
        if SYNC_FIRST_STAGE.search(flops[-1]):
            tracer.errors.append(f"chain {bit} ends on the synchronizer first stage {flops[-1]}")
    ends = collections.Counter(chain["end"] for chain in chains)
    tracer.errors += [f"{end} ends {number} chains" for end, number in ends.items() if number > 1]

    on_chain = collections.Counter(flop for chain in chains for flop in chain["flops"])
    everything = list(tracer.all_scan_flops(top.name))
    orphans = [flop for flop in everything if flop not in on_chain]
    if orphans:
        tracer.errors.append(f"{len(orphans)} of {len(everything)} scan flops are on no chain, "
                             f"for example {', '.join(orphans[:3])}")
    doubles = [flop for flop, number in on_chain.items() if number > 1]
    if doubles:
        tracer.errors.append(f"{len(doubles)} scan flops are on more than one chain")

    print(f"{'chain':<14} {'ends at':<14} {'flops':>6} {'inverting':>9}")
    for chain in chains:
        print(f"{chain['start']:<14} {chain['end']:<14} {chain['length']:>6} {'yes' if chain['parity'] else 'no':>9}")
    print(f"{len(everything)} scan flops, {len(on_chain)} on chains")
    (out / "chains.txt").write_text("".join(f"{chain['start']} {chain['end']} {flop}\n"
                                            for chain in chains for flop in chain["flops"]))
    if tracer.errors:
        fail(tracer.errors)

    # SIMULATION
    bench = write_bench(top, chains, out)
    if not run(["iverilog", "-g2012", "-o", str(out / "sim.vvp"), "-s", "scan_shift_tb", str(bench),
                *map(str, netlists), str(cells)], out / "compile.log"):
        errors = [line for line in (out / "compile.log").read_text().splitlines() if "error" in line]
        fail(errors[:3] + [f"Icarus did not compile the netlist ({len(errors)} errors), see {out / 'compile.log'}"])
    passed = run(["vvp", "-n", str(out / "sim.vvp")], out / "sim.log")
    log = (out / "sim.log").read_text()
    for line in log.splitlines():
        if line.startswith("scan_shift"):
            print(line)
    if not passed or "scan_shift: PASS" not in log:
        fail([f"the shift simulation failed, see {out / 'sim.log'}"])


if __name__ == "__main__":
    main()
