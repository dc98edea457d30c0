#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]+)\s*\)")
CONCATENATION = re.compile(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)")


def read_modules(path):
    text = open(path).read()
    modules = {}
    for body in re.findall(r"^module .*?^endmodule", text, re.S | re.M):
        name = body.split()[1]
        modules[name] = parse_module(body)
    return modules


def parse_module(body):
    ports = []
    instances = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            width = 1
            match = re.match(r"\[(\d+):(\d+)\]", words[1])
            if match:
                width = abs(int(match.group(1)) - int(match.group(2))) + 1
            ports.append((words[0], words[-1], width))
            continue
        if words[0] in ("module", "wire", "endmodule", "assign") or "(" not in statement:
            continue
        master = words[0]
        name = words[1]
        pins = {pin: net.strip() for pin, net in PIN.findall(statement)}
        for pin, items in CONCATENATION.findall(statement):
            nets = [item.strip() for item in items.split(",")]
            for index, net in enumerate(reversed(nets)):
                pins[f"{pin}[{index}]"] = net
        instances[name] = (master, pins)
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN") and not pin.startswith("scan_out["):
                loads.setdefault(net, []).append((name, pin))
    return {"ports": ports, "instances": instances, "loads": loads}


def next_links(module, net, others=None):
    """Return the chain ends reached from a net through buffers and inverters.

    Other pins on the way, which a chain link does not need, are added to others.
    """
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.match(r"scan_out\[\d+\]$", current):
            found.append(("port", current, inversions))
        for name, pin in module["loads"].get(current, []):
            master, pins = module["instances"][name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif BUFFER.match(master) and pin == "A":
                pending.append((pins["Y"], inversions))
            elif INVERTER.match(master) and pin == "A":
                pending.append((pins["Y"], inversions + 1))
            elif pin.startswith("scan_in["):
                found.append(("block", (name, pin), inversions))
            elif others is not None:
                others.append(f"{name}/{pin}")
    return found


def trace(modules, top, block_chains):
    module = modules[top]
    chains = {}
    for bit in range(port_width(module, "scan_in")):
        length = 0
        inversions = 0
        net = f"scan_in[{bit}]"
        end = None
        # The scan input itself may reach scan-data pins alone, since the functional
        # constraints take no setup from it.
        strays = []
        first = True
        while True:
            links = next_links(module, net, strays if first else None)
            first = False
            if len(links) != 1:
                end = f"{len(links)} links after {length} flops at net {net}"
                break
            kind, item, extra = links[0]
            inversions += extra
            if kind == "port":
                end = item
                break
            if kind == "flop":
                length += 1
                inversions += 1
                net = module["instances"][item][1]["QN"]
                continue
            name, pin = item
            master, pins = module["instances"][name]
            index = int(pin[pin.index("[") + 1:-1])
            inner = block_chains[master][index]
            if not inner["end"].startswith("scan_out["):
                end = f"broken inside {name}"
                break
            length += inner["length"]
            inversions += inner["inversions"]
            net = pins[inner["end"]]
        chains[bit] = {"length": length, "inversions": inversions, "end": end, "strays": strays}
    return chains


def port_width(module, name):
    for direction, port, width in module["ports"]:
        if port == name:
            return width
    return 0


def write_bench(path, module, chains, cycles):
    count = len(chains)
    lengths = ", ".join(str(chains[bit]["length"]) for bit in range(count))
    outputs = ", ".join(str(0 if not chains[bit]["end"].startswith("scan_out[") else
                            int(chains[bit]["end"][9:-1])) for bit in range(count))
    inverts = "".join(str(chains[bit]["inversions"] % 2) for bit in reversed(range(count)))
    clocks = [port for direction, port, width in module["ports"] if port in ("clk", "hclk")]
    lines = [
        "// Scan shift bench",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_bench;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam int OUTPUT [CHAINS] = '{{{outputs}}};",
        f"  localparam logic [CHAINS-1:0] INVERT = {count}'b{inverts};",
        "",
        "  logic clock = 0;",
        "  logic [CHAINS-1:0] scan_in = 0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] history [CYCLES];",
        "  int errors [CHAINS];",
        "  int checked [CHAINS];",
        "",
        "  always #5 clock = ~clock;",
        "",
    ]
    connections = []
    for direction, port, width in module["ports"]:
        if port in clocks:
            value = "clock"
        elif port in ("scan_en", "test_mode", "rst_n", "hresetn"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(f"  {module['name']} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += [
        "",
        "  // Shift a pseudo-random pattern into every chain",
        "  initial begin",
        "    logic [31:0] state;",
        "    state = 32'h1d872b41;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      errors[chain] = 0;",
        "      checked[chain] = 0;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          checked[chain]++;",
        "          if (scan_out[OUTPUT[chain]] !== (history[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin",
        "            if (errors[chain] < 3)",
        "              $display(\"chain %0d: cycle %0d scan_out %b, expected %b\", chain, cycle,",
        "                       scan_out[OUTPUT[chain]], history[cycle - LENGTH[chain]][chain] ^ INVERT[chain]);",
        "            errors[chain]++;",
        "          end",
        "        end",
        "      end",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};",
        "        scan_in[chain] = state[0];",
        "      end",
        "      history[cycle] = scan_in;",
        "      if (cycle % 500 == 0)",
        "        $display(\"shift cycle %0d of %0d\", cycle, CYCLES);",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"chain %0d length %0d: %0d bits checked, %0d wrong\", chain, LENGTH[chain],",
        "               checked[chain], errors[chain]);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--simulator", default=os.environ.get("SIM_COMMAND", ""))
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()

    # Trace the chains, blocks first
    started = time.time()
    print(f"Tracing scan chains in {' '.join(args.netlist)}", flush=True)
    modules = {}
    for path in args.netlist:
        modules.update(read_modules(path))
    if args.top not in modules:
        print(f"FAIL: module {args.top} not in the netlist")
        print("0 passed, 1 failed")
        return 1
    for name, module in modules.items():
        module["name"] = name
    block_chains = {}
    for name, module in modules.items():
        if name != args.top and port_width(module, "scan_in"):
            block_chains[name] = trace(modules, name, block_chains)
    chains = trace(modules, args.top, block_chains)
    passed = 0
    failed = 0
    for bit, chain in chains.items():
        print(f"chain {bit}: {chain['length']} flops, {chain['inversions']} inversions, ends at {chain['end']}")
    strays = {}
    for module_name, module_chains in list(block_chains.items()) + [(args.top, chains)]:
        for bit, chain in module_chains.items():
            if chain["strays"]:
                strays[f"{module_name} scan_in[{bit}]"] = chain["strays"]
    if strays:
        for port, pins in sorted(strays.items()):
            print(f"FAIL scan input {port} reaches {len(pins)} pins other than SI: {', '.join(pins[:5])}")
        failed += 1
    else:
        print(f"PASS scan inputs: every scan_in bit of {len(block_chains) + 1} modules reaches SI pins alone")
        passed += 1
    broken = [bit for bit, chain in chains.items() if not chain["end"].startswith("scan_out[")]
    mismatched = [bit for bit, chain in chains.items() if chain["end"] != f"scan_out[{bit}]"]
    if broken or mismatched or not chains:
        print(f"FAIL trace: chains {sorted(set(broken + mismatched))} do not reach their own scan_out")
        failed += 1
    else:
        print(f"PASS trace: {len(chains)} chains, {min(c['length'] for c in chains.values())} to "
              f"{max(c['length'] for c in chains.values())} flops ({time.time() - started:.0f} s)")
        passed += 1
    if args.trace_only:
        print(f"{passed} passed, {failed} failed")
        return 0 if failed == 0 else 1

    # Shift through every chain in the simulator
    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "scan_bench.sv")
    cycles = 2 * max([chain["length"] for chain in chains.values()] + [0]) + 16
    write_bench(bench, modules[args.top], chains, cycles)
    command = shlex.split(args.simulator) + ["--top-module", "scan_bench", "--timescale", "1ns/1ps",
                                             bench] + args.netlist + args.models
    print(f"Shifting {cycles} cycles at 10 ns", flush=True)
    log_path = os.path.join(args.work, "scan_sim.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("shift cycle", "chain ")) or "rror" in line:
                print("  " + line.rstrip(), flush=True)
        status = process.wait()
    results = {}
    for line in open(log_path):
        match = re.match(r"chain (\d+) length \d+: (\d+) bits checked, (\d+) wrong", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    for bit in chains:
        checked, wrong = results.get(bit, (0, -1))
        if status == 0 and checked > 0 and wrong == 0:
            passed += 1
            print(f"PASS chain {bit}: {chains[bit]['length']} flops, {checked} bits out as shifted in")
        else:
            failed += 1
            print(f"FAIL chain {bit}: {checked} bits checked, {wrong} wrong, simulator exit {status}")
    print(f"Shift took {time.time() - started:.0f} s, log {log_path}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
