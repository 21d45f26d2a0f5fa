#!/usr/bin/env python3
"""Cell counts of a flat netlist, as the sign-off size figure takes them."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

counts = collections.Counter()
for line in open(sys.argv[1]):
    match = INSTANCE.match(line)
    if match and match.group(1) not in KEYWORDS:
        counts[match.group(1)] += 1

total = sum(counts.values())
buffers = sum(n for cell, n in counts.items() if re.match(r"(BUF|HB\d|TIE)", cell))
flops = sum(n for cell, n in counts.items() if cell.startswith(("DFF", "SDF")))
inverters = sum(n for cell, n in counts.items() if cell.startswith("INV"))
slvt = sum(n for cell, n in counts.items() if cell.endswith("_SL"))
macros = sum(n for cell, n in counts.items() if cell.startswith("fakeram"))
print(f"cells {total}")
print(f"logic cells {total - buffers} (buffers and ties aside)")
print(f"flops {flops}")
print(f"inverters {inverters}")
print(f"macros {macros}")
print(f"SLVT {slvt} ({100.0 * slvt / total:.1f}%)")
