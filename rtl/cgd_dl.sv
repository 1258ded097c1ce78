// Downlink multiplexer and one output station per slice, two cycles from input to slice pins.
module cgd_dl
  import cgd_pkg::*;
(
  input  logic          clk,
  input  logic          reset_active,
  input  logic          scan_en,

  // scheduled beats
  input  logic          dir_valid,
  input  logic [2:0]    dir_prb,
  input  logic [255:0]  dir_data,
  input  logic          mfst_valid,
  input  logic [2:0]    mfst_prb,
  input  logic          ysmp_valid,
  input  logic [1:0]    ysmp_slice,
  input  logic          ysmp_group,
  input  logic [255:0]  ysmp_data,

  // channel rows
  input  logic          row_valid,
  input  logic [1:0]    row_slice,
  input  logic [6:0]    row_addr,
  input  logic [191:0]  row_data,
  output logic          row_ready,

  // slice pins, slice s in [2s+1:2s], [8s+7:8s] and [256s+255:256s]
  output logic [3:0]    slice_rst_n,
  output logic [3:0]    dl_valid,
  output logic [7:0]    dl_kind,
  output logic [31:0]   dl_addr,
  output logic [1023:0] dl_data
);

  // INPUT STAGE
  // Scheduled beats share one register, because at most one of them comes in a
  // cycle. A row takes any cycle that no scheduled beat uses in its slice.
  logic         sched_any;
  logic         sched_valid;
  logic         sched_broadcast;           // DIR and MFST go to every slice
  logic [1:0]   sched_slice;
  logic [1:0]   sched_kind;
  logic [7:0]   sched_addr;
  logic [255:0] sched_data;
  logic         sched_gclk;
  logic         row_move;
  logic         row_stage_valid;
  logic [1:0]   row_stage_slice;
  logic [6:0]   row_stage_addr;
  logic [191:0] row_stage_data;
  logic         row_gclk;

  assign sched_any = dir_valid | mfst_valid | ysmp_valid;
  assign row_ready = ~(dir_valid | mfst_valid | (ysmp_valid & (ysmp_slice == row_slice)));
  assign row_move = row_valid & row_ready;

  cgd_clock_gate u_sched_gate (
    .clk(clk),
    .enable(sched_any),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(sched_gclk)
  );

  always_ff @(posedge sched_gclk) begin
    sched_broadcast <= ~ysmp_valid;
    sched_slice <= ysmp_slice;
    sched_data <= ysmp_valid ? ysmp_data : dir_data;
    if (dir_valid) begin
      sched_kind <= DL_DIR;
      sched_addr <= {5'd0, dir_prb};
    end else if (mfst_valid) begin
      sched_kind <= DL_MFST;
      sched_addr <= {5'd0, mfst_prb};
    end else begin
      sched_kind <= DL_YSMP;
      sched_addr <= {7'd0, ysmp_group};
    end
  end

  cgd_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_move),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    row_stage_slice <= row_slice;
    row_stage_addr <= row_addr;
    row_stage_data <= row_data;
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      sched_valid <= 1'b0;
      row_stage_valid <= 1'b0;
    end else begin
      sched_valid <= sched_any;
      row_stage_valid <= row_move;
    end
  end

  // SLICE STATIONS
  for (genvar s = 0; s < 4; s++) begin : g_station
    logic         take_sched;
    logic         take_row;
    logic         station_gclk;
    logic [1:0]   kind;
    logic [7:0]   addr;
    logic [255:0] data;

    assign take_sched = sched_valid & (sched_broadcast | (sched_slice == 2'(s)));
    assign take_row = row_stage_valid & (row_stage_slice == 2'(s));

    cgd_clock_gate u_station_gate (
      .clk(clk),
      .enable(take_sched | take_row),
      .reset_active(1'b0),
      .scan_en(scan_en),
      .gclk(station_gclk)
    );

    always_ff @(posedge station_gclk) begin
      if (take_sched) begin
        kind <= sched_kind;
        addr <= sched_addr;
        data <= sched_data;
      end else begin
        kind <= DL_CHAN;
        addr <= {1'b0, row_stage_addr};
        data <= {64'd0, row_stage_data};
      end
    end

    assign dl_kind[2 * s +: 2] = kind;
    assign dl_addr[8 * s +: 8] = addr;
    assign dl_data[256 * s +: 256] = data;

    always_ff @(posedge clk) begin
      if (reset_active)
        dl_valid[s] <= 1'b0;
      else
        dl_valid[s] <= take_sched | take_row;
    end

    // The slices take the core reset from a register beside their station.
    always_ff @(posedge clk)
      slice_rst_n[s] <= ~reset_active;

    only_one_beat: assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
      !(take_sched && take_row));
  end

  // CHECKS
  one_scheduled_beat: assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
    $onehot0({dir_valid, mfst_valid, ysmp_valid}));

endmodule
