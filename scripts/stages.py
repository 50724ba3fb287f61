#!/usr/bin/env python3
"""Keep or clear the flow's saved stages by the content of their inputs, not by file dates."""

import hashlib
import os
import sys
import time
from pathlib import Path

# Stage inputs: each stage also depends on every earlier one.
STAGES = [
    ("1", "synth", ["rtl/*.sv", "flow/config.mk", "flow/yosys/*", "constraints/*.sdc"]),
    ("2", "floorplan", ["flow/floorplan*.tcl", "flow/macro*.tcl", "flow/pin*.tcl", "flow/pdn*.tcl", "flow/scan_swap.tcl",
                        "flow/tap*.tcl", "flow/layer_rc.tcl"]),
    ("3", "place", ["flow/place*.tcl", "flow/global_place*.tcl", "flow/detail_place*.tcl", "flow/spares.tcl",
                    "flow/scan_stitch.tcl"]),
    ("4", "cts", ["flow/*cts*.tcl", "flow/port_hold.tcl"]),
    ("5", "route", ["flow/route*.tcl", "flow/grt*.tcl", "flow/antenna*.tcl"]),
    # The ECO on the routed database writes 5_4_eco.odb and puts it in the
    # place of the flow's 5_route.odb, which the final stage reads.
    ("5_4", "eco", ["flow/eco*.tcl"]),
    ("6", "final", ["flow/final*.tcl", "flow/*"]),
]

UNNUMBERED = {"synth": ["clock_period.txt", "mem.json"], "eco": ["5_route.odb"]}


def digest(files, previous, root):
    hashed = hashlib.sha256(previous.encode())
    for path in files:
        # The name counts from the checkout, which may lie anywhere.
        hashed.update(str(path.relative_to(root)).encode())
        hashed.update(path.read_bytes())
    return hashed.hexdigest()


def stage_files(root):
    claimed, listed = set(), []
    for _, _, patterns in STAGES:
        found = sorted({path for pattern in patterns for path in root.glob(pattern) if path.is_file()} - claimed)
        claimed |= set(found)
        listed.append(found)
    return listed


def main():
    action, work = sys.argv[1], Path(sys.argv[2])
    root = Path.cwd()
    stamps = work / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    folders = [work / kind / "asap7" / "rmac" / "base" for kind in ("results", "logs", "reports", "objects")]
    previous = ""
    expected = {}
    for (number, name, _), files in zip(STAGES, stage_files(root)):
        previous = digest(files, previous, root)
        expected[name] = (number, previous)

    # A stage is recorded with the inputs seen at the check, since the files
    # may change while it runs.
    pending = stamps / "pending"
    if action == "record":
        value = expected[sys.argv[3]][1]
        if pending.exists():
            value = dict(line.split() for line in pending.read_text().splitlines()).get(sys.argv[3], value)
        (stamps / f"{sys.argv[3]}.sha").write_text(value + "\n")
        return
    pending.write_text("".join(f"{name} {value}\n" for name, (_, value) in expected.items()))

    # Keep the stages whose inputs are unchanged, in order, and clear the rest
    inputs = [path for files in stage_files(root) for path in files]
    moment = max([path.stat().st_mtime for path in inputs] + [time.time() - 60])
    stale = False
    for number, name, _ in STAGES:
        stamp = stamps / f"{name}.sha"
        saved = stamp.read_text().strip() if stamp.exists() else None
        stale = stale or saved != expected[name][1]
        outputs = [path for folder in folders if folder.is_dir() for path in sorted(folder.glob(f"{number}_*"))]
        # Outputs without the stage's number: the flow derives the synthesis
        # ones from the SDC and the netlist (older than the SDC, they would
        # make it rebuild synthesis), and the ECO writes the flow's routed
        # database, which the flow copies again once it is cleared.
        outputs = [folders[0] / extra for extra in UNNUMBERED.get(name, []) if (folders[0] / extra).exists()] + outputs
        if stale:
            stamp.unlink(missing_ok=True)
            for path in outputs:
                path.unlink()
            print(f"stage {name}: inputs changed or never built, cleared {len(outputs)} files")
            continue
        for path in outputs:
            moment += 0.001
            os.utime(path, (moment, moment))
        print(f"stage {name}: inputs unchanged, kept")


if __name__ == "__main__":
    main()
