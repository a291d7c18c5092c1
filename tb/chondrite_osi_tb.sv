// Self-checking testbench of chondrite_osi
module chondrite_osi_tb;
  import osi_tb_pkg::*;

  // clocks and resets
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  real core_period_ns;
  real core_step_ns;
  real core_rise_ns;
  real reg_period_ns;
  real reg_start_ns;

  // ports
  logic [7:0]    in_valid;
  logic [7:0]    in_sof;
  logic [47:0]   in_chan;
  logic [15:0]   in_just;
  logic [2047:0] in_data;
  logic [7:0]    out_valid;
  logic [7:0]    out_sof;
  logic [47:0]   out_chan;
  logic [2047:0] out_data;
  logic [7:0]    iv_valid;
  logic [47:0]   iv_chan;
  logic [7:0]    iv_assoc;
  logic [1023:0] iv_data;
  logic [7:0]    iv_ready;
  logic [7:0]    tag_valid;
  logic [47:0]   tag_chan;
  logic [1023:0] tag_data;
  logic [7:0]    tag_ready;
  logic          reg_req;
  logic          reg_write;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en;
  logic          test_mode;
  logic [39:0]   scan_in;
  logic [39:0]   scan_out;

  chondrite_osi dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .in_valid  (in_valid),
    .in_sof    (in_sof),
    .in_chan   (in_chan),
    .in_just   (in_just),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_chan  (out_chan),
    .out_data  (out_data),
    .iv_valid  (iv_valid),
    .iv_chan   (iv_chan),
    .iv_assoc  (iv_assoc),
    .iv_data   (iv_data),
    .iv_ready  (iv_ready),
    .tag_valid (tag_valid),
    .tag_chan  (tag_chan),
    .tag_data  (tag_data),
    .tag_ready (tag_ready),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // bench state
  string test_name;
  int seed;
  int debug_slice;
  int lanes;
  int max_cycles;
  int cycle;
  bit models_on;
  bit random_inputs;
  osi_random rng;
  osi_scoreboard board [SLICES];
  osi_traffic traffic [SLICES];
  osi_engine engine [SLICES];

  // reset bookkeeping
  bit core_low_at_edge;
  int reset_output_cycles;
  int reset_output_first;
  int core_assert_cycle;
  int core_release_cycle;
  int optional_until;
  int hold_exempt_until;
  int engine_hold_until;
  int tag_wait [SLICES];
  bit reg_low_at_edge;
  bit reg_reset_seen;
  bit forced_valid [SLICES];
  beat_t forced_beat [SLICES];

  // inputs for the next cycle
  logic [7:0]    drive_valid;
  logic [7:0]    drive_sof;
  logic [47:0]   drive_chan;
  logic [15:0]   drive_just;
  logic [2047:0] drive_data;
  logic [7:0]    drive_ready;
  logic [7:0]    drive_tag_valid;
  logic [47:0]   drive_tag_chan;
  logic [1023:0] drive_tag_data;

  // Checker self-test: +corrupt=NAME damages one observation after cycle
  // 3000, so that the check of that name can be seen to fail.
  string corrupt;
  bit corrupt_done;

  function automatic bit corrupt_now(input string name);
    if (corrupt != name || corrupt_done || cycle < 3000) return 0;
    corrupt_done = 1;
    $display("corrupting one %s observation at cycle %0d", name, cycle);
    return 1;
  endfunction

  // egress hold check
  bit [7:0] last_sof;
  bit [47:0] last_chan;
  bit [2047:0] last_data;
  bit last_known;

  // throughput window
  int window_start;
  int window_end;
  int window_beats [SLICES];
  real window_start_ns;
  real window_end_ns;

  // register port master
  bit reg_busy;
  bit no_fast_registers;
  int reg_phase;
  int last_ack_cycle;
  bit last_aborted;
  int reg_timeout;
  int last_traffic_cycle;

  // clocks

  initial begin
    int core_high_ps;
    int core_low_ps;
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.941;
    core_high_ps = int'(core_period_ns * 1000.0) / 2;
    core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
    core_step_ns = (core_high_ps + core_low_ps) / 1000.0;
    #(1.0);
    forever begin
      core_clk = 1;
      #(core_high_ps / 1000.0);
      core_clk = 0;
      #(core_low_ps / 1000.0);
    end
  end

  // The register clock runs at its own 8 ns from a start that moves with the
  // seed, so the two clocks meet at a different phase in every run.
  // Configuration written while no slice has traffic runs the register
  // clock at 1 ns to keep the runs short; everything else sees 8 ns.
  initial begin
    reg_clk = 0;
    reg_period_ns = 8.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    reg_start_ns = 1.0 + ((seed * 7919) % 8000) / 1000.0 + 0.0137;
    #(reg_start_ns);
    forever begin
      reg_clk = 1;
      #(reg_period_ns / 2.0);
      reg_clk = 0;
      #(reg_period_ns / 2.0);
    end
  end

  task automatic register_clock(input bit fast);
    reg_period_ns = fast ? 1.0 : 8.0;
  endtask

  // port sampling, stimulus and models, once per core cycle

  always @(posedge core_clk) begin
    bit low_before;
    low_before = core_low_at_edge;
    cycle = cycle + 1;
    core_rise_ns = $realtime;
    osi_log::cycle = cycle;
    core_low_at_edge = !core_rst_n;
    if (cycle > max_cycles) begin
      osi_log::error($sformatf("watchdog: %0d core cycles", max_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    // outputs launched at the previous edge, from the third edge after the
    // reset asserted; reported once for each reset
    if (low_before && cycle - 1 >= core_assert_cycle + 3) begin
      if (out_valid != 0 || iv_valid != 0 || tag_ready != 0) begin
        if (reset_output_cycles == 0) reset_output_first = cycle - core_assert_cycle;
        reset_output_cycles++;
      end
    end else if (reset_output_cycles > 0) begin
      osi_log::error($sformatf("out_valid, iv_valid or tag_ready high in %0d core cycles of the reset from cycle %0d, first %0d cycles after it asserted",
                               reset_output_cycles, core_assert_cycle, reset_output_first));
      reset_output_cycles = 0;
    end
    if (last_known && cycle > hold_exempt_until) begin
      for (int k = 0; k < SLICES; k++) begin
        if (!out_valid[k] && (out_sof[k] != last_sof[k] || out_chan[6*k +: 6] != last_chan[6*k +: 6] ||
                              out_data[256*k +: 256] != last_data[256*k +: 256] || corrupt_now("hold"))) begin
          osi_log::error($sformatf("slice %0d: egress fields changed while out_valid was low", k));
        end
      end
    end
    last_sof = out_sof;
    last_chan = out_chan;
    last_data = out_data;
    last_known = 1;
    if (cycle - 1 >= window_start && cycle - 1 < window_end) begin
      for (int k = 0; k < SLICES; k++) window_beats[k] += out_valid[k];
    end
    if (cycle == window_start) window_start_ns = $realtime;
    if (cycle == window_end) window_end_ns = $realtime;

    if (random_inputs) begin
      drive_valid = 8'(rng.next());
      drive_sof = 8'(rng.next());
      drive_chan = 48'(rng.next());
      drive_just = 16'(rng.next());
      for (int k = 0; k < SLICES; k++) drive_data[256*k +: 256] = rng.bits256();
      drive_ready = 8'(rng.next());
      drive_tag_valid = 8'(rng.next());
      drive_tag_chan = 48'(rng.next());
      for (int k = 0; k < SLICES; k++) drive_tag_data[128*k +: 128] = rng.bits128();
    end else if (!models_on) begin
      drive_valid = '0;
      drive_ready = '0;
      drive_tag_valid = '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        future_t f;
        beat_t b;
        bit optional;
        bit taken;
        taken = tag_valid[k] && tag_ready[k];

        // a tag offered outside a core reset is taken within four cycles
        if (tag_valid[k] && !taken && core_rst_n && cycle > engine_hold_until) tag_wait[k]++;
        else tag_wait[k] = 0;
        if (tag_wait[k] == 4) osi_log::error($sformatf("slice %0d: tag offered for 4 cycles and not taken", k));
        begin
          bit [255:0] seen_data;
          bit [127:0] seen_iv;
          bit [127:0] seen_tag;
          int seen_cycle;
          seen_data = out_data[256*k +: 256];
          seen_iv = iv_data[128*k +: 128];
          seen_tag = tag_data[128*k +: 128];
          seen_cycle = cycle - 1;
          if (out_valid[k] && corrupt_now("egress")) seen_data[17] = !seen_data[17];
          if (corrupt == "latency" && cycle >= 3000) seen_cycle = cycle;
          if (iv_valid[k] && iv_ready[k] && corrupt_now("iv")) seen_iv[20] = !seen_iv[20];
          if (taken && corrupt_now("tag")) seen_tag[127] = !seen_tag[127];
          board[k].egress_in(seen_cycle, out_valid[k], out_sof[k], out_chan[6*k +: 6], seen_data);
          if (iv_valid[k] && iv_ready[k]) board[k].iv_in(cycle - 1, iv_chan[6*k +: 6], iv_assoc[k], seen_iv);
          if (taken) board[k].tag_in(cycle - 1, tag_chan[6*k +: 6], seen_tag);
        end

        f = traffic[k].next(cycle);
        b = f.beat;
        optional = cycle <= optional_until;
        if (!core_rst_n || optional) b.valid = 0;
        if (forced_valid[k]) begin
          b = forced_beat[k];
          forced_valid[k] = 0;
        end
        if (b.valid) last_traffic_cycle = cycle;
        board[k].beat_in(cycle, b, optional);
        drive_valid[k] = b.valid;
        drive_sof[k] = b.valid ? b.sof : 1'(rng.next());
        drive_chan[6*k +: 6] = b.valid ? b.chan : 6'(rng.next());
        drive_just[2*k +: 2] = b.just;
        drive_data[256*k +: 256] = b.data;

        if (!core_rst_n || cycle <= engine_hold_until) begin
          if (engine[k].valid && taken) engine[k].valid = 0;
          if (!engine[k].valid) engine[k].reset();
        end else begin
          engine[k].step(cycle, taken);
        end
        drive_tag_valid[k] = engine[k].valid;
        drive_tag_chan[6*k +: 6] = engine[k].chan;
        drive_tag_data[128*k +: 128] = engine[k].data;
        drive_ready[k] = engine[k].ready_now();
        if (!drive_ready[k]) board[k].iv_ready_low = cycle;
        board[k].advance(cycle);
      end
    end
  end

  // inputs change half a cycle after the edge that decided them, clear of
  // the edges of the design's gated clocks
  always @(negedge core_clk) begin
    in_valid <= drive_valid;
    in_sof <= drive_sof;
    in_chan <= drive_chan;
    in_just <= drive_just;
    in_data <= drive_data;
    iv_ready <= drive_ready;
    tag_valid <= drive_tag_valid;
    tag_chan <= drive_tag_chan;
    tag_data <= drive_tag_data;
  end

  // IVs, tags and SOF beats of one channel at the ports, for tests that
  // check every multiframe of it
  int watch_slice;
  int watch_chan;
  bit [47:0] watch_ivs [$];
  bit [127:0] watch_tags [$];
  bit [255:0] watch_sofs [$];

  always @(posedge core_clk) begin
    if (watch_slice >= 0) begin
      int k;
      bit [5:0] c;
      k = watch_slice;
      c = 6'(watch_chan);
      if (iv_valid[k] && iv_ready[k] && iv_chan[6*k +: 6] == c) watch_ivs.push_back(iv_data[128*k + 16 +: 48]);
      if (tag_valid[k] && tag_ready[k] && tag_chan[6*k +: 6] == c) watch_tags.push_back(tag_data[128*k +: 128]);
      if (out_valid[k] && out_sof[k] && out_chan[6*k +: 6] == c) watch_sofs.push_back(out_data[256*k +: 256]);
    end
  end

  // Tags taken and tag bytes placed on every channel of every slice. The
  // tag bytes are those of lane 23 in beats 0 to 3, moved up by the offset
  // that the frame's SOF beat brought in.
  localparam int LATE_TAGS = 2;
  bit lane_watch;
  bit [127:0] lane_tags [SLICES][CHANNELS][$];
  bit [31:0] lane_frames [SLICES][CHANNELS][$];
  bit [1:0] lane_offset [SLICES][CHANNELS];
  bit [1:0] lane_offsets [SLICES][CHANNELS][$];
  bit [1:0] lane_frame_offset [SLICES][CHANNELS];
  int lane_beat [SLICES][CHANNELS];
  bit [31:0] lane_word [SLICES][CHANNELS];

  always @(posedge core_clk) begin
    if (lane_watch) begin
      for (int k = 0; k < SLICES; k++) begin
        int c;
        if (in_valid[k] && in_sof[k]) begin
          c = in_chan[6*k +: 6];
          if (in_just[2*k +: 2] != 2'd3) lane_offset[k][c] = in_just[2*k +: 2];
          lane_offsets[k][c].push_back(lane_offset[k][c]);
        end
        if (tag_valid[k] && tag_ready[k]) lane_tags[k][tag_chan[6*k +: 6]].push_back(tag_data[128*k +: 128]);
        if (out_valid[k]) begin
          c = out_chan[6*k +: 6];
          if (out_sof[k]) begin
            lane_beat[k][c] = 0;
            lane_frame_offset[k][c] = lane_offsets[k][c].size() > 0 ? lane_offsets[k][c].pop_front() : 2'd0;
          end else if (lane_beat[k][c] >= 0) begin
            lane_beat[k][c]++;
          end
          if (lane_beat[k][c] >= 0 && lane_beat[k][c] < 4) begin
            lane_word[k][c][31 - 8 * lane_beat[k][c] -: 8] = out_data[256*k + 8*(23 + lane_frame_offset[k][c]) +: 8];
            if (lane_beat[k][c] == 3) lane_frames[k][c].push_back(lane_word[k][c]);
          end
        end
      end
    end
  end

  // register port checks
  always @(posedge reg_clk) begin
    bit low_before;
    low_before = reg_low_at_edge;
    reg_low_at_edge = !reg_rst_n;
    if (low_before && (reg_ack || corrupt_now("regack"))) osi_log::error("reg_ack high during register port reset");
    if (low_before) reg_reset_seen = 1;
    if (reg_reset_seen && reg_phase == 0 && reg_ack && reg_rst_n && !low_before) begin
      osi_log::error("reg_ack high with no request");
    end
  end

  // register port master, four-phase

  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int start;
    rdata = '0;
    last_aborted = 0;
    @(posedge reg_clk);
    while (!reg_rst_n || reg_ack) @(posedge reg_clk);
    #(reg_period_ns / 4.0);
    if (!reg_rst_n) begin
      last_aborted = 1;
      return;
    end
    reg_req = 1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : 32'(rng.next());
    reg_phase = 1;
    start = cycle;
    do begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 0;
        reg_phase = 0;
        last_aborted = 1;
        return;
      end
      if (cycle - start > reg_timeout) begin
        osi_log::error($sformatf("register %s of %h not acknowledged in %0d cycles", write ? "write" : "read", addr, reg_timeout));
        reg_req = 0;
        reg_phase = 0;
        last_aborted = 1;
        return;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    last_ack_cycle = cycle;
    #(reg_period_ns / 4.0);
    reg_req = 0;
    reg_phase = 2;
    start = cycle;
    do begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        reg_phase = 0;
        return;
      end
      if (cycle - start > reg_timeout) begin
        osi_log::error($sformatf("reg_ack of %h never fell", addr));
        reg_phase = 0;
        return;
      end
    end while (reg_ack);
    reg_phase = 0;
  endtask

  // an access that the models follow: they are told before the request
  // rises and when the acknowledge is seen

  function automatic int first_slice(bit [15:0] addr);
    if (addr[15:12] >= 4'd1 && addr[15:12] <= 4'd8) return addr[15:12] - 1;
    if (addr >= KS_BASE && addr < KS_BASE + 16'h80) return (addr - KS_BASE) / 16;
    return 0;
  endfunction

  function automatic bit all_slices(bit [15:0] addr);
    return addr == MF_CONFIG;
  endfunction

  // The simulator compiles a task inline at every call, so the accesses
  // queue up for one register port master and each call site stays small.
  osi_op requests [$];

  task automatic access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, input bit check = 1);
    osi_op o = new;
    o.write = write;
    o.addr = addr;
    o.wdata = wdata;
    o.check = check;
    o.aborted = 0;
    o.done = 0;
    requests.push_back(o);
    while (!o.done) @(posedge core_clk);
    rdata = o.rdata;
  endtask

  task automatic serve(input osi_op o);
    int k = first_slice(o.addr);
    bit quiet;
    bit [31:0] rdata;
    while (reg_busy) @(posedge core_clk);
    reg_busy = 1;
    for (int s = 0; s < SLICES; s++) if (s == k || all_slices(o.addr)) board[s].op_begin(o, cycle);
    quiet = cycle - last_traffic_cycle > 2 * LOOKAHEAD && core_rst_n;
    for (int s = 0; s < SLICES; s++) quiet &= !traffic[s].on;
    register_clock(quiet && !no_fast_registers);
    if (!quiet) repeat (GUARD + 6) @(posedge core_clk);
    reg_access(o.write, o.addr, o.wdata, rdata);
    o.rdata = rdata;
    if (!o.write && corrupt_now("register")) o.rdata[30] = !o.rdata[30];
    if (last_aborted) o.check = 0;
    for (int s = 0; s < SLICES; s++) if (s == k || all_slices(o.addr)) board[s].op_end(o, last_aborted ? cycle : last_ack_cycle);
    reg_busy = 0;
    o.done = 1;
  endtask

  initial begin
    forever begin
      osi_op o;
      while (requests.size() == 0) @(posedge core_clk);
      o = requests.pop_front();
      serve(o);
    end
  end

  task automatic write_reg(input bit [15:0] addr, input bit [31:0] value);
    bit [31:0] unused;
    access(1, addr, value, unused);
  endtask

  task automatic read_reg(input bit [15:0] addr, output bit [31:0] value);
    access(0, addr, '0, value);
  endtask

  task automatic check_reg(input bit [15:0] addr);
    bit [31:0] unused;
    access(0, addr, '0, unused);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // configuration helpers

  task automatic write_profile(input int k, input int p, input bit [127:0] oh, input bit [127:0] tag, input bit [7:0] an);
    for (int w = 0; w < 4; w++) write_reg(slice_address(k, REG_OH_MASK + 12'(16 * p + 4 * w)), oh[32*w +: 32]);
    for (int w = 0; w < 4; w++) write_reg(slice_address(k, REG_TAG_MASK + 12'(16 * p + 4 * w)), tag[32*w +: 32]);
    write_reg(slice_address(k, REG_AN_BYTE + 12'(4 * p)), {24'd0, an});
  endtask

  task automatic write_tag_mask(input int k, input int p, input bit [127:0] tag);
    for (int w = 0; w < 4; w++) write_reg(slice_address(k, REG_TAG_MASK + 12'(16 * p + 4 * w)), tag[32*w +: 32]);
  endtask

  task automatic stage_template(input int k, input bit [255:0] bytes);
    for (int w = 0; w < 8; w++) write_reg(slice_address(k, REG_TEMPLATE_STAGE + 12'(4 * w)), bytes[32*w +: 32]);
  endtask

  task automatic write_template(input int k, input int c, input bit [255:0] bytes);
    stage_template(k, bytes);
    write_reg(slice_address(k, REG_TEMPLATE_COMMIT), 32'(c));
  endtask

  task automatic enable_channel(input int k, input int c, input int p);
    write_reg(slice_address(k, REG_CHANNEL + 12'(4 * c)), {29'd0, 2'(p), 1'b1});
  endtask

  task automatic disable_channel(input int k, input int c, input int p);
    write_reg(slice_address(k, REG_CHANNEL + 12'(4 * c)), {29'd0, 2'(p), 1'b0});
  endtask

  task automatic write_nonce(input int k, input bit [63:0] nonce);
    write_reg(ks_address(k, 0), nonce[31:0]);
    write_reg(ks_address(k, 1), nonce[63:32]);
  endtask

  task automatic request_switchover(input int k, input int c, input bit assoc);
    write_reg(ks_address(k, 2), {15'd0, 1'b1, 7'd0, assoc, 2'd0, 6'(c)});
  endtask

  task automatic cancel_switchover(input int k);
    write_reg(ks_address(k, 2), 32'h0002_0000);
  endtask

  task automatic key_channel(input int k, input int c, input bit assoc, input bit [63:0] nonce);
    write_nonce(k, nonce);
    request_switchover(k, c, assoc);
  endtask

  // poll the switchover status until applied
  task automatic wait_applied(input int k, input int limit, output bit applied);
    bit [31:0] status;
    int start = cycle;
    applied = 0;
    while (cycle - start < limit) begin
      read_reg(ks_address(k, 2), status);
      if (status[18] && !status[16]) begin
        applied = 1;
        return;
      end
      wait_cycles(50);
    end
  endtask

  task automatic set_frames(input int code);
    write_reg(MF_CONFIG, 32'(code));
  endtask

  task automatic read_tag_masks(input int k);
    for (int w = 0; w < 16; w++) check_reg(slice_address(k, REG_TAG_MASK + 12'(4 * w)));
  endtask

  task automatic read_counters(input int k);
    for (int i = 0; i < COUNTERS; i++) check_reg(slice_address(k, REG_LANE_OVERFLOW + 12'(4 * i)));
  endtask

  // pause a channel's beats long enough that nothing of it is in flight
  task automatic pause_channel(input int k, input int c);
    traffic[k].paused[c] = 1;
    wait_cycles(LOOKAHEAD + MAX_LATENCY + 4);
  endtask

  task automatic resume_channel(input int k, input int c);
    traffic[k].paused[c] = 0;
  endtask

  // profiles

  // n_oh overhead and n_tag tag bytes spread over the first four beats, at
  // most cap in a beat, in lanes 0 to 29 so that no offset moves a byte into
  // another beat
  function automatic void spread_profile(input int n_oh, input int n_tag, input int cap,
                                         output bit [127:0] oh, output bit [127:0] tag);
    int per_beat [4];
    int total = n_oh + n_tag;
    int placed_tag = 0;
    int placed = 0;
    if (cap > 30) cap = 30;
    oh = '0;
    tag = '0;
    for (int b = 0; b < 4; b++) per_beat[b] = 0;
    for (int i = 0; i < total && i < 4 * cap; i++) per_beat[i % 4]++;
    for (int b = 0; b < 4; b++) begin
      int chosen = 0;
      while (chosen < per_beat[b]) begin
        int q = 32 * b + rng.below(30);
        if (oh[q] || tag[q]) continue;
        if (placed_tag < n_tag && (rng.chance(300) || total - placed <= n_tag - placed_tag)) begin
          tag[q] = 1;
          placed_tag++;
        end else begin
          oh[q] = 1;
        end
        chosen++;
        placed++;
      end
    end
  endfunction

  // exactly cap bytes in each of the first four beats, tag bytes among them
  function automatic void virus_profile(input int cap, input int n_tag, output bit [127:0] oh, output bit [127:0] tag);
    spread_profile(4 * cap - n_tag, n_tag, cap, oh, tag);
  endfunction

  // Lane sweep profiles for eight insertion lanes. Beat b of profile p holds a
  // run of eight overhead bits from lane start, then filler bits, then carry
  // bits at lanes 31 and 30. Fillers are never inserted, but they set the
  // template byte that the next beat begins with. Offsets 1 and 2 move the
  // carry bits into the next beat's first insertion lanes, so its template
  // bytes move up by one or two insertion lanes; without carry bits the run
  // moves to higher byte lanes instead. Over the three offsets the four
  // profiles take every insertion lane through all 32 template bytes, and
  // every byte lane through each insertion lane that a full beat can give it,
  // while beats 0 to 3 keep N inserted bytes. The two tag bits are carried
  // into the fifth beat.
  function automatic void sweep_profile(input int p, output bit [127:0] oh, output bit [127:0] tag);
    int start [4][4] = '{'{9, 15, 16, 17}, '{6, 18, 19, 20}, '{3, 18, 12, 21}, '{0, 8, 19, 22}};
    int filler [4][4] = '{'{2, 2, 1, 0}, '{5, 2, 1, 0}, '{8, 4, 1, 0}, '{20, 14, 2, 0}};
    int carry [4][3] = '{'{2, 2, 2}, '{2, 2, 2}, '{2, 0, 2}, '{1, 2, 0}};
    oh = '0;
    tag = '0;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 8 + filler[p][b]; i++) oh[32 * b + start[p][b] + i] = 1;
      if (b < 3 && carry[p][b] > 0) oh[32 * b + 31] = 1;
      if (b < 3 && carry[p][b] > 1) oh[32 * b + 30] = 1;
    end
    tag[127:126] = 2'b11;
  endfunction

  // template bytes whose bits 7 to 1 are never all zero, so that a byte lost
  // in the crossbar shows, also where bit 0 is the association number
  function automatic bit [255:0] visible_template();
    bit [255:0] bytes = rng.bits256();
    for (int j = 0; j < 32; j++) if (bytes[8*j+1 +: 7] == 7'd0) bytes[8*j+1 +: 7] = 7'(j + 1);
    return bytes;
  endfunction

  // the slice's models

  task automatic start_models();
    for (int k = 0; k < SLICES; k++) begin
      board[k] = new(k, lanes);
      traffic[k] = new(k, 64'(seed * 1000 + k * 17 + 3));
      traffic[k].align(cycle);
      engine[k] = new(k, 64'(seed * 3000 + k * 29 + 5), board[k], traffic[k]);
      board[k].engine = engine[k];
      board[k].model().debug = k == debug_slice;
      forced_valid[k] = 0;
    end
    models_on = 1;
  endtask

  task automatic traffic_on(input int k);
    register_clock(0);
    traffic[k].on = 1;
  endtask

  task automatic traffic_off();
    for (int k = 0; k < SLICES; k++) traffic[k].on = 0;
  endtask

  // resets

  task automatic core_reset_begin();
    core_rst_n = 0;
    core_assert_cycle = cycle;
    hold_exempt_until = 1000000000;
    if (models_on) begin
      for (int k = 0; k < SLICES; k++) begin
        board[k].reset_in(cycle, 0);
        traffic[k].flush();
        engine[k].reset();
      end
    end
  endtask

  task automatic core_reset_end();
    core_rst_n = 1;
    core_release_cycle = cycle;
    optional_until = cycle + 8;
    hold_exempt_until = cycle + MAX_LATENCY + 30;
    engine_hold_until = cycle + 12;
    if (models_on) for (int k = 0; k < SLICES; k++) board[k].reset_in(cycle, 1);
  endtask

  // core reset held for the given number of core cycles, asserted and
  // released at points inside a cycle
  task automatic core_reset(input int length, input real phase_ns);
    @(posedge core_clk);
    #(phase_ns);
    core_reset_begin();
    repeat (length) @(posedge core_clk);
    #(phase_ns + 0.05);
    core_reset_end();
  endtask

  task automatic reg_reset(input int length, input real phase_ns);
    @(posedge reg_clk);
    #(phase_ns);
    reg_rst_n = 0;
    repeat (length) @(posedge reg_clk);
    #(phase_ns + 0.1);
    reg_rst_n = 1;
  endtask

  // a beat in the first cycle after the core reset ends
  task automatic beat_after_core_reset(input int k, input int c);
    beat_t b;
    b = '0;
    b.valid = 1;
    b.sof = 1;
    b.chan = 6'(c);
    b.just = 2'd0;
    b.data = rng.bits256();
    forced_beat[k] = b;
    forced_valid[k] = 1;
  endtask

  // start of every run: both resets, then the capability register

  task automatic bring_up();
    bit [31:0] value;
    core_reset_begin();
    reg_rst_n = 0;
    wait_cycles(30);
    #(0.31);
    reg_rst_n = 1;
    wait_cycles(2);
    #(0.17);
    core_reset_end();
    wait_cycles(12);
    reg_access(0, TOP_ID, '0, value);
    if (value != TOP_ID_VALUE) osi_log::error($sformatf("TOP_ID reads %h", value));
    lanes = -1;
    for (int k = 0; k < SLICES; k++) begin
      reg_access(0, slice_address(k, REG_CAPABILITY), '0, value);
      if (value[22:16] != 7'd64) osi_log::error($sformatf("slice %0d CAPABILITY reads %h", k, value));
      if (lanes < 0) lanes = value[5:0];
      else if (value[5:0] != 6'(lanes)) osi_log::error($sformatf("slice %0d reports %0d lanes, slice 0 %0d", k, value[5:0], lanes));
    end
    if (value[5:0] == 0 && lanes == 0) lanes = 32;
    if (lanes < 8 || lanes > 32) begin
      osi_log::error($sformatf("CAPABILITY gives %0d insertion lanes", lanes));
      lanes = 16;
    end
    $display("insertion lanes %0d", lanes);
    start_models();
  endtask

  // end of every run

  int checked_beats;
  int checked_ivs;

  // Also called before a second bring_up in one run, since bring_up
  // replaces the models and whatever they still expect.
  task automatic drain_models();
    int candidates = 0;
    traffic_off();
    wait_cycles(LOOKAHEAD + 4 * GUARD + MAX_LATENCY + 40);
    for (int k = 0; k < SLICES; k++) begin
      board[k].drain(cycle);
      if (board[k].candidates.size() > 1) candidates++;
      checked_beats += board[k].beats_checked;
      checked_ivs += board[k].ivs_checked;
    end
    if (candidates > 0) $display("note: %0d slices end with more than one outcome still open", candidates);
  endtask

  task automatic finish_run();
    drain_models();
    $display("checked %0d egress beats and %0d IVs in %0d core cycles", checked_beats, checked_ivs, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (osi_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", osi_log::errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // tests

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "service": test_service();
      "config": test_config();
      "iv": test_iv();
      "tags": test_tags();
      "errors": test_errors();
      "justification": test_justification();
      "reset_traffic": test_reset_traffic();
      "reset_min": test_reset_min();
      "reset_sweep": test_reset_sweep();
      "protocol": test_protocol();
      "counts": test_counts();
      default: begin
        osi_log::error({"unknown test ", test_name});
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  endtask

  function automatic int insert_cap();
    return lanes > 30 ? 30 : lanes;
  endfunction

  // the association byte among the template bytes a profile carries
  function automatic bit [7:0] an_setting(input bit on, input int template_bytes = 32);
    return {on, 2'b00, 5'(rng.below(template_bytes > 32 ? 32 : template_bytes))};
  endfunction

  // Power virus: every channel of every slice is keyed, carries a committed
  // template and runs five-beat frames back to back, so every beat is an
  // overhead beat and reads all five memories. The profiles are the lane
  // sweep profiles. Frames 0 to 7 of each channel cycle through the three
  // offsets, which covers every pair of lanes that a full beat can use, and
  // from frame 8 on every frame takes offset 2, so beats 0 to 3 carry N bytes
  // and beat 4 the two tag bytes. The window starts once every channel is in
  // its third multiframe, where the tags of the first two are placed. In the
  // window each slice applies one switchover to a running channel and
  // commits one template row.
  task automatic test_workload();
    bit [127:0] oh;
    bit [127:0] tag;
    int slowest = 1000000;
    int latency = -1;
    int traffic_start;
    int switch_chan [SLICES];
    int committed [SLICES];
    max_cycles = 400000;
    bring_up();

    // profiles, templates and keys
    if (lanes != 8) osi_log::error($sformatf("the lane sweep profiles are laid out for 8 insertion lanes, not %0d", lanes));
    for (int k = 0; k < SLICES; k++) begin
      for (int p = 0; p < 4; p++) begin
        if (lanes == 8) sweep_profile(p, oh, tag);
        else virus_profile(insert_cap(), 4, oh, tag);
        write_profile(k, p, oh, tag, an_setting(1));
      end
      read_tag_masks(k);
      stage_template(k, visible_template());
      write_reg(ks_address(k, 1), 32'(rng.next()));
      for (int c = 0; c < CHANNELS; c++) begin
        write_reg(ks_address(k, 0), 32'(rng.next()));
        request_switchover(k, c, 1'(rng.below(2)));
        engine[k].delay_mode[c] = DELAY_BURST;
      end
      for (int c = 0; c < CHANNELS; c++) enable_channel(k, c, c % 4);
      for (int c = CHANNELS - 1; c >= 0; c--) write_reg(slice_address(k, REG_TEMPLATE_COMMIT), 32'(c));
      engine[k].spacing = 1;
      engine[k].ready_mode = READY_RANDOM;
      engine[k].ready_permille = 700;
    end
    for (int k = 0; k < SLICES; k++) begin
      traffic[k].use_channels(0, CHANNELS, 5);
      traffic[k].valid_permille = 1000;
      traffic[k].stagger();
      traffic[k].sweep_frames = 8;
      for (int c = 0; c < CHANNELS; c++) traffic[k].just_mode[c] = JUST_SWEEP;
      traffic_on(k);
    end
    traffic_start = cycle;

    // Channel c begins its first frame within five rounds of 64 beats, so
    // every channel has started frame 8 after 45 rounds.
    window_start = traffic_start + LOOKAHEAD + 45 * CHANNELS;
    window_end = window_start + 2000;
    for (int k = 0; k < SLICES; k++) begin
      board[k].window_from = window_start;
      board[k].window_to = window_end;
    end

    // a new nonce and two new template words in every slice, held until
    // the window
    for (int k = 0; k < SLICES; k++) begin
      write_nonce(k, rng.next());
      for (int w = 0; w < 2; w++) write_reg(slice_address(k, REG_TEMPLATE_STAGE + 12'(4 * w)), 32'(rng.next()) | 32'h0202_0202);
    end
    if (cycle > window_start || corrupt_now("warmup")) osi_log::error($sformatf("workload set-up runs to cycle %0d, past the window start %0d", cycle, window_start));
    wait_cycles(window_start - cycle);

    // One switchover a slice, applied at the channel's multiframe start
    // that falls in the window. Frame 8 started before the window, and
    // frame 12 starts 20 rounds after it.
    for (int k = 0; k < SLICES; k++) begin
      switch_chan[k] = rng.below(CHANNELS);
      request_switchover(k, switch_chan[k], 1'(rng.below(2)));
    end

    // One commit a slice. The target gets a payload beat after its beat 4,
    // which is the only cycle in which nothing reads the template while the
    // target is between frames. The target's beat 4 is chosen far enough
    // ahead for the commit to reach the slice first.
    for (int k = 0; k < SLICES; k++) begin
      int target = -1;
      int soonest = 1000000000;
      for (int c = 0; c < CHANNELS; c++) begin
        int at = traffic[k].next_beat(c, 4);
        if (at >= cycle + LOOKAHEAD + 4 && at < soonest) begin
          soonest = at;
          target = c;
        end
      end
      traffic[k].payload_chan = target;
      write_reg(slice_address(k, REG_TEMPLATE_COMMIT), 32'(target));
      committed[k] = last_ack_cycle - window_start;
      traffic[k].payload_chan = -1;
    end
    begin
      string text = "";
      foreach (committed[k]) text = {text, $sformatf(" %0d", committed[k])};
      $display("template commits acknowledged at cycles%s of the window", text);
    end
    if (cycle < window_end) wait_cycles(window_end + 200 - cycle);
    traffic_off();
    wait_cycles(LOOKAHEAD + MAX_LATENCY + 20);
    for (int k = 0; k < SLICES; k++) begin
      bit [31:0] status;
      read_reg(ks_address(k, 2), status);
      if (!status[18] || status[16] || corrupt_now("switchover")) osi_log::error($sformatf("slice %0d: switchover to channel %0d not applied", k, switch_chan[k]));
    end
    for (int k = 0; k < SLICES; k++) read_counters(k);
    for (int k = 0; k < SLICES; k++) board[k].crossbar_check();
    for (int k = 0; k < SLICES; k++) begin
      $display("slice %0d window: %0d beats, %0d with %0d inserted bytes, %0d inserted bytes, %0d tag bytes, %0d of them from a valid tag and not zero",
               k, board[k].window_beats, board[k].window_full, lanes, board[k].window_inserted, board[k].window_tag, board[k].window_tag_valid);
    end
    for (int k = 0; k < SLICES; k++) begin
      int permille = window_beats[k] * 1000 / (window_end - window_start);
      if (permille < slowest) slowest = permille;
      if (!board[k].latency_known) osi_log::error($sformatf("slice %0d: no latency measured", k));
      else if (latency < 0) latency = board[k].latency;
      else if (board[k].latency != latency) osi_log::error($sformatf("slice %0d latency %0d, slice 0 %0d", k, board[k].latency, latency));
    end
    $display("FIGURE throughput_permille %0d", slowest);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE virus_start_ns %0d", int'(window_start_ns));
    $display("FIGURE virus_end_ns %0d", int'(window_end_ns));
  endtask

  // Service traffic: full frames at about 77% valid, with configuration
  // changes under traffic.
  task automatic test_service();
    bit [127:0] oh;
    bit [127:0] tag;
    bit applied;
    int a = 3;
    int b = 17;
    int c = 42;
    int idle = 60;
    int off = 61;
    max_cycles = 150000;
    bring_up();
    for (int k = 0; k < SLICES; k++) begin
      spread_profile(32, 4, insert_cap(), oh, tag);
      write_profile(k, 0, oh, tag, an_setting(1, 32));
    end
    for (int k = 0; k < 2; k++) begin
      spread_profile(20, 4, insert_cap(), oh, tag);
      write_profile(k, 1, oh, tag, an_setting(0));
      write_template(k, a, rng.bits256());
      write_template(k, b, rng.bits256());
      write_template(k, c, rng.bits256());
      key_channel(k, a, 0, rng.next());
      key_channel(k, c, 1, rng.next());
    end
    for (int k = 0; k < SLICES; k++) begin
      enable_channel(k, a, 0);
      enable_channel(k, b, 0);
      enable_channel(k, c, 0);
      traffic[k].mode = TRAFFIC_RANDOM;
      traffic[k].valid_permille = 770;
      traffic[k].add_channel(a, 478);
      traffic[k].add_channel(b, 478);
      traffic[k].add_channel(c, 40);
    end
    enable_channel(0, idle, 0);
    for (int k = 0; k < SLICES; k++) traffic_on(k);
    engine[0].ready_mode = READY_RANDOM;
    engine[0].ready_permille = 600;
    wait_cycles(2000);

    // template rewrite under traffic, all 32 bytes in the following frames
    write_template(0, b, rng.bits256());
    write_template(1, c, rng.bits256());
    wait_cycles(2500);

    // switchover on a running channel
    key_channel(0, c, 0, rng.next());
    wait_applied(0, 4000, applied);
    if (!applied) osi_log::error("switchover on a running channel not applied");

    // switchover on a channel with no traffic stays pending until cancelled
    key_channel(0, idle, 1, rng.next());
    wait_cycles(800);
    check_reg(ks_address(0, 2));
    cancel_switchover(0);
    check_reg(ks_address(0, 2));

    // a disabled channel takes it at once
    key_channel(0, off, 1, rng.next());
    check_reg(ks_address(0, 2));

    // a cancel right behind a request on a running channel
    key_channel(0, c, 1, rng.next());
    cancel_switchover(0);
    check_reg(ks_address(0, 2));

    // profile change under traffic
    write_reg(slice_address(0, REG_CHANNEL + 12'(4 * c)), 32'h3);
    wait_cycles(800);
    check_reg(slice_address(0, REG_COUNTER + 12'(8 * c)));
    check_reg(slice_address(0, REG_COUNTER + 12'(8 * c + 4)));
    check_reg(slice_address(0, REG_CHANNEL + 12'(4 * a)));
    check_reg(slice_address(0, REG_CHANNEL + 12'(4 * c)));
    wait_cycles(600);
    traffic_off();
    wait_cycles(LOOKAHEAD + MAX_LATENCY + 20);
    read_counters(0);
    read_counters(1);
  endtask

  // first SOF of a channel after a cycle
  function automatic int sof_after(input osi_traffic source, input int c, input int after);
    foreach (source.sof_cycles[i]) if (source.sof_chan[i] == c && source.sof_cycles[i] > after) return source.sof_cycles[i];
    return -1;
  endfunction

  // Where the commit landed, from the outcomes left after the frames that
  // followed it.
  task automatic check_commit_point(input int k, input int expected, input string what);
    $display("%s: the frame from cycle %0d is the first with the new template", what, expected);
    if (expected < 0) osi_log::error($sformatf("%s: no SOF of the target after the free cycle", what));
    foreach (board[k].candidates[i]) begin
      if (board[k].candidates[i].op_point != expected) begin
        osi_log::error($sformatf("%s: commit landed before the SOF of cycle %0d, expected the SOF of cycle %0d",
                                 what, board[k].candidates[i].op_point, expected));
      end
    end
  endtask

  // Configuration under back-to-back traffic, and template commits under an
  // unbroken stream of overhead beats.
  task automatic test_config();
    bit [127:0] oh;
    bit [127:0] tag;
    bit applied;
    bit done;
    int ack_cycle;
    int free;
    int first_free;
    int expected;
    int target = 9;
    max_cycles = 120000;
    bring_up();

    spread_profile(24, 4, insert_cap(), oh, tag);
    write_profile(0, 0, oh, tag, an_setting(1, 24));
    spread_profile(16, 4, insert_cap(), oh, tag);
    write_profile(0, 1, oh, tag, an_setting(0));
    write_template(0, 5, rng.bits256());
    key_channel(0, 5, 0, rng.next());
    enable_channel(0, 5, 0);
    traffic[0].use_channels(5, 1, 12);

    spread_profile(24, 4, insert_cap(), oh, tag);
    write_profile(1, 0, oh, tag, an_setting(1, 24));
    for (int c = 8; c < 12; c++) begin
      write_template(1, c, rng.bits256());
      enable_channel(1, c, 0);
    end
    traffic[1].use_channels(8, 4, 5);
    traffic[1].watch = target;
    for (int k = 2; k < SLICES; k++) begin
      traffic[k].use_channels(0, 8, 7);
      traffic[k].valid_permille = 500;
    end
    for (int k = 0; k < SLICES; k++) traffic_on(k);
    wait_cycles(300);

    // profile and enable of a channel whose beats come back to back
    write_reg(slice_address(0, REG_CHANNEL + 12'(4 * 5)), 32'h3);
    wait_cycles(200);
    write_reg(slice_address(0, REG_CHANNEL + 12'(4 * 5)), 32'h1);
    wait_cycles(200);
    check_reg(slice_address(0, REG_COUNTER + 12'(8 * 5)));
    check_reg(slice_address(0, REG_COUNTER + 12'(8 * 5 + 4)));
    disable_channel(0, 5, 0);
    wait_cycles(200);
    check_reg(slice_address(0, REG_CHANNEL + 12'(4 * 5)));
    enable_channel(0, 5, 1);
    wait_cycles(300);
    check_reg(slice_address(0, REG_CHANNEL + 12'(4 * 5)));
    check_reg(slice_address(0, REG_COUNTER + 12'(8 * 5 + 4)));
    key_channel(0, 5, 1, rng.next());
    wait_applied(0, 3000, applied);
    if (!applied) osi_log::error("switchover under back-to-back beats not applied");
    wait_cycles(300);
    check_reg(slice_address(0, REG_CHANNEL + 12'(4 * 5)));

    // commit waits while every cycle reads the template, then lands in the
    // first free cycle
    stage_template(1, rng.bits256());
    done = 0;
    fork
      begin
        write_reg(slice_address(1, REG_TEMPLATE_COMMIT), 32'(target));
        ack_cycle = last_ack_cycle;
        done = 1;
      end
    join_none
    wait_cycles(400);
    if (done) osi_log::error("template commit finished with no free cycle");
    free = traffic[1].idle_cycles.size();
    traffic[1].idle_after(target, 4);
    while (!done && cycle < max_cycles) wait_cycles(1);
    first_free = traffic[1].idle_cycles[free];
    if (ack_cycle <= first_free) osi_log::error($sformatf("commit acknowledged at cycle %0d, before the free cycle %0d", ack_cycle, first_free));
    wait_cycles(LOOKAHEAD + 5 * GUARD + 60);
    expected = sof_after(traffic[1], target, first_free);
    if (corrupt_now("commit")) expected++;
    check_commit_point(1, expected, "commit in the first free cycle");

    // a free cycle inside the target's overhead beats does not take the commit
    stage_template(1, rng.bits256());
    done = 0;
    fork
      begin
        write_reg(slice_address(1, REG_TEMPLATE_COMMIT), 32'(target));
        ack_cycle = last_ack_cycle;
        done = 1;
      end
    join_none
    wait_cycles(400);
    if (done) osi_log::error("template commit finished with no free cycle");
    free = traffic[1].idle_cycles.size();
    traffic[1].idle_after(target, 1);
    traffic[1].idle_after(target, 4);
    while (!done && cycle < max_cycles) wait_cycles(1);
    first_free = traffic[1].idle_cycles[free + 1];
    if (ack_cycle <= first_free) osi_log::error($sformatf("commit acknowledged at cycle %0d, before the free cycle %0d", ack_cycle, first_free));
    wait_cycles(LOOKAHEAD + 5 * GUARD + 60);
    expected = sof_after(traffic[1], target, first_free);
    check_commit_point(1, expected, "commit behind the target's overhead beats");

    // a counter read held by the same stream and cut by a register port
    // reset finishes unseen in the next free cycle
    cut_by_reg_reset(0, slice_address(1, REG_COUNTER + 12'(8 * target)), 0);
    traffic[1].idle_after(target, 4);
    wait_cycles(LOOKAHEAD + 40);
    check_reg(slice_address(1, REG_CHANNEL + 12'(4 * target)));
    wait_cycles(300);
    traffic_off();
    wait_cycles(LOOKAHEAD + MAX_LATENCY + 20);
    read_counters(0);
    read_counters(1);
  endtask

  // IVs: fields, keyed flag, re-enable and reset, and a full queue
  task automatic test_iv();
    bit [127:0] oh;
    bit [127:0] tag;
    bit applied;
    max_cycles = 120000;
    bring_up();

    spread_profile(24, 4, insert_cap(), oh, tag);
    write_profile(0, 0, oh, tag, an_setting(1, 24));
    write_template(0, 2, rng.bits256());
    write_template(0, 3, rng.bits256());
    key_channel(0, 2, 0, rng.next());
    enable_channel(0, 2, 0);
    enable_channel(0, 3, 0);
    traffic[0].use_channels(2, 2, 6);
    traffic[0].add_channel(20, 6);
    traffic[0].add_channel(21, 6);
    traffic[0].valid_permille = 900;
    engine[0].ready_mode = READY_RANDOM;
    engine[0].ready_permille = 600;

    // eight multiframe starts 13 cycles apart with the IV port stalled
    spread_profile(16, 4, insert_cap(), oh, tag);
    write_profile(1, 0, oh, tag, an_setting(0));
    write_nonce(1, rng.next());
    for (int c = 0; c < 8; c++) begin
      write_reg(ks_address(1, 0), 32'(rng.next()));
      request_switchover(1, c, 1'(c % 2));
      enable_channel(1, c, 0);
      traffic[1].add_sequence(c, 5, 8);
    end
    traffic[1].mode = TRAFFIC_SEQUENCE;
    engine[1].ready_mode = READY_LOW;
    board[1].iv_patience = 100000;
    for (int k = 2; k < SLICES; k++) begin
      traffic[k].use_channels(0, 6, 9);
      traffic[k].valid_permille = 600;
      traffic_on(k);
    end
    traffic_on(0);
    traffic_on(1);
    wait_cycles(600);
    check_reg(slice_address(1, REG_IV_DROPPED));
    engine[1].ready_mode = READY_HIGH;
    board[1].iv_patience = 400;
    board[1].iv_since = cycle;
    check_reg(slice_address(0, REG_CHANNEL + 12'(4 * 2)));
    check_reg(slice_address(0, REG_CHANNEL + 12'(4 * 3)));

    // switchovers on the running channel, with the association number in
    // the IV and in the template byte
    key_channel(0, 2, 1, rng.next());
    wait_applied(0, 3000, applied);
    if (!applied) osi_log::error("switchover on channel 2 not applied");
    wait_cycles(300);
    key_channel(0, 2, 0, rng.next());
    wait_applied(0, 3000, applied);
    if (!applied) osi_log::error("second switchover on channel 2 not applied");
    wait_cycles(300);

    // disabled and enabled again: no IV until a new switchover
    engine[0].policy[2] = POLICY_WITHHOLD;
    wait_cycles(500);
    pause_channel(0, 2);
    disable_channel(0, 2, 0);
    enable_channel(0, 2, 0);
    resume_channel(0, 2);
    wait_cycles(600);
    check_reg(slice_address(0, REG_CHANNEL + 12'(4 * 2)));
    engine[0].policy[2] = POLICY_NORMAL;
    key_channel(0, 2, 1, rng.next());
    wait_applied(0, 3000, applied);
    if (!applied) osi_log::error("switchover after re-enable not applied");
    wait_cycles(500);

    // core reset: the channel comes back without its key
    core_reset(20, 0.37);
    wait_cycles(4);
    enable_channel(0, 2, 0);
    wait_cycles(600);
    check_reg(slice_address(0, REG_CHANNEL + 12'(4 * 2)));
    key_channel(0, 2, 0, rng.next());
    wait_applied(0, 3000, applied);
    if (!applied) osi_log::error("switchover after core reset not applied");
    wait_cycles(500);
    traffic_off();
    wait_cycles(LOOKAHEAD + MAX_LATENCY + 20);
    read_counters(0);
    read_counters(1);
  endtask

  // Tags: return latencies, missing, duplicate, late and early tags, the swap
  // cycle itself, and fragments at every multiframe length.
  task automatic test_tags();
    bit [127:0] oh;
    bit [127:0] tag;
    meeting_t found [$];
    max_cycles = 150000;
    bring_up();
    for (int k = 0; k < SLICES; k++) begin
      spread_profile(20, 4, insert_cap(), oh, tag);
      write_profile(k, 0, oh, tag, an_setting(0));
      write_reg(ks_address(k, 1), 32'(rng.next()));
      for (int c = 1; c < 8; c++) begin
        if (k >= 2 && c != 1 && c != 6) continue;
        write_reg(ks_address(k, 0), 32'(rng.next()));
        request_switchover(k, c, 1'(c % 2));
        enable_channel(k, c, 0);
      end
      traffic[k].mode = TRAFFIC_RANDOM;
      traffic[k].valid_permille = 800;
      traffic[k].add_channel(1, 6);
      traffic[k].add_channel(6, 10);
      if (k < 2) begin
        traffic[k].add_channel(2, 40);
        traffic[k].add_channel(3, 6);
        traffic[k].add_channel(4, 6);
        traffic[k].add_channel(5, 6);
        traffic[k].add_channel(7, 6);
        engine[k].delay_mode[2] = DELAY_MIN;
        engine[k].policy[3] = POLICY_WITHHOLD;
        engine[k].policy[4] = POLICY_DUPLICATE;
        engine[k].policy[5] = POLICY_LATE;
        engine[k].policy[7] = POLICY_EARLY;
      end
    end
    for (int k = 0; k < SLICES; k++) traffic_on(k);
    wait_cycles(800);

    // the tag of channel 6 sent at a sweep of cycles around its deadline swap
    for (int trial = 0; trial < 2; trial++) begin
      for (int k = 0; k < SLICES; k++) begin
        engine[k].policy[6] = POLICY_DIRECTED;
        engine[k].delta[6] = trial == 0 ? k - 3 : k + 2;
      end
      wait_cycles(900);
    end
    wait_cycles(600);
    traffic_off();
    wait_cycles(LOOKAHEAD + MAX_LATENCY + 40);
    for (int k = 0; k < SLICES; k++) begin
      check_reg(slice_address(k, REG_TAG_MISSING));
      check_reg(slice_address(k, REG_TAG_LATE));
      check_reg(slice_address(k, REG_TAG_DUPLICATE));
    end
    wait_cycles(4 * GUARD);

    // outcomes must go from placed to late
    for (int k = 0; k < SLICES; k++) begin
      if (board[k].candidates.size() > 1) osi_log::error($sformatf("slice %0d: tag outcome still open", k));
      begin
        osi_slice_model m = board[k].model();
        foreach (m.meetings[i]) found.push_back(m.meetings[i]);
      end
    end
    for (int i = 1; i < found.size(); i++) begin
      for (int j = i; j > 0 && found[j].tag_cycle - found[j].swap_cycle < found[j-1].tag_cycle - found[j-1].swap_cycle; j--) begin
        meeting_t swap_entry = found[j];
        found[j] = found[j-1];
        found[j-1] = swap_entry;
      end
    end
    begin
      int late = 0;
      int highest = 0;
      foreach (found[i]) begin
        $display("tag %0d cycles from the swap: %s", found[i].tag_cycle - found[i].swap_cycle,
                 found[i].outcome == 0 ? "placed" : "late");
        if (i == 0 && corrupt_now("sweep")) found[i].outcome = 1;
        if (found[i].outcome == 1) late++;
        if (found[i].outcome < highest) osi_log::error("tag outcomes do not follow the tag's time");
        if (found[i].outcome > highest) highest = found[i].outcome;
      end
      if (late == 0) osi_log::error("no tag met its swap late");
      if (found.size() < 12) osi_log::error($sformatf("only %0d tags met a swap", found.size()));
    end

    // eight and sixteen frames per multiframe, fragments of two and one byte
    for (int phase = 0; phase < 2; phase++) begin
      int code = phase == 0 ? 1 : 3;
      int fragment = phase == 0 ? 2 : 1;
      core_reset(18, 0.29);
      wait_cycles(6);
      set_frames(code);
      check_reg(MF_CONFIG);
      for (int k = 0; k < 2; k++) begin
        spread_profile(20, fragment + 2 * k, insert_cap(), oh, tag);
        write_profile(k, 0, oh, tag, an_setting(1, 20));
        write_nonce(k, rng.next());
        request_switchover(k, 1, 1);
        write_reg(ks_address(k, 0), 32'(rng.next()));
        request_switchover(k, 2, 0);
        enable_channel(k, 1, 0);
        enable_channel(k, 2, 0);
        traffic[k].channels.delete();
        traffic[k].mode = TRAFFIC_ROUND;
        traffic[k].valid_permille = 1000;
        traffic[k].add_channel(1, 5);
        traffic[k].add_channel(2, 5);
        engine[k].delay_mode[2] = DELAY_MIN;
      end
      traffic_on(0);
      traffic_on(1);
      wait_cycles(phase == 0 ? 900 : 1400);
      traffic_off();
      wait_cycles(LOOKAHEAD + MAX_LATENCY + 20);
      check_reg(slice_address(0, REG_TAG_MISSING));
    end
  endtask

  // Errors: lane overflow, reserved justification, switchover corner cases,
  // unused and read-only addresses
  task automatic test_errors();
    bit [127:0] oh;
    bit [127:0] tag;
    bit applied;
    int cap = insert_cap();
    max_cycles = 120000;
    bring_up();

    // more inserted bytes than lanes in three of the four beats
    oh = '0;
    tag = '0;
    for (int i = 0; i < cap + 5 && i < 32; i++) oh[i] = 1;
    for (int i = 0; i < cap; i++) oh[32 + 31 - i] = 1;
    oh[95:64] = '1;
    for (int i = 0; i < cap + 1 && i < 32; i++) oh[96 + i] = 1;
    tag[97] = 1;
    tag[100] = 1;
    tag[101] = 1;
    tag[120] = 1;
    write_profile(0, 2, oh, tag, an_setting(1, 20));
    for (int c = 0; c < 4; c++) begin
      write_template(0, c, rng.bits256());
      enable_channel(0, c, 2);
    end
    key_channel(0, 0, 1, rng.next());
    traffic[0].use_channels(0, 4, 7);
    traffic[0].valid_permille = 900;

    spread_profile(20, 4, cap, oh, tag);
    write_profile(1, 0, oh, tag, an_setting(1, 20));
    for (int c = 4; c < 8; c++) enable_channel(1, c, 0);
    traffic[1].use_channels(4, 4, 6);

    spread_profile(20, 4, cap, oh, tag);
    write_profile(2, 0, oh, tag, an_setting(1, 20));
    enable_channel(2, 10, 0);
    enable_channel(2, 11, 0);
    enable_channel(2, 12, 0);
    traffic[2].use_channels(12, 1, 5);
    traffic[2].valid_permille = 600;
    for (int k = 0; k < 3; k++) traffic_on(k);
    wait_cycles(300);

    // reserved justification on running channels
    for (int c = 4; c < 8; c++) traffic[1].reserved_permille[c] = 250;

    // a clear while the counter counts
    write_reg(slice_address(0, REG_LANE_OVERFLOW), 32'h0);
    wait_cycles(300);
    check_reg(slice_address(0, REG_LANE_OVERFLOW));

    // switchovers: disabled channel, idle channel, nonce while pending,
    // replacement, cancel, running channel
    key_channel(2, 9, 1, rng.next());
    check_reg(ks_address(2, 2));
    key_channel(2, 10, 0, rng.next());
    wait_cycles(200);
    check_reg(ks_address(2, 2));
    write_reg(ks_address(2, 0), 32'(rng.next()));
    check_reg(ks_address(2, 0));
    request_switchover(2, 11, 1);
    check_reg(ks_address(2, 2));
    cancel_switchover(2);
    check_reg(ks_address(2, 2));
    key_channel(2, 12, 1, rng.next());
    wait_applied(2, 3000, applied);
    if (!applied) osi_log::error("switchover on a running channel not applied");
    check_reg(slice_address(2, REG_CHANNEL + 12'(4 * 9)));
    check_reg(slice_address(2, REG_CHANNEL + 12'(4 * 12)));

    // unused and read-only addresses
    check_reg(16'h0008);
    check_reg(16'h0180);
    check_reg(16'h9000);
    check_reg(slice_address(3, 12'h01C));
    check_reg(slice_address(3, 12'h200));
    write_reg(slice_address(3, REG_CAPABILITY), 32'h0);
    check_reg(slice_address(3, REG_CAPABILITY));
    write_reg(TOP_ID, 32'h0);
    check_reg(TOP_ID);
    write_reg(16'hA004, 32'h1);

    // read back what was written
    for (int w = 0; w < 4; w++) check_reg(slice_address(0, REG_OH_MASK + 12'(32 + 4 * w)));
    for (int w = 0; w < 4; w++) check_reg(slice_address(0, REG_TAG_MASK + 12'(32 + 4 * w)));
    check_reg(slice_address(0, REG_AN_BYTE + 12'd8));
    for (int w = 0; w < 8; w++) check_reg(slice_address(0, REG_TEMPLATE_STAGE + 12'(4 * w)));
    check_reg(slice_address(0, REG_CHANNEL + 12'd0));
    wait_cycles(300);
    traffic_off();
    wait_cycles(LOOKAHEAD + MAX_LATENCY + 20);
    for (int k = 0; k < 3; k++) read_counters(k);
  endtask

  // Justification offsets 0, 1 and 2 with mask bits at the beat edges
  task automatic test_justification();
    bit [127:0] oh;
    bit [127:0] tag;
    int edges [] = '{0, 1, 30, 31, 32, 33, 62, 63, 64, 65, 94, 95, 96, 97, 126, 127};
    max_cycles = 120000;
    bring_up();
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 2; p++) begin
        oh = '0;
        tag = '0;
        foreach (edges[i]) oh[edges[i]] = 1;
        for (int b = 0; b < 4; b++) begin
          oh[32 * b + 5 + rng.below(10)] = 1;
          tag[32 * b + 16 + rng.below(10)] = 1;
        end
        if (p == 1) begin
          oh[127:126] = 2'b00;
          tag[127:126] = 2'b11;
          tag[96 + 16 +: 10] = '0;
          tag[64 + 16 +: 10] = '0;
        end
        write_profile(k, p, oh, tag, an_setting(1, 20));
      end
      write_reg(ks_address(k, 1), 32'(rng.next()));
      for (int c = 0; c < 6; c++) begin
        if (k == 0) write_template(k, c, rng.bits256());
        write_reg(ks_address(k, 0), 32'(rng.next()));
        request_switchover(k, c, 1'(c % 2));
        enable_channel(k, c, c < 3 ? 0 : 1);
        traffic[k].add_channel(c, c % 2 == 0 ? 5 : 6 + c / 4);
        traffic[k].just_mode[c] = c % 3 == 2 ? JUST_RANDOM : JUST_CYCLE;
      end
    end

    // The state word must be forwarded only from beats that wrote it: a
    // payload beat of channel 10 sits between its beat 4 and its next SOF,
    // with channel 11 between, and channel 12 runs five-beat frames back to
    // back.
    spread_profile(20, 4, insert_cap(), oh, tag);
    write_profile(2, 0, oh, tag, an_setting(1, 20));
    write_nonce(2, rng.next());
    request_switchover(2, 10, 1);
    write_reg(ks_address(2, 0), 32'(rng.next()));
    request_switchover(2, 12, 0);
    enable_channel(2, 10, 0);
    enable_channel(2, 11, 0);
    enable_channel(2, 12, 0);
    traffic[2].frame_length[10] = 6;
    traffic[2].frame_length[11] = 7;
    for (int i = 0; i < 60; i++) begin
      traffic[2].add_sequence(10, 5, 0);
      traffic[2].add_sequence(11, 2, 0);
      traffic[2].add_sequence(10, 1, 0);
    end
    traffic[2].mode = TRAFFIC_SEQUENCE;
    traffic[3].use_channels(12, 1, 5);
    write_profile(3, 0, oh, tag, an_setting(1, 20));
    write_nonce(3, rng.next());
    request_switchover(3, 12, 1);
    enable_channel(3, 12, 0);
    for (int k = 0; k < 4; k++) traffic_on(k);
    wait_cycles(3000);
    traffic_off();
    wait_cycles(LOOKAHEAD + MAX_LATENCY + 20);
    read_counters(0);
    read_counters(2);
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after
  task automatic test_reset_traffic();
    bit [127:0] oh;
    bit [127:0] tag;
    bit applied;
    bit [31:0] value;
    max_cycles = 120000;
    bring_up();
    for (int k = 0; k < 2; k++) begin
      spread_profile(24, 4, insert_cap(), oh, tag);
      write_profile(k, 0, oh, tag, an_setting(1, 24));
      spread_profile(12, 4, insert_cap(), oh, tag);
      write_profile(k, 1, oh, tag, an_setting(0));
      write_template(k, 0, rng.bits256());
      write_template(k, 1, rng.bits256());
      key_channel(k, 0, 0, rng.next());
      key_channel(k, 1, 1, rng.next());
      for (int c = 0; c < 3; c++) enable_channel(k, c, 0);
    end
    set_frames(1);
    for (int k = 0; k < SLICES; k++) begin
      traffic[k].use_channels(0, 4, 6);
      traffic[k].valid_permille = 850;
      traffic_on(k);
    end
    wait_cycles(800);

    // core reset alone; a beat and a register read right after it
    fork
      core_reset(24, 0.41);
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        for (int k = 0; k < SLICES; k++) beat_after_core_reset(k, 5);
        read_first_after(slice_address(0, REG_CHANNEL));
      end
    join
    check_reg(MF_CONFIG);
    check_reg(ks_address(0, 2));
    read_counters(0);
    for (int c = 0; c < 3; c++) check_reg(slice_address(0, REG_CHANNEL + 12'(4 * c)));
    for (int k = 0; k < 2; k++) for (int c = 0; c < 3; c++) enable_channel(k, c, 0);
    wait_cycles(600);
    key_channel(0, 0, 1, rng.next());
    wait_applied(0, 3000, applied);
    if (!applied) osi_log::error("switchover after core reset not applied");
    wait_cycles(400);

    // register port reset alone, cutting a read and then a write
    cut_by_reg_reset(0, slice_address(0, REG_CHANNEL), 0);
    read_first_after(TOP_ID);
    wait_cycles(200);
    cut_by_reg_reset(1, slice_address(0, REG_CHANNEL + 12'(4 * 2)), 32'h3);
    read_first_after(slice_address(0, REG_CHANNEL + 12'(4 * 2)));
    wait_cycles(400);
    traffic_off();
    wait_cycles(LOOKAHEAD + MAX_LATENCY + 20);
    read_counters(0);
  endtask

  // a checked read whose request rises at the first register clock edge
  task automatic read_first_after(input bit [15:0] addr);
    osi_op o = new;
    int k = first_slice(addr);
    bit [31:0] value;
    while (reg_busy) @(posedge core_clk);
    reg_busy = 1;
    register_clock(0);
    o.write = 0;
    o.addr = addr;
    o.check = 1;
    board[k].op_begin(o, cycle);
    reg_access(0, addr, '0, value);
    o.rdata = value;
    if (last_aborted) osi_log::error($sformatf("read of %h right after a reset failed", addr));
    board[k].op_end(o, last_ack_cycle);
    reg_busy = 0;
  endtask

  // an access cut by a register port reset two register cycles in
  task automatic cut_by_reg_reset(input bit write, input bit [15:0] addr, input bit [31:0] value);
    osi_op o = new;
    int k = first_slice(addr);
    bit [31:0] unused;
    while (reg_busy) @(posedge core_clk);
    reg_busy = 1;
    o.write = write;
    o.addr = addr;
    o.wdata = value;
    o.check = 0;
    register_clock(0);
    board[k].op_begin(o, cycle);
    wait_cycles(GUARD + 6);
    fork
      reg_access(write, addr, value, unused);
      begin
        wait (reg_req === 1'b1);
        repeat (2) @(posedge reg_clk);
        #(1.3);
        reg_rst_n = 0;
        reg_req = 0;
        repeat (4) @(posedge reg_clk);
        #(2.2);
        reg_rst_n = 1;
      end
    join
    o.aborted = last_aborted;
    board[k].op_end(o, cycle);
    reg_busy = 0;
  endtask

  // Minimum-length resets from a random start, alone and together
  task automatic test_reset_min();
    bit [127:0] oh;
    bit [127:0] tag;
    bit [31:0] value;
    max_cycles = 60000;

    // random start: the design's own state is random from the simulator,
    // and every input toggles before the first reset
    core_rst_n = 1;
    reg_rst_n = 1;
    random_inputs = 1;
    fork
      begin
        while (random_inputs) begin
          @(posedge reg_clk);
          if (!random_inputs) break;
          #(1.0);
          reg_write = 1'(rng.next());
          reg_addr = 16'(rng.next());
          reg_wdata = 32'(rng.next());
        end
      end
    join_none
    wait_cycles(60);

    // both at their minimum, overlapping
    fork
      reg_reset(3, 0.23);
      begin
        wait_cycles(3);
        #(0.31);
        core_reset_begin();
        random_inputs = 0;
        repeat (16) @(posedge core_clk);
        #(0.35);
        core_reset_end();
      end
    join
    wait_cycles(12);
    first_checks();

    spread_profile(24, 4, insert_cap(), oh, tag);
    write_profile(0, 0, oh, tag, an_setting(1, 24));
    write_template(0, 0, rng.bits256());
    key_channel(0, 0, 1, rng.next());
    enable_channel(0, 0, 0);
    enable_channel(0, 1, 0);
    for (int k = 0; k < SLICES; k++) begin
      traffic[k].use_channels(0, 3, 6);
      traffic[k].valid_permille = 900;
      traffic_on(k);
    end
    wait_cycles(500);

    // core alone at its minimum
    fork
      core_reset(16, 0.44);
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        read_first_after(slice_address(0, REG_CHANNEL));
      end
    join
    check_reg(MF_CONFIG);
    enable_channel(0, 0, 0);
    wait_cycles(400);

    // register port alone at its minimum
    reg_reset(3, 0.9);
    read_first_after(TOP_ID);
    check_reg(slice_address(0, REG_CHANNEL));
    wait_cycles(200);

    // both together, the register port first
    fork
      reg_reset(3, 2.1);
      begin
        wait (reg_rst_n === 1'b0);
        wait_cycles(5);
        core_reset(16, 0.12);
      end
    join
    wait_cycles(20);
    check_reg(slice_address(0, REG_CHANNEL));
    check_reg(ks_address(0, 2));
    enable_channel(0, 0, 0);
    wait_cycles(400);
  endtask

  // Cases of the protocol models: tags of an earlier run, late tags with a
  // dropped IV, the swap beat's tag bytes, and a disable or a second request
  // meeting a switchover's application. Then the disable is swept cycle by
  // cycle over the application on every slice.
  task automatic test_protocol();
    bit [127:0] oh;
    bit [127:0] tag;
    int restarted;
    max_cycles = 150000;
    bring_up();

    // slice 0: a tag of the first run comes back in the second (channel 5),
    // and after the second run's first swap with a new key (channel 6)
    spread_profile(16, 4, insert_cap(), oh, tag);
    write_profile(0, 0, oh, tag, an_setting(1, 16));
    key_channel(0, 5, 0, rng.next());
    key_channel(0, 6, 1, rng.next());
    enable_channel(0, 5, 0);
    enable_channel(0, 6, 0);
    traffic[0].use_channels(5, 2, 6);
    traffic[0].valid_permille = 700;
    engine[0].policy[5] = POLICY_HOLD;
    engine[0].policy[6] = POLICY_HOLD;

    // slice 1: tags after their deadlines, and IVs dropped with the port
    // stalled; frames of eight channels 13 cycles apart
    spread_profile(16, 4, insert_cap(), oh, tag);
    write_profile(1, 0, oh, tag, an_setting(1, 16));
    write_reg(ks_address(1, 1), 32'(rng.next()));
    for (int c = 0; c < 8; c++) begin
      write_reg(ks_address(1, 0), 32'(rng.next()));
      request_switchover(1, c, 1'(c % 2));
      enable_channel(1, c, 0);
      engine[1].policy[c] = c < 4 ? POLICY_LATE : POLICY_NORMAL;
    end
    for (int round = 0; round < 16; round++) begin
      for (int c = 0; c < 8; c++) traffic[1].add_sequence(c, 5, 8);
    end
    traffic[1].mode = TRAFFIC_SEQUENCE;
    engine[1].ready_mode = READY_LOW;
    board[1].iv_patience = 100000;

    // slice 2: tag bytes 14 and 15 in the swap beat, from the old placing buffer
    oh = '0;
    tag = '0;
    tag[127:124] = 4'hF;
    for (int i = 0; i < 12; i++) oh[8 * i + 3] = 1;
    write_profile(2, 0, oh, tag, an_setting(1, 12));
    key_channel(2, 3, 1, rng.next());
    enable_channel(2, 3, 0);
    traffic[2].use_channels(3, 1, 5);
    traffic[2].just_mode[3] = JUST_FIXED;
    traffic[2].just_value[3] = 2'd2;
    engine[2].delay_mode[3] = DELAY_MIN;

    // slices 3 and 4: one channel each, its beats sent only when asked for
    for (int k = 3; k < 5; k++) begin
      spread_profile(16, 4, insert_cap(), oh, tag);
      write_profile(k, 0, oh, tag, an_setting(1, 16));
      key_channel(k, 4, 0, rng.next());
      enable_channel(k, 4, 0);
      traffic[k].mode = TRAFFIC_SEQUENCE;
      traffic[k].add_sequence(4, 20, 0);
    end
    for (int k = 0; k < 5; k++) traffic_on(k);
    wait_cycles(140);
    engine[1].ready_mode = READY_HIGH;
    board[1].iv_since = cycle;
    board[1].iv_patience = 400;
    wait_cycles(200);

    // restart channels 5 and 6 of slice 0 with their first tags held
    while (!(engine[0].holding(5) && engine[0].holding(6)) && cycle < max_cycles) wait_cycles(10);
    pause_channel(0, 5);
    pause_channel(0, 6);
    disable_channel(0, 5, 0);
    disable_channel(0, 6, 0);
    key_channel(0, 6, 0, rng.next());
    enable_channel(0, 5, 0);
    enable_channel(0, 6, 0);
    resume_channel(0, 5);
    resume_channel(0, 6);
    while (!board[0].model().running[5] && cycle < max_cycles) wait_cycles(2);
    engine[0].release_held(5);
    restarted = board[0].model().swaps[6];
    while (board[0].model().swaps[6] <= restarted && cycle < max_cycles) wait_cycles(2);
    engine[0].release_held(6);
    wait_cycles(600);
    check_reg(slice_address(0, REG_CHANNEL + 12'(4 * 5)));
    check_reg(slice_address(0, REG_CHANNEL + 12'(4 * 6)));

    // A disable swept across the multiframe start that applies a pending
    // switchover. The channel is read only after it has started again,
    // since whether a request pending for a channel that becomes disabled
    // is applied at once or at the next start shows only in between.
    for (int gap = 16; gap <= 46; gap += 5) begin
      key_channel(3, 4, 1'(gap % 2), rng.next());
      traffic[3].add_sequence(4, 0, gap);
      traffic[3].add_sequence(4, 20, 0);
      wait_cycles(LOOKAHEAD + 1);
      disable_channel(3, 4, 0);
      wait_cycles(40);
      enable_channel(3, 4, 0);
      traffic[3].add_sequence(4, 20, 0);
      wait_cycles(LOOKAHEAD + 60);
      check_reg(slice_address(3, REG_CHANNEL + 12'(4 * 4)));
      check_reg(ks_address(3, 2));
    end

    // a second request without a new nonce, swept across the same point
    for (int gap = 16; gap <= 46; gap += 5) begin
      key_channel(4, 4, 1'(gap % 2), rng.next());
      traffic[4].add_sequence(4, 0, gap);
      traffic[4].add_sequence(4, 20, 0);
      wait_cycles(LOOKAHEAD + 1);
      request_switchover(4, 4, 1'(gap % 2));
      wait_cycles(60);
      check_reg(ks_address(4, 2));
      check_reg(slice_address(4, REG_CHANNEL + 12'(4 * 4)));
    end
    wait_cycles(150);
    traffic_off();
    wait_cycles(LOOKAHEAD + MAX_LATENCY + 20);
    for (int k = 0; k < 5; k++) begin
      check_reg(slice_address(k, REG_TAG_MISSING));
      check_reg(slice_address(k, REG_TAG_LATE));
      check_reg(slice_address(k, REG_TAG_DUPLICATE));
    end
    check_reg(slice_address(1, REG_IV_DROPPED));
    sweep_disable_every_slice();
  endtask

  // A disable of channel c on slice k, placed a given number of cycles after
  // the start beat of a five-beat burst of c. The request level rises at the
  // third register clock edge from here, so the core edge that first samples
  // it is known. The burst starts delay - target cycles after that edge, where
  // delay is the measured number of cycles from that edge to the first beat
  // that sees the disable.
  task automatic timed_disable(input int k, input int c, input int target, input int delay,
                               output int first_edge, output int start);
    osi_op o = new;
    bit [31:0] unused;
    real level_ns;
    while (reg_busy) @(posedge core_clk);
    reg_busy = 1;
    register_clock(0);
    o.write = 1;
    o.addr = slice_address(k, REG_CHANNEL + 12'(4 * c));
    o.wdata = 32'h0;
    o.check = 1;
    board[k].op_begin(o, cycle);
    @(posedge reg_clk);
    level_ns = $realtime + 3.0 * reg_period_ns;
    first_edge = cycle + int'($floor((level_ns - core_rise_ns) / core_step_ns)) + 1;
    start = first_edge + delay - target;
    if (start < cycle + LOOKAHEAD + 2) osi_log::error($sformatf("slice %0d: burst for a timed disable placed too soon", k));
    traffic[k].sequence_from = start;
    traffic[k].add_sequence(c, 5, 0);
    reg_access(1, o.addr, o.wdata, unused);
    board[k].op_end(o, last_ack_cycle);
    reg_busy = 0;
  endtask

  // the beat before which the last write landed, once every outcome agrees
  function automatic int landing(input int k);
    int point = board[k].candidates[0].op_point;
    foreach (board[k].candidates[i]) if (board[k].candidates[i].op_point != point) return -1;
    return point;
  endfunction

  task automatic wait_quiet();
    traffic_off();
    while (cycle - last_traffic_cycle <= 2 * LOOKAHEAD) wait_cycles(1);
  endtask

  // A disable swept over the start beat that applies a pending switchover,
  // on every slice: it lands before the start beat reaches the channel state
  // stage (offset 0), in the cycle of the application or one of the two after
  // it (1 to 3), or later (4). In 1 to 3 the disable meets the application,
  // and the channel must read back not keyed. Each round requests a switchover
  // on channel 12 of every slice and disables it at the next offset that the
  // slice has not seen yet. The first round measures the delay from the
  // request level to the landing, which the later ones use. After a disable
  // that came first, the request is cancelled, since the model leaves it
  // pending where the slice may have applied it (and then takes no nonce).
  task automatic sweep_disable_every_slice();
    bit [127:0] oh;
    bit [127:0] tag;
    int chan = 12;
    int order [5] = '{2, 1, 3, 0, 4};
    bit seen [SLICES][5];
    bit disabled_first [SLICES];
    int delay = 3;
    bit measured = 0;

    wait_quiet();
    for (int k = 5; k < SLICES; k++) begin
      spread_profile(16, 4, insert_cap(), oh, tag);
      write_profile(k, 0, oh, tag, an_setting(1, 16));
    end
    for (int k = 0; k < SLICES; k++) begin
      write_reg(ks_address(k, 1), 32'(rng.next()));
      enable_channel(k, chan, 0);
      traffic[k].mode = TRAFFIC_SEQUENCE;
      traffic[k].clear_sequences();
      traffic[k].just_mode[chan] = JUST_FIXED;
      traffic[k].just_value[chan] = 2'd0;
      traffic[k].add_sequence(chan, 20, 0);
      for (int i = 0; i < 5; i++) seen[k][i] = 0;
      disabled_first[k] = 0;
    end

    // one multiframe, which also shows the template bytes
    for (int k = 0; k < SLICES; k++) traffic_on(k);
    wait_cycles(LOOKAHEAD + 20);

    for (int round = 0; round < 8; round++) begin
      int target [SLICES];
      int first_edge [SLICES];
      int start [SLICES];
      int last = 0;
      int left = 0;
      for (int k = 0; k < SLICES; k++) begin
        target[k] = -1;
        foreach (order[i]) if (target[k] < 0 && !seen[k][order[i]]) target[k] = order[i];
        if (target[k] >= 0) left++;
      end
      if (left == 0) break;

      // the channel enabled again, a fresh nonce and the request, pending
      // until the burst's first beat
      wait_quiet();
      for (int k = 0; k < SLICES; k++) begin
        if (target[k] < 0) continue;
        if (disabled_first[k]) cancel_switchover(k);
        if (round > 0) enable_channel(k, chan, 0);
        write_reg(ks_address(k, 0), 32'(rng.next()));
        request_switchover(k, chan, 1'(round % 2));
      end

      for (int k = 0; k < SLICES; k++) traffic_on(k);
      for (int k = 0; k < SLICES; k++) begin
        if (target[k] < 0) continue;
        timed_disable(k, chan, target[k], delay, first_edge[k], start[k]);
        last = start[k];
        if (!measured) begin
          int point;
          wait_cycles(start[k] + 40 - cycle);
          point = landing(k);
          if (point >= 0 && point - start[k] >= 1 && point - start[k] <= 3) begin
            delay = point - first_edge[k];
            measured = 1;
          end else if (point >= 0) begin
            delay += point - start[k] < 1 ? -3 : 3;
          end
        end
      end
      if (last + 40 > cycle) wait_cycles(last + 40 - cycle);
      wait_quiet();

      begin
        string landed = "";
        for (int k = 0; k < SLICES; k++) begin
          int point;
          int offset;
          if (target[k] < 0) continue;
          point = landing(k);
          disabled_first[k] = point < 0 || point <= start[k];
          landed = {landed, point < 0 ? " open" : $sformatf(" %0d", point - start[k])};
          if (point < 0) continue;
          offset = point - start[k];
          if (offset < 0) offset = 0;
          if (offset > 4) offset = 4;
          seen[k][offset] = 1;
          if (offset > 0) check_reg(slice_address(k, REG_CHANNEL + 12'(4 * chan)));
        end
        $display("disable sweep round %0d: landed%s cycles after the start beat", round, landed);
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < 5; i++) begin
        if (!seen[k][i]) osi_log::error($sformatf("slice %0d: no disable landed at offset %0d from the switchover", k, i));
      end
    end
    $display("disable sweep: delay %0d cycles from the request level to the landing", delay);
  endtask

  // Owed and stale counts on seven channels of every slice: late tags, tags
  // back to back, a channel keyed only after some multiframes, and IVs
  // dropped at a full queue.
  task automatic test_counts();
    bit [127:0] oh;
    bit [127:0] tag;
    int keyed [] = '{14, 24, 37, 41, 57, 63};
    int later [] = '{44};
    bit applied;
    max_cycles = 120000;
    bring_up();
    for (int k = 0; k < SLICES; k++) begin
      spread_profile(16, 4, insert_cap(), oh, tag);
      write_profile(k, 1, oh, tag, an_setting(1, 16));
      write_reg(ks_address(k, 1), 32'(rng.next()));
      foreach (keyed[i]) begin
        write_reg(ks_address(k, 0), 32'(rng.next()));
        request_switchover(k, keyed[i], 1'(rng.below(2)));
      end
      foreach (keyed[i]) enable_channel(k, keyed[i], 1);
      foreach (later[i]) enable_channel(k, later[i], 1);
      foreach (keyed[i]) traffic[k].add_channel(keyed[i], 6 + i);
      foreach (later[i]) traffic[k].add_channel(later[i], 12 + i);
      for (int c = 0; c < CHANNELS; c++) engine[k].delay_mode[c] = DELAY_BURST;
      engine[k].policy[37] = POLICY_LATE_ONCE;
      engine[k].policy[41] = POLICY_LATE_ONCE;
      engine[k].spacing = 1;
      engine[k].ready_mode = READY_LOW;
      board[k].iv_patience = 100000;
    end
    for (int k = 0; k < SLICES; k++) traffic_on(k);

    // The IV port is stalled over two multiframe starts of every keyed
    // channel. It is released while the beats pause, since the queue's fill
    // is seen from the port only when no multiframe start is near.
    wait_cycles(300);
    for (int k = 0; k < SLICES; k++) traffic[k].paused = '{default: 1};
    wait_cycles(LOOKAHEAD + MAX_LATENCY + 4);
    for (int k = 0; k < SLICES; k++) begin
      engine[k].ready_mode = READY_HIGH;
      board[k].iv_since = cycle;
      board[k].iv_patience = 400;
    end
    wait_cycles(20);
    for (int k = 0; k < SLICES; k++) begin
      traffic[k].paused = '{default: 0};
      engine[k].ready_mode = READY_RANDOM;
      engine[k].ready_permille = 700;
    end

    // a channel keyed after running without a key
    foreach (later[i]) begin
      for (int k = 0; k < SLICES; k++) key_channel(k, later[i], 1'(i), rng.next());
      for (int k = 0; k < SLICES; k++) begin
        wait_applied(k, 2000, applied);
        if (!applied) osi_log::error($sformatf("slice %0d: switchover of channel %0d not applied", k, later[i]));
      end
    end
    wait_cycles(1100);
    traffic_off();
    wait_cycles(LOOKAHEAD + MAX_LATENCY + 40);
    for (int k = 0; k < SLICES; k++) read_counters(k);
    for (int k = 0; k < SLICES; k++) check_reg(slice_address(k, REG_CHANNEL + 12'(4 * 44)));
    walk_counts();
    late_tags();
    stray_tags();
    drain_models();
    iv_backlog();
  endtask

  // Owed and stale counts through their range on all 64 channels of slice 0.
  // Seventeen multiframes pass with the engine holding every tag, so owed
  // climbs to 15 and stops there, and stale follows one behind with each
  // missing tag. The engine holds more IVs than its limit of seven on
  // purpose, since no compliant engine takes the counts to their stop. One
  // tag of each channel comes back in the meantime: on the even channels
  // just after the second swap, with one tag stale, and on the odd channels
  // as a stale tag decided in the cycle of a swap. The even channels are
  // then disabled with 15 tags owed, and the held tags come back with no
  // beats running: the stale ones count late, one tag of each odd channel
  // is written, and the rest are duplicates. The odd channels are disabled
  // after that, and every channel is keyed and enabled again for the late
  // tags that follow.
  task automatic walk_counts();
    bit [127:0] oh;
    bit [127:0] tag;
    int base [CHANNELS];
    int traffic_start;
    osi_slice_model m;
    core_reset(18, 0.33);
    wait_cycles(6);

    lane_profile(oh, tag);
    write_profile(0, 2, oh, tag, an_setting(1, 16));
    write_reg(ks_address(0, 1), 32'(rng.next()));
    for (int c = 0; c < CHANNELS; c++) begin
      key_enable(0, c, 1'(c % 2));
      engine[0].policy[c] = POLICY_KEEP;
      engine[0].delay_mode[c] = DELAY_MIN;
      traffic[0].just_mode[c] = JUST_CYCLE;
      traffic[0].just_value[c] = 2'(c % 3);
    end

    // Channels start in different rounds of the beat rotation, so that no
    // more than one multiframe start falls in any five cycles and the IV
    // queue never fills.
    traffic[0].use_channels(0, CHANNELS, 5);
    for (int c = 0; c < CHANNELS; c++) traffic[0].position[c] = c % 5;
    traffic[0].mode = TRAFFIC_ROUND;
    traffic[0].valid_permille = 1000;
    engine[0].ready_mode = READY_HIGH;
    engine[0].spacing = 1;
    m = board[0].model();
    for (int c = 0; c < CHANNELS; c++) base[c] = m.swaps[c];

    // Seventeen multiframe starts. The even channels' first tag is sent 32
    // cycles after the second swap, half way to the next start, and must
    // count late, since a stale count that is wrong there would take it as
    // current and place it. Their disable below sets stale again, so the
    // count is tested while it is still small. The odd channels' tag at the
    // fifth swap is sent two cycles after the swap beat, which puts its
    // decision in the swap's cycle, and stale stays at 3.
    traffic_on(0);
    traffic_start = cycle;
    for (int c = 0; c < CHANNELS; c += 2) begin
      while (engine[0].jobs[c].size() == 0 && cycle < max_cycles) wait_cycles(1);
      engine[0].time_held(c, base[c] + 2, 32);
    end
    wait_cycles(traffic_start + CHANNELS * 50 + LOOKAHEAD - cycle);
    for (int c = 1; c < CHANNELS; c += 2) engine[0].time_held(c, base[c] + 5, 2);
    wait_cycles(CHANNELS * 280);
    wait_quiet();
    wait_cycles(MAX_LATENCY + 4 * GUARD);
    m = board[0].model();
    for (int c = 0; c < CHANNELS; c++) begin
      int held = engine[0].jobs[c].size();
      if (held != 16 || m.owed[c] != 15 || m.stale[c] != 14 || corrupt_now("walk")) begin
        osi_log::error($sformatf("walk: channel %0d holds %0d tags with owed %0d and stale %0d, expected 16, 15 and 14",
                                 c, held, m.owed[c], m.stale[c]));
      end
    end
    read_counters(0);

    // even channels disabled with 15 tags owed, then the held tags back
    for (int c = 0; c < CHANNELS; c += 2) begin
      disable_channel(0, c, 2);
      key_enable(0, c, 1'(c % 4 == 0));
    end
    for (int c = 0; c < CHANNELS; c++) engine[0].release_held(c);
    while ((engine[0].queued > 0 || engine[0].valid) && cycle < max_cycles) wait_cycles(8);
    wait_cycles(4 * GUARD);
    m = board[0].model();
    for (int c = 0; c < CHANNELS; c++) begin
      if (m.owed[c] != 0 || m.stale[c] != 0) begin
        osi_log::error($sformatf("walk: channel %0d left with owed %0d and stale %0d", c, m.owed[c], m.stale[c]));
      end
    end
    read_counters(0);
    for (int c = 0; c < CHANNELS; c++) check_reg(slice_address(0, REG_CHANNEL + 12'(4 * c)));

    // odd channels disabled with a tag arrived
    for (int c = 1; c < CHANNELS; c += 2) begin
      disable_channel(0, c, 2);
      key_enable(0, c, 1'(c % 4 == 1));
    end
  endtask

  // Profile 2 of the walk: tag bytes in lane 23 of beats 0 to 3
  function automatic void lane_profile(output bit [127:0] oh, output bit [127:0] tag);
    spread_profile(16, 0, insert_cap(), oh, tag);
    for (int b = 0; b < 4; b++) begin
      oh[32 * b + 23] = 0;
      tag[32 * b + 23] = 1;
    end
  endfunction

  // Every channel of every slice runs from its start into its fifth
  // multiframe, and its first two tags come back only after the swap of
  // multiframe 2, with no disable in between. Both must count late, which
  // they do only if the swap of multiframe 0 left stale at 0 and those of
  // multiframes 1 and 2 each made one tag stale, the second with three tags
  // owed and one stale. Every later tag is in time, so multiframe 4 is the
  // first to place a tag, at offsets 0, 1 and 2. Slice 0 comes keyed from
  // the walk, and the other slices are keyed here.
  task automatic late_tags();
    bit [127:0] oh;
    bit [127:0] tag;
    lane_profile(oh, tag);
    for (int k = 1; k < SLICES; k++) begin
      write_profile(k, 2, oh, tag, an_setting(1, 16));
      write_reg(ks_address(k, 1), 32'(rng.next()));
      for (int c = 0; c < CHANNELS; c++) key_enable(k, c, 1'(c % 2));
      traffic[k].use_channels(0, CHANNELS, 5);
      for (int c = 0; c < CHANNELS; c++) begin
        traffic[k].position[c] = c % 5;
        traffic[k].just_mode[c] = JUST_CYCLE;
        traffic[k].just_value[c] = 2'(c % 3);
        engine[k].delay_mode[c] = DELAY_MIN;
      end
      traffic[k].mode = TRAFFIC_ROUND;
      traffic[k].valid_permille = 1000;
      engine[k].ready_mode = READY_HIGH;
      engine[k].spacing = 1;
    end

    // counters cleared, two late tags per channel
    for (int k = 0; k < SLICES; k++) begin
      for (int i = CNT_MISSING; i <= CNT_DROPPED; i++) write_reg(slice_address(k, REG_LANE_OVERFLOW + 12'(4 * i)), 32'd0);
      for (int c = 0; c < CHANNELS; c++) begin
        engine[k].policy[c] = POLICY_LATE_FIRST;
        engine[k].late_first[c] = LATE_TAGS;
        lane_tags[k][c].delete();
        lane_frames[k][c].delete();
        lane_offsets[k][c].delete();
        lane_beat[k][c] = -1;
      end
    end

    // Channel c starts within five rounds of 64 beats, so frame 18, the
    // third of multiframe 4, has left after 100 rounds.
    lane_watch = 1;
    for (int k = 0; k < SLICES; k++) traffic_on(k);
    wait_cycles(CHANNELS * 100 + LOOKAHEAD);
    traffic_off();
    wait_cycles(LOOKAHEAD + MAX_LATENCY + 40);
    lane_watch = 0;

    // each swap without a tag counts one missing
    for (int k = 0; k < SLICES; k++) check_tag_counters(k, "late tags", CHANNELS * LATE_TAGS, CHANNELS * LATE_TAGS, 0, 0);
    check_lane_tags();
  endtask

  // Multiframe m places the tag of IV m - 2 if that tag was in time and
  // 0x00 bytes otherwise. The tags of a channel come back in IV order, and
  // the late ones are its first.
  task automatic check_lane_tags();
    int shortest = 1000000;
    int frames = 0;
    int wrong = 0;
    for (int k = 0; k < SLICES; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (lane_frames[k][c].size() < shortest) shortest = lane_frames[k][c].size();
        foreach (lane_frames[k][c][f]) begin
          int iv = f / 4 - 2;
          bit [31:0] seen = lane_frames[k][c][f];
          bit [31:0] expected = '0;
          if (iv >= LATE_TAGS && iv < lane_tags[k][c].size()) expected = lane_tags[k][c][iv][127 - 32 * (f % 4) -: 32];
          if (iv >= LATE_TAGS && iv >= lane_tags[k][c].size()) osi_log::error($sformatf("late tags: slice %0d channel %0d took no tag for IV %0d", k, c, iv));
          if (corrupt_now("late")) seen[0] = !seen[0];
          frames++;
          if (seen != expected) begin
            wrong++;
            if (wrong <= 8) osi_log::error($sformatf("late tags: slice %0d channel %0d frame %0d tag bytes %h, expected %h", k, c, f, seen, expected));
          end
        end
      end
    end
    if (shortest < 19) osi_log::error($sformatf("late tags: a channel left only %0d frames, not the 19 up to multiframe 4's third", shortest));
    $display("late tags: tag bytes of %0d frames checked, %0d wrong", frames, wrong);
  endtask

  // A tag that answers no IV counts as a duplicate. After a core reset every
  // channel of every slice gets two of them, three cycles apart, so that the
  // two are decided in cycles of opposite parity. An owed count that is
  // wrong only in every other cycle then still shows in the duplicate
  // counter.
  task automatic stray_tags();
    core_reset(18, 0.41);
    wait_cycles(16);
    for (int k = 0; k < SLICES; k++) begin
      engine[k].spacing = 1;
      for (int c = 0; c < CHANNELS; c++) engine[k].stray_taken[c].delete();
    end

    for (int c = 0; c < CHANNELS; c++) begin
      bit busy = 1;
      for (int k = 0; k < SLICES; k++) engine[k].stray(c, 3);
      while (busy && cycle < max_cycles) begin
        wait_cycles(1);
        busy = 0;
        for (int k = 0; k < SLICES; k++) busy |= engine[k].queued > 0 || engine[k].valid;
      end
    end
    wait_cycles(4 * GUARD);

    for (int k = 0; k < SLICES; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int taken [$] = engine[k].stray_taken[c];
        if (taken.size() != 2 || (taken[1] - taken[0]) % 2 == 0 || corrupt_now("stray")) begin
          osi_log::error($sformatf("slice %0d chan %0d: %0d stray tags taken, not two in cycles of opposite parity",
                                   k, c, taken.size()));
        end
      end
      check_reg(slice_address(k, REG_TAG_DUPLICATE));
    end
  endtask

  // One channel with 13 IVs outstanding at the top's ports: seven held by
  // the engine, four in the slice's IV queue and two in the top's IV
  // register slice, with the next IV dropped. The held tags then come back
  // one after another, each after its deadline, and must all be thrown away
  // as late, so that the first timely tag lands in its own multiframe.
  // Frames of five beats back to back at F = 4 start a multiframe every 20
  // cycles. No cycle is then clear of a swap or start, so ordinary tags
  // would never leave, and every tag is timed from its deadline swap. It
  // ends the counts run with a bring_up of its own, which resets the core
  // and replaces the models, and a watchdog counted from its start.
  task automatic iv_backlog();
    bit [127:0] oh;
    bit [127:0] tag;
    int tag_lanes [4] = '{6, 13, 20, 27};
    int k = 2;
    int c = 21;
    osi_slice_model m;
    max_cycles = cycle + 20000;

    // Step off the clock edge first, since a reset that asserts at the edge
    // itself reaches the top one cycle after the bench counts it.
    #(0.1);
    bring_up();

    // four tag bytes in beat 0, offset 0
    spread_profile(16, 0, insert_cap(), oh, tag);
    foreach (tag_lanes[i]) begin
      oh[tag_lanes[i]] = 0;
      tag[tag_lanes[i]] = 1;
    end
    write_profile(k, 1, oh, tag, an_setting(1, 16));
    write_template(k, c, visible_template());
    key_channel(k, c, 1, rng.next());
    enable_channel(k, c, 1);
    traffic[k].use_channels(c, 1, 5);
    traffic[k].just_mode[c] = JUST_FIXED;
    traffic[k].just_value[c] = 2'd0;
    engine[k].spacing = 1;
    engine[k].policy[c] = POLICY_TIMED;
    engine[k].delta[c] = -10;
    board[k].tag_bursts = 1;
    watch_slice = k;
    watch_chan = c;
    traffic_on(k);

    // Tags of IVs 0 to 2 come back ten cycles before their deadlines, then
    // the engine keeps IVs 3 to 9.
    while (engine[k].received[c] < 3 && cycle < max_cycles) wait_cycles(1);
    engine[k].policy[c] = POLICY_KEEP;
    while (engine[k].received[c] < 10 && cycle < max_cycles) wait_cycles(1);

    // The IV port stalls over multiframe starts 10 to 16, so IVs 10 to 15
    // wait and IV 16 is dropped.
    engine[k].ready_mode = READY_LOW;
    board[k].iv_patience = 100000;
    while (board[k].model().counter[c] < 16 && cycle < max_cycles) wait_cycles(1);
    m = board[k].model();
    if (m.owed[c] != 13 || m.stale[c] != 12 || engine[k].jobs[c].size() != 7 || m.count_low[CNT_DROPPED] != 1) begin
      osi_log::error($sformatf("backlog: owed %0d and stale %0d with %0d tags held and %0d IVs dropped, expected 13, 12, 7 and 1",
                               m.owed[c], m.stale[c], engine[k].jobs[c].size(), m.count_low[CNT_DROPPED]));
    end

    // The port takes IVs again once the model has passed start 16, about
    // eight cycles after it. The model sees a full queue only where no IV
    // leaves near a start, so the release keeps clear of both starts. Tags 3
    // to 15 follow as fast as the tag port takes them, then tags come back
    // in time from IV 17 on.
    engine[k].ready_mode = READY_HIGH;
    board[k].iv_since = cycle;
    board[k].iv_patience = 400;
    engine[k].policy[c] = POLICY_RUSH;
    engine[k].rush_held(c);
    while (engine[k].received[c] < 16 && cycle < max_cycles) wait_cycles(1);
    engine[k].policy[c] = POLICY_TIMED;
    while (board[k].model().counter[c] < 24 && cycle < max_cycles) wait_cycles(1);
    traffic_off();
    wait_cycles(LOOKAHEAD + MAX_LATENCY + 40);

    read_counters(k);
    check_tag_counters(k, "backlog", 14, 13, 0, 1);
    check_backlog_tags(tag_lanes);
    check_reg(slice_address(k, REG_CHANNEL + 12'(4 * c)));
  endtask

  // tag and IV counters of one slice
  task automatic check_tag_counters(input int k, input string what, input int missing, input int late, input int duplicate, input int dropped);
    int expected [COUNTERS] = '{0, missing, late, duplicate, dropped, 0};
    string names [COUNTERS] = '{"LANE_OVERFLOW", "TAG_MISSING", "TAG_LATE", "TAG_DUPLICATE", "IV_DROPPED", "JUST_RESERVED"};
    for (int i = CNT_MISSING; i <= CNT_DROPPED; i++) begin
      bit [31:0] value;
      read_reg(slice_address(k, REG_LANE_OVERFLOW + 12'(4 * i)), value);
      if (value != 32'(expected[i])) osi_log::error($sformatf("slice %0d %s: %s reads %0d, expected %0d", k, what, names[i], value, expected[i]));
    end
  endtask

  // Multiframe m places the tag of IV m - 2 if that tag was in time (IVs 0
  // to 2 and 17 on) and 0x00 bytes otherwise. Frame f carries tag bytes 4f
  // to 4f + 3 in the tag lanes of its SOF beat.
  task automatic check_backlog_tags(input int tag_lanes [4]);
    int multiframes = (watch_sofs.size() + 3) / 4;
    int wrong = 0;
    bit [127:0] tag_of [int];
    foreach (watch_ivs[i]) if (i < watch_tags.size()) tag_of[int'(watch_ivs[i])] = watch_tags[i];
    if (multiframes < 24) osi_log::error($sformatf("backlog: only %0d multiframes left the top", multiframes));
    for (int mf = 0; mf < multiframes; mf++) begin
      int iv = mf - 2;
      bit timely = (iv >= 0 && iv <= 2) || iv >= 17;
      for (int f = 0; f < 4 && 4 * mf + f < watch_sofs.size(); f++) begin
        bit [255:0] beat = watch_sofs[4 * mf + f];
        for (int b = 0; b < 4; b++) begin
          int index = 4 * f + b;
          bit [7:0] seen = beat[8 * tag_lanes[b] +: 8];
          bit [7:0] expected = 8'h00;
          if (timely) begin
            if (!tag_of.exists(iv)) begin
              osi_log::error($sformatf("backlog: no tag was taken for IV %0d", iv));
              timely = 0;
            end else begin
              expected = tag_of[iv][127 - 8 * index -: 8];
            end
          end
          if (seen != expected) begin
            wrong++;
            if (wrong <= 8) osi_log::error($sformatf("backlog: multiframe %0d frame %0d tag byte %0d is %h, expected %h", mf, f, index, seen, expected));
          end
        end
      end
    end
    $display("backlog: tag bytes of %0d multiframes checked, %0d wrong", multiframes, wrong);
  endtask

  // a disabled channel keyed at once, then enabled on profile 2
  task automatic key_enable(input int k, input int c, input bit assoc);
    write_reg(ks_address(k, 0), 32'(rng.next()));
    request_switchover(k, c, assoc);
    enable_channel(k, c, 2);
  endtask

  // after the first reset from a random start
  task automatic first_checks();
    bit [31:0] value;
    reg_access(0, TOP_ID, '0, value);
    if (value != TOP_ID_VALUE) osi_log::error($sformatf("TOP_ID reads %h", value));
    reg_access(0, slice_address(0, REG_CAPABILITY), '0, value);
    lanes = value[5:0];
    if (lanes < 8 || lanes > 32) begin
      osi_log::error($sformatf("CAPABILITY gives %0d insertion lanes", lanes));
      lanes = 16;
    end
    start_models();
    check_reg(MF_CONFIG);
    for (int k = 0; k < SLICES; k++) begin
      check_reg(slice_address(k, REG_CAPABILITY));
      check_reg(ks_address(k, 2));
      check_reg(slice_address(k, REG_CHANNEL + 12'(4 * rng.below(CHANNELS))));
    end
    read_counters(0);
    read_counters(7);
  endtask

  // A reset of each domain started in each cycle of a register transfer
  task automatic test_reset_sweep();
    bit [31:0] value;
    bit [31:0] current;
    int length;
    int start;
    int outcomes [3];
    max_cycles = 200000;
    bring_up();

    // an undisturbed write sets the sweep's length
    start = cycle;
    reg_access(1, MF_CONFIG, 32'd1, value);
    length = cycle - start + 4;
    current = 1;
    $display("register write takes %0d core cycles", length - 4);
    for (int i = 0; i < 3; i++) outcomes[i] = 0;

    for (int i = 0; i <= length; i++) begin
      bit [31:0] next = i % 3 + 1;
      int raised;
      real phase = 0.05 + (i % 7) * 0.12;
      register_clock(0);
      fork
        begin
          reg_access(1, MF_CONFIG, next, value);
          if (last_aborted) osi_log::error($sformatf("core reset %0d cycles into a write: the write was not acknowledged", i));
        end
        begin
          wait (reg_req === 1'b1);
          raised = cycle;
          while (cycle < raised + i) @(posedge core_clk);
          #(phase);
          core_reset_begin();
          repeat (16) @(posedge core_clk);
          #(phase + 0.02);
          core_reset_end();
        end
      join
      wait_cycles(6);
      register_clock(1);
      reg_access(0, MF_CONFIG, '0, value);

      // done before the reset and cleared, or carried out after it
      if (value == next) begin
        outcomes[0]++;
      end else if (value == 0) begin
        outcomes[1]++;
      end else begin
        osi_log::error($sformatf("core reset %0d cycles into a write: MF_CONFIG %0d, expected %0d or 0", i, value, next));
        outcomes[2]++;
      end
      current = value;
    end
    $display("core reset sweep: %0d carried out after the reset, %0d done before it and cleared, %0d other", outcomes[0], outcomes[1], outcomes[2]);

    // register port reset in each register cycle of a write, at two phases
    begin
      bit [15:0] addr = slice_address(0, REG_OH_MASK + 12'h30);
      bit [31:0] old = 32'h5A5A_0001;
      reg_access(1, addr, old, value);
      for (int i = 0; i <= 12; i++) begin
        for (int phase = 0; phase < 2; phase++) begin
          bit [31:0] fresh = 32'(rng.next());
          bit finished;
          register_clock(0);
          fork
            begin
              reg_access(1, addr, fresh, value);
              finished = !last_aborted;
            end
            begin
              wait (reg_req === 1'b1);
              repeat (i) @(posedge reg_clk);
              #(phase == 0 ? 0.7 : 4.6);
              reg_rst_n = 0;
              reg_req = 0;
              repeat (3) @(posedge reg_clk);
              #(0.9);
              reg_rst_n = 1;
            end
          join
          register_clock(1);
          reg_access(0, addr, '0, value);
          if (last_aborted) osi_log::error("read after a register port reset not acknowledged");
          if (finished && value != fresh) osi_log::error($sformatf("write acknowledged before the reset reads back %h, expected %h", value, fresh));
          if (value != old && value != fresh) osi_log::error($sformatf("register port reset %0d cycles into a write: %h is neither %h nor %h", i, value, old, fresh));
          old = value;
        end
      end
      // and across a read
      for (int i = 0; i <= 12; i += 3) begin
        register_clock(0);
        fork
          reg_access(0, TOP_ID, '0, value);
          begin
            wait (reg_req === 1'b1);
            repeat (i) @(posedge reg_clk);
            #(2.5);
            reg_rst_n = 0;
            reg_req = 0;
            repeat (3) @(posedge reg_clk);
            #(0.9);
            reg_rst_n = 1;
          end
        join
        reg_access(0, TOP_ID, '0, value);
        if (value != TOP_ID_VALUE) osi_log::error($sformatf("TOP_ID after a register port reset reads %h", value));
      end
    end
  endtask

  initial begin
    cycle = 0;
    models_on = 0;
    random_inputs = 0;
    core_low_at_edge = 0;
    reset_output_cycles = 0;
    reset_output_first = 0;
    reg_low_at_edge = 0;
    reg_reset_seen = 0;
    core_assert_cycle = 0;
    core_release_cycle = 0;
    optional_until = 0;
    hold_exempt_until = 1000000000;
    engine_hold_until = 0;
    for (int k = 0; k < SLICES; k++) tag_wait[k] = 0;
    last_known = 0;
    window_start = 1000000000;
    window_end = 1000000000;
    for (int k = 0; k < SLICES; k++) window_beats[k] = 0;
    reg_busy = 0;
    no_fast_registers = 0;
    void'($value$plusargs("slow_registers=%d", no_fast_registers));
    reg_phase = 0;
    last_aborted = 0;
    reg_timeout = 20000;
    last_traffic_cycle = -1000;
    watch_slice = -1;
    watch_chan = 0;
    lane_watch = 0;
    checked_beats = 0;
    checked_ivs = 0;
    max_cycles = 400000;
    core_rst_n = 1;
    reg_rst_n = 1;
    in_valid = '0;
    in_sof = '0;
    in_chan = '0;
    in_just = '0;
    in_data = '0;
    iv_ready = '0;
    tag_valid = '0;
    tag_chan = '0;
    tag_data = '0;
    drive_valid = '0;
    drive_sof = '0;
    drive_chan = '0;
    drive_just = '0;
    drive_data = '0;
    drive_ready = '0;
    drive_tag_valid = '0;
    drive_tag_chan = '0;
    drive_tag_data = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("debug=%d", debug_slice)) debug_slice = -1;
    if (!$value$plusargs("error_limit=%d", osi_log::limit)) osi_log::limit = ERROR_LIMIT;
    if (!$value$plusargs("corrupt=%s", corrupt)) corrupt = "";
    corrupt_done = 0;
    rng = new(64'(seed));
    $display("test %s seed %0d", test_name, seed);
    // The resets start high and fall just after time 0: a reset that is low
    // from the start gives the synchronizers no falling edge, and a netlist
    // started from random values then leaves reset one edge late.
    #(0.1);
    run_test();
  end

endmodule
