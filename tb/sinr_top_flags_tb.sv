// Channel flag runs of sinr_top against the model's vectors in tests/cases

module sinr_top_flags_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sinr_pkg::*;

  localparam int unsigned MAX_IN_BEATS = 16384;
  localparam int unsigned MAX_OUT_BEATS = 4096;
  localparam int unsigned QUIET_CYCLES = 400;
  localparam longint unsigned PROGRESS_LIMIT = 12000;
  localparam longint unsigned CYCLE_LIMIT = 300000;
  localparam int unsigned REPORT_LIMIT = 20;
  localparam longint unsigned HOLD_QUIET_CYCLES = 64;

  // CHANNEL payload is taken at one beat every two cycles, so a GROUP header
  // accepted two cycles after the last beat waits in the port beside it
  localparam longint unsigned GROUP_BEHIND_CHANNEL = 2;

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
  int unsigned in_length [2] = '{1, 1};
  int unsigned out_length [2] = '{1, 1};
  string case_name [2] = '{"none", "none"};

  // Bench state
  int unsigned errors = 0;
  int unsigned reported = 0;
  longint unsigned cycle = 0;
  string test_name;
  bit checks_on = 1'b0;
  bit finish_request = 1'b0;
  bit finished = 1'b0;

  // Reset sequencing
  bit reset_request = 1'b0;
  int unsigned reset_low_cycles = 0;
  int unsigned resets_done = 0;
  int unsigned effect_cycles = RESET_MIN_CYCLES;
  int unsigned open_cycles = '1;
  bit cut_armed = 1'b0;
  int unsigned cut_index = 0;
  int unsigned post_slot = 0;
  bit post_finish_packet = 1'b0;
  bit cut_on_accept = 1'b0;
  bit late_armed = 1'b0;
  int unsigned late_wait = 0;
  int unsigned fresh_starts = 0;

  // Ingest source
  int unsigned in_slot = 0;
  int unsigned in_index = 0;
  int unsigned in_total = 0;
  bit in_active = 1'b0;
  bit ingest_ready_seen = 1'b0;
  bit at_header = 1'b1;
  bit finish_packet = 1'b0;
  longint unsigned last_accept_cycle = 0;
  int unsigned beats_accepted = 0;
  logic [3:0] packet_type = PACKET_NOP;
  bit after_channel = 1'b0;
  longint unsigned previous_beat_cycle = 0;
  bit pair_check_on = 1'b0;
  int unsigned channel_group_pairs = 0;

  // Result sink
  int unsigned out_slot = 0;
  int unsigned out_index = 0;
  int unsigned out_total = 0;
  bit out_armed = 1'b0;
  bit hold_armed = 1'b0;
  bit hold_on = 1'b0;
  int unsigned hold_slot = 0;
  int unsigned hold_start = 0;
  int unsigned hold_stop = 0;
  int unsigned holds_done = 0;
  bit result_valid_seen = 1'b0;
  bit result_quiet = 1'b0;
  bit result_ready_seen = 1'b0;
  logic [63:0] result_data_seen = '0;
  logic result_last_seen = 1'b0;
  int unsigned beats_received = 0;
  longint unsigned progress_cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    reported++;
  endtask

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
  task automatic start_stream(input int unsigned slot);
    in_slot = slot;
    in_index = 0;
    in_total = in_length[slot];
    at_header = 1'b1;
    finish_packet = 1'b0;
    in_active = 1'b1;
    out_slot = slot;
    out_index = 0;
    out_total = out_length[slot];
    out_armed = 1'b1;
    progress_cycle = cycle;
  endtask

  task automatic request_reset(input int unsigned slot);
    post_slot = slot;
    post_finish_packet = 1'b0;
    reset_request = 1'b1;
  endtask

  task automatic first_stream(input int unsigned slot);
    if (errors != 0) begin
      finish_run();
    end
    post_slot = slot;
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

  // A slot's stream after the run's first reset, or after a reset of its own
  task automatic stream_after_reset(input int unsigned slot, input bit first);
    if (first) begin
      first_stream(slot);
    end
    else begin
      request_reset(slot);
      wait_reset_done();
    end
  endtask

  // After a cut reset in s0 its results must all be out, then s1 runs
  task automatic finish_after_cut();
    if (out_index != out_length[0]) begin
      fail($sformatf("%0d of %0d result beats of %s before the reset", out_index, out_length[0], case_name[0]));
    end
    wait_reset_done();
    wait_stream_done();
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
      $display("ingest beats accepted %0d, result beats received %0d, resets %0d, cycles %0d",
               beats_accepted, beats_received, resets_done, cycle);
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
      beat = in_beat(in_slot, in_index);
      beats_accepted++;
      progress_cycle = cycle;
      last_accept_cycle = cycle;
      if (hold_armed && in_slot == hold_slot && in_index == hold_start) begin
        hold_armed = 1'b0;
        hold_on = 1'b1;
      end

      // GROUP header right behind the last beat of a CHANNEL
      if (pair_check_on && at_header && beat[3:0] == PACKET_GROUP && after_channel) begin
        channel_group_pairs++;
        if (cycle - previous_beat_cycle > GROUP_BEHIND_CHANNEL) begin
          fail($sformatf("GROUP at ingest beat %0d accepted %0d cycles after the CHANNEL's last beat", in_index,
                         cycle - previous_beat_cycle));
        end
        else begin
          $display("GROUP at ingest beat %0d accepted %0d cycles after the CHANNEL's last beat", in_index,
                   cycle - previous_beat_cycle);
        end
      end
      if (at_header) begin
        packet_type = beat[3:0];
      end
      after_channel = !at_header && packet_type == PACKET_CHANNEL && beat[256];
      previous_beat_cycle = cycle;
      at_header = beat[256];
      in_index++;
      if (finish_packet && beat[256]) begin
        finish_packet = 1'b0;
        in_slot = post_slot;
        in_index = 0;
        in_total = in_length[in_slot];
      end
    end

    // Result transfer at the last rising edge
    transfer = result_valid_seen && result_ready_seen;
    if (checks_on && transfer) begin
      beats_received++;
      progress_cycle = cycle;
      if (!out_armed || out_index >= out_total) begin
        fail($sformatf("unexpected result beat %h last %b", result_data_seen, result_last_seen));
      end
      else begin
        expected = out_beat(out_slot, out_index);
        if ({result_last_seen, result_data_seen} !== expected[64:0]) begin
          fail($sformatf("%s result beat %0d: expected %h last %b, got %h last %b", case_name[out_slot], out_index,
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
        out_total = out_length[post_slot];
        out_armed = 1'b1;
        // A source in mid-packet by its own handshakes finishes the packet,
        // any other starts afresh with its NOP
        if (post_finish_packet && !at_header) begin
          if (cut_on_accept) begin
            $display("the source finishes its packet from ingest beat %0d", in_index);
          end
          finish_packet = 1'b1;
        end
        else begin
          if (post_finish_packet) begin
            $display("the source ended its packet before the reset and starts afresh with a NOP");
            fresh_starts++;
          end
          ingest_tvalid = 1'b0;
          start_stream(post_slot);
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
      ingest_tvalid = offer;
      if (offer) begin
        beat = in_beat(in_slot, in_index);
        ingest_tdata = beat[255:0];
        ingest_tlast = beat[256];

        // A cut reset starts in the cycle that first offers its beat
        if (cut_armed && !cut_on_accept && rst_n && in_index == cut_index) begin
          cut_armed = 1'b0;
          rst_n = 1'b0;
          reset_low_cycles = 0;
        end
      end
    end
    ingest_ready_seen = (ingest_tready === 1'b1);

    // A cut on acceptance starts in the cycle whose rising edge takes the beat
    if (cut_armed && cut_on_accept && rst_n && ingest_tvalid && ingest_ready_seen && in_index == cut_index) begin
      cut_armed = 1'b0;
      rst_n = 1'b0;
      reset_low_cycles = 0;
    end

    // A late cut reaches the pin late_wait + 1 rising edges after the one
    // that took the stream's last beat
    if (late_armed && rst_n && in_index == in_total) begin
      if (late_wait == 0) begin
        late_armed = 1'b0;
        rst_n = 1'b0;
        reset_low_cycles = 0;
      end
      else begin
        late_wait--;
      end
    end

    // Result hold, released once the ingest port has stopped
    if (hold_on && cycle - last_accept_cycle > HOLD_QUIET_CYCLES) begin
      hold_on = 1'b0;
      holds_done++;
      $display("result_tready released with ingest beat %0d of %s waiting", in_index, case_name[in_slot]);
      if (in_index != hold_stop) begin
        fail($sformatf("ingest stopped at beat %0d of %s, expected beat %0d", in_index, case_name[in_slot], hold_stop));
      end
    end
    result_tready = !hold_on;
    result_valid_seen = (result_tvalid === 1'b1);
    result_ready_seen = result_tready;
    result_data_seen = result_tdata;
    result_last_seen = result_tlast;
  end

  // Middle payload beat of the last CHANNEL packet
  function automatic int unsigned channel_middle(input int unsigned slot);
    logic [259:0] beat;
    bit header;
    int unsigned middle;

    header = 1'b1;
    middle = 0;
    for (int unsigned index = 0; index < in_length[slot]; index++) begin
      beat = in_beat(slot, index);
      if (header && beat[3:0] == PACKET_CHANNEL && !beat[256]) begin
        middle = index + 33;
      end
      header = beat[256];
    end
    return middle;
  endfunction

  // First of four GROUP packets in a row that a CHANNEL follows
  function automatic int unsigned group_run(input int unsigned slot);
    logic [259:0] beat;
    bit header;
    int unsigned groups;

    header = 1'b1;
    groups = 0;
    for (int unsigned index = 0; index < in_length[slot]; index++) begin
      beat = in_beat(slot, index);
      if (header) begin
        if (beat[3:0] == PACKET_CHANNEL && groups >= 4) begin
          return index - 4;
        end
        groups = (beat[3:0] == PACKET_GROUP && beat[256]) ? groups + 1 : 0;
      end
      header = beat[256];
    end
    return 0;
  endfunction

  // Main sequence
  initial begin
    int unsigned middle;
    logic [259:0] header;
    int unsigned lanes;

    rst_n = 1'b0;
    ingest_tvalid = 1'b0;
    ingest_tdata = '0;
    ingest_tlast = 1'b0;
    result_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    $display("test %s, clock period %0.6f ns", test_name, period_ns);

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
      // Prefill of the SRAMs, then a reset that clears the flags but not the SRAMs
      "unwritten_user", "same_user_in_flight": begin
        load_case(0, "flags_prefill");
        load_case(1, test_name);
        first_stream(0);
        wait_stream_done();
        stream_after_reset(1, 1'b0);
        wait_stream_done();
      end

      "cut_channel", "complete_after_cut", "short_bank": begin
        load_case(0, test_name);
        first_stream(0);
        wait_stream_done();
      end

      // Reset in the last CHANNEL payload of s0. The source first finishes
      // the cut packet, then after a second run of s0 it starts afresh.
      "reset_in_channel": begin
        load_case(0, "reset_in_channel_s0");
        load_case(1, "reset_in_channel_s1");
        middle = channel_middle(0);
        if (middle == 0) begin
          fail("reset_in_channel_s0 has no CHANNEL payload");
          finish_run();
        end
        for (int finish = 1; finish >= 0; finish--) begin
          stream_after_reset(0, finish == 1);
          post_slot = 1;
          post_finish_packet = (finish == 1);
          cut_index = middle;
          cut_armed = 1'b1;
          while (cut_armed) @(posedge clk);
          $display("reset in reset_in_channel_s0 at ingest beat %0d, result beat %0d", in_index, out_index);
          finish_after_cut();
        end
      end

      // In each stream the sink holds result_tready low from the first of
      // four GROUP packets until the fourth waits for a slot, with the
      // CHANNEL header and first payload beat behind it in the port
      "back_to_back": begin
        load_case(0, "back_to_back_s0");
        load_case(1, "back_to_back_s1");
        pair_check_on = 1'b1;
        for (int unsigned slot = 0; slot < 2; slot++) begin
          hold_slot = slot;
          hold_start = group_run(slot);
          hold_stop = hold_start + 6;
          if (hold_start == 0) begin
            fail($sformatf("%s has no four GROUP packets in front of a CHANNEL", case_name[slot]));
            finish_run();
          end
          hold_armed = 1'b1;
          stream_after_reset(slot, slot == 0);
          wait_stream_done();
          if (holds_done != slot + 1) begin
            fail($sformatf("result_tready was not held in %s", case_name[slot]));
          end
        end
        if (channel_group_pairs != 3) begin
          fail($sformatf("%0d GROUP packets right behind a CHANNEL, three expected", channel_group_pairs));
        end
      end

      // Resets in the cycles that accept payload beats 61 to 64 of the
      // CHANNEL ending s0, then 1 to 8 cycles after the 64th. The source
      // then finishes that packet, or sends a NOP first when all its beats
      // were accepted. The later resets reach the decoder after it has taken
      // the 64th beat and set the flag of user 9, which the reset must clear.
      "reset_at_channel_end": begin
        load_case(0, "reset_at_channel_end_s0");
        load_case(1, "reset_at_channel_end_s1");
        header = in_beat(0, in_length[0] - 65);
        if (header[3:0] != PACKET_CHANNEL || header[256]) begin
          fail("reset_at_channel_end_s0 does not end with a complete CHANNEL");
          finish_run();
        end
        cut_on_accept = 1'b1;
        for (int unsigned early = 4; early > 0; early--) begin
          stream_after_reset(0, early == 4);
          post_slot = 1;
          post_finish_packet = 1'b1;
          cut_index = in_length[0] - early;
          cut_armed = 1'b1;
          while (cut_armed) @(posedge clk);
          $display("reset in the cycle that accepts payload beat %0d of the last CHANNEL", 65 - early);
          finish_after_cut();
        end
        for (int unsigned late = 1; late <= 8; late++) begin
          stream_after_reset(0, 1'b0);
          post_slot = 1;
          post_finish_packet = 1'b1;
          late_wait = late - 1;
          late_armed = 1'b1;
          while (late_armed) @(posedge clk);
          $display("reset %0d cycles after the cycle that accepts payload beat 64 of the last CHANNEL", late);
          finish_after_cut();
        end
        if (fresh_starts != 11) begin
          fail($sformatf("the source started afresh after %0d resets, 11 expected", fresh_starts));
        end
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    finish_run();
  end

endmodule
