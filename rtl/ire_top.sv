// Top level of the engine: stream ports, input buffer, sequencer, AHB-Lite registers and the partitions.
module ire_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  input  logic         hclk,
  input  logic         hresetn,          // synchronous to hclk; the clk side takes it through a synchronizer
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [41:0]  scan_in,          // [41:36] are the top's own chains, stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [41:0]  scan_out
);

  // CORE RESET
  // The synchronizer output closes in_ready and out_valid at once, on a clk
  // edge. Every level sees it through two more flops (one in the channel by
  // each partition and the partition's own input flop), so the ports are
  // closed before any logic behind them enters reset.
  logic core_rst_sync_n;
  logic core_rst_n;

  (* keep *) logic       core_rst_stage;

  (* keep *) logic [3:0] slice_rst_n;
  (* keep *) logic       project_rst_n;

  ire_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_stage <= core_rst_sync_n;
    core_rst_n     <= core_rst_stage;
    slice_rst_n    <= {4{core_rst_sync_n}};
    project_rst_n  <= core_rst_sync_n;
  end

  // AHB-LITE REGISTERS
  logic       start_toggle;
  logic       ack_toggle;
  logic       finish_toggle;
  logic       done_toggle;
  logic       tile_toggle;
  logic       shape_error;
  logic       st_spare;

  logic [5:0] cfg_cin;
  logic [7:0] cfg_ce;
  logic [7:0] cfg_width_tiles;
  logic [7:0] cfg_height_tiles;
  logic [7:0] cfg_zp_in;
  logic [7:0] cfg_zp_e;
  logic [7:0] cfg_zp_d;
  logic [7:0] cfg_zp_out;
  logic [7:0] cfg_lo_e;
  logic [7:0] cfg_hi_e;
  logic [7:0] cfg_lo_d;
  logic [7:0] cfg_hi_d;
  logic [7:0] cfg_lo_p;
  logic [7:0] cfg_hi_p;

  ire_ahb_regs u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq),
    .rst_n            (rst_n),
    .start_toggle     (start_toggle),
    .ack_toggle       (ack_toggle),
    .finish_toggle    (finish_toggle),
    .done_toggle      (done_toggle),
    .tile_toggle      (tile_toggle),
    .shape_error      (shape_error),
    .st_spare         (st_spare),
    .cfg_cin          (cfg_cin),
    .cfg_ce           (cfg_ce),
    .cfg_width_tiles  (cfg_width_tiles),
    .cfg_height_tiles (cfg_height_tiles),
    .cfg_zp_in        (cfg_zp_in),
    .cfg_zp_e         (cfg_zp_e),
    .cfg_zp_d         (cfg_zp_d),
    .cfg_zp_out       (cfg_zp_out),
    .cfg_lo_e         (cfg_lo_e),
    .cfg_hi_e         (cfg_hi_e),
    .cfg_lo_d         (cfg_lo_d),
    .cfg_hi_d         (cfg_hi_d),
    .cfg_lo_p         (cfg_lo_p),
    .cfg_hi_p         (cfg_hi_p)
  );

  // BLOCK CONTROL
  logic [5:0] shadow_cin;
  logic [7:0] shadow_ce;
  logic [7:0] shadow_width_tiles;
  logic [7:0] shadow_height_tiles;
  logic [7:0] shadow_zp_in;
  logic [7:0] shadow_zp_e;
  logic [7:0] shadow_zp_d;
  logic [7:0] shadow_zp_out;
  logic [7:0] shadow_lo_e;
  logic [7:0] shadow_hi_e;
  logic [7:0] shadow_lo_d;
  logic [7:0] shadow_hi_d;
  logic [7:0] shadow_lo_p;
  logic [7:0] shadow_hi_p;
  logic       block_start;
  logic       beat_taken;

  ire_core_control u_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .hresetn             (hresetn),
    .start_toggle        (start_toggle),
    .ack_toggle          (ack_toggle),
    .finish_toggle       (finish_toggle),
    .done_toggle         (done_toggle),
    .tile_toggle         (tile_toggle),
    .shape_error         (shape_error),
    .cfg_cin             (cfg_cin),
    .cfg_ce              (cfg_ce),
    .cfg_width_tiles     (cfg_width_tiles),
    .cfg_height_tiles    (cfg_height_tiles),
    .cfg_zp_in           (cfg_zp_in),
    .cfg_zp_e            (cfg_zp_e),
    .cfg_zp_d            (cfg_zp_d),
    .cfg_zp_out          (cfg_zp_out),
    .cfg_lo_e            (cfg_lo_e),
    .cfg_hi_e            (cfg_hi_e),
    .cfg_lo_d            (cfg_lo_d),
    .cfg_hi_d            (cfg_hi_d),
    .cfg_lo_p            (cfg_lo_p),
    .cfg_hi_p            (cfg_hi_p),
    .shadow_cin          (shadow_cin),
    .shadow_ce           (shadow_ce),
    .shadow_width_tiles  (shadow_width_tiles),
    .shadow_height_tiles (shadow_height_tiles),
    .shadow_zp_in        (shadow_zp_in),
    .shadow_zp_e         (shadow_zp_e),
    .shadow_zp_d         (shadow_zp_d),
    .shadow_zp_out       (shadow_zp_out),
    .shadow_lo_e         (shadow_lo_e),
    .shadow_hi_e         (shadow_hi_e),
    .shadow_lo_d         (shadow_lo_d),
    .shadow_hi_d         (shadow_hi_d),
    .shadow_lo_p         (shadow_lo_p),
    .shadow_hi_p         (shadow_hi_p),
    .block_start         (block_start),
    .beat_taken          (beat_taken)
  );

  // INPUT STREAM
  logic [127:0] half_data;
  logic         param_valid;
  logic [1:0]   param_slice;
  logic [2:0]   param_kind;
  logic [7:0]   param_addr;
  logic         fill_valid;
  logic [1:0]   fill_slot;
  logic [7:0]   fill_address;
  logic         fill_first;
  logic         fill_last;
  logic [2:0]   slot_released;
  logic         pw_valid;
  logic         pw_kind;
  logic [7:0]   pw_addr;
  logic [127:0] pw_data;

  ire_stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_enable   (core_rst_sync_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .block_start   (block_start),
    .cin_units     (shadow_cin[5:3]),
    .ce_units      (shadow_ce[7:5]),
    .width_tiles   (shadow_width_tiles),
    .height_tiles  (shadow_height_tiles),
    .slot_released (slot_released),
    .half_data     (half_data),
    .param_valid   (param_valid),
    .param_slice   (param_slice),
    .param_kind    (param_kind),
    .param_addr    (param_addr),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_address  (fill_address),
    .fill_first    (fill_first),
    .fill_last     (fill_last),
    .pw_valid      (pw_valid),
    .pw_kind       (pw_kind),
    .pw_addr       (pw_addr),
    .pw_data       (pw_data)
  );

  // INPUT BUFFER
  logic [2:0]        fill_write;
  logic [2:0]        release_set;
  logic              tile_filled;
  logic [2:0]        broadcast_read;
  logic [7:0]        broadcast_address;
  logic [2:0]        residual_read;
  logic [7:0]        residual_address;
  logic [2:0]        slot_enable;
  logic [2:0][7:0]   slot_address;
  logic [2:0][127:0] slot_read_data;

  ire_fill u_fill (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .block_start   (block_start),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_first    (fill_first),
    .fill_last     (fill_last),
    .release_set   (release_set),
    .slot_write    (fill_write),
    .slot_released (slot_released),
    .tile_filled   (tile_filled)
  );

  // A slot serves one role at a time: fill, broadcast or residual.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      slot_enable[i] = fill_write[i] | broadcast_read[i] | residual_read[i];
      if (fill_write[i])
        slot_address[i] = fill_address;
      else if (broadcast_read[i])
        slot_address[i] = broadcast_address;
      else
        slot_address[i] = residual_address;
    end
  end

  // core_rst_n comes through flops without reset, which can read high over
  // random state at power-up. The checks start once core_rst_n has been low on
  // four edges in a row, the shortest reset.
  bit [1:0] reset_edges = '0;
  bit       reset_seen  = 1'b0;

  always @(posedge clk) begin
    reset_edges <= core_rst_n ? 2'd0 : reset_edges + 2'd1;
    if (!core_rst_n && reset_edges == 2'd3)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && core_rst_n)
      for (int i = 0; i < 3; i++)
        assert ({1'b0, fill_write[i]} + {1'b0, broadcast_read[i]} + {1'b0, residual_read[i]} <= 2'd1)
          else $error("input buffer slot %0d requested by two roles", i);
  end

  ire_sram_256x128 u_slot0 (
    .clk        (clk),
    .enable     (slot_enable[0]),
    .write      (fill_write[0]),
    .address    (slot_address[0]),
    .write_data (half_data),
    .read_data  (slot_read_data[0])
  );

  ire_sram_256x128 u_slot1 (
    .clk        (clk),
    .enable     (slot_enable[1]),
    .write      (fill_write[1]),
    .address    (slot_address[1]),
    .write_data (half_data),
    .read_data  (slot_read_data[1])
  );

  ire_sram_256x128 u_slot2 (
    .clk        (clk),
    .enable     (slot_enable[2]),
    .write      (fill_write[2]),
    .address    (slot_address[2]),
    .write_data (half_data),
    .read_data  (slot_read_data[2])
  );

  // BROADCAST
  logic              tile_sent;
  logic [3:0]        st_credit;
  logic [3:0]        bc_valid;
  logic [3:0][2:0]   bc_kind;
  logic [3:0][7:0]   bc_addr;
  logic [3:0][127:0] bc_data;

  ire_broadcast u_broadcast (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .block_start    (block_start),
    .width_tiles    (shadow_width_tiles),
    .height_tiles   (shadow_height_tiles),
    .tile_filled    (tile_filled),
    .param_valid    (param_valid),
    .param_slice    (param_slice),
    .param_kind     (param_kind),
    .param_addr     (param_addr),
    .param_data     (half_data),
    .st_credit      (st_credit),
    .slot_read_data (slot_read_data),
    .slot_read      (broadcast_read),
    .read_address   (broadcast_address),
    .tile_sent      (tile_sent),
    .bc_valid       (bc_valid),
    .bc_kind        (bc_kind),
    .bc_addr        (bc_addr),
    .bc_data        (bc_data)
  );

  // RESIDUAL
  logic         st_rs_credit;
  logic         rs_valid;
  logic [127:0] rs_data;

  ire_residual_read u_residual (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .block_start    (block_start),
    .tile_sent      (tile_sent),
    .st_rs_credit   (st_rs_credit),
    .slot_read_data (slot_read_data),
    .slot_read      (residual_read),
    .read_address   (residual_address),
    .release_set    (release_set),
    .rs_valid       (rs_valid),
    .rs_data        (rs_data)
  );

  // RESULTS
  logic         res_valid;
  logic [255:0] res_data;
  logic         res_credit;

  ire_result_buffer u_result (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_enable    (core_rst_sync_n),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .out_ready      (out_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .beat_taken     (beat_taken),
    .ctl_res_credit (res_credit)
  );

  // PARTITION CHANNELS
  // Each partition has its own copy of every channel flop, placed beside it.
  // The copies share their inputs, so they are marked keep to survive
  // register merging in synthesis.
  (* keep *) logic [3:0]      slice_block_start;
  (* keep *) logic            project_block_start;
  (* keep *) logic [3:0]      slice_row_release;
  (* keep *) logic [3:0][5:0] slice_cfg_cin;
  (* keep *) logic [3:0][7:0] slice_cfg_ce;
  (* keep *) logic [3:0][7:0] slice_cfg_zp_in;
  (* keep *) logic [3:0][7:0] slice_cfg_zp_e;
  (* keep *) logic [3:0][7:0] slice_cfg_zp_d;
  (* keep *) logic [3:0][7:0] slice_cfg_lo_e;
  (* keep *) logic [3:0][7:0] slice_cfg_hi_e;
  (* keep *) logic [3:0][7:0] slice_cfg_lo_d;
  (* keep *) logic [3:0][7:0] slice_cfg_hi_d;
  (* keep *) logic [5:0]      project_cfg_cin;
  (* keep *) logic [7:0]      project_cfg_ce;
  (* keep *) logic [7:0]      project_cfg_zp_in;
  (* keep *) logic [7:0]      project_cfg_zp_d;
  (* keep *) logic [7:0]      project_cfg_zp_out;
  (* keep *) logic [7:0]      project_cfg_lo_p;
  (* keep *) logic [7:0]      project_cfg_hi_p;
  logic                       st_row_release;
  logic [3:0]                 dw_valid;
  logic [3:0][63:0]           dw_data;
  logic [3:0]                 project_dw_valid;
  logic [3:0][63:0]           project_dw_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_block_start   <= 4'd0;
      project_block_start <= 1'b0;
      slice_row_release   <= 4'd0;
      project_dw_valid    <= 4'd0;
    end else begin
      slice_block_start   <= {4{block_start}};
      project_block_start <= block_start;
      slice_row_release   <= {4{st_row_release}};
      project_dw_valid    <= dw_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      slice_cfg_cin[s]   <= shadow_cin;
      slice_cfg_ce[s]    <= shadow_ce;
      slice_cfg_zp_in[s] <= shadow_zp_in;
      slice_cfg_zp_e[s]  <= shadow_zp_e;
      slice_cfg_zp_d[s]  <= shadow_zp_d;
      slice_cfg_lo_e[s]  <= shadow_lo_e;
      slice_cfg_hi_e[s]  <= shadow_hi_e;
      slice_cfg_lo_d[s]  <= shadow_lo_d;
      slice_cfg_hi_d[s]  <= shadow_hi_d;
    end
    project_cfg_cin    <= shadow_cin;
    project_cfg_ce     <= shadow_ce;
    project_cfg_zp_in  <= shadow_zp_in;
    project_cfg_zp_d   <= shadow_zp_d;
    project_cfg_zp_out <= shadow_zp_out;
    project_cfg_lo_p   <= shadow_lo_p;
    project_cfg_hi_p   <= shadow_hi_p;
    project_dw_data    <= dw_data;
  end

  // SLICES
  ire_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0]),
    .cfg_cin         (slice_cfg_cin[0]),
    .cfg_ce          (slice_cfg_ce[0]),
    .cfg_zp_in       (slice_cfg_zp_in[0]),
    .cfg_zp_e        (slice_cfg_zp_e[0]),
    .cfg_zp_d        (slice_cfg_zp_d[0]),
    .cfg_lo_e        (slice_cfg_lo_e[0]),
    .cfg_hi_e        (slice_cfg_hi_e[0]),
    .cfg_lo_d        (slice_cfg_lo_d[0]),
    .cfg_hi_d        (slice_cfg_hi_d[0]),
    .ctl_block_start (slice_block_start[0]),
    .ctl_row_release (slice_row_release[0]),
    .bc_valid        (bc_valid[0]),
    .bc_kind         (bc_kind[0]),
    .bc_addr         (bc_addr[0]),
    .bc_data         (bc_data[0]),
    .st_credit       (st_credit[0]),
    .dw_valid        (dw_valid[0]),
    .dw_data         (dw_data[0])
  );

  ire_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:6]),
    .scan_out        (scan_out[11:6]),
    .cfg_cin         (slice_cfg_cin[1]),
    .cfg_ce          (slice_cfg_ce[1]),
    .cfg_zp_in       (slice_cfg_zp_in[1]),
    .cfg_zp_e        (slice_cfg_zp_e[1]),
    .cfg_zp_d        (slice_cfg_zp_d[1]),
    .cfg_lo_e        (slice_cfg_lo_e[1]),
    .cfg_hi_e        (slice_cfg_hi_e[1]),
    .cfg_lo_d        (slice_cfg_lo_d[1]),
    .cfg_hi_d        (slice_cfg_hi_d[1]),
    .ctl_block_start (slice_block_start[1]),
    .ctl_row_release (slice_row_release[1]),
    .bc_valid        (bc_valid[1]),
    .bc_kind         (bc_kind[1]),
    .bc_addr         (bc_addr[1]),
    .bc_data         (bc_data[1]),
    .st_credit       (st_credit[1]),
    .dw_valid        (dw_valid[1]),
    .dw_data         (dw_data[1])
  );

  ire_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:12]),
    .scan_out        (scan_out[17:12]),
    .cfg_cin         (slice_cfg_cin[2]),
    .cfg_ce          (slice_cfg_ce[2]),
    .cfg_zp_in       (slice_cfg_zp_in[2]),
    .cfg_zp_e        (slice_cfg_zp_e[2]),
    .cfg_zp_d        (slice_cfg_zp_d[2]),
    .cfg_lo_e        (slice_cfg_lo_e[2]),
    .cfg_hi_e        (slice_cfg_hi_e[2]),
    .cfg_lo_d        (slice_cfg_lo_d[2]),
    .cfg_hi_d        (slice_cfg_hi_d[2]),
    .ctl_block_start (slice_block_start[2]),
    .ctl_row_release (slice_row_release[2]),
    .bc_valid        (bc_valid[2]),
    .bc_kind         (bc_kind[2]),
    .bc_addr         (bc_addr[2]),
    .bc_data         (bc_data[2]),
    .st_credit       (st_credit[2]),
    .dw_valid        (dw_valid[2]),
    .dw_data         (dw_data[2])
  );

  ire_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:18]),
    .scan_out        (scan_out[23:18]),
    .cfg_cin         (slice_cfg_cin[3]),
    .cfg_ce          (slice_cfg_ce[3]),
    .cfg_zp_in       (slice_cfg_zp_in[3]),
    .cfg_zp_e        (slice_cfg_zp_e[3]),
    .cfg_zp_d        (slice_cfg_zp_d[3]),
    .cfg_lo_e        (slice_cfg_lo_e[3]),
    .cfg_hi_e        (slice_cfg_hi_e[3]),
    .cfg_lo_d        (slice_cfg_lo_d[3]),
    .cfg_hi_d        (slice_cfg_hi_d[3]),
    .ctl_block_start (slice_block_start[3]),
    .ctl_row_release (slice_row_release[3]),
    .bc_valid        (bc_valid[3]),
    .bc_kind         (bc_kind[3]),
    .bc_addr         (bc_addr[3]),
    .bc_data         (bc_data[3]),
    .st_credit       (st_credit[3]),
    .dw_valid        (dw_valid[3]),
    .dw_data         (dw_data[3])
  );

  // PROJECT
  ire_project u_project (
    .clk             (clk),
    .rst_n           (project_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:24]),
    .scan_out        (scan_out[35:24]),
    .cfg_cin         (project_cfg_cin),
    .cfg_ce          (project_cfg_ce),
    .cfg_zp_in       (project_cfg_zp_in),
    .cfg_zp_d        (project_cfg_zp_d),
    .cfg_zp_out      (project_cfg_zp_out),
    .cfg_lo_p        (project_cfg_lo_p),
    .cfg_hi_p        (project_cfg_hi_p),
    .ctl_block_start (project_block_start),
    .ctl_res_credit  (res_credit),
    .dw0_valid       (project_dw_valid[0]),
    .dw1_valid       (project_dw_valid[1]),
    .dw2_valid       (project_dw_valid[2]),
    .dw3_valid       (project_dw_valid[3]),
    .dw0_data        (project_dw_data[0]),
    .dw1_data        (project_dw_data[1]),
    .dw2_data        (project_dw_data[2]),
    .dw3_data        (project_dw_data[3]),
    .rs_valid        (rs_valid),
    .rs_data         (rs_data),
    .pw_valid        (pw_valid),
    .pw_kind         (pw_kind),
    .pw_addr         (pw_addr),
    .pw_data         (pw_data),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .st_row_release  (st_row_release),
    .st_rs_credit    (st_rs_credit),
    .st_spare        (st_spare)
  );

  assign scan_out[41:36] = 6'd0;

endmodule
