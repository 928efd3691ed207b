"""Write an eqcheck job that proves the last netlist against the RTL, in functional mode."""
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


def libraries():
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in GROUPS.items():
            found += glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib*")
    found += [f"{PLATFORM}/lib/NLDM/fakeram7_256x32.lib", f"{PLATFORM}/lib/NLDM/fakeram7_128x64.lib"]
    return found


def tie_open_scan_inputs(text):
    # chains are stitched after placement, and with scan_en held at 0 an open SI is tied low here
    def tie(match):
        cell = match.group(0)
        return cell if ".SI(" in cell else cell.replace("(", "(.SI(1'b0),\n    ", 1)
    return re.sub(r"\bSDFH\w+\s+\S+\s*\(.*?\);", tie, text, flags=re.S)


def prepare_netlist(source, target):
    # scan_out stays as an inner wire, so whatever the flow hangs on it still reads as written
    text = tie_open_scan_inputs(open(source).read())
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port.strip("\\ ") != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
    if count != 1:
        sys.exit(f"eqcheck_job: no scan_out output in {source}")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("sources", nargs="+")
    options = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.join(os.path.realpath(options.build), "eqcheck")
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
    prepare_netlist(options.netlist, os.path.join(inputs, "net.v"))
    stages = os.path.join(os.path.realpath(options.build), "stages")
    hints = []
    if os.path.isdir(stages):
        shutil.copytree(stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # both resets are asserted at the start, because synthesis drops registers that nothing reads and the remaining
    # state is only related to the golden's from a reset on
    design = json.load(open(options.design))
    resets = [design["reset"]] + design.get("more_resets", [])
    reset = ", ".join(f"{entry['port']}: {0 if entry['active'] == 'low' else 1}" for entry in resets)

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
        "clock: ['clk', 'hclk']",
        "constants: {scan_en: 0}",
        f"reset: {{{reset}}}",
        "reset_cycles: 4",
        "control_rule: off",
        "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']",
        f"hints: [{', '.join(repr(hint) for hint in hints)}]",
        f"budget_wall_s: {options.budget}",
        "threads: 8",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")
    print(f"eqcheck job in {work}/job.yaml")


if __name__ == "__main__":
    main()
