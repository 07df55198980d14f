// Self-checking testbench of sinr_top against the model's vectors in tests/cases

module sinr_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sinr_pkg::*;

  localparam int unsigned MAX_IN_BEATS = 16384;
  localparam int unsigned MAX_OUT_BEATS = 4096;
  localparam int unsigned MAX_GROUPS = 256;
  localparam int unsigned QUIET_CYCLES = 400;
  localparam longint unsigned PROGRESS_LIMIT = 12000;
  localparam longint unsigned CYCLE_LIMIT = 300000;
  localparam int unsigned REPORT_LIMIT = 20;
  localparam longint unsigned STALL_SPACING = 36;
  localparam longint unsigned STALL_PASS_OFFSET = 16;
  localparam longint unsigned CONFIG_GAP = 1300;
  localparam int unsigned STALL_PASSES = 3;
  localparam int unsigned RESET_PHASES = 16;

  // Clock from +period_ns
  real period_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.678168;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Design under test
  logic rst_n;
  logic [255:0] ingest_tdata;
  logic ingest_tvalid;
  logic ingest_tlast;
  logic ingest_tready;
  logic [63:0] result_tdata;
  logic result_tvalid;
  logic result_tready;
  logic result_tlast;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sinr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingest_tdata(ingest_tdata),
    .ingest_tvalid(ingest_tvalid),
    .ingest_tready(ingest_tready),
    .ingest_tlast(ingest_tlast),
    .result_tdata(result_tdata),
    .result_tvalid(result_tvalid),
    .result_tready(result_tready),
    .result_tlast(result_tlast),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case storage, two streams at a time
  logic [259:0] in_beats0 [MAX_IN_BEATS];
  logic [259:0] in_beats1 [MAX_IN_BEATS];
  logic [67:0] out_beats0 [MAX_OUT_BEATS];
  logic [67:0] out_beats1 [MAX_OUT_BEATS];
  logic [31:0] length_words [2];
  logic [31:0] lanes_words [1];
  int unsigned in_length [2];
  int unsigned out_length [2];
  string case_name [2];

  // Bench state
  int unsigned errors;
  int unsigned reported;
  longint unsigned cycle;
  string test_name;
  int unsigned seed;
  bit checks_on;
  bit finish_request;
  bit finished;

  // Reset sequencing
  bit reset_request;
  int unsigned reset_low_cycles;
  int unsigned resets_done;
  int unsigned effect_cycles;
  int unsigned open_cycles;
  bit cut_armed;
  int unsigned cut_index;
  int unsigned post_slot;
  int unsigned post_passes;
  bit post_finish_packet;

  // Ingest source
  int unsigned in_slot;
  int unsigned in_index;
  int unsigned in_total;
  bit in_active;
  bit ingest_ready_seen;
  bit at_header;
  bit finish_packet;
  int unsigned gap_percent;
  int unsigned gap_passes;
  bit config_gap_on;
  bit channel_delay_on;
  longint unsigned channel_delays [6];
  int unsigned channel_index;
  int unsigned in_pass;
  int unsigned groups_in_pass;
  longint unsigned group_accept_cycle [MAX_GROUPS];
  longint unsigned last_accept_cycle;
  int unsigned beats_accepted;

  // Result sink
  int unsigned out_slot;
  int unsigned out_index;
  int unsigned out_total;
  bit out_armed;
  bit stall_on;
  int unsigned stall_anchor_index;
  longint unsigned stall_anchor_cycle;
  longint unsigned stall_pair;
  longint unsigned stall_within;
  longint unsigned stall_number;
  longint unsigned stall_offset;
  int unsigned stalls_done;
  bit result_valid_seen;
  bit result_quiet;
  bit result_ready_seen;
  logic [63:0] result_data_seen;
  logic result_last_seen;
  int unsigned beats_received;
  longint unsigned last_beat_cycle [MAX_GROUPS];
  int unsigned last_beats;
  longint unsigned progress_cycle;
  int unsigned random_state;

  task automatic fail(input string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    reported++;
  endtask

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [259:0] in_beat(input int unsigned slot, input int unsigned index);
    return (slot == 0) ? in_beats0[index] : in_beats1[index];
  endfunction

  function automatic logic [67:0] out_beat(input int unsigned slot, input int unsigned index);
    return (slot == 0) ? out_beats0[index] : out_beats1[index];
  endfunction

  // Case loading
  task automatic load_case(input int unsigned slot, input string name);
    string base;
    logic [259:0] beat;
    logic [67:0] result;

    base = {"tests/cases/", name};
    case_name[slot] = name;
    length_words[0] = '1;
    length_words[1] = '1;
    $readmemh({base, ".len.hex"}, length_words);
    if (length_words[0] == '1 || length_words[1] == '1) begin
      fail($sformatf("%s.len.hex is missing or short", base));
      in_length[slot] = 0;
      out_length[slot] = 0;
      return;
    end
    if (length_words[0] == 0 || length_words[0] >= MAX_IN_BEATS || length_words[1] >= MAX_OUT_BEATS) begin
      fail($sformatf("%s.len.hex gives %0d input and %0d output beats, beyond the bench's arrays", base, length_words[0], length_words[1]));
      in_length[slot] = 0;
      out_length[slot] = 0;
      return;
    end
    in_length[slot] = length_words[0];
    out_length[slot] = length_words[1];

    // An all-ones line cannot come from the generator, whose top bits are zero
    for (int unsigned index = 0; index <= in_length[slot]; index++) begin
      if (slot == 0) in_beats0[index] = '1;
      else in_beats1[index] = '1;
    end
    for (int unsigned index = 0; index <= out_length[slot]; index++) begin
      if (slot == 0) out_beats0[index] = '1;
      else out_beats1[index] = '1;
    end
    if (slot == 0) begin
      $readmemh({base, ".in.hex"}, in_beats0);
      $readmemh({base, ".out.hex"}, out_beats0);
    end
    else begin
      $readmemh({base, ".in.hex"}, in_beats1);
      $readmemh({base, ".out.hex"}, out_beats1);
    end

    for (int unsigned index = 0; index <= in_length[slot]; index++) begin
      beat = in_beat(slot, index);
      if (index < in_length[slot] && beat[259:257] != 3'b000) begin
        fail($sformatf("%s.in.hex has fewer than %0d lines", base, in_length[slot]));
        break;
      end
      if (index == in_length[slot] && beat != '1) begin
        fail($sformatf("%s.in.hex has more than %0d lines", base, in_length[slot]));
      end
    end
    for (int unsigned index = 0; index <= out_length[slot]; index++) begin
      result = out_beat(slot, index);
      if (index < out_length[slot] && result[67:65] != 3'b000) begin
        fail($sformatf("%s.out.hex has fewer than %0d lines", base, out_length[slot]));
        break;
      end
      if (index == out_length[slot] && result != '1) begin
        fail($sformatf("%s.out.hex has more than %0d lines", base, out_length[slot]));
      end
    end
    beat = in_beat(slot, in_length[slot] - 1);
    if (beat[256] !== 1'b1) begin
      fail($sformatf("%s.in.hex does not end on tlast", base));
    end
    $display("case %s: %0d ingest beats, %0d result beats", name, in_length[slot], out_length[slot]);
  endtask

  // Stream control from the main thread, applied at the next falling edge
  task automatic start_stream(input int unsigned slot, input int unsigned passes);
    in_slot = slot;
    in_index = 0;
    in_total = passes * in_length[slot];
    in_pass = 0;
    groups_in_pass = 0;
    at_header = 1'b1;
    finish_packet = 1'b0;
    in_active = 1'b1;
    out_slot = slot;
    out_index = 0;
    out_total = passes * out_length[slot];
    out_armed = 1'b1;
    stall_anchor_index = '1;
    progress_cycle = cycle;
  endtask

  task automatic request_reset(input int unsigned slot, input int unsigned passes, input bit finish);
    post_slot = slot;
    post_passes = passes;
    post_finish_packet = finish;
    reset_request = 1'b1;
  endtask

  task automatic first_stream(input int unsigned slot, input int unsigned passes);
    if (errors != 0) begin
      finish_run();
    end
    post_slot = slot;
    post_passes = passes;
    post_finish_packet = 1'b0;
    wait_reset_done();
  endtask

  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_stream_done();
    while (!(in_index >= in_total && out_index >= out_total && !finish_packet && rst_n)) begin
      @(posedge clk);
    end
    wait_cycles(QUIET_CYCLES);
  endtask

  task automatic wait_reset_done();
    while (reset_request || !rst_n) @(posedge clk);
  endtask

  // Run end, requested by the main sequence and carried out by the cycle step
  task automatic finish_run();
    finish_request = 1'b1;
    forever @(posedge clk);
  endtask

  // Cycle step: reset, ingest source and result sink, all on the falling edge.
  // Outputs of the design change only on the rising edge, so values read
  // here hold for the next rising edge, and a transfer at that edge is known
  // one step later from what was driven and seen.
  always @(negedge clk) begin
    logic [259:0] beat;
    logic [67:0] expected;
    bit offer;
    bit accepted;
    bit transfer;
    bit group_start;

    cycle++;

    // Watchdogs and the end of the run
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: %0d cycles", CYCLE_LIMIT));
      finish_request = 1'b1;
    end
    if (rst_n && (in_index < in_total || out_index < out_total) && cycle - progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles: ingest beat %0d of %0d, result beat %0d of %0d (%s)",
                     PROGRESS_LIMIT, in_index, in_total, out_index, out_total, case_name[out_slot]));
      finish_request = 1'b1;
    end
    if (finish_request && !finished) begin
      finished = 1'b1;
      if (out_index != out_total) begin
        fail($sformatf("%0d of %0d result beats received (%s)", out_index, out_total, case_name[out_slot]));
      end
      $display("ingest beats accepted %0d, result beats received %0d, stalls %0d, resets %0d, cycles %0d",
               beats_accepted, beats_received, stalls_done, resets_done, cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    end

    // Ingest transfer at the last rising edge
    accepted = ingest_tvalid && ingest_ready_seen;
    if (accepted) begin
      beat = in_beat(in_slot, in_index % in_length[in_slot]);
      beats_accepted++;
      progress_cycle = cycle;
      last_accept_cycle = cycle;
      if (at_header && beat[3:0] == PACKET_GROUP && groups_in_pass < MAX_GROUPS) begin
        group_accept_cycle[groups_in_pass] = cycle;
        groups_in_pass++;
      end
      if (at_header && beat[3:0] == PACKET_CHANNEL && channel_delay_on && groups_in_pass >= 2) begin
        $display("CHANNEL %0d accepted %0d cycles after the GROUP two before it", channel_index,
                 cycle - group_accept_cycle[groups_in_pass - 2]);
        channel_index++;
      end
      at_header = beat[256];
      in_index++;
      if (in_index % in_length[in_slot] == 0) begin
        in_pass++;
        groups_in_pass = 0;
      end
      if (finish_packet && beat[256]) begin
        finish_packet = 1'b0;
        in_index = 0;
        in_total = post_passes * in_length[in_slot];
        in_pass = 0;
        groups_in_pass = 0;
      end
    end

    // Result transfer at the last rising edge
    transfer = result_valid_seen && result_ready_seen;
    if (checks_on && transfer) begin
      beats_received++;
      progress_cycle = cycle;
      if (result_last_seen === 1'b1 && last_beats < MAX_GROUPS) begin
        last_beat_cycle[last_beats] = cycle;
        last_beats++;
      end
      if (!out_armed || out_index >= out_total) begin
        fail($sformatf("unexpected result beat %h last %b", result_data_seen, result_last_seen));
      end
      else begin
        expected = out_beat(out_slot, out_index % out_length[out_slot]);
        if ({result_last_seen, result_data_seen} !== expected[64:0]) begin
          fail($sformatf("%s result beat %0d (line %0d): expected %h last %b, got %h last %b",
                         case_name[out_slot], out_index, out_index % out_length[out_slot],
                         expected[63:0], expected[64], result_data_seen, result_last_seen));
        end
        out_index++;
      end
    end

    // AXI4-Stream rules at the result port, outside reset
    if (checks_on && rst_n && result_valid_seen && !result_ready_seen) begin
      if (result_tvalid !== 1'b1) begin
        fail("result_tvalid withdrawn without a transfer");
      end
      else if (result_tdata !== result_data_seen || result_tlast !== result_last_seen) begin
        fail($sformatf("result beat changed under backpressure: %h last %b became %h last %b",
                       result_data_seen, result_last_seen, result_tdata, result_tlast));
      end
    end

    // Result data is zero in reset and until the first value after it
    if (result_tvalid === 1'b1) begin
      result_quiet = 1'b0;
    end
    if (checks_on && result_quiet && (result_tdata !== 64'd0 || result_tlast !== 1'b0)) begin
      fail($sformatf("result_tdata %h result_tlast %b before the first value after reset, both must be zero",
                     result_tdata, result_tlast));
    end
    if (checks_on && (^{result_tvalid, ingest_tready} === 1'bx)) begin
      fail($sformatf("unknown handshake: result_tvalid %b ingest_tready %b", result_tvalid, ingest_tready));
    end
    if (checks_on && result_tvalid === 1'b1 && (^{result_tdata, result_tlast} === 1'bx)) begin
      fail("unknown result beat while result_tvalid is asserted");
    end

    // Reset sequencing. The reset tree is balanced, so the ports close as many
    // cycles after rst_n falls as ingest_tready takes to rise after it ends.
    // Both ports are checked from that point, once a release has shown it.
    if (!rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles >= effect_cycles && (ingest_tready !== 1'b0 || result_tvalid !== 1'b0)) begin
        fail($sformatf("after %0d cycles of reset: ingest_tready %b result_tvalid %b, both must be low",
                       reset_low_cycles, ingest_tready, result_tvalid));
      end
      if (reset_low_cycles >= effect_cycles) begin
        result_quiet = 1'b1;
      end
      if (reset_low_cycles >= RESET_MIN_CYCLES) begin
        checks_on = 1'b1;
        open_cycles = 0;
        rst_n = 1'b1;
        resets_done++;
        progress_cycle = cycle;
        out_slot = post_slot;
        out_index = 0;
        out_total = post_passes * out_length[post_slot];
        out_armed = 1'b1;
        if (post_finish_packet) begin
          finish_packet = 1'b1;
        end
        else begin
          ingest_tvalid = 1'b0;
          start_stream(post_slot, post_passes);
        end
      end
    end
    else if (open_cycles != '1) begin
      open_cycles++;
      if (ingest_tready === 1'b1) begin
        $display("ingest_tready rose %0d cycles after reset ended", open_cycles);
        if (open_cycles < effect_cycles) begin
          effect_cycles = open_cycles;
        end
        open_cycles = '1;
      end
    end
    if (rst_n && reset_request) begin
      rst_n = 1'b0;
      reset_request = 1'b0;
      reset_low_cycles = 0;
    end

    // Next ingest beat, unless one is still waiting for ingest_tready
    if (!(ingest_tvalid && !accepted)) begin
      offer = in_active && in_index < in_total;
      if (offer) begin
        beat = in_beat(in_slot, in_index % in_length[in_slot]);
        if (gap_percent != 0 && in_pass < gap_passes && next_random() % 100 < gap_percent) begin
          offer = 1'b0;
        end
        if (at_header && !finish_packet && config_gap_on && beat[3:0] == PACKET_CONFIG && groups_in_pass > 0
            && cycle < last_accept_cycle + CONFIG_GAP) begin
          offer = 1'b0;
        end
        if (at_header && !finish_packet && channel_delay_on && beat[3:0] == PACKET_CHANNEL && groups_in_pass >= 2) begin
          if (channel_index >= 6) begin
            fail("more than six CHANNEL packets follow a group");
          end
          else if (cycle < group_accept_cycle[groups_in_pass - 2] + channel_delays[channel_index]) begin
            offer = 1'b0;
          end
        end
      end
      ingest_tvalid = offer;
      if (offer) begin
        ingest_tdata = beat[255:0];
        ingest_tlast = beat[256];

        // A cut reset starts in the cycle that first offers its beat
        if (cut_armed && rst_n && in_index == cut_index) begin
          cut_armed = 1'b0;
          rst_n = 1'b0;
          reset_low_cycles = 0;
        end
      end
    end
    ingest_ready_seen = (ingest_tready === 1'b1);

    // Result backpressure. The stall pattern restarts when a group's first
    // result is presented, since that marks the tiles' layer phase. Stalls of
    // 10 to 20 cycles then start 36 and 37 cycles apart, so they step by one
    // cycle per 72-cycle layer of an eight-layer group, and the offset of 16
    // per pass makes three passes start a stall in every cycle of a layer,
    // the norm product included.
    group_start = 1'b0;
    if (out_armed && out_index < out_total) begin
      expected = out_beat(out_slot, (out_index + out_length[out_slot] - 1) % out_length[out_slot]);
      group_start = (out_index % out_length[out_slot] == 0) || expected[64];
    end
    if (stall_on && result_tvalid === 1'b1 && group_start && out_index != stall_anchor_index) begin
      stall_anchor_index = out_index;
      stall_anchor_cycle = cycle + STALL_PASS_OFFSET * (out_index / out_length[out_slot]);
    end
    result_tready = 1'b1;
    if (stall_on && stall_anchor_index != '1 && cycle >= stall_anchor_cycle) begin
      stall_pair = (cycle - stall_anchor_cycle) / (2 * STALL_SPACING + 1);
      stall_within = (cycle - stall_anchor_cycle) % (2 * STALL_SPACING + 1);
      stall_number = 2 * stall_pair + ((stall_within >= STALL_SPACING) ? 1 : 0);
      stall_offset = stall_within - ((stall_within >= STALL_SPACING) ? STALL_SPACING : 0);
      if (stall_offset == 0) begin
        stalls_done++;
      end
      result_tready = (stall_offset >= 10 + stall_number % 11);
    end
    result_valid_seen = (result_tvalid === 1'b1);
    result_ready_seen = result_tready;
    result_data_seen = result_tdata;
    result_last_seen = result_tlast;
  end

  // Groups' last beats
  task automatic report_group_spacing(output longint unsigned largest, input int unsigned first, input int unsigned last);
    largest = 0;
    for (int unsigned group = first; group <= last; group++) begin
      $display("group %0d last beat at cycle %0d, %0d cycles after group %0d", group, last_beat_cycle[group],
               last_beat_cycle[group] - last_beat_cycle[group - 1], group - 1);
      if (last_beat_cycle[group] - last_beat_cycle[group - 1] > largest) begin
        largest = last_beat_cycle[group] - last_beat_cycle[group - 1];
      end
    end
  endtask

  // Header position of the longest PRECODER payload's middle beat
  function automatic int unsigned precoder_middle(input int unsigned slot);
    logic [259:0] beat;
    bit header;
    int unsigned best_length;
    int unsigned best_index;

    header = 1'b1;
    best_length = 0;
    best_index = 0;
    for (int unsigned index = 0; index < in_length[slot]; index++) begin
      beat = in_beat(slot, index);
      if (header && beat[3:0] == PACKET_PRECODER && 64 * (int'(beat[18:16]) + 1) > best_length) begin
        best_length = 64 * (int'(beat[18:16]) + 1);
        best_index = index + 1 + best_length / 2;
      end
      header = beat[256];
    end
    return best_index;
  endfunction

  // Main sequence
  initial begin
    longint unsigned spacing;
    longint unsigned steady;
    longint extra;
    int unsigned middle;
    int unsigned lanes;
    int unsigned groups;

    errors = 0;
    reported = 0;
    cycle = 0;
    checks_on = 1'b0;
    finish_request = 1'b0;
    finished = 1'b0;
    reset_request = 1'b0;
    reset_low_cycles = 0;
    resets_done = 0;
    effect_cycles = RESET_MIN_CYCLES;
    open_cycles = '1;
    cut_armed = 1'b0;
    cut_index = 0;
    post_slot = 0;
    post_passes = 1;
    post_finish_packet = 1'b0;
    in_slot = 0;
    in_index = 0;
    in_total = 0;
    in_active = 1'b0;
    ingest_ready_seen = 1'b0;
    at_header = 1'b1;
    finish_packet = 1'b0;
    gap_percent = 0;
    gap_passes = 0;
    config_gap_on = 1'b0;
    channel_delay_on = 1'b0;
    channel_delays = '{0, 300, 600, 900, 1100, 1200};
    channel_index = 0;
    in_pass = 0;
    groups_in_pass = 0;
    last_accept_cycle = 0;
    beats_accepted = 0;
    out_slot = 0;
    out_index = 0;
    out_total = 0;
    out_armed = 1'b0;
    stall_on = 1'b0;
    stall_anchor_index = '1;
    stall_anchor_cycle = 0;
    stalls_done = 0;
    result_valid_seen = 1'b0;
    result_quiet = 1'b0;
    result_ready_seen = 1'b0;
    result_data_seen = '0;
    result_last_seen = 1'b0;
    beats_received = 0;
    last_beats = 0;
    progress_cycle = 0;
    in_length = '{1, 1};
    out_length = '{1, 1};
    case_name = '{"none", "none"};

    rst_n = 1'b0;
    ingest_tvalid = 1'b0;
    ingest_tdata = '0;
    ingest_tlast = 1'b0;
    result_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e3779b9 ^ seed;
    $display("test %s, seed %0d, clock period %0.6f ns", test_name, seed, period_ns);

    // Lane count of the vectors against the RTL
    lanes_words[0] = '1;
    $readmemh("tests/cases/lanes.hex", lanes_words);
    lanes = lanes_words[0];
    if (lanes_words[0] == '1) begin
      fail("tests/cases/lanes.hex is missing");
      finish_run();
    end
    if (lanes != LANES) begin
      fail($sformatf("vectors are for K = %0d, the RTL has LANES = %0d", lanes, LANES));
      finish_run();
    end

    // Every run starts with a reset of the minimum length, held since time zero
    case (test_name)
      "random", "saturation", "rewrite", "low_power", "framing": begin
        load_case(0, test_name);
        first_stream(0, 1);
        wait_stream_done();
      end

      // No gap, then after a reset a 1,300-cycle gap ahead of CONFIG
      "order_config": begin
        load_case(0, "order_config");
        first_stream(0, 1);
        wait_stream_done();
        config_gap_on = 1'b1;
        request_reset(0, 1, 1'b0);
        wait_reset_done();
        wait_stream_done();
      end

      "order_channel": begin
        load_case(0, "order_channel");
        channel_delay_on = 1'b1;
        first_stream(0, 1);
        wait_stream_done();
        if (channel_index != 6) begin
          fail($sformatf("%0d CHANNEL packets follow a group in order_channel, six expected", channel_index));
        end
      end

      // The random case three times back to back: the first pass with
      // source gaps, the others with ingest_tvalid held high
      "stalls": begin
        load_case(0, "random");
        stall_on = 1'b1;
        gap_percent = 30;
        gap_passes = 1;
        first_stream(0, STALL_PASSES);
        wait_stream_done();
      end

      "reset": begin
        load_case(0, "reset_s0");
        load_case(1, "reset_s1");
        first_stream(0, 1);

        // Mid-traffic reset of s0, then s1 from the first cycle after it
        while (out_index < out_length[0] / 2) begin
          @(posedge clk);
        end
        $display("reset in reset_s0 at ingest beat %0d, result beat %0d", in_index, out_index);
        request_reset(1, 1, 1'b0);
        wait_reset_done();
        wait_stream_done();

        // Reset inside the longest PRECODER payload of s1; the source first
        // finishes its packet, then on the second cut starts afresh
        middle = precoder_middle(1);
        if (middle == 0) begin
          fail("reset_s1 has no PRECODER packet");
          finish_run();
        end
        for (int finish = 1; finish >= 0; finish--) begin
          post_finish_packet = (finish == 1);
          post_slot = 1;
          post_passes = 1;
          cut_index = middle;
          cut_armed = 1'b1;
          start_stream(1, 1);
          while (cut_armed) @(posedge clk);
          if (finish == 1) begin
            $display("reset in reset_s1 at ingest beat %0d, result beat %0d, the source finishes its packet", in_index, out_index);
          end
          else begin
            $display("reset in reset_s1 at ingest beat %0d, result beat %0d, the source starts afresh", in_index, out_index);
          end
          wait_reset_done();
          wait_stream_done();
        end

        // Resets in consecutive cycles of the tiles' schedule. Each pass
        // restarts s0 from a reset, so its results come at the same cycles,
        // and cuts it one cycle later than the pass before, which puts the
        // reset on every chunk of two products.
        for (int unsigned delay = 0; delay < RESET_PHASES; delay++) begin
          request_reset(0, 1, 1'b0);
          wait_reset_done();
          while (out_index < out_length[0] / 2) begin
            @(posedge clk);
          end
          wait_cycles(delay);
          request_reset(1, 1, 1'b0);
          wait_reset_done();
          wait_stream_done();
        end
        $display("%0d more resets, 0 to %0d cycles after result beat %0d of reset_s0", RESET_PHASES, RESET_PHASES - 1,
                 out_length[0] / 2);
      end

      "workload": begin
        load_case(0, "workload");
        first_stream(0, 1);
        wait_stream_done();
        groups = last_beats;
        if (groups < 5) begin
          fail($sformatf("workload gave %0d groups, at least five are needed", groups));
        end
        else begin
          report_group_spacing(spacing, 3, groups - 1);
          $display("FIGURE group_cycles %0d", spacing);
          $display("FIGURE group_chunks %0d", (32 + lanes - 1) / lanes);
        end
      end

      // Three groups, a full channel reload, two groups
      "channel_update": begin
        load_case(0, "channel_update");
        first_stream(0, 1);
        wait_stream_done();
        groups = last_beats;
        if (groups != 5) begin
          fail($sformatf("channel_update gave %0d groups, five are expected", groups));
        end
        else begin
          report_group_spacing(spacing, 1, groups - 1);
          steady = last_beat_cycle[2] - last_beat_cycle[1];
          extra = longint'(last_beat_cycle[3] - last_beat_cycle[2]) - longint'(steady);
          $display("FIGURE channel_update_cycles %0d", extra);
        end
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    finish_run();
  end

endmodule
