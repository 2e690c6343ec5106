import re
import sys

netlist_path, wrapper_path = sys.argv[1:3]

# PORTS OF THE BLOCK
ports = []
with open(netlist_path) as netlist:
    for line in netlist:
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
        if match:
            ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif ports and not line.strip().startswith(("input", "output", "inout")):
            break
if not ports:
    sys.exit("no ports found in " + netlist_path)

# WRAPPER
# The top has the block's ports under the same names, so the block's own constraints apply to it.
lines = ["module rotuma_crf_wrapper (" + ", ".join(name for _, _, name in ports) + ");"]
for direction, width, name in ports:
    lines.append("  %s %s%s;" % (direction, width + " " if width else "", name))
lines.append("  rotuma_crf u_block (")
lines.append(",\n".join("    .%s(%s)" % (name, name) for _, _, name in ports))
lines.append("  );")
lines.append("endmodule")
with open(wrapper_path, "w") as wrapper:
    wrapper.write("\n".join(lines) + "\n")
