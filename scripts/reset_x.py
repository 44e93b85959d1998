#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

OUTPUT_LINE = re.compile(
    r"^OUTPUT (\S+) held_low ([01]) reset_faults (\d+) first_reset_fault (-?\d+) run_faults (\d+) "
    r"first_run_fault (-?\d+) value (\S+)$")
REGISTER_LINE = re.compile(r"^REGISTER (\w+) address (\w+) value (\w+) expected (\w+) response (\w+)$")
DONE_LINE = re.compile(r"^RESET DONE reset_samples (\d+) run_samples (\d+)$")
OUTPUTS = 19
REGISTERS = 7


class CheckError(Exception):
    pass


def run(command, log, timeout, what):
    start = time.monotonic()
    with log.open("w") as out:
        try:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} timed out after {timeout} s, log in {log}")
    if code != 0:
        print("\n".join(log.read_text().splitlines()[-15:]))
        raise CheckError(f"{what} exited with {code}, log in {log}")
    return time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--models", required=True, type=Path)
    parser.add_argument("--sram", required=True, type=Path)
    parser.add_argument("--testbench", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--run-timeout", type=int, default=1800)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} not found")
    for path in (args.netlist, args.models, args.sram, args.testbench):
        if not path.is_file():
            raise CheckError(f"{path} not found")
    args.work.mkdir(parents=True, exist_ok=True)

    # BUILD AND RUN
    image = args.work / "reset_x.vvp"
    image.unlink(missing_ok=True)
    build_seconds = run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(image), str(args.testbench),
                         str(args.models), str(args.sram), str(args.netlist)],
                        args.work / "build.log", args.build_timeout, "iverilog build")
    log = args.work / "reset_x.log"
    run_seconds = run(["vvp", "-n", str(image)], log, args.run_timeout, "reset simulation")
    print(f"reset x: {args.netlist} built in {build_seconds:.0f} s, simulated in {run_seconds:.0f} s")

    # RESULTS
    results = []
    registers = []
    samples = None
    for line in log.read_text().splitlines():
        match = OUTPUT_LINE.match(line)
        if match:
            results.append(match.groups())
        match = REGISTER_LINE.match(line)
        if match:
            registers.append(match.groups())
        match = DONE_LINE.match(line)
        if match:
            samples = tuple(map(int, match.groups()))
    if samples is None or len(results) != OUTPUTS or len(registers) != REGISTERS:
        raise CheckError(f"reset simulation printed {len(results)} of {OUTPUTS} outputs and {len(registers)} of "
                         f"{REGISTERS} registers, log in {log}")
    reset_samples, run_samples = samples

    failed = 0
    for name, held_low, reset_faults, first_reset, run_faults, first_run, value in results:
        faults = []
        if int(reset_faults):
            faults.append(f"not low in {reset_faults} of {reset_samples} samples in reset, first at sample {first_reset}")
        if int(run_faults):
            faults.append(f"{value} in {run_faults} of {run_samples} cycles after release, first in cycle {first_run}")
        if faults:
            text = ", ".join(faults)
        elif held_low == "1":
            text = f"low in reset, known in {run_samples} cycles after release"
        else:
            text = f"known in {run_samples} cycles after release"
        print(f"{'FAIL' if faults else 'PASS'}  {name:<16} {text}")
        failed += bool(faults)

    for name, address, value, expected, response in registers:
        if value == expected and response == "00":
            print(f"PASS  {name:<16} 0x{value} at 0x{address}, the reset value, OKAY")
        else:
            print(f"FAIL  {name:<16} 0x{value} at 0x{address} with response {response}, 0x{expected} expected")
            failed += 1

    summary = f"{OUTPUTS + REGISTERS - failed} of {OUTPUTS + REGISTERS} control outputs and register reads as required"
    if failed:
        raise CheckError(summary)
    print(f"PASS  reset x: {summary}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL  reset x: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL  reset x: {type(error).__name__}: {error}")
        sys.exit(1)
