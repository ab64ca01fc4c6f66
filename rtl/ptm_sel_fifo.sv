// Selector client output FIFO

module ptm_sel_fifo #(
  parameter int WIDTH = 73,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [POINTER_WIDTH:0]      count;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic             out_free;
  logic             load_from_store;
  logic             load_from_input;
  logic             push;
  logic             pop;
  logic             out_clk;

  // the output register takes the oldest entry, or the input when the store is empty
  assign out_free = !out_valid | out_ready;
  assign load_from_store = out_free & (count != '0);
  assign load_from_input = out_free & (count == '0) & in_valid;
  assign push = in_valid & !load_from_input;
  assign pop = load_from_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      out_valid <= 1'b0;
    end else begin
      assert (!(push & !pop & count == (POINTER_WIDTH+1)'(DEPTH)));
      count <= count + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(pop);
      if (push) begin
        write_pointer <= write_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_WIDTH'(1);
      end
      if (out_free) begin
        out_valid <= load_from_store | load_from_input;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    ptm_clock_gate u_cg_entry (
      .clk(clk),
      .enable(push & (write_pointer == POINTER_WIDTH'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign entry_data[i] = data;
  end

  ptm_clock_gate u_cg_out (
    .clk(clk),
    .enable(load_from_store | load_from_input),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= load_from_store ? entry_data[read_pointer] : in_data;
  end

endmodule
