// Slice command register, pixel staging and parameter write decode.
module ire_slice_input (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         block_start,
  input  logic         bc_valid,
  input  logic [2:0]   bc_kind,
  input  logic [7:0]   bc_addr,
  input  logic [127:0] bc_data,
  input  logic         take,
  output logic         command_valid,
  output logic [2:0]   command_kind,
  output logic [7:0]   command_addr,
  output logic [255:0] pending_pixel,      // raw input bytes
  output logic         credit,
  output logic [63:0]  parameter_word,
  output logic         weight_write,
  output logic [7:0]   weight_address,
  output logic         expand_param_write,
  output logic [4:0]   expand_param_channel,
  output logic         dw_param_write,
  output logic [4:0]   dw_param_address
);

  localparam logic [2:0] KIND_EW   = 3'd0;
  localparam logic [2:0] KIND_EP   = 3'd1;
  localparam logic [2:0] KIND_DP   = 3'd2;
  localparam logic [2:0] KIND_TILE = 3'd3;
  localparam logic [2:0] KIND_PXL  = 3'd4;
  localparam logic [2:0] KIND_PXH  = 3'd5;
  localparam logic [2:0] KIND_PAD  = 3'd6;
  localparam logic [2:0] KIND_TEND = 3'd7;

  logic is_weight;
  logic is_expand_param;

  assign is_weight       = bc_valid && bc_kind == KIND_EW;
  assign is_expand_param = bc_valid && bc_kind == KIND_EP;

  // COMMAND REGISTER
  logic is_command;

  assign is_command = bc_valid
                    & (bc_kind == KIND_TILE
                     | bc_kind == KIND_PXH
                     | bc_kind == KIND_PAD
                     | bc_kind == KIND_TEND);

  always_ff @(posedge clk) begin
    if (!reset_n || block_start) begin
      command_valid <= 1'b0;
      credit        <= 1'b0;
    end else begin
      if (is_command)
        command_valid <= 1'b1;
      else if (take)
        command_valid <= 1'b0;
      credit <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (is_command) begin
      command_kind <= bc_kind;
      command_addr <= bc_addr;
    end
  end

  // PIXEL STAGING
  // The low register also keeps a whole EW or EP transfer for its second write.
  // Parameter transfers end before the first TILE, so no pixel is waiting then.
  logic [127:0] pending_low;
  logic [127:0] pending_high;
  logic         low_clk;
  logic         high_clk;

  ire_clock_gate u_low_gate (
    .clk       (clk),
    .enable    ((bc_valid && bc_kind == KIND_PXL) || is_weight || is_expand_param),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  ire_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (bc_valid && bc_kind == KIND_PXH),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    pending_low <= bc_data;
  end

  always_ff @(posedge high_clk) begin
    pending_high <= bc_data;
  end

  assign pending_pixel = {pending_high, pending_low};

  // PARAMETER WRITES
  // EW and EP carry two words each for single-write memories, so the upper
  // word is written in the following cycle. Transfers are at least two cycles apart.
  logic       weight_second;
  logic       param_second;
  logic [5:0] second_pair;
  logic       second_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_second <= 1'b0;
      param_second  <= 1'b0;
    end else begin
      weight_second <= is_weight;
      param_second  <= is_expand_param;
    end
  end

  always_ff @(posedge clk) begin
    second_pair <= bc_addr[5:0];
  end

  assign second_write         = weight_second | param_second;
  assign parameter_word       = second_write ? pending_low[127:64] : bc_data[63:0];
  assign weight_write         = is_weight || weight_second;
  assign weight_address       = weight_second ? {1'b0, second_pair, 1'b1} : {1'b0, bc_addr[5:0], 1'b0};
  assign expand_param_write   = is_expand_param || param_second;
  assign expand_param_channel = param_second ? {second_pair[3:0], 1'b1} : {bc_addr[3:0], 1'b0};
  assign dw_param_write       = bc_valid && bc_kind == KIND_DP;
  assign dw_param_address     = bc_addr[4:0];

endmodule
