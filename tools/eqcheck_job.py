"""Write an eqcheck job that proves a netlist against the RTL, in functional mode."""
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def libraries():
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in GROUPS.items():
            found += glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib*")
    found += [f"{PLATFORM}/lib/NLDM/fakeram7_256x32.lib", f"{PLATFORM}/lib/NLDM/fakeram7_128x64.lib"]
    return found


def tie_open_scan_inputs(text):
    # a netlist from before stitching has open SI pins, which are tied low here because scan_en is held at 0
    def tie(match):
        cell = match.group(0)
        return cell if ".SI(" in cell else cell.replace("(", "(.SI(1'b0),\n    ", 1)
    return re.sub(r"\bSDFH\w+\s+\S+\s*\(.*?\);", tie, text, flags=re.S)


def gate_sram_clock(text):
    # the bad input: one sram clock moved onto the output of a clock gate, as a wrong leaf of the tree would do, or
    # where every sram has a gate of its own, one sram clock moved off its gate onto clk
    gate = re.search(r"\bICG\w+\s+\S+\s*\([^;]*?\.GCLK\(([^)]+)\)", text)
    macro = re.search(r"\bfakeram7_\w+\s+(\S+)\s*\([^;]*?\.clk\(\s*clk\s*\)", text)
    if gate and macro:
        start, end = macro.span()
        text = text[:start] + re.sub(r"\.clk\(\s*clk\s*\)", f".clk({gate.group(1)})", text[start:end]) + text[end:]
        print(f"eqcheck_job: bad input, {macro.group(1)} clk on {gate.group(1)}")
        return text
    macro = re.search(r"\bfakeram7_\w+\s+(\S+)\s*\([^;]*?\.clk\(([^)]+)\)", text)
    if not gate or not macro:
        sys.exit("eqcheck_job: no clock gate or no sram to build the bad input from")
    start, end = macro.span()
    text = text[:start] + re.sub(r"\.clk\([^)]+\)", ".clk(clk)", text[start:end]) + text[end:]
    print(f"eqcheck_job: bad input, {macro.group(1)} clk moved from {macro.group(2).strip()} onto clk")
    return text


def prepare_netlist(source, target, bad=False):
    # scan_out stays as an inner wire, so whatever the flow hangs on it still reads as written
    text = tie_open_scan_inputs(open(source).read())
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port.strip("\\ ") != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
    if count != 1:
        sys.exit(f"eqcheck_job: no scan_out output in {source}")
    if bad:
        text = gate_sram_clock(text)
    open(target, "w").write(text)


def findings_with_x(path):
    kinds = [line.split()[0] for line in open(path) if line.strip()]
    return sorted(set(kind for kind in kinds if kind in X_FINDINGS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("sources", nargs="+")
    options = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries()

    reference = [
        "gatesyn", "ref", "--top", options.top, "--remove-port", "scan_out",
        "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "findings.txt"),
    ]
    for lib in libs:
        reference += ["--lib", lib]
    subprocess.run(reference + [os.path.abspath(source) for source in options.sources], check=True)
    prepare_netlist(options.netlist, os.path.join(inputs, "net.v"), options.bad)
    stages = os.path.join(os.path.realpath(options.build), "stages")
    hints = []
    if os.path.isdir(stages):
        shutil.copytree(stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # x in the reference
    # every x is taken as a free value that the netlist must match whatever it holds; the reference still has x where
    # the front end leaves a register's data open while its enable is off
    x_kinds = findings_with_x(os.path.join(inputs, "findings.txt"))
    print("eqcheck_job: golden_x free" + (f", with the findings {', '.join(x_kinds)}" if x_kinds else ""))

    design = json.load(open(options.design))
    clocks = [clock["port"] for clock in design["clocks"]]

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "constants: {scan_en: 0}",
        "control_rule: off",
        "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']",
        f"hints: [{', '.join(repr(hint) for hint in hints)}]",
        f"budget_wall_s: {options.budget}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")
    print(f"eqcheck job in {work}/job.yaml")


if __name__ == "__main__":
    main()
