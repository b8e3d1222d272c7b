#!/usr/bin/env python3
"""Library cells whose function has no spare in a level's spare group, so that a late change synthesized
without them can be made on spare cells alone."""
import argparse
import re
import sys

FAMILY = re.compile(r"^(.*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$")


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("place_script", help="the level's placement script, which sets spare_mix")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--keep", nargs="*", default=[], help="families that synthesis keeps without a spare")
    arguments = parser.parse_args()

    with open(arguments.place_script) as handle:
        text = handle.read()
    mix = re.search(r"^set spare_mix \{(.*?)^\}", text, re.S | re.M)
    if not mix:
        raise SystemExit(f"spare_functions: {arguments.place_script} sets no spare_mix")
    allowed = {family(master) for master in mix.group(1).split()[0::2]} | set(arguments.keep)

    masters = []
    for path in arguments.lef:
        with open(path) as handle:
            for match in re.finditer(r"^MACRO (\S+)\s+CLASS (\S+)", handle.read(), re.M):
                if match.group(2) == "CORE" and "ASAP7_75t" in match.group(1):
                    masters.append(match.group(1))
    if not masters:
        raise SystemExit("spare_functions: no core cell in the LEFs")
    print(" ".join(sorted(master for master in masters if family(master) not in allowed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
