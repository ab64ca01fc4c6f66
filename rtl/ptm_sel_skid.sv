// Selector input skid buffer

module ptm_sel_skid #(
  parameter int WIDTH = 72
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             core_ready,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic [WIDTH-1:0] tail;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             take_in;
  logic             head_from_tail;
  logic             head_load;
  logic             tail_load;
  logic             head_clk;
  logic             tail_clk;

  // two entries, the head in a fixed register, ready from a register
  assign take_in = in_valid & in_ready;
  assign head_from_tail = out_take & (count == 2'd2);
  assign head_load = head_from_tail | (take_in & (count == 2'd0 | (out_take & count == 2'd1)));
  assign tail_load = take_in & ((count == 2'd1 & !out_take) | (count == 2'd2 & out_take));
  assign count_next = count + 2'(take_in) - 2'(out_take);
  assign out_valid = (count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= core_ready & (count_next != 2'd2);
    end
  end

  ptm_clock_gate u_cg_head (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= head_from_tail ? tail : in_data;
  end

  ptm_clock_gate u_cg_tail (
    .clk(clk),
    .enable(tail_load),
    .scan_en(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= in_data;
  end

endmodule
