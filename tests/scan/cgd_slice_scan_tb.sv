`timescale 1ns/1ps

module cgd_slice_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 256;                    // bits checked at each scan_out once its chain is full

  // SLICE PORTS
  logic clk;
  logic rst_n;
  logic dl_valid;
  logic [1:0] dl_kind;
  logic [7:0] dl_addr;
  logic [255:0] dl_data;
  logic ul_valid;
  logic [1:0] ul_kind;
  logic [383:0] ul_data;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  cgd_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .dl_valid(dl_valid),
    .dl_kind(dl_kind),
    .dl_addr(dl_addr),
    .dl_data(dl_data),
    .ul_valid(ul_valid),
    .ul_kind(ul_kind),
    .ul_data(ul_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT CLOCK
  initial clk = 1'b0;
  always #5 clk = ~clk;

  // PATTERNS
  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + WINDOW];
  int longest;
  int errors;
  int checked [CHAINS];
  bit [31:0] rng_state;

  function automatic bit rng_bit();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state[7];
  endfunction

  initial begin
    int seed;
    string name;
    logic expected;

    errors = 0;
    longest = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 32'h9e3779b9 ^ seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("no valid +length%0d (1 to %0d flops)", chain, MAX_LENGTH);
        $display("BENCH FAIL");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      checked[chain] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      for (int step = 0; step < longest + WINDOW; step++)
        pattern[chain][step] = rng_bit();

    // Shift mode from the start; the functional inputs rest.
    scan_en = 1'b1;
    rst_n = 1'b1;
    dl_valid = 1'b0;
    dl_kind = '0;
    dl_addr = '0;
    dl_data = '0;
    scan_in = '0;

    // Bit k enters at rising edge k. After edge t the last flop of a chain of N
    // holds bit t - N + 1, inverted once per flop. scan_out is sampled before the
    // next edge, while scan_in changes at the falling edge.
    for (int step = 0; step < longest + WINDOW; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][step];
      @(posedge clk);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= length[chain] - 1 && checked[chain] < WINDOW) begin
          expected = pattern[chain][step - length[chain] + 1] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("chain %0d: scan_out is %b after edge %0d, expected %b (bit %0d of the pattern, %0d flops)",
                       chain, scan_out[chain], step, expected, step - length[chain] + 1, length[chain]);
          end
          checked[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked at scan_out[%0d], %s", chain, length[chain],
               checked[chain], chain, length[chain][0] ? "inverted" : "true");
      if (checked[chain] != WINDOW) errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches at the scan outputs", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
