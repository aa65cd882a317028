#!/usr/bin/env python3
"""Scan shift simulation of the gate netlists"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 19
SLICE = "dpi_slice"
TOP = "lobelia_dpi"
EXTRA_CYCLES = 256

FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICGx")


class CheckFailed(Exception):
    pass


def say(message):
    print(f"check_scan_shift: {message}", flush=True)


def run(command, log, timeout, environment=None, cwd=None):
    """Run a tool with its output in a log. A failure or a time-out ends the check."""
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment, cwd=cwd).returncode
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{command[0]} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CheckFailed(f"cannot run {command[0]}: {error}")
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-10:]
        print("\n".join(tail))
        raise CheckFailed(f"{command[0]} stopped with status {status}, see {log}")


# netlist reading

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top_level(text):
    """Split at commas that are outside braces."""
    parts, depth, current = [], 0, []
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def connections(text):
    """{pin: expression} of an instance's port list, written as .PIN(EXPR), ..."""
    result = {}
    index = 0
    while True:
        index = text.find(".", index)
        if index < 0:
            return result
        open_at = text.find("(", index)
        pin = text[index + 1:open_at].strip()
        depth, end = 0, open_at
        while True:
            if text[end] == "(":
                depth += 1
            elif text[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        result[pin] = text[open_at + 1:end].strip()
        index = end + 1


class Module:
    def __init__(self, name, header):
        self.name = name
        self.header = header
        self.statements = []     # (instance name or None, text)
        self.ports = {}          # port name: (direction, width or None)
        self.instances = {}      # name: (master, {pin or pin[bit]: net})
        self.alias = {}
        self.loads = defaultdict(list)
        self.drivers = {}

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1), match.group(2))
        for raw in match.group(3).split(";"):
            statement = " ".join(raw.split())
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output", "inout"):
                found = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement)
                width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else None
                for name in found.group(5).split(","):
                    module.ports[net_name(name)] = (found.group(1), width)
            elif word in ("wire", "reg", "supply0", "supply1"):
                continue
            elif word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module.alias[net_name(left)] = net_name(right)
            else:
                found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
                if not found:
                    raise CheckFailed(f"cannot read this statement of {path}: {statement[:120]}")
                module.instances[net_name(found.group(2))] = (found.group(1), connections(found.group(3)))
                module.statements.append((net_name(found.group(2)), raw))
                continue
            module.statements.append((None, raw))
        modules[module.name] = module
    return modules


def expand(modules, module, outputs):
    """Turn bus connections into one entry a bit, and index the drivers and loads of every net."""
    for name, (master, pins) in module.instances.items():
        bits = {}
        for pin, expression in pins.items():
            if expression.startswith("{"):
                items = [net_name(item) for item in split_top_level(expression.strip()[1:-1])]
                for offset, item in enumerate(reversed(items)):
                    bits[f"{pin}[{offset}]"] = item
            elif master in modules and (modules[master].ports.get(pin, (None, None))[1] or 0) > 1:
                for bit in range(modules[master].ports[pin][1]):
                    bits[f"{pin}[{bit}]"] = f"{net_name(expression)}[{bit}]"
            elif expression:
                bits[pin] = net_name(expression)
        module.instances[name] = (master, bits)
        for pin, net in bits.items():
            if pin.split("[")[0] in outputs.get(master, ()):
                module.drivers[module.canonical(net)] = (name, pin)
            else:
                module.loads[module.canonical(net)].append((name, pin))


# chain tracing

def next_stops(modules, module, net):
    """Scan inputs, child scan inputs and output ports that a net reaches through buffers and inverters."""
    stops, queue, seen = [], [(net, 0)], set()
    outputs = {module.canonical(f"{port}[{bit}]" if width else port): (f"{port}[{bit}]" if width else port)
               for port, (direction, width) in module.ports.items() if direction == "output" and port == "scan_out"
               for bit in (range(width) if width else [None])}
    while queue:
        net, parity = queue.pop()
        net = module.canonical(net)
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            stops.append(("port", outputs[net], parity))
        for instance, pin in module.loads.get(net, []):
            master, pins = module.instances[instance]
            if FLOP.match(master) and pin == "SI":
                stops.append(("flop", instance, parity))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                inverted = 1 if INVERTER.match(master) else 0
                queue.append((pins.get("Y", ""), parity ^ inverted))
            elif master in modules and pin.startswith("scan_in["):
                stops.append(("child", (instance, pin), parity))
    return stops


def trace_chain(modules, chain):
    """(flops, parity, end port, error) of one chain, with the flops as (path, name)."""
    module = modules[TOP]
    net = f"scan_in[{chain}]"
    stack, path, flops, parity = [], "", [], 0
    seen = set()
    while True:
        stops = next_stops(modules, module, net)
        if len(stops) != 1:
            where = f"{path}{net}"
            words = "reaches no scan input or scan output" if not stops else \
                f"reaches {len(stops)} scan inputs ({', '.join(str(stop[1]) for stop in stops[:3])})"
            return flops, parity, None, f"after {len(flops)} flops, net {where} {words}"
        kind, target, inverted = stops[0]
        parity ^= inverted
        if kind == "flop":
            if (path, target) in seen:
                return flops, parity, None, f"the chain loops back to {path}{target}"
            seen.add((path, target))
            flops.append((path, target))
            parity ^= 1
            net = module.instances[target][1].get("QN", "")
        elif kind == "child":
            instance, pin = target
            stack.append((module, instance, path))
            path = f"{path}{instance}/"
            module = modules[module.instances[instance][0]]
            net = pin
        elif not stack:
            return flops, parity, target, None
        else:
            module, instance, path = stack.pop()
            net = module.instances[instance][1].get(target, "")


def count_flops(modules, module_name):
    module = modules[module_name]
    total = 0
    for master, _ in module.instances.values():
        if FLOP.match(master):
            total += 1
        elif master in modules:
            total += count_flops(modules, master)
    return total


# shift cone
# With scan enable high, a scan flop takes SI and a clock gate passes the
# clock whatever ENA is. Cells that feed only D pins, gate enables or macros
# are therefore left out of the simulation. A scan enable that fails to reach
# a flop or a gate still shows as wrong bits, since D and ENA are then open.

SHIFT_PINS = {"flop": ("SI", "SE", "CLK"), "gate": ("CLK", "SE")}


def output_pins(text):
    """{module: output port names} of Verilog model text"""
    result = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        result[match.group(1)] = set(re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)",
                                                match.group(2)))
    return result


def prune(modules, outputs):
    kept = {}
    for module in modules.values():
        queue = []
        for name, (master, pins) in module.instances.items():
            if FLOP.match(master):
                queue += [pins.get(pin, "") for pin in SHIFT_PINS["flop"]]
            elif CLOCK_GATE.match(master):
                queue += [pins.get(pin, "") for pin in SHIFT_PINS["gate"]]
            elif master in modules:
                queue += [net for pin, net in pins.items()
                          if pin.startswith("scan_in") or pin in ("scan_en", "core_clk")]
        queue += [f"scan_out[{bit}]" for bit in range(module.ports.get("scan_out", (None, 1))[1] or 1)]
        keep, seen = {name for name, (master, _) in module.instances.items() if master in modules}, set()
        while queue:
            net = module.canonical(queue.pop())
            if not net or net in seen:
                continue
            seen.add(net)
            if net not in module.drivers:
                continue
            instance = module.drivers[net][0]
            if instance in keep:
                continue
            keep.add(instance)
            master, pins = module.instances[instance]
            if FLOP.match(master):
                inputs = SHIFT_PINS["flop"]
            elif CLOCK_GATE.match(master):
                inputs = SHIFT_PINS["gate"]
            else:
                inputs = [pin for pin in pins if pin.split("[")[0] not in outputs.get(master, ())]
            queue += [pins.get(pin, "") for pin in inputs]
        kept[module.name] = keep
    return kept


def write_pruned(module, keep, path):
    body = [text for instance, text in module.statements if instance is None or instance in keep]
    path.write_text(f"module {module.name} ({module.header});\n" + ";\n".join(body) + ";\nendmodule\n")


# models

def cell_libraries():
    """TT Liberty files of every threshold flavour, as the flow names them."""
    script = ("source flow/lib/kit.tcl; source flow/dpi_slice/setup.tcl; "
              "puts [join [kit_cell_libs tt $vt_list] \\n]")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckFailed(f"cannot list the kit's Liberty files: {result.stderr.strip()}")
    return result.stdout.split()


def write_cell_models(out_dir, timeout):
    models = out_dir / "cells.v"
    script = out_dir / "cells.ys"
    lines = [f"read_liberty -overwrite -ignore_miss_func {library}" for library in cell_libraries()]
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], out_dir / "cells.log", timeout,
        environment=dict(os.environ, TMPDIR="/tmp"))
    return models


def write_extra_models(modules, cells, models, out_dir):
    """Clock gate models, which read_liberty leaves out, and empty physical cells."""
    defined = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M))
    defined |= set(modules)
    for model in models:
        defined |= set(re.findall(r"^module\s+(\w+)", model.read_text(), re.M))
    used = defaultdict(set)
    for module in modules.values():
        for master, pins in module.instances.values():
            used[master] |= set(pins)
    lines = []
    for master in sorted(set(used) - defined):
        if CLOCK_GATE.match(master):
            # The latch opens while the clock is low, as in the kit's cell.
            lines += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                      "  logic enable_latch;",
                      "  always_latch if (!CLK) enable_latch = ENA | SE;",
                      "  assign GCLK = CLK & enable_latch;",
                      "endmodule", ""]
        elif not used[master]:
            lines += [f"module {master} ();", "endmodule", ""]
        else:
            raise CheckFailed(f"no simulation model of {master}")
    extra = out_dir / "extra_cells.v"
    extra.write_text("\n".join(lines))
    return extra


def write_netlist(database, netlist, out_dir, threads, timeout):
    if not Path(database).exists():
        raise CheckFailed(f"no database {database}")
    script = out_dir / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)],
        out_dir / f"{Path(netlist).stem}.log", timeout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-db", default="build/dpi_slice/6_final.odb")
    parser.add_argument("--top-db", default="build/lobelia_dpi/6_final.odb")
    parser.add_argument("--slice-netlist", help="use this netlist instead of one written from the slice database")
    parser.add_argument("--top-netlist", help="use this netlist instead of one written from the top database")
    parser.add_argument("--whole", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--source", default=".", help="revision sources that hold models/ and tests/checks/")
    parser.add_argument("--out-dir", default="build/checks/scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    try:
        for tool in ("openroad", "yosys", "verilator", "tclsh"):
            if subprocess.run(["which", tool], capture_output=True).returncode != 0:
                raise CheckFailed(f"{tool} is not installed")

        # memory models and bench of the revision
        source = Path(arguments.source)
        models = sorted((source / "models").glob("*.sv"))
        bench = (source / "tests/checks/scan_shift_bench.sv").resolve()
        if not models:
            raise CheckFailed(f"no memory models in {source / 'models'}")
        if not bench.exists():
            raise CheckFailed(f"no bench {bench}")
        say(f"bench {bench}, {len(models)} memory models from {source / 'models'}")

        # netlists of both levels
        netlists = {}
        for level, given, database in ((SLICE, arguments.slice_netlist, arguments.slice_db),
                                       (TOP, arguments.top_netlist, arguments.top_db)):
            if given:
                if not Path(given).exists():
                    raise CheckFailed(f"no netlist {given}")
                netlists[level] = Path(given)
            else:
                netlists[level] = out_dir / f"{level}.v"
                say(f"writing the {level} netlist from {database}")
                write_netlist(database, netlists[level], out_dir, arguments.threads, arguments.timeout)

        # cell models from the kit's Liberty, and the pins that they drive
        say("writing cell models from the kit's TT Liberty files")
        cells = write_cell_models(out_dir, arguments.timeout)
        outputs = output_pins(cells.read_text())
        for model in models:
            outputs.update(output_pins(model.read_text()))

        modules = {}
        for level in (SLICE, TOP):
            say(f"reading {netlists[level]}")
            read = read_netlist(netlists[level])
            if level not in read:
                raise CheckFailed(f"{netlists[level]} holds no module {level}")
            modules[level] = read[level]
            outputs[level] = {port for port, (direction, _) in read[level].ports.items() if direction == "output"}
        for module in modules.values():
            for master, _ in module.instances.values():
                if CLOCK_GATE.match(master):
                    outputs[master] = {"GCLK"}
        for module in modules.values():
            expand(modules, module, outputs)

        # trace every chain from its scan input
        chains, faults, on_chains = {}, [], set()
        for chain in range(CHAINS):
            flops, parity, end, error = trace_chain(modules, chain)
            if error:
                faults.append(f"chain {chain}: {error}")
                say(f"chain {chain}: BROKEN, {error}")
                continue
            if end != f"scan_out[{chain}]":
                faults.append(f"chain {chain} ends at {end}")
                say(f"chain {chain}: ends at {end}, not scan_out[{chain}]")
                continue
            chains[chain] = (len(flops), parity)
            on_chains |= set(flops)
            say(f"chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}, "
                f"{flops[0][0]}{flops[0][1]} to {flops[-1][0]}{flops[-1][1]}")
        total = count_flops(modules, TOP)
        say(f"{len(on_chains)} of {total} scan flops lie on the chains")
        if len(on_chains) != total:
            faults.append(f"{total - len(on_chains)} scan flops lie on no chain")

        # simulate the shift cone of both netlists, or every cell
        simulated = {}
        if arguments.whole:
            simulated = dict(netlists)
        else:
            kept = prune(modules, outputs)
            for level, module in modules.items():
                simulated[level] = out_dir / f"{level}_shift.v"
                write_pruned(module, kept[level], simulated[level])
                say(f"{level}: {len(kept[level])} of {len(module.instances)} instances in the shift cone")
        extra = write_extra_models(modules, cells, models, out_dir)
        say("building the simulation with Verilator")
        build = out_dir / "obj"
        sources = [str(bench), str(cells), str(extra), *[str(path.resolve()) for path in models],
                   str(Path(simulated[SLICE]).resolve()), str(Path(simulated[TOP]).resolve())]
        # Verilator's DFG pass alone takes several minutes on these netlists
        # and gains nothing for a shift run, so it is switched off.
        run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-fno-dfg",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
             "--top-module", "scan_shift_bench", "--Mdir", str(build), "-o", "scan_shift", *sources],
            out_dir / "verilator.log", arguments.timeout,
            environment=dict(os.environ, TMPDIR="/tmp", MAKEFLAGS=f"-j{arguments.threads}"))
        longest = max([length for length, _ in chains.values()] + [total // CHAINS + 1])
        cycles = 2 * longest + EXTRA_CYCLES
        say(f"shifting {cycles} cycles")
        trace_file = out_dir / "shift_trace.txt"
        trace_file.unlink(missing_ok=True)
        run([str((build / "scan_shift").resolve()), f"+cycles={cycles}"], out_dir / "simulation.log",
            arguments.timeout, cwd=out_dir)

        # compare each chain's output with its input, one chain length later
        rows = [line.split() for line in trace_file.read_text().splitlines()]
        if len(rows) != cycles or any(len(row) != 2 or len(row[0]) != CHAINS for row in rows):
            raise CheckFailed(f"the simulation wrote {len(rows)} of {cycles} trace lines, see {out_dir}")
        for chain, (length, parity) in sorted(chains.items()):
            column = CHAINS - 1 - chain
            sent = [row[0][column] for row in rows]
            seen = [row[1][column] for row in rows]
            wrong = [cycle for cycle in range(cycles - length)
                     if seen[cycle + length] not in "01" or int(seen[cycle + length]) != int(sent[cycle]) ^ parity]
            compared = cycles - length
            if wrong:
                faults.append(f"chain {chain}: {len(wrong)} of {compared} bits differ")
                say(f"chain {chain}: {len(wrong)} of {compared} bits differ, first sent at cycle {wrong[0]}")
            else:
                say(f"chain {chain}: {compared} bits out after {length} cycles as sent")
        if faults:
            raise CheckFailed("; ".join(faults[:5]))
    except CheckFailed as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
