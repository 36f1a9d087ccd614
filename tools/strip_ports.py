import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        print(f"strip_ports: no module {args.top} in {args.netlist}")
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        print(f"strip_ports: {args.top} has no port {' '.join(missing)}")
        return 1
    kept = [port for port in ports if port not in args.port]
    start, end = header.span(1)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # The port stays as a wire, so the cells that drive it are unchanged
    for port in args.port:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, flags=re.M)
        if count != 1:
            print(f"strip_ports: {count} output declarations of {port} in {args.top}")
            return 1

    with open(args.output, "w") as out:
        out.write(text[:start] + ",\n    ".join(kept) + text[end:body_start] + body + text[body_end:])
    print(f"strip_ports: {len(args.port)} ports taken off {args.top}, {len(kept)} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
