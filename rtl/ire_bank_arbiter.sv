// Single-cycle arbiter between the fill write and the window read of the four tile banks.
module ire_bank_arbiter (
  input  logic        slot_busy,
  output logic        fill_wait,
  input  logic        fill_valid,
  input  logic [1:0]  fill_bank,
  input  logic [7:0]  fill_address,
  output logic        fill_grant,
  input  logic        read_request,
  input  logic [3:0]  read_banks,
  input  logic [31:0] read_address,       // eight bits per bank
  output logic        read_grant,
  output logic [3:0]  bank_enable,
  output logic [3:0]  bank_write,
  output logic [31:0] bank_address
);

  logic [3:0] fill_banks;
  logic [3:0] fill_select;

  // The conflict and wait nets are kept by name for a metal-only change in A1.
  (* keep *) logic [3:0] bank_conflict;

  // In revision A0 the fill write wins every conflict and the window read waits.
  assign fill_wait     = slot_busy;
  assign fill_banks    = fill_valid ? 4'b0001 << fill_bank : 4'b0000;
  assign bank_conflict = fill_banks & (read_request ? read_banks : 4'b0000);
  assign fill_grant    = fill_valid & !fill_wait;
  assign read_grant    = read_request & !(|bank_conflict);
  assign fill_select   = fill_grant ? fill_banks : 4'b0000;

  for (genvar n = 0; n < 4; n++) begin : g_bank
    assign bank_enable[n]          = fill_select[n] | (read_grant & read_banks[n]);
    assign bank_write[n]           = fill_select[n];
    assign bank_address[8*n +: 8]  = fill_select[n] ? fill_address : read_address[8*n +: 8];
  end

endmodule
