# ============================================================================
# floorplan.py : placement regions for nextpnr, run before placement
# ============================================================================
# nextpnr runs this file with --pre-place and a global ctx. The region table
# comes from FLOORPLAN, and the fill of every region goes to FLOORPLAN_REPORT.
import collections
import os
import re
import sys

sys.path.insert(0, "flow")
from place_map import FABRIC, REGION_ATTRIBUTE, read_regions  # noqa: E402

# A box whose cells take more than this share of its bels of one type is
# refused, because the die is 81 % full and unconstrained units share it.
FILL_LIMIT = 0.70

# Ports that tie cells into one placement cluster: carry chains, wide
# functions, distributed RAM, and every flip-flop with the LUT that drives its
# DI. A cluster is legal only if every member lies in its region, and the
# static legaliser never gives up on one that cannot, so every cluster is
# given one region. The RAMW block cells of a distributed RAM have no nets and
# join it by name.
CLUSTER_OUT = {"FCO", "OFX", "WCKO", "WREO"} | {f"WDO{i}" for i in range(4)} | {f"WADO{i}" for i in range(4)}
CLUSTER_IN = {"F1", "DI"}
RAMW_BLOCK = re.compile(r"\$RAMW_BLOCK\d$")

regions = read_regions(os.environ["FLOORPLAN"])
by_length = sorted(regions, key=lambda row: -len(row[0]))

# fabric bels per tile
bels = collections.defaultdict(collections.Counter)
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in FABRIC:
        loc = ctx.getBelLocation(bel)
        bels[(loc.x, loc.y)][kind] += 1

# unplaced fabric cells and their prefixes
kind_of = {}
prefix_of = {}
for name, cell in ctx.cells:
    if str(cell.type) not in FABRIC or cell.bel is not None:
        continue
    kind_of[name] = str(cell.type)
    for prefix, _box, _reason in by_length:
        if name.startswith(prefix):
            prefix_of[name] = prefix
            break

# clusters
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for name, cell in ctx.cells:
    if name not in kind_of:
        continue
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None:
            continue
        driver = net.driver.cell.name
        linked = port_name in CLUSTER_IN or net.driver.port in CLUSTER_OUT
        if linked and driver in kind_of and root(driver) != root(name):
            parent[root(name)] = root(driver)
    block = RAMW_BLOCK.search(name)
    if block:
        slice_name = name[:block.start()] + "$RAMW_SLICE"
        if slice_name in kind_of and root(slice_name) != root(name):
            parent[root(name)] = root(slice_name)

groups = collections.defaultdict(list)
for name in kind_of:
    groups[root(name)].append(name)

# regions, one per cluster, the one that most of its members ask for
for prefix, (x0, y0, x1, y1), _reason in regions:
    ctx.createRectangularRegion(prefix, x0, y0, x1, y1)
members = collections.defaultdict(collections.Counter)
moved = 0
for group in groups.values():
    asked = collections.Counter(prefix_of[name] for name in group if name in prefix_of)
    if not asked:
        continue
    prefix = asked.most_common(1)[0][0]
    moved += len(group) - asked[prefix]
    for name in group:
        ctx.constrainCellToRegion(name, prefix)
        ctx.cells[name].setAttr(REGION_ATTRIBUTE, prefix)
        members[prefix][kind_of[name]] += 1

# region fill, counting every region nested in the box as well as its own
lines = [f"{'region prefix':28s} {'x0':>4s} {'y0':>4s} {'x1':>4s} {'y1':>4s}  cells of the box and bels"]
problems = []
for prefix, (x0, y0, x1, y1), _reason in regions:
    inside = collections.Counter()
    for (x, y), counts in bels.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            inside.update(counts)
    demand = collections.Counter()
    for other, (u0, v0, u1, v1), _r in regions:
        if x0 <= u0 and u1 <= x1 and y0 <= v0 and v1 <= y1:
            demand.update(members[other])
    fills = []
    for kind, count in sorted(demand.items()):
        fill = count / inside[kind] if inside[kind] else float("inf")
        fills.append(f"{kind} {count}/{inside[kind]} ({100 * fill:.0f} %)")
        if fill > FILL_LIMIT:
            problems.append(f"region {prefix} and the regions inside it have {count} {kind} cells "
                            f"for {inside[kind]} bels")
    if not members[prefix]:
        problems.append(f"region {prefix} matches no unplaced fabric cell")
    lines.append(f"{prefix:28s} {x0:4d} {y0:4d} {x1:4d} {y1:4d}  " + ", ".join(fills))
total = sum(sum(counts.values()) for counts in members.values())
lines.append(f"{total} cells constrained to {len(regions)} regions, "
             f"{moved} of them taken into the region of their cluster")
lines += [f"floorplan: {problem}" for problem in problems]
with open(os.environ.get("FLOORPLAN_REPORT", "floorplan.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
if problems:
    raise SystemExit(f"floorplan: {problems[0]}")
