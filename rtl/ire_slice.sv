// One quarter of the expanded channels: expand, tile banks and depthwise.
module ire_slice #(
  parameter int EXPAND_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic [5:0]   cfg_cin,
  input  logic [7:0]   cfg_ce,
  input  logic [7:0]   cfg_zp_in,
  input  logic [7:0]   cfg_zp_e,
  input  logic [7:0]   cfg_zp_d,
  input  logic [7:0]   cfg_lo_e,
  input  logic [7:0]   cfg_hi_e,
  input  logic [7:0]   cfg_lo_d,
  input  logic [7:0]   cfg_hi_d,
  input  logic         ctl_block_start,
  input  logic         ctl_row_release,
  input  logic         bc_valid,
  input  logic [2:0]   bc_kind,
  input  logic [7:0]   bc_addr,
  input  logic [127:0] bc_data,
  output logic         st_credit,
  output logic         dw_valid,
  output logic [63:0]  dw_data
);

  // Only EXPAND_LANES = 8 computes correct results, and 6 to 10 elaborate for cell-count comparison.
  assert final (EXPAND_LANES == 8)
    else $error("ire_slice: EXPAND_LANES = %0d is for cell counts only and computes wrong results", EXPAND_LANES);

  assign scan_out = '0;

  // PORT REGISTERS
  logic         reset_n;
  logic [5:0]   cin;
  logic [2:0]   groups;
  logic [7:0]   zp_in;
  logic [7:0]   zp_e;
  logic [7:0]   zp_d;
  logic [7:0]   lo_e;
  logic [7:0]   hi_e;
  logic [7:0]   lo_d;
  logic [7:0]   hi_d;
  logic         block_start;
  logic         row_release;
  logic         broadcast_valid;
  logic [2:0]   broadcast_kind;
  logic [7:0]   broadcast_addr;
  logic [127:0] broadcast_data;

  always_ff @(posedge clk) begin
    reset_n        <= rst_n;
    cin            <= cfg_cin;
    groups         <= cfg_ce[7:5];
    zp_in          <= cfg_zp_in;
    zp_e           <= cfg_zp_e;
    zp_d           <= cfg_zp_d;
    lo_e           <= cfg_lo_e;
    hi_e           <= cfg_hi_e;
    lo_d           <= cfg_lo_d;
    hi_d           <= cfg_hi_d;
    broadcast_kind <= bc_kind;
    broadcast_addr <= bc_addr;
    broadcast_data <= bc_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_start     <= 1'b0;
      row_release     <= 1'b0;
      broadcast_valid <= 1'b0;
    end else begin
      block_start     <= ctl_block_start;
      row_release     <= ctl_row_release;
      broadcast_valid <= bc_valid;
    end
  end

  // COMMAND REGISTER AND PARAMETER LOADS
  logic         command_valid;
  logic [2:0]   command_kind;
  logic [7:0]   command_addr;
  logic [255:0] pending_pixel;
  logic         take;
  logic [63:0]  parameter_word;
  logic         weight_write;
  logic [7:0]   weight_address;
  logic         expand_param_write;
  logic [4:0]   expand_param_channel;
  logic         dw_param_write;
  logic [4:0]   dw_param_address;

  ire_slice_input u_input (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .block_start          (block_start),
    .bc_valid             (broadcast_valid),
    .bc_kind              (broadcast_kind),
    .bc_addr              (broadcast_addr),
    .bc_data              (broadcast_data),
    .take                 (take),
    .command_valid        (command_valid),
    .command_kind         (command_kind),
    .command_addr         (command_addr),
    .pending_pixel        (pending_pixel),
    .credit               (st_credit),
    .parameter_word       (parameter_word),
    .weight_write         (weight_write),
    .weight_address       (weight_address),
    .expand_param_write   (expand_param_write),
    .expand_param_channel (expand_param_channel),
    .dw_param_write       (dw_param_write),
    .dw_param_address     (dw_param_address)
  );

  // FILL CONTROL
  logic        pixel_load;
  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;
  logic [4:0]  issue_channel;
  logic [6:0]  issue_address;
  logic [9:0]  issue_position;
  logic        word_valid;
  logic [63:0] word_data;
  logic [9:0]  word_position;
  logic        halo_read;
  logic [6:0]  halo_read_address;
  logic [63:0] halo_read_data;
  logic        halo_write;
  logic [6:0]  halo_write_address;
  logic        fill_valid;
  logic [1:0]  fill_bank;
  logic [7:0]  fill_address;
  logic [63:0] fill_data;
  logic        fill_grant;
  (* keep *) logic fill_wait;
  logic        slot_busy;
  logic [1:0]  slot_full;
  logic        tile_done;
  logic        tile_slot;

  ire_fill_control u_fill (
    .clk                (clk),
    .reset_n            (reset_n),
    .block_start        (block_start),
    .cin                (cin),
    .groups             (groups),
    .zp_e               (zp_e),
    .command_valid      (command_valid),
    .command_kind       (command_kind),
    .command_addr       (command_addr),
    .take               (take),
    .pixel_load         (pixel_load),
    .issue_valid        (issue_valid),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .issue_channel      (issue_channel),
    .issue_address      (issue_address),
    .issue_position     (issue_position),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_position      (word_position),
    .halo_read          (halo_read),
    .halo_read_address  (halo_read_address),
    .halo_read_data     (halo_read_data),
    .halo_write         (halo_write),
    .halo_write_address (halo_write_address),
    .fill_valid         (fill_valid),
    .fill_bank          (fill_bank),
    .fill_address       (fill_address),
    .fill_data          (fill_data),
    .fill_grant         (fill_grant),
    .fill_wait          (fill_wait),
    .slot_busy          (slot_busy),
    .slot_full          (slot_full),
    .release_slot       (tile_done),
    .release_index      (tile_slot)
  );

  // EXPAND
  logic [63:0] weight_word;
  logic        param_fetch;
  logic [4:0]  param_channel;
  logic [31:0] param_bias;
  logic [15:0] param_mult;
  logic [5:0]  param_shift;
  logic        cache_write;
  logic [6:0]  cache_write_address;
  logic [63:0] cache_write_data;
  logic        cache_read;
  logic [6:0]  cache_read_address;

  ire_sram_256x64 u_expand_weights (
    .clk        (clk),
    .enable     (weight_write | issue_valid),
    .write      (weight_write),
    .address    (weight_write ? weight_address : {1'b0, issue_address}),
    .write_data (parameter_word),
    .read_data  (weight_word)
  );

  ire_expand_params u_expand_params (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .load                (expand_param_write),
    .load_channel        (expand_param_channel),
    .load_data           (parameter_word[53:0]),
    .fetch               (param_fetch),
    .fetch_channel       (param_channel),
    .bias                (param_bias),
    .mult                (param_mult),
    .shift               (param_shift),
    .halo_write          (halo_write),
    .halo_write_address  (halo_write_address),
    .halo_write_data     (fill_data),
    .halo_read           (halo_read),
    .halo_read_address   (halo_read_address),
    .cache_write         (cache_write),
    .cache_write_address (cache_write_address),
    .cache_write_data    (cache_write_data),
    .cache_read          (cache_read),
    .cache_read_address  (cache_read_address),
    .cache_read_data     (halo_read_data[53:0])
  );

  ire_expand_array #(
    .LANES (EXPAND_LANES)
  ) u_expand (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .zp_in          (zp_in),
    .zp_e           (zp_e),
    .lo_e           (lo_e),
    .hi_e           (hi_e),
    .pixel_load     (pixel_load),
    .pending_pixel  (pending_pixel),
    .issue_valid    (issue_valid),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_channel  (issue_channel),
    .issue_position (issue_position),
    .weight_word    (weight_word),
    .param_fetch    (param_fetch),
    .param_channel  (param_channel),
    .param_bias     (param_bias),
    .param_mult     (param_mult),
    .param_shift    (param_shift),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_position  (word_position)
  );

  // TILE BANKS AND HALO CACHE
  logic        read_request;
  logic [3:0]  read_banks;
  logic [31:0] read_address;
  logic        read_grant;
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [31:0] bank_address;
  logic [63:0] bank_read_data [4];

  ire_bank_arbiter u_arbiter (
    .slot_busy     (slot_busy),
    .fill_wait     (fill_wait),
    .fill_valid    (fill_valid),
    .fill_bank     (fill_bank),
    .fill_address  (fill_address),
    .fill_grant    (fill_grant),
    .read_request  (read_request),
    .read_banks    (read_banks),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .bank_address  (bank_address)
  );

  ire_sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[7:0]),
    .write_data (fill_data),
    .read_data  (bank_read_data[0])
  );

  ire_sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[15:8]),
    .write_data (fill_data),
    .read_data  (bank_read_data[1])
  );

  ire_sram_256x64 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[23:16]),
    .write_data (fill_data),
    .read_data  (bank_read_data[2])
  );

  ire_sram_256x64 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[31:24]),
    .write_data (fill_data),
    .read_data  (bank_read_data[3])
  );

  // Words 0 to 79 hold the halo and words 80 to 111 the expand parameters.
  ire_regfile_128x64 u_halo (
    .clk           (clk),
    .write         (cache_write),
    .write_address (cache_write_address),
    .write_data    (cache_write_data),
    .read          (cache_read),
    .read_address  (cache_read_address),
    .read_data     (halo_read_data)
  );

  // DEPTHWISE
  logic        row_start;
  logic [1:0]  row_base;
  logic [1:0]  fetch_slot;
  logic        column_release;
  (* keep *) logic [2:0] window_columns;
  logic        step_valid;
  logic [1:0]  step_base;
  logic [2:0]  step_channel;
  logic [1:0]  step_group;
  logic [1:0]  select_base;
  logic [2:0]  select_channel;
  logic [80:0] tap_values;
  logic [45:0] dw_param_data0;
  logic [45:0] dw_param_data1;
  logic [45:0] dw_param_data2;
  logic        param_high_read;
  logic [4:0]  param_high_address;

  ire_depthwise_control u_dw_control (
    .clk            (clk),
    .reset_n        (reset_n),
    .block_start    (block_start),
    .groups         (groups),
    .row_release    (row_release),
    .slot_full      (slot_full),
    .tile_done      (tile_done),
    .tile_slot      (tile_slot),
    .read_request   (read_request),
    .read_banks     (read_banks),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .window_columns (window_columns),
    .row_start      (row_start),
    .row_base       (row_base),
    .fetch_slot     (fetch_slot),
    .column_release (column_release),
    .step_valid     (step_valid),
    .step_base      (step_base),
    .step_channel   (step_channel),
    .step_group     (step_group)
  );

  ire_window_buffer u_window (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .zp_e           (zp_e),
    .row_start      (row_start),
    .fetch          (read_grant),
    .fetch_slot     (fetch_slot),
    .row_base       (row_base),
    .bank_data      (bank_read_data),
    .column_release (column_release),
    .window_columns (window_columns),
    .select_base    (select_base),
    .select_channel (select_channel),
    .tap_values     (tap_values)
  );

  ire_sram_32x46 u_dw_param0 (
    .clk        (clk),
    .enable     (dw_param_write | step_valid),
    .write      (dw_param_write),
    .address    (dw_param_write ? dw_param_address : {step_group, step_channel}),
    .write_data (broadcast_data[45:0]),
    .read_data  (dw_param_data0)
  );

  ire_sram_32x46 u_dw_param1 (
    .clk        (clk),
    .enable     (dw_param_write | step_valid),
    .write      (dw_param_write),
    .address    (dw_param_write ? dw_param_address : {step_group, step_channel}),
    .write_data (broadcast_data[91:46]),
    .read_data  (dw_param_data1)
  );

  ire_sram_32x46 u_dw_param2 (
    .clk        (clk),
    .enable     (dw_param_write | param_high_read),
    .write      (dw_param_write),
    .address    (dw_param_write ? dw_param_address : param_high_address),
    .write_data ({12'd0, broadcast_data[125:92]}),
    .read_data  (dw_param_data2)
  );

  ire_depthwise_array u_dw_array (
    .clk                (clk),
    .reset_n            (reset_n),
    .zp_d               (zp_d),
    .lo_d               (lo_d),
    .hi_d               (hi_d),
    .step_valid         (step_valid),
    .step_base          (step_base),
    .step_channel       (step_channel),
    .step_group         (step_group),
    .select_base        (select_base),
    .select_channel     (select_channel),
    .param_low          ({dw_param_data1, dw_param_data0}),
    .tap_values         (tap_values),
    .param_high_read    (param_high_read),
    .param_high_address (param_high_address),
    .param_high         (dw_param_data2[33:0]),
    .dw_valid           (dw_valid),
    .dw_data            (dw_data)
  );

endmodule
