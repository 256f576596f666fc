`timescale 1ns/1ps

module itzehoe_mmse_tb;

  localparam int EST_DEPTH = 4096;
  localparam int SMP_DEPTH = 16384;
  localparam int DET_DEPTH = 8192;
  localparam int PAR_DEPTH = 256;
  localparam int PHASES = 16;
  localparam int MARKERS = 16;
  localparam int CONFIG_BASE = 64;
  localparam int MISC_BASE = 192;
  // a busy chain writes back at least every 300 cycles, also between its estimates, and one that sits out an
  // estimate stands for more than 1,000
  localparam int VIRUS_CHAIN_GAP = 400;

  localparam real PCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;

  // register map
  localparam logic [11:0] VERSION = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] BETA = 12'h008;
  localparam logic [11:0] ALPHA = 12'h00C;
  localparam logic [11:0] ALPHA_SIGMA = 12'h010;
  localparam logic [11:0] SIGMA = 12'h014;
  localparam logic [11:0] NOISE_VAR = 12'h018;
  localparam logic [11:0] COMMIT = 12'h01C;
  localparam logic [11:0] STATUS = 12'h020;
  localparam logic [11:0] RESTART_COUNT = 12'h024;
  localparam logic [11:0] ESTIMATE_COUNT = 12'h028;
  localparam logic [11:0] ELEMENT_COUNT = 12'h02C;

  // tap instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h0000_1001;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [63:0]   s_smp_tdata = '0;
  logic [8:0]    s_smp_tuser = '0;
  logic          s_smp_tlast = 1'b0;
  logic          s_smp_tvalid = 1'b0;
  logic          s_smp_tready;
  logic [63:0]   s_est_tdata = '0;
  logic [19:0]   s_est_tuser = '0;
  logic          s_est_tlast = 1'b0;
  logic          s_est_tvalid = 1'b0;
  logic          s_est_tready;
  logic [63:0]   m_det_tdata;
  logic [7:0]    m_det_tuser;
  logic          m_det_tlast;
  logic          m_det_tvalid;
  logic          m_det_tready = 1'b0;
  logic [511:0]  fh_in = '0;
  logic [511:0]  fh_out;
  logic          pclk = 1'b0;
  logic          presetn = 1'b0;
  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic          pwrite = 1'b0;
  logic [11:0]   paddr = '0;
  logic [31:0]   pwdata = '0;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          tck = 1'b0;
  logic          trst_n = 1'b1;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          tdo;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [16:0]   scan_in = '0;
  logic [16:0]   scan_out;

  itzehoe_mmse dut (.*);

  // case data
  logic [159:0] est_memory [EST_DEPTH];
  logic [159:0] smp_memory [SMP_DEPTH];
  logic [159:0] det_memory [DET_DEPTH];
  logic [31:0]  parameters [PAR_DEPTH];

  string test_name;
  string case_name;
  int    seed;
  real   period_ns;
  real   limit_ns;

  // stream state
  longint cycle;
  int     phase;
  int     sync_level;
  bit     checks_on;
  int     est_index;
  int     smp_index;
  int     det_index;
  bit     est_offer;
  bit     smp_offer;
  bit     est_tail;
  bit     smp_tail;
  bit     est_hold;
  bit     smp_hold;
  int     est_gap;
  int     smp_gap;
  int     gap_percent;
  int     ready_mode;
  int     ready_percent;
  bit     junk_when_idle;
  bit     fh_toggle;
  int     fh_count;
  logic [511:0] fh_history [3];
  bit [3:0] rst_seen;

  // power-virus window, from marker 5 to marker 6
  bit           virus_open;
  bit           virus_closed;
  longint       virus_reads [macro_activity::MACROS];
  longint       virus_writes [macro_activity::MACROS];
  int           factor_macro;
  longint       factor_writes_seen;
  int           chain_rows [4];
  longint       chain_last_cycle [4];
  longint       chain_gap [4];
  logic [511:0] fh_in_before;
  logic [511:0] fh_out_before;
  int           fh_in_missed [512];
  int           fh_out_missed [512];
  logic [63:0]  smp_accepted [SMP_DEPTH];
  int           smp_accepted_count;
  int           virus_misses;

  // progress per phase
  int est_total [PHASES];
  int smp_total [PHASES];
  int det_total [PHASES];
  int est_sent [PHASES];
  int smp_sent [PHASES];
  int est_done [PHASES];
  int smp_packets [PHASES];
  int det_done [PHASES];
  longint mark_cycle [MARKERS];
  real    mark_time [MARKERS];
  int     mark_elements [MARKERS];
  int     elements_seen;

  // expectations set by the test sequence
  bit expect_inputs_stopped;
  bit expect_est_stopped;
  bit expect_no_output;
  bit stop_after_next_beat;
  bit det_waiting;
  logic [72:0] det_waiting_beat;
  int smp_stalled_cycles;
  longint first_smp_accept;

  // tap state
  tap_state_t tap_state;
  bit tdo_checked;
  int pclk_edges;

  // case entry: tdata from bit 0, tuser from 64, tlast, packet end 74, phase 95:88, gates 151:96, marker 155:152, end 159
  function automatic int field_phase(logic [159:0] entry);
    return int'(entry[95:88]);
  endfunction

  function automatic int field_marker(logic [159:0] entry);
    return int'(entry[155:152]);
  endfunction

  function automatic bit gate_open(logic [159:0] entry);
    int current;
    current = field_phase(entry);
    return smp_packets[current] >= int'(entry[111:96])
        && est_done[current] >= int'(entry[127:112])
        && det_done[current] >= int'(entry[143:128])
        && sync_level >= int'(entry[151:144]);
  endfunction

  task automatic fail(string reason);
    $display("error: %s (cycle %0d, %0.3f ns, phase %0d)", reason, cycle, $realtime, phase);
    $display("BENCH FAIL %s", reason);
    $finish;
    #1000;
  endtask

  task automatic note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endtask

  // power-up: trst_n falls at 1 ns rather than starting low, so that the TAP's asynchronous reset sees an edge,
  // as a level held low from power-up resets it in silicon
  initial #1 trst_n = 1'b0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0172;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge pclk) pclk_edges++;

  task automatic control_point();
    @(posedge clk);
    #0.2;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) control_point();
  endtask

  // stimulus, driven at the falling edge of clk
  task automatic select_est();
    logic [159:0] entry;
    if (est_offer && field_phase(est_memory[est_index]) < phase && !(est_tail && est_memory[est_index][67:64] != 0)) begin
      est_offer = 1'b0;
    end
    while (!est_offer && !est_hold && checks_on) begin
      entry = est_memory[est_index];
      if (entry[159] || field_phase(entry) > phase) break;
      if (field_phase(entry) < phase) begin
        if (!(est_tail && entry[67:64] != 0)) begin
          est_tail = 1'b0;
          est_index++;
          continue;
        end
      end else if (!gate_open(entry)) begin
        break;
      end
      if (est_gap > 0) begin
        est_gap--;
        break;
      end
      est_offer = 1'b1;
    end
  endtask

  task automatic select_smp();
    logic [159:0] entry;
    if (smp_offer && field_phase(smp_memory[smp_index]) < phase && !(smp_tail && !smp_memory[smp_index][72])) begin
      smp_offer = 1'b0;
    end
    while (!smp_offer && !smp_hold && checks_on) begin
      entry = smp_memory[smp_index];
      if (entry[159] || field_phase(entry) > phase) break;
      if (field_phase(entry) < phase) begin
        if (!(smp_tail && !entry[72])) begin
          smp_tail = 1'b0;
          smp_index++;
          continue;
        end
      end else if (!gate_open(entry)) begin
        break;
      end
      if (smp_gap > 0) begin
        smp_gap--;
        break;
      end
      smp_offer = 1'b1;
    end
  endtask

  task automatic drive_inputs();
    logic [159:0] entry;

    select_est();
    entry = est_memory[est_index];
    s_est_tvalid = est_offer;
    if (est_offer) begin
      s_est_tdata = entry[63:0];
      s_est_tuser = entry[83:64];
      s_est_tlast = entry[84];
    end else if (junk_when_idle) begin
      s_est_tdata = {$urandom, $urandom};
      s_est_tuser = 20'($urandom);
      s_est_tlast = 1'($urandom);
    end

    select_smp();
    entry = smp_memory[smp_index];
    s_smp_tvalid = smp_offer;
    if (smp_offer) begin
      s_smp_tdata = entry[63:0];
      s_smp_tuser = entry[72:64];
      s_smp_tlast = entry[73];
    end else if (junk_when_idle) begin
      s_smp_tdata = {$urandom, $urandom};
      s_smp_tuser = 9'($urandom);
      s_smp_tlast = 1'($urandom);
    end

    case (ready_mode)
      0: m_det_tready = 1'b1;
      1: m_det_tready = $urandom_range(99) < ready_percent;
      default: m_det_tready = 1'b0;
    endcase

    if (fh_toggle) begin
      fh_in = ~fh_in;
    end else begin
      for (int word = 0; word < 16; word++) fh_in[32*word +: 32] = $urandom;
    end
    fh_history[2] = fh_history[1];
    fh_history[1] = fh_history[0];
    fh_history[0] = fh_in;
    fh_count++;
  endtask

  function automatic int random_gap();
    if (gap_percent == 0 || $urandom_range(99) >= gap_percent) return 0;
    return $urandom_range(6, 1);
  endfunction

  task automatic mark(logic [159:0] entry);
    int number;
    number = field_marker(entry);
    if (number != 0) begin
      mark_cycle[number] = cycle;
      mark_time[number] = $realtime;
      mark_elements[number] = elements_seen;
    end
    if (number == 5) open_virus();
    if (number == 6) close_virus();
  endtask

  task automatic accept_est();
    logic [159:0] entry;
    entry = est_memory[est_index];
    if (field_phase(entry) == phase) begin
      est_sent[phase]++;
      if (entry[67:64] == 4'd15) est_done[phase]++;
      mark(entry);
    end
    est_tail = entry[67:64] != 4'd15;
    est_index++;
    est_offer = 1'b0;
    est_gap = random_gap();
  endtask

  task automatic accept_smp();
    logic [159:0] entry;
    entry = smp_memory[smp_index];
    if (field_phase(entry) == phase) begin
      smp_sent[phase]++;
      if (entry[74]) smp_packets[phase]++;
      mark(entry);
    end
    if (first_smp_accept < 0) first_smp_accept = cycle;
    if (smp_accepted_count < SMP_DEPTH) smp_accepted[smp_accepted_count] = s_smp_tdata;
    smp_accepted_count++;
    smp_tail = !entry[74];
    smp_index++;
    smp_offer = 1'b0;
    smp_gap = random_gap();
  endtask

  task automatic accept_det();
    logic [159:0] entry;
    while (!det_memory[det_index][159] && field_phase(det_memory[det_index]) < phase) det_index++;
    entry = det_memory[det_index];
    if (entry[159] || field_phase(entry) != phase) begin
      fail($sformatf("unexpected detected beat tdata %h tuser %h tlast %0d after %0d beats of this phase",
                     m_det_tdata, m_det_tuser, m_det_tlast, det_done[phase]));
    end
    if ({m_det_tlast, m_det_tuser, m_det_tdata} !== entry[72:0]) begin
      fail($sformatf("detected beat %0d of phase %0d mismatch: tdata %h tuser %h tlast %0d, expected tdata %h tuser %h tlast %0d",
                     det_done[phase], phase, m_det_tdata, m_det_tuser, m_det_tlast, entry[63:0], entry[71:64], entry[72]));
    end
    if (m_det_tuser[1:0] == 2'd1) elements_seen++;
    mark(entry);
    det_done[phase]++;
    det_index++;
  endtask

  // checks, sampled just after the falling edge
  task automatic sample_outputs();
    bit clear_now;
    bit clear_before;
    bit est_transfer;
    bit smp_transfer;
    bit det_transfer;

    rst_seen = {rst_seen[2:0], rst_n | test_mode};
    if (!checks_on) return;

    // the two-flop reset synchronizer puts the core in reset two edges after rst_n
    clear_now = !rst_seen[2];
    clear_before = !rst_seen[3];
    est_transfer = s_est_tvalid && s_est_tready;
    smp_transfer = s_smp_tvalid && s_smp_tready;
    det_transfer = m_det_tvalid && m_det_tready;

    if (scan_out !== '0) fail($sformatf("scan_out is %h, not 0", scan_out));
    if (fh_count > 3 && fh_out !== fh_history[2]) fail("fh_out is not fh_in of two cycles earlier");

    if (clear_now && (est_transfer || smp_transfer)) fail("a stream beat was accepted while the core was in reset");
    if (clear_now && clear_before && (s_est_tready || s_smp_tready)) fail("an input stream is ready during the core reset");
    if (clear_before && m_det_tvalid) fail("m_det_tvalid is 1 during the core reset");
    if (expect_inputs_stopped && (s_est_tready || s_smp_tready)) fail("an input stream is ready while it should be stopped");
    if (expect_est_stopped && s_est_tready) fail("s_est_tready is 1 while no configuration can have arrived");
    if (expect_no_output && m_det_tvalid) fail("a detected beat was started while the egress is stopped");

    // a core reset withdraws a waiting beat from its first cycle on
    if (det_waiting && !clear_now && !clear_before) begin
      if (!m_det_tvalid || {m_det_tlast, m_det_tuser, m_det_tdata} !== det_waiting_beat) begin
        fail("a detected beat changed or was withdrawn before it was accepted");
      end
    end
    det_waiting = m_det_tvalid && !m_det_tready;
    det_waiting_beat = {m_det_tlast, m_det_tuser, m_det_tdata};

    smp_stalled_cycles = (s_smp_tvalid && !s_smp_tready) ? smp_stalled_cycles + 1 : 0;
    track_virus();

    if (est_transfer) accept_est();
    if (smp_transfer) accept_smp();
    if (det_transfer) begin
      accept_det();
      if (stop_after_next_beat) begin
        stop_after_next_beat = 1'b0;
        expect_no_output = 1'b1;
      end
    end
  endtask

  initial begin
    @(posedge clk);
    forever begin
      @(negedge clk);
      cycle++;
      drive_inputs();
      #0.05;
      sample_outputs();
    end
  end

  // power virus: macro accesses come from the macro models, everything else from the ports
  task automatic open_virus();
    virus_open = 1'b1;
    for (int i = 0; i < macro_activity::macro_count; i++) begin
      virus_reads[i] = macro_activity::macro_reads[i];
      virus_writes[i] = macro_activity::macro_writes[i];
    end
    for (int chain = 0; chain < 4; chain++) begin
      chain_rows[chain] = 0;
      chain_last_cycle[chain] = cycle;
      chain_gap[chain] = 0;
    end
  endtask

  task automatic close_virus();
    if (!virus_open) return;
    virus_open = 1'b0;
    virus_closed = 1'b1;
    for (int i = 0; i < macro_activity::macro_count; i++) begin
      virus_reads[i] = macro_activity::macro_reads[i] - virus_reads[i];
      virus_writes[i] = macro_activity::macro_writes[i] - virus_writes[i];
    end
    for (int chain = 0; chain < 4; chain++) begin
      if (cycle - chain_last_cycle[chain] > chain_gap[chain]) chain_gap[chain] = cycle - chain_last_cycle[chain];
    end
  endtask

  // a factor-store write is the write-back of one absorbed row, and chain n owns the blocks b with b mod 4 = n
  task automatic track_virus();
    logic [511:0] changed;
    int chain;
    if (factor_macro < 0) begin
      for (int i = 0; i < macro_activity::macro_count && factor_macro < 0; i++) begin
        if (macro_activity::macro_kinds[i] == "fakeram_256x128") factor_macro = i;
      end
    end
    if (factor_macro >= 0 && macro_activity::macro_writes[factor_macro] != factor_writes_seen) begin
      factor_writes_seen = macro_activity::macro_writes[factor_macro];
      chain = macro_activity::macro_last_write[factor_macro] % 4;
      if (virus_open) begin
        chain_rows[chain]++;
        if (cycle - chain_last_cycle[chain] > chain_gap[chain]) chain_gap[chain] = cycle - chain_last_cycle[chain];
        chain_last_cycle[chain] = cycle;
      end
    end

    if (virus_open) begin
      changed = fh_in ^ fh_in_before;
      if (changed !== '1) for (int bit_index = 0; bit_index < 512; bit_index++) fh_in_missed[bit_index] += int'(changed[bit_index] !== 1'b1);
      changed = fh_out ^ fh_out_before;
      if (changed !== '1) for (int bit_index = 0; bit_index < 512; bit_index++) fh_out_missed[bit_index] += int'(changed[bit_index] !== 1'b1);
    end
    fh_in_before = fh_in;
    fh_out_before = fh_out;
  endtask

  task automatic virus_miss(string text);
    $display("error: power virus: %s", text);
    virus_misses++;
  endtask

  task automatic report_virus(real row_cycles);
    longint window;
    int elements;
    int beats;
    int off_scale;
    int same_sign;
    logic [63:0] data;
    longint reads_min;
    longint writes_min;
    int rows_min;
    longint gap_max;
    int in_missed;
    int out_missed;
    string name;

    if (!virus_closed) fail("the power-virus window was never closed");
    window = mark_cycle[6] - mark_cycle[5];
    virus_misses = 0;
    $display("FIGURE virus_cycles %0d", window);

    // chains
    rows_min = chain_rows[0];
    gap_max = chain_gap[0];
    for (int chain = 0; chain < 4; chain++) begin
      note($sformatf("virus chain %0d: %0d rows absorbed, busy %0.1f%%, longest time without a write-back %0d cycles",
                     chain, chain_rows[chain], 100.0 * real'(chain_rows[chain]) * row_cycles / real'(window), chain_gap[chain]));
      if (chain_rows[chain] < rows_min) rows_min = chain_rows[chain];
      if (chain_gap[chain] > gap_max) gap_max = chain_gap[chain];
    end
    $display("FIGURE virus_chain_rows_min %0d", rows_min);
    $display("FIGURE virus_chain_gap_max %0d", gap_max);
    if (factor_macro < 0) virus_miss("no factor-store macro reports its accesses");
    else if (gap_max > VIRUS_CHAIN_GAP) virus_miss($sformatf("a chain stood %0d cycles without a write-back, more than %0d", gap_max, VIRUS_CHAIN_GAP));

    // lanes: the elements detected in the window, each four sample beats in order of arrival
    elements = mark_elements[6] - mark_elements[5];
    beats = 0;
    off_scale = 0;
    same_sign = 0;
    for (int index = 4 * mark_elements[5]; index < 4 * mark_elements[6] && index < smp_accepted_count && index < SMP_DEPTH; index++) begin
      data = smp_accepted[index];
      beats++;
      for (int field = 0; field < 4; field++) begin
        if (data[16*field +: 16] !== 16'h7FFF && data[16*field +: 16] !== 16'h8000) begin
          off_scale++;
          break;
        end
      end
      if (index >= 4 && data !== ~smp_accepted[index - 4]) same_sign++;
    end
    $display("FIGURE virus_elements %0d", elements);
    $display("FIGURE virus_sample_beats %0d", beats);
    $display("FIGURE virus_sample_beats_off_scale %0d", off_scale);
    $display("FIGURE virus_sample_beats_same_sign %0d", same_sign);
    if (beats != 4 * elements) virus_miss($sformatf("%0d sample beats for %0d elements", beats, elements));
    if (off_scale != 0) virus_miss($sformatf("%0d sample beats are not full scale", off_scale));
    if (same_sign != 0) virus_miss($sformatf("%0d sample beats keep the sign of the element before", same_sign));

    // macros
    reads_min = -1;
    writes_min = -1;
    for (int i = 0; i < macro_activity::macro_count; i++) begin
      name = macro_activity::macro_names[i];
      for (int position = 0; position + 4 <= name.len(); position++) begin
        if (name.substr(position, position + 3) == "dut.") begin
          name = name.substr(position + 4, name.len() - 1);
          break;
        end
      end
      note($sformatf("virus macro %s: %0d reads, %0d writes", name, virus_reads[i], virus_writes[i]));
      if (reads_min < 0 || virus_reads[i] < reads_min) reads_min = virus_reads[i];
      if (writes_min < 0 || virus_writes[i] < writes_min) writes_min = virus_writes[i];
      if (virus_reads[i] == 0 || virus_writes[i] == 0) virus_miss($sformatf("macro %s is not both read and written", name));
    end
    $display("FIGURE virus_macros %0d", macro_activity::macro_count);
    $display("FIGURE virus_macro_reads_min %0d", reads_min);
    $display("FIGURE virus_macro_writes_min %0d", writes_min);
    if (macro_activity::macro_count != 11) virus_miss($sformatf("%0d macros report their accesses, not 11", macro_activity::macro_count));

    // crossing bus
    in_missed = 0;
    out_missed = 0;
    for (int bit_index = 0; bit_index < 512; bit_index++) begin
      if (fh_in_missed[bit_index] > in_missed) in_missed = fh_in_missed[bit_index];
      if (fh_out_missed[bit_index] > out_missed) out_missed = fh_out_missed[bit_index];
    end
    $display("FIGURE virus_fh_in_toggles_min %0.4f", real'(window - in_missed) / real'(window));
    $display("FIGURE virus_fh_out_toggles_min %0.4f", real'(window - out_missed) / real'(window));
    if (in_missed != 0 || out_missed != 0) virus_miss("a crossing-bus bit did not toggle in every cycle");

    if (virus_misses != 0) fail($sformatf("%0d power-virus checks fail in the window", virus_misses));
  endtask

  // apb
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(posedge pclk);
    #1;
    apb_transfer(write, address, data, read_data, error);
  endtask

  // setup phase driven now and sampled at the next pclk edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    #(PCLK_PERIOD - 2.0);
    if (pready !== 1'b1) fail("pready is not 1");
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'($urandom);
    pwdata = $urandom;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit error_expected = 1'b0);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== error_expected) fail($sformatf("write of %h to %h: pslverr %0d, expected %0d", data, address, error, error_expected));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit error_expected = 1'b0);
    bit error;
    apb_access(1'b0, address, 32'($urandom), data, error);
    if (error !== error_expected) fail($sformatf("read of %h: pslverr %0d, expected %0d", address, error, error_expected));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // status and counters arrive with a delay, so poll them
  task automatic apb_expect_soon(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1, int timeout_ns = 20000);
    logic [31:0] data;
    real start;
    start = $realtime;
    forever begin
      apb_read(address, data);
      if ((data & mask) === (expected & mask)) break;
      if ($realtime - start > timeout_ns) fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // presetn is low across three pclk edges and rises before edge j, so the apb logic leaves reset at edge j + 2.
  // The transfer's access phase falls at edge j + access_edge.
  task automatic apb_reset_then_access(int access_edge, input bit write, input logic [11:0] address, input logic [31:0] data,
                                       output logic [31:0] read_data, output bit error);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (access_edge - 1) @(posedge pclk);
    #1;
    apb_transfer(write, address, data, read_data, error);
  endtask

  task automatic program_config(int index);
    int base;
    base = CONFIG_BASE + 8 * index;
    apb_write(CTRL, parameters[base]);
    apb_write(BETA, parameters[base + 1]);
    apb_write(ALPHA, parameters[base + 2]);
    apb_write(ALPHA_SIGMA, parameters[base + 3]);
    apb_write(SIGMA, parameters[base + 4]);
    apb_write(NOISE_VAR, parameters[base + 5]);
  endtask

  task automatic expect_config_registers(int index);
    int base;
    base = CONFIG_BASE + 8 * index;
    apb_expect(CTRL, parameters[base], 32'h3);
    apb_expect(BETA, parameters[base + 1], 32'h3FFFF);
    apb_expect(ALPHA, parameters[base + 2], 32'h3FFFF);
    apb_expect(ALPHA_SIGMA, parameters[base + 3], 32'h3FFFF);
    apb_expect(SIGMA, parameters[base + 4], 32'h3FFFF);
    apb_expect(NOISE_VAR, parameters[base + 5], 32'h3FFFF);
  endtask

  task automatic commit_config(int index);
    program_config(index);
    apb_write(COMMIT, 32'h1);
    apb_expect_soon(COMMIT, 32'h2, 32'h3);
  endtask

  // checkpoint: detected beats of the phase so far, and the counters at that quiet point
  task automatic check_counters(int checkpoint);
    int base;
    int waited;
    base = 4 * checkpoint;
    waited = 0;
    while (det_done[phase] < int'(parameters[base + 3])) begin
      control_point();
      waited++;
      if (waited > 200000) fail($sformatf("checkpoint %0d: %0d of %0d detected beats", checkpoint, det_done[phase], parameters[base + 3]));
    end
    apb_expect_soon(ESTIMATE_COUNT, parameters[base], 32'hFFFF);
    apb_expect_soon(RESTART_COUNT, parameters[base + 1], 32'hFFFF);
    apb_expect_soon(ELEMENT_COUNT, parameters[base + 2], 32'hFFFF);
  endtask

  // jtag, with tck parked low between scans
  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  task automatic tap_step(input bit mode, input bit data, output bit captured);
    tms = mode;
    tdi = data;
    #(TCK_PERIOD / 2.0 - 1.0);
    captured = tdo;
    if (tdo_checked && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) fail("tdo is not 0 outside a shift state");
    #1.0;
    tck = 1'b1;
    tap_state = tap_next(tap_state, mode);
    #(TCK_PERIOD / 2.0);
    tck = 1'b0;
    tdo_checked = 1'b1;
  endtask

  task automatic tap_reset_parked();
    tck = 1'b0;
    #5;
    trst_n = 1'b0;
    #50;
    trst_n = 1'b1;
    tap_state = TEST_LOGIC_RESET;
    tdo_checked = 1'b0;
    #5;
  endtask

  task automatic tap_idle();
    bit unused;
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(logic [3:0] code, output logic [3:0] captured);
    bit bit_out;
    if (tap_state != RUN_TEST_IDLE) fail("tap not idle before an instruction scan");
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic shift_dr(logic [63:0] data, int length, output logic [63:0] captured, input bit stop_in_update = 1'b0);
    bit bit_out;
    if (tap_state != RUN_TEST_IDLE) fail("tap not idle before a data scan");
    captured = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    if (!stop_in_update) tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic check_idcode_after_reset();
    logic [63:0] captured;
    tap_idle();
    shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after TAP reset reads %h", captured[31:0]));
  endtask

  task automatic check_bypass(logic [3:0] code);
    logic [63:0] captured;
    logic [63:0] pattern;
    pattern = {$urandom, $urandom};
    tap_instruction(code);
    shift_dr(pattern, 12, captured);
    if (captured[11:0] !== {pattern[10:0], 1'b0}) fail($sformatf("instruction %b is not a one-bit bypass: %h", code, captured[11:0]));
  endtask

  task automatic bist_request(bit value);
    logic [63:0] captured;
    tap_instruction(IR_BIST_CTRL);
    shift_dr({63'h0, value}, 1, captured);
  endtask

  task automatic bist_status(output logic [3:0] status);
    logic [63:0] captured;
    tap_instruction(IR_BIST_STATUS);
    shift_dr(64'h0, 4, captured);
    status = captured[3:0];
  endtask

  // poll BIST_STATUS until its bits under mask equal value
  task automatic bist_wait(logic [3:0] value, logic [3:0] mask, int timeout_ns, output bit running_seen);
    logic [3:0] status;
    real start;
    start = $realtime;
    running_seen = 1'b0;
    forever begin
      bist_status(status);
      if (status[0]) running_seen = 1'b1;
      if ((status & mask) === (value & mask)) break;
      if (status[1] && value[1]) fail($sformatf("BIST finished with BIST_STATUS %b, expected %b", status, value));
      if ($realtime - start > timeout_ns) fail($sformatf("BIST_STATUS reads %b, expected %b under mask %b", status, value, mask));
    end
  endtask

  // done must follow an abort within 20 us, never without aborted, and hold until the request falls
  task automatic bist_abort_check();
    logic [3:0] status;
    bit running_seen;
    real start;
    start = $realtime;
    status = '0;
    while (!status[1]) begin
      if ($realtime - start > 20000) fail($sformatf("BIST_STATUS reads %b 20 us after the abort, not done", status));
      bist_status(status);
      if (status[1] && !status[3]) fail($sformatf("BIST_STATUS reads %b, done without aborted", status));
    end
    note($sformatf("BIST_STATUS %b after %0.0f ns of polling", status, $realtime - start));
    for (int capture = 0; capture < 3; capture++) begin
      if (capture > 0) bist_status(status);
      if ((status & 4'b1011) !== 4'b1010) fail($sformatf("BIST_STATUS reads %b after the abort, expected aborted, done and not running", status));
    end
    apb_expect_soon(STATUS, 32'h15, 32'h17);
    expect_inputs_stopped = 1'b0;
    bist_request(1'b0);
    bist_wait(4'b0000, 4'b1111, 10000, running_seen);
    apb_expect_soon(STATUS, 32'h01, 32'h1F);
  endtask

  // a stuck cell must leave BIST done and not passed
  task automatic bist_stuck_cell(string kind, int word, int bit_index, bit value);
    bit running_seen;
    int macro;
    macro = -1;
    for (int i = 0; i < macro_activity::macro_count; i++) begin
      if (macro_activity::macro_kinds[i] == kind) macro = i;
    end
    if (macro < 0) fail($sformatf("no %s macro reports its accesses, so no cell can be planted", kind));
    note($sformatf("BIST with bit %0d of word %0d stuck at %0d in %s", bit_index, word, value, macro_activity::macro_names[macro]));
    macro_activity::stuck_word = word;
    macro_activity::stuck_bit = bit_index;
    macro_activity::stuck_value = value;
    macro_activity::stuck_macro = macro;
    bist_request(1'b1);
    wait_cycles(30);
    expect_inputs_stopped = 1'b1;
    bist_wait(4'b0010, 4'b1111, 40000, running_seen);
    apb_expect_soon(STATUS, 32'h05, 32'h1F);
    macro_activity::stuck_macro = -1;
    expect_inputs_stopped = 1'b0;
    bist_request(1'b0);
    bist_wait(4'b0000, 4'b1111, 10000, running_seen);
  endtask

  // phases and resets
  task automatic advance_phase();
    phase++;
    if (phase >= PHASES) fail("too many phases");
  endtask

  task automatic release_sync(int level);
    sync_level = level;
  endtask

  function automatic bit phase_complete();
    return det_done[phase] == det_total[phase] && est_sent[phase] == est_total[phase] && smp_sent[phase] == smp_total[phase];
  endfunction

  task automatic wait_phase_complete(int timeout_cycles);
    int waited;
    waited = 0;
    while (!phase_complete()) begin
      control_point();
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("phase %0d incomplete: %0d of %0d estimate beats, %0d of %0d sample beats, %0d of %0d detected beats",
                       phase, est_sent[phase], est_total[phase], smp_sent[phase], smp_total[phase], det_done[phase], det_total[phase]));
      end
    end
    wait_cycles(50);
  endtask

  task automatic wait_det_done(int count, int timeout_cycles);
    int waited;
    waited = 0;
    while (det_done[phase] < count) begin
      control_point();
      waited++;
      if (waited > timeout_cycles) fail($sformatf("only %0d of %0d detected beats arrived", det_done[phase], count));
    end
  endtask

  task automatic wait_est_done(int count, int timeout_cycles);
    int waited;
    waited = 0;
    while (est_done[phase] < count) begin
      control_point();
      waited++;
      if (waited > timeout_cycles) fail($sformatf("only %0d of %0d estimates arrived", est_done[phase], count));
    end
  endtask

  task automatic wait_det_valid(int timeout_cycles);
    int waited;
    waited = 0;
    while (!m_det_tvalid) begin
      control_point();
      waited++;
      if (waited > timeout_cycles) fail("no detected beat became valid");
    end
  endtask

  task automatic assert_core_reset();
    control_point();
    rst_n = 1'b0;
    wait_cycles(3);
    advance_phase();
    est_hold = 1'b0;
    smp_hold = 1'b0;
  endtask

  task automatic release_core_reset();
    control_point();
    rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int low_cycles);
    if (low_cycles >= 3) begin
      assert_core_reset();
      wait_cycles(low_cycles - 3);
      rst_n = 1'b1;
    end else begin
      // shorter than assert_core_reset, which moves the phase on three cycles after rst_n falls
      control_point();
      rst_n = 1'b0;
      wait_cycles(low_cycles);
      rst_n = 1'b1;
      wait_cycles(3 - low_cycles);
      advance_phase();
      est_hold = 1'b0;
      smp_hold = 1'b0;
    end
  endtask

  // stop both drivers right after the sample stream has taken the beat before the wanted one, and offer
  // nothing new until the core reset has taken effect, so that the reset falls exactly there
  function automatic bit smp_next_is(int beat, bit last);
    logic [159:0] entry;
    entry = smp_memory[smp_index];
    return !smp_offer && smp_tail && field_phase(entry) == phase && int'(entry[65:64]) == beat && (!last || entry[74]);
  endfunction

  function automatic bit est_inside();
    logic [159:0] entry;
    entry = est_memory[est_index];
    return est_tail && field_phase(entry) == phase && entry[67:64] != 4'd0 && entry[67:64] < 4'd12;
  endfunction

  task automatic hold_at_smp_beat(int beat, bit last, bit est_busy, int timeout_cycles);
    int waited;
    waited = 0;
    while (!(smp_next_is(beat, last) && (!est_busy || est_inside()))) begin
      control_point();
      waited++;
      if (waited > timeout_cycles) fail($sformatf("the sample stream never stood before beat %0d in mid-packet (offer %0d tail %0d next %h est tail %0d next %h)", beat, smp_offer, smp_tail, smp_memory[smp_index][95:64], est_tail, est_memory[est_index][95:64]));
    end
    est_hold = 1'b1;
    smp_hold = 1'b1;
  endtask

  function automatic bit est_at_sync(int level);
    logic [159:0] entry;
    entry = est_memory[est_index];
    return !est_offer && field_phase(entry) == phase && int'(entry[151:144]) == level;
  endfunction

  function automatic bit smp_held(int level);
    logic [159:0] entry;
    entry = smp_memory[smp_index];
    return !smp_offer && field_phase(entry) == phase && int'(entry[151:144]) == level;
  endfunction

  task automatic wait_smp_held(int level, int timeout_cycles);
    int waited;
    waited = 0;
    while (!smp_held(level)) begin
      control_point();
      waited++;
      if (waited > timeout_cycles) fail($sformatf("the sample stream never stood at hold point %0d", level));
    end
  endtask

  function automatic bit smp_at_sync(int level);
    logic [159:0] entry;
    entry = smp_memory[smp_index];
    return !smp_offer && !smp_tail && field_phase(entry) == phase && int'(entry[151:144]) == level;
  endfunction

  task automatic wait_est_at_sync(int level, int timeout_cycles);
    int waited;
    waited = 0;
    while (!est_at_sync(level)) begin
      control_point();
      waited++;
      if (waited > timeout_cycles) fail($sformatf("the estimate stream never reached sync point %0d", level));
    end
  endtask

  task automatic wait_smp_at_sync(int level, int timeout_cycles);
    int waited;
    waited = 0;
    while (!smp_at_sync(level)) begin
      control_point();
      waited++;
      if (waited > timeout_cycles) fail($sformatf("the sample stream never reached sync point %0d", level));
    end
  endtask

  task automatic wait_smp_stall(int stall_cycles, int timeout_cycles);
    int waited;
    waited = 0;
    while (smp_stalled_cycles < stall_cycles) begin
      control_point();
      waited++;
      if (waited > timeout_cycles) fail("the sample stream did not stall");
    end
  endtask

  // bring-up: all three resets, tck parked
  task automatic bring_up(bit commit);
    #40;
    trst_n = 1'b1;
    tap_state = TEST_LOGIC_RESET;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    wait_cycles(40);
    checks_on = 1'b1;
    wait_cycles(10);
    rst_n = 1'b1;
    tap_idle();
    if (commit) commit_config(0);
  endtask

  task automatic finish_pass();
    int beats;
    beats = 0;
    for (int i = 0; i < PHASES; i++) beats += det_done[i];
    note($sformatf("%0d detected beats checked over %0d phases, %0d cycles", beats, phase + 1, cycle));
    $display("BENCH PASS");
    $finish;
  endtask

  // tests
  task automatic test_workload();
    real restart_latency;
    real tracking_latency;
    real element_cycles;
    junk_when_idle = 1'b0;
    fh_toggle = 1'b1;
    ready_mode = 0;
    bring_up(1'b1);
    wait_phase_complete(200000);

    restart_latency = real'(mark_cycle[2] - mark_cycle[1]);
    tracking_latency = real'(mark_cycle[4] - mark_cycle[3]);
    note($sformatf("estimate to first detected beat: restart %0.0f cycles, tracking %0.0f cycles", restart_latency, tracking_latency));
    $display("FIGURE row_cycles %0.2f", (tracking_latency - restart_latency) / 4.0);

    if (mark_elements[6] <= mark_elements[5]) fail("the steady window holds no element");
    element_cycles = real'(mark_cycle[6] - mark_cycle[5]) / real'(mark_elements[6] - mark_elements[5]);
    $display("FIGURE element_cycles %0.3f", element_cycles);
    $display("FIGURE virus_start_ns %0.1f", mark_time[5]);
    $display("FIGURE virus_end_ns %0.1f", mark_time[6]);
    report_virus((tracking_latency - restart_latency) / 4.0);
    if (element_cycles > 16.05) fail($sformatf("sustained rate of %0.3f cycles an element is slower than 16", element_cycles));
    check_counters(0);
  endtask

  task automatic test_estimates();
    real estimate_cycles;
    int estimates_before;
    int beats_before;
    ready_mode = 0;
    bring_up(1'b1);
    estimates_before = int'(parameters[MISC_BASE + 1]);
    beats_before = int'(parameters[MISC_BASE + 2]);
    wait_det_done(beats_before, 200000);
    estimate_cycles = real'(mark_cycle[2] - mark_cycle[1]) / real'(parameters[MISC_BASE]);
    $display("FIGURE estimate_cycles %0.1f", estimate_cycles);
    if (estimate_cycles > 897.0) fail($sformatf("estimates accepted once every %0.1f cycles, slower than 897", estimate_cycles));

    // chain 0 reads its source factor next to a write-back of chain 1 at one of these offsets
    for (int offset = 0; offset < 17; offset++) begin
      release_sync(2 * offset + 1);
      wait_est_done(estimates_before + 2 * offset + 1, 20000);
      wait_cycles(4 * (24 + offset));
      release_sync(2 * offset + 2);
      wait_det_done(beats_before + 6 * (offset + 1), 20000);
    end
    wait_phase_complete(200000);
    check_counters(0);
  endtask

  task automatic test_traffic();
    int held_beats;
    gap_percent = 15;
    ready_mode = 1;
    ready_percent = 60;
    bring_up(1'b1);

    // the stream stops inside a packet after two elements, and only the first may be applied
    held_beats = int'(parameters[MISC_BASE]);
    wait_smp_held(1, 100000);
    wait_det_done(held_beats, 40000);
    note("sample stream held after the second element of a packet");
    expect_no_output = 1'b1;
    wait_cycles(600);
    if (det_done[phase] != held_beats) fail("the newest element of an open packet was applied before the next element arrived");
    expect_no_output = 1'b0;
    release_sync(1);
    wait_phase_complete(200000);
    check_counters(0);
    apb_expect_soon(STATUS, 32'h1, 32'h1F);
  endtask

  task automatic test_core_reset();
    int pulse_start;
    longint release_cycle;
    gap_percent = 10;
    ready_mode = 1;
    ready_percent = 70;
    bring_up(1'b1);

    // long reset in mid-packet on both streams, with apb writes while it is held
    wait_det_done(20, 40000);
    hold_at_smp_beat(2, 1'b0, 1'b1, 40000);
    note("core reset before beat 2 of an element and inside an estimate");
    assert_core_reset();
    wait_cycles(20);
    program_config(1);
    expect_config_registers(1);
    apb_expect(COMMIT, 32'h2, 32'h2);
    release_core_reset();
    check_counters(0);
    apb_expect_soon(STATUS, 32'h1, 32'h1);

    // short pulse between two pclk edges, with the next packet start waiting to go
    release_sync(1);
    wait_smp_at_sync(255, 100000);
    @(posedge pclk);
    #0.1;
    pulse_start = pclk_edges;
    first_smp_accept = -1;
    note("three-cycle core reset between two pclk edges");
    pulse_core_reset(3);
    release_cycle = cycle;
    if (pclk_edges != pulse_start) fail("the short core reset spanned a pclk edge");
    wait_phase_complete(200000);
    note($sformatf("first sample beat after the short reset accepted %0d cycles after rst_n rose", first_smp_accept - release_cycle));
    check_counters(1);
    expect_config_registers(1);

    // test mode holds both synchronized resets inactive, so the counters and registers keep their values
    note("core and apb resets with test_mode set");
    control_point();
    test_mode = 1'b1;
    rst_n = 1'b0;
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    test_mode = 1'b0;
    wait_cycles(3000);
    apb_expect(STATUS, 32'h1, 32'h1F);
    apb_expect(ESTIMATE_COUNT, parameters[4], 32'hFFFF);
    apb_expect(RESTART_COUNT, parameters[5], 32'hFFFF);
    apb_expect(ELEMENT_COUNT, parameters[6], 32'hFFFF);
    apb_expect(COMMIT, 32'h2, 32'h3);
    expect_config_registers(1);
  endtask

  task automatic test_resume();
    gap_percent = 10;
    ready_mode = 1;
    ready_percent = 80;
    bring_up(1'b1);

    wait_det_done(10, 40000);
    hold_at_smp_beat(1, 1'b0, 1'b1, 40000);
    note("core reset before beat 1 of an element, inside an estimate");
    pulse_core_reset(12);
    check_counters(0);

    release_sync(1);
    wait_det_done(int'(parameters[3]) + 10, 40000);
    hold_at_smp_beat(0, 1'b0, 1'b0, 40000);
    note("core reset between two elements of a packet");
    pulse_core_reset(12);
    check_counters(1);

    release_sync(2);
    wait_det_done(int'(parameters[7]) + 10, 40000);
    hold_at_smp_beat(3, 1'b1, 1'b0, 40000);
    note("core reset before the last beat of a packet");
    pulse_core_reset(12);
    check_counters(2);

    release_sync(3);
    wait_det_done(int'(parameters[11]) + 10, 40000);
    hold_at_smp_beat(3, 1'b0, 1'b1, 40000);
    note("core reset before beat 3 of an element, inside an estimate");
    pulse_core_reset(12);
    wait_phase_complete(200000);
    check_counters(3);
  endtask

  // after the case's last phase, since a COMMIT at the first edge sends the reset values to the core
  task automatic apb_first_access();
    logic [31:0] data;
    bit error;
    int misses;

    // access phase at the last edge of the reset
    note("apb transfers whose access phase falls in the apb reset");
    apb_reset_then_access(1, 1'b1, CTRL, 32'h0, data, error);
    apb_expect(CTRL, 32'h3, 32'h3);
    apb_reset_then_access(1, 1'b1, COMMIT, 32'h1, data, error);
    apb_expect(COMMIT, 32'h0, 32'h3);

    // access phase at the first edge out of reset, with every transfer checked before the test fails
    note("apb transfers whose access phase is the first edge out of the apb reset");
    misses = 0;
    apb_reset_then_access(2, 1'b1, CTRL, 32'h1, data, error);
    apb_read(CTRL, data);
    if (error !== 1'b0 || data[1:0] !== 2'h1) begin
      $display("error: write of 1 to CTRL: pslverr %0d, CTRL then reads %h", error, data);
      misses++;
    end
    apb_reset_then_access(2, 1'b1, NOISE_VAR, 32'h2_5A5A, data, error);
    apb_read(NOISE_VAR, data);
    if (error !== 1'b0 || data[17:0] !== 18'h2_5A5A) begin
      $display("error: write of 25a5a to NOISE_VAR: pslverr %0d, NOISE_VAR then reads %h", error, data);
      misses++;
    end
    apb_reset_then_access(2, 1'b0, VERSION, 32'h0, data, error);
    if (error !== 1'b0 || data !== 32'h0001_0000) begin
      $display("error: read of VERSION: prdata %h, pslverr %0d", data, error);
      misses++;
    end
    apb_reset_then_access(2, 1'b0, 12'h030, 32'h0, data, error);
    if (error !== 1'b1 || data !== 32'h0) begin
      $display("error: read of unlisted address 030: prdata %h, pslverr %0d", data, error);
      misses++;
    end
    apb_reset_then_access(2, 1'b1, 12'h030, 32'hFFFF_FFFF, data, error);
    if (error !== 1'b1) begin
      $display("error: write of unlisted address 030: pslverr %0d", error);
      misses++;
    end
    apb_reset_then_access(2, 1'b1, COMMIT, 32'h1, data, error);
    apb_read(COMMIT, data);
    if (error !== 1'b0 || data[1] !== 1'b1) begin
      $display("error: write of 1 to COMMIT: pslverr %0d, COMMIT then reads %h", error, data);
      misses++;
    end
    if (misses != 0) fail($sformatf("%0d transfers at the first pclk edge out of the apb reset went wrong", misses));
    apb_expect_soon(COMMIT, 32'h2, 32'h3);
  endtask

  task automatic test_apb_reset();
    gap_percent = 10;
    ready_mode = 1;
    ready_percent = 70;
    bring_up(1'b1);

    wait_det_done(30, 40000);
    note("apb reset in mid-traffic");
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge pclk);
    apb_write(CTRL, 32'h1);
    apb_expect(CTRL, 32'h1, 32'h3);
    apb_expect(VERSION, 32'h0001_0000);
    apb_expect(BETA, 32'h0);
    apb_expect(ALPHA, 32'h0);
    apb_expect(ALPHA_SIGMA, 32'h0);
    apb_expect(SIGMA, 32'h0);
    apb_expect(NOISE_VAR, 32'h0);
    apb_expect(COMMIT, 32'h0, 32'h3);
    apb_expect_soon(STATUS, 32'h1, 32'h1F);
    wait_phase_complete(200000);
    check_counters(0);

    // nothing committed since the apb reset, so a core reset leaves the core without a configuration
    note("core reset with an empty holding register");
    pulse_core_reset(10);
    expect_est_stopped = 1'b1;
    wait_cycles(3000);
    apb_expect_soon(STATUS, 32'h0, 32'h1);
    expect_est_stopped = 1'b0;
    commit_config(1);
    wait_phase_complete(200000);
    check_counters(1);
    apb_first_access();
  endtask

  task automatic test_bist();
    logic [3:0] status;
    bit running_seen;
    longint bist_reads [macro_activity::MACROS];
    longint bist_writes [macro_activity::MACROS];
    int depth;
    gap_percent = 10;
    ready_mode = 1;
    ready_percent = 80;
    bring_up(1'b0);

    // tap straight after its reset with tck parked
    check_idcode_after_reset();
    check_bypass(IR_BYPASS);
    check_bypass(4'b0101);
    tap_instruction(IR_IDCODE);
    check_idcode_after_reset();
    bist_status(status);
    if (status !== 4'b0000) fail($sformatf("BIST_STATUS reads %b before any run", status));
    commit_config(0);
    wait_phase_complete(200000);
    check_counters(0);

    // a full run, in which march c- reads and writes each word of every macro five times
    note("BIST requested");
    for (int i = 0; i < macro_activity::macro_count; i++) begin
      bist_reads[i] = macro_activity::macro_reads[i];
      bist_writes[i] = macro_activity::macro_writes[i];
    end
    bist_request(1'b1);
    wait_cycles(30);
    expect_inputs_stopped = 1'b1;
    bist_wait(4'b0110, 4'b1111, 40000, running_seen);
    if (macro_activity::macro_count != 11) fail($sformatf("%0d macros report their accesses, not 11", macro_activity::macro_count));
    for (int i = 0; i < macro_activity::macro_count; i++) begin
      bist_reads[i] = macro_activity::macro_reads[i] - bist_reads[i];
      bist_writes[i] = macro_activity::macro_writes[i] - bist_writes[i];
      depth = (macro_activity::macro_kinds[i] == "fakeram7_64x256") ? 64 : 256;
      if (bist_reads[i] < 5 * depth || bist_writes[i] < 5 * depth) begin
        fail($sformatf("BIST made %0d reads and %0d writes in %s, expected at least %0d of each",
                       bist_reads[i], bist_writes[i], macro_activity::macro_names[i], 5 * depth));
      end
    end
    if (!running_seen) note("running was not seen between polls");
    apb_expect_soon(STATUS, 32'h0D, 32'h1F);
    apb_expect_soon(ESTIMATE_COUNT, 32'h0, 32'hFFFF);
    apb_expect_soon(RESTART_COUNT, 32'h0, 32'hFFFF);
    apb_expect_soon(ELEMENT_COUNT, 32'h0, 32'hFFFF);
    apb_expect(STATUS, 32'h0D, 32'h1F);
    advance_phase();
    expect_inputs_stopped = 1'b0;
    bist_request(1'b0);
    bist_wait(4'b0000, 4'b1111, 10000, running_seen);
    wait_phase_complete(200000);
    check_counters(1);

    // tap reset in the middle of a run, tck parked
    note("TAP reset in the middle of BIST");
    bist_request(1'b1);
    wait_cycles(30);
    expect_inputs_stopped = 1'b1;
    bist_wait(4'b0001, 4'b0001, 10000, running_seen);
    advance_phase();
    wait_cycles(300);
    expect_inputs_stopped = 1'b0;
    tap_reset_parked();
    check_idcode_after_reset();
    bist_status(status);
    if (status !== 4'b0000) fail($sformatf("BIST_STATUS reads %b after the TAP reset", status));
    wait_phase_complete(200000);
    check_counters(2);

    // core reset in the middle of a run
    note("core reset in the middle of BIST");
    bist_request(1'b1);
    wait_cycles(30);
    expect_inputs_stopped = 1'b1;
    bist_wait(4'b0001, 4'b0001, 10000, running_seen);
    wait_cycles(300);
    pulse_core_reset(20);
    bist_wait(4'b1000, 4'b1101, 10000, running_seen);
    wait_cycles(3000);
    bist_status(status);
    if (status[0] !== 1'b0 || status[3] !== 1'b1) fail($sformatf("BIST_STATUS reads %b well after the abort, expected aborted and not running", status));
    expect_inputs_stopped = 1'b0;
    bist_request(1'b0);
    bist_wait(4'b0000, 4'b1111, 10000, running_seen);
    wait_phase_complete(200000);
    check_counters(3);

    // one stuck cell in each kind of macro
    bist_stuck_cell("fakeram_256x64", 200, 17, 1'b1);
    bist_stuck_cell("fakeram_256x128", 0, 127, 1'b0);
    bist_stuck_cell("fakeram7_64x256", 63, 250, 1'b0);
  endtask

  task automatic test_bist_traffic();
    bit running_seen;
    gap_percent = 10;
    ready_mode = 1;
    ready_percent = 60;
    bring_up(1'b1);

    // tap reset with tck parked leaves traffic alone
    wait_det_done(20, 40000);
    note("TAP reset in mid-traffic");
    tap_reset_parked();
    check_idcode_after_reset();

    // hold a detected beat, then request BIST
    wait_det_done(60, 40000);
    ready_mode = 2;
    wait_det_valid(4000);
    note("BIST requested with a detected beat waiting");
    bist_request(1'b1);
    wait_cycles(30);
    expect_inputs_stopped = 1'b1;
    if (!m_det_tvalid) fail("the waiting detected beat was withdrawn by the BIST request");
    stop_after_next_beat = 1'b1;
    ready_mode = 1;
    bist_wait(4'b0110, 4'b1111, 40000, running_seen);
    if (!expect_no_output) fail("the waiting detected beat was not accepted");
    advance_phase();
    expect_inputs_stopped = 1'b0;
    expect_no_output = 1'b0;
    bist_request(1'b0);
    bist_wait(4'b0000, 4'b1111, 10000, running_seen);
    wait_phase_complete(200000);
    check_counters(0);
  endtask

  task automatic test_slots();
    ready_mode = 0;
    bring_up(1'b1);

    // ring full: the estimates are held back
    wait_smp_stall(3000, 40000);
    if (det_done[phase] != 0) fail("detected beats without an estimate");
    note($sformatf("sample stream stalled after %0d elements", smp_sent[phase] / 4));
    if (smp_sent[phase] > 4 * 256 + 8) fail("the sample stream took more elements than the ring holds");
    release_sync(1);
    wait_det_done(int'(parameters[MISC_BASE]), 100000);

    // packet queue full: the sample stream opens more than 64 slots
    release_sync(2);
    wait_smp_stall(3000, 40000);
    note($sformatf("sample stream stalled after %0d packets", smp_packets[phase] - int'(parameters[MISC_BASE + 1])));
    if (smp_packets[phase] - int'(parameters[MISC_BASE + 1]) > 66) fail("the sample stream opened more packets than the queue holds");
    release_sync(3);
    wait_phase_complete(200000);
    check_counters(0);
  endtask

  task automatic test_config();
    logic [31:0] data;
    bit resend_held;
    gap_percent = 5;
    ready_mode = 1;
    ready_percent = 80;
    bring_up(1'b0);
    expect_est_stopped = 1'b1;

    // reset values and the address map
    apb_expect(VERSION, 32'h0001_0000);
    apb_expect(CTRL, 32'h3);
    apb_expect(BETA, 32'h0);
    apb_expect(ALPHA, 32'h0);
    apb_expect(ALPHA_SIGMA, 32'h0);
    apb_expect(SIGMA, 32'h0);
    apb_expect(NOISE_VAR, 32'h0);
    apb_expect(COMMIT, 32'h0);
    apb_expect(STATUS, 32'h0);
    apb_expect(RESTART_COUNT, 32'h0);
    apb_expect(ESTIMATE_COUNT, 32'h0);
    apb_expect(ELEMENT_COUNT, 32'h0);
    apb_read(12'h030, data, 1'b1);
    if (data !== 32'h0) fail("an unmapped read returns data");
    apb_read(12'hFFC, data, 1'b1);
    if (data !== 32'h0) fail("an unmapped read returns data");
    apb_read(12'h100, data, 1'b1);
    apb_write(12'h030, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h804, 32'h0, 1'b1);
    apb_write(VERSION, 32'h1234_5678);
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(ELEMENT_COUNT, 32'hFFFF);
    apb_expect(VERSION, 32'h0001_0000);
    apb_expect(STATUS, 32'h0);
    apb_expect(ELEMENT_COUNT, 32'h0);
    apb_expect(CTRL, 32'h3, 32'h3);
    apb_write(BETA | 12'h3, 32'h0002_5A5A);
    apb_expect(BETA | 12'h1, 32'h0002_5A5A, 32'h3FFFF);
    apb_expect(BETA, 32'h0002_5A5A, 32'h3FFFF);
    apb_write(SIGMA, 32'hFFFF_FFFF);
    apb_expect(SIGMA, 32'h3FFFF, 32'h3FFFF);

    // no estimate before the first commit
    wait_cycles(2000);
    apb_expect(STATUS, 32'h0, 32'h1);
    expect_est_stopped = 1'b0;
    commit_config(0);
    apb_expect_soon(STATUS, 32'h1, 32'h1);

    // a new bundle between estimates, while earlier ones are still running
    for (int level = 1; level <= 3; level++) begin
      wait_est_at_sync(level, 100000);
      commit_config(level);
      release_sync(level);
    end
    wait_phase_complete(200000);
    check_counters(0);

    // an apb reset empties the holding register first, so that nothing else is pending during the core reset
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    apb_expect(COMMIT, 32'h0, 32'h3);
    note("commits during a core reset");
    assert_core_reset();
    wait_cycles(10);
    program_config(4);
    apb_write(COMMIT, 32'h1);
    apb_expect(COMMIT, 32'h3, 32'h3);
    program_config(5);
    apb_write(COMMIT, 32'h1, 1'b1);
    apb_expect(COMMIT, 32'h3, 32'h3);
    expect_config_registers(5);
    release_core_reset();
    apb_expect_soon(COMMIT, 32'h2, 32'h3);
    apb_expect_soon(STATUS, 32'h1, 32'h1);
    wait_phase_complete(200000);
    check_counters(1);
    expect_config_registers(5);

    // a second core reset that starts while the automatic resend is on its way holds that transfer pending,
    // and the commit made then fails; the gap between the resets is swept because the crossing takes some pclk edges
    note("core reset during the resend after a core reset");
    resend_held = 1'b0;
    for (int gap = 1; gap <= 3 && !resend_held; gap++) begin
      control_point();
      rst_n = 1'b0;
      wait_cycles(20);
      @(posedge pclk);
      #0.5;
      rst_n = 1'b1;
      repeat (gap) @(posedge pclk);
      #1;
      rst_n = 1'b0;
      repeat (20) @(posedge pclk);
      apb_read(COMMIT, data);
      if (data[0]) begin
        note($sformatf("resend pending through a core reset that began %0d pclk edges after the previous one ended", gap));
        resend_held = 1'b1;
        apb_write(COMMIT, 32'h1, 1'b1);
        apb_expect(COMMIT, 32'h3, 32'h3);
      end
      control_point();
      rst_n = 1'b1;
      apb_expect_soon(COMMIT, 32'h2, 32'h3);
      apb_expect_soon(STATUS, 32'h1, 32'h1);
    end
    if (!resend_held) fail("no resend was pending during a core reset that followed another");
    advance_phase();
    wait_phase_complete(200000);
    check_counters(2);
    expect_config_registers(5);
  endtask

  task automatic test_bist_abort();
    logic [63:0] captured;
    bit running_seen;
    longint stop_cycle;
    gap_percent = 10;
    ready_mode = 1;
    ready_percent = 80;
    bring_up(1'b1);
    wait_phase_complete(200000);
    check_counters(0);

    // march c- cut by the shortest core reset
    note("two-cycle core reset in the middle of BIST");
    bist_request(1'b1);
    wait_cycles(30);
    expect_inputs_stopped = 1'b1;
    bist_wait(4'b0001, 4'b0001, 10000, running_seen);
    wait_cycles(300);
    pulse_core_reset(2);
    bist_abort_check();

    // the engine still waits for a held detected beat, so the memories are not taken yet
    wait_det_done(10, 40000);
    ready_mode = 2;
    wait_det_valid(4000);
    note("six-cycle core reset while BIST waits for a held detected beat");
    bist_request(1'b1);
    wait_cycles(30);
    expect_inputs_stopped = 1'b1;
    bist_wait(4'b0001, 4'b0001, 10000, running_seen);
    if (!m_det_tvalid) fail("the held detected beat was withdrawn before the core reset");
    pulse_core_reset(6);
    ready_mode = 1;
    bist_abort_check();
    wait_phase_complete(200000);
    check_counters(2);

    // request rising while the core is in reset
    note("BIST requested during a core reset");
    tap_instruction(IR_BIST_CTRL);
    assert_core_reset();
    expect_inputs_stopped = 1'b1;
    shift_dr(64'h1, 1, captured);
    wait_cycles(20);
    release_core_reset();
    bist_abort_check();
    wait_phase_complete(200000);
    check_counters(3);

    // IEEE 1149.1 latches the request on the falling edge of tck in Update-DR, and tck may stop low there
    note("BIST requested with tck stopped low in Update-DR");
    tap_instruction(IR_BIST_CTRL);
    shift_dr(64'h1, 1, captured, 1'b1);
    stop_cycle = cycle;
    apb_expect_soon(STATUS, 32'h02, 32'h02, 8000);
    expect_inputs_stopped = 1'b1;
    apb_expect_soon(STATUS, 32'h0D, 32'h1F, 8000);
    note($sformatf("BIST done and passed %0d cycles after tck stopped", cycle - stop_cycle));
    if (cycle - stop_cycle < 2560) fail($sformatf("BIST finished %0d cycles after the request, faster than March C-", cycle - stop_cycle));
    expect_inputs_stopped = 1'b0;
    tap_idle();
    bist_request(1'b0);
    bist_wait(4'b0000, 4'b1111, 10000, running_seen);
    apb_expect_soon(STATUS, 32'h01, 32'h1F);
  endtask

  // watchdog
  initial begin
    if (!$value$plusargs("limit_ns=%f", limit_ns)) limit_ns = 100000.0;
    #(limit_ns);
    fail("watchdog: the run did not finish in time");
  end

  task automatic load_case();
    string prefix;
    int current;
    for (int i = 0; i < EST_DEPTH; i++) est_memory[i] = {1'b1, 159'h0};
    for (int i = 0; i < SMP_DEPTH; i++) smp_memory[i] = {1'b1, 159'h0};
    for (int i = 0; i < DET_DEPTH; i++) det_memory[i] = {1'b1, 159'h0};
    for (int i = 0; i < PAR_DEPTH; i++) parameters[i] = 32'hFFFF_FFFF;
    prefix = {"tests/cases/", case_name};
    $readmemh({prefix, "_est.hex"}, est_memory);
    $readmemh({prefix, "_smp.hex"}, smp_memory);
    $readmemh({prefix, "_det.hex"}, det_memory);
    $readmemh({prefix, "_par.hex"}, parameters);
    if (est_memory[0][159] || smp_memory[0][159] || det_memory[0][159] || parameters[0] === 32'hFFFF_FFFF) begin
      fail($sformatf("case %s is missing or empty", case_name));
    end
    if (!est_memory[EST_DEPTH - 1][159] || !smp_memory[SMP_DEPTH - 1][159] || !det_memory[DET_DEPTH - 1][159]) begin
      fail($sformatf("case %s is longer than the bench holds", case_name));
    end
    for (int i = 0; !est_memory[i][159]; i++) est_total[field_phase(est_memory[i])]++;
    for (int i = 0; !smp_memory[i][159]; i++) smp_total[field_phase(smp_memory[i])]++;
    for (int i = 0; !det_memory[i][159]; i++) det_total[field_phase(det_memory[i])]++;
  endtask

  initial begin
    cycle = 0;
    phase = 0;
    sync_level = 0;
    checks_on = 1'b0;
    est_index = 0;
    smp_index = 0;
    det_index = 0;
    est_offer = 1'b0;
    smp_offer = 1'b0;
    est_tail = 1'b0;
    smp_tail = 1'b0;
    est_hold = 1'b0;
    smp_hold = 1'b0;
    est_gap = 0;
    smp_gap = 0;
    gap_percent = 0;
    ready_mode = 0;
    ready_percent = 100;
    junk_when_idle = 1'b1;
    fh_toggle = 1'b0;
    fh_count = 0;
    rst_seen = '0;
    elements_seen = 0;
    virus_open = 1'b0;
    virus_closed = 1'b0;
    factor_macro = -1;
    factor_writes_seen = 0;
    fh_in_before = '0;
    fh_out_before = '0;
    for (int i = 0; i < 512; i++) begin
      fh_in_missed[i] = 0;
      fh_out_missed[i] = 0;
    end
    smp_accepted_count = 0;
    expect_inputs_stopped = 1'b0;
    expect_est_stopped = 1'b0;
    expect_no_output = 1'b0;
    stop_after_next_beat = 1'b0;
    det_waiting = 1'b0;
    smp_stalled_cycles = 0;
    first_smp_accept = -1;
    tap_state = TEST_LOGIC_RESET;
    tdo_checked = 1'b0;
    pclk_edges = 0;
    for (int i = 0; i < PHASES; i++) begin
      est_total[i] = 0;
      smp_total[i] = 0;
      det_total[i] = 0;
      est_sent[i] = 0;
      smp_sent[i] = 0;
      est_done[i] = 0;
      smp_packets[i] = 0;
      det_done[i] = 0;
    end
    for (int i = 0; i < MARKERS; i++) begin
      mark_cycle[i] = 0;
      mark_time[i] = 0.0;
      mark_elements[i] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      case_name = $sformatf("%s_%0d", test_name, seed);
    end else begin
      seed = 1;
      case_name = test_name;
    end

    // these tests run on the traffic of another test's case
    case (test_name)
      "bist_abort": case_name = "bist";
      default: ;
    endcase
    void'($urandom(seed));
    load_case();
    note($sformatf("test %s, case %s, clk period %0.4f ns", test_name, case_name, period_ns));

    case (test_name)
      "workload": test_workload();
      "estimates": test_estimates();
      "traffic": test_traffic();
      "core_reset": test_core_reset();
      "resume": test_resume();
      "apb_reset": test_apb_reset();
      "bist": test_bist();
      "bist_traffic": test_bist_traffic();
      "slots": test_slots();
      "config": test_config();
      "bist_abort": test_bist_abort();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
