// AHB-Lite register block with the host side of the core crossings.
module ire_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,            // NONSEQ and SEQ are taken alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,             // core reset pin, asynchronous to hclk
  /* verilator lint_on SYNCASYNCNET */
  output logic        start_toggle,
  input  logic        ack_toggle,        // clk domain
  input  logic        finish_toggle,     // clk domain
  input  logic        done_toggle,       // clk domain
  input  logic        tile_toggle,       // clk domain
  input  logic        shape_error,       // clk domain
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *)
  input  logic        st_spare,          // saturation flag of revision A1
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  cfg_cin,
  output logic [7:0]  cfg_ce,
  output logic [7:0]  cfg_width_tiles,
  output logic [7:0]  cfg_height_tiles,
  output logic [7:0]  cfg_zp_in,
  output logic [7:0]  cfg_zp_e,
  output logic [7:0]  cfg_zp_d,
  output logic [7:0]  cfg_zp_out,
  output logic [7:0]  cfg_lo_e,
  output logic [7:0]  cfg_hi_e,
  output logic [7:0]  cfg_lo_d,
  output logic [7:0]  cfg_hi_d,
  output logic [7:0]  cfg_lo_p,
  output logic [7:0]  cfg_hi_p            // transfer registers, loaded by START
);

  localparam logic [3:0] REG_ID         = 4'd0;
  localparam logic [3:0] REG_CTRL       = 4'd1;
  localparam logic [3:0] REG_STATUS     = 4'd2;
  localparam logic [3:0] REG_IRQ_STATUS = 4'd3;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'd4;
  localparam logic [3:0] REG_TILE_COUNT = 4'd5;
  localparam logic [3:0] REG_SHAPE      = 4'd8;
  localparam logic [3:0] REG_ZERO_POINT = 4'd9;
  localparam logic [3:0] REG_CLAMP_E    = 4'd10;
  localparam logic [3:0] REG_CLAMP_D    = 4'd11;
  localparam logic [3:0] REG_CLAMP_P    = 4'd12;

  localparam logic [31:0] BLOCK_ID = 32'h4952_4530;

  // CORE CROSSINGS
  // The core reset level passes a plain two-flop synchronizer, so its
  // assertion, like its release, reaches the hclk logic on an hclk edge.
  logic core_reset_n;
  logic ack_sync;
  logic finish_sync;
  logic done_sync;
  logic tile_sync;
  logic shape_error_sync;

  ire_sync2 #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (hclk),
    .async_in (rst_n),
    .sync_out (core_reset_n)
  );

  ire_sync2 #(
    .WIDTH (5)
  ) u_core_sync (
    .clk      (hclk),
    .async_in ({shape_error, tile_toggle, done_toggle, finish_toggle, ack_toggle}),
    .sync_out ({shape_error_sync, tile_sync, done_sync, finish_sync, ack_sync})
  );

  // SETTLING WINDOWS
  // The core clears its toggles only in reset, and those changes can come
  // out of the synchronizers after a reset ends. The core counts as in reset
  // while the synchronized level is low and for four hclk cycles after it
  // rises; events are also discarded for four cycles after the AHB reset.
  logic [2:0] core_settle;
  logic [2:0] own_settle;
  logic       core_settling;
  logic       discard;

  always_ff @(posedge hclk) begin
    if (!core_reset_n)
      core_settle <= 3'd4;
    else if (core_settle != 3'd0)
      core_settle <= core_settle - 3'd1;
    if (!hresetn)
      own_settle <= 3'd4;
    else if (own_settle != 3'd0)
      own_settle <= own_settle - 3'd1;
  end

  assign core_settling = !core_reset_n | (core_settle != 3'd0);
  assign discard       = core_settling | (own_settle != 3'd0);

  // Edge flops follow their synchronizers in every reset, so a reset ends
  // without an event.
  logic done_seen;
  logic tile_seen;

  always_ff @(posedge hclk) begin
    done_seen <= done_sync;
    tile_seen <= tile_sync;
  end

  logic done_event;
  logic tile_event;

  assign done_event = (done_sync ^ done_seen) & !discard;
  assign tile_event = (tile_sync ^ tile_seen) & !discard;

  // VISIBLE CONFIGURATION REGISTERS
  logic [5:0] reg_cin;
  logic [7:0] reg_ce;
  logic [7:0] reg_width_tiles;
  logic [7:0] reg_height_tiles;
  logic [7:0] reg_zp_in;
  logic [7:0] reg_zp_e;
  logic [7:0] reg_zp_d;
  logic [7:0] reg_zp_out;
  logic [7:0] reg_lo_e;
  logic [7:0] reg_hi_e;
  logic [7:0] reg_lo_d;
  logic [7:0] reg_hi_d;
  logic [7:0] reg_lo_p;
  logic [7:0] reg_hi_p;

  // ADDRESS PHASE
  logic       taken;
  logic [3:0] index;
  logic       first_page;
  logic       mapped;
  logic       bad;
  logic       config_index;

  assign taken      = hsel & hready & htrans[1];
  assign index      = haddr[5:2];
  assign first_page = (haddr[11:6] == 6'd0);

  always_comb begin
    case (index)
      REG_ID,
      REG_CTRL,
      REG_STATUS,
      REG_IRQ_STATUS,
      REG_IRQ_ENABLE,
      REG_TILE_COUNT,
      REG_SHAPE,
      REG_ZERO_POINT,
      REG_CLAMP_E,
      REG_CLAMP_D,
      REG_CLAMP_P: mapped = first_page;
      default:     mapped = 1'b0;
    endcase
  end

  assign bad          = (hsize != 3'd2) | (haddr[1:0] != 2'd0) | !mapped;
  assign config_index = (index == REG_SHAPE) | (index == REG_ZERO_POINT) | (index == REG_CLAMP_E)
                      | (index == REG_CLAMP_D) | (index == REG_CLAMP_P);

  // DATA PHASE
  // Everything but the START bit is decided at the address phase edge from
  // the state that the data phase will see. START = 1 arrives on hwdata in
  // the data phase itself, so its ERROR is the one input-to-output path.
  logic       dp_write;
  logic [3:0] dp_index;
  logic       dp_error;
  logic       dp_start_blocked;
  logic       error_first;
  logic       error_second;
  logic       start_request;

  assign error_first   = dp_error | (dp_start_blocked & hwdata[0]);
  assign start_request = dp_write & (dp_index == REG_CTRL) & !dp_start_blocked & hwdata[0];

  logic write_irq_status;
  logic write_irq_enable;
  logic write_shape;
  logic write_zero_point;
  logic write_clamp_e;
  logic write_clamp_d;
  logic write_clamp_p;

  assign write_irq_status = dp_write & (dp_index == REG_IRQ_STATUS);
  assign write_irq_enable = dp_write & (dp_index == REG_IRQ_ENABLE);
  assign write_shape      = dp_write & (dp_index == REG_SHAPE);
  assign write_zero_point = dp_write & (dp_index == REG_ZERO_POINT);
  assign write_clamp_e    = dp_write & (dp_index == REG_CLAMP_E);
  assign write_clamp_d    = dp_write & (dp_index == REG_CLAMP_D);
  assign write_clamp_p    = dp_write & (dp_index == REG_CLAMP_P);

  // REGISTER STATE
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [15:0] tile_count;

  logic        start_toggle_next;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;
  logic [15:0] tile_count_next;
  logic [31:0] shape_next;
  logic [31:0] zero_point_next;
  logic [15:0] clamp_e_next;
  logic [15:0] clamp_d_next;
  logic [15:0] clamp_p_next;

  // A START toggle cleared by one reset alone would look like a START to the
  // core, so it is cleared only while the core is seen in reset as well.
  always_comb begin
    if (!hresetn)
      start_toggle_next = start_toggle & core_reset_n;
    else
      start_toggle_next = start_toggle ^ start_request;
  end

  // Set wins over a clearing write.
  assign irq_status_next = (irq_status & ~(hwdata[1:0] & {2{write_irq_status}})) | {tile_event, done_event};
  assign irq_enable_next = write_irq_enable ? hwdata[1:0] : irq_enable;

  always_comb begin
    if (start_request)
      tile_count_next = 16'd0;
    else
      tile_count_next = tile_count + {15'd0, tile_event};
  end

  assign shape_next      = write_shape ? {hwdata[31:8], 2'd0, hwdata[5:0]}
                                       : {reg_height_tiles, reg_width_tiles, reg_ce, 2'd0, reg_cin};
  assign zero_point_next = write_zero_point ? hwdata : {reg_zp_out, reg_zp_d, reg_zp_e, reg_zp_in};
  assign clamp_e_next    = write_clamp_e ? hwdata[15:0] : {reg_hi_e, reg_lo_e};
  assign clamp_d_next    = write_clamp_d ? hwdata[15:0] : {reg_hi_d, reg_lo_d};
  assign clamp_p_next    = write_clamp_p ? hwdata[15:0] : {reg_hi_p, reg_lo_p};

  // STATUS
  logic pending_raw_next;
  logic outstanding_next;
  logic core_reset_next;
  logic pending_next;
  logic busy_next;
  logic start_blocked_next;

  assign pending_raw_next   = start_toggle_next ^ ack_sync;
  assign outstanding_next   = start_toggle_next ^ finish_sync;
  assign core_reset_next    = core_settling;
  assign pending_next       = pending_raw_next & !core_reset_next;
  assign busy_next          = outstanding_next & !pending_raw_next & !core_reset_next;
  assign start_blocked_next = pending_raw_next | outstanding_next | core_reset_next;

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (index)
      REG_ID:         read_value = BLOCK_ID;
      REG_STATUS:     read_value = {28'd0, shape_error_sync, core_reset_next, pending_next, busy_next};
      REG_IRQ_STATUS: read_value = {30'd0, irq_status_next};
      REG_IRQ_ENABLE: read_value = {30'd0, irq_enable_next};
      REG_TILE_COUNT: read_value = {16'd0, tile_count_next};
      REG_SHAPE:      read_value = shape_next;
      REG_ZERO_POINT: read_value = zero_point_next;
      REG_CLAMP_E:    read_value = {16'd0, clamp_e_next};
      REG_CLAMP_D:    read_value = {16'd0, clamp_d_next};
      REG_CLAMP_P:    read_value = {16'd0, clamp_p_next};
      default:        read_value = 32'd0;
    endcase
  end

  // REGISTERS
  logic [31:0] hrdata_q;
  logic        irq_q;

  always_ff @(posedge hclk) begin
    start_toggle <= start_toggle_next;
    if (!hresetn) begin
      dp_write         <= 1'b0;
      dp_index         <= 4'd0;
      dp_error         <= 1'b0;
      dp_start_blocked <= 1'b0;
      error_second     <= 1'b0;
      hrdata_q         <= 32'd0;
      irq_q            <= 1'b0;
      irq_status       <= 2'd0;
      irq_enable       <= 2'd0;
      tile_count       <= 16'd0;
      reg_cin          <= 6'd0;
      reg_ce           <= 8'd0;
      reg_width_tiles  <= 8'd0;
      reg_height_tiles <= 8'd0;
      reg_zp_in        <= 8'd0;
      reg_zp_e         <= 8'd0;
      reg_zp_d         <= 8'd0;
      reg_zp_out       <= 8'd0;
      reg_lo_e         <= 8'h80;
      reg_hi_e         <= 8'h7f;
      reg_lo_d         <= 8'h80;
      reg_hi_d         <= 8'h7f;
      reg_lo_p         <= 8'h80;
      reg_hi_p         <= 8'h7f;
    end else begin
      dp_write         <= taken & hwrite & !bad & !(config_index & pending_next);
      dp_index         <= index;
      dp_error         <= taken & (bad | (hwrite & config_index & pending_next));
      dp_start_blocked <= taken & hwrite & !bad & (index == REG_CTRL) & start_blocked_next;
      error_second     <= error_first;
      hrdata_q         <= (taken & !hwrite & !bad) ? read_value : 32'd0;
      irq_q            <= |(irq_status & irq_enable);
      irq_status       <= irq_status_next;
      irq_enable       <= irq_enable_next;
      tile_count       <= tile_count_next;
      {reg_height_tiles, reg_width_tiles, reg_ce} <= shape_next[31:8];
      reg_cin          <= shape_next[5:0];
      {reg_zp_out, reg_zp_d, reg_zp_e, reg_zp_in} <= zero_point_next;
      {reg_hi_e, reg_lo_e} <= clamp_e_next;
      {reg_hi_d, reg_lo_d} <= clamp_d_next;
      {reg_hi_p, reg_lo_p} <= clamp_p_next;
    end
  end

  // TRANSFER REGISTERS
  // An accepted START copies the configuration here, and the core copies it
  // from here. No reset: an AHB reset alone while START is pending must
  // leave them as the START wrote them, and the core reads them only after
  // a START.
  logic load_transfer;

  assign load_transfer = hresetn & start_request;

  always_ff @(posedge hclk) begin
    if (load_transfer) begin
      cfg_cin          <= reg_cin;
      cfg_ce           <= reg_ce;
      cfg_width_tiles  <= reg_width_tiles;
      cfg_height_tiles <= reg_height_tiles;
      cfg_zp_in        <= reg_zp_in;
      cfg_zp_e         <= reg_zp_e;
      cfg_zp_d         <= reg_zp_d;
      cfg_zp_out       <= reg_zp_out;
      cfg_lo_e         <= reg_lo_e;
      cfg_hi_e         <= reg_hi_e;
      cfg_lo_d         <= reg_lo_d;
      cfg_hi_d         <= reg_hi_d;
      cfg_lo_p         <= reg_lo_p;
      cfg_hi_p         <= reg_hi_p;
    end
  end

  // PORTS
  // The AHB reset is applied to the outputs at once, ahead of the first edge.
  assign hreadyout = !error_first | !hresetn;
  assign hresp     = (error_first | error_second) & hresetn;
  assign hrdata    = hrdata_q & {32{hresetn}};
  assign irq       = irq_q & hresetn;

endmodule
