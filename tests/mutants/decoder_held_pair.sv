// The run decoder and its mutant that loads the held run's region and length in every cycle, side
// by side on the lane's two run-code banks, as in decoder_pair.sv. Both start alike from a reset.

module decoder_held_pair (
  input         clk,
  input         rst_n,
  input         restart,
  input         stop,
  input  [5:0]  fifo_count,
  input         write_enable,
  input  [8:0]  write_address,
  input  [31:0] write_data
);

  // Run-code banks, read and written as the kit's macro: a write also sets the read register
  reg  [31:0] bank0 [0:511];
  reg  [31:0] bank1 [0:511];
  reg  [31:0] original_dout0;
  reg  [31:0] original_dout1;
  reg  [31:0] mutant_dout0;
  reg  [31:0] mutant_dout1;
  reg         active_bank;

  wire        original_read;
  wire [8:0]  original_address;
  wire        original_push;
  wire [24:0] original_push_data;
  wire        original_error;
  wire        mutant_read;
  wire [8:0]  mutant_address;
  wire        mutant_push;
  wire [24:0] mutant_push_data;
  wire        mutant_error;

  always @(posedge clk) begin
    if (write_enable && active_bank) begin
      bank0[write_address] <= write_data;
      original_dout0 <= write_data;
      mutant_dout0 <= write_data;
    end
    if (write_enable && !active_bank) begin
      bank1[write_address] <= write_data;
      original_dout1 <= write_data;
      mutant_dout1 <= write_data;
    end
    if (original_read && !active_bank)
      original_dout0 <= bank0[original_address];
    if (original_read && active_bank)
      original_dout1 <= bank1[original_address];
    if (mutant_read && !active_bank)
      mutant_dout0 <= bank0[mutant_address];
    if (mutant_read && active_bank)
      mutant_dout1 <= bank1[mutant_address];
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      active_bank <= 1'b0;
    else if (restart)
      active_bank <= ~active_bank;

  cae_run_decoder #(
    .DEPTH(48),
    .COUNT_WIDTH(6)
  ) original (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .restart(restart),
    .stop(stop),
    .active_bank(active_bank),
    .fifo_count(fifo_count),
    .bank0_data(original_dout0),
    .bank1_data(original_dout1),
    .read_enable(original_read),
    .read_address(original_address),
    .push(original_push),
    .push_data(original_push_data),
    .code_error(original_error)
  );

  cae_run_decoder_mutant #(
    .DEPTH(48),
    .COUNT_WIDTH(6)
  ) mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .restart(restart),
    .stop(stop),
    .active_bank(active_bank),
    .fifo_count(fifo_count),
    .bank0_data(mutant_dout0),
    .bank1_data(mutant_dout1),
    .read_enable(mutant_read),
    .read_address(mutant_address),
    .push(mutant_push),
    .push_data(mutant_push_data),
    .code_error(mutant_error)
  );

  // Start from a reset, with every register of the mutant as the original's
  `define SAME(name) (original.name == mutant.name)
  wire same_state = `SAME(running) && `SAME(error_state) && `SAME(next_address) &&
                    `SAME(dout_pending) && `SAME(dout_address) && `SAME(code_valid) &&
                    `SAME(code_address) && `SAME(code_bank) && `SAME(bank0_code) &&
                    `SAME(bank1_code) && `SAME(held_valid) && `SAME(held_region) &&
                    `SAME(held_length) && `SAME(line_start) && `SAME(replay_start) &&
                    `SAME(die_has_line) && `SAME(replay_active) && `SAME(replay_left) &&
                    `SAME(resume_address) && `SAME(resume_die) &&
                    `SAME(u_bank0_gate.u_cell.enable) && `SAME(u_bank1_gate.u_cell.enable) &&
                    original_dout0 == mutant_dout0 && original_dout1 == mutant_dout1;

  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started) begin
      assume (!rst_n);
      assume (same_state);
    end
  end

  always @* begin
    if (started) begin
      // claim: the lane sees the same reads, pushes and code errors
      claim_push: assert (original_push == mutant_push);
      claim_data: assert (!original_push || original_push_data == mutant_push_data);
      claim_error: assert (original_error == mutant_error);
      claim_read: assert (original_read == mutant_read);
      claim_address: assert (!original_read || original_address == mutant_address);
    end
  end

  // Invariants for the induction, left out where a bad input is to fail on the claim itself
`ifndef CLAIM_ONLY
  always @* begin
    if (started) begin
      // every register but the held run's is the same, and that one while a run is held
      assert (`SAME(running) && `SAME(error_state) && `SAME(next_address) && `SAME(dout_pending) &&
              `SAME(dout_address) && `SAME(code_valid) && `SAME(code_address) && `SAME(code_bank) &&
              `SAME(bank0_code) && `SAME(bank1_code) && `SAME(held_valid) && `SAME(line_start) &&
              `SAME(replay_start) && `SAME(die_has_line) && `SAME(replay_active) &&
              `SAME(replay_left) && `SAME(resume_address) && `SAME(resume_die));
      assert (original_dout0 == mutant_dout0 && original_dout1 == mutant_dout1);
      assert (!original.held_valid || (`SAME(held_region) && `SAME(held_length)));
    end
  end
`endif

endmodule
