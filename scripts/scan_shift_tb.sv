`timescale 1ns/10ps

module scan_shift_tb;
  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int EXTRA = 64;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [255:0] cost_data;
  logic        cost_valid;
  logic        cost_first;
  logic        cost_last;
  logic [6:0]  cost_width;
  logic [7:0]  cost_offset;
  logic        feat_ready;

  // shift mode at 100 MHz
  always #5 clk = ~clk;

  cvb dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .feat_valid  (1'b0),
    .feat_ready  (feat_ready),
    .feat_data   (64'd0),
    .cost_valid  (cost_valid),
    .cost_ready  (1'b0),
    .cost_data   (cost_data),
    .cost_first  (cost_first),
    .cost_last   (cost_last),
    .cost_width  (cost_width),
    .cost_offset (cost_offset)
  );

  int longest;
  int errors [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      errors[chain] = 0;
    end

    // Each chain gets its own random pattern. After exactly its length in
    // cycles, each bit must leave scan_out, inverted when the chain holds an
    // odd number of inversions.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          if (scan_out[chain] !== (pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain]);
            end
            errors[chain]++;
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d length %0d checked %0d errors %0d", chain, CHAIN_LENGTH[chain],
               longest + EXTRA - CHAIN_LENGTH[chain], errors[chain]);
      if (errors[chain] != 0) begin
        $error("chain %0d does not shift", chain);
      end
    end
    $finish;
  end
endmodule
