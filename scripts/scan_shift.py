#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import fnmatch
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

MAX_LENGTH = 1200
OFF_CHAIN = "*u_stage1"
EXTRA_CYCLES = 64
TIME_LIMIT = 3600

# Planned chains of each level: scan_in bit, clock, and where its flops live
# ("" for the level's own logic)
PLANS = {
    "dep_slice": {bit: ("clk", "") for bit in range(4)},
    "dep_core": {
        **{bit: ("clk", f"u_slice{bit // 4}") for bit in range(16)},
        16: ("clk", ""), 17: ("clk", ""), 18: ("clk", ""), 19: ("reg_clk", ""),
    },
}

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
OTHER_FLOP = re.compile(r"^(DFF|SDFL|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
VT_FLAVOURS = ("RVT", "LVT", "SLVT")
MACRO_LIBS = ("fakeram_256x128.lib", "fakeram7_64x256.lib")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


def run(command, log_path, timeout, what):
    started = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} timed out after {timeout} s, see {log_path}")
    except OSError as error:
        raise CheckError(f"cannot start {command[0]}: {error.strerror}")
    if result.returncode != 0:
        with open(log_path, errors="replace") as log:
            tail = [line.rstrip() for line in log.readlines()[-12:]]
        for line in tail:
            print(f"  {line}")
        raise CheckError(f"{what} failed (exit {result.returncode}), see {log_path}")
    return time.time() - started


# Kit files

def kit_libraries(lib_dir):
    libraries = []
    for flavour in VT_FLAVOURS:
        found = sorted(path for path in glob.glob(f"{lib_dir}/asap7sc7p5t_*_{flavour}_TT_nldm_2*")
                       if not path.endswith("FAKE.lib"))
        if not found:
            raise CheckError(f"no {flavour} TT Liberty in {lib_dir}")
        libraries += found
    macros = [f"{lib_dir}/{name}" for name in MACRO_LIBS]
    for path in macros:
        if not os.path.isfile(path):
            raise CheckError(f"missing SRAM Liberty {path}")
    return libraries, macros


# Filler, decap and tap cells have no Liberty view. Give each an empty module,
# which is all a netlist may instantiate them with.
def physical_cells(lef_dir):
    names = []
    lefs = sorted(glob.glob(f"{lef_dir}/asap7sc7p5t_28_*_1x_*.lef"))
    if not lefs:
        raise CheckError(f"no cell LEF in {lef_dir}")
    for path in lefs:
        macro = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:2] == ["CLASS", "CORE"] and len(words) >= 3 \
                        and words[2].rstrip(";") in ("SPACER", "WELLTAP", "ANTENNACELL"):
                    names.append(macro)
                    macro = None
    if not names:
        raise CheckError(f"no filler or tap cells found in {lef_dir}")
    return sorted(set(names))


# Models and netlist through yosys

def prepare(work, netlists, top, libraries, macros, stubs):
    stub_path = f"{work}/physical_cells.v"
    with open(stub_path, "w") as handle:
        for name in stubs:
            handle.write(f"module {name} (); endmodule\n")

    # Trace view: every cell a black box with pin directions, then flattened
    trace_script = f"{work}/trace.ys"
    with open(trace_script, "w") as handle:
        for path in libraries + list(macros):
            handle.write(f"read_liberty -lib {path}\n")
        handle.write(f"read_verilog {stub_path}\n")
        for path in netlists:
            handle.write(f"read_verilog {path}\n")
        handle.write(f"hierarchy -check -top {top}\n")
        handle.write("flatten\n")
        handle.write(f"write_json {work}/netlist.json\n")

    # Simulation models: logic from the Liberty functions, SRAMs as empty
    # shells whose outputs float, since shift never reads them
    model_script = f"{work}/models.ys"
    with open(model_script, "w") as handle:
        for path in libraries:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        for path in macros:
            handle.write(f"read_liberty -lib {path}\n")
        handle.write(f"write_verilog -noattr {work}/cells.v\n")
        handle.write(f"write_verilog -noattr -blackboxes {work}/macros.v\n")

    say("reading the netlists and the Liberty models in yosys")
    jobs = []
    for script, log in ((trace_script, f"{work}/trace.log"), (model_script, f"{work}/models.log")):
        jobs.append((subprocess.Popen(["yosys", "-q", "-l", log, script],
                                      stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT), script, log))
    for process, script, log in jobs:
        try:
            status = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"yosys timed out on {script}")
        if status != 0:
            with open(log, errors="replace") as handle:
                errors = [line.rstrip() for line in handle if "ERROR" in line]
            for line in errors[:5]:
                print(f"  {line}")
            raise CheckError(f"yosys failed on {script} (exit {status}), see {log}")

    with open(f"{work}/models.log", errors="replace") as handle:
        ignored = sorted(set(re.findall(r"Ignoring cell (\S+) with missing function", handle.read())))
    unexpected = [name for name in ignored if not CLOCK_GATE.match(name)]
    if unexpected:
        raise CheckError(f"yosys made no model of {', '.join(unexpected[:5])}")
    say(f"cell models written, {len(ignored)} clock gates modelled in scripts/scan_cells.v")
    return stub_path


# Connectivity of the flattened netlist

class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design.get("modules", {}):
            raise CheckError(f"yosys wrote no module {top}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.drivers = {}
        self.loads = {}
        self.port_bit = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bit[label] = bit
                if port["direction"] == "input":
                    self.drivers.setdefault(bit, []).append(("port", label))
                elif port["direction"] == "output":
                    self.loads.setdefault(bit, []).append(("port", label))
                else:
                    raise CheckError(f"port {name} is {port['direction']}")
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise CheckError(f"no direction for pin {pin} of {cell['type']} ({name})")
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.drivers.setdefault(bit, []).append((name, pin))
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def pin(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if not bits or len(bits) != 1 or isinstance(bits[0], str):
            return None
        return bits[0]

    def kind(self, cell):
        cell_type = self.cells[cell]["type"]
        for kind, pattern in (("scan", SCAN_FLOP), ("buffer", BUFFER), ("inverter", INVERTER),
                              ("gate", CLOCK_GATE), ("flop", OTHER_FLOP)):
            if pattern.match(cell_type):
                return kind
        return "other"


# Return the port a clock pin comes from, through buffers, inverters and
# clock gates, or a note of where the trace stopped.
def clock_source(netlist, bit, cache):
    path = []
    while bit not in cache:
        path.append(bit)
        drivers = netlist.drivers.get(bit, [])
        if len(drivers) != 1:
            result = f"(a net with {len(drivers)} drivers)"
            break
        cell, pin = drivers[0]
        if cell == "port":
            result = pin
            break
        kind = netlist.kind(cell)
        if kind in ("buffer", "inverter"):
            bit = netlist.pin(cell, "A")
        elif kind == "gate":
            bit = netlist.pin(cell, "CLK")
        else:
            result = f"(a {netlist.cells[cell]['type']} output)"
            break
        if bit is None or len(path) > 256:
            result = "(an unconnected buffer)"
            break
    else:
        result = cache[bit]
    for step in path:
        cache[step] = result
    return result


# From a net, find the scan inputs and scan_out ports it reaches through
# buffers and inverters, leaving out the flop it starts from.
def chain_steps(netlist, bit, skip):
    found = []
    stack = [(bit, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, pin in netlist.loads.get(current, []):
            if cell == "port":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, inversions))
                continue
            kind = netlist.kind(cell)
            if kind == "scan" and pin == "SI" and cell != skip:
                found.append(("flop", cell, inversions))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = netlist.pin(cell, "Y")
                if output is not None:
                    stack.append((output, inversions + (kind == "inverter")))
    return found


def trace_chain(netlist, scan_in):
    bit = netlist.port_bit.get(scan_in)
    if bit is None:
        return {"error": f"no port {scan_in}", "flops": []}
    flops = []
    inversions = 0
    visited = set()
    current = None
    while True:
        steps = chain_steps(netlist, bit, current)
        if not steps:
            where = current or scan_in
            return {"error": f"{where} reaches no scan input and no scan_out", "flops": flops,
                    "inversions": inversions}
        if len(steps) > 1:
            names = ", ".join(name for _, name, _ in steps[:4])
            where = current or scan_in
            return {"error": f"{where} forks to {names}", "flops": flops, "inversions": inversions}
        kind, name, step_inversions = steps[0]
        inversions += step_inversions
        if kind == "port":
            out_drivers = netlist.drivers.get(netlist.port_bit[name], [])
            if len(out_drivers) != 1:
                return {"error": f"{name} has {len(out_drivers)} drivers", "flops": flops,
                        "inversions": inversions}
            return {"end": name, "flops": flops, "inversions": inversions}
        if name in visited:
            return {"error": f"the chain loops back to {name}", "flops": flops, "inversions": inversions}
        visited.add(name)
        si_drivers = netlist.drivers.get(netlist.pin(name, "SI"), [])
        if len(si_drivers) != 1:
            return {"error": f"SI of {name} has {len(si_drivers)} drivers", "flops": flops,
                    "inversions": inversions}
        flops.append(name)
        inversions += 1
        current = name
        bit = netlist.pin(name, "QN")
        if bit is None:
            return {"error": f"QN of {name} is unconnected", "flops": flops, "inversions": inversions}


def check_chains(netlist, plan, max_length):
    failures = []
    clock_cache = {}
    chains = {}
    say(f"tracing {len(plan)} chains")
    for index in sorted(plan):
        clock, region = plan[index]
        name = f"scan_in[{index}]"
        chain = trace_chain(netlist, name)
        chains[index] = chain
        flops = chain["flops"]
        domains = sorted({clock_source(netlist, netlist.pin(flop, "CLK"), clock_cache) for flop in flops})
        chain["domains"] = domains
        problems = []
        if "error" in chain:
            problems.append(chain["error"])
        elif chain["end"] != f"scan_out[{index}]":
            problems.append(f"ends at {chain['end']}, not scan_out[{index}]")
        if not flops:
            problems.append("holds no flop")
        if len(flops) > max_length:
            problems.append(f"{len(flops)} flops, more than {max_length}")
        if domains and domains != [clock]:
            problems.append(f"clocked by {', '.join(domains)}, planned {clock} alone")
        outside = [flop for flop in flops if (region and not flop.startswith(region + "."))
                   or (not region and re.match(r"u_slice\d\.", flop))]
        if outside:
            planned = region or "the level's own logic"
            problems.append(f"{len(outside)} flops outside {planned}, first {outside[0]}")
        stages = [flop for flop in flops if fnmatch.fnmatchcase(flop, OFF_CHAIN)]
        if flops and fnmatch.fnmatchcase(flops[-1], OFF_CHAIN):
            problems.append(f"ends on synchronizer first stage {flops[-1]}")
        elif stages:
            problems.append(f"holds synchronizer first stage {stages[0]}, which the plan keeps off the chains")
        end = chain.get("end", "no end")
        parity = "inverting" if chain.get("inversions", 0) % 2 else "non-inverting"
        summary = f"{name} -> {end}: {len(flops)} flops on {', '.join(domains) or 'no clock'}, {parity}"
        if problems:
            say(f"FAIL {summary}: {'; '.join(problems)}")
            failures.append(f"{name} {problems[0]}")
        else:
            say(f"pass {summary}")

    # Every scan flop on exactly one chain
    on_chains = {}
    for index, chain in chains.items():
        for flop in chain["flops"]:
            on_chains.setdefault(flop, []).append(index)
    scan_flops = [cell for cell in netlist.cells if netlist.kind(cell) == "scan"]

    # Spare flops for later ECOs drive nothing, so they are left off the chains
    def is_spare(cell):
        output = netlist.pin(cell, "QN")
        return output is None or not netlist.loads.get(output)
    spares = sorted(cell for cell in scan_flops if cell not in on_chains and is_spare(cell))
    if spares:
        say(f"note: {len(spares)} scan flops drive nothing (spares, first {', '.join(spares[:3])}) and are left off the chains")
    missing = sorted(cell for cell in scan_flops if cell not in on_chains and cell not in spares)
    shared = sorted(cell for cell, indices in on_chains.items() if len(indices) > 1)
    if missing:
        say(f"FAIL {len(missing)} of {len(scan_flops)} scan flops are on no chain, first {', '.join(missing[:3])}")
        failures.append(f"{len(missing)} scan flops on no chain")
    else:
        say(f"pass all {len(scan_flops)} scan flops are on a chain")
    if shared:
        say(f"FAIL {len(shared)} flops are on two chains, first {shared[0]}")
        failures.append(f"{len(shared)} flops on two chains")
    others = sorted(cell for cell in netlist.cells if netlist.kind(cell) == "flop")
    if others:
        listed = ", ".join(f"{cell} ({netlist.cells[cell]['type']})" for cell in others[:6])
        say(f"note: {len(others)} flops off the chains: {listed}")
    return chains, failures


# Compare with the flow's own chain list: chain, position, instance, SI net
# and whether the flop holds the complement of the bit that entered
def compare_flow_list(path, chains):
    listed = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "si_net", "inverted"]:
        return [f"{path} lacks the header chain, position, instance, si_net, inverted"]
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in ("0", "1"):
            return [f"unparsed line in {path}: {line!r}"]
        flops = listed.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(flops):
            return [f"chain {fields[0]} of {path} skips to position {fields[1]}"]
        # Database names escape brackets, netlist names as yosys reads them do not
        flops.append(fields[2].replace("\\", ""))
    failures = []
    for index, chain in sorted(chains.items()):
        if index not in listed:
            say(f"note: chain {index} is not in {os.path.basename(path)}")
            continue
        flops = listed[index]
        if flops == chain["flops"]:
            say(f"pass chain {index}: the flow's list gives the same {len(flops)} flops in the same order")
            continue
        if len(flops) != len(chain["flops"]):
            failures.append(f"chain {index}: {len(flops)} flops in the flow's list, {len(chain['flops'])} traced")
        else:
            position = next(number for number, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b)
            failures.append(f"chain {index} differs from the flow's list at position {position}: "
                            f"{flops[position]} listed, {chain['flops'][position]} traced")
    for index in sorted(set(listed) - set(chains)):
        failures.append(f"chain {index} of the flow's list was not traced")
    return failures


# Shift simulation

def write_bench(work, netlist, top, chains, plan):
    width = len(netlist.ports["scan_in"]["bits"])
    if len(netlist.ports.get("scan_out", {}).get("bits", [])) != width:
        raise CheckError("scan_in and scan_out differ in width")
    lengths = {index: len(chain["flops"]) for index, chain in chains.items()}
    cycles = max(lengths.values()) + EXTRA_CYCLES

    # Stimulus: a random stream for each chain, a fixed seed for each bit
    streams = {}
    for index in range(width):
        generator = random.Random(1000 + index)
        streams[index] = [generator.randint(0, 1) for _ in range(cycles)]
    with open(f"{work}/stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(width))) + "\n")

    # Expected: after cycle t (t + 1 edges), chain i shows bit t + 1 - L of its
    # stream, inverted when the chain inverts. Every chain unloads at least
    # 65 bits that passed all of its flops.
    checked = {}
    with open(f"{work}/expected.mem", "w") as handle:
        for cycle in range(cycles):
            word = []
            for index in reversed(range(width)):
                source = cycle + 1 - lengths.get(index, cycles + 1)
                if index in chains and source >= 0:
                    word.append(str(streams[index][source] ^ (chains[index]["inversions"] % 2)))
                    checked[index] = checked.get(index, 0) + 1
                else:
                    word.append("x")
            handle.write("".join(word) + "\n")

    # Every clock the chains were traced to runs, planned or not
    clocks = {clock for clock, _ in plan.values()}
    clocks |= {domain for chain in chains.values() for domain in chain["domains"] if domain in netlist.ports}
    clocks = sorted(clocks)
    connections = []
    for name, port in netlist.ports.items():
        size = len(port["bits"])
        if name == "scan_in":
            value = "scan_in_value"
        elif name == "scan_out":
            value = "scan_out_value"
        elif port["direction"] == "output":
            value = ""
        elif name in clocks:
            value = "clock"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name.endswith("_n"):
            value = f"{{{size}{{1'b1}}}}"
        else:
            value = f"{size}'d0"
        connections.append(f"    .{name}({value})")
    for clock in clocks:
        if clock not in netlist.ports:
            raise CheckError(f"{top} has no clock port {clock}")
    for name in ("scan_en", "test_mode"):
        if name not in netlist.ports:
            raise CheckError(f"{top} has no port {name}")

    bench = f"""module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in_value = {width}'d0;
  wire [{width - 1}:0] scan_out_value;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  reg [{width - 1}:0] expected [0:{cycles - 1}];
  integer cycle;
  integer index;
  integer checked [0:{width - 1}];
  integer errors [0:{width - 1}];

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  initial begin
    $readmemb("{work}/stimulus.mem", stimulus);
    $readmemb("{work}/expected.mem", expected);
    for (index = 0; index < {width}; index = index + 1) begin
      checked[index] = 0;
      errors[index] = 0;
    end
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in_value = stimulus[cycle];
      #5 clock = 1'b1;
      #1;
      for (index = 0; index < {width}; index = index + 1) begin
        if (expected[cycle][index] !== 1'bx) begin
          checked[index] = checked[index] + 1;
          if (scan_out_value[index] !== expected[cycle][index]) begin
            errors[index] = errors[index] + 1;
            if (errors[index] <= 3)
              $display("scan_shift_tb: chain %0d cycle %0d got %b expected %b", index, cycle,
                       scan_out_value[index], expected[cycle][index]);
          end
        end
      end
      #4 clock = 1'b0;
    end
    for (index = 0; index < {width}; index = index + 1)
      $display("scan_shift_tb: chain %0d checked %0d errors %0d", index, checked[index], errors[index]);
    $display("scan_shift_tb: done after %0d cycles", {cycles});
    $finish;
  end
endmodule
"""
    with open(f"{work}/scan_shift_tb.v", "w") as handle:
        handle.write(bench)
    return cycles, checked


def simulate(work, netlists, stub_path, root, chains, checked, cycles, timeout):
    command_file = f"{work}/command.f"
    with open(command_file, "w") as handle:
        handle.write("+timescale+1ns/1ps\n")
    sources = [f"{work}/scan_shift_tb.v", *netlists, f"{work}/cells.v", f"{work}/macros.v",
               f"{root}/scripts/scan_cells.v", stub_path]
    say(f"compiling with {subprocess.run(['iverilog', '-V'], capture_output=True, text=True).stdout.splitlines()[0]}")
    seconds = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", f"{work}/sim.vvp", "-c", command_file, *sources],
                  f"{work}/compile.log", timeout, "compile")
    say(f"compiled in {seconds:.0f} s; shifting {cycles} cycles")
    seconds = run(["vvp", "-n", f"{work}/sim.vvp"], f"{work}/sim.log", timeout, "simulation")
    say(f"simulated in {seconds:.0f} s")

    failures = []
    results = {}
    done = False
    with open(f"{work}/sim.log", errors="replace") as handle:
        for line in handle:
            line = line.rstrip()
            if not line.startswith("scan_shift_tb:"):
                continue
            match = re.match(r"scan_shift_tb: chain (\d+) checked (\d+) errors (\d+)$", line)
            if match:
                results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
                continue
            match = re.match(r"scan_shift_tb: chain (\d+) cycle (\d+) got (\S+) expected (\S+)$", line)
            if match:
                say(f"  chain {match.group(1)}, cycle {match.group(2)}: scan_out {match.group(3)}, "
                    f"expected {match.group(4)}")
                continue
            if re.match(r"scan_shift_tb: done after \d+ cycles$", line):
                done = True
                continue
            raise CheckError(f"unparsed line from the simulation: {line!r}")
    if not done:
        raise CheckError(f"the simulation ended early, see {work}/sim.log")
    for index in sorted(chains):
        count, errors = results.get(index, (0, None))
        if errors is None or count != checked.get(index, 0):
            raise CheckError(f"chain {index}: the bench checked {count} bits, {checked.get(index, 0)} planned")
        chain = chains[index]
        if errors:
            say(f"FAIL chain {index}: {errors} of {count} bits at scan_out[{index}] differ")
            failures.append(f"chain {index} shifts {errors} of {count} bits wrong")
        else:
            say(f"pass chain {index}: {count} bits back at scan_out[{index}] after {len(chain['flops'])} cycles")
    return failures


def parse_plan(text):
    plan = {}
    for group in text.split(","):
        clock, _, bits = group.partition(":")
        low, _, high = bits.partition("-")
        if not clock or not low.isdigit() or (high and not high.isdigit()):
            raise CheckError(f"cannot read plan group {group!r}; write CLOCK:FIRST-LAST")
        for index in range(int(low), int(high or low) + 1):
            plan[index] = (clock, "")
    return plan


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and shift a pattern through all of them.")
    parser.add_argument("netlists", nargs="+", metavar="NETLIST", help="Verilog netlists, the level's and its blocks'")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--plan", help="chains as CLOCK:FIRST-LAST,...; by default the top's planned chains")
    parser.add_argument("--flow-list", help="the flow's scan_chains.tsv to compare lengths with")
    parser.add_argument("--work", help="scratch folder, by default build/checks/scan_shift/TOP")
    parser.add_argument("--max-length", type=int, default=MAX_LENGTH)
    parser.add_argument("--trace-only", action="store_true", help="stop after the trace")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    work = os.path.abspath(arguments.work or f"build/checks/scan_shift/{arguments.top}")
    failures = []
    try:
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")
        netlists = [os.path.abspath(path) for path in arguments.netlists]
        for path in netlists:
            if not os.path.isfile(path):
                raise CheckError(f"missing netlist {path}")
            say(f"netlist {path}, written {time.strftime('%F %T', time.localtime(os.path.getmtime(path)))}")
        if not os.path.isfile(f"{root}/scripts/scan_cells.v"):
            raise CheckError("missing scripts/scan_cells.v")
        if arguments.plan:
            plan = parse_plan(arguments.plan)
        elif arguments.top in PLANS:
            plan = PLANS[arguments.top]
        else:
            raise CheckError(f"no planned chains for {arguments.top}; give --plan")

        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        libraries, macros = kit_libraries(f"{flow_home}/platforms/asap7/lib/NLDM")
        stubs = physical_cells(f"{flow_home}/platforms/asap7/lef")
        stub_path = prepare(work, netlists, arguments.top, libraries, macros, stubs)
        netlist = Netlist(f"{work}/netlist.json", arguments.top)
        say(f"{arguments.top}: {len(netlist.cells)} cells after flattening")

        chains, failures = check_chains(netlist, plan, arguments.max_length)
        if arguments.flow_list:
            if os.path.isfile(arguments.flow_list):
                differences = compare_flow_list(arguments.flow_list, chains)
                for difference in differences:
                    say(f"FAIL flow list: {difference}")
                failures += differences
            else:
                say(f"note: no flow chain list at {arguments.flow_list}, not compared")

        # Simulate whatever chains reach a scan_out, so that a crossed chain
        # shows in the shift too
        ended = {index: chain for index, chain in chains.items() if "end" in chain and chain["flops"]}
        if arguments.trace_only:
            say("note: simulation skipped (--trace-only)")
        elif not ended:
            raise CheckError("no chain reaches a scan_out, nothing to simulate")
        else:
            skipped = sorted(set(chains) - set(ended))
            if skipped:
                say(f"note: chains {', '.join(map(str, skipped))} end nowhere and are not simulated")
            cycles, checked = write_bench(work, netlist, arguments.top, ended, plan)
            failures += simulate(work, netlists, stub_path, root, ended, checked, cycles, TIME_LIMIT)
    except CheckError as error:
        say(f"FAIL cannot run: {error}")
        return 1

    if failures:
        say(f"FAIL {arguments.top}: {len(failures)} problems, first: {failures[0]}")
        return 1
    lengths = [len(chain["flops"]) for chain in chains.values()]
    say(f"PASS {arguments.top}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops traced and shifted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
