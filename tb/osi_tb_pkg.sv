// Reference model, scoreboard, traffic and engine models for the chondrite_osi testbench
package osi_tb_pkg;

  localparam int SLICES = 8;
  localparam int CHANNELS = 64;
  localparam int SPEC_LATENCY = 10;
  localparam int MAX_LATENCY = 12;
  localparam int IV_CAPACITY = 6;
  localparam int IV_SLACK = 40;
  localparam int MAX_CANDIDATES = 48;
  localparam int ERROR_LIMIT = 25;

  // A tag handshake and a swap beat closer than GUARD cycles at the ports may
  // meet in either order inside the slice, so the model forks there and the
  // engine keeps ordinary tags out of that window.
  localparam int GUARD = 8;

  // The traffic generator decides each beat this many cycles ahead, so the
  // engine can see the swaps that are coming.
  localparam int LOOKAHEAD = 16;

  // the owed and stale counts of a channel stop here
  localparam int TAG_COUNT_LIMIT = 15;

  // status counters
  localparam int CNT_OVERFLOW = 0;
  localparam int CNT_MISSING = 1;
  localparam int CNT_LATE = 2;
  localparam int CNT_DUPLICATE = 3;
  localparam int CNT_DROPPED = 4;
  localparam int CNT_RESERVED = 5;
  localparam int COUNTERS = 6;

  // slice register offsets
  localparam bit [11:0] REG_CAPABILITY = 12'h000;
  localparam bit [11:0] REG_LANE_OVERFLOW = 12'h004;
  localparam bit [11:0] REG_TAG_MISSING = 12'h008;
  localparam bit [11:0] REG_TAG_LATE = 12'h00C;
  localparam bit [11:0] REG_TAG_DUPLICATE = 12'h010;
  localparam bit [11:0] REG_IV_DROPPED = 12'h014;
  localparam bit [11:0] REG_JUST_RESERVED = 12'h018;
  localparam bit [11:0] REG_OH_MASK = 12'h040;
  localparam bit [11:0] REG_TAG_MASK = 12'h080;
  localparam bit [11:0] REG_AN_BYTE = 12'h0C0;
  localparam bit [11:0] REG_TEMPLATE_STAGE = 12'h100;
  localparam bit [11:0] REG_TEMPLATE_COMMIT = 12'h120;
  localparam bit [11:0] REG_CHANNEL = 12'h400;
  localparam bit [11:0] REG_COUNTER = 12'h800;

  // top register addresses
  localparam bit [15:0] TOP_ID = 16'h0000;
  localparam bit [15:0] MF_CONFIG = 16'h0004;
  localparam bit [15:0] KS_BASE = 16'h0100;

  localparam bit [31:0] TOP_ID_VALUE = 32'h0040_0008;

  function automatic bit [15:0] slice_address(int slice, bit [11:0] offset);
    return {4'(slice + 1), offset};
  endfunction

  function automatic bit [15:0] ks_address(int slice, int word);
    return KS_BASE + 16'(slice * 16 + word * 4);
  endfunction

  function automatic int frames_of(bit [1:0] code);
    case (code)
      2'd0: return 4;
      2'd1: return 8;
      default: return 16;
    endcase
  endfunction

  typedef struct packed {
    bit valid;
    bit sof;
    bit [5:0] chan;
    bit [1:0] just;
    bit [255:0] data;
  } beat_t;

  // one expected egress beat
  typedef struct packed {
    int cycle;
    bit optional;
    bit sof;
    bit [5:0] chan;
    bit [255:0] data;
    bit [255:0] care;
    bit [31:0] learn;          // lanes holding template bytes not known yet
    bit [191:0] learn_index;   // their template byte, six bits per lane
    bit [31:0] learn_an;       // of those, lanes whose bit 0 is the association number
    bit [31:0] inserted;       // lanes that take an insertion lane
    bit [31:0] visible;        // of those, lanes whose byte is known and not zero
    bit [31:0] from_tag;       // of those, lanes with a tag byte
    bit [159:0] source;        // template byte index of each lane, five bits per lane
    int epoch;                 // template commits of the channel when predicted
    int info;                  // channel state when predicted, for messages
  } prediction_t;

  // one expected counter block
  typedef struct packed {
    int cycle;
    int swaps;
    bit [5:0] chan;
    bit assoc;
    bit [127:0] data;
  } iv_t;

  typedef struct packed {
    int cycle;
    bit sof;
    bit [5:0] chan;
    bit [255:0] data;
  } egress_t;

  // result of one tag that met a swap
  typedef struct packed {
    int tag_cycle;
    int swap_cycle;
    int outcome;   // 0 before the swap, 1 late, 2 after the swap
  } meeting_t;

  // error reporting and figures
  class osi_log;
    static int errors = 0;
    static int cycle = 0;
    static int limit = ERROR_LIMIT;

    static function void error(string text);
      errors++;
      if (errors <= limit) begin
        $display("ERROR cycle %0d: %s", cycle, text);
      end
      if (errors == limit) begin
        $display("too many errors");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void note(string text);
      $display("cycle %0d: %s", cycle, text);
    endfunction
  endclass

  // xorshift generator, seeded from +seed
  class osi_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1) return 0;
      value = next();
      return int'(value[62:32] % 31'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction

    function bit [255:0] bits256();
      bit [255:0] value;
      for (int i = 0; i < 4; i++) value[64*i +: 64] = next();
      return value;
    endfunction

    function bit [127:0] bits128();
      return {next(), next()};
    endfunction
  endclass

  // register access as the scoreboard sees it
  class osi_op;
    bit write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit check;
    bit aborted;
    bit done;
  endclass

  typedef enum int {
    EV_OP_END = 0,
    EV_RESET = 1,
    EV_OP_BEGIN = 2,
    EV_TAG = 3,
    EV_BEAT = 4
  } event_kind_e;

  class osi_event;
    event_kind_e kind;
    int cycle;
    int order;
    beat_t beat;
    bit optional;
    int tag_id;
    bit [5:0] tag_chan;
    bit [127:0] tag_data;
    bit reset_level;
    osi_op op;
  endclass

  typedef class osi_scoreboard;

  // State of one slice, with the top's registers that reach it. The
  // scoreboard keeps one or more of these as candidates.
  class osi_slice_model;
    int slice;
    int lanes;
    osi_scoreboard owner;

    // top registers
    bit [1:0] mf_code;
    bit [31:0] nonce_lo;
    bit [31:0] nonce_hi;
    bit nonce_lo_known;
    bit nonce_hi_known;
    bit nonce_fresh;
    bit [5:0] control_chan;
    bit control_assoc;
    bit ks_pending;
    bit ks_applied;
    bit ks_assoc;
    bit [5:0] ks_chan;
    bit [63:0] ks_nonce;

    // profiles, staging register and their known bits
    bit [127:0] oh_mask [4];
    bit [127:0] tag_mask [4];
    bit [7:0] an_byte [4];
    bit [31:0] mask_known [4][8];
    bit an_known [4];
    bit [31:0] stage [8];
    bit stage_known [8];

    // insertion plan per profile, offset and overhead beat
    bit [5:0] plan_count [4][3][5];
    bit plan_overflow [4][3][5];
    bit [4:0] plan_lane [4][3][5][32];
    bit plan_is_tag [4][3][5][32];
    bit [6:0] plan_index [4][3][5][32];

    // per channel
    bit enable [64];
    bit [1:0] profile [64];
    bit start_request [64];
    bit running [64];
    bit keyed [64];
    bit exhausted [64];
    bit assoc [64];
    bit [1:0] offset [64];
    int beat_index [64];
    bit [1:0] frame_profile [64];
    bit [1:0] frame_offset [64];
    bit profile_held [64];
    bit [1:0] held_profile [64];
    bit [3:0] frame [64];
    bit [47:0] counter [64];
    bit counter_known [64];
    bit placing [64];
    bit placing_known [64];
    bit arrived [64];
    bit placing_valid [64];
    bit first_swap [64];
    int owed [64];
    int stale [64];
    bit current_iv [64];
    bit [127:0] tag_buffer [64][2];
    bit [63:0] nonce [64];
    bit [7:0] template_byte [64][32];
    bit [7:0] template_known [64][32];
    int template_epoch [64];
    int swaps [64];
    int last_swap_cycle [64];
    int mf_start_cycle [64];
    int mf_cycles [64];

    // status counters as ranges, since a clear can meet counting events
    int count_low [COUNTERS];
    int count_high [COUNTERS];
    bit clearing [COUNTERS];
    int clear_events [COUNTERS];

    // outputs
    prediction_t predictions [$];
    iv_t ivs [$];
    int ivs_kept;

    // bookkeeping
    bit in_reset;
    bit debug;
    int candidate_id;
    int cycle;
    bit op_applied;
    int op_point;
    int consumed [$];
    meeting_t meetings [$];
    bit read_active;
    bit [15:0] read_addr;
    bit [31:0] read_values [$];
    bit [31:0] read_ignore;
    bit read_counter;
    int read_low;
    int read_high;
    string failure;

    function new(int slice_index, int insert_lanes, osi_scoreboard scoreboard);
      slice = slice_index;
      lanes = insert_lanes;
      owner = scoreboard;
      nonce_lo = '0;
      nonce_hi = '0;
      nonce_lo_known = 0;
      nonce_hi_known = 0;
      for (int p = 0; p < 4; p++) begin
        oh_mask[p] = '0;
        tag_mask[p] = '0;
        an_byte[p] = '0;
        an_known[p] = 0;
        for (int w = 0; w < 8; w++) mask_known[p][w] = '0;
        build_plan(p);
      end
      for (int w = 0; w < 8; w++) begin
        stage[w] = '0;
        stage_known[w] = 0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int j = 0; j < 32; j++) begin
          template_byte[c][j] = '0;
          template_known[c][j] = '0;
        end
        tag_buffer[c][0] = '0;
        tag_buffer[c][1] = '0;
        nonce[c] = '0;
        template_epoch[c] = 0;
        counter[c] = '0;
        frame[c] = '0;
        swaps[c] = 0;
        last_swap_cycle[c] = -1000000;
        mf_start_cycle[c] = -1000000;
        mf_cycles[c] = 0;
      end
      cycle = 0;
      debug = 0;
      candidate_id = 0;
      op_applied = 0;
      op_point = 0;
      read_active = 0;
      failure = "";
      core_reset();
      in_reset = 0;
    endfunction

    static int clones = 0;

    function osi_slice_model copy();
      osi_slice_model m = new(slice, lanes, owner);
      clones++;
      m.candidate_id = clones;
      m.mf_code = mf_code;
      m.nonce_lo = nonce_lo;
      m.nonce_hi = nonce_hi;
      m.nonce_lo_known = nonce_lo_known;
      m.nonce_hi_known = nonce_hi_known;
      m.nonce_fresh = nonce_fresh;
      m.control_chan = control_chan;
      m.control_assoc = control_assoc;
      m.ks_pending = ks_pending;
      m.ks_applied = ks_applied;
      m.ks_assoc = ks_assoc;
      m.ks_chan = ks_chan;
      m.ks_nonce = ks_nonce;
      m.oh_mask = oh_mask;
      m.tag_mask = tag_mask;
      m.an_byte = an_byte;
      m.mask_known = mask_known;
      m.an_known = an_known;
      m.stage = stage;
      m.stage_known = stage_known;
      m.plan_count = plan_count;
      m.plan_overflow = plan_overflow;
      m.plan_lane = plan_lane;
      m.plan_is_tag = plan_is_tag;
      m.plan_index = plan_index;
      m.enable = enable;
      m.profile = profile;
      m.start_request = start_request;
      m.running = running;
      m.keyed = keyed;
      m.exhausted = exhausted;
      m.assoc = assoc;
      m.offset = offset;
      m.beat_index = beat_index;
      m.frame_profile = frame_profile;
      m.frame_offset = frame_offset;
      m.profile_held = profile_held;
      m.held_profile = held_profile;
      m.frame = frame;
      m.counter = counter;
      m.counter_known = counter_known;
      m.placing = placing;
      m.placing_known = placing_known;
      m.arrived = arrived;
      m.placing_valid = placing_valid;
      m.first_swap = first_swap;
      m.owed = owed;
      m.stale = stale;
      m.current_iv = current_iv;
      m.tag_buffer = tag_buffer;
      m.nonce = nonce;
      m.template_byte = template_byte;
      m.template_known = template_known;
      m.template_epoch = template_epoch;
      m.swaps = swaps;
      m.last_swap_cycle = last_swap_cycle;
      m.mf_start_cycle = mf_start_cycle;
      m.mf_cycles = mf_cycles;
      m.count_low = count_low;
      m.count_high = count_high;
      m.clearing = clearing;
      m.clear_events = clear_events;
      m.predictions = predictions;
      m.ivs = ivs;
      m.ivs_kept = ivs_kept;
      m.in_reset = in_reset;
      m.debug = debug;
      m.cycle = cycle;
      m.op_applied = op_applied;
      m.op_point = op_point;
      m.consumed = consumed;
      m.meetings = meetings;
      m.read_active = read_active;
      m.read_addr = read_addr;
      m.read_values = read_values;
      m.read_ignore = read_ignore;
      m.read_counter = read_counter;
      m.read_low = read_low;
      m.read_high = read_high;
      m.failure = "";
      return m;
    endfunction

    // resets

    function void core_reset();
      mf_code = 0;
      nonce_fresh = 0;
      control_chan = '0;
      control_assoc = 0;
      ks_pending = 0;
      ks_applied = 0;
      ks_assoc = 0;
      ks_chan = '0;
      ks_nonce = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        enable[c] = 0;
        profile[c] = '0;
        start_request[c] = 0;
        running[c] = 0;
        keyed[c] = 0;
        exhausted[c] = 0;
        assoc[c] = 0;
        offset[c] = '0;
        beat_index[c] = 5;
        frame_profile[c] = '0;
        frame_offset[c] = '0;
        profile_held[c] = 0;
        held_profile[c] = '0;
        counter_known[c] = 0;
        placing[c] = 0;
        placing_known[c] = 1;
        arrived[c] = 0;
        placing_valid[c] = 0;
        first_swap[c] = 0;
        owed[c] = 0;
        stale[c] = 0;
        current_iv[c] = 0;
      end
      for (int i = 0; i < COUNTERS; i++) begin
        count_low[i] = 0;
        count_high[i] = 0;
        clearing[i] = 0;
        clear_events[i] = 0;
      end
      ivs.delete();
      ivs_kept = 0;
      consumed.delete();
      in_reset = 1;
    endfunction

    // insertion plan

    function void build_plan(int p);
      for (int d = 0; d < 3; d++) begin
        for (int b = 0; b < 5; b++) begin
          int count = 0;
          int total = 0;
          for (int lane = 0; lane < 32; lane++) begin
            int q = 32 * b + lane - d;
            bit is_tag;
            int index;
            if (q < 0 || q > 127) continue;
            if (tag_mask[p][q]) begin
              is_tag = 1;
              index = $countones(tag_mask[p] & ((128'd1 << q) - 128'd1));
            end else if (oh_mask[p][q]) begin
              is_tag = 0;
              index = $countones(oh_mask[p] & ((128'd1 << q) - 128'd1)) % 32;
            end else begin
              continue;
            end
            total++;
            if (count < lanes) begin
              plan_lane[p][d][b][count] = 5'(lane);
              plan_is_tag[p][d][b][count] = is_tag;
              plan_index[p][d][b][count] = 7'(index);
              count++;
            end
          end
          plan_count[p][d][b] = 6'(count);
          plan_overflow[p][d][b] = total > lanes;
        end
      end
    endfunction

    // counters

    function void count(int which);
      if (count_low[which] < 65535) count_low[which]++;
      if (count_high[which] < 65535) count_high[which]++;
      if (clearing[which]) clear_events[which]++;
    endfunction

    // channel helpers

    function int frames_per_multiframe();
      return frames_of(mf_code);
    endfunction

    // a running channel's beat that gets inserted bytes
    function bit inserts(beat_t b);
      int c = b.chan;
      int bi = b.sof ? 0 : beat_index[c] + 1;
      if (b.sof || bi > 4) return 0;
      return plan_count[frame_profile[c]][frame_offset[c]][bi] > 0;
    endfunction

    function bit multiframe_start(beat_t b);
      int c = b.chan;
      if (!b.sof || !enable[c]) return 0;
      if (start_request[c]) return 1;
      return running[c] && frame[c] >= 4'(frames_per_multiframe() - 1);
    endfunction

    function bit swap_beat(beat_t b);
      int c = b.chan;
      if (b.sof || !running[c]) return 0;
      return beat_index[c] == 3 && frame[c] >= 4'(frames_per_multiframe() - 1);
    endfunction

    function void apply_switchover();
      int c = ks_chan;
      nonce[c] = ks_nonce;
      assoc[c] = ks_assoc;
      keyed[c] = 1;
      exhausted[c] = 0;
      counter[c] = '0;
      if (!running[c]) counter_known[c] = 0;
      ks_pending = 0;
      ks_applied = 1;
      nonce_fresh = 0;
    endfunction

    function void issue_iv(int c);
      int waiting;
      iv_t iv;
      current_iv[c] = 0;
      if (!keyed[c] || exhausted[c]) return;
      if (counter[c] == '1) begin
        exhausted[c] = 1;
        return;
      end
      waiting = ivs_kept - owner.ivs_delivered_before(cycle);
      if (waiting >= IV_CAPACITY) begin
        count(CNT_DROPPED);
        return;
      end
      iv.cycle = cycle;
      iv.swaps = swaps[c];
      iv.chan = 6'(c);
      iv.assoc = assoc[c];
      iv.data = {nonce[c], counter[c], 16'h0000};
      ivs.push_back(iv);
      ivs_kept++;
      if (owed[c] < TAG_COUNT_LIMIT) owed[c]++;
      current_iv[c] = 1;
      if (debug) $display("model %0d cycle %0d: IV chan %0d counter %0d swaps %0d", slice, cycle, c, counter[c], swaps[c]);
    endfunction

    function void swap(int c);
      if (first_swap[c]) begin
        first_swap[c] = 0;
      end else if (!arrived[c]) begin
        count(CNT_MISSING);
      end
      if (!arrived[c] && owed[c] > stale[c] + int'(current_iv[c]) && stale[c] < TAG_COUNT_LIMIT) stale[c]++;
      if (debug) $display("model %0d cycle %0d: swap %0d chan %0d arrived %0d owed %0d stale %0d", slice, cycle, swaps[c] + 1, c, arrived[c], owed[c], stale[c]);
      placing[c] = !placing[c];
      placing_valid[c] = arrived[c];
      arrived[c] = 0;
      swaps[c]++;
      last_swap_cycle[c] = cycle;
    endfunction

    function void tag_arrive(int c, bit [127:0] data);
      if (debug) $display("model %0d cycle %0d: tag chan %0d %h owed %0d stale %0d arrived %0d", slice, cycle, c, data, owed[c], stale[c], arrived[c]);
      if (owed[c] == 0) begin
        count(CNT_DUPLICATE);
      end else if (stale[c] > 0) begin
        owed[c]--;
        stale[c]--;
        count(CNT_LATE);
      end else if (arrived[c]) begin
        owed[c]--;
        count(CNT_DUPLICATE);
      end else begin
        owed[c]--;
        tag_buffer[c][!placing[c]] = data;
        arrived[c] = 1;
      end
    endfunction

    function void tag_event(int id, int c, bit [127:0] data);
      foreach (consumed[i]) begin
        if (consumed[i] == id) begin
          consumed.delete(i);
          return;
        end
      end
      tag_arrive(c, data);
    endfunction

    function bit [7:0] tag_byte(int c, int index);
      if (!placing_valid[c]) return 8'h00;
      return tag_buffer[c][placing[c]][127 - 8 * index -: 8];
    endfunction

    // fill the inserted lanes of an overhead beat
    function void insert(int c, int b, ref prediction_t p);
      int prof = frame_profile[c];
      int d = frame_offset[c];
      int f = frame[c];
      int fragment = 16 / frames_per_multiframe();
      int word = (f * fragment) / 8;
      bit [255:0] data = p.data;
      for (int i = 0; i < plan_count[prof][d][b]; i++) begin
        int lane = plan_lane[prof][d][b][i];
        int index = plan_index[prof][d][b][i];
        bit [7:0] value;
        p.inserted[lane] = 1;
        if (plan_is_tag[prof][d][b][i]) begin
          value = tag_byte(c, 8 * word + ((f * fragment + index) % 8));
          p.from_tag[lane] = 1;
          p.visible[lane] = placing_valid[c] && value != 8'h00;
        end else begin
          bit an = an_byte[prof][7] && an_byte[prof][4:0] == 5'(index);
          bit [7:0] known = template_known[c][index];
          value = template_byte[c][index];
          if (an) begin
            value[0] = assoc[c];
            known[0] = 1;
          end
          if (known != 8'hFF) begin
            p.learn[lane] = 1;
            p.learn_index[6*lane +: 6] = 6'(index);
            p.learn_an[lane] = an;
            p.care[8*lane +: 8] = known;
          end
          // bit 0 alone does not count, since a lost byte keeps the association number there
          p.visible[lane] = known == 8'hFF && value[7:1] != 7'd0;
          p.source[5*lane +: 5] = 5'(index);
        end
        data[8*lane +: 8] = value;
      end
      p.data = data;
    endfunction

    // one ingress beat, in order
    function void beat(beat_t b, int at, bit optional);
      prediction_t p;
      int c = b.chan;
      bit start = 0;
      cycle = at;
      p = '0;
      p.cycle = at;
      p.optional = optional || in_reset;
      p.sof = b.sof;
      p.chan = b.chan;
      p.data = b.data;
      p.care = '1;
      p.epoch = template_epoch[c];
      if (in_reset) begin
        predictions.push_back(p);
        return;
      end

      if (b.sof) begin
        if (b.just == 2'd3) count(CNT_RESERVED);
        else offset[c] = b.just;
        beat_index[c] = 0;
        frame_profile[c] = profile_held[c] ? held_profile[c] : profile[c];
        profile_held[c] = 0;
        frame_offset[c] = offset[c];
        if (enable[c] && start_request[c]) begin
          running[c] = 1;
          start_request[c] = 0;
          frame[c] = '0;
          counter[c] = '0;
          counter_known[c] = 1;
          first_swap[c] = 1;
          if (placing[c]) placing_known[c] = 0;
          start = 1;
        end else if (running[c]) begin
          if (frame[c] >= 4'(frames_per_multiframe() - 1)) begin
            frame[c] = '0;
            if (counter[c] != '1) counter[c] = counter[c] + 48'd1;
            start = 1;
          end else begin
            frame[c] = frame[c] + 4'd1;
          end
        end
        if (start) begin
          if (debug) $display("model %0d cycle %0d: multiframe start chan %0d counter %0d keyed %0d", slice, at, c, counter[c], keyed[c]);
          if (ks_pending && ks_chan == 6'(c)) apply_switchover();
          if (mf_start_cycle[c] > -1000000) mf_cycles[c] = at - mf_start_cycle[c];
          mf_start_cycle[c] = at;
          issue_iv(c);
        end
      end else if (beat_index[c] < 5) begin
        beat_index[c]++;
      end

      p.info = {13'd0, running[c], keyed[c], placing_valid[c], arrived[c], 3'(beat_index[c]), frame[c],
                frame_profile[c], frame_offset[c], 4'(candidate_id)};
      if (running[c] && beat_index[c] <= 4) begin
        int prof = frame_profile[c];
        int d = frame_offset[c];
        int bi = beat_index[c];
        bit last = frame[c] >= 4'(frames_per_multiframe() - 1);
        insert(c, bi, p);
        if (bi == 4 && last) swap(c);
        if (plan_overflow[prof][d][bi]) count(CNT_OVERFLOW);
      end
      predictions.push_back(p);
    endfunction

    // register writes

    function void write_channel(int c, bit [31:0] value);
      bit on = value[0];
      if (on && !enable[c]) start_request[c] = 1;
      if (!on && enable[c]) begin
        running[c] = 0;
        start_request[c] = 0;
        keyed[c] = 0;
        exhausted[c] = 0;
        stale[c] = owed[c];
        arrived[c] = 0;
        placing_valid[c] = 0;
        current_iv[c] = 0;
      end
      enable[c] = on;
      profile[c] = value[2:1];
    endfunction

    function void apply_write(bit [15:0] addr, bit [31:0] value);
      if (addr[15:12] == 4'd0) begin
        if (addr == MF_CONFIG) mf_code = value[1:0];
        if (addr == ks_address(slice, 0) && !ks_pending) begin
          nonce_lo = value;
          nonce_lo_known = 1;
          nonce_fresh = 1;
        end
        if (addr == ks_address(slice, 1) && !ks_pending) begin
          nonce_hi = value;
          nonce_hi_known = 1;
          nonce_fresh = 1;
        end
        if (addr == ks_address(slice, 2)) begin
          if (value[16]) begin
            // taken only with a nonce written since the last application
            control_chan = value[5:0];
            control_assoc = value[8];
            if (nonce_fresh) begin
              ks_pending = 1;
              ks_applied = 0;
              ks_chan = value[5:0];
              ks_assoc = value[8];
              ks_nonce = {nonce_hi, nonce_lo};
              if (!enable[ks_chan]) apply_switchover();
            end
          end else if (value[17]) begin
            ks_pending = 0;
          end
        end
        return;
      end
      if (addr[15:12] != 4'(slice + 1)) return;
      begin
        bit [11:0] off = addr[11:0];
        if (off >= REG_LANE_OVERFLOW && off <= REG_JUST_RESERVED) begin
          int which = (off - REG_LANE_OVERFLOW) / 4;
          count_low[which] = 0;
          count_high[which] = clearing[which] ? (clear_events[which] > 65535 ? 65535 : clear_events[which]) : 0;
          clearing[which] = 0;
        end else if (off >= REG_OH_MASK && off < REG_TAG_MASK) begin
          int p = (off - REG_OH_MASK) / 16;
          int w = ((off - REG_OH_MASK) % 16) / 4;
          oh_mask[p][32*w +: 32] = value;
          mask_known[p][w] = '1;
          build_plan(p);
        end else if (off >= REG_TAG_MASK && off < REG_AN_BYTE) begin
          int p = (off - REG_TAG_MASK) / 16;
          int w = ((off - REG_TAG_MASK) % 16) / 4;
          tag_mask[p][32*w +: 32] = value;
          mask_known[p][4 + w] = '1;
          build_plan(p);
        end else if (off >= REG_AN_BYTE && off < REG_AN_BYTE + 16) begin
          int p = (off - REG_AN_BYTE) / 4;
          an_byte[p] = value[7:0] & 8'h9F;
          an_known[p] = 1;
        end else if (off >= REG_TEMPLATE_STAGE && off < REG_TEMPLATE_COMMIT) begin
          int w = (off - REG_TEMPLATE_STAGE) / 4;
          stage[w] = value;
          stage_known[w] = 1;
        end else if (off == REG_TEMPLATE_COMMIT) begin
          int c = value[5:0];
          template_epoch[c]++;
          for (int j = 0; j < 32; j++) begin
            template_byte[c][j] = stage[j / 4][8 * (j % 4) +: 8];
            template_known[c][j] = stage_known[j / 4] ? 8'hFF : 8'h00;
          end
        end else if (off >= REG_CHANNEL && off < REG_CHANNEL + 12'h100) begin
          write_channel((off - REG_CHANNEL) / 4, value);
        end
      end
    endfunction

    // Points in the beat stream where a write in flight may land: the
    // candidate forks there into "before this beat" and "not yet". A write
    // that enables a channel and changes its profile can also land while the
    // SOF is between S0, which takes the profile, and S2, which starts the
    // channel (2). A disable can land before the SOF that would start the
    // channel.
    function int fork_point(osi_op op, beat_t b);
      bit [11:0] off = op.addr[11:0];
      int c = b.chan;
      if (!op.write) return 0;
      if (op.addr == ks_address(slice, 2)) begin
        int target = op.wdata[16] ? int'(op.wdata[5:0]) : int'(ks_chan);
        if (!op.wdata[16] && !op.wdata[17]) return 0;
        return c == target && multiframe_start(b);
      end
      if (op.addr == MF_CONFIG) return b.sof && running[c];
      if (op.addr[15:12] != 4'(slice + 1)) return 0;
      if (off == REG_TEMPLATE_COMMIT) return c == int'(op.wdata[5:0]) && b.sof;
      if (off >= REG_CHANNEL && off < REG_CHANNEL + 12'h100 && c == int'((off - REG_CHANNEL) / 4)) begin
        if (enable[c] && !op.wdata[0]) return running[c] ? (b.sof || inserts(b) || swap_beat(b)) : (start_request[c] && b.sof);
        if (b.sof && !enable[c] && op.wdata[0] && op.wdata[2:1] != profile[c]) return 2;
        return b.sof;
      end
      return 0;
    endfunction

    // counter clears: the range grows with every event while the write is in flight
    function void clear_begin(bit [15:0] addr);
      bit [11:0] off = addr[11:0];
      if (addr[15:12] != 4'(slice + 1)) return;
      if (off >= REG_LANE_OVERFLOW && off <= REG_JUST_RESERVED) begin
        int which = (off - REG_LANE_OVERFLOW) / 4;
        clearing[which] = 1;
        clear_events[which] = 0;
      end
    endfunction

    // register reads

    function void read_value(bit [15:0] addr, output bit [31:0] value, output bit [31:0] ignore,
                             output bit is_counter, output int low, output int high);
      value = '0;
      ignore = '0;
      is_counter = 0;
      low = 0;
      high = 0;
      if (addr[15:12] == 4'd0) begin
        if (addr == TOP_ID) value = TOP_ID_VALUE;
        else if (addr == MF_CONFIG) value = {30'd0, mf_code};
        else if (addr == ks_address(slice, 0)) begin
          value = nonce_lo;
          if (!nonce_lo_known) ignore = '1;
        end else if (addr == ks_address(slice, 1)) begin
          value = nonce_hi;
          if (!nonce_hi_known) ignore = '1;
        end
        else if (addr == ks_address(slice, 2)) value = {13'd0, ks_applied, 1'b0, ks_pending, 7'd0, control_assoc, 2'd0, control_chan};
        return;
      end
      if (addr[15:12] != 4'(slice + 1)) return;
      begin
        bit [11:0] off = addr[11:0];
        if (off == REG_CAPABILITY) begin
          value = 32'(lanes) | (32'd64 << 16);
        end else if (off >= REG_LANE_OVERFLOW && off <= REG_JUST_RESERVED) begin
          int which = (off - REG_LANE_OVERFLOW) / 4;
          is_counter = 1;
          low = count_low[which];
          high = count_high[which];
        end else if (off >= REG_OH_MASK && off < REG_TAG_MASK) begin
          int p = (off - REG_OH_MASK) / 16;
          int w = ((off - REG_OH_MASK) % 16) / 4;
          value = oh_mask[p][32*w +: 32];
          ignore = ~mask_known[p][w];
        end else if (off >= REG_TAG_MASK && off < REG_AN_BYTE) begin
          int p = (off - REG_TAG_MASK) / 16;
          int w = ((off - REG_TAG_MASK) % 16) / 4;
          value = tag_mask[p][32*w +: 32];
          ignore = ~mask_known[p][4 + w];
        end else if (off >= REG_AN_BYTE && off < REG_AN_BYTE + 16) begin
          int p = (off - REG_AN_BYTE) / 4;
          value = {24'd0, an_byte[p]};
          ignore = an_known[p] ? 32'h0 : 32'hFF;
        end else if (off >= REG_TEMPLATE_STAGE && off < REG_TEMPLATE_COMMIT) begin
          int w = (off - REG_TEMPLATE_STAGE) / 4;
          value = stage[w];
          ignore = stage_known[w] ? 32'h0 : 32'hFFFF_FFFF;
        end else if (off == REG_TEMPLATE_COMMIT) begin
          ignore = '1;
        end else if (off >= REG_CHANNEL && off < REG_CHANNEL + 12'h100) begin
          int c = (off - REG_CHANNEL) / 4;
          value = {18'd0, assoc[c], arrived[c], placing[c], exhausted[c], keyed[c], running[c],
                   5'd0, profile[c], enable[c]};
          if (!placing_known[c]) ignore[11] = 1;
        end else if (off >= REG_COUNTER && off < REG_COUNTER + 12'h200) begin
          int c = (off - REG_COUNTER) / 8;
          if (!counter_known[c]) ignore = '1;
          else if (off[2]) value = {12'd0, frame[c], counter[c][47:32]};
          else value = counter[c][31:0];
        end
      end
    endfunction

    function void read_sample();
      bit [31:0] value;
      bit [31:0] ignore;
      bit is_counter;
      int low;
      int high;
      bit seen = 0;
      if (!read_active) return;
      read_value(read_addr, value, ignore, is_counter, low, high);
      read_counter = is_counter;
      read_ignore |= ignore;
      if (is_counter) begin
        if (low < read_low) read_low = low;
        if (high > read_high) read_high = high;
        return;
      end
      foreach (read_values[i]) if (read_values[i] == value) seen = 1;
      if (!seen) read_values.push_back(value);
    endfunction

    function void read_begin(bit [15:0] addr);
      read_active = 1;
      read_addr = addr;
      read_values.delete();
      read_ignore = '0;
      read_low = 65536;
      read_high = -1;
      read_sample();
    endfunction

    function bit read_end(bit [31:0] value);
      bit ok = 0;
      read_sample();
      read_active = 0;
      if (read_counter) begin
        ok = value[31:16] == 16'd0 && int'(value[15:0]) >= read_low && int'(value[15:0]) <= read_high;
        if (!ok) failure = $sformatf("read %h gave %0d, expected %0d to %0d", read_addr, value, read_low, read_high);
        return ok;
      end
      foreach (read_values[i]) if (((read_values[i] ^ value) & ~read_ignore) == 0) ok = 1;
      if (!ok) begin
        failure = $sformatf("read %h gave %h, expected %h (ignoring %h)", read_addr, value,
                            read_values.size() > 0 ? read_values[0] : 32'h0, read_ignore);
        for (int i = 1; i < read_values.size(); i++) failure = {failure, $sformatf(" or %h", read_values[i])};
      end
      return ok;
    endfunction

    // the same state and the same predictions still to be compared
    function bit same(osi_slice_model o);
      if (enable != o.enable || profile != o.profile || start_request != o.start_request || running != o.running) return 0;
      if (keyed != o.keyed || exhausted != o.exhausted || assoc != o.assoc || offset != o.offset) return 0;
      if (beat_index != o.beat_index || frame_profile != o.frame_profile || frame_offset != o.frame_offset) return 0;
      if (profile_held != o.profile_held || held_profile != o.held_profile) return 0;
      if (frame != o.frame || counter != o.counter || counter_known != o.counter_known) return 0;
      if (placing != o.placing || placing_known != o.placing_known || arrived != o.arrived) return 0;
      if (placing_valid != o.placing_valid || first_swap != o.first_swap) return 0;
      if (owed != o.owed || stale != o.stale || current_iv != o.current_iv) return 0;
      if (tag_buffer != o.tag_buffer || nonce != o.nonce || template_epoch != o.template_epoch || swaps != o.swaps) return 0;
      if (mf_code != o.mf_code || nonce_fresh != o.nonce_fresh || control_chan != o.control_chan) return 0;
      if (control_assoc != o.control_assoc || ks_pending != o.ks_pending || ks_applied != o.ks_applied) return 0;
      if (ks_chan != o.ks_chan || ks_assoc != o.ks_assoc || ks_nonce != o.ks_nonce) return 0;
      if (count_low != o.count_low || count_high != o.count_high || ivs_kept != o.ivs_kept) return 0;
      if (predictions.size() != o.predictions.size() || ivs.size() != o.ivs.size()) return 0;
      if (consumed != o.consumed) return 0;
      foreach (predictions[i]) begin
        prediction_t a = predictions[i];
        prediction_t b = o.predictions[i];
        a.info = 0;
        b.info = 0;
        if (a != b) return 0;
      end
      foreach (ivs[i]) if (ivs[i] != o.ivs[i]) return 0;
      return 1;
    endfunction

    // egress comparison; template bytes not known yet are learned from the first frame
    function bit compare(prediction_t p, egress_t e);
      bit ok = e.sof == p.sof && e.chan == p.chan && ((e.data ^ p.data) & p.care) == 0;
      if (!ok) begin
        failure = $sformatf("egress of the beat from cycle %0d (chan %0d sof %0d) is chan %0d sof %0d data %h, expected %h (care %h); running %0d keyed %0d tag valid %0d arrived %0d beat %0d frame %0d profile %0d offset %0d outcome %0d",
                            p.cycle, p.chan, p.sof, e.chan, e.sof, e.data, p.data, p.care,
                            p.info[18], p.info[17], p.info[16], p.info[15], p.info[14:12], p.info[11:8], p.info[7:6], p.info[5:4], p.info[3:0]);
        return 0;
      end
      for (int lane = 0; lane < 32; lane++) begin
        if (p.learn[lane] && template_epoch[p.chan] == p.epoch) begin
          int c = p.chan;
          int j = p.learn_index[6*lane +: 6];
          bit [7:0] learnable = p.learn_an[lane] ? 8'hFE : 8'hFF;
          bit [7:0] since = template_known[c][j] & learnable & ~p.care[8*lane +: 8];
          bit [7:0] fresh = learnable & ~template_known[c][j];
          if (((e.data[8*lane +: 8] ^ template_byte[c][j]) & since) != 0) begin
            failure = $sformatf("egress of the beat from cycle %0d (chan %0d) lane %0d is %h, template byte %0d was seen as %h",
                                p.cycle, c, lane, e.data[8*lane +: 8], j, template_byte[c][j]);
            return 0;
          end
          template_byte[c][j] = (template_byte[c][j] & ~fresh) | (e.data[8*lane +: 8] & fresh);
          template_known[c][j] |= fresh;
        end
      end
      return 1;
    endfunction
  endclass

  typedef struct packed {
    int cycle;
    bit [5:0] chan;
    bit assoc;
    bit [127:0] data;
  } iv_seen_t;

  typedef class osi_engine;
  typedef class osi_traffic;

  // Keeps the candidates of one slice, feeds them the events in order, a
  // fixed number of cycles behind the ports, and compares what they predict
  // with what the ports show.
  class osi_scoreboard;
    int slice;
    int lanes;
    osi_slice_model candidates [$];
    osi_event events [$];
    int watermark;
    osi_op op;
    bit op_active;
    egress_t egress [$];
    int last_seen;
    int judged;
    int latency;
    bit latency_known;
    iv_seen_t ivs_seen [$];
    int iv_recent [$];
    int iv_older;
    int iv_patience;
    int iv_since;
    int iv_ready_low;
    int tag_ids;
    bit tag_bursts;
    int beats_checked;
    int ivs_checked;
    osi_engine engine;

    // crossbar pairs that carried a known byte other than zero: insertion
    // lane and template byte, and byte lane and insertion lane
    bit [31:0] gather_seen [32];
    bit [31:0] scatter_seen [32];

    // inserted bytes of the beats that enter in a window of cycles
    int window_from;
    int window_to;
    int window_beats;
    int window_full;
    int window_inserted;
    int window_tag;
    int window_tag_valid;

    function new(int slice_index, int insert_lanes);
      osi_slice_model m;
      slice = slice_index;
      lanes = insert_lanes;
      m = new(slice, lanes, this);
      candidates.push_back(m);
      watermark = 0;
      op_active = 0;
      last_seen = 0;
      judged = 0;
      latency = SPEC_LATENCY;
      latency_known = 0;
      iv_older = 0;
      iv_patience = 400;
      iv_since = 0;
      iv_ready_low = 0;
      tag_ids = 0;
      tag_bursts = 0;
      beats_checked = 0;
      ivs_checked = 0;
      window_from = 0;
      window_to = 0;
    endfunction

    function osi_slice_model model();
      return candidates[0];
    endfunction

    // event queue, ordered by cycle and kind

    function void add(osi_event e);
      int i = events.size();
      while (i > 0 && (events[i-1].order > e.order || (events[i-1].order == e.order && events[i-1].kind > e.kind))) i--;
      events.insert(i, e);
    endfunction

    function void beat_in(int cycle, beat_t b, bit optional);
      osi_event e;
      if (!b.valid) return;
      e = new;
      e.kind = EV_BEAT;
      e.cycle = cycle;
      e.order = cycle;
      e.beat = b;
      e.optional = optional;
      add(e);
    endfunction

    function void tag_in(int cycle, bit [5:0] chan, bit [127:0] data);
      osi_event e = new;
      e.kind = EV_TAG;
      e.cycle = cycle;
      e.order = cycle + GUARD;
      e.tag_id = ++tag_ids;
      e.tag_chan = chan;
      e.tag_data = data;
      add(e);
    endfunction

    function void op_begin(osi_op o, int cycle);
      osi_event e = new;
      e.kind = EV_OP_BEGIN;
      e.cycle = cycle;
      e.order = cycle;
      e.op = o;
      add(e);
    endfunction

    function void op_end(osi_op o, int cycle);
      osi_event e = new;
      e.kind = EV_OP_END;
      e.cycle = cycle;
      e.order = cycle;
      e.op = o;
      add(e);
    endfunction

    function void reset_in(int cycle, bit level);
      osi_event e = new;
      e.kind = EV_RESET;
      e.cycle = cycle;
      e.order = cycle;
      e.reset_level = level;
      add(e);
    endfunction

    function void egress_in(int cycle, bit valid, bit sof, bit [5:0] chan, bit [255:0] data);
      egress_t e;
      last_seen = cycle;
      if (!valid) return;
      e.cycle = cycle;
      e.sof = sof;
      e.chan = chan;
      e.data = data;
      egress.push_back(e);
    endfunction

    function void iv_in(int cycle, bit [5:0] chan, bit assoc, bit [127:0] data);
      iv_seen_t s;
      s.cycle = cycle;
      s.chan = chan;
      s.assoc = assoc;
      s.data = data;
      ivs_seen.push_back(s);
      iv_recent.push_back(cycle);
    endfunction

    function int ivs_delivered_before(int cycle);
      int n = iv_older;
      while (iv_recent.size() > 0 && iv_recent[0] < watermark - 200) begin
        void'(iv_recent.pop_front());
        iv_older++;
        n++;
      end
      foreach (iv_recent[i]) if (iv_recent[i] < cycle) n++;
      return n;
    endfunction

    // keep the candidates that passed, or report when none did
    function void filter(bit passed [$], string what);
      osi_slice_model kept [$];
      foreach (candidates[i]) if (passed[i]) kept.push_back(candidates[i]);
      if (kept.size() == 0) begin
        osi_log::error($sformatf("slice %0d %s: %s", slice, what, candidates[0].failure));
        return;
      end
      candidates = kept;
    endfunction

    function void limit();
      if (candidates.size() > MAX_CANDIDATES) begin
        osi_log::error($sformatf("slice %0d: more than %0d open outcomes", slice, MAX_CANDIDATES));
        while (candidates.size() > MAX_CANDIDATES) void'(candidates.pop_back());
      end
    endfunction

    // events

    // tags of channel c not yet processed and within GUARD cycles of a beat
    function void near_tags(osi_slice_model m, int c, int cycle, ref osi_event near [$]);
      foreach (events[k]) begin
        osi_event t = events[k];
        bit used = 0;
        if (t.kind != EV_TAG || int'(t.tag_chan) != c || t.cycle > cycle + GUARD) continue;
        foreach (m.consumed[n]) if (m.consumed[n] == t.tag_id) used = 1;
        if (!used) near.push_back(t);
      end
    endfunction

    function void process_beat(osi_event e);
      osi_slice_model extra [$];
      int c = e.beat.chan;

      if (op_active && op.write) begin
        foreach (candidates[i]) begin
          osi_slice_model m = candidates[i];
          int point = m.op_applied ? 0 : m.fork_point(op, e.beat);
          if (point > 0) begin
            osi_slice_model x = m.copy();
            x.apply_write(op.addr, op.wdata);
            x.op_applied = 1;
            x.op_point = e.cycle;
            extra.push_back(x);
          end
          if (point == 2) begin
            osi_slice_model y = m.copy();
            y.profile_held[c] = 1;
            y.held_profile[c] = m.profile[c];
            y.apply_write(op.addr, op.wdata);
            y.op_applied = 1;
            y.op_point = e.cycle;
            extra.push_back(y);
          end
        end
      end
      foreach (extra[i]) candidates.push_back(extra[i]);
      extra.delete();

      // A tag near a multiframe start that queues the channel's only owed IV
      // is taken or dropped depending on which reaches the slice first.
      foreach (candidates[i]) begin
        osi_slice_model m = candidates[i];
        if (m.multiframe_start(e.beat) && m.owed[c] == 0) begin
          osi_event near [$];
          near_tags(m, c, e.cycle, near);
          if (near.size() > 1) begin
            osi_log::error($sformatf("slice %0d chan %0d: bench sent %0d tags near one multiframe start", slice, c, near.size()));
          end else if (near.size() == 1) begin
            osi_slice_model x = m.copy();
            x.tag_arrive(c, near[0].tag_data);
            x.consumed.push_back(near[0].tag_id);
            extra.push_back(x);
          end
        end
      end
      foreach (extra[i]) candidates.push_back(extra[i]);
      extra.delete();

      // a tag handshake near the swap
      foreach (candidates[i]) begin
        osi_slice_model m = candidates[i];
        if (m.swap_beat(e.beat)) begin
          osi_event near [$];
          near_tags(m, c, e.cycle, near);
          if (near.size() > 1 && tag_bursts) begin
            // A burst of tags in IV order: the swap falls before any one of
            // them or after the last.
            for (int n = 1; n <= near.size(); n++) begin
              osi_slice_model x = m.copy();
              for (int j = 0; j < n; j++) begin
                x.tag_arrive(c, near[j].tag_data);
                x.consumed.push_back(near[j].tag_id);
              end
              extra.push_back(x);
            end
          end else if (near.size() > 1) begin
            osi_log::error($sformatf("slice %0d chan %0d: bench sent %0d tags near one swap", slice, c, near.size()));
          end else if (near.size() == 1) begin
            // Written before the swap, or taken with the swap or during its
            // word writes; the last two end alike, the tag thrown away as late.
            osi_event t = near[0];
            meeting_t placed = '{t.cycle, e.cycle, 0};
            meeting_t late = '{t.cycle, e.cycle, 1};
            osi_slice_model x = m.copy();
            x.tag_arrive(c, t.tag_data);
            x.consumed.push_back(t.tag_id);
            x.meetings.push_back(placed);
            extra.push_back(x);
            m.meetings.push_back(late);
          end
        end
      end
      foreach (extra[i]) candidates.push_back(extra[i]);
      extra.delete();
      limit();

      foreach (candidates[i]) candidates[i].beat(e.beat, e.cycle, e.optional);
    endfunction

    function void process(osi_event e);
      case (e.kind)
        EV_BEAT: process_beat(e);
        EV_TAG: foreach (candidates[i]) begin
          candidates[i].cycle = e.cycle;
          candidates[i].tag_event(e.tag_id, e.tag_chan, e.tag_data);
        end
        EV_OP_BEGIN: begin
          if (candidates[0].debug) $display("board %0d cycle %0d: %s %h %h begins", slice, e.cycle, e.op.write ? "write" : "read", e.op.addr, e.op.wdata);
          op = e.op;
          op_active = 1;
          foreach (candidates[i]) begin
            candidates[i].op_applied = 0;
            if (op.write) candidates[i].clear_begin(op.addr);
            else candidates[i].read_begin(op.addr);
          end
        end
        EV_OP_END: begin
          if (candidates[0].debug) $display("board %0d cycle %0d: %s %h ends (%h), %0d outcomes", slice, e.cycle, e.op.write ? "write" : "read", e.op.addr, e.op.rdata, candidates.size());
          if (op_active && op == e.op) begin
            if (op.write && op.aborted) begin
              // cut by a register port reset: it took effect whole or not at all
              osi_slice_model extra [$];
              foreach (candidates[i]) begin
                if (!candidates[i].op_applied) begin
                  osi_slice_model x = candidates[i].copy();
                  x.apply_write(op.addr, op.wdata);
                  x.op_applied = 1;
                  x.op_point = e.cycle;
                  extra.push_back(x);
                end
              end
              foreach (extra[i]) candidates.push_back(extra[i]);
              limit();
            end else if (op.write) begin
              foreach (candidates[i]) begin
                if (!candidates[i].op_applied) begin
                  candidates[i].apply_write(op.addr, op.wdata);
                  candidates[i].op_applied = 1;
                  candidates[i].op_point = e.cycle;
                end
              end
            end else if (op.check) begin
              bit passed [$];
              foreach (candidates[i]) passed.push_back(candidates[i].read_end(op.rdata));
              filter(passed, "register read");
            end else begin
              foreach (candidates[i]) candidates[i].read_active = 0;
            end
            op_active = 0;
          end
        end
        EV_RESET: begin
          if (!e.reset_level) begin
            judge_ivs(e.cycle + 1);
            foreach (ivs_seen[i]) begin
              if (ivs_seen[i].cycle > e.cycle + 1) break;
              osi_log::error($sformatf("slice %0d: IV at cycle %0d not expected", slice, ivs_seen[i].cycle));
            end
            while (ivs_seen.size() > 0 && ivs_seen[0].cycle <= e.cycle + 1) void'(ivs_seen.pop_front());
            iv_recent.delete();
            iv_older = 0;
            for (int k = events.size() - 1; k >= 0; k--) begin
              if (events[k].kind == EV_TAG && events[k].cycle <= e.cycle + 2) events.delete(k);
            end
            foreach (candidates[i]) begin
              osi_slice_model m = candidates[i];
              foreach (m.predictions[k]) begin
                if (m.predictions[k].cycle >= e.cycle - MAX_LATENCY - 2) m.predictions[k].optional = 1;
              end
              m.core_reset();
              m.op_applied = 1;
            end
          end else begin
            foreach (candidates[i]) candidates[i].in_reset = 0;
          end
        end
      endcase
      if (op_active && !op.write) foreach (candidates[i]) candidates[i].read_sample();
    endfunction

    // judging the ports

    function void judge_egress();
      int upto;
      if (!latency_known) begin
        if (egress.size() == 0 || candidates[0].predictions.size() == 0) return;
        latency = egress[0].cycle - candidates[0].predictions[0].cycle;
        latency_known = 1;
        if (latency != SPEC_LATENCY) begin
          osi_log::error($sformatf("slice %0d: first beat left after %0d cycles, the specification gives %0d",
                                   slice, latency, SPEC_LATENCY));
        end
        if (latency < 1 || latency > 40) latency = SPEC_LATENCY;
        judged = candidates[0].predictions[0].cycle + latency - 1;
      end
      upto = watermark;
      if (upto > last_seen) upto = last_seen;
      for (int t = judged + 1; t <= upto; t++) begin
        bit have = egress.size() > 0 && egress[0].cycle == t;
        egress_t seen;
        bit passed [$];
        if (have) seen = egress.pop_front();
        foreach (candidates[i]) begin
          osi_slice_model m = candidates[i];
          bit ok = 1;
          while (m.predictions.size() > 0 && m.predictions[0].cycle + latency < t) begin
            prediction_t p = m.predictions.pop_front();
            if (!p.optional && ok) begin
              ok = 0;
              m.failure = $sformatf("beat of chan %0d from cycle %0d did not leave at cycle %0d", p.chan, p.cycle, p.cycle + latency);
            end
          end
          if (m.predictions.size() > 0 && m.predictions[0].cycle + latency == t) begin
            prediction_t p = m.predictions.pop_front();
            if (have) begin
              if (ok) ok = m.compare(p, seen);
              if (ok && p.visible != 0) crossbar_pairs(p);
              if (ok && i == 0 && p.cycle >= window_from && p.cycle < window_to) begin
                window_beats++;
                window_full += $countones(p.inserted) == lanes;
                window_inserted += $countones(p.inserted);
                window_tag += $countones(p.from_tag);
                window_tag_valid += $countones(p.from_tag & p.visible);
              end
            end else if (!p.optional && ok) begin
              ok = 0;
              m.failure = $sformatf("beat of chan %0d from cycle %0d did not leave at cycle %0d", p.chan, p.cycle, t);
            end
          end else if (have && ok) begin
            ok = 0;
            m.failure = $sformatf("egress at cycle %0d (chan %0d) with no beat entering %0d cycles before", t, seen.chan, latency);
          end
          passed.push_back(ok);
        end
        if (have) beats_checked++;
        filter(passed, "egress");
      end
      if (upto > judged) judged = upto;
    endfunction

    function void judge_ivs(int upto);
      while (ivs_seen.size() > 0 && ivs_seen[0].cycle <= upto) begin
        iv_seen_t s = ivs_seen.pop_front();
        bit passed [$];
        int swaps = -1;
        foreach (candidates[i]) begin
          osi_slice_model m = candidates[i];
          bit ok = 0;
          if (m.ivs.size() == 0) begin
            m.failure = $sformatf("IV at cycle %0d (chan %0d data %h) not expected", s.cycle, s.chan, s.data);
          end else begin
            iv_t p = m.ivs.pop_front();
            ok = p.chan == s.chan && p.assoc == s.assoc && p.data == s.data;
            if (!ok) begin
              m.failure = $sformatf("IV at cycle %0d is chan %0d assoc %0d data %h, expected chan %0d assoc %0d data %h",
                                    s.cycle, s.chan, s.assoc, s.data, p.chan, p.assoc, p.data);
            end else if (iv_ready_low < p.cycle && s.cycle - p.cycle > IV_SLACK) begin
              // with the port ready throughout, a late match is an IV of another multiframe start
              ok = 0;
              m.failure = $sformatf("IV at cycle %0d matches the multiframe start of cycle %0d, %0d cycles before",
                                    s.cycle, p.cycle, s.cycle - p.cycle);
            end else if (swaps < 0) begin
              swaps = p.swaps;
            end
          end
          passed.push_back(ok);
        end
        filter(passed, "IV");
        ivs_checked++;
        if (engine != null && swaps >= 0) engine.iv_received(s.chan, swaps);
      end
      begin
        bit overdue = 0;
        bit passed [$];
        foreach (candidates[i]) begin
          osi_slice_model m = candidates[i];
          bit late = m.ivs.size() > 0 && m.ivs[0].cycle < watermark - iv_patience && iv_since < watermark - iv_patience;
          if (late) begin
            overdue = 1;
            m.failure = $sformatf("IV of chan %0d from cycle %0d never left", m.ivs[0].chan, m.ivs[0].cycle);
          end
          passed.push_back(!late);
        end
        if (overdue) begin
          filter(passed, "IV");
          foreach (candidates[i]) begin
            osi_slice_model m = candidates[i];
            while (m.ivs.size() > 0 && m.ivs[0].cycle < watermark - iv_patience) void'(m.ivs.pop_front());
          end
        end
      end
    endfunction

    // Insertion lanes are handed out in position order, so the insertion lane
    // of a byte lane is the number of inserted lanes below it.
    function void crossbar_pairs(prediction_t p);
      int r = 0;
      for (int lane = 0; lane < 32; lane++) begin
        if (!p.inserted[lane]) continue;
        if (p.visible[lane]) begin
          scatter_seen[lane][r] = 1;
          if (!p.from_tag[lane]) gather_seen[r][p.source[5*lane +: 5]] = 1;
        end
        r++;
      end
    endfunction

    // Every pair that a beat of N inserted bytes can carry. In such a beat
    // byte lane p takes insertion lane r only if p - r <= 32 - N, because the
    // N - 1 - r bytes after it must still fit. The pairs beyond need a beat
    // with fewer bytes, and are counted but not required.
    function void crossbar_check();
      int gather = 0;
      int scatter = 0;
      int aimed = 0;
      int others = 0;
      string missing = "";
      for (int r = 0; r < lanes; r++) begin
        for (int j = 0; j < 32; j++) begin
          gather += gather_seen[r][j];
          if (!gather_seen[r][j] && missing.len() < 120) missing = {missing, $sformatf(" gather %0d:%0d", r, j)};
        end
        for (int lane = r; lane < 32; lane++) begin
          if (lane - r > 32 - lanes) begin
            others += scatter_seen[lane][r];
            continue;
          end
          aimed++;
          scatter += scatter_seen[lane][r];
          if (!scatter_seen[lane][r] && missing.len() < 120) missing = {missing, $sformatf(" scatter %0d:%0d", lane, r)};
        end
      end
      if (missing != "") begin
        osi_log::error($sformatf("slice %0d: crossbar pairs that carried no known byte (insertion lane:template byte, byte lane:insertion lane):%s",
                                 slice, missing));
      end
      $display("slice %0d crossbar: %0d of %0d insertion lane and template byte pairs, %0d of %0d byte lane and insertion lane pairs, %0d further pairs of short beats",
               slice, gather, 32 * lanes, scatter, aimed, others);
    endfunction

    // drop outcomes that the ports can no longer tell apart
    function void merge();
      osi_slice_model kept [$];
      foreach (candidates[i]) begin
        bit twin = 0;
        foreach (kept[j]) if (kept[j].same(candidates[i])) twin = 1;
        if (!twin) kept.push_back(candidates[i]);
      end
      candidates = kept;
    endfunction

    function void advance(int now);
      watermark = now - GUARD;
      while (events.size() > 0 && events[0].order <= watermark) begin
        osi_event e = events.pop_front();
        process(e);
      end
      if (candidates.size() > 1 && !op_active && now % 32 == 0) merge();
      judge_egress();
      judge_ivs(watermark - 2);
    endfunction

    // end of a run: nothing may be left over
    function void drain(int now);
      bit passed [$];
      advance(now + 4 * GUARD);
      foreach (candidates[i]) begin
        osi_slice_model m = candidates[i];
        bit ok = 1;
        foreach (m.predictions[k]) begin
          if (!m.predictions[k].optional) begin
            ok = 0;
            m.failure = $sformatf("beat from cycle %0d never left", m.predictions[k].cycle);
            break;
          end
        end
        if (ok && m.ivs.size() > 0) begin
          ok = 0;
          m.failure = $sformatf("%0d IVs never left, the first of chan %0d from cycle %0d", m.ivs.size(), m.ivs[0].chan, m.ivs[0].cycle);
        end
        passed.push_back(ok);
      end
      filter(passed, "end of run");
      if (egress.size() > 0) osi_log::error($sformatf("slice %0d: %0d egress beats not judged", slice, egress.size()));
      if (ivs_seen.size() > 0) osi_log::error($sformatf("slice %0d: %0d IVs not judged", slice, ivs_seen.size()));
    endfunction

    // Swaps of channel c: the last one the model has passed, then those in
    // the events not yet processed and in the traffic still to come.
    function void swap_schedule(int c, osi_traffic traffic, output int first, output int cycles [$], output int starts [$],
                                output bit unsure);
      osi_slice_model m = candidates[0];
      bit run = m.running[c];
      bit request = m.start_request[c];
      bit on = m.enable[c];
      int f = m.frame[c];
      int bi = m.beat_index[c];
      int frames = m.frames_per_multiframe();
      cycles.delete();
      starts.delete();
      starts.push_back(m.mf_start_cycle[c]);
      first = m.swaps[c];
      cycles.push_back(m.last_swap_cycle[c]);
      unsure = candidates.size() > 1 || op_active;
      for (int k = 0; k < events.size() + traffic.future.size(); k++) begin
        beat_t b;
        int at;
        if (k < events.size()) begin
          if (events[k].kind != EV_BEAT) continue;
          b = events[k].beat;
          at = events[k].cycle;
        end else begin
          b = traffic.future[k - events.size()].beat;
          at = traffic.future[k - events.size()].cycle;
          if (!b.valid) continue;
        end
        if (int'(b.chan) != c) continue;
        if (b.sof) begin
          bi = 0;
          if (on && request) begin
            run = 1;
            request = 0;
            f = 0;
            starts.push_back(at);
          end else if (run) begin
            if (f >= frames - 1) starts.push_back(at);
            f = (f >= frames - 1) ? 0 : f + 1;
          end
        end else if (bi < 5) begin
          bi++;
        end
        if (run && bi == 4 && f >= frames - 1) cycles.push_back(at);
      end
    endfunction
  endclass

  // traffic: the framer core's beats, decided LOOKAHEAD cycles ahead
  localparam int TRAFFIC_ROUND = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_SEQUENCE = 2;

  localparam int JUST_RANDOM = 0;
  localparam int JUST_FIXED = 1;
  localparam int JUST_CYCLE = 2;
  localparam int JUST_SWEEP = 3;

  typedef struct packed {
    int cycle;
    bit optional;
    int index;
    beat_t beat;
  } future_t;

  class osi_traffic;
    int slice;
    osi_random rng;
    bit on;
    int mode;
    int valid_permille;
    int channels [$];
    int frame_length [64];
    bit paused [64];
    int just_mode [64];
    bit [1:0] just_value [64];
    int reserved_permille [64];
    int position [64];
    int frames_sent [64];
    int sweep_frames;
    int payload_chan;
    int pointer;
    int idle_chan [$];
    int idle_beat [$];
    bit idle_next;
    int idle_cycles [$];
    int sequence_chan [$];
    int sequence_beats [$];
    int sequence_gap [$];
    int sequence_left;
    int sequence_wait;
    int sequence_from;
    int watch;
    int sof_cycles [$];
    int sof_chan [$];
    future_t future [$];

    function new(int slice_index, bit [63:0] seed);
      slice = slice_index;
      rng = new(seed);
      on = 0;
      mode = TRAFFIC_ROUND;
      valid_permille = 1000;
      for (int c = 0; c < CHANNELS; c++) begin
        frame_length[c] = 5;
        paused[c] = 0;
        just_mode[c] = JUST_RANDOM;
        just_value[c] = '0;
        reserved_permille[c] = 0;
        position[c] = 0;
        frames_sent[c] = 0;
      end
      sweep_frames = 0;
      payload_chan = -1;
      pointer = 0;
      watch = -1;
      idle_next = 0;
      sequence_left = 0;
      sequence_wait = 0;
      sequence_from = 0;
      for (int i = 1; i <= LOOKAHEAD; i++) future.push_back(idle(i));
    endfunction

    // line the lookahead up with the next core cycle
    function void align(int now);
      future.delete();
      for (int i = 1; i <= LOOKAHEAD; i++) future.push_back(idle(now + i));
    endfunction

    function future_t idle(int cycle);
      future_t f;
      f = '0;
      f.cycle = cycle;
      return f;
    endfunction

    function void use_channels(int first, int count, int length);
      channels.delete();
      for (int c = first; c < first + count; c++) begin
        channels.push_back(c);
        frame_length[c] = length;
      end
    endfunction

    function void add_channel(int c, int length);
      channels.push_back(c);
      frame_length[c] = length;
    endfunction

    function void add_sequence(int c, int count, int gap);
      sequence_chan.push_back(c);
      sequence_beats.push_back(count);
      sequence_gap.push_back(gap);
    endfunction

    function void idle_after(int c, int index);
      idle_chan.push_back(c);
      idle_beat.push_back(index);
    endfunction

    function void clear_sequences();
      sequence_chan.delete();
      sequence_beats.delete();
      sequence_gap.delete();
      sequence_left = 0;
      sequence_wait = 0;
    endfunction

    // Channel c starts in beat c mod 5 of a frame, so that the beats of one
    // round mix every beat index and the multiframe starts spread out.
    function void stagger();
      foreach (channels[i]) position[channels[i]] = channels[i] % 5;
    endfunction

    // The cycle of channel c's next beat of the given index, for rounds over
    // contiguous channels with a beat in every cycle and no payload beat
    function int next_beat(int c, int index);
      int n = channels.size();
      int at = future[future.size() - 1].cycle + 1 + (c - channels[pointer] + n) % n;
      int p = position[c];
      for (int j = 0; j < 8; j++) begin
        if (p == index) return at;
        p = (p + 1 >= frame_length[c]) ? 0 : p + 1;
        at += n;
      end
      return -1;
    endfunction

    // every beat still to come is dropped; frames resume where they were
    function void flush();
      foreach (future[i]) future[i] = idle(future[i].cycle);
    endfunction

    function future_t emit(int cycle, int c);
      future_t f;
      int index = position[c];
      f = '0;
      f.cycle = cycle;
      f.index = index;
      f.beat.valid = 1;
      f.beat.sof = index == 0;
      f.beat.chan = 6'(c);
      f.beat.data = rng.bits256();
      if (index == 0) begin
        case (just_mode[c])
          JUST_FIXED: f.beat.just = just_value[c];
          JUST_CYCLE: begin
            f.beat.just = just_value[c];
            just_value[c] = (just_value[c] == 2'd2) ? 2'd0 : just_value[c] + 2'd1;
          end
          JUST_SWEEP: f.beat.just = frames_sent[c] < sweep_frames ? 2'(frames_sent[c] % 3) : 2'd2;
          default: f.beat.just = 2'(rng.below(3));
        endcase
        if (reserved_permille[c] > 0 && rng.chance(reserved_permille[c])) f.beat.just = 2'd3;
      end else begin
        f.beat.just = 2'(rng.below(4));
      end
      if (index == 0) frames_sent[c]++;
      if (c == payload_chan && index + 1 == frame_length[c]) position[c] = index + 1;
      else position[c] = (index + 1 >= frame_length[c]) ? 0 : index + 1;
      if (idle_chan.size() > 0 && idle_chan[0] == c && idle_beat[0] == index) begin
        void'(idle_chan.pop_front());
        void'(idle_beat.pop_front());
        idle_next = 1;
      end
      if (index == 0 && c == watch) begin
        sof_cycles.push_back(cycle);
        sof_chan.push_back(c);
      end
      return f;
    endfunction

    function future_t make(int cycle);
      int n = channels.size();
      if (idle_next) begin
        idle_next = 0;
        idle_cycles.push_back(cycle);
        return idle(cycle);
      end
      if (!on) return idle(cycle);
      if (mode == TRAFFIC_SEQUENCE) begin
        if (cycle < sequence_from) return idle(cycle);
        if (sequence_wait > 0) begin
          sequence_wait--;
          return idle(cycle);
        end
        if (sequence_chan.size() == 0) return idle(cycle);
        if (sequence_beats[0] == 0) begin
          sequence_wait = sequence_gap[0] - 1;
          void'(sequence_chan.pop_front());
          void'(sequence_beats.pop_front());
          void'(sequence_gap.pop_front());
          return idle(cycle);
        end
        if (sequence_left == 0) sequence_left = sequence_beats[0];
        begin
          future_t f = emit(cycle, sequence_chan[0]);
          sequence_left--;
          if (sequence_left == 0) begin
            sequence_wait = sequence_gap[0];
            void'(sequence_chan.pop_front());
            void'(sequence_beats.pop_front());
            void'(sequence_gap.pop_front());
          end
          return f;
        end
      end
      if (n == 0 || !rng.chance(valid_permille)) return idle(cycle);
      if (mode == TRAFFIC_RANDOM) begin
        for (int tries = 0; tries < 2 * n; tries++) begin
          int c = channels[rng.below(n)];
          if (!paused[c]) return emit(cycle, c);
        end
        return idle(cycle);
      end
      for (int i = 0; i < n; i++) begin
        int k = (pointer + i) % n;
        int c = channels[k];
        if (!paused[c]) begin
          pointer = (k + 1) % n;
          return emit(cycle, c);
        end
      end
      return idle(cycle);
    endfunction

    // the beat for this cycle; the one LOOKAHEAD cycles on is decided now
    function future_t next(int now);
      future_t f = future.pop_front();
      future.push_back(make(now + LOOKAHEAD));
      if (f.cycle != now) begin
        osi_log::error($sformatf("slice %0d traffic out of step: %0d for %0d", slice, f.cycle, now));
      end
      return f;
    endfunction
  endclass

  // the neighbouring GCM engine: takes IVs, returns one random tag per IV
  localparam int POLICY_NORMAL = 0;
  localparam int POLICY_WITHHOLD = 1;
  localparam int POLICY_DUPLICATE = 2;
  localparam int POLICY_LATE = 3;
  localparam int POLICY_EARLY = 4;
  localparam int POLICY_DIRECTED = 5;
  localparam int POLICY_HOLD = 6;
  localparam int POLICY_LATE_ONCE = 7;
  localparam int POLICY_KEEP = 8;
  localparam int POLICY_STRAY = 9;
  localparam int POLICY_TIMED = 10;
  localparam int POLICY_RUSH = 11;
  localparam int POLICY_LATE_FIRST = 12;

  localparam int DELAY_SPAN = 0;
  localparam int DELAY_MIN = 1;
  localparam int DELAY_BURST = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  typedef struct packed {
    bit [127:0] data;
    int swaps;
    int due;
    bit scheduled;
    bit copy;
    int policy;
    int delta;
  } tag_job_t;

  class osi_engine;
    int slice;
    osi_random rng;
    osi_scoreboard board;
    osi_traffic traffic;
    int ready_mode;
    int ready_permille;
    int policy [64];
    int delay_mode [64];
    int spacing;
    int delta [64];
    int late_first [64];
    tag_job_t jobs [64][$];
    bit valid;
    bit [5:0] chan;
    bit [127:0] data;
    int last_accept;
    int pointer;
    int queued;
    int directed_queued;
    bit offered_stray;
    int stray_taken [64][$];
    int received [64];

    function new(int slice_index, bit [63:0] seed, osi_scoreboard scoreboard, osi_traffic source);
      slice = slice_index;
      rng = new(seed);
      board = scoreboard;
      traffic = source;
      ready_mode = READY_HIGH;
      ready_permille = 1000;
      for (int c = 0; c < CHANNELS; c++) begin
        policy[c] = POLICY_NORMAL;
        delay_mode[c] = DELAY_SPAN;
        delta[c] = 0;
        late_first[c] = 0;
        received[c] = 0;
      end
      valid = 0;
      chan = '0;
      data = '0;
      last_accept = -100;
      spacing = 3;
      pointer = 0;
      queued = 0;
      directed_queued = 0;
    endfunction

    function void reset();
      for (int c = 0; c < CHANNELS; c++) jobs[c].delete();
      queued = 0;
      directed_queued = 0;
      valid = 0;
    endfunction

    // a held tag goes out as soon as no swap or multiframe start is near
    function void release_held(int c);
      foreach (jobs[c][j]) begin
        if (jobs[c][j].policy == POLICY_HOLD) begin
          jobs[c][j].policy = POLICY_NORMAL;
          jobs[c][j].scheduled = 1;
          jobs[c][j].due = 0;
        end
      end
    endfunction

    // every held tag goes out at once, back to back, whatever swap is near
    function void rush_held(int c);
      foreach (jobs[c][j]) begin
        if (jobs[c][j].policy == POLICY_HOLD) begin
          jobs[c][j].policy = POLICY_DIRECTED;
          jobs[c][j].scheduled = 1;
          jobs[c][j].due = 0;
          directed_queued++;
        end
      end
    endfunction

    // The oldest held tag is sent a number of cycles after the given swap of
    // its channel, counted as the model counts swaps. A directed tag is
    // timed from swap number swaps + 2, hence the two taken off.
    function void time_held(int c, int swap, int offset);
      if (jobs[c].size() == 0 || jobs[c][0].policy != POLICY_HOLD) return;
      jobs[c][0].policy = POLICY_DIRECTED;
      jobs[c][0].swaps = swap - 2;
      jobs[c][0].delta = offset;
      jobs[c][0].scheduled = 0;
      directed_queued++;
    endfunction

    // Two tags that answer no IV, the second one gap cycles after the first,
    // offered also while the channel is disabled
    function void stray(int c, int gap);
      tag_job_t job = '0;
      job.data = rng.bits128();
      job.policy = POLICY_STRAY;
      job.delta = gap;
      jobs[c].push_back(job);
      queued++;
    endfunction

    function bit holding(int c);
      foreach (jobs[c][j]) if (jobs[c][j].policy == POLICY_HOLD) return 1;
      return 0;
    endfunction

    function void iv_received(bit [5:0] c, int swaps);
      tag_job_t job;
      received[c]++;
      if (policy[c] == POLICY_WITHHOLD) return;
      job = '0;
      job.data = rng.bits128();
      job.swaps = swaps;
      job.policy = policy[c];
      job.delta = delta[c];
      if (policy[c] == POLICY_DIRECTED) begin
        policy[c] = POLICY_NORMAL;
        directed_queued++;
      end
      if (policy[c] == POLICY_TIMED) begin
        job.policy = POLICY_DIRECTED;
        directed_queued++;
      end
      if (policy[c] == POLICY_RUSH) begin
        job.policy = POLICY_DIRECTED;
        job.scheduled = 1;
        directed_queued++;
      end
      if (policy[c] == POLICY_HOLD) policy[c] = POLICY_NORMAL;
      if (policy[c] == POLICY_KEEP) job.policy = POLICY_HOLD;
      if (policy[c] == POLICY_LATE_ONCE) begin
        job.policy = POLICY_LATE;
        policy[c] = POLICY_NORMAL;
      end

      // The first late_first tags all wait for the deadline of the last of
      // them, so that they come back together after that many swaps in a row
      // without a tag.
      if (policy[c] == POLICY_LATE_FIRST) begin
        job.policy = POLICY_LATE;
        job.swaps = swaps + late_first[c] - 1;
        late_first[c]--;
        if (late_first[c] == 0) policy[c] = POLICY_NORMAL;
      end
      jobs[c].push_back(job);
      queued++;
    endfunction

    function bit ready_now();
      case (ready_mode)
        READY_HIGH: return 1;
        READY_LOW: return 0;
        default: return rng.chance(ready_permille);
      endcase
    endfunction

    function bit hazard(int now, int cycles [$], int starts [$], bit unsure);
      if (unsure) return 1;
      foreach (cycles[i]) begin
        if (cycles[i] >= now - GUARD - 1 && cycles[i] <= now + GUARD + 3) return 1;
      end
      foreach (starts[i]) begin
        if (starts[i] >= now - GUARD - 1 && starts[i] <= now + GUARD + 3) return 1;
      end
      return 0;
    endfunction

    // one cycle: retire a tag that was taken, then offer the next one due
    function void step(int now, bit taken);
      osi_slice_model m = board.model();
      int tries = 0;
      bit reserved = 0;
      if (valid && taken) begin
        valid = 0;
        last_accept = now - 1;
        if (offered_stray) stray_taken[chan].push_back(now - 1);
      end
      if (valid || queued == 0) return;

      // directed tags are timed from a swap still to come
      for (int c = 0; c < CHANNELS && directed_queued > 0; c++) begin
        if (jobs[c].size() == 0 || jobs[c][0].policy != POLICY_DIRECTED) continue;
        if (!jobs[c][0].scheduled && m.swaps[c] >= jobs[c][0].swaps + 1) begin
          int first;
          int cycles [$];
          int starts [$];
          bit unsure;
          board.swap_schedule(c, traffic, first, cycles, starts, unsure);
          if (jobs[c][0].swaps + 2 - first < cycles.size() && jobs[c][0].swaps + 2 >= first) begin
            jobs[c][0].due = cycles[jobs[c][0].swaps + 2 - first] + jobs[c][0].delta;
            jobs[c][0].scheduled = 1;
          end
        end
        if (jobs[c][0].scheduled && jobs[c][0].due <= now + 4) reserved = 1;
      end
      if (now - last_accept < spacing && !reserved) return;

      for (int k = 0; k < CHANNELS && tries < 3; k++) begin
        int c = (pointer + k) % CHANNELS;
        tag_job_t job;
        bit due = 0;
        if (jobs[c].size() == 0) continue;
        if (!m.enable[c] && jobs[c][0].policy != POLICY_HOLD && jobs[c][0].policy != POLICY_STRAY) begin
          foreach (jobs[c][j]) if (jobs[c][j].policy == POLICY_DIRECTED) directed_queued--;
          queued -= jobs[c].size();
          jobs[c].delete();
          continue;
        end
        job = jobs[c][0];
        if (job.policy == POLICY_HOLD) continue;
        if (reserved && job.policy != POLICY_DIRECTED) continue;
        if (!job.scheduled) begin
          case (job.policy)
            POLICY_EARLY, POLICY_STRAY: begin
              job.due = now;
              job.scheduled = 1;
            end
            POLICY_LATE: begin
              if (m.swaps[c] >= job.swaps + 2) begin
                job.due = (m.swaps[c] == job.swaps + 2 ? m.last_swap_cycle[c] : now) + GUARD + 3;
                job.scheduled = 1;
              end
            end
            POLICY_DIRECTED: ;
            default: begin
              if (m.swaps[c] >= job.swaps + 1) begin
                int span = m.mf_cycles[c] - 4 * GUARD;
                int wait_cycles = (delay_mode[c] != DELAY_SPAN || span <= 0) ? rng.below(3) : rng.below(span);
                job.due = (m.swaps[c] == job.swaps + 1 ? m.last_swap_cycle[c] : now) + GUARD + 3 + wait_cycles;
                // tags due in one window of 64 cycles leave back to back
                if (delay_mode[c] == DELAY_BURST) job.due = (job.due / 64 + 1) * 64;
                job.scheduled = 1;
              end
            end
          endcase
          jobs[c][0] = job;
        end
        if (!job.scheduled || now < job.due) continue;
        if (job.policy == POLICY_DIRECTED) begin
          due = 1;
        end else begin
          int first;
          int cycles [$];
          int starts [$];
          bit unsure;
          tries++;
          board.swap_schedule(c, traffic, first, cycles, starts, unsure);
          due = !hazard(now, cycles, starts, unsure);
        end
        if (!due) continue;
        valid = 1;
        chan = 6'(c);
        data = job.data;
        void'(jobs[c].pop_front());
        queued--;
        if (board.model().debug) $display("engine %0d cycle %0d: tag chan %0d %h offered", slice, now, c, job.data);
        if (job.policy == POLICY_DUPLICATE && !job.copy) begin
          // the second tag carries other data, so that an overwrite shows
          job.copy = 1;
          job.data = rng.bits128();
          job.policy = POLICY_NORMAL;
          job.due = now + 3;
          jobs[c].push_front(job);
          queued++;
        end
        offered_stray = job.policy == POLICY_STRAY;
        if (job.policy == POLICY_STRAY && !job.copy) begin
          job.copy = 1;
          job.data = rng.bits128();
          job.due = now + job.delta;
          jobs[c].push_front(job);
          queued++;
        end
        if (job.policy == POLICY_DIRECTED) directed_queued--;
        pointer = (c + 1) % CHANNELS;
        break;
      end
    endfunction
  endclass

endpackage
