#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import LibertyError, module, physical, read_cells  # noqa: E402
from verilog_netlist import NetlistError, Netlist  # noqa: E402

PERIOD_NS = 10
CLOCKS = ("clk_core", "clk_cfg")
HELD_HIGH = ("scan_en", "scan_mode", "rst_core_n", "rst_cfg_n")


class CheckError(Exception):
    pass


# CELLS
def cell_library(netlist, libs, macros):
    masters = sorted({instance.master for instance in netlist.instances} - set(macros))
    cells = read_cells(libs, set(masters))
    connected = {instance.master for instance in netlist.instances if any(instance.pins.values())}
    texts = []
    for master in masters:
        if master in cells:
            texts.append(module(cells[master]))
        elif master in connected:
            raise CheckError(f"no Liberty cell or model for {master}")
        else:
            texts.append(physical(master))
    return cells, "".join(texts)


# CHAINS
def trace_chains(netlist, cells):
    loads = defaultdict(list)
    outputs = {}
    for instance in netlist.instances:
        cell = cells.get(instance.master)
        if cell is None:
            continue
        for pin, nets in instance.pins.items():
            if len(nets) != 1:
                continue
            if cell.pins.get(pin) == "input":
                loads[nets[0]].append((instance, pin))
            elif cell.pins.get(pin) == "output":
                outputs[instance.name, pin] = nets[0]
    aliases = defaultdict(list)
    for left, right in netlist.assigns:
        aliases[right].append(left)

    scan_flops = {instance.name for instance in netlist.instances
                  if instance.master in cells and {"SI", "SE"} <= set(cells[instance.master].pins)}

    def output_of(instance):
        pins = cells[instance.master].outputs()
        if len(pins) != 1 or (instance.name, pins[0]) not in outputs:
            raise CheckError(f"{instance.name} has no single connected output")
        return pins[0], outputs[instance.name, pins[0]]

    def sinks(net):
        """Scan inputs and scan_out bits reached from a net through buffers, inverters and assigns."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append((net, inversions))
            for alias in aliases[net]:
                frontier.append((alias, inversions))
            for instance, pin in loads[net]:
                kind = cells[instance.master].kind()
                if kind:
                    frontier.append((output_of(instance)[1], inversions + (kind == "inverter")))
                elif pin == "SI" and instance.name in scan_flops:
                    found.append((instance, inversions))
        return found

    chains = []
    visited = set()
    inputs = netlist.ports.get("scan_in")
    if inputs is None or inputs[0] != "input":
        raise CheckError("no scan_in input port")
    for index in range(min(inputs[1], inputs[2]), max(inputs[1], inputs[2]) + 1):
        start = f"scan_in[{index}]"
        net, flops, inversions = start, [], 0
        while True:
            found = sinks(net)
            if len(found) != 1:
                after = flops[-1].name if flops else start
                raise CheckError(f"chain {start}: {len(found)} scan sinks after {after}")
            sink, path_inversions = found[0]
            inversions += path_inversions
            if isinstance(sink, str):
                end = sink
                break
            if sink.name in visited:
                raise CheckError(f"chain {start}: {sink.name} is reached twice")
            visited.add(sink.name)
            flops.append(sink)
            pin, net = output_of(sink)
            if pin not in ("QN", "Q"):
                raise CheckError(f"scan flop {sink.name} has output {pin}")
            inversions += pin == "QN"
        if end != f"scan_out[{index}]":
            raise CheckError(f"chain {start} ends at {end}")
        if not flops:
            raise CheckError(f"chain {start} holds no flop")
        clocks = set()
        for flop in flops:
            if len(flop.pins.get("CLK", [])) != 1:
                raise CheckError(f"scan flop {flop.name} has no clock net")
            clocks.add(flop.pins["CLK"][0])
        chains.append({"index": index, "length": len(flops), "parity": inversions % 2, "clocks": clocks,
                       "inverters": inversions - sum(1 for flop in flops if output_of(flop)[0] == "QN")})
    outside = scan_flops - visited
    if outside:
        raise CheckError(f"{len(outside)} scan flops are on no chain, first {sorted(outside)[0]}")
    return chains


# TESTBENCH
def testbench(netlist, chains, seed):
    longest = max(chain["length"] for chain in chains)
    pattern_bits = longest + 32
    cycles = longest - 1 + pattern_bits
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock;", "  integer cycle;"]
    connections = []
    for name in netlist.order:
        direction, msb, lsb = netlist.ports[name]
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        width = abs(msb - lsb) + 1 if msb is not None else 1
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
            connections.append(f".{name}({name})")
        elif name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name in HELD_HIGH:
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            lines.append(f"  reg {vector}scan_in;")
            connections.append(".scan_in(scan_in)")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            raise CheckError(f"port {name} is {direction}")
    for chain in chains:
        bits = [generator.randint(0, 1) for _ in range(cycles)]
        bits[:2] = [0, 1]
        literal = "".join(str(bit) for bit in reversed(bits))
        index = chain["index"]
        lines += [f"  reg [{cycles - 1}:0] pattern_{index} = {cycles}'b{literal};",
                  f"  integer checked_{index} = 0, wrong_{index} = 0, early_{index} = 0;"]
    lines.append("  integer clock_faults = 0;")
    lines.append("  erft_aut dut (" + ", ".join(connections) + ");")

    # Every scan flop's clock pin must follow the ports, so a gate that stays shut or a clock
    # left unknown fails even where an edge from X would still move the data.
    clock_nets = sorted(set().union(*(chain["clocks"] for chain in chains)))

    def clock_checks(level):
        checks = []
        for net in clock_nets:
            reference = f"dut.{net} " if net.startswith("\\") else f"dut.{net}"
            checks += [f"      if ({reference} !== 1'b{level}) begin",
                       f"        if (clock_faults < 5) $display(\"scan_shift: clock {net.removeprefix(chr(92))} "
                       f"not {'high' if level else 'low'} in cycle %0d\", cycle);",
                       "        clock_faults = clock_faults + 1;",
                       "      end"]
        return checks

    lines += ["  initial begin", "    clock = 1'b0;", f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    lines.append("      #2;")
    lines += clock_checks(0)
    lines += [f"      scan_in[{chain['index']}] = pattern_{chain['index']}[cycle];" for chain in chains]
    lines += [f"      #{PERIOD_NS // 2 - 2} clock = 1'b1;", "      #2;"]

    # After the edge of cycle n the last flop of a chain of length L holds bit n - L + 1,
    # and before cycle L - 1 it still holds the unknown start.
    for chain in chains:
        index, length, parity = chain["index"], chain["length"], chain["parity"]
        lines += [f"      if (cycle < {length - 1}) begin",
                  f"        if (scan_out[{index}] !== 1'bx) early_{index} = early_{index} + 1;",
                  "      end else begin",
                  f"        checked_{index} = checked_{index} + 1;",
                  f"        if (scan_out[{index}] !== (pattern_{index}[cycle - {length - 1}] ^ 1'b{parity})) begin",
                  f"          if (wrong_{index} < 5) $display(\"scan_shift: mismatch chain {index} cycle %0d scan_out %b\", cycle, scan_out[{index}]);",
                  f"          wrong_{index} = wrong_{index} + 1;",
                  "        end",
                  "      end"]
    lines += clock_checks(1)
    lines += [f"      #{PERIOD_NS // 2 - 2} clock = 1'b0;", "    end"]
    for chain in chains:
        index = chain["index"]
        lines.append(f"    $display(\"scan_shift: chain {index} length {chain['length']} parity {chain['parity']} "
                     f"checked %0d wrong %0d early %0d\", checked_{index}, wrong_{index}, early_{index});")
    lines.append(f"    $display(\"scan_shift: {len(clock_nets)} clock nets, %0d faults\", clock_faults);")
    lines += ["    $display(\"scan_shift: done\");", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines), cycles


# RESULT
def judge(log_text, chains, cycles):
    summary = {}
    clock_line = None
    done = False
    failures = []
    for line in log_text.splitlines():
        match = re.fullmatch(r"scan_shift: chain (\d+) length (\d+) parity (\d) checked (\d+) wrong (\d+) early (\d+)", line)
        if match:
            summary[int(match[1])] = [int(value) for value in match.groups()[1:]]
        elif re.fullmatch(r"scan_shift: \d+ clock nets, \d+ faults", line):
            clock_line = line.removeprefix("scan_shift: ")
        elif line == "scan_shift: done":
            done = True
        elif line.startswith(("scan_shift: mismatch", "scan_shift: clock ")):
            failures.append(line.removeprefix("scan_shift: "))
        elif re.fullmatch(r".*: \$finish called at \d+ \(\d+\w+\)", line):
            pass
        elif line.strip():
            failures.append(f"unparsed simulator line: {line}")
    if not done or clock_line is None:
        failures.append("the simulation did not finish")
        return failures
    clock_verdict = "pass" if clock_line.endswith(" 0 faults") else "FAIL"
    print(f"{clock_verdict}: scan flop clocks on {clock_line}")
    if clock_verdict != "pass":
        failures.append("scan flop clocks")
    for chain in chains:
        index = chain["index"]
        if index not in summary:
            failures.append(f"no result for chain {index}")
            continue
        length, parity, checked, wrong, early = summary[index]
        wanted = cycles - chain["length"] + 1
        verdict = "pass" if wrong == 0 and early == 0 and checked == wanted else "FAIL"
        print(f"{verdict}: chain scan_in[{index}] -> scan_out[{index}], {length} flops, "
              f"{'inverting' if parity else 'non-inverting'}, {checked} bits checked, {wrong} wrong, "
              f"{early} known before the chain filled")
        if verdict != "pass":
            failures.append(f"chain {index}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="NAME=MODEL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        macros = dict(entry.split("=", 1) for entry in arguments.macro)
        for name, model in macros.items():
            if not Path(model).is_file():
                raise CheckError(f"no model {model} for {name}")
        netlist = Netlist(arguments.netlist)
        cells, models = cell_library(netlist, arguments.lib, macros)
        chains = trace_chains(netlist, cells)
        bench, cycles = testbench(netlist, chains, arguments.seed)
        (out / "cells.v").write_text(f"// Generated by releases/1.1/signoff/scripts/scan_shift.py from the kit's Liberty.\n{models}")
        (out / "scan_shift_tb.v").write_text(f"// Generated by releases/1.1/signoff/scripts/scan_shift.py.\n{bench}")
        print(f"{len(chains)} chains traced from scan_in, {sum(chain['length'] for chain in chains)} flops, "
              f"{sum(chain['inverters'] for chain in chains)} inverters between them, {cycles} shift cycles")

        sources = [str(out / "scan_shift_tb.v"), str(out / "cells.v"), arguments.netlist, *macros.values()]
        compile_command = ["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb", *sources]
        (out / "compile.cmd").write_text(" ".join(compile_command) + "\n")
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=arguments.timeout)
        (out / "compile.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f"iverilog failed, see {out / 'compile.log'}:\n{(result.stdout + result.stderr)[-2000:]}")
        run = subprocess.run(["vvp", "-n", str(out / "scan_shift.vvp")], capture_output=True, text=True,
                             timeout=arguments.timeout)
        log_text = run.stdout + run.stderr
        (out / "simulation.log").write_text(log_text)
        if run.returncode != 0:
            raise CheckError(f"vvp exited with {run.returncode}, see {out / 'simulation.log'}")
        failures = judge(log_text, chains, cycles)
    except (CheckError, LibertyError, NetlistError, OSError, ValueError) as error:
        print(f"scan_shift: FAIL: {error}")
        sys.exit(1)
    except subprocess.TimeoutExpired as error:
        print(f"scan_shift: FAIL: {error.cmd[0]} timed out after {arguments.timeout} s")
        sys.exit(1)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"scan_shift: FAIL ({len(failures)})")
        sys.exit(1)
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
