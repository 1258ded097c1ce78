`timescale 1ns/1ps

module cgd_top_scan_tb;

  localparam int CHAINS = 40;
  localparam int PCLK_CHAIN = 39;                 // every other chain shifts on clk
  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 256;                    // bits checked at each scan_out once its chain is full

  // TOP PORTS
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [63:0] chan_tdata;
  logic chan_tvalid;
  logic chan_tready;
  logic chan_tlast;
  logic chan_tuser;
  logic [63:0] rx_tdata;
  logic rx_tvalid;
  logic rx_tready;
  logic rx_tlast;
  logic rx_tuser;
  logic [63:0] eq_tdata;
  logic eq_tvalid;
  logic eq_tready;
  logic eq_tlast;
  logic eq_tuser;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  cgd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .chan_tdata(chan_tdata),
    .chan_tvalid(chan_tvalid),
    .chan_tready(chan_tready),
    .chan_tlast(chan_tlast),
    .chan_tuser(chan_tuser),
    .rx_tdata(rx_tdata),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .eq_tdata(eq_tdata),
    .eq_tvalid(eq_tvalid),
    .eq_tready(eq_tready),
    .eq_tlast(eq_tlast),
    .eq_tuser(eq_tuser),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT CLOCKS
  // Each clock runs at the 10 ns shift period only while its own chains shift and
  // rests low otherwise, so that a flop on the wrong clock breaks its chain.
  logic clk_running = 1'b0;
  logic pclk_running = 1'b0;

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
  end
  always #5 clk = clk_running & ~clk;
  always #5 pclk = pclk_running & ~pclk;

  // PATTERNS
  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + WINDOW];
  int errors;
  int checked [CHAINS];
  int steps [2];
  bit [31:0] rng_state;

  function automatic bit rng_bit();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state[7];
  endfunction

  function automatic bit on_pclk(int chain);
    return chain == PCLK_CHAIN;
  endfunction

  function automatic void report(int chain, string what);
    errors++;
    if (errors <= 10)
      $display("chain %0d: %s", chain, what);
  endfunction

  // The clock starts from rest with bit 0 at scan_in, so bit k enters at rising
  // edge k. After edge t the last flop of a chain of N holds bit t - N + 1,
  // inverted once per flop, and after edge N - 2 scan_out still shows the unknown
  // power-up state. scan_out is sampled before the next edge, while scan_in
  // changes at the falling edge.
  task automatic shift(bit pclk_domain);
    logic expected;
    for (int step = 0; step < steps[pclk_domain]; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (on_pclk(chain) == pclk_domain)
          scan_in[chain] = pattern[chain][step];
      if (pclk_domain) begin
        pclk_running = 1'b1;
        @(posedge pclk);
      end else begin
        clk_running = 1'b1;
        @(posedge clk);
      end
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_pclk(chain) != pclk_domain) continue;
        if (step == length[chain] - 2 && scan_out[chain] !== 1'bx)
          report(chain, $sformatf("scan_out is %b after edge %0d, so the chain is shorter than %0d flops",
                                  scan_out[chain], step, length[chain]));
        if (step >= length[chain] - 1 && checked[chain] < WINDOW) begin
          expected = pattern[chain][step - length[chain] + 1] ^ length[chain][0];
          if (scan_out[chain] !== expected)
            report(chain, $sformatf("scan_out is %b after edge %0d, expected %b (bit %0d of the pattern, %0d flops)",
                                    scan_out[chain], step, expected, step - length[chain] + 1, length[chain]));
          checked[chain]++;
        end
      end
      if (pclk_domain) @(negedge pclk);
      else @(negedge clk);
    end
    clk_running = 1'b0;
    pclk_running = 1'b0;
  endtask

  initial begin
    int seed;
    string name;

    errors = 0;
    steps = '{0, 0};
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 32'h9e3779b9 ^ seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 2 || length[chain] > MAX_LENGTH) begin
        $error("no valid +length%0d (2 to %0d flops)", chain, MAX_LENGTH);
        $display("BENCH FAIL");
        $finish;
      end
      if (length[chain] + WINDOW > steps[on_pclk(chain)]) steps[on_pclk(chain)] = length[chain] + WINDOW;
      checked[chain] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      for (int step = 0; step < steps[on_pclk(chain)]; step++)
        pattern[chain][step] = rng_bit();

    // Shift mode from the start, with the resets released and the functional inputs at rest
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b1;
    presetn = 1'b1;
    chan_tdata = '0;
    chan_tvalid = 1'b0;
    chan_tlast = 1'b0;
    chan_tuser = 1'b0;
    rx_tdata = '0;
    rx_tvalid = 1'b0;
    rx_tlast = 1'b0;
    rx_tuser = 1'b0;
    eq_tready = 1'b0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;

    // CLK CHAINS, THEN THE PCLK CHAIN
    shift(1'b0);
    #20;
    shift(1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops on %s, %0d bits checked at scan_out[%0d], %s", chain, length[chain],
               on_pclk(chain) ? "pclk" : "clk", checked[chain], chain, length[chain][0] ? "inverted" : "true");
      if (checked[chain] != WINDOW) errors++;
    end
    $display("shifts: %0d edges of clk, %0d of pclk", steps[0], steps[1]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches at the scan outputs", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
