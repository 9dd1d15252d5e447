module xcor_tile
  import xcor_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   s_valid,
  input  logic [BANK_WIDTH-1:0]  s_bank,
  input  logic                   s_dump,
  input  logic [CELL_WIDTH-1:0]  s_cell,
  input  logic [GROUP_WIDTH-1:0] s_x,
  input  logic [GROUP_WIDTH-1:0] s_y,
  output logic                   d_valid,
  output logic [DUMP_WIDTH-1:0]  d_data,
  input  logic                   scan_en,
  input  logic                   scan_in,
  output logic                   scan_out
);

  // port registers
  logic                   port_rst_n;
  logic                   port_valid;
  logic [BANK_WIDTH-1:0]  port_bank;
  logic                   port_dump;
  logic [CELL_WIDTH-1:0]  port_cell;
  logic [GROUP_WIDTH-1:0] port_x;
  logic [GROUP_WIDTH-1:0] port_y;

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
      port_bank <= '0;
      port_dump <= 1'b0;
      port_cell <= '0;
    end
    else begin
      port_valid <= s_valid;
      port_bank <= s_bank;
      port_dump <= s_dump;
      port_cell <= s_cell;
    end
  end

  always_ff @(posedge clk) begin
    port_x <= s_x;
    port_y <= s_y;
  end

  // controls beside the operand registers
  logic                  operand_valid;
  logic [BANK_WIDTH-1:0] operand_bank;
  logic                  operand_dump;
  logic [CELL_WIDTH-1:0] operand_cell;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      operand_valid <= 1'b0;
      operand_bank <= '0;
      operand_dump <= 1'b0;
      operand_cell <= '0;
    end
    else begin
      operand_valid <= port_valid;
      operand_bank <= port_bank;
      operand_dump <= port_valid && port_dump;
      operand_cell <= port_cell;
    end
  end

  // row r takes dish 4a+r from s_x, column c takes dish 4b+c from s_y
  logic [SAMPLE_WIDTH-1:0] row_sample [CELL_ROWS];
  logic [SAMPLE_WIDTH-1:0] column_sample [CELL_COLUMNS];

  for (genvar r = 0; r < CELL_ROWS; r++) begin : rows
    assign row_sample[r] = port_x[SAMPLE_WIDTH*r +: SAMPLE_WIDTH];
  end

  for (genvar c = 0; c < CELL_COLUMNS; c++) begin : columns
    assign column_sample[c] = port_y[SAMPLE_WIDTH*c +: SAMPLE_WIDTH];
  end

  // cells, number 4r+c
  logic [ACCUMULATOR_WIDTH-1:0] cell_dump_real [CELLS];
  logic [ACCUMULATOR_WIDTH-1:0] cell_dump_imag [CELLS];

  xcor_cell #(
    .NUMBER(0)
  ) u_cell_0 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[0]),
    .y_sample(column_sample[0]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[0]),
    .dump_imag(cell_dump_imag[0])
  );

  xcor_cell #(
    .NUMBER(1)
  ) u_cell_1 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[0]),
    .y_sample(column_sample[1]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[1]),
    .dump_imag(cell_dump_imag[1])
  );

  xcor_cell #(
    .NUMBER(2)
  ) u_cell_2 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[0]),
    .y_sample(column_sample[2]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[2]),
    .dump_imag(cell_dump_imag[2])
  );

  xcor_cell #(
    .NUMBER(3)
  ) u_cell_3 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[0]),
    .y_sample(column_sample[3]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[3]),
    .dump_imag(cell_dump_imag[3])
  );

  xcor_cell #(
    .NUMBER(4)
  ) u_cell_4 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[1]),
    .y_sample(column_sample[0]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[4]),
    .dump_imag(cell_dump_imag[4])
  );

  xcor_cell #(
    .NUMBER(5)
  ) u_cell_5 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[1]),
    .y_sample(column_sample[1]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[5]),
    .dump_imag(cell_dump_imag[5])
  );

  xcor_cell #(
    .NUMBER(6)
  ) u_cell_6 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[1]),
    .y_sample(column_sample[2]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[6]),
    .dump_imag(cell_dump_imag[6])
  );

  xcor_cell #(
    .NUMBER(7)
  ) u_cell_7 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[1]),
    .y_sample(column_sample[3]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[7]),
    .dump_imag(cell_dump_imag[7])
  );

  xcor_cell #(
    .NUMBER(8)
  ) u_cell_8 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[2]),
    .y_sample(column_sample[0]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[8]),
    .dump_imag(cell_dump_imag[8])
  );

  xcor_cell #(
    .NUMBER(9)
  ) u_cell_9 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[2]),
    .y_sample(column_sample[1]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[9]),
    .dump_imag(cell_dump_imag[9])
  );

  xcor_cell #(
    .NUMBER(10)
  ) u_cell_10 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[2]),
    .y_sample(column_sample[2]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[10]),
    .dump_imag(cell_dump_imag[10])
  );

  xcor_cell #(
    .NUMBER(11)
  ) u_cell_11 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[2]),
    .y_sample(column_sample[3]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[11]),
    .dump_imag(cell_dump_imag[11])
  );

  xcor_cell #(
    .NUMBER(12)
  ) u_cell_12 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[3]),
    .y_sample(column_sample[0]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[12]),
    .dump_imag(cell_dump_imag[12])
  );

  xcor_cell #(
    .NUMBER(13)
  ) u_cell_13 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[3]),
    .y_sample(column_sample[1]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[13]),
    .dump_imag(cell_dump_imag[13])
  );

  xcor_cell #(
    .NUMBER(14)
  ) u_cell_14 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[3]),
    .y_sample(column_sample[2]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[14]),
    .dump_imag(cell_dump_imag[14])
  );

  xcor_cell #(
    .NUMBER(15)
  ) u_cell_15 (
    .clk,
    .rst_n(port_rst_n),
    .scan_en,
    .x_sample(row_sample[3]),
    .y_sample(column_sample[3]),
    .operand_valid,
    .operand_bank,
    .operand_dump,
    .operand_cell,
    .dump_real(cell_dump_real[15]),
    .dump_imag(cell_dump_imag[15])
  );

  // dump valid
  logic product_dump;
  logic row_dump_valid;
  logic merge_valid;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      product_dump <= 1'b0;
      row_dump_valid <= 1'b0;
      merge_valid <= 1'b0;
      d_valid <= 1'b0;
    end
    else begin
      product_dump <= operand_dump;
      row_dump_valid <= product_dump;
      merge_valid <= row_dump_valid;
      d_valid <= merge_valid;
    end
  end

  // dump mux, columns then rows
  // the row registers take the old bank value at the same edge that restarts the bank,
  // and only the restarting cell drives a nonzero value, so both halves of the 16:1 mux are ORs
  logic [ACCUMULATOR_WIDTH-1:0] row_any_real [CELL_ROWS];
  logic [ACCUMULATOR_WIDTH-1:0] row_any_imag [CELL_ROWS];
  logic [ACCUMULATOR_WIDTH-1:0] row_dump_real [CELL_ROWS];
  logic [ACCUMULATOR_WIDTH-1:0] row_dump_imag [CELL_ROWS];
  logic [ACCUMULATOR_WIDTH-1:0] merge_real;
  logic [ACCUMULATOR_WIDTH-1:0] merge_imag;

  always_comb begin
    for (int r = 0; r < CELL_ROWS; r++) begin
      row_any_real[r] = '0;
      row_any_imag[r] = '0;
      for (int c = 0; c < CELL_COLUMNS; c++) begin
        row_any_real[r] = row_any_real[r] | cell_dump_real[CELL_COLUMNS*r+c];
        row_any_imag[r] = row_any_imag[r] | cell_dump_imag[CELL_COLUMNS*r+c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < CELL_ROWS; r++) begin
      row_dump_real[r] <= row_any_real[r];
      row_dump_imag[r] <= row_any_imag[r];
    end
  end

  always_ff @(posedge clk) begin
    merge_real <= row_dump_real[0] | row_dump_real[1] | row_dump_real[2] | row_dump_real[3];
    merge_imag <= row_dump_imag[0] | row_dump_imag[1] | row_dump_imag[2] | row_dump_imag[3];
  end

  // output register
  always_ff @(posedge clk) begin
    d_data <= {merge_imag, merge_real};
  end

  // the chain is stitched in layout
  assign scan_out = 1'b0;

endmodule
