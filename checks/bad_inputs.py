#!/usr/bin/env python3
import argparse
import re
import sys


def slvt(text):
    return re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text)


# a register on one branch of the scan-enable tree, as a flip-flop that samples scan_en would be
def registered_scan_enable(text):
    match = re.search(r"BUFx\w+ (\S+) \(\.A\((\S+?)\),\s*\.Y\(scan_enable_0_0\)\);", text)
    if not match:
        raise LookupError("no buffer drives scan_enable_0_0")
    cells = (f"INVx1_ASAP7_75t_R bad_enable_inv (.A({match.group(2)}), .Y(bad_enable_n));\n"
             f" DFFHQNx1_ASAP7_75t_R {match.group(1)} (.CLK(clk), .D(bad_enable_n), .QN(scan_enable_0_0));")
    text = text[:match.start()] + cells + text[match.end():]
    return re.sub(r"(\bwire scan_enable_0_0;)", r"\1\n wire bad_enable_n;", text, count=1)


# an engine pin that lost its connection in the top's netlist: engine 3's result credit
def disconnected_pin(text):
    match = re.search(r"\bpdec_engine\s+u_engine_3\s*\((.*?)\);", text, re.S)
    if not match:
        raise LookupError("no instance u_engine_3 of pdec_engine")
    body, count = re.subn(r"\.res_credit\s*\(\s*[^()]*?\s*\)", ".res_credit()", match.group(1))
    if count != 1:
        raise LookupError(f"u_engine_3 has {count} connections of res_credit")
    return text[:match.start(1)] + body + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["slvt", "registered_scan_enable", "disconnected_pin"])
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    text = {"slvt": slvt, "registered_scan_enable": registered_scan_enable,
            "disconnected_pin": disconnected_pin}[args.kind](text)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
