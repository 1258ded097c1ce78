// Shared sizes and schedule constants of the detector.
package cgd_pkg;

  // SIZE
  localparam int LANES = 8;
  localparam int ROWS = 16;                       // antenna rows per slice
  localparam int LAYERS = 8;
  localparam int S = 128 / LANES;                 // pass length
  localparam int II = 512 / LANES;                // initiation interval

  // SCHEDULE
  localparam int P = 80;                          // CG iteration period
  localparam int Q = P;                           // matched filter to steepest descent
  localparam int LOOP_BOUND = 80 + 256 / LANES;

  // DOWNLINK AND SLICE LATENCIES
  localparam int DL_LAT = 2;                      // cgd_dl input to slice input pins
  localparam int SLICE_LAT = 27;                  // slice input pins to uplink beat at its pins
  localparam int SLICE_LAST_READ = 21;            // slice input pins to its last channel read

  // DOWNLINK KINDS
  localparam logic [1:0] DL_DIR = 2'd0;
  localparam logic [1:0] DL_YSMP = 2'd1;
  localparam logic [1:0] DL_CHAN = 2'd2;
  localparam logic [1:0] DL_MFST = 2'd3;

  // UPLINK KINDS
  localparam logic [1:0] UL_APROD = 2'd0;
  localparam logic [1:0] UL_MF = 2'd1;
  localparam logic [1:0] UL_NORM = 2'd2;

endpackage
