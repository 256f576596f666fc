`ifndef MACRO_ACTIVITY
`define MACRO_ACTIVITY

// access counts of every macro instance for the testbench. Each model carries the package, so that any one
// of them compiles alone, and the first one read defines it.
package macro_activity;

  localparam int MACROS = 16;

  int      macro_count = 0;
  string   macro_names [MACROS];
  string   macro_kinds [MACROS];
  longint  macro_reads [MACROS];
  longint  macro_writes [MACROS];
  int      macro_last_write [MACROS];

  // a stuck cell that the testbench plants for a BIST run, in the macro whose enrolment returned stuck_macro
  int      stuck_macro = -1;
  int      stuck_word = 0;
  int      stuck_bit = 0;
  bit      stuck_value = 1'b0;

  function automatic int macro_enrol(string name, string kind);
    int index;
    index = macro_count;
    if (index < MACROS) begin
      macro_names[index] = name;
      macro_kinds[index] = kind;
      macro_reads[index] = 0;
      macro_writes[index] = 0;
      macro_last_write[index] = -1;
      macro_count++;
    end
    return index;
  endfunction

  function automatic void macro_access(int index, bit write, int address);
    if (index >= MACROS) return;
    if (write) begin
      macro_writes[index]++;
      macro_last_write[index] = address;
    end else begin
      macro_reads[index]++;
    end
  endfunction

endpackage

`endif

module fakeram_256x128 (
  output logic [127:0]  rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [127:0]  wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  import macro_activity::*;

  logic [127:0] memory [256];
  int activity_index;

  initial activity_index = macro_enrol($sformatf("%m"), "fakeram_256x128");

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end

    // after the write, so that a write to the stuck cell never changes it
    if (stuck_macro == activity_index) begin
      memory[stuck_word][stuck_bit] <= stuck_value;
    end
  end

  // access counts
  always @(posedge clk) begin
    if (ce_in === 1'b1) macro_access(activity_index, we_in === 1'b1, int'(addr_in));
  end

endmodule
