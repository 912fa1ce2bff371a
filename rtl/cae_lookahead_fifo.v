// Lookahead FIFO of decoded runs, with the oldest entry copied into a head register

module cae_lookahead_fifo #(
  parameter DEPTH       = 32,
  parameter WIDTH       = 25,
  parameter COUNT_WIDTH = 6
) (
  input                    clk,
  input                    rst_n,
  input                    test_mode,
  input                    flush,
  input                    push,
  input  [WIDTH-1:0]       push_data,
  input                    pop,
  output                   head_valid,
  output [WIDTH-1:0]       head_data,
  output [COUNT_WIDTH-1:0] count
);

  function integer bits_for;
    input integer value;
    begin
      bits_for = 1;
      while ((1 << bits_for) <= value)
        bits_for = bits_for + 1;
    end
  endfunction

  localparam POINTER_WIDTH = bits_for(DEPTH - 1);
  localparam integer LAST_INDEX = DEPTH - 1;
  localparam [POINTER_WIDTH-1:0] LAST  = LAST_INDEX[POINTER_WIDTH-1:0];
  localparam [POINTER_WIDTH-1:0] FIRST = 1;

  reg [POINTER_WIDTH-1:0] write_pointer;
  reg [POINTER_WIDTH-1:0] prefetch_pointer;
  reg [COUNT_WIDTH-1:0]   fill;
  reg [WIDTH-1:0]         head;

  wire [DEPTH*WIDTH-1:0] storage;

  // Entries, each on its own clock gate
  genvar entry_index;
  generate
    for (entry_index = 0; entry_index < DEPTH; entry_index = entry_index + 1) begin : gen_entry
      localparam [POINTER_WIDTH-1:0] INDEX = entry_index;
      wire entry_clk;
      reg [WIDTH-1:0] entry;

      cae_clock_gate u_gate (
        .clk(clk),
        .enable(push & (write_pointer == INDEX)),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk)
        entry <= push_data;

      assign storage[entry_index*WIDTH +: WIDTH] = entry;
    end
  endgenerate

  // Head register
  // The entry behind the head is read one cycle ahead through the prefetch
  // pointer, so the wide read mux ends in a register and not in the expander.
  // An AND-OR select, so pointer codes past the last entry read 0 and not x
  reg [WIDTH-1:0] prefetch_data;
  integer read_index;

  always @* begin
    prefetch_data = {WIDTH{1'b0}};
    for (read_index = 0; read_index < DEPTH; read_index = read_index + 1)
      prefetch_data = prefetch_data | (storage[read_index*WIDTH +: WIDTH] & {WIDTH{prefetch_pointer == read_index[POINTER_WIDTH-1:0]}});
  end

  wire fill_empty = (fill == {COUNT_WIDTH{1'b0}});
  wire fill_one   = (fill == {{(COUNT_WIDTH-1){1'b0}}, 1'b1});
  wire fill_many  = ~fill_empty & ~fill_one;

  wire head_from_storage = pop & fill_many;
  wire head_from_push    = push & (fill_empty | (pop & fill_one));
  wire head_load         = head_from_storage | head_from_push;
  wire head_clk;

  cae_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_mode(test_mode),
    .gated_clk(head_clk)
  );

  always @(posedge head_clk) begin
    if (head_from_storage)
      head <= prefetch_data;
    else
      head <= push_data;
  end

  assign head_valid = ~fill_empty;
  assign head_data  = head;
  assign count      = fill;

  // Pointers and fill
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      prefetch_pointer <= FIRST;
      fill <= {COUNT_WIDTH{1'b0}};
    end else if (flush) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      prefetch_pointer <= FIRST;
      fill <= {COUNT_WIDTH{1'b0}};
    end else begin
      if (push & (write_pointer == LAST))
        write_pointer <= {POINTER_WIDTH{1'b0}};
      else if (push)
        write_pointer <= write_pointer + 1'b1;

      if (pop & (prefetch_pointer == LAST))
        prefetch_pointer <= {POINTER_WIDTH{1'b0}};
      else if (pop)
        prefetch_pointer <= prefetch_pointer + 1'b1;

      if (push & ~pop)
        fill <= fill + 1'b1;
      else if (pop & ~push)
        fill <= fill - 1'b1;
    end
  end

endmodule
