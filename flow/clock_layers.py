"""Routed clk wire by layer and by role, read from a routed DEF.

The roles are those of the clock picture: the trunk runs from the clk pin to the unit-level clock
gates; the upper levels are every other clock net of the clk tree that drives a clock cell (the
levels below the unit gates and the branches off the trunk); a leaf net drives only registers
and macros. Wire length is the sum of the routed centre lines on each layer, and a via counts
once. The output is a table in reStructuredText and one line per role and layer in CSV.

Environment: CLOCK_DEF (the routed DEF), CLOCK_CSV (written), CLOCK_ROOT (default clk).
"""
import collections
import os
import re
import sys

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_64x256.lef",
    "lef/fakeram_256x64.lef",
]
def_path = os.environ["CLOCK_DEF"]
csv_path = os.environ["CLOCK_CSV"]
root_pin = os.environ.get("CLOCK_ROOT", "clk")
routing_layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
roles = ["trunk", "upper", "leaf"]

outputs = collections.defaultdict(set)
for name in lef_files:
    macro = pin = None
    with open(os.path.join(platform, name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)


def statements(section):
    inside = False
    text = []
    with open(def_path) as design:
        for line in design:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            text.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []
    raise SystemExit(f"no {section} section in {def_path}")


dbu_per_micron = None
with open(def_path) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_micron = int(line.split()[3])
            break
if not dbu_per_micron:
    raise SystemExit(f"no units in {def_path}")

masters = {}
for statement in statements("COMPONENTS"):
    words = statement.split()
    masters[words[1]] = words[2]

connection = re.compile(r"\( (\S+) (\S+) \)")
wire_start = re.compile(r"(?:\+ ROUTED|NEW) (\w+)")
point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
via_name = re.compile(r"\) (\w+)(?: [NSEWF]+)? ?$")
drivers = {}
loads = {}
length = {}
vias = {}
for statement in statements("NETS"):
    if "+ USE CLOCK" not in statement:
        continue
    head, _, rest = statement.partition(" + ")
    name = head.split()[1]
    members = connection.findall(head)
    driver = [member for member in members
              if member[0] == "PIN" or member[1] in outputs.get(masters.get(member[0]), ())]
    if len(driver) != 1:
        raise SystemExit(f"clock net {name} has {len(driver)} drivers")
    drivers[name] = driver[0]
    loads[name] = [member[0] for member in members if member != driver[0] and member[0] != "PIN"]
    by_layer = collections.Counter()
    via_count = collections.Counter()
    for piece in re.split(r"(?=\+ ROUTED |NEW )", rest):
        piece = piece.strip()
        start = wire_start.match(piece)
        if not start:
            continue
        layer = start.group(1)
        if " RECT " in piece or " VIRTUAL " in piece:
            continue
        x = y = None
        previous = None
        for px, py in point.findall(piece):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            if previous:
                by_layer[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        tail = piece.split(";")[0].rstrip()
        found = via_name.search(tail)
        if found and not found.group(1).startswith("M"):
            via_count[found.group(1)] += 1
    length[name] = by_layer
    vias[name] = via_count

net_of_driver = {driver[0]: net for net, driver in drivers.items() if driver[0] != "PIN"}
roots = [net for net, driver in drivers.items() if driver == ("PIN", root_pin)]
if len(roots) != 1:
    raise SystemExit(f"{len(roots)} clock nets start at the pin {root_pin}")
in_tree = set()
front = roots
while front:
    following = []
    for net in front:
        in_tree.add(net)
        following += [net_of_driver[load] for load in loads[net]
                      if load in net_of_driver and net_of_driver[load] not in in_tree]
    front = following

unit_gates = sorted(name for name in masters if re.fullmatch(r"u_\w+\.u_clock_gate(_region\d+)?\.u_icg", name))
if not unit_gates:
    raise SystemExit("no unit-level clock gates in the layout")
input_net = {load: net for net in drivers for load in loads[net] if load in net_of_driver}
trunk = set()
for gate in unit_gates:
    net = input_net[gate]
    while net not in trunk:
        trunk.add(net)
        if drivers[net][0] == "PIN":
            break
        net = input_net[drivers[net][0]]
leaves = {net for net in in_tree if not any(load in net_of_driver for load in loads[net])}


def role(net):
    if net in trunk:
        return "trunk"
    return "leaf" if net in leaves else "upper"


table = collections.defaultdict(collections.Counter)
nets = collections.Counter()
for net in in_tree:
    table[role(net)].update(length[net])
    nets[role(net)] += 1
used = [layer for layer in routing_layers if any(table[name][layer] for name in roles)]
with open(csv_path, "w") as out:
    out.write("role,nets,layer,length_um\n")
    for name in roles:
        for layer in used:
            out.write(f"{name},{nets[name]},{layer},{table[name][layer] / dbu_per_micron:.1f}\n")

print(f"{root_pin} tree: {len(in_tree)} clock nets, {len(unit_gates)} unit gates, "
      f"{nets['trunk']} trunk nets, {nets['upper']} upper-level nets, {nets['leaf']} leaf nets")
header = ["role", "nets"] + used + ["total (um)", "M5 and up"]
rows = []
for name in roles + ["all"]:
    counts = table[name] if name != "all" else sum((table[n] for n in roles), collections.Counter())
    total = sum(counts[layer] for layer in used)
    upper = sum(counts[layer] for layer in used if layer in ("M5", "M6", "M7", "M8", "M9"))
    share = f"{100.0 * upper / total:.1f}%" if total else "-"
    count = nets[name] if name != "all" else sum(nets.values())
    rows.append([name, str(count)] + [f"{counts[layer] / dbu_per_micron:.0f}" for layer in used]
                + [f"{total / dbu_per_micron:.0f}", share])
widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
rule = " ".join("=" * width for width in widths)
print(rule)
print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)))
print(rule)
for row in rows:
    print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)))
print(rule)
sys.exit(0)
