// One BF16 lane: left + right with round to nearest even, in three pipeline stages.
// Stage one orders the operands by magnitude and aligns the lesser significand with guard, round and sticky bits,
// stage two adds and counts the leading zeros of the sum, and stage three normalizes and rounds. NaN inputs and
// inf + -inf give the quiet NaN 0x7FC0, and subnormals are kept. With bypass set the right operand is taken as zero
// of the left's sign, so the left operand comes out bit-exact, a NaN with its own payload.
module are_bf16_add (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic [2:0]  load,
  input  logic [15:0] left,
  input  logic [15:0] right,
  input  logic        bypass,
  output logic [15:0] sum
);

  localparam logic [6:0] QUIET_NAN_FRACTION = 7'h40;

  // Stage clocks
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  are_clock_gate stage1_gate (
    .clk         (clk),
    .enable      (load[0]),
    .test_enable (scan_enable),
    .gated_clk   (stage1_clk)
  );

  are_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (load[1]),
    .test_enable (scan_enable),
    .gated_clk   (stage2_clk)
  );

  are_clock_gate stage3_gate (
    .clk         (clk),
    .enable      (load[2]),
    .test_enable (scan_enable),
    .gated_clk   (stage3_clk)
  );

  // Stage one: classify and order
  logic [15:0] addend;
  logic        left_nan;
  logic        addend_nan;
  logic        left_infinite;
  logic        addend_infinite;
  logic        swap;
  logic [15:0] greater;
  logic [14:0] lesser;
  logic [7:0]  left_exponent;
  logic [7:0]  addend_exponent;
  logic [8:0]  left_ahead;
  logic [8:0]  addend_ahead;
  logic [7:0]  greater_exponent;
  logic [7:0]  difference;
  logic        special;
  logic        special_sign;
  logic [6:0]  special_fraction;

  always_comb begin
    addend = bypass ? {left[15], 15'h0} : right;
    left_nan = left[14:7] == 8'hFF && left[6:0] != '0;
    addend_nan = addend[14:7] == 8'hFF && addend[6:0] != '0;
    left_infinite = left[14:0] == 15'h7F80;
    addend_infinite = addend[14:0] == 15'h7F80;
    swap = addend[14:0] > left[14:0];
    greater = swap ? addend : left;
    lesser = swap ? left[14:0] : addend[14:0];
    // The shift is the exponent distance, taken from both differences without waiting for the magnitude compare
    left_exponent = left[14:7] == '0 ? 8'd1 : left[14:7];
    addend_exponent = addend[14:7] == '0 ? 8'd1 : addend[14:7];
    left_ahead = {1'b0, left_exponent} - {1'b0, addend_exponent};
    addend_ahead = {1'b0, addend_exponent} - {1'b0, left_exponent};
    difference = left_ahead[8] ? addend_ahead[7:0] : left_ahead[7:0];
    greater_exponent = swap ? addend_exponent : left_exponent;
    special = left[14:7] == 8'hFF || addend[14:7] == 8'hFF;

    // A special result has an all-ones exponent, so only its sign and fraction travel
    if (bypass && left_nan) begin
      special_sign = left[15];
      special_fraction = left[6:0];
    end else if (left_nan || addend_nan || (left_infinite && addend_infinite && left[15] != addend[15])) begin
      special_sign = 1'b0;
      special_fraction = QUIET_NAN_FRACTION;
    end else begin
      special_sign = greater[15];
      special_fraction = '0;
    end
  end

  // Alignment
  // The aligned operand carries three bits below the significand, the last of them sticky.
  logic [7:0]  lesser_significand;
  logic [3:0]  shift;
  logic [10:0] lesser_extended;
  logic [10:0] lesser_shifted;
  logic [7:0]  lost_mask;
  logic        sticky;
  logic [10:0] lesser_aligned;

  always_comb begin
    lesser_significand = {lesser[14:7] != '0, lesser[6:0]};
    shift = difference > 8'd15 ? 4'd15 : difference[3:0];
    lesser_extended = {lesser_significand, 3'b000};
    lesser_shifted = lesser_extended >> shift;
    lost_mask = 8'((16'd1 << (shift > 4'd3 ? shift - 4'd3 : 4'd0)) - 16'd1);
    sticky = (lesser_significand & lost_mask) != '0;
    lesser_aligned = {lesser_shifted[10:1], lesser_shifted[0] | sticky};
  end

  logic        stage1_special;
  logic        stage1_special_sign;
  logic [6:0]  stage1_special_fraction;
  logic        stage1_sign;
  logic        stage1_subtract;
  logic [7:0]  stage1_exponent;
  logic [7:0]  stage1_greater_significand;
  logic [10:0] stage1_lesser_aligned;

  always_ff @(posedge stage1_clk) begin
    stage1_special <= special;
    stage1_special_sign <= special_sign;
    stage1_special_fraction <= special_fraction;
    stage1_sign <= greater[15];
    stage1_subtract <= left[15] ^ addend[15];
    stage1_exponent <= greater_exponent;
    stage1_greater_significand <= {greater[14:7] != '0, greater[6:0]};
    stage1_lesser_aligned <= lesser_aligned;
  end

  // Stage two: add and count leading zeros
  logic [10:0] greater_aligned;
  logic [11:0] raw_sum;
  logic [7:0]  shift_limit;
  logic [3:0]  leading_zeros;

  always_comb begin
    greater_aligned = {stage1_greater_significand, 3'b000};
    if (stage1_subtract)
      raw_sum = {1'b0, greater_aligned} - {1'b0, stage1_lesser_aligned};
    else
      raw_sum = {1'b0, greater_aligned} + {1'b0, stage1_lesser_aligned};
    shift_limit = stage1_exponent - 8'd1;
    leading_zeros = 4'd11;
    for (int bit_index = 0; bit_index <= 10; bit_index++) begin
      if (raw_sum[bit_index])
        leading_zeros = 4'(10 - bit_index);
    end
  end

  logic        stage2_special;
  logic        stage2_special_sign;
  logic [6:0]  stage2_special_fraction;
  logic        stage2_sign;
  logic        stage2_subtract;
  logic [7:0]  stage2_exponent;
  logic [3:0]  stage2_shift_limit;
  logic [3:0]  stage2_leading_zeros;
  logic [11:0] stage2_sum;

  always_ff @(posedge stage2_clk) begin
    stage2_special <= stage1_special;
    stage2_special_sign <= stage1_special_sign;
    stage2_special_fraction <= stage1_special_fraction;
    stage2_sign <= stage1_sign;
    stage2_subtract <= stage1_subtract;
    stage2_exponent <= stage1_exponent;
    stage2_shift_limit <= shift_limit > 8'd11 ? 4'd11 : shift_limit[3:0];
    stage2_leading_zeros <= leading_zeros;
    stage2_sum <= raw_sum;
  end

  // Stage three: normalize and round
  logic [3:0]  left_shift;
  logic [10:0] normalized;
  logic [7:0]  exponent;
  logic [7:0]  exponent_field;
  logic        round_up;
  logic [14:0] rounded;
  logic [14:0] magnitude;
  logic        result_sign;
  logic [15:0] result;

  always_comb begin
    if (stage2_shift_limit < stage2_leading_zeros)
      left_shift = stage2_shift_limit;
    else
      left_shift = stage2_leading_zeros;

    if (stage2_sum[11]) begin
      normalized = {stage2_sum[11:2], stage2_sum[1] | stage2_sum[0]};
      exponent = stage2_exponent + 8'd1;
    end else begin
      normalized = stage2_sum[10:0] << left_shift;
      exponent = stage2_exponent - 8'(left_shift);
    end

    exponent_field = normalized[10] ? exponent : 8'd0;
    round_up = normalized[2] & (normalized[3] | normalized[1] | normalized[0]);
    rounded = {exponent_field, normalized[9:3]} + 15'(round_up);

    if (exponent == 8'hFF)
      magnitude = 15'h7F80;
    else
      magnitude = rounded;

    // Exact cancellation gives +0, and -0 + -0 keeps its sign
    if (stage2_sum == '0)
      result_sign = stage2_sign & ~stage2_subtract;
    else
      result_sign = stage2_sign;

    if (stage2_special)
      result = {stage2_special_sign, 8'hFF, stage2_special_fraction};
    else
      result = {result_sign, magnitude};
  end

  always_ff @(posedge stage3_clk) begin
    sum <= result;
  end

endmodule
