`timescale 1ns/1ps

package essexite_iq_power_pkg;

  localparam int GATE_PAYLOAD = 0;
  localparam int GATE_ISSUE = 1;
  localparam int GATE_SKID = 2;
  localparam int GATE_COUNTER = 3;

  // what the watchers see: reads of the cycle, gate pulses since the last rising edge
  logic [7:0][1:0] pointer_seen = '0;
  logic [7:0][1:0] read_on = '0;
  logic [4:0] read_row [8][2];
  logic [3:0][31:0] gate_seen = '0;
  int gate_pulses [4][32] = '{default: '{default: 0}};

  // injected faults
  int inject_read = 0;
  bit inject_read_armed = 0;
  int inject_gate = 0;
  bit inject_gate_armed = 0;

  function automatic bit contains(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) return 1;
    end
    return 0;
  endfunction

  // the number in brackets after key, or -1
  function automatic int index_after(string text, string key);
    int value;
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        value = 0;
        for (int k = i + key.len(); k < text.len() && text.getc(k) >= "0" && text.getc(k) <= "9"; k++) begin
          value = value * 10 + (text.getc(k) - "0");
        end
        return value;
      end
    end
    return -1;
  endfunction

  function automatic string gate_name(int kind, int index);
    case (kind)
      GATE_PAYLOAD: return $sformatf("payload entry %0d", index);
      GATE_ISSUE: return $sformatf("issue port %0d", index);
      GATE_SKID: return $sformatf("skid position %0d", index);
      default: return index == 0 ? "overflow counter" : (index == 1 ? "conflict counter" : "stall counter");
    endcase
  endfunction

endpackage

// the pointer copies and gates are watched at the cells, whose instance names survive synthesis, so the checks
// can also be bound into a flattened netlist, where the wrappers are gone
module pointer_read_watch (
  input logic rclk,
  input logic ren_in,
  input logic [4:0] raddr_in
);
  import essexite_iq_power_pkg::*;

  int bank;
  int copy;
  bit forced;

  initial begin
    string path;
    path = $sformatf("%m");
    bank = index_after(path, "g_bank[");
    copy = contains(path, "u_copy_b") ? 1 : (contains(path, "u_copy_a") ? 0 : -1);
    if (bank >= 0 && bank < 8 && copy >= 0) pointer_seen[bank][copy] = 1;
    forced = 0;
  end

  // ren is driven from W1 flops, so it is settled at the falling edge
  always @(negedge rclk) begin
    if (forced) begin
      release fakeregfile_32x46.ren_in;
      forced = 0;
    end
    if (bank == 0 && copy == 1 && inject_read_armed && !ren_in) begin
      force fakeregfile_32x46.ren_in = 1'b1;
      forced = 1;
      inject_read_armed = 0;
    end
    if (bank >= 0 && copy >= 0 && (ren_in || forced)) begin
      read_on[bank][copy] = 1;
      read_row[bank][copy] = raddr_in;
    end
  end

endmodule

module clock_gate_watch (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);
  import essexite_iq_power_pkg::*;

  int kind;
  int index;
  bit forced;

  initial begin
    string path;
    path = $sformatf("%m");
    kind = -1;
    index = -1;
    if (contains(path, "u_payload")) begin
      kind = GATE_PAYLOAD;
      index = index_after(path, "g_entry[");
    end else if (contains(path, "u_issue")) begin
      kind = GATE_ISSUE;
      index = index_after(path, "g_port[");
    end else if (contains(path, "g_skid[")) begin
      kind = GATE_SKID;
      index = index_after(path, "g_skid[");
    end else if (contains(path, "u_overflow")) begin
      kind = GATE_COUNTER;
      index = 0;
    end else if (contains(path, "u_conflict")) begin
      kind = GATE_COUNTER;
      index = 1;
    end else if (contains(path, "u_stall")) begin
      kind = GATE_COUNTER;
      index = 2;
    end
    if (kind >= 0 && index >= 0 && index < 32) gate_seen[kind][index] = 1;
    forced = 0;
  end

  // a pulse is counted as it ends, away from the rising edge at which the check reads the count
  always @(negedge GCLK) begin
    if (kind >= 0 && index >= 0 && index < 32) gate_pulses[kind][index]++;
  end

  // the stall counter's gate is opened for one low phase, which loads the count it already holds
  always @(negedge CLK) begin
    if (forced) begin
      release ICGx1_ASAP7_75t_R.ENA;
      forced = 0;
    end
    if (kind == GATE_COUNTER && index == 2 && inject_gate_armed && !ENA) begin
      force ICGx1_ASAP7_75t_R.ENA = 1'b1;
      forced = 1;
      inject_gate_armed = 0;
    end
  end

endmodule

module essexite_iq_power_check (
  input logic clk,
  input logic rst_n,
  input logic [3:0] disp_valid,
  input logic [3:0] disp_single,
  input logic [3:0] disp_dst_valid,
  input logic [31:0] disp_rob,
  input logic [3:0] iss_valid,
  input logic [3:0] iss_dst_valid,
  input logic [31:0] iss_dst,
  input logic [31:0] iss_rob,
  input logic [1:0] alu_tag_valid,
  input logic [15:0] alu_tag,
  input logic fp_tag_valid,
  input logic [7:0] fp_tag,
  input logic ld_tag_valid,
  input logic [7:0] ld_tag,
  input logic flush_valid,
  input logic [7:0] flush_rob,
  input logic reg_req,
  input logic reg_we,
  input logic [3:0] reg_addr,
  input logic scan_en
);
  import essexite_iq_power_pkg::*;

  localparam int CANDIDATES = 6;
  localparam int FOREVER = 32'h3fffffff;

  // a pending register is old after two ticks of 32 cycles, and hold-back can put it ahead of fresh tags
  localparam int OLD_AFTER = 30;
  localparam int PENDING_LIMIT = 230;
  bit hold_before = 0;

  // a clearing write reaches the core within a few clk cycles of a reg_clk edge
  localparam int CLEAR_WINDOW = 32;

  // history of the pins, by cycle modulo 8
  bit hist_reset [8];
  bit hist_flush [8];
  logic [7:0] hist_flush_rob [8];
  bit hist_busy [8];
  bit hist_scan [8];
  bit fresh_valid [4];
  logic [7:0] fresh_reg [4];

  // uops by reorder-buffer age: single-cycle with a destination, and held in the block
  bit rob_single [256];
  bit rob_held [256];
  int held_count;

  // registers whose completion may wait as pending, from the cycle in which their tag lost its lane
  int pending_since [256];

  int last_clear_request;
  bit started;

  function automatic bit younger(logic [7:0] age, logic [7:0] point);
    if (age[7] == point[7]) return age[6:0] > point[6:0];
    return age[6:0] < point[6:0];
  endfunction

  function automatic bit reset_near(int t);
    for (int k = 0; k < 4; k++) begin
      if (hist_reset[(t - k) & 7]) return 1;
    end
    return 0;
  endfunction

  initial begin
    int value;
    for (int r = 0; r < 256; r++) begin
      rob_single[r] = 0;
      rob_held[r] = 0;
      pending_since[r] = -1;
    end
    for (int k = 0; k < 8; k++) begin
      hist_reset[k] = 1;
      hist_flush[k] = 0;
      hist_busy[k] = 1;
      hist_scan[k] = 0;
    end
    for (int i = 0; i < 4; i++) fresh_valid[i] = 0;
    held_count = 0;
    last_clear_request = -FOREVER;
    started = 0;
    if (!$value$plusargs("inject_pointer_read=%d", value)) value = 0;
    inject_read = value;
    inject_read_armed = 0;
    if (!$value$plusargs("inject_gate_pulse=%d", value)) value = 0;
    inject_gate = value;
    inject_gate_armed = 0;
  end

  // every copy and gate must be watched, or the checks would pass unseen
  task automatic check_watchers();
    int copies;
    int gates;
    copies = 0;
    gates = 0;
    copies = $countones(pointer_seen);
    for (int e = 0; e < 32; e++) gates += gate_seen[GATE_PAYLOAD][e];
    for (int p = 0; p < 4; p++) gates += gate_seen[GATE_ISSUE][p];
    for (int p = 1; p < 4; p++) gates += gate_seen[GATE_SKID][p];
    for (int c = 0; c < 3; c++) gates += gate_seen[GATE_COUNTER][c];
    if (copies != 16) essexite_iq_tb.fail($sformatf("pointer read check watches %0d of the 16 pointer copies", copies));
    if (gates != 42) essexite_iq_tb.fail($sformatf("clock gate check watches %0d of the 42 clock gates", gates));
  endtask

  // W1 of cycle t: lane candidates in priority order, the single-cycle lane tags of ALU ports 0 and 1, then the
  // fresh tags registered at the end of t-1 (ALU 0, ALU 1, FP/SIMD, load)
  task automatic check_reads(int t);
    bit valid [CANDIDATES];
    bit drop [CANDIDATES];
    logic [7:0] register [CANDIDATES];
    bit need [8][2];
    logic [4:0] need_row [8][2];
    int in_bank [8];
    int live_in_bank [8];
    int lanes;
    int phantoms;
    bit hold;
    bit exact;
    bit flush1;
    bit flush2;

    flush1 = hist_flush[(t - 1) & 7];
    flush2 = hist_flush[(t - 2) & 7];
    for (int p = 0; p < 2; p++) begin
      logic [7:0] age;
      age = iss_rob[p*8 +: 8];
      valid[p] = iss_valid[p] && iss_dst_valid[p] && rob_single[age];
      register[p] = iss_dst[p*8 +: 8];
      drop[p] = (flush1 && younger(age, hist_flush_rob[(t - 1) & 7])) ||
                (flush2 && younger(age, hist_flush_rob[(t - 2) & 7]));
    end
    for (int i = 0; i < 4; i++) begin
      valid[2 + i] = fresh_valid[i];
      register[2 + i] = fresh_reg[i];
      drop[2 + i] = 0;
    end

    // a grant of P that a flush kills is not loaded, so its lane tag reaches W1 unseen and dropped
    phantoms = 0;
    if (flush2) begin
      for (int p = 0; p < 2; p++) phantoms += !iss_valid[p];
    end
    // hold_single is registered, so the order stays open for a cycle after the last old register is served
    hold = 0;
    foreach (pending_since[r]) begin
      if (pending_since[r] >= 0 && t - pending_since[r] >= OLD_AFTER) hold = 1;
    end
    exact = phantoms == 0 && !hold && !hold_before;
    hold_before = hold;

    // lane choice among the lane tags and fresh tags, which go ahead of every preselected register
    for (int b = 0; b < 8; b++) begin
      in_bank[b] = 0;
      live_in_bank[b] = 0;
      need[b][0] = 0;
      need[b][1] = 0;
      need_row[b][0] = 'x;
      need_row[b][1] = 'x;
    end
    lanes = 0;
    for (int i = 0; i < CANDIDATES; i++) begin
      int b;
      bit room;
      if (!valid[i]) continue;
      b = register[i][2:0];
      room = lanes < 4;
      if (in_bank[b] < 2) begin
        if (room && !drop[i]) begin
          need[b][in_bank[b]] = 1;
          need_row[b][in_bank[b]] = register[i][7:3];
        end
        lanes++;
      end
      in_bank[b]++;
      if (!drop[i]) live_in_bank[b]++;
    end

    for (int b = 0; b < 8; b++) begin
      for (int c = 0; c < 2; c++) begin
        bit allowed;
        if (exact && need[b][c] && !read_on[b][c]) begin
          essexite_iq_tb.fail($sformatf("pointer bank %0d copy %s not read in W1 for the lane of register %0d",
                                        b, c ? "B" : "A", {need_row[b][c], 3'(b)}));
        end
        if (!read_on[b][c]) continue;
        allowed = 0;
        if (exact) begin
          if (need[b][c] && read_row[b][c] == need_row[b][c]) allowed = 1;
          if (!need[b][c] && in_bank[b] == c && lanes < 4) allowed = pending_row(t, b, read_row[b][c]);
        end else begin
          // hold-back or an unseen lane tag leaves the order open, so any present candidate of the bank may
          // read either copy, and copy B takes a second one
          for (int i = 0; i < CANDIDATES; i++) begin
            if (valid[i] && !drop[i] && register[i][2:0] == b && register[i][7:3] == read_row[b][c]) allowed = 1;
          end
          if (pending_row(t, b, read_row[b][c])) allowed = 1;
          if (c == 1 && in_bank[b] + phantoms + pending_count(t, b) < 2) allowed = 0;
        end
        if (!allowed) begin
          essexite_iq_tb.fail($sformatf("pointer bank %0d copy %s read at row %0d in W1, where no wakeup lane needs it",
                                        b, c ? "B" : "A", read_row[b][c]));
          if (b == 0 && c == 1 && inject_read > 0) inject_read--;
        end
      end
    end

    // pending registers: a fresh tag whose row is not read lost its lane, and a preselected one that is read
    // had its lane
    for (int i = 2; i < CANDIDATES; i++) begin
      int b;
      if (!valid[i]) continue;
      b = register[i][2:0];
      if (!(read_on[b][0] && read_row[b][0] == register[i][7:3]) &&
          !(read_on[b][1] && read_row[b][1] == register[i][7:3])) begin
        pending_since[register[i]] = t;
      end else begin
        pending_since[register[i]] = -1;
      end
    end
    foreach (pending_since[r]) begin
      if (pending_since[r] < 0 || pending_since[r] == t) continue;
      if ((read_on[r & 7][0] && read_row[r & 7][0] == r >> 3) || (read_on[r & 7][1] && read_row[r & 7][1] == r >> 3) ||
          t - pending_since[r] > PENDING_LIMIT) begin
        pending_since[r] = -1;
      end
    end
  endtask

  // a register pending since t-2 or earlier can be preselected for cycle t
  function automatic bit pending_row(int t, int b, logic [4:0] row);
    int r;
    r = {row, 3'(b)};
    return pending_since[r] >= 0 && pending_since[r] <= t - 2;
  endfunction

  function automatic int pending_count(int t, int b);
    int n;
    n = 0;
    for (int row = 0; row < 32; row++) n += pending_row(t, b, 5'(row));
    return n;
  endfunction

  // gate pulses at the end of cycle u, checked once the outputs of u+1 are seen
  task automatic check_gates(int u);
    bit flush1;
    bit clear_possible;
    int payload;
    flush1 = hist_flush[(u - 1) & 7];
    clear_possible = u - last_clear_request <= CLEAR_WINDOW;
    payload = 0;
    for (int e = 0; e < 32; e++) begin
      payload += gate_pulses[GATE_PAYLOAD][e];
      if (gate_pulses[GATE_PAYLOAD][e] > 0 && !hist_busy[u & 7]) gate_fail(u, GATE_PAYLOAD, e);
    end
    if (payload > 4) essexite_iq_tb.fail($sformatf("%0d payload entries written in cycle %0d, above the four write ports", payload, u));
    for (int p = 0; p < 4; p++) begin
      if (gate_pulses[GATE_ISSUE][p] > 0 && !iss_valid[p] && !flush1) gate_fail(u, GATE_ISSUE, p);
    end
    for (int p = 1; p < 4; p++) begin
      if (gate_pulses[GATE_SKID][p] > 0 && !hist_busy[u & 7] && !flush1 && !hist_flush[u & 7]) gate_fail(u, GATE_SKID, p);
    end
    for (int c = 0; c < 3; c++) begin
      if (gate_pulses[GATE_COUNTER][c] > 0 && !hist_busy[u & 7] && !hist_busy[(u - 1) & 7] && !clear_possible) begin
        gate_fail(u, GATE_COUNTER, c);
        if (c == 2 && inject_gate > 0) inject_gate--;
      end
    end
  endtask

  task automatic gate_fail(int u, int kind, int index);
    essexite_iq_tb.fail($sformatf("clock gate of the %s pulsed at the end of cycle %0d, where the register keeps its value",
                                  gate_name(kind, index), u));
  endtask

  always @(posedge clk) begin
    int t;
    t = essexite_iq_tb.cycle;

    // checks of the cycle that ends now, from what it read and what earlier cycles gated
    if (essexite_iq_tb.checks_on && !essexite_iq_tb.finished) begin
      if (!started) begin
        started = 1;
        check_watchers();
      end
      if (!reset_near(t - 1) && !hist_scan[(t - 1) & 7]) check_reads(t);
      if (!reset_near(t - 1) && !hist_scan[(t - 1) & 7] && !hist_scan[(t - 2) & 7]) check_gates(t - 1);
    end
    read_on = '0;
    foreach (gate_pulses[k, i]) gate_pulses[k][i] = 0;

    // pins of this cycle
    hist_reset[t & 7] = !rst_n;
    hist_flush[t & 7] = rst_n && flush_valid;
    hist_flush_rob[t & 7] = flush_rob;
    hist_scan[t & 7] = scan_en;
    // a flushed group stays in the dispatch queue until F+1 and can count a stall there
    hist_busy[t & 7] = held_count > 0 || disp_valid != 0 || hist_flush[t & 7] || hist_flush[(t - 1) & 7];
    for (int i = 0; i < 4; i++) begin
      fresh_valid[i] = rst_n && (i < 2 ? alu_tag_valid[i] : (i == 2 ? fp_tag_valid : ld_tag_valid));
      fresh_reg[i] = i < 2 ? alu_tag[i*8 +: 8] : (i == 2 ? fp_tag : ld_tag);
    end
    if (reg_req && reg_we && reg_addr >= 1 && reg_addr <= 3) last_clear_request = t;

    // uops held in the block
    for (int p = 0; p < 4; p++) begin
      if (iss_valid[p] && rob_held[iss_rob[p*8 +: 8]]) begin
        rob_held[iss_rob[p*8 +: 8]] = 0;
        held_count--;
      end
    end
    if (rst_n && flush_valid) begin
      for (int a = 0; a < 256; a++) begin
        if (rob_held[a] && younger(8'(a), flush_rob)) begin
          rob_held[a] = 0;
          held_count--;
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (rst_n && disp_valid[s]) begin
        rob_single[disp_rob[s*8 +: 8]] = disp_single[s] && disp_dst_valid[s];
        if (!rob_held[disp_rob[s*8 +: 8]]) held_count++;
        rob_held[disp_rob[s*8 +: 8]] = 1;
      end
    end
    if (!rst_n) begin
      for (int a = 0; a < 256; a++) begin
        rob_held[a] = 0;
        pending_since[a] = -1;
      end
      held_count = 0;
    end

    // injected faults, once the bench checks
    if (essexite_iq_tb.checks_on && t > 300) begin
      inject_read_armed = inject_read > 0;
      inject_gate_armed = inject_gate > 0 && !hist_busy[t & 7] && !hist_busy[(t - 1) & 7] &&
                          t - last_clear_request > CLEAR_WINDOW;
    end
  end

endmodule

bind fakeregfile_32x46 pointer_read_watch u_pointer_read_watch (.rclk(rclk), .ren_in(ren_in), .raddr_in(raddr_in));
bind ICGx1_ASAP7_75t_R clock_gate_watch u_clock_gate_watch (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));
bind essexite_iq_tb essexite_iq_power_check u_power_check (.*);
