// Queue manager FIFO

module ptm_qm_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  load,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic                  empty,
  output logic [COUNT_BITS-1:0] count
);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Work out the count for both outcomes, because pop often arrives late.
  logic [COUNT_BITS-1:0] count_if_pop;
  logic [COUNT_BITS-1:0] count_if_stay;

  assign count_if_stay = count + COUNT_BITS'(push);
  assign count_if_pop = count_if_stay - 1'b1;

  // pointers and fill count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= pop ? count_if_pop : count_if_stay;
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)));
      assert (!(pop && empty));
      assert (!(push && !load));
      assert (!(load && !push && !pop && count == COUNT_BITS'(DEPTH)));
    end
  end

  // Storage, one clock gate per entry. The gate opens on load, an early
  // superset of push, so a late push decision stays off the enables; a load
  // without a push writes the free entry at the write pointer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    ptm_clock_gate u_gate (
      .clk(clk),
      .enable(load && write_pointer == POINTER_BITS'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign storage[i] = entry_q;
  end

  assign head_data = storage[read_pointer];
  assign empty = (count == '0);

endmodule
