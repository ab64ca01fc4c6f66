// PTM reference model and scoreboard

package ptm_tb_model;
  import ptm_tb_pkg::*;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // handle states
  localparam byte HANDLE_FREE     = 0;
  localparam byte HANDLE_RESERVED = 1;
  localparam byte HANDLE_TX       = 2;
  localparam byte HANDLE_RX       = 3;

  // age classes of a selector entry
  localparam int AGE_YOUNG  = 0;
  localparam int AGE_EITHER = 1;
  localparam int AGE_OLD    = 2;

  // time and run state
  longint now = 0;
  int     generation = 0;

  // configuration registers as written
  int depth_limit = 1024;
  int late_window = 512;
  int tick = 13499999;
  int age_tick = 1349999;
  bit revertive [2] = '{1, 1};
  bit bridge_option [2] = '{0, 0};
  int holdoff [2] = '{0, 0};
  int wtr [2] = '{5, 5};

  // service, selector and queue tables
  typedef struct {
    bit     valid;
    bit     mode;
    bit     wport;
    bit     cls;
    int     next_sequence;
    longint stamped;
    longint prov_time;
    int     prov_epoch;
    bit     sync;
    int     expected;
    longint accept_time;
    int     drops;
  } service_t;

  service_t services [1024];

  typedef struct {
    longint at;
    bit     sync;
    int     expected;
    longint accept_time;
  } selector_state_t;

  // Arrays of queues are always indexed with a slice of exactly their index width. With a wider
  // index Verilator writes through a cleared copy of the element, and the queue loses its contents.
  selector_state_t history [1024][$];

  // Queues are kept by row, service * 2 + line port, as the block keeps one queue table per line port.
  // A run lasts from the append that starts a queue to the release of its last handle.
  int queue_list [2048][$];
  int last_released [2048];
  bit row_path [2048];
  longint row_start [2048];
  longint row_emptied [2048];
  longint row_previous_release [2048];
  bit row_earlier_path [2048];
  longint row_earlier_start [2048];

  // Writes that set a queue's binding to discard also mark its frames stale. Each provisioning
  // write is kept with the bits it may and must have set on the two rows of its service, and each
  // sweep that a GROUPn_CFG write starts with its start time.
  typedef struct {
    longint   start;
    longint   finish;
    bit [1:0] may;
    bit [1:0] must;
  } mark_t;

  mark_t  prov_marks [1024][$];
  longint config_sweeps [$];

  // slack between a queue's table write and its link message
  localparam longint ROW_SLACK = 64;

  // group configurations over time; each may hold from its start until the next one has settled
  typedef struct {
    bit     active;
    bit     bridged;
    longint start;
    longint settled;
  } epoch_t;

  epoch_t epochs [2][$];

  // protection group inputs and state
  int command [2];
  bit sf [2];
  bit sd [2];
  int admitted [2];
  bit holdoff_running [2];
  longint holdoff_end [2];
  bit wtr_running [2];
  int request [2];
  bit group_active [2];
  bit irq_expected [3];

  // buffer handles
  typedef struct {
    byte      kind;
    int       service;
    int       seq;
    int       length;
    int       tag;
    bit       cls;
    longint   t_in;
    byte      copies;
    bit [1:0] paths;
    bit       unprov;
    bit       unprov_freed;
    byte      retired;
    bit [1:0] appended;
    bit [1:0] released;
    bit [1:0] discard;
    bit [1:0] wanted;
    bit [1:0] answered;
    bit [1:0] freed;
    bit [1:0] sent;
    bit [1:0] dropped;
    bit [1:0] linked;
    logic [1:0][15:0] next;
    bit       port;
    bit       path;
    bit       wport;
    longint   run_start [2];
    bit       done;
  } handle_t;

  handle_t handles [65536];
  int handles_in_use = 0;
  int next_handle = 0;

  // answers due on lnk_rd, in release order
  typedef struct {
    int     handle;
    bit     path;
    longint due;
    int     generation;
    logic [95:0] stale_data;
  } answer_t;

  answer_t answers [$];
  answer_t answer_current;
  int round_trip = 32;
  bit round_trip_random = 0;
  longint last_due = 0;

  // descriptors expected on each line transmit port, as handle * 2 + path
  int line_expect [2][$];

  // counters as the model sees them
  longint counts [NUM_COUNTERS];
  longint rx_drop_either = 0;

  // next receive sequence number of each service
  int rx_next [1024];

  // frames that must reach cli_rx exactly once
  int delivered [int];
  bit must_deliver [int];

  // transfer times for the throughput figures
  bit recording = 0;
  longint transfer_times [8][$];

  // release times of one port, for the release sweep
  longint release_times [$];
  int release_watch = -1;

  // releases by line port and class, as service * 2 + next-wanted bit, for the round-robin check
  bit order_recording = 0;
  int release_order [2][2][$];

  // descriptors of one service and whether they took the protection path, for the switch observation
  int watch_service = -1;
  longint watch_times [$];
  bit watch_paths [$];

  // accept and append times of each handle, for the latency figure
  bit latency_watch = 0;
  longint accept_time [int];
  longint append_first [int];
  longint append_second [int];

  // A service provisioned anew under its own traffic takes its transmit sequence numbers from its
  // appends, since the model does not know the cycle of the table write.
  int open_service = -1;
  int open_sequences [$];

  // lnk_rd_ready must stay high while this is set
  bit link_ready_required = 0;

  // pins and port controls shared by the test steps and the port modules
  event clk_fall;
  event mgmt_rise;
  logic rst_n_drive = 1;
  logic mgmt_rst_n_drive = 1;
  logic [1:0] fault_sf_drive = '0;
  logic [1:0] fault_sd_drive = '0;

  // descriptor sources: cli_tx, line0_rx, line1_rx
  typedef struct {
    logic [95:0] desc;
    longint      not_before;
  } item_t;

  // Inputs without a transfer carry random data. A long stretch holds them at 0, which simulates faster.
  bit     idle_noise = 1;

  item_t  source_items [4][$];
  item_t  source_current [3];
  bit     source_presenting [3] = '{0, 0, 0};
  int     source_fickle [3] = '{0, 0, 0};
  longint source_max_late [3] = '{0, 0, 0};

  // ready of cli_rx, line0_tx, line1_tx
  longint sink_stall_until [3] = '{0, 0, 0};
  bit     sink_stalled [3] = '{0, 0, 0};
  int     sink_stall_percent [3] = '{0, 0, 0};

  // lnk_wr_ready and the answer on lnk_rd
  int     link_stall_percent = 0;
  longint link_stall_until = 0;
  bit     answer_presenting = 0;

  // one register request at a time
  bit          csr_pending = 0;
  bit          csr_request_write = 0;
  logic [11:0] csr_request_addr = '0;
  logic [31:0] csr_request_data = '0;
  logic [31:0] csr_result = '0;
  bit          csr_result_ok = 0;

  function automatic void source_push(int port, logic [95:0] desc, longint not_before);
    source_items[port[1:0]].push_back('{desc: desc, not_before: not_before});
  endfunction

  function automatic int source_pending(int port);
    return source_items[port[1:0]].size() + (source_presenting[port] ? 1 : 0);
  endfunction

  // drop everything queued and give the handles back
  function automatic void source_clear(int port);
    foreach (source_items[port[1:0]][i]) begin
      unreserve(int'(source_items[port[1:0]][i].desc[15:0]));
    end
    source_items[port[1:0]].delete();
    if (source_presenting[port])
      unreserve(int'(source_current[port].desc[15:0]));
    source_presenting[port] = 0;
  endfunction

  // Core reset: answers still due belong to the old link state; they are sent as they were, and the block must drop them.
  function automatic void stale_answers();
    foreach (answers[i]) begin
      if (answers[i].generation == generation) begin
        link_t a;
        int h;
        bit p;
        h = answers[i].handle;
        p = answers[i].path;
        a = '{op: OP_RELEASE, discard: handles[h].discard[p], tag: handles[h].tag, length: handles[h].length,
              cls: handles[h].cls, seq: handles[h].seq, service: handles[h].service,
              port: handles[h].wport ^ p, two: handles[h].copies == 2, path: p,
              flag: handles[h].wanted[p], prev: h, handle: handles[h].linked[p] ? int'(handles[h].next[p]) : 0};
        answers[i].stale_data = link_pack(a);
      end
    end
    if (answer_presenting && answer_current.generation == generation)
      answer_current.generation = -1;
  endfunction

  function automatic int stale_pending();
    int count;
    count = 0;
    foreach (answers[i]) begin
      if (answers[i].generation != generation)
        count++;
    end
    return count + ((answer_presenting && answer_current.generation != generation) ? 1 : 0);
  endfunction

  function automatic void info(string text);
    $display("[%0d] %s", now, text);
  endfunction

  function automatic int mask_bits(int value, int width);
    return value & ((1 << width) - 1);
  endfunction

  // configuration reset values
  function automatic void config_reset();
    depth_limit = 1024;
    late_window = 512;
    tick = 13499999;
    age_tick = 1349999;
    for (int g = 0; g < 2; g++) begin
      revertive[g] = 1;
      bridge_option[g] = 0;
      holdoff[g] = 0;
      wtr[g] = 5;
    end
  endfunction

  // core reset: the block, the buffer's link state and every handle start again
  function automatic void core_reset();
    generation++;
    for (int h = 0; h < 65536; h++) begin
      handles[h] = '{default: 0};
    end
    handles_in_use = 0;
    for (int s = 0; s < 1024; s++) begin
      rx_next[s] = 0;
      services[s] = '{default: 0};
      history[s[9:0]].delete();
      history[s[9:0]].push_back('{at: now, sync: 0, expected: 0, accept_time: 0});
    end
    for (int q = 0; q < 2048; q++) begin
      queue_list[q[10:0]].delete();
      last_released[q] = -1;
      row_path[q] = 0;
      row_start[q] = 0;
      row_emptied[q] = 0;
      row_previous_release[q] = -1;
      row_earlier_path[q] = 0;
      row_earlier_start[q] = 0;
    end
    for (int s = 0; s < 1024; s++) begin
      prov_marks[s[9:0]].delete();
    end
    config_sweeps.delete();
    for (int g = 0; g < 2; g++) begin
      epochs[g[0]].delete();
      epochs[g[0]].push_back('{active: 0, bridged: 0, start: 0, settled: 0});
      command[g] = 0;
      admitted[g] = 0;
      holdoff_running[g] = 0;
      holdoff_end[g] = NEVER;
      wtr_running[g] = 0;
      request[g] = REQ_NONE;
      group_active[g] = 0;
      line_expect[g[0]].delete();
    end
    for (int i = 0; i < 3; i++) begin
      irq_expected[i] = 0;
    end
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      counts[i] = 0;
    end
    rx_drop_either = 0;
    delivered.delete();
    must_deliver.delete();
    config_reset();
  endfunction

  // handle pool
  function automatic int alloc_handle();
    for (int i = 0; i < 65536; i++) begin
      int h;
      h = (next_handle + i) & 16'hffff;
      if (handles[h].kind == HANDLE_FREE) begin
        handles[h] = '{default: 0};
        handles[h].kind = HANDLE_RESERVED;
        handles_in_use++;
        next_handle = (h + 1) & 16'hffff;
        return h;
      end
    end
    fail("the handle pool is empty");
    return 0;
  endfunction

  function automatic void unreserve(int h);
    if (handles[h].kind == HANDLE_RESERVED) begin
      handles[h].kind = HANDLE_FREE;
      handles_in_use--;
    end
  endfunction

  function automatic void retire(int h);
    handles[h].retired++;
    if (handles[h].retired > handles[h].copies)
      fail($sformatf("handle %s retired %0d times, copies %0d", hex16(h), handles[h].retired, handles[h].copies));
    if (handles[h].retired == handles[h].copies) begin
      handles[h].kind = HANDLE_FREE;
      handles_in_use--;
    end
  endfunction

  // group configuration history
  function automatic void new_epoch(int g, bit active_path, bit bridged, longint start);
    epoch_t last;
    last = epochs[g[0]][$];
    if (last.active == active_path && last.bridged == bridged)
      return;
    epochs[g[0]].push_back('{active: active_path, bridged: bridged, start: start, settled: NEVER});
  endfunction

  function automatic void settle(int g, longint at);
    if (epochs[g[0]][$].settled == NEVER)
      epochs[g[0]][$].settled = at;
  endfunction

  function automatic bit settled(int g);
    return epochs[g[0]][$].settled != NEVER;
  endfunction

  // configs (index active * 2 + bridged) that service s may have used in [ta, tb]
  function automatic bit [3:0] configs(int s, longint ta, longint tb);
    int g;
    bit [3:0] mask;
    g = services[s].wport;
    mask = '0;
    for (int i = services[s].prov_epoch; i < epochs[g[0]].size(); i++) begin
      longint ends;
      ends = (i + 1 < epochs[g[0]].size()) ? epochs[g[0]][i + 1].settled : NEVER;
      if (epochs[g[0]][i].start <= tb && ends >= ta)
        mask[{epochs[g[0]][i].active, epochs[g[0]][i].bridged}] = 1;
    end
    return mask;
  endfunction

  function automatic bit [1:0] path_mask(bit mode, int config_index);
    bit active_path;
    bit bridged;
    active_path = config_index[1];
    bridged = config_index[0];
    if (mode || bridged)
      return 2'b11;
    return active_path ? 2'b10 : 2'b01;
  endfunction

  function automatic bit sends(bit mode, int config_index, bit path);
    if (mode || config_index[0])
      return 1;
    return path == config_index[1];
  endfunction

  function automatic bit provisioned(int s);
    return s < NUM_SERVICES && services[s].valid;
  endfunction

  // provisioning as acknowledged on PROV, requested at the time given
  function automatic void provision(int s, bit valid, bit mode, bit wport, bit cls, longint requested = -1);
    bit [3:0] allowed;
    mark_t mark;
    services[s].valid = valid;
    services[s].mode = mode;
    services[s].wport = wport;
    services[s].cls = cls;
    services[s].next_sequence = 0;
    services[s].prov_time = now;
    services[s].prov_epoch = epochs[wport].size() - 1;
    services[s].sync = 0;
    services[s].expected = 0;
    services[s].drops = 0;
    history[s[9:0]].push_back('{at: now, sync: 0, expected: 0, accept_time: 0});

    // the binding written to the queue on each line port
    mark.start = requested < 0 ? now : requested;
    mark.finish = now;
    mark.may = '0;
    mark.must = '1;
    allowed = configs(s, mark.start, now);
    for (int port = 0; port < 2; port++) begin
      for (int c = 0; c < 4; c++) begin
        if (allowed[c]) begin
          if (sends(mode, c, port[0] ^ wport))
            mark.must[port] = 0;
          else
            mark.may[port] = 1;
        end
      end
    end
    prov_marks[s[9:0]].push_back(mark);
  endfunction

  // Whether the frames of a run on one line port may, or must, be marked stale by now. A run that
  // started before a discard write and still held frames after it is marked. Only writes that end
  // before ended_by count as certain.
  function automatic bit [1:0] stale_marks(int s, bit port, longint run_start, longint ended_by);
    bit maybe;
    bit certain;
    bit role;
    role = port ^ services[s].wport;
    maybe = 0;
    certain = 0;
    foreach (prov_marks[s[9:0]][i]) begin
      mark_t m;
      m = prov_marks[s[9:0]][i];
      if (m.finish >= run_start - ROW_SLACK && m.start <= now && m.may[port])
        maybe = 1;
      if (m.start > run_start && m.finish < ended_by && m.must[port])
        certain = 1;
    end

    // A sweep rewrites the binding of every provisioned service, and runs until a later event of its
    // group has settled.
    for (int g = 0; g < 2; g++) begin
      for (int i = 1; i < epochs[g[0]].size(); i++) begin
        epoch_t e;
        longint ends;
        e = epochs[g[0]][i];
        ends = NEVER;
        for (int j = i; j < epochs[g[0]].size() && ends == NEVER; j++) begin
          ends = epochs[g[0]][j].settled;
        end
        if (ends >= run_start - ROW_SLACK && e.start <= now) begin
          if (e.start < services[s].prov_time) begin
            maybe = 1;
          end else begin
            bit [3:0] allowed;
            allowed = configs(s, e.start, ends);
            for (int c = 0; c < 4; c++) begin
              if (allowed[c] && !sends(services[s].mode, c, role))
                maybe = 1;
            end
          end
        end
        if (g == int'(services[s].wport) && services[s].valid && e.start > services[s].prov_time
            && e.start > run_start && e.settled < ended_by && !sends(services[s].mode, {e.active, e.bridged}, role))
          certain = 1;
      end
    end
    foreach (config_sweeps[i]) begin
      if (config_sweeps[i] + 2200 >= run_start - ROW_SLACK && config_sweeps[i] <= now)
        maybe = 1;
    end
    return {certain, maybe || certain};
  endfunction

  // protection group decision
  function automatic void group_eval(int g);
    bit w_sf;
    bit w_sd;
    bit p_sf;
    bit p_sd;
    bit was_active;
    int was_request;
    w_sf = sf[g] && (holdoff[g] == 0 || admitted[g] == 2);
    w_sd = sd[g] && (holdoff[g] == 0 || admitted[g] != 0);
    p_sf = sf[1 - g];
    p_sd = sd[1 - g];
    was_active = group_active[g];
    was_request = request[g];

    // start wait-to-restore when the working fault that held protection clears
    if (revertive[g] && was_active && !w_sf && !w_sd && (was_request == REQ_SF_W || was_request == REQ_SD))
      wtr_running[g] = 1;
    if (w_sf || w_sd)
      wtr_running[g] = 0;

    if (command[g] == CMD_LOCKOUT) begin
      request[g] = REQ_LOCKOUT;
      group_active[g] = 0;
    end else if (p_sf) begin
      request[g] = REQ_SF_P;
      group_active[g] = 0;
    end else if (command[g] == CMD_FORCED) begin
      request[g] = REQ_FORCED;
      group_active[g] = 1;
    end else if (w_sf) begin
      request[g] = REQ_SF_W;
      group_active[g] = 1;
    end else if (w_sd) begin
      request[g] = REQ_SD;
      group_active[g] = !p_sd;
    end else if (command[g] == CMD_MANUAL) begin
      request[g] = REQ_MANUAL;
      group_active[g] = 1;
    end else if (wtr_running[g]) begin
      request[g] = REQ_WTR;
      group_active[g] = 1;
    end else begin
      request[g] = REQ_NONE;
      if (revertive[g])
        group_active[g] = 0;
    end
    if (group_active[g] != was_active)
      irq_expected[g] = 1;
  endfunction

  // apply the group decision from a given start time
  function automatic void group_update(longint start);
    for (int g = 0; g < 2; g++) begin
      group_eval(g);
      new_epoch(g, group_active[g], group_active[g] && bridge_option[g], start);
    end
  endfunction

  // Hold-off as in G.8031: a new or more severe working defect starts the timer, which runs to its
  // end regardless, and the defect in force at the end counts. A lesser defect counts at once.
  function automatic int severity(int g);
    return sf[g] ? 2 : (sd[g] ? 1 : 0);
  endfunction

  function automatic void holdoff_start(int g, longint start);
    if (holdoff[g] != 0 && severity(g) > admitted[g] && !holdoff_running[g]) begin
      holdoff_running[g] = 1;
      holdoff_end[g] = start + longint'(holdoff[g]) * (longint'(tick) + 1) + 8;
    end
  endfunction

  // end a hold-off whose time has come, with the faults as they stood then
  function automatic void holdoff_due(int g);
    if (holdoff_running[g] && now >= holdoff_end[g])
      holdoff_expired(g, holdoff_end[g]);
  endfunction

  function automatic void set_fault(int port, bit signal_fail, bit value, longint start);
    holdoff_due(port);
    if (signal_fail)
      sf[port] = value;
    else
      sd[port] = value;
    if (holdoff[port] == 0 || severity(port) < admitted[port])
      admitted[port] = severity(port);
    holdoff_start(port, start);
    group_update(start);
  endfunction

  function automatic void holdoff_expired(int g, longint start);
    holdoff_running[g] = 0;
    holdoff_end[g] = NEVER;
    admitted[g] = severity(g);
    group_update(start);
  endfunction

  // a hold-off written while a fault is in force
  function automatic void holdoff_written(int g, int value, longint start);
    holdoff_due(g);
    holdoff[g] = value;
    if (value == 0) begin
      holdoff_running[g] = 0;
      holdoff_end[g] = NEVER;
      admitted[g] = severity(g);
    end
    holdoff_start(g, start);
    group_update(start);
  endfunction

  function automatic void wtr_expired(int g, longint start);
    wtr_running[g] = 0;
    group_update(start);
  endfunction

  function automatic void group_command(int g, int value, longint start);
    if (value == CMD_CLEAR) begin
      command[g] = 0;
      wtr_running[g] = 0;
    end else begin
      command[g] = value;
    end
    group_update(start);
  endfunction

  // transmit
  function automatic void on_cli_tx(desc_t d);
    int h;
    int s;
    h = d.handle;
    s = d.service;
    if (handles[h].kind != HANDLE_RESERVED)
      fail($sformatf("cli_tx carried handle %s that the testbench did not give out", hex16(h)));
    handles[h].kind = HANDLE_TX;
    handles[h].service = s;
    handles[h].length = d.length;
    handles[h].tag = d.tag;
    handles[h].t_in = now;
    handles[h].wport = services[s].wport;
    if (latency_watch)
      accept_time[h] = now;
    if (!provisioned(s)) begin
      handles[h].unprov = 1;
      handles[h].copies = 1;
      counts[CNT_TX_DROP_UNPROV]++;
      return;
    end
    handles[h].seq = s == open_service ? -1 : services[s].next_sequence;
    handles[h].cls = services[s].cls;
    services[s].next_sequence = (services[s].next_sequence + 1) & 16'hffff;
    services[s].stamped++;
    counts[CNT_TX_ACCEPTED]++;
  endfunction

  // fix the copies of a transmit handle from its first append or drop
  function automatic void settle_copies(int h, bit path, bit two, string what);
    int s;
    bit [3:0] allowed;
    bit [1:0] want;
    bit found;
    s = handles[h].service;
    want = two ? 2'b11 : (path ? 2'b10 : 2'b01);
    if (handles[h].copies == 0) begin
      allowed = configs(s, handles[h].t_in, now);
      found = 0;
      for (int c = 0; c < 4; c++) begin
        if (allowed[c] && path_mask(services[s].mode, c) == want)
          found = 1;
      end
      if (!found)
        fail($sformatf("%s of handle %s (service %0d) on path %0d with %0d copies, the service's path set allows %b",
                       what, hex16(h), s, path, two ? 2 : 1, allowed));
      handles[h].copies = two ? 2 : 1;
      handles[h].paths = want;
    end else if (handles[h].paths != want) begin
      fail($sformatf("%s of handle %s on path %0d with %0d copies, earlier messages gave %0d copies",
                     what, hex16(h), path, two ? 2 : 1, handles[h].copies));
    end
  endfunction

  function automatic void on_append(link_t m);
    int h;
    int s;
    int q;
    int prev;
    bit p;
    h = m.handle;
    p = m.path;
    s = handles[h].service;
    q = s * 2 + int'(m.port);
    if (handles[h].kind != HANDLE_TX)
      fail($sformatf("append of handle %s, which is not a transmit descriptor in flight", hex16(h)));
    if (handles[h].unprov)
      fail($sformatf("append of handle %s for service %0d, which is not provisioned", hex16(h), s));
    if (handles[h].appended[p] || handles[h].dropped[p])
      fail($sformatf("second append or drop of handle %s on path %0d", hex16(h), p));
    if (m.discard)
      fail($sformatf("append of handle %s has the discard bit set", hex16(h)));
    if (handles[h].seq < 0) begin
      handles[h].seq = m.seq;
      open_sequences.push_back(m.seq);
    end
    if (m.service != s || m.seq != handles[h].seq || m.cls != handles[h].cls
        || m.length != handles[h].length || m.tag != handles[h].tag)
      fail($sformatf("append of handle %s stores service %0d sequence %0d class %0d length %0d tag %04h, expected %0d %0d %0d %0d %04h",
                     hex16(h), m.service, m.seq, m.cls, m.length, m.tag,
                     s, handles[h].seq, handles[h].cls, handles[h].length, handles[h].tag));
    if (m.port != (handles[h].wport ^ p))
      fail($sformatf("append of handle %s on path %0d names line port %0d", hex16(h), p, m.port));
    if (!m.flag && m.prev != 0)
      fail($sformatf("append of handle %s starts its queue but names previous tail %s", hex16(h), hex16(m.prev)));
    settle_copies(h, p, m.two, "append");

    // link in the buffer
    if (m.flag) begin
      prev = m.prev;
      if (handles[prev].kind != HANDLE_TX || !handles[prev].appended[p] || handles[prev].service != s)
        fail($sformatf("append of handle %s links after %s, which is not queued for service %0d path %0d",
                       hex16(h), hex16(prev), s, p));
      if (stale_marks(s, m.port, row_start[q], handles[h].t_in) & 2'b10)
        fail($sformatf("append of handle %s (service %0d line port %0d) links behind frames queued before their path was left",
                       hex16(h), s, m.port));
      if (handles[prev].linked[p])
        fail($sformatf("append of handle %s links after %s, which already links to %s",
                       hex16(h), hex16(prev), hex16(handles[prev].next[p])));
      if (handles[prev].released[p] && !handles[prev].wanted[p])
        fail($sformatf("append of handle %s links after %s, which was released as the last of its queue",
                       hex16(h), hex16(prev)));
      if (handles[prev].answered[p])
        fail($sformatf("append of handle %s links after %s, whose release was already answered",
                       hex16(h), hex16(prev)));
      if (queue_list[q[10:0]].size() > 0 && queue_list[q[10:0]][$] != prev)
        fail($sformatf("append of handle %s links after %s, the tail of service %0d line port %0d is %s",
                       hex16(h), hex16(prev), s, m.port, hex16(queue_list[q[10:0]][$])));
      if (queue_list[q[10:0]].size() == 0 && last_released[q] != prev)
        fail($sformatf("append of handle %s links after %s, the queue of service %0d line port %0d is empty",
                       hex16(h), hex16(prev), s, m.port));
      handles[prev].linked[p] = 1;
      handles[prev].next[p] = h[15:0];
    end else if (queue_list[q[10:0]].size() > 1) begin
      fail($sformatf("append of handle %s starts service %0d line port %0d anew while %0d descriptors are queued",
                     hex16(h), s, m.port, queue_list[q[10:0]].size()));
    end else begin
      row_earlier_path[q] = row_path[q];
      row_earlier_start[q] = row_start[q];
      row_path[q] = p;
      row_start[q] = now;
      row_previous_release[q] = -1;
    end

    handles[h].appended[p] = 1;
    handles[h].run_start[p] = row_start[q];
    queue_list[q[10:0]].push_back(h);
    if (s == watch_service) begin
      watch_times.push_back(handles[h].t_in);
      watch_paths.push_back(p || m.two);
    end
    if (latency_watch) begin
      if (append_first.exists(h))
        append_second[h] = now;
      else
        append_first[h] = now;
    end
    if (queue_list[q[10:0]].size() > depth_limit + 2)
      fail($sformatf("service %0d line port %0d holds %0d descriptors, DEPTH_LIMIT is %0d",
                     s, m.port, queue_list[q[10:0]].size(), depth_limit));
  endfunction

  function automatic void on_release(link_t m);
    int h;
    int s;
    int q;
    bit p;
    bit role;
    bit [3:0] allowed;
    bit [1:0] stale;
    bit ok;
    h = m.handle;
    p = m.path;
    s = handles[h].service;
    q = s * 2 + int'(m.port);
    if (handles[h].kind != HANDLE_TX || !handles[h].appended[p])
      fail($sformatf("release of handle %s path %0d, which was never appended", hex16(h), p));
    if (handles[h].released[p])
      fail($sformatf("second release of handle %s path %0d", hex16(h), p));
    if (queue_list[q[10:0]].size() == 0 || queue_list[q[10:0]][0] != h)
      fail($sformatf("release of handle %s path %0d, the head of service %0d line port %0d is %s",
                     hex16(h), p, s, m.port, queue_list[q[10:0]].size() ? hex16(queue_list[q[10:0]][0]) : "none"));
    if (m.service != s || m.port != (handles[h].wport ^ p) || m.two || m.prev != 0)
      fail($sformatf("release of handle %s carries service %0d port %0d copies bit %0d previous %s",
                     hex16(h), m.service, m.port, m.two, hex16(m.prev)));
    if (m.tag != 0 || m.length != 0 || m.cls || m.seq != 0)
      fail($sformatf("release of handle %s carries tag %04h length %0d class %0d sequence %0d, unused fields must be 0",
                     hex16(h), m.tag, m.length, m.cls, m.seq));

    // Binding as the dequeue's read may have seen it. The queue on the working port is bound as
    // the working queue, whatever the path of its frames; frames marked stale are discarded.
    role = m.port ^ services[s].wport;
    allowed = configs(s, now - 48, now);
    ok = services[s].prov_time >= now - 48;
    for (int c = 0; c < 4; c++) begin
      if (allowed[c] && sends(services[s].mode, c, role) == !m.discard)
        ok = 1;
    end
    // The release of a queue's last handle can come after an append that started the queue anew.
    stale = stale_marks(s, m.port, handles[h].run_start[p], row_start[q] != handles[h].run_start[p] ? 0 :
                        row_previous_release[q] < 0 ? 0 : row_previous_release[q]);
    if (m.discard && stale[0])
      ok = 1;
    if (!m.discard && stale[1])
      ok = 0;
    if (!ok)
      fail($sformatf("release of handle %s (service %0d path %0d line port %0d) with discard %0d, the binding allows %b, stale marks %b",
                     hex16(h), s, p, m.port, m.discard, allowed, stale));

    void'(queue_list[q[10:0]].pop_front());
    last_released[q] = h;
    if (m.flag) begin
      row_previous_release[q] = now;
    end else if (queue_list[q[10:0]].size() == 0) begin
      row_emptied[q] = now;
      row_previous_release[q] = -1;
    end
    handles[h].released[p] = 1;
    handles[h].discard[p] = m.discard;
    handles[h].wanted[p] = m.flag;
    if (release_watch == 2 || release_watch == int'(m.port))
      release_times.push_back(now);
    if (order_recording)
      release_order[m.port][services[s].cls].push_back(s * 2 + m.flag);

    // queue the answer
    begin
      longint due;
      int delay;
      delay = round_trip_random ? 1 + $urandom_range(round_trip - 1, 1) : round_trip - 1;
      due = now + delay;
      if (due <= last_due)
        due = last_due + 1;
      last_due = due;
      answers.push_back('{handle: h, path: p, due: due, generation: generation, stale_data: '0});
    end
  endfunction

  // answer data, built when the buffer presents it
  function automatic logic [95:0] answer_data(int h, bit p);
    link_t a;
    int s;
    s = handles[h].service;
    if (handles[h].wanted[p] && !handles[h].linked[p])
      fail($sformatf("release of handle %s path %0d asks for the next handle, none was appended after it", hex16(h), p));
    if (!handles[h].wanted[p] && handles[h].linked[p])
      fail($sformatf("release of handle %s path %0d ends its queue, handle %s was appended after it",
                     hex16(h), p, hex16(handles[h].next[p])));
    a.op = OP_RELEASE;
    a.discard = handles[h].discard[p];
    a.tag = handles[h].tag;
    a.length = handles[h].length;
    a.cls = handles[h].cls;
    a.seq = handles[h].seq;
    a.service = s;
    a.port = handles[h].wport ^ p;
    a.two = handles[h].copies == 2;
    a.path = p;
    a.flag = handles[h].wanted[p];
    a.prev = h;
    a.handle = handles[h].wanted[p] ? int'(handles[h].next[p]) : int'($urandom_range(65535, 0));
    return link_pack(a);
  endfunction

  function automatic void answer_taken(int h, bit p);
    handles[h].answered[p] = 1;
    if (!handles[h].discard[p])
      line_expect[handles[h].wport ^ p].push_back(h * 2 + p);
  endfunction

  // A queue refuses a copy when it is full, or holds frames of the other path or frames marked
  // stale. The queue may have emptied, and even started anew, between the drop and its free.
  function automatic bit may_refuse(int h, bit p, int port);
    int s;
    int q;
    bit busy;
    bit other_path;
    longint run_start;
    s = handles[h].service;
    q = s * 2 + port;
    if (queue_list[q[10:0]].size() >= depth_limit - 2)
      return 1;
    busy = queue_list[q[10:0]].size() > 0 || row_emptied[q] >= handles[h].t_in;
    other_path = row_path[q] != p;
    run_start = row_start[q];
    if (row_start[q] >= handles[h].t_in) begin
      other_path = other_path || row_earlier_path[q] != p;
      run_start = row_earlier_start[q];
    end
    return busy && (other_path || stale_marks(s, port[0], run_start, 0) != 2'b00);
  endfunction

  function automatic void on_free(link_t m);
    int h;
    int s;
    bit p;
    h = m.handle;
    p = m.path;
    s = handles[h].service;
    if (m.discard || m.flag || m.prev != 0)
      fail($sformatf("free of handle %s carries discard %0d, flag %0d, previous %s", hex16(h), m.discard, m.flag, hex16(m.prev)));
    if (m.tag != 0 || m.length != 0 || m.cls || m.seq != 0)
      fail($sformatf("free of handle %s carries tag %04h length %0d class %0d sequence %0d, unused fields must be 0",
                     hex16(h), m.tag, m.length, m.cls, m.seq));
    if (handles[h].kind == HANDLE_TX) begin
      if (m.service != s)
        fail($sformatf("free of handle %s names service %0d, expected %0d", hex16(h), m.service, s));
      if (handles[h].unprov) begin
        // The port is held to 0 only for services never provisioned: for a deprovisioned one the block
        // names the service's last working port.
        if (handles[h].unprov_freed || m.two || m.path || (m.port && services[s].prov_time == 0))
          fail($sformatf("free of unprovisioned handle %s repeated, or with copies bit %0d port %0d path %0d",
                         hex16(h), m.two, m.port, m.path));
        handles[h].unprov_freed = 1;
      end else if (handles[h].appended[p]) begin
        if (!handles[h].answered[p] || !handles[h].discard[p] || handles[h].freed[p])
          fail($sformatf("free of queued handle %s path %0d without a discarded answer", hex16(h), p));
        if (m.two != (handles[h].copies == 2) || m.port != (handles[h].wport ^ p))
          fail($sformatf("free of discarded handle %s carries copies bit %0d port %0d", hex16(h), m.two, m.port));
        handles[h].freed[p] = 1;
        counts[CNT_DISCARDED]++;
      end else begin
        if (handles[h].dropped[p])
          fail($sformatf("second drop of handle %s path %0d", hex16(h), p));
        settle_copies(h, p, m.two, "queue-full free");
        if (m.port != (handles[h].wport ^ p))
          fail($sformatf("free of dropped handle %s path %0d names line port %0d", hex16(h), p, m.port));
        if (!may_refuse(h, p, int'(m.port)))
          fail($sformatf("handle %s dropped on path %0d while service %0d holds %0d descriptors of path %0d on line port %0d, DEPTH_LIMIT %0d",
                         hex16(h), p, s, queue_list[2 * s[9:0] + m.port].size(), row_path[2 * s[9:0] + m.port],
                         m.port, depth_limit));
        handles[h].dropped[p] = 1;
        counts[CNT_TX_DROP_FULL]++;
      end
      retire(h);
    end else if (handles[h].kind == HANDLE_RX) begin
      if (handles[h].done)
        fail($sformatf("receive handle %s freed twice", hex16(h)));
      if (m.service != s || m.two || m.port != handles[h].port)
        fail($sformatf("free of receive handle %s names service %0d copies bit %0d port %0d, expected %0d 0 %0d",
                       hex16(h), m.service, m.two, m.port, s, handles[h].port));
      if (provisioned(s) && m.path != handles[h].path)
        fail($sformatf("free of receive handle %s names path %0d, it arrived on path %0d", hex16(h), m.path, handles[h].path));
      justify_rx_drop(h);
      handles[h].done = 1;
      retire(h);
    end else begin
      fail($sformatf("free of handle %s, which is not in flight", hex16(h)));
    end
  endfunction

  function automatic void on_line_tx(int port, desc_t d);
    int e;
    int h;
    bit p;
    if (line_expect[port[0]].size() == 0)
      fail($sformatf("line%0d_tx sent handle %s with no answer waiting for it", port, hex16(d.handle)));
    e = line_expect[port[0]].pop_front();
    h = e / 2;
    p = e[0];
    if (d.handle != h || d.service != handles[h].service || d.seq != handles[h].seq || d.path != p
        || d.cls != handles[h].cls || d.length != handles[h].length || d.tag != handles[h].tag || d.reserved != 0)
      fail($sformatf("line%0d_tx sent handle %s service %0d sequence %0d path %0d class %0d length %0d tag %04h reserved %0h, expected %s %0d %0d %0d %0d %0d %04h 0",
                     port, hex16(d.handle), d.service, d.seq, d.path, d.cls, d.length, d.tag, d.reserved,
                     hex16(h), handles[h].service, handles[h].seq, p, handles[h].cls, handles[h].length, handles[h].tag));
    handles[h].sent[p] = 1;
    counts[CNT_LINE0_TX + port]++;
    retire(h);
  endfunction

  // receive
  function automatic void on_line_rx(int port, desc_t d);
    int h;
    int s;
    h = d.handle;
    s = d.service;
    if (handles[h].kind != HANDLE_RESERVED)
      fail($sformatf("line%0d_rx carried handle %s that the testbench did not give out", port, hex16(h)));
    handles[h].kind = HANDLE_RX;
    handles[h].service = s;
    handles[h].seq = d.seq;
    handles[h].length = d.length;
    handles[h].tag = d.tag;
    handles[h].t_in = now;
    handles[h].copies = 1;
    handles[h].port = port[0];
    handles[h].path = provisioned(s) ? (port[0] != services[s].wport) : 0;
  endfunction

  function automatic int age_class(longint emin, longint emax);
    longint period;
    longint kmin;
    longint kmax;
    bit young;
    bit old;
    period = longint'(age_tick) + 1;
    if (emin < 0)
      emin = 0;
    if (emax < emin)
      emax = emin;
    kmin = emin / period;
    kmax = (emax + period - 1) / period;
    if (kmax - kmin >= 8)
      return AGE_EITHER;
    young = 0;
    old = 0;
    for (longint k = kmin; k <= kmax; k++) begin
      if (k % 8 < 2)
        young = 1;
      else
        old = 1;
    end
    if (young && old)
      return AGE_EITHER;
    return young ? AGE_YOUNG : AGE_OLD;
  endfunction

  // 1 when the sequence number falls in the late window behind expected
  function automatic bit in_late_window(int seq, int expected);
    int d;
    d = (seq - expected) & 16'hffff;
    return d >= 32768 && 65536 - d <= late_window;
  endfunction

  function automatic bit path_blocked(int h, longint ta, longint tb);
    int s;
    bit [3:0] allowed;
    s = handles[h].service;
    if (services[s].mode)
      return 0;
    allowed = configs(s, ta, tb);
    for (int c = 0; c < 4; c++) begin
      if (allowed[c] && c[1] != handles[h].path)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit path_open(int h, longint ta, longint tb);
    int s;
    bit [3:0] allowed;
    s = handles[h].service;
    if (services[s].mode)
      return 1;
    allowed = configs(s, ta, tb);
    for (int c = 0; c < 4; c++) begin
      if (allowed[c] && c[1] == handles[h].path)
        return 1;
    end
    return 0;
  endfunction

  function automatic void on_cli_rx(desc_t d);
    int h;
    int s;
    int key;
    h = d.handle;
    s = handles[h].service;
    if (handles[h].kind != HANDLE_RX || handles[h].done)
      fail($sformatf("cli_rx delivered handle %s, which is not a receive descriptor in flight", hex16(d.handle)));
    if (d.service != s || d.seq != handles[h].seq || d.length != handles[h].length || d.tag != handles[h].tag
        || d.path != handles[h].path || d.cls != 0 || d.reserved != 0)
      fail($sformatf("cli_rx delivered handle %s service %0d sequence %0d path %0d class %0d length %0d tag %04h reserved %0h, expected %0d %0d %0d 0 %0d %04h 0",
                     hex16(h), d.service, d.seq, d.path, d.cls, d.length, d.tag, d.reserved,
                     s, handles[h].seq, handles[h].path, handles[h].length, handles[h].tag));
    if (!provisioned(s))
      fail($sformatf("cli_rx delivered handle %s of service %0d, which is not provisioned", hex16(h), s));
    if (!path_open(h, handles[h].t_in, now))
      fail($sformatf("cli_rx delivered handle %s of 1:1 service %0d from the inactive path %0d", hex16(h), s, handles[h].path));
    if (services[s].sync && in_late_window(handles[h].seq, services[s].expected)) begin
      int age;
      age = age_class(handles[h].t_in + 2 - (services[s].accept_time + 3), now - (services[s].accept_time - 3));
      if (age == AGE_YOUNG)
        fail($sformatf("cli_rx delivered handle %s service %0d sequence %0d, expected %0d, a late frame inside the window",
                       hex16(h), s, handles[h].seq, services[s].expected));
    end

    // update the entry
    services[s].sync = 1;
    services[s].expected = (handles[h].seq + 1) & 16'hffff;
    services[s].accept_time = now - 2;
    history[s[9:0]].push_back('{at: now - 2, sync: 1, expected: services[s].expected, accept_time: now - 2});
    if (history[s[9:0]].size() > 64)
      void'(history[s[9:0]].pop_front());
    key = s * 65536 + handles[h].seq;
    if (delivered.exists(key))
      delivered[key]++;
    else
      delivered[key] = 1;
    counts[CNT_RX_ACCEPTED]++;
    handles[h].done = 1;
    retire(h);
  endfunction

  // a freed receive descriptor must have met a drop rule in some state it may have seen
  function automatic void justify_rx_drop(int h);
    int s;
    int first;
    bit by_path;
    bit by_late;
    s = handles[h].service;
    if (!provisioned(s)) begin
      counts[CNT_RX_DROP_PATH]++;
      return;
    end
    by_path = path_blocked(h, handles[h].t_in, now);
    by_late = 0;
    first = 0;
    for (int i = 0; i < history[s[9:0]].size(); i++) begin
      if (history[s[9:0]][i].at <= handles[h].t_in)
        first = i;
    end
    for (int i = first; i < history[s[9:0]].size(); i++) begin
      selector_state_t e;
      e = history[s[9:0]][i];
      if (e.sync && in_late_window(handles[h].seq, e.expected)) begin
        if (age_class(handles[h].t_in + 2 - (e.accept_time + 3), now - (e.accept_time - 3)) != AGE_OLD)
          by_late = 1;
      end
    end
    if (!by_path && !by_late)
      fail($sformatf("receive handle %s service %0d sequence %0d on line%0d freed, no drop rule applies (expected %0d, sync %0d)",
                     hex16(h), s, handles[h].seq, handles[h].port, services[s].expected, services[s].sync));
    if (by_path && by_late)
      rx_drop_either++;
    else if (by_path)
      counts[CNT_RX_DROP_PATH]++;
    else
      counts[CNT_RX_DROP_LATE]++;
    if (services[s].drops < 255)
      services[s].drops++;
  endfunction

  // Releases of one line port and class while every one of its queues stays backlogged must repeat
  // with the period of the queue count. The window ends at the first release that empties a queue.
  function automatic string round_robin(bit port, bit cls, int members);
    int last;
    bit seen [int];
    last = release_order[port][cls].size() - 1;
    foreach (release_order[port][cls][i]) begin
      if (!release_order[port][cls][i][0]) begin
        last = i;
        break;
      end
    end
    for (int k = 0; k <= last && k < members; k++) begin
      int s;
      s = release_order[port][cls][k] / 2;
      if (seen.exists(s))
        return $sformatf("line %0d class %0d served service %0d twice in its first %0d releases", port, cls, s, members);
      seen[s] = 1;
    end
    for (int k = 0; k + members <= last; k++) begin
      if (release_order[port][cls][k + members] / 2 != release_order[port][cls][k] / 2)
        return $sformatf("line %0d class %0d released service %0d at turn %0d, service %0d one round of %0d earlier",
                         port, cls, release_order[port][cls][k + members] / 2, k + members,
                         release_order[port][cls][k] / 2, members);
    end
    return "";
  endfunction

  function automatic void expect_delivery(int s, int seq);
    must_deliver[s * 65536 + seq] = 1;
  endfunction

  // everything returned and every frame delivered once
  function automatic string drained();
    if (handles_in_use != 0)
      return $sformatf("%0d handles still in flight", handles_in_use);
    if (answers.size() != 0)
      return $sformatf("%0d answers still due", answers.size());
    for (int port = 0; port < 2; port++) begin
      if (line_expect[port[0]].size() != 0)
        return $sformatf("line%0d_tx still owes %0d descriptors", port, line_expect[port[0]].size());
    end
    for (int q = 0; q < 2048; q++) begin
      if (queue_list[q[10:0]].size() != 0)
        return $sformatf("service %0d line port %0d still holds %0d descriptors", q / 2, q % 2, queue_list[q[10:0]].size());
    end
    return "";
  endfunction

  function automatic void check_deliveries();
    foreach (must_deliver[key]) begin
      int count;
      count = delivered.exists(key) ? delivered[key] : 0;
      if (count != 1)
        fail($sformatf("service %0d sequence %0d reached cli_rx %0d times", key / 65536, key % 65536, count));
    end
    must_deliver.delete();
    delivered.delete();
  endfunction

  function automatic string handle_report(int h);
    return $sformatf("handle %s kind %0d service %0d copies %0d retired %0d appended %b released %b answered %b sent %b freed %b dropped %b",
                     hex16(h), handles[h].kind, handles[h].service, handles[h].copies, handles[h].retired,
                     handles[h].appended, handles[h].released, handles[h].answered, handles[h].sent,
                     handles[h].freed, handles[h].dropped);
  endfunction

  function automatic int first_busy_handle();
    for (int h = 0; h < 65536; h++) begin
      if (handles[h].kind != HANDLE_FREE)
        return h;
    end
    return -1;
  endfunction

  // table entries as a quiet block must hold them; mask marks the bits that are checked
  function automatic void service_entry(int s, output logic [63:0] value, output logic [63:0] mask);
    int g;
    epoch_t e;
    value = '0;
    mask = '0;
    mask[31:0] = 32'hffff_ffff;
    if (!services[s].valid && services[s].prov_time == 0) begin
      mask = '1;
      return;
    end
    g = services[s].wport;
    e = epochs[g[0]][$];
    value[0] = services[s].valid;
    value[1] = services[s].mode;
    value[2] = services[s].wport;
    value[3] = e.active;
    value[4] = e.bridged;
    value[5] = services[s].cls;
    if (services[s].mode)
      mask[4] = 0;
    value[21:6] = services[s].next_sequence[15:0];
    mask[63:32] = '1;
    value[63:32] = services[s].stamped[31:0];
  endfunction

  // The stale mark is not checked, since the model knows it only as a window.
  function automatic void queue_entry(int s, bit port, output logic [63:0] value, output logic [63:0] mask);
    int q;
    int c;
    epoch_t e;
    q = s * 2 + port;
    value = '0;
    mask = '0;
    mask[63:32] = '1;
    mask[47] = 0;
    mask[46] = 0;
    value[43:32] = queue_list[q[10:0]].size();
    if (queue_list[q[10:0]].size() > 0) begin
      mask[31:0] = '1;
      mask[46] = 1;
      value[15:0] = queue_list[q[10:0]][0];
      value[31:16] = queue_list[q[10:0]][$];
      value[46] = row_path[q];
    end
    if (services[s].valid || services[s].prov_time != 0) begin
      e = epochs[services[s].wport][$];
      c = {e.active, e.bridged};
      value[44] = !sends(services[s].mode, c, port ^ services[s].wport);
    end
  endfunction

  function automatic void selector_entry(int s, output logic [63:0] value, output logic [63:0] mask);
    epoch_t e;
    value = '0;
    mask = '0;
    mask[20:0] = '1;
    mask[31:24] = '1;
    if (!services[s].valid && services[s].prov_time == 0) begin
      mask[63:0] = '1;
      return;
    end
    e = epochs[services[s].wport][$];
    value[0] = services[s].valid;
    value[1] = services[s].mode;
    value[2] = services[s].wport;
    value[3] = e.active;
    value[4] = services[s].sync;
    value[20:5] = services[s].expected[15:0];
    value[31:24] = services[s].drops[7:0];
    mask[63:32] = '1;
  endfunction

endpackage
