// Register file

module cfo_regfile #(
  parameter int FFT_POINTS = 128
) (
  input  logic        clk_cfg_g,
  input  logic        rst_cfg,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        clk_adc_g,
  input  logic        rst_adc,
  output logic        adc_est_enable,
  output logic        adc_fixed_enable,
  output logic [17:0] adc_fixed_inc,
  output logic [3:0]  adc_share_ratio,
  input  logic        adc_running,
  input  logic        adc_est_busy,
  input  logic [15:0] adc_bursts,
  input  logic [15:0] adc_missing,
  input  logic [15:0] adc_spacing,
  input  logic [31:0] adc_last_est,
  input  logic [31:0] adc_last_peak,

  input  logic        clk_dsp_g,
  input  logic        rst_dsp,
  output logic        dsp_derotate_enable,
  input  logic        dsp_aligned,
  input  logic [15:0] dsp_bursts,
  input  logic [15:0] dsp_slips
);

  // Word addresses
  localparam logic [5:0] ADDR_ID          = 6'd0;
  localparam logic [5:0] ADDR_CTRL        = 6'd1;
  localparam logic [5:0] ADDR_FIXED_INC   = 6'd2;
  localparam logic [5:0] ADDR_SCRATCH     = 6'd3;
  localparam logic [5:0] ADDR_STATUS      = 6'd4;
  localparam logic [5:0] ADDR_ADC_BURSTS  = 6'd5;
  localparam logic [5:0] ADDR_LAST_PEAK   = 6'd9;
  localparam logic [5:0] ADDR_DSP_BURSTS  = 6'd10;
  localparam logic [5:0] ADDR_DSP_SLIPS   = 6'd11;
  localparam logic [5:0] ADDR_PEAK_SHARE  = 6'd13;

  localparam logic [31:0] ID_VALUE = 32'h43F0_0000 + 32'(FFT_POINTS);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_ADC,
    PORT_DSP,
    PORT_DONE
  } port_state_t;

  port_state_t port_state;

  logic [5:0]  word;
  logic        accept;
  logic        is_adc_word;
  logic        is_dsp_word;
  logic        write_ctrl;
  logic        write_fixed_inc;
  logic        write_peak_share;
  logic [31:0] local_rdata;

  logic        ctrl_est_enable;
  logic        ctrl_fixed_enable;
  logic        ctrl_derotate_enable;
  logic [17:0] fixed_inc;
  logic [31:0] scratch;
  logic [3:0]  peak_share;

  logic        adc_start;
  logic        adc_done;
  logic [27:0] adc_data;
  logic        adc_in_reset;
  logic [1:0]  adc_levels;
  logic [2:0]  adc_select;
  logic [2:0]  adc_snapshot_select;
  logic [27:0] adc_snapshot_source;

  logic        dsp_start;
  logic        dsp_done;
  logic [15:0] dsp_data;
  logic        dsp_in_reset;
  logic        dsp_level;
  logic        dsp_select;
  logic        dsp_snapshot_select;
  logic [15:0] dsp_snapshot_source;

  // Decode the request
  assign word        = cfg_addr[7:2];
  assign accept      = (port_state == PORT_IDLE) && cfg_req;
  assign is_adc_word = (word >= ADDR_ADC_BURSTS) && (word <= ADDR_LAST_PEAK);
  assign is_dsp_word = (word == ADDR_DSP_BURSTS) || (word == ADDR_DSP_SLIPS);

  assign write_ctrl      = accept && cfg_write && (word == ADDR_CTRL);
  assign write_fixed_inc = accept && cfg_write && (word == ADDR_FIXED_INC);
  assign write_peak_share = accept && cfg_write && (word == ADDR_PEAK_SHARE);

  assign adc_start = accept && !cfg_write && is_adc_word;
  assign dsp_start = accept && !cfg_write && is_dsp_word;

  // Control registers
  always_ff @(posedge clk_cfg_g) begin
    if (rst_cfg) begin
      ctrl_est_enable      <= 1'b1;
      ctrl_fixed_enable    <= 1'b0;
      ctrl_derotate_enable <= 1'b1;
      fixed_inc            <= '0;
      scratch              <= '0;
      peak_share           <= '0;
    end else if (accept && cfg_write) begin
      case (word)
        ADDR_CTRL: begin
          ctrl_est_enable      <= cfg_wdata[0];
          ctrl_fixed_enable    <= cfg_wdata[1];
          ctrl_derotate_enable <= cfg_wdata[2];
        end
        ADDR_FIXED_INC: fixed_inc <= cfg_wdata[17:0];
        ADDR_SCRATCH:   scratch   <= cfg_wdata;
        ADDR_PEAK_SHARE: peak_share <= cfg_wdata[3:0];
        default: ;
      endcase
    end
  end

  // Read the clk_cfg registers
  always_comb begin
    case (word)
      ADDR_ID:        local_rdata = ID_VALUE;
      ADDR_CTRL:      local_rdata = {29'd0, ctrl_derotate_enable, ctrl_fixed_enable, ctrl_est_enable};
      ADDR_FIXED_INC: local_rdata = {14'd0, fixed_inc};
      ADDR_SCRATCH:   local_rdata = scratch;
      ADDR_STATUS:    local_rdata = {27'd0, dsp_in_reset, adc_in_reset, dsp_level, adc_levels};
      ADDR_PEAK_SHARE: local_rdata = {28'd0, peak_share};
      default:        local_rdata = 32'd0;
    endcase
  end

  // Serve the port
  always_ff @(posedge clk_cfg_g) begin
    if (rst_cfg) begin
      port_state <= PORT_IDLE;
      cfg_ack    <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (adc_start) begin
            port_state <= PORT_ADC;
          end else if (dsp_start) begin
            port_state <= PORT_DSP;
          end else if (accept) begin
            port_state <= PORT_DONE;
            cfg_ack    <= 1'b1;
            if (!cfg_write)
              cfg_rdata <= local_rdata;
          end
        end
        PORT_ADC: begin
          if (adc_done) begin
            port_state <= PORT_DONE;
            cfg_ack    <= 1'b1;
            cfg_rdata  <= {4'd0, adc_data};
          end
        end
        PORT_DSP: begin
          if (dsp_done) begin
            port_state <= PORT_DONE;
            cfg_ack    <= 1'b1;
            cfg_rdata  <= {16'd0, dsp_data};
          end
        end
        default: begin
          if (!cfg_req) begin
            port_state <= PORT_IDLE;
            cfg_ack    <= 1'b0;
            cfg_rdata  <= '0;
          end
        end
      endcase
    end
  end

  // Copy the controls to clk_adc
  cfo_ctrl_crossing #(
    .WIDTH       (24),
    .RESET_VALUE (24'h000001)
  ) u_adc_ctrl (
    .clk_cfg     (clk_cfg_g),
    .rst_cfg     (rst_cfg),
    .cfg_value   ({peak_share, fixed_inc, ctrl_fixed_enable, ctrl_est_enable}),
    .cfg_changed (write_ctrl || write_fixed_inc || write_peak_share),
    .clk_fast    (clk_adc_g),
    .rst_fast    (rst_adc),
    .fast_value  ({adc_share_ratio, adc_fixed_inc, adc_fixed_enable, adc_est_enable})
  );

  // Copy the controls to clk_dsp
  cfo_ctrl_crossing #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_dsp_ctrl (
    .clk_cfg     (clk_cfg_g),
    .rst_cfg     (rst_cfg),
    .cfg_value   (ctrl_derotate_enable),
    .cfg_changed (write_ctrl),
    .clk_fast    (clk_dsp_g),
    .rst_fast    (rst_dsp),
    .fast_value  (dsp_derotate_enable)
  );

  // Select the clk_adc register to snapshot
  assign adc_select = 3'(word - ADDR_ADC_BURSTS);

  always_comb begin
    case (adc_snapshot_select)
      3'd0:    adc_snapshot_source = {12'd0, adc_bursts};
      3'd1:    adc_snapshot_source = {12'd0, adc_missing};
      3'd2:    adc_snapshot_source = {12'd0, adc_spacing};
      3'd3:    adc_snapshot_source = adc_last_est[27:0];
      3'd4:    adc_snapshot_source = {9'd0, adc_last_peak[18:0]};
      default: adc_snapshot_source = '0;
    endcase
  end

  // Snapshot the clk_adc registers
  cfo_status_crossing #(
    .DATA_WIDTH   (28),
    .SELECT_WIDTH (3),
    .LEVEL_WIDTH  (2)
  ) u_adc_status (
    .clk_cfg       (clk_cfg_g),
    .rst_cfg       (rst_cfg),
    .cfg_start     (adc_start),
    .cfg_select    (adc_select),
    .cfg_done      (adc_done),
    .cfg_data      (adc_data),
    .cfg_far_reset (adc_in_reset),
    .cfg_levels    (adc_levels),
    .clk_fast      (clk_adc_g),
    .rst_fast      (rst_adc),
    .fast_select   (adc_snapshot_select),
    .fast_data     (adc_snapshot_source),
    .fast_levels   ({adc_est_busy, adc_running})
  );

  // Snapshot the clk_dsp registers
  assign dsp_select          = (word == ADDR_DSP_SLIPS);
  assign dsp_snapshot_source = dsp_snapshot_select ? dsp_slips : dsp_bursts;

  cfo_status_crossing #(
    .DATA_WIDTH   (16),
    .SELECT_WIDTH (1),
    .LEVEL_WIDTH  (1)
  ) u_dsp_status (
    .clk_cfg       (clk_cfg_g),
    .rst_cfg       (rst_cfg),
    .cfg_start     (dsp_start),
    .cfg_select    (dsp_select),
    .cfg_done      (dsp_done),
    .cfg_data      (dsp_data),
    .cfg_far_reset (dsp_in_reset),
    .cfg_levels    (dsp_level),
    .clk_fast      (clk_dsp_g),
    .rst_fast      (rst_dsp),
    .fast_select   (dsp_snapshot_select),
    .fast_data     (dsp_snapshot_source),
    .fast_levels   (dsp_aligned)
  );

endmodule
