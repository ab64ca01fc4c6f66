// Register block

module ptm_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  // register port
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_irq,

  // engine: table reads
  output logic        tbl_req,
  output logic [1:0]  tbl_table,
  output logic [9:0]  tbl_service,
  input  logic        tbl_done,
  input  logic [63:0] tbl_data,

  // engine: provisioning
  output logic        prov_req,
  output logic [9:0]  prov_service,
  output logic        prov_valid,
  output logic        prov_mode,
  output logic        prov_wport,
  output logic        prov_class,
  input  logic        prov_done,

  // engine: groups
  output logic [1:0]  grp_revertive,
  output logic [1:0]  grp_bridge,
  output logic [7:0]  grp_holdoff0,
  output logic [7:0]  grp_holdoff1,
  output logic [15:0] grp_wtr0,
  output logic [15:0] grp_wtr1,
  output logic [27:0] tick,
  output logic [1:0]  grp_cmd_valid,
  output logic [2:0]  grp_cmd0,
  output logic [2:0]  grp_cmd1,
  input  logic [11:0] grp_state0,
  input  logic [11:0] grp_state1,
  input  logic [15:0] switch_cycles,
  input  logic [1:0]  evt_switch,
  input  logic        evt_sweep_done,

  // configuration of the traffic units
  output logic [11:0] depth_limit,
  output logic [15:0] late_window,
  output logic [27:0] age_tick,

  // counter pulses
  input  logic        cnt_tx_accepted,
  input  logic        cnt_tx_drop_unprov,
  input  logic [1:0]  cnt_tx_drop_full,
  input  logic        cnt_rx_accepted,
  input  logic        cnt_rx_drop_late,
  input  logic        cnt_rx_drop_path,
  input  logic        cnt_line0_tx,
  input  logic        cnt_line1_tx,
  input  logic        cnt_discarded
);

  logic        cross_req;
  logic        cross_write;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        core_irq;

  ptm_csr_front u_front (
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_irq(csr_irq),
    .core_ready(core_ready),
    .core_irq(core_irq),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata)
  );

  ptm_csr_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .core_irq(core_irq),
    .tbl_req(tbl_req),
    .tbl_table(tbl_table),
    .tbl_service(tbl_service),
    .tbl_done(tbl_done),
    .tbl_data(tbl_data),
    .prov_req(prov_req),
    .prov_service(prov_service),
    .prov_valid(prov_valid),
    .prov_mode(prov_mode),
    .prov_wport(prov_wport),
    .prov_class(prov_class),
    .prov_done(prov_done),
    .grp_revertive(grp_revertive),
    .grp_bridge(grp_bridge),
    .grp_holdoff0(grp_holdoff0),
    .grp_holdoff1(grp_holdoff1),
    .grp_wtr0(grp_wtr0),
    .grp_wtr1(grp_wtr1),
    .tick(tick),
    .grp_cmd_valid(grp_cmd_valid),
    .grp_cmd0(grp_cmd0),
    .grp_cmd1(grp_cmd1),
    .grp_state0(grp_state0),
    .grp_state1(grp_state1),
    .switch_cycles(switch_cycles),
    .evt_switch(evt_switch),
    .evt_sweep_done(evt_sweep_done),
    .depth_limit(depth_limit),
    .late_window(late_window),
    .age_tick(age_tick),
    .cnt_tx_accepted(cnt_tx_accepted),
    .cnt_tx_drop_unprov(cnt_tx_drop_unprov),
    .cnt_tx_drop_full(cnt_tx_drop_full),
    .cnt_rx_accepted(cnt_rx_accepted),
    .cnt_rx_drop_late(cnt_rx_drop_late),
    .cnt_rx_drop_path(cnt_rx_drop_path),
    .cnt_line0_tx(cnt_line0_tx),
    .cnt_line1_tx(cnt_line1_tx),
    .cnt_discarded(cnt_discarded)
  );

endmodule
