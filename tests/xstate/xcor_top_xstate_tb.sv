`timescale 1ps/1ps

module xcor_top_xstate_tb;

  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;

  localparam logic [11:0] STATUS = 12'h000;
  localparam logic [11:0] ITERATIONS = 12'h006;
  localparam logic [11:0] VIS_REAL_5 = 12'h40a;
  localparam logic [11:0] VIS_IMAG_5 = 12'h40b;
  localparam logic [11:0] GAIN_3 = 12'hc03;

  `include "xcor_top_harness.svh"

  int cycles = 3200;
  int cycle = 0;

  // rst_n at its minimum length, counted in rising edges from the unknown start
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle + 1 == RESET_CYCLES) begin
      rst_n <= #100 1'b1;
    end
  end

  logic [31:0] status = '0;
  logic [31:0] unused = '0;
  int transfers = 0;
  int vis_reads = 0;

  // the first request rises in the first reg_clk cycle after reg_rst_n ends
  initial begin
    wait (reg_rst_n === 1'b1);
    transfer(1'b1, ITERATIONS, 32'd1, unused);
    transfers++;
    forever begin
      transfer(1'b0, STATUS, 32'd0, status);
      transfers++;
      if (status[1] === 1'b1 && vis_reads == 0) begin
        transfer(1'b0, VIS_REAL_5, 32'd0, unused);
        transfer(1'b0, VIS_IMAG_5, 32'd0, unused);
        transfer(1'b0, GAIN_3, 32'd0, unused);
        transfers += 3;
        vis_reads = 2;
      end
    end
  end

  // checks
  int checked = 0;
  int reg_checked = 0;
  int errors = 0;
  int gain_words = 0;
  int acks = 0;
  logic released = 1'b0;
  logic reg_released = 1'b0;
  logic reg_ack_seen = 1'b0;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      released = 1'b1;
    end
    if (released) begin
      checked++;
      if (^{in_ready, gain_valid, scan_out[3:2], scan_out[0]} === 1'bx) begin
        errors++;
        if (errors <= 10) begin
          $display("xstate top: clk cycle %0d in_ready=%b gain_valid=%b scan_out=%b",
                   cycle, in_ready, gain_valid, scan_out);
        end
      end
      if (gain_valid === 1'b1) begin
        gain_words++;
        if (^gain_data === 1'bx) begin
          errors++;
          if (errors <= 10) begin
            $display("xstate top: clk cycle %0d gain_data=%h", cycle, gain_data);
          end
        end
      end
    end

    if (cycle >= cycles + RESET_CYCLES) begin
      if (errors == 0 && checked > 0 && reg_checked > 0 && gain_words >= 32 && vis_reads > 0) begin
        $display("XSTATE PASS xcor_top: control outputs known in %0d clk and %0d reg_clk cycles after reset (%0d gain words, %0d register transfers)",
                 checked, reg_checked, gain_words, transfers);
      end
      else if (errors == 0) begin
        $display("XSTATE FAIL xcor_top: %0d gain words and %0d visibility reads in %0d clk cycles, too few to check their data",
                 gain_words, vis_reads, checked);
      end
      else begin
        $display("XSTATE FAIL xcor_top: %0d unknown outputs in %0d clk and %0d reg_clk cycles after reset",
                 errors, checked, reg_checked);
      end
      $finish;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n === 1'b1) begin
      reg_released = 1'b1;
    end
    if (reg_released) begin
      reg_checked++;
      if (^{reg_ack, scan_out[1]} === 1'bx) begin
        errors++;
        if (errors <= 10) begin
          $display("xstate top: reg_clk cycle %0d reg_ack=%b scan_out=%b", reg_cycle, reg_ack, scan_out);
        end
      end
      if (reg_ack === 1'b1) begin
        if (^reg_rdata === 1'bx) begin
          errors++;
          if (errors <= 10) begin
            $display("xstate top: reg_clk cycle %0d address %h reg_rdata=%h", reg_cycle, reg_addr, reg_rdata);
          end
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
  end

endmodule
