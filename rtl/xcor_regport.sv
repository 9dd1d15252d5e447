module xcor_regport
  import xcor_pkg::*;
(
  // reg_clk side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic [11:0] short_length,
  output logic [15:0] long_length,
  output logic [31:0] flags,
  output logic [31:0] floor,
  output logic [4:0]  reference,
  output logic [4:0]  iterations,

  input  logic        overrun,
  input  logic        solver_busy,
  input  logic        integrating_half,
  input  logic [3:0]  exponent,

  output logic        vis_read,
  output logic [9:0]  vis_index,
  input  logic        vis_valid,
  input  logic [63:0] vis_data,

  output logic [4:0]  gain_index,
  input  logic [31:0] gain_word
);

  localparam logic [11:0] STATUS = 12'h000;
  localparam logic [11:0] SHORT_LENGTH = 12'h001;
  localparam logic [11:0] LONG_LENGTH = 12'h002;
  localparam logic [11:0] FLAGS = 12'h003;
  localparam logic [11:0] FLOOR = 12'h004;
  localparam logic [11:0] REFERENCE = 12'h005;
  localparam logic [11:0] ITERATIONS = 12'h006;
  localparam logic [11:0] VIS_BASE = 12'h400;
  localparam logic [11:0] VIS_END = 12'(12'h400 + 2 * VISIBILITIES);
  localparam logic [11:0] GAIN_BASE = 12'hc00;
  localparam logic [11:0] GAIN_END = 12'(12'hc00 + DISHES);

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_REQUEST,
    FRONT_ACK
  } front_state_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_GAIN,
    ACCESS_VIS,
    ACCESS_ACK
  } access_state_t;

  // reg_clk front end
  front_state_t front_state;
  logic         req_port;
  logic         port_write;
  logic [11:0]  port_addr;
  logic [31:0]  port_wdata;
  logic         port_clock;
  logic         rdata_clock;
  logic         request_level;
  logic         ack_sync;
  logic         front_take;
  logic         front_done;
  logic         front_release;

  // crossing
  logic         request_sync;
  logic         ack_level;

  // clk side
  access_state_t access_state;
  logic          access_start;
  logic          access_clock;
  logic          access_write;
  logic [11:0]   access_addr;
  logic [31:0]   access_wdata;

  logic          hit_status;
  logic          hit_short;
  logic          hit_long;
  logic          hit_flags;
  logic          hit_floor;
  logic          hit_reference;
  logic          hit_iterations;
  logic          hit_vis;
  logic          hit_gain;
  logic          vis_imaginary;
  logic          capture_hit;
  logic          vis_done;

  logic          decode_write;
  logic          decode_read;
  logic [31:0]   register_data;
  logic [31:0]   rdata_next;
  logic          rdata_load;
  logic          rdata_compute_clock;
  logic [31:0]   rdata_compute;

  logic          capture_load;
  logic          capture_clock;
  logic          capture_valid;
  logic [9:0]    capture_index;
  logic [31:0]   capture_imaginary;

  logic          short_clock;
  logic          long_clock;
  logic          flags_clock;
  logic          floor_clock;
  logic          reference_clock;
  logic          iterations_clock;
  logic          count_clock;
  logic [11:0]   short_next;
  logic [15:0]   long_next;
  logic [4:0]    iterations_next;

  logic          overrun_sticky;
  logic          busy_previous;
  logic          solve_done;
  logic          status_busy;
  logic [15:0]   completed_solves;

  // port registers; address and data hold while a request is open
  always_ff @(posedge reg_clk) begin
    req_port <= reg_req;
  end

  xcor_clock_gate u_port_gate (
    .clk(reg_clk),
    .enable(front_state == FRONT_IDLE),
    .scan_en(scan_en),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_write <= reg_write;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata;
  end

  // four-phase handshake at the port, request and acknowledge levels across
  assign front_take = (front_state == FRONT_IDLE) && req_port && !ack_sync;
  assign front_done = (front_state == FRONT_REQUEST) && ack_sync;
  assign front_release = (front_state == FRONT_ACK) && !req_port;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      front_state <= FRONT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end
    else begin
      case (front_state)
        FRONT_IDLE: begin
          if (front_take) begin
            front_state <= FRONT_REQUEST;
            request_level <= 1'b1;
          end
        end
        FRONT_REQUEST: begin
          if (front_done) begin
            front_state <= FRONT_ACK;
            request_level <= 1'b0;
            reg_ack <= 1'b1;
          end
        end
        FRONT_ACK: begin
          if (front_release) begin
            front_state <= FRONT_IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          front_state <= FRONT_IDLE;
          request_level <= 1'b0;
          reg_ack <= 1'b0;
        end
      endcase
    end
  end

  // read data is zero outside an acknowledged read
  xcor_clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(!reg_rst_n || front_done || front_release),
    .scan_en(scan_en),
    .gated_clk(rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (!reg_rst_n || front_release || port_write) begin
      reg_rdata <= '0;
    end
    else begin
      reg_rdata <= rdata_compute;
    end
  end

  xcor_sync u_request_sync (
    .clk(clk),
    .data_in(request_level),
    .data_out(request_sync)
  );

  xcor_sync u_ack_sync (
    .clk(reg_clk),
    .data_in(ack_level),
    .data_out(ack_sync)
  );

  // access capture
  assign access_start = (access_state == ACCESS_IDLE) && request_sync;

  xcor_clock_gate u_access_gate (
    .clk(clk),
    .enable(access_start),
    .scan_en(scan_en),
    .gated_clk(access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write <= port_write;
    access_addr <= port_addr;
    access_wdata <= port_wdata;
  end

  // address decode
  assign hit_status = (access_addr == STATUS);
  assign hit_short = (access_addr == SHORT_LENGTH);
  assign hit_long = (access_addr == LONG_LENGTH);
  assign hit_flags = (access_addr == FLAGS);
  assign hit_floor = (access_addr == FLOOR);
  assign hit_reference = (access_addr == REFERENCE);
  assign hit_iterations = (access_addr == ITERATIONS);
  assign hit_vis = (access_addr >= VIS_BASE) && (access_addr < VIS_END);
  assign hit_gain = (access_addr >= GAIN_BASE) && (access_addr < GAIN_END);

  assign vis_index = 10'(access_addr[11:1] - VIS_BASE[11:1]);
  assign vis_imaginary = access_addr[0];
  assign capture_hit = hit_vis && vis_imaginary && capture_valid && (capture_index == vis_index);
  assign gain_index = access_addr[4:0];

  assign decode_write = (access_state == ACCESS_DECODE) && access_write;
  assign decode_read = (access_state == ACCESS_DECODE) && !access_write;
  assign vis_done = (access_state == ACCESS_VIS) && vis_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      ack_level <= 1'b0;
      vis_read <= 1'b0;
    end
    else begin
      vis_read <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (!access_write && hit_gain) begin
            access_state <= ACCESS_GAIN;
          end
          else if (!access_write && hit_vis && !capture_hit) begin
            access_state <= ACCESS_VIS;
            vis_read <= 1'b1;
          end
          else begin
            access_state <= ACCESS_ACK;
            ack_level <= 1'b1;
          end
        end
        ACCESS_GAIN: begin
          access_state <= ACCESS_ACK;
          ack_level <= 1'b1;
        end
        ACCESS_VIS: begin
          if (vis_valid) begin
            access_state <= ACCESS_ACK;
            ack_level <= 1'b1;
          end
        end
        ACCESS_ACK: begin
          if (!request_sync) begin
            access_state <= ACCESS_IDLE;
            ack_level <= 1'b0;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
          ack_level <= 1'b0;
        end
      endcase
    end
  end

  // read data
  always_comb begin
    register_data = '0;
    case (1'b1)
      hit_status: register_data = {completed_solves, 4'd0, exponent, 5'd0, integrating_half, status_busy, overrun_sticky};
      hit_short: register_data = {20'd0, short_length};
      hit_long: register_data = {16'd0, long_length};
      hit_flags: register_data = flags;
      hit_floor: register_data = floor;
      hit_reference: register_data = {27'd0, reference};
      hit_iterations: register_data = {27'd0, iterations};
      capture_hit: register_data = capture_imaginary;
      default: register_data = '0;
    endcase
  end

  always_comb begin
    rdata_next = register_data;
    if (access_state == ACCESS_GAIN) begin
      rdata_next = gain_word;
    end
    else if (access_state == ACCESS_VIS) begin
      rdata_next = vis_imaginary ? vis_data[63:32] : vis_data[31:0];
    end
  end

  assign rdata_load = (decode_read && !hit_gain && !(hit_vis && !capture_hit))
                    || (access_state == ACCESS_GAIN)
                    || vis_done;

  xcor_clock_gate u_rdata_compute_gate (
    .clk(clk),
    .enable(rdata_load),
    .scan_en(scan_en),
    .gated_clk(rdata_compute_clock)
  );

  always_ff @(posedge rdata_compute_clock) begin
    rdata_compute <= rdata_next;
  end

  // a real word read keeps its imaginary part for the next read
  assign capture_load = vis_done && !vis_imaginary;

  xcor_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .scan_en(scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_index <= vis_index;
    capture_imaginary <= vis_data[63:32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end
    else if (capture_load) begin
      capture_valid <= 1'b1;
    end
    else if ((decode_read && capture_hit) || (vis_done && vis_imaginary)) begin
      capture_valid <= 1'b0;
    end
  end

  // write clamps
  always_comb begin
    if (access_wdata < 32'd256) begin
      short_next = 12'd256;
    end
    else if (access_wdata > 32'd2048) begin
      short_next = 12'd2048;
    end
    else begin
      short_next = access_wdata[11:0];
    end

    long_next = (access_wdata[15:0] == 16'd0) ? 16'd1 : access_wdata[15:0];

    if (access_wdata == 32'd0) begin
      iterations_next = 5'd1;
    end
    else if (access_wdata > 32'd16) begin
      iterations_next = 5'd16;
    end
    else begin
      iterations_next = access_wdata[4:0];
    end
  end

  // register file
  xcor_clock_gate u_short_gate (
    .clk(clk),
    .enable(!rst_n || (decode_write && hit_short)),
    .scan_en(scan_en),
    .gated_clk(short_clock)
  );

  always_ff @(posedge short_clock) begin
    short_length <= !rst_n ? 12'd256 : short_next;
  end

  xcor_clock_gate u_long_gate (
    .clk(clk),
    .enable(!rst_n || (decode_write && hit_long)),
    .scan_en(scan_en),
    .gated_clk(long_clock)
  );

  always_ff @(posedge long_clock) begin
    long_length <= !rst_n ? 16'd1 : long_next;
  end

  xcor_clock_gate u_flags_gate (
    .clk(clk),
    .enable(!rst_n || (decode_write && hit_flags)),
    .scan_en(scan_en),
    .gated_clk(flags_clock)
  );

  always_ff @(posedge flags_clock) begin
    flags <= !rst_n ? '0 : access_wdata;
  end

  xcor_clock_gate u_floor_gate (
    .clk(clk),
    .enable(!rst_n || (decode_write && hit_floor)),
    .scan_en(scan_en),
    .gated_clk(floor_clock)
  );

  always_ff @(posedge floor_clock) begin
    floor <= !rst_n ? '0 : access_wdata;
  end

  xcor_clock_gate u_reference_gate (
    .clk(clk),
    .enable(!rst_n || (decode_write && hit_reference)),
    .scan_en(scan_en),
    .gated_clk(reference_clock)
  );

  always_ff @(posedge reference_clock) begin
    reference <= !rst_n ? '0 : access_wdata[4:0];
  end

  xcor_clock_gate u_iterations_gate (
    .clk(clk),
    .enable(!rst_n || (decode_write && hit_iterations)),
    .scan_en(scan_en),
    .gated_clk(iterations_clock)
  );

  always_ff @(posedge iterations_clock) begin
    iterations <= !rst_n ? 5'd16 : iterations_next;
  end

  // status: a new overrun wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_sticky <= 1'b0;
    end
    else if (overrun) begin
      overrun_sticky <= 1'b1;
    end
    else if (decode_write && hit_status && access_wdata[0]) begin
      overrun_sticky <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_previous <= 1'b0;
    end
    else begin
      busy_previous <= solver_busy;
    end
  end

  assign solve_done = busy_previous && !solver_busy;

  // STATUS busy falls at the edge that counts the solve, so a read never shows busy low with the
  // solve not yet counted; it stays high for the one cycle after the solver's busy falls
  assign status_busy = solver_busy || busy_previous;

  xcor_clock_gate u_count_gate (
    .clk(clk),
    .enable(!rst_n || solve_done),
    .scan_en(scan_en),
    .gated_clk(count_clock)
  );

  always_ff @(posedge count_clock) begin
    completed_solves <= !rst_n ? '0 : completed_solves + 16'd1;
  end

endmodule
