// Bulk switch engine

module ptm_bse
  import ptm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // fault inputs, asynchronous
  input  logic [1:0]  fault_sf,
  input  logic [1:0]  fault_sd,

  // init sweep
  output logic        init_active,
  output logic [7:0]  init_row,
  output logic        core_ready,

  // service table maintenance
  output logic        svc_mnt_valid,
  output logic [1:0]  svc_mnt_op,
  output logic [9:0]  svc_mnt_service,
  output logic [63:0] svc_mnt_data,
  output logic [63:0] svc_mnt_mask,
  input  logic [3:0]  svc_mnt_credit,
  input  logic        svc_mnt_rsp_valid,
  input  logic [9:0]  svc_mnt_rsp_service,
  input  logic [63:0] svc_mnt_rsp_data,

  // maintenance of the queue table of line port 0
  output logic        queue0_mnt_valid,
  output logic [1:0]  queue0_mnt_op,
  output logic [9:0]  queue0_mnt_service,
  output logic [47:0] queue0_mnt_data,
  output logic [47:0] queue0_mnt_mask,
  input  logic [3:0]  queue0_mnt_credit,
  input  logic        queue0_mnt_rsp_valid,
  input  logic [9:0]  queue0_mnt_rsp_service,
  input  logic [47:0] queue0_mnt_rsp_data,

  // maintenance of the queue table of line port 1
  output logic        queue1_mnt_valid,
  output logic [1:0]  queue1_mnt_op,
  output logic [9:0]  queue1_mnt_service,
  output logic [47:0] queue1_mnt_data,
  output logic [47:0] queue1_mnt_mask,
  input  logic [3:0]  queue1_mnt_credit,
  input  logic        queue1_mnt_rsp_valid,
  input  logic [9:0]  queue1_mnt_rsp_service,
  input  logic [47:0] queue1_mnt_rsp_data,

  // selector table maintenance
  output logic        sel_mnt_valid,
  output logic [1:0]  sel_mnt_op,
  output logic [9:0]  sel_mnt_service,
  output logic [31:0] sel_mnt_data,
  output logic [31:0] sel_mnt_mask,
  input  logic [3:0]  sel_mnt_credit,
  input  logic        sel_mnt_rsp_valid,
  input  logic [9:0]  sel_mnt_rsp_service,
  input  logic [31:0] sel_mnt_rsp_data,

  // table reads for the registers
  input  logic        tbl_req,
  input  logic [1:0]  tbl_table,
  input  logic [9:0]  tbl_service,
  output logic        tbl_done,
  output logic [63:0] tbl_data,

  // provisioning
  input  logic        prov_req,
  input  logic [9:0]  prov_service,
  input  logic        prov_valid,
  input  logic        prov_mode,
  input  logic        prov_wport,
  input  logic        prov_class,
  output logic        prov_done,

  // group configuration and commands
  input  logic [1:0]  grp_revertive,
  input  logic [1:0]  grp_bridge,
  input  logic [7:0]  grp_holdoff0,
  input  logic [7:0]  grp_holdoff1,
  input  logic [15:0] grp_wtr0,
  input  logic [15:0] grp_wtr1,
  input  logic [27:0] tick,
  input  logic [1:0]  grp_cmd_valid,
  input  logic [2:0]  grp_cmd0,
  input  logic [2:0]  grp_cmd1,

  // status and events
  output logic [11:0] grp_state0,
  output logic [11:0] grp_state1,
  output logic [15:0] switch_cycles,
  output logic [1:0]  evt_switch,
  output logic        evt_sweep_done
);

  localparam logic [1:0] TABLE_SERVICE  = 2'd0;
  localparam logic [1:0] TABLE_QUEUE0   = 2'd1;
  localparam logic [1:0] TABLE_QUEUE1   = 2'd2;
  localparam logic [1:0] TABLE_SELECTOR = 2'd3;

  // Up to three sweeps per bank may be in flight: two in the service table's
  // command FIFO and one whose answer waits for its queue and selector writes.
  localparam logic [1:0] SWEEP_DEPTH = 2'd3;

  localparam int INIT_SETTLE = 8;

  logic [3:0] fault_synced;
  logic [3:0] fault_q;
  logic [3:0] fault_prev;
  logic [1:0] sf;
  logic [1:0] sd;
  logic       fault_edge;

  // synchronize and register the faults
  ptm_sync #(
    .WIDTH(4)
  ) u_fault_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in({fault_sd, fault_sf}),
    .sync_out(fault_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_q    <= 4'd0;
      fault_prev <= 4'd0;
    end else begin
      fault_q    <= fault_synced;
      fault_prev <= fault_q;
    end
  end

  assign sf         = fault_q[1:0];
  assign sd         = fault_q[3:2];
  assign fault_edge = (fault_q != fault_prev);

  logic [1:0] cmd_valid_q;
  logic [2:0] cmd0_q;
  logic [2:0] cmd1_q;
  logic [3:0] request [2];
  logic [1:0] active;
  logic [1:0] active_prev;
  logic [1:0] bridge_q;
  logic [1:0] holdoff_running;
  logic [1:0] wtr_running;
  logic [1:0] wtr_expired;
  logic [1:0] path_change;
  logic       bridge_change;

  // register commands on arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q <= 2'd0;
      cmd0_q      <= 3'd0;
      cmd1_q      <= 3'd0;
    end else begin
      cmd_valid_q <= grp_cmd_valid;
      cmd0_q      <= grp_cmd0;
      cmd1_q      <= grp_cmd1;
    end
  end

  // group 0 works on line port 0, group 1 on line port 1
  ptm_bse_group u_group0 (
    .clk(clk),
    .rst_n(rst_n),
    .sf_working(sf[0]),
    .sd_working(sd[0]),
    .sf_protection(sf[1]),
    .sd_protection(sd[1]),
    .revertive(grp_revertive[0]),
    .holdoff(grp_holdoff0),
    .wtr(grp_wtr0),
    .tick(tick),
    .cmd_valid(cmd_valid_q[0]),
    .cmd(cmd0_q),
    .request(request[0]),
    .active(active[0]),
    .holdoff_running(holdoff_running[0]),
    .wtr_running(wtr_running[0]),
    .wtr_expired(wtr_expired[0])
  );

  ptm_bse_group u_group1 (
    .clk(clk),
    .rst_n(rst_n),
    .sf_working(sf[1]),
    .sd_working(sd[1]),
    .sf_protection(sf[0]),
    .sd_protection(sd[0]),
    .revertive(grp_revertive[1]),
    .holdoff(grp_holdoff1),
    .wtr(grp_wtr1),
    .tick(tick),
    .cmd_valid(cmd_valid_q[1]),
    .cmd(cmd1_q),
    .request(request[1]),
    .active(active[1]),
    .holdoff_running(holdoff_running[1]),
    .wtr_running(wtr_running[1]),
    .wtr_expired(wtr_expired[1])
  );

  // detect path and bridge option changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_prev <= 2'd0;
      bridge_q    <= 2'd0;
    end else begin
      active_prev <= active;
      bridge_q    <= grp_bridge;
    end
  end

  assign path_change   = active ^ active_prev;
  assign bridge_change = (grp_bridge != bridge_q);

  logic [3:0] settle;

  // step the init rows once, then let the controllers settle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row    <= 8'd0;
      settle      <= 4'd0;
      core_ready  <= 1'b0;
    end else begin
      if (init_active) begin
        if (init_row == 8'd255) begin
          init_active <= 1'b0;
        end else begin
          init_row <= init_row + 8'd1;
        end
      end else if (!core_ready) begin
        if (settle == 4'(INIT_SETTLE - 1)) begin
          core_ready <= 1'b1;
        end
        settle <= settle + 4'd1;
      end
    end
  end

  logic        svc_issue;
  logic [1:0]  svc_issue_op;
  logic [9:0]  svc_issue_service;
  logic [63:0] svc_issue_data;
  logic [63:0] svc_issue_mask;
  logic [3:0]  svc_available;
  logic [7:0]  svc_count;
  logic [3:0]  svc_return;
  logic        svc_full;
  logic        svc_rsp_valid;
  logic [9:0]  svc_rsp_service;
  logic [63:0] svc_rsp_data;

  logic        queue0_issue;
  logic [1:0]  queue0_issue_op;
  logic [9:0]  queue0_issue_service;
  logic [47:0] queue0_issue_data;
  logic [47:0] queue0_issue_mask;
  logic [3:0]  queue0_available;
  logic [7:0]  queue0_count;
  logic [3:0]  queue0_return;
  logic        queue0_full;
  logic        queue0_rsp_valid;
  logic [9:0]  queue0_rsp_service;
  logic [47:0] queue0_rsp_data;

  logic        queue1_issue;
  logic [1:0]  queue1_issue_op;
  logic [9:0]  queue1_issue_service;
  logic [47:0] queue1_issue_data;
  logic [47:0] queue1_issue_mask;
  logic [3:0]  queue1_available;
  logic [7:0]  queue1_count;
  logic [3:0]  queue1_return;
  logic        queue1_full;
  logic        queue1_rsp_valid;
  logic [9:0]  queue1_rsp_service;
  logic [47:0] queue1_rsp_data;

  logic        sel_issue;
  logic [1:0]  sel_issue_op;
  logic [9:0]  sel_issue_service;
  logic [31:0] sel_issue_data;
  logic [31:0] sel_issue_mask;
  logic [3:0]  sel_available;
  logic [7:0]  sel_count;
  logic [3:0]  sel_return;
  logic        sel_full;
  logic        sel_rsp_valid;
  logic [9:0]  sel_rsp_service;
  logic [31:0] sel_rsp_data;

  // drive one maintenance port per table
  ptm_bse_port #(
    .WIDTH(64)
  ) u_svc_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue(svc_issue),
    .issue_op(svc_issue_op),
    .issue_service(svc_issue_service),
    .issue_data(svc_issue_data),
    .issue_mask(svc_issue_mask),
    .credit_available(svc_available),
    .credit_count(svc_count),
    .credit_return(svc_return),
    .credit_full(svc_full),
    .rsp_valid(svc_rsp_valid),
    .rsp_service(svc_rsp_service),
    .rsp_data(svc_rsp_data),
    .mnt_valid(svc_mnt_valid),
    .mnt_op(svc_mnt_op),
    .mnt_service(svc_mnt_service),
    .mnt_data(svc_mnt_data),
    .mnt_mask(svc_mnt_mask),
    .mnt_credit(svc_mnt_credit),
    .mnt_rsp_valid(svc_mnt_rsp_valid),
    .mnt_rsp_service(svc_mnt_rsp_service),
    .mnt_rsp_data(svc_mnt_rsp_data)
  );

  ptm_bse_port #(
    .WIDTH(48)
  ) u_queue0_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue(queue0_issue),
    .issue_op(queue0_issue_op),
    .issue_service(queue0_issue_service),
    .issue_data(queue0_issue_data),
    .issue_mask(queue0_issue_mask),
    .credit_available(queue0_available),
    .credit_count(queue0_count),
    .credit_return(queue0_return),
    .credit_full(queue0_full),
    .rsp_valid(queue0_rsp_valid),
    .rsp_service(queue0_rsp_service),
    .rsp_data(queue0_rsp_data),
    .mnt_valid(queue0_mnt_valid),
    .mnt_op(queue0_mnt_op),
    .mnt_service(queue0_mnt_service),
    .mnt_data(queue0_mnt_data),
    .mnt_mask(queue0_mnt_mask),
    .mnt_credit(queue0_mnt_credit),
    .mnt_rsp_valid(queue0_mnt_rsp_valid),
    .mnt_rsp_service(queue0_mnt_rsp_service),
    .mnt_rsp_data(queue0_mnt_rsp_data)
  );

  ptm_bse_port #(
    .WIDTH(48)
  ) u_queue1_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue(queue1_issue),
    .issue_op(queue1_issue_op),
    .issue_service(queue1_issue_service),
    .issue_data(queue1_issue_data),
    .issue_mask(queue1_issue_mask),
    .credit_available(queue1_available),
    .credit_count(queue1_count),
    .credit_return(queue1_return),
    .credit_full(queue1_full),
    .rsp_valid(queue1_rsp_valid),
    .rsp_service(queue1_rsp_service),
    .rsp_data(queue1_rsp_data),
    .mnt_valid(queue1_mnt_valid),
    .mnt_op(queue1_mnt_op),
    .mnt_service(queue1_mnt_service),
    .mnt_data(queue1_mnt_data),
    .mnt_mask(queue1_mnt_mask),
    .mnt_credit(queue1_mnt_credit),
    .mnt_rsp_valid(queue1_mnt_rsp_valid),
    .mnt_rsp_service(queue1_mnt_rsp_service),
    .mnt_rsp_data(queue1_mnt_rsp_data)
  );

  ptm_bse_port #(
    .WIDTH(32)
  ) u_sel_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue(sel_issue),
    .issue_op(sel_issue_op),
    .issue_service(sel_issue_service),
    .issue_data(sel_issue_data),
    .issue_mask(sel_issue_mask),
    .credit_available(sel_available),
    .credit_count(sel_count),
    .credit_return(sel_return),
    .credit_full(sel_full),
    .rsp_valid(sel_rsp_valid),
    .rsp_service(sel_rsp_service),
    .rsp_data(sel_rsp_data),
    .mnt_valid(sel_mnt_valid),
    .mnt_op(sel_mnt_op),
    .mnt_service(sel_mnt_service),
    .mnt_data(sel_mnt_data),
    .mnt_mask(sel_mnt_mask),
    .mnt_credit(sel_mnt_credit),
    .mnt_rsp_valid(sel_mnt_rsp_valid),
    .mnt_rsp_service(sel_mnt_rsp_service),
    .mnt_rsp_data(sel_mnt_rsp_data)
  );

  logic       prov_pending;
  logic       prov_issued;
  logic [9:0] prov_service_q;
  logic       prov_valid_q;
  logic       prov_mode_q;
  logic       prov_wport_q;
  logic       prov_class_q;
  logic [1:0] prov_wait [4];

  logic       tbl_pending;
  logic       tbl_issued;
  logic [1:0] tbl_table_q;
  logic [9:0] tbl_service_q;

  logic [1:0] prov_bank;
  logic       prov_active;
  logic       prov_bridged;
  logic       prov_hold;
  logic       prov_issue;
  logic [7:0] prov_distance;
  logic [9:0] prov_service_next;
  logic [1:0] prov_bank_next;
  logic       prov_near;

  logic [1:0] tbl_bank;
  logic       tbl_credit;
  logic       tbl_issue;
  logic       tbl_on_service;
  logic       tbl_on_other;
  logic       tbl_answer;

  logic       sweep_busy;
  logic       sweep_issuing;
  logic       sweep_held;
  logic [7:0] sweep_row;
  logic [1:0] sweep_bank;
  logic [8:0] rows_left;
  logic [1:0] sweep_groups;
  logic       sweep_kick;
  logic       sweep_start;
  logic       sweep_issue;
  logic       sweep_end;
  logic [1:0] outstanding [4];

  logic [7:0] answer_row     [4][3];
  logic [4:0] answer_fields  [4][3];
  logic [1:0] answer_count   [4];
  logic       answer_push;
  logic [1:0] answer_bank;
  logic [4:0] answer_fields_in;

  logic [3:0] drain_ready;
  logic       drain_found;
  logic [1:0] drain_bank;
  logic       drain_pop;
  logic       drain_write;
  logic [1:0] drain_pointer;
  logic [7:0] drain_row;
  logic       drain_valid;
  logic       drain_mode;
  logic       drain_wport;
  logic       drain_active;
  logic       drain_bridged;

  // arbitrate: provisioning first, then table reads, then the sweep
  assign prov_bank     = prov_service_q[1:0];
  assign prov_active   = active[prov_wport_q];
  assign prov_bridged  = (prov_mode_q == MODE_1TO1) & bridge_q[prov_wport_q] & prov_active;

  // Hold a provisioning write while one of the sweep's last three rows of that
  // bank is still in flight, so the sweep's later writes cannot undo it. The
  // hold is registered to keep the row distance off the command path, so it is
  // taken from the state a cycle earlier and widened to cover that cycle: one
  // more sweep read of the bank, and one more row.
  assign prov_service_next = (prov_req & ~prov_pending) ? prov_service : prov_service_q;
  assign prov_bank_next    = prov_service_next[1:0];
  assign prov_distance     = sweep_row + 8'd1 - prov_service_next[9:2];
  assign prov_near         = (outstanding[prov_bank_next] != 2'd0)
                             | (sweep_issuing & (sweep_bank == prov_bank_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prov_hold <= 1'b0;
    end else begin
      prov_hold <= prov_near & (prov_distance <= 8'd4);
    end
  end

  assign prov_issue = prov_pending & ~prov_issued & ~prov_hold & core_ready
                      & svc_available[prov_bank] & queue0_available[prov_bank]
                      & queue1_available[prov_bank] & sel_available[prov_bank];

  assign tbl_bank = tbl_service_q[1:0];

  always_comb begin
    case (tbl_table_q)
      TABLE_SERVICE:  tbl_credit = svc_available[tbl_bank] & (outstanding[tbl_bank] == 2'd0);
      TABLE_QUEUE0:   tbl_credit = queue0_available[tbl_bank];
      TABLE_QUEUE1:   tbl_credit = queue1_available[tbl_bank];
      default:        tbl_credit = sel_available[tbl_bank];
    endcase
  end

  assign tbl_issue      = tbl_pending & ~tbl_issued & ~prov_issue & core_ready & tbl_credit;
  assign tbl_on_service = tbl_issue & (tbl_table_q == TABLE_SERVICE);
  assign tbl_on_other   = tbl_issue & (tbl_table_q != TABLE_SERVICE);

  // A service-table read waits until no sweep of its bank is in flight, and
  // stops new ones until its answer is back, so answers are never confused.
  assign sweep_issue = sweep_issuing & ~prov_issue & ~tbl_on_service
                       & ~(tbl_pending & (tbl_table_q == TABLE_SERVICE) & (tbl_bank == sweep_bank))
                       & svc_available[sweep_bank] & (outstanding[sweep_bank] != SWEEP_DEPTH);

  // pick the next bank whose answer can be written, round robin
  for (genvar b = 0; b < 4; b++) begin : g_drain_ready
    assign drain_ready[b] = (answer_count[b] != 2'd0)
                            & (~answer_fields[b][0][4] | (sel_available[b] & queue0_available[b] & queue1_available[b]));
  end

  always_comb begin
    drain_found = 1'b0;
    drain_bank  = drain_pointer;
    for (int i = 0; i < 4; i++) begin
      if (!drain_found && drain_ready[2'(drain_pointer + 2'(i))]) begin
        drain_found = 1'b1;
        drain_bank  = 2'(drain_pointer + 2'(i));
      end
    end
  end

  assign drain_pop     = drain_found & ~prov_issue & ~tbl_on_other;
  assign drain_row     = answer_row[drain_bank][0];
  assign drain_valid   = answer_fields[drain_bank][0][4];
  assign drain_mode    = answer_fields[drain_bank][0][3];
  assign drain_wport   = answer_fields[drain_bank][0][2];
  assign drain_active  = answer_fields[drain_bank][0][1];
  assign drain_bridged = answer_fields[drain_bank][0][0];
  assign drain_write   = drain_pop & drain_valid;

  logic       prov_discard_working;
  logic       prov_discard_protect;
  logic       drain_discard_working;
  logic       drain_discard_protect;
  logic [1:0] prov_discard;
  logic [1:0] drain_discard;

  // discard a 1:1 queue that traffic has left, unless bridged
  assign prov_discard_working  = (prov_mode_q == MODE_1TO1) & prov_active & ~prov_bridged;
  assign prov_discard_protect  = (prov_mode_q == MODE_1TO1) & ~prov_active & ~prov_bridged;
  assign drain_discard_working = (drain_mode == MODE_1TO1) & drain_active & ~drain_bridged;
  assign drain_discard_protect = (drain_mode == MODE_1TO1) & ~drain_active & ~drain_bridged;

  // the working queue is the one on the working port
  assign prov_discard[0]  = prov_wport_q ? prov_discard_protect : prov_discard_working;
  assign prov_discard[1]  = prov_wport_q ? prov_discard_working : prov_discard_protect;
  assign drain_discard[0] = drain_wport ? drain_discard_protect : drain_discard_working;
  assign drain_discard[1] = drain_wport ? drain_discard_working : drain_discard_protect;

  // build the service table command
  always_comb begin
    svc_issue         = 1'b0;
    svc_issue_op      = MNT_WRITE;
    svc_issue_service = prov_service_q;
    svc_issue_data    = '0;
    svc_issue_mask    = '0;
    if (prov_issue) begin
      svc_issue                        = 1'b1;
      svc_issue_data[SVC_VALID_BIT]    = prov_valid_q;
      svc_issue_data[SVC_MODE_BIT]     = prov_mode_q;
      svc_issue_data[SVC_WPORT_BIT]    = prov_wport_q;
      svc_issue_data[SVC_ACTIVE_BIT]   = prov_active;
      svc_issue_data[SVC_BRIDGED_BIT]  = prov_bridged;
      svc_issue_data[SVC_CLASS_BIT]    = prov_class_q;
      svc_issue_mask[SVC_SEQUENCE_LSB+15:0] = '1;
    end else if (tbl_on_service) begin
      svc_issue         = 1'b1;
      svc_issue_op      = MNT_READ;
      svc_issue_service = tbl_service_q;
    end else if (sweep_issue) begin
      svc_issue           = 1'b1;
      svc_issue_op        = MNT_SWEEP;
      svc_issue_service   = {sweep_row, sweep_bank};
      svc_issue_data[1:0] = active;
      svc_issue_data[3:2] = bridge_q;
    end
  end

  // Build the queue commands. A write that sets discard also marks the frames
  // in the queue stale; one that clears discard leaves the mark.
  always_comb begin
    queue0_issue         = 1'b0;
    queue0_issue_op      = MNT_WRITE;
    queue0_issue_service = prov_service_q;
    queue0_issue_data    = '0;
    queue0_issue_mask    = '0;
    queue0_issue_mask[QUE_DISCARD_BIT] = 1'b1;
    if (prov_issue) begin
      queue0_issue                       = 1'b1;
      queue0_issue_data[QUE_DISCARD_BIT] = prov_discard[0];
      queue0_issue_data[QUE_STALE_BIT]   = prov_discard[0];
      queue0_issue_mask[QUE_STALE_BIT]   = prov_discard[0];
    end else if (tbl_on_other & (tbl_table_q == TABLE_QUEUE0)) begin
      queue0_issue         = 1'b1;
      queue0_issue_op      = MNT_READ;
      queue0_issue_service = tbl_service_q;
    end else if (drain_write) begin
      queue0_issue                       = 1'b1;
      queue0_issue_service               = {drain_row, drain_bank};
      queue0_issue_data[QUE_DISCARD_BIT] = drain_discard[0];
      queue0_issue_data[QUE_STALE_BIT]   = drain_discard[0];
      queue0_issue_mask[QUE_STALE_BIT]   = drain_discard[0];
    end
  end

  always_comb begin
    queue1_issue         = 1'b0;
    queue1_issue_op      = MNT_WRITE;
    queue1_issue_service = prov_service_q;
    queue1_issue_data    = '0;
    queue1_issue_mask    = '0;
    queue1_issue_mask[QUE_DISCARD_BIT] = 1'b1;
    if (prov_issue) begin
      queue1_issue                       = 1'b1;
      queue1_issue_data[QUE_DISCARD_BIT] = prov_discard[1];
      queue1_issue_data[QUE_STALE_BIT]   = prov_discard[1];
      queue1_issue_mask[QUE_STALE_BIT]   = prov_discard[1];
    end else if (tbl_on_other & (tbl_table_q == TABLE_QUEUE1)) begin
      queue1_issue         = 1'b1;
      queue1_issue_op      = MNT_READ;
      queue1_issue_service = tbl_service_q;
    end else if (drain_write) begin
      queue1_issue                       = 1'b1;
      queue1_issue_service               = {drain_row, drain_bank};
      queue1_issue_data[QUE_DISCARD_BIT] = drain_discard[1];
      queue1_issue_data[QUE_STALE_BIT]   = drain_discard[1];
      queue1_issue_mask[QUE_STALE_BIT]   = drain_discard[1];
    end
  end

  // build the selector command; provisioning clears sync, expected and drops
  always_comb begin
    sel_issue         = 1'b0;
    sel_issue_op      = MNT_WRITE;
    sel_issue_service = prov_service_q;
    sel_issue_data    = '0;
    sel_issue_mask    = '0;
    if (prov_issue) begin
      sel_issue                       = 1'b1;
      sel_issue_data[SEL_VALID_BIT]   = prov_valid_q;
      sel_issue_data[SEL_MODE_BIT]    = prov_mode_q;
      sel_issue_data[SEL_WPORT_BIT]   = prov_wport_q;
      sel_issue_data[SEL_ACTIVE_BIT]  = prov_active;
      sel_issue_mask[SEL_STAMP_LSB-1:0] = '1;
      sel_issue_mask[31:SEL_DROPS_LSB]  = '1;
    end else if (tbl_on_other & (tbl_table_q == TABLE_SELECTOR)) begin
      sel_issue         = 1'b1;
      sel_issue_op      = MNT_READ;
      sel_issue_service = tbl_service_q;
    end else if (drain_write) begin
      sel_issue                      = 1'b1;
      sel_issue_service              = {drain_row, drain_bank};
      sel_issue_data[SEL_ACTIVE_BIT] = drain_active;
      sel_issue_mask[SEL_ACTIVE_BIT] = 1'b1;
    end
  end

  logic [3:0] prov_bank_idle;
  logic [3:0] prov_returns;
  logic       prov_written;

  // hold each request until the engine has served it
  assign prov_bank_idle = {sel_count[2*prov_bank +: 2] == 2'd2,
                           queue1_count[2*prov_bank +: 2] == 2'd2,
                           queue0_count[2*prov_bank +: 2] == 2'd2,
                           svc_count[2*prov_bank +: 2] == 2'd2};
  assign prov_returns   = {sel_return[prov_bank], queue1_return[prov_bank],
                           queue0_return[prov_bank], svc_return[prov_bank]};
  assign prov_written   = prov_issued & (prov_wait[0] == 2'd0) & (prov_wait[1] == 2'd0)
                          & (prov_wait[2] == 2'd0) & (prov_wait[3] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prov_pending   <= 1'b0;
      prov_issued    <= 1'b0;
      prov_done      <= 1'b0;
      prov_service_q <= 10'd0;
      prov_valid_q   <= 1'b0;
      prov_mode_q    <= 1'b0;
      prov_wport_q   <= 1'b0;
      prov_class_q   <= 1'b0;
      for (int t = 0; t < 4; t++) begin
        prov_wait[t] <= 2'd0;
      end
    end else begin
      prov_done <= 1'b0;
      if (prov_req && !prov_pending) begin
        prov_pending   <= 1'b1;
        prov_service_q <= prov_service;
        prov_valid_q   <= prov_valid;
        prov_mode_q    <= prov_mode;
        prov_wport_q   <= prov_wport;
        prov_class_q   <= prov_class;
      end

      // Count the credit returns of the bank up to and including the write's
      // own; the commands ahead of it in each FIFO return theirs first.
      if (prov_issue) begin
        prov_issued <= 1'b1;
        for (int t = 0; t < 4; t++) begin
          prov_wait[t] <= (prov_bank_idle[t] ? 2'd1 : 2'd2) - {1'b0, prov_returns[t]};
        end
      end else if (prov_issued) begin
        for (int t = 0; t < 4; t++) begin
          if (prov_returns[t] && (prov_wait[t] != 2'd0)) begin
            prov_wait[t] <= prov_wait[t] - 2'd1;
          end
        end
      end

      if (prov_written) begin
        prov_pending <= 1'b0;
        prov_issued  <= 1'b0;
        prov_done    <= 1'b1;
      end
    end
  end

  assign tbl_answer = tbl_issued & (((tbl_table_q == TABLE_SERVICE) & svc_rsp_valid & (svc_rsp_service == tbl_service_q))
                                  | ((tbl_table_q == TABLE_QUEUE0) & queue0_rsp_valid & (queue0_rsp_service == tbl_service_q))
                                  | ((tbl_table_q == TABLE_QUEUE1) & queue1_rsp_valid & (queue1_rsp_service == tbl_service_q))
                                  | ((tbl_table_q == TABLE_SELECTOR) & sel_rsp_valid & (sel_rsp_service == tbl_service_q)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_pending   <= 1'b0;
      tbl_issued    <= 1'b0;
      tbl_done      <= 1'b0;
      tbl_table_q   <= 2'd0;
      tbl_service_q <= 10'd0;
      tbl_data      <= 64'd0;
    end else begin
      tbl_done <= 1'b0;
      if (tbl_req && !tbl_pending) begin
        tbl_pending   <= 1'b1;
        tbl_table_q   <= tbl_table;
        tbl_service_q <= tbl_service;
      end
      if (tbl_issue) begin
        tbl_issued <= 1'b1;
      end
      if (tbl_answer) begin
        tbl_pending <= 1'b0;
        tbl_issued  <= 1'b0;
        tbl_done    <= 1'b1;
        case (tbl_table_q)
          TABLE_SERVICE:  tbl_data <= svc_rsp_data;
          TABLE_QUEUE0:   tbl_data <= {16'd0, queue0_rsp_data};
          TABLE_QUEUE1:   tbl_data <= {16'd0, queue1_rsp_data};
          default:        tbl_data <= {32'd0, sel_rsp_data};
        endcase
      end
    end
  end

  // start a sweep on every event, or restart it at the current row
  assign sweep_kick  = (|path_change) | bridge_change | sweep_held;
  assign sweep_start = sweep_kick & core_ready;

  // Sweep answers carry the entry as written: valid, mode, working port,
  // active and bridged.
  assign answer_push      = svc_rsp_valid & ~(tbl_issued & (tbl_table_q == TABLE_SERVICE)
                                              & (svc_rsp_service == tbl_service_q));
  assign answer_bank      = svc_rsp_service[1:0];
  assign answer_fields_in = {svc_rsp_data[SVC_VALID_BIT], svc_rsp_data[SVC_MODE_BIT], svc_rsp_data[SVC_WPORT_BIT],
                             svc_rsp_data[SVC_ACTIVE_BIT], svc_rsp_data[SVC_BRIDGED_BIT]};

  assign sweep_end = sweep_busy & ~sweep_issuing & ~sweep_start
                     & (outstanding[0] == 2'd0) & (outstanding[1] == 2'd0)
                     & (outstanding[2] == 2'd0) & (outstanding[3] == 2'd0)
                     & svc_full & queue0_full & queue1_full & sel_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy    <= 1'b0;
      sweep_issuing <= 1'b0;
      sweep_held    <= 1'b0;
      sweep_row     <= 8'd0;
      sweep_bank    <= 2'd0;
      rows_left     <= 9'd0;
      sweep_groups  <= 2'd0;
    end else begin
      if (sweep_kick && !core_ready) begin
        sweep_held <= 1'b1;
      end else if (sweep_start) begin
        sweep_held <= 1'b0;
      end

      if (sweep_start) begin
        sweep_busy    <= 1'b1;
        sweep_issuing <= 1'b1;
        sweep_bank    <= 2'd0;
        rows_left     <= 9'd256;
        if (!sweep_busy) begin
          sweep_row <= 8'd0;
        end
      end else if (sweep_issue) begin
        sweep_bank <= sweep_bank + 2'd1;
        if (sweep_bank == 2'd3) begin
          sweep_row <= sweep_row + 8'd1;
          rows_left <= rows_left - 9'd1;
          if (rows_left == 9'd1) begin
            sweep_issuing <= 1'b0;
          end
        end
      end

      sweep_groups <= sweep_groups | path_change;
      if (sweep_end) begin
        sweep_busy   <= 1'b0;
        sweep_groups <= 2'd0;
      end
    end
  end

  // count the sweeps in flight per bank and queue their answers
  for (genvar b = 0; b < 4; b++) begin : g_answer
    logic issued_here;
    logic popped_here;
    logic pushed_here;

    assign issued_here = sweep_issue & (sweep_bank == 2'(b));
    assign popped_here = drain_pop & (drain_bank == 2'(b));
    assign pushed_here = answer_push & (answer_bank == 2'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding[b]  <= 2'd0;
        answer_count[b] <= 2'd0;
      end else begin
        outstanding[b]  <= outstanding[b] + {1'b0, issued_here} - {1'b0, popped_here};
        answer_count[b] <= answer_count[b] + {1'b0, pushed_here} - {1'b0, popped_here};
      end
    end

    // shift out at the head, write at the tail
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 3; i++) begin
          answer_row[b][i]    <= 8'd0;
          answer_fields[b][i] <= 5'd0;
        end
      end else begin
        if (popped_here) begin
          answer_row[b][0]    <= answer_row[b][1];
          answer_fields[b][0] <= answer_fields[b][1];
          answer_row[b][1]    <= answer_row[b][2];
          answer_fields[b][1] <= answer_fields[b][2];
        end
        if (pushed_here) begin
          answer_row[b][answer_count[b] - {1'b0, popped_here}]    <= svc_rsp_service[9:2];
          answer_fields[b][answer_count[b] - {1'b0, popped_here}] <= answer_fields_in;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pointer <= 2'd0;
    end else if (drain_pop) begin
      drain_pointer <= drain_bank + 2'd1;
    end
  end

  logic [15:0] edge_age;
  logic [15:0] sweep_age;

  // Count from the fault edge at the pin: the synchronizer and input register
  // take three of the cycles before the edge shows at fault_q.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_age       <= 16'hFFFF;
      sweep_age      <= 16'd0;
      switch_cycles  <= 16'd0;
      evt_switch     <= 2'd0;
      evt_sweep_done <= 1'b0;
    end else begin
      if (fault_edge) begin
        edge_age <= 16'd4;
      end else if ((|cmd_valid_q) | (|wtr_expired)) begin
        edge_age <= 16'd1;
      end else if (edge_age != 16'hFFFF) begin
        edge_age <= edge_age + 16'd1;
      end

      if (sweep_start) begin
        sweep_age <= (edge_age == 16'hFFFF) ? edge_age : edge_age + 16'd1;
      end else if (sweep_age != 16'hFFFF) begin
        sweep_age <= sweep_age + 16'd1;
      end

      if (sweep_end) begin
        switch_cycles <= sweep_age;
      end

      evt_switch     <= path_change;
      evt_sweep_done <= sweep_end;
    end
  end

  // register the status for the trip to the register block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_state0 <= 12'd0;
      grp_state1 <= 12'd0;
    end else begin
      grp_state0 <= {sd[1], sf[1], sd[0], sf[0], sweep_groups[0], wtr_running[0],
                     holdoff_running[0], active[0], request[0]};
      grp_state1 <= {sd[0], sf[0], sd[1], sf[1], sweep_groups[1], wtr_running[1],
                     holdoff_running[1], active[1], request[1]};
    end
  end

endmodule
