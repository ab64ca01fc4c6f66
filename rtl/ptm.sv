// PTM top level

module ptm #(
  parameter int NUM_SERVICES = 768
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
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

  // client transmit
  input  logic        cli_tx_valid,
  output logic        cli_tx_ready,
  input  logic [95:0] cli_tx_desc,

  // client receive
  output logic        cli_rx_valid,
  input  logic        cli_rx_ready,
  output logic [95:0] cli_rx_desc,

  // line transmit
  output logic        line0_tx_valid,
  input  logic        line0_tx_ready,
  output logic [95:0] line0_tx_desc,
  output logic        line1_tx_valid,
  input  logic        line1_tx_ready,
  output logic [95:0] line1_tx_desc,

  // line receive
  input  logic        line0_rx_valid,
  output logic        line0_rx_ready,
  input  logic [95:0] line0_rx_desc,
  input  logic        line1_rx_valid,
  output logic        line1_rx_ready,
  input  logic [95:0] line1_rx_desc,

  // fault inputs
  input  logic [1:0]  fault_sf,
  input  logic [1:0]  fault_sd,

  // packet buffer links
  output logic        lnk_wr_valid,
  input  logic        lnk_wr_ready,
  output logic [95:0] lnk_wr_data,
  input  logic        lnk_rd_valid,
  output logic        lnk_rd_ready,
  input  logic [95:0] lnk_rd_data,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // reset synchronizers
  logic core_rst_n;
  logic front_rst_n;

  ptm_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  ptm_reset_sync u_mgmt_reset (
    .clk(mgmt_clk),
    .rst_n_in(mgmt_rst_n),
    .test_mode(test_mode),
    .rst_n_out(front_rst_n)
  );

  // Chains are stitched in the layout; until then the scan outputs stay low.
  assign scan_out = 8'd0;

  // engine status and init
  logic        core_ready;
  logic        init_active;
  logic [7:0]  init_row;

  // service table traffic and maintenance
  logic        svc_rd_req;
  logic [9:0]  svc_rd_service;
  logic        svc_rd_gnt;
  logic [63:0] svc_rd_data;
  logic        svc_wr_valid;
  logic [9:0]  svc_wr_service;
  logic [63:0] svc_wr_data;
  logic [63:0] svc_wr_mask;
  logic        svc_mnt_valid;
  logic [1:0]  svc_mnt_op;
  logic [9:0]  svc_mnt_service;
  logic [63:0] svc_mnt_data;
  logic [63:0] svc_mnt_mask;
  logic [3:0]  svc_mnt_credit;
  logic        svc_mnt_rsp_valid;
  logic [9:0]  svc_mnt_rsp_service;
  logic [63:0] svc_mnt_rsp_data;
  logic [3:0]  svc_notice_valid;
  logic [39:0] svc_notice_service;
  // The bridge forwards by mask alone, so the notice data stays open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] svc_notice_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] svc_notice_mask;

  // selector table traffic and maintenance
  logic        sel_rd_req;
  logic [9:0]  sel_rd_service;
  logic        sel_rd_gnt;
  logic [3:0]  sel_rd_open;
  logic [31:0] sel_rd_data;
  logic        sel_wr_valid;
  logic [9:0]  sel_wr_service;
  logic [31:0] sel_wr_data;
  logic [31:0] sel_wr_mask;
  logic        sel_mnt_valid;
  logic [1:0]  sel_mnt_op;
  logic [9:0]  sel_mnt_service;
  logic [31:0] sel_mnt_data;
  logic [31:0] sel_mnt_mask;
  logic [3:0]  sel_mnt_credit;
  logic        sel_mnt_rsp_valid;
  logic [9:0]  sel_mnt_rsp_service;
  logic [31:0] sel_mnt_rsp_data;
  logic [3:0]  sel_early_valid;
  logic [3:0]  sel_notice_valid;
  logic [39:0] sel_notice_service;
  logic [127:0] sel_notice_data;
  logic [127:0] sel_notice_mask;

  // queue tables of line ports 0 and 1, traffic and maintenance
  logic        queue0_rd_req;
  logic [9:0]  queue0_rd_service;
  logic        queue0_rd_gnt;
  logic [47:0] queue0_rd_data;
  logic        queue0_wr_valid;
  logic [9:0]  queue0_wr_service;
  logic [47:0] queue0_wr_data;
  logic [47:0] queue0_wr_mask;
  logic        queue0_hw_req;
  logic [9:0]  queue0_hw_service;
  logic [47:0] queue0_hw_data;
  logic [47:0] queue0_hw_mask;
  logic        queue0_hw_gnt;
  logic [3:0]  queue0_stale_valid;
  logic [31:0] queue0_stale_row;
  logic        queue0_mnt_valid;
  logic [1:0]  queue0_mnt_op;
  logic [9:0]  queue0_mnt_service;
  logic [47:0] queue0_mnt_data;
  logic [47:0] queue0_mnt_mask;
  logic [3:0]  queue0_mnt_credit;
  logic        queue0_mnt_rsp_valid;
  logic [9:0]  queue0_mnt_rsp_service;
  logic [47:0] queue0_mnt_rsp_data;

  logic        queue1_rd_req;
  logic [9:0]  queue1_rd_service;
  logic        queue1_rd_gnt;
  logic [47:0] queue1_rd_data;
  logic        queue1_wr_valid;
  logic [9:0]  queue1_wr_service;
  logic [47:0] queue1_wr_data;
  logic [47:0] queue1_wr_mask;
  logic        queue1_hw_req;
  logic [9:0]  queue1_hw_service;
  logic [47:0] queue1_hw_data;
  logic [47:0] queue1_hw_mask;
  logic        queue1_hw_gnt;
  logic [3:0]  queue1_stale_valid;
  logic [31:0] queue1_stale_row;
  logic        queue1_mnt_valid;
  logic [1:0]  queue1_mnt_op;
  logic [9:0]  queue1_mnt_service;
  logic [47:0] queue1_mnt_data;
  logic [47:0] queue1_mnt_mask;
  logic [3:0]  queue1_mnt_credit;
  logic        queue1_mnt_rsp_valid;
  logic [9:0]  queue1_mnt_rsp_service;
  logic [47:0] queue1_mnt_rsp_data;

  // bridge to queue manager
  logic        enq_valid;
  logic [1:0]  enq_ports;
  logic        enq_two;
  logic        enq_wport;
  logic [9:0]  enq_service;
  logic [15:0] enq_handle;
  logic [15:0] enq_sequence;
  logic        enq_class;
  logic [13:0] enq_length;
  logic [15:0] enq_tag;
  logic        enq_ready;

  // selector to queue manager
  logic        rxf_valid;
  logic [15:0] rxf_handle;
  logic        rxf_path;
  logic        rxf_port;
  logic [9:0]  rxf_service;
  logic        rxf_ready;

  // schedulers and queue manager
  logic        deq0_valid;
  logic [9:0]  deq0_service;
  logic        deq0_class;
  logic        deq0_ready;
  logic        deq1_valid;
  logic [9:0]  deq1_service;
  logic        deq1_class;
  logic        deq1_ready;
  logic [1:0]  credit0;
  logic [1:0]  credit1;
  logic        upd0_valid;
  logic        upd0_set;
  logic        upd0_port;
  logic        upd0_class;
  logic [9:0]  upd0_service;
  logic        upd1_valid;
  logic        upd1_set;
  logic        upd1_port;
  logic        upd1_class;
  logic [9:0]  upd1_service;

  // register block and engine
  logic        tbl_req;
  logic [1:0]  tbl_table;
  logic [9:0]  tbl_service;
  logic        tbl_done;
  logic [63:0] tbl_data;
  logic        prov_req;
  logic [9:0]  prov_service;
  logic        prov_valid;
  logic        prov_mode;
  logic        prov_wport;
  logic        prov_class;
  logic        prov_done;
  logic [1:0]  grp_revertive;
  logic [1:0]  grp_bridge;
  logic [7:0]  grp_holdoff0;
  logic [7:0]  grp_holdoff1;
  logic [15:0] grp_wtr0;
  logic [15:0] grp_wtr1;
  logic [27:0] tick;
  logic [1:0]  grp_cmd_valid;
  logic [2:0]  grp_cmd0;
  logic [2:0]  grp_cmd1;
  logic [11:0] grp_state0;
  logic [11:0] grp_state1;
  logic [15:0] switch_cycles;
  logic [1:0]  evt_switch;
  logic        evt_sweep_done;
  logic [11:0] depth_limit;
  logic [15:0] late_window;
  logic [27:0] age_tick;

  // counters
  logic        cnt_tx_accepted;
  logic        cnt_tx_drop_unprov;
  logic [1:0]  cnt_tx_drop_full;
  logic        cnt_rx_accepted;
  logic        cnt_rx_drop_late;
  logic        cnt_rx_drop_path;
  logic        cnt_line0_tx;
  logic        cnt_line1_tx;
  logic        cnt_discarded;

  // transmit bridge
  ptm_bridge #(
    .NUM_SERVICES(NUM_SERVICES)
  ) u_bridge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .cli_tx_valid(cli_tx_valid),
    .cli_tx_ready(cli_tx_ready),
    .cli_tx_desc(cli_tx_desc),
    .svc_rd_req(svc_rd_req),
    .svc_rd_service(svc_rd_service),
    .svc_rd_gnt(svc_rd_gnt),
    .svc_rd_data(svc_rd_data),
    .svc_wr_valid(svc_wr_valid),
    .svc_wr_service(svc_wr_service),
    .svc_wr_data(svc_wr_data),
    .svc_wr_mask(svc_wr_mask),
    .svc_notice_valid(svc_notice_valid),
    .svc_notice_service(svc_notice_service),
    .svc_notice_mask(svc_notice_mask),
    .enq_valid(enq_valid),
    .enq_ports(enq_ports),
    .enq_two(enq_two),
    .enq_wport(enq_wport),
    .enq_service(enq_service),
    .enq_handle(enq_handle),
    .enq_sequence(enq_sequence),
    .enq_class(enq_class),
    .enq_length(enq_length),
    .enq_tag(enq_tag),
    .enq_ready(enq_ready),
    .cnt_tx_accepted(cnt_tx_accepted),
    .cnt_tx_drop_unprov(cnt_tx_drop_unprov)
  );

  // service table
  ptm_svc_tbl u_svc_tbl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_row(init_row),
    .rd_req(svc_rd_req),
    .rd_service(svc_rd_service),
    .rd_gnt(svc_rd_gnt),
    .rd_data(svc_rd_data),
    .wr_valid(svc_wr_valid),
    .wr_service(svc_wr_service),
    .wr_data(svc_wr_data),
    .wr_mask(svc_wr_mask),
    .mnt_valid(svc_mnt_valid),
    .mnt_op(svc_mnt_op),
    .mnt_service(svc_mnt_service),
    .mnt_data(svc_mnt_data),
    .mnt_mask(svc_mnt_mask),
    .mnt_credit(svc_mnt_credit),
    .mnt_rsp_valid(svc_mnt_rsp_valid),
    .mnt_rsp_service(svc_mnt_rsp_service),
    .mnt_rsp_data(svc_mnt_rsp_data),
    .mnt_wr_notice_valid(svc_notice_valid),
    .mnt_wr_notice_service(svc_notice_service),
    .mnt_wr_notice_data(svc_notice_data),
    .mnt_wr_notice_mask(svc_notice_mask)
  );

  // receive selector
  ptm_sel #(
    .NUM_SERVICES(NUM_SERVICES)
  ) u_sel (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .line0_rx_valid(line0_rx_valid),
    .line0_rx_ready(line0_rx_ready),
    .line0_rx_desc(line0_rx_desc),
    .line1_rx_valid(line1_rx_valid),
    .line1_rx_ready(line1_rx_ready),
    .line1_rx_desc(line1_rx_desc),
    .cli_rx_valid(cli_rx_valid),
    .cli_rx_ready(cli_rx_ready),
    .cli_rx_desc(cli_rx_desc),
    .sel_rd_req(sel_rd_req),
    .sel_rd_service(sel_rd_service),
    .sel_rd_gnt(sel_rd_gnt),
    .sel_rd_open(sel_rd_open),
    .sel_rd_data(sel_rd_data),
    .sel_wr_valid(sel_wr_valid),
    .sel_wr_service(sel_wr_service),
    .sel_wr_data(sel_wr_data),
    .sel_wr_mask(sel_wr_mask),
    .sel_early_valid(sel_early_valid),
    .sel_notice_valid(sel_notice_valid),
    .sel_notice_service(sel_notice_service),
    .sel_notice_data(sel_notice_data),
    .sel_notice_mask(sel_notice_mask),
    .rxf_valid(rxf_valid),
    .rxf_handle(rxf_handle),
    .rxf_path(rxf_path),
    .rxf_port(rxf_port),
    .rxf_service(rxf_service),
    .rxf_ready(rxf_ready),
    .late_window(late_window),
    .age_tick(age_tick),
    .cnt_rx_accepted(cnt_rx_accepted),
    .cnt_rx_drop_late(cnt_rx_drop_late),
    .cnt_rx_drop_path(cnt_rx_drop_path)
  );

  // selector table
  ptm_sel_tbl u_sel_tbl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_row(init_row),
    .rd_req(sel_rd_req),
    .rd_service(sel_rd_service),
    .rd_gnt(sel_rd_gnt),
    .rd_open(sel_rd_open),
    .rd_data(sel_rd_data),
    .wr_valid(sel_wr_valid),
    .wr_service(sel_wr_service),
    .wr_data(sel_wr_data),
    .wr_mask(sel_wr_mask),
    .mnt_valid(sel_mnt_valid),
    .mnt_op(sel_mnt_op),
    .mnt_service(sel_mnt_service),
    .mnt_data(sel_mnt_data),
    .mnt_mask(sel_mnt_mask),
    .mnt_credit(sel_mnt_credit),
    .mnt_rsp_valid(sel_mnt_rsp_valid),
    .mnt_rsp_service(sel_mnt_rsp_service),
    .mnt_rsp_data(sel_mnt_rsp_data),
    .mnt_wr_early_valid(sel_early_valid),
    .mnt_wr_notice_valid(sel_notice_valid),
    .mnt_wr_notice_service(sel_notice_service),
    .mnt_wr_notice_data(sel_notice_data),
    .mnt_wr_notice_mask(sel_notice_mask)
  );

  // queue manager
  ptm_qm u_qm (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .depth_limit(depth_limit),
    .enq_valid(enq_valid),
    .enq_ports(enq_ports),
    .enq_two(enq_two),
    .enq_wport(enq_wport),
    .enq_service(enq_service),
    .enq_handle(enq_handle),
    .enq_sequence(enq_sequence),
    .enq_class(enq_class),
    .enq_length(enq_length),
    .enq_tag(enq_tag),
    .enq_ready(enq_ready),
    .rxf_valid(rxf_valid),
    .rxf_handle(rxf_handle),
    .rxf_path(rxf_path),
    .rxf_port(rxf_port),
    .rxf_service(rxf_service),
    .rxf_ready(rxf_ready),
    .deq0_valid(deq0_valid),
    .deq0_service(deq0_service),
    .deq0_class(deq0_class),
    .deq0_ready(deq0_ready),
    .deq1_valid(deq1_valid),
    .deq1_service(deq1_service),
    .deq1_class(deq1_class),
    .deq1_ready(deq1_ready),
    .credit0(credit0),
    .credit1(credit1),
    .upd0_valid(upd0_valid),
    .upd0_set(upd0_set),
    .upd0_port(upd0_port),
    .upd0_class(upd0_class),
    .upd0_service(upd0_service),
    .upd1_valid(upd1_valid),
    .upd1_set(upd1_set),
    .upd1_port(upd1_port),
    .upd1_class(upd1_class),
    .upd1_service(upd1_service),
    .queue0_rd_req(queue0_rd_req),
    .queue0_rd_service(queue0_rd_service),
    .queue0_rd_gnt(queue0_rd_gnt),
    .queue0_rd_data(queue0_rd_data),
    .queue0_wr_valid(queue0_wr_valid),
    .queue0_wr_service(queue0_wr_service),
    .queue0_wr_data(queue0_wr_data),
    .queue0_wr_mask(queue0_wr_mask),
    .queue0_hw_req(queue0_hw_req),
    .queue0_hw_service(queue0_hw_service),
    .queue0_hw_data(queue0_hw_data),
    .queue0_hw_mask(queue0_hw_mask),
    .queue0_hw_gnt(queue0_hw_gnt),
    .queue0_stale_valid(queue0_stale_valid),
    .queue0_stale_row(queue0_stale_row),
    .queue1_rd_req(queue1_rd_req),
    .queue1_rd_service(queue1_rd_service),
    .queue1_rd_gnt(queue1_rd_gnt),
    .queue1_rd_data(queue1_rd_data),
    .queue1_wr_valid(queue1_wr_valid),
    .queue1_wr_service(queue1_wr_service),
    .queue1_wr_data(queue1_wr_data),
    .queue1_wr_mask(queue1_wr_mask),
    .queue1_hw_req(queue1_hw_req),
    .queue1_hw_service(queue1_hw_service),
    .queue1_hw_data(queue1_hw_data),
    .queue1_hw_mask(queue1_hw_mask),
    .queue1_hw_gnt(queue1_hw_gnt),
    .queue1_stale_valid(queue1_stale_valid),
    .queue1_stale_row(queue1_stale_row),
    .lnk_wr_valid(lnk_wr_valid),
    .lnk_wr_ready(lnk_wr_ready),
    .lnk_wr_data(lnk_wr_data),
    .lnk_rd_valid(lnk_rd_valid),
    .lnk_rd_ready(lnk_rd_ready),
    .lnk_rd_data(lnk_rd_data),
    .line0_tx_valid(line0_tx_valid),
    .line0_tx_ready(line0_tx_ready),
    .line0_tx_desc(line0_tx_desc),
    .line1_tx_valid(line1_tx_valid),
    .line1_tx_ready(line1_tx_ready),
    .line1_tx_desc(line1_tx_desc),
    .cnt_tx_drop_full(cnt_tx_drop_full),
    .cnt_line0_tx(cnt_line0_tx),
    .cnt_line1_tx(cnt_line1_tx),
    .cnt_discarded(cnt_discarded)
  );

  // egress scheduler of line port 0
  ptm_sched #(
    .PORT(1'b0),
    .NUM_SERVICES(NUM_SERVICES)
  ) u_sched0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .upd_valid(upd0_valid),
    .upd_set(upd0_set),
    .upd_port(upd0_port),
    .upd_class(upd0_class),
    .upd_service(upd0_service),
    .credit_return(credit0),
    .deq_valid(deq0_valid),
    .deq_service(deq0_service),
    .deq_class(deq0_class),
    .deq_ready(deq0_ready)
  );

  // egress scheduler of line port 1
  ptm_sched #(
    .PORT(1'b1),
    .NUM_SERVICES(NUM_SERVICES)
  ) u_sched1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .upd_valid(upd1_valid),
    .upd_set(upd1_set),
    .upd_port(upd1_port),
    .upd_class(upd1_class),
    .upd_service(upd1_service),
    .credit_return(credit1),
    .deq_valid(deq1_valid),
    .deq_service(deq1_service),
    .deq_class(deq1_class),
    .deq_ready(deq1_ready)
  );

  // queue table of line port 0
  ptm_queue_tbl u_queue0_tbl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_row(init_row),
    .mnt_valid(queue0_mnt_valid),
    .mnt_op(queue0_mnt_op),
    .mnt_service(queue0_mnt_service),
    .mnt_data(queue0_mnt_data),
    .mnt_mask(queue0_mnt_mask),
    .mnt_credit(queue0_mnt_credit),
    .mnt_rsp_valid(queue0_mnt_rsp_valid),
    .mnt_rsp_service(queue0_mnt_rsp_service),
    .mnt_rsp_data(queue0_mnt_rsp_data),
    .rd_req(queue0_rd_req),
    .rd_service(queue0_rd_service),
    .rd_gnt(queue0_rd_gnt),
    .rd_data(queue0_rd_data),
    .wr_valid(queue0_wr_valid),
    .wr_service(queue0_wr_service),
    .wr_data(queue0_wr_data),
    .wr_mask(queue0_wr_mask),
    .hw_req(queue0_hw_req),
    .hw_service(queue0_hw_service),
    .hw_data(queue0_hw_data),
    .hw_mask(queue0_hw_mask),
    .hw_gnt(queue0_hw_gnt),
    .stale_valid(queue0_stale_valid),
    .stale_row(queue0_stale_row)
  );

  // queue table of line port 1
  ptm_queue_tbl u_queue1_tbl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_row(init_row),
    .mnt_valid(queue1_mnt_valid),
    .mnt_op(queue1_mnt_op),
    .mnt_service(queue1_mnt_service),
    .mnt_data(queue1_mnt_data),
    .mnt_mask(queue1_mnt_mask),
    .mnt_credit(queue1_mnt_credit),
    .mnt_rsp_valid(queue1_mnt_rsp_valid),
    .mnt_rsp_service(queue1_mnt_rsp_service),
    .mnt_rsp_data(queue1_mnt_rsp_data),
    .rd_req(queue1_rd_req),
    .rd_service(queue1_rd_service),
    .rd_gnt(queue1_rd_gnt),
    .rd_data(queue1_rd_data),
    .wr_valid(queue1_wr_valid),
    .wr_service(queue1_wr_service),
    .wr_data(queue1_wr_data),
    .wr_mask(queue1_wr_mask),
    .hw_req(queue1_hw_req),
    .hw_service(queue1_hw_service),
    .hw_data(queue1_hw_data),
    .hw_mask(queue1_hw_mask),
    .hw_gnt(queue1_hw_gnt),
    .stale_valid(queue1_stale_valid),
    .stale_row(queue1_stale_row)
  );

  // bulk switch engine
  ptm_bse u_bse (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fault_sf(fault_sf),
    .fault_sd(fault_sd),
    .init_active(init_active),
    .init_row(init_row),
    .core_ready(core_ready),
    .svc_mnt_valid(svc_mnt_valid),
    .svc_mnt_op(svc_mnt_op),
    .svc_mnt_service(svc_mnt_service),
    .svc_mnt_data(svc_mnt_data),
    .svc_mnt_mask(svc_mnt_mask),
    .svc_mnt_credit(svc_mnt_credit),
    .svc_mnt_rsp_valid(svc_mnt_rsp_valid),
    .svc_mnt_rsp_service(svc_mnt_rsp_service),
    .svc_mnt_rsp_data(svc_mnt_rsp_data),
    .queue0_mnt_valid(queue0_mnt_valid),
    .queue0_mnt_op(queue0_mnt_op),
    .queue0_mnt_service(queue0_mnt_service),
    .queue0_mnt_data(queue0_mnt_data),
    .queue0_mnt_mask(queue0_mnt_mask),
    .queue0_mnt_credit(queue0_mnt_credit),
    .queue0_mnt_rsp_valid(queue0_mnt_rsp_valid),
    .queue0_mnt_rsp_service(queue0_mnt_rsp_service),
    .queue0_mnt_rsp_data(queue0_mnt_rsp_data),
    .queue1_mnt_valid(queue1_mnt_valid),
    .queue1_mnt_op(queue1_mnt_op),
    .queue1_mnt_service(queue1_mnt_service),
    .queue1_mnt_data(queue1_mnt_data),
    .queue1_mnt_mask(queue1_mnt_mask),
    .queue1_mnt_credit(queue1_mnt_credit),
    .queue1_mnt_rsp_valid(queue1_mnt_rsp_valid),
    .queue1_mnt_rsp_service(queue1_mnt_rsp_service),
    .queue1_mnt_rsp_data(queue1_mnt_rsp_data),
    .sel_mnt_valid(sel_mnt_valid),
    .sel_mnt_op(sel_mnt_op),
    .sel_mnt_service(sel_mnt_service),
    .sel_mnt_data(sel_mnt_data),
    .sel_mnt_mask(sel_mnt_mask),
    .sel_mnt_credit(sel_mnt_credit),
    .sel_mnt_rsp_valid(sel_mnt_rsp_valid),
    .sel_mnt_rsp_service(sel_mnt_rsp_service),
    .sel_mnt_rsp_data(sel_mnt_rsp_data),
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
    .evt_sweep_done(evt_sweep_done)
  );

  // register block
  ptm_csr u_csr (
    .clk(clk),
    .rst_n(core_rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(front_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_irq(csr_irq),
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
