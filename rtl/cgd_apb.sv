// APB registers on pclk with the settings and measurement crossings to the core clock.
module cgd_apb
  import cgd_pkg::*;
(
  // APB side
  input  logic         pclk,
  input  logic         apb_reset_active,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // core side
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,
  input  logic [15:0]  sent_count,
  input  logic [7:0]   loop_cycles,
  output logic         settings_valid,
  output logic [15:0]  sigma_a,
  output logic [23:0]  sigma_d
);

  // CROSSING SIGNALS
  logic        settings_req;               // toggle, pclk
  logic [39:0] settings_word;              // held while the toggle is unanswered
  logic        apb_reset_state;
  logic        measure_req;                // toggle, pclk
  logic        settings_ack;               // toggle, clk
  logic        core_reset_state;
  logic        apb_reset_echo;
  logic [23:0] measure_word;               // held while the toggle is unanswered
  logic        measure_ack;                // toggle, clk

  cgd_apb_core u_core (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .settings_req(settings_req),
    .settings_word(settings_word),
    .apb_reset_state(apb_reset_state),
    .measure_req(measure_req),
    .sent_count(sent_count),
    .loop_cycles(loop_cycles),
    .settings_ack(settings_ack),
    .core_reset_state(core_reset_state),
    .apb_reset_echo(apb_reset_echo),
    .settings_valid(settings_valid),
    .sigma_a(sigma_a),
    .sigma_d(sigma_d),
    .measure_ack(measure_ack),
    .measure_word(measure_word)
  );

  // SYNCHRONIZERS
  logic ack_seen;
  logic core_in_reset;
  logic core_sees_apb_reset;
  logic core_valid_seen;
  logic measure_ack_seen;

  cgd_sync u_sync_ack (
    .clk(pclk),
    .async_in(settings_ack),
    .sync_out(ack_seen)
  );

  cgd_sync u_sync_core_reset (
    .clk(pclk),
    .async_in(core_reset_state),
    .sync_out(core_in_reset)
  );

  cgd_sync u_sync_echo (
    .clk(pclk),
    .async_in(apb_reset_echo),
    .sync_out(core_sees_apb_reset)
  );

  cgd_sync u_sync_valid (
    .clk(pclk),
    .async_in(settings_valid),
    .sync_out(core_valid_seen)
  );

  cgd_sync u_sync_measure (
    .clk(pclk),
    .async_in(measure_ack),
    .sync_out(measure_ack_seen)
  );

  always_ff @(posedge pclk)
    apb_reset_state <= apb_reset_active;

  // DECODE
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_SIGMA2_A = 12'h010;
  localparam logic [11:0] ADDR_SIGMA2_D = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_MEASURE = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h43474401;

  logic        access;
  logic        hit_sigma_a;
  logic        hit_sigma_d;
  logic        mapped;
  logic        error;
  logic        write_a;
  logic        write_d;
  logic [15:0] reg_sigma_a;
  logic [23:0] reg_sigma_d;
  logic [23:0] reg_measure;
  logic        pending;
  logic        busy;
  logic [31:0] read_value;

  assign pready = ~apb_reset_active;
  assign access = psel & penable & ~apb_reset_active;
  assign hit_sigma_a = (paddr == ADDR_SIGMA2_A);
  assign hit_sigma_d = (paddr == ADDR_SIGMA2_D);
  assign mapped = (paddr == ADDR_ID) | (paddr == ADDR_CONFIG) | hit_sigma_a | hit_sigma_d
                | (paddr == ADDR_STATUS) | (paddr == ADDR_MEASURE);
  assign error = ~mapped | (pwrite & ~hit_sigma_a & ~hit_sigma_d);
  assign pslverr = access & error;
  assign write_a = access & pwrite & hit_sigma_a;
  assign write_d = access & pwrite & hit_sigma_d;

  always_comb begin
    case (paddr)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_CONFIG:   read_value = 32'(LANES);
      ADDR_SIGMA2_A: read_value = {16'd0, reg_sigma_a};
      ADDR_SIGMA2_D: read_value = {8'd0, reg_sigma_d};
      ADDR_STATUS:   read_value = {29'd0, core_valid_seen, core_in_reset, pending | busy};
      ADDR_MEASURE:  read_value = {reg_measure[23:8], 8'd0, reg_measure[7:0]};
      default:       read_value = 32'd0;
    endcase
  end

  assign prdata = (access & ~pwrite) ? read_value : 32'd0;

  // SIGMA REGISTERS
  logic sigma_a_gclk;
  logic sigma_d_gclk;

  cgd_clock_gate u_sigma_a_gate (
    .clk(pclk),
    .enable(write_a),
    .reset_active(apb_reset_active),
    .scan_en(scan_en),
    .gclk(sigma_a_gclk)
  );

  cgd_clock_gate u_sigma_d_gate (
    .clk(pclk),
    .enable(write_d),
    .reset_active(apb_reset_active),
    .scan_en(scan_en),
    .gclk(sigma_d_gclk)
  );

  always_ff @(posedge sigma_a_gclk) begin
    if (apb_reset_active)
      reg_sigma_a <= 16'd0;
    else
      reg_sigma_a <= pwdata[15:0];
  end

  always_ff @(posedge sigma_d_gclk) begin
    if (apb_reset_active)
      reg_sigma_d <= 24'd0;
    else
      reg_sigma_d <= pwdata[23:0];
  end

  // SETTINGS SEND
  // A transfer starts only when the core is out of reset and has been seen to
  // see the APB side out of reset, because until then the core drops the
  // request. The word is loaded a cycle before the toggle flips.
  logic echo_passed;                       // the echo of this APB reset has been seen
  logic send_armed;
  logic send_start;
  logic word_gclk;

  assign busy = send_armed | (settings_req != ack_seen);
  assign send_start = pending & ~busy & ~core_in_reset & echo_passed & ~core_sees_apb_reset;

  always_ff @(posedge pclk) begin
    if (apb_reset_active) begin
      pending <= 1'b1;
      echo_passed <= 1'b0;
      send_armed <= 1'b0;
      settings_req <= 1'b0;
    end else begin
      if (write_a || write_d || core_in_reset)
        pending <= 1'b1;
      else if (send_start)
        pending <= 1'b0;
      if (core_sees_apb_reset)
        echo_passed <= 1'b1;
      send_armed <= send_start;
      if (send_armed)
        settings_req <= ~settings_req;
    end
  end

  cgd_clock_gate u_word_gate (
    .clk(pclk),
    .enable(send_start),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(word_gclk)
  );

  always_ff @(posedge word_gclk)
    settings_word <= {reg_sigma_d, reg_sigma_a};

  // MEASURE RECEIVE
  // The first answer after an APB reset is not taken, because the core word
  // behind it may never have been loaded.
  logic measure_answer;
  logic measure_armed;
  logic measure_gclk;

  assign measure_answer = (measure_ack_seen == measure_req);

  always_ff @(posedge pclk) begin
    if (apb_reset_active) begin
      measure_req <= 1'b0;
      measure_armed <= 1'b0;
    end else if (measure_answer) begin
      measure_req <= ~measure_req;
      measure_armed <= 1'b1;
    end
  end

  cgd_clock_gate u_measure_gate (
    .clk(pclk),
    .enable(measure_answer & measure_armed),
    .reset_active(apb_reset_active),
    .scan_en(scan_en),
    .gclk(measure_gclk)
  );

  always_ff @(posedge measure_gclk) begin
    if (apb_reset_active)
      reg_measure <= 24'd0;
    else
      reg_measure <= measure_word;
  end

endmodule
