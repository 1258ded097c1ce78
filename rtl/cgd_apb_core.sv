// Core side of the register crossings: the settings register, its valid flag and the measurement word.
module cgd_apb_core (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,

  // from the APB side
  input  logic         settings_req,
  input  logic [39:0]  settings_word,
  input  logic         apb_reset_state,
  input  logic         measure_req,

  // measured values
  input  logic [15:0]  sent_count,
  input  logic [7:0]   loop_cycles,

  // to the APB side
  output logic         settings_ack,
  output logic         core_reset_state,
  output logic         apb_reset_echo,
  output logic         measure_ack,
  output logic [23:0]  measure_word,

  // settings in use
  output logic         settings_valid,
  output logic [15:0]  sigma_a,
  output logic [23:0]  sigma_d
);

  // SYNCHRONIZERS
  logic request_seen;
  logic apb_in_reset;
  logic measure_seen;

  cgd_sync u_sync_request (
    .clk(clk),
    .async_in(settings_req),
    .sync_out(request_seen)
  );

  cgd_sync u_sync_apb_reset (
    .clk(clk),
    .async_in(apb_reset_state),
    .sync_out(apb_in_reset)
  );

  cgd_sync u_sync_measure (
    .clk(clk),
    .async_in(measure_req),
    .sync_out(measure_seen)
  );

  always_ff @(posedge clk) begin
    core_reset_state <= reset_active;
    apb_reset_echo <= apb_in_reset;
  end

  // SETTINGS RECEIVE
  // The acknowledge follows the request in every cycle. The word is taken only
  // when both sides are out of reset, so a request seen during either reset is
  // dropped and the current toggle becomes the reference.
  logic settings_take;
  logic settings_gclk;

  assign settings_take = (request_seen != settings_ack) & ~apb_in_reset & ~reset_active;

  always_ff @(posedge clk)
    settings_ack <= request_seen;

  cgd_clock_gate u_settings_gate (
    .clk(clk),
    .enable(settings_take),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(settings_gclk)
  );

  always_ff @(posedge settings_gclk) begin
    if (reset_active) begin
      sigma_a <= 16'd0;
      sigma_d <= 24'd0;
    end else begin
      sigma_a <= settings_word[15:0];
      sigma_d <= settings_word[39:16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active)
      settings_valid <= 1'b0;
    else if (settings_take)
      settings_valid <= 1'b1;
  end

  // MEASURE SEND
  // The word has no reset. It changes only when a request is answered, so the
  // APB side never samples it while it moves.
  logic measure_take;
  logic measure_gclk;

  assign measure_take = (measure_seen != measure_ack) & ~reset_active;

  always_ff @(posedge clk) begin
    if (reset_active)
      measure_ack <= 1'b0;
    else if (measure_take)
      measure_ack <= measure_seen;
  end

  cgd_clock_gate u_measure_gate (
    .clk(clk),
    .enable(measure_take),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(measure_gclk)
  );

  always_ff @(posedge measure_gclk)
    measure_word <= {sent_count, loop_cycles};

endmodule
