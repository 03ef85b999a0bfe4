#!/usr/bin/env python3
import re
import sys

HEADER = ["chain", "position", "instance", "cell", "kind", "path_inverts", "cell_inverts", "link_um"]

# PROTOCOL PINS
CLOCK = "clk"
TAP_CLOCK = "tck"
TAP_RESET = "trst_n"
TAP_INPUTS = ["tms", "tdi"]
TAP_OUTPUTS = ["tdo", "tdo_en"]
RESET = "rst_n"
SCAN_ENABLE = "scan_en"
IR_SCAN_MODE = "0010"
IR_LENGTH = 4


def fail(message):
    print(f"write_stil: {message}")
    sys.exit(1)


def quoted(name):
    return f'"{name}"'


def read_ports(netlist):
    ports = []
    with open(netlist) as file:
        for line in file:
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports.append((name, direction))
                else:
                    for index in range(int(low), int(high) + 1):
                        ports.append((f"{name}[{index}]", direction))
            elif ports and re.match(r"\s*(wire|\w+\s+\S+\s*\()", line):
                break
    if not ports:
        fail(f"{netlist} declares no ports")
    return ports


def read_chains(report):
    with open(report) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{report} does not start with the expected header")

    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            chain, position = int(fields[0]), int(fields[1])
            path_inverts, cell_inverts = int(fields[5]), int(fields[6])
        except (IndexError, ValueError):
            fail(f"line {number} of {report} cannot be read: {line}")
        if len(fields) != len(HEADER) or fields[4] not in ("port_in", "flop", "latch", "port_out"):
            fail(f"line {number} of {report} cannot be read: {line}")
        instance = re.sub(r"\\(.)", r"\1", fields[2])
        rows.setdefault(chain, []).append((position, instance, fields[3], fields[4], path_inverts, cell_inverts))

    # Each cell's entry carries the inversion between the cell before it (or scan_in) and its own input.
    chains = []
    for chain in sorted(rows):
        entries = sorted(rows[chain])
        if entries[0][3] != "port_in" or entries[-1][3] != "port_out":
            fail(f"chain {chain} of {report} does not run from a scan input to a scan output")
        cells = []
        lockups = []
        parity = 0
        for _, instance, cell, kind, path_inverts, cell_inverts in entries[1:-1]:
            parity ^= path_inverts
            if kind == "flop":
                cells.append((instance, parity))
                parity = cell_inverts
            elif kind == "latch":
                lockups.append((instance, cell, cells[-1][0] if cells else entries[0][1]))
                parity ^= cell_inverts
            else:
                fail(f"chain {chain} of {report} has a port inside the chain")
        parity ^= entries[-1][4]
        chains.append({"number": chain, "in": entries[0][1], "out": entries[-1][1], "cells": cells,
                       "lockups": lockups, "tail": parity,
                       "inversion": (sum(inverted for _, inverted in cells) + parity) % 2})
    if [chain["number"] for chain in chains] != list(range(len(chains))):
        fail(f"{report} does not number its chains from 0 without gaps")
    return chains


# PATTERN DATA
# The chain-identity load gives every chain its own bit sequence, so that swapped chains are told apart.
def sequence(seed, length):
    state = seed
    bits = []
    for _ in range(length):
        bits.append(str(state & 1))
        state = (state >> 1) ^ (0xB400 if state & 1 else 0)
    return "".join(bits)


def flush(length):
    return ("0011" * (length // 4 + 1))[:length]


def unload(previous, current, length, inversion):
    shifts = len(current)
    expected = []
    for shift in range(shifts):
        if shift >= length:
            bit = current[shift - length]
        elif previous is None:
            expected.append("X")
            continue
        else:
            bit = previous[shifts - length + shift]
        expected.append("H" if int(bit) ^ inversion else "L")
    return "".join(expected)


def group(names, indent):
    items = [quoted(name) for name in names]
    lines = []
    for start in range(0, len(items), 8):
        lines.append(indent + " + ".join(items[start:start + 8]))
    return "'\n" + " +\n".join(lines) + "'"


def main():
    if len(sys.argv) != 4:
        fail("usage: write_stil.py SCAN_REPORT NETLIST OUTPUT")
    report, netlist, output = sys.argv[1:]
    ports = read_ports(netlist)
    chains = read_chains(report)
    inputs = [name for name, direction in ports if direction == "input"]
    outputs = [name for name, direction in ports if direction == "output"]
    scan_ins = [chain["in"] for chain in chains]
    scan_outs = [chain["out"] for chain in chains]
    for name in [CLOCK, TAP_CLOCK, TAP_RESET, RESET, SCAN_ENABLE] + TAP_INPUTS + scan_ins:
        if name not in inputs:
            fail(f"{netlist} has no input {name}")
    for name in TAP_OUTPUTS + scan_outs:
        if name not in outputs:
            fail(f"{netlist} has no output {name}")
    control = {CLOCK, TAP_CLOCK, TAP_RESET, RESET, SCAN_ENABLE, *TAP_INPUTS, *scan_ins}
    functional_inputs = [name for name in inputs if name not in control]
    functional_outputs = [name for name in outputs if name not in TAP_OUTPUTS and name not in scan_outs]
    longest = max(len(chain["cells"]) for chain in chains)

    text = []
    put = text.append
    put("STIL 1.0;")
    put("")
    put("Header {")
    put('    Title "Rhea-ESS scan test";')
    put(f'    Source "written by scripts/write_stil.py from {report} and {netlist}";')
    put("}")
    put("")

    # SIGNALS
    put("Signals {")
    for name, direction in ports:
        kind = "In" if direction == "input" else "Out"
        if name in scan_ins:
            put(f"    {quoted(name)} In {{ ScanIn; }}")
        elif name in scan_outs:
            put(f"    {quoted(name)} Out {{ ScanOut; }}")
        else:
            put(f"    {quoted(name)} {kind};")
    put("}")
    put("")
    put("SignalGroups {")
    put(f'    "_pi" = {group(functional_inputs, "        ")};')
    put(f'    "_po" = {group(functional_outputs, "        ")};')
    put(f'    "_si" = {group(scan_ins, "        ")} {{ ScanIn; }}')
    put(f'    "_so" = {group(scan_outs, "        ")} {{ ScanOut; }}')
    put(f'    "all_inputs" = {group(inputs, "        ")};')
    put(f'    "all_outputs" = {group(outputs, "        ")};')
    put("}")
    put("")

    # SCAN CHAINS
    # Lockup latches pass data on the low phase of their clock and add no shift, so they are annotated and not listed
    # as cells.
    put("ScanStructures {")
    for chain in chains:
        put(f'    ScanChain "chain{chain["number"]}" {{')
        put(f'        ScanLength {len(chain["cells"])};')
        put(f'        ScanIn {quoted(chain["in"])};')
        put(f'        ScanOut {quoted(chain["out"])};')
        put(f'        ScanInversion {chain["inversion"]};')
        put(f'        ScanMasterClock {quoted(CLOCK)};')
        for latch, cell, after in chain["lockups"]:
            put(f'        Ann {{* lockup latch {latch} ({cell}) after {after} *}}')
        put("        ScanCells")
        for instance, inverted in chain["cells"]:
            put(f'            {"! " if inverted else ""}{quoted(instance)}')
        put(f'            {"!" if chain["tail"] else ""};')
        put("    }")
    put("}")
    put("")

    # TIMING
    # Shift follows the 4 ns port budgets of the shift mode: inputs change 4 ns after the previous rising edge and
    # scan_out is strobed 1 ns before the next one. Capture pulses clk at the functional period.
    put("Timing {")
    put('    WaveformTable "tap" {')
    put("        Period '20ns';")
    put("        Waveforms {")
    put("            \"all_inputs\" { 01N { '0ns' D/U/N; } }")
    put("            \"all_outputs\" { LHX { '0ns' X; '11ns' L/H/X; } }")
    put("            \"clk\" { P { '0ns' D; '12ns' U; '16ns' D; } }")
    put("            \"tck\" { P { '0ns' D; '12ns' U; '16ns' D; } }")
    put("        }")
    put("    }")
    put('    WaveformTable "shift" {')
    put("        Period '10ns';")
    put("        Waveforms {")
    put("            \"all_inputs\" { 01N { '0ns' D/U/N; } }")
    put("            \"all_outputs\" { LHX { '0ns' X; '5ns' L/H/X; } }")
    put("            \"clk\" { P { '0ns' D; '6ns' U; '9ns' D; } }")
    put("        }")
    put("    }")
    put('    WaveformTable "capture" {')
    put("        Period '1.176ns';")
    put("        Waveforms {")
    put("            \"all_inputs\" { 01N { '0ns' D/U/N; } }")
    put("            \"all_outputs\" { X { '0ns' X; } }")
    put("            \"clk\" { P { '0ns' U; '0.588ns' D; } }")
    put("        }")
    put("    }")
    put("}")
    put("")

    put('PatternBurst "scan_test" {')
    put('    PatList { "chain_test"; }')
    put("}")
    put("")
    put("PatternExec {")
    put('    PatternBurst "scan_test";')
    put("}")
    put("")

    # PROCEDURES
    hold = (f'"_pi" = \\r{len(functional_inputs)} 0; "tck" = 0; "{TAP_RESET}" = 1; "tms" = 0; "tdi" = 0; '
            f'"{RESET}" = 1;')
    quiet = f'"_po" = \\r{len(functional_outputs)} X; "_so" = \\r{len(chains)} X; "tdo" = X; "tdo_en" = X;'
    put("Procedures {")
    put('    "load_unload" {')
    put('        W "shift";')
    put(f'        C {{ {hold} "{SCAN_ENABLE}" = 1; "{CLOCK}" = 0; "_si" = \\r{len(chains)} 0; {quiet} }}')
    put("        V { }")
    put(f'        Shift {{ V {{ "_si" = \\r{len(chains)} #; "_so" = \\r{len(chains)} #; "{CLOCK}" = P; }} }}')
    put("    }")
    for name, pulses in [("capture", 1), ("capture_at_speed", 2)]:
        put(f'    "{name}" {{')
        if pulses == 2:
            put("        Ann {* launch and capture pulses one functional period apart, for transition patterns *}")
        put('        W "shift";')
        put(f'        C {{ {hold} "{SCAN_ENABLE}" = 0; "{CLOCK}" = 0; "_si" = \\r{len(chains)} 0; {quiet} }}')
        put(f'        V {{ "_pi" = \\r{len(functional_inputs)} #; "_po" = \\r{len(functional_outputs)} #; }}')
        put('        W "capture";')
        put(f'        C {{ "_po" = \\r{len(functional_outputs)} X; }}')
        for _ in range(pulses):
            put(f'        V {{ "{CLOCK}" = P; }}')
        put("    }")
    put("}")
    put("")

    # TEST SETUP
    # Both resets are applied with clk running, then SCAN_MODE is loaded with 1 through the TAP. The instruction
    # register captures 0001, which shows on tdo while the new code goes in.
    put("MacroDefs {")
    put('    "test_setup" {')
    put('        W "tap";')
    put(f'        C {{ "all_inputs" = \\r{len(inputs)} 0; "all_outputs" = \\r{len(outputs)} X; "{CLOCK}" = P; '
        f'"tms" = 1; }}')
    put("        Ann {* TAP and clk domain in reset *}")
    put("        Loop 4 { V { } }")
    put(f'        V {{ "{TAP_RESET}" = 1; "{RESET}" = 1; }}')
    put("        Ann {* Test-Logic-Reset, then Run-Test/Idle *}")
    put('        Loop 5 { V { "tck" = P; } }')
    put('        V { "tms" = 0; }')
    put(f"        Ann {{* Shift-IR with SCAN_MODE ({IR_SCAN_MODE}) *}}")
    put('        V { "tms" = 1; }')
    put("        V { }")
    put('        V { "tms" = 0; }')
    put("        V { }")
    captured = "1" + "0" * (IR_LENGTH - 1)
    for index in range(IR_LENGTH):
        last = index == IR_LENGTH - 1
        bit = IR_SCAN_MODE[IR_LENGTH - 1 - index]
        put(f'        V {{ "tms" = {int(last)}; "tdi" = {bit}; "tdo" = {"H" if captured[index] == "1" else "L"}; }}')
    put('        V { "tms" = 1; "tdi" = 0; "tdo" = X; }')
    put('        V { "tms" = 0; }')
    put("        Ann {* Shift-DR of SCAN_MODE, which captures 0 and takes 1 *}")
    put('        V { "tms" = 1; }')
    put('        V { "tms" = 0; }')
    put("        V { }")
    put('        V { "tms" = 1; "tdi" = 1; "tdo" = L; }')
    put('        V { "tdi" = 0; "tdo" = X; }')
    put('        V { "tms" = 0; }')
    put("        Ann {* test_mode crosses into clk with tck stopped *}")
    put('        Loop 4 { V { "tck" = 0; } }')
    put("    }")
    put("}")
    put("")

    # CHAIN TEST
    loads = [("flush with 0011 on every chain", {chain["in"]: flush(longest) for chain in chains}),
             ("chain identity, a bit sequence of its own on each chain",
              {chain["in"]: sequence(0xACE1 ^ (chain["number"] * 0x1F3), longest) for chain in chains}),
             ("flush again, which unloads the chain identity", {chain["in"]: flush(longest) for chain in chains})]
    put('Pattern "chain_test" {')
    put('    W "tap";')
    put('    Macro "test_setup";')
    previous = None
    for label, data in loads:
        put(f"    Ann {{* {label} *}}")
        put('    Call "load_unload" {')
        for chain in chains:
            put(f'        {quoted(chain["in"])} = {data[chain["in"]]};')
        for chain in chains:
            before = previous[chain["in"]] if previous else None
            expected = unload(before, data[chain["in"]], len(chain["cells"]), chain["inversion"])
            put(f'        {quoted(chain["out"])} = {expected};')
        put("    }")
        previous = data
    put("}")

    with open(output, "w") as file:
        file.write("\n".join(text) + "\n")
    lengths = sorted({len(chain["cells"]) for chain in chains})
    print(f"write_stil: {output}, {len(chains)} chains of {' or '.join(map(str, lengths))} cells, "
          f"{sum(len(chain['lockups']) for chain in chains)} lockup latches")


if __name__ == "__main__":
    main()
