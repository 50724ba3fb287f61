import os
import re
import sys

import numpy
import odb

# A revision's ECO names the spares that it took (--used FILE, one a line);
# they are left out of every count below.
if len(sys.argv) not in (2, 4) or sys.argv[2:3] not in ([], ["--used"]):
    print("usage: openroad -python scripts/check_spares.py DATABASE [--used FILE]")
    sys.stdout.flush()
    os._exit(2)

for path in sys.argv[1::2]:
    if not os.path.isfile(path):
        print(f"FAIL {path} not found")
        sys.stdout.flush()
        os._exit(1)
used = set()
if len(sys.argv) == 4:
    with open(sys.argv[3]) as used_file:
        used = {line.strip() for line in used_file if line.strip()}
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(("PASS " if passed else "FAIL ") + text)


# SPARE CELLS
# A cluster's tie cell is its tie-off, not a spare gate or flop, so it is left
# out of the count, the coverage and the area.
def is_spare(inst):
    return inst.getName().startswith("spare_") and not inst.getMaster().getName().startswith("TIE")


all_spares = [inst for inst in block.getInsts() if is_spare(inst)]
spares = [inst for inst in all_spares if inst.getName() not in used]
if len(sys.argv) == 4:
    unknown = sorted(used - {inst.getName() for inst in all_spares})
    report(bool(used) and not unknown,
           f"spares used by the ECO: {len(used)} of {len(all_spares)}, left out below, {len(unknown)} not spares "
           f"{unknown[:4]}")
clusters = {}
for inst in spares:
    clusters.setdefault(inst.getName().split("_")[1], []).append(inst)
centres = numpy.array([[(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 / dbu,
                        (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 / dbu] for inst in spares])
report(len(spares) > 0, f"spare gates and flops: {len(spares)} in {len(clusters)} clusters")
if not spares:
    sys.stdout.flush()
    os._exit(1)

# COVERAGE
# Every point of the core on a 1 um grid, macros included, against the nearest spare cell.
core = block.getCoreArea()
xs = numpy.arange(core.xMin() / dbu, core.xMax() / dbu + 0.001, 1.0)
ys = numpy.arange(core.yMin() / dbu, core.yMax() / dbu + 0.001, 1.0)
grid_x, grid_y = numpy.meshgrid(xs, ys)
points = numpy.column_stack([grid_x.ravel(), grid_y.ravel()])
nearest = numpy.empty(len(points))
for start in range(0, len(points), 4096):
    chunk = points[start:start + 4096]
    distance = numpy.hypot(chunk[:, None, 0] - centres[None, :, 0], chunk[:, None, 1] - centres[None, :, 1])
    nearest[start:start + 4096] = distance.min(axis=1)
worst = int(nearest.argmax())
beyond = int((nearest > 20.0).sum())
report(nearest[worst] <= 20.0,
       f"coverage: worst point ({points[worst][0]:.0f}, {points[worst][1]:.0f}) is {nearest[worst]:.2f} um "
       f"from a spare, {beyond} of {len(points)} points beyond 20 um")

# AREA
# Fill and decap cells are left out, as in the utilization of
# scripts/check_floorplan.py: on the final database they hold three times the
# area of the logic.
cell_area = 0.0
spare_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("FILLER", "DECAP")):
        continue
    area = master.getWidth() * master.getHeight() / dbu / dbu
    cell_area += area
    if is_spare(inst) and inst.getName() not in used:
        spare_area += area
share = 100.0 * spare_area / cell_area
report(share >= 2.0, f"spare gates and flops {spare_area:.1f} um2 are {share:.2f}% of {cell_area:.0f} um2 of cells "
       f"(2% wanted)")

# TIES, CLOCK AND SCAN
# Gate inputs and flop data come from tie cells, flops from the core_clk tree and the chain.
buffer_pattern = re.compile(r"(BUF|INV|HB|CKINV)")


def driver_of(net, through_buffers):
    for _ in range(64):
        if net is None:
            return None
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return next(bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT").getName()
        iterm = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if iterm is None:
            return None
        inst = iterm.getInst()
        master_name = inst.getMaster().getName()
        if through_buffers and master_name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif through_buffers and buffer_pattern.match(master_name):
            net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
        else:
            return master_name
    return None


loose = []
for inst in spares:
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        pin = iterm.getMTerm().getName()
        driver = driver_of(iterm.getNet(), pin == "CLK")
        if pin == "CLK":
            good = driver == "core_clk"
        elif pin == "SE":
            good = driver is not None
        elif pin == "SI":
            good = driver is not None and not driver.startswith("TIE")
        else:
            good = driver is not None and driver.startswith("TIE")
        if not good:
            loose.append(f"{inst.getName()}/{pin} {driver}")
report(not loose, f"spare connections: {len(loose)} inputs not tied, clocked or stitched {loose[:4]}")

# openroad -python turns sys.exit into status 1 whatever its argument, so leave by os._exit.
sys.stdout.flush()
os._exit(1 if failures else 0)
