import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
MACROS = KIT / "sg13g2_sram" / "verilog"

# Icarus counts its own "sorry" notes for the kit's conditional specify paths. They only concern the
# timing section, which is not used.
NOTE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")


def fail(item, detail):
    print(f"FAIL {item}: {detail}")
    sys.exit(1)


def run(item, command, log, timeout):
    """Runs a tool with a time limit; a non-zero exit, a crash or a time-out fails the item."""
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(item, f"{command[0]} ran past {timeout} s")
    except FileNotFoundError:
        fail(item, f"{command[0]} is not installed")
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        lines = [line for line in result.stdout.splitlines() if not NOTE.search(line)]
        print("\n".join(lines[-20:]))
        fail(item, f"{command[0]} stopped with exit code {result.returncode} (log {log})")
    return result.stdout


def cell_models(work):
    """The kit's cell models with 100 ps on every register and latch output.

    With zero-delay models, a register whose clock comes through more gates (a clock gate, a tree) can
    sample its data a delta cycle late, after the register before it has already changed, and a shift
    register then drops bits. The delay takes that order out of the simulator's hands. The copy is
    written to the build folder at every run."""
    for path in (CELLS, PRIMITIVES):
        if not path.is_file():
            fail("cell models", f"{path} is missing")
    text = CELLS.read_text()
    text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", text)
    if count < 20:
        fail("cell models", f"only {count} register outputs found in {CELLS}")
    path = Path(work) / "sg13g2_stdcell_q_delay.v"
    path.write_text(text)
    return [path, PRIMITIVES]


def macro_models(netlist_text):
    """The kit's SRAM models for every macro that the netlist instantiates."""
    names = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.MULTILINE)))
    files = [MACROS / f"{name}.v" for name in names] + [MACROS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for path in files:
        if not path.is_file():
            fail("macro models", f"{path} is missing")
    return names, files


def compile_and_run(item, sources, libraries, work, timeout, defines=()):
    """Compiles with Icarus (kit files as libraries) and runs the simulation; returns its output."""
    binary = Path(work) / "sim.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), *(f"-D{name}" for name in defines), *map(str, sources)]
    for library in libraries:
        command += ["-l", str(library)]
    run(item, command, Path(work) / "compile.log", timeout)
    return run(item, ["vvp", "-n", str(binary)], Path(work) / "simulation.log", timeout)
