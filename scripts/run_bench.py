#!/usr/bin/env python3
"""Build the top-level testbench with Verilator and judge each of its runs."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = 4
RUN_TIMEOUT_S = 300
BUDGET_S = 40.0


class CannotRun(Exception):
    pass


def expand(patterns, what):
    files = []
    for pattern in patterns:
        found = sorted(ROOT.glob(pattern))
        if not found:
            raise CannotRun(f"{what} '{pattern}' matches no file")
        files.extend(found)
    return files


def kit_models(macros):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    library = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    sram = library / "sg13g2_sram" / "verilog"
    cells = library / "sg13g2_stdcell" / "verilog"

    # the macro models instantiate a behavioral core kept in a file of its own
    cores = {}
    for path in sram.glob("*_core_behavioral*_bm_bist*.v"):
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M):
            cores[name] = path

    models = []
    for macro in macros:
        path = sram / f"{macro}.v"
        if not path.is_file():
            raise CannotRun(f"no model of {macro} in {sram}")
        models.append(path)
        text = path.read_text(errors="replace")
        for name, core in cores.items():
            if re.search(rf"\b{name}\b", text) and core not in models:
                models.append(core)
    for name in ("sg13g2_udp.v", "sg13g2_stdcell.v"):
        if not (cells / name).is_file():
            raise CannotRun(f"no {cells / name}")
        models.append(cells / name)
    return models


def build(design, folder):
    if shutil.which("verilator") is None:
        raise CannotRun("verilator is not on PATH")
    bench = design["bench"]
    rtl = expand(design["files"], "RTL file")
    tb = expand(bench["files"], "bench file")
    includes = [f"-I{ROOT / path}" for path in (design.get("inc") or []) + (bench.get("inc") or [])]
    argv = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", bench.get("timescale") or "1ns/1ps",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
            "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"],
            "--Mdir", str(folder / "obj"), "-o", "bench", *includes,
            *map(str, rtl), *map(str, tb), *map(str, kit_models(design.get("macros") or []))]
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "build.log"
    done = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(" ".join(argv) + "\n" + done.stdout)
    program = folder / "obj" / "bench"
    if done.returncode or not program.is_file():
        first = re.search(r"^%Error.*", done.stdout, re.M)
        raise CannotRun(f"the bench does not build: {first[0] if first else 'see ' + str(log)}")
    return program


def verdict(output, code):
    """None for a pass, else the reason, by the same rule as the sign-off bench check."""
    if "BENCH FAIL" in output:
        return re.search(r"BENCH FAIL.*", output)[0].strip()
    trouble = re.search(r"%(?:Error|Fatal).*|%Warning.*\$readmem file not found.*|.*Assertion failed.*", output)
    if trouble:
        return trouble[0].strip()
    if code:
        return f"the bench exited with {code}"
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines() if line.strip() and not line.startswith(("FIGURE ", "- "))]
    if not lines:
        return "the bench printed no verdict"
    if lines[-1] != "BENCH PASS":
        return f"the last line is {lines[-1]!r}"
    return None


def run(program, plusargs, period, folder):
    name = ",".join(argument.lstrip("+") for argument in plusargs)
    log = folder / f"run.{name}.log"
    argv = [str(program), *plusargs, f"+period_ns={period}"]
    start = time.monotonic()
    try:
        done = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=RUN_TIMEOUT_S)
        output, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as timeout:
        output = (timeout.stdout or b"").decode(errors="replace") if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
        code = None
    seconds = time.monotonic() - start
    log.write_text(output)
    if code is None:
        reason = f"no verdict after {RUN_TIMEOUT_S} s"
    else:
        reason = verdict(output, code)
    cpu = re.search(r"^- Verilator: cpu ([\d.]+) s", output, re.M)
    figures = re.findall(r"^FIGURE +(\w+) +(\S+)", output, re.M)
    return name, reason, float(cpu[1]) if cpu else seconds, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="plusargs of the runs to make, e.g. +test=gaps; default: design.json's list")
    options = parser.parse_args()

    folder = ROOT / "build" / "bench"
    runs = []
    try:
        design = json.loads((ROOT / "design.json").read_text())
        runs = [entry.split() for entry in (options.runs or design["bench"]["plusargs"])]
        if not runs:
            raise CannotRun("design.json lists no bench runs")
        period = design["clocks"][0]["period_ns"]
        program = build(design, folder)
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"cannot run the bench: {error}")
        print(f"0 passed, {max(len(runs), 1)} failed")
        return 1

    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        results = list(pool.map(lambda plusargs: run(program, plusargs, period, folder), runs))

    failed = 0
    total = 0.0
    for name, reason, seconds, figures in results:
        total += seconds
        shown = " ".join(f"{figure}={value}" for figure, value in figures)
        if reason:
            failed += 1
            print(f"FAIL {name:<20} {seconds:6.1f} s  {reason}")
        else:
            print(f"PASS {name:<20} {seconds:6.1f} s  {shown}".rstrip())
    print(f"runs took {total:.1f} s of CPU in all, against {BUDGET_S:.0f} s; logs in {folder.relative_to(ROOT)}/")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
