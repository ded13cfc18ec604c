#!/usr/bin/env python3

import argparse
import re
import shutil
import sys
from pathlib import Path

LATE_STAGE = """    reg        late_even;
    reg        late_odd;
    reg [6:0]  late_address;
    reg [63:0] late_data;

    always @(posedge gated_clk) begin
        late_even <= write_even;
        late_odd <= write_odd;
        late_address <= write_address;
        late_data <= write_data;
    end

"""
EDITS = [
    (r"\.wen(\s*)\(\s*write_(even|odd)\s*\)", r".wen\1(late_\2)", 2),
    (r"\.waddr(\s*)\(\s*write_address\s*\)", r".waddr\1(late_address)", 2),
    (r"\.wdata(\s*)\(\s*write_data\s*\)", r".wdata\1(late_data)", 2),
    (r"^(\s*regfile_128x64_1r1w\s+u_buffer_even\b)", LATE_STAGE + r"\1", 1),
]


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL with one more register ahead of the RS buffer write.")
    parser.add_argument("rtl", type=Path)
    parser.add_argument("copy", type=Path)
    options = parser.parse_args()

    if options.copy.exists():
        shutil.rmtree(options.copy)
    shutil.copytree(options.rtl, options.copy, ignore=shutil.ignore_patterns("macros"))
    decoder = options.copy / "rs_decoder.v"
    text = decoder.read_text()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != expected:
            print(f"late buffer: FAIL, {count} matches of {pattern} in {decoder}, {expected} expected")
            sys.exit(1)
    decoder.write_text(text)
    print(f"late buffer: RS buffer writes one cycle later in {options.copy}")


if __name__ == "__main__":
    main()
