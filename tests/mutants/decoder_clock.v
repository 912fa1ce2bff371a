// Clock of the decoder proofs: one edge for every step of the solver

`ifndef DECODER_PAIR
`define DECODER_PAIR decoder_pair
`endif

module decoder_proof (
  input         rst_n,
  input         restart,
  input         stop,
  input  [5:0]  fifo_count,
  input         write_enable,
  input  [8:0]  write_address,
  input  [31:0] write_data
);

  reg clk;

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  `DECODER_PAIR pair (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .stop(stop),
    .fifo_count(fifo_count),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

endmodule
