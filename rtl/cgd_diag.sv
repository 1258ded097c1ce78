// Diagonal unit: D = N + S_D, the Jacobi factors DIV(2^22, D) and the SINR DIV(4N, S_D) of eight layers.
module cgd_diag (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,
  input  logic         norm_load,        // red_data holds the reduced norms
  input  logic [207:0] norm,             // layer l in [26l+25:26l], unsigned
  input  logic [23:0]  sigma_d,          // S_D of the subcarrier, held until the word is complete
  output logic [255:0] word              // complete 25 cycles after norm_load
);

  localparam int QUOTIENTS = 16;

  // NORM BANK
  logic [25:0] norms [8];
  logic        norm_clk;

  cgd_clock_gate u_norm_gate (
    .clk(clk),
    .enable(norm_load),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    for (int l = 0; l < 8; l++)
      norms[l] <= norm[26*l +: 26];
  end

  // ISSUE
  // Jacobi quotients of layers 0 to 7 first, then the SINR quotients.
  logic        issuing;
  logic [3:0]  index;
  logic [25:0] selected;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      issuing <= 1'b0;
      index <= '0;
    end else if (norm_load) begin
      issuing <= 1'b1;
      index <= '0;
    end else if (issuing) begin
      issuing <= index != 4'(QUOTIENTS - 1);
      index <= index + 4'd1;
    end
  end

  assign selected = norms[index[2:0]];

  logic        op_valid;
  logic [1:0]  op_tag;                  // {S_D is 0, SINR}
  logic [47:0] op_numerator;
  logic [47:0] op_denominator;
  logic        op_clk;

  always_ff @(posedge clk) begin
    if (reset_active)
      op_valid <= 1'b0;
    else
      op_valid <= issuing;
  end

  cgd_clock_gate u_op_gate (
    .clk(clk),
    .enable(issuing),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_tag <= {~(|sigma_d), index[3]};
    if (index[3]) begin
      op_numerator <= {20'd0, selected, 2'b00};
      op_denominator <= {24'd0, sigma_d};
    end else begin
      op_numerator <= 48'd1 << 22;
      op_denominator <= {21'd0, 27'(selected) + 27'(sigma_d)};
    end
  end

  // DIVISION
  logic              quot_valid;
  logic [1:0]        quot_tag;
  logic [15:0]       quot_mantissa;
  logic signed [6:0] quot_exponent;
  logic              quot_zero;

  cgd_div #(
    .TAG(2)
  ) u_div (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .in_valid(op_valid),
    .in_tag(op_tag),
    .in_numerator(op_numerator),
    .in_denominator(op_denominator),
    .in_force_zero(1'b0),
    .out_valid(quot_valid),
    .out_tag(quot_tag),
    .out_mantissa(quot_mantissa),
    .out_exponent(quot_exponent),
    .out_zero(quot_zero)
  );

  // FIELDS
  // The Jacobi field keeps m without its top bit and c = 8 - e; c = 0 marks ZERO,
  // which no D can give because e <= 7.
  logic [19:0] jacobi_field;
  logic [11:0] sinr_field;
  logic [11:0] sinr_shifted;

  assign jacobi_field = quot_zero ? 20'd0 : {5'(7'sd8 - quot_exponent), quot_mantissa[14:0]};

  // m >= 2^15, so every e >= -3 clamps to 4095.
  assign sinr_shifted = 12'(quot_mantissa >> 5'(-quot_exponent));

  always_comb begin
    if (quot_tag[1])
      sinr_field = 12'd4095;
    else if (quot_zero)
      sinr_field = 12'd0;
    else if (quot_exponent >= -7'sd3)
      sinr_field = 12'd4095;
    else if (quot_exponent < -7'sd16)
      sinr_field = 12'd0;
    else
      sinr_field = sinr_shifted;
  end

  logic [20*8-1:0] jacobi_fields;
  logic [12*8-1:0] sinr_fields;
  logic            jacobi_clk;
  logic            sinr_clk;

  cgd_clock_gate u_jacobi_gate (
    .clk(clk),
    .enable(quot_valid & ~quot_tag[0]),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(jacobi_clk)
  );

  cgd_clock_gate u_sinr_gate (
    .clk(clk),
    .enable(quot_valid & quot_tag[0]),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(sinr_clk)
  );

  // Results shift in from the top, so layer 0 ends in the lowest field.
  always_ff @(posedge jacobi_clk) begin
    jacobi_fields <= {jacobi_field, jacobi_fields[20*8-1:20]};
  end

  always_ff @(posedge sinr_clk) begin
    sinr_fields <= {sinr_field, sinr_fields[12*8-1:12]};
  end

  always_comb begin
    for (int l = 0; l < 8; l++)
      word[32*l +: 32] = {sinr_fields[12*l +: 12], jacobi_fields[20*l +: 20]};
  end

endmodule
