#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py           Scan shift simulation of a netlist
# ==============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]

BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 1200


class Failure(Exception):
    pass


def run(command, log, timeout):
    log.write("$ " + " ".join(command) + "\n")
    log.flush()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{os.path.basename(command[0])} ran past {timeout} s")
    log.write(result.stdout)
    log.flush()
    if result.returncode != 0:
        tail = result.stdout.strip().splitlines()[-5:]
        raise Failure(f"{os.path.basename(command[0])} exited with {result.returncode}: " + " | ".join(tail))
    return result.stdout


# ------------------------------------------------------------------------------
# Expected chains
# ------------------------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"no chain table {path}")
    lengths = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:3] != ["chain", "clock", "length"]:
            raise Failure(f"{path}: unexpected header {' '.join(header)}")
        for line in table:
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
                raise Failure(f"{path}: unreadable line: {line.strip()}")
            index, clock, length = int(fields[0]), fields[1], int(fields[2])
            if index >= CHAINS or index in lengths:
                raise Failure(f"{path}: chain {index} out of range or repeated")
            if clock != CHAIN_CLOCKS[index]:
                raise Failure(f"{path}: chain {index} is on {clock}, not {CHAIN_CLOCKS[index]}")
            lengths[index] = length
    if sorted(lengths) != list(range(CHAINS)):
        raise Failure(f"{path}: {len(lengths)} chains, not {CHAINS}")
    return [lengths[index] for index in range(CHAINS)]


def count_scan_flops(netlist):
    if not os.path.isfile(netlist):
        raise Failure(f"no netlist {netlist}")
    pattern = re.compile(r"^\s*SDFH\w+\s")
    with open(netlist) as source:
        return sum(1 for line in source if pattern.match(line))


# ------------------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------------------

MAP_COLUMNS = ["instance", "cell", "island", "x_um", "y_um", "orient"]
SPARE_FLOP_PREFIX = "SDFH"
TIED_PINS = ["SI", "SE", "CLK"]
LOW_LITERALS = {"1'b0", "1'h0", "1'd0"}

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\S+)\s*$", re.S)


# Names as the netlist writer spells them, without the escapes of either side
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def read_spare_flops(path):
    if not os.path.isfile(path):
        raise Failure(f"no spare map {path}")
    flops = []
    header = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or (header is None and line.startswith("#")):
                continue
            fields = [field.strip() for field in line.split(",")]
            if header is None:
                header = fields
                if header[:len(MAP_COLUMNS)] != MAP_COLUMNS:
                    raise Failure(f"{path}: unexpected header {line}")
                continue
            if len(fields) != len(header) or not fields[0]:
                raise Failure(f"{path}:{number}: unreadable line: {line}")
            if fields[1].startswith(SPARE_FLOP_PREFIX):
                flops.append(plain(fields[0]))
    if header is None:
        raise Failure(f"{path}: no header")
    if len(set(flops)) != len(flops):
        raise Failure(f"{path}: a spare flop is listed twice")
    return flops


# Every spare flop must be a scan cell of the netlist with its scan input,
# scan enable and clock held low, either by a TIELO output or by a literal.
# A spare that a fix has linked into a chain fails here until the map drops
# it.
def check_spare_flops(netlist, flops):
    if not os.path.isfile(netlist):
        raise Failure(f"no netlist {netlist}")
    wanted = set(flops)
    found = {}
    low_nets = set()
    with open(netlist) as source:
        statements = source.read().split(";")
    for statement in statements:
        assign = ASSIGN.match(statement)
        if assign:
            if assign.group(2) in LOW_LITERALS:
                low_nets.add(plain(assign.group(1)))
            continue
        match = STATEMENT.match(statement)
        if match is None:
            continue
        cell, instance = match.group(1), plain(match.group(2))
        if cell.startswith("TIELO"):
            for pin, net in CONNECTION.findall(match.group(3)):
                if pin == "L" and net:
                    low_nets.add(plain(net))
        elif instance in wanted:
            pins = {pin: net for pin, net in CONNECTION.findall(match.group(3))}
            found[instance] = (cell, pins)

    problems = []
    for flop in flops:
        if flop not in found:
            problems.append(f"{flop} is not in the netlist")
            continue
        cell, pins = found[flop]
        if not cell.startswith(SPARE_FLOP_PREFIX):
            problems.append(f"{flop} is a {cell}, not a scan flop")
            continue
        for pin in TIED_PINS:
            net = pins.get(pin, "")
            if not net:
                problems.append(f"{flop} {pin} is not connected")
            elif net not in LOW_LITERALS and plain(net) not in low_nets:
                problems.append(f"{flop} {pin} is on {plain(net)}, which is not tied low")
    if problems:
        more = f" and {len(problems) - 3} more" if len(problems) > 3 else ""
        raise Failure("spare flops not left unlinked: " + ", ".join(problems[:3]) + more)
    return len(flops)


# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# Cell models come from the kit's Liberty functions at run time. Yosys leaves
# out the integrated clock gate, whose model is the project's own.
def write_cell_models(work, log):
    families = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
    files = []
    for family in families:
        for vt in ["LVT", "RVT", "SLVT"]:
            found = sorted(glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*")))
            if len(found) != 1:
                raise Failure(f"{len(found)} Liberty files for {family} {vt} in {LIBERTY_DIR}")
            files += found
    models = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], log, 600)
    return models


def build_bench(netlist, work, jobs, log):
    models = write_cell_models(work, log)
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    sources = [
        os.path.join(ROOT, "tb", "scan_shift_tb.sv"),
        os.path.join(ROOT, "sim", "ICGx2_ASAP7_75t_L.sv"),
        os.path.join(ROOT, "sim", "fakeram_256x64.sv"),
        os.path.join(ROOT, "sim", "fakeregfile_128x64.sv"),
        models,
        netlist,
    ]
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--top-module", "scan_shift_tb", "--Mdir", objects,
         "-j", str(jobs), "-CFLAGS", "-O1"] + sources, log, BUILD_TIMEOUT)
    return os.path.join(objects, "Vscan_shift_tb")


# ------------------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------------------

def simulate(binary, lengths, log):
    arguments = [f"+length{index}={length}" for index, length in enumerate(lengths)]
    output = run([binary] + arguments, log, RUN_TIMEOUT)
    if not re.search(r"^scan_shift_tb: done", output, re.M):
        raise Failure("the bench stopped before its end")
    results = {}
    for line in output.splitlines():
        match = re.match(r"^chain (\d) (clk|pclk) (\d+) flops: (PASS|FAIL)", line)
        if match:
            index = int(match.group(1))
            if match.group(2) != CHAIN_CLOCKS[index]:
                raise Failure(f"the bench shifted chain {index} on {match.group(2)}")
            results[index] = (match.group(4), line)
    if sorted(results) != list(range(CHAINS)):
        raise Failure(f"the bench reported {len(results)} chains, not {CHAINS}")
    return [results[index] for index in range(CHAINS)]


def main():
    parser = argparse.ArgumentParser(description="Shift random bits through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain table written by the stitch stage")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--spare-map", help="spare map whose unlinked spare flops are left out of the count")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    log_path = os.path.join(args.work, "scan_shift.log")
    with open(log_path, "w") as log:
        def say(line):
            print(line, flush=True)
            log.write(line + "\n")
            log.flush()

        start = time.time()
        try:
            lengths = read_chains(args.chains)
            flops = count_scan_flops(args.netlist)
            spares = 0
            if args.spare_map:
                spares = check_spare_flops(args.netlist, read_spare_flops(args.spare_map))
                flops -= spares
                say(f"scan_shift: {spares} unlinked spare flops of the spare map left out of the count")
            if flops != sum(lengths):
                raise Failure(f"the netlist has {flops} scan flops, the chains hold {sum(lengths)}")
            binary = build_bench(os.path.abspath(args.netlist), args.work, args.jobs, log)
            built = time.time()
            say(f"scan_shift: bench built in {built - start:.0f} s")
            results = simulate(binary, lengths, log)
            say(f"scan_shift: simulated in {time.time() - built:.0f} s")
        except Failure as failure:
            say(f"scan_shift: FAIL {failure}")
            return 1

        for verdict, line in results:
            say(line)
        failed = [str(index) for index, (verdict, line) in enumerate(results) if verdict != "PASS"]
        if failed:
            say("scan_shift: FAIL chains " + " ".join(failed))
            return 1
        left_out = f", {spares} unlinked spare flops left out" if args.spare_map else ""
        say(f"scan_shift: PASS {CHAINS} chains, {sum(lengths)} flops{left_out}")
        return 0


if __name__ == "__main__":
    sys.exit(main())
