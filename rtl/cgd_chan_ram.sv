// One copy of the channel store: three register-file macros side by side, with registered read data.
module cgd_chan_ram (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [191:0] wr_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [191:0] rd_data      // word read two edges after rd_en
);

  logic [191:0] macro_data;

  // MACROS
  for (genvar m = 0; m < 3; m++) begin : g_macro
    fakeregfile_128x64 u_macro (
      .wclk(clk),
      .rclk(clk),
      .waddr_in(wr_addr),
      .raddr_in(rd_addr),
      .wen_in(wr_en),
      .ren_in(rd_en),
      .wdata_in(wr_data[64*m +: 64]),
      .wmask_in({64{1'b1}}),
      .rdata_out(macro_data[64*m +: 64])
    );
  end

  // OUTPUT REGISTER
  // The macro's clock-to-output leaves too little of the cycle for logic, so its word
  // is only registered here, next to the macros.
  always_ff @(posedge clk) begin
    rd_data <= macro_data;
  end

  // PORT CHECKS
  // Each port has one requester here. A double booking of the read port is a pass
  // spacing fault, which the slice control checks.
  enables_known: assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
    !$isunknown({wr_en, rd_en}));
  no_read_write_meet: assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
    !(wr_en && rd_en && wr_addr == rd_addr));

endmodule
