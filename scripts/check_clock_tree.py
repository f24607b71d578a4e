#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clock_tree.tcl")
# The sign-off times slow with maximum RC and fast with minimum RC, one extraction read with every
# capacitance times 1.12 and 0.88 (flow/parasitics.tcl takes the same factors).
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
C_UNIT = re.compile(r"^\*C_UNIT 1 PF$", re.M)
ROW = re.compile(r"^(clk_\w+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\S+\s+(\S+)\s+(PASS|FAIL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="", help="nominal extraction, read at each corner with its RC factor; "
                        "without it the parasitics are estimated from placement")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--insertion", type=float, default=2.7, help="ns")
    parser.add_argument("--skew", type=float, default=0.6, help="ns")
    parser.add_argument("--work", default="build/dbchecks")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # the extraction at each corner's RC
    spef = {corner: "" for corner in arguments.corners}
    if arguments.spef:
        try:
            with open(arguments.spef) as handle:
                text = handle.read()
        except OSError as error:
            print(f"FAIL parasitics {arguments.spef}: {error}")
            print("CLOCK TREE FAIL")
            sys.exit(1)
        if len(C_UNIT.findall(text[:4000])) != 1:
            print(f"FAIL parasitics {arguments.spef}: no single '*C_UNIT 1 PF' line in its header")
            print("CLOCK TREE FAIL")
            sys.exit(1)
        for corner in arguments.corners:
            if corner not in CAPACITANCE_SCALE:
                print(f"FAIL no RC factor for the corner {corner}")
                print("CLOCK TREE FAIL")
                sys.exit(1)
            spef[corner] = os.path.join(arguments.work, f"parasitics_{corner}.spef")
            with open(spef[corner], "w") as handle:
                handle.write(C_UNIT.sub(f"*C_UNIT {CAPACITANCE_SCALE[corner]} PF", text, count=1))
            print(f"corner {corner}: {os.path.basename(arguments.spef)} with capacitance times {CAPACITANCE_SCALE[corner]}")

    # one session per corner, so that no corner's latencies leak into another
    failed = []
    rows = {}
    for corner in arguments.corners:
        environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_ODB=arguments.odb, CLOCK_SDC=arguments.sdc,
                           CLOCK_SPEF=spef[corner], CLOCK_INSERTION_MAX=str(arguments.insertion),
                           CLOCK_SKEW_MAX=str(arguments.skew),
                           CLOCK_SINKS=os.path.join(arguments.work, f"clock_sinks_{corner}.txt"))
        log = os.path.join(arguments.work, f"clock_tree_{corner}.log")
        try:
            run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(arguments.threads), SCRIPT],
                                 env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            output, code = run.stdout, run.returncode
        except OSError as error:
            output, code = f"FAIL openroad: {error}\n", 1
        with open(log, "w") as handle:
            handle.write(output)
        shown = [line for line in output.splitlines()
                 if line.startswith(("corner ", "domain ", "clk_", "  clk_", "FAIL", "limits", "CLOCK TREE", "Error", "[ERROR"))]
        print("\n".join(shown))
        print()
        rows[corner] = {match.group(1): match for match in map(ROW.match, output.splitlines()) if match}
        if code != 0 or f"CLOCK TREE {corner} PASS" not in output:
            failed.append(corner)
        if spef[corner]:
            os.remove(spef[corner])

    # corners side by side
    print(f"{'domain':9} {'corner':6} {'insertion':>9} {'skew':>7} {'sram skew':>9}  result")
    for corner in arguments.corners:
        for domain, match in rows[corner].items():
            print(f"{domain:9} {corner:6} {match.group(6):>9} {match.group(8):>7} {match.group(9):>9}  {match.group(10)}")
    print(f"limits: insertion {arguments.insertion} ns, skew {arguments.skew} ns; logs and sink lists in {arguments.work}")
    if failed:
        print(f"CLOCK TREE FAIL ({', '.join(failed)})")
        sys.exit(1)
    print("CLOCK TREE PASS")


main()
