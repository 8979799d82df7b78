#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from netlist import Unreadable, cell_parts, read_design
from vcd import count_activity

WORKLOADS = ("full_load", "partial_load", "idle", "idle_adc_stop")
# each workload is a bench run and a window in it; None takes --window-from and --window-to
RUNS = {"full_load": "full_load", "partial_load": "partial_load", "idle": "idle", "idle_adc_stop": "idle"}
WINDOWS = {"idle_adc_stop": ("adc_stop_start_ns", "adc_stop_end_ns")}
HERE = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_MODELS = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
LIBERTY_PARTS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"),
                 ("SIMPLE", "211120.lib.gz")]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
VERILATOR_OPTIONS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-SPECIFYIGN"]


class Failed(Exception):
    pass


def run(command, log, cwd=None, env=None):
    with open(log, "w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    return done.returncode


def tail(log, lines=12):
    return "\n".join(Path(log).read_text(errors="replace").splitlines()[-lines:])


def digest(paths, extra=""):
    hashed = hashlib.sha256(extra.encode())
    for path in paths:
        hashed.update(str(path).encode())
        hashed.update(Path(path).read_bytes())
    return hashed.hexdigest()


FLOP_MODELS = """module DFFHQN{size}_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
module DFFLQN{size}_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(negedge CLK) QN <= ~D;
endmodule
module SDFH{size}_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module SDFL{size}_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule
"""

FIXED_FLOPS = """module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(posedge CLK) Q <= D;
endmodule
module DFFLQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(negedge CLK) Q <= D;
endmodule
module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module SDFLx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
"""


def cell_models(out, flavours):
    # The kit's flops are primitives that the simulator updates at once, so a flop on a deeper branch of a
    # gated clock took the new value of a flop on the same edge. These flops update as nonblocking assignments.
    # The kit models RVT only, and the other flavours are the same logic under their own names.
    source = PLATFORM / "verilog" / "stdcell"
    text = "".join((source / name).read_text() + "\n" for name in CELL_MODELS)
    text = re.sub(r"^module\s+(DFF|SDF)\w*_ASAP7_75t_R\b.*?^endmodule\b", "", text, flags=re.M | re.S)
    text += "".join(FLOP_MODELS.format(size=size) for size in ("x1", "x2", "x3")) + FIXED_FLOPS
    plain = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.M | re.S)
    parts = [text]
    for vt in sorted(set(flavours) - {"R"}):
        parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", plain))
    path = out / "cells.v"
    path.write_text("".join(parts))
    return path


def verilate(args, out, top, sources, program, trace=True, quiet=()):
    # rebuilt only when a source changes
    if trace:
        control = out / "trace.vlt"
        control.write_text("`verilator_config\n" + "".join(f'tracing_off -file "{Path(path).resolve()}"\n' for path in quiet))
        sources = [control, *sources]
    binary = out / "obj" / program
    stamp = out / f"{program}.stamp"
    key = digest(sources, " ".join(args.verilator_flags))
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        return binary
    tracing = ["--trace", "--trace-underscore"] if trace else []
    command = [args.verilator, *VERILATOR_OPTIONS, *tracing, "-j", str(args.threads),
               "--top-module", top, "-Mdir", str(out / "obj"), "-o", program, *args.verilator_flags, *map(str, sources)]
    print(f"building {binary}", flush=True)
    if run(command, out / f"{program}.build.log") or not binary.is_file():
        raise Failed(f"{program} does not build; see {out / f'{program}.build.log'}:\n{tail(out / f'{program}.build.log')}")
    stamp.write_text(key)
    return binary


# the bench on the RTL, with the design's ports written down

BENCH_HARNESS = """module power_bench;
  {bench} tb ();

  wire [{inputs}-1:0] inputs = {{{input_names}}};
  wire [{outputs}-1:0] outputs = {{{output_names}}};
  int stream;

  // the simulator's tracing does not build with this bench, so the ports are written here
  // a port can move several times in one instant, and the last line of an instant holds its value
  initial begin
    string path = "ports.txt";
    void'($value$plusargs("ports_file=%s", path));
    $timeformat(-12, 0, "", 0);
    stream = $fopen(path, "w");
    #0;
    $fwrite(stream, "i %0t %h\\n", $realtime, inputs);
    $fwrite(stream, "o %0t %h\\n", $realtime, outputs);
  end

  always @(inputs) begin
    if (stream != 0)
      $fwrite(stream, "i %0t %h\\n", $realtime, inputs);
  end

  always @(outputs) begin
    if (stream != 0)
      $fwrite(stream, "o %0t %h\\n", $realtime, outputs);
  end

  final $fclose(stream);
endmodule
"""


def bench_runs(args, out, ports):
    out.mkdir(parents=True, exist_ok=True)
    inputs = [name for name, direction, _ in ports if direction == "input"]
    outputs = [name for name, direction, _ in ports if direction == "output"]
    harness = out / "power_bench.sv"
    harness.write_text(BENCH_HARNESS.format(
        bench=args.bench_top, inputs=sum(width for _, direction, width in ports if direction == "input"),
        outputs=sum(width for _, direction, width in ports if direction == "output"),
        input_names=", ".join(f"tb.dut.{name}" for name in inputs),
        output_names=", ".join(f"tb.dut.{name}" for name in outputs)))
    cells = cell_models(out, {"R"})
    sources = [cells, *args.models, *args.rtl, *args.bench, harness]
    binary = verilate(args, out, "power_bench", sources, "bench", trace=False)
    key = (out / "bench.stamp").read_text() + (f" period_ns={args.period_ns}" if args.period_ns else "")
    period = [f"+period_ns={args.period_ns}"] if args.period_ns else []

    def one(name):
        record, log, stamp = out / f"{name}.ports", out / f"{name}.log", out / f"{name}.stamp"
        if not (record.is_file() and stamp.is_file() and stamp.read_text() == key):
            code = run([str(binary.resolve()), f"+test={name}", f"+ports_file={record.resolve()}", *period], log, cwd=args.root)
            lines = log.read_text(errors="replace").splitlines()
            passed = "BENCH PASS" in (line.strip() for line in lines)
            if code or not passed or any("BENCH FAIL" in line or line.startswith("%Error") for line in lines):
                raise Failed(f"the bench run {name} does not pass on the RTL; see {log}:\n{tail(log)}")
            stamp.write_text(key)
        return record, log

    with ThreadPoolExecutor(args.threads) as pool:
        jobs = {name: pool.submit(one, name) for name in sorted(set(RUNS.values()))}
        return {name: job.result() for name, job in jobs.items()}


def figures(log, name, start, end):
    found = dict(re.findall(r"^FIGURE (\w+) ([-\d.eE+]+)", Path(log).read_text(errors="replace"), re.M)) if log else {}

    def resolve(value):
        if value in (None, "", "end"):
            return None
        try:
            return float(value)
        except ValueError:
            if value not in found:
                raise Failed(f"the run {name} prints no FIGURE {value}")
            return float(found[value])

    return resolve(start), resolve(end)


def stimulus(record, path, stop_ns):
    # one line for each instant at which an input moves: the delay in ps, the inputs, the outputs just before
    inputs = {}
    outputs = {}
    with open(record) as stream:
        for line in stream:
            kind, time, value = line.split()
            (inputs if kind == "i" else outputs)[int(time)] = value
    if not inputs or not outputs:
        raise Failed(f"{record} holds no port values")
    changes = sorted(outputs.items())
    current = changes[0][1]
    index = 0
    previous = 0
    count = 0
    with open(path, "w") as sink:
        for time, value in sorted(inputs.items()):
            if time > stop_ns * 1000:
                break
            while index < len(changes) and changes[index][0] < time:
                current = changes[index][1]
                index += 1
            sink.write(f"{time - previous:x} {value} {current}\n")
            previous = time
            count += 1
    return count


REPLAY_HARNESS = """module power_replay;
  logic [31:0] delay;
  logic [{inputs}-1:0] inputs = '0;
  logic [{inputs}-1:0] next_inputs;
  logic [{outputs}-1:0] expected;
  wire [{outputs}-1:0] outputs;
  localparam logic [{outputs}-1:0] COMPARED = {outputs}'h{compared};
  int stream;
  int records = 0;
  int mismatches = 0;
  real from_ns = 0;
  string stimulus = "stimulus.hex";
  string path = "netlist.vcd";

  {top} dut (
{connections}
  );

  initial begin
    void'($value$plusargs("trace_file=%s", path));
    void'($value$plusargs("from_ns=%f", from_ns));
    #(from_ns * 1ns);
    $dumpfile(path);
    $dumpvars(0, dut);
  end

  initial begin
    void'($value$plusargs("stimulus=%s", stimulus));
    stream = $fopen(stimulus, "r");
    if (stream == 0)
      $fatal(1, "no stimulus %s", stimulus);
    while ($fscanf(stream, "%h %h %h", delay, next_inputs, expected) == 3) begin
      #(delay * 1ps);
      // compared from the window on, because registers start at random values
      if ($realtime > from_ns && ((outputs ^ expected) & COMPARED) != '0) begin
        mismatches++;
        if (mismatches <= 5)
          $display("MISMATCH at %0.3f ns", $realtime);
      end
      inputs = next_inputs;
      records++;
    end
    $display("REPLAY records %0d mismatches %0d", records, mismatches);
    $finish;
  end
endmodule
"""


def replay_build(args, out, netlist, design):
    ports = sorted(design.port_list)
    if not ports or any(direction not in ("input", "output") for _, direction, _ in ports):
        raise Failed(f"{netlist}: the top {args.top} needs ports that are inputs or outputs")
    connections = []
    offsets = {"input": sum(width for _, direction, width in ports if direction == "input"),
               "output": sum(width for _, direction, width in ports if direction == "output")}
    totals = dict(offsets)
    for name, direction, width in ports:
        offsets[direction] -= width
        vector = "inputs" if direction == "input" else "outputs"
        connections.append(f"    .{name}({vector}[{offsets[direction] + width - 1}:{offsets[direction]}])")
    # outputs that the RTL leaves constant and the netlist drives, such as the scan chains, are not compared
    compared = "".join(("0" if name in args.uncompared else "1") * width
                       for name, direction, width in ports if direction == "output")
    harness = out / "power_replay.sv"
    harness.write_text(REPLAY_HARNESS.format(inputs=totals["input"], outputs=totals["output"], top=args.top,
                                             connections=",\n".join(connections),
                                             compared=format(int(compared, 2), "x")))
    flavours = {cell_parts(master)[1] for master in design.instances.values()} - {None}
    cells = cell_models(out, flavours)
    return verilate(args, out, "power_replay", [cells, *args.models, netlist, harness], "replay", quiet=[cells, *args.models])


def replay(args, binary, out, name, records_file, start_ns):
    log = out / f"{name}.replay.log"
    trace = out / f"{name}.vcd"
    run([str(binary.resolve()), f"+stimulus={records_file.resolve()}", f"+trace_file={trace.resolve()}",
         f"+from_ns={start_ns}", "+verilator+rand+reset+2"], log)
    found = re.search(r"^REPLAY records (\d+) mismatches (\d+)$", log.read_text(errors="replace"), re.M)
    if not found or not trace.is_file():
        raise Failed(f"the replay of {name} did not finish; see {log}:\n{tail(log)}")
    if int(found[2]):
        raise Failed(f"the netlist differs from the RTL at {found[2]} of {found[1]} instants of {name}; see {log}")
    return trace


def counter_build(args, out):
    source = HERE / "vcd_count.c"
    binary = out / "vcd_count"
    stamp = out / "vcd_count.stamp"
    key = digest([source], args.cc)
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        return binary
    log = out / "vcd_count.build.log"
    if run([args.cc, "-O2", "-o", str(binary), str(source), "-lm"], log) or not binary.is_file():
        raise Failed(f"the trace reader does not build; see {log}:\n{tail(log)}")
    stamp.write_text(key)
    return binary


# power in OpenROAD

def write_activity(scope, name, trace, start, end, out, counter):
    activity = count_activity(trace, scope, start, end, counter)
    span = activity.duration_ns
    path = out / f"{name}.activity.tcl"
    with open(path, "w") as stream:
        stream.write("array set net_activity {\n")
        for net, count in activity.toggles.items():
            stream.write(f" {{{net}}} {{{count / span:.6g} {activity.high_ns[net] / span:.6g}}}\n")
        stream.write("}\n")
    return path, activity.start_ns, activity.end_ns


def kit_views(flavours, macros):
    lef = PLATFORM / "lef"
    lefs = [lef / "asap7_tech_1x_201209.lef", *(lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in sorted(flavours))]
    lefs += [lef / f"{macro}.lef" for macro in sorted(macros)]
    lib = PLATFORM / "lib" / "NLDM"
    libs = [lib / f"asap7sc7p5t_{part}_{VT_NAMES[vt]}_TT_nldm_{end}" for vt in sorted(flavours) for part, end in LIBERTY_PARTS]
    libs += [lib / f"{macro}.lib" for macro in sorted(macros)]
    missing = [str(path) for path in lefs + libs if not path.is_file()]
    if missing:
        raise Failed(f"no view: {', '.join(missing)}")
    return lefs, libs


def measure(args, name, activity, out, lefs, libs):
    settings = out / f"{name}.settings.tcl"
    values = {"def": args.def_file or "", "netlist": args.netlist, "top": args.top, "sdc": args.sdc,
              "spef": args.spef or "", "rc": PLATFORM / "setRC.tcl", "activity_file": activity,
              "instances_file": (out / f"{name}.instances.txt").resolve() if args.breakdown else ""}
    text = f"set lefs {{{' '.join('{' + str(path) + '}' for path in lefs)}}}\n"
    text += f"set libs {{{' '.join('{' + str(path) + '}' for path in libs)}}}\n"
    text += "".join(f"set {key} {{{value}}}\n" for key, value in values.items())
    settings.write_text(text)
    log = out / f"{name}.power.log"
    environment = dict(os.environ, POWER_SETTINGS=str(settings.resolve()))
    if args.period_ns:
        environment["TSC_CORE_PERIOD_PS"] = f"{args.period_ns * 1000:g}"
    code = run([args.openroad, "-no_init", "-no_splash", "-exit", str(HERE / "workload_power.tcl")], log, env=environment)
    text = log.read_text(errors="replace")
    groups = {group: float(total) for group, total in
              re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)}
    pins = re.search(r"^PINS (\d+) ANNOTATED (\d+)$", text, re.M)
    if args.breakdown and not re.search(r"^INSTANCES ", text, re.M):
        raise Failed(f"the power of each cell in {name} was not reported; see {log}:\n{tail(log)}")
    if code or "Total" not in groups or not pins:
        raise Failed(f"the power of {name} was not reported; see {log}:\n{tail(log)}")
    return {"groups": groups, "pins": int(pins[1]), "annotated": int(pins[2]),
            "macros": len(re.findall(r"^MACRO \S+ \S+$", text, re.M)),
            "parasitics": re.search(r"^PARASITICS (\w+)", text, re.M)[1]}


def netlist_from_def(args, out, lefs):
    script = out / "write_netlist.tcl"
    netlist = out / "placed.v"
    script.write_text("".join(f"read_lef {{{lef}}}\n" for lef in lefs) +
                      f"read_def {{{args.def_file}}}\nwrite_verilog {{{netlist}}}\n")
    if run([args.openroad, "-no_init", "-no_splash", "-exit", str(script)], out / "write_netlist.log") or not netlist.is_file():
        raise Failed(f"no netlist from {args.def_file}; see {out / 'write_netlist.log'}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Power of the three bench workloads on a netlist, and their ratios.")
    parser.add_argument("--netlist", help="gate netlist (synthesized or placed)")
    parser.add_argument("--def", dest="def_file", help="placed DEF: its netlist is measured with placement parasitics")
    parser.add_argument("--spef", help="extracted parasitics for the DEF")
    parser.add_argument("--top", default="viana_tsc")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files of the bench run")
    parser.add_argument("--bench", nargs="+", default=["tb/tsc_bench_pkg.sv", "tb/viana_tsc_tb.sv"])
    parser.add_argument("--bench-top", default="viana_tsc_tb")
    parser.add_argument("--models", nargs="*", default=["sim/fakeram_256x64.v", "sim/fakeram_256x128.v"])
    parser.add_argument("--root", default=".", help="folder that the bench runs in")
    parser.add_argument("--bench-out", help="build folder of the RTL bench runs (default OUT/bench)")
    parser.add_argument("--period-ns", type=float, help="core clock period of the bench runs and the constraints "
                        "(the speed grade's; default the bench's and the constraints' own, 1.0 ns)")
    parser.add_argument("--traces", help="folder with a netlist trace NAME.vcd for each workload: no simulation")
    parser.add_argument("--uncompared", nargs="*", default=["scan_out"], help="outputs that the replay does not compare")
    parser.add_argument("--netlist-scope", default="power_replay.dut", help="the design's scope in the netlist traces")
    parser.add_argument("--window-from", default="window_start_ns", help="ns, or a FIGURE that the bench run prints")
    parser.add_argument("--window-to", default="window_end_ns", help="ns, or a FIGURE that the bench run prints")
    parser.add_argument("--idle-max-pct", type=float, default=15.0)
    parser.add_argument("--partial-max-pct", type=float, default=55.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--macro-mw", type=float, default=1.5, help="budget per SRAM macro that sign-off adds")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--verilator-flags", nargs="*", default=[])
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--cc", default="cc", help="C compiler for the trace reader")
    parser.add_argument("--breakdown", action="store_true",
                        help="also write each cell's power, NAME.instances.txt, for power_breakdown.py")
    parser.add_argument("--keep", nargs="*", default=[], choices=WORKLOADS, help="workloads whose netlist traces are kept")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        if not args.netlist and not args.def_file:
            raise Failed("give --netlist or --def")
        source = args.netlist or args.def_file
        design = read_design(source, args.top if args.netlist else None)
        flavours = {cell_parts(master)[1] for master in design.instances.values()} - {None}
        macros = {master for master in design.instances.values() if cell_parts(master)[0] is None}
        lefs, libs = kit_views(flavours, macros)
        if not args.netlist:
            args.netlist = str(netlist_from_def(args, out, lefs))
            design = read_design(args.netlist, args.top)

        windows = {}
        if args.traces:
            traces = {}
            for name in WORKLOADS:
                trace, log = Path(args.traces) / f"{name}.vcd", Path(args.traces) / f"{name}.log"
                if not trace.is_file():
                    raise Failed(f"no trace {trace}")
                traces[name] = trace
                windows[name] = figures(log if log.is_file() else None, name, args.window_from, args.window_to)
        else:
            if not args.rtl:
                raise Failed("give the RTL files of the bench run (--rtl)")
            # ports in name order, so that the bench runs serve every netlist of the design
            runs = bench_runs(args, Path(args.bench_out or out / "bench"), sorted(design.port_list))
            for name in WORKLOADS:
                windows[name] = figures(runs[RUNS[name]][1], RUNS[name],
                                        *WINDOWS.get(name, (args.window_from, args.window_to)))
                if windows[name][1] is None:
                    raise Failed(f"the window of {name} needs an end")
            binary = replay_build(args, out, Path(args.netlist), design)
        counter = counter_build(args, out)

        # each workload goes on from replay to activity to power by itself, so the long full load sets the pace
        def one(name):
            start, end = windows[name]
            if args.traces:
                trace = traces[name]
            else:
                records = out / f"{name}.stimulus"
                if not stimulus(runs[RUNS[name]][0], records, end + 10):
                    raise Failed(f"no stimulus in {runs[RUNS[name]][0]}")
                trace = replay(args, binary, out, name, records, start or 0.0)
            activity = write_activity(args.netlist_scope, name, trace, start, end, out, counter)
            if not args.traces and name not in args.keep:
                trace.unlink()
            return activity, measure(args, name, activity[0], out, lefs, libs)

        with ThreadPoolExecutor(args.threads) as pool:
            jobs = {name: pool.submit(one, name) for name in WORKLOADS}
            activities, results = {}, {}
            for name, job in jobs.items():
                activities[name], results[name] = job.result()
    except (Failed, Unreadable) as error:
        print(f"power_ratio: {error}")
        return 2

    for name, result in results.items():
        share = 100 * result["annotated"] / max(result["pins"], 1)
        if share < args.min_annotated_pct:
            print(f"power_ratio: the trace of {name} sets the activity of {share:.1f}% of {result['pins']} pins, "
                  f"below {args.min_annotated_pct:g}%")
            return 2

    cells = {}
    print(f"{source}, TT corner, parasitics: {results['full_load']['parasitics']}")
    print(f"{'workload':14} {'window ns':>17} {'cells mW':>10} {'clock mW':>10} {'macros mW':>10} {'annotated':>10}")
    for name, result in results.items():
        groups = result["groups"]
        cells[name] = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
        _, start, end = activities[name]
        print(f"{name:14} {start:8.0f}-{end:<8.0f} {cells[name] * 1e3:10.4f} {groups.get('Clock', 0.0) * 1e3:10.4f} "
              f"{groups.get('Macro', 0.0) * 1e3:10.4f} {100 * result['annotated'] / result['pins']:9.1f}%")
    count = results["full_load"]["macros"]
    if count:
        print(f"macro power is an estimate: the SRAMs' Liberty is typical only, and sign-off adds "
              f"{args.macro_mw:g} mW to each of the {count} macros ({count * args.macro_mw:g} mW)")
    if cells["full_load"] <= 0:
        print("power_ratio: full load draws no standard-cell power")
        return 2

    failed = False
    for name, limit in (("idle", args.idle_max_pct), ("partial_load", args.partial_max_pct)):
        ratio = 100 * cells[name] / cells["full_load"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name}/full_load: {ratio:.1f}% of full-load standard-cell power, at most {limit:g}%")
    # beside the binding idle figure: idle with MODE.adc_stop, a software action that the definition leaves out
    print(f"INFO idle_adc_stop/full_load: {100 * cells['idle_adc_stop'] / cells['full_load']:.1f}% "
          f"(idle with MODE.adc_stop also written; not a limit)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
