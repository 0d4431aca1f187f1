"""Copy of a tile's Liberty model whose clock-to-output arcs start at the
tile's earliest clock branch.

write_timing_model takes each output's arc from the tile's latest clock
branch, so an output launched from an earlier branch leaves the tile sooner
than the model says. The copy moves every rising_edge arc earlier by the
span between the model's own max_clock_tree_path and min_clock_tree_path,
rise and fall apart, so that hold repair at the top covers every branch.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def tree_path(kind, edge):
    pattern = r"timing_type : %s_clock_tree_path;(?:(?!timing\(\)).)*?cell_%s\(scalar\) \{\s*values\(\"([-0-9.]+)\"\)"
    match = re.search(pattern % (kind, edge), text, re.S)
    if match is None:
        sys.exit("%s: no %s_clock_tree_path for %s" % (source, kind, edge))
    return float(match.group(1))


span = {edge: tree_path("max", edge) - tree_path("min", edge) for edge in ("rise", "fall")}

lines = []
arcs = 0
in_edge_arc = False
edge = None
for line in text.splitlines(keepends=True):
    stripped = line.strip()
    if stripped.startswith("timing()"):
        in_edge_arc = False
    elif stripped == "timing_type : rising_edge;":
        in_edge_arc = True
    elif in_edge_arc and stripped.startswith(("cell_rise(", "cell_fall(")):
        edge = "rise" if stripped.startswith("cell_rise(") else "fall"
    elif in_edge_arc and edge and stripped.startswith("values("):
        numbers = re.search(r'values\("([^"]*)"\)', line).group(1)
        moved = ",".join("%.5f" % (float(value) - span[edge]) for value in numbers.split(","))
        line = line.replace(numbers, moved)
        arcs += 1
        edge = None
    elif stripped.startswith(("rise_transition(", "fall_transition(")):
        edge = None
    lines.append(line)

if arcs == 0:
    sys.exit("%s: no rising_edge arcs found" % source)
open(target, "w").write("".join(lines))
print("%s: %d arc tables moved earlier by %.1f ps (rise) and %.1f ps (fall)"
      % (target, arcs, span["rise"], span["fall"]))
