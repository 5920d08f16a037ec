`timescale 1ns/1ps

module gsb_tb;

  localparam int MAX_JOBS = 16;
  localparam int MAX_GRID = 4096;
  localparam int MAX_OGRAD = 16384;
  localparam int MAX_ACT = 4096;
  localparam int MAX_DRAIN = 8192;
  localparam int MAX_OFFS = 2048;
  localparam int MAX_EVENTS = 1024;
  localparam int NO_LIMIT = 1 << 30;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4753_4201;
  localparam logic [31:0] CONFIG_MASK = 32'h0001_0FFF;
  localparam int HELD = 0;
  localparam int BUSY = 1;
  localparam int ABORTED = 2;
  localparam int CORE_RESET = 3;

  // the minimum reset length, and the bound for a status change to reach an APB read
  localparam real RESET_NS = 40.0;
  localparam real SYNC_NS = 60.0;

  // edges after rst_n rises: every ready low through edge 136, ograd_ready and act_ready
  // high at edge 137, or 138 when a synchronizer resolves late
  localparam int SWEEP_EDGES = 136;
  localparam int READY_EDGES = 138;

  // pclk edges after presetn rises: apb_pready low through edge 3 and high from edge 5
  localparam int APB_LOW_EDGES = 3;
  localparam int APB_HIGH_EDGES = 5;

  // edges of a port's clock after its reset pin falls through which the logic may still run: the
  // synchronizer takes the reset at edge 2, or at edge 3 when it resolves late
  localparam int ASSERT_EDGES = 3;

  // the last outputs are low one edge after the ready and valid outputs
  localparam int LAST_EDGES = ASSERT_EDGES + 1;

  // core cycles after a reset of one domain alone in which nothing may start without a START
  localparam int IDLE_CYCLES = 300;

  localparam int STALL_CYCLES = 20000;
  localparam int TAKE_CYCLES = 12;

  // run settings
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  real period_ns = 1.176;
  real pclk_offset_ns = 3.217;
  real time_limit_ns = 1.0e6;
  bit verbose = 1'b0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic grid_valid = 1'b0;
  logic grid_ready;
  logic [63:0] grid_data = '0;
  logic ograd_valid = 1'b0;
  logic ograd_ready;
  logic [63:0] ograd_data = '0;
  logic act_valid = 1'b0;
  logic act_ready;
  logic [255:0] act_data = '0;
  logic drain_valid;
  logic drain_ready = 1'b0;
  logic [255:0] drain_data;
  logic drain_last;
  logic offs_valid;
  logic offs_ready = 1'b0;
  logic [63:0] offs_data;
  logic offs_last;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [79:0] scan_in = '0;
  logic [79:0] scan_out;

  gsb_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .grid_valid  (grid_valid),
    .grid_ready  (grid_ready),
    .grid_data   (grid_data),
    .ograd_valid (ograd_valid),
    .ograd_ready (ograd_ready),
    .ograd_data  (ograd_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .act_data    (act_data),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .offs_valid  (offs_valid),
    .offs_ready  (offs_ready),
    .offs_data   (offs_data),
    .offs_last   (offs_last),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // case data
  logic [31:0] counts [0:5];
  logic [31:0] jobs_mem [0:MAX_JOBS-1];
  logic [63:0] grid_mem [0:MAX_GRID-1];
  logic [63:0] ograd_mem [0:MAX_OGRAD-1];
  logic [255:0] act_mem [0:MAX_ACT-1];
  logic [255:0] drain_mem [0:MAX_DRAIN-1];
  logic drain_last_mem [0:MAX_DRAIN-1];
  logic [63:0] offs_mem [0:MAX_OFFS-1];
  logic offs_last_mem [0:MAX_OFFS-1];

  int njobs = 0;
  int grid_total = 0;
  int ograd_total = 0;
  int act_total = 0;
  int drain_total = 0;
  int offs_total = 0;
  int grid_base [0:MAX_JOBS];
  int ograd_base [0:MAX_JOBS];
  int act_base [0:MAX_JOBS];
  int drain_base [0:MAX_JOBS];
  int offs_base [0:MAX_JOBS];

  // stream knobs, written by the test sequence
  int grid_gap = 0;
  int ograd_gap = 0;
  int act_gap = 0;
  int drain_stall = 0;
  int offs_stall = 0;
  int stall_burst = 1;
  int grid_limit = NO_LIMIT;
  int ograd_lead = 0;
  bit drain_hold = 1'b0;
  bit offs_hold = 1'b0;
  bit spare_grid = 1'b0;
  int starts_allowed = 0;
  int rewind_request = 0;
  int rewind_job = 0;

  // stream state, written only by the stream process
  int grid_next = 0;
  int ograd_next = 0;
  int act_next = 0;
  int drain_next = 0;
  int offs_next = 0;
  int jobs_complete = 0;
  int rewind_done = 0;
  bit grid_first = 1'b1;
  bit ograd_first = 1'b1;
  bit act_first = 1'b1;
  int drain_stall_left = 0;
  int offs_stall_left = 0;
  int rst_low_edges = 0;
  int release_edges = 0;
  bit rst_was_high = 1'b0;
  bit core_started = 1'b0;
  bit ograd_ready_seen = 1'b0;
  bit act_ready_seen = 1'b0;
  bit drain_waiting = 1'b0;
  logic [255:0] drain_held_data = '0;
  logic drain_held_last = 1'b0;
  bit offs_waiting = 1'b0;
  logic [63:0] offs_held_data = '0;
  logic offs_held_last = 1'b0;
  realtime stream_progress_ns = 0.0;
  realtime busy_false_ns = 0.0;
  realtime idle_false_ns = 0.0;
  int window_begin = -1;
  int window_end = -1;
  longint window_begin_cycle = 0;
  longint window_end_cycle = 0;
  realtime window_begin_ns = 0.0;
  realtime window_end_ns = 0.0;
  realtime done_ns [0:MAX_EVENTS-1];
  int done_total = 0;

  // set while the core is idle with no START accepted, so that grid_ready must stay low
  bit idle_watch = 1'b0;
  string idle_what = "";

  // reset history, written by the reset tasks
  realtime core_fall_ns [0:MAX_EVENTS-1];
  int core_resets = 0;
  realtime core_rise_ns = 0.0;
  realtime apb_rise_ns = 0.0;
  bit aborted_possible = 1'b0;
  bit abort_must = 1'b0;
  bit abort_must_not = 1'b0;
  realtime complete_ns = 0.0;

  // launcher state
  bit launch_enable = 1'b0;
  bit launch_pause = 1'b0;
  bit launch_active = 1'b0;
  bit launch_starting = 1'b0;
  int launch_next = 0;

  // APB master state
  int apb_request = 0;
  int apb_complete = 0;
  bit apb_lock = 1'b0;
  bit apb_write_q = 1'b0;
  logic [11:0] apb_addr_q = '0;
  logic [31:0] apb_wdata_q = '0;
  logic [31:0] apb_rdata_q = '0;
  logic apb_err_q = 1'b0;
  realtime apb_done_ns = 0.0;
  realtime apb_progress_ns = 0.0;
  int apb_state = 0;
  int apb_wait = 0;
  int preset_low_edges = 0;
  int preset_high_edges = 0;
  bit apb_started = 1'b0;

  logic [11:0] unmapped [0:4] = '{12'h010, 12'h014, 12'h100, 12'h800, 12'hFFC};
  int done_delays [0:6] = '{0, 0, 3, 7, 12, 20, 30};
  real outcome_delays [0:2] = '{0.3, 4.1, 7.9};

  // failures
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (test %s, %0.3f ns, cycle %0d)", message, test_name, $realtime, cycle);
    if (errors >= 8)
      $finish;
  endfunction

  function automatic void stop(input string message);
    fail(message);
    $display("  grid %0d/%0d ograd %0d/%0d act %0d/%0d drain %0d/%0d offs %0d/%0d", grid_next, grid_total,
             ograd_next, ograd_total, act_next, act_total, drain_next, drain_total, offs_next, offs_total);
    $display("  ready grid %b ograd %b act %b, valid drain %b offs %b, starts %0d, next START %0d", grid_ready,
             ograd_ready, act_ready, drain_valid, offs_valid, starts_allowed, launch_next);
    $finish;
  endfunction

  // random numbers, one generator per stream
  int unsigned random_state [0:7];

  function automatic int unsigned draw(input int stream);
    int unsigned x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(input int stream, input int percent);
    if (percent <= 0)
      return 1'b0;
    return (draw(stream) % 100) < percent;
  endfunction

  function automatic int job_of(input int index, input int which);
    int job = 0;
    for (int j = 0; j < njobs; j++) begin
      int base = (which == 0) ? drain_base[j] : offs_base[j];
      if (index >= base)
        job = j;
    end
    return job;
  endfunction

  function automatic void check_drain_beat(input int index);
    int job;
    int beat;
    int tile;
    string where;
    if (drain_data === drain_mem[index] && drain_last === drain_last_mem[index])
      return;
    job = job_of(index, 0);
    beat = (index - drain_base[job]) % 512;
    tile = (index - drain_base[job]) / 512;
    where = $sformatf("drain beat %0d (job %0d pass %0d position %0d word %0d)", index, job, tile, beat / 2, beat % 2);
    if (drain_data !== drain_mem[index]) begin
      for (int s = 0; s < 4; s++) begin
        for (int h = 0; h < 2; h++) begin
          logic [31:0] got = drain_data[64 * s + 32 * h +: 32];
          logic [31:0] expected = drain_mem[index][64 * s + 32 * h +: 32];
          if (got !== expected)
            $display("  %s channel %0d: got %08h, model %08h", where, 4 * s + 2 * (beat % 2) + h, got, expected);
        end
      end
      fail({where, " differs from the model"});
    end
    if (drain_last !== drain_last_mem[index])
      fail($sformatf("%s has drain_last %b, model %b", where, drain_last, drain_last_mem[index]));
  endfunction

  function automatic void check_offs_word(input int index);
    int job;
    string where;
    if (offs_data === offs_mem[index] && offs_last === offs_last_mem[index])
      return;
    job = job_of(index, 1);
    where = $sformatf("offset word %0d (job %0d sample %0d)", index, job, index - offs_base[job]);
    if (offs_data !== offs_mem[index])
      fail($sformatf("%s: got gy %08h gx %08h, model gy %08h gx %08h", where, offs_data[63:32], offs_data[31:0],
                     offs_mem[index][63:32], offs_mem[index][31:0]));
    if (offs_last !== offs_last_mem[index])
      fail($sformatf("%s has offs_last %b, model %b", where, offs_last, offs_last_mem[index]));
  endfunction

  // streams and port checks in the core domain
  always @(posedge clk) begin
    bit rewound;
    bit known_busy;
    bit known_idle;
    int sample;
    cycle++;

    // reset and sweep
    if (!rst_n) begin
      rst_low_edges++;
      release_edges = 0;
      ograd_ready_seen = 1'b0;
      act_ready_seen = 1'b0;
      if (rst_low_edges > ASSERT_EDGES && (grid_ready !== 1'b0 || ograd_ready !== 1'b0 || act_ready !== 1'b0))
        fail($sformatf("a ready output is not low %0d edges after rst_n fell", rst_low_edges));
      if (rst_low_edges > ASSERT_EDGES && (drain_valid !== 1'b0 || offs_valid !== 1'b0))
        fail($sformatf("drain_valid or offs_valid is not low %0d edges after rst_n fell", rst_low_edges));
      if (rst_low_edges > LAST_EDGES && (drain_last !== 1'b0 || offs_last !== 1'b0))
        fail($sformatf("drain_last or offs_last is not low %0d edges after rst_n fell", rst_low_edges));
    end else begin
      rst_low_edges = 0;
      if (release_edges < NO_LIMIT)
        release_edges++;
      if (release_edges <= SWEEP_EDGES) begin
        if (grid_ready !== 1'b0 || ograd_ready !== 1'b0 || act_ready !== 1'b0)
          fail($sformatf("a ready output is high %0d edges after rst_n rose, inside the sweep", release_edges));
        if (drain_valid !== 1'b0 || offs_valid !== 1'b0)
          fail($sformatf("drain_valid or offs_valid is high %0d edges after rst_n rose", release_edges));
      end
      if (release_edges <= READY_EDGES) begin
        if (verbose && !ograd_ready_seen && ograd_ready === 1'b1)
          $display("%0.3f ns: ograd_ready rose %0d edges after rst_n", $realtime, release_edges);
        ograd_ready_seen = ograd_ready_seen || ograd_ready === 1'b1;
        act_ready_seen = act_ready_seen || act_ready === 1'b1;
        if (release_edges == READY_EDGES && !(ograd_ready_seen && act_ready_seen))
          fail($sformatf("ograd_ready and act_ready have not both risen %0d edges after rst_n rose", READY_EDGES));
      end
      if (release_edges > 2)
        core_started = 1'b1;
    end

    // unknown control outputs
    if (core_started && rst_n) begin
      if ($isunknown({grid_ready, ograd_ready, act_ready, drain_valid, offs_valid}))
        fail("a ready or valid output is unknown after reset");
      if (drain_valid === 1'b1 && $isunknown(drain_last))
        fail("drain_last is unknown on a valid beat");
      if (offs_valid === 1'b1 && $isunknown(offs_last))
        fail("offs_last is unknown on a valid word");
      if (drain_valid === 1'b0 && drain_last !== 1'b0)
        fail("drain_last is not low while drain_valid is low");
      if (offs_valid === 1'b0 && offs_last !== 1'b0)
        fail("offs_last is not low while offs_valid is low");
    end

    // outputs hold until taken
    if (rst_n && rst_was_high) begin
      if (drain_waiting && (drain_valid !== 1'b1 || drain_data !== drain_held_data || drain_last !== drain_held_last))
        fail("a drain beat changed or was withdrawn before it was taken");
      if (offs_waiting && (offs_valid !== 1'b1 || offs_data !== offs_held_data || offs_last !== offs_held_last))
        fail("an offset word changed or was withdrawn before it was taken");
    end
    drain_waiting = rst_n && drain_valid === 1'b1 && !drain_ready;
    drain_held_data = drain_data;
    drain_held_last = drain_last;
    offs_waiting = rst_n && offs_valid === 1'b1 && !offs_ready;
    offs_held_data = offs_data;
    offs_held_last = offs_last;
    rst_was_high = rst_n;

    // sinks
    if (drain_valid === 1'b1 && drain_ready) begin
      stream_progress_ns = $realtime;
      if (drain_next >= drain_total)
        fail($sformatf("extra drain beat after the %0d that the model gives", drain_total));
      else
        check_drain_beat(drain_next);
      drain_next++;
    end
    if (offs_valid === 1'b1 && offs_ready) begin
      stream_progress_ns = $realtime;
      if (offs_next >= offs_total)
        fail($sformatf("extra offset word after the %0d that the model gives", offs_total));
      else
        check_offs_word(offs_next);
      offs_next++;
    end

    if (idle_watch && grid_ready !== 1'b0) begin
      fail($sformatf("grid_ready is high %s, with no START since", idle_what));
      idle_watch = 1'b0;
    end

    // sources taken at this edge
    if (grid_valid && grid_ready === 1'b1) begin
      stream_progress_ns = $realtime;
      if (grid_next >= grid_base[starts_allowed])
        fail($sformatf("grid beat %0d taken, but only %0d jobs were started", grid_next, starts_allowed));
      grid_next++;
      grid_first = 1'b0;
    end
    if (ograd_valid && ograd_ready === 1'b1) begin
      stream_progress_ns = $realtime;
      if (ograd_next == window_begin) begin
        window_begin_cycle = cycle;
        window_begin_ns = $realtime;
      end
      if (ograd_next == window_end) begin
        window_end_cycle = cycle;
        window_end_ns = $realtime;
      end
      ograd_next++;
      ograd_first = 1'b0;
    end
    if (act_valid && act_ready === 1'b1) begin
      stream_progress_ns = $realtime;
      act_next++;
      act_first = 1'b0;
    end

    while (jobs_complete < njobs && drain_next >= drain_base[jobs_complete + 1] &&
           offs_next >= offs_base[jobs_complete + 1]) begin
      jobs_complete++;
      complete_ns = $realtime;
      if (done_total < MAX_EVENTS) begin
        done_ns[done_total] = $realtime;
        done_total++;
      end
    end

    // replay from the first unfinished job after a core reset
    rewound = 1'b0;
    if (rewind_done != rewind_request) begin
      rewind_done = rewind_request;
      jobs_complete = rewind_job;
      grid_next = grid_base[rewind_job];
      ograd_next = ograd_base[rewind_job];
      act_next = act_base[rewind_job];
      drain_next = drain_base[rewind_job];
      offs_next = offs_base[rewind_job];
      grid_first = 1'b1;
      ograd_first = 1'b1;
      act_first = 1'b1;
      rewound = 1'b1;
    end

    // sources
    // At power-up the ready outputs are known only from the third clock edge, so the
    // sources offer nothing before it.
    if (cycle <= 2) begin
      grid_valid <= 1'b0;
    end else if (!grid_valid || grid_ready === 1'b1 || rewound) begin
      if (grid_next < grid_total && grid_next < grid_limit && (grid_first || !chance(0, grid_gap))) begin
        grid_valid <= 1'b1;
        grid_data <= grid_mem[grid_next];
      end else if (grid_next >= grid_total && spare_grid) begin
        grid_valid <= 1'b1;
        grid_data <= '0;
      end else begin
        grid_valid <= 1'b0;
      end
    end

    // ograd source, optionally held back until the grid leads by ograd_lead records
    if (cycle <= 2) begin
      ograd_valid <= 1'b0;
    end else if (!ograd_valid || ograd_ready === 1'b1 || rewound) begin
      sample = ograd_next / 4;
      if (ograd_next < ograd_total && (ograd_lead == 0 || grid_next >= ((sample + ograd_lead < grid_total) ?
          sample + ograd_lead : grid_total)) && (ograd_first || !chance(1, ograd_gap))) begin
        ograd_valid <= 1'b1;
        ograd_data <= ograd_mem[ograd_next];
      end else begin
        ograd_valid <= 1'b0;
      end
    end

    // act source
    if (cycle <= 2) begin
      act_valid <= 1'b0;
    end else if (!act_valid || act_ready === 1'b1 || rewound) begin
      if (act_next < act_total && (act_first || !chance(2, act_gap))) begin
        act_valid <= 1'b1;
        act_data <= act_mem[act_next];
      end else begin
        act_valid <= 1'b0;
      end
    end

    // sinks, with stalls of one to stall_burst cycles
    // At power-up the outputs are known only from the third clock edge, so the sinks
    // take nothing before it.
    if (drain_hold || cycle <= 2) begin
      drain_ready <= 1'b0;
    end else if (drain_stall_left > 0) begin
      drain_stall_left--;
      drain_ready <= 1'b0;
    end else if (chance(3, drain_stall)) begin
      drain_stall_left = draw(5) % stall_burst;
      drain_ready <= 1'b0;
    end else begin
      drain_ready <= 1'b1;
    end
    if (offs_hold || cycle <= 2) begin
      offs_ready <= 1'b0;
    end else if (offs_stall_left > 0) begin
      offs_stall_left--;
      offs_ready <= 1'b0;
    end else if (chance(4, offs_stall)) begin
      offs_stall_left = draw(6) % stall_burst;
      offs_ready <= 1'b0;
    end else begin
      offs_ready <= 1'b1;
    end

    // what the core must report as BUSY
    known_busy = rst_n && release_edges > SWEEP_EDGES && jobs_complete < njobs &&
                 grid_next > grid_base[jobs_complete];
    known_idle = rst_n && release_edges > SWEEP_EDGES && starts_allowed <= jobs_complete;
    if (!known_busy)
      busy_false_ns = $realtime;
    if (!known_idle)
      idle_false_ns = $realtime;

    if ($realtime - stream_progress_ns > STALL_CYCLES * period_ns && $realtime - apb_progress_ns > STALL_CYCLES * period_ns)
      stop($sformatf("watchdog: no transfer on any port for %0d cycles", STALL_CYCLES));
  end

  // APB master
  always @(posedge pclk) begin
    if (!presetn) begin
      preset_low_edges++;
      preset_high_edges = 0;
      if (preset_low_edges > ASSERT_EDGES && apb_pready !== 1'b0)
        fail($sformatf("apb_pready is not low %0d pclk edges after presetn fell", preset_low_edges));
      if (preset_low_edges > ASSERT_EDGES && apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata is %08h %0d pclk edges after presetn fell", apb_prdata, preset_low_edges));
    end else begin
      preset_low_edges = 0;
      if (preset_high_edges < NO_LIMIT)
        preset_high_edges++;
      if (preset_high_edges > 2)
        apb_started = 1'b1;
      if (apb_started && $isunknown(apb_pready))
        fail("apb_pready is unknown after reset");
      if (apb_started && preset_high_edges <= APB_LOW_EDGES && apb_pready !== 1'b0)
        fail($sformatf("apb_pready is high %0d pclk edges after presetn rose", preset_high_edges));
      if (apb_started && preset_high_edges >= APB_HIGH_EDGES && apb_pready !== 1'b1)
        fail($sformatf("apb_pready is low %0d pclk edges after presetn rose", preset_high_edges));
    end

    case (apb_state)
      0: begin
        if (apb_request != apb_complete) begin
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_write_q;
          apb_paddr <= apb_addr_q;
          apb_pwdata <= apb_wdata_q;
          apb_state = 1;
        end
      end
      1: begin
        apb_penable <= 1'b1;
        apb_wait = 0;
        apb_state = 2;
      end
      default: begin
        if (apb_pready === 1'b1) begin
          if ($isunknown(apb_pslverr))
            fail("apb_pslverr is unknown at the end of a transfer");
          if (!apb_write_q && $isunknown(apb_prdata))
            fail($sformatf("apb_prdata is unknown in a read of %03h", apb_addr_q));
          apb_rdata_q = apb_prdata;
          apb_err_q = apb_pslverr;
          apb_done_ns = $realtime;
          apb_progress_ns = $realtime;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_state = 0;
          apb_complete++;
        end else begin
          apb_wait++;
          if (apb_wait > 100)
            stop($sformatf("watchdog: APB transfer at %03h not completed in 100 pclk cycles", apb_addr_q));
        end
      end
    endcase
  end

  // Handshake outputs change only at an edge of their own clock. Each is gated by its domain's
  // synchronized reset, so this also holds the reset seen by the registers to that edge.
  realtime clk_edge_ns = 0.0;
  realtime pclk_edge_ns = 0.0;

  always @(posedge clk)
    clk_edge_ns = $realtime;

  always @(posedge pclk)
    pclk_edge_ns = $realtime;

  function automatic void check_edge(input string name, input bit started, input realtime edge_ns, input string clock);
    if (started && $realtime != edge_ns)
      fail($sformatf("%s changed %0.3f ns after the last %s edge, between edges", name, $realtime - edge_ns, clock));
  endfunction

  always @(grid_ready)
    check_edge("grid_ready", core_started, clk_edge_ns, "clk");
  always @(ograd_ready)
    check_edge("ograd_ready", core_started, clk_edge_ns, "clk");
  always @(act_ready)
    check_edge("act_ready", core_started, clk_edge_ns, "clk");
  always @(drain_valid)
    check_edge("drain_valid", core_started, clk_edge_ns, "clk");
  always @(offs_valid)
    check_edge("offs_valid", core_started, clk_edge_ns, "clk");
  always @(apb_pready)
    check_edge("apb_pready", apb_started, pclk_edge_ns, "pclk");
  always @(apb_pslverr)
    check_edge("apb_pslverr", apb_started, pclk_edge_ns, "pclk");
  always @(apb_prdata)
    check_edge("apb_prdata", apb_started, pclk_edge_ns, "pclk");

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output realtime done);
    int ticket;
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1'b1;
    apb_write_q = write;
    apb_addr_q = addr;
    apb_wdata_q = wdata;
    apb_request++;
    ticket = apb_request;
    wait (apb_complete == ticket);
    rdata = apb_rdata_q;
    err = apb_err_q;
    done = apb_done_ns;
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic err;
    realtime done;
    apb_access(1'b1, addr, wdata, rdata, err, done);
    if (err !== 1'b0)
      fail($sformatf("write of %08h to %03h answered with PSLVERR", wdata, addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic err;
    realtime done;
    apb_access(1'b0, addr, '0, rdata, err, done);
    if (err !== 1'b0)
      fail($sformatf("read of %03h answered with PSLVERR", addr));
    if (addr == ADDR_STATUS)
      check_status(rdata, done);
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if (rdata !== expected)
      fail($sformatf("%s: read %08h at %03h, expected %08h", what, rdata, addr, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  // the APB side has seen the end of the last core reset and its sweep
  function automatic bit core_clear(input realtime at);
    return rst_n && at - core_rise_ns > READY_EDGES * period_ns + SYNC_NS;
  endfunction

  // STATUS against what the ports have shown
  function automatic void check_status(input logic [31:0] status, input realtime at);
    int low = 0;
    int high = 0;
    int count = status[15:8];
    bit settled = at - apb_rise_ns > SYNC_NS;
    if (verbose)
      $display("%0.3f ns: STATUS %08h", at, status);
    if (status[31:16] !== 16'h0 || status[7:4] !== 4'h0)
      fail($sformatf("STATUS %08h has reserved bits set", status));
    if (settled && at - core_fall_ns[core_resets - 1] > SYNC_NS && (!rst_n || at < core_rise_ns + SWEEP_EDGES * period_ns) &&
        status[CORE_RESET] !== 1'b1)
      fail("STATUS.CORE_RESET is 0 although the core has been in reset or sweeping for over 60 ns");
    if (settled && core_clear(at) && status[CORE_RESET] !== 1'b0)
      fail("STATUS.CORE_RESET is 1 although the sweep ended over 60 ns ago");
    if (settled && at - busy_false_ns > SYNC_NS && status[BUSY] !== 1'b1)
      fail("STATUS.BUSY is 0 while a job has been running for over 60 ns");
    if (settled && at - idle_false_ns > SYNC_NS && status[BUSY] !== 1'b0)
      fail("STATUS.BUSY is 1 while the core has been idle for over 60 ns");
    if (!aborted_possible && status[ABORTED] !== 1'b0)
      fail("STATUS.ABORTED is set, but no core reset has cut a job since it was cleared");

    // jobs done since the last APB reset, with those near a reset or the read left open
    for (int k = 0; k < done_total; k++) begin
      realtime done = done_ns[k];
      bit open = 1'b0;
      if (done > at || done < apb_rise_ns - 5.0)
        continue;
      if (done <= apb_rise_ns + SYNC_NS || done >= at - SYNC_NS)
        open = 1'b1;
      for (int r = 0; r < core_resets; r++)
        if (core_fall_ns[r] >= done && core_fall_ns[r] <= done + SYNC_NS)
          open = 1'b1;
      high++;
      if (!open)
        low++;
    end
    if (((count - low) & 255) > high - low)
      fail($sformatf("STATUS.DONE_COUNT is %0d, expected %0d to %0d modulo 256", count, low, high));
  endfunction

  task automatic clear_aborted();
    logic [31:0] status;
    apb_write(ADDR_STATUS, 32'h0000_0004);
    aborted_possible = 1'b0;
    read_status(status);
  endtask

  task automatic expect_status_bit(input int bit_index, input logic value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS %08h, expected bit %0d = %b", what, status, bit_index, value));
  endtask

  task automatic wait_core_reset_clear();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 20)
        stop("STATUS.CORE_RESET still reads 1 twenty reads after rst_n rose");
    end while (status[CORE_RESET] !== 1'b0);
  endtask

  // job launcher: CONFIG and START for each job, the next once HELD has fallen
  task automatic launcher();
    logic [31:0] status;
    logic [31:0] rdata;
    logic err;
    realtime done;
    realtime start_ns;
    int job;
    forever begin
      launch_active = 1'b0;
      wait (launch_enable && !launch_pause && launch_next < njobs);
      launch_active = 1'b1;
      job = launch_next;
      apb_write(ADDR_CONFIG, jobs_mem[job]);
      if (launch_pause)
        continue;
      launch_starting = 1'b1;
      apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, err, done);
      launch_starting = 1'b0;
      if (err !== 1'b0) begin
        if (core_clear(done))
          fail($sformatf("START of job %0d answered with PSLVERR", job));
        repeat (8)
          @(posedge pclk);
        continue;
      end
      starts_allowed = job + 1;
      start_ns = done;
      do begin
        if (launch_pause)
          break;
        read_held_after_start(status, start_ns);
        if (status[HELD])
          repeat (2) @(posedge pclk);
      end while (status[HELD] === 1'b1);
      if (!launch_pause && status[HELD] === 1'b0)
        launch_next = job + 1;
    end
  endtask

  // HELD stays high for at least four APB cycles after a START
  task automatic read_held_after_start(output logic [31:0] status, input realtime start);
    realtime done;
    logic err;
    apb_access(1'b0, ADDR_STATUS, '0, status, err, done);
    if (err !== 1'b0)
      fail("read of STATUS answered with PSLVERR");
    check_status(status, done);
    if (done - start < 35.0 && status[HELD] !== 1'b1)
      fail($sformatf("HELD is 0 in a read %0.1f ns after an accepted START", done - start));
  endtask

  task automatic pause_launcher();
    launch_pause = 1'b1;
    wait (!launch_active);
  endtask

  task automatic resume_launcher();
    launch_pause = 1'b0;
  endtask

  // resets at a random phase of their own clock
  task automatic core_reset(input real length_ns);
    @(posedge clk);
    #(0.05 + (draw(7) % 1000) * (period_ns - 0.1) / 1000.0);
    core_reset_now(length_ns);
  endtask

  task automatic core_reset_now(input real length_ns);
    realtime fall_ns = $realtime;
    rst_n = 1'b0;
    if (core_resets < MAX_EVENTS) begin
      core_fall_ns[core_resets] = fall_ns;
      core_resets++;
    end
    aborted_possible = 1'b1;

    // a job can still end until the reset reaches the core
    repeat (ASSERT_EDGES)
      @(posedge clk);
    #(0.01);
    abort_must = starts_allowed > jobs_complete;
    abort_must_not = starts_allowed <= jobs_complete && fall_ns - complete_ns > SYNC_NS;
    #(fall_ns + length_ns - $realtime);
    rewind_job = jobs_complete;
    starts_allowed = jobs_complete;
    rewind_request++;
    rst_n = 1'b1;
    core_rise_ns = $realtime;
    if (verbose)
      $display("%0.3f ns: rst_n rose, replay from job %0d", core_rise_ns, rewind_job);
  endtask

  task automatic apb_reset(input real length_ns);
    @(posedge pclk);
    #(0.3 + (draw(7) % 1000) * 9.4 / 1000.0);
    apb_reset_now(length_ns);
  endtask

  task automatic apb_reset_now(input real length_ns);
    presetn = 1'b0;
    aborted_possible = 1'b0;
    #(length_ns);
    presetn = 1'b1;
    apb_rise_ns = $realtime;
    apb_expect(ADDR_ID, ID_VALUE, "first access after presetn rose");
  endtask

  task automatic both_reset(input real apb_delay_ns, input real core_length_ns, input real apb_length_ns);
    fork
      begin
        if (apb_delay_ns < 0.0)
          #(-apb_delay_ns);
        core_reset(core_length_ns);
      end
      begin
        if (apb_delay_ns > 0.0)
          #(apb_delay_ns);
        apb_reset(apb_length_ns);
      end
    join
    aborted_possible = 1'b1;
  endtask

  task automatic check_after_apb_reset();
    apb_expect(ADDR_CONFIG, 32'h0, "CONFIG after presetn");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after presetn");
    expect_status_bit(HELD, 1'b0, "HELD after presetn");
  endtask

  // a core reset in mid-traffic, after which every unfinished job is replayed
  task automatic core_reset_in_traffic(input real length_ns, input bit again_in_sweep);
    bit must_abort;
    bit must_not_abort;
    pause_launcher();
    core_reset(length_ns);
    must_abort = abort_must;
    must_not_abort = abort_must_not;
    if (again_in_sweep) begin
      wait (release_edges >= 60);
      core_reset(length_ns);
    end
    wait_core_reset_clear();
    launch_next = rewind_job;
    resume_launcher();
    if (must_abort)
      expect_status_bit(ABORTED, 1'b1, "ABORTED after a core reset cut a running job");
    if (must_not_abort)
      expect_status_bit(ABORTED, 1'b0, "ABORTED after a core reset of an idle core");
    clear_aborted();
  endtask

  task automatic apb_reset_in_traffic(input real length_ns, input bit resume, input bit quiet);
    if (quiet)
      wait (!launch_starting && starts_allowed <= launch_next);
    pause_launcher();
    if (starts_allowed > launch_next) begin
      if (grid_limit >= grid_base[launch_next] || grid_next >= grid_base[launch_next])
        stop("bench: an APB reset with a START of unknown fate");
      starts_allowed = launch_next;
    end
    apb_reset(length_ns);
    check_after_apb_reset();
    if (resume)
      resume_launcher();
  endtask

  task automatic wait_outputs();
    wait (drain_next >= drain_total && offs_next >= offs_total);
  endtask

  task automatic finish_run();
    logic [31:0] status;
    real rate;
    launch_enable = 1'b1;
    resume_launcher();
    wait_outputs();
    spare_grid = 1'b1;
    repeat (200)
      @(posedge clk);
    #(SYNC_NS + 1.0);
    if (grid_next != grid_total || ograd_next != ograd_total || act_next != act_total)
      fail($sformatf("inputs left over: grid %0d/%0d ograd %0d/%0d act %0d/%0d", grid_next, grid_total,
                     ograd_next, ograd_total, act_next, act_total));
    read_status(status);
    if (status[HELD] !== 1'b0 || status[BUSY] !== 1'b0)
      fail($sformatf("STATUS %08h at the end, expected HELD = 0 and BUSY = 0", status));
    if (window_begin >= 0) begin
      rate = 4.0 * (window_end - window_begin) / (window_end_cycle - window_begin_cycle);
      $display("FIGURE channel_updates_per_cycle %0.3f", rate);
      $display("FIGURE workload_window_start_ns %0.1f", window_begin_ns);
      $display("FIGURE workload_window_end_ns %0.1f", window_end_ns);
      if (window_end_cycle <= window_begin_cycle || rate < 4.0)
        fail($sformatf("sustained rate %0.4f channel updates a cycle, below 4", rate));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // sequences
  task automatic run_workload();
    window_begin = ograd_base[0] + 4 * 128;
    window_end = ograd_base[0] + 4 * (3 * 256 + 128);
    finish_run();
  endtask

  task automatic run_hold();
    drain_hold = 1'b1;
    launch_enable = 1'b1;
    wait (offs_next >= offs_base[1]);
    if (drain_next != 0)
      fail("a drain beat was taken while drain_ready was held low");
    drain_hold = 1'b0;
    offs_hold = 1'b1;
    wait (drain_next >= drain_base[2]);
    offs_hold = 1'b0;
    finish_run();
  endtask

  task automatic run_apb();
    logic [31:0] rdata;
    logic err;
    realtime done;

    // registers
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CONFIG, 32'h0, "CONFIG reset value");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL reads 0");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    apb_expect(ADDR_CONFIG, CONFIG_MASK, "CONFIG unused bits");
    apb_write(ADDR_CONFIG, 32'h1234_5678);
    apb_expect(ADDR_CONFIG, 32'h1234_5678 & CONFIG_MASK, "CONFIG fields");
    foreach (unmapped[k]) begin
      apb_write(unmapped[k], 32'hFFFF_FFFF);
      apb_expect(unmapped[k], 32'h0, "unmapped address");
    end
    apb_expect(ADDR_CONFIG, 32'h1234_5678 & CONFIG_MASK, "CONFIG after writes to unmapped addresses");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFB);
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after a write");
    repeat (4)
      @(posedge pclk);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after writes without START");

    // START while held, and CONFIG rewritten during a job and while held
    grid_limit = grid_base[1] - 1;
    apb_write(ADDR_CONFIG, jobs_mem[0]);
    apb_write(ADDR_CTRL, 32'h1);
    starts_allowed = 1;
    do begin
      read_status(rdata);
    end while (rdata[HELD] === 1'b1);
    apb_write(ADDR_CONFIG, ~jobs_mem[0] & CONFIG_MASK);
    apb_write(ADDR_CONFIG, jobs_mem[1]);
    apb_write(ADDR_CTRL, 32'h1);
    starts_allowed = 2;
    wait (grid_next >= grid_base[1] - 1 && ograd_next >= ograd_base[0] + 100);
    #(SYNC_NS);
    expect_status_bit(HELD, 1'b1, "HELD while the running job still has grid beats");
    apb_write(ADDR_CONFIG, ~jobs_mem[1] & CONFIG_MASK);
    apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, err, done);
    if (err !== 1'b1)
      fail("START while HELD was not answered with PSLVERR");
    expect_status_bit(HELD, 1'b1, "HELD after a refused START");
    apb_write(ADDR_CONFIG, jobs_mem[2]);
    grid_limit = NO_LIMIT;
    do begin
      read_status(rdata);
    end while (rdata[HELD] === 1'b1);
    apb_write(ADDR_CTRL, 32'h1);
    starts_allowed = 3;
    apb_write(ADDR_CONFIG, 32'h0001_0F3C);
    wait (drain_next >= drain_base[3] && offs_next >= offs_base[3]);
    #(SYNC_NS + 1.0);
    apb_expect(ADDR_STATUS, 32'h0000_0300, "STATUS after three jobs");

    // START during a core reset, which must leave an idle core idle
    apb_write(ADDR_CONFIG, jobs_mem[3]);
    fork
      core_reset(300.0);
      begin
        wait (!rst_n);
        #(SYNC_NS);
        expect_status_bit(CORE_RESET, 1'b1, "CORE_RESET during a core reset");
        apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, err, done);
        if (err !== 1'b1)
          fail("START during a core reset was not answered with PSLVERR");
        expect_status_bit(HELD, 1'b0, "HELD after a START refused in core reset");
      end
    join
    wait_core_reset_clear();
    expect_status_bit(ABORTED, 1'b0, "ABORTED after a core reset of an idle core");
    wait (release_edges > READY_EDGES + 300);
    apb_expect(ADDR_STATUS, 32'h0000_0300, "STATUS after the core reset");
    launch_next = 3;
    finish_run();
  endtask

  task automatic run_reset_core();
    launch_enable = 1'b1;
    wait (ograd_next >= ograd_base[0] + 4 * 100);
    core_reset_in_traffic(RESET_NS, 1'b0);
    wait (drain_next >= drain_base[1] + 100);
    core_reset_in_traffic(RESET_NS, 1'b0);
    wait (offs_next >= offs_base[2] + 60);
    core_reset_in_traffic(RESET_NS, 1'b0);
    wait (grid_next >= grid_base[3] + 1);
    core_reset_in_traffic(RESET_NS, 1'b1);
    finish_run();
  endtask

  // A core reset of an idle core after jobs 0 and 1 of tiny, three passes: the last beat of pass 2
  // stays in the drain queue's slot 0, where the reset returns the queue's read pointer.
  task automatic run_reset_idle();
    launch_enable = 1'b1;
    wait (launch_next >= 2);
    pause_launcher();
    if (starts_allowed != 2)
      stop("bench: the START of job 2 was not held back");
    wait (jobs_complete >= 2);
    repeat (100)
      @(posedge clk);
    #(SYNC_NS + 1.0);
    core_reset_in_traffic(RESET_NS, 1'b0);
    finish_run();
  endtask

  task automatic run_reset_apb();
    logic [31:0] rdata;
    logic err;
    realtime done;

    // a held START is dropped, and no START reaches the core
    grid_limit = grid_base[1] - 1;
    launch_enable = 1'b1;
    wait (starts_allowed == 2 && ograd_next >= ograd_base[0] + 4 * 100);
    #(SYNC_NS);
    expect_status_bit(HELD, 1'b1, "HELD while the running job still has grid beats");
    apb_reset_in_traffic(RESET_NS, 1'b0, 1'b0);
    grid_limit = grid_base[1] + 1;
    wait (grid_next >= grid_base[1]);
    repeat (300)
      @(posedge clk);
    resume_launcher();
    grid_limit = NO_LIMIT;

    // around a done event, with three jobs done
    wait (offs_next >= offs_base[3]);
    repeat (draw(7) % 4)
      @(posedge clk);
    apb_reset_in_traffic(RESET_NS, 1'b1, 1'b1);

    // a transfer that starts inside the reset completes only after it
    wait (launch_next == njobs && grid_next >= grid_base[3] + 150);
    pause_launcher();
    fork
      apb_reset(RESET_NS);
      begin
        wait (!presetn);
        #1.0;
        apb_access(1'b0, ADDR_ID, '0, rdata, err, done);
        if (done < apb_rise_ns || rdata !== ID_VALUE || err !== 1'b0)
          fail($sformatf("read during presetn completed at %0.3f ns with %08h", done, rdata));
      end
    join
    check_after_apb_reset();
    resume_launcher();
    finish_run();
  endtask

  task automatic run_reset_both();
    launch_enable = 1'b1;
    wait (ograd_next >= ograd_base[0] + 4 * 80);
    reset_both_in_traffic(0.0, RESET_NS, RESET_NS);
    wait (drain_next >= drain_base[0] + 300);
    reset_both_in_traffic(17.3, RESET_NS, RESET_NS);
    wait (offs_next >= offs_base[0] + 50);
    reset_both_in_traffic(-7.9, RESET_NS, RESET_NS);
    wait (grid_next >= grid_base[3] + 10);
    reset_both_in_traffic(5.0, 60.0, RESET_NS);
    finish_run();
  endtask

  task automatic reset_both_in_traffic(input real apb_delay_ns, input real core_length_ns, input real apb_length_ns);
    pause_launcher();
    both_reset(apb_delay_ns, core_length_ns, apb_length_ns);
    check_after_apb_reset();
    wait_core_reset_clear();
    launch_next = rewind_job;
    resume_launcher();
    clear_aborted();
  endtask

  // resets against each cycle of the START crossing, with job 0 of the case
  task automatic crossing_idle();
    wait (release_edges > READY_EDGES + 20);
    if (grid_next != grid_base[0] || starts_allowed != 0)
      stop("bench: the crossing episode did not start idle");
  endtask

  task automatic crossing_core(input int delay);
    logic [31:0] rdata;
    logic err;
    realtime done;
    crossing_idle();
    apb_write(ADDR_CONFIG, jobs_mem[0]);
    apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, err, done);
    if (err !== 1'b0)
      fail("START to an idle core answered with PSLVERR");
    starts_allowed = 1;
    repeat (delay)
      @(posedge clk);
    core_reset(RESET_NS);
    wait_core_reset_clear();
    read_status(rdata);
    if (rdata[HELD] !== 1'b0 || rdata[ABORTED] !== 1'b1)
      fail($sformatf("STATUS %08h after a core reset %0d cycles after START, expected HELD = 0, ABORTED = 1",
                     rdata, delay));
    clear_aborted();
  endtask

  task automatic crossing_core_inside(input int apb_cycles);
    logic [31:0] rdata;
    logic err;
    realtime done;
    crossing_idle();
    apb_write(ADDR_CONFIG, jobs_mem[0]);
    fork
      core_reset(RESET_NS);
      begin
        wait (!rst_n);
        repeat (apb_cycles)
          @(posedge pclk);
        apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, err, done);
      end
    join
    if (err === 1'b0 && done > core_rise_ns)
      starts_allowed = 1;
    if (verbose)
      $display("START %0.1f ns after a core reset fell, %0.1f ns after it rose: PSLVERR %b", done - core_fall_ns[core_resets - 1],
               done - core_rise_ns, err);
    wait_core_reset_clear();
    read_status(rdata);
    if (rdata[HELD] !== 1'b0)
      fail($sformatf("HELD after a START %0d APB cycles into a core reset", apb_cycles));
    if (err === 1'b1 && core_clear(done))
      fail($sformatf("START %0.1f ns after rst_n rose answered with PSLVERR", done - core_rise_ns));
    if (err === 1'b1 && rdata[ABORTED] !== 1'b0)
      fail("ABORTED set by a START that was refused with PSLVERR");
    if (err === 1'b0 && done <= core_rise_ns && rdata[ABORTED] !== 1'b1)
      fail("a START accepted inside a core reset was dropped without ABORTED");
    if (err === 1'b0 && done > core_rise_ns) begin
      if (rdata[ABORTED] !== 1'b0)
        fail("ABORTED set by a START accepted after the core reset ended");
      wait (grid_next > grid_base[0] || release_edges > READY_EDGES + 200);
      if (grid_next == grid_base[0])
        fail("a START accepted after a core reset did not run");
      core_reset(RESET_NS);
      wait_core_reset_clear();
      expect_status_bit(ABORTED, 1'b1, "ABORTED after a core reset cut a running job");
    end
    clear_aborted();
  endtask

  task automatic crossing_apb(input int delay);
    logic [31:0] rdata;
    logic err;
    realtime done;
    crossing_idle();
    apb_write(ADDR_CONFIG, jobs_mem[0]);
    apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, err, done);
    if (err !== 1'b0)
      fail("START to an idle core answered with PSLVERR");
    starts_allowed = 1;
    repeat (delay)
      @(posedge clk);
    apb_reset(RESET_NS);
    check_after_apb_reset();
    if (apb_rise_ns + 100 * period_ns > $realtime)
      #(apb_rise_ns + 100 * period_ns - $realtime);
    if (verbose)
      $display("APB reset %0d core cycles after START: job taken %b", delay, grid_next != grid_base[0]);
    if (grid_next == grid_base[0]) begin
      if (delay >= TAKE_CYCLES)
        fail($sformatf("START lost by an APB reset %0d core cycles after it", delay));
      starts_allowed = 0;
    end else begin
      core_reset(RESET_NS);
      wait_core_reset_clear();
      expect_status_bit(ABORTED, 1'b1, "ABORTED after a core reset cut a running job");
      clear_aborted();
    end
  endtask

  task automatic crossing_both(input int delay);
    logic [31:0] rdata;
    logic err;
    realtime done;
    crossing_idle();
    apb_write(ADDR_CONFIG, jobs_mem[0]);
    apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, err, done);
    if (err !== 1'b0)
      fail("START to an idle core answered with PSLVERR");
    starts_allowed = 1;
    repeat (delay)
      @(posedge clk);
    both_reset((draw(7) % 11) - 5.0, RESET_NS, RESET_NS);
    check_after_apb_reset();
    wait_core_reset_clear();
    clear_aborted();
  endtask

  // a START whose transfer spans an APB reset is judged on the reset CONFIG, which is job 0's
  task automatic crossing_start_in_apb_reset();
    logic [31:0] rdata;
    logic err;
    realtime done;
    if (jobs_mem[0] !== 32'h0)
      stop("bench: job 0 of the crossing case must have CONFIG 0");
    apb_write(ADDR_CONFIG, jobs_mem[1]);
    fork
      apb_reset(RESET_NS);
      begin
        wait (!presetn);
        #1.0;
        apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, err, done);
        if (err !== 1'b0 || done < apb_rise_ns)
          fail($sformatf("START begun inside an APB reset ended at %0.3f ns with PSLVERR %b", done, err));
        starts_allowed = 1;
      end
    join
    apb_expect(ADDR_CONFIG, 32'h0, "CONFIG after presetn");
    do begin
      read_status(rdata);
    end while (rdata[HELD] === 1'b1);
  endtask

  // Every accepted START ends in exactly one of a DONE_COUNT step or ABORTED. Each episode below
  // has one START on an idle core, so the two must add up to one, or to zero for a refused START.
  int outcome_count = 0;

  task automatic outcome_begin();
    logic [31:0] status;
    clear_aborted();
    read_status(status);
    outcome_count = status[15:8];
  endtask

  task automatic outcome_check(input bit accepted, input int must_abort, input string what);
    logic [31:0] status;
    int steps;
    read_status(status);
    steps = (status[15:8] - outcome_count) & 255;
    if (verbose)
      $display("%0.3f ns: %s: accepted %b, DONE_COUNT +%0d, ABORTED %b", $realtime, what, accepted, steps,
               status[ABORTED]);
    if (steps + status[ABORTED] != int'(accepted))
      fail($sformatf("%s: DONE_COUNT rose by %0d and ABORTED is %b for %0d accepted START", what, steps,
                     status[ABORTED], accepted));
    if (status[HELD] !== 1'b0)
      fail($sformatf("%s: HELD is still set after the core reset", what));
    if (must_abort >= 0 && status[ABORTED] !== 1'(must_abort))
      fail($sformatf("%s: ABORTED is %b, expected %0d", what, status[ABORTED], must_abort));
    clear_aborted();
  endtask

  task automatic rewind_to_first_job();
    rewind_job = 0;
    starts_allowed = 0;
    rewind_request++;
    @(posedge clk);
    @(posedge clk);
  endtask

  // a START whose setup phase ends in APB cycle setup_end of the core reset's arrival, where rst_n
  // falls delay_ns after edge 0 and the APB side sees the core in reset from edge 3 on
  task automatic outcome_start_at(input int setup_end, input real delay_ns);
    logic [31:0] rdata;
    logic err;
    realtime done;
    string what;
    crossing_idle();
    apb_write(ADDR_CONFIG, jobs_mem[0]);
    outcome_begin();
    starts_allowed = 1;
    @(posedge pclk);
    fork
      begin
        #(40.0 + delay_ns);
        core_reset_now(RESET_NS);
      end
      begin
        repeat (2 + setup_end)
          @(posedge pclk);
        #(0.1);
        apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, err, done);
      end
    join
    wait_core_reset_clear();
    what = $sformatf("START with its setup phase ending in APB cycle %0d of a core reset (+%0.1f ns)", setup_end,
                     delay_ns);
    outcome_check(err === 1'b0, err === 1'b0 ? 1 : 0, what);
  endtask

  // A job taken a few core cycles before the core reset reaches the core. The START is sent from
  // the first pclk edge that lies phase_ns to phase_ns + 0.147 after a clk edge, because every later
  // event keeps that phase and decides which pclk edges sample the short busy pulse.
  task automatic outcome_taken(input int cycles, input real phase_ns);
    logic [31:0] rdata;
    logic err;
    realtime done;
    realtime phase;
    crossing_idle();
    apb_write(ADDR_CONFIG, jobs_mem[0]);
    outcome_begin();
    do begin
      @(posedge pclk);
      phase = $realtime - clk_edge_ns;
    end while (phase < phase_ns || phase >= phase_ns + 0.147);
    #(0.1);
    apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, err, done);
    if (err !== 1'b0)
      fail("START to an idle core answered with PSLVERR");
    starts_allowed = 1;
    do
      @(posedge clk);
    while (grid_ready !== 1'b1);
    repeat (cycles)
      @(posedge clk);
    #(0.05);
    core_reset_now(RESET_NS);
    wait_core_reset_clear();
    outcome_check(1'b1, 1, $sformatf("core reset %0d cycles after grid_ready rose (phase %0.3f ns)", cycles, phase_ns));
  endtask

  // a job whose last output is taken a given number of core cycles before the reset reaches the
  // core registers, which is the third clk edge after rst_n falls
  task automatic outcome_ended(input int cycles, input real shift_ns);
    logic [31:0] rdata;
    logic err;
    realtime done;
    crossing_idle();
    apb_write(ADDR_CONFIG, jobs_mem[0]);
    outcome_begin();
    #(shift_ns);
    apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, err, done);
    if (err !== 1'b0)
      fail("START to an idle core answered with PSLVERR");
    starts_allowed = 1;
    wait (jobs_complete == 1);
    repeat (cycles - 3)
      @(posedge clk);
    #(0.05);

    // the streams return to job 0 while the ports are closed, so that job 0 can run again
    fork
      core_reset_now(RESET_NS);
      begin
        repeat (ASSERT_EDGES + 2)
          @(posedge clk);
        rewind_to_first_job();
      end
    join
    wait_core_reset_clear();
    outcome_check(1'b1, -1, $sformatf("core reset %0d cycles after a job ended (+%0.1f ns)", cycles, shift_ns));
  endtask

  task automatic run_outcomes(input string group);
    if (group == "" || group == "start_at")
      foreach (outcome_delays[d])
        for (int setup_end = -2; setup_end <= 4; setup_end++)
          outcome_start_at(setup_end, outcome_delays[d]);
    if (group == "" || group == "taken")
      for (int phase = 0; phase < 8; phase++)
        for (int cycles = 3; cycles <= 10; cycles++)
          outcome_taken(cycles, 0.147 * phase);
    if (group == "" || group == "ended")
      for (int shift = 0; shift < 2; shift++)
        for (int cycles = 9; cycles <= 16; cycles++)
          outcome_ended(cycles, 4.7 * shift);
  endtask

  task automatic run_reset_crossing();
    string group;
    wait_core_reset_clear();

    // one group of the outcome episodes alone
    if ($value$plusargs("outcome=%s", group)) begin
      run_outcomes(group);
      finish_run();
    end

    for (int m = 0; m <= 24; m++)
      crossing_core_inside(m);
    for (int delay = 0; delay <= 44; delay++)
      crossing_core(delay);
    for (int delay = 0; delay <= 44; delay++)
      crossing_apb(delay);
    for (int delay = 0; delay <= 44; delay++)
      crossing_both(delay);
    run_outcomes("");
    crossing_idle();
    crossing_start_in_apb_reset();

    // resets of one domain alone after a job, with the START toggle at 1 for every core reset
    // and for the APB resets of episodes 0 and 3, and a done count that the core has not cleared
    wait (jobs_complete == 1);
    for (int episode = 0; episode < 7; episode++)
      reset_after_job(episode);
    launch_next = 7;
    finish_run();
  endtask

  // A reset of one domain alone starts nothing and counts no job. The grid source offers the next
  // job's first beat, and grid_ready is watched from the end of the job to the next START.
  task automatic expect_no_start(input string what);
    logic [31:0] status;
    repeat (IDLE_CYCLES)
      @(posedge clk);
    idle_watch = 1'b0;
    read_status(status);
    if (status[HELD] !== 1'b0 || status[BUSY] !== 1'b0)
      fail($sformatf("STATUS %08h after %s, expected HELD = 0 and BUSY = 0", status, what));
  endtask

  task automatic run_job(input int job);
    logic [31:0] rdata;
    logic err;
    realtime done;
    apb_write(ADDR_CONFIG, jobs_mem[job]);
    apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, err, done);
    if (err !== 1'b0)
      fail($sformatf("START of job %0d to an idle core answered with PSLVERR", job));
    starts_allowed = job + 1;
    wait (jobs_complete == job + 1);
  endtask

  // rst_n falls 50 ps before the clk edge that lies lead periods ahead of the last one before a
  // pclk edge, so that the core's status changes just before pclk samples it
  task automatic core_reset_before_pclk(input int lead);
    realtime pclk_next;
    realtime edge_ns;
    @(posedge pclk);
    pclk_next = $realtime + 10.0;
    edge_ns = period_ns / 2.0 + $floor((pclk_next - period_ns / 2.0) / period_ns - 1.0e-6) * period_ns - lead * period_ns;
    #(edge_ns - 0.05 - $realtime);
    core_reset_now(RESET_NS);
  endtask

  task automatic apb_reset_before_pclk(input real before_ns);
    @(posedge pclk);
    #(10.0 - before_ns);
    apb_reset_now(RESET_NS);
  endtask

  task automatic reset_after_job(input int episode);
    bit must_abort;
    bit must_not_abort;
    if (episode > 0)
      run_job(episode);
    idle_watch = 1'b1;
    idle_what = $sformatf("in reset episode %0d", episode);
    repeat (done_delays[episode])
      @(posedge clk);
    case (episode)
      1, 4, 6: begin
        core_reset_before_pclk(episode == 1 ? 0 : episode == 4 ? 2 : 1);
        must_abort = abort_must;
        must_not_abort = abort_must_not;
        wait_core_reset_clear();
        if (must_abort)
          expect_status_bit(ABORTED, 1'b1, "ABORTED after a core reset cut a running job");
        if (must_not_abort)
          expect_status_bit(ABORTED, 1'b0, "ABORTED after a core reset of an idle core");
        clear_aborted();
        expect_no_start($sformatf("a core reset alone in episode %0d", episode));
      end
      5: begin
        reset_both_in_traffic(2.0, RESET_NS, RESET_NS);
        expect_no_start("both resets in episode 5");
      end
      default: begin
        apb_reset_before_pclk(episode == 0 ? 0.05 : episode == 2 ? 0.3 : 0.1);
        check_after_apb_reset();
        expect_no_start($sformatf("an APB reset alone in episode %0d", episode));
      end
    endcase
  endtask

  // case files
  task automatic load_case();
    string dir;
    dir = {"tests/cases/", case_name, "/"};
    for (int k = 0; k < 6; k++)
      counts[k] = '0;
    $readmemh({dir, "counts.hex"}, counts);
    njobs = counts[0];
    grid_total = counts[1];
    ograd_total = counts[2];
    act_total = counts[3];
    drain_total = counts[4];
    offs_total = counts[5];
    if (njobs < 1 || njobs > MAX_JOBS || grid_total > MAX_GRID || ograd_total > MAX_OGRAD ||
        act_total > MAX_ACT || drain_total > MAX_DRAIN || offs_total > MAX_OFFS)
      stop($sformatf("case %s is missing or too large for the bench", case_name));
    $readmemh({dir, "jobs.hex"}, jobs_mem, 0, njobs - 1);
    $readmemh({dir, "grid.hex"}, grid_mem, 0, grid_total - 1);
    $readmemh({dir, "ograd.hex"}, ograd_mem, 0, ograd_total - 1);
    $readmemh({dir, "act.hex"}, act_mem, 0, act_total - 1);
    $readmemh({dir, "drain.hex"}, drain_mem, 0, drain_total - 1);
    $readmemh({dir, "drain_last.hex"}, drain_last_mem, 0, drain_total - 1);
    $readmemh({dir, "offs.hex"}, offs_mem, 0, offs_total - 1);
    $readmemh({dir, "offs_last.hex"}, offs_last_mem, 0, offs_total - 1);

    grid_base[0] = 0;
    ograd_base[0] = 0;
    act_base[0] = 0;
    drain_base[0] = 0;
    offs_base[0] = 0;
    for (int j = 0; j < njobs; j++) begin
      int samples = jobs_mem[j][7:0] + 1;
      int passes = jobs_mem[j][11:8] + 1;
      grid_base[j + 1] = grid_base[j] + samples * passes;
      ograd_base[j + 1] = ograd_base[j] + 4 * samples * passes;
      act_base[j + 1] = act_base[j] + 256 * passes;
      drain_base[j + 1] = drain_base[j] + 512 * passes;
      offs_base[j + 1] = offs_base[j] + samples;
    end
    if (grid_base[njobs] != grid_total || ograd_base[njobs] != ograd_total || act_base[njobs] != act_total ||
        drain_base[njobs] != drain_total || offs_base[njobs] != offs_total)
      stop($sformatf("case %s: counts.hex does not match jobs.hex", case_name));
  endtask

  // test settings
  task automatic configure();
    string default_case;
    default_case = "";
    case (test_name)
      "workload": default_case = "workload";
      "stalls": begin
        default_case = "frac0";
        grid_gap = 20 + seed % 3 * 10;
        ograd_gap = 25 + seed % 2 * 15;
        act_gap = 30;
        drain_stall = 30 + seed % 2 * 20;
        offs_stall = 40;
        stall_burst = 6 + seed % 3 * 3;
      end
      "coords": begin
        default_case = "coords";
        ograd_gap = 5;
        drain_stall = 5;
        offs_stall = 5;
        stall_burst = 3;
      end
      "pass_boundaries": default_case = "pass_boundaries";
      "grid_ahead": begin
        default_case = "frac2";
        ograd_lead = 64;
      end
      "hold_outputs": default_case = "hold";
      "apb_config_start": default_case = "apb";
      "reset_core": begin
        default_case = "frac3";
        grid_gap = 10;
        ograd_gap = 10;
        drain_stall = 10;
        offs_stall = 20;
        stall_burst = 4;
      end
      "reset_apb": begin
        default_case = "mixed";
        ograd_gap = 10;
        drain_stall = 10;
        stall_burst = 3;
      end
      "reset_both": begin
        default_case = "mixed";
        act_gap = 10;
        offs_stall = 15;
        stall_burst = 5;
      end
      "reset_crossing": default_case = "tiny";
      "reset_idle": default_case = "tiny";
      default: stop($sformatf("unknown test %s", test_name));
    endcase
    if (case_name == "")
      case_name = default_case;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("time_limit_ns=%f", time_limit_ns));
    verbose = $test$plusargs("verbose");
    for (int k = 0; k < 8; k++)
      random_state[k] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (k + 1);
    pclk_offset_ns = 3.217 + 0.731 * (seed % 5);
    configure();
    load_case();
    $display("test %s, case %s, seed %0d, clk %0.3f ns", test_name, case_name, seed, period_ns);

    // The design's assertions judge registers that start from random values in a netlist
    // run, so they wait until the reset has passed through every reset register.
    $assertoff(0, dut);

    fork
      forever
        #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_offset_ns);
        forever
          #5.0 pclk = ~pclk;
      end
      begin
        #(time_limit_ns);
        stop($sformatf("watchdog: run longer than %0.0f ns", time_limit_ns));
      end
      launcher();
    join_none

    // power-on reset at odd phases of both clocks, held while the clocks start
    #(0.01);
    rst_n = 1'b0;
    presetn = 1'b0;
    core_fall_ns[0] = $realtime;
    core_resets = 1;
    fork
      begin
        #(8 * period_ns);
        $asserton(0, dut);
      end
    join_none
    #(61.3 + 0.173 * (seed % 7));
    presetn = 1'b1;
    apb_rise_ns = $realtime;
    #(6.55);
    rst_n = 1'b1;
    core_rise_ns = $realtime;
    wait_core_reset_clear();

    case (test_name)
      "hold_outputs": run_hold();
      "apb_config_start": run_apb();
      "reset_core": run_reset_core();
      "reset_idle": run_reset_idle();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "reset_crossing": run_reset_crossing();
      "workload": run_workload();
      default: finish_run();
    endcase
  end

endmodule
