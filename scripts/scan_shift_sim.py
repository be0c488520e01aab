#!/usr/bin/env python3
"""Scan shift simulation of every otfs_demod chain on the layout netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent
BUILD = PROJECT_ROOT / "build" / "flow"
STAGES = ["final", "postroute", "route", "repair", "cts", "stitch"]
CHAIN_COUNT = 8
SHIFT_PERIOD_NS = 40
SRAM_MASTERS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]
REPORT_LIMIT = 5


class CheckError(Exception):
    pass


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


def latest_database(chain_file):
    # Take the newest database, so that a stage run again wins over stale
    # databases from later stages. Skip any database older than the chain
    # list, since it predates the stitching the list describes.
    written = chain_file.stat().st_mtime
    databases = [BUILD / f"{stage}.odb" for stage in STAGES]
    databases = [odb for odb in databases if odb.exists() and odb.stat().st_mtime >= written]
    if not databases:
        raise CheckError(f"no database from the stitch stage on is as new as {chain_file}")
    return max(databases, key=lambda odb: odb.stat().st_mtime)


# The stitch stage writes one header per chain, "chain INDEX CLOCK SCAN_IN
# SCAN_OUT LENGTH", then the chain's flops from scan_in to scan_out. A header
# ends in "inverted" when scan_out carries the last flop inverted.
def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            if len(fields) not in (6, 7):
                raise CheckError(f"{path}:{number}: header needs index, clock, scan_in, scan_out, length")
            chains.append({
                "index": int(fields[1]),
                "clock": fields[2],
                "scan_in": fields[3],
                "scan_out": fields[4],
                "length": int(fields[5]),
                "inverted": len(fields) == 7 and fields[6] == "inverted",
                "flops": [],
            })
        elif not chains:
            raise CheckError(f"{path}:{number}: flop before the first chain header")
        else:
            chains[-1]["flops"].append(fields[0])

    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: chains {indices}, expected 0 to {CHAIN_COUNT - 1}")
    seen = set()
    for chain in chains:
        expected = f"scan_in[{chain['index']}]", f"scan_out[{chain['index']}]"
        if (chain["scan_in"], chain["scan_out"]) != expected:
            raise CheckError(f"{path}: chain {chain['index']} names {chain['scan_in']} and {chain['scan_out']}")
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise CheckError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, header says {chain['length']}")
        repeated = seen.intersection(chain["flops"])
        if repeated:
            raise CheckError(f"{path}: {sorted(repeated)[0]} is listed twice")
        seen.update(chain["flops"])
    return sorted(chains, key=lambda chain: chain["index"])


def verilog_name(odb_name):
    # Strip the backslashes the database puts before brackets and write an
    # escaped identifier, which is how the netlist writer holds such a name.
    return "\\" + odb_name.replace("\\", "") + " "


def write_netlist(odb, netlist, work, threads):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
        work / "write_netlist.log")


def write_cell_models(work):
    # Cell models come from Liberty, which gives the clock gate no function,
    # so that cell takes its model from tb/ instead. The SRAMs become empty
    # shells, which is safe because no chain passes through them.
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = work / "cells.v"
    srams = work / "srams.v"
    commands = [f"read_liberty -ignore_miss_func {kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                "delete sg13g2_slgcp_1",
                f"write_verilog -noattr {cells}",
                "design -reset"]
    for master in SRAM_MASTERS:
        commands.append(f"read_liberty -lib {kit}/sg13g2_sram/lib/{master}_typ_1p20V_25C.lib")
    commands.append(f"write_verilog -noattr -blackboxes {srams}")
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "cell_models.log")
    return [cells, srams]


def write_bench(chains, streams, cycles, bench):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic [7:0] scan_in = '0;")
    lines.append("  wire [7:0] scan_out;")
    lines.append("")
    lines.append("  otfs_demod dut (")
    ports = {
        "core_clk": "clk", "ring_clk": "clk", "core_rst_n": "1'b1", "ring_rst_n": "1'b1",
        "scan_en": "1'b1", "scan_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out",
        "s_axis_sample_tdata": "32'd0", "s_axis_sample_tuser": "8'd0", "s_axis_sample_tlast": "1'b0",
        "s_axis_sample_tvalid": "1'b0", "s_axis_sample_tready": "",
        "path_list_data": "64'd0", "path_list_valid": "1'b0", "path_list_ready": "",
        "m_axis_llr_tdata": "", "m_axis_llr_tvalid": "", "m_axis_llr_tlast": "", "m_axis_llr_tready": "1'b0",
        "ring_in_data": "8'd0", "ring_in_valid": "1'b0", "ring_out_data": "", "ring_out_valid": "",
    }
    lines.append(",\n".join(f"    .{port} ({signal})" for port, signal in ports.items()))
    lines.append("  );")
    lines.append("")

    for chain, stream in zip(chains, streams):
        index, length = chain["index"], chain["length"]
        digits = "".join(str(bit) for bit in reversed(stream))
        lines.append(f"  localparam bit [{cycles - 1}:0] STREAM_{index} = {cycles}'b{digits};")
        lines.append(f"  wire [{length - 1}:0] state_{index};")
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"  assign state_{index}[{position}] = dut.{verilog_name(flop)}.Q;")
        lines.append("")

    lines.append("  int output_errors [8];")
    lines.append("  int output_checks [8];")
    lines.append("  int flop_errors [8];")
    lines.append("  int flop_checks [8];")
    lines.append("")
    for chain in chains:
        index, length = chain["index"], chain["length"]
        inversion = "1'b1" if chain["inverted"] else "1'b0"
        lines.append(f"  task automatic check_{index}(input int cycle);")
        lines.append(f"    if (cycle >= {length - 1}) begin")
        lines.append(f"      logic expected = STREAM_{index}[cycle - {length - 1}] ^ {inversion};")
        lines.append(f"      output_checks[{index}]++;")
        lines.append(f"      if (scan_out[{index}] !== expected) begin")
        lines.append(f"        output_errors[{index}]++;")
        lines.append(f"        if (output_errors[{index}] <= {REPORT_LIMIT}) "
                     f"$display(\"output {index} cycle %0d expected %b got %b\", cycle, expected, scan_out[{index}]);")
        lines.append("      end")
        lines.append("    end")
        lines.append(f"    for (int position = 0; position < {length}; position++) begin")
        lines.append("      if (cycle >= position) begin")
        lines.append(f"        flop_checks[{index}]++;")
        lines.append(f"        if (state_{index}[position] !== STREAM_{index}[cycle - position]) begin")
        lines.append(f"          flop_errors[{index}]++;")
        lines.append(f"          if (flop_errors[{index}] <= {REPORT_LIMIT}) "
                     f"$display(\"flop {index} %0d cycle %0d expected %b got %b\", position, cycle, "
                     f"STREAM_{index}[cycle - position], state_{index}[position]);")
        lines.append("        end")
        lines.append("      end")
        lines.append("    end")
        lines.append("  endtask")
        lines.append("")

    # Change the scan input and check on the falling edge, half a shift period
    # away from the rising edge that moves the chains.
    half = SHIFT_PERIOD_NS // 2
    lines.append("  initial begin")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for chain in chains:
        lines.append(f"      scan_in[{chain['index']}] = STREAM_{chain['index']}[cycle];")
    lines.append(f"      #{half} clk = 1'b1;")
    lines.append(f"      #{half} clk = 1'b0;")
    for chain in chains:
        lines.append(f"      check_{chain['index']}(cycle);")
    lines.append("    end")
    lines.append("    for (int index = 0; index < 8; index++) begin")
    lines.append("      $display(\"result %0d %0d %0d %0d %0d\", index, output_checks[index], output_errors[index], "
                 "flop_checks[index], flop_errors[index]);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    bench.write_text("\n".join(lines) + "\n")


def check_names(chains, netlist):
    instances = set()
    scan_flops = set()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                instances.add(name)
                if match.group(1).startswith("sg13g2_sdf"):
                    scan_flops.add(name)
    problems = []
    listed = set()
    for chain in chains:
        for flop in chain["flops"]:
            name = flop.replace("\\", "")
            listed.add(name)
            if name not in instances:
                problems.append(f"chain {chain['index']}: FAIL, {flop} is not in the netlist")
                break
    unlisted = sorted(scan_flops - listed)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are on no chain, {unlisted[0]} the first")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", type=Path, default=BUILD / "scan_chains.txt")
    parser.add_argument("--odb", type=Path, help="database to write the netlist from, by default the newest stage's")
    parser.add_argument("--netlist", type=Path, help="netlist to simulate instead of one written from a database")
    parser.add_argument("--work", type=Path, default=PROJECT_ROOT / "build" / "scan_shift")
    parser.add_argument("--extra", type=int, default=32, help="pattern bits beyond the chain length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Inputs
    if not arguments.chains.exists():
        raise CheckError(f"chain list {arguments.chains} is missing")
    chains = read_chains(arguments.chains)
    if arguments.netlist:
        netlist = arguments.netlist.resolve()
        if not netlist.exists():
            raise CheckError(f"netlist {netlist} is missing")
        print(f"netlist {netlist}")
    else:
        odb = arguments.odb or latest_database(arguments.chains)
        if not odb.exists():
            raise CheckError(f"database {odb} is missing")
        netlist = work / "otfs_demod.v"
        write_netlist(odb.resolve(), netlist, work, arguments.threads)
        print(f"netlist written from {odb}")
    print(f"chain list {arguments.chains}")

    problems = check_names(chains, netlist)
    if problems:
        print("\n".join(problems))
        print("scan shift: FAIL, chain list and netlist disagree")
        return 1

    # Patterns
    # Each chain takes its length plus the extra bits, and the shift goes on
    # until the longest chain has shown all of its pattern at scan_out.
    generator = random.Random(arguments.seed)
    cycles = max(2 * chain["length"] + arguments.extra for chain in chains)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]

    # Build and run
    bench = work / "scan_shift_tb.sv"
    write_bench(chains, streams, cycles, bench)
    sources = [bench, netlist, *write_cell_models(work), PROJECT_ROOT / "tb" / "sg13g2_slgcp_1.sv"]
    run(["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", "-j", str(arguments.threads),
         "--build-jobs", str(arguments.threads), "--Mdir", str(work / "obj"), "-o", "scan_shift_sim",
         *map(str, sources)], work / "verilate.log")
    simulation = work / "simulation.log"
    run([str(work / "obj" / "scan_shift_sim")], simulation)

    # Results
    results = {}
    messages = {}
    for line in simulation.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["result"]:
            results[int(fields[1])] = [int(field) for field in fields[2:6]]
        elif fields[:1] in (["output"], ["flop"]):
            messages.setdefault(int(fields[1]), []).append(fields)

    failed = False
    for chain in chains:
        index = chain["index"]
        if index not in results:
            print(f"chain {index}: FAIL, no result from the simulation")
            failed = True
            continue
        output_checks, output_errors, flop_checks, flop_errors = results[index]
        verdict = "PASS" if output_errors == 0 and flop_errors == 0 and output_checks > chain["length"] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"chain {index} ({chain['clock']}, {chain['length']} flops): {verdict}, "
              f"scan_out {output_errors} wrong of {output_checks}, flops {flop_errors} wrong of {flop_checks}")
        for fields in messages.get(index, []):
            if fields[0] == "output":
                print(f"    scan_out[{index}] after cycle {fields[3]}: expected {fields[5]}, got {fields[7]}")
            else:
                flop = chain["flops"][int(fields[2])]
                print(f"    {flop} (position {fields[2]}) after cycle {fields[4]}: expected {fields[6]}, got {fields[8]}")
    print(f"scan shift: {'FAIL' if failed else 'PASS'}, {len(chains)} chains, {cycles} cycles at {SHIFT_PERIOD_NS} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan shift: FAIL, {error}")
        sys.exit(1)
