// Scan shift through every chain of a layout netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA = 64;

  int longest;
  int shifts;
  int errors = 0;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][];

  `include "scan_dut.svh"

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    shifts = longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shifts];
      for (int position = 0; position < shifts; position++)
        pattern[chain][position] = $urandom_range(1);
    end

    // Bit k is on scan_in through rising edge k + 1. After n edges the last flop of a chain of
    // length L holds bit n - L, or its unknown start value while n < L.
    #(PERIOD_NS / 2);
    for (int edges = 0; edges <= shifts; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] == 0)
          continue;
        if (edges < LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            if (errors++ < 20)
              $display("FAIL chain %0d: scan_out is %b after %0d shifts, before the chain is full",
                       chain, scan_out[chain], edges);
          end
        end else if (scan_out[chain] !== (pattern[chain][edges - LENGTH[chain]] ^ INVERTED[chain])) begin
          if (errors++ < 20)
            $display("FAIL chain %0d: scan_out is %b after %0d shifts, bit %0d was %b",
                     chain, scan_out[chain], edges, edges - LENGTH[chain],
                     pattern[chain][edges - LENGTH[chain]] ^ INVERTED[chain]);
        end
      end
      if (edges < shifts) begin
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern[chain][edges];
        #(PERIOD_NS / 2) shift_clock = 1'b1;
        #(PERIOD_NS / 2) shift_clock = 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > 0)
        $display("chain %0d: %0d flops, %0d bits compared after %0d shifts", chain, LENGTH[chain],
                 shifts + 1 - LENGTH[chain], shifts);
    if (errors > 0) begin
      $display("scan_shift: %0d mismatches", errors);
      $error("scan shift failed");
    end else begin
      $display("scan_shift: every chain passed");
    end
    $finish;
  end

endmodule
