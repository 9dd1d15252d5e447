module xcor_solver_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DISHES = 32;
  localparam int VISIBILITIES = 576;
  localparam int BLOCK_WORDS = 6 + 2 * VISIBILITIES + DISHES;
  localparam int CASE_WORDS = 1 + 16 * BLOCK_WORDS;
  localparam int RESET_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam logic [31:0] UNITY = 32'h0000_7FFF;

  string case_file = "tests/cases/solver_phases.hex";
  int stall_percent = 10;
  int unsigned seed = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic start = 1'b0;
  logic [3:0] exponent = '0;
  logic [31:0] flags = '0;
  logic [31:0] floor = '0;
  logic [4:0] reference = '0;
  logic [4:0] iterations = 5'd1;
  logic busy;
  logic vis_req;
  logic [9:0] vis_index;
  logic vis_stall = 1'b0;
  logic vis_valid = 1'b0;
  logic [63:0] vis_data = '0;
  logic gain_valid;
  logic [31:0] gain_data;
  logic [4:0] gain_index = '0;
  logic [31:0] gain_word;

  xcor_solver dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .exponent(exponent),
    .flags(flags),
    .floor(floor),
    .reference(reference),
    .iterations(iterations),
    .busy(busy),
    .vis_req(vis_req),
    .vis_index(vis_index),
    .vis_stall(vis_stall),
    .vis_valid(vis_valid),
    .vis_data(vis_data),
    .gain_valid(gain_valid),
    .gain_data(gain_data),
    .gain_index(gain_index),
    .gain_word(gain_word)
  );

  always #0.5 clk = !clk;

  logic [31:0] case_words [CASE_WORDS];
  logic [63:0] memory [VISIBILITIES];
  logic [31:0] expected_gains [DISHES];
  logic [31:0] result_model [DISHES];

  int errors = 0;
  int cycle = 0;
  int gains_seen = 0;
  int stalled_requests = 0;
  bit solve_active = 1'b0;
  bit word_known = 1'b0;
  logic [31:0] word_expected;
  bit held_request = 1'b0;
  logic [9:0] held_index;
  logic read_served = 1'b0;
  logic [9:0] read_index;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // visibility memory: served at T, data at T+2, random stalls
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      read_served <= 1'b0;
      vis_valid <= 1'b0;
    end
    else begin
      read_served <= vis_req && !vis_stall;
      read_index <= vis_index;
      vis_valid <= read_served;
      vis_data <= memory[read_index];
    end
    vis_stall <= ($urandom_range(99) < stall_percent);
  end

  // request, gain and result store checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (held_request && !(vis_req && vis_index == held_index)) begin
        fail($sformatf("stalled request %0d not held", held_index));
      end
      if (vis_req && vis_index >= 10'(VISIBILITIES)) begin
        fail($sformatf("request index %0d out of range", vis_index));
      end
      held_request = vis_req && vis_stall;
      held_index = vis_index;
      if (vis_req && vis_stall) begin
        stalled_requests++;
      end

      if (solve_active && !busy) begin
        fail("busy low during a solve");
      end
      if (gain_valid) begin
        if (gains_seen >= DISHES) begin
          fail("more than 32 gain words");
        end
        else begin
          if (gain_data !== expected_gains[gains_seen]) begin
            fail($sformatf("dish %0d gain %08x, expected %08x", gains_seen, gain_data, expected_gains[gains_seen]));
          end
          result_model[gains_seen] = gain_data;
          gains_seen++;
        end
      end

      if (word_known && gain_word !== word_expected) begin
        fail($sformatf("gain_word %08x, expected %08x", gain_word, word_expected));
      end
      word_expected = result_model[gain_index];
      word_known = 1'b1;
    end
    else begin
      held_request = 1'b0;
      word_known = 1'b0;
      for (int d = 0; d < DISHES; d++) begin
        result_model[d] = UNITY;
      end
    end
    gain_index <= 5'($urandom_range(DISHES - 1));
  end

  task automatic load_block(input int base);
    for (int v = 0; v < VISIBILITIES; v++) begin
      memory[v] = {case_words[base + 6 + 2 * v + 1], case_words[base + 6 + 2 * v]};
    end
    for (int d = 0; d < DISHES; d++) begin
      expected_gains[d] = case_words[base + 6 + 2 * VISIBILITIES + d];
    end
  endtask

  task automatic pulse_start(input int base);
    @(negedge clk);
    exponent = 4'(case_words[base]);
    flags = case_words[base + 1];
    floor = case_words[base + 2];
    reference = 5'(case_words[base + 3]);
    iterations = 5'(case_words[base + 4]);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    exponent = 4'($urandom);
    flags = $urandom;
    floor = $urandom;
    reference = 5'($urandom);
    iterations = 5'($urandom_range(16, 1));
  endtask

  task automatic reset_for(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    solve_active = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    int solves;
    int base;
    int start_cycle;
    int stalls_before;

    void'($value$plusargs("case=%s", case_file));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh(case_file, case_words);
    solves = int'(case_words[0]);
    $display("case %s, %0d solves, stall %0d%%, seed %0d", case_file, solves, stall_percent, seed);

    reset_for(RESET_CYCLES);
    repeat ($urandom_range(3)) @(negedge clk);

    for (int s = 0; s < solves; s++) begin
      base = 1 + s * BLOCK_WORDS;
      load_block(base);

      // a solve cut short by a reset in mid-traffic, then a start in the first cycle after it
      if (case_words[base + 5] != 0) begin
        pulse_start(base);
        repeat ($urandom_range(1000 * case_words[base + 4], 20)) @(negedge clk);
        reset_for(RESET_CYCLES);
      end

      gains_seen = 0;
      start_cycle = cycle;
      stalls_before = stalled_requests;
      pulse_start(base);
      solve_active = 1'b1;
      fork
        begin
          wait (gains_seen == DISHES && !gain_valid);
        end
        begin
          repeat (WATCHDOG_CYCLES) @(negedge clk);
          fail($sformatf("solve %0d timed out after %0d gains", s, gains_seen));
        end
      join_any
      disable fork;
      solve_active = 1'b0;
      if (busy) begin
        fail("busy still high after the last gain");
      end
      $display("solve %0d: iterations %0d, reference %0d, exponent %0d, %0d cycles, %0d stalled requests",
               s, case_words[base + 4], case_words[base + 3], case_words[base], cycle - start_cycle - 1,
               stalled_requests - stalls_before);
      repeat ($urandom_range(2)) @(negedge clk);
    end

    repeat (4) @(negedge clk);
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors", case_file, errors);
    end
    $display("PASS %s", case_file);
    $finish;
  end

endmodule
