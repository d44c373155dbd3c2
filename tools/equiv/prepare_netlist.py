#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\S+)\s*\(")
OUTPUT = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+(\w+)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as source:
        lines = source.read().split("\n")

    result = []
    in_top = False
    removed = set()
    scan_flops = 0
    tied = 0
    index = 0
    while index < len(lines):
        line = lines[index]

        # port list of the top
        if re.match(r"^\s*module\s+%s\b" % re.escape(args.top), line):
            in_top = True
            header = [line]
            while ");" not in header[-1]:
                index += 1
                header.append(lines[index])
            text = "\n".join(header)
            opening = text.index("(") + 1
            closing = text.rindex(")")
            ports = [port.strip() for port in text[opening:closing].split(",")]
            kept = [port for port in ports if port not in args.remove_port]
            result.append(text[:opening] + ",\n    ".join(kept) + text[closing:])
            index += 1
            continue
        if in_top and re.match(r"^\s*endmodule\b", line):
            in_top = False

        # removed outputs stay as wires for their drivers
        match = OUTPUT.match(line)
        if in_top and match and match.group(3) in args.remove_port:
            result.append("%swire%s %s;" % (match.group(1), match.group(2) or "", match.group(3)))
            removed.add(match.group(3))
            index += 1
            continue

        # flops swapped before stitching have SCE and SCD open, which the checker refuses,
        # so they get scan_en and a constant as a stitched flop sees in functional mode
        if in_top and INSTANCE.match(line):
            block = [line]
            while not block[-1].rstrip().endswith(");"):
                index += 1
                block.append(lines[index])
            text = "\n".join(block)
            scan_flops += 1
            opened = text
            for pin, value in (("SCE", args.scan_enable), ("SCD", "1'b0")):
                if re.search(r"\.%s\s*\(\s*\)" % pin, text):
                    text = re.sub(r"\.%s\s*\(\s*\)" % pin, ".%s(%s)" % (pin, value), text)
                elif not re.search(r"\.%s\s*\(" % pin, text):
                    head, tail = text.rsplit(");", 1)
                    text = "%s,\n    .%s(%s));%s" % (head, pin, value, tail)
            if text != opened:
                tied += 1
            result.append(text)
            index += 1
            continue

        result.append(line)
        index += 1

    missing = set(args.remove_port) - removed
    if missing:
        sys.exit("no output %s in module %s" % (", ".join(sorted(missing)), args.top))
    with open(args.output, "w") as target:
        target.write("\n".join(result))
    print("scan flops %d, scan pins tied on %d, ports removed: %s"
          % (scan_flops, tied, " ".join(sorted(removed)) or "none"))


if __name__ == "__main__":
    main()
