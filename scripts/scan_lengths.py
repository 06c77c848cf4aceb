#!/usr/bin/env python3
"""Scan chain lengths reported by placement."""

import argparse
import re
import sys

CHAIN = re.compile(r"^Chain scan_in\[(\d+)\] to scan_out\[(\d+)\] on (\w+): (\d+) flops$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="placement log that stitched the chains")
    parser.add_argument("chains", type=int, help="number of chains the level has")
    parser.add_argument("output", help="simulator argument file to write")
    args = parser.parse_args()

    # Read every chain line
    chains = {}
    with open(args.log) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if not line.startswith("Chain "):
                continue
            match = CHAIN.match(line)
            if not match:
                sys.exit(f"{args.log}:{number}: chain line not understood: {line}")
            scan_in, scan_out, clock, length = match.groups()
            if scan_in != scan_out:
                sys.exit(f"{args.log}:{number}: chain joins scan_in[{scan_in}] to scan_out[{scan_out}]")
            chain = int(scan_in)
            if chain in chains:
                sys.exit(f"{args.log}:{number}: chain {chain} is reported twice")
            chains[chain] = (clock, int(length))

    # Require exactly the level's chains
    missing = [chain for chain in range(args.chains) if chain not in chains]
    extra = [chain for chain in chains if chain >= args.chains]
    if missing or extra:
        sys.exit(f"{args.log}: chains missing {missing}, chains beyond the level {extra}")

    # Write the simulator arguments
    with open(args.output, "w") as output:
        for chain in range(args.chains):
            clock, length = chains[chain]
            output.write(f"+length{chain}={length} +clock{chain}={clock}\n")
            print(f"Chain {chain}: {length} flops on {clock} in the layout")


if __name__ == "__main__":
    main()
