// PTM descriptor source

module ptm_tb_source #(
  parameter int PORT = 0
) (
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic [95:0] desc
);

  longint cycle = 0;

  initial begin
    valid = 0;
    desc = '0;
    ptm_tb_model::source_current[PORT] = '{desc: '0, not_before: 0};
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (ptm_tb_model::source_presenting[PORT] && ready) begin
      ptm_tb_model::source_presenting[PORT] = 0;
      if (cycle - ptm_tb_model::source_current[PORT].not_before - 1 > ptm_tb_model::source_max_late[PORT])
        ptm_tb_model::source_max_late[PORT] = cycle - ptm_tb_model::source_current[PORT].not_before - 1;
    end

    // withdraw a waiting descriptor for one cycle
    if (ptm_tb_model::source_presenting[PORT] && ptm_tb_model::source_fickle[PORT] > 0
        && $urandom_range(99, 0) < ptm_tb_model::source_fickle[PORT]) begin
      ptm_tb_model::source_items[PORT].push_front(ptm_tb_model::source_current[PORT]);
      ptm_tb_model::source_presenting[PORT] = 0;
      valid <= 0;
    end else begin
      if (!ptm_tb_model::source_presenting[PORT] && ptm_tb_model::source_items[PORT].size() > 0
          && ptm_tb_model::source_items[PORT][0].not_before <= cycle) begin
        ptm_tb_model::source_current[PORT] = ptm_tb_model::source_items[PORT].pop_front();
        ptm_tb_model::source_presenting[PORT] = 1;
      end
      valid <= ptm_tb_model::source_presenting[PORT];
      if (ptm_tb_model::source_presenting[PORT])
        desc <= ptm_tb_model::source_current[PORT].desc;
      else if (ptm_tb_model::idle_noise)
        desc <= {$urandom(), $urandom(), $urandom()};
      else
        desc <= '0;
    end
  end

endmodule
