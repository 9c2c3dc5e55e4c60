import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from simulation import cell_models, compile_and_run, fail, macro_models

CONTROLS = ["win_ready", "me_ready", "out_valid", "apb_ready", "apb_slverr"]
CLK_NS = 7.407
PCLK_NS = 20.0
RST_RELEASE_NS = 100.3
PRESETN_RELEASE_NS = 130.7
SETTLE_CYCLES = 20  # clk cycles after the later release that count as "just after"
END_NS = 3000.0

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default="build/bbe/synth.v")
parser.add_argument("--work", default="build/scripts/four_state")
args = parser.parse_args()
started = time.time()
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
if not Path(args.netlist).is_file():
    fail("inputs", f"{args.netlist} is missing")

# BENCH
# Both clocks run from the start, with pclk offset so that no edges coincide. Both resets are asserted at
# time zero and released apart from each other and from any clock edge. The streams stay idle with
# out_ready high, and their data buses and apb_wdata are left unknown, as a valid/ready or APB source may
# leave them while nothing is offered. One APB read of CTRL near the end makes apb_ready switch.
# Every control output is sampled 1 ns into reset, before any clock edge, and then on the falling edge
# of each clock.
bench = work / "four_state_tb.sv"
bench.write_text(f"""`timescale 1ns/1ps
module four_state_tb;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  wire win_ready, me_ready, out_valid, apb_ready, apb_slverr;
  wire [31:0] apb_rdata;

  bbe_top dut (
    .clk (clk), .pclk (pclk), .rst_n (rst_n), .presetn (presetn),
    .win_valid (1'b0), .win_last (1'b0), .win_tag ('x), .win_data ('x), .win_ready (win_ready),
    .me_valid (1'b0), .me_data ('x), .me_ready (me_ready),
    .out_valid (out_valid), .out_data (), .out_ready (1'b1),
    .apb_sel (apb_sel), .apb_enable (apb_enable), .apb_write (1'b0), .apb_addr (8'h00), .apb_wdata ('x),
    .apb_rdata (apb_rdata), .apb_ready (apb_ready), .apb_slverr (apb_slverr),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out ()
  );

  always #({CLK_NS / 2}) clk = ~clk;
  initial begin
    #3.1;
    forever #({PCLK_NS / 2}) pclk = ~pclk;
  end

  always @(negedge clk) $display("S %0.3f clk %b%b%b%b%b", $realtime, {", ".join(CONTROLS)});
  always @(negedge pclk) $display("S %0.3f pclk %b%b%b%b%b", $realtime, {", ".join(CONTROLS)});
  initial #1 $display("S %0.3f none %b%b%b%b%b", $realtime, {", ".join(CONTROLS)});

  initial begin
    #({RST_RELEASE_NS}) rst_n = 1'b1;
    #({PRESETN_RELEASE_NS - RST_RELEASE_NS}) presetn = 1'b1;
    #({END_NS - 400 - PRESETN_RELEASE_NS});
    @(posedge pclk) apb_sel <= 1'b1;
    @(posedge pclk) apb_enable <= 1'b1;
    do @(posedge pclk); while (apb_ready !== 1'b1 && $realtime < {END_NS - 100});
    $display("READ %b %b %h", apb_ready, apb_slverr, apb_rdata);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    #100 $display("DONE");
    $finish;
  end
endmodule
""")

# SIMULATION
text = Path(args.netlist).read_text()
_, macros = macro_models(text)
output = compile_and_run("simulation", [bench, args.netlist], cell_models(work) + macros, work, 600, ["FUNCTIONAL"])
samples = []
for line in output.splitlines():
    match = re.fullmatch(r"S ([\d.]+) (clk|pclk|none) ([01xz]{5})", line)
    if match:
        samples.append((float(match[1]), match[2], match[3]))
read = re.search(r"^READ (\S) (\S) (\S+)$", output, re.MULTILINE)
if "DONE" not in output or read is None or len(samples) < END_NS / CLK_NS:
    fail("simulation", f"the bench did not finish, {len(samples)} samples (log {work / 'simulation.log'})")

# CHECK
# In reset every control output must be low, which the interface note asks of the stream readies, out_valid
# and the APB slave. After release it must be known: just after, while the synchronizers and the first
# configuration copy settle, and later, until the end.
first_release = min(RST_RELEASE_NS, PRESETN_RELEASE_NS)
settled = max(RST_RELEASE_NS, PRESETN_RELEASE_NS) + SETTLE_CYCLES * CLK_NS
failed = False
for index, name in enumerate(CONTROLS):
    in_reset = [value[index] for moment, _, value in samples if moment < first_release]
    early = [(moment, value[index]) for moment, _, value in samples if first_release < moment <= settled]
    late = [(moment, value[index]) for moment, _, value in samples if moment > settled]
    problems = []
    if not in_reset or any(value != "0" for value in in_reset):
        problems.append(f"in reset {''.join(sorted(set(in_reset)))}")
    for label, window in (("just after release", early), ("later", late)):
        unknown = [moment for moment, value in window if value not in "01"]
        if not window or unknown:
            problems.append(f"{label} unknown at {unknown[0]:.1f} ns" if unknown else f"{label} not sampled")
    high = next((moment for moment, value in early + late if value == "1"), None)
    seen = f"first high at {high:.1f} ns" if high is not None else "never high"
    if problems:
        failed = True
        print(f"FAIL {name}: {', '.join(problems)}")
    else:
        print(f"PASS {name}: low in reset, known for {len(early) + len(late)} samples after release, {seen}")
print(f"INFO CTRL read after reset: apb_ready {read[1]}, apb_slverr {read[2]}, apb_rdata {read[3]}")
print(f"INFO {args.netlist}, resets released at {RST_RELEASE_NS} and {PRESETN_RELEASE_NS} ns, "
      f"run to {END_NS:g} ns in {time.time() - started:.0f} s")
sys.exit(1 if failed else 0)
