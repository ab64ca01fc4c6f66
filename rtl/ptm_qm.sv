// Queue manager

module ptm_qm
  import ptm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic [11:0] depth_limit,

  // enqueue from the bridge, with the line ports whose queues take a copy
  input  logic        enq_valid,
  input  logic [1:0]  enq_ports,
  input  logic        enq_two,
  input  logic        enq_wport,
  input  logic [9:0]  enq_service,
  input  logic [15:0] enq_handle,
  input  logic [15:0] enq_sequence,
  input  logic        enq_class,
  input  logic [13:0] enq_length,
  input  logic [15:0] enq_tag,
  output logic        enq_ready,

  // receive frees from the selector
  input  logic        rxf_valid,
  input  logic [15:0] rxf_handle,
  input  logic        rxf_path,
  input  logic        rxf_port,
  input  logic [9:0]  rxf_service,
  output logic        rxf_ready,

  // schedulers
  input  logic        deq0_valid,
  input  logic [9:0]  deq0_service,
  input  logic        deq0_class,
  output logic        deq0_ready,
  input  logic        deq1_valid,
  input  logic [9:0]  deq1_service,
  input  logic        deq1_class,
  output logic        deq1_ready,
  output logic [1:0]  credit0,
  output logic [1:0]  credit1,
  output logic        upd0_valid,
  output logic        upd0_set,
  output logic        upd0_port,
  output logic        upd0_class,
  output logic [9:0]  upd0_service,
  output logic        upd1_valid,
  output logic        upd1_set,
  output logic        upd1_port,
  output logic        upd1_class,
  output logic [9:0]  upd1_service,

  // queue table of line port 0
  output logic        queue0_rd_req,
  output logic [9:0]  queue0_rd_service,
  input  logic        queue0_rd_gnt,
  input  logic [47:0] queue0_rd_data,
  output logic        queue0_wr_valid,
  output logic [9:0]  queue0_wr_service,
  output logic [47:0] queue0_wr_data,
  output logic [47:0] queue0_wr_mask,
  output logic        queue0_hw_req,
  output logic [9:0]  queue0_hw_service,
  output logic [47:0] queue0_hw_data,
  output logic [47:0] queue0_hw_mask,
  input  logic        queue0_hw_gnt,
  input  logic [3:0]  queue0_stale_valid,
  input  logic [31:0] queue0_stale_row,

  // queue table of line port 1
  output logic        queue1_rd_req,
  output logic [9:0]  queue1_rd_service,
  input  logic        queue1_rd_gnt,
  input  logic [47:0] queue1_rd_data,
  output logic        queue1_wr_valid,
  output logic [9:0]  queue1_wr_service,
  output logic [47:0] queue1_wr_data,
  output logic [47:0] queue1_wr_mask,
  output logic        queue1_hw_req,
  output logic [9:0]  queue1_hw_service,
  output logic [47:0] queue1_hw_data,
  output logic [47:0] queue1_hw_mask,
  input  logic        queue1_hw_gnt,
  input  logic [3:0]  queue1_stale_valid,
  input  logic [31:0] queue1_stale_row,

  // packet buffer
  output logic        lnk_wr_valid,
  input  logic        lnk_wr_ready,
  output logic [95:0] lnk_wr_data,
  input  logic        lnk_rd_valid,
  output logic        lnk_rd_ready,
  input  logic [95:0] lnk_rd_data,

  // line transmit
  output logic        line0_tx_valid,
  input  logic        line0_tx_ready,
  output logic [95:0] line0_tx_desc,
  output logic        line1_tx_valid,
  input  logic        line1_tx_ready,
  output logic [95:0] line1_tx_desc,

  // counters
  output logic [1:0]  cnt_tx_drop_full,
  output logic        cnt_line0_tx,
  output logic        cnt_line1_tx,
  output logic        cnt_discarded
);

  localparam int ENQ_STORE_DEPTH = 7;
  localparam int ANSWER_DEPTH = 8;
  localparam int RXF_DEPTH = 8;

  typedef struct packed {
    logic [1:0]  ports;
    logic        two;
    logic        wport;
    logic [9:0]  service;
    logic [15:0] handle;
    logic [15:0] seqno;
    logic        class_bit;
    logic [13:0] length;
    logic [15:0] tag;
  } enq_t;

  typedef struct packed {
    logic        discard;
    logic        two;
    logic        path;
    logic [15:0] tag;
    logic [13:0] length;
    logic        class_bit;
    logic [15:0] seqno;
    logic [9:0]  service;
    logic [15:0] handle;
  } answer_t;

  typedef struct packed {
    logic [15:0] handle;
    logic        path;
    logic        port;
    logic [9:0]  service;
  } rxf_t;

  logic core_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
    end
  end

  // ------------------------------------------------------------------
  // Enqueue input: head register with a FIFO behind it

  enq_t        enq_in;
  enq_t        enq_store_head;
  // The head keeps its copy flags in need_port.
  /* verilator lint_off UNUSEDSIGNAL */
  enq_t        enq_head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        enq_store_empty;
  logic [2:0]  enq_store_count;
  logic        enq_head_valid;
  logic [1:0]  need_port;
  logic        need_free;
  logic [1:0]  taken_port;
  logic        taken_free;
  logic        head_done;
  logic        head_open;
  logic        load_from_store;
  logic        load_from_input;
  logic        enq_head_clk;
  logic [9:0]  fresh_service;
  logic [1:0]  fresh_ports;
  logic [3:0]  enq_count;
  logic [3:0]  enq_count_next;

  assign enq_in = '{
    ports: enq_ports,
    two: enq_two,
    wport: enq_wport,
    service: enq_service,
    handle: enq_handle,
    seqno: enq_sequence,
    class_bit: enq_class,
    length: enq_length,
    tag: enq_tag
  };

  // The head clears a cycle after its last grant, to keep the table grant
  // off the reload path.
  assign head_done = enq_head_valid && need_port == 2'b00 && !need_free;
  assign head_open = !enq_head_valid || head_done;
  assign load_from_store = head_open && !enq_store_empty;
  assign load_from_input = head_open && enq_store_empty && enq_valid;

  ptm_qm_fifo #(
    .WIDTH($bits(enq_t)),
    .DEPTH(ENQ_STORE_DEPTH)
  ) u_enq_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(enq_valid && !load_from_input),
    .push(enq_valid && !load_from_input),
    .push_data(enq_in),
    .pop(load_from_store),
    .head_data(enq_store_head),
    .empty(enq_store_empty),
    .count(enq_store_count)
  );

  ptm_clock_gate u_enq_head_gate (
    .clk(clk),
    .enable(load_from_store || load_from_input),
    .scan_en(scan_en),
    .gated_clk(enq_head_clk)
  );

  always_ff @(posedge enq_head_clk) begin
    enq_head <= load_from_store ? enq_store_head : enq_in;
  end

  // Give the pipes both heads of the next cycle, the one loaded if the head
  // opens and the one held, and let head_open pick at the end of their issue
  // logic. The open decision is a few gates from registers but has to cross
  // to the pipes, so it only steers their final mux.
  always_comb begin
    if (enq_store_empty) begin
      fresh_service = enq_in.service;
      fresh_ports = enq_valid ? enq_ports : 2'b00;
    end else begin
      fresh_service = enq_store_head.service;
      fresh_ports = enq_store_head.ports;
    end
  end

  // head flags: one per copy, and the free of an unprovisioned drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_head_valid <= 1'b0;
      need_port <= 2'b00;
      need_free <= 1'b0;
    end else if (load_from_store) begin
      enq_head_valid <= 1'b1;
      need_port <= enq_store_head.ports;
      need_free <= enq_store_head.ports == 2'b00;
    end else if (load_from_input) begin
      enq_head_valid <= 1'b1;
      need_port <= enq_ports;
      need_free <= enq_ports == 2'b00;
    end else begin
      enq_head_valid <= enq_head_valid && !head_done;
      need_port <= need_port & ~taken_port;
      need_free <= need_free && !taken_free;
    end
  end

  // Drop ready with room left for the descriptors already in the bridge.
  assign enq_count_next = enq_count + 4'(enq_valid) - 4'(head_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_count <= '0;
      enq_ready <= 1'b0;
    end else begin
      enq_count <= enq_count_next;
      enq_ready <= core_ready_q && enq_count_next <= 4'd2;
      assert (enq_count == 4'(enq_head_valid) + 4'(enq_store_count));
    end
  end

  // ------------------------------------------------------------------
  // Dequeue requests

  // Register each dequeue before it competes for a read. It comes from the
  // scheduler across the die, too far to also steer the issue in the same cycle.
  logic [1:0]      deq_in_valid;
  logic [1:0][9:0] deq_in_service;
  logic [1:0]      deq_in_class;
  logic [1:0]      deq_ready_q;
  logic [1:0]      look_valid;
  logic [1:0][9:0] look_service;
  logic [1:0]      look_class;
  logic [1:0]      look_taken;

  assign deq_in_valid = {deq1_valid, deq0_valid};
  assign deq_in_service = {deq1_service, deq0_service};
  assign deq_in_class = {deq1_class, deq0_class};
  assign deq0_ready = deq_ready_q[0];
  assign deq1_ready = deq_ready_q[1];

  for (genvar p = 0; p < 2; p++) begin : g_deq_port
    logic accept;
    logic look_valid_next;

    assign accept = deq_in_valid[p] && deq_ready_q[p];
    assign look_valid_next = accept || (look_valid[p] && !look_taken[p]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        deq_ready_q[p] <= 1'b0;
        look_valid[p] <= 1'b0;
      end else begin
        deq_ready_q[p] <= core_ready_q && !look_valid_next;
        look_valid[p] <= look_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        look_service[p] <= deq_in_service[p];
        look_class[p] <= deq_in_class[p];
      end
    end
  end

  // ------------------------------------------------------------------
  // Answers from the packet buffer

  logic        answer_valid;
  logic [95:0] answer_q;
  logic        answer_clk;
  logic        answer_live;
  answer_t     answer_in;
  logic [1:0]  head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lnk_rd_ready <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      lnk_rd_ready <= 1'b1;
      answer_valid <= lnk_rd_valid && lnk_rd_ready;
    end
  end

  ptm_clock_gate u_answer_gate (
    .clk(clk),
    .enable(lnk_rd_valid && lnk_rd_ready),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_q <= lnk_rd_data;
  end

  // Answers that arrive during init are taken and dropped.
  assign answer_live = answer_valid && core_ready_q;

  assign answer_in = '{
    discard: answer_q[LNK_DISCARD_BIT],
    two: answer_q[LNK_COPIES_BIT],
    path: answer_q[LNK_PATH_BIT],
    tag: answer_q[LNK_TAG_LSB +: 16],
    length: answer_q[LNK_LENGTH_LSB +: 14],
    class_bit: answer_q[LNK_CLASS_BIT],
    seqno: answer_q[LNK_SEQUENCE_LSB +: 16],
    service: answer_q[LNK_SERVICE_LSB +: 10],
    handle: answer_q[LNK_PREV_LSB +: 16]
  };

  // write the next handle into the queue head, in the table of the answer's line port
  assign head_valid[0] = answer_live && answer_q[LNK_FLAG_BIT] && !answer_q[LNK_PORT_BIT];
  assign head_valid[1] = answer_live && answer_q[LNK_FLAG_BIT] && answer_q[LNK_PORT_BIT];

  // ------------------------------------------------------------------
  // Answer FIFOs and line transmit, one per line port

  logic [1:0]  out_valid;
  answer_t     out_answer [2];
  logic [1:0]  take_line;
  logic [1:0]  take_discard;
  logic [1:0]  line_valid;
  logic [1:0]  line_ready;
  logic [1:0][95:0] line_desc;
  logic [1:0]  line_sent;

  assign line_ready = {line1_tx_ready, line0_tx_ready};
  assign line0_tx_valid = line_valid[0];
  assign line1_tx_valid = line_valid[1];
  assign line0_tx_desc = line_desc[0];
  assign line1_tx_desc = line_desc[1];

  for (genvar p = 0; p < 2; p++) begin : g_line
    logic    arrive;
    logic    take;
    logic    fifo_empty;
    // Credits bound the fill, so the count goes unused.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] fifo_count;
    /* verilator lint_on UNUSEDSIGNAL */
    answer_t fifo_head;
    logic    line_free;
    logic    spare_valid;
    logic    spare_clk;
    logic    desc_clk;
    logic [95:0] desc;
    logic [95:0] spare_desc;

    assign arrive = answer_live && answer_q[LNK_PORT_BIT] == 1'(p);
    assign take = take_line[p] || take_discard[p];

    ptm_qm_fifo #(
      .WIDTH($bits(answer_t)),
      .DEPTH(ANSWER_DEPTH)
    ) u_answer_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(arrive && !(fifo_empty && take)),
      .push(arrive && !(fifo_empty && take)),
      .push_data(answer_in),
      .pop(!fifo_empty && take),
      .head_data(fifo_head),
      .empty(fifo_empty),
      .count(fifo_count)
    );

    assign out_valid[p] = !fifo_empty || arrive;
    assign out_answer[p] = fifo_empty ? answer_in : fifo_head;

    // Take an answer whenever the spare entry is empty. The ready pin then
    // reaches only the output and spare registers.
    assign line_free = !line_valid[p] || line_ready[p];
    assign take_line[p] = !spare_valid && out_valid[p] && !out_answer[p].discard;

    always_comb begin
      desc = '0;
      desc[DESC_HANDLE_LSB +: 16] = out_answer[p].handle;
      desc[DESC_SERVICE_LSB +: 10] = out_answer[p].service;
      desc[DESC_SEQUENCE_LSB +: 16] = out_answer[p].seqno;
      desc[DESC_PATH_BIT] = out_answer[p].path;
      desc[DESC_CLASS_BIT] = out_answer[p].class_bit;
      desc[DESC_LENGTH_LSB +: 14] = out_answer[p].length;
      desc[DESC_TAG_LSB +: 16] = out_answer[p].tag;
    end

    // hold a taken answer while the port stalls
    ptm_clock_gate u_spare_gate (
      .clk(clk),
      .enable(take_line[p]),
      .scan_en(scan_en),
      .gated_clk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_desc <= desc;
    end

    // refill the output register, spare entry first
    ptm_clock_gate u_desc_gate (
      .clk(clk),
      .enable(line_free && (spare_valid || take_line[p])),
      .scan_en(scan_en),
      .gated_clk(desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      line_desc[p] <= spare_valid ? spare_desc : desc;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_valid[p] <= 1'b0;
        spare_valid <= 1'b0;
        line_sent[p] <= 1'b0;
      end else begin
        if (line_free) begin
          line_valid[p] <= spare_valid || take_line[p];
        end
        spare_valid <= (spare_valid || take_line[p]) && !line_free;
        line_sent[p] <= line_valid[p] && line_ready[p];
      end
    end
  end

  assign cnt_line0_tx = line_sent[0];
  assign cnt_line1_tx = line_sent[1];

  // ------------------------------------------------------------------
  // Receive frees

  rxf_t        rxf_in;
  rxf_t        rxf_head;
  logic        rxf_empty;
  logic [3:0]  rxf_count;
  logic        take_rxf;
  logic [3:0]  rxf_count_stay;

  assign rxf_in = '{handle: rxf_handle, path: rxf_path, port: rxf_port, service: rxf_service};

  ptm_qm_fifo #(
    .WIDTH($bits(rxf_t)),
    .DEPTH(RXF_DEPTH)
  ) u_rxf_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(rxf_valid),
    .push(rxf_valid),
    .push_data(rxf_in),
    .pop(take_rxf),
    .head_data(rxf_head),
    .empty(rxf_empty),
    .count(rxf_count)
  );

  // Keep the link-write grant, which follows lnk_wr_ready, at the end of the
  // path to rxf_ready.
  assign rxf_count_stay = rxf_count + 4'(rxf_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxf_ready <= 1'b0;
    end else begin
      rxf_ready <= core_ready_q && (rxf_count_stay <= 4'd2 || (rxf_count_stay == 4'd3 && take_rxf));
    end
  end

  // ------------------------------------------------------------------
  // Table pipelines, one per line port

  logic [1:0]       app_valid;
  logic [1:0][95:0] app_data;
  logic [1:0]       app_take;
  logic [1:0]       rel_valid;
  logic [1:0][95:0] rel_data;
  logic [1:0]       rel_take;
  logic [1:0]       drop_valid;
  logic [1:0][95:0] drop_data;
  logic [1:0]       drop_take;
  logic [1:0]       ignore_valid;
  logic [1:0]       drop_full;
  logic [1:0]       app_claim;
  logic [1:0]       rel_claim;

  // The queue on a service's working port holds its working path, the queue
  // on the other line port its protection path.
  ptm_qm_pipe #(
    .PORT(1'b0)
  ) u_pipe0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .depth_limit(depth_limit),
    .enq_valid(enq_head_valid && need_port[0]),
    .enq_next_open(head_open),
    .enq_fresh_valid(fresh_ports[0]),
    .enq_fresh_service(fresh_service),
    .enq_held_service(enq_head.service),
    .enq_handle(enq_head.handle),
    .enq_two(enq_head.two),
    .enq_path(enq_head.wport),
    .enq_class(enq_head.class_bit),
    .enq_sequence(enq_head.seqno),
    .enq_length(enq_head.length),
    .enq_tag(enq_head.tag),
    .enq_taken(taken_port[0]),
    .deq_valid(look_valid[0]),
    .deq_service(look_service[0]),
    .deq_class(look_class[0]),
    .deq_taken(look_taken[0]),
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
    .stale_row(queue0_stale_row),
    .head_valid(head_valid[0]),
    .head_service(answer_q[LNK_SERVICE_LSB +: 10]),
    .head_handle(answer_q[LNK_HANDLE_LSB +: 16]),
    .head_class(answer_q[LNK_CLASS_BIT]),
    .app_claim(app_claim[0]),
    .rel_claim(rel_claim[0]),
    .app_valid(app_valid[0]),
    .app_data(app_data[0]),
    .app_take(app_take[0]),
    .rel_valid(rel_valid[0]),
    .rel_data(rel_data[0]),
    .rel_take(rel_take[0]),
    .drop_valid(drop_valid[0]),
    .drop_data(drop_data[0]),
    .drop_take(drop_take[0]),
    .ignore_valid(ignore_valid[0]),
    .drop_full(drop_full[0]),
    .upd_valid(upd0_valid),
    .upd_set(upd0_set),
    .upd_class(upd0_class),
    .upd_service(upd0_service)
  );

  ptm_qm_pipe #(
    .PORT(1'b1)
  ) u_pipe1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .depth_limit(depth_limit),
    .enq_valid(enq_head_valid && need_port[1]),
    .enq_next_open(head_open),
    .enq_fresh_valid(fresh_ports[1]),
    .enq_fresh_service(fresh_service),
    .enq_held_service(enq_head.service),
    .enq_handle(enq_head.handle),
    .enq_two(enq_head.two),
    .enq_path(!enq_head.wport),
    .enq_class(enq_head.class_bit),
    .enq_sequence(enq_head.seqno),
    .enq_length(enq_head.length),
    .enq_tag(enq_head.tag),
    .enq_taken(taken_port[1]),
    .deq_valid(look_valid[1]),
    .deq_service(look_service[1]),
    .deq_class(look_class[1]),
    .deq_taken(look_taken[1]),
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
    .stale_row(queue1_stale_row),
    .head_valid(head_valid[1]),
    .head_service(answer_q[LNK_SERVICE_LSB +: 10]),
    .head_handle(answer_q[LNK_HANDLE_LSB +: 16]),
    .head_class(answer_q[LNK_CLASS_BIT]),
    .app_claim(app_claim[1]),
    .rel_claim(rel_claim[1]),
    .app_valid(app_valid[1]),
    .app_data(app_data[1]),
    .app_take(app_take[1]),
    .rel_valid(rel_valid[1]),
    .rel_data(rel_data[1]),
    .rel_take(rel_take[1]),
    .drop_valid(drop_valid[1]),
    .drop_data(drop_data[1]),
    .drop_take(drop_take[1]),
    .ignore_valid(ignore_valid[1]),
    .drop_full(drop_full[1]),
    .upd_valid(upd1_valid),
    .upd_set(upd1_set),
    .upd_class(upd1_class),
    .upd_service(upd1_service)
  );

  // Each scheduler takes the updates of its own table's pipeline.
  assign upd0_port = 1'b0;
  assign upd1_port = 1'b1;

  // ------------------------------------------------------------------
  // Link-write arbitration

  logic [95:0] discard_data [2];
  logic [95:0] unprov_data;
  logic [95:0] rxf_data;
  logic        unprov_valid;
  logic        wr_load;
  logic        wr_free;
  logic        wr_spare_valid;
  logic [95:0] wr_spare;
  logic        wr_enter;
  logic        app_turn;
  logic        discard_turn;
  logic        rel_turn;
  logic        message_valid;
  logic        message_claim;
  logic [9:0]  pick;
  logic [95:0] message;
  logic        discard_sent;

  localparam int PICK_APP0 = 0;
  localparam int PICK_APP1 = 1;
  localparam int PICK_DISCARD0 = 2;
  localparam int PICK_DISCARD1 = 3;
  localparam int PICK_REL0 = 4;
  localparam int PICK_REL1 = 5;
  localparam int PICK_DROP0 = 6;
  localparam int PICK_DROP1 = 7;
  localparam int PICK_UNPROV = 8;
  localparam int PICK_RXF = 9;

  for (genvar p = 0; p < 2; p++) begin : g_discard_message
    always_comb begin
      discard_data[p] = '0;
      discard_data[p][LNK_OP_LSB +: 2] = LNK_OP_FREE;
      discard_data[p][LNK_SERVICE_LSB +: 10] = out_answer[p].service;
      discard_data[p][LNK_PORT_BIT] = 1'(p);
      discard_data[p][LNK_COPIES_BIT] = out_answer[p].two;
      discard_data[p][LNK_PATH_BIT] = out_answer[p].path;
      discard_data[p][LNK_HANDLE_LSB +: 16] = out_answer[p].handle;
    end
  end

  assign unprov_valid = enq_head_valid && need_free;

  always_comb begin
    unprov_data = '0;
    unprov_data[LNK_OP_LSB +: 2] = LNK_OP_FREE;
    unprov_data[LNK_SERVICE_LSB +: 10] = enq_head.service;
    unprov_data[LNK_PORT_BIT] = enq_head.wport;
    unprov_data[LNK_HANDLE_LSB +: 16] = enq_head.handle;
  end

  always_comb begin
    rxf_data = '0;
    rxf_data[LNK_OP_LSB +: 2] = LNK_OP_FREE;
    rxf_data[LNK_SERVICE_LSB +: 10] = rxf_head.service;
    rxf_data[LNK_PORT_BIT] = rxf_head.port;
    rxf_data[LNK_PATH_BIT] = rxf_head.path;
    rxf_data[LNK_HANDLE_LSB +: 16] = rxf_head.handle;
  end

  // Send whenever the spare entry is empty. The ready pin then reaches only
  // the output and spare registers.
  assign wr_free = !lnk_wr_valid || lnk_wr_ready;
  assign wr_load = !wr_spare_valid;
  assign wr_enter = wr_load && message_valid;

  // Appends first, then frees of discarded answers, releases, other frees.
  // Each pair alternates when both wait. The choice uses the claims, which
  // come from registers; a claimed slot whose op turned out to be a full drop
  // or an ignored dequeue stays empty for a cycle.
  always_comb begin
    logic [1:0] discard_valid;
    discard_valid[0] = out_valid[0] && out_answer[0].discard;
    discard_valid[1] = out_valid[1] && out_answer[1].discard;
    pick = '0;
    if (app_claim[0] && (!app_claim[1] || !app_turn)) begin
      pick[PICK_APP0] = 1'b1;
    end else if (app_claim[1]) begin
      pick[PICK_APP1] = 1'b1;
    end else if (discard_valid[0] && (!discard_valid[1] || !discard_turn)) begin
      pick[PICK_DISCARD0] = 1'b1;
    end else if (discard_valid[1]) begin
      pick[PICK_DISCARD1] = 1'b1;
    end else if (rel_claim[0] && (!rel_claim[1] || !rel_turn)) begin
      pick[PICK_REL0] = 1'b1;
    end else if (rel_claim[1]) begin
      pick[PICK_REL1] = 1'b1;
    end else if (drop_valid[0]) begin
      pick[PICK_DROP0] = 1'b1;
    end else if (drop_valid[1]) begin
      pick[PICK_DROP1] = 1'b1;
    end else if (unprov_valid) begin
      pick[PICK_UNPROV] = 1'b1;
    end else if (!rxf_empty) begin
      pick[PICK_RXF] = 1'b1;
    end
  end

  // The op results qualify the chosen message last, since they arrive late
  // from the queue tables' read data.
  assign message_claim = |pick;
  assign message_valid = (pick[PICK_APP0] && app_valid[0])
                      || (pick[PICK_APP1] && app_valid[1])
                      || (pick[PICK_REL0] && rel_valid[0])
                      || (pick[PICK_REL1] && rel_valid[1])
                      || pick[PICK_DISCARD0] || pick[PICK_DISCARD1]
                      || pick[PICK_DROP0] || pick[PICK_DROP1]
                      || pick[PICK_UNPROV] || pick[PICK_RXF];

  assign message = ({96{pick[PICK_APP0]}} & app_data[0])
                 | ({96{pick[PICK_APP1]}} & app_data[1])
                 | ({96{pick[PICK_DISCARD0]}} & discard_data[0])
                 | ({96{pick[PICK_DISCARD1]}} & discard_data[1])
                 | ({96{pick[PICK_REL0]}} & rel_data[0])
                 | ({96{pick[PICK_REL1]}} & rel_data[1])
                 | ({96{pick[PICK_DROP0]}} & drop_data[0])
                 | ({96{pick[PICK_DROP1]}} & drop_data[1])
                 | ({96{pick[PICK_UNPROV]}} & unprov_data)
                 | ({96{pick[PICK_RXF]}} & rxf_data);

  assign app_take = {pick[PICK_APP1], pick[PICK_APP0]} & {2{wr_load}};
  assign take_discard = {pick[PICK_DISCARD1], pick[PICK_DISCARD0]} & {2{wr_load}};
  assign rel_take = {pick[PICK_REL1], pick[PICK_REL0]} & {2{wr_load}};
  assign drop_take = {pick[PICK_DROP1], pick[PICK_DROP0]} & {2{wr_load}};
  assign taken_free = pick[PICK_UNPROV] && wr_load;
  assign take_rxf = pick[PICK_RXF] && wr_load;

  assign discard_sent = |take_discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lnk_wr_valid <= 1'b0;
      wr_spare_valid <= 1'b0;
      app_turn <= 1'b0;
      discard_turn <= 1'b0;
      rel_turn <= 1'b0;
    end else begin
      if (wr_free) begin
        lnk_wr_valid <= wr_spare_valid || wr_enter;
      end
      wr_spare_valid <= (wr_spare_valid || wr_enter) && !wr_free;
      if (|app_take) begin
        app_turn <= app_take[0];
      end
      if (discard_sent) begin
        discard_turn <= take_discard[0];
      end
      if (|rel_take) begin
        rel_turn <= rel_take[0];
      end
    end
  end

  logic wr_spare_clk;
  logic wr_data_clk;

  // Hold a message while the link stalls. Both gates open on the claim
  // alone, to keep the op results off their enables; a claimed message that
  // turns out empty is loaded but never marked valid.
  ptm_clock_gate u_wr_spare_gate (
    .clk(clk),
    .enable(wr_load && message_claim),
    .scan_en(scan_en),
    .gated_clk(wr_spare_clk)
  );

  always_ff @(posedge wr_spare_clk) begin
    wr_spare <= message;
  end

  // refill the output register, spare entry first
  ptm_clock_gate u_wr_data_gate (
    .clk(clk),
    .enable(wr_free && (wr_spare_valid || message_claim)),
    .scan_en(scan_en),
    .gated_clk(wr_data_clk)
  );

  always_ff @(posedge wr_data_clk) begin
    lnk_wr_data <= wr_spare_valid ? wr_spare : message;
  end

  // ------------------------------------------------------------------
  // Credits and counters

  logic [1:0] credit_next [2];

  for (genvar p = 0; p < 2; p++) begin : g_credit
    assign credit_next[p] = 2'(take_line[p] || take_discard[p]) + 2'(ignore_valid[p]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit0 <= '0;
      credit1 <= '0;
      cnt_tx_drop_full <= '0;
      cnt_discarded <= 1'b0;
    end else begin
      credit0 <= credit_next[0];
      credit1 <= credit_next[1];
      cnt_tx_drop_full <= 2'(drop_full[0]) + 2'(drop_full[1]);
      cnt_discarded <= discard_sent;
    end
  end

endmodule
