// Self-checking top-level testbench of ire_top, run on the generated cases.
`timescale 1ns/1ps
module ire_tb;

  // CONSTANTS
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS  = 0.371;
  localparam real AHB_SKEW_NS    = 0.2;
  localparam real CDC_MARGIN_NS  = 25.0;
  localparam int  IN_DEPTH       = 4096;
  localparam int  OUT_DEPTH      = 2048;
  localparam int  TILE_DEPTH     = OUT_DEPTH / 64;
  localparam int  MAX_BLOCKS     = 8;
  localparam int  WATCHDOG_CYCLES = 40000;
  localparam int  RUN_CYCLES_MAX = 600000;
  localparam int  START_READY_EDGES = 13;
  localparam int  WORKLOAD_CYCLES = 100350;

  localparam logic [11:0] ID_ADDR         = 12'h000;
  localparam logic [11:0] CTRL_ADDR       = 12'h004;
  localparam logic [11:0] STATUS_ADDR     = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h010;
  localparam logic [11:0] TILE_COUNT_ADDR = 12'h014;
  localparam logic [11:0] SHAPE_ADDR      = 12'h020;
  localparam logic [11:0] ZERO_POINT_ADDR = 12'h024;
  localparam logic [11:0] CLAMP_E_ADDR    = 12'h028;
  localparam logic [11:0] CLAMP_D_ADDR    = 12'h02C;
  localparam logic [11:0] CLAMP_P_ADDR    = 12'h030;

  localparam logic [31:0] ID_VALUE    = 32'h4952_4530;
  localparam logic [31:0] CLAMP_RESET = 32'h0000_7F80;
  localparam logic [31:0] SHAPE_MASK  = 32'hFFFF_FF3F;
  localparam logic [31:0] CLAMP_MASK  = 32'h0000_FFFF;

  localparam logic [31:0] BUSY        = 32'h1;
  localparam logic [31:0] PENDING     = 32'h2;
  localparam logic [31:0] CORE_RESET  = 32'h4;
  localparam logic [31:0] SHAPE_ERROR = 32'h8;
  localparam logic [31:0] BLOCK_DONE  = 32'h1;
  localparam logic [31:0] TILE_DONE   = 32'h2;

  localparam logic [1:0] IDLE    = 2'b00;
  localparam logic [1:0] BUSY_HT = 2'b01;
  localparam logic [1:0] NONSEQ  = 2'b10;

  localparam logic [255:0] EXTRA_BEAT = {32{8'h5A}};

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD   = 2;
  localparam int SINK_TOGGLE = 3;

  // DESIGN PORTS
  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         scan_en;
  logic [41:0]  scan_in;
  logic [41:0]  scan_out;

  ire_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN STATE
  string    test_name;
  string    phase;
  int       seed;
  int       blocks_before;
  logic     failed;
  real      clk_period_ns;
  int       ahb_transfers;
  int       register_checks;

  // A second subordinate on the bus, used to hold hready low
  logic     other_phase;
  logic     other_ready;

  assign hready = other_phase ? other_ready : hreadyout;

  // CASES
  string       case_name [MAX_BLOCKS];
  logic [31:0] case_shape [MAX_BLOCKS];
  logic [31:0] case_zero_point [MAX_BLOCKS];
  logic [31:0] case_clamp_e [MAX_BLOCKS];
  logic [31:0] case_clamp_d [MAX_BLOCKS];
  logic [31:0] case_clamp_p [MAX_BLOCKS];
  int          case_in_offset [MAX_BLOCKS];
  int          case_in_beats [MAX_BLOCKS];
  int          case_out_offset [MAX_BLOCKS];
  int          case_out_beats [MAX_BLOCKS];
  int          case_width_tiles [MAX_BLOCKS];
  int          case_tiles [MAX_BLOCKS];
  int          case_count;
  int          in_total;
  int          out_total;
  logic [31:0] config_words [9];

  logic [255:0] in_memory [IN_DEPTH];
  logic [255:0] out_memory [OUT_DEPTH];

  // STREAM STATE
  logic     stream_check;        // resets have acted on the stream ports
  logic     source_enable;
  int       source_index;        // next input beat to offer
  int       source_end;          // beats allowed by the accepted STARTs
  int       source_restart;
  int       source_restart_seen;
  int       source_restart_index;
  int       source_gap;
  int       source_gap_percent;
  int       source_long_gap_permille;
  logic     source_pattern;      // gaps from pattern_gap instead of at random
  logic [31:0] source_rng;

  int       sink_index;          // next result beat expected
  int       sink_end;
  int       sink_slot;
  int       sink_restart;
  int       sink_restart_seen;
  int       sink_restart_index;
  int       sink_mode;
  int       sink_stall;
  int       sink_stall_percent;
  int       sink_long_stall_permille;
  logic     sink_pending;
  logic [255:0] sink_pending_data;
  logic [31:0]  sink_rng;

  int       beats_taken;
  int       input_wait_cycles;   // input offered and refused inside a block
  int       output_stall_cycles; // result held by out_ready low
  int       long_gaps;
  int       long_stalls;
  int       refused_beats;       // beats refused at least once before being taken
  int       held_ready_beats;    // beats taken with in_ready also high in the cycle before
  logic     beat_refused;
  logic     ready_before;
  int       results_compared;
  longint   clk_cycle;
  longint   tile_first_cycle [TILE_DEPTH];
  longint   last_beat_cycle;     // clk edges before the last result beat taken
  longint   block_cycles;        // START to the last result beat, of the last run_block
  realtime  tile_done_time [TILE_DEPTH];
  int       idle_cycles;
  logic     irq_low_check;

  // CORE RESET STATE
  int       reset_edges;         // clk edges seen with rst_n low
  realtime  clk_rise_time;
  realtime  clk_rise_period;
  realtime  hclk_rise_time;
  realtime  rst_n_fall_time;
  realtime  rst_n_rise_time;

  // HELPERS
  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL [%s] %s (at %0t ps)", phase, message, $time);
    end
    failed = 1'b1;
    $finish;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic shape_valid(input logic [31:0] shape);
    int cin;
    int ce;
    cin = int'(shape[5:0]);
    ce = int'(shape[15:8]);
    return (cin == 8 || cin == 16 || cin == 24 || cin == 32)
        && (ce == 32 || ce == 64 || ce == 96 || ce == 128)
        && shape[23:16] != 8'd0
        && shape[31:24] != 8'd0;
  endfunction

  function automatic int implied_in_beats(input logic [31:0] shape);
    int cin;
    int ce;
    int tiles;
    if (!shape_valid(shape)) begin
      return 0;
    end
    cin = int'(shape[5:0]);
    ce = int'(shape[15:8]);
    tiles = int'(shape[23:16]) * int'(shape[31:24]);
    return 4 * (cin * ce / 128) + 4 * (ce / 16) + 4 * (ce / 8) + ce + cin / 2 + 100 * tiles;
  endfunction

  // Gap after input beat index, in clk cycles; the pattern is 7 beats long,
  // so it moves against both the window and the parameter cadence.
  function automatic int pattern_gap(input int index);
    case ((index + seed) % 7)
      1:       return 1;
      3:       return 2;
      6:       return 3;
      default: return 0;
    endcase
  endfunction

  function automatic int count_lines(input string path);
    int    file;
    int    lines;
    string text;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(text, file) != 0) begin
      if (text.len() > 1) begin
        lines++;
      end
    end
    $fclose(file);
    return lines;
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.8928;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // STREAM SOURCE
  always @(posedge clk) begin : source
    logic [31:0] random;
    logic        taken;
    int          next_index;

    random = source_rng;
    source_rng <= xorshift(source_rng);
    taken = in_valid && in_ready;

    if (taken && stream_check) begin
      if (reset_edges >= 3) begin
        fail($sformatf("input beat %0d was taken at clk edge %0d after rst_n fell, in_ready must be low from edge 3",
                       source_index, reset_edges + 1));
      end else if (source_index >= source_end) begin
        fail($sformatf("input beat %0d was taken beyond the %0d beats allowed by the accepted STARTs", source_index, source_end));
      end
    end

    next_index = taken ? source_index + 1 : source_index;

    // Back-pressure counts
    ready_before <= in_ready;
    if (stream_check && source_index < source_end) begin
      if (taken) begin
        refused_beats <= refused_beats + (beat_refused ? 1 : 0);
        held_ready_beats <= held_ready_beats + (ready_before ? 1 : 0);
        beat_refused <= 1'b0;
      end else if (in_valid) begin
        beat_refused <= 1'b1;
      end
    end

    if (source_restart != source_restart_seen) begin
      // Rest of a block abandoned at a core reset
      source_restart_seen <= source_restart;
      source_index <= source_restart_index;
      in_data <= in_memory[source_restart_index];
      source_gap <= 0;
    end else begin
      source_index <= next_index;
      beats_taken <= beats_taken + (taken ? 1 : 0);
      input_wait_cycles <= input_wait_cycles + (in_valid && !in_ready && source_index < source_end ? 1 : 0);
      if (in_valid && !taken) begin
        in_valid <= 1'b1;
      end else if (!source_enable) begin
        in_valid <= 1'b0;
      end else if (source_gap > 0) begin
        in_valid <= 1'b0;
        source_gap <= source_gap - 1;
      end else if (source_pattern && taken && pattern_gap(next_index) > 0) begin
        in_valid <= 1'b0;
        source_gap <= pattern_gap(next_index) - 1;
      end else if (int'(random % 1000) < source_long_gap_permille) begin
        in_valid <= 1'b0;
        source_gap <= 20 + int'((random >> 10) % 300);
        long_gaps <= long_gaps + 1;
      end else if (int'((random >> 20) % 100) < source_gap_percent) begin
        in_valid <= 1'b0;
      end else begin
        in_valid <= 1'b1;
        in_data <= in_memory[next_index];
      end
    end
  end

  // STREAM SINK
  task automatic report_mismatch(input int index, input logic [255:0] got, input logic [255:0] expected);
    int beat;
    int tile;
    int pixel;
    int tile_x;
    int tile_y;
    int channel;
    beat = index - case_out_offset[sink_slot];
    tile = beat / 64;
    pixel = beat % 64;
    tile_x = tile % case_width_tiles[sink_slot];
    tile_y = tile / case_width_tiles[sink_slot];
    channel = 0;
    while (channel < 31 && got[8 * channel +: 8] == expected[8 * channel +: 8]) begin
      channel++;
    end
    fail($sformatf("result beat %0d of case %s differs: tile %0d (tx %0d, ty %0d), pixel %0d (y %0d, x %0d; image row %0d, column %0d), channel %0d is %0d, expected %0d\n  got      %h\n  expected %h",
                   beat, case_name[sink_slot], tile, tile_x, tile_y, pixel, pixel / 8, pixel % 8,
                   8 * tile_y + pixel / 8, 8 * tile_x + pixel % 8,
                   channel, $signed(got[8 * channel +: 8]), $signed(expected[8 * channel +: 8]), got, expected));
  endtask

  always @(posedge clk) begin : sink
    logic [31:0] random;
    int          beat;

    random = sink_rng;
    sink_rng <= xorshift(sink_rng);

    // A result on offer at the first clk edge after rst_n falls must stay
    // there, because out_valid may fall only from the second edge.
    if (stream_check && sink_restart == sink_restart_seen) begin
      if (reset_edges >= 3) begin
        if (out_valid) begin
          fail($sformatf("out_valid was high at clk edge %0d after rst_n fell, it must be low from edge 3", reset_edges + 1));
        end
      end else begin
        if (sink_pending && !out_valid) begin
          fail($sformatf("out_valid fell while result beat %0d was pending", sink_index));
        end
        if (sink_pending && out_valid && out_data != sink_pending_data) begin
          fail($sformatf("out_data changed while result beat %0d was pending", sink_index));
        end
        if (out_valid && sink_index >= sink_end) begin
          fail($sformatf("a result beat was offered beyond the %0d beats expected so far", sink_end));
        end
        if (out_valid && out_ready) begin
          if (out_data != out_memory[sink_index]) begin
            report_mismatch(sink_index, out_data, out_memory[sink_index]);
          end
          beat = sink_index - case_out_offset[sink_slot];
          if (beat % 64 == 0) begin
            tile_first_cycle[sink_index / 64] <= clk_cycle;
          end
          if (beat % 64 == 63) begin
            tile_done_time[sink_index / 64] <= $realtime;
          end
          sink_index <= sink_index + 1;
          results_compared <= results_compared + 1;
          last_beat_cycle <= clk_cycle;
        end
      end
    end

    sink_pending <= stream_check && reset_edges == 0 && out_valid && !out_ready;
    output_stall_cycles <= output_stall_cycles + (stream_check && rst_n && out_valid && !out_ready ? 1 : 0);
    sink_pending_data <= out_data;
    if (sink_restart != sink_restart_seen) begin
      sink_restart_seen <= sink_restart;
      sink_index <= sink_restart_index;
      sink_pending <= 1'b0;
    end

    // Back-pressure
    if (sink_mode == SINK_READY) begin
      out_ready <= 1'b1;
    end else if (sink_mode == SINK_HOLD) begin
      out_ready <= 1'b0;
    end else if (sink_mode == SINK_TOGGLE) begin
      // Every other cycle, and a hold once in each tile
      if (sink_stall > 0) begin
        out_ready <= 1'b0;
        sink_stall <= sink_stall - 1;
      end else if (out_valid && out_ready && (sink_index - case_out_offset[sink_slot]) % 64 == 40) begin
        out_ready <= 1'b0;
        sink_stall <= 400;
        long_stalls <= long_stalls + 1;
      end else begin
        out_ready <= !out_ready;
      end
    end else if (sink_stall > 0) begin
      out_ready <= 1'b0;
      sink_stall <= sink_stall - 1;
    end else if (int'(random % 1000) < sink_long_stall_permille) begin
      out_ready <= 1'b0;
      sink_stall <= 100 + int'((random >> 10) % 1500);
      long_stalls <= long_stalls + 1;
    end else begin
      out_ready <= int'((random >> 20) % 100) >= sink_stall_percent;
    end
  end

  // WATCHDOG AND MONITORS
  always @(posedge clk) begin
    clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
    clk_cycle <= clk_cycle + 1;
    if ((in_valid && in_ready) || (out_valid && out_ready)) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (idle_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no beat moved on either stream for %0d clk cycles", WATCHDOG_CYCLES));
    end
    if (clk_cycle > longint'(RUN_CYCLES_MAX)) begin
      fail($sformatf("watchdog: the run exceeded %0d clk cycles", RUN_CYCLES_MAX));
    end
  end

  always @(posedge hclk) begin
    hclk_rise_time = $realtime;
    if (irq_low_check && irq) begin
      fail("irq rose while no interrupt event was allowed");
    end
  end

  // CORE RESET PORTS
  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 0;
    end else if (reset_edges < 1000) begin
      reset_edges <= reset_edges + 1;
    end
  end

  // in_ready and out_valid come from flops, so they change only in the time
  // step of a clk edge. That edge may not have reached the watchdog block
  // yet, hence the second time.
  function automatic logic at_clk_edge();
    return $realtime == clk_rise_time || $realtime == clk_rise_time + clk_rise_period;
  endfunction

  // Edge controls, because Verilator takes the level-sensitive form for
  // combinational logic and does not rerun it at every change
  always @(posedge in_ready or negedge in_ready) begin
    if (stream_check && !at_clk_edge()) begin
      fail($sformatf("in_ready changed to %b between clk edges (last edge at %0.3f ns)", in_ready, clk_rise_time));
    end
  end

  always @(posedge out_valid or negedge out_valid) begin
    if (stream_check && !at_clk_edge()) begin
      fail($sformatf("out_valid changed to %b between clk edges (last edge at %0.3f ns)", out_valid, clk_rise_time));
    end
  end

  // AHB-LITE MANAGER
  // The main sequence queues single transfers and the manager runs them
  // back to back on hclk edges, so a queued transfer starts in the cycle
  // right after the previous one ends.
  localparam int QUEUE_DEPTH = 128;
  localparam int POLL_LIMIT  = 40;

  localparam int OP_WRITE  = 0;
  localparam int OP_READ   = 1;
  localparam int OP_POLL   = 2;
  localparam int OP_HRESET = 3;
  localparam int OP_RAW    = 4;

  localparam int STATE_IDLE    = 0;
  localparam int STATE_ADDRESS = 1;
  localparam int STATE_DATA    = 2;
  localparam int STATE_ERROR   = 3;
  localparam int STATE_RAW     = 4;

  // Bus fields of a raw cycle: other_phase, other_ready, hsel, hwrite, htrans
  localparam logic [5:0] RAW_OTHER_ADDRESS = 6'b01_0110;
  localparam logic [5:0] RAW_HELD_WRITE    = 6'b10_1110;
  localparam logic [5:0] RAW_RELEASED      = 6'b11_1110;
  localparam logic [5:0] RAW_IDLE          = 6'b01_0000;

  int          request_op [QUEUE_DEPTH];
  logic [11:0] request_address [QUEUE_DEPTH];
  logic [2:0]  request_size [QUEUE_DEPTH];
  logic [31:0] request_data [QUEUE_DEPTH];
  logic        request_error [QUEUE_DEPTH];   // ERROR expected
  logic        request_check [QUEUE_DEPTH];   // read data compared
  logic [31:0] request_expected [QUEUE_DEPTH];
  logic [31:0] request_mask [QUEUE_DEPTH];
  logic [5:0]  request_bus [QUEUE_DEPTH];
  string       request_name [QUEUE_DEPTH];
  logic [31:0] response_data [QUEUE_DEPTH];
  logic        request_any [QUEUE_DEPTH];     // OKAY and ERROR both allowed
  logic        response_error [QUEUE_DEPTH];
  realtime     address_time [QUEUE_DEPTH];    // edge that took the address phase
  realtime     end_time [QUEUE_DEPTH];        // edge that ended the data phase
  longint      end_cycle [QUEUE_DEPTH];       // clk edges before that edge
  int          request_count;
  int          request_done;
  int          last_request;
  int          engine_state;
  int          engine_polls;

  task automatic drive_address(input int slot);
    hsel <= 1'b1;
    haddr <= request_address[slot];
    htrans <= NONSEQ;
    hwrite <= request_op[slot] == OP_WRITE;
    hsize <= request_size[slot];
    hwdata <= ~request_data[slot];
  endtask

  function automatic string describe(input int slot);
    return $sformatf("%s (%s of 0x%03h, hsize %0d, data 0x%08h)", request_name[slot],
                     request_op[slot] == OP_WRITE ? "write" : "read", request_address[slot],
                     request_size[slot], request_data[slot]);
  endfunction

  always @(posedge hclk) begin : ahb_engine
    int   slot;
    logic finished;
    logic error;

    slot = request_done % QUEUE_DEPTH;
    finished = 1'b0;
    error = 1'b0;
    case (engine_state)
      STATE_ADDRESS: begin
        if (!hready) begin
          fail({"hready low at the address phase of ", describe(slot)});
        end
        address_time[slot] = $realtime;
        hsel <= 1'b0;
        htrans <= IDLE;
        hwrite <= 1'b0;
        haddr <= 12'hFFC;
        hwdata <= request_op[slot] == OP_WRITE ? request_data[slot] : 32'hDEAD_BEEF;
        engine_state = STATE_DATA;
      end
      STATE_DATA: begin
        response_data[slot] = hrdata;
        if (hreadyout && !hresp) begin
          finished = 1'b1;
        end else if (!hreadyout && hresp) begin
          engine_state = STATE_ERROR;
        end else if (hreadyout) begin
          fail({"ERROR response without its first cycle (hreadyout low) to ", describe(slot)});
        end else begin
          fail({"wait state with OKAY, the registers have zero wait states, on ", describe(slot)});
        end
      end
      STATE_ERROR: begin
        if (!hreadyout || !hresp) begin
          fail({"the ERROR response did not end with hreadyout and hresp high in its second cycle, on ", describe(slot)});
        end
        finished = 1'b1;
        error = 1'b1;
      end
      STATE_RAW: begin
        if (request_check[slot] && (!hreadyout || hresp)) begin
          fail({request_name[slot], ": no zero-wait OKAY at the end of the cycle"});
        end
        finished = 1'b1;
      end
      default: begin
      end
    endcase

    if (finished) begin
      ahb_transfers++;
      response_error[slot] = error;
      end_time[slot] = $realtime;
      end_cycle[slot] = clk_cycle;
      if (engine_state != STATE_RAW && !request_any[slot] && error != request_error[slot]) begin
        fail({describe(slot), error ? " got ERROR, expected OKAY" : " got OKAY, expected ERROR"});
      end
      if (request_op[slot] == OP_POLL && (response_data[slot] & request_mask[slot]) != request_expected[slot]) begin
        engine_polls++;
        if (engine_polls > POLL_LIMIT) begin
          fail($sformatf("%s: 0x%03h did not reach 0x%08h under mask 0x%08h within %0d reads (last 0x%08h)",
                         request_name[slot], request_address[slot], request_expected[slot], request_mask[slot],
                         POLL_LIMIT, response_data[slot]));
        end
        if ((response_data[slot] & (BUSY | PENDING)) == (BUSY | PENDING) && request_address[slot] == STATUS_ADDR) begin
          fail("STATUS shows BUSY and PENDING together");
        end
        drive_address(slot);
        engine_state = STATE_ADDRESS;
      end else begin
        if (request_check[slot] && request_op[slot] == OP_READ
            && (response_data[slot] & request_mask[slot]) != request_expected[slot]) begin
          fail($sformatf("%s reads 0x%08h, expected 0x%08h", request_name[slot], response_data[slot], request_expected[slot]));
        end
        if (request_check[slot]) begin
          register_checks++;
        end
        engine_polls = 0;
        request_done++;
        engine_state = STATE_IDLE;
      end
    end

    // Next queued transfer, starting at this edge
    while (engine_state == STATE_IDLE && request_done < request_count) begin
      slot = request_done % QUEUE_DEPTH;
      if (request_op[slot] == OP_HRESET) begin
        hresetn <= request_data[slot][0];
        request_done++;
      end else if (request_op[slot] == OP_RAW) begin
        other_phase <= request_bus[slot][5];
        other_ready <= request_bus[slot][4];
        hsel <= request_bus[slot][3];
        hwrite <= request_bus[slot][2];
        htrans <= request_bus[slot][1:0];
        haddr <= request_address[slot];
        hsize <= 3'd2;
        hwdata <= request_data[slot];
        engine_state = STATE_RAW;
      end else begin
        drive_address(slot);
        engine_state = STATE_ADDRESS;
      end
    end
    if (engine_state == STATE_IDLE) begin
      hsel <= 1'b0;
      htrans <= IDLE;
      hwrite <= 1'b0;
      other_phase <= 1'b0;
      other_ready <= 1'b1;
    end
  end

  // SEQUENCES
  // Static methods of a class are compiled once, where tasks would be
  // expanded at every call.
  class Sequence;

    // CASE LOADING
    static task add_case(input string name);
      string folder;
      int    slot;
      int    lines;
      int    in_beats;
      int    out_beats;
      logic [31:0] shape;

      folder = {"tests/cases/", name, "/"};
      slot = case_count;
      if (slot >= MAX_BLOCKS) begin
        fail("too many blocks in one run");
      end

      lines = count_lines({folder, "config.hex"});
      if (lines != 9) begin
        fail($sformatf("%sconfig.hex is missing or does not hold 9 words (%0d lines)", folder, lines));
      end
      $readmemh({folder, "config.hex"}, config_words);
      shape = config_words[0];
      in_beats = int'(config_words[5]);
      out_beats = int'(config_words[6]);

      // Case files against the rules of the input and result streams
      if (in_beats != implied_in_beats(shape)) begin
        fail($sformatf("case %s lists %0d input beats, its shape implies %0d", name, in_beats, implied_in_beats(shape)));
      end
      if (config_words[7] != {24'd0, shape[23:16]} || config_words[8] != {24'd0, shape[31:24]}) begin
        fail($sformatf("case %s tile counts do not match its SHAPE", name));
      end
      if (out_beats != (shape_valid(shape) ? 64 * int'(config_words[7]) * int'(config_words[8]) : 0)) begin
        fail($sformatf("case %s lists %0d result beats, its shape implies another count", name, out_beats));
      end
      lines = count_lines({folder, "in.hex"});
      if (lines != in_beats) begin
        fail($sformatf("%sin.hex is missing or holds %0d beats instead of %0d", folder, lines, in_beats));
      end
      lines = count_lines({folder, "out.hex"});
      if (lines != out_beats) begin
        fail($sformatf("%sout.hex is missing or holds %0d beats instead of %0d", folder, lines, out_beats));
      end
      if (in_total + in_beats + 1 > IN_DEPTH || out_total + out_beats > OUT_DEPTH) begin
        fail("the cases of this run do not fit the bench memories");
      end

      if (in_beats > 0) begin
        $readmemh({folder, "in.hex"}, in_memory, in_total);
      end
      if (out_beats > 0) begin
        $readmemh({folder, "out.hex"}, out_memory, out_total);
      end

      case_name[slot] = name;
      case_shape[slot] = shape;
      case_zero_point[slot] = config_words[1];
      case_clamp_e[slot] = config_words[2];
      case_clamp_d[slot] = config_words[3];
      case_clamp_p[slot] = config_words[4];
      case_in_offset[slot] = in_total;
      case_in_beats[slot] = in_beats;
      case_out_offset[slot] = out_total;
      case_out_beats[slot] = out_beats;
      case_width_tiles[slot] = int'(config_words[7]);
      case_tiles[slot] = out_beats / 64;
      in_total += in_beats;
      out_total += out_beats;
      case_count++;

      // One beat past the last block stays on offer until the end of the run
      in_memory[in_total] = EXTRA_BEAT;
    endtask

    static task ahb_push(input int op, input logic [11:0] address, input logic [2:0] size,
                         input logic [31:0] data, input logic error, input logic check,
                         input logic [31:0] expected, input logic [31:0] mask, input logic [5:0] bus,
                         input string name);
      int slot;
      if (request_count - request_done >= QUEUE_DEPTH) begin
        fail("AHB request queue overflow");
      end
      slot = request_count % QUEUE_DEPTH;
      request_op[slot] = op;
      request_address[slot] = address;
      request_size[slot] = size;
      request_data[slot] = data;
      request_error[slot] = error;
      request_check[slot] = check;
      request_expected[slot] = expected;
      request_mask[slot] = mask;
      request_bus[slot] = bus;
      request_name[slot] = name;
      request_any[slot] = 1'b0;
      last_request = request_count;
      request_count++;
    endtask

    static task ahb_write(input logic [11:0] address, input logic [31:0] data);
      ahb_push(OP_WRITE, address, 3'd2, data, 1'b0, 1'b0, 32'h0, 32'h0, 6'h0, "write");
    endtask

    static task expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                             input logic [31:0] data, input string name);
      ahb_push(write ? OP_WRITE : OP_READ, address, size, data, 1'b1, 1'b0, 32'h0, 32'h0, 6'h0, name);
    endtask

    static task check_register(input logic [11:0] address, input logic [31:0] expected, input string name);
      ahb_push(OP_READ, address, 3'd2, 32'h0, 1'b0, 1'b1, expected, 32'hFFFF_FFFF, 6'h0, name);
    endtask

    static task poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                              input string name);
      ahb_push(OP_POLL, address, 3'd2, 32'h0, 1'b0, 1'b0, value, mask, 6'h0, name);
    endtask

    static task bus_cycle(input logic [5:0] bus, input logic [11:0] address, input logic [31:0] data,
                          input logic check, input string name);
      ahb_push(OP_RAW, address, 3'd2, data, 1'b0, check, 32'h0, 32'h0, bus, name);
    endtask

    static task set_hresetn(input logic level);
      ahb_push(OP_HRESET, 12'h0, 3'd2, {31'h0, level}, 1'b0, 1'b0, 32'h0, 32'h0, 6'h0, "hresetn");
    endtask

    // Wait until the last queued transfer has ended
    static task ahb_sync();
      wait (request_done == request_count);
    endtask

    static task ahb_read(input logic [11:0] address, output logic [31:0] data);
      ahb_push(OP_READ, address, 3'd2, 32'h0, 1'b0, 1'b0, 32'h0, 32'h0, 6'h0, "read");
      ahb_sync();
      data = response_data[last_request % QUEUE_DEPTH];
    endtask

    static task hclk_cycles(input int cycles);
      repeat (cycles) begin
        @(posedge hclk);
      end
      #(AHB_SKEW_NS);
    endtask

    static task check_reset_values(input logic [31:0] status);
      check_register(ID_ADDR, ID_VALUE, "ID");
      check_register(CTRL_ADDR, 32'h0, "CTRL");
      check_register(STATUS_ADDR, status, "STATUS");
      check_register(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS");
      check_register(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE");
      check_register(TILE_COUNT_ADDR, 32'h0, "TILE_COUNT");
      check_register(SHAPE_ADDR, 32'h0, "SHAPE");
      check_register(ZERO_POINT_ADDR, 32'h0, "ZERO_POINT");
      check_register(CLAMP_E_ADDR, CLAMP_RESET, "CLAMP_E");
      check_register(CLAMP_D_ADDR, CLAMP_RESET, "CLAMP_D");
      check_register(CLAMP_P_ADDR, CLAMP_RESET, "CLAMP_P");
    endtask

    // A register write ends at the edge where the main sequence resumes, and
    // irq keeps its value for one more cycle before it follows.
    static task write_and_step_irq(input logic [11:0] address, input logic [31:0] data,
                                   input logic new_level, input string what);
      logic old_level;
      ahb_write(address, data);
      ahb_sync();
      old_level = !new_level;
      @(posedge hclk);
      if (irq !== old_level) begin
        fail($sformatf("irq changed in the cycle of the write (%s)", what));
      end
      @(posedge hclk);
      if (irq !== new_level) begin
        fail($sformatf("irq is %b one cycle after %s, expected %b", irq, what, new_level));
      end
      #(AHB_SKEW_NS);
      register_checks++;
    endtask

    // BLOCK SEQUENCE
    static task program_config(input int slot);
      ahb_write(SHAPE_ADDR, case_shape[slot]);
      ahb_write(ZERO_POINT_ADDR, case_zero_point[slot]);
      ahb_write(CLAMP_E_ADDR, case_clamp_e[slot]);
      ahb_write(CLAMP_D_ADDR, case_clamp_d[slot]);
      ahb_write(CLAMP_P_ADDR, case_clamp_p[slot]);
      check_config(slot, "configuration read-back");
    endtask

    static task check_config(input int slot, input string what);
      check_register(SHAPE_ADDR, case_shape[slot] & SHAPE_MASK, {what, ", SHAPE"});
      check_register(ZERO_POINT_ADDR, case_zero_point[slot], {what, ", ZERO_POINT"});
      check_register(CLAMP_E_ADDR, case_clamp_e[slot] & CLAMP_MASK, {what, ", CLAMP_E"});
      check_register(CLAMP_D_ADDR, case_clamp_d[slot] & CLAMP_MASK, {what, ", CLAMP_D"});
      check_register(CLAMP_P_ADDR, case_clamp_p[slot] & CLAMP_MASK, {what, ", CLAMP_P"});
    endtask

    // Queued START, the streams open once it has ended
    static task start_block(input int slot);
      phase = $sformatf("block %0d, %s", slot, case_name[slot]);
      if (source_index != case_in_offset[slot] || sink_index != case_out_offset[slot]) begin
        fail("the streams are not at the start of the block");
      end
      ahb_push(OP_WRITE, CTRL_ADDR, 3'd2, 32'h1, 1'b0, 1'b0, 32'h0, 32'h0, 6'h0, "START");
    endtask

    static task open_streams(input int slot, input int start_request);
      wait (request_done > start_request);
      source_end = case_in_offset[slot] + case_in_beats[slot];
      sink_end = case_out_offset[slot] + case_out_beats[slot];
      sink_slot = slot;
    endtask

    static task check_started();
      logic [31:0] status;
      check_register(TILE_COUNT_ADDR, 32'h0, "TILE_COUNT after an accepted START");
      ahb_read(STATUS_ADDR, status);
      if ((status & (BUSY | PENDING)) == (BUSY | PENDING)) begin
        fail("STATUS shows BUSY and PENDING together");
      end
      if ((status & (BUSY | PENDING)) == 0 && (status & SHAPE_ERROR) == 0) begin
        fail($sformatf("STATUS reads 0x%08h after an accepted START, expected BUSY or PENDING", status));
      end
    endtask

    // Wait for BLOCK_DONE on irq, then check the block's end state
    static task finish_block(input int slot, input realtime counted_after, input realtime possible_after);
      logic [31:0] status;
      logic [31:0] tile_count;
      logic [31:0] last_tile_count;
      logic [31:0] expected_status;
      logic [31:0] expected_irq;
      longint      start_cycle;
      int          finished_tiles;
      int          tile_count_min;
      int          tile_count_max;

      start_cycle = clk_cycle;
      last_tile_count = 0;
      while (!irq) begin
        ahb_read(STATUS_ADDR, status);
        if ((status & (BUSY | PENDING)) == (BUSY | PENDING)) begin
          fail("STATUS shows BUSY and PENDING together");
        end
        if ((status & CORE_RESET) != 0) begin
          fail("STATUS shows CORE_RESET while rst_n is high");
        end
        if ((status & (BUSY | PENDING)) == 0 && sink_index != sink_end) begin
          fail($sformatf("STATUS shows neither BUSY nor PENDING with %0d results still to come", sink_end - sink_index));
        end
        ahb_read(TILE_COUNT_ADDR, tile_count);
        finished_tiles = (sink_index - case_out_offset[slot]) / 64;
        if (tile_count < last_tile_count || int'(tile_count) > finished_tiles) begin
          fail($sformatf("TILE_COUNT reads %0d with %0d tiles taken at out_data (previous read %0d)",
                         tile_count, finished_tiles, last_tile_count));
        end
        last_tile_count = tile_count;
        hclk_cycles(4);
      end

      expected_irq = BLOCK_DONE | (case_tiles[slot] > 0 ? TILE_DONE : 32'h0);
      check_register(IRQ_STATUS_ADDR, expected_irq, "IRQ_STATUS at irq");
      if (sink_index != sink_end) begin
        fail($sformatf("BLOCK_DONE with %0d result beats still to come", sink_end - sink_index));
      end
      if (source_index != source_end) begin
        fail($sformatf("BLOCK_DONE with %0d input beats not taken", source_end - source_index));
      end
      expected_status = shape_valid(case_shape[slot]) ? 32'h0 : SHAPE_ERROR;
      check_register(STATUS_ADDR, expected_status, "STATUS at BLOCK_DONE");
      // Tiles done after counted_after are counted, tiles done before possible_after are not
      tile_count_min = tiles_finished_between(slot, counted_after, $realtime);
      tile_count_max = tiles_finished_between(slot, possible_after, $realtime);
      ahb_read(TILE_COUNT_ADDR, tile_count);
      if (int'(tile_count) < tile_count_min || int'(tile_count) > tile_count_max) begin
        fail($sformatf("TILE_COUNT reads %0d at BLOCK_DONE, expected %0d to %0d", tile_count, tile_count_min, tile_count_max));
      end

      write_and_step_irq(IRQ_STATUS_ADDR, BLOCK_DONE | TILE_DONE, 1'b0, "clearing IRQ_STATUS");
      check_register(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after clearing");
      ahb_sync();

      $display("ire_tb: block %0d %-10s %0d tiles, %0d input beats taken, %0d results matched, TILE_COUNT %0d, STATUS 0x%0h, %0d clk cycles to irq",
               slot, case_name[slot], case_tiles[slot], case_in_beats[slot], case_out_beats[slot],
               tile_count, expected_status, clk_cycle - start_cycle);
    endtask

    // The START toggle reaches the core on the second clk edge after the
    // data phase, the copy and the shape check take one edge each, and the
    // seven settling cycles end with the block start on edge 11. in_ready
    // opens two edges later. Counting from the hclk edge holds at any phase
    // of the two clocks, because they never share an edge.
    static task check_start_latency(input int slot, input int start_request);
      longint edges;
      if (!shape_valid(case_shape[slot])) begin
        return;
      end
      do begin
        @(posedge clk);
        #0.05;
        edges = clk_cycle - end_cycle[start_request % QUEUE_DEPTH];
      end while (!in_ready && edges <= START_READY_EDGES);
      if (!in_ready) begin
        fail($sformatf("in_ready was still low on clk edge %0d after the START's data phase ended, expected it from edge %0d",
                       edges, START_READY_EDGES));
      end else if (edges != START_READY_EDGES) begin
        fail($sformatf("in_ready first rose on clk edge %0d after the START's data phase ended, expected edge %0d",
                       edges, START_READY_EDGES));
      end
    endtask

    static task run_block(input int slot);
      int start_request;
      longint start_cycle;
      program_config(slot);
      ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE);
      start_block(slot);
      start_request = last_request;
      open_streams(slot, start_request);
      start_cycle = end_cycle[start_request % QUEUE_DEPTH];
      check_start_latency(slot, start_request);
      check_started();
      finish_block(slot, 0.0, 0.0);
      block_cycles = last_beat_cycle - start_cycle;
    endtask

    // Jump the streams to another block after a core reset
    static task restart_streams(input int slot);
      source_restart_index = case_in_offset[slot];
      source_end = case_in_offset[slot];
      source_restart++;
      sink_restart_index = case_out_offset[slot];
      sink_end = case_out_offset[slot];
      sink_restart++;
    endtask

    static task rewind_streams(input int slot);
      restart_streams(slot);
      wait (source_restart_seen == source_restart && sink_restart_seen == sink_restart);
    endtask

    // CORE RESET HELPERS
    // rst_n is moved clear of clk and hclk edges, so that the bench monitors
    // and the design's synchronizers take it on the same edge.
    static function logic near_edge();
      realtime now;
      now = $realtime;
      return now - clk_rise_time < 0.02 || clk_rise_time + clk_rise_period - now < 0.02
          || now - hclk_rise_time < 0.02 || hclk_rise_time + HCLK_PERIOD_NS - now < 0.02;
    endfunction

    static task drive_rst_n(input logic level, input realtime when);
      if (when > $realtime) begin
        #(when - $realtime);
      end
      while (near_edge()) begin
        #0.03;
      end
      rst_n = level;
      if (level) begin
        rst_n_rise_time = $realtime;
      end else begin
        rst_n_fall_time = $realtime;
      end
    endtask

    // Number of an hclk edge counted from an event: 1 is the first edge after it
    static function int hclk_edge_after(input realtime edge_time, input realtime event_time);
      return int'($floor((edge_time - event_time) / HCLK_PERIOD_NS)) + 1;
    endfunction

    // Port levels just after the first four clk edges that follow rst_n falling
    static task watch_ports_close(input logic result_held, output logic [3:0] in_levels, output logic [3:0] out_levels);
      for (int count = 0; count < 4; count++) begin
        @(posedge clk);
        #0.05;
        in_levels[3 - count] = in_ready;
        out_levels[3 - count] = out_valid;
      end
      if (result_held && !out_levels[3]) begin
        fail("out_valid fell at the first clk edge after rst_n fell, with its result pending");
      end
      if (in_levels[1:0] != 2'b00 || out_levels[1:0] != 2'b00) begin
        fail($sformatf("after clk edges 1 to 4 following rst_n falling, in_ready was %b and out_valid %b; both must be low from edge 3",
                       in_levels, out_levels));
      end
    endtask

    static task status_any(output int request);
      ahb_push(OP_READ, STATUS_ADDR, 3'd2, 32'h0, 1'b0, 1'b0, 32'h0, 32'h0, 6'h0, "STATUS");
      request = last_request;
    endtask

    static task start_any(output int request);
      ahb_push(OP_WRITE, CTRL_ADDR, 3'd2, 32'h1, 1'b0, 1'b0, 32'h0, 32'h0, 6'h0, "START");
      request = last_request;
      request_any[request % QUEUE_DEPTH] = 1'b1;
    endtask

    static task check_status_masked(input logic [31:0] mask, input logic [31:0] expected, input string name);
      ahb_push(OP_READ, STATUS_ADDR, 3'd2, 32'h0, 1'b0, 1'b1, expected, mask, 6'h0, name);
    endtask

    static function int tiles_finished_between(input int slot, input realtime from_time, input realtime to_time);
      int count;
      int tile;
      count = 0;
      for (tile = 0; tile < case_tiles[slot]; tile++) begin
        if (case_out_offset[slot] + 64 * tile + 64 <= sink_index
            && tile_done_time[case_out_offset[slot] / 64 + tile] > from_time
            && tile_done_time[case_out_offset[slot] / 64 + tile] < to_time) begin
          count++;
        end
      end
      return count;
    endfunction

    // START-UP
    static task startup();
      phase = "reset";
      repeat (12) begin
        @(posedge clk);
      end
      stream_check = 1'b1;
      source_enable = 1'b1;

      hclk_cycles(6);
      set_hresetn(1'b1);
      ahb_sync();
      if (irq) begin
        fail("irq is high after the AHB reset");
      end
      check_reset_values(CORE_RESET);
      ahb_sync();

      #0.137;
      rst_n = 1'b1;
      poll_register(STATUS_ADDR, CORE_RESET, 32'h0, "CORE_RESET = 0 after rst_n rose");
      check_register(STATUS_ADDR, 32'h0, "STATUS after the core reset");
      ahb_sync();
      $display("ire_tb: resets applied, STATUS showed CORE_RESET during rst_n, reset values of all registers read back");
    endtask

    // RUNS
    static task run_workload();
      longint first_row;
      longint second_row;
      longint width_tiles;
      add_case("workload");
      startup();
      run_block(0);
      width_tiles = longint'(case_width_tiles[0]);
      // Tile row 1 has no padding row, so it is the slowest row of the image.
      if (case_tiles[0] <= 2 * case_width_tiles[0]) begin
        fail("the workload case needs three tile rows");
      end
      first_row = tile_first_cycle[case_out_offset[0] / 64 + case_width_tiles[0]];
      second_row = tile_first_cycle[case_out_offset[0] / 64 + 2 * case_width_tiles[0]];
      $display("FIGURE tile_cycles %0d", (second_row - first_row + width_tiles - 1) / width_tiles);

      // The block's count is exact with both streams open. It moves with one
      // cycle more or less at a depthwise row start, which neither the
      // results nor the tile period show.
      if (block_cycles != longint'(WORKLOAD_CYCLES)) begin
        fail($sformatf("the workload block took %0d clk cycles from its START to its last result beat, expected %0d",
                       block_cycles, WORKLOAD_CYCLES));
      end
      $display("ire_tb: %0d clk cycles from START to the last result beat", block_cycles);
    endtask

    // The source leaves gaps of 0 to 3 cycles after the beats in a fixed
    // pattern, and the sink is ready every other cycle with a hold of 400
    // cycles in each tile. in_ready falls and rises again around every beat.
    static task run_toggle_block(input int slot);
      int refused_before;
      int held_before;
      int stalls_before;
      int refused;
      int held;
      int stalls;

      ahb_sync();
      refused_before = refused_beats;
      held_before = held_ready_beats;
      stalls_before = long_stalls;
      source_pattern = 1'b1;
      sink_mode = SINK_TOGGLE;
      run_block(slot);
      source_pattern = 1'b0;
      sink_mode = SINK_READY;

      refused = refused_beats - refused_before;
      held = held_ready_beats - held_before;
      stalls = long_stalls - stalls_before;
      if (2 * refused < case_in_beats[slot] || held == 0 || stalls == 0) begin
        fail($sformatf("the directed block did not apply its back-pressure: %0d of %0d input beats refused first, %0d taken after in_ready stayed high, %0d result holds",
                       refused, case_in_beats[slot], held, stalls));
      end else begin
        $display("ire_tb: directed back-pressure: %0d of %0d input beats refused before being taken, %0d taken after in_ready stayed high over a gap, %0d result holds",
                 refused, case_in_beats[slot], held, stalls);
      end
    endtask

    static task run_stalls();
      add_case("small_wide");
      add_case("small_wide");
      add_case("mid");
      startup();
      run_toggle_block(0);
      source_gap_percent = 20;
      source_long_gap_permille = 3;
      sink_stall_percent = 40;
      sink_long_stall_permille = 2;
      sink_mode = SINK_RANDOM;
      for (int slot = 1; slot < 3; slot++) begin
        run_block(slot);
      end
      $display("ire_tb: seed %0d, %0d long in_valid gaps, %0d long out_ready stalls, %0d clk cycles with a result held, %0d with input refused inside a block",
               seed, long_gaps, long_stalls, output_stall_cycles, input_wait_cycles);
    endtask

    static task run_core_reset();
      int          aborted;
      int          last;
      int          start_request;
      logic [31:0] status;
      logic [3:0]  in_levels;
      logic [3:0]  out_levels;

      for (int block = 0; block < blocks_before; block++) begin
        add_case("small");
      end
      add_case("small_wide");
      add_case("small_wide");
      aborted = blocks_before;
      last = blocks_before + 1;
      startup();
      for (int slot = 0; slot < blocks_before; slot++) begin
        run_block(slot);
      end

      program_config(aborted);
      ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE);
      start_block(aborted);
      start_request = last_request;
      open_streams(aborted, start_request);
      check_started();
      ahb_sync();

      // Beats in flight both ways, with a result held by back-pressure. A
      // result is held for four cycles on average, because a shorter hold
      // can miss every input beat of the few pixels that leave during an
      // input window, depending on the seed.
      phase = "core reset";
      sink_stall_percent = 75;
      sink_long_stall_permille = 0;
      sink_mode = SINK_RANDOM;
      do begin
        @(negedge clk);
        if (sink_index >= sink_end) begin
          fail("the block ended before input and result beats were in flight together");
        end
      end while (!(in_valid && in_ready && out_valid && !out_ready));
      // The held result must stay on offer until the ports close
      drive_rst_n(1'b0, $realtime + 0.1);
      sink_mode = SINK_HOLD;
      expect_error(1'b1, CTRL_ADDR, 3'd2, 32'h1, "START while BUSY, as rst_n falls");
      watch_ports_close(1'b1, in_levels, out_levels);
      restart_streams(last);
      sink_mode = SINK_READY;
      check_register(STATUS_ADDR, CORE_RESET, "STATUS during the core reset");
      ahb_sync();
      $display("ire_tb: rst_n fell with beats in flight; after clk edges 1 to 4 in_ready was %b and out_valid %b, START refused",
               in_levels, out_levels);

      // Events from before the reset land, then none may follow
      hclk_cycles(10);
      ahb_write(IRQ_STATUS_ADDR, BLOCK_DONE | TILE_DONE);
      check_register(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS cleared during the core reset");
      check_register(IRQ_ENABLE_ADDR, BLOCK_DONE, "IRQ_ENABLE kept through the core reset");
      check_config(aborted, "kept through the core reset");
      ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE | TILE_DONE);
      ahb_sync();
      hclk_cycles(2);
      irq_low_check = 1'b1;
      hclk_cycles(20);
      check_register(STATUS_ADDR, CORE_RESET, "STATUS during the core reset");
      check_register(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS during the core reset");
      ahb_sync();

      // Release, and START in the cycle after STATUS first shows CORE_RESET = 0
      #0.29;
      rst_n = 1'b1;
      phase = "after the core reset";
      if (source_index != case_in_offset[last] || sink_index != case_out_offset[last]) begin
        fail("stream restart did not take place");
      end
      poll_register(STATUS_ADDR, CORE_RESET, 32'h0, "CORE_RESET = 0 after rst_n rose");
      start_block(last);
      start_request = last_request;
      open_streams(last, start_request);
      irq_low_check = 1'b0;
      ahb_read(STATUS_ADDR, status);
      if ((status & (CORE_RESET | SHAPE_ERROR)) != 0 || (status & (BUSY | PENDING)) == 0) begin
        fail($sformatf("STATUS reads 0x%08h after START following the core reset", status));
      end
      check_register(TILE_COUNT_ADDR, 32'h0, "TILE_COUNT after an accepted START");
      check_register(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after the core reset");
      ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE);
      finish_block(last, 0.0, 0.0);
      $display("ire_tb: core reset: no beat moved during rst_n, STATUS showed CORE_RESET, no event or irq, registers kept, START accepted at CORE_RESET = 0, blocks before it: %0d",
               blocks_before);
    endtask

    static task run_ahb_reset();
      int          interrupted;
      int          start_request;
      int          release_request;
      logic [31:0] tile_count;
      logic [31:0] irq_status;
      realtime     assert_time;
      realtime     release_time;
      int          low;
      int          high;

      for (int block = 0; block < blocks_before; block++) begin
        add_case("small");
      end
      add_case("small_wide");
      add_case("small");
      interrupted = blocks_before;
      startup();
      for (int slot = 0; slot < blocks_before; slot++) begin
        run_block(slot);
      end

      program_config(interrupted);
      ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE | TILE_DONE);
      start_block(interrupted);
      start_request = last_request;
      open_streams(interrupted, start_request);
      check_started();
      ahb_sync();

      // Reset some time after the first TILE_DONE, with traffic going on
      while (!irq) begin
        @(posedge hclk);
      end
      hclk_cycles(16);
      phase = "AHB reset";
      if (sink_end - sink_index < 64) begin
        fail("the block is nearly over, the AHB reset would not fall in mid-traffic");
      end
      set_hresetn(1'b0);
      ahb_sync();
      assert_time = $realtime;
      @(posedge hclk);
      @(posedge hclk);
      if (irq) begin
        fail("irq did not fall with hresetn");
      end

      // Transfers while hresetn is low are not taken, then one in the first cycle after
      ahb_write(SHAPE_ADDR, case_shape[interrupted]);
      check_register(ID_ADDR, 32'h0, "hrdata of a read during the AHB reset");
      ahb_write(CTRL_ADDR, 32'h1);
      ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE | TILE_DONE);
      set_hresetn(1'b1);
      release_request = last_request;
      ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE);
      check_register(IRQ_ENABLE_ADDR, BLOCK_DONE, "IRQ_ENABLE written in the first cycle after hresetn rose");
      wait (request_done > release_request);
      release_time = $realtime;

      phase = "after the AHB reset";
      check_register(ID_ADDR, ID_VALUE, "ID");
      check_register(CTRL_ADDR, 32'h0, "CTRL");
      check_register(STATUS_ADDR, BUSY, "STATUS with the block still running");
      check_register(SHAPE_ADDR, 32'h0, "SHAPE after the AHB reset");
      check_register(ZERO_POINT_ADDR, 32'h0, "ZERO_POINT after the AHB reset");
      check_register(CLAMP_E_ADDR, CLAMP_RESET, "CLAMP_E after the AHB reset");
      check_register(CLAMP_D_ADDR, CLAMP_RESET, "CLAMP_D after the AHB reset");
      check_register(CLAMP_P_ADDR, CLAMP_RESET, "CLAMP_P after the AHB reset");
      ahb_read(IRQ_STATUS_ADDR, irq_status);
      ahb_read(TILE_COUNT_ADDR, tile_count);
      if (sink_index >= sink_end) begin
        fail("the block ended before the registers were read");
      end
      low = tiles_finished_between(interrupted, release_time + CDC_MARGIN_NS, $realtime - CDC_MARGIN_NS);
      high = tiles_finished_between(interrupted, assert_time - CDC_MARGIN_NS, $realtime);
      if (int'(tile_count) < low || int'(tile_count) > high) begin
        fail($sformatf("TILE_COUNT reads %0d after the AHB reset, expected %0d to %0d", tile_count, low, high));
      end
      if ((irq_status & ~TILE_DONE) != 0 || (low > 0 && irq_status == 0) || (high == 0 && irq_status != 0)) begin
        fail($sformatf("IRQ_STATUS reads 0x%08h after the AHB reset", irq_status));
      end
      $display("ire_tb: AHB reset in mid-traffic: irq fell, transfers during the reset not taken, access in the first cycle after it, reset values read back");

      // The core carries on and BLOCK_DONE arrives after the release
      finish_block(interrupted, release_time + CDC_MARGIN_NS, assert_time - CDC_MARGIN_NS);

      // A START made by the reset would show as a rejected block or a taken beat
      hclk_cycles(60);
      check_register(STATUS_ADDR, 32'h0, "STATUS after the interrupted block");
      check_register(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after the interrupted block");
      ahb_sync();
      run_block(interrupted + 1);
      $display("ire_tb: AHB reset: block finished with correct results, no extra START, next block ran, blocks before it: %0d", blocks_before);
    endtask

    static task check_bus_qualifiers();
      // hsel low, htrans IDLE and htrans BUSY are not taken
      phase = "transfer qualifiers";
      ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE);
      bus_cycle(6'b01_0110, IRQ_ENABLE_ADDR, 32'h0, 1'b0, "write with hsel low");
      bus_cycle(RAW_IDLE, IRQ_ENABLE_ADDR, TILE_DONE, 1'b1, "data phase after hsel low");
      bus_cycle(6'b01_1100, IRQ_ENABLE_ADDR, 32'h0, 1'b0, "write with htrans IDLE");
      bus_cycle(RAW_IDLE, IRQ_ENABLE_ADDR, TILE_DONE, 1'b1, "data phase after htrans IDLE");
      bus_cycle(6'b01_1101, IRQ_ENABLE_ADDR, 32'h0, 1'b0, "write with htrans BUSY");
      bus_cycle(RAW_IDLE, IRQ_ENABLE_ADDR, TILE_DONE, 1'b1, "data phase after htrans BUSY");
      check_register(IRQ_ENABLE_ADDR, BLOCK_DONE, "IRQ_ENABLE after transfers that are not taken");

      // A write held on the bus by another subordinate's wait state is taken once, when hready rises
      bus_cycle(RAW_OTHER_ADDRESS, IRQ_ENABLE_ADDR, 32'h0, 1'b0, "another subordinate's address phase");
      bus_cycle(RAW_HELD_WRITE, IRQ_ENABLE_ADDR, BLOCK_DONE | TILE_DONE, 1'b0, "write held by hready low");
      bus_cycle(RAW_RELEASED, IRQ_ENABLE_ADDR, BLOCK_DONE | TILE_DONE, 1'b0, "write released by hready");
      bus_cycle(RAW_IDLE, IRQ_ENABLE_ADDR, TILE_DONE, 1'b1, "data phase of the held write");
      check_register(IRQ_ENABLE_ADDR, TILE_DONE, "IRQ_ENABLE after a write held by hready low");
      ahb_write(IRQ_ENABLE_ADDR, 32'h0);
      ahb_sync();
      $display("ire_tb: hsel low, htrans IDLE and BUSY not taken, a write held by hready low taken once with its own data");
    endtask

    static task run_ahb_errors();
      logic [31:0] status;
      logic [31:0] irq_status;
      int          block_a;
      int          block_b;
      int          block_c;
      int          start_request;
      logic [11:0] unmapped [$];

      unmapped = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h424, 12'h800, 12'hFFC};
      add_case("small");
      add_case("c16_ce32");
      add_case("small");
      block_a = 0;
      block_b = 1;
      block_c = 2;
      startup();

      // Decoding
      phase = "decoding";
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          expect_error(1'b0, ID_ADDR, 3'(size), 32'h0, "hsize not 2");
          expect_error(1'b1, SHAPE_ADDR, 3'(size), case_shape[block_a], "hsize not 2");
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1'b0, ID_ADDR + 12'(offset), 3'd2, 32'h0, "unaligned");
        expect_error(1'b1, SHAPE_ADDR + 12'(offset), 3'd2, case_shape[block_a], "unaligned");
      end
      foreach (unmapped[i]) begin
        expect_error(1'b0, unmapped[i], 3'd2, 32'h0, "unmapped offset");
        expect_error(1'b1, unmapped[i], 3'd2, 32'hFFFF_FFFF, "unmapped offset");
      end
      check_reset_values(32'h0);
      ahb_sync();
      $display("ire_tb: ERROR for hsize 0, 1, 3 to 7, for haddr[1:0] 1 to 3 and for %0d unmapped offsets, none with an effect", unmapped.size());

      // Read-only and write-only fields
      phase = "register access";
      ahb_write(ID_ADDR, 32'h0);
      ahb_write(STATUS_ADDR, 32'hFFFF_FFFF);
      ahb_write(TILE_COUNT_ADDR, 32'hFFFF_FFFF);
      ahb_write(CTRL_ADDR, 32'h0);
      ahb_write(CTRL_ADDR, 32'hFFFF_FFFE);
      ahb_write(IRQ_STATUS_ADDR, 32'hFFFF_FFFF);
      ahb_sync();
      hclk_cycles(20);
      check_reset_values(32'h0);
      ahb_write(SHAPE_ADDR, 32'hFFFF_FFFF);
      ahb_write(ZERO_POINT_ADDR, 32'hFFFF_FFFF);
      ahb_write(CLAMP_E_ADDR, 32'hFFFF_FFFF);
      ahb_write(CLAMP_D_ADDR, 32'hFFFF_FFFF);
      ahb_write(CLAMP_P_ADDR, 32'hFFFF_FFFF);
      ahb_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
      check_register(SHAPE_ADDR, SHAPE_MASK, "SHAPE written with ones");
      check_register(ZERO_POINT_ADDR, 32'hFFFF_FFFF, "ZERO_POINT written with ones");
      check_register(CLAMP_E_ADDR, CLAMP_MASK, "CLAMP_E written with ones");
      check_register(CLAMP_D_ADDR, CLAMP_MASK, "CLAMP_D written with ones");
      check_register(CLAMP_P_ADDR, CLAMP_MASK, "CLAMP_P written with ones");
      check_register(IRQ_ENABLE_ADDR, BLOCK_DONE | TILE_DONE, "IRQ_ENABLE written with ones");
      check_register(CTRL_ADDR, 32'h0, "CTRL");
      ahb_write(SHAPE_ADDR, 32'h0);
      ahb_write(ZERO_POINT_ADDR, 32'h0);
      ahb_write(CLAMP_E_ADDR, 32'h0);
      ahb_write(CLAMP_D_ADDR, 32'h0);
      ahb_write(CLAMP_P_ADDR, 32'h0);
      check_register(SHAPE_ADDR, 32'h0, "SHAPE written with zeros");
      check_register(ZERO_POINT_ADDR, 32'h0, "ZERO_POINT written with zeros");
      check_register(CLAMP_E_ADDR, 32'h0, "CLAMP_E written with zeros");
      check_register(CLAMP_D_ADDR, 32'h0, "CLAMP_D written with zeros");
      check_register(CLAMP_P_ADDR, 32'h0, "CLAMP_P written with zeros");
      ahb_sync();
      if (irq) begin
        fail("irq is high with IRQ_STATUS clear");
      end
      $display("ire_tb: writes to ID, STATUS and TILE_COUNT ignored with OKAY, START = 0 did nothing, RW fields masked to their widths");
      check_bus_qualifiers();

      // Block A, with refused writes while PENDING and BUSY and the configuration of block B
      program_config(block_a);
      ahb_write(IRQ_ENABLE_ADDR, 32'h0);
      start_block(block_a);
      start_request = last_request;
      expect_error(1'b1, SHAPE_ADDR, 3'd2, case_shape[block_b], "SHAPE write while PENDING");
      open_streams(block_a, start_request);
      check_register(SHAPE_ADDR, case_shape[block_a], "SHAPE after a refused write");
      check_started();
      poll_register(STATUS_ADDR, BUSY, BUSY, "BUSY after START");
      expect_error(1'b1, CTRL_ADDR, 3'd2, 32'h1, "START while BUSY");
      ahb_write(SHAPE_ADDR, case_shape[block_b]);
      ahb_write(ZERO_POINT_ADDR, case_zero_point[block_b]);
      ahb_write(CLAMP_E_ADDR, case_clamp_e[block_b]);
      ahb_write(CLAMP_D_ADDR, case_clamp_d[block_b]);
      ahb_write(CLAMP_P_ADDR, case_clamp_p[block_b]);
      check_config(block_b, "written while BUSY");
      ahb_sync();
      if (sink_index >= sink_end) begin
        fail("block A ended before the configuration for block B was written");
      end

      // BLOCK_DONE with IRQ_ENABLE clear leaves irq low
      irq_status = 32'h0;
      while ((irq_status & BLOCK_DONE) == 0) begin
        if (irq) begin
          fail("irq rose with IRQ_ENABLE clear");
        end
        hclk_cycles(4);
        ahb_read(IRQ_STATUS_ADDR, irq_status);
      end
      hclk_cycles(2);
      if (irq) begin
        fail("irq rose with IRQ_ENABLE clear");
      end
      if (sink_index != sink_end || source_index != source_end) begin
        fail("BLOCK_DONE before every beat of block A moved");
      end
      check_register(IRQ_STATUS_ADDR, BLOCK_DONE | TILE_DONE, "IRQ_STATUS after block A");
      check_register(STATUS_ADDR, 32'h0, "STATUS after block A");
      check_register(TILE_COUNT_ADDR, 32'(case_tiles[block_a]), "TILE_COUNT after block A");
      ahb_sync();
      $display("ire_tb: block 0 small ran on its own configuration (SHAPE write while PENDING and START while BUSY refused), results matched");

      // Masking and clearing
      phase = "interrupt masking";
      write_and_step_irq(IRQ_ENABLE_ADDR, TILE_DONE, 1'b1, "enabling TILE_DONE");
      write_and_step_irq(IRQ_ENABLE_ADDR, 32'h0, 1'b0, "disabling TILE_DONE");
      write_and_step_irq(IRQ_ENABLE_ADDR, BLOCK_DONE, 1'b1, "enabling BLOCK_DONE");
      write_and_step_irq(IRQ_STATUS_ADDR, BLOCK_DONE, 1'b0, "clearing BLOCK_DONE");
      check_register(IRQ_STATUS_ADDR, TILE_DONE, "IRQ_STATUS after clearing BLOCK_DONE");
      write_and_step_irq(IRQ_ENABLE_ADDR, BLOCK_DONE | TILE_DONE, 1'b1, "enabling both events");
      write_and_step_irq(IRQ_STATUS_ADDR, TILE_DONE, 1'b0, "clearing TILE_DONE");
      check_register(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after clearing TILE_DONE");
      ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE);
      ahb_sync();
      $display("ire_tb: IRQ_ENABLE masks each event, irq follows IRQ_ENABLE and IRQ_STATUS one hclk cycle later, IRQ_STATUS clears per bit");

      // Block B runs with the configuration written during block A
      start_block(block_b);
      start_request = last_request;
      expect_error(1'b1, CTRL_ADDR, 3'd2, 32'h1, "START while PENDING");
      open_streams(block_b, start_request);
      check_started();
      finish_block(block_b, 0.0, 0.0);
      hclk_cycles(40);
      check_register(STATUS_ADDR, 32'h0, "STATUS after block B");
      check_register(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after block B");
      ahb_sync();
      $display("ire_tb: block 1 c16_ce32 ran on the configuration written while BUSY, START while PENDING refused and made no second block");

      // START while the core is in reset
      phase = "START during the core reset";
      #0.41;
      rst_n = 1'b0;
      hclk_cycles(3);
      check_register(STATUS_ADDR, CORE_RESET, "STATUS during the core reset");
      expect_error(1'b1, CTRL_ADDR, 3'd2, 32'h1, "START while CORE_RESET");
      ahb_write(SHAPE_ADDR, case_shape[block_c]);
      check_register(SHAPE_ADDR, case_shape[block_c], "SHAPE written during the core reset");
      ahb_sync();
      #0.23;
      rst_n = 1'b1;
      poll_register(STATUS_ADDR, CORE_RESET, 32'h0, "CORE_RESET = 0 after rst_n rose");
      ahb_sync();
      hclk_cycles(30);
      check_register(STATUS_ADDR, 32'h0, "STATUS after the core reset");
      check_register(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after the core reset");
      ahb_sync();

      // A START still pending at a core reset is dropped
      phase = "START dropped by the core reset";
      program_config(block_c);
      ahb_write(CTRL_ADDR, 32'h1);
      ahb_sync();
      rst_n = 1'b0;
      hclk_cycles(3);
      check_register(STATUS_ADDR, CORE_RESET, "STATUS with a START pending at the core reset");
      ahb_sync();
      #0.19;
      rst_n = 1'b1;
      poll_register(STATUS_ADDR, CORE_RESET, 32'h0, "CORE_RESET = 0 after rst_n rose");
      ahb_sync();
      hclk_cycles(40);
      check_register(STATUS_ADDR, 32'h0, "STATUS after a START dropped by the core reset");
      check_register(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after a START dropped by the core reset");
      ahb_sync();
      $display("ire_tb: START refused during the core reset, configuration writable then, a pending START dropped by the core reset");

      run_block(block_c);
    endtask

    static task run_bad_shape();
      logic [31:0] shapes [$];
      logic [31:0] status;
      int          start_request;

      add_case("bad_shape");
      add_case("small");
      startup();
      phase = "bad shape";
      if (shape_valid(case_shape[0])) begin
        fail("the bad_shape case has a supported shape");
      end
      run_block(0);

      // Each field out of its table, the others supported
      shapes = '{32'h0101_2000, 32'h0101_2004, 32'h0101_2009, 32'h0101_2028, 32'h0101_2021, 32'h0101_203F,
                 32'h0101_0008, 32'h0101_1008, 32'h0101_3008, 32'h0101_8108, 32'h0101_A008, 32'h0101_FF08,
                 32'h0100_2008, 32'h0001_2008};
      foreach (shapes[i]) begin
        ahb_write(SHAPE_ADDR, shapes[i]);
        ahb_write(CTRL_ADDR, 32'h1);
        ahb_sync();
        while (!irq) begin
          hclk_cycles(1);
        end
        check_register(STATUS_ADDR, SHAPE_ERROR, "STATUS after an unsupported shape");
        check_register(IRQ_STATUS_ADDR, BLOCK_DONE, "IRQ_STATUS after an unsupported shape");
        check_register(TILE_COUNT_ADDR, 32'h0, "TILE_COUNT after an unsupported shape");
        write_and_step_irq(IRQ_STATUS_ADDR, BLOCK_DONE, 1'b0, "clearing BLOCK_DONE");
      end
      if (source_index != case_in_offset[1]) begin
        fail("a rejected block took input beats");
      end
      $display("ire_tb: %0d more unsupported shapes rejected with SHAPE_ERROR and BLOCK_DONE, no beat taken", shapes.size());

      program_config(1);
      ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE);
      start_block(1);
      start_request = last_request;
      open_streams(1, start_request);
      check_started();
      poll_register(STATUS_ADDR, BUSY, BUSY, "BUSY after START");
      ahb_read(STATUS_ADDR, status);
      if ((status & SHAPE_ERROR) != 0) begin
        fail("SHAPE_ERROR still set after a supported START was copied");
      end
      finish_block(1, 0.0, 0.0);
      $display("ire_tb: a supported block after the rejected ones ran and cleared SHAPE_ERROR");
    endtask

    // RESET RACES
    static task check_read_after_fall(input int request);
      int          slot;
      int          number;
      logic [31:0] status;
      slot = request % QUEUE_DEPTH;
      number = hclk_edge_after(address_time[slot], rst_n_fall_time);
      status = response_data[slot];
      if (number <= 1 && (status & CORE_RESET) != 0) begin
        fail($sformatf("STATUS read at hclk edge %0d after rst_n fell shows CORE_RESET (0x%08h), it may rise only at edge 2 or 3",
                       number, status));
      end
      if (number >= 4 && (status & CORE_RESET) == 0) begin
        fail($sformatf("STATUS read at hclk edge %0d after rst_n fell shows no CORE_RESET (0x%08h)", number, status));
      end
      if ((status & CORE_RESET) != 0 && (status & (BUSY | PENDING)) != 0) begin
        fail($sformatf("STATUS reads 0x%08h, BUSY or PENDING together with CORE_RESET", status));
      end
    endtask

    static task check_transfer_after_rise(input int request);
      int          slot;
      int          number;
      logic [31:0] status;
      slot = request % QUEUE_DEPTH;
      number = hclk_edge_after(address_time[slot], rst_n_rise_time);
      status = response_data[slot];
      if (request_op[slot] == OP_WRITE) begin
        if (number <= 4 && !response_error[slot]) begin
          fail($sformatf("START at hclk edge %0d after rst_n rose was accepted, CORE_RESET holds until edge 5 or 6", number));
        end
      end else begin
        if (number <= 4 && (status & CORE_RESET) == 0) begin
          fail($sformatf("STATUS read at hclk edge %0d after rst_n rose shows no CORE_RESET (0x%08h), it holds until edge 5 or 6",
                         number, status));
        end
        if (number >= 7 && (status & CORE_RESET) != 0) begin
          fail($sformatf("STATUS read at hclk edge %0d after rst_n rose still shows CORE_RESET", number));
        end
      end
    endtask

    static task check_idle_after_resets(input string what);
      poll_register(STATUS_ADDR, CORE_RESET, 32'h0, {"CORE_RESET = 0 after ", what});
      repeat (10) begin
        check_status_masked(BUSY | PENDING, 32'h0, {"BUSY and PENDING after ", what});
      end
      ahb_sync();
      hclk_cycles(20);
      check_register(STATUS_ADDR, 32'h0, {"STATUS after ", what});
      check_register(IRQ_STATUS_ADDR, 32'h0, {"IRQ_STATUS after ", what});
      check_register(TILE_COUNT_ADDR, 32'h0, {"TILE_COUNT after ", what});
      ahb_sync();
    endtask

    // STATUS reads and a START on both sides of a core reset
    static task core_reset_window();
      int      requests [$];
      int      request;
      realtime begin_time;

      phase = "CORE_RESET window";
      hclk_cycles(1);
      begin_time = $realtime - AHB_SKEW_NS;
      repeat (5) begin
        status_any(request);
        requests.push_back(request);
      end
      drive_rst_n(1'b0, begin_time + HCLK_PERIOD_NS + 0.9);
      ahb_sync();
      foreach (requests[i]) begin
        check_read_after_fall(requests[i]);
      end

      hclk_cycles(4);
      begin_time = $realtime - AHB_SKEW_NS;
      requests.delete();
      status_any(request);
      requests.push_back(request);
      start_any(request);
      requests.push_back(request);
      repeat (4) begin
        status_any(request);
        requests.push_back(request);
      end
      drive_rst_n(1'b1, begin_time + HCLK_PERIOD_NS + 0.9);
      ahb_sync();
      foreach (requests[i]) begin
        check_transfer_after_rise(requests[i]);
      end
      hclk_cycles(20);
      check_register(STATUS_ADDR, 32'h0, "STATUS after the core reset");
      check_register(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after the core reset");
      ahb_sync();
      $display("ire_tb: CORE_RESET read 0 at hclk edge 1 after rst_n fell and 1 from edge 5, 1 at edge 1 after rst_n rose and 0 from edge 7, START at edge 3 refused");
    endtask

    // The START's data phase ends at a known edge, and rst_n falls at a
    // sweep of times around it. In the last four the block is running, and
    // rst_n falls zero to three cycles after one with in_ready high, because
    // in_ready is high one cycle in four while parameters load.
    static task start_races(input int slot);
      localparam int OPEN_FALLS = 4;
      realtime     offsets [$];
      realtime     data_end;
      int          wait_cycles;
      int          start_request;
      int          status_request;
      int          end_number;
      int          taken;
      int          accepted;
      int          refused;
      int          opened;
      logic        error;
      logic [31:0] status;
      logic [3:0]  in_levels;
      logic [3:0]  out_levels;
      string       open_levels;
      logic        in_ready_at_fall;

      for (int step = 0; step < 17; step++) begin
        offsets.push_back(-4.75 * HCLK_PERIOD_NS + step * HCLK_PERIOD_NS / 3.0);
      end
      accepted = 0;
      refused = 0;
      opened = 0;
      open_levels = "";

      phase = "START racing rst_n";
      program_config(slot);
      ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE | TILE_DONE);
      ahb_sync();
      irq_low_check = 1'b1;

      for (int i = 0; i < offsets.size() + OPEN_FALLS; i++) begin
        if (i < offsets.size()) begin
          phase = $sformatf("START racing rst_n, %0.2f ns from the end of its data phase", offsets[i]);
        end else begin
          phase = $sformatf("rst_n %0d clk cycles after one with in_ready high", i - offsets.size());
        end
        source_end = case_in_offset[slot] + case_in_beats[slot];
        sink_end = case_out_offset[slot] + case_out_beats[slot];
        sink_slot = slot;

        hclk_cycles(1);
        data_end = $realtime - AHB_SKEW_NS + 6 * HCLK_PERIOD_NS;
        repeat (3) begin
          bus_cycle(RAW_IDLE, 12'h0, 32'h0, 1'b0, "idle cycle");
        end
        start_any(start_request);
        status_any(status_request);
        if (i < offsets.size()) begin
          drive_rst_n(1'b0, data_end + offsets[i]);
        end else begin
          ahb_sync();
          wait_cycles = 0;
          do begin
            @(negedge clk);
            wait_cycles++;
            if (wait_cycles > 2000) begin
              fail("in_ready did not rise after an accepted START");
            end
          end while (!in_ready);
          repeat (i - offsets.size()) begin
            @(negedge clk);
          end
          drive_rst_n(1'b0, $realtime + 0.1 * (i - offsets.size() + 1));
        end
        in_ready_at_fall = in_ready;
        opened += in_ready ? 1 : 0;
        watch_ports_close(1'b0, in_levels, out_levels);
        if (i >= offsets.size()) begin
          open_levels = {open_levels, $sformatf(" %b%b", in_ready_at_fall, in_levels)};
        end
        ahb_sync();
        taken = source_index - case_in_offset[slot];
        restart_streams(slot);

        error = response_error[start_request % QUEUE_DEPTH];
        end_number = hclk_edge_after(end_time[start_request % QUEUE_DEPTH], rst_n_fall_time);
        status = response_data[status_request % QUEUE_DEPTH];
        if (error && end_number <= 1) begin
          fail($sformatf("START ending at hclk edge %0d after rst_n fell got ERROR, before CORE_RESET could be seen", end_number));
        end
        if (!error && end_number >= 5) begin
          fail($sformatf("START ending at hclk edge %0d after rst_n fell was accepted, after CORE_RESET was seen", end_number));
        end
        if (error && taken > 0) begin
          fail($sformatf("START got ERROR, yet the core took %0d input beats", taken));
        end
        check_read_after_fall(status_request);
        if ((status & CORE_RESET) == 0) begin
          if (error) begin
            fail($sformatf("STATUS reads 0x%08h after a START refused at the core reset", status));
          end else if ((status & (BUSY | PENDING)) == 0) begin
            fail($sformatf("STATUS reads 0x%08h after an accepted START, expected PENDING or BUSY", status));
          end
        end
        accepted += error ? 0 : 1;
        refused += error ? 1 : 0;

        drive_rst_n(1'b1, rst_n_fall_time + 8 * HCLK_PERIOD_NS);
        check_idle_after_resets("a START raced rst_n");
      end
      irq_low_check = 1'b0;
      $display("ire_tb: START raced rst_n at %0d times: %0d accepted and dropped, %0d refused, in_ready open at %0d falls; no block ran afterwards",
               offsets.size() + OPEN_FALLS, accepted, refused, opened);
      $display("ire_tb: in_ready at the fall and after clk edges 1 to 4, for the falls during the block:%s", open_levels);
    endtask

    // rst_n falls in the last cycle of an AHB reset, or just after it
    static task overlap_ahb_first(input int slot);
      realtime offsets [$];
      realtime last_cycle;

      offsets = '{0.3, 0.9, 1.5, 2.1, 2.8};
      foreach (offsets[i]) begin
        // Two blocks, so that the done and tile toggles are at 1 before one of the resets
        for (int pass = 0; pass < 2; pass++) begin
          rewind_streams(slot);
          run_block(slot);
          phase = $sformatf("AHB reset, then rst_n %0.1f ns into its last cycle", offsets[i]);
          set_hresetn(1'b0);
          ahb_sync();
          hclk_cycles(3);
          last_cycle = $realtime - AHB_SKEW_NS;
          set_hresetn(1'b1);
          ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE | TILE_DONE);
          check_register(IRQ_ENABLE_ADDR, BLOCK_DONE | TILE_DONE, "IRQ_ENABLE written in the first cycle after hresetn rose");
          irq_low_check = 1'b1;
          drive_rst_n(1'b0, last_cycle + offsets[i]);
          drive_rst_n(1'b1, rst_n_fall_time + 8 * HCLK_PERIOD_NS);
          check_idle_after_resets("an AHB reset overlapped by rst_n");
          irq_low_check = 1'b0;
        end
      end
      $display("ire_tb: rst_n fell at %0d times around the end of an AHB reset after a block: no event, TILE_COUNT 0, STATUS idle",
               offsets.size());
    endtask

    // An AHB reset pulse ends at a sweep of times around the core leaving
    // reset. The START toggle is cleared where the AHB block sees both
    // resets, and its change reaches the core late when the pulse is short.
    static task overlap_core_first(input int slot);
      realtime    delays [$];
      int         widths [$];
      int         start_request;
      int         wait_cycles;
      int         iterations;
      logic [3:0] in_levels;
      logic [3:0] out_levels;

      delays = '{0.35, 1.25, 2.15};
      widths = '{2, 5};
      iterations = 0;
      rewind_streams(slot);
      foreach (widths[w]) begin
        for (int cycles = 1; cycles <= 4; cycles++) begin
          foreach (delays[i]) begin
            // Twice, so that the START toggle is at 1 before one of the resets
            for (int pass = 0; pass < 2; pass++) begin
              program_config(slot);
              ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE | TILE_DONE);
              start_block(slot);
              start_request = last_request;
              open_streams(slot, start_request);
              check_started();
              wait_cycles = 0;
              while (source_index < case_in_offset[slot] + 8) begin
                @(posedge clk);
                wait_cycles++;
                if (wait_cycles > 2000) begin
                  fail("the block took no input after its START");
                end
              end

              phase = $sformatf("rst_n rising %0.2f ns past hclk edge 0, AHB reset on edges %0d to %0d",
                                delays[i], cycles - widths[w] + 1, cycles);
              drive_rst_n(1'b0, $realtime + 0.1);
              watch_ports_close(1'b0, in_levels, out_levels);
              restart_streams(slot);
              ahb_sync();

              // Edge 0 is the last hclk edge before rst_n rises. A request
              // queued after edge n acts on edge n + 1.
              hclk_cycles(1);
              for (int number = -6; number < cycles; number++) begin
                if (number == 0) begin
                  drive_rst_n(1'b1, $realtime - AHB_SKEW_NS + delays[i]);
                end
                if (number == cycles - widths[w] - 1) begin
                  set_hresetn(1'b0);
                end
                if (number == cycles - 1) begin
                  set_hresetn(1'b1);
                  ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE | TILE_DONE);
                end else begin
                  hclk_cycles(1);
                end
              end
              irq_low_check = 1'b1;
              check_idle_after_resets("a core reset and an AHB reset");
              irq_low_check = 1'b0;
              iterations++;
            end
          end
        end
      end
      rewind_streams(slot);
      run_block(slot);
      $display("ire_tb: AHB reset ended at %0d times around the core leaving reset, blocks abandoned by rst_n: no START, no event, next block ran",
               iterations);
    endtask

    // The START meets the reset configuration, so the block is rejected
    static task start_after_ahb_reset();
      phase = "START in the first cycle after an AHB reset";
      set_hresetn(1'b0);
      repeat (2) begin
        bus_cycle(RAW_IDLE, 12'h0, 32'h0, 1'b0, "idle cycle");
      end
      set_hresetn(1'b1);
      ahb_write(CTRL_ADDR, 32'h1);
      poll_register(IRQ_STATUS_ADDR, BLOCK_DONE, BLOCK_DONE, "BLOCK_DONE after a START in the first cycle after hresetn rose");
      check_register(STATUS_ADDR, SHAPE_ERROR, "STATUS after a START with the reset configuration");
      check_register(IRQ_STATUS_ADDR, BLOCK_DONE, "IRQ_STATUS after a START with the reset configuration");
      check_register(TILE_COUNT_ADDR, 32'h0, "TILE_COUNT after a START with the reset configuration");
      ahb_write(IRQ_STATUS_ADDR, BLOCK_DONE);
      ahb_sync();
      $display("ire_tb: START in the first cycle after an AHB reset reached the core and was rejected on the reset SHAPE");
    endtask

    // Wait for an hclk edge after which a queued START ends its data phase
    // in the given fifth of a clk cycle
    static task align_start(input int bin, output realtime clk_phase);
      realtime data_end;
      realtime offset;
      do begin
        hclk_cycles(1);
        data_end = $realtime - AHB_SKEW_NS + 3 * HCLK_PERIOD_NS;
        offset = data_end - clk_rise_time;
        clk_phase = offset - $floor(offset / clk_rise_period) * clk_rise_period;
      end while (int'($floor(clk_phase * 5 / clk_rise_period)) != bin);
    endtask

    // The AHB reset is seen from the first hclk edge after the START's data
    // phase, with that phase ending in each fifth of the clk cycle. Each
    // block must start taking input, and is then abandoned by rst_n.
    static task ahb_reset_after_start_phases(input int slot);
      realtime     clk_phase;
      int          start_request;
      int          wait_cycles;
      logic [31:0] status;
      logic [3:0]  in_levels;
      logic [3:0]  out_levels;

      rewind_streams(slot);
      for (int bin = 0; bin < 5; bin++) begin
        program_config(slot);
        ahb_sync();
        align_start(bin, clk_phase);
        start_block(slot);
        phase = $sformatf("AHB reset from the edge after START, data phase ending %0.3f ns after a clk edge", clk_phase);
        start_request = last_request;
        set_hresetn(1'b0);
        repeat (2) begin
          bus_cycle(RAW_IDLE, 12'h0, 32'h0, 1'b0, "idle cycle");
        end
        set_hresetn(1'b1);
        check_register(SHAPE_ADDR, 32'h0, "SHAPE after the AHB reset");
        open_streams(slot, start_request);
        ahb_sync();

        wait_cycles = 0;
        while (source_index < case_in_offset[slot] + 8) begin
          @(posedge clk);
          wait_cycles++;
          if (wait_cycles > 2000) begin
            ahb_read(STATUS_ADDR, status);
            fail($sformatf("the block of a START accepted before the AHB reset took %0d input beats in 2000 clk cycles, STATUS reads 0x%08h",
                           source_index - case_in_offset[slot], status));
          end
        end
        drive_rst_n(1'b0, $realtime + 0.1);
        watch_ports_close(1'b0, in_levels, out_levels);
        restart_streams(slot);
        drive_rst_n(1'b1, rst_n_fall_time + 8 * HCLK_PERIOD_NS);
        check_idle_after_resets("a block abandoned after an AHB reset");
      end
      $display("ire_tb: AHB reset from the edge after START at 5 clk phases: every block started and took input");
    endtask

    // An AHB reset seen from the first or the second hclk edge after the
    // START's data phase. That phase ends just after a clk edge, where the
    // START reaches the core latest.
    static task config_kept_through_ahb_reset(input int slot, input int gap_cycles, input int low_cycles);
      int          start_request;
      int          release_request;
      int          wait_cycles;
      realtime     assert_time;
      realtime     release_time;
      realtime     clk_phase;
      logic [31:0] status;

      rewind_streams(slot);
      program_config(slot);
      ahb_sync();
      align_start(0, clk_phase);
      start_block(slot);
      phase = $sformatf("AHB reset of %0d cycles from hclk edge %0d after the START of %s", low_cycles, gap_cycles + 1,
                        case_name[slot]);
      start_request = last_request;
      repeat (gap_cycles) begin
        bus_cycle(RAW_IDLE, 12'h0, 32'h0, 1'b0, "idle cycle");
      end
      set_hresetn(1'b0);
      repeat (low_cycles) begin
        bus_cycle(RAW_IDLE, 12'h0, 32'h0, 1'b0, "idle cycle");
      end
      set_hresetn(1'b1);
      release_request = last_request;
      ahb_write(IRQ_ENABLE_ADDR, BLOCK_DONE);
      check_register(IRQ_ENABLE_ADDR, BLOCK_DONE, "IRQ_ENABLE written in the first cycle after hresetn rose");
      open_streams(slot, start_request);
      assert_time = $realtime;
      wait (request_done > release_request);
      release_time = $realtime;

      check_register(SHAPE_ADDR, 32'h0, "SHAPE after the AHB reset");
      check_register(ZERO_POINT_ADDR, 32'h0, "ZERO_POINT after the AHB reset");
      check_register(CLAMP_E_ADDR, CLAMP_RESET, "CLAMP_E after the AHB reset");
      check_register(CLAMP_D_ADDR, CLAMP_RESET, "CLAMP_D after the AHB reset");
      check_register(CLAMP_P_ADDR, CLAMP_RESET, "CLAMP_P after the AHB reset");
      ahb_read(STATUS_ADDR, status);
      if ((status & (BUSY | PENDING)) == 0 || (status & CORE_RESET) != 0) begin
        fail($sformatf("STATUS reads 0x%08h after the AHB reset, expected PENDING or BUSY", status));
      end

      // A START lost at the reset takes no input
      wait_cycles = 0;
      while (source_index == case_in_offset[slot]) begin
        @(posedge clk);
        wait_cycles++;
        if (wait_cycles > 2000) begin
          ahb_read(STATUS_ADDR, status);
          fail($sformatf("the block of a START accepted before the AHB reset took no input beat in 2000 clk cycles, STATUS reads 0x%08h",
                         status));
        end
      end
      finish_block(slot, release_time + CDC_MARGIN_NS, assert_time - CDC_MARGIN_NS);
      $display("ire_tb: block %s ran on its START's configuration through a %0d-cycle AHB reset from edge %0d, registers read their reset values",
               case_name[slot], low_cycles, gap_cycles + 1);
    endtask

    static task run_reset_races();
      add_case("small");
      add_case("c16_ce32");
      add_case("c32_ce32");
      startup();
      core_reset_window();
      start_races(0);
      overlap_ahb_first(0);
      start_after_ahb_reset();
      config_kept_through_ahb_reset(1, 1, 6);
      overlap_core_first(0);
      ahb_reset_after_start_phases(2);
      config_kept_through_ahb_reset(2, 0, 2);
    endtask

  endclass

  // MAIN
  initial begin
    failed = 1'b0;
    phase = "setup";
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    other_phase = 1'b0;
    other_ready = 1'b1;
    request_count = 0;
    request_done = 0;
    last_request = 0;
    engine_state = STATE_IDLE;
    engine_polls = 0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    stream_check = 1'b0;
    source_enable = 1'b0;
    source_index = 0;
    source_end = 0;
    source_restart = 0;
    source_restart_seen = 0;
    source_restart_index = 0;
    source_gap = 0;
    source_gap_percent = 0;
    source_long_gap_permille = 0;
    source_pattern = 1'b0;
    sink_index = 0;
    sink_end = 0;
    sink_slot = 0;
    sink_restart = 0;
    sink_restart_seen = 0;
    sink_restart_index = 0;
    sink_mode = SINK_READY;
    sink_stall = 0;
    sink_stall_percent = 0;
    sink_long_stall_permille = 0;
    sink_pending = 1'b0;
    sink_pending_data = '0;
    beats_taken = 0;
    input_wait_cycles = 0;
    output_stall_cycles = 0;
    long_gaps = 0;
    long_stalls = 0;
    refused_beats = 0;
    held_ready_beats = 0;
    beat_refused = 1'b0;
    ready_before = 1'b0;
    results_compared = 0;
    clk_cycle = 0;
    last_beat_cycle = 0;
    block_cycles = 0;
    idle_cycles = 0;
    irq_low_check = 1'b0;
    reset_edges = 0;
    clk_rise_time = 0;
    clk_rise_period = 0;
    hclk_rise_time = 0;
    rst_n_fall_time = 0;
    rst_n_rise_time = 0;
    ahb_transfers = 0;
    register_checks = 0;
    case_count = 0;
    in_total = 0;
    out_total = 0;
    for (int tile = 0; tile < TILE_DEPTH; tile++) begin
      tile_first_cycle[tile] = 0;
      tile_done_time[tile] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("blocks=%d", blocks_before)) begin
      blocks_before = 1;
    end
    source_rng = 32'h9E37_79B9 ^ 32'(seed);
    sink_rng = 32'h7F4A_7C15 ^ (32'(seed) << 8);
    $display("ire_tb: test %s, seed %0d, clk period %0.4f ns, hclk period %0.1f ns",
             test_name, seed, clk_period_ns, HCLK_PERIOD_NS);

    case (test_name)
      "workload": begin
        Sequence::run_workload();
      end
      "relu6_pad": begin
        Sequence::add_case("relu6_pad");
        Sequence::startup();
        Sequence::run_block(0);
      end
      "shapes": begin
        Sequence::add_case("small");
        Sequence::add_case("mid");
        Sequence::add_case("ce64");
        Sequence::add_case("c16_ce32");
        Sequence::add_case("c32_ce32");
        Sequence::add_case("unit_scale");
        Sequence::startup();
        for (int slot = 0; slot < 6; slot++) begin
          Sequence::run_block(slot);
        end
      end
      "stalls": begin
        Sequence::run_stalls();
      end
      "core_reset": begin
        Sequence::run_core_reset();
      end
      "ahb_reset": begin
        Sequence::run_ahb_reset();
      end
      "ahb_errors": begin
        Sequence::run_ahb_errors();
      end
      "bad_shape": begin
        Sequence::run_bad_shape();
      end
      "reset_races": begin
        Sequence::run_reset_races();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // The beat after the last block stays on offer and must not be taken
    phase = "end of run";
    repeat (100) begin
      @(posedge clk);
    end
    if (source_index != in_total || sink_index != out_total) begin
      fail("beats left over at the end of the run");
    end
    $display("ire_tb: %0d input beats taken, %0d result beats compared, %0d AHB transfers, %0d register reads compared",
             beats_taken, results_compared, ahb_transfers, register_checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
