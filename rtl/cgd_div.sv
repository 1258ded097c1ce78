// Division unit DIV(num, den): normalized 16-bit quotient mantissa and exponent, one result per cycle.
module cgd_div #(
  parameter int TAG = 1
) (
  input  logic              clk,
  input  logic              reset_active,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [TAG-1:0]    in_tag,
  input  logic [47:0]       in_numerator,
  input  logic [47:0]       in_denominator,
  input  logic              in_force_zero,
  output logic              out_valid,        // 7 cycles after in_valid
  output logic [TAG-1:0]    out_tag,
  output logic [15:0]       out_mantissa,
  output logic signed [6:0] out_exponent,
  output logic              out_zero
);

  localparam int BITS = 17;                   // quotient of na * 2^16 / nd
  localparam int PER_STAGE = 3;
  localparam int STAGES = (BITS + PER_STAGE - 1) / PER_STAGE;

  function automatic logic [5:0] leading_zeros(input logic [47:0] value);
    leading_zeros = 6'd0;
    for (int i = 0; i < 48; i++) begin
      if (value[i])
        leading_zeros = 6'(47 - i);
    end
  endfunction

  function automatic logic [15:0] top_bits(input logic [47:0] value, input logic [5:0] zeros);
    top_bits = 16'((value << zeros) >> 32);
  endfunction

  // NORMALIZE
  logic [5:0]  num_zeros;
  logic [5:0]  den_zeros;
  logic [15:0] num_top;
  logic [15:0] den_top;
  logic        norm_clk;

  logic              norm_valid;
  logic [TAG-1:0]    norm_tag;
  logic [15:0]       norm_num;
  logic [15:0]       norm_den;
  logic signed [6:0] norm_diff;               // kn - kd
  logic              norm_zero;

  assign num_zeros = leading_zeros(in_numerator);
  assign den_zeros = leading_zeros(in_denominator);
  assign num_top = top_bits(in_numerator, num_zeros);
  assign den_top = top_bits(in_denominator, den_zeros);

  always_ff @(posedge clk) begin
    if (reset_active)
      norm_valid <= 1'b0;
    else
      norm_valid <= in_valid;
  end

  cgd_clock_gate u_norm_gate (
    .clk(clk),
    .enable(in_valid),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_tag <= in_tag;
    norm_num <= num_top;
    norm_den <= den_top;
    norm_diff <= $signed({1'b0, den_zeros}) - $signed({1'b0, num_zeros});
    norm_zero <= in_force_zero | ~(|in_numerator) | ~(|in_denominator);
  end

  // QUOTIENT STAGES
  // Restoring division, PER_STAGE quotient bits a stage. The first bit compares
  // na with nd directly; every later bit doubles the remainder first.
  logic              stage_valid [STAGES+1];
  logic [TAG-1:0]    stage_tag [STAGES+1];
  logic [15:0]       stage_rem [STAGES+1];
  logic [BITS-1:0]   stage_quot [STAGES+1];
  logic [15:0]       stage_den [STAGES+1];
  logic signed [6:0] stage_diff [STAGES+1];
  logic              stage_zero [STAGES+1];

  assign stage_valid[0] = norm_valid;
  assign stage_tag[0] = norm_tag;
  assign stage_rem[0] = norm_num;
  assign stage_quot[0] = '0;
  assign stage_den[0] = norm_den;
  assign stage_diff[0] = norm_diff;
  assign stage_zero[0] = norm_zero;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int TOP = BITS - 1 - PER_STAGE * s;
    localparam int LOW = (TOP - PER_STAGE + 1) > 0 ? TOP - PER_STAGE + 1 : 0;

    logic [15:0]       rem_next;
    logic [BITS-1:0]   quot_next;
    logic              stage_clk;
    logic              valid_q;
    logic [TAG-1:0]    tag_q;
    logic [15:0]       rem_q;
    logic [BITS-1:0]   quot_q;
    logic [15:0]       den_q;
    logic signed [6:0] diff_q;
    logic              zero_q;

    always_comb begin
      logic [16:0] trial;
      logic        take;
      rem_next = stage_rem[s];
      quot_next = stage_quot[s];
      for (int b = TOP; b >= LOW; b--) begin
        trial = (b == BITS - 1) ? {1'b0, rem_next} : {rem_next, 1'b0};
        take = trial >= {1'b0, stage_den[s]};
        quot_next[b] = take;
        rem_next = take ? 16'(trial - {1'b0, stage_den[s]}) : trial[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset_active)
        valid_q <= 1'b0;
      else
        valid_q <= stage_valid[s];
    end

    cgd_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[s]),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gclk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      tag_q <= stage_tag[s];
      rem_q <= rem_next;
      quot_q <= quot_next;
      den_q <= stage_den[s];
      diff_q <= stage_diff[s];
      zero_q <= stage_zero[s];
    end

    assign stage_valid[s+1] = valid_q;
    assign stage_tag[s+1] = tag_q;
    assign stage_rem[s+1] = rem_q;
    assign stage_quot[s+1] = quot_q;
    assign stage_den[s+1] = den_q;
    assign stage_diff[s+1] = diff_q;
    assign stage_zero[s+1] = zero_q;
  end

  // RESULT
  // na >= nd leaves the quotient one bit longer: drop its last bit and add one to e.
  logic [BITS-1:0] quotient;

  assign quotient = stage_quot[STAGES];
  assign out_valid = stage_valid[STAGES];
  assign out_tag = stage_tag[STAGES];
  assign out_zero = stage_zero[STAGES];
  assign out_mantissa = quotient[16] ? quotient[16:1] : quotient[15:0];
  assign out_exponent = stage_diff[STAGES] - (quotient[16] ? 7'sd15 : 7'sd16);

endmodule
