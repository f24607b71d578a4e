#!/usr/bin/env python3
"""Keeps flow results whose inputs' content is unchanged, and removes the rest.

ORFS judges a stage by file dates, which a fresh checkout renews. Before a run,
each stage whose inputs hash as recorded is touched in stage order, so that make
keeps it; a stage whose inputs changed is removed with every stage after it.
After a run the hashes of the stages present are recorded.
"""

import argparse
import glob
import hashlib
import os
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

STAGES = [
    ("1_synth", ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "mem.json", "1_2_yosys.v", "1_2_yosys.sdc", "1_synth.odb", "1_synth.sdc"],
     ["rtl/*.sv", "constraints/func.sdc", "flow/flow.sdc", "flow/config.mk"]),
    ("2_floorplan", ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb", "2_2_floorplan_macro.tcl", "2_3_floorplan_tapcell.odb",
                     "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
     ["flow/floorplan.tcl", "flow/scan_replace.tcl", "flow/make_tracks.tcl", "flow/fastroute.tcl", "flow/macro_place.tcl",
      "flow/pins.tcl", "flow/tapcell.tcl", "flow/pdn.tcl"]),
    ("3_place", ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_2_place_iop.tcl", "3_3_place_gp.odb", "3_4_place_resized.odb",
                 "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
     ["flow/scan_stitch.tcl", "flow/straddle_move.tcl", "flow/connect_supplies.tcl", "flow/parasitics.tcl"]),
    ("4_cts", ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
     ["flow/backend.mk", "flow/clock_geometry.tcl", "flow/clock_gate_clone.tcl", "flow/post_cts.tcl", "flow/serial_buffers.tcl", "flow/hold_guard.tcl",
      "flow/clock_sides.tcl", "flow/clock_fanout.tcl", "flow/clock_stray_sinks.tcl", "flow/stage_summary.tcl"]),
    ("5_1_grt", ["5_1_grt_repaired.odb", "5_1_grt.odb", "5_1_grt.sdc", "route.guide"],
     ["flow/route.mk", "flow/pre_global_route.tcl", "flow/post_global_route.tcl"]),
    ("5_route", ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
     ["flow/detail_route.mk"]),
    # the ECO round reads 5_2_route.odb and overwrites 5_route.odb, which goes with it
    ("5_eco", ["5_4_eco.odb", "5_route.odb"],
     ["flow/eco.tcl", "flow/eco_clock_balance.tcl", "flow/eco_report.tcl", "flow/clock_slew.tcl"]),
    # the flow's final report is a target of its own, its log (logs: counts from the logs folder), which
    # the final views depend on: it is dated between the fill and the final views, or every later make
    # target that depends on finish runs the report again
    ("6_final", ["6_1_fill.odb", "6_1_fill.sdc", "6_final.sdc", "logs:6_report.log", "6_final.odb", "6_final.def", "6_final.v",
                 "6_final.spef", "6_1_merged.gds", "6_final.gds"],
     []),
]


def digest(patterns):
    hasher = hashlib.sha1()
    for pattern in patterns:
        for path in sorted(glob.glob(str(PROJECT / pattern))):
            hasher.update(str(Path(path).relative_to(PROJECT)).encode())
            hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("--results", required=True)
    args = parser.parse_args()
    results = Path(args.results)
    if not results.is_dir():
        return 0
    stages = STAGES
    if os.environ.get("FLOW_ECO", "1") == "0":
        # a run without the ECO round: 5_route.odb stays the detailed router's
        stages = [stage for stage in STAGES if stage[0] != "5_eco"]

    # each stage's key covers its own inputs and those of every stage before it
    keys, inputs = [], []
    for name, _, patterns in stages:
        inputs += patterns
        keys.append(digest(inputs))

    if args.action == "record":
        for (name, outputs, _), key in zip(stages, keys):
            if all((results / output).exists() for output in outputs if output.endswith(".odb")):
                (results / f".{name}.sha1").write_text(key + "\n")
        return 0

    parts = results.parts
    anchor = len(parts) - 1 - parts[::-1].index("results")
    logs = Path(*parts[:anchor], "logs", *parts[anchor + 1:])

    def located(output):
        return logs / output[len("logs:"):] if output.startswith("logs:") else results / output

    # Kept results are dated in stage order after every input, or make would run a stage again whose
    # inputs a checkout made less than half a minute before has dated later than the results.
    newest = max((Path(path).stat().st_mtime for pattern in inputs for path in glob.glob(str(PROJECT / pattern))),
                 default=0.0)
    base = max(time.time() - 30, newest + 1)
    stale = False
    for step, ((name, outputs, _), key) in enumerate(zip(stages, keys)):
        stamp = results / f".{name}.sha1"
        recorded = stamp.read_text().strip() if stamp.exists() else None
        if stale or recorded != key:
            if not stale and any(located(output).exists() for output in outputs):
                print(f"stage {name}: inputs changed, run again with the stages after it")
            stale = True
            for output in outputs:
                located(output).unlink(missing_ok=True)
            stamp.unlink(missing_ok=True)
            continue
        for offset, output in enumerate(outputs):
            if located(output).exists():
                moment = base + step + offset / 100
                os.utime(located(output), (moment, moment))
    return 0


if __name__ == "__main__":
    sys.exit(main())
