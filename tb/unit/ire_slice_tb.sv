// Unit testbench of ire_slice on the broadcast stream of one slice.
`timescale 1ps / 1ps

module ire_slice_tb;

  localparam int MAX_COMMANDS = 1 << 18;
  localparam int MAX_WORDS    = 1 << 18;
  localparam int MAX_TILES    = 4096;

  localparam logic [3:0] KIND_EP   = 4'd1;
  localparam logic [3:0] KIND_TILE = 4'd3;
  localparam logic [3:0] KIND_PXL  = 4'd4;
  localparam logic [3:0] KIND_PXH  = 4'd5;
  localparam logic [3:0] KIND_TEND = 4'd7;

  // CLOCK AND DUT
  logic clk = 1'b0;

  always #446 clk = ~clk;

  logic         rst_n;
  logic [5:0]   scan_out;
  logic [5:0]   cfg_cin;
  logic [7:0]   cfg_ce;
  logic [7:0]   cfg_zp_in;
  logic [7:0]   cfg_zp_e;
  logic [7:0]   cfg_zp_d;
  logic [7:0]   cfg_lo_e;
  logic [7:0]   cfg_hi_e;
  logic [7:0]   cfg_lo_d;
  logic [7:0]   cfg_hi_d;
  logic         ctl_block_start;
  logic         ctl_row_release = 1'b0;
  logic         bc_valid;
  logic [2:0]   bc_kind;
  logic [7:0]   bc_addr;
  logic [127:0] bc_data;
  logic         st_credit;
  logic         dw_valid;
  logic [63:0]  dw_data;

  ire_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out),
    .cfg_cin         (cfg_cin),
    .cfg_ce          (cfg_ce),
    .cfg_zp_in       (cfg_zp_in),
    .cfg_zp_e        (cfg_zp_e),
    .cfg_zp_d        (cfg_zp_d),
    .cfg_lo_e        (cfg_lo_e),
    .cfg_hi_e        (cfg_hi_e),
    .cfg_lo_d        (cfg_lo_d),
    .cfg_hi_d        (cfg_hi_d),
    .ctl_block_start (ctl_block_start),
    .ctl_row_release (ctl_row_release),
    .bc_valid        (bc_valid),
    .bc_kind         (bc_kind),
    .bc_addr         (bc_addr),
    .bc_data         (bc_data),
    .st_credit       (st_credit),
    .dw_valid        (dw_valid),
    .dw_data         (dw_data)
  );

  // With random initial values the RTL assertions would check a random state
  // at the first edge, before the slice has sampled rst_n. A four-state
  // simulator skips them there because the register is X, so start it low.
  initial dut.reset_n = 1'b0;

  // VECTORS AND SETTINGS
  logic [139:0] commands [MAX_COMMANDS];
  logic [63:0]  expected [MAX_WORDS];
  logic [31:0]  meta [16];
  string        commands_file;
  string        meta_file;
  string        expect_file;
  int           command_count;
  int           parameter_count;
  int           word_count;
  int           tile_count;
  int           width_tiles;
  int           groups;
  int           cin;
  int           credit_delay;        // edges from a returned credit to the next command
  int           release_delay;       // edges from a complete row to its release
  int           gap_percent;         // chance of an idle cycle before a command
  int           timeout;
  int           errors;
  int           cycle;
  bit           settings_ready = 1'b0;

  function automatic int count_lines(input string path);
    int    file;
    int    lines;
    string text;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "ire_slice_tb: cannot open %s", path);
    lines = 0;
    while ($fgets(text, file) != 0) begin
      if (text.len() > 1)
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  initial begin
    if (!$value$plusargs("commands=%s", commands_file))
      $fatal(1, "ire_slice_tb: +commands= is required");
    if (!$value$plusargs("meta=%s", meta_file))
      $fatal(1, "ire_slice_tb: +meta= is required");
    if (!$value$plusargs("expect=%s", expect_file))
      $fatal(1, "ire_slice_tb: +expect= is required");
    if (!$value$plusargs("credit_delay=%d", credit_delay))
      credit_delay = 3;
    if (!$value$plusargs("release_delay=%d", release_delay))
      release_delay = 2;
    if (!$value$plusargs("gap_percent=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("timeout=%d", timeout))
      timeout = 2_000_000;
    if (count_lines(meta_file) != 14)
      $fatal(1, "ire_slice_tb: %s does not hold 14 settings", meta_file);
    $readmemh(meta_file, meta, 0, 13);
    command_count   = meta[0];
    parameter_count = meta[1];
    word_count      = meta[2];
    tile_count      = meta[3];
    width_tiles     = meta[4];
    cin             = meta[5];
    groups          = meta[6] / 32;
    if (count_lines(commands_file) != command_count)
      $fatal(1, "ire_slice_tb: %s does not hold %0d transfers", commands_file, command_count);
    if (word_count == 0 || count_lines(expect_file) != word_count)
      $fatal(1, "ire_slice_tb: %s does not hold %0d words", expect_file, word_count);
    $readmemh(commands_file, commands, 0, command_count - 1);
    $readmemh(expect_file, expected, 0, word_count - 1);
    if (word_count != 64 * groups * tile_count)
      $fatal(1, "ire_slice_tb: %0d expected words for %0d tiles", word_count, tile_count);
    errors = 0;
    settings_ready = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CREDIT
  int credits_held;
  int credit_ready_cycle;

  always @(posedge clk) begin
    if (rst_n && st_credit) begin
      if (credits_held != 0) begin
        $display("ERROR cycle %0d: credit returned with no command outstanding", cycle);
        errors++;
      end
      credits_held       = 1;
      credit_ready_cycle = cycle + credit_delay;
    end
  end

  // STIMULUS
  int tile_sent_cycle [MAX_TILES];
  int tile_filled_cycle [MAX_TILES];
  int tile_pixels [MAX_TILES];
  int tiles_sent;
  int tiles_filled;
  int commands_sent;

  // Inputs change shortly after a rising edge, as from a register in the top.
  task automatic step();
    @(posedge clk);
    #10;
  endtask

  task automatic drive(input logic [139:0] transfer);
    bc_valid = 1'b1;
    bc_kind  = transfer[138:136];
    bc_addr  = transfer[135:128];
    bc_data  = transfer[127:0];
  endtask

  task automatic idle();
    bc_valid = 1'b0;
    bc_kind  = 3'($urandom);
    bc_addr  = 8'($urandom);
    bc_data  = {4{$urandom}};
  endtask

  initial begin
    cycle              = 0;
    credits_held       = 1;
    credit_ready_cycle = 0;
    tiles_sent         = 0;
    commands_sent      = 0;
    rst_n              = 1'b0;
    ctl_block_start    = 1'b0;
    bc_valid           = 1'b0;
    wait (settings_ready);
    cfg_cin         = 6'(meta[5]);
    cfg_ce          = 8'(meta[6]);
    cfg_zp_in       = 8'(meta[7]);
    cfg_zp_e        = 8'(meta[8]);
    cfg_zp_d        = 8'(meta[9]);
    cfg_lo_e        = 8'(meta[10]);
    cfg_hi_e        = 8'(meta[11]);
    cfg_lo_d        = 8'(meta[12]);
    cfg_hi_d        = 8'(meta[13]);
    repeat (6) step();
    rst_n = 1'b1;
    repeat (6) step();
    ctl_block_start = 1'b1;
    step();
    ctl_block_start = 1'b0;
    repeat (2) step();

    // parameters, at most one every second cycle and without credit
    for (int i = 0; i < parameter_count; i++) begin
      drive(commands[i]);
      step();
      idle();
      step();
    end

    // commands under the one-command credit
    for (int i = parameter_count; i < command_count; i++) begin
      while (credits_held == 0 || cycle < credit_ready_cycle || $urandom_range(99) < gap_percent)
        step();
      credits_held = 0;
      if (commands[i][139:136] == KIND_TILE) begin
        tile_sent_cycle[tiles_sent] = cycle;
        tile_pixels[tiles_sent]     = 0;
        tiles_sent++;
      end
      drive(commands[i]);
      if (commands[i][139:136] == KIND_PXL) begin
        step();
        i++;
        if (commands[i][139:136] != KIND_PXH)
          $fatal(1, "ire_slice_tb: command %0d: PXL without PXH", i - 1);
        drive(commands[i]);
        tile_pixels[tiles_sent - 1]++;
      end
      commands_sent++;
      step();
      idle();
    end
  end

  // FILL CADENCE AND ARBITRATION
  int fill_wait_cycles;
  int conflict_cycles;

  always @(posedge clk) begin
    if (dut.u_fill.tile_filled) begin
      tile_filled_cycle[tiles_filled] = cycle;
      tiles_filled++;
    end
    if (rst_n && dut.fill_wait)
      fill_wait_cycles++;
    if (rst_n && dut.u_arbiter.bank_conflict != 4'd0)
      conflict_cycles++;
  end

  // ROW RELEASE
  // Output row y of a tile is released once every channel group of it has arrived.
  int release_due [$];
  int releases_sent;

  always @(posedge clk) begin
    if (release_due.size() != 0 && cycle >= release_due[0]) begin
      void'(release_due.pop_front());
      ctl_row_release <= 1'b1;
      releases_sent++;
    end else begin
      ctl_row_release <= 1'b0;
    end
  end

  // CHECK
  int received;
  int group_rows_started;

  always @(posedge clk) begin
    if (rst_n && dw_valid) begin
      int index;
      int group;
      int out_row;
      int out_column;

      index      = received % (64 * groups);
      group      = index / 64;
      out_row    = (index / 8) % 8;
      out_column = index % 8;
      if (received >= word_count) begin
        $display("ERROR cycle %0d: extra dw word %h", cycle, dw_data);
        errors++;
      end else if (dw_data !== expected[received]) begin
        $display("ERROR cycle %0d: dw word %0d (tile %0d group %0d row %0d column %0d) is %h, expected %h",
                 cycle, received, received / (64 * groups), group, out_row, out_column,
                 dw_data, expected[received]);
        errors++;
      end
      if (group == 0 && out_column == 0) begin
        group_rows_started++;
        if (group_rows_started > 8 + releases_sent) begin
          $display("ERROR cycle %0d: row %0d of group 0 sent without a row credit", cycle, out_row);
          errors++;
        end
      end
      if (group == groups - 1 && out_column == 7)
        release_due.push_back(cycle + release_delay);
      received++;
    end
  end

  // EXPAND PARAMETER WORDS
  // Local channel l sits in halo cache word 80 + l with zeros above bit 53,
  // and the halo writes of the block must have left it alone.
  task automatic check_parameter_words();
    logic [63:0] expected_word;
    logic [63:0] stored_word;
    int          channel;

    for (int i = 0; i < parameter_count; i++) begin
      if (commands[i][139:136] == KIND_EP) begin
        for (int half = 0; half < 2; half++) begin
          channel       = 2 * int'(commands[i][131:128]) + half;
          expected_word = {10'd0, commands[i][64*half +: 54]};
          stored_word   = dut.u_halo.u_macro.memory[80 + channel];
          if (stored_word !== expected_word) begin
            $display("ERROR: expand parameter word of channel %0d is %h, expected %h",
                     channel, stored_word, expected_word);
            errors++;
          end
        end
      end
    end
  endtask

  // END OF TEST
  initial begin
    int limit;
    int expand;
    int fill;
    int row_end_cycle;
    int pixels_sent;

    received           = 0;
    group_rows_started = 0;
    releases_sent      = 0;
    tiles_filled       = 0;
    fill_wait_cycles   = 0;
    conflict_cycles    = 0;
    @(posedge rst_n);
    limit = timeout;
    while (received < word_count && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (200) @(posedge clk);

    if (received != word_count) begin
      $display("ERROR: %0d of %0d dw words received", received, word_count);
      errors++;
    end
    pixels_sent = 0;
    for (int t = 0; t < tiles_sent; t++)
      pixels_sent += tile_pixels[t];
    if (parameter_count + commands_sent + pixels_sent != command_count) begin
      $display("ERROR: %0d of %0d transfers sent", parameter_count + commands_sent + pixels_sent,
               command_count);
      errors++;
    end
    if (tiles_filled != tile_count) begin
      $display("ERROR: %0d of %0d tiles filled", tiles_filled, tile_count);
      errors++;
    end
    check_parameter_words();

    for (int t = 0; t < tiles_filled; t++) begin
      expand = tile_pixels[t] * cin * groups;
      fill   = tile_filled_cycle[t] - tile_sent_cycle[t];
      $display("tile %0d: %0d pixels, expand %0d cycles, fill %0d cycles (+%0d)",
               t, tile_pixels[t], expand, fill, fill - expand);
    end

    // A tile row lasts from its first TILE to the next row's first TILE, or
    // to the last tile's fill for the bottom row.
    for (int t = 0; t < tiles_filled; t += width_tiles) begin
      row_end_cycle = t + width_tiles < tiles_sent ? tile_sent_cycle[t + width_tiles]
                                                   : tile_filled_cycle[tiles_filled - 1];
      $display("tile row %0d: %0d cycles a tile", t / width_tiles,
               (row_end_cycle - tile_sent_cycle[t]) / width_tiles);
    end
    $display("%0d dw words checked, %0d row releases, %0d cycles", received, releases_sent, cycle);
    $display("%0d cycles with fill_wait, %0d cycles with a bank conflict", fill_wait_cycles, conflict_cycles);

    if (errors != 0)
      $fatal(1, "ire_slice_tb: FAIL, %0d errors", errors);
    $display("ire_slice_tb: PASS");
    $finish;
  end

endmodule
