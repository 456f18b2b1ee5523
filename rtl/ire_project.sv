// Project partition: staging, 1x1 project array, residual add and output requantization.
module ire_project (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,         // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out,
  input  logic [5:0]   cfg_cin,
  input  logic [7:0]   cfg_ce,
  input  logic [7:0]   cfg_zp_in,
  input  logic [7:0]   cfg_zp_d,
  input  logic [7:0]   cfg_zp_out,
  input  logic [7:0]   cfg_lo_p,
  input  logic [7:0]   cfg_hi_p,
  input  logic         ctl_block_start,
  input  logic         ctl_res_credit,
  input  logic         dw0_valid,
  input  logic         dw1_valid,
  input  logic         dw2_valid,
  input  logic         dw3_valid,
  input  logic [63:0]  dw0_data,
  input  logic [63:0]  dw1_data,
  input  logic [63:0]  dw2_data,
  input  logic [63:0]  dw3_data,
  input  logic         rs_valid,
  input  logic [127:0] rs_data,
  input  logic         pw_valid,
  input  logic         pw_kind,
  input  logic [7:0]   pw_addr,
  input  logic [127:0] pw_data,
  output logic         res_valid,
  output logic [255:0] res_data,
  output logic         st_row_release,
  output logic         st_rs_credit,
  output logic         st_spare
);

  // SCAN AND SPARE
  // scan_en reaches only the clock gates, which must pass the clock while
  // the chains shift.
  assign scan_out = '0;
  assign st_spare = 1'b0;

  // INPUT REGISTERS
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  logic [5:0] cin_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] ce_q;                     // a multiple of 32, up to 128
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] zp_in_q;
  logic [7:0] zp_d_q;
  logic [7:0] zp_out_q;
  logic [7:0] lo_p_q;
  logic [7:0] hi_p_q;

  always_ff @(posedge clk) begin
    cin_q    <= cfg_cin;
    ce_q     <= cfg_ce;
    zp_in_q  <= cfg_zp_in;
    zp_d_q   <= cfg_zp_d;
    zp_out_q <= cfg_zp_out;
    lo_p_q   <= cfg_lo_p;
    hi_p_q   <= cfg_hi_p;
  end

  logic             block_start_q;
  logic             res_credit_q;
  logic [3:0]       dw_valid_q;
  logic [3:0][63:0] dw_data_q;
  logic             rs_valid_q;
  logic [127:0]     rs_data_q;
  logic             pw_valid_q;
  logic             pw_kind_q;
  logic [7:0]       pw_addr_q;
  logic [127:0]     pw_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      block_start_q <= 1'b0;
      res_credit_q  <= 1'b0;
      dw_valid_q    <= '0;
      rs_valid_q    <= 1'b0;
      pw_valid_q    <= 1'b0;
    end else begin
      block_start_q <= ctl_block_start;
      res_credit_q  <= ctl_res_credit;
      dw_valid_q    <= {dw3_valid, dw2_valid, dw1_valid, dw0_valid};
      rs_valid_q    <= rs_valid;
      pw_valid_q    <= pw_valid;
    end
  end

  always_ff @(posedge clk) begin
    dw_data_q <= {dw3_data, dw2_data, dw1_data, dw0_data};
    rs_data_q <= rs_data;
    pw_kind_q <= pw_kind;
    pw_addr_q <= pw_addr;
    pw_data_q <= pw_data;
  end

  // SHAPE
  logic [4:0] local_last;               // Ce/4 - 1
  logic [1:0] group_last;               // Ce/32 - 1

  assign local_last = 5'(ce_q[6:2] - 5'd1);
  assign group_last = local_last[4:3];

  // CONTROL
  logic       row_ready;
  logic       hold_ready;
  logic [3:0] next_row;
  logic       stage_read;
  logic [1:0] stage_bank;
  logic [7:0] stage_address;
  logic       weight_read;
  logic [6:0] weight_channel;
  logic       select;
  logic [2:0] select_byte;
  logic       accumulate_first;
  logic       dump;

  ire_project_control u_control (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .block_start      (block_start_q),
    .local_last       (local_last),
    .row_ready        (row_ready),
    .hold_ready       (hold_ready),
    .next_row         (next_row),
    .stage_read       (stage_read),
    .stage_bank       (stage_bank),
    .stage_address    (stage_address),
    .weight_read      (weight_read),
    .weight_channel   (weight_channel),
    .select           (select),
    .select_byte      (select_byte),
    .accumulate_first (accumulate_first),
    .dump             (dump),
    .row_release      (st_row_release)
  );

  // STAGING
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;
  logic [63:0]      stage_word;

  ire_staging u_staging_control (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (rst_n_q),
    .block_start     (block_start_q),
    .group_last      (group_last),
    .dw_valid        (dw_valid_q),
    .dw_data         (dw_data_q),
    .read            (stage_read),
    .read_bank       (stage_bank),
    .read_address    (stage_address),
    .next_row        (next_row),
    .row_ready       (row_ready),
    .word            (stage_word),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  ire_sram_256x64 u_staging0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  ire_sram_256x64 u_staging1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  ire_sram_256x64 u_staging2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  ire_sram_256x64 u_staging3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // PROJECT ARRAY
  logic              weight_load;
  logic [1:0]        weight_enable;
  logic [1:0]        weight_write;
  logic [1:0][7:0]   weight_address;
  logic [127:0]      weight_write_data;
  logic [1:0][127:0] weight_read_data;
  logic [31:0][22:0] sums;

  assign weight_load = pw_valid_q & ~pw_kind_q;

  ire_project_array u_array (
    .clk               (clk),
    .scan_en           (scan_en),
    .zp_d              (zp_d_q),
    .load              (weight_load),
    .load_half         (pw_addr_q[0]),
    .load_channel      (pw_addr_q[7:1]),
    .load_data         (pw_data_q),
    .weight_read       (weight_read),
    .weight_channel    (weight_channel),
    .select            (select),
    .select_byte       (select_byte),
    .accumulate_first  (accumulate_first),
    .stage_word        (stage_word),
    .weight_enable     (weight_enable),
    .weight_write      (weight_write),
    .weight_address    (weight_address),
    .weight_write_data (weight_write_data),
    .weight_read_data  (weight_read_data),
    .sums              (sums)
  );

  ire_sram_256x128 u_weights0 (
    .clk        (clk),
    .enable     (weight_enable[0]),
    .write      (weight_write[0]),
    .address    (weight_address[0]),
    .write_data (weight_write_data),
    .read_data  (weight_read_data[0])
  );

  ire_sram_256x128 u_weights1 (
    .clk        (clk),
    .enable     (weight_enable[1]),
    .write      (weight_write[1]),
    .address    (weight_address[1]),
    .write_data (weight_write_data),
    .read_data  (weight_read_data[1])
  );

  // RESIDUAL BUFFER
  logic [4:0] residual_channel;
  logic       residual_release;
  logic       residual_ready;
  logic [7:0] residual_value;

  ire_residual u_residual (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (rst_n_q),
    .block_start   (block_start_q),
    .rs_valid      (rs_valid_q),
    .rs_data       (rs_data_q),
    .channel       (residual_channel),
    .release_pixel (residual_release),
    .pixel_ready   (residual_ready),
    .value         (residual_value),
    .credit        (st_rs_credit)
  );

  // OUTPUT
  logic parameter_load;

  assign parameter_load = pw_valid_q & pw_kind_q;

  ire_output_requant u_output (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (rst_n_q),
    .block_start      (block_start_q),
    .cout             (cin_q),
    .zp_in            (zp_in_q),
    .zp_out           (zp_out_q),
    .lo_p             (lo_p_q),
    .hi_p             (hi_p_q),
    .load             (parameter_load),
    .load_channel     (pw_addr_q[4:0]),
    .load_data        (pw_data_q[79:0]),
    .dump             (dump),
    .sums             (sums),
    .hold_ready       (hold_ready),
    .residual_ready   (residual_ready),
    .residual_value   (residual_value),
    .residual_channel (residual_channel),
    .residual_release (residual_release),
    .res_credit       (res_credit_q),
    .res_valid        (res_valid),
    .res_data         (res_data)
  );

endmodule
