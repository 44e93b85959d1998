#!/usr/bin/env python3
import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
CFG_CHAIN = 15
CHAIN_LINE = re.compile(r"^chain (\d+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
RESULT_LINE = re.compile(
    r"^CHAIN (\d+) length (\d+) delay (-?\d+) inverted (-?\d+) port_errors (\d+) first_port_error (-?\d+) "
    r"flop_errors (\d+) first_flop (-?\d+)$")
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class CheckError(Exception):
    pass


def report(passed, item, text):
    print(f"{'PASS' if passed else 'FAIL'}  {item:<10} {text}")


def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if match:
            chain, length, port_in, port_out = map(int, match.groups())
            if chain != len(chains) or port_in != chain or port_out != chain:
                raise CheckError(f"{path}:{number}: chain {chain} out of order or on the wrong ports")
            chains.append({"length": length, "flops": []})
        elif line.startswith("  ") and chains and line.strip() and " " not in line.strip():
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line[:80]}")
    if len(chains) != CHAINS:
        raise CheckError(f"{path}: {len(chains)} chains, {CHAINS} expected")
    named = set()
    for chain, entry in enumerate(chains):
        if len(entry["flops"]) != entry["length"]:
            raise CheckError(f"{path}: chain {chain} gives length {entry['length']} and lists {len(entry['flops'])} flops")
        for name in entry["flops"]:
            if name in named:
                raise CheckError(f"{path}: {name} is listed twice")
            named.add(name)
    return chains


def read_instances(path):
    cells = {}
    with path.open() as netlist:
        for line in netlist:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) != "module":
                name = match.group(2)
                cells[name[1:] if name.startswith("\\") else name] = match.group(1)
    if not cells:
        raise CheckError(f"{path}: no cell instances found")
    return cells


def write_probes(chains, path):
    longest = max(entry["length"] for entry in chains)
    lines = [f"localparam int LONGEST = {longest};",
             "localparam int LENGTH [16] = '{" + ", ".join(str(entry["length"]) for entry in chains) + "};",
             "wire [LONGEST-1:0] flop_qn [16];"]
    for chain, entry in enumerate(chains):
        pins = [f"dut.\\{name} .QN" for name in reversed(entry["flops"])]
        if entry["length"] < longest:
            pins.insert(0, f"{longest - entry['length']}'d0")
        lines.append(f"assign flop_qn[{chain}] = {{\n  " + ",\n  ".join(pins) + "};")
    text = "\n".join(lines) + "\n"
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def digest(paths, words):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(path.read_bytes())
    hasher.update(" ".join(words).encode())
    return hasher.hexdigest()


def run(command, log, timeout, what):
    start = time.monotonic()
    with log.open("w") as out:
        try:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} timed out after {timeout} s, log in {log}")
    if code != 0:
        tail = log.read_text().splitlines()[-15:]
        print("\n".join(tail))
        raise CheckError(f"{what} exited with {code}, log in {log}")
    return time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--models", required=True, type=Path)
    parser.add_argument("--sram", required=True, type=Path)
    parser.add_argument("--testbench", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=900)
    args = parser.parse_args()

    verilator = shutil.which("verilator")
    if not verilator:
        raise CheckError("verilator not found")
    for path in (args.netlist, args.chains, args.models, args.sram, args.testbench):
        if not path.is_file():
            raise CheckError(f"{path} not found")
    args.work.mkdir(parents=True, exist_ok=True)

    # CHAIN FILE AGAINST THE NETLIST
    chains = read_chains(args.chains)
    cells = read_instances(args.netlist)
    missing = 0
    for chain, entry in enumerate(chains):
        for name in entry["flops"]:
            if not cells.get(name, "").startswith("SDFH"):
                if missing < 10:
                    kind = cells.get(name, "no instance")
                    print(f"FAIL  chain {chain:<4} {name} in the chain file is {kind} in the netlist")
                missing += 1
    if missing:
        raise CheckError(f"{missing} chain flops are not scan flops of the netlist")
    probes = args.work / "chains.svh"
    write_probes(chains, probes)

    # BUILD
    # The model is rebuilt only when a source or an option has changed.
    binary = args.work / "obj" / "scan_shift_tb"
    sources = [args.testbench, args.models, args.sram, args.netlist]
    options = ["--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-I" + str(args.work), "-Mdir", str(args.work / "obj"),
               "-o", "scan_shift_tb"]
    stamp = args.work / "build.sha256"
    key = digest(sources + [probes], options + [subprocess.run([verilator, "--version"], capture_output=True,
                                                                 text=True).stdout])
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        print(f"scan shift: model of {args.netlist} is up to date")
    else:
        stamp.unlink(missing_ok=True)
        seconds = run([verilator] + options + [str(path) for path in sources], args.work / "build.log",
                      args.build_timeout, "verilator build")
        stamp.write_text(key)
        print(f"scan shift: {len(cells)} instances of {args.netlist} built in {seconds:.0f} s")

    # SHIFT
    log = args.work / "shift.log"
    seconds = run([str(binary), f"+seed={args.seed}"], log, args.run_timeout, "shift simulation")
    results = {}
    done = False
    for line in log.read_text().splitlines():
        match = RESULT_LINE.match(line)
        if match:
            values = list(map(int, match.groups()))
            results[values[0]] = values
        elif line.startswith("SHIFT DONE"):
            done = True
    if not done or sorted(results) != list(range(CHAINS)):
        raise CheckError(f"shift simulation printed {len(results)} of {CHAINS} chain results, log in {log}")

    failed = 0
    for chain in range(CHAINS):
        _, length, delay, inverted, port_errors, first_port_error, flop_errors, first_flop = results[chain]
        clock = "cfg_clk" if chain == CFG_CHAIN else "core_clk"
        faults = []
        if delay != length:
            faults.append("no delay at scan_out matches" if delay < 0 else f"scan_out follows scan_in after {delay}")
        elif inverted != length % 2:
            faults.append("scan_out has the wrong polarity")
        if port_errors:
            faults.append(f"{port_errors} wrong scan_out cycles from cycle {first_port_error}")
        if flop_errors:
            faults.append(f"{flop_errors} wrong flop states, first at flop {first_flop} "
                          f"({chains[chain]['flops'][first_flop]})")
        polarity = "inverted" if length % 2 else "not inverted"
        report(not faults, f"chain {chain}", f"{length} flops on {clock}, scan_out {polarity}" +
               (": " + "; ".join(faults) if faults else ", every flop and scan_out as the model"))
        failed += bool(faults)

    summary = f"{CHAINS - failed} of {CHAINS} chains shift as the chain file, {seconds:.0f} s of simulation"
    if failed:
        raise CheckError(summary)
    print(f"PASS  scan shift: {summary}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL  scan shift: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL  scan shift: {type(error).__name__}: {error}")
        sys.exit(1)
