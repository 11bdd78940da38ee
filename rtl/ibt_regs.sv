// Ring registers and clock-domain transfers

module ibt_regs (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             reg_read,
  input  logic             reg_write,
  input  logic [7:0]       reg_address,
  input  logic [31:0]      reg_write_data,
  output logic [31:0]      reg_read_data,
  output logic             reg_refused,
  output logic             cfg_update,
  output logic             cfg_imaging,
  output logic [3:0]       cfg_rate_enable,
  output logic [11:0]      cfg_energy_min,
  output logic [11:0]      cfg_energy_max,
  output logic [11:0]      cfg_energy_split,
  output logic [1:0][15:0] cfg_open_fraction,
  output logic [1:0][7:0]  cfg_sigma,
  output logic [3:0][15:0] cfg_rate_scale,
  output logic             mask_request,
  output logic             mask_write,
  output logic [5:0]       mask_row,
  output logic [63:0]      mask_write_data,
  input  logic             mask_start,
  input  logic             mask_done,
  input  logic [63:0]      mask_read_data,
  input  logic             status_event,
  input  logic             status_clearing,
  input  logic             status_idle,
  input  logic [15:0]      boundary_count,
  input  logic [15:0]      discarded_count,
  input  logic [15:0]      idle_dropped_count,
  input  logic [15:0]      reports_dropped
);

  localparam logic [7:0]  ADDRESS_ID = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0]  ADDRESS_ENERGY_WINDOW = 8'h02;
  localparam logic [7:0]  ADDRESS_ENERGY_SPLIT = 8'h03;
  localparam logic [7:0]  ADDRESS_BAND0_SIGNIFICANCE = 8'h04;
  localparam logic [7:0]  ADDRESS_BAND1_SIGNIFICANCE = 8'h05;
  localparam logic [7:0]  ADDRESS_RATE_SCALE0 = 8'h06;
  localparam logic [7:0]  ADDRESS_RATE_SCALE1 = 8'h07;
  localparam logic [7:0]  ADDRESS_RATE_SCALE2 = 8'h08;
  localparam logic [7:0]  ADDRESS_RATE_SCALE3 = 8'h09;
  localparam logic [7:0]  ADDRESS_MASK_ROW = 8'h0A;
  localparam logic [7:0]  ADDRESS_MASK_DATA_HIGH = 8'h0B;
  localparam logic [7:0]  ADDRESS_MASK_DATA_LOW = 8'h0C;
  localparam logic [7:0]  ADDRESS_MASK_COMMAND = 8'h0D;
  localparam logic [7:0]  ADDRESS_MASK_STATUS = 8'h0E;
  localparam logic [7:0]  ADDRESS_SNAPSHOT = 8'h0F;
  localparam logic [7:0]  ADDRESS_STATUS = 8'h10;
  localparam logic [7:0]  ADDRESS_DISCARDED = 8'h11;
  localparam logic [7:0]  ADDRESS_IDLE_DROPPED = 8'h12;
  localparam logic [7:0]  ADDRESS_REPORTS_DROPPED = 8'h13;
  localparam logic [31:0] ID_VALUE = 32'h4942_5401;
  localparam logic [1:0]  MASK_READ = 2'b01;
  localparam logic [1:0]  MASK_WRITE = 2'b10;

  // Configuration set in transfer order, with the register reset values
  localparam int CONFIG_WIDTH = 153;
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {
    1'b0, 4'h0, 12'h000, 12'hFFF, 12'h800,
    16'h8000, 16'h8000, 8'h50, 8'h50,
    16'h1000, 16'h1000, 16'h1000, 16'h1000
  };

  localparam int STATUS_WIDTH = 68;

  // Ring domain
  logic                    control_imaging;
  logic [3:0]              control_rate_enable;
  logic [11:0]             energy_min;
  logic [11:0]             energy_max;
  logic [11:0]             energy_split;
  logic [1:0][15:0]        open_fraction;
  logic [1:0][7:0]         sigma;
  logic [3:0][15:0]        rate_scale;
  logic [5:0]              mask_address;
  logic [31:0]             mask_data_high;
  logic [31:0]             mask_data_low;
  logic                    mask_busy;
  logic                    mask_complete;
  logic                    mask_aborted;
  logic                    mask_issue;
  logic                    mask_issue_write;
  logic [70:0]             mask_hold;
  logic                    mask_raise;
  logic                    mask_ring_request;
  logic                    mask_acknowledged;
  logic                    mask_hold_clk;
  logic                    ring_up;
  logic                    core_alive;
  logic                    core_alive_seen;
  logic                    core_came_up;
  logic                    config_write;
  logic                    config_pending;
  logic                    config_request;
  logic                    config_acknowledged;
  logic                    config_start;
  logic                    config_busy;
  logic [CONFIG_WIDTH-1:0] config_source;
  logic [CONFIG_WIDTH-1:0] config_hold;
  logic                    config_hold_clk;
  logic                    status_requested;
  logic                    status_requested_seen;
  logic                    status_arrive;
  logic                    status_ring_ack;
  logic                    status_copy_clk;
  logic [15:0]             copy_boundaries;
  logic                    copy_clearing;
  logic                    copy_idle;
  logic                    copy_imaging;
  logic [15:0]             copy_discarded;
  logic [15:0]             copy_idle_dropped;
  logic [15:0]             copy_reports_dropped;
  logic                    copy_mask_done;
  logic                    load_mask_data;
  logic                    readable;
  logic                    writable;
  logic                    command_valid;
  logic                    command_taken;
  logic                    write_taken;
  logic [31:0]             read_value;

  // Core domain
  logic                    core_up;
  logic                    ring_alive;
  logic                    config_requested;
  logic                    config_requested_seen;
  logic                    config_arrive;
  logic                    config_core_ack;
  logic                    config_clk;
  logic [CONFIG_WIDTH-1:0] config_set;
  logic                    mask_requested;
  logic                    mask_requested_seen;
  logic                    mask_arrive;
  logic                    mask_core_ack;
  logic                    mask_capture_clk;
  logic                    mask_waiting;
  logic                    mask_started;
  logic                    mask_orphan;
  logic                    report_done;
  logic                    mask_read_clk;
  logic [63:0]             mask_read_hold;
  logic                    status_request;
  logic                    status_acknowledged;
  logic                    status_in_flight;
  logic                    status_pending;
  logic                    done_pending;
  logic                    status_start;
  logic                    status_snapshot_clk;
  logic [STATUS_WIDTH-1:0] status_snapshot;

  // Ring domain

  // Show this domain's reset state to the core
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_up <= 1'b0;
    end else begin
      ring_up <= 1'b1;
    end
  end

  // See the core's reset state
  ibt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_alive_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_up),
    .q     (core_alive)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_alive_seen <= 1'b0;
    end else begin
      core_alive_seen <= core_alive;
    end
  end

  assign core_came_up = core_alive && !core_alive_seen;

  // Decode register access
  always_comb begin
    readable = 1'b1;
    read_value = '0;
    case (reg_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {24'd0, control_rate_enable, 3'd0, control_imaging};
      ADDRESS_ENERGY_WINDOW: read_value = {4'd0, energy_max, 4'd0, energy_min};
      ADDRESS_ENERGY_SPLIT: read_value = {20'd0, energy_split};
      ADDRESS_BAND0_SIGNIFICANCE: read_value = {8'd0, sigma[0], open_fraction[0]};
      ADDRESS_BAND1_SIGNIFICANCE: read_value = {8'd0, sigma[1], open_fraction[1]};
      ADDRESS_RATE_SCALE0, ADDRESS_RATE_SCALE1, ADDRESS_RATE_SCALE2, ADDRESS_RATE_SCALE3: begin
        read_value = {16'd0, rate_scale[reg_address[1:0] - 2'd2]};
      end
      ADDRESS_MASK_ROW: read_value = {26'd0, mask_address};
      ADDRESS_MASK_DATA_HIGH: read_value = mask_data_high;
      ADDRESS_MASK_DATA_LOW: read_value = mask_data_low;
      ADDRESS_MASK_COMMAND: read_value = '0;
      ADDRESS_MASK_STATUS: read_value = {29'd0, mask_aborted, mask_complete, mask_busy};
      ADDRESS_SNAPSHOT: read_value = '0;
      ADDRESS_STATUS: read_value = {copy_boundaries, 5'd0, copy_imaging, copy_idle, copy_clearing, 6'd0,
                                    config_busy, !core_alive};
      ADDRESS_DISCARDED: read_value = {16'd0, copy_discarded};
      ADDRESS_IDLE_DROPPED: read_value = {16'd0, copy_idle_dropped};
      ADDRESS_REPORTS_DROPPED: read_value = {16'd0, copy_reports_dropped};
      default: readable = 1'b0;
    endcase
  end

  assign command_valid = (reg_write_data[1:0] == MASK_READ) || (reg_write_data[1:0] == MASK_WRITE);
  assign writable = ((reg_address >= ADDRESS_CONTROL) && (reg_address <= ADDRESS_MASK_DATA_LOW))
                  || (reg_address == ADDRESS_SNAPSHOT)
                  || ((reg_address == ADDRESS_MASK_COMMAND) && command_valid && !control_imaging && !mask_busy);

  assign reg_read_data = read_value;
  assign reg_refused = (reg_read && !readable) || (reg_write && (!writable || !core_alive));
  assign write_taken = reg_write && writable && core_alive;
  assign command_taken = write_taken && (reg_address == ADDRESS_MASK_COMMAND);
  assign config_write = write_taken && (((reg_address >= ADDRESS_CONTROL) && (reg_address <= ADDRESS_RATE_SCALE3))
                                        || (reg_address == ADDRESS_SNAPSHOT));

  // Write the configuration registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control_imaging <= 1'b0;
      control_rate_enable <= '0;
      energy_min <= 12'h000;
      energy_max <= 12'hFFF;
      energy_split <= 12'h800;
      open_fraction <= {16'h8000, 16'h8000};
      sigma <= {8'h50, 8'h50};
      rate_scale <= {16'h1000, 16'h1000, 16'h1000, 16'h1000};
      mask_address <= '0;
    end else if (write_taken) begin
      case (reg_address)
        ADDRESS_CONTROL: begin
          control_imaging <= reg_write_data[0];
          control_rate_enable <= reg_write_data[7:4];
        end
        ADDRESS_ENERGY_WINDOW: begin
          energy_min <= reg_write_data[11:0];
          energy_max <= reg_write_data[27:16];
        end
        ADDRESS_ENERGY_SPLIT: begin
          energy_split <= reg_write_data[11:0];
        end
        ADDRESS_BAND0_SIGNIFICANCE: begin
          open_fraction[0] <= reg_write_data[15:0];
          sigma[0] <= reg_write_data[23:16];
        end
        ADDRESS_BAND1_SIGNIFICANCE: begin
          open_fraction[1] <= reg_write_data[15:0];
          sigma[1] <= reg_write_data[23:16];
        end
        ADDRESS_RATE_SCALE0, ADDRESS_RATE_SCALE1, ADDRESS_RATE_SCALE2, ADDRESS_RATE_SCALE3: begin
          rate_scale[reg_address[1:0] - 2'd2] <= reg_write_data[15:0];
        end
        ADDRESS_MASK_ROW: begin
          mask_address <= reg_write_data[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Ask the core for a transfer after each write, when the ring leaves reset and when the core comes up
  assign config_source = {control_imaging, control_rate_enable, energy_min, energy_max, energy_split,
                          open_fraction, sigma, rate_scale};
  assign config_start = config_pending && core_alive && !config_request && !config_acknowledged;
  assign config_busy = config_pending || config_request;

  ibt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_config_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_core_ack),
    .q     (config_acknowledged)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (config_write || core_came_up) begin
        config_pending <= 1'b1;
      end else if (config_start) begin
        config_pending <= 1'b0;
      end
      if (!core_alive) begin
        config_request <= 1'b0;
      end else if (config_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledged) begin
        config_request <= 1'b0;
      end
    end
  end

  // Hold the set from the request's rise to the acknowledge's fall. The held data of every transfer has
  // no reset, because a reset of the sender while the receiver samples would tear it; the receiver takes
  // it only after a request, which always follows a load.
  ibt_clock_gate u_config_hold_gate (
    .clk       (ring_clk),
    .enable    (config_start),
    .scan_en   (scan_en),
    .gated_clk (config_hold_clk)
  );

  always_ff @(posedge config_hold_clk) begin
    config_hold <= config_source;
  end

  // Accept a mask access and request it from the core once the last handshake is over
  assign mask_raise = mask_issue && core_alive && !mask_ring_request && !mask_acknowledged;

  ibt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_mask_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (mask_core_ack),
    .q     (mask_acknowledged)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mask_busy <= 1'b0;
      mask_complete <= 1'b0;
      mask_aborted <= 1'b0;
      mask_issue <= 1'b0;
      mask_issue_write <= 1'b0;
      mask_ring_request <= 1'b0;
    end else if (!core_alive) begin
      mask_busy <= 1'b0;
      mask_aborted <= mask_aborted || mask_busy;
      mask_issue <= 1'b0;
      mask_ring_request <= 1'b0;
    end else begin
      if (command_taken) begin
        mask_busy <= 1'b1;
        mask_complete <= 1'b0;
        mask_aborted <= 1'b0;
        mask_issue <= 1'b1;
        mask_issue_write <= reg_write_data[1];
      end else if (mask_raise) begin
        mask_issue <= 1'b0;
      end
      if (status_arrive && copy_mask_done && mask_busy) begin
        mask_busy <= 1'b0;
        mask_complete <= 1'b1;
      end
      if (mask_raise) begin
        mask_ring_request <= 1'b1;
      end else if (mask_acknowledged) begin
        mask_ring_request <= 1'b0;
      end
    end
  end

  ibt_clock_gate u_mask_hold_gate (
    .clk       (ring_clk),
    .enable    (mask_raise),
    .scan_en   (scan_en),
    .gated_clk (mask_hold_clk)
  );

  always_ff @(posedge mask_hold_clk) begin
    mask_hold <= {mask_issue_write, mask_address, mask_data_high, mask_data_low};
  end

  // Write the mask data registers, or load them with the row of a completed read
  assign copy_mask_done = status_snapshot[0];
  assign load_mask_data = status_arrive && copy_mask_done && mask_busy && !mask_hold[70];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mask_data_high <= '0;
      mask_data_low <= '0;
    end else begin
      if (write_taken && (reg_address == ADDRESS_MASK_DATA_HIGH)) begin
        mask_data_high <= reg_write_data;
      end else if (load_mask_data) begin
        mask_data_high <= mask_read_hold[63:32];
      end
      if (write_taken && (reg_address == ADDRESS_MASK_DATA_LOW)) begin
        mask_data_low <= reg_write_data;
      end else if (load_mask_data) begin
        mask_data_low <= mask_read_hold[31:0];
      end
    end
  end

  // Take status transfers from the core
  ibt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_requested)
  );

  assign status_arrive = status_requested && !status_requested_seen && core_alive;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_requested_seen <= 1'b1;
      status_ring_ack <= 1'b0;
    end else begin
      status_requested_seen <= status_requested;
      if (!core_alive) begin
        status_ring_ack <= 1'b0;
      end else if (status_arrive) begin
        status_ring_ack <= 1'b1;
      end else if (!status_requested) begin
        status_ring_ack <= 1'b0;
      end
    end
  end

  ibt_clock_gate u_status_copy_gate (
    .clk       (ring_clk),
    .enable    (status_arrive || !ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      copy_boundaries <= '0;
      copy_clearing <= 1'b0;
      copy_idle <= 1'b0;
      copy_imaging <= 1'b0;
      copy_discarded <= '0;
      copy_idle_dropped <= '0;
      copy_reports_dropped <= '0;
    end else begin
      copy_boundaries <= status_snapshot[67:52];
      copy_clearing <= status_snapshot[51];
      copy_idle <= status_snapshot[50];
      copy_imaging <= status_snapshot[49];
      copy_discarded <= status_snapshot[48:33];
      copy_idle_dropped <= status_snapshot[32:17];
      copy_reports_dropped <= status_snapshot[16:1];
    end
  end

  // Core domain

  // Show this domain's reset state to the ring
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // See the ring's reset state
  ibt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ring_alive_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_up),
    .q     (ring_alive)
  );

  // Take the configuration set on a rising request. The previous-request register resets to one, so a
  // request still high at the end of this domain's reset is not taken as a new one.
  ibt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_config_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (config_request),
    .q     (config_requested)
  );

  assign config_arrive = config_requested && !config_requested_seen && ring_alive;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_requested_seen <= 1'b1;
      config_core_ack <= 1'b0;
      cfg_update <= 1'b0;
    end else begin
      config_requested_seen <= config_requested;
      cfg_update <= config_arrive;
      if (!ring_alive) begin
        config_core_ack <= 1'b0;
      end else if (config_arrive) begin
        config_core_ack <= 1'b1;
      end else if (!config_requested) begin
        config_core_ack <= 1'b0;
      end
    end
  end

  // Open the receiving gates in reset too, so that a simulator with no reset edge still applies it
  ibt_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_arrive || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_set <= CONFIG_RESET;
    end else begin
      config_set <= config_hold;
    end
  end

  assign {cfg_imaging, cfg_rate_enable, cfg_energy_min, cfg_energy_max, cfg_energy_split,
          cfg_open_fraction, cfg_sigma, cfg_rate_scale} = config_set;

  // Take a mask access on a rising request; a request seen during an access waits for its end
  ibt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_mask_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (mask_ring_request),
    .q     (mask_requested)
  );

  assign mask_arrive = mask_requested && !mask_requested_seen && ring_alive && !mask_started;
  assign report_done = mask_done && ring_alive && !mask_orphan;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mask_requested_seen <= 1'b1;
      mask_core_ack <= 1'b0;
      mask_waiting <= 1'b0;
      mask_started <= 1'b0;
      mask_orphan <= 1'b0;
    end else begin
      if (!mask_started) begin
        mask_requested_seen <= mask_requested;
      end
      if (!ring_alive) begin
        mask_core_ack <= 1'b0;
      end else if (mask_arrive) begin
        mask_core_ack <= 1'b1;
      end else if (!mask_requested) begin
        mask_core_ack <= 1'b0;
      end
      if (mask_arrive) begin
        mask_waiting <= 1'b1;
      end else if (mask_start || !ring_alive) begin
        mask_waiting <= 1'b0;
      end
      if (mask_start) begin
        mask_started <= 1'b1;
      end else if (mask_done) begin
        mask_started <= 1'b0;
      end
      if (mask_done) begin
        mask_orphan <= 1'b0;
      end else if (mask_started && !ring_alive) begin
        mask_orphan <= 1'b1;
      end
    end
  end

  ibt_clock_gate u_mask_capture_gate (
    .clk       (clk),
    .enable    (mask_arrive || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (mask_capture_clk)
  );

  always_ff @(posedge mask_capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mask_write <= 1'b0;
      mask_row <= '0;
      mask_write_data <= '0;
    end else begin
      mask_write <= mask_hold[70];
      mask_row <= mask_hold[69:64];
      mask_write_data <= mask_hold[63:0];
    end
  end

  // Offer a waiting access only while no status transfer is in flight, so that the read data
  // register never changes under a transfer
  assign mask_request = (mask_waiting && !status_in_flight) || mask_started;

  ibt_clock_gate u_mask_read_gate (
    .clk       (clk),
    .enable    (report_done),
    .scan_en   (scan_en),
    .gated_clk (mask_read_clk)
  );

  always_ff @(posedge mask_read_clk) begin
    mask_read_hold <= mask_read_data;
  end

  // Send status after each configuration transfer, boundary scan and completed access
  ibt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_status_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_ring_ack),
    .q     (status_acknowledged)
  );

  assign status_in_flight = status_request || status_acknowledged;
  assign status_start = status_pending && ring_alive && !status_in_flight && !mask_started && !mask_start;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_pending <= 1'b0;
      done_pending <= 1'b0;
      status_request <= 1'b0;
    end else if (!ring_alive) begin
      status_pending <= 1'b0;
      done_pending <= 1'b0;
      status_request <= 1'b0;
    end else begin
      if (config_arrive || status_event || report_done) begin
        status_pending <= 1'b1;
      end else if (status_start) begin
        status_pending <= 1'b0;
      end
      if (report_done) begin
        done_pending <= 1'b1;
      end else if (status_start) begin
        done_pending <= 1'b0;
      end
      if (status_start) begin
        status_request <= 1'b1;
      end else if (status_acknowledged) begin
        status_request <= 1'b0;
      end
    end
  end

  ibt_clock_gate u_status_snapshot_gate (
    .clk       (clk),
    .enable    (status_start),
    .scan_en   (scan_en),
    .gated_clk (status_snapshot_clk)
  );

  always_ff @(posedge status_snapshot_clk) begin
    status_snapshot <= {boundary_count, status_clearing, status_idle, cfg_imaging, discarded_count,
                        idle_dropped_count, reports_dropped, done_pending};
  end

endmodule
