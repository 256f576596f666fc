`timescale 1ns/1ps

module xprop_tb;

  localparam int CONTROLS = 32;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          tck = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          trst_n = 1'b1;

  logic [63:0]   s_smp_tdata = '0;
  logic [8:0]    s_smp_tuser = '0;
  logic          s_smp_tlast = 1'b0;
  logic          s_smp_tvalid = 1'b0;
  logic [63:0]   s_est_tdata = '0;
  logic [19:0]   s_est_tuser = '0;
  logic          s_est_tlast = 1'b0;
  logic          s_est_tvalid = 1'b0;
  logic          m_det_tready = 1'b1;
  logic [511:0]  fh_in = '0;
  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic          pwrite = 1'b0;
  logic [11:0]   paddr = '0;
  logic [31:0]   pwdata = '0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [16:0]   scan_in = '0;

  wire           s_smp_tready;
  wire           s_est_tready;
  wire [63:0]    m_det_tdata;
  wire [7:0]     m_det_tuser;
  wire           m_det_tlast;
  wire           m_det_tvalid;
  wire [511:0]   fh_out;
  wire [31:0]    prdata;
  wire           pready;
  wire           pslverr;
  wire           tdo;
  wire [16:0]    scan_out;

  itzehoe_mmse dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_smp_tdata(s_smp_tdata),
    .s_smp_tuser(s_smp_tuser),
    .s_smp_tlast(s_smp_tlast),
    .s_smp_tvalid(s_smp_tvalid),
    .s_smp_tready(s_smp_tready),
    .s_est_tdata(s_est_tdata),
    .s_est_tuser(s_est_tuser),
    .s_est_tlast(s_est_tlast),
    .s_est_tvalid(s_est_tvalid),
    .s_est_tready(s_est_tready),
    .m_det_tdata(m_det_tdata),
    .m_det_tuser(m_det_tuser),
    .m_det_tlast(m_det_tlast),
    .m_det_tvalid(m_det_tvalid),
    .m_det_tready(m_det_tready),
    .fh_in(fh_in),
    .fh_out(fh_out),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.5086 clk = ~clk;
  always #5 pclk = ~pclk;
  always #20 tck = ~tck;

  // control outputs, one bit each
  wire [CONTROLS-1:0] control = {scan_out, tdo, pslverr, pready, m_det_tuser, m_det_tlast, m_det_tvalid,
                                 s_est_tready, s_smp_tready};

  function automatic string control_name(int index);
    case (index)
      0: return "s_smp_tready";
      1: return "s_est_tready";
      2: return "m_det_tvalid";
      3: return "m_det_tlast";
      12: return "pready";
      13: return "pslverr";
      14: return "tdo";
      default: begin
        if (index < 12) begin
          return $sformatf("m_det_tuser[%0d]", index - 4);
        end
        return $sformatf("scan_out[%0d]", index - 15);
      end
    endcase
  endfunction

  bit          armed = 1'b0;
  string       phase = "power-up";
  int          samples = 0;
  int          unknown_count [CONTROLS];
  real         first_unknown [CONTROLS];
  string       first_phase [CONTROLS];

  function automatic bit is_known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // sample between edges, after the cells have settled
  always @(negedge clk) begin
    if (armed) begin
      #0.1;
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (!is_known(control[index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
            first_phase[index] = phase;
          end
          unknown_count[index]++;
        end
      end
    end
  end

  int start_unknown = 0;
  int failed = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
    end

    // the start must be four-state, or the run proves nothing
    #0.2;
    for (int index = 0; index < CONTROLS; index++) begin
      if (!is_known(control[index])) begin
        start_unknown++;
      end
    end
    $display("xprop: %0d of %0d control bits unknown before reset", start_unknown, CONTROLS);

    // power-up: every reset low with the clocks running; trst_n falls here so that the TAP's asynchronous reset sees an edge
    trst_n = 1'b0;
    #20 trst_n = 1'b1;
    repeat (8) @(posedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    repeat (2) @(posedge tck);
    armed = 1'b1;
    phase = "after power-up resets";
    repeat (200) @(posedge clk);

    phase = "during and after rst_n alone";
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    phase = "during and after presetn alone";
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (20) @(posedge pclk);

    phase = "during and after trst_n alone";
    @(negedge tck);
    trst_n = 1'b0;
    #15 trst_n = 1'b1;
    repeat (4) @(posedge tck);
    armed = 1'b0;

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] != 0) begin
        failed++;
        $display("xprop: %s unknown in %0d samples, first at %0.3f ns (%s)", control_name(index),
                 unknown_count[index], first_unknown[index], first_phase[index]);
      end
    end
    $display("xprop: %0d samples, %0d of %0d control bits unknown after reset", samples, failed, CONTROLS);
    $finish;
  end

  initial begin
    #5000;
    $display("xprop: watchdog at %0t", $time);
    $finish;
  end

endmodule
