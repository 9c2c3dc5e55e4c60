import argparse
import json
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from simulation import cell_models, compile_and_run, fail, macro_models, run

PERIOD_NS = 50.0
PATTERN_BITS = 160
TIMEOUT = 900

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/bbe/9_placed.odb")
parser.add_argument("--chains", default="build/bbe/scan_chains.json")
parser.add_argument("--work", default="build/scripts/scan_shift")
args = parser.parse_args()
started = time.time()
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# CHAINS
for path in (args.database, args.chains):
    if not Path(path).is_file():
        fail("inputs", f"{path} is missing")
chains = json.loads(Path(args.chains).read_text())
chains.sort(key=lambda chain: chain["chain"])
if [chain["chain"] for chain in chains] != list(range(9)):
    fail("chain list", f"{args.chains} lists chains {[chain['chain'] for chain in chains]}, not 0 to 8")

# NETLIST
netlist = work / "bbe_top.v"
script = work / "write_netlist.tcl"
script.write_text(f"""read_db {Path(args.database).resolve()}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {{
    set net [$block findNet [$bterm getName]]
    if {{$net ne "NULL" && $net ne [$bterm getNet]}} {{
        puts "CLASH [$bterm getName]"
    }}
}}
foreach inst [$block getInsts] {{
    if {{[$block findNet [$inst getName]] ne "NULL"}} {{
        puts "CLASH [$inst getName]"
    }}
}}
write_verilog {netlist.resolve()}
""")
log = run("netlist", ["openroad", "-no_init", "-exit", str(script)], work / "write_netlist.log", 300)
text = netlist.read_text()

# The netlist writer names a port's net after the port. Another net of that name, such as a tie net left
# behind when a scan output was moved to its chain, is then merged with the port in the Verilog. A net
# named like an instance makes the Verilog illegal.
clashes = re.findall(r"^CLASH (\S+)$", log, re.MULTILINE)
print(f"{'FAIL' if clashes else 'PASS'} net names: {len(clashes)} nets share the name of another port or an instance"
      + (f" ({', '.join(clashes[:3])})" if clashes else ""))
flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", text, re.MULTILINE))
chained = sum(chain["length"] for chain in chains)
print(f"{'PASS' if flops == chained else 'FAIL'} flop count: {flops} scan flops in the netlist, {chained} in the chains")

# STIMULUS
# Every chain is flushed with zeros, then takes its own random pattern, which opens with a one so that a
# chain one flop short or long shows at the first bit, then zeros again until the pattern has left.
longest = max(chain["length"] for chain in chains)
flush = longest + 16
cycles = flush + PATTERN_BITS + longest + 16
generator = random.Random(20)
stimulus = []
for chain in chains:
    pattern = [1] + [generator.randint(0, 1) for _ in range(PATTERN_BITS - 1)]
    stimulus.append([0] * flush + pattern + [0] * (cycles - flush - PATTERN_BITS))
with open(work / "scan_in.mem", "w") as file:
    for cycle in range(cycles):
        file.write("".join(str(stimulus[number][cycle]) for number in reversed(range(9))) + "\n")

# BENCH
# scan_in changes on the falling edge, and scan_out is sampled there too, half a period after the last
# shift, so that the value read at cycle k is the bit that entered at cycle k minus the chain length.
bench = work / "scan_shift_tb.sv"
bench.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};

  logic shift_clock = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  logic [8:0] stimulus [CYCLES];

  bbe_top dut (
    .clk (shift_clock), .pclk (shift_clock), .rst_n (1'b1), .presetn (1'b1),
    .win_valid (1'b0), .win_last (1'b0), .win_tag ('0), .win_data ('0), .win_ready (),
    .me_valid (1'b0), .me_data ('0), .me_ready (),
    .out_valid (), .out_data (), .out_ready (1'b0),
    .apb_sel (1'b0), .apb_enable (1'b0), .apb_write (1'b0), .apb_addr ('0), .apb_wdata ('0),
    .apb_rdata (), .apb_ready (), .apb_slverr (),
    .test_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  always #({PERIOD_NS / 2}) shift_clock = ~shift_clock;

  initial begin
    $readmemb("{(work / 'scan_in.mem').resolve()}", stimulus);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      $display("OUT %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
    end
    $display("DONE");
    $finish;
  end
endmodule
""")

# SIMULATION
_, macros = macro_models(text)
output = compile_and_run("simulation", [bench, netlist], cell_models(work) + macros, work, TIMEOUT, ["FUNCTIONAL"])
samples = {}
for line in output.splitlines():
    match = re.fullmatch(r"OUT (\d+) ([01xz]{9})", line)
    if match:
        samples[int(match[1])] = match[2]
if "DONE" not in output or len(samples) != cycles:
    fail("simulation", f"{len(samples)} of {cycles} cycles recorded (log {work / 'simulation.log'})")

# CHECK
failed = flops != chained or bool(clashes)
for chain in chains:
    number, length = chain["chain"], chain["length"]
    seen = [samples[cycle][8 - number] for cycle in range(cycles)]
    expected = ["0"] * length + [str(bit) for bit in stimulus[number][:cycles - length]]
    wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != expected[cycle]]
    first_one = next((cycle for cycle in range(flush, cycles) if seen[cycle] == "1"), None)
    measured = f"{first_one - flush} flops" if first_one is not None else "no pattern"
    detail = f"{chain['in']} to {chain['out']} on {chain['clock']}, length {length}, pattern after {measured}"
    if wrong:
        failed = True
        print(f"FAIL chain {number}: {detail}, {len(wrong)} of {cycles - length} bits wrong from cycle {wrong[0]}")
    else:
        print(f"PASS chain {number}: {detail}")
print(f"INFO {cycles} shift cycles at {PERIOD_NS:g} ns in {time.time() - started:.0f} s")
sys.exit(1 if failed else 0)
