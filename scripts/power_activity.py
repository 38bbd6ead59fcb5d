#!/usr/bin/env python3
# ===========================================================================
# power_activity.py  netlist activity of one testbench load window
# ===========================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

# The window starts this many core_clk cycles after the run's load_start_ns.
# The half run offers the seam 1 list during its band, and that solve would
# fall inside the window, while the workload run solves both seams before
# its bands. So the half window waits for irq, which only SOLVE_DONE
# raises in that run, and both windows see the solver idle.
SKIP_CYCLES   = {"workload": 2048, "half": 64, "idle": 2048}
WAIT_FOR_IRQ  = {"workload": 0, "half": 1, "idle": 0}
WINDOW_CYCLES = 4096

# The testbench's half period of 370.35 ps rounds to 370 ps at its
# precision, so the simulated cycle is 740 ps
PERIOD_PS     = 740
FIRST_EDGE_PS = 370

WINDOW_TOP    = "mws_power_window"


def fail(message):
    print(f"power_activity: {message}")
    sys.exit(1)


def simulate(command, log):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            fail(f"the simulator can't be started: {error}")
    lines = [line.rstrip("\n") for line in open(log)]
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = int(words[2])
    return status, lines, figures


def main():
    parser = argparse.ArgumentParser(description="Netlist activity of one testbench load window.")
    parser.add_argument("run", help="testbench run (idle, half or workload)")
    parser.add_argument("--sim", required=True, help="simulator command for the RTL run")
    parser.add_argument("--gate-sim", required=True, help="simulator command for the netlist run")
    parser.add_argument("--files", default="tb/mws_tb.f", help="file list of the RTL testbench")
    parser.add_argument("--netlist-files", required=True, help="file list of the netlist testbench")
    parser.add_argument("--netlist", required=True, help="netlist that the file list holds, for the record")
    parser.add_argument("--out", required=True, help="folder for logs, the dump and the window record")
    options = parser.parse_args()

    if options.run not in SKIP_CYCLES:
        fail(f"no window is defined for the {options.run} run")
    for path in (options.files, options.netlist_files, options.netlist):
        if not os.path.exists(path):
            fail(f"{path} does not exist")
    rtl_command = shlex.split(options.sim)
    gate_command = shlex.split(options.gate_sim)
    if not rtl_command:
        fail("no simulator command is set for the RTL run")
    if not gate_command:
        fail("no simulator command is set for the netlist run (GATE_SIM_CMD)")
    os.makedirs(options.out, exist_ok=True)
    record_file = os.path.join(options.out, f"{options.run}.window")
    if os.path.exists(record_file):
        os.remove(record_file)

    # RTL run: the whole run must pass, and it gives the load window
    log = os.path.join(options.out, f"{options.run}_rtl.log")
    status, lines, rtl_figures = simulate(
        rtl_command + ["-f", options.files, "--top", "mws_tb", f"+test={options.run}"], log)
    printed = [line for line in lines if line.strip()]
    if status != 0 or not printed or printed[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        fail(f"the RTL run did not end with BENCH PASS (exit {status}), see {log}")
    if "load_start_ns" not in rtl_figures or "load_end_ns" not in rtl_figures:
        fail(f"the {options.run} run printed no load_start_ns and load_end_ns, see {log}")
    start_ps = rtl_figures["load_start_ns"] * 1000 + SKIP_CYCLES[options.run] * PERIOD_PS

    # Netlist run: the same run, stopped at the end of the dumped window
    vcd = os.path.join(options.out, f"{options.run}.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    log = os.path.join(options.out, f"{options.run}_netlist.log")
    plusargs = [f"+test={options.run}", f"+window_start_ps={start_ps}", f"+window_cycles={WINDOW_CYCLES}",
                f"+window_vcd={vcd}"]
    if WAIT_FOR_IRQ[options.run]:
        plusargs.append("+window_after_irq")
    status, lines, gate_figures = simulate(
        gate_command + ["-f", options.netlist_files, "--top", WINDOW_TOP] + plusargs, log)
    marks = {}
    for line in lines:
        match = re.fullmatch(r"POWER WINDOW (START|END|ROWS|ERRORS) (\d+)", line.strip())
        if match:
            marks[match.group(1)] = int(match.group(2))
    if status != 0:
        fail(f"the netlist run exited with {status}, see {log}")
    if set(marks) != {"START", "END", "ROWS", "ERRORS"}:
        fail(f"the netlist run did not reach the end of its window, see {log}")
    reported = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    if marks["ERRORS"] != 0 or reported:
        fail(f"the testbench counted {marks['ERRORS']} errors in the netlist run, see {log}")
    if gate_figures.get("load_start_ns") != rtl_figures["load_start_ns"]:
        fail(f"the netlist run's load starts at {gate_figures.get('load_start_ns')} ns, "
             f"the RTL run's at {rtl_figures['load_start_ns']} ns")
    if marks["END"] > rtl_figures["load_end_ns"] * 1000:
        fail(f"the window ends at {marks['END'] / 1000:.0f} ns, after the load window "
             f"({rtl_figures['load_end_ns']} ns)")
    cycles = (marks["END"] - marks["START"]) / PERIOD_PS
    if cycles != WINDOW_CYCLES:
        fail(f"the window holds {cycles:g} core_clk cycles, expected {WINDOW_CYCLES}")
    if not os.path.exists(vcd) or os.path.getsize(vcd) == 0:
        fail(f"the netlist run wrote no dump to {vcd}")

    # Window record, read by the power report
    first_edge = round((marks["START"] - FIRST_EDGE_PS) / PERIOD_PS) + 1
    record = (f"{options.run} run on {options.netlist}, core_clk rising edges {first_edge} to "
              f"{first_edge + WINDOW_CYCLES - 1} ({marks['START'] / 1000:.1f} to {marks['END'] / 1000:.1f} ns), "
              f"{marks['ROWS']} output rows checked")
    with open(record_file, "w") as handle:
        handle.write(record + "\n")
    print(f"power_activity: {record}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
