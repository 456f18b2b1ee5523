// Four-state check that no control output of ire_top is unknown after reset.
`timescale 1ns/1ps
module ire_xcheck_tb;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [255:0] out_data;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [41:0]  scan_in = '0;
  logic [41:0]  scan_out;

  ire_top dut (.*);

  // CLOCKS
  always #0.4464 clk = !clk;
  initial #0.371 forever #1.25 hclk = !hclk;

  // CHECKS
  // Every flop starts unknown. After both resets and their synchronizers
  // the control outputs must be known at every edge of their clock.
  int  failures = 0;
  bit  checking = 1'b0;

  task automatic expect_known(string name, logic [31:0] value, int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        $display("XCHECK FAIL %s bit %0d is %b at %0.3f ns", name, i, value[i], $realtime);
        failures++;
        return;
      end
  endtask

  always @(posedge clk)
    if (checking) begin
      expect_known("in_ready", in_ready, 1);
      expect_known("out_valid", out_valid, 1);
    end

  always @(posedge hclk)
    if (checking) begin
      expect_known("hreadyout", hreadyout, 1);
      expect_known("hresp", hresp, 1);
      expect_known("irq", irq, 1);
      expect_known("scan_out", 32'(scan_out), 32);
    end

  // AHB READ
  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #0.2;
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    #0.2;
    hsel   = 1'b0;
    htrans = 2'b00;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    data = hrdata;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;

    // Both resets for 20 core and 8 bus cycles.
    repeat (20) @(posedge clk);
    @(posedge hclk);
    #0.2 hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // The core leaves reset four clk edges after rst_n, and the bus side
    // sees it settle within seven hclk edges.
    repeat (8) @(posedge hclk);
    checking = 1'b1;
    repeat (200) @(posedge clk);

    ahb_read(12'h000, data);
    expect_known("hrdata of ID", data, 32);
    ahb_read(12'h008, data);
    expect_known("hrdata of STATUS", data, 32);
    if (data !== 32'd0) begin
      $display("XCHECK FAIL STATUS reads %h after reset, expected 0", data);
      failures++;
    end
    repeat (50) @(posedge clk);

    if (failures == 0)
      $display("XCHECK PASS control outputs known after reset");
    else
      $display("XCHECK FAIL %0d unknown or wrong values", failures);
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL time-out");
    $finish;
  end

endmodule
