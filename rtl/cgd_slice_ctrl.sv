// Slice control: command decode, the row sequence of each pass and the uplink beats.
module cgd_slice_ctrl (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,
  input  logic         dl_valid,       // downlink beat at the input register
  input  logic [1:0]   dl_kind,
  input  logic [6:0]   dl_addr,
  input  logic [383:0] sums,
  input  logic [191:0] norms,
  output logic         chan_wr_en,
  output logic [6:0]   chan_wr_addr,
  output logic         fwd_rd_en,
  output logic [6:0]   fwd_rd_addr,
  output logic         herm_rd_en,
  output logic [6:0]   herm_rd_addr,
  output logic         p_capture,
  output logic         p_start,
  output logic         y_load,
  output logic         y_group,
  output logic [3:0]   y_row,
  output logic         use_y,
  output logic         acc_enable,
  output logic         acc_first,
  output logic         acc_mf,
  output logic         norm_enable,
  output logic         norm_first,
  output logic         out_mf,
  output logic         ul_valid,
  output logic [1:0]   ul_kind,
  output logic [383:0] ul_data
);

  // Stage k holds row r of a pass in cycle k + r after the command was at the slice's
  // pins. Stage 2 is the row counter and drives the forward read. The later stages delay
  // it for the Hermitian read and the y select (6), the accumulators (10, 11) and the
  // norm beat (12).
  localparam int FIRST = 2;
  localparam int LAST = 12;
  localparam int HERM_READ = 6;
  localparam int Y_READ = 6;
  localparam int SUMS_OUT = 11;
  localparam int NORMS_OUT = 12;
  localparam logic [3:0] LAST_ROW = 4'(cgd_pkg::ROWS - 1);

  logic                        pass_start;
  logic                        pass_mf;
  logic                        counter_clk;
  logic                        count_valid;
  logic                        count_mf;
  logic [3:0]                  count_row;
  logic [2:0]                  count_slot;
  logic [LAST:FIRST+1]         pipe_valid;
  logic [LAST:FIRST+1]         pipe_mf;
  logic [LAST:FIRST+1][3:0]    pipe_row;
  logic [HERM_READ:FIRST+1][2:0] pipe_slot;
  logic [LAST:FIRST]           stage_valid;
  logic [LAST:FIRST]           stage_mf;
  logic [LAST:FIRST][3:0]      stage_row;
  logic [HERM_READ:FIRST][2:0] stage_slot;
  logic                        beat_sums;
  logic                        beat_norms;
  logic                        ul_clk;

  // COMMAND DECODE
  assign pass_start = dl_valid && (dl_kind == cgd_pkg::DL_DIR || dl_kind == cgd_pkg::DL_MFST);
  assign pass_mf = dl_kind == cgd_pkg::DL_MFST;
  assign chan_wr_en = dl_valid && dl_kind == cgd_pkg::DL_CHAN;
  assign chan_wr_addr = dl_addr[6:0];
  assign p_capture = dl_valid && dl_kind == cgd_pkg::DL_DIR;
  assign y_load = dl_valid && dl_kind == cgd_pkg::DL_YSMP;
  assign y_group = dl_addr[0];

  // ROW COUNTER
  always_ff @(posedge clk) begin
    if (reset_active) begin
      count_valid <= 1'b0;
    end else if (pass_start) begin
      count_valid <= 1'b1;
    end else if (count_row == LAST_ROW) begin
      count_valid <= 1'b0;
    end
  end

  cgd_clock_gate u_counter_gate (
    .clk(clk),
    .enable(pass_start || count_valid),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (pass_start) begin
      count_mf <= pass_mf;
      count_row <= 4'd0;
      count_slot <= dl_addr[2:0];
    end else begin
      count_row <= count_row + 4'd1;
    end
  end

  // ROW PIPELINE
  assign stage_valid = {pipe_valid, count_valid};
  assign stage_mf = {pipe_mf, count_mf};
  assign stage_row = {pipe_row, count_row};
  assign stage_slot = {pipe_slot, count_slot};

  always_ff @(posedge clk) begin
    if (reset_active) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= stage_valid[LAST-1:FIRST];
    end
  end

  always_ff @(posedge clk) begin
    pipe_mf <= stage_mf[LAST-1:FIRST];
    pipe_row <= stage_row[LAST-1:FIRST];
    pipe_slot <= stage_slot[HERM_READ-1:FIRST];
  end

  // CHANNEL STORE READS
  assign fwd_rd_en = stage_valid[FIRST] && !stage_mf[FIRST];
  assign fwd_rd_addr = {stage_slot[FIRST], stage_row[FIRST]};
  assign herm_rd_en = stage_valid[HERM_READ];
  assign herm_rd_addr = {stage_slot[HERM_READ], stage_row[HERM_READ]};

  // ARRAY CONTROLS
  assign p_start = stage_valid[3] && !stage_mf[3] && stage_row[3] == 4'd0;
  assign y_row = stage_row[Y_READ];
  assign use_y = stage_mf[Y_READ+1];
  assign acc_enable = stage_valid[10];
  assign acc_first = stage_row[10] == 4'd0;
  assign acc_mf = stage_mf[10];
  assign norm_enable = stage_valid[11] && stage_mf[11];
  assign norm_first = stage_row[11] == 4'd0;
  assign out_mf = stage_mf[11];

  // UPLINK BEATS
  assign beat_sums = stage_valid[SUMS_OUT] && stage_row[SUMS_OUT] == LAST_ROW;
  assign beat_norms = stage_valid[NORMS_OUT] && stage_mf[NORMS_OUT] && stage_row[NORMS_OUT] == LAST_ROW;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      ul_valid <= 1'b0;
      ul_kind <= cgd_pkg::UL_APROD;
    end else begin
      ul_valid <= beat_sums || beat_norms;
      if (beat_norms) begin
        ul_kind <= cgd_pkg::UL_NORM;
      end else if (out_mf) begin
        ul_kind <= cgd_pkg::UL_MF;
      end else begin
        ul_kind <= cgd_pkg::UL_APROD;
      end
    end
  end

  cgd_clock_gate u_ul_gate (
    .clk(clk),
    .enable(beat_sums || beat_norms),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(ul_clk)
  );

  always_ff @(posedge ul_clk) begin
    ul_data <= beat_norms ? {192'd0, norms} : sums;
  end

  // LATENCY FIGURES
  // The top's schedule is built on the package figures, which must follow these stages.
  initial begin
    latency_figures: assert (SUMS_OUT + cgd_pkg::ROWS == cgd_pkg::SLICE_LAT
                             && HERM_READ + cgd_pkg::ROWS - 1 == cgd_pkg::SLICE_LAST_READ);
  end

  // RULES OF THE TOP
  // The rules hold only once the top has held the slice in reset for 16 cycles. At
  // power-up, until the top's own reset reaches it, the top's commands and the
  // slice's reset line carry random values. These registers feed only the checks.
  logic [4:0] reset_cycles;
  logic       rules_armed;

  initial reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (!reset_cycles[4])
      reset_cycles <= reset_active ? reset_cycles + 5'd1 : 5'd0;
  end

  assign rules_armed = reset_cycles[4];

  // Pass commands at least S cycles apart, so the row counter is free or on its last row.
  pass_spacing: assert property (@(posedge clk) disable iff (reset_active !== 1'b0 || !rules_armed)
    pass_start |-> !(count_valid && count_row != LAST_ROW));

  // No YSMP beat while a matched-filter pass has y reads to come. The beat changes the
  // y registers for reads from the next cycle on, and stage 6 makes the reads.
  ysmp_after_y_reads: assert property (@(posedge clk) disable iff (reset_active !== 1'b0 || !rules_armed)
    y_load |-> !(|(stage_valid[Y_READ-1:FIRST] & stage_mf[Y_READ-1:FIRST])
                 || (stage_valid[Y_READ] && stage_mf[Y_READ] && stage_row[Y_READ] != LAST_ROW)));

endmodule
