// Run decoder of the lane.
// We read one code a cycle from the active run-code bank at sequential
// addresses. A code is decoded two cycles after its read, and an end of
// line, a die end or a repeat then picks the next address at once, which
// drops the one read still in flight. A run is held until the next code
// tells whether it ends its line, and reads are issued only while the FIFO
// has room for the held run and for every code in flight.

module cae_run_decoder #(
  parameter DEPTH       = 32,
  parameter COUNT_WIDTH = 6
) (
  input                    clk,
  input                    rst_n,
  input                    test_mode,
  input                    restart,
  input                    stop,
  input                    active_bank,
  input  [COUNT_WIDTH-1:0] fifo_count,
  input  [31:0]            bank0_data,
  input  [31:0]            bank1_data,
  output                   read_enable,
  output [8:0]             read_address,
  output                   push,
  output [24:0]            push_data,
  output                   code_error
);

  localparam integer LIMIT_VALUE = DEPTH;
  localparam [COUNT_WIDTH:0] LIMIT = LIMIT_VALUE[COUNT_WIDTH:0];

  localparam [1:0] OPCODE_RUN      = 2'd0;
  localparam [1:0] OPCODE_LINE_END = 2'd1;
  localparam [1:0] OPCODE_REPEAT   = 2'd2;
  localparam [1:0] OPCODE_UNUSED   = 2'd3;

  reg              running;
  reg              error_state;
  reg [8:0]        next_address;
  reg              dout_pending;
  reg [8:0]        dout_address;
  reg              code_valid;
  reg [8:0]        code_address;
  reg              code_bank;
  reg [31:0]       bank0_code;
  reg [31:0]       bank1_code;
  reg              held_valid;
  reg [7:0]        held_region;
  reg [15:0]       held_length;
  reg [8:0]        line_start;
  reg [8:0]        replay_start;
  reg              die_has_line;
  reg              replay_active;
  reg [15:0]       replay_left;
  reg [8:0]        resume_address;
  reg              resume_die;

  // Code registers at the macro pins
  wire bank0_clk;
  wire bank1_clk;
  wire bank0_load = dout_pending & ~active_bank;
  wire bank1_load = dout_pending & active_bank;

  cae_clock_gate u_bank0_gate (
    .clk(clk),
    .enable(bank0_load),
    .test_mode(test_mode),
    .gated_clk(bank0_clk)
  );

  cae_clock_gate u_bank1_gate (
    .clk(clk),
    .enable(bank1_load),
    .test_mode(test_mode),
    .gated_clk(bank1_clk)
  );

  always @(posedge bank0_clk)
    bank0_code <= bank0_data;

  always @(posedge bank1_clk)
    bank1_code <= bank1_data;

  // Code fields
  // code_bank names the bank whose register holds the code, so the bank
  // select of the decode does not share the lane's heavily loaded select.
  wire [31:0] code_word   = code_bank ? bank1_code : bank0_code;
  wire [1:0]  opcode      = code_word[31:30];
  wire        code_die    = code_word[29];
  wire [7:0]  code_region = code_word[23:16];
  wire [15:0] code_count  = code_word[15:0];

  wire is_run      = code_valid & (opcode == OPCODE_RUN);
  wire is_line_end = code_valid & (opcode == OPCODE_LINE_END);
  wire is_repeat   = code_valid & (opcode == OPCODE_REPEAT);
  wire is_unused   = code_valid & (opcode == OPCODE_UNUSED);
  wire count_zero  = (code_count == 16'd0);
  wire run_short   = (code_count[15:4] == 12'd0);
  wire replay_done = (replay_left == 16'd0);

  // Code errors
  wire short_run       = is_run & run_short;
  wire empty_line      = is_line_end & ~held_valid;
  wire orphan_repeat   = is_repeat & ~die_has_line;
  wire bad_code        = is_unused | short_run | empty_line | orphan_repeat;

  wire good_run      = is_run & ~run_short;
  wire good_line_end = is_line_end & held_valid;
  wire good_repeat   = is_repeat & die_has_line;

  // Jumps
  wire line_end_plain = good_line_end & ~replay_active;
  wire replay_again   = good_line_end & replay_active & ~replay_done;
  wire replay_exit    = good_line_end & replay_active & replay_done;
  wire die_line_end   = line_end_plain & code_die;
  wire repeat_start   = good_repeat & ~count_zero;
  wire repeat_skip    = good_repeat & count_zero;
  wire repeat_die     = repeat_skip & code_die;
  wire to_line        = replay_again | repeat_start;
  wire redirect       = to_line | replay_exit | die_line_end | repeat_die;

  reg [8:0] jump_address;

  always @* begin
    if (to_line)
      jump_address = replay_start;
    else if (replay_exit)
      jump_address = resume_address;
    else
      jump_address = 9'd0;
  end

  // The address after a read is taken from incremented copies of the jump
  // targets, which keeps the carry chain out of the decode path.
  reg [8:0] jump_successor;

  always @* begin
    if (to_line)
      jump_successor = replay_start + 9'd1;
    else if (replay_exit)
      jump_successor = resume_address + 9'd1;
    else
      jump_successor = 9'd1;
  end

  wire [8:0] address_now   = redirect ? jump_address : next_address;
  wire [8:0] successor     = redirect ? jump_successor : next_address + 9'd1;
  wire [8:0] after_code    = code_address + 9'd1;

  // Read credit: every code in flight and the held run may each need an entry
  wire [COUNT_WIDTH:0] reserved = fifo_count + held_valid + code_valid + dout_pending;
  wire room  = (reserved < LIMIT);
  wire issue = running & ~error_state & ~bad_code & ~restart & ~stop & room;

  assign read_enable  = issue;
  assign read_address = address_now;

  // Every code pushes the held run, with its line end when the code closes the line
  assign push      = code_valid & held_valid;
  assign push_data = {good_line_end, held_region, held_length};

  assign code_error = error_state;

  // Read pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      error_state <= 1'b0;
      next_address <= 9'd0;
      dout_pending <= 1'b0;
      dout_address <= 9'd0;
      code_valid <= 1'b0;
      code_address <= 9'd0;
      code_bank <= 1'b0;
    end else if (restart) begin
      running <= 1'b1;
      error_state <= 1'b0;
      next_address <= 9'd0;
      dout_pending <= 1'b0;
      code_valid <= 1'b0;
    end else if (stop) begin
      running <= 1'b0;
      error_state <= 1'b0;
      dout_pending <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      if (bad_code)
        error_state <= 1'b1;
      dout_pending <= issue;
      if (issue)
        dout_address <= address_now;
      if (issue)
        next_address <= successor;
      else
        next_address <= address_now;
      code_valid <= dout_pending & ~redirect & ~bad_code;
      code_address <= dout_address;
      code_bank <= active_bank;
    end
  end

  // Held run
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (restart | stop)
      held_valid <= 1'b0;
    else if (code_valid)
      held_valid <= good_run;
  end

  always @(posedge clk) begin
    if (good_run) begin
      held_region <= code_region;
      held_length <= code_count;
    end
  end

  // Line and replay state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 9'd0;
      replay_start <= 9'd0;
      die_has_line <= 1'b0;
      replay_active <= 1'b0;
      replay_left <= 16'd0;
      resume_address <= 9'd0;
      resume_die <= 1'b0;
    end else if (restart | stop) begin
      line_start <= 9'd0;
      replay_start <= 9'd0;
      die_has_line <= 1'b0;
      replay_active <= 1'b0;
    end else begin
      if (line_end_plain) begin
        replay_start <= line_start;
        die_has_line <= ~code_die;
        if (code_die)
          line_start <= 9'd0;
        else
          line_start <= after_code;
      end

      if (replay_again)
        replay_left <= replay_left - 16'd1;

      if (replay_exit) begin
        replay_active <= 1'b0;
        line_start <= resume_address;
        die_has_line <= ~resume_die;
      end

      if (repeat_skip) begin
        die_has_line <= ~code_die;
        if (code_die)
          line_start <= 9'd0;
        else
          line_start <= after_code;
      end

      if (repeat_start) begin
        replay_active <= 1'b1;
        replay_left <= code_count - 16'd1;
        resume_die <= code_die;
        if (code_die)
          resume_address <= 9'd0;
        else
          resume_address <= after_code;
      end
    end
  end

endmodule
