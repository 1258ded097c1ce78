// One y-buffer macro with a read request from the scheduler and a write request from the receive stream.
module cgd_ybuf_ram (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  logic       chip_enable;
  logic [7:0] address;

  assign chip_enable = rd_en | wr_en;
  assign address = wr_en ? wr_addr : rd_addr;

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(wr_en),
    .addr_in(address),
    .wd_in(wr_data),
    .rd_out(rd_data)
  );

  // SINGLE PORT CHECK
  single_port_check: assert property (@(posedge clk) !(rd_en === 1'b1 && wr_en === 1'b1));

endmodule
