// Vologda-CFO top

module vologda_cfo #(
  parameter  int FFT_POINTS  = 64,
  localparam int SCAN_CHAINS = 40
) (
  input  logic                   clk_adc,
  input  logic                   rst_adc_n,
  input  logic                   adc_valid,
  input  logic                   adc_start,
  input  logic [7:0]             adc_tag,
  input  logic [191:0]           adc_data,

  input  logic                   clk_dsp,
  input  logic                   rst_dsp_n,
  output logic                   dsp_valid,
  output logic                   dsp_start,
  output logic [7:0]             dsp_tag,
  output logic [191:0]           dsp_data,

  input  logic                   clk_cfg,
  input  logic                   rst_cfg_n,
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   test_capture,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Tie the scan outputs low, the flow stitches the chains
  assign scan_out = '0;

  // Select the clocks
  logic clk_adc_g;
  logic clk_dsp_g;
  logic clk_cfg_g;
  logic cfg_clock_select;

  cfo_clock_controller u_adc_clock (
    .fast_clk     (clk_adc),
    .scan_clk     (scan_clk),
    .rst_n        (rst_adc_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_capture (test_capture),
    .clk_out      (clk_adc_g)
  );

  cfo_clock_controller u_dsp_clock (
    .fast_clk     (clk_dsp),
    .scan_clk     (scan_clk),
    .rst_n        (rst_dsp_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_capture (test_capture),
    .clk_out      (clk_dsp_g)
  );

  assign cfg_clock_select = test_mode & scan_en;

  cfo_clock_mux u_cfg_clock_mux (
    .clk0    (clk_cfg),
    .clk1    (scan_clk),
    .select  (cfg_clock_select),
    .clk_out (clk_cfg_g)
  );

  // Synchronize the resets
  logic rst_adc_sync;
  logic rst_dsp;
  logic rst_cfg;
  logic running;
  logic write_reset;
  logic write_clear;

  cfo_reset_sync u_adc_reset_sync (
    .clk   (clk_adc_g),
    .rst_n (rst_adc_n),
    .rst   (rst_adc_sync)
  );

  cfo_reset_sync u_dsp_reset_sync (
    .clk   (clk_dsp_g),
    .rst_n (rst_dsp_n),
    .rst   (rst_dsp)
  );

  cfo_reset_sync u_cfg_reset_sync (
    .clk   (clk_cfg_g),
    .rst_n (rst_cfg_n),
    .rst   (rst_cfg)
  );

  cfo_write_reset u_write_reset (
    .clk         (clk_adc_g),
    .rst         (rst_adc_sync),
    .running     (running),
    .write_reset (write_reset),
    .clear       (write_clear)
  );

  // Hold the registers and control copies
  logic        adc_est_enable;
  logic        adc_fixed_enable;
  logic [17:0] adc_fixed_inc;
  logic [3:0]  adc_share_ratio;
  logic        dsp_derotate_enable;
  logic        est_busy;
  logic [15:0] adc_bursts;
  logic [15:0] adc_missing;
  logic [15:0] adc_spacing;
  logic [31:0] adc_last_est;
  logic [31:0] adc_last_peak;
  logic        dsp_aligned;
  logic [15:0] dsp_bursts;
  logic [15:0] dsp_slips;

  cfo_regfile #(.FFT_POINTS(FFT_POINTS)) u_regfile (
    .clk_cfg_g           (clk_cfg_g),
    .rst_cfg             (rst_cfg),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .clk_adc_g           (clk_adc_g),
    .rst_adc             (write_reset),
    .adc_est_enable      (adc_est_enable),
    .adc_fixed_enable    (adc_fixed_enable),
    .adc_fixed_inc       (adc_fixed_inc),
    .adc_share_ratio     (adc_share_ratio),
    .adc_running         (running),
    .adc_est_busy        (est_busy),
    .adc_bursts          (adc_bursts),
    .adc_missing         (adc_missing),
    .adc_spacing         (adc_spacing),
    .adc_last_est        (adc_last_est),
    .adc_last_peak       (adc_last_peak),
    .clk_dsp_g           (clk_dsp_g),
    .rst_dsp             (rst_dsp),
    .dsp_derotate_enable (dsp_derotate_enable),
    .dsp_aligned         (dsp_aligned),
    .dsp_bursts          (dsp_bursts),
    .dsp_slips           (dsp_slips)
  );

  // Take the west words
  logic         write_enable;
  logic         word_valid;
  logic         word_start;
  logic [1:0]   word_burst;
  logic [7:0]   word_tag;
  logic [191:0] word_data;

  cfo_ingress u_ingress (
    .clk            (clk_adc_g),
    .scan_en        (scan_en),
    .rst            (write_reset),
    .running        (running),
    .adc_valid      (adc_valid),
    .adc_start      (adc_start),
    .adc_tag        (adc_tag),
    .adc_data       (adc_data),
    .write_enable   (write_enable),
    .word_valid     (word_valid),
    .word_start     (word_start),
    .word_burst     (word_burst),
    .word_tag       (word_tag),
    .word_data      (word_data),
    .burst_count    (adc_bursts),
    .spacing_errors (adc_spacing)
  );

  // Estimate the offset
  logic        est_accept;
  logic        est_result_valid;
  logic [1:0]  est_result_burst;
  logic [17:0] est_result_inc;
  logic [1:0]  est_result_status;
  logic [7:0]  est_peak_bin;
  logic [3:0]  est_exponent;
  logic [5:0]  est_valid_count;
  logic        est_share_low;

  cfo_estimator #(.FFT_POINTS(FFT_POINTS)) u_estimator (
    .clk             (clk_adc_g),
    .rst             (write_reset),
    .scan_en         (scan_en),
    .in_valid        (word_valid),
    .in_start        (word_start),
    .in_x            (word_data[95:0]),
    .in_burst_num    (word_burst),
    .est_enable      (adc_est_enable),
    .fixed_enable    (adc_fixed_enable),
    .share_ratio     (adc_share_ratio),
    .accept          (est_accept),
    .res_valid       (est_result_valid),
    .res_num         (est_result_burst),
    .res_inc         (est_result_inc),
    .res_status      (est_result_status),
    .res_peak_bin    (est_peak_bin),
    .res_exponent    (est_exponent),
    .res_valid_count (est_valid_count),
    .res_share_low   (est_share_low),
    .busy            (est_busy)
  );

  // Keep the burst descriptors
  logic [1:0]  ring_burst;
  logic [7:0]  burst_tag;
  logic [17:0] burst_inc;
  logic [1:0]  burst_status;

  cfo_burst_table u_burst_table (
    .clk_adc            (clk_adc_g),
    .scan_en            (scan_en),
    .rst                (write_reset),
    .clear              (write_clear),
    .start              (word_start),
    .start_burst        (word_burst),
    .start_tag          (word_tag),
    .accept             (est_accept),
    .fixed_enable       (adc_fixed_enable),
    .fixed_inc          (adc_fixed_inc),
    .result_valid       (est_result_valid),
    .result_burst       (est_result_burst),
    .result_inc         (est_result_inc),
    .result_status      (est_result_status),
    .result_peak_bin    (est_peak_bin),
    .result_exponent    (est_exponent),
    .result_valid_count (est_valid_count),
    .result_share_low   (est_share_low),
    .missing_count      (adc_missing),
    .last_estimate      (adc_last_est),
    .last_peak          (adc_last_peak),
    .read_burst         (ring_burst),
    .read_tag           (burst_tag),
    .read_inc           (burst_inc),
    .read_status        (burst_status)
  );

  // Align the read side
  logic [1:0] write_bank;
  logic [6:0] write_word;
  logic [1:0] read_bank;
  logic [6:0] read_word;
  logic       read_fresh;
  logic       read_live;

  cfo_read_align u_read_align (
    .clk_adc    (clk_adc_g),
    .running    (running),
    .clear      (write_clear),
    .write_bank (write_bank),
    .write_word (write_word),
    .clk_dsp    (clk_dsp_g),
    .rst_dsp    (rst_dsp),
    .read_bank  (read_bank),
    .read_word  (read_word),
    .read_fresh (read_fresh),
    .read_live  (read_live),
    .aligned    (dsp_aligned),
    .slip_count (dsp_slips)
  );

  // Delay the words and their flags
  logic [191:0] ring_data;
  logic         ring_valid;
  logic         ring_start;
  logic         ring_live;
  logic         ring_fresh;

  cfo_delay_line u_delay_line (
    .clk_adc      (clk_adc_g),
    .write_enable (write_enable),
    .write_bank   (write_bank),
    .write_word   (write_word),
    .write_data   (word_data),
    .clk_dsp      (clk_dsp_g),
    .read_bank    (read_bank),
    .read_word    (read_word),
    .read_data    (ring_data)
  );

  cfo_side_ring u_side_ring (
    .clk_adc      (clk_adc_g),
    .scan_en      (scan_en),
    .clear        (write_clear),
    .write_enable (write_enable),
    .write_bank   (write_bank),
    .write_word   (write_word),
    .write_valid  (word_valid),
    .write_start  (word_start),
    .write_burst  (word_burst),
    .clk_dsp      (clk_dsp_g),
    .rst_dsp      (rst_dsp),
    .read_bank    (read_bank),
    .read_word    (read_word),
    .read_live    (read_live),
    .read_fresh   (read_fresh),
    .word_valid   (ring_valid),
    .word_start   (ring_start),
    .word_burst   (ring_burst),
    .word_live    (ring_live),
    .word_fresh   (ring_fresh)
  );

  // Derotate
  logic        ring_start_word;
  logic [63:0] cos_magnitude;
  logic [63:0] sin_magnitude;
  logic [7:0]  cos_negative;
  logic [7:0]  sin_negative;

  assign ring_start_word = ring_live & ring_valid & ring_start;

  cfo_phasor u_phasor (
    .clk             (clk_dsp_g),
    .rst             (rst_dsp),
    .scan_en         (scan_en),
    .start           (ring_start_word),
    .burst_inc       (burst_inc),
    .burst_status    (burst_status),
    .derotate_enable (dsp_derotate_enable),
    .cos_magnitude   (cos_magnitude),
    .sin_magnitude   (sin_magnitude),
    .cos_negative    (cos_negative),
    .sin_negative    (sin_negative)
  );

  cfo_derotator u_derotator (
    .clk           (clk_dsp_g),
    .rst           (rst_dsp),
    .scan_en       (scan_en),
    .aligned       (dsp_aligned),
    .word_data     (ring_data),
    .word_valid    (ring_valid),
    .word_start    (ring_start),
    .word_live     (ring_live),
    .word_fresh    (ring_fresh),
    .burst_tag     (burst_tag),
    .cos_magnitude (cos_magnitude),
    .sin_magnitude (sin_magnitude),
    .cos_negative  (cos_negative),
    .sin_negative  (sin_negative),
    .dsp_valid     (dsp_valid),
    .dsp_start     (dsp_start),
    .dsp_tag       (dsp_tag),
    .dsp_data      (dsp_data),
    .burst_count   (dsp_bursts)
  );

endmodule
