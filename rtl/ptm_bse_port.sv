// Maintenance port master

module ptm_bse_port #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // command from the engine
  input  logic             issue,
  input  logic [1:0]       issue_op,
  input  logic [9:0]       issue_service,
  input  logic [WIDTH-1:0] issue_data,
  input  logic [WIDTH-1:0] issue_mask,
  output logic [3:0]       credit_available,
  output logic [7:0]       credit_count,
  output logic [3:0]       credit_return,
  output logic             credit_full,
  output logic             rsp_valid,
  output logic [9:0]       rsp_service,
  output logic [WIDTH-1:0] rsp_data,

  // table controller side
  output logic             mnt_valid,
  output logic [1:0]       mnt_op,
  output logic [9:0]       mnt_service,
  output logic [WIDTH-1:0] mnt_data,
  output logic [WIDTH-1:0] mnt_mask,
  input  logic [3:0]       mnt_credit,
  input  logic             mnt_rsp_valid,
  input  logic [9:0]       mnt_rsp_service,
  input  logic [WIDTH-1:0] mnt_rsp_data
);

  logic       command_clk;
  logic       answer_clk;
  logic [1:0] credits [4];

  // Keep the gates open during reset, so that a simulation whose reset never
  // shows an edge still clocks the reset values into these registers.
  ptm_clock_gate u_command_gate (
    .clk(clk),
    .enable(issue | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  // command register at the sender
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mnt_valid <= 1'b0;
    end else begin
      mnt_valid <= issue;
    end
  end

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      mnt_op      <= 2'd0;
      mnt_service <= 10'd0;
      mnt_data    <= '0;
      mnt_mask    <= '0;
    end else begin
      mnt_op      <= issue_op;
      mnt_service <= issue_service;
      mnt_data    <= issue_data;
      mnt_mask    <= issue_mask;
    end
  end

  // answer registers on arrival
  ptm_clock_gate u_answer_gate (
    .clk(clk),
    .enable(mnt_rsp_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid     <= 1'b0;
      credit_return <= 4'd0;
    end else begin
      rsp_valid     <= mnt_rsp_valid;
      credit_return <= mnt_credit;
    end
  end

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_service <= 10'd0;
      rsp_data    <= '0;
    end else begin
      rsp_service <= mnt_rsp_service;
      rsp_data    <= mnt_rsp_data;
    end
  end

  // two credits per bank
  for (genvar b = 0; b < 4; b++) begin : g_credit
    logic taken;

    assign taken = issue & (issue_service[1:0] == 2'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credits[b] <= 2'd2;
      end else begin
        credits[b] <= credits[b] - {1'b0, taken} + {1'b0, credit_return[b]};
      end
    end

    assign credit_available[b]    = (credits[b] != 2'd0);
    assign credit_count[2*b +: 2] = credits[b];
  end

  assign credit_full = (credits[0] == 2'd2) & (credits[1] == 2'd2) & (credits[2] == 2'd2) & (credits[3] == 2'd2);

endmodule
