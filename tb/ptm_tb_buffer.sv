// PTM packet-buffer model

module ptm_tb_buffer (
  input  logic        clk,
  output logic        lnk_wr_ready,
  output logic        lnk_rd_valid,
  input  logic        lnk_rd_ready,
  output logic [95:0] lnk_rd_data
);

  initial begin
    lnk_wr_ready = 1;
    lnk_rd_valid = 0;
    lnk_rd_data = '0;
    ptm_tb_model::answer_current = '{handle: 0, path: 0, due: 0, generation: 0, stale_data: '0};
  end

  always @(posedge clk) begin
    // answer taken
    if (ptm_tb_model::answer_presenting && lnk_rd_ready) begin
      if (ptm_tb_model::answer_current.generation == ptm_tb_model::generation)
        ptm_tb_model::answer_taken(ptm_tb_model::answer_current.handle, ptm_tb_model::answer_current.path);
      ptm_tb_model::answer_presenting = 0;
    end

    // next answer in release order
    if (!ptm_tb_model::answer_presenting && ptm_tb_model::answers.size() > 0
        && ptm_tb_model::answers[0].due <= ptm_tb_model::now) begin
      ptm_tb_model::answer_current = ptm_tb_model::answers.pop_front();
      ptm_tb_model::answer_presenting = 1;
      if (ptm_tb_model::answer_current.generation == ptm_tb_model::generation)
        lnk_rd_data <= ptm_tb_model::answer_data(ptm_tb_model::answer_current.handle, ptm_tb_model::answer_current.path);
      else
        lnk_rd_data <= ptm_tb_model::answer_current.stale_data;
    end else if (!ptm_tb_model::answer_presenting && ptm_tb_model::idle_noise) begin
      lnk_rd_data <= {$urandom(), $urandom(), $urandom()};
    end else if (!ptm_tb_model::answer_presenting) begin
      lnk_rd_data <= '0;
    end
    lnk_rd_valid <= ptm_tb_model::answer_presenting;

    // lnk_wr backpressure
    if (ptm_tb_model::now < ptm_tb_model::link_stall_until)
      lnk_wr_ready <= 0;
    else if (ptm_tb_model::link_stall_percent > 0)
      lnk_wr_ready <= $urandom_range(99, 0) >= ptm_tb_model::link_stall_percent;
    else
      lnk_wr_ready <= 1;
  end

endmodule
