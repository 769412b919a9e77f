"""A copy of a flat netlist whose top module has fewer outputs.

The equivalence of a scan-stitched netlist with the RTL holds scan_en at 0 and takes the scan outputs off both sides:
the RTL holds them at 0, the netlist drives them from the ends of the chains through gates that test_mode opens. This
script writes the copy of the netlist: each named output leaves the top module's port list and its declaration turns
into a wire, so the pads and gates that drive it stay and nothing else changes. It stops with an error if a named
port is not an output of the top module or its declaration is not found exactly once.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port of the top module to drop")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        sys.exit(f"netlist_drop_outputs: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"netlist_drop_outputs: {port} is not a port of {args.top}")
    kept = [port for port in ports if port not in args.port]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        found = declaration.findall(body)
        if len(found) != 1:
            sys.exit(f"netlist_drop_outputs: the output declaration of {port} is found {len(found)} times, not once")
        body = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
    new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"
    with open(args.output, "w") as out:
        out.write(text[:header.start()] + new_header + body + text[body_end:])
    print(f"netlist_drop_outputs: {', '.join(args.port)} dropped from {args.top}, {len(kept)} ports kept")


if __name__ == "__main__":
    main()
