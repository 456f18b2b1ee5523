// Bank conflicts and fill wait of the bank arbiter.

// Synthesis keeps this module's boundary, so the arbiter's grant logic reads
// bank_conflict and fill_wait as nets of their own instead of recomputing
// them from the inputs. Revision A1 cuts and re-drives those nets with spare
// cells (Fatwood-IRE specification, section Revision A1 provisions).
(* keep_hierarchy *)
module ire_bank_conflict (
  input  logic       slot_busy,
  input  logic [3:0] fill_banks,         // one-hot, zero without a fill write
  input  logic       read_request,
  input  logic [3:0] read_banks,
  output logic [3:0] bank_conflict,
  output logic       fill_wait
);

  // In revision A0 a fill write waits only for a free tile slot.
  assign fill_wait     = slot_busy;
  assign bank_conflict = fill_banks & (read_request ? read_banks : 4'b0000);

endmodule
