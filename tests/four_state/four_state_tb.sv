// Four-state reset check of uwb_analyzer: control outputs known once reset has acted.
`timescale 1ps/1fs

module four_state_tb;

  // TIMING
  localparam real ADC_HALF_PERIOD_PS = 400.641;
  localparam real HOST_HALF_PERIOD_PS = 625.0;
  localparam int RESET_HOST_CYCLES = 24;  // 30 ns, 37 clk_adc cycles
  localparam int CHECK_FROM_HOST_EDGE = 16;  // clk_host rising edges after both resets fall
  localparam int RUN_CYCLES = 100;  // of each clock after the later release
  localparam real TIMEOUT_PS = 1.0e6;

  logic        clk_adc = 1'b0;
  logic        clk_host = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic        rst_host_n = 1'b0;
  logic [63:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic        adc_trigger = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_enable = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  uwb_analyzer dut (
    .clk_adc(clk_adc),
    .rst_adc_n(rst_adc_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .adc_trigger(adc_trigger),
    .clk_host(clk_host),
    .rst_host_n(rst_host_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(ADC_HALF_PERIOD_PS) clk_adc = ~clk_adc;
  always #(HOST_HALF_PERIOD_PS) clk_host = ~clk_host;

  int adc_edges = 0;
  int host_edges = 0;

  always @(posedge clk_adc) adc_edges <= adc_edges + 1;
  always @(posedge clk_host) host_edges <= host_edges + 1;

  // CONTROL OUTPUTS
  localparam int CONTROLS = 15;

  wire [CONTROLS-1:0] control = {
    scan_out,
    m_axis_tlast,
    m_axis_tvalid,
    s_axil_rvalid,
    s_axil_arready,
    s_axil_bvalid,
    s_axil_wready,
    s_axil_awready
  };

  function automatic string control_name(int index);
    case (index)
      0: return "s_axil_awready";
      1: return "s_axil_wready";
      2: return "s_axil_bvalid";
      3: return "s_axil_arready";
      4: return "s_axil_rvalid";
      5: return "m_axis_tvalid";
      6: return "m_axis_tlast";
      default: return $sformatf("scan_out[%0d]", index - 7);
    endcase
  endfunction

  // CHECK
  // Every change of a control output is checked once checking starts, and all of them at its start, so a
  // value that is unknown then and never changes is caught too.
  logic checking = 1'b0;
  int failures = 0;
  real known_since_ps = -1.0;
  int known_since_host_edge = 0;

  task automatic check_controls(string when);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) begin
        failures++;
        if (failures <= 20) begin
          $display("four_state: %s is %b at %0.3f ns (%s, clk_host edge %0d, clk_adc edge %0d)",
                   control_name(i), control[i], $realtime / 1000.0, when, host_edges, adc_edges);
        end
      end
    end
  endtask

  always @(control) begin
    if ($isunknown(control)) begin
      known_since_ps = -1.0;
    end else if (known_since_ps < 0.0) begin
      known_since_ps = $realtime;
      known_since_host_edge = host_edges;
    end
    if (checking) begin
      check_controls("after a change");
    end
  end

  // SEQUENCE
  int host_release_edge;
  int adc_release_edge;

  initial begin
    wait (host_edges == CHECK_FROM_HOST_EDGE);
    #1;
    checking = 1'b1;
    $display("four_state: checking from clk_host rising edge %0d after the resets fell (%0.3f ns, clk_adc edge %0d)",
             host_edges, $realtime / 1000.0, adc_edges);
    check_controls("check start");

    wait (host_edges == RESET_HOST_CYCLES);
    @(negedge clk_host);
    rst_host_n = 1'b1;
    host_release_edge = host_edges;
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    adc_release_edge = adc_edges;
    $display("four_state: resets released after clk_host edge %0d and clk_adc edge %0d (%0.3f ns)",
             host_release_edge, adc_release_edge, $realtime / 1000.0);

    wait (host_edges >= host_release_edge + RUN_CYCLES && adc_edges >= adc_release_edge + RUN_CYCLES);
    #1;
    check_controls("end of run");
    $display("four_state: ran %0d clk_host and %0d clk_adc cycles after release, to %0.3f ns",
             host_edges - host_release_edge, adc_edges - adc_release_edge, $realtime / 1000.0);
    if (known_since_ps >= 0.0) begin
      $display("four_state: all control outputs known since %0.3f ns (after clk_host edge %0d)",
               known_since_ps / 1000.0, known_since_host_edge);
    end else begin
      $display("four_state: some control output is still unknown at the end");
    end
    if (failures == 0) begin
      $display("FOUR_STATE PASS: %0d control outputs known from clk_host edge %0d of reset to the end", CONTROLS,
               CHECK_FROM_HOST_EDGE);
    end else begin
      $display("FOUR_STATE FAIL: %0d unknown control values after clk_host edge %0d of reset", failures,
               CHECK_FROM_HOST_EDGE);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(TIMEOUT_PS);
    $display("FOUR_STATE FAIL: watchdog at %0.3f ns", $realtime / 1000.0);
    $finish;
  end

endmodule
