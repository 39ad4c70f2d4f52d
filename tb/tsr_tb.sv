`timescale 1ns/1ps
module tsr_tb;
  import tsr_ref_model::*;

  // PINS
  logic [7:0] in_clk = '0;
  logic [7:0] in_data = '0;
  logic [7:0] in_valid = '0;
  logic [7:0] in_sync = '0;
  logic       core_clk = 0;
  logic       ref_clk = 0;
  logic       rst_n = 1;
  logic       scan_en = 0;
  logic       test_mode = 0;
  wire        outa_clk;
  wire  [7:0] outa_data;
  wire        outa_valid;
  wire        outa_sync;
  wire        status_lock;
  wire        status_alarm;
  wire        status_cfg;
  wire        outb_clk;
  wire  [7:0] outb_data;
  wire        outb_valid;
  wire        outb_sync;

`ifdef TSR_2K
  speke_tsr_2k dut (
`else
  speke_tsr dut (
`endif
    .in0_clk (in_clk[0]), .in0_data (in_data[0]), .in0_valid (in_valid[0]), .in0_sync (in_sync[0]),
    .in1_clk (in_clk[1]), .in1_data (in_data[1]), .in1_valid (in_valid[1]), .in1_sync (in_sync[1]),
    .in2_clk (in_clk[2]), .in2_data (in_data[2]), .in2_valid (in_valid[2]), .in2_sync (in_sync[2]),
    .in3_clk (in_clk[3]), .in3_data (in_data[3]), .in3_valid (in_valid[3]), .in3_sync (in_sync[3]),
    .in4_clk (in_clk[4]), .in4_data (in_data[4]), .in4_valid (in_valid[4]), .in4_sync (in_sync[4]),
    .in5_clk (in_clk[5]), .in5_data (in_data[5]), .in5_valid (in_valid[5]), .in5_sync (in_sync[5]),
    .in6_clk (in_clk[6]), .in6_data (in_data[6]), .in6_valid (in_valid[6]), .in6_sync (in_sync[6]),
    .in7_clk (in_clk[7]), .in7_data (in_data[7]), .in7_valid (in_valid[7]), .in7_sync (in_sync[7]),
    .outa_clk (outa_clk), .outa_data (outa_data), .outa_valid (outa_valid), .outa_sync (outa_sync),
    .status_lock (status_lock), .status_alarm (status_alarm), .status_cfg (status_cfg),
    .outb_clk (outb_clk), .outb_data (outb_data), .outb_valid (outb_valid), .outb_sync (outb_sync),
    .core_clk (core_clk), .ref_clk (ref_clk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode)
  );

  // RUN SETTINGS
  string   test_name;
  real     core_period = 8.51;
  real     ref_period = 37.037;
  real     in_period[8] = '{default: 0.0};
  bit [7:0] in_running = '0;
  real     in_phase[8] = '{default: 0.0};
  int      phase_groups = 1;      // inputs of one group share their clock phase, which saves simulation steps
  bit      setup_done = 0;
  int      errors = 0;
  int      notes = 0;
  tsr_model model;

  function automatic void fail(string message);
    errors++;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (errors == 1)
      $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    notes++;
    $display("%0.1f ns note: %s", $realtime, message);
  endfunction

  // CLOCKS
  initial begin : core_clock
    wait (setup_done);
    #($urandom_range(999) * 0.01);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Edges are placed from the start time, since a half period of 18.5185 ns rounded to the
  // 1 ps step would make the reference 27 ppm slow and show as PCR error on long residences.
  initial begin : reference_clock
    real start;
    longint edges = 0;
    wait (setup_done);
    #($urandom_range(3700) * 0.01);
    start = $realtime;
    forever begin
      edges++;
      #(start + edges * ref_period / 2.0 - $realtime);
      ref_clk = ~ref_clk;
    end
  end

  // INPUT DRIVERS
  packet_record tx_queue[8][$];
  packet_record tx_item[8];
  packet_record rx_current[8];
  packet_record rx_last[8];
  int           tx_bit[8] = '{default: 0};
  int           next_id = 0;
  bit [7:0]     float_valid = 0;
  bit           float_reset = 0;    // leaves rst_n undriven after the first reset

  // Inputs of one phase group that share a bit period are clocked by one process, the lowest
  // numbered of them, because the simulator pays for every process that waits on a delay.
  int in_driver[8] = '{default: 0};
  event bits_driven;

  for (genvar k = 0; k < 8; k++) begin : g_input
    initial begin
      bit [7:0] members;
      bit [7:0] running;
      wait (setup_done);
      for (int j = 0; j < 8; j++)
        members[j] = in_driver[j] == k;
      if (members != 0) begin
        #(in_phase[k]);
        forever begin
          running = members & in_running;
          if (running != 0) begin
            #(in_period[k] / 2.0);
            in_clk = in_clk | running;
            #(in_period[k] / 2.0);
            in_clk = in_clk & ~running;
            for (int j = 0; j < 8; j++)
              if (running[j])
                drive_bit(j);
            -> bits_driven;
          end else
            wait ((members & in_running) != 0);
        end
      end
    end
  end

  function automatic void drive_quiet(int k, bit noise);
    in_valid[k] = float_valid[k] ? 1'bz : 1'b0;
    in_data[k] = noise ? 1'($urandom) : 1'b0;
    in_sync[k] = noise ? 1'($urandom) : 1'b0;
  endfunction

  function automatic void drive_bit(int k);
    packet_record item;
    int           b;
    real          taken = $realtime + in_period[k] / 2.0;
    if (tx_item[k] == null && tx_queue[k].size() > 0) begin
      tx_item[k] = tx_queue[k].pop_front();
      tx_bit[k] = 0;
    end
    item = tx_item[k];
    if (item == null) begin
      drive_quiet(k, 0);
      return;
    end
    if (item.kind == TX_IDLE) begin
      drive_quiet(k, item.noise);
      tx_bit[k]++;
      if (tx_bit[k] >= item.bits)
        tx_item[k] = null;
      return;
    end
    if (item.gap_permille > 0 && $urandom_range(999) < item.gap_permille) begin
      drive_quiet(k, item.noise);
      return;
    end
    b = tx_bit[k];
    in_valid[k] = float_valid[k] ? 1'bz : 1'b1;
    in_data[k] = item.bytes[b / 8][7 - b % 8];
    in_sync[k] = b == 0 && item.sync;
    bit_taken(k, item, b == 0 && item.sync, taken);
    tx_bit[k]++;
    if (tx_bit[k] >= item.bits)
      tx_item[k] = null;
  endfunction

  function automatic bit input_idle(int k);
    return tx_queue[k].size() == 0 && tx_item[k] == null;
  endfunction

  task automatic wait_sent(int k);
    while (!input_idle(k))
      #(4.0 * in_period[k]);
  endtask

  task automatic wait_all_sent();
    for (int k = 0; k < 8; k++)
      if (in_running[k])
        wait_sent(k);
  endtask

  // RECEIVER AS SEEN AT THE PINS
  packet_record key_records[int][$];
  packet_record by_tag[bit [31:0]];
  packet_record forwarded[2][$];
  packet_record all_records[$];
  int           aborts = 0;
  int           soft_reset_aborts = 0;
  int           cuts = 0;
  int           sync_losses = 0;
  packet_record not_forwarded[bit [31:0]];  // tagged data packets that the model drops
  packet_record flagged_records[int][$];    // flagged packets by input and PID
  packet_record flagged_list[$];
  int           flagged_writes[int];        // flows written only by a flagged configuration packet
  int           flagged_kinds[4] = '{default: 0};

  function automatic void bit_taken(int k, packet_record item, bit sync, real t);
    packet_record p;
    if (sync) begin
      if (rx_current[k] != null)
        packet_cut(k, rx_current[k], t);
      packet_start(k, item, t);
    end
    p = rx_current[k];
    if (p == null)
      return;
    if (p != item)
      $fatal(1, "bench: bits of one item continue the packet of another");
    p.taken++;
    if (p.verdict == H_CONFIG && p.ready == READY && p.taken >= 96 && (p.taken - 96) % 64 == 0)
      packet_command(k, p, (p.taken - 96) / 64, t);
    if (p.taken == 8 && p.bytes[0] != 8'h47) begin
      p.state = REC_SYNC_LOST;
      sync_losses++;
      rx_current[k] = null;
      model.set_aligned(k, 0, t);
    end else if (p.taken == 32)
      packet_header(k, p, t);
    else if (p.taken == 88)
      p.byte10_ns = t;
    else if (p.taken == PACKET_BITS)
      packet_complete(k, p, t);
  endfunction

  function automatic void packet_start(int k, packet_record p, real t);
    p.port = k;
    p.start_ns = t;
    p.taken = 0;
    if (model.chip_in_reset) begin
      p.state = REC_IGNORED;
      return;
    end
    p.ready = model.readiness(k, t);
    p.state = REC_RECEIVING;
    rx_current[k] = p;
    all_records.push_back(p);
  endfunction

  function automatic void packet_header(int k, packet_record p, real t);
    octets     header = p.bytes[0:3];
    bit        unsure;
    bit [12:0] pid = {p.bytes[1][4:0], p.bytes[2]};
    int        key = {k[2:0], pid};
    p.header_ns = t;
    if (p.ready == NOT_READY) begin
      p.state = REC_IGNORED;
      return;
    end
    p.verdict = model.handle(k, header, p.entry, unsure, t);
    if (p.verdict == H_ERROR)
      flagged_seen(k, p);
    if (p.verdict != H_FORWARD && tag_of(p.bytes) == {8'hA0 | 8'(k), 24'(p.id)})
      not_forwarded[tag_of(p.bytes)] = p;
    if (p.ready == UNSURE || unsure) begin
      p.unsure = 1;
      if (p.verdict == H_CONFIG || p.verdict == H_PAT || p.verdict == H_PMT)
        $fatal(1, "bench: input %0d packet %0d at %0t may or may not be taken", k, p.id, $time);
    end
    if (p.ready == READY && !p.unsure && (p.verdict == H_PAT || p.verdict == H_PMT)) begin
      if (p.gap_permille != 0)
        $fatal(1, "bench: PSI packets are sent without gaps");
      model.psi_packet(k, pid, p.bytes, p.start_ns, in_period[k]);
    end
    if (p.verdict == H_FORWARD) begin
      p.forward = 1;
      p.looked_up = 1;
      p.out = p.entry.out;
      p.queue = p.entry.queue;
      p.quota = model.quota;
      p.generation = model.generation(k[2:0], pid);
      p.payload = p.bytes[3][4];
      key_records[key].push_back(p);
      by_tag[tag_of(p.bytes)] = p;
    end
  endfunction

  function automatic void packet_command(int k, packet_record p, int index, real t);
    bit [63:0] c;
    if (p.list_ended)
      return;
    for (int i = 0; i < 8; i++)
      c = {c[55:0], p.bytes[4 + 8 * index + i]};
    if (c[63:56] == 8'h00) begin
      p.list_ended = 1;
      return;
    end
    void'(model.command(k, c, t));
    if (c[63:56] == 8'h04) begin
      for (int j = 0; j < 8; j++)
        if (c[j])
          soft_reset_hits(j, k, t);
      if (c[k])
        p.list_ended = 1;
    end
  endfunction

  // Kinds: 0 data flow, 1 PAT or PMT, 2 configuration, 3 null or unknown PID.
  function automatic void flagged_seen(int k, packet_record p);
    bit [12:0] pid = {p.bytes[1][4:0], p.bytes[2]};
    flow_t     flow = model.flow_of(k[2:0], pid);
    int        kind = 3;
    flagged_records[{k[2:0], pid}].push_back(p);
    flagged_list.push_back(p);
    if (pid == 13'h1FFE) begin
      kind = 2;
      for (int i = 0; i < 23; i++) begin
        bit [63:0] c;
        for (int j = 0; j < 8; j++)
          c = {c[55:0], p.bytes[4 + 8 * i + j]};
        if (c[63:56] == 8'h01 && !model.flow_of(c[55:53], c[52:40]).valid)
          flagged_writes[{c[55:53], c[52:40]}] = p.id;
      end
    end else if (pid == 13'h0000 || flow.valid && flow.kind == KIND_PMT)
      kind = 1;
    else if (flow.valid && flow.kind == KIND_DATA)
      kind = 0;
    if (p.ready == READY)
      flagged_kinds[kind]++;
  endfunction

  function automatic string flagged_between(int key, real from_ns, real to_ns);
    string text = "";
    if (flagged_records.exists(key))
      foreach (flagged_records[key][i])
        if (flagged_records[key][i].header_ns > from_ns && flagged_records[key][i].header_ns < to_ns)
          text = {text, $sformatf(" %0d", flagged_records[key][i].id)};
    return text == "" ? "" : {"; flagged packets of the flow before it:", text};
  endfunction

  function automatic void soft_reset_hits(int j, int from, real t);
    packet_record p = rx_current[j];
    real          limit = model.soft_reset_end(j);
    // The null test stands alone because Verilator may evaluate both sides of a && of two bits.
    if (p != null) begin
      if (!p.hit_by_soft_reset) begin
        p.hit_by_soft_reset = 1;
        p.soft_reset_end_ns = limit;
        if (p.looked_up)
          soft_reset_aborts++;
        if (p.verdict == H_PAT || p.verdict == H_PMT)
          model.psi_unsure++;
      end
      // The commands of a configuration packet that complete after a reset from another input are
      // dropped. One that completes within 8 bits of it may or may not run.
      if (j != from && p.verdict == H_CONFIG && p.taken >= 32 && !p.list_ended) begin
        int since = (p.taken - 32) % 64;
        if (since < 8 || since > 56)
          $fatal(1, "bench: a command of input %0d completes %0d bits from a soft reset of its input", j, since < 8 ? since : 64 - since);
        p.list_ended = 1;
      end
    end
    p = rx_last[j];
    if (p != null && p.state == REC_COMPLETE && p.forward && !p.observed && p.end_ns > t - model.join_max_ns - 8.0 * in_period[j])
      p.unsure = 1;
  endfunction

  function automatic void packet_complete(int k, packet_record p, real t);
    bit [12:0] pid = {p.bytes[1][4:0], p.bytes[2]};
    p.end_ns = t;
    rx_current[k] = null;
    if (p.state == REC_IGNORED) begin
      model.set_aligned(k, 1, t, !model.alignment_sure(k, p.start_ns, p.ready));
      return;
    end
    p.state = REC_COMPLETE;
    rx_last[k] = p;
    if (p.hit_by_soft_reset) begin
      if (t < p.soft_reset_end_ns)
        p.unsure = 1;
      else begin
        p.state = REC_CUT;
        if (p.looked_up) begin
          p.aborted = 1;
          aborts++;
        end
        return;
      end
    end
    // A packet that ends while its input's soft reset is on its way leaves the input unaligned.
    if (model.soft_reset_seen[k] && t >= model.soft_reset_ns[k] && t < model.soft_reset_end(k)) begin
      if (model.soft_reset_end(k) > model.lock_unsure_until)
        model.lock_unsure_until = model.soft_reset_end(k);
    end else
      model.set_aligned(k, 1, t, !model.alignment_sure(k, p.start_ns, p.ready));
    if (p.forward)
      forwarded[p.out].push_back(p);
  endfunction

  function automatic void packet_cut(int k, packet_record p, real t);
    p.cut_ns = t;
    p.state = REC_CUT;
    rx_current[k] = null;
    cuts++;
    if (p.taken >= 8)
      model.set_aligned(k, 0, t);
    if (p.looked_up) begin
      p.aborted = 1;
      aborts++;
    end
    if (p.taken >= 32 && (p.verdict == H_PAT || p.verdict == H_PMT))
      model.psi_unsure++;
  endfunction

  // STIMULUS
  function automatic bit [31:0] tag_of(octets b);
    return {b[12], b[13], b[14], b[15]};
  endfunction

  function automatic packet_record new_record(octets bytes);
    packet_record p = new();
    p.id = next_id++;
    p.bytes = bytes;
    return p;
  endfunction

  // Data packet with a unique tag in bytes 12 to 15. pcr_mode: 0 none, 1 adaptation field of 7 with PCR,
  // 2 adaptation field of 7 without PCR_flag, 3 adaptation field of 1 with PCR_flag, 4 adaptation only with PCR.
  function automatic packet_record data_packet(int k, bit [12:0] pid, int pcr_mode = 0, bit [1:0] afc = 2'b01);
    octets     b;
    bit [32:0] base = {$urandom, 1'($urandom)};
    bit [8:0]  ext = 9'($urandom_range(299));
    int        id = next_id;
    if (pcr_mode == 4)
      afc = 2'b10;
    else if (pcr_mode != 0)
      afc = 2'b11;
    b.push_back(8'h47);
    // The transport_error_indicator stays clear here, since a set one drops the packet.
    b.push_back({1'b0, 2'($urandom), pid[12:8]});
    b.push_back(pid[7:0]);
    b.push_back({2'($urandom), afc, 4'($urandom)});
    for (int i = 4; i < PACKET_BYTES; i++)
      b.push_back(8'($urandom));
    if (afc[1]) begin
      b[4] = pcr_mode == 4 ? 8'd183 : pcr_mode == 3 ? 8'd1 : 8'd7;
      b[5] = pcr_mode == 2 ? 8'h00 : 8'h10;
      b[6] = base[32:25];
      b[7] = base[24:17];
      b[8] = base[16:9];
      b[9] = base[8:1];
      b[10] = {base[0], 6'h3F, ext[8]};
      b[11] = ext[7:0];
    end
    b[12] = 8'hA0 | 8'(k);
    b[13] = 8'(id >> 16);
    b[14] = 8'(id >> 8);
    b[15] = 8'(id);
    return new_record(b);
  endfunction

  function automatic packet_record config_packet(bit [63:0] commands[$], bit [1:0] afc = 2'b01);
    octets b = '{8'h47, 8'h1F, 8'hFE, {2'b00, afc, 4'h0}};
    if (commands.size() > 23)
      $fatal(1, "bench: more than 23 commands in one packet");
    foreach (commands[i])
      for (int j = 7; j >= 0; j--)
        b.push_back(commands[i][8 * j +: 8]);
    while (b.size() < PACKET_BYTES)
      b.push_back(8'h00);
    return new_record(b);
  endfunction

  function automatic packet_record idle_item(int cycles, bit noise = 0);
    packet_record p = new();
    p.kind = TX_IDLE;
    p.bits = cycles;
    p.noise = noise;
    return p;
  endfunction

  function automatic packet_record junk_item(int bits);
    octets b;
    packet_record p;
    for (int i = 0; i < (bits + 7) / 8; i++)
      b.push_back(8'($urandom));
    p = new_record(b);
    p.kind = TX_JUNK;
    p.bits = bits;
    p.sync = 0;
    return p;
  endfunction

  // The packets that carry one section, with the continuity counter of the PID.
  bit [3:0] psi_cc[int];

  // The section starts after pointer bytes of filler in its first packet.
  function automatic void psi_packets(int k, bit [12:0] pid, octets section, output packet_record packets[$], input int pointer = 0);
    int position = 0;
    int key = {k[2:0], pid};
    packets.delete();
    if (!psi_cc.exists(key))
      psi_cc[key] = 0;
    while (position < section.size()) begin
      octets b = '{8'h47, {1'b0, position == 0, 1'b0, pid[12:8]}, pid[7:0], {4'h1, psi_cc[key]}};
      psi_cc[key]++;
      if (position == 0) begin
        b.push_back(8'(pointer));
        repeat (pointer) b.push_back(8'h5A);
      end
      while (b.size() < PACKET_BYTES && position < section.size())
        b.push_back(section[position++]);
      while (b.size() < PACKET_BYTES)
        b.push_back(8'hFF);
      packets.push_back(new_record(b));
    end
  endfunction

  task automatic send(int k, packet_record p);
    tx_queue[k].push_back(p);
  endtask

  task automatic send_section(int k, bit [12:0] pid, octets section);
    packet_record packets[$];
    psi_packets(k, pid, section, packets);
    foreach (packets[i])
      send(k, packets[i]);
  endtask

  // Sends the commands from input k and waits until they have taken effect, and until a packet that
  // starts then is looked up after the flows that they wrote. The rest of the last packet is still
  // being sent on return, unless whole is set.
  task automatic configure(int k, bit [63:0] commands[$], bit whole = 0);
    bit [63:0]    part[$];
    packet_record last;
    while (commands.size() > 0) begin
      part.delete();
      while (commands.size() > 0 && part.size() < 23)
        part.push_back(commands.pop_front());
      last = config_packet(part);
      send(k, last);
    end
    if (whole) begin
      wait_sent(k);
      #(model.command_max_ns + 8.0 * in_period[k]);
    end else begin
      wait_bits(k, last, 32 + 64 * part.size());
      #(model.command_max_ns + model.lookup_max_ns + 16.0 * model.max_bit_period());
    end
  endtask

  task automatic traffic(int k, bit [12:0] pids[$], int count, int pcr_every = 0);
    for (int i = 0; i < count; i++)
      send(k, data_packet(k, pids[i % pids.size()], (pcr_every != 0 && i % pcr_every == 0) ? 1 : 0));
  endtask

  task automatic wait_ns(real t);
    #(t);
  endtask

  // Waits until the status pins are due at the model's levels again, and then for as long as they
  // are checked there.
  task automatic settle(real checked_ns = 2000.0);
    real due = model.alarm_unsure_until;
    if (model.cfg_unsure_until > due)
      due = model.cfg_unsure_until;
    if (model.lock_unsure_until > due)
      due = model.lock_unsure_until;
    if (due > $realtime)
      #(due - $realtime);
    #(checked_ns);
  endtask

  // Waits until both outputs start null packets again once every packet could have joined its
  // queue, so that what has not come out by then was dropped. The workload keeps the drain that
  // its length was set with for the power run: three boundaries of margin, null packets taken
  // at their last byte, and a look once a boundary.
  real last_null_ns[2] = '{default: 0.0};   // grant of the last null packet received whole
  real null_start_ns[2] = '{default: 0.0};  // grant of the last null packet, from its PID

  task automatic drain(real limit_ns, bit workload = 0);
    real start = $realtime;
    real quiet = $realtime + model.join_max_ns + 8.0 * model.max_bit_period() + (64.0 + (workload ? 3.0 : 1.0) * 376.0) * core_period;
    real seen_a;
    real seen_b;
    while (1) begin
      seen_a = workload ? last_null_ns[0] : null_start_ns[0];
      seen_b = workload ? last_null_ns[1] : null_start_ns[1];
      if (seen_a >= quiet && seen_b >= quiet)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("drain: output %s sent no null packet within %0.0f ns after the inputs went quiet",
                       seen_a < quiet ? "A" : "B", limit_ns));
        break;
      end
      #((workload ? 376.0 : 47.0) * core_period);
    end
  endtask

  task automatic wait_bits(int k, packet_record p, int bits);
    while (p.state <= REC_RECEIVING && p.taken < bits)
      @(bits_driven);
  endtask

  function automatic packet_record last_queued(int k);
    return tx_queue[k][$];
  endfunction

  // RESET
  real test_mode_ns = 0.0;
  real reset_fall_ns = 0.0;
  real reset_rise_ns = 0.0;
  bit  armed = 0;
  int  resets = 0;

  task automatic chip_reset(real cycles);
    rst_n = 0;
    reset_fall_ns = $realtime;
    reset_event();
    #(cycles * core_period);
    clear_core_edge();
    rst_n = float_reset ? 1'bz : 1'b1;
    reset_released();
  endtask

  // A release in the same step as a core_clk edge would leave the count of edges after it open.
  task automatic clear_core_edge();
    if ($realtime - last_core_rise < 0.05 || last_core_rise + core_period - $realtime < 0.05)
      #(0.1);
  endtask

  function automatic void reset_released();
    reset_rise_ns = $realtime;
    release_rises = core_rises;
    awaiting_first = '{default: 1};
    model.chip_reset_rise(reset_rise_ns, test_mode === 1'b1);
    armed = 1;
    resets++;
  endfunction

  function automatic void reset_event();
    real t = $realtime;
    for (int k = 0; k < 8; k++) begin
      if (rx_current[k] != null)
        rx_current[k].state = REC_LOST;
      rx_current[k] = null;
    end
    for (int o = 0; o < 2; o++) begin
      foreach (forwarded[o][i])
        if (!forwarded[o][i].observed && !forwarded[o][i].dropped) begin
          forwarded[o][i].lost = 1;
          forwarded[o][i].lost_ns = t;
        end
      out_collecting[o] = 0;
      cfg_pin_last = 0;
      seen_first[o] = 0;
      byte_parity[o] = -1;
      packets_since_reset[o] = 0;
      psi_last_ns[o] = 0.0;
      psi_last_region[o] = -1;
      for (int r = 0; r < 8; r++) begin
        psi_count[o][r] = 0;
        psi_index[o][r] = 0;
        psi_sent_ns[o][r] = 0.0;
      end
    end
    foreach (all_records[i])
      if (all_records[i].forward && !all_records[i].observed && all_records[i].state != REC_COMPLETE &&
          !all_records[i].lost) begin
        all_records[i].lost = 1;
        all_records[i].lost_ns = t;
      end
    model.chip_reset_fall(t);
    psi_cc.delete();
  endfunction

  task automatic wait_ready();
    #((model.ready_max_cycles + 20.0) * core_period + 8.0 * model.max_bit_period());
  endtask

  // OUTPUT CAPTURE
  octets out_bytes[2];
  bit    out_collecting[2] = '{default: 0};
  real   out_sync_ns[2] = '{default: 0.0};
  real   out_byte10_ns[2] = '{default: 0.0};
  real   last_byte_clock[2] = '{default: 0.0};
  bit    seen_first[2] = '{default: 0};
  real   last_sync_ns[2] = '{default: 0.0};
  int    out_packets[2] = '{default: 0};
  int    null_packets[2] = '{default: 0};
  int    data_packets[2] = '{default: 0};
  int    psi_packets_seen[2] = '{default: 0};
  real   window_first_ns[2] = '{default: 0.0};
  real   window_last_ns[2] = '{default: 0.0};
  int    window_packets[2] = '{default: 0};
  bit    window_open = 0;
  real   last_core_rise = 0.0;
  int    byte_clock_edges = 0;
  int    phase_changes = 0;

  int    core_rises = 0;
  int    byte_parity[2] = '{default: -1};  // core_rises modulo 2 at byte clock rising edges
  int    virtual_edges = 0;

  always @(posedge core_clk) begin
    last_core_rise = $realtime;
    core_rises++;
  end

  // The receiver runs in processes of its own and not in always blocks, since the simulator would
  // build the queues of the packet checks anew at every edge.
  initial forever begin
    @(posedge outa_clk);
    byte_clock_edge(0);
  end

  initial forever begin
    @(posedge outb_clk);
    byte_clock_edge(1);
  end

  // BYTE CLOCK IN TEST MODE
  // test_mode holds the byte clock pins low while the pad registers go on loading in the byte
  // phase. The receiver then takes the pins on the falling core_clk edges where the byte clock
  // would rise, which the last byte clock edge or, after a reset, the first pin change gives.
  initial forever begin
    @(negedge core_clk);
    if (test_mode === 1'b1)
      for (int o = 0; o < 2; o++)
        if (byte_parity[o] >= 0 && core_rises % 2 == byte_parity[o]) begin
          virtual_edges++;
          byte_clock_edge(o);
        end
  end

  function automatic void byte_clock_edge(int o);
    byte_parity[o] = core_rises % 2;
    if (o == 0 && armed && rst_n === 1'b1) begin
      if (status_cfg === 1'b1 && !cfg_pin_last)
        cfg_pin_rise_ns.push_back($realtime);
      cfg_pin_last = status_cfg === 1'b1;
    end
    if (o == 0)
      sample_output(0, outa_data, outa_valid, outa_sync);
    else
      sample_output(1, outb_data, outb_valid, outb_sync);
    if (o == 0 && armed && rst_n === 1'b1 && $realtime > reset_rise_ns + 1100.0 * core_period)
      check_status();
  endfunction

  function automatic void sample_output(int o, logic [7:0] d, logic v, logic s);
    real now = $realtime;
    string name = o ? "outb" : "outa";
    if (!armed || rst_n !== 1'b1) begin
      last_byte_clock[o] = now;
      return;
    end
    byte_clock_edges++;
    if (core_clk !== 1'b0 || now - last_core_rise < core_period / 2.0 - 0.01 || now - last_core_rise > core_period / 2.0 + 0.01)
      fail($sformatf("%s_clk rises %0.3f ns after a core_clk rising edge, not on the falling edge", name, now - last_core_rise));
    if (now - last_byte_clock[o] < 2.0 * core_period - 0.01 && now > reset_rise_ns + 4.0 * core_period)
      fail($sformatf("%s_clk period %0.3f ns", name, now - last_byte_clock[o]));
    last_byte_clock[o] = now;
    if ($isunknown({d, v, s})) begin
      fail($sformatf("%s data, valid or sync unknown after reset", name));
      return;
    end
    if (s) begin
      if (v !== 1'b1)
        fail($sformatf("%s_sync without valid", name));
      if (out_collecting[o])
        fail($sformatf("%s_sync at byte %0d of a packet", name, out_bytes[o].size()));
      if (!seen_first[o]) begin
        if (now - reset_rise_ns > 1000.0 * core_period + 2.0 * core_period)
          fail($sformatf("%s first packet %0.0f core cycles after rst_n rose", name, (now - reset_rise_ns) / core_period));
      end else if (now - last_sync_ns[o] > 376.0 * core_period + 0.01 || now - last_sync_ns[o] < 376.0 * core_period - 0.01)
        fail($sformatf("%s packets %0.1f core cycles apart, not 376", name, (now - last_sync_ns[o]) / core_period));
      seen_first[o] = 1;
      last_sync_ns[o] = now;
      out_packets[o]++;
      if (window_open) begin
        if (window_packets[o] == 0)
          window_first_ns[o] = now;
        window_last_ns[o] = now;
        window_packets[o]++;
      end
      out_collecting[o] = 1;
      out_bytes[o].delete();
      out_bytes[o].push_back(d);
      out_sync_ns[o] = now;
      return;
    end
    if (!out_collecting[o]) begin
      if (seen_first[o])
        fail($sformatf("%s: no packet start right after a packet", name));
      else if (v)
        fail($sformatf("%s_valid before the first packet", name));
      else if (d !== 8'h00)
        fail($sformatf("%s_data is %h while valid is low, not 0", name, d));
      return;
    end
    if (v !== 1'b1)
      fail($sformatf("%s_valid low at byte %0d", name, out_bytes[o].size()));
    out_bytes[o].push_back(d);
    if (out_bytes[o].size() == 3 && {out_bytes[o][1][4:0], out_bytes[o][2]} == 13'h1FFF)
      null_start_ns[o] = out_sync_ns[o] - 10.0 * core_period;
    if (out_bytes[o].size() == 11)
      out_byte10_ns[o] = now;
    if (out_bytes[o].size() == PACKET_BYTES) begin
      out_collecting[o] = 0;
      check_output(o, out_bytes[o], out_sync_ns[o], out_byte10_ns[o]);
    end
  endfunction

  // BYTE PHASE AT THE PINS
  // Data, valid, sync and status may change only 1.05 to 5.41 ns after a byte clock rising edge.
  always @(outa_data or outa_valid or outa_sync or status_lock or status_alarm or status_cfg)
    phase_check(0);
  always @(outb_data or outb_valid or outb_sync)
    phase_check(1);

  function automatic void phase_check(int o);
    real delay;
    if (!armed || rst_n !== 1'b1 || $realtime == reset_rise_ns || $isunknown(test_mode))
      return;
    if (test_mode === 1'b1 && byte_parity[o] < 0) begin
      if ($realtime != last_core_rise)
        fail($sformatf("%s pins changed %0.3f ns after a core_clk rising edge in test mode", o ? "outb" : "outa",
                       $realtime - last_core_rise));
      byte_parity[o] = (core_rises + 1) % 2;
      last_byte_clock[o] = $realtime - core_period / 2.0;
    end
    delay = $realtime - last_byte_clock[o];
    phase_changes++;
    if (delay < 1.05 || delay > 5.41)
      fail($sformatf("%s pins changed %0.3f ns after the byte clock rising edge", o ? "outb" : "outa", delay));
  endfunction

  // In reset the byte clocks are low and every output is 0.
  always @(posedge core_clk)
    if (armed && rst_n === 1'b0 && $realtime > reset_fall_ns + 0.5)
      if ({outa_clk, outb_clk, outa_data, outb_data, outa_valid, outb_valid, outa_sync, outb_sync,
           status_lock, status_alarm, status_cfg} !== '0)
        fail("outputs not 0 in reset");

  // FIRST PACKET AFTER A RESET
  // The core_clk edges from the rst_n release to the first sync at the pin, less those that the
  // reset synchronizer takes, are the same after every reset.
  int release_rises = 0;
  bit awaiting_first[2] = '{default: 0};
  int first_latency[2] = '{default: -1};
  int latency_checks = 0;

  always @(posedge outa_sync) first_sync(0);
  always @(posedge outb_sync) first_sync(1);

  function automatic void first_sync(int o);
    int latency = core_rises - release_rises - model.release_edges();
    if (!awaiting_first[o] || rst_n !== 1'b1)
      return;
    awaiting_first[o] = 0;
    latency_checks++;
    if (first_latency[o] >= 0 && latency != first_latency[o])
      fail($sformatf("%s first sync %0d core cycles after its domain left reset%s, not %0d as before",
                     o ? "outb" : "outa", latency, model.bypass ? " in test mode" : "", first_latency[o]));
    first_latency[o] = latency;
  endfunction

  // In scan the byte clocks are held low.
  int test_mode_checks = 0;

  always @(core_clk)
    if (test_mode === 1'b1 && $realtime > test_mode_ns + 1.0) begin
      test_mode_checks++;
      if (outa_clk !== 1'b0 || outb_clk !== 1'b0)
        fail($sformatf("byte clocks %b%b in test mode, not held low", outa_clk, outb_clk));
    end

  // STATUS PINS
  int status_checks = 0;

  // Rises of status_cfg as the receiver takes them
  bit  cfg_pin_last = 0;
  real cfg_pin_rise_ns[$];

  // The rises that the model expects from model_from on must be seen in order from pin_from on,
  // each after its command and within the status delay. Rises still due at the end are left out.
  // Returns the number matched, or -1 where flag changes came too close together to count.
  function automatic int cfg_rises_seen(int model_from, int pin_from);
    real delay = model.command_max_ns + 1000.0;
    int  due = 0;
    int  seen = cfg_pin_rise_ns.size() - pin_from;
    if (model.cfg_rises_open)
      return -1;
    for (int j = model_from; j < model.cfg_rise_ns.size(); j++)
      if (model.cfg_rise_ns[j] < $realtime - delay)
        due++;
    if (seen < due || seen > model.cfg_rise_ns.size() - model_from) begin
      fail($sformatf("status_cfg rose %0d times, the model expects %0d rises", seen, due));
      return 0;
    end
    for (int j = 0; j < due; j++) begin
      real expected = model.cfg_rise_ns[model_from + j];
      real taken = cfg_pin_rise_ns[pin_from + j];
      if (taken < expected || taken > expected + delay) begin
        fail($sformatf("status_cfg rise %0d at %0.1f ns, expected for the command that failed at %0.1f ns", j, taken, expected));
        return j;
      end
    end
    return due;
  endfunction

  function automatic void check_status();
      real now = $realtime;
      status_checks++;
      if (now > model.cfg_unsure_until && status_cfg !== model.cfg_flag)
        fail($sformatf("status_cfg is %b, expected %b", status_cfg, model.cfg_flag));
      if (now > model.alarm_unsure_until && status_alarm !== model.expect_alarm)
        fail($sformatf("status_alarm is %b, expected %b (loads %0.0f and %0.0f, section flag %b)",
                       status_alarm, model.expect_alarm, model.load(0), model.load(1), model.section_flag));
      if (now > model.lock_unsure_until && model.lock_sure() && status_lock !== model.expect_lock)
        fail($sformatf("status_lock is %b, expected %b (aligned %b%b%b%b%b%b%b%b, mask %h)", status_lock, model.expect_lock,
                       model.aligned[7], model.aligned[6], model.aligned[5], model.aligned[4],
                       model.aligned[3], model.aligned[2], model.aligned[1], model.aligned[0], model.lock_mask));
  endfunction

  // OUTPUT PACKETS
  real pcr_error_max = 0.0;
  int  pcr_checked = 0;
  int  psi_count[2][8];
  int  psi_index[2][8];
  int  psi_last_region[2] = '{default: 0};
  real psi_last_ns[2] = '{default: 0.0};
  int  psi_seen_version[2][8][$];
  real psi_sent_ns[2][8];

  int packets_since_reset[2] = '{default: 0};

  function automatic void check_output(int o, octets b, real sync_ns, real byte10_ns);
    bit [12:0] pid = {b[1][4:0], b[2]};
    real       grant_ns = sync_ns - 10.0 * core_period;
    if (b[0] != 8'h47)
      fail($sformatf("output %0d packet starts with %h", o, b[0]));
    if (packets_since_reset[o] == 0 && pid != 13'h1FFF)
      fail($sformatf("output %0d: the first packet after reset has PID %h, not a null packet", o, pid));
    packets_since_reset[o]++;
    if (o == 0 && sweep_log) begin
      sweep_grant_ns.push_back(grant_ns);
      sweep_pid.push_back(pid);
    end
    if (pid == 13'h1FFF) begin
      check_null(o, b);
      null_packets[o]++;
      last_null_ns[o] = sync_ns - 10.0 * core_period;
      check_waiting(o, null, grant_ns);
      return;
    end
    if (psi_region(o, pid) >= 0) begin
      check_psi(o, pid, b, sync_ns);
      psi_packets_seen[o]++;
      return;
    end
    check_data(o, b, sync_ns, byte10_ns);
    data_packets[o]++;
  endfunction

  function automatic void check_null(int o, octets b);
    octets wanted = '{8'h47, 8'h1F, 8'hFF, 8'h10};
    while (wanted.size() < PACKET_BYTES)
      wanted.push_back(8'hFF);
    if (b != wanted)
      fail($sformatf("output %0d null packet differs: %h %h %h %h", o, b[0], b[1], b[2], b[3]));
  endfunction

  // DATA PACKETS
  function automatic void check_data(int o, octets b, real sync_ns, real byte10_ns);
    bit [31:0]    tag = tag_of(b);
    packet_record p;
    octets        wanted;
    bit           pcr;
    if (!by_tag.exists(tag) && not_forwarded.exists(tag)) begin
      p = not_forwarded[tag];
      fail($sformatf("output %0d sent packet %0d of input %0d, PID %h, %s", o, p.id, p.port, {p.bytes[1][4:0], p.bytes[2]},
                     not_forwarded_reason(p)));
      return;
    end
    if (!by_tag.exists(tag)) begin
      fail($sformatf("output %0d sent an unknown packet, PID %h, tag %h", o, {b[1][4:0], b[2]}, tag));
      return;
    end
    p = by_tag[tag];
    if (p.observed) begin
      fail($sformatf("output %0d sent packet %0d twice", o, p.id));
      return;
    end
    if (!p.forward || p.aborted || p.lost || p.state != REC_COMPLETE) begin
      fail($sformatf("output %0d sent packet %0d of input %0d, which was not to be forwarded (state %0d, aborted %b, lost %b)",
                     o, p.id, p.port, p.state, p.aborted, p.lost));
      return;
    end
    if (p.out != o) begin
      fail($sformatf("packet %0d left on output %0d, not %0d", p.id, o, p.out));
      return;
    end
    if (sync_ns < p.end_ns)
      fail($sformatf("packet %0d left before its last bit arrived", p.id));
    p.observed = 1;
    p.out_start_ns = sync_ns;
    p.out_end_ns = sync_ns + 2.0 * 187.0 * core_period;
    p.cc_seen = b[3][3:0];
    wanted = model.forwarded(p.bytes, p.entry);
    pcr = model.pcr_applies(p.bytes, p.entry);
    for (int i = 0; i < PACKET_BYTES; i++) begin
      bit [7:0] mask = i == 3 ? 8'hF0 : pcr && (i >= 6 && i <= 11) ? (i == 10 ? 8'h7E : 8'h00) : 8'hFF;
      if ((b[i] & mask) != (wanted[i] & mask)) begin
        fail($sformatf("packet %0d of input %0d byte %0d on output %0d is %h, expected %h", p.id, p.port, i, o, b[i], wanted[i]));
        break;
      end
    end
    check_cc(p);
    if (pcr)
      check_pcr(p, b, byte10_ns);
    check_order(o, p);
    check_waiting(o, p, sync_ns - 10.0 * core_period);
  endfunction

  function automatic string not_forwarded_reason(packet_record p);
    int key = {p.port[2:0], p.bytes[1][4:0], p.bytes[2]};
    if (p.verdict == H_ERROR)
      return "whose transport_error_indicator is set";
    if (flagged_writes.exists(key))
      return $sformatf("whose flow only flagged configuration packet %0d writes", flagged_writes[key]);
    return $sformatf("which the model drops (verdict %0d)", p.verdict);
  endfunction

  // The counter of a dropped or cut packet may or may not have moved.
  function automatic void check_cc(packet_record p);
    int key = {p.port[2:0], p.bytes[1][4:0], p.bytes[2]};
    int base = 15;
    int open = 0;
    int step;
    real base_ns = 0.0;
    foreach (key_records[key][i]) begin
      packet_record r = key_records[key][i];
      if (r == p)
        break;
      if (r.generation != p.generation)
        continue;
      if (r.observed) begin
        base = r.cc_seen;
        base_ns = r.header_ns;
        open = 0;
      end else if (r.payload)
        open++;
    end
    step = (p.cc_seen - base - p.payload) & 15;
    if (open < 15 && step > open)
      fail({$sformatf("packet %0d continuity counter %0d, expected %0d plus at most %0d", p.id, p.cc_seen, (base + p.payload) & 15, open),
            flagged_between(key, base_ns, p.header_ns)});
  endfunction

  function automatic void check_pcr(packet_record p, octets b, real byte10_ns);
    longint unsigned modulus = 64'd2576980377600;
    longint unsigned pcr_in = ({p.bytes[6], p.bytes[7], p.bytes[8], p.bytes[9], p.bytes[10][7]} * 64'd300) + {p.bytes[10][0], p.bytes[11]};
    longint unsigned pcr_out = ({b[6], b[7], b[8], b[9], b[10][7]} * 64'd300) + {b[10][0], b[11]};
    longint unsigned residence = (pcr_out + modulus - pcr_in) % modulus;
    real measured = (byte10_ns - p.byte10_ns) / ref_period;
    real error = real'(residence) - measured;
    pcr_checked++;
    if ({b[10][0], b[11]} >= 300)
      fail($sformatf("packet %0d PCR extension %0d", p.id, {b[10][0], b[11]}));
    if (error < 0)
      error = -error;
    if (error > pcr_error_max)
      pcr_error_max = error;
    if (error > 2.0)
      fail($sformatf("packet %0d PCR corrected by %0d ticks, residence measured %0.2f ticks", p.id, residence, measured));
    else if (test_name == "slow")
      $display("packet %0d PCR corrected by %0d ticks, residence measured %0.2f ticks", p.id, residence, measured);
  endfunction

  // Packets of one queue leave in their order of arrival, and one passed over is taken as dropped.
  function automatic void check_order(int o, packet_record p);
    real fuzz = model.join_max_ns + 8.0 * model.max_bit_period();
    if (p.dropped) begin
      fail($sformatf("packet %0d of queue %0d left after a later packet of its queue", p.id, p.queue));
      p.dropped = 0;
    end
    foreach (forwarded[o][i]) begin
      packet_record r = forwarded[o][i];
      if (r != p && r.queue == p.queue && !r.observed && !r.dropped && !r.unsure && !r.lost && !r.aborted &&
          r.end_ns < p.end_ns - fuzz)
        r.dropped = 1;
    end
    while (forwarded[o].size() > 0 && (forwarded[o][0].observed || forwarded[o][0].dropped || forwarded[o][0].lost ||
           forwarded[o][0].aborted) && forwarded[o][0].end_ns < p.end_ns - 1.0e6)
      void'(forwarded[o].pop_front());
  endfunction

  // Deadline order: no queue head that surely waited at the boundary has a clearly earlier deadline.
  // A budget written near the grant gives the deadline a range, from the old value and the new.
  function automatic real deadline(packet_record p, real grant_ns, bit latest);
    bit [15:0] low;
    bit [15:0] high;
    model.budget_bounds(p.out, p.queue, grant_ns, low, high);
    return p.byte10_ns + 16.0 * (latest ? high : low) * ref_period;
  endfunction

  function automatic void check_waiting(int o, packet_record sent, real grant_ns);
    packet_record head[int];
    foreach (forwarded[o][i]) begin
      packet_record r = forwarded[o][i];
      if (!r.observed && !r.dropped && !r.unsure && !r.lost && !r.aborted && r != sent)
        if (!head.exists(r.queue) || r.end_ns < head[r.queue].end_ns)
          head[r.queue] = r;
    end
    foreach (head[q]) begin
      packet_record h = head[q];
      if (sent != null && q == sent.queue)
        continue;
      if (h.end_ns + model.join_max_ns + 8.0 * in_period[h.port] + 64.0 * core_period > grant_ns)
        continue;
      if (sent != null && deadline(h, grant_ns, 1) > deadline(sent, grant_ns, 0) - 3.0 * ref_period)
        continue;
      if (!surely_kept(h))
        continue;
      if (sent == null)
        fail($sformatf("output %0d sent a null packet while packet %0d of queue %0d waited", o, h.id, q));
      else
        fail($sformatf("output %0d sent packet %0d (deadline %0.0f ns) before packet %0d of queue %0d (deadline %0.0f ns)",
                       o, sent.id, deadline(sent, grant_ns, 0), h.id, q, deadline(h, grant_ns, 1)));
    end
  endfunction

  // SLOT ACCOUNTING AT THE PINS
  // Upper bound of the slots held by output o, or by both, just after packet d's lookup.
  function automatic real release_ns(packet_record r);
    if (r.observed)
      return r.out_end_ns;
    if (r.aborted)
      return (r.cut_ns > 0 ? r.cut_ns : r.end_ns) + model.soft_reset_max_ns + 16.0 * in_period[r.port];
    if (r.lost)
      return r.lost_ns;
    return 1.0e18;
  endfunction

  function automatic void held_upper(packet_record d, output int own, output int both);
    real limit = d.header_ns + model.lookup_max_ns + 8.0 * in_period[d.port];
    own = 0;
    both = 0;
    foreach (all_records[i]) begin
      packet_record r = all_records[i];
      if (r == d || !r.looked_up || r.dropped || r.header_ns >= limit)
        continue;
      if (release_ns(r) <= d.header_ns)
        continue;
      both++;
      if (r.out == d.out)
        own++;
    end
  endfunction

  // Lower bound of the same: packets sent after the lookup window that took their slot before it.
  function automatic void held_lower(packet_record d, output int own, output int both);
    real limit = d.header_ns + model.lookup_max_ns + 8.0 * in_period[d.port];
    own = 0;
    both = 0;
    foreach (all_records[i]) begin
      packet_record r = all_records[i];
      if (r == d || !r.observed || r.unsure || r.header_ns >= d.header_ns - model.lookup_max_ns - 8.0 * in_period[r.port] ||
          r.out_start_ns <= limit)
        continue;
      both++;
      if (r.out == d.out)
        own++;
    end
  endfunction

  function automatic bit surely_kept(packet_record d);
    int own;
    int both;
    held_upper(d, own, both);
    return own < d.quota[d.out] && both < SLOTS;
  endfunction

  int dropped_packets = 0;
  int dropped_per_output[2] = '{default: 0};
  int first_drop_held[2] = '{default: 0};
  int first_drop_all = -1;

  function automatic void finish_records();
    for (int o = 0; o < 2; o++)
      foreach (forwarded[o][i]) begin
        packet_record r = forwarded[o][i];
        if (!r.observed && !r.unsure && !r.lost && !r.aborted)
          r.dropped = 1;
      end
    foreach (all_records[i]) begin
      packet_record d = all_records[i];
      int own;
      int both;
      if (!d.dropped || d.judged)
        continue;
      d.judged = 1;
      dropped_packets++;
      dropped_per_output[d.out]++;
      held_upper(d, own, both);
      if (first_drop_held[d.out] < 0)
        first_drop_held[d.out] = own;
      if (first_drop_all < 0)
        first_drop_all = both;
      if (own < d.quota[d.out] && both < SLOTS)
        fail($sformatf("packet %0d of input %0d for output %0d was dropped while at most %0d slots of the output (quota %0d) and %0d in all were held",
                       d.id, d.port, d.out, own, d.quota[d.out], both));
    end
    check_held_lower();
  endfunction

  // Where both bounds agree, the slots held at a lookup are known, and the packet must be kept or
  // dropped exactly as the quota and the slot count say. Returns the number of such packets.
  function automatic int exact_slots(output int wrong);
    int checked = 0;
    wrong = 0;
    foreach (all_records[i]) begin
      packet_record d = all_records[i];
      int own_high;
      int both_high;
      int own_low;
      int both_low;
      bit kept;
      string outcome;
      if (!d.looked_up || d.unsure || d.aborted || d.lost)
        continue;
      held_upper(d, own_high, both_high);
      held_lower(d, own_low, both_low);
      if (own_low != own_high || both_low != both_high)
        continue;
      checked++;
      kept = own_high < d.quota[d.out] && both_high < SLOTS;
      if (kept != d.observed) begin
        wrong++;
        outcome = d.observed ? "forwarded" : "dropped";
        fail($sformatf("packet %0d of input %0d for output %0d was %s with %0d slots of the output (quota %0d) and %0d in all held",
                       d.id, d.port, d.out, outcome, own_high, d.quota[d.out], both_high));
      end
    end
    return checked;
  endfunction

  // The most data packets held at once: received whole at the input pins, no byte yet sent.
  function automatic int most_held();
    int most = 0;
    foreach (all_records[i]) begin
      packet_record p = all_records[i];
      int held = 0;
      if (!p.observed)
        continue;
      foreach (all_records[j])
        if (all_records[j].observed && all_records[j].end_ns <= p.end_ns && all_records[j].out_start_ns > p.end_ns)
          held++;
      if (held > most)
        most = held;
    end
    return most;
  endfunction

  // Lower bound of the slots held at each lookup: never above the quota or the slot count.
  function automatic void check_held_lower();
    foreach (all_records[i]) begin
      packet_record t = all_records[i];
      int own[2];
      int both = 0;
      if (!t.looked_up)
        continue;
      own[0] = 0;
      own[1] = 0;
      foreach (all_records[j]) begin
        packet_record r = all_records[j];
        if (r.observed && !r.unsure && r.header_ns < t.header_ns - model.lookup_max_ns - 8.0 * in_period[r.port] &&
            r.out_start_ns > t.header_ns) begin
          own[r.out]++;
          both++;
        end
      end
      if (own[0] > t.quota[0] || own[1] > t.quota[1] || both > SLOTS) begin
        fail($sformatf("at %0.0f ns outputs held at least %0d and %0d slots (quotas %0d and %0d)", t.header_ns, own[0], own[1],
                       t.quota[0], t.quota[1]));
        break;
      end
    end
  endfunction

  // PSI PACKETS
  function automatic int psi_region(int o, bit [12:0] pid);
    if (pid == 0)
      return 0;
    for (int r = 1; r < 8; r++)
      foreach (model.history[o][r][i])
        if (model.history[o][r][i].pid == pid)
          return r;
    return -1;
  endfunction

  function automatic void check_psi(int o, bit [12:0] pid, octets b, real sync_ns);
    int    r = psi_region(o, pid);
    int    length;
    octets section;
    int    found = -1;
    string name = $sformatf("output %0d PSI packet of region %0d", o, r);
    if (r > 0)
      for (int q = r; q < 8; q++)
        foreach (model.history[o][q][i])
          if (model.history[o][q][i].pid == pid && q != r)
            note($sformatf("PID %h names regions %0d and %0d", pid, r, q));
    if ((b[1] & 8'h5F) != {3'b010, pid[12:8]} || (b[3] & 8'h3F) != {4'h1, 4'(psi_count[o][r])})
      fail($sformatf("%s header %h %h %h %h, expected counter %0d", name, b[0], b[1], b[2], b[3], psi_count[o][r] % 16));
    psi_count[o][r]++;
    if (b[4] != 0)
      fail($sformatf("%s pointer_field %0d", name, b[4]));
    length = 3 + {b[6][3:0], b[7]};
    if (length > PACKET_BYTES - 5 || length > REGION_BYTES) begin
      fail($sformatf("%s section of %0d bytes", name, length));
      return;
    end
    for (int i = 0; i < length; i++)
      section.push_back(b[5 + i]);
    for (int i = 5 + length; i < PACKET_BYTES; i++)
      if (b[i] != 8'hFF) begin
        fail($sformatf("%s byte %0d after the section is %h", name, i, b[i]));
        break;
      end
    if (crc32(section) != 0)
      fail($sformatf("%s section CRC_32 is wrong", name));
    for (int i = psi_index[o][r]; i < model.history[o][r].size(); i++)
      if (model.history[o][r][i].built_ns < sync_ns && same_section(section, model.history[o][r][i]))
        found = i;
    if (found < 0) begin
      int other = -1;
      foreach (model.history[1 - o][r][i])
        if (model.history[1 - o][r][i].built_ns < sync_ns && same_section(section, model.history[1 - o][r][i]))
          other = i;
      fail({$sformatf("%s (version %0d, %0d bytes) matches no section rebuilt since the last one sent (%0d of %0d)%s",
                      name, section[5][5:1], length, psi_index[o][r], model.history[o][r].size(),
                      other >= 0 ? $sformatf("; it is section %0d of output %0d's region %0d", other, 1 - o, r) : ""),
            flagged_for_region(o, r)});
      for (int i = 0; i < model.history[o][r].size(); i++)
        $display("  rebuilt %0d: version %0d, %0d bytes, at %0.0f ns", i, model.history[o][r][i].version,
                 model.history[o][r][i].bytes.size(), model.history[o][r][i].built_ns);
      $write("  sent:");
      foreach (section[i]) $write(" %h", section[i]);
      $write("\n");
    end else begin
      psi_index[o][r] = found;
      psi_seen_version[o][r].push_back(model.history[o][r][found].version);
      psi_sent_ns[o][r] = sync_ns;
    end
    check_psi_turn(o, r, sync_ns);
  endfunction

  // The last flagged packets that could have changed the region since it was last sent as
  // expected: its PSI packets, and for a PAT the configuration packets too.
  function automatic string flagged_for_region(int o, int r);
    string names[$];
    string text = "";
    real   from_ns = psi_sent_ns[o][r] - model.rebuild_max_ns;
    foreach (flagged_list[i]) begin
      packet_record f = flagged_list[i];
      bit [12:0]    pid = {f.bytes[1][4:0], f.bytes[2]};
      flow_t        flow = model.flow_of(f.port[2:0], pid);
      if (f.header_ns < from_ns)
        continue;
      if (r == 0 && (pid == 13'h0000 || pid == 13'h1FFE) ||
          flow.valid && flow.kind == KIND_PMT && flow.out == o && flow.queue[2:0] == r)
        names.push_back($sformatf(" %0d (input %0d, PID %h)", f.id, f.port, pid));
    end
    if (names.size() == 0)
      return "";
    for (int i = names.size() > 4 ? names.size() - 4 : 0; i < names.size(); i++)
      text = {text, names[i]};
    return $sformatf("; %0d flagged packets could have changed it since it was last sent, the last:%s", names.size(), text);
  endfunction

  function automatic bit same_section(octets sent, psi_version v);
    if (sent.size() != v.bytes.size())
      return 0;
    foreach (sent[i])
      if ((sent[i] & v.mask[i]) != (v.bytes[i] & v.mask[i]))
        return 0;
    return 1;
  endfunction

  // Regions go round in order 0 to 7, skipping those that are not ready.
  function automatic void check_psi_turn(int o, int r, real sync_ns);
    int  last = psi_last_region[o];
    real settled = sync_ns - model.rebuild_max_ns - 400.0 * core_period;
    if (last >= 0)
      for (int q = (last + 1) % 8; q != r; q = (q + 1) % 8)
        if (model.history[o][q].size() > 0 && model.history[o][q][0].built_ns < settled && !region_moving(o, q, sync_ns))
          fail($sformatf("output %0d sent PSI region %0d after %0d, passing over ready region %0d", o, r, last, q));
    psi_last_region[o] = r;
    check_psi_interval(o, sync_ns);
    psi_last_ns[o] = sync_ns;
  endfunction

  // PSI packets come one interval apart, give or take a packet boundary, while some region stays
  // ready through both packets and the interval before, so that neither waited for a section.
  int psi_interval_checks = 0;

  function automatic void check_psi_interval(int o, real sync_ns);
    real interval = model.psi_interval[o] * 1000.0;
    real gap = sync_ns - psi_last_ns[o];
    real slack = 376.0 * core_period + 4.0 * ref_period;
    real from = psi_last_ns[o] - interval - slack;
    bit  steady = 0;
    if (psi_last_ns[o] == 0.0 || interval == 0.0 || model.interval_changed_ns[o] > from - interval)
      return;
    for (int r = 0; r < 8; r++)
      if (model.history[o][r].size() > 0 && model.history[o][r][0].built_ns < from - model.rebuild_max_ns &&
          !region_moving(o, r, sync_ns) && !region_moving(o, r, psi_last_ns[o]) && !region_moving(o, r, from))
        steady = 1;
    if (!steady)
      return;
    psi_interval_checks++;
    if (gap < interval - slack || gap > (interval > 376.0 * core_period ? interval : 376.0 * core_period) + slack)
      fail($sformatf("output %0d PSI packets %0.0f ns apart, against an interval of %0.0f ns with a region ready", o, gap, interval));
  endfunction

  function automatic bit region_moving(int o, int r, real now);
    foreach (model.history[o][r][i])
      if (model.history[o][r][i].built_ns > now - model.rebuild_max_ns - 400.0 * core_period)
        return 1;
    return 0;
  endfunction

  task automatic expect_region(int o, int r, int version, real limit_ns);
    real start = $realtime;
    while (1) begin
      if (model.history[o][r].size() > 0 && psi_index[o][r] == model.history[o][r].size() - 1 &&
          psi_seen_version[o][r].size() > 0 && psi_seen_version[o][r][$] == model.history[o][r][$].version)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("output %0d region %0d: its last rebuilt section (%0d built) was not sent within %0.0f ns",
                       o, r, model.history[o][r].size(), limit_ns));
        return;
      end
      #(376.0 * core_period);
    end
    if (version >= 0 && model.history[o][r][$].version != version)
      fail($sformatf("output %0d region %0d version %0d, expected %0d", o, r, model.history[o][r][$].version, version));
  endtask

  // A region that keeps its section is still sent after the given time.
  task automatic expect_resent(int o, int r, real since_ns, real limit_ns);
    real start = $realtime;
    while (psi_sent_ns[o][r] <= since_ns || $realtime <= since_ns) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("output %0d region %0d was not sent after %0.0f ns", o, r, since_ns));
        return;
      end
      #(376.0 * core_period);
    end
  endtask

  // WATCHDOG
  real watchdog_ns = 20.0e6;

  initial begin
    wait (setup_done);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // TEST SEQUENCES
  int packets_per_input = 24;

  // In the 2K, bit 0 of high becomes set bit 9.
  function automatic bit [12:0] pid_in_set(bit [2:0] port, int set, bit [3:0] high);
    bit [12:0] pid;
    if (FLOW_SETS > 512)
      high[0] = set[9];
    pid[12:9] = high;
    pid[8:6] = set[8:6] ^ port;
    pid[5:2] = set[5:2] ^ high;
    pid[1:0] = set[1:0];
    return pid;
  endfunction

  function automatic bit [63:0] data_flow(int port, bit [12:0] pid, bit [12:0] new_pid, int out, int queue,
                                          bit pcr = 1, bit [15:0] rate = 100);
    return cmd_flow_write(port[2:0], pid, new_pid, out[0], queue[5:0], 2'(KIND_DATA), pcr, rate);
  endfunction

  function automatic bit [63:0] pmt_flow(int port, bit [12:0] pid, bit [12:0] new_pid, int out, int region,
                                         bit [15:0] program_number);
    return cmd_flow_write(port[2:0], pid, new_pid, out[0], region[5:0], 2'(KIND_PMT), 1'b0, program_number);
  endfunction

  task automatic stagger(int first, int last);
    for (int k = first; k <= last; k++)
      send(k, idle_item((k - first) * 188 + 1));
  endtask

  task automatic print_figures();
    real mean[2];
    for (int o = 0; o < 2; o++)
      mean[o] = window_packets[o] > 1 ? (window_last_ns[o] - window_first_ns[o]) / (window_packets[o] - 1) / core_period : 0.0;
    $display("packet starts: A %0d at %0.2f core cycles, B %0d at %0.2f core cycles", window_packets[0], mean[0],
             window_packets[1], mean[1]);
    if (window_packets[0] < 2 || window_packets[1] < 2)
      fail("the throughput window holds too few packets");
    $display("FIGURE out_packet_cycles %0.2f", mean[0] > mean[1] ? mean[0] : mean[1]);
  endtask

  // WORKLOAD
  // All inputs at 80 Mbit/s, inputs 0 to 3 to output A and 4 to 7 to B, PSI on both outputs.
  task automatic test_workload();
    bit [63:0]    c[$];
    octets        pat;
    octets        pmt_a;
    octets        pmt_b;
    packet_record p[$];
    wait_ready();
    for (int k = 0; k < 8; k++)
      c.push_back(data_flow(k, 13'h100 + k, 13'h700 + k, k / 4, k % 4, 1, 16'd6650));
    c.push_back(pmt_flow(1, 13'h030, 13'h031, 0, 1, 16'd11));
    c.push_back(pmt_flow(1, 13'h032, 13'h033, 1, 2, 16'd12));
    c.push_back(cmd_reg_write(8'h04, 32'h1111));
    c.push_back(cmd_reg_write(8'h05, 32'h2222));
    c.push_back(cmd_reg_write(8'h02, 32'd100));
    c.push_back(cmd_reg_write(8'h03, 32'd100));
    // The whole packet is waited for, as the power run's window is the workload's length.
    configure(0, c, 1);
    pat = model.pat_section(16'h0001, 5'd3, '{16'd1, 16'd2}, '{13'h030, 13'h032});
    pmt_a = model.pmt_section(16'd1, 5'd0, 13'h101, 2, '{8'h1B, 8'h03}, '{13'h101, 13'h1F0}, '{2, 0});
    pmt_b = model.pmt_section(16'd2, 5'd0, 13'h101, 0, '{8'h1B}, '{13'h101}, '{3});
    window_open = 1;
    stagger(0, 7);
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < packets_per_input; i++) begin
        if (k == 1 && (i == 2 || i == 6 || i == 10)) begin
          if (i == 2)
            psi_packets(k, 13'h000, pat, p);
          else if (i == 6)
            psi_packets(k, 13'h030, pmt_a, p);
          else
            psi_packets(k, 13'h032, pmt_b, p);
          send(k, p[0]);
        end else
          send(k, data_packet(k, 13'h100 + k, i % 4 == 0 ? 1 : 0));
      end
    wait_all_sent();
    window_open = 0;
    drain(200000.0, 1);
    expect_region(0, 0, 0, 600000.0);
    expect_region(0, 1, 0, 600000.0);
    expect_region(1, 0, 0, 600000.0);
    expect_region(1, 2, 0, 600000.0);
    if (model.psi_unsure != 0)
      fail("bench: PSI stimulus left an open case");
    print_figures();
  endtask

  task automatic figures_after();
    $display("FIGURE dropped_packets %0d", dropped_packets);
    $display("FIGURE pcr_error_ticks %0.2f", pcr_error_max);
  endtask

  // CONFIGURATION
  task automatic test_config();
    bit [63:0] c1[$];
    bit [63:0] c2[$];
    bit [63:0] c[$];
    int        set = flow_set(3'd6, 13'h155);
    bit [12:0] pid_a = 13'h155;
    bit [12:0] pid_b = pid_in_set(3'd7, set, 4'h3);
    bit [12:0] pid_c = pid_in_set(3'd6, set, 4'h5);
    bit [12:0] pid_d = pid_in_set(3'd6, set, 4'h9);
    packet_record cut;
    wait_ready();

    // every input aligned
    for (int k = 0; k < 8; k++)
      send(k, data_packet(k, 13'h1FFF));
    wait_all_sent();

    // two inputs at once
    for (int i = 0; i < 6; i++) begin
      c1.push_back(data_flow(3, 13'h300 + i, 13'h730 + i, 0, i));
      c2.push_back(data_flow(4, 13'h400 + i, 13'h740 + i, 1, i));
    end
    c1.push_back(cmd_reg_write(8'h04, 32'hAAAA));
    c1.push_back(cmd_reg_write(8'h81, 32'd500));
    c1.push_back(cmd_reg_write(8'h00, 32'd40));
    c2.push_back(cmd_reg_write(8'h05, 32'hBBBB));
    c2.push_back(cmd_reg_write(8'hC2, 32'd300));
    c2.push_back(cmd_reg_write(8'h01, 32'd41));
    c2.push_back(cmd_reg_write(8'h06, 32'hFF));
    fork
      configure(1, c1);
      configure(2, c2);
    join
    stagger(3, 4);
    traffic(3, '{13'h300, 13'h301, 13'h302, 13'h303, 13'h304, 13'h305}, 6);
    traffic(4, '{13'h400, 13'h401, 13'h402, 13'h403, 13'h404, 13'h405}, 6);

    // failing commands, each followed by one that must work
    c = '{data_flow(6, pid_a, 13'h760, 0, 6),
          data_flow(7, pid_b, 13'h761, 1, 6),
          data_flow(6, pid_c, 13'h762, 0, 7),
          data_flow(6, 13'h601, 13'h763, 0, 63),
          pmt_flow(6, 13'h602, 13'h764, 0, 8, 16'd5),
          {8'h05, 56'h0},
          {8'hFF, 56'h0},
          cmd_reg_write(8'h08, 32'd1),
          cmd_reg_write(8'h7F, 32'd1),
          cmd_reg_write(8'hBF, 32'd1),
          cmd_reg_write(8'hFF, 32'd1),
          data_flow(6, 13'h603, 13'h765, 1, 7),
          cmd_flow_delete(3'd6, 13'h1777)};
    configure(5, c);
    if (!model.cfg_flag)
      fail("bench: the failing commands did not set the model's flag");
    settle();
    traffic(6, '{pid_a, pid_c, 13'h603, 13'h601, 13'h602}, 5);
    traffic(7, '{pid_b}, 2);
    wait_all_sent();

    // CLEAR, then the way freed by a delete is taken. Each step comes from another input, so that
    // it does not wait for the rest of the packet before it.
    configure(5, '{cmd_reg_write(8'h07, 32'h0)});
    settle();
    configure(0, '{cmd_flow_delete(3'd6, pid_a), data_flow(6, pid_c, 13'h762, 0, 7)});
    settle();
    configure(1, '{data_flow(6, pid_d, 13'h766, 0, 8)});
    settle();
    configure(2, '{cmd_reg_write(8'h07, 32'h0)});

    // NOP ends the list, a wrong adaptation_field_control is ignored, a cut packet keeps what it
    // completed. The flows are spread over five ports, so that their packets come on five inputs.
    send(0, config_packet('{data_flow(1, 13'h610, 13'h770, 0, 8), 64'h0, data_flow(1, 13'h611, 13'h771, 0, 9)}));
    send(1, config_packet('{data_flow(1, 13'h612, 13'h772, 0, 9)}, 2'b11));
    send(1, config_packet('{data_flow(1, 13'h612, 13'h772, 0, 9)}, 2'b10));
    cut = config_packet('{data_flow(7, 13'h613, 13'h773, 1, 8), data_flow(7, 13'h614, 13'h774, 1, 9),
                          data_flow(7, 13'h615, 13'h775, 1, 10)});
    cut.bits = 160 + 24;
    send(5, cut);
    send(5, data_packet(5, 13'h1FFF));
    // Cut after the first half of a failing command, which must not run.
    cut = config_packet('{data_flow(0, 13'h616, 13'h776, 1, 11), {8'hFF, 56'h0}});
    cut.bits = 32 + 64 + 32 + 24;
    send(4, cut);
    send(4, data_packet(4, 13'h1FFF));
    // replace a flow: new PID, counter back to 15
    send(2, config_packet('{data_flow(3, 13'h300, 13'h7F0, 0, 0), cmd_flow_write(3'd4, 13'h620, 13'h780, 1'b0, 6'd1, 2'd2, 1'b0, 16'd1),
                            cmd_flow_write(3'd4, 13'h621, 13'h781, 1'b0, 6'd1, 2'd3, 1'b0, 16'd1)}));
    wait_all_sent();
    wait_ns(model.command_max_ns + model.lookup_max_ns + 16.0 * model.max_bit_period());
    traffic(1, '{13'h610, 13'h611, 13'h612}, 3);
    traffic(7, '{13'h613, 13'h614, 13'h615}, 3);
    traffic(0, '{13'h616}, 1);
    traffic(6, '{pid_c, pid_d}, 2);
    traffic(4, '{13'h620, 13'h621}, 2);
    traffic(3, '{13'h300}, 3);

    // LOCK_MASK against an input that lost sync
    begin
      packet_record bad = data_packet(7, 13'h1FFF);
      bad.bytes[0] = 8'h46;
      send(7, bad);
    end
    wait_all_sent();
    settle();
    configure(5, '{cmd_reg_write(8'h06, 32'h7F)});
    settle();
    configure(0, '{cmd_reg_write(8'h06, 32'hFF)});
    send(7, data_packet(7, 13'h1FFF));
    wait_all_sent();
    settle();
    drain(200000.0);
  endtask

  // FLOW TABLE CAPACITY
  // Flow index 0 and 1 of a set take its two ways, index 2 is the refused third. Each is on
  // port set + index, so that every input has flows in every part of the table.
  function automatic bit [12:0] capacity_pid(int set, int index);
    return pid_in_set(3'(set + index), set, 4'(2 * index + 2));
  endfunction

  function automatic bit [63:0] capacity_flow(int set, int index, int out, bit [15:0] rate);
    return data_flow((set + index) % 8, capacity_pid(set, index), 13'h1000 + 13'(2 * set + index % 2), out, set % 8, 1'b0, rate);
  endfunction

  // Sends each input's commands in packets of 23, all inputs in step and input k 'spacing' k
  // bits behind input 0, and waits until they have taken effect.
  task automatic configure_in_step(bit [63:0] commands[8][$], int spacing);
    bit [63:0] part[$];
    for (int k = 0; k < 8; k++) begin
      if (commands[k].size() > 0)
        send(k, idle_item(spacing * k + 1));
      while (commands[k].size() > 0) begin
        part.delete();
        while (commands[k].size() > 0 && part.size() < 23)
          part.push_back(commands[k].pop_front());
        send(k, config_packet(part));
      end
    end
    wait_all_sent();
    wait_ns(model.command_max_ns + 2000.0);
  endtask

  // CONFIGURATION FLOOD
  // All eight inputs send configuration packets back to back at 80 Mbit/s, input k 20 bits
  // behind input k - 1, and input k writes both ways of the sets k, k + 8, k + 16 and so on.
  // Among the writes:
  // - the odd inputs take turns to send a third write to a set that they have filled, which is
  //   refused, and a CLEAR two commands later, so that every refusal is a pulse of status_cfg
  //   of its own;
  // - every input deletes the first flow of two of its sets and later writes another flow
  //   there, which would be refused had the delete been lost;
  // - the second packet of every input ends in a NOP, behind which an unknown opcode must not
  //   run;
  // - input 0 sets PSI_INTERVAL_A to 3, which takes output A over the rate bound, and back to 0;
  // - after their third configuration packet and every second one after it, the even inputs
  //   send a data packet of a flow that they wrote in their first.
  // The refused writes have the highest rate on output A, so one taken by mistake would also
  // raise status_alarm.
  localparam int FLOOD_NOP = 23 + 20;      // slot of the NOP in the second packet
  localparam int FLOOD_CYCLE = 20;         // slots between refusals of one odd input

  // The first slot from the given one on that holds no command yet and lies outside the NOP and
  // the two commands behind it.
  function automatic int flood_slot(int from, int taken[$]);
    int slot = from;
    while (slot >= FLOOD_NOP && slot <= FLOOD_NOP + 2 || slot inside {taken})
      slot++;
    return slot;
  endfunction

  task automatic flood();
    int           model_from = model.cfg_rise_ns.size();
    int           pin_from = cfg_pin_rise_ns.size();
    int           refused = 0;
    int           deleted = 0;
    int           data = 0;
    int           commands = 0;
    int           shown;
    for (int k = 0; k < 8; k++) begin
      bit [63:0] stream[$];
      bit [63:0] later[int];
      int        taken[$];
      bit [63:0] part[$];
      int        sets = FLOW_SETS / 8;
      int        written = 0;
      int        done[$];                 // sets of this input with both ways written
      int        slot = 0;
      int        packets = 0;
      int        next_set = 0;
      int        at;
      if (k == 0) begin
        later[40] = cmd_reg_write(8'h02, 32'd3);
        later[70] = cmd_reg_write(8'h02, 32'd0);
        taken = '{40, 70};
      end
      while (written < 2 * sets || later.size() > 0) begin
        int turn = (slot + FLOOD_CYCLE - 5 * (k / 2)) % FLOOD_CYCLE;
        if (later.exists(slot)) begin
          stream.push_back(later[slot]);
          later.delete(slot);
        end else if (slot >= FLOOD_NOP && slot <= FLOOD_NOP + 2)
          stream.push_back(slot == FLOOD_NOP ? 64'h0 : {8'hFF, 56'h0});
        else if (k % 2 == 1 && slot >= FLOOD_CYCLE && turn == 0 && flood_slot(slot + 2, taken) == slot + 2 &&
                 written + 4 < 2 * sets && next_set < done.size()) begin
          stream.push_back(capacity_flow(done[next_set], 2, 0, 16'hFFFF));
          later[slot + 2] = cmd_reg_write(8'h07, 32'h0);
          taken.push_back(slot + 2);
          next_set++;
          refused++;
        end else if (written < 2 * sets) begin
          int j = written / 2;
          int set = k + 8 * j;
          stream.push_back(capacity_flow(set, written % 2, written % 2 ? 1 - set % 2 : set % 2, 16'd1));
          written++;
          if (written % 2 == 0) begin
            if (j == 29 || j == 49) begin
              at = flood_slot(slot + 4, taken);
              later[at] = cmd_flow_delete(3'(set), capacity_pid(set, 0));
              taken.push_back(at);
              at = flood_slot(at + 6, taken);
              later[at] = capacity_flow(set, 3, set % 2, 16'd1);
              taken.push_back(at);
              deleted++;
            end else if (j >= 4)
              done.push_back(set);
          end
        end else
          stream.push_back(cmd_reg_write(8'h06, 32'hFF));   // fills the slots before a late command
        slot++;
      end
      commands += stream.size();

      // packets, with the data packets of the even inputs between them
      send(k, idle_item(20 * k + 1));
      while (stream.size() > 0) begin
        part.delete();
        while (stream.size() > 0 && part.size() < 23)
          part.push_back(stream.pop_front());
        send(k, config_packet(part));
        packets++;
        if (k % 2 == 0 && packets >= 3 && packets % 2 == 1 && stream.size() > 0) begin
          send(k, data_packet(k, capacity_pid(k + 8 * (packets / 2 - 1), 0)));
          data++;
        end
      end
    end
    wait_all_sent();
    wait_ns(model.command_max_ns + 2000.0);

    // SOFT RESETS BEHIND A FULL QUEUE
    // One more packet on every input: inputs 0, 2 and 4 first, input 1 4 bits later, input 5 8
    // bits later and inputs 3, 6 and 7 12 bits later. The even inputs and input 5 raise the rates
    // of 23 flows of output A each, to a rate sum of 39,063, so that the alarm rises only if none
    // of these writes is lost. From slot 10 on, input 1 resets inputs 3 and 7 in every slot, while
    // the flow writes of inputs 0, 2 and 4 keep the parser busy. The write of input 6 then waits
    // behind the reset, and as five commands a slot wait, it takes every place of the queue in
    // turn. The commands of inputs 3 and 7 from slot 10 on must be dropped. They rewrite the flow
    // that the sample sends their input, with a new PID.
    begin
      int  raised = 5 * 23;
      real remaining = 39063.0 - model.rate_sum[0];
      for (int k = 0; k < 8; k++) begin
        bit [63:0] burst[$];
        int        set = 8 * ((k * 67) % (FLOW_SETS / 8)) + k;
        for (int i = 0; i < 23; i++)
          if (k % 2 == 0 || k == 5) begin
            int rate = raised == 1 ? 1 + int'(remaining) : 1 + int'(remaining) / raised;
            burst.push_back(capacity_flow(k + 8 * (i + 4), k % 2, 0, 16'(rate)));
            remaining -= rate - 1;
            raised--;
          end else if (k == 1)
            burst.push_back(i < 10 ? cmd_reg_write(8'h06, 32'hFF) : cmd_soft_reset(8'h88));
          else
            burst.push_back(i < 10 ? cmd_reg_write(8'h06, 32'hFF) :
                            data_flow(k, capacity_pid(set, 0), 13'h1800 + 13'(k), set % 2, set % 8, 1'b0, 16'd1));
        if (k % 2 || k == 6)
          send(k, idle_item(k == 1 ? 4 : k == 5 ? 8 : 12));
        send(k, config_packet(burst));
      end
      wait_all_sent();
      wait_ns(model.soft_reset_max_ns + 16.0 * model.max_bit_period() + model.command_max_ns);
      if (!model.expect_alarm)
        fail($sformatf("bench: the model's rate sum of output A is %0.0f after the burst", model.rate_sum[0]));
      settle();

      // output A back below the bound
      configure(6, '{capacity_flow(8 * 4, 0, 0, 16'd1)});
      settle();
    end

    if (model.cfg_rise_ns.size() - model_from != refused || model.flows_held() != 2 * FLOW_SETS || model.cfg_flag ||
        model.expect_alarm)
      fail($sformatf("bench: after the flood the model holds %0d flows and expects %0d status_cfg rises for %0d refused writes",
                     model.flows_held(), model.cfg_rise_ns.size() - model_from, refused));
    shown = cfg_rises_seen(model_from, pin_from);
    if (shown < 0)
      fail("bench: the refusals of the flood came too close together to be counted at status_cfg");
    $display("flood: %0d command slots on eight inputs, %0d refused writes seen at status_cfg, %0d flows deleted and replaced, %0d data packets",
             commands, shown, deleted, data);
  endtask

  // The flood writes both ways of every set. Inputs 0, 2 and 4 then write a third flow to
  // every set, each refused, and inputs 1, 3 and 5 send CLEAR 10 bits behind them, so that every
  // refusal is a pulse of status_cfg of its own.
  task automatic test_capacity();
    int        model_from;
    int        pin_from;
    int        shown;
    bit [63:0] c[8][$];
    wait_ready();
    flood();
    for (int set = 0; set < FLOW_SETS; set++) begin
      c[2 * (set % 3)].push_back(capacity_flow(set, 2, 0, 16'hFFFF));
      c[2 * (set % 3) + 1].push_back(cmd_reg_write(8'h07, 32'h0));
    end
    model_from = model.cfg_rise_ns.size();
    pin_from = cfg_pin_rise_ns.size();
    configure_in_step(c, 10);
    if (model.flows_held() != 2 * FLOW_SETS || model.cfg_rise_ns.size() - model_from != FLOW_SETS || model.cfg_flag ||
        model.expect_alarm)
      fail($sformatf("bench: the model holds %0d flows after %0d refused writes", model.flows_held(),
                     model.cfg_rise_ns.size() - model_from));
    shown = cfg_rises_seen(model_from, pin_from);
    if (shown < 0)
      fail("bench: the refusals came too close together to be counted at status_cfg");
    $display("flow table: %0d flows written, %0d sets shown full by a refused third write", model.flows_held(), shown);
    $display("FIGURE flows %0d", shown == FLOW_SETS ? model.flows_held() : 0);

    // a sample of the flows forwards packets, and a refused flow drops its packet
    stagger(0, 7);
    for (int k = 0; k < 8; k++) begin
      send(k, data_packet(k, capacity_pid(8 * ((k * 67) % (FLOW_SETS / 8)) + k, 0)));
      send(k, data_packet(k, capacity_pid(8 * ((k * 37 + 5) % (FLOW_SETS / 8)) + (k + 7) % 8, 1)));
      send(k, data_packet(k, capacity_pid(8 * ((k * 53 + 3) % (FLOW_SETS / 8)) + (k + 6) % 8, 2)));
    end
    wait_all_sent();
    drain(200000.0);
  endtask

  // PSI REBUILD
  // Output A sends PSI at every boundary, so every version of a region is seen while it lasts.
  localparam int PSI_SPACING = 2 * PACKET_BITS + 400;

  task automatic test_psi();
    bit [63:0]    c[$];
    octets        pat1;
    octets        pat2;
    octets        pat3;
    octets        pmt_a;
    octets        pmt_a2;
    octets        pmt_c;
    octets        big_b;
    octets        x;
    octets        y;
    octets        bad;
    octets        long_a;
    bit [7:0]     types[$];
    bit [12:0]    pids[$];
    int           infos[$];
    packet_record px[$];
    packet_record py[$];
    packet_record pb[$];
    packet_record pp[$];
    packet_record mark;
    packet_record long_six;
    wait_ready();
    c = '{data_flow(2, 13'h200, 13'h600, 0, 0), data_flow(2, 13'h201, 13'h601, 0, 1), data_flow(2, 13'h202, 13'h602, 1, 0),
          pmt_flow(2, 13'h040, 13'h041, 0, 1, 16'd100), pmt_flow(2, 13'h042, 13'h043, 1, 3, 16'd101),
          pmt_flow(2, 13'h044, 13'h045, 0, 2, 16'd102), pmt_flow(2, 13'h046, 13'h047, 0, 4, 16'd103),
          pmt_flow(3, 13'h040, 13'h041, 0, 1, 16'd100), pmt_flow(4, 13'h040, 13'h041, 0, 1, 16'd100),
          pmt_flow(6, 13'h040, 13'h041, 0, 1, 16'd100), pmt_flow(7, 13'h040, 13'h041, 0, 1, 16'd100),
          pmt_flow(5, 13'h054, 13'h055, 0, 5, 16'd104), pmt_flow(5, 13'h056, 13'h057, 1, 5, 16'd105),
          pmt_flow(4, 13'h048, 13'h049, 0, 6, 16'd106), pmt_flow(6, 13'h048, 13'h04B, 0, 7, 16'd107),
          data_flow(5, 13'h200, 13'h650, 0, 3), data_flow(5, 13'h202, 13'h652, 1, 3),
          cmd_reg_write(8'h04, 32'h0A0A), cmd_reg_write(8'h05, 32'h0B0B),
          cmd_reg_write(8'h02, 32'd4), cmd_reg_write(8'h03, 32'd20)};
    for (int i = 0; i < 8; i++)
      c.push_back(data_flow(2, 13'h210 + i, 13'h620 + i, 0, 2, 1'b0, 16'd10));
    configure(0, c);

    // INPUT 2: PAT, PMT and the version rule
    pat1 = model.pat_section(16'h1234, 5'd0, '{16'd1, 16'd2, 16'd3, 16'd0, 16'd9}, '{13'h040, 13'h042, 13'h044, 13'h010, 13'h099});
    pmt_a = model.pmt_section(16'd7, 5'd0, 13'h200, 3, '{8'h1B, 8'h03, 8'h06, 8'h0F}, '{13'h200, 13'h201, 13'h202, 13'h2FF}, '{2, 0, 1, 0});
    pmt_a2 = model.pmt_section(16'd7, 5'd9, 13'h200, 3, '{8'h1B, 8'h03, 8'h06, 8'h0F}, '{13'h200, 13'h201, 13'h202, 13'h2FF}, '{2, 0, 1, 0});
    pmt_c = model.pmt_section(16'd7, 5'd0, 13'h200, 7, '{8'h1B, 8'h03}, '{13'h200, 13'h201}, '{6, 0});
    send_section(2, 13'h000, pat1);
    send(2, idle_item(PSI_SPACING));
    send_section(2, 13'h040, pmt_a);
    send(2, idle_item(PSI_SPACING));
    send_section(2, 13'h040, pmt_a2);
    mark = last_queued(2);
    send(2, idle_item(PSI_SPACING));
    send_section(2, 13'h040, pmt_a);
    send(2, idle_item(PSI_SPACING));
    send_section(2, 13'h040, pmt_c);

    // A PAT between the two packets of a PMT is refused, and the next start on PID 0 is taken.
    types = '{8'h06};
    pids = '{13'h202};
    infos = '{0};
    for (int i = 0; i < 40; i++) begin
      types.push_back(8'h06);
      pids.push_back(13'h280 + i);
      infos.push_back(0);
    end
    big_b = model.pmt_section(16'd8, 5'd0, 13'h202, 0, types, pids, infos);
    pat2 = model.pat_section(16'h1234, 5'd1, '{16'd1, 16'd2, 16'd5}, '{13'h040, 13'h042, 13'h046});
    pat3 = model.pat_section(16'h1234, 5'd2, '{16'd1, 16'd2}, '{13'h040, 13'h042});
    psi_packets(2, 13'h042, big_b, pb);
    psi_packets(2, 13'h000, pat2, pp);
    send(2, idle_item(PSI_SPACING));
    send(2, pb[0]);
    send(2, pp[0]);
    send(2, pb[1]);
    send(2, idle_item(PSI_SPACING));
    send_section(2, 13'h000, pat3);

    // A rebuilt section over 128 bytes is not stored and sets the alarm until CLEAR.
    types.delete();
    pids.delete();
    infos.delete();
    for (int i = 0; i < 8; i++) begin
      types.push_back(8'h06);
      pids.push_back(13'h210 + i);
      infos.push_back(10);
    end
    long_a = model.pmt_section(16'd11, 5'd0, 13'h210, 0, types, pids, infos);
    send(2, idle_item(PSI_SPACING));
    send_section(2, 13'h044, long_a);

    // INPUT 5: interleaved PMTs X1 Y1 X2 Y2 are both rebuilt in turn.
    types = '{8'h1B, 8'h03};
    pids = '{13'h200, 13'h201};
    infos = '{4, 2};
    for (int i = 0; i < 40; i++) begin
      types.push_back(8'h06);
      pids.push_back(13'h2A0 + i);
      infos.push_back(0);
    end
    x = model.pmt_section(16'd9, 5'd0, 13'h200, 1, types, pids, infos);
    types[0] = 8'h02;
    pids[0] = 13'h202;
    infos[0] = 3;
    y = model.pmt_section(16'd10, 5'd0, 13'h202, 2, types, pids, infos);
    for (int round = 0; round < 2; round++) begin
      psi_packets(5, 13'h054, x, px);
      psi_packets(5, 13'h056, y, py);
      send(5, px[0]);
      send(5, py[0]);
      send(5, px[1]);
      send(5, py[1]);
    end

    // INPUTS 3, 4, 6 AND 7: sections that fail, none of which may reach region 1 of output A
    for (int k = 3; k <= 7; k++) begin
      if (k == 5)
        continue;
      bad = model.pmt_section(16'd7, 5'd0, 13'h200, 4 + k, '{8'h1B}, '{13'h200}, '{2});
      if (k == 3)
        bad[bad.size() - 1] ^= 8'h01;
      else begin
        repeat (4) void'(bad.pop_back());
        if (k == 4)
          bad[0] = 8'h03;
        if (k == 6)
          bad[5] = bad[5] & 8'hFE;
        if (k == 7) begin
          bad[6] = 8'h01;
          bad[7] = 8'h01;
        end
        append_crc(bad);
      end
      send(k, idle_item(PACKET_BITS + 100 * k));
      send_section(k, 13'h040, bad);
    end

    // After those: a PMT behind a pointer_field of 9, one with adaptation_field_control 11 that is
    // ignored, and a section of 600 bytes that is too long to be taken.
    send(4, idle_item(PSI_SPACING));
    psi_packets(4, 13'h048, model.pmt_section(16'd12, 5'd0, 13'h200, 2, '{8'h1B}, '{13'h200}, '{1}), pp, 9);
    send(4, pp[0]);
    // Then a rebuilt section over 128 bytes for that region, which keeps its section.
    send(4, idle_item(PSI_SPACING));
    psi_packets(4, 13'h048, model.pmt_section(16'd15, 5'd0, 13'h200, 130, '{8'h1B}, '{13'h200}, '{1}), pp);
    send(4, pp[0]);
    long_six = pp[0];
    send(6, idle_item(PSI_SPACING));
    psi_packets(6, 13'h048, model.pmt_section(16'd13, 5'd0, 13'h200, 2, '{8'h1B}, '{13'h200}, '{1}), pp);
    pp[0].bytes[3] = {pp[0].bytes[3][7:6], 2'b11, pp[0].bytes[3][3:0]};
    send(6, pp[0]);
    types.delete();
    pids.delete();
    infos.delete();
    for (int i = 0; i < 4; i++) begin
      types.push_back(8'h06);
      pids.push_back(13'h2C0 + i);
      infos.push_back(140);
    end
    bad = model.pmt_section(16'd14, 5'd0, 13'h200, 0, types, pids, infos);
    send(7, idle_item(PSI_SPACING));
    send_section(7, 13'h040, bad);

    // The mapping of PID 0x201 changes between the second and third PMT of region 1.
    while (mark.state != REC_COMPLETE)
      #(1000.0);
    wait_ns(15000.0);
    configure(0, '{data_flow(2, 13'h201, 13'h611, 0, 1)});
    wait_all_sent();
    if (!model.section_flag)
      fail("bench: the long section did not set the model's flag");
    expect_region(0, 1, 2, 200000.0);
    expect_region(0, 0, 1, 200000.0);
    expect_region(1, 0, 0, 200000.0);
    expect_region(1, 3, 0, 200000.0);
    expect_region(0, 5, 0, 200000.0);
    expect_region(1, 5, 0, 200000.0);
    expect_region(0, 6, 0, 200000.0);
    if (model.history[0][7].size() != 0)
      fail("bench: the section with adaptation_field_control 11 was taken in the model");
    if (model.history[0][2].size() != 0)
      fail("bench: the long section was stored in the model");
    while (long_six.state != REC_COMPLETE)
      #(1000.0);
    expect_resent(0, 6, long_six.end_ns + model.rebuild_max_ns, 200000.0);
    configure(0, '{cmd_reg_write(8'h07, 32'h0)});
    settle();

    // A new TSID alone rewrites the PAT of its output, which gets the next version.
    configure(0, '{cmd_reg_write(8'h04, 32'h0C0C)});
    expect_region(0, 0, 2, 200000.0);
    configure(0, '{cmd_reg_write(8'h05, 32'h0D0D)});
    expect_region(1, 0, 1, 200000.0);

    // A section that completes while a new TSID rewrites the PAT is rebuilt after it. The TSID
    // command ends 0 and 40 bits before the section on input 6, both on one clock phase.
    for (int attempt = 0; attempt < 2; attempt++) begin
      octets section = model.pmt_section(16'd30, 5'd0, 13'h200, 4 + attempt, '{8'h1B}, '{13'h200}, '{1});
      int    lead = 40 + 8 * section.size() - 96 - 40 * attempt;
      wait_sent(0);
      wait_sent(6);
      wait_ns(model.rebuild_max_ns);
      send(0, idle_item(lead));
      send(0, config_packet('{cmd_reg_write(8'h04, 32'h0E0E + attempt)}));
      psi_packets(6, 13'h048, section, pp);
      send(6, pp[0]);
      wait_sent(0);
      wait_sent(6);
      wait_ns(model.command_max_ns);
      expect_region(0, 0, 3 + attempt, 200000.0);
      expect_region(0, 7, attempt, 200000.0);
    end
    if (model.psi_unsure != 0)
      note($sformatf("PSI timing left %0d open cases (interleaved starts on input 5)", model.psi_unsure));
  endtask

  // SECTIONS PACKED BEHIND A POINTER_FIELD
  // A long section ends in the packet that starts the next one on its PID, ahead of the start.
  // Those bytes complete it, and it is rebuilt. The start behind them finds the buffer waiting for
  // that rebuild and is kept as the next PID, so the short section is rebuilt from its next
  // packet. The PMT comes first, then the PAT, on input 3 after a reset.
  localparam int PACKED_INPUT = 3;

  // A PMT whose program_info is descriptor 0x09 0x01 with the given byte. The unmapped streams
  // come first, and stream 0x090 last, with six bytes of ES_info in a long section.
  function automatic octets packed_pmt(bit [7:0] info, int unmapped);
    bit [7:0]  types[$];
    bit [12:0] pids[$];
    int        infos[$];
    octets     s;
    for (int i = 0; i < unmapped; i++) begin
      types.push_back(8'h06);
      pids.push_back(13'h0A0 + i);
      infos.push_back(0);
    end
    types.push_back(8'h1B);
    pids.push_back(13'h090);
    infos.push_back(unmapped > 0 ? 6 : 0);
    s = model.pmt_section(16'd11, 5'd0, 13'h090, 3, types, pids, infos);
    s[12] = 8'h09;
    s[13] = 8'h01;
    s[14] = info;
    repeat (4) void'(s.pop_back());
    append_crc(s);
    return s;
  endfunction

  task automatic packed_step(bit [12:0] pid, octets first, octets second, int pointer);
    packet_record packets[$];
    psi_packed(PACKED_INPUT, pid, first, second, packets);
    if (packets.size() != 2 || packets[1].bytes[4] != pointer)
      fail($sformatf("bench: the packed sections on PID %h do not end the first behind a pointer_field of %0d", pid, pointer));
    foreach (packets[i])
      send(PACKED_INPUT, packets[i]);
    send(PACKED_INPUT, idle_item(PSI_SPACING));
    wait_sent(PACKED_INPUT);
  endtask

  task automatic single_step(bit [12:0] pid, octets section);
    send_section(PACKED_INPUT, pid, section);
    send(PACKED_INPUT, idle_item(PSI_SPACING));
    wait_sent(PACKED_INPUT);
  endtask

  task automatic test_packed_sections();
    int        k = PACKED_INPUT;
    octets     long_pmt = packed_pmt(8'hA1, 40);
    octets     short_pmt = packed_pmt(8'hB2, 0);
    octets     short_pat = model.pat_section(16'd3, 5'd2, '{16'd11}, '{13'h080});
    bit [15:0] programs[$] = '{16'd11};
    bit [12:0] pids[$] = '{13'h080};
    bit [7:0]  running;
    wait_all_sent();
    chip_reset(4.0);
    wait_ready();
    configure(0, '{cmd_reg_write(8'h02, 32'd9), pmt_flow(k, 13'h080, 13'h880, 0, 1, 16'd11),
                   pmt_flow(k, 13'h081, 13'h881, 0, 2, 16'd12), data_flow(k, 13'h090, 13'h890, 0, 3)}, 1);
    // Only input 3 runs on, which saves simulation time.
    running = in_running;
    in_running = 8'(1 << k);
    send_section(k, 13'h000, model.pat_section(16'd3, 5'd0, '{16'd11}, '{13'h080}));
    repeat (3) send(k, data_packet(k, 13'h1FFF));

    // PMT of 230 bytes, its last 47 ahead of the start
    if (long_pmt.size() != 230)
      fail($sformatf("bench: the long PMT has %0d bytes", long_pmt.size()));
    packed_step(13'h080, long_pmt, short_pmt, 47);
    expect_region(0, 1, 0, 100000.0);
    if (model.history[0][1].size() != 1 || model.history[0][1][0].bytes[14] != 8'hA1)
      fail("bench: the model did not rebuild the long PMT");
    single_step(13'h080, short_pmt);
    expect_region(0, 1, 1, 100000.0);

    // PAT of 216 bytes, its last 33 ahead of the start, with programme 12 among them
    for (int i = 0; i < 49; i++) begin
      programs.push_back(16'd100 + 16'(i));
      pids.push_back(13'h100 + 13'(i));
    end
    programs.push_back(16'd12);
    pids.push_back(13'h081);
    packed_step(13'h000, model.pat_section(16'd3, 5'd1, programs, pids), short_pat, 33);
    expect_region(0, 0, 1, 100000.0);
    if (model.history[0][0].size() != 2 || model.history[0][0][1].bytes.size() != 20)
      fail("bench: the model's PAT does not list programmes 11 and 12");
    single_step(13'h000, short_pat);
    expect_region(0, 0, 2, 100000.0);
    in_running = running;
  endtask

  // RESETS
  task automatic configure_all(int from, int out_of_even);
    bit [63:0] c[$];
    for (int k = 0; k < 8; k++)
      c.push_back(data_flow(k, 13'h100 + k, 13'h700 + k, (k + out_of_even) % 2, k));
    configure(from, c);
  endtask

  task automatic test_resets();
    bit [63:0]    c[$];
    packet_record p;
    packet_record sec[$];
    octets        pmt;
    wait_ready();
    configure_all(0, 0);
    configure(0, '{pmt_flow(3, 13'h033, 13'h034, 0, 1, 16'd30), cmd_reg_write(8'h02, 32'd10), cmd_reg_write(8'h00, 32'd30)});

    // SOFT_RESET of input 3 in the middle of a data packet, between the two packets of a section
    pmt = model.pmt_section(16'd3, 5'd0, 13'h103, 0, '{8'h06, 8'h06, 8'h06, 8'h06, 8'h06, 8'h06, 8'h06, 8'h06},
                            '{13'h103, 13'h2B1, 13'h2B2, 13'h2B3, 13'h2B4, 13'h2B5, 13'h2B6, 13'h2B7}, '{20, 20, 20, 20, 20, 20, 20, 20});
    stagger(1, 7);
    for (int k = 1; k < 8; k++)
      traffic(k, '{13'h100 + k}, 2);
    psi_packets(3, 13'h033, pmt, sec);
    send(3, sec[0]);
    send(3, data_packet(3, 13'h103));
    p = last_queued(3);
    wait_bits(3, p, 300);
    send(0, config_packet('{cmd_soft_reset(8'h08)}));
    wait_sent(0);
    send(3, sec[1]);
    for (int k = 1; k < 8; k++)
      traffic(k, '{13'h100 + k}, 2);
    wait_all_sent();
    drain(100000.0);

    // The packet right after an input's own soft reset may be ignored, the next one is taken.
    // Inputs 6 to 3 each take one gap after their reset, all at once.
    for (int gap = 0; gap < 4; gap++) begin
      int k = 6 - gap;
      c.delete();
      for (int i = 0; i < 22; i++)
        c.push_back(cmd_reg_write(8'h06, 32'hFF));
      c.push_back(cmd_soft_reset(8'(1 << k)));
      send(k, config_packet(c));
      if (gap > 0)
        send(k, idle_item(1 << (2 * gap + 1)));
      send(k, data_packet(k, 13'h100 + k));
      send(k, data_packet(k, 13'h100 + k));
    end
    wait_all_sent();
    drain(100000.0);

    // rst_n alone in mid-traffic, and a configuration packet in the first cycle after it
    stagger(0, 7);
    for (int k = 0; k < 8; k++)
      traffic(k, '{13'h100 + k}, 2);
    p = last_queued(5);
    wait_bits(5, p, 700);
    chip_reset(4.0);
    for (int k = 0; k < 8; k++)
      tx_queue[k].delete();
    send(1, config_packet('{data_flow(1, 13'h150, 13'h750, 0, 0)}));
    // Packets that start during the flow table erase are ignored whole, so none of these commands runs.
    for (int k = 0; k < 8; k++)
      if (k != 1) begin
        tx_item[k] = null;
        send(k, idle_item(20 + 30 * k));
        send(k, config_packet('{data_flow(k, 13'h150, 13'h750, 0, 0), {8'hFF, 56'h0}}));
      end
    wait_sent(1);
    wait_ready();
    for (int k = 0; k < 8; k++)
      traffic(k, '{13'h100 + k, 13'h150}, 2);
    wait_all_sent();
    wait_ns(5000.0);
    configure_all(0, 1);
    stagger(1, 7);
    for (int k = 0; k < 8; k++)
      traffic(k, '{13'h100 + k}, 1);
    wait_all_sent();
    drain(100000.0);

    // SOFT_RESET and rst_n together, both at their shortest
    stagger(1, 7);
    for (int k = 1; k < 8; k++)
      traffic(k, '{13'h100 + k}, 1);
    p = last_queued(5);
    wait_bits(5, p, 500);
    send(0, config_packet('{cmd_soft_reset(8'h20)}));
    p = last_queued(0);
    wait_bits(0, p, 96);
    wait_ns(150.0 + $urandom_range(300));
    chip_reset(4.0);
    for (int k = 0; k < 8; k++)
      tx_queue[k].delete();
    wait_ready();
    configure_all(0, 0);
    stagger(1, 7);
    for (int k = 0; k < 8; k++)
      traffic(k, '{13'h100 + k}, 1);
    wait_all_sent();
    drain(100000.0);
  endtask

  // Reset edges swept across the crossing of one input FIFO word.
  int sweep_steps = 8;

  task automatic test_reset_sweep();
    packet_record p;
    wait_ready();
    configure_all(1, 0);
    for (int i = 0; i < sweep_steps; i++) begin
      send(0, data_packet(0, 13'h100));
      p = last_queued(0);
      wait_bits(0, p, 190);
      while (p.taken < 192)
        #(0.5);
      #(in_period[0] / 2.0 + i * core_period / 2.0 + $urandom_range(100) * 0.01);
      chip_reset(4.0);
      tx_queue[0].delete();
      wait_ready();
      configure_all(1, i);
      for (int k = 0; k < 8; k++)
        if (k != 1)
          send(k, data_packet(k, 13'h100 + k));
      wait_all_sent();
      drain(60000.0);
    end
    for (int i = 0; i < sweep_steps; i++) begin
      send(0, data_packet(0, 13'h100));
      send(0, data_packet(0, 13'h100));
      p = last_queued(0);
      send(0, data_packet(0, 13'h100));
      wait_bits(0, p, 192 + 4 * i);
      send(1, config_packet('{cmd_soft_reset(8'h01)}));
      wait_all_sent();
      drain(60000.0);
    end
  endtask

  // 200 ABORTS, THEN EVERY SLOT
  int abort_target = 200;

  task automatic test_aborts();
    bit [63:0] c[$];
    octets     pat;
    octets     pmt;
    wait_ready();
    // Inputs 1 to 7 have a flow to either output, so that the rounds of the soft reset case
    // fill both outputs alike.
    for (int k = 0; k < 8; k++)
      c.push_back(data_flow(k, 13'h100 + k, 13'h700 + k, k % 2, k, 0));
    for (int k = 1; k < 8; k++)
      c.push_back(data_flow(k, 13'h180 + k, 13'h780 + k, 1 - k % 2, k, 0));
    c.push_back(pmt_flow(0, 13'h020, 13'h021, 0, 1, 16'd1));
    c.push_back(pmt_flow(0, 13'h022, 13'h023, 1, 1, 16'd2));
    c.push_back(cmd_reg_write(8'h00, SLOTS));
    c.push_back(cmd_reg_write(8'h01, SLOTS));
    configure(0, c);
    pat = model.pat_section(16'h0001, 5'd0, '{16'd1, 16'd2}, '{13'h020, 13'h022});
    pmt = model.pmt_section(16'd1, 5'd0, 13'h101, 0, '{8'h1B}, '{13'h101}, '{0});
    send_section(0, 13'h000, pat);
    send(0, idle_item(4 * PACKET_BITS));
    send_section(0, 13'h020, pmt);
    send(0, idle_item(4 * PACKET_BITS));
    wait_sent(0);

    // short packets on inputs 1 to 7, soft resets of all seven from input 0
    stagger(1, 7);
    while (aborts < abort_target) begin
      for (int k = 1; k < 8; k++)
        if (tx_queue[k].size() < 2) begin
          packet_record p = data_packet(k, 13'h100 + k);
          p.bits = 8 * $urandom_range(8, 120);
          send(k, p);
        end
      if (input_idle(0)) begin
        c.delete();
        for (int i = 0; i < 23; i++)
          c.push_back(i % 6 == 0 ? cmd_soft_reset(8'hFE) : cmd_reg_write(8'h06, 32'hFF));
        send(0, config_packet(c));
      end
      #(4.0 * in_period[1]);
    end
    for (int k = 1; k < 8; k++)
      send(k, data_packet(k, 13'h1FFF));
    wait_all_sent();
    $display("aborts: %0d, %0d of them by soft reset", aborts, soft_reset_aborts);

    // Both outputs send PSI at every boundary, so every data packet stays in the buffer. Each
    // quota is the slot count, so the first drop comes when all slots are held. The buffer is
    // then emptied through both outputs at once.
    configure(0, '{cmd_reg_write(8'h02, 32'd1), cmd_reg_write(8'h03, 32'd1)});
    stagger(0, 7);
    for (int k = 0; k < 8; k++)
      traffic(k, '{13'h100 + k}, (SLOTS + 8) / 8);
    wait_all_sent();
    configure(0, '{cmd_reg_write(8'h02, 32'd0), cmd_reg_write(8'h03, 32'd0)});
    drain(400000.0 * SLOTS / 85.0);
    reset_returns();
    finish_records();
    if (first_drop_all < 0)
      fail($sformatf("no packet was dropped, so the %0d slots were not reached", SLOTS));
    else
      $display("first drop with at most %0d slots held", first_drop_all);
  endtask

  // SLOTS RETURNED BY SOFT RESETS
  // The outputs hold their packets again while inputs 1 to 7 fill the buffer, seven slots a round.
  // After the whole packets of a round each input starts a short packet, which takes one of the
  // next free slots and is ended by a soft reset of all seven. Slots are taken lowest first, so
  // the resets return slots 7 to SLOTS - 2, and the fill before this one has freed every slot
  // through the outputs. The packets that then fill the buffer must find all of them.
  task automatic reset_returns();
    packet_record short_packets[8];
    packet_record p;
    int           held = 0;
    int           count;
    configure(0, '{cmd_reg_write(8'h02, 32'd1), cmd_reg_write(8'h03, 32'd1)});
    while (held + 14 <= SLOTS) begin
      for (int k = 1; k < 8; k++)
        send(k, data_packet(k, (held % 2 ? 13'h180 : 13'h100) + k));
      for (int k = 1; k < 8; k++) begin
        short_packets[k] = data_packet(k, 13'h100 + k);
        short_packets[k].bits = 96;
        send(k, short_packets[k]);
      end
      for (int k = 1; k < 8; k++)
        wait_bits(k, short_packets[k], 96);
      wait_ns(model.lookup_max_ns);
      send(0, config_packet('{cmd_soft_reset(8'hFE)}));
      p = last_queued(0);
      wait_bits(0, p, 96);
      wait_ns(model.soft_reset_max_ns + 18.0 * model.max_bit_period());
      held += 7;
    end

    // A null packet start on each input ends the record of its short packet, which the bench
    // would otherwise count as holding a slot while the buffer fills.
    for (int k = 1; k < 8; k++) begin
      p = data_packet(k, 13'h1FFF);
      p.bits = 32;
      send(k, p);
    end
    wait_all_sent();
    wait_ns(model.soft_reset_max_ns + 18.0 * model.max_bit_period());

    count = SLOTS + 1 - held;
    stagger(1, 7);
    for (int i = 0; i < count; i++)
      send(i % 7 + 1, data_packet(i % 7 + 1, (i / 7 % 2 ? 13'h180 : 13'h100) + i % 7 + 1));
    p = last_queued((count - 1) % 7 + 1);
    wait_all_sent();
    wait_ns(model.join_max_ns + 64.0 * core_period);
    configure(0, '{cmd_reg_write(8'h02, 32'd0), cmd_reg_write(8'h03, 32'd0)});
    drain(400000.0 * SLOTS / 85.0);
    if (p.observed)
      fail($sformatf("packet %0d, the one after the last free slot once the soft resets had returned theirs, was forwarded", p.id));
  endtask

  // OUTPUT A OVERLOADED, OUTPUT B UNTOUCHED, THEN EVERY SLOT HELD BY OUTPUT A
  task automatic test_quota();
    bit [63:0]    c[$];
    octets        pat;
    octets        pmt;
    int           held;
    int           count;
    int           checked;
    int           wrong;
    int           errors_before;
    real          quiet;
    real          release_ns;
    packet_record filled[$];
    packet_record left[$];
    wait_ready();
    for (int k = 0; k < 8; k++)
      c.push_back(data_flow(k, 13'h100 + k, 13'h700 + k, k / 6, k % 4, 0));
    c.push_back(pmt_flow(0, 13'h020, 13'h021, 0, 1, 16'd1));
    c.push_back(pmt_flow(0, 13'h022, 13'h023, 1, 1, 16'd2));
    configure(0, c);
    pat = model.pat_section(16'h0001, 5'd0, '{16'd1, 16'd2}, '{13'h020, 13'h022});
    send_section(0, 13'h000, pat);
    send(0, idle_item(4 * PACKET_BITS));
    wait_sent(0);

    // Inputs 0 to 5 send output A at least six packets more than its quota, while inputs 6 and 7
    // send as many each to output B.
    configure(0, '{cmd_reg_write(8'h02, 32'd1)});
    held = model.quota[0];
    count = held / 6 + 2;
    stagger(0, 7);
    for (int k = 0; k < 8; k++)
      traffic(k, '{13'h100 + k}, count);
    wait_all_sent();

    // Output A's quota is raised to the slot count and inputs 6 and 7 move to output A, whose
    // data PSI still holds back. Once output B is empty, the eight inputs send as many packets
    // as there are slots left, and one more, which is dropped.
    quiet = $realtime + model.join_max_ns + 8.0 * model.max_bit_period() + (64.0 + 376.0) * core_period;
    while (null_start_ns[1] < quiet)
      #(47.0 * core_period);
    c.delete();
    c.push_back(cmd_reg_write(8'h00, SLOTS));
    for (int k = 6; k < 8; k++)
      c.push_back(data_flow(k, 13'h100 + k, 13'h700 + k, 0, k % 4, 0));
    // Input 0 must be idle again, so that the last packet queued is the last looked up.
    configure(0, c, 1);
    count = SLOTS + 1 - held;
    stagger(0, 7);
    for (int i = 0; i < count; i++) begin
      send(i % 8, data_packet(i % 8, 13'h100 + i % 8));
      filled.push_back(last_queued(i % 8));
    end
    wait_all_sent();
    wait_ns(model.join_max_ns + 64.0 * core_period);

    // PSI off, and every held packet leaves
    release_ns = $realtime;
    configure(1, '{cmd_reg_write(8'h02, 32'd0)});
    drain((SLOTS + 10) * 376.0 * core_period + 100000.0);
    errors_before = errors;
    finish_records();
    if (dropped_per_output[0] == 0)
      fail("output A was not overloaded");
    if (dropped_per_output[1] != 0)
      fail($sformatf("output B dropped %0d packets while output A was overloaded", dropped_per_output[1]));
    checked = exact_slots(wrong);
    foreach (filled[i])
      if (filled[i].ready != READY || filled[i].unsure || filled[i].state != REC_COMPLETE)
        fail($sformatf("bench: packet %0d that fills the slots was not taken whole", filled[i].id));
    if (filled[$].observed)
      fail($sformatf("packet %0d, the one after the last free slot, was forwarded", filled[$].id));
    foreach (all_records[i])
      if (all_records[i].observed && all_records[i].out == 0 && all_records[i].out_start_ns > release_ns)
        left.push_back(all_records[i]);
    if (left.size() != SLOTS)
      fail($sformatf("%0d packets of output A left after PSI stopped, not %0d", left.size(), SLOTS));
    foreach (left[i]) begin
      int earlier_in = 0;
      int earlier_out = 0;
      foreach (left[j]) begin
        if (left[j].end_ns < left[i].end_ns)
          earlier_in++;
        if (left[j].out_start_ns < left[i].out_start_ns)
          earlier_out++;
      end
      if (earlier_in != earlier_out) begin
        fail($sformatf("packet %0d left output A as number %0d of the held packets, but arrived as number %0d", left[i].id,
                       earlier_out + 1, earlier_in + 1));
        break;
      end
    end
    $display("slots: output A held %0d packets and was sent %0d more, %0d lookups known exactly", held, count, checked);
    $display("FIGURE slots %0d", errors == errors_before ? most_held() : 0);
  endtask

  // BUDGET WRITE AROUND A BOUNDARY
  // Each step sends one packet to each of queues 3, 4 and 7 of output A, all ending together 24
  // core cycles after a boundary. None of them takes part in that boundary, and all three take
  // part in the next one, B, with one arrival stamp s. BUDGET_A[3] = 2 and BUDGET_A[7] = 5 give
  // deadlines s + 32 and s + 80. BUDGET_A[4] is written 0 well before B and 4,000 with its last
  // bit at the pin a given offset from B's grant, which gives s or s + 64,000. Output A must send
  // queues 4, 3, 7 (old budget at B) or 3, 7, 4 (new budget), and 4 first where the write ends
  // after B's first byte is at the pins.
  // The offsets run from -150 to +150 core cycles in steps of 4. Every one from -62 to +18 is
  // taken, and every fifth of the rest, which keeps the run short; +budget_spread=1 takes all 76.
  // Steps alternate between inputs 3, 4, 7 and 0, 1, 2 for the packets and between inputs 5 and
  // 6 for the writes, so that a step starts every four boundaries.
  int        budget_spread = 5;
  bit        sweep_log = 0;
  real       sweep_grant_ns[$];     // output A packets while the sweep runs
  bit [12:0] sweep_pid[$];

  localparam int BUDGET_WRITE_BIT = 32 + 5 * 64 - 1;   // last bit of the fifth command
  localparam int SWEEP_LEAD = 376 - 24;                 // core cycles from the packets' end to B's grant

  // Step n of an input from the falling edge at from_ns has its bit taken at from_ns + (n + 1.5) bit periods.
  task automatic place(int k, packet_record item, int bit_index, real t, real from_ns, ref int cursor[8]);
    int start = int'((t - from_ns) / in_period[k] - 1.5) - bit_index;
    if (start - cursor[k] < 1)
      $fatal(1, "bench: budget sweep items overlap on input %0d", k);
    send(k, idle_item(start - cursor[k]));
    send(k, item);
    cursor[k] = start + item.bits;
  endtask

  function automatic bit [12:0] sweep_new_pid(int set, int queue);
    return 13'h600 + 13'(16 * set + queue);
  endfunction

  // Queue of the output A packet granted at grant_ns, or -1 for any other packet.
  function automatic int sent_queue(real grant_ns, int set);
    foreach (sweep_grant_ns[i])
      if (sweep_grant_ns[i] > grant_ns - core_period / 2.0 && sweep_grant_ns[i] < grant_ns + core_period / 2.0)
        for (int q = 0; q < 16; q++)
          if (sweep_pid[i] == sweep_new_pid(set, q))
            return q;
    return -1;
  endfunction

  task automatic test_budget_sweep();
    int           inputs[2][3] = '{'{3, 4, 7}, '{0, 1, 2}};
    int           queues[3] = '{3, 4, 7};
    int           offsets[$];
    int           cursor[8] = '{default: 0};
    real          boundary = 376.0 * core_period;
    real          first_grant;
    real          from_ns;
    real          grants[$];
    packet_record writes[$];
    bit [63:0]    c[$];
    int           old_first = 0;
    int           new_first = 0;
    for (int n = 0; n < 76; n++)
      if (n % budget_spread == 0 || -150 + 4 * n >= -62 && -150 + 4 * n <= 18)
        offsets.push_back(-150 + 4 * n);
    for (int k = 0; k < 8; k++)
      if (in_driver[k] != in_driver[0] || in_period[k] != in_period[0])
        $fatal(1, "bench: the budget sweep needs every input on one clock and phase");
    if ((SWEEP_LEAD - 64) * core_period < model.join_max_ns + 8.0 * in_period[0])
      $fatal(1, "bench: the budget sweep's packets may join their queues too late for B");
    for (int set = 0; set < 2; set++)
      for (int j = 0; j < 3; j++)
        c.push_back(data_flow(inputs[set][j], 13'h500 + queues[j], sweep_new_pid(set, queues[j]), 0, queues[j], 0));
    c.push_back(cmd_reg_write(8'h83, 32'd2));
    c.push_back(cmd_reg_write(8'h87, 32'd5));
    c.push_back(cmd_reg_write(8'h84, 32'd4000));
    configure(0, c, 1);
    wait_all_sent();

    // SCHEDULE
    // Every item is placed now on the bit grid, from the falling edge that drives the next bit.
    @(bits_driven);
    from_ns = $realtime;
    first_grant = last_sync_ns[0] - 10.0 * core_period;
    first_grant += boundary * $ceil((from_ns + SWEEP_LEAD * core_period + 1510.0 * in_period[0] - first_grant) / boundary);
    foreach (offsets[i]) begin
      int           set = i % 2;
      real          grant = first_grant + 4.0 * i * boundary;
      // Three writes of LOCK_MASK as it stands put the two budget writes 3.2 us apart.
      packet_record write = config_packet('{cmd_reg_write(8'h84, 32'd0), cmd_reg_write(8'h06, 32'hFF),
                                            cmd_reg_write(8'h06, 32'hFF), cmd_reg_write(8'h06, 32'hFF),
                                            cmd_reg_write(8'h84, 32'd4000)});
      for (int j = 0; j < 3; j++) begin
        int k = inputs[set][j];
        place(k, data_packet(k, 13'h500 + queues[j]), PACKET_BITS - 1, grant - SWEEP_LEAD * core_period, from_ns, cursor);
      end
      place(5 + set, write, BUDGET_WRITE_BIT, grant + offsets[i] * core_period, from_ns, cursor);
      grants.push_back(grant);
      writes.push_back(write);
    end
    sweep_log = 1;
    wait_all_sent();
    if (grants[$] + 4.0 * boundary > $realtime)
      wait_ns(grants[$] + 4.0 * boundary - $realtime);
    sweep_log = 0;

    // OUTCOME AT THE PINS
    foreach (grants[i]) begin
      int  sent[3];
      real write_ns = writes[i].start_ns + BUDGET_WRITE_BIT * in_period[5 + i % 2];
      real offset = (write_ns - grants[i]) / core_period;
      for (int j = 0; j < 3; j++)
        sent[j] = sent_queue(grants[i] + j * boundary, i % 2);
      if (sent[0] == 4 && sent[1] == 3 && sent[2] == 7)
        old_first++;
      else if (sent[0] == 3 && sent[1] == 7 && sent[2] == 4) begin
        new_first++;
        if (write_ns > grants[i] + 10.0 * core_period)
          fail($sformatf("output A sent queue 3 first at %0.1f ns, though BUDGET_A[4] = 4,000 was written %0.1f core cycles after the grant",
                         grants[i], offset));
      end else
        fail($sformatf("output A sent queues %0d, %0d, %0d from %0.1f ns, not 4, 3, 7 or 3, 7, 4, with BUDGET_A[4] = 4,000 written %0.1f core cycles from the grant%s",
                       sent[0], sent[1], sent[2], grants[i], offset, sent[0] == 7 ? " (queue 7 first while queues 3 and 4 waited)" : ""));
    end
    $display("budget sweep: %0d offsets from %0d to %0d core cycles, old budget at %0d, new budget at %0d",
             offsets.size(), offsets[0], offsets[$], old_first, new_first);
    drain(100000.0);
  endtask

  // RATE BOUND WITH PSI
  // 8 x 39,060 + 10^6 / 50,000 = 312,500 exactly. The steps take turns on the five inputs that
  // carry no data here, so that a step does not wait for the rest of the packet before it.
  int rate_inputs[5] = '{4, 5, 6, 7, 0};
  int rate_turn = 0;

  task automatic rate_step(bit [63:0] command, int wanted);
    bit [63:0] c[$];
    c.push_back(command);
    configure(rate_inputs[rate_turn], c);
    rate_turn = (rate_turn + 1) % 5;
    if (model.expect_alarm != wanted)
      fail($sformatf("bench: rate step expected alarm %0d, model has %0d", wanted, model.expect_alarm));
    settle();
  endtask

  // A RATE CHANGE DURING A LOAD CHECK
  // Input 1 rewrites a data flow of output A 23 times while input 2, on a clock 4% slower, turns
  // PSI of output A on and off. Each interval write comes about 32 ns later after its flow write
  // than the one before, so the writes sweep across the load checks that the flow writes start.
  // The load stays far below the bound, so status_alarm must not move.
  task automatic rate_during_check();
    bit [63:0] flows[$];
    bit [63:0] intervals[$];
    real       unsure_before = model.alarm_unsure_until;
    for (int i = 0; i < 23; i++) begin
      flows.push_back(data_flow(1, 13'h181, 13'h781, 0, 0, 0, i % 2 ? 16'd200 : 16'd100));
      intervals.push_back(cmd_reg_write(8'h02, i % 2 ? 32'd0 : 32'd50000));
    end
    send(1, config_packet(flows));
    send(2, config_packet(intervals));
    wait_sent(1);
    wait_sent(2);
    wait_ns(model.command_max_ns + 2000.0);
    if (model.alarm_unsure_until != unsure_before || model.expect_alarm)
      fail("bench: the load check case did not hold the alarm low in the model");
    configure(0, '{cmd_flow_delete(3'd1, 13'h181), cmd_reg_write(8'h02, 32'd0)});
  endtask

  // RATE SUM AT ITS WIDTH
  // 1,024 flows at 65,535 on output A come to 2^26 - 1,024, which just fits 26 bits. One more
  // flow at 1,025 follows them on input 0. The 2K takes it, across 2^26, and then moves it to
  // output B. The base has no room for it, and moves one of the 1,024 to output B instead.
  // After a reset a flow of output B at 39,062 must leave the alarm low, whatever the sum of
  // output B held before.
  task automatic rate_sum_width();
    bit [63:0] c[8][$];
    int        index = FLOW_SETS > 512 ? 1 : 2;
    chip_reset(4.0);
    wait_ready();
    for (int i = 0; i < 1024; i++)
      c[i % 5].push_back(capacity_flow(i % FLOW_SETS, i / FLOW_SETS, 0, 16'hFFFF));
    c[0].push_back(capacity_flow(0, index, 0, 16'd1025));
    configure_in_step(c, 20);
    if (model.rate_sum[0] != (FLOW_SETS > 512 ? 67108865.0 : 67107840.0))
      fail($sformatf("bench: output A's rate sum is %0.0f in the model", model.rate_sum[0]));
    settle();
    configure(0, '{FLOW_SETS > 512 ? capacity_flow(0, index, 1, 16'd1025) : capacity_flow(0, 0, 1, 16'hFFFF),
                   cmd_reg_write(8'h07, 32'h0)});
    settle();
    chip_reset(4.0);
    wait_ready();
    rate_step(data_flow(7, 13'h107, 13'h707, 1, 0, 0, 16'd39062), 0);
  endtask

  // STATUS_ALARM THROUGH COMMANDS THAT KEEP THE LOAD OVER THE BOUND
  // While alarm_hold is set, status_alarm is taken at every core_clk rising edge and must be high.
  bit  alarm_hold = 0;
  int  alarm_hold_cycles = 0;
  int  alarm_low_cycles = 0;
  real alarm_low_ns = 0.0;

  always @(posedge core_clk)
    if (alarm_hold)
      alarm_hold_cycles++;

  always @(posedge core_clk)
    if (alarm_hold && status_alarm !== 1'b1) begin
      if (alarm_low_cycles == 0)
        alarm_low_ns = $realtime;
      alarm_low_cycles++;
    end else if (alarm_low_cycles > 0) begin
      fail($sformatf("status_alarm low for %0d core cycles from %0.1f ns, while the load stayed over the bound",
                     alarm_low_cycles, alarm_low_ns));
      alarm_low_cycles = 0;
    end

  task automatic alarm_kept(bit [63:0] command);
    real unsure_before = model.alarm_unsure_until;
    rate_step(command, 1);
    if (model.alarm_unsure_until != unsure_before)
      fail("bench: the model let status_alarm move through a command that keeps the load over the bound");
  endtask

  // A flow of output A lowered, rewritten unchanged and moved to output B, all over the bound.
  // Then output A at 12 us of PSI and 33,000 in two flows, 347,333 in all and 339,333 without
  // the smaller flow, which is rewritten unchanged.
  task automatic alarm_through_rewrites();
    chip_reset(4.0);
    wait_ready();
    rate_step(data_flow(0, 13'h101, 13'h701, 0, 0, 0, 16'd65535), 1);
    alarm_hold = 1;
    alarm_kept(data_flow(0, 13'h101, 13'h701, 0, 0, 0, 16'd50000));
    alarm_kept(data_flow(0, 13'h101, 13'h701, 0, 0, 0, 16'd50000));
    alarm_kept(data_flow(0, 13'h101, 13'h701, 1, 0, 0, 16'd50000));
    alarm_hold = 0;
    rate_step(cmd_flow_delete(3'd0, 13'h101), 0);
    rate_step(cmd_reg_write(8'h02, 32'd12), 0);
    rate_step(data_flow(1, 13'h102, 13'h702, 0, 1, 0, 16'd32000), 1);
    alarm_hold = 1;
    alarm_kept(data_flow(2, 13'h103, 13'h703, 0, 2, 0, 16'd1000));
    alarm_kept(data_flow(2, 13'h103, 13'h703, 0, 2, 0, 16'd1000));
    alarm_hold = 0;
    $display("status_alarm taken in %0d core cycles through five rewrites over the bound", alarm_hold_cycles);
  endtask

  // A FLOW MOVE ACROSS A LOAD CHECK
  // Output A holds 19,061 with PSI at 50,000 and output B holds 20,000. A flow of 20,000 moves
  // between them 23 times from input 2 while input 1 rewrites PSI_INTERVAL_B, which starts a load
  // check without a rate step. Input 2 runs 4% slow, so each move comes about 32 ns later after
  // its interval write than the one before, and the moves cover about 90 core cycles of the check.
  // The load is 312,508 on A or 320,000 on B wherever the flow is, so status_alarm must stay high.
  task automatic move_during_check();
    bit [63:0] moves[$];
    bit [63:0] checks[$];
    real       unsure_before;
    int        cycles_before;
    chip_reset(4.0);
    wait_ready();
    configure(0, '{cmd_reg_write(8'h02, 32'd50000), data_flow(0, 13'h111, 13'h711, 0, 0, 0, 16'd19061),
                   data_flow(0, 13'h112, 13'h712, 1, 0, 0, 16'd20000), data_flow(0, 13'h113, 13'h713, 1, 1, 0, 16'd20000)});
    if (!model.expect_alarm)
      fail("bench: the move case starts with the alarm low in the model");
    settle();

    // SWEEP
    for (int i = 0; i < 23; i++) begin
      moves.push_back(data_flow(0, 13'h113, 13'h713, i % 2, 1, 0, 16'd20000));
      checks.push_back(cmd_reg_write(8'h03, 32'd0));
    end
    unsure_before = model.alarm_unsure_until;
    cycles_before = alarm_hold_cycles;
    alarm_hold = 1;
    send(1, config_packet(checks));
    send(2, config_packet(moves));
    wait_sent(1);
    wait_sent(2);
    wait_ns(model.command_max_ns + 2000.0);
    alarm_hold = 0;
    if (model.alarm_unsure_until != unsure_before || !model.expect_alarm)
      fail("bench: the model let status_alarm move through a flow move that keeps the load over the bound");
    $display("status_alarm taken in %0d core cycles through 23 moves across load checks", alarm_hold_cycles - cycles_before);
  endtask

  task automatic test_rate();
    wait_ready();
    rate_during_check();
    rate_step(cmd_reg_write(8'h02, 32'd50000), 0);
    rate_step(data_flow(1, 13'h101, 13'h701, 0, 0, 0, 16'd20000), 0);
    rate_step(data_flow(2, 13'h102, 13'h702, 0, 1, 0, 16'd19000), 0);
    rate_step(data_flow(3, 13'h103, 13'h703, 0, 2, 0, 16'd60), 0);
    rate_step(data_flow(4, 13'h104, 13'h704, 0, 3, 0, 16'd1), 1);
    rate_step(cmd_flow_delete(3'd4, 13'h104), 0);
    rate_step(data_flow(3, 13'h103, 13'h703, 0, 2, 0, 16'd61), 1);
    rate_step(data_flow(3, 13'h103, 13'h703, 0, 2, 0, 16'd60), 0);
    rate_step(cmd_reg_write(8'h02, 32'd25000), 1);
    rate_step(cmd_reg_write(8'h02, 32'd50000), 0);
    rate_step(cmd_reg_write(8'h02, 32'd0), 0);
    rate_step(pmt_flow(5, 13'h105, 13'h705, 0, 1, 16'hFFFF), 0);
    rate_step(cmd_flow_write(3'd6, 13'h106, 13'h706, 1'b0, 6'd4, 2'd2, 1'b0, 16'hFFFF), 0);
    rate_step(data_flow(7, 13'h107, 13'h707, 1, 0, 0, 16'd39063), 1);
    rate_step(data_flow(7, 13'h107, 13'h707, 1, 0, 0, 16'd39062), 0);
    rate_step(cmd_reg_write(8'h03, 32'd250000 / 1000), 1);
    rate_step(cmd_reg_write(8'h03, 32'd0), 0);
    stagger(1, 3);
    for (int k = 1; k < 4; k++)
      traffic(k, '{13'h100 + k}, 3);
    wait_all_sent();
    drain(100000.0);
    rate_sum_width();
    alarm_through_rewrites();
    move_during_check();
  endtask

  // SLOWEST INPUT
  // The configuring input stops its clock once done, which the pins allow and which leaves the
  // core and the 1 MHz input as the only clocks to simulate.
  task automatic test_slow();
    wait_ready();
    traffic(4, '{13'h104}, 1, 1);
    configure(0, '{data_flow(4, 13'h104, 13'h704, 1, 0, 1)}, 1);
    in_running[0] = 0;
    wait_all_sent();
    drain(100000.0);
    if (pcr_checked < 1)
      fail("the slow input gave no PCR check");
    $display("FIGURE pcr_error_ticks %0.2f", pcr_error_max);
  endtask

  // INPUT FAULTS
  task automatic test_input();
    bit [63:0]    c[$];
    packet_record p;
    wait_ready();
    for (int k = 0; k < 8; k++)
      c.push_back(data_flow(k, 13'h100 + k, 13'h700 + k, k % 2, k, k != 7));
    c.push_back(cmd_flow_write(3'd4, 13'h1A4, 13'h7A4, 1'b0, 6'd4, 2'd2, 1'b1, 16'd1));
    c.push_back(data_flow(6, 13'h1B6, 13'h7B6, 0, 9));
    c.push_back(data_flow(7, 13'h1C7, 13'h7C7, 0, 10, 0));
    configure(0, c);
    stagger(0, 7);
    for (int i = 0; i < 6; i++) begin
      // gaps anywhere, with noise on data and sync while valid is low
      p = data_packet(0, 13'h100, i % 2);
      p.gap_permille = 300;
      p.noise = 1;
      send(0, p);
      send(0, idle_item(40, 1));
      // a short packet that has written words, then a whole one
      if (i == 2) begin
        p = data_packet(0, 13'h100);
        p.bits = 700;
        send(0, p);
        send(0, data_packet(0, 13'h100, 1));
      end
      // sync losses
      p = data_packet(1, 13'h101, 1);
      p.bytes[0] = 8'h07;
      send(1, p);
      send(1, data_packet(1, 13'h101, 1));
      // short packets of every length class
      p = data_packet(2, 13'h102);
      p.bits = i == 0 ? 5 : i == 1 ? 20 : i == 2 ? 40 : i == 3 ? 100 : i == 4 ? 800 : 1503;
      send(2, p);
      send(2, data_packet(2, 13'h102, 1));
      // bits after a complete packet, then a flow miss
      send(3, data_packet(3, 13'h103));
      send(3, junk_item(37 + 100 * i));
      send(3, data_packet(3, 13'h1C4 + i));
      // drop flows
      send(4, data_packet(4, 13'h1A4, 1));
      send(4, data_packet(4, 13'h104));
      // every PCR case, and null packets
      send(5, data_packet(5, 13'h105, i == 5 ? 0 : i + 1));
      send(5, data_packet(5, 13'h1FFF));
      // payload and adaptation-only packets for the continuity counter
      send(6, data_packet(6, 13'h106, 0, 2'(i % 4)));
      send(6, data_packet(6, 13'h1B6, 4));
      // PCR of a flow without correction, on each output
      send(7, data_packet(7, 13'h107, 1));
      send(7, data_packet(7, 13'h1C7, 1));
    end
    wait_all_sent();
    drain(200000.0);
  endtask

  // REGION REWRITES WHILE SENT
  // Output B sends PSI at every boundary and has one region, so each rewrite of that region
  // overlaps a boundary, where the region must not be sent until its CRC is written.
  task automatic test_sections();
    bit [7:0]     types[$];
    bit [12:0]    pids[$];
    int           infos[$];
    packet_record pk[$];
    packet_record long_one;
    wait_ready();
    configure(0, '{pmt_flow(4, 13'h04C, 13'h04D, 1, 6, 16'd108), cmd_reg_write(8'h03, 32'd1)});

    // a section over two packets behind a pointer_field of 4, its streams unmapped
    for (int i = 0; i < 20; i++) begin
      types.push_back(8'h06);
      pids.push_back(13'h300 + i);
      infos.push_back(0);
    end
    psi_packets(4, 13'h04C, model.pmt_section(16'd20, 5'd0, 13'h200, 100, types, pids, infos), pk, 4);
    foreach (pk[i])
      send(4, pk[i]);

    // three new contents of up to 119 bytes, then one over 128 bytes that is not stored
    types.delete();
    pids.delete();
    infos.delete();
    for (int v = 1; v <= 3; v++) begin
      send(4, idle_item(PSI_SPACING));
      send_section(4, 13'h04C, model.pmt_section(16'd20, 5'(v), 13'h200, 100 + v, types, pids, infos));
    end
    send(4, idle_item(PSI_SPACING));
    psi_packets(4, 13'h04C, model.pmt_section(16'd20, 5'd4, 13'h200, 130, types, pids, infos), pk);
    long_one = pk[0];
    send(4, long_one);
    wait_sent(4);
    expect_region(1, 6, 3, 200000.0);
    expect_resent(1, 6, long_one.end_ns + model.rebuild_max_ns, 200000.0);
    if (model.history[1][6].size() != 4)
      fail($sformatf("bench: %0d sections rebuilt for region 6 in the model, not 4", model.history[1][6].size()));
    configure(0, '{cmd_reg_write(8'h03, 32'd0), cmd_reg_write(8'h07, 32'h0)});
    settle();
  endtask

  // TEST MODE
  // Capture with test_mode = 1 and scan_en = 0: the chip runs on, its byte clocks held low, and
  // rst_n reaches every domain without its synchronizer. The pins are taken on the edges where the
  // byte clocks would rise.
  task automatic reset_in_traffic();
    rst_n = 1'b0;
    reset_fall_ns = $realtime;
    reset_event();
    for (int k = 0; k < 8; k++) begin
      tx_queue[k].delete();
      tx_item[k] = null;
    end
    wait_ns(4.0 * core_period);
  endtask

  // Released just before a falling edge of the input clocks, with a packet on every input whose
  // first bit is taken on the first rising edge after the release. Only an input domain that
  // leaves reset at once counts that packet and is aligned by it.
  task automatic release_before_first_bit();
    real lead = 1.0;
    @(negedge in_clk[0]);
    while (1) begin
      real release_ns = $realtime + in_period[0] - lead;
      real offset = release_ns - last_core_rise;
      offset = offset - core_period * $floor(offset / core_period);
      if (offset > 0.05 && offset < core_period - 0.05)
        break;
      lead += 0.5;
    end
    wait_ns(in_period[0] - lead);
    for (int k = 0; k < 8; k++)
      send(k, data_packet(k, 13'h1FFF));
    rst_n = 1'b1;
    reset_released();
  endtask

  task automatic test_testmode();
    packet_record p;
    wait_ready();
    configure_all(0, 0);
    stagger(1, 7);
    for (int k = 1; k < 8; k++)
      traffic(k, '{13'h100 + k}, 2);

    // capture entered in mid-traffic
    p = last_queued(4);
    wait_bits(4, p, 600);
    #($urandom_range(851) * 0.01);
    test_mode = 1'b1;
    test_mode_ns = $realtime;
    wait_all_sent();
    drain(100000.0);

    // rst_n in mid-traffic, released directly
    stagger(0, 7);
    for (int k = 0; k < 8; k++)
      traffic(k, '{13'h100 + k}, 2);
    p = last_queued(5);
    wait_bits(5, p, 700);
    reset_in_traffic();
    release_before_first_bit();
    wait_all_sent();
    wait_ns(2000.0);
    if (!model.lock_sure() || !model.expect_lock)
      fail("bench: the model does not expect every input aligned after the release in test mode");
    if (status_lock !== 1'b1)
      fail($sformatf("status_lock is %b after a packet on every input that began on the first input clock edge after rst_n rose in test mode",
                     status_lock));

    // every input, input 5 among them, in capture
    wait_ready();
    configure_all(0, 1);
    stagger(0, 7);
    for (int k = 0; k < 8; k++)
      traffic(k, '{13'h100 + k}, 2, 2);
    wait_all_sent();
    drain(100000.0);

    // test mode left in reset, then a reset in operation
    stagger(0, 7);
    for (int k = 0; k < 8; k++)
      traffic(k, '{13'h100 + k}, 1);
    p = last_queued(2);
    wait_bits(2, p, 300);
    reset_in_traffic();
    test_mode = 1'b0;
    wait_ns(4.0 * core_period);
    clear_core_edge();
    rst_n = 1'b1;
    reset_released();

    wait_ready();
    configure_all(0, 0);
    stagger(1, 7);
    for (int k = 1; k < 8; k++)
      traffic(k, '{13'h100 + k}, 1);
    wait_all_sent();
    drain(100000.0);
    if (test_mode_checks == 0 || virtual_edges == 0)
      fail("the test mode checks saw no core clock edge");
    if (latency_checks < 6)
      fail($sformatf("only %0d first packets after a reset were timed", latency_checks));
  endtask

  // TRANSPORT ERRORS
  // Every input runs at 80 Mbit/s with flagged packets in its traffic. Input 1 also carries the
  // PSI, section by section, inputs 5 and 7 take soft resets around flagged packets, and inputs
  // 2, 3 and 6 send them back to back, cut short and without payload.
  bit [7:0]  feed_mask = 0;
  int        fed[8] = '{default: 0};
  bit [63:0] flagged_commands[$];

  initial begin : error_feed
    packet_record p;
    wait (setup_done);
    forever begin
      wait (feed_mask != 0);
      for (int k = 0; k < 8; k++)
        if (feed_mask[k] && tx_queue[k].size() < 2) begin
          p = error_traffic(k, fed[k]++);
          p.feed_item = 1;
          send(k, p);
        end
      #(4.0 * in_period[0]);
    end
  end

  function automatic packet_record flagged(packet_record p);
    p.bytes[1] = p.bytes[1] | 8'h80;
    return p;
  endfunction

  // Own flow with a PCR in every fourth packet, flagged packets of the flow, of null and unknown
  // PIDs, flagged configuration packets, and packets of flows that only those write.
  function automatic packet_record error_traffic(int k, int n);
    bit [12:0] pid = 13'h100 + k;
    if (k == 0 && n % 6 == 1)
      return flagged(config_packet(flagged_commands));
    if (k == 0 && n % 6 == 3 || k == 4 && n % 9 == 6)
      return data_packet(k, 13'h1E0 + k);
    if (n % 5 == 2)
      return flagged(data_packet(k, pid, n % 10 == 7 ? 1 : 0));
    if (n % 7 == 4)
      return flagged(data_packet(k, k % 2 ? 13'h1C0 + k : 13'h1FFF));
    return data_packet(k, pid, n % 4 == 0 ? 1 : 0);
  endfunction

  // Queues PSI packets on input 1 and returns once the last has arrived and a section could
  // have been rebuilt from it. They go ahead of the packets that the feed has queued there.
  task automatic psi_step(packet_record packets[$]);
    int at = tx_queue[1].size();
    for (int i = tx_queue[1].size() - 1; i >= 0; i--)
      if (tx_queue[1][i].feed_item)
        at = i;
    foreach (packets[i])
      tx_queue[1].insert(at + i, packets[i]);
    while (packets[$].state <= REC_RECEIVING)
      #(1000.0);
    wait_ns(model.rebuild_max_ns);
  endtask

  // The region is sent again after now, at the version that it had.
  task automatic expect_kept(int o, int r, int version);
    if (model.history[o][r].size() == 0 || model.history[o][r][$].version != version)
      fail($sformatf("bench: output %0d region %0d moved in the model", o, r));
    expect_resent(o, r, $realtime, 400000.0);
    if (psi_seen_version[o][r].size() == 0 || psi_seen_version[o][r][$] != version)
      fail($sformatf("output %0d region %0d was not kept at version %0d", o, r, version));
  endtask

  function automatic octets region_one_pmt(int info_bytes, int unmapped);
    bit [7:0]  types[$] = '{8'h1B};
    bit [12:0] pids[$] = '{13'h101};
    int        infos[$] = '{0};
    for (int i = 0; i < unmapped; i++) begin
      types.push_back(8'h06);
      pids.push_back(13'h2A0 + i);
      infos.push_back(0);
    end
    return model.pmt_section(16'd1, 5'd0, 13'h101, info_bytes, types, pids, infos);
  endfunction

  // A continuation packet of 0xFF bytes on the PID.
  function automatic packet_record psi_filler(int k, bit [12:0] pid);
    octets b = '{8'h47, {3'b000, pid[12:8]}, pid[7:0], {4'h1, psi_cc[{k[2:0], pid}]}};
    psi_cc[{k[2:0], pid}]++;
    while (b.size() < PACKET_BYTES)
      b.push_back(8'hFF);
    return new_record(b);
  endfunction

  // Two sections back to back on one PID. The packet that ends the first starts the second
  // behind a pointer_field that covers the first one's tail.
  function automatic void psi_packed(int k, bit [12:0] pid, octets first, octets second, output packet_record packets[$]);
    octets stream = first;
    int    position = 0;
    int    key = {k[2:0], pid};
    foreach (second[i])
      stream.push_back(second[i]);
    packets.delete();
    if (!psi_cc.exists(key))
      psi_cc[key] = 0;
    while (position < stream.size()) begin
      int    pointer = first.size() - position;
      bit    start = position == 0 || pointer >= 0 && pointer < PACKET_BYTES - 5;
      octets b = '{8'h47, {1'b0, start, 1'b0, pid[12:8]}, pid[7:0], {4'h1, psi_cc[key]}};
      psi_cc[key]++;
      if (start)
        b.push_back(8'(position == 0 ? 0 : pointer));
      while (b.size() < PACKET_BYTES && position < stream.size())
        b.push_back(stream[position++]);
      while (b.size() < PACKET_BYTES)
        b.push_back(8'hFF);
      packets.push_back(new_record(b));
    end
  endfunction

  task automatic test_errors();
    bit [63:0]    c[$];
    octets        pat;
    packet_record p[$];
    packet_record single[$];
    packet_record next_section[$];
    packet_record cut;
    packet_record cut_short[$];
    packet_record sync_lost;
    packet_record back_to_back[$];
    packet_record adaptation_only;
    packet_record item;
    int           failed;
    wait_ready();

    // FIRST PACKETS AFTER RST_N
    // A flagged configuration packet ahead of the real one, then a flagged packet on every other input.
    flagged_commands = '{data_flow(0, 13'h1E0, 13'h7E0, 0, 5), data_flow(4, 13'h1E4, 13'h7E4, 1, 5),
                         cmd_reg_write(8'h04, 32'hBAD0), cmd_reg_write(8'h05, 32'hBAD1)};
    send(0, flagged(config_packet(flagged_commands)));
    for (int k = 0; k < 8; k++)
      c.push_back(data_flow(k, 13'h100 + k, 13'h700 + k, k / 4, k % 4, 1, 16'd6650));
    c.push_back(pmt_flow(1, 13'h030, 13'h031, 0, 1, 16'd11));
    c.push_back(pmt_flow(1, 13'h032, 13'h033, 1, 2, 16'd12));
    c.push_back(cmd_reg_write(8'h04, 32'h1111));
    c.push_back(cmd_reg_write(8'h05, 32'h2222));
    // PSI every 20 us keeps a region that must stay as it was coming back soon, and leaves the
    // load of each output below the alarm bound.
    c.push_back(cmd_reg_write(8'h02, 32'd20));
    c.push_back(cmd_reg_write(8'h03, 32'd20));
    configure(0, c);
    window_open = 1;
    stagger(1, 7);
    psi_packets(1, 13'h000, model.pat_section(16'h0001, 5'd7, '{16'd1}, '{13'h030}), p);
    send(1, flagged(p[0]));
    for (int k = 2; k < 8; k++)
      send(k, flagged(data_packet(k, 13'h100 + k)));
    feed_mask = 8'hFF;

    // PSI BEFORE ANY LOSS
    pat = model.pat_section(16'h0001, 5'd3, '{16'd1, 16'd2}, '{13'h030, 13'h032});
    psi_packets(1, 13'h000, pat, p);
    psi_step(p);
    psi_packets(1, 13'h030, region_one_pmt(2, 0), p);
    psi_step(p);
    psi_packets(1, 13'h032, model.pmt_section(16'd2, 5'd0, 13'h101, 0, '{8'h1B}, '{13'h101}, '{3}), p);
    psi_step(p);
    expect_region(0, 0, 0, 400000.0);
    expect_region(1, 0, 0, 400000.0);
    expect_region(0, 1, 0, 400000.0);
    expect_region(1, 2, 0, 400000.0);

    // FLAGGED SECTIONS IN ONE PACKET
    psi_packets(1, 13'h030, region_one_pmt(5, 0), p);
    single.push_back(flagged(p[0]));
    psi_packets(1, 13'h032, model.pmt_section(16'd2, 5'd1, 13'h101, 4, '{8'h1B}, '{13'h101}, '{3}), p);
    single.push_back(flagged(p[0]));
    psi_packets(1, 13'h000, model.pat_section(16'h0001, 5'd4, '{16'd1}, '{13'h030}), p);
    single.push_back(flagged(p[0]));
    psi_step(single);
    expect_kept(0, 0, 0);
    expect_kept(1, 0, 0);
    expect_kept(0, 1, 0);
    expect_kept(1, 2, 0);

    // SOFT RESETS
    // Input 7 is reset from input 0 in the middle of a flagged packet, and its first packet after
    // that is flagged too. Input 5 resets itself and sends a flagged packet while the reset runs.
    feed_mask[0] = 0;
    wait_sent(0);
    cut = flagged(data_packet(7, 13'h107));
    send(7, cut);
    send(7, flagged(data_packet(7, 13'h107, 1)));
    while (cut.state < REC_RECEIVING)
      #(in_period[7]);
    send(0, config_packet('{cmd_soft_reset(8'h80)}));
    feed_mask[0] = 1;
    c.delete();
    for (int i = 0; i < 22; i++)
      c.push_back(cmd_reg_write(8'h06, 32'hFF));
    c.push_back(cmd_soft_reset(8'h20));
    send(5, config_packet(c));
    send(5, flagged(data_packet(5, 13'h105)));
    while (cut.state <= REC_RECEIVING)
      #(1000.0);
    if (!cut.hit_by_soft_reset)
      fail("bench: the soft reset of input 7 missed its flagged packet");

    // SECTION THAT LOSES A MIDDLE PACKET
    // Three packets, the second flagged. The third and a filler packet take its place, and the CRC fails.
    failed = model.sections_failed;
    psi_packets(1, 13'h030, region_one_pmt(6, 80), p);
    if (p.size() != 3)
      fail($sformatf("bench: the long section takes %0d packets, not 3", p.size()));
    p[1] = flagged(p[1]);
    p.push_back(psi_filler(1, 13'h030));
    psi_step(p);
    if (model.sections_failed != failed + 1)
      fail("bench: the section without its middle packet did not fail in the model");
    expect_kept(0, 1, 0);
    psi_packets(1, 13'h030, region_one_pmt(3, 80), p);
    psi_step(p);
    expect_region(0, 1, 1, 400000.0);

    // SECTION THAT LOSES ITS FIRST PACKET
    psi_packets(1, 13'h030, region_one_pmt(7, 40), p);
    if (p.size() != 2)
      fail($sformatf("bench: the section takes %0d packets, not 2", p.size()));
    p[0] = flagged(p[0]);
    psi_step(p);
    expect_kept(0, 1, 1);
    psi_packets(1, 13'h030, region_one_pmt(4, 40), p);
    psi_step(p);
    expect_region(0, 1, 2, 400000.0);

    // FLAGGED PACKETS CUT SHORT
    // Input 3 sends packets of its flow cut after 40, 700 and 1503 bits, the second cut by a
    // packet that loses sync, and a configuration packet cut inside its second command. The flow
    // that its first command would write gets a packet afterwards.
    item = flagged(data_packet(3, 13'h103));
    item.bits = 40;
    cut_short.push_back(item);
    item = flagged(data_packet(3, 13'h103, 1));
    item.bits = 700;
    cut_short.push_back(item);
    item = flagged(data_packet(3, 13'h103));
    item.bits = PACKET_BITS - 1;
    cut_short.push_back(item);
    item = flagged(config_packet('{data_flow(3, 13'h1E3, 13'h7E3, 0, 5), data_flow(3, 13'h1D3, 13'h7D3, 0, 5)}));
    item.bits = 32 + 64 + 40;
    cut_short.push_back(item);
    sync_lost = data_packet(3, 13'h103);
    sync_lost.bytes[0] = 8'h07;
    send(3, cut_short[0]);
    send(3, data_packet(3, 13'h103));
    send(3, cut_short[1]);
    send(3, sync_lost);
    send(3, data_packet(3, 13'h103));
    send(3, cut_short[2]);
    send(3, cut_short[3]);
    send(3, data_packet(3, 13'h103, 1));
    send(3, data_packet(3, 13'h1E3));

    // FLAGGED PACKETS BACK TO BACK
    // Six on input 2 at full rate: three of its flow (payload, PCR, adaptation only), a null
    // packet, an unknown PID and a configuration packet. A packet of the flow follows.
    back_to_back.push_back(flagged(data_packet(2, 13'h102)));
    back_to_back.push_back(flagged(data_packet(2, 13'h102, 1)));
    back_to_back.push_back(flagged(data_packet(2, 13'h102, 4)));
    back_to_back.push_back(flagged(data_packet(2, 13'h1FFF)));
    back_to_back.push_back(flagged(data_packet(2, 13'h1C2)));
    back_to_back.push_back(flagged(config_packet('{cmd_reg_write(8'h05, 32'hBAD3)})));
    foreach (back_to_back[i])
      send(2, back_to_back[i]);
    send(2, data_packet(2, 13'h102));

    // FLAGGED PACKET WITHOUT PAYLOAD
    // Input 6 sends its flow with payload, flagged with adaptation_field_control 10, unflagged
    // with 10, then with payload again. Only the last moves the continuity counter.
    send(6, data_packet(6, 13'h106));
    adaptation_only = flagged(data_packet(6, 13'h106, 4));
    send(6, adaptation_only);
    send(6, data_packet(6, 13'h106, 4));
    send(6, data_packet(6, 13'h106));

    // SECTION THAT LOSES ITS LAST PACKET
    // The next start on the PID fails it and begins a section that is rebuilt.
    failed = model.sections_failed;
    psi_packets(1, 13'h030, region_one_pmt(8, 40), p);
    if (p.size() != 2)
      fail($sformatf("bench: the section takes %0d packets, not 2", p.size()));
    p[1] = flagged(p[1]);
    psi_packets(1, 13'h030, region_one_pmt(5, 0), next_section);
    p.push_back(next_section[0]);
    psi_step(p);
    if (model.sections_failed != failed + 1)
      fail("bench: the section without its last packet did not fail in the model");
    expect_region(0, 1, 3, 400000.0);

    // SECTIONS BACK TO BACK
    // The flagged packet carries the tail of the first section and the start of the second. The
    // second one's last packet then joins the first, whose CRC-32 fails.
    failed = model.sections_failed;
    psi_packed(1, 13'h030, region_one_pmt(29, 40), region_one_pmt(6, 20), p);
    if (p.size() != 3 || !p[1].bytes[1][6] || p[1].bytes[4] == 0)
      fail("bench: the packed sections do not share a middle packet");
    p[1] = flagged(p[1]);
    psi_step(p);
    if (model.sections_failed != failed + 1)
      fail("bench: the first of the packed sections did not fail in the model");
    expect_kept(0, 1, 3);

    // START ON ANOTHER PID WHILE A SECTION IS OPEN
    // A section of PID 0x030 loses its last packet. The start on 0x032 after it is refused and
    // kept as the next PID, so the next start on 0x030 fails the open section and is not taken.
    // The second start on 0x032 is taken, and 0x030 is taken again after it.
    failed = model.sections_failed;
    psi_packets(1, 13'h030, region_one_pmt(9, 40), p);
    p[1] = flagged(p[1]);
    psi_packets(1, 13'h032, model.pmt_section(16'd2, 5'd0, 13'h101, 1, '{8'h1B}, '{13'h101}, '{3}), next_section);
    p.push_back(next_section[0]);
    psi_packets(1, 13'h030, region_one_pmt(10, 0), next_section);
    p.push_back(next_section[0]);
    psi_packets(1, 13'h032, model.pmt_section(16'd2, 5'd0, 13'h101, 2, '{8'h1B}, '{13'h101}, '{3}), next_section);
    p.push_back(next_section[0]);
    psi_step(p);
    if (model.sections_failed != failed + 1)
      fail("bench: the section without its last packet did not fail in the model");
    psi_packets(1, 13'h030, region_one_pmt(11, 0), p);
    psi_step(p);
    expect_region(1, 2, 1, 400000.0);
    expect_region(0, 1, 4, 400000.0);

    // CLOSE
    feed_mask = 0;
    wait_all_sent();
    window_open = 0;
    drain(200000.0);
    finish_records();
    $display("flagged packets taken: %0d of data flows, %0d PAT or PMT, %0d configuration, %0d null or unknown PID",
             flagged_kinds[0], flagged_kinds[1], flagged_kinds[2], flagged_kinds[3]);
    foreach (flagged_kinds[i])
      if (flagged_kinds[i] == 0)
        fail("bench: a kind of flagged packet was not sent");
    foreach (cut_short[i])
      if (cut_short[i].state != REC_CUT || cut_short[i].ready != READY || cut_short[i].verdict != H_ERROR)
        fail($sformatf("bench: flagged packet %0d was not taken and cut after its header", cut_short[i].id));
    if (sync_lost.state != REC_SYNC_LOST)
      fail("bench: the packet after a cut flagged packet did not lose sync");
    foreach (back_to_back[i])
      if (back_to_back[i].ready != READY || back_to_back[i].verdict != H_ERROR)
        fail($sformatf("bench: flagged packet %0d of input 2 was not taken", back_to_back[i].id));
    for (int i = 1; i < back_to_back.size(); i++)
      if (back_to_back[i].start_ns - back_to_back[i - 1].start_ns > PACKET_BITS * in_period[2] + 0.01)
        fail($sformatf("bench: flagged packets %0d and %0d of input 2 were not back to back",
                       back_to_back[i - 1].id, back_to_back[i].id));
    if (adaptation_only.ready != READY || adaptation_only.verdict != H_ERROR)
      fail("bench: the flagged adaptation-only packet was not taken");
    $display("flagged packets cut short: %0d; back to back on input 2: %0d", cut_short.size(), back_to_back.size());
    if (dropped_packets != 0)
      fail($sformatf("%0d packets that were to be forwarded were lost", dropped_packets));
    if (pcr_checked == 0)
      fail("no PCR was checked");
    if (model.psi_unsure != 0)
      fail("bench: PSI stimulus left an open case");
    print_figures();
    figures_after();
  endtask

  // FOUR-STATE CHECK
  // No control output is unknown from the first reset on, checked on both core clock edges.
  bit xcheck_on = 0;
  int xcheck_cycles = 0;

  always @(core_clk)
    if (xcheck_on && resets > 0 || xcheck_on && rst_n === 1'b0 && $realtime > reset_fall_ns + 1.0) begin
      xcheck_cycles++;
      if ($isunknown({outa_clk, outb_clk, outa_valid, outb_valid, outa_sync, outb_sync, status_lock, status_alarm, status_cfg}))
        fail($sformatf("control output unknown %0.1f core cycles after rst_n fell: clk %b%b valid %b%b sync %b%b status %b%b%b",
                       ($realtime - reset_fall_ns) / core_period, outa_clk, outb_clk, outa_valid, outb_valid, outa_sync, outb_sync,
                       status_lock, status_alarm, status_cfg));
    end

  task automatic test_xcheck();
    for (int k = 0; k < 8; k++)
      send(k, data_packet(k, 13'h1FFF));
    #(6000.0 * core_period);
    $display("four-state check: %0d core clock edges", xcheck_cycles);
  endtask

  task automatic setup_test();
    string text;
    if ($value$plusargs("packets=%d", packets_per_input)) ;
    if ($value$plusargs("aborts=%d", abort_target)) ;
    if ($value$plusargs("sweep=%d", sweep_steps)) ;
    if ($value$plusargs("budget_spread=%d", budget_spread)) ;
    if ($value$plusargs("phase_groups=%d", phase_groups)) ;
    model.trace_align = $test$plusargs("trace_align");
    if (phase_groups < 1 || phase_groups > 8)
      phase_groups = 8;
    if ($value$plusargs("float=%s", text))
      for (int k = 0; k < 8; k++)
        if (text == $sformatf("in%0d_valid", k))
          float_valid[k] = 1;
    if (text == "rst_n")
      float_reset = 1;
    if (text == "test_mode")
      test_mode = 1'bz;
    case (test_name)
      "slow": begin
        for (int k = 1; k < 8; k++)
          in_running[k] = k == 4;
        in_period[4] = 1000.0;
        model.bit_period[4] = 1000.0;
        watchdog_ns = 5.0e6;
      end
      "resets", "errors", "aborts": watchdog_ns = 6.0e6;
      // Input 2 runs 4% slow against input 1 for the load check case.
      "rate": begin
        in_period[2] = 13.0;
        model.bit_period[2] = 13.0;
        watchdog_ns = 3.0e6;
      end
      "xcheck": begin
        watchdog_ns = 1.0e6;
        xcheck_on = 1;
      end
      default: watchdog_ns = 3.0e6;
    endcase
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      // The full table is erased by a reset before the configuration cases.
      "config": begin
        test_capacity();
        chip_reset(4.0);
        for (int k = 0; k < 8; k++)
          tx_queue[k].delete();
        test_config();
      end
      // The packed sections start from a reset in the same run.
      "psi": begin
        test_psi();
        test_packed_sections();
      end
      // The sweep of reset times follows in the same run, since sign-off
      // takes twelve runs at most.
      "resets": begin
        test_resets();
        chip_reset(4.0);
        for (int k = 0; k < 8; k++)
          tx_queue[k].delete();
        test_reset_sweep();
      end
      "aborts": test_aborts();
      // The budget sweep follows the slot cases in the same run.
      "quota": begin
        test_quota();
        test_budget_sweep();
      end
      "rate": test_rate();
      "slow": test_slow();
      "input": test_input();
      "sections": test_sections();
      "testmode": test_testmode();
      "errors": test_errors();
      "xcheck": test_xcheck();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    if (test_name == "workload") begin
      finish_records();
      figures_after();
    end
  endtask

  // MAIN
  initial begin
    string text;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    model = new();
    model.core_period = core_period;
    for (int k = 0; k < 8; k++) begin
      in_period[k] = 12.5;
      in_running[k] = 1;
      model.bit_period[k] = 12.5;
    end
    first_drop_held[0] = -1;
    first_drop_held[1] = -1;
    psi_last_region[0] = -1;
    psi_last_region[1] = -1;
    if (crc32('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}) != 32'h0376E6E7)
      fail("reference CRC-32 differs from the MPEG-2 check value");
    setup_test();
    begin
      real group_phase[8];
      foreach (group_phase[g])
        group_phase[g] = $urandom_range(1249) * 0.01;
      for (int k = 0; k < 8; k++) begin
        in_phase[k] = group_phase[k % phase_groups];
        in_driver[k] = k;
        for (int j = k - 1; j >= 0; j--)
          if (j % phase_groups == k % phase_groups && in_period[j] == in_period[k])
            in_driver[k] = j;
      end
    end
    setup_done = 1;

    // Minimum reset from the random start state, at a random time.
    #(100.0 + $urandom_range(2000) * 0.01);
    chip_reset(4.0);

    run_test();

    wait_all_sent();
    finish_records();
    $display("status_cfg rises: %0d seen, %0d matched to failed commands", cfg_pin_rise_ns.size(), cfg_rises_seen(0, 0));
    $display("phase check: %0d pin changes checked against %0d byte clock edges", phase_changes, byte_clock_edges);
    $display("status checks: %0d; resets: %0d; aborts: %0d; cuts: %0d; sync losses: %0d",
             status_checks, resets, aborts, cuts, sync_losses);
    $display("outputs: A %0d packets (%0d data, %0d PSI, %0d null), B %0d packets (%0d data, %0d PSI, %0d null)",
             out_packets[0], data_packets[0], psi_packets_seen[0], null_packets[0],
             out_packets[1], data_packets[1], psi_packets_seen[1], null_packets[1]);
    $display("commands: %0d executed, %0d failed; sections: %0d taken, %0d failed, %0d too long; PCR checked: %0d, largest error %0.2f ticks",
             model.executed_commands, model.failed_commands, model.sections_taken, model.sections_failed,
             model.sections_too_long, pcr_checked, pcr_error_max);
    $display("dropped: %0d (A %0d, B %0d); PSI intervals checked: %0d", dropped_packets, dropped_per_output[0],
             dropped_per_output[1], psi_interval_checks);
    if (phase_changes == 0)
      fail("the byte phase check saw no pin change");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // PIN LOG
  // With +pinlog each change of the output pins is printed on a line that starts with PINS, with
  // its time in ns. A time step is printed once, with the values that the pins settle at in it,
  // so that the order of events within a step does not show.
  wire [24:0]  pin_values = {outa_clk, outa_data, outa_valid, outa_sync, status_lock, status_alarm, status_cfg,
                             outb_clk, outb_data, outb_valid, outb_sync};
  bit          pin_log = 0;
  real         pin_time = 0.0;
  logic [24:0] pin_settled;
  logic [24:0] pin_written;
  bit          pin_pending = 0;
  bit          pin_first = 1;

  function automatic void pin_write();
    if (pin_pending && (pin_first || pin_settled !== pin_written)) begin
      $display("PINS %0.3f %b %b %b %b %b %b %b %b %b %b %b", pin_time,
               pin_settled[24], pin_settled[23:16], pin_settled[15], pin_settled[14], pin_settled[13],
               pin_settled[12], pin_settled[11], pin_settled[10], pin_settled[9:2], pin_settled[1], pin_settled[0]);
      pin_written = pin_settled;
      pin_first = 0;
    end
    pin_pending = 0;
  endfunction

  initial begin
    if ($test$plusargs("pinlog")) begin
      pin_log = 1;
      $display("PINS # time_ns outa_clk outa_data outa_valid outa_sync status_lock status_alarm status_cfg %s",
               "outb_clk outb_data outb_valid outb_sync");
      pin_time = $realtime;
      pin_settled = pin_values;
      pin_pending = 1;
    end
  end

  always @(pin_values)
    if (pin_log) begin
      if ($realtime != pin_time)
        pin_write();
      pin_time = $realtime;
      pin_settled = pin_values;
      pin_pending = 1;
    end

  final
    if (pin_log)
      pin_write();

endmodule
