// AXI4-Lite slave that forwards one access at a time to the configuration clock.
module axil_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        adc_reset_warn,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    COLLECT_WRITE,
    COLLECT_READ,
    REQUEST,
    RESPOND
  } state_t;

  state_t state_q;
  logic host_sees_adc_reset;
  logic acknowledge_seen;
  logic awvalid_q;
  logic wvalid_q;
  logic arvalid_q;
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic [9:0] write_address_q;
  logic [9:0] read_address_q;
  logic have_address_q;
  logic have_data_q;
  logic last_write_q;
  logic request_q;
  logic request_write_q;
  logic [9:0] request_address_q;
  logic [31:0] request_data_q;
  logic [3:0] request_strobe_q;
  logic [4:0] settle_count_q;
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic rvalid_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;
  logic settle_done;
  logic link_ready;
  logic write_pending;
  logic read_pending;
  logic choose_write;
  logic start;
  logic raise_write;
  logic raise_read;
  logic raise;
  logic complete;
  logic abandon;
  logic refuse_write;
  logic refuse_read;
  logic refuse;
  logic error;
  logic respond;
  logic write_address_clk;
  logic read_address_clk;
  logic write_data_clk;
  logic request_clk;
  logic read_data_clk;

  // CROSSINGS IN
  // The warning synchronizer has no reset, so a host reset never hides a clk_adc reset in progress.
  sync_2ff u_warning_sync (
    .clk(clk),
    .reset(1'b0),
    .data_in(adc_reset_warn),
    .data_out(host_sees_adc_reset)
  );

  sync_2ff u_acknowledge_sync (
    .clk(clk),
    .reset(reset),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // LINK STATE
  // After a host reset or a clk_adc reset warning, wait 31 cycles with acknowledge low before touching the held
  // request registers, because clk_cfg may still be serving a request that was dropped without its acknowledge.
  assign settle_done = &settle_count_q;
  assign link_ready = settle_done & ~host_sees_adc_reset & ~acknowledge_seen;

  always_ff @(posedge clk) begin
    if (reset || host_sees_adc_reset) begin
      settle_count_q <= '0;
    end else if (!settle_done) begin
      settle_count_q <= settle_count_q + 5'd1;
    end
  end

  // INPUT VALIDS
  always_ff @(posedge clk) begin
    if (reset) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axil_awvalid;
      wvalid_q <= s_axil_wvalid;
      arvalid_q <= s_axil_arvalid;
    end
  end

  // ARBITRATION
  // A write and a read pending together alternate with the kind served last, a write first after reset.
  assign write_pending = awvalid_q | wvalid_q;
  assign read_pending = arvalid_q;
  assign choose_write = write_pending & (~read_pending | ~last_write_q);
  assign start = (state_q == IDLE) & link_ready & (write_pending | read_pending);

  assign raise_write = (state_q == COLLECT_WRITE) & have_address_q & have_data_q & link_ready;
  assign raise_read = (state_q == COLLECT_READ) & have_address_q & link_ready;
  assign raise = raise_write | raise_read;
  assign complete = (state_q == REQUEST) & acknowledge_seen;
  assign abandon = (state_q == REQUEST) & ~acknowledge_seen & host_sees_adc_reset;

  // An access fully accepted but not yet forwarded when the warning arrives ends with SLVERR at once, because held
  // over the clk_adc reset it would be done after the release. A write still missing one half waits and is served then.
  assign refuse_write = (state_q == COLLECT_WRITE) & have_address_q & have_data_q & host_sees_adc_reset;
  assign refuse_read = (state_q == COLLECT_READ) & have_address_q & host_sees_adc_reset;
  assign refuse = refuse_write | refuse_read;
  assign error = abandon | refuse;
  assign respond = complete | error;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      last_write_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start && choose_write) begin
            state_q <= COLLECT_WRITE;
            last_write_q <= 1'b1;
          end else if (start) begin
            state_q <= COLLECT_READ;
            last_write_q <= 1'b0;
          end
        end
        COLLECT_WRITE: begin
          if (raise_write) begin
            state_q <= REQUEST;
          end else if (refuse) begin
            state_q <= RESPOND;
          end
        end
        COLLECT_READ: begin
          if (raise_read) begin
            state_q <= REQUEST;
          end else if (refuse) begin
            state_q <= RESPOND;
          end
        end
        REQUEST: begin
          if (respond) begin
            state_q <= RESPOND;
          end
        end
        RESPOND: begin
          if (!bvalid_q && !rvalid_q) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ADDRESS AND DATA ACCEPTANCE
  // Each ready is a one-cycle pulse raised on a registered valid. A valid stays asserted until its handshake,
  // so the pulse always completes one, and the next cycle's stale valid sample is masked by the have flags.
  always_ff @(posedge clk) begin
    if (reset) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      have_address_q <= 1'b0;
      have_data_q <= 1'b0;
    end else begin
      awready_q <= (state_q == COLLECT_WRITE) & ~have_address_q & ~awready_q & awvalid_q & link_ready;
      wready_q <= (state_q == COLLECT_WRITE) & ~have_data_q & ~wready_q & wvalid_q & link_ready;
      arready_q <= (state_q == COLLECT_READ) & ~have_address_q & ~arready_q & arvalid_q & link_ready;
      if (state_q == IDLE) begin
        have_address_q <= 1'b0;
        have_data_q <= 1'b0;
      end else begin
        have_address_q <= have_address_q | awready_q | arready_q;
        have_data_q <= have_data_q | wready_q;
      end
    end
  end

  clock_gate u_write_address_gate (
    .clk(clk),
    .enable(awready_q),
    .test_enable(scan_enable),
    .gated_clk(write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address_q <= s_axil_awaddr[11:2];
  end

  clock_gate u_read_address_gate (
    .clk(clk),
    .enable(arready_q),
    .test_enable(scan_enable),
    .gated_clk(read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address_q <= s_axil_araddr[11:2];
  end

  // HELD REQUEST
  // No reset on the held registers: a host reset must not change what clk_cfg may be sampling.
  clock_gate u_write_data_gate (
    .clk(clk),
    .enable(wready_q),
    .test_enable(scan_enable),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    request_data_q <= s_axil_wdata;
    request_strobe_q <= s_axil_wstrb;
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(raise),
    .test_enable(scan_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_q <= raise_write;
    request_address_q <= raise_write ? write_address_q : read_address_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
    end else if (raise) begin
      request_q <= 1'b1;
    end else if (respond) begin
      request_q <= 1'b0;
    end
  end

  // RESPONSES
  // bready and rready reach the valid flops through one gate, because a registered ready cannot end a
  // response that must stay valid until its handshake and drop right after it. last_write_q holds the kind of the
  // access in progress, which a refused access never copied into request_write_q.
  always_ff @(posedge clk) begin
    if (reset) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESPONSE_OKAY;
      rvalid_q <= 1'b0;
      rresp_q <= RESPONSE_OKAY;
    end else begin
      bvalid_q <= (bvalid_q & ~s_axil_bready) | (respond & last_write_q);
      rvalid_q <= (rvalid_q & ~s_axil_rready) | (respond & ~last_write_q);
      if (respond) begin
        bresp_q <= error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        rresp_q <= error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(respond & ~last_write_q),
    .test_enable(scan_enable),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    rdata_q <= error ? 32'h0 : response_data;
  end

  // OUTPUTS
  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_arready = arready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;
  assign request = request_q;
  assign request_write = request_write_q;
  assign request_address = request_address_q;
  assign request_data = request_data_q;
  assign request_strobe = request_strobe_q;

endmodule
