#!/usr/bin/env python3
"""Prove the flow's last netlist equal to the RTL with eqcheck.

Usage: equivalence.py FLOW_FOLDER RTL.. [--netlist NETLIST]

NETLIST is the netlist to prove, by default the flow folder's placed.v.

The reference comes from gatesyn ref, the job from the flow's settings. Scan is held off (scan_en at 0), the scan
outputs, which the RTL ties low, are taken off both designs, and both designs start from four cycles of both resets,
long enough for the reset synchronizers. eqcheck refuses a path through a symbolic link
and inputs in its working folder, so it runs in the real folder with its inputs one folder below.
"""
import os
import pathlib
import re
import subprocess
import sys

LIB = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
THREADS = 4


def libraries():
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += [LIB / f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz", LIB / f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  LIB / f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz", LIB / f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  LIB / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"]
    return files + [LIB / "fakeram_256x64.lib", LIB / "fakeram_256x128.lib"]


def without_scan_outputs(source, target):
    text = source.read_text()
    head, rest = text.split(";", 1)
    head = re.sub(r",\s*scan_out\b", "", head)
    rest = re.sub(r"^(\s*)output\s+(\[15:0\]\s+)?scan_out\s*;", r"\1wire \2scan_out;", rest, count=1, flags=re.M)
    target.write_text(head + ";" + rest)


def main():
    arguments = sys.argv[1:]
    netlist = None
    if "--netlist" in arguments:
        at = arguments.index("--netlist")
        netlist = pathlib.Path(arguments[at + 1]).resolve()
        del arguments[at:at + 2]
    flow = pathlib.Path(arguments[0]).resolve()
    rtl = [str(pathlib.Path(name).resolve()) for name in arguments[1:]]
    netlist = netlist or flow / "placed.v"
    if not netlist.is_file():
        sys.exit(f"equivalence: {netlist} is missing")
    taps = re.search(r"TAPS=(\d+)", (flow / "synth.inputs").read_text()).group(1)
    work = flow / ("equiv" if netlist == flow / "placed.v" else f"equiv_{netlist.stem}")
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    libs = [str(path) for path in libraries()]

    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", "viana_tsc", "-G", f"TAPS={taps}", "--remove-port", "scan_out",
               "--findings", str(inputs / "ref.findings"), "-o", str(reference)]
    for lib in libs:
        command += ["--lib", lib]
    subprocess.run(command + rtl, check=True, stdout=subprocess.DEVNULL)

    without_scan_outputs(netlist, inputs / "net.v")
    stages = inputs / "stages"
    if stages.is_symlink() or stages.exists():
        subprocess.run(["rm", "-rf", str(stages)], check=True)
    subprocess.run(["cp", "-r", str(flow / "stages"), str(stages)], check=True)

    findings = (inputs / "ref.findings").read_text()
    unknowns = any(re.match(r"(x|undriven|full_case|parallel_case)\b", line) for line in findings.splitlines())
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'viana_tsc'",
        "verilog_design2_top: 'viana_tsc'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if unknowns else 'free'}",
        "coarse_cells: true",
        "clock: ['clk', 'cfg_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "reset: {rst_n: 0, cfg_rst_n: 0}",
        "reset_cycles: 4",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {THREADS}",
        "budget_wall_s: 1200",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equivalence: eqcheck exited {result.returncode}; {work}/eqcheck.log")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
