import argparse
import csv
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, required=True)
parser.add_argument("--except", dest="excepted", default="")
parser.add_argument("folder")
arguments = parser.parse_args()
excepted = set(arguments.excepted.split())


def read(side, corner):
    path = os.path.join(arguments.folder, "%s_%s.tsv" % (side, corner))
    with open(path) as table:
        return {row["port"]: row for row in csv.DictReader(table, delimiter="\t")}


# SETUP AT SS, HOLD AT FF
# Each side is held to the one before it: the hand-off constraints to the block's own, and the
# model to the block under the hand-off constraints.
checks = [("setup", "SS"), ("hold", "FF")]
sides = ["own", "block", "model"]
tables = {(side, corner): read(side, corner) for side in sides for _, corner in checks}

shown = ["rx_tdata[0]", "rx_tvalid", "ack_in_tvalid", "axi_awready", "axi_bvalid", "apb_pwdata[0]", "rst_n",
         "fwd_tdata[0]", "fwd_tvalid", "ack_out_tvalid", "axi_awvalid", "axi_wdata[0]", "cpl_tvalid",
         "apb_prdata[0]"]

faults = []
worst = {}
compared = {}
for check, corner in checks:
    for reference, side in zip(sides, sides[1:]):
        ours, theirs = tables[(reference, corner)], tables[(side, corner)]
        if set(ours) != set(theirs):
            faults.append("%s at %s: %s and %s have different ports" % (check, corner, reference, side))
            continue
        for port, row in ours.items():
            first, second = row[check], theirs[port][check]
            if first == "none" and second == "none":
                continue
            if first == "none" or second == "none":
                faults.append("%s %s: timed on one side only (%s %s, %s %s)" % (port, check, reference, first,
                                                                               side, second))
                continue
            if port in excepted:
                continue
            difference = float(second) - float(first)
            key = (check, side, row["direction"])
            compared[key] = compared.get(key, 0) + 1
            if key not in worst or abs(difference) > abs(worst[key][1]):
                worst[key] = (port, difference)
            if abs(difference) > arguments.tolerance:
                faults.append("%s %s: %s %s against %s %s ps" % (port, check, side, second, reference, first))

# TABLE
columns = ["own", "hand-off", "model"]
print("%-18s %-6s | %-26s | %-26s" % ("", "", "setup slack at SS (ps)", "hold slack at FF (ps)"))
print("%-18s %-6s | %8s %8s %8s | %8s %8s %8s" % ("port", "dir", *columns, *columns))
listed = shown + sorted({port for port, _ in worst.values()} - set(shown))
for port in listed:
    row = tables[("own", "SS")].get(port)
    if row is None:
        continue
    cells = [tables[(side, corner)][port][check] for check, corner in checks for side in sides]
    print("%-18s %-6s | %8s %8s %8s | %8s %8s %8s" % (port, row["direction"], *cells))
print()
for (check, side, direction), (port, difference) in sorted(worst.items()):
    reference = sides[sides.index(side) - 1]
    print("%s, %s against %s, %ss: %d ports, largest difference %+.2f ps (%s)"
          % (check, side, reference, direction, compared[(check, side, direction)], difference, port))
print("not compared: %s" % (" ".join(sorted(excepted)) or "none"))

if faults:
    print("%d differences over %.0f ps, first: %s" % (len(faults), arguments.tolerance, faults[0]))
    print("handoff check: FAIL")
    sys.exit(1)
print("handoff check: every port within %.0f ps" % arguments.tolerance)
