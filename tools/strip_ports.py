#!/usr/bin/env python3
import re
import sys


def strip(text, top, ports):
    start = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(top), text)
    if not start:
        raise SystemExit(f"strip_ports: no module {top}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";") + 1
    header = body[:header_end]
    for port in ports:
        header, count = re.subn(r"(,\s*)?\b%s\b(\s*,)?" % re.escape(port),
                                lambda m: "," if m.group(1) and m.group(2) else "", header, count=1)
        if count != 1:
            raise SystemExit(f"strip_ports: {port} is not a port of {top}")
    rest = body[header_end:]
    for port in ports:
        rest, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, rest, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"strip_ports: no output declaration of {port}")
    return text[:start.start()] + header + rest + text[end:]


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: strip_ports.py NETLIST TOP OUTPUT PORT..")
    netlist, top, output, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(netlist) as source:
        text = source.read()
    with open(output, "w") as target:
        target.write(strip(text, top, ports))


if __name__ == "__main__":
    main()
