// PTM testbench steps

package ptm_tb_steps;
  import ptm_tb_pkg::*;

  // Static methods, so that Verilator compiles each step once instead of at every call.
  class step;

    static function automatic longint now();
      return ptm_tb_model::now;
    endfunction

    static task automatic cycles(input longint count);
      repeat (count) @(ptm_tb_model::clk_fall);
    endtask

    static task automatic wait_until(input longint at);
      while (ptm_tb_model::now < at)
        @(ptm_tb_model::clk_fall);
    endtask

    static task automatic mgmt_cycles(input int count);
      repeat (count) @(ptm_tb_model::mgmt_rise);
    endtask

    // registers
    static task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output bit ok);
      wait (!ptm_tb_model::csr_pending);
      ptm_tb_model::csr_request_write = write;
      ptm_tb_model::csr_request_addr = addr;
      ptm_tb_model::csr_request_data = wdata;
      ptm_tb_model::csr_pending = 1;
      wait (!ptm_tb_model::csr_pending);
      rdata = ptm_tb_model::csr_result;
      ok = ptm_tb_model::csr_result_ok;
    endtask

    static task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
      bit ok;
      access(0, addr, '0, data, ok);
      if (!ok)
        fail($sformatf("read of address %03h lost to a register reset", addr));
    endtask

    static task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit ok;
      access(1, addr, data, unused, ok);
      if (!ok)
        fail($sformatf("write of address %03h lost to a register reset", addr));
      case (addr)
        ADDR_DEPTH_LIMIT: ptm_tb_model::depth_limit = int'(data[11:0]);
        ADDR_LATE_WINDOW: ptm_tb_model::late_window = int'(data[15:0]);
        ADDR_TICK: ptm_tb_model::tick = int'(data[27:0]);
        ADDR_AGE_TICK: ptm_tb_model::age_tick = int'(data[27:0]);
        ADDR_GROUP_CFG, ADDR_GROUP_CFG + 1: begin
          int g;
          g = addr - ADDR_GROUP_CFG;
          if (ptm_tb_model::bridge_option[g] != data[1])
            ptm_tb_model::config_sweeps.push_back(now());
          ptm_tb_model::revertive[g] = data[0];
          ptm_tb_model::bridge_option[g] = data[1];
          ptm_tb_model::holdoff_written(g, int'(data[15:8]), now());
          ptm_tb_model::wtr[g] = int'(data[31:16]);
        end
        default: ;
      endcase
    endtask

    static task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                                     input string name);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s (address %03h) reads %08h, expected %08h under mask %08h", name, addr, data, value, mask));
    endtask

    static function automatic logic [31:0] group_cfg(bit revertive, bit bridge, int holdoff, int wtr);
      return {wtr[15:0], holdoff[7:0], 6'b0, bridge, revertive};
    endfunction

    static task automatic provision(input int s, input bit valid, input bit mode, input bit wport, input bit cls);
      longint requested;
      requested = now();
      reg_write(ADDR_PROV, {12'b0, cls, wport, mode, valid, 6'b0, s[9:0]});
      ptm_tb_model::provision(s, valid, mode, wport, cls, requested);
    endtask

    static task automatic read_table(input int table_index, input int s, output logic [63:0] value);
      logic [31:0] low;
      logic [31:0] high;
      reg_write(ADDR_TBL_ADDR, {14'b0, table_index[1:0], 6'b0, s[9:0]});
      reg_write(ADDR_TBL_CMD, 32'h1);
      reg_read(ADDR_TBL_DATA0, low);
      reg_read(ADDR_TBL_DATA1, high);
      value = {high, low};
    endtask

    // compare one table entry with the model; the block must be quiet
    // With in_sweep set, the path, bridged and binding bits may hold either configuration.
    static task automatic check_table(input int table_index, input int s, input bit in_sweep = 0);
      logic [63:0] value;
      logic [63:0] expected;
      logic [63:0] mask;
      string names [4];
      names = '{"service", "line port 0 queue", "line port 1 queue", "selector"};
      read_table(table_index, s, value);
      case (table_index)
        TABLE_SERVICE: ptm_tb_model::service_entry(s, expected, mask);
        TABLE_QUEUE0: ptm_tb_model::queue_entry(s, 0, expected, mask);
        TABLE_QUEUE1: ptm_tb_model::queue_entry(s, 1, expected, mask);
        default: ptm_tb_model::selector_entry(s, expected, mask);
      endcase
      if (in_sweep) begin
        if (table_index == TABLE_QUEUE0 || table_index == TABLE_QUEUE1)
          mask[44] = 0;
        else
          mask[4:3] = '0;
      end
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s entry of service %0d reads %016h, expected %016h under mask %016h",
                       names[table_index], s, value, expected, mask));
    endtask

    static task automatic check_tables(input int s);
      for (int t = 0; t < 4; t++) begin
        check_table(t, s);
      end
      ptm_tb_model::info($sformatf("table entries of service %0d match", s));
    endtask

    // Compare one entry of a service that carries traffic, with no sweep running. The fields that
    // traffic changes must lie between the model's values before and after the read. The table
    // stamps a transmit descriptor a few cycles after the model, and takes a receive decision a few
    // cycles before it.
    static task automatic check_table_live(input int table_index, input int s);
      logic [63:0] value;
      logic [63:0] expected;
      logic [63:0] mask;
      longint stamped_before;
      int expected_before;
      int expected_after;
      bit sync_before;
      int ahead;
      int depth;
      bit port;
      bit p;
      string names [4];
      names = '{"service", "line port 0 queue", "line port 1 queue", "selector"};
      stamped_before = ptm_tb_model::services[s].stamped;
      expected_before = ptm_tb_model::services[s].expected;
      sync_before = ptm_tb_model::services[s].sync;
      read_table(table_index, s, value);

      // fixed fields
      case (table_index)
        TABLE_SERVICE: begin
          ptm_tb_model::service_entry(s, expected, mask);
          mask[21:6] = '0;
          mask[63:32] = '0;
        end
        TABLE_QUEUE0, TABLE_QUEUE1: begin
          ptm_tb_model::queue_entry(s, table_index == TABLE_QUEUE1, expected, mask);
          mask = 64'hffff_1000_0000_0000;
        end
        default: begin
          ptm_tb_model::selector_entry(s, expected, mask);
          mask[31:4] = '0;
        end
      endcase
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s entry of service %0d reads %016h during traffic, expected %016h under mask %016h",
                       names[table_index], s, value, expected, mask));

      // fields that traffic moves
      case (table_index)
        TABLE_SERVICE: begin
          if (value[63:32] + 64'd1 < stamped_before || value[63:32] > ptm_tb_model::services[s].stamped
              || value[21:6] != value[47:32])
            fail($sformatf("service entry of service %0d counts %0d frames with next sequence %0d, the model stamped %0d to %0d",
                           s, value[63:32], value[21:6], stamped_before, ptm_tb_model::services[s].stamped));
        end
        TABLE_QUEUE0, TABLE_QUEUE1: begin
          port = table_index == TABLE_QUEUE1;
          p = value[46];
          depth = int'(value[43:32]);
          if (depth > ptm_tb_model::depth_limit)
            fail($sformatf("%s entry of service %0d holds depth %0d, DEPTH_LIMIT is %0d",
                           names[table_index], s, depth, ptm_tb_model::depth_limit));
          if (depth > 0) begin
            int ends [2];
            ends = '{int'(value[15:0]), int'(value[31:16])};
            foreach (ends[i]) begin
              if (ptm_tb_model::handles[ends[i]].service != s || !ptm_tb_model::handles[ends[i]].appended[p]
                  || (ptm_tb_model::handles[ends[i]].wport ^ p) != port)
                fail($sformatf("%s entry of service %0d reads head %s tail %s at depth %0d path %0d, handle %s was never appended there",
                               names[table_index], s, hex16(ends[0]), hex16(ends[1]), depth, p, hex16(ends[i])));
            end
          end
        end
        default: begin
          expected_after = ptm_tb_model::services[s].expected;
          ahead = int'(value[20:5]) - expected_before;
          if (value[4] ? (ahead & 16'hffff) > ((expected_after - expected_before) & 16'hffff)
                       : sync_before || value[20:5] != 0)
            fail($sformatf("selector entry of service %0d reads sync %0d expected %0d, the model expected %0d to %0d",
                           s, value[4], value[20:5], expected_before, expected_after));
        end
      endcase
    endtask

    // The tick stamps of two selector entries must differ by the age ticks between their last
    // acceptances. The tick counter's phase is not seen, and the acceptance times are known to a few cycles.
    static task automatic check_tick_stamps(input int first, input int second);
      logic [63:0] entry [2];
      longint gap;
      longint period;
      longint low;
      longint high;
      int step_seen;
      bit found;
      read_table(TABLE_SELECTOR, first, entry[0]);
      read_table(TABLE_SELECTOR, second, entry[1]);
      if (!ptm_tb_model::services[first].sync || !ptm_tb_model::services[second].sync)
        fail($sformatf("tick stamps of services %0d and %0d compared before both accepted a frame", first, second));
      period = longint'(ptm_tb_model::age_tick) + 1;
      gap = ptm_tb_model::services[second].accept_time - ptm_tb_model::services[first].accept_time;
      low = gap - 8;
      high = gap + 8;
      low = low >= 0 ? low / period : -((period - 1 - low) / period);
      high = high >= 0 ? (high + period - 1) / period : -(-high / period);
      step_seen = int'(entry[1][23:21] - entry[0][23:21]) & 7;
      found = 0;
      for (longint k = low; k <= high; k++) begin
        if (((k % 8) + 8) % 8 == step_seen)
          found = 1;
      end
      if (!found)
        fail($sformatf("selector tick stamps %0d (service %0d) and %0d (service %0d) are %0d ticks apart, acceptances %0d cycles apart at %0d cycles a tick",
                       entry[0][23:21], first, entry[1][23:21], second, step_seen, gap, period));
      ptm_tb_model::info($sformatf("tick stamps of services %0d and %0d differ by %0d for %0d cycles", first, second, step_seen, gap));
    endtask

    static task automatic check_counters();
      logic [31:0] value [NUM_COUNTERS];
      string names [NUM_COUNTERS];
      longint late;
      longint path;
      longint either;
      names = '{"TX_ACCEPTED", "TX_DROP_UNPROV", "TX_DROP_FULL", "RX_ACCEPTED", "RX_DROP_LATE", "RX_DROP_PATH",
                "LINE0_TX", "LINE1_TX", "DISCARDED"};
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        reg_read(ADDR_COUNTERS + 12'(i), value[i]);
      end
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        if (i != CNT_RX_DROP_LATE && i != CNT_RX_DROP_PATH && value[i] != ptm_tb_model::counts[i][31:0])
          fail($sformatf("%s reads %0d, expected %0d", names[i], value[i], ptm_tb_model::counts[i]));
      end
      late = ptm_tb_model::counts[CNT_RX_DROP_LATE];
      path = ptm_tb_model::counts[CNT_RX_DROP_PATH];
      either = ptm_tb_model::rx_drop_either;
      if (value[CNT_RX_DROP_LATE] + value[CNT_RX_DROP_PATH] != late + path + either
          || value[CNT_RX_DROP_LATE] < late || value[CNT_RX_DROP_LATE] > late + either)
        fail($sformatf("RX_DROP_LATE and RX_DROP_PATH read %0d and %0d, expected %0d and %0d with %0d either way",
                       value[CNT_RX_DROP_LATE], value[CNT_RX_DROP_PATH], late, path, either));
      ptm_tb_model::info($sformatf("counters match: tx %0d/%0d/%0d rx %0d/%0d/%0d line %0d/%0d discarded %0d",
                                   value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8]));
    endtask

    // resets
    static task automatic wait_core_ready(input longint released);
      logic [31:0] status;
      longint deadline;
      deadline = now() + 3000;
      forever begin
        reg_read(ADDR_STATUS, status);
        if (status[0])
          break;
        if (now() > deadline)
          fail("STATUS never shows the core ready after reset");
      end
      if (now() - released < 256)
        fail($sformatf("STATUS shows the core ready %0d cycles after rst_n rose, the init sweep takes 256", now() - released));
    endtask

    static task automatic start_up();
      longint released;
      ptm_tb_model::rst_n_drive = 0;
      ptm_tb_model::mgmt_rst_n_drive = 0;
      ptm_tb_model::fault_sf_drive = '0;
      ptm_tb_model::fault_sd_drive = '0;
      ptm_tb_model::sf = '{0, 0};
      ptm_tb_model::sd = '{0, 0};
      ptm_tb_model::core_reset();
      cycles(12);
      ptm_tb_model::rst_n_drive = 1;
      ptm_tb_model::mgmt_rst_n_drive = 1;
      released = now();

      // The front end leaves reset on the second mgmt_clk edge after mgmt_rst_n, so a request raised
      // before the first edge is sampled an edge late, after the driver has moved csr_addr on.
      mgmt_cycles(1);
      reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID during the init sweep");
      wait_core_ready(released);
      reg_write(ADDR_IRQ_STATUS, 32'h7);
    endtask

    // configuration used by most runs: short ticks, hold-off 0
    static task automatic configure(input int tick, input int age_tick, input int wtr);
      reg_write(ADDR_TICK, tick);
      reg_write(ADDR_AGE_TICK, age_tick);
      reg_write(ADDR_GROUP_CFG, group_cfg(1, 0, 0, wtr));
      reg_write(ADDR_GROUP_CFG + 1, group_cfg(1, 0, 0, wtr));
    endtask

    // assert rst_n between clk edges and start the model and buffer afresh
    static task automatic core_reset_begin();
      #1.1;
      ptm_tb_model::rst_n_drive = 0;
      ptm_tb_model::stale_answers();
      ptm_tb_model::core_reset();
      for (int port = 0; port < 3; port++) begin
        ptm_tb_model::source_clear(port);
      end
    endtask

    // traffic
    static function automatic int tx_item(input int s, input longint not_before);
      desc_t d;
      d.handle = ptm_tb_model::alloc_handle();
      d.service = s;
      d.seq = $urandom_range(65535, 0);
      d.path = $urandom_range(1, 0);
      d.cls = $urandom_range(1, 0);
      d.length = $urandom_range(9600, 60);
      d.tag = $urandom_range(65535, 0);
      d.reserved = $urandom_range(4194303, 0);
      ptm_tb_model::source_push(PORT_CLI_TX, desc_pack(d), not_before);
      return d.handle;
    endfunction

    static function automatic int rx_item(input int port, input int s, input int seq, input longint not_before);
      desc_t d;
      d.handle = ptm_tb_model::alloc_handle();
      d.service = s;
      d.seq = seq & 16'hffff;
      d.path = $urandom_range(1, 0);
      d.cls = $urandom_range(1, 0);
      d.length = $urandom_range(9600, 60);
      d.tag = $urandom_range(65535, 0);
      d.reserved = $urandom_range(4194303, 0);
      ptm_tb_model::source_push(port == 0 ? PORT_LINE0_RX : PORT_LINE1_RX, desc_pack(d), not_before);
      return d.handle;
    endfunction

    // one frame on both line ports, line 1 offset by skew cycles
    static function automatic void rx_pair(input int s, input longint at, input int skew, input bit must);
      int seq;
      seq = ptm_tb_model::rx_next[s];
      ptm_tb_model::rx_next[s] = (seq + 1) & 16'hffff;
      void'(rx_item(0, s, seq, skew < 0 ? at - skew : at));
      void'(rx_item(1, s, seq, skew < 0 ? at : at + skew));
      if (must)
        ptm_tb_model::expect_delivery(s, seq);
    endfunction

    static function automatic int sources_pending();
      return ptm_tb_model::source_pending(0) + ptm_tb_model::source_pending(1) + ptm_tb_model::source_pending(2);
    endfunction

    static task automatic drain(input int timeout);
      longint deadline;
      string reason;
      deadline = now() + timeout;
      forever begin
        reason = ptm_tb_model::drained();
        if (reason == "" && sources_pending() == 0)
          break;
        if (now() > deadline) begin
          int h;
          h = ptm_tb_model::first_busy_handle();
          fail($sformatf("not drained after %0d cycles: %s%s", timeout, reason,
                         h >= 0 ? {"; ", ptm_tb_model::handle_report(h)} : ""));
        end
        cycles(8);
      end
      ptm_tb_model::check_deliveries();
    endtask

    // protection groups
    static function automatic logic [31:0] group_expected(int g);
      logic [31:0] value;
      ptm_tb_model::holdoff_due(g);
      value = '0;
      value[3:0] = 4'(ptm_tb_model::request[g]);
      value[4] = ptm_tb_model::group_active[g];
      value[5] = ptm_tb_model::holdoff_running[g];
      value[6] = ptm_tb_model::wtr_running[g];
      return value;
    endfunction

    static function automatic int group_faults(int g);
      return ptm_tb_model::sf[g] + ptm_tb_model::sf[1 - g] + ptm_tb_model::sd[g] + ptm_tb_model::sd[1 - g];
    endfunction

    // Poll both GROUPn_STATE registers until they match the model with no sweep running.
    // Groups outside full are held to their active path alone.
    static task automatic settle_groups(input int timeout, input bit [1:0] full = 2'b11);
      longint deadline;
      logic [31:0] state [2];
      logic [31:0] mask;
      bit match;
      deadline = now() + timeout;
      forever begin
        reg_read(ADDR_GROUP_STATE, state[0]);
        reg_read(ADDR_GROUP_STATE + 1, state[1]);
        match = 1;
        for (int g = 0; g < 2; g++) begin
          mask = full[g] ? 32'hffff_f0ff : 32'h0000_0090;
          if ((state[g] & mask) != (group_expected(g) & mask))
            match = 0;
          if (full[g] && $countones(state[g][11:8]) != group_faults(g))
            match = 0;
        end
        if (match)
          break;
        if (now() > deadline)
          fail($sformatf("GROUP0_STATE %03h and GROUP1_STATE %03h, expected %03h and %03h with %0d and %0d faults",
                         state[0], state[1], group_expected(0), group_expected(1), group_faults(0), group_faults(1)));
        cycles(16);
      end
      ptm_tb_model::settle(0, now());
      ptm_tb_model::settle(1, now());
    endtask

    // change a fault pin between clk edges, the model first
    static task automatic set_fault(input int port, input bit signal_fail, input bit value);
      @(ptm_tb_model::clk_fall);
      ptm_tb_model::set_fault(port, signal_fail, value, now());
      #1.3;
      if (signal_fail)
        ptm_tb_model::fault_sf_drive[port] = value;
      else
        ptm_tb_model::fault_sd_drive[port] = value;
    endtask

    static task automatic group_command(input int g, input int value);
      ptm_tb_model::group_command(g, value, now());
      reg_write(ADDR_GROUP_CMD + 12'(g), value);
    endtask

    // a few descriptors both ways on each service, checked against the settled groups
    static task automatic probe(input int a, input int b, input int c, input int d);
      int list [4];
      list = '{a, b, c, d};
      foreach (list[i]) begin
        void'(tx_item(list[i], now()));
        void'(tx_item(list[i], now()));
        rx_pair(list[i], now(), 1, 1);
      end
      drain(3000);
    endtask

    // cycles for count transfers on a port, from the one skip places after the first at or after a time
    static function automatic longint window_cycles(int port, longint from, int skip = 0, int count = 1000);
      int first;
      first = -1;
      foreach (ptm_tb_model::transfer_times[port][i]) begin
        if (first < 0 && ptm_tb_model::transfer_times[port][i] >= from)
          first = i;
      end
      if (first >= 0)
        first += skip;
      if (first < 0 || first + count >= ptm_tb_model::transfer_times[port].size())
        fail($sformatf("port %0d made too few transfers after cycle %0d for its figure", port, from));
      return ptm_tb_model::transfer_times[port][first + count] - ptm_tb_model::transfer_times[port][first];
    endfunction

  endclass

endpackage
