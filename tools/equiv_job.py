#!/usr/bin/env python3
# tools/equiv_job.py --netlist NET.v --work WORK --lib LIB.. --clock PORT.. (WORK/in holds the reference)
import argparse
import os
import re
import sys


def without_scan_out(text):
    header = re.search(r"module\s+ptu\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv job: no module ptu in the netlist")
    ports = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", header.group(1), count=1)
    if ports == header.group(1):
        sys.exit("equiv job: scan_out is not a port of the netlist")
    text = text[:header.start(1)] + ports + text[header.end(1):]
    text, count = re.subn(r"\boutput\s*\[15:0\]\s*scan_out\s*;", "wire [15:0] scan_out;", text, count=1)
    if count != 1:
        sys.exit("equiv job: no declaration of scan_out")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--seconds", type=int, default=540)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    if work != os.path.abspath(args.work):
        sys.exit(f"equiv job: {args.work} passes through a symbolic link; give the real path")
    for name in ("ref.v", "ref.v.boxes", "findings.txt", "stages"):
        if not os.path.exists(os.path.join(work, "in", name)):
            sys.exit(f"equiv job: {work}/in/{name} is missing")

    # An x of the reference (a read past the end of an array, a case without a default) may take any value in
    # the netlist, as synthesis is free to choose one.
    golden_x = "free"
    with open(os.path.join(work, "in", "findings.txt")) as handle:
        for line in handle:
            kind = line.split(" ", 1)[0]
            if kind in ("x", "undriven", "full_case", "parallel_case") or "can pass the end" in line:
                print("equiv: reference finding:", line.strip())
                golden_x = "dont_care"

    with open(args.netlist) as handle:
        text = handle.read()
    with open(os.path.join(work, "in", "net.v"), "w") as handle:
        handle.write(without_scan_out(text))

    # Several clocks, so the rule against new pulses on clocks and clears is off and crossings go unchecked.
    # Shift mode is held off, so the scan inputs of the flops are not compared; the shift simulation covers them.
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ptu'
verilog_design2_top: 'ptu'
liberty_files: [{libraries}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: [{", ".join(args.clock)}]
control_rule: off
constants: {{scan_en: 0, test_mode: 0}}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
budget_wall_s: {args.seconds}
threads: {args.threads}
"""
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)


if __name__ == "__main__":
    main()
