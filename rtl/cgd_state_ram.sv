// One state memory with its requesters merged onto the single port and its read data registered.
module cgd_state_ram #(
  parameter int REQUESTERS = 2
) (
  input  logic                    clk,
  input  logic                    reset_active,
  input  logic                    scan_en,
  input  logic [REQUESTERS-1:0]   request,
  input  logic [REQUESTERS-1:0]   write,
  input  logic [REQUESTERS*6-1:0] address,
  input  logic [255:0]            write_data,
  output logic [255:0]            read_data       // two cycles after the read request
);

  logic       ce;
  logic       we;
  logic [5:0] addr;
  logic       read_pending;
  logic [255:0] macro_data;
  logic       read_clk;

  // PORT MERGE
  always_comb begin
    addr = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (request[i])
        addr = addr | address[6*i +: 6];
    end
  end

  assign ce = |request;
  assign we = |(request & write);

  fakeram7_64x256 u_macro (
    .rd_out(macro_data),
    .addr_in(addr),
    .we_in(we),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(ce)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (reset_active)
      read_pending <= 1'b0;
    else
      read_pending <= ce & ~we;
  end

  cgd_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // The fixed schedule and the output grant must never meet on the port.
  assert property (@(posedge clk) disable iff (reset_active !== 1'b0) $onehot0(request))
    else $error("cgd_state_ram: port asked for twice in one cycle (request %b)", request);

endmodule
