// Bitmap update merge

module ptm_qm_merge #(
  parameter int WIDTH = 12,
  parameter int DEPTH = 8,
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  first_valid,
  input  logic [WIDTH-1:0]      first_data,
  input  logic                  second_valid,
  input  logic [WIDTH-1:0]      second_data,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data,
  output logic [COUNT_BITS-1:0] count_next
);

  logic [COUNT_BITS-1:0]   count;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic                    queued;
  logic                    push_first;
  logic                    push_second;
  logic [1:0]              pushes;
  logic [WIDTH-1:0]        lead_data;

  // Older entries leave first; the rest of this cycle's input queues behind
  // them. The output is not registered, because the inputs are.
  assign queued = (count != '0);
  assign push_first = first_valid && queued;
  assign push_second = second_valid && (queued || first_valid);
  assign pushes = 2'(push_first) + 2'(push_second);
  assign lead_data = push_first ? first_data : second_data;
  assign out_valid = queued || first_valid || second_valid;
  assign out_data = queued ? storage[read_pointer] : (first_valid ? first_data : second_data);
  assign count_next = count + COUNT_BITS'(pushes) - COUNT_BITS'(queued);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(pushes);
      if (queued) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      assert (32'(count) + 32'(pushes) - 32'(queued) <= DEPTH);
    end
  end

  // storage, one clock gate per entry; up to two writes a cycle
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic             write_lead;
    logic             write_second;
    logic [WIDTH-1:0] entry_q;

    assign write_lead = (push_first || push_second) && write_pointer == POINTER_BITS'(i);
    assign write_second = push_first && push_second && write_pointer + 1'b1 == POINTER_BITS'(i);

    ptm_clock_gate u_gate (
      .clk(clk),
      .enable(write_lead || write_second),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_lead ? lead_data : second_data;
    end

    assign storage[i] = entry_q;
  end

endmodule
