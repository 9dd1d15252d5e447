// The ports of xcor_top with both clocks, reg_rst_n released after REG_RESET_CYCLES reg_clk edges,
// random sets offered in most frames and a register master as in the interface document (Handshake).
// Included inside a bench module that defines REG_RESET_CYCLES and drives rst_n itself.

logic         clk = 1'b0;
logic         reg_clk = 1'b0;
logic         rst_n = 1'b0;
logic         reg_rst_n = 1'b0;
logic         in_valid = 1'b0;
logic [255:0] in_data = '0;
logic         in_ready;
logic         gain_valid;
logic [31:0]  gain_data;
logic         reg_req = 1'b0;
logic         reg_write = 1'b0;
logic [11:0]  reg_addr = '0;
logic [31:0]  reg_wdata = '0;
logic         reg_ack;
logic [31:0]  reg_rdata;
logic         scan_en = 1'b0;
logic [3:0]   scan_in = '0;
logic [3:0]   scan_out;

xcor_top dut (
  .clk(clk),
  .reg_clk(reg_clk),
  .rst_n(rst_n),
  .reg_rst_n(reg_rst_n),
  .in_valid(in_valid),
  .in_data(in_data),
  .in_ready(in_ready),
  .gain_valid(gain_valid),
  .gain_data(gain_data),
  .reg_req(reg_req),
  .reg_write(reg_write),
  .reg_addr(reg_addr),
  .reg_wdata(reg_wdata),
  .reg_ack(reg_ack),
  .reg_rdata(reg_rdata),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .scan_out(scan_out)
);

// clocks, reg_clk started off the clk grid
always begin
  #470 clk = 1'b1;
  #471 clk = 1'b0;
end

initial begin
  #1730;
  forever begin
    #2500 reg_clk = 1'b1;
    #2500 reg_clk = 1'b0;
  end
end

int reg_cycle = 0;

always @(posedge reg_clk) begin
  reg_cycle <= reg_cycle + 1;
  if (reg_cycle + 1 == REG_RESET_CYCLES) begin
    reg_rst_n <= #100 1'b1;
  end
end

// samples offered in most frames
always @(negedge clk) begin
  in_valid <= ($urandom % 8) != 0;
  for (int word = 0; word < 8; word++) begin
    in_data[32*word +: 32] <= $urandom;
  end
end

// register master
task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
  @(negedge reg_clk);
  reg_write = write;
  reg_addr = address;
  reg_wdata = data;
  reg_req = 1'b1;
  do @(negedge reg_clk); while (reg_ack !== 1'b1);
  read_data = reg_rdata;
  reg_req = 1'b0;
  do @(negedge reg_clk); while (reg_ack !== 1'b0);
endtask
