#!/usr/bin/env -S openroad -no_splash -python -exit
import argparse
import os
import re
import sys

import odb

# filler, decap, tap and end cells carry no logic, so they are left out of the standard-cell area
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
            "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
# Every cell that a hold repair inserted counts, whatever its final master: repair_timing -hold
# names its cells holdN, and flow/hold_guard.tcl names the delay cells before SRAM inputs
# sram_hold_N, which the setup repairs may size down to plain buffers.
HOLD_NAME = re.compile(r"(.*/)?(hold\d+|sram_hold_\d+)")
DELAY_MASTER = "sg13g2_dlygate"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit", type=float, default=8.0, help="percent of the standard-cell area")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.odb):
        print(f"FAIL database {arguments.odb} does not exist")
        print("HOLD CELLS FAIL")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    if database.getChip() is None or database.getChip().getBlock() is None:
        print(f"FAIL database {arguments.odb} holds no block")
        print("HOLD CELLS FAIL")
        sys.exit(1)
    block = database.getChip().getBlock()
    square = block.getDbUnitsPerMicron() ** 2

    # standard cells, hold buffers and delay cells
    cells = {"count": 0, "area": 0}
    physical = {"count": 0, "area": 0}
    named = {"count": 0, "area": 0}
    delay = {"count": 0, "area": 0}
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad():
            continue
        area = master.getWidth() * master.getHeight()
        if master.getType() in PHYSICAL:
            physical["count"] += 1
            physical["area"] += area
            continue
        cells["count"] += 1
        cells["area"] += area
        if HOLD_NAME.fullmatch(inst.getName()):
            group = named
        elif master.getName().startswith(DELAY_MASTER):
            group = delay
        else:
            continue
        group["count"] += 1
        group["area"] += area
        masters[master.getName()] = masters.get(master.getName(), 0) + 1

    if cells["area"] == 0:
        print(f"FAIL database {arguments.odb} holds no standard cells")
        print("HOLD CELLS FAIL")
        sys.exit(1)
    share = 100.0 * (named["area"] + delay["area"]) / cells["area"]
    print(f"database {arguments.odb}")
    print(f"standard cells          {cells['count']:7d}  {cells['area'] / square:12.1f} um2")
    print(f"filler, decap and tap   {physical['count']:7d}  {physical['area'] / square:12.1f} um2 (not counted)")
    print(f"hold repair cells       {named['count']:7d}  {named['area'] / square:12.1f} um2")
    print(f"other delay cells       {delay['count']:7d}  {delay['area'] / square:12.1f} um2")
    print("hold and delay cells by master: "
          + (", ".join(f"{name} {count}" for name, count in sorted(masters.items())) or "none"))
    print(f"hold and delay cells    {share:.2f}% of the standard-cell area, limit {arguments.limit:.2f}%")
    if share > arguments.limit:
        print(f"FAIL hold and delay cells take {share:.2f}%, over {arguments.limit:.2f}%")
        print("HOLD CELLS FAIL")
        sys.exit(1)
    print("HOLD CELLS PASS")


main()
