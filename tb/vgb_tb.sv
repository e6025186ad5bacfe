// ============================================================================
// vgb_tb.sv : self-checking testbench of vgb_top
// ============================================================================

`ifndef VGB_LANES
`define VGB_LANES 2
`endif

module vgb_tb;
  localparam int LANES = `VGB_LANES;

  import vgb_ref_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          csr_rst_n = 1'b1;
  logic [63:0]   s_evt_tdata = '0;
  logic          s_evt_tvalid = 1'b0;
  wire           s_evt_tready;
  wire  [255:0]  m_vox_tdata;
  wire           m_vox_tvalid;
  logic          m_vox_tready = 1'b1;
  wire           m_vox_tlast;
  wire  [23:0]   m_vox_tuser;
  wire           csr_clk_out;
  logic [11:0]   s_csr_awaddr = '0;
  logic          s_csr_awvalid = 1'b0;
  wire           s_csr_awready;
  logic [31:0]   s_csr_wdata = '0;
  logic [3:0]    s_csr_wstrb = '0;
  logic          s_csr_wvalid = 1'b0;
  wire           s_csr_wready;
  wire  [1:0]    s_csr_bresp;
  wire           s_csr_bvalid;
  logic          s_csr_bready = 1'b1;
  logic [11:0]   s_csr_araddr = '0;
  logic          s_csr_arvalid = 1'b0;
  wire           s_csr_arready;
  wire  [31:0]   s_csr_rdata;
  wire  [1:0]    s_csr_rresp;
  wire           s_csr_rvalid;
  logic          s_csr_rready = 1'b1;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [35:0]   scan_in = '0;
  wire  [35:0]   scan_out;

  vgb_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .csr_rst_n     (csr_rst_n),
    .s_evt_tdata   (s_evt_tdata),
    .s_evt_tvalid  (s_evt_tvalid),
    .s_evt_tready  (s_evt_tready),
    .m_vox_tdata   (m_vox_tdata),
    .m_vox_tvalid  (m_vox_tvalid),
    .m_vox_tready  (m_vox_tready),
    .m_vox_tlast   (m_vox_tlast),
    .m_vox_tuser   (m_vox_tuser),
    .csr_clk_out   (csr_clk_out),
    .s_csr_awaddr  (s_csr_awaddr),
    .s_csr_awvalid (s_csr_awvalid),
    .s_csr_awready (s_csr_awready),
    .s_csr_wdata   (s_csr_wdata),
    .s_csr_wstrb   (s_csr_wstrb),
    .s_csr_wvalid  (s_csr_wvalid),
    .s_csr_wready  (s_csr_wready),
    .s_csr_bresp   (s_csr_bresp),
    .s_csr_bvalid  (s_csr_bvalid),
    .s_csr_bready  (s_csr_bready),
    .s_csr_araddr  (s_csr_araddr),
    .s_csr_arvalid (s_csr_arvalid),
    .s_csr_arready (s_csr_arready),
    .s_csr_rdata   (s_csr_rdata),
    .s_csr_rresp   (s_csr_rresp),
    .s_csr_rvalid  (s_csr_rvalid),
    .s_csr_rready  (s_csr_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real         period_ns;
  string       test_name;
  int unsigned seed;
  int unsigned rng_state;
  longint      cycle;
  int          errors;

  localparam real SAMPLE_LEAD = 0.005;
  localparam real DRIVE_DELAY = 0.050;
  localparam real SHORT_RESET_NS = 0.300;
  localparam longint MAX_CYCLES = 80000;

  vgb_model model;
  event     pre_edge;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %t, cycle %0d (%s): %s", $realtime, cycle, test_name, message);
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clock and edge sampling
  // ==========================================================================

  // Ports are sampled just ahead of each rising edge and inputs change just
  // after it, so the handshake seen here is the one the design sees.
  task automatic run_clock();
    #(period_ns / 2.0 - SAMPLE_LEAD);
    forever begin
      sample_edge();
      -> pre_edge;
      #(SAMPLE_LEAD);
      core_clk = 1'b1;
      cycle++;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0 - SAMPLE_LEAD);
    end
  endtask

  task automatic cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
    end
  endtask

  // ==========================================================================
  // Snapshot and monitors
  // ==========================================================================

  logic         snap_awready;
  logic         snap_wready;
  logic         snap_bvalid;
  logic [1:0]   snap_bresp;
  logic         snap_arready;
  logic         snap_rvalid;
  logic [31:0]  snap_rdata;
  logic [1:0]   snap_rresp;
  logic         snap_tready;
  logic         evt_accepted;

  logic         prev_vox_stall;
  logic [255:0] prev_vox_data;
  logic [23:0]  prev_vox_user;
  logic         prev_vox_last;

  logic [255:0] tile_data [TILE_BEATS];
  logic [23:0]  tile_user;
  int           beat_index;
  longint       tile_first_cycle;
  bit           tile_stalled;
  int           tiles_received;
  int           drain_cycles_max;
  bit           store_tiles;
  logic [255:0] stored_tiles [longint];
  int           ends_received;
  int           end_numbers [$];
  longint       last_tile_cycle;
  bit           stalled_since_tile;
  longint       last_vox_cycle;
  longint       last_evt_cycle;

  bit           measure;
  longint       measure_events;
  longint       measure_first;
  longint       measure_last;

  longint       core_release_cycle;
  longint       csr_release_cycle;
  bit           started;

  function automatic void receive_end();
    string message;
    last_vox_cycle = cycle;
    if (beat_index != 0)
      fail($sformatf("end mark 0x%06h on beat %0d of tile 0x%06h", m_vox_tuser, beat_index, tile_user));
    beat_index = 0;
    if (m_vox_tlast !== 1'b1 || m_vox_tdata !== '0)
      fail($sformatf("end mark 0x%06h with tlast %0b or data not zero", m_vox_tuser, m_vox_tlast));
    if (model.last_tile_window >= 0 && model.closed.size() > 0 && model.closed[0].number == model.last_tile_window &&
        !stalled_since_tile && cycle - last_tile_cycle > 16)
      fail($sformatf("end mark of window %0d came %0d cycles after its last tile", model.last_tile_window,
                     cycle - last_tile_cycle));
    ends_received++;
    end_numbers.push_back(int'(m_vox_tuser[23:16]));
    message = model.check_end(m_vox_tuser);
    if (message != "")
      fail(message);
  endfunction

  function automatic void receive_beat();
    string message;
    int    store_key;
    last_vox_cycle = cycle;
    if (beat_index == 0) begin
      tile_user = m_vox_tuser;
      tile_first_cycle = cycle;
      tile_stalled = 0;
    end else if (m_vox_tuser !== tile_user)
      fail($sformatf("tuser changed inside a tile: 0x%06h then 0x%06h", tile_user, m_vox_tuser));
    tile_data[beat_index] = m_vox_tdata;
    if (m_vox_tlast !== (beat_index == TILE_BEATS - 1))
      fail($sformatf("tlast %0b on beat %0d of tile 0x%06h", m_vox_tlast, beat_index, tile_user));
    if (m_vox_tlast === 1'b1 && beat_index != TILE_BEATS - 1) begin
      beat_index = 0;
      return;
    end
    beat_index++;
    if (beat_index < TILE_BEATS)
      return;
    beat_index = 0;
    if (!tile_stalled && int'(cycle - tile_first_cycle + 1) > drain_cycles_max)
      drain_cycles_max = int'(cycle - tile_first_cycle + 1);
    tiles_received++;
    last_tile_cycle = cycle;
    stalled_since_tile = 0;
    model.counter[CNT_TILES]++;
    message = model.check_tile(tile_user, tile_data);
    if (message != "")
      fail(message);
    if (store_tiles && message == "") begin
      store_key = model.last_tile_window * 4096 + int'(tile_user[10:6]) * 64 + int'(tile_user[5:0]);
      foreach (tile_data[k])
        stored_tiles[longint'(store_key) * TILE_BEATS + k] = tile_data[k];
    end
  endfunction

  function automatic void accept_beat(logic [63:0] data);
    model.accept_beat(data);
    if (measure)
      for (int lane = 0; lane < 2; lane++)
        if (data[32 * lane + 28 +: 4] <= 4'h1) begin
          if (measure_events == 0)
            measure_first = cycle;
          measure_events++;
          measure_last = cycle;
        end
  endfunction

  function automatic void sample_edge();
    snap_awready = s_csr_awready;
    snap_wready = s_csr_wready;
    snap_bvalid = s_csr_bvalid;
    snap_bresp = s_csr_bresp;
    snap_arready = s_csr_arready;
    snap_rvalid = s_csr_rvalid;
    snap_rdata = s_csr_rdata;
    snap_rresp = s_csr_rresp;
    snap_tready = s_evt_tready;
    evt_accepted = 0;
    if (!started)
      return;

    // forwarded clock
    // scan_out is not checked: the stitched netlist drives it from the
    // chains' last flops, so its value in functional mode is free.
    if ((core_rst_n === 1'b1 || csr_rst_n === 1'b1) && $isunknown(csr_clk_out))
      fail("csr_clk_out unknown with a reset released");

    // register port
    if (csr_rst_n !== 1'b1) begin
      if (s_csr_awready !== 1'b0 || s_csr_wready !== 1'b0 || s_csr_arready !== 1'b0 ||
          s_csr_bvalid !== 1'b0 || s_csr_rvalid !== 1'b0)
        fail("AXI4-Lite ready or valid not low while csr_rst_n is asserted");
    end else if (cycle > csr_release_cycle + 8) begin
      if ($isunknown({s_csr_awready, s_csr_wready, s_csr_arready, s_csr_bvalid, s_csr_rvalid}))
        fail("AXI4-Lite handshake output unknown");
    end

    // stream ports in reset
    if (core_rst_n !== 1'b1) begin
      if (s_evt_tready !== 1'b0 || m_vox_tvalid !== 1'b0)
        fail("s_evt_tready or m_vox_tvalid not low while core_rst_n is asserted");
      prev_vox_stall = 0;
      return;
    end
    if (cycle <= core_release_cycle + 128 && s_evt_tready !== 1'b0)
      fail($sformatf("s_evt_tready high %0d cycles after core_rst_n rose", cycle - core_release_cycle));
    if (cycle <= core_release_cycle + 128 && m_vox_tvalid !== 1'b0)
      fail($sformatf("m_vox_tvalid high %0d cycles after core_rst_n rose", cycle - core_release_cycle));
    if ($isunknown({s_evt_tready, m_vox_tvalid})) begin
      fail("s_evt_tready or m_vox_tvalid unknown");
      return;
    end

    // drain stream
    if (prev_vox_stall) begin
      if (m_vox_tvalid !== 1'b1)
        fail("m_vox_tvalid withdrawn before the beat was taken");
      else if (m_vox_tdata !== prev_vox_data || m_vox_tuser !== prev_vox_user || m_vox_tlast !== prev_vox_last)
        fail("m_vox_ beat changed while tready was low");
    end
    if (m_vox_tvalid) begin
      if ($isunknown({m_vox_tdata, m_vox_tuser, m_vox_tlast}))
        fail("m_vox_ beat holds unknown bits");
      if (!m_vox_tready) begin
        tile_stalled = 1;
        stalled_since_tile = 1;
      end
      if (m_vox_tready && m_vox_tuser[15] === 1'b1)
        receive_end();
      else if (m_vox_tready)
        receive_beat();
    end
    prev_vox_stall = m_vox_tvalid && !m_vox_tready;
    prev_vox_data = m_vox_tdata;
    prev_vox_user = m_vox_tuser;
    prev_vox_last = m_vox_tlast;

    // event stream
    if (s_evt_tvalid && s_evt_tready) begin
      evt_accepted = 1;
      last_evt_cycle = cycle;
      accept_beat(s_evt_tdata);
    end
  endfunction

  // csr_clk_out keeps its period unless both resets are asserted, and after
  // both it starts on the fourth core_clk edge of the first release.
  realtime last_csr_edge;
  longint  csr_start_cycle = -1;
  initial begin
    last_csr_edge = 0;
    forever begin
      @(posedge csr_clk_out);
      if (csr_start_cycle >= 0) begin
        if (cycle != csr_start_cycle)
          fail($sformatf("csr_clk_out started at cycle %0d, expected %0d", cycle, csr_start_cycle));
        csr_start_cycle = -1;
      end
      if (started && core_rst_n === 1'b1 && csr_rst_n === 1'b1 && last_csr_edge > 0 &&
          cycle > core_release_cycle + 4 && cycle > csr_release_cycle + 4) begin
        if ($realtime - last_csr_edge > 2.0 * period_ns + 0.002 || $realtime - last_csr_edge < 2.0 * period_ns - 0.002)
          fail($sformatf("csr_clk_out period %0.3f ns", $realtime - last_csr_edge));
      end else if (started && (core_rst_n !== 1'b1 || csr_rst_n !== 1'b1) && !(core_rst_n !== 1'b1 && csr_rst_n !== 1'b1) &&
                   last_csr_edge > 0) begin
        if ($realtime - last_csr_edge > 2.0 * period_ns + 0.002)
          fail($sformatf("csr_clk_out period %0.3f ns with one reset asserted", $realtime - last_csr_edge));
      end
      if (core_rst_n !== 1'b1 && csr_rst_n !== 1'b1)
        last_csr_edge = 0;
      else
        last_csr_edge = $realtime;
    end
  end

  // watchdog
  initial begin
    wait (cycle >= MAX_CYCLES);
    fail("watchdog: run did not finish");
    finish_run();
  end

  // ==========================================================================
  // NPU ready
  // ==========================================================================

  int npu_mode;        // 0 ready, 1 random, 2 stalled
  int npu_ready_pct;

  initial begin
    npu_mode = 0;
    npu_ready_pct = 70;
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      case (npu_mode)
        0: m_vox_tready = 1'b1;
        1: m_vox_tready = (rnd() % 100) < npu_ready_pct;
        default: m_vox_tready = 1'b0;
      endcase
    end
  end

  // ==========================================================================
  // Event stream driver
  // ==========================================================================

  bit          pace;
  bit          have_half;
  logic [31:0] half_word;
  longint      sent_high;
  int          gen_tiles [int];

  // Waits until every closed window has left, so that no third window
  // competes for slots and the outcome is exact.
  task automatic wait_drained();
    int quiet;
    int needed;
    int guard;
    quiet = 0;
    guard = 0;
    needed = 24;
    while (quiet < needed) begin
      cycles(1);
      if (model.outstanding_tiles() == 0 && model.outstanding_ends() == 0 && m_vox_tvalid !== 1'b1 &&
          beat_index == 0)
        quiet++;
      else
        quiet = 0;
      guard++;
      if (guard > 100000) begin
        fail($sformatf("drain wait timed out with %0d tiles and %0d end marks outstanding",
                       model.outstanding_tiles(), model.outstanding_ends()));
        break;
      end
    end
  endtask

  task automatic send_beat(logic [63:0] data);
    int guard;
    if (pace && model.closes_in_beat(data) > 0)
      wait_drained();
    s_evt_tdata = data;
    s_evt_tvalid = 1'b1;
    guard = 0;
    forever begin
      @(pre_edge);
      if (evt_accepted)
        break;
      guard++;
      if (guard > 200000) begin
        fail("s_evt beat never accepted");
        break;
      end
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    s_evt_tvalid = 1'b0;
  endtask

  // Number of windows a further word would close, given the half beat held.
  function automatic int word_closes(logic [31:0] word);
    if (have_half)
      return model.closes_in_beat({word, half_word}) - model.closes_in_beat({PAD_WORD, half_word});
    return model.closes_in_beat({PAD_WORD, word});
  endfunction

  task automatic put_word(logic [31:0] word);
    if (word_closes(word) > 0)
      gen_tiles.delete();
    if (have_half) begin
      have_half = 0;
      send_beat({word, half_word});
    end else begin
      have_half = 1;
      half_word = word;
    end
  endtask

  task automatic flush_words();
    if (have_half) begin
      have_half = 0;
      send_beat({PAD_WORD, half_word});
    end
  endtask

  task automatic put_time(longint sensor_time);
    put_word(time_word(sensor_time));
    sent_high = sensor_time >> 6;
  endtask

  // event at a sensor time, with a time-high word first when needed
  task automatic put_event(bit positive, longint sensor_time, int x, int y);
    if ((sensor_time >> 6) != sent_high)
      put_time(sensor_time);
    put_word(event_word(positive, int'(sensor_time & 63), x, y));
  endtask

  // configuration the next event will be mapped with
  function automatic cfg_t next_cfg();
    if (model.first_start || model.commit_pending)
      return model.committed;
    return model.active;
  endfunction

  // Offers an event only if its tiles keep every stripe within the window's
  // slot budget, and reports whether it was taken.
  task automatic put_event_budget(bit positive, longint sensor_time, int x, int y, int budget, output bit taken);
    logic [31:0] word;
    grid_pos_t   pos;
    int          keys [$];
    int          count [PARTS];
    bit          fresh;
    taken = 0;
    if ((sensor_time >> 6) != sent_high)
      put_time(sensor_time);
    word = event_word(positive, int'(sensor_time & 63), x, y);
    fresh = word_closes(word) > 0;
    pos = crop_scale(x, y, next_cfg());
    if (pos.on_grid) begin
      model.event_tiles(pos.cx, pos.cy, keys);
      for (int p = 0; p < PARTS; p++)
        count[p] = 0;
      if (!fresh)
        foreach (gen_tiles[key])
          count[(key % 64) / STRIPE_TILES]++;
      foreach (keys[i])
        if (fresh || !gen_tiles.exists(keys[i]))
          count[(keys[i] % 64) / STRIPE_TILES]++;
      for (int p = 0; p < PARTS; p++)
        if (count[p] > budget)
          return;
    end
    put_word(word);
    if (pos.on_grid)
      foreach (keys[i])
        gen_tiles[keys[i]] = 1;
    taken = 1;
  endtask

  // sensor coordinate that maps onto a cell and sixteenth
  function automatic int sensor_coord(int cell_index, int sixteenth, int crop, int scale);
    int target;
    target = cell_index * 16 + sixteenth;
    if (scale == 0)
      return crop;
    return crop + (target * 16 + scale - 1) / scale;
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int csr_resets;
  int csr_ticket_next;
  int csr_ticket_serving;

  // processes that share the register port are served in turn
  task automatic csr_claim();
    int ticket;
    ticket = csr_ticket_next;
    csr_ticket_next++;
    while (ticket != csr_ticket_serving)
      csr_edge();
  endtask

  task automatic csr_edge();
    @(posedge csr_clk_out);
  endtask

  task automatic csr_write_raw(int addr, logic [31:0] data, logic [3:0] strb, output int resp, output bit lost);
    bit aw_done;
    bit w_done;
    bit b_done;
    int resets;
    int guard;
    csr_claim();
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    lost = 0;
    resp = -1;
    resets = csr_resets;
    guard = 0;
    s_csr_awaddr = 12'(addr);
    s_csr_wdata = data;
    s_csr_wstrb = strb;
    s_csr_awvalid = 1'b1;
    s_csr_wvalid = 1'b1;
    while (!b_done) begin
      csr_edge();
      if (csr_resets != resets) begin
        lost = 1;
        break;
      end
      if (aw_done && w_done && snap_bvalid === 1'b1 && s_csr_bready) begin
        b_done = 1;
        resp = int'(snap_bresp);
      end
      if (s_csr_awvalid && snap_awready === 1'b1)
        aw_done = 1;
      if (s_csr_wvalid && snap_wready === 1'b1)
        w_done = 1;
      #(DRIVE_DELAY);
      if (aw_done)
        s_csr_awvalid = 1'b0;
      if (w_done)
        s_csr_wvalid = 1'b0;
      guard++;
      if (guard > 400) begin
        fail($sformatf("AXI4-Lite write to 0x%03h timed out", addr));
        break;
      end
    end
    #(DRIVE_DELAY);
    s_csr_awvalid = 1'b0;
    s_csr_wvalid = 1'b0;
    csr_ticket_serving++;
  endtask

  task automatic csr_read_raw(int addr, output logic [31:0] data, output int resp, output bit lost);
    bit ar_done;
    int resets;
    int guard;
    csr_claim();
    ar_done = 0;
    lost = 0;
    resp = -1;
    data = 'x;
    resets = csr_resets;
    guard = 0;
    s_csr_araddr = 12'(addr);
    s_csr_arvalid = 1'b1;
    forever begin
      csr_edge();
      if (csr_resets != resets) begin
        lost = 1;
        break;
      end
      if (ar_done && snap_rvalid === 1'b1 && s_csr_rready) begin
        data = snap_rdata;
        resp = int'(snap_rresp);
        break;
      end
      if (s_csr_arvalid && snap_arready === 1'b1)
        ar_done = 1;
      #(DRIVE_DELAY);
      if (ar_done)
        s_csr_arvalid = 1'b0;
      guard++;
      if (guard > 400) begin
        fail($sformatf("AXI4-Lite read of 0x%03h timed out", addr));
        break;
      end
    end
    #(DRIVE_DELAY);
    s_csr_arvalid = 1'b0;
    csr_ticket_serving++;
  endtask

  // Several writes with each channel driven on its own: the data goes ahead
  // of the addresses, and bready stays low until both queues are offered.
  task automatic csr_write_queue(int addr [$], logic [31:0] data [$], logic [3:0] strb [$]);
    int responses [$];
    int count;
    int expect_resp;
    bit timed_out;
    count = addr.size();
    timed_out = 0;
    csr_claim();
    s_csr_bready = 1'b0;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          s_csr_wdata = data[i];
          s_csr_wstrb = strb[i];
          s_csr_wvalid = 1'b1;
          for (int guard = 0; guard <= 200; guard++) begin
            csr_edge();
            if (snap_wready === 1'b1)
              break;
            timed_out |= guard == 200;
          end
          #(DRIVE_DELAY);
          s_csr_wvalid = 1'b0;
        end
      end
      begin
        repeat (3)
          csr_edge();
        for (int i = 0; i < count; i++) begin
          #(DRIVE_DELAY);
          s_csr_awaddr = 12'(addr[i]);
          s_csr_awvalid = 1'b1;
          for (int guard = 0; guard <= 200; guard++) begin
            csr_edge();
            if (snap_awready === 1'b1)
              break;
            timed_out |= guard == 200;
          end
        end
        #(DRIVE_DELAY);
        s_csr_awvalid = 1'b0;
      end
      begin
        for (int guard = 0; guard <= 400 && responses.size() < count; guard++) begin
          csr_edge();
          if (snap_bvalid === 1'b1 && s_csr_bready)
            responses.push_back(int'(snap_bresp));
          #(DRIVE_DELAY);
          s_csr_bready = guard >= 3 * count + 6 && (rnd() % 3 != 0);
          timed_out |= guard == 400;
        end
      end
    join
    #(DRIVE_DELAY);
    s_csr_bready = 1'b1;
    csr_ticket_serving++;
    if (timed_out || responses.size() != count)
      fail($sformatf("queued writes timed out with %0d of %0d responses", responses.size(), count));
    for (int i = 0; i < count; i++) begin
      expect_resp = model.csr_write(addr[i], data[i], strb[i]);
      if (i < responses.size() && responses[i] != expect_resp)
        fail($sformatf("queued write %0d to 0x%03h answered %0d, expected %0d", i, addr[i], responses[i], expect_resp));
    end
  endtask

  task automatic csr_write(int addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int resp;
    int expect_resp;
    bit lost;
    csr_write_raw(addr, data, strb, resp, lost);
    if (lost) begin
      fail($sformatf("AXI4-Lite write to 0x%03h lost", addr));
      return;
    end
    expect_resp = model.csr_write(addr, data, strb);
    if (resp != expect_resp)
      fail($sformatf("write to 0x%03h answered %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic csr_read(int addr, output logic [31:0] data);
    int resp;
    bit lost;
    csr_read_raw(addr, data, resp, lost);
    if (lost)
      fail($sformatf("AXI4-Lite read of 0x%03h lost", addr));
    else if (resp != RESP_OKAY)
      fail($sformatf("read of 0x%03h answered %0d", addr, resp));
  endtask

  task automatic csr_check(int addr);
    logic [31:0] data;
    logic [31:0] expect_data;
    logic [31:0] care;
    csr_read(addr, data);
    expect_data = model.csr_expect(addr, care);
    if ((data & care) !== (expect_data & care))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, expect_data, care));
  endtask

  task automatic csr_expect_value(int addr, logic [31:0] value, logic [31:0] care = 32'hFFFF_FFFF);
    logic [31:0] data;
    csr_read(addr, data);
    if ((data & care) !== (value & care))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, value));
  endtask

  task automatic commit(int crop_x, int crop_y, int scale, int window_us);
    csr_write(REG_CROP_X, crop_x);
    csr_write(REG_CROP_Y, crop_y);
    csr_write(REG_SCALE, scale);
    csr_write(REG_WINDOW_US, window_us);
    csr_write(REG_CTRL, {23'b0, 1'b1, 7'b0, model.spill});
    // R takes up to 32 csr_clk cycles: keep window starts clear of it
    cycles(120);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets fall shortly after time 0, so that every asynchronous reset
  // sees an edge in four-state simulation.
  task automatic power_on();
    #(0.1);
    core_rst_n = 1'b0;
    csr_rst_n = 1'b0;
    core_release_cycle = 0;
    csr_release_cycle = 0;
    cycles(8);
    started = 1;
    @(posedge core_clk);
    #(0.1);
    csr_rst_n = 1'b1;
    csr_release_cycle = cycle;
    csr_start_cycle = cycle + 4;
    cycles(6);
    #(0.05);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    model.core_reset();
    cycles(2);
  endtask

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(0.1);
    core_rst_n = 1'b0;
    model.core_reset();
    beat_index = 0;
    have_half = 0;
    sent_high = -1;
    gen_tiles.delete();
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(0.1);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    #(DRIVE_DELAY - 0.1 + period_ns);
  endtask

  task automatic csr_reset_assert();
    @(posedge csr_clk_out);
    #(0.1);
    csr_rst_n = 1'b0;
    csr_resets++;
    model.csr_reset();
  endtask

  task automatic csr_reset_release();
    @(posedge core_clk);
    #(0.1);
    csr_rst_n = 1'b1;
    csr_release_cycle = cycle;
  endtask

  // Pulses shorter than one core_clk cycle, wholly between two rising edges.
  // The handshakes must fall while the pulse lasts.
  task automatic core_reset_pulse();
    core_reset_assert();
    prev_vox_stall = 0;
    #(DRIVE_DELAY);
    if (s_evt_tready !== 1'b0 || m_vox_tvalid !== 1'b0)
      fail("s_evt_tready or m_vox_tvalid not low during a short core reset");
    #(SHORT_RESET_NS - DRIVE_DELAY);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic csr_reset_pulse();
    @(posedge core_clk);
    #(0.1);
    csr_rst_n = 1'b0;
    csr_resets++;
    model.csr_reset();
    #(DRIVE_DELAY);
    if (s_csr_awready !== 1'b0 || s_csr_wready !== 1'b0 || s_csr_arready !== 1'b0 ||
        s_csr_bvalid !== 1'b0 || s_csr_rvalid !== 1'b0)
      fail("AXI4-Lite ready or valid not low during a short csr reset");
    #(SHORT_RESET_NS - DRIVE_DELAY);
    csr_rst_n = 1'b1;
    csr_release_cycle = cycle;
  endtask

  // ==========================================================================
  // Closing checks
  // ==========================================================================

  // Closes the open window with a time jump, lets every tile out and compares
  // the counters with the model.
  task automatic close_and_drain();
    longint now;
    if (model.time_valid) begin
      now = (model.window_end + 64'd3 * model.active.window_us) & TIME_MASK;
      flush_words();
      put_time(now);
      flush_words();
    end
    if (npu_mode == 2)
      npu_mode = 0;
    wait_drained();
    if (model.outstanding_tiles() != 0)
      fail($sformatf("%0d tiles never sent", model.outstanding_tiles()));
    if (model.outstanding_ends() != 0)
      fail($sformatf("%0d end marks never sent", model.outstanding_ends()));
  endtask

  // Reads STATUS until IDLE is set. A read asked for more than 24 cycles
  // after the last stream transfer must already see it.
  task automatic check_idle(string what);
    logic [31:0] data;
    longint      asked;
    longint      last;
    for (int poll = 0; poll < 8; poll++) begin
      asked = cycle;
      last = last_vox_cycle > last_evt_cycle ? last_vox_cycle : last_evt_cycle;
      csr_read(REG_STATUS, data);
      if (data[3] === 1'b1)
        return;
      if (asked > last + 24) begin
        fail($sformatf("%s: STATUS.IDLE 0 in a read asked %0d cycles after the last stream transfer", what,
                       asked - last));
        return;
      end
    end
    fail($sformatf("%s: STATUS.IDLE never set", what));
  endtask

  task automatic expect_busy(string what);
    logic [31:0] data;
    csr_read(REG_STATUS, data);
    if (data[3] !== 1'b0)
      fail($sformatf("%s: STATUS.IDLE set", what));
  endtask

  task automatic check_counters();
    logic [31:0] data;
    check_idle("drained");
    for (int i = 0; i < COUNTERS; i++) begin
      csr_read(REG_EVENTS + 4 * i, data);
      if (i == CNT_DROPPED && model.bound_drop_limit > 0) begin
        if (data < model.counter[i] || data > model.counter[i] + model.bound_drop_limit)
          fail($sformatf("DROPPED reads %0d, outside %0d to %0d", data, model.counter[i],
                         model.counter[i] + model.bound_drop_limit));
      end else if (data !== 32'(model.counter[i]))
        fail($sformatf("counter 0x%03h reads %0d, model %0d", REG_EVENTS + 4 * i, data, model.counter[i]));
    end
    csr_check(REG_STATUS);
    if (model.time_valid)
      csr_check(REG_ACTIVE_WINDOW);
  endtask

  task automatic finish_run();
    if (model.errors > 0)
      fail($sformatf("%0d model errors, last: %s", model.errors, model.last_error));
    $display("RUN %s seed %0d: %0d cycles, %0d tiles, %0d windows, %0d errors",
             test_name, seed, cycle, tiles_received, model.window_number, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Directed tasks
  // ==========================================================================

  // Value of one bin of a stored tile, found by window and grid cell.
  function automatic int stored_bin(int window, int cx, int cy, int bin, output bit found);
    int key;
    int beat;
    int column;
    key = window * 4096 + (cy >> 4) * 64 + (cx >> 4);
    beat = (cy & 15) * 2 + ((cx & 15) >> 3);
    column = cx & 7;
    found = stored_tiles.exists(longint'(key) * TILE_BEATS + beat);
    if (!found)
      return 0;
    return int'($signed(stored_tiles[longint'(key) * TILE_BEATS + beat][32 * column + 8 * bin +: 8]));
  endfunction

  task automatic expect_bin(int window, int cx, int cy, int bin, int value, string what);
    bit found;
    int got;
    got = stored_bin(window, cx, cy, bin, found);
    if (!found)
      fail($sformatf("%s: tile of cell (%0d,%0d) of window %0d never arrived", what, cx, cy, window));
    else if (got != value)
      fail($sformatf("%s: cell (%0d,%0d) bin %0d of window %0d reads %0d, expected %0d",
                     what, cx, cy, bin, window, got, value));
  endtask

  // event at grid cell (cx, cy) with sixteenths 0 or 8 under the reset set
  function automatic int hd_x(int cx, int fx);
    return 2 * cx + (fx >= 8 ? 1 : 0);
  endfunction

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  // One window of random events over every stripe, biased to stripe edges,
  // tile corners and the grid's far edges.
  task automatic random_window(longint start, int window_us, int events, int budget, int pol_mode, int row_base,
                               int part_mask);
    cfg_t   cfg;
    longint now;
    int     cx;
    int     cy;
    int     fx;
    int     fy;
    int     x;
    int     y;
    int     part;
    int     kind;
    bit     taken;
    bit     positive;
    now = start;
    for (int n = 0; n < events; n++) begin
      cfg = next_cfg();
      now = now + rnd_range(0, (2 * window_us) / events);
      if (now >= start + window_us)
        now = start + window_us - 1;
      if (rnd() % 50 == 0) begin
        put_word({4'(rnd_range(2, 7)), 28'(rnd())});
        continue;
      end
      do
        part = rnd_range(0, PARTS - 1);
      while (!part_mask[part]);
      kind = rnd_range(0, 9);
      cx = part * STRIPE_COLS + rnd_range(0, STRIPE_COLS - 1);
      cy = row_base + rnd_range(0, 47);
      case (kind)
        0: cx = part * STRIPE_COLS + 79;
        1: begin
          cx = (cx & ~15) + 15;
          cy = (cy & ~15) + 15;
        end
        2: cy = GRID_ROWS - 1 - rnd_range(0, 1);
        3: cx = GRID_COLS - 1 - rnd_range(0, 1);
        default: ;
      endcase
      if (cy > GRID_ROWS - 1)
        cy = GRID_ROWS - 1;
      if (cx > GRID_COLS - 1)
        cx = GRID_COLS - 1;
      fx = rnd_range(0, 15);
      fy = rnd_range(0, 15);
      x = sensor_coord(cx, fx, cfg.crop_x, cfg.scale) + (rnd() % 40 == 0 ? 1500 : 0);
      y = sensor_coord(cy, fy, cfg.crop_y, cfg.scale);
      if (rnd() % 40 == 0)
        y = rnd_range(0, 2047);
      if (x > 2047)
        x = 2047;
      if (y > 2047)
        y = 2047;
      case (pol_mode)
        0: positive = rnd() % 2;
        1: positive = 1;
        default: positive = 0;
      endcase
      put_event_budget(positive, now, x, y, budget, taken);
    end
  endtask

  // Window A fills twelve tiles of one stripe, its top row last, so that row
  // spills into the other half and drains first. Window B writes that half
  // and closes while the row drains, and an event of window C closes it from
  // the same beat. C gets no slot in the stripe, because A and B still hold it.
  task automatic race_close(int part, int events, int delay);
    longint base;
    longint now;
    longint last;
    longint next;
    int     row;
    int     column;
    int     cx;
    int     cy;
    pace = 1;
    flush_words();
    base = ((model.window_end + model.active.window_us + 63) >> 6) << 6;
    put_time(base);
    flush_words();
    row = rnd_range(0, 19);
    column = STRIPE_COLS * part;
    for (int t = 0; t < 12; t++)
      for (int n = 0; n < 3; n++)
        put_event(rnd() % 2, base + 1 + t, hd_x(column + 16 * (t % 4) + rnd_range(0, 14), 8 * (n % 2)),
                  2 * (16 * (row + 2 - t / 4) + rnd_range(0, 14)) + n % 2);
    flush_words();

    pace = 0;
    now = base + model.active.window_us + 1;
    for (int n = 0; n < events; n++)
      put_event(rnd() % 2, now, hd_x(column + 16 * (n % 3) + rnd_range(0, 14), 8 * (n % 2)),
                2 * (16 * (row + 1) + rnd_range(0, 14)));
    flush_words();
    cycles(delay);

    // B's last event and C's first share one time word and one beat
    last = model.window_end - 1;
    next = model.window_end + 1;
    if ((last >> 6) != (next >> 6))
      fail("race: window B ends on a time word boundary");
    put_event(0, last, hd_x(column + 33, 8), 2 * (16 * (row + 1) + 7));
    flush_words();
    cx = column + 16 * rnd_range(0, 2) + rnd_range(0, 14);
    cy = 16 * (row + 1) + rnd_range(0, 14);
    model.held_window = model.window_number + 1;
    model.held_parts = 8'(1 << part);
    send_beat({event_word(1, int'(next & 63), hd_x(column + 70, 0), 2 * (16 * (row + 3) + 2)),
               event_word(1, int'(last & 63), hd_x(cx, 0), 2 * cy)});
    send_beat({event_word(0, int'(next & 63), hd_x(STRIPE_COLS * ((part + 4) % PARTS) + 20, 8), 2 * (16 * row + 5)),
               event_word(1, int'(next & 63), hd_x(column + 40, 8), 2 * (16 * row + 9))});
    model.held_window = -1;
    pace = 1;
  endtask

  // Hot cells on every stripe, rewritten with gaps of 0 to 3 cycles, so that
  // the bank forwarding at every reissue distance meets every macro.
  task automatic hot_windows(int windows, int spots);
    longint start;
    longint now;
    int     cx;
    int     cy;
    int     burst;
    logic [31:0] word [2];
    pace = 1;
    for (int w = 0; w < windows; w++) begin
      flush_words();
      start = model.window_end + 64;
      put_time(start);
      flush_words();
      for (int spot = 0; spot < spots; spot++) begin
        now = start + rnd_range(0, 900);
        // columns 0 and 1 or 2 and 3 mod 4, so two spots meet every bank
        cx = STRIPE_COLS * (spot % PARTS) + 4 * rnd_range(0, 19) + 2 * ((spot / PARTS) % 2);
        cy = rnd_range(0, GRID_ROWS - 2);
        burst = rnd_range(4, 9);
        send_beat({event_word(rnd() % 2, int'(now & 63), hd_x(cx, 8 * rnd_range(0, 1)), 2 * cy + rnd_range(0, 1)),
                   time_word(now)});
        sent_high = now >> 6;
        for (int n = 0; n < burst; n++) begin
          for (int lane = 0; lane < 2; lane++)
            word[lane] = (lane == 1 && rnd() % 2 == 0) ? PAD_WORD :
                         event_word(rnd() % 2, rnd_range(0, 63), hd_x(cx, 8 * rnd_range(0, 1)), 2 * cy + rnd_range(0, 1));
          send_beat({word[1], word[0]});
          cycles(rnd_range(0, 3));
        end
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained bank-disjoint pairs into stripe 3, across two window closes.
  task automatic run_workload();
    int     beats;
    longint now;
    longint start;
    int     cx0;
    int     cx1;
    int     cy0;
    int     cy1;
    int     fx0;
    int     fx1;
    int     events_per_kcycle;
    logic [31:0] word0;
    logic [31:0] word1;
    commit(0, 0, 128, 100);
    start = 64'h0_1000_0000;
    put_time(start);
    flush_words();
    beats = 16000;
    measure = 1;
    now = start;
    for (int n = 0; n < beats; n++) begin
      now = start + n / 64;
      // lane 0 on local columns 0 and 1 mod 4, lane 1 on 2 and 3
      cx0 = 240 + 4 * rnd_range(0, 15);
      cx1 = 240 + 4 * rnd_range(0, 15) + 2;
      cy0 = 160 + rnd_range(0, 30);
      cy1 = 160 + rnd_range(0, 30);
      fx0 = 8 * rnd_range(0, 1);
      fx1 = 8 * rnd_range(0, 1);
      word1 = event_word(rnd() % 2, int'(now & 63), hd_x(cx1, fx1), 2 * cy1 + rnd_range(0, 1));
      if ((now >> 6) != sent_high) begin
        word0 = time_word(now);
        sent_high = now >> 6;
      end else
        word0 = event_word(rnd() % 2, int'(now & 63), hd_x(cx0, fx0), 2 * cy0 + rnd_range(0, 1));
      send_beat({word1, word0});
    end
    measure = 0;
    close_and_drain();
    check_counters();
    if (measure_events > 0)
      events_per_kcycle = int'((measure_events * 1000) / (measure_last - measure_first + 1));
    else
      events_per_kcycle = 0;
    $display("FIGURE events_per_kcycle %0d", events_per_kcycle);
    $display("FIGURE drain_cycles_per_tile %0d", drain_cycles_max);
    $display("workload: %0d events in %0d cycles, %0d windows closed", measure_events,
             measure_last - measure_first + 1, model.counter[CNT_WINDOWS]);
    if (events_per_kcycle < 1990)
      fail($sformatf("events_per_kcycle %0d below 1990", events_per_kcycle));
    if (drain_cycles_max > 64 || drain_cycles_max == 0)
      fail($sformatf("drain_cycles_per_tile %0d not within 1 to 64", drain_cycles_max));
    if (model.counter[CNT_WINDOWS] < 2)
      fail("workload closed fewer than two windows");
  endtask

  // Bank-disjoint pairs into one tile of stripe 3, so that only the banks
  // limit the rate. The rate is recorded, not judged.
  task automatic run_hotstripe();
    int     beats;
    longint start;
    longint now;
    real    rate;
    logic [31:0] word [2];
    commit(0, 0, 128, 100);
    start = 64'h0_1000_0000;
    put_time(start);
    flush_words();
    beats = 2000;
    measure = 1;
    for (int n = 0; n < beats; n++) begin
      now = start + (n * 60) / beats;
      // tile (15, 10), lane 0 on local columns 0 and 1 mod 4, lane 1 on 2 and 3
      for (int lane = 0; lane < 2; lane++)
        word[lane] = event_word(rnd() % 2, int'(now & 63), hd_x(240 + 4 * rnd_range(0, 3) + 2 * lane, 8 * rnd_range(0, 1)),
                                2 * (160 + rnd_range(0, 14)) + rnd_range(0, 1));
      send_beat({word[1], word[0]});
    end
    measure = 0;
    close_and_drain();
    check_counters();
    rate = measure_events > 0 ? real'(measure_events) / real'(measure_last - measure_first + 1) : 0.0;
    $display("FIGURE hotstripe_rate %0.3f events a cycle at LANES = %0d", rate, LANES);
  endtask

  task automatic run_random();
    int     window_us;
    longint start;
    int     crop_x;
    int     crop_y;
    int     scale;
    logic [31:0] data;
    crop_x = rnd_range(0, 60);
    crop_y = rnd_range(0, 40);
    scale = rnd_range(100, 220);
    window_us = rnd_range(100, 400);
    commit(crop_x, crop_y, scale, window_us);
    npu_mode = 1;
    pace = 1;
    start = (longint'(rnd()) << 2) & TIME_MASK & ~64'h3F;
    sent_high = -1;
    put_time(start);
    for (int w = 0; w < 6; w++) begin
      random_window(start + w * window_us, window_us, 160, 8, 0, rnd_range(0, 300), 8'hFF);
      if (w == 2)
        csr_read(REG_EVENTS, data);
    end
    flush_words();
    close_and_drain();
    check_counters();
  endtask

  // The NPU stalls across five windows. Window 4 may not start while window 0
  // is still inside, so the input must stall. Windows n and n + 4 share their
  // tiles, so an event added under an aliased tag shows in the data. Windows
  // alternate between stripes 1 and 6, so no stripe ever holds three windows
  // and every tile stays exact.
  task automatic run_backpressure();
    longint start;
    int     window_us;
    int     stall_run;
    int     taken_before_hold;
    bit     held;
    bit     watch_done;
    bit     positive;
    bit     taken;
    int     cx;
    int     cy;
    window_us = 100;
    watch_done = 0;
    held = 0;
    commit(0, 0, 128, window_us);
    start = 64'h0_0200_0000;
    sent_high = -1;
    npu_mode = 2;
    put_time(start);
    for (int w = 0; w < 8; w++) begin
      positive = (w % 4) < 2;
      for (int n = 0; n < 60; n++) begin
        cx = (w % 2 == 0 ? 80 : 480) + 16 * rnd_range(0, 3) + rnd_range(0, 13);
        cy = 32 * (w % 4) + rnd_range(0, 13);
        if (w == 4 && n == 0) begin
          fork
            begin
              stall_run = 0;
              taken_before_hold = 0;
              for (int k = 0; k < 8000 && !held; k++) begin
                @(pre_edge);
                if (s_evt_tvalid === 1'b1 && s_evt_tready === 1'b0)
                  stall_run++;
                else
                  stall_run = 0;
                if (evt_accepted && stall_run == 0)
                  taken_before_hold++;
                held = stall_run >= 2000;
              end
              npu_mode = 1;
              watch_done = 1;
            end
          join_none
        end
        put_event_budget(positive, start + w * window_us + n, hd_x(cx, rnd_range(0, 1) * 8),
                         2 * cy + rnd_range(0, 1), 6, taken);
      end
    end
    flush_words();
    while (!watch_done)
      cycles(1);
    if (!held)
      fail("input never held while window 0 was stalled inside the block");
    $display("backpressure: %0d beats taken from the start of window 4 until the hold", taken_before_hold);
    npu_mode = 1;
    pace = 1;
    for (int w = 8; w < 10; w++)
      random_window(start + w * window_us, window_us, 80, 8, 0, 100, 8'hFF);
    flush_words();

    // Empty windows past number 255 behind long stalls. Time words 128 us
    // apart close one window each, and a fifth window waits for the oldest
    // end mark while the NPU is stalled.
    pace = 0;
    start = ((model.window_end + 63) >> 6) << 6;
    for (int k = 0; k < 270; k++) begin
      if (k % 90 == 0) begin
        npu_mode = 2;
        fork
          begin
            cycles(1500);
            npu_mode = 1;
          end
        join_none
      end
      put_time(start + 128 * k);
    end
    flush_words();
    close_and_drain();
    check_counters();
    if (model.last_end_window < 256)
      fail($sformatf("last end mark was of window %0d, not past 255", model.last_end_window));
    if (ends_received != model.counter[CNT_WINDOWS])
      fail($sformatf("%0d end marks for %0d windows", ends_received, model.counter[CNT_WINDOWS]));
  endtask

  // Slot exhaustion with SPILL 1 and 0, and a third window behind a stall.
  task automatic run_drops();
    longint start;
    longint now;
    logic [31:0] data;
    start = 64'h0_0040_0000;
    sent_high = -1;
    pace = 1;
    put_time(start);

    // window 0: twenty tiles of stripe 2, sixteen get slots
    for (int rep = 0; rep < 2; rep++)
      for (int t = 0; t < 20; t++)
        put_event(1, start + 10 * rep + t / 4, hd_x(160 + 16 * (t % 5) + 3, 0), 2 * (16 * (t / 5) + 4));
    flush_words();
    put_time(start + 1000);
    flush_words();
    wait_drained();

    // window 1: SPILL 0 leaves eight slots of half 1
    csr_write(REG_CTRL, 32'h0);
    cycles(20);
    for (int t = 0; t < 10; t++)
      put_event(0, start + 1000 + 5 * t, hd_x(400 + 16 * (t % 5) + 5, 8), 2 * (16 * (t / 5) + 40) + 1);
    flush_words();
    // allocation lags the port by the pipeline, so SPILL returns to 1 only
    // once the window has closed and drained
    put_time(start + 2000);
    flush_words();
    wait_drained();
    csr_write(REG_CTRL, 32'h1);
    cycles(20);

    // windows 2 and 3 hold all of stripe 4 while the NPU stalls
    npu_mode = 2;
    pace = 0;
    for (int w = 2; w < 5; w++) begin
      if (w == 4)
        model.bound_mode = 1;
      for (int t = 0; t < 8; t++)
        put_event(1, start + 1000 * w + t, hd_x(320 + 16 * (t % 4) + 1, 0), 2 * (16 * (t / 4) + 100));
      flush_words();
      put_time(start + 1000 * (w + 1));
      flush_words();
    end
    cycles(200);
    expect_busy("windows 2 to 4 behind the stalled NPU");
    npu_mode = 0;
    wait_drained();
    model.bound_mode = 0;

    // windows 5 and 6 hold stripe 3 while the NPU stalls, so window 7 gets
    // no slot there but does in stripes 5 and 6
    npu_mode = 2;
    for (int t = 0; t < 3; t++)
      put_event(1, start + 5000 + t, hd_x(240 + 16 * t + 4, 0), 2 * 200);
    put_event(1, start + 5010, hd_x(400 + 6, 0), 2 * 70);
    for (int t = 0; t < 3; t++)
      put_event(0, start + 6000 + t, hd_x(244 + 16 * t, 8), 2 * 230);
    put_event(1, start + 6010, hd_x(250, 0), 2 * 201);
    model.held_window = model.window_number + 1;
    model.held_parts = 8'b0000_1000;
    for (int t = 0; t < 4; t++) begin
      put_event(t % 2, start + 7000 + t, hd_x(240 + 16 * t + 9, 8), 2 * (120 + 16 * t));
      put_event(1, start + 7000 + t, hd_x(400 + 16 * t + 1, 0), 2 * 70);
      put_event(0, start + 7000 + t, hd_x(480 + 16 * t + 2, 0), 2 * 90);
    end
    flush_words();
    put_time(start + 8000);
    flush_words();
    cycles(100);
    npu_mode = 0;
    wait_drained();
    model.held_window = -1;
    pace = 1;

    // Last free slots against several new tiles. Window 8 leaves two slots
    // of stripe 6 for a footprint on the corner of four new tiles, so only
    // the tiles of its top row get them.
    now = model.window_start + 64;
    for (int t = 0; t < 14; t++)
      put_event(1, now + t, hd_x(480 + 16 * (t % 5) + 3, 0), 2 * (16 * (t / 5) + 4));
    put_event(1, now + 20, hd_x(511, 8), 2 * 95 + 1);
    flush_words();
    put_time(model.window_end + 64);
    flush_words();
    wait_drained();

    // window 9 leaves one slot for a beat whose two lanes each need a new tile
    now = model.window_start + 64;
    for (int t = 0; t < 15; t++)
      put_event(0, now + t, hd_x(480 + 16 * (t % 5) + 6, 8), 2 * (16 * (t / 5) + 8));
    flush_words();
    put_time(now + 20);
    flush_words();
    send_beat({event_word(1, int'((now + 20) & 63), hd_x(480 + 16 * 2 + 5, 0), 2 * (16 * 4 + 2)),
               event_word(1, int'((now + 20) & 63), hd_x(480 + 16 * 1 + 5, 0), 2 * (16 * 4 + 2))});
    close_and_drain();
    check_counters();
    csr_read(REG_DROPPED, data);
    $display("drops: DROPPED %0d, model without the stalled window %0d", data, model.counter[CNT_DROPPED]);
  endtask

  // Grid edges, masked cells, neighbor copies and off-grid events.
  task automatic run_edges();
    longint start;
    longint now;
    int     windows;
    store_tiles = 1;
    pace = 1;
    start = 64'h0_0100_0000;
    sent_high = -1;
    put_time(start);
    now = start;

    // window 0: far corner and edges at SCALE 128
    put_event(1, now, 1279, 719);
    put_event(1, now, 1278, 718);
    put_event(1, now + 1, 1278, 100);
    put_event(0, now + 2, 1279, 101);
    put_event(1, now + 3, 600, 719);
    put_event(0, now + 4, 601, 718);
    put_event(1, now + 5, 1280, 10);
    put_event(1, now + 5, 10, 720);
    for (int k = 0; k < 7; k++) begin
      put_event(1, now + 6 + k, hd_x(80 * k + 79, 8), 2 * (20 + k) + 1);
      put_event(0, now + 6 + k, hd_x(80 * k + 79, 0), 2 * (40 + k));
    end
    put_event(1, now + 20, hd_x(15, 8), 2 * 15 + 1);
    put_event(1, now + 5, hd_x(639, 8), 2 * 200 + 1);
    flush_words();

    // window 1: crop and scale move the grid's edges
    csr_write(REG_CROP_X, 100);
    csr_write(REG_CROP_Y, 50);
    csr_write(REG_SCALE, 200);
    csr_write(REG_CTRL, 32'h101);
    cycles(120);
    now = start + 1000;
    put_event(1, now, 99, 60);
    put_event(1, now, 100, 49);
    put_event(1, now + 1, 100, 50);
    put_event(0, now + 2, 100 + (640 * 256) / 200 - 1, 50 + (360 * 256) / 200 - 1);
    put_event(1, now + 3, 100 + (640 * 256) / 200, 60);
    put_event(1, now + 4, 300, 50 + (360 * 256) / 200);
    put_event(1, now + 5, 100 + (80 * 256) / 200 - 1, 70);
    flush_words();

    // window 2: SCALE 0 puts everything on cell (0, 0)
    csr_write(REG_SCALE, 0);
    csr_write(REG_CTRL, 32'h101);
    cycles(120);
    now = start + 2000;
    put_event(1, now, 500, 500);
    put_event(1, now + 1, 2047, 2047);
    put_event(0, now + 2, 99, 60);
    flush_words();
    csr_write(REG_CROP_X, 0);
    csr_write(REG_CROP_Y, 0);
    csr_write(REG_SCALE, 128);
    csr_write(REG_CTRL, 32'h101);
    cycles(120);
    put_time(start + 3000);
    flush_words();
    close_and_drain();
    check_counters();

    // masked cells never appear and row 22 reads zero past row 359
    expect_bin(0, 639, 359, 0, 10, "corner events at (1279, 719) and (1278, 718)");
    expect_bin(0, 639, 359, 1, 0, "corner events, second bin");
    for (int bin = 0; bin < 4; bin++)
      for (int cx = 624; cx < 640; cx++)
        for (int cy = 360; cy < 368; cy++)
          expect_bin(0, cx, cy, bin, 0, "row past 359");
    expect_bin(0, 79, 20, 0, 2, "stripe 0 edge owner");
    expect_bin(0, 80, 20, 0, 2, "stripe 0 edge neighbor");
    expect_bin(0, 80, 21, 0, 2, "stripe 0 edge neighbor, lower row");
    expect_bin(0, 559, 27, 0, 2, "stripe 6 edge owner");
    expect_bin(0, 560, 27, 0, 2, "stripe 6 edge neighbor");
    expect_bin(0, 79, 40, 0, -8, "stripe 0 edge, full weight");
    expect_bin(0, 640 - 1, 201, 0, 2, "column 639, lower row");
    expect_bin(2, 0, 0, 0, 16, "SCALE 0 folds onto cell 0");
  endtask

  // Sixteen and more full-weight events each way on one bin.
  task automatic run_saturation();
    longint start;
    store_tiles = 1;
    pace = 1;
    start = 64'h0_0300_0000;
    sent_high = -1;
    put_time(start);
    for (int n = 0; n < 20; n++) begin
      put_event(1, start + 1, hd_x(100, 0), 2 * 50);
      put_event(0, start + 1, hd_x(102, 0), 2 * 50);
    end
    for (int n = 0; n < 16; n++) begin
      put_event(1, start + 2, hd_x(104, 0), 2 * 50);
      put_event(0, start + 2, hd_x(106, 0), 2 * 50);
    end
    for (int n = 0; n < 15; n++)
      put_event(1, start + 3, hd_x(108, 0), 2 * 50);
    for (int n = 0; n < 18; n++)
      put_event(1, start + 4, hd_x(110, 0), 2 * 50);
    for (int n = 0; n < 2; n++)
      put_event(0, start + 5, hd_x(110, 0), 2 * 50);
    for (int n = 0; n < 17; n++)
      put_event(0, start + 6, hd_x(112, 0), 2 * 50);
    put_event(1, start + 7, hd_x(112, 0), 2 * 50);
    flush_words();
    put_time(start + 1000);
    for (int n = 0; n < 40; n++)
      put_event(n % 3 != 0, start + 1000 + n, hd_x(300 + n % 5, 8), 2 * (200 + n % 3) + 1);
    flush_words();
    close_and_drain();
    check_counters();
    expect_bin(0, 100, 50, 0, 127, "20 positive");
    expect_bin(0, 102, 50, 0, -128, "20 negative");
    expect_bin(0, 104, 50, 0, 127, "16 positive");
    expect_bin(0, 106, 50, 0, -128, "16 negative");
    expect_bin(0, 108, 50, 0, 120, "15 positive");
    expect_bin(0, 110, 50, 0, 111, "saturate then subtract");
    expect_bin(0, 112, 50, 0, -120, "saturate then add");

    hot_windows(6, 32);
    close_and_drain();
    check_counters();
  endtask

  // Time before the first time word, jumps, the 34-bit wrap, other types.
  task automatic run_time();
    longint start;
    longint now;
    store_tiles = 1;
    pace = 1;
    sent_high = -1;

    // no time yet: events are counted and dropped
    put_word(event_word(1, 5, 200, 200));
    put_word(32'h2000_0001);
    put_word(event_word(0, 6, 210, 200));
    put_word(32'hF123_4567);
    put_word(32'h7FFF_FFFF);
    put_word(32'h9000_0000);
    flush_words();
    cycles(10);
    csr_check(REG_STATUS);

    // window 0 ends 24 us before the wrap, window 1 runs across it
    start = TIME_MASK + 1 - 1024;
    put_time(start);
    put_event(1, start + 10, 400, 400);
    put_event(1, start + 990, 402, 400);
    put_event(1, (start + 1000) & TIME_MASK, 404, 400);
    put_event(0, (start + 1030) & TIME_MASK, 406, 400);
    put_event(1, (start + 1500) & TIME_MASK, 408, 400);
    put_event(1, (start + 1999) & TIME_MASK, 410, 400);
    // an older time is clamped to the window start
    put_time((start + 900) & TIME_MASK);
    put_event(1, (start + 901) & TIME_MASK, 412, 401);
    flush_words();
    // a time word past the end starts window 2 at the end
    put_time((start + 2000) & TIME_MASK);
    put_event(0, (start + 2001) & TIME_MASK, 414, 403);
    flush_words();

    // a jump of 5.5 windows starts the next window at the new time
    now = (start + 3000 + 5500) & TIME_MASK;
    put_event(1, now + 3, 500, 300);
    put_event(1, now + 500, 502, 300);
    flush_words();
    // a jump of less than a window past the end starts at the end
    now = (now + 3 + 1000 + 400) & TIME_MASK;
    put_event(1, now, 504, 300);
    put_event(0, now + 100, 506, 300);
    flush_words();
    // empty windows close once each
    put_time((now + 5000) & TIME_MASK);
    put_time((now + 9000) & TIME_MASK);
    flush_words();
    put_event(1, (now + 9010) & TIME_MASK, 508, 300);
    flush_words();
    close_and_drain();
    check_counters();
    $display("time: %0d windows closed", model.counter[CNT_WINDOWS]);
  endtask

  // Staged registers, commit timing, clamps and responses.
  task automatic run_config();
    longint start;
    longint now;
    logic [31:0] data;
    int     resp;
    bit     lost;
    store_tiles = 1;
    pace = 1;
    sent_high = -1;

    // register reset values and access rules
    csr_check(REG_ID);
    csr_check(REG_CTRL);
    csr_check(REG_STATUS);
    csr_check(REG_CROP_X);
    csr_check(REG_SCALE);
    csr_check(REG_WINDOW_US);
    csr_check(REG_ACTIVE_WINDOW);
    csr_write(REG_ID, 32'h1234_5678);
    csr_check(REG_ID);
    csr_write(REG_EVENTS, 32'h55);
    csr_check(REG_EVENTS);
    csr_write('h0F0, 32'h77);
    csr_expect_value('h0F0, 32'h0);
    csr_expect_value('hFFC, 32'h0);
    csr_write(REG_CROP_X, 32'h0000_0123, 4'b0011);
    csr_check(REG_CROP_X);
    csr_write(REG_CROP_X, 32'hFFFF_F7FF);
    csr_check(REG_CROP_X);
    csr_expect_value(REG_CROP_X | 3, 32'h7FF);
    csr_write(REG_WINDOW_US, 50);
    csr_check(REG_WINDOW_US);
    csr_write(REG_WINDOW_US, 12000);
    csr_check(REG_WINDOW_US);
    csr_write(REG_WINDOW_US, 16383);
    csr_check(REG_WINDOW_US);
    csr_write(REG_SCALE, 32'hFFFF_FFFF);
    csr_check(REG_SCALE);

    // a write and a read offered together: the read sees the write
    fork
      begin
        csr_write_raw(REG_CROP_Y, 32'h0000_0155, 4'hF, resp, lost);
        void'(model.csr_write(REG_CROP_Y, 32'h155, 4'hF));
      end
      begin
        csr_read_raw(REG_CROP_Y, data, resp, lost);
        if (data !== 32'h155)
          fail($sformatf("read beside a write to CROP_Y gave 0x%03h", data));
      end
    join

    // responses held while bready and rready are low
    s_csr_bready = 1'b0;
    s_csr_rready = 1'b0;
    fork
      begin
        repeat (6)
          csr_edge();
        #(DRIVE_DELAY);
        s_csr_bready = 1'b1;
        s_csr_rready = 1'b1;
      end
      csr_write(REG_CROP_Y, 0);
    join
    s_csr_rready = 1'b0;
    fork
      begin
        repeat (5)
          csr_edge();
        #(DRIVE_DELAY);
        s_csr_rready = 1'b1;
      end
      csr_check(REG_CROP_Y);
    join

    // queued writes, data ahead of the addresses
    csr_write_queue('{REG_CROP_X, REG_CROP_Y, REG_SCALE, REG_WINDOW_US},
                    '{32'h2A1, 32'h0F3, 32'h1C5, 32'd777}, '{4'hF, 4'hF, 4'hF, 4'hF});
    csr_check(REG_CROP_X);
    csr_check(REG_CROP_Y);
    csr_check(REG_SCALE);
    csr_check(REG_WINDOW_US);
    csr_write_queue('{REG_CROP_X, REG_CROP_Y, REG_SCALE}, '{32'h5, 32'h0, 32'h40}, '{4'h3, 4'hF, 4'hF});
    csr_check(REG_CROP_X);
    csr_check(REG_CROP_Y);
    csr_check(REG_SCALE);

    // back to the reset set, committed
    csr_write(REG_CROP_X, 0);
    csr_write(REG_SCALE, 128);
    csr_write(REG_WINDOW_US, 1000);
    csr_write(REG_CTRL, 32'h101);
    cycles(120);

    // window 0 under the reset set
    start = 64'h0_0500_0000;
    put_time(start);
    put_event(1, start + 100, 300, 300);

    // a window start between two writes applies nothing
    csr_write(REG_CROP_X, 40);
    cycles(40);
    put_event(1, start + 1100, 300, 300);
    flush_words();
    csr_check(REG_STATUS);
    csr_write(REG_CROP_Y, 20);
    csr_write(REG_SCALE, 192);
    csr_write(REG_WINDOW_US, 300);
    put_event(1, start + 1200, 302, 300);
    flush_words();

    // a later commit replaces a pending one
    csr_write(REG_CTRL, 32'h101);
    csr_write(REG_WINDOW_US, 200);
    csr_write(REG_CTRL, 32'h101);
    cycles(120);
    csr_check(REG_STATUS);
    put_event(1, start + 1300, 304, 300);
    put_event(0, start + 1900, 306, 300);
    flush_words();
    csr_check(REG_ACTIVE_WINDOW);

    // the closing event is off the grid under the new crop
    put_event(1, start + 2000, 30, 300);
    put_event(1, start + 2000, 300, 300);
    put_event(0, start + 2001, 302, 302);
    flush_words();
    cycles(20);
    csr_check(REG_STATUS);
    csr_check(REG_ACTIVE_WINDOW);
    put_event(1, start + 2150, 400, 200);
    flush_words();

    // the next window with a commit that lands between two events
    csr_write(REG_SCALE, 256);
    csr_write(REG_CTRL, 32'h101);
    cycles(120);
    put_event(1, start + 2199, 400, 200);
    put_event(1, start + 2200, 400, 200);
    put_event(0, start + 2201, 401, 201);
    flush_words();
    close_and_drain();
    check_counters();
  endtask

  // A core reset in mid-traffic, with the registers polled throughout.
  task automatic run_core_reset();
    longint start;
    bit     stop_poll;
    int     polls;
    commit(0, 0, 128, 300);
    start = 64'h0_0700_0000;
    sent_high = -1;
    pace = 1;
    put_time(start);
    random_window(start, 300, 120, 8, 0, 0, 8'hFF);
    random_window(start + 300, 300, 120, 8, 0, 150, 8'hFF);
    flush_words();
    pace = 0;

    // let window 0 end, then close window 1 and wait for its drain to start
    wait_drained();
    put_time(start + 700);
    flush_words();
    while (m_vox_tvalid !== 1'b1)
      cycles(1);
    cycles(5);

    // window 0 has ended, and window 1 is cut in its drain
    if (end_numbers.size() != 1 || end_numbers[0] != 0)
      fail($sformatf("%0d end marks before the core reset, expected window 0 alone", end_numbers.size()));

    // a beat is offered across the reset and until the port is ready again
    stop_poll = 0;
    polls = 0;
    s_evt_tdata = {event_word(1, 1, 10, 10), event_word(0, 2, 12, 12)};
    s_evt_tvalid = 1'b1;
    fork
      begin
        core_reset_assert();
        cycles(30);
        csr_write(REG_WINDOW_US, 250);
        csr_write(REG_CTRL, 32'h101);
        cycles(10);
        core_reset_release();
        cycles(300);
        stop_poll = 1;
      end
      begin
        while (core_rst_n === 1'b1)
          cycles(1);
        forever begin
          @(pre_edge);
          if (evt_accepted && core_rst_n === 1'b1)
            break;
        end
        @(posedge core_clk);
        #(DRIVE_DELAY);
        s_evt_tvalid = 1'b0;
        if (cycle - core_release_cycle < 128)
          fail($sformatf("beat taken %0d cycles after the core reset", cycle - core_release_cycle));
      end
      begin
        cycles(2);
        while (!stop_poll) begin
          csr_check(REG_ID);
          if (core_rst_n === 1'b0) begin
            csr_expect_value(REG_STATUS, 32'h0, 32'h4);
            csr_expect_value(REG_EVENTS, 32'h0);
          end
          polls++;
        end
      end
    join
    if (polls < 10)
      fail($sformatf("only %0d register polls during the core reset", polls));
    csr_expect_value(REG_STATUS, 32'h4, 32'h4);
    csr_check(REG_EVENTS);
    csr_check(REG_NO_TIME);

    // time restarts at the first time word, and the committed set is taken
    pace = 1;
    start = 64'h0_0000_0800;
    put_word(event_word(1, 3, 20, 20));
    put_time(start);
    random_window(start, 250, 100, 8, 0, 200, 8'hFF);
    random_window(start + 250, 250, 100, 8, 0, 10, 8'hFF);
    flush_words();
    csr_check(REG_ACTIVE_WINDOW);
    close_and_drain();
    check_counters();

    // numbering restarts at 0, and the cut windows never end
    if (end_numbers.size() != 1 + model.counter[CNT_WINDOWS])
      fail($sformatf("%0d end marks for 1 + %0d windows", end_numbers.size(), model.counter[CNT_WINDOWS]));
    for (int i = 1; i < end_numbers.size(); i++)
      if (end_numbers[i] != i - 1)
        fail($sformatf("end mark %0d after the core reset is of window %0d", i - 1, end_numbers[i]));

    // a pulse shorter than a cycle cuts the next drain
    pace = 1;
    start = (model.window_end + 64'd4 * model.active.window_us) & TIME_MASK;
    put_time(start);
    flush_words();
    wait_drained();
    end_numbers.delete();
    random_window(start, 250, 100, 8, 0, 100, 8'hFF);
    flush_words();
    pace = 0;
    put_time(start + 600);
    flush_words();
    while (m_vox_tvalid !== 1'b1)
      cycles(1);
    cycles(3);
    core_reset_pulse();
    cycles(200);
    if (end_numbers.size() != 0)
      fail($sformatf("%0d end marks of a window cut by the short core reset", end_numbers.size()));
    csr_expect_value(REG_STATUS, 32'h4, 32'h4);
    csr_check(REG_EVENTS);

    pace = 1;
    start = 64'h0_0000_0400;
    put_time(start);
    random_window(start, 250, 100, 8, 0, 30, 8'hFF);
    flush_words();
    close_and_drain();
    check_counters();
    if (end_numbers.size() != model.counter[CNT_WINDOWS])
      fail($sformatf("%0d end marks for %0d windows after the short core reset", end_numbers.size(),
                     model.counter[CNT_WINDOWS]));
    foreach (end_numbers[i])
      if (end_numbers[i] != i)
        fail($sformatf("end mark %0d after the short core reset is of window %0d", i, end_numbers[i]));
  endtask

  // A csr reset in mid-traffic: the core keeps its set and its counters.
  task automatic run_csr_reset();
    longint start;
    logic [31:0] data;
    int     resp;
    bit     lost;
    commit(8, 4, 160, 200);
    start = 64'h0_0900_0000;
    sent_high = -1;
    pace = 1;
    put_time(start);
    flush_words();

    // a pending commit that the reset must cancel before any window start
    csr_write(REG_WINDOW_US, 500);
    csr_write(REG_CTRL, 32'h101);
    fork
      begin
        random_window(start, 200, 150, 8, 0, 20, 8'hFF);
        random_window(start + 200, 200, 150, 8, 0, 120, 8'hFF);
        random_window(start + 400, 200, 100, 8, 0, 200, 8'hFF);
      end
      begin
        cycles(10);
        s_csr_awaddr = REG_CROP_X;
        s_csr_wdata = 32'h33;
        s_csr_wstrb = 4'hF;
        s_csr_araddr = REG_SCALE;
        csr_edge();
        #(DRIVE_DELAY);
        s_csr_awvalid = 1'b1;
        s_csr_wvalid = 1'b1;
        s_csr_arvalid = 1'b1;
        csr_reset_assert();
        if (model.window_number != 0)
          fail("window closed before the csr reset");
        repeat (20)
          csr_edge();
        #(DRIVE_DELAY);
        s_csr_awvalid = 1'b0;
        s_csr_wvalid = 1'b0;
        s_csr_arvalid = 1'b0;
        csr_reset_release();
        // an access offered in the first cycle after the release
        csr_read_raw(REG_SCALE, data, resp, lost);
        if (lost || resp != RESP_OKAY || data !== 32'd128)
          fail($sformatf("first read after csr reset gave 0x%08h, response %0d", data, resp));
        csr_check(REG_CTRL);
        csr_check(REG_STATUS);
        csr_check(REG_CROP_X);
        csr_check(REG_WINDOW_US);
        csr_check(REG_ACTIVE_WINDOW);
      end
    join
    flush_words();
    close_and_drain();
    check_counters();

    // a pulse shorter than a cycle drops a staged value and keeps the core's set
    csr_write(REG_CROP_X, 32'h21);
    csr_reset_pulse();
    csr_read_raw(REG_CROP_X, data, resp, lost);
    if (lost || resp != RESP_OKAY || data !== 32'd0)
      fail($sformatf("first read after a short csr reset gave 0x%08h, response %0d", data, resp));
    csr_check(REG_CTRL);
    csr_check(REG_STATUS);
    csr_check(REG_WINDOW_US);
    csr_check(REG_ACTIVE_WINDOW);
    check_counters();
  endtask

  // Review findings that need a directed case.
  task automatic run_directed();
    longint start;
    longint now;
    bit     taken;
    int     delay;
    store_tiles = 1;
    pace = 1;
    start = 64'h0_0B00_0000;
    sent_high = -1;
    put_time(start);

    // exact split: halfway in x and y at a quarter of a time bin
    put_event(1, start + 84, hd_x(50, 8), 2 * 60 + 1);

    // one hot pixel reissued one, two and three cycles apart
    for (int gap = 0; gap < 4; gap++) begin
      put_event(1, start + 10, hd_x(200, 0), 2 * 30);
      flush_words();
      cycles(gap);
    end
    for (int gap = 0; gap < 4; gap++) begin
      put_event(0, start + 11, hd_x(201, 8), 2 * 30);
      flush_words();
      cycles(gap);
    end
    // two lanes on one cell, and on two cells of one word
    put_event(1, start + 12, hd_x(210, 0), 2 * 31);
    put_event(1, start + 12, hd_x(210, 0), 2 * 31);
    put_event(1, start + 13, hd_x(216, 0), 2 * 33);
    put_event(0, start + 13, hd_x(220, 0), 2 * 33);
    for (int n = 0; n < 12; n++) begin
      put_event(n % 2, start + 14, hd_x(224 + 4 * (n % 2), 0), 2 * 34);
      if (n % 3 == 0) begin
        flush_words();
        cycles(n % 4);
      end
    end
    flush_words();
    cycles(40);
    expect_busy("window 0 open with its tiles in slots");

    // window 1: twelve tiles of stripe 2, the first in raster order spilled
    // into the other half, so that their drain meets window 2's events
    put_time(start + 1000);
    for (int t = 0; t < 12; t++)
      for (int n = 0; n < 4; n++)
        put_event(t % 2, start + 1000 + t, hd_x(160 + 16 * (t % 4) + 2 * n, 0), 2 * (16 * (2 - t / 4) + 3));
    flush_words();
    wait_drained();

    // window 2 fills the spilled half on the same banks while window 1 drains
    npu_mode = 1;
    npu_ready_pct = 50;
    pace = 0;
    put_time(start + 2000);
    for (int n = 0; n < 600; n++)
      put_event(n % 2, start + 2000 + n / 4, hd_x(160 + 16 * (n % 4) + 2 * (n % 7), 8 * (n % 2)),
                2 * (100 + n % 5) + (n % 2));
    flush_words();
    pace = 1;
    npu_ready_pct = 70;
    close_and_drain();
    check_counters();

    // expected split 1 2 / 0 1 per column, independent of the model
    expect_bin(0, 50, 60, 0, 1, "split, bin 0, top");
    expect_bin(0, 50, 61, 0, 2, "split, bin 0, bottom");
    expect_bin(0, 51, 60, 0, 1, "split, bin 0, right top");
    expect_bin(0, 51, 61, 0, 2, "split, bin 0, right bottom");
    expect_bin(0, 50, 60, 1, 0, "split, bin 1, top");
    expect_bin(0, 50, 61, 1, 1, "split, bin 1, bottom");
    expect_bin(0, 51, 61, 1, 1, "split, bin 1, right bottom");
    expect_bin(0, 200, 30, 0, 32, "hot pixel, four full weights");
    expect_bin(0, 210, 31, 0, 16, "two lanes on one cell");

    // Close markers that wait behind a drain clash. The drain reads about
    // two cycles in three, so each stripe gets three closes one cycle apart.
    for (int rep = 0; rep < 8; rep++) begin
      delay = rnd_range(10, 80);
      for (int shift = 0; shift < 3; shift++)
        race_close((3 * rep + 1) % PARTS, rnd_range(2, 30), delay + shift);
    end
    close_and_drain();
    check_counters();

    // SPILL 0 with window n + 1 kept out of stripe 5, so window n + 2 takes
    // the half, and at one lane the quarter, that window n drains from
    csr_write(REG_CTRL, 32'h0);
    cycles(20);
    now = model.window_start + 64;
    for (int n = 0; n < 8; n++)
      put_event(n % 2, now + n, hd_x(400 + 16 * (n % 2) + 3, 8 * (n % 2)), 2 * (16 * 10 + 4 + n));
    flush_words();
    npu_mode = 2;
    pace = 0;
    put_time(model.window_end + 64);
    flush_words();
    put_event(1, model.window_start + 70, hd_x(100, 0), 2 * 50);
    flush_words();
    put_time(model.window_end + 64);
    flush_words();
    now = model.window_start + 64;
    for (int n = 0; n < 440; n++) begin
      if (n == 40)
        npu_mode = 0;
      put_event(n % 3 != 0, now + n / 8, hd_x(400 + 3 + n % 11, 8 * (n % 2)), 2 * (16 * 12 + n % 13) + n % 2);
    end
    flush_words();
    pace = 1;
    close_and_drain();
    csr_write(REG_CTRL, 32'h1);
    cycles(20);
    check_counters();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng_state == 0)
      rng_state = 1;
    cycle = 0;
    errors = 0;
    model = new();
    csr_ticket_next = 0;
    csr_ticket_serving = 0;
    started = 0;
    $timeformat(-9, 3, " ns", 0);
    pace = 0;
    have_half = 0;
    sent_high = -1;
    beat_index = 0;
    tiles_received = 0;
    ends_received = 0;
    last_tile_cycle = 0;
    stalled_since_tile = 0;
    last_vox_cycle = 0;
    last_evt_cycle = 0;
    drain_cycles_max = 0;
    store_tiles = 0;
    measure = 0;
    measure_events = 0;
    csr_resets = 0;
    prev_vox_stall = 0;
    core_release_cycle = 0;
    csr_release_cycle = 0;
    fork
      run_clock();
    join_none
    power_on();
    csr_check(REG_ID);
    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "backpressure": run_backpressure();
      "drops":        run_drops();
      "edges":        run_edges();
      "saturation":   run_saturation();
      "time":         run_time();
      "config":       run_config();
      "core_reset":   run_core_reset();
      "csr_reset":    run_csr_reset();
      "directed":     run_directed();
      "hotstripe":    run_hotstripe();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
