#!/usr/bin/env python3
# ============================================================================
# bist_pattern.py
# Tester pattern of the memory self-test
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# ============================================================================
# Pins and timing
# ============================================================================

INPUTS = (["core_clk", "bus_clk", "spi_sck", "rst_n", "bist_mode", "scan_mode", "scan_en",
           "spi_cs_n", "spi_mosi", "cmd_valid"]
          + [f"cmd_data[{bit}]" for bit in range(7, -1, -1)]
          + ["res_ready", "servo_strobe"]
          + [f"servo_pos[{bit}]" for bit in range(6, -1, -1)])
OUTPUTS = (["bist_done", "bist_fail", "spi_miso", "cmd_ready", "res_valid"]
           + [f"res_data[{bit}]" for bit in range(7, -1, -1)])

PERIOD_NS = 7.5

# One spi_sck phase is four tester cycles (30 ns), so the SPI clock runs at
# 16.7 MHz. spi_miso may take 20 ns to follow a falling edge of spi_sck or
# a rising edge of spi_cs_n, so it is masked for three cycles after each.
SPI_PHASE   = 4
MISO_SETTLE = 3
SPI_GAP     = 16

# Outputs may take 15 ns after the core_clk edge, which is two tester
# cycles. The same two cycles are given to the outputs after rst_n falls.
OUTPUT_LAG   = 2
RESET_SETTLE = OUTPUT_LAG + 1

RESET_CYCLES      = 16
AFTER_WINDOW      = 16
FUNCTIONAL_CYCLES = 16

# Cycles counted from 1 at the rst_n release. March C- takes one cycle for
# each of its 10 operations on 256 words in 7 backgrounds, so bist_done
# cannot rise before cycle 17,920.
EARLIEST    = 7 * 10 * 256
LATEST      = 18500
START_EDGES = 4

REG_BIST_CYCLES = 0x0F
REG_BIST_RESULT = 0x10
MEMORIES = [f"bank {k}" for k in range(8)] + ["free map", "hit list"]
READS = [("BIST_CYCLES", REG_BIST_CYCLES)] + [
    (f"BIST_RESULT_{k}", REG_BIST_RESULT + k) for k in range(len(MEMORIES))]

HEADER = """\
# {name}
# Memory self-test of Kilsyth-BCM, one row per tester cycle or repeat
format  kilsyth-pattern 1
period  {period}
inputs  {inputs}
outputs {outputs}
#
#  repeat  inputs                       outputs          cycle   label
"""

VECTOR = re.compile(r"^\s*(\d+)\s+([01]+)\s+([LHX?]+)\s*#\s*(\d+)\s+(.*?)\s*$")


class PatternError(Exception):
    pass


# ============================================================================
# Sequence
# ============================================================================

# Output codes of the stimulus: L and H are set by the specification, X is
# masked and ? is taken from the simulation of the netlist.
class Sequence:
    def __init__(self):
        self.rows = []
        self.pins = {name: "0" for name in INPUTS}
        self.pins.update({"core_clk": "1", "rst_n": "0", "bist_mode": "1", "spi_cs_n": "1"})

    def add(self, label, count=1, **expect):
        codes = {name: "?" for name in OUTPUTS}
        codes.update(expect)
        inputs = "".join(self.pins[name] for name in INPUTS)
        outputs = "".join(codes[name] for name in OUTPUTS)
        for _ in range(count):
            self.rows.append((inputs, outputs, label))

    def read(self, name, address):
        word = (1 << 31) | (address << 24)
        self.pins["spi_cs_n"] = "0"
        # The address byte and the turnaround byte read as zero.
        for bit in range(1, 33):
            self.pins["spi_mosi"] = str((word >> (32 - bit)) & 1)
            label = f"{name} bit {bit}" if bit <= 16 else f"{name} data {32 - bit}"
            miso = "L" if bit <= 16 else "?"
            self.pins["spi_sck"] = "0"
            self.add(label, MISO_SETTLE, spi_miso="X")
            self.add(label, SPI_PHASE - MISO_SETTLE, spi_miso=miso)
            self.pins["spi_sck"] = "1"
            self.add(label, SPI_PHASE, spi_miso=miso)

        self.pins["spi_sck"] = "0"
        self.pins["spi_mosi"] = "0"
        self.add(f"{name} deselect", SPI_PHASE, spi_miso="X")

        # The push-pull spi_miso is driven low between frames.
        self.pins["spi_cs_n"] = "1"
        self.add(f"{name} gap", MISO_SETTLE, spi_miso="X")
        self.add(f"{name} gap", SPI_GAP - MISO_SETTLE, spi_miso="L")


def build_sequence():
    sequence = Sequence()

    # Straps and reset
    sequence.add("reset", RESET_SETTLE, **{name: "X" for name in OUTPUTS})
    sequence.add("reset", RESET_CYCLES - RESET_SETTLE, spi_miso="L")

    # Self-test, bist_done masked over its window
    sequence.pins["rst_n"] = "1"
    sequence.add("wait", EARLIEST - 1, bist_fail="X", spi_miso="L")
    sequence.add("bist_done window", LATEST + OUTPUT_LAG - EARLIEST + 1,
                 bist_done="X", bist_fail="X", spi_miso="L")
    sequence.add("done", AFTER_WINDOW, spi_miso="L")

    # Results over SPI
    for name, address in READS:
        sequence.read(name, address)

    # Back to functional mode
    sequence.pins["rst_n"] = "0"
    sequence.add("reset", 1, bist_done="X", bist_fail="X", spi_miso="L")
    sequence.pins["bist_mode"] = "0"
    sequence.add("reset", RESET_SETTLE - 1, bist_done="X", bist_fail="X", spi_miso="L")
    sequence.add("reset", RESET_CYCLES - RESET_SETTLE, spi_miso="L")
    sequence.pins["rst_n"] = "1"
    sequence.add("functional", FUNCTIONAL_CYCLES, bist_done="L", bist_fail="L", spi_miso="L")
    return sequence.rows


# ============================================================================
# Pattern files
# ============================================================================

def write_pattern(path, rows, name, period=PERIOD_NS):
    lines = [HEADER.format(name=name, period=period, inputs=" ".join(INPUTS),
                           outputs=" ".join(OUTPUTS))]
    start = 0
    while start < len(rows):
        end = start + 1
        while end < len(rows) and rows[end] == rows[start]:
            end += 1
        inputs, outputs, label = rows[start]
        lines.append(f"{end - start:9d}  {inputs}  {outputs}  # {start + 1:<6d}  {label}\n")
        start = end
    Path(path).write_text("".join(lines))


def read_pattern(path):
    rows = []
    header = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = VECTOR.match(line)
        if match:
            count, inputs, outputs, cycle, label = match.groups()
            if len(inputs) != len(INPUTS) or len(outputs) != len(OUTPUTS):
                raise PatternError(f"{path}:{number}: {len(inputs)} inputs and {len(outputs)} outputs")
            if int(cycle) != len(rows) + 1:
                raise PatternError(f"{path}:{number}: cycle {cycle}, counted {len(rows) + 1}")
            rows.extend([(inputs, outputs, label)] * int(count))
            continue
        key, _, value = text.partition(" ")
        if key.isdigit():
            raise PatternError(f"{path}:{number}: a vector needs its cycle and label comment")
        header[key] = value.split()
    if header.get("inputs") != INPUTS or header.get("outputs") != OUTPUTS:
        raise PatternError(f"{path}: pin lists differ from this script's")
    return rows


def read_response(path, cycles):
    observed = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].isdigit():
            observed[int(fields[0])] = fields[1]
    missing = [cycle for cycle in range(1, cycles + 1) if cycle not in observed]
    if missing:
        raise PatternError(f"{path}: no response for {len(missing)} cycles, first {missing[0]}")
    return [observed[cycle] for cycle in range(1, cycles + 1)]


def column(names, name):
    return names.index(name)


# ============================================================================
# SPI reads as the pattern holds them
# ============================================================================

# Register, address and data of every read. value_of(index) gives spi_miso
# at a cycle as 0, 1 or None, and each bit is taken in the cycle before the
# rising edge of spi_sck.
def frames(rows, value_of):
    cs_n = column(INPUTS, "spi_cs_n")
    sck = column(INPUTS, "spi_sck")
    mosi = column(INPUTS, "spi_mosi")
    bits = None
    for index, (inputs, _, label) in enumerate(rows):
        if bits is None and inputs[cs_n] == "0":
            bits = []
        if bits is not None and inputs[cs_n] == "0" and index > 0:
            if inputs[sck] == "1" and rows[index - 1][0][sck] == "0":
                bits.append((inputs[mosi], value_of(index - 1)))
        if bits is not None and inputs[cs_n] == "1":
            if len(bits) == 32 and bits[0][0] == "1":
                address = int("".join(bit[0] for bit in bits[1:8]), 2)
                data = [bit[1] for bit in bits[16:]]
                value = None if None in data else int("".join(str(bit) for bit in data), 2)
                yield rows[index - 1][2].split()[0], address, value
            bits = None


# ============================================================================
# Commands
# ============================================================================

def stimulus(args):
    rows = build_sequence()
    write_pattern(args.output, rows, Path(args.output).name)
    print(f"stimulus: {len(rows)} cycles into {args.output}")
    return 0


def build(args):
    rows = read_pattern(args.stimulus)
    observed = read_response(args.response, len(rows))
    problems = []
    disagreements = {}
    done = column(OUTPUTS, "bist_done")
    fail = column(OUTPUTS, "bist_fail")
    rst_n = column(INPUTS, "rst_n")

    # Expectations from the simulation where no rule sets them
    pattern = []
    for index, ((inputs, rules, label), seen) in enumerate(zip(rows, observed)):
        codes = []
        for pin, (rule, value) in enumerate(zip(rules, seen)):
            if rule == "?":
                if value not in "01":
                    problems.append(f"cycle {index + 1}: {OUTPUTS[pin]} is {value} where it is compared")
                    codes.append("X")
                else:
                    codes.append("L" if value == "0" else "H")
                continue
            if rule in "LH" and value != {"L": "0", "H": "1"}[rule]:
                key = (OUTPUTS[pin], rule, value)
                first, count = disagreements.get(key, (index + 1, 0))
                disagreements[key] = (first, count + 1)
            codes.append(rule)
        pattern.append((inputs, "".join(codes), label))

    # Self-test length against the specification
    release = next(index for index, row in enumerate(rows) if row[0][rst_n] == "1")
    rise = None
    for index in range(release, len(rows)):
        if observed[index][done] == "1":
            rise = index - release + 1
            break
        if observed[index][done] != "0":
            problems.append(f"cycle {index + 1}: bist_done is {observed[index][done]} in the test")
            break
    if rise is None:
        problems.append("bist_done never rose")
    elif not EARLIEST <= rise <= LATEST:
        problems.append(f"bist_done rose {rise} cycles after the release, outside {EARLIEST} to {LATEST}")

    # Register reads against the specification
    reads = {}
    for name, address, value in frames(pattern, lambda index: {"L": 0, "H": 1}.get(pattern[index][1][2])):
        reads[name] = (address, value)
    for name, address in READS:
        got_address, value = reads.get(name, (None, None))
        if got_address != address or value is None:
            problems.append(f"{name}: no complete read of 0x{address:02x} in the pattern")
        elif name == "BIST_CYCLES":
            if rise is not None and not 0 <= rise - value <= START_EDGES:
                problems.append(f"BIST_CYCLES {value} against bist_done {rise} cycles after the release")
        elif value != 0x8000:
            problems.append(f"{name} reads {value:04x} in the fault-free simulation, not 8000")

    if observed[release + LATEST + OUTPUT_LAG][fail] != "0":
        problems.append("bist_fail is not low once the window has closed")

    write_pattern(args.output, pattern, Path(args.output).name)
    print(f"pattern build: {len(pattern)} cycles of {PERIOD_NS} ns into {args.output}")
    if rise is not None:
        print(f"bist_done rises {rise} cycles after the release (window {EARLIEST} to {LATEST})")
    for name, _ in READS:
        value = reads.get(name, (None, None))[1]
        print(f"  {name:<14} {'-' if value is None else f'{value:04x}'}")
    for (pin, rule, value), (first, count) in sorted(disagreements.items()):
        print(f"rule and simulation differ: {pin} expected {rule}, simulated {value}, "
              f"{count} cycles from cycle {first}")
    for problem in problems[:20]:
        print(f"ERROR {problem}")
    if problems:
        print(f"pattern build: FAIL, {len(problems)} problems")
        return 1
    print("pattern build: PASS")
    return 0


def flip(args):
    rows = read_pattern(args.pattern)
    pin = column(OUTPUTS, args.pin)
    for index, (inputs, outputs, label) in enumerate(rows):
        if label == args.label and outputs[pin] in "LH":
            flipped = outputs[:pin] + {"L": "H", "H": "L"}[outputs[pin]] + outputs[pin + 1:]
            rows[index] = (inputs, flipped, label)
            write_pattern(args.output, rows, Path(args.output).name)
            print(f"flip: {args.pin} at cycle {index + 1} ({label}) from {outputs[pin]} "
                  f"to {flipped[pin]} in {args.output}")
            return 0
    print(f"flip: no compared {args.pin} with label '{args.label}'")
    return 1


# ============================================================================
# Copy for another tester cycle
# ============================================================================

# The vectors count cycles, so a faster grade runs them unchanged at its own
# period while the SPI and output timing of the interface specification
# still hold there. Times in ns, the strobe 0.5 ns before the cycle ends.
SPI_PERIOD_MIN  = 50.0
SPI_SETUP_MIN   = 10.0
SPI_SELECT_MIN  = 25.0
SPI_GAP_MIN     = 100.0
MISO_VALID_MAX  = 20.0
STROBE_BEFORE   = 0.5


def retime(args):
    rows = read_pattern(args.pattern)
    period = args.period
    rules = [
        ("spi_sck period", 2 * SPI_PHASE * period, SPI_PERIOD_MIN),
        ("spi_mosi setup and hold", SPI_PHASE * period, SPI_SETUP_MIN),
        ("spi_cs_n to and from spi_sck", SPI_PHASE * period, SPI_SELECT_MIN),
        ("spi_cs_n high between frames", SPI_GAP * period, SPI_GAP_MIN),
        ("spi_miso compare after its edge", MISO_SETTLE * period + period - STROBE_BEFORE, MISO_VALID_MAX),
        ("output compare after its edge", OUTPUT_LAG * period, args.output_bound),
    ]
    failed = 0
    for name, value, least in rules:
        passed = value >= least - 1e-6
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name:32s} {value:7.2f} ns, at least {least:.2f} ns")
    if failed:
        raise PatternError(f"{failed} timing rules fail at a tester cycle of {period} ns")
    write_pattern(args.output, rows, Path(args.output).name, period)
    print(f"retime: {len(rows)} cycles of {period} ns in {args.output}")
    return 0


# ============================================================================
# Verdicts of the replays that must fail
# ============================================================================

MISMATCH = re.compile(r"^(\d+)\s+(\S+)\s+([LH])\s+(\S)$")
VERDICT = re.compile(r"^pattern replay: (PASS|FAIL)")
DECODED = re.compile(r"^FAILED MEMORY (\d+) .*first failing address (\d+)")
INJECTED = re.compile(r"^INJECTED MEMORY (\d+) .*first failing address (\d+)")


class Replay:
    def __init__(self, folder, name):
        self.name = name
        self.status = None
        self.verdict = None
        self.decoded = {}
        self.injected = {}
        self.mismatches = set()
        self.problems = []
        status = folder / f"{name}.status"
        log = folder / f"{name}.log"
        mismatches = folder / f"{name}.mismatches"
        for path in (status, log, mismatches):
            if not path.is_file():
                self.problems.append(f"{path.name} is missing")
        if self.problems:
            return
        for line in status.read_text().splitlines():
            key, _, value = line.partition(" ")
            if key == "status":
                self.status = int(value)
        for line in log.read_text(errors="replace").splitlines():
            match = VERDICT.match(line)
            if match:
                self.verdict = match.group(1)
            match = DECODED.match(line)
            if match:
                self.decoded[int(match.group(1))] = int(match.group(2))
            match = INJECTED.match(line)
            if match:
                self.injected[int(match.group(1))] = int(match.group(2))
        for line in mismatches.read_text().splitlines():
            match = MISMATCH.match(line)
            if match:
                self.mismatches.add((int(match.group(1)), match.group(2)))
        if self.verdict is None:
            self.problems.append("no verdict line")

    def failed(self):
        reasons = list(self.problems)
        if self.status == 0:
            reasons.append("the replay exited with status 0")
        if self.verdict != "FAIL":
            reasons.append(f"verdict {self.verdict}, expected FAIL")
        return reasons


def expect_flip(args):
    original = read_pattern(args.pattern)
    copy = read_pattern(args.flipped)
    changed = [(index + 1, OUTPUTS[pin])
               for index, (row, other) in enumerate(zip(original, copy))
               for pin in range(len(OUTPUTS)) if row[1][pin] != other[1][pin]]
    reference = Replay(args.folder, args.reference)
    replay = Replay(args.folder, args.name)
    reasons = reference.problems + replay.failed()
    if len(changed) != 1 or len(original) != len(copy):
        reasons.append(f"the copy differs from the pattern in {len(changed)} expectations")
    else:
        if changed[0] in reference.mismatches:
            reasons.append(f"the reference replay already fails at cycle {changed[0][0]}")
        if changed[0] not in replay.mismatches:
            reasons.append(f"no mismatch at cycle {changed[0][0]} on {changed[0][1]}")
        extra = replay.mismatches - reference.mismatches - set(changed)
        lost = reference.mismatches - replay.mismatches
        if extra or lost:
            reasons.append(f"{len(extra)} other new mismatches and {len(lost)} lost against the reference")

    for reason in reasons:
        print(f"  {reason}")
    if reasons:
        print("pattern-flipped: FAIL, the flipped expectation was not caught alone")
        return 1
    print(f"pattern-flipped: PASS, {changed[0][1]} at cycle {changed[0][0]} failed the replay "
          f"({len(reference.mismatches)} mismatches shared with the reference)")
    return 0


def expect_fault(args):
    rows = read_pattern(args.pattern)
    reference = Replay(args.folder, args.reference)
    replay = Replay(args.folder, args.name)
    reasons = reference.problems + replay.failed()

    if not replay.injected:
        reasons.append("no injected fault listed in the log")
    for memory, address in sorted(replay.injected.items()):
        if memory not in replay.decoded:
            reasons.append(f"{MEMORIES[memory]}: fault injected, none decoded from BIST_RESULT_{memory}")
        elif replay.decoded[memory] != address:
            reasons.append(f"{MEMORIES[memory]}: first failing address {replay.decoded[memory]} "
                           f"decoded, {address} injected")
    for memory in sorted(set(replay.decoded) - set(replay.injected)):
        reasons.append(f"{MEMORIES[memory]}: decoded as failed with no fault injected")

    # New mismatches may only lie on bist_fail and in the reads of faulty memories.
    allowed = {f"BIST_RESULT_{memory}" for memory in replay.injected}
    for cycle, pin in sorted(replay.mismatches - reference.mismatches):
        register = rows[cycle - 1][2].split()[0]
        if pin != "bist_fail" and not (pin == "spi_miso" and register in allowed):
            reasons.append(f"mismatch on {pin} at cycle {cycle} ({rows[cycle - 1][2]})")
            break

    for memory, address in sorted(replay.decoded.items()):
        print(f"  {MEMORIES[memory]:<9} first failing address {address:3d} (0x{address:02x}), "
              f"injected {replay.injected.get(memory, '-')}")
    for reason in reasons:
        print(f"  {reason}")
    if reasons:
        print("pattern-fault: FAIL, the injected faults were not reported as expected")
        return 1
    print(f"pattern-fault: PASS, {len(replay.decoded)} faulty memories reported with their "
          f"first failing addresses")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Tester pattern of the memory self-test")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("stimulus", help="inputs and rules of the pattern")
    command.add_argument("output", type=Path)
    command.set_defaults(run=stimulus)

    command = commands.add_parser("build", help="pattern from the stimulus and the simulated outputs")
    command.add_argument("stimulus", type=Path)
    command.add_argument("response", type=Path)
    command.add_argument("output", type=Path)
    command.set_defaults(run=build)

    command = commands.add_parser("flip", help="copy with one expected bit inverted")
    command.add_argument("pattern", type=Path)
    command.add_argument("output", type=Path)
    command.add_argument("--pin", default="spi_miso")
    command.add_argument("--label", default="BIST_CYCLES data 0")
    command.set_defaults(run=flip)

    command = commands.add_parser("retime", help="copy for another tester cycle")
    command.add_argument("pattern", type=Path)
    command.add_argument("output", type=Path)
    command.add_argument("--period", type=float, required=True)
    command.add_argument("--output-bound", type=float, required=True)
    command.set_defaults(run=retime)

    command = commands.add_parser("expect-flip", help="verdict of the replay of the flipped copy")
    command.add_argument("folder", type=Path)
    command.add_argument("--pattern", type=Path, required=True)
    command.add_argument("--flipped", type=Path, required=True)
    command.add_argument("--reference", default="replay")
    command.add_argument("--name", default="flipped")
    command.set_defaults(run=expect_flip)

    command = commands.add_parser("expect-fault", help="verdict of the replay with injected faults")
    command.add_argument("folder", type=Path)
    command.add_argument("--pattern", type=Path, required=True)
    command.add_argument("--reference", default="replay")
    command.add_argument("--name", default="fault")
    command.set_defaults(run=expect_fault)

    args = parser.parse_args()
    try:
        return args.run(args)
    except PatternError as error:
        print(f"ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
