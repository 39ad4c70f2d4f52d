package tsr_ref_model;

  typedef bit [7:0] octets[$];

  // PART
  // The bench define TSR_2K selects Speke-TSR-2K, otherwise the base part is built.
`ifdef TSR_2K
  localparam int FLOW_SETS     = 1024;
  localparam int SLOTS         = 170;
  localparam int QUOTA_BITS    = 8;
  localparam int QUOTA_RESET_A = 85;
  localparam int QUOTA_RESET_B = 85;
`else
  localparam int FLOW_SETS     = 512;
  localparam int SLOTS         = 85;
  localparam int QUOTA_BITS    = 7;
  localparam int QUOTA_RESET_A = 42;
  localparam int QUOTA_RESET_B = 43;
`endif

  // FLOW ENTRY
  typedef struct packed {
    bit        valid;
    bit [2:0]  port;
    bit [12:0] pid;
    bit [12:0] new_pid;
    bit        out;       // 0 = A, 1 = B
    bit [5:0]  queue;     // PMT: bits 2:0 give the region
    bit [1:0]  kind;
    bit        pcr;
    bit [3:0]  cc;
    bit [15:0] rate;      // data: rate / 8; PMT: programme number
    bit [3:0]  zero;
  } flow_t;

  localparam int KIND_DATA = 0;
  localparam int KIND_PMT  = 1;
  localparam int KIND_DROP = 2;

  localparam int PACKET_BYTES = 188;
  localparam int PACKET_BITS  = 1504;
  localparam int REGION_BYTES = 128;
  localparam int SECTION_MAX  = 512;
  localparam real LOAD_MAX    = 312500.0;
  localparam int BUDGET_RESET = 1000;

  // Packet handling verdicts
  localparam int H_NULL     = 0;
  localparam int H_CONFIG   = 1;
  localparam int H_IGNORED  = 2;  // configuration or PSI packet with the wrong adaptation_field_control
  localparam int H_PAT      = 3;
  localparam int H_PMT      = 4;
  localparam int H_FORWARD  = 5;
  localparam int H_DROP     = 6;
  localparam int H_ERROR    = 7;  // transport_error_indicator set

  // Readiness of an input for a packet start
  localparam int READY      = 0;
  localparam int NOT_READY  = 1;
  localparam int UNSURE     = 2;

  // The 2K takes PID[9] as set bit 9.
  function automatic int flow_set(bit [2:0] port, bit [12:0] pid);
    bit [9:0] set = {pid[9], pid[8:6] ^ port, pid[5:2] ^ pid[12:9], pid[1:0]};
    return set % FLOW_SETS;
  endfunction

  function automatic bit [31:0] crc32(octets data);
    bit [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= {data[i], 24'h0};
      for (int b = 0; b < 8; b++)
        crc = crc[31] ? ((crc << 1) ^ 32'h04C1_1DB7) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic void append_crc(ref octets data);
    bit [31:0] crc = crc32(data);
    data.push_back(crc[31:24]);
    data.push_back(crc[23:16]);
    data.push_back(crc[15:8]);
    data.push_back(crc[7:0]);
  endfunction

  // COMMAND WORDS
  function automatic bit [63:0] cmd_flow_write(bit [2:0] port, bit [12:0] pid, bit [12:0] new_pid, bit out,
                                               bit [5:0] queue, bit [1:0] kind, bit pcr, bit [15:0] rate);
    return {8'h01, port, pid, new_pid, out, queue, kind, pcr, rate, 1'b0};
  endfunction

  function automatic bit [63:0] cmd_flow_delete(bit [2:0] port, bit [12:0] pid);
    return {8'h02, port, pid, 40'h0};
  endfunction

  function automatic bit [63:0] cmd_reg_write(bit [7:0] address, bit [31:0] data);
    return {8'h03, address, 16'h0, data};
  endfunction

  function automatic bit [63:0] cmd_soft_reset(bit [7:0] mask);
    return {8'h04, 48'h0, mask};
  endfunction

  // One stored version of an output section. Bits set in mask are compared.
  class psi_version;
    octets     bytes;
    octets     mask;
    int        version = 0;
    bit [12:0] pid = 0;
    real       built_ns = 0.0;
  endclass

  class tsr_model;

    // CONSTANTS OF THE BENCH
    // Queues below 16 exist for every accepted QUEUES, and 48 and above never.
    int  queues_known = 16;
    int  queues_none  = 48;
    real core_period  = 8.51;
    real bit_period[8] = '{default: 0.0};
    real command_max_ns   = 2000.0;  // last command byte at the pin to its effect, plus 8 bit periods
    real lookup_max_ns    = 1200.0;  // header at the pin to its lookup and slot, plus 8 bit periods
    real join_max_ns      = 2000.0;  // last bit at the pin to its queue, plus 8 bit periods
    real rebuild_max_ns   = 40000.0; // section complete at the pin to its region written
    real soft_reset_max_ns = 3000.0; // command at the pin to the input ready again, plus 16 bit periods
    real ready_max_cycles = FLOW_SETS + 488.0;  // rst_n release to every input ready, plus 8 bit periods

    // FLOW TABLE AND REGISTERS
    flow_t      way[2][FLOW_SETS];
    real        rate_sum[2] = '{default: 0.0};
    bit [QUOTA_BITS-1:0] quota[2] = '{default: 0};
    bit [15:0]  psi_interval[2] = '{default: 0};
    real        interval_changed_ns[2] = '{default: 0.0};
    bit [15:0]  tsid[2] = '{default: 0};
    bit [7:0]   lock_mask = 0;
    real        budget_write_ns[2][64][$];
    bit [15:0]  budget_write_value[2][64][$];
    real        key_changed[int];
    int         key_generation[int];

    // STATUS
    bit  cfg_flag = 0;
    bit  section_flag = 0;
    bit  aligned[8] = '{default: 0};
    bit  align_unsure[8] = '{default: 0};   // aligned by a packet that came while the input was not ready
    real lock_unsure_until = 0.0;
    real alarm_unsure_until = 0.0;
    real cfg_unsure_until = 0.0;
    bit  expect_lock = 0;
    bit  expect_alarm = 0;
    int  failed_commands = 0;
    int  executed_commands = 0;

    // RISES OF STATUS_CFG
    // Flag changes closer together than cfg_spacing_ns may merge at the pin, and then the rises
    // are not counted.
    real cfg_spacing_ns = 120.0;
    real cfg_change_ns = -1.0e9;
    real cfg_rise_ns[$];
    bit  cfg_rises_open = 0;

    // RESETS
    bit  chip_in_reset = 0;
    bit  bypass = 0;                        // test_mode: rst_n reaches every domain without its synchronizer
    real reset_rise_ns = 0.0;
    real soft_reset_ns[8] = '{default: 0.0};
    bit  soft_reset_seen[8] = '{default: 0};

    // SECTION REASSEMBLY, ONE BUFFER PER INPUT
    bit        rx_active[8] = '{default: 0};
    bit        rx_held[8] = '{default: 0};
    bit [12:0] rx_pid[8] = '{default: 0};
    octets     rx_data[8];
    real       rx_done_ns[8] = '{default: 0.0};
    bit        rx_next_valid[8] = '{default: 0};
    bit [12:0] rx_next_pid[8] = '{default: 0};
    int        psi_unsure = 0;
    int        sections_taken = 0;
    int        sections_failed = 0;

    // OUTPUT SECTIONS
    bit         region_valid[2][8];
    octets      region_content[2][8];
    int         region_version[2][8];
    bit [12:0]  region_pid[2][8];
    psi_version history[2][8][$];
    bit         pat_used[2][8];
    int         pat_input[2][8];
    bit [15:0]  pat_program[2][8];
    bit [12:0]  pat_pid[2][8];
    int         sections_too_long = 0;

    function new();
      foreach (bit_period[k]) bit_period[k] = 12.5;
      chip_in_reset = 1;
      reset_rise_ns = 0.0;
      clear_state();
    endfunction

    // RESET
    function void clear_state();
      foreach (way[w, s]) way[w][s] = '0;
      rate_sum[0] = 0.0;
      rate_sum[1] = 0.0;
      quota[0] = QUOTA_RESET_A;
      quota[1] = QUOTA_RESET_B;
      psi_interval[0] = 0;
      psi_interval[1] = 0;
      tsid[0] = 0;
      tsid[1] = 0;
      lock_mask = 8'hFF;
      foreach (budget_write_ns[o, q]) begin
        budget_write_ns[o][q].delete();
        budget_write_value[o][q].delete();
      end
      last_command_ns = -1.0e9;
      key_changed.delete();
      cfg_flag = 0;
      section_flag = 0;
      foreach (aligned[k]) begin
        aligned[k] = 0;
        align_unsure[k] = 0;
      end
      foreach (rx_active[k]) begin
        rx_active[k] = 0;
        rx_held[k] = 0;
        rx_data[k].delete();
        rx_next_valid[k] = 0;
        soft_reset_seen[k] = 0;
      end
      foreach (region_valid[o, r]) begin
        region_valid[o][r] = 0;
        region_content[o][r].delete();
        region_version[o][r] = 0;
        history[o][r].delete();
        pat_used[o][r] = 0;
      end
    endfunction

    function void chip_reset_fall(real now);
      if (now - cfg_change_ns < command_max_ns + 1000.0)
        cfg_rises_open = 1;
      chip_in_reset = 1;
      clear_state();
      lock_unsure_until = now + 1000.0;
      alarm_unsure_until = now + 1000.0;
      cfg_unsure_until = now + 1000.0;
      refresh_status();
    endfunction

    function void chip_reset_rise(real now, bit test_mode = 0);
      chip_in_reset = 0;
      bypass = test_mode;
      reset_rise_ns = now;
    endfunction

    // Clock edges after rst_n rises before a domain leaves reset. In test mode the reset
    // synchronizers are bypassed, so the first edge already counts.
    function int release_edges();
      return bypass ? 0 : 2;
    endfunction

    // Whether a complete packet that began at start_ns surely aligned its input. Only a packet
    // that came while its input was ready is sure in operation, since the first edges after a
    // release may still find the input domain in reset. With the synchronizers bypassed every
    // packet that began after rst_n rose is counted, until a soft reset of that input.
    function bit alignment_sure(int k, real start_ns, int ready);
      if (ready == READY)
        return 1;
      return bypass && start_ns > reset_rise_ns && !soft_reset_seen[k];
    endfunction

    function real max_bit_period();
      real m = 0.0;
      foreach (bit_period[k]) if (bit_period[k] > m) m = bit_period[k];
      return m;
    endfunction

    // Whether input k takes a packet whose first bit is taken at now.
    function int readiness(int k, real now);
      real erase_end = reset_rise_ns + (FLOW_SETS + 2.0) * core_period;
      real ready_end = reset_rise_ns + ready_max_cycles * core_period + 8.0 * bit_period[k];
      if (chip_in_reset || now < erase_end)
        return NOT_READY;
      if (now < ready_end)
        return UNSURE;
      if (soft_reset_seen[k] && now < soft_reset_ns[k] + soft_reset_max_ns + 16.0 * bit_period[k])
        return UNSURE;
      return READY;
    endfunction

    function real soft_reset_end(int k);
      return soft_reset_ns[k] + soft_reset_max_ns + 16.0 * bit_period[k];
    endfunction

    // FLOW TABLE
    function int find_way(bit [2:0] port, bit [12:0] pid);
      int set = flow_set(port, pid);
      for (int w = 0; w < 2; w++)
        if (way[w][set].valid && way[w][set].port == port && way[w][set].pid == pid)
          return w;
      return -1;
    endfunction

    function flow_t flow_of(bit [2:0] port, bit [12:0] pid);
      int w = find_way(port, pid);
      flow_t none = '0;
      if (w < 0)
        return none;
      return way[w][flow_set(port, pid)];
    endfunction

    function int key_of(bit [2:0] port, bit [12:0] pid);
      return {port, pid};
    endfunction

    function int generation(bit [2:0] port, bit [12:0] pid);
      int key = key_of(port, pid);
      return key_generation.exists(key) ? key_generation[key] : 0;
    endfunction

    function void touch_key(bit [2:0] port, bit [12:0] pid, real now);
      int key = key_of(port, pid);
      key_changed[key] = now;
      key_generation[key] = generation(port, pid) + 1;
    endfunction

    // A lookup near a write of its key may see either entry.
    function bit key_unsure(bit [2:0] port, bit [12:0] pid, real now, int k);
      int key = key_of(port, pid);
      if (!key_changed.exists(key))
        return 0;
      return (now - key_changed[key]) < (command_max_ns + lookup_max_ns + 16.0 * bit_period[k]) &&
             (key_changed[key] - now) < (lookup_max_ns + 8.0 * bit_period[k]);
    endfunction

    // RATE BOUND
    // rate_sum holds the sum of rate_or_program over each output's data flows.
    function bit over(real sum, bit [15:0] interval);
      return 8.0 * sum + (interval != 0 ? 1.0e6 / interval : 0.0) > LOAD_MAX;
    endfunction

    function real load(int o);
      return 8.0 * rate_sum[o] + (psi_interval[o] != 0 ? 1.0e6 / psi_interval[o] : 0.0);
    endfunction

    function bit alarm();
      return over(rate_sum[0], psi_interval[0]) || over(rate_sum[1], psi_interval[1]) || section_flag;
    endfunction

    function void count_rate(flow_t entry, real sign);
      if (entry.valid && entry.kind == KIND_DATA)
        rate_sum[entry.out] += sign * entry.rate;
    endfunction

    function int flows_held();
      int count = 0;
      foreach (way[w, s])
        if (way[w][s].valid)
          count++;
      return count;
    endfunction

    // Whether status_alarm must hold its value through a command. A command moves the
    // configuration from one state to the next with nothing in between, so the alarm keeps its
    // level wherever both states are on the same side of the bound. Commands of two inputs whose
    // last bytes come close together may run in either order, and the state with only the later
    // one applied must then be on that side too.
    real       order_open_ns = 500.0;
    real       last_command_ns = -1.0e9;
    int        last_command_input = -1;
    real       previous_sum[2] = '{default: 0.0};           // before the last command
    bit [15:0] previous_interval[2] = '{default: 0};

    function bit load_over();
      return over(rate_sum[0], psi_interval[0]) || over(rate_sum[1], psi_interval[1]);
    endfunction

    function bit alarm_held(bit over_before, bit section_before, bit order_open, real sum_before[2],
                            bit [15:0] interval_before[2]);
      bit alone = 0;
      if (section_flag != section_before)
        return 0;
      if (section_flag)
        return 1;
      if (over_before != load_over())
        return 0;
      if (!order_open)
        return 1;
      for (int o = 0; o < 2; o++)
        if (over(previous_sum[o] + rate_sum[o] - sum_before[o],
                 psi_interval[o] != interval_before[o] ? psi_interval[o] : previous_interval[o]))
          alone = 1;
      return alone == over_before;
    endfunction

    function bit lock();
      for (int k = 0; k < 8; k++)
        if (lock_mask[k] && !aligned[k])
          return 0;
      return 1;
    endfunction

    // Whether the lock follows from inputs whose alignment is known.
    function bit lock_sure();
      bit open = 0;
      for (int k = 0; k < 8; k++)
        if (lock_mask[k]) begin
          if (!aligned[k] && !align_unsure[k])
            return 1;
          if (align_unsure[k])
            open = 1;
        end
      return !open;
    endfunction

    function void refresh_status();
      expect_alarm = alarm();
      expect_lock = lock();
    endfunction

    bit trace_align = 0;

    function void set_aligned(int k, bit value, real now, bit unsure = 0);
      if (trace_align)
        $display("%0.1f ns input %0d aligned %b%s", now, k, value, unsure ? " (open)" : "");
      if (align_unsure[k] != unsure && now + 3000.0 + 8.0 * bit_period[k] > lock_unsure_until)
        lock_unsure_until = now + 3000.0 + 8.0 * bit_period[k];
      align_unsure[k] = unsure;
      if (aligned[k] != value) begin
        aligned[k] = value;
        expect_lock = lock();
        if (now + 3000.0 + 8.0 * bit_period[k] > lock_unsure_until)
          lock_unsure_until = now + 3000.0 + 8.0 * bit_period[k];
      end
    endfunction

    function void status_moved(real now, int k, bit alarm_steady);
      real limit = now + command_max_ns + 8.0 * bit_period[k] + 1000.0;
      if (!alarm_steady && limit > alarm_unsure_until) alarm_unsure_until = limit;
      if (limit > cfg_unsure_until) cfg_unsure_until = limit;
      if (limit > lock_unsure_until) lock_unsure_until = limit;
    endfunction

    // COMMANDS
    // Applies one command whose eighth byte was taken at now on input k.
    // Returns 1 when the command succeeded.
    function bit command(int k, bit [63:0] c, real now);
      bit        ok = 1;
      bit        flag_before = cfg_flag;
      bit        section_before = section_flag;
      real       sum_before[2] = rate_sum;
      bit [15:0] interval_before[2] = psi_interval;
      bit        over_before = load_over();
      bit        order_open = k != last_command_input && now - last_command_ns < order_open_ns;
      executed_commands++;
      case (c[63:56])
        8'h00: ok = 1;
        8'h01: ok = flow_write(c, now);
        8'h02: flow_delete(c[55:53], c[52:40], now);
        8'h03: begin
          ok = reg_write(c[55:48], c[31:0], now);
          if (c[55:48] == 8'h02 || c[55:48] == 8'h03)
            interval_changed_ns[c[48]] = now;
          // A new TSID rewrites a stored PAT of that output without an input PAT.
          if ((c[55:48] == 8'h04 || c[55:48] == 8'h05) && region_valid[c[48]][0])
            store_pat(c[48], now);
        end
        8'h04: begin
          for (int j = 0; j < 8; j++)
            if (c[j]) soft_reset(j, now);
        end
        default: ok = 0;
      endcase
      if (!ok) begin
        failed_commands++;
        cfg_flag = 1;
      end
      if (cfg_flag != flag_before)
        cfg_flag_moved(now);
      status_moved(now, k, alarm_held(over_before, section_before, order_open, sum_before, interval_before));
      refresh_status();
      previous_sum = sum_before;
      previous_interval = interval_before;
      last_command_ns = now;
      last_command_input = k;
      return ok;
    endfunction

    // Every time the flag is set after a CLEAR, status_cfg must rise.
    function void cfg_flag_moved(real now);
      if (now - cfg_change_ns < cfg_spacing_ns)
        cfg_rises_open = 1;
      cfg_change_ns = now;
      if (cfg_flag)
        cfg_rise_ns.push_back(now);
    endfunction

    function bit flow_write(bit [63:0] c, real now);
      flow_t entry;
      int set;
      int w;
      entry.valid = 1;
      entry.port = c[55:53];
      entry.pid = c[52:40];
      entry.new_pid = c[39:27];
      entry.out = c[26];
      entry.queue = c[25:20];
      entry.kind = c[19:18];
      entry.pcr = c[17];
      entry.cc = 4'd15;
      entry.rate = c[16:1];
      entry.zero = 0;
      if (entry.kind == KIND_DATA && entry.queue >= queues_none)
        return 0;
      if (entry.kind == KIND_DATA && entry.queue >= queues_known)
        $fatal(1, "bench: queue %0d may or may not exist", entry.queue);
      if (entry.kind == KIND_PMT && entry.queue[2:0] == 0)
        return 0;
      set = flow_set(entry.port, entry.pid);
      w = find_way(entry.port, entry.pid);
      if (w < 0)
        w = !way[0][set].valid ? 0 : !way[1][set].valid ? 1 : -1;
      if (w < 0)
        return 0;
      count_rate(way[w][set], -1.0);
      count_rate(entry, 1.0);
      way[w][set] = entry;
      touch_key(entry.port, entry.pid, now);
      return 1;
    endfunction

    function void flow_delete(bit [2:0] port, bit [12:0] pid, real now);
      int w = find_way(port, pid);
      if (w >= 0) begin
        count_rate(way[w][flow_set(port, pid)], -1.0);
        way[w][flow_set(port, pid)] = '0;
        touch_key(port, pid, now);
      end
    endfunction

    function bit reg_write(bit [7:0] address, bit [31:0] data, real now);
      if (address[7]) begin
        int o = address >= 8'hC0;
        int q = address[5:0];
        if (q >= queues_none)
          return 0;
        if (q >= queues_known)
          $fatal(1, "bench: budget address %0h may or may not exist", address);
        budget_write_ns[o][q].push_back(now);
        budget_write_value[o][q].push_back(data[15:0]);
        return 1;
      end
      case (address)
        8'h00: quota[0] = data[QUOTA_BITS-1:0];
        8'h01: quota[1] = data[QUOTA_BITS-1:0];
        8'h02: psi_interval[0] = data[15:0];
        8'h03: psi_interval[1] = data[15:0];
        8'h04: tsid[0] = data[15:0];
        8'h05: tsid[1] = data[15:0];
        8'h06: lock_mask = data[7:0];
        8'h07: begin
          cfg_flag = 0;
          section_flag = 0;
        end
        default: return 0;
      endcase
      return 1;
    endfunction

    // BUDGET AT A BOUNDARY
    // A write takes effect within command_max_ns of its last byte at the pin. The heads of a
    // boundary are taken as compared within the 64 core cycles before its grant, since a packet
    // that joined 64 cycles before takes part. A write in that reach of the grant may or may not
    // count, so its old and new values bound the budget.
    function void budget_bounds(int o, int q, real grant_ns, output bit [15:0] low, output bit [15:0] high);
      real from_ns = grant_ns - 64.0 * core_period - command_max_ns;
      low = BUDGET_RESET;
      foreach (budget_write_ns[o][q][i])
        if (budget_write_ns[o][q][i] < from_ns)
          low = budget_write_value[o][q][i];
      high = low;
      foreach (budget_write_ns[o][q][i])
        if (budget_write_ns[o][q][i] >= from_ns && budget_write_ns[o][q][i] <= grant_ns) begin
          if (budget_write_value[o][q][i] < low)
            low = budget_write_value[o][q][i];
          if (budget_write_value[o][q][i] > high)
            high = budget_write_value[o][q][i];
        end
    endfunction

    function void soft_reset(int k, real now);
      soft_reset_seen[k] = 1;
      soft_reset_ns[k] = now;
      rx_active[k] = 0;
      rx_held[k] = 0;
      rx_data[k].delete();
      rx_next_valid[k] = 0;
      set_aligned(k, 0, now);
    endfunction

    // PACKET HANDLING
    // Classifies an accepted packet by its header, with the lookup's counter update.
    function int handle(int k, octets header, output flow_t entry, output bit unsure, input real now);
      bit [12:0] pid = {header[1][4:0], header[2]};
      bit [1:0]  afc = header[3][5:4];
      int        w;
      int        set;
      entry = '0;
      unsure = 0;
      // A transport error drops the packet whole before its PID counts.
      if (header[1][7])
        return H_ERROR;
      if (pid == 13'h1FFF)
        return H_NULL;
      if (pid == 13'h1FFE)
        return afc == 2'b01 ? H_CONFIG : H_IGNORED;
      if (pid == 13'h0000)
        return afc == 2'b01 ? H_PAT : H_IGNORED;
      unsure = key_unsure(k[2:0], pid, now, k);
      w = find_way(k[2:0], pid);
      if (w < 0)
        return H_DROP;
      set = flow_set(k[2:0], pid);
      if (way[w][set].kind == KIND_PMT) begin
        entry = way[w][set];
        return afc == 2'b01 ? H_PMT : H_IGNORED;
      end
      if (way[w][set].kind != KIND_DATA)
        return H_DROP;
      if (afc[0])
        way[w][set].cc = way[w][set].cc + 1;
      entry = way[w][set];
      return H_FORWARD;
    endfunction

    // Expected output bytes of a forwarded packet, PCR aside.
    function octets forwarded(octets in, flow_t entry);
      octets result = in;
      result[1] = {in[1][7:5], entry.new_pid[12:8]};
      result[2] = entry.new_pid[7:0];
      result[3] = {in[3][7:4], entry.cc};
      return result;
    endfunction

    // Whether the flow's PCR correction applies to this packet.
    function bit pcr_applies(octets in, flow_t entry);
      bit [1:0] afc = in[3][5:4];
      return entry.pcr && afc[1] && in[4] >= 7 && in[5][4];
    endfunction

    // SECTION REASSEMBLY
    // One PSI packet of input k, PID pid, taken whole from its header on. Bit j of the packet is
    // taken at start_ns + j bit_ns, so the section ends with the edge that takes its last byte.
    function void psi_packet(int k, bit [12:0] pid, octets bytes, real start_ns, real bit_ns);
      bit pusi = bytes[1][6];
      int first;
      if (rx_held[k] && !rx_active[k]) begin
        if (start_ns >= rx_done_ns[k] + rebuild_max_ns)
          rx_held[k] = 0;
        else if (start_ns >= rx_done_ns[k] + 0.5 * rebuild_max_ns) begin
          rx_held[k] = 0;
          psi_unsure++;
        end else if (start_ns >= rx_done_ns[k]) begin
          psi_unsure++;
        end
      end
      if (pusi) begin
        // The pointer_field bytes end the section open on this PID. One that is still
        // incomplete after them fails and frees the buffer, and the start is then taken like a
        // start on a free buffer. One that they complete holds the buffer until its rebuild, so
        // the start is refused and kept as the next PID. A PID already kept goes first.
        first = 5 + bytes[4];
        if (first > PACKET_BYTES)
          first = PACKET_BYTES;
        if (rx_active[k] && rx_pid[k] == pid && section_bytes(k, pid, bytes, 5, first, start_ns, bit_ns)) begin
          rx_active[k] = 0;
          rx_held[k] = 0;
          sections_failed++;
        end
        if (rx_held[k]) begin
          if (!rx_next_valid[k]) begin
            rx_next_valid[k] = 1;
            rx_next_pid[k] = pid;
          end
          return;
        end
        if (rx_next_valid[k] && rx_next_pid[k] != pid)
          return;
        rx_next_valid[k] = 0;
        rx_active[k] = 1;
        rx_held[k] = 1;
        rx_pid[k] = pid;
        rx_data[k].delete();
      end else begin
        if (!(rx_active[k] && rx_pid[k] == pid))
          return;
        first = 4;
      end
      void'(section_bytes(k, pid, bytes, first, PACKET_BYTES, start_ns, bit_ns));
    endfunction

    // Appends packet bytes first to last - 1 to the open section of input k, and ends the section
    // once it is complete or too long. Returns 1 while it stays open.
    function bit section_bytes(int k, bit [12:0] pid, octets bytes, int first, int last, real start_ns, real bit_ns);
      int  earlier = rx_data[k].size();
      int  total;
      real end_ns;
      for (int i = first; i < last; i++)
        rx_data[k].push_back(bytes[i]);
      if (rx_data[k].size() < 3)
        return 1;
      total = 3 + {rx_data[k][1][3:0], rx_data[k][2]};
      if (total > SECTION_MAX) begin
        rx_active[k] = 0;
        rx_held[k] = 0;
        sections_failed++;
        return 0;
      end
      if (rx_data[k].size() < total)
        return 1;
      while (rx_data[k].size() > total)
        void'(rx_data[k].pop_back());
      end_ns = start_ns + (8.0 * (first + total - 1 - earlier) + 7.0) * bit_ns;
      rx_active[k] = 0;
      rx_done_ns[k] = end_ns;
      if (!section_good(pid, rx_data[k])) begin
        sections_failed++;
        rx_held[k] = 0;
        return 0;
      end
      sections_taken++;
      if (pid == 0)
        rebuild_pat(k, rx_data[k], end_ns);
      else
        rebuild_pmt(k, pid, rx_data[k], end_ns);
      return 0;
    endfunction

    function bit section_good(bit [12:0] pid, octets s);
      if (crc32(s) != 0)
        return 0;
      if (s[0] != (pid == 0 ? 8'h00 : 8'h02))
        return 0;
      return s[1][7] && s[5][0] && s[6] == 0 && s[7] == 0;
    endfunction

    // OUTPUT SECTIONS
    function bit [12:0] data_pid(int k, bit [12:0] pid, int o);
      flow_t f = flow_of(k[2:0], pid);
      if (f.valid && f.kind == KIND_DATA && f.out == o)
        return f.new_pid;
      return 13'h1FFF;
    endfunction

    function void rebuild_pmt(int k, bit [12:0] pid, octets s, real now);
      flow_t  f = flow_of(k[2:0], pid);
      octets  body;
      octets  mask;
      int     total = s.size();
      int     info;
      int     p;
      int     o;
      int     r;
      bit [12:0] pcr_pid;
      if (!(f.valid && f.kind == KIND_PMT))
        return;
      o = f.out;
      r = f.queue[2:0];
      pcr_pid = data_pid(k, {s[8][4:0], s[9]}, o);
      body.push_back(8'h02);
      body.push_back(s[1] & 8'hF0);
      body.push_back(8'h00);
      body.push_back(f.rate[15:8]);
      body.push_back(f.rate[7:0]);
      body.push_back(s[5] & 8'hC1);
      body.push_back(s[6]);
      body.push_back(s[7]);
      body.push_back({s[8][7:5], pcr_pid[12:8]});
      body.push_back(pcr_pid[7:0]);
      body.push_back(s[10]);
      body.push_back(s[11]);
      info = {s[10][3:0], s[11]};
      for (int i = 0; i < info; i++)
        body.push_back(s[12 + i]);
      p = 12 + info;
      while (p + 5 <= total - 4) begin
        bit [12:0] es_pid = {s[p + 1][4:0], s[p + 2]};
        int        es_info = {s[p + 3][3:0], s[p + 4]};
        bit [12:0] mapped = data_pid(k, es_pid, o);
        if (mapped != 13'h1FFF) begin
          body.push_back(s[p]);
          body.push_back({s[p + 1][7:5], mapped[12:8]});
          body.push_back(mapped[7:0]);
          body.push_back(s[p + 3]);
          body.push_back(s[p + 4]);
          for (int i = 0; i < es_info; i++)
            body.push_back(s[p + 5 + i]);
        end
        p += 5 + es_info;
      end
      foreach (body[i]) mask.push_back(8'hFF);
      store(o, r, body, mask, f.new_pid, now);
    endfunction

    function void rebuild_pat(int k, octets s, real now);
      bit touched[2][8];
      int total = s.size();
      foreach (touched[o, r]) touched[o][r] = 0;
      for (int p = 8; p + 4 <= total - 4; p += 4) begin
        bit [15:0] program_number = {s[p], s[p + 1]};
        bit [12:0] pid = {s[p + 2][4:0], s[p + 3]};
        flow_t     f = flow_of(k[2:0], pid);
        if (program_number != 0 && f.valid && f.kind == KIND_PMT) begin
          int o = f.out;
          int r = f.queue[2:0];
          pat_used[o][r] = 1;
          pat_input[o][r] = k;
          pat_program[o][r] = f.rate;
          pat_pid[o][r] = f.new_pid;
          touched[o][r] = 1;
        end
      end
      for (int o = 0; o < 2; o++)
        for (int r = 1; r < 8; r++)
          if (pat_used[o][r] && pat_input[o][r] == k && !touched[o][r])
            pat_used[o][r] = 0;
      for (int o = 0; o < 2; o++) begin
        int entries = 0;
        for (int r = 1; r < 8; r++)
          if (pat_used[o][r])
            entries++;
        // Whether an output with no entries gets a PAT at all is open.
        if (entries == 0 && !region_valid[o][0])
          psi_unsure++;
        else
          store_pat(o, now);
      end
    endfunction

    // Output o's PAT from its table and TSID.
    function void store_pat(int o, real now);
      octets body = '{8'h00, 8'h80, 8'h00, tsid[o][15:8], tsid[o][7:0], 8'h01, 8'h00, 8'h00};
      octets mask = '{8'hFF, 8'h8F, 8'hFF, 8'hFF, 8'hFF, 8'h3F, 8'hFF, 8'hFF};
      for (int r = 1; r < 8; r++)
        if (pat_used[o][r]) begin
          body.push_back(pat_program[o][r][15:8]);
          body.push_back(pat_program[o][r][7:0]);
          body.push_back({3'b111, pat_pid[o][r][12:8]});
          body.push_back(pat_pid[o][r][7:0]);
          mask.push_back(8'hFF);
          mask.push_back(8'hFF);
          mask.push_back(8'h1F);
          mask.push_back(8'hFF);
        end
      store(o, 0, body, mask, 13'h0000, now);
    endfunction

    // Stores a rebuilt section, body without CRC and with version 0, under the version rule.
    function void store(int o, int r, octets body, octets mask, bit [12:0] pid, real now);
      psi_version v;
      int length = body.size() + 4 - 3;
      body[1] = {body[1][7:4], length[11:8]};
      body[2] = length[7:0];
      if (body.size() + 4 > REGION_BYTES) begin
        sections_too_long++;
        section_flag = 1;
        if (now + rebuild_max_ns > alarm_unsure_until)
          alarm_unsure_until = now + rebuild_max_ns;
        expect_alarm = 1;
        return;
      end
      if (!region_valid[o][r])
        region_version[o][r] = 0;
      else if (body != region_content[o][r])
        region_version[o][r] = (region_version[o][r] + 1) % 32;
      region_valid[o][r] = 1;
      region_content[o][r] = body;
      region_pid[o][r] = pid;
      v = new();
      v.bytes = body;
      v.bytes[5] = body[5] | (region_version[o][r] << 1);
      append_crc(v.bytes);
      // Where bits are left out of the comparison the CRC_32 can differ too; the bench checks it over the sent bytes.
      v.mask = mask;
      repeat (4) v.mask.push_back(mask.and() == 8'hFF ? 8'hFF : 8'h00);
      v.version = region_version[o][r];
      v.pid = pid;
      v.built_ns = now;
      history[o][r].push_back(v);
    endfunction

    // SECTIONS FOR THE STIMULUS
    function octets pat_section(bit [15:0] stream_id, bit [4:0] version, bit [15:0] programs[$], bit [12:0] pids[$]);
      octets s = '{8'h00, 8'hB0, 8'h00, stream_id[15:8], stream_id[7:0], {2'b11, version, 1'b1}, 8'h00, 8'h00};
      int length;
      foreach (programs[i]) begin
        s.push_back(programs[i][15:8]);
        s.push_back(programs[i][7:0]);
        s.push_back({3'b111, pids[i][12:8]});
        s.push_back(pids[i][7:0]);
      end
      length = s.size() + 4 - 3;
      s[1] = {4'hB, length[11:8]};
      s[2] = length[7:0];
      append_crc(s);
      return s;
    endfunction

    // A PMT with one stream per PID; every stream and the programme get descriptors of the given sizes.
    function octets pmt_section(bit [15:0] program_number, bit [4:0] version, bit [12:0] pcr_pid, int info_bytes,
                                bit [7:0] types[$], bit [12:0] pids[$], int es_info_bytes[$]);
      octets s = '{8'h02, 8'hB0, 8'h00, program_number[15:8], program_number[7:0], {2'b11, version, 1'b1}, 8'h00, 8'h00};
      int length;
      s.push_back({3'b111, pcr_pid[12:8]});
      s.push_back(pcr_pid[7:0]);
      s.push_back({4'hF, 4'(info_bytes >> 8)});
      s.push_back(8'(info_bytes));
      for (int i = 0; i < info_bytes; i++)
        s.push_back(8'(8'h40 + i));
      foreach (pids[i]) begin
        s.push_back(types[i]);
        s.push_back({3'b111, pids[i][12:8]});
        s.push_back(pids[i][7:0]);
        s.push_back({4'hF, 4'(es_info_bytes[i] >> 8)});
        s.push_back(8'(es_info_bytes[i]));
        for (int j = 0; j < es_info_bytes[i]; j++)
          s.push_back(8'(8'h80 + 16 * i + j));
      end
      length = s.size() + 4 - 3;
      s[1] = {4'hB, length[11:8]};
      s[2] = length[7:0];
      append_crc(s);
      return s;
    endfunction

  endclass

  // STIMULUS ITEMS AND THEIR RECORDS
  localparam int TX_PACKET = 0;
  localparam int TX_IDLE   = 1;
  localparam int TX_JUNK   = 2;

  localparam int REC_QUEUED    = 0;
  localparam int REC_RECEIVING = 1;
  localparam int REC_IGNORED   = 2;
  localparam int REC_SYNC_LOST = 3;
  localparam int REC_CUT       = 4;
  localparam int REC_COMPLETE  = 5;
  localparam int REC_LOST      = 6;

  class packet_record;
    int        id = 0;
    int        kind = TX_PACKET;
    int        port = 0;
    octets     bytes;
    int        bits = PACKET_BITS;
    bit        sync = 1;
    int        gap_permille = 0;
    bit        noise = 0;
    bit        feed_item = 0;   // background traffic that other packets may pass in the queue

    // reception, times of the taking in_clk edges
    int        state = REC_QUEUED;
    int        taken = 0;
    real       start_ns = 0.0;
    real       header_ns = 0.0;
    real       byte10_ns = 0.0;
    real       end_ns = 0.0;
    real       cut_ns = 0.0;
    int        ready = NOT_READY;
    int        verdict = -1;
    flow_t     entry = '0;
    bit        unsure = 0;
    bit        looked_up = 0;
    bit        list_ended = 0;   // by a NOP, or by a SOFT_RESET of its own input
    int        generation = 0;
    bit        payload = 0;
    bit        hit_by_soft_reset = 0;
    real       soft_reset_end_ns = 0.0;

    // forwarding
    bit        forward = 0;
    int        out = 0;
    int        queue = 0;
    bit [QUOTA_BITS-1:0] quota[2] = '{default: 0};
    bit        aborted = 0;
    bit        observed = 0;
    bit        dropped = 0;
    bit        judged = 0;
    bit        lost = 0;
    real       lost_ns = 0.0;
    real       out_start_ns = 0.0;
    real       out_end_ns = 0.0;
    bit [3:0]  cc_seen = 0;
  endclass

endpackage
