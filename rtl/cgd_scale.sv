// Scale unit: sat18 of v * m * 2^e on 16 elements, then an add or subtract with optional sat16.
module cgd_scale #(
  parameter int TAG = 3
) (
  input  logic               clk,
  input  logic               reset_active,
  input  logic               scan_en,
  // input stage
  input  logic               in_valid,
  input  logic [TAG-1:0]     in_tag,
  input  logic [16*27-1:0]   in_value,       // element j in [27j+26:27j], signed
  input  logic [8*16-1:0]    in_mantissa,    // layer l (elements 2l, 2l+1) in [16l+15:16l]
  input  logic [8*7-1:0]     in_exponent,    // layer l in [7l+6:7l], signed
  input  logic [7:0]         in_zero,
  // last stage, three cycles after the input stage
  output logic               mix_valid,
  output logic [TAG-1:0]     mix_tag,
  input  logic [16*27-1:0]   mix_addend,
  input  logic               mix_subtract,
  input  logic               mix_saturate,
  output logic [16*27-1:0]   result
);

  // INPUT REGISTER
  // The operand choice of the caller gets a cycle of its own.
  logic              m0_valid;
  logic [TAG-1:0]    m0_tag;
  logic [16*27-1:0]  m0_value;
  logic [8*16-1:0]   m0_mantissa;
  logic [8*7-1:0]    m0_exponent;
  logic [7:0]        m0_zero;
  logic              m0_clk;

  always_ff @(posedge clk) begin
    if (reset_active)
      m0_valid <= 1'b0;
    else
      m0_valid <= in_valid;
  end

  cgd_clock_gate u_m0_gate (
    .clk(clk),
    .enable(in_valid),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(m0_clk)
  );

  always_ff @(posedge m0_clk) begin
    m0_tag <= in_tag;
    m0_value <= in_value;
    m0_mantissa <= in_mantissa;
    m0_exponent <= in_exponent;
    m0_zero <= in_zero;
  end

  // MULTIPLY
  // The mantissa is split into bytes so that each half product fits one stage.
  // Exponents above 3 are clamped to 3: every caller with e > 3 has m >= 2^15,
  // so its product either is 0 or saturates at both exponents.
  logic              m1_valid;
  logic [TAG-1:0]    m1_tag;
  logic signed [34:0] m1_low [16];
  logic signed [34:0] m1_high [16];
  logic [5:0]        m1_shift [8];            // right shift of the product times 8
  logic              m1_round [8];            // e < 0: add 2^(s-1)
  logic              m1_kill [8];             // ZERO or a shift past the product
  logic              m1_clk;

  always_ff @(posedge clk) begin
    if (reset_active)
      m1_valid <= 1'b0;
    else
      m1_valid <= m0_valid;
  end

  cgd_clock_gate u_m1_gate (
    .clk(clk),
    .enable(m0_valid),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_tag <= m0_tag;
    for (int j = 0; j < 16; j++) begin
      m1_low[j] <= $signed(m0_value[27*j +: 27]) * $signed({1'b0, m0_mantissa[16*(j/2) +: 8]});
      m1_high[j] <= $signed(m0_value[27*j +: 27]) * $signed({1'b0, m0_mantissa[16*(j/2)+8 +: 8]});
    end
    for (int l = 0; l < 8; l++) begin
      logic signed [6:0] exponent;
      exponent = $signed(m0_exponent[7*l +: 7]);
      m1_kill[l] <= m0_zero[l] | (exponent < -7'sd42);
      m1_round[l] <= exponent < 0;
      m1_shift[l] <= (exponent > 7'sd3) ? 6'd0 : 6'(7'sd3 - exponent);
    end
  end

  // ROUND AND COARSE SHIFT
  logic              m2_valid;
  logic [TAG-1:0]    m2_tag;
  logic signed [46:0] m2_coarse [16];
  logic [2:0]        m2_fine [8];
  logic              m2_kill [8];
  logic              m2_clk;

  always_ff @(posedge clk) begin
    if (reset_active)
      m2_valid <= 1'b0;
    else
      m2_valid <= m1_valid;
  end

  cgd_clock_gate u_m2_gate (
    .clk(clk),
    .enable(m1_valid),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_tag <= m1_tag;
    for (int j = 0; j < 16; j++) begin
      logic signed [43:0] rounded;
      logic signed [46:0] widened;
      logic [43:0]        half;
      half = m1_round[j/2] ? 44'(1) << (m1_shift[j/2] - 6'd4) : 44'd0;
      rounded = 44'(m1_low[j]) + (44'(m1_high[j]) <<< 8) + $signed(half);
      widened = 47'(rounded) <<< 3;
      m2_coarse[j] <= widened >>> {m1_shift[j/2][5:3], 3'b000};
    end
    for (int l = 0; l < 8; l++) begin
      m2_fine[l] <= m1_shift[l][2:0];
      m2_kill[l] <= m1_kill[l];
    end
  end

  // FINE SHIFT, SATURATE AND COMBINE
  assign mix_valid = m2_valid;
  assign mix_tag = m2_tag;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic signed [46:0] shifted;
      logic signed [17:0] scaled;
      logic signed [27:0] total;
      shifted = m2_coarse[j] >>> m2_fine[j/2];
      if (m2_kill[j/2])
        scaled = '0;
      else if (shifted > 47'sd131071)
        scaled = 18'sd131071;
      else if (shifted < -47'sd131072)
        scaled = -18'sd131072;
      else
        scaled = 18'(shifted);
      if (mix_subtract)
        total = 28'($signed(mix_addend[27*j +: 27])) - 28'(scaled);
      else
        total = 28'($signed(mix_addend[27*j +: 27])) + 28'(scaled);
      if (mix_saturate && total > 28'sd32767)
        result[27*j +: 27] = 27'sd32767;
      else if (mix_saturate && total < -28'sd32768)
        result[27*j +: 27] = -27'sd32768;
      else
        result[27*j +: 27] = 27'(total);
    end
  end

endmodule
