#!/usr/bin/env python3
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(root, "model"))

from cas_model import COSINE_TABLE  # noqa: E402

lines = [
    "// Quarter-wave cosine table of the rotator, written by scripts/write_cosine_table.py from the model.",
    "package cas_cosine_pkg;",
    "",
    "  // 2047 cos(2 pi index / 1024) rounded half up, index 0 to 256",
    "  function automatic logic [10:0] quarter_cosine(input logic [8:0] index);",
    "    case (index)",
]
for index, value in enumerate(COSINE_TABLE):
    lines.append(f"      9'd{index}: quarter_cosine = 11'd{value};")
lines += [
    "      default: quarter_cosine = 11'd0;",
    "    endcase",
    "  endfunction",
    "",
    "endpackage",
]

with open(os.path.join(root, "rtl", "cas_cosine_pkg.sv"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
