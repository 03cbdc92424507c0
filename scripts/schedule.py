#!/usr/bin/env python3
"""Tralee-ICS slot schedules"""

import argparse
import bisect
import itertools
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "schedule_pkg.sv"
LATENCY_PACKAGE = ROOT / "rtl" / "normalization_pkg.sv"
COMMAND = "python3 scripts/schedule.py"

BINS = 64
BANKS = 4
SLOT_CYCLES = 24
WINDOW_CYCLES = 4
WINDOWS = 6
LANE_COUNTS = (3, 4, 5)
MAX_LANES = max(LANE_COUNTS)
SPACINGS = range(24, 32)
LATENCY_BOUND = 16

# Lane pipeline, in cycles after the bank access of a product
# The start of a sum (the rounding constant or a partial register) is picked one cycle ahead of the accumulate.
OPERAND_STAGE = 3
START_STAGE = 5
ACCUMULATE_STAGE = 6
RESULT_STAGE = 8

# Error buffer write-back of the pending bin, after the retire at the slot start
ERROR_WRITE_CYCLE = 1
ERROR_PRESENCE_CYCLE = ERROR_WRITE_CYCLE + WINDOW_CYCLES

READ_KINDS = ("E0", "E1", "U0", "U1")


class ScheduleError(Exception):
    pass


# Latencies of the normalization arithmetic

def read_latencies(path):
    text = path.read_text()
    latencies = {}
    for name in ("POWER_LATENCY", "STEP_LATENCY", "GAIN_LATENCY"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise ScheduleError(f"{path.name}: no value for {name}")
        latencies[name] = int(match.group(1))
    return latencies


# Bank plans

def writeback_options(update_window):
    direct = update_window + RESULT_STAGE // WINDOW_CYCLES
    options = []
    if direct < WINDOWS:
        options.append((direct, False))

    # A tail is written from the pending buffer in the next slot
    for window in range(WINDOWS):
        filled = window + WINDOWS >= direct + 1
        not_refilled = window <= direct
        if filled and not_refilled and (window, False) not in options:
            options.append((window, True))
    return options


def bank_patterns(lanes):
    first_windows = (0,) if lanes >= BANKS else (0, 1)
    for e0 in first_windows:
        for u0, u1 in itertools.permutations(range(WINDOWS), 2):
            if e0 in (u0, u1):
                continue
            for wb0 in writeback_options(u0):
                for wb1 in writeback_options(u1):
                    taken = [e0, u0, u1, wb0[0], wb1[0]]
                    if len(set(taken)) != 5 or (wb0[1] and wb1[1]):
                        continue
                    e1 = (set(range(WINDOWS)) - set(taken)).pop()
                    if e1 <= e0:
                        continue
                    yield {"E0": e0, "E1": e1, "U0": u0, "U1": u1, "W0": wb0, "W1": wb1}


def read_counts(patterns):
    counts = [0] * WINDOWS
    for pattern in patterns:
        for kind in READ_KINDS:
            counts[pattern[kind]] += 1
    return counts


def bank_combinations(lanes):
    patterns = list(bank_patterns(lanes))
    if lanes >= BANKS:
        candidates = ((pattern,) * BANKS for pattern in patterns)
    else:
        candidates = itertools.product(patterns, repeat=BANKS)
    best_tails = None
    found = []
    for combination in candidates:
        firsts = sorted(pattern["E0"] for pattern in combination)
        if firsts.count(0) > lanes:
            continue
        if max(read_counts(combination)) > lanes:
            continue
        tails = sum(pattern["W0"][1] + pattern["W1"][1] for pattern in combination)
        if best_tails is None or tails < best_tails:
            best_tails = tails
            found = []
        if tails == best_tails:
            found.append(combination)
    return found


# Lane assignment

def assign_lanes(combination, lanes, bound=None):
    """Return the cheapest (cost, lane map) for one bank plan, if cheaper than bound.

    The cost is (idle lanes, sum of squared lane loads, groups away from
    their own bank's lane, partial-sum registers).
    """
    best = bound
    found = None
    total = len(READ_KINDS) * BANKS
    for estimate_lanes in itertools.product(range(lanes), repeat=BANKS):
        used = set()
        clash = False
        mapping = {}
        for bank, lane in enumerate(estimate_lanes):
            for kind in ("E0", "E1"):
                slot = (lane, combination[bank][kind])
                clash = clash or slot in used
                used.add(slot)
                mapping[(kind, bank)] = lane
        if clash:
            continue
        partials = sum(len(partial_receives(mapping, combination, lane)) for lane in range(lanes))
        loads = [0] * lanes
        cross = 0
        for (kind, bank), lane in mapping.items():
            loads[lane] += 1
            cross += lane != bank

        # Place the update groups window by window
        by_window = defaultdict(list)
        for bank in range(BANKS):
            for kind in ("U0", "U1"):
                by_window[combination[bank][kind]].append((kind, bank))
        windows = sorted(by_window)

        def lower_bound(remaining):
            spread = sorted(loads)
            for _ in range(remaining):
                spread[0] += 1
                spread.sort()
            return (0, sum(load * load for load in spread), cross, partials)

        def place(index, placed):
            nonlocal best, found, cross
            if best is not None and lower_bound(total - placed) >= best:
                return
            if index == len(windows):
                cost = (loads.count(0), sum(load * load for load in loads), cross, partials)
                if best is None or cost < best:
                    best = cost
                    found = (cost, dict(mapping))
                return
            window = windows[index]
            free = [lane for lane in range(lanes) if (lane, window) not in used]
            pending = by_window[window]
            if len(free) < len(pending):
                return
            for chosen in itertools.permutations(free, len(pending)):
                for (kind, bank), lane in zip(pending, chosen):
                    mapping[(kind, bank)] = lane
                    loads[lane] += 1
                    cross += lane != bank
                place(index + 1, placed + len(pending))
                for (kind, bank), lane in zip(pending, chosen):
                    del mapping[(kind, bank)]
                    loads[lane] -= 1
                    cross -= lane != bank

        place(0, 2 * BANKS)
    return found


def estimate_sequence(mapping, combination, lane):
    groups = [(combination[bank][kind], kind, bank) for (kind, bank), owner in mapping.items()
              if owner == lane and kind in ("E0", "E1")]
    return sorted(groups)


def partial_receives(mapping, combination, lane):
    sequence = estimate_sequence(mapping, combination, lane)
    saved = set()
    for index, (window, kind, bank) in enumerate(sequence):
        following = sequence[(index + 1) % len(sequence)]
        if kind == "E1" and not (following[1] == "E0" and following[2] == bank):
            saved.add(bank)
    return saved


def build_plans(combination, mapping, lanes):
    """Expand one bank plan and lane map into per-window commands."""
    banks = [[("idle",)] * WINDOWS for _ in range(BANKS)]
    lane_plan = [[("idle",)] * WINDOWS for _ in range(MAX_LANES)]
    for bank, pattern in enumerate(combination):
        banks[bank][pattern["E0"]] = ("read", "E0")
        banks[bank][pattern["E1"]] = ("read", "E1")
        banks[bank][pattern["U0"]] = ("read", "U0")
        banks[bank][pattern["U1"]] = ("read", "U1")
        for partition in (0, 1):
            window, tail = pattern[f"W{partition}"]
            banks[bank][window] = ("tail" if tail else "write", f"U{partition}")

    for lane in range(lanes):
        sequence = estimate_sequence(mapping, combination, lane)
        for index, (window, kind, bank) in enumerate(sequence):
            previous = sequence[index - 1]
            following = sequence[(index + 1) % len(sequence)]
            if kind == "E0":
                from_partial = not (previous[1] == "E1" and previous[2] == bank)
                lane_plan[lane][window] = ("estimate", 0, bank, from_partial, False)
            else:
                to_partial = not (following[1] == "E0" and following[2] == bank)
                lane_plan[lane][window] = ("estimate", 1, bank, False, to_partial)
    for (kind, bank), lane in mapping.items():
        if kind.startswith("U"):
            partition = int(kind[1])
            window = combination[bank][kind]
            tail = combination[bank][f"W{partition}"][1]
            lane_plan[lane][window] = ("update", partition, bank, tail)
    return banks, lane_plan


# Fixed-cycle work: error buffer, history, power and gains

def use_cycles(lane_plan, predicate):
    """Cycles in which the operand stage of matching products reads its operand."""
    cycles = []
    for lane_row in lane_plan:
        for window, command in enumerate(lane_row):
            if predicate(command):
                for t in range(WINDOW_CYCLES):
                    cycles.append(window * WINDOW_CYCLES + t + OPERAND_STAGE)
    return cycles


def load_window(uses):
    """Cycles at whose end a single register may take next slot's value at spacing 24."""
    if not uses:
        return 0, SLOT_CYCLES + WINDOWS * WINDOW_CYCLES
    return max(uses), SLOT_CYCLES + min(uses) - 1


def plan_cycles(lane_plan, latencies):
    power_latency = latencies["POWER_LATENCY"]
    step_latency = latencies["STEP_LATENCY"]
    gain_latency = latencies["GAIN_LATENCY"]
    last = SLOT_CYCLES - 1

    # Operand registers of the update products
    def gain_uses(partition, t):
        return [window * WINDOW_CYCLES + t + OPERAND_STAGE
                for row in lane_plan for window, command in enumerate(row)
                if command[0] == "update" and command[1] == partition]

    def error_uses(receive):
        return [window * WINDOW_CYCLES + t + OPERAND_STAGE
                for row in lane_plan for window, command in enumerate(row)
                if command[0] == "update" and command[2] == receive for t in range(WINDOW_CYCLES)]

    partition_uses = use_cycles(lane_plan, lambda command: command[0] == "estimate" and command[1] == 1)

    # Error buffer: read the next bin after the write-back, between two slots' uses
    error_read = None
    error_writes = set(range(ERROR_WRITE_CYCLE, ERROR_WRITE_CYCLE + WINDOW_CYCLES))
    for read in range(ERROR_PRESENCE_CYCLE, SLOT_CYCLES):
        reads = set(range(read, read + WINDOW_CYCLES))
        if reads & error_writes or read + WINDOW_CYCLES - 1 + OPERAND_STAGE > last:
            continue
        fits = True
        for receive in range(BANKS):
            low, high = load_window(error_uses(receive))
            fits = fits and low <= read + receive + OPERAND_STAGE <= high
        if fits:
            error_read = read
            break
    if error_read is None:
        raise ScheduleError("no error buffer read that one set of error registers allows")

    # Power, history and gains, in one set of gain registers
    partition_low = max(partition_uses) - SLOT_CYCLES if partition_uses else 0
    partition_high = min(partition_uses) - 1 if partition_uses else last

    def candidates():
        for feed in range(SLOT_CYCLES):
            writes = [feed + t + power_latency + step_latency for t in range(WINDOW_CYCLES)]
            if writes[-1] > last:
                return
            for read in range(SLOT_CYCLES - WINDOW_CYCLES + 1):
                reads = [read + t for t in range(WINDOW_CYCLES)]
                if set(reads) & set(writes):
                    continue
                if read + OPERAND_STAGE < feed or read + WINDOW_CYCLES - 1 + OPERAND_STAGE > last:
                    continue
                for gain_reads in itertools.permutations(range(SLOT_CYCLES), 2):
                    feeds = [cycle + OPERAND_STAGE for cycle in gain_reads]
                    if any(start + WINDOW_CYCLES - 1 > last for start in feeds):
                        continue
                    if any(start < read + OPERAND_STAGE + 1 for start in feeds):
                        continue
                    if abs(gain_reads[0] - gain_reads[1]) < WINDOW_CYCLES:
                        continue
                    fits = True
                    for partition in (0, 1):
                        for t in range(WINDOW_CYCLES):
                            low, high = load_window(gain_uses(partition, t))
                            fits = fits and low <= feeds[partition] + t + gain_latency <= high
                    if not fits:
                        continue
                    for partition_read in range(SLOT_CYCLES):
                        load = partition_read + OPERAND_STAGE
                        if not partition_low <= load <= partition_high:
                            continue
                        history_reads = list(gain_reads) + [partition_read]
                        if len(set(history_reads)) != 3:
                            continue
                        if not history_holds(history_reads, feeds, load):
                            continue
                        free = [cycle for cycle in range(SLOT_CYCLES) if cycle not in history_reads]
                        yield {
                            "power_feed": feed,
                            "power_read": read,
                            "history_write": free[0],
                            "history_gain_0": gain_reads[0],
                            "history_gain_1": gain_reads[1],
                            "history_partition": partition_read,
                        }

    cycles = next(candidates(), None)
    if cycles is None:
        raise ScheduleError("no cycles for power, history and gains")
    cycles["error_write"] = ERROR_WRITE_CYCLE
    cycles["error_presence"] = ERROR_PRESENCE_CYCLE
    cycles["error_read"] = error_read
    return cycles


def history_holds(reads, feeds, partition_load):
    """Check that each history read stays in the read register until its last use."""
    last_use = {reads[0]: feeds[0] + WINDOW_CYCLES - 1, reads[1]: feeds[1] + WINDOW_CYCLES - 1,
                reads[2]: partition_load}
    ordered = sorted(reads)
    for index, cycle in enumerate(ordered):
        following = ordered[index + 1] if index + 1 < len(ordered) else ordered[0] + SLOT_CYCLES
        if following + OPERAND_STAGE - 1 < last_use[cycle]:
            return False
    return True


# Search

def generate(lanes, latencies):
    print(f"schedule: searching bank plans for LANES = {lanes}", flush=True)
    best = None
    combinations = bank_combinations(lanes)
    print(f"schedule: {len(combinations)} bank plans with the fewest tails", flush=True)
    for combination in combinations:
        result = assign_lanes(combination, lanes, best[0] if best else None)
        if result is not None:
            best = (result[0], combination, result[1])
    if best is None:
        raise ScheduleError(f"no lane assignment for LANES = {lanes}")
    banks, lane_plan = build_plans(best[1], best[2], lanes)
    cycles = plan_cycles(lane_plan, latencies)
    return {"lanes": lanes, "banks": banks, "lane_plan": lane_plan, "cycles": cycles, "latencies": latencies}


# Package text

BANK_NAMES = {
    ("idle",): "BANK_IDLE",
    ("read", "E0"): "READ_ESTIMATE_0",
    ("read", "E1"): "READ_ESTIMATE_1",
    ("read", "U0"): "READ_UPDATE_0",
    ("read", "U1"): "READ_UPDATE_1",
    ("write", "U0"): "WRITE_UPDATE_0",
    ("write", "U1"): "WRITE_UPDATE_1",
    ("tail", "U0"): "TAIL_UPDATE_0",
    ("tail", "U1"): "TAIL_UPDATE_1",
}
BANK_COMMANDS = {name: key for key, name in BANK_NAMES.items()}

CYCLE_NAMES = (
    ("error_write", "ERROR_WRITE_CYCLE"),
    ("error_presence", "ERROR_PRESENCE_CYCLE"),
    ("error_read", "ERROR_READ_CYCLE"),
    ("history_write", "HISTORY_WRITE_CYCLE"),
    ("history_gain_0", "HISTORY_GAIN_0_CYCLE"),
    ("history_gain_1", "HISTORY_GAIN_1_CYCLE"),
    ("history_partition", "HISTORY_PARTITION_CYCLE"),
    ("power_feed", "POWER_FEED_CYCLE"),
    ("power_read", "POWER_READ_CYCLE"),
)
DERIVED_NAMES = (
    ("drain", "DRAIN_CYCLES"),
    ("latency", "ESTIMATE_LATENCY"),
)


def lane_text(command):
    if command[0] == "idle":
        return "LANE_IDLE"
    if command[0] == "estimate":
        _, partition, bank, from_partial, to_partial = command
        return f"lane_estimate({partition}, {bank}, {int(from_partial)}, {int(to_partial)})"
    _, partition, bank, tail = command
    return f"lane_update({partition}, {bank}, {int(tail)})"


def lane_partials(row):
    mask = 0
    for command in row:
        if command[0] == "estimate" and command[4]:
            mask |= 1 << command[2]
    return mask


def lane_banks(row):
    mask = 0
    for command in row:
        if command[0] != "idle":
            mask |= 1 << command[2]
    return mask


def render(schedules):
    variants = [schedule["lanes"] for schedule in schedules]
    latencies = schedules[0]["latencies"]
    lines = [
        "// Slot schedule tables",
        f"// Generated by {COMMAND} from normalization_pkg.sv; do not edit.",
        "",
        "package schedule_pkg;",
        "",
        f"  localparam int SLOT_CYCLES = {SLOT_CYCLES};",
        f"  localparam int WINDOW_CYCLES = {WINDOW_CYCLES};",
        f"  localparam int WINDOWS = {WINDOWS};",
        "",
        "  // Latencies the cycles below were planned with",
        f"  localparam int PLANNED_POWER_LATENCY = {latencies['POWER_LATENCY']};",
        f"  localparam int PLANNED_STEP_LATENCY = {latencies['STEP_LATENCY']};",
        f"  localparam int PLANNED_GAIN_LATENCY = {latencies['GAIN_LATENCY']};",
        "",
        "  typedef struct packed {",
        "    logic access;",
        "    logic write;",
        "    logic tail;",
        "    logic update;",
        "    logic partition;",
        "    logic next_bin;",
        "  } bank_command_t;",
        "",
        "  typedef struct packed {",
        "    logic       estimate;",
        "    logic       update;",
        "    logic       partition;",
        "    logic [1:0] bank;",
        "    logic       from_partial;",
        "    logic       to_partial;",
        "    logic       tail;",
        "  } lane_command_t;",
        "",
        "  // Bank commands",
        "  localparam bank_command_t BANK_IDLE = 6'b000000;",
        "  localparam bank_command_t READ_ESTIMATE_0 = 6'b100000;",
        "  localparam bank_command_t READ_ESTIMATE_1 = 6'b100011;",
        "  localparam bank_command_t READ_UPDATE_0 = 6'b100100;",
        "  localparam bank_command_t READ_UPDATE_1 = 6'b100110;",
        "  localparam bank_command_t WRITE_UPDATE_0 = 6'b110100;",
        "  localparam bank_command_t WRITE_UPDATE_1 = 6'b110110;",
        "  localparam bank_command_t TAIL_UPDATE_0 = 6'b111100;",
        "  localparam bank_command_t TAIL_UPDATE_1 = 6'b111110;",
        "",
        "  // Lane commands",
        "  localparam lane_command_t LANE_IDLE = '0;",
        "",
        "  function automatic lane_command_t lane_estimate(logic partition, logic [1:0] bank,",
        "                                                  logic from_partial, logic to_partial);",
        "    lane_command_t command;",
        "    command = '0;",
        "    command.estimate = 1'b1;",
        "    command.partition = partition;",
        "    command.bank = bank;",
        "    command.from_partial = from_partial;",
        "    command.to_partial = to_partial;",
        "    return command;",
        "  endfunction",
        "",
        "  function automatic lane_command_t lane_update(logic partition, logic [1:0] bank, logic tail);",
        "    lane_command_t command;",
        "    command = '0;",
        "    command.update = 1'b1;",
        "    command.partition = partition;",
        "    command.bank = bank;",
        "    command.tail = tail;",
        "    return command;",
        "  endfunction",
        "",
    ]

    # Window plans
    lines.append(f"  // Bank command in a window, for LANES = {', '.join(map(str, variants))}")
    lines.append("  function automatic bank_command_t bank_plan(logic [2:0] lanes, logic [1:0] bank, logic [2:0] window);")
    lines.append("    bank_plan = BANK_IDLE;")
    lines.append("    case ({lanes, bank, window})")
    for schedule in schedules:
        for bank, row in enumerate(schedule["banks"]):
            for window, command in enumerate(row):
                if command[0] != "idle":
                    key = f"{{3'd{schedule['lanes']}, 2'd{bank}, 3'd{window}}}"
                    lines.append(f"      {key}: bank_plan = {BANK_NAMES[command]};")
    lines.append("      default: bank_plan = BANK_IDLE;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append(f"  // Lane command in a window, for LANES = {', '.join(map(str, variants))}")
    lines.append("  function automatic lane_command_t lane_plan(logic [2:0] lanes, logic [2:0] lane, logic [2:0] window);")
    lines.append("    lane_plan = LANE_IDLE;")
    lines.append("    case ({lanes, lane, window})")
    for schedule in schedules:
        for lane, row in enumerate(schedule["lane_plan"]):
            for window, command in enumerate(row):
                if command[0] != "idle":
                    key = f"{{3'd{schedule['lanes']}, 3'd{lane}, 3'd{window}}}"
                    lines.append(f"      {key}: lane_plan = {lane_text(command)};")
    lines.append("      default: lane_plan = LANE_IDLE;")
    lines.append("    endcase")
    lines.append("  endfunction")

    # Registers that each plan needs
    lines.append("")
    lines.append("  // Banks whose last write-back of a slot trails into the next slot")
    lines.append("  function automatic logic bank_tail(logic [2:0] lanes, logic [1:0] bank);")
    lines.append("    bank_tail = 1'b0;")
    lines.append("    case ({lanes, bank})")
    for schedule in schedules:
        for bank, row in enumerate(schedule["banks"]):
            if any(command[0] == "tail" for command in row):
                lines.append(f"      {{3'd{schedule['lanes']}, 2'd{bank}}}: bank_tail = 1'b1;")
    lines.append("      default: bank_tail = 1'b0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    for function, comment, width, value in (
        ("lane_partials", "Receive antennas whose partition 1 sum a lane holds in a register", 4, lane_partials),
        ("lane_banks", "Banks that a lane reads", 4, lane_banks),
    ):
        lines.append("")
        lines.append(f"  // {comment}")
        lines.append(f"  function automatic logic [{width - 1}:0] {function}(logic [2:0] lanes, logic [2:0] lane);")
        lines.append(f"    {function} = '0;")
        lines.append("    case ({lanes, lane})")
        for schedule in schedules:
            for lane in range(schedule["lanes"]):
                mask = value(schedule["lane_plan"][lane])
                if mask:
                    lines.append(f"      {{3'd{schedule['lanes']}, 3'd{lane}}}: {function} = {width}'b{mask:0{width}b};")
        lines.append(f"      default: {function} = '0;")
        lines.append("    endcase")
        lines.append("  endfunction")

    # Cycles of the fixed work
    for key, name in CYCLE_NAMES + DERIVED_NAMES:
        function = name.lower()
        lines.append("")
        lines.append(f"  function automatic int {function}(logic [2:0] lanes);")
        lines.append(f"    {function} = 0;")
        lines.append("    case (lanes)")
        for schedule in schedules:
            lines.append(f"      3'd{schedule['lanes']}: {function} = {schedule['cycles'][key]};")
        lines.append(f"      default: {function} = 0;")
        lines.append("    endcase")
        lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


# Package parsing

def parse_lane(text):
    text = text.strip()
    if text == "LANE_IDLE":
        return ("idle",)
    match = re.fullmatch(r"lane_estimate\((\d), (\d), (\d), (\d)\)", text)
    if match:
        partition, bank, from_partial, to_partial = map(int, match.groups())
        return ("estimate", partition, bank, bool(from_partial), bool(to_partial))
    match = re.fullmatch(r"lane_update\((\d), (\d), (\d)\)", text)
    if match:
        partition, bank, tail = map(int, match.groups())
        return ("update", partition, bank, bool(tail))
    raise ScheduleError(f"unknown lane command {text!r}")


def parse_package(path):
    text = path.read_text()

    def number(name):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise ScheduleError(f"{path.name}: no value for {name}")
        return int(match.group(1))

    def values(name):
        function = name.lower()
        match = re.search(rf"function automatic int {function}\(.*?endfunction", text, re.S)
        if not match:
            raise ScheduleError(f"{path.name}: no function {function}")
        found = {}
        for lanes, value in re.findall(rf"3'd(\d): {function} = (\d+);", match.group(0)):
            found[int(lanes)] = int(value)
        return found

    latencies = {name: number(f"PLANNED_{name}") for name in ("POWER_LATENCY", "STEP_LATENCY", "GAIN_LATENCY")}
    banks = defaultdict(lambda: [[("idle",)] * WINDOWS for _ in range(BANKS)])
    lane_plans = defaultdict(lambda: [[("idle",)] * WINDOWS for _ in range(MAX_LANES)])
    pattern = r"\{3'd(\d), 2'd(\d), 3'd(\d)\}: bank_plan = (\w+);"
    for lanes, bank, window, name in re.findall(pattern, text):
        if name not in BANK_COMMANDS:
            raise ScheduleError(f"{path.name}: unknown bank command {name}")
        banks[int(lanes)][int(bank)][int(window)] = BANK_COMMANDS[name]
    pattern = r"\{3'd(\d), 3'd(\d), 3'd(\d)\}: lane_plan = ([^;]+);"
    for lanes, lane, window, command in re.findall(pattern, text):
        lane_plans[int(lanes)][int(lane)][int(window)] = parse_lane(command)

    tails = defaultdict(set)
    for lanes, bank in re.findall(r"\{3'd(\d), 2'd(\d)\}: bank_tail = 1'b1;", text):
        tails[int(lanes)].add(int(bank))
    masks = {}
    for function in ("lane_partials", "lane_banks"):
        masks[function] = defaultdict(dict)
        for lanes, lane, mask in re.findall(rf"\{{3'd(\d), 3'd(\d)\}}: {function} = 4'b([01]{{4}});", text):
            masks[function][int(lanes)][int(lane)] = int(mask, 2)

    cycle_values = {key: values(name) for key, name in CYCLE_NAMES + DERIVED_NAMES}
    variants = sorted(set(banks) | set(lane_plans))
    if not variants:
        raise ScheduleError(f"{path.name}: no plans")
    schedules = []
    for lanes in variants:
        cycles = {}
        for key, found in cycle_values.items():
            if lanes not in found:
                raise ScheduleError(f"{path.name}: no {key} for LANES = {lanes}")
            cycles[key] = found[lanes]
        schedules.append({"lanes": lanes, "banks": banks[lanes], "lane_plan": lane_plans[lanes],
                          "cycles": cycles, "latencies": latencies, "tails": tails[lanes],
                          "partials": masks["lane_partials"][lanes], "lane_banks": masks["lane_banks"][lanes]})
    return schedules


# Checker

class Timeline:
    """Resource uses and register values at absolute cycles.

    A register written at cycle T holds its value from cycle T + 1. A read in
    cycle T sees the last write before T, and a pipeline read must see a
    write in cycle T - 1 exactly.
    """

    def __init__(self):
        self.uses = {}
        self.writes = defaultdict(list)
        self.reads = []
        self.expected_uses = []
        self.problems = []

    def use(self, resource, cycle, what):
        key = (resource, cycle)
        if key in self.uses:
            self.problems.append(f"cycle {cycle}: {resource} used by {self.uses[key]} and {what}")
        else:
            self.uses[key] = what

    def write(self, register, cycle, value):
        self.writes[register].append((cycle, value))

    def expect_use(self, resource, cycle, what):
        self.expected_uses.append((resource, cycle, what))

    def read(self, register, cycle, expected, what, fresh=False):
        self.reads.append((register, cycle, expected, what, fresh))

    def verify(self):
        for resource, cycle, what in self.expected_uses:
            if (resource, cycle) not in self.uses:
                self.problems.append(f"cycle {cycle}: {what} finds no write-back on {resource}")
        times = {}
        for register, history in self.writes.items():
            history.sort(key=lambda item: item[0])
            times[register] = [written for written, _ in history]
        for register, cycle, expected, what, fresh in self.reads:
            history = self.writes.get(register, [])
            index = bisect.bisect_left(times.get(register, []), cycle) - 1
            seen = history[index][1] if index >= 0 else None
            if fresh and (index < 0 or history[index][0] != cycle - 1):
                seen = None
            if seen != expected:
                self.problems.append(f"cycle {cycle}: {what} reads {register} = {seen}, expects {expected}")
        return self.problems


def block_of(slot):
    return slot // BINS


def bin_of(slot):
    return slot % BINS


def earlier(slot, blocks):
    """Slot of the same bin, the given number of blocks back, or None before the first."""
    back = slot - blocks * BINS
    return back if back >= 0 else None


def simulate(schedule, starts):
    latencies = schedule["latencies"]
    cycles = schedule["cycles"]
    power_latency = latencies["POWER_LATENCY"]
    step_latency = latencies["STEP_LATENCY"]
    gain_latency = latencies["GAIN_LATENCY"]
    lanes = schedule["lanes"]
    timeline = Timeline()
    finish = 0
    latency = 0

    def stamp(cycle, start):
        nonlocal finish
        finish = max(finish, cycle - start + 1)

    for slot, start in enumerate(starts):
        n = block_of(slot)
        k = bin_of(slot)
        following = slot + 1
        timeline.write("transmit", start - 1, ("X", slot))

        # Settings change at a slot start, so settings users stay inside the slot
        for t in range(WINDOW_CYCLES):
            if cycles["power_feed"] + t + power_latency >= SLOT_CYCLES:
                timeline.problems.append("step input after the slot")

        # Coefficient banks
        for bank in range(BANKS):
            for window, command in enumerate(schedule["banks"][bank]):
                for t in range(WINDOW_CYCLES):
                    cycle = start + window * WINDOW_CYCLES + t
                    if command[0] == "idle":
                        continue
                    kind = command[1]
                    if command[0] == "tail" and slot == 0:
                        continue
                    timeline.use(f"bank {bank}", cycle, f"slot {slot} {command}")
                    stamp(cycle + OPERAND_STAGE, start)
                    if command[0] == "read":
                        if kind == "E1":
                            word = ("coefficient", bank, 1, bin_of(following), t)
                            version = earlier(following, 1)
                        else:
                            word = ("coefficient", bank, int(kind[1]) if kind[0] == "U" else 0, k, t)
                            version = earlier(slot, 1)
                        timeline.read(word, cycle, version, f"slot {slot} bank {bank} {kind} read")
                        timeline.write(("bank read", bank), cycle + 2, (word, version))
                    elif command[0] == "write":
                        partition = int(kind[1])
                        word = ("coefficient", bank, partition, k, t)
                        timeline.read(("result bank", bank), cycle, (bank, partition, k, t, slot),
                                      f"slot {slot} bank {bank} write-back", fresh=True)
                        timeline.write(word, cycle, slot)
                    else:
                        partition = int(kind[1])
                        word = ("coefficient", bank, partition, bin_of(slot - 1), t)
                        timeline.read(("pending", bank, t), cycle, (bank, partition, bin_of(slot - 1), t, slot - 1),
                                      f"slot {slot} bank {bank} tail")
                        timeline.write(word, cycle, slot - 1)

        # Lanes
        for lane in range(MAX_LANES):
            for window, command in enumerate(schedule["lane_plan"][lane]):
                if command[0] == "idle":
                    continue
                if lane >= lanes:
                    timeline.problems.append(f"lane {lane} has work with LANES = {lanes}")
                    continue
                for t in range(WINDOW_CYCLES):
                    cycle = start + window * WINDOW_CYCLES + t
                    operand = cycle + OPERAND_STAGE
                    start_pick = cycle + START_STAGE
                    accumulate = cycle + ACCUMULATE_STAGE
                    timeline.use(f"lane {lane}", operand, f"slot {slot} {command}")
                    what = f"slot {slot} lane {lane} {command[0]} {command[1]} t={t}"
                    if command[0] == "estimate":
                        _, partition, bank, from_partial, to_partial = command
                        if partition == 0:
                            word = ("coefficient", bank, 0, k, t)
                            timeline.read(("bank read", bank), operand, (word, earlier(slot, 1)), what, fresh=True)
                            timeline.read("transmit", operand, ("X", slot), what)
                            target = slot
                        else:
                            word = ("coefficient", bank, 1, bin_of(following), t)
                            timeline.read(("bank read", bank), operand, (word, earlier(following, 1)), what,
                                          fresh=True)
                            timeline.read("partition samples", operand, ("X1", following), what)
                            target = following
                        if t == 0 and partition == 0:
                            expected = ("sum", bank, slot, 1, 3) if slot > 0 else None
                            if from_partial:
                                timeline.read(("partial", lane, bank), start_pick, expected, what)
                            else:
                                timeline.read(("accumulator", lane), accumulate, expected, what)
                        elif t > 0:
                            timeline.read(("accumulator", lane), accumulate,
                                          ("sum", bank, target, partition, t - 1), what)
                        timeline.write(("accumulator", lane), accumulate, ("sum", bank, target, partition, t))
                        stamp(accumulate + 1, start)
                        if t == WINDOW_CYCLES - 1:
                            done = accumulate + 1
                            if partition == 0:
                                timeline.read(("accumulator", lane), done, ("sum", bank, slot, 0, 3), what)
                                latency = max(latency, done + 1 - start)
                                stamp(done + 1, start)
                            elif to_partial:
                                timeline.read(("accumulator", lane), done, ("sum", bank, following, 1, 3), what)
                                timeline.write(("partial", lane, bank), done, ("sum", bank, following, 1, 3))
                                stamp(done + 1, start)
                    else:
                        _, partition, bank, tail = command
                        word = ("coefficient", bank, partition, k, t)
                        timeline.read(("bank read", bank), operand, (word, earlier(slot, 1)), what, fresh=True)
                        timeline.read(("gain", partition, t), operand, ("G", slot, partition, t)
                                      if slot > 0 else None, what)
                        timeline.read(("error", bank), operand, ("E", slot, bank) if slot > 0 else None, what)
                        result = cycle + RESULT_STAGE - 1
                        timeline.use(f"result bus {bank}", result, what)
                        timeline.write(("result", lane), result, (bank, partition, k, t, slot))
                        timeline.write(("result bank", bank), result, (bank, partition, k, t, slot))
                        if not tail:
                            timeline.expect_use(f"bank {bank}", result + 1, what)
                        stamp(result + 2, start)
                        if tail:
                            timeline.read(("result", lane), result + 1, (bank, partition, k, t, slot), what,
                                          fresh=True)
                            timeline.write(("pending", bank, t), result + 1, (bank, partition, k, t, slot))

        # Error buffer
        for receive in range(BANKS):
            timeline.use("error buffer", start + cycles["error_write"] + receive, f"slot {slot} write")
            read = start + cycles["error_read"] + receive
            timeline.use("error buffer", read, f"slot {slot} read")
            stamp(read + OPERAND_STAGE + 1, start)
            timeline.write(("error read", receive), read + 2, ("E", following, receive))
            load = read + OPERAND_STAGE
            timeline.read(("error read", receive), load, ("E", following, receive), f"slot {slot} error load")
            timeline.write(("error", receive), load, ("E", following, receive))
            if load - start >= SLOT_CYCLES:
                timeline.problems.append("error load after the slot")
        if cycles["error_presence"] <= cycles["error_write"]:
            timeline.problems.append("error presence before the write-back")

        # History
        write = start + cycles["history_write"]
        timeline.use("history", write, f"slot {slot} write")
        timeline.read("transmit", write, ("X", slot), f"slot {slot} history write")
        timeline.write(("history", n % 4, k), write, ("X", slot))
        blocks_back = {"history_gain_0": 3, "history_gain_1": 4, "history_partition": 1}
        for key, back in blocks_back.items():
            read = start + cycles[key]
            timeline.use("history", read, f"slot {slot} {key}")
            source = earlier(following, back)
            address = ((block_of(following) - back) % 4, bin_of(following))
            expected = ("X", source) if source is not None else None
            timeline.read(("history", *address), read, expected, f"slot {slot} {key}")
            timeline.write("history read", read + 2, (key, expected))
        partition_load = start + cycles["history_partition"] + OPERAND_STAGE
        source = earlier(following, 1)
        timeline.read("history read", partition_load,
                      ("history_partition", ("X", source) if source is not None else None), f"slot {slot} E1X")
        timeline.write("partition samples", partition_load, ("X1", following))
        stamp(partition_load + 1, start)

        # Power and step
        for t in range(WINDOW_CYCLES):
            feed = start + cycles["power_feed"] + t
            timeline.use("power smoother", feed, f"slot {slot}")
            timeline.read("transmit", feed, ("X", slot), f"slot {slot} power feed")
            timeline.read(("power hold", t), feed, ("P", slot, t) if slot > 0 else None, f"slot {slot} power feed")
            timeline.use("step reciprocal", feed + power_latency, f"slot {slot}")
            timeline.write(("power new", t), feed + power_latency, ("P'", slot, t))
            write = feed + power_latency + step_latency
            if write - start >= SLOT_CYCLES:
                timeline.problems.append("power write after the slot")
            timeline.use("power", write, f"slot {slot} write")
            timeline.read(("power new", t), write, ("P'", slot, t), f"slot {slot} power write")
            timeline.write(("power word", k, t), write, slot)
            stamp(write + 2, start)

            read = start + cycles["power_read"] + t
            timeline.use("power", read, f"slot {slot} read")
            timeline.read(("power word", bin_of(following), t), read, earlier(following, 1), f"slot {slot} power read")
            timeline.write(("power read", t), read + 2, following)
            load = read + OPERAND_STAGE
            timeline.read(("power read", t), load, following, f"slot {slot} power load")
            timeline.write(("power hold", t), load, ("P", following, t))
            timeline.write(("step hold", t), load, ("S", following, t))
            stamp(load + 1, start)

        # Gains
        for partition in (0, 1):
            feed_start = start + cycles[f"history_gain_{partition}"] + OPERAND_STAGE
            source = earlier(following, 3 + partition)
            for t in range(WINDOW_CYCLES):
                feed = feed_start + t
                timeline.use("gain unit", feed, f"slot {slot}")
                timeline.read(("step hold", t), feed, ("S", following, t), f"slot {slot} gain feed")
                timeline.read("history read", feed,
                              (f"history_gain_{partition}", ("X", source) if source is not None else None),
                              f"slot {slot} gain feed")
                load = feed + gain_latency
                stamp(load + 1, start)
                timeline.write(("gain", partition, t), load, ("G", following, partition, t))

    problems = timeline.verify()
    return problems, finish, latency


def spacing_patterns(slots):
    patterns = [(f"spacing {spacing}", [spacing] * slots) for spacing in SPACINGS]
    chooser = random.Random(1)
    mixed = []
    for index in range(slots):
        if index % 9 == 8:
            mixed.append(chooser.randint(60, 400))
        else:
            mixed.append(chooser.choice(list(SPACINGS)))
    patterns.append(("mixed spacings with idle gaps", mixed))
    return patterns


def check(schedule):
    lanes = schedule["lanes"]
    slots = 5 * BINS + 3
    problems = []
    finish = 0
    latency = 0

    # Structure of the plans
    for bank, row in enumerate(schedule["banks"]):
        tails = {command[1] for command in row if command[0] == "tail"}
        if len(tails) > 1:
            problems.append(f"bank {bank} has {len(tails)} tail groups for one pending buffer")
        for kind in READ_KINDS:
            if sum(command == ("read", kind) for command in row) != 1:
                problems.append(f"bank {bank} reads {kind} other than once")
        for partition in (0, 1):
            if sum(command[0] in ("write", "tail") and command[1] == f"U{partition}" for command in row) != 1:
                problems.append(f"bank {bank} writes U{partition} other than once")
    for lane, row in enumerate(schedule["lane_plan"]):
        for window, command in enumerate(row):
            if command[0] == "update":
                bank = command[2]
                partition = command[1]
                if schedule["banks"][bank][window] != ("read", f"U{partition}"):
                    problems.append(f"lane {lane} window {window} has no matching bank read")
                writes = [index for index, other in enumerate(schedule["banks"][bank])
                          if other[0] in ("write", "tail") and other[1] == f"U{partition}"]
                tail = schedule["banks"][bank][writes[0]][0] == "tail" if writes else False
                if command[3] != tail:
                    problems.append(f"lane {lane} window {window} disagrees with bank {bank} on the tail")
            if command[0] == "estimate":
                if schedule["banks"][command[2]][window] != ("read", f"E{command[1]}"):
                    problems.append(f"lane {lane} window {window} has no matching bank read")
    # Register tables that the RTL takes from the package
    if "tails" in schedule:
        tails = {bank for bank, row in enumerate(schedule["banks"]) if any(c[0] == "tail" for c in row)}
        if tails != schedule["tails"]:
            problems.append(f"bank_tail lists banks {sorted(schedule['tails'])}, the plan has tails in {sorted(tails)}")
        for lane in range(MAX_LANES):
            row = schedule["lane_plan"][lane]
            for function, value in (("partials", lane_partials(row)), ("lane_banks", lane_banks(row))):
                listed = schedule[function].get(lane, 0)
                if listed != value:
                    problems.append(f"lane {lane}: {function} lists {listed:04b}, the plan needs {value:04b}")
    if problems:
        return problems, finish, latency

    # Timing at every spacing
    for name, spacings in spacing_patterns(slots):
        starts = [0]
        for spacing in spacings[:-1]:
            starts.append(starts[-1] + spacing)
        found, slot_finish, slot_latency = simulate(schedule, starts)
        finish = max(finish, slot_finish)
        latency = max(latency, slot_latency)
        status = "ok" if not found else f"{len(found)} conflicts"
        print(f"schedule: LANES = {lanes}, {name}: {status}", flush=True)
        problems.extend(f"{name}: {problem}" for problem in found[:5])
    if latency > LATENCY_BOUND:
        problems.append(f"estimate latency {latency} exceeds {LATENCY_BOUND}")
    return problems, finish, latency


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="check the package instead of writing it")
    parser.add_argument("--package", type=Path, default=PACKAGE, help="package to write or check")
    arguments = parser.parse_args()

    try:
        latencies = read_latencies(LATENCY_PACKAGE)
        if arguments.check:
            print(f"schedule: checking {arguments.package}", flush=True)
            schedules = parse_package(arguments.package)
        else:
            schedules = [generate(lanes, latencies) for lanes in LANE_COUNTS]

        failed = False
        for schedule in schedules:
            problems, finish, latency = check(schedule)
            lanes = schedule["lanes"]
            if not arguments.check:
                schedule["cycles"]["drain"] = finish
                schedule["cycles"]["latency"] = latency
            else:
                for key, value in (("drain", finish), ("latency", latency)):
                    if schedule["cycles"][key] != value:
                        problems.append(f"{key} is {schedule['cycles'][key]}, the check finds {value}")
                if schedule["latencies"] != latencies:
                    problems.append("planned with other latencies than normalization_pkg.sv gives")
            for problem in problems:
                print(f"schedule: LANES = {lanes}: {problem}", flush=True)
            failed = failed or bool(problems)
            print(f"schedule: LANES = {lanes}: latency {latency}, drain {finish} cycles", flush=True)

        if failed:
            print("schedule: FAIL", flush=True)
            return 1
        if not arguments.check:
            arguments.package.write_text(render(schedules))
            print(f"schedule: wrote {arguments.package}", flush=True)
        print("schedule: PASS", flush=True)
        return 0
    except ScheduleError as error:
        print(f"schedule: {error}", flush=True)
        print("schedule: FAIL", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
