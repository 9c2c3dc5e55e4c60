// Self-checking top-level testbench of bbe.
`timescale 1ns/1ps

module bbe_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_DESCS = 1024;
  localparam int MAX_RESULTS = 1024;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] THRESH = 8'h04;
  localparam logic [7:0] DEFMASK_LO = 8'h08;
  localparam logic [7:0] DEFMASK_HI = 8'h0C;
  localparam logic [7:0] BLOCKS = 8'h10;
  localparam logic [7:0] WIN_DROPS = 8'h14;
  localparam logic [7:0] DESC_DROPS = 8'h18;

  // CLOCKS
  real clk_period;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int unsigned edge_count = 0;        // rising clk edges so far
  int unsigned pclk_edge_count = 0;   // rising pclk edges so far

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.407;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts 3.1 ns late so that the two clocks keep no fixed phase
  initial begin
    #3.1;
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge clk)
    edge_count++;

  always @(posedge pclk)
    pclk_edge_count++;

  // DESIGN
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic win_valid = 1'b0;
  logic win_last = 1'b0;
  logic [23:0] win_tag = '0;
  logic [127:0] win_data = '0;
  logic win_ready;
  logic me_valid = 1'b0;
  logic [89:0] me_data = '0;
  logic me_ready;
  logic out_valid;
  logic [111:0] out_data;
  logic out_ready = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [7:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  bbe_top dut (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .win_valid  (win_valid),
    .win_last   (win_last),
    .win_tag    (win_tag),
    .win_data   (win_data),
    .win_ready  (win_ready),
    .me_valid   (me_valid),
    .me_data    (me_data),
    .me_ready   (me_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ERRORS
  int errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    if (errors == 0)
      first_error = message;
    if (errors < 20)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    errors++;
  endfunction

  // Own generator, so that a seed gives the same traffic in every simulator
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random_word() % limit;
  endfunction

  // CASE FILES
  string cases_directory = "tests/cases/";
  logic [155:0] beats [MAX_BEATS];
  logic [91:0] descriptors [MAX_DESCS];
  logic [115:0] expected [MAX_RESULTS];
  logic [115:0] alternate [MAX_RESULTS];
  logic [67:0] settings [64];
  int beat_count = 0;
  int descriptor_count = 0;
  int result_count = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      finish_run();
    end
  endtask

  // Arrays are filled with ones before each read. Unused top bits then
  // show whether a file holds exactly the number of lines that .cfg gives.
  task automatic read_settings(input string name);
    string path;
    path = {cases_directory, name, ".cfg"};
    need_file(path);
    foreach (settings[i])
      settings[i] = '1;
    $readmemh(path, settings);
    for (int i = 0; i < 6; i++)
      if (settings[i][67])
        fail($sformatf("%s has no line %0d", path, i));
  endtask

  function automatic int setting(input int line);
    if (settings[line][67]) begin
      fail($sformatf("case setting line %0d is missing", line));
      return 0;
    end
    return int'(settings[line][31:0]);
  endfunction

  task automatic read_beats(input string path, input int count);
    need_file(path);
    if (count > MAX_BEATS) begin
      fail($sformatf("%s has %0d beats, more than the bench holds", path, count));
      finish_run();
    end
    foreach (beats[i])
      beats[i] = '1;
    $readmemh(path, beats);
    for (int i = 0; i < count; i++)
      if (beats[i][155:153] != 3'b000) begin
        fail($sformatf("%s is shorter than %0d lines", path, count));
        break;
      end
    if (count < MAX_BEATS && beats[count][155:153] == 3'b000)
      fail($sformatf("%s is longer than %0d lines", path, count));
    beat_count = count;
  endtask

  task automatic read_descriptors(input string path, input int count);
    need_file(path);
    if (count > MAX_DESCS) begin
      fail($sformatf("%s has %0d descriptors, more than the bench holds", path, count));
      finish_run();
    end
    foreach (descriptors[i])
      descriptors[i] = '1;
    $readmemh(path, descriptors);
    for (int i = 0; i < count; i++)
      if (descriptors[i][91:90] != 2'b00) begin
        fail($sformatf("%s is shorter than %0d lines", path, count));
        break;
      end
    if (count < MAX_DESCS && descriptors[count][91:90] == 2'b00)
      fail($sformatf("%s is longer than %0d lines", path, count));
    descriptor_count = count;
  endtask

  task automatic read_results(input string path, input int count, input bit second);
    logic [115:0] loaded [MAX_RESULTS];
    need_file(path);
    if (count > MAX_RESULTS) begin
      fail($sformatf("%s has %0d results, more than the bench holds", path, count));
      finish_run();
    end
    foreach (loaded[i])
      loaded[i] = '1;
    $readmemh(path, loaded);
    for (int i = 0; i < count; i++)
      if (loaded[i][115:112] != 4'b0000) begin
        fail($sformatf("%s is shorter than %0d lines", path, count));
        break;
      end
    if (count < MAX_RESULTS && loaded[count][115:112] == 4'b0000)
      fail($sformatf("%s is longer than %0d lines", path, count));
    if (second) begin
      alternate = loaded;
    end else begin
      expected = loaded;
      result_count = count;
    end
  endtask

  // Reads NAME.cfg and the three stream files of one case or phase
  task automatic read_case(input string name);
    int errors_before;
    errors_before = errors;
    read_settings(name);
    read_beats({cases_directory, name, ".win"}, setting(3));
    read_descriptors({cases_directory, name, ".me"}, setting(4));
    read_results({cases_directory, name, ".out"}, setting(5), 1'b0);
    if (setting(11) != 0)
      read_results({cases_directory, name, ".new.out"}, setting(5), 1'b1);
    if (errors != errors_before)
      finish_run();
  endtask

  // STREAMS
  int beat_next = 0;              // next beat to offer
  int beat_stop = 0;              // beats from here on are held back
  int beat_rate = 100;            // percent of free cycles with a beat offered, or -1
  int descriptor_next = 0;
  int descriptor_stop = 0;
  int descriptor_rate = 100;
  int out_rate = 100;             // percent of cycles with out_ready high
  bit traffic_random = 0;         // rates change every few hundred cycles
  int taken = 0;                  // results taken in this phase
  int last_beats = 0;             // beats with win_last taken in this phase
  bit alternate_mode = 0;         // results may change once from expected to alternate
  bit switched = 0;
  int switch_index = -1;
  bit work_pending = 0;           // watch for a stall
  bit out_hold = 0;               // out_ready held low
  int burst_left = 0;             // made-up beats still to send
  int burst_sent = 0;
  int burst_window = 1;           // beats in each made-up window
  logic [23:0] burst_tag = '0;    // its tag, random for one-beat windows
  bit burst_beat = 0;             // the beat offered is made up
  int stale_left = 0;             // made-up descriptors still to send
  logic [23:0] stale_tag = '0;
  bit stale_offered = 0;
  bit no_copy = 0;                // no configuration copy can reach clk
  int unsigned progress_edge = 0;
  int unsigned last_beat_edge [MAX_RESULTS];
  int unsigned last_offer_edge [MAX_RESULTS];
  int stall_first = 0;            // out_ready low from this result on
  int stall_every = 0;            // and again every so many results
  int unsigned shown_edge [MAX_RESULTS];
  int unsigned taken_edge [MAX_RESULTS];
  int unsigned window_end_edge [logic [15:0]];   // last win_last transfer of each (row, column)
  int unsigned out_low_edge = 0;                 // last edge with out_ready low

  logic win_ready_seen = 1'b0;
  logic me_ready_seen = 1'b0;
  logic out_valid_seen = 1'b0;
  logic [111:0] out_data_seen = '0;
  logic [111:0] last_taken = '0;  // out_data while out_valid is low
  bit clk_reset_seen = 1'b0;      // rst_n fell since the last sample
  bit clk_reset_done = 1'b0;      // rst_n has been released once
  int unsigned clk_release_edge = 0;

  function automatic string describe(input logic [111:0] result);
    return $sformatf("mask %016h fg %03h bg %03h row %0d col %0d passes %0d index %0d/%0d above %0d default %0d",
                     result[63:0], result[74:64], result[85:75], result[93:86], result[101:94],
                     result[103:102], result[106:104], result[109:107], result[110], result[111]);
  endfunction

  // Latency is checked only while out_ready stayed high after the last
  // beat. Results carry no frame, so a later window of the same row and
  // column can only shorten the count.
  function automatic void check_latency(input logic [111:0] result);
    logic [15:0] place;
    int latency;
    place = {result[93:86], result[101:94]};
    if (!window_end_edge.exists(place) || out_low_edge >= window_end_edge[place])
      return;
    latency = int'(edge_count - window_end_edge[place]);
    if (latency > 170)
      fail($sformatf("block row %0d col %0d: result %0d cycles after its last beat with out_ready high, above 170",
                     result[93:86], result[101:94], latency));
  endfunction

  // In a set with alternate results every result is wholly one or the
  // other, and the results change from the first to the second once.
  function automatic void check_result(input logic [111:0] result);
    logic [111:0] want;
    logic [111:0] other;
    if (taken >= result_count) begin
      fail($sformatf("result %0d is extra: %s", taken, describe(result)));
      return;
    end
    want = expected[taken][111:0];
    if (alternate_mode) begin
      other = alternate[taken][111:0];
      if (switched && result === want && result !== other) begin
        fail($sformatf("result %0d went back to the old configuration", taken));
        return;
      end
      if (!switched && result === other && result !== want) begin
        switched = 1;
        switch_index = taken;
      end
      if (switched)
        want = other;
    end
    if (result !== want)
      fail($sformatf("result %0d differs\n  expected %s\n  got      %s", taken, describe(want), describe(result)));
  endfunction

  // Every stream input changes at the falling clk edge. A transfer at a
  // rising edge is judged from the inputs still driven and the outputs
  // sampled at the falling edge before it, so no delta race can move it.
  always @(negedge clk) begin
    bit win_fire;
    bit me_fire;
    bit out_fire;

    win_fire = win_valid && win_ready_seen;
    me_fire = me_valid && me_ready_seen;
    out_fire = out_valid_seen && out_ready;

    // transfers at the last edge
    if (win_fire && burst_beat) begin
      burst_left--;
      burst_sent++;
    end else if (win_fire) begin
      if (win_last && last_beats < MAX_RESULTS)
        last_beat_edge[last_beats] = edge_count;
      if (win_last)
        last_beats++;
      if (win_last && beat_rate < 0) begin
        pause_before = 8;
        pair_left = 2;
      end
      beat_next++;
      progress_edge = edge_count;
    end
    if (win_fire && win_last)
      window_end_edge[{win_tag[15:8], win_tag[23:16]}] = edge_count;
    if (!out_ready)
      out_low_edge = edge_count;
    if (me_fire && stale_offered) begin
      stale_left--;
    end else if (me_fire) begin
      descriptor_next++;
      progress_edge = edge_count;
    end
    if (out_fire) begin
      last_taken = out_data_seen;
      check_result(out_data_seen);
      if (taken < MAX_RESULTS)
        taken_edge[taken] = edge_count;
      taken++;
      progress_edge = edge_count;
    end

    // protocol
    if (out_valid_seen && !out_ready && rst_n && !clk_reset_seen) begin
      if (!out_valid)
        fail("out_valid fell while out_ready was low");
      else if (out_data !== out_data_seen)
        fail("out_data changed while out_valid was high and out_ready low");
    end
    if (!rst_n || clk_reset_seen || (!test_mode && edge_count - clk_release_edge <= 2)) begin
      if (win_ready !== 1'b0 || me_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("stream port active in clk reset: win_ready %b me_ready %b out_valid %b",
                       win_ready, me_ready, out_valid));
    end else if (clk_reset_done) begin
      if ($isunknown({win_ready, me_ready, out_valid}))
        fail("unknown value on win_ready, me_ready or out_valid");
      if (out_valid === 1'b1 && $isunknown(out_data))
        fail("unknown bit in out_data while out_valid is high");
    end
    if (clk_reset_done && out_valid === 1'b0 && out_data !== last_taken)
      fail($sformatf("out_data is %028h while out_valid is low, expected the last result taken %028h",
                     out_data, last_taken));
    if (no_copy && (win_ready !== 1'b0 || me_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("stream port active before any configuration copy: win_ready %b me_ready %b out_valid %b",
                     win_ready, me_ready, out_valid));
    if (out_valid && taken < MAX_RESULTS && shown_edge[taken] == 0)
      shown_edge[taken] = edge_count;
    // a new result on out_data
    if (out_valid === 1'b1 && (!out_valid_seen || out_fire))
      check_latency(out_data);
    if (work_pending && edge_count - progress_edge > 4000) begin
      fail($sformatf("no transfer for 4000 cycles: %0d of %0d beats, %0d of %0d descriptors, %0d of %0d results",
                     beat_next, beat_stop, descriptor_next, descriptor_stop, taken, result_count));
      finish_run();
    end

    win_ready_seen = win_ready;
    me_ready_seen = me_ready;
    out_valid_seen = out_valid;
    out_data_seen = out_data;
    clk_reset_seen = 0;

    // new inputs
    if (traffic_random && edge_count % 512 == 0) begin
      beat_rate = random_below(6) == 0 ? -1 : pick_rate();
      descriptor_rate = pick_rate();
      out_rate = pick_rate();
    end
    if (!(win_valid && !win_fire)) begin
      burst_beat = 0;
      if (beat_next < beat_stop && offer_beat()) begin
        win_valid = 1'b1;
        {win_last, win_tag, win_data} = beats[beat_next][152:0];
        if (win_last && last_beats < MAX_RESULTS)
          last_offer_edge[last_beats] = edge_count + 1;
      end else if (burst_left > 0) begin
        burst_beat = 1;
        win_valid = 1'b1;
        win_last = (burst_sent + 1) % burst_window == 0;
        win_tag = burst_window == 1 ? 24'(random_word()) : burst_tag;
        win_data = {random_word(), random_word(), random_word(), random_word()};
      end else begin
        win_valid = 1'b0;
        win_last = random_below(2) == 1;
        win_tag = 24'(random_word());
        win_data = {random_word(), random_word(), random_word(), random_word()};
      end
    end
    if (!(me_valid && !me_fire)) begin
      stale_offered = 0;
      if (descriptor_next < descriptor_stop && random_below(100) < descriptor_rate) begin
        me_valid = 1'b1;
        me_data = descriptors[descriptor_next][89:0];
      end else if (stale_left > 0) begin
        stale_offered = 1;
        me_valid = 1'b1;
        me_data = {66'({random_word(), random_word(), random_word()}), stale_tag};
      end else begin
        me_valid = 1'b0;
        me_data = 90'({random_word(), random_word(), random_word()});
      end
    end
    out_ready = random_below(100) < out_rate && !out_hold;
  end

  // With a beat rate of -1, every last beat of a window is followed by 8
  // idle cycles, two beats and 40 idle cycles. The two beats then wait in
  // the loader's two entries while the new block reads the window banks,
  // and the pins carry idle values meanwhile.
  int pause_before = 0;
  int pair_left = 0;
  int pause_after = 0;

  function automatic bit offer_beat();
    if (beat_rate >= 0)
      return random_below(100) < beat_rate;
    if (pause_before > 0) begin
      pause_before--;
      return 0;
    end
    if (pair_left > 0) begin
      pair_left--;
      if (pair_left == 0)
        pause_after = 40;
      return 1;
    end
    if (pause_after > 0) begin
      pause_after--;
      return 0;
    end
    return 1;
  endfunction

  function automatic int pick_rate();
    case (random_below(5))
      0: return 5;
      1: return 30;
      2: return 60;
      3: return 90;
      default: return 100;
    endcase
  endfunction

  // APB MASTER
  // Requests queue up, and a queued request starts its setup phase in the
  // cycle after the previous access phase, with no idle cycle between.
  typedef struct packed {
    logic write;
    logic [7:0] addr;
    logic [31:0] wdata;
  } apb_request_t;

  apb_request_t apb_queue [$];
  logic [32:0] apb_responses [256];   // {slverr, rdata} by ticket modulo 256
  int apb_posted = 0;
  int apb_completed = 0;
  int apb_wait = 0;
  int apb_last_wait = 0;              // wait states of the last transfer
  logic apb_ready_seen = 1'b0;
  logic [31:0] apb_rdata_seen = '0;
  logic apb_slverr_seen = 1'b0;
  bit preset_seen = 1'b0;
  bit preset_done = 1'b0;
  int unsigned preset_release_edge = 0;

  // Same scheme as the streams, on the falling pclk edge
  always @(negedge pclk) begin
    apb_request_t request;

    if (preset_done && apb_ready === 1'b0 && (apb_rdata !== 32'h0 || apb_slverr !== 1'b0))
      fail($sformatf("apb_rdata %08h and apb_slverr %b outside a completing access", apb_rdata, apb_slverr));
    if (preset_done && apb_ready === 1'b1 && apb_write && apb_rdata !== 32'h0)
      fail($sformatf("apb_rdata %08h in the last cycle of a write", apb_rdata));

    if (apb_ready_seen && !(apb_sel && apb_enable))
      fail("apb_ready high outside an access phase");

    if (apb_sel && apb_enable && apb_ready_seen) begin
      apb_responses[apb_completed % 256] = {apb_slverr_seen, apb_rdata_seen};
      apb_completed++;
      apb_last_wait = apb_wait;
      apb_wait = 0;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end else if (apb_sel && !apb_enable) begin
      apb_enable = 1'b1;
    end else if (apb_sel) begin
      apb_wait++;
      if (apb_wait > 200) begin
        fail($sformatf("APB access to %02h waits for more than 200 cycles", apb_addr));
        finish_run();
      end
    end
    if (!apb_sel) begin
      if (apb_queue.size() > 0) begin
        request = apb_queue.pop_front();
        apb_sel = 1'b1;
        apb_write = request.write;
        apb_addr = request.addr;
        apb_wdata = request.wdata;
      end else begin
        apb_write = random_below(2) == 1;
        apb_addr = 8'(random_word());
        apb_wdata = random_word();
      end
    end

    if (!presetn || preset_seen || (!test_mode && pclk_edge_count - preset_release_edge <= 2)) begin
      if (apb_ready !== 1'b0)
        fail("apb_ready high in pclk reset");
    end else if (preset_done) begin
      if ($isunknown({apb_ready, apb_slverr}))
        fail("unknown value on apb_ready or apb_slverr");
      if (apb_ready === 1'b1 && $isunknown(apb_rdata))
        fail("unknown bit in apb_rdata while apb_ready is high");
    end

    apb_ready_seen = apb_ready;
    apb_rdata_seen = apb_rdata;
    apb_slverr_seen = apb_slverr;
    preset_seen = 0;
  end

  function automatic int apb_post(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    apb_queue.push_back('{write: write, addr: addr, wdata: wdata});
    return apb_posted++;
  endfunction

  task automatic apb_collect(input int ticket, output logic [31:0] rdata, output logic slverr);
    wait (apb_completed > ticket);
    {slverr, rdata} = apb_responses[ticket % 256];
  endtask

  task automatic apb_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    apb_collect(apb_post(write, addr, wdata), rdata, slverr);
  endtask

  task automatic apb_write_check(input logic [7:0] addr, input logic [31:0] wdata, input logic want_slverr = 1'b0);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, addr, wdata, rdata, slverr);
    if (slverr !== want_slverr)
      fail($sformatf("write to %02h gave apb_slverr %b", addr, slverr));
  endtask

  task automatic apb_read_check(input logic [7:0] addr, input logic [31:0] want, input logic want_slverr = 1'b0);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b0, addr, 32'h0, rdata, slverr);
    if (slverr !== want_slverr)
      fail($sformatf("read of %02h gave apb_slverr %b", addr, slverr));
    if (rdata !== want)
      fail($sformatf("read of %02h gave %08h, expected %08h", addr, rdata, want));
  endtask

  task automatic apb_read(input logic [7:0] addr, output logic [31:0] rdata);
    logic slverr;
    apb_access(1'b0, addr, 32'h0, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("read of %02h gave apb_slverr", addr));
  endtask

  // RESETS
  // Both resets change a quarter period after a rising edge of their clock.
  task automatic clk_reset_assert();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    clk_reset_seen = 1;
    last_taken = '0;
    window_end_edge.delete();
  endtask

  task automatic clk_reset_release();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    clk_release_edge = edge_count;
    clk_reset_done = 1;
  endtask

  task automatic pclk_reset_assert();
    @(posedge pclk);
    #5.0;
    presetn = 1'b0;
    preset_seen = 1;
  endtask

  task automatic pclk_reset_release();
    @(posedge pclk);
    #5.0;
    presetn = 1'b1;
    preset_release_edge = pclk_edge_count;
    preset_done = 1;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
    @(negedge clk);
  endtask

  // Both resets fall at 1 ns, so that every simulator sees the edge
  task automatic reset_both();
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_reset_seen = 1;
    preset_seen = 1;
    last_taken = '0;
    wait_clk(8);
    pclk_reset_release();
    clk_reset_release();
    wait_clk(4);
  endtask

  // SETTINGS
  logic [7:0] clip_written = 8'hFF;
  logic [1:0] passes_written = 2'd3;
  logic [63:0] defmask_written = 64'h0F0F0F0F0F0F0F0F;

  task automatic write_settings(input logic [7:0] clip, input logic [1:0] passes, input logic [63:0] mask,
                                input bit all);
    if (all || passes != passes_written)
      apb_write_check(CTRL, {30'd0, passes});
    if (all || clip != clip_written)
      apb_write_check(THRESH, {24'd0, clip});
    if (all || mask != defmask_written) begin
      apb_write_check(DEFMASK_LO, mask[31:0]);
      apb_write_check(DEFMASK_HI, mask[63:32]);
    end
    clip_written = clip;
    passes_written = passes;
    defmask_written = mask;
  endtask

  task automatic check_settings();
    apb_read_check(CTRL, {30'd0, passes_written});
    apb_read_check(THRESH, {24'd0, clip_written});
    apb_read_check(DEFMASK_LO, defmask_written[31:0]);
    apb_read_check(DEFMASK_HI, defmask_written[63:32]);
  endtask

  // Writes what the set needs and waits for the copy in the clk domain
  task automatic apply_settings(input bit all);
    logic [7:0] clip;
    logic [1:0] passes;
    logic [63:0] mask;
    clip = settings[0][7:0];
    passes = settings[1][1:0];
    mask = settings[2][63:0];
    if (!all && clip == clip_written && passes == passes_written && mask == defmask_written)
      return;
    write_settings(clip, passes, mask, all);
    check_settings();
    wait_ns(2000.0);
  endtask

  // PHASES
  function automatic void clear_phase();
    beat_next = 0;
    beat_stop = 0;
    descriptor_next = 0;
    descriptor_stop = 0;
    taken = 0;
    last_beats = 0;
    switched = 0;
    switch_index = -1;
    foreach (shown_edge[i])
      shown_edge[i] = 0;
  endfunction

  // With hold given, the beats from that index on wait for release_beats
  task automatic start_streams(input int hold = -1);
    clear_phase();
    progress_edge = edge_count;
    work_pending = 1;
    beat_stop = hold < 0 ? beat_count : hold;
    descriptor_stop = descriptor_count;
    if (stall_every > 0)
      fork
        stall_output();
      join_none
  endtask

  // out_ready low for 400 cycles, long enough to fill both output entries
  // and hold a finished block in the engine
  task automatic stall_output();
    int next;
    next = stall_first;
    while (work_pending) begin
      wait (taken >= next || !work_pending);
      if (work_pending) begin
        out_hold = 1;
        wait_clk(400);
        out_hold = 0;
      end
      next += stall_every;
    end
  endtask

  task automatic release_beats();
    progress_edge = edge_count;
    work_pending = 1;
    beat_stop = beat_count;
  endtask

  task automatic wait_results(input int results);
    wait (taken >= results);
  endtask

  // Waits for every result and then for a quiet stretch
  task automatic finish_streams(input string label);
    wait (taken >= result_count && beat_next >= beat_stop && descriptor_next >= descriptor_stop);
    work_pending = 0;
    wait_clk(400);
    if (taken != result_count)
      fail($sformatf("%s: %0d results, expected %0d", label, taken, result_count));
    $display("%s: %0d beats, %0d descriptors, %0d results checked", label, beat_count, descriptor_count, taken);
  endtask

  // A counter event reaches the pclk copy within two rounds
  task automatic check_counters();
    wait_ns(1000.0);
    apb_read_check(BLOCKS, setting(6));
    apb_read_check(WIN_DROPS, setting(7));
    apb_read_check(DESC_DROPS, setting(8));
  endtask

  task automatic check_switch(input string label, input int after, input int margin);
    if (!switched)
      fail($sformatf("%s: the results never changed to the new configuration", label));
    else if (switch_index < after)
      fail($sformatf("%s: result %0d used the new configuration before it was in place", label, switch_index));
    else if (switch_index > after + margin)
      fail($sformatf("%s: result %0d is the first under the new configuration, expected by %0d",
                     label, switch_index, after + margin));
    else
      $display("%s: results changed configuration once, at result %0d", label, switch_index);
  endtask

  // FIGURES
  task automatic report_figures();
    real cycles_per_block;
    int latency;
    int worst;
    if (result_count < 50 || last_beats != result_count) begin
      fail("the figures need at least 50 blocks, each from one window");
      return;
    end
    cycles_per_block = real'(taken_edge[result_count - 1] - taken_edge[0]) / real'(result_count - 1);
    latency = 0;
    worst = 0;
    for (int i = 0; i < result_count; i++)
      if (int'(shown_edge[i] - last_beat_edge[i]) > latency) begin
        latency = int'(shown_edge[i] - last_beat_edge[i]);
        worst = i;
      end
    $display("worst latency at block %0d", worst);

    // A window's last beat is held until the block before it has at most
    // 8 cycles left, counted to the first cycle of that block's out_valid,
    // and a beat that was waiting is then taken before that cycle.
    for (int i = 1; i < result_count; i++) begin
      int ahead;
      ahead = int'(shown_edge[i - 1] - last_beat_edge[i]);
      if (ahead > 8)
        fail($sformatf("the last beat of block %0d was taken %0d cycles before the result of block %0d",
                       i, ahead, i - 1));
      if (ahead < 1 && int'(shown_edge[i - 1] - last_offer_edge[i]) > 8)
        fail($sformatf("the last beat of block %0d waited until %0d cycles after the result of block %0d",
                       i, -ahead, i - 1));
    end

    $display("FIGURE cycles_per_block %0.1f", cycles_per_block);
    $display("FIGURE latency_cycles %0d", latency);
    if (cycles_per_block > 160.0)
      fail($sformatf("cycles_per_block %0.1f is above 160", cycles_per_block));
    if (latency > 170)
      fail($sformatf("latency_cycles %0d is above 170", latency));
  endtask

  // VERDICT
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
    // the caller must not go on and print after the verdict
    forever
      #1000.0;
  endtask

  // DIRECTED SETS
  // Sets built in the bench from flat windows, where every pixel has one
  // value. Every candidate then has zero errors, so candidate 0 is both
  // foreground and background and every pass gives the all-ones mask.
  function automatic logic [23:0] block_tag(input int frame, input int row, input int column);
    return {8'(column), 8'(row), 8'(frame)};
  endfunction

  function automatic void new_set();
    beat_count = 0;
    descriptor_count = 0;
    result_count = 0;
  endfunction

  function automatic void add_beats(input logic [23:0] tag, input int count, input bit last, input logic [7:0] level);
    for (int i = 0; i < count; i++)
      beats[beat_count++] = {3'b000, last && i == count - 1, tag, {16{level}}};
  endfunction

  function automatic void add_descriptor(input logic [23:0] tag, input logic [10:0] vector);
    logic [65:0] vectors;
    vectors[10:0] = vector;
    for (int n = 1; n < 6; n++)
      vectors[11 * n +: 11] = {5'(n), 6'(-n)};
    descriptors[descriptor_count++] = {2'b00, vectors, tag};
  endfunction

  function automatic void add_flat_result(input logic [23:0] tag, input logic [10:0] vector, input int passes,
                                          input bit above);
    expected[result_count++] = {4'b0000, 1'b1, above, 3'd0, 3'd0, 2'(passes), tag[23:16], tag[15:8],
                                vector, vector, 64'hFFFF_FFFF_FFFF_FFFF};
  endfunction

  function automatic int passes_run();
    return passes_written == 2'd0 ? 1 : int'(passes_written);
  endfunction

  // rst_n alone before each directed set. A beat that a failed set left on
  // offer is withdrawn while rst_n is low, so that it cannot join the next set.
  task automatic restart_clk();
    work_pending = 0;
    clk_reset_assert();
    wait_clk(2);
    beat_stop = beat_next;
    descriptor_stop = descriptor_next;
    win_valid = 1'b0;
    me_valid = 1'b0;
    wait_clk(4);
    clk_reset_release();
    wait_clk(4);
  endtask

  task automatic check_counts(input int blocks, input int win_drops, input int desc_drops);
    wait_ns(1000.0);
    apb_read_check(BLOCKS, blocks);
    apb_read_check(WIN_DROPS, win_drops);
    apb_read_check(DESC_DROPS, desc_drops);
  endtask

  // Each beat after the first must be taken within 12 cycles of the one before
  task automatic expect_flow(input string label, output bit flowed);
    int current;
    int waited;
    flowed = 1;
    wait (beat_next > 0);
    current = beat_next;
    waited = 0;
    while (beat_next < beat_stop) begin
      wait_clk(1);
      waited++;
      if (beat_next != current) begin
        current = beat_next;
        waited = 0;
      end else if (waited >= 12) begin
        fail($sformatf("%s: beat %0d (win_last %b) not taken in %0d cycles, with the descriptor queue empty",
                       label, beat_next, beats[beat_next][152], waited));
        flowed = 0;
        return;
      end
    end
  endtask

  // TESTS
  task automatic run_set(input string name, input bit all);
    read_case(name);
    apply_settings(all);
    start_streams();
    finish_streams(name);
    check_counters();
  endtask

  task automatic test_workload();
    read_case("workload");
    if (setting(1) != 3)
      fail("the workload case does not run three passes");
    apply_settings(1);
    start_streams();
    finish_streams("workload");
    report_figures();
    check_counters();
  endtask

  bit watching = 0;                 // BLOCKS is being read while blocks run

  task automatic test_random();
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E3779B9 ^ seed;
    repeat (8)
      void'(random_below(2));
    traffic_random = 1;
    stall_first = 2 + seed % 3;
    stall_every = 3;
    read_case("random");
    apply_settings(1);
    start_streams();
    watching = 1;
    fork
      watch_blocks();
    join_none
    finish_streams("random");
    wait (!watching);
    check_counters();
  endtask

  // BLOCKS is read at random times while blocks run. It never falls, and
  // it never runs ahead of the results taken by more than the two entries
  // of the output buffer.

  task automatic watch_blocks();
    logic [31:0] value;
    logic [31:0] previous;
    int reads;
    previous = 0;
    reads = 0;
    while (work_pending) begin
      #(100.0 + real'(random_below(500)));
      apb_read(BLOCKS, value);
      reads++;
      if (value < previous)
        fail($sformatf("BLOCKS fell from %0d to %0d", previous, value));
      if (value > taken + 2)
        fail($sformatf("BLOCKS reads %0d with %0d results taken", value, taken));
      previous = value;
    end
    $display("BLOCKS read %0d times while blocks ran", reads);
    watching = 0;
  endtask

  // Windows are held back at first, and the queue must take two descriptors
  task automatic test_edges();
    stall_first = 2;
    stall_every = 4;
    read_case("edges");
    apply_settings(1);
    start_streams(0);
    wait_clk(100);
    if (descriptor_next < 2)
      fail($sformatf("the descriptor queue took %0d descriptors with no window", descriptor_next));
    release_beats();
    finish_streams("edges");
    check_counters();
    stall_every = 0;
    older_descriptor_alone();
    older_descriptor_behind_block();
  endtask

  // A last beat waits with the queue empty, and then a descriptor older
  // than its window arrives alone. The descriptor is dropped, and the beat
  // must go on waiting until its own descriptor heads the queue.
  task automatic older_descriptor_alone();
    logic [23:0] tag;
    int unsigned accepted;
    restart_clk();
    tag = block_tag(20, 40, 12);
    new_set();
    add_beats(tag, 76, 1, 8'h5A);
    add_descriptor(block_tag(20, 39, 12), 11'h0C3);
    add_descriptor(tag, 11'h0C3);
    add_flat_result(tag, 11'h0C3, passes_run(), 0);
    start_streams();
    descriptor_stop = 0;
    wait (beat_next >= 75);
    wait_clk(125);
    if (last_beats != 0)
      fail("older descriptor: the last beat was taken with the descriptor queue empty");

    // the older descriptor alone
    descriptor_stop = 1;
    wait (descriptor_next >= 1);
    accepted = edge_count;
    wait_clk(40);
    if (last_beats != 0)
      fail($sformatf("older descriptor: the last beat was taken %0d cycles after a descriptor older than its window was accepted, with none of its own tag queued",
                     int'(last_beat_edge[0] - accepted)));

    // its own descriptor, engine idle
    descriptor_stop = 2;
    wait (descriptor_next >= 2);
    wait_clk(20);
    if (last_beats == 0)
      fail("older descriptor: the last beat still waited 20 cycles after its own descriptor, with the engine idle");
    finish_streams("older descriptor");
    check_counts(1, 0, 1);
  endtask

  // Block 0 runs while an older descriptor and then block 1's own wait in
  // the queue. When the older one reaches the head, block 1's last beat
  // must still wait until block 0 has at most 8 cycles left.
  task automatic older_descriptor_behind_block();
    logic [23:0] first;
    logic [23:0] second;
    restart_clk();
    first = block_tag(21, 40, 12);
    second = block_tag(21, 40, 14);
    new_set();
    add_beats(first, 76, 1, 8'h33);
    add_beats(second, 76, 1, 8'hC4);
    add_descriptor(first, 11'h0C3);
    add_descriptor(block_tag(21, 40, 13), 11'h7FE);
    add_descriptor(second, 11'h145);
    add_flat_result(first, 11'h0C3, passes_run(), 0);
    add_flat_result(second, 11'h145, passes_run(), 0);
    start_streams();
    finish_streams("older descriptor behind a block");
    if (int'(shown_edge[0] - last_beat_edge[1]) > 8)
      fail($sformatf("older descriptor behind a block: the last beat of block 1 was taken %0d cycles before the result of block 0",
                     int'(shown_edge[0] - last_beat_edge[1])));
    check_counts(2, 0, 1);
  endtask

  // After the set, windows that are not good pass with the queue empty: one
  // of 85 beats, and one of 75 beats cut by a short window of another tag.
  task automatic test_malformed();
    stall_first = 1;
    stall_every = 4;
    run_set("malformed", 1);
    stall_every = 0;

    // 85 beats, win_last on the last
    restart_clk();
    new_set();
    add_beats(block_tag(30, 10, 5), 85, 1, 8'h81);
    expect_dropped("85-beat window", 1);

    // 75 beats, then a new tag
    restart_clk();
    new_set();
    add_beats(block_tag(30, 10, 6), 75, 0, 8'h42);
    add_beats(block_tag(30, 10, 7), 5, 1, 8'h24);
    expect_dropped("75 beats and a new tag", 2);
  endtask

  task automatic expect_dropped(input string label, input int win_drops);
    bit flowed;
    start_streams();
    expect_flow(label, flowed);
    if (flowed) begin
      finish_streams(label);
      check_counts(0, win_drops, 0);
    end
  endtask

  task automatic test_onesided();
    stall_first = 3;
    stall_every = 5;
    for (int phase = 1; phase <= 4; phase++)
      run_set($sformatf("onesided.p%0d", phase), phase == 1);
  endtask

  task automatic test_patterns();
    stall_first = 4;
    stall_every = 6;
    for (int phase = 1; phase <= 3; phase++)
      run_set($sformatf("patterns.p%0d", phase), phase == 1);
  endtask

  // Index of the beat with the n-th win_last of the set, counted from 0
  function automatic int last_beat_index(input int n);
    int found;
    found = 0;
    for (int i = 0; i < beat_count; i++)
      if (beats[i][152]) begin
        if (found == n)
          return i;
        found++;
      end
    fail($sformatf("the set has no window %0d", n));
    return 0;
  endfunction

  // The low half is written first and alone, several blocks before the
  // high half commits, and no result may change before that commit. The
  // high half is written just after block 8 starts, so block 8 must keep
  // the old mask and block 9 or 10 must be the first with the new one.
  task automatic test_defmask();
    int held;
    read_case("defmask");
    apply_settings(1);
    if (setting(11) == 0)
      fail("the defmask case has no second result file");
    alternate_mode = 1;
    held = last_beat_index(8);
    start_streams(held);
    wait_results(4);
    apb_write_check(DEFMASK_LO, settings[14][31:0]);
    apb_read_check(DEFMASK_LO, defmask_written[31:0]);
    wait_results(8);
    wait_clk(20);
    release_beats();
    wait (beat_next > held);
    wait_clk(16);
    apb_write_check(DEFMASK_HI, settings[14][63:32]);
    defmask_written = settings[14][63:0];
    check_settings();
    finish_streams("defmask");
    check_switch("defmask", 9, 1);
    check_counters();
    alternate_mode = 0;
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic slverr;
    int tickets [8];
    logic [32:0] burst [8];
    int cleared;
    int arrived;

    // reset values
    apb_read_check(CTRL, 32'h3);
    apb_read_check(THRESH, 32'hFF);
    apb_read_check(DEFMASK_LO, 32'h0F0F0F0F);
    apb_read_check(DEFMASK_HI, 32'h0F0F0F0F);
    apb_read_check(BLOCKS, 32'h0);
    apb_read_check(WIN_DROPS, 32'h0);
    apb_read_check(DESC_DROPS, 32'h0);

    // read and write, reserved bits
    apb_write_check(CTRL, 32'hFFFF_FFF1);
    apb_read_check(CTRL, 32'h1);
    apb_write_check(CTRL, 32'h0000_0006);
    apb_read_check(CTRL, 32'h2);
    apb_write_check(CTRL, 32'h0);
    apb_read_check(CTRL, 32'h0);
    apb_write_check(THRESH, 32'hA5A5_A55A);
    apb_read_check(THRESH, 32'h5A);
    apb_write_check(THRESH, 32'h0000_00A5);
    apb_read_check(THRESH, 32'hA5);
    apb_read_check(8'h07, 32'hA5);
    apb_write_check(8'h01, 32'h0000_0002);
    apb_read_check(CTRL, 32'h2);

    // default mask staging and commit
    apb_write_check(DEFMASK_LO, 32'h1234_5678);
    apb_read_check(DEFMASK_LO, 32'h0F0F0F0F);
    apb_read_check(DEFMASK_HI, 32'h0F0F0F0F);
    apb_write_check(DEFMASK_LO, 32'h5555_AAAA);
    apb_write_check(DEFMASK_HI, 32'hAAAA_5555);
    apb_read_check(DEFMASK_LO, 32'h5555_AAAA);
    apb_read_check(DEFMASK_HI, 32'hAAAA_5555);
    apb_write_check(DEFMASK_HI, 32'h5555_AAAA);
    apb_read_check(DEFMASK_LO, 32'h5555_AAAA);
    apb_read_check(DEFMASK_HI, 32'h5555_AAAA);
    apb_write_check(DEFMASK_LO, 32'hAAAA_5555);
    apb_write_check(DEFMASK_HI, 32'hAAAA_5555);
    apb_read_check(DEFMASK_LO, 32'hAAAA_5555);
    apb_read_check(DEFMASK_HI, 32'hAAAA_5555);
    apb_write_check(DEFMASK_LO, 32'hFFFF_FFFF);
    apb_write_check(DEFMASK_HI, 32'hFFFF_FFFF);
    apb_read_check(DEFMASK_LO, 32'hFFFF_FFFF);
    apb_read_check(DEFMASK_HI, 32'hFFFF_FFFF);

    // counters are read-only, unmapped addresses fail
    apb_write_check(BLOCKS, 32'hFFFF_FFFF);
    apb_write_check(WIN_DROPS, 32'h1234_5678);
    apb_write_check(DESC_DROPS, 32'h8000_0001);
    for (int addr = 'h1C; addr <= 'hFC; addr += 'h24) begin
      apb_write_check(8'(addr), 32'hFFFF_FFFF, 1'b1);
      apb_read_check(8'(addr), 32'h0, 1'b1);
    end
    apb_write_check(8'hFF, 32'hFFFF_FFFF, 1'b1);
    apb_read_check(8'hFD, 32'h0, 1'b1);
    apb_read_check(CTRL, 32'h2);
    apb_read_check(THRESH, 32'hA5);
    apb_read_check(DEFMASK_LO, 32'hFFFF_FFFF);
    apb_read_check(DEFMASK_HI, 32'hFFFF_FFFF);
    apb_read_check(BLOCKS, 32'h0);
    apb_read_check(WIN_DROPS, 32'h0);
    apb_read_check(DESC_DROPS, 32'h0);

    // back-to-back transfers
    tickets[0] = apb_post(1'b1, THRESH, 32'h0000_003C);
    tickets[1] = apb_post(1'b0, THRESH, 32'h0);
    tickets[2] = apb_post(1'b1, CTRL, 32'h0000_0001);
    tickets[3] = apb_post(1'b0, 8'h40, 32'h0);
    tickets[4] = apb_post(1'b0, CTRL, 32'h0);
    tickets[5] = apb_post(1'b1, THRESH, 32'h0000_00A5);
    tickets[6] = apb_post(1'b1, CTRL, 32'h0000_0002);
    tickets[7] = apb_post(1'b0, DEFMASK_HI, 32'h0);
    for (int i = 0; i < 8; i++) begin
      apb_collect(tickets[i], value, slverr);
      burst[i] = {slverr, value};
    end
    if (burst[1] !== 33'h0_0000_003C || burst[3] !== 33'h1_0000_0000 || burst[4] !== 33'h0_0000_0001
        || burst[7] !== 33'h0_FFFF_FFFF || burst[0][32] || burst[2][32] || burst[5][32] || burst[6][32])
      fail($sformatf("back-to-back transfers gave %09h %09h %09h %09h", burst[1], burst[3], burst[4], burst[7]));
    apb_read_check(CTRL, 32'h2);
    apb_read_check(THRESH, 32'hA5);

    // counters count and clear
    passes_written = 2'd2;
    clip_written = 8'hA5;
    defmask_written = '1;
    run_set("apb", 0);
    apb_write_check(CTRL, 32'h0000_000B);
    apb_read_check(CTRL, 32'h3);
    wait_ns(1000.0);
    apb_read_check(BLOCKS, 32'h0);
    apb_read_check(WIN_DROPS, 32'h0);
    apb_read_check(DESC_DROPS, 32'h0);
    clear_in_burst();

    // clear while blocks run
    read_case("defmask");
    apply_settings(0);
    start_streams();
    wait_results(8);
    apb_write_check(CTRL, 32'h0000_000B);
    cleared = taken;
    wait_ns(1000.0);
    arrived = taken;
    finish_streams("defmask");
    wait_ns(1000.0);
    apb_read(BLOCKS, value);
    if (value > result_count - cleared + 1 || value < result_count - arrived)
      fail($sformatf("BLOCKS reads %0d after a clear between results %0d and %0d of %0d",
                     value, cleared, arrived, result_count));
    else
      $display("BLOCKS reads %0d after a clear between results %0d and %0d of %0d", value, cleared, arrived, result_count);
    apb_read_check(WIN_DROPS, 32'h0);
    apb_read_check(DESC_DROPS, 32'h0);
    drop_descriptors();

    // presetn with test_mode high, which makes the reset act directly, so
    // an access offered in the first cycle after it completes at once
    apb_write_check(CTRL, 32'h0000_0001);
    apb_write_check(THRESH, 32'h0000_0011);
    apb_write_check(DEFMASK_LO, 32'h1111_1111);
    apb_write_check(DEFMASK_HI, 32'h2222_2222);
    apb_write_check(DEFMASK_LO, 32'h3333_3333);
    test_mode = 1'b1;
    pclk_reset_assert();
    repeat (3)
      @(posedge pclk);
    fork
      pclk_reset_release();
      begin
        wait (presetn);
        apb_read_check(CTRL, 32'h3);
        if (apb_last_wait != 0)
          fail($sformatf("with test_mode high the first access after presetn waited %0d cycles", apb_last_wait));
      end
    join
    apb_read_check(THRESH, 32'hFF);
    apb_read_check(DEFMASK_LO, 32'h0F0F0F0F);
    apb_read_check(DEFMASK_HI, 32'h0F0F0F0F);
    apb_write_check(DEFMASK_HI, 32'h4444_4444);
    apb_read_check(DEFMASK_LO, 32'h0F0F0F0F);
    apb_read_check(DEFMASK_HI, 32'h4444_4444);
    test_mode = 1'b0;
  endtask

  // One-beat windows are each dropped, one a clk cycle, and a clear lands
  // among them. The copy that carries the clear holds the count up to two
  // cycles before the clear acts, so with the count after the burst it
  // accounts for every drop but the one in the cycle before the clear. A
  // drop lost in the clear's own cycle would leave two unaccounted.
  task automatic clear_in_burst();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] before_clear = '0;
    bit fell;
    int missing;
    burst_sent = 0;
    burst_left = 3000;
    fork
      begin
        wait (burst_sent >= 300);
        apb_write_check(CTRL, {28'd0, 1'b1, 1'b0, passes_written});
      end
    join_none
    previous = 0;
    fell = 0;
    while (burst_left > 0) begin
      apb_read(WIN_DROPS, value);
      if (!fell && value < previous) begin
        fell = 1;
        before_clear = previous;
      end
      previous = value;
    end
    wait_ns(1000.0);
    apb_read(WIN_DROPS, value);
    missing = burst_sent - int'(before_clear) - int'(value);
    if (!fell)
      fail("WIN_DROPS never fell during the burst, so the clear was not seen");
    else if (missing < 0 || missing > 1)
      fail($sformatf("%0d one-beat windows, WIN_DROPS %0d just before the clear and %0d after it leave %0d drops unaccounted",
                     burst_sent, before_clear, value, missing));
    else
      $display("clear in a burst: %0d drops, %0d before the clear, %0d after it", burst_sent, before_clear, value);
    apb_read_check(BLOCKS, 32'h0);
    apb_read_check(DESC_DROPS, 32'h0);
  endtask

  // A window waits behind 600 queued descriptors of an earlier block, which
  // are dropped one by one, and then meets a descriptor two frames ahead,
  // so both are dropped and no block starts.
  task automatic drop_descriptors();
    logic [31:0] blocks;
    apb_read(BLOCKS, blocks);
    stale_tag = {8'd0, 8'd4, 8'd7};
    stale_left = 600;
    wait_clk(20);
    burst_sent = 0;
    burst_window = 76;
    burst_tag = {8'd0, 8'd5, 8'd7};
    burst_left = 76;
    wait (stale_left == 0);
    stale_tag = {8'd0, 8'd5, 8'd9};
    stale_left = 1;
    wait (stale_left == 0 && burst_left == 0);
    burst_window = 1;
    wait_ns(1000.0);
    apb_read_check(BLOCKS, blocks);
    apb_read_check(WIN_DROPS, 32'd1);
    apb_read_check(DESC_DROPS, 32'd601);
  endtask

  // Phase 1 ends in the middle of a window and phase 2 in the middle of a
  // block, each cut by rst_n alone. Phase 3 runs through presetn alone.
  // After each reset an APB read and a stream transfer are offered in the
  // first cycle.
  task automatic test_resets();
    int unsigned cut_edge;
    int before_reset;

    // rst_n released while presetn holds, so no configuration copy can
    // reach the clk domain and the streams must stay closed
    pclk_reset_assert();
    clk_reset_assert();
    wait_clk(6);
    clk_reset_release();
    wait_clk(4);
    no_copy = 1;
    wait_ns(1000.0);
    no_copy = 0;
    pclk_reset_release();
    wait_ns(2000.0);

    // rst_n in mid-window
    read_case("resets.p1");
    apply_settings(1);
    start_streams();
    finish_streams("resets.p1");
    check_counters();
    if (setting(10) == 0 || setting(15) == 0)
      fail("resets.p1 does not end in a cut window");
    clk_reset_assert();
    wait_clk(6);
    read_case("resets.p2");
    if (setting(9) == 0)
      fail("resets.p2 does not end in a cut block");
    if (settings[0][7:0] != clip_written || settings[1][1:0] != passes_written || settings[2][63:0] != defmask_written)
      fail("resets.p2 asks for other settings than resets.p1");
    fork
      clk_reset_release();
      begin
        wait (rst_n);
        apb_read_check(THRESH, {24'd0, clip_written});
      end
      begin
        wait (rst_n);
        start_streams(beat_count - 1);
      end
    join
    finish_streams("resets.p2");
    check_counters();

    // rst_n in mid-block, 60 cycles after the last beat of the block
    release_beats();
    wait (beat_next >= beat_count);
    work_pending = 0;
    cut_edge = edge_count + 60;
    wait (edge_count >= cut_edge);
    clk_reset_assert();
    wait_clk(2);
    if (taken != result_count)
      fail("resets.p2: the cut block gave a result");
    wait_clk(6);
    read_case("resets.p3");
    alternate_mode = 1;
    fork
      clk_reset_release();
      begin
        wait (rst_n);
        apb_read_check(CTRL, {30'd0, passes_written});
      end
      begin
        wait (rst_n);
        start_streams();
      end
    join

    // presetn while blocks run; the handshake never stops, so it is always mid-round
    wait_results(4);
    before_reset = taken;
    pclk_reset_assert();
    repeat (7)
      @(posedge pclk);
    clip_written = 8'hFF;
    passes_written = 2'd3;
    defmask_written = 64'h0F0F0F0F0F0F0F0F;
    fork
      pclk_reset_release();
      begin
        wait (presetn);
        check_settings();
      end
    join
    finish_streams("resets.p3");
    check_switch("resets.p3", before_reset, 3);
    check_counters();
    alternate_mode = 0;
  endtask

  string test_name;
  real watchdog_ns;

  initial begin
    string directory;
    if ($value$plusargs("cases=%s", directory))
      cases_directory = directory;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_ns = 500000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run passed %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    reset_both();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "apb": test_apb();
      "resets": test_resets();
      "malformed": test_malformed();
      "edges": test_edges();
      "onesided": test_onesided();
      "defmask": test_defmask();
      "patterns": test_patterns();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
