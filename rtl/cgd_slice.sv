// One slice of the detector: channel store and product arrays for a group of 16 antennas.
module cgd_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dl_valid,
  input  logic [1:0]   dl_kind,
  input  logic [7:0]   dl_addr,
  input  logic [255:0] dl_data,
  output logic         ul_valid,
  output logic [1:0]   ul_kind,
  output logic [383:0] ul_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         reset_active;
  logic         dl_valid_q;
  logic [1:0]   dl_kind_q;
  logic [6:0]   dl_addr_q;
  logic [255:0] dl_data_q;
  logic         chan_wr_en;
  logic [6:0]   chan_wr_addr;
  logic         fwd_rd_en;
  logic [6:0]   fwd_rd_addr;
  logic [191:0] fwd_row;
  logic         herm_rd_en;
  logic [6:0]   herm_rd_addr;
  logic [191:0] herm_row;
  logic         p_capture;
  logic         p_start;
  logic         y_load;
  logic         y_group;
  logic [3:0]   y_row;
  logic [31:0]  y_sample;
  logic [39:0]  t;
  logic         use_y;
  logic         acc_enable;
  logic         acc_first;
  logic         acc_mf;
  logic         norm_enable;
  logic         norm_first;
  logic         out_mf;
  logic [383:0] sums;
  logic [191:0] norms;

  // BOUNDARY REGISTERS
  always_ff @(posedge clk) begin
    reset_active <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      dl_valid_q <= 1'b0;
    end else begin
      dl_valid_q <= dl_valid;
    end
  end

  always_ff @(posedge clk) begin
    dl_kind_q <= dl_kind;
    dl_addr_q <= dl_addr[6:0];
    dl_data_q <= dl_data;
  end

  // The chains are stitched into the netlist by the layout flow.
  assign scan_out = '0;

  // CONTROL
  cgd_slice_ctrl u_ctrl (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .dl_valid(dl_valid_q),
    .dl_kind(dl_kind_q),
    .dl_addr(dl_addr_q),
    .sums(sums),
    .norms(norms),
    .chan_wr_en(chan_wr_en),
    .chan_wr_addr(chan_wr_addr),
    .fwd_rd_en(fwd_rd_en),
    .fwd_rd_addr(fwd_rd_addr),
    .herm_rd_en(herm_rd_en),
    .herm_rd_addr(herm_rd_addr),
    .p_capture(p_capture),
    .p_start(p_start),
    .y_load(y_load),
    .y_group(y_group),
    .y_row(y_row),
    .use_y(use_y),
    .acc_enable(acc_enable),
    .acc_first(acc_first),
    .acc_mf(acc_mf),
    .norm_enable(norm_enable),
    .norm_first(norm_first),
    .out_mf(out_mf),
    .ul_valid(ul_valid),
    .ul_kind(ul_kind),
    .ul_data(ul_data)
  );

  // CHANNEL STORE
  cgd_chan_ram u_fwd_ram (
    .clk(clk),
    .reset_active(reset_active),
    .wr_en(chan_wr_en),
    .wr_addr(chan_wr_addr),
    .wr_data(dl_data_q[191:0]),
    .rd_en(fwd_rd_en),
    .rd_addr(fwd_rd_addr),
    .rd_data(fwd_row)
  );

  cgd_chan_ram u_herm_ram (
    .clk(clk),
    .reset_active(reset_active),
    .wr_en(chan_wr_en),
    .wr_addr(chan_wr_addr),
    .wr_data(dl_data_q[191:0]),
    .rd_en(herm_rd_en),
    .rd_addr(herm_rd_addr),
    .rd_data(herm_row)
  );

  // ARRAYS
  cgd_fwd_array u_fwd (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .p_data(dl_data_q),
    .p_capture(p_capture),
    .p_start(p_start),
    .row_data(fwd_row),
    .t(t)
  );

  cgd_y_regs u_y (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .load(y_load),
    .group(y_group),
    .data(dl_data_q),
    .row(y_row),
    .sample(y_sample)
  );

  cgd_herm_array u_herm (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .row_data(herm_row),
    .t(t),
    .y(y_sample),
    .use_y(use_y),
    .acc_enable(acc_enable),
    .acc_first(acc_first),
    .acc_mf(acc_mf),
    .norm_enable(norm_enable),
    .norm_first(norm_first),
    .out_mf(out_mf),
    .sums(sums),
    .norms(norms)
  );

endmodule
