"""Worst node of each rail in the voltage files of scripts/ir_estimate.tcl.

usage: python3 scripts/ir_worst.py FOLDER...
VDD drop counts from the highest node of the rail, VSS drop from 0 V; the
macros and the standard cells are reported apart, with the count of nodes
past 2% of the 0.7 V supply.
"""
import csv
import sys

LIMIT = 0.02 * 0.7


def main(folders):
    status = 0
    for folder in folders:
        for net in ("VDD", "VSS"):
            try:
                with open(f"{folder}/{net}.csv") as stream:
                    rows = list(csv.DictReader(stream))
            except OSError as error:
                print(f"{folder} {net}: {error}")
                status = 1
                continue
            if not rows:
                print(f"{folder} {net}: no nodes")
                status = 1
                continue
            top = max(float(row["Voltage"]) for row in rows) if net == "VDD" else 0.0

            def drop(row):
                value = float(row["Voltage"])
                return top - value if net == "VDD" else value

            macros = [row for row in rows if "u_macro" in row["Instance"]]
            cells = [row for row in rows if "u_macro" not in row["Instance"]]
            line = f"{folder} {net}:"
            for label, group in (("macros", macros), ("cells", cells)):
                if group:
                    worst = max(group, key=drop)
                    line += (f" {label} {drop(worst) * 1000:.1f} mV at {worst['Instance']}"
                             f" ({worst['X location']}, {worst['Y location']});")
            line += f" nodes past 2%: {sum(1 for row in rows if drop(row) > LIMIT)} of {len(rows)}"
            print(line)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
