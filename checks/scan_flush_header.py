#!/usr/bin/env python3

import argparse
import sys

CHAIN_COUNT = 16


def read_chains(path):
    # "chain N LENGTH scan_in[N] scan_out[N] INVERSIONS" lines of the flow's chain report
    chains = {}
    flops = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 6:
                    raise ValueError(f"cannot read the line {line.strip()}")
                chain = int(words[1])
                if words[3] != f"scan_in[{chain}]" or words[4] != f"scan_out[{chain}]":
                    raise ValueError(f"chain {chain} runs from {words[3]} to {words[4]}")
                chains[chain] = (int(words[2]), int(words[5]))
            else:
                flops[int(words[0])] = flops.get(int(words[0]), 0) + 1
    for chain, (length, inversions) in chains.items():
        if flops.get(chain, 0) != length:
            raise ValueError(f"chain {chain}: length {length}, but {flops.get(chain, 0)} flops listed")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise ValueError(f"chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return chains


# exits 2 on a report that cannot be read
def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the flow's chain report")
    parser.add_argument("header", help="SystemVerilog include written for the scan flush bench")
    options = parser.parse_args(arguments)

    try:
        chains = read_chains(options.report)
    except (OSError, ValueError) as error:
        print(f"scan_flush_header: cannot read {options.report}: {error}", file=sys.stderr)
        return 2

    lengths = ", ".join(str(chains[chain][0]) for chain in range(CHAIN_COUNT))
    inverts = ", ".join(str(chains[chain][1] % 2) for chain in range(CHAIN_COUNT))
    lines = [
        f"// written by checks/scan_flush_header.py from {options.report}",
        f"localparam int CHAIN_COUNT = {CHAIN_COUNT};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};",
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};",
    ]
    with open(options.header, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_flush_header: {options.header}, lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
