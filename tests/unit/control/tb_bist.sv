`timescale 1ns/1ps

module tb_bist;

  logic          clk = 1'b0;
  logic          clear = 1'b1;
  logic          bist_request = 1'b0;
  logic          det_idle = 1'b1;
  logic          stream_stop;
  logic          bist_clear;
  logic          bist_active;
  logic          bist_ce;
  logic          bist_we;
  logic [7:0]    bist_addr;
  logic          bist_data;
  logic [3:0]    bist_status;
  logic [255:0]  sample_rdata;
  logic [383:0]  factor_rdata;
  logic [1023:0] combining_rdata;
  logic [255:0]  sample_seen;
  logic [383:0]  factor_seen;
  logic [1023:0] combining_seen;

  logic          ce = 1'b0;
  logic          we = 1'b0;
  logic [7:0]    addr = '0;
  int            errors = 0;
  int            cycle = 0;

  // fault injection on the read data
  logic [7:0]    read_address;
  logic          fault_on = 1'b0;
  int            fault_bit;
  logic          fault_value;
  logic [7:0]    fault_address;
  logic          garble_high = 1'b0;

  logic          running;
  logic          done;
  logic          passed;
  logic          aborted;
  logic          done_before;
  logic          passed_before;

  assign running = bist_status[0];
  assign done = bist_status[1];
  assign passed = bist_status[2];
  assign aborted = bist_status[3];

  always #0.5086 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar m = 0; m < 4; m++) begin : g_sample
    mmse_sram_256x64 u_sram (
      .clk (clk), .ce (ce), .we (we), .addr (addr), .wdata ('0), .rdata (sample_rdata[64*m +: 64]),
      .bist_active (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data)
    );
  end

  for (genvar m = 0; m < 3; m++) begin : g_factor
    mmse_sram_256x128 u_sram (
      .clk (clk), .ce (ce), .we (we), .addr (addr), .wdata ('0), .rdata (factor_rdata[128*m +: 128]),
      .bist_active (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data)
    );
  end

  for (genvar m = 0; m < 4; m++) begin : g_combining
    mmse_sram_64x256 u_sram (
      .clk (clk), .ce (ce), .we (we), .addr (addr[5:0]), .wdata ('0), .rdata (combining_rdata[256*m +: 256]),
      .bist_active (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data)
    );
  end

  always @(posedge clk) begin
    if (bist_active && bist_ce && !bist_we) begin
      read_address <= bist_addr;
    end
  end

  always_comb begin
    logic [1663:0] word;
    word = {combining_rdata, factor_rdata, sample_rdata};
    if (fault_on && read_address == fault_address) begin
      word[fault_bit] = fault_value;
    end
    if (garble_high && read_address >= 8'd64) begin
      word[1663:640] = ~word[1663:640];
    end
    {combining_seen, factor_seen, sample_seen} = word;
  end

  mmse_bist u_bist (
    .clk             (clk),
    .clear           (clear),
    .bist_request    (bist_request),
    .det_idle        (det_idle),
    .stream_stop     (stream_stop),
    .bist_clear      (bist_clear),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .sample_rdata    (sample_seen),
    .factor_rdata    (factor_seen),
    .combining_rdata (combining_seen),
    .bist_status     (bist_status)
  );

  // passed settles before done rises and holds while done is 1
  always @(posedge clk) begin
    done_before <= done;
    passed_before <= passed;
    if (!clear && done && done_before && passed !== passed_before) begin
      $display("ERROR passed changed while done was 1");
      errors++;
    end
    if (!clear && done && !done_before && passed !== passed_before) begin
      $display("ERROR passed changed in the cycle that done rose");
      errors++;
    end
    if (bist_active !== bist_clear) begin
      $display("ERROR bist_active and bist_clear differ");
      errors++;
    end
    if (bist_active && !stream_stop) begin
      $display("ERROR memories taken while the streams run");
      errors++;
    end
  end

  task automatic expect_equal(string what, logic [31:0] actual, logic [31:0] expected);
    if (actual !== expected) begin
      $display("ERROR %s: %h, expected %h", what, actual, expected);
      errors++;
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // the request is a tck-domain level, so it changes away from clk edges
  task automatic set_request(logic value);
    #0.37;
    bist_request = value;
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    #0.1;
    clear = 1'b1;
    cycles(length);
    clear = 1'b0;
  endtask

  task automatic wait_done(output int taken_cycle, output int done_cycle);
    int start;
    start = cycle;
    taken_cycle = -1;
    done_cycle = -1;
    while (cycle - start < 4000 && !done) begin
      if (bist_active && taken_cycle < 0) begin
        taken_cycle = cycle;
      end
      cycles(1);
    end
    if (done) begin
      done_cycle = cycle;
    end
  endtask

  task automatic release_request();
    set_request(1'b0);
    cycles(4);
    expect_equal("status after the request falls", bist_status, 4'b0000);
    expect_equal("memories released", bist_active, 0);
    expect_equal("streams released", stream_stop, 0);
  endtask

  task automatic full_run(string what, logic expect_pass);
    int taken_cycle;
    int done_cycle;
    set_request(1'b1);
    wait_done(taken_cycle, done_cycle);
    if (done_cycle < 0) begin
      $display("ERROR %s: no done", what);
      errors++;
    end else begin
      $display("%s: memories taken for %0d cycles, passed %0d", what, done_cycle - taken_cycle, passed);
    end
    expect_equal({what, ": passed"}, passed, expect_pass);
    expect_equal({what, ": aborted"}, aborted, 0);
    cycles(200);
    expect_equal({what, ": status held"}, bist_status, {1'b0, expect_pass, 2'b10});
    expect_equal({what, ": streams held"}, stream_stop, 1);
    release_request();
  endtask

  initial begin
    int taken_cycle;
    int done_cycle;

    // after reset the streams wait for the synchronized request at 0
    cycles(5);
    expect_equal("stream_stop in reset", stream_stop, 1);
    clear = 1'b0;
    expect_equal("stream_stop in the first cycle after reset", stream_stop, 1);
    cycles(2);
    expect_equal("stream_stop after reset", stream_stop, 0);
    expect_equal("status after reset", bist_status, 4'b0000);
    expect_equal("memory port after reset", {bist_active, bist_clear, bist_ce, bist_we}, 0);

    // the memories are taken only once the egress is idle
    det_idle = 1'b0;
    set_request(1'b1);
    cycles(4);
    expect_equal("stream_stop on request", stream_stop, 1);
    expect_equal("running on request", running, 1);
    cycles(100);
    expect_equal("memories kept while a beat is in flight", bist_active, 0);
    det_idle = 1'b1;
    wait_done(taken_cycle, done_cycle);
    $display("good memories: taken after the egress went idle, %0d cycles to done", done_cycle - taken_cycle);
    if (done_cycle - taken_cycle < 2560 || done_cycle - taken_cycle > 2600) begin
      $display("ERROR run length %0d cycles", done_cycle - taken_cycle);
      errors++;
    end
    expect_equal("good memories: passed", passed, 1);
    cycles(50);
    expect_equal("good memories: status held", bist_status, 4'b0110);
    release_request();

    // the run leaves every word at 0
    ce = 1'b1;
    for (int a = 0; a < 256; a++) begin
      addr = a[7:0];
      cycles(1);
      if (a > 0 && ({factor_rdata, sample_rdata} !== '0 || (a <= 64 && combining_rdata !== '0))) begin
        $display("ERROR word %0d not 0 after the run", a - 1);
        errors++;
      end
    end
    ce = 1'b0;

    // read faults, one macro of each kind
    fault_on = 1'b1;
    fault_bit = 64 * 2 + 17;
    fault_value = 1'b1;
    fault_address = 8'd200;
    full_run("sample macro 2, bit 17 stuck at 1, word 200", 1'b0);
    fault_bit = 256 + 128 * 1 + 127;
    fault_value = 1'b0;
    fault_address = 8'd0;
    full_run("factor macro 1, bit 127 stuck at 0, word 0", 1'b0);
    fault_bit = 640 + 256 * 3 + 250;
    fault_value = 1'b0;
    fault_address = 8'd63;
    full_run("combining macro 3, bit 250 stuck at 0, word 63", 1'b0);
    fault_bit = 640 + 0;
    fault_value = 1'b1;
    fault_address = 8'd17;
    full_run("combining macro 0, bit 0 stuck at 1, word 17", 1'b0);
    fault_on = 1'b0;

    // the combining macros are not judged above word 63
    garble_high = 1'b1;
    full_run("combining data garbled above word 63", 1'b1);
    garble_high = 1'b0;

    // a core reset in the run aborts it, and nothing restarts while the request stays 1
    set_request(1'b1);
    cycles(1200);
    expect_equal("mid-run: memories taken", bist_active, 1);
    core_reset(3);
    expect_equal("after the reset: memories free", bist_active, 0);
    expect_equal("after the reset: streams stopped", stream_stop, 1);
    cycles(1);
    expect_equal("after the reset: aborted first", bist_status, 4'b1000);
    cycles(1);
    expect_equal("after the reset: done a cycle after aborted", bist_status, 4'b1010);
    cycles(6000);
    expect_equal("no restart: memories free", bist_active, 0);
    expect_equal("no restart: streams stopped", stream_stop, 1);
    expect_equal("no restart: aborted and done held", bist_status, 4'b1010);
    release_request();
    full_run("run after an abort", 1'b1);

    // a core reset while done is held also reports aborted, then done again
    set_request(1'b1);
    wait_done(taken_cycle, done_cycle);
    core_reset(2);
    cycles(1);
    expect_equal("reset after done: aborted first", bist_status, 4'b1000);
    cycles(1);
    expect_equal("reset after done: aborted and done", bist_status, 4'b1010);
    expect_equal("reset after done: streams stopped", stream_stop, 1);
    release_request();

    // a request raised during a core reset is reported aborted and does not start
    core_reset(20);
    set_request(1'b1);
    core_reset(20);
    cycles(1);
    expect_equal("request across reset: aborted first", bist_status, 4'b1000);
    cycles(1);
    expect_equal("request across reset: aborted and done", bist_status, 4'b1010);
    cycles(100);
    expect_equal("request across reset: memories free", bist_active, 0);
    release_request();

    // the request falling mid-run stops it without a result
    set_request(1'b1);
    cycles(800);
    expect_equal("early stop: memories taken", bist_active, 1);
    release_request();

    // the request falling before the egress is idle
    det_idle = 1'b0;
    set_request(1'b1);
    cycles(20);
    release_request();
    det_idle = 1'b1;

    // a request raised in the first cycle after reset is new and runs
    clear = 1'b1;
    cycles(3);
    clear = 1'b0;
    bist_request = 1'b1;
    cycles(3);
    expect_equal("request right after reset: streams stopped", stream_stop, 1);
    expect_equal("request right after reset: running", bist_status, 4'b0001);
    wait_done(taken_cycle, done_cycle);
    expect_equal("request right after reset: passed", bist_status, 4'b0110);
    release_request();
    full_run("run after all resets", 1'b1);

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
