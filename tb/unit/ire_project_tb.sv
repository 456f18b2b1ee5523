// Unit testbench of the project partition against the model's results.
module ire_project_tb;

  localparam int MaxTransfers = 512;
  localparam int MaxPixels    = 4096;
  localparam int MaxWords     = 4 * MaxPixels;
  localparam int ReleaseDelay = 3;      // st_row_release to a slice's row credit
  localparam int RsDelay      = 2;      // st_rs_credit to the top's residual credit

  // CLOCK
  logic clk = 1'b0;

  always #446 clk = ~clk;

  // DUT
  logic         rst_n;
  logic         scan_en;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;
  logic [5:0]   cfg_cin;
  logic [7:0]   cfg_ce;
  logic [7:0]   cfg_zp_in;
  logic [7:0]   cfg_zp_d;
  logic [7:0]   cfg_zp_out;
  logic [7:0]   cfg_lo_p;
  logic [7:0]   cfg_hi_p;
  logic         ctl_block_start;
  logic         ctl_res_credit;
  logic [3:0]   dw_valid;
  logic [63:0]  dw_data [4];
  logic         rs_valid;
  logic [127:0] rs_data;
  logic         pw_valid;
  logic         pw_kind;
  logic [7:0]   pw_addr;
  logic [127:0] pw_data;
  logic         res_valid;
  logic [255:0] res_data;
  logic         st_row_release;
  logic         st_rs_credit;
  logic         st_spare;

  ire_project u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cfg_cin         (cfg_cin),
    .cfg_ce          (cfg_ce),
    .cfg_zp_in       (cfg_zp_in),
    .cfg_zp_d        (cfg_zp_d),
    .cfg_zp_out      (cfg_zp_out),
    .cfg_lo_p        (cfg_lo_p),
    .cfg_hi_p        (cfg_hi_p),
    .ctl_block_start (ctl_block_start),
    .ctl_res_credit  (ctl_res_credit),
    .dw0_valid       (dw_valid[0]),
    .dw1_valid       (dw_valid[1]),
    .dw2_valid       (dw_valid[2]),
    .dw3_valid       (dw_valid[3]),
    .dw0_data        (dw_data[0]),
    .dw1_data        (dw_data[1]),
    .dw2_data        (dw_data[2]),
    .dw3_data        (dw_data[3]),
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

  // VECTORS
  logic [31:0]  meta     [10];
  logic [136:0] pw_mem   [MaxTransfers];
  logic [127:0] rs_mem   [2 * MaxPixels];
  logic [255:0] res_mem  [MaxPixels];
  logic [63:0]  dw0_mem  [MaxWords];
  logic [63:0]  dw1_mem  [MaxWords];
  logic [63:0]  dw2_mem  [MaxWords];
  logic [63:0]  dw3_mem  [MaxWords];

  string vectors;
  string files [8] = '{"meta.hex", "pw.hex", "rs.hex", "res.hex", "dw0.hex", "dw1.hex", "dw2.hex", "dw3.hex"};
  int    tiles;
  int    pixels;
  int    groups;
  int    transfers;
  int    words;

  task automatic load(input string name, output int ok);
    int handle;
    handle = $fopen({vectors, "/", name}, "r");
    ok = handle != 0;
    if (ok)
      $fclose(handle);
    else
      $display("FAIL missing vector file %s/%s", vectors, name);
  endtask

  function automatic logic [63:0] dw_word(input int slice, input int index);
    case (slice)
      0:       return dw0_mem[index];
      1:       return dw1_mem[index];
      2:       return dw2_mem[index];
      default: return dw3_mem[index];
    endcase
  endfunction

  // STATE
  int cycle;
  int errors;
  int running;
  int start_pending;
  string pace;                          // "random", "stall" or "max"

  int pw_index;
  int pw_next;
  int slices_start;

  int tile_period;                      // earliest start of a slice's next tile, 0 for none
  int dw_index [4];
  int dw_next [4];
  int slice_tile_start [4];
  int tile_dw_first [MaxPixels / 64];
  int tile_last [MaxPixels / 64];
  int row_credits [4];
  int row_credit_due [$];

  int rs_pixel;
  int rs_second;
  int rs_credits;
  int rs_next;
  int rs_credit_due [$];

  int result_index;
  int outstanding;
  int last_credit_due;
  int result_credit_due [$];
  int tile_first [MaxPixels / 64];

  int releases;
  int rs_returns;
  int issue_cycles;
  int hold_stalls;                      // staging row ready, last token held back
  int waited_writes;                    // staging writes that met an array read

  function automatic int chance(input int one_in);
    return ($urandom % one_in) == 0;
  endfunction

  // OBSERVE
  task automatic observe();
    int delay;

    if (scan_out !== 6'd0 || st_spare !== 1'b0) begin
      errors++;
      $display("ERROR cycle %0d: scan_out %h st_spare %b, both must stay low", cycle, scan_out, st_spare);
    end

    if (u_dut.u_control.issue === 1'b1)
      issue_cycles++;
    if (u_dut.u_control.row_ready === 1'b1 && u_dut.u_control.issue === 1'b0)
      hold_stalls++;
    for (int s = 0; s < 4; s++) begin
      if (u_dut.u_staging_control.pending[s] === 1'b1)
        waited_writes++;
    end

    if (res_valid === 1'b1) begin
      outstanding++;
      if (outstanding > 2) begin
        errors++;
        $display("ERROR cycle %0d: result sent without a credit", cycle);
      end
      if (result_index >= pixels) begin
        errors++;
        $display("ERROR cycle %0d: result beyond the %0d expected", cycle, pixels);
      end else begin
        if (result_index % 64 == 0)
          tile_first[result_index / 64] = cycle;
        if (result_index % 64 == 63)
          tile_last[result_index / 64] = cycle;
        if (res_data !== res_mem[result_index]) begin
          errors++;
          if (errors <= 4) begin
            $display("ERROR cycle %0d: result %0d (tile %0d, y %0d, x %0d) differs", cycle, result_index,
                     result_index / 64, (result_index / 8) % 8, result_index % 8);
            for (int o = 0; o < 32; o++) begin
              if (res_data[8*o +: 8] !== res_mem[result_index][8*o +: 8])
                $display("  channel %0d: got %h, expected %h", o, res_data[8*o +: 8], res_mem[result_index][8*o +: 8]);
            end
          end
        end
        result_index++;
      end
      delay = 1;
      if (pace == "random")
        delay += chance(8) ? $urandom % 40 : $urandom % 4;
      else if (pace == "stall")
        delay += chance(2) ? $urandom % 120 : $urandom % 4;
      last_credit_due = cycle + delay > last_credit_due ? cycle + delay : last_credit_due + 1;
      result_credit_due.push_back(last_credit_due);
    end

    if (st_row_release === 1'b1) begin
      releases++;
      row_credit_due.push_back(cycle + ReleaseDelay);
    end

    if (st_rs_credit === 1'b1) begin
      rs_returns++;
      rs_credit_due.push_back(cycle + RsDelay);
    end
  endtask

  // PARAMETER TRANSFERS
  task automatic drive_parameters();
    if (pw_index < transfers && cycle >= pw_next) begin
      pw_valid = 1'b1;
      pw_kind  = pw_mem[pw_index][136];
      pw_addr  = pw_mem[pw_index][135:128];
      pw_data  = pw_mem[pw_index][127:0];
      pw_index++;
      pw_next  = cycle + 1 + (chance(3) ? $urandom % 3 : 0);
      if (pw_index == transfers)
        slices_start = cycle + 1 + $urandom % 100;
    end
  endtask

  // SLICES
  // Words go out in the order tile, group, row, column, at most one every
  // eight cycles. The first word of each row of group 0 takes a row credit.
  task automatic drive_slices();
    while (row_credit_due.size() != 0 && row_credit_due[0] <= cycle) begin
      void'(row_credit_due.pop_front());
      for (int s = 0; s < 4; s++)
        row_credits[s]++;
    end

    if (pw_index < transfers || cycle < slices_start)
      return;

    for (int s = 0; s < 4; s++) begin
      int position;
      int group;
      int column;
      int row_start;
      int gap;
      if (dw_index[s] < words && cycle >= dw_next[s]) begin
        position  = dw_index[s] % (groups * 64);
        group     = position / 64;
        column    = position % 8;
        row_start = group == 0 && column == 0;
        if (position == 0 && dw_index[s] != 0 && cycle < slice_tile_start[s] + tile_period)
          continue;
        if (!row_start || row_credits[s] > 0) begin
          if (row_start)
            row_credits[s]--;
          if (position == 0) begin
            slice_tile_start[s] = cycle;
            if (cycle < tile_dw_first[dw_index[s] / (groups * 64)])
              tile_dw_first[dw_index[s] / (groups * 64)] = cycle;
          end
          dw_valid[s] = 1'b1;
          dw_data[s]  = dw_word(s, dw_index[s]);
          dw_index[s]++;
          gap = 8;
          if (pace != "max") begin
            if (chance(4))
              gap += $urandom % 4;
            if (column == 7)
              gap += $urandom % 24;
            if (position == groups * 64 - 1)
              gap += $urandom % 64;
          end
          dw_next[s] = cycle + gap;
        end
      end
    end
  endtask

  // RESIDUAL SOURCE
  task automatic drive_residual();
    while (rs_credit_due.size() != 0 && rs_credit_due[0] <= cycle) begin
      void'(rs_credit_due.pop_front());
      rs_credits++;
    end

    if (rs_second) begin
      rs_valid  = 1'b1;
      rs_data   = rs_mem[2 * rs_pixel + 1];
      rs_pixel++;
      rs_second = 0;
      rs_next   = cycle + 1;
      if (pace == "random" && chance(6))
        rs_next += $urandom % 60;
      else if (pace == "stall" && chance(3))
        rs_next += $urandom % 100;
    end else if (rs_pixel < pixels && rs_credits > 0 && cycle >= rs_next) begin
      rs_valid  = 1'b1;
      rs_data   = rs_mem[2 * rs_pixel];
      rs_credits--;
      rs_second = 1;
    end
  endtask

  // RESULT BUFFER
  task automatic drive_result_credits();
    if (result_credit_due.size() != 0 && result_credit_due[0] <= cycle) begin
      void'(result_credit_due.pop_front());
      ctl_res_credit = 1'b1;
      outstanding--;
    end
  endtask

  // CYCLE
  task automatic tick();
    @(negedge clk);
    cycle++;
    ctl_block_start = start_pending != 0;
    start_pending   = 0;
    ctl_res_credit  = 1'b0;
    dw_valid        = '0;
    rs_valid        = 1'b0;
    pw_valid        = 1'b0;
    observe();
    if (running != 0) begin
      drive_parameters();
      drive_slices();
      drive_residual();
    end
    drive_result_credits();
  endtask

  // BLOCK
  // With abandon set, the core is reset in the middle of the block.
  task automatic run_block(input int block, input int abandon);
    int started;
    int deadline;

    pw_index      = 0;
    pw_next       = 0;
    slices_start  = 0;
    rs_pixel      = 0;
    rs_second     = 0;
    rs_credits    = 2;
    rs_next       = 0;
    result_index  = 0;
    outstanding   = 0;
    releases      = 0;
    rs_returns    = 0;
    issue_cycles  = 0;
    hold_stalls   = 0;
    waited_writes = 0;
    row_credit_due.delete();
    rs_credit_due.delete();
    foreach (tile_dw_first[t])
      tile_dw_first[t] = 32'h7fffffff;
    for (int s = 0; s < 4; s++) begin
      dw_index[s]         = 0;
      dw_next[s]          = 0;
      slice_tile_start[s] = 0;
      row_credits[s]      = 8;
    end

    start_pending = 1;
    tick();
    started  = cycle;
    deadline = cycle + tiles * 64 * int'(cfg_ce) * 3 + 20000;
    pw_next  = cycle + 2;
    running  = 1;
    while (result_index < pixels && cycle < deadline && !(abandon != 0 && result_index >= pixels / 2))
      tick();
    running = 0;

    // The reset lands while the last channel of a pixel is in the
    // requantizer, the hardest moment for a clean abandon.
    if (abandon != 0) begin
      running = 1;
      while (!(u_dut.u_output.d3_valid === 1'b1 && u_dut.u_output.d3_last === 1'b1) && cycle < deadline)
        tick();
      repeat ($urandom % 4)
        tick();
      running = 0;
      rst_n = 1'b0;
      repeat (1 + $urandom % 6)
        tick();
      rst_n = 1'b1;
      row_credit_due.delete();
      rs_credit_due.delete();
      result_credit_due.delete();
      outstanding = 0;
      result_index = pixels;
      repeat (200)
        tick();
      if (outstanding != 0) begin
        errors++;
        $display("ERROR block %0d: %0d results after the core reset", block, outstanding);
      end
      $display("block %0d: core reset in the middle of the block", block);
      return;
    end

    repeat (200)
      tick();

    if (result_index < pixels) begin
      errors++;
      $display("ERROR block %0d: %0d of %0d results after %0d cycles", block, result_index, pixels, cycle - started);
      $display("  slice words %0d %0d %0d %0d of %0d, residual pixels %0d, row releases %0d",
               dw_index[0], dw_index[1], dw_index[2], dw_index[3], words, rs_pixel, releases);
    end
    if (releases != 8 * tiles) begin
      errors++;
      $display("ERROR block %0d: %0d row releases, expected %0d", block, releases, 8 * tiles);
    end
    if (rs_returns != pixels) begin
      errors++;
      $display("ERROR block %0d: %0d residual credits, expected %0d", block, rs_returns, pixels);
    end

    $display("block %0d: %0d results in %0d cycles, array issuing in %0d cycles (%0d a tile)",
             block, result_index, cycle - started, issue_cycles, issue_cycles / tiles);
    $display("block %0d: %0d cycles held for the holding register, %0d staging writes waited a cycle",
             block, hold_stalls, waited_writes);
    if (result_index == pixels) begin
      for (int t = 0; t < tiles; t++)
        $display("  tile %0d: first result %0d, last result %0d cycles after its first depthwise word", t,
                 tile_first[t] - tile_dw_first[t], tile_last[t] - tile_dw_first[t]);
    end
    if (tiles > 1 && result_index == pixels)
      $display("block %0d: %0d cycles per tile (first results of tiles 0 and %0d, pace %s, tile period %0d)",
               block, (tile_first[tiles - 1] - tile_first[0]) / (tiles - 1), tiles - 1, pace, tile_period);
  endtask

  // MAIN
  initial begin
    int ok;
    int all;
    int seed;
    int seed_value;
    int blocks;

    rst_n           = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    ctl_block_start = 1'b0;
    ctl_res_credit  = 1'b0;
    dw_valid        = '0;
    rs_valid        = 1'b0;
    pw_valid        = 1'b0;
    cycle           = 0;
    errors          = 0;
    running         = 0;
    start_pending   = 0;
    last_credit_due = 0;

    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "FAIL no +vectors=<folder>");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("blocks=%d", blocks))
      blocks = 2;
    if (!$value$plusargs("pace=%s", pace))
      pace = "random";
    if (!$value$plusargs("tile_period=%d", tile_period))
      tile_period = 0;
    seed_value = seed;
    void'($urandom(seed));

    all = 1;
    foreach (files[i]) begin
      load(files[i], ok);
      all &= ok;
    end
    if (!all)
      $fatal(1, "FAIL vectors incomplete");

    $readmemh({vectors, "/meta.hex"}, meta);
    $readmemh({vectors, "/pw.hex"}, pw_mem);
    $readmemh({vectors, "/rs.hex"}, rs_mem);
    $readmemh({vectors, "/res.hex"}, res_mem);
    $readmemh({vectors, "/dw0.hex"}, dw0_mem);
    $readmemh({vectors, "/dw1.hex"}, dw1_mem);
    $readmemh({vectors, "/dw2.hex"}, dw2_mem);
    $readmemh({vectors, "/dw3.hex"}, dw3_mem);

    cfg_cin    = meta[0][5:0];
    cfg_ce     = meta[1][7:0];
    cfg_zp_in  = meta[2][7:0];
    cfg_zp_d   = meta[3][7:0];
    cfg_zp_out = meta[4][7:0];
    cfg_lo_p   = meta[5][7:0];
    cfg_hi_p   = meta[6][7:0];
    tiles      = int'(meta[7]);
    transfers  = int'(meta[8]);
    words      = int'(meta[9]);
    pixels     = 64 * tiles;
    groups     = int'(cfg_ce) / 32;
    if (tiles < 1 || pixels > MaxPixels || transfers < 1 || transfers > MaxTransfers || words != pixels * groups)
      $fatal(1, "FAIL vectors in %s do not describe a block", vectors);
    $display("vectors %s: %0d-%0d, %0d tiles, seed %0d, %0d blocks, pace %s",
             vectors, cfg_cin, cfg_ce, tiles, seed_value, blocks, pace);

    repeat (6)
      tick();
    rst_n = 1'b1;
    repeat (6)
      tick();

    if ($test$plusargs("abandon")) begin
      run_block(0, 1);
      repeat (6)
        tick();
    end

    for (int block = 0; block < blocks; block++) begin
      run_block(block, 0);
      while (result_credit_due.size() != 0)
        tick();
      repeat (8)
        tick();
    end

    if (errors != 0)
      $fatal(1, "FAIL %s: %0d errors", vectors, errors);
    $display("PASS %s: %0d blocks of %0d results", vectors, blocks, pixels);
    $finish;
  end

endmodule

// Behavioural model of the kit's clock-gating cell: enable latched while the clock is low.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
