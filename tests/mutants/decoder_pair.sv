// The run decoder and its resume_die mutant side by side, on the lane's two run-code banks.
// Fills write the shadow bank at any time, the active bank flips at each restart, and each
// decoder has its own copy of the banks' read registers. Both start alike from a reset.

module decoder_pair (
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

  function automatic [31:0] active_word(input [8:0] address);
    active_word = active_bank ? bank1[address] : bank0[address];
  endfunction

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
                    `SAME(replay_active) && `SAME(replay_left) && `SAME(resume_address) &&
                    `SAME(resume_die) && `SAME(u_bank0_gate.u_cell.enable) &&
                    `SAME(u_bank1_gate.u_cell.enable) && original_dout0 == mutant_dout0 &&
                    original_dout1 == mutant_dout1;

  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started) begin
      assume (!rst_n);
      assume (same_state);
    end
  end

  // First line of a die from address 0 in the original: the line from the restart, or after a
  // die end. Its codes are read in order from front, the next address to be decoded.
  wire first_line = original.running && !original.error_state && !original.die_has_line &&
                    original.line_start == 9'd0 && !original.replay_active;
  wire [8:0] front = original.code_valid ? original.code_address :
                     original.dout_pending ? original.dout_address : original.next_address;

  function automatic good_run(input [31:0] code);
    good_run = code[31:30] == 2'd0 && code[15:4] != 12'd0;
  endfunction

  // The first line of the swath ended at last_code, an end of line after good runs alone.
  // Every later die starts with the same codes, since the active bank holds still until the
  // next restart.
  reg       known;
  reg [8:0] last_code;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known <= 1'b0;
    end else if (restart || stop) begin
      known <= 1'b0;
    end else if (first_line && original.line_end_plain && !known) begin
      known <= 1'b1;
      last_code <= original.code_address;
    end
  end

  wire [31:0] last_word = active_word(last_code);
  wire        apart = original.die_has_line != mutant.die_has_line;

  always @* begin
    if (started) begin
      // claim: the lane sees the same pushes and code errors
      assert (original_push == mutant_push);
      assert (!original_push || original_push_data == mutant_push_data);
      assert (original_error == mutant_error);
      assert (original_read == mutant_read);
      assert (!original_read || original_address == mutant_address);

      // the two differ only in the first line of a die that a repeat ended
      assert (same_state);
      assert (!apart || (mutant.die_has_line && first_line && known && front <= last_code));

      // read pipeline of the original
      assert (original.running || (!original.code_valid && !original.dout_pending));
      assert (!original.dout_pending ||
              (active_bank ? original_dout1 : original_dout0) == active_word(original.dout_address));
      assert (!original.code_valid || original.code_word == active_word(original.code_address));
      assert (!first_line || !original.dout_pending ||
              original.dout_address == (original.code_valid ? original.code_address + 9'd1 : front));
      assert (!first_line || original.next_address ==
              (original.dout_pending ? original.dout_address + 9'd1 :
               original.code_valid ? original.code_address + 9'd1 : front));
      assert (!first_line || front == 9'd0 || original.held_valid);
      assert (!original.resume_die || original.resume_address == 9'd0);

      // swath state
      assert (!original.error_state || (!original.code_valid && !original.dout_pending));
      assert (original.line_start == 9'd0 || original.die_has_line);
      assert (!known || original.running);
      assert (!original.die_has_line || known);
      assert (!original.replay_active || known);
      assert (!known || (last_word[31:30] == 2'd1 && last_code != 9'd0));
    end
  end

  genvar address;

  generate
    for (address = 0; address < 512; address = address + 1) begin : gen_prefix
      always @* begin
        if (started) begin
          assert (!(first_line && address < front) || good_run(active_word(address)));
          assert (!(known && address < last_code) || good_run(active_word(address)));
          assert (!(first_line && front == 9'd0 && original.held_valid) || good_run(active_word(address)));
        end
      end
    end
  endgenerate

endmodule
