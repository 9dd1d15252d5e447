`timescale 1ps/1ps

// rst_n alone in the middle of a gain sequence, at the ports of xcor_top, against the
// interface document (Resets, rst_n alone): gain_valid and in_ready are low from the
// fourth clk edge after rst_n falls (the fifth with the synchronizer's alignment), the gain
// sequence in flight is cut off, in_ready first rises at the sixth or seventh edge after
// rst_n rises, and every GAIN(d) reads (32767, 0) afterwards. The reset comes in a gain
// sequence because a flop that misses its reset shows there: at power-up Icarus takes the
// else branch of `if (!rst_n)` while the synchronized reset is still unknown, so such a flop
// is loaded with a known value before the reset arrives.
module xcor_top_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int DISHES = 32;
  // rst_n falls after this many words of the first gain sequence
  localparam int CUT_WORD = 12;
  // gain_valid and in_ready are low from this edge after rst_n falls
  localparam int FALL_EDGES = 5;
  // in_ready first rises at one of these edges after rst_n rises
  localparam int READY_FIRST = 6;
  localparam int READY_LAST = 7;
  // no gain can leave before the first integration of a new epoch ends: 256 sets at one
  // in_ready cycle of every three, after in_ready first rises
  localparam int QUIET_EDGES = READY_LAST + 256 * 3;

  localparam logic [11:0] ITERATIONS = 12'h006;
  localparam logic [11:0] GAIN_0 = 12'hc00;
  localparam logic [31:0] UNITY = 32'h00007fff;

  `include "xcor_top_harness.svh"

  int limit = 8000;
  int cycle = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("reset top: clk cycle %0d: %s", cycle, message);
    end
  endtask

  // clk edges from time 0
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // test sequence, counted in clk edges: each negedge follows the edge it counts
  int words = 0;            // words of the gain sequence that rst_n cuts
  int cut_words = 0;        // words seen after rst_n fell
  int edges_after_fall = -1;
  int edges_after_rise = -1;
  int ready_rise = -1;      // edge after rst_n rose at which in_ready first rose
  logic cut = 1'b0;         // rst_n has fallen in the gain sequence
  logic recovered = 1'b0;   // rst_n has risen after the cut
  logic reads_done = 1'b0;
  int unity_reads = 0;
  logic [31:0] left [CUT_WORD];
  logic [31:0] unused;

  initial begin
    logic [31:0] word;
    void'($value$plusargs("limit=%d", limit));
    // power-up: rst_n low for at least its minimum length, and until reg_rst_n has been low
    // for its own (interface document, Resets)
    repeat (RESET_CYCLES) @(posedge clk);
    wait (reg_rst_n === 1'b1);
    @(negedge clk);
    rst_n = 1'b1;

    // one iteration a solve, so the first gains leave early
    transfer(1'b1, ITERATIONS, 32'd1, unused);

    // after the cut, once the compute domain is out of reset, every dish reads unity
    wait (recovered && ready_rise >= 0);
    for (int d = 0; d < DISHES; d++) begin
      transfer(1'b0, GAIN_0 + 12'(d), 32'd0, word);
      if (word !== UNITY) begin
        fail($sformatf("GAIN(%0d) reads %08h after rst_n, expected %08h", d, word, UNITY));
      end
      else begin
        unity_reads++;
      end
    end
    reads_done = 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1 && !cut) begin
      // the first gain sequence until the cut
      if (gain_valid === 1'b1) begin
        left[words] = gain_data;
        words++;
        if (words == CUT_WORD) begin
          rst_n = 1'b0;
          cut = 1'b1;
          edges_after_fall = 0;
        end
      end
      else if (words != 0) begin
        fail($sformatf("gain_valid fell after %0d words, before the cut", words));
      end
    end
    else if (cut && !recovered) begin
      // edges_after_fall counts the edge this negedge follows
      edges_after_fall++;
      if (edges_after_fall < FALL_EDGES && gain_valid === 1'b1) begin
        cut_words++;
      end
      if (edges_after_fall >= FALL_EDGES) begin
        if (gain_valid !== 1'b0) fail($sformatf("gain_valid=%b at edge %0d after rst_n fell", gain_valid, edges_after_fall));
        if (in_ready !== 1'b0) fail($sformatf("in_ready=%b at edge %0d after rst_n fell", in_ready, edges_after_fall));
      end
      if (edges_after_fall == RESET_CYCLES) begin
        rst_n = 1'b1;
        recovered = 1'b1;
        edges_after_rise = 0;
      end
    end
    else if (recovered) begin
      edges_after_rise++;
      if (edges_after_rise <= QUIET_EDGES && gain_valid !== 1'b0) begin
        fail($sformatf("gain_valid=%b at edge %0d after rst_n rose", gain_valid, edges_after_rise));
      end
      if (ready_rise < 0) begin
        if (in_ready === 1'b1) begin
          ready_rise = edges_after_rise;
          if (ready_rise < READY_FIRST || ready_rise > READY_LAST) begin
            fail($sformatf("in_ready first rose at edge %0d after rst_n rose, expected %0d or %0d",
                           ready_rise, READY_FIRST, READY_LAST));
          end
        end
        else if (in_ready !== 1'b0) begin
          fail($sformatf("in_ready=%b at edge %0d after rst_n rose", in_ready, edges_after_rise));
        end
      end
    end

    if (cycle >= limit || (reads_done && edges_after_rise >= QUIET_EDGES)) begin
      report();
    end
  end

  task automatic report();
    int changed = 0;
    for (int d = 0; d < CUT_WORD; d++) begin
      if (left[d] !== UNITY) changed++;
    end
    // the store's return to unity shows only if words that left before the cut were not unity
    if (cut && changed == 0) begin
      fail($sformatf("all %0d words before the cut were (32767, 0), so the store's reset cannot show", CUT_WORD));
    end
    if (!cut) fail($sformatf("no gain sequence reached word %0d in %0d clk cycles", CUT_WORD, cycle));
    else if (!recovered || ready_rise < 0) fail("the compute domain did not come out of the reset");
    else if (!reads_done) fail($sformatf("%0d of %0d GAIN reads done in %0d clk cycles", unity_reads, DISHES, cycle));

    if (errors == 0) begin
      $display("RESET PASS xcor_top: rst_n at gain word %0d cut the sequence after %0d more words; gain_valid and in_ready low from edge %0d after the fall to edge %0d after the rise, in_ready first high at edge %0d, %0d of %0d GAIN reads (32767, 0)",
               CUT_WORD, cut_words, FALL_EDGES, QUIET_EDGES, ready_rise, unity_reads, DISHES);
    end
    else begin
      $display("RESET FAIL xcor_top: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
