#!/usr/bin/env python3
"""A netlist with the spare flops that late changes took renamed to the registers that they hold."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist, or - for standard input")
    parser.add_argument("maps", nargs="*", help="files of 'spare register' lines")
    arguments = parser.parse_args()

    text = sys.stdin.read() if arguments.netlist == "-" else open(arguments.netlist).read()
    for path in arguments.maps:
        with open(path) as handle:
            for line in handle:
                if not line.strip():
                    continue
                spare, register = line.split()
                text, found = re.subn(r"^(\s*\S+\s+)" + re.escape(spare) + r"(\s*\()",
                                      lambda match: f"{match.group(1)}\\{register} {match.group(2).lstrip()}",
                                      text, count=1, flags=re.M)
                if not found:
                    sys.exit(f"rename_registers: no cell {spare} in the netlist")
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
