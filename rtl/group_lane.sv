// One of the four multiplier lanes of a veto group. In steps 0 to 8 the lane forms the products of two
// columns of the factor with the deviations, first its short column 7 - LANE and then its long column LANE,
// and sums each column exactly before it is scaled and saturated into a projection. It squares the two
// projections in steps 9 + LANE and 13 + LANE. In its other nine steps it forms the deviation products of
// the covariance rows 7 - LANE and LANE and carries each entry's update from the product to the new value.
module group_lane #(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [4:0]        phase,
  input  logic [7:0][15:0]  deviation,
  input  logic [35:0][15:0] factor,
  input  logic [35:0][31:0] covariance,
  input  logic [3:0]        shift,
  input  logic [3:0]        update_shift,
  output logic [31:0]       product,
  output logic [31:0]       covariance_next,
  output logic [35:0]       covariance_write
);

  // A step issues its operands in phase step + 2, and its product is ready three phases later.
  localparam int ISSUE_PHASE = 2;
  localparam int PRODUCT_PHASE = 5;
  localparam int SHORT_DONE_PHASE = PRODUCT_PHASE + LANE + 1;
  localparam int LONG_DONE_PHASE = PRODUCT_PHASE + 9;
  localparam int SHORT_SQUARE_STEP = 9 + LANE;
  localparam int LONG_SQUARE_STEP = 13 + LANE;

  // Schedule
  function automatic int factor_row(int step);
    return (step <= LANE) ? 7 - LANE + step : step - 1;
  endfunction

  function automatic int factor_column(int step);
    return (step <= LANE) ? 7 - LANE : LANE;
  endfunction

  function automatic int element(int row, int column);
    return row * (row + 1) / 2 + column;
  endfunction

  // Slots 0 to 7 - LANE take row 7 - LANE, the others row LANE
  function automatic int slot_row(int slot);
    return (slot < 8 - LANE) ? 7 - LANE : LANE;
  endfunction

  function automatic int slot_column(int slot);
    return (slot < 8 - LANE) ? slot : slot - 8 + LANE;
  endfunction

  function automatic int covariance_step(int slot);
    int step;
    int count;
    step = 9;
    count = 0;
    while (count < slot || step == SHORT_SQUARE_STEP || step == LONG_SQUARE_STEP) begin
      if (step != SHORT_SQUARE_STEP && step != LONG_SQUARE_STEP) begin
        count++;
      end
      step++;
    end
    return step;
  endfunction

  logic [15:0]        operand_a;
  logic [15:0]        operand_b;
  logic [15:0]        operand_a_q;
  logic [15:0]        operand_b_q;
  logic               column_start;
  logic signed [33:0] column_sum_q;
  logic signed [33:0] scaled;
  logic [15:0]        projection;
  logic               projection_load;
  logic [15:0]        projection_q;
  logic [31:0]        covariance_selected;
  logic [31:0]        covariance_select_q;
  logic signed [32:0] covariance_difference_q;
  logic [31:0]        covariance_base_q;
  logic [31:0]        covariance_step_value;

  // Operand select
  always_comb begin
    operand_a = factor[element(factor_row(0), factor_column(0))];
    operand_b = deviation[factor_row(0)];
    for (int step = 1; step < 9; step++) begin
      if (phase == 5'(ISSUE_PHASE + step)) begin
        operand_a = factor[element(factor_row(step), factor_column(step))];
        operand_b = deviation[factor_row(step)];
      end
    end
    if (phase == 5'(ISSUE_PHASE + SHORT_SQUARE_STEP) || phase == 5'(ISSUE_PHASE + LONG_SQUARE_STEP)) begin
      operand_a = projection_q;
      operand_b = projection_q;
    end
    for (int slot = 0; slot < 9; slot++) begin
      if (phase == 5'(ISSUE_PHASE + covariance_step(slot))) begin
        operand_a = deviation[slot_row(slot)];
        operand_b = deviation[slot_column(slot)];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_q <= '0;
      operand_b_q <= '0;
    end else begin
      operand_a_q <= operand_a;
      operand_b_q <= operand_b;
    end
  end

  pipelined_multiplier u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .operand_a(operand_a_q),
    .operand_b(operand_b_q),
    .product(product)
  );

  // Column sums
  assign column_start = phase == 5'(PRODUCT_PHASE) || phase == 5'(SHORT_DONE_PHASE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_sum_q <= '0;
    end else begin
      column_sum_q <= (column_start ? 34'sd0 : column_sum_q) + {{2{product[31]}}, product};
    end
  end

  // Scale and saturate
  assign scaled = column_sum_q >>> shift;

  always_comb begin
    if (&scaled[33:15] || ~|scaled[33:15]) begin
      projection = scaled[15:0];
    end else begin
      projection = {scaled[33], {15{~scaled[33]}}};
    end
  end

  assign projection_load = phase == 5'(SHORT_DONE_PHASE) || phase == 5'(LONG_DONE_PHASE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      projection_q <= '0;
    end else if (projection_load) begin
      projection_q <= projection;
    end
  end

  // Covariance select, one phase ahead of the product
  always_comb begin
    covariance_selected = covariance[element(slot_row(0), slot_column(0))];
    for (int slot = 1; slot < 9; slot++) begin
      if (phase == 5'(PRODUCT_PHASE - 1 + covariance_step(slot))) begin
        covariance_selected = covariance[element(slot_row(slot), slot_column(slot))];
      end
    end
  end

  // Covariance update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      covariance_select_q <= '0;
      covariance_difference_q <= '0;
      covariance_base_q <= '0;
    end else begin
      covariance_select_q <= covariance_selected;
      covariance_difference_q <= {product[31], product} - {covariance_select_q[31], covariance_select_q};
      covariance_base_q <= covariance_select_q;
    end
  end

  assign covariance_step_value = 32'(covariance_difference_q >>> update_shift);
  assign covariance_next = covariance_base_q + covariance_step_value;

  always_comb begin
    covariance_write = '0;
    for (int slot = 0; slot < 9; slot++) begin
      covariance_write[element(slot_row(slot), slot_column(slot))] = phase == 5'(PRODUCT_PHASE + 1 + covariance_step(slot));
    end
  end

endmodule
