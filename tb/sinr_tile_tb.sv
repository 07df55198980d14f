// Self-checking testbench of one sinr_tile, driven cycle by cycle from tests/cases/tile_*

module sinr_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sinr_pkg::*;

  localparam int unsigned OP_BITS = 11 + 2 * OPERAND_BITS;
  localparam int unsigned OP_LINE_BITS = (OP_BITS + 3) / 4 * 4;
  localparam int unsigned RESULT_BITS = TAG_BITS + POWER_BITS + LEAKAGE_BITS + POWER_BITS;
  localparam int unsigned RESULT_LINE_BITS = (RESULT_BITS + 3) / 4 * 4;
  localparam int unsigned MAX_OPS = 65536;
  localparam int unsigned MAX_RESULTS = 8192;
  localparam int unsigned DRAIN_CYCLES = 200;
  localparam int unsigned REPORT_LIMIT = 20;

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
  logic scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic op_valid;
  logic op_first;
  logic op_last;
  logic [1:0] op_kind;
  logic [TAG_BITS-1:0] op_tag;
  logic [OPERAND_BITS-1:0] op_h;
  logic [OPERAND_BITS-1:0] op_w;
  logic res_valid;
  logic [TAG_BITS-1:0] res_tag;
  logic [POWER_BITS-1:0] res_signal;
  logic [LEAKAGE_BITS-1:0] res_leakage;
  logic [POWER_BITS-1:0] res_norm;

  sinr_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_last(op_last),
    .op_kind(op_kind),
    .op_tag(op_tag),
    .op_h(op_h),
    .op_w(op_w),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_signal(res_signal),
    .res_leakage(res_leakage),
    .res_norm(res_norm)
  );

  logic [OP_LINE_BITS-1:0] op_lines [MAX_OPS];
  logic [RESULT_LINE_BITS-1:0] result_lines [MAX_RESULTS];
  logic [31:0] length_words [2];
  logic [31:0] lanes_words [1];
  int unsigned op_count;
  int unsigned result_count;
  int unsigned result_index;
  int unsigned errors;
  int unsigned reported;
  longint unsigned cycle;
  bit checks_on;
  bit reset_sampled;
  logic [RESULT_BITS-1:0] held;
  string test_name;
  string base;

  task automatic fail(input string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    reported++;
  endtask

  task automatic finish_run();
    if (result_index != result_count) begin
      fail($sformatf("%0d of %0d results received", result_index, result_count));
    end
    $display("op cycles %0d, results %0d, cycles %0d", op_count, result_index, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;

    // Some simulators finish only at the end of the time step, so the caller must go no further
    forever @(posedge clk);
  endtask

  task automatic drive_idle();
    op_valid = 1'b0;
    op_first = 1'b0;
    op_last = 1'b0;
    op_kind = '0;
    op_tag = '0;
    op_h = '0;
    op_w = '0;
  endtask

  // Outputs are judged from the first clock edge of the first reset on
  always @(posedge clk) begin
    reset_sampled = (rst_n === 1'b0);
    if (reset_sampled) begin
      checks_on = 1'b1;
    end
  end

  // Result check, on the falling edge where the outputs are settled. The
  // output registers are cleared by a reset and load only with res_valid, so
  // between results they must hold the last result, or zero after a reset.
  always @(negedge clk) begin
    logic [RESULT_LINE_BITS-1:0] expected;

    cycle++;
    if (checks_on && reset_sampled) begin
      held = '0;
      if (res_valid !== 1'b0 || {res_tag, res_signal, res_leakage, res_norm} !== held) begin
        fail($sformatf("in reset: res_valid %b tag %h signal %h leakage %h norm %h, all must be zero",
                       res_valid, res_tag, res_signal, res_leakage, res_norm));
      end
    end
    else if (checks_on && $isunknown(res_valid)) begin
      fail("res_valid is unknown after reset");
    end
    else if (checks_on && res_valid === 1'b0 && {res_tag, res_signal, res_leakage, res_norm} !== held) begin
      fail($sformatf("res_ outputs changed without res_valid: tag %h signal %h leakage %h norm %h, held tag %h signal %h leakage %h norm %h",
                     res_tag, res_signal, res_leakage, res_norm,
                     held[RESULT_BITS-1 -: TAG_BITS],
                     held[LEAKAGE_BITS + 2 * POWER_BITS - 1 -: POWER_BITS],
                     held[LEAKAGE_BITS + POWER_BITS - 1 -: LEAKAGE_BITS],
                     held[POWER_BITS-1:0]));
      held = {res_tag, res_signal, res_leakage, res_norm};
    end
    if (checks_on && !reset_sampled && res_valid === 1'b1) begin
      held = {res_tag, res_signal, res_leakage, res_norm};
      if (result_index >= result_count) begin
        fail($sformatf("unexpected result: tag %h signal %h leakage %h norm %h", res_tag, res_signal, res_leakage, res_norm));
      end
      else begin
        expected = result_lines[result_index];
        if ({res_tag, res_signal, res_leakage, res_norm} !== expected[RESULT_BITS-1:0]) begin
          fail($sformatf("result %0d: expected tag %h signal %h leakage %h norm %h, got tag %h signal %h leakage %h norm %h",
                         result_index,
                         expected[RESULT_BITS-1 -: TAG_BITS],
                         expected[LEAKAGE_BITS + 2 * POWER_BITS - 1 -: POWER_BITS],
                         expected[LEAKAGE_BITS + POWER_BITS - 1 -: LEAKAGE_BITS],
                         expected[POWER_BITS-1:0],
                         res_tag, res_signal, res_leakage, res_norm));
        end
        result_index++;
      end
    end
  end

  // Vectors of one case, replacing the last
  task automatic load_case(input string name);
    logic [OP_LINE_BITS-1:0] line;
    logic [RESULT_LINE_BITS-1:0] result;

    base = {"tests/cases/", name};
    length_words[0] = '1;
    length_words[1] = '1;
    $readmemh({base, ".len.hex"}, length_words);
    if (length_words[0] == '1 || length_words[1] == '1) begin
      fail($sformatf("%s.len.hex is missing or short", base));
      finish_run();
    end
    if (length_words[0] == 0 || length_words[0] >= MAX_OPS || length_words[1] >= MAX_RESULTS) begin
      fail($sformatf("%s.len.hex gives %0d op cycles and %0d results, beyond the bench's arrays", base, length_words[0], length_words[1]));
      finish_run();
    end
    op_count = length_words[0];
    result_count = length_words[1];
    result_index = 0;

    // An all-ones line cannot come from the generator, whose top bit is zero
    for (int unsigned index = 0; index <= op_count; index++) begin
      op_lines[index] = '1;
    end
    for (int unsigned index = 0; index <= result_count; index++) begin
      result_lines[index] = '1;
    end
    $readmemh({base, ".in.hex"}, op_lines);
    $readmemh({base, ".out.hex"}, result_lines);
    for (int unsigned index = 0; index <= op_count; index++) begin
      line = op_lines[index];
      if (index < op_count && line[OP_LINE_BITS-1] !== 1'b0) begin
        fail($sformatf("%s.in.hex has fewer than %0d lines", base, op_count));
        finish_run();
      end
      if (index == op_count && line != '1) begin
        fail($sformatf("%s.in.hex has more than %0d lines", base, op_count));
        finish_run();
      end
    end
    for (int unsigned index = 0; index <= result_count; index++) begin
      result = result_lines[index];
      if (index < result_count && result[RESULT_LINE_BITS-1] !== 1'b0) begin
        fail($sformatf("%s.out.hex has fewer than %0d lines", base, result_count));
        finish_run();
      end
      if (index == result_count && result != '1) begin
        fail($sformatf("%s.out.hex has more than %0d lines", base, result_count));
        finish_run();
      end
    end
    $display("case %s: %0d op cycles, %0d results", name, op_count, result_count);
  endtask

  // One op line a cycle, lines first to last - 1
  task automatic drive_lines(input int unsigned first, input int unsigned last);
    logic [OP_LINE_BITS-1:0] line;

    for (int unsigned index = first; index < last; index++) begin
      line = op_lines[index];
      op_w = line[OPERAND_BITS-1:0];
      op_h = line[2*OPERAND_BITS-1:OPERAND_BITS];
      op_tag = line[2*OPERAND_BITS +: TAG_BITS];
      op_kind = line[2*OPERAND_BITS+TAG_BITS +: 2];
      op_last = line[2*OPERAND_BITS+TAG_BITS+2];
      op_first = line[2*OPERAND_BITS+TAG_BITS+3];
      op_valid = line[2*OPERAND_BITS+TAG_BITS+4];
      @(negedge clk);
    end
    drive_idle();
  endtask

  task automatic wait_results();
    int unsigned idle;

    idle = 0;
    while (result_index < result_count && idle < DRAIN_CYCLES) begin
      @(negedge clk);
      idle++;
    end
    if (result_index < result_count) begin
      fail($sformatf("watchdog: %0d of %0d results of %s after %0d idle cycles", result_index, result_count, base, DRAIN_CYCLES));
    end
  endtask

  // Line after the last chunk of the last NORM product
  function automatic int unsigned after_last_norm();
    logic [OP_LINE_BITS-1:0] line;
    int unsigned found;

    found = 0;
    for (int unsigned index = 0; index < op_count; index++) begin
      line = op_lines[index];
      if (line[2*OPERAND_BITS+TAG_BITS+4] && line[2*OPERAND_BITS+TAG_BITS+2] && line[2*OPERAND_BITS+TAG_BITS +: 2] == KIND_NORM) begin
        found = index + 1;
      end
    end
    return found;
  endfunction

  initial begin
    int unsigned split;

    errors = 0;
    reported = 0;
    cycle = 0;
    checks_on = 1'b0;
    reset_sampled = 1'b0;
    held = '0;
    result_index = 0;
    result_count = 0;
    op_count = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    $display("tile test %s, clock period %0.6f ns", test_name, period_ns);

    // Lane count of the vectors against the RTL
    lanes_words[0] = '1;
    $readmemh("tests/cases/lanes.hex", lanes_words);
    if (lanes_words[0] == '1) begin
      fail("tests/cases/lanes.hex is missing");
      finish_run();
    end
    if (lanes_words[0] != LANES) begin
      fail($sformatf("vectors are for K = %0d, the RTL has LANES = %0d", lanes_words[0], LANES));
      finish_run();
    end

    case (test_name)
      "saturation", "random", "workload": begin
        load_case({"tile_", test_name});

        // Reset of the minimum length, then the lines from the first cycle after it
        repeat (RESET_MIN_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        drive_lines(0, op_count);
        wait_results();
      end

      // Reset while a layer is open and its last product is in flight, then
      // a new stream from the first cycle after the reset
      "reset": begin
        load_case("tile_reset_s0");
        split = after_last_norm();
        if (split == 0 || split >= op_count) begin
          fail($sformatf("%s has no open layer after its last NORM product", base));
          finish_run();
        end
        repeat (RESET_MIN_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        drive_lines(0, split);
        wait_results();
        drive_lines(split, op_count);
        rst_n = 1'b0;
        $display("reset at cycle %0d, %0d op cycles after the last NORM chunk", cycle, op_count - split);
        repeat (RESET_MIN_CYCLES) @(negedge clk);
        if (result_index != result_count) begin
          fail($sformatf("%0d of %0d results of %s before the reset", result_index, result_count, base));
        end
        load_case("tile_reset_s1");
        rst_n = 1'b1;
        drive_lines(0, op_count);
        wait_results();
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    repeat (DRAIN_CYCLES) @(negedge clk);
    finish_run();
  end

endmodule
