module xcor_spine_stop
  import xcor_pkg::*;
#(
  parameter int COLUMN = 0,
  parameter bit BUS_REGISTER = 1'b0,
  parameter bit CHAIN_REGISTER = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // set bus and control word
  input  logic                   bus_valid,
  input  logic [BANK_WIDTH-1:0]  bus_bank,
  input  logic                   bus_dump,
  input  logic [7:0]             bus_index,
  input  logic [IN_WIDTH-1:0]    bus_set,
  output logic                   east_rst_n,
  output logic                   east_valid,
  output logic [BANK_WIDTH-1:0]  east_bank,
  output logic                   east_dump,
  output logic [7:0]             east_index,
  output logic [IN_WIDTH-1:0]    east_set,

  // tile inputs, shared by both tiles
  output logic                   tile_rst_n,
  output logic                   tile_valid,
  output logic [BANK_WIDTH-1:0]  tile_bank,
  output logic [CELL_WIDTH-1:0]  tile_cell,

  output logic                   north_dump,
  output logic [GROUP_WIDTH-1:0] north_x,
  output logic [GROUP_WIDTH-1:0] north_y,
  output logic                   south_dump,
  output logic [GROUP_WIDTH-1:0] south_x,
  output logic [GROUP_WIDTH-1:0] south_y,

  // tile dumps
  input  logic                   north_d_valid,
  input  logic [DUMP_WIDTH-1:0]  north_d_data,
  input  logic                   south_d_valid,
  input  logic [DUMP_WIDTH-1:0]  south_d_data,

  // dump chains
  input  logic                   north_chain_valid,
  input  logic [DUMP_WIDTH-1:0]  north_chain_data,
  input  logic                   south_chain_valid,
  input  logic [DUMP_WIDTH-1:0]  south_chain_data,
  output logic                   north_east_valid,
  output logic [DUMP_WIDTH-1:0]  north_east_data,
  output logic                   south_east_valid,
  output logic [DUMP_WIDTH-1:0]  south_east_data
);

  localparam int NORTH_TILE = COLUMN;
  localparam int SOUTH_TILE = COLUMN + TILES / 2;

  // group a (second = 0) or group b (second = 1) of pair p, pairs counted row by row with a <= b
  function automatic int pair_group(input int pair, input bit second);
    int count;
    int group;
    count = 0;
    group = 0;
    for (int a = 0; a < GROUPS; a++) begin
      for (int b = a; b < GROUPS; b++) begin
        if (count == pair) begin
          group = second ? b : a;
        end
        count++;
      end
    end
    return group;
  endfunction

  logic [GROUP_WIDTH-1:0] north_x_choice [BANKS];
  logic [GROUP_WIDTH-1:0] north_y_choice [BANKS];
  logic [GROUP_WIDTH-1:0] south_x_choice [BANKS];
  logic [GROUP_WIDTH-1:0] south_y_choice [BANKS];
  logic [GROUP_WIDTH-1:0] north_x_next;
  logic [GROUP_WIDTH-1:0] north_y_next;
  logic [GROUP_WIDTH-1:0] south_x_next;
  logic [GROUP_WIDTH-1:0] south_y_next;

  logic                   north_merged_valid;
  logic [DUMP_WIDTH-1:0]  north_merged_data;
  logic                   south_merged_valid;
  logic [DUMP_WIDTH-1:0]  south_merged_data;

  // group select, fixed per tile and slot
  for (genvar k = 0; k < BANKS; k++) begin : g_slot
    localparam int NORTH_A = pair_group(BANKS * NORTH_TILE + k, 1'b0);
    localparam int NORTH_B = pair_group(BANKS * NORTH_TILE + k, 1'b1);
    localparam int SOUTH_A = pair_group(BANKS * SOUTH_TILE + k, 1'b0);
    localparam int SOUTH_B = pair_group(BANKS * SOUTH_TILE + k, 1'b1);

    assign north_x_choice[k] = bus_set[GROUP_WIDTH*NORTH_A +: GROUP_WIDTH];
    assign north_y_choice[k] = bus_set[GROUP_WIDTH*NORTH_B +: GROUP_WIDTH];
    assign south_x_choice[k] = bus_set[GROUP_WIDTH*SOUTH_A +: GROUP_WIDTH];
    assign south_y_choice[k] = bus_set[GROUP_WIDTH*SOUTH_B +: GROUP_WIDTH];
  end

  always_comb begin
    north_x_next = north_x_choice[0];
    north_y_next = north_y_choice[0];
    south_x_next = south_x_choice[0];
    south_y_next = south_y_choice[0];
    for (int k = 1; k < BANKS; k++) begin
      if (bus_bank == BANK_WIDTH'(k)) begin
        north_x_next = north_x_choice[k];
        north_y_next = north_y_choice[k];
        south_x_next = south_x_choice[k];
        south_y_next = south_y_choice[k];
      end
    end
  end

  // tile input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      north_dump <= 1'b0;
      south_dump <= 1'b0;
    end
    else begin
      tile_valid <= bus_valid;
      north_dump <= bus_valid && bus_dump && (bus_index[7:4] == 4'(NORTH_TILE));
      south_dump <= bus_valid && bus_dump && (bus_index[7:4] == 4'(SOUTH_TILE));
    end
  end

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    tile_bank <= bus_bank;
    tile_cell <= bus_index[3:0];
    north_x <= north_x_next;
    north_y <= north_y_next;
    south_x <= south_x_next;
    south_y <= south_y_next;
  end

  // chain merge
  // stop 0 starts the chains, so its merge is left out: each stop is synthesized on its own and
  // would not see the zero chain inputs that the top gives it
  if (COLUMN == 0) begin : g_chain_start
    assign north_merged_valid = north_d_valid;
    assign north_merged_data = north_d_data;
    assign south_merged_valid = south_d_valid;
    assign south_merged_data = south_d_data;
  end
  else begin : g_chain_merge
    assign north_merged_valid = north_d_valid | north_chain_valid;
    assign north_merged_data = north_d_valid ? north_d_data : north_chain_data;
    assign south_merged_valid = south_d_valid | south_chain_valid;
    assign south_merged_data = south_d_valid ? south_d_data : south_chain_data;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      north_merge_free: assert (!(north_d_valid && north_chain_valid));
      south_merge_free: assert (!(south_d_valid && south_chain_valid));
      bank_in_range: assert (!tile_valid || int'(tile_bank) < BANKS);
    end
  end

  // bus pipeline register
  if (BUS_REGISTER) begin : g_bus_register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        east_valid <= 1'b0;
      end
      else begin
        east_valid <= bus_valid;
      end
    end

    always_ff @(posedge clk) begin
      east_rst_n <= rst_n;
      east_bank <= bus_bank;
      east_dump <= bus_dump;
      east_index <= bus_index;
      east_set <= bus_set;
    end
  end
  else begin : g_bus_through
    assign east_rst_n = rst_n;
    assign east_valid = bus_valid;
    assign east_bank = bus_bank;
    assign east_dump = bus_dump;
    assign east_index = bus_index;
    assign east_set = bus_set;
  end

  // chain pipeline register
  if (CHAIN_REGISTER) begin : g_chain_register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        north_east_valid <= 1'b0;
        south_east_valid <= 1'b0;
      end
      else begin
        north_east_valid <= north_merged_valid;
        south_east_valid <= south_merged_valid;
      end
    end

    always_ff @(posedge clk) begin
      north_east_data <= north_merged_data;
      south_east_data <= south_merged_data;
    end
  end
  else begin : g_chain_through
    assign north_east_valid = north_merged_valid;
    assign north_east_data = north_merged_data;
    assign south_east_valid = south_merged_valid;
    assign south_east_data = south_merged_data;
  end

endmodule
