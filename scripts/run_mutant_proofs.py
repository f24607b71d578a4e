#!/usr/bin/env python3
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# each proof reads a copy of its module with the mutant register beside the register as the RTL has it
SOURCES = {
    "f25.sby": ("m25.patch", ["rake_tracker.sv", "rake_clock_gate.sv"]),
    "f29.sby": ("m29.patch", ["rake_regen.sv", "rake_clock_gate.sv"]),
    "f93.sby": ("m93.patch", ["rake_smp_read.sv", "rake_fwht.sv", "rake_sync.sv", "rake_clock_gate.sv"]),
}

# each task and the status that shows it right: the negative tasks must fail
TASKS = [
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


def main():
    work = PROJECT / "build" / "mutant_proofs"
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(PROJECT / "tests" / "mutants", work)
    wrong = 0
    for file, task, wanted in TASKS:
        patch, modules = SOURCES[file]
        folder = work / f"{Path(file).stem}_{task}_src"
        folder.mkdir()
        for module in modules:
            shutil.copy(PROJECT / "rtl" / module, folder / module)
        shutil.copy(work / file, folder / file)
        shutil.copy(work / "slgcp_model.sv", folder / "slgcp_model.sv")
        applied = subprocess.run(["patch", "-s", "-p1", "-i", str(work / patch)], cwd=folder)
        if applied.returncode != 0:
            print(f"FAIL {file} {task}: {patch} does not apply to the RTL")
            wrong += 1
            continue
        subprocess.run(["sby", "-f", file, task], cwd=folder, stdout=subprocess.DEVNULL,
                       stderr=subprocess.DEVNULL, timeout=600)
        status_file = folder / f"{Path(file).stem}_{task}" / "status"
        status = status_file.read_text().split()[0] if status_file.exists() else "NONE"
        good = status == wanted
        wrong += not good
        print(f"{'PASS' if good else 'FAIL'} {file} {task}: {status}, wanted {wanted}")
    print(f"MUTANT PROOFS {'PASS' if not wrong else 'FAIL'}")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
