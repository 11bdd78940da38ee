// Hortensia-IBT burst trigger

module hortensia_ibt #(
  parameter int         WINDOW    = 32,
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        evt_valid,
  input  logic [31:0] evt_data,
  output logic        evt_ready,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        bnd_tick,
  input  logic        bnd_long,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             core_rst_n;
  logic             ring_reset_n;
  logic             head_valid;
  logic [5:0]       head_column;
  logic [4:0]       head_row;
  logic [11:0]      head_energy;
  logic             head_keep;
  logic             head_band;
  logic             take;
  logic             read_short;
  logic             read_long;
  logic [8:0]       read_address;
  logic             clear_data;
  logic             scan_read;
  logic             fetch_valid;
  logic [5:0]       fetch_row;
  logic [5:0]       fetch_column;
  logic             interval_start;
  logic             interval_long;
  logic             long_bin_end;
  logic             count_increment;
  logic             count_band;
  logic             clearing;
  logic             sequencer_idle;
  logic [15:0]      boundary_count;
  logic [15:0]      discarded_count;
  logic [15:0]      idle_dropped_count;
  logic [7:0]       mask_bits;
  logic             mask_busy;
  logic [127:0]     short_pixels;
  logic [127:0]     long_pixels;
  logic [7:0]       short_wrapped;
  logic [7:0]       long_wrapped;
  logic [3:0][34:0] threshold;
  logic [3:0][17:0] ended_count;
  logic             thresholds_ready;
  logic [3:0]       fired;
  logic             result_valid;
  logic             result_interval;
  logic             result_band;
  logic             result_overflow;
  logic [11:0]      result_flagged;
  logic [15:0]      result_peak;
  logic [5:0]       result_peak_x;
  logic [4:0]       result_peak_y;
  logic             result_full_scale;
  logic             scan_done;
  logic [15:0]      reports_dropped;
  logic             reg_read;
  logic             reg_write;
  logic [7:0]       reg_address;
  logic [31:0]      reg_write_data;
  logic [31:0]      reg_read_data;
  logic             reg_refused;
  logic             cfg_update;
  logic             cfg_imaging;
  logic [3:0]       cfg_rate_enable;
  logic [11:0]      cfg_energy_min;
  logic [11:0]      cfg_energy_max;
  logic [11:0]      cfg_energy_split;
  logic [1:0][15:0] cfg_open_fraction;
  logic [1:0][7:0]  cfg_sigma;
  logic [3:0][15:0] cfg_rate_scale;
  logic             mask_request;
  logic             mask_write;
  logic [5:0]       mask_row;
  logic [63:0]      mask_write_data;
  logic             mask_start;
  logic             mask_done;
  logic [63:0]      mask_read_data;

  // Leave the scan outputs low until the chains are stitched
  assign scan_out = '0;

  // Synchronize each reset in its own domain
  ibt_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  ibt_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  // Queue events and split them into bands
  ibt_event_queue u_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_ready     (evt_ready),
    .accept_enable (~clearing),
    .pop           (take),
    .head_valid    (head_valid),
    .head_column   (head_column),
    .head_row      (head_row),
    .head_energy   (head_energy)
  );

  ibt_band_split u_split (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .energy             (head_energy),
    .energy_min         (cfg_energy_min),
    .energy_max         (cfg_energy_max),
    .energy_split       (cfg_energy_split),
    .imaging            (cfg_imaging),
    .take               (take),
    .keep               (head_keep),
    .band               (head_band),
    .discarded_count    (discarded_count),
    .idle_dropped_count (idle_dropped_count)
  );

  // Sequence sweeps, scans and the clear
  ibt_sweep_ctrl u_sweep (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bnd_tick         (bnd_tick),
    .bnd_long         (bnd_long),
    .head_valid       (head_valid),
    .head_keep        (head_keep),
    .head_band        (head_band),
    .head_column      (head_column),
    .head_row         (head_row),
    .take             (take),
    .imaging          (cfg_imaging),
    .thresholds_ready (thresholds_ready),
    .mask_busy        (mask_busy),
    .read_short       (read_short),
    .read_long        (read_long),
    .read_address     (read_address),
    .clear_data       (clear_data),
    .scan_read        (scan_read),
    .fetch_valid      (fetch_valid),
    .fetch_row        (fetch_row),
    .fetch_column     (fetch_column),
    .interval_start   (interval_start),
    .interval_long    (interval_long),
    .count_increment  (count_increment),
    .count_band       (count_band),
    .clearing         (clearing),
    .idle             (sequencer_idle),
    .boundary_count   (boundary_count)
  );

  // Fetch, rotate and broadcast the mask
  ibt_mask_unit u_mask (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fetch_valid     (fetch_valid),
    .fetch_row       (fetch_row),
    .fetch_column    (fetch_column),
    .mask_bits       (mask_bits),
    .imaging         (cfg_imaging),
    .sequencer_idle  (sequencer_idle),
    .mask_busy       (mask_busy),
    .mask_request    (mask_request),
    .mask_write      (mask_write),
    .mask_row        (mask_row),
    .mask_write_data (mask_write_data),
    .mask_start      (mask_start),
    .mask_done       (mask_done),
    .mask_read_data  (mask_read_data)
  );

  // Update the short and long images
  ibt_update_lane u_lane_s0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_short),
    .read_address (read_address),
    .clear_data   (clear_data),
    .mask_bits    (mask_bits[1:0]),
    .pixel_pair   (short_pixels[31:0]),
    .wrapped      (short_wrapped[1:0])
  );

  ibt_update_lane u_lane_s1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_short),
    .read_address (read_address),
    .clear_data   (clear_data),
    .mask_bits    (mask_bits[3:2]),
    .pixel_pair   (short_pixels[63:32]),
    .wrapped      (short_wrapped[3:2])
  );

  ibt_update_lane u_lane_s2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_short),
    .read_address (read_address),
    .clear_data   (clear_data),
    .mask_bits    (mask_bits[5:4]),
    .pixel_pair   (short_pixels[95:64]),
    .wrapped      (short_wrapped[5:4])
  );

  ibt_update_lane u_lane_s3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_short),
    .read_address (read_address),
    .clear_data   (clear_data),
    .mask_bits    (mask_bits[7:6]),
    .pixel_pair   (short_pixels[127:96]),
    .wrapped      (short_wrapped[7:6])
  );

  ibt_update_lane u_lane_l0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_long),
    .read_address (read_address),
    .clear_data   (clear_data),
    .mask_bits    (mask_bits[1:0]),
    .pixel_pair   (long_pixels[31:0]),
    .wrapped      (long_wrapped[1:0])
  );

  ibt_update_lane u_lane_l1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_long),
    .read_address (read_address),
    .clear_data   (clear_data),
    .mask_bits    (mask_bits[3:2]),
    .pixel_pair   (long_pixels[63:32]),
    .wrapped      (long_wrapped[3:2])
  );

  ibt_update_lane u_lane_l2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_long),
    .read_address (read_address),
    .clear_data   (clear_data),
    .mask_bits    (mask_bits[5:4]),
    .pixel_pair   (long_pixels[95:64]),
    .wrapped      (long_wrapped[5:4])
  );

  ibt_update_lane u_lane_l3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_long),
    .read_address (read_address),
    .clear_data   (clear_data),
    .mask_bits    (mask_bits[7:6]),
    .pixel_pair   (long_pixels[127:96]),
    .wrapped      (long_wrapped[7:6])
  );

  // Keep the thresholds and event counts
  ibt_threshold u_threshold (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .count_increment   (count_increment),
    .count_band        (count_band),
    .interval_start    (interval_start),
    .interval_long     (interval_long),
    .cfg_update        (cfg_update),
    .cfg_open_fraction (cfg_open_fraction),
    .cfg_sigma         (cfg_sigma),
    .threshold         (threshold),
    .ended_count       (ended_count),
    .thresholds_ready  (thresholds_ready)
  );

  // Scan the images at each boundary
  ibt_image_scan u_scan (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_read         (scan_read),
    .read_long         (read_long),
    .read_address      (read_address),
    .interval_start    (interval_start),
    .interval_long     (interval_long),
    .threshold         (threshold),
    .short_pixels      (short_pixels),
    .long_pixels       (long_pixels),
    .short_wrapped     (short_wrapped),
    .long_wrapped      (long_wrapped),
    .result_valid      (result_valid),
    .result_interval   (result_interval),
    .result_band       (result_band),
    .result_overflow   (result_overflow),
    .result_flagged    (result_flagged),
    .result_peak       (result_peak),
    .result_peak_x     (result_peak_x),
    .result_peak_y     (result_peak_y),
    .result_full_scale (result_full_scale),
    .scan_done         (scan_done)
  );

  // Watch the event rate of each band and interval
  assign long_bin_end = interval_start & interval_long;

  ibt_rate_trigger #(
    .WINDOW (WINDOW)
  ) u_trigger_s0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .enable    (cfg_rate_enable[0]),
    .imaging   (cfg_imaging),
    .scale     (cfg_rate_scale[0]),
    .bin_end   (interval_start),
    .bin_count (ended_count[0]),
    .fired     (fired[0])
  );

  ibt_rate_trigger #(
    .WINDOW (WINDOW)
  ) u_trigger_s1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .enable    (cfg_rate_enable[1]),
    .imaging   (cfg_imaging),
    .scale     (cfg_rate_scale[1]),
    .bin_end   (interval_start),
    .bin_count (ended_count[1]),
    .fired     (fired[1])
  );

  ibt_rate_trigger #(
    .WINDOW (WINDOW)
  ) u_trigger_l0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .enable    (cfg_rate_enable[2]),
    .imaging   (cfg_imaging),
    .scale     (cfg_rate_scale[2]),
    .bin_end   (long_bin_end),
    .bin_count (ended_count[2]),
    .fired     (fired[2])
  );

  ibt_rate_trigger #(
    .WINDOW (WINDOW)
  ) u_trigger_l1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .enable    (cfg_rate_enable[3]),
    .imaging   (cfg_imaging),
    .scale     (cfg_rate_scale[3]),
    .bin_end   (long_bin_end),
    .bin_count (ended_count[3]),
    .fired     (fired[3])
  );

  // Format and queue the reports
  ibt_report u_report (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .result_valid      (result_valid),
    .result_interval   (result_interval),
    .result_band       (result_band),
    .result_overflow   (result_overflow),
    .result_flagged    (result_flagged),
    .result_peak       (result_peak),
    .result_peak_x     (result_peak_x),
    .result_peak_y     (result_peak_y),
    .result_full_scale (result_full_scale),
    .fired             (fired),
    .ended_count       (ended_count),
    .rpt_valid         (rpt_valid),
    .rpt_data          (rpt_data),
    .rpt_ready         (rpt_ready),
    .reports_dropped   (reports_dropped)
  );

  // Carry ring frames and the registers
  ibt_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .reg_read       (reg_read),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_refused    (reg_refused)
  );

  ibt_regs u_regs (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .reg_read           (reg_read),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .reg_refused        (reg_refused),
    .cfg_update         (cfg_update),
    .cfg_imaging        (cfg_imaging),
    .cfg_rate_enable    (cfg_rate_enable),
    .cfg_energy_min     (cfg_energy_min),
    .cfg_energy_max     (cfg_energy_max),
    .cfg_energy_split   (cfg_energy_split),
    .cfg_open_fraction  (cfg_open_fraction),
    .cfg_sigma          (cfg_sigma),
    .cfg_rate_scale     (cfg_rate_scale),
    .mask_request       (mask_request),
    .mask_write         (mask_write),
    .mask_row           (mask_row),
    .mask_write_data    (mask_write_data),
    .mask_start         (mask_start),
    .mask_done          (mask_done),
    .mask_read_data     (mask_read_data),
    .status_event       (scan_done),
    .status_clearing    (clearing),
    .status_idle        (sequencer_idle),
    .boundary_count     (boundary_count),
    .discarded_count    (discarded_count),
    .idle_dropped_count (idle_dropped_count),
    .reports_dropped    (reports_dropped)
  );

endmodule
