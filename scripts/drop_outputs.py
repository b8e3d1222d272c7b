#!/usr/bin/env python3
import re
import sys


def drop_outputs(text, ports):
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header = re.sub(r"(,\s*)?\b" + re.escape(port) + r"\b(\s*,)?",
                        lambda m: "," if m.group(1) and m.group(2) else "", header, count=1)
        body, found = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                              lambda m: "wire" + (m.group(1) or "") + " " + port + ";", body, count=1)
        if not found:
            sys.exit(f"no output {port} in the netlist")
    return header + body


def main():
    path, ports = sys.argv[1], sys.argv[2:]
    sys.stdout.write(drop_outputs(open(path).read(), ports))


if __name__ == "__main__":
    main()
