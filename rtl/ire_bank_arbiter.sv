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
  // They come from a module of their own, so that every grant term reads them
  // (A1 spare map of ire_slice, which found bank_conflict[0] and fill_wait
  // bypassed and bank_conflict[2] without a load).
  (* keep *) logic [3:0] bank_conflict;

  assign fill_banks = fill_valid ? 4'b0001 << fill_bank : 4'b0000;

  ire_bank_conflict u_conflict (
    .slot_busy     (slot_busy),
    .fill_banks    (fill_banks),
    .read_request  (read_request),
    .read_banks    (read_banks),
    .bank_conflict (bank_conflict),
    .fill_wait     (fill_wait)
  );

  // In revision A0 the fill write wins every conflict and the window read waits.
  assign fill_grant  = fill_valid & !fill_wait;
  assign read_grant  = read_request & !(|bank_conflict);
  assign fill_select = fill_grant ? fill_banks : 4'b0000;

  for (genvar n = 0; n < 4; n++) begin : g_bank
    assign bank_enable[n]          = fill_select[n] | (read_grant & read_banks[n]);
    assign bank_write[n]           = fill_select[n];
    assign bank_address[8*n +: 8]  = fill_select[n] ? fill_address : read_address[8*n +: 8];
  end

endmodule
