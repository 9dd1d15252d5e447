module xcor_top
  import xcor_pkg::*;
(
  input  logic                clk,
  input  logic                reg_clk,
  input  logic                rst_n,
  input  logic                reg_rst_n,

  input  logic                in_valid,
  input  logic [IN_WIDTH-1:0] in_data,
  output logic                in_ready,

  output logic                gain_valid,
  output logic [31:0]         gain_data,

  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [11:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  input  logic                scan_en,
  // the top's own chain inputs are connected in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]          scan_out
);

  localparam int COLUMNS = TILES / 2;

  // resets
  logic reset_sync_n;
  logic reset_n;
  logic reg_reset_n;

  xcor_sync u_reset_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_n <= reset_sync_n;
  end

  xcor_sync u_reg_reset_sync (
    .clk(reg_clk),
    .data_in(reg_rst_n),
    .data_out(reg_reset_n)
  );

  // spine, indexed by the column that a bus stage enters
  logic                  bus_rst_n [COLUMNS+1];
  logic                  bus_valid [COLUMNS+1];
  logic [BANK_WIDTH-1:0] bus_bank  [COLUMNS+1];
  logic                  bus_dump  [COLUMNS+1];
  logic [7:0]            bus_index [COLUMNS+1];
  logic [IN_WIDTH-1:0]   bus_set   [COLUMNS+1];

  logic                  north_chain_valid [COLUMNS+1];
  logic [DUMP_WIDTH-1:0] north_chain_data  [COLUMNS+1];
  logic                  south_chain_valid [COLUMNS+1];
  logic [DUMP_WIDTH-1:0] south_chain_data  [COLUMNS+1];

  // tiles
  logic                   stop_rst_n [COLUMNS];
  logic                   stop_valid [COLUMNS];
  logic [BANK_WIDTH-1:0]  stop_bank  [COLUMNS];
  logic [CELL_WIDTH-1:0]  stop_cell  [COLUMNS];
  logic                   tile_dump    [TILES];
  logic [GROUP_WIDTH-1:0] tile_x       [TILES];
  logic [GROUP_WIDTH-1:0] tile_y       [TILES];
  logic                   tile_d_valid [TILES];
  logic [DUMP_WIDTH-1:0]  tile_d_data  [TILES];
  logic                   tile_scan    [TILES+2];

  // east end
  logic                  dump_valid;
  logic [DUMP_WIDTH-1:0] dump_data;
  logic                  dump_expected;
  logic                  dump_discard;
  logic                  dump_first;
  logic                  dump_final;

  logic [11:0]           short_length;
  logic [15:0]           long_length;
  logic [31:0]           flags;
  logic [31:0]           floor;
  logic [4:0]            reference;
  logic [4:0]            iterations;

  logic                  solver_busy;
  logic                  solver_start;
  logic [3:0]            solver_exponent;
  logic                  integrating_half;
  logic                  overrun;

  logic                  vis_req;
  logic [9:0]            vis_index;
  logic                  vis_stall;
  logic                  vis_valid;
  logic [63:0]           vis_data;
  logic                  register_read;
  logic [9:0]            register_index;
  logic                  register_valid;
  logic [4:0]            gain_index;
  logic [31:0]           gain_word;

  // ingest head
  xcor_ingest u_ingest (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .short_length(short_length),
    .long_length(long_length),
    .bus_valid(bus_valid[0]),
    .bus_bank(bus_bank[0]),
    .bus_dump(bus_dump[0]),
    .bus_index(bus_index[0]),
    .bus_set(bus_set[0]),
    .dump_expected(dump_expected),
    .dump_discard(dump_discard),
    .dump_first(dump_first),
    .dump_final(dump_final)
  );

  assign bus_rst_n[0] = reset_n;
  assign north_chain_valid[0] = 1'b0;
  assign north_chain_data[0] = '0;
  assign south_chain_valid[0] = 1'b0;
  assign south_chain_data[0] = '0;

  // stops, with bus and chain registers after every second column
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam bit BOUNDARY = (c % 2 == 1);
    localparam bit LAST = (c == COLUMNS - 1);

    xcor_spine_stop #(
      .COLUMN(c),
      .BUS_REGISTER(BOUNDARY && !LAST),
      .CHAIN_REGISTER(BOUNDARY)
    ) u_stop (
      .clk(clk),
      .rst_n(bus_rst_n[c]),
      .bus_valid(bus_valid[c]),
      .bus_bank(bus_bank[c]),
      .bus_dump(bus_dump[c]),
      .bus_index(bus_index[c]),
      .bus_set(bus_set[c]),
      .east_rst_n(bus_rst_n[c+1]),
      .east_valid(bus_valid[c+1]),
      .east_bank(bus_bank[c+1]),
      .east_dump(bus_dump[c+1]),
      .east_index(bus_index[c+1]),
      .east_set(bus_set[c+1]),
      .tile_rst_n(stop_rst_n[c]),
      .tile_valid(stop_valid[c]),
      .tile_bank(stop_bank[c]),
      .tile_cell(stop_cell[c]),
      .north_dump(tile_dump[c]),
      .north_x(tile_x[c]),
      .north_y(tile_y[c]),
      .south_dump(tile_dump[c+COLUMNS]),
      .south_x(tile_x[c+COLUMNS]),
      .south_y(tile_y[c+COLUMNS]),
      .north_d_valid(tile_d_valid[c]),
      .north_d_data(tile_d_data[c]),
      .south_d_valid(tile_d_valid[c+COLUMNS]),
      .south_d_data(tile_d_data[c+COLUMNS]),
      .north_chain_valid(north_chain_valid[c]),
      .north_chain_data(north_chain_data[c]),
      .south_chain_valid(south_chain_valid[c]),
      .south_chain_data(south_chain_data[c]),
      .north_east_valid(north_chain_valid[c+1]),
      .north_east_data(north_chain_data[c+1]),
      .south_east_valid(south_chain_valid[c+1]),
      .south_east_data(south_chain_data[c+1])
    );
  end

  // tiles 0 to 5 north and 6 to 11 south; each row is one scan chain, west to east
  assign tile_scan[0] = scan_in[2];
  assign tile_scan[COLUMNS+1] = scan_in[3];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int COLUMN = t % COLUMNS;
    localparam int SCAN = t + t / COLUMNS;

    xcor_tile u_tile (
      .clk(clk),
      .rst_n(stop_rst_n[COLUMN]),
      .s_valid(stop_valid[COLUMN]),
      .s_bank(stop_bank[COLUMN]),
      .s_dump(tile_dump[t]),
      .s_cell(stop_cell[COLUMN]),
      .s_x(tile_x[t]),
      .s_y(tile_y[t]),
      .d_valid(tile_d_valid[t]),
      .d_data(tile_d_data[t]),
      .scan_en(scan_en),
      .scan_in(tile_scan[SCAN]),
      .scan_out(tile_scan[SCAN+1])
    );
  end

  assign scan_out[2] = tile_scan[COLUMNS];
  assign scan_out[3] = tile_scan[TILES+1];

  // the top's own chains are inserted in layout
  assign scan_out[1:0] = 2'b00;

  // join of the two chains
  assign dump_valid = north_chain_valid[COLUMNS] | south_chain_valid[COLUMNS];
  assign dump_data = north_chain_valid[COLUMNS] ? north_chain_data[COLUMNS] : south_chain_data[COLUMNS];

  always @(posedge clk) begin
    if (reset_n) begin
      one_dump_at_join: assert (!(north_chain_valid[COLUMNS] && south_chain_valid[COLUMNS]));
    end
  end

  xcor_vis_acc u_vis_acc (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .dump_expected(dump_expected),
    .dump_discard(dump_discard),
    .dump_first(dump_first),
    .dump_final(dump_final),
    .solver_busy(solver_busy),
    .solver_start(solver_start),
    .solver_exponent(solver_exponent),
    .integrating_half(integrating_half),
    .overrun(overrun),
    .vis_req(vis_req),
    .vis_index(vis_index),
    .vis_stall(vis_stall),
    .vis_valid(vis_valid),
    .vis_data(vis_data),
    .register_read(register_read),
    .register_index(register_index),
    .register_valid(register_valid)
  );

  xcor_solver u_solver (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(solver_start),
    .exponent(solver_exponent),
    .flags(flags),
    .floor(floor),
    .reference(reference),
    .iterations(iterations),
    .busy(solver_busy),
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

  xcor_regport u_regport (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .short_length(short_length),
    .long_length(long_length),
    .flags(flags),
    .floor(floor),
    .reference(reference),
    .iterations(iterations),
    .overrun(overrun),
    .solver_busy(solver_busy),
    .integrating_half(integrating_half),
    .exponent(solver_exponent),
    .vis_read(register_read),
    .vis_index(register_index),
    .vis_valid(register_valid),
    .vis_data(vis_data),
    .gain_index(gain_index),
    .gain_word(gain_word)
  );

endmodule
