#!/usr/bin/env python3
# ===========================================================================
# power_activity.py  register activity of one testbench load window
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
PERIOD_PS     = 740.7

DUMP_MODULE = """\
// Written by scripts/power_activity.py for each run
module mws_power_window;
  real   start_ps;
  int    cycles;
  string file;

  initial begin
    if (!$value$plusargs("window_start_ps=%f", start_ps))
      $fatal(1, "window_start_ps missing");
    if (!$value$plusargs("window_cycles=%d", cycles))
      $fatal(1, "window_cycles missing");
    if (!$value$plusargs("window_vcd=%s", file))
      $fatal(1, "window_vcd missing");
    #(start_ps * 1ps);
    if ($test$plusargs("window_after_irq")) begin
      @(posedge mws_tb.dut.irq);
      repeat (64) @(posedge mws_tb.core_clk);
    end
    @(posedge mws_tb.core_clk);
    $dumpfile(file);
    $dumpvars(0, mws_tb.dut);
    $display("POWER WINDOW START %0d", longint'($realtime / 1ps));
    repeat (cycles) @(posedge mws_tb.core_clk);
    $dumpoff;
    $display("POWER WINDOW END %0d", longint'($realtime / 1ps));
  end
endmodule
"""


def fail(message):
    print(f"power_activity: {message}")
    sys.exit(1)


def simulate(command, log, plusargs):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command + plusargs, stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            fail(f"the simulator can't be started: {error}")
    lines = [line.rstrip("\n") for line in open(log)]
    printed = [line for line in lines if line.strip()]
    if status != 0 or not printed or printed[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        fail(f"the simulation did not end with BENCH PASS (exit {status}), see {log}")
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = int(words[2])
    return lines, figures


# ---------------------------------------------------------------------------
# VCD reading
# ---------------------------------------------------------------------------

def read_vcd(path, scope_root):
    """Toggle count and high time of every bit below scope_root."""
    variables = {}
    scopes = []
    names = {}
    state = {}
    toggles = {}
    high = {}
    rise = {}
    time = None
    start = None
    end = None

    def bits_of(code, value, now):
        width, base = variables[code]
        if value[0] in "bB":
            text = value[1:].lower()
            if text[0] in "xz":
                text = text.rjust(width, text[0])
        else:
            text = value.lower()
        known = "x" not in text and "z" not in text
        old = state[code]
        if known and isinstance(old, int):
            new = int(text, 2)
            diff = old ^ new
            while diff:
                low = diff & -diff
                position = low.bit_length() - 1
                key = base[width - 1 - position]
                if new & low:
                    rise[key] = now
                else:
                    high[key] = high.get(key, 0) + now - rise.pop(key)
                toggles[key] = toggles.get(key, 0) + 1
                diff ^= low
            state[code] = new
            return
        old_text = format(old, f"0{width}b") if isinstance(old, int) else old
        text = text.rjust(width, "0")
        for position, (before, after) in enumerate(zip(old_text, text)):
            if before == after:
                continue
            key = base[position]
            if before == "1":
                high[key] = high.get(key, 0) + now - rise.pop(key)
            if after == "1":
                rise[key] = now
            if before in "01" and after in "01":
                toggles[key] = toggles.get(key, 0) + 1
        state[code] = int(text, 2) if known else text

    with open(path) as handle:
        header = True
        for line in handle:
            if header:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    if len(words) not in (6, 7) or words[-1] != "$end" or not words[2].isdigit():
                        fail(f"unparsed line in {path}: {line.strip()}")
                    if words[1] in ("real", "event", "string"):
                        continue
                    path_words = scopes + [words[4]]
                    dotted = ".".join(path_words)
                    if not dotted.startswith(scope_root + "."):
                        continue
                    name = dotted[len(scope_root) + 1:]
                    width = int(words[2])
                    code = words[3]
                    match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    if match:
                        msb, lsb = int(match.group(1)), int(match.group(2))
                        step = -1 if msb >= lsb else 1
                        base = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                    elif width == 1:
                        base = [name]
                    else:
                        base = [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
                    if code in variables:
                        names.setdefault(code, []).append(base)
                        continue
                    variables[code] = (width, base)
                    state[code] = "x" * width
                elif words[0] == "$enddefinitions":
                    header = False
                continue
            if not line.strip():
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if start is None:
                    start = time
                continue
            if line.startswith("$dumpoff"):
                end = time
                break
            if line.startswith("$"):
                continue
            if head in "rRsS":
                continue
            if head in "bB":
                value, code = line.split()
            elif head in "01xXzZ":
                value, code = line[0], line[1:].strip()
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
            if code in variables:
                bits_of(code, value, time)
    if start is None:
        fail(f"{path} holds no value change")
    if end is None:
        end = time
    for key, since in rise.items():
        high[key] = high.get(key, 0) + end - since

    # Signals seen under several names share one code
    for code, bases in names.items():
        original = variables[code][1]
        for base in bases:
            for first, alias in zip(original, base):
                if first in toggles:
                    toggles[alias] = toggles[first]
                if first in high:
                    high[alias] = high[first]
    every = set()
    for width, base in variables.values():
        every.update(base)
    for bases in names.values():
        for base in bases:
            every.update(base)
    return every, toggles, high, start, end


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Activity of one testbench load window for power analysis.")
    parser.add_argument("run", help="testbench run (idle, half or workload)")
    parser.add_argument("--sim", required=True, help="simulator command that compiles and runs a file list")
    parser.add_argument("--dump-arrays", default="", help="simulator option that puts unpacked arrays in the dump")
    parser.add_argument("--files", default="tb/mws_tb.f")
    parser.add_argument("--top", default="mws_tb")
    parser.add_argument("--out", required=True, help="folder for logs, the dump and the activity file")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    if not os.path.exists(options.files):
        fail(f"{options.files} does not exist")
    command = shlex.split(options.sim)
    if not command:
        fail("no simulator command given")

    # First run: the bench's own load window
    base = command + ["-f", options.files, "--top", options.top]
    log = os.path.join(options.out, f"{options.run}.log")
    _, figures = simulate(base, log, [f"+test={options.run}"])
    if "load_start_ns" not in figures or "load_end_ns" not in figures:
        fail(f"the {options.run} run printed no load_start_ns and load_end_ns, see {log}")
    if options.run not in SKIP_CYCLES:
        fail(f"no window is defined for the {options.run} run")
    start_ps = figures["load_start_ns"] * 1000 + SKIP_CYCLES[options.run] * PERIOD_PS

    # Second run: the same run with the window dumped
    dump_module = os.path.join(options.out, "mws_power_window.sv")
    with open(dump_module, "w") as handle:
        handle.write(DUMP_MODULE)
    vcd = os.path.join(options.out, f"{options.run}.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    log = os.path.join(options.out, f"{options.run}_window.log")
    lines, _ = simulate(base + [dump_module, "--top", "mws_power_window"], log,
                        [f"+test={options.run}", *shlex.split(options.dump_arrays), f"+window_start_ps={start_ps:.0f}",
                         f"+window_cycles={WINDOW_CYCLES}", f"+window_vcd={vcd}"]
                        + (["+window_after_irq"] if WAIT_FOR_IRQ[options.run] else []))
    marks = {}
    for line in lines:
        match = re.match(r"POWER WINDOW (START|END) (\d+)", line)
        if match:
            marks[match.group(1)] = int(match.group(2))
    if set(marks) != {"START", "END"} or not os.path.exists(vcd):
        fail(f"the window was not dumped, see {log}")
    if marks["END"] > figures["load_end_ns"] * 1000:
        fail(f"the window ends at {marks['END'] / 1000:.0f} ns, after the load window ({figures['load_end_ns']} ns)")

    every, toggles, high, start, end = read_vcd(vcd, f"{options.top}.dut")
    length = end - start
    cycles = (toggles.get("core_clk", 0) + 1) // 2
    if cycles != WINDOW_CYCLES:
        fail(f"the dump covers {cycles} core_clk cycles, expected {WINDOW_CYCLES}")

    # Toggles a core_clk cycle and the share of time high, for every bit
    activity = os.path.join(options.out, f"{options.run}.activity")
    with open(activity, "w") as handle:
        handle.write(f"# {options.run} run, {start} to {end} ps, {WINDOW_CYCLES} core_clk cycles\n")
        for name in sorted(every):
            handle.write(f"{name} {toggles.get(name, 0) / WINDOW_CYCLES:.6g} {high.get(name, 0) / length:.6g}\n")
    period = length / WINDOW_CYCLES
    first_edge = round((marks["START"] - period / 2) / period) + 1
    print(f"power_activity: {options.run} window of {WINDOW_CYCLES} core_clk cycles from rising edge "
          f"{first_edge} ({marks['START'] / 1000:.1f} to {marks['END'] / 1000:.1f} ns), "
          f"{len(every)} bits, {len(toggles)} toggled")
    os.remove(vcd)
    return 0


if __name__ == "__main__":
    sys.exit(main())
