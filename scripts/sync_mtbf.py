#!/usr/bin/env python3
# =============================================================================
# sync_mtbf.py
# Synchronizer metastability fit and MTBF table
# =============================================================================

import argparse
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

# -----------------------------------------------------------------------------
# Kit, corners and events
# -----------------------------------------------------------------------------

PDK_ROOT  = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT       = PDK_ROOT / "ihp-sg13g2"
MODELS    = KIT / "libs.tech/ngspice/models/cornerMOSlv.lib"
CELLS     = KIT / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
SPICEINIT = KIT / "libs.tech/ngspice/.spiceinit"

FIRST_STAGE  = "sg13g2_dfrbpq_1"
SECOND_STAGE = "sg13g2_sdfrbpq_1"

# The master latch of the first stage, as named in the kit's cell netlist.
# Its resolution is timed on these two nodes rather than on Q, because the
# output inverters sit near their threshold while the latch is metastable,
# and Q then drifts across 50% before the latch has resolved.
MASTER = ("net4", "net6")

# name: model section, supply (V), temperature (C)
CORNERS = {
    "slow": ("mos_ss", 1.08, 125.0),
    "typ":  ("mos_tt", 1.20, 25.0),
}

# D rising, D falling, and RESET_B released with D high
EVENTS = ("rise", "fall", "release")

# -----------------------------------------------------------------------------
# Deck timing (s)
# -----------------------------------------------------------------------------

# The first clock edge loads the old value, so that a falling D has a 1 to
# leave. The measured edge is the second one.
FIRST_EDGE  = 0.3e-9
CLOCK_FALL  = 0.8e-9
SECOND_EDGE = 1.5e-9
SETTLE      = 3.0e-9
MAX_STEP    = 1e-12
RESET_PULSE = 0.05e-9
SLEW_SPAN   = 0.6

# Near the balance point the latch starts microvolts from its metastable
# state, below the error that ngspice's default reltol of 1e-3 leaves. At
# that setting the solver rather than the offset decided whether the slow
# release edge was taken, at offsets below about 1e-15 s.
RELTOL      = 1e-5

# -----------------------------------------------------------------------------
# Search, sweep and fit
# -----------------------------------------------------------------------------

# Offsets are data (or release) to clock, both at 50%, positive when the
# data leads.
EARLY          = 0.6e-9
LATE           = -0.5e-9
RESOLUTION     = 1e-20
SWEEP          = [10 ** (k / 2) for k in range(-36, -19)]
NOMINAL_OFFSET = 0.4e-9
FIT_WINDOW     = (1e-18, 1e-14)

# The broken sweep is centred 0.4 ns ahead of the clock, where the flop is
# never near metastability, so its fit must be refused.
BROKEN_BALANCE = 0.4e-9

TAU_RANGE    = (5e-12, 200e-12)
MAX_RESIDUAL = 0.05
MIN_R2       = 0.999
MIN_EXCESS   = 4.0

# -----------------------------------------------------------------------------
# Data rates
# -----------------------------------------------------------------------------

YEAR = 365.25 * 86400

SERVO_MIN_PHASE = 30e-9

# Nothing in the design bounds how often rst_n is released. One release a
# microsecond is far above any board's resets and is taken as the bound.
RESET_RATE = 1e6


def gray_interval(bit, width):
    """Pointer moves between two changes of one bit of a reflected Gray code."""
    return 2 ** (bit + 1) if bit < width - 1 else 2 ** (width - 1)


def source_rates(periods):
    """Worst transition rate (1/s) at each synchronizer input, with its basis."""
    bus = 1.0 / periods["bus_clk"]
    spi = periods["spi_sck"]

    # A command is six bytes and a result word four, one byte a bus cycle.
    # The hit list holds 256 words and the command FIFO four commands, so
    # over any long time the core writes records no faster than the bus
    # reads them and pops commands no faster than they are pushed.
    push = bus / 6
    word = bus / 4
    record = bus / 8

    # Shortest frame that still toggles the request: cut after the 8th
    # rising edge, 25 ns set-up and hold of spi_cs_n, 100 ns high between
    # frames.
    frame = 1.0 / (25e-9 + 7 * spi + spi / 2 + 25e-9 + 100e-9)

    rates = {}
    for bit in range(3):
        moves = gray_interval(bit, 3)
        rates[f"u_core.u_cmd_fifo.g_write_sync[{bit}].u_sync"] = (
            push / moves, "data", "bus_clk", f"one push per 6 bus cycles, bit {bit} every {moves} moves")
        rates[f"u_core.u_cmd_fifo.g_read_sync[{bit}].u_sync"] = (
            push / moves, "data", "core_clk", f"pops no faster than pushes, bit {bit} every {moves} moves")
    for bit in range(9):
        moves = gray_interval(bit, 9)
        rates[f"u_core.u_hit_list.g_read_sync[{bit}].u_sync"] = (
            word / moves, "data", "bus_clk", f"one word per 4 bus cycles, bit {bit} every {moves} moves")
    for bit in range(8):
        moves = gray_interval(bit, 8)
        rates[f"u_core.u_hit_list.g_record_sync[{bit}].u_sync"] = (
            record / moves, "data", "core_clk",
            f"records no faster than they are read, bit {bit} every {moves} moves")
    rates["u_core.u_regs.u_req_sync"] = (frame, "data", "spi_sck", "one toggle per SPI frame of 8 bits or more")
    rates["u_core.u_spi.u_ack_sync"] = (frame, "data", "core_clk", "one toggle per SPI frame of 8 bits or more")
    rates["u_core.u_servo.u_strobe_sync"] = (
        1.0 / SERVO_MIN_PHASE, "data", "pad", "strobe high and low for 30 ns at least")
    rates["u_core.u_cmd_port.u_init_sync"] = (RESET_RATE, "data", "core_clk", "one rise per reset, resets at 1 MHz")
    for domain in ("core", "engine", "bus", "spi"):
        rates[f"u_core.u_clk_rst.u_{domain}_reset"] = (
            RESET_RATE, "release", "rst_n", "one release per reset, resets at 1 MHz")
    return rates


# =============================================================================
# Routed database
# =============================================================================

TIMING_SCRIPT = """\
# Routed database at the slow corner
foreach lef {{{lefs}}} {{ read_lef $lef }}
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_def {def_file}
read_spef {spef}
read_sdc {sdc}
set_propagated_clock [all_clocks]

set out [open {table} w]
foreach clock [all_clocks] {{
  puts $out "clock\\t[get_name $clock]\\t[get_property $clock period]"
}}

# First stages and the path to their second stage
set index 0
foreach cell [all_registers -cells] {{
  set name [get_full_name $cell]
  if {{![string match *.meta_q* $name]}} continue
  set ends [find_timing_paths -from $cell -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {{[llength $ends] != 1}} {{
    puts $out "nopath\\t$name"
    continue
  }}
  set slews {{}}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {{
    lappend slews [get_property $pin lib_pin_name] \\
      [expr {{max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}}]
  }}
  set report {work}/path_$index.json
  report_checks -from $cell -path_delay max -format json > $report
  puts $out "path\\t$name\\t[get_property $cell ref_name]\\t[get_property [lindex $ends 0] slack]\\t$report\\t$slews"
  incr index
}}

set pin_cap [get_property [get_lib_pins */{second}/D] capacitance]
puts $out "pin_cap\\t{second}/D\\t$pin_cap"
close $out
"""


def read_layout(args, work):
    work.mkdir(parents=True, exist_ok=True)
    table = work / "paths.tsv"
    script = work / "paths.tcl"
    script.write_text(TIMING_SCRIPT.format(
        lefs=" ".join(str(Path(lef).resolve()) for lef in args.lef),
        libs=" ".join(str(Path(lib).resolve()) for lib in args.liberty),
        def_file=Path(args.def_file).resolve(), spef=Path(args.spef).resolve(),
        sdc=Path(args.sdc).resolve(), table=table, work=work, second=SECOND_STAGE))

    command = shlex.split(args.timing_command) + [str(script)]
    with open(work / "paths.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not table.exists():
        sys.exit(f"ERROR timing session failed, see {work / 'paths.log'}")

    periods = {}
    stages = {}
    pin_cap = None
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            periods[fields[1]] = float(fields[2]) * 1e-9
        elif fields[0] == "pin_cap":
            pin_cap = float(fields[2]) * 1e-12
        elif fields[0] == "nopath":
            sys.exit(f"ERROR no timed path leaves {fields[1]}")
        elif fields[0] == "path":
            name, cell, slack, report = fields[1:5]
            slew_words = fields[5].split()
            slews = {slew_words[i]: float(slew_words[i + 1]) * 1e-9 for i in range(0, len(slew_words), 2)}
            stages[name] = path_figures(name, cell, float(slack) * 1e-9, Path(report), slews)
    return periods, stages, pin_cap


def path_figures(name, cell, slack, report, slews):
    check = json.loads(report.read_text())["checks"][0]
    launch = check["source_clock_path"][-1]
    capture = check["target_clock_path"][-1]
    start, end = check["source_path"][0], check["source_path"][-1]

    prefix = name.split(".meta_q")[0]
    if cell != FIRST_STAGE:
        sys.exit(f"ERROR {name} is {cell}, not {FIRST_STAGE}")
    if not end["pin"].startswith(prefix + ".sync_q") or end["cell"] != SECOND_STAGE:
        sys.exit(f"ERROR {name} drives {end['pin']} ({end['cell']}), not the sync_q {SECOND_STAGE}")

    return {
        "prefix":  prefix,
        "clock":   check["target_clock"],
        "slack":   slack,
        "tco":     start["arrival"] - launch["arrival"],
        "wire":    end["arrival"] - start["arrival"],
        "setup":   check["margin"],
        "skew":    capture["arrival"] + check["crpr"] - launch["arrival"],
        "load":    start["capacitance"],
        "slews":   slews,
    }


# =============================================================================
# Decks
# =============================================================================

DECK = """\
* {first} {event} at the {corner} corner, {offset:.6e} s ahead of the clock
.lib {models} {section}
.include {cells}
.temp {temperature}
.options reltol={reltol:.0e}

Vdd   vdd   0 {vdd}
Vss   vss   0 0
Vclk  clk   0 PWL({clock})
Vd    d     0 PWL({data})
Vrst  rst_n 0 PWL({reset})

Xfirst  meta clk d rst_n vdd vss {first}
Xsecond sync clk meta vdd vss vss vdd vss {second}
Cwire   meta 0 {wire:.4e}

.control
tran {step:.3e} {stop:.17e}
meas tran cross WHEN v(meta)={half} {edge}=1 TD={second_edge:.17e}
let split = v(xfirst.{node_a}) - v(xfirst.{node_b})
meas tran resolve WHEN split={split} {edge}=LAST
.endc
.end
"""


def pwl(*points):
    return " ".join(f"{time:.17e} {value}" for time, value in points)


class Case:
    def __init__(self, corner, event, folder, clock_ramp, data_ramp, wire):
        self.corner = corner
        self.event = event
        self.folder = folder
        self.clock_ramp = clock_ramp
        self.data_ramp = data_ramp
        self.wire = wire
        self.count = 0
        self.lock = threading.Lock()
        folder.mkdir(parents=True, exist_ok=True)

    @property
    def name(self):
        return f"{self.corner}_{self.event}"

    @property
    def clock_time(self):
        return SECOND_EDGE + self.clock_ramp / 2

    def deck(self, offset):
        section, vdd, temperature = CORNERS[self.corner]
        clock_ramp, data_ramp = self.clock_ramp, self.data_ramp
        start = self.clock_time - offset - data_ramp / 2

        clock = pwl((0, 0), (FIRST_EDGE, 0), (FIRST_EDGE + clock_ramp, vdd),
                    (CLOCK_FALL, vdd), (CLOCK_FALL + clock_ramp, 0),
                    (SECOND_EDGE, 0), (SECOND_EDGE + clock_ramp, vdd))
        moving_up = pwl((0, 0), (start, 0), (start + data_ramp, vdd))
        moving_down = pwl((0, vdd), (start, vdd), (start + data_ramp, 0))
        pulse = pwl((0, 0), (RESET_PULSE, 0), (RESET_PULSE + data_ramp, vdd))
        data, reset = {
            "rise":    (moving_up, pulse),
            "fall":    (moving_down, pwl((0, vdd))),
            "release": (pwl((0, vdd)), moving_up),
        }[self.event]

        return DECK.format(
            first=FIRST_STAGE, second=SECOND_STAGE, event=self.event, corner=self.corner,
            offset=offset, models=MODELS, section=section, cells=CELLS,
            temperature=temperature, vdd=vdd, clock=clock, data=data, reset=reset,
            wire=self.wire, step=MAX_STEP, reltol=RELTOL, stop=SECOND_EDGE + SETTLE, half=vdd / 2,
            edge="FALL" if self.event == "fall" else "RISE", second_edge=SECOND_EDGE,
            node_a=MASTER[0], node_b=MASTER[1], split=-vdd / 2 if self.event == "fall" else vdd / 2)

    def measure(self, offset):
        """Clock to Q and clock to master resolution (s) at the second edge.

        Either is None when it never happens: Q keeps its old value, or the
        master latch leaves no crossing behind.
        """
        with self.lock:
            self.count += 1
            stem = self.folder / f"run_{self.count:03d}"
        deck = stem.with_suffix(".sp")
        deck.write_text(self.deck(offset))
        result = subprocess.run(["ngspice", "-b", str(deck)], cwd=self.folder.parent,
                                capture_output=True, text=True, env=SPICE_ENV)
        log = result.stdout + result.stderr
        stem.with_suffix(".log").write_text(log)
        if result.returncode != 0 or "no such vector" in log:
            raise RuntimeError(f"ngspice did not run {deck}, see {stem.with_suffix('.log')}")

        times = []
        for name in ("cross", "resolve"):
            found = re.search(rf"^{name}\s*=\s*(\S+)", log, re.M)
            if found:
                times.append(float(found.group(1)) - self.clock_time)
            elif re.search(rf"meas tran {name} .* failed", log):
                times.append(None)
            else:
                raise RuntimeError(f"ngspice measured no {name} in {deck}")
        return tuple(times)

    def balance(self):
        """Offset at which the flop is metastable, by bisection."""
        early, late = EARLY, LATE
        if self.measure(early)[0] is None:
            raise RuntimeError(f"{self.name}: data {EARLY:.1e} s ahead of the clock was not taken")
        if self.measure(late)[0] is not None:
            raise RuntimeError(f"{self.name}: data {-LATE:.1e} s after the clock was taken")
        while early - late > RESOLUTION:
            middle = (early + late) / 2
            if self.measure(middle)[0] is None:
                late = middle
            else:
                early = middle
        return (early + late) / 2


SPICE_ENV = dict(os.environ, PDK_ROOT=str(PDK_ROOT), PDK="ihp-sg13g2",
                 OMP_NUM_THREADS="1", OMP_THREAD_LIMIT="1")


# =============================================================================
# Fit
# =============================================================================

def line_fit(pairs):
    """Least squares y = intercept + slope x, with rms residual and R2."""
    count = len(pairs)
    mean_x = sum(x for x, _ in pairs) / count
    mean_y = sum(y for _, y in pairs) / count
    sxx = sum((x - mean_x) ** 2 for x, _ in pairs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in pairs)
    slope = sxy / sxx
    intercept = mean_y - slope * mean_x
    residuals = [y - intercept - slope * x for x, y in pairs]
    rms = math.sqrt(sum(r * r for r in residuals) / count)
    total = sum((y - mean_y) ** 2 for _, y in pairs)
    r2 = 1 - sum(r * r for r in residuals) / total if total > 0 else 0.0
    return slope, intercept, rms, r2


def in_window(delta):
    return FIT_WINDOW[0] * 0.999 <= delta <= FIT_WINDOW[1] * 1.001


def fit(case, balance, points, nominal):
    """t_res = t0 - tau ln(offset - balance) over the fit window, with checks."""
    result = {"case": case.name, "corner": case.corner, "event": case.event,
              "balance": balance, "nominal": nominal, "faults": []}
    faults = result["faults"]
    window = [(math.log(delta), output, resolve) for delta, output, resolve in points if in_window(delta)]
    used = [(x, resolve) for x, _, resolve in window if resolve is not None]
    result["points"] = len(used)

    # Every offset of the window lies on the taking side of the balance, so
    # an offset that is not taken shows the balance or the solver is wrong.
    missed = len(window) - len(used)
    if missed:
        faults.append(f"{missed} offsets past the balance not taken")
    if len(used) < 5:
        faults.append(f"{len(used)} resolution times in the fit window, 5 needed")
        return result

    slope, t0, rms, r2 = line_fit(used)
    tau = -slope
    excess = min(resolve for _, resolve in used) - nominal
    result.update(tau=tau, t0=t0, rms=rms, r2=r2, excess=excess)

    # The window T0 counts both sides of the balance point. Q is given its
    # whole nominal clock-to-output delay after the split, more than it
    # needs, and t_r already leaves that delay out, so a flop is taken to
    # fail when its latch has not split t_r after the clock.
    if tau > 0:
        result["log_window"] = math.log(2) + t0 / tau

    output = [(x, delay) for x, delay, _ in window if delay is not None]
    if len(output) >= 5:
        result["tau_output"] = -line_fit(output)[0]

    if not TAU_RANGE[0] <= tau <= TAU_RANGE[1]:
        faults.append(f"tau {tau * 1e12:.3f} ps outside {TAU_RANGE[0] * 1e12:.0f} to "
                      f"{TAU_RANGE[1] * 1e12:.0f} ps")
    if tau > 0 and rms > MAX_RESIDUAL * tau:
        faults.append(f"rms residual {rms * 1e12:.2f} ps above {MAX_RESIDUAL:.0%} of tau")
    if r2 < MIN_R2:
        faults.append(f"R2 {r2:.5f} below {MIN_R2}")
    if tau <= 0 or excess < MIN_EXCESS * tau:
        faults.append(f"resolution only {excess * 1e12:.1f} ps beyond the nominal delay, "
                      f"{MIN_EXCESS:.0f} tau needed")
    return result


# =============================================================================
# Report
# =============================================================================

def scientific(log10_value):
    if log10_value == math.inf:
        return "inf"
    exponent = math.floor(log10_value)
    return f"{10 ** (log10_value - exponent):.1f}e{exponent:+d}"


def log10_mtbf(resolution, fit_result, f_clock, f_data):
    """log10 of MTBF in years for one window fit."""
    log_window = fit_result["log_window"] - resolution / fit_result["tau"]
    return (-log_window - math.log(f_clock * f_data)) / math.log(10) - math.log10(YEAR)


def short(prefix):
    return prefix.replace("u_core.", "").replace(".u_sync", "")


def fit_table(fits):
    lines = ["Fits of t_res = t0 - tau ln(dt - balance), t_res from the clock to the master latch split"]
    lines.append(f"{'corner':7} {'event':8} {'balance':>9} {'t_co nom':>9} {'tau':>8} {'T0':>9} "
                 f"{'points':>6} {'rms':>7} {'R2':>9} {'excess':>7} {'tau Q':>7}  verdict")
    lines.append(f"{'':7} {'':8} {'(ps)':>9} {'(ps)':>9} {'(ps)':>8} {'(ps)':>9} "
                 f"{'':>6} {'(ps)':>7} {'':>9} {'(tau)':>7} {'(ps)':>7}")
    for result in fits:
        tau_output = f"{result['tau_output'] * 1e12:7.2f}" if "tau_output" in result else f"{'':7}"
        if "tau" in result:
            tau = result["tau"]
            window = math.exp(min(result["log_window"], 700)) * 1e12 if tau > 0 else math.nan
            excess = result["excess"] / tau if tau > 0 else math.nan
            figures = (f"{tau * 1e12:8.2f} {window:9.3g} {result['points']:6d} "
                       f"{result['rms'] * 1e12:7.3f} {result['r2']:9.6f} {excess:7.1f}")
        else:
            figures = f"{'':8} {'':9} {result['points']:6d} {'':7} {'':9} {'':7}"
        verdict = "ok" if not result["faults"] else "FIT FAIL " + "; ".join(result["faults"])
        lines.append(f"{result['corner']:7} {result['event']:8} {result['balance'] * 1e12:9.3f} "
                     f"{result['nominal'] * 1e12:9.2f} {figures} {tau_output}  {verdict}")
    lines.append("")
    return lines


def report(fits, stages, rates, periods, pin_cap, core_periods):
    lines = []
    slow = {result["event"]: result for result in fits if result["corner"] == "slow"}

    worst_load = max(stage["load"] for stage in stages.values())
    lines.append(f"Deck load: {FIRST_STAGE} Q drives {SECOND_STAGE} D ({pin_cap * 1e15:.2f} fF) "
                 f"and {max(worst_load - pin_cap, 0) * 1e15:.2f} fF of wire, the largest meta_q net")
    lines.append("")

    headers = [f"{1e-6 / period:.1f} MHz" for period in core_periods]
    lines.append("MTBF = exp(t_r / tau) / (T0 f_clock f_data) at the slow corner, the worse of the events, "
                 "t_r the setup slack from meta_q to sync_q")
    lines.append("core_clk at " + " and ".join(headers))
    lines.append(f"{'synchronizer':28} {'from':8} {'to':8} {'rate':>8} "
                 f"{'t_co':>6} {'wire':>5} {'setup':>6} {'skew':>6} "
                 + " ".join(f"{'t_r':>6} {'MTBF':>8}" for _ in core_periods))
    lines.append(f"{'':28} {'':8} {'':8} {'(1/us)':>8} "
                 f"{'(ns)':>6} {'(ns)':>5} {'(ns)':>6} {'(ns)':>6} "
                 + " ".join(f"{'(ns)':>6} {'(years)':>8}" for _ in core_periods))

    sdc_core = periods["core_clk"]
    totals = [0.0 for _ in core_periods]
    worst = [(math.inf, "") for _ in core_periods]
    rows = []
    for stage in sorted(stages.values(), key=lambda item: (item["clock"], item["prefix"])):
        rate, kind, source, basis = rates[stage["prefix"]]
        events = ("release",) if kind == "release" else ("rise", "fall")
        columns = []
        for index, core_period in enumerate(core_periods):
            if stage["clock"] == "core_clk":
                period = core_period
                resolution = stage["slack"] + core_period - sdc_core
            else:
                period = periods[stage["clock"]]
                resolution = stage["slack"]
            value = min(log10_mtbf(resolution, slow[event], 1 / period, rate) for event in events)
            totals[index] += 10 ** (-value) if value < 300 else 0.0
            if value < worst[index][0]:
                worst[index] = (value, stage["prefix"])
            columns.append(f"{resolution * 1e9:6.3f} {scientific(value):>8}")
        lines.append(f"{short(stage['prefix']):28} {source:8} {stage['clock']:8} "
                     f"{rate * 1e-6:8.3f} {stage['tco'] * 1e9:6.3f} {stage['wire'] * 1e9:5.3f} "
                     f"{stage['setup'] * 1e9:6.3f} {stage['skew'] * 1e9:6.3f} " + " ".join(columns))
        rows.append((short(stage["prefix"]), basis))
    lines.append("")

    for index, header in enumerate(headers):
        chip = -math.log10(totals[index]) if totals[index] > 0 else math.inf
        lines.append(f"At {header}: worst {scientific(worst[index][0])} years ({short(worst[index][1])}), "
                     f"all {len(stages)} together {scientific(chip)} years")
    lines.append("")
    lines.append("Data rate bases")
    for name, basis in rows:
        lines.append(f"  {name:28} {basis}")

    return lines


def write_sweep(case, points, nominal):
    rows = ["offset_s,output_s,resolve_s,in_fit"]
    for delta, output, resolve in points:
        cells = ["" if value is None else f"{value:.6e}" for value in (output, resolve)]
        rows.append(f"{delta:.6e},{cells[0]},{cells[1]},{int(in_window(delta))}")
    rows.append(f"{NOMINAL_OFFSET:.6e},{nominal:.6e},,0")
    (case.folder.parent / f"sweep_{case.name}.csv").write_text("\n".join(rows) + "\n")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Metastability fit of the synchronizer flop and MTBF.")
    parser.add_argument("build", help="folder for decks, logs and results, outside the repository")
    parser.add_argument("--timing-command", required=True,
                        help="command that runs an OpenROAD Tcl script given as its last word")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="slow corner SPEF of that DEF")
    parser.add_argument("--sdc", required=True, help="functional mode constraints")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="slow corner Liberty")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "typ"])
    parser.add_argument("--core-period", type=float, nargs="+", default=[6.667, 7.5],
                        help="core_clk periods (ns) of the MTBF columns")
    parser.add_argument("--jobs", type=int, choices=range(1, 5), default=4)
    parser.add_argument("--broken", action="store_true",
                        help="sweep far ahead of the clock, which the fit check must refuse")
    args = parser.parse_args()

    if "slow" not in args.corners:
        parser.error("the MTBF needs the slow corner")
    if shutil.which("ngspice") is None:
        sys.exit("ERROR ngspice is not on PATH")

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    shutil.copy(SPICEINIT, build / ".spiceinit")

    # Routed database
    periods, stages, pin_cap = read_layout(args, build / "timing")
    if not stages:
        sys.exit("ERROR no first stage (meta_q) found in the database")
    if "core_clk" not in periods:
        sys.exit("ERROR the constraints define no core_clk")

    # Data rates of every first stage found
    rates = source_rates(periods)
    names = {stage["prefix"] for stage in stages.values()}
    for prefix in sorted(set(rates) - names):
        print(f"ERROR synchronizer {prefix} has a data rate but no first stage in the database")
    for prefix in sorted(names - set(rates)):
        print(f"ERROR first stage {prefix} has no data rate")
    if names != set(rates):
        sys.exit(1)

    # Deck edges and load, the slowest and largest of the first stages. The
    # Liberty slews are 20 to 80%, the deck ramps 0 to 100%.
    data_stages = [stage for stage in stages.values() if rates[stage["prefix"]][1] == "data"]
    reset_stages = [stage for stage in stages.values() if rates[stage["prefix"]][1] == "release"]
    clock_ramp = max(stage["slews"]["CLK"] for stage in stages.values()) / SLEW_SPAN
    data_ramp = max(stage["slews"]["D"] for stage in data_stages) / SLEW_SPAN
    release_ramp = max(stage["slews"]["RESET_B"] for stage in reset_stages) / SLEW_SPAN
    wire = max(max(stage["load"] for stage in stages.values()) - pin_cap, 0.0)
    print(f"Clock edge {clock_ramp * 1e12:.0f} ps, data edge {data_ramp * 1e12:.0f} ps, "
          f"release edge {release_ramp * 1e12:.0f} ps (0 to 100%), wire {wire * 1e15:.2f} fF")

    cases = [Case(corner, event, build / f"{corner}_{event}", clock_ramp,
                  release_ramp if event == "release" else data_ramp, wire)
             for corner in args.corners for event in EVENTS]

    # Balance search and sweep
    balances = {}
    sweeps = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        if args.broken:
            found = [(case, BROKEN_BALANCE) for case in cases]
        else:
            searches = {pool.submit(case.balance): case for case in cases}
            found = ((searches[done], done.result()) for done in as_completed(searches))
        for case, balance in found:
            balances[case.name] = balance
            print(f"{case.name}: balance {balance * 1e12:.4f} ps after {case.count} runs", flush=True)
            offsets = [balance + delta for delta in SWEEP] + [balance + NOMINAL_OFFSET]
            sweeps[case.name] = [pool.submit(case.measure, offset) for offset in offsets]
        delays = {name: [future.result() for future in futures] for name, futures in sweeps.items()}

    # Fit and check
    fits = []
    for case in cases:
        nominal = delays[case.name][-1][0]
        if nominal is None:
            sys.exit(f"ERROR {case.name}: Q did not move {NOMINAL_OFFSET:.1e} s past the balance")
        points = [(delta, *times) for delta, times in zip(SWEEP, delays[case.name][:-1])]
        write_sweep(case, points, nominal)
        fits.append(fit(case, balances[case.name], points, nominal))
    (build / "fits.json").write_text(json.dumps(fits, indent=2) + "\n")

    lines = fit_table(fits)
    if any(result["faults"] for result in fits):
        (build / "mtbf.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        sys.exit(1)

    # MTBF
    core_periods = [period * 1e-9 for period in args.core_period]
    lines += report(fits, stages, rates, periods, pin_cap, core_periods)
    (build / "mtbf.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
