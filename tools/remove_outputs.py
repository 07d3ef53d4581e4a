#!/usr/bin/env python3

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_outputs.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\\?[\w$]+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_outputs: no module header in {source}")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_outputs: {source} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_outputs: no output declaration of {port} in {source}")

    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
