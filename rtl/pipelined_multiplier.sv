// Signed 16 x 16 multiplier with two pipeline stages. The first stage recodes operand_b in radix-4
// Booth digits, forms eight partial products and one row of negation bits and sign constants, and
// reduces the nine rows to a sum and a carry row with four levels of 3:2 adders. The second stage adds
// the two rows, so operands applied in cycle n give their product in cycle n + 2.
module pipelined_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic [31:0] product
);

  // Each partial product is stored with its sign bit inverted, which turns it into an unsigned row.
  // The constant below is the sum of the 2^(17 + 2k) terms that this inversion adds, negated modulo 2^32.
  localparam logic [31:0] SIGN_CORRECTION = 32'h5556_0000;

  // Bits 0, 1, 3 and 5 of the final carry row are always 0, so they get no register.
  localparam logic [31:0] CARRY_BITS = 32'hFFFF_FFD4;

  logic [17:0] operand_a_extended;
  logic [16:0] multiplier_bits;
  logic [7:0]  digit_one;
  logic [7:0]  digit_two;
  logic [7:0]  digit_negative;
  logic [17:0] selected [8];
  logic [17:0] inverted [8];
  logic [31:0] rows [9];
  logic [31:0] level1 [6];
  logic [31:0] level2 [4];
  logic [31:0] level3 [3];
  logic [31:0] level4_sum;
  logic [31:0] level4_carry;
  logic [31:0] sum_q;
  logic [31:0] carry_q;
  logic [31:0] product_q;

  // Booth digits
  assign operand_a_extended = {{2{operand_a[15]}}, operand_a};
  assign multiplier_bits = {operand_b, 1'b0};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      digit_one[k] = multiplier_bits[2*k+1] ^ multiplier_bits[2*k];
      digit_two[k] = (multiplier_bits[2*k+2] & ~multiplier_bits[2*k+1] & ~multiplier_bits[2*k])
                   | (~multiplier_bits[2*k+2] & multiplier_bits[2*k+1] & multiplier_bits[2*k]);
      digit_negative[k] = multiplier_bits[2*k+2];
    end
  end

  // Partial product rows
  always_comb begin
    rows[8] = SIGN_CORRECTION;
    for (int k = 0; k < 8; k++) begin
      selected[k] = ({18{digit_one[k]}} & operand_a_extended)
                  | ({18{digit_two[k]}} & {operand_a_extended[16:0], 1'b0});
      inverted[k] = selected[k] ^ {18{digit_negative[k]}};
      rows[k] = 32'({~inverted[k][17], inverted[k][16:0]}) << (2 * k);
      rows[8][2*k] = digit_negative[k];
    end
  end

  // Carry-save tree
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      level1[2*n] = rows[3*n] ^ rows[3*n+1] ^ rows[3*n+2];
      level1[2*n+1] = ((rows[3*n] & rows[3*n+1]) | (rows[3*n] & rows[3*n+2]) | (rows[3*n+1] & rows[3*n+2])) << 1;
    end

    for (int n = 0; n < 2; n++) begin
      level2[2*n] = level1[3*n] ^ level1[3*n+1] ^ level1[3*n+2];
      level2[2*n+1] = ((level1[3*n] & level1[3*n+1]) | (level1[3*n] & level1[3*n+2]) | (level1[3*n+1] & level1[3*n+2])) << 1;
    end

    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];

    level4_sum = level3[0] ^ level3[1] ^ level3[2];
    level4_carry = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  end

  // Stage 1 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
    end else begin
      sum_q <= level4_sum;
    end
  end

  for (genvar n = 0; n < 32; n++) begin : g_carry
    if (CARRY_BITS[n]) begin : g_register
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          carry_q[n] <= 1'b0;
        end else begin
          carry_q[n] <= level4_carry[n];
        end
      end
    end else begin : g_zero
      assign carry_q[n] = 1'b0;
    end
  end

  // Final adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else begin
      product_q <= sum_q + carry_q;
    end
  end

  assign product = product_q;

endmodule
