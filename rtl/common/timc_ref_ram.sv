// ============================================================================
// timc_ref_ram.sv  Reference capture wrapper around the 256x128 macro
// ============================================================================

module timc_ref_ram
  import timc_pkg::*;
(
  input  logic                 clock,
  input  logic                 enable,
  input  logic                 write,
  input  logic [7:0]           address,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_data
);

  localparam int MACRO_BITS = 128;

  // One input word per address, so the top sixteen bits stay at zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACRO_BITS-1:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram_256x128 u_macro (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({{(MACRO_BITS - WORD_BITS){1'b0}}, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[WORD_BITS-1:0];

endmodule
