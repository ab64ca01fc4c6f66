// PTM register port driver

module ptm_tb_csr
  import ptm_tb_pkg::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  localparam int TIMEOUT = 4000;

  bit ack_before = 0;
  bit req_before = 0;

  initial begin
    csr_req = 0;
    csr_write = 0;
    csr_addr = '0;
    csr_wdata = '0;
  end

  // the block may only raise csr_ack on a request that it saw up at the edge before
  always @(posedge mgmt_clk) begin
    if (mgmt_rst_n && csr_ack && !ack_before && !req_before)
      fail($sformatf("csr_ack rose without csr_req (address %03h)", csr_addr));
    ack_before = csr_ack;
    req_before = csr_req;
  end

  always @(negedge mgmt_rst_n) begin
    csr_req <= 0;
  end

  // Serve the test's requests one at a time, changing and sampling the port between mgmt_clk edges.
  // An access cut by a register reset ends with csr_result_ok 0.
  initial begin
    int waited;
    realtime finished;
    finished = -1.0;
    forever begin
      wait (ptm_tb_model::csr_pending);
      ptm_tb_model::csr_result_ok = 0;
      ptm_tb_model::csr_result = '0;

      // a request that follows at once starts on the edge that saw csr_ack fall
      if ($realtime != finished)
        @(negedge mgmt_clk);
      while (!mgmt_rst_n || csr_ack)
        @(negedge mgmt_clk);
      csr_req <= 1;
      csr_write <= ptm_tb_model::csr_request_write;
      csr_addr <= ptm_tb_model::csr_request_addr;
      csr_wdata <= ptm_tb_model::csr_request_write ? ptm_tb_model::csr_request_data : $urandom();
      @(negedge mgmt_clk);

      // change the request's fields once the second edge with csr_req high has sampled them
      @(negedge mgmt_clk);
      csr_write <= $urandom_range(1, 0);
      csr_addr <= 12'($urandom());
      csr_wdata <= $urandom();

      // wait for the acknowledge
      waited = 0;
      while (mgmt_rst_n && !csr_ack) begin
        @(negedge mgmt_clk);
        waited++;
        if (waited > TIMEOUT)
          fail($sformatf("no csr_ack for %0s of address %03h after %0d mgmt_clk cycles",
                         ptm_tb_model::csr_request_write ? "write" : "read", ptm_tb_model::csr_request_addr, TIMEOUT));
      end
      if (mgmt_rst_n) begin
        ptm_tb_model::csr_result = csr_rdata;
        csr_req <= 0;
        csr_write <= $urandom_range(1, 0);
        csr_addr <= 12'($urandom());
        csr_wdata <= $urandom();
        @(negedge mgmt_clk);

        // wait for the acknowledge to fall
        waited = 0;
        while (mgmt_rst_n && csr_ack) begin
          @(negedge mgmt_clk);
          waited++;
          if (waited > TIMEOUT)
            fail($sformatf("csr_ack stays high after the request for address %03h fell", ptm_tb_model::csr_request_addr));
        end
        ptm_tb_model::csr_result_ok = mgmt_rst_n;
      end
      finished = $realtime;
      ptm_tb_model::csr_pending = 0;
    end
  end

endmodule
