// -----------------------------------------------------------------------------
// d2d_deskew.sv: marker hunt and deskew buffer
// -----------------------------------------------------------------------------

module d2d_deskew
  import d2d_pkg::*;
#(
  parameter int DEPTH = DESKEW_DEPTH_DEFAULT
) (
  input  logic                 clk_link,
  input  logic                 link_reset,
  input  logic [WORD_BITS-1:0] word,
  input  logic                 word_valid,
  input  logic                 arm,
  input  logic                 go,
  output logic                 armed,
  output logic                 seen,
  output logic                 error,
  output logic                 locked,
  output logic [3:0]           occupancy,
  output logic [WORD_BITS-1:0] read_word,
  output logic                 read_valid
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 2);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [DEPTH-1:0][WORD_BITS-1:0] entry;

  // Write and read enables
  // The buffer is full only when no read frees an entry at the same edge, so
  // the entry written is the one being read and a skew of DEPTH - 2 is held.
  // The write itself does not wait for go, because go arrives late in the
  // cycle: an overflowing write overwrites the oldest word and raises error.
  logic marker;
  logic load;
  logic write;
  logic read;
  logic full;
  logic empty;
  logic overflow;

  assign marker   = word == MARKER_WORD0;
  assign load     = armed && !error && word_valid;
  assign write    = load && (locked || marker);
  assign full     = count == COUNT_BITS'(DEPTH);
  assign empty    = count == '0;
  assign read     = go && !empty;
  assign overflow = write && full && !go;

  // Pointer steps
  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + POINTER_BITS'(1);
  endfunction

  // Arm and lock state
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      armed <= 1'b0;
    end else begin
      armed <= arm;
    end
  end

  always_ff @(posedge clk_link) begin
    if (!armed) begin
      locked        <= 1'b0;
      error         <= 1'b0;
      seen          <= 1'b0;
      read_valid    <= 1'b0;
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      locked     <= locked || write;
      error      <= error || overflow;
      seen       <= write;
      read_valid <= read;
      // An overflowing write replaces the oldest word, so the count stays
      // at DEPTH and the occupancy never reads more than the buffer holds
      if (write && !read && !full) begin
        count <= count + COUNT_BITS'(1);
      end else if (read && !write) begin
        count <= count - COUNT_BITS'(1);
      end
      if (write) begin
        write_pointer <= step(write_pointer);
      end
      if (read) begin
        read_pointer <= step(read_pointer);
      end
    end
  end

  // Buffer entries
  // The entry under the write pointer takes every valid word while armed, and
  // only the marker hunt decides whether the pointer moves on. That keeps the
  // 128-bit marker compare out of the entry enables. Before the marker the
  // buffer is empty, so the entry is free.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    always_ff @(posedge clk_link) begin
      if (load && (write_pointer == POINTER_BITS'(index))) begin
        entry[index] <= word;
      end
    end
  end

  // Read register
  // Loaded in every cycle from the read pointer, so that go only steps the
  // pointer and sets read_valid
  always_ff @(posedge clk_link) begin
    read_word <= entry[read_pointer];
  end

  assign occupancy = 4'(count);

endmodule
