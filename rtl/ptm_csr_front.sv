// Register port front end

module ptm_csr_front
  import ptm_pkg::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,

  // register port
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_irq,

  // levels from the core, asynchronous here
  input  logic        core_ready,
  input  logic        core_irq,

  // crossing to the core register file
  output logic        cross_req,
  output logic        cross_write,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_CORE,
    FRONT_ACK
  } front_state_t;

  front_state_t state;

  logic        req_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_synced;
  logic        ready_synced;
  logic        irq_synced;
  logic        local_access;
  logic [31:0] local_rdata;
  logic        launch;

  // capture the port at the pin
  always_ff @(posedge mgmt_clk or negedge mgmt_rst_n) begin
    if (!mgmt_rst_n) begin
      req_q   <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= 12'd0;
      wdata_q <= 32'd0;
    end else begin
      req_q   <= csr_req;
      write_q <= csr_write;
      addr_q  <= csr_addr;
      wdata_q <= csr_wdata;
    end
  end

  // synchronize the core's levels
  ptm_sync #(
    .WIDTH(3)
  ) u_core_sync (
    .clk(mgmt_clk),
    .rst_n(mgmt_rst_n),
    .async_in({core_irq, core_ready, cross_ack}),
    .sync_out({irq_synced, ready_synced, ack_synced})
  );

  always_ff @(posedge mgmt_clk or negedge mgmt_rst_n) begin
    if (!mgmt_rst_n) begin
      csr_irq <= 1'b0;
    end else begin
      csr_irq <= irq_synced;
    end
  end

  // ID and STATUS are answered here at any time
  assign local_access = (addr_q == REG_ID) | (addr_q == REG_STATUS);

  always_comb begin
    local_rdata = 32'd0;
    if (!write_q) begin
      if (addr_q == REG_ID) begin
        local_rdata = PTM_ID;
      end else begin
        local_rdata[0] = ready_synced;
        local_rdata[1] = csr_irq;
      end
    end
  end

  // Load the request word only as the request is raised, and give it no reset. The core may have
  // caught cross_req just before mgmt_rst_n fell and then captures the word two clk edges later,
  // while the next word is loaded no sooner than the fourth mgmt_clk edge after mgmt_rst_n rises.
  assign launch = (state == FRONT_IDLE) & req_q & ~local_access & ~ack_synced;

  always_ff @(posedge mgmt_clk) begin
    if (launch) begin
      cross_write <= write_q;
      cross_addr  <= addr_q;
      cross_wdata <= wdata_q;
    end
  end

  // handshake with the core
  always_ff @(posedge mgmt_clk or negedge mgmt_rst_n) begin
    if (!mgmt_rst_n) begin
      state     <= FRONT_IDLE;
      csr_ack   <= 1'b0;
      csr_rdata <= 32'd0;
      cross_req <= 1'b0;
    end else begin
      case (state)
        FRONT_IDLE: begin
          if (req_q && local_access) begin
            csr_rdata <= local_rdata;
            csr_ack   <= 1'b1;
            state     <= FRONT_ACK;
          end else if (launch) begin
            cross_req <= 1'b1;
            state     <= FRONT_CORE;
          end
        end
        FRONT_CORE: begin
          if (ack_synced) begin
            csr_rdata <= cross_rdata;
            csr_ack   <= 1'b1;
            cross_req <= 1'b0;
            state     <= FRONT_ACK;
          end
        end
        default: begin
          if (!req_q) begin
            csr_ack <= 1'b0;
            state   <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

endmodule
