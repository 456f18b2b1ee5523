// Unit testbench of the AHB-Lite registers and the block control crossing, on both clocks.
`timescale 1ns / 1ps

module ire_ahb_tb;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] TILE_COUNT = 12'h014;
  localparam logic [11:0] SHAPE      = 12'h020;
  localparam logic [11:0] ZERO_POINT = 12'h024;
  localparam logic [11:0] CLAMP_E    = 12'h028;
  localparam logic [11:0] CLAMP_P    = 12'h030;

  localparam logic [31:0] BUSY        = 32'h1;
  localparam logic [31:0] PENDING     = 32'h2;
  localparam logic [31:0] CORE_RESET  = 32'h4;
  localparam logic [31:0] SHAPE_ERROR = 32'h8;

  // 8-32 on 8x16 pixels: two tiles
  localparam logic [31:0] GOOD_SHAPE = 32'h0201_2008;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.4464 clk = !clk;
  always #1.25 hclk = !hclk;

  // DESIGN
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic start_toggle;
  logic ack_toggle;
  logic finish_toggle;
  logic done_toggle;
  logic tile_toggle;
  logic shape_error;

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
  logic       beat_taken = 1'b0;

  logic core_rst_sync_n;
  logic core_rst_stage;
  logic core_rst_n;

  ire_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_stage <= core_rst_sync_n;
    core_rst_n     <= core_rst_stage;
  end

  ire_ahb_regs u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hreadyout),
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
    .st_spare         (1'b0),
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

  // CHECKING
  int errors = 0;
  int block_starts = 0;

  always @(posedge clk) begin
    if (block_start)
      block_starts <= block_starts + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t ns: %s", $realtime, message);
  endtask

  // While the AHB reset is low the outputs show no response at all.
  always @(negedge hclk) begin
    if (!hresetn && (!hreadyout || hresp || hrdata != 32'd0 || irq))
      fail("AHB outputs not idle in reset");
  end

  // AHB MANAGER
  // The data phase is checked for a zero-wait OKAY or the two-cycle ERROR
  // response, and the task returns after its last edge.
  task automatic address_phase(input logic [11:0] address, input logic write, input logic [2:0] size);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
  endtask

  task automatic data_phase(input logic [11:0] address, output logic [31:0] read_data, output logic error);
    #0.1;
    if (hreadyout) begin
      if (hresp)
        fail($sformatf("OKAY cycle with hresp high at 0x%03x", address));
      error     = 1'b0;
      read_data = hrdata;
    end else begin
      if (!hresp)
        fail($sformatf("wait state without ERROR at 0x%03x", address));
      @(posedge hclk);
      #0.2;
      if (!hreadyout || !hresp)
        fail($sformatf("second ERROR cycle missing at 0x%03x", address));
      error     = 1'b1;
      read_data = 32'd0;
    end
    if (address == STATUS && !error && read_data[1:0] == 2'b11)
      fail("BUSY and PENDING read together");
  endtask

  task automatic transfer(input logic [11:0] address, input logic write, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data,
                          output logic error);
    @(posedge hclk);
    #0.1;
    address_phase(address, write, size);
    @(posedge hclk);
    #0.1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    data_phase(address, read_data, error);
    @(posedge hclk);
    #0.1;
  endtask

  // A write followed by a second transfer whose address phase overlaps the
  // write's data phase.
  task automatic back_to_back(input logic [11:0] first_address, input logic [31:0] first_data,
                              input logic [11:0] second_address, input logic second_write,
                              input logic [31:0] second_data, output logic [31:0] read_data,
                              output logic error);
    logic first_error;
    logic [31:0] unused;
    @(posedge hclk);
    #0.1;
    address_phase(first_address, 1'b1, 3'd2);
    @(posedge hclk);
    #0.1;
    address_phase(second_address, second_write, 3'd2);
    hwdata = first_data;
    data_phase(first_address, unused, first_error);
    if (first_error)
      fail($sformatf("write 0x%03x refused ahead of a second transfer", first_address));
    @(posedge hclk);
    #0.1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = second_data;
    data_phase(second_address, read_data, error);
    @(posedge hclk);
    #0.1;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic        error;
    transfer(address, 1'b1, 3'd2, data, unused, error);
    if (error != expect_error)
      fail($sformatf("write 0x%03x: response %s, expected %s", address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(address, 1'b0, 3'd2, 32'd0, data, error);
    if (error)
      fail($sformatf("read 0x%03x got ERROR", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== value)
      fail($sformatf("read 0x%03x = 0x%08x, expected 0x%08x under mask 0x%08x", address, data, value, mask));
  endtask

  task automatic expect_error(input logic [11:0] address, input logic write, input logic [2:0] size);
    logic [31:0] unused;
    logic        error;
    transfer(address, write, size, 32'hffff_ffff, unused, error);
    if (!error)
      fail($sformatf("%s 0x%03x size %0d not refused", write ? "write" : "read", address, size));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    int          tries;
    tries = 0;
    do begin
      read_reg(STATUS, data);
      tries++;
    end while ((data & mask) != value && tries < 200);
    if ((data & mask) != value)
      fail($sformatf("STATUS stuck at 0x%08x waiting for 0x%08x", data, value));
  endtask

  task automatic take_results(input int beats);
    repeat (beats) begin
      @(posedge clk);
      #0.05;
      beat_taken = 1'b1;
      @(posedge clk);
      #0.05;
      beat_taken = 1'b0;
    end
  endtask

  task automatic wait_block_start(input int count);
    int cycles;
    cycles = 0;
    while (block_starts < count && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    if (block_starts != count)
      fail($sformatf("block start count %0d, expected %0d", block_starts, count));
  endtask

  // SEQUENCE
  logic [31:0] data;
  logic        error;

  initial begin
    repeat (10) @(posedge hclk);
    #0.1;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    // reset values
    expect_reg(ID, 32'hffff_ffff, 32'h4952_4530);
    expect_reg(STATUS, 32'hffff_ffff, 32'h0);
    expect_reg(CLAMP_E, 32'hffff_ffff, 32'h0000_7f80);
    expect_reg(CLAMP_P, 32'hffff_ffff, 32'h0000_7f80);
    expect_reg(SHAPE, 32'hffff_ffff, 32'h0);
    expect_reg(IRQ_STATUS, 32'hffff_ffff, 32'h0);
    expect_reg(CTRL, 32'hffff_ffff, 32'h0);

    // refused transfers
    expect_error(ID, 1'b0, 3'd1);
    expect_error(SHAPE, 1'b1, 3'd0);
    expect_error(12'h002, 1'b0, 3'd2);
    expect_error(12'h018, 1'b0, 3'd2);
    expect_error(12'h034, 1'b1, 3'd2);
    expect_error(12'h820, 1'b0, 3'd2);
    expect_reg(SHAPE, 32'hffff_ffff, 32'h0);

    // ignored writes
    write_reg(ID, 32'h0, 1'b0);
    write_reg(STATUS, 32'hffff_ffff, 1'b0);
    write_reg(TILE_COUNT, 32'hffff_ffff, 1'b0);
    write_reg(CTRL, 32'h0, 1'b0);
    expect_reg(ID, 32'hffff_ffff, 32'h4952_4530);
    expect_reg(STATUS, 32'hffff_ffff, 32'h0);

    // read after write with no gap
    back_to_back(ZERO_POINT, 32'h1122_3344, ZERO_POINT, 1'b0, 32'd0, data, error);
    if (error || data != 32'h1122_3344)
      fail($sformatf("ZERO_POINT read back 0x%08x at once", data));
    write_reg(SHAPE, 32'hffff_ffff, 1'b0);
    expect_reg(SHAPE, 32'hffff_ffff, 32'hffff_ff3f);
    write_reg(CLAMP_E, 32'hffff_1234, 1'b0);
    expect_reg(CLAMP_E, 32'hffff_ffff, 32'h0000_1234);
    write_reg(IRQ_ENABLE, 32'hffff_ffff, 1'b0);
    expect_reg(IRQ_ENABLE, 32'hffff_ffff, 32'h3);

    // rejected shape
    write_reg(SHAPE, 32'h0101_2009, 1'b0);
    back_to_back(CTRL, 32'h1, STATUS, 1'b0, 32'd0, data, error);
    if (error || data[3:0] != PENDING)
      fail($sformatf("STATUS 0x%08x right after START", data));
    wait_status(BUSY | PENDING, 32'h0);
    expect_reg(STATUS, 32'hffff_ffff, SHAPE_ERROR);
    expect_reg(IRQ_STATUS, 32'hffff_ffff, 32'h1);
    if (!irq)
      fail("irq low after BLOCK_DONE");
    if (block_starts != 0)
      fail("rejected shape started a block");
    write_reg(IRQ_STATUS, 32'h1, 1'b0);
    @(posedge hclk);
    #0.1;
    if (irq)
      fail("irq high after BLOCK_DONE was cleared");

    // accepted block of two tiles
    write_reg(SHAPE, GOOD_SHAPE, 1'b0);
    write_reg(ZERO_POINT, 32'h0403_0201, 1'b0);
    back_to_back(CTRL, 32'h1, ZERO_POINT, 1'b1, 32'hdead_beef, data, error);
    if (!error)
      fail("configuration write accepted while PENDING");
    write_reg(CTRL, 32'h1, 1'b1);
    wait_block_start(1);
    if (shadow_cin != 6'd8 || shadow_ce != 8'd32 || shadow_width_tiles != 8'd1 || shadow_height_tiles != 8'd2)
      fail("shape not copied");
    if ({shadow_zp_out, shadow_zp_d, shadow_zp_e, shadow_zp_in} != 32'h0403_0201)
      fail("zero points not copied as before the refused write");
    wait_status(32'hf, BUSY);
    write_reg(CTRL, 32'h1, 1'b1);
    write_reg(CLAMP_P, 32'h0000_6090, 1'b0);
    write_reg(CTRL, 32'h0, 1'b0);
    take_results(64);
    repeat (12) @(posedge hclk);
    expect_reg(TILE_COUNT, 32'hffff_ffff, 32'd1);
    expect_reg(IRQ_STATUS, 32'hffff_ffff, 32'h2);
    expect_reg(STATUS, 32'hf, BUSY);
    take_results(64);
    wait_status(BUSY | PENDING, 32'h0);
    expect_reg(TILE_COUNT, 32'hffff_ffff, 32'd2);
    expect_reg(IRQ_STATUS, 32'hffff_ffff, 32'h3);
    write_reg(IRQ_STATUS, 32'h3, 1'b0);
    expect_reg(IRQ_STATUS, 32'hffff_ffff, 32'h0);
    if (shadow_lo_p != 8'h80)
      fail("configuration written while busy reached the running block");

    // the next START copies the new clamp and clears TILE_COUNT
    write_reg(CTRL, 32'h1, 1'b0);
    expect_reg(TILE_COUNT, 32'hffff_ffff, 32'd0);
    wait_block_start(2);
    if ({shadow_hi_p, shadow_lo_p} != 16'h6090)
      fail("clamp written while busy not copied by the next START");

    // core reset in the middle of a block
    take_results(10);
    #0.3;
    rst_n = 1'b0;
    @(posedge hclk);
    #0.1;
    expect_reg(STATUS, 32'hf, CORE_RESET);
    write_reg(CTRL, 32'h1, 1'b1);
    write_reg(CLAMP_P, 32'h0000_7f80, 1'b0);
    repeat (10) @(posedge hclk);
    #0.3;
    rst_n = 1'b1;
    wait_status(32'hf, 32'h0);
    expect_reg(IRQ_STATUS, 32'hffff_ffff, 32'h0);
    expect_reg(CLAMP_P, 32'hffff_ffff, 32'h0000_7f80);
    if (block_starts != 2)
      fail("core reset made a block start");

    // START in the cycle before rst_n falls is dropped
    write_reg(CTRL, 32'h1, 1'b0);
    rst_n = 1'b0;
    repeat (10) @(posedge hclk);
    #0.3;
    rst_n = 1'b1;
    wait_status(32'hf, 32'h0);
    repeat (20) @(posedge clk);
    if (block_starts != 2)
      fail("START pending at a core reset ran after it");
    expect_reg(IRQ_STATUS, 32'hffff_ffff, 32'h0);

    // AHB reset in the middle of a block
    write_reg(CTRL, 32'h1, 1'b0);
    wait_status(32'hf, BUSY);
    data = block_starts;
    @(posedge hclk);
    #0.1;
    address_phase(ID, 1'b0, 3'd2);
    @(posedge hclk);
    #0.1;
    hsel    = 1'b0;
    htrans  = 2'b00;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    expect_reg(SHAPE, 32'hffff_ffff, 32'h0);
    expect_reg(STATUS, 32'hf, BUSY);
    expect_reg(IRQ_ENABLE, 32'hffff_ffff, 32'h0);
    take_results(128);
    wait_status(32'hf, 32'h0);
    expect_reg(IRQ_STATUS, 32'hffff_ffff, 32'h3);
    expect_reg(TILE_COUNT, 32'hffff_ffff, 32'd2);
    repeat (20) @(posedge clk);
    if (block_starts != data)
      fail("AHB reset made a block start");

    // both resets together, then a block runs as after power-up
    rst_n = 1'b0;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    #0.1;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    wait_status(32'hf, 32'h0);
    expect_reg(IRQ_STATUS, 32'hffff_ffff, 32'h0);
    write_reg(SHAPE, GOOD_SHAPE, 1'b0);
    write_reg(CTRL, 32'h1, 1'b0);
    wait_block_start(data + 1);
    take_results(128);
    wait_status(32'hf, 32'h0);
    expect_reg(TILE_COUNT, 32'hffff_ffff, 32'd2);

    if (errors == 0)
      $display("PASS ire_ahb_tb");
    else
      $display("FAIL ire_ahb_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL ire_ahb_tb: timeout");
    $finish;
  end

endmodule
