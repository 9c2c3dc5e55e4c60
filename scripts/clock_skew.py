import argparse
import os
import re
import statistics
import subprocess
import sys
import time
from pathlib import Path

LIMIT_NS = 0.5
CORNERS = ["slow", "fast"]
CLOCKS = ["clk", "pclk"]
TIMEOUT = 900

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/bbe/6_final.odb")
parser.add_argument("--spef", default="", help="folder with slow.spef and fast.spef; else a placement estimate")
parser.add_argument("--work", default="build/scripts/clock_skew")
args = parser.parse_args()
started = time.time()
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)


def fail(item, detail):
    print(f"FAIL {item}: {detail}")
    sys.exit(1)


def measure(corner):
    """One openroad session for the corner, as sign-off times one corner at a time."""
    spef = str(Path(args.spef) / f"{corner}.spef") if args.spef else ""
    if spef and not Path(spef).is_file():
        fail(f"parasitics {corner}", f"{spef} is missing")
    environment = dict(os.environ, CORNER=corner, DATABASE=str(Path(args.database).resolve()), SPEF=spef,
                       BUILD=str(work), THREADS=os.environ.get("THREADS", "4"))
    log = work / f"{corner}.log"
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "scripts/clock_skew.tcl"], env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"arrivals {corner}", f"openroad ran past {TIMEOUT} s")
    except FileNotFoundError:
        fail(f"arrivals {corner}", "openroad is not installed")
    log.write_text(result.stdout)
    if result.returncode != 0 or "\nDONE" not in result.stdout:
        print("\n".join(result.stdout.splitlines()[-10:]))
        fail(f"arrivals {corner}", f"openroad stopped with exit code {result.returncode} (log {log})")
    pins = []
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"(REGISTER|MACRO) (\S+) (port|core) (\S+) (\S+) (\S+)", line)
        if match:
            kind, clock, role, early, late, name = match.groups()
            # The latency of a pin is taken midway between its early and late arrival.
            pins.append((kind, clock, role, (float(early) + float(late)) / 2, name))
    parasitics = re.search(r"^PARASITICS (.+)$", result.stdout, re.MULTILINE)
    return pins, parasitics[1] if parasitics else "unknown"


if not Path(args.database).is_file():
    fail("database", f"{args.database} is missing")

failed = False
for corner in CORNERS:
    pins, parasitics = measure(corner)
    print(f"INFO {corner} corner, {args.database}, parasitics from {parasitics}")
    if not pins:
        fail(f"arrivals {corner}", "no register or macro clock pin was reported")
    unclocked = [name for kind, clock, role, _, name in pins if role == "port" and clock not in CLOCKS]
    idle = sum(1 for kind, clock, role, _, name in pins if clock not in CLOCKS)
    if idle:
        print(f"INFO {corner}: {idle} registers or macros are on no clock or on both")
    if unclocked:
        failed = True
        print(f"FAIL {corner} port register clocks: {len(unclocked)} port registers on no clock or on both ({unclocked[0]})")

    for clock in CLOCKS:
        registers = [(latency, name) for kind, pin_clock, role, latency, name in pins if kind == "REGISTER" and pin_clock == clock]
        ports = [(latency, name) for kind, pin_clock, role, latency, name in pins
                 if kind == "REGISTER" and pin_clock == clock and role == "port"]
        item = f"{clock} {corner} port registers"
        if not ports:
            failed = True
            print(f"FAIL {item}: no port register found on {clock}")
            continue

        # PORT REGISTERS
        # Each is held to the mean of its own clock's port registers, and also to the mean of all that
        # clock's registers, from which the SDC counts the port budgets.
        port_mean = statistics.fmean(latency for latency, _ in ports)
        all_mean = statistics.fmean(latency for latency, _ in registers)
        low, high = min(ports), max(ports)
        for label, mean in (("port register mean", port_mean), ("register mean", all_mean)):
            worst = max(ports, key=lambda pin: abs(pin[0] - mean))
            offset = worst[0] - mean
            passed = abs(offset) <= LIMIT_NS
            failed |= not passed
            print(f"{'PASS' if passed else 'FAIL'} {item} against the {label}: {len(ports)} registers, "
                  f"insertion {low[0]:.3f} to {high[0]:.3f} ns (skew {high[0] - low[0]:.3f}), mean {mean:.3f}, "
                  f"worst {offset:+.3f} ns at {worst[1]}")

        # MACROS
        macros = [(latency, name) for kind, pin_clock, role, latency, name in pins if kind == "MACRO" and pin_clock == clock]
        if macros:
            first, last = min(macros), max(macros)
            print(f"INFO {clock} {corner} SRAM clock pins: {len(macros)}, insertion {first[0]:.3f} ({first[1]}) to "
                  f"{last[0]:.3f} ns ({last[1]}), {first[0] - all_mean:+.3f} to {last[0] - all_mean:+.3f} ns "
                  f"from the register mean")
        print(f"INFO {clock} {corner} all registers: {len(registers)}, insertion {min(registers)[0]:.3f} to "
              f"{max(registers)[0]:.3f} ns")

print(f"INFO done in {time.time() - started:.0f} s")
sys.exit(1 if failed else 0)
