import os
import re
import sys

import odb

if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["final"]):
    print("usage: openroad -python scripts/check_floorplan.py DATABASE CONFIG [final]")
    sys.stdout.flush()
    os._exit(2)
database_path, config_path = sys.argv[1], sys.argv[2]
final = sys.argv[3:] == ["final"]
for path in (database_path, config_path):
    if not os.path.isfile(path):
        print(f"FAIL {path} not found")
        sys.stdout.flush()
        os._exit(1)

# DATABASE AND SETTINGS
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

settings = {}
with open(config_path) as config:
    for line in config:
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$", line.split("#")[0])
        if match:
            name, operator, value = match.groups()
            if operator == "+=":
                settings[name] = (settings.get(name, "") + " " + value).strip()
            elif operator != "?=" or name not in settings:
                settings[name] = value

failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(("PASS " if passed else "FAIL ") + text)


def microns(value):
    return value / dbu


core = block.getCoreArea()
die = block.getDieArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]

# UTILIZATION
# Standard cells (taps included) and macros over the core, fill and decap cells
# left out. The outline holds 46% once the clock tree, timing repair and macro
# hold buffers are in (12,800 um2 of cells). CI checks the globally placed database, which
# lacks about 1,650 um2 of those, so the plan there is
# (25,281 + 11,150) / 82,530 = 44%.
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = microns(master.getWidth()) * microns(master.getHeight())
    if master.isBlock():
        macro_area += area
    elif not master.getName().startswith(("FILLER", "DECAP")):
        cell_area += area
core_area = microns(core.dx()) * microns(core.dy())
utilization = 100.0 * (cell_area + macro_area) / core_area
# The routed database is held to the specification's 46%, within 2 points.
if final:
    low, high, plan = 44.0, 48.0, "plan at the final database 46 +/- 2%"
else:
    low, high, plan = 42.0, 46.0, "plan at global placement 44 +/- 2%"
report(low <= utilization <= high,
       f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
       f"core {core_area:.0f} um2, {plan})")

# MACROS IN THE CORE


def inside_core(box):
    return (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
            and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())


outside = [inst.getName() for inst in macros if not inst.isPlaced() or not inside_core(inst.getBBox())]
data = sum(1 for inst in macros if inst.getMaster().getName() == "fakeram_256x128")
tags = sum(1 for inst in macros if inst.getMaster().getName() == "fakeram_256x64")
report(data == 16 and tags == 4 and not outside,
       f"macros {data} data and {tags} tag, {len(outside)} unplaced or outside the core {outside[:4]}")


# KEEP-OUTS
# Clearance from each macro to the nearest row on each side that has rows within 10 um.
def row_boxes():
    boxes = []
    for row in block.getRows():
        box = row.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


rows = row_boxes()
halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0.5").split()[0])
halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0.5").split()[0])
window = 10 * dbu
short = []
clearance_x = clearance_y = float("inf")
for inst in macros:
    box = inst.getBBox()
    mx0, my0, mx1, my1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    for x0, y0, x1, y1 in rows:
        if x1 <= mx0 - window or x0 >= mx1 + window or y1 <= my0 - window or y0 >= my1 + window:
            continue
        if x0 < mx1 and x1 > mx0 and y0 < my1 and y1 > my0:
            short.append(f"{inst.getName()} (row under macro)")
            continue
        if y0 < my1 and y1 > my0:
            gap = microns(mx0 - x1 if x1 <= mx0 else x0 - mx1)
            clearance_x = min(clearance_x, gap)
            if gap < halo_x - 0.001:
                short.append(f"{inst.getName()} x {gap:.2f}")
        elif x0 < mx1 and x1 > mx0:
            gap = microns(my0 - y1 if y1 <= my0 else y0 - my1)
            clearance_y = min(clearance_y, gap)
            if gap < halo_y - 0.001:
                short.append(f"{inst.getName()} y {gap:.2f}")
# Movable cells are held out by the rows checked above once legalized, and
# before that may overlap a keep-out, so only fixed cells (taps, spares) count.
intruders = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
        continue
    box = inst.getBBox()
    for macro in macros:
        mbox = macro.getBBox()
        if (box.xMin() < mbox.xMax() + halo_x * dbu and box.xMax() > mbox.xMin() - halo_x * dbu
                and box.yMin() < mbox.yMax() + halo_y * dbu and box.yMax() > mbox.yMin() - halo_y * dbu):
            intruders += 1
            break
report(not short and intruders == 0,
       f"keep-outs: row clearance x {clearance_x:.2f} um, y {clearance_y:.2f} um (halo {halo_x} x {halo_y}), "
       f"{intruders} cells inside a keep-out {short[:4]}")

# PIN SIDES
plan = [
    ("west", r"(core_clk|core_rst_n|reg_clk|reg_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|reg_\w+(\[\d+\])?)$"),
    ("north", r"(fr|fd|fl|hw)_\w+(\[\d+\])?$"),
    ("south", r"(lk|wt|rsp)_\w+(\[\d+\])?$"),
]
counts = {"west": 0, "north": 0, "south": 0}
wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    expected = next((side for side, pattern in plan if re.match(pattern, name)), None)
    placed = None
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        if box.xMin() <= die.xMin():
            placed = "west"
        elif box.xMax() >= die.xMax():
            placed = "east"
        elif box.yMax() >= die.yMax():
            placed = "north"
        elif box.yMin() <= die.yMin():
            placed = "south"
    if expected is None or placed != expected:
        wrong.append(f"{name} {placed} (plan {expected})")
    else:
        counts[expected] += 1
report(not wrong,
       f"pin sides: west {counts['west']}, north {counts['north']}, south {counts['south']}, "
       f"{len(wrong)} misplaced {wrong[:4]}")


# MACRO ORIENTATION
# Each macro stands upright with its pin edge facing a channel whose other side is a
# macro facing back, and a macro close behind it must abut back to back.
def pin_side(inst):
    box = inst.getBBox()
    total = 0.0
    count = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        total += (pin.xMin() + pin.xMax()) / 2
        count += 1
    centre = total / max(count, 1)
    return "west" if centre - box.xMin() < box.xMax() - centre else "east"


def neighbour(inst, side):
    box = inst.getBBox()
    best = None
    best_gap = None
    for other in macros:
        if other is inst:
            continue
        obox = other.getBBox()
        if obox.yMin() >= box.yMax() or obox.yMax() <= box.yMin():
            continue
        gap = obox.xMin() - box.xMax() if side == "east" else box.xMin() - obox.xMax()
        if gap >= 0 and (best_gap is None or gap < best_gap):
            best, best_gap = other, gap
    return best, None if best_gap is None else microns(best_gap)


faults = []
channels = 0
backs = 0
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    if inst.getOrient() not in ("R0", "MX", "MY", "R180") or box.getDX() > box.getDY():
        faults.append(f"{name} not upright ({inst.getOrient()})")
        continue
    front = pin_side(inst)
    back = "west" if front == "east" else "east"
    partner, gap = neighbour(inst, front)
    if partner is None or pin_side(partner) != back or not 5.0 <= gap <= 40.0:
        faults.append(f"{name} pins {front} face no channel")
    else:
        channels += 1
    behind, gap = neighbour(inst, back)
    if behind is not None and gap < 10.0:
        if gap > 0.001 or pin_side(behind) != back:
            faults.append(f"{name} back {gap:.2f} um from {behind.getName()}")
        else:
            backs += 1
report(not faults,
       f"macro orientation: {channels // 2} channels, {backs // 2} abutted backs {faults[:4]}")

# SCAN CHAINS
# Followed from scan_in[k] through SI pins and QN, across buffers and inverters, to scan_out[k].
buffer_pattern = re.compile(r"(BUF|INV|HB|CKINV)")


def scan_loads(net, inverted=False, depth=0):
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master_name = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master_name.startswith("SDF") and pin == "SI":
            found.append((inst, inverted))
        elif buffer_pattern.match(master_name) and depth < 32:
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                found += scan_loads(output.getNet(), inverted ^ master_name.startswith(("INV", "CKINV")), depth + 1)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append((bterm, inverted))
    return found


def clock_root(net):
    for _ in range(64):
        if net is None:
            return "undriven"
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return "undriven"
        inst = driver.getInst()
        master_name = inst.getMaster().getName()
        if master_name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif buffer_pattern.match(master_name):
            net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
        else:
            return master_name
    return "unresolved"


scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
plain_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF"))
clock_roots = {}
on_chain = set()
lengths = []
chain_faults = []
for k in range(16):
    port = block.findBTerm(f"scan_in[{k}]")
    net = port.getNet() if port else None
    length = 0
    domains = set()
    first = last = None
    reached = False
    while net is not None:
        loads = scan_loads(net)
        if len(loads) != 1:
            chain_faults.append(f"chain {k} splits or stops after {length} flops ({len(loads)} loads)")
            break
        target = loads[0][0]
        if isinstance(target, odb.dbBTerm):
            reached = target.getName() == f"scan_out[{k}]"
            if not reached:
                chain_faults.append(f"chain {k} ends on {target.getName()}")
            break
        if target.getName() in on_chain:
            chain_faults.append(f"chain {k} loops at {target.getName()}")
            break
        on_chain.add(target.getName())
        length += 1
        first = first or target.getName()
        last = target.getName()
        clock_net = target.findITerm("CLK").getNet()
        key = clock_net.getName() if clock_net else ""
        if key not in clock_roots:
            clock_roots[key] = clock_root(clock_net)
        domains.add(clock_roots[key])
        net = target.findITerm("QN").getNet()
    expected = {"reg_clk"} if k == 15 else {"core_clk"}
    if reached and domains != expected:
        chain_faults.append(f"chain {k} clocked by {sorted(domains)}")
    for end in (first, last):
        if end and "stage1" in end:
            chain_faults.append(f"chain {k} ends on synchronizer stage {end}")
    if not reached and port is None:
        chain_faults.append(f"scan_in[{k}] missing")
    lengths.append(length)
left_off = len(scan_flops - on_chain)
core_lengths = lengths[:15]
report(not chain_faults and left_off == 0 and plain_flops == 0 and min(core_lengths) > 0
       and max(core_lengths) - min(core_lengths) <= max(2, max(core_lengths) // 20),
       f"scan chains: lengths {lengths}, {left_off} scan flops off chain, {plain_flops} plain flops "
       f"{chain_faults[:4]}")

# ROUTING LAYERS
# The specification routes signals on M1 to M7.
tech = db.getTech()
bottom = settings.get("MIN_ROUTING_LAYER")
top = settings.get("MAX_ROUTING_LAYER")
levels = {}
for name in (bottom, top):
    layer = tech.findLayer(name) if name else None
    levels[name] = layer.getRoutingLevel() if layer else 0
low = tech.findLayer("M1").getRoutingLevel()
high = tech.findLayer("M7").getRoutingLevel()
report(bottom is not None and top is not None and low <= levels[bottom] <= levels[top] <= high,
       f"routing layers {bottom} to {top} in {config_path} (M1 to M7 allowed)")

# openroad -python turns sys.exit into status 1 whatever its argument, so leave by os._exit.
sys.stdout.flush()
os._exit(1 if failures else 0)
