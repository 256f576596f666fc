module mmse_apb_regs (
  input  logic        pclk,
  input  logic        apb_clear,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [91:0] holding,
  output logic        cfg_send,
  input  logic        cfg_pending,
  input  logic        cfg_needed,
  input  logic [4:0]  status,
  input  logic [15:0] restart_count,
  input  logic [15:0] estimate_count,
  input  logic [15:0] element_count
);

  localparam logic [3:0] VERSION = 4'h0;
  localparam logic [3:0] CTRL = 4'h1;
  localparam logic [3:0] BETA = 4'h2;
  localparam logic [3:0] ALPHA = 4'h3;
  localparam logic [3:0] ALPHA_SIGMA = 4'h4;
  localparam logic [3:0] SIGMA = 4'h5;
  localparam logic [3:0] NOISE_VAR = 4'h6;
  localparam logic [3:0] COMMIT = 4'h7;
  localparam logic [3:0] STATUS = 4'h8;
  localparam logic [3:0] RESTART_COUNT = 4'h9;
  localparam logic [3:0] ESTIMATE_COUNT = 4'hA;
  localparam logic [3:0] ELEMENT_COUNT = 4'hB;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  logic [3:0]  word;
  logic        mapped;
  logic        setup;
  logic        access;
  logic        commit_write;
  logic        resend;
  logic        unmapped;
  logic        commit_go;
  logic        commit_accept;
  logic        loaded;
  logic [1:0]  ctrl;
  logic [17:0] beta;
  logic [17:0] alpha;
  logic [17:0] alpha_sigma;
  logic [17:0] sigma;
  logic [17:0] noise_var;
  logic [31:0] read_value;

  // address decode
  assign word = paddr[5:2];
  assign mapped = (paddr[11:6] == 6'd0) && (word <= ELEMENT_COUNT);
  assign setup = psel && !penable;
  assign access = psel && penable;
  assign commit_write = mapped && (word == COMMIT) && pwrite && pwdata[0];

  always_comb begin
    read_value = '0;
    if (mapped) begin
      case (word)
        VERSION: read_value = VERSION_VALUE;
        CTRL: read_value[1:0] = ctrl;
        BETA: read_value[17:0] = beta;
        ALPHA: read_value[17:0] = alpha;
        ALPHA_SIGMA: read_value[17:0] = alpha_sigma;
        SIGMA: read_value[17:0] = sigma;
        NOISE_VAR: read_value[17:0] = noise_var;
        COMMIT: read_value[1:0] = {loaded, cfg_pending};
        STATUS: read_value[4:0] = status;
        RESTART_COUNT: read_value[15:0] = restart_count;
        ESTIMATE_COUNT: read_value[15:0] = estimate_count;
        ELEMENT_COUNT: read_value[15:0] = element_count;
      endcase
    end
  end

  // read data and the address check are registered in the setup phase, so that no input reaches an output;
  // a setup phase at the reset's last edge is kept, since its access phase is the first edge out of reset
  always_ff @(posedge pclk) begin
    if (setup) begin
      prdata <= read_value;
      unmapped <= !mapped;
      commit_go <= commit_write;
    end else if (apb_clear) begin
      prdata <= '0;
      unmapped <= 1'b0;
      commit_go <= 1'b0;
    end else begin
      unmapped <= 1'b0;
      commit_go <= 1'b0;
    end
  end

  assign pslverr = unmapped || (commit_go && cfg_pending);
  assign pready = 1'b1;

  // configuration registers
  always_ff @(posedge pclk) begin
    if (apb_clear) begin
      ctrl <= 2'b11;
      beta <= '0;
      alpha <= '0;
      alpha_sigma <= '0;
      sigma <= '0;
      noise_var <= '0;
    end else if (access && pwrite && mapped) begin
      case (word)
        CTRL: ctrl <= pwdata[1:0];
        BETA: beta <= pwdata[17:0];
        ALPHA: alpha <= pwdata[17:0];
        ALPHA_SIGMA: alpha_sigma <= pwdata[17:0];
        SIGMA: sigma <= pwdata[17:0];
        NOISE_VAR: noise_var <= pwdata[17:0];
        default: ;
      endcase
    end
  end

  // a resend waits while a commit is set up, since the commit sends the new bundle anyway
  // a commit whose access phase falls in the reset has no effect, as the register writes there
  assign commit_accept = access && commit_go && !cfg_pending && !apb_clear;
  assign resend = cfg_needed && loaded && !cfg_pending && !(setup && commit_write);
  assign cfg_send = commit_accept || resend;

  always_ff @(posedge pclk) begin
    if (apb_clear) begin
      loaded <= 1'b0;
    end else if (commit_accept) begin
      loaded <= 1'b1;
    end
  end

  // the holding data takes no reset, because a transfer cut by presetn may still be captured on clk
  always_ff @(posedge pclk) begin
    if (commit_accept) begin
      holding <= {noise_var, sigma, alpha_sigma, alpha, beta, ctrl};
    end
  end

endmodule
