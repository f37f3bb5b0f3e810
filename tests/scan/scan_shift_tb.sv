// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS       = `SCAN_CHAINS;
  localparam int HALF_PERIOD  = 5000;
  localparam int PATTERN_BITS = 96;

  // --------------------------------------------------------------------------
  // Shift clock on every clock pin, in phase
  // --------------------------------------------------------------------------
  logic shift_clock = 1'b0;

  always #(HALF_PERIOD) shift_clock = ~shift_clock;

  // --------------------------------------------------------------------------
  // Design and chain table
  // --------------------------------------------------------------------------
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int chain_length [CHAINS];
  bit chain_invert [CHAINS];

  `include "scan_dut.svh"

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  // Bit t of chain i, a hash of both, so that a chain that is one flip-flop
  // short or long, or joined to another chain, shows a mismatch.
  function automatic bit pattern(input int chain, input int t);
    logic [31:0] mix;
    mix = t * 32'h9E3779B1 + chain * 32'h85EBCA77 + 32'h1234567;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    return mix[20];
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Inputs change at the falling edge. Outputs are compared a quarter period
  // later, because a chain that ends in a lockup latch changes its output at
  // the falling edge and one that ends in a flip-flop at the rising edge.
  int longest = 0;
  int checked [CHAINS];
  int wrong   [CHAINS];
  int errors  = 0;

  initial begin
    setup_chains();
    for (int i = 0; i < CHAINS; i++) begin
      longest    = chain_length[i] > longest ? chain_length[i] : longest;
      checked[i] = 0;
      wrong[i]   = 0;
      scan_in[i] = pattern(i, 0);
    end

    for (int k = 0; k < longest + PATTERN_BITS; k++) begin
      @(negedge shift_clock);
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern(i, k + 1);
      end
      #(HALF_PERIOD / 2);
      for (int i = 0; i < CHAINS; i++) begin
        if (k >= chain_length[i] - 1 && k < chain_length[i] - 1 + PATTERN_BITS) begin
          checked[i]++;
          if (scan_out[i] !== (pattern(i, k - chain_length[i] + 1) ^ chain_invert[i])) begin
            if (wrong[i] < 4) begin
              $display("SCAN chain %0d: bit %0d out is %b, expected %b", i, k - chain_length[i] + 1,
                       scan_out[i], pattern(i, k - chain_length[i] + 1) ^ chain_invert[i]);
            end
            wrong[i]++;
          end
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN chain %0d: length %0d, inversion %0d, %0d of %0d bits wrong", i, chain_length[i],
               chain_invert[i], wrong[i], checked[i]);
      errors += wrong[i];
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
