#!/usr/bin/env python3
import math
import re
import sys

from tap_idcode import read_idcode

# TAP
IR_LENGTH = 4
IR_CAPTURE = 0b0001
IR_MBIST_CTRL = 0b0011
IR_MBIST_STATUS = 0b0100
STATUS_FLAGS = ["done", "aborted", "busy"]

# RUN LENGTH
# done reaches MBIST_STATUS through a two-stage synchronizer, an edge detector and three confirming tck cycles.
TCK_HZ = 50e6
CLK_HZ = 850e6
CYCLE_BOUND = 40000
PUBLISH_TCK = 7


def hexadecimal(value, length):
    return f"({value:0{(length + 3) // 4}X})"


def macro_names(count):
    lanes, odd = divmod(count - 6, 2)
    if lanes < 0 or odd:
        print(f"write_svf: {count} macros do not fit four banks, the pair and two per lane")
        sys.exit(1)
    names = [f"L0 bank B{bank}" for bank in range(4)]
    names += ["L1/L2 pair, low half", "L1/L2 pair, high half"]
    for lane in range(lanes):
        names += [f"lane {lane} context store, low half", f"lane {lane} context store, high half"]
    return names


def main():
    if len(sys.argv) != 4:
        print("write_svf: usage: write_svf.py NETLIST TAP_RTL OUTPUT")
        sys.exit(1)
    netlist, tap_rtl, output = sys.argv[1:]
    try:
        idcode = read_idcode(tap_rtl)
    except (OSError, ValueError) as error:
        print(f"write_svf: {error}")
        sys.exit(1)
    with open(netlist) as file:
        count = sum(1 for line in file if re.match(r"\s*(fakeram|fakeregfile)\w* ", line))
    names = macro_names(count)
    status_length = len(STATUS_FLAGS) + count
    bound_tck = math.ceil(CYCLE_BOUND * TCK_HZ / CLK_HZ)
    run_tck = math.ceil((bound_tck + PUBLISH_TCK) / 100) * 100

    text = []
    put = text.append
    put(f"! Rhea-ESS memory test through the TAP, written by scripts/write_svf.py for {netlist} ({count} macros).")
    put("! clk runs at 850 MHz throughout, and rst_n stays high from before the run bit is written until")
    put("! MBIST_STATUS has been read.")
    put(f"FREQUENCY {TCK_HZ:.1E} HZ;")
    put("HIR 0;")
    put("TIR 0;")
    put("HDR 0;")
    put("TDR 0;")
    put("ENDIR IDLE;")
    put("ENDDR IDLE;")
    put("")
    put("! TAP reset, which also clears test_mode, MBIST_CTRL and MBIST_STATUS")
    put("TRST ON;")
    put("RUNTEST RESET 4 TCK ENDSTATE RESET;")
    put("TRST OFF;")
    put("STATE RESET;")
    put("STATE IDLE;")
    put("")
    put("! IDCODE, selected by the reset")
    put(f"SDR 32 TDI (00000000) TDO {hexadecimal(idcode, 32)} MASK (FFFFFFFF);")
    put("")
    put("! MBIST_CTRL: run = 1 starts the march. Capture-IR gives 01 in the two low bits.")
    put(f"SIR {IR_LENGTH} TDI {hexadecimal(IR_MBIST_CTRL, IR_LENGTH)} TDO {hexadecimal(IR_CAPTURE, IR_LENGTH)} "
        f"MASK (3);")
    put("SDR 1 TDI (1) TDO (0) MASK (1);")
    put("")
    put(f"! The specification bounds the run at {CYCLE_BOUND:,} clk cycles, which is {bound_tck:,} tck cycles at 50 MHz.")
    put(f"! {PUBLISH_TCK} more carry done into MBIST_STATUS, and the sum is rounded up to {run_tck:,}.")
    put(f"RUNTEST IDLE {run_tck} TCK ENDSTATE IDLE;")
    put("")
    put("! MBIST_STATUS, least significant bit first:")
    for index, flag in enumerate(STATUS_FLAGS):
        put(f"!   bit {index}: {flag}, expected {1 if flag == 'done' else 0}")
    for index, name in enumerate(names):
        put(f"!   bit {len(STATUS_FLAGS) + index}: fail bit of macro {index}, {name}, expected 0")
    put(f"SIR {IR_LENGTH} TDI {hexadecimal(IR_MBIST_STATUS, IR_LENGTH)} TDO {hexadecimal(IR_CAPTURE, IR_LENGTH)} "
        f"MASK (3);")
    put(f"SDR {status_length} TDI {hexadecimal(0, status_length)} TDO {hexadecimal(1, status_length)} "
        f"MASK {hexadecimal((1 << status_length) - 1, status_length)};")

    with open(output, "w") as file:
        file.write("\n".join(text) + "\n")
    print(f"write_svf: {output}, {count} macros, MBIST_STATUS of {status_length} bits read after {run_tck} tck cycles")


if __name__ == "__main__":
    main()
