module xcor_solver
  import xcor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [3:0]  exponent,
  input  logic [31:0] flags,
  input  logic [31:0] floor,
  input  logic [4:0]  reference,
  input  logic [4:0]  iterations,
  output logic        busy,
  output logic        vis_req,
  output logic [9:0]  vis_index,
  input  logic        vis_stall,
  input  logic        vis_valid,
  input  logic [63:0] vis_data,
  output logic        gain_valid,
  output logic [31:0] gain_data,
  input  logic [4:0]  gain_index,
  output logic [31:0] gain_word
);

  localparam logic [31:0] UNITY = 32'h0000_7FFF;
  localparam logic [4:0]  LAST_DISH = 5'(DISHES - 1);

  // visibility number of group pair (a, b), a <= b, at cell 0
  function automatic logic [9:0] pair_base(input logic [2:0] low, input logic [2:0] high);
    int pair;
    pair_base = 10'd0;
    pair = 0;
    for (int a = 0; a < GROUPS; a++) begin
      for (int b = a; b < GROUPS; b++) begin
        if (low == 3'(a) && high == 3'(b)) begin
          pair_base = 10'(BANKS * CELLS * (pair / BANKS) + pair % BANKS);
        end
        pair++;
      end
    end
  endfunction

  function automatic logic [9:0] cell_offset(input logic [3:0] cell_number);
    cell_offset = 10'd0;
    for (int position = 0; position < CELLS; position++) begin
      if (cell_number == 4'(position)) begin
        cell_offset = 10'(BANKS * position);
      end
    end
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    WEIGHTS,
    PRODUCTS,
    DRAIN,
    ALIGN,
    OUTPUT
  } phase_t;

  phase_t phase;

  // solve settings, sampled at start
  logic [3:0]  solve_exponent;
  logic [31:0] solve_flags;
  logic [31:0] solve_floor;
  logic [4:0]  solve_reference;
  logic [4:0]  iterations_left;

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      solve_exponent <= exponent;
      solve_flags <= flags;
      solve_floor <= floor;
      solve_reference <= reference;
    end
  end

  // read cursor, dish i on rows and dish j on columns. every dish takes 32 slots, j = 0 to 31,
  // and slot j = i reads no visibility, so that the gain ring turns exactly once per dish.
  logic [4:0] cursor_row;
  logic [4:0] cursor_column;
  logic       cursor_self;
  logic       cursor_first;
  logic       cursor_last;
  logic       cursor_end;
  logic       advance;
  logic       iteration_done;
  logic [4:0] result_phase;

  assign advance = !(vis_req && vis_stall);
  assign cursor_self = (phase == PRODUCTS) && (cursor_column == cursor_row);
  assign cursor_first = cursor_column == ((cursor_row == 5'd0) ? 5'd1 : 5'd0);
  assign cursor_last = cursor_column == ((cursor_row == LAST_DISH) ? LAST_DISH - 5'd1 : LAST_DISH);
  assign cursor_end = cursor_column == LAST_DISH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end
    else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= WEIGHTS;
          end
        end
        WEIGHTS: begin
          if (advance && cursor_end) begin
            phase <= PRODUCTS;
          end
        end
        PRODUCTS: begin
          if (advance && cursor_end && cursor_row == LAST_DISH) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (iteration_done && iterations_left == 5'd1) begin
            phase <= ALIGN;
          end
          else if (iteration_done) begin
            phase <= PRODUCTS;
          end
        end
        ALIGN: begin
          phase <= OUTPUT;
        end
        OUTPUT: begin
          if (result_phase == LAST_DISH) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        cursor_row <= 5'd0;
        cursor_column <= 5'd0;
        iterations_left <= iterations;
      end
      WEIGHTS: begin
        if (advance) begin
          cursor_row <= cursor_end ? 5'd0 : cursor_row + 5'd1;
          cursor_column <= cursor_column + 5'd1;
        end
      end
      PRODUCTS: begin
        if (advance) begin
          if (cursor_end) begin
            cursor_row <= cursor_row + 5'd1;
          end
          cursor_column <= cursor_column + 5'd1;
        end
      end
      DRAIN: begin
        cursor_row <= 5'd0;
        cursor_column <= 5'd0;
        if (iteration_done) begin
          iterations_left <= iterations_left - 5'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // visibility number of V(i, j), or of V(j, i) to be conjugated
  logic       cursor_swapped;
  logic [2:0] low_group;
  logic [2:0] high_group;
  logic [3:0] cursor_cell;
  logic [9:0] cursor_index;

  assign cursor_swapped = cursor_row[4:2] > cursor_column[4:2];
  assign low_group = cursor_swapped ? cursor_column[4:2] : cursor_row[4:2];
  assign high_group = cursor_swapped ? cursor_row[4:2] : cursor_column[4:2];
  assign cursor_cell = cursor_swapped ? {cursor_column[1:0], cursor_row[1:0]} : {cursor_row[1:0], cursor_column[1:0]};
  assign cursor_index = pair_base(low_group, high_group) + cell_offset(cursor_cell);

  // request register; the tag follows the fixed read latency of two cycles
  logic       request_self;
  logic [9:0] request_tag;
  logic [1:0] pending_self;
  logic [9:0] pending_tag [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vis_req <= 1'b0;
      vis_index <= 10'd0;
      request_self <= 1'b0;
      pending_self <= 2'b00;
    end
    else begin
      if (advance) begin
        vis_req <= (phase == WEIGHTS) || ((phase == PRODUCTS) && !cursor_self);
        vis_index <= cursor_index;
        request_self <= cursor_self;
      end
      pending_self <= {pending_self[0], request_self};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      request_tag <= {phase == WEIGHTS, cursor_column, cursor_swapped, cursor_first, cursor_last, cursor_end};
    end
    pending_tag[0] <= request_tag;
    pending_tag[1] <= pending_tag[0];
  end

  // read data register
  logic        operand_valid;
  logic        operand_self;
  logic [63:0] operand_word;
  logic        operand_weight;
  logic [4:0]  operand_column;
  logic        operand_conjugate;
  logic        operand_first;
  logic        operand_last;
  logic        operand_end;
  logic        operand_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_self <= 1'b0;
    end
    else begin
      operand_valid <= vis_valid || pending_self[1];
      operand_self <= pending_self[1];
    end
  end

  always_ff @(posedge clk) begin
    operand_word <= vis_data;
    {operand_weight, operand_column, operand_conjugate, operand_first, operand_last, operand_end} <= pending_tag[1];
  end

  assign operand_slot = operand_valid && !operand_weight;

  // weights from the autocorrelations
  logic [DISHES-1:0] weights;

  always_ff @(posedge clk) begin
    if (operand_valid && operand_weight) begin
      weights[operand_column] <= !solve_flags[operand_column] && (operand_word[31:0] >= solve_floor);
    end
  end

  // working gains in two rings of 32 words, head at word 0. the old ring turns once per slot
  // and shows g(j) for the slot's j. the new ring takes each new gain in at the tail, so after
  // dish 31 it holds the gains in order and the rings swap roles. the old ring keeps the
  // result after the solve, and the next solve starts from it.
  logic [DISHES-1:0][31:0] first_ring;
  logic [DISHES-1:0][31:0] second_ring;
  logic                    new_in_second;
  logic                    unity_start;
  logic                    old_turn;
  logic                    new_shift;
  logic                    first_turn;
  logic                    second_turn;
  logic                    first_ring_clock;
  logic                    second_ring_clock;
  logic [31:0]             new_word;
  logic [31:0]             ring_head;

  assign old_turn = operand_slot || (phase == OUTPUT);
  assign first_turn = new_in_second ? old_turn : new_shift;
  assign second_turn = new_in_second ? new_shift : old_turn;

  always_comb begin
    if (unity_start) begin
      ring_head = UNITY;
    end
    else if (new_in_second) begin
      ring_head = first_ring[0];
    end
    else begin
      ring_head = second_ring[0];
    end
  end

  // ring clocks, gated so that a ring that does not turn needs no hold path
  xcor_clock_gate u_first_ring_gate (
    .clk(clk),
    .enable(first_turn),
    .scan_en(scan_en),
    .gated_clk(first_ring_clock)
  );

  xcor_clock_gate u_second_ring_gate (
    .clk(clk),
    .enable(second_turn),
    .scan_en(scan_en),
    .gated_clk(second_ring_clock)
  );

  // word k is stored inverted when k is odd, so that each ring flop takes the next flop's QN
  // straight, since the flops have no true output. word 0 stays true and the tail is inverted
  always_ff @(posedge first_ring_clock) begin
    first_ring <= ~{new_in_second ? first_ring[0] : new_word, first_ring[DISHES-1:1]};
  end

  always_ff @(posedge second_ring_clock) begin
    second_ring <= ~{new_in_second ? new_word : second_ring[0], second_ring[DISHES-1:1]};
  end

  // gain operand and the previous gain of each dish, kept for a zero sum
  logic [31:0] operand_gain;
  logic [31:0] self_gain;
  logic [31:0] previous_gain;

  always_comb begin
    if (!weights[operand_column]) begin
      operand_gain = 32'd0;
    end
    else if (operand_column == solve_reference) begin
      operand_gain = UNITY;
    end
    else begin
      operand_gain = ring_head;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_slot && operand_self) begin
      self_gain <= ring_head;
    end
    if (operand_slot && operand_end) begin
      previous_gain <= operand_self ? ring_head : self_gain;
    end
  end

  // shift and round
  logic [17:0] operand_real;
  logic [17:0] operand_imag;

  xcor_shift_round u_real_round (
    .component(operand_word[31:0]),
    .exponent(solve_exponent),
    .negate(1'b0),
    .operand(operand_real)
  );

  xcor_shift_round u_imag_round (
    .component(operand_word[63:32]),
    .exponent(solve_exponent),
    .negate(operand_conjugate),
    .operand(operand_imag)
  );

  // complex multiply-accumulate
  logic        sum_valid;
  logic [47:0] sum_real;
  logic [47:0] sum_imag;

  xcor_complex_mac u_mac (
    .clk(clk),
    .rst_n(rst_n),
    .operand_valid(operand_slot && !operand_self),
    .operand_first(operand_first),
    .operand_last(operand_last),
    .visibility_real(operand_real),
    .visibility_imag(operand_imag),
    .gain_real(18'(signed'(operand_gain[15:0]))),
    .gain_imag(18'(signed'(operand_gain[31:16]))),
    .sum_valid(sum_valid),
    .sum_real(sum_real),
    .sum_imag(sum_imag)
  );

  // phasor, overlapping the products of the next dish
  logic        phasor_done;
  logic        phasor_zero;
  logic [15:0] phasor_real;
  logic [15:0] phasor_imag;

  xcor_cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .start(sum_valid),
    .sum_real(sum_real),
    .sum_imag(sum_imag),
    .done(phasor_done),
    .zero(phasor_zero),
    .gain_real(phasor_real),
    .gain_imag(phasor_imag)
  );

  // new gain, in dish order
  logic [4:0] new_dish;

  assign new_shift = phasor_done;

  always_comb begin
    if (new_dish == solve_reference) begin
      new_word = UNITY;
    end
    else if (phasor_zero) begin
      new_word = previous_gain;
    end
    else begin
      new_word = {phasor_imag, phasor_real};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_dish <= 5'd0;
      iteration_done <= 1'b0;
      new_in_second <= 1'b0;
      unity_start <= 1'b1;
    end
    else begin
      iteration_done <= phasor_done && (new_dish == LAST_DISH);
      if (phasor_done) begin
        new_dish <= new_dish + 5'd1;
      end
      if (iteration_done) begin
        new_in_second <= !new_in_second;
        unity_start <= 1'b0;
      end
    end
  end

  // result store, a ring that turns only while the gains leave. word k holds dish
  // k + result_phase, and every output is exactly 32 turns, so result_phase is 0 when the gains
  // start and dish d enters the tail in the cycle where result_phase is d. odd words are stored
  // inverted, as in the working rings.
  logic [DISHES-1:0][31:0] result_ring;
  logic [DISHES-1:0]       result_loaded;
  logic                    result_load;
  logic                    result_clock;

  assign result_load = phase == OUTPUT;

  xcor_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .scan_en(scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_ring <= ~{ring_head, result_ring[DISHES-1:1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_phase <= 5'd0;
      result_loaded <= '0;
    end
    else if (result_load) begin
      result_phase <= result_phase + 5'd1;
      result_loaded[result_phase] <= 1'b1;
    end
  end

  // gain output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
      busy <= 1'b0;
    end
    else begin
      gain_valid <= result_load;
      if (phase == IDLE && start) begin
        busy <= 1'b1;
      end
      else if (phase == IDLE && gain_valid) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    gain_data <= ring_head;
  end

  // register port read of the result store
  logic [4:0]  result_position;
  logic [31:0] result_word;

  assign result_position = gain_index - result_phase;
  assign result_word = result_ring[result_position] ^ {32{result_position[0]}};

  always_ff @(posedge clk) begin
    gain_word <= result_loaded[gain_index] ? result_word : UNITY;
  end

endmodule
