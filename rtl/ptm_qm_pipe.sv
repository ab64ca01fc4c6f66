// Queue table pipeline

module ptm_qm_pipe
  import ptm_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [11:0]       depth_limit,

  // enqueue candidate, and the two it can be in the next cycle: the head
  // held, or the one loaded when the head opens
  input  logic              enq_valid,
  input  logic              enq_next_open,
  input  logic              enq_fresh_valid,
  input  logic [9:0]        enq_fresh_service,
  input  logic [9:0]        enq_held_service,
  input  logic [15:0]       enq_handle,
  input  logic              enq_two,
  input  logic              enq_path,
  input  logic              enq_class,
  input  logic [15:0]       enq_sequence,
  input  logic [13:0]       enq_length,
  input  logic [15:0]       enq_tag,
  output logic              enq_taken,

  // dequeue candidate of this line port
  input  logic              deq_valid,
  input  logic [9:0]        deq_service,
  input  logic              deq_class,
  output logic              deq_taken,

  // queue table
  output logic              rd_req,
  output logic [9:0]        rd_service,
  input  logic              rd_gnt,
  input  logic [47:0]       rd_data,
  output logic              wr_valid,
  output logic [9:0]        wr_service,
  output logic [47:0]       wr_data,
  output logic [47:0]       wr_mask,
  output logic              hw_req,
  output logic [9:0]        hw_service,
  output logic [47:0]       hw_data,
  output logic [47:0]       hw_mask,
  input  logic              hw_gnt,
  input  logic [3:0]        stale_valid,
  input  logic [3:0][7:0]   stale_row,

  // head writes from answers
  input  logic              head_valid,
  input  logic [9:0]        head_service,
  input  logic [15:0]       head_handle,
  input  logic              head_class,

  // link messages: queue head, or this cycle's result while the queue is
  // empty; a claim comes from registers and may turn out empty
  output logic              app_claim,
  output logic              rel_claim,
  output logic              app_valid,
  output logic [95:0]       app_data,
  input  logic              app_take,
  output logic              rel_valid,
  output logic [95:0]       rel_data,
  input  logic              rel_take,
  output logic              drop_valid,
  output logic [95:0]       drop_data,
  input  logic              drop_take,

  // results for credits and counters
  output logic              ignore_valid,
  output logic              drop_full,

  // bitmap update
  output logic              upd_valid,
  output logic              upd_set,
  output logic              upd_class,
  output logic [9:0]        upd_service
);

  // Traffic writes every field but the binding. The table keeps a stale mark
  // that maintenance set after the op's read.
  localparam logic [47:0] TRAFFIC_MASK = 48'hEFFF_FFFF_FFFF;
  localparam logic [47:0] HEAD_MASK    = 48'h2000_0000_FFFF;
  localparam int HEAD_DEPTH = 8;
  localparam int HEAD_BLOCK = 3;
  localparam int MESSAGE_DEPTH = 4;

  typedef struct packed {
    logic        dequeue;
    logic [9:0]  service;
    logic [15:0] handle;
    logic        two;
    logic        path;
    logic        class_bit;
    logic [15:0] seqno;
    logic [13:0] length;
    logic [15:0] tag;
  } op_t;

  typedef struct packed {
    logic [9:0]  service;
    logic [15:0] handle;
    logic        class_bit;
  } head_t;

  // stored append: tag, length, class, sequence, service, path, copies, has-prev, prev, handle
  typedef struct packed {
    logic [15:0] tag;
    logic [13:0] length;
    logic        class_bit;
    logic [15:0] seqno;
    logic [9:0]  service;
    logic        path;
    logic        two;
    logic        linked;
    logic [15:0] previous;
    logic [15:0] handle;
  } append_t;

  // stored release and free
  typedef struct packed {
    logic        discard;
    logic        wanted;
    logic [9:0]  service;
    logic        path;
    logic [15:0] handle;
  } release_t;

  typedef struct packed {
    logic [9:0]  service;
    logic        path;
    logic        two;
    logic [15:0] handle;
  } drop_t;

  // ------------------------------------------------------------------
  // Head write queue, with the request held in a register

  logic        head_fifo_empty;
  logic [3:0]  head_fifo_count;
  logic [3:0]  head_count;
  head_t       head_in;
  head_t       head_fifo_out;
  head_t       head_next;
  logic        head_request;
  logic        head_open;
  logic        head_from_fifo;
  logic        head_from_input;
  logic        head_clk;
  logic        hold_valid;
  logic        head_done;
  logic        done_class;
  logic [9:0]  done_service;

  assign head_in = '{service: head_service, handle: head_handle, class_bit: head_class};
  assign head_open = !head_request || hw_gnt;
  assign head_from_fifo = head_open && !head_fifo_empty;
  assign head_from_input = head_open && head_fifo_empty && head_valid;
  assign head_count = head_fifo_count + 4'(head_request);

  ptm_qm_fifo #(
    .WIDTH($bits(head_t)),
    .DEPTH(HEAD_DEPTH)
  ) u_head_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(head_valid),
    .push(head_valid && !head_from_input),
    .push_data(head_in),
    .pop(head_from_fifo),
    .head_data(head_fifo_out),
    .empty(head_fifo_empty),
    .count(head_fifo_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_request <= 1'b0;
    end else begin
      head_request <= head_from_fifo || head_from_input || (head_request && !hw_gnt);
    end
  end

  ptm_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_from_fifo || head_from_input),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_next <= head_from_fifo ? head_fifo_out : head_in;
  end

  // A deferred bitmap set blocks the next head write, so an update is never lost.
  assign hw_req = head_request && !hold_valid && !head_done;
  assign hw_service = head_next.service;
  assign hw_data = {32'd0, head_next.handle};
  assign hw_mask = HEAD_MASK;

  // ------------------------------------------------------------------
  // Issue

  // The read request comes from registers and is chosen a cycle ahead, so
  // that only the table's grant crosses the die within the cycle. Choice 0 is
  // the enqueue, choice 1 the dequeue.
  logic [2:0]  app_count;
  logic [2:0]  rel_count;
  logic [2:0]  drop_count;
  logic        is_enqueue;
  logic        is_dequeue;
  logic        enq_room;
  logic        deq_room;
  logic [1:0]  head_wait;
  logic [1:0][1:0] head_wait_bank;
  logic [1:0]  deq_ready;
  logic [1:0][1:0] enq_ready;
  logic [1:0][9:0] enq_next_service;
  logic        issue_hold;
  logic [1:0][1:0][1:0] outcome_held;
  logic [1:0][1:0][1:0] outcome_after;
  logic        turn;
  logic        choice;
  logic        choice_after;
  logic        chosen;
  logic        chosen_after;
  logic [9:0]  candidate_service [2];
  logic        request_valid;
  logic        request_choice;
  logic [9:0]  request_service;
  op_t         enqueue_op;
  op_t         dequeue_op;
  op_t         issue_op;

  // pick the wanted candidate, the turn first
  function automatic logic [1:0] pick(input logic [1:0] want, input logic from);
    if (want[from]) begin
      return {1'b1, from};
    end
    return {want[!from], !from};
  endfunction

  // Two ops in flight plus the next one must fit in the message FIFOs. The
  // counts are a cycle old here, so the op in stage 2 counts as pushed.
  assign enq_room = (app_count + 3'(is_enqueue) <= 3'd1) && (drop_count + 3'(is_enqueue) <= 3'd1);
  assign deq_room = (rel_count + 3'(is_dequeue) <= 3'd1);

  // Keep off the bank of the head write that waits in the next cycle, worked
  // out for both answers of the head-write grant, which comes back from the
  // table late in the cycle.
  for (genvar g = 0; g < 2; g++) begin : g_head_wait
    logic open;
    logic from_fifo;
    logic from_input;

    assign open = !head_request || 1'(g);
    assign from_fifo = open && !head_fifo_empty;
    assign from_input = open && head_fifo_empty && head_valid;
    assign head_wait[g] = from_fifo || from_input || (head_request && !1'(g));
    assign head_wait_bank[g] = from_fifo  ? head_fifo_out.service[1:0] :
                               from_input ? head_service[1:0] :
                                            head_next.service[1:0];
  end

  assign enq_next_service[0] = enq_held_service;
  assign enq_next_service[1] = enq_fresh_service;
  assign candidate_service[0] = enq_next_open ? enq_fresh_service : enq_held_service;
  assign candidate_service[1] = deq_service;

  // Check the bank of the held and the loaded enqueue head apart, so that the
  // open decision picks one bit.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      enq_ready[g][0] = enq_valid && enq_room;
      enq_ready[g][1] = enq_fresh_valid && enq_room;
      deq_ready[g] = deq_valid && deq_room;
      for (int o = 0; o < 2; o++) begin
        if (head_wait[g] && enq_next_service[o][1:0] == head_wait_bank[g]) begin
          enq_ready[g][o] = 1'b0;
        end
      end
      if (head_wait[g] && deq_service[1:0] == head_wait_bank[g]) begin
        deq_ready[g] = 1'b0;
      end
    end
  end

  // A hold stops every candidate, so it only clears the request at the end.
  assign issue_hold = (head_count >= 4'(HEAD_BLOCK));

  // Choose for every outcome of the late inputs: this cycle's read grant,
  // whether the enqueue head opens, and the head-write grant. They then only
  // steer the final mux.
  for (genvar g = 0; g < 2; g++) begin : g_grant
    for (genvar o = 0; o < 2; o++) begin : g_open
      logic [1:0] want;

      assign want = {deq_ready[g], enq_ready[g][o]};
      assign outcome_held[g][o] = pick(want, turn);
      assign outcome_after[g][o] = pick(want & ~(2'b01 << request_choice), !request_choice);
    end
  end

  assign {chosen, choice} = outcome_held[hw_gnt][enq_next_open];
  assign {chosen_after, choice_after} = outcome_after[hw_gnt][enq_next_open];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_choice <= 1'b0;
      request_service <= '0;
      turn <= 1'b0;
    end else begin
      if (rd_gnt) begin
        request_valid <= chosen_after && !issue_hold;
        request_choice <= choice_after;
        request_service <= candidate_service[choice_after];
        turn <= !request_choice;
      end else begin
        request_valid <= chosen && !issue_hold;
        request_choice <= choice;
        request_service <= candidate_service[choice];
      end
      assert (!request_valid || request_choice || enq_valid);
      assert (!request_valid || !request_choice || deq_valid);
      assert (!request_valid || !request_choice || request_service == deq_service);
    end
  end

  // The path of a dequeue comes from the entry it reads.
  assign enqueue_op = '{
    dequeue: 1'b0,
    service: request_service,
    handle: enq_handle,
    two: enq_two,
    path: enq_path,
    class_bit: enq_class,
    seqno: enq_sequence,
    length: enq_length,
    tag: enq_tag
  };

  assign dequeue_op = '{
    dequeue: 1'b1,
    service: request_service,
    handle: '0,
    two: 1'b0,
    path: 1'b0,
    class_bit: deq_class,
    seqno: '0,
    length: '0,
    tag: '0
  };

  assign issue_op = request_choice ? dequeue_op : enqueue_op;
  assign rd_req = request_valid;
  assign rd_service = request_service;

  assign enq_taken = rd_gnt && !request_choice;
  assign deq_taken = rd_gnt && request_choice;

  // ------------------------------------------------------------------
  // Ops in flight

  logic        stage1_valid;
  logic        stage2_valid;
  op_t         stage1_op;
  op_t         stage2_op;
  logic        stage1_clk;
  logic        stage2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= rd_gnt;
      stage2_valid <= stage1_valid;
      assert (!(head_valid && !head_from_input && head_fifo_count == 4'(HEAD_DEPTH)));
    end
  end

  ptm_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(rd_gnt),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  ptm_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_op <= issue_op;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_op <= stage1_op;
  end

  // ------------------------------------------------------------------
  // Forwarding into the op read one cycle ago

  // Match the writes after this op's read against the op in stage 1: the
  // result formed in stage 2, and the one waiting in the write register. The
  // result in stage 2 is newer and already holds the waiting one. Both are
  // captured, and the choice is made in stage 2 from the registered matches,
  // to keep the depth compare off the select. A head write is never granted
  // on the bank of either, so it stands alone.
  logic        result_valid;
  logic [47:0] result_data;
  logic        forward_result;
  logic        forward_waiting;
  logic        forward_result_q;
  logic        forward_waiting_q;
  logic        forward_write;
  logic        forward_head;
  logic [15:0] forward_head_handle;
  logic [46:0] forward_result_data;
  logic [46:0] forward_waiting_data;
  logic [46:0] forward_chosen;
  logic [15:0] forward_write_head;
  logic [15:0] forward_write_tail;
  logic [11:0] forward_write_depth;
  logic        forward_write_pending;
  logic        forward_write_path;
  logic        forward_write_stale;
  logic        marked;
  logic        marked_q;

  assign forward_result = stage1_valid && result_valid && stage2_op.service == stage1_op.service;
  assign forward_waiting = stage1_valid && wr_valid && wr_service == stage1_op.service;

  // A maintenance write that marked the row stale between the read of a
  // waiting write's op and this op's read is missing from the waiting data.
  assign marked = stage1_valid && stale_valid[stage1_op.service[1:0]]
               && stale_row[stage1_op.service[1:0]] == stage1_op.service[9:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_result_q <= 1'b0;
      forward_waiting_q <= 1'b0;
      forward_head <= 1'b0;
      marked_q <= 1'b0;
    end else begin
      forward_result_q <= forward_result;
      forward_waiting_q <= forward_waiting;
      forward_head <= stage1_valid && hw_gnt && hw_service == stage1_op.service;
      marked_q <= marked;
      assert (!(hw_gnt && (forward_result || forward_waiting) && hw_service[1:0] == stage1_op.service[1:0]));
    end
  end

  logic        forward_clk;

  ptm_clock_gate u_forward_gate (
    .clk(clk),
    .enable(stage1_valid),
    .scan_en(scan_en),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_head_handle <= hw_data[15:0];
    forward_result_data <= {result_data[QUE_STALE_BIT], result_data[QUE_PATH_BIT], result_data[QUE_PENDING_BIT],
                            result_data[QUE_DEPTH_LSB +: 12], result_data[QUE_TAIL_LSB +: 16],
                            result_data[QUE_HEAD_LSB +: 16]};
    forward_waiting_data <= {wr_data[QUE_STALE_BIT], wr_data[QUE_PATH_BIT], wr_data[QUE_PENDING_BIT],
                             wr_data[QUE_DEPTH_LSB +: 12], wr_data[QUE_TAIL_LSB +: 16],
                             wr_data[QUE_HEAD_LSB +: 16]};
  end

  // choose from registers only, newest first
  assign forward_write = forward_result_q || forward_waiting_q;
  assign forward_chosen = forward_result_q ? forward_result_data : forward_waiting_data;
  assign {forward_write_stale, forward_write_path, forward_write_pending, forward_write_depth,
          forward_write_tail, forward_write_head} = forward_chosen;

  // ------------------------------------------------------------------
  // Resolve the entry and form the result

  logic [15:0] head;
  logic [15:0] tail;
  logic [11:0] depth;
  logic        pending;
  logic        path;
  logic        stale;
  logic        discard;
  logic        empty_queue;
  logic        single;
  logic        full;
  logic        refuse;
  logic        do_append;
  logic        do_drop;
  logic        do_release;
  logic        do_ignore;
  logic        update_valid;
  logic        update_set;
  logic [15:0] new_head;
  logic [15:0] new_tail;
  logic [11:0] new_depth;
  logic        new_pending;
  logic        new_path;
  logic        new_stale;

  always_comb begin
    head = rd_data[QUE_HEAD_LSB +: 16];
    tail = rd_data[QUE_TAIL_LSB +: 16];
    depth = rd_data[QUE_DEPTH_LSB +: 12];
    pending = rd_data[QUE_PENDING_BIT];
    path = rd_data[QUE_PATH_BIT];
    stale = rd_data[QUE_STALE_BIT];
    discard = rd_data[QUE_DISCARD_BIT];
    if (forward_write) begin
      head = forward_write_head;
      tail = forward_write_tail;
      depth = forward_write_depth;
      pending = forward_write_pending;
      path = forward_write_path;
      stale = forward_write_stale;
    end
    if (forward_head) begin
      head = forward_head_handle;
      pending = 1'b0;
    end
    stale = stale || marked_q;
  end

  assign empty_queue = (depth == 12'd0);
  assign single = (depth == 12'd1);
  assign full = (depth >= depth_limit);
  assign is_enqueue = stage2_valid && !stage2_op.dequeue;
  assign is_dequeue = stage2_valid && stage2_op.dequeue;

  // A queue links the frames of one path only, and nothing joins frames that
  // were queued before their path was left. Such an enqueue is dropped as if
  // the queue were full.
  assign refuse = stale || path != stage2_op.path;
  assign do_drop = is_enqueue && (full || (refuse && !empty_queue));
  assign do_append = is_enqueue && !do_drop;
  assign do_ignore = is_dequeue && (empty_queue || pending);
  assign do_release = is_dequeue && !empty_queue && !pending;

  // new traffic fields
  always_comb begin
    new_head = head;
    new_tail = tail;
    new_depth = depth;
    new_pending = pending;
    new_path = path;
    new_stale = stale;
    if (is_enqueue) begin
      new_tail = stage2_op.handle;
      new_depth = depth + 12'd1;
      if (empty_queue) begin
        new_head = stage2_op.handle;
        new_pending = 1'b0;
        new_path = stage2_op.path;
        new_stale = 1'b0;
      end
    end else if (single) begin
      new_head = '0;
      new_tail = '0;
      new_depth = '0;
      new_pending = 1'b0;
      new_stale = 1'b0;
    end else begin
      new_depth = depth - 12'd1;
      new_pending = 1'b1;
    end
  end

  assign result_valid = do_append || do_release;

  always_comb begin
    result_data = '0;
    result_data[QUE_HEAD_LSB +: 16] = new_head;
    result_data[QUE_TAIL_LSB +: 16] = new_tail;
    result_data[QUE_DEPTH_LSB +: 12] = new_depth;
    result_data[QUE_PENDING_BIT] = new_pending;
    result_data[QUE_PATH_BIT] = new_path;
    result_data[QUE_STALE_BIT] = new_stale;
  end

  // Write the result back from a register a cycle later. The depth compare
  // would otherwise gate the mask bits of four banks, whose clock runs ahead.
  logic write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= result_valid;
    end
  end

  ptm_clock_gate u_write_gate (
    .clk(clk),
    .enable(stage2_valid),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_service <= stage2_op.service;
    wr_data <= result_data;
  end

  assign wr_mask = TRAFFIC_MASK;

  assign ignore_valid = do_ignore;
  assign drop_full = do_drop;

  // Every dequeue clears the bit; an enqueue sets it on an empty queue.
  // An empty queue is full only at a zero limit, which keeps the depth
  // compare off the update path.
  assign update_valid = (is_enqueue && empty_queue && depth_limit != '0) || is_dequeue;
  assign update_set = is_enqueue;

  // ------------------------------------------------------------------
  // Message FIFOs with bypass

  append_t     append_result;
  append_t     append_head;
  release_t    release_result;
  release_t    release_head;
  drop_t       drop_result;
  drop_t       drop_head;
  logic        app_empty;
  logic        rel_empty;
  logic        drop_empty;
  append_t     append_out;
  release_t    release_out;
  drop_t       drop_out;

  assign append_result = '{
    tag: stage2_op.tag,
    length: stage2_op.length,
    class_bit: stage2_op.class_bit,
    seqno: stage2_op.seqno,
    service: stage2_op.service,
    path: stage2_op.path,
    two: stage2_op.two,
    linked: !empty_queue,
    previous: empty_queue ? 16'd0 : tail,
    handle: stage2_op.handle
  };

  // Frames queued before their path was left are freed like those of a
  // discard queue.
  assign release_result = '{
    discard: discard || stale,
    wanted: !single,
    service: stage2_op.service,
    path: path,
    handle: head
  };

  assign drop_result = '{
    service: stage2_op.service,
    path: stage2_op.path,
    two: stage2_op.two,
    handle: stage2_op.handle
  };

  ptm_qm_fifo #(
    .WIDTH($bits(append_t)),
    .DEPTH(MESSAGE_DEPTH)
  ) u_app_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(is_enqueue),
    .push(do_append && !(app_empty && app_take)),
    .push_data(append_result),
    .pop(!app_empty && app_take),
    .head_data(append_head),
    .empty(app_empty),
    .count(app_count)
  );

  ptm_qm_fifo #(
    .WIDTH($bits(release_t)),
    .DEPTH(MESSAGE_DEPTH)
  ) u_rel_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(is_dequeue),
    .push(do_release && !(rel_empty && rel_take)),
    .push_data(release_result),
    .pop(!rel_empty && rel_take),
    .head_data(release_head),
    .empty(rel_empty),
    .count(rel_count)
  );

  ptm_qm_fifo #(
    .WIDTH($bits(drop_t)),
    .DEPTH(MESSAGE_DEPTH)
  ) u_drop_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(is_enqueue),
    .push(do_drop),
    .push_data(drop_result),
    .pop(!drop_empty && drop_take),
    .head_data(drop_head),
    .empty(drop_empty),
    .count(drop_count)
  );

  assign app_valid = !app_empty || do_append;
  assign rel_valid = !rel_empty || do_release;
  assign drop_valid = !drop_empty;
  assign app_claim = !app_empty || is_enqueue;
  assign rel_claim = !rel_empty || is_dequeue;
  assign append_out = app_empty ? append_result : append_head;
  assign release_out = rel_empty ? release_result : release_head;
  assign drop_out = drop_head;

  // build the link-write words
  always_comb begin
    app_data = '0;
    app_data[LNK_OP_LSB +: 2] = LNK_OP_APPEND;
    app_data[LNK_TAG_LSB +: 16] = append_out.tag;
    app_data[LNK_LENGTH_LSB +: 14] = append_out.length;
    app_data[LNK_CLASS_BIT] = append_out.class_bit;
    app_data[LNK_SEQUENCE_LSB +: 16] = append_out.seqno;
    app_data[LNK_SERVICE_LSB +: 10] = append_out.service;
    app_data[LNK_PORT_BIT] = PORT;
    app_data[LNK_COPIES_BIT] = append_out.two;
    app_data[LNK_PATH_BIT] = append_out.path;
    app_data[LNK_FLAG_BIT] = append_out.linked;
    app_data[LNK_PREV_LSB +: 16] = append_out.previous;
    app_data[LNK_HANDLE_LSB +: 16] = append_out.handle;
  end

  always_comb begin
    rel_data = '0;
    rel_data[LNK_OP_LSB +: 2] = LNK_OP_RELEASE;
    rel_data[LNK_DISCARD_BIT] = release_out.discard;
    rel_data[LNK_SERVICE_LSB +: 10] = release_out.service;
    rel_data[LNK_PORT_BIT] = PORT;
    rel_data[LNK_PATH_BIT] = release_out.path;
    rel_data[LNK_FLAG_BIT] = release_out.wanted;
    rel_data[LNK_HANDLE_LSB +: 16] = release_out.handle;
  end

  always_comb begin
    drop_data = '0;
    drop_data[LNK_OP_LSB +: 2] = LNK_OP_FREE;
    drop_data[LNK_SERVICE_LSB +: 10] = drop_out.service;
    drop_data[LNK_PORT_BIT] = PORT;
    drop_data[LNK_COPIES_BIT] = drop_out.two;
    drop_data[LNK_PATH_BIT] = drop_out.path;
    drop_data[LNK_HANDLE_LSB +: 16] = drop_out.handle;
  end

  // ------------------------------------------------------------------
  // Bitmap updates

  // Register the head write's grant before its set goes out, which keeps the
  // table's grant logic off the update path. The set waits in the hold
  // register when an op result takes the update port in the same cycle.
  logic        hold_class;
  logic [9:0]  hold_service;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_done <= 1'b0;
      done_class <= 1'b0;
      done_service <= '0;
      hold_valid <= 1'b0;
      hold_class <= 1'b0;
      hold_service <= '0;
    end else begin
      head_done <= hw_gnt;
      if (hw_gnt) begin
        done_class <= head_next.class_bit;
        done_service <= head_next.service;
      end
      if (head_done && update_valid) begin
        hold_valid <= 1'b1;
        hold_class <= done_class;
        hold_service <= done_service;
      end else if (!update_valid) begin
        hold_valid <= 1'b0;
      end
    end
  end

  logic        merge_valid;
  logic        merge_set;
  logic        merge_class;
  logic [9:0]  merge_service;

  always_comb begin
    merge_valid = update_valid || hold_valid || head_done;
    merge_set = 1'b1;
    merge_class = done_class;
    merge_service = done_service;
    if (update_valid) begin
      merge_set = update_set;
      merge_class = stage2_op.class_bit;
      merge_service = stage2_op.service;
    end else if (hold_valid) begin
      merge_class = hold_class;
      merge_service = hold_service;
    end
  end

  // Register the update here, which keeps the read data off the wires to the
  // scheduler, whose input register takes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    upd_set <= merge_set;
    upd_class <= merge_class;
    upd_service <= merge_service;
  end

endmodule
