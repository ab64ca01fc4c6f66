// PTM descriptor sink

module ptm_tb_sink #(
  parameter int INDEX = 0
) (
  input  logic clk,
  output logic ready
);

  longint cycle = 0;

  initial begin
    ready = 1;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (ptm_tb_model::sink_stalled[INDEX] || cycle < ptm_tb_model::sink_stall_until[INDEX])
      ready <= 0;
    else if (ptm_tb_model::sink_stall_percent[INDEX] > 0)
      ready <= $urandom_range(99, 0) >= ptm_tb_model::sink_stall_percent[INDEX];
    else
      ready <= 1;
  end

endmodule
