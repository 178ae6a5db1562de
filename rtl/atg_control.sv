// Configuration registers on AXI4-Lite, the cfg to core crossing, the ECC log and the invalidate status.
module atg_control (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         test_mode,

  // AXI4-LITE SLAVE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // BANK STATUS
  input  logic [7:0]   init_done,
  input  logic [7:0]   ecc_valid,
  input  logic [7:0]   ecc_double,
  input  logic [63:0]  ecc_set,
  input  logic [15:0]  ecc_way,
  output logic         all_ready,

  // REMAP TABLE
  output logic         remap_write_enable,
  output logic [5:0]   remap_write_agent,
  output logic [9:0]   remap_write_requester,
  output logic         remap_write_valid,
  output logic [5:0]   remap_probe_agent,
  input  logic [9:0]   remap_probe_requester,
  input  logic         remap_probe_valid,

  // FILL UNIT
  output logic [1:0]   inject_mode,
  output logic [5:0]   inject_bit_a,
  output logic [5:0]   inject_bit_b,
  input  logic         inject_take,
  output logic         invalidate_start,
  output logic [9:0]   invalidate_node,
  input  logic         invalidate_busy,
  input  logic         invalidate_done
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // cfg-side write strobes, each high for exactly one cfg cycle
  logic        strobe_remap;
  logic        strobe_invalidate;
  logic        strobe_inject;
  logic        strobe_clear_log;
  logic        strobe_clear_single;
  logic        strobe_clear_double;
  logic [11:0] write_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] write_data;                         // bits no register uses are dropped by synthesis
  // verilator lint_on UNUSEDSIGNAL

  // CFG PHASE
  // cfg_phase toggles on every cfg edge out of a cfg reset. The core copy differs from it in the first
  // core cycle of a cfg cycle, which is where cfg strobes act. The copy is left without reset so that it
  // tracks the cfg clock through a core reset.
  // While the cfg side is in reset the toggle stands still and second_half reads 1 in every core cycle,
  // also in the first core cycle after the release. cfg_live, the core copy of the cfg side's reset, is
  // high in a core cycle whose cfg cycle began out of reset: there the phase is true, and a second-half
  // cycle ends at a cfg edge that the cfg side takes. A core event is therefore cleared only at
  // event_taken, so that none is lost in a cfg reset or in the cfg cycle of its release.
  logic cfg_phase;
  logic core_phase;
  logic cfg_live;
  logic first_half;
  logic second_half;
  logic event_taken;

  always_ff @(posedge core_clk) begin
    core_phase <= cfg_phase;
    cfg_live <= cfg_rst_n;
  end

  assign first_half = cfg_phase ^ core_phase;
  assign second_half = ~first_half;
  assign event_taken = second_half & cfg_live;

  // STROBE ACTION
  // A write taken in the first cfg cycle of a core reset acts after the core logic has come out of it,
  // so every strobe is dropped while the reset event is still held.
  logic reset_hold;
  logic strobe_act;

  assign strobe_act = first_half & ~reset_hold;

  // READY
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      all_ready <= 1'b0;
    end else begin
      all_ready <= &init_done;
    end
  end

  // REMAP WRITE
  assign remap_write_enable = strobe_remap & strobe_act;
  assign remap_write_agent = write_address[7:2];
  assign remap_write_requester = write_data[9:0];
  assign remap_write_valid = write_data[31];

  // ECC INJECTION SETTING
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inject_mode <= '0;
      inject_bit_a <= '0;
      inject_bit_b <= '0;
    end else if (strobe_inject & strobe_act) begin
      inject_mode <= write_data[1:0];
      inject_bit_a <= write_data[13:8];
      inject_bit_b <= write_data[21:16];
    end else if (inject_take) begin
      inject_mode <= '0;
    end
  end

  // INVALIDATE START AND EVENTS
  // A core event is held until the end of a core cycle with event_taken, which is a cfg edge that the
  // cfg side takes out of reset, so the cfg side samples it exactly once. The reset event starts set,
  // so a core reset of any length is seen.
  logic done_hold;

  assign invalidate_start = strobe_invalidate & strobe_act;
  assign invalidate_node = write_data[9:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_hold <= 1'b0;
      reset_hold <= 1'b1;
    end else begin
      done_hold <= invalidate_done | (done_hold & ~event_taken);
      reset_hold <= reset_hold & ~event_taken;
    end
  end

  // ECC EVENT INPUTS
  logic [7:0]  event_valid;
  logic [7:0]  event_double;
  logic [63:0] event_set;
  logic [15:0] event_way;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= ecc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    event_double <= ecc_double;
    event_set <= ecc_set;
    event_way <= ecc_way;
  end

  // ECC COUNTERS
  logic [7:0]  single_events;
  logic [7:0]  double_events;
  logic [3:0]  single_number;
  logic [3:0]  double_number;
  logic [15:0] single_count;
  logic [15:0] double_count;
  logic [16:0] single_sum;
  logic [16:0] double_sum;

  assign single_events = event_valid & ~event_double;
  assign double_events = event_valid & event_double;

  always_comb begin
    single_number = '0;
    double_number = '0;
    for (int bank = 0; bank < 8; bank++) begin
      single_number = single_number + 4'(single_events[bank]);
      double_number = double_number + 4'(double_events[bank]);
    end
  end

  // a clear in the same cycle as events leaves just those events counted
  assign single_sum = (strobe_clear_single & strobe_act ? 17'd0 : {1'b0, single_count}) + 17'(single_number);
  assign double_sum = (strobe_clear_double & strobe_act ? 17'd0 : {1'b0, double_count}) + 17'(double_number);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      single_count <= '0;
      double_count <= '0;
    end else begin
      single_count <= single_sum[16] ? 16'hffff : single_sum[15:0];
      double_count <= double_sum[16] ? 16'hffff : double_sum[15:0];
    end
  end

  // ECC LOG
  // Double errors are logged ahead of single ones, then the lowest bank. Events that find the log
  // full, or that arrive together with the logged one, set overflow.
  logic [7:0]  log_candidates;
  logic [2:0]  event_bank;
  logic        event_more;
  logic        log_clear;
  logic        log_valid;
  logic        log_double;
  logic        log_overflow;
  logic [2:0]  log_bank;
  logic [7:0]  log_set;
  logic [1:0]  log_way;

  assign log_candidates = (|double_events) ? double_events : event_valid;
  assign event_more = (single_number + double_number) > 4'd1;
  assign log_clear = strobe_clear_log & strobe_act;

  always_comb begin
    event_bank = '0;
    for (int bank = 7; bank >= 0; bank--) begin
      if (log_candidates[bank]) begin
        event_bank = 3'(bank);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      log_valid <= 1'b0;
      log_double <= 1'b0;
      log_overflow <= 1'b0;
      log_bank <= '0;
      log_set <= '0;
      log_way <= '0;
    end else if ((log_clear | ~log_valid) & (|event_valid)) begin
      log_valid <= 1'b1;
      log_double <= |double_events;
      log_overflow <= event_more;
      log_bank <= event_bank;
      log_set <= event_set[8*event_bank +: 8];
      log_way <= event_way[2*event_bank +: 2];
    end else if (log_clear) begin
      log_valid <= 1'b0;
      log_double <= 1'b0;
      log_overflow <= 1'b0;
      log_bank <= '0;
      log_set <= '0;
      log_way <= '0;
    end else if (|event_valid) begin
      log_overflow <= 1'b1;
    end
  end

  // CFG PHASE TOGGLE
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= ~cfg_phase;
    end
  end

  // PORT OPEN
  // The readies are built from cfg registers alone, because the AXI outputs leave half the cfg period
  // to the outside. The core state reaches them one cfg edge later.
  logic axi_open;
  logic axi_enable;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      axi_open <= 1'b0;
    end else begin
      axi_open <= all_ready & core_rst_n;
    end
  end

  // The reset closes the port at once. In test mode the reset comes straight from its pin, and the term
  // would make a path from pin to pin that shift mode's port budgets (half the period each side) leave no
  // time for; there the register alone closes the port, one cfg edge into the reset.
  assign axi_enable = axi_open & (cfg_rst_n | test_mode);

  // INVALIDATE STATUS
  logic status_busy;
  logic status_done;
  logic status_error;
  logic invalidate_pending;
  logic start_invalidate;

  // done_hold bridges the core edge at which the walk ends and the cfg edge that sets done, which
  // invalidate_pending no longer covers after a cfg reset
  assign status_busy = invalidate_pending | invalidate_busy | done_hold;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      invalidate_pending <= 1'b0;
      status_done <= 1'b0;
      status_error <= 1'b0;
    end else if (start_invalidate) begin
      invalidate_pending <= 1'b1;
      status_done <= 1'b0;
      status_error <= 1'b0;
    end else if (reset_hold & invalidate_pending) begin
      invalidate_pending <= 1'b0;
      status_done <= 1'b1;
      status_error <= 1'b1;
    end else if (done_hold) begin
      invalidate_pending <= 1'b0;
      status_done <= 1'b1;
    end
  end

  // WRITE CHANNEL
  logic       address_full;
  logic       data_full;
  logic       write_any;
  logic       write_execute;
  logic       write_hit_remap;
  logic       write_hit_invalidate;
  logic       write_hit_inject;
  logic       write_hit_log;
  logic       write_hit_single;
  logic       write_hit_double;
  logic       write_error;
  logic       write_go;

  assign axi_awready = axi_enable & ~address_full;
  assign axi_wready = axi_enable & ~data_full;

  assign write_hit_remap = write_address[11:8] == 4'h1;
  assign write_hit_invalidate = write_address[11:2] == 10'h001;
  assign write_hit_inject = write_address[11:2] == 10'h002;
  assign write_hit_log = write_address[11:2] == 10'h004;
  assign write_hit_single = write_address[11:2] == 10'h005;
  assign write_hit_double = write_address[11:2] == 10'h006;
  assign write_error = (write_address[1:0] != 2'd0)
                     | ~(write_hit_remap | write_hit_invalidate | write_hit_inject
                         | write_hit_log | write_hit_single | write_hit_double)
                     | (write_hit_invalidate & status_busy & write_any);
  assign write_go = address_full & data_full & ~write_execute & ~axi_bvalid;
  assign start_invalidate = write_go & ~write_error & write_any & write_hit_invalidate;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      address_full <= 1'b0;
      data_full <= 1'b0;
      write_execute <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      if (axi_awvalid & axi_awready) begin
        address_full <= 1'b1;
      end
      if (axi_wvalid & axi_wready) begin
        data_full <= 1'b1;
      end

      if (write_go) begin
        write_execute <= 1'b1;
        axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end

      if (write_execute) begin
        write_execute <= 1'b0;
        axi_bvalid <= 1'b1;
      end

      if (axi_bvalid & axi_bready) begin
        axi_bvalid <= 1'b0;
        address_full <= 1'b0;
        data_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (axi_awvalid & axi_awready) begin
      write_address <= axi_awaddr;
    end
    if (axi_wvalid & axi_wready) begin
      write_data <= axi_wdata;
      write_any <= axi_wstrb != 4'd0;
    end
  end

  // WRITE STROBES
  logic write_act;

  assign write_act = write_go & ~write_error & write_any;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      strobe_remap <= 1'b0;
      strobe_invalidate <= 1'b0;
      strobe_inject <= 1'b0;
      strobe_clear_log <= 1'b0;
      strobe_clear_single <= 1'b0;
      strobe_clear_double <= 1'b0;
    end else begin
      strobe_remap <= write_act & write_hit_remap;
      strobe_invalidate <= write_act & write_hit_invalidate;
      strobe_inject <= write_act & write_hit_inject;
      strobe_clear_log <= write_act & write_hit_log;
      strobe_clear_single <= write_act & write_hit_single;
      strobe_clear_double <= write_act & write_hit_double;
    end
  end

  // READ CHANNEL
  logic        read_full;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic        read_error;

  assign axi_arready = axi_enable & ~read_full;
  assign remap_probe_agent = read_address[7:2];

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (read_address[1:0] != 2'd0) begin
      read_error = 1'b1;
    end else if (read_address[11:8] == 4'h1) begin
      read_value = {remap_probe_valid, 21'd0, remap_probe_requester};
    end else begin
      case (read_address[11:2])
        10'h000: read_value = {28'd0, status_error, status_done, status_busy, all_ready};
        10'h002: read_value = {10'd0, inject_bit_b, 2'd0, inject_bit_a, 6'd0, inject_mode};
        10'h004: read_value = {16'd0, log_way, log_set, log_bank, log_overflow, log_double, log_valid};
        10'h005: read_value = {16'd0, single_count};
        10'h006: read_value = {16'd0, double_count};
        default: read_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_full <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else begin
      if (axi_arvalid & axi_arready) begin
        read_full <= 1'b1;
      end

      if (read_full & ~axi_rvalid) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
        axi_rdata <= read_value;
      end

      if (axi_rvalid & axi_rready) begin
        axi_rvalid <= 1'b0;
        read_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (axi_arvalid & axi_arready) begin
      read_address <= axi_araddr;
    end
  end

endmodule
