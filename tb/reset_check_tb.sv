// ============================================================================
// reset_check_tb.sv : four-state reset check of vgb_top
// ============================================================================

module reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'bx;
  logic          csr_rst_n = 1'bx;
  logic [63:0]   s_evt_tdata;
  logic          s_evt_tvalid;
  wire           s_evt_tready;
  wire  [255:0]  m_vox_tdata;
  wire           m_vox_tvalid;
  logic          m_vox_tready;
  wire           m_vox_tlast;
  wire  [23:0]   m_vox_tuser;
  wire           csr_clk_out;
  logic [11:0]   s_csr_awaddr;
  logic          s_csr_awvalid;
  wire           s_csr_awready;
  logic [31:0]   s_csr_wdata;
  logic [3:0]    s_csr_wstrb;
  logic          s_csr_wvalid;
  wire           s_csr_wready;
  wire  [1:0]    s_csr_bresp;
  wire           s_csr_bvalid;
  logic          s_csr_bready;
  logic [11:0]   s_csr_araddr;
  logic          s_csr_arvalid;
  wire           s_csr_arready;
  wire  [31:0]   s_csr_rdata;
  wire  [1:0]    s_csr_rresp;
  wire           s_csr_rvalid;
  logic          s_csr_rready;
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

  // The divider's gate output is csr_clk. The netlist keeps the gate under
  // its flattened RTL name.
  wire csr_clk;

`ifdef RESET_CHECK_NETLIST
  assign csr_clk = dut.\u_clk_rst.u_csr_gate.u_icg .GCLK;
`else
  assign csr_clk = dut.u_clk_rst.csr_clk;
`endif

  // ==========================================================================
  // Watched outputs
  // ==========================================================================

  typedef enum int {
    EVT_TREADY, VOX_TVALID, VOX_TLAST, VOX_TUSER,
    CSR_AWREADY, CSR_WREADY, CSR_BVALID, CSR_BRESP,
    CSR_ARREADY, CSR_RVALID, CSR_RRESP, CSR_CLK_OUT, CSR_CLK,
    VOX_TDATA, CSR_RDATA, SCAN_OUT
  } signal_t;

  // The first CONTROLS entries are checked. m_vox_tuser counts as control,
  // because the NPU takes the tile position from it. The data outputs are
  // only listed, since their valid qualifies them.
  localparam int SIGNALS  = 16;
  localparam int CONTROLS = 13;

  function automatic string signal_name(int index);
    case (index)
      EVT_TREADY:  return "s_evt_tready";
      VOX_TVALID:  return "m_vox_tvalid";
      VOX_TLAST:   return "m_vox_tlast";
      VOX_TUSER:   return "m_vox_tuser";
      CSR_AWREADY: return "s_csr_awready";
      CSR_WREADY:  return "s_csr_wready";
      CSR_BVALID:  return "s_csr_bvalid";
      CSR_BRESP:   return "s_csr_bresp";
      CSR_ARREADY: return "s_csr_arready";
      CSR_RVALID:  return "s_csr_rvalid";
      CSR_RRESP:   return "s_csr_rresp";
      CSR_CLK_OUT: return "csr_clk_out";
      CSR_CLK:     return "csr_clk";
      VOX_TDATA:   return "m_vox_tdata";
      CSR_RDATA:   return "s_csr_rdata";
      SCAN_OUT:    return "scan_out";
      default:     return "?";
    endcase
  endfunction

  function automatic logic [255:0] signal_value(int index);
    case (index)
      EVT_TREADY:  return 256'(s_evt_tready);
      VOX_TVALID:  return 256'(m_vox_tvalid);
      VOX_TLAST:   return 256'(m_vox_tlast);
      VOX_TUSER:   return 256'(m_vox_tuser);
      CSR_AWREADY: return 256'(s_csr_awready);
      CSR_WREADY:  return 256'(s_csr_wready);
      CSR_BVALID:  return 256'(s_csr_bvalid);
      CSR_BRESP:   return 256'(s_csr_bresp);
      CSR_ARREADY: return 256'(s_csr_arready);
      CSR_RVALID:  return 256'(s_csr_rvalid);
      CSR_RRESP:   return 256'(s_csr_rresp);
      CSR_CLK_OUT: return 256'(csr_clk_out);
      CSR_CLK:     return 256'(csr_clk);
      VOX_TDATA:   return m_vox_tdata;
      CSR_RDATA:   return 256'(s_csr_rdata);
      SCAN_OUT:    return 256'(scan_out);
      default:     return 'x;
    endcase
  endfunction

  function automatic bit signal_unknown(int index);
    return $isunknown(signal_value(index));
  endfunction

  function automatic logic bit_zero(int index);
    logic [255:0] value = signal_value(index);
    return value[0];
  endfunction

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real    period_ns;
  int     hold_cycles;
  int     gap_cycles;
  int     sweep_cycles;
  int     tail_cycles;
  bit     x_inputs;
  string  label;
  string  order;

  int     cycle;
  int     csr_release_cycle = -1;
  int     core_release_cycle = -1;
  int     window_cycle = -1;
  bit     done;
  int     errors;

  // per signal: last cycle seen unknown, first cycle seen high
  int     last_unknown [SIGNALS];
  int     first_high [SIGNALS];
  bit     reported_high [SIGNALS];
  bit     reported_unknown [SIGNALS];
  int     csr_clk_pulses;
  int     last_sample_cycle;
  bit     clock_reported;
  logic   last_pulse [2];

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // ==========================================================================
  // Inputs
  // ==========================================================================

  // The X variant holds each interface's inputs unknown while its own reset
  // is asserted and drives them known in the step that releases it.
  task automatic drive_stream(bit unknown);
    s_evt_tdata  = unknown ? 'x : '0;
    s_evt_tvalid = unknown ? 'x : 1'b0;
    m_vox_tready = unknown ? 'x : 1'b0;
  endtask

  task automatic drive_csr(bit unknown);
    s_csr_awaddr  = unknown ? 'x : '0;
    s_csr_awvalid = unknown ? 'x : 1'b0;
    s_csr_wdata   = unknown ? 'x : '0;
    s_csr_wstrb   = unknown ? 'x : '0;
    s_csr_wvalid  = unknown ? 'x : 1'b0;
    s_csr_bready  = unknown ? 'x : 1'b0;
    s_csr_araddr  = unknown ? 'x : '0;
    s_csr_arvalid = unknown ? 'x : 1'b0;
    s_csr_rready  = unknown ? 'x : 1'b0;
  endtask

  // ==========================================================================
  // Checks at each sample
  // ==========================================================================

  function automatic bit is_ready_valid(int index);
    return index inside {EVT_TREADY, VOX_TVALID, CSR_AWREADY, CSR_WREADY,
                         CSR_BVALID, CSR_ARREADY, CSR_RVALID};
  endfunction

  function automatic bit is_core_handshake(int index);
    return index inside {EVT_TREADY, VOX_TVALID};
  endfunction

  function automatic bit in_sweep();
    return core_release_cycle < 0 || cycle < core_release_cycle + sweep_cycles;
  endfunction

  // phase 1 is the middle of the high phase of core_clk, phase 0 the middle
  // of the low phase
  task automatic sample(int phase);
    last_sample_cycle = cycle;
    for (int index = 0; index < SIGNALS; index++) begin
      if (signal_unknown(index)) begin
        last_unknown[index] = cycle;
      end else if (signal_value(index) != 0 && first_high[index] < 0) begin
        first_high[index] = cycle;
      end
    end

    // handshakes held low in reset
    for (int index = 0; index < CONTROLS; index++) begin
      if (!is_ready_valid(index))
        continue;
      if (is_core_handshake(index) ? in_sweep() : csr_rst_n !== 1'b1) begin
        if (signal_value(index) !== 0 && !reported_high[index]) begin
          reported_high[index] = 1;
          fail($sformatf("%s is %b in reset, must be 0", signal_name(index),
                         bit_zero(index)));
        end
      end
    end

    // every control output known after the sweep
    if (window_cycle >= 0 && cycle >= window_cycle) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (signal_unknown(index) && !reported_unknown[index]) begin
          reported_unknown[index] = 1;
          fail($sformatf("%s unknown after reset (%0h)", signal_name(index),
                         signal_value(index)));
        end
      end
      check_csr_clock(phase, 0, csr_clk_out);
      check_csr_clock(phase, 1, csr_clk);
    end
  endtask

  // csr_clk is high in every second high phase of core_clk and low otherwise
  task automatic check_csr_clock(int phase, int which, logic value);
    string name = which ? "csr_clk" : "csr_clk_out";

    if (phase == 0) begin
      if (value !== 1'b0)
        fail($sformatf("%s is %b in a low phase of core_clk", name, value));
      return;
    end
    if (value === 1'b1 && which == 0)
      csr_clk_pulses++;
    if (last_pulse[which] !== 1'bx && value !== ~last_pulse[which])
      fail($sformatf("%s is %b in two high phases of core_clk in a row", name, value));
    last_pulse[which] = value;
  endtask

  // A clock is watched at every change as well, since an unknown pulse
  // between two samples would still clock the csr flops.
  always @(csr_clk_out or csr_clk) begin
    if (window_cycle >= 0 && cycle >= window_cycle && $isunknown({csr_clk_out, csr_clk}) &&
        !clock_reported) begin
      clock_reported = 1;
      fail($sformatf("csr_clk_out %b, csr_clk %b between samples", csr_clk_out, csr_clk));
    end
  end

  // ==========================================================================
  // Clock and samples
  // ==========================================================================

  initial begin
    int  half_ps;
    real quarter_ns;
    real rest_ns;

    wait (period_ns > 0.0);
    half_ps    = $rtoi(period_ns * 500.0 + 0.5);
    quarter_ns = (half_ps / 2) / 1000.0;
    rest_ns    = (half_ps - half_ps / 2) / 1000.0;

    while (!done) begin
      #(quarter_ns);
      sample(0);
      #(rest_ns);
      core_clk = 1'b1;
      cycle++;
      #(quarter_ns);
      sample(1);
      #(rest_ns);
      core_clk = 1'b0;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
    #(0.1);
  endtask

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  task automatic release_csr();
    csr_rst_n = 1'b1;
    drive_csr(1'b0);
    csr_release_cycle = cycle;
  endtask

  task automatic release_core();
    core_rst_n = 1'b1;
    drive_stream(1'b0);
    core_release_cycle = cycle;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    if (!$value$plusargs("hold=%d", hold_cycles))
      hold_cycles = 8;
    if (!$value$plusargs("gap=%d", gap_cycles))
      gap_cycles = 6;
    if (!$value$plusargs("sweep=%d", sweep_cycles))
      sweep_cycles = 128;
    if (!$value$plusargs("tail=%d", tail_cycles))
      tail_cycles = 128;
    if (!$value$plusargs("label=%s", label))
      label = "reset";
    x_inputs = $test$plusargs("x_inputs");
    if (!$value$plusargs("order=%s", order))
      order = "csr_first";

    foreach (last_unknown[index]) begin
      last_unknown[index] = -1;
      first_high[index]   = -1;
    end
    last_pulse = '{1'bx, 1'bx};

    drive_stream(x_inputs);
    drive_csr(x_inputs);

    // both resets from unknown to asserted before the first edge
    #(0.1);
    core_rst_n = 1'b0;
    csr_rst_n  = 1'b0;
    #(0.05);
    for (int index = 0; index < CONTROLS; index++) begin
      if (is_ready_valid(index) && signal_value(index) !== 0) begin
        reported_high[index] = 1;
        fail($sformatf("%s is %b after the resets fell, must be 0 at once",
                       signal_name(index), bit_zero(index)));
      end
    end

    // release in the order of the run, or one reset alone
    cycles(hold_cycles);
    case (order)
      "csr_first": begin
        release_csr();
        cycles(gap_cycles);
        release_core();
      end
      "core_first": begin
        release_core();
        cycles(gap_cycles);
        release_csr();
      end
      "csr_only":  release_csr();
      "core_only": release_core();
      default: begin
        fail($sformatf("unknown release order %s", order));
        release_core();
      end
    endcase
    window_cycle = (csr_release_cycle > core_release_cycle ? csr_release_cycle : core_release_cycle)
                   + sweep_cycles;

    cycles(sweep_cycles + tail_cycles);
    done = 1;
    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic string column(string text, int width);
    string padded = text;

    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  task automatic report();
    int latest = 0;
    int first_release;

    $display("RELEASE %s: csr_rst_n cycle %0d, core_rst_n cycle %0d (-1: held), checked from cycle %0d to %0d",
             order, csr_release_cycle, core_release_cycle, window_cycle, cycle);
    $display("%s%s%s%s%s%s", column("OUTPUT", 15), column("KIND", 9), column("KNOWN", 7),
             column("FROM_CORE", 11), column("FIRST_1", 9), "FINAL");
    for (int index = 0; index < SIGNALS; index++) begin
      int known = last_unknown[index] + 1;
      bit never = last_unknown[index] == last_sample_cycle;

      if (index < CONTROLS && known > latest)
        latest = known;
      $display("%s%s%s%s%s%0h", column(signal_name(index), 15),
               column(index < CONTROLS ? "control" : "info", 9),
               column(never ? "never" : $sformatf("%0d", known), 7),
               column(never || core_release_cycle < 0 ? "-" : $sformatf("%0d", known - core_release_cycle), 11),
               column(first_high[index] < 0 ? "-" : $sformatf("%0d", first_high[index]), 9),
               signal_value(index));
    end

    if (core_release_cycle >= 0 && first_high[EVT_TREADY] < 0)
      fail("s_evt_tready never rose, so the core did not leave reset");
    if (core_release_cycle < 0 && first_high[EVT_TREADY] >= 0)
      fail("s_evt_tready rose with core_rst_n held");
    if (csr_release_cycle < 0)
      for (int index = 0; index < CONTROLS; index++)
        if (is_ready_valid(index) && !is_core_handshake(index) && first_high[index] >= 0)
          fail($sformatf("%s rose with csr_rst_n held", signal_name(index)));

    // the divider leaves reset on the fourth core_clk edge after the first
    // release
    first_release = csr_release_cycle < 0 ? core_release_cycle
                  : core_release_cycle < 0 ? csr_release_cycle
                  : csr_release_cycle < core_release_cycle ? csr_release_cycle : core_release_cycle;
    if (first_high[CSR_CLK_OUT] != first_release + 4)
      fail($sformatf("csr_clk_out first high in cycle %0d, expected %0d", first_high[CSR_CLK_OUT],
                     first_release + 4));
    if (csr_clk_pulses < (cycle - window_cycle) / 2 - 1)
      fail($sformatf("csr_clk_out gave %0d pulses in %0d cycles", csr_clk_pulses,
                     cycle - window_cycle));

    if (errors == 0)
      $display("RESET_CHECK PASS %s: %s, inputs %s in reset, controls known from cycle %0d (core release %0d), s_evt_tready high from %0d, %0d csr_clk_out pulses",
               label, order, x_inputs ? "x" : "0", latest, core_release_cycle,
               first_high[EVT_TREADY], csr_clk_pulses);
    else begin
      $display("RESET_CHECK FAIL %s: errors %0d", label, errors);
      $error("reset check failed");
    end
  endtask

endmodule
