#!/usr/bin/env python3
import argparse
import os
import signal
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# each proof reads copies of RTL modules, one of them patched with the mutant register beside the register as
# the RTL has it, and files of its own from tests/mutants
GATE = ["rake_clock_gate.sv"]
STREAM = ["rake_smp_read.sv", "rake_tap_ctrl.sv", "rake_comb.sv", "rake_finger.sv", "rake_fwht.sv", "rake_regen.sv",
          "rake_sync.sv"]
SOURCES = {
    "f24.sby": ("m24.patch", STREAM + GATE, ["slgcp_model.sv", "stream_control.sv", "clock_toggle.v"]),
    "f25.sby": ("m25.patch", ["rake_tracker.sv"] + GATE, ["slgcp_model.sv"]),
    "f29.sby": ("m29.patch", ["rake_regen.sv"] + GATE, ["slgcp_model.sv"]),
    "f93.sby": ("m93.patch", ["rake_smp_read.sv", "rake_fwht.sv", "rake_sync.sv"] + GATE, ["slgcp_model.sv"]),
}

# each task and the status that shows it right: the negative tasks must fail
TASKS = [
    ("f24.sby", "prove", "PASS"),
    ("f24.sby", "line_unreset", "FAIL"),
    ("f24.sby", "hold_removed", "FAIL"),
    ("f24.sby", "flag_cover", "PASS"),
    ("f25.sby", "prove", "PASS"),
    ("f25.sby", "free_scan", "FAIL"),
    ("f25.sby", "write_unreset", "FAIL"),
    ("f25.sby", "cover", "PASS"),
    ("f29.sby", "prove", "PASS"),
    ("f29.sby", "hold_scan", "PASS"),
    ("f29.sby", "enable_unreset", "FAIL"),
    ("f29.sby", "cover", "PASS"),
    ("f93.sby", "prove", "PASS"),
    ("f93.sby", "decision_unreset", "FAIL"),
    ("f93.sby", "cover", "PASS"),
]

# the full cover of f24.sby takes about a quarter of an hour and runs only when asked for with --task f24.sby:cover


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--task", action="append", metavar="FILE:TASK", help="run this task alone, wanting PASS")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each task")
    options = parser.parse_args()
    tasks = TASKS
    if options.task:
        tasks = [(*entry.split(":", 1), "PASS") for entry in options.task]

    work = PROJECT / "build" / "mutant_proofs"
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(PROJECT / "tests" / "mutants", work)
    wrong = 0
    for file, task, wanted in tasks:
        if file not in SOURCES:
            print(f"FAIL {file} {task}: no such proof")
            wrong += 1
            continue
        patch, modules, own = SOURCES[file]
        folder = work / f"{Path(file).stem}_{task}_src"
        folder.mkdir()
        for module in modules:
            shutil.copy(PROJECT / "rtl" / module, folder / module)
        for name in [file] + own:
            shutil.copy(work / name, folder / name)
        applied = subprocess.run(["patch", "-s", "-p1", "-i", str(work / patch)], cwd=folder)
        if applied.returncode != 0:
            print(f"FAIL {file} {task}: {patch} does not apply to the RTL")
            wrong += 1
            continue
        # the solvers run in their own session, so that a task out of time stops with all its processes
        solver = subprocess.Popen(["sby", "-f", file, task], cwd=folder, stdout=subprocess.DEVNULL,
                                  stderr=subprocess.DEVNULL, start_new_session=True)
        try:
            solver.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(solver.pid, signal.SIGKILL)
            solver.wait()
            print(f"FAIL {file} {task}: no result in {options.timeout} s, wanted {wanted}")
            wrong += 1
            continue
        status_file = folder / f"{Path(file).stem}_{task}" / "status"
        status = status_file.read_text().split()[0] if status_file.exists() else "NONE"
        good = status == wanted
        wrong += not good
        print(f"{'PASS' if good else 'FAIL'} {file} {task}: {status}, wanted {wanted}")
    print(f"MUTANT PROOFS {'PASS' if not wrong else 'FAIL'}")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
