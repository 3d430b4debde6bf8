`timescale 1ns/1ps

module essexite_iq_tb;

  localparam int MAX_UOPS = 131072;
  localparam int MAX_CYCLES = 65536;
  localparam int MAX_SCRIPT = 8192;
  localparam int MAX_PROGRAM = 8192;
  localparam int REGISTERS = 256;
  localparam int FOREVER = 32'h3fffffff;

  // every completion tag gets its lane within this many cycles of its arrival
  localparam int PENDING_BOUND = 200;

  // uop classes and ports
  localparam int ALU = 0;
  localparam int LS = 1;
  localparam int FP = 2;
  localparam int EITHER = 4;
  localparam int ALTERNATE = 5;

  // uop states
  localparam int PENDING = 0;
  localparam int ISSUED = 1;
  localparam int REMOVED = 2;
  localparam int DROPPED = 3;

  // completion inputs
  localparam int INPUT_FP = 2;
  localparam int INPUT_LOAD = 3;

  // script source and destination kinds
  localparam int NONE = 0;
  localparam int READY = 1;
  localparam int SCRIPTED = 2;
  localparam int EXPLICIT = 3;
  localparam int ALLOCATE = 1;

  string test;
  int unsigned seed;
  real period_ns;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic [3:0] disp_valid;
  logic [7:0] disp_class;
  logic [3:0] disp_single;
  logic [39:0] disp_func;
  logic [3:0] disp_dst_valid;
  logic [31:0] disp_dst;
  logic [3:0] disp_src0_valid;
  logic [31:0] disp_src0;
  logic [3:0] disp_src1_valid;
  logic [31:0] disp_src1;
  logic [79:0] disp_imm;
  logic [31:0] disp_rob;
  logic [23:0] disp_lsq;
  logic [2:0] disp_credit;
  logic [3:0] iss_valid;
  logic [39:0] iss_func;
  logic [3:0] iss_dst_valid;
  logic [31:0] iss_dst;
  logic [3:0] iss_src0_valid;
  logic [31:0] iss_src0;
  logic [3:0] iss_src1_valid;
  logic [31:0] iss_src1;
  logic [79:0] iss_imm;
  logic [31:0] iss_rob;
  logic [23:0] iss_lsq;
  logic [1:0] alu_tag_valid;
  logic [15:0] alu_tag;
  logic fp_tag_valid;
  logic [7:0] fp_tag;
  logic ld_tag_valid;
  logic [7:0] ld_tag;
  logic flush_valid;
  logic [7:0] flush_rob;
  logic reg_req;
  logic reg_we;
  logic [3:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  essexite_iq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .disp_valid     (disp_valid),
    .disp_class     (disp_class),
    .disp_single    (disp_single),
    .disp_func      (disp_func),
    .disp_dst_valid (disp_dst_valid),
    .disp_dst       (disp_dst),
    .disp_src0_valid(disp_src0_valid),
    .disp_src0      (disp_src0),
    .disp_src1_valid(disp_src1_valid),
    .disp_src1      (disp_src1),
    .disp_imm       (disp_imm),
    .disp_rob       (disp_rob),
    .disp_lsq       (disp_lsq),
    .disp_credit    (disp_credit),
    .iss_valid      (iss_valid),
    .iss_func       (iss_func),
    .iss_dst_valid  (iss_dst_valid),
    .iss_dst        (iss_dst),
    .iss_src0_valid (iss_src0_valid),
    .iss_src0       (iss_src0),
    .iss_src1_valid (iss_src1_valid),
    .iss_src1       (iss_src1),
    .iss_imm        (iss_imm),
    .iss_rob        (iss_rob),
    .iss_lsq        (iss_lsq),
    .alu_tag_valid  (alu_tag_valid),
    .alu_tag        (alu_tag),
    .fp_tag_valid   (fp_tag_valid),
    .fp_tag         (fp_tag),
    .ld_tag_valid   (ld_tag_valid),
    .ld_tag         (ld_tag),
    .flush_valid    (flush_valid),
    .flush_rob      (flush_rob),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    period_ns = 1.066667;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // reg_clk starts at 3.3 ns so that its edges drift against clk
  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever begin
      #5.0 reg_clk = 1'b1;
      #5.0 reg_clk = 1'b0;
    end
  end

  // uop table
  int uop_count;
  int uop_cycle [MAX_UOPS];
  int uop_slot [MAX_UOPS];
  int uop_class [MAX_UOPS];
  int uop_single [MAX_UOPS];
  int uop_dst_valid [MAX_UOPS];
  int uop_dst [MAX_UOPS];
  int uop_src_valid [MAX_UOPS][2];
  int uop_src [MAX_UOPS][2];
  int uop_producer [MAX_UOPS][2];
  int uop_seq [MAX_UOPS];
  int uop_rob [MAX_UOPS];
  logic [70:0] uop_word [MAX_UOPS];
  int uop_latency [MAX_UOPS];
  int uop_port [MAX_UOPS];
  int uop_epoch [MAX_UOPS];
  int uop_epoch_index [MAX_UOPS];
  int uop_expected [MAX_UOPS];
  int uop_state [MAX_UOPS];
  int uop_issue [MAX_UOPS];
  int uop_removed_at [MAX_UOPS];
  int uop_flushed [MAX_UOPS];
  int uop_tag_cycle [MAX_UOPS];
  int uop_ready [MAX_UOPS];
  int uop_sure [MAX_UOPS];
  int uop_depth [MAX_UOPS];
  int pending [$];
  int rob_owner [256];
  int next_seq;

  int trace_from;
  int trace_to;

  // physical registers
  int phys_live [REGISTERS];
  int phys_producer [REGISTERS];
  int phys_readers [REGISTERS];
  int phys_dead_at [REGISTERS];
  int phys_reserved [REGISTERS];
  int phys_released [REGISTERS];
  int gen_reuse;
  int phys_waiting [REGISTERS];
  int bank_turn;

  // execution units: one queue a completion input, ordered by due cycle
  int tag_queue_uop [4][$];
  int tag_queue_due [4][$];
  int tags_driven [8][4];

  // wakeup lane demand a cycle, for the contention-free bound
  int lane_total [8];
  int lane_bank [8][8];
  int contended_until;

  // steering
  int steer_mode;
  int steer_unsure;
  int epoch;
  int epoch_known [4096];
  int epoch_base [4096];
  int epoch_next [4096];
  int mode_value;

  // cycle state
  int cycle;
  int checks_on;
  int reset_low [MAX_CYCLES];
  int credit_at [MAX_CYCLES];
  int credit_zero_expected [MAX_CYCLES];
  int last_reset;
  int last_flush;
  int newest_issued_group;
  int errors;
  int finished;

  // test commands, set by the test thread after a rising edge and used at the next falling edge
  int reset_command;
  int flush_command;
  int flush_command_seq;
  int generate_on;
  int hold_dispatch;

  // generator profile
  int gen_full;
  int gen_balanced;
  int gen_weight_alu;
  int gen_weight_ls;
  int gen_weight_fp;
  int gen_single;
  int gen_dst_alu;
  int gen_dst_ls;
  int gen_dst_fp;
  int gen_two_sources;
  int gen_no_sources;
  int gen_wait;
  int gen_window;
  int gen_depth;
  int gen_bank_mode;
  int gen_bank;
  int gen_alu_lo;
  int gen_alu_hi;
  int gen_load_lo;
  int gen_load_hi;
  int gen_load_long;
  int gen_load_long_lo;
  int gen_load_long_hi;
  int gen_fp_lo;
  int gen_fp_hi;
  int gen_hot;
  int gen_hot_period;
  int gen_flush;
  int gen_life_lo;
  int gen_life_hi;
  int gen_prefer_single;
  int gen_prefer_old;
  int class_bag [$];
  int recent [64];
  int recent_head;
  int hot_uop;
  int hot_since;

  // special generators
  localparam int FLOOD = 1;
  localparam int STORM = 2;
  localparam int CHAIN = 3;
  int special_generator;
  int gen_flood_slots;
  int storm_bank_zero_every;
  int storm_latency;
  int storm_phase;
  int storm_banks;
  int storm_spread;
  int storm_probe;
  int storm_load;
  int storm_load_uop;
  int chain_last;
  int chain_last_uop;
  int chain_source;
  int chain_source_uop;
  int chain_prev [MAX_UOPS];
  int chain_sure_links;
  int holdback_at [MAX_CYCLES];
  int group_waiting [$];

  // script of directed uops
  int script_count;
  int script_head;
  int script_fill;
  int script_class [MAX_SCRIPT];
  int script_single [MAX_SCRIPT];
  int script_dst_kind [MAX_SCRIPT];
  int script_dst [MAX_SCRIPT];
  int script_src_kind [MAX_SCRIPT][2];
  int script_src [MAX_SCRIPT][2];
  int script_latency [MAX_SCRIPT];
  int script_at [MAX_SCRIPT];
  int script_break [MAX_SCRIPT];
  int script_exact [MAX_SCRIPT];
  int script_slot [MAX_SCRIPT];
  int script_expected [MAX_SCRIPT];
  int script_port [MAX_SCRIPT];
  int script_func [MAX_SCRIPT];
  int script_imm [MAX_SCRIPT];
  int script_rob [MAX_SCRIPT];
  int script_lsq [MAX_SCRIPT];
  int script_readers [MAX_SCRIPT];
  int script_uop [MAX_SCRIPT];

  // program files
  logic [127:0] program_words [MAX_PROGRAM];
  int program_start;
  int program_flush_cycle [$];
  int program_flush_rob [$];
  int program_flush_run [$];
  int program_flush_next;

  // statistics
  int window_start;
  int window_end;
  int window_issued;
  int window_dispatched;
  int stat_uops;
  int stat_waiting_uops;
  int stat_merges;
  int stat_full_rows;
  int stat_flushes;
  int stat_removed;
  int stat_tag_wait_max;
  int stat_groups_in_pause;
  int stat_four_tags;
  int inject_single_tag;
  int window_credit;
  int window_short;
  int window_extra [4];
  int window_residence;
  int window_port [4];
  int window_held_back;
  int window_uncontended;

  // register port
  int reg_checks_on;
  int reg_ack_seen_cycle;
  int reg_raise_cycle;
  int reg_reset_low_prev;
  logic reg_ack_prev;
  logic reg_req_prev;
  logic [31:0] reg_rdata_prev;
  int reg_we_prev;
  int reg_access_longest;

  function automatic int urand(int range);
    if (range <= 1) return 0;
    return int'($urandom % range);
  endfunction

  function automatic int urand_range(int low, int high);
    if (high <= low) return low;
    return low + urand(high - low + 1);
  endfunction

  function automatic bit younger(int age, int point);
    if (((age >> 7) & 1) == ((point >> 7) & 1)) return (age & 127) > (point & 127);
    return (age & 127) < (point & 127);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == 30) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic logic [70:0] pack_word(int func, int dst_valid, int dst, int src0_valid, int src0,
                                            int src1_valid, int src1, int imm, int rob, int lsq);
    logic [70:0] word;
    word = {func[9:0], dst_valid[0], dst[7:0], src0_valid[0], src0[7:0], src1_valid[0], src1[7:0], imm[19:0],
            rob[7:0], lsq[5:0]};
    return word;
  endfunction

  function automatic logic [70:0] register_mask(logic [70:0] word);
    logic [70:0] mask;
    mask = '1;
    if (!word[60]) mask[59:52] = '0;
    if (!word[51]) mask[50:43] = '0;
    if (!word[42]) mask[41:34] = '0;
    return mask;
  endfunction

  function automatic logic [70:0] issue_word(int p);
    return {iss_func[p*10 +: 10], iss_dst_valid[p], iss_dst[p*8 +: 8], iss_src0_valid[p], iss_src0[p*8 +: 8],
            iss_src1_valid[p], iss_src1[p*8 +: 8], iss_imm[p*20 +: 20], iss_rob[p*8 +: 8], iss_lsq[p*6 +: 6]};
  endfunction

  function automatic string describe(int id);
    string text;
    string kind;
    kind = uop_class[id] == ALU ? (uop_single[id] ? "alu1" : "alu") : (uop_class[id] == LS ? "ls" : "fp");
    text = $sformatf("uop %0d (%s rob %02x presented %0d slot %0d", id, kind, uop_rob[id], uop_cycle[id],
                     uop_slot[id]);
    if (uop_dst_valid[id]) text = {text, $sformatf(" dst %0d", uop_dst[id])};
    for (int s = 0; s < 2; s++) begin
      if (uop_src_valid[id][s]) text = {text, $sformatf(" src%0d %0d", s, uop_src[id][s])};
    end
    return {text, ")"};
  endfunction

  // expected port, or -1 when it is not known yet
  function automatic int expected_port(int id);
    int e;
    if (uop_port[id] < 4) return uop_port[id];
    if (uop_port[id] == ALTERNATE) begin
      e = uop_epoch[id];
      if (epoch_known[e]) return (epoch_base[e] + uop_epoch_index[id]) & 1;
    end
    return -1;
  endfunction

  function automatic bit register_complete(int r);
    int q;
    q = phys_producer[r];
    if (q < 0) return 1;
    if (uop_state[q] == REMOVED || uop_state[q] == DROPPED || uop_flushed[q]) return 1;
    return uop_ready[q] >= 0;
  endfunction

  // ready for a consumer issued in cycle c
  function automatic bit register_ready_by(int r, int c);
    int q;
    q = phys_producer[r];
    if (q < 0) return 1;
    return uop_ready[q] >= 0 && uop_ready[q] <= c;
  endfunction

  function automatic bit holdback_possible(int c);
    return c <= contended_until;
  endfunction

  // an older uop whose sources were surely ready by the latency rules and bounds
  function automatic bit surely_pickable(int id, int t, bit holdback = 1);
    int q;
    if (uop_cycle[id] + 4 > t) return 0;
    if (t - last_flush < 32 || t - last_reset < 32) return 0;

    // hold-back exception: while a completion waits for a lane the ALU pickers skip single-cycle uops,
    // so neither latency bound holds for them after lane contention
    if (holdback && uop_class[id] == ALU && uop_single[id] && holdback_possible(t - 1)) return 0;
    for (int s = 0; s < 2; s++) begin
      if (!uop_src_valid[id][s]) continue;
      q = uop_producer[id][s];
      if (q < 0) continue;
      if (uop_sure[q] < 0 || uop_sure[q] > t) return 0;
    end
    return 1;
  endfunction

  // new uop
  task automatic allocate_epoch(int known, int base);
    epoch = (epoch + 1) % 4096;
    epoch_known[epoch] = known;
    epoch_base[epoch] = base;
    epoch_next[epoch] = 0;
  endtask

  function automatic int allocate_register(int bank_choice);
    int bank;
    int start;
    int latest;
    int r;
    for (int b = 0; b < 8; b++) begin
      if (bank_choice >= 0) begin
        if (b > 0) break;
        bank = bank_choice;
      end else begin
        case (gen_bank_mode)
          0: bank = (bank_turn + b) & 7;
          1: bank = (urand(8) + b) & 7;
          default: begin
            if (b > 0) break;
            bank = gen_bank;
          end
        endcase
      end
      // either the register of the bank released last, which rename may present again at once, or any
      start = urand(32);
      latest = -1;
      for (int row = 0; row < 32; row++) begin
        r = ((start + row) & 31) * 8 + bank;
        if (!phys_live[r] && !phys_reserved[r] && (latest < 0 || phys_released[r] > phys_released[latest])) begin
          latest = r;
        end
      end
      if (latest >= 0 && urand(100) < gen_reuse) begin
        if (bank_choice < 0 && gen_bank_mode == 0) bank_turn = (bank + 1) & 7;
        return latest;
      end
      for (int row = 0; row < 32; row++) begin
        r = ((start + row) & 31) * 8 + bank;
        if (!phys_live[r] && !phys_reserved[r]) begin
          if (bank_choice < 0 && gen_bank_mode == 0) bank_turn = (bank + 1) & 7;
          return r;
        end
      end
    end
    return -1;
  endfunction

  task automatic create_uop(input int slot, input int cls, input int single, input int dst_valid, input int dst,
                            input int src_valid0, input int src0, input int src_valid1, input int src1,
                            input int latency, input int life, input int expected, input int port,
                            input int func, input int imm, input int rob, input int lsq, output int id);
    int sources [2];
    int valid [2];
    int depth;
    int waits;
    int seq;
    int t;
    t = cycle;
    id = uop_count;
    uop_count++;
    sources[0] = src0;
    sources[1] = src1;
    valid[0] = src_valid0;
    valid[1] = src_valid1;
    if (rob < 0) begin
      seq = next_seq;
      next_seq++;
    end else begin
      seq = rob;
    end
    if (func < 0) func = urand(1024);
    if (imm < 0) imm = urand(1 << 20);
    if (lsq < 0) lsq = urand(64);
    uop_cycle[id] = t;
    uop_slot[id] = slot;
    uop_class[id] = cls;
    uop_single[id] = single;
    uop_seq[id] = seq;
    uop_rob[id] = seq & 255;
    uop_latency[id] = latency;
    uop_expected[id] = expected;
    uop_state[id] = PENDING;
    uop_issue[id] = -1;
    uop_removed_at[id] = -1;
    uop_flushed[id] = 0;
    uop_tag_cycle[id] = -1;
    uop_ready[id] = -1;
    uop_sure[id] = -1;
    chain_prev[id] = -2;
    depth = 0;
    waits = 0;
    for (int s = 0; s < 2; s++) begin
      uop_src_valid[id][s] = valid[s];
      uop_src[id][s] = valid[s] ? sources[s] : urand(256);
      uop_producer[id][s] = -1;
      if (valid[s]) begin
        uop_producer[id][s] = phys_producer[sources[s]];
        phys_readers[sources[s]]++;
        if (!register_ready_by(sources[s], t + 4)) begin
          waits = 1;
          if (uop_producer[id][s] >= 0 && uop_depth[uop_producer[id][s]] + 1 > depth) begin
            depth = uop_depth[uop_producer[id][s]] + 1;
          end
          phys_waiting[sources[s]]++;
          if (phys_waiting[sources[s]] == 6) stat_full_rows++;
          if (sources[s] inside {group_waiting}) stat_merges++;
          else group_waiting.push_back(sources[s]);
        end
      end
    end
    uop_depth[id] = depth;
    if (t >= window_start && t < window_end) begin
      stat_uops++;
      stat_waiting_uops += waits;
    end
    uop_dst_valid[id] = dst_valid;
    uop_dst[id] = dst_valid ? dst : urand(256);
    if (dst_valid) begin
      phys_live[dst] = 1;
      phys_producer[dst] = id;
      phys_readers[dst] = 0;
      phys_waiting[dst] = 0;
      phys_dead_at[dst] = life < 0 ? FOREVER : uop_count + life;
      recent[recent_head] = id;
      recent_head = (recent_head + 1) & 63;
    end
    uop_word[id] = pack_word(func, dst_valid, uop_dst[id], valid[0], uop_src[id][0], valid[1], uop_src[id][1],
                             imm, uop_rob[id], lsq);

    // port
    if (port >= 0) begin
      uop_port[id] = port;
    end else if (cls == LS) begin
      uop_port[id] = 2;
    end else if (cls == FP) begin
      uop_port[id] = 3;
    end else if (steer_unsure) begin
      uop_port[id] = EITHER;
    end else if (steer_mode) begin
      uop_port[id] = slot & 1;
    end else begin
      uop_port[id] = ALTERNATE;
      uop_epoch[id] = epoch;
      uop_epoch_index[id] = epoch_next[epoch];
      epoch_next[epoch]++;
    end

    rob_owner[uop_rob[id]] = id;
    pending.push_back(id);

    // pins
    disp_valid[slot] = 1'b1;
    disp_class[slot*2 +: 2] = cls[1:0];
    disp_single[slot] = single[0];
    disp_func[slot*10 +: 10] = uop_word[id][70:61];
    disp_dst_valid[slot] = uop_word[id][60];
    disp_dst[slot*8 +: 8] = uop_word[id][59:52];
    disp_src0_valid[slot] = uop_word[id][51];
    disp_src0[slot*8 +: 8] = uop_word[id][50:43];
    disp_src1_valid[slot] = uop_word[id][42];
    disp_src1[slot*8 +: 8] = uop_word[id][41:34];
    disp_imm[slot*20 +: 20] = uop_word[id][33:14];
    disp_rob[slot*8 +: 8] = uop_word[id][13:6];
    disp_lsq[slot*6 +: 6] = uop_word[id][5:0];
    if (t >= window_start && t < window_end) window_dispatched++;
  endtask

  // random generator
  function automatic int next_class();
    int pick;
    if (gen_balanced) begin
      if (class_bag.size() == 0) begin
        class_bag.push_back(ALU);
        class_bag.push_back(ALU);
        class_bag.push_back(LS);
        class_bag.push_back(FP);
      end
      pick = urand(class_bag.size());
      next_class = class_bag[pick];
      class_bag.delete(pick);
      return next_class;
    end
    pick = urand(gen_weight_alu + gen_weight_ls + gen_weight_fp);
    if (pick < gen_weight_alu) return ALU;
    if (pick < gen_weight_alu + gen_weight_ls) return LS;
    return FP;
  endfunction

  function automatic int pick_ready_source();
    int r;
    for (int i = 0; i < 32; i++) begin
      r = urand(256);
      if (phys_live[r] && uop_count < phys_dead_at[r] && register_ready_by(r, cycle + 4)) return r;
    end
    for (int i = 0; i < 32; i++) begin
      r = urand(256);
      if (phys_live[r] && uop_count < phys_dead_at[r]) return r;
    end
    return -1;
  endfunction

  function automatic bit waiting_candidate(int id);
    int r;
    if (id < 0 || id < uop_count - gen_window) return 0;
    if (uop_state[id] == REMOVED || uop_state[id] == DROPPED || uop_flushed[id]) return 0;
    r = uop_dst[id];
    if (!phys_live[r] || phys_producer[r] != id || uop_count >= phys_dead_at[r]) return 0;
    if (uop_ready[id] >= 0 && uop_ready[id] <= cycle + 4) return 0;
    if (uop_depth[id] >= gen_depth) return 0;
    return 1;
  endfunction

  function automatic int pick_waiting_source();
    int candidates [$];
    int singles [$];
    int id;
    if (hot_uop >= 0 && urand(100) < gen_hot && waiting_candidate(hot_uop)) return uop_dst[hot_uop];
    for (int i = 0; i < 64; i++) begin
      id = recent[i];
      if (id != hot_uop && waiting_candidate(id)) begin
        candidates.push_back(id);
        if (uop_class[id] == ALU && uop_single[id]) singles.push_back(id);
      end
    end
    if (singles.size() > 0 && urand(100) < gen_prefer_single) begin
      if (urand(100) < gen_prefer_old) begin
        id = singles[0];
        foreach (singles[k]) if (singles[k] < id) id = singles[k];
        return uop_dst[id];
      end
      return uop_dst[singles[urand(singles.size())]];
    end
    if (candidates.size() == 0) return -1;
    return uop_dst[candidates[urand(candidates.size())]];
  endfunction

  task automatic knobs();
    void'($value$plusargs("gen_wait=%d", gen_wait));
    void'($value$plusargs("gen_window=%d", gen_window));
    void'($value$plusargs("gen_single=%d", gen_single));
    void'($value$plusargs("gen_prefer_single=%d", gen_prefer_single));
    void'($value$plusargs("gen_prefer_old=%d", gen_prefer_old));
    void'($value$plusargs("gen_hot=%d", gen_hot));
    void'($value$plusargs("gen_hot_period=%d", gen_hot_period));
    void'($value$plusargs("gen_depth=%d", gen_depth));
    void'($value$plusargs("gen_two_sources=%d", gen_two_sources));
    void'($value$plusargs("gen_load_long=%d", gen_load_long));
    void'($value$plusargs("gen_alu_hi=%d", gen_alu_hi));
    void'($value$plusargs("gen_load_hi=%d", gen_load_hi));
    void'($value$plusargs("gen_fp_hi=%d", gen_fp_hi));
    void'($value$plusargs("gen_bank_mode=%d", gen_bank_mode));
  endtask

  task automatic random_uop(input int slot, output int made);
    int cls;
    int single;
    int dst_valid;
    int dst;
    int count;
    int valid [2];
    int source [2];
    int latency;
    int id;
    made = 0;
    cls = next_class();
    single = cls == ALU && urand(100) < gen_single;
    case (cls)
      ALU: dst_valid = urand(100) < gen_dst_alu;
      LS: dst_valid = urand(100) < gen_dst_ls;
      default: dst_valid = urand(100) < gen_dst_fp;
    endcase
    count = urand(100) < gen_no_sources ? 0 : (urand(100) < gen_two_sources ? 2 : 1);
    for (int s = 0; s < 2; s++) begin
      valid[s] = 0;
      source[s] = 0;
      if (s < count) begin
        source[s] = -1;
        if (urand(100) < gen_wait) source[s] = pick_waiting_source();
        if (source[s] < 0) source[s] = pick_ready_source();
        valid[s] = source[s] >= 0;
        if (source[s] < 0) source[s] = 0;
      end
    end
    if (count == 1 && urand(2) == 1) begin
      valid[1] = valid[0];
      source[1] = source[0];
      valid[0] = 0;
      source[0] = 0;
    end
    dst = 0;
    if (dst_valid) begin
      dst = allocate_register(-1);
      if (dst < 0) dst_valid = 0;
    end
    case (cls)
      ALU: latency = urand_range(gen_alu_lo, gen_alu_hi);
      LS: latency = urand(100) < gen_load_long ? urand_range(gen_load_long_lo, gen_load_long_hi)
                                                : urand_range(gen_load_lo, gen_load_hi);
      default: latency = urand_range(gen_fp_lo, gen_fp_hi);
    endcase
    create_uop(slot, cls, single, dst_valid, dst, valid[0], source[0], valid[1], source[1], latency,
               urand_range(gen_life_lo, gen_life_hi), -1, -1, -1, -1, -1, -1, id);
    if (cls == LS && dst_valid && latency >= 12 && (hot_uop < 0 || cycle - hot_since > gen_hot_period)) begin
      hot_uop = id;
      hot_since = cycle;
    end
    made = 1;
  endtask

  // scripted uops
  function automatic int script_add(int cls, int single, int dst_kind, int dst, int src_kind0, int src0,
                                    int src_kind1, int src1, int latency, int group_break);
    int i;
    i = script_count;
    script_count++;
    script_class[i] = cls;
    script_single[i] = single;
    script_dst_kind[i] = dst_kind;
    script_dst[i] = dst;
    script_src_kind[i][0] = src_kind0;
    script_src[i][0] = src0;
    script_src_kind[i][1] = src_kind1;
    script_src[i][1] = src1;
    script_latency[i] = latency;
    script_at[i] = 0;
    script_break[i] = group_break;
    script_exact[i] = 0;
    script_slot[i] = -1;
    script_expected[i] = -1;
    script_port[i] = -1;
    script_func[i] = -1;
    script_imm[i] = -1;
    script_rob[i] = -1;
    script_lsq[i] = -1;
    script_readers[i] = 0;
    script_uop[i] = -1;
    if (src_kind0 == SCRIPTED) script_readers[src0]++;
    if (src_kind1 == SCRIPTED) script_readers[src1]++;
    return i;
  endfunction

  function automatic int script_register(int i);
    return uop_dst[script_uop[i]];
  endfunction

  task automatic script_present(input int i, input int slot, output int made);
    int valid [2];
    int source [2];
    int dst;
    int dst_valid;
    int life;
    int id;
    made = 0;
    for (int s = 0; s < 2; s++) begin
      valid[s] = script_src_kind[i][s] != NONE;
      source[s] = 0;
      case (script_src_kind[i][s])
        READY: begin
          source[s] = pick_ready_source();
          if (source[s] < 0) begin
            valid[s] = 0;
            source[s] = 0;
          end
        end
        SCRIPTED: source[s] = script_register(script_src[i][s]);
        EXPLICIT: source[s] = script_src[i][s];
        default: source[s] = 0;
      endcase
    end
    dst_valid = script_dst_kind[i] != NONE;
    dst = 0;
    if (script_dst_kind[i] == ALLOCATE) begin
      dst = allocate_register(script_dst[i]);
      if (dst < 0) return;
    end else if (script_dst_kind[i] == EXPLICIT) begin
      dst = script_dst[i];
      if (phys_live[dst] && script_slot[i] < 0) begin
        fail($sformatf("bench: script destination %0d still live", dst));
      end
    end
    life = script_readers[i] > 0 ? -1 : 0;
    create_uop(slot, script_class[i], script_single[i], dst_valid, dst, valid[0], source[0], valid[1],
               source[1], script_latency[i], life, script_expected[i], script_port[i], script_func[i],
               script_imm[i], script_rob[i], script_lsq[i], id);
    script_uop[i] = id;
    for (int s = 0; s < 2; s++) begin
      if (script_src_kind[i][s] == SCRIPTED) begin
        script_readers[script_src[i][s]]--;
        if (script_readers[script_src[i][s]] == 0) phys_dead_at[source[s]] = 0;
      end
    end
    made = 1;
  endtask

  // one falling edge of clk
  always @(negedge clk) begin
    if (!finished) tick();
  end

  task automatic tick();
    int t;
    cycle++;
    t = cycle;
    if (t >= MAX_CYCLES - 8) begin
      fail("cycle limit reached");
      finish_now();
    end
    credit_at[t] = int'(disp_credit);
    if (checks_on) check_outputs(t);
    if (checks_on && !reset_low[t-1]) begin
      for (int p = 0; p < 4; p++) begin
        if (iss_valid[p]) check_issue(t, p);
      end
      for (int p = 0; p < 4; p++) begin
        if (!iss_valid[p]) check_idle(t, p);
      end
      account_lanes(t);
    end
    free_registers();
    drive_reset(t);
    lane_total[(t+1) & 7] = 0;
    for (int b = 0; b < 8; b++) lane_bank[(t+1) & 7][b] = 0;
    drive_tags(t);
    drive_dispatch(t);
    drive_flush(t);
    if ((t & 63) == 0) watch_pending(t);
    if (t >= trace_from && t <= trace_to) trace_cycle(t);
  endtask

  task automatic trace_cycle(int t);
    string text;
    text = $sformatf("cycle %0d: credit %0d", t, disp_credit);
    for (int p = 0; p < 4; p++) begin
      if (iss_valid[p]) text = {text, $sformatf(" iss%0d rob %02x", p, iss_rob[p*8 +: 8])};
    end
    for (int s = 0; s < 4; s++) begin
      if (disp_valid[s]) text = {text, $sformatf(" disp%0d rob %02x", s, disp_rob[s*8 +: 8])};
    end
    if (alu_tag_valid[0]) text = {text, $sformatf(" alu0 %0d", alu_tag[7:0])};
    if (alu_tag_valid[1]) text = {text, $sformatf(" alu1 %0d", alu_tag[15:8])};
    if (fp_tag_valid) text = {text, $sformatf(" fp %0d", fp_tag)};
    if (ld_tag_valid) text = {text, $sformatf(" ld %0d", ld_tag)};
    if (flush_valid) text = {text, $sformatf(" flush %02x", flush_rob)};
    $display("%s", text);
  endtask

  task automatic finish_now();
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic check_outputs(int t);
    if ($isunknown(disp_credit) || $isunknown(iss_valid)) fail("X on disp_credit or iss_valid");
    if (reset_low[t-1]) begin
      if (disp_credit != 0) fail($sformatf("credit %0d while in reset", disp_credit));
      if (iss_valid != 0) fail($sformatf("iss_valid %b while in reset", iss_valid));
    end else if (disp_credit != 0 && disp_credit != 4) begin
      fail($sformatf("credit %0d, neither 0 nor 4", disp_credit));
    end else if (disp_credit == 0 && pending.size() == 0 && t - last_reset > 4 && t - last_flush > 72) begin
      fail("credit 0 with no uop in the block, no reset and no flush recovery");
    end
    if (credit_zero_expected[t] && !reset_low[t-1] && disp_credit != 0) begin
      fail($sformatf("credit %0d in the cycle after the flush was seen (F+2)", disp_credit));
    end
  endtask

  task automatic check_issue(int t, int p);
    logic [70:0] word;
    logic [70:0] mask;
    int age;
    int id;
    int q;
    int port;
    int e;
    int older;
    int lane;
    word = issue_word(p);
    age = int'(word[13:6]);
    id = rob_owner[age];
    if (t >= window_start && t < window_end) window_issued++;
    if (id < 0) begin
      fail($sformatf("port %0d issued rob %02x, which no presented uop holds", p, age));
      return;
    end
    mask = register_mask(uop_word[id]);
    if (((word ^ uop_word[id]) & mask) != 0) begin
      for (int k = uop_count - 1; k >= 0 && k >= uop_count - 2048; k--) begin
        if (((word ^ uop_word[k]) & register_mask(uop_word[k])) == 0) begin
          fail($sformatf("port %0d issued %s state %0d, while rob %02x belongs to %s", p, describe(k),
                         uop_state[k], age, describe(id)));
          return;
        end
      end
      fail($sformatf("port %0d issued word %h, expected %h of %s", p, word, uop_word[id], describe(id)));
      return;
    end
    if (uop_state[id] == ISSUED) begin
      fail($sformatf("port %0d issued %s a second time, first in cycle %0d", p, describe(id), uop_issue[id]));
      return;
    end
    if (uop_state[id] == DROPPED) begin
      fail($sformatf("port %0d issued %s, dispatched before a core reset", p, describe(id)));
      return;
    end
    if (uop_state[id] == REMOVED && t >= uop_removed_at[id] + 2) begin
      fail($sformatf("port %0d issued %s, removed by the flush in cycle %0d (F+%0d)", p, describe(id),
                     uop_removed_at[id], t - uop_removed_at[id]));
    end

    // port
    port = expected_port(id);
    if (uop_port[id] == EITHER || (uop_port[id] == ALTERNATE && port < 0)) begin
      if (p > 1) fail($sformatf("ALU %s issued on port %0d", describe(id), p));
      if (uop_port[id] == ALTERNATE) begin
        e = uop_epoch[id];
        epoch_known[e] = 1;
        epoch_base[e] = (p - uop_epoch_index[id]) & 1;
      end
    end else if (port != p) begin
      fail($sformatf("%s issued on port %0d, expected port %0d", describe(id), p, port));
    end

    // latency
    if (t < uop_cycle[id] + 4) begin
      fail($sformatf("%s issued in cycle %0d, before A+4", describe(id), t));
    end
    for (int s = 0; s < 2; s++) begin
      if (!uop_src_valid[id][s]) continue;
      q = uop_producer[id][s];
      if (q < 0) continue;
      if (uop_ready[q] < 0) begin
        fail($sformatf("%s issued on port %0d while its producer %s has not completed (source %0d)",
                       describe(id), p, describe(q), s));
      end else if (t < uop_ready[q]) begin
        fail($sformatf("%s issued on port %0d in cycle %0d, before cycle %0d that producer %s allows",
                       describe(id), p, t, uop_ready[q], describe(q)));
      end
      if (uop_tag_cycle[q] >= 0 && t - 3 - uop_tag_cycle[q] > stat_tag_wait_max) begin
        stat_tag_wait_max = t - 3 - uop_tag_cycle[q];
      end
    end
    if (t >= window_start && t < window_end) begin
      int earliest;
      earliest = uop_cycle[id] + 4;
      for (int s = 0; s < 2; s++) begin
        q = uop_src_valid[id][s] ? uop_producer[id][s] : -1;
        if (q >= 0 && uop_ready[q] > earliest) earliest = uop_ready[q];
      end
      window_extra[t - earliest > 3 ? 3 : (t - earliest < 0 ? 0 : t - earliest)]++;
      window_residence += t - uop_cycle[id];
      window_port[p]++;
    end
    if (uop_expected[id] >= 0 && t != uop_expected[id]) begin
      fail($sformatf("%s issued on port %0d in cycle %0d, expected in cycle %0d", describe(id), p, t,
                     uop_expected[id]));
    end

    // older ready uops of this port
    if (uop_state[id] == PENDING) begin
      for (int k = 0; k < pending.size(); k++) begin
        older = pending[k];
        if (older >= id) break;
        if (uop_state[older] != PENDING || expected_port(older) != p) continue;
        if (surely_pickable(older, t)) begin
          fail($sformatf("port %0d issued %s while the older %s had been ready", p, describe(id),
                         describe(older)));
          break;
        end
      end
    end

    // completion
    for (int k = 0; k < pending.size(); k++) begin
      if (pending[k] == id) begin
        pending.delete(k);
        break;
      end
    end
    if (uop_state[id] == REMOVED) begin
      uop_flushed[id] = 1;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (uop_src_valid[id][s]) begin
          phys_readers[uop_src[id][s]]--;
        end
      end
    end
    if (chain_prev[id] >= 0 && uop_issue[chain_prev[id]] >= t - 1) chain_sure_links += 4;
    uop_state[id] = ISSUED;
    uop_issue[id] = t;
    if (uop_cycle[id] > newest_issued_group) newest_issued_group = uop_cycle[id];
    if (inject_single_tag > 0 && uop_dst_valid[id] && uop_class[id] == ALU && uop_single[id] && !uop_flushed[id]) begin
      inject_single_tag--;
      schedule_tag(id, p, t + 1);
    end
    if (uop_dst_valid[id] && uop_class[id] == ALU && uop_single[id]) begin
      lane = t & 7;
      lane_total[lane]++;
      lane_bank[lane][uop_dst[id] & 7]++;
      if (!uop_flushed[id]) begin
        uop_ready[id] = t + 3;
        uop_sure[id] = t + 3;
      end
    end else if (uop_dst_valid[id] && !uop_flushed[id]) begin
      schedule_tag(id, uop_class[id] == LS ? INPUT_LOAD : (uop_class[id] == FP ? INPUT_FP : p),
                   t + (uop_latency[id] < 1 ? 1 : uop_latency[id]));
    end
  endtask

  // a port that issues nothing while one of its uops was surely ready; groups are written in order, so a uop
  // of the same or a later group on iss_* shows that the uop holds an entry
  task automatic check_idle(int t, int p);
    int id;
    for (int k = 0; k < pending.size(); k++) begin
      id = pending[k];
      if (uop_cycle[id] > newest_issued_group) break;
      if (uop_state[id] == PENDING && expected_port(id) == p && surely_pickable(id, t)) begin
        fail($sformatf("port %0d issued nothing while %s had been ready", p, describe(id)));
        return;
      end
    end
    if (p < 2) begin
      foreach (pending[k]) begin
        id = pending[k];
        if (uop_cycle[id] > newest_issued_group) break;
        if (uop_state[id] == PENDING && expected_port(id) == p && surely_pickable(id, t, 0)) begin
          if (t >= window_start && t < window_end) window_held_back++;
          holdback_at[t] = 1;
          break;
        end
      end
    end
  endtask

  task automatic schedule_tag(int id, int lane_input, int due);
    int k;
    k = 0;
    while (k < tag_queue_due[lane_input].size() && tag_queue_due[lane_input][k] <= due) k++;
    tag_queue_uop[lane_input].insert(k, id);
    tag_queue_due[lane_input].insert(k, due);
  endtask

  // lane demand of cycle t is known once the single-cycle uops on iss_* in t are seen. Demand above the lanes
  // leaves a tag pending, and hold-back can then put pending registers ahead of fresh tags until every pending
  // register has had its lane, so a full cycle inside that window extends it.
  task automatic account_lanes(int t);
    int lane;
    int over;
    int full;
    int id;
    lane = t & 7;
    over = lane_total[lane] > 4;
    full = lane_total[lane] >= 4;
    for (int b = 0; b < 8; b++) begin
      if (lane_bank[lane][b] > 2) over = 1;
      if (lane_bank[lane][b] >= 2) full = 1;
    end
    for (int i = 0; i < 4; i++) begin
      id = tags_driven[(t - 1) & 7][i];
      tags_driven[(t - 1) & 7][i] = -1;
      if (id >= 0 && !over && contended_until < t) uop_sure[id] = uop_tag_cycle[id] + 4;
    end
    if (over || (full && contended_until >= t)) contended_until = t + PENDING_BOUND + 8;
    if (contended_until < t && t >= window_start && t < window_end) window_uncontended++;
  endtask

  // rename rule: a dead value's register is released once its producer has issued or been removed by a flush,
  // its tag, if it sends one, has arrived, and every reader has issued or been removed
  task automatic free_registers();
    for (int r = 0; r < REGISTERS; r++) begin
      if (phys_live[r] && uop_count >= phys_dead_at[r] && phys_readers[r] <= 0 && register_complete(r)) begin
        phys_live[r] = 0;
        phys_released[r] = cycle;
      end
    end
  endtask

  task automatic reset_model(int t);
    for (int k = 0; k < pending.size(); k++) uop_state[pending[k]] = DROPPED;
    pending.delete();
    for (int i = 0; i < 4; i++) begin
      tag_queue_uop[i].delete();
      tag_queue_due[i].delete();
    end
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < 4; i++) tags_driven[c][i] = -1;
    end
    for (int r = 0; r < REGISTERS; r++) begin
      phys_live[r] = 0;
      phys_producer[r] = -1;
      phys_readers[r] = 0;
      phys_reserved[r] = 0;
      phys_waiting[r] = 0;
      phys_dead_at[r] = 0;
      phys_released[r] = -FOREVER;
    end
    for (int a = 0; a < 256; a++) rob_owner[a] = -1;
    for (int i = 0; i < 64; i++) recent[i] = -1;
    for (int i = 0; i < 24; i++) begin
      int r;
      r = urand(32) * 8 + (i & 7);
      phys_live[r] = 1;
      phys_dead_at[r] = uop_count + urand_range(200, 800);
    end
    hot_uop = -1;
    next_seq = urand(256);
    steer_mode = 0;
    steer_unsure = 0;
    mode_value = 1;
    allocate_epoch(1, 0);
    contended_until = -1000;
    newest_issued_group = -1;
    last_reset = t;
  endtask

  task automatic drive_reset(int t);
    reset_low[t] = reset_command;
    rst_n = reset_command ? 1'b0 : 1'b1;
    if (reset_command) begin
      if (!reset_low[t-1]) reset_model(t);
      last_reset = t;
    end
    if (reset_low[t-1] && !checks_on) checks_on = 1;
  endtask

  task automatic drive_tags(int t);
    int id;
    int in_reset;
    logic [3:0] valid;
    logic [7:0] tag [4];
    in_reset = reset_low[t];
    for (int i = 0; i < 4; i++) begin
      valid[i] = 1'b0;
      tag[i] = 8'($urandom);
      tags_driven[t & 7][i] = -1;
      if (in_reset) begin
        valid[i] = urand(4) == 0;
      end else if (tag_queue_due[i].size() > 0 && tag_queue_due[i][0] <= t) begin
        id = tag_queue_uop[i].pop_front();
        void'(tag_queue_due[i].pop_front());
        valid[i] = 1'b1;
        tag[i] = 8'(uop_dst[id]);
        uop_tag_cycle[id] = t;
        uop_ready[id] = t + 4;
        uop_sure[id] = t + PENDING_BOUND + 3;
        tags_driven[t & 7][i] = id;
        lane_total[(t + 1) & 7]++;
        lane_bank[(t + 1) & 7][uop_dst[id] & 7]++;
      end
    end
    // port rule: a single-cycle uop wakes its consumers from its grant and sends no completion tag
    for (int i = 0; i < 4; i++) begin
      if (valid[i] && !in_reset) begin
        id = phys_producer[tag[i]];
        if (id >= 0 && uop_class[id] == ALU && uop_single[id]) begin
          fail($sformatf("completion tag for register %0d on input %0d, whose producer %s is single-cycle", tag[i], i,
                         describe(id)));
        end
      end
    end
    if (valid == 4'hf && !in_reset && tag[0][2:0] == tag[1][2:0] && tag[0][2:0] == tag[2][2:0] &&
        tag[0][2:0] == tag[3][2:0]) begin
      stat_four_tags++;
    end
    alu_tag_valid = valid[1:0];
    alu_tag = {tag[1], tag[0]};
    fp_tag_valid = valid[2];
    fp_tag = tag[2];
    ld_tag_valid = valid[3];
    ld_tag = tag[3];
  endtask

  task automatic drive_dispatch(int t);
    int credit;
    int allowed;
    int slot;
    int made;
    int i;
    group_waiting.delete();
    disp_valid = '0;
    disp_class = 8'($urandom);
    disp_single = 4'($urandom);
    disp_func = {$urandom, $urandom};
    disp_dst_valid = 4'($urandom);
    disp_dst = $urandom;
    disp_src0_valid = 4'($urandom);
    disp_src0 = $urandom;
    disp_src1_valid = 4'($urandom);
    disp_src1 = $urandom;
    disp_imm = {$urandom, $urandom, $urandom};
    disp_rob = $urandom;
    disp_lsq = 24'($urandom);
    credit = 0;
    if (!reset_low[t] && t - 2 >= last_reset + 2) credit = credit_at[t-2] > 4 ? 4 : credit_at[t-2];
    allowed = hold_dispatch ? 0 : credit;
    if (pending.size() > 0 && next_seq - uop_seq[pending[0]] > 112) allowed = 0;
    if (uop_count > MAX_UOPS - 8) allowed = 0;
    slot = 0;

    if (t >= window_start && t < window_end) begin
      window_credit += credit;
      if (allowed < credit) window_short++;
    end

    // scripted uops first
    while (script_head < script_count) begin
      i = script_head;
      if (script_exact[i]) begin
        if (script_at[i] < t) begin
          fail($sformatf("bench: program uop %0d missed its cycle %0d", i, script_at[i]));
          script_head++;
          continue;
        end
        if (script_at[i] > t) break;
        if (script_slot[i] != slot) fail($sformatf("bench: program slot %0d out of order", i));
        if (slot >= credit) begin
          fail($sformatf("program group of cycle %0d needs %0d slots, credit of cycle %0d was %0d",
                         t, slot + 1, t - 2, credit_at[t-2]));
        end
        script_present(i, slot, made);
        slot++;
        script_head++;
        continue;
      end
      if (slot >= allowed || script_at[i] > t) break;
      if (script_break[i] && slot > 0) break;
      script_present(i, slot, made);
      if (!made) break;
      slot++;
      script_head++;
    end

    // random uops
    if (generate_on && (script_head >= script_count || script_fill)) begin
      int want;
      want = gen_full ? allowed : urand(allowed + 1);
      while (slot < want) begin
        case (special_generator)
          FLOOD: flood_uop(slot, made);
          STORM: storm_uop(slot, made);
          CHAIN: chain_uop(slot, made);
          default: random_uop(slot, made);
        endcase
        if (!made) break;
        slot++;
      end
    end
  endtask

  function automatic int flush_target(int t);
    int choice;
    int id;
    int low;
    int newest;
    if (pending.size() == 0) return next_seq - 1 - urand(4);
    low = uop_seq[pending[0]] - 1;
    newest = next_seq - 1;
    choice = urand(100);
    if (choice < 30) begin
      for (int k = uop_count - 1; k >= 0 && uop_cycle[k] == t; k--) begin
        if (urand(2) == 0 && uop_state[k] == PENDING) return uop_seq[k];
      end
    end
    if (choice < 60) begin
      for (int k = uop_count - 1; k >= 0 && uop_cycle[k] >= t - 3; k--) begin
        if (urand(3) == 0 && uop_state[k] == PENDING) return uop_seq[k];
      end
    end
    if (choice < 88) begin
      id = pending[urand(pending.size())];
      return uop_seq[id];
    end
    if (choice < 95) return newest;
    return low;
  endfunction

  task automatic drive_flush(int t);
    int target;
    int age;
    flush_valid = 1'b0;
    flush_rob = 8'($urandom);
    if (reset_low[t]) begin
      flush_valid = urand(8) == 0;
      return;
    end
    if (program_flush_next < program_flush_cycle.size() && program_flush_cycle[program_flush_next] == t) begin
      age = program_flush_rob[program_flush_next];
      program_flush_next++;
      flush_valid = 1'b1;
      flush_rob = 8'(age);
      apply_flush(t, age, next_seq);
      return;
    end
    if (flush_command) begin
      flush_command = 0;
      target = flush_command_seq;
      if (target == -2) target = flush_target(t);
      if (target == -3) target = next_seq - 1;
    end else if (gen_flush > 0 && urand(1000) < gen_flush) begin
      target = flush_target(t);
    end else begin
      return;
    end
    age = target & 255;
    flush_valid = 1'b1;
    flush_rob = 8'(age);
    apply_flush(t, age, target);
  endtask

  task automatic apply_flush(int t, int age, int target);
    int id;
    int k;
    last_flush = t;
    stat_flushes++;
    if (t + 2 < MAX_CYCLES) credit_zero_expected[t+2] = 1;
    k = 0;
    while (k < pending.size()) begin
      id = pending[k];
      if (younger(uop_rob[id], age)) begin
        uop_state[id] = REMOVED;
        uop_removed_at[id] = t;
        stat_removed++;
        for (int s = 0; s < 2; s++) begin
          if (uop_src_valid[id][s]) phys_readers[uop_src[id][s]]--;
        end
        if (uop_dst_valid[id] && phys_producer[uop_dst[id]] == id) phys_dead_at[uop_dst[id]] = 0;
        pending.delete(k);
      end else begin
        k++;
      end
    end
    for (int i = 0; i < 4; i++) begin
      k = 0;
      while (k < tag_queue_uop[i].size()) begin
        id = tag_queue_uop[i][k];
        if (younger(uop_rob[id], age)) begin
          uop_flushed[id] = 1;
          if (phys_producer[uop_dst[id]] == id) phys_dead_at[uop_dst[id]] = 0;
          tag_queue_uop[i].delete(k);
          tag_queue_due[i].delete(k);
        end else begin
          k++;
        end
      end
    end
    if (target + 1 < next_seq) next_seq = target + 1;
    allocate_epoch(0, 0);
  endtask

  task automatic watch_pending(int t);
    for (int k = 0; k < pending.size() && k < 4; k++) begin
      if (t - uop_cycle[pending[k]] > 3000) begin
        fail($sformatf("%s not issued after %0d cycles", describe(pending[k]), t - uop_cycle[pending[k]]));
        uop_state[pending[k]] = DROPPED;
        pending.delete(k);
        break;
      end
    end
  endtask

  // register port monitor, on the edge that samples the port
  always @(posedge reg_clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("reg_clk edge, cycle %0d: reg_rst_n %b reg_req %b reg_we %b reg_addr %0d reg_ack %b reg_rdata %h",
               cycle, reg_rst_n, reg_req, reg_we, reg_addr, reg_ack, reg_rdata);
    end
    if (reg_checks_on) begin
      if ($isunknown(reg_ack)) fail("X on reg_ack");
      if (reg_reset_low_prev && reg_ack) fail("reg_ack high after an edge that sampled reg_rst_n low");
      if (!reg_reset_low_prev && reg_rst_n) begin
        if (reg_ack && !reg_ack_prev && !reg_req_prev) fail("reg_ack rose while reg_req was low");
        if (!reg_ack && reg_ack_prev && reg_req_prev) fail("reg_ack fell while reg_req was high");
        if (reg_ack && reg_ack_prev && !reg_we_prev && reg_rdata !== reg_rdata_prev) begin
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_rdata_prev, reg_rdata));
        end
      end
    end
    if (!reg_rst_n && !reg_checks_on) reg_checks_on <= 1;
    reg_reset_low_prev <= !reg_rst_n;
    reg_ack_prev <= reg_ack;
    reg_req_prev <= reg_req;
    reg_we_prev <= reg_we;
    reg_rdata_prev <= reg_rdata;
  end

  // register port master, acting on the falling edge of reg_clk
  task automatic reg_access(input int we, input int address, input logic [31:0] data, output logic [31:0] result);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail("reg_ack stays high before a new request");
        break;
      end
    end
    reg_we = we[0];
    reg_addr = address[3:0];
    reg_wdata = data;
    reg_req = 1'b1;
    reg_raise_cycle = cycle;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400 && reg_rst_n);
    if (reg_ack !== 1'b1) begin
      if (reg_rst_n) fail($sformatf("no reg_ack for the access of address %0d", address));
      result = 'x;
      reg_req = 1'b0;
      return;
    end
    result = reg_rdata;
    reg_ack_seen_cycle = cycle;
    @(negedge reg_clk);
    if (!we && reg_rdata !== result) fail("reg_rdata not held while reg_ack is high");
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after the request of address %0d fell", address));
    if (cycle - reg_raise_cycle > reg_access_longest) reg_access_longest = cycle - reg_raise_cycle;
  endtask

  task automatic reg_read_check(int address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    reg_access(0, address, 32'h0, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %0d read %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] value;
    reg_access(1, address, data, value);
  endtask

  // MODE writes while uops flow: ALU ports of uops steered around the write are not known
  task automatic mode_write(int value);
    for (int k = 0; k < pending.size(); k++) begin
      if (uop_class[pending[k]] == ALU) uop_port[pending[k]] = EITHER;
    end
    steer_unsure = 1;
    reg_write(0, value);
    mode_value = value & 7;
    steer_mode = (value >> 1) & 1;
    if (!steer_mode) allocate_epoch(0, 0);
    @(posedge clk);
    steer_unsure = 0;
  endtask

  // test thread tasks
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(int limit);
    int start;
    generate_on = 0;
    start = cycle;
    while ((pending.size() > 0 || script_head < script_count || tag_queue_uop[0].size() > 0 ||
            tag_queue_uop[1].size() > 0 || tag_queue_uop[2].size() > 0 || tag_queue_uop[3].size() > 0) &&
           cycle - start < limit) begin
      @(posedge clk);
    end
    if (pending.size() > 0) begin
      fail($sformatf("%0d uops not issued %0d cycles after dispatch stopped, oldest %s", pending.size(), limit,
                     describe(pending[0])));
      pending.delete();
    end
    wait_cycles(8);
  endtask

  task automatic power_up();
    reset_command = 1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge clk);
    reset_command = 0;
    wait_cycles(4);
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    reset_command = 1;
    wait_cycles(length);
    reset_command = 0;
  endtask

  task automatic profile_default();
    gen_full = 0;
    gen_balanced = 0;
    gen_weight_alu = 50;
    gen_weight_ls = 25;
    gen_weight_fp = 25;
    gen_single = 60;
    gen_dst_alu = 90;
    gen_dst_ls = 60;
    gen_dst_fp = 90;
    gen_two_sources = 60;
    gen_no_sources = 5;
    gen_wait = 40;
    gen_window = 24;
    gen_depth = 3;
    gen_bank_mode = 1;
    gen_bank = 0;
    gen_alu_lo = 1;
    gen_alu_hi = 4;
    gen_load_lo = 2;
    gen_load_hi = 6;
    gen_load_long = 10;
    gen_load_long_lo = 12;
    gen_load_long_hi = 30;
    gen_fp_lo = 2;
    gen_fp_hi = 5;
    gen_hot = 30;
    gen_hot_period = 40;
    gen_flush = 0;
    gen_life_lo = 8;
    gen_life_hi = 96;
    gen_prefer_single = 0;
    gen_prefer_old = 0;
    gen_reuse = 50;
    gen_flood_slots = 2;
    storm_bank_zero_every = 2;
    storm_latency = 3;
    storm_phase = 8;
    storm_banks = 7;
    storm_spread = 4;
    storm_probe = 8;
    storm_load = -1;
    storm_load_uop = -1;
  endtask

  // tests
  task automatic flush_next(int seq);
    flush_command_seq = seq;
    flush_command = 1;
  endtask

  function automatic int script_seq(int i);
    return uop_seq[script_uop[i]];
  endfunction

  task automatic wait_presented(int i, int limit);
    int start;
    start = cycle;
    while (script_uop[i] < 0 && cycle - start < limit) @(posedge clk);
    if (script_uop[i] < 0) fail($sformatf("bench: script uop %0d not presented in %0d cycles", i, limit));
  endtask

  task automatic wait_tag(int i, int limit);
    int start;
    start = cycle;
    while ((script_uop[i] < 0 || uop_tag_cycle[script_uop[i]] < 0) && cycle - start < limit) @(posedge clk);
  endtask

  task automatic wait_issued(int i, int limit);
    int start;
    start = cycle;
    while ((script_uop[i] < 0 || uop_state[script_uop[i]] == PENDING) && cycle - start < limit) @(posedge clk);
  endtask

  task automatic expect_issued_by(int first, int last, int deadline, string what);
    int id;
    for (int i = first; i <= last; i++) begin
      id = script_uop[i];
      if (id < 0) continue;
      if (uop_state[id] == PENDING || uop_issue[id] > deadline) begin
        fail($sformatf("%s: %s issued in cycle %0d, expected by cycle %0d", what, describe(id), uop_issue[id],
                       deadline));
      end
    end
  endtask

  function automatic int groups_presented(int first, int last);
    int count;
    int previous;
    count = 0;
    previous = -1;
    for (int k = uop_count - 1; k >= 0 && uop_cycle[k] >= first; k--) begin
      if (uop_cycle[k] <= last && uop_cycle[k] != previous) begin
        count++;
        previous = uop_cycle[k];
      end
    end
    return count;
  endfunction

  task automatic report_counters(string prefix);
    logic [31:0] value;
    reg_access(0, 1, 32'h0, value);
    $display("FIGURE %s_overflow %0d", prefix, value);
    reg_access(0, 2, 32'h0, value);
    $display("FIGURE %s_conflict %0d", prefix, value);
    reg_access(0, 3, 32'h0, value);
    $display("FIGURE %s_stall %0d", prefix, value);
  endtask

  // a producer with more consumers than its row and the CAM can hold, then ready uops at the full credit rate
  task automatic relink_pause(int latency, int consumers, int followers, int check);
    int producer;
    int first;
    int last;
    int stuck;
    int tag;
    int presented;
    int ready_first;
    producer = script_add(LS, 0, ALLOCATE, -1, NONE, 0, NONE, 0, latency, 1);
    for (int i = 0; i < 3; i++) void'(script_add(ALU, 1, ALLOCATE, -1, READY, 0, NONE, 0, 1, 0));
    first = script_count;
    for (int i = 0; i < consumers; i++) begin
      void'(script_add(i % 3 == 0 ? ALU : (i % 3 == 1 ? LS : FP), 0, NONE, 0, SCRIPTED, producer, NONE, 0, 1,
                       i % 4 == 0));
    end
    last = script_count - 1;
    ready_first = script_count;
    for (int i = 0; i < followers; i++) begin
      void'(script_add(i % 4 == 2 ? LS : (i % 4 == 3 ? FP : ALU), i % 4 < 2, NONE, 0, NONE, 0, NONE, 0, 1, 0));
    end
    wait_presented(last, 400);
    stuck = uop_cycle[script_uop[last]];
    wait_tag(producer, latency + 400);
    tag = uop_tag_cycle[script_uop[producer]];
    wait_cycles(4);
    if (check && tag > stuck + 8) begin
      presented = groups_presented(stuck + 1, tag);
      stat_groups_in_pause = presented > stat_groups_in_pause ? presented : stat_groups_in_pause;
      // the D1b register and the four queue positions
      if (presented > 5) begin
        fail($sformatf("%0d groups presented during the relink pause from cycle %0d to %0d", presented, stuck,
                       tag));
      end
      for (int c = stuck + 5; c < tag; c++) begin
        if (credit_at[c] != 0) begin
          fail($sformatf("credit %0d in cycle %0d, during the relink pause of cycles %0d to %0d", credit_at[c], c,
                         stuck + 2, tag));
          break;
        end
      end
    end
    wait_cycles(40);
    expect_issued_by(first, last, tag + 5 + consumers, "consumers of a completed load");
  endtask

  task automatic test_workload();
    logic [31:0] value;
    profile_default();
    gen_full = 1;
    gen_balanced = 1;
    gen_single = 90;
    gen_dst_alu = 95;
    gen_dst_ls = 70;
    gen_dst_fp = 95;
    gen_two_sources = 50;
    gen_no_sources = 5;
    gen_wait = 42;
    gen_window = 32;
    gen_depth = 1;
    gen_prefer_single = 100;
    gen_prefer_old = 100;
    gen_bank_mode = 0;
    gen_alu_lo = 1;
    gen_alu_hi = 3;
    gen_load_lo = 2;
    gen_load_hi = 4;
    gen_load_long = 4;
    gen_load_long_lo = 12;
    gen_load_long_hi = 20;
    gen_fp_lo = 2;
    gen_fp_hi = 4;
    gen_hot = 3;
    gen_hot_period = 60;
    knobs();
    generate_on = 1;
    window_start = cycle + 200;
    window_end = window_start + 3000;
    stat_uops = 0;
    stat_waiting_uops = 0;
    wait (cycle >= window_end);
    generate_on = 0;
    $display("FIGURE issue_per_cycle %0.3f", real'(window_issued) / real'(window_end - window_start));
    $display("FIGURE dispatch_per_cycle %0.3f", real'(window_dispatched) / real'(window_end - window_start));
    $display("FIGURE steady_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(window_end) * period_ns);
    $display("FIGURE waiting_fraction %0.3f", real'(stat_waiting_uops) / real'(stat_uops));
    $display("FIGURE same_register_merges %0d", stat_merges);
    $display("FIGURE credit_per_cycle %0.3f", real'(window_credit) / real'(window_end - window_start));
    $display("FIGURE issue_delay_0 %0d", window_extra[0]);
    $display("FIGURE issue_delay_1 %0d", window_extra[1]);
    $display("FIGURE issue_delay_2 %0d", window_extra[2]);
    $display("FIGURE issue_delay_3_or_more %0d", window_extra[3]);
    $display("FIGURE presentation_to_issue %0.2f", real'(window_residence) / real'(window_issued));
    for (int port = 0; port < 4; port++) begin
      $display("FIGURE port%0d_issue_per_cycle %0.3f", port, real'(window_port[port]) / 3000.0);
    end
    $display("FIGURE cycles_short_of_credit %0d", window_short);
    $display("FIGURE alu_port_idle_with_single_uop_held_back %0d", window_held_back);
    $display("FIGURE cycles_outside_lane_contention %0d", window_uncontended);
    $display("FIGURE full_rows %0d", stat_full_rows);
    if (stat_waiting_uops * 2 < stat_uops) fail("bench: fewer than half of the uops waited on a producer");
    if (stat_merges == 0 || stat_full_rows == 0) fail("bench: no merged sources or no full rows");
    drain(2000);
    report_counters("workload");
    reg_access(0, 2, 32'h0, value);
    if (value == 0) fail("bench: no source took a CAM entry");
  endtask

  task automatic test_program(string path);
    int count;
    int kind;
    int finish;
    int index;
    int at;
    int accesses [$];
    logic [127:0] word;
    for (int i = 0; i < MAX_PROGRAM; i++) program_words[i] = '1;
    $readmemh(path, program_words);
    while (!(credit_at[cycle] == 4 && credit_at[cycle-1] == 4 && credit_at[cycle-2] == 4)) @(posedge clk);
    program_start = cycle + 3;
    finish = program_start;
    count = 0;
    for (int i = 0; i < MAX_PROGRAM; i++) begin
      word = program_words[i];
      kind = int'(word[127:124]);
      if (kind == 15) begin
        finish = program_start + int'(word[123:108]);
        break;
      end
      if (kind == 2) begin
        accesses.push_back(i);
        continue;
      end
      if (kind == 3) begin
        program_flush_cycle.push_back(program_start + int'(word[123:108]));
        program_flush_rob.push_back(int'(word[107:100]));
        program_flush_run.push_back(int'(word[99:84]));
        continue;
      end
      if (kind != 1) continue;
      index = script_add(int'(word[105:104]), int'(word[103]), word[92] ? EXPLICIT : NONE, int'(word[91:84]),
                         word[83] ? EXPLICIT : NONE, int'(word[82:75]), word[74] ? EXPLICIT : NONE,
                         int'(word[73:66]), int'(word[31:24]), 0);
      script_exact[index] = 1;
      script_at[index] = program_start + int'(word[123:108]);
      script_slot[index] = int'(word[107:106]);
      script_func[index] = int'(word[102:93]);
      script_imm[index] = int'(word[65:46]);
      script_rob[index] = int'(word[45:38]);
      script_lsq[index] = int'(word[37:32]);
      script_expected[index] = word[23:8] == 16'hffff ? -1 : program_start + int'(word[23:8]);
      script_port[index] = int'(word[7:6]);
      count++;
    end
    if (count == 0 && accesses.size() == 0) fail($sformatf("bench: no program in %s", path));
    foreach (accesses[k]) begin
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] mask;
      word = program_words[accesses[k]];
      at = program_start + int'(word[123:108]);
      expected = word[70:39];
      mask = word[38:7];
      while (cycle < at) @(posedge clk);
      reg_access(int'(word[107]), int'(word[106:103]), word[102:71], value);
      if (!word[107] && (value & mask) !== (expected & mask)) begin
        fail($sformatf("program access %0d: register %0d read %h, expected %h (mask %h)", k, word[106:103], value,
                       expected, mask));
      end
      if (!word[107] && word[6] && value[15:0] == 16'h0) begin
        fail($sformatf("program access %0d: register %0d read 0, expected a count", k, word[106:103]));
      end
    end
    while (cycle < finish) @(posedge clk);
    if (accesses.size() > 0) $display("FIGURE register_access_cycles_max %0d", reg_access_longest);

    // credits from F+2: 0 for 1 + n cycles, n the length of the truncation walk
    foreach (program_flush_cycle[k]) begin
      at = program_flush_cycle[k];
      for (int c = at + 2; c <= at + 2 + program_flush_run[k]; c++) begin
        if ((credit_at[c] == 0) != (c < at + 2 + program_flush_run[k])) begin
          fail($sformatf("flush of cycle %0d: credits %0d %0d %0d %0d %0d %0d from F+2, expected %0d cycles of 0", at,
                         credit_at[at + 2], credit_at[at + 3], credit_at[at + 4], credit_at[at + 5],
                         credit_at[at + 6], credit_at[at + 7], program_flush_run[k]));
          break;
        end
      end
    end
    program_flush_cycle.delete();
    program_flush_rob.delete();
    program_flush_run.delete();
    program_flush_next = 0;
  endtask

  task automatic test_flush();
    int producer;
    int first;
    int keep;
    int flush_at;
    int tag;
    int start;
    int back;
    test_program("tests/cases/flush.hex");
    drain(400);
    profile_default();
    gen_wait = 60;
    gen_window = 24;
    gen_full = 1;
    gen_flush = 45;
    generate_on = 1;
    wait_cycles(1800);

    // back-to-back flushes and flushes during recovery
    for (int i = 0; i < 12; i++) begin
      wait_cycles(urand_range(10, 40));
      back = urand_range(2, 4);
      for (int k = 0; k < back; k++) begin
        flush_next(-2);
        wait_cycles(urand_range(1, 4));
      end
    end
    gen_flush = 0;
    generate_on = 0;
    drain(2000);

    // light load: credits come back within the walk bound
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 6 + i; k++) void'(script_add(k % 2 ? LS : FP, 0, ALLOCATE, -1, READY, 0, NONE, 0, 30, 0));
      wait_presented(script_count - 1, 100);
      @(posedge clk);
      flush_at = cycle + 1;
      flush_next(uop_seq[script_uop[script_count - 4]]);
      wait_cycles(20);
      if (credit_at[flush_at + 2] != 0 || credit_at[flush_at + 2 + 1 + 10] == 0) begin
        fail($sformatf("credits %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d from F+2 for the flush of cycle %0d",
                       credit_at[flush_at + 2], credit_at[flush_at + 3], credit_at[flush_at + 4],
                       credit_at[flush_at + 5], credit_at[flush_at + 6], credit_at[flush_at + 7],
                       credit_at[flush_at + 8], credit_at[flush_at + 9], credit_at[flush_at + 10],
                       credit_at[flush_at + 11], credit_at[flush_at + 12], credit_at[flush_at + 13], flush_at));
      end
      drain(200);
    end

    // groups arriving in the three cycles after a flush, appending to rows the walk truncates
    for (int i = 0; i < 10; i++) begin
      producer = script_add(LS, 0, ALLOCATE, -1, NONE, 0, NONE, 0, 40 + i, 1);
      first = script_count;
      for (int k = 0; k < 8; k++) begin
        void'(script_add(k % 3 == 0 ? ALU : (k % 3 == 1 ? LS : FP), 0, k % 2 ? ALLOCATE : NONE, -1, SCRIPTED,
                         producer, k % 4 == 1 ? SCRIPTED : READY, producer, 3, k == 4));
      end
      keep = first + urand_range(1, 5);
      wait_presented(script_count - 1, 100);
      wait_cycles(i % 3);
      flush_next(script_seq(keep));
      start = cycle + 1;
      for (int g = 1; g <= 3; g++) begin
        for (int k = 0; k < 4; k++) begin
          int j;
          j = script_add(k == 1 ? LS : (k == 3 ? FP : ALU), k == 0, k < 3 ? ALLOCATE : NONE, -1,
                         k == 2 ? READY : SCRIPTED, producer, k == 0 ? SCRIPTED : NONE, producer, 2, k == 0);
          script_at[j] = start + g;
        end
      end
      wait_tag(producer, 400);
      tag = uop_tag_cycle[script_uop[producer]];
      for (int j = script_count - 12; j < script_count; j++) begin
        if (script_uop[j] >= 0 && uop_cycle[script_uop[j]] != script_at[j]) begin
          fail($sformatf("a group meant for F+%0d after the flush of cycle %0d came in cycle %0d, credits %0d %0d %0d",
                         script_at[j] - start + 1, start - 1, uop_cycle[script_uop[j]], credit_at[start - 2],
                         credit_at[start - 1], credit_at[start]));
          break;
        end
      end
      wait_cycles(30);
      expect_issued_by(first, keep, tag + 5 + 4, "surviving consumers");
      expect_issued_by(keep + 1, script_count - 1, tag + 5 + 12, "consumers arriving after the flush");
      drain(300);
    end

    removed_producers();
    flush_walk_sweep();
    walk_ready_rounds();
    flush_grant_rounds();
    walk_alloc_rounds();
    flush_single_pairs();
    $display("FIGURE flushes %0d", stat_flushes);
    $display("FIGURE removed_uops %0d", stat_removed);
  endtask

  // two single-cycle uops of one bank, picked together on ALU ports 0 and 1 in the cycle of a flush that removes
  // both. Their lane tags reach W1 dropped, the second one behind the first in its bank, and neither reads a copy.
  task automatic flush_single_pairs();
    int older;
    int newer;
    for (int bank = 0; bank < 8; bank++) begin
      older = script_add(ALU, 1, ALLOCATE, bank, NONE, 0, NONE, 0, 1, 1);
      newer = script_add(ALU, 1, ALLOCATE, bank, NONE, 0, NONE, 0, 1, 0);
      wait_presented(newer, 100);
      while (cycle < uop_cycle[script_uop[newer]] + 2) @(posedge clk);
      flush_next(script_seq(older) - 1);
      drain(200);
      if (uop_issue[script_uop[older]] != uop_cycle[script_uop[older]] + 4 ||
          uop_issue[script_uop[newer]] != uop_cycle[script_uop[newer]] + 4) begin
        fail($sformatf("bench: the single-cycle pair of bank %0d was not picked in the flush cycle", bank));
      end
    end
  endtask

  // all 32 entries hold consumers whose source 0 links by pointer into one bank and source 1 into the next,
  // and one flush removes them all. Over eight rounds every side of every entry is walked in every bank. Each
  // walk must end and empty the rows, which then take as many consumers again without a CAM entry.
  task automatic flush_walk_sweep();
    int producer [8][2];
    int last;
    int consumer;
    logic [31:0] conflict;
    for (int bank = 0; bank < 8; bank++) begin
      reg_write(2, 32'h0);
      for (int g = 0; g < 8; g++) begin
        producer[g][0] = script_add(LS, 0, ALLOCATE, bank, NONE, 0, NONE, 0, 160, g == 0);
        producer[g][1] = script_add(FP, 0, ALLOCATE, (bank + 1) & 7, NONE, 0, NONE, 0, 160, 0);
      end
      last = producer[7][1];
      for (int round = 0; round < 2; round++) begin
        for (int g = 0; g < 8; g++) begin
          for (int k = 0; k < 4; k++) begin
            consumer = script_add(k == 1 ? LS : (k == 3 ? FP : ALU), 0, NONE, 0, SCRIPTED, producer[g][0], SCRIPTED,
                                  producer[g][1], 1, k == 0);
          end
        end
        wait_presented(consumer, 200);
        if (round == 0) begin
          wait_cycles(4);
          flush_next(script_seq(last));
          wait_cycles(2);
        end
      end
      wait_cycles(4);
      reg_access(0, 2, 32'h0, conflict);
      if (conflict != 0) begin
        fail($sformatf("CONFLICT %0d after consumers refilled rows that a flush had emptied (banks %0d and %0d)",
                       conflict, bank, (bank + 1) & 7));
      end
      drain(400);
    end
  endtask

  task automatic retime_tag(int id, int due);
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < tag_queue_uop[i].size(); k++) begin
        if (tag_queue_uop[i][k] == id) begin
          tag_queue_uop[i].delete(k);
          tag_queue_due[i].delete(k);
          schedule_tag(id, i, due);
          return;
        end
      end
    end
    fail($sformatf("bench: no tag queued for %s", describe(id)));
  endtask

  // a load of bank 5 and its reader, both removed by a flush that comes delay cycles from now. The load has
  // issued, and its tag arrives in the flush cycle with the tags of the older survivors, which are issued
  // producers of the same bank. r is the load's register, held back from rename once it is released.
  task automatic flush_starved_tag(input int survivors [$], input int delay, output int r);
    int keep;
    int victim;
    int reader;
    int flush_at;
    keep = survivors[survivors.size() - 1];
    victim = script_add(LS, 0, ALLOCATE, 5, NONE, 0, NONE, 0, 300, 1);
    reader = script_add(FP, 0, NONE, 0, SCRIPTED, victim, NONE, 0, 1, 0);
    wait_issued(victim, 200);
    foreach (survivors[k]) wait_issued(survivors[k], 200);
    flush_at = cycle + delay;
    retime_tag(script_uop[victim], flush_at);
    foreach (survivors[k]) retime_tag(script_uop[survivors[k]], flush_at);
    while (cycle < flush_at - 1) @(posedge clk);
    flush_next(script_seq(keep));
    wait_cycles(2);
    if (uop_tag_cycle[script_uop[victim]] != flush_at) fail("bench: removed producer's tag not in the flush cycle");
    r = uop_dst[script_uop[victim]];
    phys_reserved[r] = 1;
    while (phys_live[r]) @(posedge clk);
  endtask

  // a new producer of register r, presented from cycle at on, with three consumers in its own group
  task automatic reuse_register(input int r, input int cls, input int latency, input int at);
    int again;
    again = script_add(cls, 0, EXPLICIT, r, NONE, 0, NONE, 0, latency, 1);
    script_at[again] = at;
    void'(script_add(FP, 0, NONE, 0, SCRIPTED, again, NONE, 0, 1, 0));
    void'(script_add(ALU, 1, NONE, 0, READY, 0, SCRIPTED, again, 1, 0));
    void'(script_add(LS, 0, NONE, 0, SCRIPTED, again, SCRIPTED, again, 1, 0));
    wait_presented(again, 100);
    phys_reserved[r] = 0;
    wait_tag(again, 400);
    drain(400);
  endtask

  // producers removed by a flush, their registers presented again as soon as the rename rule allows. The
  // first kind has not issued. The second has, and its tag arrives in the flush cycle with tags of surviving
  // producers into the same bank, so that it goes pending and stays pending while the register is allocated
  // again. The new producer's consumers must wait for the new tag.
  task automatic removed_producers();
    int slow;
    int keep;
    int victim;
    int reader;
    int again;
    int survivors [$];
    int r;
    for (int i = 0; i < 6; i++) begin
      slow = script_add(LS, 0, ALLOCATE, -1, NONE, 0, NONE, 0, 60, 1);
      keep = script_add(FP, 0, NONE, 0, READY, 0, NONE, 0, 1, 1);
      victim = script_add(i % 2 ? FP : LS, 0, ALLOCATE, -1, SCRIPTED, slow, NONE, 0, 20, 0);
      reader = script_add(ALU, i % 3 == 0, NONE, 0, SCRIPTED, victim, READY, 0, 1, 0);
      wait_presented(reader, 100);
      wait_cycles(i % 4);
      flush_next(script_seq(keep));
      @(posedge clk);
      r = uop_dst[script_uop[victim]];
      phys_reserved[r] = 1;
      while (phys_live[r]) @(posedge clk);
      again = script_add(i % 2 ? LS : FP, 0, EXPLICIT, r, NONE, 0, NONE, 0, 25, 1);
      reader = script_add(ALU, 1, NONE, 0, SCRIPTED, again, READY, 0, 1, 0);
      void'(script_add(LS, 0, NONE, 0, READY, 0, SCRIPTED, again, 1, 0));
      wait_presented(again, 100);
      phys_reserved[r] = 0;
      drain(300);
    end

    for (int i = 0; i < 4; i++) begin
      survivors.delete();
      for (int k = 0; k < 20; k++) begin
        survivors.push_back(script_add(k % 4 == 2 ? FP : (k % 4 == 3 ? LS : ALU), 0, ALLOCATE, 5, NONE, 0, NONE, 0,
                                       300, k % 4 == 0));
      end
      flush_starved_tag(survivors, 3 + i, r);
      reuse_register(r, i % 2 ? FP : LS, 30 + 10 * i, 0);
    end
  endtask

  // two sets of a store, a multi-cycle ALU uop, an FP uop and a single-cycle uop read loads whose tags come a
  // cycle apart, so the first set is granted in G and the second in G+1, and readers of their results wait. A
  // flush that keeps both loads comes in G+1, G or G-1. No removed uop may issue from F+2 on, and the
  // registers of the removed producers, presented again from F+1 on, must wait for their new producers.
  task automatic flush_grant_rounds();
    int load [2];
    int member [2][4];
    int reader;
    int again;
    int first;
    int count;
    int flush_at;
    int grant;
    int lead;
    int id;
    int expected;
    int missed;
    int rounds [3];
    for (int k = 0; k < 3; k++) rounds[k] = 0;
    for (int i = 0; i < 12; i++) begin
      lead = i % 3 - 1;
      for (int g = 0; g < 2; g++) load[g] = script_add(LS, 0, ALLOCATE, -1, NONE, 0, NONE, 0, 300, g == 0);
      for (int g = 0; g < 2; g++) begin
        member[g][0] = script_add(LS, 0, NONE, 0, SCRIPTED, load[g], NONE, 0, 1, 1);
        member[g][1] = script_add(ALU, 0, ALLOCATE, -1, NONE, 0, SCRIPTED, load[g], 2 + i % 3, 0);
        member[g][2] = script_add(FP, 0, ALLOCATE, -1, SCRIPTED, load[g], NONE, 0, 3, 0);
        member[g][3] = script_add(ALU, 1, ALLOCATE, -1, NONE, 0, SCRIPTED, load[g], 1, 0);
      end
      for (int g = 0; g < 2; g++) begin
        void'(script_add(FP, 0, NONE, 0, SCRIPTED, member[g][1], SCRIPTED, member[g][2], 1, g == 0));
        reader = script_add(ALU, 0, NONE, 0, SCRIPTED, member[g][3], NONE, 0, 1, 0);
      end
      wait_presented(reader, 100);
      wait_issued(load[1], 100);
      grant = cycle + 9;
      retime_tag(script_uop[load[0]], grant - 3);
      retime_tag(script_uop[load[1]], grant - 2);
      flush_at = grant - lead;
      while (cycle < flush_at - 1) @(posedge clk);
      flush_next(script_seq(load[1]));
      @(posedge clk);

      // registers of the removed producers again, from F+1
      count = 0;
      first = script_count;
      for (int g = 0; g < 2; g++) begin
        for (int k = 1; k < 4; k++) begin
          id = script_uop[member[g][k]];
          if (uop_removed_at[id] != flush_at) continue;
          again = script_add(count % 2 ? FP : LS, 0, EXPLICIT, uop_dst[id], NONE, 0, NONE, 0, 20 + 4 * count,
                             count % 2 == 0);
          script_at[again] = flush_at + 1;
          void'(script_add(k == 3 ? ALU : FP, k == 3, NONE, 0, count % 2 ? SCRIPTED : NONE, again,
                           count % 2 ? NONE : SCRIPTED, again, 1, 0));
          count++;
        end
      end
      if (count > 0) begin
        wait_presented(first, 20);
        if (uop_cycle[script_uop[first]] != flush_at + 1) begin
          fail($sformatf("bench: a removed producer's register came again in cycle %0d, flush in cycle %0d",
                         uop_cycle[script_uop[first]], flush_at));
        end
      end
      drain(300);

      // the sets are seen on iss_* exactly when granted before F+1
      missed = 0;
      for (int g = 0; g < 2; g++) begin
        for (int k = 0; k < 4; k++) begin
          id = script_uop[member[g][k]];
          expected = grant + g <= flush_at ? grant + g + 1 : -1;
          if (uop_issue[id] != expected) begin
            fail($sformatf("%s granted in cycle %0d issued in cycle %0d, expected %0d (flush in cycle %0d)",
                           describe(id), grant + g, uop_issue[id], expected, flush_at));
            missed = 1;
          end
        end
      end
      if (!missed) rounds[lead + 1]++;
    end
    $display("store and multi-cycle grants: %0d rounds in F-1 and F, %0d in F and F+1, %0d in F+1 and F+2", rounds[0],
             rounds[1], rounds[2]);
  endtask

  // a removed reader of load p holds entry e, linked in slot 0 of p's row, and the walk lowers p's fill count
  // from 1 to 0 in its last cycle X. p's tag moves its lane's row read from X-3 to X+2. The first group after
  // the recovery takes entry e for a uop whose source on the same side waits on load q, and that uop must wait
  // for q's tag. Entry e is entry 0, or entry 1 behind a removed reader of p's bank that the walk visits first.
  task automatic walk_alloc_rounds();
    int q;
    int a;
    int p;
    int first;
    int reader;
    int filler;
    int fresh;
    int side;
    int length;
    int offset;
    int flush_at;
    int walk_end;
    int seen_end;
    int hits [6];
    for (int k = 0; k < 6; k++) hits[k] = 0;
    for (int i = 0; i < 24; i++) begin
      offset = i % 6 - 3;
      length = i < 12 ? 1 : 2;
      side = (i / 6) % 2;
      q = script_add(LS, 0, ALLOCATE, -1, NONE, 0, NONE, 0, 300, 1);
      a = script_add(LS, 0, ALLOCATE, i % 8, NONE, 0, NONE, 0, 300, 0);
      p = script_add(LS, 0, ALLOCATE, i % 8, NONE, 0, NONE, 0, 300, 0);
      if (length == 2) begin
        first = script_add(LS, 0, NONE, 0, SCRIPTED, a, NONE, 0, 1, 1);
        script_at[first] = FOREVER;
      end
      reader = script_add(FP, 0, NONE, 0, side ? NONE : SCRIPTED, p, side ? SCRIPTED : NONE, p, 1, 1);
      script_at[reader] = FOREVER;
      if (length == 2) begin
        filler = script_add(ALU, 1, NONE, 0, NONE, 0, NONE, 0, 1, 1);
        script_at[filler] = FOREVER;
      end
      fresh = script_add(i % 2 ? ALU : FP, 0, NONE, 0, side ? NONE : SCRIPTED, q, side ? SCRIPTED : NONE, q, 1,
                         length == 1);
      script_at[fresh] = FOREVER;
      wait_issued(p, 100);
      if (length == 2) script_at[first] = cycle + 1;
      script_at[reader] = cycle + 1;
      wait_presented(reader, 20);
      if (pending.size() != length) fail($sformatf("bench: %0d uops held, %0d expected", pending.size(), length));
      flush_at = cycle + 8;
      walk_end = flush_at + 1 + length;
      retime_tag(script_uop[p], walk_end - 1 + offset);
      retime_tag(script_uop[q], walk_end + 16);
      retime_tag(script_uop[a], walk_end + 20);
      if (length == 2) script_at[filler] = flush_at + 1;
      script_at[fresh] = flush_at + 1;
      while (cycle < flush_at - 1) @(posedge clk);
      flush_next(script_seq(p));
      wait_issued(fresh, 200);

      // the credits show the walk's last cycle, the first credit after it being driven in X+2
      seen_end = -1;
      for (int c = flush_at + 2; c < flush_at + 12; c++) begin
        if (credit_at[c] != 0) begin
          seen_end = c - 2;
          break;
        end
      end
      if (seen_end != walk_end || uop_cycle[script_uop[fresh]] != flush_at + 1 ||
          uop_tag_cycle[script_uop[p]] != walk_end - 1 + offset) begin
        fail($sformatf("bench: walk ended in %0d, expected %0d, new uop presented in %0d, tag in %0d", seen_end,
                       walk_end, uop_cycle[script_uop[fresh]], uop_tag_cycle[script_uop[p]]));
      end else if (uop_tag_cycle[script_uop[q]] < 0 ||
                   uop_issue[script_uop[fresh]] < uop_tag_cycle[script_uop[q]] + 4) begin
        fail($sformatf("%s in the walked entry issued in cycle %0d, its producer's tag came in cycle %0d",
                       describe(script_uop[fresh]), uop_issue[script_uop[fresh]], uop_tag_cycle[script_uop[q]]));
      end else begin
        hits[offset + 3]++;
      end
      drain(300);
    end
    $display("walked entry reuse, lane row read at X-3 %0d, X-2 %0d, X-1 %0d, X %0d (aligned), X+1 %0d, X+2 %0d",
             hits[0], hits[1], hits[2], hits[3], hits[4], hits[5]);
    if (hits[3] < 3) fail($sformatf("bench: only %0d rounds with the lane in the walk's last cycle", hits[3]));
  endtask

  task automatic test_cam_full();
    logic [31:0] overflow;
    profile_default();
    gen_full = 1;
    for (int i = 0; i < 3; i++) relink_pause(120 + i * 20, 16 + i, 24, 1);
    drain(400);
    mode_write(32'h0);
    for (int i = 0; i < 2; i++) relink_pause(100, 10 + i, 16, 1);
    drain(400);
    $display("FIGURE groups_in_pause_max %0d", stat_groups_in_pause);

    // many waiting sources with pointer wakeup disabled
    gen_wait = 85;
    gen_two_sources = 80;
    gen_window = 32;
    gen_depth = 4;
    gen_load_long = 30;
    gen_hot = 50;
    generate_on = 1;
    wait_cycles(1500);
    generate_on = 0;
    drain(1000);
    reg_access(0, 1, 32'h0, overflow);
    if (overflow == 0) fail("OVERFLOW did not count while the CAM was full");
    report_counters("cam_full");

    relink_hold_rounds(0);
    saturate_conflict();
    cam_late_free();
    mode_write(32'h1);
    stale_append_rounds();
  endtask

  // the first cycle of a relink pause classifies the records with the read made for the group behind, whose
  // source waits on another load, so its appends are computed from a wrong fill count and must not be written.
  // The load of the records' register sends its tag around that cycle, and the readers in its full row must
  // wake from the row and not from those appends.
  task automatic stale_append(input int offset, output int aligned);
    int load;
    int other;
    int first;
    int paused;
    int behind;
    int start;
    aligned = 0;
    load = script_add(LS, 0, ALLOCATE, 2, NONE, 0, NONE, 0, 400, 1);
    other = script_add(LS, 0, ALLOCATE, 5, NONE, 0, NONE, 0, 120, 0);
    first = script_count;
    for (int i = 0; i < 13; i++) begin
      void'(script_add(i % 3 == 0 ? ALU : (i % 3 == 1 ? LS : FP), 0, NONE, 0, SCRIPTED, load, NONE, 0, 1, i % 4 == 0));
    end
    wait_presented(first + 12, 200);
    wait_issued(load, 100);
    wait_cycles(4);
    start = cycle + 4;
    paused = script_add(FP, 0, NONE, 0, SCRIPTED, load, NONE, 0, 1, 1);
    script_at[paused] = start;
    behind = script_add(LS, 0, NONE, 0, SCRIPTED, other, NONE, 0, 1, 1);
    script_at[behind] = start + 1;
    retime_tag(script_uop[load], start + offset);
    wait_presented(behind, 100);
    aligned = uop_cycle[script_uop[paused]] == start && uop_cycle[script_uop[behind]] == start + 1;
    wait_tag(load, 100);
    wait_cycles(12);
    expect_issued_by(first, paused, uop_tag_cycle[script_uop[load]] + 20, "readers of a load at a relink pause");
    drain(400);
  endtask

  task automatic stale_append_rounds();
    int aligned;
    int rounds;
    rounds = 0;
    for (int offset = 0; offset < 8; offset++) begin
      stale_append(offset, aligned);
      rounds += aligned;
    end
    $display("FIGURE stale_append_rounds %0d", rounds);
    if (rounds < 8) fail($sformatf("bench: only %0d of 8 relink pauses started in their cycle", rounds));
  endtask

  // with pointer wakeup disabled, single-cycle producers whose consumers are classified one, two and three
  // cycles after the pick, so that one consumer meets the lane in D1b and holds a CAM entry for a cycle. The
  // producers' registers are then kept out of use, and every entry must be free again: eight sources waiting
  // on one load take the eight entries and none goes to the relink buffer.
  task automatic cam_late_free();
    int producer;
    int consumer;
    int load;
    int first;
    int last;
    int used [5];
    logic [31:0] value;
    drain(400);
    for (int i = 0; i < 4; i++) begin
      producer = script_add(ALU, 1, ALLOCATE, (2 * i + 1) & 7, NONE, 0, NONE, 0, 1, 1);
      script_at[producer] = cycle + 4;
      for (int k = 1; k <= 3; k++) begin
        consumer = script_add(k == 2 ? LS : (k == 3 ? FP : ALU), 0, NONE, 0, SCRIPTED, producer, NONE, 0, 1, 1);
        script_at[consumer] = script_at[producer] + k;
      end
      wait_presented(producer, 100);
      used[i] = script_register(producer);
      phys_reserved[used[i]] = 1;
      drain(200);
    end
    cam_late_lane(used[4]);
    reg_write(1, 32'h0);
    load = script_add(LS, 0, ALLOCATE, 4, NONE, 0, NONE, 0, 60, 1);
    first = script_count;
    for (int k = 0; k < 8; k++) begin
      last = script_add(k % 3 == 0 ? ALU : (k % 3 == 1 ? LS : FP), 0, NONE, 0, SCRIPTED, load, NONE, 0, 1, k % 4 == 0);
    end
    wait_presented(last, 100);
    wait_tag(load, 200);
    wait_cycles(12);
    expect_issued_by(first, last, uop_tag_cycle[script_uop[load]] + 8, "readers of a load through the CAM");
    drain(200);
    reg_access(0, 1, 32'h0, value);
    if (value != 0) begin
      fail($sformatf("OVERFLOW %0d for eight sources on an empty CAM, after sources that met their lane in D1b",
                     value));
    end
    for (int i = 0; i < 4; i++) phys_reserved[used[i]] = 0;
    phys_reserved[used[4]] = 0;
  endtask

  // the same case for a load on the fourth lane of its cycle, behind two ALU tags and an FP tag, whose consumer
  // takes the fifth CAM entry while four sources wait on a slow load
  task automatic cam_late_lane(output int late_register);
    int holder;
    int producer [4];
    int consumer;
    int due;
    holder = script_add(LS, 0, ALLOCATE, 6, NONE, 0, NONE, 0, 120, 1);
    for (int k = 0; k < 4; k++) begin
      void'(script_add(k == 1 ? LS : (k == 3 ? FP : ALU), 0, NONE, 0, SCRIPTED, holder, NONE, 0, 1, k == 0));
    end
    producer[0] = script_add(ALU, 0, ALLOCATE, 1, NONE, 0, NONE, 0, 40, 1);
    producer[1] = script_add(ALU, 0, ALLOCATE, 2, NONE, 0, NONE, 0, 40, 0);
    producer[2] = script_add(FP, 0, ALLOCATE, 3, NONE, 0, NONE, 0, 40, 0);
    producer[3] = script_add(LS, 0, ALLOCATE, 5, NONE, 0, NONE, 0, 40, 0);
    for (int k = 0; k < 4; k++) wait_issued(producer[k], 100);
    due = cycle + 12;
    for (int k = 0; k < 4; k++) retime_tag(script_uop[producer[k]], due);
    consumer = script_add(FP, 0, NONE, 0, SCRIPTED, producer[3], NONE, 0, 1, 1);
    script_at[consumer] = due - 1;
    late_register = script_register(producer[3]);
    phys_reserved[late_register] = 1;
    drain(400);
  endtask

  // CONFLICT rises by four a group until it saturates at 0xFFFF. Each linking source takes a CAM entry or a
  // relink record, so until a counter saturates the two together count at least the sources that surely linked.
  task automatic saturate_conflict();
    logic [31:0] conflict;
    logic [31:0] overflow;
    logic [31:0] previous;
    int links;
    int begin_cycle;
    int saturated;
    reg_write(1, 32'h0);
    reg_write(2, 32'h0);
    chain_sure_links = 0;
    chain_last = -1;
    chain_last_uop = -1;
    special_generator = CHAIN;
    gen_full = 1;
    generate_on = 1;
    previous = 0;
    saturated = -1;
    begin_cycle = cycle;
    while (saturated < 0 && cycle - begin_cycle < 40000) begin
      wait_cycles(2000);
      links = chain_sure_links;
      reg_access(0, 2, 32'h0, conflict);
      reg_access(0, 1, 32'h0, overflow);
      if (conflict[31:16] != 0 || conflict < previous) begin
        fail($sformatf("CONFLICT read %h after %h", conflict, previous));
      end
      if (conflict != 32'hffff && overflow != 32'hffff && conflict + overflow < links) begin
        fail($sformatf("CONFLICT %0d and OVERFLOW %0d, below the %0d sources that surely linked", conflict,
                       overflow, links));
      end
      previous = conflict;
      if (conflict == 32'hffff) saturated = cycle - begin_cycle;
    end
    if (saturated < 0) begin
      fail($sformatf("CONFLICT read %h after %0d sources surely linked", previous, chain_sure_links));
    end
    wait_cycles(500);
    reg_read_check(2, 32'hffff, 32'hffffffff);
    generate_on = 0;
    drain(1000);
    special_generator = 0;
    reg_write(2, 32'h0);
    reg_read_check(2, 32'h0, 32'hffffffff);
    $display("FIGURE conflict_saturated_after_cycles %0d", saturated);
    $display("FIGURE chain_sources_linked %0d", chain_sure_links);
  endtask

  task automatic test_skid();
    profile_default();
    gen_full = 1;
    for (int round = 0; round < 4; round++) begin
      generate_on = 1;
      wait_cycles(200);
      generate_on = 0;
      drain(400);
      relink_pause(40 + round * 10, 15 + round, 28, 1);
      drain(400);
      generate_on = 1;
      gen_flush = 30;
      gen_wait = 70;
      wait_cycles(150);
      gen_flush = 0;
      gen_wait = 40;
    end
    generate_on = 0;
    $display("FIGURE groups_in_pause_max %0d", stat_groups_in_pause);
  endtask

  // single-cycle uops into one bank on both ALU ports
  task automatic flood_uop(input int slot, output int made);
    int dst;
    int id;
    made = 0;
    if (slot >= gen_flood_slots) return;
    dst = allocate_register(gen_bank);
    if (dst < 0) return;
    create_uop(slot, ALU, 1, 1, dst, 0, 0, 0, 0, 1, 0, -1, -1, -1, -1, -1, -1, id);
    made = 1;
  endtask

  // four producers a cycle, one for each completion input. The first storm_spread of a group write the bank
  // hammered in this phase, which changes every storm_phase cycles over banks 1 to 7 (all eight with
  // storm_banks at 8). The others write the next banks, or bank 0 every storm_bank_zero_every cycles. Every
  // storm_probe cycles the FP slot instead reads the group's load, and its issue gives the wait of that tag.
  task automatic storm_uop(input int slot, output int made);
    int hammer;
    int bank;
    int dst;
    int id;
    made = 0;
    if (slot == 3 && storm_probe > 0 && cycle % storm_probe == 0 && storm_load >= 0 &&
        phys_producer[storm_load] == storm_load_uop && uop_cycle[storm_load_uop] == cycle) begin
      create_uop(3, FP, 0, 0, 0, 1, storm_load, 0, 0, 1, 0, -1, -1, -1, -1, -1, -1, id);
      made = 1;
      return;
    end
    hammer = storm_banks == 8 ? (cycle / storm_phase) % 8 : 1 + (cycle / storm_phase) % 7;
    if (storm_banks == 4) hammer = (cycle / storm_phase) % 4;
    bank = hammer;
    if (slot >= storm_spread) bank = slot == 3 && cycle % storm_bank_zero_every == 0 ? 0 : 1 + (hammer + slot) % 7;
    if (slot >= storm_spread && storm_banks == 4) bank = (hammer + slot) % 4;
    dst = allocate_register(bank);
    if (dst < 0) return;
    create_uop(slot, slot < 2 ? ALU : (slot == 2 ? LS : FP), 0, 1, dst, 0, 0, 0, 0, storm_latency, slot == 2 ? 8 : 0,
               -1, -1, -1, -1, -1, -1, id);
    if (slot == 2) begin
      storm_load = dst;
      storm_load_uop = id;
    end
    made = 1;
  endtask

  // a single-cycle producer a group whose lane comes in the cycle after the next group's D1b, so that with
  // pointer wakeup disabled each of that group's four sources takes a CAM entry for two cycles
  task automatic chain_uop(input int slot, output int made);
    int dst;
    int id;
    int valid;
    made = 0;
    if (slot == 0) begin
      chain_source = -1;
      if (chain_last >= 0 && phys_live[chain_last] && phys_producer[chain_last] == chain_last_uop &&
          uop_count < phys_dead_at[chain_last]) begin
        chain_source = chain_last;
      end
      chain_source_uop = chain_last_uop;
      dst = allocate_register(-1);
      if (dst < 0) return;
      create_uop(0, ALU, 1, 1, dst, 0, 0, 0, 0, 1, 8, -1, -1, -1, -1, -1, -1, id);
      chain_prev[id] = chain_source >= 0 ? chain_source_uop : -1;
      chain_last = dst;
      chain_last_uop = id;
      made = 1;
      return;
    end
    valid = chain_source >= 0;
    case (slot)
      1: create_uop(1, ALU, 0, 0, 0, valid, chain_source, 0, 0, 1, 0, -1, -1, -1, -1, -1, -1, id);
      2: create_uop(2, LS, 0, 0, 0, valid, chain_source, valid, chain_source, 1, 0, -1, -1, -1, -1, -1, -1, id);
      default: create_uop(3, FP, 0, 0, 0, 0, 0, valid, chain_source, 1, 0, -1, -1, -1, -1, -1, -1, id);
    endcase
    made = 1;
  endtask

  // four completions a cycle into one bank at a time, so that pending registers fill every bank and the
  // preselection often passes bank 0 by. The first round hammers banks 1 to 7 and sends one tag a cycle to
  // bank 0, the others hammer bank 0 in turn as well and time the tag of register 0 into that phase. The
  // consumer of register 0, the oldest uop of its port, gives the wait of its tag. A last round hammers banks 0
  // to 3 only and waits on register 7 of bank 7.
  task automatic storm_rounds();
    int victim;
    int producer;
    int consumer;
    int tag;
    int waited;
    int worst;
    int earlier_max;
    worst = 0;
    earlier_max = stat_tag_wait_max;
    stat_tag_wait_max = 0;
    profile_default();
    gen_full = 1;
    gen_reuse = 0;
    special_generator = STORM;
    script_fill = 1;
    for (int round = 0; round < 4; round++) begin
      storm_bank_zero_every = 1;
      storm_banks = round == 0 ? 7 : (round == 3 ? 4 : 8);
      storm_phase = round == 3 ? 8 : 8 * (round + 1);
      victim = round == 3 ? 7 : 0;
      phys_reserved[victim] = 1;
      generate_on = 1;
      wait_cycles(100);
      while (phys_live[victim]) @(posedge clk);
      producer = script_add(LS, 0, EXPLICIT, victim, NONE, 0, NONE, 0, storm_latency, 1);
      consumer = script_add(FP, 0, NONE, 0, SCRIPTED, producer, NONE, 0, 1, 0);
      wait_presented(consumer, 200);
      phys_reserved[victim] = 0;

      // the tag among those of groups that hammer bank 0, presented seven cycles earlier
      if (storm_banks == 8) begin
        wait_issued(producer, 100);
        tag = cycle + 2;
        while ((tag - 7) / storm_phase % 8 != 0 || (tag - 7) % storm_phase < storm_phase / 2) tag++;
        retime_tag(script_uop[producer], tag);
      end
      wait_tag(producer, 400);
      tag = uop_tag_cycle[script_uop[producer]];
      wait_issued(consumer, PENDING_BOUND + 100);
      if (uop_state[script_uop[consumer]] == PENDING) begin
        fail($sformatf("the tag of register %0d arrived in cycle %0d and its consumer has not issued", victim, tag));
      end else begin
        waited = uop_issue[script_uop[consumer]] - 3 - tag;
        if (waited > worst) worst = waited;
      end
      wait_cycles(PENDING_BOUND);
      generate_on = 0;
      drain(1000);
    end
    special_generator = 0;
    script_fill = 0;
    $display("FIGURE register0_wait_max %0d", worst);
    $display("FIGURE storm_wait_max %0d", stat_tag_wait_max);
    if (earlier_max > stat_tag_wait_max) stat_tag_wait_max = earlier_max;
  endtask

  // a burst that leaves completions pending in several banks at once. Both ALU ports issue single-cycle uops into
  // bank 7 while four tags a cycle arrive, so that the FP and load tags find no lane and the preselection finds
  // none either. Every pending register has a reader. With quiet set, two more full cycles follow and then idle
  // lanes, in which two pending registers a bank in four banks must all be performed within two cycles. Otherwise
  // a lone load tag a cycle into bank 6 meets four preselected registers, and the last of them must wait.
  task automatic lane_burst(int burst, int banks, int quiet);
    int alu [$];
    int fp [$];
    int ld [$];
    int readers [$];
    int queued [2][$];
    int extra;
    int start;
    int idle;
    int i;
    int id;
    extra = quiet ? 2 : 0;
    for (int k = 0; k < 2 * (burst + extra) + 4; k++) begin
      alu.push_back(script_add(ALU, 0, ALLOCATE, 5 + k % 2, NONE, 0, NONE, 0, 500, k % 4 == 0));
    end
    for (int k = 0; k < burst; k++) begin
      fp.push_back(script_add(FP, 0, ALLOCATE, 2 * k % banks, NONE, 0, NONE, 0, 500, k % 4 == 0));
    end
    for (int k = 0; k < (quiet ? burst : burst + 6); k++) begin
      ld.push_back(script_add(LS, 0, ALLOCATE, k < burst ? (2 * k + 1) % banks : 6, NONE, 0, NONE, 0, 500, k % 4 == 0));
    end
    for (int k = 0; k < 2 * burst; k++) begin
      readers.push_back(script_add(k % 4 < 2 ? ALU : (k % 4 == 2 ? LS : FP), 0, NONE, 0, SCRIPTED,
                                   k % 2 ? ld[k / 2] : fp[k / 2], NONE, 0, 1, k % 4 == 0));
    end
    wait_presented(readers[readers.size() - 1], 400);
    foreach (alu[k]) wait_issued(alu[k], 400);
    foreach (fp[k]) wait_issued(fp[k], 400);
    foreach (ld[k]) wait_issued(ld[k], 400);

    // one tag an input a cycle from start on, the spare ALU tags before it
    start = cycle + 8;
    for (int port = 0; port < 2; port++) begin
      foreach (tag_queue_uop[port][k]) begin
        foreach (alu[a]) if (script_uop[alu[a]] == tag_queue_uop[port][k]) queued[port].push_back(tag_queue_uop[port][k]);
      end
      foreach (queued[port][k]) retime_tag(queued[port][k], k < burst + extra ? start + k : start - 4);
    end
    foreach (fp[k]) retime_tag(script_uop[fp[k]], start + k);
    foreach (ld[k]) retime_tag(script_uop[ld[k]], start + k);
    for (int j = 0; j < burst + extra; j++) begin
      i = script_add(ALU, 1, ALLOCATE, 7, NONE, 0, NONE, 0, 1, 1);
      script_at[i] = start - 3 + j;
      void'(script_add(ALU, 1, ALLOCATE, 7, NONE, 0, NONE, 0, 1, 0));
    end

    // the first W1 cycle without singles, from which the preselection takes four registers a cycle
    idle = start + burst + extra + 1;
    while (cycle < idle) @(posedge clk);
    if (quiet) begin
      for (int k = 0; k < burst; k++) begin
        uop_sure[script_uop[fp[k]]] = idle + 4;
        uop_sure[script_uop[ld[k]]] = idle + 4;
      end
    end
    foreach (readers[k]) wait_issued(readers[k], PENDING_BOUND + 10);
    foreach (readers[k]) begin
      id = script_uop[readers[k]];
      i = uop_producer[id][0];
      if (uop_state[id] == PENDING || uop_issue[id] > uop_tag_cycle[i] + PENDING_BOUND + 3) begin
        fail($sformatf("%s, reader of a tag that went pending in a lane burst in cycle %0d, issued in cycle %0d",
                       describe(id), uop_tag_cycle[i], uop_issue[id]));
      end
    end
    drain(400);
  endtask

  task automatic lane_burst_rounds();
    profile_default();
    for (int round = 0; round < 3; round++) begin
      lane_burst(4, 4, 1);
      lane_burst(5, 6, 0);
    end
    $display("FIGURE lane_burst_rounds 6");
  endtask

  // a load tag of bank 3 that loses its lane to single-cycle lanes of its bank, then FP and load tags that go
  // pending eight a bank in banks 4 to 7, whose registers stay out of use. Storm producers then send one tag a
  // cycle into each of banks 4 to 7. Their lanes leave the preselection little until hold-back, which the load
  // keeps up from then on, and every storm tag goes pending, so banks 4 to 7 offer a register in every cycle.
  // Only the turning bank order lets the preselection reach bank 3 within the bound, since the signed order of
  // a pointer at 0 starts at bank 4. The load's tag comes first so that no register of the burst turns old
  // ahead of it, because hold-back would end once those had their lanes.
  // The load's reader comes 20 cycles before the bound, because an older waiting uop would stop dispatch,
  // and with it the storm, 112 uops later. The storm's registers are kept from reuse for 12 cycles after
  // their tags, since an allocation clears a pending bit and would leave a bank with nothing to offer.
  task automatic far_bank_wait();
    int alu [$];
    int fp [$];
    int ld [$];
    int queued [2][$];
    int burst;
    int victim;
    int reader;
    int start;
    int tag;
    int id;
    int held [$];
    int held_at [$];
    int r;
    burst = 16;
    profile_default();
    gen_full = 1;
    gen_reuse = 0;
    for (int k = 0; k < 2 * burst + 6; k++) begin
      alu.push_back(script_add(ALU, 0, ALLOCATE, k % 3, NONE, 0, NONE, 0, 500, k % 4 == 0));
    end
    for (int k = 0; k < burst; k++) begin
      fp.push_back(script_add(FP, 0, ALLOCATE, 4 + k % 4, NONE, 0, NONE, 0, 500, k % 4 == 0));
      ld.push_back(script_add(LS, 0, ALLOCATE, 4 + (k + 2) % 4, NONE, 0, NONE, 0, 500, 0));
    end
    victim = script_add(LS, 0, ALLOCATE, 3, NONE, 0, NONE, 0, 500, 1);
    wait_presented(victim, 400);
    foreach (alu[k]) wait_issued(alu[k], 400);
    foreach (fp[k]) wait_issued(fp[k], 400);
    foreach (ld[k]) wait_issued(ld[k], 400);
    wait_issued(victim, 400);
    phys_reserved[script_register(victim)] = 1;
    foreach (fp[k]) phys_reserved[script_register(fp[k])] = 1;
    foreach (ld[k]) phys_reserved[script_register(ld[k])] = 1;

    // ALU tags beside the burst, so that the FP and load tags find no lane
    start = cycle + 8;
    for (int port = 0; port < 2; port++) begin
      foreach (tag_queue_uop[port][k]) begin
        foreach (alu[a]) if (script_uop[alu[a]] == tag_queue_uop[port][k]) queued[port].push_back(tag_queue_uop[port][k]);
      end
      foreach (queued[port][k]) retime_tag(queued[port][k], start + k);
    end
    foreach (fp[k]) retime_tag(script_uop[fp[k]], start + k);
    foreach (ld[k]) retime_tag(script_uop[ld[k]], start + 1 + k);
    retime_tag(script_uop[victim], start);
    for (int j = 0; j < burst + 3; j++) begin
      id = script_add(ALU, 1, ALLOCATE, 3, NONE, 0, NONE, 0, 1, 1);
      script_at[id] = start - 3 + j;
      void'(script_add(ALU, 1, ALLOCATE, 3, NONE, 0, NONE, 0, 1, 0));
    end

    // storm producers right behind the burst, the phase long enough that the hammered bank stays 3 and the four
    // slots write banks 4 to 7
    while (cycle < start + burst - 6) @(posedge clk);
    special_generator = STORM;
    storm_banks = 8;
    storm_spread = 0;
    storm_probe = 0;
    storm_bank_zero_every = FOREVER;
    storm_phase = cycle / 3;
    script_fill = 1;
    generate_on = 1;
    wait_tag(victim, 100);
    tag = uop_tag_cycle[script_uop[victim]];
    reader = script_add(FP, 0, NONE, 0, SCRIPTED, victim, NONE, 0, 1, 1);
    script_at[reader] = tag + PENDING_BOUND - 20;
    while ((script_uop[reader] < 0 || uop_state[script_uop[reader]] == PENDING) && cycle < tag + PENDING_BOUND + 100) begin
      @(posedge clk);
      for (int i = 0; i < 4; i++) begin
        id = tags_driven[cycle & 7][i];
        if (id < 0) continue;
        r = uop_dst[id];
        if ((r & 7) >= 4 && !phys_reserved[r]) begin
          phys_reserved[r] = 1;
          held.push_back(r);
          held_at.push_back(cycle);
        end
      end
      while (held.size() > 0 && held_at[0] <= cycle - 12) begin
        phys_reserved[held.pop_front()] = 0;
        void'(held_at.pop_front());
      end
    end
    foreach (held[k]) phys_reserved[held[k]] = 0;
    id = script_uop[reader];
    if (id < 0 || uop_state[id] == PENDING || uop_issue[id] > tag + PENDING_BOUND + 3) begin
      fail($sformatf("the tag of register %0d of bank 3 arrived in cycle %0d, its reader issued in cycle %0d",
                     uop_dst[script_uop[victim]], tag, uop_issue[id]));
    end
    if (cycle / storm_phase != 3) fail("bench: the storm left banks 4 to 7");
    $display("far bank tag %0d, reader issued %0d", tag, uop_issue[id]);
    generate_on = 0;
    drain(1000);
    special_generator = 0;
    script_fill = 0;
    foreach (fp[k]) phys_reserved[script_register(fp[k])] = 0;
    foreach (ld[k]) phys_reserved[script_register(ld[k])] = 0;
    phys_reserved[script_register(victim)] = 0;
  endtask

  // bursts of four completions a cycle into one bank while both ALU ports flood it with single-cycle lanes
  task automatic test_pending_bank();
    int first;
    int producers;
    int latency;
    int bank_order [3];
    bank_order[0] = 5;
    bank_order[1] = 2;
    bank_order[2] = 7;
    profile_default();
    gen_full = 1;
    special_generator = 1;
    script_fill = 1;
    for (int round = 0; round < 3; round++) begin
      gen_bank = bank_order[round];
      producers = 4 * (6 - round);
      latency = 30 + round * 4;
      first = script_count;
      for (int j = 0; j < producers; j++) begin
        void'(script_add(j % 4 == 2 ? LS : (j % 4 == 3 ? FP : ALU), 0, ALLOCATE, gen_bank, NONE, 0, NONE, 0, latency,
                         j % 4 == 0));
      end
      for (int j = 0; j < producers; j++) begin
        void'(script_add(script_class[first + j], 0, NONE, 0, SCRIPTED, first + j, READY, 0, 1, j % 4 == 0));
      end
      wait_presented(script_count - 1, 200);
      generate_on = 1;
      wait_cycles(latency + PENDING_BOUND);
      generate_on = 0;
      drain(1000);
    end
    special_generator = 0;
    script_fill = 0;
    storm_rounds();
    lane_burst_rounds();
    far_bank_wait();
    $display("FIGURE pending_wait_max %0d", stat_tag_wait_max);
    $display("FIGURE cycles_with_four_tags_in_one_bank %0d", stat_four_tags);
    if (stat_tag_wait_max > PENDING_BOUND) begin
      fail($sformatf("a completion waited %0d cycles, above the bound of %0d", stat_tag_wait_max, PENDING_BOUND));
    end
    if (stat_four_tags < 8) fail("bench: too few cycles with four completions aimed at one bank");
  endtask

  // a dead-value load whose tag loses its lane to single-cycle lanes that flood its bank, then a relink pause
  // whose CAM entries all wait on two single-cycle producers, and behind the paused group one that names the
  // load's register as a destination. The register must get its lane, hold-back must end and the pause
  // resolve. With pointer wakeup enabled the CAM fills through bank-port conflicts and a full row.
  // The pause is aimed at hold-back. aim_phase is the cycle, modulo the 32-cycle tick, in which an earlier
  // round first saw hold-back, and the groups that start the pause come about eight cycles before hold-back is
  // due, less the delay from presentation to pause seen in that round. Without an aim they come offset cycles
  // after the tag.
  task automatic relink_hold_pending(input int pointers, input int offset, input int aim_phase, input int delay,
                                     output int hit, output int seen, output int lag);
    int dead;
    int slow;
    int single [2];
    int last;
    int head;
    int reader;
    int tag;
    int r;
    int start;
    int finish;
    int first_group;
    int due;
    hit = 0;
    seen = -1;
    lag = 0;
    gen_bank = 6;
    gen_flood_slots = 4;
    special_generator = FLOOD;
    script_fill = 1;
    generate_on = 1;
    wait_cycles(40);
    dead = script_add(LS, 0, ALLOCATE, gen_bank, NONE, 0, NONE, 0, 12, 1);
    wait_tag(dead, 300);
    tag = uop_tag_cycle[script_uop[dead]];
    r = uop_dst[script_uop[dead]];
    phys_reserved[r] = 1;
    if (aim_phase >= 0) begin
      due = tag + 36 + ((aim_phase - tag - 36) % 32 + 32) % 32;
      offset = due - tag - 8 - delay + offset;
      if (offset < 4) offset = 4;
    end
    slow = script_add(LS, 0, ALLOCATE, 1, NONE, 0, NONE, 0, 150, 1);
    single[0] = script_add(ALU, 1, ALLOCATE, 3, SCRIPTED, slow, NONE, 0, 1, 1);
    script_at[single[0]] = tag + offset;
    first_group = single[0];
    single[1] = script_add(ALU, 1, ALLOCATE, 3, SCRIPTED, slow, NONE, 0, 1, 0);
    for (int g = 0; g < (pointers ? 3 : 2); g++) begin
      for (int k = 0; k < (g == 0 ? 2 : 4); k++) begin
        last = script_add(k % 3 == 0 ? LS : (k % 3 == 1 ? FP : ALU), 0, NONE, 0, SCRIPTED, single[0], SCRIPTED,
                          single[1], 1, g > 0 && k == 0);
      end
    end
    head = script_add(LS, 0, EXPLICIT, r, NONE, 0, NONE, 0, 20, 1);
    reader = script_add(FP, 0, NONE, 0, SCRIPTED, head, NONE, 0, 1, 0);
    wait_presented(reader, 400);
    phys_reserved[r] = 0;
    start = uop_cycle[script_uop[last]] + 3;
    lag = start - script_at[first_group];
    wait_issued(head, 1000);
    if (script_uop[head] < 0 || uop_state[script_uop[head]] == PENDING) begin
      fail($sformatf("the group naming register %0d, whose tag arrived in cycle %0d, was not taken", r, tag));
    end else begin
      finish = uop_issue[script_uop[head]] - 3;
      for (int c = start; c < finish; c++) hit += holdback_at[c];
      for (int c = finish; c > tag; c--) if (holdback_at[c]) seen = c;
      expect_issued_by(head, head, tag + PENDING_BOUND + 150, "group behind the relink pause");
    end
    generate_on = 0;
    drain(1500);
    special_generator = 0;
    script_fill = 0;
    gen_flood_slots = 2;
    $display("relink pause with pending register %0d: tag %0d, pause from %0d, head issued %0d, hold-back %0d cycles",
             r, tag, start, script_uop[head] >= 0 ? uop_issue[script_uop[head]] : -1, hit);
  endtask

  task automatic test_dead_load();
    int dead;
    int fresh;
    int consumer;
    int tag;
    int r;
    int cls;
    int starved;
    starved = 0;
    profile_default();
    gen_full = 1;
    gen_bank_mode = 2;
    gen_bank = 6;
    special_generator = 1;
    script_fill = 1;
    generate_on = 1;
    for (int i = 0; i < 16; i++) begin
      wait_cycles(30);
      cls = i % 4 == 0 ? ALU : (i % 4 == 1 ? FP : LS);
      dead = script_add(cls, 0, ALLOCATE, gen_bank, i % 2 ? READY : NONE, 0, NONE, 0, urand_range(2, 8), 0);
      wait_tag(dead, 300);
      tag = uop_tag_cycle[script_uop[dead]];
      r = uop_dst[script_uop[dead]];
      phys_reserved[r] = 1;
      while (cycle < tag + 2) @(posedge clk);
      if (lane_bank[(tag + 1) & 7][gen_bank] > 2) starved++;
      while (phys_live[r]) @(posedge clk);
      fresh = script_add(i % 3 == 2 ? FP : LS, 0, EXPLICIT, r, NONE, 0, NONE, 0, urand_range(40, 70), 0);
      script_at[fresh] = cycle + 1 + (i % 5);
      consumer = script_add(i % 2 ? FP : LS, 0, NONE, 0, SCRIPTED, fresh, READY, 0, 1, 0);
      script_at[consumer] = script_at[fresh] + (i % 3);
      wait_presented(fresh, 200);
      phys_reserved[r] = 0;
      wait_tag(fresh, 400);
      wait_cycles(12);
    end
    generate_on = 0;
    special_generator = 0;
    script_fill = 0;
    $display("FIGURE dead_tags_without_a_lane %0d", starved);
    if (starved < 8) fail($sformatf("bench: only %0d dead tags met a bank taken by single-cycle lanes", starved));
    drain(400);
    relink_hold_rounds(1);
    realloc_rounds();
  endtask

  // a first round with a late pause shows when hold-back starts, which fixes the phase of the tick for the
  // rounds after it. Without that, the pause starts at several offsets from the tag. A start state that puts the
  // tick elsewhere can cost hits, so rounds go on past eight, up to sixteen, until two pauses have met hold-back.
  task automatic relink_hold_rounds(int pointers);
    int hit;
    int seen;
    int lag;
    int phase;
    int delay;
    int rounds;
    rounds = 0;
    relink_hold_pending(pointers, 90, -1, 0, hit, seen, lag);
    phase = seen >= 0 ? seen % 32 : -1;
    delay = lag;
    for (int k = 0; k < 8 || (rounds < 2 && k < 16); k++) begin
      relink_hold_pending(pointers, phase >= 0 ? 2 * (k % 4) - 3 : 16 + 8 * (k % 8), phase, delay, hit, seen, lag);
      rounds += hit > 0;
      if (seen >= 0 && (hit == 0 || phase < 0)) phase = seen % 32;
    end
    $display("FIGURE relink_pauses_with_holdback %0d", rounds);
    if (rounds < 2) fail($sformatf("bench: hold-back seen in only %0d relink pauses", rounds));
  endtask

  // a single-cycle producer whose consumers a flush removes around the producer's grant, so that the walk
  // meets the producer's row two cycles before its lane, in the lane's cycle, and two cycles after. The grant
  // follows the tag of a load that the producer reads. The register must stay ready for a later reader.
  task automatic walk_ready_rounds();
    int load;
    int producer;
    int consumer;
    int later;
    int tag_at;
    int grant;
    int flush_at;
    int offset;
    int count;
    int walk_to_lane [5];
    profile_default();
    for (int k = 0; k < 5; k++) walk_to_lane[k] = 0;
    for (int i = 0; i < 45; i++) begin
      offset = i % 5 - 3;
      count = 1 + (i / 5) % 3;
      load = script_add(LS, 0, ALLOCATE, -1, NONE, 0, NONE, 0, 60, 1);
      producer = script_add(ALU, 1, ALLOCATE, -1, SCRIPTED, load, NONE, 0, 1, 1);
      for (int k = 0; k < count; k++) begin
        consumer = script_add(k % 2 ? LS : FP, 0, NONE, 0, SCRIPTED, producer, NONE, 0, 1, 0);
      end
      later = script_add(i % 3 == 0 ? LS : ALU, i % 3 == 1, NONE, 0, SCRIPTED, producer, NONE, 0, 1, 1);
      script_at[later] = FOREVER;
      wait_presented(consumer, 100);
      wait_issued(load, 100);
      tag_at = cycle + 6;
      retime_tag(script_uop[load], tag_at);
      flush_at = tag_at + 3 + offset;
      while (cycle < flush_at - 1) @(posedge clk);
      flush_next(script_seq(producer));
      wait_cycles(2);
      script_at[later] = cycle + 1 + i % 4;
      wait_issued(later, 200);
      // the walk's first cycle is F+2 and the lane's W1 is G+1
      grant = uop_issue[script_uop[producer]] - 1;
      if (flush_at + 1 - grant >= -2 && flush_at + 1 - grant <= 2) walk_to_lane[flush_at + 1 - grant + 2]++;
      expect_issued_by(later, later, uop_cycle[script_uop[later]] + 6, "reader of a producer whose consumers were walked");
      drain(200);
    end
    $display("FIGURE walk_rounds_two_before_lane %0d", walk_to_lane[0]);
    $display("FIGURE walk_rounds_one_before_lane %0d", walk_to_lane[1]);
    $display("FIGURE walk_rounds_with_lane %0d", walk_to_lane[2]);
    $display("FIGURE walk_rounds_one_after_lane %0d", walk_to_lane[3]);
    $display("FIGURE walk_rounds_two_after_lane %0d", walk_to_lane[4]);
    for (int k = 0; k < 5; k++) begin
      if (walk_to_lane[k] < 3) fail($sformatf("bench: only %0d walks %0d cycles from the lane", walk_to_lane[k], k - 2));
    end
  endtask

  // a removed producer's tag arrives in the flush cycle and loses its lane to surviving tags of its bank, so
  // it waits pending while rename presents the register again with consumers in the same group. The rounds
  // move the pending lane and the new allocation across each other, with pointers and with CAM entries. The
  // new consumers must wait for the new tag.
  task automatic realloc_rounds();
    int survivors [$];
    int r;
    int extra;
    int delay;
    profile_default();
    for (int i = 0; i < 64; i++) begin
      extra = i % 4;
      delay = (i / 4) % 4;
      if (i == 32) mode_write(32'h0);
      survivors.delete();
      for (int k = 0; k < 3 + 2 * extra; k++) begin
        survivors.push_back(script_add(k % 3 == 2 ? FP : ALU, 0, ALLOCATE, 5, NONE, 0, NONE, 0, 300, k % 4 == 0));
      end
      flush_starved_tag(survivors, 3, r);
      reuse_register(r, i % 2 ? LS : FP, 30, cycle + delay);
    end
    mode_write(32'h1);
    $display("FIGURE realloc_rounds 64");
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    int offset;
    int length;
    int raise;
    int reset_end;
    int written;
    int previous;
    profile_default();
    gen_full = 1;
    gen_alu_lo = 1;
    gen_alu_hi = 2;
    gen_flush = 8;
    generate_on = 1;

    // core reset alone in mid-traffic, with a flush and a dispatch in the first cycles allowed after it
    for (int i = 0; i < 6; i++) begin
      wait_cycles(urand_range(60, 160));
      core_reset(urand_range(1, 4));
      if (i % 2 == 0) flush_next(-3);
    end

    // core reset in each phase of a register access
    for (int i = 0; i < 24; i++) begin
      offset = i * 4;
      length = 1 + i % 4;
      written = i % 2 ? 32'h0 : 32'h4;
      previous = mode_value;
      if (i % 3 == 2) begin
        fork
          reg_access(0, 0, 32'h0, value);
          begin
            wait (reg_req === 1'b1);
            raise = cycle;
            wait_cycles(offset);
            core_reset(length);
            reset_end = cycle;
          end
        join
        if (value !== 32'h1 && value !== 32'(previous)) begin
          fail($sformatf("MODE read %h around a core reset, expected %h or 1", value, previous));
        end
        mode_value = 1;
      end else begin
        fork
          reg_access(1, 0, written, value);
          begin
            wait (reg_req === 1'b1);
            raise = cycle;
            wait_cycles(offset);
            core_reset(length);
            reset_end = cycle;
          end
        join
        wait_cycles(2);
        reg_access(0, 0, 32'h0, value);
        if (reset_end < raise + 4 && value !== 32'(written)) begin
          fail($sformatf("MODE %h after a write held across a core reset, expected %h", value, written));
        end else if (raise + offset > reg_ack_seen_cycle + 2 && value !== 32'h1) begin
          fail($sformatf("MODE %h after a core reset that followed the write, expected 1", value));
        end else if (value !== 32'h1 && value !== 32'(written)) begin
          fail($sformatf("MODE %h after a write around a core reset, expected %h or 1", value, written));
        end
        mode_value = value & 7;
      end
      wait_cycles(urand_range(5, 30));
    end

    // a request raised during a long reset is served after it, and the counters start from 0
    generate_on = 0;
    drain(600);
    for (int i = 0; i < 4; i++) begin
      written = i == 1 ? 32'h4 : 32'h0;
      @(posedge clk);
      reset_command = 1;
      fork
        begin
          wait_cycles(8 + i * 10);
          reg_access(i % 2, 0, written, value);
        end
        begin
          wait_cycles(60);
          reset_command = 0;
          reset_end = cycle;
        end
      join
      if (reg_ack_seen_cycle <= reset_end) begin
        fail($sformatf("reg_ack seen in cycle %0d, before the core reset ended in cycle %0d", reg_ack_seen_cycle,
                       reset_end));
      end
      if (i % 2 == 0 && value !== 32'h1) fail($sformatf("MODE read %h after a core reset, expected 1", value));
      if (i % 2 == 1) reg_read_check(0, written, 32'hffffffff);
      for (int a = 1; a <= 3; a++) reg_read_check(a, 32'h0, 32'hffffffff);
      wait_cycles(20);
    end
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    logic [31:0] frozen_count;
    int length;
    int delay;
    int written;
    profile_default();
    gen_wait = 70;
    gen_full = 1;
    generate_on = 1;
    mode_write(32'h0);
    wait_cycles(300);
    mode_write(32'h5);
    reg_access(0, 2, 32'h0, frozen_count);
    for (int i = 0; i < 20; i++) begin
      delay = i % 10;
      length = 1 + i % 3;
      @(negedge reg_clk);
      reg_we = i % 2 == 0;
      reg_addr = i % 2 == 0 ? 4'd0 : 4'd2;
      written = (i / 2) % 2 ? 32'h4 : 32'h5;
      reg_wdata = written;
      reg_req = 1'b1;
      repeat (delay) @(negedge reg_clk);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (length) @(negedge reg_clk);
      reg_rst_n = 1'b1;

      // the first cycle after the reset
      reg_we = 1'b0;
      reg_addr = 4'd0;
      reg_wdata = $urandom;
      reg_req = 1'b1;
      while (reg_ack !== 1'b1) @(negedge reg_clk);
      value = reg_rdata;
      @(negedge reg_clk);
      reg_req = 1'b0;
      while (reg_ack !== 1'b0) @(negedge reg_clk);
      if (value !== 32'(mode_value) && !(i % 2 == 0 && value === 32'(written))) begin
        fail($sformatf("MODE read %h in the first access after a register-port reset, expected %h%s", value,
                       mode_value, i % 2 == 0 ? $sformatf(" or %h", written) : ""));
      end
      mode_value = value & 7;
      reg_read_check(0, 32'(mode_value), 32'hffffffff);
      reg_read_check(2, frozen_count, 32'hffffffff);
      wait_cycles(urand_range(10, 60));
    end
    mode_write(32'h1);
    generate_on = 0;
  endtask

  task automatic test_modes();
    logic [31:0] first [4];
    logic [31:0] value;
    int modes_order [8];
    modes_order[0] = 32'h0;
    modes_order[1] = 32'h1;
    modes_order[2] = 32'h3;
    modes_order[3] = 32'h2;
    modes_order[4] = 32'h1;
    modes_order[5] = 32'h2;
    modes_order[6] = 32'h0;
    modes_order[7] = 32'h1;
    profile_default();
    gen_full = 1;
    gen_wait = 65;
    gen_two_sources = 70;
    generate_on = 1;
    wait_cycles(200);
    for (int i = 0; i < 8; i++) begin
      mode_write(modes_order[i]);
      reg_read_check(0, modes_order[i], 32'hffffffff);
      wait_cycles(urand_range(150, 300));
    end

    // counter freeze
    mode_write(32'h4);
    for (int a = 1; a <= 3; a++) reg_access(0, a, 32'h0, first[a]);
    wait_cycles(400);
    for (int a = 1; a <= 3; a++) reg_read_check(a, first[a], 32'hffffffff);
    reg_write(2, 32'hffffffff);
    reg_read_check(2, 32'h0, 32'hffffffff);
    wait_cycles(200);
    reg_read_check(2, 32'h0, 32'hffffffff);
    mode_write(32'h0);
    wait_cycles(300);
    reg_access(0, 2, 32'h0, value);
    if (value == 0) fail("CONFLICT did not count with pointer wakeup disabled after the freeze ended");
    mode_write(32'h1);
    generate_on = 0;
  endtask


  // run
  initial begin
    errors = 0;
    finished = 0;
    cycle = 0;
    special_generator = 0;
    script_count = 0;
    script_head = 0;
    bank_turn = 0;
    hot_since = 0;
    window_issued = 0;
    window_dispatched = 0;
    window_credit = 0;
    window_short = 0;
    window_residence = 0;
    window_held_back = 0;
    window_uncontended = 0;
    stat_uops = 0;
    stat_waiting_uops = 0;
    stat_merges = 0;
    stat_full_rows = 0;
    stat_flushes = 0;
    stat_removed = 0;
    stat_groups_in_pause = 0;
    stat_four_tags = 0;
    chain_last = -1;
    chain_last_uop = -1;
    chain_sure_links = 0;
    reg_access_longest = 0;
    reg_ack_seen_cycle = 0;
    reg_raise_cycle = 0;
    reg_reset_low_prev = 1;
    reg_ack_prev = 1'b0;
    reg_req_prev = 1'b0;
    reg_we_prev = 0;
    reg_rdata_prev = '0;
    program_start = 0;
    program_flush_next = 0;
    flush_command_seq = 0;
    for (int i = 0; i < 4; i++) begin
      window_extra[i] = 0;
      window_port[i] = 0;
    end
    for (int c = 0; c < 8; c++) begin
      lane_total[c] = 0;
      for (int b = 0; b < 8; b++) lane_bank[c][b] = 0;
    end
    checks_on = 0;
    reg_checks_on = 0;
    last_reset = 0;
    last_flush = -1000;
    reset_command = 1;
    flush_command = 0;
    generate_on = 0;
    hold_dispatch = 0;
    script_fill = 0;
    window_start = FOREVER;
    window_end = FOREVER;
    uop_count = 0;
    epoch = 0;
    contended_until = -1000;
    stat_tag_wait_max = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    disp_valid = '0;
    alu_tag_valid = '0;
    fp_tag_valid = 1'b0;
    ld_tag_valid = 1'b0;
    flush_valid = 1'b0;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      reset_low[c] = 0;
      credit_zero_expected[c] = 0;
      holdback_at[c] = 0;
    end
    reset_low[0] = 1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = FOREVER;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = 0;
    if (!$value$plusargs("inject_single_tag=%d", inject_single_tag)) inject_single_tag = 0;
    void'($urandom(seed));
    reset_model(0);
    profile_default();
    power_up();
    case (test)
      "workload": test_workload();
      "latency": test_program("tests/cases/latency.hex");
      "rows": test_program("tests/cases/rows.hex");
      "regport": test_program("tests/cases/regport.hex");
      "flush": test_flush();
      "cam_full": test_cam_full();
      "skid": test_skid();
      "pending_bank": test_pending_bank();
      "dead_load": test_dead_load();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "modes": test_modes();
      default: fail($sformatf("unknown test %s", test));
    endcase
    drain(4000);
    $display("FIGURE cycles %0d", cycle);
    finish_now();
  end

  initial begin
    #200000;
    fail("watchdog: the run took more than 200 us");
    finish_now();
  end

endmodule
