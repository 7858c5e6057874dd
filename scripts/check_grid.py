import collections
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: check_grid.py DEF MAX_GAP_UM")
def_path, max_gap = sys.argv[1], float(sys.argv[2])
text = open(def_path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

# VIAS FROM METAL1
vias = text[text.index("\nVIAS "):text.index("\nEND VIAS")]
first_cuts = {name for name, layers in re.findall(r"^\s+- (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", vias, re.M) if layers.split()[:2] == ["Metal1", "Via1"]}
if not first_cuts:
    sys.exit(f"GRID FAIL: no via from Metal1 in the VIAS section of {def_path}")

# RAILS AND STACKS
special = text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]
failures = []
report = []
for block in re.split(r"\n    - ", special)[1:]:
    net = block.split()[0]
    rails = re.findall(r"Metal1 \d+ \+ SHAPE FOLLOWPIN \( (\d+) (\d+) \) \( (\d+) \S+ \)", block)
    stacks = collections.defaultdict(list)
    for x, y, via in re.findall(r"\( (\d+) (\d+) \) (\S+)", block):
        if via in first_cuts:
            stacks[int(y)].append(int(x))
    if not rails:
        failures.append(f"{net} has no Metal1 rail")
        continue
    widest = (0.0, None)
    for left, y, right in rails:
        left, y, right = int(left), int(y), int(right)
        points = [left] + sorted(x for x in stacks[y] if left <= x <= right) + [right]
        gap = max(b - a for a, b in zip(points, points[1:])) / units
        where = f"rail y={y / units:.2f} from x={left / units:.1f} to {right / units:.1f}, {len(points) - 2} stacks"
        if gap > max_gap:
            failures.append(f"{net} {where}, gap {gap:.1f} um")
        if gap > widest[0]:
            widest = (gap, where)
    report.append(f"{net} {len(rails)} rail segments, widest gap {widest[0]:.1f} um ({widest[1]})")

# RESULT
if failures:
    print(f"GRID FAIL: {len(failures)} rail segments with a gap between stacks over {max_gap} um")
    for line in failures[:10]:
        print(f"  {line}")
    sys.exit(1)
print(f"GRID PASS: every rail has a stack at least every {max_gap} um; " + "; ".join(report))
