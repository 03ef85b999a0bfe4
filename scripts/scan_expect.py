#!/usr/bin/env python3
import sys

HEADER = ["chain", "position", "instance", "cell", "kind", "path_inverts", "cell_inverts", "link_um"]


def main():
    report, output = sys.argv[1], sys.argv[2]
    with open(report) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"scan_shift: FAIL, {report} does not start with the expected header")

    flops = {}
    inversions = {}
    ends = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            chain = int(fields[0])
            path_inverts = int(fields[5])
            cell_inverts = int(fields[6])
            kind = fields[4]
        except (IndexError, ValueError):
            sys.exit(f"scan_shift: FAIL, line {number} of {report} cannot be read: {line}")
        if len(fields) != len(HEADER) or kind not in ("port_in", "flop", "latch", "port_out"):
            sys.exit(f"scan_shift: FAIL, line {number} of {report} cannot be read: {line}")
        flops[chain] = flops.get(chain, 0) + (kind == "flop")
        inversions[chain] = inversions.get(chain, 0) + path_inverts + cell_inverts
        if kind == "port_out":
            ends.add(chain)

    chains = sorted(flops)
    if chains != list(range(len(chains))) or ends != set(chains):
        sys.exit(f"scan_shift: FAIL, {report} lists chains {chains}, ending ones {sorted(ends)}")

    # Chain 0 sits in the lowest bits, as scan_in[0] does.
    lengths = ", ".join(f"16'd{flops[chain]}" for chain in reversed(chains))
    inverted = "".join(str(inversions[chain] % 2) for chain in reversed(chains))
    with open(output, "w") as file:
        file.write(f"localparam int CHAINS = {len(chains)};\n")
        file.write(f"localparam logic [CHAINS*16-1:0] LENGTHS = {{{lengths}}};\n")
        file.write(f"localparam logic [CHAINS-1:0] INVERTED = {len(chains)}'b{inverted};\n")
    for chain in chains:
        print(f"scan_shift: chain {chain} reported with {flops[chain]} flops, "
              f"{'inverting' if inversions[chain] % 2 else 'not inverting'}")


if __name__ == "__main__":
    main()
